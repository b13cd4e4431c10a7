# ----------------------------------------------------------------------------
# config.mk  Layout flow settings of razorbill_acq
# ----------------------------------------------------------------------------

export FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ---------------------------------------------------------------- design

export DESIGN_NAME          = razorbill_acq
export DESIGN_NICKNAME      = razorbill_acq
export PLATFORM             = ihp-sg13g2

# Synthesis runs ahead of the flow, which takes its netlist as it is.
export SYNTH_NETLIST_FILES ?= $(RESULTS_DIR)/1_synth.v
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/layout.sdc
export LAYOUT_SDC           = $(SDC_FILE)

export NUM_CORES            = 8

# ---------------------------------------------------------------- libraries and corners

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS              = slow fast

# ---------------------------------------------------------------- floorplan

# Die and core from the first synthesis at SEGMENTS = 4: 1,119,732 um2 of
# cells and SRAMs, and 109,633 um2 more once the 7,553 flip-flops take their
# scan twins, fill 52.9% of a core of 6,468 sites by 198 rows
# (3104.64 x 748.44 um). The margins are 42 sites and 5 rows, and the die is
# four times as wide as it is tall.
export DIE_AREA             = 0 0 3144.96 786.24
export CORE_AREA            = 20.16 18.9 3124.80 767.34

export MAKE_TRACKS          = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5

export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macro_place.tcl
export SRAM_HALO            = 35
export MACRO_PLACE_HALO     = $(SRAM_HALO) $(SRAM_HALO)
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/rows.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/pdn_check.tcl

# ---------------------------------------------------------------- placement

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_check.tcl


# Synthesis leaves its buffer trees to layout, which builds them anew on the
# cells' places. Placement is not timing-driven, as usual for this kit with
# scan flip-flops; timing is repaired on the placed cells.
export REMOVE_ABC_BUFFERS     = 1
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Stages start again when the content of their own scripts changes, not
# their dates: each stage depends on a stamp of the scripts' checksums,
# which is rewritten only when a checksum differs from the last run's. A
# configuration that includes this file and changes settings names itself
# in STAGE_SETTINGS first, so that its stages start again when it changes.
STAMP_DIR = $(WORK_HOME)/stamps

.PHONY: stage-scripts
define stage_scripts
$(RESULTS_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sha256
$(STAMP_DIR)/$(1).sha256: stage-scripts
	@mkdir -p $$(@D)
	@sha256sum $(2) $(STAGE_SETTINGS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_scripts,2_1_floorplan,$(FLOW_DIR)/scan_replace.tcl $(FLOW_DIR)/tracks.tcl $(FLOW_DIR)/fastroute.tcl))
$(eval $(call stage_scripts,2_2_floorplan_macro,$(MACRO_PLACEMENT_TCL) $(POST_MACRO_PLACE_TCL) $(FLOW_DIR)/pin_rows.tcl))
$(eval $(call stage_scripts,2_3_floorplan_tapcell,$(FLOW_DIR)/rows.tcl))
$(eval $(call stage_scripts,2_4_floorplan_pdn,$(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pdn_check.tcl $(FLOW_DIR)/supply_check.tcl))
$(eval $(call stage_scripts,3_1_place_gp_skip_io,$(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/netlist.tcl))
$(eval $(call stage_scripts,3_3_place_gp,$(FLOW_DIR)/place.tcl $(FLOW_DIR)/clock_gates.tcl))
$(eval $(call stage_scripts,3_5_place_dp,$(FLOW_DIR)/place_check.tcl))

# ---------------------------------------------------------------- clock tree and repair

# Before the tree: buffers at the scan outputs, balanced reset trees, then
# the clk trunk and its taps, which hand the tree builder its nets. The
# library's fan-out limit of 8 binds the leaves of the tree too;
# CTS_MAX_SKEW bounds the skew of each tree as built, the routing's share
# included, against the specification's 0.6 ns at every corner. Port
# budgets follow the built tree, so the constraints are read again after it
# and repair runs in POST_CTS_TCL.
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export CTS_CLUSTER_SIZE       = 8
export CTS_MAX_SKEW           = 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Hold is repaired to 0.05 ns beyond the uncertainty at the fast corner.
# The SRAMs' inputs get 0.05 ns more through their clock pins' hold
# uncertainty in the layout constraints; a margin of 0.1 ns everywhere had
# put hold buffers on the shift paths of every chain.
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.0

$(eval $(call stage_scripts,4_1_cts,$(FLOW_DIR)/pre_cts.tcl $(FLOW_DIR)/port_buffers.tcl $(FLOW_DIR)/reset_tree.tcl $(FLOW_DIR)/clock_trunk.tcl $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/post_cts.tcl))

# ---------------------------------------------------------------- routing

# Antenna repair runs after global routing and again after detailed
# routing (the flow's defaults). The rows are filled with plain fill cells
# alone: the kit's decap cells break rule M1.b.
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2

# Detailed routing starts only if setup is met within 2% of the period on
# the global routes, after the repair there.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
export GRT_SLACK_FLOOR       = -0.15

# The routed design's timing is repaired on extracted wires, with the same
# margins under names that the routing stage keeps.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl
export ROUTED_SETUP_MARGIN   = $(SETUP_SLACK_MARGIN)
export ROUTED_HOLD_MARGIN    = $(HOLD_SLACK_MARGIN)

$(eval $(call stage_scripts,5_1_grt,$(FLOW_DIR)/fastroute.tcl $(FLOW_DIR)/post_grt.tcl))
$(eval $(call stage_scripts,5_2_route,$(FLOW_DIR)/post_route.tcl))

# ---------------------------------------------------------------- final

# The SRAMs' layouts join the GDS. The kit's decks read pins on datatype 2,
# where the flow's layer map puts them.
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
