source [file dirname [info script]]/load.tcl

# a first round starts from the detailed route, a second from the first round
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_drt"}]
load_corners $flow/$input.odb

# The kit's extraction rules are nominal. Capacitance is scaled 12% up for the slow corner and
# 12% down for the fast one, as sign-off scales it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $flow/eco_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $flow/eco_fast.spef

# clk leaves far ahead of the latest register, for the round's clock trim
# The tree is balanced on placement estimates, and the routed clock wires run slower than those by
# 0.03 to 0.3 ns depending on the region (run R18), so the registers' arrivals spread wider after
# routing than at the tree. The registers of each clock net whose earliest lies more than 0.38 ns
# ahead of the latest register at the slow corner move behind delay buffers in the next round, as
# long as none of them passes the latest. Only the registers move, since a leaf net can also feed
# the buffers of other leaves. The first buffer, a buf_4 over the registers, is taken at 0.13 ns
# and each buf_2 ahead of it at 0.09 ns.
read_spef -corner slow $flow/eco_slow.spef
set ::clock_tree_built 1
read_constraints 0
lassign [::clock_arrival::measure clk] name pins means
set leaves {}
dict for {pin corners} $pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict lappend leaves [$net getName] [dict get $corners slow]
}
set all [concat {*}[dict values $leaves]]
set latest [tcl::mathfunc::max {*}$all]
set floor [expr {$latest - 0.38e-9}]
set plan [open $flow/${input}_clock_trim.txt w]
set planned 0
dict for {net_name times} $leaves {
  set earliest [tcl::mathfunc::min {*}$times]
  if {$earliest >= $floor} {
    continue
  }
  set need [expr {$latest - 0.3e-9 - $earliest}]
  set room [expr {$latest - 0.02e-9 - [tcl::mathfunc::max {*}$times]}]
  set count 0
  while {$count < 5 && 0.13e-9 + $count * 0.09e-9 <= min($need, $room)} {
    incr count
  }
  if {$count > 0} {
    puts $plan [list $net_name $count]
    incr planned
  }
}
close $plan
puts [format "clk registers from %.3f to %.3f ns at the slow corner, %d clock nets to delay" \
  [expr {[tcl::mathfunc::min {*}$all] * 1e9}] [expr {$latest * 1e9}] $planned]
