# ----------------------------------------------------------------------------
# xcheck.mk  Four-state control-output check after reset
# ----------------------------------------------------------------------------
# Poppy runs tb/xcheck_tb.sv from X. xcheck-unreset repeats it with the core
# reset and then the ring reset left unapplied, and passes only when both
# runs fail, which shows that the check can fail.

XCHECK_DIR = build/tb/xcheck
XCHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# The SRAM macros of the release; release 6.0 names its own.
XCHECK_SRAMS ?= RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

XCHECK_FILES = tb/xcheck_tb.sv $(wildcard rtl/*.sv) \
  $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach sram,$(XCHECK_SRAMS),$(XCHECK_KIT)/sg13g2_sram/verilog/$(sram).v) \
  $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

XCHECK_SIM = poppy sim --top xcheck_tb +define+FUNCTIONAL -nospecify

.PHONY: xcheck xcheck-unreset

xcheck:
	mkdir -p $(XCHECK_DIR)
	$(XCHECK_SIM) $(XCHECK_FILES) > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log

xcheck-unreset:
	mkdir -p $(XCHECK_DIR)
	! $(XCHECK_SIM) +define+XCHECK_SKIP_CORE_RESET $(XCHECK_FILES) > $(XCHECK_DIR)/no_core_reset.log 2>&1
	grep 'XCHECK FAIL' $(XCHECK_DIR)/no_core_reset.log
	! $(XCHECK_SIM) +define+XCHECK_SKIP_RING_RESET $(XCHECK_FILES) > $(XCHECK_DIR)/no_ring_reset.log 2>&1
	grep 'XCHECK FAIL' $(XCHECK_DIR)/no_ring_reset.log
