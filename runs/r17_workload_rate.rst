r17: the workload at each grade's feedback rate, release 2.0 at both grades
==========================================================================

1 Runs
------

Until this run the testbench's workload run clocked fb_clk at 30.075 ns at any clk
period, so at 5.639 ns its captures ended SLIP and the 177.333 MHz configuration
could not sign off (design review DS-6). The testbench now clocks the workload's
fb_clk at four clk periods of the run; the RTL, the layout and the views are those
of release 2.0 (run r16a). The runs of this record are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Command
     - Result
   * - r17p
     - probe, not a project check: the bench of commit 95ec785 built as
       ``make bench-long`` builds it, run ``+test=workload +period_ns=7.519`` with
       and without ``+workload_fb_ns=30.075``, and ``+period_ns=5.639`` with and
       without it
     - at 7.519 ns: 1,923 checks, 0 failed, 35 packets, 6,431 cycles, sample
       interval 4, training 1,034 cycles, at both 30.075 ns and 30.076 ns; the
       two logs differ only in the printed fb_clk period and the simulator's
       run time. At 5.639 ns: the same counts and figures at 22.556 ns, and
       9 of 1,451 checks failed at 30.075 ns, the first a CAPTURE replying SLIP
   * - r17q
     - ``make gds views THREADS=8`` in the project's build folder after the grade
       constraint files' banners changed (commit d0a7c0e), which redid every stage
       from synthesis
     - final.def and final.v equal to r16a's byte for byte (SHA-256 250e31e0...
       and 0f951a0a...), every committed view equal to the rebuilt one
   * - r17a
     - ``signoff run signoff/jessheim_dpd.toml -j 6 --record`` and the same for
       ``jessheim_dpd_177.toml``, side by side, on the build of r17q (commit
       be487bc)
     - 133 MHz: SIGNOFF PASS, 30 passed. 177.333 MHz: SIGNOFF PASS, 30 passed
       (frozen, levels, faults and record not applicable at both).
       runs/signoff.csv rewritten (commit d3444cf)
   * - r17m
     - ``make prove-mutant-cuts MUTANT_CUTS="window_prev_i_unreset
       window_prev_gate_open"`` on commit be487bc
     - both survivors of the r17a draws proved at their cut: prev_i without
       reset after 279 s, the suffix gate's enable stuck at 1 after 640 s
   * - r17b
     - ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release`` on a clean
       checkout of d3444cf with an empty build folder
     - final.def and final.v equal those of r16a byte for byte; own checks all
       passed (make exited 0 with no failed list), workload-rate-bad among them;
       133 MHz: SIGNOFF PASS with the release bars, 31 passed, record 22 of 22
       equal; 177.333 MHz: SIGNOFF PASS with the release bars, 31 passed, record
       22 of 22 equal. Release 2.0 is released at both grades on d3444cf

2 The testbench's change
------------------------

The testbench's difference from commit 40df221, where release 2.0 was first signed
off at 133 MHz, is the whole of ``git diff 40df221 d3444cf -- tb/``:

.. code-block:: diff

   --- a/tb/jessheim_dpd_tb.sv
   +++ b/tb/jessheim_dpd_tb.sv
   @@ -2092,7 +2092,12 @@ virtual task run_workload();

        load_case("datapath");
        model_self_test();
   -    fb_period_ns = 30.075;
   +    // fb_clk at the ADC rate of the grade under test, four clk periods of
   +    // +period_ns; +workload_fb_ns sets another period
   +    if (!$value$plusargs("period_ns=%f", fb_period_ns))
   +        fb_period_ns = 7.519;
   +    fb_period_ns = 4.0 * fb_period_ns;
   +    void'($value$plusargs("workload_fb_ns=%f", fb_period_ns));
        tx_junk      = 1'b0;
        bring_up();

The sign-off command adds ``+period_ns`` of the configuration's first clock to every
run, so the workload runs fb_clk at 30.076 ns at 133 MHz and at 22.556 ns at
177.333 MHz, the latter the specification's period exactly. No check, tolerance,
run, case or seed changed, and the other eleven runs run the same code. The case
data, the cell models, the long-run list and both limits files are as at 40df221
(``signoff lock``: 0 of 25 locked files missing or changed). At 133 MHz the
workload now runs 1 ps a period slower than before; why 30.076 ns rather than
30.075 ns is given in the specification, section 11. The grade stand-in testbench
(tests/grade_workload_tb.sv, ``make bench-grade``) is removed, and
``make workload-rate-bad`` keeps the wrong rate as a bad input: at 5.639 ns with
``+workload_fb_ns=30.075`` the workload must fail with a SLIP reply. It was seen
to refuse a good input once, ``WORKLOAD_RATE_BAD_NS=22.556`` ("the workload at
22.556 ns and 5.639 ns passed, it must fail", exit 2).

3 Figures
---------

The figures of the 177.333 MHz configuration that the workload now gives, against
r16b, where the workload failed and power and IR took the training run, are given
in the table below. The layout is the same, so timing, clocks, routing, DRC and LVS
are as in r16 and are not repeated.

.. list-table::
   :header-rows: 1

   * - 177.333 MHz
     - r16b
     - r17a
   * - Bench runs at 5.639 ns
     - 11 of 12 (workload pending)
     - 12 of 12
   * - Gate-level runs, synthesized and final netlist
     - 22 of 24 (the workload on both netlists pending)
     - 24 of 24 (each from three random starts and all ones)
   * - Sample interval, workload
     - not measured (the workload failed)
     - 4 cycles (goal at most 4)
   * - Training, 256 pairs, workload
     - not measured
     - 1,034 cycles (goal at most 1,040)
   * - Coverage, lines / branches
     - not measured (pending)
     - 99.4 / 98.9 % (1,992 of 2,004, 742 of 750)
   * - Mutants, all / control
     - not judged (pending)
     - 28 of 30 (93 %), 20 of 20 (100 %)
   * - Power at typical, its clock network part
     - 74.1 mW, 16.9 mW (training run)
     - 91.7 mW, 18.0 mW (workload, 36.27 us)
   * - Static IR drop, VDD / VSS, at the chip's feed points
     - 0.194 % (VDD)
     - 0.194 % / 0.132 % (2.32 / 1.58 mV)
   * - Sign-off verdict
     - SIGNOFF OPEN, 25 passed
     - SIGNOFF PASS, 30 passed

The workload's energy is 3,327 nJ at both grades (48.36 us at 133 MHz, 36.27 us at
177.333 MHz), so its power at 177.333 MHz is the 133 MHz figure, 68.8 mW, times
the clock ratio of 1.333; the training run of r16b was other activity. The worst
IR drop of both runs lies at the same clock buffer (clkbuf_3_1__f_clk) and is
0.194 % in both. The clock buffers switch alike in both runs, which would leave the
drop there as it was, but why the workload's greater power did not raise it was not
examined further. The two survivors of the mutant draw, the window's prev_i without reset
(survivor 2) and its suffix gate's enable stuck at 1 (survivor 14), are the two of
the 133 MHz draw; the module patches of tests/mutants prove both at their cut on
this RTL (r17m), so no test can kill them. The 133 MHz configuration gives what it
gave in r16b: 68.80 mW (r16b 68.80 mW), 13.5 mW of clock, IR 0.145 %, coverage
99.4 / 98.9 %, mutants 28 of 30 and 20 of 20, sample interval 4, training 1,034
cycles.

A few lines of the reports of r17a and, from the record line on, r17b
(signoff/reports/r17_run.txt):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 135 s
   PASS  gatesim      24 of 24 items passed, 1026 s
   PASS  mutants      2 of 2 items passed, 2212 s
   PASS  goals        3 of 3 items passed, 0 s
   power/total: 91.72 mW on the run test=workload, mode func, corner typ_1p20V_25C
   power/period/fb_clk: the workload test=workload runs fb_clk at 22.556 ns, and the mode func signs it off at 22.556 ns
   SIGNOFF PASS jessheim_dpd_177: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS jessheim_dpd: 30 passed; not applicable: frozen, levels, faults, record
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS jessheim_dpd: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS jessheim_dpd_177: 31 passed; not applicable: frozen, levels, faults

4 Failed or unchecked
---------------------

- The SRAM cycle time at 177.333 MHz (DS-4), which no check sees.
- At 133 MHz the workload's fb_clk moved from 30.075 ns to 30.076 ns. The
  workload's counts, figures and verdict are unchanged (r17p), but the two runs
  were compared by their summary lines only, not edge by edge; power moved by
  0.4 uW.
- The workload's fb_clk runs 133 ppm (133 MHz) and 177 ppm (177.333 MHz) fast
  against four of the simulator's clk periods, which are rounded to the
  picosecond; beyond the 100 ppm that the chip's clocks may differ by, as before
  (166 ppm at 30.075 ns).
- The mutant cut proofs (r17m) rest on the reading that each cut holds every reader
  of the mutated registers, as before; they were run by hand and are not an own
  check of ``make signoff``.
- ``make host-reads-auto`` and ``make relock-counts`` stay listed misses; the
  release keeps release 1.2's function at the ports.
