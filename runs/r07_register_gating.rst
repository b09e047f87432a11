r07 to r10: register-group clock gating and release 1.1
=======================================================

1 Runs
------

Release 1.1 adds 170 register-group clock gates to the four unit gates of release
1.0, in place of hold multiplexers, and changes nothing at the ports. Run r07 laid
out the gated RTL (commit 68b9aa7) with the flow of release 1.0, told only not to copy
clock gates and to raise the register tree to release 1.0's insertion delay. Run r08
(commit 0e4aebe) added a hand-built fb_clk tree and ran the whole sign-off as a
preview. Run r09 (commit ffa3f5d) keeps the pins of release 1.0 and the final RTL, and is
``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout. Run r10 is the
release run on clean checkouts of the release commit fcf0137: ``make signoff
THREADS=8``, whose record check compares with runs/signoff.csv, and ``make route gds
views`` followed by ``signoff run signoff/jessheim_dpd.toml --release``.

runs/signoff.csv in the release commit was written by a sign-off run with
``--record`` and the figure-producing checks only, on the same layout, because r09
was still running. r09 then ended SIGNOFF PASS (30 checks passed; frozen, levels,
faults and record not applicable), and the file that it wrote is identical to the
committed one. The record check of both r10 runs compared all 17 figures with it and
found each equal to the recorded value.

2 Causes and fixes
------------------

In r07 the tree builder hung the eight FIFO entry gates three buffer levels below
the fb_clk pin and put two levels behind each, so the mean fb_clk latency at slow
rose from 0.857 ns (r06) to 1.163 ns, against the 0.1 ns that design review GR-2
allows. The pin lies about 1.8 mm from the FIFO, and the weak gate cell needs a
buffer of its own, so the tree is now rebuilt in the clock tree stage: one strong
buffer at the pin drives the gates over the whole distance, each gate drives one
buffer beside it and that buffer its leaves, and the free flops are padded up to
the gated ones without passing them. r08 read 0.912 ns for the mean and 0.852 ns for
the fb_clk port registers.

r08 also showed that the pins stage, placing pins anew on the gated netlist, moved
257 of the 282 signal pins within their stretches. The pins now come from a table
written from the abstract of release 1.0, so the chip's routing to the block stays
as it is. With those pins the clk tree alone is earlier than release 1.0's, and the
latency aim puts one buffer ahead of its root. The timing repair put inverter pairs
into branches of the scan enable tree, which the layout check took for a break, so
the check now follows inverter pairs and fails where an enable arrives inverted.

The sign-off of r08 passed every check but the RTL check, which could not read the
capture queue, the reply queue and the FIFO entries. Written on a gated clock each,
these arrays were read as memories with several write clocks, which that check
cannot map. Each entry is now a register of its own generate scope, and the arrays
are wires for the read side. The FIFO's qualified crossing was renamed with them,
after a first try named the generate scope alone and matched no crossing.

A padded SRAM branch had overshot its aim by 51 ps in a first trial and forced a
buffer ahead of the whole register tree, which raised the register mean by 0.1 ns.
The branch pads now round down, so no branch passes its aim.

3 Before and after
------------------

The figures of release 1.0 (run r06) and release 1.1 (run r10) are given in the
table below. Timing, power and IR drop are sign-off's, latency and gating the
project's own reports of the same runs.

==========================================  ==================  ==================
Figure                                      r06 (release 1.0)   r10 (release 1.1)
==========================================  ==================  ==================
Clock gates, unit and group                 4 and 0             4 and 170
Flops behind a gate, share of all           5,449 (60.8 %)      7,678 (85.6 %)
Free clk flops holding through a            2,381               347
multiplexer
Groups of four or more holding flops        213                 9, all ungated by
                                                                rule
Cells, synthesis (sign-off count)           63,565              52,280
Cells after layout, cell area               72,197,             62,328,
                                            1,187,147 um2       1,099,584 um2
Utilization, floorplan and routed           56.06 %, 58.70 %    52.75 %, 55.93 %
Setup slack, func, slow and fast            +0.725, +2.857 ns   +1.033, +2.845 ns
Hold slack, func, slow and fast             +0.335, +0.115 ns   +0.293, +0.105 ns
Setup slack, shift, slow and fast           +27.201, +28.232    +27.430, +28.292 ns
                                            ns
Hold slack, shift, slow and fast            +0.336, +0.117 ns   +0.293, +0.105 ns
Worst enable setup at a gate, slow          not reported        +1.270 ns
Hold buffers, share of cell area            639, 0.49 %         1,693, 1.41 %
clk latency at slow, mean and spread        2.224, 0.148 ns     2.207, 0.218 ns
fb_clk latency at slow, mean and spread     0.857, 0.022 ns     0.881, 0.083 ns
Port registers at slow, clk and fb_clk      2.243, 0.857 ns     2.243, 0.836 ns
Least SRAM lead, slow and fast              1.021, 0.440 ns     1.067, 0.455 ns
Power at the workload, typical              85.4 mW             59.0 mW
Clock network power                         17.8 mW             11.4 mW
Static IR drop, VDD                         0.111 %             0.083 %
Coverage, lines and branches                98.9 %, 98.0 %      98.6 %, 98.2 %
Mutants caught, all and control             29 of 30, 19 of 20  28 of 30, 19 of 20
==========================================  ==================  ==================

4 Report lines
--------------

Sign-off of r10, ``make signoff``::

  PASS  bench        16 of 16 items passed
  PASS  power        4 of 4 items passed      59.04 mW, 11.42 mW clock network
  PASS  ir           2 of 2 items passed      drop/VSS 0.090 %, drop/VDD 0.083 %
  PASS  mutants      2 of 2 items passed      28 of 30, control 19 of 20
  PASS  record       17 of 17 items passed
  PASS  rebuilt      7 of 7 items passed

Own checks of the same run::

  gated: adaptation_engine: gated netlist against release 1.0 from reset: exit 0
  clock gates                                      174
  most gates between a flop and its clock port       2
  clock gate enables, least setup slack                   1.270
  hold buffers           pass  1693 buffers, 1.41 % of 1099584 um2 of cells

The excerpt in signoff/reports/r10_release_run.txt gives the worst paths and the
least slack of each interface, and signoff/reports/gating_share_r10.txt the whole
gating report.

5 Not checked or open
---------------------

The three surviving mutants of the draw on release 1.1 (window ``prev_i`` without
reset, the window's suffix gate enable stuck at 1, and ``!ctrl_select`` stuck at 0
in the capture unit's strobe tracking) were not proved unobservable, and the locked
testbench cannot take a new run. The proofs of release 1.0's two survivors were not
run again on the rewritten patches. The transmit chain and the top level were not
proved against release 1.0, since their ports changed with the one-hot phase, and
the FIFO's proof does not judge its crossing. The utilization item of the layout
check has no damaged input, and the scan enable item was seen to fail only on a
one-off copy of the DEF. Sign-off's RTL check passed but notes that it is not a full
proof: 1,050 of 29,099 compare points, in the adaptation engine's error registers
and others, rest on 20,000 random cycles. The committed runs/signoff.csv came from a partial run, and r09's full run wrote an
identical file (section 1).
