r18: functional ECO on release 2.0, release 2.1 at both grades
==============================================================

1 Runs
------

Release 2.1 fixes two defects of the port function that release 2.0 shipped as
listed misses, and lays the change out as a functional ECO on the routed release
2.0 database (specification, sections 1.3 and 8.1). The runs of this record are
given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Command
     - Result
   * - r18e
     - ``make eco-start THREADS=8``, then ``make eco THREADS=8``, in the project's
       build folder on the tree of commit 3d2fe86
     - start rebuilt from d3444cf with the DEF digest of r16a (final.def: OK);
       15 of 22,403 endpoints changed, patch proved equal to the new synthesis
       register by register; 57 cells added, 26 removed, no start cell moved or
       resized, 0 router violations, 0 antenna nets; setup and hold met at both
       grades in the flow
   * - r18p
     - ``signoff run signoff/CONFIG.toml -j 4 --only frozen,equiv,structure,
       crossings,placement,routing,antenna,slack,clocks,electrical,rebuilt`` for
       both configurations on the build of r18e
     - SIGNOFF PARTIAL at both, all 11 checks passed
   * - r18a
     - ``signoff run signoff/jessheim_dpd.toml -j 6 --record`` and the same for
       ``jessheim_dpd_177.toml``, side by side, on the build of r18e (commit
       2a0bb54)
     - 133 MHz: SIGNOFF PASS, 31 passed; 177.333 MHz: SIGNOFF PASS, 31 passed
       (the frozen check judged at both; levels, faults and record not
       applicable). runs/signoff.csv rewritten (commit 765ae0e)
   * - r18b
     - ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release`` on a clean
       checkout of 765ae0e with an empty build folder
     - start rebuilt with r16a's digest; the ECO's final.def and final.v equal
       r18e's byte for byte (the GDS streams have the same size and differ in
       3,054 bytes, from the library header's date on, not examined further);
       every own check passed (make exited 0); 133 MHz: SIGNOFF PASS with the
       release bars, 32 passed, record 22 of 22 equal; 177.333 MHz: SIGNOFF PASS
       with the release bars, 32 passed, record 22 of 22 equal; ``signoff lock``
       passes. Release 2.1 is released at both grades on 765ae0e

2 Causes and fixes
------------------

Automatic mode starts its captures and trainings without a packet between them. A
training starts in the cycle after its capture completes, or a few cycles later
when the engine is still busy, and a capture starts into the buffer that a training
has just freed. A CAPTURE_READ accepted in one of those cycles passes the busy
rules of release 2.0, but its access reaches the buffer only at the second edge
after acceptance. By then the adaptation engine, or the record write of the next
capture, which has priority at the buffer port, has taken the port, and the reply,
four cycles after acceptance, is OK with entry 0's word or with the read register's
old word (design review EC-1). A CAPTURE_READ of either buffer now replies BUSY
while automatic mode runs, from the cycle in which AUTO is accepted until ABORT has
stopped its capture and training. Capture buffers are read with automatic mode
stopped, and manual mode keeps its rules.

After a slip that left a realignment run count at 8, a pop in the cycle after the
lock pop read that count, because the counts were cleared only with the lock pair's
own count, one edge later. It then skipped or slipped, although every lock clears
both counts. Both counts now clear at the edge that ends the lock pop's cycle: the
run-count gate enable takes the lock, and each count loads 0 on it. The lock pop's
cycle carries no counted pair, so the port function is the written rule, and the
skip and discard selects keep their function (design review EC-2). The stale count
is reached from the ports only through a phase jump of fb_clk (specification,
section 11), which ``make relock-ports`` gives at both periods.

The patch computed from the new synthesis is the CAPTURE_READ decision and the run
counts, as the plan expected: 15 of the 22,403 endpoints changed, the D pins of
run_late and run_early (8), of the configuration unit's host_cap_valid,
rep_data[16] (the status field of the reply word), rep_valid and state[0] (4), and
the enables of the run-count gate and of the configuration unit's capture-read and
reply gates (3). The apply stage reconnected those 15 pins to 45 new cells and
removed the 26 start cells left driving nothing. The first apply stopped at once,
because the release 2.0 layout already holds cells and nets named eco\_ (its
closure stage's port buffers), and the patch script refused them. New cells and
nets now take the prefix patch\_. The functional repair found setup at 177.333 MHz
of +0.108 ns at slow in the flow's extraction, on a path through the patch, under
the stage's 0.2 ns margin, and added 12 buffers next to the patch, which brought
it to +0.191 ns. Hold needed no repair. No start cell moved or changed size.

Release 1.2's bad input of the apply stage was a hand-written patch for the release
1.1 database, which cannot apply to release 2.0. ``eco-apply-bad`` now adds one
stitch to the real patch, naming scan_en as the scan source of the first scan
flop's scan data pin, and the apply stage refuses it ("fault: stitch of
u_adaptation.closing$_DFFE_PP0P_: ... reaches u_config.lut_wdata\[25\], the
patch says scan_en"). Every reconnect of this patch replaces a removed driver, so
none can be left out without an undriven net, and ``eco-patch-bad`` now gives the
first reconnect the net of another instead; the register-by-register proof fails
it (exit 1, "differs: D u_capture.run_early[0]").

3 Patch and frozen figures
--------------------------

The figures of the patch, from the stage reports of r18e and the frozen check of
r18a, are given in the table below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Endpoints compared, changed
     - 22,403, 15 (12 D pins, 3 clock gate enables, no reset pin)
   * - Registers and clock gates added or retired
     - none
   * - Cells added (frozen check)
     - 57: 45 of the patch, 12 repair buffers
   * - Cells removed, resized, moved (frozen check)
     - 26, 0, 0
   * - Nets rerouted (frozen check)
     - 195, 0.30 % of the signal nets
   * - Fill cells removed under new cells, fill cells placed again
     - 58, 73
   * - Scan flops, chains
     - 10,026, 16 (unchanged)
   * - Global route overflow, router violations, antenna nets
     - 0, 0, 0

The worst paths through the patch's cells, in the flow's extraction after the
finish stage (eco_grade_177.rpt, eco_grade_133.rpt), are given in the table below.

.. list-table::
   :header-rows: 1

   * - Path through the patch
     - 177.333 MHz
     - 133 MHz
   * - Setup at slow, u_config.skid_count[1] to u_config.gain_chain0[10]
     - +0.345 ns
     - +2.168 ns
   * - Hold at fast, u_config.capture_result[0] to u_config.rep_data[16]
     - +0.226 ns
     - +0.226 ns

4 Before and after
------------------

The figures of both grades against run r17, release 2.0 (r17a, on the layout of
r16a), are given in the table below. Sign-off figures are those of r18a, clock
figures those of ``make clock-latency`` on the ECO layout.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 133 MHz, r17
     - 133 MHz, r18
     - 177.333 MHz, r17
     - 177.333 MHz, r18
   * - Sign-off verdict
     - PASS, 30 passed
     - PASS, 31 passed
     - PASS, 30 passed
     - PASS, 31 passed
   * - Setup, worst of both modes, slow
     - +2.114 ns
     - +2.115 ns
     - +0.291 ns
     - +0.292 ns
   * - Hold, worst of both modes, fast
     - +0.098 ns
     - +0.098 ns
     - +0.098 ns
     - +0.098 ns
   * - Modem input, setup at slow / hold at fast
     - +2.245 / +0.171 ns
     - +2.246 / +0.170 ns
     - +0.422 / +0.171 ns
     - +0.423 / +0.170 ns
   * - Synthesis cells (sign-off count)
     - 52,802
     - 52,798
     - same
     - same
   * - Cell area, wire length
     - 1,171,070 um2, 3,705,680 um
     - 1,171,335 um2, 3,709,207 um
     - same layout
     - same layout
   * - Mean clock latency at slow, clk / fb_clk / port registers of clk and fb_clk
     - 2.206 / 0.905 / 2.215 and 0.833 ns
     - 2.207 / 0.905 / 2.216 and 0.833 ns
     - same
     - same
   * - SRAM lead, least at slow / fast
     - 1.063 / 0.439 ns
     - 1.063 / 0.439 ns
     - same
     - same
   * - Hold buffers
     - 1,296, 1.01 %
     - 1,296, 1.01 %
     - same
     - same
   * - Power at typical, clock network part
     - 68.80 mW, 13.48 mW
     - 68.82 mW, 13.48 mW
     - 91.72 mW, 17.97 mW
     - 91.75 mW, 17.97 mW
   * - Static IR drop, VDD / VSS, at the chip's feed points
     - 0.145 / 0.099 %
     - 0.145 / 0.099 %
     - 0.194 / 0.132 %
     - 0.194 / 0.132 %
   * - Bench runs, gate-level runs
     - 12 of 12, 24 of 24
     - 12 of 12, 24 of 24
     - 12 of 12, 24 of 24
     - 12 of 12, 24 of 24
   * - Coverage, lines / branches
     - 99.4 / 98.9 %
     - 99.4 / 98.9 %
     - 99.4 / 98.9 %
     - 99.4 / 98.9 %
   * - Mutants, all / control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Sample interval, training of 256 pairs
     - 4, 1,034 cycles
     - 4, 1,034 cycles
     - 4, 1,034 cycles
     - 4, 1,034 cycles

The 31st check of r18a is the frozen check: ports, pins, pin order, outline and
placement unchanged against the rebuilt release 2.0 database, with the 26 removed
cells excepted and every exception matched. The worst setup path at both grades is
release 2.0's (u_chain0.u_lut_odd A_DOUT[1] to the actuator's gain_odd[1]), and
the worst hold path too. The abstract is equal to release 2.0's byte for byte, and
the ten committed views equal the rebuilt ones (rebuilt check); the timing models
changed in their figures only, with the same pins and arcs (check-views). The
mutant draw has the two survivors of release 2.0 (the window's prev_i without
reset and its suffix gate's enable stuck at 1); the window unit is unchanged, and
``make prove-mutant-cuts MUTANT_CUTS="window_prev_i_unreset
window_prev_gate_open"`` proved both at their cut again on this RTL (215 s and
635 s, run by hand).

5 The testbench
---------------

The testbench, its case data and the reference model are those of d3444cf:
``git diff d3444cf -- tb/ model/ tests/cases`` is empty. No run of the testbench
sends a CAPTURE_READ while automatic mode runs (a counter bound into the top level
read 0 in every bench and long run at 7.519 and 5.639 ns), so no expected reply
changed. The new tests are in files of their own: tests/host_reads (the
automatic-mode read run and its checker), tests/relock (the top-level relock
run), and the compares of tests/host_reads and tests/lut_trace, which now take
release 2.0's RTL with a list of changed replies (tests/host_reads/changed_replies.txt,
empty, since no host-reads or lut-trace run reads a buffer in automatic mode). The
trace monitor of the host-reads run was 79 bits wide for 94 bits of outputs, so it
had left out tx_strobe, cfg_ready, sts_valid, sts_last and sts_data[31:21]; it now
traces all of them.

The own checks of the two fixes, each with its bad input, were run in the project's
build folder and are given in the table below.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - host-reads-auto
     - 2 runs (chains 0 and 1), each 62 windows, 558 offsets, 536 reads in them,
       22 offsets not reachable (the settle after AUTO and ABORT, the packets
       themselves, a reply still owed), 0 failed of 28,876 reads
   * - host-reads-auto-bad (release 2.0's RTL)
     - each run fails 108 reads (74 taken late, 22 OK with the entry's word and 12
       OK with a wrong word while automatic mode ran), 4 of the wrong words at a
       capture start into the buffer that its training freed in the cycle before
       (EC-1), for example cycle 8127, buffer 1, entry 229
   * - relock-counts, relock-counts-bad
     - PASS (13 checks); release 2.0's capture unit fails 2 of 13
   * - relock-ports, relock-ports-bad
     - at 7.519 and 5.639 ns the pop after the lock pop (cycle 3403) reads RUN_LATE
       0 and pairs; on release 2.0's RTL it reads 8 and slips, and STATUS shows
       SLIP_SEEN
   * - host-reads, lut-trace
     - 3 and 13 runs equal to release 2.0 in every reply, output change and LUT
       access; no listed change

6 Excerpts
----------

A few lines of the reports of r18a and the ECO stages (signoff/reports/r18_run.txt):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 607 s
   frozen figures: cells_added=57 cells_removed=26 cells_resized=0 cells_moved=0 nets_rerouted=195
   power/total: 91.75 mW on the run test=workload, mode func, corner typ_1p20V_25C
   ir/drop/VDD: 0.19375 % (at most 3), 2.32 mV at clkbuf_3_1__f_clk (452.88, 626.972)
   SIGNOFF PASS jessheim_dpd_177: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS jessheim_dpd: 31 passed; not applicable: levels, faults, record
   eco_patch: 22403 endpoints compared, 15 changed in 16 s
   eco_patch: register-by-register proof: exit 0 in 6 s (0 equal, 1 not equal, other no answer)
   worst setup path through the patch      0.345 ns   (eco_grade_177.rpt)

From the release run r18b:

.. code-block:: text

   final.def: OK
   host-reads-auto: 2 runs, 0 failed
   host-reads-auto-bad: 2 runs, 0 failed
   relock-counts-bad: PASS (the case fails on release 2.0's unit)
   relock-ports-bad: 0 failed
   PASS  frozen       6 of 6 items passed, 504 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS jessheim_dpd: 32 passed; not applicable: levels, faults
   SIGNOFF PASS jessheim_dpd_177: 32 passed; not applicable: levels, faults

7 Failed or unchecked
---------------------

- The SRAM cycle time at 177.333 MHz (DS-4), which no check sees.
- In the cycle after a manual capture takes its last pair, a CAPTURE_READ of the
  other buffer replies BUSY even when that buffer is FULL or FREE, while the
  CAPTURE reply is still owed (the configuration unit's buffer choice already
  points at the next buffer). This is in release 2.0 too. The interface document's
  cycle table gives it, but the busy table does not, and no test reads in that
  cycle.
- The stale run count was shown at the ports only with a phase jump of fb_clk; that
  no other stimulus reaches it rests on the argument of specification section 11.
- 22 of the 558 offsets of the automatic-mode read test cannot be reached, because
  no packet can be accepted in them; the test lists each with its cause.
- The mutant cut proofs rest on the reading that each cut holds every reader of
  the mutated registers; they were run by hand in r17 and not again here.
