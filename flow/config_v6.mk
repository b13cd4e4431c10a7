# ----------------------------------------------------------------------------
# config_v6.mk  Layout flow settings of release 6.0, the memory derivative
# ----------------------------------------------------------------------------
# Release 6.0 lays out its own RTL (release 5.0's function on one 1024 x 64
# capture memory and one 1024 x 32 metric memory) in the second SoC's strip
# with release 5.0's settings (config_v5.mk) and changes only those below.
# Its stages start again when this file, config_v5.mk, config_v3.mk,
# config_v2.mk or its own scripts change.

V6_SETTINGS := $(abspath $(lastword $(MAKEFILE_LIST)))

include $(dir $(V6_SETTINGS))config_v5.mk

V6_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_3_place_gp 3_5_place_dp 4_1_cts 5_1_grt 5_2_route
V6_SCRIPTS = $(FLOW_DIR)/macro_place_v6.tcl $(FLOW_DIR)/pins_v6.tcl $(FLOW_DIR)/pin_rows.tcl \
  $(FLOW_DIR)/regions_v6.tcl $(FLOW_DIR)/place_v6.tcl $(FLOW_DIR)/place_v6_done.tcl

$(foreach stage,$(V6_STAGES),$(eval $(RESULTS_DIR)/$(stage).odb: $(STAMP_DIR)/settings_v6.sha256))

$(STAMP_DIR)/settings_v6.sha256: stage-scripts
	@mkdir -p $(@D)
	@sha256sum $(V6_SETTINGS) $(V6_SCRIPTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------- libraries

# The capture memory and the metric memory; their LEF, Liberty and GDS
# views follow from this list (config.mk).
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist

# ---------------------------------------------------------------- floorplan

# The second SoC's strip of 2,948.16 x 737.10 um with release 1.0's margins
# of 42 sites and 5 rows: a core of 6,058 sites by 185 rows (2,907.84 x
# 699.30 um). Its rows outside the two macros, halos and read-register bands
# (1,496,051 um2) equal release 5.0's to within 0.3% (specification, release
# 6.0 floorplan).
export DIE_AREA             = 0 0 2948.16 737.10
export CORE_AREA            = 20.16 18.9 2928.00 718.20

# One wall of the two macros centred on the strip: the metric memory at the
# south edge, pins facing north, then two halos and a routing channel,
# through which every wire between the west and the east of the block
# passes, then the capture memory at the north edge, pins facing south
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_place_v6.tcl
export MACRO_CHANNEL        = 35
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins_v6.tcl

# ---------------------------------------------------------------- power grid

# The TopMetal1 straps move 37.8 um east of release 5.0's, as in release
# 4.0, so that a VSS and VDD pair (x = 1,281.16 and 1,289.16 um) crosses the
# rows of the channel between the two macros. With release 5.0's offset no
# strap reached them, and the grid generator added strap pieces there that
# are no supply pin of the abstract (trial v6s-d).
export PDN_STRAP_OFFSET     = 51.4

# ---------------------------------------------------------------- placement

# The free rows equal release 5.0's and the cells are estimated within 1%
# of its, so the density keeps release 5.0's margin of about 3 points over
# the rows filled.
export PLACE_DENSITY        = 0.60

# Each subarray, its correlator and metric unit, is held in the column under
# its lane during global placement, since no macro ties the correlators to
# lane order (trial v6s-a put correlator 2 at the west end). Subarrays 0
# and 3 take the ends of the strip and 1 and 2 the rows beside the wall,
# each at SUBARRAY_DENSITY. The columns are released before repair and
# legalization.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/regions_v6.tcl
export PRE_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/place_v6.tcl
export POST_GLOBAL_PLACE_TCL        = $(FLOW_DIR)/place_v6_done.tcl
export SUBARRAY_DENSITY             = 0.60

# The scheduler registers that beam_cmd_ready reaches are held behind the
# south pins, within 100 um of the south edge, from the first placement on.
export PORT_REGION_DEPTH            = 100
export PORT_REGION_WIDTH            = 300

# ---------------------------------------------------------------- spare pool

# The pool of section 10.4 on a grid of 13 columns and 4 rows at a pitch of
# 223.68 x 174.83 um, the southern row halved between the quarter points,
# where the scheduler, the sum, the ring and the capture unit stand. Eleven
# of the 59 grid cells lie wholly in the macros, halos and read-register
# bands, which leaves the pool's 48 islands. A flip-flop is at most 199.3 um
# from its grid cell's centre.
export SPARE_GRID           = 13 4 1 2
