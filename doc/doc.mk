# ----------------------------------------------------------------------------
# doc.mk  Generated tables and pictures of the documents
# ----------------------------------------------------------------------------

# The targets read a finished run as it stands: its routed DEF, its views
# (make views), its scan chain trace (make scan-shift) and its sign-off
# output (make signoff). They rebuild none of these.
DOC_BUILD   = build/doc/$(FLOW_RUN)
DOC_SIGNOFF = $(SIGNOFF_OUT)
DOC_SCAN    = build/scan/$(FLOW_RUN)
DOC_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

DOC_LEF     = $(VIEWS_DIR)/razorbill_acq.lef
DOC_NETLIST = $(VIEWS_DIR)/razorbill_acq.v
DOC_DEF     = $(FLOW_BUILD)/results/6_final.def
DOC_POWER   = $(foreach corner,$(VIEWS_CORNERS),$(DOC_BUILD)/power_$(corner).json)

.PHONY: corner-power eco-picture eco2-picture integration-tables spares-picture unit-picture

# Fails with the missing file's name, $(1) being a list of files.
define doc_inputs
@for file in $(1); do test -s $$file || { echo "Missing input $$file of run $(FLOW_RUN)"; exit 1; }; done
endef

# ---------------------------------------------------------------- workload power by corner

# The routed netlist with one corner's Liberty files and the sign-off's
# parasitics of that corner, under the activity that the sign-off counted
# over the bench's workload. One session a corner; make -j runs them side by
# side on one thread each.
corner-power: $(DOC_POWER)
	@grep -h '^POWER ' $(DOC_POWER:.json=.log)

$(DOC_BUILD)/power_%.json: scripts/corner_power.tcl
	$(call doc_inputs,$(DOC_NETLIST) $(DOC_SIGNOFF)/parasitics/$*.spef $(DOC_SIGNOFF)/activity/activity.tcl)
	@mkdir -p $(DOC_BUILD)
	POWER_CORNER=$* POWER_LIBS="$(call skew_libs,$*)" POWER_NETLIST=$(DOC_NETLIST) \
	  POWER_SPEF=$(DOC_SIGNOFF)/parasitics/$*.spef POWER_ACTIVITY=$(DOC_SIGNOFF)/activity/activity.tcl \
	  POWER_SCRATCH=$(DOC_BUILD)/power_libs POWER_OUT=$(DOC_BUILD)/power_$* \
	  sta -threads 1 -no_init -no_splash -exit scripts/corner_power.tcl > $(DOC_BUILD)/power_$*.log 2>&1 \
	  || { grep '^POWER' $(DOC_BUILD)/power_$*.log; tail -3 $(DOC_BUILD)/power_$*.log; rm -f $@; exit 1; }
	@grep '^POWER $* ' $(DOC_BUILD)/power_$*.log || { tail -3 $(DOC_BUILD)/power_$*.log; rm -f $@; exit 1; }

# ---------------------------------------------------------------- integration tables

# Pins, supply pins, scan chains and workload power of the integration
# notes, written into doc/ with the run's name. A release of its own grade
# names its mode files, sign-off configuration and the tables' suffix.
INTEGRATION_SDC    ?= constraints/func.sdc constraints/shift.sdc
INTEGRATION_CONFIG ?= signoff/razorbill_acq.toml
INTEGRATION_SUFFIX ?=

integration-tables: $(DOC_POWER)
	$(call doc_inputs,$(DOC_LEF) $(DOC_DEF) $(DOC_SCAN)/chains.txt $(DOC_SCAN)/shift.log)
	python3 scripts/integration_tables.py --run $(FLOW_RUN) --lef $(DOC_LEF) --def $(DOC_DEF) \
	  --sdc $(INTEGRATION_SDC) --config $(INTEGRATION_CONFIG) \
	  --chains $(DOC_SCAN)/chains.txt --shift-log $(DOC_SCAN)/shift.log \
	  --power $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(DOC_BUILD)/power_$(corner).json) --out doc \
	  $(if $(INTEGRATION_SUFFIX),--suffix $(INTEGRATION_SUFFIX))

# ---------------------------------------------------------------- floorplan picture

# Cells coloured by unit, the SRAMs and the pins of the routed DEF
unit-picture:
	$(call doc_inputs,$(DOC_DEF))
	@mkdir -p $(DOC_BUILD)
	$(DOC_PYTHON) flow/unit_picture.py --def $(DOC_DEF) --lef $(KIT_LEFS) $(SRAM_LEFS) \
	  --run $(FLOW_RUN) --out $(DOC_BUILD)/floorplan_units.png

# ---------------------------------------------------------------- ECO picture

# Cells of the ECO's routed DEF that the 1.0 routed DEF lacks, marked by
# group over the 1.0 cell density. The script fails on a missing DEF and
# when it finds no added cell.
DOC_ECO_BUILD = build/doc/$(ECO_NAME)

eco-picture:
	@mkdir -p $(DOC_ECO_BUILD)
	$(DOC_PYTHON) scripts/eco_picture.py --base $(ECO_START)/6_final.def --eco $(ECO_FLOW)/results/6_final.def \
	  --lef $(KIT_LEFS) $(SRAM_LEFS) --run $(ECO_NAME) --out $(DOC_ECO_BUILD)/eco_cells.png

# ---------------------------------------------------------------- spare-cell picture

# Spare and tie cells of release 1.2's routed DEF, marked over release 1.1's
# cell density, as the ECO picture does.
DOC_SPARES_BUILD = build/doc/$(SPARES_NAME)

spares-picture:
	@mkdir -p $(DOC_SPARES_BUILD)
	$(DOC_PYTHON) scripts/eco_picture.py --base $(SPARES_START)/6_final.def --eco $(SPARES_FLOW)/results/6_final.def \
	  --lef $(KIT_LEFS) $(SRAM_LEFS) --run $(SPARES_NAME) --groups spares --what "the spare stage" \
	  --out $(DOC_SPARES_BUILD)/spare_islands.png

# ---------------------------------------------------------------- metal-only change picture

# Cells whose connections differ between release 1.2's and release 1.3's
# routed DEFs, grouped by the net they drive, and the wires of every net
# whose routing differs, over release 1.2's cell density. The ring node area
# is enlarged under the die. The script fails when it finds no reconnected
# cell or no rerouted net.
eco2-picture:
	$(DOC_PYTHON) scripts/eco_picture.py --mode metal --base $(ECO2_START)/6_final.def \
	  --eco $(ECO2_FLOW)/results/6_final.def --lef $(KIT_LEFS) $(SRAM_LEFS) --run $(ECO2_NAME) \
	  --what "ECO 2" --inset 1450 100 1850 450 --out runs/r08_eco2_changes.png

# ---------------------------------------------------------------- power analysis

# The sign-off's workload power of a run by group, register unit and kind,
# enable activity, clock tree level and clock gate, from its per-instance
# table and activity, with the run's routed netlist and DEF
.PHONY: power-analysis clock-tree-picture

# POWER_RST names the tables' copy for the run records.
POWER_RST ?= $(DOC_BUILD)/power_analysis.rst

power-analysis:
	$(call doc_inputs,$(DOC_SIGNOFF)/power/instances.tsv $(DOC_SIGNOFF)/activity/activity.tcl $(FLOW_BUILD)/results/6_final.v $(DOC_DEF))
	@mkdir -p $(DOC_BUILD)
	python3 scripts/power_analysis.py --instances $(DOC_SIGNOFF)/power/instances.tsv --activity $(DOC_SIGNOFF)/activity/activity.tcl \
	  --netlist $(FLOW_BUILD)/results/6_final.v --def $(DOC_DEF) --lef $(KIT_LEFS) $(SRAM_LEFS) --run $(FLOW_RUN) \
	  --rst $(POWER_RST) > $(DOC_BUILD)/power_analysis.txt \
	  || { tail -3 $(DOC_BUILD)/power_analysis.txt; exit 1; }
	@echo "Power analysis of run $(FLOW_RUN): $(DOC_BUILD)/power_analysis.txt"

# ---------------------------------------------------------------- clock tree picture

# The clk trees of release 1.3 and release 2.0, taps and gated trees
# coloured by gate, one above the other
clock-tree-picture:
	$(call doc_inputs,$(ECO2_FLOW)/results/6_final.def $(V2_FINAL)/results/6_final.def)
	$(DOC_PYTHON) scripts/clock_tree_picture.py --lef $(KIT_LEFS) $(SRAM_LEFS) \
	  --def $(ECO2_FLOW)/results/6_final.def --label "Release 1.3 (run $(ECO2_NAME))" \
	  --def $(V2_FINAL)/results/6_final.def --label "Release 2.0 (run $(V2_SPARES))" \
	  --out runs/r09_clock_trees.png
