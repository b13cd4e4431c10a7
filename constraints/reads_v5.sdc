# ----------------------------------------------------------------------------
# reads_v5.sdc  Two-cycle SRAM reads with the memory self-test (release 5.0)
# ----------------------------------------------------------------------------

# Each SRAM's output is taken two edges after its read edge, since the
# access takes 5.13 ns (256 x 32) or 5.26 ns (256 x 48) or more at the slow
# corner against a 5.55 ns period (specification, section 12.5). Functional
# reads are taken as in release 3.0 (read_capture, assertion read_spacing in
# each SRAM's control unit). The self-test's compare register in each port
# unit takes the output at the same second edge, and an assertion in the
# port unit fails any self-test read at the edge between (specification,
# section 15.2). A_BIST_CLK shares A_CLK's net, and the kit's Liberty times
# the output only from A_CLK, so these lines cover both kinds of read.
# Writes keep the output. Hold is at the read edge.
set_multicycle_path -setup 2 -from [get_pins -hierarchical */A_CLK]
set_multicycle_path -hold  1 -from [get_pins -hierarchical */A_CLK]
