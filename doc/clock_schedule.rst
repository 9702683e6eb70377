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

The offsets come from the placed design with ideal clocks. For each group,
the worst setup slack at the slow corner is found on the paths that end at
its members and on the paths that start at them, leaving out paths inside the
group and paths between clocks, whose bound ignores clock latency. Clocking a
group earlier by an offset takes it from the slack in and adds it to the slack
out, and adds it to the hold margin of the group's inputs.

Every path already has setup slack at placement, so the schedule is set for
hold. The memories' inputs need about 50 ps of hold at every corner, and on
the 6,200 memory input pins that hold is the largest use of hold buffers. A
memory group is therefore clocked early by 60 ps, the hold time plus the hold
uncertainty, or by less where that would leave under 60 ps of setup slack into
it, which the wires of routing need. The offset is rounded down to 5 ps and
always lies within 150 ps of the mean. The loop registers of the credit pool
time against their own banks and against the update path in both directions,
with about 75 ps on each side, so they stay at the mean. A first schedule
that balanced setup alone clocked the memories 60 to 150 ps late and took the
hold buffers from 6.5% to 10% of cell area, against the 7% budget. You can
repeat the slack figures with ``scripts/schedule_slack.tcl`` on the placed DEF.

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
     - -60
     - 149 / 266
     - 89 / 326
   * - rx_buffer
     - ``clk_ring``
     - ``u_rx_buffer.u_mem_c*.u_macro``
     - -30
     - 90 / 294
     - 60 / 324
   * - tx_fifo_write
     - ``clk_ring``
     - ``u_tx_fifo.u_mem_c*.u_macro``
     - -60
     - 180 / none
     - 120 / none
   * - tx_fifo_read
     - ``clk_phy_tx``
     - ``u_tx_fifo.u_mem_c*.u_macro``
     - -60
     - 350 / 684
     - 290 / 744
   * - rx_fifo_write
     - ``clk_phy_rx``
     - ``u_rx_fifo.u_mem_c*.u_macro``
     - -60
     - 442 / none
     - 382 / none
   * - rx_fifo_read
     - ``clk_ring``
     - ``u_rx_fifo.u_mem_c*.u_macro``
     - -60
     - 125 / 330
     - 65 / 390
   * - credit_banks
     - ``clk_ring``
     - ``u_credit_pool.u_bank_*.u_macro``
     - -15
     - 75 / 340
     - 60 / 355
   * - credit_loop
     - ``clk_ring``
     - ``u_credit_pool.s1_* u_credit_pool.s2_* u_credit_pool.wr_*``
     - 0
     - 106 / 75
     - 106 / 75
