# ----------------------------------------------------------------------------
# write_views.tcl  Placed layout as DEF and Verilog
# ----------------------------------------------------------------------------

read_db $::env(ODB_IN)
write_def $::env(DEF_OUT)
write_verilog $::env(VERILOG_OUT)
