# The clock tree mended on the extracted wires of the routed database, ahead
# of the timing repair.
#
# Slew: the tree's cells were sized on placement estimates, and with vias at
# the technology LEF's resistance some routed clock wires came out over the
# limit (0.378 ns at the slow corner on a 420 um aclk trunk stage of 140
# vias, up to 0.367 ns at the end of the ref_clk tree's 827 um root wire).
# A driver whose worst pin passes the aim is sized up to 16, and one that is
# at 16 already and drives one load gets a buffer half way along its wire.
# Each session of the repair does this, on the wires that the last routed.
#
# Taps (top): the top's register and clock-gate taps and the aclk tap hang on
# one delay cell a partition leaf, but their wires to the registers differ, and the taps'
# mean arrivals spread over 0.44 ns on the extracted wires, the earliest
# 2.73 ns against partition registers up to 3.48 ns. Each tap whose
# registers come more than the tolerance ahead of the partitions' registers
# (their clock pins' arrival and the mean insertion of the partition's view)
# gets delay cells ahead of it, as flow/clock_balance.tcl does for the clock
# gates at the tree, but none that puts a register of the tap past the
# partitions' latest: a clock-gate tap whose gates differ in depth had its
# last registers pushed to 3.76 ns.
source [file dirname [info script]]/clock_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sdc [open $::env(RESULTS_DIR)/eco.sdc]
if {![regexp {set_max_transition -clock_path ([0-9.]+)} [read $sdc] -> slew_limit]} {
  error "eco.sdc sets no set_max_transition -clock_path"
}
close $sdc
set slew_aim [expr {$::env(CLOCK_ECO_SLEW_AIM) * $slew_limit}]
set tap_tolerance $::env(CLOCK_ECO_TAP_TOLERANCE)

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins { set worst [expr {max($worst, [get_property $pin slew_max])}] }
  return $worst
}

# The new net takes the rule, layers and protection of the net it was cut from.
proc like_net {new old} {
  set rule [$old getNonDefaultRule]
  if {$rule ne "NULL"} {
    $new setNonDefaultRule $rule
    set_net_routing -layers Metal4-Metal5 [list [$new getName]]
  }
  $new setSigType CLOCK
  if {[$old isDoNotTouch]} { $new setDoNotTouch 1 }
}

set resized 0
set buffered 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set pin [sta_pin [$driver getInst] [[$driver getMTerm] getName]]
  if {$pin eq "" || ![sta::is_clock $pin]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]] : [continue]}}]
  if {[worst_slew [concat $pin $loads]] <= $slew_aim} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
  if {[regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> family size]} {
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    while {[worst_slew [concat $pin $loads]] > $slew_aim && $size < 16} {
      set size [expr {$size * 2}]
      replace_cell $cell ${family}_$size
      incr resized
    }
    $inst setDoNotTouch $touch
  }
  if {[worst_slew [concat $pin $loads]] <= $slew_aim} continue
  # A wire to one load gets a buffer half way. A wire to several is left,
  # because one buffer would drive the same wires to them.
  if {[llength $loads] != 1} {
    puts [format "clock slew: %s at the size limit, %d loads, worst %.3f ns, not mended" [$inst getName] \
      [llength $loads] [worst_slew [concat $pin $loads]]]
    continue
  }
  set box [$inst getBBox]
  set x [expr {[$box xCenter] / 2.0}]
  set y [expr {[$box yCenter] / 2.0}]
  set count 0
  set lx 0.0
  set ly 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set lbox [[$iterm getInst] getBBox]
    set lx [expr {$lx + [$lbox xCenter]}]
    set ly [expr {$ly + [$lbox yCenter]}]
    incr count
  }
  set x [expr {($x + $lx / $count / 2.0) / $dbu}]
  set y [expr {($y + $ly / $count / 2.0) / $dbu}]
  set touch [$net isDoNotTouch]
  set inst_touch [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  set name clk_slew_[incr buffered]
  set added [insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -location [list $x $y] \
    -buffer_name $name -net_name ${name}_x]
  set_dont_touch $added
  $net setDoNotTouch $touch
  $inst setDoNotTouch $inst_touch
  # the buffer's output net, whose name the tool numbers
  like_net [[[$block findInst [get_full_name $added]] findITerm X] getNet] $net
  puts [format "clock slew: %s behind %s, %d loads, at %.1f %.1f" $name [$inst getName] $count $x $y]
}
puts "clock slew on extracted wires: $resized cells sized up, $buffered buffers"

# the top's register taps, in the first session
set taps {}
if {$::env(ECO_CLOCK)} {
  foreach net [$block getNets] {
    # aclk is divided from clk in the chip and timed as synchronous to it:
    # its one tap is balanced to the same target
    foreach pattern {clk_top_tap_*_x clk_gate_tap_*_x aclk_trunk_tap_x} {
      if {[string match $pattern [$net getName]]} { lappend taps $net }
    }
  }
  if {[llength $taps]} {
    set all {}
    set tap_sinks {}
    foreach net $taps {
      set sinks [tree_registers $net]
      if {![llength $sinks]} continue
      lappend tap_sinks [list $net $sinks]
      lappend all {*}$sinks
    }
    # the partitions' registers: the arrival at each partition's clock pin
    # and the mean insertion behind it from the partition's own view
    set handle [open $::env(PARTITION_INSERTION)]
    set text [read $handle]
    if {![regexp -line {^mean ([0-9.]+)$} $text -> insertion] || ![regexp -line {^max ([0-9.]+)$} $text -> insertion_max]} {
      error "no mean and max insertion in $::env(PARTITION_INSERTION)"
    }
    close $handle
    set partition_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == desync_part" *] -filter "name == clk"]
    if {[llength $partition_pins] != 4} { error "found [llength $partition_pins] partition clock pins" }
    set target [expr {[mean_arrival $partition_pins] + $insertion}]
    # no register behind a tap later than the partitions' latest
    set ceiling [expr {[max_arrival $partition_pins] + $insertion_max}]
    puts [format "clock taps: %d taps, %d registers, mean arrival %.3f ns; partitions' registers %.3f ns\
      (clock pins %.3f, insertion %.3f), latest %.3f ns" [llength $tap_sinks] [llength $all] [mean_arrival $all] \
      $target [mean_arrival $partition_pins] $insertion $ceiling]
    set added 0
    set ::balance_index 0
    foreach entry $tap_sinks {
      lassign $entry net sinks
      set before [mean_arrival $sinks]
      if {$before >= $target - $tap_tolerance} continue
      # A tap whose registers spread wide is left: a cell ahead of it moves
      # its late registers with its early ones, and the late ones of a
      # gated tree there came 0.3 ns after the partitions' latest.
      set early [lindex [lsort -real [lmap pin $sinks {arrival $pin}]] 0]
      if {[max_arrival $sinks] - $early > $::env(CLOCK_ECO_TAP_SPREAD)} {
        puts [format "  %-30s %3d registers %.3f to %.3f ns, left" [$net getName] [llength $sinks] $early [max_arrival $sinks]]
        continue
      }
      set tap [[$net getFirstOutput] getInst]
      set input [[$tap findITerm A] getNet]
      set touch [$input isDoNotTouch]
      set tap_touch [$tap isDoNotTouch]
      $input setDoNotTouch 0
      $tap setDoNotTouch 0
      set count [balance_pin [sta_pin $tap A] $sinks $target clk_tap_delay $ceiling]
      $input setDoNotTouch $touch
      $tap setDoNotTouch $tap_touch
      # the nets between the new cells and the tap keep the trunk's rule
      set chain [[$tap findITerm A] getNet]
      while {$chain ne $input} {
        like_net $chain $input
        set chain [[[[$chain getFirstOutput] getInst] findITerm A] getNet]
      }
      incr added $count
      puts [format "  %-30s %3d registers %.3f -> %.3f ns, %d cells" [$net getName] [llength $sinks] $before [mean_arrival $sinks] $count]
    }
    puts "clock taps: $added delay cells"
  }
}
