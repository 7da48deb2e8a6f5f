source scripts/views.tcl

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "$build/final.odb"}]
set out $::env(CHECK_OUT)
set corner typ_1p20V_25C
set supply 1.20
set estimate [expr {[info exists ::env(ACTIVITY_ESTIMATE)] && $::env(ACTIVITY_ESTIMATE)}]
if {!$estimate && !([info exists ::env(ACTIVITY_VCD)] && [file exists $::env(ACTIVITY_VCD)])} {
  error "missing activity file [expr {[info exists ::env(ACTIVITY_VCD)] ? $::env(ACTIVITY_VCD) : {(ACTIVITY_VCD not set)}}]"
}
if {![file exists $database]} { error "missing database $database" }
read_views $corner [expr {$level eq "desync_top" ? $::env(PART_VIEWS) : ""}]
read_db $database
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
# The platform's RC script leaves every via at 0.002 ohm in the database;
# the grid's vias take the technology LEF's resistance, as the kit gives it.
source flow/parasitics.tcl
puts "cut layers given the technology LEF's resistance: [kit_cut_resistance $platform/lef/sg13g2_tech.lef]"
file mkdir $out

# power from the workload's activity, or a stated estimate
if {$estimate} {
  set_power_activity -global -activity 0.1 -duty 0.5
  set_power_activity -input -activity 0.1 -duty 0.5
  puts "power source: ESTIMATE, 0.1 transitions a cycle on every net, no workload activity"
} else {
  # The dump ends with every net unknown for the time after the sustained
  # window, which read whole would cut the data nets' activity by about a
  # quarter, so only the window that the run's log states is read.
  # The run's log lies beside the dump unless ACTIVITY_LOG names it.
  if {[info exists ::env(ACTIVITY_LOG)] && $::env(ACTIVITY_LOG) ne ""} {
    set log_file $::env(ACTIVITY_LOG)
  } else {
    set log_file [file join [file dirname $::env(ACTIVITY_VCD)] workload.log]
  }
  set handle [open $log_file]
  set text [read $handle]
  close $handle
  if {![regexp {activity dump from (\d+)} $text -> begin] || ![regexp {activity dump to (\d+)} $text -> end]} {
    error "no activity window in $log_file"
  }
  puts "activity window: $begin to $end ps"
  read_vcd -nets -scope $::env(ACTIVITY_SCOPE) -begin_time $begin -end_time $end $::env(ACTIVITY_VCD)
  sta::with_output_to_variable annotation { report_activity_annotation }
  set pins 0
  set annotated 0
  foreach line [split [string trim $annotation] \n] {
    if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} { error "unparsed annotation line: $line" }
    incr pins $count
    if {$source eq "vcd"} { set annotated $count }
  }
  if {!$pins} { error "no pins counted in the activity annotation" }
  puts "power source: workload activity $::env(ACTIVITY_VCD) under $::env(ACTIVITY_SCOPE), $annotated of $pins pins annotated"
  puts [format "FIGURE activity_annotated_pct %.1f" [expr {100.0 * $annotated / $pins}]]
}

# switching power from the extracted wires where the database is routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  puts "parasitics: extracted from $database"
} else {
  estimate_parasitics -placement
  puts "parasitics: ESTIMATE from placement of $database, for the switching power only"
}
report_power

# The chip lays horizontal TopMetal2 straps of each rail across the block
# every 100 um, VDD from 25 um and VSS from 75 um above the block's origin.
# The feed points are their crossings with the upright TopMetal1 straps of
# the same rail. A partition lies under the same straps, so they are shifted
# by its origin in the block (IR_ORIGIN_Y, in um).
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set die [$block getDieArea]
set feed_pitch 100.0
set origin_y [expr {[info exists ::env(IR_ORIGIN_Y)] ? $::env(IR_ORIGIN_Y) : 0.0}]
if {![string is double -strict $origin_y]} { error "no origin of the level in the block: IR_ORIGIN_Y '$origin_y'" }
foreach {rail start volts} [list VDD 25.0 $supply VSS 75.0 0.0] {
  set start [expr {fmod($start - $origin_y, $feed_pitch)}]
  if {$start < 0} { set start [expr {$start + $feed_pitch}] }
  set net [$block findNet $rail]
  if {$net eq "NULL"} { error "no supply net $rail" }
  set points {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDY] <= [$box getDX]} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set width [expr {[$box getDX] / double($dbu)}]
      for {set y $start} {$y * $dbu < [$die yMax]} {set y [expr {$y + $feed_pitch}]} {
        if {$y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
          lappend points [format "%.3f, %.3f, %.3f, %.2f" $x $y $width $volts]
        }
      }
    }
  }
  if {![llength $points]} { error "no TopMetal1 strap of $rail crosses the assumed TopMetal2 straps" }
  if {[info exists ::env(IR_ONE_FEED)]} {
    set points [lrange $points 0 0]
    puts "feed points cut to one, to see the check fail"
  }
  set sources [open $out/ir_$rail.vsrc w]
  puts $sources [join $points \n]
  close $sources
  puts [format "%s feed points: %d, on TopMetal2 straps at y = %.2f um and every %.0f um above" \
    $rail [llength $points] $start $feed_pitch]

  analyze_power_grid -net $rail -corner [sta::cmd_corner] -vsrc $out/ir_$rail.vsrc -voltage_file $out/ir_$rail.csv

  # worst pin against its rail
  set voltages [open $out/ir_$rail.csv]
  set worst 0.0
  set pins 0
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set value [lindex [split $line ,] end]
    if {![string is double -strict $value]} { error "unparsed line in $out/ir_$rail.csv: $line" }
    set worst [expr {max($worst, abs($volts - $value))}]
    incr pins
  }
  close $voltages
  if {!$pins} { error "no pin voltages for $rail" }
  puts [format "ir drop %s %s: %.3f%% of %.2f V%s" $level $rail [expr {100.0 * $worst / $supply}] $supply \
    [expr {$estimate ? ", ESTIMATE from an activity of 0.1" : ""}]]
  puts [format "FIGURE ir_drop_%s_pct %.3f" $rail [expr {100.0 * $worst / $supply}]]
  puts [format "FIGURE ir_drop_%s_mv %.2f" $rail [expr {1000.0 * $worst}]]
}
