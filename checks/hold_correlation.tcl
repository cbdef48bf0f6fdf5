# Endpoint slacks, port paths and port reference registers for the hold correlation

# The flow's final database and parasitics at both corners, timed as the
# final stage times them. Sign-off's side is read from its own report.
set side $::env(CORR_SIDE)
set out_file $::env(CORR_OUT)
set pin_file [expr {[info exists ::env(CORR_PIN_FILE)] ? $::env(CORR_PIN_FILE) : ""}]

if {$side eq "flow"} {
  source [file join [file dirname [info script]] .. flow corners.tcl]
  set check_db $results_dir/8_final.odb
  if {[info exists ::env(CORR_DB)]} {
    set check_db $::env(CORR_DB)
  }
  set spef_dir [file dirname $check_db]
  foreach corner [dict keys $corners] {
    if {![file exists $spef_dir/final_${corner}.spef]} {
      puts "FAIL hold_correlation: no $spef_dir/final_${corner}.spef"
      exit 1
    }
  }
  load_corners $check_db

  # The port budgets were set when the constraints were read, before the
  # parasitics, and the register that they count from is asked for again
  # here in the same state.
  set reference_before [get_full_name [lindex [at_mean_arrival clk] 3]]
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef_dir/final_${corner}.spef
  }
  set reference_after [get_full_name [lindex [at_mean_arrival clk] 3]]
  set scenes $corners
  set setup_label [dict get $corners slow]
} else {
  puts "FAIL hold_correlation: CORR_SIDE is '$side', not flow"
  exit 1
}

set out [open $out_file w]
proc emit {args} {
  puts $::out [join $args \t]
}
proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}
proc scene_args {scene} {
  expr {$scene eq "" ? {} : [list -scenes $scene]}
}

# Rising clk edge at a clock pin, early and late, in ps
proc clock_arrival {pin scene} {
  sta::redirect_string_begin
  if {$scene eq ""} {
    report_arrival -digits 6 $pin
  } else {
    report_arrival -scene $scene -digits 6 $pin
  }
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {- -}
  }
  set scale [expr {round([sta::time_ui_sta 1.0] * 1e12)}]
  list [format %.3f [expr {$early * $scale}]] [format %.3f [expr {$late * $scale}]]
}

emit run side $side
emit reference_chosen clk $reference_before $reference_after

# Reference registers of both sides and any pins asked for
set reference_pins [lsort -unique [list $reference_before $reference_after]]
if {$pin_file ne ""} {
  set in [open $pin_file]
  foreach line [split [read $in] \n] {
    if {[string trim $line] ne ""} {
      lappend reference_pins [string trim $line]
    }
  }
  close $in
  set reference_pins [lsort -unique $reference_pins]
}

dict for {scene label} $scenes {
  foreach name $reference_pins {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      emit arrival $label $name - -
      continue
    }
    emit arrival $label $name {*}[clock_arrival $pin $scene]
  }
}

# Every endpoint
# Hold at both corners and setup at the slow one, with the endpoint's cell,
# so that the tables can sort endpoints into classes.
proc master_name {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  [[$pin instance] cell] name
}

dict for {scene label} $scenes {
  foreach path_side {min max} {
    if {$path_side eq "max" && $label ne $setup_label} {
      continue
    }
    foreach end [sta::find_timing_paths -path_delay $path_side -group_path_count 10000000 {*}[scene_args $scene]] {
      set pin [$end pin]
      emit slack $label $path_side [$end check_role] [ps [$end slack]] [get_full_name $pin] [master_name $pin] \
        [get_full_name [get_property $end startpoint]]
    }
  }
}

# Input ports
# The worst hold path from each data input, with its endpoint and the clock
# that captures it. Every search from a port repeats the note that clk and
# reg_clk share no period, so that note is silenced here.
suppress_message STA 1010
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni {clk reg_clk rst_n reg_rst_n scan_en test_mode}} {
    lappend data_inputs $port
  }
}
dict for {scene label} $scenes {
  foreach port $data_inputs {
    set ends [sta::find_timing_paths -from $port -path_delay min -group_path_count 1 -endpoint_path_count 1 \
      {*}[scene_args $scene]]
    if {![llength $ends]} {
      emit port $label [get_full_name $port] - - -
      continue
    }
    set end [lindex $ends 0]
    set clock [get_full_name [$end target_clk]]
    emit port $label [get_full_name $port] [ps [$end slack]] [get_full_name [$end pin]] $clock
  }
}

emit end
close $out
puts "hold_correlation: $side endpoints and ports in $out_file"
