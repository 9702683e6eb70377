Release 1.5: leakage recovery on the routed layout
==================================================

Release 1.5 adds one stage to the flow of release 1.4: after the routed
hold repair and the fill cells, cells with setup slack to spare are swapped
to a threshold voltage of lower leakage (specification, Leakage recovery).
The RTL stays at commit ``5f1d183`` and the flow up to and including
routing is that of ``79b0bac``, so the layout of record, R20, is R19 with
the new stage only. R20 was built by ``make finish`` from commit
``e8ade03``, the same layout as trial R20a.

Guard band
----------

The stage judges a swap with the layout's own timing, and the sign-off
times the same layout with its own extraction and timer. ``make
timing-gap`` compares the two by endpoint: R19's routed database timed in
each mode at the slow corner, against the endpoint table of release 1.4's
whole sign-off of each grade.

.. code-block:: text

   gap: func_1500.tsv
   gap:   under 60 ps: 489 endpoints, layout above sign-off by at most 3.28 ps, median -10.11 ps, least -22.46 ps
   gap:   under 100 ps: 2693 endpoints, layout above sign-off by at most 9.36 ps, median -8.89 ps, least -36.44 ps
   gap:   under 200 ps: 12582 endpoints, layout above sign-off by at most 13.40 ps, median -7.59 ps, least -48.93 ps
   gap:   largest 13.40 ps at u_rx_buffer.u_mem_c3.u_macro/wdata_in[31] (sign-off 120.27 ps)
   gap: shift_1500.tsv
   gap:   no endpoint under the table's bound
   gap: func_1410.tsv
   gap:   under 100 ps: 425 endpoints, layout above sign-off by at most 3.28 ps, median -9.96 ps, least -22.46 ps
   gap:   under 200 ps: 10199 endpoints, layout above sign-off by at most 13.40 ps, median -7.39 ps, least -48.93 ps

The layout's timing is mostly the more pessimistic of the two, but it reads
memory write-data pins on long nets up to 13.4 ps above the sign-off. R18's
record gives the layout's worst path 7.7 ps above the sign-off's (+23.1
against +15.4 ps at 1.41 GHz). The guard band is 14 ps, and each path
through a swapped cell keeps R19's sign-off slack less 1 ps plus the guard
band: 32 ps in both modes at 1.5 GHz, 74 ps in the functional mode at
1.41 GHz.

Two faults of the stage's first versions were found on R19's routed
database before R20a. The stage holds the three modes in one session, and a
version that read the parasitics before it defined the shift and 1.41 GHz
scenes timed those scenes without wires: it read a shift-mode hold slack of
-46 ps where the routed-design gate reads +7.8 ps. A version that found the
clock-network cells in the functional mode alone swapped the buffers that
carry ``clk_scan`` to the clock muxes, and took the shift mode's hold at
the fast corner from +7.8 to -12.7 ps. The stage now defines every scene
before it reads the parasitics, and keeps the clock-network cells of either
mode (review L2).

The stage
---------

``flow/leakage_recovery.tcl`` runs as the density fill step's hook and
writes that step's database. It extracts the routed wires, reads the three
modes, and finds 19,008 SLVT and LVT cells that may change: clock-network
cells of either mode (1,373, among them 116 that carry a clock only in the
shift mode), spare cells, fill, decap and tap cells are left out. It then
swaps in rounds of falling slack, SLVT to LVT and then LVT to RVT, and takes
back every cell of a round that the round left short of the required slack
or whose own hold slack fell below its start (or below 10 ps where it had
more). After each step it takes back the swaps that broke a slew,
capacitance or fanout limit; none did. Lines of R20a's log:

.. code-block:: text

   leakage: start slow setup 12.2 ps
   leakage: start slow_shift setup 423.7 ps
   leakage: start slow_1410 setup 11.9 ps
   leakage: start fast hold 8.0 ps
   leakage: start fast_shift hold 7.8 ps
   leakage: 19008 SLVT and LVT cells may change, 1373 clock-network cells and 0 flops kept
   leakage: 0 pins past a slew, capacitance or fanout limit at the start
   leakage: SL to L, 200 ps beyond: 188 swapped, 0 taken back
   leakage: SL to L, 60 ps beyond: 1957 swapped, 0 taken back
   leakage: SL to L, 30 ps beyond: 1289 swapped, 0 taken back
   leakage: SL to L, 15 ps beyond: 882 swapped, 36 taken back
   leakage: L to R, 200 ps beyond: 2578 swapped, 0 taken back
   leakage: L to R, 60 ps beyond: 2732 swapped, 1 taken back
   leakage: L to R, 30 ps beyond: 3008 swapped, 200 taken back
   leakage: L to R, 15 ps beyond: 1060 swapped, 761 taken back
   leakage: 12663 cells swapped
   leakage: end slow setup 12.0 ps
   leakage: end slow_shift setup 393.7 ps
   leakage: end slow_1410 setup 11.7 ps
   leakage: end fast hold 8.0 ps
   leakage: end fast_shift hold 7.7 ps

The 1.41 GHz figure is read with the excess of its required slack (42 ps)
added to the ring clock's setup uncertainty: 11.7 ps there is 53.7 ps of
slack. The paths under the required slack lose 0.2 ps at both grades.
Their own cells are not swapped, so the loss comes through swapped cells
beside them; it was not traced further. The stage took 14.5 minutes in the
sign-off's build, most of it in one thread.

Leakage
-------

``make leakage`` at the slow corner (standard cells, mW):

.. list-table::
   :header-rows: 1

   * - Kind
     - R18
     - R19 (SLVT / LVT / RVT)
     - R20 (SLVT / LVT / RVT)
   * - sequential
     - 0.147 (0.030 / 0.045 / 0.071)
     - 0.198 (0.086 / 0.041 / 0.072)
     - 0.130 (0.021 / 0.036 / 0.074)
   * - combinational
     - 0.218 (0.119 / 0.044 / 0.056)
     - 0.395 (0.279 / 0.066 / 0.050)
     - 0.175 (0.070 / 0.047 / 0.058)
   * - clock
     - 0.260 (0.260 / 0.000 / 0.000)
     - 0.120 (0.089 / 0.030 / 0.000)
     - 0.120 (0.089 / 0.030 / 0.000)
   * - total
     - 0.625 (0.409 / 0.089 / 0.127)
     - 0.713 (0.454 / 0.137 / 0.122)
     - 0.425 (0.181 / 0.113 / 0.132)

R18 is the layout of ``e62a876`` built again with ``make finish``. R18's
and R19's totals read 0.625 and 0.713 mW now that the power report is read
at five digits; releases 1.3 and 1.4 gave 0.630 and 0.710 mW from three.
Cells with timing views by
threshold voltage: R19 6,568 SLVT (7.2%), 13,695 LVT (15.1%), 70,608 RVT
(77.7%); R20 1,705 SLVT (1.9%), 8,658 LVT (9.5%), 80,508 RVT (88.6%). The
SLVT share of all standard cells (``make check-slvt``, fill and taps
counted) goes from 7.4% to 1.9% (1,705 of 88,447).

What remains: the clock trees' SLVT buffers (0.089 mW), which the stage
never touches and which the insertion target keeps (R19c), and 1,705 logic
cells and flops on paths under the required slack.

Swaps by unit (from the stage's report; a gate at the top level goes to the
unit whose register or memory its outputs reach first):

.. list-table::
   :header-rows: 1

   * - Unit
     - SLVT to LVT
     - SLVT to RVT
     - LVT to RVT
     - Cells
   * - ``u_packer``
     - 1,077
     - 746
     - 1,236
     - 3,059
   * - ``u_tx_link``
     - 654
     - 429
     - 1,450
     - 2,533
   * - ``u_credit_pool``
     - 358
     - 269
     - 963
     - 1,590
   * - ``u_rx_link``
     - 322
     - 244
     - 908
     - 1,474
   * - ``u_rx_buffer``
     - 116
     - 84
     - 915
     - 1,115
   * - ``u_tx_fifo``
     - 21
     - 34
     - 665
     - 720
   * - ``u_rx_fifo``
     - 9
     - 20
     - 667
     - 696
   * - top level
     - 13
     - 66
     - 432
     - 511
   * - ``u_passthru``
     - 6
     - 100
     - 361
     - 467
   * - ``u_csr``
     - 94
     - 60
     - 95
     - 249
   * - ``u_unpacker``
     - 84
     - 45
     - 96
     - 225
   * - ``u_reg_port``
     - 7
     - 0
     - 5
     - 12
   * - ``u_eject``
     - 2
     - 0
     - 4
     - 6
   * - ``u_phy_rx``
     - 0
     - 1
     - 2
     - 3
   * - ``u_phy_tx``
     - 0
     - 1
     - 0
     - 1
   * - ``u_rst_phy_tx_sync``
     - 0
     - 0
     - 1
     - 1
   * - ``u_rst_reg_sync``
     - 0
     - 1
     - 0
     - 1
   * - all
     - 2,763
     - 2,100
     - 7,800
     - 12,663

Frozen check
------------

Both sign-off configurations hold the final layout against
``5_route.def``, the routed database before the stage, for logic,
placement, clock tree, pins, pin order, outline and the wires and vias of
M1 to M9. ``signoff run --only frozen`` on R20a passed 24 of 24 items:
cells_added 0, cells_removed 0, cells_moved 0, nets_rerouted 0,
cells_resized 12,664 (the stage's 12,663 and one hold buffer that the final
report's rule gives SLVT, as in R19). The check does not count a flop's
swap as a change of the clock tree, so flops are swapped where their timing
allows.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup / hold, gate (ps)
     - Skew / insertion (ps)
     - Leakage (mW)
     - Decided
   * - R20a
     - R19's routed database with the stage
     - +14.7 / +7.9
     - 50.2 / 337.1
     - 0.425
     - taken
   * - R20
     - ``make finish`` of ``e8ade03`` in the sign-off's clean checkout
     - +14.7 / +7.9
     - 50.2 / 337.1
     - 0.425
     - the layout of record

Setup is the routed-design gate's worst at the slow corner, hold its worst
at the fast corner, both at 1.5 GHz (R19: +14.7 / +7.9).

Sign-off
--------

``make signoff`` with ``--record`` ran from a clean checkout of ``e8ade03``
beside the locked limits. Its flow built R20, the same DEF and netlist as
trial R20a (their routed databases before the stage are also byte for byte
R19's), and the two configurations then ran side by side at four threads
each, with CI beside them for their first 49 minutes. Both gave SIGNOFF
PASS. The layout checks, the scan shift simulation (24 chains) and the
four-state reset check at both grades passed on the same layout. The runs'
verdicts and figures, without their notes:

``signoff/sombor_lls.toml`` (1.41 GHz):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  frozen       24 of 24 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        19 of 19 items passed
   PASS  power        6 of 6 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       19 of 19 items passed
   PASS  sdc          26 of 26 items passed
   PASS  constrained  19 of 19 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_tx_flit_permille=1000 bench_rx_flit_permille=1000
      synth_cells=67702 die_area_um2=67664 core_area_um2=66502
      cell_area_um2=14145 wire_length_um=1.2654e+06 power_mw=170.65
      period_ns=0.709 setup_slack_ns=0.060531 hold_slack_ns=0.005994
      timed_endpoints=93283 exceptions=16 excepted_endpoints=7726
      max_delays_ns=0.709
   SIGNOFF PASS sombor_lls: 29 passed; not applicable: antenna, rebuilt,
      levels, faults, record

``signoff/sombor_lls_1500.toml`` (1.5 GHz):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  frozen       24 of 24 items passed
   PASS  crossings    9 of 9 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  bench        19 of 19 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       19 of 19 items passed
   PASS  sdc          26 of 26 items passed
   PASS  constrained  19 of 19 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_tx_flit_permille=1000 bench_rx_flit_permille=1000
      synth_cells=67702 die_area_um2=67664 core_area_um2=66502
      cell_area_um2=14145 wire_length_um=1.2654e+06 power_mw=174.64
      period_ns=0.666 setup_slack_ns=0.018831 hold_slack_ns=0.005994
      timed_endpoints=93283 exceptions=16 excepted_endpoints=7726
      max_delays_ns=0.666
   SIGNOFF PASS sombor_lls_1500: 29 passed; not applicable: antenna, rebuilt,
      levels, faults, record

Worst setup at 1.41 GHz: +60.5, ``u_credit_pool.last_group_q[0][14]$_DFFE_PP_`` to ``u_credit_pool.cand_word_q[0][0]$_DFF_P_``, func, slow; at 1.5 GHz: +18.8, ``u_credit_pool.last_group_q[0][14]$_DFFE_PP_`` to ``u_credit_pool.cand_word_q[0][0]$_DFF_P_``, func, slow. Worst hold at 1.41 GHz: +6.0, ``u_rx_link.flit1_q[72]$_DFF_P_`` to ``u_rx_link.pool_updates[30]$_DFF_P_``, func, fast; at 1.5 GHz: +6.0, ``u_rx_link.flit1_q[72]$_DFF_P_`` to ``u_rx_link.pool_updates[30]$_DFF_P_``, func, fast. R19 had +60.6 and +18.9 ps of setup on the same credit-pool path and +2.8 ps of hold at both grades.

Power and IR drop on the workload (sign-off ``power`` and ``ir``, mW):

.. list-table::
   :header-rows: 1

   * - Figure
     - R19, 1.41 GHz
     - R20, 1.41 GHz
     - R19, 1.5 GHz
     - R20, 1.5 GHz
   * - all
     - 171.62
     - 170.65
     - 175.65
     - 174.64
   * - standard cells
     - 89.29
     - 88.33
     - 93.33
     - 92.32
   * - clock network
     - 16.07
     - 16.06
     - 16.93
     - 16.92
   * - sequential
     - 38.97
     - 38.76
     - 40.72
     - 40.50
   * - combinational
     - 34.25
     - 33.50
     - 35.69
     - 34.90
   * - internal
     - 47.51
     - 46.68
     - 49.74
     - 48.87
   * - switching
     - 43.01
     - 42.92
     - 44.81
     - 44.72
   * - leakage (typical corner)
     - 0.104
     - 0.052
     - 0.104
     - 0.052
   * - static IR drop, worst rail (%)
     - 2.00
     - 1.99
     - 2.16
     - 2.13

Standard-cell power on the workload falls by 1.0 mW at each grade, most of
it internal power (46.68 against 47.51 mW at 1.41 GHz), and the leakage
that the sign-off reads at the typical corner halves (0.052 against
0.104 mW). The worst hold path moved from the transmit FIFO's write address
(+2.8 ps in R19) to a receive-link register (+6.0 ps): the cells on the
former path are now slower. The worst setup path is R19's, 0.1 ps lower at
each grade, within the 1 ps that the required slack allows.

CI
--

``make ci`` ran from a clean clone of ``e8ade03`` with an empty home
folder, beside both whole sign-offs, and every step passed in 49 minutes
(release 1.4: 40). The flow now holds the leakage recovery, 14.5 minutes
of its 1,371 s (release 1.4: 475 s); the early sign-off took 2,458 s
(2,235 s), of which its shift-mode port audit 38 minutes and the functional
one 7; the bench 728 s (814 s), the routed-design gate 300 s (299 s) and its
bad cases 556 s (570 s), the equivalence check 49 s (47 s) and the scan
shift 18 s (22 s). The early sign-off shared the machine with the two whole
sign-offs and the sign-off's own flow, which is what lengthens it.

The early sign-off's shift-mode port audit traces each functional input
alone, in each of its two passes, because the shift mode bounds those ports
by an unclocked one-ring-period ``set_max_delay`` that the audit cannot
group (review Q2). ``ci_time`` stays listed; the customary form of the
bound, each edge's external delay against ``clk_scan``, waits for a release
that builds a new layout.

Other changes
-------------

- The four-state reset check takes its ring period from ``+period_ns``;
  ``make xcheck`` takes it from ``GRADE`` and ``make xcheck-grades`` runs
  709 and 666 ps. Both pass, and ``make xcheck-bad`` still fails on the
  unknown reset.
- Layout checks, figures, hold trace, leakage and timing gap write a folder
  of the flow variant; R20a's checks ran beside the base build's.
- Review G7's row no longer names the equivalence tool.

What was not run or not checked
-------------------------------

- ``signoff run --release``, because items stay open.
- The unit tests at 666 ps, which fix their own clocks.
- The shift mode's functional-port bound in its customary form, each edge's
  external delay against ``clk_scan`` (review Q2).
- Power recovery (``power_recovery``); the leakage recovery does not
  address it.
- The stage's hold rule guards each swapped cell's own pins; hold elsewhere
  is left to the routed-design gate and the sign-off, which read +7.9 ps
  and +6.0 ps at the fast corner.
