Bench rates and the first design faults
=======================================

Run: the twelve bench runs on the full RTL, first at commit 1d92040, then
after each fix. Figures are those the runs print.

The first run of the bench found five design faults and four rates below
their goals.

.. list-table::
   :header-rows: 1

   * - fault or figure
     - cause
     - fix (commit)
   * - slot returned while its release was still offered
     - slots were freed at retire
     - freed at release acceptance (133e486), and a silent retire waits for
       the releases ahead of it (58c32b4)
   * - 513th quad accepted, quads with a new tag accepted with no tile
     - ready looked only at the input buffer
     - ready counts quads already taken against free slots and idle tiles
       (fe5965a)
   * - PARK_COUNT above the number of quads
     - retests counted again
     - counts field and vector parks only (133e486)
   * - squash_per_kcycle 445 (goal 500)
     - four queries in flight, two test ports
     - eight queries, a third test port when the sweeper is idle (133e486)
   * - same_word_per_kcycle 678 (goal 1000)
     - four-place intake queues held each op for five cycles
     - six places (fe5965a)
   * - intake and retire_per_kcycle 857 (goal 1000)
     - an intake record lost its slot-table write port to a late-z pass
       write in the same group, one cycle in seven
     - the record waits in a per-group holding register (58c32b4)

.. list-table:: Figures before and after
   :header-rows: 1

   * - figure
     - 1d92040
     - 58c32b4
   * - intake_per_kcycle
     - 857
     - 1000
   * - retire_per_kcycle
     - 857
     - 1000
   * - squash_per_kcycle
     - 445
     - 792
   * - same_word_per_kcycle
     - 678
     - 1000
   * - release_latency_max
     - 8
     - 7
   * - parked_release_latency_max
     - 33
     - 36

At 58c32b4 all twelve runs pass in the Verilator build, and random seeds 3
to 10 pass too. The measurement of same_word changed with the bench at
d438051 to phases below 15 pending at the pixel.
