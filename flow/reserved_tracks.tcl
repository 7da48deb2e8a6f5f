set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Every fifth Metal5 track from the die origin is kept empty for the chip's
# feedthroughs. A partition lies on a 2.1 um grid at the top, so its own
# blocked tracks continue the top's.
set metal5 [$tech findLayer Metal5]
set track_pitch 0.42
set reserved_pitch [expr {5 * $track_pitch}]
set half_width [expr {[$metal5 getWidth] / 2}]
set die [$block getDieArea]
set count [expr {int([$die dy] / ($reserved_pitch * $dbu))}]
for {set i 0} {$i <= $count} {incr i} {
  set y [expr {round($i * $reserved_pitch * $dbu)}]
  set low [expr {max($y - $half_width, [$die yMin])}]
  set high [expr {min($y + $half_width, [$die yMax])}]
  odb::dbObstruction_create $block $metal5 [$die xMin] $low [$die xMax] $high
}
puts "reserved Metal5 tracks: [expr {$count + 1}]"
