#!/usr/bin/env python3
"""Hold a placed slc_top or slc_slice, and its flow settings, to the floorplan and scan targets.

    scripts/check_floorplan.py --level slc_top --odb build/slc_top/place.odb
    scripts/check_floorplan.py --level slc_top --def FILE.def --lef SLICE.lef --only macros

Each item prints ok or FAIL; the run exits 1 if any item failed and 2 if the
input could not be read. It runs itself again under 'openroad -python' when
the odb module is missing.
"""

import argparse
import os
import re
import shutil
import sys
import tomllib

try:
    import odb
except ImportError:
    odb = None

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = "/opt/orfs/flow/platforms/asap7"
GROUPS = ("settings", "macros", "keepouts", "pins", "layers", "tracks", "scan")

# slice outline: 1.6:1 at 52%, with the tolerance that placement may use
SLICE_UTILIZATION = (0.52, 0.05)
SLICE_ASPECT = (1.6, 0.05)

# top outline, in um
TOP_DIE = ((295.056, 639.36), 0.02)
WEST_STRIP = (52.3, 2.0)
EAST_STRIP = (8.0, 1.0)
CHANNEL_MAX = 12.0
SLICE_PITCH_GRID = 0.192

# M7 tracks of the top: track k at 0.016 + 0.064 k um, every third one reserved
M7_ORIGIN = 16
M7_PITCH = 64
M7_SUPPLY_WIDTH = 32

# ports: pattern, edge (the first match binds)
PINS = {
    "slc_top": [
        (r"req\d_", "west"), (r"res\d_", "east"), (r"ring_", "north"),
        (r"(clk|rst_n)$", "west"), (r"(test_mode|scan_en|scan_in|scan_out)", "south"),
    ],
    "slc_slice": [
        (r"(lane[01]_p[01]_|p[01]_|cfg_)", "west"), (r"(clk|rst_n|scan_en|scan_in|scan_out)", "west"),
        (r"(init_done|idle)$", "west"), (r"res[01]_", "east"),
    ],
}

SCAN_CHAINS = {"slc_top": 9, "slc_slice": 2}
# Flops that may stay off the chains: the reset synchronizers, since no ASAP7
# scan flop has an asynchronous reset.
UNSCANNED = {"slc_top": r"^DFFASRHQN", "slc_slice": r"^$"}
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d)")


class Report:
    def __init__(self, level):
        self.level = level
        self.passed = 0
        self.failed = 0

    def item(self, group, ok, text):
        print(f"{'ok  ' if ok else 'FAIL'} {group}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, group, text):
        print(f"note {group}: {text}")


def read_make_settings(path, values=None):
    """Plain assignments of a config.mk, with its includes, the last one winning."""
    values = {"SLC_ROOT": ROOT} if values is None else values

    def expand(text):
        for _ in range(8):
            text = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), m.group(0)), text)
        return text

    for line in open(path):
        line = line.split("#", 1)[0].rstrip()
        include = re.match(r"^-?include\s+(\S+)", line)
        if include:
            target = expand(include.group(1))
            if "$(" not in target and os.path.isfile(target):
                read_make_settings(target, values)
            continue
        found = re.match(r"^(?:override\s+)?(?:export\s+)?(\w+)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if found:
            name, operator, value = found.groups()
            if operator == "?=" and name in values:
                continue
            value = expand(value.strip())
            values[name] = (values.get(name, "") + " " + value).strip() if operator == "+=" else value
    return values


def load(args):
    db = odb.dbDatabase.create()
    if args.odb:
        if not os.path.isfile(args.odb):
            sys.exit(f"check_floorplan: no database {args.odb}")
        odb.read_db(db, args.odb)
    else:
        lefs = [f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"]
        lefs += [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
        lefs += [f"{PLATFORM}/lef/{name}.lef" for name in ("fakeregfile_64x64", "fakeram_256x128", "fakeregfile_128x64")]
        lefs += args.lef
        for path in lefs:
            if not os.path.isfile(path):
                sys.exit(f"check_floorplan: no LEF {path}")
            odb.read_lef(db, path)
        if not os.path.isfile(args.def_file):
            sys.exit(f"check_floorplan: no DEF {args.def_file}")
        odb.read_def(db.getTech(), args.def_file)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit("check_floorplan: the input holds no design")
    return db, chip.getBlock()


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


def first_number(name):
    found = re.search(r"(\d+)", name)
    return int(found.group(1)) if found else None


class Design:
    def __init__(self, db, block, level):
        self.db, self.block, self.level = db, block, level
        self.dbu = block.getDbUnitsPerMicron()
        self.die = box_of(block.getDieArea())
        self.core = box_of(block.getCoreArea())
        self.insts = list(block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.insts if not inst.getMaster().isBlock()]

    def um(self, value):
        return value / self.dbu

    def macros_of(self, master):
        return [inst for inst in self.macros if inst.getMaster().getName() == master]

    def edge_of(self, box):
        x0, y0, x1, y1 = self.die
        if box[0] <= x0:
            return "west"
        if box[2] >= x1:
            return "east"
        if box[3] >= y1:
            return "north"
        if box[1] <= y0:
            return "south"
        return "inside"


def check_settings(design, settings, limits, report):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    report.item("settings", settings.get("MAX_ROUTING_LAYER") == top_layer,
                f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, the specification's top layer {top_layer}")
    report.item("settings", settings.get("MIN_ROUTING_LAYER") == "M2",
                f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, signal layers start at M2")
    if design.level == "slc_slice":
        chains = settings.get("SLC_SCAN_CHAINS")
        report.item("settings", chains == str(SCAN_CHAINS["slc_slice"]), f"SLC_SCAN_CHAINS {chains}, target {SCAN_CHAINS['slc_slice']}")
    else:
        stitch = settings.get("POST_GLOBAL_PLACE_TCL", "")
        report.item("settings", stitch.endswith("scan_stitch.tcl"), f"chains stitched by {stitch or 'nothing'}")
        tracks = settings.get("MAKE_TRACKS", "")
        report.item("settings", tracks.endswith("flow/slc_top/make_tracks.tcl"), f"tracks made by {tracks or 'the platform'}")


def check_macros_slice(design, report):
    core = design.core
    width, height = design.um(core[2] - core[0]), design.um(core[3] - core[1])
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in design.insts)
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    target, tolerance = SLICE_UTILIZATION
    report.item("macros", abs(utilization - target) <= tolerance,
                f"utilization {utilization:.3f} (cells, taps and macros over the core), target {target} +- {tolerance}")
    target, tolerance = SLICE_ASPECT
    report.item("macros", abs(width / height - target) <= tolerance,
                f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}, target {target} +- {tolerance}")
    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in design.macros if inst.getOrient() not in ("R0", "MY")]
    report.item("macros", not turned, "macros unrotated (R0 or MY)" + (f": {', '.join(turned)}" if turned else ""))


def check_macros_top(design, report):
    die = design.die
    (width, height), tolerance = TOP_DIE
    die_w, die_h = design.um(die[2] - die[0]), design.um(die[3] - die[1])
    report.item("macros", abs(die_w / width - 1) <= tolerance and abs(die_h / height - 1) <= tolerance,
                f"die {die_w:.3f} x {die_h:.3f} um, target {width:g} x {height:g} +- {tolerance:.0%}")

    slices = {first_number(inst.getName()): inst for inst in design.macros_of("slc_slice")}
    if sorted(slices) != [0, 1, 2, 3]:
        report.item("macros", False, f"slices found: {sorted(inst.getName() for inst in slices.values())}")
        return None
    boxes = [box_of(slices[index].getBBox()) for index in range(4)]
    report.item("macros", all(slices[index].getOrient() == "R0" for index in range(4)),
                "slices in R0: " + ", ".join(f"{slices[i].getName()} {slices[i].getOrient()}" for i in range(4)))
    report.item("macros", len({box[0] for box in boxes}) == 1, "slices in one column: x " + ", ".join(f"{design.um(b[0]):.3f}" for b in boxes))
    report.item("macros", all(boxes[i][1] > boxes[i + 1][1] for i in range(3)), "slice 0 north, slice 3 south")
    channels = [design.um(boxes[i][1] - boxes[i + 1][3]) for i in range(3)]
    report.item("macros", all(0 <= channel <= CHANNEL_MAX for channel in channels),
                "channels between slices " + ", ".join(f"{c:.3f}" for c in channels) + f" um, at most {CHANNEL_MAX:g}")
    # Slices step by a multiple of the M4 and M6 track pitches (0.192 um), so
    # that every copy's pins and supply straps meet the top's tracks alike.
    steps_nm = [boxes[i][1] - boxes[i + 1][1] for i in range(3)]
    pitch_nm = round(SLICE_PITCH_GRID * design.dbu)
    report.item("macros", all(step % pitch_nm == 0 for step in steps_nm),
                "slice pitch " + ", ".join(f"{design.um(step):.3f}" for step in steps_nm) + f" um, a multiple of {SLICE_PITCH_GRID:g}")
    west = design.um(boxes[0][0] - die[0])
    east = design.um(die[2] - boxes[0][2])
    report.item("macros", abs(west - WEST_STRIP[0]) <= WEST_STRIP[1], f"west strip {west:.3f} um, target {WEST_STRIP[0]:g} +- {WEST_STRIP[1]:g}")
    report.item("macros", abs(east - EAST_STRIP[0]) <= EAST_STRIP[1], f"east strip {east:.3f} um, target {EAST_STRIP[0]:g} +- {EAST_STRIP[1]:g}")

    queues = {first_number(inst.getName()): inst for inst in design.macros_of("fakeregfile_64x64")}
    if sorted(queues) != [0, 1, 2, 3]:
        report.item("macros", False, f"client queues found: {sorted(inst.getName() for inst in queues.values())}")
        return boxes
    facing = []
    for index in range(4):
        inst = queues[index]
        box = box_of(inst.getBBox())
        pins = [box_of(iterm.getBBox()) for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
        pin_x = sum((pin[0] + pin[2]) / 2 for pin in pins) / max(len(pins), 1)
        facing.append(inst.getOrient() == "MY" and pin_x > (box[0] + box[2]) / 2)
    report.item("macros", all(facing), "client queues mirrored (MY), pins facing east")
    queue_boxes = [box_of(queues[index].getBBox()) for index in range(4)]
    report.item("macros", all(box[2] <= boxes[0][0] for box in queue_boxes), "client queues in the west strip")
    middle, band = (die[1] + die[3]) / 2, (die[3] - die[1]) / 6
    report.item("macros", all(abs((box[1] + box[3]) / 2 - middle) <= band for box in queue_boxes),
                "client queues within the middle third of the height")
    report.item("macros", all(queue_boxes[i][1] > queue_boxes[i + 1][1] for i in range(3)), "client 0 queue north, client 3 south")
    return boxes


def check_macros_common(design, report):
    outside = [inst.getName() for inst in design.macros if not (
        box_of(inst.getBBox())[0] >= design.die[0] and box_of(inst.getBBox())[1] >= design.die[1]
        and box_of(inst.getBBox())[2] <= design.die[2] and box_of(inst.getBBox())[3] <= design.die[3])]
    report.item("macros", not outside, "macros inside the die" + (f": not {', '.join(outside)}" if outside else ""))
    clashes = []
    for i, first in enumerate(design.macros):
        for second in design.macros[i + 1:]:
            if overlap(box_of(first.getBBox()), box_of(second.getBBox())):
                clashes.append(f"{first.getName()} and {second.getName()}")
    report.item("macros", not clashes, "macros overlap nothing" + (f": {'; '.join(clashes)}" if clashes else ""))
    loose = [inst.getName() for inst in design.macros if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    report.item("macros", not loose, "macros fixed" + (f": {', '.join(loose)} movable" if loose else ""))


def check_keepouts(design, settings, slice_boxes, report):
    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "0")) * design.dbu) - 1
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "0")) * design.dbu) - 1
    placed = [inst for inst in design.cells if inst.isPlaced()]
    report.item("keepouts", len(placed) == len(design.cells), f"{len(placed)} of {len(design.cells)} standard cells placed")
    zones = [(inst.getName(), grow(box_of(inst.getBBox()), halo_x, halo_y)) for inst in design.macros]
    inside = [(inst.getName(), name) for inst in placed for name, zone in zones if overlap(box_of(inst.getBBox()), zone)]
    report.item("keepouts", not inside,
                f"no standard cell within {design.um(halo_x + 1):g} x {design.um(halo_y + 1):g} um of a macro"
                + (f": {len(inside)}, e.g. {inside[0][0]} at {inside[0][1]}" if inside else ""))
    if slice_boxes is None:
        return
    column = (slice_boxes[0][0], design.core[1], slice_boxes[0][2], design.core[3])
    gaps = [(column[0], slice_boxes[0][3], column[2], column[3])]
    gaps += [(column[0], slice_boxes[i + 1][3], column[2], slice_boxes[i][1]) for i in range(3)]
    gaps.append((column[0], column[1], column[2], slice_boxes[3][1]))
    blockages = [box_of(blockage.getBBox()) for blockage in design.block.getBlockages() if not blockage.isSoft()]
    covered = [gap for gap in gaps if gap[3] <= gap[1] or any(
        b[0] <= gap[0] and b[1] <= gap[1] and b[2] >= gap[2] and b[3] >= gap[3] for b in blockages)]
    report.item("keepouts", len(covered) == len(gaps), f"hard placement blockages over {len(covered)} of {len(gaps)} gaps of the slice column")
    stray = [inst.getName() for inst in placed if any(overlap(box_of(inst.getBBox()), gap) for gap in gaps)]
    report.item("keepouts", not stray, "no standard cell in the slice column's channels" + (f": {len(stray)}, e.g. {stray[0]}" if stray else ""))


def check_pins(design, slice_boxes, report):
    rules = PINS[design.level]
    wrong, unplaced, unmatched = [], [], []
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((edge for pattern, edge in rules if re.match(pattern, name)), None)
        pins = list(bterm.getBPins())
        if side is None:
            unmatched.append(name)
            continue
        if not pins or not all(pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER") for pin in pins):
            unplaced.append(name)
            continue
        box = box_of(pins[0].getBBox())
        edge = design.edge_of(box)
        if edge != side:
            wrong.append(f"{name} {edge}")
            continue
        if design.level == "slc_top":
            middle_y = (box[1] + box[3]) / 2
            if name.startswith("req"):
                centre, band = (design.die[1] + design.die[3]) / 2, (design.die[3] - design.die[1]) / 6
                if abs(middle_y - centre) > band:
                    wrong.append(f"{name} not near the middle")
            elif name.startswith("res") and slice_boxes is not None:
                rows = slice_boxes[first_number(name) // 2]
                if not rows[1] <= middle_y <= rows[3]:
                    wrong.append(f"{name} beside no row of slice {first_number(name) // 2}")
            elif side in ("north", "south") and slice_boxes is not None and box[2] > slice_boxes[0][0]:
                wrong.append(f"{name} beyond the west strip")
    report.item("pins", not unmatched, "every port has a side" + (f": not {', '.join(unmatched[:5])}" if unmatched else ""))
    report.item("pins", not unplaced, "every port placed" + (f": not {len(unplaced)}, e.g. {unplaced[0]}" if unplaced else ""))
    report.item("pins", not wrong, "ports on their sides: " + ", ".join(f"{p} {s}" for p, s in rules)
                + (f"; wrong: {len(wrong)}, e.g. {'; '.join(wrong[:3])}" if wrong else ""))


def layer_level(tech, name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer else None


def check_layers(design, limits, report):
    tech = design.db.getTech()
    routing = limits.get("routing", {})
    top, supply = routing.get("top_layer"), routing.get("top_supply_layer")
    top_level, supply_level = layer_level(tech, top), layer_level(tech, supply)
    if top_level is None or supply_level is None:
        report.item("layers", False, f"the limits name no known top layers ({top}, {supply})")
        return
    high_pins, supply_pins, narrow = [], [], []
    for bterm in design.block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_pins.append(layer.getName())
                    if design.level == "slc_top" and min(shape.getDX(), shape.getDY()) != M7_SUPPLY_WIDTH:
                        narrow.append(f"{bterm.getName()} {design.um(min(shape.getDX(), shape.getDY())):g}")
                elif layer.getRoutingLevel() > top_level:
                    high_pins.append(bterm.getName())
    report.item("layers", not high_pins, f"signal pins on {top} or below" + (f": not {', '.join(high_pins[:5])}" if high_pins else ""))
    report.item("layers", bool(supply_pins) and set(supply_pins) == {supply},
                f"supply pins on {supply} only ({len(supply_pins)} shapes on {', '.join(sorted(set(supply_pins))) or 'no layer'})")
    if design.level == "slc_top":
        report.item("layers", not narrow, f"supply pins single {design.um(M7_SUPPLY_WIDTH):g} um straps"
                    + (f": {len(narrow)} other, e.g. {narrow[0]}" if narrow else ""))
    high_supply = set()
    for net in design.block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getRoutingLevel() > supply_level:
                    high_supply.add(wire.getTechLayer().getName())
    report.item("layers", not high_supply, f"supply wires on {supply} or below" + (f": also {', '.join(sorted(high_supply))}" if high_supply else ""))
    wired, high = 0, set()
    for net in design.block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        kind = decoder.next()
        while kind != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_level:
                high.add(layer.getName())
            kind = decoder.next()
    if wired:
        report.item("layers", not high, f"signal wires of {wired} nets on {top} or below" + (f": also {', '.join(sorted(high))}" if high else ""))
    else:
        report.note("layers", "no signal wires yet, so only pins and the supply are held to the layers")


def m7_reserved(x_min, x_max):
    """Reserved M7 track intervals (dbu) that a shape from x_min to x_max touches."""
    half = M7_SUPPLY_WIDTH // 2
    first = max(0, (x_min - M7_ORIGIN - half) // M7_PITCH)
    touched = []
    for k in range(first - first % 3, (x_max - M7_ORIGIN + half) // M7_PITCH + 1, 3):
        centre = M7_ORIGIN + k * M7_PITCH
        if x_min < centre + half and centre - half < x_max:
            touched.append(k)
    return touched


def check_tracks(design, report):
    tech = design.db.getTech()
    m7 = tech.findLayer("M7")
    if design.dbu != 1000 or m7 is None:
        report.item("tracks", False, "the M7 track plan needs M7 and 1000 database units per um")
        return
    grid = design.block.findTrackGrid(m7)
    if grid is None:
        report.item("tracks", False, "no M7 track grid")
        return
    xs = list(grid.getGridX())
    reserved = [x for x in xs if (x - M7_ORIGIN) % M7_PITCH == 0 and ((x - M7_ORIGIN) // M7_PITCH) % 3 == 0]
    off = [x for x in xs if (x - M7_ORIGIN) % M7_PITCH]
    report.item("tracks", bool(xs) and not reserved and not off,
                f"{len(xs)} M7 routing tracks, none on a reserved track" + (f": {len(reserved)} reserved, {len(off)} off the pitch" if reserved or off else ""))

    die = design.die
    wanted = set(range(0, (die[2] - M7_ORIGIN - M7_SUPPLY_WIDTH // 2) // M7_PITCH + 1, 3))
    covered = set()
    for obstruction in design.block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is None or box.getTechLayer().getName() != "M7":
            continue
        if box.yMin() <= die[1] and box.yMax() >= die[3]:
            centre = (box.xMin() + box.xMax()) // 2
            if (centre - M7_ORIGIN) % M7_PITCH == 0 and box.getDX() >= M7_SUPPLY_WIDTH:
                covered.add((centre - M7_ORIGIN) // M7_PITCH)
    missing = sorted(wanted - covered)
    report.item("tracks", not missing, f"full-height M7 obstructions over {len(wanted & covered)} of {len(wanted)} reserved tracks"
                + (f", missing k = {missing[:5]}" if missing else ""))

    used = []
    for net in design.block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() == "M7" and m7_reserved(wire.xMin(), wire.xMax()):
                    used.append(f"{net.getName()} strap at x {design.um((wire.xMin() + wire.xMax()) / 2):.3f}")
    for bterm in design.block.getBTerms():
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                if shape.getTechLayer().getName() == "M7" and m7_reserved(shape.xMin(), shape.xMax()):
                    used.append(f"pin {bterm.getName()}")
    for net in design.block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        x = None
        kind = decoder.next()
        while kind != odb.dbWireDecoder.END_DECODE:
            if kind in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                layer = decoder.getLayer()
                x = decoder.getPoint()[0]
                if layer is not None and layer.getName() == "M7" and m7_reserved(x - 16, x + 16):
                    used.append(f"wire of {net.getName()} at x {design.um(x):.3f}")
            elif kind in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA) and x is not None:
                via = decoder.getVia() if kind == odb.dbWireDecoder.VIA else decoder.getTechVia()
                layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                if "M7" in layers and m7_reserved(x - 16, x + 16):
                    used.append(f"via {via.getName()} of {net.getName()} at x {design.um(x):.3f}")
            kind = decoder.next()
    report.item("tracks", not used, "nothing on M7 touches a reserved track" + (f": {len(used)}, e.g. {used[0]}" if used else ""))


def clock_root(design, inst):
    """The port that clocks a flop, traced back through buffers, inverters and clock gates."""
    iterm = inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            return None
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            return bterms[0].getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        cell = driver.getInst()
        name = cell.getMaster().getName()
        if name.startswith("ICG"):
            iterm = cell.findITerm("CLK")
        elif PASS_THROUGH.match(name):
            iterm = cell.findITerm("A")
        else:
            return None
    return None


def trace_chain(design, start_net, index):
    """Follow one chain from a scan_in net: flops through SI and QN, blocks through their scan pins."""
    elements, blocks, seen = [], [], set()
    net = start_net

    # Buffers and inverters on the way are followed up to 16 deep: the ring
    # chain of the top reaches scan_out[8] through six repeaters that the
    # placement's repair put on its long wire.
    def next_steps(net, depth=0):
        found = []
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("out", bterm, None))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster()
            if pin == "SI" and master.getName().startswith("SDF"):
                found.append(("flop", inst, iterm))
            elif master.isBlock() and pin.startswith("scan_in"):
                found.append(("block", inst, iterm))
            elif depth < 16 and PASS_THROUGH.match(master.getName()):
                out = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
                if out is not None and out.getNet() is not None and out.getNet().getId() not in seen:
                    found += next_steps(out.getNet(), depth + 1)
        return found

    while True:
        if net.getId() in seen:
            return elements, blocks, f"loops back to {net.getName()}"
        seen.add(net.getId())
        steps = next_steps(net)
        if len(steps) != 1:
            what = ", ".join(f"{kind} {obj.getName()}" for kind, obj, _ in steps[:3]) or "nothing"
            return elements, blocks, f"{'branches' if steps else 'ends'} at net {net.getName()} ({what})"
        kind, obj, iterm = steps[0]
        if kind == "out":
            return elements, blocks, None if obj.getName() == f"scan_out[{index}]" else f"ends on {obj.getName()}"
        if kind == "flop":
            elements.append(obj)
            out = obj.findITerm("QN") or obj.findITerm("Q")
        else:
            blocks.append((obj.getName(), iterm.getMTerm().getName(), len(elements)))
            out = obj.findITerm(iterm.getMTerm().getName().replace("scan_in", "scan_out"))
        if out is None or out.getNet() is None:
            return elements, blocks, f"{obj.getName()} drives no scan net"
        net = out.getNet()


def check_scan(design, report):
    flops = [inst for inst in design.cells if FLOP.match(inst.getMaster().getName())]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
    allowed = re.compile(UNSCANNED[design.level])
    plain = [inst for inst in flops if inst not in scan]
    others = [inst.getName() for inst in plain if not allowed.match(inst.getMaster().getName())]
    report.item("scan", bool(scan) and not others,
                f"{len(scan)} scan flops, {len(plain)} other flops" + (f"; not scannable: {', '.join(others[:4])}" if others else ""))

    chains = SCAN_CHAINS[design.level]
    on_chain = {}
    for index in range(chains):
        port = design.block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            report.item("scan", False, f"chain {index}: no net on scan_in[{index}]")
            continue
        elements, blocks, fault = trace_chain(design, port.getNet(), index)
        for inst in elements:
            on_chain[inst.getName()] = on_chain.get(inst.getName(), 0) + 1
        text = f"chain {index}: {len(elements)} flops" + "".join(f", {block}/{pin} after {before}" for block, pin, before in blocks)
        if fault:
            report.item("scan", False, f"{text}; {fault}")
            continue
        problems = []
        if design.level == "slc_top":
            # The RTL feeds each slice's chain straight from its scan_in port.
            expected = [(f"u_slice{index // 2}", f"scan_in[{index % 2}]", 0)] if index < 8 else []
            if blocks != expected:
                problems.append(f"slice pins {blocks}, expected {expected}")
            clock = "ring_clk" if index == 8 else "clk"
            foreign = [inst.getName() for inst in elements if clock_root(design, inst) != clock]
            if foreign:
                problems.append(f"{len(foreign)} flops not on {clock}, e.g. {foreign[0]}")
        if elements and "stage1" in elements[-1].getName():
            problems.append(f"ends on the synchronizer stage {elements[-1].getName()}")
        report.item("scan", not problems, text + (f"; {'; '.join(problems)}" if problems else ""))
    missing = [inst.getName() for inst in scan if inst.getName() not in on_chain]
    twice = [name for name, count in on_chain.items() if count > 1]
    report.item("scan", not missing and not twice, f"{len(scan) - len(missing)} of {len(scan)} scan flops on one chain each"
                + (f"; off every chain: {missing[0]}" if missing else "") + (f"; on two chains: {twice[0]}" if twice else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to the floorplan and scan targets.")
    parser.add_argument("--level", choices=sorted(PINS), required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for a DEF input")
    parser.add_argument("--only", help="comma list of groups: " + ", ".join(GROUPS))
    args = parser.parse_args()

    if odb is None:
        openroad = shutil.which("openroad")
        if openroad is None:
            sys.exit("check_floorplan: needs the odb module or openroad on PATH")
        os.execv(openroad, [openroad, "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

    groups = GROUPS if args.only is None else tuple(args.only.split(","))
    unknown = [group for group in groups if group not in GROUPS]
    if unknown:
        sys.exit(f"check_floorplan: no group {', '.join(unknown)}")
    if args.level == "slc_slice" and "tracks" in groups and args.only:
        sys.exit("check_floorplan: slc_slice has no reserved tracks")

    config = os.path.join(ROOT, "flow", args.level, "config.mk")
    limits_path = os.path.join(ROOT, "signoff", f"{args.level}.limits.toml")
    for path in (config, limits_path):
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan: no {path}")
    settings = read_make_settings(config)
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)

    db, block = load(args)
    design = Design(db, block, args.level)
    report = Report(args.level)
    print(f"check_floorplan {args.level}: {args.odb or args.def_file}, {len(design.cells)} cells, {len(design.macros)} macros")

    slice_boxes = None
    if "settings" in groups:
        check_settings(design, settings, limits, report)
    if args.level == "slc_top":
        slice_boxes = check_macros_top(design, report) if "macros" in groups else None
    elif "macros" in groups:
        check_macros_slice(design, report)
    if "macros" in groups:
        check_macros_common(design, report)
    if "keepouts" in groups:
        check_keepouts(design, settings, slice_boxes, report)
    if "pins" in groups:
        check_pins(design, slice_boxes, report)
    if "layers" in groups:
        check_layers(design, limits, report)
    if "tracks" in groups and args.level == "slc_top":
        check_tracks(design, report)
    if "scan" in groups:
        check_scan(design, report)

    print(f"check_floorplan {args.level}: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed or not report.passed else 0)


if __name__ == "__main__":
    main()
