r14: release 2.0 at both grades
===============================

1 Runs
------

Release 2.0 lays the RTL of the 177.333 MHz grade out by the full flow at that
grade (``make gds views THREADS=8``, commit 0703853, in the project's build folder,
not a clean checkout). The sign-off command then judged the one layout twice, side by
side with four threads each: ``signoff run signoff/jessheim_dpd.toml --record`` at
133 MHz and ``signoff run signoff/jessheim_dpd_177.toml --record`` at 177.333 MHz.
The own checks ran as single make targets on the same build. The results are given in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Run
     - Command
     - Result
   * - r14a
     - ``signoff run signoff/jessheim_dpd.toml -j 4 --record``
     - SIGNOFF FAIL, 28 passed; clocks (two fb_clk pins at 157.42 ps of slew at typical, limit 150) and electrical (rst_n without a port buffer) failed
   * - r14b
     - ``signoff run signoff/jessheim_dpd_177.toml -j 4 --record``
     - SIGNOFF FAIL, 23 passed; clocks and electrical as r14a, coverage and goals failed and bench, mutants and gatesim open, all on the locked workload run at 5.639 ns

No run with the release bars was made, and none on a clean checkout.

2 Causes and fixes
------------------

The locked testbench's workload run sets fb_clk to 30.075 ns whatever the clk
period, so at 5.639 ns the feedback gives 0.75 samples a slot and its first capture
ends SLIP. Every check of r14b that needs all runs to pass (bench, coverage, mutants,
gatesim) fails on that run; they are listed in signoff/pending, and ``make
bench-grade`` runs the same runs with the feedback at four clk periods, all passing.
Power and IR at 177.333 MHz take the training run.

Three own checks failed on the first pass over the new layout and were mended before
r14: check-scan-bad traced its chains through buffers only, and repair now leaves
delay cells and inverter pairs on scan paths (chain 3 read 143 of its 653 flops);
prove-gated could no longer prove the actuator, the adaptation engine and the LUT
update unit equal to release 1.0, whose ports they now retime, so they left its list;
and the scan-out inverter of the bad input matched the wider buffer pattern.

The fb_clk tree's gated branch came out at 0.987 ns before the free branch was
padded, so its register mean is 0.983 ns at slow, 0.026 ns over the 0.1 ns allowed
against release 1.0. The tree was not rebuilt in this run.

3 Figures
---------

The figures of r14 against r12 (release 1.2) are given in the table below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 1.2 (r12)
     - 133 MHz (r14)
     - 177.333 MHz (r14)
   * - Registers, clock gates
     - 9,002, 177
     - 10,026, 177
     - same layout
   * - Cells, synthesis (sign-off count)
     - 52,625
     - 52,802
     - same
   * - Cell area after layout
     - 1,107,056 um2
     - 1,173,743 um2
     - same
   * - Utilization
     - 56.17 %
     - 58.27 %
     - same
   * - Setup, func, slow
     - +0.565 ns
     - +2.109 ns
     - +0.286 ns
   * - Setup, func, fast
     - -
     - +2.844 ns
     - +1.021 ns
   * - Hold, func, slow / fast
     - +0.083 ns (worst)
     - +0.317 / +0.091 ns
     - +0.317 / +0.091 ns
   * - Setup, shift, slow / fast
     - -
     - +27.329 / +28.236 ns
     - +27.329 / +28.236 ns
   * - Hold, shift, slow / fast
     - -
     - +0.317 / +0.091 ns
     - +0.317 / +0.091 ns
   * - Least slack, modem input, setup at slow / hold at fast
     - -
     - +2.411 / +0.168 ns
     - +0.588 / +0.168 ns
   * - Least slack, status output, setup at slow / hold at fast
     - -
     - +3.210 / +0.179 ns
     - +1.387 / +0.179 ns
   * - Least slack, DAC output, setup at slow / hold at fast
     - -
     - +2.286 / +0.187 ns
     - +0.463 / +0.187 ns
   * - Least slack, feedback input, setup at slow / hold at fast
     - -
     - +14.697 / +0.145 ns
     - +7.404 / +0.145 ns
   * - Least slack, scan input, shift, setup at slow / hold at fast
     - -
     - +27.477 / +0.119 ns
     - +27.477 / +0.119 ns
   * - Least slack, scan output, shift, setup at slow / hold at fast
     - -
     - +27.329 / +0.195 ns
     - +27.329 / +0.195 ns
   * - Mean clock latency at slow, clk / fb_clk (r06: 2.224 / 0.857)
     - 2.216 / 0.881 ns
     - 2.210 / 0.983 ns (clock-latency)
     - same
   * - clk register arrival spread at slow
     - 0.418 ns
     - 0.213 ns (2.108 to 2.321)
     - same
   * - Port registers, clk / fb_clk mean at slow (r06: 2.243 / 0.857)
     - 2.249 / 0.837 ns
     - 2.217 / 0.900 ns
     - same
   * - SRAM lead, least at slow / fast
     - 1.076 / 0.458 ns
     - 1.017 / 0.425 ns (clock-latency)
     - same
   * - Hold buffers
     - 1,689, 1.40 %
     - 1,263, 0.98 % (check-final)
     - same
   * - Power, clock network
     - 59.3 mW, 11.5 mW (workload)
     - 68.8 mW, 13.5 mW (workload)
     - 74.2 mW, 16.9 mW (training run)
   * - Static IR drop, worst rail, chip's feed points
     - 0.091 %
     - 0.145 %
     - 0.194 %
   * - Coverage, lines / branches
     - 99.3 / 98.9 %
     - 99.4 / 98.9 %
     - not measured (the workload run fails; pending)
   * - Mutants, all / control
     - 28 of 30, 20 of 20
     - 93 %, 100 %
     - not judged (open, the workload run fails)
   * - Bench runs
     - 12 of 12
     - 12 of 12 at 7.519 ns
     - 11 of 12 at 5.639 ns (workload listed); 12 of 12 by bench-grade

A few lines of the reports (signoff/reports/r14_run.txt):

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 2885 s
   FAIL  clocks       14 of 16 items passed, 3764 s
   SIGNOFF FAIL jessheim_dpd (not signed off): 28 passed; failed: clocks, electrical; not applicable: f
   OPEN  bench        15 of 16 items passed, 1286 s
   ERROR coverage     1 of 2 items passed, 1288 s
   FAIL  electrical   18 of 19 items passed, 2115 s
   FAIL  clocks       14 of 16 items passed, 3906 s
   OPEN  mutants      0 of 1 items passed, 4079 s

4 Failed or unchecked
---------------------

- The 177.333 MHz configuration's bench, coverage, mutants and gatesim, on the locked
  workload run (pending).
- The fb_clk latency target of design review DS-3 (pending, project key).
- The SRAM cycle time at 177.333 MHz (DS-4), which no check sees.
- The release bars and a clean-checkout ``make signoff``.

5 Open at the time
------------------

The placed design of release 2.0 is not within 5 % of 5.639 ns on every path. Two
endpoints of the configuration unit's reply word place at -0.826 ns, which other
placements put anywhere between -0.6 and +0.35 ns, and the capture unit's CORDIC
input at -0.49 ns. Repair after the clock tree closes both, and the flow gives setup
+0.138 ns after routing (flow notes, section 11). Releases 2.0 and 2.1 keep this
placement.
