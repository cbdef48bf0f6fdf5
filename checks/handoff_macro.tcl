# Hand-off LEF and Liberty read back as a macro in a small top
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] handoff_figures.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set check_dir $::env(CHECK_DIR)
set view_corner $::env(VIEW_CORNER)
set lib_corner [dict get {slow SS fast FF} $view_corner]
file mkdir $check_dir

# Views
read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $handoff_dir/ksb.lef
read_libs
read_liberty $handoff_dir/ksb_${view_corner}.lib

# Ports of the netlist
set in [open $handoff_dir/ksb.v]
set netlist [read $in]
close $in
set declarations [string range $netlist 0 [string first "\n wire " $netlist]]
set netlist_ports {}
set buses {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+);} $declarations] {
  if {$range eq ""} {
    dict set netlist_ports $name $direction
    continue
  }
  lappend buses $name $direction $range
  regexp {\[(\d+):(\d+)\]} $range -> msb lsb
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    dict set netlist_ports "$name\[$bit\]" $direction
  }
}

# Pins of the abstract and the timing model
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "ksb.lef has no macro $design"
}
set lef_pins {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set supply_layers $name [[$box getTechLayer] getName] 1
      }
    }
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
}
set lib_pins {}
foreach pin [get_lib_pins ksb_${view_corner}/$design/*] {
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}

foreach {view pins} [list LEF $lef_pins "Liberty $lib_corner" $lib_pins] {
  set missing {}
  set wrong {}
  dict for {port direction} $netlist_ports {
    if {![dict exists $pins $port]} {
      lappend missing $port
    } elseif {[dict get $pins $port] ne $direction} {
      lappend wrong $port
    }
  }
  set extra [lmap pin [dict keys $pins] {expr {[dict exists $netlist_ports $pin] ? [continue] : $pin}}]
  result "$view ports" [expr {$missing eq {} && $wrong eq {} && $extra eq {}}] \
    "[dict size $pins] of [dict size $netlist_ports]; missing {$missing}, wrong direction {$wrong}, extra {$extra}"
}
foreach net_name {VDD VSS} {
  set layers [expr {[dict exists $supply_layers $net_name] ? [dict keys [dict get $supply_layers $net_name]] : {}}]
  result "LEF $net_name" [expr {"M8" in $layers && "M9" in $layers}] "layers {[lsort $layers]}"
}
if {$faults} {
  puts "the top is not built, because the views disagree on the ports"
  exit $faults
}

# Top
# Every port of the block goes to a port of the top, except the compared
# ones. An input is fed from a register through a BUFx2, the driver that the
# block's constraints assume, and an output goes to a register.
set top_ports {}
set declarations {}
set cells {}
set compared {}
set port_paths [signoff_port_paths]
foreach {port direction clock} $port_paths {
  set net [string trimright [regsub -all {[^A-Za-z0-9]+} $port _] _]
  dict set compared $port $net
  if {$direction eq "input"} {
    lappend top_ports ${net}_in
    append declarations "  input ${net}_in;\n  wire ${net}_q;\n  wire $net;\n"
    append cells "  DFFHQNx1_ASAP7_75t_L ${net}_launch (.CLK($clock), .D(${net}_in), .QN(${net}_q));\n"
    append cells "  BUFx2_ASAP7_75t_R ${net}_driver (.A(${net}_q), .Y($net));\n"
  } else {
    lappend top_ports ${net}_out
    append declarations "  output ${net}_out;\n  wire $net;\n"
    append cells "  DFFHQNx1_ASAP7_75t_L ${net}_capture (.CLK($clock), .D($net), .QN(${net}_out));\n"
  }
}
set connections {}
foreach {name direction range} $buses {
  lappend top_ports $name
  append declarations "  $direction $range $name;\n"
  regexp {\[(\d+):(\d+)\]} $range -> msb lsb
  set bits {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    set port "$name\[$bit\]"
    lappend bits [expr {[dict exists $compared $port] ? [dict get $compared $port] : $port}]
  }
  lappend connections ".$name\({[join $bits {, }]}\)"
}
dict for {port direction} $netlist_ports {
  if {[string match {*\[*} $port]} {
    continue
  }
  if {[dict exists $compared $port]} {
    lappend connections ".$port\([dict get $compared $port]\)"
    continue
  }
  lappend top_ports $port
  append declarations "  $direction $port;\n"
  lappend connections ".$port\($port\)"
}
set top_file $check_dir/ksb_top.v
set out [open $top_file w]
puts $out "module ksb_top ([join $top_ports {, }]);"
puts -nonewline $out $declarations
puts -nonewline $out $cells
puts $out "  $design block ([join $connections {, }]);"
puts $out "endmodule"
close $out

read_verilog $top_file
link_design ksb_top

# Floorplan
# The block sits in a core with 10.8 um of rows around it, and the registers
# are placed beside the compared pins.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set margin 10.8
set die_w [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
set die_h [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_w $die_h] \
  -core_area [list 1.08 1.08 [expr {$die_w - 1.08}] [expr {$die_h - 1.08}]]
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name block -location [list $margin $margin] -orientation R0
set macro [$block findInst block]
$macro setPlacementStatus FIRM

lassign [$macro getLocation] macro_x macro_y
set macro_top [expr {$macro_y + [$master getHeight]}]
foreach {port direction clock} $port_paths {
  set box [[lindex [[$master findMTerm $port] getMPins] 0] getBBox]
  set x [expr {$macro_x + ([$box xMin] + [$box xMax]) / 2}]
  set y [expr {$macro_y + ([$box yMin] + [$box yMax]) / 2}]
  if {$y < $macro_y + $dbu} {
    set y [expr {$macro_y - 2 * $dbu}]
  } elseif {$y > $macro_top - $dbu} {
    set y [expr {$macro_top + $dbu}]
  } else {
    set x [expr {$macro_x - 3 * $dbu}]
  }
  foreach role {launch driver capture} {
    set inst [$block findInst [dict get $compared $port]_$role]
    if {$inst ne "NULL"} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Constraints of the top
# The clocks are propagated, because with an ideal clock the top takes the
# model's clock-tree path (about 400 ps at SS) as a negative latency at the
# block's clock pin. Drivers and derates are those of the block's own
# constraints. The model's delay arcs carry no derate, while its setup and
# hold arcs already hold it, so the block takes the same derate as any cell.
# Each compared output carries the 4 fF of the block's constraints, less the
# register's pin.
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_groups -asynchronous -group clk -group reg_clk
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set output_load 4.0
set register_pin [get_property [lindex [get_lib_pins */DFFHQNx1_ASAP7_75t_L/D] 0] capacitance]
foreach {port direction clock} $port_paths {
  if {$direction eq "output"} {
    set_load [expr {$output_load - $register_pin}] [get_nets [dict get $compared $port]]
  }
}

# Port figures
foreach {port direction clock} $port_paths {
  set pin [get_pins block/$port]
  if {$direction eq "input"} {
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$path eq ""} {
      result "macro $port" 0 "no setup check at the pin"
      continue
    }
    set time [get_property $path required]
  } else {
    set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
    set time ""
    foreach point [expr {$path eq "" ? {} : [get_property $path points]}] {
      if {[get_full_name [get_property $point pin]] eq "block/$port"} {
        set time [get_property $point arrival]
      }
    }
    if {$time eq ""} {
      result "macro $port" 0 "no arc from $clock to the pin"
      continue
    }
  }
  if {$view_corner eq "slow"} {
    compare_port_time "macro $lib_corner" $port $time
  }

  # Hold is only shown. The top's registers are clocked straight from the
  # pin, with no tree to balance them against the block's own latency.
  set hold [lindex [find_timing_paths -through $pin -path_delay min] 0]
  if {$hold eq ""} {
    result "macro $lib_corner $port" 0 "no hold path through the pin"
  } else {
    puts [format "INFO %-22s hold slack in the top %.1f ps" "macro $lib_corner $port" [get_property $hold slack]]
  }
}
report_checks -through [get_pins block/*] -group_path_count 4 -format full_clock_expanded -digits 1 > $check_dir/top_$view_corner.rpt
report_checks -through [get_pins block/*] -path_delay min -group_path_count 4 -format full_clock_expanded -digits 1 >> $check_dir/top_$view_corner.rpt
exit $faults
