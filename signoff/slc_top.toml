# slc_top sign-off: client queues, hash, crossbar, walker and register ring
# around four hardened slc_slice copies
include = "signoff/slc_top.limits.toml"
design = "design.json"
patience = 3

[vars]
slice_views = "build/slc_slice/views"
top_build = "build/slc_top"

[files]
synth = "$top_build/synth.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"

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

# hardened slice, from the slice flow
[[macro]]
name = "slc_slice"
lef = "$slice_views/slc_slice.lef"
gds = "$slice_views/slc_slice.gds"
lib = { slow = "$slice_views/slc_slice_slow.lib", typical = "$slice_views/slc_slice_typical.lib", fast = "$slice_views/slc_slice_fast.lib" }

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
from = ["u_config.snapshot_*", "u_config.set_mask", "u_config.slice_mask", "u_config.way_mask"]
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

