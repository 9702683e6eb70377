Release 1.6: metal-only ECO for the protocol-error count
========================================================

Release 1.6 fixes the protocol-error count of ``STATUS_ERRORS`` (review
Q1) as a block already on a mask set would be fixed: a metal-only change of
R20, the layout of record of release 1.5, built from the spare cells that
release 1.3 placed. The result is R21. The released RTL stays at commit
``5f1d183`` and R20 still builds from it with ``make finish``; the fix is
``eco/rtl.patch``, which make applies to a copy of ``rtl/``, and the new
bench run is ``eco/tb.patch``, applied to a copy of the locked bench.

The fault and the fix
---------------------

The released count adds 1 in a ring cycle with any protocol error, while
the interface counts each dropped message or update. The top ORs the six
units' error registers, and the eject port and the packer each OR two
causes into one. Eight errors can meet in one ring cycle: two in each of
those two units and one each in the replay buffer, the receive link, the
unpacker and the receive buffer (specification, Error counts).

The patched RTL gives the eject port and the packer one error register for
each cause, collects the eight error bits at the top, and adds them in a
pipeline that the layout can meet at 666 ps with the spare cells' x1 RVT
gates:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Where in R21
   * - 1
     - the eight error registers
     - in their units (two of them spare flops)
   * - 2
     - two sums of three edge bits; the sum of the replay and unpacker bits
     - spare clusters beside the units (``credit_pool_0``, ``tx_link_2``)
   * - 3
     - copies of the three partial sums
     - the packer's clusters, 120 to 150 um away
   * - 4
     - the cycle's sum, 0 to 8
     - the packer's clusters
   * - 5
     - the running total: two nibbles, the carry between them and a full
       flag, cleared by reset or a write of ``STATUS_ERRORS``
     - the packer's clusters
   * - 6
     - the total saturated at 255
     - the packer's clusters
   * - 7
     - ``protocol_count_q``, a copy of it
     - the released count register, 60 um west

The count thus shows an error six ring cycles after its unit flags it. A
clear wins over every error that reaches the running total in the cycle of
the write; the bench's clear case derives which ring edge that is from the
register port's synchronizer.

The ECO stage
-------------

``eco/layout.tcl`` runs on R20's final database and writes R21's
``6_1_fill.odb``; the stock final report and GDS merge of flow variant
``eco1`` then write its DEF, netlist, parasitics and GDS (``make
eco-layout``). The stage finds everything by query: registers by their RTL
names, the ring ports, the free spare cells (every input on the cluster's
tie net), the count's keep term and the inverted ring reset from the AND2
that synthesis formed on the write register, and the gates that feed the
two split error registers. Each block of ``eco/count_logic.sv`` is mapped
by synthesis to the seven masters of a spare cluster (``make eco-logic``),
for delay where the block has a budget, and placed on the free spares
nearest the block's cluster. A new register takes a spare flop, a spare
AO22 as its scan multiplexer, the cluster's spare inverter on ``scan_en``,
the ring-clock leaf of a chain link nearby, and a place in that link, so
the shift path gains no skew. The changed nets are routed by an incremental
global route and the detailed router.

Two released gates are rejoined in metal rather than rebuilt. The eject
port's error register loads an AO33 of the eject term and the update term;
the update term's three inputs are joined to the eject term's nets, and a
spare register takes the update term from the ring ports. The packer's
error register loads NOR(reset, OA211(A1, A2, B, C)), where A1 or A2 is
high unless an update finds its queue full; A1 is joined to C, which leaves
B and C alone, and a spare register takes the update term from A1's and
A2's former nets.

Attempts
--------

Every attempt was built by the stage on R20's database and timed by
``eco/timing.tcl`` on its routed wires, both modes at 1.5 GHz and the
functional mode at 1.41 GHz (R20 there: setup +12.0 ps at 1.5 GHz and
+53.7 ps at 1.41 GHz, hold +8.0 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Mapping
     - Setup at 1.5 GHz (ps)
     - Cause
   * - R21a
     - one registered sum of the eight error bits beside the sources, and
       the count's adder at the register block; blocks mapped for area
     - -2,286 (new logic)
     - eleven x1 gates in a row, spread over clusters 40 to 90 um apart, and
       the error registers' outputs at 437 to 577 ps of slew against 320
   * - R21b
     - partial sums near the sources, a running total in the packer's
       clusters, mapped for delay, with buffered outputs
     - -563, then -93 (new logic)
     - the total's 17 levels, then the edge sum spread over three clusters
       with the error registers' 60 um wires at its inputs
   * - R21c
     - copies near the sources, the sums after them, the total as two
       nibbles with a registered carry, and a saturated-total stage
     - +30.7 (new logic), -24.4 (design)
     - the pair detectors loaded the ring ports' HB1 input buffers and the
       packer's AO33 and OA33 terms, which also drive the staging entries'
       clock-gate enables: those fell from +36 to -18 ps
   * - R21d
     - R21c with the ring ports loaded in place of their input buffers
     - -5.4 (design), hold -5.8 at the new eject register
     - the packer's clock-gate enables, through the tapped AO33
   * - R21
     - the two error registers split in metal, as above; no released net
       on a critical path gains a load, and the two ring ports that the
       update-error gate reads reach it through spare buffers
     - +12.0 (design), +39.2 (new logic)
     - taken
   * - R21e
     - R21 with the total's six keep inputs moved to a spare BUFx2 beside it
       (after the sign-off, below)
     - -16.6 (new logic)
     - the buffer's 110 ps on the keep term, which starts the carry
       register's path

In R21 the worst setup at each grade in the layout's timing is
``u_csr.replay_count_q[6]``, at +12.0 ps and +53.7 ps, beside R20's
worst, the credit-pool path (+12.1 and +53.8 ps in R21, +12.0 and +53.7 in
R20). The new logic's worst is the carry register of the running total:

.. code-block:: text

   eco_timing: slow       setup    12.0 ps
   eco_timing: slow_shift setup   392.9 ps
   eco_timing: slow_1410  setup    53.7 ps
   eco_timing: fast       hold      8.0 ps
   eco_timing: fast_shift hold      7.8 ps
   eco_timing: fast_1410  hold      8.0 ps
   eco_timing: new logic slow       setup    39.2 ps at spare_packer_7_26/D
   eco_timing: new logic slow_1410  setup    80.9 ps at spare_packer_7_26/D
   eco_timing: new logic fast       hold     19.4 ps at spare_credit_pool_0_27/D
   eco_timing: new logic fast_shift hold     25.6 ps at spare_packer_7_25/D

No slew, capacitance or fanout limit is broken at any slow scene. The
routed-design gate on R21 reads +11.5 ps of setup at the slow corner and
+7.0 ps of hold at the fast one in the functional mode at 1.5 GHz (R20:
+14.7 and +7.9 ps; CI run on a clean clone of ``72100ff``).

The first whole sign-offs of R21 failed the electrical check at
``port_buffers``: the update-error gate loaded ``ring_upd_valid`` and
``ring_upd_vc[3]`` with no buffer between port and logic. Each of the two
ports now drives a spare BUFx2 in the gate's cluster as well as its
released input buffer, and the check passes 13 of 13 items. The CI run of
the ECO configuration's bench had found the bench's clear case planned a
clk_reg period late in the sign-off's simulator, which the bench patch now
avoids.

A fault of the logic
--------------------

The first R21 had the cycle's sum 4 too high: in ``eco_new_sum`` a size
cast of an inverted two-bit slice widened the slice before inverting it.
The equivalence check of R21's netlist against the patched RTL reported a
difference at ``reg_rdata[10]``, and the error_count run on the netlist
saw the count saturate with no error flagged; a probe of the new registers
in the bench showed the sum register at 4 with every input at 0. The
module now inverts at two bits and then adds, and the run passes on the
rebuilt netlist. The equivalence check then found no relation between
R21's spare registers and the RTL's within its 30-minute budget (exit 2);
with each register's instance named in its hints (``scripts/eco_hints.py``)
it proves R21 equal to the patched RTL in 35 s.

Sign-off
--------

The release's sign-off ran ``make signoff SIGNOFF_FLAGS=--record`` as its
two waves one after the other in one checkout, cloned clean at
``f9ff718``, which built R20 and R21 there, and pulled to ``72100ff``,
which rebuilt R21 with the port buffers and the patched bench copy; R20 was
not rebuilt, since none of its inputs changed. ``SIGNOFF_WAVE_2=`` ran the
ECO pair and R21's checks after it (18:15 to 20:28), then
``SIGNOFF_WAVE_1=`` ran R20's pair and the same checks again (21:15 to
23:07, 112 minutes; only R20's GDS was streamed anew, and its DEF and
netlist are release 1.5's byte for byte). The first ``make signoff`` at
``f9ff718`` ran all four configurations at once beside CI, and the
machine's memory ran out: the OOM killer stopped three of the four runs,
each of whose own process held 8 to 10 GB. ``make signoff`` now runs two
waves of two.

``eco1`` (1.41 GHz):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 434 s
   PASS  lvs          7 of 7 items passed, 711 s
   PASS  electrical   13 of 13 items passed, 846 s
   PASS  slack        36 of 36 items passed, 855 s
   PASS  equiv        6 of 6 items passed, 877 s
   PASS  rtl          7 of 7 items passed, 1263 s
   PASS  bench        19 of 19 items passed, 1309 s
   PASS  power        6 of 6 items passed, 1354 s
   PASS  ir           2 of 2 items passed, 2033 s
   PASS  gatesim      24 of 24 items passed, 3200 s
   PASS  drc          3 of 3 items passed, 4481 s
   PASS  mutants      2 of 2 items passed, 4500 s
   PASS  clocks       19 of 19 items passed, 7058 s
   PASS  sdc          26 of 26 items passed, 7070 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sombor_lls_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   frozen base_layers: 0 changes
   frozen clock_tree: 0 changes
   frozen pins: 0 changes
   frozen pin_order: 0 changes
   frozen outline: 0 changes
   frozen listed: 0 frozen.except names that match no change

``eco1_1500`` (1.5 GHz):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 442 s
   PASS  equiv        6 of 6 items passed, 597 s
   PASS  lvs          7 of 7 items passed, 679 s
   PASS  bench        19 of 19 items passed, 1391 s
   PASS  electrical   13 of 13 items passed, 1496 s
   PASS  slack        36 of 36 items passed, 1508 s
   PASS  power        6 of 6 items passed, 1693 s
   PASS  rtl          7 of 7 items passed, 1847 s
   PASS  ir           2 of 2 items passed, 2458 s
   PASS  gatesim      24 of 24 items passed, 2703 s
   PASS  drc          3 of 3 items passed, 4262 s
   PASS  mutants      2 of 2 items passed, 4312 s
   PASS  clocks       19 of 19 items passed, 7388 s
   PASS  sdc          26 of 26 items passed, 7402 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sombor_lls_eco1_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   frozen base_layers: 0 changes
   frozen clock_tree: 0 changes
   frozen pins: 0 changes
   frozen pin_order: 0 changes
   frozen outline: 0 changes
   frozen listed: 0 frozen.except names that match no change

``full`` (R20, 1.41 GHz):

.. code-block:: text

   PASS  frozen       24 of 24 items passed, 448 s
   PASS  electrical   13 of 13 items passed, 637 s
   PASS  slack        36 of 36 items passed, 652 s
   PASS  lvs          7 of 7 items passed, 722 s
   PASS  equiv        6 of 6 items passed, 1195 s
   PASS  bench        19 of 19 items passed, 1275 s
   PASS  power        6 of 6 items passed, 1650 s
   PASS  rtl          7 of 7 items passed, 1800 s
   PASS  ir           2 of 2 items passed, 2142 s
   PASS  gatesim      24 of 24 items passed, 2586 s
   PASS  drc          3 of 3 items passed, 3800 s
   PASS  mutants      2 of 2 items passed, 3849 s
   PASS  clocks       19 of 19 items passed, 6245 s
   PASS  sdc          26 of 26 items passed, 6256 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sombor_lls: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``full_1500`` (R20, 1.5 GHz):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 424 s
   PASS  frozen       24 of 24 items passed, 450 s
   PASS  lvs          7 of 7 items passed, 709 s
   PASS  electrical   13 of 13 items passed, 916 s
   PASS  slack        36 of 36 items passed, 928 s
   PASS  rtl          7 of 7 items passed, 1268 s
   PASS  power        6 of 6 items passed, 1781 s
   PASS  ir           2 of 2 items passed, 2351 s
   PASS  bench        19 of 19 items passed, 2560 s
   PASS  gatesim      24 of 24 items passed, 2836 s
   PASS  drc          3 of 3 items passed, 3889 s
   PASS  mutants      2 of 2 items passed, 3935 s
   PASS  clocks       19 of 19 items passed, 6069 s
   PASS  sdc          26 of 26 items passed, 6085 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sombor_lls_1500: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

R20's two reports were compared item by item with release 1.5's (a script
over both runs' report.json, not committed): every item's text is the same
but the lock's file count (10 locked files, 8 at release 1.5, since the
ECO's two limits files are locked) and the folder names in three paths,
and every figure is the same but the simulation time. runs/signoff.csv holds
the four runs' figures (``--record``); R20's rows did not change.

The sign-off's worst setup path moved at both grades, from R20's
credit-pool path (+60.5 and +18.8 ps) to the ring reset synchronizer's
output to ``u_csr.replay_count_q[6]`` (+52.7 and +11.0 ps): 7.8 ps less at
each grade. The path runs through ``rebuffer19139``, a BUFx5 of the count's
keep term, whose net the stage took for the running total's keep input
(``eco: _055016_ taken as net19139``, 50.8 um from the total's registers).
The net gained six spare inputs in the packer's clusters 6 to 9: its
fanout went from 5 to 11 and its capacitance in the final parasitics from
27.2 to 32.0 fF, and the INVx1 at the net's far end, 110 um from its
driver, sees the slower edge. No other net of the path gained a load, and
the launch and capture leaves of ``clk_ring`` kept their fanouts (read from
both final netlists). The layout's timing read the endpoint at +12.0 ps
(above, R20: not among its four worst, above +12.3), 1.0 ps above the
sign-off, where it read R20's credit-pool path 6.8 ps below it.

R21e, built after this sign-off, moved the six inputs to a spare BUFx2
beside the total (``spare_packer_8_5``), which left one input on the net.
In the layout's timing the replay count left the four worst ends (above
+14.4 ps at 1.5 GHz), but the buffer took 109.7 ps at the net's 89 ps edge,
since the keep term also starts the running total's longest path: the carry
register fell from +39.2 to -16.6 ps at 1.5 GHz (+25.1 at 1.41 GHz), and the
net's own edge stayed at 89 ps, its 110 um wire being most of its load. R21e
was not taken, and R21 was rebuilt after it equal to the signed-off DEF and
netlist. The slack is met at both grades. The worst hold path is R20's
at both grades, +5.8 ps against +6.0.

CI
--

``make ci`` passed on a clean clone of ``57692f0`` with an empty home
folder, alone on the machine, in 31 minutes (the early sign-off 1,624 s, the
flow 851 s, the patched bench 554 s, R21's routed-design gate 172 s), and on
a clean clone of ``72100ff`` beside both ECO sign-offs in 42 minutes.

A CI run of ``1a11bc2`` on this machine stopped after 28 minutes with no
space left on the device (``cp`` of R20's routed database in the flow, and
the mutant run of the patched bench), since the disk held the build folders
of earlier runs and sign-offs. With those removed (75 GiB free), ``make ci``
passed on a clean clone of ``7ac5dc8`` with an empty home folder, alone, in
28 minutes (the early sign-off 1,518 s, the flow 726 s, the patched bench
478 s, R21's routed-design gate 171 s). The disk's use, 57 GiB before the
run, peaked at 62.2 GiB (sampled every 30 s from the run's tenth minute).

What was not run or not checked
-------------------------------

- ``signoff run --release``, because items stay open.
- The error_count run with the routed wires' delays: the sign-off's
  gate-level bench ran it on R21's final netlist at 0.709 and at 0.666 ns
  within the ``registers`` run (three seeds and all-ones each, 0 of 39 meeting cases
  counted short), and ``make eco-test-gates`` at 0.709 ns, all without
  delays.
- Interface changes: none; the ports and registers are as released.
- The hand-off views of R21 were rebuilt and checked by ``make
  check-models`` at both grades (294 of 294 figures each); the pin map is
  unchanged, since no pin moved.
