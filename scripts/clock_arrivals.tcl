source scripts/flat_load.tcl

# The earliest and latest registers of clk across both levels, flat, with
# the clock path ahead of the earliest, so that the branch that sets the
# skew can be named. Sinks are those of make check-clock: macros and clock
# gates left out.
set count [expr {[info exists ::env(ARRIVAL_COUNT)] ? $::env(ARRIVAL_COUNT) : 10}]
load_flat $::env(CHECK_CORNER) $::env(CHECK_MODE)

set rows {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![is_sink $pin]} continue
  lappend rows [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
if {![llength $rows]} { error "no register of clk found" }
set rows [lsort -real -index 0 $rows]
puts [format "clk: %d registers, arrival %.3f to %.3f ns" [llength $rows] [lindex $rows 0 0] [lindex $rows end 0]]
foreach row [lrange $rows 0 [expr {$count - 1}]] { puts [format "early %.3f %s" {*}$row] }
foreach row [lrange $rows end-[expr {$count - 1}] end] { puts [format "late  %.3f %s" {*}$row] }
foreach step {0.01 0.02 0.05 0.1} {
  set limit [expr {[lindex $rows 0 0] + $step}]
  set below 0
  foreach row $rows { if {[lindex $row 0] < $limit} { incr below } }
  puts [format "registers within %.2f ns of the earliest: %d" $step $below]
}

# the clock path ahead of the earliest register, driver by driver
set pin [get_pins [lindex $rows 0 1]]
while {1} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} break
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} break
  set cell [get_property $driver instance]
  puts [format "path  %.3f %s (%s), net %s" [get_property $driver arrival_max_rise] [get_full_name $driver] \
    [get_property $cell ref_name] [get_full_name $net]]
  set next ""
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $input name] in {A CLK}} { set next $input }
  }
  if {$next eq ""} break
  set pin $next
}
