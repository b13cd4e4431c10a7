# ----------------------------------------------------------------------------
# port_buffers.tcl  A buffer at each output port that a gate drives
# ----------------------------------------------------------------------------
# The scan outputs come from the AND gates of the scan output wrapper, which
# the port buffering of the placement leaves out. Every output port that
# logic other than a buffer or a register drives gets a buffer beside its pin.

set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
source $::env(FLOW_DIR)/netlist.tcl

set added 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" } continue
  set net    [$bterm getNet]
  set driver [net_driver $net]
  if { $driver eq "" || [string match *dbBTerm* $driver] } continue
  set master [[$driver getInst] getMaster]
  if { [string match sg13g2_buf_* [$master getName]] || [$master isSequential] } continue

  # The port keeps its net, which carries the port's name in the netlist;
  # the gate moves to a new net that the buffer reads.
  # Brackets inside a name do not survive the trip through SPEF.
  set name   "[regsub -all {[][]} [$bterm getName] _]port_buffer"
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set box    [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set gate_net [odb::dbNet_create $block "${name}_in"]
  $driver disconnect
  $driver connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm X] connect $net
  incr added
}
utl::info FLW 941 "Output ports buffered: $added."
