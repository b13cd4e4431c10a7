# ----------------------------------------------------------------------------
# gating_v6.sdc  Synthesis constraints of the 180 MHz grade (release 6.0)
# ----------------------------------------------------------------------------

# gating.sdc, with inferred clock gates, at a core clock of 5.55 ns and with
# the two-cycle SRAM reads
set core_period 5.55

source constraints/gating.sdc
source constraints/reads_v6.sdc
