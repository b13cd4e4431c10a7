# ----------------------------------------------------------------------------
# reads_v3.sdc  Two-cycle SRAM reads of the 180 MHz grade (release 3.0)
# ----------------------------------------------------------------------------

# Each SRAM's output is taken two edges after its read edge, since the
# access takes 5.13 ns (256 x 32) or 5.26 ns (256 x 48) or more at the slow
# corner against a 5.55 ns period (specification, section 12.5). The RTL
# registers the read one edge ahead of the macro and takes the output only
# when the read has been in the macro for two cycles (read_capture), and an
# assertion in each SRAM's control unit (read_spacing) fails any read at the
# edge between, which the macro would answer by changing its output. The
# bench's runs exercise both. Writes keep the output. Hold is at the read edge.
set_multicycle_path -setup 2 -from [get_pins -hierarchical */A_CLK]
set_multicycle_path -hold  1 -from [get_pins -hierarchical */A_CLK]
