# Floorplan: frozen outline, SRAM row, keep-outs, taps and pins
source [file dirname [info script]]/settings.tcl

read_views
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cell and macro area
set cell_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
    set macro_area_one $area
  } elseif {[$master isBlock]} {
    error "unexpected block [$inst getName] of [$master getName]"
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {[llength $macros] != 12} {
  error "expected 12 instances of $macro_master, found [llength $macros]"
}
set macro_area [expr {12 * $macro_area_one}]

# Outline
# The outline was frozen with the RTL, because the strip's width is set by
# the column pitch. Later netlists only report the utilization they give.
set m $core_margin
set die_w $die_width
set die_h $die_height
set core_w [expr {$die_w - 2.0 * $m}]
set core_h [expr {$die_h - 2.0 * $m}]
set core_area [expr {$core_w * $core_h}]
set rows [expr {round($core_h / $row_height)}]
if {abs($rows * $row_height - $core_h) > 1e-6 || abs($core_w / $site_width - round($core_w / $site_width)) > 1e-6} {
  error "core $core_w x $core_h um is off the row and site grid"
}

puts "Outline"
puts [format "  standard cells     %7d cells  %9.1f um2" $cell_count $cell_area]
puts [format "  SRAMs              %7d x %5.1f %9.1f um2" 12 $macro_area_one $macro_area]
puts [format "  die %.3f x %.3f um = %.2f um2 (%.2f:1)" $die_w $die_h [expr {$die_w * $die_h}] [expr {$die_w / $die_h}]]
puts [format "  core %.3f x %.3f um = %.1f um2 (%d rows), utilization %.2f%%" $core_w $core_h $core_area $rows \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $m $m [expr {$m + $core_w}] [expr {$m + $core_h}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# SRAM row
# Pairs face each other across a shared pin channel. The west macro of a pair
# is mirrored (MY) so that its pins, on the left edge of the master, face east.
# The index is the first number after the unit's name, as in
# bank_sched.g_bank[3].bank.sram.macro.
proc macro_index {inst word} {
  if {![regexp "${word}\\D*?(\\d+)" [$inst getName] -> index]} {
    error "no index in [$inst getName]"
  }
  return $index
}

set banks {}
set slots {}
foreach inst $macros {
  set name [$inst getName]
  if {[string match *${bank_pattern}* $name]} {
    lappend banks [list [macro_index $inst bank] $inst]
  } elseif {[string match *${slot_pattern}* $name]} {
    lappend slots [list [macro_index $inst $slot_pattern] $inst]
  } else {
    error "SRAM $name is neither a bank nor a slot-table SRAM"
  }
}
set banks [lsort -integer -index 0 $banks]
set slots [lsort -integer -index 0 $slots]
if {[llength $banks] != 8 || [llength $slots] != 4} {
  error "expected 8 bank and 4 slot-table SRAMs, found [llength $banks] and [llength $slots]"
}
set row_order {}
foreach entry [concat [lrange $banks 0 3] $slots [lrange $banks 4 7]] {
  lappend row_order [lindex $entry 1]
}

set macro_master_obj [[lindex $row_order 0] getMaster]
set macro_w [expr {[$macro_master_obj getWidth] / double($dbu)}]
set macro_h [expr {[$macro_master_obj getHeight] / double($dbu)}]

# Macro origins snap to 0.432 um in x (sites and M5 tracks) and 2.16 um in y
# (rows and M4 tracks), so that every SRAM pin lies on an M4 track.
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

set pair_pitch [expr {$core_w / 6.0}]
set macro_y [snap [expr {$m + ($core_h - $macro_h) / 2.0}] 2.16]
set channels {}
for {set pair 0} {$pair < 6} {incr pair} {
  set centre [expr {$m + ($pair + 0.5) * $pair_pitch}]
  set west [lindex $row_order [expr {2 * $pair}]]
  set east [lindex $row_order [expr {2 * $pair + 1}]]
  set west_x [snap [expr {$centre - $channel_width / 2.0 - $macro_w}] 0.432]
  set east_x [snap [expr {$centre + $channel_width / 2.0}] 0.432]
  place_macro -macro_name [$west getName] -location [list $west_x $macro_y] -orientation MY -exact
  place_macro -macro_name [$east getName] -location [list $east_x $macro_y] -orientation R0 -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
  lappend channels [list [expr {$west_x + $macro_w}] $east_x]
  puts [format "  pair %d: %-50s MY at %8.3f, %-50s R0 at %8.3f" $pair [$west getName] $west_x [$east getName] $east_x]
}
set macro_top [expr {$macro_y + $macro_h}]

# Pin channels
# Hard blockages keep a strip beside each pin edge free for the pin escapes,
# and the middle of the channel takes the bank pipeline at a limited density.
# The strips begin one tap width past the rows' ends, because the end caps of
# the channel rows sit there and a fixed cell under a blockage is illegal.
set tap_width [expr {[[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth] / double($dbu)}]
foreach channel $channels {
  lassign $channel channel_x0 channel_x1
  set row_x0 [expr {$m + ceil(($channel_x0 + $macro_halo - $m) / $site_width - 1e-6) * $site_width}]
  set strip_x0 [expr {$row_x0 + $tap_width}]
  set strip_x1 [expr {$channel_x1 - $macro_halo - $tap_width}]
  set keep_x0 [expr {$channel_x0 + $macro_halo + $pin_keepout}]
  set keep_x1 [expr {$channel_x1 - $macro_halo - $pin_keepout}]
  create_blockage -region [list $strip_x0 $macro_y $keep_x0 $macro_top]
  create_blockage -region [list $keep_x1 $macro_y $strip_x1 $macro_top]
  create_blockage -region [list $keep_x0 $macro_y $keep_x1 $macro_top] -max_density $channel_density
}

# Taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Channel taps
# The hard strips beside the pin edges split every channel row, so the cells
# and fillers in the middle of a row share no n-well with the end caps. A tap
# at the start of each row's middle part ties that well.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_w [$tap_master getWidth]
set site_dbu [expr {round($site_width * $dbu)}]
set channel_y0 [expr {round($macro_y * $dbu)}]
set channel_y1 [expr {round($macro_top * $dbu)}]
set channel_taps 0
foreach channel $channels {
  lassign $channel channel_x0 channel_x1
  set keep_x0 [expr {round(($channel_x0 + $macro_halo + $pin_keepout) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $channel_y0 || [$box yMax] > $channel_y1} {
      continue
    }
    set origin_x [lindex [$row getOrigin] 0]
    set tap_x [expr {$origin_x + int(ceil(double($keep_x0 - $origin_x) / $site_dbu)) * $site_dbu}]
    if {$tap_x < [$box xMin] || $tap_x + $tap_w > [$box xMax]} {
      continue
    }
    set tap [odb::dbInst_create $block $tap_master channel_tap_$channel_taps]
    $tap setOrient [$row getOrient]
    $tap setLocation $tap_x [$box yMin]
    $tap setPlacementStatus FIRM
    incr channel_taps
  }
}
puts "channel taps: $channel_taps"

# Pins
# Buses keep their bit order along the edge, bit 0 to the west on the south
# and north edges and to the south on the west edge.
proc edge_ports {groups} {
  set ports {}
  foreach group $groups {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $group} {
        lappend bits [list -1 $name]
      } elseif {[regexp "^${group}\\\[(\\d+)\\\]$" $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    if {$bits eq {}} {
      error "no port matches $group"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set pin_width 0.024
set pin_length 0.24
set south [edge_ports $south_groups]
set north [edge_ports $north_groups]
set west [edge_ports $west_groups]
foreach {ports y} [list $south 0 $north $die_h] {
  set first [expr {$die_w / 2.0 - ([llength $ports] - 1) * $pin_pitch / 2.0}]
  set index 0
  foreach port $ports {
    set x [on_track [expr {$first + $index * $pin_pitch}] 0.012 0.048]
    set centre_y [expr {$y == 0 ? $pin_length / 2.0 : $y - $pin_length / 2.0}]
    place_pin -pin_name $port -layer $vertical_pin_layer -location [list $x $centre_y] \
      -pin_size [list $pin_width $pin_length]
    incr index
  }
}

# The clock pin sits at mid-height, where the clock spine starts.
set first [expr {$die_h / 2.0 - [lsearch -exact $west clk] * $west_pin_pitch}]
set last [expr {$first + ([llength $west] - 1) * $west_pin_pitch}]
if {$first < 2.0 || $last > $die_h - 2.0} {
  error "west pins run from $first to $last um, past the edge"
}
set index 0
foreach port $west {
  set y [on_track [expr {$first + $index * $west_pin_pitch}] 0.012 0.048]
  place_pin -pin_name $port -layer $horizontal_pin_layer -location [list [expr {$pin_length / 2.0}] $y] \
    -pin_size [list $pin_length $pin_width]
  incr index
}

# Pin order for the neighbours
set order [open $results_dir/pin_order.txt w]
puts $order "# edge pin layer x_um y_um"
set listed {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$y < 1.0} {
        set edge south
        set key $x
      } elseif {$y > $die_h - 1.0} {
        set edge north
        set key $x
      } elseif {$x < 1.0} {
        set edge west
        set key $y
      } else {
        set edge east
        set key $y
      }
      lappend listed [list $edge $key [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}
foreach edge {south north west east} {
  foreach entry [lsort -real -index 1 [lsearch -all -inline -index 0 $listed $edge]] {
    lassign $entry edge key name layer x y
    puts $order [format "%-5s %-18s %-3s %9.3f %8.3f" $edge $name $layer $x $y]
  }
}
close $order

# The derivation stays with the design for the floorplan check.
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
odb::dbDoubleProperty_create $block macro_area $macro_area

report_design_area
write_db $results_dir/1_floorplan.odb
