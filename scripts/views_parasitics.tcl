# ----------------------------------------------------------------------------
# views_parasitics.tcl  Parasitics of one corner for the hand-off views
# ----------------------------------------------------------------------------

# The layout is read from its DEF with the kit's LEFs, so every via keeps the
# technology LEF's resistance. The router's database holds the smaller via
# values of the platform's wire estimates, which are not wanted here.
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# ---------------------------------------------------------------- extraction

# The kit's rules hold one nominal model.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)

set nominal $::env(VIEWS_SPEF).nominal
write_spef $nominal

# ---------------------------------------------------------------- corner

# The corner's capacitance is the nominal one scaled through the file's
# capacitance unit (1.12 at slow, 0.88 at fast), as the sign-off's timing
# does. Resistance stays nominal at every corner.
set scale $::env(VIEWS_CAP_SCALE)
set input  [open $nominal]
set output [open $::env(VIEWS_SPEF).part w]
set scaled 0
while { [gets $input line] >= 0 } {
  if { [string match {\*C_UNIT *} $line] } {
    if { $line ne "*C_UNIT 1 PF" } {
      utl::error FLW 981 "Unexpected capacitance unit in $nominal: $line"
    }
    puts $output "*C_UNIT $scale PF"
    incr scaled
    break
  }
  puts $output $line
}
fcopy $input $output
close $input
close $output
if { $scaled != 1 } {
  utl::error FLW 982 "No capacitance unit in $nominal."
}
file rename -force $::env(VIEWS_SPEF).part $::env(VIEWS_SPEF)
file delete $nominal
