# Jessheim-DPD

Jessheim-DPD is the two-chain transmit window and adaptive predistorter of a TV
white-space radio. It is one flat block, `jessheim_dpd`, on IHP SG13G2 with eight
SRAMs, laid out once and run at two speed grades, 133 MHz for 6 MHz channels and
177.333 MHz for 8 MHz channels. Each chain windows symbol edges, bins each sample's
magnitude with a vectoring CORDIC and applies a four-tap memory polynomial whose gains
are trained by per-bin LMS from a shared observation receiver. The first plan
estimated about 32,000 cells, and release 3.1 synthesizes to 53,084 (run r20e). Only
the approved subset of the kit's standard cells is used (specification, section 10).
A core reset keeps every SRAM word, because no SRAM input changes between clk edges
(specification, section 5.2). Release 3.1 carries 285 spare gate groups and 84 full
clusters, so that a later fix can be made in the metal and via layers alone
(specification, section 14).

![Routed layout of release 3.1 with the spare gate groups in white and the full clusters in magenta, drawn by make route-picture from the record run r20e](doc/layout.png)

## Targets and results

The specification's targets against release 3.1 are given in the table below.
Sign-off figures are from the record run r20e and the release run r20f, the own
checks from r20f, and clock figures from `make clock-latency` on the layout of r20e.

| Target | Specification | 133 MHz | 177.333 MHz | Run |
|---|---|---|---|---|
| Clock, core | 7.519 ns / 5.639 ns | setup +2.084 ns, worst of both modes and three corners | setup +0.261 ns | r20e |
| Hold, every mode, slow and fast | no negative slack | +0.109 ns | +0.109 ns | r20e |
| Port budgets | each interface's budget | modem input +2.480 / +0.115 ns (setup at slow / hold at fast) | modem input +0.657 / +0.115 ns | r20e |
| Sample interval | 4 cycles a chain | 4 (workload run) | 4 (workload run, fb_clk 22.556 ns) | r20e |
| Training, 256 pairs | at most 1,040 cycles | 1,034 (workload run) | 1,034 (workload run) | r20e |
| SRAM contents through a core reset | every word kept, a write in flight whole or not at all, inputs changing only at clk edges | 42 resets at 3 to 97 % of the cycle, 0 input changes between edges, 0 accesses late in the reset, every LUT word read back (reset-srams) | same at 5.639 ns | r20f |
| Function at the ports | release 2.1's, cycle by cycle, outside core reset | 13 of 13 LUT runs and 4 of 4 host-read runs equal to release 2.1 in every reply, output change and LUT access while rst_n is high (lut-trace, host-reads); 12 of 12 bench runs | 12 of 12 bench runs at 5.639 ns, 24 of 24 gate-level runs | r20e, r20f |
| Spare cells | every cell within 100 um of each gate-group type and 200 um of each cluster type | worst 93.2 um and 175.8 um, 4,428 cells, 3.95 % of the cell area (check-spares) | same layout | r20e, r20f |
| Outline and pins | die at most 3,242,400 um2, frozen; pins of release 2.1 | 3,242,324 um2; utilization 60.08 % with spares, 58.54 % without; abstract equal to release 2.1's apart from antenna figures (abstract-compare) | same layout | r20e, r20f |
| Clock gating throughout | no group of four or more flops with one load condition on a hold multiplexer outside the exceptions | 84.2 % of clk flops behind a gate, 0 groups outside the exceptions (gating-share) | same | r20e |
| Clock latency of release 1.0 (DS-3) | clk, fb_clk and port registers within 0.1 ns of r06 at slow | clk 2.269 ns (2.224), fb_clk 0.849 ns (0.857), port registers 2.270 ns (2.243) and 0.806 ns (0.857) (clock-latency) | same | r20e |
| clk register arrival spread | at most 0.22 ns at slow | 0.157 ns | same | r20e |
| SRAM clock lead | about 1.0 ns at slow, at least 0.4 ns at fast | least 1.090 / 0.448 ns (clock-latency) | same | r20e |
| Hold buffers | under 8 % of cell area | 0.85 % (1,153, check-final) | same | r20e |
| Static IR drop | at most 3 % per rail | 0.122 % (workload) | 0.163 % (workload at 5.639 ns) | r20e |
| Power (DS-2) | below 85.4 mW at 133 MHz; reported at 177.333 MHz | 70.85 mW (workload) | 94.47 mW (workload) | r20e |
| Coverage | 90 % of lines and branches | 98.8 / 98.3 % | 98.8 / 98.3 % | r20e |
| Mutants | 85 % of 30, 70 % of 20 in control | 93 %, 100 % | 93 %, 100 %; the two survivors proved at their cut (prove-mutant-cuts, r20e) | r20f |
| Realignment up to 100 ppm | as release 1.2 | 11 of 11 long runs pass (bench-long) | cycle-counted, same RTL | r20f |
| Routing, DRC, LVS | clean, Metal1 to Metal5 for signals | pass, pass, pass; 0 router violations, 0 DRC violations | same layout | r20f |
| Clock slew, port buffers | sign-off's clocks and electrical checks | pass | pass | r20e |
| Sign-off | SIGNOFF PASS at both grades, and the release bars | SIGNOFF PASS with the release bars, 31 checks, on a clean checkout of 3595162, record 22 of 22 (r20f) | SIGNOFF PASS with the release bars, 31 checks, record 22 of 22 (r20f) | r20f |
| Hand-off views | rebuilt equal to the committed abstract and models | 10 of 10 equal (rebuilt); models within 20 ps of flat timing at slow and fast (check-views) | models of the grade within 20 ps (check-views) | r20e, r20f |
| Scan shift, 16 chains | every chain shifts | 16 of 16, 168 spare flops in the clk chains (check-scan) | same | r20e |
| Four-state after reset | no control output unknown | pass (check-xprop) | same | r20f |
| SRAM cycle time (DS-4) | an assumption of the grade | not checkable by sign-off | unchecked: 0.25 ns over the nominal 5.39 ns read at slow | none |

## Releases

Each release ends SIGNOFF PASS with the release bars on a clean checkout of its
commit, at the grades in the table below. The release notes give the details.

| Release | Commit | Run | Grades | What changed |
|---|---|---|---|---|
| 3.1 | 3595162 | r20 | 133 and 177.333 MHz | clocked core reset, so no SRAM input changes between clk edges, in a new full layout with spare cells |
| 3.0 | 7d6396e | r19 | 133 and 177.333 MHz | full layout of the release 2.1 RTL with spare gate groups and full clusters |
| 2.1 | 765ae0e | r18 | 133 and 177.333 MHz | CAPTURE_READ BUSY in automatic mode and the relock counts, as a functional ECO on release 2.0 |
| 2.0 | d3444cf | r17 | 133 and 177.333 MHz | the 177.333 MHz grade, with the workload run at each grade's feedback rate |
| 2.0 | 40df221 | r16 | 133 MHz | wide-wire fb_clk trunks (first released at 133 MHz on 88f7edb, r15e) |
| 1.2 | 7cf052b | r12 | 133 MHz | pairing realigns after a drift, as a functional ECO on release 1.1 |
| 1.1 | fcf0137 | r10 | 133 MHz | clock gating throughout, shift timing models |
| 1.0 | 6075fe6 | r06 | 133 MHz | first release, full sign-off and hand-off views |

## Build and sign-off

The project needs the installed `signoff` command (the project's sign-off), the IHP
SG13G2 kit under $PDK_ROOT, OpenROAD with OpenSTA, KLayout, Verilator, and the tools
in tools/, whose notes give their versions and the step each one runs. build/ is a
link to a cache folder of your choice.

- `make ci` is the test command, and .ci/run calls it. It runs lock, the bench's
  runs, coverage and mutants, the bench at 5.639 ns and the workload at the wrong
  feedback rate (workload-rate-bad), the host-read, relock and SRAM reset checks
  with their bad inputs, synthesis, layout through detailed placement, the cell,
  layout, spare and floorplan checks, equivalence and the early sign-off run.
- `make signoff` builds the routed layout, the GDS and the views from a clean
  checkout and runs the project's own checks with their bad inputs. It then runs the
  sign-off of both grades side by side, signoff/jessheim_dpd.toml at 133 MHz and
  signoff/jessheim_dpd_177.toml at 177.333 MHz, each with half the threads.
  `SIGNOFF_ARGS=--record` writes the runs' figures to runs/signoff.csv, and
  `SIGNOFF_ARGS=--release` applies the release bars.
- `make route` runs the full flow with the spare stage at the grade `GRADE` (177 by
  default, the one the release is laid out at), `make views` writes the hand-off views of both grades, and
  `make failing-endpoints` lists the setup endpoints of a stage below
  `FAILING_THRESHOLD`, grouped by register pair.

Only SIGNOFF PASS counts as signed off. The own checks, each with the bad input that
it is seen to fail on, are listed in "Layout stages of jessheim_dpd", section 13.

## Open

The points below are open in release 3.1. The release notes, section 2.5, give each
in full.

- The port registers clear as soon as rst_n falls, and a core register that samples
  one of them at the next edge may take either value. What it starts is cleared by
  the clocked reset before it reaches an SRAM, by the depth of the pipelines in
  between, an argument that no tool checks.
- The two reset synchronizers may resolve a rise of rst_n close to an edge apart, and
  the port registers then leave reset one edge later. No test reaches that case, and
  the four branches that hold the port registers on the clocked reset are not covered.
- rst_n must be low for three clk cycles with clk running. A shorter pulse is not
  tested.
- reset-srams runs on RTL with the kit's behavioural SRAM models, which judge no setup
  or hold window. It reads the LUTs back but checks the delay lines and capture
  buffers at their pins only, with one seed and fixed offsets.
- prove-gated no longer proves the reference delay line against release 1.0, whose
  SRAM pin registers cleared at once, and proves the status unit with its port reset
  driven by the core reset.
- The draw of r20f leaves release 2.1's two window survivors, proved at their cut by
  hand. The draw on the RTL of r20d also left the update unit's port B command without
  its synchronous reset, proved at its cut with assumptions, and LUT port A's enable
  held high, which reset-srams kills but sign-off's mutant check does not run. The
  cut of mutant adaptation_history0 no longer runs on the current adaptation engine.
- The spare flops take clk directly, because timing sees no clock through a clock
  gate tied low. Power rose by 2.34 / 3.12 mW in release 3.0 against release 2.1,
  measured against release 2.0's layout (record of run r19).
- The spares take 3.95 % of the cell area and 1.5 points of utilization, above the
  plan's estimate of about 3 % and one point (specification, section 14.6).
- The stage ends with 6 row sample points beyond its planned reach. The reach check
  of the routed layout finds every cell within the checked reach.
- The placement misses 5.639 ns by up to 0.637 ns before the clock tree in the flow's
  estimate. Repair closes it (+0.261 ns at sign-off, r20e).
- The final global route leaves 2 tracks of overflow on 2 gcell edges, which detailed
  routing clears (0 violations).
- The stale run count is reached from the ports only after a phase jump of fb_clk, by
  the argument of specification section 11 (relock-ports shows it with one).
- 22 of the 558 offsets of host-reads-auto cannot be reached, and the test lists each
  with its cause.
- The actuator, the adaptation engine and the LUT update unit are compared with
  release 2.0 by simulation only, and are no longer proved equal to release 1.0.
- The LUT update unit's held sum needs requests to one LUT at least two cycles apart,
  and the training launch reaches the engine's gate enables without a register.
- Host reads during an ABORT of a training, during resets and with a CAPTURE sent
  in a training are not tested.
- The SRAM cycle time at 177.333 MHz is an assumption of the grade that no check sees
  (design review DS-4).
- The auto-pairs check starts its window with no margin, and the LUT trace and
  reset-srams fail to build if the SRAM instance names change.
- The reference model's two tests of the first text of specification section 4.2.4
  fail and stay as listed misses.
- Flops in groups of one to three keep their hold multiplexer, and so do the port,
  status output and pointer registers, by rule (specification, section 5.6).
- The fb_clk tree's leaves take no account of distance. The closure stage mends the
  one far group, and the cause stays in the tree stage.
- The two loop gain registers keep their gates open while the core reset is low
  (integration notes, section 10).
- The planned size is still the trial synthesis of 63,314 cells (run r01), against
  53,084 now (run r20e).
- The IR feed points assume a TopMetal2 pitch of 75.6 um that the chip has not
  confirmed (integration notes, section 3.3).
- The views check compares the worst path of each interface, not of each port, and
  does not time the typical models.
- The layout check's utilization item has no damaged input, and its scan enable item
  was seen to fail once only, on a copy of the DEF that no target keeps.
- RTL simulation from random register values with the core reset low at time zero
  stops on an RTL assertion. The gate-level runs from random starts pass.
- Release 2.1's ECO on release 2.0 (make eco-start, eco-patch, eco and their bad
  inputs, with eco/ and flow/eco_*.tcl) is not needed by the release 3.1 layout. It
  stays in the tree, outside make signoff and CI, and runs at commit 765ae0e.

## Where things are

doc/ holds the specification, the interface document (ports and registers), the
design review, the integration notes and the release notes. Run records are in runs/,
the layout stages and their notes in flow/, and all about the tools in tools/.
