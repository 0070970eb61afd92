# bank block in the east, pins facing the bank writer
# the block is centred on the core, and its rows follow the m4 tracks, so that every bank pin lies on a track
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  if {![regexp $bank_pattern [string map {\\ {}} [$inst getName]] -> group piece]} {
    utl::error FLW 20 "bank [$inst getName] has no group and piece"
  }
  lappend banks [list [expr {8 * $group + $piece}] $inst]
}
set master [$db findMaster $bank_master]
set bank_width [expr {[$master getWidth] / 1000.0}]
set bank_height [expr {[$master getHeight] / 1000.0}]
set column_pitch [expr {ceil(($bank_width + $bank_channel) / 0.054) * 0.054}]
# the rows spread over the core's height, since every wire between the bank writer and the banks of the
# further columns or the egress reader crosses the banks, which block m1 to m4, and m6 alone overflowed
# over a packed block (r30); the gaps between rows carry those wires on m2 and m4
set row_pitch [expr {floor(($core_top - $core_bottom) / $bank_rows / 0.048) * 0.048}]
set bank_columns [expr {([llength $banks] + $bank_rows - 1) / $bank_rows}]
set block_left [expr {$core_left + floor(($core_right - $egress_room - $bank_columns * $column_pitch - $core_left) / 0.054) * 0.054}]
set block_top [expr {round(($core_top + $core_bottom + $bank_rows * $row_pitch) / 2 / 0.048) * 0.048}]
# each bank sits in the middle of its row, since the lowest row at the core's edge had no gap below
# it and the wires of the two lowest rows overflowed in the one gap above each (r37)
set row_offset [expr {floor(($row_pitch - $bank_height) / 2 / 0.048) * 0.048}]
foreach entry [lsort -integer -index 0 $banks] {
  lassign $entry index inst
  set group [expr {$index / 8}]
  set piece [expr {$index % 8}]
  set column [expr {$piece % 4}]
  set row [expr {2 * $group + $piece / 4}]
  set x [expr {$block_left + $column * $column_pitch + ($column_pitch - $bank_width)}]
  set x [expr {$core_left + round(($x - $core_left) / 0.054) * 0.054}]
  set y [expr {$block_top - ($row + 1) * $row_pitch + $row_offset}]
  place_fixed $inst $x $y
}
utl::info FLW 21 "[llength $banks] banks in $bank_columns columns of $bank_rows from x $block_left um"

# room for the late change beside the bank writer
# placement there is held to half density, so the change to the bank-write path can land next to it
set room [odb::dbBlockage_create $block [micron [expr {$block_left - $late_change_room}]] \
  [micron [expr {$block_top - $bank_rows * $row_pitch}]] [micron $block_left] [micron $block_top]]
$room setMaxDensity 50.0
