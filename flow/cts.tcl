# Clock trees of clk and reg_clk, and the scan chains along them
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

# Spine of clk
# The clock enters at the middle of the west edge. A trunk with a repeater
# in the pin channel of banks 2 and 3 takes it to the centre of the strip,
# where a buffer drives the spine along the SRAM row, to the west and to the
# east. The spine has five taps: one in the pin channel of each bank pair
# and one at the centre, beside the slot table. Each register and clock
# gate of clk hangs on the tap nearest to it; the SRAMs join the register
# tree afterwards, as below. The tree builder then builds and balances the
# trees under the taps and the clock gates, with the spine cells kept as
# placed. Repeaters stand at most 1.5 pair pitches (about 87 um) apart, so
# the clock edge stays sharp along the spine.
set dbu [$block getDefUnits]
set spine_cell [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set clk_net [[$block findBTerm clk] getNet]
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Channel centres of the SRAM pairs, west to east, from the placed SRAMs
set row_top 0
set west_edges {}
set east_edges {}
set bank_pair_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set row_top [expr {max($row_top, [$box yMax])}]
  if {[$inst getOrient] eq "MY"} {
    lappend west_edges [list [$box xMax] [string match *${bank_pattern}* [$inst getName]]]
  } else {
    lappend east_edges [$box xMin]
  }
}
set channels {}
foreach west [lsort -integer -index 0 $west_edges] east_edge [lsort -integer $east_edges] {
  lassign $west west_edge is_bank
  lappend channels [list [expr {($west_edge + $east_edge) / 2}] $is_bank]
}
set bank_channels {}
set slot_channels {}
foreach channel $channels {
  lassign $channel x is_bank
  if {$is_bank} {
    lappend bank_channels $x
  } else {
    lappend slot_channels $x
  }
}
if {[llength $bank_channels] != 4 || [llength $slot_channels] != 2} {
  error "spine: [llength $bank_channels] bank pair and [llength $slot_channels] slot pair channels found, 4 and 2 expected"
}
lassign $bank_channels bank01_x bank23_x bank45_x bank67_x
lassign $slot_channels slot01_x slot23_x

# The centre cells sit just above the SRAM row, since the gap between the
# slot table's pairs takes no cells.
set above_row [expr {$row_top + round(1.08 * $dbu)}]

proc spine_cell {name x y input_net} {
  global block spine_cell
  set inst [odb::dbInst_create $block $spine_cell ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

set sinks [$clk_net getITerms]
lassign [[lindex [$clk_net getBTerms] 0] getFirstPinLocation] found pin_x pin_y

# Trunk: beside the pin, then in the channel of banks 2 and 3
set trunk_start [spine_cell clk_trunk_0 [expr {[$core xMin] + round(2.16 * $dbu)}] $pin_y $clk_net]
set trunk_end [spine_cell clk_trunk_1 $bank23_x $centre_y $trunk_start]
# Spine: the centre driver, then on each side a repeater in the slot
# table's channel and one in the inner bank pair's channel, which drives
# the two bank pair taps of its side
set spine_centre [spine_cell clk_spine_centre $centre_x $above_row $trunk_end]
set spine_west_slot [spine_cell clk_spine_west_0 $slot01_x $centre_y $spine_centre]
set spine_east_slot [spine_cell clk_spine_east_0 $slot23_x $centre_y $spine_centre]
set spine_west [spine_cell clk_spine_west_1 $bank23_x $centre_y $spine_west_slot]
set spine_east [spine_cell clk_spine_east_1 $bank45_x $centre_y $spine_east_slot]
# The centre tap lies two repeaters nearer the root than the bank pair
# taps, so two repeaters beside it match their delay.
set centre_match [spine_cell clk_spine_centre_0 [expr {$centre_x - round(4.32 * $dbu)}] $above_row $spine_centre]
set centre_match [spine_cell clk_spine_centre_1 [expr {$centre_x + round(4.32 * $dbu)}] $above_row $centre_match]
set tap_xs [list $bank01_x $bank23_x $centre_x $bank45_x $bank67_x]
set tap_nets [list \
  [spine_cell clk_tap_0 $bank01_x $centre_y $spine_west] \
  [spine_cell clk_tap_1 $bank23_x $centre_y $spine_west] \
  [spine_cell clk_tap_2 $centre_x $above_row $centre_match] \
  [spine_cell clk_tap_3 $bank45_x $centre_y $spine_east] \
  [spine_cell clk_tap_4 $bank67_x $centre_y $spine_east]]

# Each sink to its nearest tap
set tap_loads [lrepeat [llength $tap_xs] 0]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set best 0
  for {set index 1} {$index < [llength $tap_xs]} {incr index} {
    if {abs($x - [lindex $tap_xs $index]) < abs($x - [lindex $tap_xs $best])} {
      set best $index
    }
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets $best]
  lset tap_loads $best [expr {[lindex $tap_loads $best] + 1}]
}

# The spine stays as built
foreach inst [$block getInsts] {
  if {[string match clk_trunk_*_buffer [$inst getName]] || [string match clk_spine_*_buffer [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}

set out [open $reports_dir/5_1_clock_spine.txt w]
puts $out "clk spine, trunk from the pin at y [format %.2f [expr {$pin_y / double($dbu)}]] um"
foreach x $tap_xs net $tap_nets loads $tap_loads {
  puts $out [format "  %-10s at x %7.2f um, %4d sinks" [$net getName] [expr {$x / double($dbu)}] $loads]
}
close $out

# Clock gates
# Most gates drive one or two registers, but those of the key table's keys
# and of the bank pipelines drive 8 to 64. ICGx1 gives 86 ps of slew into
# 11 fF at the slow corner, so the tree builder hung a buffer under each of
# them, about 1,000 in release 1.3. ICGx5 drives such a group itself, with
# the same clock pin capacitance on the tree above.
set strong_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
set upsized 0
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 4} {
    $inst swapMaster $strong_gate
    incr upsized
  }
}
puts "$upsized clock gates with more than four registers upsized to [$strong_gate getName]"

# Tree
# LVT buffers only, like the flops, and no inverters, so that every leaf
# has the polarity of the clock port. The tree aims about 15 ps under the
# 60 ps clock-pin slew at the slow corner (4/5 of clock_slew, less what
# routing adds), because the routed tree of a first run built to 60 ps
# read 59.9 ps there. Leaves take up to 40 sinks within 70 um: with the
# tree builder's own clusters, a leaf buffer drove five clock gates on
# average, and the buffers of the ungated tree took 8.8 of the 10.5 mW of
# clock power in release 1.3. Sign-off holds each register within 55.6 ps
# (5% of the period) of the mean arrival, and the skew limit stays at that
# spread. At 30 ps the tree builder balanced one netlist with 755 more
# buffers than at 55 ps, where it stops at the 46 ps its clusters give.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_slew 56
set clock_skew 55
set leaf_sinks 40
set leaf_diameter 70
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf BUFx24_ASAP7_75t_L \
  -no_inverters \
  -max_slew $clock_slew \
  -max_sink_slew $clock_slew \
  -max_skew $clock_skew \
  -sink_clustering_size $leaf_sinks \
  -sink_clustering_max_diameter $leaf_diameter \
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

# SRAM clocks
# Each SRAM clock pin gets a buffer of its own beside the macro. The SRAM
# asks 50 ps of hold on every input, so a pin that is clocked with the
# registers that drive it costs one or two delay cells on each data bit.
# Such a pin is fed from higher up the tree instead, so that it arrives
# sram_early ahead of the registers' mean arrival at the slow corner. Its
# reads gain the same time. The slot table's read address comes through
# the wake-up pick with little setup margin, so its read clocks stay at the
# registers' arrival and pay for their hold.
set sram_early {bank_rclk 75 bank_wclk 75 slot_rclk 0 slot_wclk 50}

estimate_parasitics -placement
set register_sum 0.0
set register_count 0
set sink_arrival [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set register_sum [expr {$register_sum + $arrival}]
  incr register_count
  dict set sink_arrival [[sta::sta_to_db_pin $pin] getNet] $arrival
}
set register_mean [expr {$register_sum / $register_count}]

# Nets from a leaf buffer's input up to the taps, each with the buffer
# input it feeds on the way. The spine's nets are dont_touch, so the chain
# stops below them.
proc feed_chain {buffer} {
  set chain {}
  set inst $buffer
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    if {[$net isDoNotTouch]} {
      break
    }
    lappend chain [list $net $inst]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
  }
  return $chain
}

set dbu [$block getDefUnits]
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set hung {}
foreach clock_pin $sram_clock_pins {
  set sram [$clock_pin getInst]
  set pin_name [[$clock_pin getMTerm] getName]
  set kind [expr {[string match *${bank_pattern}* [$sram getName]] ? "bank" : "slot"}]
  set early [dict get $sram_early ${kind}_$pin_name]
  lassign [$clock_pin getAvgXY] found x y

  # Nearest ungated leaf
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
  set chain [feed_chain $leaf_buffer]
  if {[llength $chain] == 0} {
    set chain [list [list $best $leaf_buffer]]
  }

  # Feed point: the lowest net whose arrival, plus one buffer stage, meets
  # the aim
  set stage [expr {[dict get $sink_arrival $best] - [get_property [get_pins [$leaf_buffer getName]/A] arrival_max_rise]}]
  set aim [expr {$register_mean - $early}]
  set level 0
  if {$early > 0} {
    for {} {$level < [llength $chain] - 1} {incr level} {
      lassign [lindex $chain $level] net inst
      if {[get_property [get_pins [$inst getName]/A] arrival_max_rise] + $stage <= $aim} {
        break
      }
    }
  }
  lassign [lindex $chain $level] feed feed_inst

  set name [string map {. _ \\ {} [ _ ] _} [$sram getName]]_$pin_name
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_${name}]
  set net [odb::dbNet_create $block clknet_${name}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  set toward_channel [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$x + $toward_channel * 5 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  lappend hung [list [$sram getName]/$pin_name $early $level [$feed getName] clkbuf_${name} $chain $aim]
}

# Second look at the feeds
# The feed was chosen before its new buffer and wire existed, and that
# estimate can leave a pin a whole stage later than its aim, with a delay
# cell on each of its inputs. A pin that arrives more than 20 ps after its
# aim moves one level up its chain, for at most two rounds.
set feed_tolerance 20.0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set checked {}
  foreach entry $hung {
    lassign $entry pin early level feed buffer chain aim
    set sink [get_pins -of_objects [get_nets [string map {clkbuf_ clknet_} $buffer]] -filter "direction == input"]
    set arrival [get_property $sink arrival_max_rise]
    if {$early > 0 && $arrival > $aim + $feed_tolerance && $level < [llength $chain] - 1} {
      incr level
      set feed_net [lindex $chain $level 0]
      set input [[$block findInst $buffer] findITerm A]
      $input disconnect
      $input connect $feed_net
      set feed [$feed_net getName]
      incr moved
    }
    lappend checked [list $pin $early $level $feed $buffer $chain $aim]
  }
  set hung $checked
  if {$moved == 0} {
    break
  }
}

# Arrivals of the SRAM clocks against the aim
estimate_parasitics -placement
set out [open $reports_dir/5_1_sram_clocks.txt w]
puts $out [format "registers of clk: mean arrival %.1f ps at the slow corner" $register_mean]
puts $out [format "%-48s %6s %6s %8s  %s" pin early levels arrival feed]
foreach entry $hung {
  lassign $entry pin early level feed buffer chain aim
  set sink [get_pins -of_objects [get_nets [string map {clkbuf_ clknet_} $buffer]] -filter "direction == input"]
  set arrival [get_property $sink arrival_max_rise]
  puts $out [format "%-48s %6.0f %6d %8.1f  %s" $pin $early $level $arrival $feed]
}
close $out

# Scan chains along the tree
# The chains were stitched by location before there was a tree, and most
# links then joined two leaves, which hold repair padded with delay cells.
# They are stitched again here, leaf by leaf, so that a link stays on one
# leaf where it can and otherwise launches no earlier than it captures.
estimate_parasitics -placement
set clock_arrival [dict create]
foreach domain {clk reg_clk} {
  foreach pin [all_registers -clock $domain -clock_pins] {
    dict set clock_arrival [[sta::sta_to_db_pin $pin] getInst] [get_property $pin arrival_min_rise]
  }
}

# Branches of the tree below a clock net, each with the mean clock arrival
# and the centre of its scan flops
proc tree_branches {net domain} {
  set branches {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      dict set ::clock_domain $inst $domain
      if {[string match SDFH* [$master getName]]} {
        lappend flops $inst
      }
      continue
    }
    set output NULL
    if {[string match BUF* [$master getName]]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set below [tree_branches [$output getNet] $domain]
      if {[llength $below]} {
        lappend branches [node_branch $below]
      }
    }
  }
  if {[llength $flops]} {
    set sum_arrival 0.0
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
      set sum_arrival [expr {$sum_arrival + [dict get $::clock_arrival $inst]}]
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $flops]
    lappend branches [list [expr {$sum_arrival / $count}] [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count leaf $flops]
  }
  return $branches
}

proc node_branch {branches} {
  set sum_arrival 0.0
  set sum_x 0.0
  set sum_y 0.0
  set total 0
  foreach branch $branches {
    lassign $branch arrival x y count
    set sum_arrival [expr {$sum_arrival + $arrival * $count}]
    set sum_x [expr {$sum_x + $x * $count}]
    set sum_y [expr {$sum_y + $y * $count}]
    incr total $count
  }
  return [list [expr {$sum_arrival / $total}] [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}] $total node $branches]
}

# Walk of the tree
# Branches are taken latest first. Among the branches that arrive within
# arrival_tolerance of the latest one left, the nearest goes first. The
# walk finishes a branch before it takes the next, so that consecutive
# flops share as much of the tree as they can. A link between leaves that
# part high in the tree pays the 5% derate on both of their separate
# paths, about 24 ps at the fast corner from the tap down, where sibling
# leaves pay 2 to 5 ps. Arrivals are the fast corner's, where hold binds.
set arrival_tolerance 5

proc walk {branches} {
  global here walk_order arrival_tolerance
  while {[llength $branches]} {
    set latest [lindex [lsort -real -decreasing -index 0 $branches] 0 0]
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $branches]} {incr i} {
      lassign [lindex $branches $i] arrival x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$arrival >= $latest - $arrival_tolerance && ($best < 0 || $distance < $best_distance)} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $branches $best] arrival x y count kind content
    set branches [lreplace $branches $best $best]
    if {$kind eq "node"} {
      walk $content
      continue
    }
    # Flops of a leaf, nearest first
    set left {}
    foreach inst $content {
      lappend left [list $inst {*}[$inst getLocation]]
    }
    while {[llength $left]} {
      set nearest 0
      set nearest_distance -1
      for {set i 0} {$i < [llength $left]} {incr i} {
        lassign [lindex $left $i] inst x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$nearest_distance < 0 || $distance < $nearest_distance} {
          set nearest $i
          set nearest_distance $distance
        }
      }
      lassign [lindex $left $nearest] inst x y
      set left [lreplace $left $nearest $nearest]
      lappend walk_order $inst
      set here [list $x $y]
    }
  }
}

set clock_domain [dict create]
set tree_flops [dict create]
foreach domain {clk reg_clk} {
  set walk_order {}
  lassign [[lindex [[[$block findBTerm $domain] getNet] getBTerms] 0] getFirstPinLocation] found pin_x pin_y
  set here [list $pin_x $pin_y]
  walk [tree_branches [[$block findBTerm $domain] getNet] $domain]
  dict set tree_flops $domain $walk_order
}
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flop_count
  }
}
set tree_flop_count [expr {[llength [dict get $tree_flops clk]] + [llength [dict get $tree_flops reg_clk]]}]
if {$tree_flop_count != $scan_flop_count} {
  error "scan re-stitch: $tree_flop_count flops found below the clock ports, $scan_flop_count scan flops placed"
}

# A synchronizer's first stage takes its D, through buffers and inverters
# only, from a register of the other clock. No chain may end on one.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set source NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set source [$term getInst]
      }
    }
    if {$source eq "NULL"} {
      return 0
    }
    if {[dict exists $::clock_domain $source]} {
      return [expr {[dict get $::clock_domain $source] ne $domain}]
    }
    set inputs {}
    foreach term [$source getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Chains cut from the walk
set chains {}
foreach {domain count} [list clk $scan_chains_clk reg_clk $scan_chains_reg_clk] {
  set order [dict get $tree_flops $domain]
  set total [llength $order]
  for {set chain 0} {$chain < $count} {incr chain} {
    set insts [lrange $order [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set last [expr {[llength $insts] - 1}]
    for {set index $last} {$index >= 0 && [first_stage [lindex $insts $index] $domain]} {incr index -1} {}
    if {$index < 0} {
      error "every flop of a $domain chain is a synchronizer's first stage"
    }
    if {$index != $last} {
      puts "Chain end moved off the synchronizer stage [[lindex $insts end] getName]"
      set tail [lindex $insts $index]
      set insts [lreplace $insts $index $index]
      lappend insts $tail
    }
    lappend chains [list $domain $insts]
  }
}

# Stitching
# Each flop's SI moves to the QN net of its new predecessor. The port
# buffers stay and move beside the new ends of their chain.
set old_links {}
set order_file [open $results_dir/scan_chains.txt w]
puts $order_file "# chain position instance"
set link_report [open $reports_dir/5_1_scan_links.txt w]
puts $link_report "chain domain flops one_leaf between_leaves later_capture over_tolerance"
set index 0
foreach entry $chains {
  lassign $entry domain insts
  set in_buffer [$block findInst scan_in_buffer_$index]
  set out_buffer [$block findInst scan_out_buffer_$index]
  set previous [[$in_buffer findITerm Y] getNet]
  set previous_inst NULL
  set one_leaf 0
  set between 0
  set later 0
  set over 0
  set position 0
  foreach inst $insts {
    set scan_input [$inst findITerm SI]
    lappend old_links [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $previous
    if {$previous_inst ne "NULL"} {
      set launch_leaf [driver_of [[$previous_inst findITerm CLK] getNet]]
      set capture_leaf [driver_of [[$inst findITerm CLK] getNet]]
      if {[$launch_leaf getInst] eq [$capture_leaf getInst]} {
        incr one_leaf
      } else {
        incr between
        set inversion [expr {[dict get $clock_arrival $inst] - [dict get $clock_arrival $previous_inst]}]
        if {$inversion > 0} {
          incr later
        }
        if {$inversion > $arrival_tolerance} {
          incr over
        }
      }
    }
    set previous [[$inst findITerm QN] getNet]
    set previous_inst $inst
    puts $order_file "$index [incr position] [$inst getName]"
  }
  set buffer_input [$out_buffer findITerm A]
  lappend old_links [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  $in_buffer setLocation {*}[[lindex $insts 0] getLocation]
  $out_buffer setLocation {*}[[lindex $insts end] getLocation]
  puts $link_report [format "%5d %-7s %5d %8d %14d %13d %14d" $index $domain [llength $insts] $one_leaf $between $later $over]
  puts [format "Chain %d (%s): %d flops, %d links on one leaf, %d between leaves" $index $domain [llength $insts] $one_leaf $between]
  incr index
}
close $order_file
close $link_report

# Cells that fed only an old link are removed.
foreach net [lsort -unique $old_links] {
  while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
      break
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    puts "Removed [$inst getName], which fed an old scan link only"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

detailed_placement
check_placement

# Timing behind the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
report_stage 5_1_cts leaf_nets [dict size $leaves]

write_db $results_dir/5_1_cts.odb
