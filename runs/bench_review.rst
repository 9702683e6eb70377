Bench runs of the review and throughput near the ring port's limit
==================================================================

These runs use the frozen RTL (commit ``060d769``) and the bench of the commit
that adds this record, at ``NUM_VC`` = 4 unless a row says otherwise. Rows D5
and D6 and the transmit FIFO section use the RTL of commit ``95c36a2``. Bench
runs are named by their ``+test=`` argument and ran with ``+period_ns=0.709``.

Review cases
------------

Each serious case of the design review names the runs below. Every one was
run again and passed, except the transmit FIFO occupancy check of D6.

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
     - ``make fifo-limit`` on the RTL of commit ``5f1d183``
     - pass
     - at most 7 flits in every bench run, and at most the held limit in
       every run at each limit from 1 to 8 (see Transmit FIFO limits 1 to
       8). The RTL of ``a21caea`` left 6 flits in 3 runs at the held limit
       of 5.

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

``make fifo-limit-bad`` then applied a patch that let a flit enter while the
count is one above the limit, and the workload failed at the start of
traffic::

    BENCH FAIL workload: transmit FIFO holds 9 flits after a write at 207.383 ns, above TX_FIFO_LIMIT 8 (at 208.092 ns)

Not checked: the sign-off's bench, which may not reach into the design, and
its gate-level runs carry no occupancy check. The check runs at 3 and 8 VCs
only in the throughput cases, and the bench never stops the PHY clock, so
the specification's bound with the clock stopped is untested.

Transmit FIFO limits 1 to 8
---------------------------

These runs use the RTL of commit ``5f1d183``, the RTL of record for the
transmit FIFO limit. Its transmit link admits a flit on one of the two rules
of the specification (Transmit link details). Count plus pipe must stay below
the limit at limits 1 to 5, and at every limit while the PHY is not seen
reading. The allowance of two flits applies only at limits 6 to 8 while the
PHY is seen reading.

The bench's own traffic meets only the limits of 8 and 1, so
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

Each target was run twice here, with one build at a time on 4 threads, and
both runs gave the same figures. ``make fifo-limit`` took 193 and 215 s, and
``make fifo-limit-bad`` 260 and 279 s.

A sweep run fails on a write above its limit, a held-limit figure that is
missing or differs from the limit, a missing occupancy figure, no write
checked, a nonzero exit, no verdict, and any error other than the workload's
receive rate check. A workload run also fails without its tx and rx figures.
Under the exact rule the FIFO cannot keep the PHY busy, so a workload whose
only errors come from that rate check keeps its pass and is listed as missing
the throughput figure, as is every workload below 995 permille either way.
The goal of 995 permille applies at the reset limit, where
``make throughput`` measures it.

The earlier RTL of commit ``a21caea`` applied the allowance from a limit of 5
whether or not the PHY was reading. It passed every bench run but failed 3 of
the 56 sweep runs at the held limit of 5 (``retries`` with seeds 2 and 3 and
``resets`` with seed 1), each with one or two writes that left 6 flits. The
``resets`` miss came about 13 ns after a pulse of ``rst_phy_tx_n`` alone.

Results
~~~~~~~

On ``5f1d183`` all 12 bench runs and all 56 sweep runs pass::

    fifo-limit: held limit 5: 0 of 7 runs failed, at most 5 flits
    fifo-limit: held limit 8: 0 of 7 runs failed, at most 7 flits
    fifo-limit: 0 of 12 bench runs failed: none; 0 of 56 sweep runs failed: none; workload throughput figure missed at held limits: 1 2 3 4 5 6

.. list-table:: ``make fifo-limit``, bench runs at the reset limit
   :header-rows: 1

   * - Run
     - Writes checked
     - Most flits
     - Writes above the limit
   * - ``workload``
     - 8,434
     - 7
     - 0
   * - ``retries``
     - 9,585
     - 7
     - 0
   * - ``resets`` (seeds 1, 2, 3)
     - 17,347, 19,773, 18,912
     - 7
     - 0
   * - ``reset_sweep``
     - 1,952
     - 4
     - 0
   * - ``registers``
     - 7,271
     - 7
     - 0
   * - ``pools``, ``vc_hold``, ``stale_credit``, ``link_restart``
     - 7,297, 13,336, 4,020, 9,573
     - 7
     - 0
   * - ``header_replay``
     - 1,324
     - 2
     - 0

The bench runs gave the same most flits on ``a21caea``. The sweep, with the
most flits of each run and the failed runs before and after the change:

.. list-table:: ``make fifo-limit``, most flits in the FIFO with the limit held
   :header-rows: 1

   * - Held limit
     - Workload
     - Workload tx / rx permille
     - ``retries``, seeds 1, 2, 3
     - ``resets``, seeds 1, 2, 3
     - Failed runs on ``a21caea``
     - Failed runs on ``5f1d183``
   * - 1
     - 1
     - 143 / 997
     - 1, 1, 1
     - 1, 1, 1
     - none
     - none
   * - 2
     - 2
     - 286 / 1000
     - 2, 2, 2
     - 2, 2, 2
     - none
     - none
   * - 3
     - 2
     - 428 / 1000
     - 3, 3, 3
     - 3, 3, 3
     - none
     - none
   * - 4
     - 3
     - 571 / 997
     - 4, 4, 4
     - 4, 4, 4
     - none
     - none
   * - 5
     - 4
     - 714 / 1000
     - 4, 4, 4
     - 4, 5, 5
     - 3 (6 flits)
     - none
   * - 6
     - 6
     - 994 / 1000
     - 6, 5, 6
     - 6, 6, 6
     - none
     - none
   * - 7
     - 6
     - 998 / 998
     - 6, 6, 6
     - 6, 6, 6
     - none
     - none
   * - 8
     - 7
     - 999 / 997
     - 7, 7, 7
     - 7, 7, 7
     - none
     - none

Under the exact rule the transmit side carries 143 permille for each flit of
the limit, so the held limit of 5 now gives 714, where ``a21caea`` gave 988
with the allowance. At 6 the workload gave 994 against 997 before. That is
within the 2 to 4 permille by which its 3 us window moves from seed to seed,
and it is listed as missing the figure without failing. The receive rate
check passed at every limit. ``make throughput``, which measures the goal at
the reset limit, was not run on ``5f1d183`` here.

Bad cases
~~~~~~~~~

``make fifo-limit-bad`` builds the unpatched RTL once, then runs each patch
on a patched copy of the RTL. The lower patch lets a flit enter while the
count and the pipe together reach the limit, one flit more than the exact
rule allows. That rule governs limits 1 to 5 and every limit while the PHY is
not seen reading, so the patch gets the bench runs and the sweep at every
held limit, and the target requires a catch at a held limit from 2 to 5. The
upper patch grants the allowance from a limit of 5 instead of 6. It changes
nothing at any other limit, so it gets the sweep at the held limit of 5
alone, and a run there must catch it. Every run that goes above the limit on
a patch is repeated on the unpatched RTL and counts as a catch only if it
stays within the limit there. Every run that went above the limit on either
patch stayed within it on the unpatched RTL.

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
   * - lower
     - 5 to 8
     - none (at most 5, 6, 6 and 7 flits)
     - 0
   * - upper
     - 5
     - ``retries``, seeds 1 to 3
     - 1 each

::

    fifo-limit-bad:   hold-4_test-resets_seed-2 caught it, 2 writes above the limit, none on the unpatched RTL
    fifo-limit-bad:   no run above the limit at held limits 5 6 7 8
    fifo-limit:   BENCH FAIL retries: transmit FIFO holds 6 flits after a write at 3089.467 ns, above TX_FIFO_LIMIT 5 (at 3090.176 ns)
    fifo-limit-bad:   hold-5_test-retries_seed-1 caught it, 1 writes above the limit, none on the unpatched RTL
    fifo-limit-bad: failed as expected

With the upper patch the workload at the held limit of 5 reached 984 permille
with at most 5 flits, and the three ``resets`` runs stayed within the limit.
The three ``retries`` runs each left one write with 6 flits, which matches
the reason that the specification gives for starting the allowance at 6.

Not checked
~~~~~~~~~~~

The lower patch goes uncaught at held limits 5 to 8. The check therefore does
not show that the exact rule is needed at 5, or at 6 to 8 while the PHY is
not seen reading. A trial outside the targets raised the allowance to three
flits on ``5f1d183``. It passed all 12 bench runs and the sweep at held limits
6 to 8, with at most 6, 7 and 8 flits, so the check still cannot tell the
allowance of two from three at those limits. The bench never stops the PHY
clock, so neither the bound with the clock stopped nor a PHY that stops
reading while the flag is still up is tested.

The sweep runs at 4 VCs only, the workload at one seed over its 3 us window,
and ``retries`` and ``resets`` at seeds 1 to 3. The other bench runs are not
run with the limit held. The hold's own check was seen to fail once, on a
build with the force taken out (the link saw 0 against a held 3), which no
target repeats. The unit tests, ``make throughput`` and the sign-off's bench
were not run on ``5f1d183`` here.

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

Stopped PHY clocks and the three survivors
------------------------------------------

These runs use the released RTL (commit ``5f1d183``) and the bench of
release 1.2. The bench stays at twelve runs: the three seeds of ``resets``
became three rounds of one run, each from its own random start and with the
same first-cycle accesses, and ``tx_stop`` and ``rx_stop`` were added. The
remote model now transmits on a clock of its own, so its flits are lost while
``clk_phy_rx`` is stopped, and it compares every duplicate that it discards
with the copy that it accepted.

``tx_stop`` stops ``clk_phy_tx`` for ``REPLAY_TIMEOUT`` (400, 1024, 200, 300,
200 and 600 ring cycles) plus 500 ns: in mid-traffic, with the FIFO at the
limits of 8 and 6, during a replay, and on an idle link with messages offered
after the PHY flag has fallen, at 8 and 6. The flits that leave after the
restart and before the first replayed one are the FIFO's content, the head
flit included. The bench holds them to the limit plus four, or plus one from
an idle link. The released RTL reaches both bounds exactly (12 flits at the
limit of 8 in mid-stream, 9 from an idle link). The replay must start at the
FIFO's first flit, the FIFO's flits must carry the acknowledgment of the stop
and the later ones the live one, ``STATUS`` must show the replay during the
stop, and ``STATUS_ERRORS`` must count exactly one replay.

``rx_stop`` stops ``clk_phy_rx`` for 1000 to 2000 ns (``REPLAY_TIMEOUT`` of
300, 1024 and 800) in mid-traffic with one flit lost at the remote, during a
replay, and at full rate with pool updates. The full-rate case stops late in
replay-buffer row 1, fills the window to exactly 511 flits and needs at least
20 compared duplicates with messages from each row. After the restart every
VC must start messages beyond its limits from before the stop, and the
replays in ``STATUS_ERRORS`` must equal those seen on ``phy_tx``.

``pools`` adds a phase that holds the credit-return credits while agents of
all four banks become pending across many groups of eight words, then
releases them in part or in full, over four rounds. In every run, an agent
counts as certainly pending once the remote has seen its update's flit
acknowledged before the bank's return two returns back, and a return that
passes over such an agent in cyclic order fails. The check looks two returns
back because the bank picks its next agent before the credit arrives.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Release 1.1
     - Release 1.2
   * - 1, credit pool ``last_group_q`` from bank b xor 2
     - survived
     - caught by ``pools``
   * - 10, transmit FIFO PHY flag stuck at 1
     - survived
     - caught by ``tx_stop`` (11 flits from an idle link at the limit of 8)
   * - 20, replay macro ``u_ram_r1_c0`` enable stuck at 1
     - survived
     - caught by ``rx_stop`` (replayed flit 927 differs in slot 0)
   * - all, and control logic
     - 27 of 30, 20 of 20
     - 30 of 30, 20 of 20

The sign-off's bench, mutants and coverage checks (``--only
design,bench,mutants,coverage``) passed with lines at 99.4% and branches at
98.8%, and the twelve runs took 7.5 s together. ``make fifo-limit`` needed
one change: a write made while ``clk_phy_tx`` is stopped is now held to the
limit plus three, as the specification allows, and that branch was seen to
fail on a copy of the RTL with an allowance of three. The sweep's resets runs
keep one random start each, as before. ``make fifo-limit`` and ``make
fifo-limit-bad`` passed. The gate-level bench of the synthesized netlist
passed every run from three random starts and from all ones.

Weaknesses. These checks were not seen failing on a bad design: the stale and
live acknowledgments, the constant acknowledgment during an ``rx_stop``, the
credits restored, ``STATUS`` bit 1 during a stop, the replay starting at the
FIFO's first flit, the replay count against the port and the window reaching
511. Copies of the RTL changed outside the repository showed three checks
failing: a window of 512, a replay timer that runs during a replay (two
replays counted), and a larger FIFO allowance, which only the case during a
replay caught. The full-release rounds of the new pools phase did not catch
mutant 1 on their own. From an idle link at the limit of 6, the FIFO stopped
one flit below the limit with messages waiting, which the bound allows and
which was not traced.

``make stop-bad`` now shows the stopped-clock checks failing on patched
copies of the RTL. It requires ``tx_stop`` and ``rx_stop`` to pass on the
unpatched RTL, then builds the bench with assertions off on each patch of
``tests/cases`` that it lists and requires the BENCH FAIL line that the patch
names. The eleven cases took 25 s. The target itself failed, as it must, on
a patch that changes only a comment, on an empty patch and on the window-512
patch held to the window-510 line.

.. list-table:: ``make stop-bad``, check seen failing under each patch
   :header-rows: 1

   * - Check
     - Patch
     - Failing line (run, case)
   * - ``STATUS`` bit 1 during a stop
     - ``status_replay_reads_only``
     - reads 00000005 past ``REPLAY_TIMEOUT`` (``tx_stop``, mid-traffic)
   * - replay starting at the FIFO's first flit
     - ``replay_timeout_after_oldest``
     - the replay started at flit 547, not at 546 (``tx_stop``, mid-traffic)
   * - live acknowledgment of the first replayed flit
     - ``tx_ack_previous_flit``
     - the first replayed flit carries ack 830 (``tx_stop``, mid-traffic)
   * - live acknowledgment of flit 16 after the restart
     - ``tx_fifo_limit_ignored``
     - flit 16 after the restart carries ack 845 (``tx_stop``, mid-traffic)
   * - constant acknowledgment during an ``rx_stop``
     - ``tx_ack_stale_in_replay``
     - ack moved from 83 to 102 (``rx_stop``, during a replay)
   * - replay count against the port
     - ``replay_count_naks_sent``
     - 1 replay counted against 3 seen (``rx_stop``, mid-traffic)
   * - window reaching 511 flits
     - ``replay_window_510``
     - the window reached 510 flits (``rx_stop``, FIFO at its limit)
   * - link credits restored after an ``rx_stop``
     - ``link_credit_no_wakeup``
     - vc 0 has started 0 messages (``rx_stop``, mid-traffic)
   * - transmit FIFO content at the restart
     - ``tx_fifo_allowance_3``
     - 13 flits, above 11 and the head flit (``tx_stop``, during a replay)
   * - replay count during a stop
     - ``replay_timer_in_replay``
     - 2 replays counted, expected 1 (``tx_stop``, mid-traffic)
   * - at most 511 unacknowledged flits
     - ``replay_window_512``
     - phy_tx sent flit 927 while the next new flit was 415 (``rx_stop``)

Two results are weaker than the table suggests. With a window of 512 the
timeout replay during the stop sends a flit 512 below the next new one, and
the port monitor reports it first, so the ``rx_stop`` line for a window above
511 is still not seen failing. ``link_credit_no_wakeup`` leaves every VC
without credit from the start of run, and ``rx_stop`` reports it only because
nothing before its credit check looks at the traffic. Subtler defects that
took limits only from accepted flits, or not during a NAK episode, passed both
runs. ``replay_count_naks_sent`` also fails ``tx_stop``, but there on the
replay range (0 counted, 1 expected), because only in ``rx_stop`` does the
count fall inside the range.

The stale acknowledgments after a tx stop (the first flit after the restart,
and each FIFO flit ahead of the replay) are not seen failing either. A flit
can carry a later acknowledgment only if it was written more than about
100 ns into the stop, but no read frees an entry while ``clk_phy_tx`` is
stopped, so every rule that holds the FIFO to a limit fills it within a few
ring cycles of the stop. A defect that
lets flits in later overfills the FIFO, and the check of flit 16 or the
content bound fails first, as with ``tx_fifo_limit_ignored``. No plausible
defect was found that reaches these checks first.
