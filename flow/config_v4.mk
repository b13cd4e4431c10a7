# ----------------------------------------------------------------------------
# config_v4.mk  Layout flow settings of release 4.0, the 2:1 derivative
# ----------------------------------------------------------------------------
# Release 4.0 lays out release 3.0's netlist in the 2:1 outline with release
# 3.0's settings (config_v3.mk) and changes only those below. Its stages
# start again when this file, config_v3.mk or its own scripts change.

V4_SETTINGS := $(abspath $(lastword $(MAKEFILE_LIST)))

include $(dir $(V4_SETTINGS))config_v3.mk

V4_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_3_place_gp 3_5_place_dp 4_1_cts 5_1_grt 5_2_route
V4_SCRIPTS = $(FLOW_DIR)/macro_place_v4.tcl $(FLOW_DIR)/pins_v4.tcl $(FLOW_DIR)/pin_rows.tcl \
  $(FLOW_DIR)/place_v4.tcl

$(foreach stage,$(V4_STAGES),$(eval $(RESULTS_DIR)/$(stage).odb: $(STAMP_DIR)/settings_v4.sha256))

$(STAMP_DIR)/settings_v4.sha256: stage-scripts
	@mkdir -p $(@D)
	@sha256sum $(V4_SETTINGS) $(V4_SCRIPTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------- floorplan

# The 2:1 slot of 2,116.80 x 1,058.40 um with release 1.0's margins of 42
# sites and 5 rows: a core of 4,326 sites by 270 rows (2,076.48 x
# 1,020.60 um), which release 3.0's placed cells and SRAMs fill to 63.2%.
export DIE_AREA             = 0 0 2116.80 1058.40
export CORE_AREA            = 20.16 18.9 2096.64 1039.5

# Capture buffers 0 and 3 in the north corners, 1 and 2 in a second row
# with a lane channel between them, metric banks in pairs on the south
# edge (specification, section 10.5)
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_place_v4.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins_v4.tcl
export LANE_CHANNEL         = 100

# ---------------------------------------------------------------- power grid

# The TopMetal1 straps move half a pitch (37.8 um) east of release 3.0's, so
# that a VSS and VDD pair (x = 1,054.36 and 1,062.36 um) crosses the 30.48 um
# of rows in the lane channel. With release 3.0's offset no strap reached
# them, and the grid generator added strap pieces there that are no supply
# pin of the abstract (trial v4b).
export PDN_STRAP_OFFSET     = 51.4

# ---------------------------------------------------------------- placement

# The cells fill 64.6% of the rows left outside the halos, bands and the
# beam_cmd_ready region (placer, run v4b), and 0.70 stands 8% above that,
# against 12% in release 3.0 (0.60 over 53.7%); the trials routed with no
# gcell over capacity.
export PLACE_DENSITY        = 0.70

# The scheduler registers that beam_cmd_ready reaches are held within
# 100 um of the south edge, behind the beam command pins.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_v4.tcl
export PORT_REGION_DEPTH    = 100

# ---------------------------------------------------------------- spare pool

# The pool of section 10.4 on a grid of 9 columns and 6 rows at a pitch of
# 230.72 x 170.10 um. Six of the 54 grid cells lie wholly in SRAMs, halos
# and read-register bands, which leaves the pool's 48 islands. A flip-flop
# is at most 200.4 um from its grid cell's centre.
export SPARE_GRID           = 9 6 0 2
