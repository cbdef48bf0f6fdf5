# Synthesis of the ksb block at the slow corner (gatesyn)

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The standard cells come first because the first library sets the units
# (ps, fF). RVT is read only for the port driver of the constraints and the
# clock gate that the RTL instantiates.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SYNTH_MACRO_LIB)

set platform $::env(PLATFORM_DIR)
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# Cells
# Every plain flop must have a scan twin with the same pins, because the
# layout flow swaps them one for one. Only DFFHQNx1 (SDFHx1) qualifies, so
# the other flops and all latches are barred. Sequential cells and clock
# gates stay LVT. The xp and x1p sizes are barred as in the platform.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  *_ASAP7_75t_R
  DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFL* DHL* DLL* SDF* ICG*
  DFFHQNx1_ASAP7_75t_SL DFFASRHQNx1_ASAP7_75t_SL
}
# The clock gate wrapper instantiates ICGx1. Clock gating is not inferred,
# so freeing it adds no gates.
unset_dont_use {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# Registers
# Registers keep their source names and values, so that the register-level
# checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set units [expr {[info exists ::env(SYNTH_UNITS)] ? $::env(SYNTH_UNITS) : {}}]
if {[llength $units]} {
  set_keep_hierarchy -in_place {*}$units
}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_checks -path_count 5000 -format end > $out/endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt

# Cell mix
# The specification allows at most 35% of the cells in SLVT.
set counts [dict create total 0 registers 0 macros 0 LVT 0 SLVT 0 RVT 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts total
  if {[string match fakeregfile_* $master]} {
    dict incr counts macros
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
    dict incr counts [dict get {SL SLVT L LVT R RVT} $flavor]
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
    dict incr counts registers
  }
}
set summary [open $out/summary.txt w]
dict for {name value} $counts {
  puts $summary "$name $value"
}
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts SLVT] / [dict get $counts total]}]]
close $summary

# Netlist
if {[llength $units]} {
  write_netlist -flat -paths $out/ksb.v
} else {
  write_netlist $out/ksb.v
  write_register_record $out/registers.tsv
}
