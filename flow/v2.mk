# ----------------------------------------------------------------------------
# v2.mk  Release 2.0: release 1.3's function, inferred clock gates, new layout
# ----------------------------------------------------------------------------

# Release 2.0 synthesizes release 1.3's RTL, the patched copy under
# build/eco2/src (make eco2-source), with clock gates inferred on the
# registers that have an enable, and lays it out anew in the floorplan,
# pins and outline of the earlier releases with its own settings
# (flow/config_v2.mk). The spare stage of release 1.2 then puts the
# specification's spare pool into the routed layout.
V2_NAME    = v2
V2_FLOW    = build/flow/$(V2_NAME)
V2_SPARES  = $(V2_NAME)-spares
V2_FINAL   = build/flow/$(V2_SPARES)
V2_CONFIG  = signoff/razorbill_acq_v2.toml
V2_OUT     = build/signoff/$(V2_NAME)

# Clock gating: the fewest register bits behind one inferred gate, and the
# registers that keep their enable multiplexer. The capture buffers' replay
# index loads in 98.8% of the workload's cycles (run v2a), so its gates
# would cost more than they save.
V2_GATING_BITS   = 2
V2_GATING_EXCEPT = u_capture*.replay_index*

V2_MAKE = $(MAKE) -f flow/flow.mk FLOW_RUN=$(V2_NAME) FLOW_CONFIG=flow/config_v2.mk \
  FLOW_SRC=$(ECO2_SRC) FLOW_SYNTH_SDC=constraints/gating.sdc \
  SYNTH_GATING_BITS=$(V2_GATING_BITS) SYNTH_GATING_EXCEPT='$(V2_GATING_EXCEPT)'

.PHONY: v2-synth v2-place v2-layout v2-spares-inputs v2-spares-layout

v2-synth: eco2-source
	$(V2_MAKE) synth

v2-place: eco2-source
	$(V2_MAKE) place

v2-layout: eco2-source
	$(V2_MAKE) route-report

# ---------------------------------------------------------------- spare pool

ORFS_V2_SPARES = $(call orfs_in,$(shell mkdir -p build && realpath build)/flow/$(V2_SPARES))

$(eval $(call layout_stage,$(V2_FINAL),ORFS_V2_SPARES,$(V2_FLOW)/results,spares,2.0 before its spare cells,v2-spares-inputs,flow/held_nets.tcl))

v2-spares-layout: $(V2_FINAL)/results/6_final.gds

# ---------------------------------------------------------------- spare check

# The island grid and reach bound of release 1.2 (spares.mk) on the new
# layout; no spare cell is in use.
.PHONY: v2-spares-check v2-spares-tables

v2-spares-check:
	@mkdir -p $(V2_FINAL)/reports
	$(SPARE_CHECK) --def $(V2_FINAL)/results/6_final.def --out $(V2_FINAL)/reports/spare_check.txt

# The island table of the integration notes for release 2.0
v2-spares-tables:
	@mkdir -p $(V2_FINAL)/reports
	$(SPARE_CHECK) --def $(V2_FINAL)/results/6_final.def --out $(V2_FINAL)/reports/spare_check.txt \
	  --rst doc/integration_spares_v2.rst --run $(V2_SPARES)

# ---------------------------------------------------------------- equivalence and early checks

# The placed netlist proved against release 1.3's RTL with the hints of the
# gated registers. The job holds scan_mode low too, since the inferred
# gates' test enable, which the RTL lacks, comes from it; the sign-off's
# register checks hold only those gates' test pins.
V2_ROOT = $(shell mkdir -p build && realpath build)/flow/$(V2_NAME)

.PHONY: v2-placed-def v2-equivalence v2-early v2-ci

v2-placed-def: eco2-source
	$(V2_MAKE) placed-def

v2-equivalence: v2-placed-def
	$(call run_gated_equivalence,$(ECO2_SRC)/rtl,$(V2_ROOT)/synth/hints,$(V2_ROOT)/equivalence,$(V2_ROOT)/placed.v)

v2-early: v2-placed-def
	signoff run $(V2_CONFIG) --early $(V2_FLOW)/placed.def --out $(V2_OUT)-early

# The flow of release 2.0 through global placement, its early run and the
# equivalence proof of its netlist
v2-ci: v2-early v2-equivalence

# ---------------------------------------------------------------- sign-off

# From a clean checkout: release 1.0's layout, whose pins and outline the
# frozen check compares, release 1.3's patched copy, the layout of release
# 2.0 and its spare stage, then the sign-off command and the project's own
# checks on release 2.0's layout. Every check runs, and the target fails if
# any of them failed.
V2_CHECKS = FLOW_RUN=$(V2_SPARES) SIGNOFF_OUT=$(V2_OUT)
V2_XCHECK = $(subst xcheck-$(ECO2_NAME),xcheck-$(V2_NAME),$(ECO2_XCHECK))

.PHONY: v2-signoff v2-views-agreement v2-loop-slack

v2-signoff:
	status=0; \
	$(MAKE) -f flow/flow.mk FLOW_RUN=$(ECO_BASE) route-report || exit 1; \
	$(MAKE) v2-layout v2-spares-layout || exit 1; \
	signoff run $(V2_CONFIG) --out $(V2_OUT) || status=1; \
	$(MAKE) v2-spares-check || status=1; \
	$(MAKE) -f flow/flow.mk $(V2_CHECKS) clock-skew || status=1; \
	$(MAKE) -f flow/flow.mk $(V2_CHECKS) utilization || status=1; \
	$(MAKE) -f tools/scan.mk $(V2_CHECKS) SCAN_SPARES='$(SPARES_FLOPS)' scan-shift || status=1; \
	$(MAKE) -f tools/xcheck.mk $(V2_XCHECK) xcheck || status=1; \
	$(MAKE) -f flow/flow.mk $(V2_CHECKS) views || status=1; \
	$(MAKE) -f flow/flow.mk $(V2_CHECKS) views-agreement AGREEMENT_RST=$(V2_FINAL)/views_agreement.rst || status=1; \
	exit $$status

# ---------------------------------------------------------------- reports of release 2.0

v2-views-agreement:
	AGREEMENT_TITLE="Timing models and the flat design, release 2.0" \
	  $(MAKE) -f flow/flow.mk $(V2_CHECKS) views-agreement AGREEMENT_RST=doc/views_agreement_v2.rst

v2-loop-slack:
	$(MAKE) -f flow/flow.mk $(V2_CHECKS) loop-slack LOOP_TEXT=runs/loop_slack_v2.txt
