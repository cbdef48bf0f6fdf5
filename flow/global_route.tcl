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
# The first route of the placed block overflowed on M6 and M4, the two
# horizontal layers that carry the buses along the strip, while M5 and M7
# stayed under a quarter full. The last overflowing edges sat at the
# corners of the slot-table SRAMs, where M4 is cut by the SRAM and M6 alone
# crosses the row. So M4 and M6 keep no reserve, and M2 and M3 keep less
# than the 0.25 of the placement stages, which let the short nets at those
# corners stay low. On the df76156 netlist one M2 edge in the south band,
# below the intake and scheduler, stayed one track over through every
# congestion pass while M2 as a whole was a quarter full, so M2 keeps 0.10.
# On the ca459b2 netlist with the clock spine and the port hold margin, two
# edges at the south corners of the slot-table SRAMs, one on M2 and one on
# M3, stayed one track over after the full route, with M2 at 26% and M3 at
# 35% of their capacity over the die. M2 and M3 then keep 0.05 and 0.10.
# With the chains stitched along the clock tree, one vertical edge at the
# south corner of bank 3's SRAM, on the channel side, stayed one track over,
# and with M5 and M7 at 0.10 one edge at a slot-table corner did, so the
# vertical layers keep 0.05 on M3 and 0.10 on M5 and M7. With the key
# table at the center of the south band, one horizontal edge there (13
# tracks, 12 used and one over) stayed over after repair, so M2 keeps no
# reserve either.
set_global_routing_layer_adjustment M2 0.0
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10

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

estimate_parasitics -global_routing
report_stage 6_1_global_route overflow_edges "$first_overflow at the first route, $overflow after repair" \
  antenna_nets $antennas
if {$overflow > 0} {
  error "global route: $overflow gcell edges overflow, see $reports_dir/6_1_congestion_repair.rpt"
}

write_db $results_dir/6_1_global_route.odb
