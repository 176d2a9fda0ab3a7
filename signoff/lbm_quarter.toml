# Quarter partition sign-off
include = "signoff/lbm_quarter.limits.toml"
design = "designs/lbm_quarter.json"
patience = 4

[files]
synth = "build/flow_quarter/results/asap7/lbm_quarter/base/1_2_yosys.v"
odb = "build/flow_quarter/results/asap7/lbm_quarter/base/6_final.odb"
gds = "build/flow_quarter/results/asap7/lbm_quarter/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lbm_quarter.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lbm_quarter.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/lbm_quarter.sdc"]

[[macro]]
name = "fakeram_256x64"

# The quarter places its edge elements by its own position, so the
# crossbar's valid bits are not needed inside it
[[allow]]
what = "unread_input"
names = ["xb_in_valid"]
reason = "the quarter takes the edge elements that its position marks and ignores the valid bits, as the specification's crossbar section says"

# The tile ties each copy's position to constants
[[crossing]]
scheme = "static"
from = ["cfg_position"]
reason = "tied to constants in each quarter copy at the tile, so the east and north registers load the same value in every cycle"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Port budgets of the quarter, as the tile's budgets split them
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["in_ready", "ctl_idle"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["ctl_ready"]
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["ctl_go"]
modes = ["func"]
input_ns = [0.0, 0.7]

[[timing.port]]
name = ["scan_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.15]

[[timing.port]]
name = ["in_ready", "ctl_idle"]
modes = ["shift", "capture"]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["ctl_ready"]
modes = ["shift", "capture"]
output_ns = [0.0, 4.55]

[[timing.port]]
name = ["ctl_go"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.45]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.25]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
