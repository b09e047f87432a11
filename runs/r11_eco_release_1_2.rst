r11 and r12: functional ECO and release 1.2
===========================================

1 Runs
------

Release 1.2 changes the capture unit's pairing, which now calibrates a lag for each
chain and realigns to it (specification, section 4.2), and lays the change out as a
functional ECO on the routed release 1.1 database (specification, section 8.1).
``make eco`` rebuilds the start from commit fcf0137, checks its DEF digest against
the recorded one, computes the patch and runs the six ECO stages in under three
minutes at 8 threads. The runs are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 8 10 50 32

   * - Run
     - Commit
     - Command, on a clean checkout
     - Result
   * - r11a
     - 8226a34
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
     - stopped once r11c had failed clocks; own checks clock-latency,
       clock-latency-bad and gating-share-bad failed
   * - r11b
     - 7bd22af
     - ``make signoff THREADS=8``
     - stopped after gating-share-bad failed
   * - r11c
     - 7bd22af
     - ``make eco views THREADS=8``, then ``signoff run
       signoff/jessheim_dpd.toml --release``
     - SIGNOFF FAIL (clocks), 31 passed
   * - r12a
     - 53d729f
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 31 passed, levels, faults and record not applicable; every own check passed
   * - r12b
     - 7cf052b
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
     - SIGNOFF PASS, 32 passed, levels and faults not applicable; every own check passed

runs/signoff.csv in the release commit 7cf052b was written by a sign-off run with
``--record`` and the figure-producing checks only, on the layout that r12a and r12b
rebuilt, because r12a was still running. r12a then ended SIGNOFF PASS, and the file
that it wrote is identical to the committed one. The record check of r12b compared
all 22 figures with it and found each equal to the recorded value.

2 Causes and fixes
------------------

The first ECO of the real patch met hold but missed setup at slow by 1.93 ns after
repair, on 112 endpoints, all in the pairing queue. The patch changes the select
logic of all 160 queue-entry flops, so each flop's multiplexer is copied into the
patch. Each new cell aimed at the centroid of the pins it connects, and the drivers
of the wide select nets drew the multiplexers away from their registers: the last
gate before a queue-entry flop stood up to 220 um from it and drove 0.12 pF. The
copied cones also carried 65 synthesis buffers, sized for synthesis's own fan-out
estimate, and the repair could only add buffers, since every cell was untouchable.
Three changes closed it. The synthesis buffers are joined through when the patch is
turned into Tcl lists. A new cell's aim leaves out nets of more than eight loads
where it has others, and a data or enable pin of a placed register or gate counts
four times, so a cone's last gate stands by its endpoint. The repair may size the
patch's own cells (start cells stay untouchable, and the stage fails if one
changes). Freeing the sizing alone made setup worse (-2.35 ns), and the aim rules
brought it to +0.08 ns in the flow, which sign-off read as -0.047 ns on one
endpoint. The register pull then gave +0.28 ns in the flow and +0.40 ns in
sign-off.

The gating report on the first ECO layout found two groups of six and seven flops
holding through shared multiplexers: the four age counts of the calibration, which
the RTL had left ungated as groups of three with their own load conditions.
Synthesis shared their hold select, so the register-group rule of specification
section 5.6 refused them. The age counts now load behind two gates of six flops each
(enable: a calibration pair), with the function unchanged.

Sign-off of r11c and r11a failed its clocks check on 28 clock pins at 278 ps of
slew at typical, against the limit of 150 ps: the flops behind the four new gates,
which each gate cell drove directly. Each new gate now drives a clock buffer
(sg13g2_buf_8) beside it, and the buffer its six or eight flops. Their arrival then
fell from 0.36 ns to 0.33 ns after the clk mean at slow. The flow's own limit report
had passed them, because it reads the Liberty's transition limit and not the
specification's clock slew limit.

Three own checks failed on the clean checkouts of r11a and r11b while they passed in
the working tree: clock-latency, clock-latency-bad and the third case of
gating-share-bad read the full flow's netlist from build/pnr when no netlist was
named, and a clean checkout of the ECO release has none there. They are now given
the release netlist.

The frozen check then refused one exception, ANTENNA_1, an antenna diode that the
ECO removes: the check passes over antenna diodes as it does over fill, and an
exception that matches no change is an error. The generated frozen section leaves
out both.

The release 1.2 synthesis of the first RTL dropped the unread register
``u_chain1.u_window.prev_mask[0]``, which release 1.1 kept, and the patch retired it.
The synthesis of the final RTL keeps it, so the patch retires only ``age0`` and
``drift_seen``.

3 Before and after
------------------

The figures of release 1.1 (run r10) and release 1.2 (run r12) are given in the
table below. Timing, power and IR drop are sign-off's, latency and gating the
project's own reports of the same layout, and the frozen figures sign-off's
comparison with the rebuilt release 1.1 database.

==========================================  ==================  ==================
Figure                                      r10 (release 1.1)   r12 (release 1.2)
==========================================  ==================  ==================
Registers, clock gates                      8,970, 174          9,002, 177
Cells, synthesis (sign-off count)           52,280              52,625
Cells after layout, cell area               62,328,             62,927,
                                            1,099,584 um2       1,107,056 um2
Utilization, routed                         55.93 %             56.17 %
Frozen: cells added, removed                                    1,166, 566
Frozen: cells resized, moved                                    0, 0
Frozen: nets rerouted, share of nets                            2,682, 4.2 % of 63,546
Setup slack, func, slow and fast            +1.033, +2.845 ns   +0.565, +2.843 ns
Hold slack, func, slow and fast             +0.293, +0.105 ns   +0.288, +0.083 ns
Setup slack, shift, slow and fast           +27.430, +28.292    +27.425, +28.290
                                            ns                  ns
Hold slack, shift, slow and fast            +0.293, +0.105 ns   +0.288, +0.083 ns
Hold buffers, share of cell area            1,693, 1.41 %       1,689, 1.40 %
clk latency at slow, mean and spread        2.207, 0.218 ns     2.216, 0.418 ns
fb_clk latency at slow, mean and spread     0.881, 0.083 ns     0.881, 0.082 ns
New flops against their branch, slow                            up to +0.30 ns
Least SRAM lead, slow and fast              1.067, 0.455 ns     1.076, 0.458 ns
Power at the workload, typical              59.0 mW             59.3 mW
Clock network power                         11.4 mW             11.5 mW
Static IR drop, VDD and VSS, fed along      0.083 %, 0.090 %    0.083 %, 0.091 %
every TopMetal1 strap
Static IR drop, VDD and VSS, at the chip's                      0.084 %, 0.091 %
feed points (sign-off)
Coverage, lines and branches                98.6 %, 98.2 %      99.3 %, 98.9 %
Mutants caught, all and control             28 of 30, 19 of 20  28 of 30, 20 of 20
==========================================  ==================  ==================

4 Testbench runs
----------------

The long forms of the pairing runs ran in ``make bench-long`` of run r12a, at seed 1,
with the figures of the table below. A realignment is one skip or one discard, and
the true lag error is the bench's own, from its edge times. Neighbour pairs hold the
feedback of the DAC sample next to the calibration's, which section 4.2.4 of the
specification allows within the lag bound.

=============================  ====  ===========  ==============  ===========  =========
Run                            Time  Realigns     Lag error,      Longest      Neighbour
                                                  read / true     wait         pairs
=============================  ====  ===========  ==============  ===========  =========
drift_track +20 ppm            23 s  6            3 / 2.747       12 cycles    40,986
drift_track -20 ppm            22 s  6            3 / 2.272       12 cycles    24,700
drift_track +100 ppm           5 s   6            3 / 2.842       12 cycles    8,509
drift_track -100 ppm           4 s   6            3 / 2.329       12 cycles    4,343
drift_lock                     3 s   1            1 / 0.001       7 cycles     0
drift_settle                   2 s   17           3 / 2.260       25 cycles    3,840
drift_outside (+-1,500 ppm)    1 s   12           3 / 3.740       7 cycles     1,884
drift +long                    7 s   54           3 / 3.750       3 cycles     5,591
relock +long                   1 s   14           1 / 1.000       polled       0
realign_resets +long           2 s   27           1 / 1.000       polled       0
realign_capture +long          1 s   45           1 / 1.000       polled       0
=============================  ====  ===========  ==============  ===========  =========

Each drift_track run covers three whole samples of drift in manual captures and three
in automatic mode, with no capture ending DRIFT and no slip. The drift and
drift_outside figures above 3.1 cycles come from their 1,500 ppm parts, outside the
design range. The short forms run in sign-off's bench as the entry realign (61
realignments, read lag error 3, true 3.734 cycles, longest wait 31 cycles).

5 Report lines
--------------

Sign-off of r12b, ``make signoff THREADS=8 SIGNOFF_ARGS=--release``::

  PASS  frozen       6 of 6 items passed      cells added 1,166, removed 566, moved 0
  PASS  slack        39 of 39 items passed    setup +0.565 ns, hold +0.083 ns
  PASS  clocks       16 of 16 items passed    clock slew 102 ps
  PASS  power        4 of 4 items passed      59.27 mW, 11.47 mW clock network
  PASS  ir           2 of 2 items passed      drop/VDD 0.084 %, drop/VSS 0.091 %
  PASS  mutants      2 of 2 items passed      28 of 30, control 20 of 20
  PASS  record       22 of 22 items passed
  SIGNOFF PASS jessheim_dpd: 32 passed; not applicable: levels, faults

Own checks of the same run::

  eco_patch: summary: endpoints 20277, changed 225, registers_added 37,
    registers_retired 5, gates_added 4, gates_retired 1
  scan shift: 16 chains, 16 pass, 0 fail in 2440 shift cycles
  hold buffers           pass  1689 buffers, 1.40 % of 1107056 um2 of cells
  bench-long: 11 runs, 0 failed

The excerpt in signoff/reports/r12_release_run.txt gives the worst paths and the
least slack of each interface, and signoff/reports/gating_share_r12.txt the whole
gating report.

6 Not checked or open
---------------------

Only func mode is proved equal between the patched netlist and the new synthesis
(scan_en held low); shift mode rests on the scan shift simulation of check-scan. The
patch script takes an endpoint as equal on a structural-hashing or SAT-sweeping
result of its own, without a certificate, and the proof of the whole patched
netlist is what catches a wrong one. Its model of the scan stitch around a retired
flop is checked against the layout's stitch for the five retired flops only.

The ECO placement is not timing-driven: a cell takes the free site nearest its aim,
up to 111 um away, and the repair then buffers and sizes the patch. Global-route
overflow against the adjusted capacity is accepted where the router reports free
tracks on every such edge. The frozen check passes over fill and antenna diodes, so
the 1,218 fill cells removed under new cells, and the diodes that the ECO removed or
added, are listed in build/eco (eco_fill_removed.txt and the stage lists) and not
in the check's exceptions. The 28 new gated flops arrive up to 0.30 ns after their
branch at slow.

The reference model's two tests of the first text of specification section 4.2.4
fail (3.14 cycles against 3.1, and 4.004 cycles at 1,500 ppm against four); the
text now counts the synchronizers' boundary band, and the tests stay as listed
misses. The testbench never reaches four capture-unit branches that the
specification defines (a skip with fewer than two references queued, a pop with an
empty queue, a capture ending FIFO_FULL, and the pairing state's default), judges
realignment times only to its STATUS poll, and does not check automatic captures for
a passed-over pair. The five surviving mutants are proved at cuts whose
completeness rests on reading the RTL. The gated-module proofs against release 1.0
leave out the capture and configuration units, whose function changed. The IR
figure at the chip's feed points assumes a 75.6 um TopMetal2 pitch that the chip has
not confirmed.
