source scripts/handoff_sdc/read_level.tcl
set sdc $folder/${level}_$mode.sdc
set failures {}

# text
# every command must be a plain constraint, so that any timer reads the file without the flow or the
# sign-off installation
set handle [open $sdc]
set text [read $handle]
close $handle
set commands [split [regsub -all {\\\n} $text " "] \n]
set foreign {}
foreach command $commands {
  set command [string trim $command]
  if {$command eq "" || [string match #* $command]} continue
  # names in braces are taken as they stand, so a register named with a dollar sign is no variable
  set bare [regsub -all {\{[^{}]*\}} $command {}]
  if {![regexp {^(create_\w+|set_\w+|current_design|group_path)\s} $command]
      || [regexp {\$|::|(^|[\s\[;])(source|proc|if|for|foreach|info|at_mean_arrival|mean_clock_arrival)(\s|$)} $bare]} {
    lappend foreign $command
  }
}
if {[llength $foreign]} {
  lappend failures "[llength $foreign] commands that are no plain constraint, the first: [string range [lindex $foreign 0] 0 119]"
}

# reading
# a plain session: the sign-off helper is not loaded, and a source in the file stops the read
rename source ::included_source
proc source {args} {
  error "the constraints source [lindex $args end]"
}
if {[catch {read_sdc $sdc} message]} {
  lappend failures "the read stopped: $message"
} else {
  read_parasitics

  # the constraints as read back, against the written file
  write_sdc -no_timestamp -digits 3 $checks/${mode}_read.sdc
  set handle [open $checks/${mode}_read.sdc]
  set again [read $handle]
  close $handle
  set written [lsearch -all -inline -not -regexp [split $text \n] {^#}]
  set read [lsearch -all -inline -not -regexp [split $again \n] {^#}]
  set differing [llength [lmap line $written {if {$line in $read} continue; set line}]]
  incr differing [llength [lmap line $read {if {$line in $written} continue; set line}]]
  if {$differing} {
    lappend failures "$differing lines differ between the file and the constraints as read back ($checks/${mode}_read.sdc)"
  }

  # slack against the session that wrote the file
  set figures [timing_figures]
  write_lines $checks/${mode}_read.txt $figures
  set handle [open $checks/${mode}_written.txt]
  set expected [split [string trimright [read $handle] \n] \n]
  close $handle
  set changed {}
  foreach line $figures reference $expected {
    if {$line ne $reference} {
      lappend changed "$line (written: $reference)"
    }
  }
  if {[llength $changed]} {
    lappend failures "[llength $changed] slack figures differ from the writing session, the first: [lindex $changed 0]"
  }
  foreach line [lsearch -all -inline $figures {worst *}] {
    puts $line
  }
}

if {[llength $failures]} {
  puts "hand-off constraints $sdc FAILED:\n  [join $failures "\n  "]"
  exit 1
}
puts "hand-off constraints $sdc read back in a plain session with the same constraints and slack"
