# Jessheim-DPD

Jessheim-DPD is the two-chain transmit window and adaptive predistorter of a TV
white-space radio, a flat block `jessheim_dpd` on IHP SG13G2 at 133 MHz with eight
SRAMs. Each chain windows symbol edges, bins each sample's magnitude with a vectoring
CORDIC and applies a four-tap memory polynomial whose gains are trained by per-bin LMS
from a shared observation receiver. The specification is doc/specification.rst, the
ports and registers doc/interface.rst, the review table doc/design_review.rst and the
hand-off notes doc/integration.rst.

![Routed layout](doc/layout.png)

The design is **not signed off**. The first full run of the sign-off command ended
SIGNOFF FAIL (excerpt in signoff/reports/first_full_run.txt); every miss is listed in
signoff/pending.

## Targets and results

The table gives the specification's targets against the first full sign-off run on the
routed layout of commit b6b335b (run r03 in runs/).

| Target | Specification | Measured |
|---|---|---|
| Clock, core | 133 MHz (7.519 ns) | setup slack +0.700 ns, every mode and corner |
| Hold, slow and fast | no negative slack | -0.008 ns, one scan path in shift at fast (listed) |
| Sample interval | 4 cycles a chain | 4 (workload run) |
| Training, 256 pairs | at most 1,040 cycles | 1,034 (workload run) |
| Cells | about 32,000, ceiling 64,000 | 63,531 synthesized, about twice the plan |
| Utilization at floorplan | 56 % at 1.25:1 | 55.9 %, core 1,987.2 x 1,591.4 um |
| Hold buffers | under 8 % of cell area | 0.53 % (flow report) |
| Routing, DRC, LVS | clean | pass, pass, pass |
| Static IR drop | 3 % per rail | not measured: the final netlist did not load (listed) |
| Approved cells only | no cell outside the list | pass (make check-cells-layout) |

## Use

Tools needed: the installed `signoff` command (the project's sign-off), the IHP
SG13G2 kit under $PDK_ROOT, OpenROAD, KLayout and the tools that tools/README.rst
lists with their versions and steps. build/ is a link to a cache folder of your choice.

- `make ci` is the test command: lock, bench, synthesis, layout through detailed
  placement, the cell, layout and floorplan checks, equivalence and the early sign-off
  run. .ci/run calls it.
- `make route gds` builds the routed layout and GDS; `signoff run signoff/jessheim_dpd.toml`
  runs the full sign-off.
- `make check-scan check-xprop` run the scan shift simulation through all 16 chains and
  the four-state simulation of the routed netlist.

## Open

- The final netlist names a cell and a net alike (clock_tree_pad1_1), so the netlist
  checks, power and IR drop could not run; 1,340 nets lacked parasitics.
- One shift-mode hold miss of 8 ps at the fast corner.
- Coverage and mutants were not measured with the bench that passes all ten runs.
- The RTL is not frozen yet; the outline follows the netlist.
