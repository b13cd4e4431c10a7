# ----------------------------------------------------------------------------
# pre_cts.tcl  Port buffers, reset trees and clk trunk before the tree
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/port_buffers.tcl
source $::env(FLOW_DIR)/reset_tree.tcl
source $::env(FLOW_DIR)/clock_trunk.tcl
