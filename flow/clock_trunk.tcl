set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

# Longest wire that one trunk buffer drives. Half the spacing of the
# partition clock pins keeps every stage of the branches the same length.
set trunk_span 420.0

# partition clock pins, west to east
set partition_pins {}
set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "desync_part"} continue
  set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  set pin [$inst findITerm clk]
  lappend partition_pins [list [expr {[[$pin getBBox] xCenter] / double($dbu)}] $pin]
}
set partition_pins [lsort -real -index 0 $partition_pins]
if {[llength $partition_pins] != 4} { error "expected four partition clock pins, found [llength $partition_pins]" }

# The clk trunk runs in the top row under the partitions and aclk in the
# row below it. The rise from the corner pins uses the rows west of the
# grant map.
set band_rows {}
set channel_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $band_top} continue
  if {[$box xMax] - [$box xMin] > [[$block getDieArea] dx] / 2} {
    lappend band_rows [$box yMin]
  } elseif {[$box xMin] < 25 * $dbu} {
    lappend channel_rows [list [$box yMin] [$box xMin]]
  }
}
set band_rows [lsort -integer -decreasing -unique $band_rows]
set channel_rows [lsort -integer -index 0 $channel_rows]
set row_y(clk) [expr {[lindex $band_rows 0] / double($dbu)}]
set row_y(aclk) [expr {[lindex $band_rows 1] / double($dbu)}]
set corner_x [expr {[lindex $channel_rows 0 1] / double($dbu)}]
set corner_y(clk) [expr {[lindex $channel_rows 0 0] / double($dbu)}]
set corner_y(aclk) [expr {[lindex $channel_rows 1 0] / double($dbu)}]

proc trunk_buffer {name x y input {master ""}} {
  global block dbu trunk_master
  if {$master eq ""} { set master $trunk_master }
  set site [expr {0.48 * $dbu}]
  set inst [odb::dbInst_create $block $master $name]
  set left [expr {round(($x * $dbu - [$master getWidth] / 2) / $site) * $site}]
  $inst setLocation [expr {int($left)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_x]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  $inst setDoNotTouch 1
  lappend ::trunk_buffers $inst
  return $output
}

# Buffers every span or less on the straight run from (x0) to (x1), the
# last one at x1. Returns the net driven by the last buffer.
proc trunk_run {prefix x0 x1 y input} {
  global trunk_span
  set stages [expr {max(1, int(ceil(abs($x1 - $x0) / $trunk_span - 1e-6)))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
    set net [trunk_buffer ${prefix}_$stage $x $y $net]
  }
  return $net
}

# Balanced split over a run of partition pins: each half gets its own
# branch from the middle of the run to the middle of the half, so that
# every leaf sees the same count of stages and the same length of wire.
proc trunk_split {prefix x y input pins leaves_name} {
  upvar 1 $leaves_name leaves
  if {[llength $pins] == 1} {
    set leaves([lindex $pins 0 0]) $input
    return
  }
  set half [expr {[llength $pins] / 2}]
  foreach side {west east} part [list [lrange $pins 0 $half-1] [lrange $pins $half end]] {
    set target [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
    set net [trunk_run ${prefix}_$side $x $target $y $input]
    trunk_split ${prefix}_$side $target $y $net $part leaves
  }
}

# clock sinks behind a net, through the clock gates
proc clock_gates_behind {net} {
  set gated {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set gclk [[$load getInst] findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
    lappend gated [$gclk getNet] {*}[clock_gates_behind [$gclk getNet]]
  }
  return $gated
}

set trunk_buffers {}
set tap_nets {}
set gated_nets {}
set pin_xs [lmap entry $partition_pins {lindex $entry 0}]
set middle [expr {([lindex $pin_xs 0] + [lindex $pin_xs end]) / 2.0}]

# clk: corner, rise, run east, H split to one tap a partition
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
$clock_net setSigType CLOCK
set net [trunk_buffer clk_trunk_corner [expr {$corner_x + 6}] $corner_y(clk) $clock_net]
set net [trunk_buffer clk_trunk_rise [expr {$corner_x + 6}] $row_y(clk) $net]
set net [trunk_run clk_trunk_run [expr {$corner_x + 6}] $middle $row_y(clk) $net]
trunk_split clk_trunk $middle $row_y(clk) $net $partition_pins clk_leaves
# The partitions' registers lie a partition's insertion behind their clock
# pins, so the top's own registers of each leaf hang behind a delay cell,
# and the partition pin on the leaf itself. The clock gates, whose registers
# lie a gated tree further on, take a buffer and no delay cell.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
foreach x $pin_xs {
  set index [lsearch $pin_xs $x]
  set part_tap($x) $clk_leaves($x)
  set leaf_input [[[[$clk_leaves($x) getFirstOutput] getInst] findITerm A] getNet]
  set net [trunk_buffer clk_trunk_delay_$index [expr {$x - 15}] $row_y(clk) $leaf_input $delay_master]
  set delayed($x) [trunk_buffer clk_trunk_delayed_$index [expr {$x - 30}] $row_y(clk) $net]
  set gate_input($x) [trunk_buffer clk_trunk_gates_$index [expr {$x + 15}] $row_y(clk) $leaf_input]
  set register_sinks($x) {}
  lappend tap_nets [$part_tap($x) getName]
}

# Clock gates hang on taps of their own beside each register tap, at most
# eight a tap, so that they are clocked a gated tree earlier than the
# registers. The tree builder does not start them early enough when they
# share the register tap.
set gate_count [dict create]
foreach sink $sinks {
  if {[[$sink getInst] findITerm GCLK] eq "NULL"} continue
  set x [expr {[[$sink getBBox] xCenter] / double($dbu)}]
  dict incr gate_count [lindex [lsort -real -index 1 [lmap px $pin_xs {list $px [expr {abs($px - $x)}]}]] 0 0]
}
foreach x $pin_xs {
  set gate_tap($x) {}
  if {![dict exists $gate_count $x]} continue
  set index [lsearch $pin_xs $x]
  for {set count 0} {$count < [dict get $gate_count $x]} {incr count 8} {
    set net [trunk_buffer clk_gate_tap_${index}_[expr {$count / 8}] [expr {$x + 15 * ($count / 8 + 1)}] $row_y(clk) $gate_input($x)]
    lappend gate_tap($x) $net
    lappend tap_nets [$net getName]
  }
}

# Every sink of the top moves to the tap of the partition nearest in x.
# The 512x64 SRAMs take their capture registers along to their own tap.
set sram_tap {}
foreach sink $sinks {
  set inst [$sink getInst]
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  set x [expr {[[$sink getBBox] xCenter] / double($dbu)}]
  set nearest [lindex [lsort -real -index 1 [lmap px $pin_xs {list $px [expr {abs($px - $x)}]}]] 0 0]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach flop [data_registers [$iterm getNet]] { dict set sram_tap [$flop getName] $nearest }
  }
}
set moved 0
foreach sink $sinks {
  if {[$sink isOutputSignal]} continue
  set inst [$sink getInst]
  set x [expr {[[$sink getBBox] xCenter] / double($dbu)}]
  set nearest [lindex [lsort -real -index 1 [lmap px $pin_xs {list $px [expr {abs($px - $x)}]}]] 0 0]
  if {[dict exists $sram_tap [$inst getName]]} { set nearest [dict get $sram_tap [$inst getName]] }
  $sink disconnect
  if {[[$inst getMaster] getName] eq "desync_part"} {
    $sink connect $part_tap($nearest)
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    set taps $gate_tap($nearest)
    $sink connect [lindex $taps [expr {[incr gates($nearest)] % [llength $taps]}]]
  } else {
    lappend register_sinks($nearest) [list [expr {[[$sink getBBox] xCenter] / double($dbu)}] $sink]
  }
  incr moved
}
# The top's registers of each leaf go to taps of at most 40, west to east,
# and the taps hang eight to a buffer behind the delay cell, so that the
# tree builder, which fills its clusters of 8 only in part, keeps the fanout
# of 8 at every level.
foreach x $pin_xs {
  set index [lsearch $pin_xs $x]
  set sorted [lsort -real -index 0 $register_sinks($x)]
  set groups [expr {max(1, int(ceil([llength $sorted] / 40.0)))}]
  set size [expr {int(ceil([llength $sorted] / double($groups)))}]
  set drivers [expr {int(ceil($groups / 8.0))}]
  if {$drivers > 8} { error "[llength $sorted] registers at the leaf at x $x need more than 64 taps" }
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set centre [expr {([lindex $members 0 0] + [lindex $members end 0]) / 2.0}]
    set driver [expr {$group / 8}]
    if {$group % 8 == 0} {
      set span [lrange $sorted [expr {$group * $size}] [expr {min($group + 8, $groups) * $size - 1}]]
      set middle_x [expr {([lindex $span 0 0] + [lindex $span end 0]) / 2.0}]
      set branch [trunk_buffer clk_top_branch_${index}_$driver $middle_x $row_y(clk) $delayed($x)]
    }
    set net [trunk_buffer clk_top_tap_${index}_$group $centre $row_y(clk) $branch]
    foreach member $members { [lindex $member 1] connect $net }
    lappend tap_nets [$net getName]
  }
}

lappend gated_nets {*}[lmap net [concat {*}[lmap net [concat {*}[lmap x $pin_xs {set gate_tap($x)}]] {clock_gates_behind $net}]] {$net getName}]
puts "clk trunk: [llength $trunk_buffers] buffers, $moved sinks on [llength $tap_nets] taps"

# aclk runs beside clk, and follows the path of the clk tap nearest its
# registers, so that both clocks see the same stages to their taps.
set aclk_net [[$block findBTerm aclk] getNet]
set sinks [$aclk_net getITerms]
set sum 0.0
foreach sink $sinks { set sum [expr {$sum + [[$sink getBBox] xCenter] / double($dbu)}] }
set centroid [expr {$sum / [llength $sinks]}]
set nearest [lindex [lsort -real -index 1 [lmap px $pin_xs {list $px [expr {abs($px - $centroid)}]}]] 0 0]
$aclk_net setSigType CLOCK
set count [llength $trunk_buffers]
set net [trunk_buffer aclk_trunk_corner [expr {$corner_x + 6}] $corner_y(aclk) $aclk_net]
set net [trunk_buffer aclk_trunk_rise [expr {$corner_x + 6}] $row_y(aclk) $net]
set net [trunk_run aclk_trunk_run [expr {$corner_x + 6}] $middle $row_y(aclk) $net]
set x $middle
set pins $partition_pins
while {[llength $pins] > 1} {
  set half [expr {[llength $pins] / 2}]
  set side [expr {$nearest < [lindex $pins $half 0] ? "west" : "east"}]
  set pins [expr {$side eq "west" ? [lrange $pins 0 $half-1] : [lrange $pins $half end]}]
  set target [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2.0}]
  set net [trunk_run aclk_trunk_${side}_[llength $pins] $x $target $row_y(aclk) $net]
  set x $target
}
# aclk's registers are balanced to the top's clk registers, which lie a
# delay cell and a partition leaf's tree behind the trunk.
set net [trunk_buffer aclk_trunk_delay_0 [expr {$x - 15}] $row_y(aclk) $net $delay_master]
set net [trunk_buffer aclk_trunk_delay_1 [expr {$x - 30}] $row_y(aclk) $net [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]]
set net [trunk_buffer aclk_trunk_tap [expr {$x - 45}] $row_y(aclk) $net]
set aclk_tap $net
foreach sink $sinks {
  if {[$sink isOutputSignal]} continue
  $sink disconnect
  $sink connect $aclk_tap
}
lappend tap_nets [$aclk_tap getName]
puts "aclk trunk: [expr {[llength $trunk_buffers] - $count}] buffers, [llength $sinks] sinks on its tap at x $nearest"

# trunk nets, from the corner pins to the taps, on Metal4 and Metal5 at
# double width and spacing
set ruled 0
foreach inst $trunk_buffers {
  set input [[$inst findITerm A] getNet]
  assign_ndr -ndr clock_trunk -net [$input getName]
  $input setDoNotTouch 1
  incr ruled
}
puts "clock trunk nets ruled: $ruled"
foreach inst $trunk_buffers {
  puts [format "  %-28s %8.1f %7.1f" [$inst getName] {*}[lmap c [$inst getLocation] {expr {$c / double($dbu)}}]]
}

# The stock step builds the trees on the taps, on the gated nets and on
# ref_clk alone. Without the list it would buffer the trunk again.
set clock_nets [concat $tap_nets $gated_nets [list [[[$block findBTerm ref_clk] getNet] getName]]]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_nets]]
puts "tree nets: [llength $tap_nets] taps, [llength $gated_nets] gated, ref_clk"
