# Clock trees of clk and reg_clk
source [file dirname [info script]]/corners.tcl

read_db $results_dir/4_detail_place.odb
read_corner_libs
read_constraints
set_layers
set block [ord::get_db_block]

# Clock wires are estimated with M5's values. The platform's estimate is
# nearly three times that resistance, and would make the tree deeper than
# the M4 to M7 wires that it is routed on need.
set_wire_rc -clock -layer $clock_wire_layer

# SRAM clock pins
# They are taken off clk now and hung on the register tree afterwards. Left
# on, the tree builder gives the twelve SRAMs a macro tree of their own that
# arrives well apart from the registers and costs hold buffers.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {rclk wclk} {
      set iterm [$inst findITerm $name]
      lappend sram_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# Tree
# LVT buffers only, like the flops, and no inverters, so that every leaf
# has the polarity of the clock port. The tree aims 10 ps under the 60 ps
# clock-pin slew at the slow corner, because the routed tree of a first
# run built to 60 ps read 59.9 ps there.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_slew 50
set clock_skew 30
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx24_ASAP7_75t_L \
  -no_inverters \
  -max_slew $clock_slew \
  -max_skew $clock_skew \
  -apply_ndr root_only
report_cts -out_file $reports_dir/5_1_cts.rpt

# Ungated leaves of clk
# A leaf net counts when a tree buffer drives register clock pins and the
# way up to the clk port passes buffers only.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc reaches_clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach pin [all_registers -clock clk -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[dict exists $leaves $net]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [reaches_clock_port $net]} {
    dict set leaves $net [[$driver getInst] getLocation]
  }
}
puts "[dict size $leaves] ungated leaf nets of clk"

# SRAMs beside the nearest leaf
# Each SRAM gets a buffer of its own in its pin channel, fed from the net
# that feeds the nearest leaf buffer, so its two clock pins (25 fF each)
# arrive with the registers and load no leaf.
set dbu [$block getDefUnits]
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set hung {}
foreach {read_pin write_pin} $sram_clock_pins {
  set sram [$read_pin getInst]
  lassign [$read_pin getAvgXY] found x y
  set best NULL
  set best_distance 0
  dict for {net location} $leaves {
    lassign $location leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[driver_of $best] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set name [string map {. _ \\ {} [ _ ] _} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_${name}]
  set net [odb::dbNet_create $block clknet_${name}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $read_pin connect $net
  $write_pin connect $net
  set toward_channel [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$x + $toward_channel * 5 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  lappend hung [format "%s beside %s (%.1f um), fed from %s" [$sram getName] [$leaf_buffer getName] \
    [expr {$best_distance / double($dbu)}] [$feed getName]]
}
set out [open $reports_dir/5_1_sram_clocks.txt w]
puts $out [join $hung \n]
close $out
detailed_placement
check_placement

# Timing behind the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
report_stage 5_1_cts leaf_nets [dict size $leaves]

write_db $results_dir/5_1_cts.odb
