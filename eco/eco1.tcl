# ECO 1 on the routed release 1.2 database: slot-table SRAM clocks
source [file dirname [info script]]/../flow/corners.tcl

load_corners $::env(ECO_START)
set block [ord::get_db_block]

proc extracted_timing {} {
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  set worst {}
  foreach {corner side} {slow max slow min fast min} {
    lappend worst [lindex [corner_slack $corner $side] 0]
  }
  return $worst
}

proc sram_slacks {} {
  foreach macro [get_cells events.slot_table.g_group*.sram.macro] {
    set name [get_full_name $macro]
    set clock [get_property [get_pins $name/rclk] arrival_max_rise]
    set read [[lindex [find_timing_paths -corner slow -path_delay max -from $macro] 0] slack]
    set write [[lindex [find_timing_paths -corner slow -path_delay max -to $macro] 0] slack]
    puts [format "%-40s clock %6.1f ps  read %6.1f ps  address and data %6.1f ps" \
      $name $clock [sta::time_sta_ui $read] [sta::time_sta_ui $write]]
  }
}

set before [extracted_timing]
puts "extracted slack before the ECO: setup slow, hold slow, hold fast $before"
sram_slacks

# Cells before the edit
foreach inst [$block getInsts] {
  set state([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# SRAM clock buffers
# The read data of slot-table SRAMs 2 and 3 binds setup at SS, because their
# clocks arrive about 85 ps after the squash registers that capture it,
# while their address and write data keep 44 and 52 ps. Each of them has a
# BUFx12f at its clock pins, fed by a BUFx6f leaf buffer that also drives
# other branches. Going up one size at the leaf and one at the SRAM buffer
# moves both SRAM clocks about 7 ps earlier and sharpens their edge, and the
# leaf's other sinks move by less than 3 ps. Feeding the SRAM buffer one
# level higher in the tree moves it about 30 ps, which is more than SRAM 2's
# address side can give.
set early_groups {2 3}
set leaf_size BUFx12f_ASAP7_75t_L
set sram_buffer_size BUFx16f_ASAP7_75t_L

proc driver_of {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}

remove_fillers
global_route -start_incremental
foreach group $early_groups {
  set macro "events.slot_table.g_group\[$group\].sram.macro"
  set sram_buffer [driver_of $macro/rclk]
  set leaf_buffer [driver_of [get_full_name $sram_buffer]/A]
  foreach {cell size} [list $leaf_buffer $leaf_size $sram_buffer $sram_buffer_size] {
    puts "SRAM $group: [get_full_name $cell] [get_property $cell ref_name] -> $size"
    replace_cell $cell $size
  }
}

# Cells that keep their place and master are locked while the resized ones
# are legalized, so that the edit moves as few wires as it can.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists state($name)]
      && $state($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of every net whose pins were added, moved or resized
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists state($name)] && $state($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  puts "changed cell $name [[$inst getMaster] getName] at [$inst getLocation]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$changed cells changed, [dict size $touched] nets rerouted: [dict keys $touched]"
global_route -end_incremental

# Route, fill and supplies
detailed_route -output_drc $reports_dir/9_eco1_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement $filler_cells
global_connect
check_placement

# Final database, DEF, netlist and parasitics
# They are written ahead of extraction, which drops the router's patches.
write_db $results_dir/8_final.odb
write_def $results_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $filler_cells] $results_dir/final.v
detailed_route -check_only -output_drc $reports_dir/9_eco1_check_drc.rpt
set wiring [check_wiring]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner [dict keys $corners] {
  write_spef $results_dir/final_${corner}.spef
}
foreach corner [dict keys $corners] {
  read_spef -corner $corner $results_dir/final_${corner}.spef
}
set after {}
foreach {corner side} {slow max slow min fast min} {
  lappend after [lindex [corner_slack $corner $side] 0]
}
puts "extracted slack after the ECO: setup slow, hold slow, hold fast $after"
sram_slacks

set timing $reports_dir/9_eco1_timing.txt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $timing
report_checks -corner slow -path_delay min -group_path_count 3 -digits 1 >> $timing
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_stage 9_eco1 \
  cells_changed $changed \
  nets_rerouted [dict size $touched] \
  drc_markers [report_entries $reports_dir/9_eco1_check_drc.rpt] \
  wiring_faults $wiring \
  slew_violations "[sta::max_slew_violation_count], [slew_violations_with_test_inputs] with the test inputs free"
