Jessheim-DPD design review
==========================

Each row below is a fault shown in the plan of the design by a concrete failing case,
with its severity, the change that answers it and the test or run that covers it. DR-1
to DR-11 were found in the first plan, before design work, SR-1 to SR-4 in the
revised plan, VR-1 when the testbench was extended to catch mutants after RTL
freeze, R-1 to R-6 in the review of the signed-off design, and GR-1 to GR-5 in the
review of the register-group clock gating plan for release 1.1, DE-1 to DE-8 in
the review of the plan for realigned pairing and its ECO in release 1.2, DS-1 to
DS-5 in the review of the speed grade plan for release 2.0 (section 4), where DS-6
was added when the grade was first judged, EC-1 and EC-2 in the review of the
plan for the functional ECO of release 2.1 (section 5), and SP-1 to SP-4 in the
review of the plan for the spare cells of release 3.0 (section 6). The run names
are those of the testbench, listed in the specification, section 11.

1 Findings
----------

The findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With sts_ready registered at its pin, the block learns a cycle late that a
       word was taken. With two words queued and sts_ready high on two edges, the
       first word is taken twice, or a word is lost if the block runs ahead.
     - serious
     - sts_ready drives the load enable of the status output registers directly.
       The skid buffer's cfg_ready decision counts the word taken in the same cycle.
     - packets
   * - DR-2
     - Pairing that starts at the first reference push pairs a feedback sample that
       resolves a cycle late with reference 0. The next pop finds the queue empty and
       slips. At a steady phase every capture slips, and a capture that does not can
       pair one sample away from the capture that set D.
     - serious
     - Pairing runs continuously while a chain is selected. The first pop waits for
       two queued references, and a slip is a pop with no reference or a push into
       a full queue.
     - capture_phase
   * - DR-3
     - A core reset in the middle of a reply with data words makes the modem take the
       next header as the missing data word, so all later replies are misframed, and
       replies owed for earlier commands never come.
     - serious
     - Each reply is a header and its data words with sts_last on the last word. The
       first reply after each core reset is a reset notice that voids open tags.
     - resets
   * - DR-4
     - A delay line stepped only by samples still holds the previous burst's tail
       after an idle gap, or unwritten SRAM after reset. The first pairs of a capture
       then match old references with feedback of idle output, without an error. At
       D = 0 the order of write and read in a slot was not fixed.
     - serious
     - A free-running slot common to both chains, shown as tx_strobe. The delay line
       steps in each slot, writes zero with a no-sample flag in idle slots, and
       writes before it reads. A flagged reference ends a capture with FLAGGED.
     - capture_idle, capture_phase (D = 0 and D = 255)
   * - DR-5
     - With W = 16 the last suffix of a burst is not ramped down, so the DAC holds a
       DC step, and the next burst's first 16 outputs replay the old tail. A symbol
       shorter than Ncp + W leaves a stale suffix.
     - serious
     - The first idle slot after a sample starts a zero symbol, which ramps the
       suffix down and clears it. A burst ramps up from zero, suffix entries not
       written in the current symbol read as zero, and Ncp is at least W.
     - window_edges, datapath
   * - DR-6
     - With the FIFO read side under the capture unit's activity gate, the eight
       entries fill in 240 ns between captures, and the next capture starts on stale
       samples and slips or lags by eight samples. fb_rst_n clears the read pointer
       while the pop stage, not in reset, samples it.
     - serious
     - The read side, pop stage and pairing stage run on the ungated clock, and a
       full FIFO during a capture is an error. The reset part is answered by SR-1.
     - capture_idle, resets, sign-off crossings check
   * - DR-7
     - An SRAM clock 0.4 to 0.6 ns early faces an input hold of about 1.0 ns at slow
       (1.38 ns on the address at the edge of the table) and 0.4 to 0.64 ns at fast.
       With the north LUTs 1.3 mm from the clock pin and 5% OCV, about 0.26 ns of
       the advance remains, so about 0.5 ns a bit is fixed by some 1,800 hold
       buffers, about 3% of the cell area and over a third of the 8% limit.
     - serious
     - The SRAM clock branch leaves the root ahead of all clock gates and is aimed
       1.0 ns early at slow after derates (at least 0.4 ns at fast). The hold
       figures were corrected, and each SRAM input comes from a register.
     - clock tree report at both corners, hold-buffer share against 8%, sign-off
       hold at slow and fast
   * - DR-8
     - The DAC registers, 1.9 mm from the clock pin behind two gates, use up to
       3.1 ns of the 3.19 ns output budget. The stage time was given as 6.4 ns where
       the derate leaves 6.3 ns.
     - minor
     - Port registers sit on an ungated branch near the mean clock arrival, and the
       stage time is 6.3 ns.
     - sign-off port budgets and port-register skew at both corners
   * - DR-9
     - SRAM data-out pins allow 64 fF. A LUT's B_DOUT[0] at its west end driving an
       update unit 1.1 mm east, and capture buffer outputs 0.9 mm from the
       adaptation engine, exceed it and the range of the read table.
     - minor
     - The data-out registers lie along each SRAM's pin edge within 250 um, and each
       lut_update_unit sits under its own LUT.
     - sign-off electrical check, layout check of the SRAM output registers,
       placement picture
   * - DR-10
     - The fast corner pairs cells at -40 C with SRAM models at -55 C.
     - minor
     - No design change, since the kit offers no other fast SRAM model. The documents
       name the pairing and mark the fast SRAM figures as from the -55 C model.
     - specification, section 6
   * - DR-11
     - Binning by a shift alone leaves the CORDIC gain of 1.647 in the magnitude. For
       a peak of 6,000 a shift of 7 leaves 40% of the bins unused, and a shift of 6
       crowds the top 18% of the amplitude into bin 127.
     - minor
     - An 8-bit scale multiply that absorbs the CORDIC gain comes before the shift.
     - datapath, window_edges (three SCALE and SHIFT settings)
   * - SR-1
     - fb_rst_n alone clears the clk-domain pop and pairing registers asynchronously
       while running core logic reads them. A release near a clk edge leaves them
       metastable.
     - serious
     - fb_rst_n is synchronized into clk. While the synchronized copy is 1, the
       clk-side FIFO read logic and the pairing clear synchronously, and a running
       capture ends with FB_RESET.
     - resets, sign-off crossings check
   * - SR-2
     - Pairing by order loses a whole sample of alignment under a small frequency
       offset between fb_clk and the slot, because the queue level moves by one
       within its range and no slip occurs. Captures then pair one sample off
       without an error.
     - serious
     - Fixed in part. Each push carries a timestamp, and a pair whose age has moved
       by three or more cycles since pairing is a drift, which ends a capture with
       DRIFT or sets DRIFT_SEEN between captures, so that the next capture ends at
       once. Automatic realignment is not built and stays open, and software
       measures D again.
     - drift
   * - SR-3
     - Two untrained captures leave both buffers FULL, and a third capture finds no
       buffer and hangs.
     - serious
     - A capture reclaims a FULL buffer unless it is TRAINING, and an error or abort
       frees its buffer.
     - buffers
   * - SR-4
     - A host LUT write during a training is acknowledged and then overwritten by a
       pending update of the same entry, so the LUT no longer holds the value that
       software wrote.
     - serious
     - Host LUT access and FILL for the chain reply BUSY from the TRAIN packet to the
       last LUT write, without touching port B or holding back later packets.
     - lut_access
   * - VR-1
     - In automatic mode, a FILL of the selected chain sent while its capture runs is
       accepted. The training starts as soon as the capture completes, while the fill
       still writes port B, so fill and updates write the same LUT and the update
       unit's assertion fires.
     - serious
     - An automatic training waits until a FILL of its chain has replied, and the
       chain answers BUSY to host LUT access and FILL from the end of its automatic
       capture until its training ends (specification, section 4.6).
     - training
   * - R-1
     - The record check of sign-off has never compared a run with the recorded
       figures, and the outline goal of the limits (die area at most 3,242,400 um2)
       has never been judged, so a drift of the layout would go unseen.
     - moderate
     - A full sign-off of a clean checkout without recording, so that the record
       check compares every main figure with the run that was recorded, and the
       goals check judges the outline.
     - run r06
   * - R-2
     - Two mutants survive on reasoning alone: the adaptation engine's history0
       without reset, and the window's prev_q loaded on every take.
     - minor
     - Each mutated module was run against the original from reset in the
       equivalence checker, for 1,200 s each. Neither run gave an answer, so both
       stay listed as survivors with the reasoning that holds them unobservable
       (tools README, section 7). No bench run can catch a mutant that does not
       reach the ports.
     - ``make prove-mutants`` (no answer), ``make prove-mutants-bad`` (caught
       mutant refused)
   * - R-3
     - The block has about twice the 32,000 cells of the first plan, and the
       specification still gave that plan as the size.
     - minor
     - The planned size is the trial synthesis, 63,314 cells, with the per-unit
       counts and their causes (specification, section 1). TAPS stays at 4,
       since a tap moves about 300 cells, and no unit is cut or padded.
     - run r01, size check of run r06
   * - R-4
     - The block has four clock gates, and registers that load once a slot run on
       the free clock behind a hold multiplexer, so the clock power is higher than
       fine-grained gating would give.
     - minor
     - The share behind gates (60.8 % of flops) and the clock network power
       (17.8 of 85.4 mW) are given in the specification, section 5.6. Fine-grained
       gating is listed as open work, since the RTL is frozen.
     - ``make gating-share``, power check of run r06
   * - R-5
     - The timing models of the hand-off views cover func mode only, so chip
       integration cannot time the scan ports of the block in shift.
     - minor
     - Release 1.1 adds a shift-mode model at each corner, with scan_in setup and
       hold, scan_out clock to output and scan_en, and the views check reads
       their ports and arcs (integration notes, section 2).
     - ``make check-views``, ``make check-views-bad``
   * - R-6
     - The layout picture of the README is 2.1 MB, far above what a short README
       should carry.
     - minor
     - The picture is drawn smaller, a few hundred kB at most.
     - README
   * - GR-1
     - A copy of the one-hot slot phase built inside a chain runs behind the chain
       gate. When the chain is disabled the copy stops at some phase, and when it
       restarts out of step with the counter the phase groups load in the wrong
       cycles, so the window drops a sample and the DAC shows a wrong one. Restarts
       spaced a multiple of four cycles apart hide the fault.
     - serious
     - The one-hot phase is built once, on the free clock beside the slot counter,
       and loaded from the counter's next value. No copy sits behind a unit gate.
     - resets (each chain disabled and enabled again in every cycle of the
       slot, every DAC word checked), on the RTL, and the gate-level run of
       sign-off on the routed netlist
   * - GR-2
     - A second gate level and its subtree make the balanced clock latency later
       by a few hundred picoseconds at slow. The block's own port checks move with
       it, but the chip's tree and the modem are balanced to release 1.0's
       insertion delay, so the status and DAC outputs leave late and modem inputs
       lose hold margin at fast.
     - serious
     - The latency target stays at release 1.0's. The mean register latency of clk
       and fb_clk and the port registers' latency stay within 0.1 ns of run r06 at
       slow, and the second-level gates take the place of a buffer level low in
       the tree.
     - ``make clock-latency`` at slow, typical and fast against run r06, clock
       arcs of the Liberty views
   * - GR-3
     - The target that no group of four or more flops keeps a hold multiplexer
       cannot hold for the status output registers, the configuration skid entries
       and the DAC registers, which stay ungated.
     - minor
     - Port registers and the named exceptions of specification, section 5.6 are
       outside the target.
     - ``make gating-share``, groups by unit
   * - GR-4
     - The reply queue's read side loads when sts_valid is low or sts_ready is
       high. A gate on it would take its enable from a port in the same cycle,
       which no budget covers, and registering sts_ready shows a word twice or
       loses one (DR-1).
     - minor
     - A group whose load condition depends on an input port in the same cycle
       keeps its multiplexer.
     - packets (random sts_ready), sign-off port budgets
   * - GR-5
     - A plan that called for gates inferred by synthesis, and left out the
       capture read gate, would have gated the load-enabled port registers too.
     - minor
     - Synthesis infers no gates, and every gate is an instance of the RTL.
     - synthesis settings, ``make gating-share`` (no gate that the RTL does not
       name)
   * - DE-1
     - A chain locks at age 4 and D is found from a capture. At +20 ppm a later
       skip leaves its ages cycling 3 to 7. Software trains the other chain and
       selects the first again at a phase where the calibrated pairing reads 3:
       the lock takes the reference one slot older (age 7), which becomes age0,
       and captures then pass OK with every pair a sample away from the one D was
       found with. A slip or a feedback reset, which automatic mode retries at
       once, does the same.
     - serious
     - Each chain keeps a lag L from its first lock after a core reset, and the
       lag error is counted from L, never from the age at a lock. L spans the
       lock ages of 5 to 8 cycles, where the review gave 4 to 7, because a pop
       sees the queue before a push of the same cycle.
       The realignment rule returns any relock to L within eight pairs, and
       captures wait for it (specification, section 4.2).
     - relock (chain switch and back, slip and feedback reset just after a
       realignment), drift_track at +-20 and +-100 ppm
   * - DE-2
     - A capture that waits on a pair outside two cycles of the lag would end its
       wait only on a realignment, which needs eight pairs in a row at three
       cycles. With the offset turning and the lag settling at +2, or the edge
       where pairs read 2 and 3 alike, the capture waits for hundreds of pairs or
       for ever, with STATUS.CAPTURE at 1, no error, and training stopped.
     - serious
     - A waiting capture tests every pair and records from the first within two
       cycles of L. A waiting capture does not hold back a realignment.
     - drift_lock, drift_settle
   * - DE-3
     - In release 1.1 age0 sits behind its own gate whose enable is lock or drift.
       If only that enable changed, an ECO that copies the cones of registers
       whose next-state logic changed would miss it, as it would the enables of
       new gates, and the patched block would still reload age0 on a drift.
     - serious
     - The ECO's endpoints are register D pins, reset pins and every clock gate
       enable, matched by name, and an endpoint is patched when its cone is not
       equivalent to the start database's. age0 and its gate are retired, and L
       takes their place.
     - ``make eco-patch`` (patched netlist proved equal to the new synthesis),
       sign-off equiv and gatesim on the patched layout
   * - DE-4
     - New flops hung on the nearest clock leaf with room could land behind the
       adaptation gate (closed outside training, so a counter never counts) or on
       a capture buffer's SRAM leaf (1.0 ns early at slow, costing hold buffers,
       setup and SRAM lead). A gate hung below a leaf adds a tree level.
     - serious
     - A new register takes its clock from the net of an existing register of
       the same clock branch in the RTL, found by query, never from the SRAM
       branch or another gated net. A new group gate hangs on the input net of a
       leaf buffer in place of a buffer level, and drives at most eight sinks.
     - ECO timing report of the new flops' latency, ``make gating-share``,
       sign-off clocks and slack
   * - DE-5
     - With the feedback fast, eight pairs at -3 and one reference queued, the
       next pop is discarded as intended. A discard gives no pair, so the
       condition still holds and every later pop is discarded too, until the
       queue overflows and slips. Every realignment at a negative offset would
       become a slip and a relock.
     - serious
     - Both run counts clear at every realignment and at every lock.
     - drift_track at -20 and -100 ppm, drift
   * - DE-6
     - age0 taken from a single pair can be the uncommon reading of a
       synchronizer at its boundary. The window of three cycles then sits one
       cycle off, and recorded pairs can lie four cycles from the calibration.
     - minor
     - L is the age that most of the first eight pairs read.
     - drift_lock
   * - DE-7
     - Only the patch would be closed, yet new loads on clock leaves, register
       outputs, the scan enable and the reset nets retime paths of the start
       layout, and new cells need sites that only fill occupies.
     - minor
     - The whole database is timed again at every corner in both modes, hold is
       repaired wherever missed, and fill is removed only where new cells need
       its sites, each listed under the frozen check's exceptions.
     - sign-off slack at every corner in both modes, frozen figures of the
       run record
   * - DE-8
     - Matching run r10's figures does not show that the rebuilt start equals the
       released database. The retired DRIFT_SEEN flop still drives the next flop
       of its scan chain, so a sweep of cells that drive nothing keeps it and its
       cone.
     - minor
     - The start's DEF digest, recorded once from the release 1.1 build, is
       compared before every ECO run. A retired register is removed with its
       cone, and its scan chain is stitched around it.
     - ``make eco-start`` and ``eco-start-bad``, ``make check-scan`` on the
       patched netlist

The rows that rest on the clock tree report, the hold-buffer share or sign-off timing
at both corners (DR-7 and DR-8) are judged on the routed layout of run r05: the least
SRAM lead is 0.978 ns at slow and 0.450 ns at fast, and hold buffers take 0.49 % of
the cell area. The port budgets and port-register skew are judged by the sign-off
run of that layout.

2 Cases found sound
-------------------

These were worked through and held without change: the four-cycle LUT update loop with
forwarding and the add in one cycle, the port A and port B schedules and their
collision rule, the regressor and bin of each tap, the training time of about 1,036
cycles against 1,040, automatic mode settling at one training about every 1,040
cycles, one sample every four cycles in every unit, the macro and core areas at 56%
and 1.25:1, the rows of the drawn floorplan, the pin counts per edge, the input and
feedback port budgets, and static IR drop.

3 Changes since the review
--------------------------

The design as built differs from the reviewed plan in the points of the table below.
No review of these changes is recorded.

.. list-table::
   :header-rows: 1
   :widths: 20 26 30 24

   * - Item
     - Reviewed plan
     - As built
     - Effect
   * - Cell count
     - about 32,000 cells
     - 63,314 cells and 8,968 registers in trial synthesis (run r01), now the
       planned size
     - core of about 1,990 x 1,591 um in place of 1,680 x 1,340 um, at the same
       56% and 1.25:1
   * - Training time
     - about 1,036 cycles
     - about 1,033 to 1,034 cycles from the TRAIN transfer edge, the last write
       1,031 cycles after the engine starts
     - 6 to 7 cycles to spare against 1,040
   * - Pass 2 of a training
     - reads all 256 words
     - reads words 2 to 255 and reuses the regressors of words 0 and 1 from pass 1
     - 510 reads in place of 512
   * - Clock gating
     - chain and engine gates, and gates added by synthesis
     - the four gates of the RTL (two chains, the engine, the capture read
       registers), none added by synthesis
     - fewer gated registers than planned
   * - South pin gap
     - 271 um between the south LUTs
     - 92.96 um, 38 pins at a 1.92 um pitch
     - the pin stretch is narrower, and the east strip wider

4 Review of the speed grade
---------------------------

The plan of the 177.333 MHz grade for 8 MHz channels, signed off together with the
133 MHz grade on one layout, had a single independent review of its budgets and its
limits. The plan's budget table recomputed as written (stage 4.59 ns, modem and
status 2.47 ns, DAC 1.37 ns, feedback 8.38 ns, SRAM read 0.81 ns, register to SRAM
4.19 ns). The findings were checked against the plan and the kit's
data, and the plan was corrected as the table below gives.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DS-1
     - A third multiplier stage for each of the adaptation engine's two complex
       products (the gain times f(n), and the error times the conjugate of
       x(n-k)) moves every LUT write two edges later. A port A read of the same
       entry that fell on the old write edge returned the new gain and now
       returns the old one. With a step of 40 and x(n) = 4,000 the DAC sample
       is about 10 LSB off, some ten times in each training, and STATUS shows
       the training done two cycles later, so the locked testbench fails in
       automatic mode. An envelope bin that comes late and moves the
       actuator's read edges does the same.
     - serious
     - Every port A read edge, counted from the slot counter, and every port B
       read and write edge, counted from the training start or the host
       command, stays that of release 1.2. The adaptation products close in
       their present stages with a faster multiplier structure, or the capture
       buffer read starts earlier by the stages added (specification, section
       12.2).
     - testbench (locked at the time) in automatic mode with the chains transmitting, LUT
       write trace test against release 1.2 (``make lut-trace``)
   * - DS-2
     - The plan carried release 1.1's bar of workload power below 85.4 mW over
       to the 177.333 MHz grade. Dynamic power scales by 1.333, so release
       1.2's 59.3 mW alone becomes about 79 mW before any stage is added, and
       the bar fails or is quietly dropped. Release 1.1's target that the cell
       area does not grow fails at both grades once stages are added.
     - serious
     - The power bar applies at 133 MHz on the new layout. At 177.333 MHz the
       power and its clock network part are reported, and the IR limit binds.
       The cell area may grow within the frozen outline (specification,
       section 12.6).
     - sign-off power check of both configurations on the same layout
   * - DS-3
     - The clock tree built again for the new period could come out 0.3 ns
       later with the change only reported. One silicon runs both grades, so
       the status outputs, tx_strobe and the DAC outputs would leave 0.3 ns
       later at either grade and cut into the chip's 3.0 ns and 4.1 ns unless
       the chip rebalances its tree.
     - minor
     - The mean latency of clk, fb_clk and the port registers stays within
       0.1 ns of release 1.0 (run r06) at slow, as a target at both grades
       (specification, section 12.5).
     - ``make clock-latency`` against run r06
   * - DS-4
     - Port B of a LUT reads and writes on consecutive edges 5.639 ns apart,
       while the macro's clock-to-output at slow spans 5.25 to 5.57 ns over its
       table, up to 5.85 ns with the derate. The Liberty holds only a minimum
       pulse width of 0.4 ns and the kit's datasheet no minimum cycle time, so
       no sign-off check would see a cycle-time failure.
     - minor
     - No design change, since the kit gives no cycle time to design to. The
       specification (section 12.4) and the integration notes state the
       margin, 0.25 ns over the nominal 5.39 ns, as an assumption of the
       grade.
     - documentation, listed as unchecked in the release record
   * - DS-5
     - About a third more current flows in the frozen grid, and the plan gave
       no drop for release 1.2. The 3 % limit holds only if release 1.2 drops
       about 2.1 % or less.
     - minor
     - No grid change. Release 1.2 drops 0.084 % on VDD and 0.091 % on VSS at
       the chip's feed points (integration notes, section 3.3), and the drop
       is measured at the 177.333 MHz activity.
     - sign-off IR check of the 177.333 MHz configuration
   * - DS-6
     - Not from the review: seen when the grade was first judged, on the
       release 1.2 RTL (run r13), and left open through runs r14 to r16. The
       testbench's workload run set fb_clk to 30.075 ns, the 133 MHz grade's
       ADC period, at any clk period. At 5.639 ns that is 0.75 feedback
       samples a slot, so the reference queue runs dry and every capture ends
       SLIP, as the specification requires. Bench, gatesim, coverage, mutants
       and the throughput goals of the 177.333 MHz configuration then fail on a
       correct design, and the grade's power and IR drop came from another run.
     - serious
     - The testbench, not the design, was at fault. The workload run clocks
       fb_clk at four periods of the clk that the run is given, the ADC rate of
       the grade under test (22.556 ns at 177.333 MHz, 30.076 ns at 133 MHz),
       and nothing else in the testbench changes, so the 133 MHz runs check what
       they checked before (specification, section 11). The power and IR drop
       of the 177.333 MHz grade come from that workload run.
     - the 177.333 MHz configuration's bench, gatesim, coverage, mutants and
       goals on its own workload (run r17); ``make workload-rate-bad``, the
       workload at 5.639 ns with fb_clk at 30.075 ns, must end with a SLIP
       reply; the testbench's difference from release 2.0's first commit
       (40df221) in the run record

These were worked through and held without change: the 4:1 ratio of clk to fb_clk
at both grades, which leaves the FIFO, the queue levels, the calibrated lag, the
drift rules and the realignment counts as they are, synchronizer resolution of
about 4.8 ns, the sts_ready path at 1.3 to 1.6 ns against 2.47 ns, scan shift at
25 MHz, the SRAM read with a single multiplexer level and a scan flop (about 0.6 ns
of the 0.81 ns), and the register-to-SRAM path with OCV on both branches (about
4.14 ns). Hold, minimum pulse width, clock gate hold and transition limits do not
depend on the period, and setup, clock gate setup and IR drop are looser at
133 MHz.

5 Review of the functional ECO of release 2.1
---------------------------------------------

The plan of release 2.1, which fixes the capture buffer reads of automatic mode and
the run counts at a lock as a functional ECO on the routed release 2.0 database, had
a single independent review of its limits, errors and mode changes, worked against
the specification, the interface document and the RTL. The findings were checked
against the RTL and the run record of release 1.2's ECO, and the plan was corrected as
the table below gives.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - EC-1
     - Steady automatic mode, with buffer 1 training and buffer 0 FULL. In cycle
       d the engine frees buffer 1. In cycle d + 1 buffer 1 reads FREE, no
       capture runs and no training waits, so a CAPTURE_READ of buffer 1 is
       accepted while the next automatic capture starts into it in the same
       cycle. When the pop of cycle d + 1 lies within two cycles of L, the record
       write of cycle d + 2 takes the buffer port ahead of the host read, which
       never reaches the macro. The reply is OK with the read register's old
       word, normally entry 255 of the capture just trained, for about one read
       in four at that cycle. A rule that refuses only reads between an automatic
       capture's end and its training's start misses this cycle, and the plan
       placed the access four cycles after acceptance, where it is at the second
       edge.
     - serious
     - CAPTURE_READ of either buffer replies BUSY while automatic mode runs, from
       the cycle in which AUTO is accepted until ABORT has stopped its capture and
       training, and manual mode keeps its rules (interface document, sections 7
       and 8). With the narrower rule only this one cycle in about 1,035 was
       readable in steady automatic mode, so no usable read is lost. The access
       timing is corrected (specification, section 4.4).
     - automatic-mode read test (``make host-reads-auto``) at every offset from
       four cycles before to four after each kind of automatic capture and
       training start and after ABORT; the same test failing on release 2.0's
       RTL (``make host-reads-auto-bad``)
   * - EC-2
     - The copy of the capture unit on which the relock count test passed in
       release 2.0 ignores the counts in the cycle after a lock, by gating the
       skip and discard selects with the registered lock. Those selects drive
       the queue's shift and append index, so about 170 endpoints change
       function: 120 queue entry flops, the pair stage, the queue count, the
       slip event and four gate enables. Release 1.2's ECO on the same cones
       added 1,166 cells, rerouted 4.2 % of the nets and missed setup by 1.93 ns
       after repair at 133 MHz. At 5.639 ns that is about -1.4 ns with every
       start cell locked, so the planned small patch fails.
     - serious
     - Both run counts clear at the edge that ends the lock pop's cycle, because
       the run-count gate enable takes the lock and each count loads 0 on it. The
       skip and discard selects keep their function. The lock pop's cycle
       carries no counted pair, so the port function is the written rule, and the
       patch is the run-count registers and one enable (specification, section
       4.2.2).
     - relock count test (``make relock-counts``), failing on release 2.0's
       capture unit (``make relock-counts-bad``); the frozen figures of the ECO
       in the record of run r18; setup at 177.333 MHz after the ECO

These were worked through and held without change. A refusal between an automatic
capture's end and its training's start covers both failing cycles before an
automatic training start, including a training that starts in the cycle right after
its capture completes. A retry, SELECT set again, the end of a feedback reset and the
first capture after AUTO cannot record a pair in the cycle after their start. The
rule that every lock clears both counts holds across a relock after a slip, a
feedback reset, a SELECT change and a chain change. ABORT and a core reset give no
wrong word, and judging the ECO at 177.333 MHz binds the setup paths of the 133 MHz
grade, since every constraint scales with the period.

6 Review of the spare cells of release 3.0
------------------------------------------

Release 3.0 lays out the release 2.1 RTL, unchanged, again by the full flow at the
177.333 MHz constraints, with spare cells designed in, for sign-off at both grades.
The review of its plan found the faults of the table below, and the plan was
corrected as the table gives. The trial runs r19a and r19b tried the clocking of the
spare flops. The specification gives the spares' figures of the current layout.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 32 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SP-1
     - The plan gave each of 64 full clusters two spare flops with the clock pin
       tied low. No clock would reach those 128 register clock pins, so
       check_setup reports them, and their data, scan and reset pins become
       unconstrained endpoints. Sign-off's constrained check and the early run
       would fail, and so would the project's own checks that select flops by
       master: check-placed, check-layout (scan flops in no chain), clock-latency
       and gating-share.
     - serious
     - The spare flops and clock gates are ordinary registers. The cluster's gate
       hangs on clk ahead of the clock tree with GATE tied low and SCE on scan_en,
       and the flops are stitched into the clk chains with D tied low and RESET_B
       tied high. The plan clocked the flops through that gate, but timing sees no
       clock through a gate held off. In run r19a check_setup counted 182
       unclocked pins, all on spare flops, and the constrained check failed with
       134 unconstrained endpoints in functional mode and 128 in shift. The flops
       therefore take clk directly, the gate's GCLK stays open, and the clock power
       that this costs is given in the record of run r19 (specification, section
       14.3).
     - sign-off's constrained and clocks checks in both modes (run r19b: constrained
       19 of 19 items, clocks 16 of 16, at 177.333 MHz); the early run in CI;
       check-layout in CI, and check-final, check-scan, clock-latency and
       gating-share on the routed layout
   * - SP-2
     - The plan had no spare clock gate. A metal fix that adds a register group of
       four or more bits would need hold multiplexers, against the gating rule
       (specification, section 5.6).
     - minor
     - Every full cluster holds one sg13g2_slgcp_1 on clk, with GATE tied low and
       GCLK open, as the gate of a new register group.
     - gating-share on the routed layout; the spare table of the integration notes
       (section 15.1)
   * - SP-3
     - The reach of the spares was set without a derivation from timing, so a fix
       could find its spare too far away to close at 177.333 MHz.
     - minor
     - Gate groups of the common types stand on a grid of about 100 um and full
       clusters on about 200 um. The specification derives the reach from the
       kit's slow Liberty and the layer values, 1.725 ps per um of wire leg, so a
       spare at 100 um costs 0.349 ns at slow and one at 200 um 0.704 ns
       (specification, section 14.4).
     - reach check on the routed layout (``make check-spares``), which must fail
       on a copy without the spares of the densest 300 um square of logic (``make
       check-spares-bad``); the same two on the placed layout in CI
   * - SP-4
     - The plan required the abstract to equal release 2.1's byte for byte. A full
       layout routes the pins anew, and the LEF carries the antenna areas of each
       pin, so the requirement cannot hold.
     - minor
     - The outline, pins, shapes, layers and pin order equal release 2.1's, and the
       abstract differs only in its antenna figures, which the integration notes
       give (section 15.4).
     - the views check (``make check-views``); ``make abstract-compare`` against
       release 2.1 with the antenna statements set aside, which must refuse a copy
       with one pin moved by a track (``make abstract-compare-bad``)
