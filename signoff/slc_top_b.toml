# slc_top revision B sign-off: the frozen top with the late no-promote change,
# as an ECO on its signed-off database (flow/eco/slc_top.tcl), around four
# copies of revision B's slice
include = "signoff/slc_top.limits.toml"
name = "slc_top-b"
design = "build/eco/design.json"
patience = 3

[vars]
slice_views = "build/slc_slice_b/views"
top_build = "build/slc_top_b"

# The reference netlist is revision A's synthesized netlist with the change
# written in by the layout's own script. Against a fresh synthesis of the
# patched RTL, 11 of the slice's 7,109 registers were left undecided (address
# fields of pipe 0's result FIFO, whose XOR trees synthesis had built another
# way); rtl still compares the layout with revision B's RTL itself.
[files]
synth = "$top_build/synth.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"

# Revision A's cells, pins and outline stay as they are; the change adds
# cells and their wires, and the new flops join clock leaves of revision A.
[frozen]
start = "build/slc_top/final.odb"
keep = ["placement", "pins", "outline"]

# The change order's bound on the ECO's size
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 40

[[mode]]
name = "func"
sdc = ["constraints/slc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_top.shift.sdc"]

# Scan is swapped and stitched in the layout flow; the RTL declares the ports,
# ties scan_out low and feeds each slice's scan_in straight from its port.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched by location after global placement"

# The change stores the ring copy of the no-promote bits inverted
# (u_status_copy.copy_no_promote_n in the layout), so that the copy's QN
# feeds the ring read through one AO21 a bit and the change keeps within its
# 40 cells. equiv proves those registers against the reference netlist,
# which holds the same cells; against the RTL, what they feed rests on the
# random runs.
[[retimed]]
registers = ["u_status_copy.copy_no_promote*"]
reason = "the late change stores the ring copy of CTRL[11:8] inverted, so that its QN serves the ring read"

# hardened slice, from the slice flow
[[macro]]
name = "slc_slice"
lef = "$slice_views/slc_slice.lef"
gds = "$slice_views/slc_slice.gds"
lib = { slow = "$slice_views/slc_slice_slow.lib", typical = "$slice_views/slc_slice_typical.lib", fast = "$slice_views/slc_slice_fast.lib" }
report = "build/signoff/slc_slice_b/report.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ring and core handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.write_request", "u_status_copy.refresh_acknowledge", "u_config.write_acknowledge", "u_config.refresh_request"]
reason = "request and acknowledge toggles of the ring write and status refresh handshakes, each into a two-flop slc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.write_index", "u_ring_node.write_data"]
reason = "held by the ring node until the core acknowledges; the core captures them when the synchronized write request differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_config.snapshot_*", "u_config.set_mask", "u_config.slice_mask", "u_config.way_mask", "u_config.no_promote"]
reason = "held by the core until the ring acknowledges; the ring copy captures them when the synchronized refresh request differs from its acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through an slc_reset_sync in each domain that they clear"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester drives both resets in step with its clocks"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "the tester changes scan_en only between shift and capture bursts, with both clocks stopped"

# inputs that do not change in operation
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "a core chain enters its slice straight from scan_in, and with scan_en low the slice's first scan flop ignores it; the tester drives scan_in only in shift mode"

