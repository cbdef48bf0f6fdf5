# Clock power by part at sign-off's power conditions

foreach name {CLOCK_POWER_SPEF CLOCK_POWER_PORTS CLOCK_POWER_ACTIVITY CLOCK_POWER_REPORT CLOCK_POWER_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL clock_power: $name is not set"
    exit 1
  }
  if {$name ne "CLOCK_POWER_TABLE" && ![file exists $::env($name)]} {
    puts "FAIL clock_power: no $::env($name) ($name)"
    exit 1
  }
}
set has_db [expr {[info exists ::env(CLOCK_POWER_DB)] && $::env(CLOCK_POWER_DB) ne ""}]
set has_def [expr {[info exists ::env(CLOCK_POWER_DEF)] && $::env(CLOCK_POWER_DEF) ne ""}]
if {$has_db == $has_def} {
  puts "FAIL clock_power: set exactly one of CLOCK_POWER_DEF and CLOCK_POWER_DB"
  exit 1
}
source [file join [file dirname [info script]] .. flow settings.tcl]
set clock_ports {clk reg_clk}

# Views at the typical corner
# The database must be one that openroad wrote.
set lib_corner TT
read_libs
if {$has_db} {
  set layout $::env(CLOCK_POWER_DB)
  read_db $layout
} else {
  set layout $::env(CLOCK_POWER_DEF)
  read_lef $tech_lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $macro_lef
  read_def $layout
}
read_spef $::env(CLOCK_POWER_SPEF)
set block [ord::get_db_block]

# Port loads and activity
# No clock is defined, because the timer would then run every clock
# ungated at its SDC rate. Every pin takes the workload's activity, as in
# sign-off. The port file was written in ns and pF, and the activity script
# keeps its table in the namespace ::so, which must exist first.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(CLOCK_POWER_PORTS)
namespace eval ::so {}
source $::env(CLOCK_POWER_ACTIVITY)
set scene [sta::cmd_scene]

# Clock network
# The tree is traced from the clock ports through buffers, inverters and
# the clock pins of clock gates. Every net on the way is a clock net.
proc output_pin {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[$pin net] ne "NULL"} {
      return $pin
    }
  }
  return NULL
}

proc load_kind {pin} {
  set inst [$pin instance]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    return sram
  }
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    return other
  }
  if {[$cell find_liberty_port GCLK] ne "NULL" && [get_property $pin lib_pin_name] eq "CLK"} {
    return gate
  }
  if {[$cell is_buffer] || [$cell is_inverter]} {
    return buffer
  }
  if {[get_property $pin is_register_clock]} {
    return register
  }
  return other
}

set pending {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL clock_power: no clock port $port"
    exit 1
  }
  lappend pending [list port $port [get_nets [[$bterm getNet] getName]]]
}
set clock_nets {}
set tree_cells {}
set gate_cells {}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lappend clock_nets $entry
  set net [lindex $entry 2]
  dict set loads $net {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set kind [load_kind $load]
    dict lappend loads $net [list $load $kind]
    if {$kind in {buffer gate}} {
      set inst [$load instance]
      set out [output_pin $inst]
      if {$out eq "NULL"} {
        continue
      }
      lappend pending [list $kind $inst [$out net]]
      if {$kind eq "buffer"} {
        lappend tree_cells $inst
      } else {
        lappend gate_cells $inst
      }
    }
  }
}
if {![llength $tree_cells]} {
  puts "FAIL clock_power: no tree buffer behind $clock_ports"
  exit 1
}

# Cells of the tree
# Internal and leakage power belong to the cell. The switching power of its
# output net is split below.
foreach part {tree gates wire register sram inputs other} {
  set watts($part) 0.0
}
set group_watts 0.0
set masters(tree) {}
set masters(gates) {}
set families {}
foreach {part cells} [list tree $tree_cells gates $gate_cells] {
  foreach inst $cells {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    set watts($part) [expr {$watts($part) + $internal + $leakage}]
    set group_watts [expr {$group_watts + $total}]
    dict incr masters($part) [get_property $inst ref_name]
    if {$part eq "tree"} {
      set family "other names"
      regexp {^(clk_trunk|clk_spine|clk_tap|clkbuf)_} [get_full_name $inst] -> family
      dict incr families $family
    }
  }
}

# Clock nets
# The switching power of a net goes to its wire and its loads in the share
# of their capacitance. A port has no cell to carry the switching power of
# its net, so that is computed here from the port's activity at the flow's
# supply, which is also the typical corner's.
set port_watts 0.0
set wire_cap 0.0
set unextracted {}
set pin_counts [dict create register 0 sram 0 inputs 0 other 0]
foreach entry $clock_nets {
  lassign $entry kind driver net
  set wire [$net wire_capacitance $scene max]
  set total [$net capacitance $scene max]
  set wire_cap [expr {$wire_cap + $wire}]
  if {$wire <= 0.0} {
    lappend unextracted [get_full_name $net]
  }
  if {$kind eq "port"} {
    set density [lindex [get_property [get_ports $driver] activity] 0]
    set switching [expr {0.5 * $total * $supply_volts * $supply_volts * $density}]
    set port_watts [expr {$port_watts + $switching}]
  } else {
    set switching [lindex [sta::instance_power $driver $scene] 1]
  }
  if {$total <= 0.0} {
    continue
  }
  set watts(wire) [expr {$watts(wire) + $switching * $wire / $total}]

  # Pin shares by library capacitance
  set pin_share [expr {$switching * ($total - $wire) / $total}]
  set caps {}
  set cap_sum 0.0
  foreach load [dict get $loads $net] {
    lassign $load pin load_kind
    set part [dict get {buffer inputs gate inputs register register sram sram other other} $load_kind]
    set cap [[$pin liberty_port] capacitance $scene max]
    lappend caps $part $cap
    set cap_sum [expr {$cap_sum + $cap}]
    dict incr pin_counts $part
  }
  if {$cap_sum <= 0.0} {
    set watts(other) [expr {$watts(other) + $pin_share}]
    continue
  }
  foreach {part cap} $caps {
    set watts($part) [expr {$watts($part) + $pin_share * $cap / $cap_sum}]
  }
}
if {[llength $unextracted]} {
  puts "FAIL clock_power: [llength $unextracted] clock nets have no extracted wire, first [lindex $unextracted 0]"
  exit 1
}

# Register clock edges
# A register's internal power on its clock pin sits inside the sequential
# figure. It is estimated by stopping every other pin of the registers,
# with their duty kept, and reading the registers' internal power again.
set registers {}
foreach entry $clock_nets {
  foreach load [dict get $loads [lindex $entry 2]] {
    if {[lindex $load 1] eq "register"} {
      lappend registers [[lindex $load 0] instance]
    }
  }
}
set registers [lsort -unique $registers]
set register_internal 0.0
foreach inst $registers {
  set register_internal [expr {$register_internal + [lindex [sta::instance_power $inst $scene] 0]}]
}

# Every duty is read before the first change, because a read after a change
# propagates the activity of the whole design again.
set stopped {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_register_clock]} {
      lappend stopped $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $stopped {
  sta::set_power_pin_activity $pin 0.0 $duty
}
set edge_internal 0.0
foreach inst $registers {
  set edge_internal [expr {$edge_internal + [lindex [sta::instance_power $inst $scene] 0]}]
}

# Sign-off figure
package require json
set in [open $::env(CLOCK_POWER_REPORT)]
set report [json::json2dict [read $in]]
close $in
if {![dict exists $report figures clock_power_mw]} {
  puts "FAIL clock_power: $::env(CLOCK_POWER_REPORT) has no clock_power_mw"
  exit 1
}
set signoff_mw [dict get $report figures clock_power_mw]

# Table
set parts_mw 0.0
foreach part {tree gates wire register sram inputs other} {
  set parts_mw [expr {$parts_mw + 1e3 * $watts($part)}]
}
set cells_mw [expr {1e3 * $group_watts}]
set port_mw [expr {1e3 * $port_watts}]
set table [open $::env(CLOCK_POWER_TABLE) w]
proc row {label value {note ""}} {
  global table
  set line [format "%-34s %9.4f  %s" $label $value $note]
  puts $table [string trimright $line]
  puts "clock_power: [string trimright $line]"
}
puts $table "# clock power of $layout, mW"
row "tree buffers" [expr {1e3 * $watts(tree)}] "[llength $tree_cells] cells, internal and leakage"
row "clock gates" [expr {1e3 * $watts(gates)}] "[llength $gate_cells] cells, internal and leakage"
row "clock wire" [expr {1e3 * $watts(wire)}] [format "%d nets, %.1f fF" [llength $clock_nets] [expr {$wire_cap * 1e15}]]
row "register clock pins" [expr {1e3 * $watts(register)}] "[dict get $pin_counts register] pins"
row "SRAM clock pins" [expr {1e3 * $watts(sram)}] "[dict get $pin_counts sram] pins"
row "tree and gate inputs" [expr {1e3 * $watts(inputs)}] "[dict get $pin_counts inputs] pins"
row "other loads" [expr {1e3 * $watts(other)}] "[dict get $pin_counts other] pins"
row "sum of parts" $parts_mw
row "of which clock port nets" $port_mw "nets driven by [join $clock_ports {, }]"
row "tree and gate cells" $cells_mw "all their power, as sign-off groups it"
row "sign-off clock_power_mw" $signoff_mw
row "cells less sign-off" [expr {$cells_mw - $signoff_mw}] [format "%.3f uW" [expr {1e3 * ($cells_mw - $signoff_mw)}]]
row "register clock edges" [expr {1e3 * $edge_internal}] \
  [format "internal, inside sequential, of %.4f mW for %d registers" [expr {1e3 * $register_internal}] [llength $registers]]
foreach part {tree gates} label {"tree buffers" "clock gates"} {
  foreach master [lsort [dict keys $masters($part)]] {
    puts $table [format "%-34s %9d" "$label $master" [dict get $masters($part) $master]]
  }
}
foreach family [lsort [dict keys $families]] {
  puts $table [format "%-34s %9d" "tree buffers named $family" [dict get $families $family]]
}
close $table

# The parts hold the port nets as well, which sign-off counts with no group.
set difference [expr {$parts_mw - $port_mw - $signoff_mw}]
if {abs($difference) > 0.001 * $signoff_mw} {
  puts [format "FAIL clock_power: parts less port nets differ from sign-off by %.4f mW" $difference]
  exit 1
}
puts [format "PASS clock_power: %.4f mW in parts, %.4f mW of them on the port nets, sign-off %.4f mW" \
  $parts_mw $port_mw $signoff_mw]
