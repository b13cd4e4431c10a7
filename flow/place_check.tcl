# ----------------------------------------------------------------------------
# place_check.tcl  Supplies, scan enable and placement after detailed placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ---------------------------------------------------------------- supplies

# Cells added by repair join the supplies here.
global_connect
source $::env(FLOW_DIR)/supply_check.tcl
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ---------------------------------------------------------------- scan enable tree

# The scan enable reaches every flip-flop, so it needs a buffer tree within
# the library's fan-out limit of 8.
set worst 0
foreach net [$block getNets] {
  set reads_enable 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
      if { [[$iterm getMTerm] getName] eq "SCE" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] } {
        set reads_enable 1
      }
    }
  }
  if { $reads_enable && $loads > $worst } {
    set worst $loads
  }
}
utl::info FLW 871 "Largest fan-out on the scan enable tree: $worst."
if { $worst > 8 } {
  utl::error FLW 872 "The scan enable tree drives $worst pins from one net."
}

# ---------------------------------------------------------------- placement

if { [catch { check_placement -verbose } message] } {
  utl::error FLW 873 "Detailed placement is not legal: $message"
}
