# Utilization of a placed or final DEF against a target

foreach name {CHECK_DEF UTIL_TARGET UTIL_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL utilization: $name is not set"
    exit 1
  }
}
set target $::env(UTIL_TARGET)
set tolerance $::env(UTIL_TOLERANCE)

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

proc area {box dbu} {
  return [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

# Areas by kind
# Fill and decap cells are left out, because they take whatever room the
# placement leaves and would read as a full core.
set cell_area 0.0
set cells 0
set tap_area 0.0
set taps 0
set macro_area 0.0
set macros 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    incr macros
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $size}]
    incr taps
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    incr fill
  } else {
    set cell_area [expr {$cell_area + $size}]
    incr cells
  }
}
set core_area [area [$block getCoreArea] $dbu]
if {$core_area <= 0 || $cells == 0} {
  puts "FAIL utilization: no core or no cells in $::env(CHECK_DEF)"
  exit 1
}
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]

puts [format "cell area %.2f um2 (%d cells)" $cell_area $cells]
puts [format "tap area %.2f um2 (%d taps)" $tap_area $taps]
puts [format "macro area %.2f um2 (%d macros)" $macro_area $macros]
puts [format "core area %.2f um2 (%d fill and decap cells left out)" $core_area $fill]
set status [expr {abs($utilization - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "%s utilization %.3f, target %.3f within %.3f" $status $utilization $target $tolerance]
exit [expr {$status eq "PASS" ? 0 : 1}]
