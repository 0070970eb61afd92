# synthesis
set clock_period_ps 941
set hardened_blocks {demux_slice slot_switch}
set wrappers {clock_gate sram_64x21 sram_128x64 reset_synchronizer}
set block_views {}
foreach block $hardened_blocks {
  dict set block_views $block lef build/flow/$block/$block.lef
  foreach corner {SS TT FF} {
    dict set block_views $block $corner build/flow/$block/${block}_$corner.lib
  }
}

# floorplan
# ingress k faces slice k and egress k faces band k of the switch, so every station sits beside its partition
set outline [dict create width $top_width height $top_height]
set pin_groups {}
for {set k 0} {$k < 4} {incr k} {
  set span_low [expr {$slice_y($k) + $core_margin}]
  set span_high [expr {$slice_y($k) + $slice_height - $core_margin}]
  lappend pin_groups \
    [list west $span_low $span_high [list ingress${k}_valid ingress${k}_frame_start ingress${k}_multiframe_start ingress${k}_data*]] \
    [list east $span_low $span_high [list egress${k}_valid egress${k}_calendar_start egress${k}_data*]]
}
lappend pin_groups [list north $core_margin [expr {$top_width - $core_margin}] \
  {clk rst_n test_mode scan_en scan_in* scan_out* config_in_valid config_in_ready config_in_data* \
   config_out_valid config_out_ready config_out_data*}]
set target_utilization 0.60
set macro_halo 1.0
set macro_channel_limit 12.0
set reserve_m6 0

# partitions
# all four slices keep orientation R0, so their pins and budgets are the same in every placement
set slice_pattern {u_slice(\d)}
set switch_name u_switch

# placement
# scan port bits of this level's own chains
set scan_bits {40 41 42 43}
set top_routing_layer M7
# global routing only
set guard_layer M8
# setup and hold are repaired on global-route parasitics, as at the partitions: the top's route stage
# read setup -34.7 ps and hold -28.2 ps without it, and +27.0 ps and 0.0 ps with it, after 10 slew
# buffers, 1 resize and 59 hold buffers (r50 trial to global route on the partitions' r49 views)
set groute_repair 1
# detailed routing rounds
set droute_end_iter 24
set free_test_controls {scan_en test_mode}
set place_density 0.65

# power grid
# m9 straps come in pairs every 20 um, and the bumps of each rail sit on every other pair, 40 um apart
# m8 pairs every 8 um with ground 4 um above power put a strap of each rail under every bump row, since
# a bump that meets its m9 strap between m8 straps drives its whole current along that thin strap
# the kit wants 1 um between m8 or m9 straps this wide
set m7_pitch 10.0
set m8_pitch 8.0
set m8_offset 4.0
set m8_width 2.0
set m8_spacing 2.0
set m9_pitch 20.0
set m9_offset 5.0
set m9_width 2.0
set m9_spacing 1.0
set bump_pitch 40.0
