# List every placed instance with its box, for flow/unit_map.py
source flow/settings.tcl
set out $::env(FLOW_DIR)
set stage $::env(UNIT_MAP_STAGE)
read_db $out/$stage/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fh [open $out/$stage/instances.txt w]
set die [$block getDieArea]
puts $fh "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $fh "$kind [string map {\\ {}} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $fh
puts "unit_map: wrote $out/$stage/instances.txt"
