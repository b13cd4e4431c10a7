# ----------------------------------------------------------------------------
# views_sdc.tcl  Functional constraints of the timing views
# ----------------------------------------------------------------------------

# The mode's constraints are read without their input driver, which is left
# to the chip's own cells. A driving cell in the constraints of a timing
# model can enter every arc, clk's included.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

source constraints/func.sdc

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
