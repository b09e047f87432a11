// ============================================================================
// actuator_unit.sv
// Memory-polynomial actuator, one complex tap a cycle
// ============================================================================

module actuator_unit #(
    parameter int TAPS = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        restart,
    input  logic        enable,
    input  logic        dpd_en,
    input  logic        win_strobe,
    input  logic [13:0] win_i,
    input  logic [13:0] win_q,
    input  logic        bin_strobe,
    input  logic [6:0]  bin,
    output logic        even_read,
    output logic [7:0]  even_addr,
    input  logic [31:0] even_data,
    output logic        odd_read,
    output logic [7:0]  odd_addr,
    input  logic [31:0] odd_data,
    output logic [13:0] out_i,
    output logic [13:0] out_q
);

    localparam logic [31:0] IDENTITY_GAIN = 32'h4000_0000;

    // ------------------------------------------------------------------------
    // Sample pairing
    // ------------------------------------------------------------------------

    // The bin of a slot arrives six cycles after its windowed sample, when the
    // window already shows the next slot. The sample is taken in the last
    // cycle that the window holds it, which leaves one cycle of margin on
    // either side of the bin strobe.
    logic [2:0]         win_delay;
    logic signed [13:0] held_i;
    logic signed [13:0] held_q;
    logic               held_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_delay <= '0;
        end else if (restart) begin
            win_delay <= '0;
        end else begin
            win_delay <= {win_delay[1:0], win_strobe};
        end
    end

    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (restart | win_delay[2]),
        .test_enable (scan_en),
        .gclk        (held_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_i <= '0;
            held_q <= '0;
        end else if (restart) begin
            held_i <= '0;
            held_q <= '0;
        end else begin
            held_i <= win_i;
            held_q <= win_q;
        end
    end

    // ------------------------------------------------------------------------
    // Tap history
    // ------------------------------------------------------------------------

    logic signed [13:0] history_i   [TAPS];
    logic signed [13:0] history_q   [TAPS];
    logic [6:0]         history_bin [TAPS];
    logic               dpd_slot;
    logic               history_clk;

    clock_gate u_history_gate (
        .clk         (clk),
        .enable      (restart | bin_strobe),
        .test_enable (scan_en),
        .gclk        (history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < TAPS; k++) begin
                history_i[k]   <= '0;
                history_q[k]   <= '0;
                history_bin[k] <= '0;
            end
            dpd_slot <= 1'b0;
        end else if (restart) begin
            for (int k = 0; k < TAPS; k++) begin
                history_i[k]   <= '0;
                history_q[k]   <= '0;
                history_bin[k] <= '0;
            end
            dpd_slot <= 1'b0;
        end else begin
            history_i[0]   <= held_i;
            history_q[0]   <= held_q;
            history_bin[0] <= bin;
            for (int k = 1; k < TAPS; k++) begin
                history_i[k]   <= history_i[k-1];
                history_q[k]   <= history_q[k-1];
                history_bin[k] <= history_bin[k-1];
            end
            dpd_slot <= dpd_en;
        end
    end

    // ------------------------------------------------------------------------
    // Tap sequence
    // ------------------------------------------------------------------------

    // Four tap cycles follow every bin strobe whatever TAPS is, so the output
    // latency does not depend on it. Taps at or above TAPS read nothing and
    // are not accumulated.
    logic       sequence_busy;
    logic [1:0] sequence_tap;
    logic       sequence_used;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sequence_busy <= 1'b0;
            sequence_tap  <= '0;
        end else if (restart) begin
            sequence_busy <= 1'b0;
            sequence_tap  <= '0;
        end else if (bin_strobe) begin
            sequence_busy <= 1'b1;
            sequence_tap  <= '0;
        end else if (sequence_busy) begin
            sequence_busy <= sequence_tap != 2'd3;
            sequence_tap  <= sequence_tap + 2'd1;
        end
    end

    assign sequence_used = sequence_busy & ({30'd0, sequence_tap} < TAPS);

    logic signed [13:0] tap_i;
    logic signed [13:0] tap_q;
    logic [6:0]         tap_bin;

    always_comb begin
        tap_i   = '0;
        tap_q   = '0;
        tap_bin = '0;
        for (int k = 0; k < TAPS; k++) begin
            if (sequence_tap == 2'(k)) begin
                tap_i   = history_i[k];
                tap_q   = history_q[k];
                tap_bin = history_bin[k];
            end
        end
    end

    // ------------------------------------------------------------------------
    // LUT lookup
    // ------------------------------------------------------------------------

    logic               lookup_valid;
    logic [1:0]         lookup_tap;
    logic               lookup_bypass;
    logic signed [13:0] lookup_i;
    logic signed [13:0] lookup_q;
    logic               lookup_load;
    logic               lookup_clk;
    logic               even_addr_clk;
    logic               odd_addr_clk;

    // The LUT read enables reset synchronously and the addresses not at all,
    // so port A's inputs change only at clk edges.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            even_read    <= 1'b0;
            odd_read     <= 1'b0;
            lookup_valid <= 1'b0;
        end else if (restart) begin
            even_read    <= 1'b0;
            odd_read     <= 1'b0;
            lookup_valid <= 1'b0;
        end else begin
            even_read    <= enable & sequence_used & ~sequence_tap[0];
            odd_read     <= enable & sequence_used & sequence_tap[0];
            lookup_valid <= sequence_busy;
        end
    end

    // A restart leaves the addresses and operands as they are
    assign lookup_load = sequence_busy & ~restart;

    // Tap operands
    clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (lookup_load),
        .test_enable (scan_en),
        .gclk        (lookup_clk)
    );

    always_ff @(posedge lookup_clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_tap    <= '0;
            lookup_bypass <= 1'b0;
            lookup_i      <= '0;
            lookup_q      <= '0;
        end else begin
            lookup_tap    <= sequence_tap;
            lookup_bypass <= ~dpd_slot;
            lookup_i      <= tap_i;
            lookup_q      <= tap_q;
        end
    end

    // LUT addresses, even taps
    clock_gate u_even_addr_gate (
        .clk         (clk),
        .enable      (lookup_load & ~sequence_tap[0]),
        .test_enable (scan_en),
        .gclk        (even_addr_clk)
    );

    always_ff @(posedge even_addr_clk) begin
        even_addr <= {sequence_tap[1], tap_bin};
    end

    // LUT addresses, odd taps
    clock_gate u_odd_addr_gate (
        .clk         (clk),
        .enable      (lookup_load & sequence_tap[0]),
        .test_enable (scan_en),
        .gclk        (odd_addr_clk)
    );

    always_ff @(posedge odd_addr_clk) begin
        odd_addr <= {sequence_tap[1], tap_bin};
    end

    // ------------------------------------------------------------------------
    // Gain fetch
    // ------------------------------------------------------------------------

    // Read data goes straight into a register of its own LUT on every edge.
    // Port A holds its word between reads, so a tap's gain is still there in
    // the cycle that selects it.
    logic [31:0]        gain_even;
    logic [31:0]        gain_odd;
    logic               fetch_valid;
    logic [1:0]         fetch_tap;
    logic               fetch_bypass;
    logic signed [13:0] fetch_i;
    logic signed [13:0] fetch_q;
    logic               operand_valid;
    logic [1:0]         operand_tap;
    logic               operand_bypass;
    logic signed [13:0] operand_i;
    logic signed [13:0] operand_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_even      <= '0;
            gain_odd       <= '0;
            fetch_valid    <= 1'b0;
            fetch_tap      <= '0;
            fetch_bypass   <= 1'b0;
            fetch_i        <= '0;
            fetch_q        <= '0;
            operand_valid  <= 1'b0;
            operand_tap    <= '0;
            operand_bypass <= 1'b0;
            operand_i      <= '0;
            operand_q      <= '0;
        end else begin
            gain_even      <= even_data;
            gain_odd       <= odd_data;
            fetch_valid    <= lookup_valid & ~restart;
            fetch_tap      <= lookup_tap;
            fetch_bypass   <= lookup_bypass;
            fetch_i        <= lookup_i;
            fetch_q        <= lookup_q;
            operand_valid  <= fetch_valid & ~restart;
            operand_tap    <= fetch_tap;
            operand_bypass <= fetch_bypass;
            operand_i      <= fetch_i;
            operand_q      <= fetch_q;
        end
    end

    // ------------------------------------------------------------------------
    // Gain select
    // ------------------------------------------------------------------------

    // With DPD off, tap 0 takes a gain of 1.0 and the others 0, which returns
    // the sample exactly after rounding and keeps the latency. Taps at or
    // above TAPS take a gain of 0, so every tap can be summed.
    logic [31:0]        gain_word;
    // Gains and samples are held in two copies, one for each product that
    // reads them, to keep the fanout off the multipliers' input.
    logic               factor_valid;
    logic [1:0]         factor_tap;
    logic signed [15:0] factor_i [2];
    logic signed [15:0] factor_q [2];
    logic signed [13:0] sample_i [2];
    logic signed [13:0] sample_q [2];

    always_comb begin
        if ({30'd0, operand_tap} >= TAPS) begin
            gain_word = 32'd0;
        end else if (operand_bypass) begin
            gain_word = (operand_tap == 2'd0) ? IDENTITY_GAIN : 32'd0;
        end else if (operand_tap[0]) begin
            gain_word = gain_odd;
        end else begin
            gain_word = gain_even;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            factor_valid <= 1'b0;
            factor_tap   <= '0;
            for (int k = 0; k < 2; k++) begin
                factor_i[k] <= '0;
                factor_q[k] <= '0;
                sample_i[k] <= '0;
                sample_q[k] <= '0;
            end
        end else begin
            factor_valid <= operand_valid & ~restart;
            factor_tap   <= operand_tap;
            for (int k = 0; k < 2; k++) begin
                factor_i[k] <= gain_word[31:16];
                factor_q[k] <= gain_word[15:0];
                sample_i[k] <= operand_i;
                sample_q[k] <= operand_q;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Signed upper and unsigned lower halves of each copy
    logic signed [6:0] upper_i [2];
    logic signed [6:0] upper_q [2];
    logic signed [7:0] lower_i [2];
    logic signed [7:0] lower_q [2];

    for (genvar k = 0; k < 2; k++) begin : g_halves
        assign upper_i[k] = sample_i[k][13:7];
        assign upper_q[k] = sample_q[k][13:7];
        assign lower_i[k] = {1'b0, sample_i[k][6:0]};
        assign lower_q[k] = {1'b0, sample_q[k][6:0]};
    end

    logic               partial_valid;
    logic [1:0]         partial_tap;
    logic signed [22:0] part_ii_upper;
    logic signed [22:0] part_ii_lower;
    logic signed [22:0] part_qq_upper;
    logic signed [22:0] part_qq_lower;
    logic signed [22:0] part_iq_upper;
    logic signed [22:0] part_iq_lower;
    logic signed [22:0] part_qi_upper;
    logic signed [22:0] part_qi_lower;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            partial_tap   <= '0;
            part_ii_upper <= '0;
            part_ii_lower <= '0;
            part_qq_upper <= '0;
            part_qq_lower <= '0;
            part_iq_upper <= '0;
            part_iq_lower <= '0;
            part_qi_upper <= '0;
            part_qi_lower <= '0;
        end else begin
            partial_valid <= factor_valid & ~restart;
            partial_tap   <= factor_tap;
            part_ii_upper <= factor_i[0] * upper_i[0];
            part_ii_lower <= factor_i[0] * lower_i[0];
            part_qq_upper <= factor_q[0] * upper_q[1];
            part_qq_lower <= factor_q[0] * lower_q[1];
            part_iq_upper <= factor_i[1] * upper_q[0];
            part_iq_lower <= factor_i[1] * lower_q[0];
            part_qi_upper <= factor_q[1] * upper_i[1];
            part_qi_lower <= factor_q[1] * lower_i[1];
        end
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    logic               product_valid;
    logic [1:0]         product_tap;
    logic signed [29:0] product_ii;
    logic signed [29:0] product_qq;
    logic signed [29:0] product_iq;
    logic signed [29:0] product_qi;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_tap   <= '0;
            product_ii    <= '0;
            product_qq    <= '0;
            product_iq    <= '0;
            product_qi    <= '0;
        end else begin
            product_valid <= partial_valid & ~restart;
            product_tap   <= partial_tap;
            product_ii    <= (30'(part_ii_upper) <<< 7) + 30'(part_ii_lower);
            product_qq    <= (30'(part_qq_upper) <<< 7) + 30'(part_qq_lower);
            product_iq    <= (30'(part_iq_upper) <<< 7) + 30'(part_iq_lower);
            product_qi    <= (30'(part_qi_upper) <<< 7) + 30'(part_qi_lower);
        end
    end

    // ------------------------------------------------------------------------
    // Terms
    // ------------------------------------------------------------------------

    // The first-tap flag is kept in four copies, one for each half of each
    // accumulator, to keep its fanout off the accumulator's carry path.
    logic               term_valid;
    logic [1:0]         term_tap;
    logic [3:0]         term_first;
    logic signed [30:0] term_i;
    logic signed [30:0] term_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
            term_tap   <= '0;
            term_first <= '0;
            term_i     <= '0;
            term_q     <= '0;
        end else begin
            term_valid <= product_valid & ~restart;
            term_tap   <= product_tap;
            term_first <= {4{product_tap == 2'd0}};
            term_i     <= 31'(product_ii) - 31'(product_qq);
            term_q     <= 31'(product_iq) + 31'(product_qi);
        end
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    logic signed [33:0] term_wide_i;
    logic signed [33:0] term_wide_q;
    logic signed [33:0] total_i;
    logic signed [33:0] total_q;
    logic signed [33:0] sum_i;
    logic signed [33:0] sum_q;
    logic signed [33:0] acc_i;
    logic signed [33:0] acc_q;
    logic               acc_done;
    logic               accumulator_clk;

    assign term_wide_i = 34'(term_i);
    assign term_wide_q = 34'(term_q);
    assign total_i     = acc_i + term_wide_i;
    assign total_q     = acc_q + term_wide_q;

    // Tap 0 starts the sum
    assign sum_i[16:0]  = term_first[0] ? term_wide_i[16:0]  : total_i[16:0];
    assign sum_i[33:17] = term_first[1] ? term_wide_i[33:17] : total_i[33:17];
    assign sum_q[16:0]  = term_first[2] ? term_wide_q[16:0]  : total_q[16:0];
    assign sum_q[33:17] = term_first[3] ? term_wide_q[33:17] : total_q[33:17];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_done <= 1'b0;
        end else if (restart) begin
            acc_done <= 1'b0;
        end else begin
            acc_done <= term_valid & (term_tap == 2'd3);
        end
    end

    clock_gate u_accumulator_gate (
        .clk         (clk),
        .enable      (term_valid & ~restart),
        .test_enable (scan_en),
        .gclk        (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_i <= '0;
            acc_q <= '0;
        end else begin
            acc_i <= sum_i;
            acc_q <= sum_q;
        end
    end

    // ------------------------------------------------------------------------
    // Round and saturate
    // ------------------------------------------------------------------------

    function automatic logic [13:0] round_output(input logic signed [33:0] value);
        logic signed [33:0] rounded;
        rounded = (value + 34'sd8192) >>> 14;
        if (rounded > 34'sd8191) begin
            return 14'h1fff;
        end else if (rounded < -34'sd8192) begin
            return 14'h2000;
        end
        return rounded[13:0];
    endfunction

    logic out_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (restart | acc_done),
        .test_enable (scan_en),
        .gclk        (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_i <= '0;
            out_q <= '0;
        end else if (restart) begin
            out_i <= '0;
            out_q <= '0;
        end else begin
            out_i <= round_output(acc_i);
            out_q <= round_output(acc_q);
        end
    end

endmodule
