Bench runs of the review and throughput near the ring port's limit
==================================================================

These runs use the frozen RTL (commit ``060d769``) and the bench of the commit
that adds this record, at ``NUM_VC`` = 4 unless a row says otherwise. Rows D5
and D6 and the transmit FIFO section use the RTL of commit ``95c36a2``. Bench
runs are named by their ``+test=`` argument and ran with ``+period_ns=0.709``.

Review cases
------------

Each serious case of the design review names the runs below. Every one was
run again and passed, except the transmit FIFO occupancy checks of D6 and D7.

.. list-table::
   :header-rows: 1
   :widths: 8 32 10 50

   * - Case
     - Run
     - Result
     - Figure
   * - R1
     - ``workload``
     - pass
     - rx 1000 permille (tx 1000), and 1000 with lines only in slots 1 and 3
   * - R2
     - credit-pool model, credit-pool unit test, ``pools``
     - pass
     - model 406,840 states in 37 s; unit test 110 update and return pairs
       over all 7 spacings from -3 to 3; ``pools`` 40 offsets, every return
       a prefix of its agent's updates
   * - R3
     - link model, ``vc_hold``
     - pass
     - model 10,456,687 states in 137 s, no deadlock; in each 1000 ns hold
       every other VC injected at least 308 and ejected at least 322 messages
   * - R4
     - ``workload``, throughput test at 3 VCs and 75% lines
     - pass
     - 1000 / 1000 at 4 VCs; 999 / 1000 at 3 VCs with the ring model
       registered each way
   * - R5
     - link model, ``stale_credit``
     - pass
     - 3,700 credit limits checked against the free entries, 3 NAKs
   * - R6
     - ``pools``
     - pass
     - 1,180 returns in 3000 ns with every update in bank 0, 0.279 a ring
       cycle against the run's floor of 0.15
   * - R7
     - ``header_replay``
     - pass
     - 212 header-only flits replayed by the remote, 1 timeout, no overflow
       or protocol error
   * - D1
     - ``workload``, ``pools``
     - pass
     - 1,176 pool updates to the remote and 2,475 returns, each matched by
       the scoreboard
   * - D2
     - ``resets`` (seeds 1, 2, 3), ``reset_sweep``
     - pass
     - messages lost to resets within what the rules allow: 45, 45 and 42 to
       the remote, 495, 490 and 485 to the ring; ``reset_sweep`` 6 ring
       reset offsets
   * - D3
     - throughput test at 3 VCs and 75% and 60% lines
     - pass
     - 999 / 1000 and 996 / 1000, ring model registered each way
   * - D4
     - ``workload``, ``header_replay``
     - pass
     - no part-filled flit and no start-limit stall at 75% lines; 0
       protocol errors after the replay
   * - D5
     - ``make throughput`` cases at 54% and 60% lines, receive path unit
       test
     - pass
     - rx 999, 998 and 998 at 54% with 3, 4 and 8 VCs; 1000, 999 and 1000
       at 60%
   * - D6
     - ``make throughput`` cases at 54% and 60% lines and ``make
       fifo-limit``, both with the transmit FIFO occupancy check
     - fail
     - tx 996, 991 and 993 at 54% with 3, 4 and 8 VCs, 999 at 60%; at most
       8 flits in the FIFO in every throughput case; ``make fifo-limit``
       fails 5 of 12 runs, with 9 flits at the limit of 8 during replays
       and 4 at the limit of 1
   * - D7
     - ``make fifo-limit`` on the RTL of commit ``a21caea``
     - fail
     - at most 7 flits in every bench run, and at most the held limit at
       each limit from 1 to 8 but 5, where ``retries`` with seeds 2 and 3
       and ``resets`` with seed 1 leave 6 flits (see Transmit FIFO limits
       1 to 8)

The link model variant with a settled restart (``link_settle``) also passed,
4,942,088 states in 177 s. Several review rows had named runs that the bench
does not have (``pool``, ``vc_block``, ``reset_phy``, ``replay_burst`` and
``reset_ring``), and the review table now names the runs that do the work.

Before this record the bench's ring model answered every credit within the
cycle, so its eject credit loop was 2 ring cycles, not the 4 of a ring stop
with a register each way. The 3-VC tests for R4 and D3 then had loop slack
that the real ring stop does not give, and by the bounds of the specification
they would have passed without the second eject entry. The throughput test now registers the model's credits
each way.

Throughput near the ring port's limit
-------------------------------------

At 46% line messages the workload carried 805 (tx) and 746 (rx) permille at
4 VCs. The stall counters give the cause. The unpacker was busy in every ring
cycle but 131 of 4,231, the receive FIFO never ran empty and held 54 of its 64
flits on average, and the remote left 764 flits part-filled for want of link
credit::

    STALL unpacker_message 3516
    STALL unpacker_empty_flit 585
    STALL unpacker_idle 131
    STALL rx_fifo_mean 54
    STALL rx_no_link_credit 764
    STALL packer_no_link_credit 497
    STALL packer_no_message 0
    STALL inject_no_credit 0

The unpacker writes one message a ring cycle and takes a flit in the cycle of
its last message, so a flit that ends no message (slot 0 a line header) still
costs a cycle. It carries s / (4 + p) flits a ring cycle, 0.637 at 46% lines
and 0.696 at 54%, against the 0.709 of the PHY. The backed-up receive FIFO
also delays the link-credit limits that the transmit side receives, so both
directions run short of link credit. The cause is in the RTL. The ring model
never limited: no inject credit was missing, and the packer never lacked a
message. With the remote at 75% lines and the ring at 46% the transmit side
reached 891, where its own limit is the start rule (1.4 starts a flit against
1.41), and with the ring at 54% it reached 988 to 992.

.. list-table::
   :header-rows: 1

   * - Lines
     - 3 VCs
     - 4 VCs
     - 8 VCs
   * - 46%, 3 us, model answering within the cycle (before)
     - 793 / 741
     - 805 / 746
     - 792 / 767
   * - 46%, 10 us, registered model
     - 800 / 747, 1 overflow
     - 793 / 752, 2 overflows
     -
   * - 54%, 10 us, registered model
     - 956 / 940
     - 962 / 952
     - 946 / 931
   * - 60%, 10 us, registered model
     - 996 / 1000
     - 994 / 1000
     - 998 / 1000

Figures are tx / rx permille. Over the 3 us window of the workload the
figures of one case moved by 2 to 4 permille from seed to seed (60% at 4 VCs
gave 994 to 996), so the test measures over 10 us. The longer window shows
that the receive FIFO overflows at 46% lines: link credits count messages,
and 128 of them span about 91 flits there. The 4-VC case at 60% loses 6
permille to 54 PHY transmit cycles without a flit while the packer always
had a message; its cause is not pinned down. No RTL change followed, since
the RTL is frozen and the fix belongs to its owner. Every miss is listed in
``signoff/pending`` as ``throughput_near_limit``.

Transmit FIFO occupancy
-----------------------

The specification bounds the transmit FIFO at ``TX_FIFO_LIMIT`` flits after
each write while the PHY runs (Transmit link details). The occupancy check in
``tests/throughput`` is bound into the bench's own builds and reads the FIFO's
write and read pointers straight from their registers, without the
synchronizers. Occupancy is the flits written and not yet fetched into the
read register, taken after each write while the read side is out of reset.
A write is held to the largest limit of its own ring cycle and the five
before it, so a lowered limit only governs the flits that enter the pipe
after it. A write above the limit ends the run with ``BENCH FAIL``, and each
run prints its largest occupancy as ``FIGURE tx_fifo_max_flits``.

Every throughput case passes the check at the limit of 8:

.. list-table:: ``make throughput``, tx / rx permille, 10 us windows
   :header-rows: 1

   * - Lines
     - 3 VCs
     - 4 VCs
     - 8 VCs
     - Most flits in the FIFO
   * - 75%
     - 1000 / 1000
     -
     -
     - 8
   * - 60%
     - 999 / 1000
     - 999 / 999
     - 999 / 1000
     - 8 in each case
   * - 54%
     - 996 / 999
     - 991 / 998
     - 993 / 998
     - 8 in each case
   * - 46%
     - 862 / 912
     - 896 / 944
     -
     - 8 in each case

``make fifo-limit`` runs the twelve bench runs at 4 VCs with the check, each
past its first error so that the figures cover the whole run. Five fail:

.. list-table:: ``make fifo-limit``
   :header-rows: 1

   * - Run
     - Writes checked
     - Most flits
     - Writes above the limit
   * - ``workload``
     - 8,430
     - 8
     - 0
   * - ``retries``
     - 9,532
     - 9
     - 169
   * - ``resets`` (seeds 1, 2, 3)
     - 17,170, 20,499, 20,511
     - 9
     - 11, 10, 9
   * - ``reset_sweep``
     - 1,952
     - 4
     - 0
   * - ``registers``
     - 7,580
     - 9
     - 382 (358 at the limit of 1)
   * - ``pools``, ``vc_hold``, ``stale_credit``, ``link_restart``
     - 7,293, 13,815, 4,014, 8,097
     - 8
     - 0
   * - ``header_replay``
     - 1,324
     - 2
     - 0

::

    fifo-limit: +test=retries: 9532 writes, at most 9 flits, 169 above the limit
    fifo-limit:   BENCH FAIL retries: transmit FIFO holds 9 flits after a write at 845.483 ns, above TX_FIFO_LIMIT 8 (at 846.192 ns)
    fifo-limit: +test=registers: 7580 writes, at most 9 flits, 382 above the limit
    fifo-limit:   BENCH FAIL registers: transmit FIFO holds 2 flits after a write at 2566.225 ns, above TX_FIFO_LIMIT 1 (at 2566.934 ns)

The misses come from the entry rule, not from the check. The write side's
count holds no flit of the transmit pipe, so flits keep entering while the
count stays at the limit until the first of them is written. A replay issues
a read every ring cycle, and each read reaches the FIFO five cycles later, so
the FIFO holds 9 flits at the limit of 8 in every replay of ``retries``,
``resets`` and the replay-timeout step of ``registers``. With traffic at the
limit of 1, a trace shows five sequenced flits entering in consecutive ring
cycles on counts of 0 and 1, and a flit just written is not fetched until
its pointer has crossed, so the FIFO holds up to 4. A control flit needs only
fewer than two flits in the FIFO and pipe, so at the limit of 1 an idle link
also leaves 2. No change to the RTL or the specification followed here, and
the miss is listed in ``signoff/pending`` as ``tx_fifo_limit``.

``make fifo-limit-bad`` applies ``tests/cases/tx_fifo_limit_plus_one.patch``,
which lets a flit enter while the count is one above the limit, and the
workload then fails at the start of traffic::

    BENCH FAIL workload: transmit FIFO holds 9 flits after a write at 207.383 ns, above TX_FIFO_LIMIT 8 (at 208.092 ns)

Not checked: the sign-off's bench, which may not reach into the design, and
its gate-level runs carry no occupancy check. The check runs at 3 and 8 VCs
only in the throughput cases, and the bench never stops the PHY clock, so
the specification's bound with the clock stopped is untested.

Transmit FIFO limits 1 to 8
---------------------------

These runs use the RTL of commit ``a21caea``, which counts the transmit pipe
against ``TX_FIFO_LIMIT`` with the two rules of the specification (Transmit
link details). The bench's own traffic meets only the limits of 8 and 1, so
``make fifo-limit`` also holds the limit at each value from 1 to 8. The hold
in ``tests/throughput`` forces the limit register from time 0 when the bench
is given ``+hold_tx_fifo_limit=N``, fails the run if the link ever sees
another value, and reports the value as ``FIGURE tx_fifo_limit_held``.
Without the plusarg it does nothing. At each held limit the sweep runs the
workload (``+test=workload +lines=54``) and ``retries`` and ``resets`` with
seeds 1 to 3 (``+seed=N``), all with ``+period_ns=0.709``. You run both parts
and the bad cases with::

    make fifo-limit SIM_WORK=DIR
    make fifo-limit-bad SIM_WORK=DIR

Here ``make fifo-limit`` took 207 s and ``make fifo-limit-bad`` 299 s, with
one build at a time on 4 threads. With the workload alone in the sweep each
took about 40 s.

A sweep run fails on a write above its limit, a held-limit figure that is
missing or differs from the limit, a missing occupancy figure, no write
checked, a nonzero exit, no verdict, and any error other than the workload's
receive rate check. A workload run also fails without its tx and rx figures.
Below a limit of 5 the FIFO cannot keep the PHY busy, so a workload whose
only errors come from that rate check keeps its pass and is listed as missing
the throughput figure, as is every workload below 995 permille either way.
The goal of 995 permille applies at the reset limit, where
``make throughput`` measures it.

All twelve bench runs pass the check, where five failed before the change:

.. list-table:: ``make fifo-limit``, bench runs at the reset limit
   :header-rows: 1

   * - Run
     - Most flits before
     - Writes above before
     - Writes checked after
     - Most flits after
     - Writes above after
   * - ``workload``
     - 8
     - 0
     - 8,433
     - 7
     - 0
   * - ``retries``
     - 9
     - 169
     - 9,455
     - 7
     - 0
   * - ``resets`` (seeds 1, 2, 3)
     - 9
     - 11, 10, 9
     - 20,144, 18,446, 17,692
     - 7
     - 0
   * - ``reset_sweep``
     - 4
     - 0
     - 1,952
     - 4
     - 0
   * - ``registers``
     - 9
     - 382
     - 7,286
     - 7
     - 0
   * - ``pools``, ``vc_hold``, ``stale_credit``, ``link_restart``
     - 8
     - 0
     - 7,297, 13,732, 4,019, 8,737
     - 7
     - 0
   * - ``header_replay``
     - 2
     - 0
     - 1,324
     - 2
     - 0

The sweep fails 3 of its 56 runs, all at the held limit of 5. When it ran the
workload alone, all 8 of its runs passed, and the workload figures below are
unchanged from then:

.. list-table:: ``make fifo-limit``, most flits in the FIFO with the limit held
   :header-rows: 1

   * - Held limit
     - Workload
     - Workload tx / rx permille
     - ``retries``, seeds 1, 2, 3
     - ``resets``, seeds 1, 2, 3
     - Failed runs
   * - 1
     - 1
     - 143 / 997
     - 1, 1, 1
     - 1, 1, 1
     - none
   * - 2
     - 2
     - 286 / 1000
     - 2, 2, 2
     - 2, 2, 2
     - none
   * - 3
     - 2
     - 428 / 1000
     - 3, 3, 3
     - 3, 3, 3
     - none
   * - 4
     - 3
     - 571 / 997
     - 4, 4, 4
     - 4, 4, 4
     - none
   * - 5
     - 5
     - 988 / 1000
     - 5, 6, 6
     - 6, 5, 5
     - ``retries`` seed 2 (2 writes above), seed 3 (1), ``resets`` seed 1 (1)
   * - 6
     - 6
     - 997 / 1000
     - 6, 6, 6
     - 6, 6, 6
     - none
   * - 7
     - 6
     - 993 / 999
     - 6, 6, 6
     - 6, 6, 6
     - none
   * - 8
     - 7
     - 998 / 999
     - 7, 7, 7
     - 7, 7, 7
     - none

::

    fifo-limit: +test=retries +seed=2 +hold_tx_fifo_limit=5: held at 5, 9174 writes checked, at most 6 flits, 2 above the limit
    fifo-limit:   BENCH FAIL retries: transmit FIFO holds 6 flits after a write at 1861.479 ns, above TX_FIFO_LIMIT 5 (at 1862.188 ns)
    fifo-limit:   hold-5_test-retries_seed-2 failed: 2 writes above the limit, BENCH FAIL
    fifo-limit: +test=resets +seed=1 +hold_tx_fifo_limit=5: held at 5, 20538 writes checked, at most 6 flits, 1 above the limit
    fifo-limit:   BENCH FAIL resets: transmit FIFO holds 6 flits after a write at 9392.478 ns, above TX_FIFO_LIMIT 5 (at 9393.187 ns)
    fifo-limit: held limit 5: 3 of 7 runs failed, at most 6 flits: hold-5_test-retries_seed-2 hold-5_test-retries_seed-3 hold-5_test-resets_seed-1
    fifo-limit: 0 of 12 bench runs failed: none; 3 of 56 sweep runs failed: hold-5_test-retries_seed-2 hold-5_test-retries_seed-3 hold-5_test-resets_seed-1; workload throughput figure missed at held limits: 1 2 3 4 5 7

Every miss leaves one flit above the limit, and only at 5, the lowest limit
of the upper rule. In ``resets`` with seed 1 the write at 9392.478 ns comes
about 13 ns after a 20 ns pulse of ``rst_phy_tx_n`` alone. In ``retries``
with seed 2 both writes (1861.479 and 2475.473 ns) fall in the step of
random corruption and loss both ways, and with seed 3 the write at
8817.479 ns falls in the 600 ns in which no flit reaches the block. An
earlier trial had seen only the ``resets`` miss. None is diagnosed, and no
change to the RTL followed here. You repeat a miss on the build of
``make fifo-limit`` with::

    DIR/fifo_limit/obj/bench +test=retries +seed=2 +period_ns=0.709 +max_errors=1000000 +hold_tx_fifo_limit=5

Below 5 the transmit side carries 143 permille for each flit of the limit,
because the FIFO cannot keep the PHY busy there. At 5 and 7 the workload
reaches 988 and 993 over its 3 us window, which moves by 2 to 4 permille from
seed to seed. Its receive rate check passed at every limit.

``make fifo-limit-bad`` builds the unpatched RTL once, then runs each patch
on a patched copy of the RTL. The lower patch lets a flit enter while the
count and the pipe together reach the limit (the rule of limits 1 to 4) and
gets the bench runs and the sweep at held limits 1 to 4. The upper patch lets
them reach the limit plus 3 (the rule from 5 up) and gets the sweep at 5 to
8. Every run that goes above the limit on a patch is repeated on the
unpatched RTL and counts as a catch only if it stays within the limit there,
because a run that fails on both says nothing of the patch. The target
requires a catch of the lower patch at a held limit from 2 to 4 and of the
upper one from 5 to 8.

.. list-table:: ``make fifo-limit-bad``, runs that caught each patch
   :header-rows: 1

   * - Patch
     - Held limit
     - Runs that caught it
     - Writes above the limit
   * - lower
     - reset limit
     - ``registers``
     - 119
   * - lower
     - 1
     - every run
     - 879 to 2,782
   * - lower
     - 2
     - ``retries`` and ``resets``, seeds 1 to 3
     - 30 to 352
   * - lower
     - 3
     - ``retries`` and ``resets``, seeds 1 to 3
     - 1 to 6
   * - lower
     - 4
     - ``resets``, seeds 2 and 3
     - 2 and 3
   * - upper
     - 5
     - workload, ``retries`` seed 1, ``resets`` seeds 2 and 3
     - 56, 206, 161 and 213
   * - upper
     - 6 to 8
     - none
     - 0

::

    fifo-limit-bad:   hold-4_test-resets_seed-2 caught it, 2 writes above the limit, none on the unpatched RTL
    fifo-limit-bad:   hold-5_test-retries_seed-2 is not counted, 228 writes above the limit and 2 on the unpatched RTL
    fifo-limit-bad:   no run above the limit at held limits 6 7 8
    fifo-limit-bad: failed as expected

The workload alone missed the lower patch at held limits 2 to 4, and the
replays and resets now catch it at each of them. At the held limit of 5 the
upper patch also drove ``retries`` with seeds 2 and 3 and ``resets`` with
seed 1 above the limit (228, 211 and 222 writes), which are not counted
because they fail on the unpatched RTL too. At 6 to 8 no run went above the
limit on the upper patch (at most 6, 7 and 8 flits), so the check still
cannot tell the allowance of two flits from three at those limits.

Not checked: the sweep runs at 4 VCs only, the workload at one seed over its
3 us window, and ``retries`` and ``resets`` at seeds 1 to 3. The other bench
runs are not run with the limit held. The lower patch is not run at held
limits 5 to 8, and the upper patch not at 1 to 4 or at the reset limit,
because each changes only the rule of its own limits. The hold's own check
was seen to fail once, on a build with the force taken out (the link saw 0
against a held 3), which no target repeats. The bench never stops the PHY
clock, so the bound with the clock stopped is still untested.

The surviving mutant
--------------------

The mutant of ``rtl/lls_rx_link.sv`` line 109 counts a line header in slot 3
as a message that ends in its flit (the slot 3 instance of the loop). The
count (``bound1_q``) reaches the unpacker as ``flit_bound``, which decides the
cycle in which it takes the flit, so the mutant only holds such a flit one
cycle longer. At 75% random lines the unpacker keeps up even so, and no run
failed. The workload now runs 1500 ns with lines started only in slots 1 and
3, where the unpacker needs 4 ring cycles for three flits. The correct RTL
carries 1000 permille there at 3, 4 and 8 VCs, the mutant 591, and
``make rate-bad`` shows the check failing on a patched copy of the RTL. The
sign-off's mutants check reports the mutant caught by ``test=workload``, 28
of 30 caught in all.

Not run here: the gate-level bench, and the throughput cases on a netlist.
