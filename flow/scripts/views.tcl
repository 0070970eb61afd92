source flow/scripts/stage.tcl
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)

# one corner a session, so each view keeps its own clock-to-output
read_views $corner
read_db $out/$stage.odb
set timing_view 1
set ::clock_tree_built 1
read_constraints constraints/${level}_func.sdc

# parasitics extracted from the final database, or estimated from placement when an earlier stage
# gives the top a start before the partition is routed
if {$stage eq "6_final"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# abstract, once
# the m6 bands that the partition keeps for the top are cut out of the abstract's m6 obstruction,
# so the top can cross the partition there
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef

  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set die [$block getDieArea]
  set width [expr {[$die xMax] / double($unit)}]

  # each band opens one wire spacing wider on both sides, which the partition's own wires keep clear,
  # so the top can use all of its tracks and not only those a spacing away from the obstruction
  set spacing [expr {round(0.032 * $unit)}]
  set open_rects {}
  set bottom 0
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band band_bottom band_top
    set band_bottom [expr {$band_bottom - $spacing}]
    set band_top [expr {$band_top + $spacing}]
    if {$band_bottom > $bottom} {
      lappend open_rects [format "     RECT  0 %.3f %.3f %.3f ;" [expr {$bottom / double($unit)}] $width [expr {$band_bottom / double($unit)}]]
    }
    set bottom $band_top
  }
  if {$bottom < [$die yMax]} {
    lappend open_rects [format "     RECT  0 %.3f %.3f %.3f ;" [expr {$bottom / double($unit)}] $width [expr {[$die yMax] / double($unit)}]]
  }
  set handle [open $out/$level.lef]
  set abstract [read $handle]
  close $handle
  if {![regsub {(\n    LAYER M6 ;\n)     RECT [^\n]*\n} $abstract "\\1[join $open_rects \n]\n" abstract]} {
    utl::error FLW 50 "the abstract of $level has no m6 obstruction to cut"
  }
  set handle [open $out/$level.lef w]
  puts -nonewline $handle $abstract
  close $handle
}
