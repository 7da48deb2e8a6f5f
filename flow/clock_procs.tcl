# Procedures of the clock balance at the tree (flow/clock_balance.tcl) and on
# the routed database (flow/clock_eco.tcl).

proc sta_pin {inst terminal} {
  get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/$terminal
}

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

# registers behind a net of the tree, through buffers, inverters and gates
proc tree_registers {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend outputs [$iterm getNet]
      }
    }
    if {[llength $outputs]} {
      foreach output $outputs { lappend found {*}[tree_registers $output] }
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend found [sta_pin $inst [[$load getMTerm] getName]]
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [arrival $pin]}] }
  return [expr {$sum / [llength $pins]}]
}

# One cell at a time ahead of a clock pin, of the delay cells and the
# smallest buffer the one that brings the registers behind it nearest the
# target, for as long as that brings them nearer than before. Returns the
# count of cells put in.
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
proc max_arrival {pins} {
  set worst 0.0
  foreach pin $pins { set worst [expr {max($worst, [arrival $pin])}] }
  return $worst
}

# With a ceiling, a cell that puts any register behind the pin past it is
# not taken.
proc balance_pin {clock_pin sinks target prefix {ceiling ""}} {
  global delay_cells
  set added 0
  while {1} {
    set lead [expr {abs($target - [mean_arrival $sinks])}]
    set name ${prefix}_[incr ::balance_index]
    set inserted [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $clock_pin -buffer_name $name -net_name ${name}_x]
    set best ""
    set nearest $lead
    foreach cell $delay_cells {
      replace_cell $inserted $cell
      set miss [expr {abs($target - [mean_arrival $sinks])}]
      if {$ceiling ne "" && [max_arrival $sinks] > $ceiling} continue
      if {$miss < $nearest} {
        set best $cell
        set nearest $miss
      }
    }
    if {$best eq ""} {
      remove_buffers [list $inserted]
      break
    }
    replace_cell $inserted $best
    set_dont_touch $inserted
    incr added
  }
  return $added
}
