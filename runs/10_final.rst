Layout of record (R10 and R11)
==============================

RTL change
----------

The throughput runs near the ring port's limit failed (``make throughput``,
``throughput_near_limit``): at 54% line messages the link carried 961 (tx)
and 953 (rx) permille at 4 VCs against 995. The stall counters put the limit
in the receive unpacker, which spent a ring cycle on every flit that ends no
message (a line header in slot 0 and three data slots). That run is the
reason for the change after the RTL freeze: the unpacker now takes such a
flit in the same cycle as the flit ahead of it, from a third entry of the
receive flit queue (specification, Receive path; design review D5). The RTL
of commit ``d5b506e`` synthesizes to 73,312 cells (from 70,842), and
the equivalence check proves the routed netlist equal to it.

.. list-table:: ``make throughput``, tx / rx permille, 10 us windows
   :header-rows: 1

   * - Line messages
     - 3 VCs
     - 4 VCs
     - 8 VCs
   * - 75%
     - 999 / 1000
     -
     -
   * - 60%
     - 996 / 1000
     - 994 / 1000
     - 998 / 1000
   * - 54%
     - 979 / 998
     - 981 / 992
     - 991 / 996
   * - 46%
     - 872 / 926
     - 883 / 925
     -

Before the change the 54% runs gave 956 / 940, 962 / 952 and 946 / 931, and
the 46% runs overflowed the receive FIFO. The transmit side now limits: the
packer waits for room below ``TX_FIFO_LIMIT`` in about 700 of 4,232 ring
cycles at 54%. At 46% the ring port is loaded 100%, so no lost cycle can be
made up. Both stay listed under ``throughput_near_limit``.

R10
---

R10 is the flow of R9f (``532daad``) on the new RTL. Every project target
passed (``clk_ring`` skew 27.1 ps, insertion 277 ps, schedule groups within
25.2 ps of plan, hold buffers 4.01%, setup +14.8 ps, fast hold +7.6 ps). The
whole sign-off was stopped after its first checks, because ``electrical``
failed::

    FAIL  electrical   12 of 13 items passed, 874 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_ring_n

The port buffer that the flow puts on every input was gone by the end of
global placement, and the reset port drove the synchronizer's first stage
directly. The placement hook now gives a reset port that lacks a buffer one
of its own, beside the port, and keeps every reset port's buffer from later
repair (``846f076``).

R11
---

R11 is the layout of record, built from a clean checkout of ``846f076`` by
``make signoff``:

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R11
   * - Standard cells (no fill or taps)
     - 95,413
     - 92,333
   * - ``clk_ring`` skew / insertion (ps)
     - 75.8 / 293.0
     - 34.6 / 260.4
   * - Schedule groups over 30 ps from plan (slow corner)
     - 2 of 8
     - 0 of 8 (worst 14.0 ps)
   * - Hold buffers
     - 11,689, 7.18%
     - 6,435, 3.74%
   * - SLVT cells
     - 5.7%
     - 4.0%
   * - Worst setup (``clk_ring``) / fast hold (ps)
     - +13.9 / +6.2
     - +28.4 / +9.0
   * - Global-route edges over their reserve
     - 157
     - 67

The global router still leaves 67 edges one track over the 25% reserve, each
with free tracks, at the left (pin) edges of the credit banks and the receive
buffer. A 20% reserve (R9g) left 13 and moved placement, so the reserve
stays. Detailed routing ends with no marker.

Whole sign-off of R11
---------------------

``make signoff`` from a clean checkout of ``846f076`` rebuilt the layout
and ran every check with ``--record`` (about two hours, most of it the port
audit), and wrote ``runs/signoff.csv``. Excerpt::

    SIGNOFF FAIL sombor_lls (not signed off): 26 passed; failed: electrical
    PASS  clocks       19 of 19 items passed
    PASS  sdc          26 of 26 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  goals        3 of 3 items passed

    PASS  bench        19 of 19 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants
    PASS  crossings    9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc
    PASS  routing      5 of 5 items passed
    PASS  slack        36 of 36 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst hold32816/Y 0.4322 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst hold32816/Y 0.4322 ns (at most 0.32)

``hold32816`` is a BUFx2 that hold repair put ahead of eight receive FIFO
address pins along 82 um. Its SLVT flavour has the same footprint and pins,
so the routed wires stay: at the sign-off's parasitics it takes the edge to
0.303 ns with 49 ps of hold left at the fast corner, where BUFx2 (R, L) and
its own HB cells stay over 0.32 ns. The final report step now swaps every
hold buffer over 0.29 ns at the placement estimate (only this one).

R12
---

R12 is R11 with that swap (flow ``aa5dff1``). ``signoff --only
electrical,slack`` passes on it (13 of 13 and 36 of 36 items). The other
checks were not run again on R12; the swap changes one cell's threshold
flavour and nothing in the wiring. Its figures, from ``make route-timing``
and the layout checks, equal R11's but for one SLVT cell more:

- 92,333 standard cells, 3,718 SLVT (4.0%), 6,435 hold buffers (3.74%).
- ``clk_ring`` setup +28.4 ps, worst fast hold +9.0 ps.
- ``clk_ring`` skew 34.6 ps, insertion 260.4 ps; ``clk_scan`` in shift
  40.6 ps and 275.9 ps.
- Schedule groups within 14.7 ps of plan at the slow, typical and fast
  corners (``doc/measured_results.rst``).

The timing models of R12 agree with the flat timing within 1.3 ps on the
ring, PHY and pass-through ports, but the register port's input hold reads
3.2 to 6.4 ps smaller in the model at every corner, so ``make
check-models`` fails (listed as ``handoff_models``).
