# ----------------------------------------------------------------------------
# v6.mk  Release 6.0: the memory derivative on two 1024-word SRAMs
# ----------------------------------------------------------------------------

# The patches in eco/v6/ apply after release 5.0's to a copy of release
# 1.0's sources under build/v6/src: the RTL of one capture memory and one
# metric memory, its bench, the design description and the interface
# specification of release 6.0. Those in eco/v61/ follow them with release
# 6.1's mends of the ring and core reset boundaries. Release 6.1 synthesizes the copy with
# release 3.0's clock gating settings and lays it out in the second SoC's
# strip (flow/config_v6.mk) against the constraints of the grade on the two
# macros (constraints/*_v6.sdc). The spare stage then puts the
# specification's spare pool into the routed layout.
V6_NAME    = v6
V6_DIR     = build/$(V6_NAME)
V6_SRC     = $(V6_DIR)/src
V6_PATCHES = $(V5_RELEASE) eco/v6/rtl.patch eco/v6/bench.patch eco/v6/design.patch eco/v6/doc.patch eco/v61/rtl.patch eco/v61/bench.patch eco/v61/design.patch eco/v61/doc.patch
V6_CONFIG  = signoff/razorbill_acq_v6.toml
V6_FLOW    = build/flow/$(V6_NAME)
V6_SPARES  = $(V6_NAME)-spares
V6_FINAL   = build/flow/$(V6_SPARES)
V6_OUT     = build/signoff/$(V6_NAME)
V6_ROOT    = $(shell mkdir -p build && realpath build)/flow/$(V6_NAME)

# The capture memory and the metric memory, for synthesis, the layout's
# checks and views, equivalence, scan shift and the four-state check
V6_SRAMS     = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
V6_SRAM_LEFS = $(foreach sram,$(V6_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
V6_MACROS    = FLOW_SRAMS='$(V6_SRAMS)' FLOW_SRAM_LEF_PATTERN='RM_IHPSG13_1P_1024x*_c2_bm_bist' \
  SYNTH_SRAMS='$(V6_SRAMS)' SCAN_SRAMS='$(V6_SRAMS)' XCHECK_SRAMS='$(V6_SRAMS)' EQUIVALENCE_SRAMS='$(V6_SRAMS)'

# The patched copy's targets: v6-source, v6-model, v6-cases-check,
# v6-bench, v6-function and v6-ci. Its full synthesis without clock gates
# (v6-synth) is not used by the layout or the sign-off.
V6_REFERENCE      = build/flow/$(V6_NAME)-reference
V6_REFERENCE_ROOT = $(shell mkdir -p build && realpath build)/flow/$(V6_NAME)-reference

$(eval $(call copy_targets,v6,$(V6_DIR),$(V6_PATCHES),$(V6_CONFIG),$(V6_OUT),$(V6_REFERENCE),$(V6_REFERENCE_ROOT)))

v6-synth: FLOW_SDC = constraints/layout_v6.sdc
v6-synth: export SYNTH_SRAMS = $(V6_SRAMS)

# The layout flow of the grade with release 6.0's settings and macros.
# Release 2.0's gating exception, the capture buffers' replay index, names
# no register here: the replay address is the scheduler's and loads once a
# word, so every enable of two bits or more may take a gate.
V6_MAKE = $(MAKE) -f flow/flow.mk FLOW_RUN=$(V6_NAME) FLOW_CONFIG=flow/config_v6.mk \
  FLOW_SRC=$(V6_SRC) FLOW_SDC=constraints/layout_v6.sdc FLOW_SYNTH_SDC=constraints/gating_v6.sdc \
  SYNTH_GATING_BITS=$(V2_GATING_BITS) $(V6_MACROS)

.PHONY: v6-inputs v6-source v6-model v6-cases-check v6-bench v6-function v6-synth
.PHONY: v6-layout-synth v6-place v6-place-report v6-layout v6-spares-inputs v6-spares-layout

v6-layout-synth: v6-source
	$(V6_MAKE) synth

v6-place: v6-source
	$(V6_MAKE) place

v6-place-report: v6-source
	$(V6_MAKE) place-report

v6-layout: v6-source
	$(V6_MAKE) route-report

# ---------------------------------------------------------------- spare pool

ORFS_V6_SPARES = $(call orfs_in,$(shell mkdir -p build && realpath build)/flow/$(V6_SPARES),flow/config_v6.mk)

$(eval $(call layout_stage,$(V6_FINAL),ORFS_V6_SPARES,$(V6_FLOW)/results,spares,6.0 before its spare cells,v6-spares-inputs,flow/held_nets.tcl flow/config_v6.mk))

v6-spares-layout: $(V6_FINAL)/results/6_final.gds

# ---------------------------------------------------------------- spare check

# The island grid of the release's floorplan (48 islands) and the reach
# bound of release 1.2, with two more bounds: every island within 300 um of
# a clk leaf with room, and the reach of a ring-domain change, every island
# within 300 um of a ring_clk flip-flop within 300 um of a ring_clk leaf
# with room (specification, release 6.0 floorplan). No spare cell is in use.
V6_SPARE_CHECK = python3 scripts/spare_check.py --lef $(KIT_LEFS) $(V6_SRAM_LEFS) --islands $(SPARES_ISLANDS) \
  --bound $(SPARES_BOUND) --leaf-bound $(SPARES_BOUND) --ring-reach $(SPARES_BOUND)

.PHONY: v6-spares-check v6-spares-check-broken v6-spares-tables

v6-spares-check:
	@mkdir -p $(V6_FINAL)/reports
	$(V6_SPARE_CHECK) --def $(V6_FINAL)/results/6_final.def --out $(V6_FINAL)/reports/spare_check.txt

# The ring's reach on a copy of the routed DEF whose ring_clk leaves each
# clock 8 flip-flops, as the first ring tree of release 2.0 did: no ring
# island then has a leaf with room, and the check must fail on that.
V6_SPARES_BROKEN = $(V6_FINAL)/reports/broken

v6-spares-check-broken:
	@mkdir -p $(V6_SPARES_BROKEN)
	python3 -c 'import re, sys; \
	  text = open(sys.argv[1]).read(); \
	  sinks = lambda net: re.findall(r"\(\s*\S+\s+CLK\s*\)", net); \
	  fill = lambda m: m.group(1) + " ".join(sinks(m.group(2))[:1] * (8 - len(sinks(m.group(2))))) + " " + m.group(2); \
	  open(sys.argv[2], "w").write(re.sub(r"(\n\s*-\s+clknet_leaf_\d+_ring_clk\s)(.*?)(?=[+;])", fill, text, flags=re.S))' \
	  $(V6_FINAL)/results/6_final.def $(V6_SPARES_BROKEN)/full_ring_leaves.def
	! $(V6_SPARE_CHECK) --def $(V6_SPARES_BROKEN)/full_ring_leaves.def --out $(V6_SPARES_BROKEN)/spare_check.txt > /dev/null
	grep -E '^error: island i[0-9]+: .*ring island with no ring_clk leaf with room' $(V6_SPARES_BROKEN)/spare_check.txt | head -3
	grep -q '^SPARES FAIL' $(V6_SPARES_BROKEN)/spare_check.txt

v6-spares-tables:
	@mkdir -p $(V6_FINAL)/reports
	$(V6_SPARE_CHECK) --def $(V6_FINAL)/results/6_final.def --out $(V6_FINAL)/reports/spare_check.txt \
	  --rst doc/integration_spares_v6.rst --run $(V6_SPARES)

# ---------------------------------------------------------------- placed design: equivalence, early run, floorplan and scan

# The placed netlist proved against release 6.0's RTL with the hints of the
# gated registers, scan_en and scan_mode held low as for release 3.0; the
# floorplan check holds the placed design to release 6.0's plan, and the
# scan check traces and shifts its chains.
.PHONY: v6-placed-def v6-equivalence v6-early v6-check-floorplan v6-check-floorplan-broken v6-scan-placed v6-ci

V6_CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --plan memory --config flow/config_v6.mk \
  --fastroute flow/fastroute.tcl --synth $(V6_FLOW)/synth/synth_cells.txt --lef $(KIT_LEFS) $(V6_SRAM_LEFS)

v6-placed-def: v6-source
	$(V6_MAKE) placed-def

v6-equivalence: v6-placed-def
	EQUIVALENCE_SRAMS='$(V6_SRAMS)' \
	  $(call run_gated_equivalence,$(V6_SRC)/rtl,$(V6_ROOT)/synth/hints,$(V6_ROOT)/equivalence,$(V6_ROOT)/placed.v)

v6-early: v6-placed-def
	signoff run $(V6_CONFIG) --early $(V6_FLOW)/placed.def --out $(V6_OUT)-early

v6-check-floorplan: v6-placed-def
	$(V6_CHECK_FLOORPLAN) --def $(V6_FLOW)/placed.def

# The check on a copy of the placed DEF in which correlator 2's registers
# stand 1,800 um further west, beside correlators 0 and 1: the rows west of
# the wall are then filled beyond the placement density, and the check must
# fail on that.
v6-check-floorplan-broken: v6-placed-def
	@mkdir -p $(V6_FLOW)/broken
	python3 -c 'import re, sys; \
	  west = lambda m: m.group(1) + str(int(m.group(2)) - 1800000) + m.group(3); \
	  text = open(sys.argv[1]).read(); \
	  open(sys.argv[2], "w").write(re.sub(r"(\n\s*-\s+u_corr2\.\S+\s+sg13g2_sdf\S*\s.*?\+\s+PLACED\s+\(\s*)(\d+)(\s)", west, text))' \
	  $(V6_FLOW)/placed.def $(V6_FLOW)/broken/placed.def
	! $(V6_CHECK_FLOORPLAN) --def $(V6_FLOW)/broken/placed.def > $(V6_FLOW)/broken/check_floorplan.txt
	grep -E '^FAIL  cells west of the wall fill' $(V6_FLOW)/broken/check_floorplan.txt

v6-scan-placed: v6-placed-def
	$(MAKE) -f tools/scan.mk scan-shift FLOW_RUN=$(V6_NAME) SCAN_NETLIST=$(V6_FLOW)/placed.v SCAN_DIR=build/scan/$(V6_NAME)-placed \
	  SCAN_SRAMS='$(V6_SRAMS)'

# The patched copy's model, cases and bench (from copy_targets), the flow
# through global placement, its early run, the floorplan and scan checks on
# the placed design and the equivalence proof
v6-ci: v6-early v6-check-floorplan v6-scan-placed v6-equivalence

# ---------------------------------------------------------------- power of a BIST run

# The sign-off's power and drop checks count the BIST run's own activity
# from the accepted start to done (signoff/razorbill_acq_v6_bist.toml, the
# run named by -D power_run) and give the logic's power and the static drop
# at it. The corners' power then comes from that activity with release
# 6.0's sign-off parasitics, one session a corner, and bist_power.py adds
# each SRAM's access energy from the kit's datasheet for the accesses that
# the run's enables count, and scales the drop to each corner's current.
# V6_BIST_RUN names the bench's BIST run as the sign-off names it.
V6_BIST_RUN    ?= test=mbist_pass,bank_collide,cases=cases
V6_BIST_CONFIG  = signoff/razorbill_acq_v6_bist.toml
V6_BIST_OUT     = build/signoff/$(V6_NAME)-bist
V6_BIST_DIR     = build/doc/$(V6_SPARES)/bist_power
V6_NETLIST      = $(V6_FINAL)/views/razorbill_acq.v
V6_SRAM_DOCS    = $(foreach sram,$(V6_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/doc/$(sram).txt)
V6_BIST_INPUTS  = $(V6_BIST_OUT)/report.json $(V6_BIST_OUT)/activity/activity.tcl $(V6_BIST_OUT)/activity/run.log \
  $(V6_NETLIST) $(foreach corner,$(VIEWS_CORNERS),$(V6_OUT)/parasitics/$(corner).spef)
v6_skew_libs    = $(PLATFORM_LIB)/sg13g2_stdcell_$(1).lib $(foreach sram,$(V6_SRAMS),$(SRAM_LIB)/$(sram)_$(subst m40C,m55C,$(1)).lib)

define v6_bist_corner
POWER_CORNER=$(1) POWER_LIBS="$(call v6_skew_libs,$(1))" POWER_NETLIST=$(V6_NETLIST) \
  POWER_SPEF=$(V6_OUT)/parasitics/$(1).spef POWER_ACTIVITY=$(V6_BIST_OUT)/activity/activity.tcl \
  POWER_SCRATCH=$(V6_BIST_DIR)/power_libs POWER_OUT=$(V6_BIST_DIR)/power_$(1) \
  sta -threads 1 -no_init -no_splash -exit scripts/corner_power.tcl > $(V6_BIST_DIR)/power_$(1).log 2>&1 \
  || { grep '^POWER' $(V6_BIST_DIR)/power_$(1).log; tail -3 $(V6_BIST_DIR)/power_$(1).log; exit 1; };
endef

.PHONY: v6-bist-activity v6-bist-power

v6-bist-activity:
	signoff run $(V6_BIST_CONFIG) -D power_run='$(V6_BIST_RUN)' --only power,ir -j $(THREADS) --out $(V6_BIST_OUT)

v6-bist-power:
	@for file in $(V6_BIST_INPUTS); do test -s $$file || { echo "BIST POWER FAIL: no $$file"; exit 1; }; done
	@mkdir -p $(V6_BIST_DIR)
	rm -f $(V6_BIST_DIR)/power_*.json
	$(foreach corner,$(VIEWS_CORNERS),$(call v6_bist_corner,$(corner))) true
	python3 scripts/bist_power.py --report $(V6_BIST_OUT)/report.json --activity $(V6_BIST_OUT)/activity/activity.tcl \
	  --run-log $(V6_BIST_OUT)/activity/run.log --run '$(V6_BIST_RUN)' --netlist $(V6_NETLIST) \
	  --limits signoff/razorbill_acq_v6.limits.toml --period 5.55 --datasheet $(V6_SRAM_DOCS) --srams 2 \
	  --power $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(V6_BIST_DIR)/power_$(corner).json) \
	  --out $(V6_BIST_DIR)/bist_power.txt

# ---------------------------------------------------------------- sign-off

# From a clean checkout: release 1.0's layout, whose ports and pin order the
# frozen check compares, release 6.0's patched copy, its layout and spare
# stage, then the sign-off command and the project's own checks on release
# 6.0's layout, with its mode files and macros, and the power of a BIST
# run. Every check runs, and the target fails if any of them failed.
V6_CHECKS = FLOW_RUN=$(V6_SPARES) FLOW_CONFIG=flow/config_v6.mk SIGNOFF_OUT=$(V6_OUT) MODE_SUFFIX=_v6 \
  AGREEMENT_PERIOD=5.55 $(V6_MACROS)
V6_XCHECK = XCHECK_DIR=build/tb/xcheck-$(V6_NAME) \
  XCHECK_FILES="$(V6_SRC)/tb/xcheck_tb.sv $$(ls $(V6_SRC)/rtl/*.sv | sort | tr '\n' ' ') \
  $(filter-out tb/% rtl/% %_c2_bm_bist.v,$(XCHECK_FILES)) $(foreach sram,$(V6_SRAMS),$(XCHECK_KIT)/sg13g2_sram/verilog/$(sram).v)"

.PHONY: v6-signoff v6-views-agreement v6-loop-slack

v6-signoff:
	status=0; \
	$(MAKE) -f flow/flow.mk FLOW_RUN=$(ECO_BASE) route-report || exit 1; \
	$(MAKE) v6-layout v6-spares-layout || exit 1; \
	signoff run $(V6_CONFIG) -j $(THREADS) --out $(V6_OUT) || status=1; \
	$(MAKE) v6-spares-check || status=1; \
	$(MAKE) -f flow/flow.mk $(V6_CHECKS) clock-skew || status=1; \
	$(MAKE) -f flow/flow.mk $(V6_CHECKS) utilization || status=1; \
	$(MAKE) -f tools/scan.mk $(V6_CHECKS) SCAN_SPARES='$(SPARES_FLOPS)' scan-shift || status=1; \
	$(MAKE) -f tools/xcheck.mk $(V6_XCHECK) xcheck || status=1; \
	$(MAKE) -f flow/flow.mk $(V6_CHECKS) views || status=1; \
	$(MAKE) -f flow/flow.mk $(V6_CHECKS) views-agreement AGREEMENT_RST=$(V6_FINAL)/views_agreement.rst || status=1; \
	$(MAKE) v6-bist-activity || status=1; \
	$(MAKE) v6-bist-power || status=1; \
	exit $$status

# ---------------------------------------------------------------- reports of release 6.0

v6-views-agreement:
	AGREEMENT_TITLE="Timing models and the flat design, release 6.1" \
	  $(MAKE) -f flow/flow.mk $(V6_CHECKS) views-agreement AGREEMENT_RST=doc/views_agreement_v6.rst

v6-loop-slack:
	$(MAKE) -f flow/flow.mk $(V6_CHECKS) loop-slack LOOP_TEXT=runs/loop_slack_v6.txt

# Tables, power and pictures of release 6.0 from its sign-off run, for the
# integration notes and the run record
V6_DOC = FLOW_RUN=$(V6_SPARES) SIGNOFF_OUT=$(V6_OUT) MODE_SUFFIX=_v6 $(V6_MACROS) \
  INTEGRATION_SDC="constraints/func_v6.sdc constraints/shift_v6.sdc" INTEGRATION_CONFIG=$(V6_CONFIG) INTEGRATION_SUFFIX=_v6

.PHONY: v6-reports

v6-reports:
	$(MAKE) v6-spares-tables
	$(MAKE) $(V6_DOC) integration-tables
	$(MAKE) $(V6_DOC) power-analysis POWER_RST=runs/power_v6.rst
	$(MAKE) $(V6_DOC) unit-picture
	$(MAKE) v6-views-agreement v6-loop-slack

# ---------------------------------------------------------------- self-test paths

# The worst path of each group of the self-test (operation, SRAM pins,
# compare, fail bits) and the arrival at each A_BIST_EN pin, at the slow
# corner for setup and the fast corner for hold, with the sign-off's
# parasitics of run v6-spares, one corner a session
V6_BIST_PATHS = build/doc/$(V6_SPARES)/bist_paths

define v6_bist_paths_corner
BIST_CORNER=$(1) BIST_CHECK=$(2) BIST_LIBS="$(call v6_skew_libs,$(1))" BIST_LEFS="$(KIT_LEFS) $(V6_SRAM_LEFS)" \
  BIST_SRAMS=2 BIST_READ_REGISTERS="u_capture.read_word* u_metric_memory.read_data*" \
  BIST_DEF=$(V6_FINAL)/results/6_final.def BIST_SPEF=$(V6_OUT)/parasitics/$(1).spef BIST_SDC=constraints/func_v6.sdc \
  BIST_OUT=$(V6_BIST_PATHS)/$(1)_$(2).txt \
  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/bist_paths.tcl > $(V6_BIST_PATHS)/$(1)_$(2).log 2>&1 \
  || { tail -3 $(V6_BIST_PATHS)/$(1)_$(2).log; exit 1; };
endef

.PHONY: v6-bist-paths

v6-bist-paths:
	@for file in $(V6_FINAL)/results/6_final.def $(V6_OUT)/parasitics/slow_1p08V_125C.spef $(V6_OUT)/parasitics/fast_1p32V_m40C.spef; do \
	  test -s $$file || { echo "No file $$file"; exit 1; }; done
	@mkdir -p $(V6_BIST_PATHS)
	rm -f $(V6_BIST_PATHS)/*.txt
	$(call v6_bist_paths_corner,slow_1p08V_125C,setup) $(call v6_bist_paths_corner,fast_1p32V_m40C,hold) true
	cat $(V6_BIST_PATHS)/slow_1p08V_125C_setup.txt $(V6_BIST_PATHS)/fast_1p32V_m40C_hold.txt

# ---------------------------------------------------------------- analysis of release 6.0 (run record R13)

# Failing endpoints by class, clock arrivals and port, crossing and gate
# paths of release 6.0 with its sign-off's parasitics, one corner and mode a
# session, and the workload's power at each corner
V6_PERIOD_SESSIONS = $(foreach mode,func shift,$(foreach corner,slow_1p08V_125C fast_1p32V_m40C, \
  v6_$(mode)_$(firstword $(subst _, ,$(corner)))_555:$(V6_FINAL):$(V6_OUT):$(corner):$(if $(findstring fast,$(corner)),hold,setup):$(mode):5.55:_v6))

.PHONY: v6-period-analysis v6-corner-power

v6-period-analysis: FLOW_SRAMS = $(V6_SRAMS)
v6-period-analysis: FLOW_SRAM_LEF_PATTERN = RM_IHPSG13_1P_1024x*_c2_bm_bist
v6-period-analysis: export PERIOD_SRAMS = 2
v6-period-analysis: export PERIOD_REPLAY_FROM_WORDS = 1

v6-period-analysis: $(foreach session,$(V6_PERIOD_SESSIONS),$(PERIOD_DIR)/$(call period_field,$(session),1).txt)

$(foreach session,$(V6_PERIOD_SESSIONS),$(eval $(PERIOD_DIR)/$(call period_field,$(session),1).txt: scripts/period_analysis.tcl $(call period_field,$(session),2)/results/6_final.def ; \
  @mkdir -p $(PERIOD_DIR) ; $$(call period_session,$(call period_field,$(session),2),$(call period_field,$(session),3),$(call period_field,$(session),4),$(call period_field,$(session),5),$(call period_field,$(session),6),$(call period_field,$(session),7),$(call period_field,$(session),1),$(call period_field,$(session),8))))

v6-corner-power:
	$(MAKE) $(V6_DOC) corner-power
