# Timing view of one corner, and the abstract, for the block's user
source [file dirname [info script]]/settings.tcl

set view_corner $::env(VIEW_CORNER)
set lib_corner [dict get {slow SS fast FF} $view_corner]
set views_dir $results_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir

read_db $results_dir/8_final.odb
read_libs

# Constraints without input drivers
# A driving cell on the clock port would be counted into every arc of the
# view, so the view is written from a copy of the SDC without them.
set in [open $sdc_file]
set lines [split [read $in] \n]
close $in
set sdc_file $views_dir/ksb_views_${view_corner}.sdc
set out [open $sdc_file w]
foreach line $lines {
  if {![string match set_driving_cell* $line]} {
    puts $out $line
  }
}
close $out
set ::clock_tree_built 1
read_constraints
read_spef $results_dir/final_${view_corner}.spef

write_timing_model -library_name ksb_${view_corner} $views_dir/ksb_${view_corner}.lib

# Abstract, written once with the slow view
if {$view_corner eq "slow"} {
  set lef_file $views_dir/ksb.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # Supply pins on M8 and M9
  # The abstract gives the supplies only on M9, the top layer of the mesh. The
  # chip may strap to the M8 rails as well, so every layer of the mesh that the
  # abstract leaves out is added to the supply pins from the block's own wires.
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set in [open $lef_file]
  set lef [read $in]
  close $in
  foreach net_name {VDD VSS} {
    set pin_start [string first "  PIN $net_name\n" $lef]
    set pin_end [string first "  END $net_name\n" $lef $pin_start]
    set port [string first "    PORT\n" $lef $pin_start]
    if {$pin_start < 0 || $port < 0 || $port > $pin_end} {
      error "the abstract has no port for $net_name"
    }
    set pin_text [string range $lef $pin_start $pin_end]
    set added {}
    foreach layer $power_only_layers {
      if {[string match "*LAYER $layer ;*" $pin_text]} {
        continue
      }
      append added "      LAYER $layer ;\n"
      set count 0
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
            continue
          }
          append added [format "        RECT  %.3f %.3f %.3f %.3f ;\n" [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
          incr count
        }
      }
      if {$count == 0} {
        error "$net_name has no wires on $layer"
      }
      puts "abstract: added $count $layer shapes to $net_name"
    }
    set insert_at [expr {$port + [string length "    PORT\n"]}]
    set lef "[string range $lef 0 [expr {$insert_at - 1}]]$added[string range $lef $insert_at end]"
  }
  set out [open $lef_file w]
  puts -nonewline $out $lef
  close $out
}
