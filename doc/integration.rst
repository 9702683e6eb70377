Integration notes
=================

Sombor-LLS is placed four times on the die, once for each socket link. Each
copy abuts its ring stop on the south edge and its PHY on the north edge, and
the neighbouring I/O stack's bus passes through it from west to east. This
page gives each owner around the block what you must provide and what the
block assumes. Its clock, pin and port timing tables are taken from the
generated page Integration tables, which names the layout run and the
commit that they come from, and ``make integration-tables`` writes that
page again for the layout in the build. The whole sign-off passes on the
layout of record, and the items that stay open are those of the README.

Hand-off views
--------------

The block is sold in two grades of the ring clock, 1.41 GHz and 1.5 GHz, on
one layout (specification, Speed grades). The layout, abstract, netlists,
parasitics and pin table are the same for both, and the constraints and
timing models belong to a grade. ``make handoff`` writes every view from
the final database into ``build/handoff/1500``, and ``make handoff
GRADE=1410`` into ``build/handoff/1410``. None of them is committed. Take
the 1.5 GHz views where your ring clock runs at 666 ps and the 1.41 GHz
views where it runs at 709 ps. The port budgets are the same at both
grades, and a 1.5 GHz part meets every 1.41 GHz budget.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``sombor_lls.gds``
     - the block with its cells and memories
   * - abstract
     - ``sombor_lls.lef``
     - outline 342.36 by 197.64 um, every signal pin on its edge (M5 north
       and south, M4 west and east), obstructions over the whole block on M1
       to M8, and ``VDD`` and ``VSS`` as the M9 straps
   * - netlists
     - ``sombor_lls.v``, ``sombor_lls_sim.v``
     - the routed netlist with every cell and its supplies, and the same
       without fill, decap and tap cells for simulation
   * - parasitics
     - ``sombor_lls.spef``
     - the extracted routed design (ASAP7 has one set of rules for all
       corners)
   * - constraints
     - ``sombor_lls_func.sdc``, ``sombor_lls_shift.sdc``
     - each mode in one file: the clocks, the port budgets at the mean clock
       arrival, the crossings and resets with their reasons
   * - timing models
     - ``sombor_lls_slow.lib``, ``sombor_lls_typical.lib``,
       ``sombor_lls_fast.lib``
     - functional mode with propagated clocks, each corner written in a
       session of its own
   * - schedule table
     - ``sombor_lls_schedule.csv``
     - each scheduled group with its plan and its latency at every corner
   * - pin table
     - ``sombor_lls_pins.csv``
     - every signal pin with its edge, layer and position

The constraints name, for each clock, the register nearest its mean arrival
at every corner, and give the mean at each corner in their header. They read
against the routed netlist without warnings. They are meant for timing the
block flat inside your design.

Each timing model carries, on every clock pin, the earliest and latest
clock-tree path to the block's registers and memories, and setup, hold and
clock-to-output arcs on every port. Its setup and hold tables already carry
the block's 5% on-chip-variation derate (10% on the memories). Its
clock-to-output and clock-tree tables carry none. You must therefore apply
the usual 5% derate to the model's delays at the top, as to any cell, and
no derate to its checks (``set_timing_derate`` without ``-cell_check`` does
so). ``make check-models`` compares each corner's model, read that way,
with the block's flat timing, and the README's table of targets gives the
outcome for the layout of record. The memories have typical views only, so
every figure through them is an estimate.

Clocks
------

Times on this page count from the clock's edge at its source, with the
block's own port driver (``BUFx4_ASAP7_75t_L``). The port budgets count from
each clock's mean arrival at its registers, which the neighbouring blocks
balance to.

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The earliest and latest clock pins include the memories and the scheduled
registers. The measured results (Clock trees) give the range over the
unscheduled registers alone, for every clock at every corner.

Ring stop
---------

Pins
~~~~

Every ``ring_*`` pin is on the south edge on M5, with eject and pool updates
west of ``clk_ring`` and inject and credit returns east of it.

.. include:: integration_tables.rst
   :start-after: .. begin ring-pins
   :end-before: .. end ring-pins

The pin placer put the message buses in the order of the logic behind them,
not in bit order, so you must take each pin's position from the pin table
or the abstract. The pin map lists every bus with its span, its least pin
spacing and its order.

Timing
~~~~~~

The ring stop must register every ``ring_*`` signal on its side, because the
block registers them on its own side. The 285 ps budget each way assumes one
register at each end, each clocked at the block's mean ``clk_ring`` arrival.
With your register clocked there, your clock-to-output and wire into the
block must take at most 285 ps at the slow corner, and your wire and setup
from the block at most 285 ps. The block's side then has the margins in the
table.

.. include:: integration_tables.rst
   :start-after: .. begin ring-timing
   :end-before: .. end ring-timing

For inputs, latest and earliest bound the arrival at the block's pins that
its registers accept. For outputs, they bound when the block changes its
pins. The figure to watch is the input hold slack at the fast corner. If
your launching register is clocked earlier than the block's mean arrival, its
shortest clock-to-output and wire must make up every picosecond beyond that
slack.

Credits, resets and pool updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring stop must take ``rst_ring_n`` from the same source as the block and
clear, for this block's ports, its eject and credit-return credit counts, its
inject credits given out and any transfer in flight. After the reset each side
returns its initial credits as pulses, no earlier than the fourth ``clk_ring``
cycle after ``rst_ring_n`` rises. The block returns one eject credit for each
of its four VCs and eight pool-update credits. A
ring stop that keeps its counts across a reset of the block alone ends with
one credit too many on an eject VC, which loses a message, or with inject
credits that are never returned, which hangs injection. The specification
(Resets) and the interface description (Ring ports) give the full rules.

The ring stop must send a pool update on ``ring_upd_*`` (agent, VC, count)
for every buffer that an agent of this socket frees on behalf of the remote
socket's agents, one update a cycle at most and only against a pool-update
credit. The block returns that credit when it places the update in a flit.
A flit carries at most two updates, and only for different banks (the bank
is ``agent[1:0]``), so updates that alternate between banks leave fastest.
Updates to one bank leave at one a flit, about 0.71 a ring cycle. The block
sends each agent's collected credit back on ``ring_crd_*`` only while it
holds a credit-return credit from you.

What the ring stop owner must still check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Pin alignment of your abutting edge with the pin table, bit by bit.
- Your registers' clock against the block's mean arrival at every corner,
  and the input hold margin at the fast corner.
- The reset clearing of your credit counts, and the pool-update sources.

PHY
---

Pins
~~~~

Every ``phy_*`` pin and both PHY clocks are on the north edge on M5.

.. include:: integration_tables.rst
   :start-after: .. begin phy-pins
   :end-before: .. end phy-pins

Both flit buses are in the order of the logic, not in bit order.

Clocks and timing
~~~~~~~~~~~~~~~~~

The PHY drives two clocks into the block: ``clk_phy_tx`` at 1.0 GHz, on
which the block drives ``phy_tx_valid`` and ``phy_tx_flit``, and the
recovered ``clk_phy_rx``, within 300 ppm of the transmit clock (constrained
at 999.7 ps), on which the block takes ``phy_rx_valid`` and ``phy_rx_flit``.
The budgets give the PHY 500 ps of each receive cycle and 550 ps of each
transmit cycle, counted from the block's mean arrival of that clock.

.. include:: integration_tables.rst
   :start-after: .. begin phy-timing
   :end-before: .. end phy-timing

The PHY's launching register must not be clocked earlier than the block's
mean ``clk_phy_rx`` arrival by more than the hold slack of the ``phy_rx_*``
inputs at the fast corner, unless its data path makes up the difference.

Receive FIFO and channel
~~~~~~~~~~~~~~~~~~~~~~~~

The block cannot stall the PHY. A received flit that finds the receive FIFO
full is dropped, counted in ``STATUS_ERRORS`` and recovered by replay. Link
credits count messages, not flits, so they do not bound the FIFO. A remote
that keeps to the protocol can therefore overflow it when the unpacker falls
behind the link, as a long run of full flits at 46% line messages does
(specification, Stage bounds). After ``rst_phy_rx_n`` rises, hold
``phy_rx_valid`` at 0 until the first ``clk_phy_rx`` edge that takes a flit,
which the specification gives (Resets), because a flit at an earlier edge may
be dropped. Each PHY reset must be at least 20 ns long.

The PHY may stop either clock, for example to retrain its lanes, and start
it again without a reset. The link stays in run and recovers by replay, as
the interface description (PHY ports) says, so a stop costs throughput but
loses no message. A clock must not be stopped during a reset that empties a
FIFO of that clock, at power-up too. ``clk_phy_tx`` must run for at least
the reset's minimum low time while ``rst_ring_n`` or ``rst_phy_tx_n`` is
low, and ``clk_phy_rx`` while ``rst_ring_n`` or ``rst_phy_rx_n`` is low. A
reset that begins while such a clock is stopped, from the PHY or from the
chip, must be held until the clock has run that long (specification,
Resets).

The link credits assume 20 ns of PHY and channel latency in each direction.
A longer channel lowers throughput once the credit round trip exceeds the
128 receive entries, and ``REPLAY_TIMEOUT`` (1,024 ring cycles at reset,
about 726 ns) must exceed the acknowledgment round trip.

What the PHY owner must still check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Pin alignment of the PHY's edge with the pin table.
- The PHY's register clocks against the block's mean arrivals, and the
  receive hold margin at the fast corner.
- The real channel latency against the 20 ns assumed, and the recovered
  clock's deviation against 300 ppm.
- That each PHY clock runs through the resets of its FIFO.

I/O stack
---------

The neighbouring stack's 544-bit bus enters on ``io_in[543:0]`` on the west
edge and leaves on ``io_out[543:0]`` on the east edge, both on M4. A bit
does not leave at the height at which it enters, and neither side is in bit
order, so you must take both from the pin table.

.. include:: integration_tables.rst
   :start-after: .. begin passthru-pins
   :end-before: .. end passthru-pins

The bus passes through exactly three ``clk_ring`` register stages, near the
west edge, in the channel between the replay buffer and the receive buffer,
and near the east edge. A bit leaves three ring cycles after it enters. The
stages have no reset and no enable.

The budgets give the stack 320 ps at each edge, counted from the block's
mean ``clk_ring`` arrival, so your registers on both sides must be clocked by
the ring clock, balanced to that mean.

.. include:: integration_tables.rst
   :start-after: .. begin passthru-timing
   :end-before: .. end passthru-timing

The I/O stack owner must still check the pin alignment on both edges, the
clocking of its registers against the mean ``clk_ring`` arrival, and that
its design expects the three-cycle delay.

Chip and package
----------------

Copies and orientation
~~~~~~~~~~~~~~~~~~~~~~

The die carries four copies, one for each socket link, each between its
ring stop and its PHY. Only R0 keeps every pin side: the PHY north, the ring
south, the bus in on the west and out on the east. MY keeps the PHY north
and the ring south but mirrors west and east, so the bus then enters on the
east edge and the register port and scan inputs face east. It serves a copy
whose I/O stack runs east to west. MX and R180 put the PHY on the south
edge and the ring on the north edge, and serve only a copy whose PHY lies
south of its ring stop. No rotation by 90 degrees keeps the long edges on
the ring and the PHY. A mirrored copy must be placed with its pins on the
top's routing tracks, and its M9 straps move with it (under MY the ``VDD``
strap centres stand at x = 332.68 um less multiples of 12.5 um).

Supply and IR drop
~~~~~~~~~~~~~~~~~~

The block's grid runs to M9, and its supply pins are the M9 straps. Each
rail has 27 straps, 2 um wide and 12.5 um apart, from y = 1.071 to 196.569
um. The ``VDD`` strap centres stand at x = 9.68 um plus multiples of 12.5 um,
the ``VSS`` centres at x = 6.08 um plus multiples of 12.5 um.

The static IR drop was judged with the die's supply landing on the block at
bump sites every 50 um in each direction for each rail, each a 16 um pad
over an M9 strap of its rail. ``VDD`` bumps stand at x = 9.68 um, ``VSS``
bumps at x = 31.08 um, both at y = 25 um, and each repeats every 50 um in x
and y, which gives 28 bumps a rail. This is an assumption for the package
owner to confirm.

The sign-off's IR-drop check measures the block's static drop on each rail
with those bumps, at the power of the throughput workload. These notes do
not carry those figures, so take them from the sign-off run of the layout
that you receive. The memories' power in them is the specification's (3 mW
for a 256x128 memory, 1.5 mW for a register file), so the power and the
drop are estimates. The IR-drop limit of 3% a rail is shared between the
levels, because their drops add, and the die's grid and the package must
stay within what the block's own drop leaves of it on each rail.

Register map
~~~~~~~~~~~~

The registers sit behind the 16-bit register port on ``clk_reg``, on the
west edge.

.. include:: integration_tables.rst
   :start-after: .. begin register-pins
   :end-before: .. end register-pins

The interface description (Register port) gives the map, word aligned, from
``ID`` at 0x0000 to the receive region sizes at 0x0020 + 4v. Each copy has a
register port of its own, so the chip's register bus must select the copy,
for example by a base address that it decodes. The bus must meet the
register port's budget, counted from the block's mean ``clk_reg`` arrival.

.. include:: integration_tables.rst
   :start-after: .. begin register-timing
   :end-before: .. end register-timing

The protocol error count in ``STATUS_ERRORS`` bits 15:8 differs between
layouts. R20 and earlier count ring cycles with a protocol error, so
errors that meet in one cycle count once. R21 and later count each error, and up to
eight can be flagged in one ring cycle (specification, Error counts).
Software that reads the count must therefore know which layout it runs on.

What the chip and package owners must still check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The orientation of each copy against the sides of its ring stop, PHY and
  I/O stack, and the track alignment of mirrored copies.
- The bump sites, and the die-level drop against what the block's own drop
  leaves of the 3% on each rail.
- The register bus against the register port's budget.
- That ``rst_ring_n`` is held until both PHY clocks have run for its minimum
  low time (PHY, Receive FIFO and channel).
- The clock tree of the die against the blocks' mean arrivals, so that each
  copy's ring stop, PHY and I/O stack are balanced to it.
- Top-level routing to the abstract's pins, which has not been tried.
- Changes after the layout is fixed. The block holds clusters of spare
  gates and flops (specification, Floorplan; the spare cell table gives
  each cluster), so a small change of function can be made in the metal
  layers alone: a spare is taken off its cluster's tie net and wired in. A
  spare flop's clock pin hangs on the tie net, so a change that uses one
  also joins it to a leaf of its clock tree and is timed again. R21 is such
  a change of R20 (the protocol-error count): 224 spare cells in 16
  clusters, 36 of them flops, with the remaining spares tied. R22 carries
  that change in its RTL, and all 1,092 of its spare cells are free.
