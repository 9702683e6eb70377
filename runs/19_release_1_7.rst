Release 1.7: packer start limit, and throughput over the specification's round trip
===================================================================================

Release 1.7 builds a new layout, R22, from RTL that changes the transmit
packer and carries the protocol-error count of release 1.6 in the RTL
itself. The bench's remote now returns link credit over the
specification's round trip, and every throughput case runs at three seeds.

The packer's fault
------------------

The packer applies its token bucket to the open block of four slots and
opened the next block only when the open one left. A start that the bucket
did not allow in the open block therefore waited for that block to leave as
a part-filled flit, which needs no pending slot write and no grant, so it
waited about three ring cycles. Once the bucket bound, header-only traffic
left at one flit every three or four ring cycles:

.. code-block:: text

   ring cycle t    a VC is granted into the open block; the bucket allows no
                   further start, so start_ok_q is 0 from t+1
   t+1             the grant's slot write is pending (write_valid_q)
   t+2             the slot is written and the block leaves part-filled
   t+3             start_ok_q is 1 again and the next VC is granted

The new packer closes the block in the cycle of the grant after which the
bucket allows no further start, marks the block's free slots void, and
places the next message at the start of the following block. A block leaves
once each slot is written or void, and void slots leave empty. The bucket
takes the same tokens at the same closes as before, so its bound, at most
12 + 1.4 n starts over any n consecutive sequenced flits, is unchanged, and
the bench's remote still checks it on every received flit.

The run that shows it, ``+test=header_rate``, was added to the bench before
the change (``make header-rate`` runs it at 3, 4 and 8 VCs; the sign-off's
bench runs it at the end of ``header_replay``, since its run list is full).
It offers header-only messages on every VC with link credit returned at
once and requires 0.99 of the start limit's bound, then offers one VC alone
and requires 0.99 of its eject credit loop's rate. Messages a ring cycle,
times 1000, at 709 ps (all VCs / one VC with the ring model answering within
the cycle / one VC registered each way):

.. list-table::
   :header-rows: 1

   * - RTL
     - 3 VCs
     - 4 VCs
     - 8 VCs
     - Verdict
   * - ``5f1d183`` (release 1.5) and ``6fe58d7`` (with the error count)
     - 411 / 411 / 412
     - 411 / 368 / 250
     - 411 / 368 / 250
     - fail
   * - R22's RTL
     - 992 / 993 / 500
     - 992 / 500 / 250
     - 993 / 500 / 250
     - pass
   * - R22's RTL at 666 ps
     - 932 / 932 / 500
     - 932 / 500 / 250
     - 932 / 500 / 250
     - pass

The bounds are 993 at 709 ps and 932 at 666 ps for all VCs (1.4 starts a
flit at one flit a PHY cycle), 500 and 250 for one VC (one entry over a
loop of 2 and 4 ring cycles, or two entries over 4 at 3 VCs). The one-VC
registered check passes on the released RTL at 4 and 8 VCs (250 against
247), so it was seen failing at 3 VCs only.

The protocol-error count in the RTL
-----------------------------------

``eco/rtl.patch`` and ``eco/tb.patch`` are applied to ``rtl/`` and ``tb/``,
so the layout carries the pipelined count of release 1.6 and the bench's
``registers`` run ends with the ``error_count`` cases. The register port's
unit test drives the eight error inputs and delays them by the count's
three extra ring edges in its model; its clear-during-counts check fails
when the model is one edge early. The ECO's stage, patches and targets
stay in ``eco/`` and ``tools/eco.mk`` and run at commit ``01e9131``.

The remote's credit return
--------------------------

The bench's remote gave each link credit back in the next limit of its VC
after accepting the message, about 30 ns sooner than a second Sombor-LLS
would. It now drains one message a ring cycle and returns each credit 30 ns
after accepting the message, the far side's half of the specification's
60 ns of pipeline and FIFO latency, and the limit then waits for its VC's
turn. The round trip in the bench is about 95 ns. ``make throughput`` runs
every case at seeds 1, 2 and 3. Worst and best over the seeds, tx / rx in
permille, 10 us windows, ring model registered each way:

.. list-table::
   :header-rows: 1

   * - Case (VCs: lines)
     - R22's RTL, 709 ps
     - R22's RTL, 666 ps
     - R21's RTL, 709 ps
   * - 3:75
     - 1000 / 1000
     - 1000 / 1000
     - 1000 / 1000
   * - 3:46
     - 701 to 714 / 900 to 924
     - 916 to 929 / 936 to 956
     - 706 to 717 / 912 to 922
   * - 4:46
     - 716 to 754 / 906 to 935
     - 920 to 934 / 950 to 958
     - 700 to 723 / 903 to 925
   * - 3:54
     - 990 to 993 / 997 to 999
     - 995 / 998 to 999
     - 987 to 993 / 997 to 998
   * - 4:54
     - 987 to 993 / 996 to 998
     - 995 to 998 / 996 to 998
     - 989 to 993 / 998
   * - 8:54
     - 985 to 990 / 997 to 999
     - 992 to 994 / 997 to 998
     - 985 to 992 / 997 to 999
   * - 3:60, 4:60, 8:60
     - 999 to 1000 each way
     - 999 to 1000 each way
     - 999 to 1000 each way

With the old return, release 1.5 listed 890 / 923 and 853 / 919 at 46% and
995 to 1000 at 54% (1.41 GHz). The stall counters name link credit as the
cause of each shortfall. At 46% and 709 ps ``packer_no_link_credit`` takes
about 3,400 of 14,100 ring cycles and the transmit PHY is idle in about
2,200 of 10,000 PHY cycles; the receive FIFO is blocked in about 4,100 ring
cycles at a mean fill of 35 flits, so the remote's limits wait in it and
the round trip grows. At 666 ps the unpacker keeps up, and
``packer_no_link_credit`` falls to about 1,000. At 54%
``packer_no_link_credit`` takes 200 to 400 ring cycles; with credit
returned at once 3:54 and 8:54 reach 997 to 999, and 4:54 994 at 709 ps.
The specification's Stage bounds give the need: 141 messages in flight at
46% lines and 127 at 54% over a round trip of 100 ns, against 128 entries.
The cases stay listed in ``throughput_near_limit``.

Two runs needed the old return: the header-only rate, which needs link
credit never short, and ``rx_stop``'s case at the FIFO limit, which needs
credit left when the window reaches replay buffer row 0. The ``registers``
run's burst beyond the start rate now lasts until an overflow is counted,
up to 8 us, since a 2 us burst at 666 ps overflowed the receive FIFO on some
seeds only. ``make stop-bad``'s ``replay_count_naks_sent`` case was
rewritten for the count's new port.

Layout R22
----------

R22 is built by the flow of this release from the new RTL, with no change
of floorplan, constraints or settings. The leakage recovery stopped on R22
with an unknown variable: its step that takes back swaps past a slew,
capacitance or fanout limit ran for the first time (two pins after the LVT
to RVT step) and linked the stage's variables globally, while the flow
sources the stage inside a procedure. It now links them one frame up.

.. list-table::
   :header-rows: 1

   * - Figure
     - R20 (release 1.5)
     - R22
   * - setup / hold, routed-design gate at 1.5 GHz (ps)
     - +14.7 / +7.9
     - +10.2 / +8.4
   * - standard cells; area (um2)
     - 88,447; 14,144.7
     - 90,746; 14,046.5
   * - utilization
     - 54.6%
     - 54.2%
   * - ``clk_ring`` tree: mean, range among unscheduled registers (ps, slow)
     - 307.8, 286.9 to 337.1
     - 332.9, 306.7 to 358.9
   * - ``clk_scan`` in shift: insertion and skew (ps)
     - 330.0 and 40.0
     - 361.7 and 55.7
   * - schedule groups, worst error against plan (ps, slow)
     - 14.6
     - 23.1
   * - hold buffers
     - 5,634 (3.35%)
     - 6,929 (4.03%)
   * - SLVT cells
     - 1.9%
     - 2.3%
   * - cells swapped by the leakage recovery
     - 12,663
     - 13,709
   * - global route: edges over the reserve after the first route
     - 45
     - 49
   * - scan chains
     - 24, longest 903, 20,388 flops
     - 24, longest 906, 20,437 flops

R20's column gives release 1.5's figures. R20 was also rebuilt by the flow
of commit ``01e9131`` on this machine, for the tree step's figures below;
its leakage recovery swapped the same 12,663 cells.

Hold buffers
------------

R22 has 1,295 more hold buffers than R20 and misses release 1.3's bound of
6,000 and 4.0% (the specification's 7% is met). The ``clk_ring`` tree of
R22 spreads its leaves over smaller clusters than R20's rebuild: 1,121 leaf
buffers driving mostly 14 to 18 registers each, against 836 driving mostly
28 to 34, with the tree step's insertion at 303 to 339 ps against 272 to
312 ps. The ring and pass-through ports' registers are clocked about 30 ps
later, and their input paths need that much more hold delay (``make
hold-trace``, fast corner):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - R19 buffers
     - R22 buffers: tree step / global route / routed
     - R22 mean hold slack kept (ps)
   * - 600 eject inputs (``ring_ej_*``)
     - 616
     - 963 / 3 / 0
     - 21.1
   * - 533 pass-through stage 1 inputs (``io_in``)
     - 607
     - 751 / 4 / 3
     - 23.0
   * - 601 transmit FIFO write data
     - 887
     - 1,026 / 1 / 9
     - 43.5
   * - 554 receive FIFO write data
     - 970
     - 998 / 0 / 0
     - 43.8
   * - 634 PHY receive inputs
     - 678
     - 638 / 0 / 26
     - 17.9
   * - 535 receive buffer write data
     - 638
     - 579 / 74 / 6
     - 50.9
   * - 494 replay buffer write data
     - not listed
     - 296 / 533 / 5
     - 45.0

A cap of 32 registers a leaf (``-sink_clustering_size 32``, R22a) gave
1,151 leaf buffers, 48.4 ps of skew and 299.7 to 348.1 ps of insertion at
the tree step, and was stopped there. The bound stays listed as
``hold_buffer_budget``. What makes the tree builder choose smaller clusters
for R22's placement was not traced.

Reset crossing waivers
----------------------

The sign-off's reset crossings were waived with reasons that the RTL does
not bear out: that each reset input is asserted asynchronously, and that a
PHY FIFO side holds its pointer in reset until both sides are active. Every
reset input goes only to the first flop of its own three-flop synchronizer
and is used synchronously, and each FIFO side sees the far reset only
through a synchronizer on its own clock, so a reset that begins and ends
while one PHY clock is stopped leaves that side's pointer and flags. The
waivers now say so and rest on the clock condition that the specification's
Resets section now requires: both clocks of a FIFO run through every reset
that clears it.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran in a checkout cloned clean at
``5c41234`` from 12:59 to 14:19, 80 minutes with the flow: it built R22,
whose DEF and netlist equal those of the development build byte for byte,
ran both configurations side by side at six threads each, and then the
layout checks, the scan shift and the four-state check at both grades,
which passed.

.. code-block:: text

   SIGNOFF PASS sombor_lls: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sombor_lls_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup/func/SS  0.056935 ns / 0.015235 ns, u_credit_pool.s2_hit_q[0]$_DFF_P_/QN to u_credit_pool.u_bank_0.u_macro/wdata_in[56]
   hold/func/FF   0.00154 ns, u_tx_link.crc_flit_q[14]$_DFF_P_/QN to u_tx_fifo.u_mem_c0.u_macro/wdata_in[14]
   mutants        all 30 of 30 caught, control 20 of 20 caught
   coverage       lines 99.562 %, branches 99.057 %
   drop/VDD       2.4603 % / 2.5983 % (at most 3)
   port_skew/func/SS/clk_ring  0.023348 ns (at most 0.03545 / 0.0333)

.. list-table::
   :header-rows: 1

   * - Figure
     - R20, 1.41 / 1.5 GHz
     - R22, 1.41 / 1.5 GHz
   * - worst setup slack (ps)
     - +60.5 / +18.8
     - +56.9 / +15.2
   * - worst hold slack (ps)
     - +6.0 / +6.0
     - +1.5 / +1.5
   * - power, standard cells (mW)
     - 88.33 / 92.32
     - 89.29 / 93.40
   * - power with the memories (mW)
     - 170.65 / 174.64
     - 171.72 / 175.83
   * - static IR drop (%)
     - 1.99 / 2.13
     - 2.46 / 2.60
   * - ``clk_ring`` port skew, slow corner (ps)
     - 18.0 / 18.0
     - 23.3 / 23.3
   * - cells resized in the frozen check
     - 12,664
     - 13,710

The worst hold path is a transmit FIFO memory's write data, whose timing
view is typical only (the sign-off marks such paths as estimates); the
routed-design gate reads +8.4 ps of hold at the fast corner. On the
development build, ``make equivalence`` proved R22's netlist equal to the
RTL, the routed-design gate passed in both modes at both corners, the timing
models passed 290 of 290 figures at each grade (largest difference 1.3 ps),
and ``make throughput``, ``make fifo-limit``, ``make header-rate`` and
``make unit`` ran on R22's RTL with the figures above.

CI
--

``.ci/run`` with an empty home folder on a clean clone of ``745c85f``,
alone on the machine, passed every step in 17 minutes 58 seconds:

.. code-block:: text

   ci: early                exit 0,   944 s
   ci: finish               exit 0,   483 s
   ci: bench                exit 0,   316 s
   ci: route-gate-bad       exit 0,   217 s
   ci: check-layout-bad     exit 0,   190 s
   ci: all steps passed

Release 1.6's CI took 28 and 31 minutes alone with the ECO's branches
beside the early sign-off (1,518 and 1,624 s then), so ``ci_time`` leaves
the pending list. The early sign-off's shift-mode audit still traces each
functional input alone (review Q2).

What was not run
----------------

- ``signoff run --release``, because items stay open.
- The protocol models, which leave out the packer and the remote's credit
  timing.
- A trace of why the tree builder clusters R22's ring-clock leaves more
  finely than R20's, and of why placement spreads the packer's arbitration
  logic further (``hold_buffer_budget``, ``placement_setup_repair``).
- The shift mode's port bounds against ``clk_scan``, since this release
  changes no constraint.
- The header-only rate's one-VC check registered each way was seen failing
  on the released packer at 3 VCs only, and that link credit stays short of
  nothing in the header-only phases rests on a calculation.
