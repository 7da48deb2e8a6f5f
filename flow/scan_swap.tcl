# Every register becomes its scan twin. The scan input takes the functional
# data until the chains are stitched, so the function does not change.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} continue
  set name [$inst getName]
  set nets {}
  foreach term {D CLK RESET_B Q} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} { [$twin findITerm $term] connect $net }
  }
  [$twin findITerm SCD] connect [dict get $nets D]
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"
