# ----------------------------------------------------------------------------
# razorbill_acq.toml  Sign-off configuration of the acquisition engine
# ----------------------------------------------------------------------------

include = "signoff/razorbill_acq.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/main/results/1_synth.v"
def   = "build/flow/main/results/6_final.def"
gds   = "build/flow/main/results/6_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
