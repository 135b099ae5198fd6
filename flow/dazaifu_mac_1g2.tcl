# Flow settings of the 1.2 GHz grade

# Repair hold in scan shift as well
# The worst hold path of the 1.1 GHz layout runs from an AXI4-Lite input to
# the register file and is timed only in shift, so the round repairs hold
# in a shift session after its functional repairs (stage eco_shift).
set shift_hold_repair 1
