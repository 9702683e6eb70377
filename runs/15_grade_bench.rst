Testbench runs at 1.5 GHz
=========================

The 1.5 GHz grade runs the ring clock at 666 ps instead of 709 ps, on the
RTL and layout of release 1.3. The PHY, register and scan clocks stay as
they are. The testbench takes the ring period from ``+period_ns``, and the
project's simulation targets now pass it from ``RING_PERIOD_NS`` (default
0.709). Every run below was made on commit ``9be1d8a``, whose RTL is that of
``5f1d183`` and whose testbench is that of ``42f5be5``. Each period had a
work folder of its own, for example:

.. code-block:: text

   make throughput RING_PERIOD_NS=0.666 SIM_WORK=build/sim_1500
   make grade-design macro-views
   signoff run signoff/sombor_lls_1500.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/bench_1500

The targets ran one after another. A layout flow of another checkout ran on
the same machine at the time, so the wall times are only a guide.

Throughput
----------

``make throughput`` runs the workload for 10 us at each VC count and share
of line messages, and requires at least 995 permille each way. The FIFO
column is the most flits that the transmit FIFO held after a write, at the
reset limit of 8.

.. list-table:: ``make throughput``, tx / rx permille and transmit FIFO maximum
   :header-rows: 1

   * - VCs : lines
     - 709 ps
     - 666 ps
   * - 3 : 75%
     - 1000 / 1000, 7 flits
     - 1000 / 1000, 8 flits
   * - 3 : 46%
     - **890 / 923**, 7 flits
     - **929 / 962**, 8 flits
   * - 4 : 46%
     - **853 / 919**, 7 flits
     - **891 / 958**, 8 flits
   * - 3 : 54%
     - 999 / 996, 7 flits
     - 997 / 995, 8 flits
   * - 4 : 54%
     - 997 / 998, 7 flits
     - 996 / 997, 8 flits
   * - 8 : 54%
     - 999 / 995, 7 flits
     - 999 / 997, 8 flits
   * - 3 : 60%
     - 1000 / 1000, 7 flits
     - 999 / 1000, 8 flits
   * - 4 : 60%
     - 999 / 1000, 7 flits
     - 1000 / 1000, 8 flits
   * - 8 : 60%
     - 1000 / 1000, 7 flits
     - 1000 / 999, 8 flits
   * - result
     - fails, 2 of 9 cases below 995
     - fails, 2 of 9 cases below 995
   * - wall time
     - 33 s
     - 41 s

The target fails at both periods on the two cases at 46% line messages
alone, the miss already listed as ``throughput_near_limit``. The figures
at 709 ps differ from the listed ones (900 / 915 and 873 / 922), which were
measured before the testbench's PHY clocks were reworked for the
stopped-clock runs. That is the likely cause, but it was not checked. At
666 ps the ring carries more messages for each PHY cycle, so the 46% cases
come closer to the goal, but they still miss it. Every case ends with
``BENCH PASS``.

At 666 ps the transmit FIFO reaches the limit of 8 flits after a write in
every case, where it stayed at 7 at 709 ps. That is still within the limit,
and the occupancy check passes.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - 709 ps
     - 666 ps
   * - ``fifo-limit``, bench runs
     - passes, 12 of 12, at most 7 flits (11 in ``tx_stop``)
     - passes, 12 of 12, at most 8 flits (11 in ``tx_stop``)
   * - ``fifo-limit``, sweep at held limits 1 to 8
     - passes, 56 of 56, workload below 995 at held limits 1 to 6
     - passes, 56 of 56, workload below 995 at held limits 1 to 5
   * - ``fifo-limit-bad``, exact rule plus one flit
     - passes, caught at held limits 1 to 4 and in ``registers``
     - passes, caught at held limits 1 to 3 and in ``registers``
   * - ``fifo-limit-bad``, allowance from a limit of 5
     - passes, caught by 3 runs at held limit 5
     - passes, caught by 7 runs at held limit 5
   * - ``stop-bad``
     - unpatched RTL passes ``tx_stop`` and ``rx_stop``, 11 of 11 patches fail
       on their check
     - the same
   * - ``rate-bad``
     - passes, the rate check fails at 570 permille of full flits
     - passes, the rate check fails at 732 permille of full flits
   * - ``xcheck``
     - ``PASS xcheck_tb``
     - ``PASS xcheck_tb``, at 709 ps (see below)
   * - ``xcheck-bad``
     - passes, the check fails on 384 cycles with an unknown control output
     - the same, at 709 ps
   * - wall time (``fifo-limit``, ``fifo-limit-bad``, ``stop-bad``,
       ``rate-bad``, ``xcheck``, ``xcheck-bad``)
     - 182, 305, 23, 3, 1 and 0 s
     - 245, 352, 31, 3, 1 and 0 s

Each of the ``-bad`` targets passes when its check fails on the patched RTL
or the bad input, and every one did. The workload figure of the sweep is not counted as a failure below the reset
limit. The lower patch must be caught at a held limit from 2 to 5, and it
was, at fewer held limits than at 709 ps. Before this change ``stop-bad``
passed no period, so its runs took the testbench's default of 709 ps. It now
passes ``RING_PERIOD_NS`` as the other targets do.

``xcheck`` and ``xcheck-bad`` set their clocks in their own bench, with the
ring clock at 709 ps, and take no period. Their 666 ps runs repeat the
709 ps runs, so the four-state reset check was not run at the grade period.
The unit tests were not run, and they also set their own clocks.

Sign-off bench groups
---------------------

The sign-off runs every bench run once with the period of the grade's
design description (``clk_ring`` at 0.666 ns), and the mutants and coverage
from the same runs.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        19 of 19 items passed, 438 s
   PASS  coverage     3 of 3 items passed, 451 s
   PASS  mutants      2 of 2 items passed, 744 s
   figures: bench_tx_flit_permille=1000 bench_rx_flit_permille=1000
   SIGNOFF PARTIAL sombor_lls_1500 (not signed off): 5 passed; not run: gatesim, size, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - 666 ps
   * - bench runs
     - 12 of 12 ``BENCH PASS``, ``clk_ring`` applied at 0.666 ns
   * - ``bench_tx_flit_permille`` / ``bench_rx_flit_permille``
     - 1000 / 1000 (the same at the lowest and highest)
   * - mutants caught
     - 30 of 30, and 20 of 20 in control logic (2 more proved equivalent)
   * - coverage
     - 99.37% of lines (1105 of 1112), 98.80% of branches (410 of 415)
   * - ``bench_cycles``
     - not in the report, because the testbench prints no ``FIGURE cycles`` line
   * - wall time
     - 747 s, and 1 s for ``make grade-design macro-views``

The verdict is ``SIGNOFF PARTIAL`` because ``--only`` leaves out every other
group. Gate-level simulation, timing and the layout checks of the grade were
not run here.

Link initialization
-------------------

After ``CONTROL.link_enable`` is set again the link must send nothing for
142 ring cycles (specification, Link protocol, Initialization). The
testbench checks this in the ``link_restart`` run alone. Seven times a run
it clears and sets the bit, and from the request of the write that sets it
it fails any flit on ``phy_tx`` for ``142 * ring_period``. It prints nothing
when the check holds. The 666 ps runs that reach it all pass:

- ``fifo-limit``, the bench run ``+test=link_restart`` (``ring period
  0.6660 ns``, seven ``link restart: link_enable cleared and set`` lines at
  spacings of 0 to 150 ns, then ``BENCH PASS``),
- ``fifo-limit-bad``, the same run on the lower-patched RTL, ``BENCH PASS``,
- the sign-off's ``run/test=link_restart`` at 0.666 ns, ``BENCH PASS``.

The window starts at the register request, before the block sees the bit, so
the check has slack. Copies of the RTL with the hold shortened, built and
run once each outside the project's targets and not kept, gave in
``link_restart``:

.. list-table::
   :header-rows: 1

   * - Hold (ring cycles)
     - 666 ps
     - 709 ps
   * - 100
     - fails, a flit 91.0 ns after the bit was set
     - fails, 96.0 ns
   * - 114
     - fails, 90.0 ns
     - fails, 96.0 ns
   * - 120
     - passes
     - fails, 100.0 ns
   * - 125, 130 and 141
     - passes
     - passes

At 666 ps the check therefore catches a hold of 114 cycles, but a hold of
120 cycles or more passes, so a shortfall of 22 cycles or less goes unseen. Note also that 142
cycles last 94.6 ns at 666 ps, where the specification derives them from the
100 ns of ``rst_ring_n`` at 709 ps. The round trip that the hold must cover
is about 70 ns (specification, Resets), so 94.6 ns still covers
it, but the 100 ns in the specification no longer holds at this grade.

What failed or was not run
--------------------------

- ``make throughput`` fails at both periods, at 46% line messages with 3 and
  4 VCs (``throughput_near_limit``).
- ``xcheck`` and ``xcheck-bad`` ran at 709 ps only, and the unit tests were
  not run.
- The sign-off of the grade beyond lock, design, bench, mutants and coverage
  was not run.
