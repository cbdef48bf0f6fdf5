# Scan chains stitched by location, and the scan enable tree

set block [ord::get_db_block]
set db [ord::get_db]

# Clock domain of a clock pin, traced back through gates and buffers to a port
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
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [input_terms $inst]] == 1} {
      set net [[lindex [input_terms $inst] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc input_terms {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      lappend inputs $term
    }
  }
  return $inputs
}

# A synchronizer's first stage takes its D, through buffers and inverters
# only, from a flop of the other clock.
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
    set master [$source getMaster]
    if {[$master isSequential]} {
      set clock [$source findITerm CLK]
      return [expr {$clock ne "NULL" && [clock_root $clock] ne $domain}]
    }
    if {[llength [input_terms $source]] != 1} {
      return 0
    }
    set net [[lindex [input_terms $source] 0] getNet]
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by domain
set flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $domain]} {
    error "scan flop [$inst getName] is clocked from '$domain'"
  }
  lassign [centre $inst] x y
  dict lappend flops $domain [list $inst $x $y]
}

# Chain order
# Each domain is cut into bands of equal count from south to north. A chain
# runs east along the lower half of its band and back west along the upper
# half, so that it starts and ends beside the scan ports on the west edge.
proc band_chains {entries count} {
  set entries [lsort -integer -index 2 $entries]
  set total [llength $entries]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $entries $first $last]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    lappend chains [concat $outward $inward]
  }
  return $chains
}

set chains {}
foreach {domain count} [list clk $scan_chains_clk reg_clk $scan_chains_reg_clk] {
  foreach chain [band_chains [dict get $flops $domain] $count] {
    lappend chains [list $domain $chain]
  }
}

# No chain may end on a synchronizer's first stage, because the scan output
# would then carry the crossing to the port.
set ordered {}
foreach entry $chains {
  lassign $entry domain chain
  set insts {}
  foreach flop $chain {
    lappend insts [lindex $flop 0]
  }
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
  lappend ordered [list $domain $insts]
}

# Port nets
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The tied scan outputs lose their tie cells and port buffers: cells are
# removed back from the port for as long as they feed nothing else.
proc free_output {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    set upstream NULL
    foreach term [$net getITerms] {
      set inst [$term getInst]
      foreach input [input_terms $inst] {
        set upstream [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Port buffers
# Each scan port gets a buffer of its own beside the flop at its end of the
# chain, like every other switching port, so the port sees one cell.
proc port_buffer {name near} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer_cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  lassign [$near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $net]
}

# Stitching
set order_file [open $results_dir/scan_chains.txt w]
puts $order_file "# chain position instance"
set index 0
foreach entry $ordered {
  lassign $entry domain insts
  lassign [port_buffer scan_in_buffer_$index [lindex $insts 0]] buffer previous
  [$buffer findITerm A] connect [port_net scan_in\[$index\]]
  set position 0
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_q_${index}_$position]
      [$inst findITerm QN] connect $previous
    }
    puts $order_file "$index [incr position] [$inst getName]"
  }
  free_output scan_out\[$index\]
  lassign [port_buffer scan_out_buffer_$index [lindex $insts end]] buffer port
  [$buffer findITerm A] connect $previous
  [$block findBTerm scan_out\[$index\]] connect $port
  puts [format "Chain %d (%s): %d flops, %s to %s" $index $domain [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName]]
  incr index
}
close $order_file

# Scan enable tree
# Loads are cut across the longer side of their box into as many groups as
# buffers are needed, each of at most the fanout, and the buffers are grouped
# again the same way until the port can drive them.
proc split_groups {loads count} {
  if {$count <= 1} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set first_count [expr {$count / 2}]
  set cut [expr {[llength $loads] * $first_count / $count}]
  return [concat [split_groups [lrange $loads 0 [expr {$cut - 1}]] $first_count] \
                 [split_groups [lrange $loads $cut end] [expr {$count - $first_count}]]]
}

set scan_enable [port_net scan_en]
set loads {}
foreach entry $ordered {
  foreach inst [lindex $entry 1] {
    lassign [centre $inst] x y
    lappend loads [list [$inst findITerm SE] $x $y]
  }
}
set level 0
while {[llength $loads] > $scan_buffer_fanout} {
  set cell [expr {$level == 0 ? $scan_buffer_cell : $scan_trunk_cell}]
  set master [$db findMaster $cell]
  set next {}
  set group_index 0
  set count [expr {([llength $loads] + $scan_buffer_fanout - 1) / $scan_buffer_fanout}]
  foreach group [split_groups $loads $count] {
    # Buffer and net get different names, because a netlist reader refuses a
    # cell that shares its name with a wire.
    set name scan_en_l${level}_$group_index
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      [lindex $load 0] connect $net
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr group_index
  }
  puts "Scan enable level $level: $group_index x $cell"
  set loads $next
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $scan_enable
}
global_connect
