# ----------------------------------------------------------------------------
# config_v2.mk  Layout flow settings of release 2.0
# ----------------------------------------------------------------------------
# Release 2.0 is release 1.3's function in a new layout with inferred clock
# gates and a leaner clock tree. It takes the settings of releases 1.0 to
# 1.3 (config.mk) and changes only those below; its stages start again when
# this file changes.

STAGE_SETTINGS := $(abspath $(lastword $(MAKEFILE_LIST)))

include $(dir $(STAGE_SETTINGS))config.mk

# ---------------------------------------------------------------- scan chains

# Each directly clocked flip-flop joins the tap of the column it stands in,
# so that no tap's tree reaches past its column's edges (run v2h against
# v2i: setup +1.517 ns against +1.363 ns at the slow corner).
export CLOCK_TAP_GROUPS     = columns

# ---------------------------------------------------------------- clock tree

# Each clock gate stands at the centre of its registers, so that its gated
# tree is short and the tap trees need less delay to reach it early (run
# v2j against v2h: 78 buffers above the free leaves against 114, and 29.54
# mW against 30.74 mW).
export CLOCK_GATES_AT_CENTRE = 1

# Leaf clusters are driven by the smallest buffer that meets the slew aim,
# since the library's pick had put sg13g2_buf_16 on 699 leaves of release
# 1.3, each with at most 8 sinks and slews of 31 to 43 ps against an aim of
# 84 ps. The gated trees keep their buffers as built: the tap trees' call
# sized their leaves up to sg13g2_buf_16 to bring the gated registers
# earlier (run v2c), although most of them move in under a tenth of the
# cycles. The library's fan-out limit holds at the top of each tap's tree.
export CTS_LEAF_BUFFERS     = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4
export CTS_HOLD_GATED_TREES = 1
export CTS_MAX_FANOUT       = 8

# The ring_clk tree is built on its own with at most 7 flip-flops a leaf, so
# that a spare flip-flop of a metal-only fix finds a leaf with room near
# every island (run v2j filled all 52 leaves with 8).
export CTS_RING_CLUSTER_SIZE = 7
