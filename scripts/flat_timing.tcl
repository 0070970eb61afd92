set corner $::env(CORNER)
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set out build/targets/flat/$stage/${mode}_$corner
if {$corner ni {SS FF} || $mode ni {func shift} || $stage ni {final placed}} {
  error "flat timing runs at CORNER SS or FF, in MODE func or shift, on STAGE final or placed"
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/scripts/kit.tcl
file mkdir $out
set failures {}

# sign-off run of each level, whose parasitics are read
# SIGNOFF_RUNS names a level's run folder where it is not build/signoff/LEVEL, as for the late change
set runs [expr {[info exists ::env(SIGNOFF_RUNS)] ? $::env(SIGNOFF_RUNS) : {}}]

# level instances
# the four slice instances share one slice netlist, and the slice parasitics are read once for each
set instances {u_slice0 demux_slice u_slice1 demux_slice u_slice2 demux_slice u_slice3 demux_slice u_switch slot_switch}
foreach level {dmx_top demux_slice slot_switch} {
  if {$stage eq "final"} {
    set run [expr {[dict exists $runs $level] ? [dict get $runs $level] : "build/signoff/$level"}]
    set netlist($level) build/flow/$level/6_final.v
    set parasitics($level) $run/parasitics/$corner.spef
  } else {
    set netlist($level) build/targets/placed/$level/$level.v
    set parasitics($level) build/targets/placed/$level/$level.spef
  }
  foreach file [list $netlist($level) $parasitics($level)] {
    if {![file exists $file]} {
      error "$file is missing"
    }
  }
}

# liberty
# a clock gate held open by a constant enable passes no rising edge, since the condition of its falling arc
# turns off the default arc, so the sequential views are read from copies without that condition
set seq_copies build/targets/liberty
file mkdir $seq_copies
set libs {}
foreach lib [concat $kit_libs($corner) $sram_libs] {
  if {[string match *_SEQ_* $lib]} {
    set copy $seq_copies/[file tail $lib]
    if {![file exists $copy] || [file mtime $copy] < [file mtime $lib]} {
      set handle [open $lib]
      set text [read $handle]
      close $handle
      set count [regsub -all {(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$count == 0} {
        error "$lib has no clock gate arc to open"
      }
      set handle [open $copy.part w]
      puts -nonewline $handle $text
      close $handle
      file rename -force $copy.part $copy
    }
    set lib $copy
  }
  lappend libs $lib
}
# the kit's timing groups on output pins are known and harmless, and would fill the log
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}

# netlists and parasitics
foreach level {dmx_top demux_slice slot_switch} {
  read_verilog $netlist($level)
}
link_design dmx_top

# extraction writes the divider as | where a flat layout has slashes in its names, and the reader must be told
proc read_parasitics {file args} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  read_spef {*}$args $file
  sta::set_path_divider /
}

foreach {instance level} $instances {
  read_parasitics $parasitics($level) -path $instance
}
read_parasitics $parasitics(dmx_top)

# constraints
# port budgets follow the tree once it is built, and on placed netlists the clocks stay ideal
set ::clock_tree_built [expr {$stage eq "final"}]
source constraints/dmx_top_$mode.sdc
# the port loads that the constraints set are timed wrongly until the top's parasitics are read again
read_parasitics $parasitics(dmx_top)
# the partitions' macros have typical views only, and the top's constraints name none of them
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x21 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x21 */fakeram7_128x64}]

# annotation
# a net that crosses into a partition is split between two parasitic files, so its driver shows loads of
# the other level as unannotated, and only drivers with loads on their own level without parasitics count
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $out/annotation.txt w]
puts -nonewline $handle $annotation
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_drivers]} {
  error "no counts in the parasitic annotation report"
}

proc level_of {name} {
  global instances
  set head [lindex [split $name /] 0]
  return [expr {[dict exists $instances $head] ? $head : "dmx_top"}]
}

# a driver that cannot be found is counted, since it cannot be shown to have no loads
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}]
}

set section full
set full {}
set partial {}
foreach line [split $annotation \n] {
  if {[string match "Found * partially *" $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "full"} {
      lappend full $driver
    } else {
      dict set partial $driver {}
    }
  } elseif {[regexp {^  (\S+)$} $line -> load]} {
    dict lappend partial $driver $load
  }
}
set unannotated [lmap driver $full {
  if {![has_loads $driver]} continue
  set driver
}]
set boundary 0
dict for {driver loads} $partial {
  if {[level_of $driver] in [lmap load $loads {level_of $load}]} {
    lappend unannotated $driver
  } else {
    incr boundary
  }
}
puts "parasitics: $unannotated_drivers drivers without any (unloaded ones pass), $partial_drivers partly annotated, of which $boundary only across a partition boundary"
puts "unannotated nets: [llength $unannotated][expr {[llength $unannotated] ? " ([join [lrange $unannotated 0 4] {, }])" : ""}]"
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] nets without parasitics"
}

# slack
# setup is judged at the slow corner only, hold at both
set sides [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]
foreach {check side} $sides {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $check $mode $corner $wns $tns]
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/$check.txt
  if {$wns < 0} {
    lappend failures [format "%s WNS %.1f ps" $check $wns]
  }
}

# clock arrivals
# every register of every level is timed through the top's tree here, so the arrivals of the partitions'
# registers come from this flat run and not from their timing views
if {$corner eq "SS" && $::clock_tree_built} {
  proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
  }

  set registers {}
  foreach pin [all_registers -clock_pins] {
    dict lappend registers [level_of [get_full_name $pin]] [arrival $pin]
  }
  set all_arrivals [concat {*}[dict values $registers]]
  if {![llength $all_arrivals]} {
    error "no register clock pin has an arrival"
  }

  # a port register pair is the register that launches into a partition port, or out of one, and the
  # register that captures on the other side, so the skew of each pair adds to the port budgets
  proc clock_pins {pins} {
    set found {}
    foreach pin $pins {
      if {[get_property $pin is_register_clock]} {
        lappend found $pin
      } elseif {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
        set clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
        lappend found {*}$clock
      }
    }
    return $found
  }

  set interfaces {}
  set unread {}
  foreach {instance level} $instances {
    foreach hierarchical [get_pins $instance/*] {
      set port [get_property $hierarchical lib_pin_name]
      if {$port in {clk scan_en test_mode}} continue
      set launch [clock_pins [get_fanin -to $hierarchical -startpoints_only -flat]]
      if {[get_property $hierarchical direction] eq "input"} {
        set side "$instance inputs"
        set inside [get_nets -quiet $instance/$port]
        if {$inside eq ""} {
          lappend unread $instance/$port
          continue
        }
        set loads [get_pins -quiet -of_objects $inside -filter "direction == input"]
      } else {
        set side "$instance outputs"
        set loads {}
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $hierarchical] -filter "direction == input"] {
          if {[level_of [get_full_name $pin]] eq "dmx_top" && ![get_property $pin is_hierarchical]} {
            lappend loads $pin
          }
        }
      }
      if {![llength $launch] || ![llength $loads]} continue
      set capture [clock_pins [get_fanout -from $loads -endpoints_only -flat]]
      foreach from $launch {
        foreach to $capture {
          set skew [expr {abs([arrival $from] - [arrival $to])}]
          if {![dict exists $interfaces $side] || $skew > [lindex [dict get $interfaces $side] 0]} {
            dict set interfaces $side [list $skew [get_full_name $from] [get_full_name $to]]
          }
        }
      }
    }
  }

  proc spread {times} {
    return [list registers [llength $times] min [format %.1f [tcl::mathfunc::min {*}$times]] \
      mean [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] max [format %.1f [tcl::mathfunc::max {*}$times]]]
  }

  package require json::write
  set levels {}
  dict for {name times} $registers {
    lappend levels $name [json::write object {*}[spread $times]]
  }
  set sides {}
  dict for {side worst} $interfaces {
    lassign $worst skew from to
    lappend sides [json::write object name [json::write string $side] skew [format %.1f $skew] \
      launch [json::write string $from] capture [json::write string $to]]
  }
  set handle [open $out/clock.json w]
  puts $handle [json::write object stage [json::write string $stage] mode [json::write string $mode] \
    corner [json::write string $corner] {*}[spread $all_arrivals] \
    levels [json::write object {*}$levels] interfaces [json::write array {*}$sides]]
  close $handle
  dict for {name times} $registers {
    puts [format "clock %s: %d registers, insertion %.1f to %.1f ps" $name [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  dict for {side worst} $interfaces {
    puts [format "clock skew %s: %.1f ps (%s to %s)" $side {*}$worst]
  }
  puts "partition inputs that nothing reads: [llength $unread][expr {[llength $unread] ? " ([join [lrange $unread 0 4] {, }])" : ""}]"
}

if {[llength $failures]} {
  puts "flat timing $mode $corner FAILED: [join $failures {; }]"
  exit 1
}
puts "flat timing $mode $corner met"
