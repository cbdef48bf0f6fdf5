# Static drop of the grid alone, under a uniform load
source [file dirname [info script]]/settings.tcl

read_db $results_dir/2_pdn.odb
read_libs
set_layers

# The platform gives M8 and M9 no resistance. These are the values that
# sign-off takes for them (0.401 ohm a square at the least width).
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15
set_layer_rc -via V9 -resistance 6.3e-3

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]

# Strap shares of each layer's area over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set shares {}
foreach layer {M5 M6 M7 M8 M9} {
  set line "$layer"
  foreach net {VDD VSS} {
    set area 0.0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
          set area [expr {$area + double([$wire getDX]) * [$wire getDY]}]
        }
      }
    }
    append line [format " %s %.1f%%" $net [expr {100.0 * $area / $core_area}]]
  }
  lappend shares $line
  puts "Strap share $line"
}

# Load
# The logic is taken out and the rows are filled, so that the cells' share of
# the power is spread evenly over every row. Each SRAM draws its own figure.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}
filler_placement {DECAPx10_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect

set row_cells {}
set row_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power_w
    incr macro_count
  } else {
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend row_cells [list [$inst getName] $area]
    set row_area [expr {$row_area + $area}]
  }
}
set row_power [expr {$block_power_w - $macro_count * $macro_power_w}]
foreach cell $row_cells {
  lassign $cell name area
  set_pdnsim_inst_power -inst $name -power [expr {$row_power * $area / $row_area}]
}
puts [format "Load: %.1f mW over %.0f um2 of rows, %d SRAMs at %.1f mW" \
  [expr {$row_power * 1e3}] $row_area $macro_count [expr {$macro_power_w * 1e3}]]

# Bumps
# Two rows 50 um apart about the middle of the strip and as many columns as
# fit at 50 um, centred. Supplies alternate along rows and columns.
set columns [expr {int(floor(($die_w - $bump_pad) / $bump_pitch)) + 1}]
set first_x [expr {$die_w / 2.0 - ($columns - 1) * $bump_pitch / 2.0}]
set bumps {}
foreach row {0 1} {
  set y [expr {$die_h / 2.0 + ($row - 0.5) * $bump_pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $bump_pitch}]
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net $x $y]
  }
}

# Feed points under each pad, at the net's M9 straps
set sources [open $results_dir/bump_sources.txt w]
puts $sources "# net layer x_um y_um: M9 points under each ${bump_pad} um pad"
set points [dict create VDD {} VSS {}]
foreach bump $bumps {
  lassign $bump net x y
  set half [expr {$bump_pad / 2.0}]
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set strap_x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      set strap_y0 [expr {[$wire yMin] / double($dbu) + 1.0}]
      set strap_y1 [expr {[$wire yMax] / double($dbu) - 1.0}]
      if {abs($strap_x - $x) <= $half - 0.8} {
        foreach step {-1 0 1} {
          set point_y [expr {min(max($y + $step * ($half - 1.0), $strap_y0), $strap_y1)}]
          puts $sources [format "%s M9 %.3f %.3f" $net $strap_x $point_y]
          dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        }
      }
    }
  }
}
close $sources
set toml [open $results_dir/bump_sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  puts $toml "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
close $toml

set report [open $reports_dir/ir_grid.txt w]
puts $report [format "# grid alone, %.1f mW at %.2f V, %d bumps" [expr {$block_power_w * 1e3}] $supply_volts [llength $bumps]]
foreach line $shares {
  puts $report "# strap share $line"
}
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set file $results_dir/bumps_$net.src
  set out [open $file w]
  foreach bump [lsearch -all -inline -index 0 $bumps $net] {
    lassign $bump net x y
    puts $out [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_pad $volts]
  }
  close $out
  set_pdnsim_net_voltage -net $net -voltage $volts
  sta::redirect_string_begin
  analyze_power_grid -net $net -vsrc $file -voltage_file $results_dir/ir_grid_$net.csv
  set text [sta::redirect_string_end]
  puts $text
  puts $report "## $net"
  puts $report $text
}
close $report
