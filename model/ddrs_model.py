import json
import math
import os
from fractions import Fraction
from functools import lru_cache

PROTOTYPE_FILE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "prototype.json")


def rne(value):
    """Round a Fraction or int to the nearest integer, ties to even."""
    value = Fraction(value)
    floor = value.numerator // value.denominator
    rest = value - floor
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor % 2):
        return floor + 1
    return floor


def q(value, shift, width):
    """Requantize an exact integer: round half to even by 2^shift, saturate to width bits."""
    if shift > 0:
        floor = value >> shift
        rest = value - (floor << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and floor & 1):
            floor += 1
        value = floor
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def rne_float(value):
    return int(round(value))


# tables

BAND_COS = [rne_float(2 ** 14 * math.cos(2 * math.pi * j / 16)) for j in range(16)]
BAND_SIN = [rne_float(2 ** 14 * math.sin(2 * math.pi * j / 16)) for j in range(16)]


def lagrange_row(p):
    d = 1 + Fraction(p, 64)
    return [
        rne(-(2 ** 14) * (d - 1) * (d - 2) * (d - 3) / 6),
        rne((2 ** 14) * d * (d - 2) * (d - 3) / 2),
        rne(-(2 ** 14) * d * (d - 1) * (d - 3) / 2),
        rne((2 ** 14) * d * (d - 1) * (d - 2) / 6),
    ]


LAGRANGE = [lagrange_row(p) for p in range(64)]
SINE_MID = [rne_float(2 ** 17 * math.sin(2 * math.pi * (i + 0.5) / 512)) for i in range(128)]
SINE_SLOPE = [rne_float(2 ** 8 * math.pi * math.sin(2 * math.pi * (i + 0.5) / 512)) for i in range(128)]

W_REAL = [rne_float(2 ** 16 * math.cos(2 * math.pi * j / 8)) for j in range(8)]
W_IMAG = [rne_float(-(2 ** 16) * math.sin(2 * math.pi * j / 8)) for j in range(8)]


@lru_cache(maxsize=None)
def prototype(taps):
    with open(PROTOTYPE_FILE) as handle:
        table = json.load(handle)
    return tuple(table["coefficients"][str(taps)])


# constants

TAU_MAX = (505 << 32) | 0xFFFFFFFF
TAU_FRACTION_BITS = 32
RATE_BITS = 18
PHASE_MODULUS = 1 << 54


def bank_delay(taps):
    return 8 * taps + 12


def subband_number(k):
    return 2 * k + 1 if k < 4 else 2 * k - 15


def round_shift(value, shift):
    """rne(value / 2^shift) without saturation."""
    floor = value >> shift
    rest = value - (floor << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and floor & 1):
        floor += 1
    return floor


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class ParameterSet:
    """One active set: delays as 41-bit integers, signed rates, phases, carrier."""

    def __init__(self, delays=None, rates=None, phases=None, carrier=0):
        self.delays = list(delays) if delays is not None else [0] * 8
        self.rates = list(rates) if rates is not None else [0] * 8
        self.phases = list(phases) if phases is not None else [0] * 8
        self.carrier = carrier

    def copy(self):
        return ParameterSet(self.delays, self.rates, self.phases, self.carrier)


def clamp_delay(value):
    return min(max(value, 0), TAU_MAX)


# arithmetic steps

def rotate_input(sample, n):
    xi, xq = sample
    j = n % 16
    c = BAND_COS[j]
    s = BAND_SIN[j]
    return q(xi * c + xq * s, 11, 16), q(xq * c - xi * s, 11, 16)


def rotate_output(sample, n, taps):
    yi, yq = sample
    j = (n - bank_delay(taps)) % 16
    c = BAND_COS[j]
    s = BAND_SIN[j]
    return q(yi * c - yq * s, 17, 12), q(yq * c + yi * s, 17, 12)


def forward_transform(branches):
    out = []
    for k in range(8):
        acc_i = 0
        acc_q = 0
        for b, (ui, uq) in enumerate(branches):
            j = (k * b) % 8
            wr = W_REAL[j]
            wi = W_IMAG[j]
            acc_i += wr * ui - wi * uq
            acc_q += wr * uq + wi * ui
        out.append((q(acc_i, 21, 16), q(acc_q, 21, 16)))
    return out


def inverse_transform(subbands):
    out = []
    for b in range(8):
        acc_i = 0
        acc_q = 0
        for k, (ri, rq) in enumerate(subbands):
            j = (k * b) % 8
            wr = W_REAL[j]
            wi = W_IMAG[j]
            acc_i += wr * ri + wi * rq
            acc_q += wr * rq - wi * ri
        out.append((q(acc_i, 17, 18), q(acc_q, 17, 18)))
    return out


def interpolate(window, phase):
    row = LAGRANGE[phase]
    acc_i = sum(row[i] * window[i][0] for i in range(4))
    acc_q = sum(row[i] * window[i][1] for i in range(4))
    return q(acc_i, 14, 16), q(acc_q, 14, 16)


def rotator_angle(tau, phase, carrier, k):
    total = (phase << 22) - carrier * tau - subband_number(k) * tau * (1 << 20)
    total %= PHASE_MODULUS
    return round_shift(total, 36) % (1 << 18)


def sine_cosine(angle):
    quadrant = angle >> 16
    i = (angle >> 9) & 127
    d = (angle & 511) - 256
    s1 = SINE_MID[i] * 256 + d * SINE_SLOPE[127 - i]
    c1 = SINE_MID[127 - i] * 256 - d * SINE_SLOPE[i]
    sine, cosine = [(s1, c1), (c1, -s1), (-s1, -c1), (-c1, s1)][quadrant]
    return q(sine, 10, 16), q(cosine, 10, 16)


def rotate_subband(sample, sine, cosine):
    zi, zq = sample
    return q(zi * cosine - zq * sine, 15, 16), q(zi * sine + zq * cosine, 15, 16)


class Datapath:
    """Bit-exact datapath of one segment, from lock to the next core reset."""

    def __init__(self, taps=6):
        self.taps = taps
        self.coef = prototype(taps)
        self.mirror = self.coef[::-1]
        self.delay = bank_delay(taps)
        self.rotated = []
        self.subbands = [[] for _ in range(8)]
        self.inverse = []
        self.tau_next = [0] * 8
        self.active = ParameterSet()
        self.frame = 0
        self.trace = None

    def analysis(self, m):
        length = 8 * self.taps
        acc = [[0, 0] for _ in range(8)]
        for l in range(length):
            n = 4 * m + 3 - l
            if n < 0:
                break
            xi, xq = self.rotated[n]
            b = n % 8
            acc[b][0] += self.coef[l] * xi
            acc[b][1] += self.coef[l] * xq
        return [(q(ai, 8, 18), q(aq, 8, 18)) for ai, aq in acc]

    def subband_path(self, m, subbands, new_set):
        if new_set is not None:
            self.active = new_set.copy()
            taus = [clamp_delay(delay) for delay in self.active.delays]
        else:
            taus = list(self.tau_next)
        self.tau_next = [clamp_delay(tau + rate) for tau, rate in zip(taus, self.active.rates)]

        out = []
        for k in range(8):
            tau = taus[k]
            whole = tau >> TAU_FRACTION_BITS
            phase = (tau >> (TAU_FRACTION_BITS - 6)) & 63
            history = self.subbands[k]
            window = []
            for i in range(4):
                j = m - 3 - whole - i
                window.append(history[j] if j >= 0 else (0, 0))
            z = interpolate(window, phase)
            angle = rotator_angle(tau, self.active.phases[k], self.active.carrier, k)
            sine, cosine = sine_cosine(angle)
            out.append(rotate_subband(z, sine, cosine))
            if self.trace is not None:
                self.trace.append((m, k, tau, z, angle, sine, cosine))
        return out

    def synthesis(self, m):
        out = []
        for i in range(4):
            n = 4 * m + i
            c = (n - self.delay) % 8
            acc_i = 0
            acc_q = 0
            for s in range(2 * self.taps):
                if m - s < 0:
                    break
                gi, gq = self.inverse[m - s][c]
                acc_i += self.mirror[i + 4 * s] * gi
                acc_q += self.mirror[i + 4 * s] * gq
            out.append((q(acc_i, 10, 16), q(acc_q, 10, 16)))
        return out

    def step(self, samples, new_set=None):
        """Advance one frame with the 4 input samples of its slots, return the 4 synthesis outputs."""
        m = self.frame
        for i, sample in enumerate(samples):
            self.rotated.append(rotate_input(sample, 4 * m + i))
        branches = self.analysis(m)
        subbands = forward_transform(branches)
        for k in range(8):
            self.subbands[k].append(subbands[k])
        self.inverse.append(inverse_transform(self.subband_path(m, subbands, new_set)))
        synthesized = self.synthesis(m)
        self.frame += 1
        return [rotate_output(y, 4 * m + i, self.taps) for i, y in enumerate(synthesized)]


def run_segment(taps, samples, applies, count):
    """Output stream of one segment: samples[n] for slot n (missing slots are zero),
    applies maps a frame to the set it loads, count outputs from n = DB on."""
    datapath = Datapath(taps)
    first = bank_delay(taps)
    outputs = []
    zero = (0, 0)
    frames = (first + count + 3) // 4
    for m in range(frames):
        block = [samples[n] if n < len(samples) else zero for n in range(4 * m, 4 * m + 4)]
        for i, value in enumerate(datapath.step(block, applies.get(m))):
            if 4 * m + i >= first:
                outputs.append(value)
    return outputs[:count]


# registers

ID_VALUE = 0x44445253
ADDRESS_ID = 0x000
ADDRESS_CONTROL = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_INFO = 0x00C
ADDRESS_CARRIER = 0x010
ADDRESS_SUBBAND = 0x100

OKAY = 0
SLVERR = 2


def delay_word(value):
    """41-bit delay from a float or int number of subband samples."""
    if isinstance(value, float):
        value = int(round(value * (1 << TAU_FRACTION_BITS)))
    return value


def carrier_word(frequency_hz):
    return int(round(frequency_hz * 8e-9 * (1 << 22)))


class RegisterFile:
    """AXI4-Lite registers in the axil domain."""

    def __init__(self, taps, latency):
        self.taps = taps
        self.latency = latency
        self.reset()
        self.odd_drop = 0
        self.applied = 0

    def reset(self):
        self.shadow = ParameterSet()
        self.commit = 0
        self.commit_seen = 0

    def decode(self, address):
        address &= 0xFFC
        if address == ADDRESS_CARRIER:
            return ("carrier", None)
        if ADDRESS_SUBBAND <= address < ADDRESS_SUBBAND + 128:
            offset = address - ADDRESS_SUBBAND
            return (["delay_frac", "delay_int", "rate", "phase"][(offset >> 2) & 3], offset >> 4)
        return ({ADDRESS_ID: "id", ADDRESS_CONTROL: "control", ADDRESS_STATUS: "status",
                 ADDRESS_INFO: "info"}.get(address), None)

    def read(self, address, locked):
        name, k = self.decode(address)
        shadow = self.shadow
        if name is None:
            return SLVERR, 0
        value = {
            "id": lambda: ID_VALUE,
            "control": lambda: self.commit,
            "status": lambda: int(locked) | self.odd_drop << 1 | self.applied << 2,
            "info": lambda: self.taps | self.latency << 16,
            "carrier": lambda: shadow.carrier,
            "delay_frac": lambda: shadow.delays[k] & 0xFFFFFFFF,
            "delay_int": lambda: shadow.delays[k] >> 32,
            "rate": lambda: shadow.rates[k] & 0xFFFFFFFF,
            "phase": lambda: shadow.phases[k],
        }[name]()
        return OKAY, value

    def write(self, address, data, strobe):
        name, k = self.decode(address)
        mask = sum(0xFF << (8 * i) for i in range(4) if strobe >> i & 1)

        def merge(old):
            return (old & ~mask | data & mask) & 0xFFFFFFFF

        if name in (None, "id", "info"):
            return SLVERR
        if name == "control":
            self.commit = merge(self.commit) & 1
            return OKAY
        if name == "status":
            clear = data & mask
            if clear >> 1 & 1:
                self.odd_drop = 0
            if clear >> 2 & 1:
                self.applied = 0
            return OKAY
        if self.commit:
            return SLVERR
        shadow = self.shadow
        if name == "carrier":
            shadow.carrier = merge(shadow.carrier)
        elif name == "delay_frac":
            shadow.delays[k] = (shadow.delays[k] >> 32) << 32 | merge(shadow.delays[k] & 0xFFFFFFFF)
        elif name == "delay_int":
            shadow.delays[k] = (merge(shadow.delays[k] >> 32) & 0x1FF) << 32 | shadow.delays[k] & 0xFFFFFFFF
        elif name == "rate":
            shadow.rates[k] = signed(merge(shadow.rates[k] & 0x3FFFF), RATE_BITS)
        elif name == "phase":
            shadow.phases[k] = merge(shadow.phases[k])
        return OKAY


class Segment:
    def __init__(self, lock):
        self.lock = lock
        self.end = None
        self.samples = []
        self.applies = {}
        self.outputs = []


def unpack_sample(word):
    return signed(word, 12), signed(word >> 12, 12)


def pack_sample(sample):
    return (sample[0] & 0xFFF) | (sample[1] & 0xFFF) << 12


def simulate(taps, stimulus, transactions, timing, events=None, output_margin=16):
    """Cycle-level run of the block.

    stimulus: dict of per-cycle lists tdata, tvalid, epoch, rst_n, axil_rst_n.
    transactions: dicts with op, present (clk cycle at which the TB presents it),
    address, strobe, data. Each gets its response and read data filled in.
    Returns the segments with their outputs and the cycle of each output.
    events, when given, collects (cycle, kind) of every control event.
    """
    if events is None:
        events = []
    length = len(stimulus["tvalid"])
    registers = RegisterFile(taps, timing.latency(taps))
    segments = []
    segment = None
    epochs = []
    pending_clear = None
    pending_status = []
    landings = {}
    reads = {}
    for index, transaction in enumerate(transactions):
        op = transaction["op"]
        present = transaction["present"]
        if op in (1, 5):
            landings.setdefault(present + timing.WRITE_LANDS, []).append(index)
        elif op in (3, 4):
            landings.setdefault(present + 2 + timing.WRITE_LANDS, []).append(index)
        if op in (2, 5):
            reads.setdefault(present + timing.READ_SAMPLES, []).append(index)

    for t in range(length):
        locked = segment is not None and segment.end is None

        # core domain
        if not stimulus["rst_n"][t]:
            if t == 0 or stimulus["rst_n"][t - 1]:
                events.append((t, "core_reset"))
            if locked:
                segment.end = t
            segment = None
            locked = False
            epochs = []
        else:
            valid = stimulus["tvalid"][t]
            if not locked and valid:
                segment = Segment(t)
                segments.append(segment)
                locked = True
                events.append((t, "lock"))
            if locked:
                offset = t - segment.lock
                if offset % 2 == 0:
                    sample = unpack_sample(stimulus["tdata"][t]) if valid else (0, 0)
                    segment.samples.append(sample)
                elif valid:
                    pending_status.append((t, "odd_drop"))
                    events.append((t, "odd_drop"))
                mark = offset - (timing.ACC_OFFSET - timing.FRAME_MARK_LEAD)
                armed = [when for when in epochs if when <= t - timing.EPOCH_TO_MARK]
                if mark >= 0 and mark % 8 == 0 and armed:
                    epochs = [when for when in epochs if when > t - timing.EPOCH_TO_MARK]
                    events.append((t, "decision"))
                    if registers.commit_seen:
                        segment.applies[mark // 8] = registers.shadow.copy()
                        pending_clear = t
            if stimulus["epoch"][t]:
                epochs.append(t)

        # axil domain, edges at even cycles; reads see the value before the edge
        if t % 2 == 0:
            for index in reads.get(t, []):
                transaction = transactions[index]
                response, value = registers.read(transaction["address"], locked)
                transaction["read_response"] = response
                transaction["read_data"] = value
            if not stimulus["axil_rst_n"][t]:
                if t < 2 or stimulus["axil_rst_n"][t - 2]:
                    events.append((t, "axil_reset"))
                registers.reset()
                pending_clear = None
            else:
                for index in landings.get(t, []):
                    transaction = transactions[index]
                    transaction["response"] = registers.write(
                        transaction["address"], transaction["data"], transaction["strobe"])
                if pending_clear is not None and pending_clear + timing.MARK_TO_CLEAR <= t:
                    events.append((t, "copy"))
                    registers.commit = 0
                    registers.applied = 1
                    pending_clear = None
                remaining = []
                for when, name in pending_status:
                    if when < t:
                        setattr(registers, name, 1)
                    else:
                        remaining.append((when, name))
                pending_status = remaining
            registers.commit_seen = registers.commit

    for segment in segments:
        stop = length if segment.end is None else min(length, segment.end + output_margin)
        first = segment.lock + timing.latency(taps)
        count = max(0, (stop - 1 - first) // 2 + 1)
        segment.outputs = run_segment(taps, segment.samples, segment.applies, count)
        segment.output_cycles = [first + 2 * j for j in range(count)]
    return segments
