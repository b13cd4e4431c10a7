# ----------------------------------------------------------------------------
# func_v6.sdc  Functional mode of the 180 MHz grade (release 6.0)
# ----------------------------------------------------------------------------

# The core clock at 5.55 ns; every other period and budget as in func.sdc.
# It also bounds the resets and the crossings (block.sdc).
set core_period 5.55

source constraints/func.sdc
source constraints/reads_v6.sdc
