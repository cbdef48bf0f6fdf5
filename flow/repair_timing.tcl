# Setup and hold repair behind the clock tree, slow and fast corners
source [file dirname [info script]]/corners.tcl

load_corners $results_dir/5_1_cts.odb
estimate_parasitics -placement

repair_design_with_test_inputs
repair_timing -setup -setup_margin 0
repair_hold
detailed_placement
check_placement

estimate_parasitics -placement
set timing $reports_dir/5_2_repair_timing.txt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $timing
report_checks -corner slow -path_delay min -group_path_count 3 -digits 1 >> $timing
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 >> $timing
report_stage 5_2_repair

write_db $results_dir/5_2_repair.odb
