# ----------------------------------------------------------------------------
# kiewa_mqd.toml  Sign-off configuration of the kiewa_mqd level
# ----------------------------------------------------------------------------

include = "signoff/kiewa_mqd.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/kiewa_mqd/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/kiewa_mqd/base/6_final.odb"
gds   = "build/flow/results/asap7/kiewa_mqd/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/kiewa_mqd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kiewa_mqd_shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Scan inserted after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"
