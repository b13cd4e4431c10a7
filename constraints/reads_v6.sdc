# ----------------------------------------------------------------------------
# reads_v6.sdc  Two-cycle reads of the two 1024-word SRAMs (release 6.0)
# ----------------------------------------------------------------------------

# Each macro's output is taken two edges after its read edge, since the
# access takes 7.27 ns (1024 x 64) or 7.25 ns (1024 x 32) at the slow corner
# against a 5.55 ns period. The capture memory's read register and the
# metric memory's read register take the output only at the second edge,
# and the self-test compares the registered word one cycle later. An
# assertion in each wrapper fails any read, functional or self-test, at the
# edge after a read, and the bench's runs exercise it. A_BIST_CLK shares
# A_CLK's net, and the kit's Liberty times the output only from A_CLK, so
# these lines cover both kinds of read. Writes keep the output. Hold is at
# the read edge.
set sram_clocks [get_pins {u_capture.u_sram.u_macro/A_CLK u_metric_memory.u_sram.u_macro/A_CLK}]
set_multicycle_path -setup 2 -from $sram_clocks
set_multicycle_path -hold  1 -from $sram_clocks
