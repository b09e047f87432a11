// ==============================================================================
// scan_shift_tb.sv : shift test of every scan chain in the netlist
// ==============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int      CHAINS = 16;
    localparam realtime PERIOD = 40.0;

    logic               clk;
    logic               fb_clk;
    logic [CHAINS-1:0]  scan_in;
    wire  [CHAINS-1:0]  scan_out;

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

    // ------------------------------------------------------------------------------
    //  Design in shift mode
    // ------------------------------------------------------------------------------
    jessheim_dpd dut (
        .clk        (clk),
        .rst_n      (1'b1),
        .fb_clk     (fb_clk),
        .fb_rst_n   (1'b1),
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
        .sts_ready  (1'b0),
        .dac0_valid (dac0_valid),
        .dac0_i     (dac0_i),
        .dac0_q     (dac0_q),
        .dac1_valid (dac1_valid),
        .dac1_i     (dac1_i),
        .dac1_q     (dac1_q),
        .fb_i       (12'd0),
        .fb_q       (12'd0),
        .scan_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------------
    //  Chain lengths
    // ------------------------------------------------------------------------------
    logic [15:0]        lengths [CHAINS];
    int                 longest;
    int                 walk_length;
    int                 pattern_length;
    int                 max_lag;
    int                 cycles;

    task automatic read_lengths();
        string path;
        if (!$value$plusargs("chain_lengths=%s", path)) begin
            $fatal(1, "no +chain_lengths=FILE given");
        end
        foreach (lengths[chain]) begin
            lengths[chain] = 'x;
        end
        $readmemh(path, lengths);
        longest = 0;
        foreach (lengths[chain]) begin
            if ($isunknown(lengths[chain]) || lengths[chain] == 0) begin
                $fatal(1, "%s gives no length for chain %0d", path, chain);
            end
            if (lengths[chain] > longest) begin
                longest = lengths[chain];
            end
        end
        walk_length    = longest + 2 * CHAINS;
        pattern_length = walk_length + 4 * ((longest + 3) / 4);
        max_lag        = 2 * longest;
        cycles         = pattern_length + max_lag + 1;
    endtask

    // ------------------------------------------------------------------------------
    //  Stimulus
    // ------------------------------------------------------------------------------
    // Each chain gets its own pattern: a single 1 at the chain's own index among
    // zeros, then 0011 repeated. A chain fed from another chain's scan_in then
    // fails even when its length is right.
    function automatic logic stimulus(int chain, int index);
        if (index < 0 || index >= pattern_length) begin
            return 1'b0;
        end
        if (index < walk_length) begin
            return index == chain;
        end
        return ((index - walk_length) % 4) >= 2;
    endfunction

    // ------------------------------------------------------------------------------
    //  Shift
    // ------------------------------------------------------------------------------
    // Cycle n samples scan_out and then drives bit n of each pattern. A chain of
    // L flops shows bit n at cycle n + L.
    logic [CHAINS-1:0]  observed [];

    task automatic shift_all();
        observed = new[cycles];
        clk      = 1'b0;
        fb_clk   = 1'b0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            observed[cycle] = scan_out;
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = stimulus(chain, cycle);
            end
            #(PERIOD / 2);
            clk    = 1'b1;
            fb_clk = 1'b1;
            #(PERIOD / 2);
            clk    = 1'b0;
            fb_clk = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------------
    //  Comparison
    // ------------------------------------------------------------------------------
    function automatic bit agrees(int chain, int source, int lag, logic invert);
        for (int index = 0; index < pattern_length; index++) begin
            if (observed[index + lag][chain] !== (stimulus(source, index) ^ invert)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic string broken_cause(int chain);
        int   unknown;
        int   first_known;
        logic value;
        bit   constant;
        unknown     = 0;
        first_known = -1;
        constant    = 1'b1;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if ($isunknown(observed[cycle][chain])) begin
                unknown++;
            end else if (first_known < 0) begin
                first_known = cycle;
                value       = observed[cycle][chain];
            end else if (observed[cycle][chain] !== value) begin
                constant = 1'b0;
            end
        end
        if (first_known < 0) begin
            return "broken, scan_out never known";
        end
        if (constant && unknown == first_known) begin
            return $sformatf("broken, stuck at %0d after %0d unknown cycles", value, first_known);
        end
        return $sformatf("broken, no lag up to %0d matches (%0d unknown cycles)", max_lag, unknown);
    endfunction

    // The search looks for the lag, source and polarity that explain what came
    // out, so that a failing chain reports its fault as well as the failure.
    function automatic string fault_cause(int chain, output int seen);
        for (int lag = 0; lag <= max_lag; lag++) begin
            for (int source = 0; source < CHAINS; source++) begin
                for (int invert = 0; invert < 2; invert++) begin
                    if (agrees(chain, source, lag, invert[0])) begin
                        string cause;
                        seen  = lag;
                        cause = "";
                        if (lag < lengths[chain]) begin
                            cause = $sformatf("short by %0d", lengths[chain] - lag);
                        end else if (lag > lengths[chain]) begin
                            cause = $sformatf("long by %0d", lag - lengths[chain]);
                        end
                        if (source != chain) begin
                            cause = {cause, cause == "" ? "" : ", ",
                                     $sformatf("fed from scan_in[%0d]", source)};
                        end
                        if (invert) begin
                            cause = {cause, cause == "" ? "" : ", ", "inverted"};
                        end
                        return cause;
                    end
                end
            end
        end
        seen = -1;
        return broken_cause(chain);
    endfunction

    // ------------------------------------------------------------------------------
    //  Run
    // ------------------------------------------------------------------------------
    initial begin
        int failed;
        read_lengths();
        shift_all();
        failed = 0;
        $display("%-6s %-7s %-5s %-7s %s", "chain", "length", "seen", "result", "cause");
        for (int chain = 0; chain < CHAINS; chain++) begin
            int    seen;
            string cause;
            if (agrees(chain, chain, lengths[chain], 1'b0)) begin
                $display("%-6d %-7d %-5d %-7s", chain, lengths[chain], lengths[chain], "pass");
            end else begin
                cause = fault_cause(chain, seen);
                $display("%-6d %-7d %-5s %-7s %s", chain, lengths[chain],
                         seen < 0 ? "-" : $sformatf("%0d", seen), "FAIL", cause);
                failed++;
            end
        end
        $display("scan shift: %0d chains, %0d pass, %0d fail, %0d cycles",
                 CHAINS, CHAINS - failed, failed, cycles);
        if (failed > 0) begin
            $error("%0d of %0d scan chains fail", failed, CHAINS);
        end
        $finish;
    end

endmodule
