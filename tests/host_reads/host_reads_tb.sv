// ==============================================================================
// host_reads_tb.sv : host capture reads during trainings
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
//  Run: host_reads
// ------------------------------------------------------------------------------
// Each round fills both buffers, reads them as reference, and trains from the
// last completed one while the other is read. The trained buffer alternates
// between rounds, and the stream starts 0 to 7 cycles after the TRAIN packet.
virtual task run_host_reads();
    int    lead;
    int    earlier;
    string what;

    if (!$value$plusargs("rounds=%d", rounds))
        rounds = 8;
    host_reads_setup();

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
endtask

// ------------------------------------------------------------------------------
//  Run: host_reads_auto
// ------------------------------------------------------------------------------
// An automatic training starts in the cycle after its capture completes, with
// no packet between, so a CAPTURE_READ of the buffer can be taken in that one
// cycle. Each trial reads the capture's buffer back to back from AUTO on and
// clears SELECT once STATUS shows the training, so that the buffer keeps its
// capture for the readback.
virtual task auto_window_trial(input int trial);
    int          tags [$];
    int          tag;
    int          target;
    int          count;
    int          entries [$];
    logic [63:0] words [$];
    longint      transfers [$];
    longint      first_busy;
    bit          training_seen;
    logic [31:0] header;
    logic [31:0] data0;
    logic [31:0] value;
    bit          voided;
    string       what;

    what          = $sformatf("automatic trial %0d", trial);
    target        = -1;
    first_busy    = -1;
    training_seen = 1'b0;
    count         = 0;
    wait_cycles($urandom_range(0, 9));
    command(OP_AUTO, 0, ST_OK, data0);

    // Both buffers until one is BUSY, then that one
    while (!training_seen && (first_busy < 0 || cycle < first_busy + 3000)) begin
        count++;
        if (first_busy >= 0 && cycle > first_busy + 1000 && count % 8 == 0) begin
            post(reg_read_packet(REG_STATUS), ST_OK, 1'b0, 32'h0, tag);
            stream_kind[tag] = KIND_STATUS;
        end else begin
            post(capture_read_packet(target < 0 ? count % 2 : target, $urandom_range(1, PAIRS - 1)), ST_OK, 1'b0,
                 32'h0, tag);
            stream_kind[tag] = KIND_OTHER;
            tag_note[tag]    = int'(tag_packet[tag][39:32]);
        end
        tags.push_back(tag);
        while (tags.size() >= 3 || (training_seen && tags.size() > 0)) begin
            tag = tags.pop_front();
            while (tag_state[tag] == TAG_QUEUED || tag_state[tag] == TAG_SENT)
                @(negedge port.clk);

            // BUSY is the rule while the buffer is captured into or trained from
            if (stream_kind[tag] == KIND_STATUS) begin
                training_seen = tag_data[tag][0][2];
            end else if (tag_header[tag][19:16] == ST_BUSY) begin
                tag_expect[tag] = ST_BUSY;
                if (target < 0) begin
                    target     = int'(tag_packet[tag][44]);
                    first_busy = tag_transfer[tag];
                end
            end else if (target >= 0 && int'(tag_packet[tag][44]) == target) begin
                entries.push_back(tag_note[tag]);
                words.push_back({tag_data[tag][1], tag_data[tag][0]});
                transfers.push_back(tag_transfer[tag]);
            end
            finish(tag, header, voided);
        end
    end
    check(training_seen, $sformatf("%s: no automatic training seen within 3,000 cycles of the first BUSY reply", what));

    // Clearing SELECT ends the next capture, which counts as one failed
    select_chain(1'b0);
    wait_status("automatic training ended", STATUS_TRAINING, 32'h0, 1200);
    command(OP_ABORT, 0, ST_OK, data0);
    read_status(value);
    check(value[23:16] <= 8'd1, $sformatf("%s: STATUS %h, an automatic capture failed before SELECT was cleared",
                                          what, value));
    if (target < 0)
        return;
    read_capture(target, 0, PAIRS - 1);
    foreach (entries[index]) begin
        reads_during++;
        checks++;
        if (!capture_read_ok[entries[index]] || words[index] !== capture_readback[entries[index]])
            fail($sformatf("%s: CAPTURE_READ of buffer %0d entry %0d between the capture and its training returned %h, which differs from the word read outside the training %h (packet in cycle %0d, entry 0 holds %h)",
                           what, target, entries[index], words[index], capture_readback[entries[index]],
                           transfers[index], capture_readback[0]));
    end
    $display("%s: buffer %0d, capture BUSY from cycle %0d, %0d reads taken between the capture and its training",
             what, target, first_busy, entries.size());
    select_chain(1'b1);
    wait_slots(8);
endtask

virtual task run_host_reads_auto();
    int trials;
    if (!$value$plusargs("trials=%d", trials))
        trials = 24;
    host_reads_setup();
    for (int trial = 0; trial < trials; trial++)
        auto_window_trial(trial);
    $display("host_reads: %0d automatic trials, %0d reads checked during trainings (taken between a capture and its training)",
             trials, reads_during);
    check(reads_during > 0, "host_reads: no CAPTURE_READ was taken between an automatic capture and its training");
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

always @(negedge ports.clk)
    if (ready) begin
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
//  Port traces
// ==============================================================================
// Edges count from the first clk edge of the run. The trace blocks keep their
// own count, because the bench's cycle count moves at the same edge.
int          reply_file  = 0;
int          port_file   = 0;
longint      trace_edges = 0;
longint      reply_edge;
logic [31:0] reply_words [$];
logic [78:0] outputs;
logic [78:0] outputs_before = {79{1'bx}};

initial begin
    string path;
    if ($value$plusargs("reply_trace=%s", path)) begin
        reply_file = $fopen(path, "w");
        if (reply_file == 0)
            $fatal(1, "host_reads: cannot open %s", path);
    end
    if ($value$plusargs("port_trace=%s", path)) begin
        port_file = $fopen(path, "w");
        if (port_file == 0)
            $fatal(1, "host_reads: cannot open %s", path);
    end
end

// One line per reply: the edge of its header, then its words
always @(posedge ports.clk)
    if (ready) begin
        trace_edges++;
        if (reply_file != 0 && ports.sts_valid === 1'b1 && ports.sts_ready === 1'b1) begin
            string line;
            if (reply_words.size() == 0)
                reply_edge = trace_edges;
            reply_words.push_back(ports.sts_data);
            if (ports.sts_last !== 1'b0) begin
                line = $sformatf("%010d", reply_edge);
                foreach (reply_words[index])
                    line = {line, $sformatf(" %h", reply_words[index])};
                $fdisplay(reply_file, "%s", line);
                reply_words.delete();
            end
        end
    end

// One line for each edge at which an output differs from the edge before
always @(posedge ports.clk)
    if (ready && port_file != 0) begin
        outputs = {ports.tx_strobe, ports.cfg_ready, ports.sts_valid, ports.sts_last, ports.sts_data,
                   ports.dac0_valid, ports.dac0_i, ports.dac0_q, ports.dac1_valid, ports.dac1_i, ports.dac1_q};
        if (outputs !== outputs_before)
            $fdisplay(port_file, "%010d %h", trace_edges, outputs);
        outputs_before = outputs;
    end

final begin
    if (reply_file != 0)
        $fclose(reply_file);
    if (port_file != 0)
        $fclose(port_file);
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
