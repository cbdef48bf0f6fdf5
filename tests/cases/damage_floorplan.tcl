# Damaged copy of the placed block for the floorplan check: one SRAM turned away from its channel, one scan chain opened
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set sram [$block findInst {bank_sched.g_bank[3].bank.sram.macro}]
$sram setPlacementStatus PLACED
$sram setOrient MY
$sram setPlacementStatus FIRM

set count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [incr count] == 5000} {
    puts "opened SI of [$inst getName]"
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(BAD_DB)
