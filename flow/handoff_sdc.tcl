# reference register of each clock, with its early and late clock arrival
# The sign-off SDC library picks the register nearest the mean clock arrival and passes it to
# the port delays as -reference_pin. The timer then counts a -max delay from that register's late
# arrival and a -min delay from its early one, which lie 5% of the insertion delay either side of
# the mean under the derates. The hand-off delays are counted from the same two arrivals.
proc reference_arrivals {} {
  if {[info commands at_mean_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set references {}
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    set words [at_mean_arrival $name]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      error "clock $name has no propagated tree to count the port budgets from"
    }
    set pin [lindex $words $index+1]
    set edge [[sta::find_clock $name] time rise]
    dict set references $name [list \
      [get_full_name $pin] \
      [expr {[get_property $pin arrival_min_rise] - $edge}] \
      [expr {[get_property $pin arrival_max_rise] - $edge}] \
      [mean_clock_arrival $name]]
  }
  return $references
}

# the text of a mode's constraints, resolved
# The SDC from constraints/ runs in a child interpreter in which every SDC command writes itself
# out, with its objects and values resolved, after the comments above it. The port budgets, given
# there against at_mean_arrival of the sign-off command's SDC library, become plain delays against
# the clock ports: an input's budget plus the reference register's arrival, an output's budget
# minus it, late for -max and early for -min. With no references given, every arrival is 0.
proc resolve_constraints {path references} {
  set ::handoff_text ""
  set ::handoff_last_line {}
  set child [interp create]
  interp alias $child emit {} handoff_emit
  interp alias $child reference {} handoff_reference $references
  $child eval {
    set ::clock_tree_built 1

    proc objects {command args} {
      set options {}
      while {[string match -* [lindex $args 0]]} {
        lappend options [lindex $args 0]
        set args [lrange $args 1 end]
      }
      set patterns [regexp -all -inline {\S+} [join $args]]
      if {[llength $patterns] > 0} {
        lappend options $patterns
      }
      return "\[[list $command {*}$options]\]"
    }
    foreach command {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers} {
      interp alias {} $command {} objects $command
    }

    proc at_mean_arrival {clock} {
      return [list -clock $clock -arrivals [lrange [reference $clock] 1 2]]
    }
    proc mean_clock_arrival {clock {corner ""}} {
      return [lindex [reference $clock] 3]
    }

    # a delay without -max or -min stands for both, so it is split in two
    proc port_delay {command frame words} {
      set index [lsearch -exact $words -arrivals]
      if {$index < 0} {
        emit $frame [list $command {*}$words]
        return
      }
      if {"-max" ni $words && "-min" ni $words} {
        port_delay $command $frame [list -max {*}$words]
        port_delay $command $frame [list -min {*}$words]
        return
      }
      lassign [lindex $words $index+1] early late
      set words [lreplace $words $index $index+1]
      set arrival [expr {"-max" in $words ? $late : $early}]
      set sign [expr {$command eq "set_input_delay" ? 1.0 : -1.0}]
      set value [lsearch -regexp $words {^-?[0-9.]+$}]
      lset words $value [format %.4f [expr {[lindex $words $value] + $sign * $arrival}]]
      emit $frame [list $command {*}$words]
    }
    proc set_input_delay {args} {
      port_delay set_input_delay [info frame -1] $args
    }
    proc set_output_delay {args} {
      port_delay set_output_delay [info frame -1] $args
    }

    # the sign-off library only supplies the arrivals, which are resolved above
    rename source tcl_source
    proc source {path} {
      if {[file normalize $path] eq "/opt/signoff/sdc.tcl"} {
        return
      }
      uplevel #0 [list tcl_source $path]
    }

    proc unknown {args} {
      emit [info frame -1] $args
    }
  }
  $child eval [list source $path]
  interp delete $child
  return $::handoff_text
}

proc handoff_reference {references clock} {
  if {[dict size $references] == 0} {
    return {{} 0.0 0.0 0.0}
  }
  return [dict get $references $clock]
}

# one command, after the comment lines that stand above it in its file
proc handoff_emit {frame words} {
  if {[dict get $frame type] eq "source"} {
    set path [dict get $frame file]
    set line [dict get $frame line]
    set first [expr {[dict exists $::handoff_last_line $path] ? [dict get $::handoff_last_line $path] + 1 : 1}]
    set in [open $path]
    set lines [lrange [split [read $in] "\n"] $first-1 $line-2]
    close $in
    set comments {}
    foreach text $lines {
      if {[regexp {^\s*(#.*)$} $text -> comment]} {
        lappend comments $comment
      }
    }
    if {[llength $comments] > 0} {
      append ::handoff_text "\n" [join $comments "\n"] "\n"
    }
    dict set ::handoff_last_line $path $line
  }
  set command [lindex $words 0]
  foreach word [lrange $words 1 end] {
    if {[string match {\[*\]} $word]} {
      append command " " $word
    } else {
      append command " " [list $word]
    }
  }
  if {[string match *-arrivals* $command]} {
    error "at_mean_arrival used outside a port delay: $command"
  }
  append ::handoff_text $command "\n"
}

# Writes the hand-off SDC of one mode and returns the reference register of each of its clocks.
# The constraints are first read with the budgets against the bare clocks, which sets the clocks,
# drivers and derates that the arrivals depend on.
proc write_handoff_sdc {constraint_path sdc_path corner library} {
  uplevel #0 [resolve_constraints $constraint_path {}]
  set references [reference_arrivals]

  set out [open $sdc_path w]
  puts $out "# generated by flow/handoff_sdc.tcl from constraints/[file tail $constraint_path], $corner corner ($library)"
  puts $out "# Port budgets are delays against the clock ports, counted from the clock arrival at the register"
  puts $out "# nearest the mean at this corner: an input's is its budget plus that arrival, an output's its budget"
  puts $out "# minus it, with the late arrival in -max delays and the early one in -min delays."
  dict for {name reference} $references {
    lassign $reference pin early late mean
    puts $out [format "# %s: mean %.3f ns, reference %s, early %.3f ns, late %.3f ns." $name $mean $pin $early $late]
  }
  puts -nonewline $out [resolve_constraints $constraint_path $references]
  close $out
  return $references
}
