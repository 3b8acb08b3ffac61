#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

import odb

PROJECT = Path(__file__).resolve().parent.parent

# targets of the requirements and the floorplan plan
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 0.5
ASPECT = 1.25
ASPECT_TOLERANCE = 0.005
SRAM = "fakeram_256x64"
SRAM_COUNT = 8
CHANNEL_UM = (10.0, 12.0)
CLOCK_GAP_UM = 10.0
ROW_CENTRE_TOLERANCE_UM = 1.0
TOP_SIGNAL_LAYER = "M7"
POWER_PIN_LAYERS = {"M8", "M9"}
RESERVED_EVERY = 3
WEST = ["s_axis_*"]
EAST = ["m_axis_*"]
SOUTH_GAP = ["clk", "epoch"]
SOUTH_WEST = ["axil_clk", "axil_rst_n", "rst_n", "s_axil_*", "scan_*"]


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def flow_settings(names):
    command = ["make", "-s", "--no-print-directory", "-f", f"{os.environ['FLOW_HOME']}/Makefile",
               f"DESIGN_CONFIG={PROJECT / 'flow' / 'config.mk'}"] + [f"print-{name}" for name in names]
    text = subprocess.run(command, cwd=PROJECT, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.splitlines():
        name, _, value = line.partition(": ")
        settings[name] = value.strip()
    return settings


def load(path):
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def scan_master(db, master):
    """the scan flop that replaces a synthesized flop after the floorplan"""
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(R|L|SL)", master.getName())
    if match is None:
        return master
    return db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu ** 2


def grown(box, margin):
    return (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="the flow's results folder")
    parser.add_argument("--placed", default="3_place.odb")
    arguments, _ = parser.parse_known_args()
    results = Path(arguments.results)
    checks = Checks()

    # flow settings
    settings = flow_settings(["DDRS_UTILIZATION", "DDRS_ASPECT", "DDRS_SRAM_HALO", "DDRS_SRAM_CHANNEL",
                              "DDRS_CLOCK_GAP", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"])
    checks.record("setting utilization", float(settings["DDRS_UTILIZATION"]) == UTILIZATION_PCT,
                  f"DDRS_UTILIZATION = {settings['DDRS_UTILIZATION']}, target {UTILIZATION_PCT}")
    checks.record("setting aspect", float(settings["DDRS_ASPECT"]) == ASPECT,
                  f"DDRS_ASPECT = {settings['DDRS_ASPECT']}, target {ASPECT}")
    channel = float(settings["DDRS_SRAM_CHANNEL"])
    checks.record("setting channel", CHANNEL_UM[0] <= channel <= CHANNEL_UM[1],
                  f"DDRS_SRAM_CHANNEL = {channel} um, target {CHANNEL_UM[0]} to {CHANNEL_UM[1]} um")
    checks.record("setting clock gap", float(settings["DDRS_CLOCK_GAP"]) >= CLOCK_GAP_UM,
                  f"DDRS_CLOCK_GAP = {settings['DDRS_CLOCK_GAP']} um, at least {CLOCK_GAP_UM} um")
    checks.record("setting routing layers", settings["MAX_ROUTING_LAYER"] == TOP_SIGNAL_LAYER
                  and settings["MIN_ROUTING_LAYER"] in {"M1", "M2"},
                  f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, target M1 to {TOP_SIGNAL_LAYER}")
    halo_um = float(settings["DDRS_SRAM_HALO"])

    synthesized = load(results / "1_synth.odb").getChip().getBlock()
    placed_db = load(results / arguments.placed)
    block = placed_db.getChip().getBlock()
    tech = placed_db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    halo = round(halo_um * dbu)

    # outline
    start_area = sum(area(scan_master(placed_db, inst.getMaster()), dbu) for inst in synthesized.getInsts())
    core_area = core.dx() * core.dy() / dbu ** 2
    utilization = 100.0 * start_area / core_area
    checks.record("utilization at the start", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                  f"{utilization:.2f}% of the core by the synthesized cells, with scan flops, and macros, target {UTILIZATION_PCT}%")
    aspect = die.dx() / die.dy()
    checks.record("aspect", abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE,
                  f"die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um, {aspect:.4f}:1, target {ASPECT}:1")

    # srams
    srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    checks.record("sram count", len(srams) == SRAM_COUNT and all(inst.getMaster().getName() == SRAM for inst in srams),
                  f"{len(srams)} macros, target {SRAM_COUNT} of {SRAM}")
    centre_x = (core.xMin() + core.xMax()) / 2
    centre_y = (core.yMin() + core.yMax()) / 2
    rows = {"north": [], "south": []}
    for inst in srams:
        box = inst.getBBox()
        if box.yMax() == core.yMax():
            rows["north"].append(inst)
        elif box.yMin() == core.yMin():
            rows["south"].append(inst)
        else:
            checks.record(f"sram {inst.getName()} flush", False, "touches neither the north nor the south core edge")
    for row, members in rows.items():
        members.sort(key=lambda inst: inst.getBBox().xMin())
        checks.record(f"{row} row", len(members) == 4, f"{len(members)} SRAMs flush with the {row} core edge")
        if len(members) != 4:
            continue
        row_centre = (members[0].getBBox().xMin() + members[-1].getBBox().xMax()) / 2
        checks.record(f"{row} row centred", abs(row_centre - centre_x) <= ROW_CENTRE_TOLERANCE_UM * dbu,
                      f"row centre {(row_centre - centre_x) / dbu:+.3f} um from the core centre")
        for position, inst in enumerate(members):
            box = inst.getBBox()
            pin = inst.findITerm("rd_out[0]").getBBox()
            pins_east = abs(pin.xMax() - box.xMax()) < abs(pin.xMin() - box.xMin())
            facing = pins_east if position % 2 == 0 else not pins_east
            read_inward = pin.yMin() < (box.yMin() + box.yMax()) / 2 if row == "north" else pin.yMin() > (box.yMin() + box.yMax()) / 2
            checks.record(f"sram {inst.getName()} orientation",
                          facing and read_inward and inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"),
                          f"{inst.getOrient()}, pins {'east' if pins_east else 'west'}, read data "
                          f"{'toward' if read_inward else 'away from'} the centre band, {inst.getPlacementStatus()}")
        for left, right in ((members[0], members[1]), (members[2], members[3])):
            width = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
            checks.record(f"{row} channel {left.getName()}", CHANNEL_UM[0] <= width <= CHANNEL_UM[1],
                          f"pin channel {width:.3f} um, target {CHANNEL_UM[0]} to {CHANNEL_UM[1]} um")

    # keep-outs: halos and the clock gap free of cells
    keep_outs = [(inst.getName(), grown(inst.getBBox(), halo)) for inst in srams]
    south = rows["south"]
    gap_box = None
    if len(south) == 4:
        gap_box = (south[1].getBBox().xMax() + halo, core.yMin(), south[2].getBBox().xMin() - halo,
                   south[1].getBBox().yMax() + halo)
        gap_width = (gap_box[2] - gap_box[0]) / dbu
        checks.record("clock gap width", gap_width >= CLOCK_GAP_UM,
                      f"{gap_width:.3f} um between the halos of the south pairs, at least {CLOCK_GAP_UM} um")
        keep_outs.append(("clock gap", gap_box))
    intruders = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        cell = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for name, keep_out in keep_outs:
            if overlaps(cell, keep_out):
                intruders.setdefault(name, []).append(inst.getName())
    for name, keep_out in keep_outs:
        found = intruders.get(name, [])
        checks.record(f"keep-out {name}", not found,
                      f"{len(found)} cells inside" + (f", first {found[0]}" if found else ""))
    blocked = [(b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax())
               for b in block.getBlockages()]
    for name, keep_out in keep_outs:
        covered = any(b[0] <= keep_out[0] and b[1] <= keep_out[1] and b[2] >= keep_out[2] and b[3] >= keep_out[3]
                      for b in blocked)
        checks.record(f"blockage {name}", covered, "a placement blockage covers it" if covered else "no blockage covers it")

    # pin sides
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            sides[bterm.getName()] = None
            continue
        box = boxes[0]
        if box.xMin() == die.xMin():
            sides[bterm.getName()] = ("west", box)
        elif box.xMax() == die.xMax():
            sides[bterm.getName()] = ("east", box)
        elif box.yMin() == die.yMin():
            sides[bterm.getName()] = ("south", box)
        else:
            sides[bterm.getName()] = ("elsewhere", box)
    south_row_west = south[0].getBBox().xMin() - halo if len(south) == 4 else None
    wrong = []
    for name, side in sorted(sides.items()):
        if side is None:
            wrong.append(f"{name} unplaced")
            continue
        edge, box = side
        if matches(name, WEST):
            good = edge == "west"
        elif matches(name, EAST):
            good = edge == "east"
        elif name in SOUTH_GAP:
            good = edge == "south" and gap_box is not None and gap_box[0] <= box.xMin() and box.xMax() <= gap_box[2]
        elif matches(name, SOUTH_WEST):
            good = edge == "south" and south_row_west is not None and box.xMax() <= south_row_west
        else:
            good = False
        if not good:
            wrong.append(f"{name} {edge}")
    checks.record("pin sides", not wrong and sides,
                  f"{len(sides)} ports, {len(wrong)} misplaced" + (f": {', '.join(wrong[:8])}" if wrong else ""))

    # routing layers
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    high = [name for name, side in sides.items() if side and any(
        box.getTechLayer().getRoutingLevel() > top
        for pin in block.findBTerm(name).getBPins() for box in pin.getBoxes())]
    checks.record("signal pin layers", not high, f"{len(high)} signal ports above {TOP_SIGNAL_LAYER}")
    power_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                    if bterm.getSigType() in ("POWER", "GROUND")
                    for pin in bterm.getBPins() for box in pin.getBoxes()}
    checks.record("power pin layers", power_layers == POWER_PIN_LAYERS,
                  f"supply pins on {', '.join(sorted(power_layers)) or 'nothing'}, target {', '.join(sorted(POWER_PIN_LAYERS))}")

    # M7 reservation
    m7 = tech.findLayer(TOP_SIGNAL_LAYER)
    tracks = block.findTrackGrid(m7).getGridX()
    wanted = set(tracks[0::RESERVED_EVERY])
    found = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer().getName() == TOP_SIGNAL_LAYER:
            found[(box.xMin() + box.xMax()) // 2] = box
    exact = all(box.xMax() - box.xMin() == m7.getWidth() and box.yMin() <= die.yMin() and box.yMax() >= die.yMax()
                for box in found.values())
    checks.record("M7 reservation", set(found) == wanted and exact,
                  f"{len(found)} track-wide obstructions across the die for {len(wanted)} reserved of {len(tracks)} M7 tracks")
    keep_off = m7.getWidth() // 2 + m7.getSpacing()
    reserved = sorted(wanted)
    pads = 0
    bad_pads = []
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            bad_pads.append(f"{net_name} missing")
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia():
                    if sbox.getTechLayer().getName() == TOP_SIGNAL_LAYER:
                        bad_pads.append(f"{net_name} M7 wire")
                    continue
                via = sbox.getTechVia() or sbox.getBlockVia()
                via_x, via_y = sbox.getViaXY()
                for shape in via.getBoxes():
                    if shape.getTechLayer().getName() != TOP_SIGNAL_LAYER:
                        continue
                    pads += 1
                    left, right = via_x + shape.xMin() - keep_off, via_x + shape.xMax() + keep_off
                    if any(left < track < right for track in reserved):
                        bad_pads.append(f"{net_name} pad at ({via_x / dbu:.3f}, {via_y / dbu:.3f})")
    checks.record("M7 power pads", pads > 0 and not bad_pads,
                  f"{pads} M7 via pads of the power grid, {len(bad_pads)} on reserved tracks"
                  + (f": {', '.join(bad_pads[:5])}" if bad_pads else ""))

    print(f"check_floorplan: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL check_floorplan could not run: {error}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
