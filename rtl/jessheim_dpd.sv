// ==============================================================================
// jessheim_dpd.sv : two-chain window and predistortion block
// ==============================================================================

module jessheim_dpd #(
    parameter int TAPS = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        fb_clk,
    input  logic        fb_rst_n,

    // Sample phase
    output logic        tx_strobe,

    // Chain 0 samples
    input  logic        tx0_valid,
    input  logic        tx0_first,
    input  logic [13:0] tx0_i,
    input  logic [13:0] tx0_q,

    // Chain 1 samples
    input  logic        tx1_valid,
    input  logic        tx1_first,
    input  logic [13:0] tx1_i,
    input  logic [13:0] tx1_q,

    // Configuration
    input  logic        cfg_valid,
    input  logic [63:0] cfg_data,
    output logic        cfg_ready,

    // Status
    output logic        sts_valid,
    output logic        sts_last,
    output logic [31:0] sts_data,
    input  logic        sts_ready,

    // DAC 0
    output logic        dac0_valid,
    output logic [13:0] dac0_i,
    output logic [13:0] dac0_q,

    // DAC 1
    output logic        dac1_valid,
    output logic [13:0] dac1_i,
    output logic [13:0] dac1_q,

    // Feedback
    input  logic [11:0] fb_i,
    input  logic [11:0] fb_q,

    // Test
    input  logic        scan_mode,
    input  logic        scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [15:0] scan_out
);

    // ==========================================================================
    // Core reset
    // ==========================================================================

    // The port registers clear as soon as rst_n falls. Every other register
    // takes the clocked reset, so that no SRAM input changes between clk edges.
    // The port registers also take the clocked reset synchronously, so they
    // never leave reset ahead of the core. They follow it by one edge when the
    // two synchronizers resolve the rise of rst_n differently.
    logic port_rst_n;
    logic core_rst_n;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (port_rst_n)
    );

    clocked_reset_sync u_clocked_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    // Scan chains are stitched in layout, which rewires scan_in and scan_out.
    assign scan_out = 16'd0;

    // ==========================================================================
    // Configuration and status
    // ==========================================================================

    logic [3:0]   slot_onehot;
    logic [1:0]   ctrl_chain_en;
    logic [1:0]   ctrl_dpd_en;
    logic         ctrl_train_chain;
    logic         ctrl_select;
    logic [4:0]   win_len;
    logic [7:0]   win_ncp;
    logic [207:0] win_ramp;
    logic [7:0]   env_scale;
    logic [3:0]   env_shift;
    logic [7:0]   delay0;
    logic [7:0]   delay1;
    logic [4:0]   adapt_mu;
    logic [31:0]  loop_gain0;
    logic [31:0]  loop_gain1;

    logic [1:0]   lut_valid;
    logic         lut_write;
    logic         lut_odd;
    logic [7:0]   lut_addr;
    logic [31:0]  lut_wdata;
    logic [1:0]   lut_rvalid;
    logic [31:0]  lut_rdata0;
    logic [31:0]  lut_rdata1;
    logic [1:0]   fill_start;
    logic [1:0]   fill_busy;

    logic         cmd_capture;
    logic         cmd_train;
    logic         cmd_auto;
    logic         cmd_abort;
    logic [1:0]   cap_state;
    logic         locked;
    logic         slip_seen;
    logic         lag_set;
    logic [1:0]   lag;
    logic [7:0]   realigns;
    logic [1:0]   buf0_state;
    logic [1:0]   buf1_state;
    logic         auto_active;
    logic [7:0]   auto_errors;
    logic [1:0]   auto_waiting;
    logic [1:0]   fill_pending;
    logic         has_full;
    logic         full_chain;
    logic         cap_done;
    logic [3:0]   cap_status;
    logic         cap_buffer;

    logic         train_launch;
    logic         train_start;
    logic         train_buffer;
    logic         train_chain_sel;
    logic         train_abort;
    logic         train_busy;
    logic         train_done;
    logic         train_aborted;

    // The TRAIN reply follows the configuration unit's own record of the command.
    // verilator lint_off UNUSEDSIGNAL
    logic         train_manual;
    // verilator lint_on UNUSEDSIGNAL

    logic         host_cap_valid;
    logic         host_cap_buffer;
    logic [7:0]   host_cap_entry;
    logic         host_cap_rvalid;
    logic [63:0]  host_cap_rdata;

    logic         rep_valid;
    logic [31:0]  rep_data;
    logic         rep_last;
    logic [4:0]   rep_free;

    config_unit u_config (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .port_rst_n       (port_rst_n),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .cfg_valid        (cfg_valid),
        .cfg_data         (cfg_data),
        .cfg_ready        (cfg_ready),
        .tx_strobe        (tx_strobe),
        .slot_onehot      (slot_onehot),
        .ctrl_chain_en    (ctrl_chain_en),
        .ctrl_dpd_en      (ctrl_dpd_en),
        .ctrl_train_chain (ctrl_train_chain),
        .ctrl_select      (ctrl_select),
        .win_len          (win_len),
        .win_ncp          (win_ncp),
        .win_ramp         (win_ramp),
        .env_scale        (env_scale),
        .env_shift        (env_shift),
        .delay0           (delay0),
        .delay1           (delay1),
        .adapt_mu         (adapt_mu),
        .loop_gain0       (loop_gain0),
        .loop_gain1       (loop_gain1),
        .lut_valid        (lut_valid),
        .lut_write        (lut_write),
        .lut_odd          (lut_odd),
        .lut_addr         (lut_addr),
        .lut_wdata        (lut_wdata),
        .lut_rvalid       (lut_rvalid),
        .lut_rdata0       (lut_rdata0),
        .lut_rdata1       (lut_rdata1),
        .fill_start       (fill_start),
        .fill_busy        (fill_busy),
        .cmd_capture      (cmd_capture),
        .cmd_train        (cmd_train),
        .cmd_auto         (cmd_auto),
        .cmd_abort        (cmd_abort),
        .cap_state        (cap_state),
        .locked           (locked),
        .slip_seen        (slip_seen),
        .lag_set          (lag_set),
        .lag              (lag),
        .realigns         (realigns),
        .buf0_state       (buf0_state),
        .buf1_state       (buf1_state),
        .auto_active      (auto_active),
        .auto_errors      (auto_errors),
        .auto_waiting     (auto_waiting),
        .fill_pending     (fill_pending),
        .has_full         (has_full),
        .full_chain       (full_chain),
        .cap_done         (cap_done),
        .cap_status       (cap_status),
        .cap_buffer       (cap_buffer),
        .train_start      (train_start),
        .train_chain_sel  (train_chain_sel),
        .train_busy       (train_busy),
        .train_done       (train_done),
        .train_aborted    (train_aborted),
        .host_cap_valid   (host_cap_valid),
        .host_cap_buffer  (host_cap_buffer),
        .host_cap_entry   (host_cap_entry),
        .host_cap_rvalid  (host_cap_rvalid),
        .host_cap_rdata   (host_cap_rdata),
        .rep_valid        (rep_valid),
        .rep_data         (rep_data),
        .rep_last         (rep_last),
        .rep_free         (rep_free)
    );

    status_unit u_status (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .port_rst_n (port_rst_n),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .rep_valid  (rep_valid),
        .rep_data   (rep_data),
        .rep_last   (rep_last),
        .rep_free   (rep_free),
        .sts_valid  (sts_valid),
        .sts_last   (sts_last),
        .sts_data   (sts_data),
        .sts_ready  (sts_ready)
    );

    // ==========================================================================
    // Update requests by chain
    // ==========================================================================

    logic        upd_chain;
    logic        upd_even_valid;
    logic [7:0]  upd_even_addr;
    logic [31:0] upd_even_delta;
    logic        upd_odd_valid;
    logic [7:0]  upd_odd_addr;
    logic [31:0] upd_odd_delta;
    logic [1:0]  chain_even_valid;
    logic [1:0]  chain_odd_valid;

    assign chain_even_valid[0] = upd_even_valid && !upd_chain;
    assign chain_even_valid[1] = upd_even_valid && upd_chain;
    assign chain_odd_valid[0]  = upd_odd_valid && !upd_chain;
    assign chain_odd_valid[1]  = upd_odd_valid && upd_chain;

    // ==========================================================================
    // Transmit chains
    // ==========================================================================

    logic        ref0_strobe;
    logic        ref0_flag;
    logic [13:0] ref0_i;
    logic [13:0] ref0_q;
    logic        ref1_strobe;
    logic        ref1_flag;
    logic [13:0] ref1_i;
    logic [13:0] ref1_q;

    transmit_chain #(
        .TAPS (TAPS)
    ) u_chain0 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .port_rst_n     (port_rst_n),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .slot_onehot    (slot_onehot),
        .tx_valid       (tx0_valid),
        .tx_first       (tx0_first),
        .tx_i           (tx0_i),
        .tx_q           (tx0_q),
        .dac_valid      (dac0_valid),
        .dac_i          (dac0_i),
        .dac_q          (dac0_q),
        .chain_en       (ctrl_chain_en[0]),
        .dpd_en         (ctrl_dpd_en[0]),
        .win_len        (win_len),
        .win_ncp        (win_ncp),
        .win_ramp       (win_ramp),
        .env_scale      (env_scale),
        .env_shift      (env_shift),
        .delay          (delay0),
        .ref_strobe     (ref0_strobe),
        .ref_flag       (ref0_flag),
        .ref_i          (ref0_i),
        .ref_q          (ref0_q),
        .upd_even_valid (chain_even_valid[0]),
        .upd_even_addr  (upd_even_addr),
        .upd_even_delta (upd_even_delta),
        .upd_odd_valid  (chain_odd_valid[0]),
        .upd_odd_addr   (upd_odd_addr),
        .upd_odd_delta  (upd_odd_delta),
        .host_valid     (lut_valid[0]),
        .host_write     (lut_write),
        .host_odd       (lut_odd),
        .host_addr      (lut_addr),
        .host_wdata     (lut_wdata),
        .host_rvalid    (lut_rvalid[0]),
        .host_rdata     (lut_rdata0),
        .fill_start     (fill_start[0]),
        .fill_busy      (fill_busy[0])
    );

    transmit_chain #(
        .TAPS (TAPS)
    ) u_chain1 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .port_rst_n     (port_rst_n),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .slot_onehot    (slot_onehot),
        .tx_valid       (tx1_valid),
        .tx_first       (tx1_first),
        .tx_i           (tx1_i),
        .tx_q           (tx1_q),
        .dac_valid      (dac1_valid),
        .dac_i          (dac1_i),
        .dac_q          (dac1_q),
        .chain_en       (ctrl_chain_en[1]),
        .dpd_en         (ctrl_dpd_en[1]),
        .win_len        (win_len),
        .win_ncp        (win_ncp),
        .win_ramp       (win_ramp),
        .env_scale      (env_scale),
        .env_shift      (env_shift),
        .delay          (delay1),
        .ref_strobe     (ref1_strobe),
        .ref_flag       (ref1_flag),
        .ref_i          (ref1_i),
        .ref_q          (ref1_q),
        .upd_even_valid (chain_even_valid[1]),
        .upd_even_addr  (upd_even_addr),
        .upd_even_delta (upd_even_delta),
        .upd_odd_valid  (chain_odd_valid[1]),
        .upd_odd_addr   (upd_odd_addr),
        .upd_odd_delta  (upd_odd_delta),
        .host_valid     (lut_valid[1]),
        .host_write     (lut_write),
        .host_odd       (lut_odd),
        .host_addr      (lut_addr),
        .host_wdata     (lut_wdata),
        .host_rvalid    (lut_rvalid[1]),
        .host_rdata     (lut_rdata1),
        .fill_start     (fill_start[1]),
        .fill_busy      (fill_busy[1])
    );

    // ==========================================================================
    // Feedback path
    // ==========================================================================

    logic        pop_valid;
    logic [11:0] pop_i;
    logic [11:0] pop_q;
    logic        fifo_full;
    logic        fb_reset_seen;

    feedback_fifo u_feedback_fifo (
        .fb_clk        (fb_clk),
        .fb_rst_n      (fb_rst_n),
        .clk           (clk),
        .rst_n         (core_rst_n),
        .rst_n_raw     (rst_n),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .fb_i          (fb_i),
        .fb_q          (fb_q),
        .pop_valid     (pop_valid),
        .pop_i         (pop_i),
        .pop_q         (pop_q),
        .fifo_full     (fifo_full),
        .fb_reset_seen (fb_reset_seen)
    );

    // ==========================================================================
    // Capture and adaptation
    // ==========================================================================

    logic        eng_rd_valid;
    logic [7:0]  eng_rd_addr;
    logic [63:0] eng_rd_data;

    capture_unit u_capture (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_mode        (scan_mode),
        .scan_en          (scan_en),
        .pop_valid        (pop_valid),
        .pop_i            (pop_i),
        .pop_q            (pop_q),
        .fifo_full        (fifo_full),
        .fb_reset_seen    (fb_reset_seen),
        .ref0_strobe      (ref0_strobe),
        .ref0_flag        (ref0_flag),
        .ref0_i           (ref0_i),
        .ref0_q           (ref0_q),
        .ref1_strobe      (ref1_strobe),
        .ref1_flag        (ref1_flag),
        .ref1_i           (ref1_i),
        .ref1_q           (ref1_q),
        .ctrl_select      (ctrl_select),
        .ctrl_train_chain (ctrl_train_chain),
        .env_scale        (env_scale),
        .env_shift        (env_shift),
        .cmd_capture      (cmd_capture),
        .cmd_train        (cmd_train),
        .cmd_auto         (cmd_auto),
        .cmd_abort        (cmd_abort),
        .cap_state        (cap_state),
        .locked           (locked),
        .slip_seen        (slip_seen),
        .lag_set          (lag_set),
        .lag              (lag),
        .realigns         (realigns),
        .buf0_state       (buf0_state),
        .buf1_state       (buf1_state),
        .auto_active      (auto_active),
        .auto_errors      (auto_errors),
        .auto_waiting     (auto_waiting),
        .fill_owed        (fill_pending),
        .has_full         (has_full),
        .full_chain       (full_chain),
        .cap_done         (cap_done),
        .cap_status       (cap_status),
        .cap_buffer       (cap_buffer),
        .train_launch     (train_launch),
        .train_start      (train_start),
        .train_buffer     (train_buffer),
        .train_chain_sel  (train_chain_sel),
        .train_abort      (train_abort),
        .train_busy       (train_busy),
        .train_done       (train_done),
        .train_aborted    (train_aborted),
        .train_manual     (train_manual),
        .eng_rd_valid     (eng_rd_valid),
        .eng_rd_addr      (eng_rd_addr),
        .eng_rd_data      (eng_rd_data),
        .host_cap_valid   (host_cap_valid),
        .host_cap_buffer  (host_cap_buffer),
        .host_cap_entry   (host_cap_entry),
        .host_cap_rvalid  (host_cap_rvalid),
        .host_cap_rdata   (host_cap_rdata)
    );

    adaptation_engine #(
        .TAPS (TAPS)
    ) u_adaptation (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .train_launch    (train_launch),
        .train_start     (train_start),
        .train_buffer    (train_buffer),
        .train_chain_sel (train_chain_sel),
        .train_abort     (train_abort),
        .loop_gain0      (loop_gain0),
        .loop_gain1      (loop_gain1),
        .adapt_mu        (adapt_mu),
        .eng_rd_valid    (eng_rd_valid),
        .eng_rd_addr     (eng_rd_addr),
        .eng_rd_data     (eng_rd_data),
        .upd_chain       (upd_chain),
        .upd_even_valid  (upd_even_valid),
        .upd_even_addr   (upd_even_addr),
        .upd_even_delta  (upd_even_delta),
        .upd_odd_valid   (upd_odd_valid),
        .upd_odd_addr    (upd_odd_addr),
        .upd_odd_delta   (upd_odd_delta),
        .train_busy      (train_busy),
        .train_done      (train_done),
        .train_aborted   (train_aborted)
    );

endmodule
