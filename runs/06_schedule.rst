Clock schedule runs (R5 to R7)
==============================

What was tried
--------------

The schedule of R5 clocked the memory groups 30 to 60 ps before their
clock's mean arrival, to spare hold buffers on the 6,200 memory input pins.
The post-tree script moves a group's leaf net earlier by hanging a copy of
its leaf buffer from a net higher up the tree, then adds delay buffers up to
the target. In R5 it stopped at the highest net that still arrived after
the target, and several groups stayed 35 to 50 ps later than planned.

R6 and R7 let the script go one level higher, to the first net that arrives
at or before the target, and make up the rest with delay buffers. R6 also
bounded the tree's skew (``-max_skew 35``) and the length of unbuffered tree
wires (60 um); R7 used the stock tree and the wider M8 and M9 supply straps.

What was seen
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Groups off plan by over 30 ps
     - Hold buffers
     - ``clk_ring`` skew / insertion (ps)
     - Worst setup / fast hold (ps)
   * - R5
     - 5 of 8
     - 7.12%
     - 89 / 318
     - +17.4 / +8.5
   * - R6
     - 1 of 8 (by 0.2 ps)
     - 3.57%
     - 105 / 413
     - +43.4 / +4.0
   * - R7
     - 4 of 8
     - 13.24%
     - 127 / 847
     - -7.8 / -70.2

In R6 the memories came within 30 ps of plan and the hold buffers halved,
but the tree that the skew bound built was deeper (latency 318 to 341 ps at
the tree step) and the routed skew rose to 105 ps. In R7 the stock tree is
shallow: its third-level nets run 100 um and more, so a copy hung from one
drove a long wire, and the 89 credit-loop nets hung that way arrived 509 ps
late at the tree step. Hold repair then took 24,000 buffers and still
missed.

In every run the tree step reported 23 to 41 ps of skew, and the routed
design 89 to 127 ps; the run without a schedule (R3) routed with 51 ps. Each
hung copy loads a net high in the tree and delays every register below it,
which is where the extra skew comes from.

Decision
--------

Every group is planned at its clock's mean arrival, and a net is moved only
where it misses the plan by more than 20 ps, so that the tree keeps the skew
it was built with. The memories then need their hold buffers, which R3 put
at 6.5% of cell area, under the 7% budget. The clock schedule document gives
the reasoning with the groups.
