Jessheim-DPD specification
==========================

1 Design
--------

Jessheim-DPD shapes and predistorts the two transmit chains of the radio. Each chain
takes one 14-bit I/Q sample from the modem every four cycles of the 133 MHz core
clock (33.25 Msps). It windows the symbol edges with overlapped raised-cosine ramps,
finds the magnitude bin of each windowed sample, and applies a memory polynomial whose
complex gains are looked up per bin. The result goes to the chain's DAC as 14-bit I/Q,
six slots after the sample was taken. A capture unit pairs the 12-bit samples of the
shared observation receiver with the delayed reference of the chain under training, and
an adaptation engine updates that chain's gains by per-bin LMS. Tagged 64-bit packets
configure the block, and replies return on a 32-bit status stream. The same silicon
also runs a faster speed grade for 8 MHz channels, with clk at 177.333 MHz and a sample
every four cycles at 44.333 Msps (section 12).

The block is one flat level, ``jessheim_dpd``, with eight SRAMs in IHP SG13G2. Its
ports, packets, replies and registers are given in the Jessheim-DPD interface document,
which is the reference for everything seen at the pins. The notes for chip integration
are given in the Jessheim-DPD integration notes.

The planned size is 63,314 cells, the trial synthesis of the whole RTL (run r01),
of which 8,968 are registers. The first plan estimated about 32,000 cells from the
units' functions alone. The trial synthesis of each unit shows where the difference
lies: each window holds two suffix stores of 16 complex samples with their valid
masks (928 registers), the actuator and the adaptation engine split each multiply
into two stages, and the status unit's 16-word reply queue and its read multiplexer
take most of that unit. Each tap of ``TAPS`` moves only about 300 cells (section 1.2).
No unit is cut or padded to reach a size. Synthesis of the frozen RTL (section 1.3)
gives 63,539 cells, and the floorplan of section 8 is derived from those figures.

1.1 Units
~~~~~~~~~

The design is split into the units in the table below, which gives the first plan's
estimate and the trial synthesis of each unit alone (run r01, area mode without
constraints, so the units do not add up to the whole exactly). Each unit is a module
in a file of its own, and the wrappers hold all kit cells and macros that the RTL
names.

.. list-table::
   :header-rows: 1
   :widths: 20 18 36 13 13

   * - Instance
     - Module
     - Function
     - Cells, first plan
     - Cells, trial synthesis
   * - u_config
     - config_unit
     - Packet decoder, registers, commands, slot counter, ramp table
     - 2,500
     - 3,853
   * - u_status
     - status_unit
     - Reply queue and status stream
     - 800
     - 1,896
   * - u_chain0, u_chain1
     - transmit_chain
     - One chain with the units below and its three SRAMs
     - about 11,800 each
     - 18,376 each
   * - .u_window
     - window_unit
     - Overlapped window and two 16-sample suffix stores
     - 2,800 each
     - 5,006 each
   * - .u_envelope
     - envelope_unit
     - Vectoring CORDIC and 128-bin quantizer
     - 1,200 each
     - 1,800 each
   * - .u_actuator
     - actuator_unit
     - Memory polynomial, one complex multiply-accumulate a cycle
     - 5,000 each
     - 6,723 each
   * - .u_update_even, .u_update_odd
     - lut_update_unit
     - LUT port B: read-modify-write with forwarding, host access, identity fill
     - 400 each
     - 747 each
   * - .u_delay
     - reference_delay
     - Delay-line addressing and reference read
     - 250 each
     - 318 each
   * - u_feedback_fifo
     - feedback_fifo
     - Eight-entry asynchronous FIFO from fb_clk to clk
     - 700
     - 1,039
   * - u_capture
     - capture_unit
     - Pairing, lag calibration and realignment, buffer writes, automatic mode
     - 2,100
     - 3,934
   * - u_adaptation
     - adaptation_engine
     - Error, gain step and tap sequencing
     - 6,500
     - 11,307
   * - 
     - lut_ram, delay_ram, capture_ram
     - SRAM wrappers (macro instance u_macro)
     -
     -
   * - 
     - clock_gate, reset_sync, clocked_reset_sync, bit_sync
     - Kit clock gate and synchronizers
     -
     -

Each chain also contains u_lut_even and u_lut_odd (lut_ram) and u_delay_ram
(delay_ram), and u_capture contains a third u_envelope and the buffers u_buffer0 and
u_buffer1 (capture_ram). The core reset synchronizers are u_reset_sync and u_clocked_reset_sync at the top.

1.2 Parameter
~~~~~~~~~~~~~

``TAPS`` (2 to 4, default 4) sets the number of taps of the actuator and of the
adaptation. It changes only history depth and sequencing, and it is the only
parameter of the top level. Trial synthesis shows that each tap fewer saves only about
300 cells, so TAPS stays at 4.

1.3 RTL freeze
~~~~~~~~~~~~~~

The RTL is frozen at commit b6b335b. The synthesized figures of that commit and the
outline that follows from them are given in the table below. The outline is 56 % of
the cell area with scan twins plus the macro area, at an aspect ratio of 1.25:1,
rounded to whole sites and rows. The floorplan uses this outline from the freeze on,
and no longer follows the netlist. A later change to the RTL needs a reason from a
report, a review or a failing test, which its commit gives.

One change followed the freeze: an automatic training waits for a FILL of its chain
(design review VR-1, commit d155649). Synthesis then gives 63,573 cells, 34 more, and
the outline stays as frozen (56.06 % at the floorplan).

Release 1.1 changes the RTL for clock gating throughout (design review R-4 and the
gating-share report of run r06). Register groups get their own clock gates in place
of hold multiplexers (section 5.6), and the chains take their slot edges from a
one-hot slot phase. No function at the ports changes, and each changed module is
proved equal to its release 1.0 form from reset. Synthesis gives 52,288 cells with
8,970 registers, and the netlist fills the frozen outline to 52.75 % at the
floorplan.

Release 1.2 changes the capture unit's pairing and the STATUS path after the freeze,
for the second plan review's case 2 (pairing by order loses the alignment between the
asynchronous clocks) and its rows DE-1 to DE-8, which section 12 of release 1.1
listed open. Each chain calibrates its lag and pairing realigns to it (section 4.2).
The change is made as a functional ECO on the routed release 1.1 layout, so the pins,
the abstract, the grid and the placement of release 1.1 stay (section 8).

Release 2.1 changes the configuration unit's CAPTURE_READ decision and the capture
unit's run counts after the freeze, because two tests failed on release 2.0. In the
automatic-mode host read test (``make host-reads-auto``) a read accepted between an
automatic capture's end and its training's start replied OK with the word of entry 0.
In the relock count test (``make relock-counts``) a pop in the cycle after a lock pop
read a run count from before the lock, although every lock clears both counts.
Design review EC-1 found a second cycle in which an automatic start meets an accepted
read, so every CAPTURE_READ is refused while automatic mode runs (section 4.4). The
relock fix is confined to the run-count registers and their gate enable (section
4.2.2), as design review EC-2 requires. The change is made as a functional ECO on the
routed release 2.0 layout (section 8.1).

================================== ===================
Quantity                           Value at freeze
================================== ===================
Cells, eight SRAMs included        63,539
Registers                          8,968
Cell area, without scan            971,095 um2
Cell area, flops as scan twins     1,101,511 um2
Macro area, eight SRAMs            670,405 um2
Core width x height                1,988.64 x 1,591.38 um
Core area                          3.1647 mm2
Die width x height                 2,008.80 x 1,614.06 um
Die area                           3.2423 mm2
Utilization at floorplan           55.99 %
================================== ===================

2 Slot schedule
---------------

2.1 Slot
~~~~~~~~

Both chains work in one common slot of four clk cycles, whether or not the slot
carries a sample. A free-running two-bit counter ``slot_phase`` in u_config counts
0, 1, 2, 3 and is 0 in the first cycle after the core reset is released.
Beside it, the register ``slot_onehot`` holds the same phase one-hot, loaded from
the counter's next value, and the chains and the slot-rate clock gates take their
edges from it (section 5.6). ``tx_strobe`` is a register that is 1 in the cycles
where slot_phase is 3. The
sampling edge of a slot is the clk rising edge at the end of a cycle in which
tx_strobe is 1. The tx port registers load at each edge, and the value they hold in
the slot_phase 0 cycle is the slot's sample. A slot whose txN_valid is 0 is an idle
slot, which all units treat as a zero sample with flag 0.

2.2 Chain pipeline
~~~~~~~~~~~~~~~~~~

The chain pipeline is given in the table below, in cycles counted from the sampling
edge E. Cycle E is the cycle that follows edge E, in which slot_phase is 0.

========= ============== =========================================================
Cycle     Unit           Event
========= ============== =========================================================
E         u_window       takes the slot's sample from the tx port registers
E + 4     u_window       windowed sample x(n) and its flag v(n)
E + 4     u_envelope     takes x(n)
E + 4     u_delay        takes x(n) and v(n)
E + 8     u_delay        ref(n) strobed to the capture unit
E + 10    u_envelope     bin b(n)
E + 10    u_actuator     takes b(n) with x(n), then reads the LUTs and accumulates
E + 23    u_actuator     dac registers load y(n) at the end of the cycle (edge E + 24)
E + 24    port           dacN_valid is 1 and y(n) is on dacN_i and dacN_q
========= ============== =========================================================

The latency from sampling edge to dac load is 24 cycles, or six slots, with DPD on or
off. The actuator pads its pipeline to reach edge E + 24. The window and the delay
line each take four cycles and the envelope six, which is the same in the capture
unit's envelope instance.

dacN_valid follows the slot counter alone. It is 1 in every slot_phase 0 cycle from
the second slot after the core reset is released, and the dac words are zero until
the first sample has passed the pipeline.

2.3 LUT port schedule
~~~~~~~~~~~~~~~~~~~~~

Each chain has two LUTs, even and odd, in the kit's two-port 256x32 macro. Port A
serves the actuator and port B the LUT's lut_update_unit.

The actuator reads the gain of tap k in cycle k of its slot, so each LUT's port A
is read in alternate cycles. The even LUT is read in cycles 0 and 2 (taps 0 and 2) and
the odd LUT in cycles 1 and 3 (taps 1 and 3). These reads happen in each slot of an
enabled chain, with DPD on or off. With TAPS below 4 the taps from TAPS up read
nothing, but their cycles stay in the sequence, so the latency does not depend on
TAPS.

Port B carries the update loop of section 3.5, host reads and writes of one entry, and
the identity fill. During a training it reads on one parity of edges and writes on the
other, one read and one write every two cycles.

Port A has no collision logic in the macro. The lut_ram wrapper compares the port A
read address with the port B write address at each edge, and when they are equal it
returns the registered write data in place of the macro's port A output. A port A read
at the same edge as a port B write of the same entry therefore returns the word being
written. A read at an earlier edge returns the old word and a read at a later edge the
new one.

3 Arithmetic
------------

The arithmetic below is bit-exact, and the reference model in ``model/`` computes the
same values. All values are two's complement. ``>>>`` is an arithmetic shift right,
which rounds toward minus infinity, and sat_N(v) limits v to [-2^(N-1), 2^(N-1) - 1].

3.1 Number formats
~~~~~~~~~~~~~~~~~~

The number formats of the datapath are listed in the table below.

======================= ======== ========== ==========================================
Quantity                Bits     Signed     Scale
======================= ======== ========== ==========================================
tx and dac samples      14       yes        full scale -8192 to 8191
Feedback samples        12       yes        full scale -2048 to 2047
Gains (gi, gq)          16 each  yes        1.0 = 16384 (2^14), range -2.0 to 1.99994
Loop gain (gi, gq)      16 each  yes        1.0 = 16384
Ramp r[i]               13       no         1.0 = 4096, range 0 to 1.9998
Magnitude               15       no         carries the CORDIC gain of about 1.647
Bin                     7        no         0 to 127
SCALE                   8        no         0 to 255
SHIFT                   4        no         0 to 15
MU                      5        no         0 to 31
======================= ======== ========== ==========================================

A LUT word holds one complex gain as ``{gi[31:16], gq[15:0]}``.

3.2 Window
~~~~~~~~~~

The window overlaps the tail of one symbol with the start of the next. It stores body
samples Ncp to Ncp + W - 1 of each symbol as the suffix, and on the first W samples of
the next symbol it outputs ``s + r[j] * (x - s)``. This is the ramp-up of the new
symbol and the complementary ramp-down of the old suffix, with one real multiply per
component. W = min(WINDOW.LENGTH, 16), Ncp = WINDOW.NCP and the ramp r[0] to r[15] are
common to both chains. Ncp must be at least W.

The state of one chain's window is the sample index j (9 bits, saturating at 511), the
flag in_zero, the suffixes s_prev and s_cur of 16 I/Q entries each, and their masks
prev_mask and cur_mask. Reset and chain restart set j = 511, in_zero = 1 and both masks
to zero. In each slot, with v = txN_valid, f = txN_first and the sample (xi, xq), the
window runs these steps in order:

1. A symbol starts when ``(v and f) or (not v and not in_zero)``. On a start, s_prev
   and prev_mask take s_cur and cur_mask, cur_mask is cleared, j becomes 0 and in_zero
   becomes ``not v``. Otherwise j = min(j + 1, 511), and in_zero is cleared when v is 1.
2. The input is x = (xi, xq) when v is 1, else (0, 0).
3. When j < W, sp = s_prev[j] if prev_mask[j] is set, else 0, and for each component
   ``out = sat14(sp + ((r[j] * (x - sp) + 2048) >>> 12))``, where x - sp has 15 bits.
   Otherwise out = x.
4. When Ncp <= j < Ncp + W, s_cur[j - Ncp] = x and cur_mask[j - Ncp] is set. This uses
   j as set by step 1.

The output is the windowed sample x(n), which feeds the envelope, the actuator and the
delay line. The flag v(n) travels with it to the delay line.

Within a burst each symbol begins with tx_first, so the first W samples of each are
blended with the suffix of the one before. The first idle slot after a sample starts a
zero symbol, so the last suffix of a burst ramps down to zero over W slots and is then
replaced by zeros. The first symbol of a burst therefore ramps up from zero, as it does
after reset. A symbol shorter than Ncp + W writes only part of its suffix, and the
masks make the entries it did not write read as zero in the next symbol. A burst that
starts without tx_first continues the zero symbol that the idle slots started. A ramp
value above 1.0 is allowed and is limited by the saturation of step 3.

3.3 Envelope
~~~~~~~~~~~~

The envelope unit finds the magnitude of x(n) with a vectoring CORDIC on the x and y
paths only, as described in "A Multi-mode Coordinate Rotation Digital Computer
(CORDIC)", sections 2.1 and 4. No angle is computed. The start vector is
(abs(xi), xq), where abs(xi) is exact in 15 bits, and the internal width is 17 bits signed.
Eight iterations, i = 0 to 7, each use the old values of both lines:

.. code-block:: text

   if y >= 0:   x' = x + (y >>> i)     y' = y - (x >>> i)
   else:        x' = x - (y >>> i)     y' = y + (x >>> i)

The magnitude mag is x after iteration 7. It is non-negative and below 2^15. The bin
is ``b = min(127, (mag * SCALE) >> SHIFT)``, where the product has 23 bits unsigned. The
8-bit scale absorbs the CORDIC gain as well as setting the bin scale, so the bins can
span the signal's range without the gaps or crowding that a shift alone gives. With
SCALE 154 and SHIFT 14, for example, the sample (8191, 0) has mag 13,489 and falls in
bin 126.

The unit is pipelined with at most two iterations a stage (the first stage takes
iteration 0 directly from the absolute values, x = \|i\| + \|q\|, then iteration 1) and
the scale multiply in a separate stage. Its inputs and its SCALE and SHIFT are sampled in the cycle of its
input strobe, and its bin comes six cycles later. The capture unit holds a third
instance with the same SCALE and SHIFT, so the bins of training and actuation agree.

3.4 Actuator
~~~~~~~~~~~~

The actuator computes the memory polynomial below, with G_k the gain of tap k and
b(n - k) and x(n - k) the bin and windowed sample k slots back.

.. code-block:: text

   u(n)  = sum over k < TAPS of G_k[b(n-k)] * x(n-k)          (complex)
   acc_i = sum (gi * xi - gq * xq)                             (exact, 34 bits)
   acc_q = sum (gi * xq + gq * xi)
   y(n)  = ( sat14((acc_i + 8192) >>> 14), sat14((acc_q + 8192) >>> 14) )

The history x(n - k) and b(n - k) for k = 1 to 3 holds the windowed samples and bins
of the previous slots, idle slots included. After reset and after a chain restart it is
zero (x = 0, b = 0). The products take four stages from the LUT word: the gain
select (tap gain or the DPD-off constant, and the matching sample), the partial
products (16x7 and 16x8), their sum, and the complex terms. The output register loads
at edge E + 23 and the dac register at E + 24.

With DPD off (CONTROL.DPDn_EN = 0) the actuator uses a constant gain of 1.0 on tap 0
and 0 on the other taps in place of the LUT words. The sample then takes the same
multipliers and the same latency, and y(n) = x(n) exactly. The LUT reads go on.
DPDn_EN is sampled once a slot, together with the bin.

The place of each tap's gain is given in the table below. Bit 7 of the address is k/2
and bits 6:0 are the bin.

====== ====== =============== =================
Tap    LUT    Address         Port A read
====== ====== =============== =================
0      even   bin             cycle 0 of slot
1      odd    bin             cycle 1 of slot
2      even   128 + bin       cycle 2 of slot
3      odd    128 + bin       cycle 3 of slot
====== ====== =============== =================

3.5 LUT update loop
~~~~~~~~~~~~~~~~~~~

Each LUT has a lut_update_unit on port B. An update request carries an address
and a step d = (d_i, d_q) and stores ``(sat16(old_i + d_i), sat16(old_q + d_q))``. The
loop is four cycles from read address to written entry, within the five that are
allowed.

The edges of one request that is high in cycle t are given in the table below,
numbered from the edge that ends cycle t.

====== ============= ==================================================================
Edge   End of cycle  Action
====== ============= ==================================================================
0      t             B address register loads
1      t + 1         SRAM reads the entry
2      t + 2         data-out register loads the word read
3      t + 3         sum register loads, after the cycle of forward select and add
4      t + 4         SRAM writes the sum
====== ============= ==================================================================

Requests to one LUT come an even number of cycles apart, at least two, so port B
reads on one parity of edges and writes on the other. A request two cycles after the
previous one reads its entry at edge 1, which is before the previous request writes at
its edge 4. The unit therefore compares the address of each request with the port B
write at its own edge 2, which is the write of the previous request, and on a match
takes the old value from the sum register instead of the data-out register.
Back-to-back updates of one entry then give the same result as updates applied one
after another. A request four or more cycles later reads the written entry from the
SRAM, so only the previous request needs the compare. Forwarding and the saturating
add share one cycle, with about 3 ns of logic (estimate).

A request three cycles after the previous one of the same LUT would need a read and a
write set up at the same edge. It is not supported, and an assertion in the RTL flags
it. The adaptation engine keeps each LUT on one parity.

The same port serves host reads and writes of one entry, and the identity fill, which
writes one address a cycle for 256 cycles. The fill writes {16384, 0} (1.0) to
addresses 0 to 127 of the even LUT and zero everywhere else, so a filled chain passes
x(n) unchanged. The configuration unit refuses host access and fills of a chain from a
FILL or TRAIN of that chain until its reply is posted, and while an automatic training
of the chain runs or waits to start. An automatic training waits for a fill of its
chain to reply (section 4.6), so these never meet an update. The update units run on
the ungated clock, so host access and fills also work while the chain is disabled.

The timing of host access and fill is given in the table below, for a request or
fill_start that is high in cycle t.

=========== =================================================================
Access      Timing
=========== =================================================================
Host read   passes the loop with a zero step and no write, host_rvalid and
            the word in cycle t + 4
Host write  SRAM writes at the end of cycle t + 4, host_rvalid in t + 5
Fill        address a written at the end of cycle t + 1 + a, fill_busy high
            in cycles t + 1 to t + 256
=========== =================================================================

3.6 Reference delay
~~~~~~~~~~~~~~~~~~~

Each chain has a delay line in the kit's single-port 256x32 macro, which steps once a
slot. It writes the word ``{v(n), x_i(n), x_q(n)}`` (bit 28 = v, bits 27:14 = I,
bits 13:0 = Q) at address wp, reads address (wp - D) mod 256 in a later cycle of the
same slot, and then increments wp. D is DELAY.DELAYn (0 to 255).

The count nw of slots written since reset or chain restart saturates at 256 and
includes the current write. The reference ref(n) is the word read when D < nw, and
flag 0 with zero data otherwise. The reference flag is the stored v. Because the write
comes before the read, D = 0 returns x(n). Because idle slots write zero with flag 0,
D counts slots rather than samples, and a reference from an idle slot or from before
the first write is flagged. ref(n) goes to the capture unit as a one-cycle strobe
(ref_strobe) with ref_flag, ref_i and ref_q, four cycles after the delay line took x(n).

3.7 Adaptation
~~~~~~~~~~~~~~

Training of chain c from buffer B uses g = LOOP_GAINc (gi in bits 31:16, gq in bits
15:0, 1.0 = 16384) and mu = ADAPT.MU, both sampled at the edge that ends the engine's
start pulse (interface document, section 5.1). For each pair n, which is word n of B,
with feedback f = (fb_i, fb_q) and reference x = (x_i, x_q), the engine computes:

.. code-block:: text

   gf_i = (gi * f_i - gq * f_q + 2048) >>> 12
   gf_q = (gi * f_q + gq * f_i + 2048) >>> 12
   e    = x - gf                                         (exact, 18 bits)

For tap k the regressor x_k = x(n - k) and the bin b_k = bin(n - k) come from word
n - k, and the update is:

.. code-block:: text

   p_i     = e_i * xk_i + e_q * xk_q                     (exact)
   p_q     = e_q * xk_i - e_i * xk_q
   d       = ( sat16(p_i >>> mu), sat16(p_q >>> mu) )
   G_k[b_k] = ( sat16(G_i + d_i), sat16(G_q + d_q) )

The loop gain maps the 12-bit feedback onto the 14-bit reference, so g = 1.0 multiplies
f by four. The updates of a training come in the order of the table below.

============= ===== ====== ==================
Pass          Tap   LUT    Pairs
============= ===== ====== ==================
1             0     even   n = 0 to 255
1             1     odd    n = 1 to 255
2 (TAPS >= 3) 2     even   n = 2 to 255
2 (TAPS = 4)  3     odd    n = 3 to 255
============= ===== ====== ==================

A tap k update is skipped for n < k, since the buffer holds no regressor k pairs
back. The updates of one LUT are applied in n order within a pass, and pass 1 comes
before pass 2. With TAPS = 4 a training makes 1,018 updates. Neighbouring pairs often
share a bin, so consecutive updates of one LUT often hit one entry, which the
forwarding of section 3.5 handles.

4 Capture and training
----------------------

4.1 Feedback FIFO
~~~~~~~~~~~~~~~~~

The observation receiver delivers a sample on fb_i and fb_q at each rising edge of
fb_clk (33.25 MHz), with no valid. Port registers in the fb_clk domain feed an
eight-entry asynchronous FIFO with Gray-coded pointers, which is written at each
fb_clk edge unless it is full. A sample offered while the FIFO is full is dropped. The
clk side synchronizes the write pointer bit by bit and pops one sample in any cycle in
which the FIFO holds one, whether a chain is selected or not, so the FIFO stays nearly
empty. The read side, the pop stage and the pairing stage run on the ungated clock.
FIFO full, as seen from the read side with eight entries held, ends a running capture
with FIFO_FULL.

A sample that the port registers take at an fb_clk edge is written into the FIFO at the
next fb_clk edge. The clk side loads it with pop_valid at the fourth or fifth clk edge
after that write, as the synchronizer of the write pointer resolves. At the 4:1 ratio
of the clocks that is the eighth or ninth clk edge after the edge that takes the sample.

The synchronized write pointer passes one more register before the read side uses it.
A feedback reset clears the write pointer at once and changes several Gray bits
together, and the extra stage makes sure that fb_reset_seen (section 5.3) is never
later than the cleared pointer, so the read side never acts on a half-resolved jump.

4.2 Pairing
~~~~~~~~~~~

Pairing is by order and runs continuously while a chain is selected for training
(CONTROL.SELECT = 1, chain CONTROL.TRAIN_CHAIN), not only during captures. The
whole-sample alignment therefore carries from one capture to the next, and a delay D
found from one capture holds for the next. On each ref_strobe of the selected chain,
the capture unit bins the reference with its envelope unit and pushes
``{ref_flag, bin, ref_i, ref_q, push_time}`` into a four-entry queue. push_time is the
low four bits of a free-running cycle count. References still in the envelope when the
selection changes are dropped.

The pairing states are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - State
     - Entered on
     - A pop
   * - OFF
     - SELECT = 0
     - is discarded. No references are pushed.
   * - WAIT
     - SELECT rising, TRAIN_CHAIN changing while selected, a slip, or
       fb_reset_seen. The queue is emptied.
     - is discarded while fewer than two references are queued. The first pop
       with two or more queued pairs with the oldest and enters RUN. The queue
       keeps only the two newest references, so a third push drops the oldest.
   * - RUN
     - the first pair after WAIT
     - pairs with the oldest queued reference.

The age of a pair is (pop cycle count - push_time) mod 16. Waiting for two references
keeps the queue level between one and three under the synchronizers' one-cycle
uncertainty, so a pop that resolves a cycle late does not find the queue empty. A pop sees the
queue as it stood before a push of the same cycle, so the lock pair reads an age of 5
to 8. Because WAIT keeps only the two newest references,
pairing locks at the same level after a pause in the pops.

A pop with an empty queue, or a push into a full queue (the push is dropped), is a
slip, and pairing returns to WAIT with an empty queue. Outside a capture a slip sets
STATUS.SLIP_SEEN, which is sticky.

Each chain keeps a calibrated lag L of 5 to 8 cycles with a flag LAG_SET. Both are
cleared by the core reset and by nothing else, so a DELAY write, a selection change, a
slip and a feedback reset leave them as they are. The lag error of a pair is
e = (age - L) mod 16, read as a signed number from -8 to +7, with L of the chain that
CONTROL.TRAIN_CHAIN selects. Pairing locks by order, so a lock can take a reference one sample away from the
calibration. The realignment rules below bring every such lock back to L, so every
recorded pair keeps the lag, within a fraction of a sample, that software found the
delay D with, until the next core reset.

4.2.1 Calibration
^^^^^^^^^^^^^^^^^

When pairing locks on a chain whose LAG_SET is 0, the lock pair and the seven pairs
after it are counted by age in four counters, for ages 5, 6, 7 and 8. An age below 5
counts as 5 and an age above 8 as 8. The range is that of the lock ages, so that L
sits at the age of the lock pair's phase and the window of the lag error stays
centred on it. With the eighth pair, L takes the age with the
highest count (the lower age on a tie) and LAG_SET is set. A majority is taken because
a single pair can be the uncommon reading of a synchronizer whose edge sits at its
boundary. A slip, a feedback reset or a selection change before the eighth pair drops
the counts, and the next lock starts them again. Until LAG_SET is 1 no lag error is
formed: the run counts stay at 0, nothing is realigned, and a capture waits. The first
lag error is formed on the pair after the eighth.

4.2.2 Realignment
^^^^^^^^^^^^^^^^^

Two run counts of 0 to 8 follow the pairs once LAG_SET is 1. RUN_LATE counts
consecutive pairs with e of +3 or more, and RUN_EARLY consecutive pairs with e of -3 or
less. A pair outside the run clears its count, and a count of 8 stops counting until
the realignment. A count of 8 that waits for a capture to end is cleared like any
other by a pair outside its run, so no realignment follows a run that the lag has
left. While no capture is recording, the first pop after RUN_LATE reaches 8
skips the oldest queued reference: it pairs with the second oldest and takes both. The
first pop after RUN_EARLY reaches 8 is discarded unpaired and the queue keeps its
references. Either action is a realignment. It clears both run counts and adds one to
STATUS.REALIGNS, which saturates at 255. A skip that finds fewer than two references
queued is a slip instead, and is not counted as a realignment. A discard takes no
reference, so it is never a slip by itself.

Every lock clears both run counts and REALIGNS. The counts are cleared at the edge
that ends the lock pop's cycle, so a pop in the next cycle already finds them at 0, and
the lock pair is the first pair that they count. The lock pop's cycle carries no
counted pair, so the clear loses none. The skip and discard selects stay functions
of the registered counts and capture state (section 4.2.3), and the clear changes only
the run-count registers and their gate enable.

A skip moves the age by -4 and a discard by +4 cycles, so a lag error of +3 or -3
returns to -1 or +1. Both counts are cleared at each realignment because a discard
gives no pair, and a count that stayed at 8 would discard every following pop until
the queue overflowed. The threshold of three cycles lies above the one cycle that the
synchronizers' uncertainty moves the age at a fixed phase, and a run of eight pairs
keeps a realignment from following a single uncommon reading.

4.2.3 Order of events
^^^^^^^^^^^^^^^^^^^^^

The realignment is decided at the pop from the run counts and the capture state as they
stand at the start of the cycle. The table below gives the outcome when other events
fall in the same cycle as a pop that would realign.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Event in the same cycle
     - Outcome
   * - Core reset
     - Everything is reset, L and LAG_SET included.
   * - fb_reset_seen, SELECT cleared or TRAIN_CHAIN changed
     - The queue is emptied and pairing enters WAIT (OFF when SELECT is 0). No
       realignment is made or counted.
   * - Push into a full queue, or a skip with fewer than two references
     - A slip. Pairing enters WAIT and no realignment is counted.
   * - CAPTURE or an automatic capture start
     - The realignment is made, because no capture was recording at the start of the
       cycle. The capture starts waiting and tests the pairs after it.
   * - Lock
     - Cannot coincide, since a lock is made in WAIT and a realignment in RUN.
   * - Lock pop in the cycle before
     - No realignment, because the lock cleared both run counts at the end of its
       cycle.

4.2.4 Alignment error
^^^^^^^^^^^^^^^^^^^^^

A capture records from its first pair with e of -2 to +2, and ends with DRIFT on a
pair with e of +4 or more or -4 or less (section 4.3). A capture of 256 pairs lasts
1,024 cycles, during which an offset of 100 ppm between fb_clk and a quarter of clk
moves the lag by 0.10 cycles. A recorded pair therefore reads an age within three
cycles of L for every offset up to 100 ppm. Its true lag starts within three cycles
of L plus the band around the synchronizers' boundary in which a reading can go
either way, and drifts by 0.10 cycles at most, so it lies within 3.1 cycles plus that
band: 3.2 cycles for a band of 0.1 cycle, below the four cycles of a whole sample.
The reference model gives 3.14 cycles at 100 ppm with such a band. No capture inside
that range ends with DRIFT. Outside captures the lag error of an offset of 100 ppm
grows by one cycle in 10,000 cycles, so a realignment follows about every 40,000
cycles (0.3 ms) and costs one pop. At larger offsets captures can end with DRIFT.
A recorded pair still reads within three cycles of L, and its true lag can reach four
cycles plus the band, which the reference model gave once (4.004 cycles) at 1,500 ppm.

The bound is on the lag, and not on which DAC sample a feedback sample holds. The ADC
samples the DAC output at some point of its four-cycle hold, so once the lag has moved
past that point since the calibration, a recorded pair holds the feedback of the DAC
sample next to the one it held at the calibration, while its lag stays within 3.1
cycles. Training sees this as a fractional delay of up to 0.78 of a sample.

4.3 Captures
~~~~~~~~~~~~

A capture records 256 pairs into addresses 0 to 255 of its buffer, one pair a slot, so
it takes 256 slots (1,024 cycles) with pairing in RUN. It starts waiting
(STATUS.CAPTURE = 1) and tests every pair: the first pair with a lag error of -2 to +2
(section 4.2) is recorded at address 0, and the capture records from then on
(STATUS.CAPTURE = 2). A capture started while pairing is in WAIT, or before the chain's
L is set, waits in the same way. A waiting capture does not hold back a realignment,
so it waits at most until the realignment that brings the lag error back within two
cycles. Each entry holds a 60-bit capture word,
laid out as in the table below.

========= ==================================================
Bits      Field
========= ==================================================
63:60     0
59        reference flag
58:52     bin of the reference
51:38     reference I (x_i)
37:24     reference Q (x_q)
23:12     feedback I (fb_i)
11:0      feedback Q (fb_q)
========= ==================================================

A capture that meets an error ends at once with one of the statuses in the table below,
and its buffer is left FREE. When several causes fall in one cycle, the status that
comes first in the table is reported.

============= ===========================================================================
Status        Cause
============= ===========================================================================
FB_RESET      fb_reset_seen rising during the capture (section 5.3)
ABORTED       the ABORT command, SELECT cleared, or TRAIN_CHAIN changed
SLIP          a slip during the capture, or SLIP_SEEN set when it starts
FIFO_FULL     the FIFO is full
DRIFT         a pair with a lag error of +4 or more or -4 or less while recording
FLAGGED       a pair that would be recorded and whose reference flag is 0
============= ===========================================================================

A capture started while fb_reset_seen is still 1 does not end with FB_RESET. It waits
(STATUS.CAPTURE = 1) until pairing locks again after the feedback reset, and only a
feedback reset that arrives later ends it.

When SLIP_SEEN is set as a capture starts, the capture ends at once with SLIP and the
flag clears. A pair that a waiting capture passes over, because its lag error lies
outside -2 to +2, ends nothing. No realignment is made while a capture records, and the
run counts go on counting through it, so a realignment that falls due during a capture
is made at the first pop after the capture ends. The buffer that the capture
picked is left FREE, as after any other error. A FLAGGED capture shows that the delay
line reached an idle slot or a slot before its first write, so no pair of such a
capture is ever stored as good data.

4.4 Buffers
~~~~~~~~~~~

The two capture buffers (u_buffer0 and u_buffer1, single-port 256x64) work as a ping-pong
pair. Each is FREE, FULL (holding a completed capture, with its chain) or TRAINING. A
manual CAPTURE uses the buffer after the one that holds the last completed capture if
that buffer is not TRAINING, else the other, and a FULL buffer that it uses is
reclaimed. A capture that ended in error does not count as completed, so its buffer is
used again by the next capture. TRAIN trains the most recently completed FULL buffer on
that buffer's chain, which is TRAINING until the last LUT write and then FREE. An
aborted training also leaves its buffer FREE. At most one buffer trains at a time, so a
capture always finds a buffer, however many untrained captures came before.

A host CAPTURE_READ reaches its buffer at the second clk edge after the edge at which
the packet is accepted, and its word passes the read register behind the buffer into
the reply four cycles after acceptance. The read is refused with BUSY while its buffer
is captured into or trained from, and while automatic mode runs (interface document,
section 7), so no write or training read takes the buffer's port ahead of it.

4.5 Training
~~~~~~~~~~~~

The engine reads the buffer in address order, one word every two cycles, through the
capture unit's read port, whose data comes two cycles after the request. The first
read is issued on the capture unit's training launch, in the cycle before the engine's
start pulse, because the products take one stage more than in release 1.2 and every
LUT write must keep its cycle. It sends its updates alternately to the even and the
odd LUT, one a cycle. Pass 1 reads all 256
words. Pass 2 starts at word 2, because words 0 and 1 give no tap 2 or tap 3 update,
and it takes their regressors from copies kept during pass 1. With TAPS of 3 or 4 a
training therefore reads 510 words (256 + 254).

With TAPS = 4 the last LUT write falls 1,031 cycles after the cycle of the engine's
start pulse. Counted from the transfer edge of the TRAIN packet on the cfg port, which
adds the packet decode and the start of the engine, the training takes about 1,033 to
1,034 cycles, against a limit of 1,040. The workload run of the testbench checks the
count.

ABORT stops the buffer reads at once. Update requests already issued are still
written, and the engine ends, with its aborted flag, five cycles after the abort
reaches it. The updates written stay in the LUTs. An abort that reaches the engine in
the cycle of its last update request or later is ignored, and the training completes.

4.6 Automatic mode
~~~~~~~~~~~~~~~~~~

The AUTO command repeats captures and trainings of the selected chain without posting
replies. Each automatic capture takes its buffer as a manual CAPTURE does (section 4.4),
and when the capture succeeds the mode starts training on that buffer as soon as the
engine is free and no FILL of the chain is owed a reply. A FILL accepted during the
capture therefore finishes first, and the training starts from the filled LUTs. From the
end of the capture to the end of the training, the chain answers BUSY to host LUT access
and FILL. The next capture starts at once, unless the buffer it would take waits for
its training. An automatic capture starts only while SELECT is 1 and fb_reset_seen is
0. A capture takes 1,024 cycles and a training 1,031, so the trainings follow one
another with a gap of a few cycles, and each capture waits for the engine to release a
buffer.

A failed capture is retried and counted in STATUS.AUTO_ERRORS, which is cleared when
AUTO starts and saturates at 255. A capture that ends because SELECT was cleared counts
as failed, and automatic mode then waits until SELECT is set again. ABORT stops
automatic mode together with its capture and training.

Both capture buffers answer BUSY to CAPTURE_READ from the cycle in which AUTO is
accepted until ABORT has stopped the mode's capture and training. The mode starts its
captures and trainings without a packet, in steady operation, on a retry after an
error, when SELECT is set again, at the end of a feedback reset and for the first
capture after AUTO. A start can take a buffer's port ahead of a read accepted in its
own cycle or just before it, and a refusal tied to the cycles around one kind of
start would leave every other kind to be shown safe. In steady operation only about
one cycle in 1,035 finds a buffer that is neither captured into, trained from nor
waiting for its training, so refusing the whole mode costs no usable read. Software
reads the buffers with automatic mode stopped.

5 Clocks, resets and modes
--------------------------

5.1 Clocks
~~~~~~~~~~

The block has the two asynchronous clocks of the table below.

========= ================== ============ ===============================================
Clock     Period             Uncertainty  Domain
========= ================== ============ ===============================================
clk       7.519 ns (133 MHz) 0.226 ns     everything except the feedback input
fb_clk    30.075 ns          0.903 ns     fb_i, fb_q port registers, FIFO write side and
          (33.25 MHz)                     its reset synchronizer
========= ================== ============ ===============================================

These are the periods of the 133 MHz grade, and section 12.1 gives those of the
177.333 MHz grade. The setup uncertainty is 3% of each period and the hold
uncertainty 50 ps. The two domains meet only in the feedback FIFO. The write pointer crosses into clk and the read
pointer into fb_clk, both Gray-coded with a bit_sync per bit, and an entry is read in
clk only after the pointer that covers it has crossed. fb_rst_n reaches clk through a
bit_sync of its own.

5.2 Core reset
~~~~~~~~~~~~~~

rst_n is asserted asynchronously, at any time, and must stay low for at least three
clk cycles with clk running. It reaches the core through two synchronizers of two flops
each, which give the two resets of the table below.

============== ===================== ================================ =====================================
Reset          Synchronizer          Registers                        Asserted
============== ===================== ================================ =====================================
port reset     u_reset_sync          cfg_ready, sts_valid, sts_last,  at once, asynchronously
               (reset_sync)          sts_data, tx_strobe, dac outputs
clocked reset  u_clocked_reset_sync  every other clk-domain register  at the second clk edge after rst_n
               (clocked_reset_sync)                                   falls, or the third when it falls
                                                                      close to an edge
============== ===================== ================================ =====================================

The port outputs are therefore 0 for as long as rst_n is low, tx samples are ignored,
and the FIFO write side is held in reset too, so no feedback sample is written. Until
the clocked reset asserts, the rest of the core runs on. The registers that drive the
SRAM pins (memory enables, write and read enables, addresses and data) take the
clocked reset synchronously or have no reset, so every SRAM input changes only at a
clk rising edge. The SRAM accesses at the first three clk edges after rst_n falls, or
four when it falls close to an edge, are those the running logic set up, each made in
full at its own address, and no SRAM is accessed after them until the release. A
running fill can therefore write up to four more words, and an update or host write
whose SRAM write falls on those edges is written whole. Every other SRAM word is kept.
A capture, training, fill or automatic mode that was running ends with no reply.

The clocked reset is released at the second clk edge after rst_n rises, or the third
when rst_n rises close to an edge. In the cycle after that edge slot_phase is 0. The
port registers also take the clocked reset synchronously, so they leave reset at the
same edge, or one edge later when the two synchronizers resolve the rise differently.
At the next edge cfg_ready rises and the reset notice is loaded onto the status port
as its first word, which tells the modem that all open tags are void. The reply queue
is not read while the port registers are in reset.

A chain restart, which happens when CONTROL.CHAINn_EN rises, clears that chain's
window state, actuator history and delay-line count in the same way, and keeps its
LUTs. Samples still in the window, the actuator and the delay line are dropped.

5.3 Feedback reset
~~~~~~~~~~~~~~~~~~

fb_rst_n alone resets the fb_clk domain and leaves the core running. The FIFO write
side is reset by fb_rst_n AND rst_n, asserted asynchronously and released through a
reset_sync in fb_clk, so feedback samples are ignored while either reset is low. No
clk-domain register is cleared asynchronously by fb_rst_n. The clk side sees the reset
through a bit_sync as fb_reset_seen, within three clk cycles. While fb_reset_seen is 1
the FIFO read side is cleared synchronously (read pointer 0, no pops), pairing returns
to WAIT with an empty queue, and a running capture ends with FB_RESET. After release,
fb_reset_seen falls within three clk cycles, before the write side leaves reset two
fb_clk edges after the release, and feedback samples are then written again.

fb_rst_n must be held low for at least three clk cycles. A shorter pulse still resets
the write side, but the clk side may miss it, and its read pointer then disagrees with
the cleared write pointer.

The clk side of the FIFO is reset only by the core's clocked reset, so a feedback reset
never clears a register that running core logic reads.

5.4 Modes
~~~~~~~~~

The two modes of the table below are named func and shift in all constraint and
sign-off files.

====== ========= ======= ================= ==============================================
Mode   scan_mode scan_en Clocks            Behaviour
====== ========= ======= ================= ==============================================
func   0         0       clk 7.519 ns,     normal operation
                         fb_clk 30.075 ns
shift  1         1       both 40 ns        scan chains shift, reset synchronizers pass
                         (25 MHz)          the raw reset port, SRAM memory enables low
====== ========= ======= ================= ==============================================

Each reset synchronizer output is ``scan_mode ? raw reset : synchronized reset``, and each SRAM
wrapper drives the macro's MEN with ``men & ~scan_mode``, so shifting cannot write an
SRAM.

5.5 Scan
~~~~~~~~

The block has full scan in 16 chains on scan_in[15:0] and scan_out[15:0], of which 15
are in the clk domain and one is in the fb_clk domain. No chain crosses domains,
because lockup latches are not on the approved cell list. The RTL drives scan_out to 0,
and the layout flow swaps each flop for its scan twin and stitches the chains by
placement. Chain i runs from scan_in[i] to scan_out[i]. Chains 0 to 14 are on clk and
hold about 580 flops each in the trial placement, and chain 15 is on fb_clk with about
230.

5.6 Clock gating
~~~~~~~~~~~~~~~~

Clock gates are the kit's ``sg13g2_slgcp_1`` behind the clock_gate wrapper, with the
test enable on scan_en so that every gate opens in shift. Every gate is an instance
of the RTL, and synthesis infers none. Gating is used at two levels. A unit gate
stops a whole unit when it has nothing to do, and a register-group gate clocks a group
of registers only in the cycles where it loads.

The unit gates are given in the table below.

========================= ================================ ===============================
Gate                      Enable                           Registers behind it
========================= ================================ ===============================
u_chainN.u_clock_gate     CHAINn_EN, and after it falls    window, envelope, actuator and
                          to the end of the next           delay-line control of the
                          slot_onehot[0] cycle, or the     chain
                          clocked reset
u_adaptation.u_clock_gate train_start or train_busy, or    the engine, less its done
                          the clocked reset                outputs
u_capture.u_read_gate     a capture buffer read one cycle  read registers of both capture
                          before                           buffers
========================= ================================ ===============================

Enabling a chain starts its clock at once and restarts the chain at the end of that
cycle, and the DAC word loaded in that cycle is zero. After CHAINn_EN falls, the chain
clock runs until the end of the next slot phase 0 cycle, so that no strobe of the
window, envelope or delay line is left high. A disabled chain therefore outputs zero
on its dac ports, keeps pulsing dacN_valid, and still serves host access and fills of
its LUTs.

Every group of four or more flops that share one load condition has a gate of its
own, whose enable is exactly that load condition, and no hold multiplexer. A register
with several load conditions, such as a restart and a take, or a host write and a
training write, takes their OR as the enable, and its data logic keeps the priority.
Groups of one to three flops keep the multiplexer, because a gate costs more than it
saves there. A group inside a chain or the adaptation engine takes the unit's gated
clock into its own gate, so no flop has more than two gates between it and its clock
port. The groups of each unit are given in the table below (per chain where a unit is
in each chain).

================= ===== ====== ==================================================
Unit              Gates Flops  Groups and enables
================= ===== ====== ==================================================
window            22    1,025  suffix copy on take at a symbol start (448), each of
                               the 16 suffix entries on its store decode (28
                               each), stage 1 on take (58), position, masks and
                               output registers
envelope          1     7      output bin on the last CORDIC strobe
actuator          7     312    tap history and bins on the bin strobe (141),
                               accumulators (68), lookup registers, LUT addresses,
                               held sample and output registers
reference delay   4     65     write pointer, written count, write data and SRAM
                               address on the input strobe
LUT update unit   3     82     request registers (42), port B address, sum
                               register on the add's valid
LUT wrapper       1     32     collision bypass word on a colliding port A read
adaptation engine 8     448    tap history on a word (140), saved words, gains and
                               step at the start (71), error, regressor, read
                               address and the even and odd update requests
configuration     37    572    each register on its host write, the 16 ramp
                               entries one gate each, LUT access, capture, train
                               and fill records, reply words
capture unit      15    450    reference and late samples on the chain strobe, the
                               four reference queue entries, pairing, record data,
                               counters, buffer addresses and host read data
status unit       16    528    the 16 reply queue entries, each on its write decode
feedback FIFO     9     216    the 8 entries in fb_clk, each on its write pointer
                               decode, and the popped sample in clk
================= ===== ====== ==================================================

The LUT update units and wrappers are counted once per LUT, so each chain holds two
of each. Slot-rate enables come from slot_onehot, a one-hot slot phase on the free
clock beside the slot counter, loaded from the counter's next value so that the
enable settles early in the cycle. No copy of the slot phase is kept behind a unit
gate, because a copy that stops while its chain is off would load the wrong groups
when the chain starts again (design review GR-1). Every enable comes from registers
through a few levels of logic, and its setup is timed at the gate's own clock pin,
which is earlier than the flops' by the subtree behind the gate.

The registers of the table below stay on the free clock with their multiplexers.

===================================== ==========================================================
Registers                             Reason
===================================== ==========================================================
tx sample, configuration skid, status Port registers sit on an ungated branch near the mean
output, DAC and feedback input        clock arrival (section 7).
registers
Status output registers and the reply They load on sts_ready, an input port, in the same cycle
queue's read pointer                  (design review GR-4).
SRAM clock pins                       Their own branch off the root leads the register tree
                                      (section 7).
Synchronizers, reset synchronizers,   The crossing and reset schemes of sections 5.1 to 5.3
FIFO and reply queue pointers         stay as they are.
Slot counter and slot_onehot          They clock every slot-rate enable.
Groups of one to three flops          A gate saves less than it costs.
===================================== ==========================================================

The two loop gain registers reset to a nonzero value, so their gates also open while
the core reset is low, and they then load that value. A simulation that starts with
the reset already low sees no reset edge, and a flop behind a closed gate would keep
its start value. The other gated registers reset to zero. The chain and engine unit
gates and the delay line's address and write word gates also open while the clocked
reset is low, because the SRAM pin registers behind them reset synchronously.

Gated and ungated registers of one clock are balanced to one insertion delay. The
chip's tree and the modem are balanced to the delay of release 1.0, and the port
budgets count from it, so the mean register latency at slow of clk (2.224 ns in run
r06) and of fb_clk (0.857 ns), and that of the port registers, may each move by at
most 0.1 ns (design review GR-2). The group gates stand at their groups, low in the
tree, and the buffers that release 1.0 put ahead of the register tree to give the
SRAM lead are no longer needed. The SRAM lead of section 7 holds against the same
target.

The share of flops behind gates in the routed netlist (``make gating-share``) is given
in the table below for release 1.0 (run r06) and release 1.1 (run r10). A holding
flop keeps its value through its own output on the free clock.

=================================== ============ ============
Quantity                            Release 1.0  Release 1.1
=================================== ============ ============
Gates, unit and group               4 and 0      4 and 170
clk flops behind a gate             5,449 of     7,486 of
                                    8,734        8,736
fb_clk flops behind a gate          0 of 234     192 of 234
Share of all flops behind a gate    60.8 %       85.6 %
clk flops on the free clock that    2,381        347
hold their value
Groups of four or more holding      202 on clk,  8 on clk, 1 on
flops                               11 on fb_clk fb_clk, all
                                                 exceptions
=================================== ============ ============

The groups of four or more holding flops that remain in release 1.1 are the
configuration skid entries, the status output registers, the DAC registers and the
FIFO pointers, all named above. 194 flops still hold through a multiplexer in groups
of one to three, 103 of them behind gates.

In the workload run of sign-off (run r10, typical corner) the block draws 59.0 mW, of
which 11.4 mW is the clock network with the 174 gates, against 85.4 and 17.8 mW in
release 1.0 (run r06). Most of the saving is in the flops, whose clock pins no longer
toggle in the cycles where their group does not load (28.4 mW against 46.9 mW).

6 Memories
----------

The eight SRAMs of the table below are the kit's macros. Their sizes are those of the
kit's LEF abstracts.

============================== ================================ ================ =========
Instance                       Macro                            Size (um)        Use
============================== ================================ ================ =========
u_chainN.u_lut_even, u_lut_odd RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  gains
u_chainN.u_delay_ram           RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78  delay
u_capture.u_buffer0, u_buffer1 RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 x 118.78  capture
============================== ================================ ================ =========

Each macro is clocked by clk and sits behind a wrapper (lut_ram, delay_ram,
capture_ram) whose macro instance is u_macro. The wrappers tie the BIST inputs to 0,
A_DLY and B_DLY to 1 and the byte mask to all ones. MEN, WEN and REN are active high,
and read data appears after the edge and holds until the next read. All SRAM inputs
come from registers, and each SRAM output goes into a register placed within 250 um of
its pin, because the output pins allow 64 fF. Every output reaches its register with
no logic in front, except port A of each LUT, which passes the collision multiplexer of
section 2.3.

All signal pins are on the bottom edge on Metal2, and the supply pins run upright on
Metal4. The read access time at ordinary slew is 5.32 ns at the slow corner and 1.93 ns
at the fast one. The input hold requirement is about 1.0 ns at slow (1.38 ns on the
address at the edge of the table) and 0.4 to 0.64 ns at fast. The kit characterizes
the fast SRAM model at -55 C and the fast cells at -40 C, and the fast corner pairs
them, so the fast SRAM figures here are from the -55 C model. SRAM contents are not
cleared by reset. The chains start in bypass, and software fills each LUT (256 cycles)
before it enables the DPD.

7 Timing budget
---------------

Each stage is registered at both ends. The time that one stage can use at the slow
corner of the 133 MHz grade is derived in the table below. Section 12.3 gives the
same budget at 177.333 MHz.

================================================= ==========
Item                                              Time (ns)
================================================= ==========
clk period                                        7.519
less 5% derate                                    7.143
less setup uncertainty (3%)                       6.917
less register overhead (estimate)                 6.317
================================================= ==========

About 6.3 ns is usable at 133 MHz. The stages are set by the 177.333 MHz grade
(section 12.3), so the multipliers take three or four stages, the CORDIC does at most
two iterations a stage, and no logic
sits between a port and its register. The one exception is sts_ready, which drives the
load enable of the status output registers directly, because a registered ready would
show a word twice or lose one. That path is one gate within the 4.29 ns input budget.

The SRAM clock pins have a separate clock branch, taken off the root ahead of all
clock gates. It is aimed to arrive 1.0 ns before the register tree at the slow corner
after derates, and at least 0.4 ns before it at the fast corner. The north SRAMs lie
about 1.3 mm from the clock pin, so this advance is budgeted against the latency of that
branch. It pays most of the SRAM input hold without delay cells and adds the same
time to the 5.32 ns read. A register-to-SRAM path keeps 7.143 - 0.226 - 1.0 = 5.9 ns
before clock-to-output and SRAM setup, about 5 ns for logic and wire.

The requirements give no budget for the scan ports, so the project allows 10 ns
outside the block on each scan port in shift, a quarter of the 40 ns period. The port
and SRAM budgets of the table below follow from these and from the interface budgets of
the requirements.

============================================= ========================================= ========
Path (slow corner)                            Derivation                                Budget
============================================= ========================================= ========
Modem input to first register                 7.519 - 3.0 - 0.226                       4.29 ns
Register to modem output                      7.519 - 3.0 - 0.226                       4.29 ns
Register to DAC output                        7.519 - 4.1 - 0.226                       3.19 ns
Feedback input to first register              30.075 - 13.5 - 0.903                     15.67 ns
Scan input to first register, shift           40.0 - 10.0 - 1.2                         28.8 ns
Register to scan output, shift                40.0 - 10.0 - 1.2                         28.8 ns
SRAM read to register (wire and setup)        7.519 + 1.0 - 5.32 x 1.05 - 0.226         2.71 ns
============================================= ========================================= ========

The input budgets are counted from the mean clock arrival, so each port register sits
on an ungated branch near that arrival. The DAC registers in particular must not be
behind gates, which would use up most of the 3.19 ns.

8 Floorplan
-----------

The floorplan follows the data flow from the modem on the west edge to the DACs on the
east edge, with chain 0 in the north half and chain 1 mirrored in the south half.

.. code-block:: text

                         north edge
      +--------------------------------------------------------+
      | [ LUT c0 even, pins S ]        [ LUT c0 odd, pins S ]  |
   tx0|  window0  envelope0  actuator0  updates0           DAC0|dac0
      |  [ DL c0, pins N ]       [ CAP buffer0, pins S ]       |
   cfg|  config, status    capture and adaptation     capture  |fb
   sts|  [ DL c1, pins S ]       [ CAP buffer1, pins N ] adapt |
   tx1|  window1  envelope1  actuator1  updates1           DAC1|dac1
      | [ LUT c1 even, pins N ] clk, scan [ LUT c1 odd, pins N]|
      +--------------------------------------------------------+
                  south edge: clocks, resets, scan

Each chain's LUTs lie flush with its outer edge with their pins toward the centre, so
the actuator and update units sit in a band between them and LUT read data does not
cross a macro. Each lut_update_unit sits under the port B pins of its LUT, and the
data-out registers of each SRAM lie along its pin edge. The delay lines face their
chain's band. The capture buffers face each other across a central channel that holds
the capture unit and the adaptation engine, which reach the update units through the
east strip beside the feedback pins. Macros are placed in R0 or MX only, because their
supply pins run upright on Metal4 and are crossed by Metal5 straps. Channels between
macros are at least 40 um wide, with soft blockages at their mouths.

In R0 every signal pin of the kit's SRAMs is on the south edge, so a macro whose pins
face south is placed in R0 and one whose pins face north in MX. The orientations that
follow from the drawing are given in the table below.

=================================== ============ ======
Macros                              Pins face    Orient
=================================== ============ ======
u_chain0.u_lut_even, u_lut_odd      south        R0
u_chain0.u_delay_ram                north        MX
u_capture.u_buffer0                 south        R0
u_capture.u_buffer1                 north        MX
u_chain1.u_delay_ram                south        R0
u_chain1.u_lut_even, u_lut_odd      north        MX
=================================== ============ ======

The outline is a rectangle 1.25 times as wide as it is high, sized so that standard
cells (with scan flops) and macros fill 56% of the core, which is how the sign-off
figure counts utilization. The table below derives the core from the cell area of the
frozen RTL's synthesis.

============================================= ============
Item                                          Area (um2)
============================================= ============
Four LUTs, 702.83 x 136.97 each               385,067
Two delay lines, 416.64 x 118.78 each         98,977
Two capture buffers, 784.48 x 118.78 each     186,361
Macros                                        670,405
Standard cells with scan flops                1,101,511
Cells and macros                              1,771,916
Core at 56%                                   3,164,136
============================================= ============

At 1.25:1 the core is sqrt(3,164,136 / 1.25) = 1,591 um high and 1,989 um wide.
Rounded to whole rows and sites this gives the frozen outline of section 1.3, a core of
1,988.64 x 1,591.38 um. The plan's estimate of 590,000 um2 of cells gave
1,680 x 1,340 um.
Trial placement reached 58.2% utilization after detailed placement.

The pins are placed by interface, as in the table below.

====================================================== ========================= ======
Ports                                                  Edge                      Pins
====================================================== ========================= ======
tx0_*                                                  west, upper               30
tx_strobe, cfg_*, sts_*                                west, centre              102
tx1_*                                                  west, lower               30
dac0_*                                                 east, upper               29
fb_i, fb_q                                             east, centre              24
dac1_*                                                 east, lower               29
clk, rst_n, fb_clk, fb_rst_n, scan_*                   south, between the LUTs   38
====================================================== ========================= ======

The west edge holds 162 pins along 1,591 um. The south pins sit in the gap between the
two south LUTs, which the floorplan makes 38 x 1.92 + 2 x 10 = 92.96 um wide, for a pin
pitch of 1.92 um and 10 um of clearance at each side. The north LUTs keep the same gap,
so the two chains mirror each other.

8.1 Functional ECO
~~~~~~~~~~~~~~~~~~

Release 1.2 is laid out as a functional ECO on the routed release 1.1 database, so
the die, the pins, the abstract, the power grid and the place of every release 1.1
cell stay. The start database is rebuilt from commit fcf0137 by that commit's own
flow, and the SHA-256 of its DEF must equal the digest recorded once from the
release 1.1 build.

The new RTL is synthesized with the release 1.1 script. Every register data pin,
register reset pin and clock gate enable is matched by name between the start
netlist and the new one, and an endpoint is patched when its cone, cut at register
outputs, ports and constants, is not proved equal to the start's. A new or retired
register is always patched. The changed cones are copied from the new netlist onto
start nets proved equal to theirs, cells left driving nothing are removed, and a
retired register is removed with its cone while its scan chain is joined around
it. The start netlist with the patch applied must be proved equal to the new
netlist, register by register with scan_en low, before the patch is used.

New flops are scan flops in the nearest chain of their clock domain, and the 16
chains stay. A new register takes its clock from the net of an existing register
of the same clock branch of the RTL, found by query, never from the SRAM branch or
another gated net, and a new group gate hangs on the input net of a leaf buffer of
that branch and drives at most eight flops. New cells take free sites near their
cone, and only the fill under them is removed. Every start cell is locked through
placement and repair. The touched nets are routed again incrementally, the whole
database is timed at every corner in both modes, and setup and hold are repaired
with new buffers and new sizes of the patch's own cells only. The frozen check of
sign-off compares the result with the start database.

Release 2.1 is laid out by the same method as a functional ECO on the routed release
2.0 database, so the pins, the abstract, the power grid and every release 2.0 cell
stay in place. The start database is rebuilt from commit d3444cf by that commit's own
flow at the pinned thread count of 8, and the SHA-256 of its DEF is compared with the
digest recorded from run r16a before the ECO begins.

The patch endpoints are again the register data pins, the register reset pins and
the clock gate enables, matched by name. The changed cones are copied from the new
synthesis, every start cell stays locked, and only the nets that the patch touches
are routed again. The whole database is then timed at every corner of both grades,
hold is repaired wherever it is missed, and fill is restored. The patch is expected
to hold only the CAPTURE_READ busy decision of the configuration unit and the
capture unit's run-count registers with their gate enable. The ECO is judged at the
177.333 MHz grade, because every constraint scales with the period and its setup
paths therefore bind those of the 133 MHz grade. The frozen check of sign-off
compares the result with the rebuilt release 2.0 database at both grades. In run
r18 the patch changed 15 of 22,403 endpoints, and the frozen check counted 57 cells
added (45 of the patch and 12 repair buffers), 26 removed, none resized or moved and
195 nets rerouted. Its slacks are given in the record of run r18.

Release 3.0 is not an ECO. It lays out the release 2.1 RTL, unchanged, again by the
full flow at the 177.333 MHz constraints, with spare cells among the logic (section
14). The outline, the pins and their shapes, layers and order stay those of release
2.1, and the abstract differs only in the antenna figures of its pins. The functional
ECO remains the method for the next change of the RTL, started from the routed
release 3.0 database. A change that uses spares connects them in the metal layers,
and the frozen section of its sign-off can except the spare cells by their prefix
``spare_``.

9 Power grid
------------

Cells are fed by Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps.
The block's power pins (VDD, VSS) are on TopMetal1, and the chip joins them from
TopMetal2, which the block never uses. Metal5 straps run over each SRAM to reach its
Metal4 supply pins, and VDDARRAY! joins VDD. Signals are routed on Metal1 to Metal5,
and over the SRAMs only on Metal5 between the straps. The static IR drop on each rail
must stay within 3% of the supply, at the power of the testbench's workload run. This
is the block's own limit. It is taken from the points where the chip feeds the block,
which are the crossings of the chip's TopMetal2 straps with the block's TopMetal1
straps of the same rail, on the chip grid that the Jessheim-DPD integration notes
assume in section 3.3. The chip's grid adds its own drop up to those points, so the
block's grid is sized well inside the limit. The estimate in "Layout stages of
jessheim_dpd", section 3.2, is 0.9% on the worst path with each TopMetal1 strap fed at
its two ends only.

10 Library
----------

The approved cells are the kit's standard cells less sg13g2_inv_1, sg13g2_buf_1,
sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1 and sg13g2_dlygate4sd3_1, sg13g2_mux4_1,
the tri-state drivers sg13g2_ebufn_* and sg13g2_einvn_*, the latches sg13g2_dlhq_1,
sg13g2_dlhr_1, sg13g2_dlhrq_1, sg13g2_dllr_1 and sg13g2_dllrq_1, and sg13g2_sdfbbp_1.
A build script writes reduced Liberty and LEF copies under build/ for synthesis and
layout, and a report script fails on any cell of the final netlist outside the list.
Without delay cells each hold fix is a buffer, and hold buffers must stay under 8% of
the cell area.

11 Test plan
------------

The self-checking testbench drives the top level only. It runs in a two-state and a
four-state simulator with the kit's SRAM and clock gate models, one run per
``+test=NAME`` (with ``+seed=N``), and each run ends with BENCH PASS or reports each
failing check. It reads its expected data from tests/cases/, which the reference model
writes. The runs and what each covers are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - Contents
     - Covers
   * - workload
     - Sustained traffic on both chains, one sample every slot, one manual capture
       and training, then automatic mode. Prints FIGURE sample_interval_cycles
       (must be 4) and FIGURE train_cycles (at most 1,040, checked against the
       count of the testbench). fb_clk runs at four clk periods (below). Its
       activity gives the power at each grade.
     - throughput, training time, power
   * - datapath
     - Model vectors with W = 16, chain 0 with DPD on and a loaded LUT, chain 1
       with DPD off. Each dac output is compared with the model.
     - sections 2 and 3, DR-11
   * - window_edges
     - Model vectors with W = 0 and W = 1, bursts with gaps, short symbols.
     - DR-5
   * - packets
     - Every register written and read, ERROR on a bad class, opcode, address or
       read-only write, random sts_ready and cfg_valid with every reply word checked
       once and in order, reply queue full, BUSY cases.
     - DR-1
   * - capture_phase
     - Feedback from a testbench PA model, fb_clk phase swept against the slot over
       consecutive captures: no slip and the same alignment in every capture. D = 0
       and D = 255 alignment.
     - DR-2, DR-4
   * - capture_idle
     - Captures across a burst start after idle and right after reset (FLAGGED, no
       wrong pairs), and a long idle time between two captures with the same
       alignment.
     - DR-4, DR-6
   * - resets
     - rst_n asserted in mid-reply, then a register read in the first cycle after
       release. fb_rst_n alone in mid-capture. Each reset alone in mid-traffic with
       the other domain running. Each chain disabled and enabled again with DPD on,
       also in each cycle of the slot, with every DAC word zero until the first new
       output, and the delay raised to just under the written count after a restart.
     - DR-3, DR-6, SR-1
   * - lut_access
     - Training with runs of equal bins checked against the testbench's
       adaptation arithmetic (self-tested on the model's adaptation case), port A
       and B collisions, host LUT access and FILL while training, identity fill read
       back.
     - sections 3.5 and 3.7, SR-4
   * - buffers
     - Two untrained captures then a third, and an error capture that releases its
       buffer. Four captures in a row with both buffers read during each, where
       exactly the buffer in use answers BUSY, and a read right after TRAIN.
     - SR-3
   * - drift
     - Chain 0 calibrates with fb_clk rising 2.25 cycles after a sampling edge.
       Captures then follow one another at 1,500 ppm, fb_clk slow and then
       fast, and with +long first at 100 ppm for three samples of drift each
       way. Every recorded pair reads a lag error of -3 to +3 (-2 to +2 for the
       first pair of a capture). Its true lag, taken from the testbench's own
       clock edges, lies within 3 cycles of the calibration's for the first pair
       and within 3 cycles plus the drift of one capture (3.1 at 100 ppm) for
       the others, or below 4 cycles beyond 100 ppm. Its feedback comes from
       the calibration's DAC sample or the one next to it. REALIGNS follows the
       phase that the offset moved, and the pair after a DRIFT capture lies more
       than 3 cycles off. At 8,000 ppm a capture ends DRIFT and REALIGNS rises
       only after it, and at 50,000 ppm REALIGNS holds at 255 until the next lock.
     - sections 4.2.2, 4.2.4 and 4.3, SR-2
   * - drift_track
     - Offset of +ppm (fb_clk fast when positive, 100 by default) for three
       samples of drift, first with manual captures and then in automatic
       sessions. The testbench works out each pair's age from its own edge
       times and follows the run counts. Every realignment follows eight pairs
       at a lag error of 3 or more in one direction, is a skip or a discard as
       the offset's sign calls for, and around manual captures is made at the
       first pop that no recording capture holds. A count of 8 held by a
       recording capture is cleared by a pair outside its run. No capture waits more than 18 pairs,
       and none passes over a pair within two cycles of L. Recorded pairs are
       checked as in drift.
     - sections 4.2.2, 4.2.4, 4.3 and 4.6
   * - drift_lock
     - fb_clk on each of the four clk edges of a slot with 3 ps of jitter,
       three captures on chain 0, on chain 1 and on chain 0 again. L is the
       majority age of the eight calibration pairs and stays through the chain
       switches, and a lock a sample from L is realigned before a capture
       records.
     - sections 4.2 and 4.2.1
   * - drift_settle
     - The feedback phase sits where pairs read a lag error of +2 or +3, with
       3 ps of jitter, for twelve captures, and then the offset reverses from
       -100 to +100 ppm while a capture waits at +3. Pairs are checked as in
       drift_track, in particular a count of 8 that a recording capture clears.
     - sections 4.2.2 and 4.3
   * - drift_outside
     - Offsets of +1,500 and -1,500 ppm for six samples of drift with captures
       that may end DRIFT. Pairs are checked as in drift_track.
     - sections 4.2.4 and 4.3
   * - drift_short
     - The short forms of drift_lock (one clk edge), drift_track at +100 and
       -100 ppm for one sample each, drift_settle (three captures) and
       drift_outside (three samples).
     - as those runs
   * - relock
     - Chain 0 calibrates mid-slot. Each feedback phase jump of three cycles
       causes one realignment, shown by a STATUS read taken between 24 and 56
       cycles after the jumped fb_clk edge. A chain switch, a slip or a feedback
       reset then follows at once. The new lock keeps L, needs at most one
       realignment of its own, and a whole capture lies at the settled lag
       error and the calibration's alignment. The cases repeat at L = 8 and
       L = 5, where a lock needs its own realignment.
     - sections 4.2, 4.2.1, 4.2.2 and 5.3
   * - realign_resets
     - A feedback reset swept over cycles 26 to 42 after a phase jump of three
       cycles (16 to 60 with +long), with a STATUS read in the first cycle after
       its release. Resets both before and after the realignment must occur, and
       the next capture records at the calibration's alignment. Core resets
       around the same cycles clear L, which the next calibration sets at the
       lag of the new phase.
     - sections 4.2, 4.2.3 and 5.3
   * - realign_capture
     - CAPTURE taken at each cycle from 26 to 42 after a phase jump of three
       cycles (16 to 60 with +long). The realignment is made and counted in
       every case, and the capture records from a pair after it at the
       calibration's alignment. The first recorded fb_clk edge never moves back
       across the sweep, which must reach both sides of the realignment.
     - sections 4.2.3 and 4.3
   * - realign
     - drift, relock, realign_resets, realign_capture and drift_short in their
       short forms, one after another. This is the run that sign-off takes.
     - as those runs
   * - references
     - Chain 1 with DPD on against the model's vectors, capture bins at SCALE 1 and
       SHIFT 4, and captures of each chain (chain 1 with DELAY1 = 200) compared with
       the model's reference lines.
     - sections 3.3, 3.6 and 4.3
   * - training
     - Both chains train twice from captures with small errors and MU 6, one
       training overlapping the end of a capture, and every LUT word of both chains
       is compared with the testbench's adaptation arithmetic. A FILL sent during
       an automatic capture of the same chain must reply before the training
       starts, and FILLs from the end of the capture through the first training
       cycle answer BUSY.
     - sections 3.7 and 4.6, VR-1

The pairing runs, drift to realign, print the realignments counted, the largest lag error
that a recorded pair read and its largest true lag error in cycles, the longest
wait of a capture and the number of recorded pairs that hold the neighbouring
DAC sample (FIGURE realigns, recorded_lag_error, recorded_true_lag_error,
capture_wait_cycles and neighbour_pairs). A pair holding the neighbouring DAC
sample is counted and does not fail, because the bound of section 4.2.4 is on the
lag. The long forms of these runs, listed in tb/long_runs.txt, run with
``make bench-long`` outside CI.

Each run takes the clk period from ``+period_ns`` (7.519 ns by default), which
sign-off passes from the configuration under test, and the simulator rounds each
half period to the picosecond (7.520 ns and 5.640 ns). Every run clocks fb_clk at
the ADC rate of the grade under test, a quarter of the clk rate, offset only where
a run sets a drift or moves its phase (design review DS-6). The other runs take four simulated clk
periods. The workload run sets it to four times ``+period_ns``: 22.556 ns at the
177.333 MHz grade and 30.076 ns at the 133 MHz grade. The latter is 1 ps longer
than 30.075 ns, the 33.25 MHz of section 5.1 rounded to the picosecond, which the
workload used until release 2.0 was signed off at both grades. 30.076 ns is kept
because one rule then gives each grade its rate from the period that the run is
given, with no plusarg for either grade, and because at 30.076 ns the run makes
the same 1,923 checks in the same 6,431 cycles, with the same 35 packets and the
same figures, as at 30.075 ns; its fb_clk edges move by up to about 1.6 ns over the
run. Against four simulated clk periods the workload's fb_clk is 133 ppm fast at
the 133 MHz grade (166 ppm at 30.075 ns) and 177 ppm fast at the 177.333 MHz
grade. ``+workload_fb_ns`` sets another period; the bad input of the workload
run uses it (``make workload-rate-bad``, below).

The reference model has a self-test of hand-worked values, run by
``python3 -m pytest model``. Timing, electrical rules, crossings, equivalence, DRC, LVS,
IR drop and the coverage and mutants of the testbench are judged by the sign-off
command. A scan shift simulation through all chains, and a four-state simulation in
which no control output is unknown after reset, are checked by scripts of the project.

Further simulation checks run outside CI in Verilator. Each prints one line per run
or case, exits non-zero on any failure and has a bad input that must fail, as listed
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Target
     - Contents
     - Bad input (``-bad`` target)
   * - lut-trace
     - Every LUT macro access (port A read, port B read and write, with address
       and word) at its clk edge counted from the core reset's release, traced in
       the testbench runs that write the LUTs, with the same plusargs and seed on
       this RTL and on release 2.1's RTL (commit 765ae0e), together with every
       reply and output change of those runs. The traces must be identical apart
       from replies listed by run as changed, and none are listed against
       release 2.1. A listed change that does not occur fails too.
     - each LUT write one edge late, and a run whose trace is empty
   * - host-reads
     - CAPTURE_READ packets of the buffer that does not train, about a thousand a
       run, and of the training buffer, which must reply BUSY, while manual
       trainings run. Each word must equal a read of the same entry outside the
       training. Every reply, output change and LUT access must equal those of
       release 2.1's RTL (commit 765ae0e) under the same stimulus, except the
       replies listed by run as for lut-trace. One run first reads a buffer at
       the edge after each of eight manual captures ends, four completed and four
       ended ABORTED by a CONTROL write that clears SELECT. The buffer that the
       next capture would take must reply BUSY there, and the other buffer OK
       with the entry's word.
     - host reads that take the engine's address during a training
       (``host-reads-bad``), and a copy that lets the next capture's buffer be
       read at the edge after a manual capture ends (``host-reads-end-bad``)
   * - host-reads-auto
     - A CAPTURE_READ accepted at every cycle offset from four before to four
       after each kind of automatic capture start and training start (steady, a
       retry after an error, SELECT set again, the end of a feedback reset, the
       first capture after AUTO), and after ABORT. Each reply must be BUSY, or,
       with automatic mode stopped, OK with the word that the entry held when the
       read was accepted. The cycle of acceptance is checked for every read, and
       an offset at which no packet can be accepted is reported with its cause.
     - the same test on release 2.0's RTL (``host-reads-auto-bad``), which must
       fail with an OK reply carrying a wrong word among its failures (design
       review EC-1)
   * - capture-branches
     - A testbench of the capture unit alone: a pop with an empty queue, a skip
       with one reference queued, FIFO full while a capture waits and records,
       and the pairing state's default. SLIP_SEEN, REALIGNS, the capture status,
       the buffers and the relock with its lag are checked. capture-branches-4state
       runs the cases in the project simulator in four states.
     - a fault on each of the four branches
   * - auto-pairs
     - drift_track in automatic mode at +100, -100 and +20 ppm. No pair within two
       cycles of L may be passed over between an automatic capture's start and
       its first recorded pair.
     - automatic captures that pass over their first such pair
   * - read-lag-bad
     - drift_track at -100 ppm on this RTL must pass, and on each bad input it must
       fail on the lag error that a recorded pair reads or on STATUS.LAG.
     - the lag error formed against L + 1, and STATUS.LAG moved by the first
       realignment
   * - relock-counts
     - A lock after a slip that left RUN_LATE at 8, with the next pop in the cycle
       after the lock pop, in the capture unit's testbench. Pairing must stay
       locked without a realignment.
     - the same case on release 2.0's capture unit (``relock-counts-bad``), where
       that pop still reads the count of 8 and slips
   * - relock-ports
     - The same relock at the top level, at 7.519 ns and 5.639 ns. A phase jump
       of +3 cycles brings RUN_LATE to 8 during a recording capture, six fb_clk
       edges are left out so that the capture ends SLIP, and the next fb_clk
       period is 3 cycles short, so that a pop follows the lock pop in the next
       cycle. STATUS must show pairing locked, without SLIP_SEEN or a
       realignment, for 24 cycles after the lock.
     - release 2.0's RTL (``relock-ports-bad``), on which that pop slips and
       STATUS shows SLIP_SEEN
   * - workload-rate-bad
     - The workload run at 5.639 ns with fb_clk held at the 133 MHz grade's
       30.075 ns, which brings 0.75 samples a slot. It must fail, with a capture
       ended by a SLIP reply.
     - it is the bad input of the workload run; with fb_clk at the grade's own
       22.556 ns (``WORKLOAD_RATE_BAD_NS``) the check fails

The pairing state's default cannot be reached from the ports. OFF is only entered
in a cycle with SELECT at 0, so in the next cycle a set SELECT is a selection event,
which empties the queue before the state is read, and the fourth code is never
assigned. The capture unit testbench therefore forces each of the two states for
one edge and expects WAIT and a new lock with the same L.

The stale run count of release 2.0 is reached from the ports only through a phase
jump of fb_clk. With fb_clk within its period and uncertainty (at least 3.88 clk
periods), two steps of the FIFO's write pointer reach the read side at least two
cycles apart, so no pop follows another in the next cycle. Pops wait only while a
feedback reset is seen, and the write side is then held in reset and writes again
only two fb_clk edges after its release, so no backlog forms either. A period
shortened below about two clk periods, as the phase jumps of the relock and
realign runs give, puts a pop right after the lock pop, and relock-ports shows the
difference at the ports.

12 Speed grades
---------------

The block is built and laid out once, and the chip runs it at either of two speed
grades by the setting of its PLL. The 133 MHz grade serves 6 MHz channels. The
177.333 MHz grade serves 8 MHz channels, whose OFDM symbols run 8/6 faster, so the
modem's samples, four times oversampled, arrive at 44.333 Msps and still one every
four clk cycles. The routed layout is signed off at both grades, each with a sign-off
configuration of its own (jessheim_dpd at 133 MHz and jessheim_dpd_177 at 177.333 MHz).

12.1 Clocks
~~~~~~~~~~~

The clocks of each grade are given in the table below. The uncertainty is the setup
uncertainty, 3% of each period. The hold uncertainty is 50 ps at both grades.

======== ======================= =========== ======================= ===========
Clock    133 MHz grade           Uncertainty 177.333 MHz grade       Uncertainty
======== ======================= =========== ======================= ===========
clk      7.519 ns (133 MHz)      0.226 ns    5.639 ns (177.333 MHz)  0.169 ns
fb_clk   30.075 ns (33.25 MHz)   0.903 ns    22.556 ns (44.333 MHz)  0.677 ns
Shift    40 ns (25 MHz), both    1.2 ns      40 ns (25 MHz), both    1.2 ns
======== ======================= =========== ======================= ===========

fb_clk runs at a quarter of clk at both grades. The feedback FIFO, the levels of the
reference queue, the calibrated lag and the drift and realignment rules of section
4.2 therefore see the same cycle counts at either grade.

12.2 Function at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing inside the block is counted in time. The slot, the delay line, the captures,
the drift rules and every STATUS field count cycles or samples, so the block behaves
at its ports cycle by cycle alike at both grades. The testbench is the same at both
grades and runs with the periods of the grade under test. The items of the table
below are identical at both grades and to release 1.2.

=============================== =====================================================
Item                            Fixed as
=============================== =====================================================
Latency                         24 cycles from sampling edge to dac load (section 2.2)
Slot schedule                   four cycles a slot, tx_strobe and dacN_valid from the
                                slot counter (section 2.1)
STATUS timing                   every reply, status field and count in the same cycle
                                (sections 4.3 to 4.6)
LUT port A read edges           counted from the slot counter (section 2.3)
LUT port B read and write edges counted from the training start or the host command
                                (sections 2.3 and 3.5)
Training                        256 pairs within 1,040 cycles
=============================== =====================================================

The LUT access edges are part of the function at the ports. A port A read at the edge
of a port B write of the same entry returns the new word (section 2.3), so a write
that moves by one edge changes the gain that the actuator uses, and with it the DAC
samples and the cycle in which STATUS shows the training done. An added stage must
take room that the schedule already has. The actuator pads its pipeline to edge
E + 24, the envelope's bin reaches the actuator and the capture unit within the slot,
and the training has about six cycles to spare against 1,040. The two complex
products in series of the adaptation engine close inside their present stages with a
faster multiplier structure, or the capture buffer read starts earlier by the stages
added, so that the first LUT write keeps its edge. A late envelope bin must not move
the actuator's read edges either. The LUT access trace test (``make lut-trace``)
compared the edge, LUT, address and data of every LUT access of release 2.0 with
those of release 1.2 when release 2.0 was signed off, and it compares release 2.1
with release 2.0 (section 11). Release 2.1 keeps every item of the table above except
one reply, a CAPTURE_READ refused while automatic mode runs (interface document,
section 10).

12.3 Timing budget at 177.333 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The time that one stage can use at the slow corner of the 177.333 MHz grade is
derived in the table below, in the same steps as in section 7.

================================================= ==========
Item                                              Time (ns)
================================================= ==========
clk period                                        5.639
less 5% derate                                    5.357
less setup uncertainty (3%)                       5.188
less register overhead (estimate)                 4.588
================================================= ==========

About 4.6 ns is usable, and logic is planned at 4.0 ns a stage. A multiplier
therefore takes a third stage or a faster structure, and the CORDIC does at most two
iterations a stage. The port paths are shortened so that no fanout tree lies between
a port and its registers, which can mean a port register for each load.

The chip's side of each interface keeps its time in nanoseconds at both grades,
because its wires and converters do not get faster. Modem inputs and status outputs
keep 3.0 ns, the DAC outputs 4.1 ns and the feedback inputs 13.5 ns on fb_clk
(section 5), and the block's side gets the rest of the shorter period. The port and
SRAM budgets at 177.333 MHz are derived in the table below.

====================================================== ===================================== ========
Path (slow corner)                                     Derivation                            Budget
====================================================== ===================================== ========
Modem input to first register                          5.639 - 3.0 - 0.169                   2.47 ns
Register to modem output                               5.639 - 3.0 - 0.169                   2.47 ns
Register to DAC output                                 5.639 - 4.1 - 0.169                   1.37 ns
Feedback input to first register                       22.556 - 13.5 - 0.677                 8.38 ns
Scan input to first register, shift                    40.0 - 10.0 - 1.2                     28.8 ns
Register to scan output, shift                         40.0 - 10.0 - 1.2                     28.8 ns
SRAM read to register (wire, select and setup)         5.639 + 1.0 - 5.39 x 1.05 - 0.169     0.81 ns
Register to SRAM (clock to output, wire and setup)     5.639 x 0.95 - 0.169 - 1.0            4.19 ns
====================================================== ===================================== ========

The sts_ready path of section 7, one gate to the load enable of the status output
registers, must fit the 2.47 ns input budget.

The macros' read at slow takes 5.25 to 5.39 ns at the slews and loads of the block,
and 5.66 ns with the 5% derate. That leaves 0.81 ns for the wire, the port A
collision select and setup, so the read registers stay at the macro pins, and the
collision select is a single multiplexer level whose select is registered a cycle
ahead. The SRAM clock lead of section 7 is held at about 1.0 ns at slow after
derates, with the OCV of both the SRAM branch and the register tree counted, and at
least 0.4 ns at fast. A smaller lead takes from the read budget, and a larger one
from the register-to-SRAM budget, in which the SRAM's setup takes up to 0.85 ns on
WEN and MEN.

12.4 SRAM cycle time assumption
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port B of each LUT, and the single-port macros during a training, take an access on
consecutive clk edges, 5.639 ns apart at the 177.333 MHz grade. That is 0.25 ns more
than the slowest nominal clock-to-output of the macros at slow (5.39 ns at the slews
and loads of the block) and less than its derated value (5.66 ns). The kit gives the
macros a one-cycle access and no minimum cycle time, and their Liberty gives only a
minimum pulse width of 0.4 ns, so no sign-off check sees the cycle time.

The 177.333 MHz grade therefore assumes that each SRAM macro completes an access
and accepts the next on consecutive edges 5.639 ns apart at the slow corner. The
assumption is not checked (section 13), and the integration notes state it to the
chip.

12.5 Clock latency
~~~~~~~~~~~~~~~~~~

One silicon runs both grades, and the chip's tree and the modem stay balanced to the
insertion delay of release 1.0 at either. The clock tree is built again for the new
period and must meet the targets of the table below at slow, which ``make
clock-latency`` reports against run r06.

========================================== ======================================
Quantity at slow                           Target
========================================== ======================================
Mean register latency of clk               within 0.1 ns of 2.224 ns (run r06)
Mean register latency of fb_clk            within 0.1 ns of 0.857 ns (run r06)
Mean latency of the clk port registers     within 0.1 ns of 2.243 ns (run r06)
Mean latency of the fb_clk port registers  within 0.1 ns of 0.857 ns (run r06)
Register arrival spread of clk             0.22 ns or less
========================================== ======================================

The spread returns to that of release 1.1, because the gates added by the release
1.2 ECO put their flops up to 0.33 ns after the clk mean (Jessheim-DPD integration
notes, section 4.1).

12.6 Power, IR drop and area
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, so the power bar applies at the 133 MHz grade.
There the workload power of the layout must stay below release 1.0's 85.4 mW (run
r06). At 177.333 MHz the power and its clock network part are reported without a
bar. The static IR drop is measured at the workload's activity at 177.333 MHz and
must stay within 3% on each rail at the chip's feed points (section 9). Release 1.2
drops 0.084% on VDD and 0.091% on VSS there, so about a third more current leaves
ample room in the frozen grid.

The cell area may grow by the added stages within the outline frozen at RTL freeze
(section 1.3). Hold buffers must stay under 8% of the cell area (section 10), and
every new register follows the register-group gating rule of section 5.6.

12.7 Stages added
~~~~~~~~~~~~~~~~~

The stages that the 177.333 MHz grade adds or restructures are listed in the table
below, with the pipeline room that each uses.

=================== ========================================= ==========================
Unit                Stage added or restructured               Room used
=================== ========================================= ==========================
u_actuator          gain select, partial products (16x7 and   two of its three pad
                    16x8), their sum and the complex terms,   cycles; the output
                    four stages where there were two          register loads at E + 23
u_envelope          at most two CORDIC iterations a stage,    none, the bin still comes
                    iteration 0 taken from the absolute       six cycles after the
                    values                                    input strobe
u_window            ramp coefficient held in one copy for I   none
                    and one for Q
u_adaptation        radix-4 products with the operands        the capture buffer read
                    recoded a stage ahead, and a step sum     starts one cycle earlier,
                    stage between the products and the shift  in the cycle of the
                                                              training start
u_update_even/odd   the forwarded sum formed in the fetch     none, the loop keeps its
                    cycle, and one saturating add with a      four cycles
                    carry-select upper byte on the SRAM word
u_config            the LUT read word enters the reply        none
                    through one AND-OR level with a
                    registered select
=================== ========================================= ==========================

Every port A read edge, every port B read and write edge and every reply keep the
cycles of release 1.2, which make lut-trace compared access by access with that
release's RTL over the testbench's runs when release 2.0 was signed off.

13 Limitations
--------------

Pairing is realigned to each chain's calibrated lag for offsets between fb_clk and a
quarter of clk up to 100 ppm (section 4.2.4). Software measures the delay D again only
after a core reset or a change of the analog loop. Larger offsets are outside the
design range: captures can then end with DRIFT, and automatic mode retries them.

The block has about twice the cells of the first plan's estimate, and the planned
size is the trial synthesis figure (section 1). The outline is the one fixed at RTL
freeze (section 1.3).

Groups of one to three flops that share a load condition keep their hold
multiplexer (194 flops in release 1.1), and so do the port registers and the other
registers that section 5.6 names. The fb_clk tree is built by the layout flow and
not by the tree builder, so that the entry gates of the FIFO keep release 1.0's
latency.

The 177.333 MHz grade assumes that the SRAM macros take an access on consecutive
edges 5.639 ns apart at the slow corner (section 12.4). The kit gives no minimum
cycle time, so no sign-off check covers this margin of 0.25 ns. The reference model
and the testbench count cycles only. They check the same function at both grades,
and the timing of either grade rests on sign-off alone.

Release 2.0 has two defects of the specified function, which its tests list as
misses. A CAPTURE_READ accepted in automatic mode can reply OK with a wrong word
(``make host-reads-auto``), and a pop in the cycle after a lock pop can read a run
count from before the lock (``make relock-counts``). Release 2.1 fixes both (sections
4.2.2 and 4.6). The stale run count of release 2.0 can be reached from the ports
after a phase jump of fb_clk only (section 11).

14 Spare cells
--------------

Release 3.0 places spare cells among the logic, so that a later change of the function
can be made in the metal layers alone. The spares stand in two kinds of group. A gate
group holds the common small gates and lies within 100 um of every standard cell. A
full cluster holds the rarer gates, a clock gate and two scan flops, lies within 200 um
of every standard cell and stands beside a gate group. Every spare is a fixed cell with
its inputs tied and its outputs open. The figures of the layout in this section are of
run r20e.

14.1 Spare set
~~~~~~~~~~~~~~

The cells of each group are given in the table below, with the ties of their inputs
(section 14.2). Each group holds 12 cells, nine spares and three ties.

============ ============ ================= ====== ========================================
Role         Group        Cell              Count  Inputs
============ ============ ================= ====== ========================================
inv          gate group   sg13g2_inv_2      2      tied low
nand2        gate group   sg13g2_nand2_1    2      tied low
nor2         gate group   sg13g2_nor2_1     2      tied low
a21oi        gate group   sg13g2_a21oi_1    1      tied low
o21ai        gate group   sg13g2_o21ai_1    1      tied low
buf          gate group   sg13g2_buf_2      1      tied low
tie_low      gate group   sg13g2_tielo      3      none
and2         full cluster sg13g2_and2_1     1      tied low
or2          full cluster sg13g2_or2_1      1      tied low
xor2         full cluster sg13g2_xor2_1     1      tied low
xnor2        full cluster sg13g2_xnor2_1    1      tied low
mux2         full cluster sg13g2_mux2_1     1      tied low
nor2b        full cluster sg13g2_nor2b_1    1      tied low
clock_gate   full cluster sg13g2_slgcp_1    1      GATE tied low, CLK on clk, SCE on
                                                   scan_en
flop         full cluster sg13g2_sdfrbp_1   2      D tied low, RESET_B tied high, CLK on
                                                   clk, SCE on scan_en, SCD in a clk chain
tie_low      full cluster sg13g2_tielo      2      none
tie_high     full cluster sg13g2_tiehi      1      none
============ ============ ================= ====== ========================================

The mix follows the changes that the block has needed. The patch of release 2.1 added
45 gates, nearly all NAND, NOR, OAI and AOI gates of two or three inputs and
inverters, which are the types of the gate group. Release 1.2 added registers in
groups of four or more behind new clock gates, as the gating rule of section 5.6
requires. Each full cluster therefore holds a clock gate beside its flops, so that a
register group added by a metal fix gets a gate of its own rather than hold
multiplexers. The inverter and the buffer are the _2 sizes, because sg13g2_inv_1 and
sg13g2_buf_1 are not approved (section 10).

14.2 Ties and connections
~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate is tied low on a tie-low net of its own group, and every
output is left open. A tie net carries at most eight loads, because the Liberty fanout
limit of 8 holds on tie nets as on any other net. The 17 inputs of a gate group
therefore take three tie-low cells. A full cluster ties 16 pins low (the 13 gate
inputs, the clock gate's GATE and the two flops' D) on two tie-lows, and the two
flops' RESET_B on one tie-high.

The clock gate and the flops are connected as ordinary registers, as given in the
table below.

========= ============================= =============================
Pin       Clock gate (sg13g2_slgcp_1)   Flop (sg13g2_sdfrbp_1)
========= ============================= =============================
CLK       clk, ahead of the clock tree  clk, ahead of the clock tree
GATE      tie-low                       none
D         none                          tie-low
RESET_B   none                          tie-high
SCE       scan_en                       scan_en
SCD, Q    none                          in a clk scan chain
GCLK      open                          none
Q_N       none                          open
========= ============================= =============================

The clock tree balances the clock gates and the flops as other sinks of clk, and scan
stitching takes the flops into the clk chains by location, which stay 16 (section
5.5). A spare flop loads 0 at every clk edge in functional mode and shifts with its
chain in shift mode.

14.3 Clock of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first plan clocked the two flops of a cluster through the cluster's clock gate,
with its GATE tied low. Timing sees no clock through a gate whose enable is tied low,
so the flops behind it had no clock. In the trial run r19a check_setup counted 182
unclocked register pins, all of them clock pins of spare flops, both with scan_en free
and with scan_en at 0. Sign-off's constrained check then failed at 177.333 MHz on 134
unconstrained endpoints in functional mode and 128 in shift mode, the scan data pins
of the flops that follow spare flops in their chains, and on scan_in[3] without an
input delay.

The spare flops therefore take clk directly, and the clock gate's output stays open
for a change that needs it. The trial run r19b, with this change and otherwise the
flow of run r19a, passed sign-off's structure, electrical, slack, clocks (16 of 16
items) and constrained (19 of 19 items) checks at 177.333 MHz, and its equiv, gatesim
and rtl checks at 133 MHz. The other checks of sign-off were not run in the trials,
and the coverage of the channel mouths (section 14.5) came after run r19b. The clock
pins of the spare flops now toggle in every cycle, and the clock power that this costs
is given in the record of run r19.

14.4 Reach
~~~~~~~~~~

The reach of a spare type is the Manhattan distance, centre to centre, within which
every standard cell of the layout must find a spare of that type. Fill, decap and
antenna cells and the spares themselves are not counted, and ties have no reach. The
reach is 100 um for the types of the gate group and 200 um for those of the full
cluster.

A spare used by a fix adds two wire legs to its path, from the driving net to the
spare and from the spare to the load. The delay of a leg at the slow corner is derived
in the table below from the kit's slow Liberty and the flow's values of Metal2 and
Metal3, for an sg13g2_nand2_1 that drives one 3 fF input pin at an input slew of
0.174 ns, at the worse edge.

============================================== =================
Quantity at slow                               Value
============================================== =================
Wire resistance, mean of Metal2 and Metal3     2.039 ohm/um
Wire capacitance, mean of Metal2 and Metal3    0.1760 fF/um
Driver delay per load capacitance              7.913 ns/pF
Driver output slew per load capacitance        8.134 ns/pF
Next gate's delay per input slew               0.233 ns/ns
Leg delay, linear term                         1.725 ps/um
Leg delay, the wire's own RC                   0.000179 ps/um2
============================================== =================

The linear term is the wire's capacitance times the sum of the driver's delay slope
and its slew slope, the latter weighted by the next gate's delay per input slew. The
cost of a spare at a distance d from the path, two legs of d, is given in the table
below.

========== ======================================= ========= =========
Distance   Meaning                                 One leg   Two legs
========== ======================================= ========= =========
50.0 um    mean distance to a gate group, r20e     0.087 ns  0.173 ns
93.1 um    mean distance to a full cluster, r20e   0.162 ns  0.324 ns
100.0 um   reach of the gate group's types         0.174 ns  0.349 ns
200.0 um   reach of the full cluster's types       0.352 ns  0.704 ns
========== ======================================= ========= =========

Logic is planned at 4.0 ns of the 4.6 ns that a stage can use at slow (section 12.3).
A spare of a gate group at its full reach costs 0.349 ns and fits in the 0.6 ns
between the two, which sets the reach of the common types at 100 um. The types of the
full cluster are needed far less often, and their reach of 200 um keeps a cluster
spare at the mean distance (0.330 ns) within the same room. A fix that takes one at
the full reach (0.704 ns) needs that much slack on its path.

14.5 Placement
~~~~~~~~~~~~~~

The spare stage plans on a square grid in u = x + y and v = x - y, on which each tile
is a diamond, the shape of a Manhattan reach about its centre. The check measures the
reach to each spare cell, and the stage places a group by its centre, so a group is
planned to its checked reach less 5 um for legalization and less half its width and
height. The planned reach and the grid are derived in the table below.

======================================= ================== ==================
Item                                    Gate group         Full cluster
======================================= ================== ==================
Cells in rows of at most 20 um          2 rows, 18.72 um   5 rows, 19.68 um
Checked reach                           100.0 um           200.0 um
Margin for legalization                 5.0 um             5.0 um
Half of width plus height               13.1 um            19.3 um
Planned reach                           81.9 um            175.7 um
Grid step in u and in v                 155.5 um           311.1 um
======================================= ================== ==================

The step of the gate grid is 0.95 of the width of a planned diamond (2 x 81.9 um), so
neighbouring tiles overlap and a group legalized a little off its point still covers
its tile. Only a tile that holds at least 5 % of the mean count of logic cells per
tile gets a group, at its centre, so the tiles over the macros get none. Full clusters
take every other point of the gate grid, at twice its step, and each one goes beside
the gate group nearest its point.

A coverage pass then adds groups until every logic cell and every sample point lies
within the planned reach. The sample points, every 10 um along every fourth row,
stand for the cells that repair, the scan enable tree and the clock tree add after
the stage. The pass takes the point left with the lowest x + y and puts a group on the
point near it that covers most of the points left. The soft blockages at the channel
mouths (section 8) keep groups out, and a group goes into a mouth only where the
reach cannot come from outside it. A cluster in a mouth with no gate group within
20 um gets a gate group of its own beside it. The stage ended with 6 points beyond the
planned reach, and the check of the routed layout finds every logic cell within the
reach (section 14.6).

14.6 Figures of the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares of the layout of run r20e are given in the table below, from the spare
stage's report and from the reach check of the routed layout.

=============================================== =======================================
Quantity                                        Value
=============================================== =======================================
Gate groups                                     285 (236 on the grid, 45 for coverage,
                                                4 beside clusters in channel mouths)
Full clusters                                   84 (67 on the grid, 17 for coverage)
Groups in channel mouths                        18
Spare cells                                     4,428 (3,420 in gate groups, 1,008 in
                                                full clusters)
Spare cell area                                 48,624.1 um2
Share of the standard-cell area                 3.95 % of 1,230,845.4 um2
Utilization without spares                      58.54 %
Utilization with spares                         60.08 %
Mean distance of a logic cell to a gate group   50.0 um
Mean distance of a logic cell to a full cluster 93.1 um
Farthest cluster from its gate group            20.1 um
Logic cells measured for reach                  64,339
=============================================== =======================================

The worst distance from a logic cell to the nearest spare of each type on the routed
layout is given in the table below. No cell lies beyond the reach.

============ ========== ==========
Type         Reach      Worst
============ ========== ==========
inv          100.0 um   90.2 um
nand2        100.0 um   86.4 um
nor2         100.0 um   84.3 um
a21oi        100.0 um   88.4 um
o21ai        100.0 um   90.8 um
buf          100.0 um   93.2 um
and2         200.0 um   172.3 um
or2          200.0 um   171.5 um
xor2         200.0 um   170.8 um
xnor2        200.0 um   171.2 um
mux2         200.0 um   174.1 um
nor2b        200.0 um   175.8 um
clock_gate   200.0 um   170.3 um
flop         200.0 um   171.2 um
============ ========== ==========

The plan estimated about 225 gate groups and 64 full clusters, near 3,000 spare cells,
about 3 % of the area and about one point of utilization. The layout has 285 gate
groups and 84 clusters, 4,428 cells, 3.95 % of the standard-cell area and 1.5 points.
Three causes add to the estimate. The fanout limit of 8 takes three tie cells in every
group, a quarter of its cells. The margins for legalization and for the group's size
cut the planned reach of a gate group to 81.9 um, and with it the area of a tile to
two thirds of what a reach of 100 um would give. The coverage pass adds 45 gate groups
and 17 clusters for the cells near the edge of the core and in the channel mouths,
which the tiles of the grid leave beyond reach.

14.7 Names and flow stage
~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare cell and tie net carries the prefix ``spare_``, and nothing else in the
layout does. A gate group is named ``spare_gNNN_`` and a full cluster ``spare_cNN_``,
with a zero-padded index, and a cell adds its role and its index within the group.
``spare_g012_nand2_1`` is the second NAND2 of gate group 12. A tie net takes the
group's prefix and the tie kind (``spare_g012_low_0``, ``spare_c07_high_0``).

The spare stage runs after global placement and before scan stitching, detailed
placement, repair and the clock tree. Its groups are fixed on legal sites, so every
later step places, repairs and routes around them, and the scan enable tree, the scan
chains and the clock tree take the spares in with the other cells.
