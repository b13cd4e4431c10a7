# ----------------------------------------------------------------------------
# config_v3.mk  Layout flow settings of release 3.0, the 180 MHz grade
# ----------------------------------------------------------------------------
# Release 3.0 lays out its own RTL (release 1.3's function with two-cycle
# SRAM reads) with release 2.0's settings (config_v2.mk) at a core clock of
# 5.55 ns, and changes only those below. Its stages start again when this
# file or config_v2.mk changes.

V3_SETTINGS := $(abspath $(lastword $(MAKEFILE_LIST)))

include $(dir $(V3_SETTINGS))config_v2.mk

V3_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_3_place_gp 3_5_place_dp 4_1_cts 5_1_grt 5_2_route

$(foreach stage,$(V3_STAGES),$(eval $(RESULTS_DIR)/$(stage).odb: $(STAMP_DIR)/settings_v3.sha256))

$(STAMP_DIR)/settings_v3.sha256: stage-scripts
	@mkdir -p $(@D)
	@sha256sum $(V3_SETTINGS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ---------------------------------------------------------------- routing

# Detailed routing starts only if setup is met within 2% of the 5.55 ns
# period on the global routes, after the repair there.
export GRT_SLACK_FLOOR = -0.11
