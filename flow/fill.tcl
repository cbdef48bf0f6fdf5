# Filler cells and supply connections on the routed block
source [file dirname [info script]]/corners.tcl

load_corners $results_dir/6_2_detail_route.odb

# Fillers of every Vt, because a filler must match the implant of its
# neighbours. No decap cells: placed after routing, they can break spacing
# to the wires over their sites.
filler_placement $filler_cells
global_connect
check_placement

write_db $results_dir/6_3_fill.odb
