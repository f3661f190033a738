# Flat timing across the levels

set project [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner [string toupper $::env(FLAT_CORNER)]
set output $::env(FLAT_OUTPUT)
set max_unannotated $::env(FLAT_MAX_UNANNOTATED)
set without_spef [expr {[info exists ::env(MEASURE_WITHOUT_SPEF)] && $::env(MEASURE_WITHOUT_SPEF) eq "1"}]
set run "$mode [string tolower $corner]"
set partitions {sca_hash_lane sca_stats}
set macros {fakeregfile_64x64 fakeram7_64x28}

proc fail {message} {
  puts "flat $::run: FAIL $message"
  exit 1
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  set path $::env($variable)
  if {![file isfile $path] || [file size $path] == 0} {
    fail "missing input $path ($variable)"
  }
  return $path
}

# Tell whether a listed driver has a load
# A name that is no pin (a port) counts as loaded.
proc drives_a_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 1
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {$other ne $pin && [get_property $other direction] eq "input"} {
      return 1
    }
  }
  return 0
}

if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
file mkdir $output
set commit unknown
catch {set commit [exec git -C $project describe --always --dirty]}
puts "flat $run: $top at commit $commit"

# Read the cells of one corner
suppress_msg 1212
foreach vt {L R SL} {
  foreach lib [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                 OA_${vt}VT_${corner}_nldm_211120.lib.gz SEQ_${vt}VT_${corner}_nldm_220123.lib \
                 SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}

# Read the typical-only macros
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read every level as a module
# The partitions' timing views are never read, so each copy links to its own
# netlist and is timed cell by cell.
if {$top eq "inhassoro_sca"} {
  set levels [concat $partitions inhassoro_sca]
} else {
  set levels [list $top]
}
foreach level $levels {
  set netlist [input_file NETLIST_$level]
  puts "flat $run: reading $level from $netlist"
  read_verilog $netlist
}

# Link the top
# A physical-only cell (tap, filler, decap) has no Liberty view and becomes an
# empty box. Any other missing module is a broken netlist.
puts "flat $run: linking $top"
sta::redirect_string_begin
set linked [link_design $top]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {!$linked} {
  fail "link_design $top failed"
}
foreach {line module} [regexp -all -inline {module (\S+) not found} $messages] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    fail "module $module is not defined by any netlist or Liberty file"
  }
}
foreach level $partitions {
  foreach instance [get_cells -quiet -filter "ref_name == $level" *] {
    if {[[$instance cell] is_leaf]} {
      fail "[get_full_name $instance] is a leaf cell, not the netlist of $level"
    }
  }
}
set instances {}
foreach instance [get_cells -quiet *] {
  if {[get_property $instance ref_name] in $partitions} {
    lappend instances [get_full_name $instance]
  }
}
puts "flat $run: partition copies: [expr {[llength $instances] ? [join [lsort $instances] {, }] : {none}}]"
if {$top eq "inhassoro_sca" && [llength $instances] != 5} {
  fail "the top holds [llength $instances] partition copies instead of 5"
}

# Read the parasitics of every level
if {$without_spef} {
  puts "flat $run: no parasitics read (MEASURE_WITHOUT_SPEF=1), so no figure of this run is a sign-off figure"
  set parasitics none
} else {
  set parasitics spef
  set spef [input_file SPEF_$top]
  puts "flat $run: reading $spef"
  read_spef $spef
  foreach instance $instances {
    set level [get_property [get_cells $instance] ref_name]
    set spef [input_file SPEF_$level]
    puts "flat $run: reading $spef into $instance"
    read_spef -path $instance $spef
  }

  # Count loaded nets without parasitics
  # Dummy clock loads and unused outputs drive no load and are not counted.
  # The report lists drivers indented by one space, and under a partly
  # annotated driver its missing loads by two.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "report_parasitic_annotation gave no count"
  }
  set unannotated 0
  set partly 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      continue
    }
    if {![regexp {^ (\S.*)$} $line -> name]} continue
    if {$partly eq "" && ![drives_a_load $name]} continue
    incr unannotated
    if {$unannotated <= 10} {
      puts "flat $run: unannotated $name"
    }
  }
  puts "flat $run: $unannotated loaded nets without parasitics ($listed drivers listed, $partial partly annotated)"
  if {$unannotated > $max_unannotated} {
    fail "$unannotated loaded nets have no parasitics, more than $max_unannotated"
  }
}

# Read the top's constraints of the mode
# The budgets count from the mean clock arrival, which needs the tree flag set
# before the file is read. The partitions' port budgets are left out, because
# their ports are internal nets here.
set sdc $project/constraints/$top.$mode.sdc
if {![file isfile $sdc]} {
  fail "missing constraints $sdc"
}
set ::clock_tree_built 1
puts "flat $run: reading $sdc"
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[regexp {not found|no valid objects} $messages]} {
  fail "$sdc names an object that does not exist"
}
set_propagated_clock [all_clocks]

# Pass the clock through every clock gate in scan shift
# With scan_en held at 1 on a gate's test enable, OpenSTA passes no clock
# edge through the gate and the flops behind it go untimed. A gate passes
# the clock whatever its enable, so the test enable is held at 0 here and
# the enable is left as data. The flops' own scan enables keep the value 1,
# and the warning that each test enable's case differs from scan_en is
# expected.
if {$mode eq "shift"} {
  suppress_msg 1521
  set gates 0
  foreach cell [get_cells -hierarchical -quiet *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      set_case_analysis 0 [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
      incr gates
    }
  }
  puts "flat $run: test enable held at 0 on $gates clock gates"
  if {$gates == 0} {
    fail "no clock gate found in a design that gates its clocks"
  }
}

# Derate every typical-only macro
# The top's file names only its own macro, so the lane's register files get
# the same 10% here.
foreach macro $macros {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Time the design
puts "flat $run: timing"
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {![string is double -strict $worst] || abs($worst) > 1.0 || ![string is double -strict $total]} {
    fail "no $check slack to report ($worst)"
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui $total]
  set verdict [expr {$worst >= 0 ? "PASS" : "MISS"}]
  lappend figures [format "%s_wns_ps %.1f %s" $check $worst $verdict]
  lappend figures [format "%s_tns_ps %.1f" $check $total]
}

# Write the worst paths
set paths_file $output/paths_${mode}_[string tolower $corner].txt
puts "flat $run: writing $paths_file"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
set handle [open $paths_file]
set paths [read $handle]
close $handle
if {![regexp {slack \((MET|VIOLATED)\)} $paths]} {
  fail "no path in $paths_file"
}

# Count unconstrained endpoints
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set messages [sta::redirect_string_end]
if {[string trim $messages] eq ""} {
  set unconstrained 0
} elseif {![regexp {(\d+) unconstrained endpoint} $messages -> unconstrained]} {
  puts -nonewline $messages
  fail "check_setup gave no count of unconstrained endpoints"
}
lappend figures [format "unconstrained_endpoints %d %s" $unconstrained [expr {$unconstrained == 0 ? "PASS" : "MISS"}]]
if {$unconstrained > 0} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set listing [sta::redirect_string_end]
  set shown 0
  foreach line [split $listing \n] {
    if {[string trim $line] eq "" || [incr shown] > 10} continue
    puts "flat $run: unconstrained [string trim $line]"
  }
}
lappend figures "parasitics $parasitics"

# Measure the clock tree in functional mode
if {$mode eq "func"} {
  source [file join $project scripts clock_tree.tcl]
  report_clock_figures $instances $output/clock_tree_[string tolower $corner].txt
}

# Write the figures
set summary_file $output/flat_${mode}_[string tolower $corner].txt
set handle [open $summary_file w]
puts $handle "run: make flat-timing, $top, mode $mode, corner [string tolower $corner], commit $commit, parasitics $parasitics"
foreach figure $figures {
  puts "flat $run: $figure"
  puts $handle "$run $figure"
}
if {$without_spef} {
  puts $handle "note: no parasitics were read, so these figures are no sign-off figures"
}
close $handle
puts "flat $run: wrote $summary_file"

# Fail on an endpoint that no constraint reaches
if {$unconstrained > 0} {
  fail "$unconstrained endpoints are unconstrained"
}
