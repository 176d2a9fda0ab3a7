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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
