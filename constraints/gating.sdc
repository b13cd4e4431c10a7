# ----------------------------------------------------------------------------
# gating.sdc  Synthesis constraints of release 2.0, with inferred clock gates
# ----------------------------------------------------------------------------

source constraints/layout.sdc

# Synthesis leaves the enable multiplexer in place wherever it sees a path
# exception on the enable's register, and with the reset ports' one-period
# bound it gated 58 register bits instead of 787. With ideal clocks the bound
# equals the ports' timing to the clock edge, which their input delay gives,
# so synthesis reads that timing alone. Layout and sign-off keep the
# exception (block.sdc).
unset_path_exceptions -from [get_ports {rst_n ring_rst_n}]
