Releases
========

Release 1.7
-----------

Release 1.7 builds a new layout, R22, from changed RTL. The transmit packer
closes a block as soon as its token bucket allows no further start, and the
next message starts the following block one cycle later, so header-only
traffic leaves at 1.4 messages a flit and one flit a PHY cycle (0.99
messages a ring cycle at 1.41 GHz, where release 1.6 gave 0.41). The
protocol-error count of release 1.6's ECO is part of the RTL, so R22 counts
every protocol error of a ring cycle as R21 did, and its spare cells are all
free. The outline, pins, floorplan, constraints and flow settings are
release 1.6's.

- The bench's ``header_replay`` run ends with the header-only rate, and
  ``make header-rate`` runs it at 3, 4 and 8 VCs. It fails on the RTL of
  ``5f1d183`` and ``6fe58d7`` (0.411 messages a ring cycle against 0.982)
  and passes on R22's.
- The bench's remote returns each link credit 30 ns after it accepts the
  message, for a round trip of about 95 ns, and ``make throughput`` runs
  every case at seeds 1, 2 and 3. Link credit then holds the 46% cases to
  701 to 754 permille transmit at 1.41 GHz and 916 to 934 at 1.5 GHz, and
  the 54% cases to 985 to 993 at 1.41 GHz; the specification's Stage bounds
  give the cause.
- The reset crossings' waivers say what the RTL does: every reset is used
  synchronously, and each PHY FIFO side sees the far reset only through a
  synchronizer on its own clock. The specification requires both clocks of
  a PHY FIFO to run through every reset that clears it.
- The specification, interface, integration notes and protocol models state
  what the RTL does where they were silent or disagreed with it (NAKs that
  the expected flit withdraws, replays from a nearly empty FIFO and past an
  acknowledgment, the credit-return round robin, PHY clocks during resets,
  the register port's edges and access time, ``REPLAY_TIMEOUT`` writes,
  initialization flits' fields, ``TX_FIFO_LIMIT``'s bits, the first received
  flit after ``rst_phy_rx_n``, CRC errors outside run, the 142-cycle count
  and when legal traffic overflows the receive FIFO).
- The leakage recovery's step that takes back swaps past a slew,
  capacitance or fanout limit ran for the first time on R22 and needed its
  variables linked one frame up.
- The ECO's stage, patches, configurations and targets stay in the tree and
  run at commit ``01e9131``; CI and ``make signoff`` no longer build R21.
  CI took 18 minutes alone on a clean clone of ``745c85f``, within its 30,
  so ``ci_time`` is closed.

Both configurations gave SIGNOFF PASS from one checkout cloned clean at
``5c41234`` (``runs/19_release_1_7.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - R22, 1.41 GHz
     - R22, 1.5 GHz
   * - sign-off verdict
     - SIGNOFF PASS sombor_lls, 29 checks passed
     - SIGNOFF PASS sombor_lls_1500, 29 checks passed
   * - worst setup slack at sign-off (ps) and its path
     - +56.9, ``u_credit_pool.s2_hit_q[0]$_DFF_P_`` to ``u_credit_pool.u_bank_0.u_macro/wdata_in[56]``, func, slow
     - +15.2, the same path
   * - worst hold slack at sign-off (ps) and its path
     - +1.5, ``u_tx_link.crc_flit_q[14]$_DFF_P_`` to ``u_tx_fifo.u_mem_c0.u_macro/wdata_in[14]``, func and shift, fast
     - +1.5, the same path
   * - power on the workload (mW), standard cells in parentheses
     - 171.72 (89.29)
     - 175.83 (93.40)
   * - static IR drop (%)
     - 2.46
     - 2.60
   * - ``clk_ring`` port skew at the slow corner (ps)
     - 23.3
     - 23.3
   * - frozen check against the routed layout before the leakage stage:
       items; cells added, removed, moved, resized; nets rerouted
     - 24 of 24; 0, 0, 0, 13,710; 0
     - 24 of 24; 0, 0, 0, 13,710; 0
   * - bench items; mutants caught; coverage of lines and branches
     - 19 of 19; 30 of 30; 20 of 20; 99.562%, 99.057%
     - 19 of 19; 30 of 30; 20 of 20; 99.562%, 99.057%
   * - header-only rate of the sign-off's bench at 4 VCs: all VCs, one VC,
       one VC registered (of 1,000 ring cycles)
     - 992, 500, 250
     - 932, 500, 250

Layout figures of R22: 90,746 routed standard cells, 14,046.5 um2, 54.2%
utilization; ``clk_ring`` 358.9 ps of insertion and 52.2 ps of skew among
unscheduled registers at the slow corner; 6,929 hold buffers (4.03%); 2.3%
SLVT cells; slow-corner leakage 0.432 mW; 49 global-route edges over the
reserve; 24 scan chains, the longest 906 flops.

What was not run
~~~~~~~~~~~~~~~~

- ``signoff run --release``, because items stay open.
- The protocol models (``make model``), since the changes touch the packer
  and the bench, which the models leave out.
- A layout with the shift mode's ports bounded against ``clk_scan``, since
  this release changes no constraint.

Misses that stand
~~~~~~~~~~~~~~~~~

- Throughput at 46% and 54% line messages, held by link credit over the
  specification's round trip (``throughput_near_limit``).
- R22's hold buffers, 6,929 against release 1.3's bound of 6,000
  (``hold_buffer_budget``), and placement's setup repair, which rebuilds
  buffer trees again in R22 (``placement_setup_repair``).
- Standard-cell power: 4.3% below release 1.2 at 1.41 GHz, against 10%
  (``power_recovery``).
- Global routing's reserve, 49 edges over it (``global_route_overflow``).

Release 1.6
-----------

Release 1.6 fixes the protocol-error count of ``STATUS_ERRORS`` (review Q1)
with a metal-only change of R20, the layout of release 1.5, built from the
spare cells: the layout of record is R21. Bits 15:8 now add the number of
protocol errors in a ring cycle, up to 8, saturate at 255, and lose to a
clear as the specification's Error counts section gives; R20 and earlier
count ring cycles with an error (integration notes). Every cell of R20 keeps
its master and its place, fill included, and the outline, pins and every
wire outside the changed nets stay where the router allowed.

- The released RTL (``5f1d183``) and the locked bench stay as they are. The
  fix is ``eco/rtl.patch`` on a copy of ``rtl/``, pipelined over six ring
  cycles for 666 ps, and the test is ``+test=error_count`` in
  ``eco/tb.patch`` on a copy of the bench, also run at the end of the
  patched bench's ``registers`` run. It fails on the released RTL (39 of 39
  cases in which errors meet counted short) and on R20's netlist, and passes
  on the patched RTL and on R21's netlist.
- ``eco/layout.tcl`` builds R21 on R20's final database: 224 of the 1,092
  spare cells in 16 of the 39 clusters, among them 36 spare flops that
  join the scan chains through spare AO22s and ring-clock leaves. The eject
  port's and the packer's error registers are split by rejoining their
  gates' inputs in metal. R20 still builds with ``make finish`` and its two
  configurations.
- Spare cells in use in R21 by cluster (``doc/spare_cells_table.rst``):
  ``credit_pool_0`` 22, ``credit_pool_1`` 8, ``credit_pool_2`` 4,
  ``rx_buffer_0`` 8, ``tx_link_2`` 9, ``eject_0`` 6, ``packer_0`` 5,
  ``packer_1`` 8, ``packer_2`` 14, ``packer_3`` 22, ``packer_4`` 18,
  ``packer_5`` 21, ``packer_6`` 16, ``packer_7`` 23, ``packer_8`` 24,
  ``packer_9`` 16; R20 uses none.
- ``signoff/sombor_lls_eco1.toml`` (1.41 GHz) and
  ``signoff/sombor_lls_eco1_1500.toml`` (1.5 GHz) sign R21 off against the
  patched sources, with a frozen check against R20's final DEF and goals of
  0 cells added, removed, moved and resized.
- ``ci_time`` loses 'tool:': its cost follows the shift mode's unclocked
  bound on the functional ports, whose customary form waits for a release
  that builds a new layout (review Q2).

All four configurations gave SIGNOFF PASS from one checkout at ``72100ff``
(``runs/18_release_1_6.rst``); R20's figures below are this release's
sign-off's and equal release 1.5's.

.. list-table::
   :header-rows: 1

   * - Figure
     - R20, 1.41 GHz
     - R21, 1.41 GHz
     - R20, 1.5 GHz
     - R21, 1.5 GHz
   * - sign-off verdict
     - SIGNOFF PASS sombor_lls, 29 checks passed
     - SIGNOFF PASS sombor_lls_eco1, 29 checks passed
     - SIGNOFF PASS sombor_lls_1500, 29 checks passed
     - SIGNOFF PASS sombor_lls_eco1_1500, 29 checks passed
   * - worst setup slack at sign-off (ps) and its path
     - +60.5, ``u_credit_pool.last_group_q[0][14]$_DFFE_PP_`` to ``u_credit_pool.cand_word_q[0][0]$_DFF_P_``, func, slow
     - +52.7, ``u_rst_ring_sync.u_sync.sync_stage_q[2]$_DFF_P_`` to ``u_csr.replay_count_q[6]$_DFFE_PP_``, func, slow
     - +18.8, ``u_credit_pool.last_group_q[0][14]$_DFFE_PP_`` to ``u_credit_pool.cand_word_q[0][0]$_DFF_P_``, func, slow
     - +11.0, ``u_rst_ring_sync.u_sync.sync_stage_q[2]$_DFF_P_`` to ``u_csr.replay_count_q[6]$_DFFE_PP_``, func, slow
   * - worst hold slack at sign-off (ps) and its path
     - +6.0, ``u_rx_link.flit1_q[72]$_DFF_P_`` to ``u_rx_link.pool_updates[30]$_DFF_P_``, func, fast
     - +5.8, ``u_rx_link.flit1_q[72]$_DFF_P_`` to ``u_rx_link.pool_updates[30]$_DFF_P_``, func, fast
     - +6.0, ``u_rx_link.flit1_q[72]$_DFF_P_`` to ``u_rx_link.pool_updates[30]$_DFF_P_``, func, fast
     - +5.8, ``u_rx_link.flit1_q[72]$_DFF_P_`` to ``u_rx_link.pool_updates[30]$_DFF_P_``, func, fast
   * - power on the workload (mW), standard cells in parentheses
     - 170.65 (88.33)
     - 170.75 (88.42)
     - 174.64 (92.32)
     - 174.74 (92.42)
   * - static IR drop (%)
     - 1.99
     - 1.99
     - 2.13
     - 2.13
   * - ``clk_ring`` port skew at the slow corner (ps)
     - 18.0
     - 17.9
     - 18.0
     - 17.9
   * - standard-cell area (um2)
     - 14,144.7
     - 14,144.7
     - 14,144.7
     - 14,144.7
   * - frozen check (R20 against its routed layout before the leakage stage, R21 against R20): items; cells added, removed, moved, resized; nets rerouted
     - 24 of 24; 0, 0, 0, 12,664; 0
     - 6 of 6; 0, 0, 0, 0; 508
     - 24 of 24; 0, 0, 0, 12,664; 0
     - 6 of 6; 0, 0, 0, 0; 508
   * - bench items; mutants caught
     - 19 of 19; 30 of 30; 20 of 20
     - 19 of 19; 30 of 30; 20 of 20
     - 19 of 19; 30 of 30; 20 of 20
     - 19 of 19; 30 of 30; 20 of 20
   * - standard cells routed; spare cells in use (of 1,092)
     - 88,447; 0
     - 88,447; 224 in 16 clusters
     - 88,447; 0
     - 88,447; 224 in 16 clusters
   * - ``clk_ring`` registers, insertion and skew at the slow corner among unscheduled registers (ps)
     - 18,034; 337.1; 50.2
     - 18,070; 337.1; 50.2
     - 18,034; 337.1; 50.2
     - 18,070; 337.1; 50.2
   * - ``clk_scan`` in shift: insertion and skew (ps)
     - 330.0; 40.0
     - 330.1; 39.9
     - 330.0; 40.0
     - 330.1; 39.9
   * - standard-cell leakage at the slow corner (mW)
     - 0.425
     - 0.425
     - 0.425
     - 0.425
   * - scan chains: count, longest, flops
     - 24, 903, 20,388
     - 24, 914, 20,424
     - 24, 903, 20,388
     - 24, 914, 20,424

Release 1.5
-----------

Release 1.5 recovers leakage on the routed layout. After the routed hold
repair and the fill cells, a new stage swaps SLVT cells to LVT and LVT cells
to RVT wherever every path through them keeps a required setup slack at the
slow corner, in both modes at 1.5 GHz and in the functional mode at
1.41 GHz (specification, Leakage recovery). The RTL of ``5f1d183``, the
outline, pins, memories, trees, schedule, scan chains, spare cells and every
wire of R19 stay: the flow up to routing is that of ``79b0bac``, and the
layout of record, R20, built by ``make finish`` from commit ``e8ade03``, is
R19 with the new stage. Both sign-off configurations hold it against the
routed layout before the stage with a frozen check. R19 stays buildable:
``make finish`` at ``79b0bac`` builds it.

- The stage (``flow/leakage_recovery.tcl``) never swaps a clock-network
  cell of either mode, a spare cell (RVT by the spare plan) or a fill, decap
  or tap cell. Flops are swapped where their timing allows, since the
  frozen check does not count a flop's swap as a change of the tree.
- The required slack is R19's sign-off slack less 1 ps plus a guard band of
  14 ps, the largest amount by which the layout's timing read an endpoint of
  R19 above the sign-off (``make timing-gap``): 32 ps at 1.5 GHz, 74 ps at
  1.41 GHz (review L1).
- ``make leakage`` gives leakage by kind and threshold voltage.
- The four-state reset check runs at both grades' ring periods (review L4),
  and every flow variant keeps its own check logs (review L5).

.. list-table::
   :header-rows: 1

   * - Figure
     - R19, 1.41 GHz
     - R20, 1.41 GHz
     - R19, 1.5 GHz
     - R20, 1.5 GHz
   * - worst setup slack at sign-off (ps) and its path
     - +60.6, ``u_credit_pool.last_group_q[0][14]$_DFFE_PP_`` to ``u_credit_pool.cand_word_q[0][0]$_DFF_P_``, func, slow
     - +60.5, ``u_credit_pool.last_group_q[0][14]$_DFFE_PP_`` to ``u_credit_pool.cand_word_q[0][0]$_DFF_P_``, func, slow
     - +18.9, ``u_credit_pool.last_group_q[0][14]$_DFFE_PP_`` to ``u_credit_pool.cand_word_q[0][0]$_DFF_P_``, func, slow
     - +18.8, ``u_credit_pool.last_group_q[0][14]$_DFFE_PP_`` to ``u_credit_pool.cand_word_q[0][0]$_DFF_P_``, func, slow
   * - worst hold slack at sign-off (ps) and its path
     - +2.8, ``u_tx_fifo.wr_ptr_q[2]$_DFFE_PP_`` to ``u_tx_fifo.u_mem_c7.u_macro``, func, fast
     - +6.0, ``u_rx_link.flit1_q[72]$_DFF_P_`` to ``u_rx_link.pool_updates[30]$_DFF_P_``, func, fast
     - +2.8, ``u_tx_fifo.wr_ptr_q[2]$_DFFE_PP_`` to ``u_tx_fifo.u_mem_c7.u_macro``, func, fast
     - +6.0, ``u_rx_link.flit1_q[72]$_DFF_P_`` to ``u_rx_link.pool_updates[30]$_DFF_P_``, func, fast
   * - standard-cell leakage at the slow corner (mW), by kind
     - 0.713 (sequential 0.198, combinational 0.395, clock 0.120)
     - 0.425 (sequential 0.130, combinational 0.175, clock 0.120)
     - 0.713 (sequential 0.198, combinational 0.395, clock 0.120)
     - 0.425 (sequential 0.130, combinational 0.175, clock 0.120)
   * - the same by threshold voltage, SLVT / LVT / RVT (mW)
     - 0.454 / 0.137 / 0.122
     - 0.181 / 0.113 / 0.132
     - 0.454 / 0.137 / 0.122
     - 0.181 / 0.113 / 0.132
   * - SLVT share of standard cells
     - 7.4% (6,568 of 88,447)
     - 1.9% (1,705 of 88,447)
     - 7.4% (6,568 of 88,447)
     - 1.9% (1,705 of 88,447)
   * - power on the workload (mW), all / standard cells
     - 171.62 / 89.29
     - 170.65 / 88.33
     - 175.65 / 93.33
     - 174.64 / 92.32
   * - clock network / sequential / combinational (mW)
     - 16.07 / 38.97 / 34.25
     - 16.06 / 38.76 / 33.50
     - 16.93 / 40.72 / 35.69
     - 16.92 / 40.50 / 34.90
   * - internal / switching / leakage at the typical corner (mW)
     - 47.51 / 43.01 / 0.104
     - 46.68 / 42.92 / 0.052
     - 49.74 / 44.81 / 0.104
     - 48.87 / 44.72 / 0.052
   * - static IR drop, worst rail
     - 2.00%
     - 1.99%
     - 2.16%
     - 2.13%
   * - hold buffers, share of standard-cell area
     - 5,634, 3.35%
     - 5,634, 3.35%
     - 5,634, 3.35%
     - 5,634, 3.35%
   * - ``cell_area_um2``, spares included
     - 14,144.7
     - 14,144.7
     - 14,144.7
     - 14,144.7
   * - ``clk_ring`` insertion and skew, unscheduled registers, slow (ps)
     - 337.1, 50.2
     - 337.1, 50.2
     - 337.1, 50.2
     - 337.1, 50.2
   * - ``clk_ring`` port skew at the slow corner (ps)
     - 18.0
     - 18.0
     - 18.0
     - 18.0
   * - frozen against the routed layout before the stage
     - not frozen
     - 0 added, 0 removed, 0 moved, 0 rerouted, 12664 resized
     - not frozen
     - 0 added, 0 removed, 0 moved, 0 rerouted, 12664 resized

Swaps by unit and threshold voltage (R20; a gate at the top level goes to
the unit whose register or memory its outputs reach first):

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

Open items (``signoff/pending``): ``power_recovery``, ``global_route_overflow``,
``throughput_near_limit`` and ``ci_time``. ``leakage_slow`` is closed.

Release 1.4
-----------

Release 1.4 adds a 1.5 GHz grade of the ring clock (666 ps, 20 ps of setup
uncertainty) on the same outline, pins and memory placement, with the RTL of
commit ``5f1d183``, its bench, the PHY, register and scan clocks and every
port budget unchanged. One layout of record, R19, built by ``make finish``
from commit ``79b0bac``, is signed off at both grades, so a 1.5 GHz part
also serves where 1.41 GHz is asked for. No RTL changed. The changes are in
the constraints and the layout:

- Each mode's constraints take the ring period from the grade
  (``constraints/grade_1410.sdc``, ``constraints/grade_1500.sdc``), and
  every bound that follows from the period follows it. The grade's
  sign-off configuration is ``signoff/sombor_lls_1500.toml``, and ``make
  signoff`` runs both.
- The layout is closed at 1.5 GHz, and its constraints carry the
  functional bound on the scan ports and the shift mode's bound on the
  register port as budgets worked out from the period (review G2).
- The scan chains run from their scan inputs on the west edge to their scan
  outputs on the east edge, with each clock gate's flops kept together
  (review G1).
- The clock schedule is derived again at 666 ps: the credit banks are
  planned 20 ps early instead of 30 (review G4).
- The trees' leaf buffers are LVT, the levels above SLVT (review G6).
- The tool names outside ``tools/`` are gone: the CI step is
  ``equivalence`` (review G7).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (R18), 1.41 GHz
     - Release 1.4 (R19), 1.41 GHz
     - Release 1.4 (R19), 1.5 GHz
   * - worst setup slack at sign-off (ps) and its path
     - +15.4, ``scan_out[5]`` from chain 5's last flop
     - +60.6, ``u_credit_pool.last_group_q[0][14]$_DFFE_PP_`` to ``u_credit_pool.cand_word_q[0][0]$_DFF_P_``, func, slow
     - +18.9, ``u_credit_pool.last_group_q[0][14]$_DFFE_PP_`` to ``u_credit_pool.cand_word_q[0][0]$_DFF_P_``, func, slow
   * - worst hold slack at sign-off (ps) and its path
     - +5.1, ``u_packer.flit_updates[11]`` to ``u_tx_link.u_replay.u_ram_r1_c4.u_macro``, func, fast
     - +2.8, ``u_tx_fifo.wr_ptr_q[2]$_DFFE_PP_`` to ``u_tx_fifo.u_mem_c7.u_macro``, func, fast
     - +2.8, ``u_tx_fifo.wr_ptr_q[2]$_DFFE_PP_`` to ``u_tx_fifo.u_mem_c7.u_macro``, func, fast
   * - ``clk_ring`` port skew at the slow corner (ps)
     - 21.5
     - 18.0
     - 18.0
   * - ``clk_ring`` insertion and skew, unscheduled registers, slow (ps)
     - 323.4, 51.0
     - 337.1, 50.2
     - 337.1, 50.2
   * - schedule groups within plan, slow / typical / fast (ps)
     - 14.0 / 17.8 / 19.7
     - 14.6 / 11.3 / 16.1
     - 14.6 / 11.3 / 16.1
   * - ``cell_area_um2``, spares included
     - 14,056.9
     - 14,144.7
     - 14,144.7
   * - routed standard cells (no fill or taps)
     - 87,412
     - 88,447
     - 88,447
   * - hold buffers, share of standard-cell area
     - 5,139, 3.16%
     - 5,634, 3.35%
     - 5,634, 3.35%
   * - SLVT cells
     - 4.3%
     - 7.4%
     - 7.4%
   * - static IR drop, worst rail
     - 2.63%
     - 2.00%
     - 2.16%
   * - power on the workload (mW), all / standard cells
     - 171.16 / 88.76
     - 171.62 / 89.29
     - 175.65 / 93.33
   * - clock network, sequential, combinational (mW)
     - 16.52, 38.30, 33.94
     - 16.07, 38.97, 34.25
     - 16.93, 40.72, 35.69
   * - internal, switching, leakage (mW, typical corner)
     - 47.87, 42.21, 0.086
     - 47.51, 43.01, 0.104
     - 49.74, 44.81, 0.104
   * - standard-cell leakage at the slow corner (mW): flops, logic, clock
     - 0.630: 0.152, 0.218, 0.260
     - 0.710: 0.198, 0.395, 0.120
     - 0.710: 0.198, 0.395, 0.120

Slow-corner leakage does not depend on the clock, so it is the same at both
grades. The hold, area, cell and tree figures belong to the layout and are
the same at both grades.

What was run
~~~~~~~~~~~~

- ``make signoff`` with ``--record`` from a clean checkout of ``79b0bac``
  beside the locked limits, whose flow built R19 (the same DEF and netlist
  as trial R19e): SIGNOFF PASS for ``signoff/sombor_lls.toml`` and for ``signoff/sombor_lls_1500.toml``, 28 checks passed in each (``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults``, ``record`` not applicable), with the lock check passing 3 of 3, bench 19 of 19, gate-level bench, mutants and coverage passing at each grade; setup +60.6 / +18.9 ps, hold +2.8 / +2.8 ps, ``clk_ring`` port skew 18.0 ps against 35.45 / 33.30, IR drop 2.00% / 2.16%, 171.62 / 175.65 mW, in 148 minutes with the build; ``runs/signoff.csv`` holds both runs' figures.
- The layout checks, the scan shift simulation and the four-state reset
  check on the same layout, after the sign-off.
- ``make ci`` from a clean clone of ``0c20dc0`` with an empty home folder,
  beside the whole sign-off: every step passed in 40 minutes, the early sign-off of the 1.5 GHz configuration taking 2,235 s.
- The sign-off's bench, mutants and coverage at 1.5 GHz, ``make
  throughput``, ``make fifo-limit``, ``make fifo-limit-bad``, ``make
  stop-bad`` and ``make rate-bad`` at both ring periods
  (``runs/15_grade_bench.rst``).
- On R19: ``make handoff`` and ``make check-models`` at each grade, ``make
  measured-results``, ``make integration-tables``, ``make pin-map-diff``,
  ``make spare-table``, ``make leakage``, ``make hold-trace`` and ``make
  picture``.

What was not run
~~~~~~~~~~~~~~~~

- ``signoff run --release``, because items stay open.
- The four-state check and the unit tests at 666 ps: they fix their own
  clocks.
- Swapping logic back from SLVT to LVT where slack allows, which the
  slow-corner leakage would need.
- A metal-only change using the spare cells.

Misses that stand
~~~~~~~~~~~~~~~~~

- Standard-cell power (``power_recovery``) and slow-corner leakage, 0.710 mW
  against 0.610 (``leakage_slow``).
- Global routing, 45 edges over the reserve against R18's 31
  (``global_route_overflow``).
- Those of release 1.3 below: throughput at 46% line messages and CI time.


Release 1.3
-----------

Release 1.3 holds the same design as release 1.2, the RTL of commit
``5f1d183`` with its bench, constraints of both modes, outline, pins,
memory placement and clock schedule, on a new layout of record, R18, built
by ``make finish`` from commit ``e62a876``. No RTL changed. The changes are
in synthesis and layout:

- Synthesis puts a clock gate on registers that share an enable, 8 to 64
  bits a gate (95 gates for 5,004 bits), in place of their hold
  multiplexers; the layout joins each gate's test enable to ``scan_en``.
- Hold repair after the tree and on the routed design pads only the ends
  that miss its margin, and global route repairs only misses beyond 15 ps,
  since its clock estimate is later than both the tree step's and the
  extracted design's (design review K4, traced by ``make hold-trace``).
- The ring clock's tree is built with a skew bound.
- Every pin is placed at its release 1.2 position, and the layout's
  constraints give the register port budgets within the shift mode's bound.
- 39 clusters of spare gates and flops stand along the data flow (design
  review K5; specification, Floorplan; ``doc/spare_cells_table.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R17)
     - Release 1.3 (R18)
   * - power on the workload (mW), all / standard cells
     - 175.77 / 93.33
     - 171.16 / 88.76
   * - clock network, sequential, combinational (mW)
     - 14.28, 41.15, 37.91
     - 16.52, 38.30, 33.94
   * - internal, switching, leakage (mW, typical corner)
     - 50.07, 44.61, 0.087
     - 47.87, 42.21, 0.086
   * - standard-cell leakage at the slow corner (mW)
     - 0.610
     - 0.630
   * - ``cell_area_um2``, spares included
     - 14,685.6
     - 14,056.9 (-4.3%)
   * - routed standard cells (no fill or taps), planned 80,000 placed
     - 96,862
     - 87,412
   * - hold buffers, share of standard-cell area
     - 10,011, 5.57%
     - 5,139, 3.16%
   * - spare cells
     - none
     - 39 clusters, 1,092 cells and 39 tie cells, 133.6 um2
   * - worst setup / hold slack at sign-off (ps)
     - +13.2 / +8.5
     - +15.4 / +5.1
   * - ``clk_ring`` skew and insertion at the slow corner (ps)
     - 45.1, 290.0
     - 51.0, 323.4

What was run
~~~~~~~~~~~~

- ``signoff run --only power,slack`` on R17 for the baseline (run record).
- ``make signoff`` with ``--record`` from a clean checkout of ``e62a876``,
  whose flow built R18 (the same DEF and netlist as trial R18p):
  SIGNOFF PASS, 27 checks passed (``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable), with bench 19 of 19, gate-level bench 24 of 24, mutants and coverage passing, setup +15.4 ps, hold +5.1 ps, ``clk_ring`` port skew 21.5 ps against 35.45, IR drop 2.63%, 171.16 mW; ``runs/signoff.csv`` was written again. ``signoff run --only lock`` at the same commit passed 3
  of 3, since the whole run's checkout lay outside the folder that holds
  the locked copies, where its lock check found nothing to compare.
- ``make ci`` from a clean clone of ``e62a876`` with an empty home folder,
  beside the whole sign-off: every step ran in 42.5 minutes and the
  routed-design gate failed on ``scan_out[5]``, a miss that the sign-off
  does not see (run record); from one of ``4802a5c``, with the gate's
  listed endpoint, every step passed in 41 minutes, the early sign-off
  taking 2,251 s.
- On R18: ``make hold-trace``, ``make leakage``, ``make spare-table``,
  ``make pin-map-diff``, ``make handoff``, ``make measured-results``,
  ``make integration-tables``, ``make check-models`` and ``make picture``;
  the equivalence check proved R18's netlist equal to the RTL in CI.

What was not run
~~~~~~~~~~~~~~~~

- ``signoff run --release``, because items stay open.
- ``make throughput``, ``make fifo-limit`` and the bench again outside the
  sign-off and CI, since the RTL did not change.
- A metal-only change using the spare cells.
- A tree of LVT buffers, which might bring the slow-corner leakage back.

Misses that stand
~~~~~~~~~~~~~~~~~

- Standard-cell power: 4.9% below release 1.2, against 10%
  (``power_recovery``).
- Slow-corner leakage: 0.630 mW against 0.610 (``leakage_slow``).
- Placement's setup repair still rebuilds synthesis's buffer trees
  (``placement_setup_repair``).
- Those of release 1.2 below: throughput at 46% line messages, global
  routing's reserve (31 edges on R18) and CI time.

Release 1.2
-----------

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
~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~

- ``signoff run --release``, because items stay open.
- An ECO stage, since no run failed.
- ``make throughput`` and ``make handoff`` again, since neither the RTL nor
  the layout changed; their figures are those of release 1.1.
- The timing models in a real top, the abstract under a top's router, and a
  shift-mode timing model.
- The throughput cases and the transmit FIFO check on a netlist, and at VC
  counts other than 4 for the check.

Misses that stand
~~~~~~~~~~~~~~~~~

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
