# Shared constant drivers

# Give each group of constant loads within distance of one another, at most
# fanout of them, one tie cell at their centre, and remove the others. SRAM
# pins are grouped apart, at most macro_fanout to a tie: eight of them on one
# tie had 0.44 ns edges at the fast corner against the macro's 0.38 ns.
proc share_ties {distance fanout macro_fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($distance * $dbu)}]
  foreach {master_name pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set cell_loads {}
    set macro_loads {}
    set ties {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} continue
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} continue

      # Leave out the ties on ports, which the scan stitch replaces
      if {[llength [$net getBTerms]]} continue
      lappend ties $inst
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
          lappend macro_loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
        } else {
          lappend cell_loads [list $iterm {*}[[$iterm getInst] getLocation]]
        }
      }
    }
    set before [llength $ties]

    # Group the loads greedily from the south-west, by a square of the reach
    set groups {}
    foreach {loads limit} [list $cell_loads $fanout $macro_loads $macro_fanout] {
      set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
      while {[llength $loads]} {
        lassign [lindex $loads 0] first x0 y0
        set group {}
        set rest {}
        foreach load $loads {
          lassign $load iterm x y
          if {[llength $group] < $limit && abs($x - $x0) <= $reach && abs($y - $y0) <= $reach} {
            lappend group $load
          } else {
            lappend rest $load
          }
        }
        lappend groups $group
        set loads $rest
      }
    }
    if {[llength $groups] > [llength $ties]} {
      error "ties: [llength $groups] groups of $master_name loads for [llength $ties] ties"
    }

    # Drive each group from one of the ties, moved to the group's centre
    foreach group $groups tie [lrange $ties 0 [llength $groups]-1] {
      set net [[$tie findITerm $pin] getNet]
      set xs {}
      set ys {}
      foreach load $group {
        lassign $load iterm x y
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
        lappend xs $x
        lappend ys $y
      }
      $tie setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    }

    # Remove the ties left without loads
    set removed 0
    foreach tie $ties {
      set net [[$tie findITerm $pin] getNet]
      set used 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
      }
    }
    puts "ties: $master_name from $before to [expr {$before - $removed}] cells, groups within $distance um"
  }
}
