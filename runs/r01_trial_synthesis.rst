r01: trial synthesis at full size
=================================

1 Result
--------

The first synthesis of the whole RTL at the slow corner gave 63,314 cells, of which
8,968 are registers, and 968,276 um2 of standard-cell area. The eight SRAMs add
670,405 um2. The synthesis estimate of the layout meets 7.52 ns with 0.15 ns to spare.
Its latest path runs through the adaptation engine's regressor multiply.

The plan expected about 32,000 cells. The count is about twice that, and just under
the limit's ceiling of 64,000. Synthesis keeps every register of the RTL (register
policy keep), which adds about 5%.

2 Cells by unit
---------------

Each unit was also synthesized alone for area, without constraints, to find where the
cells are. The table below compares these counts with the plan's estimates.

====================  ===========  ==========  ==============
Unit                  Cells        Registers   Plan estimate
====================  ===========  ==========  ==============
transmit_chain (x2)   18,376 each  2,714 each  about 11,800
 window_unit          5,006        1,174       2,800
 envelope_unit        1,800        198         1,200
 actuator_unit        6,723        702         5,000
 lut_update_unit (x2) 747          208         400
 reference_delay      318          100         250
adaptation_engine     11,307       916         6,500
capture_unit          3,934        833         2,100
feedback_fifo         1,039        282         700
config_unit           3,853        851         2,500
status_unit           1,896        573         800
====================  ===========  ==========  ==============

The chain count includes its window, envelope, actuator, update units, delay line and
the LUT wrappers. The capture unit includes its own envelope unit.

3 Causes and decision
---------------------

The window holds two suffix stores of 16 complex samples with their valid masks (928
registers), so that a short symbol never reads a stale entry. The actuator and the
adaptation engine split each multiply into two stages, which doubles their registers.
The status unit's 16-word reply queue and its read mux are most of that unit.

TAPS changes only history depth and sequencing, about 300 cells a tap, so TAPS stays at
4, the planned value. No unit was cut or padded to reach a size. The outline follows
the netlist until the RTL is frozen.

4 Not checked
-------------

The per-unit counts are area-mode runs without constraints and do not add up to the
full run exactly. No unit was tried in a smaller form.
