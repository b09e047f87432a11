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
    input  logic        train_launch,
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

    // The enable takes train_launch and train_start directly, so the gated
    // registers see the first read and the start edge. Only the done pulse
    // outputs run on the free clock, because they must fall after the gate
    // has closed.
    logic gclk;
    logic gate_enable;

    // The gate also opens in reset, so the buffer read enable clears
    // synchronously.
    assign gate_enable = train_launch | train_start | train_busy | ~rst_n;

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

    logic        launching;
    logic        starting;
    logic        aborting;
    logic        final_request;
    logic        closing;
    logic        was_aborted;
    logic [3:0]  finish;
    logic [4:0]  mu;
    logic [32:0] overflow_mask;
    logic signed [15:0] gain_i;
    logic signed [15:0] gain_i_cross;
    logic signed [15:0] gain_q;
    logic signed [15:0] gain_q_cross;
    logic        start_clk;

    assign launching = train_launch & ~train_busy;
    assign starting  = train_start & ~train_busy;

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
            gain_i_cross  <= 16'sd0;
            gain_q        <= 16'sd0;
            gain_q_cross  <= 16'sd0;
        end else begin
            upd_chain     <= train_chain_sel;
            mu            <= adapt_mu;
            overflow_mask <= {33{1'b1}} << (6'd15 + {1'b0, adapt_mu});
            gain_i        <= train_chain_sel ? loop_gain1[31:16] : loop_gain0[31:16];
            gain_i_cross  <= train_chain_sel ? loop_gain1[31:16] : loop_gain0[31:16];
            gain_q        <= train_chain_sel ? loop_gain1[15:0]  : loop_gain0[15:0];
            gain_q_cross  <= train_chain_sel ? loop_gain1[15:0]  : loop_gain0[15:0];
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
    //
    // The first read is requested on train_launch, a cycle ahead of
    // train_start. The step pipeline holds one stage more than the update
    // schedule needs, and the earlier read keeps every update request, and
    // so every LUT write, on its edge.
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

    // An abort wins over a launch or an advance of the same cycle.
    assign read_load = ~aborting & (launching | advance);

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            reading      <= 1'b0;
            eng_rd_valid <= 1'b0;
        end else if (aborting) begin
            reading      <= 1'b0;
            eng_rd_valid <= 1'b0;
        end else if (launching) begin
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
            read_pass2 <= 1'b0;
            read_last  <= 1'b0;
        end else if (launching) begin
            read_pass2 <= 1'b0;
            read_last  <= 1'b0;
        end else begin
            read_pass2 <= next_pass2;
            read_last  <= next_last;
        end
    end

    always_ff @(posedge read_clk) begin
        eng_rd_addr <= launching ? 8'd0 : next_address;
    end

    // --------------------------------------------------------------------------
    // Radix-4 digits and partial products
    // --------------------------------------------------------------------------

    // Each multiplier operand is recoded one stage ahead of its product, so
    // a product stage starts with the row select. Equal copies of each
    // operand register keep the fan-out of a select or multiplicand bit to
    // one product. The regressor digits have a second copy for the upper
    // columns of the rows, and the error a second copy for the high half
    // of each step product.
    typedef struct packed {
        logic [5:0] negative;
        logic [5:0] one;
        logic [5:0] two;
    } feedback_digits_t;

    typedef struct packed {
        logic [6:0] negative;
        logic [6:0] one;
        logic [6:0] two;
    } regressor_digits_t;

    function automatic feedback_digits_t encode_feedback(input logic [11:0] value);
        feedback_digits_t result;
        logic [12:0]      bits;
        bits = {value, 1'b0};
        for (int k = 0; k < 6; k++) begin
            result.negative[k] = bits[2*k+2] & ~(bits[2*k+1] & bits[2*k]);
            result.one[k]      = bits[2*k+1] ^ bits[2*k];
            result.two[k]      = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k])
                               | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
        end
        return result;
    endfunction

    function automatic regressor_digits_t encode_regressor(input logic [13:0] value);
        regressor_digits_t result;
        logic [14:0]       bits;
        bits = {value, 1'b0};
        for (int k = 0; k < 7; k++) begin
            result.negative[k] = bits[2*k+2] & ~(bits[2*k+1] & bits[2*k]);
            result.one[k]      = bits[2*k+1] ^ bits[2*k];
            result.two[k]      = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k])
                               | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
        end
        return result;
    endfunction

    // The sums below are built from carry-save rows and a parallel-prefix
    // adder written out in the source, because the adders that synthesis
    // picks for these widths ripple for most of their length. Every sum is
    // formed on 33 bits and cut to its width.
    function automatic logic [65:0] compress(input logic [32:0] first,
                                             input logic [32:0] second,
                                             input logic [32:0] third);
        logic [32:0] sum;
        logic [32:0] carry;
        sum   = first ^ second ^ third;
        carry = ((first & second) | (first & third) | (second & third)) << 1;
        return {carry, sum};
    endfunction

    function automatic logic [32:0] prefix_add(input logic [32:0] first,
                                               input logic [32:0] second);
        logic [32:0] carry_generate;
        logic [32:0] carry_propagate;
        logic [32:0] next_generate;
        logic [32:0] next_propagate;
        carry_generate  = first & second;
        carry_propagate = first ^ second;
        for (int distance = 1; distance < 33; distance = distance * 2) begin
            next_generate  = carry_generate;
            next_propagate = carry_propagate;
            for (int bit_index = distance; bit_index < 33; bit_index++) begin
                next_generate[bit_index]  = carry_generate[bit_index]
                                          | (carry_propagate[bit_index] & carry_generate[bit_index - distance]);
                next_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - distance];
            end
            carry_generate  = next_generate;
            carry_propagate = next_propagate;
        end
        return first ^ second ^ {carry_generate[31:0], 1'b0};
    endfunction

    // Rows are sign-extended to the product width. The +1 of a negated row
    // goes into the empty low bits of the next row, and that of the last row
    // into an operand of its own.
    function automatic logic signed [27:0] gain_product(input logic signed [15:0] gain,
                                                        input feedback_digits_t digits);
        logic [32:0] single;
        logic [32:0] double;
        logic [32:0] rows [6];
        logic [32:0] last_negative;
        logic [65:0] level1_first;
        logic [65:0] level1_second;
        logic [65:0] level2;
        logic [65:0] level3;
        logic [65:0] level4;
        single = 33'(gain);
        double = single << 1;
        for (int k = 0; k < 6; k++) begin
            rows[k] = ((({33{digits.one[k]}} & single) | ({33{digits.two[k]}} & double))
                       ^ {33{digits.negative[k]}}) << (2 * k);
            if (k > 0) begin
                rows[k][2*k-2] = digits.negative[k-1];
            end
        end
        last_negative     = '0;
        last_negative[10] = digits.negative[5];
        level1_first  = compress(rows[0], rows[1], rows[2]);
        level1_second = compress(rows[3], rows[4], rows[5]);
        level2        = compress(level1_first[32:0], level1_first[65:33], level1_second[32:0]);
        level3        = compress(level2[32:0], level2[65:33], level1_second[65:33]);
        level4        = compress(level3[32:0], level3[65:33], last_negative);
        return 28'(prefix_add(level4[32:0], level4[65:33]));
    endfunction

    // Digits 0 to 3 of the regressor
    function automatic logic signed [26:0] error_product_low(input logic signed [17:0] error,
                                                             input regressor_digits_t digits,
                                                             input regressor_digits_t upper);
        logic [32:0] single;
        logic [32:0] double;
        logic [32:0] rows [4];
        logic [32:0] last_negative;
        logic [65:0] level1;
        logic [65:0] level2;
        logic [65:0] level3;
        single = 33'(error);
        double = single << 1;
        for (int k = 0; k < 4; k++) begin
            rows[k] = ((({{17{upper.one[k]}}, {16{digits.one[k]}}} & single)
                        | ({{17{upper.two[k]}}, {16{digits.two[k]}}} & double))
                       ^ {{17{upper.negative[k]}}, {16{digits.negative[k]}}}) << (2 * k);
            if (k > 0) begin
                rows[k][2*k-2] = digits.negative[k-1];
            end
        end
        last_negative    = '0;
        last_negative[6] = digits.negative[3];
        level1 = compress(rows[0], rows[1], rows[2]);
        level2 = compress(level1[32:0], level1[65:33], rows[3]);
        level3 = compress(level2[32:0], level2[65:33], last_negative);
        return 27'(prefix_add(level3[32:0], level3[65:33]));
    endfunction

    // Digits 4 to 6 of the regressor, weighted 256
    function automatic logic signed [24:0] error_product_high(input logic signed [17:0] error,
                                                              input regressor_digits_t digits,
                                                              input regressor_digits_t upper);
        logic [32:0] single;
        logic [32:0] double;
        logic [32:0] rows [3];
        logic [32:0] last_negative;
        logic [65:0] level1;
        logic [65:0] level2;
        single = 33'(error);
        double = single << 1;
        for (int k = 0; k < 3; k++) begin
            rows[k] = ((({{17{upper.one[k+4]}}, {16{digits.one[k+4]}}} & single)
                        | ({{17{upper.two[k+4]}}, {16{digits.two[k+4]}}} & double))
                       ^ {{17{upper.negative[k+4]}}, {16{digits.negative[k+4]}}}) << (2 * k);
            if (k > 0) begin
                rows[k][2*k-2] = digits.negative[k+3];
            end
        end
        last_negative    = '0;
        last_negative[4] = digits.negative[6];
        level1 = compress(rows[0], rows[1], rows[2]);
        level2 = compress(level1[32:0], level1[65:33], last_negative);
        return 25'(prefix_add(level2[32:0], level2[65:33]));
    endfunction

    // --------------------------------------------------------------------------
    // Read latency and word register
    // --------------------------------------------------------------------------

    // The buffer output enters the word register with no logic in front. The
    // feedback goes only to its digit registers.
    logic               pending1;
    logic               pending2;
    logic               word_valid;
    tag_t               pending1_tag;
    tag_t               pending2_tag;
    tag_t               word_tag;
    logic [58:24]       word;
    logic [6:0]         word_bin;
    logic signed [13:0] word_x_i;
    logic signed [13:0] word_x_q;
    feedback_digits_t   feedback_i_digits;
    feedback_digits_t   feedback_i_cross_digits;
    feedback_digits_t   feedback_q_digits;
    feedback_digits_t   feedback_q_cross_digits;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            pending1                <= 1'b0;
            pending2                <= 1'b0;
            word_valid              <= 1'b0;
            pending1_tag            <= '0;
            pending2_tag            <= '0;
            word_tag                <= '0;
            word                    <= '0;
            feedback_i_digits       <= '0;
            feedback_i_cross_digits <= '0;
            feedback_q_digits       <= '0;
            feedback_q_cross_digits <= '0;
        end else begin
            pending1                <= eng_rd_valid & ~aborting;
            pending2                <= pending1 & ~aborting;
            word_valid              <= pending2 & ~aborting;
            pending1_tag            <= request_tag;
            pending2_tag            <= pending1_tag;
            word_tag                <= pending2_tag;
            word                    <= eng_rd_data[58:24];
            feedback_i_digits       <= encode_feedback(eng_rd_data[23:12]);
            feedback_i_cross_digits <= encode_feedback(eng_rd_data[23:12]);
            feedback_q_digits       <= encode_feedback(eng_rd_data[11:0]);
            feedback_q_cross_digits <= encode_feedback(eng_rd_data[11:0]);
        end
    end

    assign word_bin = word[58:52];
    assign word_x_i = word[51:38];
    assign word_x_q = word[37:24];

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
    // Stage 1: loop gain products g*f
    // --------------------------------------------------------------------------

    logic               gain_valid;
    step_tag_t          gain_tag;
    logic signed [27:0] gain_ii;
    logic signed [27:0] gain_qq;
    logic signed [27:0] gain_iq;
    logic signed [27:0] gain_qi;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            gain_valid <= 1'b0;
            gain_tag   <= '0;
            gain_ii    <= 28'sd0;
            gain_qq    <= 28'sd0;
            gain_iq    <= 28'sd0;
            gain_qi    <= 28'sd0;
        end else begin
            gain_valid <= word_valid & ~aborting;
            gain_tag   <= {word_tag.pass2, word_tag.skip_odd, word_tag.last};
            gain_ii    <= gain_product(gain_i, feedback_i_digits);
            gain_qq    <= gain_product(gain_q, feedback_q_digits);
            gain_iq    <= gain_product(gain_i_cross, feedback_q_cross_digits);
            gain_qi    <= gain_product(gain_q_cross, feedback_i_cross_digits);
        end
    end

    // --------------------------------------------------------------------------
    // Stage 2: error e = x - g*f
    // --------------------------------------------------------------------------

    // Folding the subtraction into the rounding gives one adder tree:
    // x - ((S + 2048) >>> 12) equals ((x << 12) - S + 2047) >>> 12. Each
    // subtracted product enters inverted, and its +1 joins the constant in
    // the empty low bits of x << 12.
    logic               error_valid;
    step_tag_t          error_tag;
    logic signed [30:0] error_sum_i;
    logic signed [30:0] error_sum_q;
    logic signed [17:0] error_i;
    logic signed [17:0] error_i_cross;
    logic signed [17:0] error_q;
    logic signed [17:0] error_q_cross;
    logic signed [17:0] error_i_high;
    logic signed [17:0] error_i_cross_high;
    logic signed [17:0] error_q_high;
    logic signed [17:0] error_q_cross_high;
    logic               error_clk;

    logic [65:0] error_rows_i;
    logic [65:0] error_rows_q;

    assign error_rows_i = compress({21'(history0.x_i), 12'h800}, ~33'(gain_ii), 33'(gain_qq));
    assign error_rows_q = compress({21'(history0.x_q), 12'h801}, ~33'(gain_iq), ~33'(gain_qi));
    assign error_sum_i  = 31'(prefix_add(error_rows_i[32:0], error_rows_i[65:33]));
    assign error_sum_q  = 31'(prefix_add(error_rows_q[32:0], error_rows_q[65:33]));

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
            error_tag          <= '0;
            error_i            <= 18'sd0;
            error_i_cross      <= 18'sd0;
            error_q            <= 18'sd0;
            error_q_cross      <= 18'sd0;
            error_i_high       <= 18'sd0;
            error_i_cross_high <= 18'sd0;
            error_q_high       <= 18'sd0;
            error_q_cross_high <= 18'sd0;
        end else begin
            error_tag          <= gain_tag;
            error_i            <= 18'(error_sum_i >>> 12);
            error_i_cross      <= 18'(error_sum_i >>> 12);
            error_q            <= 18'(error_sum_q >>> 12);
            error_q_cross      <= 18'(error_sum_q >>> 12);
            error_i_high       <= 18'(error_sum_i >>> 12);
            error_i_cross_high <= 18'(error_sum_i >>> 12);
            error_q_high       <= 18'(error_sum_q >>> 12);
            error_q_cross_high <= 18'(error_sum_q >>> 12);
        end
    end

    // --------------------------------------------------------------------------
    // Tap regressor, even tap then odd tap
    // --------------------------------------------------------------------------

    logic              regressor_valid;
    logic              regressor_odd;
    logic              regressor_pass2;
    logic              regressor_last;
    sample_t           regressor_next;
    logic [6:0]        regressor_bin;
    regressor_digits_t regressor_i_digits;
    regressor_digits_t regressor_i_cross_digits;
    regressor_digits_t regressor_q_digits;
    regressor_digits_t regressor_q_cross_digits;
    regressor_digits_t regressor_i_upper;
    regressor_digits_t regressor_i_cross_upper;
    regressor_digits_t regressor_q_upper;
    regressor_digits_t regressor_q_cross_upper;
    logic              regressor_load;
    logic              regressor_clk;

    assign regressor_load = ~aborting & (gain_valid | error_valid);

    always_comb begin
        if (gain_valid) begin
            regressor_next = gain_tag.pass2 ? history2 : history0;
        end else begin
            regressor_next = error_tag.pass2 ? history3 : history1;
        end
    end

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
            regressor_odd            <= 1'b0;
            regressor_pass2          <= 1'b0;
            regressor_last           <= 1'b0;
            regressor_bin            <= 7'd0;
            regressor_i_digits       <= '0;
            regressor_i_cross_digits <= '0;
            regressor_q_digits       <= '0;
            regressor_q_cross_digits <= '0;
            regressor_i_upper        <= '0;
            regressor_i_cross_upper  <= '0;
            regressor_q_upper        <= '0;
            regressor_q_cross_upper  <= '0;
        end else begin
            if (gain_valid) begin
                regressor_odd   <= 1'b0;
                regressor_pass2 <= gain_tag.pass2;
                regressor_last  <= gain_tag.last & gain_tag.skip_odd;
            end else begin
                regressor_odd   <= 1'b1;
                regressor_pass2 <= error_tag.pass2;
                regressor_last  <= error_tag.last & ~error_tag.skip_odd;
            end
            regressor_bin            <= regressor_next.bin;
            regressor_i_digits       <= encode_regressor(regressor_next.x_i);
            regressor_i_cross_digits <= encode_regressor(regressor_next.x_i);
            regressor_q_digits       <= encode_regressor(regressor_next.x_q);
            regressor_q_cross_digits <= encode_regressor(regressor_next.x_q);
            regressor_i_upper        <= encode_regressor(regressor_next.x_i);
            regressor_i_cross_upper  <= encode_regressor(regressor_next.x_i);
            regressor_q_upper        <= encode_regressor(regressor_next.x_q);
            regressor_q_cross_upper  <= encode_regressor(regressor_next.x_q);
        end
    end

    // --------------------------------------------------------------------------
    // Stage 3: split step products e * conj(x_k)
    // --------------------------------------------------------------------------

    logic               product_valid;
    logic               product_odd;
    logic               product_last;
    logic [7:0]         product_address;
    logic signed [26:0] product_ii_low;
    logic signed [24:0] product_ii_high;
    logic signed [26:0] product_qq_low;
    logic signed [24:0] product_qq_high;
    logic signed [26:0] product_qi_low;
    logic signed [24:0] product_qi_high;
    logic signed [26:0] product_iq_low;
    logic signed [24:0] product_iq_high;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid   <= 1'b0;
            product_odd     <= 1'b0;
            product_last    <= 1'b0;
            product_address <= 8'd0;
            product_ii_low  <= 27'sd0;
            product_ii_high <= 25'sd0;
            product_qq_low  <= 27'sd0;
            product_qq_high <= 25'sd0;
            product_qi_low  <= 27'sd0;
            product_qi_high <= 25'sd0;
            product_iq_low  <= 27'sd0;
            product_iq_high <= 25'sd0;
        end else begin
            product_valid   <= regressor_valid & ~aborting;
            product_odd     <= regressor_odd;
            product_last    <= regressor_last;
            product_address <= {regressor_pass2, regressor_bin};
            product_ii_low  <= error_product_low(error_i, regressor_i_digits, regressor_i_upper);
            product_ii_high <= error_product_high(error_i_high, regressor_i_digits, regressor_i_upper);
            product_qq_low  <= error_product_low(error_q, regressor_q_digits, regressor_q_upper);
            product_qq_high <= error_product_high(error_q_high, regressor_q_digits, regressor_q_upper);
            product_qi_low  <= error_product_low(error_q_cross, regressor_i_cross_digits, regressor_i_cross_upper);
            product_qi_high <= error_product_high(error_q_cross_high, regressor_i_cross_digits, regressor_i_cross_upper);
            product_iq_low  <= error_product_low(error_i_cross, regressor_q_cross_digits, regressor_q_cross_upper);
            product_iq_high <= error_product_high(error_i_cross_high, regressor_q_cross_digits, regressor_q_cross_upper);
        end
    end

    // --------------------------------------------------------------------------
    // Stage 4: step sums
    // --------------------------------------------------------------------------

    // The subtracted products enter inverted, and their two +1 go into the
    // empty bit 0 of the carry rows.
    logic               step_valid;
    logic               step_odd;
    logic               step_last;
    logic [7:0]         step_address;
    logic signed [32:0] step_sum_i;
    logic signed [32:0] step_sum_q;
    logic [65:0]        step_rows_i1;
    logic [65:0]        step_rows_i2;
    logic [65:0]        step_rows_q1;
    logic [65:0]        step_rows_q2;
    logic [32:0]        step_carry_q1;
    logic [32:0]        step_carry_q2;

    assign step_rows_i1 = compress(33'(product_ii_high) << 8, 33'(product_ii_low), 33'(product_qq_high) << 8);
    assign step_rows_i2 = compress(step_rows_i1[32:0], step_rows_i1[65:33], 33'(product_qq_low));

    assign step_rows_q1  = compress(33'(product_qi_high) << 8, 33'(product_qi_low), ~(33'(product_iq_high) << 8));
    assign step_carry_q1 = {step_rows_q1[65:34], 1'b1};
    assign step_rows_q2  = compress(step_rows_q1[32:0], step_carry_q1, ~33'(product_iq_low));
    assign step_carry_q2 = {step_rows_q2[65:34], 1'b1};

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid   <= 1'b0;
            step_odd     <= 1'b0;
            step_last    <= 1'b0;
            step_address <= 8'd0;
            step_sum_i   <= 33'sd0;
            step_sum_q   <= 33'sd0;
        end else begin
            step_valid   <= product_valid & ~aborting;
            step_odd     <= product_odd;
            step_last    <= product_last;
            step_address <= product_address;
            step_sum_i   <= prefix_add(step_rows_i2[32:0], step_rows_i2[65:33]);
            step_sum_q   <= prefix_add(step_rows_q2[32:0], step_carry_q2);
        end
    end

    // --------------------------------------------------------------------------
    // Stage 5: shift by mu, saturate
    // --------------------------------------------------------------------------

    // Saturation is decided on the unshifted sum with a mask set at the
    // start, so the test runs beside the shifter instead of after it.
    logic signed [15:0] step_shifted_i;
    logic signed [15:0] step_shifted_q;
    logic               overflow_i;
    logic               overflow_q;
    logic signed [15:0] step_i;
    logic signed [15:0] step_q;

    assign step_shifted_i = 16'(step_sum_i >>> mu);
    assign step_shifted_q = 16'(step_sum_q >>> mu);

    assign overflow_i = |((step_sum_i ^ {33{step_sum_i[32]}}) & overflow_mask);
    assign overflow_q = |((step_sum_q ^ {33{step_sum_q[32]}}) & overflow_mask);

    assign step_i = overflow_i ? (step_sum_i[32] ? -16'sd32768 : 16'sd32767) : step_shifted_i;
    assign step_q = overflow_q ? (step_sum_q[32] ? -16'sd32768 : 16'sd32767) : step_shifted_q;

    // --------------------------------------------------------------------------
    // Update requests
    // --------------------------------------------------------------------------

    // The words also load on a step that an abort cancels, since the valid
    // bits already hide them.
    logic even_update_load;
    logic even_update_clk;
    logic odd_update_load;
    logic odd_update_clk;

    assign even_update_load = step_valid & ~step_odd;
    assign odd_update_load  = step_valid & step_odd;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            upd_even_valid <= 1'b0;
            upd_odd_valid  <= 1'b0;
            final_request  <= 1'b0;
        end else begin
            upd_even_valid <= step_valid & ~step_odd & ~aborting;
            upd_odd_valid  <= step_valid & step_odd & ~aborting;
            final_request  <= step_valid & step_last & ~aborting;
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
            upd_even_addr  <= step_address;
            upd_even_delta <= {step_i, step_q};
        end
    end

    // Odd tap request
    always_ff @(posedge odd_update_clk or negedge rst_n) begin
        if (!rst_n) begin
            upd_odd_addr  <= 8'd0;
            upd_odd_delta <= 32'd0;
        end else begin
            upd_odd_addr  <= step_address;
            upd_odd_delta <= {step_i, step_q};
        end
    end

endmodule
