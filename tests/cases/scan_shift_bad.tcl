# Broken scan chain for the scan shift check
#
# This generator writes the test input of scripts/scan_shift.py. It takes a
# stitched database and opens the scan input of the last flip-flop of chain 3,
# as the stitch report names it, so that nothing shifted in reaches scan_out[3].
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# Find the last flip-flop of chain 3
set report [open $::env(CHAIN_REPORT)]
set last ""
foreach line [split [read $report] "\n"] {
  if {[lindex $line 0] eq "3"} {
    set last [lindex [split $line] 4]
  }
}
close $report
set inst [$block findInst $last]
if {$last eq "" || $inst eq "NULL"} {
  error "scan_shift_bad: no last flip-flop of chain 3 in the database"
}

# Open its scan input
[$inst findITerm SCD] disconnect
puts "scan_shift_bad: opened SCD of $last"
write_db $::env(BAD_ODB)
