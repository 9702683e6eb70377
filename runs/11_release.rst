Layout of record for release 1.0 (R13 to R15)
==============================================

RTL change
----------

The throughput runs at 54% line messages still failed on the transmit side
after the receive path's double take (979, 981 and 991 permille at 3, 4 and
8 VCs, and 994 at 60% with 4 VCs). The stall counters showed the packer
waiting for room in the transmit FIFO in about 700 of 4,232 ring cycles,
and the transmit FIFO check (``make fifo-limit``), run on that RTL, found
at most 7 of the 8 flits that ``TX_FIFO_LIMIT`` allows after a write. The
write side's count lagged the PHY's reads by the synchronizer, a register
that decoded the pointer and the count register. Those runs are the reason
for the change after the freeze (design review D6, commit ``95c36a2``):

- the read pointer is decoded straight from the synchronizer, which takes
  one ring cycle out of the lag;
- a flit enters the pipe while the count is at most the limit, because the
  count still holds the flit that the PHY reads while the pointer crosses.

Each step was run on its own with ``make throughput``. A third variant
that also counted a second flit in flight reached 995 everywhere at 54%
and 60%, but filled the FIFO to 9 flits at the limit of 8, which breaks the
limit of 8 entries of *Sombor-LLS architecture* (Units and pipeline), so it
was not taken.

.. list-table:: ``make throughput``, tx / rx permille, 10 us windows
   :header-rows: 1

   * - Lines, VCs
     - RTL ``d5b506e``
     - pointer decoded from the synchronizer
     - and the crossing flit counted (``95c36a2``)
     - trial with two flits counted
   * - 54%, 3
     - 979 / 998
     - 991 / 996
     - 996 / 999
     - 998 / 997
   * - 54%, 4
     - 981 / 992
     - 991 / 998
     - 991 / 998
     - 996 / 998
   * - 54%, 8
     - 991 / 996
     - 993 / 998
     - 993 / 998
     - 998 / 999
   * - 60%, 4
     - 994 / 1000
     - 997 / 1000
     - 999 / 999
     - 999 / 1000
   * - 46%, 3 / 4
     - 872 / 926, 883 / 925
     - 870 / 922, 878 / 929
     - 862 / 912, 896 / 944
     - 928 / 928, 873 / 940

The transmit FIFO check finds the new RTL above the limit in bursts and
replays (9 flits at the limit of 8 in a replay, 4 at the limit of 1), which
the specification now states and ``signoff/pending`` lists as
``tx_fifo_limit``. The old RTL also reached 4 flits at the limit of 1.
The equivalence check proves the R13 netlist equal to the new RTL, and the bench, mutants
and coverage of the sign-off pass on it (``runs/bench_review.rst``).

Timing models of the register port
----------------------------------

``make check-models`` on R12 failed the register port's inputs by 4 to
7 ps at every corner, setup and hold alike, in the same direction. A path
report of ``reg_write`` in both sessions showed the cause. The port's
buffer stood 96 um inland, so the port drove 23.9 fF of wire. The flat
timing computed the port driver into that wire's resistance (36.1 ps at
the slow corner), while the model gives the pin the same 23.9 fF as a
lumped load and the top computed 27.7 ps. The register port's buffers stood
95 to 108 um from their pins, the ring and PHY buffers at most 39 um and the
pass-through's at most 50 um, which agreed within 0.7 ps.

The placement hook now moves an input buffer that stands more than 20 um
(R14) or 60 um (R15) from its pin to the pin, and keeps it there. R14 moved
789 buffers, and the register port's figures agreed within 0.3 ps. It also
crowded the north and west edges in global routing (89 edges over the
reserve against 60). R15 moves the 22 buffers over 60 um, the register port
among them.

Global routing
--------------

R13 leaves 60 edges one track over the 25% reserve, mostly horizontal
edges in the band under the replay memories (x 40 to 140 um, y 20 to 50 um,
cells at 62% there while the south middle stands almost empty) and under
the credit pools on the south edge. A soft placement blockage held that
band to 45% (R15b, from R15's flow): the first global route left 58 edges
against R15's 53, but timing repair then buffered the longer paths and the
run ended at 177. This is the third attempt after the reserve of R9f (67
edges) and the fifth of each layer of R9g (13 edges, placement moved), and
the item stays open. Every such edge still has free tracks, and detailed
routing ends with no marker.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup / fast hold (ps)
     - ``clk_ring`` skew / insertion (ps)
     - GR overflow
     - Models
   * - R12 again
     - R12's flow and RTL on this machine
     - +28.4 / +9.0
     -
     - 67
     - register inputs 4 to 7 ps off
   * - R13
     - RTL ``95c36a2``
     - +26.9 / +7.9
     - 39.4 / 300.8
     - 60
     -
   * - R14
     - buffers over 20 um moved to their pins
     - +36.3 / +6.8
     - 47.8 / 291.8
     - 89
     - within 0.3 ps (register port)
   * - R15
     - buffers over 60 um moved
     - +33.8 / +7.8
     - 33.8 / 281.8
     - 61
     - 300 of 300 within 0.8 ps
   * - R15b
     - R15 with the band under the replay row held to 45%
     -
     -
     - 177
     -

Whole sign-off of R15
---------------------

``make signoff`` with ``--record`` ran from a clean checkout of ``293bfc5``.
Its flow rebuilt R15 to the same final DEF and netlist, byte for byte, and
the run took 150 minutes, most of it in the port audit::

    PASS  slack        36 of 36 items passed, 765 s
    PASS  electrical   13 of 13 items passed, 753 s
    PASS  ir           2 of 2 items passed, 2265 s
    PASS  drc          3 of 3 items passed, 3330 s
    PASS  clocks       19 of 19 items passed, 7553 s
    PASS  constrained  19 of 19 items passed, 7586 s
    SIGNOFF PASS sombor_lls: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not compared because the clone stood in a folder without the
locked copy. The figures are in ``runs/signoff.csv``. The layout checks,
the scan shift simulation (24 chains) and the four-state reset check then
passed on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R15
   * - worst setup slack (ps)
     - +37.9
     - +40.3
   * - worst hold slack (ps)
     - +7.3
     - +0.8
   * - ``clk_ring`` port skew, slow (ps, at most 35.45)
     -
     - 18.0
   * - static IR drop, ``VDD`` / ``VSS``
     -
     - 2.19% / 2.32%
   * - power (mW)
     - 171.4
     - 172.2

The worst hold slack is a transmit FIFO write address into its memory at
the fast corner, where the flow's own timing read +7.8 ps. The flow's hold
margin covers the difference here but leaves under a picosecond, and was
not widened. ``make handoff`` and ``make check-models`` from the same
checkout wrote every view in 13 minutes, and the models agree with the flat
timing in 300 of 300 figures.
