# slc_slice revision B sign-off: the frozen slice with the late no-promote
# change, as an ECO on its signed-off database (flow/eco/slc_slice.tcl)
include = "signoff/slc_slice.limits.toml"
name = "slc_slice-b"
design = "build/eco/slc_slice.json"

# The reference netlist is revision A's synthesized netlist with the change
# written in by the layout's own script. Against a fresh synthesis of the
# patched RTL, 11 of the slice's 7,109 registers were left undecided (address
# fields of pipe 0's result FIFO, whose XOR trees synthesis had built another
# way); rtl still compares the layout with revision B's RTL itself.
[files]
synth = "build/slc_slice_b/synth.v"
odb = "build/slc_slice_b/final.odb"
gds = "build/slc_slice_b/final.gds"

# Revision A's cells keep their places; the change adds cells, four ports and
# their wires. The new flops join clock leaves of revision A.
[frozen]
start = "build/slc_slice/final.odb"
keep = ["placement", "outline"]

# The change order's bound on the ECO's size
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/slc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_slice.shift.sdc"]

# Scan is swapped and stitched in the layout flow; the RTL declares the ports
# and ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after the first placement"

# Pipe 0 takes the even sets (set bit 0 picks the pipe), so bit 0 of its
# result's set field is always 0. Both result links keep the same format.
[[allow]]
what = "constant_output"
names = ["res0_set[0]"]
reason = "pipe 0 serves only even sets, so set bit 0 of its results is 0 by construction"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The slice is tested inside the top's bench, which also builds the client queues
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Port budgets inside the slice, from the mean clock arrival; slc_top keeps
# the rest of each cycle for its own registers, wires and port buffers.
[[timing.port]]
name = ["lane*", "res*_ready", "scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["res*_*", "p*_credit", "p*_flush_ack", "p*_parity_error", "init_done", "idle", "scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The reset comes from the top's reset synchronizer, a register like the lanes'
[[timing.port]]
name = ["rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
