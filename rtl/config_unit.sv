// ==============================================================================
// config_unit.sv : packet decoder, registers and command control
// ==============================================================================

module config_unit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_rst_n,
    // Scan mode is part of every unit's interface and unused here
    // verilator lint_off UNUSEDSIGNAL
    input  logic         scan_mode,
    // verilator lint_on UNUSEDSIGNAL
    input  logic         scan_en,

    // Configuration port
    input  logic         cfg_valid,
    input  logic [63:0]  cfg_data,
    output logic         cfg_ready,

    // Slot timing
    output logic         tx_strobe,
    output logic [3:0]   slot_onehot,

    // Configuration levels
    output logic [1:0]   ctrl_chain_en,
    output logic [1:0]   ctrl_dpd_en,
    output logic         ctrl_train_chain,
    output logic         ctrl_select,
    output logic [4:0]   win_len,
    output logic [7:0]   win_ncp,
    output logic [207:0] win_ramp,
    output logic [7:0]   env_scale,
    output logic [3:0]   env_shift,
    output logic [7:0]   delay0,
    output logic [7:0]   delay1,
    output logic [4:0]   adapt_mu,
    output logic [31:0]  loop_gain0,
    output logic [31:0]  loop_gain1,

    // Host LUT access
    output logic [1:0]   lut_valid,
    output logic         lut_write,
    output logic         lut_odd,
    output logic [7:0]   lut_addr,
    output logic [31:0]  lut_wdata,
    input  logic [1:0]   lut_rvalid,
    input  logic [31:0]  lut_rdata0,
    input  logic [31:0]  lut_rdata1,
    output logic [1:0]   fill_start,
    input  logic [1:0]   fill_busy,

    // Capture and training
    output logic         cmd_capture,
    output logic         cmd_train,
    output logic         cmd_auto,
    output logic         cmd_abort,
    input  logic [1:0]   cap_state,
    input  logic         locked,
    input  logic         slip_seen,
    input  logic         lag_set,
    input  logic [1:0]   lag,
    input  logic [7:0]   realigns,
    input  logic [1:0]   buf0_state,
    input  logic [1:0]   buf1_state,
    input  logic         auto_active,
    input  logic [7:0]   auto_errors,
    input  logic [1:0]   auto_waiting,
    output logic [1:0]   fill_pending,
    input  logic         has_full,
    input  logic         full_chain,
    input  logic         cap_done,
    input  logic [3:0]   cap_status,
    input  logic         cap_buffer,
    input  logic         train_start,
    input  logic         train_chain_sel,
    input  logic         train_busy,
    input  logic         train_done,
    input  logic         train_aborted,

    // Host capture buffer read
    output logic         host_cap_valid,
    output logic         host_cap_buffer,
    output logic [7:0]   host_cap_entry,
    input  logic         host_cap_rvalid,
    input  logic [63:0]  host_cap_rdata,

    // Reply queue
    output logic         rep_valid,
    output logic [31:0]  rep_data,
    output logic         rep_last,
    input  logic [4:0]   rep_free
);

    // ==========================================================================
    // Codes
    // ==========================================================================

    localparam logic [3:0]  CLASS_REG_WRITE    = 4'd1;
    localparam logic [3:0]  CLASS_REG_READ     = 4'd2;
    localparam logic [3:0]  CLASS_LUT_WRITE    = 4'd3;
    localparam logic [3:0]  CLASS_LUT_READ     = 4'd4;
    localparam logic [3:0]  CLASS_CAPTURE_READ = 4'd5;
    localparam logic [3:0]  CLASS_COMMAND      = 4'd6;

    localparam logic [3:0]  OP_FILL            = 4'd0;
    localparam logic [3:0]  OP_CAPTURE         = 4'd1;
    localparam logic [3:0]  OP_TRAIN           = 4'd2;
    localparam logic [3:0]  OP_AUTO            = 4'd3;
    localparam logic [3:0]  OP_ABORT           = 4'd4;

    localparam logic [3:0]  STATUS_OK          = 4'd0;
    localparam logic [3:0]  STATUS_BUSY        = 4'd1;
    localparam logic [3:0]  STATUS_ERROR       = 4'd2;
    localparam logic [3:0]  STATUS_ABORTED     = 4'd3;

    localparam logic [7:0]  ADDR_ID            = 8'h00;
    localparam logic [7:0]  ADDR_CONTROL       = 8'h01;
    localparam logic [7:0]  ADDR_WINDOW        = 8'h02;
    localparam logic [7:0]  ADDR_ENVELOPE      = 8'h03;
    localparam logic [7:0]  ADDR_DELAY         = 8'h04;
    localparam logic [7:0]  ADDR_ADAPT         = 8'h05;
    localparam logic [7:0]  ADDR_LOOP_GAIN0    = 8'h06;
    localparam logic [7:0]  ADDR_LOOP_GAIN1    = 8'h07;
    localparam logic [7:0]  ADDR_STATUS        = 8'h08;
    localparam logic [7:0]  ADDR_TRAIN_CYCLES  = 8'h09;

    localparam logic [31:0] ID_VALUE           = 32'h4A44_5044;
    localparam logic [31:0] LOOP_GAIN_RESET    = 32'h4000_0000;
    localparam logic [1:0]  BUFFER_FULL        = 2'd1;
    localparam logic [1:0]  BUFFER_TRAINING    = 2'd2;
    localparam logic [31:0] CAPTURE_PAIRS      = 32'h0100_0000;

    function automatic logic [31:0] header(
        input logic [7:0] tag,
        input logic [3:0] class_code,
        input logic [3:0] status,
        input logic [1:0] length
    );
        header = {tag, class_code, status, 6'd0, length, 8'd0};
    endfunction

    // ==========================================================================
    // Slot counter and cycle counter
    // ==========================================================================

    logic [1:0]  slot_phase;
    logic [15:0] cycle_count;

    // The one-hot phase is loaded from the counter's next value, so that bit k
    // is high in the cycles where slot_phase is k. The clock gates of the
    // slot-rate register groups take their enables from it.
    logic [1:0] slot_next;

    assign slot_next = slot_phase + 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_phase  <= 2'd0;
            slot_onehot <= 4'b0001;
            cycle_count <= 16'd0;
        end else begin
            slot_phase  <= slot_next;
            slot_onehot <= 4'b0001 << slot_next;
            cycle_count <= cycle_count + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            tx_strobe <= 1'b0;
        end else if (!rst_n) begin
            tx_strobe <= 1'b0;
        end else begin
            tx_strobe <= slot_phase == 2'd2;
        end
    end

    // ==========================================================================
    // Port registers
    // ==========================================================================

    logic        port_valid;
    logic [63:0] port_data;
    logic        port_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_data  <= 64'd0;
            port_ready <= 1'b0;
        end else begin
            port_valid <= cfg_valid;
            port_data  <= cfg_data;
            port_ready <= cfg_ready;
        end
    end

    logic port_take;

    assign port_take = port_valid && port_ready;

    // ==========================================================================
    // Skid buffer
    // ==========================================================================

    // Each entry keeps the cycle count of the cycle after its transfer edge,
    // which the TRAIN reply subtracts from the cycle after the last LUT write.
    logic [63:0] skid_word  [2];
    logic [15:0] skid_stamp [2];
    logic [1:0]  skid_count;
    logic        skid_read;
    logic        skid_write;
    logic        skid_empty;
    logic        skid_push;
    logic        skid_pop;
    logic [1:0]  skid_count_next;
    logic        accept;

    assign skid_empty      = skid_count == 2'd0;
    assign skid_pop        = accept && !skid_empty;
    assign skid_push       = port_take && !(accept && skid_empty);
    assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

    always_ff @(posedge clk) begin
        if (skid_push) begin
            skid_word[skid_write]  <= port_data;
            skid_stamp[skid_write] <= cycle_count;
        end
    end

    // Ready assumes a word at every edge it is high, so the two words that may
    // still be on their way when it falls always find an entry.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_count <= 2'd0;
            skid_read  <= 1'b0;
            skid_write <= 1'b0;
        end else begin
            skid_count <= skid_count_next;
            if (skid_pop) begin
                skid_read <= !skid_read;
            end
            if (skid_push) begin
                skid_write <= !skid_write;
            end
        end
    end

    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            cfg_ready <= 1'b0;
        end else if (!rst_n) begin
            cfg_ready <= 1'b0;
        end else begin
            cfg_ready <= skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !cfg_ready);
        end
    end

    // ==========================================================================
    // Candidate packet
    // ==========================================================================

    // An empty skid buffer hands the port register's word straight to the
    // decoder to keep the TRAIN start within the training time budget.
    logic        candidate_valid;
    logic [63:0] candidate;
    logic [15:0] candidate_stamp;

    assign candidate_valid = !skid_empty || port_take;
    assign candidate       = skid_empty ? port_data : skid_word[skid_read];
    assign candidate_stamp = skid_empty ? cycle_count : skid_stamp[skid_read];

    logic [7:0]  packet_tag;
    logic [3:0]  packet_class;
    logic [3:0]  packet_opcode;
    logic [7:0]  packet_addr;
    logic        packet_chain;
    logic [7:0]  packet_lut_addr;
    logic [7:0]  packet_entry;
    logic [31:0] packet_data;

    assign packet_tag      = candidate[63:56];
    assign packet_class    = candidate[55:52];
    assign packet_opcode   = candidate[51:48];
    assign packet_addr     = candidate[47:40];
    assign packet_chain    = candidate[44];
    assign packet_lut_addr = {candidate[41], candidate[38:32]};
    assign packet_entry    = candidate[39:32];
    assign packet_data     = candidate[31:0];

    // ==========================================================================
    // Register file
    // ==========================================================================

    logic [5:0]  control;
    logic [4:0]  window_length;
    logic [7:0]  window_ncp;
    logic [7:0]  envelope_scale;
    logic [3:0]  envelope_shift;
    logic [7:0]  delay_chain0;
    logic [7:0]  delay_chain1;
    logic [4:0]  mu;
    logic [31:0] gain_chain0;
    logic [31:0] gain_chain1;
    // Each entry loads on a gated clock of its own, which lint takes for
    // several drivers.
    // verilator lint_off MULTIDRIVEN
    logic [12:0] ramp [16];
    // verilator lint_on MULTIDRIVEN
    logic [15:0] train_cycles;

    logic        register_write;

    // Write decode
    logic        control_load;
    logic        window_load;
    logic        envelope_load;
    logic        delay_load;
    logic        mu_load;
    logic        gain_chain0_load;
    logic        gain_chain1_load;

    assign control_load     = register_write && packet_addr == ADDR_CONTROL;
    assign window_load      = register_write && packet_addr == ADDR_WINDOW;
    assign envelope_load    = register_write && packet_addr == ADDR_ENVELOPE;
    assign delay_load       = register_write && packet_addr == ADDR_DELAY;
    assign mu_load          = register_write && packet_addr == ADDR_ADAPT;
    assign gain_chain0_load = register_write && packet_addr == ADDR_LOOP_GAIN0;
    assign gain_chain1_load = register_write && packet_addr == ADDR_LOOP_GAIN1;

    // Control
    logic control_clk;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (control_load),
        .test_enable (scan_en),
        .gclk        (control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            control <= 6'd0;
        end else begin
            control <= packet_data[5:0];
        end
    end

    // Window
    logic window_clk;

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_load),
        .test_enable (scan_en),
        .gclk        (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_length <= 5'd0;
            window_ncp    <= 8'd0;
        end else begin
            window_length <= packet_data[4:0];
            window_ncp    <= packet_data[15:8];
        end
    end

    // Envelope
    logic envelope_clk;

    clock_gate u_envelope_gate (
        .clk         (clk),
        .enable      (envelope_load),
        .test_enable (scan_en),
        .gclk        (envelope_clk)
    );

    always_ff @(posedge envelope_clk or negedge rst_n) begin
        if (!rst_n) begin
            envelope_scale <= 8'd0;
            envelope_shift <= 4'd0;
        end else begin
            envelope_scale <= packet_data[7:0];
            envelope_shift <= packet_data[11:8];
        end
    end

    // Reference delays
    logic delay_clk;

    clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (delay_load),
        .test_enable (scan_en),
        .gclk        (delay_clk)
    );

    always_ff @(posedge delay_clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_chain0 <= 8'd0;
            delay_chain1 <= 8'd0;
        end else begin
            delay_chain0 <= packet_data[7:0];
            delay_chain1 <= packet_data[15:8];
        end
    end

    // Step size
    logic mu_clk;

    clock_gate u_mu_gate (
        .clk         (clk),
        .enable      (mu_load),
        .test_enable (scan_en),
        .gclk        (mu_clk)
    );

    always_ff @(posedge mu_clk or negedge rst_n) begin
        if (!rst_n) begin
            mu <= 5'd0;
        end else begin
            mu <= packet_data[4:0];
        end
    end

    // Loop gains
    // The gains reset to a nonzero value, which a gated flop takes only at a
    // reset edge. A simulation that starts in reset has none, so these gates
    // also open while the reset is low. The gate may still be open at the edge
    // that releases the reset, and the flops then load the reset value again
    // rather than the packet data.
    logic gain_chain0_clk;
    logic gain_chain1_clk;

    clock_gate u_gain_chain0_gate (
        .clk         (clk),
        .enable      (gain_chain0_load || !rst_n),
        .test_enable (scan_en),
        .gclk        (gain_chain0_clk)
    );

    clock_gate u_gain_chain1_gate (
        .clk         (clk),
        .enable      (gain_chain1_load || !rst_n),
        .test_enable (scan_en),
        .gclk        (gain_chain1_clk)
    );

    always_ff @(posedge gain_chain0_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_chain0 <= LOOP_GAIN_RESET;
        end else if (gain_chain0_load) begin
            gain_chain0 <= packet_data;
        end else begin
            gain_chain0 <= LOOP_GAIN_RESET;
        end
    end

    always_ff @(posedge gain_chain1_clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_chain1 <= LOOP_GAIN_RESET;
        end else if (gain_chain1_load) begin
            gain_chain1 <= packet_data;
        end else begin
            gain_chain1 <= LOOP_GAIN_RESET;
        end
    end

    // Ramp table, one gate an entry
    for (genvar index = 0; index < 16; index++) begin : g_ramp
        logic ramp_load;
        logic ramp_clk;

        assign ramp_load = register_write && packet_addr == {4'h1, 4'(index)};

        clock_gate u_ramp_gate (
            .clk         (clk),
            .enable      (ramp_load),
            .test_enable (scan_en),
            .gclk        (ramp_clk)
        );

        always_ff @(posedge ramp_clk or negedge rst_n) begin
            if (!rst_n) begin
                ramp[index] <= 13'd0;
            end else begin
                ramp[index] <= packet_data[12:0];
            end
        end
    end

    assign ctrl_chain_en    = control[1:0];
    assign ctrl_dpd_en      = control[3:2];
    assign ctrl_train_chain = control[4];
    assign ctrl_select      = control[5];
    assign win_len          = window_length;
    assign win_ncp          = window_ncp;
    assign env_scale        = envelope_scale;
    assign env_shift        = envelope_shift;
    assign delay0           = delay_chain0;
    assign delay1           = delay_chain1;
    assign adapt_mu         = mu;
    assign loop_gain0       = gain_chain0;
    assign loop_gain1       = gain_chain1;

    always_comb begin
        for (int index = 0; index < 16; index++) begin
            win_ramp[13 * index +: 13] = ramp[index];
        end
    end

    // ==========================================================================
    // Outstanding work
    // ==========================================================================

    // Owed flags run from a command's acceptance until its reply is queued,
    // and each holds space in the reply queue for that reply.
    logic [1:0]  fill_owed;
    logic [1:0]  fill_seen;
    logic [1:0]  fill_reply;
    // verilator lint_off MULTIDRIVEN
    logic [7:0]  fill_tag [2];
    // verilator lint_on MULTIDRIVEN
    logic        capture_owed;
    logic        capture_reply;
    logic [7:0]  capture_tag;
    logic [3:0]  capture_result;
    logic        capture_buffer;
    logic        train_owed;
    logic        train_reply;
    logic [7:0]  train_tag;
    logic        train_chain;
    logic        train_result;
    logic [15:0] train_stamp;
    logic [15:0] train_count;
    logic        engine_chain;

    logic        training_pending;
    logic        training_running;
    logic [1:0]  chain_training;
    logic [1:0]  chain_busy;
    logic        capture_running;
    logic [1:0]  buffer_state [2];
    logic [1:0]  buffer_busy;
    logic        reply_waiting;
    logic [3:0]  words_held;

    assign fill_pending     = fill_owed;
    assign training_pending = train_owed && !train_reply;
    assign training_running = train_busy || train_start || training_pending;
    assign capture_running  = cap_state != 2'd0 || (capture_owed && !capture_reply);
    assign buffer_state[0]  = buf0_state;
    assign buffer_state[1]  = buf1_state;

    always_comb begin
        for (int chain = 0; chain < 2; chain++) begin
            chain_training[chain] = (train_busy && engine_chain == chain[0])
                                 || (train_start && train_chain_sel == chain[0])
                                 || (training_pending && train_chain == chain[0]);
            chain_busy[chain]     = chain_training[chain] || fill_owed[chain] || auto_waiting[chain];
        end
    end

    // Buffer choice of the capture unit, mirrored from its states: a capture
    // goes to the buffer after the one last completed unless that one trains,
    // and a TRAIN takes the last completed buffer while it is FULL.
    logic [1:0]  buffer_full;
    logic [1:0]  full_before;
    logic        last_full;
    logic        last_full_now;
    logic        capture_pick;
    logic        capture_held;
    logic        capture_target;
    logic        train_pick;

    assign buffer_full[0] = buf0_state == BUFFER_FULL;
    assign buffer_full[1] = buf1_state == BUFFER_FULL;
    assign last_full_now  = (buffer_full[1] && !full_before[1]) || (last_full && !(buffer_full[0] && !full_before[0]));
    assign capture_pick   = buffer_state[!last_full_now] != BUFFER_TRAINING ? !last_full_now : last_full_now;
    assign train_pick     = buffer_full[last_full_now] ? last_full_now : !last_full_now;
    assign capture_target = cap_state == 2'd0 ? capture_pick : capture_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full_before  <= 2'd0;
            last_full    <= 1'b1;
            capture_held <= 1'b0;
        end else begin
            full_before <= buffer_full;
            last_full   <= last_full_now;
            if (cap_state == 2'd0) begin
                capture_held <= capture_pick;
            end
        end
    end

    // An accepted TRAIN marks its buffer busy until the buffer shows TRAINING.
    logic        train_waiting;

    assign train_waiting = training_pending && buf0_state != BUFFER_TRAINING && buf1_state != BUFFER_TRAINING;

    always_comb begin
        for (int buffer = 0; buffer < 2; buffer++) begin
            buffer_busy[buffer] = buffer_state[buffer] == BUFFER_TRAINING
                               || (capture_running && capture_target == buffer[0])
                               || (train_waiting && train_pick == buffer[0]);
        end
    end

    assign reply_waiting = fill_reply != 2'd0 || capture_reply || train_reply;
    assign words_held    = {3'd0, fill_owed[0]}
                         + {3'd0, fill_owed[1]}
                         + {2'd0, capture_owed, 1'b0}
                         + {2'd0, train_owed, 1'b0};

    // ==========================================================================
    // Decision
    // ==========================================================================

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_WAIT,
        STATE_SEND
    } state_t;

    state_t      state;

    logic [31:0] status_word;
    logic [31:0] read_value;
    logic        addr_known;
    logic        addr_read_only;
    logic [1:0]  words_needed;
    logic        space_free;

    logic [3:0]  decision_status;
    logic        decision_reply;
    logic        decision_read;
    logic        decision_lut;
    logic        decision_capture_read;
    logic        decision_fill;
    logic        decision_capture;
    logic        decision_train;
    logic        decision_auto;
    logic        decision_abort;

    assign status_word = {realigns, auto_errors, lag, fill_owed, buf1_state, buf0_state,
                          lag_set, 1'b0, slip_seen, locked, auto_active,
                          training_running, cap_state};

    assign addr_known     = packet_addr[7:4] == 4'h1 || packet_addr <= ADDR_TRAIN_CYCLES;
    assign addr_read_only = packet_addr == ADDR_ID || packet_addr == ADDR_STATUS || packet_addr == ADDR_TRAIN_CYCLES;

    always_comb begin
        case (packet_addr)
            ADDR_ID:           read_value = ID_VALUE;
            ADDR_CONTROL:      read_value = {26'd0, control};
            ADDR_WINDOW:       read_value = {16'd0, window_ncp, 3'd0, window_length};
            ADDR_ENVELOPE:     read_value = {20'd0, envelope_shift, envelope_scale};
            ADDR_DELAY:        read_value = {16'd0, delay_chain1, delay_chain0};
            ADDR_ADAPT:        read_value = {27'd0, mu};
            ADDR_LOOP_GAIN0:   read_value = gain_chain0;
            ADDR_LOOP_GAIN1:   read_value = gain_chain1;
            ADDR_STATUS:       read_value = status_word;
            ADDR_TRAIN_CYCLES: read_value = {16'd0, train_cycles};
            default:           read_value = {19'd0, ramp[packet_addr[3:0]]};
        endcase
    end

    // Reply words a packet can need: its own reply, or the space a deferred
    // command holds once it is accepted.
    always_comb begin
        case (packet_class)
            CLASS_REG_READ:     words_needed = 2'd2;
            CLASS_LUT_READ:     words_needed = 2'd2;
            CLASS_CAPTURE_READ: words_needed = 2'd3;
            CLASS_COMMAND:      words_needed = (packet_opcode == OP_CAPTURE || packet_opcode == OP_TRAIN) ? 2'd2 : 2'd1;
            default:            words_needed = 2'd1;
        endcase
    end

    // The word on the reply port is not yet counted in the queue's free space.
    assign space_free = {1'b0, rep_free} >= {5'd0, rep_valid} + {2'd0, words_held} + {4'd0, words_needed};

    // AUTO and ABORT change state that only the capture unit holds, so the
    // next decision waits until its status outputs show the change.
    logic [1:0] settle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle <= 2'd0;
        end else if (accept && (decision_auto || decision_abort)) begin
            settle <= 2'd3;
        end else if (settle != 2'd0) begin
            settle <= settle - 2'd1;
        end
    end

    assign accept = state == STATE_IDLE && settle == 2'd0 && !reply_waiting && candidate_valid && space_free;

    // Static errors come first, then busy rules, then errors of state.
    always_comb begin
        decision_status       = STATUS_OK;
        decision_reply        = 1'b1;
        decision_read         = 1'b0;
        decision_lut          = 1'b0;
        decision_capture_read = 1'b0;
        decision_fill         = 1'b0;
        decision_capture      = 1'b0;
        decision_train        = 1'b0;
        decision_auto         = 1'b0;
        decision_abort        = 1'b0;
        case (packet_class)
            CLASS_REG_WRITE: begin
                if (!addr_known || addr_read_only) begin
                    decision_status = STATUS_ERROR;
                end
            end
            CLASS_REG_READ: begin
                if (!addr_known) begin
                    decision_status = STATUS_ERROR;
                end else begin
                    decision_read = 1'b1;
                end
            end
            CLASS_LUT_WRITE, CLASS_LUT_READ: begin
                if (chain_busy[packet_chain]) begin
                    decision_status = STATUS_BUSY;
                end else begin
                    decision_lut   = 1'b1;
                    decision_reply = 1'b0;
                end
            end
            // Capture buffers are read with automatic mode stopped: its
            // captures and trainings start without a packet between them.
            CLASS_CAPTURE_READ: begin
                if (buffer_busy[packet_chain] || auto_active) begin
                    decision_status = STATUS_BUSY;
                end else begin
                    decision_capture_read = 1'b1;
                    decision_reply        = 1'b0;
                end
            end
            CLASS_COMMAND: begin
                case (packet_opcode)
                    OP_FILL: begin
                        if (chain_busy[packet_chain]) begin
                            decision_status = STATUS_BUSY;
                        end else begin
                            decision_fill  = 1'b1;
                            decision_reply = 1'b0;
                        end
                    end
                    OP_CAPTURE: begin
                        if (capture_running || auto_active) begin
                            decision_status = STATUS_BUSY;
                        end else if (!ctrl_select) begin
                            decision_status = STATUS_ERROR;
                        end else begin
                            decision_capture = 1'b1;
                            decision_reply   = 1'b0;
                        end
                    end
                    OP_TRAIN: begin
                        if (training_running || auto_active || (has_full && fill_owed[full_chain])) begin
                            decision_status = STATUS_BUSY;
                        end else if (!has_full) begin
                            decision_status = STATUS_ERROR;
                        end else begin
                            decision_train = 1'b1;
                            decision_reply = 1'b0;
                        end
                    end
                    OP_AUTO: begin
                        if (auto_active || capture_running || training_running) begin
                            decision_status = STATUS_BUSY;
                        end else if (!ctrl_select) begin
                            decision_status = STATUS_ERROR;
                        end else begin
                            decision_auto = 1'b1;
                        end
                    end
                    OP_ABORT: begin
                        decision_abort = 1'b1;
                    end
                    default: begin
                        decision_status = STATUS_ERROR;
                    end
                endcase
            end
            default: begin
                decision_status = STATUS_ERROR;
            end
        endcase
    end

    // Register writes land at the edge that loads their reply onto the port.
    assign register_write = accept && packet_class == CLASS_REG_WRITE && decision_status == STATUS_OK;

    // ==========================================================================
    // Commands and host access
    // ==========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lut_valid      <= 2'd0;
            host_cap_valid <= 1'b0;
            fill_start     <= 2'd0;
            cmd_capture    <= 1'b0;
            cmd_train      <= 1'b0;
            cmd_auto       <= 1'b0;
            cmd_abort      <= 1'b0;
        end else begin
            lut_valid      <= 2'd0;
            host_cap_valid <= 1'b0;
            fill_start     <= 2'd0;
            cmd_capture    <= accept && decision_capture;
            cmd_train      <= accept && decision_train;
            cmd_auto       <= accept && decision_auto;
            cmd_abort      <= accept && decision_abort;
            if (accept && decision_lut) begin
                lut_valid[packet_chain] <= 1'b1;
            end
            if (accept && decision_capture_read) begin
                host_cap_valid <= 1'b1;
            end
            if (accept && decision_fill) begin
                fill_start[packet_chain] <= 1'b1;
            end
        end
    end

    // LUT access request
    logic lut_access_clk;

    clock_gate u_lut_access_gate (
        .clk         (clk),
        .enable      (accept && decision_lut),
        .test_enable (scan_en),
        .gclk        (lut_access_clk)
    );

    always_ff @(posedge lut_access_clk or negedge rst_n) begin
        if (!rst_n) begin
            lut_write <= 1'b0;
            lut_odd   <= 1'b0;
            lut_addr  <= 8'd0;
            lut_wdata <= 32'd0;
        end else begin
            lut_write <= packet_class == CLASS_LUT_WRITE;
            lut_odd   <= candidate[40];
            lut_addr  <= packet_lut_addr;
            lut_wdata <= packet_data;
        end
    end

    // Capture buffer read request
    logic capture_read_clk;

    clock_gate u_capture_read_gate (
        .clk         (clk),
        .enable      (accept && decision_capture_read),
        .test_enable (scan_en),
        .gclk        (capture_read_clk)
    );

    always_ff @(posedge capture_read_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_cap_buffer <= 1'b0;
            host_cap_entry  <= 8'd0;
        end else begin
            host_cap_buffer <= packet_chain;
            host_cap_entry  <= packet_entry;
        end
    end

    // ==========================================================================
    // Deferred replies
    // ==========================================================================

    logic send_train;
    logic send_capture;
    logic send_fill0;
    logic send_fill1;

    assign send_train   = state == STATE_IDLE && train_reply;
    assign send_capture = state == STATE_IDLE && !train_reply && capture_reply;
    assign send_fill0   = state == STATE_IDLE && !train_reply && !capture_reply && fill_reply[0];
    assign send_fill1   = state == STATE_IDLE && !train_reply && !capture_reply && !fill_reply[0] && fill_reply[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_owed  <= 2'd0;
            fill_seen  <= 2'd0;
            fill_reply <= 2'd0;
        end else begin
            for (int chain = 0; chain < 2; chain++) begin
                if (accept && decision_fill && packet_chain == chain[0]) begin
                    fill_owed[chain] <= 1'b1;
                end
                if (fill_owed[chain] && fill_busy[chain]) begin
                    fill_seen[chain] <= 1'b1;
                end
                if (fill_seen[chain] && !fill_busy[chain]) begin
                    fill_seen[chain]  <= 1'b0;
                    fill_reply[chain] <= 1'b1;
                end
            end
            if (send_fill0) begin
                fill_owed[0]  <= 1'b0;
                fill_reply[0] <= 1'b0;
            end
            if (send_fill1) begin
                fill_owed[1]  <= 1'b0;
                fill_reply[1] <= 1'b0;
            end
        end
    end

    // FILL tags
    for (genvar chain = 0; chain < 2; chain++) begin : g_fill_tag
        logic fill_tag_load;
        logic fill_tag_clk;

        assign fill_tag_load = accept && decision_fill && packet_chain == 1'(chain);

        clock_gate u_fill_tag_gate (
            .clk         (clk),
            .enable      (fill_tag_load),
            .test_enable (scan_en),
            .gclk        (fill_tag_clk)
        );

        always_ff @(posedge fill_tag_clk or negedge rst_n) begin
            if (!rst_n) begin
                fill_tag[chain] <= 8'd0;
            end else begin
                fill_tag[chain] <= packet_tag;
            end
        end
    end

    // CAPTURE reply
    logic capture_accept;
    logic capture_result_load;

    assign capture_accept      = accept && decision_capture;
    assign capture_result_load = cap_done && capture_owed && !capture_reply;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_owed  <= 1'b0;
            capture_reply <= 1'b0;
        end else begin
            if (capture_accept) begin
                capture_owed <= 1'b1;
            end
            if (capture_result_load) begin
                capture_reply <= 1'b1;
            end
            if (send_capture) begin
                capture_owed  <= 1'b0;
                capture_reply <= 1'b0;
            end
        end
    end

    logic capture_tag_clk;
    logic capture_result_clk;

    clock_gate u_capture_tag_gate (
        .clk         (clk),
        .enable      (capture_accept),
        .test_enable (scan_en),
        .gclk        (capture_tag_clk)
    );

    clock_gate u_capture_result_gate (
        .clk         (clk),
        .enable      (capture_result_load),
        .test_enable (scan_en),
        .gclk        (capture_result_clk)
    );

    always_ff @(posedge capture_tag_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_tag <= 8'd0;
        end else begin
            capture_tag <= packet_tag;
        end
    end

    always_ff @(posedge capture_result_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_result <= STATUS_OK;
            capture_buffer <= 1'b0;
        end else begin
            capture_result <= cap_status;
            capture_buffer <= cap_buffer;
        end
    end

    // TRAIN reply and cycle count
    logic train_accept;
    logic train_stamp_load;
    logic train_cycles_load;
    logic train_count_load;

    assign train_accept      = accept && decision_train;
    assign train_stamp_load  = train_accept || (train_start && !train_owed);
    assign train_cycles_load = train_done && !train_aborted;
    assign train_count_load  = train_done && train_owed && !train_reply;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            train_owed   <= 1'b0;
            train_reply  <= 1'b0;
            engine_chain <= 1'b0;
        end else begin
            if (train_start) begin
                engine_chain <= train_chain_sel;
            end
            if (train_accept) begin
                train_owed <= 1'b1;
            end
            if (train_count_load) begin
                train_reply <= 1'b1;
            end
            if (send_train) begin
                train_owed  <= 1'b0;
                train_reply <= 1'b0;
            end
        end
    end

    logic train_request_clk;
    logic train_stamp_clk;
    logic train_cycles_clk;
    logic train_count_clk;

    clock_gate u_train_request_gate (
        .clk         (clk),
        .enable      (train_accept),
        .test_enable (scan_en),
        .gclk        (train_request_clk)
    );

    clock_gate u_train_stamp_gate (
        .clk         (clk),
        .enable      (train_stamp_load),
        .test_enable (scan_en),
        .gclk        (train_stamp_clk)
    );

    clock_gate u_train_cycles_gate (
        .clk         (clk),
        .enable      (train_cycles_load),
        .test_enable (scan_en),
        .gclk        (train_cycles_clk)
    );

    clock_gate u_train_count_gate (
        .clk         (clk),
        .enable      (train_count_load),
        .test_enable (scan_en),
        .gclk        (train_count_clk)
    );

    always_ff @(posedge train_request_clk or negedge rst_n) begin
        if (!rst_n) begin
            train_tag   <= 8'd0;
            train_chain <= 1'b0;
        end else begin
            train_tag   <= packet_tag;
            train_chain <= full_chain;
        end
    end

    // Automatic trainings have no packet, so they count from the cycle of the
    // train_start pulse and only update TRAIN_CYCLES.
    always_ff @(posedge train_stamp_clk or negedge rst_n) begin
        if (!rst_n) begin
            train_stamp <= 16'd0;
        end else if (train_accept) begin
            train_stamp <= candidate_stamp;
        end else begin
            train_stamp <= cycle_count;
        end
    end

    always_ff @(posedge train_cycles_clk or negedge rst_n) begin
        if (!rst_n) begin
            train_cycles <= 16'd0;
        end else begin
            train_cycles <= cycle_count - train_stamp;
        end
    end

    always_ff @(posedge train_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            train_result <= 1'b0;
            train_count  <= 16'd0;
        end else begin
            train_result <= train_aborted;
            train_count  <= cycle_count - train_stamp;
        end
    end

    // ==========================================================================
    // Reply sequencer
    // ==========================================================================

    logic [7:0]  pending_tag;
    logic [3:0]  pending_class;
    logic        pending_chain;
    logic [1:0]  pending_lut_read;
    logic [1:0]  words_left;
    // verilator lint_off MULTIDRIVEN
    logic [31:0] next_word [2];
    // verilator lint_on MULTIDRIVEN
    logic        host_response;
    logic        reply_load;
    logic [1:0]  word_load;
    logic        pending_load;

    assign host_response = pending_class == CLASS_CAPTURE_READ ? host_cap_rvalid : lut_rvalid[pending_chain];

    // Load conditions
    // accept stays low while a deferred reply waits, so the accept terms need
    // no mask against the send_* terms.
    always_comb begin
        reply_load   = 1'b0;
        word_load    = 2'b00;
        pending_load = 1'b0;
        case (state)
            STATE_IDLE: begin
                reply_load   = send_train || send_capture || send_fill0 || send_fill1
                            || (accept && decision_reply);
                word_load[0] = send_train || send_capture || accept;
                pending_load = accept;
            end
            STATE_WAIT: begin
                reply_load   = host_response;
                word_load[0] = host_response && pending_class != CLASS_LUT_WRITE;
                word_load[1] = host_response && pending_class != CLASS_LUT_WRITE
                            && pending_class != CLASS_LUT_READ;
            end
            default: begin
                reply_load   = 1'b1;
                word_load[0] = 1'b1;
            end
        endcase
    end

    // Sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= STATE_IDLE;
            rep_valid  <= 1'b0;
            words_left <= 2'd0;
        end else begin
            rep_valid <= reply_load;
            case (state)
                STATE_IDLE: begin
                    if (accept && (decision_lut || decision_capture_read)) begin
                        state <= STATE_WAIT;
                    end else if ((send_train && !train_result)
                              || (send_capture && capture_result == STATUS_OK)
                              || (accept && decision_read)) begin
                        words_left <= 2'd1;
                        state      <= STATE_SEND;
                    end
                end
                STATE_WAIT: begin
                    if (host_response) begin
                        case (pending_class)
                            CLASS_LUT_WRITE: begin
                                state <= STATE_IDLE;
                            end
                            CLASS_LUT_READ: begin
                                words_left <= 2'd1;
                                state      <= STATE_SEND;
                            end
                            default: begin
                                words_left <= 2'd2;
                                state      <= STATE_SEND;
                            end
                        endcase
                    end
                end
                default: begin
                    words_left <= words_left - 2'd1;
                    if (words_left == 2'd1) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // Reply word
    logic reply_clk;

    clock_gate u_reply_gate (
        .clk         (clk),
        .enable      (reply_load),
        .test_enable (scan_en),
        .gclk        (reply_clk)
    );

    always_ff @(posedge reply_clk or negedge rst_n) begin
        if (!rst_n) begin
            rep_data <= 32'd0;
            rep_last <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (send_train) begin
                        rep_last <= train_result;
                        if (train_result) begin
                            rep_data <= header(train_tag, CLASS_COMMAND, STATUS_ABORTED, 2'd0);
                        end else begin
                            rep_data <= header(train_tag, CLASS_COMMAND, STATUS_OK, 2'd1);
                        end
                    end else if (send_capture) begin
                        rep_last <= capture_result != STATUS_OK;
                        if (capture_result != STATUS_OK) begin
                            rep_data <= header(capture_tag, CLASS_COMMAND, capture_result, 2'd0);
                        end else begin
                            rep_data <= header(capture_tag, CLASS_COMMAND, STATUS_OK, 2'd1);
                        end
                    end else if (send_fill0) begin
                        rep_last <= 1'b1;
                        rep_data <= header(fill_tag[0], CLASS_COMMAND, STATUS_OK, 2'd0);
                    end else if (send_fill1) begin
                        rep_last <= 1'b1;
                        rep_data <= header(fill_tag[1], CLASS_COMMAND, STATUS_OK, 2'd0);
                    end else begin
                        rep_last <= !decision_read;
                        rep_data <= header(packet_tag, packet_class, decision_status, {1'b0, decision_read});
                    end
                end
                STATE_WAIT: begin
                    case (pending_class)
                        CLASS_LUT_WRITE: begin
                            rep_last <= 1'b1;
                            rep_data <= header(pending_tag, pending_class, STATUS_OK, 2'd0);
                        end
                        CLASS_LUT_READ: begin
                            rep_last <= 1'b0;
                            rep_data <= header(pending_tag, pending_class, STATUS_OK, 2'd1);
                        end
                        default: begin
                            rep_last <= 1'b0;
                            rep_data <= header(pending_tag, pending_class, STATUS_OK, 2'd2);
                        end
                    endcase
                end
                default: begin
                    rep_last <= words_left == 2'd1;
                    rep_data <= next_word[0];
                end
            endcase
        end
    end

    // Words behind the header
    logic next_word0_clk;
    logic next_word1_clk;

    clock_gate u_next_word0_gate (
        .clk         (clk),
        .enable      (word_load[0]),
        .test_enable (scan_en),
        .gclk        (next_word0_clk)
    );

    clock_gate u_next_word1_gate (
        .clk         (clk),
        .enable      (word_load[1]),
        .test_enable (scan_en),
        .gclk        (next_word1_clk)
    );

    // The LUT read word arrives late from its chain, so it enters the word
    // register through one AND-OR level whose selects come from registers.
    logic        take_lut0;
    logic        take_lut1;
    logic        take_local;
    logic [31:0] local_word;

    assign take_lut0  = state == STATE_WAIT && pending_lut_read[0];
    assign take_lut1  = state == STATE_WAIT && pending_lut_read[1];
    assign take_local = !take_lut0 && !take_lut1;

    always_comb begin
        case (state)
            STATE_IDLE: begin
                if (send_train) begin
                    local_word = {16'd0, train_count};
                end else if (send_capture) begin
                    local_word = CAPTURE_PAIRS | {31'd0, capture_buffer};
                end else begin
                    local_word = read_value;
                end
            end
            STATE_WAIT: begin
                local_word = host_cap_rdata[31:0];
            end
            default: begin
                local_word = next_word[1];
            end
        endcase
    end

    always_ff @(posedge next_word0_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_word[0] <= 32'd0;
        end else begin
            next_word[0] <= ({32{take_lut0}} & lut_rdata0)
                          | ({32{take_lut1}} & lut_rdata1)
                          | ({32{take_local}} & local_word);
        end
    end

    always_ff @(posedge next_word1_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_word[1] <= 32'd0;
        end else begin
            next_word[1] <= host_cap_rdata[63:32];
        end
    end

    // Request held for the host response
    logic pending_clk;

    clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (pending_load),
        .test_enable (scan_en),
        .gclk        (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_tag      <= 8'd0;
            pending_class    <= 4'd0;
            pending_chain    <= 1'b0;
            pending_lut_read <= 2'd0;
        end else begin
            pending_tag      <= packet_tag;
            pending_class    <= packet_class;
            pending_chain    <= packet_chain;
            pending_lut_read <= packet_class == CLASS_LUT_READ ? (packet_chain ? 2'b10 : 2'b01) : 2'b00;
        end
    end

endmodule
