# Jessheim-DPD

Jessheim-DPD is the two-chain transmit window and adaptive predistorter of a TV
white-space radio. It is one flat block, `jessheim_dpd`, on IHP SG13G2 with eight
SRAMs, laid out once and run at two speed grades, 133 MHz for 6 MHz channels and
177.333 MHz for 8 MHz channels. Each chain windows symbol edges, bins each sample's
magnitude with a vectoring CORDIC and applies a four-tap memory polynomial whose gains
are trained by per-bin LMS from a shared observation receiver. The first plan
estimated about 32,000 cells, and release 2.1 synthesizes to 52,798 (run r18a). Only
the approved subset of the kit's standard cells is used (specification, section 10).

![Routed layout of release 2.0 with the wide fb_clk trunks (run r16a, signed off at both grades in r17), drawn by make route-picture; the 57 cells of the release 2.1 ECO (run r18) do not show at this scale, so the picture was not drawn again](doc/layout.png)

## Targets and results

The specification's targets against release 2.1 on its ECO layout are given in the
table below. Sign-off figures are from run r18a, the own checks from the release run
r18b, and clock figures from `make clock-latency` on the ECO layout in r18.

| Target | Specification | 133 MHz | 177.333 MHz | Run |
|---|---|---|---|---|
| Clock, core | 7.519 ns / 5.639 ns | setup +2.115 ns, worst of both modes and three corners | setup +0.292 ns | r18a |
| Hold, every mode, slow and fast | no negative slack | +0.098 ns | +0.098 ns | r18a |
| Sample interval | 4 cycles a chain | 4 (workload run) | 4 (workload run, fb_clk 22.556 ns) | r18a |
| Training, 256 pairs | at most 1,040 cycles | 1,034 (workload run) | 1,034 (workload run) | r18a |
| Function at the ports | release 2.0's, cycle by cycle, every LUT access edge kept, apart from CAPTURE_READ in automatic mode | 13 of 13 LUT runs and 3 of 3 host-read runs equal to release 2.0 in every reply, output change and LUT access (lut-trace, host-reads, r18b); 12 of 12 bench runs | 12 of 12 bench runs at 5.639 ns, 24 of 24 gate-level runs | r18a |
| CAPTURE_READ in automatic mode, relock counts | BUSY while automatic mode runs; every lock clears both counts | host-reads-auto 2 of 2 runs (536 reads in the windows, 0 failed), relock-counts and relock-ports pass; each fails on release 2.0's RTL | relock-ports at 5.639 ns passes | r18, r18b |
| Realignment up to 100 ppm | as release 1.2 | 11 of 11 long runs pass (bench-long) | cycle-counted, same RTL | r18b |
| Outline | die at most 3,242,400 um2, frozen | 3,242,324 um2, 58.20 %; frozen check against release 2.0: 57 cells added, 26 removed, none moved, 195 nets rerouted | same layout | r18a |
| Clock gating throughout | no group of four or more flops with one load condition on a hold multiplexer outside the exceptions | 85.8 % of clk flops behind a gate, 0 groups outside the exceptions (gating-share) | same | r18b |
| Clock latency of release 1.0 (DS-3) | clk, fb_clk and port registers within 0.1 ns of r06 at slow | clk 2.207 ns (2.224), fb_clk 0.905 ns (0.857), port registers 2.216 ns (2.243) and 0.833 ns (0.857) (clock-latency) | same | r18 |
| clk register arrival spread | at most 0.22 ns at slow | 0.188 ns | same | r18 |
| SRAM clock lead | about 1.0 ns at slow, at least 0.4 ns at fast | least 1.063 / 0.439 ns (clock-latency) | same | r18 |
| Hold buffers | under 8 % of cell area | 1.01 % (1,296, check-final) | same | r18b |
| Static IR drop | at most 3 % per rail | 0.145 % (workload) | 0.194 % (workload at 5.639 ns) | r18a |
| Power (DS-2) | below 85.4 mW at 133 MHz; reported at 177.333 MHz | 68.8 mW, 13.5 mW clock (workload) | 91.7 mW, 18.0 mW clock (workload) | r18a |
| Coverage | 90 % of lines and branches | 99.4 / 98.9 % | 99.4 / 98.9 % | r18a |
| Mutants | 85 % of 30, 70 % of 20 in control | 93 %, 100 % | 93 %, 100 %; the two survivors proved at their cut (prove-mutant-cuts, r18) | r18a |
| Routing, DRC, LVS | clean, Metal1 to Metal5 for signals | pass, pass, pass; 0 router violations, 0 DRC violations | same layout | r18a |
| Clock slew, port buffers | sign-off's clocks and electrical checks | pass (worst clock slew 97 ps at typical; every switching port buffered) | pass | r18a |
| Sign-off | SIGNOFF PASS at both grades, and the release bars | SIGNOFF PASS, 31 checks with the frozen check (r18a); SIGNOFF PASS with the release bars, 32 checks, on a clean checkout of 765ae0e (r18b) | SIGNOFF PASS, 31 checks (r18a); SIGNOFF PASS with the release bars, 32 checks (r18b) | r18a, r18b |
| Hand-off views | rebuilt equal to the committed abstract and models | 10 of 10 equal (r18a); models within 20 ps of flat timing at slow and fast (check-views, r18b) | models of the grade within 20 ps (check-views) | r18a, r18b |
| Scan shift, 16 chains | every chain shifts | 16 of 16 (check-scan) | same | r18b |
| Four-state after reset | no control output unknown | pass (check-xprop) | same | r18b |
| SRAM cycle time (DS-4) | an assumption of the grade | not checkable by sign-off | unchecked: 0.25 ns over the nominal 5.39 ns read at slow | none |

## Releases

Each release ends SIGNOFF PASS with the release bars on a clean checkout of its
commit, at the grades in the table below. The release notes give the details.

| Release | Commit | Run | Grades | What changed |
|---|---|---|---|---|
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
  the cell, layout and floorplan checks, equivalence and the early sign-off run.
- `make signoff` builds the routed layout, the GDS and the views from a clean
  checkout and runs the project's own checks with their bad inputs. It then runs the
  sign-off of both grades side by side, signoff/jessheim_dpd.toml at 133 MHz and
  signoff/jessheim_dpd_177.toml at 177.333 MHz, each with half the threads.
  `SIGNOFF_ARGS=--record` writes the runs' figures to runs/signoff.csv, and
  `SIGNOFF_ARGS=--release` applies the release bars.
- `make route` runs the full flow at the grade `GRADE` (177 by default, the one the
  release is laid out at), `make views` writes the hand-off views of both grades, and
  `make failing-endpoints` lists the setup endpoints of a stage below
  `FAILING_THRESHOLD`, grouped by register pair.

Only SIGNOFF PASS counts as signed off. The own checks, each with the bad input that
it is seen to fail on, are listed in "Layout stages of jessheim_dpd", section 13.

## Open

The points below are open in release 2.1. The release notes, section 2.5, give each
in full.

- In the cycle after a manual capture takes its last pair, a CAPTURE_READ of the other
  buffer replies BUSY, as in release 2.0, and no test reads in that cycle.
- The stale run count is reached from the ports only after a phase jump of fb_clk, by
  the argument of specification section 11 (relock-ports shows it with one).
- 22 of the 558 offsets of host-reads-auto cannot be reached, and the test lists each
  with its cause.
- The placement of release 2.0, which release 2.1 keeps, is not within 5 % of 5.639 ns
  on a few paths before the clock tree (record of run r14, section 5).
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
- Two mutants survive the draws of r18a and are proved at their cut by hand (r18). A
  cut's completeness rests on reading the RTL.
- The reference model's two tests of the first text of specification section 4.2.4
  fail and stay as listed misses.
- 194 flops in groups of one to three keep their hold multiplexer, and so do the port,
  status output and pointer registers, by rule (specification, section 5.6).
- The fb_clk tree's leaves take no account of distance. The closure stage mends the
  one far group, and the cause stays in the tree stage.
- The two loop gain registers keep their gates open while the core reset is low
  (integration notes, section 10).
- The planned size is still the trial synthesis of 63,314 cells (run r01), against
  52,798 now (run r18a).
- The IR feed points assume a TopMetal2 pitch of 75.6 um that the chip has not
  confirmed (integration notes, section 3.3).
- The views check compares the worst path of each interface, not of each port, and
  does not time the typical models.
- The layout check's utilization item has no damaged input, and its scan enable item
  was seen to fail once only, on a copy of the DEF that no target keeps.
- RTL simulation from random register values with the core reset low at time zero
  stops on an RTL assertion. The gate-level runs from random starts pass.

## Where things are

doc/ holds the specification, the interface document (ports and registers), the
design review, the integration notes and the release notes. Run records are in runs/,
the layout stages and their notes in flow/, and all about the tools in tools/.
