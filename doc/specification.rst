Sombor-LLS specification
========================

Sombor-LLS is the link-layer stop between the on-die ring and one socket link
of a multi-socket server processor. Messages ejected from the ring are packed
into 640-bit flits, protected by CRC-32 and a 512-flit replay buffer, and sent
to the PHY. Flits from the remote socket are checked, acknowledged, buffered
and unpacked into ring messages. Credit-pool updates for the remote socket's
agents travel in flit headers and are collected in four banks of counters that
are returned to the ring.

The block is one flat level, ``sombor_lls``, implemented in ASAP7 at a
0.709 ns ring clock. The die carries four copies. What is seen at the ports and
registers is given in the interface description. This document gives the
design: its clocks and resets, the flit and its protocol, the units and their
pipelines, the memories, the floorplan and the derivation of the main sizes.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Logic
   * - ``clk_ring``
     - 0.709 ns
     - chip clock generator
     - packer, link layer, replay, receive buffer, unpacker, credit pools,
       pass-through, registers
   * - ``clk_phy_tx``
     - 1.000 ns
     - PHY
     - read side of the transmit FIFO, ``phy_tx_*`` output registers
   * - ``clk_phy_rx``
     - 0.9997 ns
     - PHY, recovered
     - ``phy_rx_*`` input registers, write side of the receive FIFO
   * - ``clk_reg``
     - 10 ns
     - register bus
     - register port handshake
   * - ``clk_scan``
     - 10 ns
     - tester
     - every register, in mode ``shift`` only

All clocks are asynchronous to each other. The receive clock is constrained
300 ppm fast, because it is recovered from the remote transmitter. Each
functional clock passes through a clock mux (``lls_clock_mux``) that selects
``clk_scan`` while ``scan_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_ring``, ``clk_phy_tx``, ``clk_phy_rx``, ``clk_reg``
   * - ``shift``
     - 1
     - 1
     - ``clk_scan``

Both modes are signed off at the slow corner (SS, 0.63 V, 100 C) and the fast
corner (FF, 0.77 V, 0 C).

Speed grades
~~~~~~~~~~~~

The block is sold in two grades of the ring clock on one layout, so that the
faster part also serves wherever the specification's 1.41 GHz is asked for.
Only ``clk_ring`` differs between them. The PHY, register and scan clocks
and every budget at the ports stay as given, in ns, because they belong to
the neighbours, not to the ring clock.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_ring`` period
     - Setup uncertainty
     - Constraints
   * - 1.41 GHz (specification)
     - 0.709 ns
     - 21.3 ps
     - ``constraints/sombor_lls_func.sdc``, ``constraints/sombor_lls_shift.sdc``
   * - 1.5 GHz
     - 0.666 ns
     - 20 ps
     - ``constraints/sombor_lls_1500_func.sdc``, ``constraints/sombor_lls_1500_shift.sdc``

Each mode's constraints take the period from the grade (``grade_1410.sdc``
or ``grade_1500.sdc``), and every bound that follows from it follows it:
the crossings and reset inputs, the scan ports in the functional mode and the
functional ports in the shift mode are each bounded by one ring period. The
layout is closed at the 1.5 GHz grade, whose bounds are all tighter, and
signed off at both.

Resets
------

Each domain has its own asynchronous, active-low reset input. ASAP7 has no
scan flop with an asynchronous reset, so every reset passes through a
three-stage synchronizer (``lls_reset_sync``) in its own domain and is used
synchronously. A two-clock FIFO also synchronizes the reset of its other side,
so a reset of either side empties it on both sides, and neither side accepts a
transfer until both have left reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears on its own
     - Minimum low time
   * - ``rst_ring_n``
     - every ring-domain register: link state (back to initialization),
       replay window, packer, staging entries, receive buffer pointers and
       credits, credit-pool valid bits and pending returns, registers; both
       PHY FIFOs
     - 100 ns
   * - ``rst_phy_tx_n``
     - the transmit FIFO (both sides) and the ``phy_tx_*`` registers; flits
       in the FIFO are lost and recovered by replay
     - 20 ns
   * - ``rst_phy_rx_n``
     - the ``phy_rx_*`` registers and the receive FIFO (both sides); flits in
       the FIFO are lost and recovered by replay
     - 20 ns
   * - ``rst_reg_n``
     - the register-port handshake in the ``clk_reg`` domain; a request in
       progress is abandoned
     - 60 ns

The minimum lengths are derived as follows. A synchronizer needs three cycles
of its own clock to assert, and a FIFO side needs three more cycles of the
other clock to see the far reset. For ``rst_phy_tx_n`` and ``rst_phy_rx_n``
that is 3 x 1.0 ns plus 3 x 0.709 ns, rounded up to 20 ns with margin for the
release. For ``rst_reg_n`` it is 3 x 10 ns plus the two-flop return of the
acknowledgment into ``clk_reg`` (20 ns), rounded up to 60 ns. ``rst_ring_n``
must also outlast the link's round trip, because no flit of the previous link
session may reach the new one, in either direction: a flit that the remote
sent before it learnt of the reset, and a reply to a flit that this block sent
just before it. The assumed channel and PHY latency is 20 ns each way (see
Throughput), and the two FIFOs and pipelines add about 20 ns, so a round trip
takes about 60 ns. Adding the synchronizers of the PHY clocks gives about
70 ns, and 100 ns is specified. The link model shows the loss that a shorter
restart causes (see the protocol models).

The ring stop shares ``rst_ring_n`` with this block. A ring-domain reset must
also clear the ring stop's credit counters and in-flight transfers on every
``ring_*`` port of this block, because after the reset the block returns its
initial credits again. A ring stop that keeps its counts across a reset of
this block alone holds too many eject credits and loses inject credits.

Each FIFO side synchronizes the other side's reset and an active flag. A
side's own reset or the far reset empties it, and it accepts or presents a
transfer only while its own active flag and the far side's synchronized one
are both set. The FIFO holds 64 flits in its register files plus the head
flit, which is prefetched into the register files' output registers, so the
consumer registers it before any logic. The write side's count uses a read
pointer that lags by the synchronizer, so it can only overstate the
occupancy. The pointer is decoded straight from the synchronizer's output and
the count registered once, so a read reaches the count in the third write-side
cycle after it.

A reset empties a PHY FIFO only while both of its clocks run, because each
side sees the far reset only through a synchronizer on its own clock.
``clk_phy_tx`` must run for at least the reset's minimum low time while
``rst_ring_n`` or ``rst_phy_tx_n`` is low, and ``clk_phy_rx`` while
``rst_ring_n`` or ``rst_phy_rx_n`` is low, at power-up too. A reset that
begins while such a clock is stopped must be held until the clock has run
that long. Otherwise the side of the stopped clock keeps its pointer and
flags, and up to 127 old or unwritten entries can leave the FIFO after the
reset.

In ``scan_mode`` the reset synchronizers' outputs are forced inactive, so that
shifting does not clear registers.

No port accepts a transfer while the logic behind it is in reset. The logic
behind a port leaves reset when its synchronizer releases, which is later than
the reset input by the synchronizer's stages, so a reset ends for its ports as
follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - First cycle in which the ports take a transfer or a credit
   * - ``rst_ring_n``
     - the fourth ``clk_ring`` cycle after ``rst_ring_n`` rises (``ring_*``)
   * - ``rst_phy_rx_n``
     - the eighth ``clk_phy_rx`` rising edge after ``rst_phy_rx_n`` rises
       (``phy_rx_*``), since the receive FIFO also waits for its ring side to
       see the release
   * - ``rst_phy_tx_n``
     - ``phy_tx_valid`` stays 0 until the FIFO has a flit
   * - ``rst_reg_n``
     - a request held on ``reg_req`` is served once both domains are out of
       reset

The ring stop synchronizes the same ``rst_ring_n`` with the same number of
stages, so its initial credits arrive no earlier than the fourth cycle. A flit
that a PHY sends at an earlier ``clk_phy_rx`` edge may be dropped, and replay
recovers it.

During ``rst_ring_n`` every valid and credit output of the ring ports and
``reg_ack`` are 0. The data outputs (``ring_inj_vc``, ``ring_inj_msg``,
``ring_crd_agent``, ``ring_crd_count``) carry meaning only with their valid,
and are not cleared by reset. Inject and credit-return outputs start only
after the reset has ended.

Ring ports
----------

Every ``ring_*`` port is registered at the block edge, because the ring stop
abuts. A ring message is 576 bits: a 64-bit message header in bits 63:0 and a
64-byte line in bits 575:64. Bit 63 of the header (``LINE``) is 1 for a
message that carries a line. The block reads no other header bit.

All four ring interfaces use credits. The receiver of each interface returns
its initial credits as one-cycle pulses on its credit output after its reset
has ended, and one more pulse for each transfer that it has taken in and
freed. The sender may hold at most the credits it has been given.

.. list-table::
   :header-rows: 1

   * - Interface
     - Direction of data
     - Initial credits (receiver)
   * - eject (``ring_ej_*``)
     - ring to block, per VC
     - one per VC (two per VC at ``NUM_VC`` below 4), returned by the block
   * - inject (``ring_inj_*``)
     - block to ring, per VC
     - set by the ring stop
   * - credit return (``ring_crd_*``)
     - block to ring
     - set by the ring stop
   * - pool update (``ring_upd_*``)
     - ring to block
     - 8, returned by the block

The pool-update interface carries one (agent, VC, count) update for the
remote socket's credit pools. An agent on this socket that frees a buffer
used by the remote socket's agents sends it, and the block places it in a
flit header.

Flit
----

A flit is 640 bits. The CRC-32 covers bits 607:0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95:0
     - header
   * - 223:96
     - slot 0
   * - 351:224
     - slot 1
   * - 479:352
     - slot 2
   * - 607:480
     - slot 3
   * - 639:608
     - CRC-32

The header fields are:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``type``
     - 0 control, 1 sequenced, 2 initialization, 3 reserved
   * - 11:2
     - ``seq``
     - sequenced: the flit's sequence number. Control: the sequence number
       that the sender's next new sequenced flit will carry. Initialization: 0
   * - 21:12
     - ``ack``
     - the next sequence number that the sender's receiver expects
       (cumulative)
   * - 22
     - ``nak``
     - 1 asks the receiver of this flit to replay from ``ack``
   * - 25:23
     - ``credit_vc``
     - the VC whose limit follows; the VCs take turns
   * - 33:26
     - ``credit_limit``
     - cumulative link-credit limit of ``credit_vc``, modulo 256
   * - 41:34
     - ``slot_map``
     - two bits a slot, slot i at bits 35+2i:34+2i
   * - 42
     - ``update0_valid``
     - first credit-pool update present
   * - 51:43
     - ``update0_agent``
     - agent of the first update; its bank is ``agent[1:0]``
   * - 54:52
     - ``update0_vc``
     -
   * - 62:55
     - ``update0_count``
     - credits added
   * - 63
     - ``update1_valid``
     - second update, in another bank than the first
   * - 72:64
     - ``update1_agent``
     -
   * - 75:73
     - ``update1_vc``
     -
   * - 83:76
     - ``update1_count``
     -
   * - 84
     - ``init_seen``
     - initialization flits: the sender has received an initialization flit
   * - 95:85
     - reserved
     - sent as 0, ignored

Slot codes are 0 empty, 1 message header, 2 line data and 3 reserved. A
message header slot holds the message header in bits 63:0 and the message's
VC in bits 67:64, the rest 0. A message with a line takes five consecutive
slots: its header, then line bits 127:0, 255:128, 383:256 and 511:384. The
five slots may span two consecutive sequenced flits. Slots are filled from
slot 0 upwards, and no empty slot stands before a filled one.

Every flit that carries a slot or a credit-pool update is sequenced and kept
for replay. Control flits carry only the cumulative fields. A flit whose
``type`` is 3, whose slot map holds code 3, a data slot where none is due, or
whose two updates name one bank, is a protocol error. The receiver counts it
in ``STATUS_ERRORS`` and then treats it as follows: a reserved type or slot
code is discarded like a corrupted flit, and a second update in the bank of
the first is dropped.

The CRC-32 uses the polynomial 0x04C11DB7 with an initial value of all ones,
no reflection and no final inversion. Bits are taken from bit 607 down to
bit 0, and the remainder is placed with its bit 31 in flit bit 639. In
SystemVerilog::

  crc = 32'hFFFF_FFFF;
  for (int i = 607; i >= 0; i--)
    crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ flit[i]) ? 32'h04C1_1DB7 : 32'h0);
  flit[639:608] = crc;

Link protocol
-------------

Each side keeps two link states, initialization and run, a 10-bit next
sequence number, the oldest unacknowledged sequence number, and on the
receiving side the expected sequence number. Sequence numbers count modulo
1024. At most 511 flits are unacknowledged at any time, so a flit is always
in the replay buffer until it is acknowledged.

Initialization
~~~~~~~~~~~~~~

After ``rst_ring_n`` or while ``CONTROL.link_enable`` is 0 the link is in
initialization. Once the bit is set again the link stays in initialization,
sending nothing, for another 142 ring cycles, because a clear and set
shorter than the link's round trip lets flits of the old session reach the
new one (see the protocol models). The wait is counted in ring cycles, so it
is 100 ns at 1.41 GHz, the minimum length of ``rst_ring_n``, and 94.6 ns at
1.5 GHz. Both outlast the round trip of about 70 ns derived under Resets, so
the count is the same at both grades. The count starts at the ring edge at
which ``CONTROL`` takes the write, the fifth after the ``clk_reg`` edge that
registers the request (see Register port). The first initialization flit is
then written to the transmit FIFO at the fourth ring edge after the count
ends and crosses to the port in three to four ``clk_phy_tx`` cycles,
depending on the PHY clock's phase, so it reaches ``phy_tx_valid`` 8 to 10
ring cycles after the count ends. In initialization the transmitter sends
only initialization flits, each with ``init_seen`` showing whether it has
received an initialization flit since it entered this state. The receiver
reacts to good-CRC flits as follows:

.. list-table::
   :header-rows: 1

   * - State
     - Received
     - Action
   * - initialization
     - initialization, ``init_seen`` = 0
     - set own ``init_seen``
   * - initialization
     - initialization, ``init_seen`` = 1
     - set own ``init_seen``, enter run
   * - initialization
     - control or sequenced, own ``init_seen`` = 1
     - enter run, then handle the flit as in run
   * - initialization
     - control or sequenced, own ``init_seen`` = 0
     - discard
   * - run
     - initialization, ``init_seen`` = 0
     - the remote has been reset: enter initialization with own
       ``init_seen`` = 1
   * - run
     - initialization, ``init_seen`` = 1
     - discard (the tail of the last handshake)

Entering run sets every sequence number to 0, empties the replay window,
clears link credits received from the remote (limits and counts to 0) and
restarts each VC's advertised limit at its free receive entries. Messages
already in the receive buffer stay and are injected as usual. Messages that
had been sent but not acknowledged are lost, as the remote has reset.

Sequenced flits, acknowledgment and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run the receiver takes a good-CRC sequenced flit whose ``seq`` equals the
expected number, passes its slots to the unpacker and its credit-pool updates
to the pools, and advances the expected number. A sequenced flit that lies up
to 512 below the expected number is a duplicate from a replay and is
discarded silently. A flit with a bad CRC, a sequenced flit ahead of the
expected number, or a control flit whose ``seq`` differs from the expected
number shows that a flit was lost. The receiver then discards the flit, sends
one NAK in its next outgoing header unless the expected flit is accepted
first, and sends no further NAK until the expected flit has arrived.

The ``ack``, ``nak`` and credit fields of every good-CRC control or sequenced
flit in run are used, whatever its sequence number, because every header is
written at transmission. Those of an initialization flit are not. An ``ack``
outside the range from the oldest unacknowledged to the next sequence number
is a protocol error and is ignored.

A sequenced flit is classified by its distance below the expected number,
(expected - ``seq``) modulo 1024: 0 is in order, 1 to 512 is a duplicate, and
any other distance lies ahead and shows a loss. A NAK episode ends only when
the expected flit is accepted. A flit with a reserved type or slot code counts
as a protocol error rather than a CRC error, and is otherwise treated like a
corrupted flit. A flit whose slots break the slot rules (a data slot where
none is due, a header or empty slot where data is due, a header after an empty
slot) is accepted and acknowledged, counts as one protocol error, and its
messages, with any message carried over from the previous flit, are dropped.
The link credits of dropped messages are not returned, so a remote that
breaks the slot rules loses credit until the link is initialized again.

On a NAK the transmitter releases the flits below ``ack`` and replays from
``ack`` to its last sent flit, restarting a replay already running. On a
timeout, when unacknowledged flits exist and the oldest has not advanced for
``REPLAY_TIMEOUT`` ring cycles, it replays from the oldest unacknowledged
flit. Replay reads the replay buffer at one flit a ring cycle. No new
sequenced flit is built while a replay runs.

The replay buffer keeps only the sequenced part of a flit: the sequence
number, slot map, slots and credit-pool updates. Replayed flits merge into the
transmit pipe ahead of header insertion and CRC, so that each flit, new or
replayed, leaves with the current ``ack``, NAK and credit limit and a fresh
CRC. The buffer is two rows of five macros, and bit 8 of the sequence number
selects the row. A macro is enabled only in a cycle in which its own row is
read or written, so all 511 flits of a full window are kept until they are
acknowledged, and a replayed flit carries exactly the sequence number, slot
map, slots and updates of its first transmission.

Link credits
~~~~~~~~~~~~

The remote may start a message on VC v only while its count of messages
started on v since run began is below the last ``credit_limit`` it received
for v (modulo 256). The receiver advertises for each VC the number of
messages it has accepted since run began plus its free entries in that VC's
region. In practice the limit is a counter that is loaded with the region's
free entries on entering run and advanced by one for each message that leaves
the region towards the ring. Credits are counted in messages, one receive
entry a message, at the first transmission. Replays consume no credit.

Message start rate
~~~~~~~~~~~~~~~~~~

A message takes one receive-buffer write, but a flit can start four messages,
and replay sends flits back to back. The packer therefore limits message
starts with a token bucket counted over sequenced flits: each new sequenced
flit adds 7 tokens, each message start costs 5, the bucket holds at most 60
tokens, and a flit may start a message only if the bucket stays at or above
0. Over any n consecutive sequenced flits at most 12 + 1.4 n messages start,
which bounds the buffer's writes to 1.4 x 0.709 = 0.99 a ring cycle plus a
burst of 12, however the flits are replayed. The burst waits in the receive
FIFO (see Receive path), where 12 messages at one a ring cycle hold back at
most 9 flits of the 64.

Transmit path
-------------

The transmit pipe runs on ``clk_ring``:

#. eject port register (``lls_ring_eject``)
#. staging entry of the message's VC, or straight into the slot queue when
   the staging entry is empty and the VC is granted (``lls_tx_packer``)
#. arbiter and slot select, flit register and replay write
#. merge with replay reads (``lls_tx_link``, ``lls_replay``)
#. header insertion and first CRC stage
#. second CRC stage
#. transmit FIFO write (``lls_phy_fifo``)

The packer keeps one 576-bit staging entry for each VC. At ``NUM_VC`` below 4
each VC also has one skid entry ahead of its staging entry and returns two
initial eject credits, so that the eject credit loop keeps the link full (see
Throughput). The arbiter grants the VCs round robin among those that hold a
message and a link credit, and the eject credit is returned on the grant.
Credit-pool updates from the ``ring_upd_*`` port wait in an eight-entry queue.
The flit builder places the oldest update, and the next one if it names
another bank, in each sequenced flit. A flit that carries only updates is
built when no message is waiting.

The transmit FIFO is 64 entries deep, but the ring side keeps at most
``TX_FIFO_LIMIT`` flits (8 at reset) in it, so that headers stay fresh. These
are the flits written and not yet fetched for the PHY. The head flit, already
fetched into the register files' output registers, is not counted. When no sequenced flit is ready and the FIFO holds fewer than two
flits, the link writes a control flit, so that the cumulative fields keep
flowing. In initialization it writes initialization flits on the same rule.

The PHY side reads one flit a ``clk_phy_tx`` cycle while the FIFO is not
empty and drives ``phy_tx_valid`` with it.

Packer details
~~~~~~~~~~~~~~

Every ejected message is written into its staging entry, also when it is
granted at once. The granted entry is read in the cycle after the grant into a
slot queue of 16 slots, kept as four blocks of four slots, one block a flit. A
line message enters only while at most 11 slots are taken, a header-only
message while at most 15. Twelve slots were measured to hold the packer at
0.68 flits a ring cycle, because a slot stays taken for about three cycles
between grant and flit, so 16 are used.

The token bucket is applied to each block as messages enter it. A message may
start in a block that already holds k starts while the bucket plus 7 minus
5(k+1) stays at or above 0. When the block closes, the bucket becomes the
smaller of 60 and its value plus 7 minus 5k. A header-only message after which
the bucket allows no further start closes its block in the cycle of its grant,
and the block's free slots are sent empty. The next message starts the
following block one cycle later, so the bucket never holds a message back and
the packer can build a flit every PHY cycle at 1.4 starts a flit. The bucket
is full after reset and after each entry into run.

A block leaves once each of its slots is written or closed. An open block
leaves part-filled only when it holds a slot, no slot write is pending, and no
message can enter in that cycle. A message held back by link credit does not
hold back a part-filled flit. A flit of updates alone needs an empty slot
queue under the same rule. Empty slots, absent updates and reserved header
bits are sent as 0.

Flits are built only in run. Leaving run drops the flit register, and
entering run drops the slot queue and the flit register again, clears the link-credit counts and limits and fills the bucket, while
the staging entries keep their messages. A VC has link credit while its limit
and its count of starts differ (modulo 256). A received limit is registered
before use, so a limit that arrives in the cycle of entering run applies after
the clear.

The block returns its initial eject credits as consecutive pulses from the
first cycle after reset, and its eight pool-update credits the same way, then
one pool-update credit for each update placed in a flit.

Transmit link details
~~~~~~~~~~~~~~~~~~~~~

A new flit is taken and written to the replay buffer in cycle t, merged in
t+1, passes header insertion and the first CRC stage in t+1, the second CRC
stage in t+2, and is written to the FIFO in t+3. A replay read issued in t
writes the FIFO in t+5. The flits between issue and the FIFO write (at most
three new flits, or five replay reads) are the pipe. The write side's count
leaves them out and lags the PHY's reads by the synchronizer.

A sequenced flit enters the pipe, and a replay read is issued, on one of two
rules. The write side flags the PHY as reading while its synchronized read
pointer has moved in either of the last two ring cycles, which a stream of
one read every 1.41 ring cycles always does.

.. list-table::
   :header-rows: 1

   * - ``TX_FIFO_LIMIT``, PHY
     - Rule
   * - 1 to 5, or PHY not seen reading
     - count plus pipe below the limit
   * - 6 to 8, PHY seen reading
     - count at most the limit, and count plus pipe at most the limit plus 2

The first rule bounds the FIFO exactly. While the FIFO streams, the PHY
reads at least four flits between the count's sample and the write of a
flit that enters then (six to nine ring cycles), which the allowance of two
leaves as margin, so the FIFO holds at most ``TX_FIFO_LIMIT`` flits after
every write. The allowance starts at a limit of 6 because at 5 it left one
write of a retry run with 6 flits. If the PHY stops reading while the flag is
still up, the FIFO can exceed the limit by up to three flits (see Stopped PHY
clocks). Control and initialization flits need the count and the pipe
together to hold fewer than two flits and fewer than ``TX_FIFO_LIMIT``.

The limit of 8 at reset comes from two bounds. A flit's ``ack`` and credit
fields are written as it enters the FIFO, so they are as old as the flits
ahead of it when it leaves, one PHY cycle each, and every flit of FIFO depth
adds 1 ns to the remote's acknowledgment and credit loops. The FIFO must also
cover the ring side's own loop, or the PHY runs dry: a read reaches the count
in the third ring cycle, and a flit that enters the pipe then is written
three ring cycles later, or five for a replay read, so up to eight ring cycles
(5.7 ns, six PHY reads) pass between a read and the write that refills it.
Eight flits cover that loop with two to spare and keep the fields at most
8 ns old, against 64 ns for the whole FIFO. Limits below 6 leave the loop
uncovered and are meant for tests.

No control flit is sent during a replay, because one sent behind a timeout
replay would draw a NAK. New flits wait until the replay reads have drained.
A replay that starts while the FIFO is nearly empty can therefore leave one
or two PHY cycles empty among its first flits, because the FIFO drains during
the five-cycle read latency, the PHY flag falls, and the first rule holds the
reads back until the flag rises again. From a FIFO that streams, the
replayed flits leave back to back.
An acknowledgment is accepted while (next sequence number - ``ack``) modulo
1024 is at most the number of flits in flight. A replay runs to the last
sent flit even when an acknowledgment passes it, and the remote discards the
acknowledged copies as duplicates. A NAK whose ``ack`` equals the next
sequence number starts nothing, and a NAK wins over a timeout in the same
cycle. The timer reloads ``REPLAY_TIMEOUT`` when the window is empty, while a
replay runs, on progress, and when a replay starts. In the first cycle of run the transmit link takes no flit and builds no
control flit, because the sequence numbers of the new session take effect at
the end of that cycle. In every cycle outside run, control and sequenced flits
in the transmit pipe and replay reads already issued are dropped, and only
initialization flits pass, so no flit of one session is sent in the next. The
transmit FIFO is not emptied when the link leaves run, so at most one flit
written in the cycle after run falls leaves ahead of the first initialization
flit, while the remote is still in the old session. A new flit taken in the cycle in which a NAK is accepted is
sent twice, and the receiver drops the copy as a duplicate.

Each flit carries the live ``ack`` and credit fields, initialization flits
included. ``credit_vc`` advances with every flit of any type. A NAK is sent in
one control or sequenced flit for each rise of the receiver's request that is
still raised when the header is written.

Stopped PHY clocks
~~~~~~~~~~~~~~~~~~

A PHY may stop ``clk_phy_tx`` or ``clk_phy_rx`` for any time, for example
while it retrains its lanes, and start it again without a reset, except
during a reset that the clock must run through (see Resets). The link
stays in run, the ring ports and registers keep working, and no message is
lost, duplicated or reordered. Only the replays that the stop causes are
counted in ``STATUS_ERRORS``.

While ``clk_phy_tx`` is stopped no flit leaves. The PHY flag falls two ring
cycles after the last read reaches the write side, and from then on the
first rule holds the FIFO at ``TX_FIFO_LIMIT`` flits at most. Flits that
entered the pipe while the flag was still up can leave the FIFO up to three
flits above the limit, so a stop that begins while the FIFO streams at its
limit ends with at most ``TX_FIFO_LIMIT`` + 3 flits in it. A stop that
begins while the link sends only control flits, with messages arriving after
the flag has fallen, ends with at most ``TX_FIFO_LIMIT``. In both cases the
head flit, fetched before the stop, leaves ahead of these, so up to
``TX_FIFO_LIMIT`` + 4 or ``TX_FIFO_LIMIT`` + 1 flits leave before the
first flit written after the clock starts again.
Messages then wait in the staging entries, and eject and pool-update credits
are returned only as flits are built. No acknowledgment can arrive, so after
``REPLAY_TIMEOUT`` ring cycles a replay starts from the oldest
unacknowledged flit and waits for room in the FIFO. When the clock starts
again the flits in the FIFO leave first, with the cumulative fields of the
time they were written, and the replayed flits follow with live fields. The
remote discards those that it already holds as duplicates.

While ``clk_phy_rx`` is stopped no flit arrives, so neither an
acknowledgment, a NAK nor a new link-credit limit. The transmitter keeps
sending while it holds link credits and the window has room, and flits that
carry only pool updates need no link credit, so the window can fill to 511
flits. Each time ``REPLAY_TIMEOUT`` ring cycles pass without an
acknowledgment, the whole window is replayed. The receive side injects the
messages that are already in the receive FIFO and buffer. A flit that the
remote sent during the stop and that never arrived is recovered by the
remote's replay. When the clock starts again, the first good flit's ``ack``
releases the window and its credit fields restore the link credits.

Receive path
------------

The receive pipe runs on ``clk_ring`` after the receive FIFO:

#. FIFO read register
#. first CRC-check stage
#. second CRC-check stage with the sequence check, into a three-entry flit
   queue (``lls_rx_link``)
#. unpacker message register (``lls_rx_unpacker``)
#. receive-buffer write (``lls_rx_buffer``)
#. receive-buffer read register
#. inject port register

``phy_rx_valid`` writes the flit into the receive FIFO in the cycle after the
port register. If the FIFO is full the flit is dropped and counted in
``STATUS_ERRORS``, and replay recovers it. The unpacker writes the messages of
the flit at the head of the queue one a ring cycle into its message register,
which feeds the receive buffer, and takes the flit in the cycle in which it
writes its last message, or at once when no message completes in it. A line
message continued from the previous flit is written first, from a
part-message register. A flit in which m messages complete therefore costs
max(1, m) ring cycles. A flit popped from the FIFO in cycle t writes its first
message into the receive buffer in t+4.

A line-start flit (a line header in slot 0 and line data in slots 1 to 3)
completes no message. When it is second in the queue in the cycle in which
the head flit is taken, and the head flit holds no line header, the unpacker
takes both flits in that cycle. The line-start flit then only loads the
part-message register and costs no cycle. Every other flit is taken alone. A
line-start flit behind a flit that leaves a line open breaks the slot rules,
so it is taken alone and counted as a protocol error.

The FIFO read register moves on only when the queue will have room for it and
for the flit ahead of it in the first CRC-check stage, after the flits taken
in that cycle. The queue and that stage may hold two flits together, or three
while a line-start flit waits in queue entry 1, the first CRC-check stage or
the read register. A burst of header-only flits therefore waits in the receive
FIFO, and after a cycle that takes two flits the next flit is already in the
queue.

Under this rule every ring cycle in which the queue holds a flit writes one
message, except a cycle that takes an empty flit, a malformed flit or a
line-start flit alone. The unpacker thus writes up to one message a ring
cycle, the rate of the inject port. A link at one flit a PHY cycle needs
4 / s x 0.709 messages a ring cycle when messages average s slots: 0.90 at 54%
line messages (3.16 slots) and 0.83 at 60% (3.4 slots). A cycle count of the
rule over a random stream of 40,000 full flits gives the following bounds, as
shares of the PHY rate.

.. list-table::
   :header-rows: 1

   * - Line messages
     - Each flit at least one cycle
     - Line-start flit taken with the flit ahead
   * - 46%
     - 899 permille
     - 964 permille
   * - 54%
     - 984 permille
     - 1,057 permille
   * - 60%
     - 1,045 permille
     - 1,123 permille

At 46% line messages the link needs one message every ring cycle, the limit of
the ring ports, so the receive side stays below 995 permille there.

The receive buffer holds one message in each 640-bit entry, in one region for
each VC. A region's size is ``RX_REGION_SIZE`` of that VC (128 / ``NUM_VC``
entries at reset, rounded down). Each region is a circular queue. The injector
serves round robin any VC that has a message and a ring inject credit, so a
VC whose inject credits are held back never blocks another VC.

Credit pools
------------

A credit pool counts, for each of 512 agents and 8 VCs, the 8-bit credits
that the remote socket has freed for that agent. The agent's bank is
``agent[1:0]`` and its word address in the bank is ``agent[8:2]``. Each bank
is one two-port 128x64 register file with both ports on ``clk_ring``, and a
word holds the agent's eight counters, VC v in bits 8v+7:8v.

Each bank runs one read-modify-write pipeline. An update from a flit header
reads the word (a registered read), adds the count to the VC's counter with
saturation at 255, and writes the word back. A return takes a bank cycle in
which no update arrives: it reads the word of an agent with pending credit,
sends the word on ``ring_crd_*`` and writes zero. The same-address compare
covers every write that the register file cannot yet return, in both orders
of update and return, so no credit is lost or returned twice. A per-agent
valid bit, cleared by reset, makes a word read as zero until its first write,
because reset does not clear the register file.

Each bank sees at most one update a flit, so at most 0.709 updates a ring
cycle, which leaves over a quarter of its cycles for returns. The four banks
share the ``ring_crd_*`` port, served round robin among the banks that can
issue a return in that cycle. A bank that takes an update in that cycle is
passed over.

A bank returns its agents with pending credit in round-robin order of word
address. The next return goes to the lowest pending word above the last word
returned, or to the lowest pending word when none lies above it. An agent
whose credit is pending is therefore returned before any other agent of its
bank is returned twice. The search reads the pending bits of the previous
cycle, so an update that reaches the bank up to two cycles before a return
may wait for the next round.

Register port
-------------

Register accesses use a four-phase handshake from ``clk_reg`` into the ring
domain. The registers themselves (``lls_csr``) are in the ring domain and are
cleared by ``rst_ring_n``. The interface description lists them.

The request is registered in ``clk_reg`` with its command (write, address and
data) as it rises, and the ring domain samples those registers once the
synchronized request arrives, so the command crosses as held data. The ring
side acknowledges only a request that is still raised when the access
completes, and a new request is passed on only once the synchronized
acknowledge has fallen. A request is registered at the first ``clk_reg`` edge
at which ``reg_req`` is high, but no earlier than the third edge after the
one at which ``reg_ack`` fell. ``reg_ack`` rises at the third ``clk_reg`` edge
after the edge that registers the request, and falls at the first edge at
which ``reg_req`` is low. An access therefore takes five ``clk_reg`` cycles
from the rise of ``reg_req`` to the fall of ``reg_ack`` when ``reg_req``
falls in the cycle in which ``reg_ack`` rises. A request outstanding across a
ring reset is served after the reset, so a write in that window can take
effect twice. ``reg_ack`` falls within four ``clk_reg`` cycles of the ring
domain entering reset.

The receive FIFO's overflows are counted in ``clk_phy_rx`` as a two-bit Gray
count, which the register block synchronizes. A single toggle at 1 GHz sampled
at 1.41 GHz could lose counts, and the Gray count is exact up to three
overflows between samples. It is cleared by the ring reset only, because a
clear by ``rst_phy_rx_n`` would look like new overflows to the ring side.

Error counts
------------

``STATUS_ERRORS`` holds four saturating 8-bit counts, all in the ring domain:
CRC errors (bits 7:0), protocol errors (bits 15:8), receive FIFO overflows
(bits 23:16) and replays started (bits 31:24). A protocol error is a
message, pool update, acknowledgment or flit that the block drops or ignores
because its sender broke the protocol. Every received flit with a bad CRC is
counted, whatever the link state.

Six units flag protocol errors from eight error registers. The eject port
and the packer have a register for each of their two causes, and each of the
other units flags one error at most in a ring cycle. In the table, s is the
ring edge at which the eject port registers the ring port's inputs, and r is
the edge at which the receive FIFO's read register takes a flit. An error
is counted from the edge at which its unit registers it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cause
     - Registered at
   * - eject port
     - eject on a VC at or above ``NUM_VC``
     - s
   * - eject port
     - pool update whose VC has bit 3 set
     - s
   * - packer
     - eject to a VC whose staging entries are full
     - s + 1
   * - packer
     - pool update while the update queue is full
     - s + 1
   * - replay
     - ``ack`` outside the range from the oldest unacknowledged to the next
       sequence number
     - r + 4
   * - receive link
     - reserved type, or reserved slot code in a sequenced flit
     - r + 2
   * - receive link
     - second update in the bank of the first, in an accepted flit
     - r + 2
   * - unpacker
     - slot rules broken
     - one edge after the unpacker takes the flit (r + 3 when its queue is
       empty)
   * - receive buffer
     - message for a full region, or for a VC at or above ``NUM_VC``
     - two edges after the unpacker writes the message (r + 4 for a flit's
       first message when its queue is empty)

The receive link's two causes never meet, because both belong to the one
flit in its second check stage, and a flit with a reserved type or slot code
is discarded before the bank check. Every other pair of causes can meet in
one ring cycle. The ring port's errors can fall in any cycle, and receive
errors of different flits meet when the read register takes the flits as
many ring cycles apart as their edges in the table differ.

At most eight protocol errors are flagged in one ring cycle: both causes of
the eject port and of the packer, and one each from the replay, the receive
link, the unpacker and the receive buffer. The four receive errors then come
from three flits, and they meet at both grades when the read register takes
the flits at r, r + 1 and r + 3.

Each protocol error adds 1 to the count, and the count saturates at 255.
The errors of a cycle are added in a pipeline, so the count shows an error
six ring cycles after its unit registers it (4.3 ns at 1.41 GHz and 4.0 ns
at 1.5 GHz), less than half a ``clk_reg`` cycle.

A write of ``STATUS_ERRORS`` clears all four counts, whatever its data.
Counted from the ``clk_reg`` edge that registers the request, the ring
domain takes the request at the third ring edge, decodes the write at the
fourth and clears the counts at the fifth. The clear wins over every
protocol error registered up to the first ring edge after that ``clk_reg``
edge, and errors registered from the second ring edge on are counted after
the clear. The count reads 0 from the seventh ring edge until those later
errors show.

None of the other three counts can see two events in one ring cycle, so
each counts every event.

.. list-table::
   :header-rows: 1

   * - Count
     - Events in one ring cycle
   * - CRC errors
     - one at most, because the receive link checks one flit a cycle
   * - receive FIFO overflows
     - one at most. The ring side adds the steps of the synchronized Gray
       count since its last sample, and the receive PHY clock is slower than
       the ring clock.
   * - replays started
     - one at most. A NAK and a timeout in one cycle start one replay, from
       the NAK's ``ack``.

Each of them is cleared at the fifth edge itself, so the clear wins over an
event that reaches its count at that edge and not over a later one.

Layouts from R21 on count protocol errors as described here. R20 and earlier
count ring cycles in which at least one protocol error is flagged, so errors
that meet in one cycle count once. Their count shows an error one ring cycle
after it is registered, and a clear there wins over the errors registered up
to the fourth ring edge.

Pass-through
------------

The 544-bit bus from ``io_in`` to ``io_out`` passes through exactly three
``clk_ring`` register stages, placed near the west edge, in the channel
between the replay buffer and the receive buffer, and near the east edge. The
stages have no reset and no enable.

Scan
----

Every register is a scan flop after the floorplan. The 24 chains of at most
1,000 flops each stay in one clock domain, so no lockup latch is needed, and
no chain ends on a synchronizer's first stage. Clock gates take ``scan_en`` on
their test enable. The scan ports stand in the RTL with ``scan_out`` tied low
until the chains are stitched.

The scan inputs lie on the west edge and the scan outputs on the east edge,
so each clock domain is cut into bands from south to north, one a chain, and
each band is chained from west to east. The registers behind one clock gate
stay together in a chain, because each step between a gated and a free
branch of the tree needs hold buffers. Each scan input takes the chain whose
first register is nearest to it. A chain ends at its domain's east end, so
the chains of the register port (at the west edge) and of the transmit PHY
(along the north-west FIFO row) end far from their ports, and those paths
are bounded by one ring period in the functional mode.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Wrapper
   * - replay buffer, 5 wide by 2 deep
     - ``fakeram_256x128``
     - 10
     - ``lls_sram_256x128``
   * - receive buffer, 10 wide
     - ``fakeregfile_128x64``
     - 10
     - ``lls_rf_128x64``
   * - PHY FIFOs, 10 wide each
     - ``fakeregfile_64x64``
     - 20
     - ``lls_rf_64x64``
   * - credit pools, one per bank
     - ``fakeregfile_128x64``
     - 4
     - ``lls_rf_128x64``

Each wrapper carries its own simulation model with the Liberty pins. A write
replaces the word (under the write mask, where there is one). A read and a
write of one address in the same cycle return the old word. The register
files' reads are registered: the address is taken at a clock edge and the
data follows that same edge after the macro's clock-to-output delay (218 ps in
the typical view), held until the next read. Logic that uses read data
registers it first. The macros' Liberty views are typical only, so
they are derated by 10%, and every figure that rests on them is an estimate.

Throughput
----------

The link's goal is one flit per PHY cycle in each direction while
acknowledgments return within the replay window. The testbench measures, on
each side, the share of PHY cycles that carry a sequenced flit whose four
slots all carry message data, in permille, over a window after the pipeline
has filled. The goal is at least 995 permille on each side.

A flit leaves every 1.41 ring cycles, and the ring ports move one message a
ring cycle, so the link stays full only while messages average at least 2.84
slots. With 75% line messages a message averages 4 slots, and a flit carries
about one message. The eject credit loop of one VC is 4 ring cycles with one
staging entry, so 8 VCs can supply one message a ring cycle, and 3 VCs with
two entries each 1.5, capped at one.

The assumed PHY and channel latency is 20 ns each way. A link-credit round
trip is then about 40 ns of channel plus about 60 ns of pipeline and FIFO
latency on the two sides. The 128 receive entries cover it at one message a
flit, 128 flits or 128 ns at 1 GHz. The link carries 4/s messages a
nanosecond for messages of s slots on average, so the entries cover a round
trip of 128 s / 4 ns: 91 ns at 46% lines, 101 ns at 54% and 109 ns at 60%.
Below about 54% lines, link credit rather than the PHY bounds the link.

Stage bounds
~~~~~~~~~~~~

With a share p of line messages, a message averages s = 1 + 4p slots and a
full flit carries 4/s messages. At one flit a PHY cycle the link needs 0.709
flits and 2.84/s messages a ring cycle. The table gives what each stage can
carry, from the behaviour described above, against that need at 46%, 54% and
60% lines (s = 2.84, 3.16 and 3.40, which load the eject port 100%, 90% and
83%).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Stage
     - Bound a ring cycle
     - Need at 46%, 54%, 60%
   * - eject port and packer grant
     - 1 message
     - 1.00, 0.90, 0.83 messages
   * - eject credit loop, ring stop with one register each way (4 cycles)
     - NUM_VC x entries / 4 messages: 1.5 at 3 VCs, 1.0 at 4, 2.0 at 8
     - as above
   * - eject credit loop, testbench ring model answering within the cycle
       (2 cycles)
     - 3.0 messages at 3 VCs, 2.0 at 4, 4.0 at 8
     - as above
   * - packer start limit (7 tokens a flit, 5 a start)
     - 1.4 starts a flit, 0.99 messages
     - 1.41, 1.27, 1.18 starts a flit
   * - transmit FIFO and pipe
     - 1 flit while the FIFO has a flit, with at most 8 flits in the FIFO and
       10 in the count and pipe
     - 0.709 flits
   * - unpacker with the double take (Receive path)
     - 0.684, 0.749 and 0.796 flits (964, 1,057 and 1,123 permille)
     - 0.709 flits
   * - receive-buffer write
     - 1 message, 1.41 messages a flit
     - 1.00, 0.90, 0.83 messages
   * - inject port and inject credits, testbench ring model (4 credits a VC
       around a loop of 5 cycles, 7 when registered each way)
     - 1 message, 0.8 messages a VC (0.57 when registered)
     - 1 / NUM_VC of the above a VC
   * - link credits (128 entries)
     - 128 messages in flight
     - 141, 127 and 117 messages over a round trip of 100 ns

The unpacker writes one message a ring cycle. Without the double take a
line-start flit would cost a cycle of its own, and the unpacker would keep up
with 0.709 flits a ring cycle only while p is at least 0.558. With it the
unpacker bound lies below the need only at 46% lines. When the unpacker falls
behind, the receive FIFO fills, the flits that carry link-credit limits to the
transmit side wait in it, and the link-credit round trip outgrows the 128
receive entries in both directions. Link credits count messages, not flits, so
they do not bound the receive FIFO then. At 46% lines 128 messages fill about
91 flits, more than the 64 of the FIFO and the 20 in the channel, and a long
run overflows the FIFO, which replay then recovers.

At 46% the eject port is loaded fully, so a lost cycle is never made up, and
the start limit allows 1.40 starts a flit against the 1.41 needed. Link
credit binds at 46% and nearly at 54%: over the specification's round trip
the link needs 141 and 127 messages in flight against the 128 entries. At
1.41 GHz and 46% the unpacker also falls behind, the receive FIFO fills, and
the remote's limits wait in it, which lengthens the round trip further, so the
transmit figure falls to about 0.7 of the goal. At 54% the transmit figure
stays a few permille below the goal whenever the round trip runs long. A run
of header messages no longer slows the packer: the start limit closes a block
early rather than holding a start back, so header messages leave at 1.4 a
flit, one flit a PHY cycle.

The testbench's ring model takes an eject credit in the half cycle in which it
arrives and returns an inject credit in the half cycle after the injection, so
by default its loops are shorter than those of a registered ring stop. It
limits no stage in either form. The testbench's remote stands for a second
Sombor-LLS: it drains one message a ring cycle and returns each link credit
30 ns after it accepts the message, the far side's half of the 60 ns of
pipeline and FIFO latency, and the limit then waits for its VC's turn in a
header. With the testbench's own transmit and receive latency the round trip
is about 95 ns.

Throughput tests
~~~~~~~~~~~~~~~~

The throughput test repeats the workload at 75% lines with 3 VCs, at 46% with
3 and 4 VCs, and at 54% and 60% with 3, 4 and 8 VCs, each at seeds 1, 2 and 3
and each required to reach 995 permille each way over a 10 us window at its
worst seed. The ring model then holds every
credit for two ring cycles (``+ring_loop_delay=2``), as a ring stop with one
register each way does, so that the eject credit loop is the 4 cycles that
the VC counts are sized for. With the figures, each run prints STALL lines that
count, over the window, where each stage stalled. At the ports these are ring
cycles with a message but no eject credit, PHY cycles without a flit or with a
control flit, part-filled flits and those closed by the start limit, the
remote's flits left part-filled for want of link credit or start tokens, and
cycles in which the ring model holds back an inject credit. Counters bound
into the design for this test charge each ring cycle to one cause at the
packer (a grant, or no message, no link credit, slot queue full or start
limit) and to one state of the unpacker (a message, a flit that ends none,
idle), and add the receive FIFO's blocked cycles and mean fill.

The workload also checks the unpacker's rate directly. For 1500 ns the remote
starts lines only in slots 1 and 3, so it repeats three flits that end 1, 2
and 1 messages. The unpacker takes them in 4 ring cycles, against 4.23 ring
cycles for three PHY cycles, so the receive side must carry at least 995
permille of full flits.

Size
----

``NUM_VC`` is 4. The first synthesis of the whole design at each setting
from 3 to 8 gave 90,000 to 94,500 cells before scan, clock trees and repair,
far above the 80,000 placed cells aimed at, and fewest registers at 4 (the
runs record of the trial synthesis gives the table). The VC count moves the
size little, because each VC costs a 576-bit staging entry while fewer VCs
need the second eject entry of each VC. Four VCs therefore come nearest the
aim with no function cut. After the receive pipeline was cut down, synthesis
gave 70,700 cells (19,900 registers). With clock gates on the registers
that share an enable (release 1.3), the RTL of R22 gives about 67,900 cells
(20,437 registers); scan, the clock trees, hold and setup repair, the port
buffers and the spare cells bring the routed design to about 90,700 cells
without fill and taps.

Floorplan
---------

The floorplan follows the data flow. Figures are from the core's lower-left
corner.

- The core is 340.2 um by 195.5 um inside a 1.08 um margin, so the die is
  342.4 um by 197.6 um (67,660 um2). Its size is the smallest at which every
  band below fits; the standard cells then fill about 54% of the core.
- The ring ports stand on the south edge: eject and pool updates west of the
  middle, inject east of it, and the credit returns just west of the credit
  pools. ``clk_ring`` and ``clk_scan`` stand at the middle of the south edge.
- The PHY ports stand on the north edge, transmit in the west half and
  receive in the east half, each over its FIFO row of ten register files;
  each PHY clock stands over the middle of its FIFO row.
- The pass-through enters on the west edge and leaves on the east edge,
  between the heights of the middle macro band; its three stages are placed
  by script near the west edge, in the 30 um channel between the replay
  buffer and the receive buffer, and near the east edge.
- The middle band, 50 um above the south edge, holds the replay buffer (ten
  256x128 memories in five facing pairs) from 24 um in, then the stage-2
  channel, then the receive buffer (ten 128x64 register files in two rows
  of five facing pairs). The 50 um south band below them keeps every row
  taller than 14 um, below which rows get no taps, and holds the packer, the
  eject port and the receive-side logic near their ports.
- The four credit-pool banks stand in the south-east corner, east of the
  receive buffer, so that the inject port below the buffer reaches the south
  edge without passing between macros; no pin stands below them.
- Every macro is in R0 or MY with its pins facing its logic, with 6 um pin
  channels between facing pairs, blocked to standard cells.
- Signals use M2 to M7; clock nets use M5 and above for their trunks.
- Every pin stands where release 1.2 placed it (pin map): the layout places
  each pin at its released position rather than letting the pin placer
  choose again.
- Spare cells, about 1% of standard-cell area, stand in clusters along the
  data flow, so that a later change of function can be made in the metal
  layers alone. Each cluster holds four inverters, four buffers, four
  two-input NANDs, four two-input NORs, two AOI21 and two OAI21 gates, four
  AO22 gates (with a spare inverter on the select, each is a 2:1
  multiplexer, which the kit lacks as a cell) and four flops without scan,
  with all inputs tied low by the cluster's own tie cell and all outputs
  open. The clusters are made after global placement by a script that
  finds each region by the names of its placed registers: the packer, the
  transmit link and the replay buffer's read registers, the PHY transmit
  and receive edges with their FIFOs, the receive link, the unpacker, the
  receive buffer, the eject port, the credit pools, the pass-through stages
  and the register port. A region gets about one cluster for each 500 of
  its registers, at least one, each in the middle of an equal share of them
  along the region's longer side. No spare joins a scan chain or a clock
  tree, and repair leaves the spare gates as they are. The spare cell table
  gives each cluster's cells and location in the layout of record.

Power grid
----------

VDD and VSS run on M1 and M2 rails, M5 and M6 straps every 5.4 um, M7 straps
every 10.8 um, and M8 and M9 straps every 25 um. The block's supply pins are
its M9 straps. The macros' M4 supply bars are joined by M5 straps of their
own to the M6 straps. The cut pitch of the vias above M6 is set to the
design rules' spacing.

The static IR drop is judged with the package's bumps assumed every 50 um in
each direction for each rail, each a 16 um pad over an M9 strap of its rail.
That is an assumption for the package owner to confirm (integration notes).

Clock trees
-----------

Each clock has its own tree from its port; the clock muxes of the shift mode
are built by hand ahead of the trees and kept as built. The memory clock pins
are held off the tree while it is built and are then each driven from a copy
of the leaf buffer of the nearest register of their clock, so that they take
the latency of the registers around them. The planned clock schedule (the
clock schedule document) then moves the memory groups and the credit-pool
loop registers by their planned offsets, and the constraints are read again
against the built tree before setup and hold repair.

The ring clock's tree is built with a bound on skew, since the tree
builder otherwise spends skew on timing, and the gates that synthesis adds
widened it past the target. The trees are built of SLVT buffers, and their
leaf buffers are then swapped to LVT, which halves the trees' leakage at the
slow corner. A tree wholly of LVT buffers is too slow for the ring clock's
insertion target.

Targets: insertion delay at most 380 ps and skew at most 60 ps among the
unscheduled registers of each clock at the slow corner; each scheduled group
within 150 ps of its clock's mean and achieved within 30 ps of plan;
hold buffers under 7% of standard-cell area at the fast corner; SLVT cells at
most 32%.

Leakage recovery
----------------

After routing and its hold repair, a scripted stage swaps cells to a
threshold voltage of lower leakage: SLVT to LVT, then LVT to RVT. The kit's
three flavours of a cell share footprint and pin shapes, so no cell moves
and no wire changes, and the sign-off's frozen check holds the routed
layout before the stage against the final one. The stage never swaps a
clock-network cell of either mode (tree buffers and inverters, clock gates,
clock muxes and the schedule's delay cells), so the trees keep their
insertion, skew and schedule. Spare cells are RVT from the start, the
lowest leakage for cells that carry no signal, and stay so. Flops may be
swapped where their timing allows.

A cell is swapped only where every path through it keeps a required setup
slack at the slow corner, in the functional and shift modes of the 1.5 GHz
grade and in the functional mode of the 1.41 GHz grade, timed on the routed
parasitics by the layout's own timing. The required slack is the sign-off's
worst slack of R19 at that grade, less an allowance of 1 ps, plus a guard
band for the gap between the layout's timing and the sign-off's:

.. list-table::
   :header-rows: 1

   * - Grade
     - R19 sign-off setup slack
     - Allowance
     - Guard band
     - Required slack
   * - 1.5 GHz, both modes
     - +18.9 ps
     - 1 ps
     - 14 ps
     - 32 ps
   * - 1.41 GHz, functional
     - +60.6 ps
     - 1 ps
     - 14 ps
     - 74 ps

The guard band covers the largest amount by which the layout's timing has
read an endpoint above the sign-off. On R19 at the slow corner of the
1.5 GHz functional mode, over the 12,582 endpoints whose sign-off slack is
under 200 ps, the layout reads 7.6 ps below the sign-off at the median and
at most 13.4 ps above it (a write-data pin of a receive buffer memory; at
most 3.3 ps among the endpoints under 60 ps). The 1.41 GHz functional mode
gives the same bound, and the shift mode has no endpoint under 200 ps. On
R18 the layout's worst path read 7.7 ps above the sign-off's (+23.1 against
+15.4 ps at 1.41 GHz). A swap also must not break a slew, capacitance or
fanout limit that was met before it, and it adds no cell.

Target: standard-cell leakage at the slow corner at most 0.610 mW.

Verification plan
-----------------

The self-checking testbench, written from this specification and the
interface description, runs twelve runs under a watchdog each:

- ``workload``: the sustained workload, 75% line messages over every VC with
  acknowledgments inside the replay window; it prints the transmit and
  receive flit figures and gives the activity for power.
- ``retries``: corrupted flits, lost sequenced and control flits, NAK and
  timeout, with recovery checked by the scoreboard.
- ``resets`` and ``reset_sweep``: each reset alone in mid-traffic at its
  minimum length, and all together, in rounds from three random starts, with
  an access in the first cycle after each reset ends, and a sweep of the
  reset over each cycle of a transfer between clocks.
- ``registers``: every register, and a remote that ignores the message
  start rate until the receive FIFO overflows, seen in the error counts.
  It ends with the protocol error cases of Error counts: each cause alone,
  every pair that can meet, the eight at once, saturation, and a clear with
  errors at the first and the second ring edge.
- ``pools``: a credit-pool update and a return of one agent racing at each
  offset, saturation, many agents of every bank pending over many groups of
  eight words while the return credits are held, and one bank serving every
  agent. Every run checks each bank's return order against the agents that
  were certainly pending.
- ``vc_hold``: one VC's link credits held at a limit, so that every bit of
  the limit is compared.
- ``stale_credit``: ``link_enable`` cleared and set again within a round
  trip in mid-traffic, and the first limit after the re-initialization.
- ``header_replay``: header-only flits replayed back to back. It ends with
  the header-only rate: with link credit returned at once, header-only
  messages offered on every VC must reach 0.99 of the start limit's bound
  (1.4 starts a flit at one flit a PHY cycle, 0.993 messages a ring cycle at
  1.41 GHz and 0.932 at 1.5 GHz), and one VC alone 0.99 of its eject credit
  loop's rate, with the ring model answering within the cycle and registered
  each way. ``make header-rate`` runs the same phases at 3, 4 and 8 VCs.
- ``link_restart``: the link leaving run and starting again, every flit of
  the old session dropped.
- ``tx_stop``: ``clk_phy_tx`` stopped for longer than ``REPLAY_TIMEOUT`` in
  mid-traffic, during a replay, with the transmit FIFO at its limit (limits
  8 and 6) and from an idle link with messages offered after the stop
  (limits 8 and 6). The flits that leave after the restart give the FIFO's
  content, the replay that follows it, and its stale and live fields.
- ``rx_stop``: ``clk_phy_rx`` stopped in mid-traffic with a flit lost at the
  remote, during a replay, and with the transmit FIFO at its limit while pool
  updates fill the window to 511 flits across both rows of the replay
  buffer. The remote compares every duplicate with the copy that it
  accepted.

The design review table names the run that covers each finding.

A project test repeats the workload with three VCs and near the ring port's
limit of 2.84 slots a message. Unit tests cover the CRC, the synchronizers,
the FIFO and the memory wrappers; a four-state simulation checks that no
control output is unknown after reset; a scan shift simulation checks every
chain of the final netlist; an equivalence proof compares the final netlist
with the RTL. Mutants and coverage run through the sign-off command.

RTL freeze
----------

The RTL is frozen at the commit that the README names. From then on an RTL
change needs a reason from a report, a review or a failing test, written in
its commit message, and the failing test comes first. A change of function
to a released layout is an ECO: a patch in ``eco/`` that the build applies to
a copy of ``rtl/``, a scripted stage on the released routed database, and a
sign-off configuration of its own with the same limits. A release that
builds a new layout takes the change into ``rtl/`` itself.
