# Clock tree at both corners: insertion delay, skew and slew at the registers and SRAMs
source [file join [file dirname [info script]] .. flow corners.tcl]

# Limits
# Every register clock pin must lie within 5% of the period of its clock's
# mean arrival at the registers, the window that sign-off gives the
# registers on port paths. SRAM clock pins are fed ahead of the registers
# on purpose, 50 to 75 ps at SS plus up to one buffer stage, so they may
# lead by up to 10% of the period and trail by up to 5%. A lead beyond that
# would be a macro tree of its own. The slew limit is sign-off's 60 ps,
# held here at the slow corner.
set window_share 0.05
set sram_lead_share 0.10
set slew_limit 60.0
set clocks {clk reg_clk}

set check_db $results_dir/8_final.odb
if {[info exists ::env(CHECK_DB)]} {
  set check_db $::env(CHECK_DB)
}
load_corners $check_db

# The final database is timed on its extracted parasitics, earlier ones on
# placement estimates.
if {[file tail $check_db] eq "8_final.odb"} {
  set parasitics "extracted parasitics"
  foreach corner [dict keys $corners] {
    set spef [file join [file dirname $check_db] final_${corner}.spef]
    if {![file exists $spef]} {
      puts "FAIL parasitics               no $spef"
      exit 1
    }
    read_spef -corner $corner $spef
  }
} else {
  set parasitics "placement estimates"
  estimate_parasitics -placement
}
puts "clock_tree: $check_db with $parasitics"

set faults 0
proc result {name ok detail} {
  global faults
  puts [format "%s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr faults
  }
}

# Middle of the early and late arrival of a rising clock edge at a pin
proc arrival {pin corner clock} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Sinks of each clock
# Clock gates drive clocks and are part of the tree, not its sinks.
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  set window($clock) [expr {$window_share * $period}]
  set clock_period($clock) $period
  set registers($clock) {}
  set srams($clock) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      lappend srams($clock) $pin
      continue
    }
    set drives_clock 0
    foreach out [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend registers($clock) $pin
    }
  }
}

foreach corner [dict keys $corners] {
  foreach clock $clocks {
    set times {}
    set missing 0
    foreach pin $registers($clock) {
      set time [arrival $pin $corner $clock]
      if {$time eq ""} {
        incr missing
      } else {
        lappend times [list $time [get_full_name $pin]]
      }
    }
    set label "$clock $corner"
    if {![llength $times]} {
      result "$label tree" 0 "no register clock pin has an arrival"
      continue
    }
    set times [lsort -real -index 0 $times]
    set values [lmap entry $times {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lassign [lindex $times 0] earliest earliest_pin
    lassign [lindex $times end] latest latest_pin
    result "$label tree" [expr {$missing == 0 && $mean > 0}] \
      [format "%d registers, %d without a propagated arrival" [llength $times] $missing]
    result "$label registers" [expr {$mean - $earliest <= $window($clock) && $latest - $mean <= $window($clock)}] \
      [format "insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps (each within %.1f of the mean; earliest %s, latest %s)" \
        $earliest $latest $mean [expr {$latest - $earliest}] $window($clock) $earliest_pin $latest_pin]

    if {[llength $srams($clock)]} {
      set worst 0.0
      set worst_pin ""
      set sram_times {}
      foreach pin $srams($clock) {
        set time [arrival $pin $corner $clock]
        if {$time eq ""} {
          set worst Inf
          set worst_pin [get_full_name $pin]
          break
        }
        lappend sram_times $time
        if {abs($time - $mean) >= abs($worst)} {
          set worst [expr {$time - $mean}]
          set worst_pin [get_full_name $pin]
        }
      }
      if {$worst eq "Inf"} {
        result "$label SRAMs" 0 "$worst_pin has no propagated arrival"
      } else {
        set lead [expr {$sram_lead_share * $clock_period($clock)}]
        set earliest_sram [tcl::mathfunc::min {*}$sram_times]
        set latest_sram [tcl::mathfunc::max {*}$sram_times]
        result "$label SRAMs" [expr {$mean - $earliest_sram <= $lead && $latest_sram - $mean <= $window($clock)}] \
          [format "%d clock pins at %.1f to %.1f ps, worst %+.1f ps from the register mean (%s; lead at most %.1f, lag at most %.1f)" \
            [llength $sram_times] $earliest_sram $latest_sram $worst $worst_pin $lead $window($clock)]
      }
    }
  }
}

# Slew at every register and SRAM clock pin, worst over the corners
foreach clock $clocks {
  set worst 0.0
  set worst_pin ""
  foreach pin [concat $registers($clock) $srams($clock)] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  result "$clock slew" [expr {$worst <= $slew_limit}] \
    [format "worst %.1f ps at %s (at most %.0f ps)" $worst $worst_pin $slew_limit]
}

if {$faults} {
  puts "clock_tree: $faults checks failed on $check_db"
  exit 1
}
puts "clock_tree: PASS ($check_db)"
