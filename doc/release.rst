Release 1.2
===========

Release 1.2 holds the full design: the RTL of commit ``5f1d183``, unchanged
since release 1.1, its testbench and protocol models, constraints by mode,
the layout flow and its hooks, the sign-off configuration, and the scripts
that build the hand-off views. The layout of record is still run R17, and
``make handoff`` writes its views (GDS, abstract LEF, routed and simulation
netlists, SPEF, constraints of each mode, timing models at three corners,
schedule and pin tables) into ``build/handoff``. The whole sign-off gives
SIGNOFF PASS on R17 with the bench of this release, and three project items
stay open (below).

Release 1.2 differs from release 1.1 in its documents and its bench, not in
the design:

- The specification (Stopped PHY clocks) and the interface description (PHY
  ports) say what a stopped and restarted ``clk_phy_tx`` or ``clk_phy_rx``
  does: the transmit FIFO's bound with the head flit counted on top, the
  replay timer, stale and live cumulative fields, link credits, and that no
  message is lost, duplicated or reordered.
- The bench stops each PHY clock for longer than ``REPLAY_TIMEOUT`` in
  mid-traffic, during a replay and at the FIFO's limit (runs ``tx_stop`` and
  ``rx_stop``), checks each credit-pool bank's return order, and compares
  every duplicate that the remote discards with its accepted copy. The three
  mutants that survived release 1.1 are caught, so the mutants check catches
  30 of 30. The three seeds of ``resets`` run as rounds of one run, so the
  bench keeps twelve runs.
- ``make stop-bad`` shows the stopped-clock checks failing on eleven
  defective copies of the RTL.
- The specification derives the transmit FIFO's limit of 8, and the
  interface names the registers that take written bits.

No run failed on the released RTL, so no ECO was made and the layout is the
one of release 1.1.

What was run
------------

- ``make signoff`` with ``--record`` from a clean checkout of ``cb44180``
  beside the locked limits, whose flow rebuilt R17 to the same DEF and
  netlist: SIGNOFF PASS, 28 checks passed (``frozen``, ``antenna``,
  ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable), with
  the bench, gate-level bench and mutants checks running the new runs
  (mutants 30 of 30 and 20 of 20). Setup +13.2 ps, hold +8.5 ps,
  ``clk_ring`` port skew 20.2 ps, IR drop 2.69% at most, power 175.8 mW, as
  in release 1.1. ``runs/signoff.csv`` was written again with the same
  figures. The layout checks, the scan shift simulation and the four-state
  reset check passed on the same layout.
- The sign-off's bench, mutants and coverage checks on the new bench: every
  run passes, 30 of 30 and 20 of 20 mutants caught, 99.4% of lines and 98.8%
  of branches, 7.5 s for the twelve runs. The sign-off's gate-level bench of
  R17's synthesized and final netlists with the new runs passed 24 of 24.
- ``make fifo-limit``, ``make fifo-limit-bad`` and ``make stop-bad`` on the
  released RTL.
- ``make ci`` from a clean clone of ``cb44180`` with an empty home folder:
  every step passed in 40 minutes, beside the whole sign-off
  (``runs/13_release_1_2.rst`` gives each branch's time), and from one of
  ``ac7b091``, with ``make stop-bad``, in 41 minutes alone.

What was not run
----------------

- ``signoff run --release``, because items stay open.
- An ECO stage, since no run failed.
- ``make throughput`` and ``make handoff`` again, since neither the RTL nor
  the layout changed; their figures are those of release 1.1.
- The timing models in a real top, the abstract under a top's router, and a
  shift-mode timing model.
- The throughput cases and the transmit FIFO check on a netlist, and at VC
  counts other than 4 for the check.

Misses that stand
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - throughput at 46% line messages
     - 900 / 915 and 873 / 922 (tx / rx) permille with 3 and 4 VCs, against
       995
     - the ring port is loaded fully, so no lost cycle can be made up, and
       the start limit allows 1.40 starts a flit against 1.41
   * - global routing reserve
     - 54 edges one track over the reserve, each with free tracks
     - cells under the replay memories and in the south-east corner;
       detailed routing is clean
   * - CI time
     - 41 minutes on a clean clone of ``ac7b091``, against 30
     - the early sign-off's shift-mode port audit runs in one thread for 28
       to 32 minutes, and the constraints stay as released
   * - review K4 to K6
     - 10,011 hold buffers (5.57%); no spare cells; setup margin +13.2 ps
       on an ``io_in`` path
     - left to the power and area release and later releases

Of the stopped-clock checks, the stale acknowledgments after a transmit
stop and the check that the window stays within 511 flits have not been
seen failing first on a bad design. The transmit FIFO check cannot tell an allowance of two flits from
three at limits 6 to 8 while the PHY streams.

Figures that rest on the memories' typical-only timing views are
estimates, as are the power and IR-drop figures, which use the
specification's memory power.
