Runs of jessheim_dpd
====================

Each row of the table below is one run of the flow that decided something. Figures
are the flow's own reports at the slow corner (setup) and at the worse of the slow
and fast corners (hold), with 5% derates and the specification's uncertainty, until
a sign-off run gives its own. Area is standard-cell area without the 670,405 um2 of
SRAMs. A record of each run stands beside this table.

.. list-table::
   :header-rows: 1
   :widths: 6 9 14 9 9 9 10 8 12

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - 9fde537
     - synthesis
     - +0.15 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 968,276
   * - r02
     - bf67149
     - detailed placement
     - -0.040
     - -0.040
     - n/a (ideal clocks)
     - n/a
     - n/a
     - 1,098,721 with scan
   * - r03
     - bf67149
     - routed, GDS
     - +0.286
     - 0
     - +0.079 (fast)
     - 21 at global route, 0 after
     - 0 (router)
     - 1,191,493
   * - r04
     - f57771b
     - routed, GDS
     - +0.403
     - 0
     - +0.075 (fast)
     - 7 at global route, 0 after
     - 0 (router)
     - 1,191,135
   * - r05
     - c12c687
     - sign-off, SIGNOFF PASS
     - +0.725 (sign-off; flow +0.556)
     - 0
     - +0.115 (sign-off, fast)
     - 4 at global route, 0 after
     - 0 (router and DRC deck)
     - 1,187,147
   * - r06
     - 6075fe6
     - sign-off and release, SIGNOFF PASS
     - +0.725 (sign-off)
     - 0
     - +0.115 (sign-off, fast)
     - 4 at global route, 0 after
     - 0 (router and DRC deck)
     - 1,187,147

   * - r07
     - 68b9aa7
     - routed, GDS
     - +0.670 (flow)
     - 0
     - +0.087 (flow, fast)
     - not read
     - 0 (router)
     - 1,099,392
   * - r08
     - 0e4aebe
     - sign-off preview, SIGNOFF FAIL (rtl)
     - +0.951 (sign-off)
     - 0
     - +0.079 (sign-off, shift, fast)
     - 1 over adjusted capacity, 0 after
     - 0 (router and DRC deck)
     - 1,099,797
   * - r09
     - ffa3f5d
     - sign-off with record, SIGNOFF PASS
     - +1.033 (sign-off)
     - 0
     - +0.105 (sign-off, fast)
     - 0 after global route
     - 0 (router and DRC deck)
     - 1,099,584
   * - r10
     - fcf0137
     - sign-off and release, SIGNOFF PASS
     - +1.033 (sign-off)
     - 0
     - +0.105 (sign-off, fast)
     - 0 after global route
     - 0 (router and DRC deck)
     - 1,099,584
   * - r11a, r11b, r11c
     - 8226a34, 7bd22af
     - ECO, sign-off and release, SIGNOFF FAIL (clocks)
     - +0.404 (sign-off)
     - 0
     - +0.083 (sign-off, fast)
     - 0 over free tracks
     - 0 (router and DRC deck)
     - 1,106,891
   * - r12a, r12b
     - 53d729f, 7cf052b
     - ECO, sign-off with record and release, SIGNOFF PASS
     - +0.565 (sign-off)
     - 0
     - +0.083 (sign-off, fast)
     - 0 over free tracks
     - 0 (router and DRC deck)
     - 1,107,056
   * - r13a
     - 331b41f
     - detailed placement, 177.333 MHz, release 1.2 RTL
     - -0.953 (ideal clocks)
     - -222.6
     - n/a (ideal clocks)
     - n/a
     - n/a
     - 1,100,610
   * - r13b
     - 331b41f
     - GDS, 177.333 MHz, release 1.2 RTL; sign-off --only
     - +0.263 (sign-off)
     - 0
     - +0.071 (sign-off, fast)
     - 1 track at global route
     - 0 (router)
     - 1,154,450
   * - r14a, r14b
     - 0703853
     - GDS at 177.333 MHz; sign-off of both grades with record, SIGNOFF FAIL
     - +2.109 (133 MHz), +0.286 (177.333 MHz) (sign-off)
     - 0
     - +0.091 (sign-off, fast)
     - 2 tracks at global route, with free tracks
     - 0 (router and DRC deck)
     - 1,173,743
   * - r15a to r15e
     - a74f3e2, 94be30c, 88f7edb
     - ECO stage on the routed database; sign-off of both grades with record (133 MHz SIGNOFF PASS, 177.333 MHz SIGNOFF OPEN) and release run on a clean checkout (133 MHz SIGNOFF PASS, 177.333 MHz SIGNOFF FAIL on the locked workload run)
     - +2.109 (133 MHz), +0.286 (177.333 MHz) (sign-off)
     - 0
     - +0.090 (sign-off, fast)
     - none in the ECO's incremental route
     - 0 (router and DRC deck)
     - 1,173,795
   * - r16a to r16d
     - ed6fd01, 40df221
     - wide-wire rule on the two fb_clk trunks, GDS; sign-off of both grades with record (133 MHz SIGNOFF PASS, 177.333 MHz SIGNOFF OPEN) and release run on a clean checkout (133 MHz SIGNOFF PASS, 177.333 MHz SIGNOFF FAIL on the locked workload run)
     - +2.114 (133 MHz), +0.291 (177.333 MHz) (sign-off)
     - 0
     - +0.098 (sign-off, fast)
     - 0 in the first global route; 1 track on 1 gcell edge after the repair's incremental route, 0 edges short of tracks
     - 0 (router and DRC deck)
     - 1,171,019
   * - r17a, r17b
     - be487bc, d3444cf
     - the workload run at each grade's feedback rate, same layout byte for byte; sign-off of both grades with record (SIGNOFF PASS at both) and release run on a clean checkout (SIGNOFF PASS with the release bars at both grades)
     - +2.114 (133 MHz), +0.291 (177.333 MHz) (sign-off)
     - 0
     - +0.098 (sign-off, fast)
     - as r16
     - 0 (router and DRC deck)
     - 1,171,019
   * - r18e, r18p, r18a, r18b
     - 3d2fe86, 2a0bb54, 765ae0e
     - functional ECO on the rebuilt release 2.0 database (57 cells added, 26 removed, 195 nets rerouted); sign-off of both grades with record and release run on a clean checkout (SIGNOFF PASS at both grades with the frozen check, 31 passed each; with the release bars 32 passed each, record 22 of 22)
     - +2.114 (133 MHz), +0.291 (177.333 MHz) (sign-off)
     - 0
     - +0.098 (sign-off, fast)
     - 0 in the ECO's incremental routes
     - 0 (router and DRC deck)
     - 1,171,335
   * - r19n, r19a, r19b, r19c, r19d
     - 5288f52, e0ff8c1, 7d6396e
     - full layout of the release 2.1 RTL with a spare stage after global placement (284 gate groups, 83 full clusters, 4,404 cells, every cell within reach); trials of the spare flops' clock (r19a constrained FAIL behind a gate tied low, r19b PASS on clk); sign-off of both grades with record (SIGNOFF PASS, 30 passed each) and release run on a clean checkout
     - +2.089 (133 MHz), +0.266 (177.333 MHz) (sign-off)
     - 0
     - +0.096 (sign-off, fast)
     - 2 tracks on 2 gcell edges in the final global route, 0 edges short of tracks
     - 0 (router and DRC deck)
     - 1,227,612
   * - r20a, r20b, r20c, r20d, r20e, r20f
     - e8f23a6, e151658, feac4d1, 99dc6a7, 3595162
     - clocked core reset, so that no SRAM input changes between clk edges, laid out by the full flow with spare cells; one shared first stage refused by crossings (r20a); the chain clock stopping in reset found by reset-srams (r20c); sign-off's RTL reading stopped by an unmapped memory (r20d); record run (r20e, the figure checks) and release run on a clean checkout (r20f)
     - +2.084 (133 MHz), +0.261 (177.333 MHz) (sign-off)
     - 0
     - +0.109 (sign-off, fast)
     - 2 tracks on 2 gcell edges in the final global route, 0 edges short of tracks
     - 0 (router and DRC deck)
     - 1,230,845

r01 is recorded in ``r01_trial_synthesis.rst``, r02 and r03, which are one pass of
the layout, in ``r02_first_pass.rst``, r04 in ``r04_netlist_names.rst``, r05 in
``r05_middle_channel.rst``, r06, the release run of release 1.0, in
``r06_release.rst``, r07 to r10, the register-group clock gating and release
1.1, in ``r07_register_gating.rst``, and r11 and r12, the functional ECO and release
1.2, in ``r11_eco_release_1_2.rst``, and r13, the trial of the 177.333 MHz grade,
in ``r13_trial_177.rst``, r14, release 2.0 at both grades, in
``r14_release_2_0.rst``, r15, its ECO stage and sign-off runs, in
``r15_eco_release_2_0.rst``, and r16, the wide fb_clk trunks and their sign-off
and release runs, in ``r16_fb_clock_trunks.rst``, and r17, the workload at each
grade's feedback rate and release 2.0 at both grades, in ``r17_workload_rate.rst``,
and r18, the functional ECO of release 2.1 and its sign-off at both grades, in
``r18_eco_release_2_1.rst``, r19, the full layout with spare cells and release
3.0 at both grades, in ``r19_release_3_0.rst``, and r20, the clocked reset of the
SRAM inputs and release 3.1, in ``r20_release_3_1.rst``.
The full
sign-off runs are recorded in ``signoff.csv``, which the sign-off command writes.
