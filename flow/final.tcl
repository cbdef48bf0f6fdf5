# Final database, DEF, netlist and parasitics for the hand-off
source [file dirname [info script]]/corners.tcl

load_corners $results_dir/7_eco.odb

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $results_dir/8_final.odb
write_def $results_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $filler_cells] $results_dir/final.v
# Spare cells and their places
set dbu [[ord::get_db_block] getDefUnits]
set spare_table [open $reports_dir/spare_cells.txt w]
puts $spare_table "# instance master x_um y_um, lower left corner"
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $spare_table [format "%-30s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
close $spare_table

detailed_route -check_only -output_drc $reports_dir/8_final_drc.rpt
set wiring [check_wiring]

# Parasitics
# The kit has one set of extraction rules, so both corners get the same
# file. Each is read for its own corner, as sign-off reads them.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner [dict keys $corners] {
  write_spef $results_dir/final_${corner}.spef
}
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results_dir/final_${corner}.spef
}

set timing $reports_dir/8_final_timing.txt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $timing
report_checks -corner slow -path_delay min -group_path_count 3 -digits 1 >> $timing
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_stage 8_final \
  drc_markers [report_entries $reports_dir/8_final_drc.rpt] \
  wiring_faults $wiring \
  slew_violations "[sta::max_slew_violation_count], [slew_violations_with_test_inputs] with the test inputs free"
