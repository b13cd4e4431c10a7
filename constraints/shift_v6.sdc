# ----------------------------------------------------------------------------
# shift_v6.sdc  Scan shift mode of the 180 MHz grade (release 6.0)
# ----------------------------------------------------------------------------

# Shifting runs at 25 MHz as in shift.sdc; the functional core period of
# 5.55 ns bounds the resets and the crossings (block.sdc).
set core_period 5.55

source constraints/shift.sdc
