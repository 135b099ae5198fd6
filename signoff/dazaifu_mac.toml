# Dazaifu-MAC sign-off configuration
include = ["signoff/dazaifu_mac.limits.toml", "signoff/dazaifu_mac.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/orfs/results/asap7/dazaifu_mac/base/1_2_yosys.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM views with the internal clock latency
[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/constraints/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/constraints/fakeram_256x64.lib" }

# Reset inputs
# Give the resets their own entry in functional mode, since scan shift
# bypasses nothing but holds them by the tester.
[[crossing]]
scheme = "synchroniser"
from = ["aresetn", "lite_aresetn"]
modes = ["func"]
reason = "asynchronous reset inputs, each sampled by a two-flop synchronizer on clk_main"

# Scan added by the flow
# The RTL has the scan ports, but the chains and the AND gates on scan_out
# are stitched into the placed design. In functional mode the tester holds
# scan_en and test_mode low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and the scan output gates are stitched by the flow after placement"
