set level $::env(LEVEL)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/$level/4_place.odb"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/targets/placed/$level"}]
source flow/scripts/kit.tcl
source flow/scripts/common.tcl
source flow/outlines.tcl
source flow/$level.tcl

# netlist and placement estimate of one level
# until a level is routed, flat timing reads these in place of the final netlist and the extracted parasitics
read_views SS
read_db $database
file mkdir $out
write_verilog $out/$level.v
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out/$level.spef
