// ==============================================================================
// window_unit.sv : overlapped raised-cosine window at symbol edges
// ==============================================================================

module window_unit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         restart,
    input  logic         take,
    input  logic         in_valid,
    input  logic         in_first,
    input  logic [13:0]  in_i,
    input  logic [13:0]  in_q,
    input  logic [4:0]   win_len,
    input  logic [7:0]   win_ncp,
    input  logic [207:0] win_ramp,
    output logic         out_strobe,
    output logic         out_flag,
    output logic [13:0]  out_i,
    output logic [13:0]  out_q
);

    // --------------------------------------------------------------------------
    // Symbol state
    // --------------------------------------------------------------------------

    logic [8:0]         position;
    logic               in_zero;
    logic [15:0]        prev_mask;
    logic [15:0]        cur_mask;
    logic signed [13:0] prev_i [16];
    logic signed [13:0] prev_q [16];
    // Every entry is written on a gated clock of its own
    // verilator lint_off MULTIDRIVEN
    logic signed [13:0] cur_i  [16];
    logic signed [13:0] cur_q  [16];
    // verilator lint_on MULTIDRIVEN

    logic [4:0]         ramp_len;
    logic               start;
    logic [8:0]         position_next;
    logic               ramp_next;
    logic [3:0]         prev_index;
    logic signed [13:0] sample_i;
    logic signed [13:0] sample_q;
    logic signed [13:0] suffix_i;
    logic signed [13:0] suffix_q;

    assign ramp_len = (win_len > 5'd16) ? 5'd16 : win_len;

    assign start = (in_valid & in_first) | (~in_valid & ~in_zero);

    assign position_next = start               ? 9'd0 :
                           (position == 9'd511) ? 9'd511 :
                                                  position + 9'd1;

    // The index wraps in four bits only past the ramp, where it is unused
    assign ramp_next  = position_next < {4'd0, ramp_len};
    assign prev_index = position[3:0] + 4'd1;

    assign sample_i = in_valid ? in_i : 14'sd0;
    assign sample_q = in_valid ? in_q : 14'sd0;

    // Suffix seen after the start copy
    always_comb begin
        suffix_i = 14'sd0;
        suffix_q = 14'sd0;
        if (ramp_next) begin
            if (start) begin
                if (cur_mask[0]) begin
                    suffix_i = cur_i[0];
                    suffix_q = cur_q[0];
                end
            end else if (prev_mask[prev_index]) begin
                suffix_i = prev_i[prev_index];
                suffix_q = prev_q[prev_index];
            end
        end
    end

    // Position and zero-symbol flag
    // in_zero takes the slot's inverted valid on every take. This equals the
    // stepwise rule, because an idle slot after a sample always starts a
    // zero symbol.
    logic symbol_clk;

    clock_gate u_symbol_gate (
        .clk         (clk),
        .enable      (restart | take),
        .test_enable (scan_en),
        .gclk        (symbol_clk)
    );

    always_ff @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 9'd511;
            in_zero  <= 1'b1;
        end else if (restart) begin
            position <= 9'd511;
            in_zero  <= 1'b1;
        end else begin
            position <= position_next;
            in_zero  <= ~in_valid;
        end
    end

    // Suffix copy at a symbol start
    logic prev_mask_clk;
    logic prev_clk;

    clock_gate u_prev_mask_gate (
        .clk         (clk),
        .enable      (restart | (take & start)),
        .test_enable (scan_en),
        .gclk        (prev_mask_clk)
    );

    always_ff @(posedge prev_mask_clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_mask <= 16'd0;
        end else if (restart) begin
            prev_mask <= 16'd0;
        end else begin
            prev_mask <= cur_mask;
        end
    end

    // A restart clears only the mask, so the entries keep their old values
    clock_gate u_prev_gate (
        .clk         (clk),
        .enable      (take & start & ~restart),
        .test_enable (scan_en),
        .gclk        (prev_clk)
    );

    always_ff @(posedge prev_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 16; k++) begin
                prev_i[k] <= 14'sd0;
                prev_q[k] <= 14'sd0;
            end
        end else begin
            for (int k = 0; k < 16; k++) begin
                prev_i[k] <= cur_i[k];
                prev_q[k] <= cur_q[k];
            end
        end
    end

    // --------------------------------------------------------------------------
    // Stage 1: sample and suffix
    // --------------------------------------------------------------------------

    logic               stage1_valid;
    logic               stage1_flag;
    logic               stage1_ramp;
    logic signed [13:0] stage1_sample_i;
    logic signed [13:0] stage1_sample_q;
    logic signed [13:0] stage1_suffix_i;
    logic signed [13:0] stage1_suffix_q;

    logic stage1_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= take & ~restart;
        end
    end

    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gclk        (stage1_clk)
    );

    always_ff @(posedge stage1_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_flag     <= 1'b0;
            stage1_ramp     <= 1'b0;
            stage1_sample_i <= 14'sd0;
            stage1_sample_q <= 14'sd0;
            stage1_suffix_i <= 14'sd0;
            stage1_suffix_q <= 14'sd0;
        end else begin
            stage1_flag     <= in_valid;
            stage1_ramp     <= ramp_next;
            stage1_sample_i <= sample_i;
            stage1_sample_q <= sample_q;
            stage1_suffix_i <= suffix_i;
            stage1_suffix_q <= suffix_q;
        end
    end

    // --------------------------------------------------------------------------
    // Suffix store
    // --------------------------------------------------------------------------

    logic [9:0]  store_offset;
    logic        store_hit;
    logic        store_clear;
    logic        store_write;
    logic [15:0] entry_write;
    logic        cur_mask_clk;
    logic [15:0] cur_clk;

    assign store_offset = {1'b0, position} - {2'd0, win_ncp};
    assign store_hit    = ~store_offset[9] & (store_offset < {5'd0, ramp_len});

    // A clear in the same cycle wins over the store
    assign store_clear = restart | (take & start);
    assign store_write = stage1_valid & store_hit & ~store_clear;
    assign entry_write = store_write ? 16'd1 << store_offset[3:0] : 16'd0;

    // Entry mask
    clock_gate u_cur_mask_gate (
        .clk         (clk),
        .enable      (store_clear | store_write),
        .test_enable (scan_en),
        .gclk        (cur_mask_clk)
    );

    always_ff @(posedge cur_mask_clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_mask <= 16'd0;
        end else if (store_clear) begin
            cur_mask <= 16'd0;
        end else begin
            cur_mask <= cur_mask | entry_write;
        end
    end

    // One gate per entry
    for (genvar k = 0; k < 16; k++) begin : cur_entry
        clock_gate u_cur_gate (
            .clk         (clk),
            .enable      (entry_write[k]),
            .test_enable (scan_en),
            .gclk        (cur_clk[k])
        );

        always_ff @(posedge cur_clk[k] or negedge rst_n) begin
            if (!rst_n) begin
                cur_i[k] <= 14'sd0;
                cur_q[k] <= 14'sd0;
            end else begin
                cur_i[k] <= stage1_sample_i;
                cur_q[k] <= stage1_sample_q;
            end
        end
    end

    // --------------------------------------------------------------------------
    // Stage 2: difference and ramp coefficient
    // --------------------------------------------------------------------------

    // Outside the ramp the coefficient is 1.0 and the suffix 0, so the
    // arithmetic below returns the sample unchanged. The coefficient is held
    // in one copy for each component, which halves the fanout in front of the
    // multipliers.
    logic [12:0]        coefficient;
    logic               stage2_valid;
    logic               stage2_flag;
    logic [12:0]        stage2_coefficient_i;
    logic [12:0]        stage2_coefficient_q;
    logic signed [14:0] stage2_diff_i;
    logic signed [14:0] stage2_diff_q;
    logic signed [13:0] stage2_suffix_i;
    logic signed [13:0] stage2_suffix_q;

    assign coefficient = stage1_ramp ? win_ramp[13*position[3:0] +: 13] : 13'd4096;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid         <= 1'b0;
            stage2_flag          <= 1'b0;
            stage2_coefficient_i <= 13'd0;
            stage2_coefficient_q <= 13'd0;
            stage2_diff_i        <= 15'sd0;
            stage2_diff_q        <= 15'sd0;
            stage2_suffix_i      <= 14'sd0;
            stage2_suffix_q      <= 14'sd0;
        end else begin
            stage2_valid         <= stage1_valid & ~restart;
            stage2_flag          <= stage1_flag;
            stage2_coefficient_i <= coefficient;
            stage2_coefficient_q <= coefficient;
            stage2_diff_i        <= 15'(stage1_sample_i) - 15'(stage1_suffix_i);
            stage2_diff_q        <= 15'(stage1_sample_q) - 15'(stage1_suffix_q);
            stage2_suffix_i      <= stage1_suffix_i;
            stage2_suffix_q      <= stage1_suffix_q;
        end
    end

    // --------------------------------------------------------------------------
    // Stage 3: split ramp multiply
    // --------------------------------------------------------------------------

    logic               stage3_valid;
    logic               stage3_flag;
    logic signed [21:0] stage3_low_i;
    logic signed [21:0] stage3_low_q;
    logic signed [20:0] stage3_high_i;
    logic signed [20:0] stage3_high_q;
    logic signed [13:0] stage3_suffix_i;
    logic signed [13:0] stage3_suffix_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid    <= 1'b0;
            stage3_flag     <= 1'b0;
            stage3_low_i    <= 22'sd0;
            stage3_low_q    <= 22'sd0;
            stage3_high_i   <= 21'sd0;
            stage3_high_q   <= 21'sd0;
            stage3_suffix_i <= 14'sd0;
            stage3_suffix_q <= 14'sd0;
        end else begin
            stage3_valid    <= stage2_valid & ~restart;
            stage3_flag     <= stage2_flag;
            stage3_low_i    <= stage2_diff_i * $signed({1'b0, stage2_coefficient_i[6:0]});
            stage3_low_q    <= stage2_diff_q * $signed({1'b0, stage2_coefficient_q[6:0]});
            stage3_high_i   <= stage2_diff_i * $signed({1'b0, stage2_coefficient_i[12:7]});
            stage3_high_q   <= stage2_diff_q * $signed({1'b0, stage2_coefficient_q[12:7]});
            stage3_suffix_i <= stage2_suffix_i;
            stage3_suffix_q <= stage2_suffix_q;
        end
    end

    // --------------------------------------------------------------------------
    // Stage 4: round, add suffix, saturate
    // --------------------------------------------------------------------------

    // The suffix enters above the rounding constant, so one adder gives
    // sp + ((r * (x - sp) + 2048) >>> 12).
    logic signed [29:0] total_i;
    logic signed [29:0] total_q;
    logic signed [17:0] value_i;
    logic signed [17:0] value_q;
    logic signed [13:0] windowed_i;
    logic signed [13:0] windowed_q;

    assign total_i = (30'(stage3_high_i) <<< 7) + 30'(stage3_low_i) + $signed({{4{stage3_suffix_i[13]}}, stage3_suffix_i, 12'h800});
    assign total_q = (30'(stage3_high_q) <<< 7) + 30'(stage3_low_q) + $signed({{4{stage3_suffix_q[13]}}, stage3_suffix_q, 12'h800});

    assign value_i = 18'(total_i >>> 12);
    assign value_q = 18'(total_q >>> 12);

    assign windowed_i = (value_i >  18'sd8191) ? 14'sd8191  :
                        (value_i < -18'sd8192) ? -14'sd8192 : value_i[13:0];
    assign windowed_q = (value_q >  18'sd8191) ? 14'sd8191  :
                        (value_q < -18'sd8192) ? -14'sd8192 : value_q[13:0];

    logic out_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_strobe <= 1'b0;
        end else begin
            out_strobe <= stage3_valid & ~restart;
        end
    end

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (restart | stage3_valid),
        .test_enable (scan_en),
        .gclk        (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_flag <= 1'b0;
            out_i    <= 14'd0;
            out_q    <= 14'd0;
        end else if (restart) begin
            out_flag <= 1'b0;
            out_i    <= 14'd0;
            out_q    <= 14'd0;
        end else begin
            out_flag <= stage3_flag;
            out_i    <= windowed_i;
            out_q    <= windowed_q;
        end
    end

endmodule
