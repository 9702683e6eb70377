Release 1.1
===========

Release 1.1 holds the full design: the RTL (frozen at commit ``5f1d183``),
its testbench and protocol models, constraints by mode, the layout flow and
its hooks, the sign-off configuration, and the scripts that build the
hand-off views. The layout of record is run R17, and ``make handoff`` writes
its views (GDS, abstract LEF, routed and simulation netlists, SPEF,
constraints of each mode, timing models at three corners, schedule and pin
tables) into ``build/handoff``. The whole sign-off gives SIGNOFF PASS on
R17, and two project items stay open (below).

Release 1.1 differs from release 1.0 (R15, RTL ``95c36a2``) in two ways.
The transmit link counts the flits in its pipe, replay reads included,
against ``TX_FIFO_LIMIT``, and allows two flits more only at limits of 6 to 8
while the PHY is seen reading (design review D7), so the FIFO now holds at
most the limit in every bench run and at every held limit. The flow repairs
hold on the routed design after detailed routing, with the kit's via
resistances in its extraction (``runs/12_fifo_limit.rst``).

What was run
------------

- ``make signoff`` with ``--record`` from a clean checkout of ``9c52994``
  beside the locked limits, whose flow rebuilt R17 to the same DEF and
  netlist: SIGNOFF PASS, 28 checks passed (``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable).
  It wrote ``runs/signoff.csv``. The layout checks (utilization, clock
  trees, schedule, hold buffers, SLVT), the scan shift simulation and the
  four-state reset check ran on the same layout and passed.
- On R17 in the working build: the routed-design gate, eqcheck
  (equivalent), ``make handoff`` (13 minutes), ``make check-models`` (306
  of 306 figures within 1.3 ps), ``make measured-results``, ``make
  pin-map``, ``make integration-tables`` and ``make picture``, which wrote
  the committed pages and picture.
- ``make throughput``, ``make fifo-limit``, ``make fifo-limit-bad`` and
  ``make unit`` on the final RTL.
- ``make ci`` from a clean clone of ``c3c76f9`` with an empty home folder:
  every step passed in 34 minutes, beside the whole sign-off.

What was not run
----------------

- ``signoff run --release``, because items stay open.
- The timing models in a real top, the abstract under a top's router, and
  a shift-mode timing model.
- The throughput cases and the transmit FIFO check on a netlist, at VC
  counts other than 4 for the check, and with the PHY clock stopped.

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

The transmit FIFO check cannot tell the allowance of two flits from three
at limits 6 to 8, since the runs there reach the limit exactly in both
cases. Three of the sign-off's 30 mutants survive, within its threshold.

Figures that rest on the memories' typical-only timing views are
estimates, as are the power and IR-drop figures, which use the
specification's memory power.
