First whole sign-off run (R5)
=============================

Run: ``signoff run signoff/sombor_lls.toml`` on the routed layout of run R5
(the flow of commit ``618d930``, RTL of commit ``060d769``), with the
sign-off configuration of commit ``9c72cf0`` plus its feed points and the
128x64 register file's abstract. Both modes (``func``, ``shift``) at the
slow, typical and fast corners. It took 103 minutes on this machine; the
port audit behind the timing checks took about 95 of them.

Verdicts
--------

Excerpt of the run's summary, one line a check::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 73 s
    PASS  placement    4 of 4 items passed, 78 s
    PASS  design       14 of 14 items passed, 94 s
    FAIL  structure    5 of 6 items passed, 100 s
    PASS  grid         7 of 7 items passed, 147 s
    PASS  bench        19 of 19 items passed, 180 s
    PASS  macros       15 of 15 items passed, 206 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  equiv        6 of 6 items passed, 298 s
    FAIL  crossings    1 of 2 items passed, 301 s
    PASS  parasitics   3 of 3 items passed, 509 s
    FAIL  electrical   12 of 13 items passed, 510 s
    PASS  slack        36 of 36 items passed, 528 s
    PASS  corners      11 of 11 items passed, 541 s
    PASS  gatesim      24 of 24 items passed, 605 s
    PASS  mutants      2 of 2 items passed, 632 s
    PASS  lvs          7 of 7 items passed, 731 s
    PASS  rtl          7 of 7 items passed, 879 s
    PASS  power        6 of 6 items passed, 941 s
    PASS  routing      5 of 5 items passed, 1281 s
    FAIL  ir           0 of 2 items passed, 1306 s
    PASS  drc          3 of 3 items passed, 1678 s
    PASS  exceptions   3 of 3 items passed, 6150 s
    FAIL  clocks       16 of 19 items passed, 6151 s
    PASS  sdc          26 of 26 items passed, 6162 s
    PASS  constrained  19 of 19 items passed, 6171 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL sombor_lls (not signed off): 23 passed; failed: structure, crossings, ir, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The failures, as printed (long lines cut)::

    fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1], reg_wdata[16], reg_wdata[17], reg_wdata[18] and 13 more
    fail unlisted/func: 108 crossings with no [[crossing]] entry: rst_phy_rx_n (asynchronous) to u_rst_phy_rx_sync.u_sync.sync_stage_q[0] (clk_phy_rx), rst_phy_tx_n (asynchronous) to u_rst_phy_tx_sync.u_sync.sync_stage_q
    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[3], scan_out[6]
    fail drop/VDD: 22.275 % (at most 3), 156 mV at u_credit_pool.u_bank_2.u_macro (320.74, 18.048)
    fail drop/VSS: 15.536 % (at most 3), 109 mV at u_rx_fifo.u_mem_c4.u_macro (249.05, 182.448)
    fail port_skew/func/SS/clk_ring: 0.065494 ns (at most 0.03545), u_passthru.stage3_q[453]$_DFF_P_/CLK at 0.3226, mean 0.2572; 272 of 2355 port registers over
    fail port_skew/func/TT/clk_ring: 0.06631 ns (at most 0.03545), u_passthru.stage3_q[453]$_DFF_P_/CLK at 0.2629, mean 0.1966; 364 of 2355 port registers over
    fail port_skew/func/FF/clk_ring: 0.069907 ns (at most 0.03545), u_passthru.stage3_q[453]$_DFF_P_/CLK at 0.2341, mean 0.1642; 374 of 2355 port registers over

Figures: 70,798 synthesized cells, die 67,664 um2, core 66,502 um2, cell
area 14,456 um2, 1.22 m of signal wire, worst setup slack +19.2 ps and worst
hold slack +5.5 ps over every mode and corner, 91,007 timed endpoints,
16 exceptions, bench figures 1000 and 1000 permille, 451 mW.

What followed
-------------

- ``structure``: the register port's address bits 1:0 and write-data bits
  31:16 are unused by the interface's rules; they are listed under
  ``[[allow]]`` with that reason. Passes on R8.
- ``crossings``: the synchronizers, the reset synchronizers, the PHY FIFOs'
  reset and active flags and the register port's held command and read data
  are listed by scheme. Passes on R8 (9 of 9).
- ``electrical``: two scan outputs had lost their port buffer to the tied-low
  constant of the RTL; the scan stitch now gives each such port a buffer.
  Port buffers pass on R8; three slews of hold buffers fail there instead.
- ``ir``: each bump was one feed point on a 1.6 um strap, and the memories'
  power was the kit's Liberty tables (362 mW of the 451 mW) plus the
  specification's figure. The bumps are now 16 um pads over their straps,
  the memories draw the specification's figure alone, and the M8 and M9
  straps are 2 um wide every 12.5 um a rail: R8 drops 1.98% on VDD and 2.41%
  on VSS.
- ``clocks``: 272 to 374 of the 2,355 port registers of ``clk_ring`` arrive
  more than 35.45 ps from the mean; the worst are the pass-through stages at
  the west and east edges, 65 to 70 ps late. Still open (``signoff/pending``).
- ``record``: there was no ``runs/signoff.csv`` yet; the run on R8 records
  one.

Surviving mutants
-----------------

Three of the 50 mutants survive the bench:

- ``rtl/lls_credit_pool.sv`` line 139, a constant bit in the choice of the
  next group of a bank: it changes the order in which the agents of one
  bank are returned, which the interface leaves free.
- ``rtl/lls_rx_link.sv`` line 109, a per-flit count (``bound1_q``) that
  then counts every header slot whatever its ``LINE`` bit: no bench run
  tells the two counts apart. This wants a better test and is open.
- ``rtl/lls_sram_256x128.sv`` line 12, a replay memory enabled in every
  cycle: reads while idle are never used, so only power changes.
