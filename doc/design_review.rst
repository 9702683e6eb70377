Design review
=============

The plan of Sombor-LLS was reviewed before design work against the
requirements, by working concrete cases through it: area and pins against the
floorplan, timing budgets across boundaries and corners, clock and power
plans, and the design's own hazards. A second reading of the plan and the
requirements added cases D1 to D4, the workload runs near the ring port's
limit added D5 to D7, a reading of release 1.1 added K1 to K6, and the plan
of the 1.5 GHz grade with a reading of release 1.3 added G1 to G9, and a
reading of release 1.4 with the plan of the leakage recovery added L1 to
L6, and a reading of release 1.5 against the interface added Q1 and Q2.
Each row gives the failing case, its
severity, the fix that the specification now carries (or the reason for
none), and the test or run that covers it. Bench runs are named by their
``+test=`` argument.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - R1
     - A single-port receive buffer must be written and read for every
       message, 1.42 accesses a ring cycle on a one-port macro. Writes settle
       at half a flit a ring cycle, or reads overflow the receive FIFO.
     - Ten two-port ``fakeregfile_128x64``, both ports on ``clk_ring``.
     - ``workload`` run, ``rx_flit_permille``
   * - R2
     - An update (+3) reads agent A in cycle n and writes at the end of n+1.
       A return reads A in n+1, sends the old count and writes zero, and the
       3 credits are lost. In the other order the count is returned twice.
     - The return is an operation of the update pipeline, and the
       same-address compare covers every write not yet readable, in both
       orders.
     - credit-pool model, credit-pool unit test at spacings of 0 to 3 in
       both orders, ``pools`` run (40 offsets)
   * - R3
     - With a flit-ordered buffer, a request on VC 0 waits for inject
       credits that only a response on VC 1, queued behind it, can free.
     - Per-VC regions and per-VC link credits. The injector serves any VC
       with a message and a ring credit.
     - link model (deadlock), ``vc_hold`` run
   * - R4
     - At ``NUM_VC`` = 3 the eject credit loop of 6 cycles carries 0.5
       messages a ring cycle, so the link reaches about 880 permille.
     - Credit loaded on the grant and an empty staging entry bypassed, a
       4-cycle loop. The figure counts only full sequenced flits. See also D3.
     - ``workload`` run, throughput test at ``NUM_VC`` = 3 and 75% lines
       with the ring model registered like the ring stop
   * - R5
     - Bit-identical replays carry stale credit limits. A transmit PHY reset
       before an idle gap replays flits about 200 ns later with a limit that
       reads as 56 credits that do not exist.
     - The replay buffer keeps only the sequenced part. Retry reads merge
       ahead of header insertion and CRC, and control flits carry the next
       sequence number.
     - link model, ``stale_credit`` run with the remote checking every
       limit
   * - R6
     - Two updates of one flit in bank 0 need 1.42 read-modify-writes a
       cycle, and returns never get a cycle.
     - At most one update a bank in a flit, and a receiver counts a second as
       a protocol error.
     - ``pools`` run with every update in one bank
   * - R7
     - A back-to-back replay of flits that start four messages each needs
       2.84 buffer writes a ring cycle.
     - Limit on message starts (see D4 for its form). The unpacker writes one
       message a cycle and holds the flit until its last message is written,
       so a burst waits in the receive FIFO.
     - ``header_replay`` run

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - R8
     - Reset does not clear the register file, so an agent's first update
       after a ring reset adds to its old count.
     - Per-agent valid bit, cleared by reset.
     - ``resets`` run (three random starts)
   * - R9
     - More than 8 VCs would cut the counters below 8 bits.
     - ``NUM_VC`` is set between 3 and 8.
     - parameter range check in the RTL
   * - R10
     - Ten replay macros in 175 um leave 1.56 um channels.
     - The row is about 200 um wide with 6 um channels, and the receive
       buffer moves east.
     - floorplan check in CI
   * - R11
     - The platform's memory models OR written data into the old word, and
       the register-file models have one address and one clock.
     - Each wrapper carries its own model with the Liberty pins and a stated
       read-during-write result.
     - wrapper unit tests, gate-level simulation

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - D1 (serious)
     - Nothing supplies the credit-pool updates that a block must send. The
       ring ports carry flow credits only, so the remote's pools never fill
       and cross-socket traffic stops once initial credits are used.
     - A credited pool-update input (``ring_upd_*``) and an eight-entry
       queue in the packer, which fills the two header update fields with at
       most one update a bank.
     - ``workload`` and ``pools`` runs, scoreboard on every update
   * - D2 (serious)
     - A reset of this block alone leaves the ring stop holding a second VC 0
       eject credit and counting inject credits that the block has
       forgotten. A coherence message is lost, or injection hangs.
     - ``rst_ring_n`` is shared with the ring stop, which clears its credit
       counts and in-flight transfers on these ports (specification,
       Resets). The block returns its initial credits after the reset.
     - ``resets`` run (three random starts) and ``reset_sweep`` run, ring
       model cleared by the same reset
   * - D3 (serious)
     - At ``NUM_VC`` = 3, 60% line messages average 3.4 slots and need 0.83
       messages a ring cycle, but one credit a VC in a 4-cycle loop supplies
       0.75, so throughput depends on the VC count.
     - Below 4 VCs each VC has a skid entry ahead of its staging entry and a
       second eject credit.
     - throughput test at ``NUM_VC`` = 3 and 75% and 60% lines, with the
       ring model registered like the ring stop
   * - D4 (serious)
     - The rule of 7 starts in any 5 flits leaves slots empty. After a flit of
       four headers, three lines fill 15 of the next 16 slots and the last
       needs an eighth start. With random 75% lines about 2.7% of windows
       need eight starts, below the 995 permille goal.
     - A token bucket over sequenced flits: 7 tokens a flit, 5 a start, at
       most 60, so 1.4 starts a flit on average with a burst of 12, which
       the receive FIFO absorbs.
     - ``workload`` run, ``header_replay`` run
   * - D5 (serious)
     - At 46% and 54% line messages the unpacker spends a ring cycle on every
       flit in which no message completes (a line header in slot 0 and three
       data slots, about 16% of flits), so it keeps up with at most 899 and
       984 permille of the PHY rate. The receive FIFO backs up, the
       link-credit loop outgrows the 128 receive entries, and the limits for
       the transmit side arrive late. At 4 VCs the link carries 805 and 746
       permille at 46%, and 961 and 953 at 54%.
     - A line-start flit is taken in the same cycle as the flit ahead of it
       when that flit leaves no line open, and only loads the part-message
       register. The flit queue has a third entry, opened while a line-start
       flit waits (specification, Receive path).
     - ``make throughput`` cases at 54% and 60% lines at ``NUM_VC`` = 3, 4
       and 8, receive path unit test. Receive reaches 999 to 1000 permille. Transmit at 54%
       stays at 990 and 991, where the packer waits for room in the transmit
       FIFO, and is open.
   * - D6 (serious)
     - At 54% line messages the packer waits for room in the transmit FIFO in
       about 700 of 4,232 ring cycles, yet the FIFO never holds more than 7
       of the 8 flits that ``TX_FIFO_LIMIT`` allows after a write (transmit
       FIFO check on the RTL before the fix). The write side's count
       lags the reads by the synchronizer, a decode register and the count
       register, and a run of header messages then empties the FIFO. The
       transmit side carries 979, 981 and 991 permille at 54% with 3, 4 and
       8 VCs, and 994 at 60% with 4 VCs.
     - The read pointer is decoded straight from the synchronizer, and a
       flit enters the pipe while the count is at most the limit, because
       the count still holds the flit that the PHY reads while the pointer
       crosses. A steady stream then fills the FIFO to the limit, and bursts
       and replays can take it above (specification, Transmit link
       details).
     - ``make throughput`` cases at 54% and 60% lines at ``NUM_VC`` = 3, 4
       and 8 with the transmit FIFO occupancy check, which passes with at
       most 8 flits. At 54% transmit reaches 996 at 3 VCs and stays at 991
       and 993 at 4 and 8 VCs, and is open. ``make fifo-limit`` runs the
       check in every bench run and fails during replays (9 flits at the
       limit of 8) and at the limit of 1 (4 flits), which is open.
   * - D7 (serious)
     - With the rule of D6 the transmit FIFO holds more than
       ``TX_FIFO_LIMIT`` flits in 5 of the 12 bench runs (transmit FIFO
       check). Replay reads issued on a count at the limit reach the FIFO
       five cycles later, which leaves 9 flits at the limit of 8. At the
       limit of 1 new flits keep entering on a count that holds none of the
       pipe's flits (4 flits), and control flits need only fewer than two.
     - The pipe's flits, replay reads included, are counted. At a limit of
       6 or more, and while the PHY is seen reading, a flit enters while the
       count is at most the limit and count and pipe exceed it by at most
       two; otherwise count and pipe stay under the limit. Control flits also
       stay under the limit (specification, Transmit link details).
     - ``make fifo-limit`` (every bench run, and the workload, retries and
       resets runs at held limits 1 to 8) passes, and ``make throughput``
       reaches 995 to 1000 permille each way at 54% and 60% lines. The check
       cannot tell an allowance of two flits from three at limits 6 to 8.
       The ``tx_stop`` run stops the PHY clock at limits 8 and 6 and bounds
       the FIFO's content at the restart from the port.

Review of release 1.1
---------------------

One reading of release 1.1 (layout R17, RTL of commit ``5f1d183``) and its
records. The RTL stays as released, so a fix of function would be an ECO on
R17. None of the new runs fails on the released RTL, so no ECO was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - K1
     - Three mutants of the sign-off's draw survive: the credit pool's
       last-returned group taken from the candidate of bank b xor 2, the
       transmit FIFO's PHY-reading flag stuck at 1, and the enable of replay
       macro ``u_ram_r1_c0`` stuck at 1.
     - Bench checks from the specification: each bank's return order
       (Credit pools), the FIFO's content after a stop that begins on an
       idle link (Stopped PHY clocks), and every duplicate that the remote
       discards compared with its accepted copy over a window of more than
       256 flits (replay buffer rows, stated first in Link protocol).
     - mutants check: 30 of 30 and 20 of 20 caught. Mutant 1 fails the
       ``pools`` run, mutant 10 the ``tx_stop`` run (11 flits leave from an
       idle link at the limit of 8, against 9), mutant 20 the ``rx_stop``
       run (replayed flit 927 differs in slot 0)
   * - K2
     - No run stops a PHY clock, and the specification lets the transmit
       FIFO pass its limit by three flits without saying when.
     - Specification (Stopped PHY clocks) and interface (PHY ports): the
       FIFO bound with and without a stream at the stop, the head flit on
       top, the replay timer, stale and live cumulative fields, link credits
       and the replay count.
     - ``tx_stop`` (six cases: mid-traffic, at the limit of 8 and of 6,
       during a replay, from an idle link at 8 and 6) and ``rx_stop`` (mid
       traffic with a flit lost, during a replay, a full window of 511
       flits), both with the scoreboard; ``make fifo-limit`` in both runs
   * - K3
     - The specification takes the FIFO limit of 8 from a plan document
       outside the repository, and the interface says that no register is
       wider than 16 bits while ``ID`` and ``STATUS_ERRORS`` are 32 bits.
     - The limit is derived in the specification (Transmit link details), and the
       interface names the four registers that take written bits.
     - ``registers`` run (unchanged)
   * - K4
     - R17 has about 4,100 more hold buffers than R16 (10,011, 5.57%), for
       a reason not traced; placement's setup repair inserted 3,238
       buffers where R16's inserted 116.
     - Traced in release 1.3 (run record of release 1.3, ``make
       hold-trace``). Global route's parasitics put clock leaves 8 to 15 ps
       later than the tree step and the extracted design, so its repair
       padded 1,468 ends that kept 40 to 60 ps at sign-off: global route now
       repairs only misses beyond 15 ps. The router's hold repair also
       padded ends that met its margin narrowly (1,672 buffers for 78 ends
       under 8 ps on R18b's routed design): both hold repairs now pad only
       ends that miss. The rest are port inputs, whose registers' clock
       comes about 45 ps after the mean, and memory write data, both needed.
       Placement's inserted buffers replace as many of synthesis's (3,224
       removed on R17, net 14): they come with the ends that fail at
       placement, and stay open (below).
     - R18: 5,139 hold buffers, 3.16% of standard-cell area (layout check);
       whole sign-off ``slack``
   * - K5
     - The block holds no spare cells, so no metal-only change is possible
       after the layout is fixed.
     - Closed in release 1.3: 39 clusters of spare gates and flops along
       the data flow, 133.6 um2, inputs tied low, off the scan chains and
       clock trees (specification, Floorplan; integration notes).
     - ``make spare-table`` (the spare cell table); whole sign-off, in which
       the final netlist with its spares is proved equal to the RTL
   * - K6
     - The worst setup path at the slow corner is an ``io_in`` bit into
       pass-through stage 1 (+13.2 ps), so the west edge's budget, not the
       core, sets the margin.
     - Open. The budget is the specification's 320 ps, and the layout stays
       as released.
     - whole sign-off ``slack`` (the margin is read there)

Review of the 1.5 GHz grade
---------------------------

One reading of release 1.3 (layout R18) and of the plan of the 1.5 GHz grade
(specification, Speed grades), made before the grade's layout runs. The RTL
stays as released: the grade closes with the layout alone (run R19), so no
row changes the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - G1
     - Scan chain 5 of R18 ends on the west edge, 340 um from
       ``scan_out[5]`` on the east edge. The routed-design gate reads that
       path at -14.2 ps against the functional mode's 709 ps bound, and at
       666 ps it would miss by about 28 ps. The chains were stitched in
       strips across the whole block without regard to their ports.
     - Each domain is cut into bands from south to north and each band is
       chained from west to east, where the scan inputs and outputs lie;
       each scan input takes the chain whose first flop is nearest
       (``flow/scan_stitch.tcl``). The chains of ``clk_ring`` now end 12 to
       178 um from their ports. The register port's and transmit PHY's
       chains end about 340 um away, since those flops lie at the west edge
       and along the north-west FIFO row, and the layout's constraints now
       bound them (G2).
     - ``make scan-shift`` on R19; the routed-design gate with no listed
       endpoint; whole sign-off ``slack`` at both grades
   * - G2
     - Release 1.3 named the worst setup path an edge path (K6, ``io_in``
       into pass-through stage 1), while the worst path at sign-off was the
       scan port's. The functional bound on ``scan_in`` and ``scan_out`` was
       never in the layout's constraints, and the shift mode's bound on the
       register port was carried as 8991 ps, a figure worked out from
       709 ps.
     - The layout's constraints carry both bounds as budgets worked out from
       the grade's period (``constraints/mode_flow.sdc``), so placement,
       the tree step and routing repair them at the grade.
     - Worst paths by class at placement and routed (run record of release
       1.4); routed-design gate; whole sign-off ``slack`` at both grades
   * - G3
     - A faster grade could be taken to scale every budget with the ring
       clock. The budgets at the ring ports (285 ps) and pass-through edges
       (320 ps) belong to the neighbours and their wires, not to the clock,
       so scaled budgets would let this block take time that the neighbours
       need.
     - The specification keeps every port budget in ns at both grades
       (Speed grades); only ``clk_ring``'s period and uncertainty change,
       in ``constraints/grade_1500.sdc``.
     - Whole sign-off at both grades (its port budgets come from each
       grade's locked limits); ``make check-models`` at both grades
   * - G4
     - At 666 ps the credit banks' slack in was expected to fall from about
       75 to about 33 ps before any offset, under the schedule rule's 40 ps,
       so the banks could not stay 30 ps early.
     - The schedule was derived again on the placed design at 666 ps: 68 ps
       in and 303 ps out. The routed R19a read 31.7 ps into the banks with
       them 30 ps early, so the plan is now 20 ps early
       (``doc/clock_schedule.rst``). The credit-pool loop keeps 45 and 68 ps
       at placement and stays at offset 0.
     - ``make check-schedule`` on R19 (8 of 8 groups within 30 ps of plan);
       whole sign-off ``slack`` and ``clocks`` at both grades
   * - G5
     - The grade's cost needs a bound of its own. Release 1.3's area target
       (4% below release 1.2) cannot hold where a faster clock needs larger
       and faster cells.
     - ``cell_area_um2`` at most 5% above release 1.3's 14,056.9 um2
       (14,760 um2), spare cells included, replaces release 1.3's area
       target for this grade.
     - Whole sign-off figure ``cell_area_um2``
   * - G6
     - Release 1.3 listed slow-corner leakage (``leakage_slow``) without an
       attempt: the clock tree's SLVT buffers had taken it from 0.610 to
       0.630 mW.
     - The tree's leaf buffers are swapped to LVT after the tree is built
       (``flow/cts_repair.tcl``). A tree wholly of LVT missed the insertion
       limit (R19c, 389.7 ps). With LVT leaves the tree leaks 0.120 mW
       against 0.260 in R18. Logic leakage rises with the grade's SLVT
       cells, so the item stays open.
     - ``make leakage`` on R19; ``make check-clock-tree``
   * - G7
     - The README, release notes, run records 08 and 10 to 14, a Makefile
       comment, the CI step of the equivalence check, the include file's
       name and a variable of the hand-off rules named the project's tools
       outside ``tools/``.
     - Reworded and renamed: the CI step and target ``equivalence`` in
       ``tools/equivalence.mk``, and ``LAYOUT_SESSION``.
     - ``git grep`` of the four tool names outside ``tools/`` finds nothing;
       CI runs the step ``equivalence``
   * - G8
     - The wait of 142 ring cycles after ``link_enable`` was specified as
       100 ns, which holds at 709 ps only (94.6 ns at 666 ps).
     - The specification states the wait in ring cycles with its reason
       (Initialization): both 100 and 94.6 ns outlast the link's round trip
       of about 70 ns, so the count stays.
     - ``link_restart`` at 666 ps in the sign-off's bench of the grade.
       The bench's window check passes holds of 120 cycles or more and so
       leaves a shortfall of about 22 cycles unseen (run record of the
       testbench at 1.5 GHz)
   * - G9
     - The bench's own figures at 666 ps: throughput at 46% lines, and the
       transmit FIFO, which holds up to 8 flits after a write at 666 ps
       against 7 at 709 ps.
     - None needed: 8 is the architecture's FIFO depth and every occupancy
       check passes. The 46% miss stays listed (``throughput_near_limit``).
     - ``make throughput``, ``make fifo-limit`` and ``make stop-bad`` at both
       periods (run record of the testbench at 1.5 GHz)

Release 1.5
-----------

A reading of release 1.4 (layout R19) and of the plan of the leakage
recovery (specification, Leakage recovery). The RTL and the flow up to
routing stay as released.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - L1
     - A swap judged by the layout's own timing alone can leave a path that
       the sign-off reads lower: on R19 the layout reads memory write-data
       pins up to 13.4 ps above the sign-off, and R18's worst path 7.7 ps
       above it. A required slack of zero would let the sign-off's worst
       slack fall below R19's.
     - Every path through a swapped cell keeps R19's sign-off slack less
       1 ps plus a guard band of 14 ps: 32 ps in both modes at 1.5 GHz,
       74 ps in the functional mode at 1.41 GHz.
     - ``make timing-gap`` on R19 against release 1.4's sign-off (and
       ``make timing-gap-bad``); whole sign-off of R20 at both grades (run
       record of release 1.5)
   * - L2
     - One session times the three modes of the stage. Scenes defined after
       the parasitics were read were timed without wires, so a first version
       read a shift-mode hold slack of -46 ps where the routed-design gate
       reads +7.8 ps. A version that found the clock-network cells in the
       functional mode alone swapped the buffers that carry ``clk_scan`` and
       took the shift mode's hold to -12.7 ps.
     - The stage defines every scene first, then reads the parasitics, then
       each mode's constraints, and keeps the clock-network cells of either
       mode.
     - The stage's start figures on R19 (+12.2 ps at 1.5 GHz and 53.9 ps at
       1.41 GHz) equal the single-mode layout timing of ``make
       timing-gap``; its end figures (hold +8.0 ps func, +7.7 ps shift at the
       fast corner) lie within 0.3 ps of the routed-design gate's on R20a
       (+7.9 and +8.0 ps)
   * - L3
     - Review G7's row named the former CI step by the equivalence tool's
       name, so its claim that no file outside ``tools/`` names the tools
       was untrue.
     - The row names the step by its check.
     - ``git grep`` of the four tool names outside ``tools/`` finds nothing
       at the release commit
   * - L4
     - The four-state reset check ran its ring clock at 709 ps only.
     - The bench takes its period from ``+period_ns`` (and fails without
       one); ``make xcheck`` takes it from ``GRADE``, and CI and ``make
       signoff`` run ``xcheck-grades``.
     - ``make xcheck-grades`` passes at 709 and 666 ps; ``make xcheck-bad``
       fails on the unknown reset
   * - L5
     - The layout checks and the routed-design gate wrote one log folder for
       every flow variant, so two variants checked at once overwrote each
       other's logs (trial R19h was stopped unjudged).
     - Checks, figures, hold trace, leakage and timing gap write a folder of
       the variant (``build/flow/checks/VARIANT`` and so on).
     - Trial R20a's gate and checks beside those of the base build
   * - L6
     - The early sign-off's shift-mode port audit takes 28 to 35 minutes in
       one thread against about 5 for the functional mode, and holds CI
       above its 30 minutes.
     - None in release 1.5. Review Q2 gives the cause in the project's own
       constraints.
     - Whole early sign-offs in CI (run records of releases 1.4 and 1.5)
   * - Q1
     - ``STATUS_ERRORS`` bits 15:8 count ring cycles with a protocol error,
       not errors: the top ORs the units' error pulses, and the eject port
       and the packer each OR two causes. At ``NUM_VC`` = 4 an eject on
       ``ring_ej_vc`` = 5 in the cycle in which the receive link accepts a
       flit whose two pool updates name one bank adds 1 where the interface
       (Meeting requests) counts 2. Wrong register value; no message or
       credit is affected.
     - A metal-only change of R20 with the spare cells (R21, release 1.6):
       the eject port's and the packer's error registers keep one cause each
       and two spare registers take the update causes, and the count adds
       the number of errors in a cycle, up to 8, with saturation and the
       clear's priority (specification, Error counts).
     - ``+test=error_count`` in the patched bench, folded into its
       ``registers`` run: fails on the released RTL and R20's netlist,
       passes on the patched RTL and R21's netlist; the ECO's sign-offs at
       both grades
   * - Q2
     - The ``ci_time`` row's reason started with 'tool:', but the cost
       follows the shift mode's unclocked one-ring-period ``set_max_delay``
       on every functional port, which the early sign-off's port audit
       cannot group, so it traces 1,855 inputs one by one in each of two
       passes. The row also cited timings of an edited copy of the
       command's audit script.
     - The row loses 'tool:' and the copy's figures, and names the customary
       form that was not tried: each edge's external delay against
       ``clk_scan``, since the neighbours launch on their scan clocks while
       shifting. That form changes the layout's merged constraints (the
       register port's one-ring-period budget, N4) and so the layout of
       record, so it waits for the next release that builds a new layout.
     - CI time of that release on a clean clone
