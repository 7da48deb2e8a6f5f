set block [ord::get_db_block]

# scan ports of each clock domain, lowest bit first, west to east
set chain_ports [dict get {
  desync_part {clk {0 23}}
  desync_top {clk {96 111} aclk {112 113} ref_clk {114 114}}
} [$block getName]]
set chain_limit 400
set chain_plan 380

# A chain that ends on a synchronizer's first stage puts a crossing on a
# scan output, so such a flop is moved off the end of its chain.
set ::scan_first_stages [list {*u_sync_*.stage\[0\]*} {*u_reset_*.stage\[0\]*}]

proc is_first_stage {inst} {
  foreach pattern $::scan_first_stages {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { return 1 }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_single_input {master} {
  regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)} [$master getName]
}

proc is_buffer {master} {
  regexp {^sg13g2_(buf|clkbuf|dlygate)} [$master getName]
}

# clock domain: the input port reached back through buffers and clock gates
proc clock_root {net} {
  set start $net
  while {![info exists ::scan_root_of($net)]} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set ::scan_root_of($net) [[lindex $ports 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ::scan_root_of($net) ""
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_*lgcp* [$master getName]]} {
      set input [$inst findITerm CLK]
    } elseif {[is_single_input $master]} {
      set input [$inst findITerm A]
    } else {
      set ::scan_root_of($net) "[$inst getName]"
      break
    }
    set next [$input getNet]
    if {$next eq "NULL"} {
      set ::scan_root_of($net) ""
      break
    }
    set net $next
  }
  set ::scan_root_of($start) $::scan_root_of($net)
  return $::scan_root_of($net)
}

# Remove the cells that drove a net that is now unloaded, back to the tie.
proc prune {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads} return
    set driver [driver_of $net]
    set next NULL
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[is_single_input $master]} {
        set next [[$inst findITerm A] getNet]
      } elseif {![string match sg13g2_tie* [$master getName]]} {
        return
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

proc flop_location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops by domain
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_en net not found" }
array set flops {}
set stray {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set domain [expr {$clock eq "NULL" ? "" : [clock_root $clock]}]
  if {![dict exists $chain_ports $domain]} {
    lappend stray "[$inst getName] ($domain)"
    continue
  }
  lappend flops($domain) [list $inst {*}[flop_location $inst]]
}
if {[llength $stray]} {
  error "scan flops outside the scan clocks: [llength $stray], first [lrange $stray 0 4]"
}

# enable on every scan flop, through scan_en or its buffers
set enable_fixed 0
foreach domain [array names flops] {
  foreach flop $flops($domain) {
    set term [[lindex $flop 0] findITerm SCE]
    set net [$term getNet]
    if {$net ne "NULL" && [clock_root $net] eq "scan_en"} continue
    if {$net ne "NULL"} { $term disconnect }
    $term connect $scan_enable
    incr enable_fixed
  }
}
puts "scan enables reconnected: $enable_fixed"

# Each chain is a column of flops of equal count, west to east in port
# order. It runs up and down lanes about 20 um wide, an even number of them,
# so that both ends lie at the south edge beside the scan ports.
set lane_width [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set report {}
set chain_wire 0
dict for {domain bits} $chain_ports {
  lassign $bits first last
  set chains [expr {$last - $first + 1}]
  if {![info exists flops($domain)]} { error "no scan flops on $domain" }
  set members [lsort -integer -index 1 $flops($domain)]
  set total [llength $members]
  set length [expr {($total + $chains - 1) / $chains}]
  if {$length > $chain_limit} {
    error "$domain: $total flops need chains of $length, over $chain_limit"
  }
  if {$length > $chain_plan} {
    puts "warning: $domain chains of $length flops leave no room for ECO flops"
  }

  for {set chain 0} {$chain < $chains} {incr chain} {
    set low [expr {$chain * $total / $chains}]
    set high [expr {($chain + 1) * $total / $chains - 1}]
    set column [lrange $members $low $high]
    set span [expr {[lindex $column end 1] - [lindex $column 0 1]}]
    set lanes [expr {2 * max(1, round($span / (2.0 * $lane_width)))}]
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set members_of_lane [lrange $column [expr {$lane * [llength $column] / $lanes}] \
        [expr {($lane + 1) * [llength $column] / $lanes - 1}]]
      set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
      lappend order {*}[lsort -integer $direction -index 2 $members_of_lane]
    }
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
      incr chain_wire [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
    }
    set order [lmap flop $order { lindex $flop 0 }]

    if {[is_first_stage [lindex $order end]]} {
      for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
        if {![is_first_stage [lindex $order $k]]} {
          set order [linsert [lreplace $order $k $k] end [lindex $order $k]]
          break
        }
      }
    }

    # scan input: the port, or the output of its input buffer
    set bit [expr {$first + $chain}]
    set port [$block findBTerm "scan_in\[$bit\]"]
    if {$port eq "NULL"} { error "port scan_in\[$bit\] not found" }
    set source [$port getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [$port getName]]
      $port connect $source
    }
    set loads [$source getITerms]
    if {[llength $loads] == 1 && [is_buffer [[[lindex $loads 0] getInst] getMaster]]} {
      set buffer [[lindex $loads 0] getInst]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { set source [$iterm getNet] }
      }
    }

    foreach inst $order {
      set term [$inst findITerm SCD]
      if {[$term getNet] ne "NULL"} { $term disconnect }
      $term connect $source
      set output [$inst findITerm Q]
      set source [$output getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_q_[$inst getName]"]
        $output connect $source
      }
    }

    # scan output: feed its buffer from the chain, or join the port to the last flop
    set port [$block findBTerm "scan_out\[$bit\]"]
    if {$port eq "NULL"} { error "port scan_out\[$bit\] not found" }
    set sink [$port getNet]
    set driver [expr {$sink eq "NULL" ? "" : [driver_of $sink]}]
    if {$driver ne "" && [is_buffer [[$driver getInst] getMaster]]} {
      set input [[$driver getInst] findITerm A]
      set old [$input getNet]
      $input disconnect
      $input connect $source
      if {$old ne "NULL"} { prune $old }
    } else {
      if {$driver ne ""} {
        $driver disconnect
        set stale [$driver getInst]
        if {[string match sg13g2_tie* [[$stale getMaster] getName]]} { odb::dbInst_destroy $stale }
      }
      if {$sink ne "NULL"} {
        $port disconnect
        odb::dbNet_destroy $sink
      }
      $port connect $source
    }

    lappend report [format "%-8s %4d %4d %s %s" $domain $bit [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

puts [format "scan chains: %d, flop to flop %.1f mm" [llength $report] \
  [expr {$chain_wire / 1000.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : $::env(BUILD_DIR)}]
set chain_file [open $results/scan_chains.txt w]
puts $chain_file "# domain bit flops first last"
foreach line $report { puts $chain_file $line }
close $chain_file

# Ports were buffered before the chains existed, so a scan port that reached
# no logic then has no buffer. Each gets one beside its pin.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set added 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  set terms [$net getITerms]
  if {[string match scan_in* $name]} {
    if {[llength $terms] == 1 && [is_buffer [[[lindex $terms 0] getInst] getMaster]]} continue
  } else {
    set driver [driver_of $net]
    if {$driver ne "" && [is_buffer [[$driver getInst] getMaster]] && [llength $terms] == 1} continue
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_port_buffer_$added"]
  set inner [odb::dbNet_create $block "scan_port_net_$added"]
  foreach iterm $terms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[string match scan_in* $name]} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  set pin [lindex [$port getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
puts "scan port buffers: $added"
global_connect
