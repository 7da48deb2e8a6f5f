# The wire estimates of the tree and routing stages on the model that the
# extraction takes (flow/parasitics.tcl): vias at the technology LEF's
# resistance in place of the platform's tenth of it, and each corner's wire
# capacitance scaled for its role (1.12 slow, 0.88 fast). The platform's
# per-layer figures are read back from the timer and kept otherwise.
source [file dirname [info script]]/parasitics.tcl

proc estimate_rc_by_corner {tech_lef} {
  # cut resistances in ohm from the LEF (flow/parasitics.tcl), into the
  # timer's kohm below
  set vias [lef_cut_resistances $tech_lef]
  set tech [ord::get_db_tech]
  foreach corner [sta::corners] {
    set name [$corner name]
    set scale [dict get $::cap_scale [corner_role $name]]
    sta::with_output_to_variable table { report_layer_rc -corner $name }
    set layers 0
    foreach line [split $table \n] {
      if {[regexp {^\s*(Metal\d|TopMetal\d)\s*\|\s*([0-9.eE+-]+)\s*\|\s*([0-9.eE+-]+)\s*$} $line -> layer r c]} {
        set_layer_rc -corner $name -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
        incr layers
      }
    }
    if {$layers < 5} { error "read the wire figures of $layers layers from report_layer_rc at $name" }
    dict for {via ohms} $vias {
      if {[$tech findLayer $via] eq "NULL" || ![string match *Via* $via]} continue
      set_layer_rc -corner $name -via $via -resistance [expr {$ohms / 1000.0}]
    }
    puts "estimates at $name: wire capacitance x$scale on $layers layers, vias from the technology LEF"
  }
}
estimate_rc_by_corner $::env(TECH_LEF)
