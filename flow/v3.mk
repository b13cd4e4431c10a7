# ----------------------------------------------------------------------------
# v3.mk  Release 3.0: the 180 MHz grade of release 1.3's function
# ----------------------------------------------------------------------------

# The patches in eco/v3/ apply after ECO 1's and ECO 2's to a copy of
# release 1.0's sources under build/v3/src: the RTL changes of the 180 MHz
# grade and a design description whose core clock runs at 5.55 ns, so that
# every bench run takes that period. Release 3.0 synthesizes the copy with
# inferred clock gates, as release 2.0 does, and lays it out anew with
# release 2.0's settings and its own (flow/config_v3.mk) against the
# constraints of the grade (constraints/*_v3.sdc). The spare stage then puts
# the specification's spare pool into the routed layout.
V3_NAME    = v3
V3_DIR     = build/$(V3_NAME)
V3_SRC     = $(V3_DIR)/src
V3_PATCHES = $(ECO2_PATCHES) eco/v3/rtl.patch eco/v3/design.patch eco/v3/doc.patch
V3_CONFIG  = signoff/razorbill_acq_v3.toml
V3_FLOW    = build/flow/$(V3_NAME)
V3_SPARES  = $(V3_NAME)-spares
V3_FINAL   = build/flow/$(V3_SPARES)
V3_OUT     = build/signoff/$(V3_NAME)
V3_ROOT    = $(shell mkdir -p build && realpath build)/flow/$(V3_NAME)

# The patched copy's targets: v3-source, v3-model, v3-cases-check,
# v3-bench, v3-function and v3-ci. Its full synthesis without clock gates
# (v3-synth) is not used by the layout or the sign-off.
V3_REFERENCE      = build/flow/$(V3_NAME)-reference
V3_REFERENCE_ROOT = $(shell mkdir -p build && realpath build)/flow/$(V3_NAME)-reference

$(eval $(call copy_targets,v3,$(V3_DIR),$(V3_PATCHES),$(V3_CONFIG),$(V3_OUT),$(V3_REFERENCE),$(V3_REFERENCE_ROOT)))

v3-synth: FLOW_SDC = constraints/layout_v3.sdc

# The layout flow of the grade, with release 2.0's clock gating settings
V3_MAKE = $(MAKE) -f flow/flow.mk FLOW_RUN=$(V3_NAME) FLOW_CONFIG=flow/config_v3.mk \
  FLOW_SRC=$(V3_SRC) FLOW_SDC=constraints/layout_v3.sdc FLOW_SYNTH_SDC=constraints/gating_v3.sdc \
  SYNTH_GATING_BITS=$(V2_GATING_BITS) SYNTH_GATING_EXCEPT='$(V2_GATING_EXCEPT)'

.PHONY: v3-inputs v3-source v3-model v3-cases-check v3-bench v3-function v3-synth v3-ci
.PHONY: v3-layout-synth v3-place v3-layout v3-spares-inputs v3-spares-layout

v3-layout-synth: v3-source
	$(V3_MAKE) synth

v3-place: v3-source
	$(V3_MAKE) place

v3-layout: v3-source
	$(V3_MAKE) route-report

# ---------------------------------------------------------------- spare pool

ORFS_V3_SPARES = $(call orfs_in,$(shell mkdir -p build && realpath build)/flow/$(V3_SPARES))

$(eval $(call layout_stage,$(V3_FINAL),ORFS_V3_SPARES,$(V3_FLOW)/results,spares,3.0 before its spare cells,v3-spares-inputs,flow/held_nets.tcl))

v3-spares-layout: $(V3_FINAL)/results/6_final.gds

# ---------------------------------------------------------------- spare check

# The island grid and reach bound of release 1.2 (spares.mk) on the new
# layout; no spare cell is in use.
.PHONY: v3-spares-check v3-spares-tables

v3-spares-check:
	@mkdir -p $(V3_FINAL)/reports
	$(SPARE_CHECK) --def $(V3_FINAL)/results/6_final.def --out $(V3_FINAL)/reports/spare_check.txt

v3-spares-tables:
	@mkdir -p $(V3_FINAL)/reports
	$(SPARE_CHECK) --def $(V3_FINAL)/results/6_final.def --out $(V3_FINAL)/reports/spare_check.txt \
	  --rst doc/integration_spares_v3.rst --run $(V3_SPARES)

# ---------------------------------------------------------------- equivalence and early checks

# The placed netlist proved against release 3.0's RTL with the hints of the
# gated registers, scan_en and scan_mode held low as for release 2.0.
.PHONY: v3-placed-def v3-equivalence v3-early

v3-placed-def: v3-source
	$(V3_MAKE) placed-def

v3-equivalence: v3-placed-def
	$(call run_gated_equivalence,$(V3_SRC)/rtl,$(V3_ROOT)/synth/hints,$(V3_ROOT)/equivalence,$(V3_ROOT)/placed.v)

v3-early: v3-placed-def
	signoff run $(V3_CONFIG) --early $(V3_FLOW)/placed.def --out $(V3_OUT)-early

# The patched copy's model, cases and bench (from copy_targets), the flow
# through global placement, its early run and the equivalence proof
v3-ci: v3-early v3-equivalence

# ---------------------------------------------------------------- sign-off

# From a clean checkout: release 1.0's layout, whose pins and outline the
# frozen check compares, release 3.0's patched copy, its layout and spare
# stage, then the sign-off command and the project's own checks on release
# 3.0's layout, with the grade's mode files. Every check runs, and the
# target fails if any of them failed.
V3_CHECKS = FLOW_RUN=$(V3_SPARES) SIGNOFF_OUT=$(V3_OUT) MODE_SUFFIX=_v3 AGREEMENT_PERIOD=5.55
V3_XCHECK = $(subst $(ECO2_SRC),$(V3_SRC),$(subst xcheck-$(ECO2_NAME),xcheck-$(V3_NAME),$(ECO2_XCHECK)))

.PHONY: v3-signoff v3-views-agreement v3-loop-slack

v3-signoff:
	status=0; \
	$(MAKE) -f flow/flow.mk FLOW_RUN=$(ECO_BASE) route-report || exit 1; \
	$(MAKE) v3-layout v3-spares-layout || exit 1; \
	signoff run $(V3_CONFIG) --out $(V3_OUT) || status=1; \
	$(MAKE) v3-spares-check || status=1; \
	$(MAKE) -f flow/flow.mk $(V3_CHECKS) clock-skew || status=1; \
	$(MAKE) -f flow/flow.mk $(V3_CHECKS) utilization || status=1; \
	$(MAKE) -f tools/scan.mk $(V3_CHECKS) SCAN_SPARES='$(SPARES_FLOPS)' scan-shift || status=1; \
	$(MAKE) -f tools/xcheck.mk $(V3_XCHECK) xcheck || status=1; \
	$(MAKE) -f flow/flow.mk $(V3_CHECKS) views || status=1; \
	$(MAKE) -f flow/flow.mk $(V3_CHECKS) views-agreement AGREEMENT_RST=$(V3_FINAL)/views_agreement.rst || status=1; \
	exit $$status

# ---------------------------------------------------------------- reports of release 3.0

v3-views-agreement:
	AGREEMENT_TITLE="Timing models and the flat design, release 3.0" \
	  $(MAKE) -f flow/flow.mk $(V3_CHECKS) views-agreement AGREEMENT_RST=doc/views_agreement_v3.rst

v3-loop-slack:
	$(MAKE) -f flow/flow.mk $(V3_CHECKS) loop-slack LOOP_TEXT=runs/loop_slack_v3.txt

# ---------------------------------------------------------------- analysis of the grade (run record R10)

# Failing endpoints by class, clock arrivals and port, crossing and gate
# paths of a routed layout at a core period, with the sign-off's parasitics
# of its run, one corner and mode a session: release 2.0 (run v2-spares) at
# 7.52 and 5.55 ns, and release 3.0 with the grade's mode files.
PERIOD_DIR = build/analysis/period

#   $(1) run folder  $(2) sign-off folder  $(3) corner  $(4) setup or hold
#   $(5) mode  $(6) core period  $(7) report name  $(8) mode file suffix
define period_session
PERIOD_CORNER=$(3) PERIOD_CHECK=$(4) PERIOD_MODE=$(5) PERIOD_CORE=$(6) PERIOD_LIBS="$(call skew_libs,$(3))" \
  PERIOD_LEFS="$(VIEWS_LEFS)" PERIOD_DEF=$(1)/results/6_final.def PERIOD_SPEF=$(2)/parasitics/$(3).spef \
  PERIOD_SDC=constraints/$(5)$(8).sdc PERIOD_OUT=$(PERIOD_DIR)/$(7).txt \
  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/period_analysis.tcl > $(PERIOD_DIR)/$(7).log 2>&1 \
  || { tail -3 $(PERIOD_DIR)/$(7).log; exit 1; }
endef

# Sessions: name, run folder, sign-off folder, corner, check, mode, core
# period and mode file suffix. Release 2.0 at 7.52 ns is its own sign-off's.
PERIOD_SESSIONS = \
  v2_func_slow_752:$(V2_FINAL):$(V2_OUT):slow_1p08V_125C:setup:func:7.52: \
  $(foreach mode,func shift,$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C, \
    v2_$(mode)_$(firstword $(subst _, ,$(corner)))_555:$(V2_FINAL):$(V2_OUT):$(corner):$(if $(findstring fast,$(corner)),hold,setup):$(mode):5.55:)) \
  $(foreach mode,func shift,$(foreach corner,slow_1p08V_125C fast_1p32V_m40C, \
    v3_$(mode)_$(firstword $(subst _, ,$(corner)))_555:$(V3_FINAL):$(V3_OUT):$(corner):$(if $(findstring fast,$(corner)),hold,setup):$(mode):5.55:_v3))

period_field = $(word $(2),$(subst :, ,$(1)))

.PHONY: v3-period-analysis sram-timing

v3-period-analysis: $(foreach session,$(PERIOD_SESSIONS),$(PERIOD_DIR)/$(call period_field,$(session),1).txt)

$(foreach session,$(PERIOD_SESSIONS),$(eval $(PERIOD_DIR)/$(call period_field,$(session),1).txt: scripts/period_analysis.tcl $(call period_field,$(session),2)/results/6_final.def ; \
  @mkdir -p $(PERIOD_DIR) ; $$(call period_session,$(call period_field,$(session),2),$(call period_field,$(session),3),$(call period_field,$(session),4),$(call period_field,$(session),5),$(call period_field,$(session),6),$(call period_field,$(session),7),$(call period_field,$(session),1),$(call period_field,$(session),8))))

# The SRAMs' access, setup, hold and pulse widths at three corners from the
# kit's Liberty, as a table for run record R10
sram-timing:
	python3 scripts/sram_timing.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib runs/sram_timing.rst
