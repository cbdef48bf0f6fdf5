# Hand-off netlists of the final database
source [file dirname [info script]]/corners.tcl

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_db $results_dir/8_final.odb

# Every instance, fill and taps included, for the chip's own LVS and fill
write_verilog $handoff_dir/ksb_physical.v

# Logic only, for simulation and timing
# Fill and tap cells have no function and are left out. The tie cells stay,
# because they drive the constant inputs of the logic. The block has no decap
# cells.
set physical_only [concat TAPCELL_ASAP7_75t_R $filler_cells]
write_verilog -remove_cells $physical_only $handoff_dir/ksb.v

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  dict incr counts [expr {$name in $physical_only ? "removed" : "kept"}]
}
puts "netlist: [dict get $counts kept] instances in ksb.v, [dict get $counts removed] fill and tap cells only in ksb_physical.v"
