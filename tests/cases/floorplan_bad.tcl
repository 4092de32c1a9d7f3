# Bad floorplan for the floorplan check
#
# This generator writes the test input of scripts/check_floorplan.tcl. It takes
# the placed database and breaks three targets, each of which the check must
# report: the first SRAM of the north row turns its pins to the core edge, the
# raw bus valid input moves to the east edge, and the last register of scan
# chain 0 is cut off its chain.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# Turn one north-row SRAM over
set top 0
set victim ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] > $top || ($victim ne "" && [$box yMax] == $top && [$box xMin] < [[$victim getBBox] xMin])} {
    set top [$box yMax]
    set victim $inst
  }
}
set x0 [[$victim getBBox] xMin]
set y0 [[$victim getBBox] yMin]
$victim setPlacementStatus PLACED
$victim setOrient MX
lassign [$victim getLocation] x y
$victim setLocation [expr {$x + $x0 - [[$victim getBBox] xMin]}] [expr {$y + $y0 - [[$victim getBBox] yMin]}]
puts "floorplan_bad: [$victim getName] turned to MX"

# Move a south pin to the east edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm pt_in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 800}] $y [$die xMax] [expr {$y + 200}]
puts "floorplan_bad: pt_in_valid moved to the east edge"

# Cut the scan output of chain 0 off its last register
[$block findBTerm "scan_out\[0\]"] disconnect
puts "floorplan_bad: scan_out\[0\] disconnected"

write_db $::env(BAD_ODB)
