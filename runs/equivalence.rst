Equivalence of the placed netlist
=================================

CI proves the netlist of the flow's global placement equal to the RTL. From
df76156 on the proof gave no verdict within its budget, and at ca459b2 it was
listed as an open item. These runs used the RTL at ca459b2, the synthesized
netlist of the hand-off run and its global placement, 4 threads each.

Cause
-----

The register names were not the problem. All 2,719 registers of the RTL
reference pair by name with the synthesized netlist, and the placed netlist
keeps those names (the scan swap keeps them and repair duplicates no
register). Two other things stopped the proof.

The reference has x wherever the RTL reads past the end of a table or falls
into a case default, and the job took such x as free, so the netlist had to
match every value there. The checker could settle that only by proving the
reads unreachable, and it ran out of time. The reads and the registers that
load the x are:

.. list-table::
   :header-rows: 1

   * - read
     - register
     - since
   * - ``idle_at_least[quads_ahead]`` in ``ksb_intake``
     - ``intake.ready_q`` (drives ``quad_ready``)
     - fe5965a
   * - the six-entry replay queue with a 3-bit index, in all eight queues
     - ``bank_sched.grant_op_q``
     - fe5965a
   * - ``pick_op[port_source]`` in ``ksb_squash``
     - ``events.squash.port_op``
     - df76156
   * - ``unique case`` with a default in ``ksb_regs``
     - ``regs.counters[1].count``, ``regs.counters[6].count``
     - ca459b2

Synthesis also removes 144 register bits that nothing reads (the bank field
of ``op_q`` and bit 57 of ``result_q`` in every bank, 48 bits of queue
entries, 24 of ``grant_op_q``, 32 of ``events.retire.hold``). With registers
paired by name these have no partner, which is the message about registers
that no name pairs.

Fix
---

The proof job takes the reference's x as don't-care (*Tools*, section Equivalence),
which accepts any netlist value there, and compares registers by the
relation that the checker finds. The proof then says nothing about a
netlist that differs only where such a read is taken, and no proof here
shows that none can be. A copy of the RTL with the four reads guarded proved
in 52 s with x free, for about 1,450 more cells, and was not adopted.

.. list-table::
   :header-rows: 1

   * - netlist
     - job
     - verdict
     - wall time
   * - synthesized
     - registers paired by name, x free
     - inconclusive
     - 666 s
   * - placed
     - x free (job before the fix)
     - inconclusive
     - 879 s
   * - synthesized
     - x don't-care
     - equivalent
     - 51 s
   * - placed
     - x don't-care
     - equivalent (exit 0)
     - 63 s
   * - placed, gate before ``cmpl_ready`` swapped
     - x don't-care
     - not equivalent at ``cmpl_ready`` (exit 1)
     - 434 s, 460 s

``make equivalence-bad`` runs the last row and passes only when the checker
names ``cmpl_ready``. The routed netlist was not proved in these runs.
