source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/handoff_sdc.tcl

set database [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$flow/6_final.odb"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$flow/views"}]
set corner $::env(VIEWS_CORNER)
set library [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
file mkdir $views

# one corner alone, since with several loaded the fast view takes the slow clock latency
read_liberty $kit/platform/sg13g2_stdcell_$library.lib
foreach lib [lsort [glob $kit/sram/lib/RM_IHPSG13_1P_*_$library.lib]] {
  read_liberty $lib
}
read_db $database

# parasitics
# The kit's extraction rules are nominal only. Capacitance is scaled by 12% up at the slow
# corner and down at the fast one, as sign-off does.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {![info exists routed]} {
  error "[file tail $database] is not routed"
}
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
adjust_rc -cc_factor $scale -gndc_factor $scale
set spef $views/murre_tfp_$corner.spef
write_spef $spef
read_spef $spef

# hand-off constraints, each mode on its own
# sta::clear_sta drops the parasitics with the constraints, so the SPEF is read again after it.
set references [write_handoff_sdc $constraints/murre_tfp.shift.sdc $views/murre_tfp_$corner.shift.sdc $corner $library]
sta::clear_sta
read_spef $spef
dict for {clock reference} [write_handoff_sdc $constraints/murre_tfp.func.sdc $views/murre_tfp_$corner.func.sdc $corner $library] {
  dict set references $clock $reference
}
dict for {clock reference} $references {
  lassign $reference pin early late mean
  puts [format "views: %s at the registers, %s corner: mean %.4f ns; %s early %.4f ns, late %.4f ns" \
    $clock $corner $mean $pin $early $late]
}

# timing of the hand-off func constraints
sta::clear_sta
read_spef $spef
read_sdc $views/murre_tfp_$corner.func.sdc
report_worst_slack -max
report_worst_slack -min
report_tns

# hand-off func constraints without the input driving cell
# write_timing_model would count the driving cell of the clock ports into every arc, and that of
# a data input into its setup and hold values. The chip brings its own drivers.
set in [open $views/murre_tfp_$corner.func.sdc]
set text [read $in]
close $in
if {[regsub -all -line {^set_driving_cell .*$} $text {} text] == 0} {
  error "no set_driving_cell in murre_tfp_$corner.func.sdc"
}
sta::clear_sta
read_spef $spef
uplevel #0 $text

# timing model
set model $views/murre_tfp_$corner.lib
write_timing_model -library_name murre_tfp_$corner -cell_name murre_tfp $model

# supplies as pg_pins, which the model lists as plain inputs
set in [open $model]
set text [read $in]
close $in
regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage
regsub {(\n\s*nom_voltage[^\n]*\n)} $text "\\1  voltage_map(VDD, $voltage);\n  voltage_map(VSS, 0.0);\n" text
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pin "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
  if {![regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $pin text]} {
    error "no pin $name in $model"
  }
}
set out [open $model w]
puts -nonewline $out $text
close $out
