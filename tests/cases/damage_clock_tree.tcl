# Damaged copy of the clock tree: one SRAM moved onto the clock root, one leaf buffer made weak
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set sram [$block findInst {events.slot_table.g_group[2].sram.macro}]
set root [[$block findBTerm clk] getNet]
foreach pin {rclk wclk} {
  set iterm [$sram findITerm $pin]
  $iterm disconnect
  $iterm connect $root
}
puts "moved [$sram getName] onto [$root getName]"

foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    puts "made [$inst getName] a BUFx2"
    break
  }
}

write_db $::env(BAD_DB)
