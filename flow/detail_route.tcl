# Detailed route on the global route's guides
source [file dirname [info script]]/corners.tcl

load_corners $results_dir/6_1_global_route.odb

detailed_route \
  -output_drc $reports_dir/6_2_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -verbose 1
set markers [report_entries $reports_dir/6_2_drc.rpt]
set wiring [check_wiring]

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $results_dir/6_2_detail_route.odb
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 6_2_detail_route drc_markers $markers wiring_faults $wiring
