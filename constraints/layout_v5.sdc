# ----------------------------------------------------------------------------
# layout_v5.sdc  Constraints for the layout of the 180 MHz grade (release 5.0)
# ----------------------------------------------------------------------------

# layout.sdc with the core clock at 5.55 ns and the two-cycle SRAM reads
set core_period 5.55

source constraints/layout.sdc
source constraints/reads_v5.sdc
