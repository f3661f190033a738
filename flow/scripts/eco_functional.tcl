# Functional ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set base $::env(ECO_BASE)
set eco $::env(ECO_NAME)
set db [ord::get_db]

# Open the base's routed database
# The base's own ECO stage only swaps flavours, so the detailed route's
# parasitics still hold for it.
puts "load $base/14_eco.odb"
read_corners
read_db $base/14_eco.odb
set ::clock_tree_built 1
read_constraints
read_routed_spef $base/14_route.spef
report_corners "before eco"

# Record the base's cells and nets
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  return [lsort $pins]
}
set base_cells [dict create]
foreach inst [[block] getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set base_nets [dict create]
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    dict set base_nets [$net getName] [net_pins $net]
  }
}

# Start an incremental global route on the level's layers
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
foreach {layer adjustment} {M2 0.50 M3 0.35 M4 0.25 M5 0.20 M6 0.20} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Read the patch
set patch_cells {}
set patch_registers {}
set patch_pins {}
set patch_sinks {}
set patch_removed {}
set clock_peers [dict create]
set handle [open $::env(ECO_PATCH)]
foreach line [split [string trimright [read $handle] "\n"] "\n"] {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell { lappend patch_cells [lrange $fields 1 end] }
    register { lappend patch_registers [lrange $fields 1 end] }
    clock { dict set clock_peers [lindex $fields 1] [lrange $fields 2 end] }
    pin { lappend patch_pins [lrange $fields 1 end] }
    sink { lappend patch_sinks [lrange $fields 1 end] }
    remove { lappend patch_removed [lindex $fields 1] }
    default { error "eco: unknown patch line '$line'" }
  }
}
close $handle
puts "eco: patch of [llength $patch_cells] cells, [llength $patch_registers] registers,\
  [llength $patch_sinks] changed sinks, [llength $patch_removed] registers removed"

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# Net on an instance's pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Net of a patch source
# A base source lists every driver of an equal net, and the load takes the
# nearest of them once the new cells are placed.
set ties 0
set alternatives [dict create]
proc source_net {source} {
  global eco ties alternatives
  set kind [lindex $source 0]
  switch $kind {
    new {
      return [pin_net [find_inst [lindex $source 1]] [lindex $source 2]]
    }
    base {
      set nets {}
      foreach {name pin} [lrange $source 1 end] {
        lappend nets [pin_net [find_inst $name] $pin]
      }
      dict set alternatives [[lindex $nets 0] getName] [lmap net $nets {$net getName}]
      return [lindex $nets 0]
    }
    port {
      set bterm [[block] findBTerm [lindex $source 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no net on port [lindex $source 1]"
      }
      return [$bterm getNet]
    }
    const {
      set high [expr {[lindex $source 1] eq "1"}]
      set master [expr {$high ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $master] "${eco}_tie_[incr ties]"]
      return [pin_net $tie [expr {$high ? "H" : "L"}]]
    }
  }
  error "eco: unknown source $source"
}

# Create the new registers as scan flops
set scan_enable [[[block] findBTerm scan_en] getNet]
set new_registers {}
foreach register $patch_registers {
  lassign $register name master clock
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    error "eco: register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create [block] [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$inst findITerm SE] connect $scan_enable
  lappend new_registers [list $inst $clock]
}

# Create the copied cells, then wire their inputs
set new_cells {}
foreach cell $patch_cells {
  lassign $cell name master
  set found [$db findMaster $master]
  if {$found eq "NULL"} {
    error "eco: no master $master"
  }
  lappend new_cells [odb::dbInst_create [block] $found $name]
}
foreach item $patch_pins {
  set inst [find_inst [lindex $item 0]]
  [$inst findITerm [lindex $item 1]] connect [source_net [lrange $item 2 end]]
}

# Move the changed sinks to their new sources
set old_nets {}
foreach sink $patch_sinks {
  set net [source_net [lrange $sink 2 end]]
  if {[lindex $sink 0] eq "port"} {
    set bterm [[block] findBTerm [lindex $sink 1]]
    lappend old_nets [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
  } else {
    set iterm [[find_inst [lindex $sink 0]] findITerm [lindex $sink 1]]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
}

# The scan input pin or scan output port that a chain net reaches
# Hold repair put buffers and delay cells on the scan paths, so the search
# goes through them. The result is the pin or port and the net before it.
proc chain_next {net scan_out} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $scan_out} {
      return [list port $bterm $net]
    }
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list pin $iterm $net]
    } elseif {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [chain_next [$output getNet] $scan_out]
          if {[llength $next]} {
            lappend found $next
          }
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "eco: chain net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

set chain_lines [split [string trim [read [set handle [open $base/scan_chains.txt]]]] "\n"]
close $handle
set scan_out_ports [lmap line $chain_lines {lindex $line 1}]
proc chain_after {inst} {
  foreach scan_out $::scan_out_ports {
    set next [chain_next [pin_net $inst QN] $scan_out]
    if {[llength $next]} {
      return $next
    }
  }
  error "eco: the chain ends after [$inst getName]"
}

# Remove the dropped registers, closing the chain around them
foreach name $patch_removed {
  set inst [find_inst $name]
  set previous [[$inst findITerm SI] getNet]
  lassign [chain_after $inst] kind target link
  $target disconnect
  $target connect $previous
  lappend old_nets $link
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [$iterm getNet]
    }
  }
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    lappend old_nets $output
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Sweep the logic that drives nothing now
# Registers, clock gates, macros and the clock tree stay.
proc is_sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}
set swept 0
set pending $old_nets
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[[block] findNet [$net getName]] eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver ne ""} {
    if {![is_sweepable $driver]} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend pending [$iterm getNet]
      }
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        lappend pending [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    incr swept
  }
  odb::dbNet_destroy $net
}
foreach net $old_nets {
  if {[[block] findNet [$net getName]] ne "NULL" && [net_driver $net] eq "" && ![llength [$net getBTerms]]
      && [llength [$net getITerms]]} {
    error "eco: net [$net getName] keeps its loads and has no driver"
  }
}
puts "eco: [llength $new_cells] cells and [llength $new_registers] registers added,\
  [llength $patch_sinks] sinks moved, $swept cells swept"

# Place each new cell at the centre of what it connects to
# Cells that connect only to new cells take their place from those, over a
# few rounds.
set new_insts [concat $new_cells [lmap item $new_registers {lindex $item 0}]]
foreach inst [[block] getInsts] {
  if {[string match ${eco}_tie_* [$inst getName]]} {
    lappend new_insts $inst
  }
}
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set core [[block] getCoreArea]
proc place_new {} {
  global new_insts is_new core scan_enable
  set place [dict create]
  for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || $net eq $scan_enable} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          if {[dict exists $is_new [$other_inst getName]]} {
            if {![dict exists $place [$other_inst getName]]} continue
            lassign [dict get $place [$other_inst getName]] x y
          } else {
            lassign [$other_inst getLocation] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count} {
        dict set place [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
      }
    }
  }
  foreach inst $new_insts {
    if {![dict exists $place [$inst getName]]} {
      error "eco: [$inst getName] connects to nothing placed"
    }
    lassign [dict get $place [$inst getName]] x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
place_new

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Take each base source from the nearest of its equal nets
# Nets that the sweep removed are skipped.
set moved_loads 0
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $alternatives [$net getName]]} continue
    set best $net
    set best_distance [distance [net_driver $net] $inst]
    foreach name [dict get $alternatives [$net getName]] {
      set copy [[block] findNet $name]
      if {$copy eq "NULL" || [net_driver $copy] eq ""} continue
      set gap [distance [net_driver $copy] $inst]
      if {$gap < $best_distance} {
        set best $copy
        set best_distance $gap
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_loads
    }
  }
}
puts "eco: $moved_loads new loads moved to a nearer equal net"

# Place the new cells again on their nearer sources
place_new

# Hang each new register on the nearest leaf of its clock
foreach item $new_registers {
  lassign $item inst clock
  set best ""
  set best_distance 1e18
  set seen [dict create]
  foreach peer [dict get $clock_peers $clock] {
    set leaf [[[find_inst $peer] findITerm CLK] getNet]
    if {$leaf eq "NULL" || [dict exists $seen [$leaf getName]]} continue
    dict set seen [$leaf getName] 1
    set gap [distance [net_driver $leaf] $inst]
    if {$gap < $best_distance} {
      set best $leaf
      set best_distance $gap
    }
  }
  [$inst findITerm CLK] connect $best
  puts [format "eco: %s on clock leaf %s, %.1f um from its buffer" [$inst getName] [$best getName] \
          [expr {$best_distance / double([$db getDbuPerMicron])}]]
}

# Stitch each new register into the chain after its nearest scan flop
set scan_flops {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]]} {
    lappend scan_flops $inst
  }
}
foreach item $new_registers {
  set inst [lindex $item 0]
  set nearest ""
  set nearest_distance 1e18
  foreach flop $scan_flops {
    set gap [distance $flop $inst]
    if {$gap < $nearest_distance} {
      set nearest $flop
      set nearest_distance $gap
    }
  }
  lassign [chain_after $nearest] kind target link
  set output [pin_net $inst QN]
  $target disconnect
  $target connect $output
  [$inst findITerm SI] connect $link
  lappend scan_flops $inst
  puts "eco: [$inst getName] stitched after [$nearest getName]"
}

# Trace every chain and write the chain list
set chains_out [open $build/scan_chains.txt w]
foreach line $chain_lines {
  lassign $line scan_in scan_out clock length
  set net [[[block] findBTerm $scan_in] getNet]
  set count 0
  while {1} {
    set next [chain_next $net $scan_out]
    if {![llength $next]} {
      error "eco: chain $scan_in breaks after $count flops"
    }
    lassign $next kind target
    if {$kind eq "port"} break
    if {[incr count] > 100000} {
      error "eco: chain $scan_in does not end"
    }
    set net [pin_net [$target getInst] QN]
  }
  puts "eco: chain $scan_in -> $scan_out $count flops (base $length)"
  puts $chains_out "$scan_in $scan_out $clock $count"
}
close $chains_out

# Legalize the given cells with every other cell locked
# A new cell keeps one site clear on each side, to leave the base cells beside
# it their pin access points.
proc legalize {movable} {
  global base_cells
  set locked {}
  foreach inst [[block] getInsts] {
    if {[dict exists $movable [$inst getName]]} {
      if {![dict exists $base_cells [$inst getName]]} {
        dpl::set_padding_inst $inst 1 1
      }
      continue
    }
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
}
legalize $is_new
global_connect

# Cells that are new, resized or moved since the base
proc changed_cells {} {
  global base_cells
  set changed [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
      dict set changed $name new
      continue
    }
    lassign [dict get $base_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      dict set changed $name resized
    } elseif {$location ne [$inst getLocation]} {
      dict set changed $name moved
    }
  }
  return $changed
}

# Output pins on the nets of the new cells
proc touched_pins {} {
  set pins {}
  dict for {name kind} [changed_cells] {
    foreach iterm [[[block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend pins [sta::find_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"]
        }
      }
    }
  }
  return [lsort -unique $pins]
}
proc touched_slack {kind scene} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay $kind -scenes $scene -through [touched_pins] \
                      -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

# Repair slew, load and setup on the new cells' nets
# Every net is timed on the placement's estimate here. The base's endpoints
# keep their slack on it, so repair_timing takes up only the touched paths.
# It must not remove buffers: merging two nets while the incremental global
# route follows the edits stops it with GRT-0703.
set_dont_use $dont_use_cells
estimate_parasitics -placement
puts [format "eco: touched paths before repair: setup %.1f ps (SS), hold %.1f ps (FF)" \
        [touched_slack max ss] [touched_slack min ff]]
repair_design -slew_margin 20 -cap_margin 10
set setup_margin 25.0
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal
puts [format "eco: touched paths after setup repair: setup %.1f ps (SS)" [touched_slack max ss]]

# Repair again on the legal places
legalize [changed_cells]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal
legalize [changed_cells]
estimate_parasitics -placement
puts [format "eco: touched paths after the second setup repair: setup %.1f ps (SS)" [touched_slack max ss]]
free_hold_cells

# Delay the touched endpoints that miss the hold margin
# repair_timing would also take up the base's endpoints, which read a few ps
# worse on estimated wires than on their extracted ones.
set hold_margin 5.0
set delays 0
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -scenes ff -through [touched_pins] \
                      -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend pins [[$path_end path] pin]
  }
  if {![llength $pins]} break
  foreach pin $pins {
    incr delays
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
      -buffer_name ${eco}_hold_$delays -net_name ${eco}_hold_net_$delays
  }
}
puts "eco: $delays delay cells at touched endpoints"
legalize [changed_cells]
global_connect
puts [format "eco: touched paths after repair: setup %.1f ps (SS), hold %.1f ps (FF)" \
        [touched_slack max ss] [touched_slack min ff]]

# Stop before routing if only the placed patch is wanted
# A placed patch serves the equivalence and scan shift trials, which need no
# wires, in minutes instead of a detailed route.
if {[info exists ::env(ECO_PLACED_ONLY)]} {
  save_stage 14_eco_placed
  exit
}

# Find the base cells that abut a changed cell
# The detailed route keeps the wires of the other nets and finds access
# points only for pins that it must route, so a base pin beside a new cell
# had none when a later iteration ripped up its net, and the route stopped
# with DRT-1231 (four such pins in three attempts on sca_stats). The nets of
# these neighbours are therefore routed again with the changed ones.
set changed [changed_cells]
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
dict for {name kind} $changed {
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

# Route the nets whose pins changed or moved, and those of the neighbours
set rerouted 0
foreach net [[block] getNets] {
  if {[$net isSpecial]} continue
  set redo [expr {![dict exists $base_nets [$net getName]] || [dict get $base_nets [$net getName]] ne [net_pins $net]}]
  if {!$redo} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $changed $inst_name]
          || ([dict exists $neighbours $inst_name] && [$net getSigType] ne "CLOCK")} {
        set redo 1
        break
      }
    }
  }
  if {!$redo} continue
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt

# Route in detail
# A detailed route on a routed block can stop with DRT-1231 (a pin without an
# access point) on nets that the ECO did not touch. The router names the pins
# in its log alone, so each attempt is logged to a file of its own, and the
# nets of the named pins lose their wires before the route runs again.
# The names are those of the database, escaped brackets included.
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
    set split [string last / $pin]
    set inst [[block] findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL" || [$inst findITerm [string range $pin [expr {$split + 1}] end]] eq "NULL"} {
      error "eco: the router names $pin, which is no pin of the block"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr freed
  }
  puts "eco: detailed route stopped with DRT-1231 on [llength $pins] pins, $freed nets freed and routed again"
}
set handle [open $violations_file]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "eco: detailed route left $violations DRC violations"

# Count what changed against the base
set counts [dict create new 0 resized 0 moved 0]
set added_registers 0
dict for {name kind} [changed_cells] {
  dict incr counts $kind
  if {$kind eq "new" && [string match SDF* [[[[block] findInst $name] getMaster] getName]]} {
    incr added_registers
  }
}
set removed 0
set base_count 0
dict for {name value} $base_cells {
  if {[[block] findInst $name] eq "NULL"} {
    incr removed
  }
  if {![string match TAPCELL* [lindex $value 0]]} {
    incr base_count
  }
}
puts [format "eco: %d cells added (%d registers), %d removed, %d resized, %d moved of %d (%.2f%%), %d nets rerouted" \
        [dict get $counts new] $added_registers $removed [dict get $counts resized] [dict get $counts moved] \
        $base_count [expr {100.0 * [dict get $counts moved] / $base_count}] $rerouted]

save_stage 14_eco

# Time the saved database on its own extracted wires
extract_routed $build/14_eco.spef
report_corners "after eco"
report_checks -path_delay max -scenes ss -format end -group_path_count 5
report_checks -path_delay min -scenes ff -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -violators
