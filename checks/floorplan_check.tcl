# Placed design and layout settings against the floorplan and scan targets
source [file join [file dirname [info script]] .. flow settings.tcl]

# Targets
set frozen_die {351.000 87.750}
# Cell area of the RTL-freeze netlist (ca459b2), which set the outline
set frozen_cell_area 12412.7
set frozen_utilization 0.53
set reserve_floor {M2 0.05 M3 0.05 M4 0.0 M5 0.10 M6 0.0 M7 0.10}
set top_signal_layer M7
set power_layers {M8 M9}
set chain_count(clk) 8
set chain_count(reg_clk) 1

set check_db $results_dir/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set check_db $::env(CHECK_DB)
}
read_db $check_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0

proc result {name ok detail} {
  global faults
  if {$ok} {
    puts [format "PASS %-16s %s" $name $detail]
  } else {
    puts [format "FAIL %-16s %s" $name $detail]
    incr faults
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc box_area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc overlap {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Settings
result settings [expr {[list $die_width $die_height] eq $frozen_die}] \
  "outline $die_width x $die_height um"
set signal_top [lindex [split $signal_layers -] end]
set clock_top [lindex [split $clock_layers -] end]
result layers [expr {$signal_top eq $top_signal_layer && $clock_top eq $top_signal_layer && $power_only_layers eq $power_layers}] \
  "signals $signal_layers, clocks $clock_layers, power only $power_only_layers"
set reserve_ok [expr {[dict size $route_reserve] == [dict size $reserve_floor]}]
dict for {layer floor} $reserve_floor {
  if {![dict exists $route_reserve $layer] || [dict get $route_reserve $layer] < $floor} {
    set reserve_ok 0
  }
}
result route_reserve $reserve_ok "global route keeps $route_reserve"
result chain_settings [expr {$scan_chains_clk == $chain_count(clk) && $scan_chains_reg_clk == $chain_count(reg_clk)}] \
  "$scan_chains_clk chains on clk, $scan_chains_reg_clk on reg_clk"

# Outline
set die_w [um [expr {[$die xMax] - [$die xMin]}]]
set die_h [um [expr {[$die yMax] - [$die yMin]}]]
set core_area [box_area $core]
set aspect [expr {$die_w / $die_h}]
result outline [expr {abs($die_w - [lindex $frozen_die 0]) < 0.0005 && abs($die_h - [lindex $frozen_die 1]) < 0.0005}] \
  [format "die %.3f x %.3f um = %.2f um2, %.3f:1" $die_w $die_h [expr {$die_w * $die_h}] $aspect]
set synth_area [odb::dbDoubleProperty_find $block synth_cell_area]
set macro_area [odb::dbDoubleProperty_find $block macro_area]
if {$synth_area eq "NULL" || $macro_area eq "NULL"} {
  result utilization 0 "the database holds no floorplan derivation"
} else {
  # The 53% holds for the netlist that set the outline. Later netlists are
  # held by the density ceiling and the routing reserves instead.
  set frozen [expr {($frozen_cell_area + [$macro_area getValue]) / $core_area}]
  result utilization [expr {abs($frozen - $frozen_utilization) < 0.005}] \
    [format "%.2f%% of the %.1f um2 core at RTL freeze (%.0f%%)" [expr {100 * $frozen}] $core_area \
    [expr {100 * $frozen_utilization}]]
  set planned [expr {([$synth_area getValue] + [$macro_area getValue]) / $core_area}]
  puts [format "INFO %-16s %.2f%% of the core from this netlist and the macros" netlist_use [expr {100 * $planned}]]
}

# Placed use
# The density ceiling of the placed design is make check-util's.
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  set used [expr {$used + [box_area [$inst getBBox]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
puts [format "INFO %-16s %.2f%% of the core with cells, taps and macros" placed_use [expr {100 * $used / $core_area}]]

# Macro row
# Pairs from west to east: banks 0 to 3, the slot table, banks 4 to 7. The
# west SRAM of each pair is mirrored so that both face the channel.
set row {}
foreach inst $macros {
  lappend row [list $inst [lindex [$inst getLocation] 0]]
}
set row [lsort -integer -index 1 $row]
set expected {}
foreach index {0 1 2 3} {
  lappend expected [list $bank_pattern $index]
}
foreach index {0 1 2 3} {
  lappend expected [list $slot_pattern $index]
}
foreach index {4 5 6 7} {
  lappend expected [list $bank_pattern $index]
}
set order_ok [expr {[llength $row] == 12}]
set orient_ok $order_ok
set level_ok $order_ok
set position 0
set first_y [lindex [[lindex $row 0 0] getLocation] 1]
foreach entry $row want $expected {
  set inst [lindex $entry 0]
  if {$inst eq ""} {
    break
  }
  lassign $want pattern index
  set word [expr {$pattern eq $bank_pattern ? "bank" : $slot_pattern}]
  set name [$inst getName]
  if {![string match *${pattern}* $name] || ![regexp "${word}\\D*?${index}\\D" $name]} {
    set order_ok 0
    puts "  position $position holds $name"
  }
  set want_orient [expr {$position % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $want_orient} {
    set orient_ok 0
    puts "  $name is [$inst getOrient], not $want_orient"
  }
  if {[lindex [$inst getLocation] 1] != $first_y} {
    set level_ok 0
  }
  incr position
}
result macro_order $order_ok "banks 0 to 3, slot table 0 to 3, banks 4 to 7, west to east"
result macro_orient $orient_ok "pairs MY then R0, pins facing the shared channel"
set row_box [[lindex $row 0 0] getBBox]
set row_mid [um [expr {([$row_box yMin] + [$row_box yMax]) / 2}]]
set core_mid [um [expr {([$core yMin] + [$core yMax]) / 2}]]
result macro_row [expr {$level_ok && abs($row_mid - $core_mid) < 1.1}] \
  [format "one row, centre %.2f um against the core's %.2f um" $row_mid $core_mid]

# Keep-outs
# No cell centre in a macro's halo or in the pin strips of a channel, and the
# middle of each channel within its density limit.
set halo [expr {round($macro_halo * $dbu)}]
set strip [expr {round(($macro_halo + $pin_keepout) * $dbu)}]
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set channels {}
for {set pair 0} {$pair < 6 && [llength $row] == 12} {incr pair} {
  set west [[lindex $row [expr {2 * $pair}] 0] getBBox]
  set east [[lindex $row [expr {2 * $pair + 1}] 0] getBBox]
  set x0 [$west xMax]
  set x1 [$east xMin]
  lappend zones [list $x0 [$west yMin] [expr {$x0 + $strip}] [$west yMax]]
  lappend zones [list [expr {$x1 - $strip}] [$west yMin] $x1 [$west yMax]]
  lappend channels [list [expr {$x0 + $strip}] [$west yMin] [expr {$x1 - $strip}] [$west yMax]]
}
set intruders 0
set channel_area [lrepeat [llength $channels] 0.0]
foreach inst $cells {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach zone $zones {
    lassign $zone x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      if {[incr intruders] <= 5} {
        puts "  [$inst getName] at ([um $x], [um $y]) lies in a keep-out"
      }
      break
    }
  }
  set index 0
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      lset channel_area $index [expr {[lindex $channel_area $index] + [box_area $box]}]
    }
    incr index
  }
}
# A global placement is not legal yet, and the legalizer clears the few
# cells that it leaves in keep-outs, so it may hold up to 5% of them there.
sta::redirect_string_begin
set legal [expr {![catch {check_placement}]}]
sta::redirect_string_end
set allowed [expr {$legal ? 0 : int(0.05 * [llength $cells])}]
result keep_outs [expr {$intruders <= $allowed && [llength $channels] == 6}] \
  "$intruders cells in halos or pin strips ([expr {$legal ? "legal placement" : "global placement, at most $allowed"}])"
set densest 0.0
foreach channel $channels area $channel_area {
  lassign $channel x0 y0 x1 y1
  set density [expr {$area / ([um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]])}]
  set densest [expr {max($densest, $density)}]
}
set strips 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
    incr strips
  }
}
result channels [expr {$densest <= $channel_density / 100.0 + 0.05 && $strips == 12}] \
  [format "densest channel %.0f%% (limit %d%%), %d pin strips blocked" [expr {100 * $densest}] $channel_density $strips]

# Pins
# Each group on its own edge, south and north groups centred, buses in bit
# order along the edge.
set pin_ok 1
set spans [dict create]
foreach {edge groups} [list south $south_groups north $north_groups west $west_groups] {
  foreach group $groups {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name ne $group && ![regexp "^${group}\\\[(\\d+)\\\]$" $name -> bit]} {
        continue
      }
      set pins [$bterm getBPins]
      if {[llength $pins] != 1} {
        set pin_ok 0
        puts "  $name has [llength $pins] pins"
        continue
      }
      set box [[lindex $pins 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
      set on_edge [dict get [dict create \
        south [expr {[$box yMin] == [$die yMin]}] \
        north [expr {[$box yMax] == [$die yMax]}] \
        west [expr {[$box xMin] == [$die xMin]}]] $edge]
      if {!$on_edge} {
        set pin_ok 0
        puts "  $name is not on the $edge edge"
      }
      if {[scan [string range $layer 1 end] %d] > [scan [string range $top_signal_layer 1 end] %d]} {
        set pin_ok 0
        puts "  $name is on $layer"
      }
      set along [expr {$edge eq "west" ? $y : $x}]
      if {$name ne $group} {
        lappend bits [list $bit $along]
      }
      dict lappend spans $edge $along
    }
    set previous ""
    foreach entry [lsort -integer -index 0 $bits] {
      if {$previous ne "" && [lindex $entry 1] <= $previous} {
        set pin_ok 0
        puts "  $group is out of bit order"
        break
      }
      set previous [lindex $entry 1]
    }
  }
}
foreach edge {south north} {
  set along [lsort -integer [dict get $spans $edge]]
  set mid [um [expr {([lindex $along 0] + [lindex $along end]) / 2}]]
  if {abs($mid - $die_w / 2.0) > 1.0} {
    set pin_ok 0
    puts [format "  %s pins centred at %.2f um, not %.2f" $edge $mid [expr {$die_w / 2.0}]]
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set listed [llength [concat {*}[dict values $spans]]]
result pins [expr {$pin_ok && $listed == $signal_ports}] \
  "$listed of $signal_ports ports on their edges, south and north centred"

# Routing layers
# Only the supplies have shapes on M8 and M9.
set layer_ok 1
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {!$supply && [[$wire getTechLayer] getName] in $power_layers} {
        set layer_ok 0
        puts "  [$net getName] has a shape on [[$wire getTechLayer] getName]"
      }
    }
  }
}
result power_layers $layer_ok "no signal shapes on [join $power_layers { and }]"
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
result route_layers [expr {[$block getMaxRoutingLayer] == $top_level && [$block getMaxLayerForClock] == $top_level}] \
  "the database routes signals up to level [$block getMaxRoutingLayer] and clocks up to [$block getMaxLayerForClock]"

# Scan chains
# Each chain is traced from scan_in through buffers, SI and QN to its
# scan_out, inside one clock domain.
proc loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend found $term
    }
  }
  return $found
}

proc single_input {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend inputs $term
    }
  }
  return [expr {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]}]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# Next SI pin or port reached from a net, through buffers and inverters
proc next_scan {net} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach term [loads $net] {
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[single_input $inst]} {
        lappend frontier [output_net $inst]
      }
    }
  }
  return {}
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[single_input $inst]} {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          set net [$term getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[[$source getMaster] isSequential]} {
      set clock [$source findITerm CLK]
      return [expr {$clock ne "NULL" && [clock_root $clock] ne $domain}]
    }
    if {![single_input $source]} {
      return 0
    }
    foreach term [$source getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  return 0
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set lengths [dict create clk {} reg_clk {}]
set chain_ok 1
for {set index 0} {$index < $chain_count(clk) + $chain_count(reg_clk)} {incr index} {
  set domain [expr {$index < $chain_count(clk) ? "clk" : "reg_clk"}]
  set bterm [$block findBTerm scan_in\[$index\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    set chain_ok 0
    puts "  chain $index has no scan_in"
    continue
  }
  set step [next_scan [$bterm getNet]]
  set length 0
  set last ""
  while {[lindex $step 0] eq "flop"} {
    set inst [lindex $step 1]
    set name [$inst getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      set chain_ok 0
      puts "  chain $index meets $name twice or off the scan flops"
      break
    }
    dict set scan_flops $name 1
    if {[clock_root [$inst findITerm CLK]] ne $domain} {
      set chain_ok 0
      puts "  chain $index leaves $domain at $name"
    }
    incr length
    set last $inst
    set step [next_scan [[$inst findITerm QN] getNet]]
  }
  if {$step ne [list port scan_out\[$index\]]} {
    set chain_ok 0
    puts "  chain $index ends at '$step', not at scan_out\[$index\]"
  }
  if {$last ne "" && [first_stage $last $domain]} {
    set chain_ok 0
    puts "  chain $index ends on the synchronizer stage [$last getName]"
  }
  dict lappend lengths $domain $length
}
set missed 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr missed
  }
}
set clk_lengths [lsort -integer [dict get $lengths clk]]
set balanced [expr {[llength $clk_lengths] == $chain_count(clk) && [lindex $clk_lengths end] - [lindex $clk_lengths 0] <= 1}]
result chains [expr {$chain_ok && $missed == 0 && $balanced && [dict size $scan_flops] > 0}] \
  "clk [join $clk_lengths /], reg_clk [dict get $lengths reg_clk], $missed scan flops off the chains"

# Scan enable reaches every scan flop through buffers only
set enable_ok [expr {[dict size $scan_flops] > 0}]
set reached 0
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {$net eq "NULL"} {
    continue
  }
  foreach term [loads $net] {
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SE"} {
      incr reached
    } elseif {[single_input $inst]} {
      lappend frontier [output_net $inst]
    }
  }
}
result scan_enable [expr {$enable_ok && $reached == [dict size $scan_flops]}] \
  "$reached of [dict size $scan_flops] SE pins from scan_en"

if {$faults} {
  puts "floorplan_check: $faults targets missed in $check_db"
  exit 1
}
puts "floorplan_check: PASS ($check_db)"
