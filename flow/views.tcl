# Timing view of one corner, and the abstract, for the block's user
source [file dirname [info script]]/settings.tcl

set view_corner $::env(VIEW_CORNER)
set lib_corner [dict get {slow SS fast FF} $view_corner]
set views_dir $results_dir/views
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
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/ksb.lef
}
