# ----------------------------------------------------------------------------
# v5.mk  Release 5.0: memory built-in self-test in the 180 MHz grade
# ----------------------------------------------------------------------------

# The patches in eco/v5/ apply after release 3.0's to a copy of release
# 1.0's sources under build/v5/src: the BIST's RTL and bench, the design
# description and the interface specification of release 5.0. Those in
# eco/v51/ follow them with release 5.1's mends of the ring and core reset
# boundaries. Release 5.1 synthesizes the copy with release 3.0's clock gating settings and lays it
# out anew in release 3.0's strip (flow/config_v5.mk) against the constraints
# of the grade with the BIST (constraints/*_v5.sdc). The spare stage then
# puts the specification's spare pool into the routed layout.
V5_NAME    = v5
V5_DIR     = build/$(V5_NAME)
V5_SRC     = $(V5_DIR)/src
V5_RELEASE = $(V3_PATCHES) eco/v5/rtl.patch eco/v5/bench.patch eco/v5/design.patch eco/v5/doc.patch
V5_PATCHES = $(V5_RELEASE) eco/v51/rtl.patch eco/v51/bench.patch eco/v51/design.patch eco/v51/doc.patch
V5_CONFIG  = signoff/razorbill_acq_v5.toml
V5_FLOW    = build/flow/$(V5_NAME)
V5_SPARES  = $(V5_NAME)-spares
V5_FINAL   = build/flow/$(V5_SPARES)
V5_OUT     = build/signoff/$(V5_NAME)
V5_ROOT    = $(shell mkdir -p build && realpath build)/flow/$(V5_NAME)

# The patched copy's targets: v5-source, v5-model, v5-cases-check,
# v5-bench, v5-function and v5-ci. Its full synthesis without clock gates
# (v5-synth) is not used by the layout or the sign-off.
V5_REFERENCE      = build/flow/$(V5_NAME)-reference
V5_REFERENCE_ROOT = $(shell mkdir -p build && realpath build)/flow/$(V5_NAME)-reference

$(eval $(call copy_targets,v5,$(V5_DIR),$(V5_PATCHES),$(V5_CONFIG),$(V5_OUT),$(V5_REFERENCE),$(V5_REFERENCE_ROOT)))

v5-synth: FLOW_SDC = constraints/layout_v5.sdc

# The layout flow of release 3.0 with release 5.0's settings and constraints
V5_MAKE = $(MAKE) -f flow/flow.mk FLOW_RUN=$(V5_NAME) FLOW_CONFIG=flow/config_v5.mk \
  FLOW_SRC=$(V5_SRC) FLOW_SDC=constraints/layout_v5.sdc FLOW_SYNTH_SDC=constraints/gating_v5.sdc \
  SYNTH_GATING_BITS=$(V2_GATING_BITS) SYNTH_GATING_EXCEPT='$(V2_GATING_EXCEPT)'

.PHONY: v5-inputs v5-source v5-model v5-cases-check v5-bench v5-function v5-synth
.PHONY: v5-layout-synth v5-place v5-place-report v5-layout v5-spares-inputs v5-spares-layout

v5-layout-synth: v5-source
	$(V5_MAKE) synth

v5-place: v5-source
	$(V5_MAKE) place

v5-place-report: v5-source
	$(V5_MAKE) place-report

v5-layout: v5-source
	$(V5_MAKE) route-report

# ---------------------------------------------------------------- spare pool

ORFS_V5_SPARES = $(call orfs_in,$(shell mkdir -p build && realpath build)/flow/$(V5_SPARES),flow/config_v5.mk)

$(eval $(call layout_stage,$(V5_FINAL),ORFS_V5_SPARES,$(V5_FLOW)/results,spares,5.0 before its spare cells,v5-spares-inputs,flow/held_nets.tcl flow/config_v5.mk))

v5-spares-layout: $(V5_FINAL)/results/6_final.gds

# ---------------------------------------------------------------- spare check

# The island grid and reach bound of release 1.2 (spares.mk) on the new
# layout; no spare cell is in use.
.PHONY: v5-spares-check v5-spares-tables

v5-spares-check:
	@mkdir -p $(V5_FINAL)/reports
	$(SPARE_CHECK) --def $(V5_FINAL)/results/6_final.def --out $(V5_FINAL)/reports/spare_check.txt

v5-spares-tables:
	@mkdir -p $(V5_FINAL)/reports
	$(SPARE_CHECK) --def $(V5_FINAL)/results/6_final.def --out $(V5_FINAL)/reports/spare_check.txt \
	  --rst doc/integration_spares_v5.rst --run $(V5_SPARES)

# ---------------------------------------------------------------- placed design: equivalence, early run, floorplan and scan

# The placed netlist proved against release 5.0's RTL with the hints of the
# gated registers, scan_en and scan_mode held low as for release 3.0; the
# floorplan check holds the placed design to the strip's plan, and the scan
# check traces and shifts its chains.
.PHONY: v5-placed-def v5-equivalence v5-early v5-check-floorplan v5-scan-placed v5-ci

v5-placed-def: v5-source
	$(V5_MAKE) placed-def

v5-equivalence: v5-placed-def
	$(call run_gated_equivalence,$(V5_SRC)/rtl,$(V5_ROOT)/synth/hints,$(V5_ROOT)/equivalence,$(V5_ROOT)/placed.v)

v5-early: v5-placed-def
	signoff run $(V5_CONFIG) --early $(V5_FLOW)/placed.def --out $(V5_OUT)-early

v5-check-floorplan: v5-placed-def
	python3 scripts/check_floorplan.py --def $(V5_FLOW)/placed.def --plan strip-grown \
	  --config flow/config_v5.mk --fastroute flow/fastroute.tcl --synth $(V5_FLOW)/synth/synth_cells.txt \
	  --lef $(KIT_LEFS) $(SRAM_LEFS)

v5-scan-placed: v5-placed-def
	$(MAKE) -f tools/scan.mk scan-shift FLOW_RUN=$(V5_NAME) SCAN_NETLIST=$(V5_FLOW)/placed.v SCAN_DIR=build/scan/$(V5_NAME)-placed

# The patched copy's model, cases and bench (from copy_targets), the flow
# through global placement, its early run, the floorplan and scan checks on
# the placed design and the equivalence proof
v5-ci: v5-early v5-check-floorplan v5-scan-placed v5-equivalence

# ---------------------------------------------------------------- power of a BIST run

# The sign-off's power and drop checks count the BIST run's own activity
# from the accepted start to done (signoff/razorbill_acq_v5_bist.toml, the
# run named by -D power_run) and give the logic's power and the static drop
# at it. The corners' power then comes from that activity with release
# 5.0's sign-off parasitics, one session a corner as for the workload's
# power by corner (doc.mk), and bist_power.py adds each SRAM's access energy
# from the kit's datasheet for the accesses that the run's enables count,
# and scales the drop to each corner's current. V5_BIST_RUN names the
# bench's BIST run as the sign-off names it.
V5_BIST_RUN    ?= test=mbist_pass,bank_collide,cases=cases
V5_BIST_CONFIG  = signoff/razorbill_acq_v5_bist.toml
V5_BIST_OUT     = build/signoff/$(V5_NAME)-bist
V5_BIST_DIR     = build/doc/$(V5_SPARES)/bist_power
V5_NETLIST      = $(V5_FINAL)/views/razorbill_acq.v
V5_SRAM_DOCS    = $(foreach sram,$(SRAM_CELLS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/doc/$(sram).txt)
V5_BIST_INPUTS  = $(V5_BIST_OUT)/report.json $(V5_BIST_OUT)/activity/activity.tcl $(V5_BIST_OUT)/activity/run.log \
  $(V5_NETLIST) $(foreach corner,$(VIEWS_CORNERS),$(V5_OUT)/parasitics/$(corner).spef)

define bist_corner
POWER_CORNER=$(1) POWER_LIBS="$(call skew_libs,$(1))" POWER_NETLIST=$(V5_NETLIST) \
  POWER_SPEF=$(V5_OUT)/parasitics/$(1).spef POWER_ACTIVITY=$(V5_BIST_OUT)/activity/activity.tcl \
  POWER_SCRATCH=$(V5_BIST_DIR)/power_libs POWER_OUT=$(V5_BIST_DIR)/power_$(1) \
  sta -threads 1 -no_init -no_splash -exit scripts/corner_power.tcl > $(V5_BIST_DIR)/power_$(1).log 2>&1 \
  || { grep '^POWER' $(V5_BIST_DIR)/power_$(1).log; tail -3 $(V5_BIST_DIR)/power_$(1).log; exit 1; };
endef

.PHONY: v5-bist-activity v5-bist-power

v5-bist-activity:
	signoff run $(V5_BIST_CONFIG) -D power_run='$(V5_BIST_RUN)' --only power,ir --out $(V5_BIST_OUT)

v5-bist-power:
	@for file in $(V5_BIST_INPUTS); do test -s $$file || { echo "BIST POWER FAIL: no $$file"; exit 1; }; done
	@mkdir -p $(V5_BIST_DIR)
	rm -f $(V5_BIST_DIR)/power_*.json
	$(foreach corner,$(VIEWS_CORNERS),$(call bist_corner,$(corner))) true
	python3 scripts/bist_power.py --report $(V5_BIST_OUT)/report.json --activity $(V5_BIST_OUT)/activity/activity.tcl \
	  --run-log $(V5_BIST_OUT)/activity/run.log --run '$(V5_BIST_RUN)' --netlist $(V5_NETLIST) \
	  --limits signoff/razorbill_acq_v5.limits.toml --period 5.55 --datasheet $(V5_SRAM_DOCS) \
	  --power $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(V5_BIST_DIR)/power_$(corner).json) \
	  --out $(V5_BIST_DIR)/bist_power.txt

# ---------------------------------------------------------------- sign-off

# From a clean checkout: release 1.0's layout, whose ports, pins and outline
# the frozen check compares, release 5.0's patched copy, its layout and
# spare stage, then the sign-off command and the project's own checks on
# release 5.0's layout, with its mode files, and the power of a BIST run.
# Every check runs, and the target fails if any of them failed.
V5_CHECKS = FLOW_RUN=$(V5_SPARES) SIGNOFF_OUT=$(V5_OUT) MODE_SUFFIX=_v5 AGREEMENT_PERIOD=5.55
V5_XCHECK = $(subst $(ECO2_SRC),$(V5_SRC),$(subst xcheck-$(ECO2_NAME),xcheck-$(V5_NAME),$(ECO2_XCHECK)))

.PHONY: v5-signoff v5-views-agreement v5-loop-slack

v5-signoff:
	status=0; \
	$(MAKE) -f flow/flow.mk FLOW_RUN=$(ECO_BASE) route-report || exit 1; \
	$(MAKE) v5-layout v5-spares-layout || exit 1; \
	signoff run $(V5_CONFIG) --out $(V5_OUT) || status=1; \
	$(MAKE) v5-spares-check || status=1; \
	$(MAKE) -f flow/flow.mk $(V5_CHECKS) clock-skew || status=1; \
	$(MAKE) -f flow/flow.mk $(V5_CHECKS) utilization || status=1; \
	$(MAKE) -f tools/scan.mk $(V5_CHECKS) SCAN_SPARES='$(SPARES_FLOPS)' scan-shift || status=1; \
	$(MAKE) -f tools/xcheck.mk $(V5_XCHECK) xcheck || status=1; \
	$(MAKE) -f flow/flow.mk $(V5_CHECKS) views || status=1; \
	$(MAKE) -f flow/flow.mk $(V5_CHECKS) views-agreement AGREEMENT_RST=$(V5_FINAL)/views_agreement.rst || status=1; \
	$(MAKE) v5-bist-activity || status=1; \
	$(MAKE) v5-bist-power || status=1; \
	exit $$status

# ---------------------------------------------------------------- reports of release 5.0

v5-views-agreement:
	AGREEMENT_TITLE="Timing models and the flat design, release 5.1" \
	  $(MAKE) -f flow/flow.mk $(V5_CHECKS) views-agreement AGREEMENT_RST=doc/views_agreement_v5.rst

v5-loop-slack:
	$(MAKE) -f flow/flow.mk $(V5_CHECKS) loop-slack LOOP_TEXT=runs/loop_slack_v5.txt

# Tables, power and pictures of release 5.0 from its sign-off run, for the
# integration notes and the run record
V5_DOC = FLOW_RUN=$(V5_SPARES) SIGNOFF_OUT=$(V5_OUT) MODE_SUFFIX=_v5 \
  INTEGRATION_SDC="constraints/func_v5.sdc constraints/shift_v5.sdc" INTEGRATION_CONFIG=$(V5_CONFIG) INTEGRATION_SUFFIX=_v5

.PHONY: v5-reports

v5-reports:
	$(MAKE) v5-spares-tables
	$(MAKE) $(V5_DOC) integration-tables
	$(MAKE) $(V5_DOC) power-analysis POWER_RST=runs/power_v5.rst
	$(MAKE) $(V5_DOC) unit-picture
	$(MAKE) v5-views-agreement v5-loop-slack

# ---------------------------------------------------------------- self-test paths

# The worst path of each group of the self-test (operation, SRAM pins,
# compare, fail bits) and the arrival at each A_BIST_EN pin, at the slow
# corner for setup and the fast corner for hold, with the sign-off's
# parasitics of run v5-spares, one corner a session
V5_BIST_PATHS = build/doc/$(V5_SPARES)/bist_paths

define bist_paths_corner
BIST_CORNER=$(1) BIST_CHECK=$(2) BIST_LIBS="$(call skew_libs,$(1))" BIST_LEFS="$(VIEWS_LEFS)" \
  BIST_DEF=$(V5_FINAL)/results/6_final.def BIST_SPEF=$(V5_OUT)/parasitics/$(1).spef BIST_SDC=constraints/func_v5.sdc \
  BIST_OUT=$(V5_BIST_PATHS)/$(1)_$(2).txt \
  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/bist_paths.tcl > $(V5_BIST_PATHS)/$(1)_$(2).log 2>&1 \
  || { tail -3 $(V5_BIST_PATHS)/$(1)_$(2).log; exit 1; };
endef

.PHONY: v5-bist-paths

v5-bist-paths:
	@for file in $(V5_FINAL)/results/6_final.def $(V5_OUT)/parasitics/slow_1p08V_125C.spef $(V5_OUT)/parasitics/fast_1p32V_m40C.spef; do \
	  test -s $$file || { echo "No file $$file"; exit 1; }; done
	@mkdir -p $(V5_BIST_PATHS)
	rm -f $(V5_BIST_PATHS)/*.txt
	$(call bist_paths_corner,slow_1p08V_125C,setup) $(call bist_paths_corner,fast_1p32V_m40C,hold) true
	cat $(V5_BIST_PATHS)/slow_1p08V_125C_setup.txt $(V5_BIST_PATHS)/fast_1p32V_m40C_hold.txt

# ---------------------------------------------------------------- analysis of release 5.0 (run record R12)

# Failing endpoints by class, clock arrivals and port, crossing and gate
# paths of release 5.0 with its sign-off's parasitics, one corner and mode a
# session, and the workload's power at each corner
V5_PERIOD_SESSIONS = $(foreach mode,func shift,$(foreach corner,slow_1p08V_125C fast_1p32V_m40C, \
  v5_$(mode)_$(firstword $(subst _, ,$(corner)))_555:$(V5_FINAL):$(V5_OUT):$(corner):$(if $(findstring fast,$(corner)),hold,setup):$(mode):5.55:_v5))

.PHONY: v5-period-analysis v5-corner-power

v5-period-analysis: $(foreach session,$(V5_PERIOD_SESSIONS),$(PERIOD_DIR)/$(call period_field,$(session),1).txt)

$(foreach session,$(V5_PERIOD_SESSIONS),$(eval $(PERIOD_DIR)/$(call period_field,$(session),1).txt: scripts/period_analysis.tcl $(call period_field,$(session),2)/results/6_final.def ; \
  @mkdir -p $(PERIOD_DIR) ; $$(call period_session,$(call period_field,$(session),2),$(call period_field,$(session),3),$(call period_field,$(session),4),$(call period_field,$(session),5),$(call period_field,$(session),6),$(call period_field,$(session),7),$(call period_field,$(session),1),$(call period_field,$(session),8))))

v5-corner-power:
	$(MAKE) $(V5_DOC) corner-power
