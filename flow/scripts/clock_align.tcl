# Clock alignment across the levels on the routed top
#
# The top's tree is built on placement estimates, and its routed arrivals
# differ from them by up to 100 ps. On the sign-off run of 6ba6d33 the top's
# own flops spread from 396.5 to 607.0 ps at SS (210.4 ps of skew against
# 100, and 607 ps of insertion against 595), and the partitions' clock pins
# from 216.6 to 335.9 ps:
# - u_lane2's feed hung on the row channel's tree buffer behind a 150 um
#   wire, and u_lane0's on the port root's heavily loaded net, so their pins
#   came 109 and 55 ps after their targets, while u_lane1 and u_lane3 came
#   within 7 ps of theirs;
# - leaves behind delay buffers that the tree stage had put in front of
#   early-looking branches came out late (three buffers before three walker
#   leaves, 554 to 557 ps; two before each gate of the tree-write queue,
#   495 to 506 ps), and a leaf relayed 122 um back along its feed reached
#   607 ps;
# - the input strip's leaves came early (396.5 to 410 ps).
# The ECO stage's own alignment only delays early pins. This stage runs the
# ECO stage's route once more on its routed database and extraction, with an
# alignment that also brings late pins forward, so that every register of
# every level is clocked inside one window around the top flops' median:
# - a late partition pin takes its feed from the feed of an on-time
#   partition: its feed buffer hangs on the same tail net when the two pins
#   face each other across a channel (u_lane2 on u_lane0's), else a new head
#   buffer beside the on-time partition's head takes the feed from that
#   head's source (u_lane0 from u_lane1's);
# - a late subtree behind the flow's own delay buffers loses as many of
#   them as it is late, at about 20 ps each;
# - a late leaf with no delay to lose hangs on the ungated tree net within
#   50 um (100 um where none nearer serves) whose arrival puts its flops
#   nearest the middle of the window;
# - early leaves and early partition pins get delay buffers as before.
# Every decision is taken on the routed extraction before the first edit,
# and no edit takes more setup from the paths into or out of its flops than
# they have beyond a margin.
# A first version that ignored setup hung a leaf 78 ps earlier and sign-off
# found a 900 ps reset path into it 8.0 ps short.
# A partition input whose pin sees more than 60 ps of slew at SS gets a
# stronger driver: flat timing found scan_in[2] 14.5 ps short at u_lane2,
# where the 138 ps slew of a BUFx3 over 40.9 fF took the lane's hold delay
# cell to 306 ps, a delay that the lane's timing view does not show.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

set input $::env(ALIGN_INPUT)
puts "load $input/14_eco.odb"
read_corners
read_db $input/14_eco.odb
set ::clock_tree_built 1
read_constraints
read_routed_spef $input/14_eco.spef
report_corners "before alignment"
report_clock_tree $build/reports/align_clock_before.txt

# The window around the median top flop, in ps at SS
set align_below_ps 30.0
set align_above_ps 62.0
# SS delay of one delay buffer beside its load, and the FF share of a change
set align_buffer_ps 20.0
set align_ff_ratio 0.65
# The second pass raises leaves below this much under the median
set align_below_pass2_ps 22.0
# Partition pins within this of their target are on time
set align_partition_ps 15.0
# Partition input slew bound
set align_input_slew_ps 60.0
# Setup slack that a clock edit must leave, on this session's extraction:
# it read +10.5 ps where sign-off read -8.0 ps on a reset path of about
# 900 ps into a leaf that the first version hung 78 ps earlier
set align_setup_margin_ps 25.0
# Hold that a delay cell before a partition scan input must leave at FF
set align_scan_hold_ps 20.0

# A pin in the timer for an odb iterm
proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc um_between {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}]
}

# Register clock pins reached from a net through buffers and clock gates
# Partitions and macros are left out: their pins are aligned on their own.
proc clock_sinks_below {net} {
  global macro_masters
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock] || $name in $macro_masters} continue
      if {[string match BUF* $name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match ICG* $name]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set output [[$inst findITerm GCLK] getNet]
          if {$output ne "NULL"} {
            lappend nets $output
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Earliest and latest SS arrival over a list of iterms
proc arrival_span {iterms} {
  set low ""
  set high ""
  foreach iterm $iterms {
    set time [pin_arrival [iterm_pin $iterm] ss core_clk]
    if {$time eq ""} continue
    if {$low eq "" || $time < $low} { set low $time }
    if {$high eq "" || $time > $high} { set high $time }
  }
  return [list $low $high]
}

# A delay buffer of the flow: one load, named by the stage that added it
proc is_delay_buffer {inst} {
  if {![regexp {^(clkleaf_delay|clkgate_delay|clkeco_delay)_} [$inst getName]]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1}]
}

proc single_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A tree buffer fed from core_clk through buffers alone
proc ungated_buffer {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# Clock buffers that drive no input any more, with the buffers that then
# drive nothing above them. The tree builder's dummy loads (clkload*) drive
# nothing by design and stay. A relay whose loads were all hung elsewhere
# kept its input wire and read 332.3 ps of slew at sign-off (3380a7f).
proc remove_unloaded_clock_buffers {} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {![string match clk* $name] || [string match clkload* $name]} continue
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        if {[llength [$output getBTerms]] || [single_load $output] ne ""} continue
      }
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    }
  }
  puts [format "align: %d clock buffers without loads removed" $removed]
}

# Record a change of SS arrival for a list of iterms
proc add_shift {iterms delta} {
  foreach iterm $iterms {
    set name [get_full_name [iterm_pin $iterm]]
    dict set ::align_shift $name [expr {[dict exists $::align_shift $name] ? [dict get $::align_shift $name] + $delta : $delta}]
  }
}

proc shift_of {iterm} {
  set name [get_full_name [iterm_pin $iterm]]
  return [expr {[dict exists $::align_shift $name] ? [dict get $::align_shift $name] : 0.0}]
}

# Worst setup slack at SS, in ps, of the paths that end at or start from
# pins; none gives a large number
proc worst_setup {direction pins} {
  if {![llength $pins]} {
    return 1e9
  }
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay max -scenes ss $direction $pins \
                      -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

# Setup slack into the data pins of the cells whose clock pins are given
# (a later capture clock gains it, an earlier one loses it)
proc setup_into {iterms} {
  set pins {}
  foreach iterm $iterms {
    foreach other [[$iterm getInst] getITerms] {
      if {![$other isInputSignal] || [$other getNet] eq "NULL" || $other eq $iterm} continue
      if {[[$other getNet] getSigType] ne "SIGNAL"} continue
      lappend pins [iterm_pin $other]
    }
  }
  return [worst_setup -to $pins]
}

# Setup slack of the paths launched by the given clock pins
proc setup_from {iterms} {
  return [worst_setup -from [lmap iterm $iterms {iterm_pin $iterm}]]
}

# The alignment, called by route_eco between the incremental global route's
# start and end
proc realign_clocks {} {
  global align_below_ps align_above_ps align_buffer_ps align_partition_ps align_ff_ratio align_setup_margin_ps
  set ::align_shift [dict create]
  set median [median_flop_arrival ss core_clk]
  set top_mean [mean_flop_arrival ss core_clk]
  set low [expr {$median - ($::align_pass == 1 ? $align_below_ps : $::align_below_pass2_ps)}]
  set high [expr {$median + $align_above_ps}]
  puts [format "align: median top flop %.1f ps, mean %.1f ps, window %.1f to %.1f ps" $median $top_mean $low $high]

  set clock_pins [get_pins -of_objects [all_registers] -filter "is_clock"]
  set before [dict create]
  foreach pin $clock_pins {
    set time [pin_arrival $pin ff core_clk]
    if {$time ne ""} {
      dict set before [get_full_name $pin] $time
    }
  }
  set added [dict create]

  # Partition pins: arrival, target, feed tail and head
  set parts {}
  foreach inst [[block] getInsts] {
    set partition [[$inst getMaster] getName]
    if {$partition ni $::partitions} continue
    set handle [open $::env(VIEW_DIR)/${partition}_clock_ss.txt]
    set internal [lindex [read $handle] end]
    close $handle
    set iterm [$inst findITerm core_clk]
    set tail [net_driver [$iterm getNet]]
    set head [expr {$tail eq "" ? "" : [net_driver [[$tail findITerm A] getNet]]}]
    if {$head eq "" || ![string match clkbuf_partition_* [$tail getName]]} {
      error "align: no feed found for [$inst getName]/core_clk"
    }
    set arrival [pin_arrival [iterm_pin $iterm] ss core_clk]
    dict set parts [$inst getName] [list $iterm $tail $head $arrival [expr {$top_mean - $internal}]]
    puts [format "align: %s/core_clk at %.1f ps, wanted at %.1f ps" [$inst getName] $arrival [expr {$top_mean - $internal}]]
  }

  # The first pass moves feeds and removes delay; the second only delays
  # early leaves, inside a narrower window
  set feed_edits {}
  set partition_delays {}
  set partition_bypasses {}
  set bypasses {}
  set rehung {}
  if {$::align_pass == 1} {
    # Late partition pins lose the flow's delay buffers before their feed
    # The ECO stage put one before u_stats's head when its pin read 8 ps
    # early; routed and aligned it came 15.2 ps late, and ECO 2 clocks
    # sca_stats's flops about 18 ps later again, which the ECO top keeps.
    # A pin more than 10 ps late loses each buffer that brings it nearer its
    # target, at about 20 ps each, as far as setup into it allows.
    set partition_bypasses {}
    dict for {name entry} $parts {
      lassign $entry iterm tail head arrival target
      if {$arrival - $target <= 10.0} continue
      set chain {}
      set driver [net_driver [[$head findITerm A] getNet]]
      while {$driver ne "" && [is_delay_buffer $driver]} {
        lappend chain $driver
        set driver [net_driver [[$driver findITerm A] getNet]]
      }
      set count 0
      while {$count < [llength $chain] && \
             abs($arrival - ($count + 1) * $align_buffer_ps - $target) < abs($arrival - $count * $align_buffer_ps - $target)} {
        incr count
      }
      if {!$count} continue
      set slack [setup_into [list $iterm]]
      while {$count > 0 && $count * $align_buffer_ps > $slack - $align_setup_margin_ps} {
        incr count -1
      }
      if {!$count} continue
      lappend partition_bypasses [list [lrange $chain 0 [expr {$count - 1}]] $arrival]
      set guess [expr {$arrival - $count * $align_buffer_ps}]
      add_shift [list $iterm] [expr {$guess - $arrival}]
      dict set parts $name [list $iterm $tail $head $guess $target]
      puts [format "align: %s/core_clk from %.1f ps to about %.1f ps without %d delay buffers, wanted at %.1f ps" \
              $name $arrival $guess $count $target]
    }

    # Late partition pins take the feed of an on-time one
    set on_time {}
    set late {}
    dict for {name entry} $parts {
      lassign $entry iterm tail head arrival target
      if {$arrival - $target > $align_partition_ps} {
        lappend late [list $name [expr {$arrival - $target}]]
      } elseif {abs($arrival - $target) <= $align_partition_ps} {
        lappend on_time $name
      }
    }
    set predicted [dict create]
    foreach name $on_time {
      dict set predicted $name [lindex [dict get $parts $name] 3]
    }
    set feed_edits {}
    foreach item [lsort -real -index 1 $late] {
      set name [lindex $item 0]
      lassign [dict get $parts $name] iterm tail head arrival target
      set partner ""
      foreach other [dict keys $predicted] {
        if {[um_between $tail [lindex [dict get $parts $other] 1]] <= 20.0} {
          set partner $other
          break
        }
      }
      if {$partner ne ""} {
        lappend feed_edits [list tail $name $partner]
        set guess [expr {[dict get $predicted $partner] + 2.0}]
      } else {
        set best ""
        set best_um 1e9
        foreach other $on_time {
          set distance [um_between [$iterm getInst] [[lindex [dict get $parts $other] 0] getInst]]
          if {$distance < $best_um} {
            set best $other
            set best_um $distance
          }
        }
        if {$best eq ""} {
          puts "align: $name is late and no partition pin is on time"
          continue
        }
        set partner $best
        lappend feed_edits [list head $name $partner]
        set guess [expr {[dict get $predicted $partner] + 2.0}]
      }
      set slack [setup_into [list $iterm]]
      if {$arrival - $guess > $slack - $align_setup_margin_ps} {
        puts [format "align: %s/core_clk at %.1f ps stays, its inputs have %.1f ps of setup" $name $arrival $slack]
        set feed_edits [lrange $feed_edits 0 end-1]
        continue
      }
      if {abs($guess - $target) > abs($arrival - $target) - 10.0} {
        puts [format "align: %s/core_clk at %.1f ps stays, the feed of %s would give about %.1f ps" \
                $name $arrival $partner $guess]
        set feed_edits [lrange $feed_edits 0 end-1]
        continue
      }
      dict set predicted $name $guess
      add_shift [list $iterm] [expr {$guess - $arrival}]
      puts [format "align: %s/core_clk from %.1f ps to about %.1f ps on the feed of %s (%s)" \
              $name $arrival $guess $partner [lindex $feed_edits end 0]]
    }

    # Early partition pins get delay buffers, as in the ECO stage
    set partition_delays {}
    dict for {name entry} $parts {
      lassign $entry iterm tail head arrival target
      if {[dict exists $predicted $name] && $name ni $on_time} continue
      set count [delay_count $arrival [expr {$target - 7.0}] [expr {$target + 7.0}]]
      if {$count} {
        lappend partition_delays [list [$head findITerm A] $count]
        dict set added [get_full_name [iterm_pin $iterm]] $count
        add_shift [list $iterm] [expr {14.0 * $count}]
        puts [format "align: %s/core_clk at %.1f ps, wanted at %.1f ps: %d buffers" $name $arrival $target $count]
      }
    }

    # Late subtrees lose delay buffers
    set bypasses {}
    foreach inst [[block] getInsts] {
      if {![is_delay_buffer $inst]} continue
      set driver [net_driver [[$inst findITerm A] getNet]]
      if {$driver ne "" && [is_delay_buffer $driver]} continue
      set chain [list $inst]
      while 1 {
        set next [single_load [[[lindex $chain end] findITerm Y] getNet]]
        if {$next eq "" || ![is_delay_buffer $next]} break
        lappend chain $next
      }
      set sinks [clock_sinks_below [[[lindex $chain end] findITerm Y] getNet]]
      if {![llength $sinks]} continue
      lassign [arrival_span $sinks] earliest latest
      if {$latest eq "" || $latest <= $high} continue
      set count [expr {min([llength $chain], int(ceil(($latest - $high) / $align_buffer_ps)))}]
      while {$count > 0 && $earliest - $count * $align_buffer_ps < $low} {
        incr count -1
      }
      if {$count} {
        set slack [setup_into $sinks]
        while {$count > 0 && $count * $align_buffer_ps > $slack - $align_setup_margin_ps} {
          incr count -1
        }
        if {!$count} {
          puts [format "align: subtree of %s at %.1f ps keeps its delay, its flops have %.1f ps of setup" \
                  [[lindex $chain end] getName] $latest $slack]
        }
      }
      if {!$count} continue
      lappend bypasses [list [lrange $chain end-[expr {$count - 1}] end] $latest]
      add_shift $sinks [expr {-$align_buffer_ps * $count}]
    }

    # Late leaves with nothing to lose hang on a nearby earlier tree net
    set sources {}
    foreach inst [instances_of BUFx12_ASAP7_75t_SL] {
      if {[regexp {^clkbuf_(partition|macro)_} [$inst getName]] || [is_delay_buffer $inst]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
      set trunk 1
      set loads 0
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        # The tree builder's dummy loads (clkload*) drive nothing
        set load [$iterm getInst]
        if {![string match BUF* [[$load getMaster] getName]] && ![string match clkload* [$load getName]]} {
          set trunk 0
        }
      }
      if {!$trunk || !$loads || ![ungated_buffer $inst]} continue
      set arrival [pin_arrival [get_pins [$inst getName]/Y] ss core_clk]
      if {$arrival ne ""} {
        lappend sources [list $inst $arrival]
      }
    }
    set rehung {}
    set target_mid [expr {$median + 15.0}]
    foreach leaf [instances_of BUFx12_ASAP7_75t_SL] {
      set pins [leaf_sink_pins $leaf]
      if {![llength $pins]} continue
      set iterms [clock_sinks_below [[$leaf findITerm Y] getNet]]
      lassign [arrival_span $iterms] earliest latest
      if {$latest eq ""} continue
      set shift [shift_of [lindex $iterms 0]]
      if {$latest + $shift <= $high} continue
      set input_arrival [pin_arrival [get_pins [$leaf getName]/A] ss core_clk]
      if {$input_arrival eq ""} continue
      set own [expr {$latest - $input_arrival}]
      set spread [expr {$latest - $earliest}]
      # Earlier by at most what setup into its flops allows
      set allowed [expr {[setup_into $iterms] - $align_setup_margin_ps + $shift}]
      set best ""
      set best_cost 1e9
      foreach candidate $sources {
        lassign $candidate source arrival
        if {$source eq $leaf} continue
        set distance [um_between $source $leaf]
        if {$distance > 100.0} continue
        set new_latest [expr {$arrival + 0.12 * $distance + 3.0 + $own}]
        set new_earliest [expr {$new_latest - $spread}]
        if {$new_earliest < $low || $new_latest >= $latest + $shift - 10.0} continue
        if {$latest + $shift - $new_latest > $allowed} continue
        # Sources beyond 50 um count only where no nearer one serves
        set cost [expr {abs(($new_latest + $new_earliest) / 2.0 - $target_mid) + ($new_latest > $high ? 100.0 : 0.0) \
                        + ($distance > 50.0 ? 200.0 : 0.0)}]
        if {$cost < $best_cost} {
          set best [list $source $new_latest $distance]
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        puts [format "align: leaf %s at %.1f ps has no earlier source within 100 um that setup allows (%.1f ps)" \
                [$leaf getName] [expr {$latest + $shift}] $allowed]
        continue
      }
      lassign $best source new_latest distance
      lappend rehung [list $leaf $source]
      add_shift $iterms [expr {$new_latest - $latest - $shift}]
      puts [format "align: leaf %s from %.1f ps to about %.1f ps on %s (%.0f um)" \
              [$leaf getName] [expr {$latest + $shift}] $new_latest [$source getName] $distance]
    }

  }

  # Early leaves get delay buffers, as in the ECO stage
  set leaf_delays {}
  foreach inst [instances_of BUFx12_ASAP7_75t_SL] {
    set pins [leaf_sink_pins $inst]
    if {![llength $pins]} continue
    set iterms [clock_sinks_below [[$inst findITerm Y] getNet]]
    lassign [arrival_span $iterms] earliest latest
    if {$earliest eq ""} continue
    set shift [shift_of [lindex $iterms 0]]
    set count [delay_count [expr {$earliest + $shift}] $low $high]
    if {$count} {
      # Later by at most what setup from its flops allows
      set slack [setup_from $iterms]
      while {$count > 0 && 14.0 * $count > $slack - $align_setup_margin_ps} {
        incr count -1
      }
    }
    if {$count} {
      lappend leaf_delays [list [$inst findITerm A] $count]
      foreach pin $pins {
        dict set added [get_full_name $pin] $count
      }
      add_shift $iterms [expr {14.0 * $count}]
    }
  }

  # Edits, after every reading
  foreach edit $feed_edits {
    lassign $edit kind name partner
    lassign [dict get $parts $name] iterm tail head
    lassign [dict get $parts $partner] partner_iterm partner_tail partner_head
    if {$kind eq "tail"} {
      set old [[$tail findITerm A] getNet]
      move_pins [list [$tail findITerm A]] [[$partner_tail findITerm A] getNet]
    } else {
      set old [[$tail findITerm A] getNet]
      lassign [$partner_head getLocation] x y
      set net [clock_buffer clkbuf_align_$name clknet_align_$name [expr {$x - 2000}] $y \
                 [[$partner_head findITerm A] getNet]]
      move_pins [list [$tail findITerm A]] $net
    }
    # The old head and its delay buffers drive nothing now
    while {$old ne "NULL" && [single_load $old] eq ""} {
      set driver [net_driver $old]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $upstream
    }
  }
  foreach edit $partition_delays {
    delay_clock_input {*}$edit
  }
  set removed 0
  foreach item [concat $partition_bypasses $bypasses] {
    lassign $item chain latest
    foreach buffer [lreverse $chain] {
      set input_net [[$buffer findITerm A] getNet]
      set output_net [[$buffer findITerm Y] getNet]
      set loads {}
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      move_pins $loads $input_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      incr removed
    }
  }
  foreach item $rehung {
    lassign $item leaf source
    move_pins [list [$leaf findITerm A]] [[$source findITerm Y] getNet]
  }
  foreach edit $leaf_delays {
    delay_clock_input {*}$edit
  }
  remove_unloaded_clock_buffers
  puts [format "align: %d partition feeds moved, %d delayed, %d without delay buffers; %d delay buffers removed in all, %d subtrees; %d leaves hung on earlier nets; %d early leaves delayed" \
          [llength $feed_edits] [llength $partition_delays] [llength $partition_bypasses] $removed [llength $bypasses] [llength $rehung] [llength $leaf_delays]]

  # Pins that read earlier at FF than they will be take the difference as
  # hold uncertainty for the hold repair, as in the ECO stage
  set lost {}
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    if {![dict exists $before $name]} continue
    set delta [expr {[dict exists $::align_shift $name] ? [dict get $::align_shift $name] : 0.0}]
    set expected [expr {[dict get $before $name] + $align_ff_ratio * $delta}]
    set now [pin_arrival $pin ff core_clk]
    if {$now eq "" || $expected - $now < 0.5} continue
    lappend lost [list $pin [expr {$expected - $now}]]
  }
  set ::eco_clock_pins {}
  set worst 0.0
  foreach item $lost {
    lassign $item pin extra
    set_clock_uncertainty -hold [expr {$::clock_hold_uncertainty_ps + $extra}] $pin
    lappend ::eco_clock_pins $pin
    set worst [expr {max($worst, $extra)}]
  }
  puts [format "align: %d clock pins take the FF arrival that they lost here as hold uncertainty (up to %.1f ps)" \
          [llength $lost] $worst]

  if {$::align_pass == 1} {
    speed_partition_inputs $::align_input_slew_ps 3
  } else {
    trim_scan_input_delays $::align_scan_hold_ps
    # Setup on the first pass's extraction, by threshold swaps and sizing
    repair_timing -setup -setup_margin $align_setup_margin_ps -sequence "vt_swap,sizeup" \
      -repair_tns 100 -max_iterations 300
  }
}

# Worst hold slack at FF, in ps, of the paths through pins
proc worst_hold_through {pins} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay min -scenes ff -through $pins \
                      -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

# Partition scan input pins that a cell drives, directly or through buffers
proc scan_inputs_below {inst} {
  set found {}
  set nets [list [[$inst findITerm Y] getNet]]
  for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] getName] in $::partitions} {
          if {[[$iterm getMTerm] getName] eq "scan_in"} {
            lappend found [iterm_pin $iterm]
          }
        } elseif {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Take out the top's delay cells before partition scan inputs that hold no
# longer needs
# Each lane holds its scan input with a delay cell of its own, whose delay
# its timing view does not show: flat timing read 260 to 306 ps in the one
# of u_lane2 at SS, and the top's own delay cell in front of it (126 ps)
# took scan_in[2] 58.4 ps past setup once the alignment had brought lane 2's
# clock forward, with 169.4 ps of hold left at FF in scan shift. A delay cell
# goes when hold through it keeps the margin at FF without it; its loads
# then read their net without wires, which only makes hold look worse.
proc trim_scan_input_delays {margin_ps} {
  set removed 0
  foreach inst [instances_of HB*] {
    set through [scan_inputs_below $inst]
    if {![llength $through]} continue
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set before [worst_hold_through $through]
    move_pins $loads $input_net
    set after [worst_hold_through $through]
    if {$after < $margin_ps} {
      move_pins $loads $output_net
      puts [format "align: %s stays before %s, hold %.1f ps at FF without it" \
              [$inst getName] [get_full_name [lindex $through 0]] $after]
      continue
    }
    puts [format "align: %s taken out before %s, hold %.1f ps at FF, %.1f ps with it" \
            [$inst getName] [get_full_name [lindex $through 0]] $after $before]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr removed
  }
  puts "align: $removed delay cells taken out before partition scan inputs"
}

# Stronger drivers for partition inputs over the slew bound at SS
proc speed_partition_inputs {bound_ps rounds} {
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers [dict create]
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] getName] ni $::partitions} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [iterm_pin $iterm]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $bound_ps} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
        dict set drivers [$driver getName] [list $driver [get_full_name $pin] $slew]
      }
    }
    set count 0
    dict for {name item} $drivers {
      lassign $item driver pin slew
      set stronger [stronger_cell [$driver getMaster]]
      if {$stronger eq ""} {
        puts [format "align: %s at %.1f ps of slew, driver %s has no stronger cell" $pin $slew $name]
        continue
      }
      puts [format "align: %s at %.1f ps of slew, %s to %s" $pin $slew $name [$stronger getName]]
      $driver swapMaster $stronger
      incr count
    }
    incr swapped $count
    if {!$count} break
  }
  puts "align: $swapped partition input drivers made stronger"
}

# New delay buffers are numbered after the ECO stage's
foreach inst [[block] getInsts] {
  if {[regexp {^clkeco_delay_(\d+)$} [$inst getName] -> number] && $number > $eco_clock_buffers} {
    set eco_clock_buffers $number
  }
}

# route_eco keeps the ECO stage's router report beside its own
file copy -force $input/reports/route_drc.rpt $build/reports/route_drc.rpt

# Two passes of the ECO stage's route
# The first aligns the clock. Its hold repair reads the clock pins of the
# changed nets without their wires, so it works with the lost arrival as
# uncertainty; on the run of e1f56f1 that left -6.8 ps of hold at FF on the
# route's extraction. The second pass extracts the first's route, raises the
# leaves that came early, and repairs setup (threshold swaps and sizing,
# with the same margin), slew and hold on the extracted wires.
set align_pass 1
top_step route_eco
extract_routed $build/14_align_pass1.spef
report_corners "after the first pass"
report_clock_tree $build/reports/align_clock_pass1.txt
set align_pass 2
top_step route_eco
save_stage 14_eco
top_step after_eco_save
report_clock_tree $build/reports/align_clock_after.txt
puts "align: clock figures on the new extraction in $build/reports/align_clock_after.txt"
