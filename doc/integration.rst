Jessheim-DPD integration notes
==============================

1 Design
--------

Jessheim-DPD is the transmit window and predistortion block of the radio. It is
delivered to chip integration as one flat hard block, ``jessheim_dpd``, in IHP SG13G2,
with its eight SRAMs inside. Its ports, packets and registers are given in the
Jessheim-DPD interface, and its design in the Jessheim-DPD specification.

The RTL is frozen, and synthesis gives 63,573 cells with the one change that
followed the freeze. The outline is fixed with it: a
core of 1,988.64 x 1,591.38 um and a die of 2,008.80 x 1,614.06 um (3.2423 mm2), which
adds 10.08 um at each side in x and 11.34 um in y.

2 Views
-------

The views handed over, and where the Makefile builds them, are listed in the table
below. Paths are relative to the project root. The layout is built through detailed
placement only, so every view that needs the routed layout is not built yet, and no
make target writes it.

.. list-table::
   :header-rows: 1
   :widths: 18 38 26 18

   * - View
     - Content
     - Built by
     - Status
   * - Netlist
     - synthesized netlist, build/synth/jessheim_dpd.v
     - ``make synth``
     - built
   * - Netlist
     - placed netlist with scan chains, build/pnr/detail_place.v
     - ``make layout``
     - built (not routed)
   * - Cell report
     - script report of cells outside the approved list, on the synthesized and the
       placed netlist
     - ``make check-cells``, ``make check-cells-layout``
     - built (not on a routed netlist)
   * - SDC
     - constraints/func.sdc and constraints/shift.sdc, one a mode
     - kept in the repository
     - available
   * - Routed GDS
     - layout with the SRAMs merged, build/pnr/final.gds in the sign-off
       configuration
     - no target yet
     - not built
   * - LEF abstract
     - outline, signal pins, TopMetal1 supply pins, obstructions
     - no target yet
     - not built
   * - Liberty
     - timing model of the block, one per corner (slow and fast)
     - no target yet
     - not built
   * - SPEF
     - parasitics of the routed block
     - no target yet
     - not built

Both SDC files source the SDC procedures of the sign-off command
(/opt/signoff/sdc.tcl) for ``at_mean_arrival``, which ties the port budgets to the mean
clock arrival at the port registers. A tool that reads these files must load that file
too.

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

The block's own limit is the specification's 3% static drop on each rail (32.4 mV at
1.08 V), measured from its TopMetal1 pins. At chip level the drop of the chip's grid
up to those pins adds to the block's own, so the chip must leave room for it in its
own budget. "Layout stages of jessheim_dpd", section 3.2, estimates the block's drop at
9.8 mV (0.9%) on the worst path, for an estimated 100 mW, with each TopMetal1 strap
fed at its two ends only. The sign-off run of run r05 measured 85.4 mW with the
workload's activity and a static drop of 1.33 mV (0.111%) on VDD and 1.16 mV (0.097%)
on VSS, with the supply ideal at every TopMetal1 pin shape. That figure is the block's
best case, and the estimate the worst.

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

The clock tree is not built yet, so the insertion delay of each clock at its pin is
not known. It will be part of the Liberty model.

4.2 Resets
~~~~~~~~~~

Both resets are active low and asserted asynchronously, and each is released through
a reset_sync of two flops in its own domain. The chip can therefore drive them without
regard to either clock. The resets and their synchronizers are given in the table
below.

========= ========== ===================================== ===============================
Reset     Domain     Synchronizer                          Rule
========= ========== ===================================== ===============================
rst_n     clk        u_reset_sync                          also holds the FIFO write side
                                                           in reset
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
in the rest of the period. Every input is modelled as driven by sg13g2_buf_2.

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
are on clk and chain 15 on fb_clk, and no chain crosses domains. In the trial
placement the clk chains hold about 580 flops each and the fb_clk chain about 230, so
a load takes about 580 shift cycles.

The tester must hold rst_n and fb_rst_n high while shifting, because in shift mode
they reach the registers without their synchronizers. Only shift is constrained. The
capture cycle of a scan test (scan_mode 1, scan_en 0) has no SDC of its own. The
SRAMs are not tested through scan, because their memory enables are held low in shift
and their BIST pins are tied off inside the block.

7 SRAM corners
--------------

The kit characterizes the fast Liberty of its SRAMs at -55 C and the fast cells at
-40 C, and offers no other fast SRAM model. The block's fast corner pairs the two, so
its fast SRAM figures are from the -55 C model, and the block's fast Liberty model
will carry the same pairing. The slow corner uses 1.08 V and 125 C for both. The
chip's fast corner must read the same SRAM model for its timing to agree with the
block's.
