source flow/scripts/stage.tcl

read_views SS
read_verilog $out/1_synth.v
link_design $level
read_constraints constraints/${level}_func.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# each plain flop becomes the scan flop of the same drive under the same name, and shift enables them all
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 10 "$swapped flops replaced by scan flops"

# outline
set die_width [dict get $outline width]
set die_height [dict get $outline height]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# pins
foreach group $pin_groups {
  lassign $group edge from to patterns
  place_pin_row [ports_in_order {*}$patterns] $edge $from $to
}

# macros
source flow/scripts/macros_$level.tcl
check_macros

# routing reserved for the top
# a third of the m6 tracks, in bands of 28 tracks every 84, stays free for the top's buses and configuration ring
if {$reserve_m6} {
  set m6 [[$db getTech] findLayer M6]
  set track_pitch 0.064
  set period [expr {84 * $track_pitch}]
  for {set y 0.0} {$y < $die_height} {set y [expr {$y + $period}]} {
    set band_top [expr {min($y + 28 * $track_pitch, $die_height)}]
    odb::dbObstruction_create $block $m6 0 [micron $y] [micron $die_width] [micron $band_top]
  }
}

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $out/2_floorplan.odb
