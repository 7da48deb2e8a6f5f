set block [ord::get_db_block]
source $flow_dir/clock_procs.tcl

# Port budgets count from the mean clock arrival at the registers, which the
# constraints can only find once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# A clock port whose tree starts with more leaf buffers than the fanout
# limit of 8 drives them through buffers of eight at most, grouped west to
# east: the tree builder hung ref_clk's nine leaf buffers on the port itself
# once its registers lay together at the corner.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      lappend loads [list [[$iterm getBBox] xCenter] [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]]
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
      set pins [lmap load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $load 1}]
      set_dont_touch [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name clk_port_drive \
        -net_name clk_port_drive]
    }
    puts "clock port [$bterm getName]: [llength $loads] loads behind $groups buffers"
  }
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
