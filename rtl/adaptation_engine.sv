// ==============================================================================
// adaptation_engine.sv : per-bin LMS gain steps from a capture buffer
// ==============================================================================

module adaptation_engine #(
    parameter int TAPS = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    // The engine holds no SRAM, so scan_mode has nothing to hold off
    // verilator lint_off UNUSEDSIGNAL
    input  logic        scan_mode,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        scan_en,
    input  logic        train_start,
    // The capture unit steers the engine's reads to this buffer itself
    // verilator lint_off UNUSEDSIGNAL
    input  logic        train_buffer,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        train_chain_sel,
    input  logic        train_abort,
    input  logic [31:0] loop_gain0,
    input  logic [31:0] loop_gain1,
    input  logic [4:0]  adapt_mu,
    output logic        eng_rd_valid,
    output logic [7:0]  eng_rd_addr,
    // Bits 63:59 hold the reference flag and padding
    // verilator lint_off UNUSEDSIGNAL
    input  logic [63:0] eng_rd_data,
    // verilator lint_on UNUSEDSIGNAL
    output logic        upd_chain,
    output logic        upd_even_valid,
    output logic [7:0]  upd_even_addr,
    output logic [31:0] upd_even_delta,
    output logic        upd_odd_valid,
    output logic [7:0]  upd_odd_addr,
    output logic [31:0] upd_odd_delta,
    output logic        train_busy,
    output logic        train_done,
    output logic        train_aborted
);

    // --------------------------------------------------------------------------
    // Clock gate
    // --------------------------------------------------------------------------

    // The enable takes train_start directly, so the gated registers see the
    // start edge. Only the done pulse outputs run on the free clock, because
    // they must fall after the gate has closed.
    logic gclk;
    logic gate_enable;

    assign gate_enable = train_start | train_busy;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // --------------------------------------------------------------------------
    // Run control
    // --------------------------------------------------------------------------

    typedef struct packed {
        logic pass2;
        logic skip_odd;
        logic save;
        logic reload;
        logic last;
    } tag_t;

    typedef struct packed {
        logic pass2;
        logic skip_odd;
        logic last;
    } step_tag_t;

    logic        starting;
    logic        aborting;
    logic        final_request;
    logic        closing;
    logic        was_aborted;
    logic [3:0]  finish;
    logic [4:0]  mu;
    logic [32:0] overflow_mask;
    logic signed [15:0] gain_i;
    logic signed [15:0] gain_q;
    logic        start_clk;

    assign starting = train_start & ~train_busy;

    // An abort after the final request, or a second abort, is ignored, so
    // that exactly one done pulse follows every start.
    assign aborting = train_abort & (starting | (train_busy & ~closing & ~final_request));

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            train_busy  <= 1'b0;
            closing     <= 1'b0;
            was_aborted <= 1'b0;
            finish      <= 4'd0;
        end else begin
            finish <= {finish[2:0], final_request | aborting};
            if (starting) begin
                train_busy <= 1'b1;
                closing    <= 1'b0;
            end else if (finish[3]) begin
                train_busy <= 1'b0;
            end
            if (final_request | aborting) begin
                closing <= 1'b1;
            end
            if (aborting) begin
                was_aborted <= 1'b1;
            end else if (starting) begin
                was_aborted <= 1'b0;
            end
        end
    end

    // Run settings
    clock_gate u_start_gate (
        .clk         (gclk),
        .enable      (starting),
        .test_enable (scan_en),
        .gclk        (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
            upd_chain     <= 1'b0;
            mu            <= 5'd0;
            overflow_mask <= 33'd0;
            gain_i        <= 16'sd0;
            gain_q        <= 16'sd0;
        end else begin
            upd_chain     <= train_chain_sel;
            mu            <= adapt_mu;
            overflow_mask <= {33{1'b1}} << (6'd15 + {1'b0, adapt_mu});
            gain_i        <= train_chain_sel ? loop_gain1[31:16] : loop_gain0[31:16];
            gain_q        <= train_chain_sel ? loop_gain1[15:0]  : loop_gain0[15:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            train_done    <= 1'b0;
            train_aborted <= 1'b0;
        end else begin
            train_done    <= finish[3];
            train_aborted <= finish[3] & was_aborted;
        end
    end

    // --------------------------------------------------------------------------
    // Buffer reads
    // --------------------------------------------------------------------------

    // Pass 2 starts at word 2, since words 0 and 1 carry no tap 2 or tap 3
    // step. Their regressors are kept from pass 1.
    localparam logic TWO_PASSES = (TAPS >= 3);

    logic       reading;
    logic       read_pass2;
    logic       read_last;
    logic       advance;
    logic       wrap;
    logic [7:0] next_address;
    logic       next_pass2;
    logic       next_last;
    tag_t       request_tag;
    logic       read_load;
    logic       read_clk;

    assign advance      = reading & ~eng_rd_valid;
    assign wrap         = TWO_PASSES & (eng_rd_addr == 8'd255);
    assign next_address = wrap ? 8'd2 : eng_rd_addr + 8'd1;
    assign next_pass2   = read_pass2 | wrap;
    assign next_last    = (next_pass2 | ~TWO_PASSES) & (next_address == 8'd255);

    assign request_tag.pass2    = read_pass2;
    assign request_tag.skip_odd = read_pass2 ? ((TAPS == 3) | (eng_rd_addr == 8'd2)) : (eng_rd_addr == 8'd0);
    assign request_tag.save     = TWO_PASSES & ~read_pass2 & (eng_rd_addr == 8'd1);
    assign request_tag.reload   = TWO_PASSES & read_pass2 & (eng_rd_addr == 8'd2);
    assign request_tag.last     = read_last;

    // An abort wins over a start or an advance of the same cycle.
    assign read_load = ~aborting & (starting | advance);

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            reading      <= 1'b0;
            eng_rd_valid <= 1'b0;
        end else if (aborting) begin
            reading      <= 1'b0;
            eng_rd_valid <= 1'b0;
        end else if (starting) begin
            reading      <= 1'b1;
            eng_rd_valid <= 1'b1;
        end else if (advance) begin
            reading      <= ~next_last;
            eng_rd_valid <= 1'b1;
        end else begin
            eng_rd_valid <= 1'b0;
        end
    end

    // Read position
    clock_gate u_read_gate (
        .clk         (gclk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            eng_rd_addr <= 8'd0;
            read_pass2  <= 1'b0;
            read_last   <= 1'b0;
        end else if (starting) begin
            eng_rd_addr <= 8'd0;
            read_pass2  <= 1'b0;
            read_last   <= 1'b0;
        end else begin
            eng_rd_addr <= next_address;
            read_pass2  <= next_pass2;
            read_last   <= next_last;
        end
    end

    // --------------------------------------------------------------------------
    // Read latency and word register
    // --------------------------------------------------------------------------

    // The buffer output enters the word register with no logic in front.
    logic               pending1;
    logic               pending2;
    logic               word_valid;
    tag_t               pending1_tag;
    tag_t               pending2_tag;
    tag_t               word_tag;
    logic [58:0]        word;
    logic [6:0]         word_bin;
    logic signed [13:0] word_x_i;
    logic signed [13:0] word_x_q;
    logic signed [11:0] word_f_i;
    logic signed [11:0] word_f_q;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            pending1     <= 1'b0;
            pending2     <= 1'b0;
            word_valid   <= 1'b0;
            pending1_tag <= '0;
            pending2_tag <= '0;
            word_tag     <= '0;
            word         <= 59'd0;
        end else begin
            pending1     <= eng_rd_valid & ~aborting;
            pending2     <= pending1 & ~aborting;
            word_valid   <= pending2 & ~aborting;
            pending1_tag <= request_tag;
            pending2_tag <= pending1_tag;
            word_tag     <= pending2_tag;
            word         <= eng_rd_data[58:0];
        end
    end

    assign word_bin = word[58:52];
    assign word_x_i = word[51:38];
    assign word_x_q = word[37:24];
    assign word_f_i = word[23:12];
    assign word_f_q = word[11:0];

    // --------------------------------------------------------------------------
    // Regressor history
    // --------------------------------------------------------------------------

    typedef struct packed {
        logic [6:0]         bin;
        logic signed [13:0] x_i;
        logic signed [13:0] x_q;
    } sample_t;

    sample_t word_sample;
    sample_t history0;
    sample_t history1;
    sample_t history2;
    sample_t history3;
    sample_t saved0;
    sample_t saved1;
    logic    history_clk;
    logic    saved_load;
    logic    saved_clk;

    assign word_sample.bin = word_bin;
    assign word_sample.x_i = word_x_i;
    assign word_sample.x_q = word_x_q;

    assign saved_load = word_valid & word_tag.save;

    clock_gate u_history_gate (
        .clk         (gclk),
        .enable      (word_valid),
        .test_enable (scan_en),
        .gclk        (history_clk)
    );

    clock_gate u_saved_gate (
        .clk         (gclk),
        .enable      (saved_load),
        .test_enable (scan_en),
        .gclk        (saved_clk)
    );

    // History shift
    always_ff @(posedge history_clk or negedge rst_n) begin
        if (!rst_n) begin
            history0 <= '0;
            history1 <= '0;
            history2 <= '0;
            history3 <= '0;
        end else begin
            history0 <= word_sample;
            history1 <= word_tag.reload ? saved1 : history0;
            history2 <= word_tag.reload ? saved0 : history1;
            history3 <= history2;
        end
    end

    // Pass 1 copy of words 0 and 1
    always_ff @(posedge saved_clk or negedge rst_n) begin
        if (!rst_n) begin
            saved0 <= '0;
            saved1 <= '0;
        end else begin
            saved0 <= history0;
            saved1 <= word_sample;
        end
    end

    // --------------------------------------------------------------------------
    // Stage 1: split loop gain products
    // --------------------------------------------------------------------------

    logic               gain_valid;
    step_tag_t          gain_tag;
    logic signed [22:0] gain_ii_low;
    logic signed [21:0] gain_ii_high;
    logic signed [22:0] gain_qq_low;
    logic signed [21:0] gain_qq_high;
    logic signed [22:0] gain_iq_low;
    logic signed [21:0] gain_iq_high;
    logic signed [22:0] gain_qi_low;
    logic signed [21:0] gain_qi_high;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            gain_valid   <= 1'b0;
            gain_tag     <= '0;
            gain_ii_low  <= 23'sd0;
            gain_ii_high <= 22'sd0;
            gain_qq_low  <= 23'sd0;
            gain_qq_high <= 22'sd0;
            gain_iq_low  <= 23'sd0;
            gain_iq_high <= 22'sd0;
            gain_qi_low  <= 23'sd0;
            gain_qi_high <= 22'sd0;
        end else begin
            gain_valid   <= word_valid & ~aborting;
            gain_tag     <= {word_tag.pass2, word_tag.skip_odd, word_tag.last};
            gain_ii_low  <= gain_i * $signed({1'b0, word_f_i[5:0]});
            gain_ii_high <= gain_i * $signed(word_f_i[11:6]);
            gain_qq_low  <= gain_q * $signed({1'b0, word_f_q[5:0]});
            gain_qq_high <= gain_q * $signed(word_f_q[11:6]);
            gain_iq_low  <= gain_i * $signed({1'b0, word_f_q[5:0]});
            gain_iq_high <= gain_i * $signed(word_f_q[11:6]);
            gain_qi_low  <= gain_q * $signed({1'b0, word_f_i[5:0]});
            gain_qi_high <= gain_q * $signed(word_f_i[11:6]);
        end
    end

    // --------------------------------------------------------------------------
    // Stage 2: error e = x - g*f
    // --------------------------------------------------------------------------

    // Folding the subtraction into the rounding gives one adder tree:
    // x - ((S + 2048) >>> 12) equals ((x << 12) - S + 2047) >>> 12.
    logic               error_valid;
    step_tag_t          error_tag;
    logic signed [30:0] error_sum_i;
    logic signed [30:0] error_sum_q;
    logic signed [17:0] error_i;
    logic signed [17:0] error_q;
    logic               error_clk;

    assign error_sum_i = (31'(history0.x_i) <<< 12)
                       - (31'(gain_ii_high) <<< 6) - 31'(gain_ii_low)
                       + (31'(gain_qq_high) <<< 6) + 31'(gain_qq_low)
                       + 31'sd2047;
    assign error_sum_q = (31'(history0.x_q) <<< 12)
                       - (31'(gain_iq_high) <<< 6) - 31'(gain_iq_low)
                       - (31'(gain_qi_high) <<< 6) - 31'(gain_qi_low)
                       + 31'sd2047;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
        end else begin
            error_valid <= gain_valid & ~aborting;
        end
    end

    clock_gate u_error_gate (
        .clk         (gclk),
        .enable      (gain_valid),
        .test_enable (scan_en),
        .gclk        (error_clk)
    );

    always_ff @(posedge error_clk or negedge rst_n) begin
        if (!rst_n) begin
            error_tag <= '0;
            error_i   <= 18'sd0;
            error_q   <= 18'sd0;
        end else begin
            error_tag <= gain_tag;
            error_i   <= 18'(error_sum_i >>> 12);
            error_q   <= 18'(error_sum_q >>> 12);
        end
    end

    // --------------------------------------------------------------------------
    // Tap regressor, even tap then odd tap
    // --------------------------------------------------------------------------

    logic    regressor_valid;
    logic    regressor_odd;
    logic    regressor_pass2;
    logic    regressor_last;
    sample_t regressor;
    logic    regressor_load;
    logic    regressor_clk;

    assign regressor_load = ~aborting & (gain_valid | error_valid);

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            regressor_valid <= 1'b0;
        end else if (aborting) begin
            regressor_valid <= 1'b0;
        end else if (gain_valid) begin
            regressor_valid <= 1'b1;
        end else if (error_valid) begin
            regressor_valid <= ~error_tag.skip_odd;
        end else begin
            regressor_valid <= 1'b0;
        end
    end

    clock_gate u_regressor_gate (
        .clk         (gclk),
        .enable      (regressor_load),
        .test_enable (scan_en),
        .gclk        (regressor_clk)
    );

    always_ff @(posedge regressor_clk or negedge rst_n) begin
        if (!rst_n) begin
            regressor_odd   <= 1'b0;
            regressor_pass2 <= 1'b0;
            regressor_last  <= 1'b0;
            regressor       <= '0;
        end else if (gain_valid) begin
            regressor_odd   <= 1'b0;
            regressor_pass2 <= gain_tag.pass2;
            regressor_last  <= gain_tag.last & gain_tag.skip_odd;
            regressor       <= gain_tag.pass2 ? history2 : history0;
        end else begin
            regressor_odd   <= 1'b1;
            regressor_pass2 <= error_tag.pass2;
            regressor_last  <= error_tag.last & ~error_tag.skip_odd;
            regressor       <= error_tag.pass2 ? history3 : history1;
        end
    end

    // --------------------------------------------------------------------------
    // Stage 3: split step products e * conj(x_k)
    // --------------------------------------------------------------------------

    logic               product_valid;
    logic               product_odd;
    logic               product_last;
    logic [7:0]         product_address;
    logic signed [25:0] product_ii_low;
    logic signed [24:0] product_ii_high;
    logic signed [25:0] product_qq_low;
    logic signed [24:0] product_qq_high;
    logic signed [25:0] product_qi_low;
    logic signed [24:0] product_qi_high;
    logic signed [25:0] product_iq_low;
    logic signed [24:0] product_iq_high;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid   <= 1'b0;
            product_odd     <= 1'b0;
            product_last    <= 1'b0;
            product_address <= 8'd0;
            product_ii_low  <= 26'sd0;
            product_ii_high <= 25'sd0;
            product_qq_low  <= 26'sd0;
            product_qq_high <= 25'sd0;
            product_qi_low  <= 26'sd0;
            product_qi_high <= 25'sd0;
            product_iq_low  <= 26'sd0;
            product_iq_high <= 25'sd0;
        end else begin
            product_valid   <= regressor_valid & ~aborting;
            product_odd     <= regressor_odd;
            product_last    <= regressor_last;
            product_address <= {regressor_pass2, regressor.bin};
            product_ii_low  <= error_i * $signed({1'b0, regressor.x_i[6:0]});
            product_ii_high <= error_i * $signed(regressor.x_i[13:7]);
            product_qq_low  <= error_q * $signed({1'b0, regressor.x_q[6:0]});
            product_qq_high <= error_q * $signed(regressor.x_q[13:7]);
            product_qi_low  <= error_q * $signed({1'b0, regressor.x_i[6:0]});
            product_qi_high <= error_q * $signed(regressor.x_i[13:7]);
            product_iq_low  <= error_i * $signed({1'b0, regressor.x_q[6:0]});
            product_iq_high <= error_i * $signed(regressor.x_q[13:7]);
        end
    end

    // --------------------------------------------------------------------------
    // Stage 4: sum, shift by mu, saturate
    // --------------------------------------------------------------------------

    // Saturation is decided on the unshifted sum with a mask set at the
    // start, so the test runs beside the shifter instead of after it.
    logic signed [32:0] step_sum_i;
    logic signed [32:0] step_sum_q;
    logic signed [15:0] step_shifted_i;
    logic signed [15:0] step_shifted_q;
    logic               overflow_i;
    logic               overflow_q;
    logic signed [15:0] step_i;
    logic signed [15:0] step_q;

    assign step_sum_i = (33'(product_ii_high) <<< 7) + 33'(product_ii_low)
                      + (33'(product_qq_high) <<< 7) + 33'(product_qq_low);
    assign step_sum_q = (33'(product_qi_high) <<< 7) + 33'(product_qi_low)
                      - (33'(product_iq_high) <<< 7) - 33'(product_iq_low);

    assign step_shifted_i = 16'(step_sum_i >>> mu);
    assign step_shifted_q = 16'(step_sum_q >>> mu);

    assign overflow_i = |((step_sum_i ^ {33{step_sum_i[32]}}) & overflow_mask);
    assign overflow_q = |((step_sum_q ^ {33{step_sum_q[32]}}) & overflow_mask);

    assign step_i = overflow_i ? (step_sum_i[32] ? -16'sd32768 : 16'sd32767) : step_shifted_i;
    assign step_q = overflow_q ? (step_sum_q[32] ? -16'sd32768 : 16'sd32767) : step_shifted_q;

    // --------------------------------------------------------------------------
    // Update requests
    // --------------------------------------------------------------------------

    // The words also load on a product that an abort cancels, since the valid
    // bits already hide them.
    logic even_update_load;
    logic even_update_clk;
    logic odd_update_load;
    logic odd_update_clk;

    assign even_update_load = product_valid & ~product_odd;
    assign odd_update_load  = product_valid & product_odd;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            upd_even_valid <= 1'b0;
            upd_odd_valid  <= 1'b0;
            final_request  <= 1'b0;
        end else begin
            upd_even_valid <= product_valid & ~product_odd & ~aborting;
            upd_odd_valid  <= product_valid & product_odd & ~aborting;
            final_request  <= product_valid & product_last & ~aborting;
        end
    end

    clock_gate u_even_update_gate (
        .clk         (gclk),
        .enable      (even_update_load),
        .test_enable (scan_en),
        .gclk        (even_update_clk)
    );

    clock_gate u_odd_update_gate (
        .clk         (gclk),
        .enable      (odd_update_load),
        .test_enable (scan_en),
        .gclk        (odd_update_clk)
    );

    // Even tap request
    always_ff @(posedge even_update_clk or negedge rst_n) begin
        if (!rst_n) begin
            upd_even_addr  <= 8'd0;
            upd_even_delta <= 32'd0;
        end else begin
            upd_even_addr  <= product_address;
            upd_even_delta <= {step_i, step_q};
        end
    end

    // Odd tap request
    always_ff @(posedge odd_update_clk or negedge rst_n) begin
        if (!rst_n) begin
            upd_odd_addr  <= 8'd0;
            upd_odd_delta <= 32'd0;
        end else begin
            upd_odd_addr  <= product_address;
            upd_odd_delta <= {step_i, step_q};
        end
    end

endmodule
