# Lough-KSB layout settings, sourced by every stage

set design ksb
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir

# Views
set vt_flavors {R L SL}
set lib_corner SS
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_master fakeregfile_128x64
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $::env(MACRO_LIB)
set sdc_file $::env(SDC_FILE)
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Floorplan
# Outline frozen at 53% utilization of the RTL-freeze netlist at 4:1
set die_width 351.000
set die_height 87.750
set core_margin 1.08
set row_height 0.27
set site_width 0.054
set macro_halo 1.08
set pin_keepout 2.16
set channel_width 14.04
set channel_density 60
set bank_pattern {bank_sched}
set slot_pattern {slot_table}

# Pins
set south_groups {quad_valid quad_ready quad_data quad_slot_valid quad_slot kill_valid kill_ready kill_data rel_valid rel_ready rel_data}
set north_groups {sq_valid sq_ready sq_data sq_rsp_valid sq_rsp_data cmpl_valid cmpl_ready cmpl_data}
set west_groups {scan_in scan_out scan_en test_mode rst_n clk reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}
set horizontal_pin_layer M4
set vertical_pin_layer M5
set pin_pitch 0.288
set west_pin_pitch 0.384

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set power_only_layers {M8 M9}
set layer_adjustment 0.25
# Global route keeps these shares of each layer's tracks for the detailed
# router (specification, section Layout).
set route_reserve {M2 0.05 M3 0.05 M4 0.0 M5 0.10 M6 0.0 M7 0.10}

# Power
set supply_volts 0.7
set bump_pitch 50.0
set bump_pad 16.0
set block_power_w 0.056
set macro_power_w 0.0015

# Placement
set place_density 0.62
set tap_distance 25

# Spare cells
# One group on each point of a grid over the core, about 1% of the cell
# area in all. The library has no 2:1 mux, so an AO22 and an inverter of
# the group make one.
set spare_columns 20
set spare_rows 6
set spare_group {INVx2 2 BUFx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 AO22x1 1 DFFHQNx1 2}

# Scan
set scan_chains_clk 8
set scan_chains_reg_clk 1
set scan_buffer_fanout 24
set scan_buffer_cell BUFx4f_ASAP7_75t_L
set scan_trunk_cell BUFx8_ASAP7_75t_L

# Views of a fresh session
proc read_views {} {
  global tech_lef platform_dir vt_flavors macro_lef
  read_lef $tech_lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $macro_lef
  read_libs
}

proc read_libs {} {
  global platform_dir vt_flavors lib_corner macro_lib
  foreach vt $vt_flavors {
    set lib_vt [dict get {R RVT L LVT SL SLVT} $vt]
    foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $part $lib_vt $lib_corner]
    }
  }
  read_liberty $macro_lib
}

# Layers and wire values
proc set_layers {} {
  global platform_dir signal_layers clock_layers layer_adjustment
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
}

# Constraints
# The messages of read_sdc are kept, so that the checks can fail on names
# that match nothing.
proc read_constraints {} {
  global sdc_file
  sta::redirect_string_begin
  read_sdc $sdc_file
  set ::sdc_messages [sta::redirect_string_end]
  puts -nonewline $::sdc_messages
  set_dont_use $::dont_use_cells
}

# Test inputs
# The constraints of both modes hold scan_en and test_mode constant, which
# hides the nets they drive (scan enables, clock-gate test enables, reset
# bypass) from the slew and capacitance repair. The repair of those nets
# runs with the constants lifted, then the constraints are read again.
proc repair_design_with_test_inputs {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  read_constraints
}

# Slew limit violations with the test inputs free, for the stage reports
# and the ECO's decision
proc slew_violations_with_test_inputs {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set count [sta::max_slew_violation_count]
  read_constraints
  return $count
}

# A stage's start from the database of the stage before
proc load_stage {odb} {
  read_db $odb
  read_libs
  read_constraints
  set_layers
}
