Trial synthesis and the VC count
================================

The first synthesis of the whole design set ``NUM_VC``. Each setting from 3 to
8 was synthesized at the slow corner with every register kept, from the RTL
of commit ``d134576`` and the synthesis script of that commit (adders
allowed). The counts are the synthesizer's own, before scan, clock tree and
repair.

.. list-table::
   :header-rows: 1

   * - ``NUM_VC``
     - Cells
     - Cell area (um2)
     - Registers
     - Buffers and inverters
   * - 3
     - 94,461
     - 36,684
     - 25,871
     - 23,068
   * - 4
     - 91,720
     - 36,294
     - 24,772
     - 21,589
   * - 5
     - 90,123
     - 36,426
     - 25,435
     - 18,921
   * - 6
     - 91,035
     - 36,718
     - 26,098
     - 18,584
   * - 7
     - 92,158
     - 36,950
     - 26,792
     - 18,645
   * - 8
     - 94,295
     - 37,268
     - 27,424
     - 18,974

The VC count moves the size far less than the plan expected. Each VC costs a
576-bit staging entry and its share of the arbiter, about 660 registers and
1,000 cells, while the rest of the design (CRC on both sides, the 16-slot queue,
the unpacker's message assembly, the credit-pool pipelines and the 1,632
pass-through registers) is fixed. Below 4 VCs the skid entries add 576
registers a VC, so 3 VCs are larger than 4.

Every setting lies above the planned 80,000 placed cells before scan, tree
and repair add their share (8 to 24% of area on ASAP7). The count therefore
cannot be reached by the VC count, and no function is cut to reach it.
``NUM_VC`` = 4 is chosen, because it gives the fewest registers, which the scan
plan binds (24 chains of 1,000 flops, of which 21 serve the ring domain), and
within 2% of the fewest cells. At 4 VCs the eject credit loop of 4 ring cycles
supplies one message a ring cycle, above the 0.71 that the link needs at 75%
line messages.

The registers of the ring domain (about 23,300 at 4 VCs) exceed the 21,000
that its 21 chains can hold. The unpacker's write queue, the credit pool's
round-robin mask and the receive link's flit queue are being reduced by about
2,700 registers, with no change of function.
