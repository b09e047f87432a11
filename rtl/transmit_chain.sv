// ============================================================================
// transmit_chain.sv
// Transmit chain from sample port to DAC port
// ============================================================================

module transmit_chain #(
    parameter int TAPS = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_rst_n,
    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [3:0]   slot_onehot,
    input  logic         tx_valid,
    input  logic         tx_first,
    input  logic [13:0]  tx_i,
    input  logic [13:0]  tx_q,
    output logic         dac_valid,
    output logic [13:0]  dac_i,
    output logic [13:0]  dac_q,
    input  logic         chain_en,
    input  logic         dpd_en,
    input  logic [4:0]   win_len,
    input  logic [7:0]   win_ncp,
    input  logic [207:0] win_ramp,
    input  logic [7:0]   env_scale,
    input  logic [3:0]   env_shift,
    input  logic [7:0]   delay,
    output logic         ref_strobe,
    output logic         ref_flag,
    output logic [13:0]  ref_i,
    output logic [13:0]  ref_q,
    input  logic         upd_even_valid,
    input  logic [7:0]   upd_even_addr,
    input  logic [31:0]  upd_even_delta,
    input  logic         upd_odd_valid,
    input  logic [7:0]   upd_odd_addr,
    input  logic [31:0]  upd_odd_delta,
    input  logic         host_valid,
    input  logic         host_write,
    input  logic         host_odd,
    input  logic [7:0]   host_addr,
    input  logic [31:0]  host_wdata,
    output logic         host_rvalid,
    output logic [31:0]  host_rdata,
    input  logic         fill_start,
    output logic         fill_busy
);

    // ------------------------------------------------------------------------
    // Sample port registers
    // ------------------------------------------------------------------------

    logic        sample_valid;
    logic        sample_first;
    logic [13:0] sample_i;
    logic [13:0] sample_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_first <= 1'b0;
            sample_i     <= '0;
            sample_q     <= '0;
        end else begin
            sample_valid <= tx_valid;
            sample_first <= tx_first;
            sample_i     <= tx_i;
            sample_q     <= tx_q;
        end
    end

    // ------------------------------------------------------------------------
    // Chain clock and restart
    // ------------------------------------------------------------------------

    // Enabling the chain starts its clock at once and clears it at that edge.
    // Disabling lets the clock run to the end of the next slot phase 0 cycle,
    // so that no strobe of the window, envelope or delay line is left high.
    logic chain_en_q;
    logic chain_run;
    logic restart;
    logic gate_enable;
    logic chain_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_en_q <= 1'b0;
            chain_run  <= 1'b0;
        end else begin
            chain_en_q <= chain_en;
            if (slot_onehot[0]) begin
                chain_run <= chain_en;
            end
        end
    end

    // The chain clock also runs in reset, so the actuator's and the delay
    // line's SRAM enables clear synchronously.
    assign restart     = chain_en & ~chain_en_q;
    assign gate_enable = chain_en | chain_run | ~rst_n;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gclk        (chain_clk)
    );

    // ------------------------------------------------------------------------
    // Window and envelope
    // ------------------------------------------------------------------------

    logic        take;
    logic        window_strobe;
    logic        window_flag;
    logic [13:0] window_i;
    logic [13:0] window_q;
    logic        bin_strobe;
    logic [6:0]  bin;

    assign take = slot_onehot[0];

    window_unit u_window (
        .clk        (chain_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .restart    (restart),
        .take       (take),
        .in_valid   (sample_valid),
        .in_first   (sample_first),
        .in_i       (sample_i),
        .in_q       (sample_q),
        .win_len    (win_len),
        .win_ncp    (win_ncp),
        .win_ramp   (win_ramp),
        .out_strobe (window_strobe),
        .out_flag   (window_flag),
        .out_i      (window_i),
        .out_q      (window_q)
    );

    envelope_unit u_envelope (
        .clk        (chain_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .in_strobe  (window_strobe),
        .in_i       (window_i),
        .in_q       (window_q),
        .env_scale  (env_scale),
        .env_shift  (env_shift),
        .out_strobe (bin_strobe),
        .out_bin    (bin)
    );

    // ------------------------------------------------------------------------
    // Actuator and LUTs
    // ------------------------------------------------------------------------

    logic        even_read;
    logic [7:0]  even_addr;
    logic [31:0] even_data;
    logic        odd_read;
    logic [7:0]  odd_addr;
    logic [31:0] odd_data;
    logic [13:0] actuator_i;
    logic [13:0] actuator_q;

    actuator_unit #(
        .TAPS (TAPS)
    ) u_actuator (
        .clk        (chain_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .restart    (restart),
        .enable     (chain_en),
        .dpd_en     (dpd_en),
        .win_strobe (window_strobe),
        .win_i      (window_i),
        .win_q      (window_q),
        .bin_strobe (bin_strobe),
        .bin        (bin),
        .even_read  (even_read),
        .even_addr  (even_addr),
        .even_data  (even_data),
        .odd_read   (odd_read),
        .odd_addr   (odd_addr),
        .odd_data   (odd_data),
        .out_i      (actuator_i),
        .out_q      (actuator_q)
    );

    // Update units run on the ungated clock, so host access and fill work
    // while the chain is disabled.
    logic        even_men;
    logic        even_wen;
    logic        even_ren;
    logic [7:0]  even_port_addr;
    logic [31:0] even_din;
    logic [31:0] even_dout;
    logic        even_rvalid;
    logic [31:0] even_rdata;
    logic        even_fill_busy;
    logic        odd_men;
    logic        odd_wen;
    logic        odd_ren;
    logic [7:0]  odd_port_addr;
    logic [31:0] odd_din;
    logic [31:0] odd_dout;
    logic        odd_rvalid;
    logic [31:0] odd_rdata;
    logic        odd_fill_busy;

    lut_update_unit #(
        .ODD (1'b0)
    ) u_update_even (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .upd_valid   (upd_even_valid),
        .upd_addr    (upd_even_addr),
        .upd_delta   (upd_even_delta),
        .host_valid  (host_valid & ~host_odd),
        .host_write  (host_write),
        .host_addr   (host_addr),
        .host_wdata  (host_wdata),
        .host_rvalid (even_rvalid),
        .host_rdata  (even_rdata),
        .fill_start  (fill_start),
        .fill_busy   (even_fill_busy),
        .ram_men     (even_men),
        .ram_wen     (even_wen),
        .ram_ren     (even_ren),
        .ram_addr    (even_port_addr),
        .ram_din     (even_din),
        .ram_dout    (even_dout)
    );

    lut_update_unit #(
        .ODD (1'b1)
    ) u_update_odd (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .upd_valid   (upd_odd_valid),
        .upd_addr    (upd_odd_addr),
        .upd_delta   (upd_odd_delta),
        .host_valid  (host_valid & host_odd),
        .host_write  (host_write),
        .host_addr   (host_addr),
        .host_wdata  (host_wdata),
        .host_rvalid (odd_rvalid),
        .host_rdata  (odd_rdata),
        .fill_start  (fill_start),
        .fill_busy   (odd_fill_busy),
        .ram_men     (odd_men),
        .ram_wen     (odd_wen),
        .ram_ren     (odd_ren),
        .ram_addr    (odd_port_addr),
        .ram_din     (odd_din),
        .ram_dout    (odd_dout)
    );

    lut_ram u_lut_even (
        .clk       (clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .a_men     (even_read),
        .a_ren     (even_read),
        .a_addr    (even_addr),
        .a_dout    (even_data),
        .b_men     (even_men),
        .b_wen     (even_wen),
        .b_ren     (even_ren),
        .b_addr    (even_port_addr),
        .b_din     (even_din),
        .b_dout    (even_dout)
    );

    lut_ram u_lut_odd (
        .clk       (clk),
        .scan_mode (scan_mode),
        .scan_en   (scan_en),
        .a_men     (odd_read),
        .a_ren     (odd_read),
        .a_addr    (odd_addr),
        .a_dout    (odd_data),
        .b_men     (odd_men),
        .b_wen     (odd_wen),
        .b_ren     (odd_ren),
        .b_addr    (odd_port_addr),
        .b_din     (odd_din),
        .b_dout    (odd_dout)
    );

    // Host replies
    assign host_rvalid = even_rvalid | odd_rvalid;
    assign host_rdata  = odd_rvalid ? odd_rdata : even_rdata;
    assign fill_busy   = even_fill_busy | odd_fill_busy;

    // ------------------------------------------------------------------------
    // Reference delay line
    // ------------------------------------------------------------------------

    logic        delay_men;
    logic        delay_wen;
    logic        delay_ren;
    logic [7:0]  delay_addr;
    logic [31:0] delay_din;
    logic [31:0] delay_dout;

    reference_delay u_delay (
        .clk        (chain_clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .restart    (restart),
        .in_strobe  (window_strobe),
        .in_flag    (window_flag),
        .in_i       (window_i),
        .in_q       (window_q),
        .delay      (delay),
        .ram_men    (delay_men),
        .ram_wen    (delay_wen),
        .ram_ren    (delay_ren),
        .ram_addr   (delay_addr),
        .ram_din    (delay_din),
        .ram_dout   (delay_dout),
        .ref_strobe (ref_strobe),
        .ref_flag   (ref_flag),
        .ref_i      (ref_i),
        .ref_q      (ref_q)
    );

    delay_ram u_delay_ram (
        .clk       (clk),
        .scan_mode (scan_mode),
        .men       (delay_men),
        .wen       (delay_wen),
        .ren       (delay_ren),
        .addr      (delay_addr),
        .din       (delay_din),
        .dout      (delay_dout)
    );

    // ------------------------------------------------------------------------
    // DAC port registers
    // ------------------------------------------------------------------------

    // Loaded at the end of slot phase 3, 24 edges after the sampling edge.
    // A disabled chain sends zeros and keeps the valid pulse. The enabling
    // cycle also sends zero, because the actuator output is cleared only by
    // the restart at the end of that cycle.
    logic dac_load;
    logic chain_on;

    assign dac_load = slot_onehot[3];
    assign chain_on = chain_en & chain_en_q;

    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            dac_valid <= 1'b0;
            dac_i     <= '0;
            dac_q     <= '0;
        end else if (!rst_n) begin
            dac_valid <= 1'b0;
            dac_i     <= '0;
            dac_q     <= '0;
        end else begin
            dac_valid <= dac_load;
            if (dac_load) begin
                dac_i <= chain_on ? actuator_i : 14'd0;
                dac_q <= chain_on ? actuator_q : 14'd0;
            end
        end
    end

endmodule
