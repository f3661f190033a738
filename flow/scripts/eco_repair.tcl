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
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_buffer_removal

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
set changed [changed_cells]
set locked {}
foreach inst [[block] getInsts] {
  if {[dict exists $changed [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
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
puts "eco: repair changed [dict size $changed] cells and moved $moved"

# Route the changed nets and those of the changed cells' neighbours
# As in the ECO stage, a base pin beside a changed cell gets no access point
# unless its net is routed again.
set dbu [[block] getDbUnitsPerMicron]
set bucket_size [expr {2 * $dbu}]
set buckets [dict create]
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bucket_size}]} {$x <= [$box xMax] / $bucket_size} {incr x} {
    dict lappend buckets $x,[expr {[$box yMin] / $bucket_size}] $inst
  }
}
set margin_x [expr {round(0.6 * $dbu)}]
set margin_y [expr {round(0.3 * $dbu)}]
set neighbours [dict create]
foreach name [dict keys $changed] {
  set box [[[block] findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $margin_x}]
  set x1 [expr {[$box xMax] + $margin_x}]
  set y0 [expr {[$box yMin] - $margin_y}]
  set y1 [expr {[$box yMax] + $margin_y}]
  for {set x [expr {$x0 / $bucket_size}]} {$x <= $x1 / $bucket_size} {incr x} {
    for {set y [expr {$y0 / $bucket_size - 1}]} {$y <= $y1 / $bucket_size} {incr y} {
      if {![dict exists $buckets $x,$y]} continue
      foreach other [dict get $buckets $x,$y] {
        set near [$other getBBox]
        if {[$near xMax] >= $x0 && [$near xMin] <= $x1 && [$near yMax] >= $y0 && [$near yMin] <= $y1} {
          dict set neighbours [$other getName] 1
        }
      }
    }
  }
}
puts "eco: [dict size $neighbours] cells within reach of the changed cells"
set rerouted 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  set redo [expr {![dict exists $start_nets [$net getName]] || [dict get $start_nets [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $changed $name] || ([dict exists $neighbours $name] && [$net getSigType] ne "CLOCK")} {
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
puts "eco: $rerouted nets routed again"

# Route in detail
# A pin that the router names in DRT-1231 frees the nets of every cell
# within 2 um of its own, and the route runs again, at most three times.
set violations_file $build/reports/route_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  set route_log $build/logs/14_eco_route_$attempt.log
  set command [list detailed_route -output_drc $violations_file -verbose 1 -droute_end_iter 30]
  if {![catch {tee -file $route_log $command} message]} break
  set handle [open $route_log]
  set pins [lsort -unique [lmap {match name} \
    [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]] {set name}]]
  close $handle
  if {$attempt == 3 || ![regexp {DRT-1231} $message] || ![llength $pins]} {
    error $message
  }
  set freed 0
  foreach pin $pins {
    set inst [[block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: the router names $pin, which is no pin of the block"
    }
    set box [$inst getBBox]
    set reach [expr {2 * $dbu}]
    foreach other [[block] getInsts] {
      set near [$other getBBox]
      if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach
          || [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  puts "eco: detailed route stopped with DRT-1231 on [llength $pins] pins, $freed nets freed and routed again"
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
