# Pad by one site each side every master with six or more LEF pins, supply
# pins included, so that pin access stays clear next to dense cells. The
# padding is not kept in the database, so every legalizing step sets it again.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    if {[llength [$master getMTerms]] >= 6} { lappend padded [$master getName] }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "padded masters: [llength $padded]"
