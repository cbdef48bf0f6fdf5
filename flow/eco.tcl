# Timing ECO on the routed and filled block
source [file dirname [info script]]/corners.tcl

load_corners $results_dir/6_3_fill.odb
set block [ord::get_db_block]

proc extracted_timing {} {
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  set worst {}
  foreach {corner side} {slow max slow min fast min} {
    lappend worst [lindex [corner_slack $corner $side] 0]
  }
  return $worst
}

# Extraction drops the router's patches, so the unchanged database is
# written first. The edit below ends in a detailed route, which restores
# them.
write_db $results_dir/7_eco.odb

# Setup below 30 ps and hold below the repair's margin count as violations
# here. Sign-off asks 29 ps of setup at SS, and the hold buffers that this
# stage adds on SRAM address pins take setup from the same paths.
set setup_margin 30
set before [extracted_timing]
set slew_before [slew_violations_with_test_inputs]
puts "extracted slack before the ECO: setup slow, hold slow, hold fast $before; slew violations $slew_before"
lassign $before setup_slow hold_slow hold_fast
if {$setup_slow >= $setup_margin && min($hold_slow, $hold_fast) >= $hold_margin && $slew_before == 0} {
  puts "no violations, the routed database goes on unchanged"
  report_stage 7_eco changed_nets 0
  exit
}

# Cells before the edit
foreach inst [$block getInsts] {
  set state([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Edit
# Cells that keep their place and master are locked while the new and
# resized ones are legalized, so that the edit moves as few wires as it can.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -few_cells -skip_cell_moves
repair_hold

# Hold buffers load the nets they hang on, and in the release 1.2 layout two
# such nets went over the slew limit, so the slew repair comes last.
repair_design_with_test_inputs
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists state($name)] && $state($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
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
puts "[dict size $touched] nets rerouted"
global_route -end_incremental

# Route, fill and supplies
detailed_route -output_drc $reports_dir/7_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement $filler_cells
global_connect
check_placement

set markers [report_entries $reports_dir/7_eco_drc.rpt]
set wiring [check_wiring]
write_db $results_dir/7_eco.odb
set after [extracted_timing]
puts "extracted slack after the ECO: setup slow, hold slow, hold fast $after"
report_stage 7_eco changed_nets [dict size $touched] drc_markers $markers wiring_faults $wiring
