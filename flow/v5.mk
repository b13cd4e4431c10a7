# ----------------------------------------------------------------------------
# v5.mk  Release 5.0: memory built-in self-test in the 180 MHz grade
# ----------------------------------------------------------------------------

# The patches in eco/v5/ apply after release 3.0's to a copy of release
# 1.0's sources under build/v5/src: the BIST's RTL and bench, the design
# description and the interface specification of release 5.0.
V5_NAME    = v5
V5_DIR     = build/$(V5_NAME)
V5_SRC     = $(V5_DIR)/src
V5_PATCHES = $(V3_PATCHES) eco/v5/design.patch eco/v5/doc.patch
V5_CONFIG  = signoff/razorbill_acq_v5.toml
V5_FLOW    = build/flow/$(V5_NAME)
V5_OUT     = build/signoff/$(V5_NAME)

V5_REFERENCE      = build/flow/$(V5_NAME)-reference
V5_REFERENCE_ROOT = $(shell mkdir -p build && realpath build)/flow/$(V5_NAME)-reference

$(eval $(call copy_targets,v5,$(V5_DIR),$(V5_PATCHES),$(V5_CONFIG),$(V5_OUT),$(V5_REFERENCE),$(V5_REFERENCE_ROOT)))

.PHONY: v5-inputs v5-source v5-model v5-cases-check v5-bench v5-function v5-synth
