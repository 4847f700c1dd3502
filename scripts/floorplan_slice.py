#!/usr/bin/env python3
"""Generate the slc_slice floorplan: outline, macro placement, keep-outs and pin sides."""

import argparse
import json
import math
import os
import sys

# ASAP7 grid
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MACRO_Y_GRID = 0.048  # M4 tracks, so the macro pins sit on them
MACRO_X_GRID = 0.054  # sites

# Macros (LEF sizes; pins on the west edge on M4)
TAG = {"master": "fakeram_256x128", "width": 16.720, "height": 84.000, "inputs": 138}
PLRU = {"master": "fakeregfile_128x64", "width": 8.360, "height": 33.600, "inputs": 144}
TAGS_PER_PIPE = 4
PIPES = 2

# Plan
UTILIZATION = 0.52
ASPECT = 1.6
DIE_MARGIN = 1.080  # die edge to core edge, for the pins
KEEP_OUT_X = 28 * SITE_WIDTH  # rows cut beside every macro (1.512 um)
KEEP_OUT_Y = 6 * ROW_HEIGHT  # and above and below it (1.62 um)
BACK_GAP = 2 * KEEP_OUT_X  # between the backs of two macros, no rows left
EDGE_GAP = KEEP_OUT_X  # between a macro back and the core edge
PIN_FACE_DEPTH = 3.0  # soft blockage in front of the pin edges

# Cell area estimate when no synthesis report is given (plan figures)
PLAN_CELL_AREA = 4200.0
SCAN_FLOP_EXTRA = 0.3645 - 0.2916  # SDFHx1 over DFFHQNx1
HOLD_BUFFERS_PER_INPUT = 2
HOLD_BUFFER_AREA = 0.0729  # BUFx2
GROWTH = 1.10  # repair and tree growth to routing


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def cell_area_estimate(stat_path):
    if stat_path is None:
        return PLAN_CELL_AREA, {"source": "plan", "cell_area_um2": PLAN_CELL_AREA}
    with open(stat_path) as handle:
        stat = json.load(handle)
    top = stat.get("design") or next(iter(stat["modules"].values()))
    area = float(top["area"])
    cells = top["num_cells_by_type"]
    macro_area = sum(float(cells.get(m["master"], 0)) * m["width"] * m["height"] for m in (TAG, PLRU))
    logic_area = area - macro_area
    flops = sum(int(n) for name, n in cells.items() if name.startswith(("DFFHQN", "DFFLQN", "SDF")))
    macro_inputs = PIPES * (TAGS_PER_PIPE * TAG["inputs"] + PLRU["inputs"])
    hold = macro_inputs * HOLD_BUFFERS_PER_INPUT * HOLD_BUFFER_AREA
    estimate = (logic_area + flops * SCAN_FLOP_EXTRA + hold) * GROWTH
    detail = {
        "source": stat_path,
        "synth_cells": int(top["num_cells"]),
        "synth_logic_area_um2": round(logic_area, 1),
        "flops": flops,
        "scan_extra_um2": round(flops * SCAN_FLOP_EXTRA, 1),
        "hold_buffer_um2": round(hold, 1),
        "growth": GROWTH,
        "cell_area_um2": round(estimate, 1),
    }
    return estimate, detail


def plan(cell_area):
    tag_area = PIPES * TAGS_PER_PIPE * TAG["width"] * TAG["height"]
    plru_area = PIPES * PLRU["width"] * PLRU["height"]
    core_area = (tag_area + plru_area + cell_area) / UTILIZATION
    width = snap_up(math.sqrt(core_area * ASPECT), SITE_WIDTH)
    height = snap_up(core_area / width, 2 * ROW_HEIGHT)

    # Tag row: per pipe [MY m0] channel [R0 m1] back gap [MY m2] channel [R0 m3]
    macros_width = PIPES * TAGS_PER_PIPE * TAG["width"]
    gaps = 2 * EDGE_GAP + PIPES * BACK_GAP + (PIPES - 1) * BACK_GAP
    channels = PIPES * TAGS_PER_PIPE // 2
    channel = (width - macros_width - gaps) / channels
    if channel < 8.0:
        sys.exit(f"floorplan: core {width:.1f} um wide leaves {channel:.1f} um channels")
    if height - TAG["height"] < PLRU["height"] + 2 * KEEP_OUT_Y + 5.0:
        sys.exit(f"floorplan: core {height:.1f} um tall leaves no logic band")

    core_x0 = DIE_MARGIN
    core_y0 = DIE_MARGIN
    tag_y = snap_down(core_y0 + height - TAG["height"], MACRO_Y_GRID)

    slots = []
    x = core_x0 + EDGE_GAP
    for pipe in range(PIPES):
        for pair in range(TAGS_PER_PIPE // 2):
            for side in range(2):
                index = 2 * pair + side
                slots.append({
                    "kind": "tag", "pipe": pipe, "index": index,
                    "x": round(snap_down(x, MACRO_X_GRID), 3), "y": round(tag_y, 3),
                    "orient": "MY" if side == 0 else "R0",
                })
                x += TAG["width"]
                if side == 0:
                    x += channel
            x += BACK_GAP

    # PLRU macro on the south edge under the pipe's east tag macro, pins facing
    # west toward the decision logic at the pipe's centre. At the centre line it
    # stood in the band's west-to-east traffic (lanes, both input FIFOs and
    # results all start on the west side) and global routing overflowed there.
    for pipe in range(PIPES):
        east_tag = next(t for t in slots if t["pipe"] == pipe and t["index"] == TAGS_PER_PIPE - 1)
        slots.append({
            "kind": "plru", "pipe": pipe, "index": 0,
            "x": round(snap_down(east_tag["x"] + (TAG["width"] - PLRU["width"]) / 2, MACRO_X_GRID), 3),
            "y": round(snap_up(core_y0, MACRO_Y_GRID), 3), "orient": "R0",
        })

    band_top = tag_y - KEEP_OUT_Y
    return {
        "die": [0.0, 0.0, round(width + 2 * DIE_MARGIN, 3), round(height + 2 * DIE_MARGIN, 3)],
        "core": [round(core_x0, 3), round(core_y0, 3), round(core_x0 + width, 3), round(core_y0 + height, 3)],
        "core_width": round(width, 3),
        "core_height": round(height, 3),
        "aspect": round(width / height, 3),
        "channel_width": round(channel, 3),
        "logic_band": [round(core_y0, 3), round(band_top, 3)],
        "macro_area_um2": round(tag_area + plru_area, 1),
        "utilization_plan": round((tag_area + plru_area + cell_area) / (width * height), 3),
        "slots": slots,
    }


def write_mk(path, layout):
    die = " ".join(f"{v:.3f}" for v in layout["die"])
    core = " ".join(f"{v:.3f}" for v in layout["core"])
    with open(path, "w") as out:
        out.write("# Generated by scripts/floorplan_slice.py\n")
        out.write(f"export DIE_AREA = {die}\n")
        out.write(f"export CORE_AREA = {core}\n")
        out.write(f"export MACRO_ROWS_HALO_X = {KEEP_OUT_X:.3f}\n")
        out.write(f"export MACRO_ROWS_HALO_Y = {KEEP_OUT_Y:.3f}\n")


def write_macros(path, layout):
    lines = [
        "# Generated by scripts/floorplan_slice.py: slc_slice macro placement",
        "",
        "# Macros by master, each pipe's in name order",
        "proc slice_macros {master pipe} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] getName] ne $master} continue",
        "    if {![regexp {pipe[_]?(\\d+)} [$inst getName] -> number]} {",
        "      utl::error FLW 901 \"[$inst getName] names no pipe\"",
        "    }",
        "    if {$number == $pipe} { lappend found [$inst getName] }",
        "  }",
        "  return [lsort -dictionary $found]",
        "}",
        "",
        "proc place_slot {master pipe index x y orient count} {",
        "  set names [slice_macros $master $pipe]",
        "  if {[llength $names] != $count} {",
        "    utl::error FLW 902 \"pipe $pipe has [llength $names] $master, expected $count\"",
        "  }",
        "  set name [lindex $names $index]",
        "  place_macro -macro_name $name -location [list $x $y] -orientation $orient",
        "  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM",
        "}",
        "",
        "# Tag macros: one row on the north edge, pipe 0 west, pipe 1 east.",
        "# Each pipe has two facing pairs, MY then R0, with the compare channel",
        "# between the pins of a pair.",
    ]
    for slot in layout["slots"]:
        if slot["kind"] != "tag":
            continue
        lines.append(
            f"place_slot {TAG['master']} {slot['pipe']} {slot['index']} "
            f"{slot['x']:.3f} {slot['y']:.3f} {slot['orient']} {TAGS_PER_PIPE}")
    lines += ["", "# PLRU macros: south edge, pins facing the pipe's decision logic"]
    for slot in layout["slots"]:
        if slot["kind"] != "plru":
            continue
        lines.append(
            f"place_slot {PLRU['master']} {slot['pipe']} 0 "
            f"{slot['x']:.3f} {slot['y']:.3f} {slot['orient']} 1")

    lines += [
        "",
        "# Beyond the keep-out in front of each pin edge, global placement leaves",
        "# a strip free for the pins' escapes; buffers may still be legalized",
        "# there. A partial blockage (max density) failed the legalizer's check",
        "# on every tap cell inside it (DPL-0004).",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "  if {![[$inst getMaster] isBlock]} continue",
        "  set box [$inst getBBox]",
        "  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]",
        "  set x0 [expr {[$box xMin] / double($dbu)}]",
        "  set x1 [expr {[$box xMax] / double($dbu)}]",
        "  set y0 [expr {[$box yMin] / double($dbu)}]",
        "  set y1 [expr {[$box yMax] / double($dbu)}]",
        "  if {[$inst getOrient] eq \"MY\"} {",
        f"    set face [list [expr {{$x1 + {KEEP_OUT_X:.3f}}}] $y0 [expr {{$x1 + {KEEP_OUT_X + PIN_FACE_DEPTH:.3f}}}] $y1]",
        "  } else {",
        f"    set face [list [expr {{$x0 - {KEEP_OUT_X + PIN_FACE_DEPTH:.3f}}}] $y0 [expr {{$x0 - {KEEP_OUT_X:.3f}}}] $y1]",
        "  }",
        "  create_blockage -region $face -soft",
        "}",
        "",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def write_pins(path, layout):
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    band_y0, band_y1 = layout["logic_band"]
    band_y0 += 1.0
    band_y1 -= 1.0
    middle = (band_y0 + band_y1) / 2
    tag_y = min(s["y"] for s in layout["slots"] if s["kind"] == "tag")
    lines = [
        "# Generated by scripts/floorplan_slice.py: slc_slice pin sides",
        "",
        "# Port names matching a pattern, buses in bit order",
        "proc slice_ports {patterns} {",
        "  set names {}",
        "  foreach pattern $patterns {",
        "    foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] }",
        "  }",
        "  if {![llength $names]} { utl::error FLW 903 \"no port matches $patterns\" }",
        "  return [lsort -unique -dictionary $names]",
        "}",
        "",
        "proc pin_group {side y0 y1 patterns} {",
        "  set_io_pin_constraint -region $side:$y0-$y1 -group -order -pin_names [slice_ports $patterns]",
        "}",
        "",
        "# West: request lanes in the logic band, pipe 0 below pipe 1, with clock,",
        "# reset, scan and the status outputs between them. The status outputs go to",
        "# the walker in the top's west strip, so on the east edge they would cross",
        "# the slice to reach it.",
    ]
    quarter = (band_y1 - band_y0) / 4
    west = [
        (band_y0, band_y0 + quarter, ["lane0_p0_*"]),
        (band_y0 + quarter, middle - 1.0, ["lane1_p0_*", "p0_*"]),
        (middle - 1.0, middle + 1.0, ["clk", "rst_n", "scan_en", "scan_in*", "scan_out*", "init_done", "idle"]),
        (middle + 1.0, band_y1 - quarter, ["lane0_p1_*"]),
        (band_y1 - quarter, band_y1, ["lane1_p1_*", "p1_*"]),
    ]
    for y0, y1, patterns in west:
        lines.append(f"pin_group left {y0:.2f} {y1:.2f} {{{' '.join(patterns)}}}")
    lines += [
        "",
        "# West, beside the tag row: static configuration, which crosses the",
        "# macros on M5 and M6 to its registers",
        f"pin_group left {tag_y + 1.0:.2f} {die_y1 - 2.0:.2f} {{cfg_way_mask* cfg_set_mask* cfg_slice_mask*}}",
        "",
        "# East: result links in the logic band, pipe 0 below pipe 1",
        f"pin_group right {band_y0:.2f} {middle - 1.0:.2f} {{res0_*}}",
        f"pin_group right {middle + 1.0:.2f} {band_y1:.2f} {{res1_*}}",
        "",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--synth-stat", help="Yosys stat -json of the trial synthesis")
    args = parser.parse_args()

    cell_area, detail = cell_area_estimate(args.synth_stat)
    layout = plan(cell_area)
    layout["cells"] = detail
    os.makedirs(args.out, exist_ok=True)
    write_mk(os.path.join(args.out, "floorplan.mk"), layout)
    write_macros(os.path.join(args.out, "macros.tcl"), layout)
    write_pins(os.path.join(args.out, "pins.tcl"), layout)
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(layout, out, indent=1)
    print(f"slc_slice core {layout['core_width']:.3f} x {layout['core_height']:.3f} um, "
          f"aspect {layout['aspect']}, channel {layout['channel_width']:.2f} um, "
          f"cells {cell_area:.0f} um2, planned utilization {layout['utilization_plan']:.3f}")


if __name__ == "__main__":
    main()
