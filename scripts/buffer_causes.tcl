# Buffers and ties by cause
read_db $::env(CAUSES_ODB)
set block [ord::get_db_block]

# Name patterns of each cause, in the order they are tried. Cells of the
# design keep their instance paths, or a bare name from synthesis at the top
# level, so any other buffer or delay cell was added by a tool.
set causes {
  tree        {^(clkbuf_|clkload|delaybuf_|clk_region_|ring_clk_region_|ring_clk_delay_|port_clock_delay_)}
  ports       {^(input|output)}
  fanout      {^fanout}
  slew_wires  {^(max_length|wire|load_slew)}
  setup       {^(rebuffer|split|place|gate_clone)}
  hold        {^hold}
  antenna     {^ANTENNA}
}

# Count every buffer, delay, tie and antenna cell by cause
set counts {}
set logic 0
set other 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^sg13g2_(fill|decap|tap)} $master]} continue
  set name [$inst getName]
  if {[regexp {^sg13g2_tie} $master]} {
    dict incr counts ties
    continue
  }
  if {![regexp {^sg13g2_(buf|dlygate|antenna)} $master]} {
    incr logic
    continue
  }
  set found ""
  set output [$inst findITerm X]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    set found tree
  }
  foreach {cause pattern} $causes {
    if {$found ne ""} break
    if {[regexp $pattern $name]} {
      set found $cause
      break
    }
  }
  if {$found eq ""} {
    if {[string first . $name] > 0 || [regexp {^_\d+_$} $name]} {
      set found synthesis
    } else {
      set found other
    }
  }
  dict incr counts $found
}
set total 0
dict for {cause count} $counts {
  incr total $count
}
puts [format "causes: %-12s %6d" logic $logic]
foreach cause {synthesis ports fanout slew_wires setup hold tree antenna ties other} {
  if {[dict exists $counts $cause]} {
    puts [format "causes: %-12s %6d" $cause [dict get $counts $cause]]
  }
}
puts [format "causes: %-12s %6d of %d cells" buffers+ties $total [expr {$total + $logic}]]
