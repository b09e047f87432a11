r04: net names apart from their buffers, shift hold, frozen outline
===================================================================

1 Cause
-------

Three stages of the layout add buffers by database calls: the SRAM clock branch and
the pads ahead of the register tree (cts) and the scan enable tree (scan_stitch).
Each named the new output net after its buffer. A database holds instances and nets
apart, but a Verilog module keeps both in one name space, so the final netlist of r03
did not load at sign-off. The 1,284 scan enable nets were also the nets without
parasitics, since extraction and the netlist disagreed on what each name meant. The
nets now take the buffer's name with _out added.

The functional constraints hold scan_en low and take no hold check from the scan
inputs, so no stage repaired hold in shift. The new shift_hold stage, between repair
and global routing, reads the shift constraints instead and repairs hold at both
corners with the margin of the repair stage. It added 39 buffers.

The outline was frozen with the RTL at the same time (core 1,988.64 x 1,591.38 um).
The rebuilt layout was identical to the one of the outline sized from the netlist, so
the figures below hold for both.

2 Figures
---------

The table below compares the misses of the first sign-off run with the runs of this
layout (sign-off checks run by group while the full run went on).

==================================  ===================  =====================
Figure                              r03                  r04
==================================  ===================  =====================
Final netlist loads                 no                   yes
Nets without parasitics             1,340 of 73,023      0 of 73,098
Shift hold, fast, sign-off          -0.009 ns            met
Shift hold, fast, placement         -0.037 ns            +0.100 ns after repair
Setup WNS, slow, flow               +0.286 ns            +0.403 ns
Hold WNS, fast, flow                +0.079 ns            +0.075 ns
Global route overflow               21 tracks            7 tracks on 7 edges
Router violations                   0                    0
Hold buffers                        0.53 %               0.65 % (850)
Least SRAM lead, slow / fast        about 1.0 / 0.43 ns  0.976 / 0.459 ns
==================================  ===================  =====================

With the netlist loading, equiv, structure, crossings (with the new crossing entries),
the gate simulation of all ten runs on both netlists and slack in both modes passed.
Power and IR drop ran, and their results are in the sign-off report of this layout.

3 Open
------

Global routing still ends with 7 tracks of overflow on 7 gcell edges. The detailed
router resolved them with no violation, but the flow's rule of no overflow before
detailed routing is not met.
