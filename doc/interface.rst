Jessheim-DPD interface
======================

Jessheim-DPD takes two streams of 14-bit I/Q samples from the modem, one sample a
chain every four clk cycles, and returns them windowed and predistorted to the two
DACs. The observation receiver's 12-bit samples arrive on their own clock. The modem
configures the block with 64-bit packets and reads 32-bit replies. This document
specifies everything seen at the ports, fully enough to verify the block from them.
The internal arithmetic is given in the Jessheim-DPD specification, section 3.

1 Ports
-------

The ports of ``jessheim_dpd`` are listed in the table below. All are in the clk domain
unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Bits
     - Function
   * - clk
     - in
     - 1
     - Core clock, 133 MHz (7.519 ns)
   * - rst_n
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - fb_clk
     - in
     - 1
     - Observation ADC clock, 33.25 MHz, asynchronous to clk
   * - fb_rst_n
     - in
     - 1
     - Feedback-domain reset, active low
   * - tx_strobe
     - out
     - 1
     - 1 in the cycle before each sampling edge
   * - tx0_valid, tx0_first
     - in
     - 1 each
     - Chain 0 sample present, first sample of a symbol
   * - tx0_i, tx0_q
     - in
     - 14 each
     - Chain 0 sample, signed
   * - tx1_valid, tx1_first, tx1_i, tx1_q
     - in
     - as tx0
     - Chain 1 sample and qualifiers
   * - cfg_valid
     - in
     - 1
     - Configuration packet valid
   * - cfg_data
     - in
     - 64
     - Configuration packet
   * - cfg_ready
     - out
     - 1
     - The block takes cfg_data at an edge where cfg_valid and cfg_ready are both 1
   * - sts_valid
     - out
     - 1
     - Status word valid
   * - sts_last
     - out
     - 1
     - Last word of a reply
   * - sts_data
     - out
     - 32
     - Status word
   * - sts_ready
     - in
     - 1
     - The modem takes the word at an edge where sts_valid and sts_ready are both 1
   * - dac0_valid
     - out
     - 1
     - One-cycle pulse with each new chain 0 output sample
   * - dac0_i, dac0_q
     - out
     - 14 each
     - Chain 0 output, signed, held until the next sample
   * - dac1_valid, dac1_i, dac1_q
     - out
     - as dac0
     - Chain 1 output
   * - fb_i, fb_q
     - in
     - 12 each
     - Observation sample, signed, fb_clk domain, a new value at each fb_clk rising edge
   * - scan_mode
     - in
     - 1
     - 1 in scan shift, 0 in functional mode
   * - scan_en
     - in
     - 1
     - Scan enable, 1 in shift
   * - scan_in
     - in
     - 16
     - Scan chain inputs, stitched by the layout flow
   * - scan_out
     - out
     - 16
     - Scan chain outputs, 0 in the RTL and rewired by the layout flow

Each input is registered in its first flop with no logic in front, and each output
comes straight from a flop. The one exception is sts_ready, which drives the load
enable of the status output registers directly.

2 Sample phase
--------------

The block owns the sample phase. A slot is four clk cycles, counted by slot_phase,
which is 0 in the first cycle after the core reset is released. The table below shows
one slot.

=========== ========== ====================================== ===========================
slot_phase  tx_strobe  Modem                                  Block
=========== ========== ====================================== ===========================
0           0                                                 dacN_valid pulse, new dacN
1           0
2           0
3           1          presents the sample for the edge
                       that ends this cycle
=========== ========== ====================================== ===========================

The clk rising edge at the end of a cycle in which tx_strobe is 1 is the sampling edge
of the slot. The tx inputs are taken at sampling edges only, and values offered at
other edges are ignored. Samples have no ready, because the chains never stall.

* txN_valid = 1 marks a sample. A slot with txN_valid = 0 is an idle slot, and is
  processed as a zero sample. txN_first is ignored in an idle slot.
* txN_first = 1 marks the first sample of a symbol. A burst should begin with it,
  otherwise its first samples belong to the zero symbol that the idle slots started.
* The sample for sampling edge m, counted from m = 0 at the first sampling edge after
  release of the core reset, is loaded into the dac registers at sampling edge m + 24.
  dacN_valid is 1 in the cycle after that edge (slot_phase 0) and 0 in the other three
  cycles of the slot. This latency of 24 cycles holds with DPD on or off.
* dacN_i and dacN_q hold between loads. After reset they are 0. dacN_valid pulses in
  every slot from the slot_phase 0 cycle of the second slot after release, with zero
  words until the pipeline delivers its first output.
* A disabled chain (CONTROL.CHAINn_EN = 0) outputs dacN_i = dacN_q = 0 and keeps
  pulsing dacN_valid in every slot. When the chain is enabled, the word loaded in the
  cycle in which the enable takes effect is zero, and the chain then starts as after
  reset.

fb_i and fb_q are taken at every rising edge of fb_clk and have no valid.

3 Configuration stream
----------------------

A packet is transferred at a clk edge where cfg_valid and cfg_ready are both 1.
cfg_ready is a register in front of a two-entry skid buffer, so the modem can hold
cfg_valid high and send one packet a cycle until the buffer fills. cfg_ready is 0
during core reset and rises at the first edge after release (section 9.1).

The packet decoder takes the packets one at a time in the order they arrive. A packet
is accepted at the edge at which the decoder takes it, which is the edge where a
register write lands and a command is issued. A packet that finds the skid buffer empty
and the decoder free is accepted at the edge after its transfer edge. Any other packet
waits in the skid buffer. The decoder is free when it has finished the previous packet
and posted every deferred reply that is due, and when the reply queue has room for the
packet's whole reply, counting the space held for replies that are still owed, so no
reply is ever dropped. After an AUTO or ABORT packet the next packet is held for three
cycles, while the capture unit takes up the change.

3.1 Packet format
~~~~~~~~~~~~~~~~~

The fields of a packet are given in the table below. Bits not used by a packet's class
are ignored.

========= ========== ===================================================================
Bits      Field      Used by
========= ========== ===================================================================
63:56     TAG        all, echoed in the reply
55:52     CLASS      all
51:48     OPCODE     COMMAND
47:40     ADDR       REG_WRITE, REG_READ
44        CHAIN      LUT_WRITE, LUT_READ, COMMAND FILL
44        BUFFER     CAPTURE_READ
41:40     TAP        LUT_WRITE, LUT_READ
38:32     BIN        LUT_WRITE, LUT_READ
39:32     ENTRY      CAPTURE_READ (0 to 255)
31:0      DATA       REG_WRITE, LUT_WRITE ({gi[31:16], gq[15:0]})
========= ========== ===================================================================

3.2 Classes and opcodes
~~~~~~~~~~~~~~~~~~~~~~~

The classes are listed in the table below. Any other CLASS value gets an ERROR reply.

======= ============= ======================================================================
CLASS   Name          Action
======= ============= ======================================================================
1       REG_WRITE     writes DATA to register ADDR
2       REG_READ      reads register ADDR
3       LUT_WRITE     writes DATA to the gain of TAP and BIN of chain CHAIN
4       LUT_READ      reads the gain of TAP and BIN of chain CHAIN
5       CAPTURE_READ  reads entry ENTRY of capture buffer BUFFER
6       COMMAND       runs the command OPCODE
======= ============= ======================================================================

The gain of tap k and bin b lives in the even LUT (k = 0, 2) or the odd LUT (k = 1, 3) at
address 128 x (k / 2) + b. All four TAP values address real entries whatever TAPS is.

The commands are listed in the table below. Any other OPCODE value gets an ERROR reply.

======= ========= ===========================================================================
OPCODE  Name      Action
======= ========= ===========================================================================
0       FILL      identity fill of both LUTs of chain CHAIN (256 cycles)
1       CAPTURE   records 256 pairs of the selected chain into a buffer
2       TRAIN     trains the chain of the most recently completed FULL buffer from it
3       AUTO      starts automatic mode on the selected chain
4       ABORT     stops automatic mode, any capture and any training
======= ========= ===========================================================================

The identity fill writes {16384, 0} (gain 1.0) to tap 0 of every bin and zero to taps 1
to 3.

4 Status stream
---------------

A word is transferred at a clk edge where sts_valid and sts_ready are both 1. The word
on sts_data and sts_last holds until it is taken. sts_valid is 0 during core reset.

4.1 Replies
~~~~~~~~~~~

Each reply is a header word followed by LENGTH data words, and sts_last is 1 on its
last word (on the header when LENGTH is 0). The header is laid out as in the table
below.

========= ========== ====================================================================
Bits      Field      Value
========= ========== ====================================================================
31:24     TAG        the packet's TAG (0 for the reset notice)
23:20     CLASS      the packet's CLASS (15 for the reset notice)
19:16     STATUS     result code
15:8      LENGTH     number of data words that follow
7:0       0
========= ========== ====================================================================

The result codes are listed in the table below.

======= ============ ====================================================================
STATUS  Name         Meaning
======= ============ ====================================================================
0       OK           done
1       BUSY         refused because a resource is in use, no side effect
2       ERROR        refused as invalid, no side effect
3       ABORTED      capture or training stopped by ABORT or a selection change
4       SLIP         capture ended by a slip, or SLIP_SEEN set at its start
5       DRIFT        capture ended by a pair four or more cycles from the calibrated lag
6       FIFO_FULL    capture ended because the feedback FIFO was full
7       FLAGGED      capture ended by a reference from an idle slot or an unwritten slot
8       FB_RESET     capture ended by a feedback reset
======= ============ ====================================================================

Only OK replies carry data, as given in the table below. Every other reply is a header
with LENGTH 0.

================= ======== =============================================================
Packet            LENGTH   Data words
================= ======== =============================================================
REG_READ          1        register value
LUT_READ          1        {gi[31:16], gq[15:0]}
CAPTURE_READ      2        entry bits 31:0, then entry bits 63:32
COMMAND CAPTURE   1        bits 24:16 = 256 (pairs), bit 0 = buffer, other bits 0
COMMAND TRAIN     1        bits 15:0 = training cycles, other bits 0
others            0
================= ======== =============================================================

4.2 Reply timing
~~~~~~~~~~~~~~~~

REG_WRITE, REG_READ, LUT_WRITE, LUT_READ, CAPTURE_READ, AUTO, ABORT and every refused
packet reply at once, in packet order. FILL replies after its 256th write, CAPTURE when
the capture ends, and TRAIN after its last LUT write. Space in the reply queue is held
for these deferred replies when their packet is taken. Automatic mode posts no replies.
The words of one reply are never interleaved with those of another. The reply queue
holds 16 words, and the status port one more.

The edge at which the modem takes the header of each reply is given in the table below,
with the reply queue empty and sts_ready held at 1. Edge T is the transfer edge of a
packet that finds the skid buffer empty and the decoder free.

================================================== =====================================
Reply                                              Header taken at edge
================================================== =====================================
REG_WRITE, REG_READ, AUTO, ABORT, refused packets  T + 4
LUT_READ, CAPTURE_READ                             T + 9
LUT_WRITE                                          T + 10
FILL                                               T + 263, five edges after the 256th
                                                   write
CAPTURE                                            E + 5, for a capture that ends in
                                                   the cycle before edge E
TRAIN                                              L + 5, for a last LUT write at
                                                   edge L
TRAIN stopped by ABORT                             A + 11, for an ABORT accepted at
                                                   edge A
================================================== =====================================

A deferred reply waits until the decoder has finished the packet that it serves, and
deferred replies due together are posted in the order TRAIN, CAPTURE, FILL of chain 0,
FILL of chain 1. A deferred reply that waits in this way is taken at most ten edges
later than the table gives.

A CAPTURE_READ reaches its buffer at the second clk edge after the edge at which it is
accepted, and its word is ready for the reply four cycles after acceptance. Nothing
else can take that buffer's port in between, because the busy rules of section 7
refuse a read of a buffer that is captured into or trained from, and automatic mode,
whose captures and trainings start without a packet, refuses every read. An OK reply
therefore carries the word that the entry held when the read was accepted.

The training cycles in the TRAIN reply count from the edge at which the TRAIN packet is
transferred on the cfg port to the edge of the last LUT write. The count is at most
1,040. With TAPS = 4 it is about 1,033 to 1,034.

4.3 Reset notice
~~~~~~~~~~~~~~~~

After every core reset the first reply is the reset notice, a single header word with
TAG 0, CLASS 15, STATUS 0 and LENGTH 0 (32'h00F0_0000). It is already in the queue when
the reset is released. It tells the modem that any partial reply was discarded and
that every open tag is void.

5 Registers
-----------

The registers are listed in the table below. Each is 32 bits at an 8-bit address.
Reset values are 0 unless stated. Unused bits read 0 and are ignored on write.

=========== ============= ====== ================================================
Address     Name          Access Reset
=========== ============= ====== ================================================
0x00        ID            RO     32'h4A44_5044
0x01        CONTROL       RW     0
0x02        WINDOW        RW     0
0x03        ENVELOPE      RW     0
0x04        DELAY         RW     0
0x05        ADAPT         RW     0
0x06        LOOP_GAIN0    RW     32'h4000_0000
0x07        LOOP_GAIN1    RW     32'h4000_0000
0x08        STATUS        RO     0
0x09        TRAIN_CYCLES  RO     0
0x10-0x1F   RAMP0-RAMP15  RW     0
=========== ============= ====== ================================================

Any other address gets an ERROR reply, for reads and writes. A register write takes
effect at the edge at which its packet is accepted, before its reply reaches the status
port, so every later packet sees the new value.

5.1 Register fields
~~~~~~~~~~~~~~~~~~~

The fields of the read-write registers are given in the table below.

============= ======= ============= =======================================================
Register      Bits    Field         Function
============= ======= ============= =======================================================
CONTROL       0       CHAIN0_EN     chain 0 on. Rising restarts the chain.
CONTROL       1       CHAIN1_EN     chain 1 on. Rising restarts the chain.
CONTROL       2       DPD0_EN       chain 0 predistortion on, else bypass
CONTROL       3       DPD1_EN       chain 1 predistortion on, else bypass
CONTROL       4       TRAIN_CHAIN   chain selected for capture and training
CONTROL       5       SELECT        pairing on for TRAIN_CHAIN
WINDOW        4:0     LENGTH        W, values above 16 act as 16
WINDOW        15:8    NCP           Ncp, must be at least W
ENVELOPE      7:0     SCALE         bin scale
ENVELOPE      11:8    SHIFT         bin shift
DELAY         7:0     DELAY0        reference delay D of chain 0, in slots
DELAY         15:8    DELAY1        reference delay D of chain 1, in slots
ADAPT         4:0     MU            step shift of the adaptation
LOOP_GAINn    31:16   GI            loop gain I, 1.0 = 16384
LOOP_GAINn    15:0    GQ            loop gain Q
RAMPi         12:0    R             ramp coefficient r[i], 1.0 = 4096
============= ======= ============= =======================================================

A chain restart clears the chain's window state, actuator history and delay-line count,
as a core reset does, and keeps its LUTs. A disabled chain has its clock gated off.
Host LUT access, FILL and training work whether the chain is enabled or not.

WINDOW, ENVELOPE, RAMP, DELAY and the DPDn_EN bits may be changed while samples flow. A change takes
effect within one slot, and the samples around it may be processed with either
setting. LOOP_GAINn and MU are sampled when a training starts, which for a TRAIN is the
second edge after the TRAIN is accepted. A write accepted at the edge after the TRAIN
therefore applies to that training, and a later write does not.

The fields of the read-only registers are given in the table below.

============= ======= ============= =======================================================
Register      Bits    Field         Function
============= ======= ============= =======================================================
STATUS        1:0     CAPTURE       0 idle, 1 waiting for pairing, 2 recording
STATUS        2       TRAINING      from TRAIN accepted, or an automatic training
                                    started, until its last LUT write
STATUS        3       AUTO          automatic mode runs
STATUS        4       LOCKED        pairing is in RUN
STATUS        5       SLIP_SEEN     a slip happened outside a capture
STATUS        6       reserved      reads 0 (DRIFT_SEEN up to release 1.1)
STATUS        7       LAG_SET       the selected chain's lag L is calibrated
STATUS        9:8     BUFFER0       0 FREE, 1 FULL, 2 TRAINING
STATUS        11:10   BUFFER1       as BUFFER0
STATUS        12      FILL0         from FILL of chain 0 accepted until its reply is
                                    posted
STATUS        13      FILL1         as FILL0, for chain 1
STATUS        15:14   LAG           the selected chain's lag L, as L - 5 (0 while
                                    LAG_SET is 0)
STATUS        23:16   AUTO_ERRORS   failed captures of automatic mode, cleared by AUTO,
                                    saturating at 255
STATUS        31:24   REALIGNS      realignments since the last lock, saturating at 255
TRAIN_CYCLES  15:0    CYCLES        cycle count of the last completed training
============= ======= ============= =======================================================

SLIP_SEEN is sticky and clears when a capture starts. TRAIN_CYCLES holds
the count of the last training that completed. For a TRAIN command it equals the count
in the reply. A training of automatic mode is counted from the cycle in which the
engine starts it, since it has no packet.

A REG_READ returns STATUS as it stands at the edge at which the read is accepted. Each
field follows its event within one cycle, so a read accepted at the edge after a
packet can still show the state from before that packet.

6 Operation
-----------

6.1 Bring-up
~~~~~~~~~~~~

After a core reset the modem reads the reset notice, then sets up the block in the
order below. The chains start disabled and in bypass. At power-up the SRAM contents are
undefined, so step 1 fills the LUTs.

1. Fill the LUTs of both chains (FILL, or LUT_WRITE of each entry).
2. Write WINDOW, ENVELOPE and RAMP0 to RAMP15.
3. Set CHAIN0_EN and CHAIN1_EN, then DPD0_EN and DPD1_EN.
4. To train, write DELAY, LOOP_GAINn and ADAPT, set TRAIN_CHAIN with SELECT, and send
   CAPTURE and TRAIN, or AUTO.

6.2 Commands
~~~~~~~~~~~~

The commands behave as given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Command
     - Action
     - Reply
   * - FILL
     - Writes the identity gains to both LUTs of chain CHAIN, one entry a cycle.
       STATUS.FILLn shows the fill (section 5.1).
     - OK after the 256th write
   * - CAPTURE
     - Records the next 256 pairs of the selected chain. Uses the buffer after the one
       that holds the last completed capture if that one is not TRAINING, else the
       other, and reclaims a FULL buffer. On success the buffer becomes FULL with its
       chain. On an error the buffer is left FREE, and the next capture uses it
       again.
     - OK with the buffer when the capture completes, else the error status
   * - TRAIN
     - Trains the chain of the most recently completed FULL buffer from that buffer,
       which is TRAINING until the last LUT write and FREE after it.
     - OK with the cycle count after the last write, or ABORTED
   * - AUTO
     - Repeats capture and training on the selected chain until ABORT, each capture
       taking its buffer as CAPTURE does. Clears STATUS.AUTO_ERRORS, in which failed
       captures are then counted and retried. A capture starts only while SELECT is 1
       and no feedback reset is seen. CAPTURE_READ of either buffer replies BUSY while
       automatic mode runs.
     - OK at once, then no replies
   * - ABORT
     - Stops automatic mode, any capture and any training at once, except a training
       that has sent its last update request (section 8). Updates that the engine has
       already sent are still written, within five cycles, and stay.
     - OK at once. A stopped manual capture or training replies ABORTED.

Every capture starts waiting (STATUS.CAPTURE = 1) and records from the first pair whose
lag error lies within two cycles of the chain's calibrated lag. A capture started during
a feedback reset also waits, until pairing locks again after the reset. A capture takes
1,024 cycles once it records. When SLIP_SEEN is set as a capture starts, the capture
ends at once with SLIP and the flag clears.

Each chain calibrates its lag L at its first lock after a core reset, and pairing
realigns itself to L after a drift, a slip, a feedback reset or a change of chain
(specification, section 4.2). STATUS.LAG_SET and STATUS.LAG show the selected chain's
L, and STATUS.REALIGNS counts the realignments since the last lock. Software measures
the delay D again only after a core reset or a change of the analog loop.

7 Refusals
----------

A refused packet replies at once with BUSY or ERROR and has no other effect. It does
not start, stop or delay anything, and the next packet is processed normally. The
checks are made in the order below, and the first that applies gives the reply.

1. ERROR for an unknown CLASS, OPCODE or register address, and for a write to a
   read-only register.
2. BUSY by the rules of the table below.
3. ERROR for CAPTURE or AUTO while CONTROL.SELECT = 0, and for TRAIN when no buffer is
   FULL.

The busy rules are given in the table below. A fill counts from its FILL packet until
its reply is in the reply queue, as STATUS.FILLn shows. A manual training counts in the
same way from its TRAIN packet, and a training of automatic mode from its start to its
last LUT write.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Packet
     - BUSY while
   * - LUT_WRITE, LUT_READ, FILL of chain c
     - chain c trains or fills, or an automatic capture of chain c has completed and
       its training has not started
   * - CAPTURE_READ of buffer B
     - B is being captured into or trained from, B is the buffer that the next
       capture would take and the packet is accepted at the edge after the one
       that ends a manual capture (its CAPTURE reply still owed), or automatic mode
       runs (from the cycle in which AUTO is accepted until ABORT has stopped its
       capture and training)
   * - CAPTURE
     - a capture runs, or automatic mode runs
   * - TRAIN
     - a training runs, automatic mode runs, or the chain of the buffer to be trained
       fills
   * - AUTO
     - automatic mode, a capture or a training runs

Capture buffers are read with automatic mode stopped. Automatic mode starts its
captures and trainings without a packet, and a start can take a buffer's port in the
cycles after a read of that buffer has been accepted, so every read is refused while
the mode runs. A training of automatic mode that ABORT has stopped still counts as a
training until its engine has ended (section 8).

A manual capture counts as running from its CAPTURE packet until its reply is in the
reply queue. After the capture has ended, the busy rules take its buffer to be the one
that the next capture would take, so a read of that buffer accepted at the edge after
the end is refused. No packet is accepted after that edge until the reply is in the
queue (section 8).

8 Requests that meet
--------------------

The table below gives the outcome wherever two requests meet on one address or
resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Actuator read (port A) and update or host write (port B) of one LUT entry at
       the same edge
     - The read returns the word being written. A read at an earlier edge returns the
       old word and one at a later edge the new word.
   * - An update and the previous update of the same LUT on one entry
     - The later update adds its step to the result of the earlier one. The result
       equals the updates applied one after another in the order of the
       specification, section 3.7.
   * - DPD output of a chain during its training or fill
     - Each slot uses the gains held at its read cycles. Which slot first sees an
       update is free, and no slot sees a partly written word.
   * - Host LUT_WRITE, LUT_READ or FILL of a chain that trains or fills
     - BUSY, no side effect. After the TRAIN or FILL reply has been received the same
       packet is accepted. A packet for the other chain is accepted.
   * - Host LUT_WRITE, LUT_READ or FILL of the chain of a training that an ABORT
       accepted at edge A stops
     - BUSY up to edge A + 6 in automatic mode, and accepted from edge A + 7. After a
       manual training BUSY up to edge A + 7, and accepted from edge A + 9, once the
       ABORTED reply is in the queue.
   * - LUT_WRITE followed by LUT_READ of the same entry
     - The read returns the written value, because packets are processed in order
       and a LUT_WRITE replies after its write.
   * - FILL of one chain while the other chain fills or trains
     - Accepted. Both run, and each FILL replies when done.
   * - Host LUT access in automatic mode
     - BUSY while a training of that chain runs or waits to start, accepted between
       trainings. Which of the two a packet meets is free.
   * - FILL accepted while an automatic capture of the same chain runs
     - The training that follows the capture waits until the FILL has replied, and
       then starts from the filled LUTs.
   * - CAPTURE_READ of a buffer being captured into or trained from
     - BUSY, no side effect. In manual mode the other buffer can be read. A FREE
       buffer returns whatever it holds, including the partial data of a failed
       capture. The outcome in each cycle around a command is given in the second
       table below.
   * - CAPTURE while a training runs
     - Accepted. It uses the buffer that is not TRAINING.
   * - TRAIN while a capture runs
     - Accepted when a buffer is FULL. It trains the most recently completed FULL
       buffer, and the capture continues into the other.
   * - CAPTURE, TRAIN or AUTO while another of them runs
     - As in the busy rules of section 7.
   * - Third capture after two untrained captures
     - It starts and reclaims the FULL buffer after the one that holds the last
       completed capture, which is the older of the two.
   * - CONTROL write clearing SELECT or changing TRAIN_CHAIN during a capture
     - The capture ends ABORTED, and pairing restarts in WAIT (OFF when SELECT is 0).
       In automatic mode the capture ends without a reply and counts in
       AUTO_ERRORS, and the next automatic capture waits until SELECT is 1.
   * - Several capture errors in one cycle
     - The capture ends with the first of FB_RESET, ABORTED, SLIP, FIFO_FULL, DRIFT
       and FLAGGED that applies.
   * - CAPTURE or AUTO during a feedback reset
     - Accepted when SELECT is 1. A manual capture waits (STATUS.CAPTURE = 1) until
       pairing locks again after the reset, and only a later feedback reset ends it
       with FB_RESET. Automatic mode starts its first capture after the reset.
   * - Disabling the selected chain during a capture
     - The chain stops sending references, so the capture ends with SLIP. A capture
       of a disabled chain does not complete and must be ended by ABORT.
   * - ABORT and the end of a capture in the same cycle
     - The capture replies OK or ABORTED. Which one is free, and the ABORT replies
       OK either way.
   * - ABORT accepted no earlier than six edges before the last LUT write of a
       training
     - The training has sent its last update request, so it is not stopped. Every
       update is written, TRAIN_CYCLES takes the count, and a manual training
       replies OK with it. The ABORT replies OK. An earlier ABORT stops the training.
   * - A deferred reply and an immediate reply ready in the same cycle
     - Either may go first. Replies never interleave, and the modem matches them by
       TAG.
   * - Reply queue full
     - The next packet waits in the skid buffer, and cfg_ready falls when both
       entries are held. Nothing is dropped, and processing resumes as the modem
       takes words.
   * - Feedback FIFO full
     - Samples arriving while it is full are dropped. During a capture the capture
       ends FIFO_FULL. The FIFO pops whenever it holds a sample, so it does not fill
       in normal operation.
   * - Slip (pop with no reference, or push into a full queue)
     - Pairing returns to WAIT. Inside a capture the capture ends SLIP, outside one
       SLIP_SEEN is set and the next capture ends SLIP at once.
   * - Drift (eight pairs in a row three or more cycles from L)
     - Outside a recording capture the next pop skips a reference or is discarded,
       and REALIGNS counts it. A recording capture ends DRIFT on a pair four or
       more cycles from L, and the realignment follows.
   * - tx samples offered at edges other than sampling edges, or while rst_n is low
     - Ignored.
   * - txN_first with txN_valid = 0
     - Ignored. The slot is idle.
   * - Register write of WINDOW, ENVELOPE, RAMP, DELAY or DPDn_EN while samples flow
     - Takes effect within one slot. Which sample first uses it is free.

A CAPTURE_READ holds the packet decoder until its reply is in the reply queue, and the
next packet is accepted only after that. A read accepted before a command or a
CONTROL write has therefore reached its buffer, and returns the word that its entry
held, before that packet is accepted. The table below gives the reply of a CAPTURE_READ
accepted after each event that changes the use of a buffer. Edge A is the edge at
which the event's packet is accepted, and edge E the edge that ends the cycle of an
event without a packet. Where a buffer is said to return its word, the reply is OK
with the word that the entry held when the read was accepted.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Reply of a CAPTURE_READ accepted after it
   * - AUTO accepted at edge A
     - No packet is accepted at edges A + 1 to A + 3. From edge A + 4 every read
       of either buffer replies BUSY, until ABORT.
   * - Automatic capture or training starts or ends, whether steady, a retry after
       an error, on SELECT set again, at the end of a feedback reset or the first
       after AUTO
     - BUSY at every edge, before and after the start, because automatic mode
       runs.
   * - CONTROL write that clears or sets SELECT, or changes TRAIN_CHAIN, in
       automatic mode
     - BUSY at every edge, because automatic mode keeps running. A capture that
       the write ends counts in AUTO_ERRORS, and the next one starts once SELECT
       is 1.
   * - ABORT accepted at edge A
     - No packet is accepted at edges A + 1 to A + 3. From edge A + 4 automatic
       mode is stopped. The buffer of a stopped capture and a FULL buffer whose
       automatic training had not started return their words. The buffer of a
       stopped training replies BUSY at edges A + 4 to A + 7, while the engine
       ends, and returns its word after that. When the capture or training stopped
       is a manual one, no packet is accepted between its end and the edge at
       which its ABORTED reply is in the queue.
   * - CAPTURE accepted at edge A
     - From edge A + 1 the buffer that the capture uses replies BUSY. The other
       buffer returns its word unless it trains.
   * - Manual capture takes its last pair, or ends on an error, in the cycle
       before edge E
     - A read of its buffer replies BUSY up to edge E. At edge E + 1 a read of the
       buffer that the next capture would take also replies BUSY. That is the
       buffer that does not hold the last completed capture, or, while that buffer
       trains, the one that does. No packet is accepted after edge
       E + 1 until the CAPTURE reply is in the queue, and both buffers then return
       their words.
   * - CONTROL write that clears SELECT or changes TRAIN_CHAIN, accepted at edge A
       during a manual capture
     - The capture ends ABORTED, and its buffer replies BUSY until the ABORTED
       reply is in the queue. It then returns what it holds. With no capture
       running, a CONTROL write in manual mode does not affect reads.
   * - TRAIN accepted at edge A
     - From edge A + 1 the buffer that trains replies BUSY. The other buffer
       returns its word unless a capture runs into it.
   * - Manual training ends in the cycle before edge E
     - A read of its buffer replies BUSY up to edge E. No packet is accepted after
       edge E until the TRAIN reply is in the queue, and the buffer then returns
       its word.

9 Resets
--------

9.1 Core reset
~~~~~~~~~~~~~~

rst_n must be held low for at least three clk cycles, with clk running. While it is
low the block takes no transfer on any port. cfg_ready, sts_valid, tx_strobe and the
dac outputs are 0, tx samples are ignored, and no feedback sample is written. A running
capture, training, fill or automatic mode ends with no reply, and replies still queued
or owed are discarded. SRAM contents, including the LUTs, are kept. An SRAM write that
the block had set up when rst_n fell is made in full, so a running fill can write up to
four more entries, and a LUT update or LUT_WRITE in flight is written whole or not at
all. Registers return to their reset values.

The core leaves reset at the second clk rising edge after rst_n rises, or the third
when rst_n rises close to an edge, through its reset synchronizers. In the cycle after
that edge slot_phase is 0. At the next edge, or one edge later when rst_n rises close to
an edge, cfg_ready rises, and sts_valid rises with the reset notice. A packet offered
from the first cycle after release is transferred once cfg_ready is 1 and is processed
normally after the reset notice.

9.2 Feedback reset
~~~~~~~~~~~~~~~~~~

fb_rst_n must be held low for at least three clk cycles, because a shorter pulse can
reset the FIFO write side without being seen on the clk side. While fb_rst_n is low
and rst_n is high, the core runs on. Samples on fb_i and fb_q are ignored, the clk side
stops popping within three clk cycles and clears its read pointer, pairing returns to
WAIT with an empty queue, and a running capture ends with FB_RESET. Transmit chains, packets, replies, trainings and fills are not affected.
After release the FIFO takes samples again once the fb_clk side's synchronizer
releases, two fb_clk edges later, and pairing restarts from WAIT. The next capture
starts correctly.

10 Changes from release 2.0
---------------------------

Release 2.1 changes one reply at the ports. A CAPTURE_READ accepted while automatic
mode runs, of a buffer that is neither captured into nor trained from, replies BUSY
where release 2.0 replied OK. In release 2.0 such a read could return a wrong word
with OK, because an automatic training or capture that starts without a packet could
take the buffer's port ahead of the read. Release 2.1 also clears both run counts of
pairing at the end of the lock pop's cycle, which is the written rule that every lock
clears them (specification, section 4.2.2). No other reply, latency, port, STATUS
field or LUT access edge changes.

The busy rules of section 7 now also refuse a CAPTURE_READ of the buffer that the
next capture would take when it is accepted at the edge after the one that ends a
manual capture. Section 8 already gave this reply, and release 2.0 and release 2.1
both give it at the ports, so nothing changes at the ports.
