Release 1.4: the 1.5 GHz grade
==============================

Release 1.4 signs off one layout at two grades of the ring clock: the
specification's 1.41 GHz (709 ps) and 1.5 GHz (666 ps, 20 ps of setup
uncertainty), with the PHY, register and scan clocks and every port budget
unchanged (specification, Speed grades). The RTL stays as released (commit
``5f1d183``), so the grade is closed by constraints, scan, schedule, clock
tree and placement alone. The layout of record is R19, built by ``make
finish`` from commit ``79b0bac``; it is the same layout as trial R19e.

Constraints by grade
--------------------

Each mode's constraints now take the ring period and its setup uncertainty
from ``constraints/grade_1410.sdc`` or ``constraints/grade_1500.sdc``, and
every bound that follows from the period follows it: the crossings, the
reset inputs, the scan ports in the functional mode and the functional ports
in the shift mode. The top SDC of each grade and mode names its grade. The
layout is closed at 1.5 GHz, whose bounds are all tighter. Its constraints
now carry the two bounds of the other mode that release 1.3 did not see or
carried as a fixed figure, as budgets worked out from the period: the
functional bound on ``scan_in`` and ``scan_out``, and the shift mode's bound
on the register port (review G2).

Baseline at 666 ps
------------------

The first run at the grade (R19a, flow of release 1.3 with the new
constraints and a first west-to-east chain order) already routed with
+7.4 ps of setup at the slow corner and +7.2 ps of hold at the fast corner
in the routed-design gate. Synthesis estimated the clock missed by 85 ps
(709 ps: 80 ps), with the credit-pool loop as its latest path. The worst
paths by class, at the slow corner with OCV and uncertainty, were:

.. list-table:: Worst setup slack by class (ps), functional mode, slow corner
   :header-rows: 1

   * - Class
     - R19a placed
     - R19 routed
     - Worst path of R19
     - Fixed by
   * - retry read into the transmit pipe
     - 62.7
     - 27.4
     - ``u_replay.wrote_q`` to ``u_replay.in_flight_q[7]``
     - sizing
   * - credit-pool loop
     - 27.7
     - 14.7
     - ``last_group_q[0][14]`` to ``cand_word_q[0][0]``
     - sizing; its registers stay at offset 0
   * - packer
     - 
     - 
     - ``bucket_q[1]`` at +7.4 ps in R19a, the worst of that run
     - sizing
   * - unpacker
     - 60.2
     - 28.4
     - ``u_rx_link.queue_first[0]`` to ``msg_valid``
     - sizing
   * - receive link
     - 46.3
     - 17.2
     - ``flit0_q[2]`` to ``duplicate1_q[0]``
     - sizing
   * - register-file FIFOs and crossings
     - 242.5
     - 324.4
     - bounded by one ring period, no clock latency
     - none needed
   * - ring inputs / outputs
     - 128.4 / 145.3
     - 82.7 / 125.0
     - ``ring_ej_vc[2]`` into the eject stage
     - none needed
   * - pass-through in / out
     - 169.3 / 133.8
     - 41.6 / 87.3
     - ``io_in[482]`` into stage 1
     - none needed
   * - scan in / out, functional bound
     - 345.7 / 380.1
     - 331.3 / 332.2
     - ``scan_out[5]``
     - constraints and chain order (G1, G2)

The packer's class is read from the run's overall worst list, since its
scan inputs, bounded by the functional ring period, head the class. No
class missed after routing, so no RTL change was called for; the credit
banks' schedule was derived again (below) before closure.

Scan chains
-----------

Chains are now cut into bands from south to north in each clock domain, and
each band is chained from west to east, from the scan inputs on the west
edge to the scan outputs on the east edge (review G1). R19a kept only
gated runs of up to 64 flops together, and so interleaved the packer's own
clock gates of 128 and 576 bits: 3,850 steps of its chains crossed between
branches of the tree, and hold repair put 1,395 buffers on the packer's scan
inputs, 1,156 of whose ends met without them. From R19b every gate's flops
stay together and only the free branch is split, and from R19e the flops
within each run also go in 5 um columns up and down by turns, which took the
mean step between chained flops from 3.6 to 2.7 um (R18: 2.7) and global
routing from 69 to 45 edges
over the reserve. The chains of ``clk_ring`` end 12 to 178 um from their
ports, along the edges, and the receive PHY's 173 um. The register port's
flops lie at the west edge and the transmit PHY's along the north-west FIFO
row, so those two chains end about 340 um from ``scan_out[5]`` and
``scan_out[0]``; the layout's constraints bound those paths now.

Clock schedule
--------------

The schedule was derived again on R19a's placed design with ideal clocks
(``scripts/schedule_slack.tcl``, which had stopped on paths from unclocked
ports and now skips them). The credit banks have 68 ps in and 303 ps out,
not the 33 ps foreseen from release 1.3's 75 ps, but the routed R19a read
31.7 ps into the banks with them 30 ps early, under the rule's 40 ps. The
banks are now planned 20 ps early; every other group keeps its offset
(review G4).

Clock tree and leakage
----------------------

.. list-table:: Slow-corner leakage of the standard cells (mW, ``make leakage``)
   :header-rows: 1

   * - Run
     - Tree
     - Sequential
     - Combinational
     - Clock
     - Total
   * - R18 (709 ps)
     - SLVT
     - 0.152
     - 0.218
     - 0.260
     - 0.630
   * - R19b
     - SLVT
     - 0.185
     - 0.373
     - 0.299
     - 0.860
   * - R19d
     - SLVT, LVT leaves
     - 0.185
     - 0.384
     - 0.139
     - 0.710
   * - R19 (R19e)
     - SLVT, LVT leaves
     - 0.198
     - 0.395
     - 0.120
     - 0.710

A tree wholly of LVT buffers (R19c) took ``clk_ring``'s insertion to
389.7 ps against 380 ps. Swapping only the 926 leaf buffers to LVT after the
tree is built keeps the insertion at 337.1 ps with 50.2 ps of skew (R19),
and halves the tree's leakage. The logic's leakage rises with the grade,
whose SLVT cells go from 4.3% to 7.4%, so ``leakage_slow`` stays open with
its first attempt made (review G6).

Placement density
-----------------

Global routing of every run at 0.62 left more edges one track over the
reserve than R18's 31, in the packer's region south-west of the replay rows
and in the south-east corner, where the grade's repair buffers crowd the
logic (780 buffers beside 644 packer cells in a 30 um square of R19e).
Density 0.58 left 27 edges but 66.0 ps of ``clk_ring`` skew (R19f), and
0.60 left 26 edges but 7,114 hold buffers (4.22%) and +5.1 ps of setup at
the sign-off (R19g). The layout stays at 0.62 (R19e: 45 edges, 5,634 hold
buffers, +18.9 ps), and ``global_route_overflow`` stays listed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup / hold, gate (ps)
     - Skew / insertion (ps)
     - Hold buffers
     - GR edges
     - Decided
   * - R19a
     - constraints at 666 ps, first west-to-east chains
     - +7.4 / +7.2
     - 44.1 / 338.7
     - 6,485 (3.66%)
     - 63
     - the grade closes without RTL; chains interleave gated runs
   * - R19b
     - gated runs kept, credit banks 20 ps early
     - +10.5 / +6.1
     - 44.9 / 331.0
     - 5,635 (3.40%)
     - 68
     - taken
   * - R19c
     - R19b with a tree of LVT buffers
     - +9.5 / +7.0
     - 49.6 / 389.7
     - 6,234
     - 79
     - insertion over 380 ps: not taken
   * - R19d
     - R19b's placement, LVT leaf buffers
     - +31.1 / +2.1 (shift)
     - 54.1 / 344.3
     - 5,400 (3.21%)
     - 69
     - taken
   * - R19e
     - column order within gated runs
     - +14.7 / +7.9
     - 50.2 / 337.1
     - 5,634 (3.35%)
     - 45
     - the layout of record (R19)
   * - R19f
     - density 0.58
     - +12.4 / +8.2
     - 66.0 / 366.8
     - 
     - 27
     - skew over 60 ps: not taken
   * - R19g
     - density 0.60
     - +0.7 / +7.6
     - 57.7 / 351.3
     - 7,114 (4.22%)
     - 26
     - hold buffers over release 1.3's bounds: not taken
   * - R19h
     - R19f's placement, tree skew bound 25 ps
     - not judged
     - 
     - 
     - 45
     - not taken

Setup is the routed-design gate's worst at the slow corner, hold its worst
at the fast corner, both at 1.5 GHz; skew and insertion are ``clk_ring``'s
among unscheduled registers at the slow corner (``make check-layout``).

Hold buffers
------------

R19 has 5,634 hold buffers, 3.35% of standard-cell area (R18: 5,139,
3.16%). ``make hold-trace`` follows them to their endpoints, as in release
1.3; the largest classes at the fast corner are:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Clock
     - Buffers: tree step / global route / routed
     - Mean hold slack kept (ps)
   * - 571 receive FIFO write data (memory pins)
     - ``clk_phy_rx``
     - 970 / 0 / 0
     - 44.5
   * - 638 transmit FIFO write data (memory pins)
     - ``clk_ring``
     - 831 / 56 / 0
     - 43.2
   * - 628 PHY receive inputs (``phy_rx_flit``)
     - ``clk_phy_rx``
     - 638 / 0 / 40
     - 17.5
   * - 534 receive buffer write data (memory pins)
     - ``clk_ring``
     - 570 / 67 / 1
     - 55.7
   * - 602 eject inputs (``ring_ej_*``)
     - ``clk_ring``
     - 616 / 0 / 2
     - 17.1
   * - 544 pass-through stage 1 inputs (``io_in``)
     - ``clk_ring``
     - 606 / 0 / 1
     - 17.8

The packer's scan inputs, 1,422 ends with 1,426 buffers in R19a, are gone
from the list since the chains keep each gate's flops together.

Sign-off
--------

``make signoff`` with ``--record`` ran from a clean checkout of ``79b0bac``
beside the locked limits. Its flow built R19, the same DEF and netlist as
trial R19e, and the two configurations then ran side by side at four
threads each. Both gave SIGNOFF PASS. The single-threaded port audits of
the timing checks took about two hours of each run. The layout checks, the
scan shift simulation (24 chains) and the four-state reset check passed on
the same layout. The runs' verdicts and figures, without their notes:

``signoff/sombor_lls.toml`` (1.41 GHz):

.. code-block:: text

   PASS  lock         3 of 3 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  bench        19 of 19 items passed
   PASS  ir           2 of 2 items passed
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
      cell_area_um2=14145 wire_length_um=1.2654e+06 power_mw=171.62
      period_ns=0.709 setup_slack_ns=0.060558 hold_slack_ns=0.002824
      timed_endpoints=93283 exceptions=16 excepted_endpoints=7726
      max_delays_ns=0.709
   SIGNOFF PASS sombor_lls: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

``signoff/sombor_lls_1500.toml`` (1.5 GHz):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  bench        19 of 19 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        6 of 6 items passed
   PASS  ir           2 of 2 items passed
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
      cell_area_um2=14145 wire_length_um=1.2654e+06 power_mw=175.65
      period_ns=0.666 setup_slack_ns=0.018858 hold_slack_ns=0.002824
      timed_endpoints=93283 exceptions=16 excepted_endpoints=7726
      max_delays_ns=0.666
   SIGNOFF PASS sombor_lls_1500: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record


Worst setup at 1.41 GHz is ``u_credit_pool.last_group_q[0][14]$_DFFE_PP_`` to ``u_credit_pool.cand_word_q[0][0]$_DFF_P_`` (func, slow corner) (+60.6 ps); at 1.5 GHz
``u_credit_pool.last_group_q[0][14]$_DFFE_PP_`` to ``u_credit_pool.cand_word_q[0][0]$_DFF_P_`` (func, slow corner) (+18.9 ps). Worst hold at both is at the fast corner:
``u_tx_fifo.wr_ptr_q[2]$_DFFE_PP_`` to ``u_tx_fifo.u_mem_c7.u_macro`` (func, fast corner) (+2.8 ps) and ``u_tx_fifo.wr_ptr_q[2]$_DFFE_PP_`` to ``u_tx_fifo.u_mem_c7.u_macro`` (func, fast corner) (+2.8 ps).

CI
--

``make ci`` ran from a clean clone of ``0c20dc0`` with an empty home
folder, beside both whole sign-offs, and every step passed in 40 minutes
(40.2). The early sign-off, now of the 1.5 GHz configuration, took 2,235 s
(release 1.3: 2,251 s). The bench took 814 s (724 s), the flow 475 s
(434 s), the routed-design gate 299 s (262 s) and its bad cases 570 s
(475 s), the equivalence check 47 s (37 s) and the scan shift 22 s (15 s);
placement took 178 s (201 s). Release 1.3's CI ran beside one whole
sign-off of eight threads, this one beside two of four threads each and the
hand-off views of R19 at both grades, so every step shared the machine
with more work. The flow at 1.5 GHz also repairs more (its tree step took
hold buffers for 4,116 ends). No step's longer time was traced further, and
``ci_time`` stays listed.

What was not run or not checked
-------------------------------

- ``signoff run --release``, because items stay open.
- The four-state check and the unit tests at 666 ps, which fix their own
  clocks.
- A Vt swap of the logic from SLVT back to LVT where slack allows, the next
  attempt at ``leakage_slow``.
- A routed-design gate at 1.41 GHz; the gate runs the 1.5 GHz constraints,
  whose bounds are all tighter, and the whole sign-off ran both grades.
- Trial R19h was not judged: its routed-design gate shared a log folder with
  R19g's and was stopped.
