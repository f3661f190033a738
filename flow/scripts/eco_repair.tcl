# Repair of a functional ECO on its routed wires

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# Open the ECO's routed database with its own extraction
# The ECO stage repairs on the placement estimate, which missed the detours
# of the routed patch: sca_stats read +25 ps there and -199 ps in sign-off.
# The repaired database goes to a folder of its own as 14_eco.odb, so that
# the level's own finish stage can take it from there.
set input $::env(ECO_REPAIR_INPUT)
puts "load $input/14_eco.odb"
read_corners
read_db $input/14_eco.odb
set ::clock_tree_built 1
read_constraints
read_routed_spef $input/14_eco.spef
report_corners "before repair"

# Record the cells and nets before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set start_cells [dict create]
foreach inst [[block] getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets [dict create]
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# Start an incremental global route on the level's layers
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach {layer adjustment} {M2 0.50 M3 0.35 M4 0.25 M5 0.20 M6 0.20} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Repair slew, load and setup on the routed parasitics
# Nets that the repair makes have no parasitics until the next extraction.
# Buffers stay, since merging two routed nets stops the incremental global
# route (GRT-0703).
set_dont_use $dont_use_cells
repair_design -slew_margin 20 -cap_margin 10
# The steps of this round are in eco_repair_STEPS.tcl
# Cells that a step moves without a change of master are named in
# moved_cells, so that they are legalized and their nets routed again.
set moved_cells [dict create]
set steps $::env(ECO_REPAIR_STEPS)
source [file join [file dirname [info script]] eco_repair_$steps.tcl]

# Legalize the changed cells with every other cell locked
proc changed_cells {} {
  global start_cells
  set changed [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      dict set changed $name new
    } elseif {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name resized
    }
  }
  return $changed
}
# A cell that only changed threshold keeps its place and wires. Every other
# changed cell is legalized with a free site on each side, so that no base
# pin beside it loses its access points.
proc vt_twin {before after} {
  regsub {_ASAP7_75t_(R|L|SL)$} $before {} before
  regsub {_ASAP7_75t_(R|L|SL)$} $after {} after
  return [expr {$before eq $after}]
}
proc placed_changes {changed} {
  global start_cells
  set placed [dict create]
  dict for {name kind} $changed {
    set inst [[block] findInst $name]
    if {$kind eq "resized"} {
      lassign [dict get $start_cells $name] master location
      if {[vt_twin $master [[$inst getMaster] getName]] && $location eq [$inst getLocation]} continue
    }
    dict set placed $name $kind
  }
  dict for {name kind} $::moved_cells {
    if {![dict exists $placed $name]} {
      dict set placed $name moved
    }
  }
  return $placed
}
set changed [changed_cells]
set placed [placed_changes $changed]
set locked {}
set padded {}
foreach inst [[block] getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    lappend padded $inst
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $padded {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
set changed [changed_cells]
set moved 0
dict for {name value} $start_cells {
  set inst [[block] findInst $name]
  if {$inst ne "NULL" && [lindex $value 1] ne [$inst getLocation]} {
    incr moved
  }
}
set placed [placed_changes $changed]
set in_place 0
dict for {name kind} $changed {
  if {![dict exists $placed $name]} {
    incr in_place
  }
}
puts "eco: repair changed [dict size $changed] cells ($in_place in place by threshold), moved [dict size $moved_cells] copied cells, and legalization moved [expr {$moved - [dict size $moved_cells]}] other cells"

# Give the changed nets new guides
set rerouted 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  set redo [expr {![dict exists $start_nets [$net getName]] || [dict get $start_nets [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $placed [[$iterm getInst] getName]]} {
      set redo 1
      break
    }
  }
  if {!$redo} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
puts "eco: $rerouted changed nets given new guides"

# Route in detail
# An incremental detailed route keeps the untouched wires and finds access
# points only for the pins that it routes. When a later iteration rips up
# an untouched net beside the repair, its pins have none, and the router
# stops with DRT-1231: on this partition in every incremental route after
# the ECO stage's, with neighbours routed again out to 0.6 um (9,476 nets)
# and with the nets within 2 um of a named pin freed. The first round
# (ECO_REPAIR_ROUTE=all) therefore routes every signal net again on its
# guides; a later round (changed) routes only the changed nets, and every
# signal net if the router stops with DRT-1231. Clock nets keep their
# wires, so that the tree's insertion stays as built.
proc free_signal_wires {} {
  set freed 0
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr freed
  }
  puts "eco: $freed signal nets routed again in detail"
}
set route_mode $::env(ECO_REPAIR_ROUTE)
if {$route_mode ni {all changed}} {
  error "eco: ECO_REPAIR_ROUTE is $route_mode, not all or changed"
}
if {$route_mode eq "all"} {
  free_signal_wires
}
set violations_file $build/reports/route_drc.rpt
set command [list detailed_route -output_drc $violations_file -verbose 1 -droute_end_iter 30]
if {[catch {tee -file $build/logs/14_eco_route.log $command} message]} {
  if {$route_mode eq "all" || ![regexp {DRT-1231} $message]} {
    error $message
  }
  puts "eco: detailed route stopped with DRT-1231"
  free_signal_wires
  tee -file $build/logs/14_eco_route_all.log $command
}
set handle [open $violations_file]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "eco: detailed route left $violations DRC violations"
save_stage 14_eco

# Time the repaired database on its own extracted wires
extract_routed $build/14_eco.spef
report_corners "after repair"

report_checks -path_delay max -scenes ss -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -violators
