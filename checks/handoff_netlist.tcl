# Hand-off netlist with its SPEF and constraints, timed at SS
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] handoff_figures.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

read_views
set netlist [expr {$mode eq "physical" ? "ksb_physical.v" : "ksb.v"}]
read_verilog $handoff_dir/$netlist
link_design $design

set interface_ports 343
set ports [llength [get_ports *]]
result "$netlist ports" [expr {$ports == $interface_ports}] "$ports ports"

# Netlist with the physical-only cells
# It is only linked against the LEF views and counted.
if {$mode eq "physical"} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getType]
  }
  set fill [expr {[dict exists $counts CORE_SPACER] ? [dict get $counts CORE_SPACER] : 0}]
  set taps [expr {[dict exists $counts CORE_WELLTAP] ? [dict get $counts CORE_WELLTAP] : 0}]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  result "$netlist cells" [expr {$fill > 0 && $taps > 0}] "$total instances, $fill fill and $taps taps"
  exit $faults
}

# Constraints before parasitics, in the order sign-off reads them
set ::clock_tree_built 1
read_sdc $handoff_dir/ksb_$mode.sdc
set_operating_conditions -analysis_type on_chip_variation
read_spef $handoff_dir/ksb_slow.spef

# Worst slack against sign-off
# Sign-off picks its reference registers for the port budgets before it
# reads parasitics, and this session may pick others, so whole-block slack
# is shown for information and not judged.
foreach side {max min} {
  puts [format "INFO %-22s %8.1f ps, sign-off %8.1f ps" "$mode worst $side" [worst_slack -$side] \
    [expr {1000.0 * [signoff_worst $side]}]]
}
if {$mode ne "func"} {
  exit $faults
}

set port_paths [signoff_port_paths]
foreach {port direction clock} $port_paths {
  if {$direction eq "input"} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
    set point [lindex [get_property $path points] 0]
    set time [expr {[get_property $point arrival] + [get_property $path slack]}]
  } else {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
    set time [get_property $path arrival]
  }
  compare_port_time netlist $port $time
}
exit $faults
