# Tile sign-off
include = "signoff/lbm_tile.limits.toml"
design = "design.json"
patience = 8

# The four scan phases come from one source with fixed offsets.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[files]
synth = "build/flow_tile/results/asap7/lbm_tile/base/1_2_yosys.v"
odb = "build/flow_tile/results/asap7/lbm_tile/base/6_final.odb"
gds = "build/flow_tile/results/asap7/lbm_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lbm_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lbm_tile.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/lbm_tile.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "lbm_quarter"
lef = "build/flow_quarter/views/lbm_quarter.lef"
gds = "build/flow_quarter/results/asap7/lbm_quarter/base/6_final.gds"
lib = { slow = "build/flow_quarter/views/lbm_quarter_slow.lib", typical = "build/flow_quarter/views/lbm_quarter_typ.lib", fast = "build/flow_quarter/views/lbm_quarter_fast.lib" }

# Scan ports in the functional mode, held at 0 by test_mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its own two-flop synchronizer"

# In capture the clock muxes give both synchronizers scan_clk0.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "asynchronous resets, each released through its own two-flop synchronizer, which the clock mux runs on scan_clk0 in capture"

# Sign-off reads the netlist flat, so each entry names the registers that
# drive the crossing. The status word reaches the ring through the register
# ring's own handshake registers, not from the sweep controller or the links.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.start_level", "u_ring.status_toggle", "u_ring.status_ack"]
reason = "start level toward the core, and the status handshake's toggle toward the ring and its acknowledge toward the core, each through lbm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_held"]
reason = "status word held in the core domain from the toggle's change until the acknowledge returns, and taken in the ring domain only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_*", "u_ring.src_base_*", "u_ring.dst_base_*"]
reason = "configuration, the source and destination bases among it, is static while start is set and is captured after the synchronized start"

[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# The lockup latch where a top chain passes from one clock root to another
[[allow]]
what = "latch"
names = ["lbm_scan_lockup_0"]
reason = "scan lockup latch (DLLx1) that the stitching puts where a chain passes from one clock root to another; it holds the shifted bit for half a cycle on the earlier root's clock"

# Beat-aligned AXI addresses
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every AXI access is one 64-byte beat at a beat-aligned address (the specification's memory layout and stream unit sections), so address bits 5 to 0 are always 0"
