Protocol models
===============

Two Murphi models check the link protocol and the credit-pool pipeline at
the smallest size at which requests collide. They are run by Rumur, whose
generated C is compiled with ``-O2 -mcx16``. You run both with ``make model``
or ``make -C models``. The build directory is set by ``BUILD`` (by default
``build/model``), and ``THREADS`` sets the verifier's threads (4). Each
verifier stops after ``LIMIT`` seconds (300), and a verifier that stops early
or finds an error fails the target.

Link model
----------

``models/link.m`` models two link ends, A and B, with a channel in each
direction. Each end runs the link protocol of the specification
(Link protocol). This covers the initialization handshake with
``init_seen``, sequence numbers, cumulative acks, one NAK for each error
episode, a timeout at any time while flits are unacknowledged, and
go-back-N replay that a NAK or a timeout restarts. Control flits carry the
sender's next sequence number. Every flit in run carries a fresh header with
``ack``, ``nak`` and the credit limit of one VC. The receiver keeps a region
for each VC, which drains towards the ring at any time, and advertises
cumulative link credits (messages accepted plus free entries). Every flit
type has an action in every link state, and a combination without one stops
the model with an error.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - sequence numbers
     - modulo 4, window 2
     - modulo 1024, window 511
   * - VCs and receive entries
     - 2 VCs, 1 entry each
     - ``NUM_VC``, ``RX_REGION_SIZE``
   * - credit limit
     - modulo 2
     - modulo 256
   * - channel
     - 2 flits each way, in order
     - PHY, FIFOs and pipelines
   * - faults
     - any flit lost or received with a bad CRC
     - CRC errors, FIFO overflow, PHY resets
   * - resets
     - one ``rst_ring_n`` of either end (``link``)
     - any number

A channel fault is applied only to the flit at the head of the channel,
because a receiver cannot tell when a flit in flight was hit. A reset clears
its own end, including the receive buffer, and empties the channel towards
that end. The end then stays in reset, discarding every flit it receives,
until a full round trip has passed. By then every flit it sent before the
reset has reached the remote or been lost, and every flit that the remote
sent before it saw those has drained.

The model checks the following:

* A receive region never takes a message beyond its entries, and a sender
  never holds more credits on a VC than the receiver has free entries.
* Within a link session every message is delivered exactly once and in
  order on its VC. Each message carries its VC's start count, and the
  receiver compares it with its own count of accepted messages.
* The replay window never exceeds its size.
* An ``ack`` outside the window never arrives, so a testbench can expect no
  protocol error from the link in runs with resets and lost or corrupted
  flits. This was checked once, in a copy of ``link`` that stops on such an
  ack (10.4 million states, no error).
* Deadlock freedom (``link_settle``). From every reachable state, the link
  can reach a state in which both ends are in run, both channels and
  regions are empty, no flit is unacknowledged, every credit is back with its
  sender, and each receiver has accepted exactly the messages its remote
  started. Such a path exists only if the channel stops losing flits, so
  this check assumes a fair channel.

The model leaves out the following:

* Messages flow from A to B only. B sends control flits, so its headers (acks,
  NAKs and credit limits) flow back. Because every header field is used alike
  in control and sequenced flits, traffic from B to A would mirror the checked
  direction.
* A sequenced flit carries exactly one message. Flits that carry only
  credit-pool updates, messages that span two flits, the message start rate
  and the credit-pool updates are not modelled.
* The settle check is run without resets, and the run with a reset does not
  check it, because Rumur's liveness pass did not finish within five minutes
  with a reset.
* ``CONTROL.link_enable``, protocol errors from a corrupted header that passes
  the CRC, and the reserved type and slot codes are not modelled.

Credit-pool model
-----------------

``models/credit_pool.m`` models one bank of ``lls_credit_pool`` cycle by
cycle, stage for stage as the RTL has it. Each rule is one ring cycle with a
free choice of input, either no update or an update of one agent, VC and
count. It also chooses freely whether the ring takes a credit return in that
cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Model contents
   * - n - 1
     - input register
     - update from the flit header
   * - n
     - issue
     - update, or a return if no update is registered, candidate registered
       and the return queue has room. Register-file read issued, pending bit
       set or cleared
   * - n + 1
     - read
     - registered read data, or zero while the valid bit is clear. The write
       that lands on the sampling edge is taken from the write register
   * - n + 2
     - modify and write
     - add with saturation, or zero for a return. The write one ahead is
       bypassed from the write register, and the return is pushed to the
       queue
   * - n + 3
     - write register
     - copy of the last write for both compares

All the bank's tables are in the model: the register file with its registered
read, which returns the old word for a read and a write of one address in one
cycle, the per-agent valid bits, the pending bits, the registered return
candidate with its round-robin mask, the write register used for bypass, and
the return queue. The register file starts with any stale value and every
valid bit clear, as after ``rst_ring_n``.

Its size is 2 agents in one bank, 1 VC, 2-bit counters that saturate at 3,
update counts of 1 or 2, and a return queue of 2. A checker keeps each word as
if every operation took effect at its issue cycle. Every update must write
exactly the checker's word, and every return must carry exactly the checker's
word, which the checker then clears. So credits returned plus credits held
plus credits in flight equal credits updated, less those lost to
saturation, and no credit is returned twice. The model also checks that an
agent holding credits always has its pending bit set, and that from every
state the pipeline can drain every credit to the ring.

The model leaves out the other three banks and their round robin on
``ring_crd_*``, a second VC (the lanes of a word are independent, and one VC
kept the run under five minutes, where two VCs did not finish in five
minutes), updates of count 0, and a reset while operations are in flight.
The queue is 2 deep rather than the RTL's 4, which only matters for the ring
credit.

To confirm that the model can find the race of a read against an unfinished
write, the read-stage compare was removed in a copy, and the model then
failed. One update to an idle agent, followed by idle cycles, returns the old
count. The update issues in cycle n and its return issues in cycle n + 2,
when the pending bit has passed through the candidate register. The return's
read meets the update's write on one edge and gets the old word. Every lone
update therefore depends on the read-stage compare, not only a rare
spacing.

Results
-------

These figures come from ``make -C models`` with Rumur 2025.02.02 and 4
verifier threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Rules fired
     - Time
     - Result
   * - ``link``
     - one reset, safety
     - 10,456,687
     - 88,697,795
     - 100 s
     - pass
   * - ``link_settle``
     - no reset, safety and settle
     - 4,942,088
     - 37,574,076
     - 138 s
     - pass
   * - ``credit_pool``
     - safety and drain
     - 406,840
     - 4,068,400
     - 27 s
     - pass
   * - ``link_short_restart``
     - restart that does not outlast the channel
     - 2,102,401
     - 12,911,804
     - 28 s
     - fails, see below

Restart shorter than a round trip
---------------------------------

``make -C models link-short-restart`` runs the link model with a restart
that ends as soon as it begins. The model then finds a receive-region
overflow and a lost message. You can replay this trace in a testbench as
follows:

#. B sends an initialization flit with ``init_seen`` = 0. A takes it and
   sends one with ``init_seen`` = 1. B takes that, enters run and sends a
   control flit with a credit limit of 1 on VC 0.
#. B restarts before that control flit reaches A.
#. A, still in initialization, sends one more initialization flit with
   ``init_seen`` = 1. It then takes B's control flit, enters run, and sends
   message M0 on VC 0 in sequenced flit 0.
#. B leaves its restart and sends an initialization flit with ``init_seen``
   = 0. A takes it and re-enters initialization, which drops M0 from its
   replay window.
#. B takes A's old initialization flit with ``init_seen`` = 1 and enters run.
   It then takes flit 0 and accepts M0, a message that A has since dropped.
   B's expected sequence number is now 1, and its VC 0 entry is full.
#. B's control flits give A, now in run, a limit of 1 on VC 0 and on VC 1.
   A sends a message on VC 1 in flit 0, which B discards as a duplicate, so
   the message is lost. A then sends a message on VC 0 in flit 1, which B
   accepts into its full VC 0 entry.

The cause is that flits from before a restart still reach the remote after
it. ``rst_ring_n`` is safe, because its 100 ns covers the round trip, 20 ns
for the block's own last flits and 20 ns for the remote's flits sent before
those arrived, plus the synchronizers. The model passes once the restart
lasts that long (the ``link`` run). ``CONTROL.link_enable`` has no minimum
low time, however, so writing it to 0 and back to 1 within the round trip
gives exactly this trace. The smallest fix is for the link to stay in
initialization for at least 142 ring cycles (100 ns) after
``link_enable`` falls. During that time it sends no flit and discards every
flit it receives, even if ``link_enable`` rises sooner. The model's restart
guard is this fix. The testbench should repeat the trace with a
``link_enable`` pulse of one register write each way, and check the
``link_enable`` behaviour against ``STATUS``.

Decisions for the specification
-------------------------------

The specification does not settle the following points, and the models assume
them:

* An initialization flit carries no cumulative fields, so ``ack``, ``nak`` and
  the credit limit are not used from it, even in run.
* An ``ack`` outside the window is ignored together with its NAK, but its
  credit limit is used.
* When an ``ack`` passes a replay in progress, the model's replay continues
  from the new oldest unacknowledged flit. The design's replay reads on to
  the last sent flit as started, and the remote discards the acknowledged
  copies as duplicates. The model does not send those copies. A NAK whose
  ``ack`` equals the next sequence number replays nothing. A timeout may
  restart a running replay.
* "Below the last credit limit, modulo 256" means that the limit minus the
  start count, modulo 256, is not zero. The model checks that this difference
  never exceeds the free entries.
* Messages already in the receive buffer drain towards the ring in
  initialization too, and entering run reloads each VC's limit with its free
  entries.
* The sequence-number modulus must be at least twice the window, so that the
  receiver can tell a duplicate from a flit ahead. The design's 1024 against
  511 keeps to this.
* The minimum length of ``rst_ring_n`` rests on a full round trip, as above.
* For the credit pool, the RTL registers the header updates before the issue
  stage, registers the return candidate (so a bank issues at most one return
  every two cycles), and passes returns through a return queue of 4 entries
  shared by the banks, which return issue may not overrun. The specification
  describes none of these. Updates with a count of 0 set no pending bit.
