# ----------------------------------------------------------------------------
# tools.mk  Tool commands of the synthesis, layout and check targets
# ----------------------------------------------------------------------------

PNR_EXE     = /usr/local/bin/laypnr
PICTURE_EXE = openroad

# ---------------------------------------------------------------- synthesis

# gatesyn: $(1) output folder, $(2) parameters of the top as NAME=VALUE,
# $(3) constraints. A constraint that gatesyn cannot apply, or whose name
# matches nothing, is only a warning there (SDC-002), so it stops the target
# here.
define run_synthesis
mkdir -p $(1)
PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 NUM_CORES=$(FLOW_THREADS) LAYOUT_SDC=$(3) \
  gatesyn tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
! grep -E 'SDC-002|Error' $(1)/synth.log
endef

# ---------------------------------------------------------------- layout

# laypnr reports a constraint whose name matches nothing, or an exception
# that it drops, as a warning of its timer; $(1) is the log of a step.
define check_sdc_log
! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)' $(1)
endef

# laypnr running a script of the flow; its inputs come by environment.
define run_pnr_script
$(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(1)
endef

# OpenROAD draws the pictures, which laypnr does not.
define run_picture_script
QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_init $(1)
endef

# ---------------------------------------------------------------- equivalence

# eqcheck: $(1) job folder, $(2) placed netlist, $(3) parameters of the top.
define run_equivalence
tools/eqcheck.sh $(1) $(2) $(3)
endef

# The proof of a netlist with inferred clock gates (releases 2.0 and 3.0)
# against the RTL in folder $(1): the gates' hints from synthesis in $(2),
# scan_en and scan_mode held at 0, work folder $(3), netlist $(4).
define run_gated_equivalence
REFERENCE_RTL=$(1) STAGES_DIR=$(2) EQCHECK_CONSTANTS='{scan_en: 0, scan_mode: 0}' EQCHECK_KEYS='clock_gates: as_enables' \
  $(call run_equivalence,$(3),$(4),)
endef

# gatesyn in another source folder (a patched copy): $(1) the folder,
# $(2) the output folder as an absolute path, $(3) parameters, $(4) the
# constraints as an absolute path.
define run_synthesis_in
mkdir -p $(2)
cd $(1) && PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 NUM_CORES=$(FLOW_THREADS) LAYOUT_SDC=$(4) \
  gatesyn $(CURDIR)/tools/synth.tcl $(2) $(3) > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
! grep -E 'SDC-002|Error' $(2)/synth.log
endef
