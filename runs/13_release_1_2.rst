Release 1.2: stopped PHY clocks, the three survivors and CI time
================================================================

Release 1.2 keeps the RTL of release 1.1 (commit ``5f1d183``) and its layout
R17 as they are. It adds the behaviour of stopped PHY clocks to the
specification and the interface description, two bench runs that stop each
PHY clock, a check of each credit-pool bank's return order, and the
derivation of the transmit FIFO's limit. The design review's cases K1 to K6
come from a reading of release 1.1.

Bench
-----

``runs/bench_review.rst`` (Stopped PHY clocks and the three survivors)
describes the runs and their checks. No run fails on the released RTL, so
no defect was found and no ECO was made. Each former survivor fails its run
when the mutants check switches it on (``mutants/runs/NUMBER.log`` of the
sign-off's bench group, run from the bench's branch):

.. code-block:: text

   1  BENCH FAIL pools: ring_crd returned agent 36 (bank 0, word 9) after word 1,
      passing over agent 8 (word 2), whose update in flit 310 was acknowledged
      two returns of the bank before and is not returned (at 16192.142 ns)
   10 BENCH FAIL tx_stop: tx stop from an idle link, messages after the stop,
      TX_FIFO_LIMIT 8: the transmit FIFO held 11 flits when clk_phy_tx started
      again, above 8 and the head flit (at 13386.010 ns)
   20 BENCH FAIL rx_stop: remote 0: replayed flit 927 differs from the copy
      accepted (slot map 10101010, was 10101010; updates 1/1, were 1/1; first
      slot that differs 0) (at 10017.000 ns)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - bench runs
     - 12, 4.6 s
     - 12, 7.5 s
   * - mutants caught, all / control
     - 27 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - coverage, lines / branches
     - 99.4% / 98.8%
     - 99.4% / 98.8%

The first version of the stopped-clock bounds left out the head flit, which
is fetched into the FIFO's output registers before the stop and which the
limit does not count (the occupancy check of review D7 counts without it).
The released RTL showed 12 flits against 11 at the limit of 8 in mid-stream
and 9 against 8 from an idle link. The specification now counts the head
flit on top, and the RTL meets that bound exactly.

The sign-off's gate-level bench (``--only gatesim``, R17's synthesized and
final netlists) passed all 24 items with the new runs before the whole
sign-off.

CI time
-------

CI took 34 minutes on a clean clone of ``c3c76f9``. Its longest branch
places the design and then runs the early sign-off on the placed DEF, and
that sign-off is almost all of it:

.. list-table::
   :header-rows: 1

   * - Step of the longest branch
     - ``c3c76f9``, in CI
     - R17 placed DEF, alone
   * - synthesis, floorplan and placement (``place-def``)
     - 231 s
     - not run
   * - early sign-off (``early``)
     - 1833 s
     - 2072 s
   * - its shift-mode port audit at the slow corner
     - 28.3 min
     - 32.1 min
   * - its func-mode port audit at the slow corner
     - about 5 min
     - 5.9 min

The audit of the shift mode runs in one thread (``-threads 1``) at any
``-j``, since ``-j 14`` started it the same way, and it starts about two
minutes into the run, after the timing sessions. The early sign-off alone,
on an idle machine, took longer than inside CI. The branch therefore cannot
end before about 34 minutes unless the shift-mode constraints, which this
release keeps as they are, or the database that the early run judges,
change. An early run on the database after global placement without its
IO step (where the chains are already stitched) would start about two and
a half minutes sooner, but the layout tool's database cannot be read by the
sign-off's own OpenROAD (schema 0.139 against 0.129), and the branch would
still be over 30 minutes. An early run on the synthesized netlist would
leave out the taps and the stitched chains, which is dropping a check. CI
therefore stays as it was, and its time is listed as open.

``make ci`` on a clean clone of ``cb44180`` (the bench of this release,
before ``make stop-bad`` joined the simulation branch) with an empty home
folder passed every step in 2415 s (40 minutes). It ran beside the whole
sign-off, which slowed every step against the 34 minutes of ``c3c76f9``.
Each branch starts after the memory views (1 s), and the last three share
``place-def``.

.. list-table::
   :header-rows: 1

   * - Branch
     - Steps (s)
     - Time (s)
   * - simulation
     - unit 6, xcheck 1, xcheck-bad 0, fifo-limit 218, fifo-limit-bad 330,
       bench 729
     - 1284
   * - early sign-off
     - place-def 268, early 2146
     - 2414
   * - routed-design gate
     - place-def 268, check-floorplan 80, check-floorplan-bad 1, finish
       459, route-gate 309, route-gate-bad 250, equivalence 35, scan-shift 19,
       scan-shift-bad 34
     - 1455
   * - layout checks
     - place-def 268, check-floorplan 81, finish 459, check-utilization 7,
       check-clock-tree 494, check-schedule 208, check-hold-buffers 17,
       check-slvt 13, check-layout-bad 428
     - 1975

``make stop-bad`` adds about 25 s to the simulation branch, which ends
twenty minutes before the early sign-off. ``make ci`` on a clean clone of
``ac7b091`` with an empty home folder, run alone, passed every step in
2443 s (41 minutes), of which the early sign-off took 2191 s. CI time stays listed in
``signoff/pending`` as ``ci_time``.

Hold buffers of R17 (review K4)
-------------------------------

Release 1.1 put R17's 4,100 more hold buffers than R16 down to the tree
step. The repair messages of the two builds' stage logs say otherwise:

.. list-table::
   :header-rows: 1

   * - Stage
     - R16
     - R17
   * - placement, setup repair buffers
     - 116
     - 3,238
   * - clock tree, hold buffers
     - 4,790
     - 4,440
   * - global route, endpoints with hold misses / hold buffers
     - 988 / 1,081
     - 1,468 / 4,840
   * - after detailed routing, hold buffers
     - none (no such stage)
     - 727
   * - total in the routed design
     - 5,875
     - 10,011

The tree step inserted fewer buffers in R17. The increase comes from the
global-route stage, where half as many more endpoints missed hold and each
took about three buffers against one in R16, and from the new repair after
detailed routing. Placement's setup repair also grew from 116 to 3,238
buffers with the RTL of ``5f1d183``. Which paths took the global-route
buffers, and why they missed by more, was not traced; that and the recovery
are left to the power and area release, as the review says.

Whole sign-off
--------------

``make signoff`` with ``--record`` from a clean checkout of ``cb44180``
beside the locked limits rebuilt R17 (DEF and netlist byte for byte equal to
the working build's) and gave:

.. code-block:: text

   PASS  bench        19 of 19 items passed, 887 s
   PASS  gatesim      24 of 24 items passed, 2887 s
   PASS  mutants      2 of 2 items passed, 3519 s
   PASS  clocks       19 of 19 items passed, 7534 s
   PASS  constrained  19 of 19 items passed, 7561 s
   SIGNOFF PASS sombor_lls: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The mutants check reports mutant 1 caught by ``test=pools``, 10 by
``test=tx_stop`` and 20 by ``test=rx_stop``. The figures equal those of
release 1.1: setup +13.2 ps and hold +8.5 ps (func, slow and fast),
``clk_ring`` port skew 20.2 ps at the slow corner (23.0 ps at the fast),
IR drop 2.69%, power 175.8 mW. The verdict came after 135 minutes and the
whole target after 151, with CI beside it for the first 40. The layout checks, the scan shift simulation and the
four-state reset check passed on the same layout.

Not run
-------

- ``make throughput`` and ``make handoff``, since neither the RTL nor the
  layout changed. Their figures are those of release 1.1.
- An ECO stage, since no run failed.
