r19: full layout with spare cells, release 3.0 at both grades
=============================================================

1 Runs
------

Release 3.0 lays out the release 2.1 RTL again by the full flow at the 177.333 MHz
constraints, with spare gate groups and full clusters placed by a new stage after
global placement (specification, section 14), and signs it off at both grades. The
RTL, testbench, case data and reference model are release 2.1's:
``git diff 765ae0e -- rtl/ tb/ model/ tests/cases design.json`` is empty. The runs
of this record are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Command
     - Result
   * - r19n
     - ``make route THREADS=8`` on commit 5288f52, the flow without the spare stage
     - flow figures only, the reference for what the stage costs (section 3)
   * - r19a
     - ``make route THREADS=8`` with the first spare stage, whose spare flops hang on
       the cluster's clock gate, then ``signoff run signoff/jessheim_dpd_177.toml
       -j 4 --only structure,constrained,slack,clocks,electrical`` on a copy
     - check_setup in the flow: 182 unclocked register pins, all spare flops;
       sign-off: constrained FAIL (134 unconstrained endpoints in func, 128 in
       shift, scan_in[3] without an input delay), the other four passed
   * - r19b
     - the same with the spare flops on clk and the gate's output open; the same
       five checks at 177.333 MHz, and ``--only equiv,rtl,gatesim`` at 133 MHz
     - all passed: constrained 19 of 19, clocks 16 of 16, setup +0.346 ns, hold
       +0.070 ns at 177.333 MHz; equiv 6 of 6, rtl, gatesim 24 of 24
   * - r19c
     - ``make route THREADS=8`` with the final stage (coverage of the rows and the
       channel mouths, clusters beside gate groups), ``make views``, the own checks
       of ``make signoff`` one by one, then ``signoff run signoff/CONFIG.toml -j 6
       --record`` for both configurations side by side (commits e0ff8c1 to
       c4b2c94)
     - 133 MHz: SIGNOFF PASS, 30 passed; 177.333 MHz: SIGNOFF PASS, 30 passed
       (frozen, levels, faults and record not applicable); every own check passed
       after the gating-share fix (section 5); runs/signoff.csv rewritten (commit
       7d6396e)
   * - r19d
     - ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release`` on a clean
       checkout of 7d6396e with an empty build folder
     - make exited 0: every own check passed with its bad input (check-spares
       and abstract-compare among them); final.def and final.v equal r19c's byte for
       byte (sha256 8d4f15da... and de96017d...); 133 MHz: SIGNOFF PASS with the
       release bars, 31 passed, record 22 of 22 equal; 177.333 MHz: SIGNOFF PASS with
       the release bars, 31 passed, record 22 of 22 equal; ``signoff lock`` passes.
       Release 3.0 is released at both grades on 7d6396e

2 The spare plan and its figures
--------------------------------

Gate groups hold two inv_2, two nand2_1, two nor2_1, an a21oi_1, an o21ai_1 and a
buf_2, full clusters an and2, or2, xor2, xnor2, mux2, nor2b, an slgcp_1 clock gate
and two sdfrbp_1 flops. Every gate input is tied low, every gate output is open,
and a tie net carries at most eight loads, the Liberty fanout limit, so a gate group
takes three tie-lows and a cluster two tie-lows and a tie-high. Reach is a Manhattan
distance of 100 um to each gate-group type and 200 um to each cluster type, chosen
from the leg delay of 1.725 ps/um at slow (scripts/spare_budget.py): a spare at the
full reach costs 0.349 ns or 0.704 ns of slack, one at the layout's mean distance
0.175 ns or 0.330 ns (specification, section 14.4).

The stage plans on a grid of diamonds in u = x + y, v = x - y, at the reach less
5 um and half the group's size (81.9 and 175.7 um), and puts a group at the centre
of each tile with logic. A coverage pass then adds groups until every cell and a
sample point every 10 um on every fourth row lie within the planned reach. The first
pass covered the cells of the placement only, and the reach check failed on the
routed layout: 40 port buffers and repair buffers at the foot of the south pin gap,
inside the soft blockage of its channel mouth where no spare could stand, lay up to
193 um from a gate-group spare, and scan enable tree buffers added later inside the
west channel mouths lay beyond reach on the placed layout. The row samples now stand
for cells that come later, and a group may go into a channel mouth where the reach
cannot come from outside it. A cluster placed in a mouth away from every gate group
was 70.8 um from the nearest one, so such a cluster now brings a gate group of its
own. The figures of the final layout (r19c) are given in the table below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Gate groups (grid, coverage, beside mouth clusters)
     - 284 (237, 43, 4)
   * - Full clusters (grid, coverage)
     - 83 (66, 17)
   * - Groups in channel mouths
     - 17
   * - Spare cells, area, share of the standard-cell area
     - 4,404, 48,266.7 um2, 3.93 %
   * - Utilization without / with spares
     - 58.45 / 59.97 %
   * - Worst reach measured, gate-group types / cluster types
     - 80.6 um (buf) / 176.0 um (mux2), no cell beyond
   * - Mean distance to a gate group / a full cluster
     - 50.4 / 94.6 um
   * - Sample points beyond the planned reach when the stage ended
     - 7, all within the checked reach
   * - Spare flops in the clk chains (chains of 663 or 664 flops, still 16)
     - 166

The plan expected about 225 gate groups and 64 clusters, near 3,000 cells, about
3 % of the area and one point of utilization. The three ties of the fanout limit,
the margins for legalization and group size, and the coverage of the core's edges
and the channel mouths give 4,404 cells, 3.93 % and 1.5 points.

3 What the stage did to placement and timing
---------------------------------------------

The stage runs on the global placement and moves no logic cell, so the worst setup
of the placement (-0.537 ns in the flow's estimate at 177.333 MHz) is unchanged by
it. Detailed placement then legalizes the logic around 4,404 fixed cells. The flow's
figures with and without the stage are given in the table below (estimates at
177.333 MHz, slow setup and fast hold).

.. list-table::
   :header-rows: 1

   * - Flow figure
     - r19n, no spares
     - r19c
   * - Detailed placement, worst setup
     - -0.654 ns
     - -0.654 ns
   * - Global route, worst setup / hold after repair
     - +0.232 / +0.100 ns
     - +0.199 / +0.100 ns
   * - Global route overflow, final
     - 4 tracks on 4 edges
     - 2 tracks on 2 edges
   * - Hold buffers after repair
     - 887
     - 978
   * - Finish, worst setup / hold
     - +0.261 / +0.080 ns
     - +0.192 / +0.083 ns
   * - Router violations
     - 0
     - 0
   * - Utilization (flow)
     - 58.10 %
     - 59.97 %

The final global route left two tracks of overflow on two gcell edges near
(1,332, 979) um in the east strip, where the congestion report gives 18 wires for
17 tracks. Detailed routing cleared them without a violation, as it did
the four of r19n.

The sign-off figures of both grades against run r18 (release 2.1, the ECO on
release 2.0's layout) are given in the table below. Sign-off figures are those of
r19c and r18a, clock figures those of ``make clock-latency``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 133 MHz, r18
     - 133 MHz, r19
     - 177.333 MHz, r18
     - 177.333 MHz, r19
   * - Sign-off verdict
     - PASS, 31 passed
     - PASS, 30 passed
     - PASS, 31 passed
     - PASS, 30 passed
   * - Setup, worst of both modes, slow
     - +2.115 ns
     - +2.089 ns
     - +0.292 ns
     - +0.266 ns
   * - Hold, worst of both modes, fast
     - +0.098 ns
     - +0.096 ns
     - +0.098 ns
     - +0.096 ns
   * - Modem input, setup at slow / hold at fast
     - +2.246 / +0.170 ns
     - +2.295 / +0.123 ns
     - +0.423 / +0.170 ns
     - +0.472 / +0.123 ns
   * - Cell area, wire length
     - 1,171,335 um2, 3,709,207 um
     - 1,227,612 um2, 3,747,418 um
     - same layout
     - same layout
   * - Utilization
     - 58.20 %
     - 59.97 % (58.45 % without spares)
     - same
     - same
   * - Mean clock latency at slow, clk / fb_clk / port registers of clk and fb_clk
     - 2.207 / 0.905 / 2.216 and 0.833 ns
     - 2.210 / 0.885 / 2.191 and 0.881 ns
     - same
     - same
   * - clk register arrival spread at slow
     - 0.188 ns
     - 0.187 ns
     - same
     - same
   * - SRAM lead, least at slow / fast
     - 1.063 / 0.439 ns
     - 1.052 / 0.440 ns
     - same
     - same
   * - Hold buffers
     - 1,296, 1.01 %
     - 1,225, 0.91 %
     - same
     - same
   * - Power at typical, clock network part
     - 68.82 mW, 13.48 mW
     - 71.16 mW, 14.60 mW
     - 91.75 mW, 17.97 mW
     - 94.87 mW, 19.47 mW
   * - Static IR drop, VDD / VSS
     - 0.145 / 0.099 %
     - 0.143 / 0.082 %
     - 0.194 / 0.132 %
     - 0.191 / 0.109 %
   * - Bench runs, gate-level runs
     - 12 of 12, 24 of 24
     - 12 of 12, 24 of 24
     - 12 of 12, 24 of 24
     - 12 of 12, 24 of 24
   * - Coverage, lines / branches
     - 99.4 / 98.9 %
     - 99.4 / 98.9 %
     - 99.4 / 98.9 %
     - 99.4 / 98.9 %
   * - Mutants, all / control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Sample interval, training of 256 pairs
     - 4, 1,034 cycles
     - 4, 1,034 cycles
     - 4, 1,034 cycles
     - 4, 1,034 cycles

Power rises by 2.34 mW at 133 MHz (1.12 mW in the clock network) and by 3.12 mW at
177.333 MHz (1.50 mW). The 166 spare flops on clk and the 83 clock gate clock pins
are the new clock loads, and the flops' internal power follows every edge. The
difference is taken against a different placement and tree (release 2.0's), so it
gives the cost of the spares together with that of a new layout, and the flow gives
no sign-off power for r19n. The 31st check of r18 was the frozen check of the ECO,
which release 3.0 has no start for (not applicable). The worst setup path at both
grades is now u_chain0.u_lut_even A_DOUT[12] to the actuator's gain_even[12] (an
SRAM read path, as in release 2.0), and no spare lies on a timed path other than the
scan links.

The worst paths at 177.333 MHz from the sign-off run r19c (scripts/timing_excerpt.py)
are given below.

.. code-block:: text

   setup at slow, func
    0.2660  u_chain0.u_lut_even.u_macro/A_DOUT[12] -> u_chain0.u_actuator.gain_even[12]/D
    0.2727  u_chain0.u_lut_odd.u_macro/A_DOUT[4]   -> u_chain0.u_actuator.gain_odd[4]/D
    0.2739  u_chain0.u_lut_even.u_macro/A_DOUT[14] -> u_chain0.u_actuator.gain_even[14]/D
   hold at fast, func
    0.1131  spare_c54_flop_0/Q -> u_adaptation.error_i_cross_high[12]/SCD
    0.1132  spare_c05_flop_1/Q -> u_chain1.u_window.prev_q[1][13]/SCD
   hold at fast, shift
    0.0958  scan_in[2] -> u_chain1.u_actuator.gain_even[11]/SCD
   least slack of each interface, setup at slow / hold at fast
    modem input     0.4719 / 0.1230
    status output   1.2086 / 0.1888
    DAC output      0.5586 / 0.1520
    feedback input  7.3951 / 0.1542

4 How SP-1 was settled
----------------------

The plan clocked the cluster's two flops through its clock gate, with GATE tied low
and SCE on the scan enable (design review SP-1). In r19a timing saw no clock through
that gate: check_setup counted 182 unclocked register pins, every one a spare flop's
clock pin, both with scan_en free and with scan_en at 0, and sign-off's constrained
check failed on the scan data pins of the flops that follow a spare flop in a chain
(134 in func, 128 in shift) and on scan_in[3], whose chain began with one. The
spare flops now take clk ahead of the tree, as the plan's fallback gives, and the
gate's output stays open for a fix that adds a register group. r19b then passed
constrained and clocks in both modes, and r19c every check. The clock power is
given in section 3.

The open output stopped gating-share in r19c: the script followed the gate's output
net, which a spare gate does not have, and ended with a Tcl error. It now counts such
a gate with no flops and reports them on a line of their own (83), and gating-share
passes with 84.3 % of the clk flops behind a gate, against 85.8 % in r18, since the
166 spare flops are on the free clock. gating-share-bad still refuses its three
damaged netlists. check-layout, check-scan (16 of 16 chains shift, 664 and 234
flops) and clock-latency pass with the spare flops in.

5 Own checks
------------

Every own check of ``make signoff`` was run on the build of r19c, one by one
(37 targets), and passed, gating-share and gating-share-bad after the fix of
section 4. The new ones are given in the table below.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - check-spares
     - set, ties and connections, clusters beside a gate group (worst 20.1 um),
       reach of every type and the places of doc/spare_places.csv: PASS in 8 s
   * - check-spares-bad
     - the routed layout without the spares of the densest 300 um square fails on
       the reach, for example "1608 cells lie farther than 200 um from every flop
       spare, the worst 308.0 um"
   * - check-spares-placed, check-spares-placed-bad
     - the same on the placed layout (in CI), PASS and the reach failure
   * - abstract-compare, abstract-compare-bad
     - equal to release 2.1's abstract apart from the antenna figures of 205 of 284
       pins; a copy with one pin moved by a track fails
   * - host-reads-end-bad
     - the run that reads at the edge after a manual capture ends fails on a copy
       that lets the next capture's buffer be read ("replied OK ..., expected BUSY")
   * - host-reads, lut-trace
     - 4 and 13 runs equal to release 2.1 (765ae0e) in every reply, output change
       and LUT access

The mutant draw has release 2.1's two survivors, and ``make prove-mutant-cuts``
proved both at their cut on this RTL again (window_prev_i_unreset in 223 s,
window_prev_gate_open in 483 s), with window_prev_q (357 s) and the capture
cut (6 s). Its fifth cut, adaptation_history0, no longer runs: it names a signal
regressor that the adaptation engine has not had since release 2.0 ("adaptation_engine
has no signal ['regressor']"), so the target ends with exit 2. That mutant is not a
survivor of the current draws.

6 Excerpts
----------

A few lines of the reports of r19 (more in signoff/reports/r19_run.txt), from the
trial r19b and the record run r19c:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 646 s
   check_spares: PASS reach of every type
   buf           100.0     80.6       0  input8598
   mux2          200.0    176.0       0  u_capture.ram_data\[0\]\[26\]$_DFF_P_
   power/total: 94.87 mW on the run test=workload, mode func, corner typ_1p20V_25C
   SIGNOFF PASS jessheim_dpd: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS jessheim_dpd_177: 30 passed; not applicable: frozen, levels, faults, record

From the release run r19d:

.. code-block:: text

   check_spares: PASS in 5.2 s, 2.2 s of it reading
   compare_abstract: PASS, equal apart from antenna figures
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS jessheim_dpd: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS jessheim_dpd_177: 31 passed; not applicable: frozen, levels, faults

7 Failed or unchecked
---------------------

- r19a failed sign-off's constrained check with the spare flops behind a gate tied
  low (section 4). The first reach check failed on the routed layout with the
  coverage of the placed cells alone (section 2).
- gating-share stopped with a Tcl error on the first release 3.0 layout (section 4).
- The cut of mutant adaptation_history0 no longer runs (section 5), and the mutant
  cut proofs are run by hand, outside ``make signoff``.
- The power cost of the spares is measured against release 2.0's layout, not
  against the same flow without spares (section 3).
- ``make eco`` and its three bad inputs were not run in this release. They left
  ``make signoff`` and passed in release 2.1's sign-off (run r18b, commit 765ae0e).
- The SRAM cycle time at 177.333 MHz (DS-4) stays unchecked by any tool.
