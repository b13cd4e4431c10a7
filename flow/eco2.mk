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

# ---------------------------------------------------------------- patched copy

$(eval $(call patched_copy,$(ECO2_DIR),$(ECO2_PATCHES),eco2-inputs))

eco2-source: $(ECO2_DIR)/design.json

# ---------------------------------------------------------------- model, cases and bench

eco2-model: eco2-source
	cd $(ECO2_SRC) && python3 model/selftest.py

eco2-cases-check: eco2-source
	rm -rf $(ECO2_DIR)/cases
	cd $(ECO2_SRC) && python3 model/gen_cases.py --out $(CURDIR)/$(ECO2_DIR)/cases
	diff -r $(ECO2_SRC)/tests/cases $(ECO2_DIR)/cases

eco2-bench: eco2-source
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out $(ECO2_OUT)-bench

eco2-function: eco2-source
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(ECO2_OUT)-function

eco2-ci: eco2-model eco2-cases-check eco2-bench

# ---------------------------------------------------------------- reference synthesis

# The patched RTL, synthesized in full as the reference of the equivalence
# check. The layout is not made from it.
$(ECO2_FLOW)/stamps/synth.sha256: eco2-source
	@mkdir -p $(@D)
	@{ cd $(ECO2_SRC) && sha256sum rtl/*.sv constraints/*.sdc; cd $(CURDIR); sha256sum tools/synth.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_FLOW)/results/1_synth.v: $(ECO2_FLOW)/stamps/synth.sha256
	$(call run_synthesis_in,$(ECO2_SRC),$(ECO2_ROOT)/synth,,$(abspath $(ECO2_SRC)/$(FLOW_SDC)))
	mkdir -p $(ECO2_FLOW)/results
	cp $(ECO2_FLOW)/synth/razorbill_acq.v $@

eco2-synth: $(ECO2_FLOW)/results/1_synth.v

# ---------------------------------------------------------------- metal-only stage

ORFS_ECO2 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(ECO2_ROOT) \
  RESULTS_DIR=$(ECO2_ROOT)/results \
  LOG_DIR=$(ECO2_ROOT)/logs \
  REPORTS_DIR=$(ECO2_ROOT)/reports \
  OBJECTS_DIR=$(ECO2_ROOT)/objects \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(FLOW_THREADS) \
  SDC_FILE=$(abspath $(FLOW_SDC))

ECO2_START = $(SPARES_FLOW)/results

.PHONY: eco2-layout-inputs eco2-layout

# The stage runs again when its script or release 1.2's database changes.
$(ECO2_FLOW)/stamps/layout.sha256: eco2-layout-inputs
	@test -f $(ECO2_START)/6_final.odb || { echo "No release 1.2 database at $(ECO2_START)/6_final.odb"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum flow/eco2.tcl flow/fastroute.tcl flow/config.mk $(ECO2_START)/6_final.odb $(ECO2_START)/6_final.sdc > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_FLOW)/results/6_1_fill.odb: $(ECO2_FLOW)/stamps/layout.sha256
	mkdir -p $(ECO2_FLOW)/results $(ECO2_FLOW)/logs $(ECO2_FLOW)/reports
	rm -f $@
	cp $(ECO2_START)/6_final.odb $(ECO2_FLOW)/results/eco2_start.odb
	cp $(ECO2_START)/6_final.sdc $(ECO2_FLOW)/results/eco2_start.sdc
	cp $(ECO2_START)/6_final.sdc $(ECO2_FLOW)/results/6_1_fill.sdc
	cp $(ECO2_START)/6_final.sdc $(ECO2_FLOW)/results/6_final.sdc
	$(ORFS_ECO2) run RUN_SCRIPT=$(CURDIR)/flow/eco2.tcl RUN_LOG_NAME_STEM=6_eco2 > /dev/null
	@test -f $@ || { grep -E 'Error|ERROR' $(ECO2_FLOW)/logs/6_eco2.log | tail -5; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(ECO2_FLOW)/logs/6_eco2.log

# Final report, DEF, netlist, parasitics and the merged GDS, as in the flow
$(ECO2_FLOW)/results/6_final.gds: $(ECO2_FLOW)/results/6_1_fill.odb
	rm -f $(ECO2_FLOW)/results/6_final.*
	cp $(ECO2_START)/6_final.sdc $(ECO2_FLOW)/results/6_final.sdc
	$(ORFS_ECO2) do-6_report do-gds
	@test -s $(ECO2_FLOW)/results/6_final.def && test -s $(ECO2_FLOW)/results/6_final.v && test -s $@

eco2-layout: $(ECO2_FLOW)/results/6_final.gds
