# Repair, legal placement and placed timing at the slow corner
source [file dirname [info script]]/settings.tcl

load_stage $results_dir/3_place.odb

# The legalizer takes a partial blockage for a full one and would empty the
# pin channels, so their density limits go once global placement has spread
# the cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
repair_design_with_test_inputs
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set timing $reports_dir/4_detail_place_timing.txt
set summary $reports_dir/4_detail_place_summary.txt
set out [open $timing w]
puts $out "# placed timing, $lib_corner libraries, derates of the SDC, estimated wires, ideal clocks"
close $out
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min -group_path_count 3 -digits 1 >> $timing
report_worst_slack -max -digits 1 > $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -digits 1 >> $summary
report_design_area >> $summary

write_db $results_dir/4_detail_place.odb
write_def $results_dir/4_detail_place.def

# Congestion of a first global route, for the report only
global_route -verbose -allow_congestion -congestion_report_file $reports_dir/4_congestion.rpt
