# Hand-off timing of one mode and corner

source [file join [file dirname [info script]] setup.tcl]

set mode $::env(HANDOFF_MODE)
set corner [string toupper $::env(HANDOFF_CORNER)]
set output $::env(HANDOFF_OUTPUT)
set name ${mode}_[string tolower $corner]
file mkdir $output/timing

read_libraries $corner
read_db $build/final.odb
puts "handoff: reading $::env(HANDOFF_SPEF)"
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints on the built tree
# The port budgets count from the mean register arrival, so the tree flag is
# set before the file is read.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $project/constraints/$level.$mode.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {not found|no valid objects} $messages]} {
  error "handoff: $level.$mode.sdc names an object that does not exist"
}
set_propagated_clock [all_clocks]

# Write the mode's constraints once, as the slow session resolved them
if {$corner eq "SS"} {
  write_sdc -no_timestamp $output/$level.$mode.sdc
  puts "handoff: wrote $output/$level.$mode.sdc"
}

# Pass the clock through every clock gate in scan shift
# With scan_en held at 1 on a gate's test enable, OpenSTA passes no clock
# edge through the gate and the registers behind it go untimed. A gate
# passes the clock whatever its enable, so the reports hold the test enable
# at 0 and leave the enable as data. The written constraints keep scan_en
# alone, and the warning that each test enable's case differs from scan_en
# is expected.
if {$mode eq "shift"} {
  suppress_msg 1521
  set gates 0
  foreach cell [get_cells -hierarchical -quiet *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      set_case_analysis 0 [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
      incr gates
    }
  }
  puts "handoff: test enable held at 0 on $gates clock gates"
  if {$gates == 0} {
    error "handoff: no clock gate found in $level"
  }
}

# Count loaded nets without parasitics
# Tie cells and unused outputs drive no load and are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> driver]} continue
  set pin [get_pins -quiet $driver]
  if {$pin eq "" || [$pin net] eq "NULL"} continue
  foreach other [get_pins -quiet -of_objects [$pin net]] {
    if {$other ne $pin && [get_property $other direction] eq "input"} {
      incr unannotated
      break
    }
  }
}

# Count unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set messages [sta::redirect_string_end]
if {[string trim $messages] eq ""} {
  set unconstrained 0
} elseif {![regexp {(\d+) unconstrained endpoint} $messages -> unconstrained]} {
  error "handoff: check_setup gave no count of unconstrained endpoints"
}

# Write the worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $output/timing/${name}_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $output/timing/${name}_hold.rpt

# Write the summary
set handle [open $output/timing/$name.txt w]
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {![string is double -strict $worst] || abs($worst) > 1.0} {
    error "handoff: no $check path in $level $mode at $corner"
  }
  set line [format "%s %s %s %s wns_ps %.1f tns_ps %.1f violations %d" $level $mode [string tolower $corner] $check \
              [sta::time_sta_ui $worst] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
              [sta::endpoint_violation_count $side]]
  puts $handle $line
  puts "handoff: $line"
}
puts $handle "$level $mode [string tolower $corner] unannotated_loaded_nets $unannotated unconstrained_endpoints $unconstrained"
close $handle
