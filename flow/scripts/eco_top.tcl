# ECO stage of the top: the reset ports' input buffers in the fastest threshold
# Neither ECO changes the top's netlist, so the ECO top is the base top's
# routed database. In flat timing across the levels, the reset ports'
# budget counts from the mean clock arrival of every flop, and ECO 2's
# routed patch puts sca_stats_eco's flops 22 to 26 ps later than the base's
# (more coupling on its clock nets, as far as the run record ECO revision
# traced it), which moves that mean about 5 ps later: the bound from
# core_rst_n to its synchronizer, +2.6 ps in the base revision, read
# -2.2 ps. The buffers between each reset port and the first register that
# it reaches therefore take their SLVT twin, which has the same outline and
# pins, so that placement and wires stay as they are. Nothing else changes.

source [file join [file dirname [info script]] setup.tcl]

set base $::env(ECO_TOP_BASE)
read_db $base/final.odb

# Swap the buffers and inverters from a port up to the first other cell
proc swap_from_port {port_name} {
  set bterm [[block] findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco_top: no port $port_name"
  }
  set swapped 0
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB)[^_]*_ASAP7_75t_(L|R|SL)$} $master -> kind vt]} {
        puts "eco_top: $port_name reaches [$inst getName] ($master)"
        continue
      }
      if {$vt ne "SL"} {
        regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin
        set twin_master [[ord::get_db] findMaster $twin]
        if {$twin_master eq "NULL"} {
          error "eco_top: no master $twin for [$inst getName]"
        }
        $inst swapMaster $twin_master
        puts "eco_top: [$inst getName] from $master to $twin"
        incr swapped
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $swapped
}

set swapped 0
foreach port {core_rst_n enc_rst_n} {
  incr swapped [swap_from_port $port]
}
puts "eco_top: $swapped reset input buffers swapped to SLVT"

# Launch two lane inputs later
# ECO 1's route of every signal net of the lane gives u_lane2's view a hold
# time of 89 ps at in_data[29] and in_data[62], and the forward registers
# that drive them through one inverter met it by -3.7 ps at FF in the ECO
# top's sign-off of 2f74683. Their RVT twins have the same outline and pins
# and a later clock-to-output, so placement and wires stay as they are.
set slowed 0
foreach inst [[block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {$name ni {{u_forward/lane_data[269]$_DFF_P_} {u_forward/lane_data[302]$_DFF_P_}}} continue
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} twin
  set twin_master [[ord::get_db] findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "eco_top: no master $twin for $name"
  }
  $inst swapMaster $twin_master
  puts "eco_top: $name from $master to $twin"
  incr slowed
}
if {$slowed != 2} {
  error "eco_top: found $slowed of the 2 forward registers to slow"
}

write_db $build/final.odb.tmp
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v
file rename -force $build/final.odb.tmp $build/final.odb
