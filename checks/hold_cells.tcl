# Hold cells of a final layout, by the pins their chains end on

if {![info exists ::env(HOLD_CELLS_TABLE)] || $::env(HOLD_CELLS_TABLE) eq ""} {
  puts "FAIL hold_cells: HOLD_CELLS_TABLE is not set"
  exit 1
}
set has_db [expr {[info exists ::env(HOLD_CELLS_DB)] && $::env(HOLD_CELLS_DB) ne ""}]
set has_def [expr {[info exists ::env(HOLD_CELLS_DEF)] && $::env(HOLD_CELLS_DEF) ne ""}]
if {$has_db == $has_def} {
  puts "FAIL hold_cells: set exactly one of HOLD_CELLS_DEF and HOLD_CELLS_DB"
  exit 1
}

# Layout
# The database must be one that openroad wrote. A DEF is read with the
# kit's views.
if {$has_db} {
  set layout $::env(HOLD_CELLS_DB)
  read_db $layout
} else {
  set layout $::env(HOLD_CELLS_DEF)
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL hold_cells: no design in $layout"
  exit 1
}

# Cells that a chain passes
# Hold repair names its cells hold<N>. A chain can go on through a buffer
# that repair inserted later (rebuffer<N> and the like), and a buffer that
# drives nothing but ports counts as those ports.
set hold_pattern {^hold[0-9]+$}
set repair_buffer_pattern {^(rebuffer|load_slew|split|wire)[0-9]+$}
set buffer_masters {^(BUF|HB)}
set sram_inputs {^(raddr_in|waddr_in|wdata_in|wmask_in|ren_in|wen_in)\[?}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc passes {inst} {
  global hold_pattern repair_buffer_pattern buffer_masters
  set name [$inst getName]
  if {[regexp $hold_pattern $name]} {
    return 1
  }
  return [expr {[regexp $repair_buffer_pattern $name] && [regexp $buffer_masters [[$inst getMaster] getName]]}]
}

proc port_buffer {inst} {
  global buffer_masters
  if {![regexp $buffer_masters [[$inst getMaster] getName]]} {
    return 0
  }
  set net [output_net $inst]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    return 0
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      return 0
    }
  }
  return 1
}

# Class of one end pin
proc end_class {term} {
  global sram_inputs
  set inst [$term getInst]
  set master [$inst getMaster]
  set pin [[$term getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[regexp $sram_inputs $pin] ? "sram" : "other"}]
  }
  set pins [lmap mterm [$master getMTerms] {$mterm getName}]
  if {"CLK" ni $pins} {
    return other
  }
  if {$pin eq "SI"} {
    return scan
  }
  if {$pin eq "D"} {
    return data
  }
  return other
}

proc port_class {bterm} {
  return [expr {[string match scan_out* [$bterm getName]] ? "scan" : "other"}]
}

# Classes that one hold cell's chain ends on
proc chain_classes {start} {
  set classes {}
  set pending [list $start]
  set seen [dict create $start 1]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      dict set classes [port_class $bterm] 1
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set sink [$term getInst]
      if {[passes $sink]} {
        if {![dict exists $seen $sink]} {
          dict set seen $sink 1
          lappend pending $sink
        }
      } elseif {[port_buffer $sink]} {
        foreach bterm [[output_net $sink] getBTerms] {
          dict set classes [port_class $bterm] 1
        }
      } else {
        dict set classes [end_class $term] 1
      }
    }
  }
  return [dict keys $classes]
}

# Count
# A chain that ends on more than one class goes to the first of SRAM,
# functional D and other, and scan only takes chains that end on nothing
# else. A chain with no end at all counts as other.
set classes {scan sram data other}
foreach class $classes {
  set cells($class) 0
  set delay_cells($class) 0
}
set mixed 0
set mixed_scan_other 0
foreach inst [$block getInsts] {
  if {![regexp $hold_pattern [$inst getName]]} {
    continue
  }
  set ends [chain_classes $inst]
  if {[llength $ends] > 1} {
    incr mixed
    if {[lsort $ends] eq {other scan}} {
      incr mixed_scan_other
    }
  }
  set class other
  foreach candidate {sram data other scan} {
    if {$candidate in $ends} {
      set class $candidate
      break
    }
  }
  incr cells($class)
  if {[string match HB* [[$inst getMaster] getName]]} {
    incr delay_cells($class)
  }
}
set total 0
set total_delay 0
foreach class $classes {
  incr total $cells($class)
  incr total_delay $delay_cells($class)
}

# Table
set labels {scan "scan only" sram "SRAM inputs" data "functional D" other "other"}
set table [open $::env(HOLD_CELLS_TABLE) w]
puts $table "# hold cells of $layout"
puts $table [format "%-14s %7s %7s" class cells HB]
foreach class $classes {
  set line [format "%-14s %7d %7d" [dict get $labels $class] $cells($class) $delay_cells($class)]
  puts $table $line
  puts "hold_cells: $line"
}
puts $table [format "%-14s %7d %7d" total $total $total_delay]
puts $table [format "%-14s %7d" mixed $mixed]
puts $table [format "%-14s %7d" "scan and other" $mixed_scan_other]
close $table
puts [format "hold_cells: %-14s %7d %7d (%d mixed, %d of them scan and other)" total $total $total_delay $mixed $mixed_scan_other]

# Limits
set over 0
foreach {name count} [list HOLD_CELLS_MAX $total HOLD_SCAN_MAX $cells(scan) HOLD_SRAM_MAX $cells(sram) \
                        HOLD_DATA_MAX $cells(data) HOLD_OTHER_MAX $cells(other)] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    continue
  }
  if {$count > $::env($name)} {
    puts "FAIL hold_cells: $count over $name $::env($name)"
    incr over
  }
}
if {$over} {
  exit 1
}
puts "PASS hold_cells: $total hold cells in $layout"
