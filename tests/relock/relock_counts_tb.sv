// ==============================================================================
// relock_counts_tb.sv : run counts after a lock, at the ports
// ==============================================================================

`timescale 1ns / 1ps

// ==============================================================================
//  Testbench
// ==============================================================================
class relock_counts_bench extends jessheim_dpd_bench;

localparam int POLL_LIMIT   = 400;
localparam int QUIET_CYCLES = 24;
localparam int IN_FLIGHT    = 4;

// Pairing as the capture unit shows it, for the log only
longint      lock_cycle;
bit          lock_seen;
int          lock_pops;
int          lock_count;
string       lock_notes [$];

function new(virtual jessheim_dpd_tb_ports port);
    super.new(port);
    lock_seen  = 1'b0;
    lock_pops  = 0;
    lock_count = 0;
endfunction

// Called at each falling edge with the unit's pairing signals. It notes
// each lock and what the pop in the cycle after it met.
function void observe_pairing(logic lock_now, logic pop_valid, logic [3:0] run_late, logic [3:0] run_early,
                              logic skip_now, logic slip_now);
    string outcome;
    if (lock_seen && cycle == lock_cycle + 1) begin
        lock_seen = 1'b0;
        if (pop_valid === 1'b1) begin
            lock_pops++;
            outcome = "paired";
            if (slip_now === 1'b1)
                outcome = "a slip";
            else if (skip_now === 1'b1)
                outcome = "a skip";
            lock_notes.push_back($sformatf("lock pop in cycle %0d, a pop in the cycle after it with RUN_LATE %0d and RUN_EARLY %0d: %s",
                                           lock_cycle, run_late, run_early, outcome));
        end
    end
    if (lock_now === 1'b1) begin
        lock_seen  = 1'b1;
        lock_cycle = cycle;
        lock_count++;
    end
endfunction

// ------------------------------------------------------------------------------
//  Run: relock_counts
// ------------------------------------------------------------------------------
// A capture records while a phase jump of three cycles makes every pair read
// late, so RUN_LATE reaches 8 and waits for the capture's end. Six fb_clk
// edges are then left out, so the queue overflows: a slip, which ends the
// capture with SLIP and leaves the count as it was. The edge after the gap is
// followed by another one cycle later, a phase jump of -3 cycles, so the lock
// pop after the slip has a pop in the next cycle. Every lock clears both run
// counts, so that pop pairs and pairing stays locked, without SLIP_SEEN and
// without a realignment until eight pairs have been counted since the lock.
virtual task relock_case(input string what);
    int          capture_tag;
    int          tags [$];
    int          tag;
    int          edges;
    int          reads;
    int          unlocked;
    real         interval;
    longint      seen_at;
    longint      locked_at;
    longint      limit;
    longint      polled [$];
    logic [31:0] values [$];
    logic [31:0] header;
    bit          voided;

    post(command_packet(OP_CAPTURE, 0), ST_SLIP, 1'b0, 32'h0, capture_tag);
    wait_status($sformatf("CAPTURE recording (%s)", what), STATUS_CAPTURE, 32'h2, 400);
    jump_feedback(3);
    wait_slots(12);

    // The gap, then the short period after it
    edges      = taken_edges;
    fb_jump_ns = 24.0 * 2.0 * clk_half_ns;
    while (taken_edges < edges + 1)
        @(negedge port.clk);
    fb_jump_ns = -3.0 * 2.0 * clk_half_ns;

    // STATUS back to back until the lock after the slip has lasted
    locked_at = -1;
    unlocked  = 0;
    limit     = cycle + POLL_LIMIT;
    while (cycle < limit && (locked_at < 0 || cycle < locked_at + QUIET_CYCLES + 8)) begin
        post(reg_read_packet(REG_STATUS), ST_OK, 1'b0, 32'h0, tag);
        tags.push_back(tag);
        while (tags.size() >= IN_FLIGHT || (tags.size() > 0 && tag_state[tags[0]] == TAG_REPLIED)) begin
            tag = tags.pop_front();
            finish(tag, header, voided);
            if (voided)
                continue;
            check_status(tag_data[tag][0]);
            polled.push_back(tag_transfer[tag]);
            values.push_back(tag_data[tag][0]);
            if (!tag_data[tag][0][4])
                unlocked++;
            else if (unlocked > 0 && locked_at < 0)
                locked_at = tag_transfer[tag];
        end
    end
    while (tags.size() > 0)
        finish(tags.pop_front(), header, voided);
    finish(capture_tag, header, voided);

    interval = taken_time[(edges + 2) % TAKEN_EDGES] - taken_time[(edges + 1) % TAKEN_EDGES];
    check(interval > 2.0 * clk_half_ns - 0.01 && interval < 2.0 * clk_half_ns + 0.01,
          $sformatf("%s: the two fb_clk edges after the gap came %0.3f ns apart, one clk period expected", what,
                    interval));
    check(unlocked > 0 && locked_at >= 0,
          $sformatf("%s: STATUS showed no slip and lock after the gap (%0d reads unlocked)", what, unlocked));

    // Every STATUS taken in the cycles after the lock
    reads = 0;
    foreach (polled[index])
        if (locked_at >= 0 && polled[index] >= locked_at && polled[index] <= locked_at + QUIET_CYCLES) begin
            reads++;
            check((values[index] & (STATUS_LOCKED | STATUS_SLIP_SEEN | STATUS_REALIGNS)) == STATUS_LOCKED,
                  $sformatf("%s: STATUS %h taken %0d cycles after the first one that showed the lock, expected LOCKED without SLIP_SEEN and REALIGNS 0",
                            what, values[index], polled[index] - locked_at));
        end
    check(reads >= QUIET_CYCLES / 4, $sformatf("%s: only %0d STATUS reads within %0d cycles of the lock", what, reads,
                                               QUIET_CYCLES));
    $display("%s: lock first seen in cycle %0d, %0d STATUS reads in the %0d cycles after it", what, locked_at, reads,
             QUIET_CYCLES);
endtask

virtual task run_relock_counts();
    bring_up();
    tone_setup(6, 18);
    calibrate_mid_slot("relock counts calibration");
    relock_case($sformatf("relock after a slip at L = %0d", chain_lag[0]));
    foreach (lock_notes[index])
        $display("pairing: %s", lock_notes[index]);
    $display("relock_counts: %0d locks, %0d of them with a pop in the cycle after the lock pop", lock_count, lock_pops);
    check(lock_pops > 0, "relock_counts: no lock pop was followed by a pop in the next cycle");
endtask

virtual task run();
    case (test_name)
        "relock_counts": run_relock_counts();
        default:         super.run();
    endcase
    end_run();
endtask

endclass

// ==============================================================================
//  Top level
// ==============================================================================
module relock_counts_tb;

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

relock_counts_bench bench;
bit                 ready = 1'b0;

always @(posedge ports.clk)
    if (ready)
        bench.cycle++;

// The block waits for the run's own process to queue its packets at this
// edge, because the order of the two would otherwise follow the build
always @(negedge ports.clk)
    if (ready) begin
        #0;
        bench.observe_pairing(dut.u_capture.lock_now, dut.u_capture.pop_valid, dut.u_capture.run_late,
                              dut.u_capture.run_early, dut.u_capture.skip_now, dut.u_capture.slip_now);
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
