# Parasitics of a routed database, by corner, on the model that sign-off
# extracts with.
#
# The platform's RC script sets every via to 0.002 ohm in the database, for
# its placement estimates, and the extraction then takes that figure for the
# vias of every routed net. The technology LEF gives 20 ohm a cut on Via1 to
# Via4, 22 on the contacts and 4 and 2.2 on the top vias, and sign-off
# extracts with the LEF's figures. Sign-off also times the slow corner with
# the maximum capacitance and the fast corner with the minimum, about 11%
# from nominal for this kit (the sign-off command's timing help); its
# parasitics of this design carry the capacitance scaled by 1.12 and 0.88
# and the resistance unscaled.

set cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]

# the cut layers' resistance in ohm as the technology LEF gives it, by layer
proc lef_cut_resistances {tech_lef} {
  set handle [open $tech_lef]
  set text [read $handle]
  close $handle
  set layer ""
  set cuts {}
  foreach line [split $text \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  return $cuts
}

# the cut layers' resistance into the database, for the extraction
proc kit_cut_resistance {tech_lef} {
  set tech [ord::get_db_tech]
  set set 0
  dict for {layer ohms} [lef_cut_resistances $tech_lef] {
    set db_layer [$tech findLayer $layer]
    if {$db_layer eq "NULL"} { error "cut layer $layer of $tech_lef is not in the database" }
    $db_layer setResistance $ohms
    incr set
  }
  if {$set < 6} { error "only $set cut layers with a resistance in $tech_lef" }
  return $set
}

# the corner's role: slow, typ or fast, from the name's first word
proc corner_role {corner} {
  set role [lindex [split $corner _] 0]
  if {![dict exists $::cap_scale $role]} { error "no capacitance scale for corner $corner" }
  return $role
}

# a copy of a SPEF with its capacitance unit scaled for a corner
proc write_corner_spef {spef role out} {
  set scale [dict get $::cap_scale $role]
  set source [open $spef]
  set target [open $out w]
  set done 0
  while {[gets $source line] >= 0} {
    if {!$done && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set done 1
    }
    puts $target $line
  }
  close $source
  close $target
  if {!$done} { error "no *C_UNIT line in $spef" }
}

# Extract once with the kit's cut resistances and write the nominal file,
# then a file a corner role beside it (BASE_slow.spef and so on).
proc extract_by_corner {rules tech_lef spef} {
  puts "cut layers given the technology LEF's resistance: [kit_cut_resistance $tech_lef]"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  set files [dict create]
  foreach role [dict keys $::cap_scale] {
    set out [file rootname $spef]_$role.spef
    write_corner_spef $spef $role $out
    dict set files $role $out
  }
  return $files
}

# read each loaded corner's file
proc read_corner_spefs {files} {
  foreach corner [sta::corners] {
    set name [$corner name]
    read_spef -corner $name [dict get $files [corner_role $name]]
  }
}
