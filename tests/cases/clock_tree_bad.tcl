# Unclocked register for the clock tree check
#
# This generator writes a test input of scripts/clock_tree.py. It takes a
# database and opens the clock pin of the first flip-flop of scan chain 0, as
# the stitch report names it. The other test input of the check is the placed
# database, which has no clock tree yet.
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# Find the first flip-flop of chain 0
set report [open $::env(CHAIN_REPORT)]
set first ""
foreach line [split [read $report] "\n"] {
  if {[lindex $line 0] eq "0"} {
    set first [lindex [split $line] 3]
  }
}
close $report
set inst [$block findInst $first]
if {$first eq "" || $inst eq "NULL"} {
  error "clock_tree_bad: no first flip-flop of chain 0 in the database"
}

# Open its clock pin
[$inst findITerm CLK] disconnect
puts "clock_tree_bad: opened CLK of $first"
write_db $::env(BAD_ODB)
