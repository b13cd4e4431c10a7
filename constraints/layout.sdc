# ----------------------------------------------------------------------------
# layout.sdc  Constraints for synthesis and layout
# ----------------------------------------------------------------------------

source constraints/func.sdc

# Synthesis and layout run with the scan enable free, so that the shift paths
# and the scan enable tree are timed at the core period and get hold repair.
# scan_mode stays at 0: it is static in both modes, and its clock gate and
# reset bypass paths are the same when it is 1.
unset_case_analysis [get_ports scan_en]
