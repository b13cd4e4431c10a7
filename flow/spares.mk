# ----------------------------------------------------------------------------
# spares.mk  Spare-cell base of release 1.2
# ----------------------------------------------------------------------------

# Release 1.2 is release 1.1 with spare-cell islands. The stage starts from
# the routed database of the ECO 1 run; release 1.1's patched sources and
# reference synthesis serve it unchanged.
SPARES_NAME   = spares
SPARES_FLOW   = build/flow/$(SPARES_NAME)
SPARES_ROOT   = $(shell mkdir -p build && realpath build)/flow/$(SPARES_NAME)
SPARES_START  = $(ECO_FLOW)/results
SPARES_CONFIG = signoff/razorbill_acq_spares.toml
SPARES_OUT    = build/signoff/$(SPARES_NAME)

# Largest distance in um from a flip-flop to its nearest spare of each kind
SPARES_BOUND  = 300

.PHONY: spares-layout-inputs spares-layout spares-check spares-check-broken spares-signoff spares-ci spares-tables

# ---------------------------------------------------------------- spare stage

ORFS_SPARES = $(call orfs_in,$(SPARES_ROOT))

$(eval $(call layout_stage,$(SPARES_FLOW),ORFS_SPARES,$(SPARES_START),$(SPARES_NAME),1.1,spares-layout-inputs,flow/held_nets.tcl))

spares-layout: $(SPARES_FLOW)/results/6_final.gds

# ---------------------------------------------------------------- pool check

SPARES_ISLANDS = 48
SPARES_REPORT  = $(SPARES_FLOW)/reports/spare_check.txt
SPARE_CHECK    = python3 scripts/spare_check.py --lef $(KIT_LEFS) $(SRAM_LEFS) --islands $(SPARES_ISLANDS) --bound $(SPARES_BOUND)

spares-check:
	@mkdir -p $(SPARES_FLOW)/reports
	$(SPARE_CHECK) --def $(SPARES_FLOW)/results/6_final.def --out $(SPARES_REPORT)

# The island table of the integration notes, from the same check
spares-tables:
	$(SPARE_CHECK) --def $(SPARES_FLOW)/results/6_final.def --out $(SPARES_REPORT) \
	  --rst doc/integration_spares.rst --run $(SPARES_NAME)

# The check must fail on release 1.1's layout, which has no spare cells.
spares-check-broken:
	@mkdir -p $(SPARES_FLOW)/reports
	! $(SPARE_CHECK) --def $(SPARES_START)/6_final.def --out $(SPARES_FLOW)/reports/spare_check_broken.txt
	grep -q '^SPARES FAIL' $(SPARES_FLOW)/reports/spare_check_broken.txt

# ---------------------------------------------------------------- continuous integration

# The configuration's lock and design checks, on release 1.1's patched copy
spares-ci: eco-source
	signoff run $(SPARES_CONFIG) --only lock,design --out $(SPARES_OUT)-ci

# ---------------------------------------------------------------- sign-off

# From a clean checkout: release 1.0's layout, ECO 1 with its patched copy
# and reference synthesis, and the spare stage, then the sign-off command
# and the project's own checks on release 1.2's layout. The scan check
# counts the spare flip-flops apart by name. Every check runs, and the
# target fails if any of them failed.
SPARES_CHECKS = FLOW_RUN=$(SPARES_NAME) SIGNOFF_OUT=$(SPARES_OUT)
SPARES_FLOPS  = ^spare_i[0-9]+_sdff_[0-9]+$$
SPARES_XCHECK = $(subst xcheck-$(ECO_NAME),xcheck-$(SPARES_NAME),$(ECO_XCHECK))

spares-signoff:
	status=0; \
	$(MAKE) -f flow/flow.mk FLOW_RUN=$(ECO_BASE) route-report || exit 1; \
	$(MAKE) eco-source eco-synth eco-layout spares-layout || exit 1; \
	signoff run $(SPARES_CONFIG) --out $(SPARES_OUT) || status=1; \
	$(MAKE) spares-check || status=1; \
	$(MAKE) -f flow/flow.mk $(SPARES_CHECKS) clock-skew || status=1; \
	$(MAKE) -f flow/flow.mk $(SPARES_CHECKS) utilization || status=1; \
	$(MAKE) -f tools/scan.mk $(SPARES_CHECKS) SCAN_SPARES='$(SPARES_FLOPS)' scan-shift || status=1; \
	$(MAKE) -f tools/xcheck.mk $(SPARES_XCHECK) xcheck || status=1; \
	$(MAKE) -f flow/flow.mk $(SPARES_CHECKS) views || status=1; \
	$(MAKE) -f flow/flow.mk $(SPARES_CHECKS) views-agreement AGREEMENT_RST=$(SPARES_FLOW)/views_agreement.rst || status=1; \
	exit $$status

# ---------------------------------------------------------------- reports of release 1.2

# The views agreement table and the running-best loop excerpt of release
# 1.2's layout, from its sign-off run
.PHONY: spares-views-agreement spares-loop-slack

spares-views-agreement:
	AGREEMENT_TITLE="Timing models and the flat design, release 1.2" \
	  $(MAKE) -f flow/flow.mk $(SPARES_CHECKS) views-agreement AGREEMENT_RST=doc/views_agreement_spares.rst

spares-loop-slack:
	$(MAKE) -f flow/flow.mk $(SPARES_CHECKS) loop-slack LOOP_TEXT=runs/loop_slack_spares.txt
