set level $::env(LEVEL)
set out $::env(FLOW_OUT)
source flow/scripts/kit.tcl
source flow/scripts/common.tcl
source flow/outlines.tcl
source flow/$level.tcl
set_thread_count $::env(FLOW_THREADS)
set corner $::env(CORNER)

# one corner a session, so each view keeps its own clock-to-output
read_views $corner
read_db $out/4_place.odb
set timing_view 1
read_constraints constraints/${level}_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
