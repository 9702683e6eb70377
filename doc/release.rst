Release 1.0
===========

Release 1.0 holds the full design: the RTL (frozen at commit ``95c36a2``),
its testbench and protocol models, constraints by mode, the layout flow and
its hooks, the sign-off configuration, and the scripts that build the
hand-off views. The layout of record is run R15, and ``make handoff`` writes
its views (GDS, abstract LEF, routed and simulation netlists, SPEF,
constraints of each mode, timing models at three corners, schedule and pin
tables) into ``build/handoff``. The whole sign-off gives SIGNOFF PASS on
R15, and three project items stay open (below).

What was run
------------

- ``make signoff`` with ``--record`` from a clean checkout of ``293bfc5``,
  whose flow rebuilt R15 to the same DEF and netlist: SIGNOFF PASS, 27
  checks passed, with ``lock``, ``frozen``, ``antenna``, ``rebuilt``,
  ``levels``, ``faults`` and ``record`` not applicable (the clone stood in a
  folder without the locked copy, so the lock was not compared there). It
  wrote ``runs/signoff.csv``. The layout checks (utilization, clock
  trees, schedule, hold buffers, SLVT), the scan shift simulation and the
  four-state reset check ran on the same layout and passed.
- ``make handoff`` and ``make check-models`` from the same checkout:
  every view written in 13 minutes, and the models agree with the flat
  timing in 300 of 300 figures at three corners.
- On R15 in the working build: the routed-design gate, eqcheck
  (equivalent), ``make measured-results``, ``make pin-map``,
  ``make integration-tables`` and ``make picture``, which wrote the
  committed pages and picture.
- ``make throughput`` and ``make fifo-limit`` on the final RTL, and
  ``make ci`` on clean clones of ``79b28b0`` and ``0fd29af`` (42 minutes
  each, the first beside the whole sign-off).

What was not run
----------------

- ``signoff run --release``, because items stay open.
- The timing models in a real top, the abstract under a top's router, and
  a shift-mode timing model.
- The throughput cases and the transmit FIFO check on a netlist.

Misses that stand
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - throughput near the ring port's limit
     - 991 and 993 (tx) permille at 54% line messages with 4 and 8 VCs;
       862 / 912 and 896 / 944 at 46%, against 995
     - at 54% the 8 flits that the transmit FIFO may hold do not cover every
       run of header messages; at 46% the ring port is loaded fully and the
       start limit allows 1.40 starts a flit against 1.41
   * - transmit FIFO bound
     - 9 flits at ``TX_FIFO_LIMIT`` 8 in replays, 4 at a limit of 1
     - the count leaves out the pipe's flits, and replay reads take five
       cycles to reach the FIFO
   * - global routing reserve
     - 61 edges one track over the reserve, each with free tracks
     - cells under the replay memories and nets under the credit pools;
       detailed routing is clean

The sign-off's worst hold slack is +0.8 ps, at the fast corner, on a
transmit FIFO write address into its memory, where the flow's own timing
read +7.8 ps. The flow's final timing and the sign-off differ most on
memory inputs, so hold repair there has little margin.

Figures that rest on the memories' typical-only timing views are
estimates, as are the power and IR-drop figures, which use the
specification's memory power.
