Memory clock branches (R9a to R9f)
==================================

What failed
-----------

R8 missed four clock targets: ``clk_ring`` skew 75.8 ps among unscheduled
registers (60 ps allowed), port skew up to 45.3 ps (35.45 ps allowed), two
schedule groups 39 and 53 ps off plan, and hold buffers at 7.18% of cell
area. The tree step had reported 23 to 41 ps of skew, so the first question
was where the tree and the routed design part.

Diagnosis
---------

``make clock-correlation`` times every ``clk_ring`` register at the tree
step (placement parasitics, clock wires priced on M5 as the tree step prices
them) and in the routed design (extracted SPEF), both at the slow corner. On
R8 the routed tree was 25.0 ps faster on average with a deviation of only
6.5 ps, but the skew was already 88 ps at the end of the tree step::

                    mean  earliest  latest   skew
  tree step        268.5     234.1   322.1   88.1
  routed           243.5     217.2   293.0   75.8

The latest leaf nets all hung from one fifth-level net, ``clknet_5_18``
(BUFx8 at 304, 137 um). Besides its 22 leaf buffers it drove six BUFx24
copies of leaf buffers for the receive buffer's clock pins and six schedule
taps, all at y = 46 um, 90 um from its other sinks. Each memory clock pin
(25 fF) had been given a copy of the leaf buffer of its nearest register,
fed from that buffer's input net, and those loads delayed every register
below the net. The pass-through's east stage, the port registers over the
skew limit, sat below it too. The tree step did not build this skew, the
post-tree memory hookup did, so the routing and its estimate were not the
cause, and tree settings or clock routing rules would not have mended it.

Fix
---

Each memory group now gets a branch of its own (``flow/clock_schedule.tcl``):
a head buffer beside the tree's root buffer on the clock's root net,
repeaters at most 90 um apart, a driver for each row of memories and a leaf
buffer at each memory, with delay buffers ahead of the drivers to reach the
plan. No register net of the tree carries a memory load. Hold repair may use
the kit's hold buffers, and global routing reserves the same free share on
M6 and M7 as on the lower layers.

Runs
----

- R9a built one head for each group on the root net. Five BUFx24 inputs on
  the clock mux's output slowed the whole ``clk_ring`` tree by about 45 ps,
  so the mean rose to 291 ps, although the skew fell to 36 ps.
- R9b allowed ``HB1xp67`` to ``HB4xp67`` for hold repair: 5,457 hold buffers
  and 3.30% of cell area, against 10,109 and 6.06% in R9a with BUFx2 only.
- R9c shared one head on each root net. The tree returned to a 252 ps mean,
  and the branches reached their groups at -31 ps (credit banks), -19 ps
  (replay) and about 0 (receive buffer and both FIFO rows), short of a plan
  of 40 to 50 ps early.
- R9d and R9e tapped the trunk (its first three levels) near each group.
  The head, driver and leaf take about 100 ps after the tap, and the trunk
  reaches the far groups no sooner than the root branch does, so the
  branches arrived no earlier (R9d) or later (R9e, receive buffer +33 ps).
- R9f went back to the root head, with one driver for each row of memories,
  and the plan of ``doc/clock_schedule.rst`` taken from each branch's reach.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R9f
   * - ``clk_ring`` skew / insertion (ps)
     - 75.8 / 293.0
     - 31.7 / 271.3
   * - Schedule groups over 30 ps from plan
     - 2 of 8
     - 0 of 8 (worst 22.9 ps)
   * - Hold buffers
     - 11,689, 7.18%
     - 6,487, 3.99%
   * - Worst setup (``clk_ring``) / fast hold (ps)
     - +13.9 / +6.2
     - +48.7 / +7.2
   * - Global-route edges over their reserve
     - 157
     - 17

The correlation table on R9f::

                    mean  earliest  latest   skew
  tree step        276.6     264.1   313.3   49.2
  routed           251.1     239.6   271.3   31.7
  routed less tree step: mean -25.5, deviation 4.1, -44.2 to -18.2

The hold margin was checked the same way (``make hold-correlation``, fast
corner): from the tree step to the routed design, 99.5% of the 23,231
closest endpoints lost at most 9.4 ps, and none lost more slack than it had
(worst routed slack +7.7 ps), so the 10 ps margin stands.

Not run on R9a to R9f: the sign-off's port audit. R9d was judged with
``signoff --only electrical,slack``: every slew, capacitance and slack item
passed (setup +45.2 ps, hold +7.1 ps), which clears the three hold-buffer
slews of R8.
