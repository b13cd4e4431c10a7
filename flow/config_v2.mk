# ----------------------------------------------------------------------------
# config_v2.mk  Layout flow settings of release 2.0
# ----------------------------------------------------------------------------
# Release 2.0 is release 1.3's function in a new layout with inferred clock
# gates and a leaner clock tree. It takes the settings of releases 1.0 to
# 1.3 (config.mk) and changes only those below; its stages start again when
# this file changes.

STAGE_SETTINGS := $(abspath $(lastword $(MAKEFILE_LIST)))

include $(dir $(STAGE_SETTINGS))config.mk
