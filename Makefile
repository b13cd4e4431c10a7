# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of razorbill_acq
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
DESIGN  := razorbill_acq
CONFIG  := signoff/$(DESIGN).toml
THREADS ?= 8

FLOW_THREADS ?= $(THREADS)

include flow/flow.mk
include tools/xcheck.mk
include tools/scan.mk
include doc/doc.mk
include flow/eco.mk
include flow/spares.mk
include flow/eco2.mk
include flow/v2.mk
include flow/v3.mk
include flow/v4.mk
include flow/v5.mk
include flow/v6.mk

.PHONY: all model cases cases-check bench function early scan-placed ci

all: place

# ---------------------------------------------------------------- model and cases

model:
	python3 model/selftest.py

cases:
	python3 model/gen_cases.py

# The committed cases must equal a fresh generation.
cases-check:
	rm -rf build/cases
	python3 model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

# ---------------------------------------------------------------- function

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# ---------------------------------------------------------------- constraints on the placed design

early: placed-def
	signoff run $(CONFIG) --early $(FLOW_BUILD)/placed.def --out build/signoff/early

# ---------------------------------------------------------------- scan chains of the placed design

scan-placed: placed-def
	$(MAKE) scan-shift scan-shift-broken SCAN_NETLIST=$(FLOW_BUILD)/placed.v SCAN_DIR=build/scan/placed

# ---------------------------------------------------------------- continuous integration

ci: model cases-check function flow-ci early scan-placed xcheck xcheck-unreset eco-ci spares-ci eco2-ci v2-ci v3-ci v4-ci v5-ci v6-ci
