# ----------------------------------------------------------------------------
# v4.mk  Release 4.0: the 180 MHz grade in the 2:1 outline
# ----------------------------------------------------------------------------

# Release 4.0 is release 3.0's design (its patched copy under build/v3/src,
# its synthesis settings and constraints) laid out anew in the 2:1 slot with
# its own floorplan, pins and spare grid (flow/config_v4.mk). The spare
# stage then puts the specification's spare pool into the routed layout.
V4_NAME    = v4
V4_CONFIG  = signoff/razorbill_acq_v4.toml
V4_FLOW    = build/flow/$(V4_NAME)
V4_SPARES  = $(V4_NAME)-spares
V4_FINAL   = build/flow/$(V4_SPARES)
V4_OUT     = build/signoff/$(V4_NAME)
V4_ROOT    = $(shell mkdir -p build && realpath build)/flow/$(V4_NAME)

# The layout flow of release 3.0 with the derivative's settings
V4_MAKE = $(MAKE) -f flow/flow.mk FLOW_RUN=$(V4_NAME) FLOW_CONFIG=flow/config_v4.mk \
  FLOW_SRC=$(V3_SRC) FLOW_SDC=constraints/layout_v3.sdc FLOW_SYNTH_SDC=constraints/gating_v3.sdc \
  SYNTH_GATING_BITS=$(V2_GATING_BITS) SYNTH_GATING_EXCEPT='$(V2_GATING_EXCEPT)'

.PHONY: v4-layout-synth v4-place v4-place-report v4-layout v4-spares-inputs v4-spares-layout

v4-layout-synth: v3-source
	$(V4_MAKE) synth

v4-place: v3-source
	$(V4_MAKE) place

v4-place-report: v3-source
	$(V4_MAKE) place-report

v4-layout: v3-source
	$(V4_MAKE) route-report

# ---------------------------------------------------------------- spare pool

ORFS_V4_SPARES = $(call orfs_in,$(shell mkdir -p build && realpath build)/flow/$(V4_SPARES),flow/config_v4.mk)

$(eval $(call layout_stage,$(V4_FINAL),ORFS_V4_SPARES,$(V4_FLOW)/results,spares,4.0 before its spare cells,v4-spares-inputs,flow/held_nets.tcl flow/config_v4.mk))

v4-spares-layout: $(V4_FINAL)/results/6_final.gds

# ---------------------------------------------------------------- spare check

.PHONY: v4-spares-check v4-spares-tables

v4-spares-check:
	@mkdir -p $(V4_FINAL)/reports
	$(SPARE_CHECK) --def $(V4_FINAL)/results/6_final.def --out $(V4_FINAL)/reports/spare_check.txt

v4-spares-tables:
	@mkdir -p $(V4_FINAL)/reports
	$(SPARE_CHECK) --def $(V4_FINAL)/results/6_final.def --out $(V4_FINAL)/reports/spare_check.txt \
	  --rst doc/integration_spares_v4.rst --run $(V4_SPARES)

# ---------------------------------------------------------------- placed design: equivalence, early run, floorplan and scan

# The placed netlist proved against release 3.0's RTL with the hints of the
# gated registers, as for release 3.0; the floorplan check holds the placed
# design to the derivative's plan, and the scan check traces and shifts its
# chains.
V4_CHECKS_PLACED = FLOW_RUN=$(V4_NAME) FLOW_CONFIG=flow/config_v4.mk CHECK_PLAN=derivative

.PHONY: v4-placed-def v4-equivalence v4-early v4-check-floorplan v4-scan-placed v4-ci

v4-placed-def: v3-source
	$(V4_MAKE) placed-def

v4-equivalence: v4-placed-def
	$(call run_gated_equivalence,$(V3_SRC)/rtl,$(V4_ROOT)/synth/hints,$(V4_ROOT)/equivalence,$(V4_ROOT)/placed.v)

v4-early: v4-placed-def
	signoff run $(V4_CONFIG) --early $(V4_FLOW)/placed.def --out $(V4_OUT)-early

v4-check-floorplan: v4-placed-def
	python3 scripts/check_floorplan.py --def $(V4_FLOW)/placed.def --plan derivative \
	  --config flow/config_v4.mk --fastroute flow/fastroute.tcl --synth $(V4_FLOW)/synth/synth_cells.txt \
	  --lef $(KIT_LEFS) $(SRAM_LEFS)

v4-scan-placed: v4-placed-def
	$(MAKE) -f tools/scan.mk scan-shift FLOW_RUN=$(V4_NAME) SCAN_NETLIST=$(V4_FLOW)/placed.v SCAN_DIR=build/scan/$(V4_NAME)-placed

# The flow through global placement, its early run, the floorplan and scan
# checks on the placed design and the equivalence proof
v4-ci: v4-early v4-check-floorplan v4-scan-placed v4-equivalence

# ---------------------------------------------------------------- sign-off

# From a clean checkout: release 1.0's layout, whose ports and pin order the
# frozen check compares, release 3.0's patched copy, release 4.0's layout
# and spare stage, then the sign-off command and the project's own checks on
# release 4.0's layout, with the grade's mode files. Every check runs, and
# the target fails if any of them failed.
V4_CHECKS = FLOW_RUN=$(V4_SPARES) FLOW_CONFIG=flow/config_v4.mk SIGNOFF_OUT=$(V4_OUT) MODE_SUFFIX=_v3 AGREEMENT_PERIOD=5.55
V4_XCHECK = $(subst xcheck-$(V3_NAME),xcheck-$(V4_NAME),$(V3_XCHECK))

.PHONY: v4-signoff v4-views-agreement v4-loop-slack

v4-signoff:
	status=0; \
	$(MAKE) -f flow/flow.mk FLOW_RUN=$(ECO_BASE) route-report || exit 1; \
	$(MAKE) v4-layout v4-spares-layout || exit 1; \
	signoff run $(V4_CONFIG) --out $(V4_OUT) || status=1; \
	$(MAKE) v4-spares-check || status=1; \
	$(MAKE) -f flow/flow.mk $(V4_CHECKS) clock-skew || status=1; \
	$(MAKE) -f flow/flow.mk $(V4_CHECKS) utilization || status=1; \
	$(MAKE) -f tools/scan.mk $(V4_CHECKS) SCAN_SPARES='$(SPARES_FLOPS)' scan-shift || status=1; \
	$(MAKE) -f tools/xcheck.mk $(V4_XCHECK) xcheck || status=1; \
	$(MAKE) -f flow/flow.mk $(V4_CHECKS) views || status=1; \
	$(MAKE) -f flow/flow.mk $(V4_CHECKS) views-agreement AGREEMENT_RST=$(V4_FINAL)/views_agreement.rst || status=1; \
	exit $$status

# ---------------------------------------------------------------- reports of release 4.0

v4-views-agreement:
	AGREEMENT_TITLE="Timing models and the flat design, release 4.0" \
	  $(MAKE) -f flow/flow.mk $(V4_CHECKS) views-agreement AGREEMENT_RST=doc/views_agreement_v4.rst

v4-loop-slack:
	$(MAKE) -f flow/flow.mk $(V4_CHECKS) loop-slack LOOP_TEXT=runs/loop_slack_v4.txt

# Tables, power and pictures of release 4.0 from its sign-off run, for the
# integration notes and run record R11
V4_DOC = FLOW_RUN=$(V4_SPARES) SIGNOFF_OUT=$(V4_OUT) MODE_SUFFIX=_v3 \
  INTEGRATION_SDC="constraints/func_v3.sdc constraints/shift_v3.sdc" INTEGRATION_CONFIG=$(V4_CONFIG) INTEGRATION_SUFFIX=_v4

.PHONY: v4-reports

v4-reports:
	$(MAKE) v4-spares-tables
	$(MAKE) $(V4_DOC) integration-tables
	$(MAKE) $(V4_DOC) power-analysis POWER_RST=runs/power_v4.rst
	$(MAKE) $(V4_DOC) unit-picture
	$(MAKE) v4-views-agreement v4-loop-slack

# Failing endpoints by class, clock arrivals and port, crossing and gate
# paths of release 4.0 with its sign-off's parasitics, one corner and mode a
# session (run record R11)
V4_PERIOD_SESSIONS = $(foreach mode,func shift,$(foreach corner,slow_1p08V_125C fast_1p32V_m40C, \
  v4_$(mode)_$(firstword $(subst _, ,$(corner)))_555:$(V4_FINAL):$(V4_OUT):$(corner):$(if $(findstring fast,$(corner)),hold,setup):$(mode):5.55:_v3))

.PHONY: v4-period-analysis

v4-period-analysis: $(foreach session,$(V4_PERIOD_SESSIONS),$(PERIOD_DIR)/$(call period_field,$(session),1).txt)

$(foreach session,$(V4_PERIOD_SESSIONS),$(eval $(PERIOD_DIR)/$(call period_field,$(session),1).txt: scripts/period_analysis.tcl $(call period_field,$(session),2)/results/6_final.def ; \
  @mkdir -p $(PERIOD_DIR) ; $$(call period_session,$(call period_field,$(session),2),$(call period_field,$(session),3),$(call period_field,$(session),4),$(call period_field,$(session),5),$(call period_field,$(session),6),$(call period_field,$(session),7),$(call period_field,$(session),1),$(call period_field,$(session),8))))
