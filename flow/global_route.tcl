# Global route, repair on routed estimates, antennas
source [file dirname [info script]]/corners.tcl

load_corners $results_dir/5_2_repair.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM pin access
# The SRAM pins are 24 nm squares on the edge, 24 nm from the ends of the
# macro's M4 supply stripes. Where a pin column lies on an M5 track (the
# upright SRAMs), the router dropped vias onto the pins from M5, and their
# M4 pads left about 2,100 spacing and short markers against the stripes.
# An M5 blockage along every pin column makes the router enter on M4
# along the track, as it does at the mirrored SRAMs.
set m5 [[ord::get_db_tech] findLayer M5]
set column_half_width [expr {round(0.1 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  odb::dbObstruction_create $block $m5 [expr {$pin_x - $column_half_width}] [$box yMin] \
    [expr {$pin_x + $column_half_width}] [$box yMax]
}

# Layer capacity
# Every edge that stayed over capacity in earlier runs sat at an SRAM
# corner, where the macro cuts a gcell and M4 and M6 carry the buses along
# the strip. The horizontal bus layers keep no reserve for that reason, and
# the others keep the shares of route_reserve.
dict for {layer reserve} $route_reserve {
  set_global_routing_layer_adjustment $layer $reserve
}

# M6 over the SRAMs
# Every east-west wire through the SRAM row crosses the SRAMs on M6. With
# no reserve there, global route filled 456 of the 525 tracks over
# slot-table SRAM 1, and the router left over 200 shorts. A region
# adjustment cut the capacity at its own edges to one track, so instead
# every eighth M6 track over each SRAM, one gcell in from its sides, is
# blocked while global route runs, and the blockages are taken out before
# the database is written. The edge gcells, which the macro cuts, keep
# their full capacity.
set m6 [[ord::get_db_tech] findLayer M6]
set m6_pitch [$m6 getPitch]
set edge_inset [expr {round(1.2 * $dbu)}]
set route_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [expr {[$box yMin] + $edge_inset}]} {$y < [$box yMax] - $edge_inset} {incr y [expr {8 * $m6_pitch}]} {
    lappend route_blockages [odb::dbObstruction_create $block $m6 [expr {[$box xMin] + $edge_inset}] $y \
      [expr {[$box xMax] - $edge_inset}] [expr {$y + $m6_pitch}]]
  }
}

file delete $reports_dir/6_1_congestion.rpt $reports_dir/6_1_congestion_repair.rpt

global_route -verbose -congestion_iterations 100 -congestion_report_file $reports_dir/6_1_congestion.rpt
set first_overflow [report_entries $reports_dir/6_1_congestion.rpt]

# Repair on routed estimates
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_with_test_inputs
repair_timing -setup -setup_margin 0
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/6_1_congestion_repair.rpt
set overflow [report_entries $reports_dir/6_1_congestion_repair.rpt]

# The incremental route keeps the old guides around the cells that repair
# moved, and on the df76156 netlist it left one vertical edge one track
# over, where the first full route had none. A full route with the repaired
# placement clears such leftovers.
if {$overflow > 0} {
  file delete $reports_dir/6_1_congestion_repair.rpt
  global_route -verbose -congestion_iterations 100 -congestion_report_file $reports_dir/6_1_congestion_repair.rpt
  set overflow [report_entries $reports_dir/6_1_congestion_repair.rpt]
}

# Antennas
# The kit's LEF has no antenna rules, so the check normally finds none.
set antennas [check_antennas -report_file $reports_dir/6_1_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file $reports_dir/6_1_antennas.rpt]
}

foreach obstruction $route_blockages {
  odb::dbObstruction_destroy $obstruction
}

estimate_parasitics -global_routing
report_stage 6_1_global_route overflow_edges "$first_overflow at the first route, $overflow after repair" \
  antenna_nets $antennas
if {$overflow > 0} {
  error "global route: $overflow gcell edges overflow, see $reports_dir/6_1_congestion_repair.rpt"
}

write_db $results_dir/6_1_global_route.odb
# The density check reads the placement that global route judged.
write_def $results_dir/6_1_global_route.def
