# Global placement with scan flops, then the chains by location
source [file dirname [info script]]/settings.tcl

# The constraints are read after the swap, because the swap replaces the
# flop instances and the timer would drop exceptions that name them.
read_db $results_dir/2_pdn.odb
read_libs
source [file dirname [info script]]/scan_swap.tcl
read_constraints
set_layers

# Port buffers
# Every switching port gets a buffer of its own. The scan ports get theirs
# when the chains are stitched.
set before_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before_buffers [$inst getName] 1
}
buffer_ports -inputs -outputs

# Placement and the later repairs remove or fold buffers they find
# useless, the port buffers among them (sq_valid lost its buffer in runs at
# ca459b2, once in placement and once in the repair behind the tree), so
# the buffers that buffer_ports put in are kept as inserted to the end.
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before_buffers [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_placement -timing_driven -density $place_density

source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/spares.tcl

report_design_area
write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $results_dir/3_place.v
