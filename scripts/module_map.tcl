# Instance boxes of a placed database, for scripts/module_map.py
# Usage: ODB=path OUT=file openroad -no_init -exit scripts/module_map.tcl
# Writes one line for each instance (C for a cell, B for a block or macro)
# and each port (P): kind, name, box in database units, master.
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "B" : "C"}]
  puts $out "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$master getName]"
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  puts $out "P [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] port"
}
close $out
