source flow/scripts/stage.tcl

read_views SS
read_db $out/5_route.odb
set block [ord::get_db_block]

# final checks of the database
check_placement -verbose
global_connect
fail_on_unconnected_supply
if {![design_is_routed]} {
  utl::error FLW 71 "$level has unrouted nets"
}

# hand-off views
# the netlist leaves out fill, decap and taps, which have no function
write_db $out/6_final.odb
write_def $out/6_final.def
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $out/6_final.v
