# The platform gives M8 and M9 no resistance, which stops the grid analysis
# in the final report (PSM-0021). The resistances are the extraction rules'.
# No signal is routed there, so M7's capacitance stands in.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# The tree's balance buffers are named after their driver with / and .
# mapped to _, so a driver whose name holds an escaped / leaves a backslash
# before the _, which the SPEF reader rejects (STA-1670, top of run 025).
# Such instances and nets lose the backslash before the final database,
# netlist and parasitics are written.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first "\\_" $name] < 0} {
    continue
  }
  set clean [string map {"\\_" _} $name]
  if {[$block findInst $clean] ne "NULL" || [$block findNet $clean] ne "NULL"} {
    error "final_rc: $clean already exists"
  }
  $object rename $clean
}
