Jessheim-DPD integration notes
==============================

1 Design
--------

Jessheim-DPD is the transmit window and predistortion block of the radio. It is
delivered to chip integration as one flat hard block, ``jessheim_dpd``, in IHP SG13G2,
with its eight SRAMs inside. Its ports, packets and registers are given in the
Jessheim-DPD interface, and its design in the Jessheim-DPD specification.

These notes describe release 3.0, which lays out the function of release 2.1 again
by the full flow, with spare cells for later changes in the metal layers (section 15).
Release 2.1, a functional ECO on the layout of release 2.0, refuses capture buffer
reads while automatic mode runs and clears the pairing run counts in time at a lock
(section 13). Release 1.2, a functional ECO on the layout of
release 1.1, realigns the capture unit's pairing and adds three STATUS fields
(section 11). Release 1.1 added register-group clock gates to release 1.0 and changed
nothing at the ports (section 10). Release 2.0 runs the same function at a second
speed grade of 177.333 MHz for 8 MHz channels, on the same silicon (section 12).
Synthesis of release 1.2 gives 52,625 cells. The
outline is the one fixed at RTL freeze: a core of 1,988.64 x 1,591.38 um and a die
of 2,008.80 x 1,614.06 um (3.2423 mm2), which adds 10.08 um at each side in x and
11.34 um in y.

2 Views
-------

Every view is built from the routed database by ``make views`` into build/views/,
after ``make route gds``. The abstract and the six timing models are also kept in
views/ in the repository, and each sign-off run rebuilds them and compares them with
the kept copies. The views are listed in the table below with what each leaves out.

.. list-table::
   :header-rows: 1
   :widths: 16 30 16 38

   * - View
     - File
     - Corners
     - Content and limits
   * - GDS
     - jessheim_dpd.gds
     - none
     - routed layout with the kit's cells and the eight SRAMs merged
   * - Netlist
     - jessheim_dpd.v, jessheim_dpd_pg.v
     - none
     - routed netlist with scan chains, clock tree, hold buffers, antenna diodes,
       fill and decap cells, without and with supply pins
   * - LEF abstract
     - jessheim_dpd.lef (kept in views/)
     - none
     - die outline, 282 signal pins, VDD and VSS on TopMetal1, obstructions over
       the die on Metal1 to Metal5 and TopMetal1 with a pitch cleared round each
       pin, TopMetal2 free
   * - Liberty, functional
     - jessheim_dpd_CORNER.lib (kept in views/)
     - slow, typical, fast
     - functional mode, see section 2.1
   * - Liberty, shift
     - jessheim_dpd_shift_CORNER.lib (kept in views/)
     - slow, typical, fast
     - shift mode with scan_en left free, see section 2.1
   * - SPEF
     - jessheim_dpd_CORNER.spef
     - slow, typical, fast
     - one extraction with the kit's nominal rules, its capacitance scaled by 1.12
       at slow and 0.88 at fast, as sign-off extracts
   * - SDC
     - jessheim_dpd_MODE_CORNER.sdc
     - slow, typical, fast, for func and shift
     - the mode's constraints with the port budgets resolved to plain delays from
       the clock port at that corner, see section 5
   * - Cell report
     - approved_cells.rpt
     - none
     - script report of the routed netlist against the approved cell list, see
       section 7

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The SRAMs use
their own slow and typical views and the fast view characterized at -55 C (section 9).

2.1 Timing models
~~~~~~~~~~~~~~~~~

Each model is written in a session of its own with only its corner loaded, from the
routed and extracted block in one mode, with neither port budgets nor a driving cell
on the clock ports. The arcs of the functional models are listed in the table below.

============================================= =============================================
Ports                                         Arcs
============================================= =============================================
tx0_*, tx1_*, cfg_valid, cfg_data, sts_ready  setup and hold to clk
fb_i, fb_q                                    setup and hold to fb_clk
Every output                                  rising clock to output, late and early
rst_n, fb_rst_n                               setup to each clock, from the bound on the
                                              assertion path, no removal
scan_in                                       setup only, scan ports quiet in func mode
scan_en, scan_mode                            none (held at 0 in func mode)
clk, fb_clk                                   period, pulse width and clock tree path
============================================= =============================================

The shift models are written from the shift constraints with scan_mode held at 1.
The shift SDC also holds scan_en at 1, which would leave it without arcs, so the
model leaves it free and gives its setup and hold at every scan flop and clock gate.
The chip can then time the change of scan_en before and after capture. Under the
shift SDC the case on scan_en disables these arcs again. The arcs of the shift models
are listed in the table below.

============================================= =============================================
Ports                                         Arcs
============================================= =============================================
scan_in[14:0]                                 setup and hold to clk
scan_in[15]                                   setup and hold to fb_clk
scan_out[14:0]                                rising clk to output, late and early
scan_out[15]                                  rising fb_clk to output, late and early
scan_en                                       setup and hold to clk and to fb_clk
rst_n, fb_rst_n                               setup to each clock, from the bound on the
                                              assertion path, no removal
scan_mode                                     none (held at 1)
clk, fb_clk                                   period, pulse width and clock tree path
Other inputs                                  setup only, from the 40 ns bound that keeps
                                              them quiet in shift
Other outputs                                 rising clock to output, from the same bound
============================================= =============================================

The scan_en arcs agree with the netlist only for an ideal source at the port. The port
net of scan_en runs from its south pin to the three roots of the scan_en tree, which
lie far apart on the die, and a Liberty pin can carry that wire only as a lumped
capacitance. With a real driver, such as the SDC's sg13g2_buf_2, the model therefore
reads scan_en later than the netlist does, so its setup is pessimistic and its hold
optimistic. ``make check-views`` lists the difference at slow and fast. The chip must
time the hold of scan_en with the netlist and the SPEF, or allow for that difference.

The models contain the block's 5 % derates and none of its internal paths, so the
chip must not derate the instance again. A figure that rests on a model, rather than
on the netlist and SPEF, is an estimate of the block's own timing. The check ``make
check-views`` compares the models of both modes with flat timing at slow and fast
(section 2.2).

2.2 Check of the views
~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` holds the LEF's size to the die and its pins to the RTL's ports,
with the edge and layer that the routed DEF gives each, checks every port and arc of
each model, and times a wrapper that instantiates the block as its model against the
flat routed block, both under the same plain SDC and SPEF of the corner. The worst
slack of each interface on the layout of run r10 is given in the tables below (ns,
flat and model). Any difference over 20 ps fails the check.

=============== ====== ====================== ======================
Interface       Check  Slow                   Fast
=============== ====== ====================== ======================
Modem input     setup  1.529 / 1.533          3.173 / 3.177
Modem input     hold   0.352 / 0.346          0.118 / 0.113
Status output   setup  2.731 / 2.723          3.702 / 3.697
Status output   hold   0.411 / 0.416          0.144 / 0.147
DAC output      setup  2.105 / 2.097          2.760 / 2.754
DAC output      hold   0.404 / 0.409          0.115 / 0.118
Feedback input  setup  14.690 / 14.694        15.281 / 15.285
Feedback input  hold   0.419 / 0.414          0.106 / 0.102
=============== ====== ====================== ======================

The shift models are compared in the same way in shift mode, with the scan ports at
the budgets of the sign-off configuration and scan_en from an ideal source with no
input delay.

=================== ====== ====================== ======================
Interface           Check  Slow                   Fast
=================== ====== ====================== ======================
Scan input, clk     setup  27.357 / 27.360        28.252 / 28.255
Scan input, clk     hold   0.259 / 0.252          0.086 / 0.070
Scan input, fb_clk  setup  27.855 / 27.859        28.445 / 28.449
Scan input, fb_clk  hold   0.472 / 0.468          0.112 / 0.107
Scan output, clk    setup  27.321 / 27.313        28.275 / 28.269
Scan output, clk    hold   0.553 / 0.558          0.142 / 0.146
Scan output, fb_clk setup  27.443 / 27.437        28.269 / 28.263
Scan output, fb_clk hold   0.935 / 0.940          0.311 / 0.314
scan_en, clk        setup  36.068 / 36.073        37.643 / 37.647
scan_en, clk        hold   -1.483 / -1.490        -0.647 / -0.653
scan_en, fb_clk     setup  36.078 / 36.081        37.604 / 37.608
scan_en, fb_clk     hold   -0.115 / -0.120        -0.057 / -0.062
=================== ====== ====================== ======================

The negative hold of scan_en means that scan_en must stay for 1.49 ns at slow
after the clk edge at the pin, and 0.12 ns after the fb_clk edge, because both
clock trees are longer than the scan_en tree. The shift SDC holds scan_en
constant, so sign-off does not time it, and the chip must meet those figures when
it times the change of scan_en. With the SDC's sg13g2_buf_2 on the port the model
reads scan_en up to 0.15 ns later than the netlist (section 2.1), and ``make
check-views`` lists that difference without judging it.

The check compares the worst path of each interface, not each port, and does not time
the typical models. Its flat timing reads the views' own netlist and SPEF, so an
extraction fault would agree with itself. In release 1.0 it read hold at fast up to
40 ps below the sign-off command's figure for the same layout (0.075 against 0.115
ns on the modem inputs). Sign-off extracts the layout itself, with its own via
resistances, so the views' SPEF is close to its parasitics but not equal.

3 Pins and supplies
-------------------

3.1 Signal pins
~~~~~~~~~~~~~~~

Signal pins are on Metal3 on the west and east edges and on Metal2 on the south edge.
Each group lies 10 um inside the band or channel that it faces, as given in the table
below. The block has 282 signal pins.

==========================================  =====  ========================  ====
Ports                                       Edge   Stretch                   Pins
==========================================  =====  ========================  ====
tx0_*                                       west   chain 0 band              30
cfg_*, sts_*, tx_strobe                     west   central channel           102
tx1_*                                       west   chain 1 band              30
dac0_*                                      east   chain 0 band              29
fb_i, fb_q                                  east   central channel           24
dac1_*                                      east   chain 1 band              29
clk, rst_n, fb_clk, fb_rst_n, scan_*        south  gap of the chain 1 LUTs   38
==========================================  =====  ========================  ====

The south pins lie in a gap of 92.96 um between the two south LUTs, at a pitch of
1.92 um.

3.2 Supply pins
~~~~~~~~~~~~~~~

The block's supply pins, VDD and VSS, are its vertical TopMetal1 straps, 2.2 um wide
at a pitch of 75.6 um over the whole core. The chip joins them from TopMetal2, which
belongs to the chip and which the block leaves empty. Inside the block signals use
Metal1 to Metal5 and nothing above, so the chip can route over the block on TopMetal2
only. The SRAM array supply (VDDARRAY!) is joined to VDD inside the block.

3.3 IR drop
~~~~~~~~~~~

The block's own limit is the specification's 3 % static drop on each rail (32.4 mV at
1.08 V). It is measured from the points where the chip feeds the block, which are
taken to be the crossings of the chip's TopMetal2 straps with the block's TopMetal1
straps of the same rail. The block assumes the chip grid in the table below. It is
the stock chip grid of the SG13G2 platform of OpenROAD-flow-scripts, whose TopMetal2
straps have the width and pitch of the block's TopMetal1 straps and run in the
layer's preferred direction, across them.

=====================  =========================================================
Chip grid over block   Assumption
=====================  =========================================================
Layer and direction    TopMetal2, horizontal
Strap width            2.2 um (layer minimum 2.0 um)
Pitch of each rail     75.6 um at most
VDD strap centres      13.6 um above the core's lower edge, then every 75.6 um
                       (y = 24.94 um in the block)
VSS strap centres      37.8 um above each VDD strap
Join to the block      one TopVia2 cut at each crossing of the same rail
Feed points            546 on VDD (26 straps x 21), 567 on VSS (27 straps x 21)
=====================  =========================================================

A 2.2 um square crossing holds a single TopVia2 cut (0.9 um with 0.5 um enclosure).
The sign-off configuration feeds each rail ideally at exactly these crossings, and
``make feed-points`` writes them from the routed DEF. Sign-off's power and IR checks
on the layout of run r10, at the workload's activity (59.0 mW at the typical corner,
1.20 V), gave the drops in the table below. Beside them are the drops with the supply
ideal along the whole of every TopMetal1 strap, which is how run r10 was signed off.

====  ==================  ======================  ===============================
Rail  Chip feed points    Every TopMetal1 strap   Worst cell, either feed
====  ==================  ======================  ===============================
VDD   1.01 mV, 0.084 %    1.00 mV, 0.083 %        rebuffer6852 (1355.6, 1406.4)
VSS   1.09 mV, 0.091 %    1.08 mV, 0.090 %        clkbuf_0_clk (753.6, 124.4)
====  ==================  ======================  ===============================

Each rail uses 3 % of its limit. The chip's feed adds about 0.01 mV, because a
TopMetal1 strap that is fed every 75.6 um drops very little along its length. The
drop lies almost wholly between the TopMetal1 straps and the cells, in the Metal1
rails, the via stacks and the Metal5 straps, and the grid that sets it is frozen.
Release 1.0 dropped 0.111 % at 85.4 mW with the supply along every strap.

The chip's own drop up to the crossings adds to these figures, the TopVia2 cut
included (2.2 ohm, about 90 uA on average, so about 0.2 mV). A sparser chip grid
raises the drop along the TopMetal1 straps with the square of its pitch. With the
chip's straps 302.4 um apart (156 points on VDD, 135 on VSS), the same checks gave
1.20 mV (0.100 %) on VDD and 1.11 mV (0.092 %) on VSS, at the same two cells. "Layout
stages of jessheim_dpd", section 3.2, estimates 9.8 mV (0.9 %) on the worst path with
each TopMetal1 strap fed at its two ends only, for an estimated 100 mW, so the block
stays inside its limit even if the chip feeds the straps only at the core's edges. The
phase of the chip's straps against the block depends on where the chip places it, and
was not varied. It can move a feed point by at most half a pitch along a strap.

4 Clocks, resets and modes
--------------------------

4.1 Clocks
~~~~~~~~~~

The block has the two asynchronous clocks of the table below. Both pins are on the
south edge, and the block's own clock trees start at them.

======== ===================== ======== ============================================
Clock    Functional            Shift    Domain
======== ===================== ======== ============================================
clk      7.519 ns (133 MHz)    40 ns    all logic except the feedback input
fb_clk   30.075 ns (33.25 MHz) 40 ns    feedback port registers and FIFO write side
======== ===================== ======== ============================================

The insertion delay of each clock from its pin, on the routed and extracted block,
is given in the table below (``make clock-latency``, the release 2.0 layout, run
r16a). It is the same at both grades, since they share the layout. Each figure
is the latency of the rising edge at the clock pins, midway between early and late,
with the block's derates. The chip balances its own tree to the register figures.

======== ============ ================================= ==============================
Clock    Corner       Registers: least / mean / most    SRAM clock pins: least / mean
                                                        / most
======== ============ ================================= ==============================
clk      slow         2.105 / 2.206 / 2.293 ns          1.009 / 1.089 / 1.144 ns
clk      typical      1.333 / 1.415 / 1.479 ns          0.633 / 0.698 / 0.752 ns
clk      fast         0.892 / 0.957 / 1.016 ns          0.422 / 0.473 / 0.518 ns
fb_clk   slow         0.474 / 0.905 / 0.936 ns          no SRAM
fb_clk   typical      0.299 / 0.590 / 0.609 ns          no SRAM
fb_clk   fast         0.197 / 0.401 / 0.414 ns          no SRAM
======== ============ ================================= ==============================

Release 1.0 gave a register mean of 2.224 ns on clk and 0.857 ns on fb_clk at slow
(run r06), and the chip may stay balanced to those figures, since releases 1.1, 1.2
and 2.0 hold each mean, and that of the port registers, within 0.1 ns of them. In
release 2.0 the port registers read 2.215 ns on clk (2.243 ns in release 1.0) and
0.833 ns on fb_clk (0.857 ns) at slow. The SRAMs are clocked at least 1.06 ns ahead
of the register mean at slow and 0.44 ns at fast. The timing models give the same
latency as their clock tree path arcs. Of the 9,792 clk flops, 8,397 are behind a
clock gate, and 192 of the 234 fb_clk flops. The fb_clk tree is built by the layout
flow around the eight FIFO entry gates, so the gated flops there arrive about 0.1 ns
after the free ones at slow (0.922 against 0.826 ns). The least fb_clk figure is the
feedback FIFO's write-reset synchronizer, whose two flops sit beside the pin on a
leaf of their own. Release 1.2's figures, on its ECO layout (run r11), were 2.216
and 0.881 ns for the register means at slow.

4.2 Resets
~~~~~~~~~~

Both resets are active low and asserted asynchronously, and each is released through
a synchronizer of two flops in its own domain. The chip can therefore drive them
without regard to either clock. The core reset clears the port registers at once and
the rest of the core at the second or third clk edge, so that no SRAM input changes
between clk edges, and clk must run while it is low. The resets and their
synchronizers are given in the table below.

========= ========== ===================================== ===============================
Reset     Domain     Synchronizer                          Rule
========= ========== ===================================== ===============================
rst_n     clk        u_reset_sync                          low for at least three clk
                                                           cycles with clk running, also
                                                           holds the FIFO write side in
                                                           reset
fb_rst_n  fb_clk     u_feedback_fifo.u_write_reset, fed    low for at least three clk
                     by rst_n AND fb_rst_n                 cycles
========= ========== ===================================== ===============================

A shorter fb_rst_n pulse can reset the FIFO write side without being seen on the clk
side. The chip need not assert fb_rst_n together with rst_n. In functional mode the
path from each reset pin is bounded to 7.519 ns and has no hold check.

4.3 Modes
~~~~~~~~~

scan_mode and scan_en must be held at 0 in functional operation. In shift mode both
are 1, both clocks run at 25 MHz, each reset synchronizer passes its raw reset input
and every SRAM's memory enable is held low.

5 Port timing
-------------

The time that the chip's side of each port may use is given in the table below, at
the slow corner. The block's SDC sets it as input or output delay, counted from the
mean clock arrival at the block's port registers, and the block closes its own side
in the rest of the period. Every input is modelled as driven by sg13g2_buf_2. The
views' SDC files give the same budgets as plain delays from the clock port, one file
a mode and corner, because the mean clock arrival differs at each corner. Each
file's banner names the reference register of each clock and its latency.

======================== ============================== ======== =========== ========
Interface                Ports                          Clock    Outside     Out load
======================== ============================== ======== =========== ========
Chain samples            tx0_*, tx1_* (in)              clk      3.0 ns
Sample phase             tx_strobe (out)                clk      3.0 ns      10 fF
Configuration            cfg_valid, cfg_data (in),      clk      3.0 ns      10 fF
                         cfg_ready (out)
Status                   sts_valid, sts_last,           clk      3.0 ns      10 fF
                         sts_data (out), sts_ready (in)
DAC                      dac0_*, dac1_* (out)           clk      4.1 ns      50 fF
Feedback                 fb_i, fb_q (in)                fb_clk   13.5 ns
Scan, shift only         scan_in[14:0], scan_out[14:0]  clk      10.0 ns     10 fF
Scan, shift only         scan_in[15], scan_out[15]      fb_clk   10.0 ns     10 fF
======================== ============================== ======== =========== ========

The requirements give no budget for the scan ports, so the project sets 10 ns, a
quarter of the 40 ns shift period. Every input is registered in its first flop and
every output comes straight from a flop. The one exception is sts_ready, which drives
the load enable of the status output registers through one gate.

6 Scan
------

The block has 16 scan chains, each from scan_in[i] to scan_out[i]. Chains 0 to 14
are on clk and chain 15 on fb_clk, and no chain crosses domains. In the routed
layout of release 3.1 (run r20e) the clk chains hold 664 or 665 flops each, the
168 spare flops among them (section 15), and the fb_clk chain 234, so a load takes
665 shift cycles.

The tester must hold rst_n and fb_rst_n high while shifting, because in shift mode
they reach the registers without their synchronizers. Only shift is constrained. The
capture cycle of a scan test (scan_mode 1, scan_en 0) has no SDC of its own. The
SRAMs are not tested through scan, because their memory enables are held low in shift
and their BIST pins are tied off inside the block.

7 Approved cells
----------------

The routed netlist uses only cells of the approved list and the three SRAM macros.
``make views`` writes the script report beside the views (approved_cells.rpt), and
signoff/reports/approved_cells_r10.txt holds the report of run r10: 177,445 leaf
instances of 57 cell types and 8 macros, every cell on the list.

8 Power
-------

At the workload's activity, sign-off of run r10 measured 59.0 mW at the typical
corner: 28.4 mW in the flops, 11.4 mW in the clock network (its buffers and
the 174 clock gates), 10.7 mW in the other logic and 8.5 mW in the SRAMs, with
16 uW of leakage. Release 1.0 drew 85.4 mW (run r06): 46.9 mW in the flops,
17.8 mW in the clock network, 12.2 mW in the other logic and 8.5 mW in the SRAMs.
The activity is that of the testbench's workload run in functional mode: sustained
traffic on both chains, one manual capture and training, then automatic mode.

Release 2.0 at the same activity, with the workload's fb_clk at a quarter of clk at
each grade (sign-off of run r17a, typical corner), is given in the table below. The
workload takes the same energy at both grades, 3,327 nJ, so its power scales with
the clock.

=========================== ================ ====================
Part                        133 MHz          177.333 MHz
=========================== ================ ====================
Total                       68.8 mW          91.7 mW
Flops                       34.7 mW          46.3 mW
Clock network               13.5 mW          18.0 mW
Other logic                 12.1 mW          16.1 mW
SRAMs                       8.5 mW           11.3 mW
Leakage                     16 uW            16 uW
=========================== ================ ====================

9 SRAM corners
--------------

The kit characterizes the fast Liberty of its SRAMs at -55 C and the fast cells at
-40 C, and offers no other fast SRAM model. The block's fast corner pairs the two, so
its fast SRAM figures and its fast timing model are from the -55 C model. The slow
corner uses 1.08 V and 125 C for both. The chip's fast corner must read the same
SRAM model for its timing to agree with the block's.

10 Changes from release 1.0
---------------------------

Release 1.1 (run r10) adds clock gating throughout and changes nothing that the
chip sees at the block's ports, pins or outline. Its differences from release 1.0
are given in the table below.

================================ ===================================================
Item                             Release 1.1
================================ ===================================================
Ports, packets, registers        unchanged
Pins and abstract                every signal pin at its release 1.0 position and
                                 layer, obstructions rebuilt from the new routing
Outline and supply pins          unchanged
Clock gates                      174, of them 170 register-group gates, each opened
                                 by scan_en in shift
Clock latency                    clk and fb_clk means and the port registers within
                                 0.1 ns of release 1.0 at slow (section 4.1)
Port budgets and SDC             unchanged, plain SDC rebuilt for the new latencies
Timing models                    the functional models rebuilt, and new shift-mode
                                 models at each corner (section 2.1)
Power at the workload            59.0 mW, 11.4 mW of it in the clock
                                 network (85.4 and 17.8 mW in release 1.0)
Static IR drop                   0.083 % on VDD (0.111 %)
Scan                             16 chains as before, the group gates open on scan_en
================================ ===================================================

The two loop gain registers of the configuration unit reset to a nonzero value,
and their gates also open while the core reset is low, so that a simulation which
starts with the reset already low still loads that value. In silicon the
asynchronous reset alone sets them.

11 Changes from release 1.1
---------------------------

Release 1.2 realigns the capture unit's pairing to a calibrated lag of each chain
(Jessheim-DPD specification, section 4.2), as a functional ECO on the routed
release 1.1 database (specification, section 8.1). Its differences from release 1.1
are given in the table below.

================================ ===================================================
Item                             Release 1.2
================================ ===================================================
Ports, packets                   unchanged
Registers                        STATUS bit 6 (DRIFT_SEEN) reads 0; new fields
                                 LAG_SET (bit 7), LAG (15:14, L - 5) and REALIGNS
                                 (31:24); a capture no longer ends DRIFT at its start
Pins, outline, supply pins       unchanged, with every release 1.1 cell in its place
Abstract (LEF)                   byte for byte the release 1.1 abstract
Timing models                    rebuilt from the ECO layout, same arcs and pins
Clock latency                    port registers and clock means within 9 ps of
                                 release 1.1 at slow (section 4.1)
Power at the workload            59.3 mW (59.0 mW)
IR drop                          figure now taken at the chip's assumed feed points
                                 (section 3.3)
Scan                             16 chains, 9,002 scan flops (8,970)
================================ ===================================================

Software reads STATUS.LAG_SET and STATUS.LAG to see the calibrated lag of the
selected chain, and STATUS.REALIGNS for the realignments since the last lock. It
measures the delay D again only after a core reset or a change of the analog loop.
A capture that finds the lag off waits, and its reply comes later than in release
1.1 by up to about ten pairs (40 cycles).

12 Speed grades
---------------

Release 2.0 runs at either of two speed grades on one silicon, and the chip selects
the grade by the frequencies it gives the clock pins. The 133 MHz grade serves 6 MHz
channels and the 177.333 MHz grade 8 MHz channels. One routed layout is signed off at
both grades, and nothing in the block is set or strapped for either.

12.1 Clocks
~~~~~~~~~~~

The chip's PLL drives clk, and the observation ADC drives fb_clk at a quarter of that
rate, for each grade as given in the table below.

============ ========= ======================== =========================== ============
Grade        Channels  clk from the PLL         fb_clk from the observation Shift, both
                                                ADC                         clocks
============ ========= ======================== =========================== ============
133 MHz      6 MHz     133 MHz (7.519 ns)       33.25 MHz (30.075 ns)       25 MHz
177.333 MHz  8 MHz     177.333 MHz (5.639 ns)   44.333 MHz (22.556 ns)      25 MHz
============ ========= ======================== =========================== ============

The two clocks stay asynchronous at both grades, with the offset of up to 100 ppm
that the specification allows in section 4.2.4. Setup uncertainty is 3 % of each
period and hold uncertainty 50 ps. In functional mode the path from each reset pin is
bounded to the clk period of the grade (section 4.2).

12.2 Port budgets
~~~~~~~~~~~~~~~~~

The chip's side of every port keeps its nanoseconds at both grades (section 5), and
the block closes its own side in the rest of the shorter period. The time left to
the block at the slow corner is given per grade in the table below.

===================================================== =========== ========== ===========
Interface                                             Chip's side Block at   Block at
                                                                  133 MHz    177.333 MHz
===================================================== =========== ========== ===========
Modem inputs (tx*, cfg_valid, cfg_data, sts_ready)    3.0 ns      4.29 ns    2.47 ns
Modem outputs (tx_strobe, cfg_ready, sts_*)           3.0 ns      4.29 ns    2.47 ns
DAC outputs                                           4.1 ns      3.19 ns    1.37 ns
Feedback inputs, on fb_clk                            13.5 ns     15.67 ns   8.38 ns
Scan ports, shift                                     10.0 ns     28.8 ns    28.8 ns
===================================================== =========== ========== ===========

The derivations are given in the specification, sections 7 and 12.3.

12.3 Timing models
~~~~~~~~~~~~~~~~~~

The functional timing models and constraints come in a set per grade, with the same
corners, ports and arcs as section 2.1 gives. The 133 MHz set keeps the names of
earlier releases (views/jessheim_dpd_<corner>.lib and jessheim_dpd_func_<corner>.sdc),
and the 177.333 MHz set carries the grade (views/jessheim_dpd_177_<corner>.lib and
jessheim_dpd_177_func_<corner>.sdc). Both are written from the same routed layout,
each under the constraints of its grade, and the chip reads the set of the grade that
it times. Scan shift runs at 25 MHz at either grade, so the shift models and
constraints (jessheim_dpd_shift_<corner>.lib and .sdc) serve both.

12.4 Latency and function
~~~~~~~~~~~~~~~~~~~~~~~~~

The block behaves at its ports cycle by cycle alike at both grades, because nothing
inside it is counted in time. Every latency counted in cycles is the same at both
grades, which includes the 24 cycles from sampling edge to dac load, the slot of
four cycles, the STATUS timing, the LUT access edges and the training time
(specification, section 12.2). In time the latency shrinks with the period, from
180.5 ns at 133 MHz to 135.3 ns at 177.333 MHz from sampling edge to dac load.

The clock tree is built again for release 2.0, with the mean register latency of
clk and fb_clk and that of the port registers held within 0.1 ns of release 1.0 at
slow (section 4.1), so the chip can stay balanced to the same figures at either
grade. The clock latencies and the power of the release 2.0 layout at each grade are
given in the Jessheim-DPD release notes, section 5.7.

12.5 SRAM cycle time
~~~~~~~~~~~~~~~~~~~~

The 177.333 MHz grade rests on an assumption about the SRAM macros that no sign-off
check covers. Port B of each LUT, and the single-port macros during a training, take
an access on consecutive clk edges 5.639 ns apart. That is only 0.25 ns more than the
macros' slowest nominal clock-to-output at slow (5.39 ns), and less than its value
with the 5 % derate. The kit gives the macros no minimum cycle time, and their
Liberty gives only a minimum pulse width of 0.4 ns. The block therefore assumes that
each macro completes an access within 5.639 ns at the slow corner (specification,
section 12.4). At 133 MHz the margin is 2.13 ns.

13 Changes from release 2.0
---------------------------

Release 2.1 corrects two functions of release 2.0 that did not follow the
specification, as a functional ECO on the routed release 2.0 database (specification,
section 8.1). The ECO keeps the pins, the outline, the supply pins and the abstract
of release 2.0, and both speed grades. Its differences from release 2.0 are given in
the table below.

================================ ===================================================
Item                             Release 2.1
================================ ===================================================
Ports, packets, registers        unchanged
CAPTURE_READ in automatic mode   BUSY from the acceptance of AUTO until ABORT has
                                 stopped its capture and training, where release 2.0
                                 replied OK (interface, section 7)
Pairing run counts               both cleared at the end of the lock pop's cycle,
                                 which is the written rule that every lock clears
                                 them (specification, section 4.2.2)
Rest of the port function        unchanged, with no other reply, latency, STATUS
                                 field or LUT access edge changed
================================ ===================================================

The chip's software must read the capture buffers with automatic mode stopped
(section 14).

14 Host software
----------------

Capture buffers are read with CAPTURE_READ while automatic mode is stopped. From the
acceptance of AUTO until ABORT has stopped the mode's capture and training, a read of
either buffer replies BUSY, because automatic mode starts its captures and trainings
without a packet and a start could take the buffer ahead of the read. In release 2.0
such a read could reply OK with a wrong word. After ABORT the buffer of a stopped
training replies BUSY for up to four cycles more, until the engine has ended, and a
read refused then can be sent again (interface, section 8). Reads in manual mode,
including reads of the other buffer while a training runs, return their own entry.

15 Spare cells
--------------

Release 3.0 carries spare cells among its logic, so that a later change can be made
in the metal layers alone, on the base layers of release 3.0 (specification, section
14). Every spare is a fixed cell whose name begins with ``spare_``, with its inputs
tied and its outputs open, and the spares change nothing at the ports. The places and
counts of this section are those of the layout of run r20e, release 3.1.

15.1 Spare set
~~~~~~~~~~~~~~

The spares of the layout are given in the table below. Every logic cell has a spare
of each gate-group type within 100 um and one of each cluster type within 200 um,
as Manhattan distances between cell centres.

============ ================= ============== ========= =============
Type         Cell              Group          Per group In the layout
============ ================= ============== ========= =============
inv          sg13g2_inv_2      gate group     2         570
nand2        sg13g2_nand2_1    gate group     2         570
nor2         sg13g2_nor2_1     gate group     2         570
a21oi        sg13g2_a21oi_1    gate group     1         285
o21ai        sg13g2_o21ai_1    gate group     1         285
buf          sg13g2_buf_2      gate group     1         285
and2         sg13g2_and2_1     full cluster   1         84
or2          sg13g2_or2_1      full cluster   1         84
xor2         sg13g2_xor2_1     full cluster   1         84
xnor2        sg13g2_xnor2_1    full cluster   1         84
mux2         sg13g2_mux2_1     full cluster   1         84
nor2b        sg13g2_nor2b_1    full cluster   1         84
clock_gate   sg13g2_slgcp_1    full cluster   1         84
flop         sg13g2_sdfrbp_1   full cluster   2         168
============ ================= ============== ========= =============

The layout holds 285 gate groups and 84 full clusters. Each gate group also holds
three sg13g2_tielo, and each cluster two sg13g2_tielo and one sg13g2_tiehi, so the
spares and their ties make 4,428 cells. The spare flops sit in the clk scan chains
and are clocked by clk directly, and the clock gate of each cluster hangs on clk with
its output open.

15.2 Places
~~~~~~~~~~~

The places of the groups are kept in the generated table "spare places", which the
reach check writes from the routed layout and compares with it in every ``make
signoff``. Its
columns are given in the table below, in um from the lower left corner of the die.

============== ===========================================================
Column         Content
============== ===========================================================
group          group name, ``spare_gNNN`` or ``spare_cNN``
kind           gate or cluster
x, y           centre of the group
x1, y1, x2, y2 lower left and upper right corners of the box round the
               group's cells
============== ===========================================================

A cell of a gate group lies within 13.1 um of the group's centre, and a cell of a
full cluster within 19.3 um, as Manhattan distances. A cell's name is the group's
name, its type and its index within the group (``spare_g012_nand2_0`` and
``spare_g012_nand2_1`` are the two NAND2s of gate group 12).

scripts/spare_near.py lists the spare cells of a type nearest a point, from that
table, with the group's kind and centre and the Manhattan distance from the
point to that centre. It takes the type as the tables above name it, the point in
um, and ``--count N`` for the number of cells (4 by default), and it fails on an
unknown type or a places table that it cannot read. The call below asks for the
NAND2s nearest the point (1000, 800) um.

.. code-block:: text

   $ python3 scripts/spare_near.py nand2 1000 800 --count 4
   nearest nand2 spares to (1000.00, 800.00) um, Manhattan distance to the group's centre
   cell                     kind        x (um)    y (um)  distance (um)
   spare_g106_nand2_0       gate       1003.44    805.14           8.58
   spare_g106_nand2_1       gate       1003.44    805.14           8.58
   spare_g090_nand2_0       gate        925.68    729.54         144.78
   spare_g090_nand2_1       gate        925.68    729.54         144.78

15.3 Rules for a change
~~~~~~~~~~~~~~~~~~~~~~~

A change that uses spares must keep the rules below, so that the spares left unused
stay inert and the scan chains stay whole.

* A spare input that the change uses is taken off its tie net. The tie net keeps its
  tie cell and its other loads, and it carries no more than eight loads.
* Inputs of the spares left unused stay on their tie nets, and their outputs stay
  open.
* A new register group of four or more flops takes the clock gate of a cluster. Its
  GATE is taken off the tie-low net onto the group's enable, and GCLK drives the
  clock pins of the group's flops, which leave clk. The gate's CLK stays on clk and
  its SCE on scan_en.
* A spare flop that the change uses either stays in its scan chain with SCD and Q as
  they are, or leaves the chain, which is then stitched again around it so that it
  stays whole from scan_in to scan_out.

15.4 Antenna figures of the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract of release 3.1 keeps the outline, pins, shapes, layers and pin order of
release 2.1. ``make abstract-compare`` compares the two line by line with the antenna
statements set aside, and only the antenna figures differ, because the routes to the
pins are new. In the release 3.1 abstract, written from the layout of run r20e, 199
of the 284 pins differ from release 2.1 in their antenna figures. The largest figures of each interface
in that abstract are given in the table below. Output pins carry no gate area and so
no area ratio. The figures of every pin are in the generated table "pin antennas".

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 26 26

   * - Interface
     - Pins
     - Changed from release 2.1
     - Largest ANTENNAMAXAREACAR
     - Largest ANTENNAPARTIALMETALAREA
   * - tx0_*
     - 30
     - 18
     - 24.204 (tx0_q[9], Metal3)
     - 4.029 um2 (tx0_q[9], Metal3)
   * - tx1_*
     - 30
     - 15
     - 28.369 (tx1_first, Metal3)
     - 3.741 um2 (tx1_i[4], Metal3)
   * - tx_strobe
     - 1
     - 0
     - none, output
     - 2.093 um2 (Metal3)
   * - cfg_*
     - 66
     - 48
     - 26.886 (cfg_data[49], Metal3)
     - 4.685 um2 (cfg_data[49], Metal3)
   * - sts_*
     - 35
     - 28
     - 9.277 (sts_ready, Metal3)
     - 3.533 um2 (sts_data[8], Metal3)
   * - dac0_*
     - 29
     - 24
     - none, outputs
     - 5.434 um2 (dac0_q[1], Metal5)
   * - dac1_*
     - 29
     - 20
     - none, outputs
     - 3.629 um2 (dac1_q[5], Metal3)
   * - fb_i, fb_q
     - 24
     - 22
     - 23.458 (fb_i[3], Metal3)
     - 3.933 um2 (fb_i[3], Metal3)
   * - clk, fb_clk, rst_n, fb_rst_n
     - 4
     - 4
     - 52.034 (fb_clk, Metal5)
     - 36.601 um2 (fb_clk, Metal4)
   * - scan_*
     - 34
     - 20
     - 274.264 (scan_en, Metal5)
     - 120.250 um2 (scan_en, Metal5)
   * - VDD, VSS
     - 2
     - 0
     - none
     - none
