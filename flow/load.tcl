set kit $::env(KIT)
set flow $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

proc read_views {} {
  global kit
  read_lef $kit/platform/sg13g2_tech.lef
  read_lef $kit/platform/sg13g2_stdcell.lef
  foreach lef [glob $kit/sram/lef/RM_IHPSG13_1P_*.lef] {
    read_lef $lef
  }
  read_liberty $kit/platform/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach lib [glob $kit/sram/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib] {
    read_liberty $lib
  }
}

proc load_stage {odb} {
  global kit
  read_liberty $kit/platform/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach lib [glob $kit/sram/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib] {
    read_liberty $lib
  }
  read_db $odb
  source $kit/platform/setRC.tcl
}

# constraints, stopping on a name that matches nothing or on any check_setup finding
proc read_constraints {open_scan_pins} {
  set ::unmatched_constraints 0
  if {[info commands ::sta::sta_warn_logged] eq ""} {
    rename ::sta::sta_warn ::sta::sta_warn_logged
    proc ::sta::sta_warn {id message} {
      if {[string match "*not found*" $message] || [string match "*no valid objects*" $message]} {
        incr ::unmatched_constraints
      }
      ::sta::sta_warn_logged $id $message
    }
  }

  # scan_en and test_mode stay free, so that shift paths are timed and repaired too
  set ::test_controls_free 1
  read_sdc $::env(SDC)
  if {$::unmatched_constraints > 0} {
    error "$::unmatched_constraints constraints in $::env(SDC) match nothing"
  }

  set problems {}
  foreach option {-no_clock -multiple_clock -loops -generated_clocks -no_output_delay} {
    foreach item [setup_findings $option] {
      lappend problems "$option $item"
    }
  }

  # the asynchronous resets carry a set_max_delay in place of an input delay
  foreach port [setup_findings -no_input_delay] {
    if {![constrained -from [get_ports [escape $port]]]} {
      lappend problems "-no_input_delay $port"
    }
  }

  # an open scan pin is judged once the chains are stitched
  foreach endpoint [setup_findings -unconstrained_endpoints] {
    if {[string first / $endpoint] < 0} {
      set object [get_ports [escape $endpoint]]
    } else {
      set object [get_pins [escape $endpoint]]
      set net [get_nets -quiet -of_objects $object]
      if {$open_scan_pins && [regexp {/SC[DE]$} $endpoint] && $net in {"" NULL}} {
        continue
      }
    }
    if {![constrained -to $object]} {
      lappend problems "-unconstrained_endpoints $endpoint"
    }
  }

  if {[llength $problems] > 0} {
    puts [join $problems "\n"]
    error "[llength $problems] check_setup findings"
  }
}

proc escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# items that check_setup lists under one option
proc setup_findings {option} {
  sta::redirect_string_begin
  check_setup -verbose $option
  set items {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[string match "  *" $line]} {
      lappend items [string trim $line]
    }
  }
  return $items
}

# check_setup also lists endpoints that only a set_max_delay bounds
proc constrained {args} {
  foreach path_end [find_timing_paths {*}$args -path_delay max] {
    if {![$path_end is_unconstrained]} {
      return 1
    }
  }
  return 0
}

# outline, blockages, placed instances and signal pins, for the layout picture
proc write_shapes {path} {
  set block [ord::get_db_block]
  set out [open $path w]
  set die "die"
  set points [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    append die " [$point getX] [$point getY]"
  }
  puts $out $die
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        puts $out "pin [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]"
      }
    }
  }
  close $out
}
