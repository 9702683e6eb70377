Sombor-LLS interface
====================

This page gives what you see at the ports and registers of ``sombor_lls``.
Flit layout, link protocol and pipelines are in the specification. ``NUM_VC``
is the block's sizing parameter (3 to 8). Every port's direction is seen from
the block.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Function
   * - ``clk_ring``
     - 1
     - in
     -
     - south
     - ring clock, 0.709 ns
   * - ``clk_phy_tx``
     - 1
     - in
     -
     - north
     - PHY transmit clock, 1.0 ns
   * - ``clk_phy_rx``
     - 1
     - in
     -
     - north
     - PHY receive clock, recovered
   * - ``clk_reg``
     - 1
     - in
     -
     - west
     - register clock, 10 ns
   * - ``clk_scan``
     - 1
     - in
     -
     - south
     - scan clock, 10 ns, used while ``scan_mode`` is 1
   * - ``rst_ring_n``
     - 1
     - in
     - async
     - south
     - ring-domain reset, active low
   * - ``rst_phy_tx_n``
     - 1
     - in
     - async
     - north
     - transmit PHY reset, active low
   * - ``rst_phy_rx_n``
     - 1
     - in
     - async
     - north
     - receive PHY reset, active low
   * - ``rst_reg_n``
     - 1
     - in
     - async
     - west
     - register-port reset, active low
   * - ``phy_tx_valid``
     - 1
     - out
     - ``clk_phy_tx``
     - north
     - a flit is on ``phy_tx_flit`` in this cycle
   * - ``phy_tx_flit``
     - 640
     - out
     - ``clk_phy_tx``
     - north
     - transmitted flit
   * - ``phy_rx_valid``
     - 1
     - in
     - ``clk_phy_rx``
     - north
     - a flit is on ``phy_rx_flit`` in this cycle
   * - ``phy_rx_flit``
     - 640
     - in
     - ``clk_phy_rx``
     - north
     - received flit
   * - ``ring_ej_valid``
     - 1
     - in
     - ``clk_ring``
     - south
     - an ejected message is on ``ring_ej_vc`` and ``ring_ej_msg``
   * - ``ring_ej_vc``
     - 4
     - in
     - ``clk_ring``
     - south
     - its VC
   * - ``ring_ej_msg``
     - 576
     - in
     - ``clk_ring``
     - south
     - the message
   * - ``ring_ej_credit``
     - ``NUM_VC``
     - out
     - ``clk_ring``
     - south
     - one eject credit returned for each bit set
   * - ``ring_inj_valid``
     - 1
     - out
     - ``clk_ring``
     - south
     - an injected message is on ``ring_inj_vc`` and ``ring_inj_msg``
   * - ``ring_inj_vc``
     - 4
     - out
     - ``clk_ring``
     - south
     - its VC
   * - ``ring_inj_msg``
     - 576
     - out
     - ``clk_ring``
     - south
     - the message
   * - ``ring_inj_credit``
     - ``NUM_VC``
     - in
     - ``clk_ring``
     - south
     - one inject credit given for each bit set
   * - ``ring_crd_valid``
     - 1
     - out
     - ``clk_ring``
     - south
     - a credit return is on ``ring_crd_agent`` and ``ring_crd_count``
   * - ``ring_crd_agent``
     - 9
     - out
     - ``clk_ring``
     - south
     - the agent whose credits are returned
   * - ``ring_crd_count``
     - 64
     - out
     - ``clk_ring``
     - south
     - credits returned, VC v in bits 8v+7:8v
   * - ``ring_crd_credit``
     - 1
     - in
     - ``clk_ring``
     - south
     - one credit-return credit given
   * - ``ring_upd_valid``
     - 1
     - in
     - ``clk_ring``
     - south
     - a credit-pool update for the remote socket is on ``ring_upd_*``
   * - ``ring_upd_agent``
     - 9
     - in
     - ``clk_ring``
     - south
     - remote agent
   * - ``ring_upd_vc``
     - 4
     - in
     - ``clk_ring``
     - south
     - VC (bit 3 is 0)
   * - ``ring_upd_count``
     - 8
     - in
     - ``clk_ring``
     - south
     - credits freed
   * - ``ring_upd_credit``
     - 1
     - out
     - ``clk_ring``
     - south
     - one pool-update credit returned
   * - ``io_in``
     - 544
     - in
     - ``clk_ring``
     - west
     - pass-through bus in
   * - ``io_out``
     - 544
     - out
     - ``clk_ring``
     - east
     - pass-through bus out, three ``clk_ring`` cycles later
   * - ``reg_req``
     - 1
     - in
     - ``clk_reg``
     - west
     - register request, held until ``reg_ack`` rises
   * - ``reg_write``
     - 1
     - in
     - ``clk_reg``
     - west
     - 1 for a write
   * - ``reg_addr``
     - 16
     - in
     - ``clk_reg``
     - west
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - 32
     - in
     - ``clk_reg``
     - west
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``clk_reg``
     - west
     - request done, held until ``reg_req`` falls
   * - ``reg_rdata``
     - 32
     - out
     - ``clk_reg``
     - west
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_mode``
     - 1
     - in
     - static
     - west
     - 1 selects ``clk_scan`` for every register
   * - ``scan_en``
     - 1
     - in
     - ``clk_scan``
     - west
     - 1 shifts the chains
   * - ``scan_in``
     - 24
     - in
     - ``clk_scan``
     - west
     - chain inputs
   * - ``scan_out``
     - 24
     - out
     - ``clk_scan``
     - east
     - chain outputs

Ring ports
----------

Each ring interface moves one transfer a ``clk_ring`` cycle, when its valid
is 1. The sender needs a credit for each transfer. Credits are one-cycle
pulses, and several may arrive on consecutive cycles. After ``rst_ring_n`` has
ended, the block returns its initial credits: one eject credit on each VC (two
at ``NUM_VC`` below 4), and eight pool-update credits. The ring stop gives
its own initial inject and credit-return credits after the same reset, and
must clear its counts for these ports on ``rst_ring_n`` (see the
specification, Resets).

The block returns an eject credit when the message leaves its staging entry
for a flit, and a pool-update credit when the update is placed in a flit. It
injects one message a cycle at most, on a VC for which it holds a credit, and
sends a credit return only while it holds a credit-return credit.

Messages of one VC are injected in the order in which the remote socket
ejected them. Messages of different VCs have no order. A credit return
carries every credit that has collected for the agent since its last return.
The agents of one bank (``agent[1:0]``) with credit to return are served in
round-robin order of ``agent[8:2]``, ascending from the last agent returned,
so that no agent of the bank is returned twice while another one waits.

PHY ports
---------

A flit moves on each ``clk_phy_tx`` or ``clk_phy_rx`` cycle whose valid is 1.
There is no back pressure in either direction. The block drives
``phy_tx_valid`` in every cycle in which its transmit FIFO holds a flit, and
writes control flits when it has nothing else to send, so that acknowledgments
and credits keep flowing on an idle link.

Either PHY clock may stop for any time, longer than ``REPLAY_TIMEOUT`` too,
and start again without a reset, except during a reset that it must run
through (specification, Resets). The link stays in run, and no message is
lost, duplicated or reordered. While ``clk_phy_tx`` is stopped, the ring side
keeps at most ``TX_FIFO_LIMIT`` flits in the transmit FIFO, or up to three more
when the clock stops in the middle of a stream, besides the head flit that
was fetched for the PHY before the stop. The flits in the FIFO leave first
when the clock starts again, with the ``ack`` and credit fields of the
time they were written. A replay of the unacknowledged flits, started by the
replay timer during the stop, follows them. While ``clk_phy_rx`` is stopped,
no acknowledgment or link-credit limit arrives. The block sends new flits
while its link credits and the window of 511 flits allow, and replays the
window each time ``REPLAY_TIMEOUT`` passes. Each replay is counted in
``STATUS_ERRORS``, and the specification (Stopped PHY clocks) gives the
details.

Register port
-------------

The port uses a four-phase handshake on ``clk_reg``. You raise ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and hold them until
``reg_ack`` rises. For a read, ``reg_rdata`` is valid while ``reg_ack`` is 1.
You then lower ``reg_req``, and the block lowers ``reg_ack``. A new request
may start once ``reg_ack`` is 0. The specification (Register port) gives the
``clk_reg`` edges at which a request is registered and ``reg_ack`` rises and
falls.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ``ID``
     - RO
     - 0x534C_4C53
     - block identifier
   * - 0x0004
     - ``CONFIG``
     - RO
     - ``NUM_VC``
     - bits 3:0 give ``NUM_VC``
   * - 0x0008
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 ``link_enable``: 0 holds the link in initialization and sends
       no flit
   * - 0x000C
     - ``TX_FIFO_LIMIT``
     - RW
     - 0x8
     - bits 3:0, flits the ring side keeps in the transmit FIFO (1 to 8)
   * - 0x0010
     - ``REPLAY_TIMEOUT``
     - RW
     - 0x400
     - bits 15:0, ring cycles without progress before a replay (1 to 65535).
       A write applies from the replay timer's next reload
   * - 0x0014
     - ``STATUS``
     - RO
     -
     - bit 0 link in run, bit 1 replay running, bit 2 receive buffer empty
   * - 0x0018
     - ``STATUS_ERRORS``
     - RO, write clears
     - 0x0
     - saturating counts: bits 7:0 CRC errors, 15:8 protocol errors, 23:16
       receive FIFO overflows, 31:24 replays started
   * - 0x0020 + 4v
     - ``RX_REGION_SIZE`` of VC v
     - RW
     - 128 / ``NUM_VC``
     - bits 7:0, receive entries of VC v

Addresses without a register read as 0, and writes to them are ignored.
Bits outside those that the table gives read as 0. Only ``CONTROL``,
``TX_FIFO_LIMIT``, ``REPLAY_TIMEOUT`` and ``RX_REGION_SIZE`` take written
bits, all within bits 15:0, so ``reg_wdata`` bits 31:16 are never used.
``ID``, ``CONFIG`` and ``STATUS`` ignore writes, and a write to
``STATUS_ERRORS`` clears it whatever its data. Each register takes only the
bits that the table gives. A write to ``TX_FIFO_LIMIT`` is ignored when its
bits 3:0 lie outside 1 to 8, and a write to ``REPLAY_TIMEOUT`` when its bits
15:0 are 0. A write to ``RX_REGION_SIZE`` is ignored unless ``link_enable`` is 0
and the receive buffer is empty, or if it would make the sizes add up to more
than 128 or a size 0. Writing ``STATUS_ERRORS`` with any value clears all four
counts.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - update and return on one agent, any spacing
     - both take effect; no credit is lost or returned twice. Whether the
       return carries the update's count depends on which reaches the read
       first, and the order is free
   * - two updates to one agent in consecutive flits
     - both are added, with saturation at 255 a counter
   * - two updates in one flit to one bank
     - the second is dropped and counted as a protocol error
   * - replay against new flits
     - no new sequenced flit is built while a replay runs; messages wait in
       their staging entries
   * - NAK while a replay runs
     - the replay restarts from the NAK's ``ack``
   * - eject on a VC with no free entry, or a VC at or above ``NUM_VC``
     - the message is dropped and counted as a protocol error
   * - pool update with the queue full
     - the update is dropped and counted as a protocol error
   * - transmit FIFO at its limit
     - the ring side waits; the PHY side reads one flit a cycle while it is
       not empty
   * - receive FIFO full
     - the flit is dropped and counted; replay recovers it
   * - receive FIFO empty
     - the unpacker waits
   * - receive region of a VC full
     - cannot happen while the remote keeps to its credits; a message beyond
       them is dropped and counted as a protocol error
   * - register access during ``rst_ring_n``
     - not acknowledged until the ring domain has left reset, then served
   * - register access during ``rst_reg_n``
     - ``reg_ack`` stays 0; a request that had reached the ring domain may
       or may not take effect, and the order is free
   * - several protocol errors in one ring cycle
     - each is counted, up to 8 in a cycle, with saturation at 255
       (specification, Error counts); layouts up to R20 count the cycle once
   * - register write of ``STATUS_ERRORS`` in the cycle of a count
     - the clear wins, as the specification's Error counts section gives
       for the protocol count
   * - access in the first cycle after a reset ends (as the specification,
       Resets, defines the end for each port)
     - served normally; an eject or update needs a credit that the block
       returns after the reset, so the first transfer follows the first
       credit
