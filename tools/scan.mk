# ----------------------------------------------------------------------------
# scan.mk  Scan shift simulation of the routed netlist
# ----------------------------------------------------------------------------

FLOW_RUN          ?= main
SCAN_NETLIST      ?= build/flow/$(FLOW_RUN)/results/6_final.v
SCAN_DIR          ?= build/scan/$(FLOW_RUN)
SCAN_THREADS      ?= 3
SCAN_TIME_LIMIT   ?= 1800
SCAN_BREAK        ?= tie
SCAN_BREAK_CHAIN  ?= 3

# The SRAM macros of the release; release 6.0 names its own.
SCAN_SRAMS ?= RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

SCAN_KIT    = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_CELLS  = $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach sram,$(SCAN_SRAMS),$(SCAN_KIT)/sg13g2_sram/verilog/$(sram).v)
SCAN_MODELS = $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SCAN_CELLS) \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Spare flip-flops, by name, that may stand on no chain
SCAN_SPARES       ?=

SCAN_TRACE = python3 scripts/scan_chains.py $(foreach file,$(SCAN_CELLS),--cells $(file)) \
  $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)')

# Poppy: $(1) netlist, $(2) plusargs file, $(3) log.
define run_scan_shift
timeout $(SCAN_TIME_LIMIT) poppy sim --top scan_shift_tb +define+FUNCTIONAL -nospecify \
  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
  tb/scan_shift_tb.sv $(1) $(SCAN_MODELS) -f $(2) > $(3) 2>&1
endef

.PHONY: scan-shift scan-shift-broken scan-spares-broken

# Chains traced from the netlist, then shifted in Poppy
scan-shift:
	@test -f $(SCAN_NETLIST) || { echo "SCAN FAIL: no netlist $(SCAN_NETLIST)"; exit 1; }
	mkdir -p $(SCAN_DIR)
	$(SCAN_TRACE) $(SCAN_NETLIST) --table $(SCAN_DIR)/chains.txt --plusargs $(SCAN_DIR)/chains.args
	$(call run_scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/chains.args,$(SCAN_DIR)/shift.log) \
	  || { grep '^SCAN' $(SCAN_DIR)/shift.log; tail -5 $(SCAN_DIR)/shift.log; exit 1; }
	grep '^SCAN' $(SCAN_DIR)/shift.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/shift.log

# One chain broken in a copy of the netlist (SCAN_BREAK tie or swap). The
# target passes only when the trace fails and the simulation, run with the
# intact netlist's chains, fails on the broken chains and passes the others.
scan-shift-broken:
	@test -f $(SCAN_NETLIST) || { echo "SCAN FAIL: no netlist $(SCAN_NETLIST)"; exit 1; }
	mkdir -p $(SCAN_DIR)/broken
	$(SCAN_TRACE) $(SCAN_NETLIST) --plusargs $(SCAN_DIR)/broken/intact.args \
	  --break $(SCAN_BREAK) --break-chain $(SCAN_BREAK_CHAIN) \
	  --broken $(SCAN_DIR)/broken/netlist.v --failing $(SCAN_DIR)/broken/failing.txt \
	  > $(SCAN_DIR)/broken/intact.log || { tail -5 $(SCAN_DIR)/broken/intact.log; exit 1; }
	tail -2 $(SCAN_DIR)/broken/intact.log
	! $(SCAN_TRACE) $(SCAN_DIR)/broken/netlist.v > $(SCAN_DIR)/broken/trace.log
	grep -E '^(error|SCAN)' $(SCAN_DIR)/broken/trace.log
	! $(call run_scan_shift,$(SCAN_DIR)/broken/netlist.v,$(SCAN_DIR)/broken/intact.args,$(SCAN_DIR)/broken/shift.log)
	grep '^SCAN' $(SCAN_DIR)/broken/shift.log
	grep -q '^SCAN FAIL' $(SCAN_DIR)/broken/shift.log
	test "$$(sed -n 's/^SCAN chain \([0-9]*\) .* FAIL$$/\1/p' $(SCAN_DIR)/broken/shift.log | xargs)" \
	  = "$$(cat $(SCAN_DIR)/broken/failing.txt)"
	test "$$(grep -c '^SCAN chain [0-9]* .* PASS$$' $(SCAN_DIR)/broken/shift.log)" \
	  = "$$(( $$(grep -c '^+scan_length' $(SCAN_DIR)/broken/intact.args) - $$(wc -w < $(SCAN_DIR)/broken/failing.txt) ))"

# A flip-flop of one chain taken off it, still clocked, and given a spare's
# name in a copy of the netlist. The trace counts only flip-flops whose
# every input is tied and whose outputs are open as spares, so it must fail.
scan-spares-broken:
	@test -f $(SCAN_NETLIST) || { echo "SCAN FAIL: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -n "$(SCAN_SPARES)" || { echo "SCAN FAIL: SCAN_SPARES is not set"; exit 1; }
	mkdir -p $(SCAN_DIR)/spares-broken
	$(SCAN_TRACE) $(SCAN_NETLIST) --break bypass --break-chain $(SCAN_BREAK_CHAIN) \
	  --broken $(SCAN_DIR)/spares-broken/netlist.v --failing $(SCAN_DIR)/spares-broken/failing.txt \
	  > $(SCAN_DIR)/spares-broken/intact.log || { tail -5 $(SCAN_DIR)/spares-broken/intact.log; exit 1; }
	tail -3 $(SCAN_DIR)/spares-broken/intact.log
	! $(SCAN_TRACE) $(SCAN_DIR)/spares-broken/netlist.v > $(SCAN_DIR)/spares-broken/trace.log
	grep -E '^(error|SCAN)' $(SCAN_DIR)/spares-broken/trace.log
	grep -q '^error: .*spare_i99_sdff_0' $(SCAN_DIR)/spares-broken/trace.log
