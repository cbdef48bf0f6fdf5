# Placed use and local density of a placed DEF against a density ceiling

foreach name {CHECK_DEF DENSITY_CEILING DENSITY_BIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL utilization: $name is not set"
    exit 1
  }
}
set ceiling $::env(DENSITY_CEILING)
set bin_um $::env(DENSITY_BIN)

# Kit views
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set bin [expr {round($bin_um * $dbu)}]

# Area of a box inside one bin and the core
proc clipped {x0 y0 x1 y1 bx by} {
  global bin core
  set left [expr {max($x0, $bx * $bin, [$core xMin])}]
  set right [expr {min($x1, ($bx + 1) * $bin, [$core xMax])}]
  set bottom [expr {max($y0, $by * $bin, [$core yMin])}]
  set top [expr {min($y1, ($by + 1) * $bin, [$core yMax])}]
  if {$right <= $left || $top <= $bottom} {
    return 0.0
  }
  return [expr {double($right - $left) * ($top - $bottom)}]
}

proc add_box {table box} {
  global bin
  upvar #0 $table counts
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= ([$box xMax] - 1) / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= ([$box yMax] - 1) / $bin} {incr by} {
      set area [clipped [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bx $by]
      if {![info exists counts($bx,$by)]} {
        set counts($bx,$by) 0.0
      }
      set counts($bx,$by) [expr {$counts($bx,$by) + $area}]
    }
  }
}

# Areas by kind
# Fill and decap cells are left out, because they take whatever room the
# placement leaves and would read as a full core.
array set bin_cells {}
array set bin_macros {}
set cell_area 0.0
set cells 0
set macro_area 0.0
set macros 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr fill
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    incr macros
    add_box bin_macros [$inst getBBox]
  } else {
    set cell_area [expr {$cell_area + $size}]
    incr cells
    add_box bin_cells [$inst getBBox]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0 || $cells == 0} {
  puts "FAIL utilization: no core or no cells in $::env(CHECK_DEF)"
  exit 1
}

# Densest bin
# A bin counts with the part of it inside the core that no macro covers,
# and only when that part is at least half a bin.
set densest 0.0
set densest_at ""
set full_bin [expr {double($bin) * $bin}]
foreach key [array names bin_cells] {
  lassign [split $key ,] bx by
  set inside [clipped [expr {$bx * $bin}] [expr {$by * $bin}] [expr {($bx + 1) * $bin}] [expr {($by + 1) * $bin}] $bx $by]
  set free [expr {$inside - ([info exists bin_macros($key)] ? $bin_macros($key) : 0.0)}]
  if {$free < 0.5 * min($full_bin, $core_area * $dbu * $dbu)} {
    continue
  }
  set density [expr {$bin_cells($key) / $free}]
  if {$density > $densest} {
    set densest $density
    set densest_at [format "%.1f, %.1f um" [expr {$bx * $bin_um}] [expr {$by * $bin_um}]]
  }
}

puts [format "cell area %.2f um2 (%d cells and taps)" $cell_area $cells]
puts [format "macro area %.2f um2 (%d macros)" $macro_area $macros]
puts [format "core area %.2f um2 (%d fill and decap cells left out)" $core_area $fill]
puts [format "placed use %.2f%% of the core" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set status [expr {$densest <= $ceiling ? "PASS" : "FAIL"}]
puts [format "%s utilization densest %.1f um bin %.3f at %s, ceiling %.3f" $status $bin_um $densest $densest_at $ceiling]
exit [expr {$status eq "PASS" ? 0 : 1}]
