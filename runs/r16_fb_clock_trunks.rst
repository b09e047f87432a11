r16: wide fb_clk trunks, release 2.0 signed off again
=====================================================

1 Runs
------

Run r15 left the fb_clk register mean at slow 0.018 ns over the target of design
review DS-3 (0.975 ns against at most 0.957 ns, release 1.0's 0.857 ns plus 0.1 ns).
The runs of this record are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Command
     - Result
   * - r16a
     - ``make gds views THREADS=8`` and ``make clock-latency`` on commit ed6fd01 in
       the project's build folder (the stages from the tree on were redone)
     - fb_clk register mean at slow 0.905 ns (was 0.975 ns); flow slacks after the
       ECO stage +0.191 / +0.086 ns (were +0.138 / +0.072 ns); 0 router
       violations, 0 antenna nets
   * - r16b
     - ``signoff run signoff/jessheim_dpd.toml -j 6 --record`` and the same for
       ``jessheim_dpd_177.toml``, side by side, on the build of r16a with the views
       of commit ad5eb5f
     - 133 MHz: SIGNOFF PASS, 30 passed (frozen, levels, faults and record not
       applicable). 177.333 MHz: SIGNOFF OPEN, 25 passed; open: bench, coverage,
       mutants, gatesim and goals, all on the locked workload run and all in
       signoff/pending. runs/signoff.csv rewritten (commit 40df221)
   * - r16c
     - ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release`` on a clean
       checkout of 40df221 with an empty build folder
     - final.def and final.v equal those of r16a byte for byte; own checks all
       passed (the target's failed list named only sign-off:jessheim_dpd_177);
       133 MHz: SIGNOFF PASS with the release bars, 31 passed, record 22 of 22
       equal; 177.333 MHz: SIGNOFF FAIL, 26 passed, record 20 of 20 equal, with
       bench, coverage, mutants, gatesim and goals failed (the pending items of
       the locked workload run, which the release bars do not admit)
   * - r16d
     - probe, not a project check: the kit's antenna deck with the change that
       the sign-off command's notes on closing give for IHP (a net's cumulative
       ratio is waived only where more than 0.16 um2 of diode joins it), run by
       KLayout on the GDS of r15 and of r16a
     - 0 markers on either GDS; the deck was not run on a damaged GDS, so a
       marker-free result shows only that no rule of the deck fired

2 Cause and fix
---------------

The hand-built fb_clk tree (flow notes, section 7.2) drives the eight FIFO entry
gates from one sg13g2_buf_16 at the pin, and the free leaves from a second one. In
release 2.0 each of these two trunks is about 2 mm of wire (2,083 um to the gates
and 2,277 um to the free leaves, in the routed database of r15). Run r15b had shown
that the trunk's wire, not the gates' pins, sets the delay: a second root buffer
taking half of the gates made the gated flops later. The flow's clock wire estimate
on Metal4 and Metal5 is about 0.65 ohm and 0.13 fF a micron, so a 2 mm trunk of
minimum width has about 1.3 kohm and 0.27 pF, a distributed delay of about 0.18 ns
at typical before any derate.

The cts stage now gives both trunks a non-default rule of three times the layer's
width and twice its spacing on Metal3 to Metal5 (``fb_trunk_width`` and
``fb_trunk_spacing`` in flow/settings.tcl). A third of the resistance, for a
somewhat larger capacitance, roughly halves that delay. At placement the tree stage
estimated the gated flops at 0.888 ns with the rule, against 0.987 ns without it.
The padding of the free branch works as before (two pads, as in r15). The ECO stage
made the same three edits as in r15.

The figures of ``make clock-latency`` at slow, on the routed netlist with the
hand-off SPEF, are given in the table below.

.. list-table::
   :header-rows: 1

   * - fb_clk registers
     - r06 (release 1.0)
     - r15d
     - r16a
   * - All, mean (least, greatest)
     - 0.857 ns
     - 0.975 ns (0.474, 1.003)
     - 0.905 ns (0.474, 0.936)
   * - Behind the FIFO entry gates (192), mean
     -
     - 0.992 ns
     - 0.922 ns
   * - Free (42), mean
     -
     - 0.898 ns
     - 0.826 ns
   * - Port registers (24), mean
     - 0.857 ns
     - 0.914 ns
     - 0.833 ns

The least figure, 0.474 ns, is the write-reset synchronizer's pair on the leaf that
the ECO stage gives it. The clk figures moved by a few picoseconds, since the
stages after the tree were redone: register mean 2.206 ns (was 2.210 ns), arrival
spread 0.188 ns (2.105 to 2.293 ns; was 0.213 ns), port registers 2.215 ns, SRAM
lead at least 1.063 ns at slow and 0.439 ns at fast.

The SRAM lead rows of runs r14 and r15 (1.017 / 0.425 ns) took the report's line
"SRAM clock pins, least", which is the least SRAM clock latency, not the least lead.
The least lead of the r15 layout in the same report is 1.054 ns at slow and 0.437 ns
at fast; both figures meet the target of about 1.0 ns at slow and at least 0.4 ns at
fast. Release 1.2's figures (1.076 / 0.458 ns) were not read again.

3 Figures
---------

The figures of r16b against r15d (the layout before the change) are given in the
table below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - r15d, 133 MHz
     - r16b, 133 MHz
     - r15d, 177.333 MHz
     - r16b, 177.333 MHz
   * - Verdict
     - PASS, 30 passed
     - PASS, 30 passed
     - OPEN, 25 passed
     - OPEN, 25 passed
   * - Standard cells, cell area after layout (finish.rpt)
     - 63,771, 1,173,795 um2
     - 63,377, 1,171,019 um2
     - same layout
     - same layout
   * - Setup, func, slow
     - +2.109 ns
     - +2.114 ns
     - +0.286 ns
     - +0.291 ns
   * - Hold, worst of both modes, fast
     - +0.090 ns
     - +0.098 ns
     - +0.090 ns
     - +0.098 ns
   * - Setup, shift, slow (scan_out included)
     - +27.308 ns
     - +27.391 ns
     - +27.308 ns
     - +27.391 ns
   * - Modem input, setup at slow / hold at fast
     - +2.411 / +0.168 ns
     - +2.245 / +0.171 ns
     - +0.588 / +0.168 ns
     - +0.422 / +0.171 ns
   * - Status output, setup at slow / hold at fast
     - +3.210 / +0.179 ns
     - +3.195 / +0.186 ns
     - +1.387 / +0.179 ns
     - +1.372 / +0.186 ns
   * - DAC output, setup at slow / hold at fast
     - +2.286 / +0.187 ns
     - +2.301 / +0.175 ns
     - +0.463 / +0.187 ns
     - +0.478 / +0.175 ns
   * - Feedback input, setup at slow / hold at fast
     - +14.717 / +0.134 ns
     - +14.735 / +0.126 ns
     - +7.424 / +0.134 ns
     - +7.442 / +0.126 ns
   * - Scan input / output, shift, hold at fast
     - +0.119 / +0.195 ns
     - +0.119 / +0.205 ns
     - same
     - same
   * - Worst clock slew at typical
     - 81.29 ps
     - 96.58 ps
     - 81.29 ps
     - 96.58 ps
   * - Hold buffers (finish.rpt)
     - 1,263, 0.98 %
     - 1,296, 1.01 %
     - same layout
     - same layout
   * - Power, clock network (buffers and gates)
     - 68.8 mW, 13.5 mW (workload)
     - 68.8 mW, 13.5 mW
     - 74.2 mW, 16.9 mW (training run)
     - 74.1 mW, 16.9 mW
   * - Static IR drop, VDD
     - 0.145 %
     - 0.145 %
     - 0.194 %
     - 0.194 %
   * - Coverage, lines / branches
     - 99.4 / 98.9 %
     - 99.4 / 98.9 %
     - not measured (pending)
     - not measured (pending)
   * - Mutants, all / control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - not judged (pending)
     - not judged (pending)
   * - Bench runs
     - 12 of 12
     - 12 of 12
     - 11 of 12 (workload pending)
     - 11 of 12 (workload pending)

The clock network power is the sum of the clock buffers' and clock gates' rows in
the sign-off power run's instance table, as in r15. The interface figures were
written by scripts/timing_excerpt.py from the sign-off runs' sta.tsv files. The
modem input's setup slack at 177.333 MHz fell by 0.166 ns with the placement after
the redone tree stage; it is the least interface slack of that grade, at 7.5 % of
the period.

A few lines of the reports (signoff/reports/r16_run.txt):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 330 s
   PASS  clocks       16 of 16 items passed, 521 s
   PASS  drc          3 of 3 items passed, 3689 s
   SIGNOFF PASS jessheim_dpd: 30 passed; not applicable: frozen, levels, faults, record
   OPEN  gatesim      22 of 24 items passed, 1066 s
   SIGNOFF OPEN jessheim_dpd_177 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, levels, faults, record

4 Failed or unchecked
---------------------

- The 177.333 MHz configuration's bench, coverage, mutants, gatesim and goals, on the
  locked workload run (pending); that configuration cannot end SIGNOFF PASS, or pass
  the release bars, while the testbench is locked.
- The SRAM cycle time at 177.333 MHz (DS-4), which no check sees.
- The fb_clk tree stage still groups distant flops into one leaf; the ECO stage mends
  the result, not the cause.
- The release bars at 177.333 MHz (r16c), for the pending items above.
- The strict antenna deck of r16d is a probe run twice by hand, with no damaged input
  and no make target.
