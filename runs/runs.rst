Layout runs
===========

Each row is one run of the flow at full size. Timing is the flow's own
reading of the extracted design (``make route-timing``) or, at placement,
of the placed design with estimated wires; "hold" is the worst hold slack at
the fast corner over all clocks. Tree figures are those of the layout checks
(``make check-layout``) at the slow corner among unscheduled registers of
``clk_ring``. Hold buffers are a share of standard-cell area. GR overflow is
the global router's count of edges over their adjusted capacity after its
extra passes; in every run below each such edge still had free tracks, and
no edge was short of real tracks. From R19a on, the setup and hold columns
are the routed-design gate's at the 1.5 GHz grade.

Runs R2 to R4 were made before the runs of this record's later rows, from
the same flow with the earlier scripts named in their records.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Cells
     - ``clk_ring`` setup WNS (ps)
     - Hold (ps)
     - Hold buffers
     - Skew / insertion (ps)
     - GR overflow / DRC
     - Decided
   * - R1
     - synthesis, 3 to 8 VCs
     - 90,100 to 94,500
     - 
     - 
     - 
     - 
     - 
     - ``NUM_VC`` = 4 (``01_trial_synthesis.rst``)
   * - R2
     - placement, RTL ``763f809``
     - 84,487
     - +26.6
     - 
     - 
     - 
     - none at the estimate
     - placed timing met on every clock; the floorplan stands
   * - R3
     - routed, no schedule
     - 
     - 
     - 
     - 6.50%
     - 51 / 294
     - 
     - the tree as built meets its targets
   * - R4
     - routed, setup-balancing schedule
     - 
     - 
     - 
     - 9.96%
     - 
     - 
     - a schedule that clocks memories late costs hold buffers
   * - R5
     - routed, memories scheduled early (``618d930``)
     - 95,595
     - +17.4
     - +8.5
     - 7.12%
     - 89 / 318
     - 262 / 0
     - first whole sign-off (``05_first_signoff.rst``)
   * - R6
     - routed, bounded tree skew, nets hung one level higher
     - 88,886
     - +43.4
     - +4.0
     - 3.57%
     - 105 / 413
     - 206 / 0
     - early memories save hold buffers but widen the tree (``06_schedule.rst``)
   * - R7
     - routed, stock tree, nets hung one level higher, wide M8 and M9
     - 108,208
     - -7.8
     - -70.2
     - 13.24%
     - 127 / 847
     - 291 / 0
     - hanging nets high on a shallow tree breaks it (``06_schedule.rst``)
   * - R8
     - routed, every group at the mean, wide M8 and M9 (``b24c08f``)
     - 95,413
     - +13.9
     - +6.2
     - 7.18%
     - 76 / 293
     - 157 / 0
     - the layout of record (``08_final.rst``)
   * - R9a
     - routed, a branch for each memory group, five heads on the root net
     - 93,323
     - +28.4
     - +6.4
     - 6.06%
     - 36 / 312
     - 20 / 0
     - own memory branches take the skew from 76 to 36 ps; the heads slowed the root driver (``09_memory_branches.rst``)
   * - R9b
     - R9a with the kit's hold buffers allowed
     - 88,673
     - +36.3
     - +2.8
     - 3.30%
     - 37 / 313
     - 24 / 0
     - HB1xp67 to HB4xp67 halve the hold-buffer area
   * - R9c
     - one shared head on the root net
     - 89,554
     - +31.9
     - +5.7
     - 4.01%
     - 34 / 274
     - 37 / 0
     - groups reach 0 to 31 ps early, short of a 40 to 50 ps plan
   * - R9d
     - heads on the trunk's first three levels
     - 88,975
     - +31.0
     - +8.5
     - 3.57%
     - 32 / 273
     - 26 / 0
     - trunk taps arrive no earlier than the root
   * - R9e
     - trunk taps, plan from each branch's reach
     - 89,119
     - +18.9
     - +9.2
     - 3.78%
     - 35 / 265
     - 22 / 0
     - deeper taps arrive later; ``rx_buffer`` misses by 33 ps
   * - R9f
     - root head, a driver for each row, plan from reach (``532daad``)
     - 89,467
     - +48.7
     - +7.2
     - 3.99%
     - 32 / 271
     - 17 / 0
     - every clock, schedule and hold target met on the frozen netlist
   * - R9g
     - R9f with a fifth of each layer reserved in global routing
     - 90,602
     - +19.6
     - +8.3
     - 4.39%
     - 42 / 299
     - 13 / 0
     - a smaller reserve leaves 13 edges over and moves placement; the quarter stays
   * - R10
     - R9f's flow on the RTL of ``d5b506e`` (receive double take)
     - 92,802
     - +14.8
     - +7.6
     - 4.01%
     - 27 / 277
     - 63 / 0
     - sign-off FAIL on ``rst_ring_n``, which had lost its port buffer (``10_final.rst``)
   * - R11
     - R10 with a kept buffer on every reset port (``846f076``)
     - 92,333
     - +28.4
     - +9.0
     - 3.74%
     - 35 / 260
     - 67 / 0
     - the layout of record (``10_final.rst``)
   * - R12
     - R11 with the final report's swap of slow hold buffers to SLVT (``aa5dff1``)
     - 92,333
     - +28.4
     - +9.0
     - 3.74%
     - 35 / 260
     - 67 / 0
     - the slew of R11 is cleared (``10_final.rst``); built again on this machine with equal results
   * - R13
     - R12's flow on the RTL of ``95c36a2`` (transmit FIFO count)
     - 93,769
     - +26.9
     - +7.9
     - 4.52%
     - 39 / 301
     - 60 / 0
     - the equivalence check and every layout target check pass on the new RTL (``11_release.rst``)
   * - R14
     - R13 with input buffers over 20 um from their pins moved to them
     - 
     - +36.3
     - +6.8
     - 
     - 48 / 292
     - 89 / 0
     - the register port's models agree within 0.3 ps, but the edges crowd; later checks not run
   * - R15
     - R14 moving only buffers over 60 um (``9271221``)
     - 94,312
     - +33.8
     - +7.8
     - 4.26%
     - 34 / 282
     - 61 / 0
     - the layout of release 1.0 (``11_release.rst``)
   * - R15b
     - R15 with a soft blockage holding the band under the replay row to 45%
     - 
     - 
     - 
     - 
     - 
     - 177 / 
     - the band's edges drop but timing repair adds more elsewhere; not taken
   * - R16
     - routed, RTL ``a21caea``, flow of ``9271221``
     - 
     - +47.1
     - -0.4
     - 3.34%
     - 36.3 / 299.5
     - 23 / 0
     - memory inputs lose up to 56 ps of hold in routing; hold repair on the routed design (``12_fifo_limit.rst``)
   * - R17
     - routed, RTL ``5f1d183``, hold repair after detailed routing (``b2607ef``)
     - 96,862
     - +11.8
     - +10.5
     - 5.57%
     - 45.1 / 290.0
     - 54 / 0
     - the layout of releases 1.1 and 1.2 (``12_fifo_limit.rst``, ``13_release_1_2.rst``); release 1.2 made no new layout run
   * - R18a to R18n
     - trials of release 1.3 from RTL ``5f1d183`` (``14_release_1_3.rst``)
     - 
     - 
     - 
     - 3.0% to 3.9%
     - 
     - 
     - clock gates in synthesis, hold padding only where ends miss, no hold
       padding at global route, released pins, spare cells, a skew bound
       on the tree
   * - R18
     - routed, RTL ``5f1d183``, flow of ``e62a876`` (trial R18p)
     - 87,412
     - +23.1
     - +8.1
     - 3.16%
     - 51.0 / 323.4
     - 31 / 0
     - the layout of release 1.3 (``14_release_1_3.rst``)
   * - R19a to R19h
     - trials of release 1.4 at 1.5 GHz from RTL ``5f1d183`` (``16_release_1_4.rst``)
     - 
     - +0.7 to +31.1
     - +6.1 to +8.2
     - 3.2% to 4.2%
     - 44.1 to 66.0 / 331.0 to 389.7
     - 26 to 82 / 0
     - constraints by grade, chains from scan input to scan output, credit
       banks 20 ps early, LVT leaf buffers; an LVT tree and lower placement
       densities not taken
   * - R19
     - routed, RTL ``5f1d183``, flow of ``79b0bac`` (trial R19e)
     - 88,447
     - +14.7
     - +7.9
     - 3.35%
     - 50.2 / 337.1
     - 45 / 0
     - the layout of release 1.4, signed off at 1.41 and 1.5 GHz (``16_release_1_4.rst``)
   * - R20a
     - R19's routed database with the leakage recovery (``17_release_1_5.rst``)
     - 88,447
     - +14.7
     - +7.9
     - 3.35%
     - 50.2 / 337.1
     - 45 / 0
     - taken: 12,663 cells swapped, slow-corner leakage 0.713 to 0.425 mW
   * - R20
     - routed, RTL ``5f1d183``, flow of ``e8ade03`` (the same DEF and netlist as R20a)
     - 88,447
     - +14.7
     - +7.9
     - 3.35%
     - 50.2 / 337.1
     - 45 / 0
     - the layout of release 1.5, signed off at 1.41 and 1.5 GHz (``17_release_1_5.rst``)
   * - R21a to R21d
     - R20's final database with trial mappings of the ECO of release 1.6 (``18_release_1_6.rst``), timed by ``make eco-timing``
     - 88,447
     - -2,286 to -5.4
     - -5.8 to +8.0
     - 3.35%
     - not measured
     - none stored / 0
     - a pipelined count in the packer's clusters; the ring ports loaded in place of their input buffers; no load on the packer's clock-gate enables
   * - R21
     - R20's final database with the ECO of release 1.6, flow of ``72100ff``
     - 88,447
     - +11.5
     - +7.0
     - 3.35%
     - 50.2 / 337.1
     - none stored / 0
     - the layout of release 1.6, signed off at 1.41 and 1.5 GHz (``18_release_1_6.rst``)
   * - R21e
     - R21 with the running total's keep inputs on a spare buffer (``18_release_1_6.rst``), timed by ``make eco-timing``
     - 88,447
     - -16.6
     - +8.0
     - 3.35%
     - not measured
     - none stored / 0
     - not taken: the buffer delays the carry register's path by 110 ps
   * - R22
     - routed, RTL ``5c41234``, flow of ``5c41234``
     - 90,746
     - +10.2
     - +8.4
     - 4.03%
     - 52.2 / 358.9
     - 49 / 0
     - the layout of release 1.7, packer start limit and error count in the RTL (``19_release_1_7.rst``)
   * - R22a
     - R22's placement, tree step with at most 32 registers a leaf
     - not routed
     - 
     - 
     - 
     - 48.4 at the tree step
     - 
     - not taken: more leaf buffers (1,151) and more skew
