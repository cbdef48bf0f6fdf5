# Scan flops in place of plain ones
# Only the reset synchronizers' asynchronous flops keep their master, since
# the library has no scan flop with an asynchronous reset. SDFH has only QN,
# like DFFHQN, so the function is unchanged and the chains invert.

set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    incr swapped
  } elseif {[string match DFFASRHQN* $master_name] || [string match ICG* $master_name]} {
    incr kept
  } else {
    error "no scan twin for [$inst getName] ($master_name)"
  }
}
global_connect
puts "Scan swap: $swapped flops swapped, $kept asynchronous flops and clock gates kept"
