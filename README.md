# Jessheim-DPD

Jessheim-DPD is the two-chain transmit window and adaptive predistorter of a TV
white-space radio, a flat block `jessheim_dpd` on IHP SG13G2 at 133 MHz with eight
SRAMs. Each chain windows symbol edges, bins each sample's magnitude with a vectoring
CORDIC and applies a four-tap memory polynomial whose gains are trained by per-bin LMS
from a shared observation receiver. The specification is doc/specification.rst, the
ports and registers doc/interface.rst, the review table doc/design_review.rst and the
hand-off notes doc/integration.rst.

![Routed layout of release 1.0 (run r06)](doc/layout.png)

## Release 1.0

Release 1.0 is commit 6075fe6. On a clean checkout of that commit, `make signoff`
rebuilt the layout, the GDS and the hand-off views, passed every own check of the
project with its damaged inputs, and the sign-off command ended **SIGNOFF PASS**
(31 checks passed; frozen, levels and faults had nothing to judge). `signoff run signoff/jessheim_dpd.toml --release` on the same checkout
also ended **SIGNOFF PASS**. Both are run r06 in runs/, and their excerpt is
signoff/reports/r06_release_run.txt. The record check compared the run with
runs/signoff.csv and the goals check judged the outline fixed at freeze. The rebuilt
check found the committed abstract and timing models in views/ equal to the ones
built. signoff/pending is empty. Later commits change documents and records only.

The hand-off views are built by `make route gds views` into build/views/: the GDS,
the netlist with and without supply pins, the LEF abstract, a Liberty model and the
SPEF at each of the slow, typical and fast corners, and a plain SDC for each mode
and corner. The integration notes describe each view and what it leaves out.

## Targets and results

The table gives the specification's targets against run r06 (commit 6075fe6) and
the project's own checks of that run.

| Target | Specification | Measured (r06) |
|---|---|---|
| Clock, core | 133 MHz (7.519 ns) | setup slack +0.725 ns, worst over both modes and three corners |
| Hold, every mode, slow and fast | no negative slack | +0.115 ns (func, fast); shift +0.117 ns at fast |
| Sample interval | 4 cycles a chain | 4 (workload run) |
| Training, 256 pairs | at most 1,040 cycles | 1,034 (workload run) |
| Cells | planned 63,314 (trial synthesis); size limit 64,000 | 60,331 logic cells (63,565 with buffers and ties) |
| Outline | die area at most 3,242,400 um2, 56 % at 1.25:1 | 3,242,324 um2; 56.06 % at the floorplan, 58.70 % after routing |
| SRAM clock lead (DR-7) | about 1.0 ns at slow, at least 0.4 ns at fast | least 1.021 / 0.440 ns (clock-latency) |
| Hold buffers | under 8 % of cell area | 0.49 % (639 buffers, check-final) |
| Static IR drop | at most 3 % per rail | 0.111 % VDD, 0.097 % VSS, fed at every TopMetal1 pin |
| Power, workload activity | reported | 85.4 mW, 17.8 mW of it in the clock network |
| Coverage of the bench | 90 % of lines and branches | 98.9 % lines, 98.0 % branches |
| Mutants | 85 % of 30 over all modules, 70 % of 20 in control logic | 29 of 30, 19 of 20 |
| Crossings | every crossing listed and of its scheme | 207 crossings in func, all passed |
| Routing, DRC, LVS | clean, Metal1 to Metal5 for signals | pass, pass, pass; 0 router violations |
| Record | main figures within 2 % of runs/signoff.csv | 17 of 17 within bounds |
| Hand-off views | rebuilt equal to the committed abstract and models | 4 of 4 equal; models within 7 ps of flat timing (check-views) |
| Scan shift, 16 chains | every chain shifts | 16 of 16 pass (check-scan) |
| Four-state after reset | no control output unknown | 10 of 10 outputs known (check-xprop) |
| Approved cells only | no cell outside the list | pass on the final netlist (signoff/reports/approved_cells_r06.txt) |

## RTL freeze

The RTL is frozen at commit b6b335b (specification, section 1.3). The figures of that
commit and the outline fixed with it are given in the table below. One change followed
the freeze, for design review VR-1 (commit d155649), and brought the count to 63,573
cells. The floorplan uses the frozen outline, and the limits hold it as a goal.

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
- `make route gds views` builds the routed layout, the GDS and the hand-off views
  alone.
- `make prove-gated` proves each module that release 1.1 changed equal to its
  release 1.0 form from reset, with the clock gates read as load enables, and
  `make prove-gated-bad` shows a caught mutant refused. Both run in `make signoff`.
- `make prove-mutants` runs the equivalence proofs of the two surviving mutants
  (about 40 minutes, no answer on release 1.0), and `make prove-mutants-bad` shows
  a caught mutant refused.
- `make pin-table` writes flow/pin_positions.tcl, the pin positions of release 1.0
  that the layout keeps, from that release's abstract.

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
registers that stay ungated (`clock-latency-bad`, `gating-share-bad`).

## Closed and open

Closed in release 1.0: the full sign-off of the routed block with the record and
outline checks, the hand-off views with their own check, the planned size given as
measured, and the clock figures for integration.

Open:

- Two mutants survive: the history register of the adaptation engine without reset
  (`history0`, mutant 2), and the window's Q suffix copy loaded on every take, not
  only at a symbol start (`prev_q`, mutant 95). Both are judged unobservable at the
  ports by reasoning. The unreset value reaches only the skipped odd tap of word 0,
  and `prev_q[j]` differs only after slot j of a symbol, where it is not read before
  the next start. The equivalence checker, run from reset on each mutated module
  with a budget of 1,200 s (`make prove-mutants`), gave no answer for either, so
  they are not proved. "Tools of the jessheim_dpd build", section 7, gives the runs.
- After a drift the design reports DRIFT or DRIFT_SEEN and does not realign itself
  (specification, section 12).
- Clock gating is coarse: four gates hold 60.8 % of the flops, and 2,381 free-clock
  flops hold their value through a multiplexer (specification, section 5.6). The
  clock network takes 17.8 of 85.4 mW. Fine-grained gating would need an RTL change.
- The planned size is the trial synthesis figure of 63,314 cells, about twice the
  first estimate of 32,000 (specification, section 1).
- The static IR drop is measured with the supply ideal at every TopMetal1 pin shape
  of the block. The chip's grid and its bumps or pads add their own drop, which
  integration must budget (integration notes, section 3.3).
- Global routing ends with 4 tracks of overflow on 4 gcell edges at the corners of
  capture buffer 0; the detailed router resolves them without a violation (run r05).
- The timing models cover functional mode only, and the views check compares the
  worst path of each interface, not each port. The views' own extraction reads hold
  at fast up to 40 ps below sign-off's (integration notes, section 2.2).
- RTL simulation from random register values with the core reset already low at
  time zero leaves the flops behind clock gates at their random values until the
  first edge, and an RTL assertion then stops the run. Silicon resets them by level;
  the sign-off gate-level runs from random starts pass.
