# ----------------------------------------------------------------------------
# gating.sdc  Synthesis constraints of release 2.0, with inferred clock gates
# ----------------------------------------------------------------------------

source constraints/layout.sdc

# Synthesis infers a clock gate only on an enable that no path exception
# touches, and it counts the reset ports' one-period bound as such an
# exception on every register that the resets clear. With ideal clocks the
# bound is the same as the reset ports' timing to the clock edge, which their
# input delay already gives, so synthesis reads that timing alone. Layout and
# sign-off keep the exception (block.sdc).
unset_path_exceptions -from [get_ports {rst_n ring_rst_n}]
