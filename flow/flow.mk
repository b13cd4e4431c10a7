# ----------------------------------------------------------------------------
# flow.mk  Synthesis, floorplan, placement and their checks
# ----------------------------------------------------------------------------

include tools/tools.mk

# Run folder under build/flow/, threads, parameter override, constraints
FLOW_RUN     ?= main
FLOW_THREADS ?= 8
SEGMENTS     ?=
FLOW_SDC     ?= constraints/layout.sdc

# The modes' constraints of the sign-off are constraints/func.sdc and
# shift.sdc; a speed grade with files of its own names their suffix
# (release 3.0: func_v3.sdc and shift_v3.sdc).
MODE_SUFFIX  ?=
FUNC_SDC      = constraints/func$(MODE_SUFFIX).sdc

# The equivalence check refuses paths through links, and build/ may be one.
FLOW_BUILD   := build/flow/$(FLOW_RUN)
FLOW_ROOT    := $(shell mkdir -p build && realpath build)/flow/$(FLOW_RUN)
FLOW_RESULTS := $(FLOW_ROOT)/results
FLOW_PARAMS  := $(if $(SEGMENTS),SEGMENTS=$(SEGMENTS))

RTL_FILES = $(wildcard rtl/*.sv)
SDC_FILES = $(wildcard constraints/*.sdc)
KIT_LEFS  = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
# The SRAM macros of the release and the pattern of their abstracts;
# release 6.0 names its own.
FLOW_SRAMS   ?= RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
FLOW_SRAM_LEF_PATTERN ?= RM_IHPSG13_1P_256x*_c2_bm_bist
SRAM_LEFS = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(FLOW_SRAM_LEF_PATTERN).lef)

# The layout settings; release 2.0 has a file of its own that includes these.
FLOW_CONFIG  ?= flow/config.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(FLOW_ROOT) \
  RESULTS_DIR=$(FLOW_RESULTS) \
  LOG_DIR=$(FLOW_ROOT)/logs \
  REPORTS_DIR=$(FLOW_ROOT)/reports \
  OBJECTS_DIR=$(FLOW_ROOT)/objects \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(FLOW_THREADS) \
  SDC_FILE=$(abspath $(FLOW_SDC))

# The synthesized netlist stands in for the flow's own synthesis, so its
# first two results are never remade by the flow.
ORFS_STAGES = $(ORFS) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place place-report placed-def place-picture check-floorplan equivalence equivalence-freeze flow-ci flow-restart
.PHONY: cts route final route-report clock-skew utilization hold-classes sram-clock layout-picture signoff signoff-timing

# ---------------------------------------------------------------- synthesis

synth: $(FLOW_BUILD)/results/1_synth.odb

# Synthesis runs again when the content of its inputs changes, not their
# dates: the stamp holds their checksums, the parameters and the clock
# gating settings, and is rewritten only when these differ from the last
# run's. A netlist equal to the one in place is not copied, and the stamp
# takes its date, so the layout does not start again.
#
# FLOW_SRC names a patched copy of the sources to synthesize (release 2.0
# takes release 1.3's copy); its files are listed when the rule runs, since
# the copy may be made after this file is read. FLOW_SYNTH_SDC is the
# synthesis constraints' path inside that folder.
FLOW_SRC       ?=
FLOW_SYNTH_SDC ?= $(FLOW_SDC)
SYNTH_GATING    = $(strip $(SYNTH_GATING_BITS) $(SYNTH_GATING_EXCEPT))

.PHONY: synth-inputs
$(FLOW_BUILD)/stamps/synth.sha256: synth-inputs
	@mkdir -p $(@D)
	@{ $(if $(FLOW_SRC),( cd $(FLOW_SRC) && sha256sum rtl/*.sv constraints/*.sdc ); sha256sum,sha256sum $(sort $(RTL_FILES) $(SDC_FILES) $(FLOW_SDC))) tools/synth.tcl; \
	   echo "$(FLOW_PARAMS)"$(if $(SYNTH_GATING), "gating $(SYNTH_GATING) $(FLOW_SYNTH_SDC)"); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/results/1_synth.v: $(FLOW_BUILD)/stamps/synth.sha256
ifeq ($(FLOW_SRC),)
	@test -n "$(RTL_FILES)" || { echo "No RTL in rtl/"; exit 1; }
	$(call run_synthesis,$(FLOW_BUILD)/synth,$(FLOW_PARAMS),$(FLOW_SYNTH_SDC))
else
	@test -d $(FLOW_SRC)/rtl || { echo "No RTL in $(FLOW_SRC)/rtl"; exit 1; }
	$(call run_synthesis_in,$(FLOW_SRC),$(FLOW_ROOT)/synth,$(FLOW_PARAMS),$(abspath $(FLOW_SRC)/$(FLOW_SYNTH_SDC)))
endif
	mkdir -p $(FLOW_BUILD)/results
	if cmp -s $(FLOW_BUILD)/synth/razorbill_acq.v $@; then touch -r $@ $<; else cp $(FLOW_BUILD)/synth/razorbill_acq.v $@; fi

$(FLOW_BUILD)/results/1_synth.odb: $(FLOW_BUILD)/results/1_synth.v
	cp $(FLOW_BUILD)/results/1_synth.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS_STAGES) do-1_synth
	$(call check_sdc_log,$(FLOW_BUILD)/logs/1_synth.log)

# ---------------------------------------------------------------- layout

# FLOW_FROM names an ORFS stage (2_4_floorplan_pdn, say) to start again from.
flow-restart:
	@test -n "$(FLOW_FROM)" || { echo "Name the stage: FLOW_FROM=2_4_floorplan_pdn"; exit 1; }
	rm -f $(FLOW_RESULTS)/$(FLOW_FROM).odb

floorplan: synth $(if $(FLOW_FROM),flow-restart)
	$(ORFS_STAGES) floorplan

place: floorplan
	$(ORFS_STAGES) place

# Reports on the placed design, and on a copy that the flow's post-placement
# timing repair has worked on; the clock tree starts from the former.
place-report: place
	$(ORFS_STAGES) 3_6_place_repair_timing
	$(ORFS_STAGES) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_3_place REPORT_STAGE=3_place
	$(ORFS_STAGES) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_3_6 REPORT_STAGE=3_6_place_repair_timing

placed-def: place
	DEF_OUT=$(FLOW_ROOT)/placed.def VERILOG_OUT=$(FLOW_ROOT)/placed.v ODB_IN=$(FLOW_RESULTS)/3_place.odb \
	  $(call run_pnr_script,flow/write_views.tcl)

place-picture: placed-def
	LEF_FILES="$(KIT_LEFS) $(SRAM_LEFS)" DEF_IN=$(FLOW_ROOT)/placed.def \
	  IMAGE_OUT=$(realpath build)/razorbill_acq_placed.png \
	  $(call run_picture_script,flow/picture.tcl)

# ---------------------------------------------------------------- clock tree, routing, final

cts: place
	$(ORFS_STAGES) cts

route: cts
	$(ORFS_STAGES) route

# 6_final.odb, .def, .v and .gds
final: route
	$(ORFS_STAGES) finish

# Slack by corner on extracted wires, the running-best loop, congestion,
# router violations and area of the routed design
route-report: final
	$(ORFS_STAGES) run RUN_SCRIPT=$(CURDIR)/flow/report_final.tcl RUN_LOG_NAME_STEM=report_6_final

# ---------------------------------------------------------------- own layout checks

# clk skew over every flip-flop and SRAM clock pin, one corner a session,
# against the specification's 0.6 ns
SKEW_LIMIT   = 0.6
SKEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_CELLS   = $(FLOW_SRAMS)
SKEW_DB     ?= $(FLOW_RESULTS)/6_final.odb

# One corner's Liberty files; the SRAMs' fast view is characterized at
# -55 C, the cells' at -40 C.
skew_libs = $(PLATFORM_LIB)/sg13g2_stdcell_$(1).lib $(foreach sram,$(SRAM_CELLS),$(SRAM_LIB)/$(sram)_$(subst m40C,m55C,$(1)).lib)

define skew_corner
SKEW_CORNER=$(1) SKEW_LIBS="$(call skew_libs,$(1))" SKEW_DB=$(SKEW_DB) SKEW_SDC=$(FUNC_SDC) \
  SKEW_LIMIT=$(SKEW_LIMIT) SKEW_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
  SKEW_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules SKEW_OUT=$(FLOW_ROOT)/reports/clock_skew_$(1).txt \
  $(call run_pnr_script,scripts/clock_skew.tcl) > $(FLOW_ROOT)/logs/clock_skew_$(1).log 2>&1 || status=1; \
  cat $(FLOW_ROOT)/reports/clock_skew_$(1).txt 2>/dev/null || tail -2 $(FLOW_ROOT)/logs/clock_skew_$(1).log;
endef

clock-skew:
	@test -f $(SKEW_DB) || { echo "No layout at $(SKEW_DB)"; exit 1; }
	@mkdir -p $(FLOW_ROOT)/reports $(FLOW_ROOT)/logs
	@status=0; \
	$(foreach corner,$(SKEW_CORNERS),$(call skew_corner,$(corner))) \
	exit $$status

# Utilization of the routed layout inside the frozen outline
utilization:
	python3 scripts/utilization.py --def $(FLOW_RESULTS)/6_final.def --config $(FLOW_CONFIG) \
	  --lef $(KIT_LEFS) $(SRAM_LEFS) --out $(FLOW_ROOT)/reports/utilization.txt

# Hold buffers of the routed layout by endpoint and clock tap, with those
# already added after the clock tree, and their workload power where the
# sign-off run of the same layout is at hand
HOLD_POWER ?= $(SIGNOFF_OUT)/power/instances.tsv

hold-classes:
	@mkdir -p $(FLOW_ROOT)/reports
	HOLD_DB=$(FLOW_RESULTS)/6_final.odb HOLD_OUT=$(FLOW_ROOT)/reports/hold_buffers.tsv FLOW_DIR=$(CURDIR)/flow \
	  $(call run_pnr_script,scripts/hold_classes.tcl) > $(FLOW_ROOT)/logs/hold_classes.log 2>&1
	HOLD_DB=$(FLOW_RESULTS)/4_cts.odb HOLD_OUT=$(FLOW_ROOT)/reports/hold_buffers_cts.tsv FLOW_DIR=$(CURDIR)/flow \
	  $(call run_pnr_script,scripts/hold_classes.tcl) > $(FLOW_ROOT)/logs/hold_classes_cts.log 2>&1
	python3 scripts/hold_classes.py $(FLOW_ROOT)/reports/hold_buffers.tsv --before-route $(FLOW_ROOT)/reports/hold_buffers_cts.tsv \
	  $(if $(wildcard $(HOLD_POWER)),--power $(HOLD_POWER)) --run $(FLOW_RUN) | tee $(FLOW_ROOT)/reports/hold_classes.txt

# Clock arrival at each SRAM against the registers that launch its inputs,
# at the fast corner, where hold binds
sram-clock:
	@mkdir -p $(FLOW_ROOT)/reports
	SRAM_LIBS="$(call skew_libs,fast_1p32V_m40C)" SRAM_DB=$(FLOW_RESULTS)/6_final.odb SRAM_SDC=$(FUNC_SDC) \
	  SRAM_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl SRAM_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  SRAM_OUT=$(FLOW_ROOT)/reports/sram_clock_fast.txt FLOW_DIR=$(CURDIR)/flow \
	  $(call run_pnr_script,scripts/sram_clock_arrival.tcl) > $(FLOW_ROOT)/logs/sram_clock_fast.log 2>&1
	cat $(FLOW_ROOT)/reports/sram_clock_fast.txt

# Picture of the routed layout for the documents
layout-picture:
	LEF_FILES="$(KIT_LEFS) $(SRAM_LEFS)" DEF_IN=$(FLOW_RESULTS)/6_final.def \
	  IMAGE_OUT=$(FLOW_ROOT)/reports/layout.png \
	  $(call run_picture_script,flow/layout_picture.tcl)

# ---------------------------------------------------------------- sign-off

# From a clean checkout: the flow to GDS and its reports, the sign-off
# command on its files in both modes at every corner, then the project's own
# layout checks. Every check runs, and the target fails if any of them failed.
SIGNOFF_OUT ?= build/signoff/$(FLOW_RUN)

signoff:
	status=0; \
	$(MAKE) -f flow/flow.mk FLOW_RUN=$(FLOW_RUN) route-report || exit 1; \
	signoff run signoff/razorbill_acq.toml -D flow_run=$(FLOW_RUN) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -f flow/flow.mk FLOW_RUN=$(FLOW_RUN) clock-skew || status=1; \
	$(MAKE) -f flow/flow.mk FLOW_RUN=$(FLOW_RUN) utilization || status=1; \
	$(MAKE) -f tools/scan.mk FLOW_RUN=$(FLOW_RUN) scan-shift || status=1; \
	$(MAKE) -f tools/xcheck.mk xcheck || status=1; \
	$(MAKE) -f flow/flow.mk FLOW_RUN=$(FLOW_RUN) views || status=1; \
	exit $$status

# Slack and limits alone, between layouts
signoff-timing:
	signoff run signoff/razorbill_acq.toml -D flow_run=$(FLOW_RUN) --only slack,electrical --out $(SIGNOFF_OUT)-timing

# ---------------------------------------------------------------- checks

# The strip's plan for releases 1.0 to 3.0; release 4.0 names its own.
CHECK_PLAN ?= strip

check-floorplan: placed-def
	python3 scripts/check_floorplan.py --def $(FLOW_ROOT)/placed.def --plan $(CHECK_PLAN) \
	  --config $(FLOW_CONFIG) --fastroute flow/fastroute.tcl --synth $(FLOW_ROOT)/synth/synth_cells.txt \
	  --lef $(KIT_LEFS) $(SRAM_LEFS)

equivalence: placed-def
	$(call run_equivalence,$(FLOW_ROOT)/equivalence,$(FLOW_ROOT)/placed.v,$(FLOW_PARAMS))

flow-ci: check-floorplan equivalence

# The synthesized netlist of the current RTL against the RTL of the freeze,
# after a change that must keep the function
FREEZE_COMMIT ?= f4c867c

equivalence-freeze: synth
	rm -rf $(FLOW_ROOT)/freeze_rtl
	mkdir -p $(FLOW_ROOT)/freeze_rtl
	git archive $(FREEZE_COMMIT) rtl | tar -x -C $(FLOW_ROOT)/freeze_rtl
	REFERENCE_RTL=$(FLOW_ROOT)/freeze_rtl/rtl STAGES_DIR=$(FLOW_ROOT)/synth/stages \
	  $(call run_equivalence,$(FLOW_ROOT)/equivalence_freeze,$(FLOW_RESULTS)/1_synth.v,$(FLOW_PARAMS))

# ---------------------------------------------------------------- hand-off views

# The routed block for chip integration: its GDS, abstract, netlist, and for
# each corner parasitics, a timing model and the constraints of both modes.
# The views are read back and checked, and the target fails on a missing or
# empty view or a failed check.
VIEWS_DIR     = $(FLOW_BUILD)/views
VIEWS_LOGS    = $(FLOW_BUILD)/logs
VIEWS_FINAL   = $(FLOW_BUILD)/results/6_final
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES   = func shift
VIEWS_RULES   = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_LEFS    = $(KIT_LEFS) $(SRAM_LEFS)
VIEWS         = $(addprefix $(VIEWS_DIR)/razorbill_acq,.gds .lef .v) \
                $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/razorbill_acq_$(corner).lib $(VIEWS_DIR)/razorbill_acq_$(corner).spef) \
                $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/razorbill_acq_$(mode)_$(corner).sdc))

# Capacitance of a corner against the nominal extraction, as in the sign-off's
# timing: the kit's rules hold one model.
views_cap_scale = $(if $(findstring slow,$(1)),1.12,$(if $(findstring fast,$(1)),0.88,1))

# A read-back check in OpenROAD or OpenSTA: $(1) the tool's command and its
# settings, $(2) the log's name.
define views_check
VIEWS_DIR=$(VIEWS_DIR) $(1) -no_init -no_splash -exit flow/views_check.tcl > $(VIEWS_LOGS)/views_check_$(2).log 2>&1 \
  || { status=1; tail -2 $(VIEWS_LOGS)/views_check_$(2).log; }; \
grep -E '^(PASS|FAIL) |^      ' $(VIEWS_LOGS)/views_check_$(2).log;
endef

.PHONY: views views-agreement views-broken

views: $(VIEWS)
	@for view in $(VIEWS); do test -s $$view || { echo "Missing or empty view: $$view"; exit 1; }; done
	@mkdir -p $(VIEWS_LOGS)
	@status=0; \
	$(call views_check,VIEWS_CHECK=abstract VIEWS_TECH_LEF=$(firstword $(KIT_LEFS)) VIEWS_DEF=$(VIEWS_FINAL).def openroad,abstract) \
	$(call views_check,VIEWS_CHECK=liberty VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_SCRATCH=$(VIEWS_LOGS) sta,liberty) \
	$(foreach corner,$(VIEWS_CORNERS),$(call views_check,VIEWS_CHECK=parasitics VIEWS_CORNER=$(corner) VIEWS_LIBS="$(call skew_libs,$(corner))" sta,spef_$(corner))) \
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_check,VIEWS_CHECK=sdc VIEWS_MODE=$(mode) VIEWS_CORNER=$(corner) VIEWS_LIBS="$(call skew_libs,$(corner))" sta,sdc_$(mode)_$(corner)))) \
	exit $$status

# The parasitics and constraints checks on broken copies of the slow
# corner's views: one net's parasitics left out, and the ring clock made a
# virtual clock, so that its registers are unclocked. The target passes only
# when both checks fail.
VIEWS_BROKEN = $(VIEWS_DIR)/broken

views-broken: $(VIEWS)
	@mkdir -p $(VIEWS_BROKEN) $(VIEWS_LOGS)
	cp $(VIEWS_DIR)/razorbill_acq.v $(VIEWS_BROKEN)/
	awk '/^\*D_NET / && !cut { cut = 1; skip = 1 } skip { if (/^\*END/) skip = 0; next } { print }' \
	  $(VIEWS_DIR)/razorbill_acq_slow_1p08V_125C.spef > $(VIEWS_BROKEN)/razorbill_acq_slow_1p08V_125C.spef
	sed 's/^create_clock -name ring_clk \(.*\) \[get_ports ring_clk\]/create_clock -name ring_clk \1/' \
	  $(VIEWS_DIR)/razorbill_acq_func_slow_1p08V_125C.sdc > $(VIEWS_BROKEN)/razorbill_acq_func_slow_1p08V_125C.sdc
	! cmp -s $(VIEWS_DIR)/razorbill_acq_func_slow_1p08V_125C.sdc $(VIEWS_BROKEN)/razorbill_acq_func_slow_1p08V_125C.sdc
	! VIEWS_DIR=$(VIEWS_BROKEN) VIEWS_CHECK=parasitics VIEWS_CORNER=slow_1p08V_125C \
	  VIEWS_LIBS="$(call skew_libs,slow_1p08V_125C)" sta -no_init -no_splash -exit flow/views_check.tcl \
	  > $(VIEWS_LOGS)/views_broken_spef.log 2>&1
	grep -E '^FAIL' $(VIEWS_LOGS)/views_broken_spef.log
	! VIEWS_DIR=$(VIEWS_BROKEN) VIEWS_CHECK=sdc VIEWS_MODE=func VIEWS_CORNER=slow_1p08V_125C \
	  VIEWS_LIBS="$(call skew_libs,slow_1p08V_125C)" sta -no_init -no_splash -exit flow/views_check.tcl \
	  > $(VIEWS_LOGS)/views_broken_sdc.log 2>&1
	grep -E '^FAIL  sdc/func_slow_1p08V_125C/constrained' $(VIEWS_LOGS)/views_broken_sdc.log
	grep -E 'There are [0-9]+ unclocked register' $(VIEWS_LOGS)/views_broken_sdc.log

$(VIEWS_DIR)/razorbill_acq.gds: $(VIEWS_FINAL).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Abstract and netlist
$(VIEWS_DIR)/razorbill_acq.lef $(VIEWS_DIR)/razorbill_acq.v &: $(VIEWS_FINAL).odb flow/views.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	VIEWS_DB=$(VIEWS_FINAL).odb VIEWS_LEF=$(VIEWS_DIR)/razorbill_acq.lef VIEWS_NETLIST=$(VIEWS_DIR)/razorbill_acq.v \
	  $(call run_pnr_script,flow/views.tcl) > $(VIEWS_LOGS)/views_layout.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/views_layout.log; rm -f $(VIEWS_DIR)/razorbill_acq.lef $(VIEWS_DIR)/razorbill_acq.v; exit 1; }

# Parasitics of one corner, extracted in OpenROAD from the DEF with the kit's
# rules, as the sign-off's timing does. The router's own extraction gave
# 4.5% more capacitance than the sign-off's on the same rules (run be5).
$(VIEWS_DIR)/razorbill_acq_%.spef: $(VIEWS_FINAL).def scripts/views_parasitics.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_FINAL).def VIEWS_RULES=$(VIEWS_RULES) \
	  VIEWS_CAP_SCALE=$(call views_cap_scale,$*) VIEWS_SPEF=$@ \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/views_parasitics.tcl > $(VIEWS_LOGS)/views_spef_$*.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/views_spef_$*.log; rm -f $@; exit 1; }

# Timing model of one corner on that corner's parasitics, in a session with
# that corner's Liberty files alone (as for the skew check)
$(VIEWS_DIR)/razorbill_acq_%.lib: $(VIEWS_DIR)/razorbill_acq_%.spef $(VIEWS_FINAL).odb flow/views.tcl $(SDC_FILES)
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_DB=$(VIEWS_FINAL).odb VIEWS_CORNER=$* VIEWS_LIBS="$(call skew_libs,$*)" VIEWS_MODEL_SDC=$(FUNC_SDC) \
	  VIEWS_SPEF=$(VIEWS_DIR)/razorbill_acq_$*.spef VIEWS_LIB=$@ \
	  $(call run_pnr_script,flow/views.tcl) > $(VIEWS_LOGS)/views_lib_$*.log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/views_lib_$*.log; rm -f $@; exit 1; }

# Constraints of one mode and corner that stand alone: port delays fixed
# from that corner's clock arrivals, with the comments of constraints/
define views_sdc_rule
$(VIEWS_DIR)/razorbill_acq_$(1)_$(2).sdc: $(VIEWS_DIR)/razorbill_acq_$(2).spef $(VIEWS_FINAL).odb flow/views_sdc.tcl $(SDC_FILES)
	VIEWS_DB=$(VIEWS_FINAL).odb VIEWS_MODE=$(1) VIEWS_MODE_SUFFIX=$(MODE_SUFFIX) VIEWS_CORNER=$(2) VIEWS_LIBS="$(call skew_libs,$(2))" \
	  VIEWS_SPEF=$(VIEWS_DIR)/razorbill_acq_$(2).spef VIEWS_HANDOFF_SDC=$$@ \
	  $(call run_pnr_script,flow/views_sdc.tcl) > $(VIEWS_LOGS)/views_sdc_$(1)_$(2).log 2>&1 \
	  || { tail -5 $(VIEWS_LOGS)/views_sdc_$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc_rule,$(mode),$(corner)))))

# ---------------------------------------------------------------- agreement of the timing models

# Each corner's model in a wrapper against the routed netlist timed flat with
# the sign-off's own parasitics of that corner, written as a table into the
# documents. One session a corner and kind.
AGREEMENT_SIGNOFF = $(SIGNOFF_OUT)
AGREEMENT_DIR     = $(VIEWS_LOGS)/agreement
AGREEMENT_RST     = doc/views_agreement.rst

# The core clock's period in the model's wrapper: the grade's
AGREEMENT_PERIOD ?= 7.52

define agreement_corner
AGREEMENT_STEP=flat AGREEMENT_CORNER=$(1) AGREEMENT_LIBS="$(call skew_libs,$(1))" AGREEMENT_NETLIST=$(VIEWS_DIR)/razorbill_acq.v \
  AGREEMENT_SPEF=$(AGREEMENT_SIGNOFF)/parasitics/$(1).spef AGREEMENT_SDC=$(FUNC_SDC) AGREEMENT_OUT=$(AGREEMENT_DIR)/flat_$(1).tsv \
  sta -no_init -no_splash -exit scripts/views_agreement.tcl > $(AGREEMENT_DIR)/flat_$(1).log 2>&1 \
  || { tail -5 $(AGREEMENT_DIR)/flat_$(1).log; exit 1; }; \
AGREEMENT_STEP=model AGREEMENT_CORNER=$(1) AGREEMENT_LIBS="$(call skew_libs,$(1))" AGREEMENT_NETLIST=$(VIEWS_DIR)/razorbill_acq.v \
  AGREEMENT_MODEL=$(VIEWS_DIR)/razorbill_acq_$(1).lib AGREEMENT_PERIOD=$(AGREEMENT_PERIOD) AGREEMENT_OUT=$(AGREEMENT_DIR)/model_$(1).tsv \
  sta -no_init -no_splash -exit scripts/views_agreement.tcl > $(AGREEMENT_DIR)/model_$(1).log 2>&1 \
  || { tail -5 $(AGREEMENT_DIR)/model_$(1).log; exit 1; };
endef

views-agreement: $(VIEWS_DIR)/razorbill_acq.v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/razorbill_acq_$(corner).lib)
	@for corner in $(VIEWS_CORNERS); do test -s $(AGREEMENT_SIGNOFF)/parasitics/$$corner.spef \
	  || { echo "No sign-off parasitics at $(AGREEMENT_SIGNOFF)/parasitics/$$corner.spef"; exit 1; }; done
	@mkdir -p $(AGREEMENT_DIR)
	rm -f $(AGREEMENT_DIR)/*.tsv
	$(foreach corner,$(VIEWS_CORNERS),$(call agreement_corner,$(corner))) true
	AGREEMENT_STEP=table AGREEMENT_RUN=$(FLOW_RUN) AGREEMENT_CORNERS="$(VIEWS_CORNERS)" AGREEMENT_RST=$(AGREEMENT_RST) \
	  AGREEMENT_FIGURES="$(foreach corner,$(VIEWS_CORNERS),$(AGREEMENT_DIR)/model_$(corner).tsv $(AGREEMENT_DIR)/flat_$(corner).tsv)" \
	  tclsh scripts/views_agreement.tcl

# ---------------------------------------------------------------- running-best loop slack

# The loop's worst setup path at the slow corner and hold path at the fast
# corner, with the sign-off's parasitics and timing set-up of the run,
# written as an excerpt into runs/. One session a corner.
LOOP_SIGNOFF = $(SIGNOFF_OUT)
LOOP_DIR     = $(VIEWS_LOGS)/loop_slack
LOOP_TEXT    = runs/loop_slack.txt

define loop_corner
LOOP_STEP=corner LOOP_CORNER=$(1) LOOP_CHECK=$(2) LOOP_LIBS="$(call skew_libs,$(1))" LOOP_LEFS="$(VIEWS_LEFS)" \
  LOOP_DEF=$(VIEWS_FINAL).def LOOP_SPEF=$(LOOP_SIGNOFF)/parasitics/$(1).spef LOOP_SDC=$(FUNC_SDC) \
  LOOP_OUT=$(LOOP_DIR)/$(1)_$(2).txt \
  openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit scripts/loop_slack.tcl > $(LOOP_DIR)/$(1)_$(2).log 2>&1 \
  || { tail -5 $(LOOP_DIR)/$(1)_$(2).log; exit 1; };
endef

.PHONY: loop-slack

loop-slack:
	@for file in $(LOOP_SIGNOFF)/report.json $(LOOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(LOOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef; do \
	  test -s $$file || { echo "No sign-off file $$file"; exit 1; }; done
	@mkdir -p $(LOOP_DIR)
	rm -f $(LOOP_DIR)/*.txt
	$(call loop_corner,slow_1p08V_125C,setup) $(call loop_corner,fast_1p32V_m40C,hold) true
	LOOP_STEP=excerpt LOOP_SDC=$(FUNC_SDC) LOOP_RUN=$(FLOW_RUN) LOOP_REPORT=$(LOOP_SIGNOFF)/report.json LOOP_TEXT=$(LOOP_TEXT) \
	  LOOP_PARTS="$(LOOP_DIR)/slow_1p08V_125C_setup.txt $(LOOP_DIR)/fast_1p32V_m40C_hold.txt" \
	  tclsh scripts/loop_slack.tcl
