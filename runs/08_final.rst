Layout of record (R8)
=====================

Layout: the flow of commit ``b24c08f`` (every schedule group at its clock's
mean, 2 um M8 and M9 straps every 12.5 um a rail, a buffer on every scan
output) from the RTL of commit ``060d769``, four threads, to GDS in eight
minutes.

Flow figures
------------

From ``make route-timing`` and the layout checks, slow corner unless named:

- 95,413 standard cells (no fill or taps), 14,306 um2; 11,689 hold buffers,
  7.18% of cell area; 5,452 SLVT cells, 5.7%.
- Worst setup slack: ``clk_ring`` +13.9 ps, ``clk_phy_tx`` +219.8 ps,
  ``clk_phy_rx`` +230.2 ps; worst hold at the fast corner +6.2 ps
  (``clk_scan``), no negative slack anywhere.
- ``clk_ring`` tree among 17,505 unscheduled registers: mean 243.5 ps,
  217.2 to 293.0 ps, skew 75.8 ps; the PHY trees 4.4 and 6.1 ps of skew.
- Schedule groups, planned 0: replay +19.7, rx_buffer +53.3, tx_fifo_write
  +24.7, tx_fifo_read +11.7, rx_fifo_write +11.1, rx_fifo_read +38.9,
  credit_banks +18.8, credit_loop -1.6 ps.
- Global route: 157 edges over their adjusted capacity after the extra
  passes, each with free tracks; detailed route: 0 markers.
- The routed-design gate, the scan shift simulation (24 chains, largest 878
  flops, none left unstitched) and the equivalence check (equivalent, 44 macros compared
  at their pins, scan held off) pass.

Sign-off checks
---------------

The whole run takes about 100 minutes at this size, 95 of them in the port
audit of the timing checks, so R8 was judged in three ``--only`` runs. The
first of them, with ``--record``, wrote ``runs/signoff.csv`` and ran the
port audit behind ``clocks``; ``sdc``, ``constrained`` and ``exceptions``
were not run on R8 and pass on R5, whose constraints are the same.
Excerpt::

    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 3 pins over; worst hold44256/Y 0.423 ns (at most 0.32), hold44258/Y 0.4139 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst hold44256/Y 0.423 ns (at most 0.32), hold44258/Y 0.4139 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  power        6 of 6 items passed
    FAIL  clocks       16 of 19 items passed
            fail port_skew/func/SS/clk_ring: 0.045305 ns (at most 0.03545), u_passthru.stage3_q[73]$_DFF_P_/CLK at 0.2888, mean 0.2435; 21 of 2355 port registers over
            fail port_skew/func/TT/clk_ring: 0.03887 ns (at most 0.03545), u_passthru.stage3_q[73]$_DFF_P_/CLK at 0.2214, mean 0.1825; 7 of 2355 port registers over
            fail port_skew/func/FF/clk_ring: 0.037811 ns (at most 0.03545), u_passthru.stage3_q[73]$_DFF_P_/CLK at 0.187, mean 0.1492; 7 of 2355 port registers over
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed

Power 171 mW at the workload, the memories at the specification's figure.
IR drop: VDD 13.9 mV (1.98%), VSS 16.8 mV (2.41%), fed at 252 points a rail
(28 bumps as 16 um pads). The bench, mutants and coverage are those of the
whole run on R5, since the RTL is the same.

The first LVS run on R8 read a GDS that had been merged again after the
run's folder was renamed: the merge's technology file still named the old
folder, so the vias and wires were left out with only a warning, and the
check failed on 2.2 million missing shapes. The GDS was merged again from
the unchanged database, and LVS and DRC passed on it. The DRC deck ran on
140 of the die's 700 windows, as the sign-off draws them; 117,609 markers
lie in the 14 rules that stock blocks break too and are not judged.

Still open
----------

``clocks`` (port skew, 45.3 ps against 35.45 ps, down from 65 ps on R5),
``electrical`` (three slews), and the project's
``clock_tree``, ``clock_schedule`` and ``hold_buffers`` targets, with their
figures in ``signoff/pending``.
