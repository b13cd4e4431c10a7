# ----------------------------------------------------------------------------
# eco.mk  ECO 1: patched sources, reference synthesis and layout
# ----------------------------------------------------------------------------

# Release 1.0 stays as committed. The patches in eco/ apply, in the order
# below, to a copy of its sources under build/eco1/src, and the ECO's
# layout starts from the routed database of the 1.0 run ECO_BASE.
ECO_NAME     = eco1
ECO_BASE     = main
ECO_DIR      = build/$(ECO_NAME)
ECO_SRC      = $(ECO_DIR)/src
ECO_PATCHES  = eco/rtl.patch eco/model.patch eco/bench.patch eco/cases.patch eco/doc.patch
ECO_SOURCES  = rtl model tb tests doc constraints design.json
ECO_CONFIG   = signoff/razorbill_acq_eco1.toml
ECO_FLOW     = build/flow/$(ECO_NAME)
ECO_ROOT     = $(shell mkdir -p build && realpath build)/flow/$(ECO_NAME)
ECO_START    = build/flow/$(ECO_BASE)/results
ECO_OUT      = build/signoff/$(ECO_NAME)

.PHONY: eco-source eco-inputs eco-model eco-cases-check eco-bench eco-function eco-synth eco-layout eco-signoff eco-ci

# ---------------------------------------------------------------- patched copy

# A patched copy of release 1.0's sources in folder $(1)/src, with the
# patches $(2) applied in order. The stamp holds the checksums of the
# inputs, and the phony target $(3) makes it be checked on every run.
#
# The copy is made aside in a folder of its own and compared with the one
# in place. An equal copy is dropped, so the files in place keep their
# inodes and dates; a different one is swapped in by one rename, so a run
# reading the copy never sees it half made. design.json is written aside
# and compared likewise. When nothing changed, the stamp takes the date of
# design.json, so the copy is not made again on the next run.
define patched_copy
$(1)/stamps/source.sha256: $(3)
	@mkdir -p $$(@D)
	@{ git ls-files -s $(ECO_SOURCES) 2>/dev/null || find $(ECO_SOURCES) -type f | sort | xargs sha256sum; \
	   sha256sum $(2) scripts/eco_design.py; } > $$@.new
	@if cmp -s $$@.new $$@ && test -f $(1)/design.json; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/design.json: $(1)/stamps/source.sha256
	set -e; \
	new=$$$$(mktemp -d $(1)/src.new.XXXXXX); \
	chmod 755 $$$$new; \
	tar -cf - $(ECO_SOURCES) | tar -xf - -C $$$$new; \
	for patch in $(2); do \
	  test -s $$$$patch || { echo "Missing patch $$$$patch"; rm -rf $$$$new; exit 1; }; \
	  patch -p1 -s -N -d $$$$new -i $$(CURDIR)/$$$$patch || { rm -rf $$$$new; exit 1; }; \
	done; \
	if find $$$$new -name '*.orig' -o -name '*.rej' | grep .; then rm -rf $$$$new; exit 1; fi; \
	python3 scripts/eco_design.py $$$$new $$@.$$$$$$$$ --folder $(1)/src || { rm -rf $$$$new $$@.$$$$$$$$; exit 1; }; \
	if test -d $(1)/src && diff -r -q $(1)/src $$$$new > /dev/null; then \
	  echo "Patched copy $(1)/src unchanged"; \
	  rm -rf $$$$new; \
	elif test -d $(1)/src; then \
	  mv --exchange -T $$$$new $(1)/src; \
	  rm -rf $$$$new; \
	else \
	  mv -T $$$$new $(1)/src; \
	fi; \
	if cmp -s $$@.$$$$$$$$ $$@; then \
	  rm $$@.$$$$$$$$; \
	  touch -r $$@ $$<; \
	else \
	  mv -f $$@.$$$$$$$$ $$@; \
	fi
endef

# The targets of one patched copy: the copy itself, the patched model's
# self-test and cases, the configuration's bench and function checks, and
# the patched RTL synthesized in full as the reference of the equivalence
# check (the layout is not made from it).
#   $(1) target prefix     $(2) copy folder      $(3) patches
#   $(4) configuration     $(5) sign-off output  $(6) run folder
#   $(7) absolute run folder
define copy_targets
$$(eval $$(call patched_copy,$(2),$(3),$(1)-inputs))

$(1)-source: $(2)/design.json

$(1)-model: $(1)-source
	cd $(2)/src && python3 model/selftest.py

$(1)-cases-check: $(1)-source
	rm -rf $(2)/cases
	cd $(2)/src && python3 model/gen_cases.py --out $$(CURDIR)/$(2)/cases
	diff -r $(2)/src/tests/cases $(2)/cases

$(1)-bench: $(1)-source
	signoff run $(4) --only lock,design,bench --out $(5)-bench

$(1)-function: $(1)-source
	signoff run $(4) --only lock,design,bench,coverage,mutants -j $$(THREADS) --out $(5)-function

# The cheap part of the change for continuous integration
$(1)-ci: $(1)-model $(1)-cases-check $(1)-bench

$(6)/stamps/synth.sha256: $(1)-source
	@mkdir -p $$(@D)
	@{ cd $(2)/src && sha256sum rtl/*.sv constraints/*.sdc; cd $$(CURDIR); sha256sum tools/synth.tcl; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(6)/results/1_synth.v: $(6)/stamps/synth.sha256
	$$(call run_synthesis_in,$(2)/src,$(7)/synth,,$$(abspath $(2)/src/$$(FLOW_SDC)))
	mkdir -p $(6)/results
	cp $(6)/synth/razorbill_acq.v $$@

$(1)-synth: $(6)/results/1_synth.v
endef

$(eval $(call copy_targets,eco,$(ECO_DIR),$(ECO_PATCHES),$(ECO_CONFIG),$(ECO_OUT),$(ECO_FLOW),$(ECO_ROOT)))

# ---------------------------------------------------------------- ECO stage

# The flow's stages in run folder $(1)
orfs_in = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(if $(2),$(2),flow/config.mk) \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(1) \
  RESULTS_DIR=$(1)/results \
  LOG_DIR=$(1)/logs \
  REPORTS_DIR=$(1)/reports \
  OBJECTS_DIR=$(1)/objects \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(FLOW_THREADS) \
  SDC_FILE=$(abspath $(FLOW_SDC))

# A stage on a copy of an earlier routed database, as the ECO 1 stage,
# the spare stage and the ECO 2 stage run it:
#   $(1) run folder        $(2) variable of its flow command
#   $(3) start results     $(4) name of the stage script and its log
#   $(5) start release     $(6) phony target that checks the stamp
#   $(7) files the script sources
# The stage runs again when its scripts or the start database change.
define layout_stage
$(1)/stamps/layout.sha256: $(6)
	@test -f $(3)/6_final.odb || { echo "No release $(5) database at $(3)/6_final.odb"; exit 1; }
	@mkdir -p $$(@D)
	@sha256sum flow/$(4).tcl $(7) flow/fastroute.tcl flow/config.mk $(3)/6_final.odb $(3)/6_final.sdc > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/results/6_1_fill.odb: $(1)/stamps/layout.sha256
	mkdir -p $(1)/results $(1)/logs $(1)/reports
	rm -f $$@
	cp $(3)/6_final.odb $(1)/results/$(4)_start.odb
	cp $(3)/6_final.sdc $(1)/results/$(4)_start.sdc
	cp $(3)/6_final.sdc $(1)/results/6_1_fill.sdc
	cp $(3)/6_final.sdc $(1)/results/6_final.sdc
	$$($(2)) run RUN_SCRIPT=$$(CURDIR)/flow/$(4).tcl RUN_LOG_NAME_STEM=6_$(4) > /dev/null
	@test -f $$@ || { grep -E 'Error|ERROR' $(1)/logs/6_$(4).log | tail -5; exit 1; }
	@! grep -E '^\[ERROR|^Error' $(1)/logs/6_$(4).log

# Final report, DEF, netlist, parasitics and the merged GDS, as in the flow
$(1)/results/6_final.gds: $(1)/results/6_1_fill.odb
	rm -f $(1)/results/6_final.*
	cp $(3)/6_final.sdc $(1)/results/6_final.sdc
	$$($(2)) do-6_report do-gds
	@test -s $(1)/results/6_final.def && test -s $(1)/results/6_final.v && test -s $$@
endef

ORFS_ECO = $(call orfs_in,$(ECO_ROOT))

.PHONY: eco-layout-inputs

$(eval $(call layout_stage,$(ECO_FLOW),ORFS_ECO,$(ECO_START),$(ECO_NAME),1.0,eco-layout-inputs,flow/eco_queries.tcl))

eco-layout: $(ECO_FLOW)/results/6_final.gds

# ---------------------------------------------------------------- sign-off

# From a clean checkout: release 1.0's layout, the patched copy, its
# reference synthesis and the ECO stage, then the sign-off command on the
# ECO's files and the project's own checks on its layout, as for 1.0. Every
# check runs, and the target fails if any of them failed.
ECO_CHECKS = FLOW_RUN=$(ECO_NAME) SIGNOFF_OUT=$(ECO_OUT)
# The copy's RTL is listed when the check runs, since the copy is made
# after this file is read.
ECO_XCHECK = XCHECK_DIR=build/tb/xcheck-$(ECO_NAME) \
  XCHECK_FILES="$(ECO_SRC)/tb/xcheck_tb.sv $$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ') $(filter-out tb/% rtl/%,$(XCHECK_FILES))"

eco-signoff:
	status=0; \
	$(MAKE) -f flow/flow.mk FLOW_RUN=$(ECO_BASE) route-report || exit 1; \
	$(MAKE) eco-source eco-synth eco-layout || exit 1; \
	signoff run $(ECO_CONFIG) --out $(ECO_OUT) || status=1; \
	$(MAKE) -f flow/flow.mk $(ECO_CHECKS) clock-skew || status=1; \
	$(MAKE) -f flow/flow.mk $(ECO_CHECKS) utilization || status=1; \
	$(MAKE) -f tools/scan.mk $(ECO_CHECKS) scan-shift || status=1; \
	$(MAKE) -f tools/xcheck.mk $(ECO_XCHECK) xcheck || status=1; \
	$(MAKE) -f flow/flow.mk $(ECO_CHECKS) views || status=1; \
	$(MAKE) -f flow/flow.mk $(ECO_CHECKS) views-agreement AGREEMENT_RST=$(ECO_DIR)/views_agreement.rst || status=1; \
	exit $$status

# ---------------------------------------------------------------- reports of release 1.1

# The views agreement table and the running-best loop excerpt of the ECO's
# layout, from its sign-off run, as make views-agreement and make
# loop-slack write them for release 1.0
.PHONY: eco-views-agreement eco-loop-slack

eco-views-agreement:
	AGREEMENT_TITLE="Timing models and the flat design, release 1.1" \
	  $(MAKE) -f flow/flow.mk $(ECO_CHECKS) views-agreement AGREEMENT_RST=doc/views_agreement_eco1.rst

eco-loop-slack:
	$(MAKE) -f flow/flow.mk $(ECO_CHECKS) loop-slack LOOP_TEXT=runs/loop_slack_eco1.txt
