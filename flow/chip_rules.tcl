set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Pad by one site each side every master with six or more LEF pins, supply
# pins included, so that pin access stays clear next to dense cells.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    if {[llength [$master getMTerms]] >= 6} { lappend padded [$master getName] }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "padded masters: [llength $padded] $padded"

# clock trunk rule, for the tree builder
create_ndr -name clock_trunk \
  -width {Metal4 0.42 Metal5 0.42} \
  -spacing {Metal4 0.42 Metal5 0.42}
