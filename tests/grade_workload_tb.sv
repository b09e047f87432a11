// ==============================================================================
// grade_workload_tb.sv : workload run at the feedback rate of either grade
// ==============================================================================

`timescale 1ns / 1ps

// ==============================================================================
//  Testbench
// ==============================================================================
// The workload run sets fb_clk to 30.075 ns, the 133 MHz grade's ADC clock,
// before its bring-up. At 177.333 MHz that brings 0.75 samples a slot, so the
// bring-up of that run sets fb_clk back to four clk periods. The plusarg
// +workload_fixed_rate keeps 30.075 ns, which must fail at 5.639 ns.
class jessheim_dpd_grade_bench extends jessheim_dpd_bench;

function new(virtual jessheim_dpd_tb_ports ports);
    super.new(ports);
endfunction

virtual task bring_up();
    if (test_name == "workload" && !$test$plusargs("workload_fixed_rate"))
        fb_period_ns = 8.0 * clk_half_ns;
    super.bring_up();
endtask

endclass

// ==============================================================================
//  Top level
// ==============================================================================
// The top level of jessheim_dpd_tb, which is locked, with the grade bench in
// place of its own
module jessheim_dpd_grade_tb;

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

jessheim_dpd_grade_bench bench;
bit                      ready = 1'b0;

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

// Reset pins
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

// Feedback samples
always @(posedge ports.fb_clk)
    if (ready)
        {ports.fb_i, ports.fb_q} <= bench.feedback_edge();

always @(posedge ports.fb_clk)
    if (ready)
        bench.note_feedback_edge({ports.fb_i, ports.fb_q});

// Resets at time 0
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

// Watchdog
initial begin
    wait (ready);
    while ($realtime < bench.watchdog_ns)
        #(100_000.0);
    bench.fail($sformatf("watchdog: the run did not end within %0.3f ms", bench.watchdog_ns / 1.0e6));
    bench.end_run();
end

// Run start
initial begin
    bench = new(ports);
    bench.start();
    ready = 1'b1;
    bench.run();
end

endmodule
