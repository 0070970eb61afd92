# partitions in their column and beside it
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp "^$slice_pattern\$" $name -> k]} {
    place_fixed $inst $slice_x $slice_y($k)
  } elseif {$name eq $switch_name} {
    place_fixed $inst $switch_x $switch_y
  } else {
    utl::error FLW 24 "block $name has no place in the floorplan"
  }
  incr placed
}
utl::info FLW 25 "$placed partitions placed"
