# ----------------------------------------------------------------------------
# eco2.mk  ECO 2: configuration lock, a metal-only change (release 1.3)
# ----------------------------------------------------------------------------

# The patches in eco/eco2/ apply after ECO 1's, in the order below, to a
# copy of release 1.0's sources under build/eco2/src. The layout starts
# from the routed database of release 1.2 (the spare stage).
ECO2_NAME     = eco2
ECO2_DIR      = build/$(ECO2_NAME)
ECO2_SRC      = $(ECO2_DIR)/src
ECO2_PATCHES  = $(ECO_PATCHES) $(wildcard $(addprefix eco/eco2/,rtl.patch model.patch bench.patch cases.patch doc.patch))
ECO2_CONFIG   = signoff/razorbill_acq_eco2.toml
ECO2_FLOW     = build/flow/$(ECO2_NAME)
ECO2_ROOT     = $(shell mkdir -p build && realpath build)/flow/$(ECO2_NAME)
ECO2_OUT      = build/signoff/$(ECO2_NAME)

.PHONY: eco2-source eco2-inputs eco2-model eco2-cases-check eco2-bench eco2-function eco2-synth eco2-ci

# ---------------------------------------------------------------- patched copy, model, bench and synthesis

$(eval $(call copy_targets,eco2,$(ECO2_DIR),$(ECO2_PATCHES),$(ECO2_CONFIG),$(ECO2_OUT),$(ECO2_FLOW),$(ECO2_ROOT)))

# ---------------------------------------------------------------- metal-only stage

ORFS_ECO2 = $(call orfs_in,$(ECO2_ROOT))

ECO2_START = $(SPARES_FLOW)/results

.PHONY: eco2-layout-inputs eco2-layout

$(eval $(call layout_stage,$(ECO2_FLOW),ORFS_ECO2,$(ECO2_START),$(ECO2_NAME),1.2,eco2-layout-inputs,flow/held_nets.tcl flow/eco_queries.tcl))

eco2-layout: $(ECO2_FLOW)/results/6_final.gds

# ---------------------------------------------------------------- spare pool

# Release 1.2's islands on the layout of release 1.3. Spare cells taken
# into use leave the pool, and each kind's reach is measured on the rest.
.PHONY: eco2-spares-check

eco2-spares-check:
	@mkdir -p $(ECO2_FLOW)/reports
	$(SPARE_CHECK) --def $(ECO2_FLOW)/results/6_final.def --out $(ECO2_FLOW)/reports/spare_check.txt

# ---------------------------------------------------------------- sign-off

# From a clean checkout: release 1.0's layout, ECO 1 and the spare stage
# (release 1.2), the patched copy of release 1.3 with its reference
# synthesis and the metal-only stage, then the sign-off command and the
# project's own checks on release 1.3's layout. The spare check takes the
# used cells out of the pool; the scan check counts the used spare
# flip-flop on its chain and the unused ones apart. Every check runs, and
# the target fails if any of them failed.
ECO2_CHECKS = FLOW_RUN=$(ECO2_NAME) SIGNOFF_OUT=$(ECO2_OUT)
ECO2_XCHECK = XCHECK_DIR=build/tb/xcheck-$(ECO2_NAME) \
  XCHECK_FILES="$(ECO2_SRC)/tb/xcheck_tb.sv $$(ls $(ECO2_SRC)/rtl/*.sv | sort | tr '\n' ' ') $(filter-out tb/% rtl/%,$(XCHECK_FILES))"

.PHONY: eco2-signoff eco2-views-agreement eco2-loop-slack

eco2-signoff:
	status=0; \
	$(MAKE) -f flow/flow.mk FLOW_RUN=$(ECO_BASE) route-report || exit 1; \
	$(MAKE) eco-source eco-synth eco-layout spares-layout eco2-source eco2-synth eco2-layout || exit 1; \
	signoff run $(ECO2_CONFIG) --out $(ECO2_OUT) || status=1; \
	$(MAKE) eco2-spares-check || status=1; \
	$(MAKE) eco2-layout-broken || status=1; \
	$(MAKE) -f flow/flow.mk $(ECO2_CHECKS) clock-skew || status=1; \
	$(MAKE) -f flow/flow.mk $(ECO2_CHECKS) utilization || status=1; \
	$(MAKE) -f tools/scan.mk $(ECO2_CHECKS) SCAN_SPARES='$(SPARES_FLOPS)' scan-shift || status=1; \
	$(MAKE) -f tools/xcheck.mk $(ECO2_XCHECK) xcheck || status=1; \
	$(MAKE) -f flow/flow.mk $(ECO2_CHECKS) views || status=1; \
	$(MAKE) -f flow/flow.mk $(ECO2_CHECKS) views-agreement AGREEMENT_RST=$(ECO2_FLOW)/views_agreement.rst || status=1; \
	exit $$status

# ---------------------------------------------------------------- reports of release 1.3

eco2-views-agreement:
	AGREEMENT_TITLE="Timing models and the flat design, release 1.3" \
	  $(MAKE) -f flow/flow.mk $(ECO2_CHECKS) views-agreement AGREEMENT_RST=doc/views_agreement_eco2.rst

eco2-loop-slack:
	$(MAKE) -f flow/flow.mk $(ECO2_CHECKS) loop-slack LOOP_TEXT=runs/loop_slack_eco2.txt

# ---------------------------------------------------------------- the stage's own checks on a bad input

# The stage's functional checks of the nets it takes must stop it when they
# do not hold: run on release 1.2's database as node 2, whose header
# decode differs from the netlist's, it must fail with its check's message.
ECO2_BROKEN      = build/flow/eco2-broken
ECO2_BROKEN_ROOT = $(shell mkdir -p build && realpath build)/flow/eco2-broken

.PHONY: eco2-layout-broken
eco2-layout-broken:
	rm -rf $(ECO2_BROKEN)
	mkdir -p $(ECO2_BROKEN)/results $(ECO2_BROKEN)/logs $(ECO2_BROKEN)/reports
	cp $(ECO2_START)/6_final.odb $(ECO2_BROKEN)/results/eco2_start.odb
	cp $(ECO2_START)/6_final.sdc $(ECO2_BROKEN)/results/eco2_start.sdc
	! ECO2_NODE=2 $(call orfs_in,$(ECO2_BROKEN_ROOT)) run RUN_SCRIPT=$(CURDIR)/flow/eco2.tcl RUN_LOG_NAME_STEM=6_eco2 > /dev/null
	grep -q '^ECO2 FAIL: the D input of access_read, .* is not header_read of node 2' $(ECO2_BROKEN)/reports/eco2_changes.txt
	test ! -f $(ECO2_BROKEN)/results/6_1_fill.odb

# ---------------------------------------------------------------- new paths of release 1.3

# Worst setup and hold slack of the paths through the used spare cells and
# into the pins that the change rewired, in both modes at every corner, with
# the sign-off's parasitics and timing set-up. One session a corner and mode.
# The sign-off reads the modes' constraints from constraints/, which the
# patched copy leaves as they are.
ECO2_NEW_CELLS   = spare_i23_* spare_i25_* spare_i28_*
ECO2_NEW_ENDS    = u_ring.u_node.status_refused/D u_ring.u_node.ring_out_data[0]/D u_ring.u_node.command_payload[63]/SCD \
                   u_ring.u_node.dwell_setting/D u_ring.u_node.settle_setting/D u_ring.u_node.threshold_setting/D \
                   u_ring.u_node.header_setting/D u_ring.u_node.subarray_mask/D
ECO2_NEW_CHANGES = $(ECO2_FLOW)/reports/eco2_changes.txt
ECO2_NEW_SPARES  = $(ECO2_FLOW)/reports/spare_check.txt
ECO2_NEW_MODES   = func shift
ECO2_NEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ECO2_NEW_DIR     = $(ECO2_FLOW)/logs/new_paths
ECO2_NEW_TEXT    = runs/new_paths_eco2.txt

define eco2_new_paths_session
NEW_PATHS_STEP=corner NEW_PATHS_MODE=$(1) NEW_PATHS_CORNER=$(2) NEW_PATHS_LIBS="$(call skew_libs,$(2))" NEW_PATHS_LEFS="$(VIEWS_LEFS)" \
  NEW_PATHS_DEF=$(ECO2_FLOW)/results/6_final.def NEW_PATHS_SPEF=$(ECO2_OUT)/parasitics/$(2).spef NEW_PATHS_SDC=constraints/$(1).sdc \
  NEW_PATHS_CELLS="$(ECO2_NEW_CELLS)" NEW_PATHS_ENDS="$(ECO2_NEW_ENDS)" \
  NEW_PATHS_CHANGES=$(ECO2_NEW_CHANGES) NEW_PATHS_SPARES=$(ECO2_NEW_SPARES) NEW_PATHS_OUT=$(ECO2_NEW_DIR)/$(1)_$(2).txt \
  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/new_paths.tcl > $(ECO2_NEW_DIR)/$(1)_$(2).log 2>&1 \
  || { tail -5 $(ECO2_NEW_DIR)/$(1)_$(2).log; exit 1; };
endef

.PHONY: eco2-new-paths

eco2-new-paths:
	@for file in $(ECO2_OUT)/report.json $(ECO2_FLOW)/results/6_final.def $(ECO2_NEW_CHANGES) $(ECO2_NEW_SPARES) \
	  $(foreach corner,$(ECO2_NEW_CORNERS),$(ECO2_OUT)/parasitics/$(corner).spef); do \
	  test -s $$file || { echo "No input file $$file"; exit 1; }; done
	@mkdir -p $(ECO2_NEW_DIR)
	rm -f $(ECO2_NEW_DIR)/*.txt
	$(foreach mode,$(ECO2_NEW_MODES),$(foreach corner,$(ECO2_NEW_CORNERS),$(call eco2_new_paths_session,$(mode),$(corner)))) true
	NEW_PATHS_STEP=table NEW_PATHS_RUN=$(ECO2_NAME) NEW_PATHS_REPORT=$(ECO2_OUT)/report.json NEW_PATHS_TEXT=$(ECO2_NEW_TEXT) \
	  NEW_PATHS_PARTS="$(foreach mode,$(ECO2_NEW_MODES),$(foreach corner,$(ECO2_NEW_CORNERS),$(ECO2_NEW_DIR)/$(mode)_$(corner).txt))" \
	  tclsh scripts/new_paths.tcl
