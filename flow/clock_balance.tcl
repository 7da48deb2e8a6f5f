set block [ord::get_db_block]

# The tree builder does not balance the gated branches against the rest once
# its nets are listed, and the top's gated trees differ in depth (10 to 158
# registers a gate), so their registers came 0.3 to 0.7 ns ahead of the
# partitions' own. Each clock gate gets delay cells ahead of its clock pin
# until the mean arrival of its registers meets that of the top's ungated
# registers, which the trunk's delay cell balances to the partitions.
# The partition view's clock tree paths are no target here, because they
# came 0.5 ns short of the partition's own insertion in flat timing.
estimate_parasitics -placement

source [file dirname [info script]]/clock_procs.tcl

# clock gates of the top, with the registers behind them
set clock_gates {}
foreach inst [$block getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
  set sinks [tree_registers [$gclk getNet]]
  if {[llength $sinks]} { lappend clock_gates [list [arrival [sta_pin $inst CLK]] $inst $sinks] }
}
set clock_gates [lmap entry [lsort -real -index 0 $clock_gates] {lrange $entry 1 end}]

# registers of clk outside the gates
set gated_pins {}
foreach entry $clock_gates { foreach pin [lindex $entry 1] { dict set gated_pins [get_full_name $pin] 1 } }
set free {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_property $pin instance]
  if {[string match RM_* [get_property $cell ref_name]] || [get_property $cell ref_name] eq "desync_part"} continue
  if {[dict exists $gated_pins [get_full_name $pin]]} continue
  if {[llength [get_pins -quiet [get_full_name $cell]/GCLK]]} continue
  lappend free $pin
}
if {![llength $free]} { error "no registers of clk outside the clock gates" }
set target [mean_arrival $free]
puts [format "clock balance: %d registers outside the clock gates, mean arrival %.3f ns" [llength $free] $target]

set added 0
set ::balance_index 0
foreach entry $clock_gates {
  lassign $entry gate sinks
  set before [mean_arrival $sinks]
  incr added [balance_pin [sta_pin $gate CLK] $sinks $target clk_balance]
  puts [format "  %-50s %3d registers %.3f -> %.3f ns" [$gate getName] [llength $sinks] $before [mean_arrival $sinks]]
}
puts "clock balance: $added delay cells ahead of [llength $clock_gates] clock gates"
