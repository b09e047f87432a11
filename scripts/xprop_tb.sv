// ==============================================================================
// xprop_tb.sv : unknown outputs after reset of the netlist
// ==============================================================================

`timescale 1ns/1ps

module xprop_tb;

    localparam realtime CLK_PERIOD    = 7.519;
    localparam realtime FB_PERIOD     = 30.076;
    localparam int      RESET_CYCLES  = 16;
    localparam int      SETTLE_CYCLES = 2;
    localparam int      RUN_CYCLES    = 400;

    logic               clk;
    logic               fb_clk;
    logic               rst_n;
    logic               fb_rst_n;

    wire                cfg_ready;
    wire                sts_valid;
    wire                sts_last;
    wire  [31:0]        sts_data;
    wire                tx_strobe;
    wire                dac0_valid;
    wire  [13:0]        dac0_i;
    wire  [13:0]        dac0_q;
    wire                dac1_valid;
    wire  [13:0]        dac1_i;
    wire  [13:0]        dac1_q;
    wire  [15:0]        scan_out;

    // ------------------------------------------------------------------------------
    //  Design with idle inputs
    // ------------------------------------------------------------------------------
    jessheim_dpd dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .fb_clk     (fb_clk),
        .fb_rst_n   (fb_rst_n),
        .tx_strobe  (tx_strobe),
        .tx0_valid  (1'b0),
        .tx0_first  (1'b0),
        .tx0_i      (14'd0),
        .tx0_q      (14'd0),
        .tx1_valid  (1'b0),
        .tx1_first  (1'b0),
        .tx1_i      (14'd0),
        .tx1_q      (14'd0),
        .cfg_valid  (1'b0),
        .cfg_data   (64'd0),
        .cfg_ready  (cfg_ready),
        .sts_valid  (sts_valid),
        .sts_last   (sts_last),
        .sts_data   (sts_data),
        .sts_ready  (1'b1),
        .dac0_valid (dac0_valid),
        .dac0_i     (dac0_i),
        .dac0_q     (dac0_q),
        .dac1_valid (dac1_valid),
        .dac1_i     (dac1_i),
        .dac1_q     (dac1_q),
        .fb_i       (12'd0),
        .fb_q       (12'd0),
        .scan_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (16'd0),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------------
    //  Clocks
    // ------------------------------------------------------------------------------
    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD / 2) clk = ~clk;
    end

    initial begin
        fb_clk = 1'b0;
        forever #(FB_PERIOD / 2) fb_clk = ~fb_clk;
    end

    // ------------------------------------------------------------------------------
    //  Watched outputs
    // ------------------------------------------------------------------------------
    localparam int CONTROLS = 6;
    localparam int WORDS    = 4;

    string names [CONTROLS + WORDS] = '{
        "cfg_ready", "sts_valid", "sts_last", "tx_strobe", "dac0_valid", "dac1_valid",
        "dac0_i", "dac0_q", "dac1_i", "dac1_q"
    };

    int      checked   [CONTROLS + WORDS];
    int      unknown   [CONTROLS + WORDS];
    realtime first_bad [CONTROLS + WORDS];
    bit      dac_armed [2];

    function automatic bit is_unknown(int signal);
        case (signal)
            0:       return $isunknown(cfg_ready);
            1:       return $isunknown(sts_valid);
            2:       return $isunknown(sts_last);
            3:       return $isunknown(tx_strobe);
            4:       return $isunknown(dac0_valid);
            5:       return $isunknown(dac1_valid);
            6:       return $isunknown(dac0_i);
            7:       return $isunknown(dac0_q);
            8:       return $isunknown(dac1_i);
            default: return $isunknown(dac1_q);
        endcase
    endfunction

    function automatic void sample(int signal);
        checked[signal]++;
        if (is_unknown(signal)) begin
            if (unknown[signal] == 0) begin
                first_bad[signal] = $realtime;
            end
            unknown[signal]++;
        end
    endfunction

    // Control outputs are checked from a few cycles into the reset on. The dac
    // words of a chain are checked from the cycle after its first valid pulse,
    // because the dac registers load only with the valid pulse.
    task automatic watch_cycle();
        for (int signal = 0; signal < CONTROLS; signal++) begin
            sample(signal);
        end
        for (int chain = 0; chain < 2; chain++) begin
            if (dac_armed[chain]) begin
                sample(CONTROLS + 2 * chain);
                sample(CONTROLS + 2 * chain + 1);
            end
        end
        if (dac0_valid === 1'b1) begin
            dac_armed[0] = 1'b1;
        end
        if (dac1_valid === 1'b1) begin
            dac_armed[1] = 1'b1;
        end
    endtask

    // ------------------------------------------------------------------------------
    //  Reset, release and idle run
    // ------------------------------------------------------------------------------
    initial begin
        int      failed;
        realtime released;
        rst_n    = 1'b0;
        fb_rst_n = 1'b0;
        repeat (SETTLE_CYCLES) @(negedge clk);
        for (int cycle = SETTLE_CYCLES; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
            @(negedge clk);
            if (cycle == RESET_CYCLES) begin
                rst_n    = 1'b1;
                fb_rst_n = 1'b1;
                released = $realtime;
            end
            watch_cycle();
        end

        // ------------------------------------------------------------------------------
        //  Report
        // ------------------------------------------------------------------------------
        failed = 0;
        $display("%-11s %-8s %-8s %-7s %s", "output", "checked", "unknown", "result", "first unknown");
        foreach (names[signal]) begin
            if (checked[signal] == 0) begin
                $display("%-11s %-8d %-8s %-7s %s", names[signal], 0, "-", "FAIL",
                         "never checked, no valid pulse");
                failed++;
            end else if (unknown[signal] > 0) begin
                $display("%-11s %-8d %-8d %-7s %0.3f ns", names[signal], checked[signal],
                         unknown[signal], "FAIL", first_bad[signal]);
                failed++;
            end else begin
                $display("%-11s %-8d %-8d %-7s", names[signal], checked[signal], 0, "pass");
            end
        end
        $display("unknown outputs: %0d outputs, %0d pass, %0d fail, reset released at %0.3f ns",
                 CONTROLS + WORDS, CONTROLS + WORDS - failed, failed, released);
        if (failed > 0) begin
            $error("%0d of %0d outputs are unknown or unchecked", failed, CONTROLS + WORDS);
        end
        $finish;
    end

endmodule
