# Fill and final database

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
load_routed_stage 14_route

# Cut the rails under the macros
# pdngen leaves the M1 and M2 rails of the row under each macro's lower edge,
# which short to the macro's obstructions, so those rails are split at the
# macro's edges and their vias inside it are removed.
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set cut 0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach net_name {VDD VSS} {
    foreach swire [[[block] findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![overlaps $wire $x0 $y0 $x1 $y1]} continue
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          if {[[$via getBottomLayer] getName] in {M1 M2 M3}} {
            odb::dbSBox_destroy $wire
          }
          continue
        }
        set layer [$wire getTechLayer]
        if {[$layer getName] ni {M1 M2}} continue
        set type [$wire getWireShapeType]
        if {[$wire xMin] < $x0} {
          odb::dbSBox_create $swire $layer [$wire xMin] [$wire yMin] $x0 [$wire yMax] $type
        }
        if {[$wire xMax] > $x1} {
          odb::dbSBox_create $swire $layer $x1 [$wire yMin] [$wire xMax] [$wire yMax] $type
        }
        odb::dbSBox_destroy $wire
        incr cut
      }
    }
  }
}
puts "finish: $cut rails cut at macros"

# Fill every row
# Only plain fillers go in after routing, since decap cells placed now can
# break spacing to the routed wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# Tie every new cell to the supplies
global_connect

# Write the final database, DEF and netlist
# The DEF feeds the GDS stream, and the netlist leaves out fill and taps.
write_db $build/final.odb.tmp
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v
file rename -force $build/final.odb.tmp $build/final.odb
puts "saved $build/final.odb"

# Report placement and cells
set cells 0
set area 0.0
set fill 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    incr fill
  } elseif {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
puts [format "finish: %d cells, %.1f um2, %d fill cells" $cells $area $fill]
