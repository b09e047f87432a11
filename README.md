# Jessheim-DPD

Jessheim-DPD is the two-chain transmit window and adaptive predistorter of a TV
white-space radio, a flat block `jessheim_dpd` on IHP SG13G2 with eight SRAMs, laid
out once and run at two speed grades, 133 MHz for 6 MHz channels and 177.333 MHz for
8 MHz channels. Each chain windows symbol edges, bins each sample's magnitude with a vectoring
CORDIC and applies a four-tap memory polynomial whose gains are trained by per-bin LMS
from a shared observation receiver. The specification is doc/specification.rst, the
ports and registers doc/interface.rst, the review table doc/design_review.rst and the
hand-off notes doc/integration.rst.

![Routed layout of release 2.0 with the wide fb_clk trunks (run r16a, signed off at both grades in r17), drawn by make route-picture; the 57 cells of the release 2.1 ECO (run r18) do not show at this scale, so the picture was not drawn again](doc/layout.png)

## Release 2.1

Release 2.1 fixes two defects of the port function that release 2.0 shipped as
listed misses, as a functional ECO on the routed release 2.0 database:

- A CAPTURE_READ of either buffer replies BUSY while automatic mode runs, from the
  cycle in which AUTO is accepted until ABORT has stopped its capture and training.
  Release 2.0 accepted a read in the cycles in which automatic mode started a
  training or a capture into that buffer, and replied OK with a wrong word (design
  review EC-1; interface document, sections 7, 8 and 10). This is the only reply that
  changes at the ports. Capture buffers are read with automatic mode stopped
  (integration notes, section 14).
- Both realignment run counts clear at the edge that ends a lock pop's cycle, so a
  pop right after a lock no longer reads a count from before it (design review
  EC-2; specification, section 4.2.2). This is reached from the ports only after a
  phase jump of fb_clk (specification, section 11).

No other reply, latency, port, STATUS field or LUT access edge changes. The
testbench, its case data and the reference model are those of release 2.0.

**Release 2.1 is signed off at both grades on commit 765ae0e (run r18).** Run r18a,
`signoff run signoff/jessheim_dpd.toml -j 6 --record` and the same for
`signoff/jessheim_dpd_177.toml` side by side on the ECO layout, ended SIGNOFF PASS
at both grades, 31 checks passed each, the frozen check among them. The release run
r18b, `make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release` on a clean
checkout of 765ae0e with an empty build folder, rebuilt release 2.0 with run r16a's
digest, laid out the ECO byte for byte as r18a judged it (final.def and final.v),
passed every own check and ended **SIGNOFF PASS with the release bars at 133 MHz and
at 177.333 MHz, 32 checks passed each, the record 22 of 22 equal at both**; `signoff
lock` passes. Timing, clock latency, power and IR are release 2.0's within a few ps
and 0.03 mW (runs/r18_eco_release_2_1.rst, section 4).

The ECO (specification, section 8.1; flow notes, section 12) starts from release
2.0 rebuilt from d3444cf by its own flow at 8 threads, whose final.def must give
run r16a's digest. The patch, computed from the new synthesis by endpoint
equivalence and proved equal to it register by register, changes 15 of 22,403
endpoints: the run counts with their gate enable and the configuration unit's
CAPTURE_READ decision. Sign-off's frozen check against the rebuilt release 2.0
database counts 57 cells added (45 of the patch, 12 repair buffers), 26 removed,
none resized or moved, and 195 nets rerouted (0.30 %). Ports, pins, outline, power
grid and placement are release 2.0's, and the abstract is equal byte for byte.
`make route` from the current RTL still runs the full flow, for a later re-spin;
it is not the release.

New tests, each an own check of `make signoff` with release 2.0's RTL as its bad
input: `host-reads-auto` (a read in every cycle that the block can take one, at
every offset from four before to four after each kind of automatic capture and
training start and ABORT), `relock-counts` (the capture unit alone) and
`relock-ports` (the top level at both periods). `host-reads` and `lut-trace` now
compare every reply, output change and LUT access with release 2.0, with the
replies that the new rule changes listed (none in their runs). The run record is
runs/r18_eco_release_2_1.rst, with excerpts in signoff/reports/r18_run.txt.

Release 2.0 stays commit d3444cf at both grades (and 40df221 at 133 MHz), and
builds from its commit; it is the ECO's start.

## Release 2.0

Release 2.0 adds the 177.333 MHz speed grade for 8 MHz channels (clk 5.639 ns,
fb_clk 22.556 ns, scan shift still 25 MHz) beside the 133 MHz grade for 6 MHz
channels, on one layout. The chip picks the grade by its PLL. The function at the
ports, cycle by cycle, is release 1.2's, so the testbench, the slot schedule,
the latencies, the STATUS timing and every LUT access edge are unchanged
(specification, sections 12.1 and 12.2; design review rows DS-1 to DS-5). The
testbench changed in one place only, after the release passed it at 133 MHz: its
workload run now clocks fb_clk at the grade's ADC rate (design review DS-6, below).

**Release 2.0 is signed off at both grades on commit d3444cf (run r17).** Commit
40df221 (run r16) is release 2.0 at 133 MHz on the same layout, with the workload's
fb_clk at 30.075 ns at either grade.

What changed from release 1.2:

- Constraints. Each grade's periods and setup uncertainty are set once, in
  constraints/grade_133.sdc and grade_177.sdc, and func.sdc derives its bounds from
  them. The layout is built at 177.333 MHz, which binds every setup path of the
  133 MHz grade too (specification, section 12.3).
- RTL. The stages of the table in specification section 12.7: the actuator's
  products in four stages within its pad cycles, the CORDIC at two iterations a
  stage within its six cycles, the adaptation engine's radix-4 products with a step
  stage paid for by a buffer read one cycle earlier, a faster forward-and-add cycle
  in the LUT update loop, and a preselected reply word in the configuration unit.
  `make lut-trace` finds every LUT access (edge, LUT, port, address, word) of the 13
  LUT runs equal to release 1.2's RTL.
- Layout. The full flow again (release 1.2 was an ECO; its stage stays at its
  commit): release 1.2's outline, macro places, power grid and pins, and a new clock
  tree. The abstract's pins and shapes are unchanged; only its antenna figures
  changed.
- Sign-off. signoff/jessheim_dpd.toml judges the layout at 133 MHz and
  signoff/jessheim_dpd_177.toml at 177.333 MHz, with design_177.json (design.json
  with the grade's clocks, `make design-grades`), so its bench runs at 5.639 ns.
  `make signoff` runs both side by side.
- Testbench. The workload run clocks fb_clk at four clk periods of the run, 30.076 ns
  at 133 MHz and 22.556 ns at 177.333 MHz, where until commit 40df221 it held
  30.075 ns at either grade and its captures ended SLIP at 5.639 ns (design review
  DS-6). At 133 MHz the run makes the same 1,923 checks in the same 6,431 cycles
  as before (specification, section 11). `make workload-rate-bad` runs the
  workload at 5.639 ns with fb_clk at 30.075 ns, which must fail with a SLIP reply.
- Views. Timing models and constraints of func for each grade at slow, typical and
  fast (jessheim_dpd_<corner>.lib and jessheim_dpd_177_<corner>.lib), shift once
  (integration notes, section 12.3).

The trial of the release 1.2 RTL at 177.333 MHz (run r13, runs/r13_trial_177.rst)
placed with 665 failing endpoints, worst -0.953 ns in the actuator's products; the
release 2.0 RTL places at -0.826 ns (two endpoints of the configuration unit's reply
word) and -0.49 ns into the capture unit's CORDIC, and the SRAM read paths, which
gain the 1.0 ns lead after the tree, at -0.64 ns.

The flow's last stage is an ECO on the routed database (flow notes, section 9.4): a
port buffer on rst_n and scan_mode, whose nets met logic directly, and a leaf buffer
of its own for the feedback FIFO's write-reset synchronizer, whose two flops hung
1.15 mm from their fb_clk leaf and saw 157 ps of clock slew at typical (limit 150).

The fb_clk tree's two trunks from the pin, to the eight FIFO entry gates and to the
free leaves, are each about 2 mm of wire, and their resistance set the fb_clk
latency. The tree stage gives them a wide-wire rule (three times the width, twice the
spacing, Metal3 to Metal5; flow notes, section 7.2), which took the fb_clk register
mean at slow from 0.975 to 0.905 ns, within 0.1 ns of release 1.0's 0.857 ns (design
review DS-3; run r16, runs/r16_fb_clock_trunks.rst).

Run r17a is `signoff run signoff/jessheim_dpd.toml -j 6 --record` and the same for
`signoff/jessheim_dpd_177.toml`, side by side, on the layout of r16a rebuilt byte for
byte from commit be487bc, in the project's build folder. **Both configurations ended
SIGNOFF PASS, 30 checks passed each**; at 177.333 MHz the bench passes 12 of 12 runs
at 5.639 ns, gatesim 24 of 24, coverage 99.4 / 98.9 %, mutants 28 of 30 and 20 of
20, and the workload gives a sample every 4 cycles and a 1,034-cycle training.
runs/signoff.csv holds their record (commit d3444cf). The release run r17b,
`make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release` on a clean checkout
of d3444cf with an empty build folder, built the layout of r16a byte for byte
(final.def and final.v), passed every own check and ended **SIGNOFF PASS at 133 MHz
and SIGNOFF PASS at 177.333 MHz, 31 checks passed each, the record 22 of 22 equal
at both**; `signoff lock` passes. Release 2.0 is released at both grades on commit
d3444cf. Excerpts
are in signoff/reports/r17_run.txt, and the run record, with the testbench's whole
difference from 40df221, is runs/r17_workload_rate.rst.

Run r16 (runs/r16_fb_clock_trunks.rst) signed off the same layout with the
testbench of 40df221: the 133 MHz configuration ended SIGNOFF PASS, also with the
release bars on a clean checkout of 40df221 (r16c, 31 checks, record 22 of 22), and
the 177.333 MHz one SIGNOFF OPEN (r16b) and SIGNOFF FAIL with the release bars
(r16c), both on the workload run alone, so release 2.0 was released at 133 MHz
only on 40df221.

Run r14 (runs/r14_release_2_0.rst) judged the layout before the ECO stage, and run
r15 (runs/r15_eco_release_2_0.rst) the layout with the ECO stage but without the wide
trunks. Release 2.0 was first
released at 133 MHz on commit 88f7edb (run r15e, SIGNOFF PASS with the release bars at
133 MHz, SIGNOFF FAIL at 177.333 MHz on the workload run, whose fb_clk was then 30.075 ns).

Figures of runs r16 and r17 against release 1.2 (run r12); the registers and the
synthesis count are those of r14, since the RTL has not changed since. The layout
figures are r16's, and the layout of r17 is the same byte for byte; power, IR,
coverage, mutants and bench runs are r17a's:

| Quantity | Release 1.2 (r12) | 133 MHz (r16, r17) | 177.333 MHz (r16, r17) |
|---|---|---|---|
| Registers, clock gates | 9,002, 177 | 10,026, 177 | same layout |
| Cells, synthesis (sign-off count) | 52,625 | 52,802 | same |
| Standard cells, cell area after layout | 1,107,056 um2 | 63,377, 1,171,019 um2 (finish.rpt) | same |
| Utilization | 56.17 % | 58.19 % | same |
| Setup, func, slow | +0.565 ns | +2.114 ns | +0.291 ns |
| Setup, func, fast | | +2.857 ns | +1.034 ns |
| Hold, func, slow / fast | +0.083 ns (worst) | +0.326 / +0.098 ns | same as 133 MHz |
| Setup, shift, slow / fast | | +27.391 / +28.165 ns | +27.391 / +28.165 ns |
| Hold, shift, slow / fast | | +0.326 / +0.098 ns | +0.326 / +0.098 ns |
| Least slack, modem input, setup at slow / hold at fast | | +2.245 / +0.171 ns | +0.422 / +0.171 ns |
| Least slack, status output, setup at slow / hold at fast | | +3.195 / +0.186 ns | +1.372 / +0.186 ns |
| Least slack, DAC output, setup at slow / hold at fast | | +2.301 / +0.175 ns | +0.478 / +0.175 ns |
| Least slack, feedback input, setup at slow / hold at fast | | +14.735 / +0.126 ns | +7.442 / +0.126 ns |
| Least slack, scan input, shift, setup at slow / hold at fast | | +27.402 / +0.119 ns | +27.402 / +0.119 ns |
| Least slack, scan output, shift, setup at slow / hold at fast | | +27.391 / +0.205 ns | +27.391 / +0.205 ns |
| Mean clock latency at slow, clk / fb_clk (r06: 2.224 / 0.857) | 2.216 / 0.881 ns | 2.206 / 0.905 ns (clock-latency; r15: 2.210 / 0.975 ns) | same |
| clk register arrival spread at slow | 0.418 ns | 0.188 ns (2.105 to 2.293) | same |
| Port registers, clk / fb_clk mean at slow (r06: 2.243 / 0.857) | 2.249 / 0.837 ns | 2.215 / 0.833 ns | same |
| SRAM lead, least at slow / fast | 1.076 / 0.458 ns | 1.063 / 0.439 ns (clock-latency; the SRAMs' least latency is 1.009 / 0.422 ns) | same |
| Hold buffers | 1,689, 1.40 % | 1,296, 1.01 % (check-final) | same |
| Power, clock network | 59.3 mW, 11.5 mW (workload) | 68.8 mW, 13.5 mW (workload) | 91.7 mW, 18.0 mW (workload, r17a; r16b gave 74.1 mW, 16.9 mW on the training run) |
| Static IR drop, worst rail, chip's feed points | 0.091 % | 0.145 % | 0.194 % (workload, r17a) |
| Worst clock slew at typical | | 96.6 ps | 96.6 ps |
| Coverage, lines / branches | 99.3 / 98.9 % | 99.4 / 98.9 % | 99.4 / 98.9 % (r17a) |
| Mutants, all / control | 28 of 30, 20 of 20 | 93 %, 100 % | 93 %, 100 % (r17a) |
| Bench runs | 12 of 12 | 12 of 12 at 7.519 ns | 12 of 12 at 5.639 ns (r17a) |
| Gate-level runs, both netlists | 24 of 24 | 24 of 24 | 24 of 24 (r17a) |

## Release 1.2

Release 1.2 is commit 7cf052b. Its ECO stage and the make targets named below
(`make eco`, `eco-start`, `eco-patch`, `frozen-config`) are in the tree of that
commit. It realigns the capture unit's pairing after a drift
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

The table gives the specification's targets against run r18 at each grade, on the
release 2.1 ECO layout, with the project's own checks of that layout in the release
run r18b. Clock figures are those of `make clock-latency` on the ECO layout; the
sign-off figures are r18a's.

| Target | Specification | 133 MHz | 177.333 MHz |
|---|---|---|---|
| Clock, core | 7.519 ns / 5.639 ns | setup +2.115 ns, worst of both modes and three corners | setup +0.292 ns |
| Hold, every mode, slow and fast | no negative slack | +0.098 ns | +0.098 ns |
| Sample interval | 4 cycles a chain | 4 (workload run) | 4 (workload run, fb_clk 22.556 ns) |
| Training, 256 pairs | at most 1,040 cycles | 1,034 (workload run) | 1,034 (workload run) |
| Function at the ports | release 2.0's, cycle by cycle, every LUT access edge kept, apart from CAPTURE_READ in automatic mode | 13 of 13 LUT runs and 3 of 3 host-read runs equal to release 2.0 in every reply, output change and LUT access (lut-trace, host-reads); 12 of 12 bench runs | 12 of 12 bench runs at 5.639 ns, 24 of 24 gate-level runs |
| CAPTURE_READ in automatic mode, relock counts | BUSY while automatic mode runs; every lock clears both counts | host-reads-auto 2 of 2 runs (536 reads in the windows, 0 failed), relock-counts and relock-ports pass; each fails on release 2.0's RTL | relock-ports at 5.639 ns passes |
| Realignment up to 100 ppm | as release 1.2 | 11 of 11 long runs pass (bench-long) | cycle-counted, same RTL |
| Outline | die at most 3,242,400 um2, frozen | 3,242,324 um2, 58.20 %; frozen check against release 2.0: 57 cells added, 26 removed, none moved, 195 nets rerouted | same layout |
| Clock gating throughout | no group of four or more flops with one load condition on a hold multiplexer outside the exceptions | 85.8 % of clk flops behind a gate, 0 groups outside the exceptions (gating-share) | same |
| Clock latency of release 1.0 (DS-3) | clk, fb_clk and port registers within 0.1 ns of r06 at slow | clk 2.207 ns (2.224), fb_clk 0.905 ns (0.857), port registers 2.216 ns (2.243) and 0.833 ns (0.857) (clock-latency) | same |
| clk register arrival spread | at most 0.22 ns at slow | 0.188 ns | same |
| SRAM clock lead | about 1.0 ns at slow, at least 0.4 ns at fast | least 1.063 / 0.439 ns (clock-latency) | same |
| Hold buffers | under 8 % of cell area | 1.01 % (1,296, check-final) | same |
| Static IR drop | at most 3 % per rail | 0.145 % (workload) | 0.194 % (workload at 5.639 ns) |
| Power (DS-2) | below 85.4 mW at 133 MHz; reported at 177.333 MHz | 68.8 mW, 13.5 mW clock (workload) | 91.7 mW, 18.0 mW clock (workload) |
| Coverage | 90 % of lines and branches | 99.4 / 98.9 % | 99.4 / 98.9 % |
| Mutants | 85 % of 30, 70 % of 20 in control | 93 %, 100 % | 93 %, 100 %; the two survivors proved at their cut (prove-mutant-cuts, r18) |
| Routing, DRC, LVS | clean, Metal1 to Metal5 for signals | pass, pass, pass; 0 router violations, 0 DRC violations | same layout |
| Clock slew, port buffers | sign-off's clocks and electrical checks | pass (worst clock slew 97 ps at typical; every switching port buffered) | pass |
| Sign-off | SIGNOFF PASS at both grades, and the release bars | SIGNOFF PASS, 31 checks with the frozen check (r18a); SIGNOFF PASS with the release bars, 32 checks, on a clean checkout of 765ae0e (r18b) | SIGNOFF PASS, 31 checks (r18a); SIGNOFF PASS with the release bars, 32 checks (r18b) |
| Hand-off views | rebuilt equal to the committed abstract and models | 10 of 10 equal; models within 20 ps of flat timing at slow and fast (check-views) | models of the grade within 20 ps (check-views) |
| Scan shift, 16 chains | every chain shifts | 16 of 16 (check-scan) | same |
| Four-state after reset | no control output unknown | pass (check-xprop) | same |
| SRAM cycle time (DS-4) | an assumption of the grade | not checkable by sign-off | unchecked: 0.25 ns over the nominal 5.39 ns read at slow |

## RTL freeze

The RTL is frozen at commit b6b335b (specification, section 1.3). The figures of that
commit and the outline fixed with it are given in the table below. One change followed
the freeze, for design review VR-1 (commit d155649), and brought the count to 63,573
cells. Release 1.1 changed the RTL for clock gating throughout, and release 1.2 for
realigned pairing (second plan review, case 2), each giving its reason in the
specification, section 1.3. Release 2.0 adds pipeline stages for the 177.333 MHz
grade without changing the function at the ports (specification, section 12.7),
which brings the registers to 10,026. The floorplan uses the frozen outline, and the limits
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
  coverage and mutants, the bench at 5.639 ns and the workload at the wrong
  feedback rate (workload-rate-bad), synthesis, layout through detailed placement,
  the cell, layout and floorplan checks, equivalence and the early sign-off run.
- `make signoff` builds the routed layout, the GDS and the views from a clean
  checkout, runs the project's own checks (below) with their bad inputs, and then
  the sign-off of both grades side by side (signoff/jessheim_dpd.toml at 133 MHz,
  signoff/jessheim_dpd_177.toml at 177.333 MHz, each with half the threads).
  `SIGNOFF_ARGS=--record` writes the runs' figures to runs/signoff.csv, and
  `SIGNOFF_ARGS=--release` applies the release bars.
- `make route` runs the full flow at the grade `GRADE` (177 by default, the one the
  release is laid out at), `make views` writes the hand-off views of both grades,
  and `make failing-endpoints` lists the setup endpoints of a stage below
  `FAILING_THRESHOLD`, grouped by register pair.
- `make bench-177` runs the bench at 5.639 ns through the 177.333 MHz configuration.
  `make design-grades` writes design_177.json from design.json and
  constraints/grade_177.sdc, and `design-grades-check` (with its bad input) checks
  that the committed file is current.
- `make lut-trace` compares every LUT access, reply and output change of 13 runs
  with release 2.0's RTL (`lut-trace-bad`: each write one edge late). `make capture-branches` runs the
  capture unit's own testbench through the four branches that the top-level bench
  misses, `make auto-pairs` checks automatic captures for a passed-over pair,
  `make read-lag-bad` shows the drift run's lag checks failing on two damaged RTL
  copies, each with a bad input. `make relock-counts` runs the relock after a slip
  in the capture unit's testbench and `make relock-ports` at the top level at both
  periods; each fails on release 2.0's RTL (`relock-counts-bad`,
  `relock-ports-bad`).
- `make host-reads` sends host CAPTURE_READ packets of the other buffer, about a
  thousand a run, and of the buffer being trained (which must reply BUSY) while
  manual trainings run, checks each word against a read outside the training, and
  requires every reply, output change and LUT access to equal those of release
  2.0's RTL under the same stimulus, apart from the replies listed in
  tests/host_reads/changed_replies.txt (none). `host-reads-bad` shows the
  read check failing on a copy whose host reads take the engine's address during a
  training. `make host-reads-auto` reads the buffers through automatic sessions at
  every offset from four cycles before to four after each kind of automatic
  capture and training start and ABORT, and requires BUSY, or with automatic mode
  stopped the entry's word; `host-reads-auto-bad` runs it on release 2.0's RTL,
  which must fail with a wrong word at a capture start into a freed buffer. All
  join the own checks of `make signoff`.
- `make bench-long` runs the long forms of the pairing runs (tb/long_runs.txt:
  three whole samples of drift at +-20 and +-100 ppm, and the rest), outside CI;
  `make signoff` runs it.
- `make workload-rate-bad` runs the workload at 5.639 ns with fb_clk held at the
  133 MHz grade's 30.075 ns (`+workload_fb_ns`); it must fail with a SLIP reply,
  and refuses the grade's own 22.556 ns (`WORKLOAD_RATE_BAD_NS=22.556`).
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
registers that stay ungated (`clock-latency-bad`, `gating-share-bad`). The new tests above and `workload-rate-bad` join the own checks of `make signoff`,
and so do the ECO's bad inputs: `eco-start-bad` (a start digest with one digit
changed), `eco-patch-bad` (a reconnect crossed with another) and `eco-apply-bad`
(a stitch that names scan_en as a scan source).

## Closed and open

Closed in release 2.1: the automatic-mode capture read and the relock count
(design review EC-1 and EC-2), made as a functional ECO with a frozen check against
the rebuilt release 2.0 database at both grades; `host-reads-auto` and
`relock-counts` pass and fail on release 2.0's RTL as their bad input.
Closed in release 2.0: the 177.333 MHz grade on the release 1.2 function with
every LUT access edge kept (design review DS-1 to DS-5), the clk register arrival
spread back to 0.213 ns, and tests of the four capture-unit branches that the
testbench never reached (capture-branches), of automatic captures for a passed-over
pair (auto-pairs) and of the drift run's read-lag check on bad inputs
(read-lag-bad), and the rst_n port buffer and the fb_clk leaf slew, mended by an ECO
stage on the routed database, so that the 133 MHz configuration signs off (r15d),
and the fb_clk latency of release 1.0 (design review DS-3), met with wide-wire
trunks in the tree (0.905 ns at slow, r16), and the 177.333 MHz grade signed off on
a workload at its own feedback rate (design review DS-6, r17).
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

- In the cycle after a manual capture takes its last pair, a CAPTURE_READ of the
  other buffer replies BUSY even when that buffer is FULL or FREE, while the
  CAPTURE reply is still owed. This is in release 2.0 too; the interface
  document's cycle table (section 8) gives it, the busy table does not, and no test
  reads in that cycle.
- That the stale run count of release 2.0 is reached from the ports only after a
  phase jump of fb_clk rests on the argument of specification section 11; the top
  level showed it with such a jump (relock-ports). 22 of the 558 offsets of
  host-reads-auto cannot be reached, since no packet can be accepted in them, and
  the test lists each with its cause.
- The placed design is not within 5 % of 5.639 ns on every path: two endpoints of
  the configuration unit's reply word (-0.826 ns, placement-dependent between -0.6
  and +0.35 ns in other placements) and the capture unit's CORDIC input (-0.49 ns).
  Repair after the tree closes both (setup +0.138 ns in the flow after routing).
- The actuator, the adaptation engine and the LUT update unit move cycles inside
  the block, so they are no longer proved equal to release 1.0 (make prove-gated now
  proves the other six); the block is compared with release 2.0, whose accesses
  equal release 1.2's, only by simulation (lut-trace, host-reads, the bench), not
  by a proof. The release 2.1 patch itself is proved equal to the new synthesis
  register by register. The LUT update unit's held sum
  relies on requests to one LUT coming at least two cycles apart (specification,
  section 3.5), and the capture unit's training launch reaches the engine's gate
  enables without a register. The capture buffers' read registers reload one cycle
  earlier in a training; host reads during manual trainings are tested
  (host-reads), while reads during an ABORT of a training, during resets and with a
  CAPTURE issued in a training are not.
- The SRAM cycle time at 177.333 MHz (port B and the single-port macros accessed
  on consecutive edges 5.639 ns apart, 0.25 ns over the nominal 5.39 ns read at slow)
  is an assumption of the grade that no check sees (design review DS-4).
- The automatic-capture check (auto-pairs) starts its window exactly at the capture
  unit's start cycle with no margin, and in every passing run the window was empty;
  the LUT trace binds to the names of the LUT instances and fails to build if they
  change.
- Two mutants survive the sign-off draw on the release 1.2 RTL (28 of 30 and 20 of 20 caught), the
  window's mutants 1 and 14 below, and the same two (numbered 2 and 14) survive both
  draws of release 2.0 in r17a; `make prove-mutant-cuts` proved both at their cut on
  the release 2.0 RTL (279 s and 640 s, r17). Three survived the draw on the release 1.1 RTL: in the window, `prev_i` without reset (mutant 1) and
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
- Groups of one to three flops that share a load condition keep their hold
  multiplexer (194 flops), and so do the port registers, the status output
  registers and the FIFO and queue pointers, by rule (specification, section 5.6).
- The fb_clk tree is built by the layout flow around the FIFO entry gates, because
  the tree builder made it 0.3 ns later than release 1.0 (flow notes, section 7.2).
  Its split of the free flops into leaves takes no account of distance, and the
  closure stage gives the one far group of the release layout a leaf of its own; the cause
  stays in the tree stage. In release 2.0 the two 2 mm trunks from the pin have a
  wide-wire rule, which brought the fb_clk register mean at slow from 0.975 to
  0.905 ns (run r16) after three attempts that did not reach the target (run r15).
- The two loop gain registers, which reset to a nonzero value, keep their gates open
  while the core reset is low, so that the testbench, which starts in reset,
  sees that value (integration notes, section 10).
- The planned size is the trial synthesis figure of 63,314 cells (specification,
  section 1); release 1.2 synthesizes to 52,625.
- The static IR drop is measured where the chip's TopMetal2 straps would cross the
  block's TopMetal1 straps, at a 75.6 um pitch that the integration notes state as
  the block's assumption (section 3.3). The chip has not confirmed that grid, the
  feed points' phase along the straps was not varied, and the TopVia2 cut at each
  point is counted as the chip's.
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
