import filecmp
import os
import shutil
import sys
import tempfile

import numpy as np

import ddrs_model as model
import timing

TAPS = 4
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
RATE_MAX = (1 << 17) - 1
RATE_MIN = -(1 << 17)

# a transaction started this long after the previous one is presented exactly at its start
SPACING = 48

# cycles around a transaction in which no control event may fall, unless it is timed on purpose
GUARD_BEFORE = 4
GUARD_AFTER = 28

SENSITIVE = {
    "control": {"decision", "copy", "axil_reset"},
    "status": {"decision", "copy", "odd_drop", "lock", "core_reset", "axil_reset"},
    "shadow": {"copy", "axil_reset"},
    "fixed": {"axil_reset"},
}


def register_kind(address):
    name, _ = model.RegisterFile(TAPS, 0).decode(address)
    if name == "control":
        return "control"
    if name == "status":
        return "status"
    if name in ("carrier", "delay_frac", "delay_int", "rate", "phase"):
        return "shadow"
    return "fixed"


def subband_address(k, field):
    return model.ADDRESS_SUBBAND + 16 * k + 4 * ["delay_frac", "delay_int", "rate", "phase"].index(field)


class Run:
    def __init__(self, name, length, seed, workload=False):
        self.name = name
        self.length = length
        self.workload = workload
        self.rng = np.random.default_rng(seed)
        self.stimulus = {
            "tdata": [0] * length,
            "tvalid": [0] * length,
            "epoch": [0] * length,
            "rst_n": [1] * length,
            "axil_rst_n": [1] * length,
        }
        self.transactions = []
        self.core_reset(0, 8)
        self.axil_reset(0, 8)

    # stimulus

    def core_reset(self, start, cycles):
        for t in range(start, start + cycles):
            self.stimulus["rst_n"][t] = 0

    def axil_reset(self, start, cycles):
        assert start % 2 == 0 and cycles % 2 == 0
        for t in range(start, start + cycles):
            self.stimulus["axil_rst_n"][t] = 0

    def epoch(self, t):
        self.stimulus["epoch"][t] = 1

    def stream(self, start, stop, samples, skip=()):
        """Valid every second cycle from start, samples taken in order."""
        count = 0
        for t in range(start, min(stop, self.length), 2):
            if t in skip:
                continue
            i, q = samples[count]
            self.stimulus["tvalid"][t] = 1
            self.stimulus["tdata"][t] = model.pack_sample((int(i), int(q)))
            count += 1
        return count

    def junk(self, start, stop):
        """Random tdata with tvalid low, which must be ignored."""
        for t in range(start, stop):
            if not self.stimulus["tvalid"][t]:
                self.stimulus["tdata"][t] = int(self.rng.integers(0, 1 << 24))

    # transactions

    def add(self, start, op, address, data=0, strobe=0xF, ready=0, exact=False, expect=None):
        assert start % 2 == 0
        transaction = {"start": int(start), "op": op, "address": int(address), "data": int(data),
                       "strobe": int(strobe), "ready": int(ready), "exact": exact, "expect": expect}
        self.transactions.append(transaction)
        return transaction

    def write(self, start, address, data, strobe=0xF, ready=0, op=1, exact=False, expect=None):
        return self.add(start, op, address, data & 0xFFFFFFFF, strobe, ready, exact, expect)

    def read(self, start, address, ready=0, exact=False, expect=None):
        return self.add(start, 2, address, 0, 0, ready, exact, expect)

    def write_set(self, start, parameters, fields=None, subbands=range(8), carrier=True, spacing=SPACING):
        t = start
        fields = fields or ("delay_frac", "delay_int", "rate", "phase")
        if carrier:
            self.write(t, model.ADDRESS_CARRIER, parameters.carrier)
            t += spacing
        for k in subbands:
            values = {
                "delay_frac": parameters.delays[k] & 0xFFFFFFFF,
                "delay_int": parameters.delays[k] >> 32,
                "rate": parameters.rates[k],
                "phase": parameters.phases[k],
            }
            for field in fields:
                self.write(t, subband_address(k, field), values[field])
                t += spacing
        return t

    def commit(self, start):
        self.write(start, model.ADDRESS_CONTROL, 1)
        return start + SPACING

    # model

    def schedule(self):
        previous = None
        for transaction in self.transactions:
            start = transaction["start"]
            if previous is None or start >= previous["present"] + SPACING:
                transaction["present"] = start
                transaction["window"] = (start, start)
            else:
                assert not transaction["exact"], "exact transaction inside a burst"
                low = max(start, previous["window"][0] + 4)
                high = max(start, previous["window"][1] + 40)
                transaction["present"] = max(start, previous["present"] + 12)
                transaction["window"] = (low, high)
            previous = transaction

    def check_windows(self, events):
        for transaction in self.transactions:
            if transaction["exact"]:
                continue
            kind = register_kind(transaction["address"])
            low, high = transaction["window"]
            for when, event in events:
                if event in SENSITIVE[kind] and low - GUARD_BEFORE <= when <= high + GUARD_AFTER:
                    sys.exit(f"{self.name}: transaction at {transaction['start']} "
                             f"({transaction['address']:#05x}) meets {event} at {when}")

    def simulate(self):
        self.schedule()
        events = []
        self.segments = model.simulate(TAPS, self.stimulus, self.transactions, timing, events)
        self.events = events
        self.check_windows(events)
        assert all("response" in t or t["op"] == 2 for t in self.transactions)
        assert all("read_data" in t or t["op"] not in (2, 5) for t in self.transactions)

        # a case timed on purpose must still show the outcome it was written for
        for transaction in self.transactions:
            outcome = transaction["read_data"] if transaction["op"] == 2 else transaction.get("response")
            if transaction["expect"] is not None and outcome != transaction["expect"]:
                sys.exit(f"{self.name}: transaction at {transaction['start']} gives {outcome}, "
                         f"written for {transaction['expect']}")

    # files

    def write_files(self, root=CASES):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        stimulus = self.stimulus
        words = []
        for t in range(self.length):
            words.append(stimulus["tdata"][t] & 0xFFFFFF | stimulus["tvalid"][t] << 24
                         | stimulus["epoch"][t] << 25 | stimulus["rst_n"][t] << 26
                         | stimulus["axil_rst_n"][t] << 27)
        write_hex(os.path.join(folder, "stimulus.hex"), words, 8)

        lines = []
        for transaction in self.transactions:
            op = transaction["op"]
            if op == 2:
                response = transaction["read_response"]
                data = transaction["read_data"]
            else:
                response = transaction["response"]
                data = transaction["data"]
            word = (transaction["start"] << 72 | op << 68 | transaction["ready"] << 64
                    | (transaction["address"] & 0xFFF) << 52 | transaction["strobe"] << 48
                    | response << 46 | data)
            lines.append(word)
            if op == 5:
                assert transaction["read_response"] == model.OKAY
                lines.append(transaction["read_data"])
        write_hex(os.path.join(folder, "axil.hex"), lines, 24)

        expected = []
        for segment in self.segments:
            for j, sample in enumerate(segment.outputs):
                expected.append(model.pack_sample(sample) | (j == 0) << 24)
        write_hex(os.path.join(folder, "expected.hex"), expected, 8)

        meta = [self.length, len(lines), len(expected), int(self.workload), timing.latency(TAPS)]
        write_hex(os.path.join(folder, "meta.hex"), meta, 8)
        return len(expected)


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


# signals

def wideband(rng, count, sigma=450):
    values = np.clip(np.round(rng.normal(0, sigma, (count, 2))), -2048, 2047)
    return values.astype(int)


def tones(frequencies_mhz, count, amplitude, rng=None):
    n = np.arange(count)
    total = np.zeros(count, dtype=complex)
    for index, frequency in enumerate(frequencies_mhz):
        offset = 0 if rng is None else rng.uniform(0, 2 * np.pi)
        total += amplitude * np.exp(1j * (2 * np.pi * frequency / 500 * n + offset))
    return np.column_stack([np.round(total.real), np.round(total.imag)]).astype(int)


def limited(signal):
    """Each part driven to the rail with the sign of the signal."""
    return np.where(signal >= 0, 2047, -2048)


def random_set(rng, delay_max=505.0):
    return model.ParameterSet(
        [int(rng.integers(0, int(delay_max * 2 ** 32))) for _ in range(8)],
        [int(rng.integers(RATE_MIN, RATE_MAX + 1)) for _ in range(8)],
        [int(rng.integers(0, 1 << 32)) for _ in range(8)],
        int(rng.integers(0, 1 << 32)),
    )


def uniform_set(delay, rate=0, phase=0, carrier=0):
    return model.ParameterSet([model.delay_word(delay)] * 8, [rate] * 8, [phase] * 8, carrier)


def sensitive_angle(rng, parity):
    """theta18 of the given parity whose next value changes both sine and cosine."""
    while True:
        angle = int(rng.integers(0, 1 << 17)) * 2 + parity
        here = model.sine_cosine(angle)
        there = model.sine_cosine((angle + 1) % (1 << 18))
        if here[0] != there[0] and here[1] != there[1]:
            return angle


def edge_set(rng, places):
    """Static set that puts the exact phase sum P of subband k at places[k] = (offset, parity)
    from the rounding step after an angle of that parity."""
    carrier = int(rng.integers(0, 1 << 31)) * 2 + 1
    delays = []
    phases = []
    for k, (offset, parity) in enumerate(places):
        # an odd carrier makes the factor odd, so the delay can give P any low 22 bits
        factor = -(carrier + model.subband_number(k) * (1 << 20))
        low = offset % (1 << 22) * pow(factor, -1, 1 << 22) % (1 << 22)
        delay = int(rng.integers(1 << 10, 24 << 10)) << 22 | low
        target = (sensitive_angle(rng, parity) << 36) + (1 << 35) + offset
        phases.append((target - factor * delay) % model.PHASE_MODULUS >> 22)
        delays.append(delay)
    return model.ParameterSet(delays, [0] * 8, phases, carrier)


def next_mark(lock, t):
    offset = lock + timing.ACC_OFFSET - timing.FRAME_MARK_LEAD
    m = max(0, -(-(t - offset) // 8))
    return offset + 8 * m


def aligned_start(lock, earliest, leads):
    """First even cycle from earliest whose epoch is decided leads[i] cycles later."""
    start = earliest + earliest % 2
    while next_mark(lock, start + timing.EPOCH_TO_MARK) - start not in leads:
        start += 2
    return start


# runs

def run_workload():
    run = Run("workload", 30000, 1, workload=True)
    rng = run.rng
    lock = 20
    run.stream(lock, run.length, wideband(rng, run.length))
    t = run.write_set(40, random_set(rng))
    t = run.commit(t)
    run.epoch(t + 10)
    t += 80
    update = 0
    while t < run.length - 1600:
        parameters = random_set(rng)
        subbands = sorted(rng.choice(8, size=int(rng.integers(1, 4)), replace=False))
        t = run.write_set(t, parameters, subbands=subbands, carrier=bool(update % 3 == 0))
        if update % 5 == 4:
            run.epoch(t + 7)
            t += 80
        t = run.commit(t)
        run.epoch(t + int(rng.integers(4, 30)))
        t += 80
        if update % 4 == 1:
            run.read(t, model.ADDRESS_STATUS)
            t += SPACING
            run.write(t, model.ADDRESS_STATUS, 0b110)
            t += SPACING
        update += 1
    return run


def run_zero_delay():
    run = Run("zero_delay", 6000, 2)
    run.stream(17, run.length, wideband(run.rng, run.length, 600))
    run.read(1000, model.ADDRESS_ID)
    run.read(1100, model.ADDRESS_INFO)
    run.read(1200, model.ADDRESS_STATUS)
    run.read(1300, model.ADDRESS_CONTROL)
    return run


def run_band_edge():
    run = Run("band_edge", 10000, 3)
    t = run.write_set(20, uniform_set(10.12, RATE_MAX), fields=("delay_frac", "delay_int", "rate"),
                      carrier=False)
    t = run.commit(t)
    run.epoch(t + 20)
    lock = t + 100
    signal = tones([210.0, 218.75, 225.0, -218.75, -225.0, 200.0], run.length, 300, run.rng)
    run.stream(lock, run.length, signal)
    return run


def run_half_sample():
    run = Run("half_sample", 7000, 4)
    t = run.write_set(20, uniform_set(0.5), fields=("delay_frac",), carrier=False)
    t = run.commit(t)
    run.epoch(t + 20)
    lock = t + 60
    centres = [(k + 0.5) * 62.5 for k in range(4)] + [(k - 7.5) * 62.5 for k in range(4, 8)]
    run.stream(lock, run.length, tones(centres, run.length, 230, run.rng))
    per_subband = model.ParameterSet([(2 * k + 1) << 31 for k in range(8)])
    t = run.write_set(lock + 2000, per_subband, fields=("delay_frac", "delay_int"), carrier=False)
    t = run.commit(t)
    run.epoch(t + 30)
    return run


def run_reset_core():
    run = Run("reset_core", 12000, 5)
    rng = run.rng

    # large delay applied right after reset
    t = run.write_set(10, uniform_set(300.0), fields=("delay_int",), carrier=False)
    t = run.commit(t)
    run.core_reset(t, 10)
    release = t + 10
    run.epoch(release)
    lock = release + 4
    reset_at = 4001
    run.stream(lock, reset_at + 20, wideband(rng, 3000))

    # committed set waiting for an epoch across a core reset
    t = run.write(lock + 100, model.ADDRESS_CONTROL, 0)["start"] + SPACING
    t = run.write_set(t, uniform_set(400.25), fields=("delay_frac", "delay_int"), carrier=False)
    t = run.commit(t)
    run.read(t, model.ADDRESS_CONTROL)

    # core reset in mid-traffic, then lock on an odd cycle with an access at once
    run.core_reset(reset_at, 12)
    release = reset_at + 12
    assert release % 2 == 1
    run.read(release + 1, subband_address(3, "delay_int"))
    run.stream(release, run.length, wideband(rng, run.length))
    run.junk(0, run.length)
    run.epoch(release + 40)
    run.read(release + 601, model.ADDRESS_CONTROL)
    run.read(release + 701, model.ADDRESS_STATUS)

    # core resets of one to three cycles, in every cycle of the frame after lock
    t = 9400 - (9400 - release) % 8
    for j, cycles in enumerate((1, 1, 1, 1, 2, 1, 1, 1, 3, 1)):
        run.core_reset(t, cycles)
        relock = t + cycles + (t + cycles - release) % 2
        t = relock + 232 + (j + 1) % 8
    return run


def run_axil_handshake():
    run = Run("axil_handshake", 6000, 6)
    rng = run.rng
    lock = 16
    run.stream(lock, run.length, wideband(rng, run.length))
    t = run.write_set(40, uniform_set(2.25, 0, 1 << 29), fields=("delay_frac", "delay_int", "phase"),
                      subbands=range(2), carrier=False)
    t = run.commit(t)
    run.epoch(t + 10)
    t += 100

    # ready modes on reads and writes
    for ready in (0, 1, 2):
        run.write(t, model.ADDRESS_CARRIER, 0x1234567 + ready, ready=ready)
        t += SPACING
        run.read(t, model.ADDRESS_CARRIER, ready=ready)
        t += SPACING

    # back-to-back accesses
    burst = t
    for k in range(4):
        run.write(burst, subband_address(k, "phase"), 0x11111111 * (k + 1), ready=k % 3)
        run.read(burst, subband_address(k, "phase"), ready=(k + 1) % 3)
    t += 400

    # aw and w apart, in either order, and aw, w and ar together
    run.write(t, subband_address(5, "rate"), RATE_MIN, op=3)
    t += SPACING
    run.write(t, subband_address(6, "rate"), 0x1FFFF, op=4, ready=1)
    t += SPACING
    run.read(t, subband_address(5, "rate"))
    t += SPACING
    run.read(t, subband_address(6, "rate"))
    t += SPACING
    run.write(t, subband_address(7, "delay_int"), 0x1FF, op=5)
    t += SPACING
    run.write(t, subband_address(7, "delay_int"), 0x0AB, op=5, ready=2)
    t += SPACING

    # byte strobes
    run.write(t, subband_address(4, "phase"), 0xAABBCCDD)
    t += SPACING
    for strobe in (0x1, 0x6, 0x8, 0x0):
        run.write(t, subband_address(4, "phase"), 0x11223344 * (strobe + 1), strobe=strobe)
        t += SPACING
        run.read(t, subband_address(4, "phase"))
        t += SPACING
    run.write(t, subband_address(4, "rate"), 0xFFFF0000, strobe=0x4)
    t += SPACING
    run.read(t, subband_address(4, "rate"))
    t += SPACING
    run.write(t, subband_address(4, "delay_int"), 0xFFFFFFFF, strobe=0x2)
    t += SPACING
    run.read(t, subband_address(4, "delay_int"))
    t += SPACING

    # read-only and unmapped addresses, the last three one address bit away
    # from a register of the subband block
    aliases = (0x324, 0x548, 0x97C)
    for address in (model.ADDRESS_ID, model.ADDRESS_INFO, 0x014, 0x0FC, 0x180, 0xFFC) + aliases:
        run.write(t, address, 0xFFFFFFFF)
        t += SPACING
        run.read(t, address)
        t += SPACING
    for address in aliases:
        run.read(t, address & 0x1FF)
        t += SPACING
    run.read(t, 0x105)
    t += SPACING

    # axil reset alone in mid-traffic, with an access in the first cycle after it
    run.axil_reset(t, 8)
    run.read(t + 8, subband_address(1, "phase"))
    run.write(t + 8 + SPACING, model.ADDRESS_CARRIER, 77)
    run.read(t + 8 + 2 * SPACING, model.ADDRESS_CARRIER)
    run.read(t + 8 + 3 * SPACING, subband_address(0, "delay_frac"))
    return run


def run_commit_epoch():
    run = Run("commit_epoch", 9000, 7)
    rng = run.rng
    lock = 18
    run.stream(lock, run.length, wideband(rng, run.length))

    # epoch in mid-set without commit
    first = uniform_set(12.5, 0, 0, 0)
    t = run.write_set(40, first, fields=("delay_frac", "delay_int"), subbands=range(4), carrier=False)
    run.epoch(t + 10)
    t += 100
    run.read(t, model.ADDRESS_STATUS)
    t += SPACING
    t = run.write_set(t, first, fields=("delay_frac", "delay_int"), subbands=range(4, 8), carrier=False)
    t = run.commit(t)
    run.epoch(t + 10)
    t += 100
    run.read(t, model.ADDRESS_STATUS)
    t += SPACING
    run.write(t, model.ADDRESS_STATUS, 0x4)
    t += SPACING
    run.read(t, model.ADDRESS_STATUS)
    t += SPACING

    # commit write and epoch in one cycle, boundary before the write is seen
    lands = timing.WRITE_LANDS
    t = run.write_set(t, uniform_set(20.75), fields=("delay_frac", "delay_int"), subbands=(0,),
                      carrier=False)
    start = aligned_start(lock, t + 40, (lands - 1, lands))
    run.write(start, model.ADDRESS_CONTROL, 1, exact=True)
    run.epoch(start)
    t = start + 100
    run.read(t, model.ADDRESS_CONTROL, expect=1)
    t += SPACING

    # shadow write refused while commit is set, then applied by a later epoch
    run.write(t, subband_address(0, "delay_int"), 99, expect=model.SLVERR)
    t += SPACING
    run.read(t, subband_address(0, "delay_int"), expect=20)
    t += SPACING
    run.epoch(t + 5)
    t += 100

    # commit write and epoch in one cycle, boundary after the write is seen
    run.write(t, subband_address(1, "delay_int"), 33)
    t += SPACING
    start = aligned_start(lock, t + 40, (lands + 1, lands + 2))
    run.write(start, model.ADDRESS_CONTROL, 1, exact=True)
    run.epoch(start)
    t = start + 100
    run.read(t, model.ADDRESS_CONTROL, expect=0)
    t += SPACING

    # shadow write and epoch in one cycle while commit is set, the write landing
    # after the copy has cleared commit, then before it
    t = run.commit(t)
    start = aligned_start(lock, t, (lands - 4, lands - 3))
    run.write(start, subband_address(2, "delay_int"), 44, exact=True, expect=model.OKAY)
    run.epoch(start)
    t = start + 100
    run.read(t, subband_address(2, "delay_int"), expect=44)
    t += SPACING
    t = run.commit(t)
    start = aligned_start(lock, t, (lands - 1, lands))
    run.write(start, subband_address(2, "delay_int"), 45, exact=True, expect=model.SLVERR)
    run.epoch(start)
    t = start + 100
    run.read(t, subband_address(2, "delay_int"), expect=44)
    t += SPACING
    run.read(t, model.ADDRESS_CONTROL, expect=0)
    t += SPACING

    # shadow write and epoch in one cycle without commit
    run.write(t, subband_address(2, "delay_int"), 55, exact=True, expect=model.OKAY)
    run.epoch(t)
    t += 100
    run.read(t, subband_address(2, "delay_int"), expect=55)
    t += SPACING
    run.read(t, model.ADDRESS_CONTROL, expect=0)
    t += SPACING

    # commit cleared by a write of zero
    t = run.commit(t)
    run.write(t, model.ADDRESS_CONTROL, 0)
    t += SPACING
    run.epoch(t + 3)
    t += 100

    # axil reset alone, then an epoch
    run.write(t, subband_address(3, "delay_int"), 200)
    t += SPACING
    t = run.commit(t)
    run.axil_reset(t, 6)
    run.epoch(t + 40)
    t += 120
    run.read(t, model.ADDRESS_CONTROL)
    t += SPACING
    run.read(t, subband_address(3, "delay_int"))
    t += SPACING
    run.write(t, subband_address(3, "delay_frac"), 0x80000000)
    t += SPACING
    t = run.commit(t)
    run.epoch(t + 11)
    return run


def run_delay_limits():
    run = Run("delay_limits", 11700, 8)
    rng = run.rng
    top = model.TAU_MAX
    delays = [top, 511 << 32, 0, 3000, top - 200 * RATE_MAX, 300 << 32 | 1 << 31, 0, 510 << 32]
    rates = [RATE_MAX, RATE_MAX, RATE_MIN, RATE_MIN, RATE_MAX, 0, 0, RATE_MIN]
    first = model.ParameterSet(delays, rates, [0] * 8, 0)
    t = run.write_set(20, first, fields=("delay_frac", "delay_int", "rate"), carrier=False)
    t = run.commit(t)
    run.epoch(t + 10)
    lock = t + 40
    run.stream(lock, run.length, wideband(rng, run.length))
    for k in range(8):
        run.read(lock + 200 + SPACING * k, subband_address(k, "delay_int"))
    t = lock + 5600
    second = model.ParameterSet([0, top, 200 * RATE_MAX, 505 << 32, 0, 1 << 20, top, 1 << 32],
                                [RATE_MAX, RATE_MIN, RATE_MIN, RATE_MAX, RATE_MIN, RATE_MIN, 0, RATE_MAX],
                                [0] * 8, 0)
    t = run.write_set(t, second, fields=("delay_frac", "delay_int", "rate"), carrier=False)
    t = run.commit(t)
    run.epoch(t + 10)

    # integer parts of 505 and 506 next to each other, then swapped
    t = lock + 8500
    near = [(505 + k % 2) << 32 | int(rng.integers(0, 0xFFFFFFFF)) for k in range(8)]
    t = run.write_set(t, model.ParameterSet(near), fields=("delay_frac", "delay_int"), carrier=False)
    t = run.commit(t)
    run.epoch(t + 10)
    swapped = model.ParameterSet([delay ^ 3 << 32 for delay in near])
    t = run.write_set(t + 60, swapped, fields=("delay_int",), carrier=False)
    t = run.commit(t)
    run.epoch(t + 10)
    return run


def run_cadence():
    run = Run("cadence", 7000, 9)
    rng = run.rng
    lock = 23
    skip = set(int(v) for v in lock + 2 * rng.choice(np.arange(1, 1500), 120, replace=False))
    run.stream(lock, 3300, wideband(rng, 3000), skip=skip)
    for t in (lock + 501, lock + 1203):
        run.stimulus["tvalid"][t] = 1
        run.stimulus["tdata"][t] = int(rng.integers(0, 1 << 24))
    run.junk(0, run.length)
    run.read(1000, model.ADDRESS_STATUS)
    run.read(2000, model.ADDRESS_STATUS)
    run.write(2100, model.ADDRESS_STATUS, 0x2)
    run.read(2200, model.ADDRESS_STATUS)
    t = run.write_set(2300, uniform_set(1.75), fields=("delay_frac", "delay_int"), subbands=range(2),
                      carrier=False)
    t = run.commit(t)

    # epoch during a core reset is ignored
    run.core_reset(3300, 20)
    run.epoch(3310)
    run.stream(3400, run.length, wideband(rng, run.length))
    run.read(3900, model.ADDRESS_CONTROL)
    run.read(4000, model.ADDRESS_STATUS)
    run.epoch(4501)
    return run


def run_doppler():
    run = Run("doppler", 8000, 10)
    rng = run.rng
    phases = [int(v) for v in rng.integers(0, 1 << 32, 8)]
    first = model.ParameterSet([model.delay_word(37.3)] * 8, [RATE_MAX] * 8, phases,
                               model.carrier_word(33.4e9))
    t = run.write_set(20, first)
    t = run.commit(t)
    run.epoch(t + 10)
    lock = t + 40
    signal = tones([31.25, -93.75, 140.0, 218.75], run.length, 250, rng) + wideband(rng, run.length, 150)
    run.stream(lock, run.length, signal)
    second = model.ParameterSet([model.delay_word(37.3)] * 8, [RATE_MIN] * 8, phases[::-1],
                                (267 << 22) + 0x2AAAAA)
    t = run.write_set(lock + 3500, second)
    t = run.commit(t)
    run.epoch(t + 10)
    return run


def run_phase_edge():
    run = Run("phase_edge", 8300, 11)
    rng = run.rng
    lock = 19
    run.stream(lock, run.length, wideband(rng, run.length, 700))

    # one below and one above the step, exact ties after an even and an odd
    # angle, and a tie with one more bit j set
    below = [(-1, 1)] * 10
    above = [(1, 0)] * 9
    ties = [(0, 0), (0, 1)]
    sticky = [(1 << j, 0) for j in range(35)]
    places = below[:8] + above[:8] + sticky + ties + below[8:] + above[8:]
    t = 20
    for first in range(0, len(places), 8):
        t = run.write_set(t, edge_set(rng, places[first:first + 8]),
                          fields=("delay_frac", "delay_int", "phase"), spacing=40)
        t = run.commit(t)
        run.epoch(t + 10)
        t += 60
    return run


def run_full_scale():
    run = Run("full_scale", 8000, 12)
    rng = run.rng
    lock = 21
    switch = 3600
    doppler = model.ParameterSet(rates=[RATE_MAX, RATE_MIN] * 4, carrier=model.carrier_word(33.4e9))
    t = run.write_set(20, doppler, fields=("rate",))
    t = run.commit(t)
    run.epoch(t + 10)

    # a limited tone off the centre of subband 0, then eight limited tones
    # near the subband centres, which the subband phases align at the output
    run.stream(lock, switch, limited(tones([32.0], switch, 1000)))
    centres = [(k + 0.5) * 62.5 for k in range(4)] + [(k - 7.5) * 62.5 for k in range(4, 8)]
    offsets = rng.uniform(-2, 2, 8)
    starts = rng.uniform(0, 2 * np.pi, 8)
    n = np.arange(run.length)
    signal = sum(np.exp(1j * (2 * np.pi * (centres[k] + offsets[k]) / 500 * n + starts[k])) for k in range(8))
    run.stream(switch + lock % 2, run.length, limited(np.column_stack([signal.real, signal.imag])))
    aligned = model.ParameterSet(phases=[int((-starts[k] / (2 * np.pi)) % 1 * 2 ** 32) for k in range(8)])
    t = run.write_set(t + 100, aligned, fields=("phase",), carrier=False)
    t = run.commit(t)
    run.epoch(switch)
    return run


RUNS = [run_workload, run_zero_delay, run_band_edge, run_half_sample, run_reset_core,
        run_axil_handshake, run_commit_epoch, run_delay_limits, run_cadence, run_doppler,
        run_phase_edge, run_full_scale]


def generate(root, names=(), report=print):
    total = 0
    for builder in RUNS:
        run = builder()
        if names and run.name not in names:
            continue
        run.simulate()
        folder = os.path.join(root, run.name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        outputs = run.write_files(root)
        total += run.length
        report(f"{run.name}: {run.length} cycles, {len(run.transactions)} transactions, "
               f"{len(run.segments)} segments, {outputs} outputs")
    report(f"total {total} cycles")


def differences():
    """Files of tests/cases that differ from a fresh generation."""
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, report=lambda line: None)
        found = []
        for run in sorted(os.listdir(scratch)):
            for name in sorted(os.listdir(os.path.join(scratch, run))):
                committed = os.path.join(CASES, run, name)
                if not os.path.exists(committed) or not filecmp.cmp(
                        os.path.join(scratch, run, name), committed, shallow=False):
                    found.append(f"{run}/{name}")
        return found


def main():
    if sys.argv[1:] == ["--check"]:
        found = differences()
        for name in found:
            print(f"tests/cases/{name} differs from the generator output")
        sys.exit(1 if found else 0)
    generate(CASES, sys.argv[1:])


if __name__ == "__main__":
    main()
