# Share of standard cells that are SLVT, against the specification's limit

foreach name {CHECK_DEF VT_SLVT_MAX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL vt_share: $name is not set"
    exit 1
  }
}
set limit $::env(VT_SLVT_MAX)

# Kit views
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(CHECK_DEF)

# Count by flavour
# Taps, fill and decap cells are left out, so that they never dilute the share.
array set count {R 0 L 0 SL 0 SRAM 0}
set other 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
    incr count($flavour)
  } else {
    incr other
  }
}
if {$other > 0} {
  puts "FAIL vt_share: $other cells of no known flavour"
  exit 1
}
set total [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM)}]
if {$total == 0} {
  puts "FAIL vt_share: no standard cells in $::env(CHECK_DEF)"
  exit 1
}

foreach flavour {R L SL SRAM} {
  puts [format "%-4s %6d cells (%.1f%%)" $flavour $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
set share [expr {double($count(SL)) / $total}]
set status [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s SLVT share %.1f%% of %d standard cells, limit %.1f%%" $status [expr {100 * $share}] $total [expr {100 * $limit}]]
exit [expr {$status eq "PASS" ? 0 : 1}]
