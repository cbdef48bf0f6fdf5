# Placed design against its constraints, macros and supplies
source [file dirname [info script]]/settings.tcl

set check_db $results_dir/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set check_db $::env(CHECK_DB)
}
load_stage $check_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}

# Constraints that match nothing
foreach line [split $::sdc_messages "\n"] {
  if {[regexp {not found|does nothing|is empty|matches no} $line]} {
    lappend faults "constraint: $line"
  }
}

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
foreach line [split $unconstrained "\n"] {
  if {[string trim $line] ne "" && ![string match -nocase "*unconstrained endpoints*" $line]} {
    lappend faults "unconstrained endpoint: [string trim $line]"
  }
}

# Macros
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name is turned [$inst getOrient], not upright"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$y % 2160 != 0 || $x % 432 != 0} {
    lappend faults "macro $name at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is off the 0.432 x 2.16 um grid"
  }
  foreach other $macro_boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend faults "macros $name and $other_name overlap"
    }
  }
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macro_boxes] != 12} {
  lappend faults "found [llength $macro_boxes] macros, not 12"
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {[incr unconnected] <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend faults "[expr {$unconnected - 10}] more supply pins off their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "grid $net: $message"
  }
}

foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  puts "check_place: [llength $faults] faults in $check_db"
  exit 1
}
puts "check_place: PASS ($check_db)"
