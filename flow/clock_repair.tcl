set block [ord::get_db_block]
source $flow_dir/clock_procs.tcl

# Port budgets count from the mean clock arrival at the registers, which the
# constraints can only find once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# At the top, the SRAMs' clock pins hang on the register taps, which are
# trunk nets. A pin on the SRAM's edge is reached on Metal2 from a via
# outside the SRAM, and the grant map's clock pin kept 1.3 um of Metal2 and
# up to 0.7 um of Metal3 of its tap net past the pin access in every routed
# build. Each such pin gets a buffer of its own just outside the SRAM's
# halo, so that only the buffer's leaf wire meets the pin. The buffer hangs
# beside the tap's own buffer, on the branch that drives it, so that the
# SRAM stays clocked ahead of its capture registers behind the tap's tree:
# on the tap itself the SRAM came after 28 of them at the fast corner.
if {$level eq "desync_top"} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
      set tap_driver [[$iterm getNet] getFirstOutput]
      if {$tap_driver eq "NULL"} { error "no driver on the clock net of [$inst getName]" }
      set branch [[[$tap_driver getInst] findITerm A] getNet]
      set branch_loads [llength [lmap load [$branch getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
      # a full branch passes the buffer one level up the tree
      if {$branch_loads >= 8} {
        set upper [[[[$branch getFirstOutput] getInst] findITerm A] getNet]
        set upper_loads [llength [lmap load [$upper getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
        if {$upper_loads >= 8} {
          error "the branches [$branch getName] and [$upper getName] ahead of [$inst getName] drive $branch_loads and $upper_loads"
        }
        puts "clock pin [$inst getName]: branch [$branch getName] drives $branch_loads, the buffer hangs on [$upper getName]"
        set branch $upper
      }
      set touch [$branch isDoNotTouch]
      $branch setDoNotTouch 0
      $iterm disconnect
      $iterm connect $branch
      set box [$inst getBBox]
      set pin [$iterm getBBox]
      set x [expr {[$pin xCenter] / double($dbu)}]
      set step [expr {$macro_halo + 2.0}]
      if {[$box yMax] - [$pin yCenter] < [$pin yCenter] - [$box yMin]} {
        set y [expr {[$box yMax] / double($dbu) + $step}]
      } else {
        set y [expr {[$box yMin] / double($dbu) - $step}]
      }
      set_dont_touch [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [sta_pin $inst [[$iterm getMTerm] getName]] \
        -location [list $x $y] -buffer_name clk_macro_drive -net_name clk_macro_drive]
      $branch setDoNotTouch $touch
      # the buffer's wire to the pin is a leaf: no trunk rule, which the
      # buffer took over from the branch
      set leaf [$iterm getNet]
      $leaf setNonDefaultRule NULL
      puts [format "clock pin %s/%s: a buffer of its own on %s at %.1f %.1f" [$inst getName] \
        [[$iterm getMTerm] getName] [$branch getName] $x $y]
    }
  }
}

# A clock net with more loads than the fanout limit of 8 drives them
# through buffers of eight at most, grouped west to east. The tree builder
# hung ref_clk's nine leaf buffers on the port itself once its registers lay
# together at the corner, and in one build left a top tap of 31 registers
# with no tree at all.
proc split_clock_loads {net driver_name cell} {
  global block
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads [list [[$iterm getBBox] xCenter] [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]]
  }
  if {[llength $loads] <= 8} { return 0 }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  for {set group 0} {$group < $groups} {incr group} {
    set pins [lmap load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $load 1}]
    set_dont_touch [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name clk_fanout -net_name clk_fanout]
  }
  $net setDoNotTouch $touch
  puts "clock fanout: [llength $loads] loads of $driver_name behind $groups buffers"
  return $groups
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      split_clock_loads [$bterm getNet] [$bterm getName] sg13g2_buf_16
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {![regexp {^sg13g2_(buf|inv|clkbuf|slgcp|lgcp)} [[[$driver getInst] getMaster] getName]]} continue
  split_clock_loads $net [[$driver getInst] getName] sg13g2_buf_8
}

source $flow_dir/clock_slew.tcl
if {$level eq "desync_top"} { source $flow_dir/clock_balance.tcl }
source $flow_dir/clock_layers.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement

# legalizing can put a trunk cell back under a strap
set moved [clear_strap_columns]
puts "trunk cells under strap columns after legalizing: $moved"
if {$moved} { detailed_placement }
check_placement -verbose
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
