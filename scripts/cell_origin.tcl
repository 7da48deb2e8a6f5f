# Instances of one stage's database, each with the stage that first placed
# it, carried over from the table of the stage before (PREVIOUS). Those of
# that table that are gone are written as removed.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(STAGE)

# table of the stage before
set first [dict create]
set before [dict create]
if {$::env(PREVIOUS) ne ""} {
  set handle [open $::env(PREVIOUS)]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name master kind signals area first_stage state
    if {$state eq "removed"} continue
    dict set first $name $first_stage
    dict set before $name [list $master $kind $signals $area]
  }
  close $handle
}

proc master_facts {master} {
  global master_table dbu
  set name [$master getName]
  if {![info exists master_table($name)]} {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { incr signals }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set master_table($name) [list [$master getType] $signals [format %.4f $area]]
  }
  return $master_table($name)
}

# present instances
set out [open $::env(TABLE) w]
puts $out [join {name master kind signals area_um2 first_stage state master_before} \t]
set present [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [master_facts [$inst getMaster]] kind signals area
  dict set present $name 1
  if {[dict exists $first $name]} {
    set first_stage [dict get $first $name]
    set earlier [lindex [dict get $before $name] 0]
    if {$earlier eq $master} {
      set earlier -
    } else {
      incr resized
    }
  } else {
    set first_stage $stage
    set earlier -
    incr added
  }
  puts $out [join [list $name $master $kind $signals $area $first_stage placed $earlier] \t]
}

# instances of the stage before that are gone
set removed 0
dict for {name earlier} $before {
  if {[dict exists $present $name]} continue
  lassign $earlier master kind signals area
  puts $out [join [list $name $master $kind $signals $area [dict get $first $name] removed -] \t]
  incr removed
}
close $out
puts "cell origin $stage: [dict size $present] instances, $added added, $removed removed, $resized changed master"

# signal connectivity, for tracing paths on this database
if {$::env(PINS) ne ""} {
  set out [open $::env(PINS) w]
  puts $out [join {kind owner pin direction net} \t]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      puts $out [join [list pin [$inst getName] [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType] [$net getName]] \t]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $out [join [list port [$bterm getName] [$bterm getName] [$bterm getIoType] [$net getName]] \t]
  }
  close $out
}
