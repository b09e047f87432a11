# Jessheim-DPD

Jessheim-DPD is the two-chain transmit window and adaptive predistorter of a TV
white-space radio. It is one flat block, `jessheim_dpd`, on IHP SG13G2 with eight
SRAMs, laid out once and run at two speed grades, 133 MHz for 6 MHz channels and
177.333 MHz for 8 MHz channels. Each chain windows symbol edges, bins each sample's
magnitude with a vectoring CORDIC and applies a four-tap memory polynomial whose gains
are trained by per-bin LMS from a shared observation receiver. The first plan
estimated about 32,000 cells, and release 3.0 synthesizes to 52,798 (run r19c). Only
the approved subset of the kit's standard cells is used (specification, section 10).
Release 3.0 carries 284 spare gate groups and 83 full clusters, so that a later fix
can be made in the metal and via layers alone (specification, section 14).

![Routed layout of release 3.0 with the spare gate groups in white and the full clusters in magenta, drawn by make route-picture from the release run r19d](doc/layout.png)

## Targets and results

The specification's targets against release 3.0 are given in the table below.
Sign-off figures are from run r19c, the own checks from the release run r19d, and
clock figures from `make clock-latency` in r19c.

| Target | Specification | 133 MHz | 177.333 MHz | Run |
|---|---|---|---|---|
| Clock, core | 7.519 ns / 5.639 ns | setup +2.089 ns, worst of both modes and three corners | setup +0.266 ns | r19c |
| Hold, every mode, slow and fast | no negative slack | +0.096 ns | +0.096 ns | r19c |
| Port budgets | each interface's budget | modem input +2.295 / +0.123 ns (setup at slow / hold at fast) | modem input +0.472 / +0.123 ns | r19c |
| Sample interval | 4 cycles a chain | 4 (workload run) | 4 (workload run, fb_clk 22.556 ns) | r19c |
| Training, 256 pairs | at most 1,040 cycles | 1,034 (workload run) | 1,034 (workload run) | r19c |
| Function at the ports | release 2.1's, cycle by cycle, every LUT access edge kept | 13 of 13 LUT runs and 4 of 4 host-read runs equal to release 2.1 in every reply, output change and LUT access (lut-trace, host-reads); 12 of 12 bench runs | 12 of 12 bench runs at 5.639 ns, 24 of 24 gate-level runs | r19c, r19d |
| Spare cells | every cell within 100 um of each gate-group type and 200 um of each cluster type | worst 80.6 um and 176.0 um, 4,404 cells, 3.93 % of the cell area (check-spares) | same layout | r19c, r19d |
| Outline and pins | die at most 3,242,400 um2, frozen; pins of release 2.1 | 3,242,324 um2; utilization 59.97 % with spares, 58.45 % without; abstract equal to release 2.1's apart from antenna figures (abstract-compare) | same layout | r19c, r19d |
| Clock gating throughout | no group of four or more flops with one load condition on a hold multiplexer outside the exceptions | 84.3 % of clk flops behind a gate, 0 groups outside the exceptions (gating-share) | same | r19d |
| Clock latency of release 1.0 (DS-3) | clk, fb_clk and port registers within 0.1 ns of r06 at slow | clk 2.210 ns (2.224), fb_clk 0.885 ns (0.857), port registers 2.191 ns (2.243) and 0.881 ns (0.857) (clock-latency) | same | r19c |
| clk register arrival spread | at most 0.22 ns at slow | 0.187 ns | same | r19c |
| SRAM clock lead | about 1.0 ns at slow, at least 0.4 ns at fast | least 1.052 / 0.440 ns (clock-latency) | same | r19c |
| Hold buffers | under 8 % of cell area | 0.91 % (1,225, check-final) | same | r19c |
| Static IR drop | at most 3 % per rail | 0.143 % (workload) | 0.191 % (workload at 5.639 ns) | r19c |
| Power (DS-2) | below 85.4 mW at 133 MHz; reported at 177.333 MHz | 71.16 mW, 14.60 mW clock (workload) | 94.87 mW, 19.47 mW clock (workload) | r19c |
| Coverage | 90 % of lines and branches | 99.4 / 98.9 % | 99.4 / 98.9 % | r19c |
| Mutants | 85 % of 30, 70 % of 20 in control | 93 %, 100 % | 93 %, 100 %; the two survivors proved at their cut (prove-mutant-cuts, r19c) | r19c |
| Realignment up to 100 ppm | as release 1.2 | 11 of 11 long runs pass (bench-long) | cycle-counted, same RTL | r19d |
| Routing, DRC, LVS | clean, Metal1 to Metal5 for signals | pass, pass, pass; 0 router violations, 0 DRC violations | same layout | r19c |
| Clock slew, port buffers | sign-off's clocks and electrical checks | pass (worst clock slew 85 ps; every switching port buffered) | pass | r19c |
| Sign-off | SIGNOFF PASS at both grades, and the release bars | SIGNOFF PASS, 30 checks (r19c); SIGNOFF PASS with the release bars, 31 checks, on a clean checkout of 7d6396e (r19d) | SIGNOFF PASS, 30 checks (r19c); SIGNOFF PASS with the release bars, 31 checks (r19d) | r19c, r19d |
| Hand-off views | rebuilt equal to the committed abstract and models | 10 of 10 equal (rebuilt); models within 20 ps of flat timing at slow and fast (check-views) | models of the grade within 20 ps (check-views) | r19c, r19d |
| Scan shift, 16 chains | every chain shifts | 16 of 16, 166 spare flops in the clk chains (check-scan) | same | r19d |
| Four-state after reset | no control output unknown | pass (check-xprop) | same | r19d |
| SRAM cycle time (DS-4) | an assumption of the grade | not checkable by sign-off | unchecked: 0.25 ns over the nominal 5.39 ns read at slow | none |

## Releases

Each release ends SIGNOFF PASS with the release bars on a clean checkout of its
commit, at the grades in the table below. The release notes give the details.

| Release | Commit | Run | Grades | What changed |
|---|---|---|---|---|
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
  feedback rate (workload-rate-bad), synthesis, layout through detailed placement,
  the cell, layout, spare and floorplan checks, equivalence and the early sign-off
  run.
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

The points below are open in release 3.0. The release notes, section 2.5, give each
in full.

- The spare flops take clk directly, because timing sees no clock through a clock
  gate tied low. Power rose by 2.34 / 3.12 mW against release 2.1 (record of run r19).
- That rise is measured against release 2.0's layout, not the same flow without
  spares, so it holds the cost of a new placement and tree as well.
- The spares take 3.93 % of the cell area and 1.5 points of utilization, above the
  plan's estimate of about 3 % and one point (specification, section 14.6).
- The stage ends with 7 row sample points beyond its planned reach. The reach check
  of the routed layout finds every cell within the checked reach.
- The stale run count is reached from the ports only after a phase jump of fb_clk, by
  the argument of specification section 11 (relock-ports shows it with one).
- 22 of the 558 offsets of host-reads-auto cannot be reached, and the test lists each
  with its cause.
- The placement misses 5.639 ns by up to 0.654 ns before the clock tree in the flow's
  estimate. Repair closes it (+0.266 ns at sign-off, r19c).
- The final global route leaves 2 tracks of overflow on 2 gcell edges, which detailed
  routing clears (0 violations).
- The actuator, the adaptation engine and the LUT update unit are compared with
  release 2.0 by simulation only, and are no longer proved equal to release 1.0.
- The LUT update unit's held sum needs requests to one LUT at least two cycles apart,
  and the training launch reaches the engine's gate enables without a register.
- Host reads during an ABORT of a training, during resets and with a CAPTURE sent
  in a training are not tested.
- The SRAM cycle time at 177.333 MHz is an assumption of the grade that no check sees
  (design review DS-4).
- The auto-pairs check starts its window with no margin, and the LUT trace fails to
  build if the LUT instance names change.
- Two mutants survive the draws of r19c and are proved at their cut by hand. The cut
  of mutant adaptation_history0 no longer runs on the current adaptation engine.
- The reference model's two tests of the first text of specification section 4.2.4
  fail and stay as listed misses.
- Flops in groups of one to three keep their hold multiplexer, and so do the port,
  status output and pointer registers, by rule (specification, section 5.6).
- The fb_clk tree's leaves take no account of distance. The closure stage mends the
  one far group, and the cause stays in the tree stage.
- The two loop gain registers keep their gates open while the core reset is low
  (integration notes, section 10).
- The planned size is still the trial synthesis of 63,314 cells (run r01), against
  52,798 now (run r19c).
- The IR feed points assume a TopMetal2 pitch of 75.6 um that the chip has not
  confirmed (integration notes, section 3.3).
- The views check compares the worst path of each interface, not of each port, and
  does not time the typical models.
- The layout check's utilization item has no damaged input, and its scan enable item
  was seen to fail once only, on a copy of the DEF that no target keeps.
- RTL simulation from random register values with the core reset low at time zero
  stops on an RTL assertion. The gate-level runs from random starts pass.
- make eco (release 2.1's ECO on release 2.0) and its three bad inputs were not run
  for this release. They passed in release 2.1's sign-off on 765ae0e.

## Where things are

doc/ holds the specification, the interface document (ports and registers), the
design review, the integration notes and the release notes. Run records are in runs/,
the layout stages and their notes in flow/, and all about the tools in tools/.
