source [file dirname [info script]]/padding.tcl

# clock trunk rule, for the tree builder
create_ndr -name clock_trunk \
  -width {Metal4 0.42 Metal5 0.42} \
  -spacing {Metal4 0.42 Metal5 0.42}
