# Partition timing view from the routed database

source [file join [file dirname [info script]] setup.tcl]

set corner [string toupper $::env(VIEW_CORNER)]
set view_dir $::env(VIEW_DIR)
read_libraries $corner
read_db $build/final.odb

# Read the constraints without input drivers, on the built tree
# write_timing_model would fold a driving cell on the clock port into every
# arc. Scan enable stays free, so that the view keeps its arcs for shift.
set ::sca_abstract 1
set ::sca_scan_free 1
set ::clock_tree_built 1
read_sdc $project/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
# An ECO revision's partition names its own extraction
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  read_spef $build/14_route.spef
}

# Write the mean insertion of the flops, for the top's tree
source [file join [file dirname [info script]] clock_report.tcl]
set scene [lindex [sta::scenes] 0]
set insertion [mean_flop_arrival $scene core_clk]
set handle [open $view_dir/${level}_clock_[string tolower $corner].txt w]
puts $handle [format "mean_flop_insertion_ps %.1f" $insertion]
close $handle
puts [format "views: mean flop insertion %.1f ps" $insertion]

# Write the view of this corner
set view $view_dir/${level}_[string tolower $corner].lib
write_timing_model -library_name ${level}_[string tolower $corner] $view

# Give the view the cells' slew limit at its pins
# write_timing_model writes no max_transition, so that without one neither
# the top's slew repair nor a slew check sees a limit at a partition's input
# (flat timing found 1,064 ps at a pin of sca_stats on the run of 7101084).
# The limit is the one of the standard cells, 320 ps.
set handle [open $view r]
set text [read $handle]
close $handle
if {![regsub {(\n\s*library\s*\([^)]*\)\s*\{[^\n]*\n)} "\n$text" \
        "\\1  default_max_transition : 320 ;\n" text]} {
  error "views: no library header in $view"
}
set handle [open $view w]
puts -nonewline $handle [string range $text 1 end]
close $handle
puts "wrote $view"

# Write the abstract once, with the slow view
# The top is placed with this routed abstract, so that its layout and its
# sign-off read the same pins and obstructions.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "views: wrote $view_dir/$level.lef"
}
