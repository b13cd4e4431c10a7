# ----------------------------------------------------------------------------
# config_v5.mk  Layout flow settings of release 5.0, the memory self-test
# ----------------------------------------------------------------------------
# Release 5.0 lays out its own RTL (release 3.0's with the memory built-in
# self-test) in release 3.0's strip with release 3.0's settings
# (config_v3.mk): the same outline, macro places, pins, grid, spare grid and
# clock structure. A_BIST_CLK shares A_CLK's net (specification, section
# 15.6), so the clk trunk takes both pins of a macro to one tap. Its stages
# start again when this file, config_v3.mk or config_v2.mk changes.

V5_SETTINGS := $(abspath $(lastword $(MAKEFILE_LIST)))

include $(dir $(V5_SETTINGS))config_v3.mk

V5_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_3_place_gp 3_5_place_dp 4_1_cts 5_1_grt 5_2_route

# Every clock leaf keeps one of the eight places that the library's fan-out
# limit gives it, so that a metal-only change can hang a spare flip-flop on
# the leaf nearest its island (design review R4-5). With leaves of eight,
# the first layouts of releases 5.1 and 6.1 left islands 329.9 um (i02) and
# 305.3 um (i34) from the nearest leaf with room, against 300 um.
export CTS_CLUSTER_SIZE = 7

$(foreach stage,$(V5_STAGES),$(eval $(RESULTS_DIR)/$(stage).odb: $(STAMP_DIR)/settings_v5.sha256))

$(STAMP_DIR)/settings_v5.sha256: stage-scripts
	@mkdir -p $(@D)
	@sha256sum $(V5_SETTINGS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

