Integration notes
=================

Sombor-LLS is placed four times on the die, once for each socket link. Each
copy abuts its ring stop on the south edge and its PHY on the north edge, and
the neighbouring I/O stack's bus passes through it from west to east. This
page lists what you must provide around the block and what the block assumes.

Ring stop
---------

The ring stop must register every ``ring_*`` signal on its side, because the
block registers them on its own side and the 285 ps budget each way assumes
one register at each end.

The ring stop must take ``rst_ring_n`` from the same source as the block and
clear, for this block's ports, its eject and credit-return credit counts, its
inject credits given out and any transfer in flight. After the reset each side
returns its initial credits as pulses. The block returns one eject credit a VC
(two at ``NUM_VC`` below 4) and eight pool-update credits. A ring stop that
keeps its counts across a reset of the block alone ends with one credit too
many on an eject VC, which loses a message, or with inject credits that are
never returned, which hangs injection.

The ring stop must send a pool update on ``ring_upd_*`` for every buffer that
an agent of this socket frees on behalf of the remote socket's agents. The
block carries it in a flit header to the remote block, which returns it on its
own ``ring_crd_*`` port.

PHY
---

The PHY drives ``phy_rx_valid`` and ``phy_rx_flit`` on the recovered
``clk_phy_rx`` and takes ``phy_tx_valid`` and ``phy_tx_flit`` on
``clk_phy_tx``. The block cannot stall the PHY. A received flit that finds the
receive FIFO full is dropped and recovered by replay, which the block's own
flow control makes a fault case only.

The link-credit sizing assumes 20 ns of PHY and channel latency in each
direction. A longer channel lowers throughput once the credit round trip
exceeds the 128 receive entries, and the replay timeout (``REPLAY_TIMEOUT``)
must exceed the acknowledgment round trip.

Power
-----

The block's grid runs to M9, with supply pins on M9. Static IR drop is judged
with the die's supply landing on the block at bump sites every 50 um in each
direction for each rail, each a 16 um pad over an M9 strap of its rail:
VDD bumps on the VDD straps at x = 9.68 um + 50k, VSS bumps on the VSS
straps at x = 31.08 um + 50k, both at y = 25 um + 50k from the die's
lower-left corner. This is an assumption for the package owner to confirm.
Each rail has a 2 um M9 strap every 12.5 um. The memories' power in that
analysis is the specification's figure (3 mW for a 256x128 memory, 1.5 mW
for a register file). The block's own drop is stated with the sign-off
figures in the README.

Hand-off views
--------------

``make handoff`` writes the GDS, the abstract LEF, Liberty timing models for
the slow and fast corners (each written in a session of its own), the final
netlist, SPEF, the flow's final SDC and the SDC of each mode into
``build/handoff/``.
