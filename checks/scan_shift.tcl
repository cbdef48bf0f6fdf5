# Verilog netlist of a placed or final DEF, for the scan shift simulation

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(SCAN_DEF)

# Physical cells have no function and no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach cell [$lib getMasters] {
    set name [$cell getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST) from $::env(SCAN_DEF)"
