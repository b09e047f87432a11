Jessheim-DPD release notes
==========================

1 Releases
----------

Jessheim-DPD is one routed layout of the flat block ``jessheim_dpd``, run at the
133 MHz grade for 6 MHz channels and, from release 2.0 on, at the 177.333 MHz grade
for 8 MHz channels. A release is a commit whose ``make signoff`` on a clean checkout
ends SIGNOFF PASS with the release bars at every grade it is released for. The
releases are given in the table below, latest first.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 16 52

   * - Release
     - Commit
     - Runs
     - Grades
     - Change
   * - 3.1
     - 3595162
     - r20 (r20e, r20f)
     - 133 and 177.333 MHz
     - clocked core reset, so that no SRAM input changes between clk edges, in a
       new full layout with spare cells
   * - 3.0
     - 7d6396e
     - r19 (r19c, r19d)
     - 133 and 177.333 MHz
     - full layout of the release 2.1 RTL with spare gate groups and full clusters
   * - 2.1
     - 765ae0e
     - r18 (r18a, r18b)
     - 133 and 177.333 MHz
     - CAPTURE_READ refused in automatic mode, relock clears both run counts,
       functional ECO on release 2.0
   * - 2.0
     - d3444cf
     - r17 (r17a, r17b)
     - 133 and 177.333 MHz
     - workload run at each grade's feedback rate, layout of r16a
   * - 2.0
     - 40df221
     - r16 (r16c)
     - 133 MHz
     - wide-wire fb_clk trunks
   * - 2.0
     - 88f7edb
     - r15 (r15e)
     - 133 MHz
     - first release of 2.0, closure stage without the wide trunks
   * - 1.2
     - 7cf052b
     - r12 (r12b)
     - 133 MHz
     - pairing realigns after a drift, functional ECO on release 1.1
   * - 1.1
     - fcf0137
     - r10
     - 133 MHz
     - clock gating throughout, shift timing models
   * - 1.0
     - 6075fe6
     - r06
     - 133 MHz
     - first release, full sign-off and hand-off views

Every release builds from its own commit. Release 2.0 at d3444cf is also the start
of the release 2.1 ECO.

2 Release 3.1
-------------

2.1 Function
~~~~~~~~~~~~

Release 3.1 changes the core reset so that every SRAM input changes only at a clk
rising edge (specification, section 5.2). rst_n still clears the port registers at
once (cfg_ready, the status port registers, tx_strobe and the dac registers), so the
block takes no transfer while it is low. Every other clk-domain register takes a
clocked reset from a second synchronizer, u_clocked_reset_sync, which asserts at the
second clk edge after rst_n falls (third near an edge). The registers on the SRAM
pins reset synchronously or have none. An SRAM write that the running logic set up
when rst_n fell is therefore made whole at its own address, a running fill can write
up to four more entries, and every other word of every SRAM is kept. rst_n must now
be held low for at least three clk cycles with clk
running (interface document, section 9.1), and cfg_ready and the reset notice may come
one edge later when rst_n rises close to an edge. Outside core reset the function at
the ports is release 2.1's: the LUT trace and host-read runs equal release 2.1's
(765ae0e) in every reply, output change and LUT access while rst_n is high (13 and 4
runs).

The interface document and the specification also give rules that they left open:
when a packet is accepted, the reply latencies and the bound on a deferred reply,
the reply queue's 17th word, the edge at which STATUS is sampled and LOOP_GAINn and
MU are taken for a TRAIN, that an ABORT from six edges before a training's last LUT
write no longer stops it, how long a fill and a manual training count as running,
the edge of LUT access after an ABORT, the feedback pop latency, the drop of
references in the envelope at a selection change and the buffer of an automatic
capture. These describe release 2.1's RTL, which they do not change.

2.2 Layout
~~~~~~~~~~

The release 3.1 RTL is laid out by the full flow of release 3.0, spare stage
included, at the 177.333 MHz constraints (run r20e). It synthesizes to 53,084 cells
(52,798 in release 3.0). The layout holds 285 gate groups and 84 full clusters,
4,428 spare cells and 48,624.1 um2, 3.95 % of the standard-cell area, and every
standard cell lies within the reach of each spare type, the worst at 93.2 um and
175.8 um. Utilization is 60.08 % with the spares and 58.54 % without them. The
outline, pins, shapes, layers and pin order are release 2.1's, and the abstract
differs only in the antenna figures of 199 of its 284 pins. No scan chain ends on a
flop whose data comes straight from a block port, so that no chain ends on the first
stage of the clocked reset synchronizer.

2.3 Sign-off
~~~~~~~~~~~~

Run r20e, the record run of the checks that give the recorded figures, passed 22
checks at each grade, with setup +2.084 and +0.261 ns, hold +0.109 ns, 70.85 and
94.47 mW and an IR drop of 0.122 and 0.163 %, and the rtl check passed in a run of
its own. On a clean checkout of 3595162 with an empty build folder, ``make
signoff`` rebuilt the layout byte for byte equal to r20e's, passed every own check
with its bad input, and ended SIGNOFF PASS with the release bars at both grades, 31
checks each, record 22 of 22 (run r20f). The figures against release 3.0 are in the
record of run r20.

2.4 Tests
~~~~~~~~~

The own check reset-srams lowers rst_n 42 times, 3 to 97 % of a clk period after a
rising edge, during host LUT writes, fills and trainings of both chains, at both
grade periods. It fails when any input of the eight SRAMs changes between clk edges,
when an SRAM is accessed after the first three edges of the reset (four near an
edge), or when a LUT word read back is neither its old word nor the one its write
makes. Release 2.1's RTL fails it with an SRAM input that changes 0.226 ns after an
edge (reset-srams-bad), and so does a copy whose LUT port A memory enable is held high
(reset-srams-held-bad, an access at the fifth edge). The LUT trace leaves out the
cycles in which rst_n is low, where release 3.1 completes the accesses that release
2.1 cut off. prove-gated proves the status unit with its port reset driven by the
core reset, and no longer the reference delay line, whose SRAM pin registers clear one
edge later in a reset by design. The sign-off draw on the RTL of run r20d had two
new survivors: the LUT update unit's port B command without its synchronous reset,
proved at its cut, and LUT port A's memory enable held high, which reset-srams
kills. The draw on the release RTL (r20f) leaves only release 2.1's two.

2.5 Open points
~~~~~~~~~~~~~~~

The points below are open in release 3.1.

- The port registers clear as soon as rst_n falls. A core register that samples one
  of them at the next edge (the configuration port's ready register samples
  cfg_ready, the reply queue's read pointer follows sts_valid) may take either value
  there, so a packet offered at that edge may be taken, as the modem may also see
  it. A FILL taken so writes its first words as a running fill does. Anything else
  that such a sample starts is cleared by the clocked reset before it reaches an
  SRAM, by the depth of the paths from those registers to an SRAM write. That
  argument was made by reading the RTL and is not checked by a tool.
- The two reset synchronizers sample the rise of rst_n in separate first stages, so
  close to an edge they may resolve it apart, and the port registers then leave
  reset one edge after the core. No test reaches that case: zero-delay simulation
  releases both at one edge, and the four branches that hold the port registers on
  the clocked reset are not covered (coverage 98.8 / 98.3 %, from 99.4 / 98.9 %).
- rst_n must be low for at least three clk cycles with clk running. A shorter pulse
  can clear the port registers without the clocked reset, and is not tested.
- reset-srams runs on RTL with the kit's behavioural SRAM models, which sample at
  edges and judge no setup or hold window, so it sees an input that changes between
  edges but not a late one in the same time step. It reads the LUTs back and checks
  the delay lines and capture buffers at their pins only, with one seed and fixed
  offsets, and it runs outside the sign-off bench, whose runs may not reach inside
  the design.
- prove-gated no longer proves the reference delay line against release 1.0, and it
  proves the status unit with its port reset driven by the core reset and an edge
  at the end of a clear left to the removal check.
- The draw of r20f leaves release 2.1's two window survivors (28 of 30 and 20 of
  20 caught), proved at their cut by hand. The draw on the RTL of r20d also left
  the update unit's port B command without its synchronous reset, proved at its cut
  with the request inputs held at 0 in reset and the unit's assertion taken as an
  assumption, and LUT port A's enable held high, which reset-srams kills but the
  sign-off mutant check, which runs the sign-off bench alone, does not see.
- The spare flops take clk directly, because timing sees no clock through a clock
  gate tied low. Their power cost of release 3.0 (2.34 / 3.12 mW) was measured
  against release 2.0's layout, not against the same flow without spares.
- The spares take 3.95 % of the cell area and 1.5 points of utilization, above the
  plan's estimate of about 3 % and one point. The spare stage ends with 6 row sample
  points beyond its planned reach, and the reach check of the routed layout finds
  every cell within the checked reach.
- The placement misses 5.639 ns by up to 0.637 ns after detailed placement in the
  flow's estimate, and repair closes it (+0.261 ns at sign-off). The final global
  route leaves 2 tracks of overflow on 2 gcell edges, which detailed routing clears.
- The cut of mutant adaptation_history0 no longer runs, and the mutant cut proofs
  are run by hand, outside ``make signoff``.
- Release 2.1's ECO on release 2.0 (``make eco-start``, ``eco-patch``, ``eco`` and
  their bad inputs, with eco/ and flow/eco_*.tcl) is not needed by the release 3.1
  layout. It stays in the tree, outside ``make signoff`` and CI, and runs at commit
  765ae0e.
- The points of release 2.1 that concern the function, the tests and the tools stay
  open as section 4.5 gives them.

3 Release 3.0
-------------

3.1 Function
~~~~~~~~~~~~

Release 3.0 keeps the RTL, the testbench, the case data and the reference model of
release 2.1, so the function at the ports is release 2.1's. The LUT trace and
host-read runs equal release 2.1's (commit 765ae0e) in every reply, output change
and LUT access (13 and 4 runs). The interface document's busy table now also gives
the BUSY reply of a CAPTURE_READ of the buffer that the next capture would take, at
the edge after a manual capture ends, which releases 2.0 and 2.1 already gave at the
ports. A host-read run reads there after eight manual captures, and its bad input
(host-reads-end-bad) fails.

3.2 Layout
~~~~~~~~~~

The release 2.1 RTL is laid out again by the full flow at the 177.333 MHz
constraints, with a spare stage after global placement (specification, section 14).
The layout holds 284 gate groups (two inv_2, two nand2_1, two nor2_1, a21oi_1,
o21ai_1, buf_2, three tie-lows) and 83 full clusters (and2, or2, xor2, xnor2, mux2,
nor2b, an slgcp_1 clock gate, two sdfrbp_1 flops, two tie-lows and a tie-high),
4,404 cells and 48,266.7 um2, 3.93 % of the standard-cell area. Every standard cell
lies within 100 um (Manhattan) of a spare of each gate-group type and within 200 um
of one of each cluster type, the worst cells at 80.6 um and 176.0 um (run r19c). The
spare flops take clk directly and sit in the clk chains, which stay 16, and the
clock gates' outputs are open. Utilization is 59.97 % with the spares and 58.45 %
without them. The outline, pins, shapes, layers and pin order are release 2.1's, and
the abstract differs only in the antenna figures of 205 of its 284 pins (integration
notes, section 15.4). The places of the groups are in the generated spare places
table, and scripts/spare_near.py finds the spares of a type near a point.

3.3 Sign-off
~~~~~~~~~~~~

Run r19c ended SIGNOFF PASS at 133 MHz and at 177.333 MHz, 30 checks each, with
setup +2.089 and +0.266 ns, hold +0.096 ns, 71.16 and 94.87 mW (14.60 and 19.47 mW
in the clock network), and an IR drop of 0.143 and 0.191 %. The frozen check has no
start in a full layout. On a clean checkout of 7d6396e with an empty build folder, ``make
signoff`` rebuilt the layout byte for byte equal to r19c's, passed every own check,
and ended SIGNOFF PASS with the release bars at both grades, 31 checks each, record
22 of 22 (run r19d). The figures against release 2.1 and the worst paths
are in the record of run r19.

3.4 Tests
~~~~~~~~~

The new own checks are check-spares on the routed layout and check-spares-placed on
the placed layout (in CI), whose bad input is a copy without the spares of the
densest 300 um square, abstract-compare against release 2.1 with a moved pin as its
bad input, and host-reads-end-bad. gating-share now counts a clock gate with an open
output instead of stopping on it. The three bad inputs of the functional ECO left
``make signoff``, and release 2.1 stays buildable from 765ae0e.

3.5 Open points
~~~~~~~~~~~~~~~

The points below are open in release 3.0.

- The spare flops take clk directly, because timing sees no clock through an
  slgcp_1 whose GATE is tied low (run r19a: 182 unclocked clock pins, sign-off's
  constrained check failed). Power rose by 2.34 mW at 133 MHz (1.12 mW clock) and by
  3.12 mW at 177.333 MHz (1.50 mW clock) against release 2.1. That rise is measured
  against release 2.0's layout, because the flow gives no sign-off power for the same
  flow without spares, so it holds the cost of a new placement and tree as well.
- The spares take 3.93 % of the cell area and 1.5 points of utilization, above the
  plan's estimate of about 3 % and one point, because of the three ties of the
  fanout limit, the margins for legalization and group size, and the coverage of the
  core's edges and the channel mouths.
- The spare stage ends with 7 row sample points beyond its planned reach. The reach
  check of the routed layout finds every cell within the checked reach.
- The placement misses 5.639 ns by up to 0.654 ns after detailed placement in the
  flow's estimate, and repair closes it (+0.266 ns at sign-off). The final global
  route leaves 2 tracks of overflow on 2 gcell edges of the east strip, which
  detailed routing clears with no violation.
- Two mutants survive the draws of r19c (the window's prev_i without reset and its
  suffix gate's enable stuck at 1) and are proved at their cut by ``make
  prove-mutant-cuts``, run by hand outside ``make signoff``. The cut of mutant
  adaptation_history0 no longer runs, since it names a signal that the adaptation
  engine has not had since release 2.0.
- ``make eco`` (release 2.1's ECO on release 2.0) and its three bad inputs were not
  run for this release. They passed in release 2.1's sign-off (run r18b).
- The points of release 2.1 that concern the function, the tests and the tools stay
  open as section 4.5 gives them: the stale run count's reachability, the 22
  unreachable offsets of host-reads-auto, the actuator, adaptation engine and LUT
  update unit compared by simulation only, the LUT update unit's held sum and the
  training launch, the untested host reads, the SRAM cycle time (DS-4), the auto-pairs
  window and the LUT trace's instance names, the reference model's two listed misses,
  the hold multiplexers of small groups, the fb_clk leaves, the loop gain registers,
  the planned size, the IR feed points, the views check and the layout check's items,
  and RTL simulation from random values with the reset low. The point of the CAPTURE
  reply's BUSY term leaves the list, since a test now reads in that cycle.

4 Release 2.1
-------------

4.1 Function
~~~~~~~~~~~~

Release 2.1 fixes two defects of the port function that release 2.0 shipped as
listed misses. The change is laid out as a functional ECO on the routed release 2.0
database.

- A CAPTURE_READ of either buffer replies BUSY while automatic mode runs, from the
  cycle in which AUTO is accepted until ABORT has stopped its capture and training.
  Release 2.0 accepted a read in the cycles in which automatic mode started a
  training or a capture into that buffer, and replied OK with a wrong word (design
  review EC-1, interface document, sections 7, 8 and 10). This is the only reply
  that changes at the ports. Capture buffers are read with automatic mode stopped
  (integration notes, section 14).
- Both realignment run counts clear at the edge that ends a lock pop's cycle, so a
  pop right after a lock no longer reads a count from before it (design review
  EC-2, specification, section 4.2.2). The stale count is reached from the ports
  only after a phase jump of fb_clk (specification, section 11).

No other reply, latency, port, STATUS field or LUT access edge changes. The
testbench, its case data and the reference model are those of release 2.0.

4.2 Layout
~~~~~~~~~~

The ECO (specification, section 8.1, and "Layout stages of jessheim_dpd", section
12) starts from release 2.0, rebuilt from d3444cf by its own flow at 8 threads. Its
final.def must give the digest of run r16a. The patch is computed from the new
synthesis by endpoint equivalence and proved equal to it register by register. It
changes 15 of 22,403 endpoints, which are the run counts with their gate enable and
the configuration unit's CAPTURE_READ decision (run r18e).

Sign-off's frozen check against the rebuilt release 2.0 database counts 57 cells
added (45 of the patch, 12 repair buffers), 26 removed, none resized or moved, and
195 nets rerouted, 0.30 % of the signal nets (run r18a). Ports, pins, outline,
power grid and placement are those of release 2.0, and the abstract is equal byte
for byte. ``make route`` from the current RTL still runs the full flow for a later
re-spin, but that layout is not the release.

4.3 Sign-off
~~~~~~~~~~~~

Release 2.1 is signed off at both grades on commit 765ae0e (run r18). Run r18a ran
``signoff run signoff/jessheim_dpd.toml -j 6 --record`` and the same for
``signoff/jessheim_dpd_177.toml`` side by side on the ECO layout. Both ended
SIGNOFF PASS with 31 checks passed, the frozen check among them.

The release run r18b was ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--release`` on a clean checkout of 765ae0e with an empty build folder.
It rebuilt release 2.0 with the digest of run r16a, laid out the ECO byte for byte
as r18a judged it (final.def and final.v), and passed every own check. It ended
SIGNOFF PASS with the release bars at 133 MHz and at 177.333 MHz, 32 checks passed
at each, with the record 22 of 22 equal at both, and ``signoff lock`` passes.
Timing, clock latency, power and IR stay within a few ps and 0.03 mW of release
2.0 (record of run r18, section 4).

4.4 Tests
~~~~~~~~~

Each new test is an own check of ``make signoff``, with release 2.0's RTL as its
bad input. ``host-reads-auto`` reads a buffer in every cycle that the block can take
a read, at every offset from four cycles before to four after each kind of automatic
capture and training start and ABORT. ``relock-counts`` runs the capture unit alone,
and ``relock-ports`` the top level at both periods. ``host-reads`` and
``lut-trace`` now compare every reply, output change and LUT access with release
2.0, with the replies that the new rule changes listed (none in their runs). The
record of run r18 gives the runs, and its excerpts are in
signoff/reports/r18_run.txt.

Closed in release 2.1 are the automatic-mode capture read and the relock count
(design review EC-1 and EC-2). Both are made as a functional ECO with a frozen check
against the rebuilt release 2.0 database at both grades, and ``host-reads-auto``
and ``relock-counts`` pass and fail on release 2.0's RTL as their bad input.

4.5 Open points
~~~~~~~~~~~~~~~

The points below are open in release 2.1.

- In the cycle after a manual capture takes its last pair, a CAPTURE_READ of the
  other buffer replies BUSY even when that buffer is FULL or FREE, while the CAPTURE
  reply is still owed. Release 2.0 does the same. The interface document's cycle
  table (section 8) gives it, the busy table does not, and no test reads in that
  cycle.
- That the stale run count of release 2.0 is reached from the ports only after a
  phase jump of fb_clk rests on the argument of specification section 11. The top
  level showed it with such a jump (relock-ports).
- 22 of the 558 offsets of host-reads-auto cannot be reached, since no packet can be
  accepted in them, and the test lists each with its cause.
- The placement of release 2.0, which release 2.1 keeps, is not within 5 % of
  5.639 ns on every path before the clock tree (record of run r14, section 5).
- The actuator, the adaptation engine and the LUT update unit move cycles inside the
  block, so they are no longer proved equal to release 1.0 (``make prove-gated``
  proves the other six). The block is compared with release 2.0, whose accesses
  equal release 1.2's, only by simulation (lut-trace, host-reads, the bench), not by
  a proof. The release 2.1 patch itself is proved equal to the new synthesis
  register by register.
- The LUT update unit's held sum relies on requests to one LUT coming at least two
  cycles apart (specification, section 3.5), and the capture unit's training launch
  reaches the engine's gate enables without a register.
- The capture buffers' read registers reload one cycle earlier in a training. Host
  reads during manual trainings are tested (host-reads), while reads during an ABORT
  of a training, during resets and with a CAPTURE sent in a training are not.
- The SRAM cycle time at 177.333 MHz (port B and the single-port macros accessed on
  consecutive edges 5.639 ns apart, 0.25 ns over the nominal 5.39 ns read at slow)
  is an assumption of the grade that no check sees (design review DS-4).
- The automatic-capture check (auto-pairs) starts its window exactly at the capture
  unit's start cycle with no margin, and in every passing run the window was empty.
  The LUT trace binds to the names of the LUT instances and fails to build if they
  change.
- Two mutants survive the draws of r18a (28 of 30 and 20 of 20 caught), the window's
  ``prev_i`` without reset and its suffix gate's enable stuck at 1, numbered 2 and
  14. ``make prove-mutant-cuts`` proved both at their cut on this RTL, by hand, in
  215 s and 635 s (record of run r18, section 4). That a cut holds every reader of
  the mutated registers rests on reading the RTL, and the equivalence checker gives
  no answer in 1,200 s (``make prove-mutants``). The survivors of earlier releases
  are given in sections 4.7, 5.5, 6.4 and 7.3.
- The pairing rules hold a recorded pair's true lag within 3.1 cycles of L plus the
  synchronizers' boundary band up to 100 ppm. The reference model's two tests of the
  first text of specification section 4.2.4, which gave 3.1 cycles and no pair four
  cycles off at 1,500 ppm, fail at 3.14 and 4.004 cycles with a band of 0.1 cycle.
  The text now counts the band, and the tests stay as listed misses.
- Groups of one to three flops that share a load condition keep their hold
  multiplexer (194 flops), and so do the port registers, the status output
  registers and the FIFO and queue pointers, by rule (specification, section 5.6).
- The fb_clk tree is built by the layout flow around the FIFO entry gates, because
  the tree builder made it 0.3 ns later than release 1.0 ("Layout stages of
  jessheim_dpd", section 7.2). Its split of the free flops into leaves takes no
  account of distance, and the closure stage gives the one far group of the release
  layout a leaf of its own. The cause stays in the tree stage.
- The two loop gain registers, which reset to a nonzero value, keep their gates open
  while the core reset is low, so that the testbench, which starts in reset, sees
  that value (integration notes, section 10).
- The planned size is still the trial synthesis figure of 63,314 cells (run r01,
  specification, section 1). Release 1.2 synthesized to 52,625 cells (run r12) and
  release 2.1 to 52,798 (run r18a).
- The static IR drop is measured where the chip's TopMetal2 straps would cross the
  block's TopMetal1 straps, at a 75.6 um pitch that the integration notes state as
  the block's assumption (section 3.3). The chip has not confirmed that grid, the
  feed points' phase along the straps was not varied, and the TopVia2 cut at each
  point is counted as the chip's.
- The views check compares the worst path of each interface, not each port, and
  does not time the typical models. With a real driver on scan_en the shift models
  read it up to 0.15 ns later than the netlist, and scan_en must stay 1.49 ns after
  the clk edge at slow (integration notes, section 2.2).
- The utilization item of the layout check is an upper bound only (at most 57 % in
  the frozen outline), and no damaged input exercises it. The scan enable item,
  which now follows inverter pairs, was seen to fail once on a copy of the routed
  DEF with one inverter of a pair made a buffer, which no make target keeps.
- RTL simulation from random register values with the core reset already low at
  time zero leaves the flops behind clock gates at their random values until the
  first edge, and an RTL assertion then stops the run. Silicon resets them by level,
  and the sign-off gate-level runs from random starts pass.

5 Release 2.0
-------------

5.1 Function and grades
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 adds the 177.333 MHz speed grade for 8 MHz channels (clk 5.639 ns,
fb_clk 22.556 ns, scan shift still 25 MHz) beside the 133 MHz grade for 6 MHz
channels, on one layout. The chip picks the grade by its PLL. The function at the
ports is that of release 1.2 cycle by cycle, so the testbench, the slot schedule,
the latencies, the STATUS timing and every LUT access edge are unchanged
(specification, sections 12.1 and 12.2, design review rows DS-1 to DS-5). The
testbench changed in one place only, after the release had passed it at 133 MHz.
Its workload run now clocks fb_clk at the grade's ADC rate (design review DS-6,
section 3.2).

Release 2.0 is signed off at both grades on commit d3444cf (run r17). Commit
40df221 (run r16) is release 2.0 at 133 MHz on the same layout, with the workload's
fb_clk at 30.075 ns at either grade.

5.2 Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Constraints. Each grade's periods and setup uncertainty are set once, in
  constraints/grade_133.sdc and grade_177.sdc, and func.sdc derives its bounds from
  them. The layout is built at 177.333 MHz, which binds every setup path of the
  133 MHz grade too (specification, section 12.3).
- RTL. The stages are those of the table in specification section 12.7. The
  actuator's products take four stages within its pad cycles, and the CORDIC two
  iterations a stage within its six cycles. The adaptation engine's radix-4
  products gain a step stage, paid for by a buffer read one cycle earlier. The LUT
  update loop has a faster forward-and-add cycle, and the configuration unit a
  preselected reply word. ``make lut-trace`` finds every LUT access (edge, LUT,
  port, address, word) of the 13 LUT runs equal to release 1.2's RTL.
- Layout. The full flow runs again (release 1.2 was an ECO, and its stage stays at
  its commit). It keeps release 1.2's outline, macro places, power grid and pins,
  with a new clock tree. The abstract's pins and shapes are unchanged, and only its
  antenna figures changed.
- Sign-off. signoff/jessheim_dpd.toml judges the layout at 133 MHz and
  signoff/jessheim_dpd_177.toml at 177.333 MHz, with design_177.json (design.json
  with the grade's clocks, ``make design-grades``), so its bench runs at 5.639 ns.
  ``make signoff`` runs both side by side.
- Testbench. The workload run clocks fb_clk at four clk periods of the run, 30.076 ns
  at 133 MHz and 22.556 ns at 177.333 MHz. Until commit 40df221 it held 30.075 ns
  at either grade, and its captures ended SLIP at 5.639 ns (design review DS-6). At
  133 MHz the run makes the same 1,923 checks in the same 6,431 cycles as before
  (specification, section 11, run r17p). ``make workload-rate-bad`` runs the
  workload at 5.639 ns with fb_clk at 30.075 ns, which must fail with a SLIP reply.
- Views. Timing models and constraints of func are written for each grade at slow,
  typical and fast (jessheim_dpd_<corner>.lib and jessheim_dpd_177_<corner>.lib),
  and those of shift once (integration notes, section 12.3).

5.3 Timing at 177.333 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~

The trial of the release 1.2 RTL at 177.333 MHz (run r13) placed with 665 failing
endpoints, worst -0.953 ns in the actuator's products. The release 2.0 RTL places at
-0.826 ns on two endpoints of the configuration unit's reply word and at -0.49 ns
into the capture unit's CORDIC (run r14). The SRAM read paths, which gain the 1.0 ns
lead after the tree, place at -0.64 ns.

5.4 Closure stage
~~~~~~~~~~~~~~~~~

The flow's last stage is an ECO on the routed database ("Layout stages of
jessheim_dpd", section 9.4). It adds a port buffer on rst_n and on scan_mode, whose
nets met logic directly. It also gives the feedback FIFO's write-reset synchronizer
a leaf buffer of its own, because its two flops hung 1.15 mm from their fb_clk leaf
and saw 157 ps of clock slew at typical against a limit of 150 ps (run r14).

5.5 fb_clk trunks
~~~~~~~~~~~~~~~~~

The fb_clk tree has two trunks from the pin, one to the eight FIFO entry gates and
one to the free leaves. Each is about 2 mm of wire, and their resistance set the
fb_clk latency. The tree stage gives them a wide-wire rule of three times the width
and twice the spacing on Metal3 to Metal5 ("Layout stages of jessheim_dpd", section
7.2). The rule took the fb_clk register mean at slow from 0.975 ns (run r15) to
0.905 ns (run r16), within 0.1 ns of release 1.0's 0.857 ns (design review DS-3).
Three attempts in run r15 had not reached that target.

5.6 Sign-off runs
~~~~~~~~~~~~~~~~~

Run r17a ran ``signoff run signoff/jessheim_dpd.toml -j 6 --record`` and the same for
``signoff/jessheim_dpd_177.toml`` side by side, in the project's build folder, on
the layout of r16a rebuilt byte for byte from commit be487bc. Both configurations
ended SIGNOFF PASS with 30 checks passed. At 177.333 MHz the bench passed 12 of 12
runs at 5.639 ns, gatesim 24 of 24, coverage was 99.4 / 98.9 %, mutants 28 of 30
and 20 of 20, and the workload gave a sample every 4 cycles and a 1,034-cycle
training. runs/signoff.csv holds their record (commit d3444cf).

The release run r17b was ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--release`` on a clean checkout of d3444cf with an empty build folder.
It built the layout of r16a byte for byte (final.def and final.v), passed every own
check, and ended SIGNOFF PASS at 133 MHz and at 177.333 MHz, 31 checks passed at
each, with the record 22 of 22 equal at both. ``signoff lock`` passes. Release 2.0
is released at both grades on commit d3444cf. The excerpts are in
signoff/reports/r17_run.txt, and the record of run r17 gives the testbench's whole
difference from 40df221.

Run r16 signed off the same layout with the testbench of 40df221. The 133 MHz
configuration ended SIGNOFF PASS, also with the release bars on a clean checkout of
40df221 (r16c, 31 checks, record 22 of 22). The 177.333 MHz configuration ended
SIGNOFF OPEN (r16b) and SIGNOFF FAIL with the release bars (r16c), both on the
workload run alone, so release 2.0 was released at 133 MHz only on 40df221.

Run r14 judged the layout before the closure stage, and run r15 the layout with that
stage but without the wide trunks. Release 2.0 was first released at 133 MHz on
commit 88f7edb (run r15e, SIGNOFF PASS with the release bars at 133 MHz). At
177.333 MHz the same run ended SIGNOFF FAIL on the workload run, whose fb_clk was
then 30.075 ns.

5.7 Figures
~~~~~~~~~~~

The figures of runs r16 and r17 against release 1.2 (run r12) are given in the table
below. The registers and the synthesis count are those of r14, since the RTL has not
changed since. The layout figures are those of r16, and the layout of r17 is the same
byte for byte. Power, IR, coverage, mutants and bench runs are those of r17a.

.. list-table::
   :header-rows: 1
   :widths: 28 20 28 24

   * - Quantity
     - Release 1.2 (r12)
     - 133 MHz (r16, r17)
     - 177.333 MHz (r16, r17)
   * - Registers, clock gates
     - 9,002, 177
     - 10,026, 177
     - same layout
   * - Cells, synthesis (sign-off count)
     - 52,625
     - 52,802
     - same
   * - Standard cells, cell area after layout
     - 1,107,056 um2
     - 63,377, 1,171,019 um2 (finish.rpt)
     - same
   * - Utilization
     - 56.17 %
     - 58.19 %
     - same
   * - Setup, func, slow
     - +0.565 ns
     - +2.114 ns
     - +0.291 ns
   * - Setup, func, fast
     -
     - +2.857 ns
     - +1.034 ns
   * - Hold, func, slow / fast
     - +0.083 ns (worst)
     - +0.326 / +0.098 ns
     - same as 133 MHz
   * - Setup, shift, slow / fast
     -
     - +27.391 / +28.165 ns
     - +27.391 / +28.165 ns
   * - Hold, shift, slow / fast
     -
     - +0.326 / +0.098 ns
     - +0.326 / +0.098 ns
   * - Least slack, modem input, setup at slow / hold at fast
     -
     - +2.245 / +0.171 ns
     - +0.422 / +0.171 ns
   * - Least slack, status output, setup at slow / hold at fast
     -
     - +3.195 / +0.186 ns
     - +1.372 / +0.186 ns
   * - Least slack, DAC output, setup at slow / hold at fast
     -
     - +2.301 / +0.175 ns
     - +0.478 / +0.175 ns
   * - Least slack, feedback input, setup at slow / hold at fast
     -
     - +14.735 / +0.126 ns
     - +7.442 / +0.126 ns
   * - Least slack, scan input, shift, setup at slow / hold at fast
     -
     - +27.402 / +0.119 ns
     - +27.402 / +0.119 ns
   * - Least slack, scan output, shift, setup at slow / hold at fast
     -
     - +27.391 / +0.205 ns
     - +27.391 / +0.205 ns
   * - Mean clock latency at slow, clk / fb_clk (r06: 2.224 / 0.857)
     - 2.216 / 0.881 ns
     - 2.206 / 0.905 ns (clock-latency, r15: 2.210 / 0.975 ns)
     - same
   * - clk register arrival spread at slow
     - 0.418 ns
     - 0.188 ns (2.105 to 2.293)
     - same
   * - Port registers, clk / fb_clk mean at slow (r06: 2.243 / 0.857)
     - 2.249 / 0.837 ns
     - 2.215 / 0.833 ns
     - same
   * - SRAM lead, least at slow / fast
     - 1.076 / 0.458 ns
     - 1.063 / 0.439 ns (clock-latency, the SRAMs' least latency is
       1.009 / 0.422 ns)
     - same
   * - Hold buffers
     - 1,689, 1.40 %
     - 1,296, 1.01 % (check-final)
     - same
   * - Power, clock network
     - 59.3 mW, 11.5 mW (workload)
     - 68.8 mW, 13.5 mW (workload)
     - 91.7 mW, 18.0 mW (workload, r17a), r16b gave 74.1 mW, 16.9 mW on the
       training run
   * - Static IR drop, worst rail, chip's feed points
     - 0.091 %
     - 0.145 %
     - 0.194 % (workload, r17a)
   * - Worst clock slew at typical
     -
     - 96.6 ps
     - 96.6 ps
   * - Coverage, lines / branches
     - 99.3 / 98.9 %
     - 99.4 / 98.9 %
     - 99.4 / 98.9 % (r17a)
   * - Mutants, all / control
     - 28 of 30, 20 of 20
     - 93 %, 100 %
     - 93 %, 100 % (r17a)
   * - Bench runs
     - 12 of 12
     - 12 of 12 at 7.519 ns
     - 12 of 12 at 5.639 ns (r17a)
   * - Gate-level runs, both netlists
     - 24 of 24
     - 24 of 24
     - 24 of 24 (r17a)

The two survivors of both mutant draws of release 2.0 in r17a, numbered 2 and 14
in those draws, are the two survivors of release 1.2. ``make prove-mutant-cuts`` proved both at their cut on
the release 2.0 RTL in 279 s and 640 s (run r17m).

5.8 Closed in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 closed the following points:

- The 177.333 MHz grade on the release 1.2 function, with every LUT access edge kept
  (design review DS-1 to DS-5).
- The clk register arrival spread, back to 0.213 ns in r14 and r15 and 0.188 ns in
  r16.
- Tests of the four capture-unit branches that the testbench never reached
  (capture-branches), of automatic captures for a passed-over pair (auto-pairs), and
  of the drift run's read-lag check on bad inputs (read-lag-bad).
- The rst_n port buffer and the fb_clk leaf slew, mended by the closure stage on the
  routed database, so that the 133 MHz configuration signs off (r15d).
- The fb_clk latency of release 1.0 (design review DS-3), met with wide-wire trunks
  in the tree (0.905 ns at slow, r16).
- The 177.333 MHz grade signed off on a workload at its own feedback rate (design
  review DS-6, r17).

6 Release 1.2
-------------

6.1 Function
~~~~~~~~~~~~

Release 1.2 is commit 7cf052b. Its ECO stage and the make targets that run it
(``make eco``, ``eco-start``, ``eco-patch``, ``frozen-config``) are in the tree of
that commit. It realigns the capture unit's pairing after a drift between fb_clk and
clk, which release 1.1 only reported (second plan review, case 2, and design review
rows DE-1 to DE-8). Each chain calibrates a lag L of 5 to 8 cycles from the
majority of its first eight pairs after a core reset. Eight pairs in a row three or
more cycles off make the next pop skip a reference or be discarded, and a capture
waits for a pair within two cycles of L (specification, section 4.2). STATUS gains
LAG_SET, LAG and REALIGNS, and DRIFT_SEEN reads 0 (interface document, STATUS
fields). No port changes. This is an RTL change after the freeze, made for that
review case.

6.2 Layout
~~~~~~~~~~

The change is laid out as a functional ECO on the routed release 1.1 database
(specification, section 8.1, and "Layout stages of jessheim_dpd", section 12). The
pins, the outline, the power grid, the abstract and the place of every release 1.1
cell stay. At that commit ``make eco`` rebuilt release 1.1 from commit fcf0137 and
checked its DEF digest. It computed the patch from the new synthesis (225 of 20,277
endpoints changed, 37 registers and 4 clock gates added, 5 registers and 1 gate
retired), proved the patched netlist equal to the new one, and placed, routed and
repaired the patch with every start cell locked. The frozen check of sign-off judged
the result against the rebuilt release 1.1 database, with 1,166 cells added, 566
removed, none resized or moved, and 2,682 nets rerouted (run r12b).

6.3 Sign-off
~~~~~~~~~~~~

On a clean checkout of that commit, ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
(run r12b) rebuilt release 1.1 and checked its digest, computed and proved the patch,
laid out the ECO, and built the GDS and the hand-off views. It passed every own check
of the project with its damaged input and ran the long testbench runs. The sign-off
command with the release bars ended SIGNOFF PASS with 32 checks passed (levels and
faults had nothing to judge). The frozen check was judged against the rebuilt
release 1.1 database and passed. The record check compared 22 of 22 figures with
runs/signoff.csv, and the rebuilt check found the committed abstract and the six
timing models in views/ equal to the ones built. signoff/pending was empty. The run
is given in the record of runs r11 and r12, and its excerpt is in
signoff/reports/r12_release_run.txt.
Later commits of release 1.2 changed documents, records, the reference model and
the mutant proofs only.

6.4 Figures
~~~~~~~~~~~

The changes from release 1.1 (run r10) are given in the table below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 1.1 (r10)
     - Release 1.2 (r12)
   * - Pairing after a drift
     - reports DRIFT, DRIFT_SEEN
     - realigns to the calibrated lag
   * - Registers, clock gates
     - 8,970, 174
     - 9,002, 177
   * - Cells, synthesis (sign-off count)
     - 52,280
     - 52,625
   * - Cell area after layout
     - 1,099,584 um2
     - 1,107,056 um2
   * - Setup, hold (worst of both modes)
     - +1.033 ns, +0.105 ns
     - +0.565 ns, +0.083 ns
   * - Mean clock latency at slow, clk and fb_clk
     - 2.207 ns, 0.881 ns
     - 2.216 ns, 0.881 ns
   * - clk register arrival spread at slow
     - 0.218 ns
     - 0.418 ns
   * - Hold buffers
     - 1,693, 1.41 % of cell area
     - 1,689, 1.40 %
   * - Power at the workload
     - 59.0 mW
     - 59.3 mW
   * - Abstract (LEF)
     -
     - unchanged, byte for byte
   * - Timing models
     -
     - rebuilt, same pins and arcs

The full flow from the release 1.2 RTL stayed runnable for a later re-spin (``make
route``, with ``RELEASE_LAYOUT=build/pnr`` pointing the views, checks and sign-off at
it). Run to global route once on that RTL, it gave setup +0.617 ns at slow and hold
+0.086 ns at fast after repair, 1,696 hold buffers (1.41 %) and one track of
overflow on one gcell edge. That layout was not signed off. Releases 1.1 (commit
fcf0137) and 1.0 (commit 6075fe6) built from their commits as before, and ``make
eco-start`` of release 1.2 rebuilt release 1.1 that way.

6.5 Closed in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 closed the realignment of the capture pairing after a drift, a slip, a
feedback reset or a change of chain (second plan review, case 2, design review DE-1
to DE-8). It was made as a functional ECO with a frozen check against the rebuilt
release 1.1 database. The IR figure is taken at the chip's assumed feed points, and
the five surviving mutants of releases 1.0 and 1.1 are proved at their cuts.

Two mutants survived the sign-off draw on the release 1.2 RTL (run r12, 28 of 30 and
20 of 20 caught). They are the window's mutants 1 and 14 of the release 1.1 draw
(section 7.4). None of the five survivors of releases 1.0 and 1.1 can be seen at the
ports of its module. Each is proved from reset at the cut that reads its registers,
with ``scan_en`` and ``scan_mode`` held at 0 as in func (``make prove-mutant-cuts``,
"Tools of the jessheim_dpd build", section 7.1), so no test can kill them. That a
cut holds every reader of the mutated registers rests on reading the RTL, and each
patch header names its cut. The equivalence checker gives no answer for any of them
in 1,200 s (``make prove-mutants``).

7 Release 1.1
-------------

7.1 Function
~~~~~~~~~~~~

Release 1.1 is commit fcf0137. It adds clock gating throughout, as the requirements
ask. 170 register-group gates join the four unit gates of release 1.0, each in place
of the hold multiplexers of a group of four or more flops that share a load
condition, and the chains take their slot edges from a registered one-hot phase
(specification, section 5.6). No function at the ports changes, and every changed
module is proved equal to its release 1.0 form from reset (``make prove-gated``,
"Tools of the jessheim_dpd build", section 8). The pins stay where release 1.0 put
them, and the outline is the one frozen for release 1.0. The mean clock latency of
clk, of fb_clk and of the port registers stays within 0.1 ns of release 1.0, so the
chip needs no change to its routing or clock balance.

7.2 Sign-off
~~~~~~~~~~~~

On a clean checkout of that commit, ``make signoff THREADS=8`` rebuilt the layout,
the GDS and the hand-off views and passed every own check of the project with its
damaged inputs. The sign-off command ended SIGNOFF PASS with 31 checks passed
(frozen, levels and faults had nothing to judge). ``signoff run
signoff/jessheim_dpd.toml --release`` on a second clean checkout, after ``make route
gds views``, also ended SIGNOFF PASS. Both are run r10, given in the record of runs
r07 to r10, and the excerpt is in signoff/reports/r10_release_run.txt. The record check compared the run
with runs/signoff.csv, and the rebuilt check found the committed abstract and the
six timing models in views/ equal to the ones built. signoff/pending was empty.
Later commits of release 1.1 changed documents and records only.

7.3 Figures
~~~~~~~~~~~

The changes from release 1.0 (run r06) are given in the table below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 1.0 (r06)
     - Release 1.1 (r10)
   * - Clock gates, unit and group
     - 4 and 0
     - 4 and 170
   * - Flops behind a gate
     - 5,449 of 8,968 (60.8 %)
     - 7,678 of 8,970 (85.6 %)
   * - Free clk flops holding through a multiplexer
     - 2,381
     - 347
   * - Cells, synthesis (sign-off count)
     - 63,565
     - 52,280
   * - Cell area after layout
     - 1,187,147 um2
     - 1,099,584 um2
   * - Power at the workload, clock network
     - 85.4 mW, 17.8 mW
     - 59.0 mW, 11.4 mW
   * - Setup, hold (worst of both modes)
     - +0.725 ns, +0.115 ns
     - +1.033 ns, +0.105 ns
   * - Mean clock latency at slow, clk and fb_clk
     - 2.224 ns, 0.857 ns
     - 2.207 ns, 0.881 ns
   * - Hold buffers
     - 0.49 % of cell area
     - 1.41 % of cell area
   * - Timing models
     - func
     - func and shift

7.4 Closed in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 closed clock gating throughout with register-group gates (design review
R-4), timing models of shift mode with their check (R-5) and a small layout picture
(R-6). It kept the pins and clock latency of release 1.0, and the global-route
overflow at capture buffer 0 was gone.

Three mutants survived the draw on the release 1.1 RTL (run r10). Two are in the
window, ``prev_i`` without reset (mutant 1) and the suffix gate's enable stuck at 1
(mutant 14), and one in the capture unit, ``!ctrl_select`` stuck at 0 in
``strobe_track`` (mutant 109, control).

8 Release 1.0
-------------

8.1 Sign-off
~~~~~~~~~~~~

Release 1.0 is commit 6075fe6. On a clean checkout of that commit, ``make signoff``
rebuilt the layout, the GDS and the hand-off views and passed every own check of the
project with its damaged inputs. The sign-off command ended SIGNOFF PASS with 31
checks passed (frozen, levels and faults had nothing to judge). ``signoff run
signoff/jessheim_dpd.toml --release`` on the same checkout also ended SIGNOFF PASS.
Both are run r06, and their excerpt is signoff/reports/r06_release_run.txt. The
record check compared the run with runs/signoff.csv, and the goals check judged the
outline fixed at freeze. The rebuilt check found the committed abstract and timing
models in views/ equal to the ones built. signoff/pending was empty.

8.2 Hand-off views
~~~~~~~~~~~~~~~~~~

The hand-off views are built by ``make route gds views`` into build/views/. They are
the GDS, the netlist with and without supply pins, the LEF abstract, a Liberty model
and the SPEF at each of the slow, typical and fast corners, and a plain SDC for each
mode and corner. The integration notes describe each view and what it leaves out.

8.3 Closed in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 closed the full sign-off of the routed block with the record and outline
checks, the hand-off views with their own check, the planned size given as measured,
and the clock figures for integration.

Two mutants survived the draw of release 1.0 (run r06), the adaptation engine's
``history0`` without reset and the window's Q suffix copy loaded on every take
(``prev_q``).

9 RTL freeze
------------

The RTL is frozen at commit b6b335b (specification, section 1.3). The synthesized
figures of that commit and the outline fixed with it are given in the table below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value at freeze
   * - Cells, eight SRAMs included
     - 63,539 (8,968 registers)
   * - Cell area without scan / with scan twins
     - 971,095 / 1,101,511 um2
   * - Macro area, eight SRAMs
     - 670,405 um2
   * - Core, width x height
     - 1,988.64 x 1,591.38 um (56 % at 1.25:1)
   * - Die, width x height
     - 2,008.80 x 1,614.06 um, 3.2423 mm2

One change followed the freeze, for design review VR-1 (commit d155649), and brought
the count to 63,573 cells. Release 1.1 changed the RTL for clock gating throughout,
and release 1.2 for realigned pairing (second plan review, case 2), each giving its
reason in the specification, section 1.3. Release 2.0 adds pipeline stages for the
177.333 MHz grade without changing the function at the ports (specification, section
12.7), which brings the registers to 10,026. Release 2.1 changes the CAPTURE_READ
decision and the run counts (section 4). The floorplan uses the frozen outline, and
the limits hold it as a goal.
