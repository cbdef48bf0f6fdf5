# Spare cells for metal-only changes

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Ties of a group
proc spare_tie {name master} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm [expr {[string match TIEHI* $master] ? "H" : "L"}]] connect $net
  $inst setDoNotTouch 1
  return [list $inst $net]
}

# Grid points clear of the SRAMs and their halo
set halo [expr {round($macro_halo * $dbu)}]
set points {}
for {set column 0} {$column < $spare_columns} {incr column} {
  set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $spare_columns)}]
  for {set row 0} {$row < $spare_rows} {incr row} {
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $spare_rows)}]
    set clear 1
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {$x > [$box xMin] - $halo - 8 * $dbu && $x < [$box xMax] + $halo
          && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        set clear 0
      }
    }
    if {$clear} {
      lappend points [list $x $y]
    }
  }
}

# Groups
# Logic spares are dont_touch, with every input on a tie cell. Spare flops
# are left free, because the tree builder stops on a dont_touch flop; their
# clock and data sit on the low tie.
set group 0
set area 0.0
foreach point $points {
  lassign $point x y
  set high [spare_tie spare_${group}_tie_high TIEHIx1_ASAP7_75t_L]
  set low [spare_tie spare_${group}_tie_low TIELOx1_ASAP7_75t_L]
  set cells [list [lindex $high 0] [lindex $low 0]]
  dict for {master count} $spare_group {
    set lib_master [$db findMaster ${master}_ASAP7_75t_L]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $lib_master spare_${group}_[string tolower $master]_$index]
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          $term connect [lindex [expr {[string match DFF* $master] ? $low : $high}] 1]
        }
      }
      if {![string match DFF* $master]} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }
  set offset 0
  foreach inst $cells {
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
  incr group
}
global_connect
puts [format "Spare cells: %d groups, %.1f um2" $group $area]
