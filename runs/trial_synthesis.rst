Trial synthesis and the bank count
==================================

Run: synthesis of the full RTL at commit 1d92040, slow-corner libraries,
LVT with SLVT allowed, flat, registers kept. A second synthesis of the same
RTL kept the units as separate modules to count them.

The block came out at 76,237 cells, 14,042 of them registers, plus the
twelve SRAMs. The per-unit run gave 77,205 cells:

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
     - cells
   * - ``ksb_retire``
     - 10,000
     - 37,616
   * - ``ksb_intake``
     - 7,000
     - 15,257
   * - ``ksb_squash``
     - 3,000
     - 8,151
   * - ``ksb_bank`` (8)
     - 10,400
     - 7,944
   * - ``ksb_bank_sched``
     - 6,000
     - 6,025
   * - ``ksb_regs``
     - 2,500
     - 1,578
   * - ``ksb_slot_table``
     - 3,000
     - 463
   * - ``ksb_kill``
     - 2,000
     - 121
   * - top and glue
     -
     - 50

The excess sits in the retire and intake units. The per-slot state (three
512-bit flag vectors and the parked vector, the 48-entry reorder buffer with
its wake compare, and 512 free-slot bits with their find-first logic) is
held in flip-flops, and each enabled register without a clock gate costs a
feedback mux (13,122 AO32 cells in the flat run). The scoreboard banks,
which the bank count scales, are only 8,000 cells.

Decision: ``BANKS`` stays at 8. Going to 6 would remove about 2,000 bank
cells and 1,500 scheduler cells, which leaves the block far above 48,000
either way, and the specification fixes twelve SRAMs (eight banks and four
slot-table SRAMs). The count is within the specification's ceiling of 96,000
cells. Clock gating of the large enabled groups is the next lever on size.
