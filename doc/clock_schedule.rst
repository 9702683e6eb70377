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
the 6,200 memory input pins that hold is the largest use of hold buffers.
Clocking the memories early would save hold buffers, but this tree offers no
early point near a memory: a memory clock pin can only be moved earlier by
hanging it from a net higher up the tree, which loads that net and delays
every unscheduled register below it. The routed runs that did so (the runs
table) clocked the memories 20 to 60 ps early and took the hold buffers from
7.1% to 3.6% of cell area, but raised the skew of the ring clock at its
unscheduled registers from 51 ps to between 89 and 127 ps, against the
60 ps target, and one of them pushed its insertion delay past 380 ps. A
first schedule that balanced setup alone clocked the memories 60 to 150 ps
late and took the hold buffers to 10%.

Each group is therefore planned at its clock's mean arrival (offset 0): the
memory clock pins are driven from copies of the leaf buffers of the
registers around them, and the credit-pool loop registers, which time
against their own banks and against the update path in both directions with
about 75 ps on each side, stay on the tree as built. A net is moved only
where its pins miss the plan by more than 20 ps. You can repeat the slack
figures with ``scripts/schedule_slack.tcl`` on the placed DEF.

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
     - 0
     - 149 / 266
     - 149 / 266
   * - rx_buffer
     - ``clk_ring``
     - ``u_rx_buffer.u_mem_c*.u_macro``
     - 0
     - 90 / 294
     - 90 / 294
   * - tx_fifo_write
     - ``clk_ring``
     - ``u_tx_fifo.u_mem_c*.u_macro``
     - 0
     - 180 / none
     - 180 / none
   * - tx_fifo_read
     - ``clk_phy_tx``
     - ``u_tx_fifo.u_mem_c*.u_macro``
     - 0
     - 350 / 684
     - 350 / 684
   * - rx_fifo_write
     - ``clk_phy_rx``
     - ``u_rx_fifo.u_mem_c*.u_macro``
     - 0
     - 442 / none
     - 442 / none
   * - rx_fifo_read
     - ``clk_ring``
     - ``u_rx_fifo.u_mem_c*.u_macro``
     - 0
     - 125 / 330
     - 125 / 330
   * - credit_banks
     - ``clk_ring``
     - ``u_credit_pool.u_bank_*.u_macro``
     - 0
     - 75 / 340
     - 75 / 340
   * - credit_loop
     - ``clk_ring``
     - ``u_credit_pool.s1_* u_credit_pool.s2_* u_credit_pool.wr_*``
     - 0
     - 106 / 75
     - 106 / 75
