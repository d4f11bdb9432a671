source [file dirname [info script]]/load.tcl

# a first round starts from the detailed route, a second from the first round
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_drt"}]
load_corners $flow/$input.odb

# The kit's extraction rules are nominal. Capacitance is scaled 12% up for the slow corner and
# 12% down for the fast one, as sign-off scales it. adjust_rc scales the extraction itself, not the
# values that the last adjust_rc left, so each corner's factor is given as it stands: the flow's fast
# SPEF of release 1.1 took 0.88 / 1.12 here and carried 0.786 of the extracted capacitance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $flow/eco_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $flow/eco_fast.spef

# clk leaves far ahead of the latest register, for the round's clock trim
# A last resort: the tree is built on the routed wire, and each buffer planned here counts against
# the aim of at most 100 clock buffers after detailed routing. The registers of each clock net whose
# earliest lies more than 0.38 ns ahead of the latest register at the slow corner move behind delay
# buffers in the next round, as long as none of them passes the latest, which keeps the spread
# within its 0.4 ns. Only the registers move, since a leaf net can also feed the buffers of other
# leaves. The first buffer, a buf_4 over the registers, is taken at 0.13 ns and each buf_2 ahead of
# it at 0.09 ns. The chain is the one that ends nearest 0.30 ns before the latest register, even
# where it overshoots: rounded down, a net that lay less than one buf_4 from its aim stayed where
# it was, and run R21 ended with a spread of 0.46 ns.
read_spef -corner slow $flow/eco_slow.spef
proc rise_arrival_slow {pin_name} {
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]
  return [dict get $arrivals clk slow]
}
set ::clock_tree_built 1
read_constraints 0
lassign [::clock_arrival::measure clk] name pins means
set arrival {}
set register_leaf {}
dict for {pin corners} $pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict set arrival [get_full_name $pin] [dict get $corners slow]
  dict set register_leaf [get_full_name $pin] [$net getName]
}

# delay buffers of the flow's own taken out ahead of registers that lie alone behind all others
# Run R37's tree stage left u_hit.mask_rdata[4] and [24] behind its delay chain clk_trim_186 to
# clk_trim_190; after extraction they were 0.035 ns behind every other register (2.231 ns against
# 2.196), and the first round trimmed every clock net more than 0.38 ns ahead of them (176 nets).
# A delay buffer that the flow inserted (clk_trim_*, clk_*_trim_*) and that feeds only buffers comes
# out when the registers behind it are the latest by at least 0.02 ns, and only if none of them then
# lies more than 0.30 ns ahead of the new latest register. The lowest such buffer on the latest
# register's path is taken, so that the fewest registers move, and the search repeats on the
# arrivals less the buffer's measured delay, at most eight times.
proc clock_path_buffers {net_name} {
  set path {}
  set net [[ord::get_db_block] findNet $net_name]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    lappend path $driver
    set net [[$driver findITerm A] getNet]
  }
  return $path
}
proc feeds_buffers_only {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set leaf_path {}
set below {}
foreach leaf [lsort -unique [dict values $register_leaf]] {
  set path [clock_path_buffers $leaf]
  dict set leaf_path $leaf [lmap inst $path {$inst getName}]
  foreach inst $path {
    dict lappend below [$inst getName] $leaf
  }
}
set untrim [open $flow/${input}_clock_untrim.txt w]
set untrimmed {}
set untrim_sum 0.0
for {set count 0} {$count < 8} {incr count} {
  set last ""
  dict for {register time} $arrival {
    if {$last eq "" || $time > [dict get $arrival $last]} {
      set last $register
    }
  }
  set latest [dict get $arrival $last]
  set chosen ""
  foreach inst_name [dict get $leaf_path [dict get $register_leaf $last]] {
    if {$inst_name in $untrimmed || !([string match clk_trim_* $inst_name] || [string match clk_*_trim_* $inst_name])} {
      continue
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {![feeds_buffers_only $inst]} {
      continue
    }
    set leaves_below [dict get $below $inst_name]
    set others 0.0
    set group_min 1.0
    dict for {register time} $arrival {
      if {[dict get $register_leaf $register] in $leaves_below} {
        set group_min [expr {min($group_min, $time)}]
      } else {
        set others [expr {max($others, $time)}]
      }
    }
    set delay [expr {[rise_arrival_slow $inst_name/X] - [rise_arrival_slow $inst_name/A]}]
    set new_latest [expr {max($others, $latest - $delay)}]
    if {$latest - $others >= 0.02e-9 && $group_min - $delay >= $new_latest - 0.30e-9} {
      set chosen $inst_name
      break
    }
  }
  if {$chosen eq ""} {
    break
  }
  lappend untrimmed $chosen
  puts $untrim $chosen
  dict for {register time} $arrival {
    if {[dict get $register_leaf $register] in $leaves_below} {
      dict set arrival $register [expr {$time - $delay}]
      set untrim_sum [expr {$untrim_sum + $delay}]
    }
  }
  puts [format "clock delay buffer %s out: %d clock nets %.3f ns earlier, latest register %.3f ns" $chosen \
    [llength $leaves_below] [expr {$delay * 1e9}] [expr {$new_latest * 1e9}]]
}
close $untrim
puts "[llength $untrimmed] clock delay buffers to take out"

set leaves {}
set register_net {}
dict for {register time} $arrival {
  dict lappend leaves [dict get $register_leaf $register] $time
  dict set register_net $register [list [dict get $register_leaf $register] $time]
}
set all [concat {*}[dict values $leaves]]
set latest [tcl::mathfunc::max {*}$all]
set floor [expr {$latest - 0.38e-9}]
set aim [expr {$latest - 0.30e-9}]
set plan [open $flow/${input}_clock_trim.txt w]
set trim_delay {}
dict for {net_name times} $leaves {
  set earliest [tcl::mathfunc::min {*}$times]
  if {$earliest >= $floor} {
    continue
  }
  set room [expr {$latest - 0.02e-9 - [tcl::mathfunc::max {*}$times]}]
  set best 0
  set best_error [expr {abs($aim - $earliest)}]
  for {set count 1} {$count <= 5} {incr count} {
    set delay [expr {0.13e-9 + ($count - 1) * 0.09e-9}]
    if {$delay > $room} {
      break
    }
    if {abs($aim - $earliest - $delay) < $best_error} {
      set best $count
      set best_error [expr {abs($aim - $earliest - $delay)}]
    }
  }
  if {$best > 0} {
    puts $plan [list $net_name $best]
    dict set trim_delay $net_name [expr {0.13e-9 + ($best - 1) * 0.09e-9}]
  }
}
close $plan
puts [format "clk registers from %.3f to %.3f ns at the slow corner, %d clock nets to delay" \
  [expr {[tcl::mathfunc::min {*}$all] * 1e9}] [expr {$latest * 1e9}] [dict size $trim_delay]]

# the axi_aclk tree delayed at its root as far as the trim delays the clk tree
# Both trees met at the registers after the tree (run R24: axi_aclk 74 ps before clk at the slow
# corner), and the trim moves only clk. A buf_2 at the root adds about 0.11 ns at the slow corner.
lassign [::clock_arrival::measure axi_aclk] name axi_pins axi_means
set added 0.0
dict for {register entry} $register_net {
  lassign $entry net_name arrival
  if {[dict exists $trim_delay $net_name]} {
    set added [expr {$added + [dict get $trim_delay $net_name]}]
  }
}
set clk_mean [expr {[dict get $means slow] + ($added - $untrim_sum) / [dict size $register_net]}]
set apart [expr {[dict get $axi_means slow] - $clk_mean}]
set axi_buffers [expr {$apart < -0.05e-9 ? round(-$apart / 0.11e-9) : 0}]
set plan [open $flow/${input}_axi_delay.txt w]
puts $plan $axi_buffers
close $plan
puts [format "axi_aclk %.3f ns from the clk mean after the trim, slow corner, %d root buffers" \
  [expr {$apart * 1e9}] $axi_buffers]

# memory pairs out of their window move to another tap of the free clk tree
# Each pair's buffer was hung at the tree on estimated wire, and its routed wire came out slower:
# in run R24 station 0's pair led its read-data registers by 0.33 to 0.39 ns on a tap 880 um away,
# and the mask pair by up to 1.09 ns, against 0.5 to 1.0 ns. A pair whose lead leaves 0.55 to
# 0.95 ns at the slow corner takes the tap that brings its lead nearest 0.75 ns, from the tap's
# extracted arrival, the pair's present delay from its tap, and 0.1 ns for each 200 um of wire
# beyond the present one. A tap is a buffer of the free tree that feeds only buffers and has
# room under the fanout limit of 8, outside the channel trees and their delay chains. The
# registers' arrivals include the trim planned above, which the same round inserts.
# The pair's long wire hangs on a buf_8 at the tap, taken at 0.13 ns, since on the tap net itself
# it slowed the tap's other branches by up to 0.13 ns (run R25, first round).
proc ungated_clock {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}
proc slow_arrival {pin_name} {
  set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]
  return [dict get $arrivals clk slow]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match clk_station_* [$inst getName]] || \
      [string match clk_memory_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getITermCount] > 8 || ![ungated_clock $inst]} {
    continue
  }
  set buffers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffers_only 0
    }
  }
  if {$buffers_only} {
    dict set taps [$net getName] [list [slow_arrival [$inst getName]/X] {*}[$inst getLocation] [$net getITermCount]]
  }
}
set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set net [[$inst findITerm A_CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend pairs [[$iterm getInst] getName] [$inst getName]
      }
    }
  }
}
set plan [open $flow/${input}_memory_taps.txt w]
dict for {buffer_name memories} $pairs {
  set pin_arrival 0.0
  set leads {}
  foreach memory $memories {
    set clock [slow_arrival $memory/A_CLK]
    set pin_arrival [expr {$pin_arrival + $clock / [llength $memories]}]
    set outputs [get_pins -of_objects [sta::find_instance $memory] -filter "direction == output"]
    foreach path_end [find_timing_paths -from $outputs -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set register [get_full_name [[$path_end pin] instance]]/CLK
      if {[dict exists $register_net $register]} {
        lassign [dict get $register_net $register] net_name arrival
        if {[dict exists $trim_delay $net_name]} {
          set arrival [expr {$arrival + [dict get $trim_delay $net_name]}]
        }
        lappend leads [expr {$arrival - $clock}]
      }
    }
  }
  if {[llength $leads] == 0} {
    error "memory pair on $buffer_name: no read-data register with a clk arrival"
  }
  set lead_min [tcl::mathfunc::min {*}$leads]
  set lead_max [tcl::mathfunc::max {*}$leads]
  puts [format "memory pair on %s: %s ahead %.3f to %.3f ns" $buffer_name [join $memories " "] \
    [expr {$lead_min * 1e9}] [expr {$lead_max * 1e9}]]
  if {$lead_min >= 0.55e-9 && $lead_max <= 0.95e-9} {
    continue
  }
  set buffer [$block findInst $buffer_name]
  set tap_net [[$buffer findITerm A] getNet]
  set isolation 0.13e-9
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal] && [string match clk_memory_tap_* [[$iterm getInst] getName]]} {
      set tap_net [[[$iterm getInst] findITerm A] getNet]
      set isolation 0.0
    }
  }
  lassign [$buffer getLocation] buffer_x buffer_y
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] tap_x tap_y
      set path_delay [expr {$pin_arrival - [slow_arrival [[$iterm getInst] getName]/X] + $isolation}]
    }
  }
  set wire [expr {(abs($tap_x - $buffer_x) + abs($tap_y - $buffer_y)) / double($dbu)}]
  set best ""
  set best_score 1e12
  dict for {net_name tap} $taps {
    lassign $tap arrival x y count
    set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
    set shift [expr {$arrival + $path_delay + ($distance - $wire) / 200.0 * 0.1e-9 - $pin_arrival}]
    if {$net_name eq [$tap_net getName] || $lead_min - $shift < 0.55e-9 || $lead_max - $shift > 0.95e-9} {
      continue
    }
    set score [expr {abs(($lead_min + $lead_max) / 2.0 - $shift - 0.75e-9) / 0.1e-9 + $distance / 200.0}]
    if {$score < $best_score} {
      set best $net_name
      set best_score $score
      set best_shift $shift
    }
  }
  if {$best eq ""} {
    puts "memory pair on $buffer_name: no tap brings it within 0.55 to 0.95 ns"
    continue
  }
  puts $plan [list $buffer_name $best]
  dict set taps $best [lreplace [dict get $taps $best] 3 3 [expr {[lindex [dict get $taps $best] 3] + 1}]]
  if {[lindex [dict get $taps $best] 3] > 8} {
    dict unset taps $best
  }
  puts [format "memory pair on %s: to %s, about %+.3f ns" $buffer_name $best [expr {$best_shift * 1e9}]]
}
close $plan
