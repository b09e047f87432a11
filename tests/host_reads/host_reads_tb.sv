// ==============================================================================
// host_reads_tb.sv : host capture reads in trainings and automatic mode
// ==============================================================================

`timescale 1ns / 1ps

// ==============================================================================
//  Testbench
// ==============================================================================
class host_reads_bench extends jessheim_dpd_bench;

// Packet kinds of the read stream
localparam int KIND_OTHER    = 0;
localparam int KIND_TRAINING = 1;
localparam int KIND_STATUS   = 2;

// A read of the training buffer is sent only this many cycles into the
// training, so that it is taken well before the shortest training ends
localparam int BUSY_WINDOW   = 800;
localparam int BURST_LIMIT   = 12;
localparam int IN_FLIGHT     = 24;
localparam int STREAM_LIMIT  = 3000;

logic [63:0] reference_words [2][PAIRS];
int          stream_kind     [256];
int          captured_last;
int          train_chain_used;
int          rounds;

// Training of the current round
int          train_tag;
int          train_buffer_used;
int          other_buffer;

// Counts
int          reads_during;
int          reads_after;
int          reads_busy;
int          reads_status;
int          reads_early;
longint      first_offset;
longint      round_offset;

function new(virtual jessheim_dpd_tb_ports port);
    super.new(port);
    init_auto();
endfunction

// ------------------------------------------------------------------------------
//  Buffers
// ------------------------------------------------------------------------------
// Captures until both buffers are FULL from captures of this round and the
// last completed one, which TRAIN takes, is the wanted buffer
virtual task fill_buffers(input string what, input int wanted);
    logic [31:0] value;
    bit          fresh [2];
    int          buffer;
    int          count;
    count    = 0;
    fresh[0] = 1'b0;
    fresh[1] = 1'b0;
    forever begin
        read_status(value);
        if (value[11:8] == 4'h5 && captured_last == wanted && fresh[0] && fresh[1])
            return;
        if (count == 4) begin
            fail($sformatf("%s: STATUS %h after four captures, buffer %0d not last of two FULL buffers",
                           what, value, wanted));
            return;
        end
        capture(ST_OK, buffer);
        captured_last = buffer;
        fresh[buffer] = 1'b1;
        count++;
    end
endtask

// Reads both buffers whole outside any training and keeps the words
virtual task read_references(input string what);
    bit good;
    for (int buffer = 0; buffer < 2; buffer++) begin
        read_capture(buffer, 0, PAIRS - 1);
        good = check_capture($sformatf("%s buffer %0d", what, buffer), pa_chain, 0, PAIRS - 1);
        check(good && align_result == 0,
              $sformatf("%s buffer %0d: not one clean capture at alignment 0 (alignment %0d)", what, buffer,
                        align_result));
        for (int entry = 0; entry < PAIRS; entry++)
            reference_words[buffer][entry] = capture_read_ok[entry] ? capture_readback[entry] : {64{1'bx}};
    end
endtask

// Reads both buffers whole again, which no training or refused read may change
virtual task expect_references(input string what);
    int changed;
    for (int buffer = 0; buffer < 2; buffer++) begin
        read_capture(buffer, 0, PAIRS - 1);
        changed = 0;
        for (int entry = 0; entry < PAIRS; entry++) begin
            checks++;
            if (!capture_read_ok[entry] || capture_readback[entry] !== reference_words[buffer][entry]) begin
                if (changed < 4)
                    fail($sformatf("%s: buffer %0d entry %0d reads %h, before the training %h", what, buffer,
                                   entry, capture_readback[entry], reference_words[buffer][entry]));
                changed++;
            end
        end
        check(changed == 0, $sformatf("%s: %0d entries of buffer %0d changed", what, changed, buffer));
    end
endtask

// ------------------------------------------------------------------------------
//  Read stream
// ------------------------------------------------------------------------------
function longint train_start_cycle();
    return tag_state[train_tag] == TAG_QUEUED ? cycle : tag_transfer[train_tag];
endfunction

virtual task post_read(input int kind, input int entry, inout int tags [$]);
    int tag;
    case (kind)
        KIND_OTHER:    post(capture_read_packet(other_buffer, entry), ST_OK, 1'b0, 32'h0, tag);
        KIND_TRAINING: post(capture_read_packet(train_buffer_used, entry), ST_BUSY, 1'b0, 32'h0, tag);
        default:       post(reg_read_packet(REG_STATUS), ST_OK, 1'b0, 32'h0, tag);
    endcase
    stream_kind[tag] = kind;
    tag_note[tag]    = entry;
    tags.push_back(tag);
endtask

// Checks one reply of the stream. A read of the other buffer counts as one
// during the training when its packet came after the TRAIN packet and its
// reply before the TRAIN reply.
virtual task finish_read(input string what, input int tag);
    logic [31:0] header;
    logic [31:0] value;
    logic [63:0] word;
    logic [63:0] expected;
    bit          voided;
    bit          during;
    int          entry;
    int          kind;
    longint      offset;
    longint      transfer;
    longint      visible;

    kind     = stream_kind[tag];
    entry    = tag_note[tag];
    transfer = tag_transfer[tag];
    finish(tag, header, voided);
    visible  = tag_visible[tag];
    offset   = transfer - tag_transfer[train_tag];
    during   = offset > 0 && visible >= 0 && (tag_visible[train_tag] < 0 || visible < tag_visible[train_tag]);
    if (voided) begin
        fail($sformatf("%s: reply to a packet of the read stream was voided", what));
        return;
    end
    if (header[19:16] != tag_expect[tag])
        return;

    case (kind)
        KIND_OTHER: begin
            word     = {tag_data[tag][1], tag_data[tag][0]};
            expected = reference_words[other_buffer][entry];
            checks++;
            if (word !== expected)
                fail($sformatf("%s: CAPTURE_READ of buffer %0d entry %0d %s returned %h, which differs from the word read outside the training %h (packet in cycle %0d, %0d cycles after the TRAIN packet)",
                               what, other_buffer, entry, during ? "during the training" : "after the training",
                               word, expected, transfer, offset));
            if (during) begin
                reads_during++;
                if (offset <= 4)
                    reads_early++;
                if (first_offset < 0 || offset < first_offset)
                    first_offset = offset;
                if (round_offset < 0 || offset < round_offset)
                    round_offset = offset;
            end else begin
                reads_after++;
            end
        end
        KIND_TRAINING: begin
            reads_busy++;
            check(during, $sformatf("%s: CAPTURE_READ of the training buffer %0d entry %0d (packet in cycle %0d) replied BUSY outside the training",
                                    what, train_buffer_used, entry, transfer));
        end
        default: begin
            value = tag_data[tag][0];
            check_status(value);
            reads_status++;
            check(value[2] == 1'b1, $sformatf("%s: STATUS %h read %0d cycles after the TRAIN packet, TRAINING is 0",
                                              what, value, offset));
            if (offset >= 8)
                check_value($sformatf("%s: STATUS buffers %0d cycles after the TRAIN packet (STATUS = %h)", what,
                                      offset, value),
                            (32'h2 << (8 + 2 * train_buffer_used)) | (32'h1 << (8 + 2 * other_buffer)),
                            value & STATUS_BUFFERS);
        end
    endcase
endtask

// TRAIN, then CAPTURE_READ packets in bursts until the TRAIN reply. Each burst
// goes back to back and the gaps between bursts move the reads against the
// engine's reads. Reads of the training buffer and STATUS reads are mixed in.
virtual task train_with_reads(input string what, input int round, input int lead);
    int          tags [$];
    int          burst;
    int          kind;
    int          entry;
    int          sweep;
    longint      start;
    logic [31:0] header;
    bit          voided;

    other_buffer = 1 - train_buffer_used;
    post(command_packet(OP_TRAIN, 0), ST_OK, 1'b0, 32'h0, train_tag);
    if (lead > 0) begin
        while (tag_state[train_tag] == TAG_QUEUED)
            @(negedge port.clk);
        wait_cycles(lead);
    end

    // First burst: the training buffer first in odd rounds
    sweep = 0;
    if (round % 2 == 1)
        post_read(KIND_TRAINING, $urandom_range(0, PAIRS - 1), tags);
    for (int index = 0; index < 6; index++)
        post_read(KIND_OTHER, (37 * round + index) % PAIRS, tags);
    post_read(KIND_STATUS, 0, tags);
    post_read(KIND_TRAINING, $urandom_range(0, PAIRS - 1), tags);

    start = cycle;
    while (tag_state[train_tag] != TAG_REPLIED && cycle - start < STREAM_LIMIT) begin
        while (config_queue.size() > 0)
            @(negedge port.clk);
        wait_cycles($urandom_range(0, 5));
        while (tags.size() > IN_FLIGHT)
            finish_read(what, tags.pop_front());
        if (tag_state[train_tag] == TAG_REPLIED)
            break;

        burst = $urandom_range(1, BURST_LIMIT);
        for (int index = 0; index < burst; index++) begin
            kind = KIND_OTHER;
            if (cycle < train_start_cycle() + BUSY_WINDOW) begin
                if ($urandom_range(0, 7) == 0)
                    kind = KIND_TRAINING;
                else if ($urandom_range(0, 15) == 0)
                    kind = KIND_STATUS;
            end

            // Whole sweeps of the buffer, alternately in order and at random
            entry = (sweep / PAIRS) % 2 == 0 ? sweep % PAIRS : $urandom_range(0, PAIRS - 1);
            if (kind == KIND_OTHER)
                sweep++;
            post_read(kind, entry, tags);
        end
    end
    check(tag_state[train_tag] == TAG_REPLIED,
          $sformatf("%s: no TRAIN reply within %0d cycles of the read stream", what, STREAM_LIMIT));
    while (tags.size() > 0)
        finish_read(what, tags.pop_front());
    finish(train_tag, header, voided);
    check(!voided, $sformatf("%s: TRAIN reply voided", what));
endtask

// ------------------------------------------------------------------------------
//  Set-up
// ------------------------------------------------------------------------------
// As the training run, on one chain, with the reference delay that aligns
// each capture
virtual task host_reads_setup();
    int alignment;
    int delay;
    int buffer;

    if (!$value$plusargs("chain=%d", train_chain_used))
        train_chain_used = 0;
    if (!$value$plusargs("ready_percent=%d", sts_ready_percent))
        sts_ready_percent = 100;
    captured_last = -1;
    reads_during  = 0;
    reads_after   = 0;
    reads_busy    = 0;
    reads_status  = 0;
    reads_early   = 0;
    first_offset  = -1;

    load_adapt_case();
    train_self_test();
    bring_up();
    fill(0);
    fill(1);
    tone_setup(8, 18);
    reg_write(REG_DELAY, 32'h0000_0808);
    reg_write(REG_ADAPT, 32'd6);
    reg_write(REG_LOOP_GAIN0, pack_gain(-29, -16415));
    reg_write(REG_LOOP_GAIN1, pack_gain(37, -16361));
    pa_mode  = PA_ROTATE;
    pa_chain = train_chain_used;
    select_train_chain(train_chain_used);
    wait_slots(8);

    capture(ST_OK, buffer);
    captured_last = buffer;
    check_buffer($sformatf("chain %0d capture at D = 8", train_chain_used), buffer, 1'b0, alignment);
    delay = 8 + alignment;
    check(delay >= 0 && delay < 256, $sformatf("chain %0d: feedback alignment %0d at D = 8", train_chain_used,
                                               alignment));
    set_delay(train_chain_used, delay);
    wait_slots(4);
endtask

// ------------------------------------------------------------------------------
//  Reads at the end of a manual capture
// ------------------------------------------------------------------------------
// A CAPTURE_READ queued at the falling edge of a manual capture's last cycle is
// taken at edge E + 1, where edge E ends that cycle. The CAPTURE reply is then
// still owed, and the buffer that the next capture would take must reply BUSY,
// while the other buffer returns the word that its entry held.

bit          end_armed;
bit          end_next;
longint      end_cycle;
logic [3:0]  end_seen_status;
int          end_seen_buffer;
int          end_tag;
int          end_buffer;
int          end_entry;
longint      end_taken;
logic [63:0] end_held;
int          end_reads;
int          end_reads_busy;
int          end_reads_ok;

// Called at the falling edge of the capture's last cycle. No buffer trains
// in these captures, so the next capture takes the other buffer after a
// completed capture and the same buffer after an error.
function void queue_end_read();
    int next_buffer;
    next_buffer = end_seen_status == ST_OK ? 1 - end_seen_buffer : end_seen_buffer;
    end_buffer  = end_next ? next_buffer : 1 - next_buffer;
    end_entry   = $urandom_range(1, PAIRS - 2);
    end_tag     = post_now(capture_read_packet(end_buffer, end_entry), ST_BUSY);
    end_armed   = 1'b0;
endfunction

// Captures in groups of four: two that complete and two that a CONTROL write
// clearing SELECT ends ABORTED. Each group reads the buffer that the next
// capture would take after one of each, and the other buffer after the rest.
virtual task capture_end_reads(input int count);
    string       what;
    string       expected;
    bit          aborted;
    int          capture_tag;
    int          control_tag;
    int          ready_saved;
    logic [31:0] control;
    logic [31:0] header;
    logic [3:0]  reply;
    logic [63:0] word;
    bit          voided;
    bit          good;
    longint      limit;

    ready_saved       = sts_ready_percent;
    sts_ready_percent = 100;
    end_reads_busy    = 0;
    end_reads_ok      = 0;
    for (int index = 0; index < count; index++) begin
        what      = $sformatf("capture %0d", index);
        aborted   = index % 4 >= 2;
        end_next  = index % 2 == 0;
        end_cycle = -1;
        end_tag   = -1;
        end_taken = -1;
        end_armed = 1'b1;
        post(command_packet(OP_CAPTURE, 0), aborted ? ST_ABORTED : ST_OK, 1'b0, 32'h0, capture_tag);

        // SELECT cleared well into the recording
        if (aborted) begin
            limit = cycle + 6000;
            while (seen_capture != 2'd2 && cycle < limit)
                @(negedge port.clk);
            check(seen_capture == 2'd2, $sformatf("%s: not recording within 6000 cycles", what));
            wait_cycles(200);
            control = register_shadow[REG_CONTROL] & ~SELECT;
            post(reg_write_packet(REG_CONTROL, control), ST_OK, 1'b0, 32'h0, control_tag);
            finish(control_tag, header, voided);
            shadow_write(REG_CONTROL, control);
        end
        finish(capture_tag, header, voided);
        end_armed = 1'b0;

        if (end_tag < 0) begin
            fail($sformatf("%s: no CAPTURE_READ queued at the capture's end (last cycle %0d)", what, end_cycle));
        end else begin
            limit = cycle + REPLY_WAIT;
            while (tag_state[end_tag] != TAG_REPLIED && tag_state[end_tag] != TAG_FREE && cycle < limit)
                @(negedge port.clk);
            reply = tag_header[end_tag][19:16];
            word  = {tag_data[end_tag][1], tag_data[end_tag][0]};
            tag_expect[end_tag] = reply;
            finish(end_tag, header, voided);

            expected = end_next ? "BUSY for the buffer that the next capture would take"
                                : $sformatf("OK %h, the word of the entry, for the buffer that the next capture would not take",
                                            end_held);
            good = end_next ? reply == ST_BUSY : reply == ST_OK && word === end_held;
            check(end_seen_status == (aborted ? ST_ABORTED : ST_OK),
                  $sformatf("%s into buffer %0d ended %s", what, end_seen_buffer, status_name(end_seen_status)));
            check(end_taken == end_cycle + 1,
                  $sformatf("%s: CAPTURE_READ of buffer %0d taken in cycle %0d, the capture's last cycle was %0d",
                            what, end_buffer, end_taken, end_cycle));
            check(!voided && good,
                  $sformatf("%s: CAPTURE_READ of buffer %0d entry %0d taken at edge E + 1 after the capture into buffer %0d ended %s replied %s, expected %s",
                            what, end_buffer, end_entry, end_seen_buffer, status_name(end_seen_status),
                            voided ? "nothing" : (reply == ST_OK ? $sformatf("OK %h", word) : status_name(reply)),
                            expected));
            $display("%s into buffer %0d ended %s in cycle %0d: CAPTURE_READ of buffer %0d entry %0d taken in cycle %0d replied %s",
                     what, end_seen_buffer, status_name(end_seen_status), end_cycle, end_buffer, end_entry, end_taken,
                     reply == ST_OK ? $sformatf("OK %h", word) : status_name(reply));
            if (end_next)
                end_reads_busy++;
            else
                end_reads_ok++;
        end

        if (aborted)
            reg_write(REG_CONTROL, register_shadow[REG_CONTROL] | SELECT);
        else
            captured_last = end_seen_buffer;
    end
    sts_ready_percent = ready_saved;

    // The words expected above come from the macro write pins
    compare_buffers("after the capture-end reads", 1'b0);
endtask

// ------------------------------------------------------------------------------
//  Run: host_reads
// ------------------------------------------------------------------------------
// Each round fills both buffers, reads them as reference, and trains from the
// last completed one while the other is read. The trained buffer alternates
// between rounds, and the stream starts 0 to 7 cycles after the TRAIN packet.
// With +end_reads=N the rounds follow N captures that are read at their end.
virtual task run_host_reads();
    int    lead;
    int    earlier;
    string what;

    if (!$value$plusargs("rounds=%d", rounds))
        rounds = 8;
    if (!$value$plusargs("end_reads=%d", end_reads))
        end_reads = 0;
    host_reads_setup();
    if (end_reads > 0)
        capture_end_reads(end_reads);

    for (int round = 0; round < rounds; round++) begin
        what              = $sformatf("round %0d", round);
        train_buffer_used = (round + 1) % 2;
        lead              = round % 8;
        fill_buffers(what, train_buffer_used);
        read_references(what);
        for (int entry = 0; entry < PAIRS; entry++)
            train_words[entry] = reference_words[train_buffer_used][entry];

        earlier      = reads_during;
        round_offset = -1;
        train_with_reads(what, round, lead);
        $display("%s: training of chain %0d from buffer %0d, reads %0d cycles after the TRAIN packet, %0d reads of buffer %0d during it, first %0d cycles after the TRAIN packet",
                 what, train_chain_used, train_buffer_used, lead, reads_during - earlier, other_buffer, round_offset);
        expect_status_field($sformatf("%s buffers after the training", what), STATUS_TRAINING | STATUS_BUFFERS,
                            32'h1 << (8 + 2 * other_buffer));
        expect_training(train_chain_used, train_tag, $sformatf("%s training of chain %0d", what, train_chain_used));
        expect_references($sformatf("%s after the training", what));
    end

    $display("host_reads: %0d rounds, %0d reads checked during trainings (%0d within 4 cycles of a TRAIN packet, first %0d cycles after it), %0d after, %0d BUSY reads of the training buffer, %0d STATUS reads",
             rounds, reads_during, reads_early, first_offset, reads_after, reads_busy, reads_status);
    check(reads_during > 0, "host_reads: no CAPTURE_READ was checked during a training");
    check(reads_busy > 0, "host_reads: no CAPTURE_READ of the training buffer was sent during a training");
    if (end_reads > 0) begin
        $display("host_reads: %0d captures read at the edge after their end, %0d BUSY reads of the buffer that the next capture would take, %0d OK reads of the other",
                 end_reads_busy + end_reads_ok, end_reads_busy, end_reads_ok);
        check(end_reads_busy + end_reads_ok == end_reads,
              $sformatf("host_reads: %0d of %0d captures read at the edge after their end", end_reads_busy + end_reads_ok,
                        end_reads));
    end
endtask

// ------------------------------------------------------------------------------
//  Run: host_reads_auto
// ------------------------------------------------------------------------------
// A stream of CAPTURE_READ packets runs through automatic sessions, one taken
// in every cycle in which the block can take one. Each automatic capture and
// training start, and each ABORT, opens a window of four cycles either side,
// whose reads are reported one by one. A read taken while automatic mode runs
// must reply BUSY. With automatic mode stopped it follows the manual rules,
// and an OK reply must carry the word that the entry held when the read was
// taken. The testbench keeps that word from the write pins of each buffer
// macro, and checks its copy against whole reads of both buffers made with
// everything stopped.

// Causes of an automatic start
localparam int CAUSE_STEADY   = 0;
localparam int CAUSE_RETRY    = 1;
localparam int CAUSE_SELECT   = 2;
localparam int CAUSE_FB_RESET = 3;
localparam int CAUSE_FIRST    = 4;
localparam int CAUSE_ABORT    = 5;
localparam int CAUSES         = 5;

// Window events
localparam int EVENT_CAPTURE  = 0;
localparam int EVENT_TRAINING = 1;
localparam int EVENT_ABORT    = 2;

localparam int SPAN           = 4;
localparam int EVENT_LIMIT    = 6000;
localparam int FAIL_LINES     = 20;

// A CAPTURE_READ that replies OK holds the decoder until its last reply word,
// so the stream leaves this many cycles before the next packet
localparam int READ_HOLD      = 8;

localparam logic [1:0] STATE_TRAINING = 2'd2;

// Buffer contents as the macro write pins leave them
logic [63:0] buffer_words [2][PAIRS];

// Stream reads, by read number
int          read_tag       [$];
int          read_buffer    [$];
int          read_entry     [$];
longint      read_planned   [$];
longint      read_taken     [$];
bit          read_automatic [$];
bit          read_in_use    [$];
bit          read_freed     [$];
logic [63:0] read_held      [$];
logic [3:0]  read_reply     [$];
logic [63:0] read_word      [$];
bit          read_replied   [$];
int          tag_read       [256];
int          read_at_cycle  [longint];
string       skip_reason    [longint];

// Stream schedule
bit          stream_on;
int          stream_buffer;
bit          focus_locked;
int          steady_turn;
longint      hold_until;
int          outstanding_tag;
bit          outstanding_taken;
int          finish_queue [$];
logic [63:0] special_packet;
bit          special_pending;
int          special_tag;
longint      special_planned;
longint      special_taken;

// Automatic mode as the packets of the testbench start and stop it
longint      auto_taken;
longint      abort_taken;
bit          auto_on;

// Unit state seen at the last falling edge
logic [1:0]  seen_state [2];
logic [1:0]  seen_capture;
logic        seen_capture_buffer;
logic        seen_capture_pick;
logic        seen_select;
logic        seen_fb_reset;
longint      capture_started;

// Starts and their windows
int          start_cause;
int          buffer_cause  [2];
longint      done_cycle    [2];
int          freed_buffer;
longint      last_event;
int          window_cause  [$];
int          window_event  [$];
longint      window_cycle  [$];
int          window_buffer [$];
bit          window_freed  [$];
int          window_first;

// Tallies
int          stream_reads;
int          window_reads;
int          window_skipped;
int          window_missed;
int          fail_lines;
int          failed_late;
int          failed_auto_word;
int          failed_auto_wrong;
int          failed_auto_freed;
int          failed_manual;
int          failed_unreplied;
int          windows_full  [CAUSES + 1][3];

function string cause_name(int cause);
    case (cause)
        CAUSE_STEADY:   return "steady";
        CAUSE_RETRY:    return "retry";
        CAUSE_SELECT:   return "select";
        CAUSE_FB_RESET: return "fb_reset";
        CAUSE_FIRST:    return "first";
        default:        return "abort";
    endcase
endfunction

function string event_name(int event_kind);
    case (event_kind)
        EVENT_CAPTURE:  return "capture";
        EVENT_TRAINING: return "training";
        default:        return "ABORT";
    endcase
endfunction

function void init_auto();
    stream_on         = 1'b0;
    stream_buffer     = 0;
    focus_locked      = 1'b1;
    steady_turn       = 0;
    hold_until        = 0;
    outstanding_tag   = -1;
    outstanding_taken = 1'b1;
    special_pending   = 1'b0;
    special_tag       = -1;
    special_taken     = -1;
    auto_taken        = -1;
    abort_taken       = -1;
    auto_on      = 1'b0;
    end_armed         = 1'b0;
    end_tag           = -1;
    end_cycle         = -1;
    capture_started   = -1;
    start_cause       = CAUSE_STEADY;
    freed_buffer      = -1;
    last_event        = -100;
    window_first      = 0;
    stream_reads      = 0;
    window_reads      = 0;
    window_skipped    = 0;
    window_missed     = 0;
    fail_lines        = 0;
    failed_late       = 0;
    failed_auto_word  = 0;
    failed_auto_wrong = 0;
    failed_auto_freed = 0;
    failed_manual     = 0;
    failed_unreplied  = 0;
    for (int tag = 0; tag < 256; tag++)
        tag_read[tag] = -1;
    for (int buffer = 0; buffer < 2; buffer++) begin
        buffer_cause[buffer] = CAUSE_STEADY;
        done_cycle[buffer]   = -100;
    end
    for (int cause = 0; cause <= CAUSES; cause++)
        for (int event_kind = 0; event_kind < 3; event_kind++)
            windows_full[cause][event_kind] = 0;
endfunction

// ------------------------------------------------------------------------------
//  Observation at each falling edge
// ------------------------------------------------------------------------------
// The top level passes the decoder's take, the capture unit's starts and
// ends and the macro pins of the cycle that the next rising edge ends
function void observe_edge(logic accept, logic [7:0] packet_tag, logic capture_begin, logic manual_capture,
                           logic capture_pick, logic auto_train, logic last_completed, logic capture_end,
                           logic end_auto, logic [3:0] end_status, logic train_done, logic train_buffer,
                           logic fb_reset_seen, logic ctrl_select, logic [1:0] buf0_state,
                           logic [1:0] buf1_state, logic [1:0] cap_state, logic cap_buffer, logic [1:0] write,
                           logic [7:0] address0, logic [7:0] address1, logic [63:0] din);
    int tag;
    int read;

    seen_state[0]       = buf0_state;
    seen_state[1]       = buf1_state;
    seen_capture        = cap_state;
    seen_capture_buffer = cap_buffer;
    seen_capture_pick   = capture_pick;

    // Causes and starts
    freed_buffer = -1;
    if (fb_reset_seen === 1'b1 && seen_fb_reset !== 1'b1 && auto_on)
        start_cause = CAUSE_FB_RESET;
    if (ctrl_select === 1'b1 && seen_select !== 1'b1 && auto_on)
        start_cause = CAUSE_SELECT;
    if (capture_begin === 1'b1 && manual_capture !== 1'b1) begin
        buffer_cause[capture_pick] = start_cause;
        if (done_cycle[capture_pick] == cycle - 1)
            freed_buffer = int'(capture_pick);
        open_window(start_cause, EVENT_CAPTURE, int'(capture_pick), freed_buffer >= 0);
        start_cause     = CAUSE_STEADY;
        capture_started = cycle;
    end
    if (auto_train === 1'b1)
        open_window(buffer_cause[last_completed], EVENT_TRAINING, int'(last_completed), 1'b0);
    if (capture_end === 1'b1 && end_auto === 1'b1 && end_status inside {ST_SLIP, ST_FIFO_FULL, ST_DRIFT, ST_FLAGGED})
        start_cause = CAUSE_RETRY;
    if (train_done === 1'b1)
        done_cycle[train_buffer] = cycle;
    seen_select   = ctrl_select;
    seen_fb_reset = fb_reset_seen;

    // The packet taken in this cycle
    if (accept === 1'b1) begin
        tag  = int'(packet_tag);
        read = tag_read[tag];
        if (tag == outstanding_tag)
            outstanding_taken = 1'b1;
        if (read >= 0) begin
            take_read(read);
        end else if (tag == special_tag) begin
            take_special();
        end else if (tag == end_tag) begin
            end_taken = cycle;
            end_held  = buffer_words[end_buffer][end_entry];
        end
    end

    // Last cycle of a manual capture
    if (end_armed && end_cycle < 0 && capture_end === 1'b1 && end_auto !== 1'b1) begin
        end_cycle       = cycle;
        end_seen_status = end_status;
        end_seen_buffer = int'(cap_buffer);
    end

    // Writes that the next rising edge makes
    if (write[0] === 1'b1)
        buffer_words[0][address0] = din;
    if (write[1] === 1'b1)
        buffer_words[1][address1] = din;

    // The focus follows the next start once a window has closed
    if (!focus_locked && auto_on && cycle == last_event + SPAN + 1)
        choose_focus();
endfunction

function void open_window(int cause, int event_kind, int buffer, bit freed);
    window_cause.push_back(cause);
    window_event.push_back(event_kind);
    window_cycle.push_back(cycle);
    window_buffer.push_back(buffer);
    window_freed.push_back(freed);
    last_event = cycle;
endfunction

// Automatic mode runs from the cycle in which AUTO is taken until ABORT has
// stopped it, three cycles of settling after the ABORT
function bit automatic_at(longint when);
    return auto_taken >= 0 && when >= auto_taken && (abort_taken < auto_taken || when <= abort_taken + 3);
endfunction

function void take_read(int read);
    int buffer;
    buffer = read_buffer[read];
    read_taken[read]     = cycle;
    read_automatic[read] = automatic_at(cycle);
    read_in_use[read]    = seen_state[buffer] == STATE_TRAINING || (seen_capture != 2'd0 && seen_capture_buffer == buffer);
    read_freed[read]     = freed_buffer == buffer;
    read_held[read]      = buffer_words[buffer][read_entry[read]];
    read_at_cycle[cycle] = read;
    if (!read_automatic[read]) begin
        hold_until = cycle + READ_HOLD;
        for (longint skipped = cycle + 1; skipped < hold_until; skipped++)
            skip_reason[skipped] = $sformatf("the block replies to the CAPTURE_READ taken in cycle %0d with automatic mode stopped",
                                             cycle);
    end
endfunction

function void take_special();
    string name;
    special_taken = cycle;
    special_tag   = -1;
    check(cycle == special_planned, $sformatf("%s taken in cycle %0d, planned for cycle %0d",
                                              describe(special_packet), cycle, special_planned));
    case (special_packet[55:48])
        {CLASS_COMMAND, OP_AUTO}:  name = "AUTO";
        {CLASS_COMMAND, OP_ABORT}: name = "ABORT";
        default:                   name = "CONTROL write";
    endcase
    skip_reason[cycle] = $sformatf("the %s packet is taken in this cycle", name);
    if (name == "AUTO" || name == "ABORT") begin
        hold_until = cycle + 4;
        for (longint skipped = cycle + 1; skipped < hold_until; skipped++)
            skip_reason[skipped] = $sformatf("the block settles for three cycles after %s", name);
    end
    if (name == "AUTO") begin
        auto_taken   = cycle;
        auto_on = 1'b1;
        start_cause  = CAUSE_FIRST;
    end else if (name == "ABORT") begin
        abort_taken  = cycle;
        auto_on = 1'b0;
        open_window(CAUSE_ABORT, EVENT_ABORT, stream_buffer, 1'b0);
    end
endfunction

// During a capture the next start trains its buffer and captures into the
// other. Steady starts alternate between the two, twice the capture and
// then the training, so that the capture windows meet every phase of the
// pops over the steady starts.
function void choose_focus();
    int training;
    training = seen_state[0] == STATE_TRAINING ? 0 : (seen_state[1] == STATE_TRAINING ? 1 : -1);
    if (seen_capture != 2'd0) begin
        if (buffer_cause[seen_capture_buffer] != CAUSE_STEADY)
            stream_buffer = int'(seen_capture_buffer);
        else
            stream_buffer = steady_turn % 3 == 2 ? int'(seen_capture_buffer) : 1 - int'(seen_capture_buffer);
        steady_turn++;
    end else if (training >= 0) begin
        stream_buffer = steady_turn % 3 == 2 ? 1 - training : training;
        steady_turn++;
    end else begin
        stream_buffer = int'(seen_capture_pick);
    end
endfunction

// ------------------------------------------------------------------------------
//  Stream schedule
// ------------------------------------------------------------------------------
// Called at each falling edge after observe_edge. A packet queued here is on
// the port at this edge and taken in the next cycle, so at most one packet is
// ever waiting to be taken.
function int post_now(logic [63:0] packet, logic [3:0] status);
    int tag;
    int tries;
    tag   = next_tag;
    tries = 0;
    while (tag_state[tag] != TAG_FREE) begin
        tag = tag == 255 ? 1 : tag + 1;
        tries++;
        if (tries > 255)
            return -1;
    end
    next_tag             = tag == 255 ? 1 : tag + 1;
    packet[63:56]        = tag[7:0];
    tag_state[tag]       = TAG_QUEUED;
    tag_voided[tag]      = 1'b0;
    tag_packet[tag]      = packet;
    tag_expect[tag]      = status;
    tag_check_data[tag]  = 1'b0;
    tag_expect_data[tag] = 32'h0;
    tag_note[tag]        = -1;
    tag_visible[tag]     = -1;
    config_queue.push_back(packet);
    return tag;
endfunction

function void schedule_edge();
    int tag;
    int entry;
    if (end_armed && end_cycle == cycle)
        queue_end_read();
    if (!stream_on || !outstanding_taken || cycle + 1 < hold_until || config_queue.size() > 0)
        return;

    if (special_pending) begin
        tag = post_now(special_packet, ST_OK);
        if (tag < 0)
            return;
        special_pending = 1'b0;
        special_tag     = tag;
        special_planned = cycle + 1;
    end else begin
        // Entries 0 and 255 are left out, because a lost read returns the
        // word of one of them and could then look right
        entry = $urandom_range(1, PAIRS - 2);
        tag   = post_now(capture_read_packet(stream_buffer, entry), ST_BUSY);
        if (tag < 0)
            return;
        tag_read[tag] = read_tag.size();
        read_tag.push_back(tag);
        read_buffer.push_back(stream_buffer);
        read_entry.push_back(entry);
        read_planned.push_back(cycle + 1);
        read_taken.push_back(-1);
        read_automatic.push_back(1'b0);
        read_in_use.push_back(1'b0);
        read_freed.push_back(1'b0);
        read_held.push_back(64'h0);
        read_reply.push_back(4'hF);
        read_word.push_back(64'h0);
        read_replied.push_back(1'b0);
    end
    outstanding_tag   = tag;
    outstanding_taken = 1'b0;
    finish_queue.push_back(tag);
endfunction

// Takes the replies of the stream in order. A read's status is judged by
// judge_read, so its own expectation is set to what came.
virtual task finish_stream();
    int          tag;
    int          read;
    int          waited;
    logic [31:0] header;
    bit          voided;
    forever begin
        while (finish_queue.size() == 0)
            @(negedge port.clk);
        tag    = finish_queue.pop_front();
        read   = tag_read[tag];
        waited = 0;
        while ((tag_state[tag] == TAG_QUEUED || tag_state[tag] == TAG_SENT) && waited < REPLY_WAIT) begin
            @(negedge port.clk);
            waited++;
        end
        if (read >= 0) begin
            tag_read[tag] = -1;
            if (tag_state[tag] == TAG_REPLIED && !tag_voided[tag]) begin
                read_replied[read] = 1'b1;
                read_reply[read]  = tag_header[tag][19:16];
                read_word[read]    = {tag_data[tag][1], tag_data[tag][0]};
                tag_expect[tag]    = tag_header[tag][19:16];
            end
        end
        finish(tag, header, voided);
    end
endtask

// ------------------------------------------------------------------------------
//  Judgement
// ------------------------------------------------------------------------------
function string reply_text(logic [3:0] status, logic [63:0] word);
    if (status == ST_OK)
        return $sformatf("OK %h", word);
    return status_name(status);
endfunction

function string expected_text(int read);
    if (read_automatic[read] || read_in_use[read])
        return "BUSY";
    return $sformatf("OK %h", read_held[read]);
endfunction

// Returns the failure of a read, or an empty string
function string read_failure(int read);
    if (read_taken[read] != read_planned[read])
        return $sformatf("taken in cycle %0d, planned for cycle %0d", read_taken[read], read_planned[read]);
    if (!read_replied[read])
        return "no reply";
    if (read_automatic[read] && read_reply[read] == ST_OK && read_word[read] !== read_held[read]) begin
        if (read_freed[read])
            return $sformatf("OK with a wrong word at a capture start into the buffer that its training freed in the cycle before, the entry held %h",
                             read_held[read]);
        return $sformatf("OK with a wrong word while automatic mode runs, the entry held %h", read_held[read]);
    end
    if (read_automatic[read] && read_reply[read] != ST_BUSY)
        return "OK with the entry's word where automatic mode answers BUSY";
    if (!read_automatic[read] && (read_in_use[read] ? read_reply[read] != ST_BUSY
                                  : read_reply[read] != ST_OK || read_word[read] !== read_held[read]))
        return "differs from the manual rules with automatic mode stopped";
    return "";
endfunction

function void count_failure(int read, string failure);
    if (failure == "")
        return;
    if (read_taken[read] != read_planned[read])
        failed_late++;
    else if (!read_replied[read])
        failed_unreplied++;
    else if (read_automatic[read] && read_word[read] !== read_held[read]) begin
        failed_auto_wrong++;
        if (read_freed[read])
            failed_auto_freed++;
    end else if (read_automatic[read])
        failed_auto_word++;
    else
        failed_manual++;
endfunction

// Every read of the stream since the given read number
function void judge_reads(int first);
    string failure;
    for (int read = first; read < read_tag.size(); read++) begin
        stream_reads++;
        failure = read_failure(read);
        count_failure(read, failure);
        if (failure != "" && fail_lines < FAIL_LINES) begin
            fail_lines++;
            $display("READ FAIL  buffer %0d  entry %0d  cycle %0d  %s  expected %s: %s", read_buffer[read],
                     read_entry[read], read_taken[read], reply_text(read_reply[read], read_word[read]),
                     expected_text(read), failure);
        end
    end
endfunction

// One line per offset of each window since the given window number, under a
// line that names the start
function void report_windows(int first);
    int     read;
    int     reached;
    longint when;
    string  label;
    string  failure;
    for (int window = first; window < window_cycle.size(); window++) begin
        if (window_event[window] == EVENT_ABORT)
            $display("WINDOW  ABORT taken in cycle %0d, reads of buffer %0d", window_cycle[window],
                     window_buffer[window]);
        else if (window_freed[window])
            $display("WINDOW  %s %s start in cycle %0d, buffer %0d, which its training freed in the cycle before",
                     cause_name(window_cause[window]), event_name(window_event[window]), window_cycle[window],
                     window_buffer[window]);
        else
            $display("WINDOW  %s %s start in cycle %0d, buffer %0d", cause_name(window_cause[window]),
                     event_name(window_event[window]), window_cycle[window], window_buffer[window]);
        reached = 0;
        for (int offset = -SPAN; offset <= SPAN; offset++) begin
            when  = window_cycle[window] + offset;
            label = $sformatf("READ  %-8s %-8s %s%0d", cause_name(window_cause[window]),
                              event_name(window_event[window]), offset < 0 ? "-" : (offset > 0 ? "+" : " "),
                              offset < 0 ? -offset : offset);
            if (read_at_cycle.exists(when)) begin
                read    = read_at_cycle[when];
                failure = read_failure(read);
                window_reads++;
                reached++;
                if (failure == "")
                    failure = "PASS";
                else
                    failure = {"FAIL: ", failure};
                $display("%s  buffer %0d  entry %3d  cycle %0d  reply %s  expected %s  %s", label, read_buffer[read],
                         read_entry[read], when, reply_text(read_reply[read], read_word[read]), expected_text(read),
                         failure);
            end else if (skip_reason.exists(when)) begin
                window_skipped++;
                reached++;
                $display("%s  cycle %0d  not reachable: %s", label, when, skip_reason[when]);
            end else begin
                window_missed++;
                $display("%s  cycle %0d  FAIL: no read taken in this cycle", label, when);
            end
        end
        if (reached == 2 * SPAN + 1)
            windows_full[window_cause[window]][window_event[window]]++;
    end
endfunction

// ------------------------------------------------------------------------------
//  Sequence
// ------------------------------------------------------------------------------
// Queues a packet for the stream to send in its next free cycle and returns
// the cycle in which the block took it
virtual task send_special(input logic [63:0] packet, output longint taken);
    longint requested;
    requested       = cycle;
    special_taken   = -1;
    special_packet  = packet;
    special_pending = 1'b1;
    while (special_taken < 0 && cycle < requested + EVENT_LIMIT)
        @(negedge port.clk);
    taken = special_taken;
    check(taken >= 0, $sformatf("%s not taken within %0d cycles", describe(packet), EVENT_LIMIT));
endtask

virtual task send_control(input bit select_on);
    logic [31:0] value;
    longint      taken;
    value = (register_shadow[REG_CONTROL] & ~SELECT) | (select_on ? SELECT : 32'h0);
    send_special(reg_write_packet(REG_CONTROL, value), taken);
    shadow_write(REG_CONTROL, value);
endtask

// Waits for a window of the given event and cause after the given cycle, then
// until the window has closed, and returns the cycle of the start
virtual task wait_window(input int event_kind, input int cause, input longint after, output longint when);
    longint limit;
    int     seen;
    limit = cycle + EVENT_LIMIT;
    when  = -1;
    seen  = window_first;
    while (when < 0 && cycle < limit) begin
        for (; seen < window_cycle.size(); seen++)
            if (window_event[seen] == event_kind && window_cause[seen] == cause && window_cycle[seen] > after)
                when = window_cycle[seen];
        if (when < 0)
            @(negedge port.clk);
    end
    if (when < 0) begin
        fail($sformatf("no %s %s start within %0d cycles", cause_name(cause), event_name(event_kind), EVENT_LIMIT));
        when = cycle;
        return;
    end
    while (cycle <= when + SPAN + 1)
        @(negedge port.clk);
endtask

// Waits until a capture has recorded for the given cycles
virtual task wait_recording(input int cycles);
    longint limit;
    limit = cycle + EVENT_LIMIT;
    while (!(seen_capture == 2'd2 && cycle >= capture_started + cycles) && cycle < limit)
        @(negedge port.clk);
    check(seen_capture == 2'd2, $sformatf("no automatic capture recording within %0d cycles", EVENT_LIMIT));
endtask

// Ends the capture that records with an error of the given cause, with the
// stream on its buffer, and waits for the start that follows and its training
virtual task disturb(input int cause);
    longint started;
    longint start;
    longint training;
    wait_recording(200);
    focus_locked  = 1'b1;
    stream_buffer = int'(seen_capture_buffer);
    wait_cycles(SPAN + 2);
    started = cycle;
    case (cause)
        // Six fb_clk edges left out overflow the queue, a slip
        CAUSE_RETRY: jump_feedback(24);
        CAUSE_SELECT: begin
            send_control(1'b0);
            wait_cycles(40);
            send_control(1'b1);
        end
        default: begin
            set_pin(PIN_FEEDBACK_RESET, 1'b0, 1'b1, clk_half_ns * 0.3);
            wait_cycles(6);
            set_pin(PIN_FEEDBACK_RESET, 1'b1, 1'b1, clk_half_ns * 0.3);
        end
    endcase
    wait_window(EVENT_CAPTURE, cause, started, start);
    focus_locked = 1'b0;
    wait_window(EVENT_TRAINING, cause, start, training);
endtask

// Steady starts. In groups of four the fb_clk phase is stepped after each,
// by +1, +1, -3 and +1 cycles, so that the pops fall on each cycle of the slot
// in turn and end where they began.
virtual task steady_starts(input int count);
    longint when;
    when = cycle;
    for (int index = 0; index < count; index++) begin
        wait_window(EVENT_TRAINING, CAUSE_STEADY, when, when);
        if (count % 4 == 0) begin
            wait_cycles(100);
            jump_feedback(index % 4 == 2 ? -3 : 1);
        end
    end
endtask

// Reads both buffers whole with everything stopped: each entry must hold the
// word that the testbench kept, or sets it on the first call
virtual task compare_buffers(input string what, input bit keep);
    int changed;
    for (int buffer = 0; buffer < 2; buffer++) begin
        read_capture(buffer, 0, PAIRS - 1);
        changed = 0;
        for (int entry = 0; entry < PAIRS; entry++) begin
            if (keep) begin
                buffer_words[buffer][entry] = capture_readback[entry];
                continue;
            end
            checks++;
            if (!capture_read_ok[entry] || capture_readback[entry] !== buffer_words[buffer][entry]) begin
                if (changed < 4)
                    fail($sformatf("%s: buffer %0d entry %0d reads %h, the written words give %h", what, buffer,
                                   entry, capture_readback[entry], buffer_words[buffer][entry]));
                changed++;
            end
        end
        check(changed == 0, $sformatf("%s: %0d entries of buffer %0d differ from the written words", what, changed,
                                      buffer));
    end
endtask

virtual task auto_session(input int session, input int steady);
    string  what;
    int     first_read;
    int     training;
    longint auto_cycle;
    longint start;
    longint abort_cycle;
    longint limit;

    what         = $sformatf("session %0d", session);
    first_read   = read_tag.size();
    window_first = window_cycle.size();

    // Reads with automatic mode stopped, then AUTO and the first capture
    stream_buffer = int'(seen_capture_pick);
    focus_locked  = 1'b1;
    stream_on     = 1'b1;
    wait_cycles(40);
    send_special(command_packet(OP_AUTO, 0), auto_cycle);
    wait_window(EVENT_CAPTURE, CAUSE_FIRST, auto_cycle - 1, start);
    focus_locked = 1'b0;
    wait_window(EVENT_TRAINING, CAUSE_FIRST, start, start);

    steady_starts(steady);
    disturb(CAUSE_RETRY);
    disturb(CAUSE_SELECT);
    disturb(CAUSE_FB_RESET);
    steady_starts(1);

    // ABORT while a capture records and a training runs, with the stream on
    // the capture's buffer in even sessions and on the training's in odd ones
    wait_recording(300);
    training      = seen_state[0] == STATE_TRAINING ? 0 : (seen_state[1] == STATE_TRAINING ? 1 : -1);
    focus_locked  = 1'b1;
    stream_buffer = session % 2 == 1 && training >= 0 ? training : int'(seen_capture_buffer);
    wait_cycles(SPAN + 2);
    send_special(command_packet(OP_ABORT, 0), abort_cycle);
    while (cycle <= abort_cycle + SPAN)
        @(negedge port.clk);
    stream_on = 1'b0;
    limit     = cycle + REPLY_WAIT;
    while ((finish_queue.size() > 0 || !outstanding_taken) && cycle < limit)
        @(negedge port.clk);
    wait_cycles(4);

    wait_status($sformatf("%s: training ended after ABORT", what), STATUS_TRAINING | STATUS_CAPTURE | STATUS_AUTO,
                32'h0, 200);
    compare_buffers($sformatf("%s after ABORT", what), 1'b0);
    judge_reads(first_read);
    report_windows(window_first);
endtask

virtual task run_host_reads_auto();
    int sessions;
    int steady;
    if (!$value$plusargs("sessions=%d", sessions))
        sessions = 2;
    if (!$value$plusargs("steady=%d", steady))
        steady = 8;
    init_auto();
    host_reads_setup();

    // The stream needs every reply word taken at once
    sts_ready_percent = 100;
    compare_buffers("before the first session", 1'b1);
    fork
        finish_stream();
    join_none
    for (int session = 0; session < sessions; session++)
        auto_session(session, steady);

    $display("host_reads_auto: %0d windows, %0d offsets, %0d reads in them, %0d not reachable, %0d missed; %0d reads in all, %0d failed (%0d taken late, %0d without reply, %0d OK with the entry's word and %0d OK with a wrong word while automatic mode ran, %0d of those at a capture start into a buffer that its training freed in the cycle before, %0d against the manual rules)",
             window_cycle.size(), window_cycle.size() * (2 * SPAN + 1), window_reads, window_skipped, window_missed,
             stream_reads, failed_late + failed_unreplied + failed_auto_word + failed_auto_wrong + failed_manual,
             failed_late, failed_unreplied, failed_auto_word, failed_auto_wrong, failed_auto_freed, failed_manual);
    for (int cause = 0; cause < CAUSES; cause++)
        $display("host_reads_auto: %-8s %0d capture windows and %0d training windows with every offset read or explained",
                 cause_name(cause), windows_full[cause][EVENT_CAPTURE], windows_full[cause][EVENT_TRAINING]);
    $display("host_reads_auto: %0d ABORT windows with every offset read or explained",
             windows_full[CAUSE_ABORT][EVENT_ABORT]);

    check(window_missed == 0, $sformatf("host_reads_auto: %0d window offsets without a read or a reason", window_missed));
    check(failed_late == 0, $sformatf("host_reads_auto: %0d reads taken later than planned", failed_late));
    check(failed_unreplied == 0, $sformatf("host_reads_auto: %0d reads without a reply", failed_unreplied));
    check(failed_auto_word == 0,
          $sformatf("host_reads_auto: %0d reads replied OK with the entry's word while automatic mode ran",
                    failed_auto_word));
    check(failed_auto_wrong == 0,
          $sformatf("host_reads_auto: %0d reads replied OK with a wrong word while automatic mode ran, %0d of them at a capture start into a buffer that its training freed in the cycle before",
                    failed_auto_wrong, failed_auto_freed));
    check(failed_manual == 0, $sformatf("host_reads_auto: %0d reads with automatic mode stopped broke the manual rules",
                                        failed_manual));
    for (int cause = 0; cause < CAUSES; cause++)
        for (int event_kind = EVENT_CAPTURE; event_kind <= EVENT_TRAINING; event_kind++)
            check(windows_full[cause][event_kind] > 0,
                  $sformatf("host_reads_auto: no %s %s window with every offset read or explained",
                            cause_name(cause), event_name(event_kind)));
    check(windows_full[CAUSE_ABORT][EVENT_ABORT] > 0, "host_reads_auto: no ABORT window with every offset read or explained");
endtask

virtual task run();
    case (test_name)
        "host_reads":      run_host_reads();
        "host_reads_auto": run_host_reads_auto();
        default:           super.run();
    endcase
    end_run();
endtask

endclass

// ==============================================================================
//  Top level
// ==============================================================================
module host_reads_tb;

jessheim_dpd_tb_ports ports ();

jessheim_dpd dut (
    .clk        (ports.clk),
    .rst_n      (ports.rst_n),
    .fb_clk     (ports.fb_clk),
    .fb_rst_n   (ports.fb_rst_n),
    .tx_strobe  (ports.tx_strobe),
    .tx0_valid  (ports.tx_valid[0]),
    .tx0_first  (ports.tx_first[0]),
    .tx0_i      (ports.tx_i[0]),
    .tx0_q      (ports.tx_q[0]),
    .tx1_valid  (ports.tx_valid[1]),
    .tx1_first  (ports.tx_first[1]),
    .tx1_i      (ports.tx_i[1]),
    .tx1_q      (ports.tx_q[1]),
    .cfg_valid  (ports.cfg_valid),
    .cfg_data   (ports.cfg_data),
    .cfg_ready  (ports.cfg_ready),
    .sts_valid  (ports.sts_valid),
    .sts_last   (ports.sts_last),
    .sts_data   (ports.sts_data),
    .sts_ready  (ports.sts_ready),
    .dac0_valid (ports.dac0_valid),
    .dac0_i     (ports.dac0_i),
    .dac0_q     (ports.dac0_q),
    .dac1_valid (ports.dac1_valid),
    .dac1_i     (ports.dac1_i),
    .dac1_q     (ports.dac1_q),
    .fb_i       (ports.fb_i),
    .fb_q       (ports.fb_q),
    .scan_mode  (ports.scan_mode),
    .scan_en    (ports.scan_en),
    .scan_in    (ports.scan_in),
    .scan_out   (ports.scan_out)
);

host_reads_bench bench;
bit              ready = 1'b0;

always @(posedge ports.clk)
    if (ready)
        bench.cycle++;

// The unit's state of this cycle is observed before the stream queues the
// packet for the next one, and both before the testbench drives the ports.
// The block waits for the run's own process to queue its packets at this
// edge, because the order of the two would otherwise follow the build.
always @(negedge ports.clk)
    if (ready) begin
        #0;
        bench.observe_edge(dut.u_config.accept, dut.u_config.packet_tag, dut.u_capture.capture_begin,
                           dut.u_capture.cmd_capture, dut.u_capture.capture_pick, dut.u_capture.auto_train,
                           dut.u_capture.last_completed, dut.u_capture.capture_end, dut.u_capture.end_auto,
                           dut.u_capture.end_status, dut.u_capture.train_done, dut.u_capture.train_buffer,
                           dut.u_capture.fb_reset_seen, dut.u_capture.ctrl_select, dut.u_capture.buf0_state,
                           dut.u_capture.buf1_state, dut.u_capture.cap_state, dut.u_capture.cap_buffer,
                           {dut.u_capture.u_buffer1.men && dut.u_capture.u_buffer1.wen,
                            dut.u_capture.u_buffer0.men && dut.u_capture.u_buffer0.wen},
                           dut.u_capture.u_buffer0.addr, dut.u_capture.u_buffer1.addr, dut.u_capture.record_data);
        bench.schedule_edge();
        bench.falling_edge();
        ports.tx_valid  = bench.drive_tx_valid;
        ports.tx_first  = bench.drive_tx_first;
        ports.tx_i      = bench.drive_tx_i;
        ports.tx_q      = bench.drive_tx_q;
        ports.cfg_valid = bench.drive_cfg_valid;
        ports.cfg_data  = bench.drive_cfg_data;
        ports.sts_ready = bench.drive_sts_ready;
    end

// ==============================================================================
//  Resets, clocks and watchdog
// ==============================================================================
// Reset pin changes requested by the testbench
task automatic apply_pin();
    #(bench.pin_delay_ns);
    if (bench.pin_name == bench.PIN_CORE_RESET)
        ports.rst_n = bench.pin_value;
    else
        ports.fb_rst_n = bench.pin_value;
    bench.pin_pending = 1'b0;
endtask

always @(posedge ports.clk)
    if (ready && bench.pin_pending && bench.pin_on_rise)
        apply_pin();

always @(negedge ports.clk)
    if (ready && bench.pin_pending && !bench.pin_on_rise)
        apply_pin();

always @(posedge ports.fb_clk)
    if (ready)
        {ports.fb_i, ports.fb_q} <= bench.feedback_edge();

// The sample on the feedback port before the edge is the one taken at it
always @(posedge ports.fb_clk)
    if (ready)
        bench.note_feedback_edge({ports.fb_i, ports.fb_q});

// Both resets fall just after time 0, so they act before the first clk edge
initial begin
    #0.1;
    ports.rst_n    = 1'b0;
    ports.fb_rst_n = 1'b0;
end

// Clocks
initial begin
    wait (ready);
    forever begin
        #(bench.clk_half_ns);
        ports.clk = ~ports.clk;
    end
end

// Feedback clock as in the locked testbench: ideal rising edges advanced by
// the current period, with alignment requests and phase jumps
initial begin
    real rise_ns;
    real jump_ns;
    wait (ready);
    rise_ns = bench.fb_period_ns * (1.0 / 3.0 + 0.5);
    forever begin
        if (bench.fb_align) begin
            bench.fb_align = 1'b0;
            do
                @(negedge ports.clk);
            while (ports.tx_strobe !== 1'b1);
            @(posedge ports.clk);
            rise_ns = $realtime + bench.fb_offset_ns;
        end
        #(bench.feedback_rise_ns(rise_ns) - $realtime);
        ports.fb_clk     = 1'b1;
        jump_ns          = bench.fb_jump_ns;
        bench.fb_jump_ns = 0.0;
        #(rise_ns + (bench.fb_period_ns + jump_ns) / 2.0 - $realtime);
        ports.fb_clk = 1'b0;
        rise_ns += bench.fb_period_ns + jump_ns + bench.feedback_shift_ns();
    end
end

// Watchdog, 3 ms unless +watchdog_ms gives another limit
initial begin
    wait (ready);
    while ($realtime < bench.watchdog_ns)
        #(100_000.0);
    bench.fail($sformatf("watchdog: the run did not end within %0.3f ms", bench.watchdog_ns / 1.0e6));
    bench.end_run();
end

initial begin
    bench = new(ports);
    bench.start();
    ready = 1'b1;
    bench.run();
end

endmodule
