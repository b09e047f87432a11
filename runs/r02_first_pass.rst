r02 and r03: first pass of the layout and first full sign-off run
==================================================================

1 Layout
--------

The netlist of r01 was placed in the outline sized from it (core 1,987.2 x 1,591.4 um,
55.9 % at the floorplan) and taken through scan, the clock tree, repair, routing and
GDS at commit bf67149. The flow's reports gave the figures in the table below.

=====================  =====================  ======================
Figure                 r02 detailed placement r03 routed
=====================  =====================  ======================
Setup WNS, slow        -0.040 ns (ideal)      +0.286 ns
Hold WNS, worse corner n/a                    +0.079 ns (fast)
SRAM lead, slow/fast   n/a                    about 1.0 / 0.43 ns
Global route overflow  n/a                    21 tracks, 0 after detailed routing
Router violations      n/a                    0
Hold buffer share      n/a                    0.53 %
=====================  =====================  ======================

The placed miss of 0.040 ns was one SRAM read path with ideal clocks. The SRAM branch
of the clock tree gives the SRAMs their lead, and the path met after the tree.

2 Sign-off
----------

The full sign-off run on the routed layout of commit b6b335b ended SIGNOFF FAIL after
about 2.5 hours, 73 minutes of which were the DRC deck. Lock, design, size, placement,
grid, antenna, macros, electrical, corners, clocks, sdc, constrained, exceptions,
routing, LVS, DRC and goals passed. The excerpt is signoff/reports/first_full_run.txt.
The misses were these:

- The final netlist named a cell and a net clock_tree_pad1_1 alike. Such a netlist
  does not load, so equiv, rtl, structure, crossings, power, IR drop and the gate
  simulation of the final netlist could not run.
- 1,340 of 73,023 loaded nets had no parasitics.
- Hold in shift at the fast corner missed by 0.008 ns, from scan_in[5] into the first
  flop of its chain.
- Coverage and mutants were measured with a bench that still failed one run.

3 Follow-up
-----------

The cause of the first two misses and the fix of all three are in r04.
