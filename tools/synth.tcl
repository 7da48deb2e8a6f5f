# words: top=NAME out=DIR sdc=FILE files=LIST [threads=N] [param=NAME=VALUE].. [blackbox=MODULE].. [lib=FILE]..
#        [effort=LEVEL] [goal=GOAL] [power=WEIGHT]
foreach word $argv {
  set key [lindex [split $word =] 0]
  set value [string range $word [expr {[string length $key] + 1}] end]
  lappend arg($key) $value
}
set top $arg(top)
set out $arg(out)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {[info exists arg(lib)]} {
  read_liberty {*}$arg(lib)
}
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  set view $platform/lib/${sram}_slow_1p08V_125C.lib
  if {![file exists $view]} { set view $kit/lib/${sram}_slow_1p08V_125C.lib }
  read_liberty $view
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Every register maps to sg13g2_dfrbpq_1, which the layout swaps for its scan
# twin after the floorplan. Clock gates come only from the wrappers.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*
              sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# sources
set sources {}
foreach list $arg(files) {
  set handle [open $list]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
  }
  close $handle
}
set options [list -top $top]
if {[info exists arg(param)]} {
  foreach value $arg(param) { lappend options -parameter $value }
}
if {[info exists arg(blackbox)]} {
  foreach module $arg(blackbox) { lappend options -blackbox $module }
}
read_rtl {*}$options {*}$sources

# registers as written, for the rtl check and the scan swap
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set threads 8
if {[info exists arg(threads)]} { set threads [lindex $arg(threads) 0] }
set_thread_count $threads

read_sdc -read_dir /opt/signoff [lindex $arg(sdc) 0]

# An always-enabled clock gate would be dropped without this.
set_dont_touch [get_cells -hierarchical *u_cell]

set build_options {}
foreach key {effort goal power} {
  if {[info exists arg($key)]} { lappend build_options -$key [lindex $arg($key) 0] }
}
synthesize -stages $out/stages {*}$build_options
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
