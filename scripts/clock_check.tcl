source scripts/flat_load.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set extracted [load_flat $corner $mode]
set tag ${mode}_[lindex [split $corner _] 0]
if {!$extracted} { puts "clock figures: ESTIMATES without parasitics" }

# the limit on clock-path slew, as the SDC sets it
set sdc [open $::flat_sdc]
set limit ""
regexp {set_max_transition -clock_path ([0-9.]+)} [read $sdc] -> limit
close $sdc
if {$limit eq ""} { error "$::flat_sdc sets no set_max_transition -clock_path" }


# insertion and skew over each clock's registers, both levels
foreach clock [get_clocks *] {
  set name [get_property $clock name]
  set arrivals {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {![is_sink $pin]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} continue
  set arrivals [lsort -real $arrivals]
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]
  puts [format "%s: %d registers, arrival %.3f to %.3f ns" $name [llength $arrivals] $first $last]
  puts [format "FIGURE insertion_%s_%s_ns %.3f" $name $tag $last]
  puts [format "FIGURE skew_%s_%s_ns %.3f" $name $tag [expr {$last - $first}]]
  set span($name) [list $first $last]
}

# aclk is divided from clk in the chip and timed as synchronous to it, so
# its registers are balanced to the clk registers.
if {[info exists span(clk)] && [info exists span(aclk)]} {
  set first [expr {min([lindex $span(clk) 0], [lindex $span(aclk) 0])}]
  set last [expr {max([lindex $span(clk) 1], [lindex $span(aclk) 1])}]
  puts [format "FIGURE skew_clk_aclk_%s_ns %.3f" $tag [expr {$last - $first}]]
}

# Slew at every pin of the clock network, tree cells included. The pin
# property is_clock marks the sinks alone.
set worst 0.0
set worst_pin ""
set over 0
set checked 0
set boundary 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property [get_property $pin instance] is_hierarchical]} {
    incr boundary
    continue
  }
  if {![sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  incr checked
  if {$slew > $limit} { incr over }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {!$checked} { error "no clock network pins found" }
puts "partition boundary pins left out, timed at the cells on either side: $boundary"
puts [format "clock pins: %d, worst slew %.3f ns at %s, limit %s" $checked $worst $worst_pin $limit]
puts [format "FIGURE clock_slew_over_limit_%s_pins %d" $tag $over]

# No capture flop of a 512x64 may be clocked ahead of its SRAM. Repair can
# put buffers between them, so loads are followed through buffers.
proc capture_flops {pin} {
  set flops {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return {} }
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set inst [get_property $load instance]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin ne ""} {
      if {[get_property $load lib_pin_name] eq "D"} { lappend flops $clock_pin }
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $inst ref_name]]} {
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        lappend flops {*}[capture_flops $output]
      }
    }
  }
  return $flops
}

set early 0
set captures 0
foreach macro [get_cells -hierarchical * -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] {
  set name [get_full_name $macro]
  set macro_clock [get_property [get_pins $name/A_CLK] arrival_max_rise]
  foreach output [get_pins $name/A_DOUT*] {
    foreach clock_pin [capture_flops $output] {
      incr captures
      if {[get_property $clock_pin arrival_max_rise] < $macro_clock} {
        incr early
        if {$early <= 5} {
          puts [format "clocked ahead of %s: %s" $name [get_full_name $clock_pin]]
        }
      }
    }
  }
}
if {!$captures} { error "no capture flops of a 512x64 found" }
puts "512x64 capture flops: $captures"
puts [format "FIGURE capture_ahead_of_sram_%s_flops %d" $tag $early]
