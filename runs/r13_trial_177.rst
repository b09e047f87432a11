r13: trial of the 177.333 MHz grade on the release 1.2 RTL
==========================================================

1 Runs
------

Before any RTL change, the release 1.2 RTL (commit 331b41f, the RTL of 7cf052b) was
synthesized and laid out with the constraints of the 177.333 MHz grade
(constraints/grade_177.sdc and func.sdc, clk 5.639 ns, fb_clk 22.556 ns), in a build
folder of its own at 8 threads. r13a is the placed design, read with ideal clocks at
the slow corner by ``make failing-endpoints``. r13b took the same database through
the clock tree, repair and routing to GDS, and was judged by the sign-off command
with ``--only`` the timing, clock, power and layout checks of both configurations
(jessheim_dpd.toml at 133 MHz and jessheim_dpd_177.toml).

The first attempt synthesized without clocks: synthesis reads each constraint file
in a scope of its own, so func.sdc did not see the grade's periods and skipped every
line that used them, with a warning only. Synthesis now reads the two files joined
into one and stops on any skipped constraint line.

2 Failing paths at placement
----------------------------

At placement 665 setup endpoints failed, worst -0.953 ns, TNS -222.6 ns. Each class
is given in the table below, with its count and worst slack (r13a).

================================= ========= =========== =====================================
Class                             Endpoints Worst (ns)  Worst path
================================= ========= =========== =====================================
Actuator partial products         62        -0.953      operand select to part_ii_upper
SRAM read to register             442       -0.657      LUT port A to gain_odd (no lead yet)
Envelope CORDIC (three instances) 126       -0.581      vector1 to vector2 (three iterations)
Window ramp multiply              8         -0.374      stage2_coefficient to stage3_high_i
Configuration reply               5         -0.303      host_rvalid to next_word
LUT update loop                   9         -0.110      dout_q to ram_din
Adaptation products               13        -0.095      regressor to product_qq_low
================================= ========= =========== =====================================

The SRAM read paths gain the 1.0 ns SRAM clock lead once the tree is built, so they
pass after it. A few lines of the placed report (``scripts/failing_groups.py``):

.. code-block:: text

   -0.953     8  u_chain1.u_actuator.operand_bypass -> u_chain1.u_actuator.part_ii_upper
   -0.657    32  u_chain0.u_lut_odd.u_macro -> u_chain0.u_actuator.gain_odd
   -0.581    27  u_capture.u_envelope.vector1 -> u_capture.u_envelope.vector2
   -0.374     4  u_chain1.u_window.stage2_coefficient -> u_chain1.u_window.stage3_high_i
   -0.303     5  u_chain1.u_update_odd.host_rvalid -> u_config.next_word

3 The same RTL routed
---------------------

Repair after the tree closed every class. The flow's reports of r13b gave setup
+0.178 ns at slow and hold +0.077 ns at fast after detailed routing, with no router
violation, one overflow track on one gcell edge at global route, 1,019 hold buffers
(0.81 % of cell area) and 57.66 % utilization. The sign-off command on that layout
gave the figures of the table below (jessheim_dpd_177.toml, ``--only`` slack, clocks
and interfaces).

================================= =====================
Figure                            r13b, 177.333 MHz
================================= =====================
Setup, func, slow                 +0.263 ns
Hold, func, fast                  +0.097 ns
Hold, shift, fast                 +0.071 ns
Modem input, setup at slow        +0.326 ns
DAC output, setup at slow         +0.466 ns
Status output, setup at slow      +1.438 ns
Feedback input, setup at slow     +7.503 ns
clk mean latency, slow            2.202 ns
fb_clk mean latency, slow         0.873 ns
================================= =====================

At 133 MHz on the same layout the slack, clocks, routing, power and constraint checks
passed. The power and IR checks of the 177.333 MHz configuration could not run: the
testbench's workload run, which gives their activity, sets fb_clk to 30.075 ns, the
133 MHz grade's rate, and at 5.639 ns its captures slip (the pending list of the
sign-off configuration).

4 Decision
----------

The RTL is still changed as planned, hardest class first, so that the placed design
keeps a margin at the new grade rather than relying on repair alone: the repair of
r13b spent 47,000 um2 of upsizing over release 1.2 (1,107,056 um2), and its slowest paths are the
ones of the table in section 2.
