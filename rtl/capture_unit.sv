// ==============================================================================
// capture_unit.sv : feedback pairing, capture buffers and training sequence
// ==============================================================================

module capture_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic        pop_valid,
    input  logic [11:0] pop_i,
    input  logic [11:0] pop_q,
    input  logic        fifo_full,
    input  logic        fb_reset_seen,
    input  logic        ref0_strobe,
    input  logic        ref0_flag,
    input  logic [13:0] ref0_i,
    input  logic [13:0] ref0_q,
    input  logic        ref1_strobe,
    input  logic        ref1_flag,
    input  logic [13:0] ref1_i,
    input  logic [13:0] ref1_q,
    input  logic        ctrl_select,
    input  logic        ctrl_train_chain,
    input  logic [7:0]  env_scale,
    input  logic [3:0]  env_shift,
    input  logic        cmd_capture,
    input  logic        cmd_train,
    input  logic        cmd_auto,
    input  logic        cmd_abort,
    output logic [1:0]  cap_state,
    output logic        locked,
    output logic        slip_seen,
    output logic        lag_set,
    output logic [1:0]  lag,
    output logic [7:0]  realigns,
    output logic [1:0]  buf0_state,
    output logic [1:0]  buf1_state,
    output logic        auto_active,
    output logic [7:0]  auto_errors,
    output logic [1:0]  auto_waiting,
    input  logic [1:0]  fill_owed,
    output logic        has_full,
    output logic        full_chain,
    output logic        cap_done,
    output logic [3:0]  cap_status,
    output logic        cap_buffer,
    output logic        train_launch,
    output logic        train_start,
    output logic        train_buffer,
    output logic        train_chain_sel,
    output logic        train_abort,
    input  logic        train_busy,
    input  logic        train_done,
    // Buffers are released on train_done alone, aborted or not
    // verilator lint_off UNUSEDSIGNAL
    input  logic        train_aborted,
    // verilator lint_on UNUSEDSIGNAL
    output logic        train_manual,
    input  logic        eng_rd_valid,
    input  logic [7:0]  eng_rd_addr,
    output logic [63:0] eng_rd_data,
    input  logic        host_cap_valid,
    input  logic        host_cap_buffer,
    input  logic [7:0]  host_cap_entry,
    output logic        host_cap_rvalid,
    output logic [63:0] host_cap_rdata
);

    localparam logic [3:0] STATUS_OK        = 4'd0;
    localparam logic [3:0] STATUS_ABORTED   = 4'd3;
    localparam logic [3:0] STATUS_SLIP      = 4'd4;
    localparam logic [3:0] STATUS_DRIFT     = 4'd5;
    localparam logic [3:0] STATUS_FIFO_FULL = 4'd6;
    localparam logic [3:0] STATUS_FLAGGED   = 4'd7;
    localparam logic [3:0] STATUS_FB_RESET  = 4'd8;

    localparam logic [1:0] BUFFER_FREE     = 2'd0;
    localparam logic [1:0] BUFFER_FULL     = 2'd1;
    localparam logic [1:0] BUFFER_TRAINING = 2'd2;

    typedef enum logic [1:0] {
        PAIR_OFF,
        PAIR_WAIT,
        PAIR_RUN
    } pair_state_t;

    typedef enum logic [1:0] {
        CAPTURE_IDLE      = 2'd0,
        CAPTURE_WAITING   = 2'd1,
        CAPTURE_RECORDING = 2'd2
    } capture_state_t;

    // ==========================================================================
    // Selection
    // ==========================================================================

    logic select_prev;
    logic chain_prev;
    logic selection_event;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_prev <= 1'b0;
            chain_prev  <= 1'b0;
        end else begin
            select_prev <= ctrl_select;
            chain_prev  <= ctrl_train_chain;
        end
    end

    assign selection_event = ctrl_select && (!select_prev || ctrl_train_chain != chain_prev);

    // ==========================================================================
    // Reference bin
    // ==========================================================================

    logic        chain_strobe;
    logic        ref_strobe;
    logic        ref_flag;
    logic [13:0] ref_i;
    logic [13:0] ref_q;
    logic [5:0]  strobe_track;
    logic        late_flag;
    logic [13:0] late_i;
    logic [13:0] late_q;
    logic        bin_strobe;
    logic [6:0]  bin;
    logic        push;

    assign chain_strobe = ctrl_train_chain ? ref1_strobe : ref0_strobe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_strobe <= 1'b0;
        end else begin
            ref_strobe <= ctrl_select && chain_strobe;
        end
    end

    // Reference sample
    logic reference_clk;

    clock_gate u_reference_gate (
        .clk         (clk),
        .enable      (chain_strobe),
        .test_enable (scan_en),
        .gclk        (reference_clk)
    );

    always_ff @(posedge reference_clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_flag <= 1'b0;
            ref_i    <= 14'd0;
            ref_q    <= 14'd0;
        end else begin
            ref_flag <= ctrl_train_chain ? ref1_flag : ref0_flag;
            ref_i    <= ctrl_train_chain ? ref1_i : ref0_i;
            ref_q    <= ctrl_train_chain ? ref1_q : ref0_q;
        end
    end

    envelope_unit u_envelope (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .in_strobe  (ref_strobe),
        .in_i       (ref_i),
        .in_q       (ref_q),
        .env_scale  (env_scale),
        .env_shift  (env_shift),
        .out_strobe (bin_strobe),
        .out_bin    (bin)
    );

    // The selected reference is copied three cycles after the chain's strobe,
    // because the reference registers take the next slot's value before the
    // bin arrives. A selection change drops references still in the envelope.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_track <= 6'd0;
        end else if (selection_event || !ctrl_select) begin
            strobe_track <= 6'd0;
        end else begin
            strobe_track <= {strobe_track[4:0], ref_strobe};
        end
    end

    logic late_clk;

    clock_gate u_late_gate (
        .clk         (clk),
        .enable      (strobe_track[1]),
        .test_enable (scan_en),
        .gclk        (late_clk)
    );

    always_ff @(posedge late_clk or negedge rst_n) begin
        if (!rst_n) begin
            late_flag <= 1'b0;
            late_i    <= 14'd0;
            late_q    <= 14'd0;
        end else begin
            late_flag <= ref_flag;
            late_i    <= ref_i;
            late_q    <= ref_q;
        end
    end

    assign push = bin_strobe && strobe_track[5];

    // ==========================================================================
    // Realignment
    // ==========================================================================

    logic [3:0] run_late;
    logic [3:0] run_early;
    logic       capture_recording;
    logic       skip_due;
    logic       discard_due;

    // A realignment is decided from registered counts and capture state only,
    // so a capture that starts in the same cycle does not hold it back.
    assign skip_due    = run_late == 4'd8 && !capture_recording;
    assign discard_due = run_early == 4'd8 && !capture_recording;

    // ==========================================================================
    // Pairing queue
    // ==========================================================================

    pair_state_t pair_state;
    pair_state_t pair_state_next;
    logic [39:0] queue [4];
    logic [39:0] push_entry;
    logic [2:0]  queue_count;
    logic [2:0]  count_next;
    logic [1:0]  append_index;
    logic [1:0]  take_count;
    logic [3:0]  cycle_count;
    logic [3:0]  oldest_age;
    logic [3:0]  second_age;
    logic        queue_clear;
    logic        take;
    logic        take_two;
    logic        append;
    logic        pair_now;
    logic        lock_now;
    logic        slip_now;
    logic        skip_now;
    logic        discard_now;
    logic        realign_now;

    assign push_entry  = {late_flag, bin, late_i, late_q, cycle_count};
    assign queue_clear = !ctrl_select || selection_event || fb_reset_seen;
    assign oldest_age  = cycle_count - queue[0][3:0];
    assign second_age  = cycle_count - queue[1][3:0];

    // Queue moves for this cycle
    // A pop sees the queue as it stood before a push of the same cycle. In
    // WAIT the queue keeps the two newest references, so that pairing always
    // locks at a level of one to two and not after a pause in the pops.
    always_comb begin
        pair_state_next = pair_state;
        take            = 1'b0;
        take_two        = 1'b0;
        append          = 1'b0;
        pair_now        = 1'b0;
        lock_now        = 1'b0;
        slip_now        = 1'b0;
        skip_now        = 1'b0;
        discard_now     = 1'b0;
        if (queue_clear) begin
            pair_state_next = ctrl_select ? PAIR_WAIT : PAIR_OFF;
        end else begin
            case (pair_state)
                PAIR_WAIT: begin
                    if (pop_valid && queue_count >= 3'd2) begin
                        pair_now        = 1'b1;
                        lock_now        = 1'b1;
                        take            = 1'b1;
                        pair_state_next = PAIR_RUN;
                    end
                    if (push) begin
                        append = 1'b1;
                        if (!take && queue_count >= 3'd2) begin
                            take = 1'b1;
                        end
                    end
                end
                PAIR_RUN: begin
                    if (pop_valid && skip_due && queue_count < 3'd2) begin
                        slip_now = 1'b1;
                    end else if (pop_valid && skip_due) begin
                        pair_now = 1'b1;
                        take     = 1'b1;
                        take_two = 1'b1;
                        skip_now = 1'b1;
                    end else if (pop_valid && discard_due) begin
                        discard_now = 1'b1;
                    end else if (pop_valid && queue_count == 3'd0) begin
                        slip_now = 1'b1;
                    end else if (pop_valid) begin
                        pair_now = 1'b1;
                        take     = 1'b1;
                    end
                    if (push && queue_count == 3'd4 && !take) begin
                        slip_now = 1'b1;
                    end else if (push) begin
                        append = 1'b1;
                    end
                    if (slip_now) begin
                        pair_now        = 1'b0;
                        take            = 1'b0;
                        take_two        = 1'b0;
                        append          = 1'b0;
                        skip_now        = 1'b0;
                        discard_now     = 1'b0;
                        pair_state_next = PAIR_WAIT;
                    end
                end
                default: begin
                    pair_state_next = PAIR_WAIT;
                end
            endcase
        end
    end

    assign take_count  = {take_two, take && !take_two};
    assign realign_now = skip_now || discard_now;

    always_comb begin
        if (queue_clear || slip_now) begin
            count_next = 3'd0;
        end else begin
            count_next = queue_count - {1'b0, take_count} + {2'd0, append};
        end
    end

    assign append_index = 2'(queue_count - {1'b0, take_count});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_state  <= PAIR_OFF;
            queue_count <= 3'd0;
            cycle_count <= 4'd0;
        end else begin
            pair_state  <= pair_state_next;
            queue_count <= count_next;
            cycle_count <= cycle_count + 4'd1;
        end
    end

    // Queue entries
    // A take shifts the entries down, by two on a skip, and the entry at the
    // append index takes the new reference in place of its shifted value.
    logic [3:0]  queue_append;
    logic [3:0]  queue_load;
    logic [39:0] shift_entry [3];

    assign shift_entry[0] = take_two ? queue[2] : queue[1];
    assign shift_entry[1] = take_two ? queue[3] : queue[2];
    assign shift_entry[2] = queue[3];

    always_comb begin
        for (int index = 0; index < 4; index++) begin
            queue_append[index] = append && append_index == index[1:0];
            queue_load[index]   = queue_append[index] || (take && index < 3);
        end
    end

    // Each entry is a register of its own generate scope, because an array
    // written on several clocks would be read as a memory.
    for (genvar index = 0; index < 4; index++) begin : g_queue
        logic        queue_clk;
        logic [39:0] queue_entry;

        clock_gate u_queue_gate (
            .clk         (clk),
            .enable      (queue_load[index]),
            .test_enable (scan_en),
            .gclk        (queue_clk)
        );

        if (index < 3) begin : g_shift
            always_ff @(posedge queue_clk) begin
                queue_entry <= queue_append[index] ? push_entry : shift_entry[index];
            end
        end else begin : g_top
            always_ff @(posedge queue_clk) begin
                queue_entry <= push_entry;
            end
        end

        assign queue[index] = queue_entry;
    end

    // Pair stage
    logic        pair_valid;
    logic        pair_lock;
    logic        slip_event;
    logic [35:0] pair_reference;
    logic [23:0] pair_feedback;
    logic [3:0]  pair_age;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_lock  <= 1'b0;
            slip_event <= 1'b0;
        end else begin
            pair_valid <= pair_now;
            pair_lock  <= lock_now;
            slip_event <= slip_now;
        end
    end

    logic pair_clk;

    clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (pair_now),
        .test_enable (scan_en),
        .gclk        (pair_clk)
    );

    always_ff @(posedge pair_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_reference <= 36'd0;
            pair_feedback  <= 24'd0;
            pair_age       <= 4'd0;
        end else begin
            pair_reference <= skip_now ? queue[1][39:4] : queue[0][39:4];
            pair_feedback  <= {pop_i, pop_q};
            pair_age       <= skip_now ? second_age : oldest_age;
        end
    end

    assign locked = pair_state == PAIR_RUN;

    // ==========================================================================
    // Lag error
    // ==========================================================================

    logic [1:0] chain_lag [2];
    logic [1:0] chain_lag_set;
    logic [3:0] lag_error;
    logic       error_late;
    logic       error_early;
    logic       error_window;
    logic       error_drift;
    logic       pair_flag;

    assign lag_set   = chain_lag_set[ctrl_train_chain];
    assign lag       = chain_lag[ctrl_train_chain];
    assign lag_error = pair_age - ({2'd0, lag} + 4'd5);
    assign pair_flag = pair_reference[35];

    // Bands of the signed mod-16 error
    assign error_late   = lag_error >= 4'd3 && lag_error <= 4'd7;
    assign error_early  = lag_error >= 4'd8 && lag_error <= 4'd13;
    assign error_window = lag_error <= 4'd2 || lag_error >= 4'd14;
    assign error_drift  = lag_error >= 4'd4 && lag_error <= 4'd12;

    // ==========================================================================
    // Calibration
    // ==========================================================================

    logic [2:0] age_count [4];
    logic [2:0] calibration_count;
    logic [1:0] age_class;
    logic       calibration_pair;
    logic       calibration_end;
    logic [3:0] age_total [4];
    logic [1:0] lower_pick;
    logic [1:0] upper_pick;
    logic [3:0] lower_total;
    logic [3:0] upper_total;
    logic [1:0] lag_pick;

    // Ages outside 5 to 8 count at the nearer end
    always_comb begin
        if (pair_age < 4'd5) begin
            age_class = 2'd0;
        end else if (pair_age > 4'd8) begin
            age_class = 2'd3;
        end else begin
            age_class = 2'(pair_age - 4'd5);
        end
    end

    // A pair in a cycle that clears the queue may belong to the chain selected
    // before, so it neither counts nor sets a lag. The next lock restarts.
    assign calibration_pair = pair_valid && !queue_clear && (pair_lock || calibration_count != 3'd0);
    assign calibration_end  = calibration_pair && !pair_lock && calibration_count == 3'd7;

    // The count of pairs wraps from 7 to 0 with the eighth pair, which ends
    // the calibration. A lock on a calibrated chain leaves it at 0.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            calibration_count <= 3'd0;
        end else if (calibration_pair && pair_lock) begin
            calibration_count <= lag_set ? 3'd0 : 3'd1;
        end else if (calibration_pair) begin
            calibration_count <= calibration_count + 3'd1;
        end
    end

    // Age counts, two to a gate. Each half is a scope of its own, because an
    // array written on several clocks would be read as a memory.
    for (genvar half = 0; half < 2; half++) begin : g_age
        logic       age_clk;
        logic [2:0] count [2];

        clock_gate u_count_gate (
            .clk         (clk),
            .enable      (calibration_pair),
            .test_enable (scan_en),
            .gclk        (age_clk)
        );

        always_ff @(posedge age_clk or negedge rst_n) begin
            if (!rst_n) begin
                count[0] <= 3'd0;
                count[1] <= 3'd0;
            end else begin
                for (int index = 0; index < 2; index++) begin
                    if (pair_lock) begin
                        count[index] <= {2'd0, age_class == 2'(2 * half + index)};
                    end else if (age_class == 2'(2 * half + index)) begin
                        count[index] <= count[index] + 3'd1;
                    end
                end
            end
        end

        assign age_count[2 * half]     = count[0];
        assign age_count[2 * half + 1] = count[1];
    end

    // Majority of the eight pairs, the lower age on a tie
    always_comb begin
        for (int index = 0; index < 4; index++) begin
            age_total[index] = {1'b0, age_count[index]} + {3'd0, age_class == index[1:0]};
        end
    end

    assign lower_pick  = age_total[1] > age_total[0] ? 2'd1 : 2'd0;
    assign lower_total = age_total[1] > age_total[0] ? age_total[1] : age_total[0];
    assign upper_pick  = age_total[3] > age_total[2] ? 2'd3 : 2'd2;
    assign upper_total = age_total[3] > age_total[2] ? age_total[3] : age_total[2];
    assign lag_pick    = upper_total > lower_total ? upper_pick : lower_pick;

    // Lag of each chain, kept until the core reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_lag[0]  <= 2'd0;
            chain_lag[1]  <= 2'd0;
            chain_lag_set <= 2'd0;
        end else begin
            for (int index = 0; index < 2; index++) begin
                if (calibration_end && ctrl_train_chain == index[0]) begin
                    chain_lag[index]     <= lag_pick;
                    chain_lag_set[index] <= 1'b1;
                end
            end
        end
    end

    // ==========================================================================
    // Run counts and realignments
    // ==========================================================================

    logic [3:0] late_base;
    logic [3:0] early_base;
    logic       run_clk;
    logic       realigns_load;
    logic       realigns_clk;

    // The lock pair counts from zero
    assign late_base  = pair_lock ? 4'd0 : run_late;
    assign early_base = pair_lock ? 4'd0 : run_early;

    clock_gate u_run_gate (
        .clk         (clk),
        .enable      (pair_valid || realign_now || lock_now),
        .test_enable (scan_en),
        .gclk        (run_clk)
    );

    // A realignment in the cycle of a pair clears both counts, and that pair
    // is not counted. It only happens with pops in consecutive cycles. A lock
    // clears them at the edge that ends its pop's cycle, which carries no
    // counted pair, so no decision after it reads a count from before it.
    always_ff @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_late  <= 4'd0;
            run_early <= 4'd0;
        end else if (realign_now || lock_now || !lag_set) begin
            run_late  <= 4'd0;
            run_early <= 4'd0;
        end else begin
            if (!error_late) begin
                run_late <= 4'd0;
            end else if (late_base != 4'd8) begin
                run_late <= late_base + 4'd1;
            end else begin
                run_late <= late_base;
            end
            if (!error_early) begin
                run_early <= 4'd0;
            end else if (early_base != 4'd8) begin
                run_early <= early_base + 4'd1;
            end else begin
                run_early <= early_base;
            end
        end
    end

    assign realigns_load = lock_now || (realign_now && realigns != 8'hFF);

    clock_gate u_realigns_gate (
        .clk         (clk),
        .enable      (realigns_load),
        .test_enable (scan_en),
        .gclk        (realigns_clk)
    );

    always_ff @(posedge realigns_clk or negedge rst_n) begin
        if (!rst_n) begin
            realigns <= 8'd0;
        end else if (lock_now) begin
            realigns <= 8'd0;
        end else begin
            realigns <= realigns + 8'd1;
        end
    end

    // ==========================================================================
    // Buffer choice
    // ==========================================================================

    logic [1:0] buffer_state [2];
    logic [1:0] buffer_chain;
    logic       last_completed;
    logic       primary;
    logic       primary_free;
    logic       secondary_free;
    logic       capture_pick;
    logic       train_pick;
    logic       train_pending;
    logic       training_active;

    assign primary        = ~last_completed;
    assign primary_free   = buffer_state[primary] != BUFFER_TRAINING;
    assign secondary_free = buffer_state[last_completed] != BUFFER_TRAINING && !train_pending;
    assign capture_pick   = primary_free ? primary : last_completed;
    assign train_pick     = buffer_state[last_completed] == BUFFER_FULL ? last_completed : primary;

    assign buf0_state = buffer_state[0];
    assign buf1_state = buffer_state[1];
    assign has_full   = buffer_state[0] == BUFFER_FULL || buffer_state[1] == BUFFER_FULL;
    assign full_chain = buffer_chain[train_pick];

    // ==========================================================================
    // Capture control
    // ==========================================================================

    capture_state_t capture_state;
    logic           capture_target;
    logic           capture_auto;
    logic           capture_chain;
    logic [7:0]     pair_count;
    logic           reset_at_start;
    logic           capturing;
    logic           auto_capture_start;
    logic           capture_begin;
    logic           start_slip;
    logic           selection_lost;
    logic           drift_now;
    logic           pair_record;
    logic           capture_error;
    logic [3:0]     error_status;
    logic           record;
    logic           capture_complete;
    logic           capture_end;
    logic [3:0]     end_status;
    logic           end_auto;

    assign capturing          = capture_state != CAPTURE_IDLE;
    assign auto_capture_start = auto_active && !cmd_abort && ctrl_select && !fb_reset_seen
                             && (primary_free || secondary_free);
    assign capture_begin      = !capturing && (cmd_capture || auto_capture_start);
    assign start_slip         = slip_seen || slip_event;
    assign selection_lost     = !ctrl_select || ctrl_train_chain != capture_chain;
    assign capture_recording  = capture_state == CAPTURE_RECORDING;

    // A waiting capture takes the first pair within two cycles of the lag, and
    // a recording one every pair that does not end it with DRIFT.
    assign drift_now   = capture_recording && pair_valid && error_drift;
    assign pair_record = pair_valid && (capture_recording ? !error_drift : lag_set && error_window);

    // Error order for a cycle with several causes. A capture that starts while
    // fb_reset_seen is still high waits for pairing to lock again, and only a
    // feedback reset that arrives later ends it.
    always_comb begin
        capture_error = 1'b1;
        error_status  = STATUS_OK;
        if (fb_reset_seen && !reset_at_start) begin
            error_status = STATUS_FB_RESET;
        end else if (cmd_abort || selection_lost) begin
            error_status = STATUS_ABORTED;
        end else if (slip_event) begin
            error_status = STATUS_SLIP;
        end else if (fifo_full) begin
            error_status = STATUS_FIFO_FULL;
        end else if (drift_now) begin
            error_status = STATUS_DRIFT;
        end else if (pair_record && !pair_flag) begin
            error_status = STATUS_FLAGGED;
        end else begin
            capture_error = 1'b0;
        end
    end

    assign record           = capturing && !capture_error && pair_record;
    assign capture_complete = record && pair_count == 8'd255;

    always_comb begin
        capture_end = 1'b0;
        end_status  = STATUS_OK;
        end_auto    = capture_auto;
        if (capture_begin && start_slip) begin
            capture_end = 1'b1;
            end_status  = STATUS_SLIP;
            end_auto    = !cmd_capture;
        end else if (capturing && capture_error) begin
            capture_end = 1'b1;
            end_status  = error_status;
        end else if (capture_complete) begin
            capture_end = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_state  <= CAPTURE_IDLE;
            capture_target <= 1'b0;
            capture_auto   <= 1'b0;
            capture_chain  <= 1'b0;
            reset_at_start <= 1'b0;
            slip_seen      <= 1'b0;
        end else begin
            if (!fb_reset_seen) begin
                reset_at_start <= 1'b0;
            end
            if (capture_begin) begin
                reset_at_start <= fb_reset_seen;
                capture_target <= capture_pick;
                capture_auto   <= !cmd_capture;
                capture_chain  <= ctrl_train_chain;
                slip_seen      <= 1'b0;
                if (start_slip) begin
                    capture_state <= CAPTURE_IDLE;
                end else begin
                    capture_state <= CAPTURE_WAITING;
                end
            end else if (capture_end) begin
                capture_state <= CAPTURE_IDLE;
            end else if (record) begin
                capture_state <= CAPTURE_RECORDING;
            end
            if (!capturing && !capture_begin && slip_event) begin
                slip_seen <= 1'b1;
            end
        end
    end

    // Pair count
    logic pair_count_load;
    logic pair_count_clk;

    assign pair_count_load = capture_begin || (!capture_end && record);

    clock_gate u_pair_count_gate (
        .clk         (clk),
        .enable      (pair_count_load),
        .test_enable (scan_en),
        .gclk        (pair_count_clk)
    );

    always_ff @(posedge pair_count_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_count <= 8'd0;
        end else if (capture_begin) begin
            pair_count <= 8'd0;
        end else begin
            pair_count <= pair_count + 8'd1;
        end
    end

    assign cap_state  = capture_state;
    assign cap_buffer = capture_target;

    // Manual results
    logic manual_end;
    logic result_clk;

    assign manual_end = capture_end && !end_auto;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_done <= 1'b0;
        end else begin
            cap_done <= manual_end;
        end
    end

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (manual_end),
        .test_enable (scan_en),
        .gclk        (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_status <= STATUS_OK;
        end else begin
            cap_status <= end_status;
        end
    end

    // ==========================================================================
    // Training and automatic mode
    // ==========================================================================

    logic engine_free;
    logic manual_train;
    logic auto_train;
    logic train_begin;
    logic begin_buffer;

    logic pending_chain;

    // An automatic training waits for a FILL of its chain to finish, because
    // the fill and the updates share the LUTs' port B.
    assign pending_chain = buffer_chain[last_completed];
    assign auto_waiting  = train_pending ? (pending_chain ? 2'b10 : 2'b01) : 2'b00;
    assign engine_free   = !train_busy && !training_active;
    assign manual_train  = cmd_train && !training_active;
    assign auto_train    = auto_active && !cmd_abort && train_pending && engine_free
                        && !fill_owed[pending_chain];
    assign train_begin  = manual_train || auto_train;
    assign begin_buffer = manual_train ? train_pick : last_completed;

    // The engine requests its first buffer read on train_launch, a cycle
    // ahead of the registered start.
    assign train_launch = train_begin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            train_start     <= 1'b0;
            train_buffer    <= 1'b0;
            train_chain_sel <= 1'b0;
            train_abort     <= 1'b0;
            train_manual    <= 1'b0;
            training_active <= 1'b0;
            train_pending   <= 1'b0;
            auto_active     <= 1'b0;
        end else begin
            train_start <= train_begin;
            train_abort <= cmd_abort && training_active;
            if (train_begin) begin
                train_buffer    <= begin_buffer;
                train_chain_sel <= buffer_chain[begin_buffer];
                train_manual    <= manual_train;
                training_active <= 1'b1;
                train_pending   <= 1'b0;
            end else if (train_done) begin
                training_active <= 1'b0;
            end
            if (cmd_auto) begin
                auto_active <= 1'b1;
            end else if (cmd_abort) begin
                auto_active   <= 1'b0;
                train_pending <= 1'b0;
            end else if (capture_end && end_auto && end_status == STATUS_OK) begin
                train_pending <= 1'b1;
            end
        end
    end

    // Automatic error count, saturating
    logic auto_errors_load;
    logic auto_errors_clk;

    assign auto_errors_load = cmd_auto
                           || (!cmd_abort && capture_end && end_auto && end_status != STATUS_OK
                               && auto_errors != 8'hFF);

    clock_gate u_auto_errors_gate (
        .clk         (clk),
        .enable      (auto_errors_load),
        .test_enable (scan_en),
        .gclk        (auto_errors_clk)
    );

    always_ff @(posedge auto_errors_clk or negedge rst_n) begin
        if (!rst_n) begin
            auto_errors <= 8'd0;
        end else if (cmd_auto) begin
            auto_errors <= 8'd0;
        end else begin
            auto_errors <= auto_errors + 8'd1;
        end
    end

    // Buffer states
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_state[0] <= BUFFER_FREE;
            buffer_state[1] <= BUFFER_FREE;
            buffer_chain    <= 2'd0;
            last_completed  <= 1'b1;
        end else begin
            if (train_done) begin
                buffer_state[train_buffer] <= BUFFER_FREE;
            end
            if (capture_begin) begin
                buffer_state[capture_pick] <= BUFFER_FREE;
            end
            if (capture_end && end_status == STATUS_OK) begin
                buffer_state[capture_target] <= BUFFER_FULL;
                buffer_chain[capture_target] <= capture_chain;
                last_completed               <= capture_target;
            end
            if (train_begin) begin
                buffer_state[begin_buffer] <= BUFFER_TRAINING;
            end
        end
    end

    // ==========================================================================
    // Buffer access
    // ==========================================================================

    logic [63:0] record_data;
    logic [1:0]  access_men;
    logic [1:0]  access_wen;
    logic [1:0]  access_ren;
    // A packed pair, because its elements have no reset and load from gated
    // clocks of their own, which an unpacked array would turn into a memory.
    // verilator lint_off MULTIDRIVEN
    logic [1:0][7:0] access_addr;
    // verilator lint_on MULTIDRIVEN
    logic [1:0]  engine_owner;
    logic [1:0]  ram_men;
    logic [1:0]  ram_wen;
    logic [1:0]  ram_ren;
    logic [7:0]  ram_addr [2];
    logic [63:0] ram_dout [2];
    logic [63:0] ram_data [2];
    logic        read_seen;
    logic        read_clk;
    logic [2:0]  host_stage;
    logic [2:0]  host_buffer;

    // The buffer pins are driven by registers that reset synchronously or not
    // at all, so the macros' inputs change only at clk edges.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_men <= 2'd0;
            access_wen <= 2'd0;
            access_ren <= 2'd0;
        end else begin
            for (int index = 0; index < 2; index++) begin
                access_men[index] <= 1'b0;
                access_wen[index] <= 1'b0;
                access_ren[index] <= 1'b0;
                if (record && capture_target == index[0]) begin
                    access_men[index] <= 1'b1;
                    access_wen[index] <= 1'b1;
                end else if (host_cap_valid && host_cap_buffer == index[0]) begin
                    access_men[index] <= 1'b1;
                    access_ren[index] <= 1'b1;
                end
            end
        end
    end

    logic record_clk;

    clock_gate u_record_gate (
        .clk         (clk),
        .enable      (pair_valid),
        .test_enable (scan_en),
        .gclk        (record_clk)
    );

    always_ff @(posedge record_clk) begin
        record_data <= {4'd0, pair_reference, pair_feedback};
    end

    // Buffer addresses
    for (genvar index = 0; index < 2; index++) begin : g_access
        logic record_select;
        logic host_select;
        logic access_addr_clk;

        assign record_select = record && capture_target == 1'(index);
        assign host_select   = host_cap_valid && host_cap_buffer == 1'(index);

        clock_gate u_access_addr_gate (
            .clk         (clk),
            .enable      (record_select || host_select),
            .test_enable (scan_en),
            .gclk        (access_addr_clk)
        );

        always_ff @(posedge access_addr_clk) begin
            if (record_select) begin
                access_addr[index] <= pair_count;
            end else begin
                access_addr[index] <= host_cap_entry;
            end
        end
    end

    // The engine drives the pins of the buffer it trains from its own request
    // registers, so its read data arrives two cycles after the request.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            engine_owner <= 2'd0;
        end else if (train_begin) begin
            engine_owner <= begin_buffer ? 2'b10 : 2'b01;
        end else if (train_done) begin
            engine_owner <= 2'd0;
        end
    end

    for (genvar index = 0; index < 2; index++) begin : g_buffer
        assign ram_men[index]  = engine_owner[index] ? eng_rd_valid : access_men[index];
        assign ram_wen[index]  = engine_owner[index] ? 1'b0 : access_wen[index];
        assign ram_ren[index]  = engine_owner[index] ? eng_rd_valid : access_ren[index];
        assign ram_addr[index] = engine_owner[index] ? eng_rd_addr : access_addr[index];
    end

    capture_ram u_buffer0 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .men       (ram_men[0]),
        .wen       (ram_wen[0]),
        .ren       (ram_ren[0]),
        .addr      (ram_addr[0]),
        .din       (record_data),
        .dout      (ram_dout[0])
    );

    capture_ram u_buffer1 (
        .clk       (clk),
        .scan_mode (scan_mode),
        .men       (ram_men[1]),
        .wen       (ram_wen[1]),
        .ren       (ram_ren[1]),
        .addr      (ram_addr[1]),
        .din       (record_data),
        .dout      (ram_dout[1])
    );

    // Read data registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_seen <= 1'b0;
        end else begin
            read_seen <= (ram_men[0] && ram_ren[0]) || (ram_men[1] && ram_ren[1]);
        end
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_seen),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    always_ff @(posedge read_clk) begin
        ram_data[0] <= ram_dout[0];
        ram_data[1] <= ram_dout[1];
    end

    assign eng_rd_data = train_buffer ? ram_data[1] : ram_data[0];

    // Host read pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_stage      <= 3'd0;
            host_buffer     <= 3'd0;
            host_cap_rvalid <= 1'b0;
        end else begin
            host_stage      <= {host_stage[1:0], host_cap_valid};
            host_buffer     <= {host_buffer[1:0], host_cap_buffer};
            host_cap_rvalid <= host_stage[2];
        end
    end

    logic host_data_clk;

    clock_gate u_host_data_gate (
        .clk         (clk),
        .enable      (host_stage[2]),
        .test_enable (scan_en),
        .gclk        (host_data_clk)
    );

    always_ff @(posedge host_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            host_cap_rdata <= 64'd0;
        end else begin
            host_cap_rdata <= host_buffer[2] ? ram_data[1] : ram_data[0];
        end
    end

endmodule
