# Port figures of the hand-off views against the sign-off run

# Paths compared
# Each figure is a time at the block's pin after the clock edge at its clock
# pin: for an input the latest arrival that still meets setup, for an output
# the arrival. Neither depends on the reference register that the port
# budgets are counted from, which the timers choose differently. Sign-off's
# setup report lists only the worst paths of each group, so the ports are
# the first input and the first output port that it names.
proc signoff_port_paths {} {
  set report $::env(SIGNOFF_TIMING)/setup.rpt
  set in [open $report]
  set text [read $in]
  close $in
  set paths {}
  foreach key {Startpoint Endpoint} direction {input output} {
    if {[regexp "$key: (\\S+) \\($direction port clocked by (\\S+)\\)" $text -> port clock]} {
      lappend paths $port $direction $clock
    }
  }
  if {![llength $paths]} {
    error "no port path in $report"
  }
  foreach {port direction clock} $paths {
    dict set ::port_direction $port $direction
  }
  return $paths
}

# Tolerance
# Our SPEF leaves out the via resistance that sign-off's extraction adds (5 ps
# of worst setup slack on the hand-off layout), and the timing model
# interpolates its tables at the top's own slews and loads. 10 ps is about
# half of the block's worst setup slack at SS, so a view off by more could
# hide a miss at the top.
set tolerance 10.0

set faults 0

proc result {name ok detail} {
  global faults
  if {$ok} {
    puts [format "PASS %-22s %s" $name $detail]
  } else {
    puts [format "FAIL %-22s %s" $name $detail]
    incr faults
  }
}

# Sign-off's figure from its setup report, in ps
# The report lists only the worst paths of each group, so the ports compared
# are ones that head their group.
proc signoff_port_time {port direction} {
  set report $::env(SIGNOFF_TIMING)/setup.rpt
  set in [open $report]
  set text [read $in]
  close $in
  set quoted [string map {[ \\[ ] \\]} $port]
  set key [expr {$direction eq "input" ? "Startpoint: $port (input port" : "Endpoint: $port (output port"}]
  set start [string first $key $text]
  if {$start < 0} {
    error "no path of $port in $report"
  }
  set path [string range $text $start [expr {[string first "slack (" $text $start] + 6}]]
  if {$direction eq "input"} {
    regexp "(\[-0-9.\]+) \[v^\] $quoted \\(in\\)" $path -> arrival
    regexp {(-?[0-9.]+)\s+slack \($} $path -> slack
    return [expr {1000.0 * ($arrival + $slack)}]
  }
  regexp {(-?[0-9.]+)\s+data arrival time} $path -> arrival
  return [expr {1000.0 * $arrival}]
}

# Sign-off's worst slack of the corner, in ns
proc signoff_worst {side} {
  set in [open $::env(SIGNOFF_TIMING)/sta.tsv]
  while {[gets $in line] >= 0} {
    if {[string match "worst\t$side\t*" $line]} {
      close $in
      return [lindex [split $line \t] 2]
    }
  }
  close $in
  error "no worst $side slack in $::env(SIGNOFF_TIMING)/sta.tsv"
}

proc compare_port_time {view port time} {
  global tolerance
  set signoff [signoff_port_time $port [dict get $::port_direction $port]]
  set difference [expr {$time - $signoff}]
  result "$view $port" [expr {abs($difference) <= $tolerance}] \
    [format "%8.1f ps, sign-off %8.1f ps, difference %+6.1f ps (tolerance %.0f)" $time $signoff $difference $tolerance]
}

set port_direction {}
