Error counts
============

``STATUS_ERRORS`` holds four saturating 8-bit counts: CRC errors, protocol
errors, receive FIFO overflows and replays started. A protocol error is a
message, pool update, acknowledgment or flit that the block drops because its
sender broke the protocol. Each count runs in the ring clock domain.

Protocol error sources
----------------------

Six units flag protocol errors. The eject port and the packer register each
of their two causes in a register of its own (``protocol_error`` for the
eject, ``protocol_error_update`` for the pool update), and each of the other
units flags one error at most in a ring cycle from one register. The top
collects the eight error bits. In the table, s is the ring edge at which the
eject port takes the ring port's inputs, and r is the edge at which the
receive FIFO's read register takes a flit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cause
     - Error registered at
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
   * - replay (transmit link)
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
     - slot rules broken (a data slot where none is due, a header or empty
       slot where data is due, a header after an empty slot)
     - one edge after the unpacker takes the flit, r + 3 when the queue is
       empty
   * - receive buffer
     - message for a full region, or for a VC at or above ``NUM_VC``
     - two edges after the unpacker writes the message, r + 4 for a flit's
       first message when the queue is empty

The receive link's two causes never meet. Both belong to the one flit in its
second check stage, and a flit with a reserved type or slot code is discarded
before the bank check, which applies only to an accepted flit.

Every other pair of causes can meet in one ring cycle. The eject port's two
causes meet when one ring port cycle carries both, and so do the packer's.
The eject port and the packer meet on the ring port's inputs of two
consecutive cycles. The ring port's errors can be placed in any cycle, so each
meets each receive error. The receive errors of one flit fall on different
edges, except an ``ack`` outside the window and the flit's first message to a
full region, which meet at r + 4. Receive errors of different flits meet when
the read register takes the flits as many ring cycles apart as their edges in
the table differ. Flits of consecutive PHY cycles are taken one or two ring
cycles apart, depending on the phase of the two clocks, so every such pair
can meet.

At most eight protocol errors can be flagged in one ring cycle: both causes
of the eject port and of the packer, and one each from the replay, the
receive link, the unpacker and the receive buffer. The receive errors come
from three flits. The read register takes flits of consecutive PHY cycles in
consecutive ring cycles only while two PHY cycles last less than three ring
cycles, which holds at 1.41 GHz and not at 1.5 GHz. The eight errors still meet
at both grades when the flits are taken at r, r + 1 and r + 3. The first
flit writes a message that fits and then one to a full region, so the
unpacker holds the second flit a cycle longer. The second flit breaks the
slot rules and carries an ``ack`` outside the window, and the third has a
reserved type or two updates in one bank. All four receive errors are then
registered at r + 5.

Count rule
----------

The protocol count adds the number of protocol errors flagged in a ring cycle,
and saturates at 255. The error bits come from units far apart and far from
the register block, so the sum is pipelined. An error that its unit registers
at ring edge e passes these stages:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - e
     - the unit's error register
   * - e + 1
     - two sums of three bits (eject port, packer, receive link and receive
       buffer) and a sum of the replay's and the unpacker's bits, each near
       its units
   * - e + 2
     - copies of the three sums beside the running total
   * - e + 3
     - the sum of the cycle
   * - e + 4
     - the running total's low nibble, and the carry out of it
   * - e + 5
     - the high nibble with the carry, and the total saturated at 255
   * - e + 6
     - ``STATUS_ERRORS`` bits 15:8

So the count shows an error six ring cycles after its unit flags it, 4.3 ns
at 1.41 GHz and 4.0 ns at 1.5 GHz. That is less than half a ``clk_reg``
cycle, and a register access takes 7 to 8.

A write of ``STATUS_ERRORS`` clears all four counts. Counted from the
``clk_reg`` edge that registers the request, the ring domain takes the
request at the third ring edge, registers the write decode at the fourth and
clears the running total and its carry and saturation flag at the fifth. The
stages ahead of the total are not cleared. The errors registered at the
first ring edge reach the total at the fifth, so the clear wins over them
and over every earlier error. The errors registered at the second edge are
still in the pipeline and join the cleared total at the sixth. The register
reads 0 from the seventh edge, two cycles after the total is cleared.

In short, a write of ``STATUS_ERRORS`` wins over every protocol error
registered up to the first ring edge after the ``clk_reg`` edge that
registers the request, and errors registered from the second ring edge on
are counted after the clear.

The released design counts an error at the edge after it is registered and
clears the count itself at the fifth edge, so there the clear wins over the
errors registered up to the fourth edge.

The stages ahead of the total and the two copies after it have no reset.
The units' error registers and the total are cleared by the ring reset, so
every stage holds zero within four ring cycles of the reset, far less than
its minimum length.

The other counts
----------------

None of the other three counts can lose an event to another in the same
cycle.

.. list-table::
   :header-rows: 1

   * - Count
     - Events in one ring cycle
   * - CRC errors
     - one at most, since the receive link checks one flit a cycle in its
       second check stage
   * - receive FIFO overflows
     - the PHY receive domain counts overflows in a 2-bit Gray code, and the
       ring side adds the number of steps since its last sample, up to three.
       The receive PHY clock is slower than the ring clock, so one step at
       most arrives in a ring cycle.
   * - replays started
     - one at most. A NAK and a timeout in the same cycle start one replay,
       from the NAK's ``ack``, and it is counted once.

So each of these counts adds every event. Each saturates at 255 and is
cleared by the same write, which wins over an event in its cycle.
