Transmit FIFO limit and routed hold repair (R16, R17)
=====================================================

RTL change
----------

``make fifo-limit`` on RTL ``95c36a2`` found the transmit FIFO above
``TX_FIFO_LIMIT`` after a write in 5 of the bench's 12 runs: 9 flits at the
limit of 8 while a replay ran, and up to 4 at the limit of 1. The count
left out the flits between issue and FIFO write, and replay reads reach the
FIFO five cycles after they are issued. That failing check is the reason
for the change after the freeze (design review D7).

Each rule below was built into the bench and run with ``make fifo-limit``
(12 runs, 4 VCs) and ``make throughput``. C is the write side's count, P
the flits in the pipe (replay reads included), L the limit. The figures are
transmit permille; receive stayed at 995 or above at 54% and 60% in every
row.

.. list-table::
   :header-rows: 1

   * - Rule for a sequenced flit or replay read
     - ``fifo-limit``
     - 54% lines, 3 / 4 / 8 VCs
     - 60% lines, 3 / 4 / 8 VCs
     - 46% lines, 3 / 4 VCs
   * - C at most L (``95c36a2``)
     - 5 runs fail, 9 flits
     - 996 / 991 / 993
     - 999 / 999 / 999
     - 862 / 896
   * - C + P below L
     - 1 run fails (control flits at L = 1)
     - 983 / 983 / 995
     - 997 / 993 / 998
     - 864 / 857
   * - C at most L, C + P at most L
     - 1 run fails
     - 994 / 987 / 998
     - 998 / 998 / 1000
     - 883 / 862
   * - C at most L, C + P at most L + 1
     - 1 run fails
     - 996 / 989 / 999
     - 999 / 999 / 1000
     - 889 / 889
   * - C at most L, C + P at most L + 2
     - 1 run fails
     - 999 / 994 / 999
     - 1000 / 999 / 1000
     - 897 / 880
   * - the same from L = 5, C + P below L under it, control flits under L
       (``a21caea``)
     - passes
     - 999 / 994 / 999
     - 1000 / 999 / 1000
     - 897 / 880
   * - the same from L = 6 and only while the PHY is seen reading
       (``5f1d183``)
     - passes
     - 999 / 997 / 999
     - 1000 / 999 / 1000
     - 900 / 873

Counting the pipe with an allowance of two flits carried more at 54% than
the old rule, although the packer waited for FIFO room more often (2,334
against 1,595 of 14,104 ring cycles at 4 VCs). The cause of the gain was
not traced. An allowance of three behaved as the old rule.

A limit held at 1 to 8 under traffic (a bound fixture in the occupancy
check, ``runs/bench_review.rst``) showed where the allowance holds. With it
from L = 4, the workload left 5 flits at the limit of 4. From L = 5
(``a21caea``) the workload passed, but the retries run (seeds 2 and 3) and
the resets run (seed 1, 13 ns after a pulse of ``rst_phy_tx_n`` alone) left
6 flits at the limit of 5, because the allowance assumed a PHY that was
still starting. The write side now flags reads seen in either of the last
two ring cycles, and the allowance applies from L = 6 with that flag
(``5f1d183``). On it ``make fifo-limit`` passes its 12 bench runs and all
56 runs of the sweep (workload, retries and resets with three seeds at each
held limit), and the largest occupancy at the reset limit is 7.
``make fifo-limit-bad`` shows the check failing on two patched links. The
check cannot tell an allowance of two flits from three at limits 6 to 8,
and the bench never stops the PHY clock.

Layout runs
-----------

R16 is the flow of ``9271221`` on RTL ``a21caea``. The routed-design gate
failed hold at the fast corner by 0.4 ps, on a replay memory data input::

    gate: FAIL hold: worst hold slack -0.4 ps at u_tx_link.u_replay.u_ram_r0_c0.u_macro/wd_in[101], mode func, corner fast

Its path runs from a packer register through a CKINVDCx20 inverter over a
long wire to two memories, and had 22 ps at the tree step. From the tree
step to the routed design, endpoints outside the memories lost at most
27 ps (99.9% at most 10.2 ps), but memory inputs lost up to 56 ps, most of
all the write addresses that fan out to ten columns (``make
hold-correlation``). ``signoff --only slack`` on R16 read a worst hold slack
of +2.8 ps, where on R15 it had read 7 ps below the flow.

A wider margin in the tree step would have applied to every endpoint to
mend the few that routing hurts most. A gate swap to slower threshold voltages,
tried first on R16's routed database, found no gate to swap on the failing
paths (the inverter is already RVT). The flow now repairs hold on the
routed design after detailed routing (``tools/route_hold_eco.tcl``): it
gives the cut layers the kit's via resistances, which the technology
abstract leaves at zero, extracts, buffers the endpoints under 8 ps at the
fast corner, mends slew and load limits, routes the touched nets and undoes
a round that makes timing worse.

R17 is that flow on RTL ``5f1d183``. The repair took one round::

    [INFO RCX-0910] Routed: setup slack 11.831, total 0.000, hold slack 2.576, pins at or over limits 2.
    [INFO RCX-0926] 21 new repeaters go to where their wires went round, or near.
    [INFO RCX-0951] Cells that grow or come there for the libraries' limits of slew and load: 18.
    [INFO RCX-0911] Round 1 kept: setup slack 11.806, total 0.000, hold slack 10.463, pins at or over limits 0.

and detailed routing of the touched nets ended with no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R16
     - R17
   * - setup at the slow corner, route gate (ps)
     - +33.8
     - +47.1
     - +14.2
   * - hold at the fast corner, route gate (ps)
     - +7.8
     - -0.4
     - +10.5
   * - ``signoff --only slack``: setup / hold (ps)
     - +40.3 / +0.8 (whole run)
     - +45.9 / +2.8
     - +13.2 / +8.5
   * - hold buffers
     - 7,452, 4.26%
     - 5,875, 3.34%
     - 10,011, 5.57%
   * - ``clk_ring`` skew / latest arrival (ps)
     - 33.8 / 281.8
     - 36.3 / 299.5
     - 45.1 / 290.0
   * - GR overflow / DRC markers
     - 61 / 0
     - 23 / 0
     - 54 / 0

R17's worst setup path is a pass-through input (``io_in[512]``) through
its port buffer and four hold buffers, which meet the port's input delay
at both corners. R17 has 4,100 more hold buffers than R16, and the cause
was not traced. (The release 1.2 record corrects this: they come from the
global-route stage's repair and the repair after detailed routing, not from
the tree step.) On
R17 the equivalence check proves the netlist equal to the RTL, every layout check
passes (utilization 54.8%, SLVT 5.3%, every schedule group within 17.8 ps
of plan at the slow corner), and the scan shift simulation and the
four-state reset check pass. ``signoff --only slack,electrical`` passed
both groups.

Whole sign-off of R17
---------------------

``make signoff`` with ``--record`` ran from a clean checkout of ``9c52994``
beside the locked limits. Its flow rebuilt R17 to the same final DEF and
netlist, byte for byte, and the run took 129 minutes with CI beside it::

    PASS  slack        36 of 36 items passed, 558 s
    PASS  electrical   13 of 13 items passed, 553 s
    PASS  ir           2 of 2 items passed, 2035 s
    PASS  drc          3 of 3 items passed, 2651 s
    PASS  clocks       19 of 19 items passed, 6553 s
    PASS  constrained  19 of 19 items passed, 6588 s
    SIGNOFF PASS sombor_lls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout checks, the scan shift simulation (24 chains) and the
four-state reset check then passed on the same layout. The figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R17
   * - worst setup slack (ps)
     - +40.3
     - +13.2
   * - worst hold slack (ps)
     - +0.8
     - +8.5
   * - ``clk_ring`` port skew, slow (ps, at most 35.45)
     - 18.0
     - 20.2
   * - static IR drop, ``VDD`` / ``VSS``
     - 2.19% / 2.32%
     - 2.34% / 2.69%
   * - power (mW)
     - 172.2
     - 175.8

The worst setup path is the pass-through input ``io_in[512]`` into its
first stage, the path that the flow also reads worst.
