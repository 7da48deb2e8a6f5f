set block [ord::get_db_block]

# Every SRAM is clocked ahead of the registers around it by the advance, so
# that its inputs meet their library hold time of about 0.33 ns at the fast
# corner without a delay cell on each pin. Each 512x64 also stays at least
# 0.2 ns ahead of its 64 capture registers, because its read leaves only
# 0.34 ns at the slow corner. The tree builder turns latency on these clock
# pins into skew.
set sram_advance [expr {[info exists ::env(SRAM_CLOCK_ADVANCE)] ? $::env(SRAM_CLOCK_ADVANCE) : 0.0}]
set sram_lead 0.2
set capture_latency [expr {max(0.0, $sram_lead - $sram_advance)}]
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
  if {$sram_advance > 0 && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set_clock_latency [expr {-$sram_advance}] [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/A_CLK]
  }
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach flop [data_registers [$iterm getNet]] {
      lappend pins [get_pins -quiet [string map {[ \\[ ] \\]} [$flop getName]]/CLK]
    }
  }
  if {[llength $pins] == 0} { error "no capture registers found at [$inst getName]" }
  if {$capture_latency > 0} { set_clock_latency $capture_latency $pins }
  incr captures [llength $pins]
  puts "capture registers of [$inst getName]: [llength $pins]"
}
puts "SRAMs clocked $sram_advance ns ahead of the registers, capture registers $capture_latency ns after them: $captures"
