# A register on a gated clock becomes a register with an enable on the
# gate's own clock. The gate's latch holds its enable through the high
# phase, so the register loads at exactly the rising edges where that
# enable was set, and the proof then needs only one clock.
yosys write_rtlil gated.il
set source [open gated.il]
set lines [split [read $source] "\n"]
close $source

set result {}
set cell {}
set gated 0
foreach line $lines {
  if {[regexp {^\s*cell \$dff } $line]} {
    set cell [list $line]
    set gated 0
    continue
  }
  if {[llength $cell] == 0} {
    lappend result $line
    continue
  }
  if {[regexp {^(\s*)connect \\CLK \\(\S+)\.gated_clk$} $line -> indent prefix]} {
    set gate "$prefix.u_gate.u_cell"
    lappend cell "${indent}connect \\CLK \\$gate.CLK" "${indent}connect \\EN \\$gate.latch_input"
    set gated 1
    continue
  }
  lappend cell $line
  if {[regexp {^\s*end$} $line]} {
    if {$gated} {
      set header [regsub {cell \$dff } [lindex $cell 0] {cell $dffe }]
      set cell [linsert [lreplace $cell 0 0 $header] 1 "    parameter \\EN_POLARITY 1"]
    }
    lappend result {*}$cell
    set cell {}
  }
}

set target [open ungated.il w]
puts -nonewline $target [join $result "\n"]
close $target

yosys design -reset
yosys read_rtlil ungated.il
yosys select -assert-none t:\$dlatch %co* t:\$dff t:\$dffe %u %i
