Hand-off timing models of R8
============================

The hand-off views of run R8 (the layout of record, flow of commit
``b24c08f``) were written by ``make handoff`` with the scripts of commit
``f42329a``, and each corner's timing model was compared with the block's
own flat timing by ``make check-models``. All 300 figures, 100 at each of
the slow, typical and fast corners, agree within 1.3 ps, against the check's
tolerance of 2 ps or 1% of the figure, whichever is more.

How the models are compared
---------------------------

The flat timing reads the final DEF with its extracted parasitics and the
functional constraints, one corner a session, as the sign-off does. For
each of the ring, PHY, pass-through and register interfaces it takes fixed
ports at the ends of each bus and the worst input and output for setup and
for hold at that corner. Each model is read into a top that holds it alone,
with the block's clocks, port drivers, loads and derates. An input keeps the
arrival that the flat timing gave it, so the two slacks give the latest and
earliest arrival that the block accepts. An output's latest and earliest
change are read directly. Each clock's earliest and latest clock pin are
compared with the arrival at the model's clock pin plus its clock-tree
table. Every figure counts from the clock's edge at the source.

What was found
--------------

The first comparison read the models without derates, on the view that a
model already carries the block's. Every input agreed within 2 ps, but every
output was off by the derate of its own clock-to-output path, for example at
the typical corner::

    models: ring     ring_inj_msg[0]      output setup     326.0     310.7   -15.3 FAIL
    models: ring     ring_inj_msg[0]      output hold      275.7     290.6   +14.9 FAIL
    models: FAIL 44 of 92 port figures at the typical corner differ from the flat timing

The flat output times divided by 1.05 (late) and 0.95 (early) gave the model's
times within 0.5 ps. The models' setup and hold tables carry the block's 5%
derate, but their delay and clock-tree tables carry none. A top that derates
every cell by 5%, as the sign-off requires, applies the derate to those
tables once and so times the block as the flat timing does. The check now
sets the block's derates in the top, and the integration notes tell the top
to do the same and to leave the check tables underated.

.. list-table::
   :header-rows: 1

   * - Typical corner
     - ``ring_inj_msg[0]`` latest / earliest output (ps)
     - ``phy_tx_flit[0]`` latest / earliest output (ps)
     - ``ring_ej_msg[0]`` latest arrival (ps)
   * - flat timing
     - 326.0 / 275.7
     - 217.0 / 184.2
     - 741.4
   * - model, top without derates
     - 310.7 / 290.6
     - 207.0 / 194.2
     - 742.0
   * - model, top with the block's derates
     - 326.2 / 276.1
     - 217.4 / 184.5
     - 741.8

The models of the earlier hand-off target, written from the flow's
constraints with port drivers and both modes in one session for each
corner, also agree within 1.9 ps on the same figures (slow and fast; that
target wrote no typical model). The model writer therefore does not count
the port driver into the arcs here. The new models are still written from
constraints without drivers, and from the functional mode alone, so that
they hold no ``clk_scan`` arcs.

The damaged copy of ``check-models-bad`` (the arcs of ``phy_tx_flit[0]``
dropped and the setup of ``ring_ej_msg[0]`` shifted by 10 ps) fails on
exactly those three figures::

    models: FAIL phy_tx_flit[0] has no setup arc in the model
    models: FAIL phy_tx_flit[0] has no hold arc in the model
    models: FAIL 3 of 100 figures at the typical corner differ from the flat timing

Constraints and a clean checkout
--------------------------------

The port drivers were split from the loads for the model constraints. The
sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks, which the R8
record had not run on that layout, were run on it with the split
constraints (``--only sdc,constrained,exceptions``, 98 minutes, most of it
in the port audit)::

    PASS  exceptions   3 of 3 items passed, 5847 s
    PASS  sdc          26 of 26 items passed, 5860 s
    PASS  constrained  19 of 19 items passed, 5866 s

``make handoff`` from a fresh clone of the branch, given the R8 database
alone, took 12.6 minutes, ten of them in the three flat corner sessions,
and wrote models, abstract, netlists, schedule and pin tables equal byte for
byte to those of the working build. ``make check-models`` (6 s),
``make check-models-bad`` (17 s) and ``make measured-results-bad`` passed
there too.

Table
-----

The check's output (``build/flow/figures/model_check.txt``), arranged by
port. Times are in ps from the clock's edge at the source. Inputs give the
latest and earliest arrival that the block accepts, outputs the latest and
earliest change. Ports marked .. were not among the sample at that corner,
because the worst port of an interface differs between corners.

=========  ==================  ==================  =========  ======  ====  ============  ======  ====  =========  ======  ====
Interface  Port                Figure              Slow flat  model   diff  Typical flat  model   diff  Fast flat  model   diff
=========  ==================  ==================  =========  ======  ====  ============  ======  ====  =========  ======  ====
clock      clk_phy_rx          earliest clock pin  173.4      173.9   +0.5  132.8         133.1   +0.4  110.6      111.0   +0.4
clock      clk_phy_rx          latest clock pin    209.4      209.6   +0.3  161.4         161.7   +0.3  135.3      135.7   +0.4
clock      clk_phy_tx          earliest clock pin  120.4      121.0   +0.6  89.2          89.7    +0.5  71.9       72.3    +0.4
clock      clk_phy_tx          latest clock pin    158.6      159.0   +0.4  118.9         119.3   +0.4  97.7       98.0    +0.3
clock      clk_reg             earliest clock pin  74.2       74.2    +0.0  54.4          54.4    +0.0  43.7       43.7    +0.0
clock      clk_reg             latest clock pin    89.4       89.0    -0.5  65.8          65.6    -0.2  53.2       53.1    -0.1
clock      clk_ring            earliest clock pin  201.6      202.2   +0.6  146.1         146.6   +0.5  116.5      116.8   +0.3
clock      clk_ring            latest clock pin    360.8      360.9   +0.1  287.3         287.6   +0.3  251.1      251.3   +0.2
ring       ring_crd_credit     latest arrival      758.6      759.0   +0.4  754.1         754.4   +0.3  746.8      747.0   +0.2
ring       ring_crd_credit     earliest arrival    160.0      160.0   -0.0  131.2         131.4   +0.2  115.9      115.9   +0.1
ring       ring_ej_msg[0]      latest arrival      733.2      733.7   +0.5  741.4         741.8   +0.4  740.3      740.6   +0.3
ring       ring_ej_msg[0]      earliest arrival    137.6      137.8   +0.2  120.4         120.7   +0.3  112.1      112.2   +0.1
ring       ring_ej_msg[575]    latest arrival      742.5      743.1   +0.5  745.0         745.4   +0.4  742.9      743.2   +0.3
ring       ring_ej_msg[575]    earliest arrival    145.9      146.1   +0.2  125.0         125.3   +0.3  114.6      114.7   +0.1
ring       ring_ej_valid       latest arrival      678.8      679.0   +0.2  698.7         698.9   +0.2  710.0      710.0   +0.1
ring       ring_ej_valid       earliest arrival    134.0      133.9   -0.1  116.7         116.8   +0.2  106.4      106.5   +0.1
ring       ring_ej_vc[0]       latest arrival      750.4      750.7   +0.3  749.6         749.9   +0.3  748.9      749.1   +0.2
ring       ring_ej_vc[0]       earliest arrival    148.7      148.6   -0.1  127.3         127.5   +0.1  114.9      114.9   +0.1
ring       ring_ej_vc[2]       latest arrival      629.4      629.5   +0.2  665.1         665.3   +0.2  686.1      686.2   +0.1
ring       ring_ej_vc[2]       earliest arrival    164.7      164.6   -0.1  135.1         135.3   +0.2  118.8      118.9   +0.1
ring       ring_inj_credit[0]  latest arrival      743.9      744.2   +0.3  745.5         745.8   +0.3  744.1      744.3   +0.2
ring       ring_inj_credit[0]  earliest arrival    144.4      144.4   -0.1  122.4         122.5   +0.1  110.3      110.4   +0.1
ring       ring_upd_agent[1]   latest arrival      773.1      771.9   -1.2  762.2         761.0   -1.2  755.8      754.8   -1.0
ring       ring_upd_agent[1]   earliest arrival    184.0      182.8   -1.3  144.9         143.6   -1.3  125.5      124.3   -1.1
ring       ring_upd_count[7]   latest arrival      727.7      726.8   -0.9  735.0         734.1   -0.9  739.1      738.3   -0.8
ring       ring_upd_count[7]   earliest arrival    152.5      151.4   -1.1  123.3         122.2   -1.1  109.6      108.6   -1.1
ring       ring_upd_valid      latest arrival      677.2      677.4   +0.2  693.6         693.8   +0.2  704.9      705.1   +0.2
ring       ring_upd_valid      earliest arrival    115.3      115.2   -0.1  97.9          98.0    +0.1  89.6       89.7    +0.1
ring       ring_crd_count[63]  latest output       465.9      466.0   +0.1  325.9         326.2   +0.3  248.7      248.9   +0.2
ring       ring_crd_count[63]  earliest output     388.9      389.1   +0.2  277.6         277.7   +0.2  215.1      215.2   +0.1
ring       ring_crd_valid      latest output       451.0      451.1   +0.1  315.2         315.6   +0.4  240.7      240.9   +0.2
ring       ring_crd_valid      earliest output     377.2      377.5   +0.3  268.4         268.6   +0.2  207.6      207.7   +0.1
ring       ring_ej_credit[0]   latest output       449.8      449.9   +0.1  316.9         317.2   +0.3  244.1      244.2   +0.2
ring       ring_ej_credit[0]   earliest output     374.5      374.5   +0.1  269.3         269.6   +0.3  210.2      210.4   +0.2
ring       ring_inj_msg[0]     latest output       467.7      467.9   +0.2  326.0         326.2   +0.2  247.7      247.8   +0.2
ring       ring_inj_msg[0]     earliest output     387.7      388.1   +0.4  275.7         276.1   +0.3  212.6      212.8   +0.2
ring       ring_inj_msg[365]   latest output       499.3      499.4   +0.1  344.7         345.1   +0.3  260.1      260.3   +0.2
ring       ring_inj_msg[365]   earliest output     413.1      413.3   +0.2  292.7         292.8   +0.1  224.3      224.5   +0.2
ring       ring_inj_msg[575]   latest output       448.4      448.8   +0.4  311.0         311.1   +0.2  235.7      236.0   +0.3
ring       ring_inj_msg[575]   earliest output     374.9      375.2   +0.3  264.0         264.2   +0.3  202.2      202.4   +0.1
ring       ring_inj_msg[93]    latest output       ..         ..      ..    306.2         306.6   +0.5  232.3      232.5   +0.2
ring       ring_inj_msg[93]    earliest output     ..         ..      ..    260.0         260.3   +0.3  199.2      199.4   +0.1
ring       ring_inj_valid      latest output       445.9      446.1   +0.2  313.5         313.8   +0.4  240.5      240.7   +0.2
ring       ring_inj_valid      earliest output     374.1      374.5   +0.3  267.5         267.9   +0.4  207.6      207.9   +0.2
ring       ring_upd_credit     latest output       434.0      434.2   +0.2  319.6         319.9   +0.3  256.9      257.0   +0.1
ring       ring_upd_credit     earliest output     363.0      363.3   +0.2  273.2         273.4   +0.3  222.4      222.5   +0.1
phy        phy_rx_flit[0]      latest arrival      1011.3     1011.3  +0.0  1015.0        1015.0  +0.0  1017.2     1017.4  +0.1
phy        phy_rx_flit[0]      earliest arrival    124.8      124.7   -0.1  108.5         108.5   +0.0  97.5       97.6    +0.1
phy        phy_rx_flit[283]    latest arrival      1033.0     1032.7  -0.3  1028.5        1028.3  -0.2  ..         ..      ..
phy        phy_rx_flit[283]    earliest arrival    143.9      143.6   -0.3  120.2         120.0   -0.2  ..         ..      ..
phy        phy_rx_flit[317]    latest arrival      ..         ..      ..    ..            ..      ..    1025.3     1025.0  -0.2
phy        phy_rx_flit[317]    earliest arrival    ..         ..      ..    ..            ..      ..    106.0      105.8   -0.2
phy        phy_rx_flit[538]    latest arrival      969.8      970.0   +0.2  990.9         991.1   +0.2  ..         ..      ..
phy        phy_rx_flit[538]    earliest arrival    84.9       85.0    +0.1  84.9          85.1    +0.2  ..         ..      ..
phy        phy_rx_flit[615]    latest arrival      ..         ..      ..    ..            ..      ..    999.7      999.8   +0.1
phy        phy_rx_flit[615]    earliest arrival    ..         ..      ..    ..            ..      ..    82.3       82.4    +0.1
phy        phy_rx_flit[639]    latest arrival      1007.4     1007.8  +0.4  1015.6        1015.9  +0.3  1017.7     1018.0  +0.3
phy        phy_rx_flit[639]    earliest arrival    118.8      119.0   +0.2  106.9         107.2   +0.3  98.8       99.1    +0.3
phy        phy_rx_valid        latest arrival      1012.6     1012.8  +0.1  1015.9        1016.0  +0.1  1017.0     1017.2  +0.2
phy        phy_rx_valid        earliest arrival    126.3      126.3   +0.0  110.5         110.6   +0.1  100.3      100.4   +0.2
phy        phy_tx_flit[0]      latest output       312.2      312.8   +0.5  217.0         217.4   +0.4  164.4      164.7   +0.3
phy        phy_tx_flit[0]      earliest output     261.0      261.4   +0.4  184.2         184.5   +0.4  141.0      141.2   +0.2
phy        phy_tx_flit[124]    latest output       339.2      339.6   +0.4  233.5         234.0   +0.5  ..         ..      ..
phy        phy_tx_flit[124]    earliest output     280.2      280.7   +0.5  196.6         197.0   +0.4  ..         ..      ..
phy        phy_tx_flit[501]    latest output       ..         ..      ..    ..            ..      ..    175.5      175.8   +0.3
phy        phy_tx_flit[501]    earliest output     ..         ..      ..    ..            ..      ..    149.7      150.0   +0.4
phy        phy_tx_flit[554]    latest output       242.6      243.2   +0.6  177.9         178.3   +0.5  142.5      142.8   +0.3
phy        phy_tx_flit[554]    earliest output     204.9      205.4   +0.5  150.6         151.1   +0.5  120.6      120.9   +0.3
phy        phy_tx_flit[639]    latest output       297.6      298.1   +0.5  207.6         208.1   +0.5  158.1      158.5   +0.4
phy        phy_tx_flit[639]    earliest output     249.7      250.2   +0.5  176.5         177.0   +0.5  135.5      135.8   +0.3
phy        phy_tx_valid        latest output       313.3      313.9   +0.6  218.5         219.0   +0.5  165.9      166.3   +0.4
phy        phy_tx_valid        earliest output     263.7      264.1   +0.4  185.6         186.1   +0.4  142.2      142.5   +0.3
passthru   io_in[0]            latest arrival      723.1      723.1   +0.0  734.7         734.8   +0.1  741.2      741.3   +0.1
passthru   io_in[0]            earliest arrival    132.1      131.9   -0.2  117.9         117.9   +0.0  110.6      110.6   -0.0
passthru   io_in[210]          latest arrival      755.3      754.5   -0.8  752.8         752.3   -0.5  750.1      749.7   -0.4
passthru   io_in[210]          earliest arrival    157.3      156.4   -1.0  132.9         132.2   -0.7  121.8      121.1   -0.6
passthru   io_in[524]          latest arrival      ..         ..      ..    ..            ..      ..    718.9      718.7   -0.2
passthru   io_in[524]          earliest arrival    ..         ..      ..    ..            ..      ..    95.1       94.7    -0.4
passthru   io_in[543]          latest arrival      725.4      724.5   -0.9  733.8         733.2   -0.6  738.2      737.6   -0.6
passthru   io_in[543]          earliest arrival    131.1      130.0   -1.1  115.5         114.6   -0.9  107.3      106.5   -0.8
passthru   io_in[87]           latest arrival      659.6      658.8   -0.8  699.3         698.7   -0.6  ..         ..      ..
passthru   io_in[87]           earliest arrival    82.5       81.5    -1.0  89.6          88.8    -0.8  ..         ..      ..
passthru   io_out[0]           latest output       472.0      472.3   +0.4  335.2         335.7   +0.5  259.9      260.1   +0.2
passthru   io_out[0]           earliest output     396.7      397.0   +0.3  285.6         285.9   +0.3  223.8      224.0   +0.2
passthru   io_out[357]         latest output       ..         ..      ..    308.5         308.8   +0.3  238.0      238.2   +0.2
passthru   io_out[357]         earliest output     ..         ..      ..    263.6         263.8   +0.2  205.4      205.5   +0.1
passthru   io_out[543]         latest output       473.2      473.2   +0.1  337.5         337.9   +0.4  264.3      264.5   +0.2
passthru   io_out[543]         earliest output     396.5      396.8   +0.3  287.1         287.4   +0.3  227.1      227.2   +0.1
passthru   io_out[90]          latest output       433.6      433.4   -0.1  ..            ..      ..    ..         ..      ..
passthru   io_out[90]          earliest output     365.5      365.8   +0.2  ..            ..      ..    ..         ..      ..
passthru   io_out[94]          latest output       546.8      546.8   -0.1  394.7         394.9   +0.2  313.0      313.0   +0.1
passthru   io_out[94]          earliest output     456.2      456.1   -0.0  333.6         333.7   +0.1  267.3      267.5   +0.1
register   reg_addr[15]        latest arrival      9640.2     9640.2  +0.0  9665.7        9665.7  +0.0  9679.6     9679.6  -0.0
register   reg_addr[15]        earliest arrival    20.2       19.9    -0.3  25.2          25.1    -0.1  25.3       25.3    -0.0
register   reg_req             latest arrival      9268.6     9268.3  -0.3  9418.4        9418.0  -0.4  9502.6     9502.4  -0.3
register   reg_req             earliest arrival    27.3       26.9    -0.5  28.8          28.6    -0.2  27.9       27.8    -0.1
register   reg_wdata[0]        latest arrival      9636.9     9636.9  -0.0  9662.8        9662.7  -0.0  9677.6     9677.6  -0.0
register   reg_wdata[0]        earliest arrival    16.7       16.2    -0.5  22.6          22.4    -0.2  23.1       23.0    -0.1
register   reg_wdata[14]       latest arrival      ..         ..      ..    ..            ..      ..    9690.7     9690.7  -0.0
register   reg_wdata[14]       earliest arrival    ..         ..      ..    ..            ..      ..    34.7       34.6    -0.1
register   reg_wdata[2]        latest arrival      9663.7     9663.7  +0.0  9682.1        9681.7  -0.4  ..         ..      ..
register   reg_wdata[2]        earliest arrival    41.6       41.3    -0.2  38.6          38.6    +0.0  ..         ..      ..
register   reg_write           latest arrival      9662.4     9662.4  +0.0  9681.5        9681.0  -0.5  9690.7     9690.7  -0.0
register   reg_write           earliest arrival    40.6       40.3    -0.4  38.3          38.2    -0.1  34.5       34.4    -0.1
register   reg_ack             latest output       291.0      290.7   -0.3  196.2         196.1   -0.1  143.8      143.7   -0.1
register   reg_ack             earliest output     239.6      239.6   -0.1  164.7         164.7   -0.0  122.5      122.4   -0.0
register   reg_rdata[0]        latest output       320.3      320.0   -0.3  213.5         213.4   -0.1  154.7      154.7   -0.0
register   reg_rdata[0]        earliest output     250.0      250.0   -0.0  173.3         173.3   -0.0  129.7      129.7   -0.0
register   reg_rdata[12]       latest output       307.1      306.7   -0.4  ..            ..      ..    ..         ..      ..
register   reg_rdata[12]       earliest output     239.6      239.6   -0.0  ..            ..      ..    ..         ..      ..
register   reg_rdata[15]       latest output       310.6      310.3   -0.3  207.0         206.9   -0.1  150.0      150.0   -0.0
register   reg_rdata[15]       earliest output     242.2      242.1   -0.0  168.0         168.0   -0.0  125.7      125.7   -0.0
register   reg_rdata[1]        latest output       331.7      331.5   -0.2  219.7         219.6   -0.1  ..         ..      ..
register   reg_rdata[1]        earliest output     258.0      258.0   -0.0  179.1         179.1   -0.0  ..         ..      ..
register   reg_rdata[4]        latest output       ..         ..      ..    ..            ..      ..    158.5      158.5   -0.0
register   reg_rdata[4]        earliest output     ..         ..      ..    ..            ..      ..    133.1      133.0   -0.0
=========  ==================  ==================  =========  ======  ====  ============  ======  ====  =========  ======  ====

Register port on R12 and R15
----------------------------

On R12 the register port's inputs failed the check at every corner, by 3.5
to 7.1 ps for setup and hold alike, because their port buffers stood 95 to
108 um inland and the model gives the port's wire as a lumped load (run
record of R13 to R15). With the buffers moved to their pins (R15, flow of
commit ``9271221``), ``make check-models`` passes 300 of 300 figures, the
largest difference 0.8 ps::

    models: PASS 100 figures at the slow corner within 2.0 ps or 1.0% of the flat timing
    models: PASS 100 figures at the typical corner within 2.0 ps or 1.0% of the flat timing
    models: PASS 100 figures at the fast corner within 2.0 ps or 1.0% of the flat timing

.. list-table:: ``reg_write`` at the slow corner (ps)
   :header-rows: 1

   * - Run
     - Setup figure, flat / model
     - Hold figure, flat / model
   * - R12
     - 9601.6 / 9594.5
     - 5.7 / -0.6
   * - R15
     - 9657.5 / 9657.8
     - 40.1 / 40.3

The table above, of R8, is kept as it was. The whole table of R15 is in
``build/flow/figures/model_check.txt`` after ``make check-models``.

What was not checked
--------------------

- The models were not used in a real top, nor the abstract in a top's
  routing. Pin access to the abstract's pins beside its full-area
  obstructions is untried.
- The sample holds 46 of the 3,780 signal pins at each corner. The
  worst port of each interface is among them, so each interface's extremes
  are compared, but not every pin.
- The memories' typical-only views make every figure through them an
  estimate, in the model as in the flat timing.
- The shift-mode constraints were read back against the netlist but not
  timed, and no shift-mode model was written.
- The GDS and SPEF are copies of the flow's final files. DRC and LVS on
  that GDS are those of the R8 record.
