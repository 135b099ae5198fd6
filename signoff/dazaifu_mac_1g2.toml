# Dazaifu-MAC sign-off configuration, 1.2 GHz grade
include = ["signoff/dazaifu_mac_1g2.limits.toml", "signoff/dazaifu_mac.power.toml"]
design = "designs/dazaifu_mac_1g2.json"
patience = 4

[files]
synth = "build/dazaifu_mac_1g2/flow/orfs/results/asap7/dazaifu_mac/base/1_2_yosys.v"
odb = "build/dazaifu_mac_1g2/flow/final.odb"
gds = "build/dazaifu_mac_1g2/flow/final.gds"

# Modes
# Both modes read the main period of the grade, from which the constraints
# derive every period-dependent number.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { MAIN_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { MAIN_PERIOD_PS = "833" }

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

# Ports fixed by the register interface
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register file answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words at word addresses, so the two low address bits select nothing"

# Hand-off views
# The committed abstract, timing models and constraints must equal the ones
# that make handoff builds from the final database, and make handoff-update
# renews them.
[[rebuilt]]
committed = "handoff/dazaifu_mac_1g2/dazaifu_mac_1g2.lef"
built = "build/dazaifu_mac_1g2/handoff/dazaifu_mac_1g2.lef"

[[rebuilt]]
committed = "handoff/dazaifu_mac_1g2/dazaifu_mac_1g2_*.lib"
built = "build/dazaifu_mac_1g2/handoff/dazaifu_mac_1g2_*.lib"

[[rebuilt]]
committed = "handoff/dazaifu_mac_1g2/dazaifu_mac_1g2_*.sdc"
built = "build/dazaifu_mac_1g2/handoff/dazaifu_mac_1g2_*.sdc"
