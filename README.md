# Jessheim-DPD

Jessheim-DPD is the two-chain transmit window and adaptive predistorter of a TV
white-space radio, a flat block `jessheim_dpd` on IHP SG13G2 at 133 MHz with eight
SRAMs. Each chain windows symbol edges, bins each sample's magnitude with a vectoring
CORDIC and applies a four-tap memory polynomial whose gains are trained by per-bin LMS
from a shared observation receiver. The specification is doc/specification.rst, the
ports and registers doc/interface.rst, the review table doc/design_review.rst and the
hand-off notes doc/integration.rst.

![Routed layout of release 1.2 (run r12), drawn by make route-picture](doc/layout.png)

## Release 1.2

Release 1.2 is commit 7cf052b. It realigns the capture unit's pairing after a drift
between fb_clk and clk, which release 1.1 only reported (second plan review, case 2,
and design review rows DE-1 to DE-8). Each chain calibrates a lag L of 5 to 8 cycles
from the majority of its first eight pairs after a core reset; eight pairs in a row
three or more cycles off make the next pop skip a reference or be discarded, and a
capture waits for a pair within two cycles of L (specification, section 4.2). STATUS
gains LAG_SET, LAG and REALIGNS, and DRIFT_SEEN reads 0 (interface, STATUS fields).
No port changes. This is an RTL change after freeze, for that review case.

The change is laid out as a functional ECO on the routed release 1.1 database
(specification, section 8.1; flow notes, section 12): the pins, the outline, the
power grid, the abstract and the place of every release 1.1 cell stay. `make eco`
rebuilds release 1.1 from commit fcf0137 and checks its DEF digest, computes the
patch from the new synthesis (225 of 20,277 endpoints changed; 37 registers and 4
clock gates added, 5 registers and 1 gate retired), proves the patched netlist equal
to the new one, and places, routes and repairs the patch with every start cell
locked. The frozen check of sign-off judges the result against the rebuilt release
1.1 database: 1,166 cells added, 566 removed, none resized or moved, 2,682 nets
rerouted.

On a clean checkout of that commit, `make signoff THREADS=8 SIGNOFF_ARGS=--release`
(run r12b) rebuilt release 1.1 and checked its digest, computed and proved the patch,
laid out the ECO, built the GDS and the hand-off views, passed every own check of the
project with its damaged input, ran the long testbench runs, and the sign-off command
with the release bars ended **SIGNOFF PASS** (32 checks passed; levels and faults had
nothing to judge). The frozen check was judged against the rebuilt release 1.1
database and passed. The record check compared 22 of 22 figures with
runs/signoff.csv, and the rebuilt check found the committed abstract and the six
timing models in views/ equal to the ones built. signoff/pending is empty. The run is
recorded in runs/r11_eco_release_1_2.rst, with its excerpt in
signoff/reports/r12_release_run.txt. Later commits change documents, records, the
reference model and the mutant proofs only.

What changed from release 1.1, against run r10:

| Quantity | Release 1.1 (r10) | Release 1.2 (r12) |
|---|---|---|
| Pairing after a drift | reports DRIFT, DRIFT_SEEN | realigns to the calibrated lag |
| Registers, clock gates | 8,970, 174 | 9,002, 177 |
| Cells, synthesis (sign-off count) | 52,280 | 52,625 |
| Cell area after layout | 1,099,584 um2 | 1,107,056 um2 |
| Setup, hold (worst of both modes) | +1.033 ns, +0.105 ns | +0.565 ns, +0.083 ns |
| Mean clock latency at slow, clk and fb_clk | 2.207 ns, 0.881 ns | 2.216 ns, 0.881 ns |
| clk register arrival spread at slow | 0.218 ns | 0.418 ns |
| Hold buffers | 1,693, 1.41 % of cell area | 1,689, 1.40 % |
| Power at the workload | 59.0 mW | 59.3 mW |
| Abstract (LEF) | | unchanged, byte for byte |
| Timing models | | rebuilt, same pins and arcs |

The full flow from the current RTL stays runnable for a later re-spin (`make route`,
and `RELEASE_LAYOUT=build/pnr` points the views, checks and sign-off at it). Run to
global route once on the release RTL, it gave setup +0.617 ns at slow and hold
+0.086 ns at fast after repair, 1,696 hold buffers (1.41 %) and one track of
overflow on one gcell edge. That layout is not signed off.

Releases 1.1 (commit fcf0137) and 1.0 (commit 6075fe6) build from their commits as
before; `make eco-start` rebuilds release 1.1 that way.

## Release 1.1

Release 1.1 is commit fcf0137. It adds clock gating throughout, as the
requirements ask: 170 register-group gates join the four unit gates of release 1.0,
each in place of the hold multiplexers of a group of four or more flops that share a
load condition, and the chains take their slot edges from a registered one-hot phase
(specification, section 5.6). No function at the ports changes, and every changed
module is proved equal to its release 1.0 form from reset (`make prove-gated`,
tools/README.rst section 8). The pins stay where release 1.0 put them, the outline
is the one frozen for release 1.0, and the mean clock latency of clk and fb_clk and
of the port registers stays within 0.1 ns of release 1.0, so the chip needs no
change to its routing or clock balance.

On a clean checkout of that commit, `make signoff THREADS=8` rebuilt the layout, the
GDS and the hand-off views, passed every own check of the project with its damaged
inputs, and the sign-off command ended **SIGNOFF PASS** (31 checks passed;
frozen, levels and faults had nothing to judge). `signoff run
signoff/jessheim_dpd.toml --release` on a second clean checkout, after `make route
gds views`, also ended **SIGNOFF PASS**. Both are run r10, recorded in
runs/r07_register_gating.rst with its excerpt in signoff/reports/r10_release_run.txt.
The record check compared the run with runs/signoff.csv, and the rebuilt check found
the committed abstract and the six timing models in views/ equal to the ones built.
signoff/pending is empty. Later commits change documents and records only.

What changed from release 1.0, against run r06:

| Quantity | Release 1.0 (r06) | Release 1.1 (r10) |
|---|---|---|
| Clock gates, unit and group | 4 and 0 | 4 and 170 |
| Flops behind a gate | 5,449 of 8,968 (60.8 %) | 7,678 of 8,970 (85.6 %) |
| Free clk flops holding through a multiplexer | 2,381 | 347 |
| Cells, synthesis (sign-off count) | 63,565 | 52,280 |
| Cell area after layout | 1,187,147 um2 | 1,099,584 um2 |
| Power at the workload, clock network | 85.4 mW, 17.8 mW | 59.0 mW, 11.4 mW |
| Setup, hold (worst of both modes) | +0.725 ns, +0.115 ns | +1.033 ns, +0.105 ns |
| Mean clock latency at slow, clk and fb_clk | 2.224 ns, 0.857 ns | 2.207 ns, 0.881 ns |
| Hold buffers | 0.49 % of cell area | 1.41 % of cell area |
| Timing models | func | func and shift |

Release 1.0 stays commit 6075fe6 and builds from it as before.

## Release 1.0

Release 1.0 is commit 6075fe6. On a clean checkout of that commit, `make signoff`
rebuilt the layout, the GDS and the hand-off views, passed every own check of the
project with its damaged inputs, and the sign-off command ended **SIGNOFF PASS**
(31 checks passed; frozen, levels and faults had nothing to judge). `signoff run signoff/jessheim_dpd.toml --release` on the same checkout
also ended **SIGNOFF PASS**. Both are run r06 in runs/, and their excerpt is
signoff/reports/r06_release_run.txt. The record check compared the run with
runs/signoff.csv and the goals check judged the outline fixed at freeze. The rebuilt
check found the committed abstract and timing models in views/ equal to the ones
built. signoff/pending was empty.

The hand-off views are built by `make route gds views` into build/views/: the GDS,
the netlist with and without supply pins, the LEF abstract, a Liberty model and the
SPEF at each of the slow, typical and fast corners, and a plain SDC for each mode
and corner. The integration notes describe each view and what it leaves out.

## Targets and results

The table gives the specification's targets against run r12 (release 1.2, commit
7cf052b, r12b) and the project's own checks of that run.

| Target | Specification | Measured (r12) |
|---|---|---|
| Clock, core | 133 MHz (7.519 ns) | setup slack +0.565 ns, worst over both modes and three corners |
| Hold, every mode, slow and fast | no negative slack | +0.083 ns (func, fast); shift +0.083 ns at fast |
| Sample interval | 4 cycles a chain | 4 (workload run) |
| Training, 256 pairs | at most 1,040 cycles | 1,034 (workload run) |
| Realignment up to 100 ppm | every recorded pair within three cycles of L, no DRIFT ending, no slip, one skip or discard a realignment | drift_track at +-20 and +-100 ppm over three whole samples: 6 realignments each, read lag error at most 3, true lag error at most 2.842 cycles, no DRIFT, no slip (bench-long) |
| Cells | planned 63,314 (trial synthesis); size limit 64,000 | 50,946 logic cells (52,625 with buffers and ties) |
| Outline | die area at most 3,242,400 um2, frozen at RTL freeze | 3,242,324 um2, 56.17 % after the ECO |
| Frozen layout | no start cell moved or removed outside the listed exceptions; ports, pins, pin order and outline kept | 1,166 cells added, 566 removed (excepted), 0 resized, 0 moved, 2,682 nets rerouted (frozen) |
| Clock gating throughout | no group of four or more flops with one load condition keeps a hold multiplexer, outside the named exceptions | 173 group gates and 4 unit gates; 85.7 % of clk flops behind a gate; 0 groups outside the exceptions (gating-share) |
| Clock latency of release 1.0 | clk, fb_clk and port registers within 0.1 ns of r06 at slow | clk 2.216 ns (2.224), fb_clk 0.881 ns (0.857), port registers 2.249 ns (2.243) and 0.837 ns (0.857) (clock-latency) |
| SRAM clock lead (DR-7) | about 1.0 ns at slow, at least 0.4 ns at fast | least 1.076 / 0.458 ns (clock-latency) |
| Hold buffers | under 8 % of cell area | 1.40 % (1,689 buffers, check-final) |
| Static IR drop | at most 3 % per rail | 0.084 % VDD, 0.091 % VSS at the chip's feed points; 0.083 % VDD, 0.091 % VSS fed along every TopMetal1 strap (ir-ideal) |
| Power, workload activity | below release 1.0 (85.4 mW, 17.8 mW clock) | 59.3 mW, 11.5 mW of it in the clock network |
| Coverage of the bench | 90 % of lines and branches | 99.3 % lines, 98.9 % branches |
| Mutants | 85 % of 30 over all modules, 70 % of 20 in control logic | 28 of 30, 20 of 20 |
| Crossings | every crossing listed and of its scheme | 207 crossings in func, all passed |
| Routing, DRC, LVS | clean, Metal1 to Metal5 for signals | pass, pass, pass; 0 router violations |
| Record | main figures within 2 % of runs/signoff.csv | 22 of 22 within bounds |
| Hand-off views | rebuilt equal to the committed abstract and models | 7 of 7 equal, the abstract unchanged from release 1.1; models within 20 ps of flat timing in func and shift (check-views) |
| Equivalence | the final netlist against the new synthesis, and the patch | 9,002 of 9,002 registers and 94 of 94 outputs proved equal to the release 1.2 synthesis (equiv); the patched start netlist proved equal to the new synthesis register by register (eco-patch) |
| Scan shift, 16 chains | every chain shifts | 16 of 16 pass (check-scan) |
| Four-state after reset | no control output unknown | 10 of 10 outputs known (check-xprop) |
| Approved cells only | no cell outside the list | pass on the final netlist (signoff/reports/approved_cells_r12.txt) |

## RTL freeze

The RTL is frozen at commit b6b335b (specification, section 1.3). The figures of that
commit and the outline fixed with it are given in the table below. One change followed
the freeze, for design review VR-1 (commit d155649), and brought the count to 63,573
cells. Release 1.1 changed the RTL for clock gating throughout, and release 1.2 for
realigned pairing (second plan review, case 2), each giving its reason in the
specification, section 1.3. The floorplan uses the frozen outline, and the limits
hold it as a goal.

| Quantity | Value at freeze |
|---|---|
| Cells, eight SRAMs included | 63,539 (8,968 registers) |
| Cell area without scan / with scan twins | 971,095 / 1,101,511 um2 |
| Macro area, eight SRAMs | 670,405 um2 |
| Core, width x height | 1,988.64 x 1,591.38 um (56 % at 1.25:1) |
| Die, width x height | 2,008.80 x 1,614.06 um, 3.2423 mm2 |

## Use

Tools needed: the installed `signoff` command (the project's sign-off), the IHP
SG13G2 kit under $PDK_ROOT, OpenROAD with OpenSTA, KLayout, Verilator and the tools
that tools/README.rst lists with their versions and steps. build/ is a link to a
cache folder of your choice.

- `make ci` is the test command, and .ci/run calls it: lock, the bench's runs,
  coverage and mutants, synthesis, layout through detailed placement, the cell,
  layout and floorplan checks, equivalence and the early sign-off run.
- `make signoff` builds the routed layout, the GDS and the views from a clean
  checkout, runs the project's own checks (below) with their bad inputs, and then
  the whole sign-off. `SIGNOFF_ARGS=--record` writes the run's figures to
  runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies the release bars.
- `make eco views` builds the release 1.2 layout, its GDS and the hand-off views
  alone: `eco-start` rebuilds the routed release 1.1 database from commit fcf0137
  and checks its DEF digest, `eco-patch` computes the patch, and the ECO stages
  apply, place, route, time and repair it. `make route` runs the full flow of the
  current RTL, and `RELEASE_LAYOUT=build/pnr` makes the views, the own checks and
  `make signoff` read that layout in place of the ECO's.
- `make frozen-config` writes signoff/jessheim_dpd.frozen.toml, the frozen check's
  start and exceptions, from the ECO's list of removed cells.
- `make bench-long` runs the long forms of the pairing runs (tb/long_runs.txt:
  three whole samples of drift at +-20 and +-100 ppm, and the rest), outside CI;
  `make signoff` runs it.
- `make bench-grade` runs every bench run of design_177.json at 5.639 ns with the
  feedback clock at four clk periods in the workload run too, which the locked
  testbench holds at 30.075 ns (tests/grade_workload_tb.sv). `make bench-grade-bad`
  shows the workload at 30.075 ns failing with a SLIP reply at that period.
- `make ir-ideal` measures the IR drop with the supply ideal along every TopMetal1
  strap, as the figure was taken up to release 1.1, beside the sign-off figure.
- `make prove-gated` proves each module that release 1.1 changed equal to its
  release 1.0 form from reset, with the clock gates read as load enables, and
  `make prove-gated-bad` shows a caught mutant refused. Both run in `make signoff`.
  The capture and configuration units change their function in release 1.2, so
  their proofs stand at commit fcf0137.
- `make prove-mutants` runs the equivalence proofs of the five surviving mutants,
  two at a time (about an hour, no answer for any of them), and
  `make prove-mutants-bad` shows a caught mutant refused. `make prove-mutant-cuts`
  proves the same five at the cut that reads their registers (about 25 minutes),
  and `make prove-mutant-cuts-bad` shows the caught mutant failing there.
- `make pin-table` writes flow/pin_positions.tcl, the pin positions of release 1.0
  that the layout keeps, from that release's abstract.
- `make feed-points` writes signoff/jessheim_dpd.feed.toml, the points where the
  IR check feeds each rail (the crossings of the chip's TopMetal2 straps with the
  block's TopMetal1 straps, integration notes, section 3.3), from the routed DEF
  (`FEED_DEF=` names another).
- `make eco-patch` computes the functional ECO patch from the start layout's
  netlist (`START_NETLIST`, build/eco/start/final.v) to the new synthesis netlist
  and writes build/eco/patch/patch.json with a report beside it. Every register,
  reset, clock gate enable, SRAM input and output port is compared by function, and
  the start netlist with the patch applied must be proved equal to the new netlist
  register by register before the patch is written. `make eco-patch-bad` shows that
  proof fail on the patch with one reconnect left out.

The project's own checks cover what the sign-off command does not: `check-scan`
(scan shift through all 16 chains of the routed netlist), `check-xprop` (no control
output unknown after reset, four-state), `check-cells-final` (approved cells only),
`check-final` (utilization, aspect, macro orientation, placement and halos, channel
blockages, pin sides, chains, scan enable tree, hold-buffer share, routing layers),
`check-views` (the abstract against the die and the floorplan's pins, every port
and arc of each model, and the models' interface slack within 20 ps of the flat
block at slow and fast). Each is seen to fail on a damaged input: `check-scan-bad`,
`check-xprop-bad`, `check-final-bad`, `check-views-bad`, and `check-cells-bad` for
the cell check. `clock-latency` reports the clock insertion delay at each corner,
the SRAM lead and the slack of the clock gate enables, and `gating-share` the flops
behind clock gates per unit and the groups that still hold through a multiplexer.
Both fail on a netlist with an open clock pin, and `gating-share` also on a flop
behind three gates and on a group of four or more holding flops outside the
registers that stay ungated (`clock-latency-bad`, `gating-share-bad`). The ECO's
own checks fail on their damaged inputs too: `eco-start-bad` (a changed start
digest), `eco-patch-bad` (a patch without one reconnect, whose equivalence proof
fails) and `eco-apply-bad` (a wrong scan stitch around a retired flop).

## Closed and open

Closed in release 1.2: realignment of the capture pairing after a drift, a slip, a
feedback reset or a change of chain (second plan review, case 2; design review DE-1
to DE-8), made as a functional ECO with a frozen check against the rebuilt release
1.1 database; the IR figure taken at the chip's assumed feed points; and the five
surviving mutants of releases 1.0 and 1.1 proved at their cuts. Closed in release 1.1: clock gating throughout with register-group gates (design
review R-4), timing models of shift mode with their check (R-5), a small layout
picture (R-6), the pins and clock latency of release 1.0 kept, and the global-route
overflow at capture buffer 0 gone. Closed in release 1.0: the full sign-off of the
routed block with the record and outline checks, the hand-off views with their own
check, the planned size given as measured, and the clock figures for integration.

Open:

- Two mutants survive the sign-off draw on the release 1.2 RTL (28 of 30 and 20 of 20 caught), the
  window's mutants 1 and 14 below. Three survived the draw on the release 1.1 RTL: in the window, `prev_i` without reset (mutant 1) and
  the suffix gate's enable stuck at 1 (mutant 14), and in the capture unit
  `!ctrl_select` stuck at 0 in `strobe_track` (mutant 109, control). Two survived
  release 1.0's draw: the adaptation engine's `history0` without reset and the
  window's Q suffix copy loaded on every take (`prev_q`). None of the five can be
  seen at the ports of its module. Each is proved from reset at the cut that reads
  its registers, with `scan_en` and `scan_mode` held at 0 as in func
  (`make prove-mutant-cuts`; "Tools of the jessheim_dpd build", section 7.1), so no
  test can kill them. That a cut holds every reader of the mutated registers rests
  on reading the RTL, and each patch header names its cut. The equivalence checker
  gives no answer for any of them in 1,200 s (`make prove-mutants`).
- The pairing rules hold a recorded pair's true lag within 3.1 cycles of L plus the
  synchronizers' boundary band up to 100 ppm. The reference model's two tests of
  the first text of specification section 4.2.4, which gave 3.1 cycles and no pair
  four cycles off at 1,500 ppm, fail at 3.14 and 4.004 cycles with a band of 0.1
  cycle; the text now counts the band, and the tests stay as listed misses.
- The testbench never reaches four branches of the capture unit that the
  specification defines: a skip with fewer than two references queued (a slip), a
  pop with an empty queue, a capture ending FIFO_FULL, and the pairing state's
  default. Realignment times are judged only to the STATUS poll (about 200 cycles
  idle, 6 while a capture waits), automatic captures are not checked for a passed-over
  pair, and the check of the lag error that the design reads in the drift run was not
  seen to fail on a bad input.
- The 28 new flops behind the ECO's four clock gates arrive up to 0.33 ns after the
  clk mean at slow (2.544 ns), which raises the clk register arrival spread to 0.418
  ns (0.218 ns in release 1.1); setup and hold are met with it. The ECO placement is
  not timing-driven, and global-route overflow against the adjusted capacity is
  accepted only where every such edge still has free tracks (flow notes, section
  12.4). The new flops made scan chain 9 the longest at 601 flops (580 to 601).
- Groups of one to three flops that share a load condition keep their hold
  multiplexer (194 flops), and so do the port registers, the status output
  registers and the FIFO and queue pointers, by rule (specification, section 5.6).
- The fb_clk tree is built by the layout flow around the FIFO entry gates, because
  the tree builder made it 0.3 ns later than release 1.0 (flow notes, section 7.2).
  The gated flops of fb_clk arrive 57 ps after the free ones at slow.
- Hold repair takes 1,689 hold buffers (1.40 % of cell area), against 639 in
  release 1.0, for the wider clk arrival spread of the gated releases.
- The two loop gain registers, which reset to a nonzero value, keep their gates open
  while the core reset is low, so that the locked testbench, which starts in reset,
  sees that value (integration notes, section 10).
- The planned size is the trial synthesis figure of 63,314 cells (specification,
  section 1); release 1.2 synthesizes to 52,625.
- The static IR drop is measured where the chip's TopMetal2 straps would cross the
  block's TopMetal1 straps, at a 75.6 um pitch that the integration notes state as
  the block's assumption (section 3.3). The chip has not confirmed that grid, the
  feed points' phase along the straps was not varied, and the TopVia2 cut at each
  point is counted as the chip's.
- runs/signoff.csv in the release commit came from a sign-off run with --record and
  the figure-producing checks only, on the same layout as the full record run r12a,
  which ended SIGNOFF PASS later and wrote an identical file
  (runs/r11_eco_release_1_2.rst).
- The release bars were applied in the same run as the own checks (`make signoff
  SIGNOFF_ARGS=--release`, r12b), not in a second sign-off run after a plain
  `make signoff`; r12a is the plain run, with --record, on the commit before the
  record.
- The views check compares the worst path of each interface, not each port, and
  does not time the typical models. With a real driver on scan_en the shift models
  read it up to 0.15 ns later than the netlist, and scan_en must stay 1.49 ns after
  the clk edge at slow (integration notes, section 2.2).
- The utilization item of the layout check is now an upper bound only (at most
  57 % in the frozen outline), and no damaged input exercises it. The scan enable
  item, which now follows inverter pairs, was seen to fail once on a copy of the
  routed DEF with one inverter of a pair made a buffer, which no make target keeps.
- RTL simulation from random register values with the core reset already low at
  time zero leaves the flops behind clock gates at their random values until the
  first edge, and an RTL assertion then stops the run. Silicon resets them by level;
  the sign-off gate-level runs from random starts pass.
