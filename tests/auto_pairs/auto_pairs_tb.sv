// ==============================================================================
// auto_pairs_tb.sv : automatic captures checked for a passed-over pair
// ==============================================================================

`timescale 1ns / 1ps

// ==============================================================================
//  Testbench
// ==============================================================================
class auto_pairs_bench extends jessheim_dpd_bench;

// The automatic capture of each buffer whose first pair the buffer holds:
// its start cycle, REALIGNS at its start and at its first pair. -1 when none.
longint started        [2];
int     start_realigns [2];
int     first_realigns [2];
int     passed_checked;
int     captures_checked;

function new(virtual jessheim_dpd_tb_ports port);
    super.new(port);
endfunction

// No pair within two cycles of L that was popped after an automatic capture
// started may be passed over before its first recorded pair. A pop in the
// start cycle gives its pair in the next cycle, when the capture waits, so
// the pops from the start cycle on are tested. The pairing offset at the
// start follows from the first pair's offset and the realignments made while
// the capture waited.
function void check_passed_over(string what, int buffer, int first_pairing);
    longint rise;
    int     pairing_before;
    int     age;
    int     error;
    int     count;
    if (started[buffer] < 0 || segment_first_edge <= 0) begin
        $display("%s: no automatic capture recorded from entry 0 in this session", what);
        return;
    end
    pairing_before = first_pairing - realign_sign * (first_realigns[buffer] - start_realigns[buffer]);
    count          = 0;
    for (rise = last_popped(started[buffer] - 1) + 1; rise < segment_first_edge; rise++)
        if (!(first_pairing == pairing_before - 1 && rise == segment_first_edge - 1)) begin
            age   = pair_age(lag_chain, rise, int'(rise) + pairing_before);
            error = age - lag_of[lag_chain];
            count++;
            check(age != NO_AGE && (error > RECORD_ERROR || error < -RECORD_ERROR),
                  $sformatf("%s: the pair of edge %0d (pop cycle %0d, lag error %0d) came after the automatic capture started (cycle %0d) and was passed over; recording began at edge %0d",
                            what, rise, pop_cycle(rise), error, started[buffer], segment_first_edge));
        end
    passed_checked += count;
    captures_checked++;
    $display("%s: automatic capture started in cycle %0d, recording from edge %0d (pop cycle %0d), %0d pops before it checked, pairing offset %0d at the start",
             what, started[buffer], segment_first_edge, pop_cycle(segment_first_edge), count, pairing_before);
endfunction

virtual task auto_pairs(input string what, input int cycles);
    logic [31:0] data0;
    logic [31:0] value;
    longint      when;
    longint      previous;
    longint      start;
    longint      not_waiting;
    longint      first_waiting;
    longint      last_waiting;
    int          segments;
    int          first_pairing;
    bit          found;

    started[0] = -1;
    started[1] = -1;
    auto_first.push_back(cycle);
    auto_last.push_back(-1);
    command(OP_AUTO, 0, ST_OK, data0);
    auto_running  = 1'b1;
    auto_errors   = 0;
    start         = cycle;
    previous      = cycle;
    first_waiting = -1;
    last_waiting  = -1;
    not_waiting   = cycle;
    while (cycle - start < cycles) begin
        poll_status(value, when);
        if (value[1:0] == 2'd1) begin
            if (first_waiting < 0) begin
                first_waiting = when;
                not_waiting   = previous;
            end
            last_waiting = when;
        end else if (first_waiting >= 0) begin
            if (value[1:0] == 2'd2) begin
                if (when - not_waiting > figure_wait)
                    figure_wait = int'(when - not_waiting);
                check(last_waiting - first_waiting <= (lag_fault == "wait" ? 1 : 4 * WAIT_PAIRS),
                      $sformatf("%s: an automatic capture waited from cycle %0d to at least cycle %0d, more than %0d pairs",
                                what, first_waiting, last_waiting, WAIT_PAIRS));
            end
            first_waiting = -1;
        end
        previous = when;
    end
    check(first_waiting < 0 || last_waiting - first_waiting <= 4 * WAIT_PAIRS,
          $sformatf("%s: an automatic capture waited from cycle %0d to at least cycle %0d", what, first_waiting,
                    last_waiting));
    command(OP_ABORT, 0, ST_OK, data0);
    auto_running = 1'b0;
    wait_cycles(8);
    auto_last[auto_last.size() - 1] = cycle;

    for (int index = 0; index < 2; index++) begin
        read_capture(index, 0, PAIRS - 1);
        check_pairs($sformatf("%s (buffer %0d)", what, index), lag_chain, -1, pairing, 1'b0, segments,
                    first_pairing);
        check_passed_over($sformatf("%s (buffer %0d)", what, index), index, first_pairing);
        found = 1'b0;
        foreach (pairings[position])
            found |= pairings[position] == first_pairing;
        check(found, $sformatf("%s buffer %0d: pairing offset %0d, which REALIGNS since the lock does not explain",
                               what, index, first_pairing));
    end
endtask

virtual task run();
    passed_checked   = 0;
    captures_checked = 0;
    super.run();
endtask

function void report_probe();
    $display("auto_pairs: %0d automatic captures checked, %0d pops before their first pairs", captures_checked,
             passed_checked);
endfunction

endclass

// ==============================================================================
//  Top level
// ==============================================================================
module auto_pairs_tb;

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

auto_pairs_bench bench;
bit                ready = 1'b0;

// Start and first pair of each automatic capture, from the capture unit
longint pending_cycle    = -1;
int     pending_realigns = 0;
bit     pending_auto     = 1'b0;

always @(negedge ports.clk)
    if (ready) begin
        if (dut.u_capture.capture_begin && !dut.u_capture.start_slip) begin
            pending_cycle    = bench.cycle;
            pending_realigns = int'(dut.u_capture.realigns);
            pending_auto     = !dut.u_capture.cmd_capture;
        end
        if (dut.u_capture.record && dut.u_capture.capture_state == 2'd1) begin
            if (pending_auto && pending_cycle >= 0) begin
                bench.started[dut.u_capture.capture_target]        = pending_cycle;
                bench.start_realigns[dut.u_capture.capture_target] = pending_realigns;
                bench.first_realigns[dut.u_capture.capture_target] = int'(dut.u_capture.realigns);
            end
            pending_cycle = -1;
        end
    end

final
    if (bench != null)
        bench.report_probe();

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

// Each fb_clk rising edge is placed at an ideal time that advances by the
// current period, so an offset of a few ppm is kept exactly on average although
// each delay is rounded to the picosecond. Jitter moves single edges and does
// not accumulate. An alignment request places the next rising edge
// fb_offset_ns after a sampling edge, which sets the phase against the slot. A
// phase jump stretches or shortens both halves of one period.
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

// Watchdog, 3 ms unless +watchdog_ms or the run itself gives a longer limit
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
