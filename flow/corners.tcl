# Two-corner sessions and stage reports, from the clock tree on
source [file dirname [info script]]/settings.tcl

set corners {slow SS fast FF}
set clock_wire_layer M5

# Hold is repaired to 9 ps at both corners: sign-off's aim of +5 ps, and
# 4 ps for the gap between the flow's final timing and sign-off's. On the
# release 1.3 layout, the FF endpoints within 5 ps of the flow's worst read
# up to 3.5 ps worse in sign-off (SS 2.5 ps), and the flow's worst lost
# 0.1 ps from repair to its final timing (make check-hold-correlation). A
# trial of this flow repaired to 6 ps read +6.4 ps in its final timing and
# +5.1 ps in sign-off at FF. Release 1.3 repaired to 16 ps, and 6,525 delay
# cells on scan links alone followed.
set hold_margin 9
set hold_delay_cells {*/HB*xp67_ASAP7_75t_*}
set filler_cells {}
foreach vt $vt_flavors {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Views at both corners
# The SRAM has one view, so both corners read the same file.
proc read_corner_libs {} {
  global platform_dir vt_flavors macro_lib corners
  define_corners {*}[dict keys $corners]
  dict for {corner lib_corner} $corners {
    foreach vt $vt_flavors {
      set lib_vt [dict get {R RVT L LVT SL SLVT} $vt]
      foreach part {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_[format $part $lib_vt $lib_corner]
      }
    }
    read_liberty -corner $corner $macro_lib
  }
}

# A stage's start with both corners loaded
# Behind the tree the SDC is read with the tree built, so that the port
# delays follow the mean arrival at the registers.
proc load_corners {odb} {
  read_db $odb
  read_corner_libs
  set ::clock_tree_built 1
  read_constraints
  set_layers
  set_wire_rc -clock -layer $::clock_wire_layer
}

proc corner_slack {corner side} {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  return [list $worst $total]
}

# Hold repair
# The HB delay cells are barred with the other weak cells, but they are
# offered here, because one delay cell takes the place of two or three
# buffers on a short path.
#
# The input ports' budgets count from the register whose clock arrives
# nearest the mean. Sign-off picks that register on its own extraction, and
# on the spine layout of 53413b3 its choice read 15 ps earlier than the
# flow's at the fast corner, so an input path that the flow had held to
# +12 ps missed hold by 3 ps there. On release 1.3 its choice read 5.3 ps
# later at FF and 6.5 ps later at SS. While hold is repaired, the inputs of
# clk therefore arrive port_hold_margin earlier than their budget says,
# which covers the 15 ps seen. Release 1.3 used 20 ps.
set port_hold_margin 15
set clk_input_ports {quad_* kill_* rel_* sq_* cmpl_* scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                     scan_in[4] scan_in[5] scan_in[6] scan_in[7]}

proc repair_hold {} {
  global hold_delay_cells hold_margin port_hold_margin clk_input_ports
  set ports [get_ports -filter "direction == input" $clk_input_ports]
  set edge [at_mean_arrival clk]
  set_input_delay {*}$edge -min [expr {-$port_hold_margin}] $ports
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use [get_lib_cells $hold_delay_cells]
  read_constraints
}

# Entries of a router's report of overflow or DRC markers, one entry an
# edge or a marker. The router writes no overflow report when there is none.
proc report_entries {report} {
  if {![file exists $report]} {
    return 0
  }
  set in [open $report]
  set count [regexp -all {violation type} [read $in]]
  close $in
  return $count
}

# Summary of a stage
proc report_stage {stage args} {
  global reports_dir corners
  set summary $reports_dir/${stage}_summary.txt
  set out [open $summary w]
  foreach corner [dict keys $corners] {
    lassign [corner_slack $corner max] setup_worst setup_total
    lassign [corner_slack $corner min] hold_worst hold_total
    puts $out [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" \
      $corner $setup_worst $setup_total $hold_worst $hold_total]
  }
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts $out [format "%-18s %d cells, %.1f%% SLVT" cells $cells [expr {100.0 * $slvt / $cells}]]
  foreach {name value} $args {
    puts $out [format "%-18s %s" $name $value]
  }
  close $out
  sta::redirect_file_append_begin $summary
  report_design_area
  report_clock_latency -digits 1
  report_clock_skew -digits 1
  sta::redirect_file_end
  puts [read [set in [open $summary]]]
  close $in
}
