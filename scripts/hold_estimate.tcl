source [file dirname [info script]]/views.tcl

set level $::env(LEVEL)
set stage $::env(STAGE)
set release $::env(RELEASE_DIR)
set out $::env(HOLD_OUT)
set sdc constraints/$level.func.sdc
set ::env(TECH_LEF) $platform/lef/sg13g2_tech.lef
file mkdir $out

# Port budgets in the constraints count from the mean clock arrival, which
# they find only with the tree in place.
set ::clock_tree_built 1

# the flow's estimate: both repaired corners, its stage database and wire model
if {$stage in {cts grt}} {
  set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
  define_corners slow fast
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach name $macros { read_lef [macro_view $name lef slow_1p08V_125C] }
  foreach {corner full} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$full.lib
    foreach name $macros { read_liberty -corner $corner [macro_view $name lib $full] }
  }
  # the top's flow reads release 2.0's partition views
  if {$level eq "desync_top"} {
    read_lef $release/desync_part/views/desync_part.lef
    read_liberty -corner slow $release/desync_part/views/desync_part_slow.lib
    read_liberty -corner fast $release/desync_part/views/desync_part_fast.lib
  }
  set database [dict get {cts 4_1_cts.odb grt 5_1_grt.odb} $stage]
  read_db $release/$level/orfs/results/ihp-sg13g2/$level/base/$database
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  source flow/rc_model.tcl
  if {$stage eq "cts"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
  set scene fast
} elseif {$stage eq "signoff"} {
  # sign-off: the final layout, its libraries and extracted parasitics at the fast corner
  set run $release/signoff/${level}_eco
  set corner fast_1p32V_m40C
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach name {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef [macro_view $name lef $corner]
  }
  if {$level eq "desync_top"} { read_lef $release/desync_part_eco/views/desync_part.lef }
  set script [open $run/timing/func/$corner/sta.tcl]
  regexp {set ::so::libs \[list ([^\]]*)\]} [read $script] -> libraries
  close $script
  foreach library $libraries {
    read_liberty [string map [list /work/rel21/build $release] $library]
  }
  read_def $run/layout/final.def
  read_spef $run/parasitics/$corner.spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set scene [sta::cmd_scene]
} else {
  error "unknown stage $stage"
}

# every hold end at the fast corner: slack, and the clock at both registers
set ends [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 -scenes $scene]
set table [open $out/${level}_$stage.tsv w]
puts $table "endpoint\tstartpoint\tslack_ns\tlaunch_clock_ns\tcapture_clock_ns\tcrpr_ns"
foreach end $ends {
  set pin [$end pin]
  set startpoint [get_property $end startpoint]
  set launch ""
  if {![$startpoint is_top_level_port]} {
    foreach clock_pin [get_pins -of_objects [$startpoint instance]] {
      if {[get_property $clock_pin is_register_clock]} {
        set launch [format %.4f [get_property $clock_pin arrival_min_rise]]
        break
      }
    }
  }
  set capture [$end target_clk_delay]
  set crpr [$end check_crpr]
  puts $table [join [list [string map {\\ {}} [get_full_name $pin]] [string map {\\ {}} [get_full_name $startpoint]] \
    [format %.4f [expr {[$end slack] * 1e9}]] $launch \
    [format %.4f [expr {$capture * 1e9}]] [format %.4f [expr {$crpr * 1e9}]]] \t]
}
close $table
puts "hold ends at $stage: [llength $ends]"
report_worst_slack -min -digits 4

# Hold buffers by name, with the ends that each one feeds on the final
# layout, so that ends reached by a buffer added after a stage can be told
# apart. The walk follows nets through combinational cells to the next
# register, clock gate, macro or port.
set block [ord::get_db_block]
set buffers [open $out/${level}_${stage}_hold_buffers.tsv w]
proc fed_ends {inst} {
  set ends {}
  set seen [dict create]
  set queue [list $inst]
  while {[llength $queue] && [dict size $seen] < 2000} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] { lappend ends [$bterm getName] }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        set master [$next getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(sdf|df|dl[hl]|slgcp|lgcp)} [$master getName]]} {
          lappend ends [string map {\\ {}} [$next getName]]/[[$load getMTerm] getName]
        } elseif {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [lsort -unique $ends]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue
  if {$stage eq "signoff"} {
    puts $buffers [join [list $name {*}[fed_ends $inst]] \t]
  } else {
    puts $buffers $name
  }
}
close $buffers
