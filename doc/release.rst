Release 1.0
===========

Release 1.0 holds the full design: the RTL (frozen at commit ``d5b506e``),
its testbench and protocol models, constraints by mode, the layout flow and
its hooks, the sign-off configuration, and the scripts that build the
hand-off views. The layout of record is run R12, and ``make handoff`` writes
its views (GDS, abstract LEF, routed and simulation netlists, SPEF,
constraints of each mode, timing models at three corners, schedule and pin
tables) into ``build/handoff``. The block is not signed off.

What was run
------------

- ``make signoff`` from a clean checkout of ``846f076`` (run R11): 26
  checks passed, ``clocks``, ``drc``, ``lvs`` and ``ir`` among them, and
  ``electrical`` failed on one hold buffer's slew. It ran with
  ``--record`` and wrote ``runs/signoff.csv``.
- On R12, which differs from R11 in that buffer's threshold flavour only:
  ``signoff --only electrical,slack`` (pass), the layout checks (clock
  trees, schedule, hold buffers, SLVT: pass), eqcheck (equivalent),
  ``make handoff``, ``make measured-results`` and ``make check-models``
  (fails on the register port, below).
- ``make throughput`` on the final RTL, and ``make ci`` on clean clones of
  earlier commits of this release (35 minutes).

What was not run
----------------

- A whole sign-off run on R12, and ``signoff run --release``.
- The timing models in a real top, the abstract under a top's router, and
  a shift-mode timing model.
- The gate-level bench and the throughput cases on a netlist.

Misses that stand
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - throughput near the ring port's limit
     - 979 to 991 (tx) and 992 to 998 (rx) permille at 54% line messages,
       994 (tx) at 60% with 4 VCs, 872 to 883 / 925 at 46%, against 995
     - the transmit side waits for room below ``TX_FIFO_LIMIT``; at 46% the
       ring port is loaded 100%
   * - register-port timing model
     - input hold 3.2 to 6.4 ps smaller in the model than flat
     - not yet found; the model errs on the safe side
   * - global routing overflow
     - 67 edges one track over the 25% reserve, each with free tracks
     - pin edges of the credit banks and receive buffer; detailed routing
       is clean

Figures that rest on the memories' typical-only timing views are estimates,
as are the power (171 mW per copy at R8) and IR-drop figures, which use the
specification's memory power.
