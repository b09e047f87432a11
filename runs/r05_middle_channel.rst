r05: the FILL wait after freeze, and the channel beside the capture buffers
==========================================================================

1 Cause
-------

The RTL change of design review VR-1 (an automatic training waits for a FILL of its
chain) added 34 cells. The placement moved with it, and global routing, which had
ended r04 with 7 tracks of overflow, ended with 1,455 tracks on 475 gcell edges. The
congestion report put nearly all of it on Metal2, in the 40 um gap between the chain 0
delay line and capture buffer 0 and at its mouths. The nets there were the delay
line's read words, configuration registers of chain 0, clock leaves and the scan
enable tree: everything between the chain 0 band and the central channel that does not
take the east strip. After routing, a detoured branch cut the least SRAM lead at the
fast corner to 0.358 ns, under the 0.4 ns aim.

2 Fix
-----

Each step was judged at global routing, and the table below gives the overflow after
each one.

==================================================  ==================
Change                                              Overflow (tracks)
==================================================  ==================
r04 layout, RTL before VR-1                         7
RTL with VR-1, gap 40 um                            1,455
Gap 80 um (grid stage given TopMetal1 tracks)       628
Plus Metal2 cut to 15 % inside the channels         746
Plus delay lines facing the central channel         917
Gap 120 um, Metal2 cut in the channels              4
Plus the same cut in the macro halos                21
==================================================  ==================

The run kept the gap of 120 um with the Metal2 cut in the channels, and dropped the
turned delay lines and the cut in the halos. Moving the capture buffers made the grid
stage stop with PDN-0215, since it snaps a moved TopMetal1 strap to tracks that the
floorplan had not made; the grid stage now makes them from the LEF.

3 Figures
---------

The table below gives the flow's figures of the layout that went to sign-off
(commit c12c687).

==============================  ==================
Figure                          r05
==============================  ==================
Setup WNS, slow                 +0.556 ns
Hold WNS, fast                  +0.090 ns
Least SRAM lead, slow / fast    0.978 / 0.450 ns
Global route overflow           4 tracks on 4 edges
Router violations               0
Hold buffers                    639, 0.49 %
Utilization after routing       58.70 %
==============================  ==================

4 Sign-off
----------

``make signoff`` on a clean checkout of commit c12c687 rebuilt this layout, whose DEF
was identical to that of the flow run above, and took 73 minutes on 8 threads. The
DRC check ended last, 69 minutes into the sign-off run. Every own check passed and failed on its damaged input, and the sign-off
command ended SIGNOFF PASS with 29 checks passed. The excerpt is
signoff/reports/r05_full_run.txt, and the figures that the record keeps are in
runs/signoff.csv. Setup slack was +0.725 ns and hold slack +0.115 ns, the static drop
0.111 % with ideal supplies at the TopMetal1 pins, and the power 85.4 mW.

5 Open
------

Four gcell edges at the corners of capture buffer 0 still overflow by one track at
global routing. The detailed router resolves them without a violation.
