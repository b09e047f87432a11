r15: the ECO stage of release 2.0 and its sign-off runs
=======================================================

1 Runs
------

Run r14 left two failures in the sign-off of both grades: clock slew on two fb_clk
pins and a port without a buffer. Release 2.0's flow now ends with an ECO stage on
the routed database (flow/eco.tcl; flow notes, section 9.4) that mends both. The
runs of this record are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Command
     - Result
   * - r15a
     - ``make route gds views THREADS=8`` (commit a74f3e2, project's build), then
       ``signoff run signoff/jessheim_dpd.toml -j 4 --only clocks,electrical,slack``
       and the same for ``jessheim_dpd_177.toml``
     - clocks, electrical and slack pass at both grades apart from the two pending
       rows that they made stale; worst clock slew 81.29 ps at typical (was 157.42 ps)
   * - r15b
     - trial: a second fb_clk root buffer beside the first, taking the four eastern
       FIFO entry gates (same ECO stage, not committed)
     - fb_clk register mean at slow 0.979 ns against 0.946 ns before the ECO, in the
       flow's extraction (see section 2); not kept
   * - r15c
     - ``make signoff THREADS=8 SIGNOFF_ARGS="--release --record"`` on a clean
       checkout of 94be30c with an empty build folder
     - own checks all passed (the target's failed list named only the two sign-off
       runs); both sign-off runs stopped with SIGNOFF ERROR, since the command takes
       no record in a release run
   * - r15d
     - ``signoff run signoff/jessheim_dpd.toml -j 6 --record`` and the same for
       ``jessheim_dpd_177.toml``, side by side, on the project's build of a74f3e2
       (the layout of r15c, equal file for file: final.def and final.v)
     - 133 MHz: SIGNOFF PASS, 30 passed (frozen, levels, faults and record not applicable). 177.333 MHz: SIGNOFF OPEN, 25 passed; open: bench, coverage, mutants, gatesim and goals, all on the locked workload run and all in signoff/pending. runs/signoff.csv rewritten (38 figures)
   * - r15e
     - ``make signoff THREADS=12 SIGNOFF_ARGS=--release`` on a clean checkout of
       88f7edb (the record of r15d and the pending list with it) with an empty build folder
     - own checks all passed; 133 MHz: SIGNOFF PASS with the release bars, 31 passed, record 22 of 22 equal; 177.333 MHz: SIGNOFF FAIL, 26 passed, record 20 of 20 equal, with bench, coverage, mutants, gatesim and goals failed (the pending items of the locked workload run, which the release bars do not admit)

The layout that a clean checkout builds is the one of the project's build: final.def
and final.v of r15c are byte for byte those of r15a.

2 Causes and fixes
------------------

rst_n. The repair after the clock tree buffers every switching port, and then
rebuffers the timing-critical nets; on rst_n it moved the port buffer's loads back
onto the port net, so the port met the reset synchronizer's first flop and the
feedback FIFO's reset AND gate directly. scan_mode met one inverter directly, since
the port buffering passes over inputs held by case analysis; sign-off did not name
it, and the ECO stage buffers it by the same rule. Each port now drives one
sg13g2_buf_4, which takes all of its former loads.

fb_clk slew. The hand-built fb_clk tree splits the free flops into leaves by halves
along the longer side of their box, with no bound on distance. One leaf,
fb_clock_free_leaf_1, took the feedback FIFO's write-reset synchronizer beside the
pin (two flops) with three flops at the far end of the FIFO, and sat between them,
1.15 mm from the pair; at typical those two pins saw 157.42 ps against 150 ps. The
ECO stage gives the pair an sg13g2_buf_8 of its own beside them. The free branch's
root buffer already drove eight leaves, the Liberty fanout limit, so the new leaf
hangs on the net one level up. The pair's clock now arrives about 0.5 ns earlier
than the other fb_clk flops at slow; their hold and removal paths into the FIFO had
0.406 ns and 0.718 ns at fast before the change, and sign-off's slack check passes
(r15d).

fb_clk latency (DS-3). The gated flops' latency is set by the 1.8 mm wire from the
pin to the eight FIFO entry gates, driven by one sg13g2_buf_16 (0.192 ns in the
buffer, 0.423 ns to the gate's output at slow in the flow's extraction). r15b gave
half of the gates a second sg13g2_buf_16 at the pin, on the view that each buffer
would drive half the load. The load is the wire, not the gates' pins, so each
buffer still drove a full-length wire and the pin net gained a second large input:
the register mean moved from 0.946 to 0.979 ns, later by 0.033 ns. The figures come
from one session on the eco and finish databases that averaged report_arrival over
every fb_clk register clock pin at slow, on the flow's extraction rules without the
sign-off derates; that script was not kept, and the figures are lower than those of
``make clock-latency``, which reads the hand-off SPEF. The trial was not kept. With
the leaf of the write-reset pair, ``make clock-latency`` gives 0.975 ns (was
0.983 ns), 0.018 ns over the target; the row stays in signoff/pending.

3 Figures
---------

The figures of r15d against r14 (the same RTL and layout before the ECO stage) are
given in the table below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - r14, 133 MHz
     - r15d, 133 MHz
     - r14, 177.333 MHz
     - r15d, 177.333 MHz
   * - Verdict
     - FAIL, 28 passed
     - PASS, 30 passed
     - FAIL, 23 passed
     - OPEN, 25 passed
   * - Cells, cell area after layout
     - 63,768, 1,173,743 um2
     - 63,771, 1,173,795 um2
     - same layout
     - same layout
   * - Setup, func, slow
     - +2.109 ns
     - +2.109 ns
     - +0.286 ns
     - +0.286 ns
   * - Hold, worst of both modes, fast
     - +0.091 ns
     - +0.090 ns
     - +0.091 ns
     - +0.090 ns
   * - Setup, shift, slow
     - +27.329 ns
     - +27.308 ns
     - +27.329 ns
     - +27.308 ns
   * - Feedback input, setup at slow / hold at fast
     - +14.697 / +0.145 ns
     - +14.717 / +0.134 ns
     - +7.404 / +0.145 ns
     - +7.424 / +0.134 ns
   * - Modem input, status output, DAC output, setup at slow
     - +2.411, +3.210, +2.286 ns
     - unchanged
     - +0.588, +1.387, +0.463 ns
     - unchanged
   * - Worst clock slew at typical
     - 157.42 ps (2 pins over 150)
     - 81.29 ps
     - 157.42 ps
     - 81.29 ps
   * - Ports without a buffer
     - 1 (rst_n)
     - 0
     - 1
     - 0
   * - fb_clk register mean at slow (clock-latency; r06 0.857 ns)
     - 0.983 ns
     - 0.975 ns
     - same layout
     - same layout
   * - fb_clk port registers mean at slow
     - 0.900 ns
     - 0.914 ns
     - same layout
     - same layout
   * - clk mean, spread, port registers at slow
     - 2.210, 0.213, 2.217 ns
     - unchanged
     - same layout
     - same layout
   * - SRAM lead, least at slow
     - 1.017 ns
     - 1.017 ns
     - same layout
     - same layout
   * - Hold buffers
     - 1,263, 0.98 %
     - unchanged
     - same layout
     - same layout
   * - Power, clock network (buffers and gates)
     - 68.8 mW, 13.5 mW (workload)
     - 68.8 mW, 13.5 mW
     - 74.2 mW, 16.9 mW (training run)
     - 74.2 mW, 16.9 mW
   * - Static IR drop, VDD
     - 0.145 %
     - 0.145 %
     - 0.194 %
     - 0.194 %
   * - Coverage, lines / branches
     - 99.4 / 98.9 %
     - 99.4 / 98.9 %
     - not measured
     - not measured (pending)
   * - Mutants, all / control
     - 93 %, 100 %
     - 93 % (28 of 30), 100 % (20 of 20)
     - not judged
     - not judged (pending)
   * - Bench runs
     - 12 of 12
     - 12 of 12
     - 11 of 12
     - 11 of 12 (workload pending)

The clock network power is the sum of the clock buffers' and clock gates' rows in
the sign-off power run's instance table. The cell count is the layout's standard
cells without fill, from eco.rpt and finish.rpt.

A few lines of the reports (signoff/reports/r15_run.txt):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 360 s
   PASS  clocks       16 of 16 items passed, 825 s
   PASS  slack        39 of 39 items passed, 392 s
   SIGNOFF PASS jessheim_dpd: 30 passed; not applicable: frozen, levels, faults, record
   OPEN  gatesim      22 of 24 items passed, 1527 s
   SIGNOFF OPEN jessheim_dpd_177 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, levels, faults, record

4 Failed or unchecked
---------------------

- The 177.333 MHz configuration's bench, coverage, mutants, gatesim and goals, on the
  locked workload run (pending); that configuration cannot end SIGNOFF PASS, or pass
  the release bars, while the testbench is locked.
- The fb_clk latency target of design review DS-3: 0.975 ns against at most 0.957 ns
  (pending, project key).
- The SRAM cycle time at 177.333 MHz (DS-4), which no check sees.
- The release bars at 177.333 MHz (r15e), for the pending items above.
- The fb_clk tree stage still groups distant flops into one leaf; the ECO stage mends
  the result, not the cause.
