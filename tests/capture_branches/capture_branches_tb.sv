// ==============================================================================
// capture_branches_tb.sv : capture unit branches the top-level testbench misses
// ==============================================================================

`timescale 1ns / 1ps

module capture_branches_tb;

// ==============================================================================
//  Constants
// ==============================================================================
localparam logic [3:0] STATUS_SLIP       = 4'd4;
localparam logic [3:0] STATUS_FIFO_FULL  = 4'd6;
localparam logic [1:0] CAPTURE_IDLE      = 2'd0;
localparam logic [1:0] CAPTURE_WAITING   = 2'd1;
localparam logic [1:0] CAPTURE_RECORDING = 2'd2;
localparam logic [1:0] PAIR_OFF          = 2'd0;
localparam logic [1:0] PAIR_WAIT         = 2'd1;
localparam logic [1:0] PAIR_RUN          = 2'd2;
localparam int         SLOT              = 4;
localparam int         LOCK_LIMIT        = 400;

// ==============================================================================
//  Unit
// ==============================================================================
logic        clk = 1'b0;
logic        rst_n = 1'b0;
logic        pop_valid = 1'b0;
logic [11:0] pop_i = '0;
logic [11:0] pop_q = '0;
logic        fifo_full = 1'b0;
logic        fb_reset_seen = 1'b0;
logic        ref0_strobe = 1'b0;
logic [13:0] ref0_i = '0;
logic [13:0] ref0_q = '0;
logic        ctrl_select = 1'b0;
logic        cmd_capture = 1'b0;
logic        cmd_abort = 1'b0;

wire  [1:0]  cap_state;
wire         locked;
wire         slip_seen;
wire         lag_set;
wire  [1:0]  lag;
wire  [7:0]  realigns;
wire  [1:0]  buf0_state;
wire  [1:0]  buf1_state;
wire         cap_done;
wire  [3:0]  cap_status;
wire         cap_buffer;

capture_unit dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .pop_valid        (pop_valid),
    .pop_i            (pop_i),
    .pop_q            (pop_q),
    .fifo_full        (fifo_full),
    .fb_reset_seen    (fb_reset_seen),
    .ref0_strobe      (ref0_strobe),
    .ref0_flag        (1'b1),
    .ref0_i           (ref0_i),
    .ref0_q           (ref0_q),
    .ref1_strobe      (1'b0),
    .ref1_flag        (1'b1),
    .ref1_i           (14'd0),
    .ref1_q           (14'd0),
    .ctrl_select      (ctrl_select),
    .ctrl_train_chain (1'b0),
    .env_scale        (8'd1),
    .env_shift        (4'd4),
    .cmd_capture      (cmd_capture),
    .cmd_train        (1'b0),
    .cmd_auto         (1'b0),
    .cmd_abort        (cmd_abort),
    .cap_state        (cap_state),
    .locked           (locked),
    .slip_seen        (slip_seen),
    .lag_set          (lag_set),
    .lag              (lag),
    .realigns         (realigns),
    .buf0_state       (buf0_state),
    .buf1_state       (buf1_state),
    .auto_active      (),
    .auto_errors      (),
    .auto_waiting     (),
    .fill_owed        (2'b00),
    .has_full         (),
    .full_chain       (),
    .cap_done         (cap_done),
    .cap_status       (cap_status),
    .cap_buffer       (cap_buffer),
    .train_start      (),
    .train_buffer     (),
    .train_chain_sel  (),
    .train_abort      (),
    .train_busy       (1'b0),
    .train_done       (1'b0),
    .train_aborted    (1'b0),
    .train_manual     (),
    .eng_rd_valid     (1'b0),
    .eng_rd_addr      (8'd0),
    .eng_rd_data      (),
    .host_cap_valid   (1'b0),
    .host_cap_buffer  (1'b0),
    .host_cap_entry   (8'd0),
    .host_cap_rvalid  (),
    .host_cap_rdata   ()
);

always #5 clk = ~clk;

// ==============================================================================
//  Slot traffic
// ==============================================================================
// One reference strobe in cycle 0 of each slot and one pop a slot, first in
// cycle pop_phase, as the chain and the FIFO give them at a fixed fb_clk
// phase. drop_refs leaves out that many of the next strobes.
longint cycle      = 0;
longint next_pop   = 0;
int     pop_phase  = 1;
int     drop_refs  = 0;
bit     traffic    = 1'b0;

always @(negedge clk) begin
    cycle++;
    ref0_strobe = 1'b0;
    pop_valid   = 1'b0;
    if (traffic && cycle % SLOT == 0) begin
        if (drop_refs > 0) begin
            drop_refs--;
        end else begin
            ref0_strobe = 1'b1;
            ref0_i      = 14'(cycle * 37);
            ref0_q      = 14'(cycle * 91);
        end
    end
    if (!traffic) begin
        next_pop = cycle + pop_phase;
    end else if (cycle == next_pop) begin
        next_pop += SLOT;
        pop_valid = 1'b1;
        pop_i     = 12'(cycle);
        pop_q     = 12'(cycle >> 12);
    end
end

// ==============================================================================
//  Branch probes
// ==============================================================================
// These only show that a case reached the branch it is written for. The
// verdicts come from the unit's outputs.
bit seen_empty_pop;
bit seen_short_skip;
bit seen_full_end;
bit seen_default;

always @(posedge clk) begin
    if (pop_valid && $test$plusargs("trace"))
        $display("cycle %0d pop: state %0d count %0d age %0d run_late %0d skip_due %b", cycle, dut.pair_state,
                 dut.queue_count, dut.oldest_age, dut.run_late, dut.skip_due);
    if (!dut.queue_clear && dut.pair_state == PAIR_RUN && pop_valid) begin
        if (dut.skip_due && dut.queue_count < 3'd2)
            seen_short_skip <= 1'b1;
        else if (!dut.skip_due && !dut.discard_due && dut.queue_count == 3'd0)
            seen_empty_pop <= 1'b1;
    end
    if (dut.capture_state != CAPTURE_IDLE && fifo_full)
        seen_full_end <= 1'b1;
    if (!dut.queue_clear && dut.pair_state != PAIR_WAIT && dut.pair_state != PAIR_RUN)
        seen_default <= 1'b1;
end

// ==============================================================================
//  Steps
// ==============================================================================
int    errors;
int    checks;
int    cases_failed = 0;
string case_name;

logic [1:0] forced_states [2] = '{2'd3, PAIR_OFF};

function void check(bit condition, string message);
    checks++;
    if (!condition) begin
        errors++;
        $display("  %s: %s (cycle %0d)", case_name, message, cycle);
    end
endfunction

task automatic cycles(int count);
    repeat (count) @(negedge clk);
endtask

task automatic start_case(string name);
    case_name       = name;
    errors          = 0;
    checks          = 0;
    traffic         = 1'b0;
    ctrl_select     = 1'b0;
    cmd_capture     = 1'b0;
    cmd_abort       = 1'b0;
    fifo_full       = 1'b0;
    fb_reset_seen   = 1'b0;
    pop_phase       = 1;
    drop_refs       = 0;
    rst_n           = 1'b0;
    cycles(3);
    rst_n           = 1'b1;
    seen_empty_pop  = 1'b0;
    seen_short_skip = 1'b0;
    seen_full_end   = 1'b0;
    seen_default    = 1'b0;
    cycles(2);
endtask

task automatic end_case(bit reached, string branch);
    check(reached, $sformatf("the case did not reach %s", branch));
    if (errors == 0) begin
        $display("PASS  %s  %0d checks", case_name, checks);
    end else begin
        $display("FAIL  %s  %0d of %0d checks failed", case_name, errors, checks);
        cases_failed++;
    end
endtask

// Selection and the calibration of the lag, then a few slots in RUN
task automatic calibrate();
    int waited;
    traffic     = 1'b1;
    ctrl_select = 1'b1;
    waited      = 0;
    while (!(locked && lag_set) && waited < LOCK_LIMIT) begin
        cycles(1);
        waited++;
    end
    check(locked && lag_set, $sformatf("no lock with LAG_SET within %0d cycles", LOCK_LIMIT));
    cycles(8 * SLOT);
    check(locked && !slip_seen, "steady pairing did not stay locked without a slip");
endtask

// Named conditions to wait for
function automatic bit condition(string what);
    case (what)
        "SLIP_SEEN":          return slip_seen === 1'b1;
        "STATUS.CAPTURE = 2": return cap_state == CAPTURE_RECORDING;
        "RUN_LATE 5":         return dut.run_late == 4'd5;
        default:              return 1'b0;
    endcase
endfunction

task automatic wait_for(string what, int limit);
    int waited;
    waited = 0;
    while (!condition(what) && waited < limit) begin
        cycles(1);
        waited++;
    end
    check(condition(what), $sformatf("%s not seen within %0d cycles", what, limit));
endtask

task automatic manual_capture();
    cmd_capture = 1'b1;
    cycles(1);
    cmd_capture = 1'b0;
endtask

// A capture ends within limit cycles with the given status and leaves both
// buffers FREE
task automatic expect_capture_end(logic [3:0] status, int limit);
    int waited;
    waited = 0;
    while (!cap_done && waited < limit) begin
        cycles(1);
        waited++;
    end
    check(cap_done === 1'b1, $sformatf("no capture result within %0d cycles", limit));
    if (cap_done === 1'b1) begin
        cycles(1);
        check(cap_status == status, $sformatf("capture status %0d, expected %0d", cap_status, status));
        check(cap_state == CAPTURE_IDLE, $sformatf("STATUS.CAPTURE %0d after the capture ended", cap_state));
        check(buf0_state == 2'd0 && buf1_state == 2'd0,
              $sformatf("buffers %0d and %0d after a failed capture, expected FREE", buf0_state, buf1_state));
    end
endtask

// Pairing is back in RUN within limit cycles and keeps its lag
task automatic expect_relock(logic [1:0] lag_before, int limit);
    int waited;
    waited = 0;
    while (!locked && waited < limit) begin
        cycles(1);
        waited++;
    end
    check(locked === 1'b1, $sformatf("pairing not locked again within %0d cycles", limit));
    check(lag_set === 1'b1 && lag == lag_before, $sformatf("LAG_SET %b and LAG %0d, expected 1 and %0d", lag_set, lag,
                                                          lag_before));
endtask

// Moves the pops three cycles later, so the lag error reads +3 until the skip
task automatic pops_late();
    next_pop += 3;
endtask

// ==============================================================================
//  Cases
// ==============================================================================
// A pop that finds no reference queued, outside a capture and while one
// records. Two strobes left out empty the queue.
task automatic case_empty_queue();
    logic [1:0] lag_before;
    start_case("empty_queue");
    calibrate();
    lag_before = lag;
    drop_refs  = 2;
    wait_for("SLIP_SEEN", 16 * SLOT);
    check(!locked, "pairing still locked after the slip");
    expect_relock(lag_before, 32 * SLOT);

    // The same during a recording capture: it ends SLIP, and SLIP_SEEN is
    // left for slips outside captures
    start_case("empty_queue");
    calibrate();
    manual_capture();
    wait_for("STATUS.CAPTURE = 2", 32 * SLOT);
    drop_refs = 2;
    expect_capture_end(STATUS_SLIP, 16 * SLOT);
    check(!slip_seen, "SLIP_SEEN set by a slip that ended a capture");
    end_case(seen_empty_pop, "a pop with an empty queue");
endtask

// A skip that falls due when one reference is queued. The pops move three
// cycles late, which leaves three references queued at each pop, and once
// RUN_LATE holds 5 the next two strobes are left out.
task automatic case_short_skip();
    logic [7:0] realigns_before;
    logic [1:0] lag_before;
    start_case("short_skip");
    calibrate();
    lag_before = lag;
    pops_late();
    wait_for("RUN_LATE 5", 40 * SLOT);
    drop_refs       = 2;
    realigns_before = realigns;
    wait_for("SLIP_SEEN", 8 * SLOT);
    check(realigns == realigns_before, $sformatf("REALIGNS %0d after the slip, %0d before", realigns, realigns_before));
    check(!locked, "pairing still locked after the slip");
    expect_relock(lag_before, 32 * SLOT);

    // With a capture waiting at a lag error of +3, which the slip ends
    start_case("short_skip");
    calibrate();
    pops_late();
    cycles(4 * SLOT);
    manual_capture();
    cycles(2);
    check(cap_state == CAPTURE_WAITING, $sformatf("STATUS.CAPTURE %0d at a lag error of +3, expected 1", cap_state));
    wait_for("RUN_LATE 5", 40 * SLOT);
    drop_refs = 2;
    expect_capture_end(STATUS_SLIP, 8 * SLOT);
    check(!slip_seen, "SLIP_SEEN set by a slip that ended a capture");
    end_case(seen_short_skip, "a skip with fewer than two references");
endtask

// FIFO full for one cycle, once while a capture records and once while it
// waits. Pairing goes on without a slip.
task automatic case_fifo_full();
    start_case("fifo_full");
    calibrate();
    manual_capture();
    wait_for("STATUS.CAPTURE = 2", 32 * SLOT);
    cycles(5 * SLOT);
    fifo_full = 1'b1;
    cycles(1);
    fifo_full = 1'b0;
    expect_capture_end(STATUS_FIFO_FULL, 4);
    check(locked && !slip_seen, "FIFO full moved pairing out of RUN or set SLIP_SEEN");

    pops_late();
    cycles(4 * SLOT);
    manual_capture();
    check(cap_state == CAPTURE_WAITING, $sformatf("STATUS.CAPTURE %0d at a lag error of +3, expected 1", cap_state));
    fifo_full = 1'b1;
    cycles(1);
    fifo_full = 1'b0;
    expect_capture_end(STATUS_FIFO_FULL, 4);
    end_case(seen_full_end, "a capture ended by FIFO full");
endtask

// The pairing state's default: the unused code and OFF while selected. Both
// are unreachable from the ports, so the state is forced for one edge. The
// unit must return to WAIT and lock again with its lag.
task automatic case_pair_default();
    logic [1:0] lag_before;
    start_case("pair_default");
    calibrate();
    lag_before = lag;
    for (int index = 0; index < 2; index++) begin
        if (index == 0)
            force dut.pair_state = type(dut.pair_state)'(2'd3);
        else
            force dut.pair_state = type(dut.pair_state)'(PAIR_OFF);
        #1;
        release dut.pair_state;
        check(dut.pair_state == forced_states[index], $sformatf("the forced state %0d did not hold until the edge",
                                                               forced_states[index]));
        @(posedge clk);
        #1;
        check(dut.pair_state == PAIR_WAIT, $sformatf("state %0d after forced state %0d, expected WAIT",
                                                     dut.pair_state, forced_states[index]));
        check(!locked, $sformatf("LOCKED after forced state %0d", forced_states[index]));
        @(negedge clk);
        expect_relock(lag_before, 32 * SLOT);
        cycles(8 * SLOT);
        check(locked && lag == lag_before, "pairing did not stay locked after the recovery");
    end
    end_case(seen_default, "the pairing state's default");
endtask

// A lock after a slip that left RUN_LATE at 8, with the next pop in the cycle
// after the lock pop, as a phase jump of the feedback clock can give it. The
// lock clears the run counts, so that pop pairs and pairing stays locked.
task automatic case_relock_counts();
    int waited;
    start_case("relock_counts");
    calibrate();
    pops_late();
    wait_for("RUN_LATE 5", 40 * SLOT);
    drop_refs = 2;
    wait_for("SLIP_SEEN", 8 * SLOT);
    waited = 0;
    while (!(dut.pair_state == PAIR_WAIT && dut.queue_count >= 3'd2) && waited < 32 * SLOT) begin
        cycles(1);
        waited++;
    end
    check(waited < 32 * SLOT, "pairing did not reach WAIT with two references queued");

    // Lock pop, then a pop in the next cycle, then pops a slot apart
    next_pop = cycle + 1;
    cycles(1);
    next_pop = cycle + 1;
    cycles(1);
    next_pop = cycle + SLOT;
    cycles(1);
    check(locked === 1'b1, "pairing left RUN at the pop after the lock");
    // The pops still read +3, but no run of eight pairs is complete before slot 7
    for (int slot = 0; slot < 6; slot++) begin
        cycles(SLOT);
        check(locked === 1'b1 && realigns == 8'd0,
              $sformatf("LOCKED %b and REALIGNS %0d %0d slots after the lock, expected 1 and 0", locked, realigns, slot + 1));
    end
    end_case(1'b1, "");
endtask


// ==============================================================================
//  Run
// ==============================================================================
initial begin
    string only;
    if (!$value$plusargs("case=%s", only))
        only = "";
    @(negedge clk);
    if (only == "" || only == "empty_queue")  case_empty_queue();
    if (only == "" || only == "short_skip")   case_short_skip();
    if (only == "" || only == "fifo_full")    case_fifo_full();
    if (only == "" || only == "pair_default") case_pair_default();
    if (only == "relock_counts")              case_relock_counts();
    if (cases_failed == 0)
        $display("capture-branches: PASS");
    else
        $display("capture-branches: FAIL, %0d cases failed", cases_failed);
    $finish;
end

// Watchdog
initial begin
    #(2_000_000);
    $display("FAIL  watchdog: the run did not end");
    $display("capture-branches: FAIL, watchdog");
    $finish;
end

endmodule
