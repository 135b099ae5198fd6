# Flow settings of the 1.1 GHz grade

# Repair hold in scan shift as well
# With the faster tree the AXI4-Lite inputs into the register file, which
# only shift times against the mean arrival of the whole tree, missed hold
# by 9 ps at FF, so the round repairs hold in a shift session after its
# functional repairs (stage eco_shift).
set shift_hold_repair 1
