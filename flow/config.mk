# Synthesis settings for dazaifu_mac

export DESIGN_NAME     = dazaifu_mac
export DESIGN_NICKNAME = dazaifu_mac
export PLATFORM        = asap7

REPO_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

# Sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(sort $(wildcard $(REPO_ROOT)/rtl/*.sv))
export SDC_FILE           = $(REPO_ROOT)/constraints/flow.sdc

# SRAM macros
# The Liberty views carry each macro's internal clock latency and are
# generated into build/ from the kit's views before synthesis.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(REPO_ROOT)/build/constraints/fakeram_256x64.lib \
                         $(REPO_ROOT)/build/constraints/fakeram_256x128.lib

# Slow corner and threshold flavours
# LVT comes first, so flops and tie cells are LVT, and ABC may pick SLVT
# where a path needs it.
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# Mapping for speed
# The stock full-adder map gives slow arithmetic on ASAP7, so adders are
# left to ABC, which maps the whole design once at the end.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Cells that must not be mapped
# DFFHQx4 and DFFLQx4 have no scan equivalent, so every flop is left to the
# QN flops that the scan stage swaps for SDFH and SDFL.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

export SKIP_REPORT_METRICS = 1
