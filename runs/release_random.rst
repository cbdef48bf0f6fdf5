Release bound in the random run over many seeds
===============================================

Sign-off reads the bench's random run at seeds 1 and 2, which pass. We ran
the same run at seeds 1 to 96 in the simulator on the RTL of e442dc1 (HEAD
1335966), and 15 of the 96 seeds failed on the release bound with every
other check passing. Seeds 3 to 50 are the ones that ``make
check-random-seeds`` now runs.

.. code-block:: text

   ERROR cycle 6518: release of quad 1292 (slot 88 at 29,2 coverage 1111) offered in cycle 6518 took 10 cycles from its start in cycle 6508 (second event 6501), bound is 8
   ERROR cycle 16541: release of quad 3409 (slot 2 at 0,6 coverage 1111) offered in cycle 16541 took 9 cycles from its start in cycle 16532 (second event 16532), bound is 8
   ERROR cycle 14195: release of quad 2924 (slot 88 at 11,3 coverage 1111) offered in cycle 14195 took 12 cycles from its start in cycle 14183 (second event 14174), bound is 8

In each of these ``rel_ready`` was high from the start cycle to the offer and
fewer than 48 quads waited, so the interface bounds the latency at 8.

Cause
-----

We traced five failing seeds (7, 11, 13, 16 and 22) cycle by cycle in a
scratch copy of the bench that printed the retire unit's results, the
release queue, the release register and the bank event queues.

Four of the five had the same cause as the seed-8 miss listed earlier.
While ``rel_ready`` was low, silent retires queued behind a held release in
the release queue. Once it rose, each silent entry took a cycle of the
release register without showing on ``rel_valid``, and the release behind
them left as many cycles late. The interface's start does not count those
cycles, since the silent quads share no pixel with it.

The fifth (seed 13) was a retire op that reached its bank's event queue
with the bank free, and lost its half's retire pick twice in a row to banks
whose ops came later, because the pick starts at a rotating bank, not at the
oldest op.

Fix
---

Silent retires no longer enter the release queue. A silent retire that has
a release ahead of it, not yet accepted, goes into a 16-entry silent queue
with its context, marked with the count of releases taken before it, and
frees its slot once that many releases have been accepted (up to two a
cycle, after the slot of an accepted release). The two-entry queue of
release frees went, because an accepted release now always takes the first
free lane. The bench's release_latency run gained the case: eight silent
retires behind a release held by ``rel_ready``, then a release whose start
is the first release's acceptance.

We also tried picking, in each half, a retire op that lost the pick in the
previous cycle ahead of the others. It changed the failing seeds from 8 to 7
of 96 and was left out.

.. list-table:: Random run, seeds 3 to 50 (simulator, one seed a run)
   :header-rows: 1

   * - RTL
     - failing seeds
     - worst latency
   * - e442dc1
     - 9 (7, 11, 13, 16, 22, 37, 40, 44, 47)
     - 12
   * - silent queue (61f28cb)
     - 5 (11, 26, 33, 44, 50)
     - 10

.. list-table:: Directed case in ``+test=release_latency``
   :header-rows: 1

   * - RTL
     - latency of the release behind eight silent retires
   * - e442dc1
     - 9 (bench fails)
   * - 61f28cb
     - 1

Over seeds 1 to 96 the failing seeds went from 15 to 8. The twelve sign-off
runs pass on both, and every FIGURE line other than the cycle counts is
unchanged (``release_latency_max`` 8, ``parked_release_latency_max`` 31).

What is left
------------

We traced the four failures on the new RTL that we looked at (seeds 11, 26,
33 and 44). In each, the quad's retire op found one or more older event ops
at its bank, or lost its half's pick, or the event stage held it because its
lane's contexts were busy, and two such waits use up the two spare cycles
of the release path. A retire-kind op in the same half or bank as a burst of
older ones can't do better while each bank takes one op a cycle and each
half one retire-kind op. Meeting the bound here needs the event stage to
take a second event only when its op can reach the bank within the spare
cycles, which was not tried. The miss is listed in ``signoff/pending`` as
``random_seeds`` with its figure.

Not checked: the random run was not repeated in the other simulator at
seeds beyond 1 and 2, and the directed case was not turned into a Murphi
counterexample, since the bank-pipeline model has no release queue.
