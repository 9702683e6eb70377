Clock schedule
==============

The memory clock pins and the registers of the credit-pool read-modify-write
loop are clocked on purpose away from the rest of their clock. Each scheduled
group has a planned offset from its clock's mean arrival at the unscheduled
registers, and every other register is unscheduled. The layout script that
applies the schedule after the clock tree and the checks of the routed design
both read the table below, so a change of schedule is made here only.

Derivation
----------

The offsets come from the placed design with ideal clocks and from the
routed runs. For each group, the worst setup slack at the slow corner is
found on the paths that end at its members and on the paths that start at
them, leaving out paths inside the group and paths between clocks, whose
bound ignores clock latency. Clocking a group earlier by an offset takes it
from the slack in, adds it to the slack out, and adds it to the hold margin
of the group's inputs. You can repeat the slack figures with
``scripts/schedule_slack.tcl`` on the placed DEF.

The memory inputs need about 50 ps of hold at every corner, and on the 6,200
memory input pins that hold is the largest use of hold buffers. The wish for
each memory group is therefore 50 ps early, limited so that at least 40 ps of
its slack in remains for the tree and the routing. The schedule is derived at
the 1.5 GHz grade, whose paths are all tighter than at 1.41 GHz. There the
credit banks have 68 ps in at placement, but the routed R19a read 31.7 ps
into them with the banks 30 ps early, so they are planned 20 ps early (at
1.41 GHz they had 75 ps and were planned 30 ps early).

Each memory group is clocked by a branch of its own. The memory clock pins are
taken off the net before the tree is built, and after it a head buffer beside
the tree's root buffer, on the clock's root net, starts a chain of repeaters
(at most 90 um apart) to the group. There, one driver for each row of
memories feeds one leaf buffer at each memory. No register net of the tree
carries a memory load, so the tree keeps its skew. Delay buffers ahead of
the drivers bring a branch that is early to its target. A branch cannot be
made faster than its chain, so the earliest offset that it reaches bounds
the plan:

- The ring clock's root is at the middle of the south edge. The credit banks
  (155 um away) are reached 30 ps early and the replay buffer (140 um) 1 to
  23 ps early in the routed runs, so it is planned 10 ps early. The receive
  buffer (168 um, two rows) and the two FIFO rows on the north edge (237 um)
  are reached at the mean, so they are planned at 0.
- The PHY trees are shallow, and their root buffers already see the clock at
  60 ps (transmit) of a 145 ps mean. A branch that drives ten 25 fF memory
  pins along a 100 um row arrives 18 to 26 ps after the mean on the receive
  side and 20 to 43 ps after it on the transmit side, so the two PHY sides
  of the FIFOs are planned 20 and 30 ps late. Their slack in and out exceeds
  300 ps.

With these offsets the hold buffers take 3.35% of standard-cell area in the
layout of record (run R19, flow of commit ``79b0bac``; 3.16% in R18), against
the 7% budget, because the kit's hold buffers (``HB1xp67`` to ``HB4xp67``)
are allowed for hold repair. The credit-pool loop registers time against
their own banks and against the update path in both directions with 45 ps
in and 68 ps out at placement at 1.5 GHz, so they stay on the tree as built
(offset 0), and
a leaf net of theirs is moved only where its pins miss the plan by more than
20 ps.

Earlier runs hung memory pins from register-tree nets (runs R5 to R8): the
loads delayed every register below those nets and took the ring clock's skew
to between 76 and 127 ps. The clock correlation table (``make
clock-correlation``) shows that the routed tree follows the tree step's
estimate to within 6.5 ps (standard deviation), so the skew came from those
loads, not from routing.

In R19 every group lies within 14.6, 11.3 and 16.1 ps of its plan at the
slow, typical and fast corners, against 30 ps, and ``clk_ring`` has 50.2 ps
of skew among its unscheduled registers at the slow corner (R18: 14.0, 17.8,
19.7 and 51.0 ps). The measured results give each group at each corner,
generated from that run.

Groups
------

Members are instance patterns, separated by spaces. A two-clock register file
belongs to one group for each of its clocks, and only the clock pin that the
group's clock reaches is moved. A negative offset clocks the group earlier than
the mean. The slack columns give the worst setup slack at the slow corner of
the paths into and out of the group (in / out), before the offset and with it.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Members
     - Offset (ps)
     - Slack before (ps)
     - Slack after (ps)
   * - replay
     - ``clk_ring``
     - ``u_tx_link.u_replay.u_ram_r*_c*.u_macro``
     - -10
     - 74 / 176
     - 64 / 186
   * - rx_buffer
     - ``clk_ring``
     - ``u_rx_buffer.u_mem_c*.u_macro``
     - 0
     - 65 / 333
     - 65 / 333
   * - tx_fifo_write
     - ``clk_ring``
     - ``u_tx_fifo.u_mem_c*.u_macro``
     - 0
     - 130 / none
     - 130 / none
   * - tx_fifo_read
     - ``clk_phy_tx``
     - ``u_tx_fifo.u_mem_c*.u_macro``
     - 30
     - 326 / 683
     - 356 / 653
   * - rx_fifo_write
     - ``clk_phy_rx``
     - ``u_rx_fifo.u_mem_c*.u_macro``
     - 20
     - 400 / none
     - 420 / none
   * - rx_fifo_read
     - ``clk_ring``
     - ``u_rx_fifo.u_mem_c*.u_macro``
     - 0
     - 94 / 325
     - 94 / 325
   * - credit_banks
     - ``clk_ring``
     - ``u_credit_pool.u_bank_*.u_macro``
     - -20
     - 68 / 303
     - 48 / 323
   * - credit_loop
     - ``clk_ring``
     - ``u_credit_pool.s1_* u_credit_pool.s2_* u_credit_pool.wr_*``
     - 0
     - 45 / 68
     - 45 / 68
