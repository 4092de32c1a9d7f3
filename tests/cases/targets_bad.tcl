# Missed targets for the targets check
#
# This generator writes the test input of scripts/targets.py. It takes a
# stitched database, turns the outline upright, so that it is 1:2 with its
# long edges east and west, and cuts the last two flip-flops out of scan
# chain 5, which leaves it three shorter than the longest chain.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# Turn the outline upright
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [expr {[$die yMin] + [$die dx]}]]
puts "targets_bad: outline turned upright"

# Return the register that drives a net, through buffers
proc register_behind {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm SCD] ne "NULL"} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Hang the scan output of chain 5 on the scan input of its last but one register
set output [[$block findBTerm "scan_out\[5\]"] getNet]
set last [register_behind $output]
set before [register_behind [[$last findITerm SCD] getNet]]
foreach iterm [$output getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
set source [[$before findITerm SCD] getNet]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $source
puts "targets_bad: [$last getName] and [$before getName] cut out of scan chain 5"
write_db $::env(BAD_ODB)
