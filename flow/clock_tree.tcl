set block [ord::get_db_block]

# Each 512x64 is clocked about 0.2 ns ahead of its 64 capture registers,
# because its read leaves only 0.34 ns at the slow corner. The tree builder
# turns this latency on the capture registers' clock pins into skew.
set sram_lead 0.2
set captures 0

# registers whose data pin a net reaches, through the buffers that placement
# repair put on the SRAM's outputs
proc data_registers {net} {
  set found {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set cell [$load getInst]
    set master [$cell getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential]} {
      if {[[$load getMTerm] getName] eq "D"} { lappend found $cell }
    } elseif {[regexp {^sg13g2_buf_} [$master getName]]} {
      lappend found {*}[data_registers [[$cell findITerm X] getNet]]
    }
  }
  return $found
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach flop [data_registers [$iterm getNet]] {
      lappend pins [get_pins -quiet [string map {[ \\[ ] \\]} [$flop getName]]/CLK]
    }
  }
  if {[llength $pins] == 0} { error "no capture registers found at [$inst getName]" }
  set_clock_latency $sram_lead $pins
  incr captures [llength $pins]
  puts "capture registers of [$inst getName]: [llength $pins]"
}
puts "capture registers clocked $sram_lead ns after their SRAM: $captures"
