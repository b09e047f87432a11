// ==============================================================================
// jessheim_dpd_tb.sv : self-checking top-level testbench
// ==============================================================================

`timescale 1ns / 1ps

// ==============================================================================
//  Port bundle
// ==============================================================================
interface jessheim_dpd_tb_ports;
    logic              clk       = 1'b0;
    logic              rst_n     = 1'b1;
    logic              fb_clk    = 1'b0;
    logic              fb_rst_n  = 1'b1;
    wire               tx_strobe;
    logic [1:0]        tx_valid = 2'b0;
    logic [1:0]        tx_first = 2'b0;
    logic [1:0] [13:0] tx_i      = '0;
    logic [1:0] [13:0] tx_q      = '0;
    logic              cfg_valid = 1'b0;
    logic [63:0]       cfg_data  = 64'h0;
    wire               cfg_ready;
    wire               sts_valid;
    wire               sts_last;
    wire  [31:0]       sts_data;
    logic              sts_ready = 1'b0;
    wire               dac0_valid;
    wire  [13:0]       dac0_i;
    wire  [13:0]       dac0_q;
    wire               dac1_valid;
    wire  [13:0]       dac1_i;
    wire  [13:0]       dac1_q;
    logic [11:0]       fb_i      = 12'h0;
    logic [11:0]       fb_q      = 12'h0;
    logic              scan_mode = 1'b0;
    logic              scan_en   = 1'b0;
    logic [15:0]       scan_in   = 16'h0;
    wire  [15:0]       scan_out;

    // Chain-indexed views of the DAC ports
    wire  [1:0]        dac_valid = {dac1_valid, dac0_valid};
    wire  [1:0] [13:0] dac_i     = {dac1_i, dac0_i};
    wire  [1:0] [13:0] dac_q     = {dac1_q, dac0_q};
endinterface

// ==============================================================================
//  Testbench
// ==============================================================================
// The tasks are virtual so that the simulator keeps each one as its own routine.
// Inlined into the main initial block they made one routine of half a million
// lines, which took the compiler over twenty minutes.
class jessheim_dpd_bench;

virtual jessheim_dpd_tb_ports port;

// ==============================================================================
//  Constants
// ==============================================================================
// TAPS is the design's default, which the testbench may not override
localparam int TAPS         = 4;
localparam int HISTORY      = 65536;
localparam int PAIRS        = 256;
localparam int TONE_PERIOD  = 4096;
localparam int TONE_STEP    = 1103;
localparam int TONE_CHAIN   = 517;
localparam int REPLY_WAIT   = 40000;
localparam int ERROR_LIMIT  = 25;
localparam int TRAIN_LIMIT  = 1040;
localparam int CHAIN_DELAY  = 6;

// Packet classes
localparam logic [3:0] CLASS_REG_WRITE    = 4'd1;
localparam logic [3:0] CLASS_REG_READ     = 4'd2;
localparam logic [3:0] CLASS_LUT_WRITE    = 4'd3;
localparam logic [3:0] CLASS_LUT_READ     = 4'd4;
localparam logic [3:0] CLASS_CAPTURE_READ = 4'd5;
localparam logic [3:0] CLASS_COMMAND      = 4'd6;
localparam logic [3:0] CLASS_NOTICE       = 4'd15;

// Command opcodes
localparam logic [3:0] OP_FILL    = 4'd0;
localparam logic [3:0] OP_CAPTURE = 4'd1;
localparam logic [3:0] OP_TRAIN   = 4'd2;
localparam logic [3:0] OP_AUTO    = 4'd3;
localparam logic [3:0] OP_ABORT   = 4'd4;

// Reply status codes
localparam logic [3:0] ST_OK        = 4'd0;
localparam logic [3:0] ST_BUSY      = 4'd1;
localparam logic [3:0] ST_ERROR     = 4'd2;
localparam logic [3:0] ST_ABORTED   = 4'd3;
localparam logic [3:0] ST_SLIP      = 4'd4;
localparam logic [3:0] ST_DRIFT     = 4'd5;
localparam logic [3:0] ST_FIFO_FULL = 4'd6;
localparam logic [3:0] ST_FLAGGED   = 4'd7;
localparam logic [3:0] ST_FB_RESET  = 4'd8;

// Registers
localparam logic [7:0] REG_ID           = 8'h00;
localparam logic [7:0] REG_CONTROL      = 8'h01;
localparam logic [7:0] REG_WINDOW       = 8'h02;
localparam logic [7:0] REG_ENVELOPE     = 8'h03;
localparam logic [7:0] REG_DELAY        = 8'h04;
localparam logic [7:0] REG_ADAPT        = 8'h05;
localparam logic [7:0] REG_LOOP_GAIN0   = 8'h06;
localparam logic [7:0] REG_LOOP_GAIN1   = 8'h07;
localparam logic [7:0] REG_STATUS       = 8'h08;
localparam logic [7:0] REG_TRAIN_CYCLES = 8'h09;
localparam logic [7:0] REG_RAMP0        = 8'h10;

localparam logic [31:0] ID_VALUE    = 32'h4A44_5044;
localparam logic [31:0] NOTICE_WORD = 32'h00F0_0000;
localparam logic [31:0] UNITY_GAIN  = 32'h4000_0000;

// CONTROL fields
localparam logic [31:0] CHAIN0_EN   = 32'h01;
localparam logic [31:0] CHAIN1_EN   = 32'h02;
localparam logic [31:0] DPD0_EN     = 32'h04;
localparam logic [31:0] DPD1_EN     = 32'h08;
localparam logic [31:0] TRAIN_CHAIN = 32'h10;
localparam logic [31:0] SELECT      = 32'h20;

// STATUS fields
localparam logic [31:0] STATUS_CAPTURE     = 32'h0000_0003;
localparam logic [31:0] STATUS_TRAINING    = 32'h0000_0004;
localparam logic [31:0] STATUS_AUTO        = 32'h0000_0008;
localparam logic [31:0] STATUS_LOCKED      = 32'h0000_0010;
localparam logic [31:0] STATUS_SLIP_SEEN   = 32'h0000_0020;
localparam logic [31:0] STATUS_DRIFT_SEEN  = 32'h0000_0040;
localparam logic [31:0] STATUS_BUFFERS     = 32'h0000_0F00;
localparam logic [31:0] STATUS_FILL0       = 32'h0000_1000;
localparam logic [31:0] STATUS_FILL1       = 32'h0000_2000;
localparam logic [31:0] STATUS_AUTO_ERRORS = 32'h00FF_0000;

// Stimulus sources
localparam int SOURCE_IDLE  = 0;
localparam int SOURCE_FILE  = 1;
localparam int SOURCE_TONE  = 2;
localparam int SOURCE_RUNS  = 3;
localparam int SOURCE_CYCLE = 4;
localparam int SOURCE_WORK  = 5;

// Output expectations
localparam int EXPECT_NONE  = 0;
localparam int EXPECT_ZERO  = 1;
localparam int EXPECT_MODEL = 2;
localparam int EXPECT_FILE  = 3;

// Tag states
localparam int TAG_FREE    = 0;
localparam int TAG_QUEUED  = 1;
localparam int TAG_SENT    = 2;
localparam int TAG_REPLIED = 3;

// Feedback models
localparam int PA_ROTATE   = 0;
localparam int PA_COMPRESS = 1;

// Reset pins
localparam int PIN_CORE_RESET     = 0;
localparam int PIN_FEEDBACK_RESET = 1;

// ==============================================================================
//  Testbench state
// ==============================================================================
string  test_name;
int     seed;
int     errors;
int     checks;

// Values for the top level to drive onto the input ports. Writes through the
// virtual interface do not wake every process behind the ports in all
// simulators, so only the top level writes them.
logic [1:0]        drive_tx_valid;
logic [1:0]        drive_tx_first;
logic [1:0] [13:0] drive_tx_i;
logic [1:0] [13:0] drive_tx_q;
logic              drive_cfg_valid;
logic [63:0]       drive_cfg_data;
logic              drive_sts_ready;
bit                pin_pending;
int                pin_name;
logic              pin_value;
bit                pin_on_rise;
real               pin_delay_ns;

// Clocks
real    clk_half_ns;
real    fb_period_ns;
real    fb_offset_ns;
bit     fb_align;

// Cycle and slot tracking
longint cycle = 0;
int     slot_count;
bit     strobe_before;
bit     phase_zero;
int     strobes_seen;
longint last_strobe_cycle;
longint first_valid_cycle;
int     reset_cycles;

// Sample sources, one per chain
int          source_mode   [2];
bit          source_on     [2];
bit          tx_junk;
int          file_base     [2];
int          file_length;
int          cycle_i       [4];
int          cycle_q       [4];
int          run_left      [2];
int          run_i         [2];
int          run_q         [2];
int          symbol_left   [2];
logic [31:0] input_history [2][HISTORY];

// DAC outputs and their expectations
int          expect_mode    [2];
bit          expect_valid   [2][HISTORY];
logic [27:0] expect_value   [2][HISTORY];
logic [27:0] dac_history    [2][HISTORY];
int          latest_dac     [2];
logic [27:0] last_dac       [2];
longint      last_pulse     [2];
bit          measure_gap    [2];
int          longest_gap;
int          gap_count;
int          dac_compared   [2];
bit          dac_watch      [2];

// Feedback model
bit          pa_enable;
int          pa_mode;
int          pa_chain;
int          pa_delay;

// Packet stream
logic [63:0] config_queue [$];
bit          config_taken;
bit          config_hold;
int          config_gap_percent;
bit          packet_junk;
int          next_tag;
int          next_sequence;
int          last_immediate;
int          tag_state       [256];
bit          tag_voided      [256];
bit          tag_lost        [256];
logic [63:0] tag_packet      [256];
int          tag_sequence    [256];
longint      tag_transfer    [256];
int          tag_transfer_slot [256];
longint      tag_visible     [256];
logic [31:0] tag_header      [256];
logic [31:0] tag_data        [256][2];
logic [3:0]  tag_expect      [256];
bit          tag_check_data  [256];
logic [31:0] tag_expect_data [256];
int          tag_note        [256];
int          packets_sent;

// Status stream
int          sts_ready_percent;
int          sts_budget;
bit          sts_holding;
logic [32:0] sts_held;
bit          expect_notice;
int          notices;
int          words_left;
int          word_index;
int          reply_tag;
bit          reply_bad;
bit          header_marked;

// Register, LUT and capture images
logic [31:0] register_shadow  [256];
logic [31:0] lut_image        [2][2][256];
logic [31:0] lut_readback     [2][2][256];
logic [63:0] capture_readback [PAIRS];
bit          capture_read_ok  [PAIRS];

// Chain model
bit          model_running  [2];
int          window_index   [2];
bit          window_zero    [2];
int          suffix_prev_i  [2][16];
int          suffix_prev_q  [2][16];
int          suffix_cur_i   [2][16];
int          suffix_cur_q   [2][16];
bit          prev_mask      [2][16];
bit          cur_mask       [2][16];
int          history_i      [2][4];
int          history_q      [2][4];
int          history_bin    [2][4];

// Adaptation model
logic [63:0] train_words   [PAIRS];
logic [31:0] gain_versions [4][$];
logic [31:0] train_image   [2][256];
int          train_updates;
int          train_forwarded;
int          train_saturated;
int          trace_lut     [1100];
int          trace_address [1100];
logic [31:0] trace_word    [1100];

// Model cases from tests/cases
logic [39:0] case_config   [22];
logic [31:0] case_lut      [1024];
logic [63:0] case_input    [1024];
logic [63:0] case_expected [1024];
logic [127:0] case_reference [1024];
logic [39:0] adapt_config  [3];
logic [63:0] adapt_capture [PAIRS];
logic [31:0] adapt_initial [512];
logic [31:0] adapt_final   [512];

// Capture analysis results
int          align_result;
int          align_ref_base;
int          tone_inverse;

// ==============================================================================
//  Reporting
// ==============================================================================
function void fail(string message);
    errors++;
    $display("BENCH FAIL %s at %0t: %s", test_name, $realtime, message);
    if (errors >= ERROR_LIMIT) begin
        $display("BENCH FAIL %s: stopped after %0d failed checks", test_name, errors);
        $error("testbench run %s failed", test_name);
        $finish;
    end
endfunction

function void check(bit condition, string message);
    checks++;
    if (!condition)
        fail(message);
endfunction

function void check_value(string what, logic [63:0] expected, logic [63:0] got);
    checks++;
    if (got !== expected)
        fail($sformatf("%s: expected %h, got %h", what, expected, got));
endfunction

function string status_name(logic [3:0] status);
    case (status)
        ST_OK:        return "OK";
        ST_BUSY:      return "BUSY";
        ST_ERROR:     return "ERROR";
        ST_ABORTED:   return "ABORTED";
        ST_SLIP:      return "SLIP";
        ST_DRIFT:     return "DRIFT";
        ST_FIFO_FULL: return "FIFO_FULL";
        ST_FLAGGED:   return "FLAGGED";
        ST_FB_RESET:  return "FB_RESET";
        default:      return $sformatf("status %0d", status);
    endcase
endfunction

function string describe(logic [63:0] packet);
    case (packet[55:52])
        CLASS_REG_WRITE:    return $sformatf("REG_WRITE 0x%02h", packet[47:40]);
        CLASS_REG_READ:     return $sformatf("REG_READ 0x%02h", packet[47:40]);
        CLASS_LUT_WRITE:    return $sformatf("LUT_WRITE chain %0d tap %0d bin %0d", packet[44], packet[41:40], packet[38:32]);
        CLASS_LUT_READ:     return $sformatf("LUT_READ chain %0d tap %0d bin %0d", packet[44], packet[41:40], packet[38:32]);
        CLASS_CAPTURE_READ: return $sformatf("CAPTURE_READ buffer %0d entry %0d", packet[44], packet[39:32]);
        CLASS_COMMAND:
            case (packet[51:48])
                OP_FILL:    return $sformatf("FILL chain %0d", packet[44]);
                OP_CAPTURE: return "CAPTURE";
                OP_TRAIN:   return "TRAIN";
                OP_AUTO:    return "AUTO";
                OP_ABORT:   return "ABORT";
                default:    return $sformatf("COMMAND opcode %0d", packet[51:48]);
            endcase
        default:            return $sformatf("class %0d", packet[55:52]);
    endcase
endfunction

// ==============================================================================
//  Fixed-point arithmetic
// ==============================================================================
function longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high)
        return high;
    if (value < low)
        return low;
    return value;
endfunction

function int signed_field(logic [63:0] value, int bits);
    longint field;
    field = longint'(value & ((64'd1 << bits) - 1));
    if (field >= (longint'(1) <<< (bits - 1)))
        field -= longint'(1) <<< bits;
    return int'(field);
endfunction

function logic [31:0] pack_gain(longint gain_i, longint gain_q);
    return {gain_i[15:0], gain_q[15:0]};
endfunction

function int lut_address(int tap, int bin);
    return ((tap / 2) << 7) | bin;
endfunction

// ==============================================================================
//  Chain model: window, envelope, actuator
// ==============================================================================
function int cordic_magnitude(int x_i, int x_q);
    int x;
    int y;
    int next_x;
    x = x_i < 0 ? -x_i : x_i;
    y = x_q;
    for (int step = 0; step < 8; step++) begin
        if (y >= 0) begin
            next_x = x + (y >>> step);
            y      = y - (x >>> step);
        end else begin
            next_x = x - (y >>> step);
            y      = y + (x >>> step);
        end
        x = next_x;
    end
    return x;
endfunction

function int envelope_bin(int x_i, int x_q, int scale, int shift);
    longint product;
    product = longint'(cordic_magnitude(x_i, x_q)) * scale;
    product = product >>> shift;
    return product > 127 ? 127 : int'(product);
endfunction

function int model_scale();
    return int'(register_shadow[REG_ENVELOPE][7:0]);
endfunction

function int model_shift();
    return int'(register_shadow[REG_ENVELOPE][11:8]);
endfunction

function void model_restart(int chain);
    window_index[chain] = 511;
    window_zero[chain]  = 1'b1;
    for (int entry = 0; entry < 16; entry++) begin
        suffix_prev_i[chain][entry] = 0;
        suffix_prev_q[chain][entry] = 0;
        suffix_cur_i[chain][entry]  = 0;
        suffix_cur_q[chain][entry]  = 0;
        prev_mask[chain][entry]     = 1'b0;
        cur_mask[chain][entry]      = 1'b0;
    end
    for (int tap = 0; tap < 4; tap++) begin
        history_i[chain][tap]   = 0;
        history_q[chain][tap]   = 0;
        history_bin[chain][tap] = 0;
    end
endfunction

function void window_step(int chain, bit valid, bit first, int x_i, int x_q,
                                    output int out_i, output int out_q);
    int  width;
    int  ncp;
    int  index;
    int  ramp;
    int  prev_i;
    int  prev_q;
    bit  start;
    width = int'(register_shadow[REG_WINDOW][4:0]);
    if (width > 16)
        width = 16;
    ncp = int'(register_shadow[REG_WINDOW][15:8]);

    start = (valid && first) || (!valid && !window_zero[chain]);
    if (start) begin
        for (int entry = 0; entry < 16; entry++) begin
            suffix_prev_i[chain][entry] = suffix_cur_i[chain][entry];
            suffix_prev_q[chain][entry] = suffix_cur_q[chain][entry];
            prev_mask[chain][entry]     = cur_mask[chain][entry];
            cur_mask[chain][entry]      = 1'b0;
        end
        window_index[chain] = 0;
        window_zero[chain]  = !valid;
    end else begin
        if (window_index[chain] < 511)
            window_index[chain]++;
        if (valid)
            window_zero[chain] = 1'b0;
    end

    if (!valid) begin
        x_i = 0;
        x_q = 0;
    end

    index = window_index[chain];
    if (index < width) begin
        prev_i = prev_mask[chain][index] ? suffix_prev_i[chain][index] : 0;
        prev_q = prev_mask[chain][index] ? suffix_prev_q[chain][index] : 0;
        ramp   = int'(register_shadow[REG_RAMP0 + index][12:0]);
        out_i  = int'(saturate(prev_i + ((ramp * (x_i - prev_i) + 2048) >>> 12), 14));
        out_q  = int'(saturate(prev_q + ((ramp * (x_q - prev_q) + 2048) >>> 12), 14));
    end else begin
        out_i = x_i;
        out_q = x_q;
    end

    if (index >= ncp && index < ncp + width) begin
        suffix_cur_i[chain][index - ncp] = x_i;
        suffix_cur_q[chain][index - ncp] = x_q;
        cur_mask[chain][index - ncp]     = 1'b1;
    end
endfunction

function logic [27:0] actuator_step(int chain, int x_i, int x_q, int bin);
    longint      acc_i;
    longint      acc_q;
    logic [31:0] word;
    int          gain_i;
    int          gain_q;
    for (int tap = 3; tap > 0; tap--) begin
        history_i[chain][tap]   = history_i[chain][tap - 1];
        history_q[chain][tap]   = history_q[chain][tap - 1];
        history_bin[chain][tap] = history_bin[chain][tap - 1];
    end
    history_i[chain][0]   = x_i;
    history_q[chain][0]   = x_q;
    history_bin[chain][0] = bin;

    if (!register_shadow[REG_CONTROL][2 + chain])
        return {x_i[13:0], x_q[13:0]};

    acc_i = 0;
    acc_q = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
        word   = lut_image[chain][tap % 2][lut_address(tap, history_bin[chain][tap])];
        gain_i = signed_field(word[31:16], 16);
        gain_q = signed_field(word[15:0], 16);
        acc_i += longint'(gain_i) * history_i[chain][tap] - longint'(gain_q) * history_q[chain][tap];
        acc_q += longint'(gain_i) * history_q[chain][tap] + longint'(gain_q) * history_i[chain][tap];
    end
    acc_i = saturate((acc_i + 8192) >>> 14, 14);
    acc_q = saturate((acc_q + 8192) >>> 14, 14);
    return {acc_i[13:0], acc_q[13:0]};
endfunction

function logic [27:0] model_step(int chain, logic [31:0] sample);
    int window_i;
    int window_q;
    window_step(chain, sample[31], sample[30], signed_field(sample[29:16], 14),
                signed_field(sample[13:0], 14), window_i, window_q);
    return actuator_step(chain, window_i, window_q,
                         envelope_bin(window_i, window_q, model_scale(), model_shift()));
endfunction

// DPD output of a slot of the four-sample cycle with the given gain of each tap
function logic [27:0] cycle_output(int slot, logic [31:0] gains [4]);
    longint acc_i;
    longint acc_q;
    int     gain_i;
    int     gain_q;
    acc_i = 0;
    acc_q = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
        gain_i = signed_field(gains[tap][31:16], 16);
        gain_q = signed_field(gains[tap][15:0], 16);
        acc_i += longint'(gain_i) * cycle_i[(slot - tap) % 4] - longint'(gain_q) * cycle_q[(slot - tap) % 4];
        acc_q += longint'(gain_i) * cycle_q[(slot - tap) % 4] + longint'(gain_q) * cycle_i[(slot - tap) % 4];
    end
    acc_i = saturate((acc_i + 8192) >>> 14, 14);
    acc_q = saturate((acc_q + 8192) >>> 14, 14);
    return {acc_i[13:0], acc_q[13:0]};
endfunction

// ==============================================================================
//  Adaptation model
// ==============================================================================
// Applies the updates of one training to train_image in the specified order
function void train_model(logic [31:0] loop_gain, int mu);
    int          error_i [PAIRS];
    int          error_q [PAIRS];
    int          previous [2];
    int          gain_i;
    int          gain_q;
    int          fb_sample_i;
    int          fb_sample_q;
    int          tap;
    int          lut;
    int          address;
    int          regressor_i;
    int          regressor_q;
    longint      product_i;
    longint      product_q;
    longint      step_i;
    longint      step_q;
    longint      old_i;
    longint      old_q;
    logic [63:0] word;

    gain_i = signed_field(loop_gain[31:16], 16);
    gain_q = signed_field(loop_gain[15:0], 16);
    for (int pair = 0; pair < PAIRS; pair++) begin
        word        = train_words[pair];
        fb_sample_i = signed_field(word[23:12], 12);
        fb_sample_q = signed_field(word[11:0], 12);
        error_i[pair] = signed_field(word[51:38], 14)
                      - ((gain_i * fb_sample_i - gain_q * fb_sample_q + 2048) >>> 12);
        error_q[pair] = signed_field(word[37:24], 14)
                      - ((gain_i * fb_sample_q + gain_q * fb_sample_i + 2048) >>> 12);
    end

    train_updates   = 0;
    train_forwarded = 0;
    train_saturated = 0;
    previous[0]     = -1;
    previous[1]     = -1;
    for (int pass = 0; pass < 2; pass++) begin
        for (int pair = 0; pair < PAIRS; pair++) begin
            for (int parity = 0; parity < 2; parity++) begin
                tap = 2 * pass + parity;
                if (tap >= TAPS || pair < tap)
                    continue;
                word        = train_words[pair - tap];
                lut         = tap % 2;
                address     = lut_address(tap, int'(word[58:52]));
                regressor_i = signed_field(word[51:38], 14);
                regressor_q = signed_field(word[37:24], 14);
                product_i   = longint'(error_i[pair]) * regressor_i + longint'(error_q[pair]) * regressor_q;
                product_q   = longint'(error_q[pair]) * regressor_i - longint'(error_i[pair]) * regressor_q;
                step_i      = saturate(product_i >>> mu, 16);
                step_q      = saturate(product_q >>> mu, 16);
                if (step_i != (product_i >>> mu) || step_q != (product_q >>> mu))
                    train_saturated++;
                old_i = signed_field(train_image[lut][address][31:16], 16);
                old_q = signed_field(train_image[lut][address][15:0], 16);
                train_image[lut][address] = pack_gain(saturate(old_i + step_i, 16),
                                                      saturate(old_q + step_q, 16));
                if (address == previous[lut])
                    train_forwarded++;
                previous[lut] = address;
                trace_lut[train_updates]     = lut;
                trace_address[train_updates] = address;
                trace_word[train_updates]    = train_image[lut][address];
                train_updates++;
            end
        end
    end
endfunction

// The model's adaptation case must give the model's final image
function void train_self_test();
    int mismatches;
    for (int pair = 0; pair < PAIRS; pair++)
        train_words[pair] = adapt_capture[pair];
    for (int tap = 0; tap < 4; tap++)
        for (int bin = 0; bin < 128; bin++)
            train_image[tap % 2][lut_address(tap, bin)] = adapt_initial[128 * tap + bin];
    train_model(adapt_config[1][31:0], int'(adapt_config[0][4:0]));
    mismatches = 0;
    for (int tap = 0; tap < 4; tap++)
        for (int bin = 0; bin < 128; bin++)
            if (train_image[tap % 2][lut_address(tap, bin)] !== adapt_final[128 * tap + bin])
                mismatches++;
    check(mismatches == 0 && train_updates == 1018,
          $sformatf("adaptation model disagrees with the adapt case: %0d entries differ, %0d updates",
                    mismatches, train_updates));
    $display("adaptation self-test: %0d updates, %0d back-to-back, %0d saturated steps",
             train_updates, train_forwarded, train_saturated);
endfunction

// ==============================================================================
//  Stimulus
// ==============================================================================
function int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
endfunction

// Tone samples: I steps through every multiple of four once per period, so a
// sample and its feedback can be traced back to their slot
function int tone_i(int chain, int slot);
    int unsigned step;
    step = (TONE_STEP * slot + TONE_CHAIN * chain) % TONE_PERIOD;
    return 4 * int'(step) - 8190;
endfunction

function int tone_q(int chain, int slot);
    int value;
    value = int'(mix(slot * 2 + chain + 7) % 16001) - 8000;
    if (value > -16 && value < 16)
        value += 64;
    return value;
endfunction

function logic [31:0] sample_word(bit valid, bit first, int x_i, int x_q);
    return {valid, first, x_i[13:0], 2'b00, x_q[13:0]};
endfunction

function logic [31:0] source_sample(int chain, int slot);
    int x_i;
    int x_q;
    int index;
    if (!source_on[chain])
        return 32'h0;
    case (source_mode[chain])
        SOURCE_FILE: begin
            index = slot - file_base[chain];
            if (index < 0 || index >= file_length)
                return 32'h0;
            return chain == 0 ? case_input[index][31:0] : case_input[index][63:32];
        end
        SOURCE_TONE:
            return sample_word(1'b1, slot % 80 == 0, tone_i(chain, slot), tone_q(chain, slot));
        SOURCE_RUNS: begin
            if (run_left[chain] == 0) begin
                run_left[chain] = $urandom_range(1, 6);
                run_i[chain]    = $urandom_range(0, 16000) - 8000;
                run_q[chain]    = $urandom_range(0, 16000) - 8000;
                if ($urandom_range(0, 9) == 0)
                    run_i[chain] = -8192;
            end
            run_left[chain]--;
            x_i = ($urandom_range(0, 1) && run_i[chain] != -8192) ? -run_i[chain] : run_i[chain];
            return sample_word(1'b1, run_left[chain] == 0, x_i, run_q[chain]);
        end
        SOURCE_CYCLE:
            return sample_word(1'b1, 1'b0, cycle_i[slot % 4], cycle_q[slot % 4]);
        SOURCE_WORK: begin
            if (symbol_left[chain] == 0)
                symbol_left[chain] = 80;
            symbol_left[chain]--;
            x_i = $urandom_range(0, 12000) - 6000;
            x_q = $urandom_range(0, 12000) - 6000;
            return sample_word(1'b1, symbol_left[chain] == 79, x_i, x_q);
        end
        default:
            return 32'h0;
    endcase
endfunction

function void set_expectation(int chain, int slot, logic [31:0] sample);
    int          index;
    int          line;
    logic [27:0] model_value;
    index = slot % HISTORY;
    expect_valid[chain][index] = 1'b0;
    model_value = 28'h0;
    if (model_running[chain])
        model_value = model_step(chain, sample);
    case (expect_mode[chain])
        EXPECT_ZERO: begin
            expect_valid[chain][index] = 1'b1;
            expect_value[chain][index] = 28'h0;
        end
        EXPECT_MODEL: begin
            expect_valid[chain][index] = 1'b1;
            expect_value[chain][index] = model_value;
        end
        EXPECT_FILE: begin
            line = slot - file_base[chain];
            if (line >= 0 && line < file_length) begin
                expect_valid[chain][index] = 1'b1;
                expect_value[chain][index] = chain == 0 ? {case_expected[line][29:16], case_expected[line][13:0]}
                                                        : {case_expected[line][61:48], case_expected[line][45:32]};
            end
        end
        default: ;
    endcase
endfunction

// ==============================================================================
//  Feedback phase
// ==============================================================================
virtual task align_feedback(real offset_ns);
    fb_offset_ns = offset_ns;
    fb_align     = 1'b1;
    while (fb_align)
        @(negedge port.clk);
    repeat (12)
        @(negedge port.clk);
endtask

// ==============================================================================
//  Feedback model
// ==============================================================================
function logic [23:0] pa_output(int mode, logic [27:0] dac);
    int dac_i_value;
    int dac_q_value;
    int magnitude;
    int out_i;
    int out_q;
    dac_i_value = signed_field(dac[27:14], 14);
    dac_q_value = signed_field(dac[13:0], 14);
    if (mode == PA_ROTATE) begin
        out_i = ~(dac_q_value >>> 2);
        out_q = dac_i_value >>> 2;
    end else begin
        magnitude = ((dac_i_value < 0 ? -dac_i_value : dac_i_value)
                   + (dac_q_value < 0 ? -dac_q_value : dac_q_value)) >>> 6;
        out_i = int'(saturate(((dac_i_value * 7 - dac_q_value * 2) >>> 4) - ((dac_i_value * magnitude) >>> 11), 12));
        out_q = int'(saturate(((dac_q_value * 7 + dac_i_value * 2) >>> 4) - ((dac_q_value * magnitude) >>> 11), 12));
    end
    return {out_i[11:0], out_q[11:0]};
endfunction

// ==============================================================================
//  Port monitors and drivers
// ==============================================================================
function void watch_reset();
    if (port.rst_n !== 1'b1) begin
        reset_cycles++;
        slot_count        = 0;
        strobe_before     = 1'b0;
        strobes_seen      = 0;
        first_valid_cycle = -1;
        for (int chain = 0; chain < 2; chain++) begin
            latest_dac[chain] = -1;
            last_dac[chain]   = 28'h0;
            last_pulse[chain] = -1;
        end
        if ({port.cfg_ready, port.sts_valid, port.tx_strobe, port.dac_valid} !== 5'b0)
            fail($sformatf("outputs active in core reset: cfg_ready %b sts_valid %b tx_strobe %b dac_valid %b",
                           port.cfg_ready, port.sts_valid, port.tx_strobe, port.dac_valid));
        if ({port.dac_i, port.dac_q} !== 56'h0)
            fail($sformatf("dac outputs not zero in core reset: %h", {port.dac_i, port.dac_q}));
    end else begin
        reset_cycles = 0;
        if ($isunknown({port.tx_strobe, port.cfg_ready, port.sts_valid, port.dac_valid}))
            fail($sformatf("unknown control output: tx_strobe %b cfg_ready %b sts_valid %b dac_valid %b",
                           port.tx_strobe, port.cfg_ready, port.sts_valid, port.dac_valid));
    end
endfunction

function void watch_slot();
    phase_zero = strobe_before;
    if (strobe_before)
        slot_count++;
    if (port.rst_n === 1'b1) begin
        if (first_valid_cycle < 0 && strobes_seen == 0 && port.sts_valid === 1'b1)
            first_valid_cycle = cycle;
        if (port.tx_strobe === 1'b1) begin
            if (strobes_seen == 0) begin
                // slot_phase is 0 in the first cycle after release, so that cycle is
                // three before tx_strobe; a registered sts_valid can first show the
                // reset notice in that cycle or the next
                checks++;
                if (first_valid_cycle < 0 || cycle - first_valid_cycle < 2 || cycle - first_valid_cycle > 3)
                    fail($sformatf("sts_valid first rose %0d cycles before the first tx_strobe, expected 3 or 2",
                                   first_valid_cycle < 0 ? -1 : cycle - first_valid_cycle));
            end else if (cycle - last_strobe_cycle != 4) begin
                fail($sformatf("tx_strobe came %0d cycles after the previous one", cycle - last_strobe_cycle));
            end
            strobes_seen++;
            last_strobe_cycle = cycle;
        end
    end
    strobe_before = (port.tx_strobe === 1'b1) && (port.rst_n === 1'b1);
endfunction

function void watch_dac(int chain);
    logic [27:0] value;
    int          sample;
    int          index;
    longint      gap;
    if (port.rst_n !== 1'b1)
        return;
    value = {port.dac_i[chain], port.dac_q[chain]};
    if (port.dac_valid[chain] === 1'b1) begin
        if (!phase_zero) begin
            fail($sformatf("dac%0d_valid high outside the first cycle of a slot", chain));
        end else begin
            sample = slot_count - 1 - CHAIN_DELAY;
            if (sample < 0) begin
                if (value !== 28'h0)
                    fail($sformatf("dac%0d pulse before the first output carries %h", chain, value));
            end else begin
                index = sample % HISTORY;
                dac_history[chain][index] = value;
                latest_dac[chain] = sample;
                if (expect_valid[chain][index]) begin
                    dac_compared[chain]++;
                    check_value($sformatf("dac%0d of slot %0d (i, q)", chain, sample), expect_value[chain][index], value);
                end
            end
        end
        if (last_pulse[chain] >= 0 && measure_gap[chain]) begin
            gap = cycle - last_pulse[chain];
            gap_count++;
            if (gap > longest_gap)
                longest_gap = int'(gap);
        end
        last_pulse[chain] = cycle;
    end else begin
        if (phase_zero && slot_count - 1 >= CHAIN_DELAY)
            fail($sformatf("dac%0d_valid missing after sampling edge %0d", chain, slot_count - 1));
        if (value !== last_dac[chain])
            fail($sformatf("dac%0d changed from %h to %h without dac%0d_valid", chain, last_dac[chain], value, chain));
    end
    last_dac[chain] = value;
endfunction

function void drive_samples();
    logic [31:0] sample;
    for (int chain = 0; chain < 2; chain++) begin
        if (port.rst_n === 1'b1 && port.tx_strobe === 1'b1) begin
            sample = source_sample(chain, slot_count);
            input_history[chain][slot_count % HISTORY] = sample;
            set_expectation(chain, slot_count, sample);
        end else if (tx_junk) begin
            sample = $urandom;
        end else begin
            continue;
        end
        drive_tx_valid[chain] = sample[31];
        drive_tx_first[chain] = sample[30];
        drive_tx_i[chain]     = sample[29:16];
        drive_tx_q[chain]     = sample[13:0];
    end
endfunction

// ==============================================================================
//  Status stream
// ==============================================================================
function int reply_length(logic [63:0] packet, logic [3:0] status);
    if (status != ST_OK)
        return 0;
    case (packet[55:52])
        CLASS_REG_READ, CLASS_LUT_READ: return 1;
        CLASS_CAPTURE_READ:             return 2;
        CLASS_COMMAND:                  return (packet[51:48] == OP_CAPTURE || packet[51:48] == OP_TRAIN) ? 1 : 0;
        default:                        return 0;
    endcase
endfunction

function bit deferred(logic [63:0] packet, logic [3:0] status);
    if (status == ST_BUSY || status == ST_ERROR)
        return 1'b0;
    return packet[55:52] == CLASS_COMMAND
        && (packet[51:48] == OP_FILL || packet[51:48] == OP_CAPTURE || packet[51:48] == OP_TRAIN);
endfunction

function void take_header(logic [31:0] word, bit last);
    int          tag;
    logic [3:0]  status;
    logic [63:0] packet;
    int          length;
    tag    = int'(word[31:24]);
    status = word[19:16];
    if (expect_notice) begin
        checks++;
        if (word !== NOTICE_WORD || last !== 1'b1)
            fail($sformatf("first status word after reset is %h (last %b), not the reset notice", word, last));
        expect_notice = 1'b0;
        notices++;
        words_left = 0;
        return;
    end
    if (tag_lost[tag] && tag_state[tag] == TAG_SENT) begin
        tag_lost[tag]  = 1'b0;
        tag_state[tag] = TAG_FREE;
        words_left     = int'(word[15:8]);
        reply_bad      = 1'b1;
        return;
    end
    if (tag_state[tag] != TAG_SENT) begin
        fail($sformatf("reply header %h has a tag with no packet in flight", word));
        words_left = int'(word[15:8]);
        reply_bad  = 1'b1;
        return;
    end
    packet = tag_packet[tag];
    length = reply_length(packet, status);
    checks++;
    if (word[23:20] !== packet[55:52] || word[15:8] !== length[7:0] || word[7:0] !== 8'h0 || last !== (length == 0))
        fail($sformatf("reply header %h (last %b) to %s: expected class %0d, length %0d", word, last,
                       describe(packet), packet[55:52], length));
    if (!deferred(packet, status)) begin
        if (tag_sequence[tag] < last_immediate)
            fail($sformatf("reply to %s (packet %0d) came after the reply to packet %0d", describe(packet),
                           tag_sequence[tag], last_immediate));
        last_immediate = tag_sequence[tag];
    end
    tag_header[tag] = word;
    tag_data[tag][0] = 32'h0;
    tag_data[tag][1] = 32'h0;
    reply_tag  = tag;
    reply_bad  = 1'b0;
    words_left = int'(word[15:8]);
    word_index = 0;
    if (words_left == 0)
        tag_state[tag] = TAG_REPLIED;
endfunction

function void take_word(logic [31:0] word, bit last);
    if ($isunknown({last, word})) begin
        fail($sformatf("status word %h with last %b is unknown (%0d words left of the reply to %s)", word, last,
                       words_left, words_left > 0 ? describe(tag_packet[reply_tag]) : "no packet"));
        return;
    end
    if (words_left == 0) begin
        take_header(word, last);
        return;
    end
    words_left--;
    if (reply_bad)
        return;
    checks++;
    if (last !== (words_left == 0))
        fail($sformatf("sts_last %b on data word %0d of the reply to %s", last, word_index, describe(tag_packet[reply_tag])));
    if (word_index < 2)
        tag_data[reply_tag][word_index] = word;
    word_index++;
    if (words_left == 0)
        tag_state[reply_tag] = TAG_REPLIED;
endfunction

function void watch_status();
    if (port.rst_n !== 1'b1) begin
        sts_holding = 1'b0;
        drive_sts_ready   = $urandom_range(0, 1);
        return;
    end
    if (sts_holding && {port.sts_valid, port.sts_last, port.sts_data} !== {1'b1, sts_held})
        fail($sformatf("status word %h (last %b) changed to valid %b word %h before it was taken",
                       sts_held[31:0], sts_held[32], port.sts_valid, port.sts_data));
    if (port.sts_valid === 1'b1 && words_left == 0 && !header_marked) begin
        tag_visible[port.sts_data[31:24]] = cycle;
        header_marked = 1'b1;
    end
    drive_sts_ready = sts_budget != 0 && ($urandom_range(0, 99) < sts_ready_percent);
    if (port.sts_valid === 1'b1 && drive_sts_ready) begin
        if (sts_budget > 0)
            sts_budget--;
        take_word(port.sts_data, port.sts_last);
        header_marked = 1'b0;
        sts_holding   = 1'b0;
    end else begin
        sts_holding = port.sts_valid === 1'b1;
        sts_held    = {port.sts_last, port.sts_data};
    end
endfunction

// ==============================================================================
//  Configuration stream
// ==============================================================================
function void drive_config();
    int tag;
    if (config_taken) begin
        config_taken = 1'b0;
        drive_cfg_valid    = 1'b0;
    end
    if (!drive_cfg_valid && !config_hold && config_queue.size() > 0 && $urandom_range(0, 99) >= config_gap_percent) begin
        drive_cfg_valid = 1'b1;
        drive_cfg_data  = config_queue[0];
    end
    if (!drive_cfg_valid)
        drive_cfg_data = {$urandom, $urandom};
    if (drive_cfg_valid && port.cfg_ready === 1'b1 && port.rst_n === 1'b1) begin
        tag = int'(config_queue[0][63:56]);
        if (tag_state[tag] != TAG_QUEUED)
            fail($sformatf("packet with tag %0d sent twice", tag));
        tag_state[tag]    = TAG_SENT;
        tag_sequence[tag] = next_sequence++;
        tag_transfer[tag] = cycle + 1;
        tag_transfer_slot[tag] = slot_count + (port.tx_strobe === 1'b1 ? 1 : 0);
        void'(config_queue.pop_front());
        config_taken = 1'b1;
        packets_sent++;
    end
endfunction

// ==============================================================================
//  Packets
// ==============================================================================
function logic [63:0] used_bits(logic [63:0] packet);
    case (packet[55:52])
        CLASS_REG_WRITE:    return 64'hFFF0_FF00_FFFF_FFFF;
        CLASS_REG_READ:     return 64'hFFF0_FF00_0000_0000;
        CLASS_LUT_WRITE:    return 64'hFFF0_137F_FFFF_FFFF;
        CLASS_LUT_READ:     return 64'hFFF0_137F_0000_0000;
        CLASS_CAPTURE_READ: return 64'hFFF0_10FF_0000_0000;
        CLASS_COMMAND:      return packet[51:48] == OP_FILL ? 64'hFFFF_1000_0000_0000 : 64'hFFFF_0000_0000_0000;
        default:            return 64'hFFF0_0000_0000_0000;
    endcase
endfunction

function logic [63:0] reg_write_packet(logic [7:0] address, logic [31:0] data);
    return {8'h00, CLASS_REG_WRITE, 4'h0, address, 8'h00, data};
endfunction

function logic [63:0] reg_read_packet(logic [7:0] address);
    return {8'h00, CLASS_REG_READ, 4'h0, address, 8'h00, 32'h0};
endfunction

function logic [63:0] lut_write_packet(int chain, int tap, int bin, logic [31:0] data);
    logic [7:0] high;
    logic [7:0] low;
    high = {3'b000, chain[0], 2'b00, tap[1:0]};
    low  = {1'b0, bin[6:0]};
    return {8'h00, CLASS_LUT_WRITE, 4'h0, high, low, data};
endfunction

function logic [63:0] lut_read_packet(int chain, int tap, int bin);
    logic [7:0] high;
    logic [7:0] low;
    high = {3'b000, chain[0], 2'b00, tap[1:0]};
    low  = {1'b0, bin[6:0]};
    return {8'h00, CLASS_LUT_READ, 4'h0, high, low, 32'h0};
endfunction

function logic [63:0] capture_read_packet(int buffer, int entry);
    logic [7:0] high;
    high = {3'b000, buffer[0], 4'h0};
    return {8'h00, CLASS_CAPTURE_READ, 4'h0, high, entry[7:0], 32'h0};
endfunction

function logic [63:0] command_packet(logic [3:0] opcode, int chain);
    logic [7:0] high;
    high = {3'b000, chain[0], 4'h0};
    return {8'h00, CLASS_COMMAND, opcode, high, 8'h00, 32'h0};
endfunction

// Queues a packet with the reply expected for it and returns its tag
virtual task post(input logic [63:0] packet, input logic [3:0] status, input bit check_data,
                    input logic [31:0] data, output int tag);
    int tries;
    tries = 0;
    while (tag_state[next_tag] != TAG_FREE) begin
        next_tag = next_tag == 255 ? 1 : next_tag + 1;
        tries++;
        if (tries % 255 == 0)
            @(negedge port.clk);
    end
    tag      = next_tag;
    next_tag = next_tag == 255 ? 1 : next_tag + 1;
    if (packet_junk)
        packet = packet | ({$urandom, $urandom} & ~used_bits(packet));
    packet[63:56]        = tag[7:0];
    tag_state[tag]       = TAG_QUEUED;
    tag_voided[tag]      = 1'b0;
    tag_packet[tag]      = packet;
    tag_expect[tag]      = status;
    tag_check_data[tag]  = check_data;
    tag_expect_data[tag] = data;
    tag_note[tag]        = -1;
    tag_visible[tag]     = -1;
    config_queue.push_back(packet);
endtask

// Waits for the reply to a tag and checks its status and data
virtual task finish(input int tag, output logic [31:0] header, output bit voided);
    int waited;
    waited = 0;
    while (tag_state[tag] == TAG_QUEUED || tag_state[tag] == TAG_SENT) begin
        @(negedge port.clk);
        waited++;
        if (waited > REPLY_WAIT) begin
            fail($sformatf("no reply to %s after %0d cycles", describe(tag_packet[tag]), waited));
            tag_lost[tag] = 1'b1;
            header = 32'h0;
            voided = 1'b1;
            return;
        end
    end
    voided = tag_voided[tag];
    header = tag_header[tag];
    tag_state[tag] = TAG_FREE;
    if (voided)
        return;
    checks++;
    if (header[19:16] !== tag_expect[tag]) begin
        fail($sformatf("%s replied %s, expected %s", describe(tag_packet[tag]), status_name(header[19:16]),
                       status_name(tag_expect[tag])));
        return;
    end
    if (tag_check_data[tag] && header[19:16] == ST_OK)
        check_value(describe(tag_packet[tag]), tag_expect_data[tag], tag_data[tag][0]);
endtask

virtual task request(input logic [63:0] packet, input logic [3:0] status, output logic [31:0] data0,
                       output logic [31:0] data1);
    int          tag;
    logic [31:0] header;
    bit          voided;
    post(packet, status, 1'b0, 32'h0, tag);
    finish(tag, header, voided);
    if (voided && !tag_lost[tag])
        fail($sformatf("reply to %s was voided by a reset", describe(packet)));
    data0 = tag_data[tag][0];
    data1 = tag_data[tag][1];
endtask

// ==============================================================================
//  Register, LUT and command helpers
// ==============================================================================
function int register_kind(logic [7:0] address);
    if (address == REG_ID || address == REG_STATUS || address == REG_TRAIN_CYCLES)
        return 2;
    if ((address >= REG_CONTROL && address <= REG_LOOP_GAIN1) || (address >= 8'h10 && address <= 8'h1F))
        return 1;
    return 0;
endfunction

function logic [31:0] register_mask(logic [7:0] address);
    case (address)
        REG_CONTROL:                    return 32'h0000_003F;
        REG_WINDOW:                     return 32'h0000_FF1F;
        REG_ENVELOPE:                   return 32'h0000_0FFF;
        REG_DELAY:                      return 32'h0000_FFFF;
        REG_ADAPT:                      return 32'h0000_001F;
        REG_LOOP_GAIN0, REG_LOOP_GAIN1: return 32'hFFFF_FFFF;
        default:                        return address >= 8'h10 && address <= 8'h1F ? 32'h0000_1FFF : 32'h0;
    endcase
endfunction

function void control_changed(logic [31:0] old_value, logic [31:0] new_value);
    for (int chain = 0; chain < 2; chain++) begin
        if (new_value[chain] && !old_value[chain]) begin
            model_restart(chain);
            model_running[chain] = 1'b1;
        end
        if (!new_value[chain])
            model_running[chain] = 1'b0;
    end
endfunction

function void shadow_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] old_value;
    old_value = register_shadow[address];
    register_shadow[address] = data & register_mask(address);
    if (address == REG_CONTROL)
        control_changed(old_value, register_shadow[address]);
endfunction

function void shadow_reset();
    for (int address = 0; address < 256; address++)
        register_shadow[address] = 32'h0;
    register_shadow[REG_ID]         = ID_VALUE;
    register_shadow[REG_LOOP_GAIN0] = UNITY_GAIN;
    register_shadow[REG_LOOP_GAIN1] = UNITY_GAIN;
    for (int chain = 0; chain < 2; chain++)
        model_running[chain] = 1'b0;
endfunction

virtual task reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] data0;
    logic [31:0] data1;
    request(reg_write_packet(address, data), ST_OK, data0, data1);
    shadow_write(address, data);
endtask

virtual task reg_read(input logic [7:0] address, output logic [31:0] value);
    logic [31:0] data1;
    request(reg_read_packet(address), ST_OK, value, data1);
endtask

virtual task reg_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    check_value($sformatf("register 0x%02h", address), expected, value);
endtask

virtual task read_status(output logic [31:0] value);
    reg_read(REG_STATUS, value);
endtask

virtual task expect_status_field(input string what, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    read_status(value);
    check_value($sformatf("STATUS %s (STATUS = %h)", what, value), expected, value & mask);
endtask

// Polls STATUS until the masked value matches, for at most the given cycles
virtual task wait_status(input string what, input logic [31:0] mask, input logic [31:0] expected, input int limit);
    logic [31:0] value;
    longint      start;
    start = cycle;
    forever begin
        read_status(value);
        if ((value & mask) == expected)
            return;
        if (cycle - start > limit) begin
            fail($sformatf("STATUS %s not reached in %0d cycles (STATUS = %h)", what, limit, value));
            return;
        end
        repeat (8)
            @(negedge port.clk);
    end
endtask

virtual task lut_write(input int chain, input int tap, input int bin, input logic [31:0] data,
                         input logic [3:0] status);
    logic [31:0] data0;
    logic [31:0] data1;
    request(lut_write_packet(chain, tap, bin, data), status, data0, data1);
    if (status == ST_OK)
        lut_image[chain][tap % 2][lut_address(tap, bin)] = data;
endtask

virtual task lut_expect(input int chain, input int tap, input int bin, input logic [3:0] status);
    int          tag;
    logic [31:0] header;
    bit          voided;
    post(lut_read_packet(chain, tap, bin), status, status == ST_OK,
         lut_image[chain][tap % 2][lut_address(tap, bin)], tag);
    finish(tag, header, voided);
endtask

virtual task command(input logic [3:0] opcode, input int chain, input logic [3:0] status,
                       output logic [31:0] data0);
    logic [31:0] data1;
    request(command_packet(opcode, chain), status, data0, data1);
endtask

function void identity_image(int chain);
    for (int address = 0; address < 256; address++) begin
        lut_image[chain][0][address] = address < 128 ? UNITY_GAIN : 32'h0;
        lut_image[chain][1][address] = 32'h0;
    end
endfunction

virtual task fill(input int chain);
    logic [31:0] data0;
    command(OP_FILL, chain, ST_OK, data0);
    identity_image(chain);
endtask

// Writes a whole LUT image of one chain, many packets in flight
virtual task write_lut_image(input int chain);
    int          tags [$];
    int          tag;
    logic [31:0] header;
    bit          voided;
    for (int tap = 0; tap < 4; tap++)
        for (int bin = 0; bin < 128; bin++) begin
            post(lut_write_packet(chain, tap, bin, lut_image[chain][tap % 2][lut_address(tap, bin)]),
                 ST_OK, 1'b0, 32'h0, tag);
            tags.push_back(tag);
            if (tags.size() >= 48)
                finish(tags.pop_front(), header, voided);
        end
    while (tags.size() > 0)
        finish(tags.pop_front(), header, voided);
endtask

// Reads back every entry of one chain and compares with the image
virtual task check_lut_image(input int chain, input string what);
    int          tags [$];
    int          tag;
    logic [31:0] header;
    bit          voided;
    int          errors_before;
    errors_before = errors;
    for (int tap = 0; tap < 4; tap++)
        for (int bin = 0; bin < 128; bin++) begin
            post(lut_read_packet(chain, tap, bin), ST_OK, 1'b1,
                 lut_image[chain][tap % 2][lut_address(tap, bin)], tag);
            tags.push_back(tag);
            if (tags.size() >= 48)
                finish(tags.pop_front(), header, voided);
        end
    while (tags.size() > 0)
        finish(tags.pop_front(), header, voided);
    if (errors != errors_before)
        fail($sformatf("chain %0d LUT differs from %s", chain, what));
endtask

// Reads capture entries first to last into capture_readback
virtual task finish_capture_read(input int tag);
    logic [31:0] header;
    bit          voided;
    finish(tag, header, voided);
    if (!voided && header[19:16] == ST_OK) begin
        capture_readback[tag_note[tag]] = {tag_data[tag][1], tag_data[tag][0]};
        capture_read_ok[tag_note[tag]]  = 1'b1;
    end
endtask

virtual task read_capture(input int buffer, input int first, input int last);
    int tags [$];
    int tag;
    for (int entry = first; entry <= last; entry++) begin
        capture_read_ok[entry] = 1'b0;
        post(capture_read_packet(buffer, entry), ST_OK, 1'b0, 32'h0, tag);
        tag_note[tag] = entry;
        tags.push_back(tag);
        if (tags.size() >= 32)
            finish_capture_read(tags.pop_front());
    end
    while (tags.size() > 0)
        finish_capture_read(tags.pop_front());
endtask

// ==============================================================================
//  Waiting and reset
// ==============================================================================
virtual task wait_cycles(input int count);
    repeat (count)
        @(negedge port.clk);
endtask

virtual task wait_slots(input int count);
    int target;
    target = slot_count + count;
    while (slot_count < target)
        @(negedge port.clk);
endtask

virtual task wait_notice();
    int waited;
    waited = 0;
    while (expect_notice) begin
        @(negedge port.clk);
        waited++;
        if (waited > 200) begin
            fail("no reset notice within 200 cycles of release");
            return;
        end
    end
endtask

// Clears what the core reset voids on the bench side: replies in flight, the
// partial reply and the register file
function void reset_bench_side();
    for (int tag = 0; tag < 256; tag++)
        if (tag_state[tag] == TAG_SENT) begin
            tag_state[tag]  = tag_lost[tag] ? TAG_FREE : TAG_REPLIED;
            tag_voided[tag] = 1'b1;
            tag_lost[tag]   = 1'b0;
        end
    words_left     = 0;
    reply_bad      = 1'b0;
    header_marked  = 1'b0;
    expect_notice  = 1'b1;
    last_immediate = 0;
    shadow_reset();
endfunction

// rst_n falls between a rising and a falling clk edge, so a word the bench has
// decided to take at the next rising edge is never counted
// The top level applies the change delay_ns after the next clk edge of the
// given kind. The request is made half a cycle ahead of that edge, and the
// task returns once the pin has changed.
virtual task set_pin(input int name, input logic value, input bit on_rise, input real delay_ns);
    if (on_rise)
        @(negedge port.clk);
    else
        @(posedge port.clk);
    pin_name     = name;
    pin_value    = value;
    pin_on_rise  = on_rise;
    pin_delay_ns = delay_ns;
    pin_pending  = 1'b1;
    if (on_rise)
        @(posedge port.clk);
    else
        @(negedge port.clk);

    // Wait on the pin rather than a delay, which the class scope may round
    if (name == PIN_CORE_RESET && port.rst_n !== value)
        @(port.rst_n);
    if (name == PIN_FEEDBACK_RESET && port.fb_rst_n !== value)
        @(port.fb_rst_n);
endtask

virtual task assert_core_reset();
    set_pin(PIN_CORE_RESET, 1'b0, 1'b1, clk_half_ns * 0.4);
    reset_bench_side();
endtask

virtual task release_core_reset();
    set_pin(PIN_CORE_RESET, 1'b1, 1'b0, clk_half_ns * 0.5);
endtask

virtual task core_reset(input int cycles_low);
    assert_core_reset();
    wait_cycles(cycles_low);
    release_core_reset();
    wait_notice();
endtask

virtual task bring_up();
    set_pin(PIN_FEEDBACK_RESET, 1'b0, 1'b1, clk_half_ns * 0.2);
    assert_core_reset();
    wait_cycles(6);
    set_pin(PIN_FEEDBACK_RESET, 1'b1, 1'b1, clk_half_ns * 0.2);
    wait_cycles(2);
    release_core_reset();
    wait_notice();
endtask

// ==============================================================================
//  Model cases
// ==============================================================================
virtual task load_case(input string name);
    string folder;
    folder = "tests/cases/";
    for (int line = 0; line < 22; line++)
        case_config[line] = {40{1'b1}};
    for (int line = 0; line < 1024; line++) begin
        case_input[line]     = {64{1'b1}};
        case_expected[line]  = {64{1'b1}};
        case_reference[line] = {128{1'b1}};
    end
    $readmemh({folder, name, "_config.hex"}, case_config);
    $readmemh({folder, name, "_input.hex"}, case_input);
    $readmemh({folder, name, "_expected.hex"}, case_expected);
    $readmemh({folder, name, "_reference.hex"}, case_reference);
    $readmemh({folder, "datapath_lut.hex"}, case_lut);
    file_length = (name == "datapath" || name == "delay") ? 1024 : 512;
    check(case_config[21][39:32] == REG_CONTROL && case_input[file_length - 1][47:46] == 2'b00
          && case_expected[file_length - 1][15:14] == 2'b00 && case_reference[file_length - 1][127:124] == 4'h0,
          $sformatf("case %s did not load from %s", name, folder));
    for (int chain = 0; chain < 2; chain++)
        for (int tap = 0; tap < 4; tap++)
            for (int bin = 0; bin < 128; bin++)
                lut_image[chain][tap % 2][lut_address(tap, bin)] = case_lut[512 * chain + 128 * tap + bin];
endtask

virtual task load_adapt_case();
    for (int line = 0; line < 3; line++)
        adapt_config[line] = {40{1'b1}};
    adapt_capture[PAIRS - 1] = {64{1'b1}};
    $readmemh("tests/cases/adapt_config.hex", adapt_config);
    $readmemh("tests/cases/adapt_capture.hex", adapt_capture);
    $readmemh("tests/cases/adapt_lut_initial.hex", adapt_initial);
    $readmemh("tests/cases/adapt_lut_final.hex", adapt_final);
    check(adapt_config[0][39:32] == REG_ADAPT && adapt_config[1][39:32] == REG_LOOP_GAIN0
          && adapt_capture[PAIRS - 1][63:60] == 4'h0, "adapt case did not load from tests/cases/");
endtask

// The chain model must reproduce the case's expected outputs before it judges
// the design anywhere else
virtual task model_self_test();
    logic [27:0] value;
    int          mismatches;
    logic [31:0] saved [256];
    bit          running [2];
    saved   = register_shadow;
    running = model_running;
    shadow_reset();
    for (int line = 0; line < 22; line++)
        shadow_write(case_config[line][39:32], case_config[line][31:0]);
    mismatches = 0;
    model_restart(0);
    model_restart(1);
    for (int line = 0; line < file_length; line++) begin
        value = model_step(0, case_input[line][31:0]);
        if (value !== {case_expected[line][29:16], case_expected[line][13:0]})
            mismatches++;
        value = model_step(1, case_input[line][63:32]);
        if (value !== {case_expected[line][61:48], case_expected[line][45:32]})
            mismatches++;
    end
    check(mismatches == 0, $sformatf("chain model disagrees with the case in %0d outputs", mismatches));
    register_shadow = saved;
    model_running   = running;
endtask

virtual task apply_case_config();
    for (int line = 0; line < 22; line++)
        reg_write(case_config[line][39:32], case_config[line][31:0]);
endtask

// Presents the case's input to both chains and compares every output slot
virtual task play_case(input string name);
    start_case();
    end_case(name);
endtask

virtual task start_case();
    int base;
    for (int chain = 0; chain < 2; chain++)
        dac_compared[chain] = 0;
    wait_slots(4);
    base = slot_count + 4;
    for (int chain = 0; chain < 2; chain++) begin
        file_base[chain]   = base;
        source_mode[chain] = SOURCE_FILE;
        source_on[chain]   = 1'b1;
        expect_mode[chain] = EXPECT_FILE;
    end
endtask

virtual task end_case(input string name);
    while (slot_count < file_base[0] + file_length + CHAIN_DELAY + 2)
        @(negedge port.clk);
    for (int chain = 0; chain < 2; chain++) begin
        expect_mode[chain] = EXPECT_NONE;
        source_on[chain]   = 1'b0;
        check(dac_compared[chain] == file_length,
              $sformatf("case %s: %0d of %0d chain %0d outputs compared", name, dac_compared[chain], file_length, chain));
    end
endtask

// ==============================================================================
//  Capture analysis
// ==============================================================================
function int wrap_tone(int value);
    value = value % TONE_PERIOD;
    return value < 0 ? value + TONE_PERIOD : value;
endfunction

// Slot of a tone sample with this value, at or before newest
function int find_slot(int chain, int x_i, int x_q, int newest);
    int residue;
    int slot;
    if ((x_i + 8190) % 4 != 0 || x_i + 8190 < 0)
        return -1;
    residue = wrap_tone(wrap_tone((x_i + 8190) / 4 - TONE_CHAIN * chain) * tone_inverse);
    slot    = newest - wrap_tone(newest - residue);
    for (int attempt = 0; attempt < 4 && slot >= 0; attempt++) begin
        if (input_history[chain][slot % HISTORY] == sample_word(1'b1, input_history[chain][slot % HISTORY][30], x_i, x_q))
            return slot;
        slot -= TONE_PERIOD;
    end
    return -1;
endfunction

// DAC sample whose feedback has this value, at or before newest
function int find_dac(int chain, logic [23:0] feedback, int newest);
    int residue;
    int slot;
    residue = wrap_tone(wrap_tone(signed_field(feedback[11:0], 12) + 2048 - TONE_CHAIN * chain) * tone_inverse);
    slot    = newest - wrap_tone(newest - residue);
    for (int attempt = 0; attempt < 4 && slot >= 0; attempt++) begin
        if (pa_output(PA_ROTATE, dac_history[chain][slot % HISTORY]) == feedback)
            return slot;
        slot -= TONE_PERIOD;
    end
    return -1;
endfunction

// Checks entries first to last of capture_readback against the tone, its
// references and its feedback, and leaves the alignment (reference slot less
// feedback slot) in align_result
function bit check_capture(string what, int chain, int first, int last);
    int          ref_slot;
    int          fb_slot;
    int          ref_base;
    int          fb_base;
    int          x_i;
    int          x_q;
    logic [63:0] word;
    bit          good;
    good     = 1'b1;
    ref_base = 0;
    fb_base  = 0;
    for (int entry = first; entry <= last; entry++) begin
        if (!capture_read_ok[entry]) begin
            good = 1'b0;
            continue;
        end
        word = capture_readback[entry];
        x_i  = signed_field(word[51:38], 14);
        x_q  = signed_field(word[37:24], 14);
        ref_slot = find_slot(chain, x_i, x_q, slot_count);
        fb_slot  = find_dac(chain, word[23:0], latest_dac[chain]);
        checks++;
        if (word[63:59] !== 5'b00001 || word[58:52] != envelope_bin(x_i, x_q, model_scale(), model_shift())
            || ref_slot < 0 || fb_slot < 0) begin
            fail($sformatf("%s entry %0d holds %h: flag %b, bin %0d (expected %0d), reference slot %0d, feedback slot %0d",
                           what, entry, word, word[59], word[58:52], envelope_bin(x_i, x_q, model_scale(), model_shift()),
                           ref_slot, fb_slot));
            good = 1'b0;
            continue;
        end
        if (entry == first) begin
            ref_base = ref_slot - entry;
            fb_base  = fb_slot - entry;
        end else if (ref_slot - entry != ref_base || fb_slot - entry != fb_base) begin
            fail($sformatf("%s entry %0d pairs reference slot %0d with feedback slot %0d, entry %0d paired %0d with %0d",
                           what, entry, ref_slot, fb_slot, first, ref_base + first, fb_base + first));
            good = 1'b0;
        end
    end
    align_result   = ref_base - fb_base;
    align_ref_base = ref_base;
    return good;
endfunction

virtual task capture(input logic [3:0] status, output int buffer);
    logic [31:0] data0;
    command(OP_CAPTURE, 0, status, data0);
    buffer = int'(data0[0]);
    if (status == ST_OK)
        check_value("CAPTURE reply data", {7'h0, 9'd256, 15'h0, data0[0]}, data0);
endtask

// Reads a sample of a capture, or all of it, and checks it; returns its alignment
virtual task check_buffer(input string what, input int buffer, input bit whole, output int alignment);
    bit good;
    if (whole) begin
        read_capture(buffer, 0, PAIRS - 1);
        good = check_capture(what, pa_chain, 0, PAIRS - 1);
    end else begin
        read_capture(buffer, 0, 5);
        read_capture(buffer, 125, 130);
        read_capture(buffer, 250, 255);
        good = check_capture(what, pa_chain, 0, 5);
        alignment = align_result;
        good &= check_capture(what, pa_chain, 125, 130);
        check(align_result == alignment, $sformatf("%s middle entries have alignment %0d, first entries %0d",
                                                   what, align_result, alignment));
        good &= check_capture(what, pa_chain, 250, 255);
        check(align_result == alignment, $sformatf("%s last entries have alignment %0d, first entries %0d",
                                                   what, align_result, alignment));
    end
    alignment = align_result;
    if (!good)
        alignment = 99999;
endtask

// Tone traffic on both chains, window off, bypass, pairing on chain 0
virtual task tone_setup(input int delay, input int settle);
    source_on[0] = 1'b0;
    source_on[1] = 1'b0;
    wait_slots(2);
    reg_write(REG_WINDOW, 32'h0);
    reg_write(REG_ENVELOPE, 32'h0E9A);
    reg_write(REG_DELAY, {16'h0, 8'd40, delay[7:0]});
    reg_write(REG_CONTROL, CHAIN0_EN | CHAIN1_EN);
    for (int chain = 0; chain < 2; chain++) begin
        source_mode[chain] = SOURCE_TONE;
        expect_mode[chain] = EXPECT_MODEL;
    end
    wait_slots(2);
    source_on[0] = 1'b1;
    source_on[1] = 1'b1;
    pa_enable = 1'b1;
    pa_mode   = PA_ROTATE;
    pa_chain  = 0;
    wait_slots(settle);
endtask

virtual task select_chain(input bit on);
    reg_write(REG_CONTROL, (register_shadow[REG_CONTROL] & ~(SELECT | TRAIN_CHAIN)) | (on ? SELECT : 32'h0));
endtask

virtual task select_train_chain(input int chain);
    reg_write(REG_CONTROL, (register_shadow[REG_CONTROL] & ~(SELECT | TRAIN_CHAIN)) | SELECT
                           | (chain == 1 ? TRAIN_CHAIN : 32'h0));
endtask

// Reads both buffers while a manual capture records: exactly the buffer that
// the capture reports must be BUSY
virtual task probe_capture(input string what, input int capture_tag, output int buffer);
    int          read_tags [2];
    int          busy_buffer;
    logic [31:0] header;
    bit          voided;
    for (int index = 0; index < 2; index++)
        post(capture_read_packet(index, 3), ST_OK, 1'b0, 32'h0, read_tags[index]);
    busy_buffer = -1;
    for (int index = 0; index < 2; index++) begin
        tag_expect[read_tags[index]] = ST_OK;
        while (tag_state[read_tags[index]] != TAG_REPLIED)
            @(negedge port.clk);
        if (tag_header[read_tags[index]][19:16] == ST_BUSY) begin
            tag_expect[read_tags[index]] = ST_BUSY;
            check(busy_buffer < 0, $sformatf("%s: CAPTURE_READ of both buffers BUSY during one capture", what));
            busy_buffer = index;
        end
        finish(read_tags[index], header, voided);
    end
    finish(capture_tag, header, voided);
    buffer = int'(tag_data[capture_tag][0][0]);
    check_value($sformatf("%s: CAPTURE reply data", what), {7'h0, 9'd256, 15'h0, tag_data[capture_tag][0][0]},
                tag_data[capture_tag][0]);
    check(busy_buffer == buffer, $sformatf("%s: CAPTURE_READ BUSY on buffer %0d while capturing into buffer %0d",
                                           what, busy_buffer, buffer));
endtask

virtual task probed_capture(input string what, output int buffer);
    int capture_tag;
    post(command_packet(OP_CAPTURE, 0), ST_OK, 1'b0, 32'h0, capture_tag);
    wait_status("CAPTURE recording", STATUS_CAPTURE, 32'h2, 400);
    probe_capture(what, capture_tag, buffer);
endtask

// ==============================================================================
//  Run: workload
// ==============================================================================
virtual task run_workload();
    int          tags [2];
    int          tag;
    logic [31:0] header;
    logic [31:0] data0;
    logic [31:0] value;
    bit          voided;
    int          buffer;
    int          reported;
    longint      observed;
    longint      auto_start;

    load_case("datapath");
    model_self_test();
    fb_period_ns = 30.075;
    tx_junk      = 1'b0;
    bring_up();

    post(command_packet(OP_FILL, 0), ST_OK, 1'b0, 32'h0, tags[0]);
    post(command_packet(OP_FILL, 1), ST_OK, 1'b0, 32'h0, tags[1]);
    finish(tags[0], header, voided);
    finish(tags[1], header, voided);
    identity_image(0);
    identity_image(1);

    for (int line = 2; line < 20; line++)
        reg_write(case_config[line][39:32], case_config[line][31:0]);
    reg_write(REG_DELAY, 32'h0000_2808);
    reg_write(REG_ADAPT, 32'd12);
    reg_write(REG_LOOP_GAIN0, 32'h0000_C000);
    reg_write(REG_CONTROL, CHAIN0_EN | CHAIN1_EN | DPD0_EN | DPD1_EN);
    for (int chain = 0; chain < 2; chain++) begin
        source_mode[chain] = SOURCE_WORK;
        expect_mode[chain] = EXPECT_MODEL;
    end
    pa_enable = 1'b1;
    pa_mode   = PA_ROTATE;
    pa_chain  = 0;
    wait_slots(2);
    source_on[0] = 1'b1;
    source_on[1] = 1'b1;
    wait_slots(CHAIN_DELAY + 4);
    measure_gap[0] = 1'b1;
    measure_gap[1] = 1'b1;
    wait_slots(40);
    select_chain(1'b1);
    wait_slots(8);

    capture(ST_OK, buffer);
    expect_mode[0] = EXPECT_NONE;
    post(command_packet(OP_TRAIN, 0), ST_OK, 1'b0, 32'h0, tag);
    finish(tag, header, voided);
    reported = int'(tag_data[tag][0][15:0]);
    observed = tag_visible[tag] - tag_transfer[tag];
    check_value("TRAIN reply data bits 31:16", 32'h0, {tag_data[tag][0][31:16], 16'h0});
    check(reported > 0 && reported <= TRAIN_LIMIT,
          $sformatf("TRAIN reports %0d cycles, limit %0d", reported, TRAIN_LIMIT));
    check(reported <= observed,
          $sformatf("TRAIN reports %0d cycles, but its reply header came %0d cycles after the packet", reported, observed));
    $display("TRAIN reported %0d cycles, reply header seen %0d cycles after the packet", reported, observed);
    reg_expect(REG_TRAIN_CYCLES, reported);

    // Automatic mode trains as soon as its first capture completes
    command(OP_AUTO, 0, ST_OK, data0);
    auto_start = cycle;
    wait_cycles(PAIRS * 4);
    wait_status("TRAINING in automatic mode", STATUS_TRAINING, STATUS_TRAINING, TRAIN_LIMIT);
    read_status(value);
    check(value[9:8] == 2'd2 || value[11:10] == 2'd2,
          $sformatf("STATUS %h in an automatic training: no buffer TRAINING", value));
    while (cycle - auto_start < 3 * TRAIN_LIMIT + 400)
        @(negedge port.clk);
    read_status(value);
    check(value[3] == 1'b1 && value[23:16] == 8'h0,
          $sformatf("STATUS %h in automatic mode: expected AUTO set and no AUTO_ERRORS", value));
    reg_read(REG_TRAIN_CYCLES, value);
    check(value > 0 && value <= TRAIN_LIMIT, $sformatf("TRAIN_CYCLES %0d after automatic trainings", value));
    command(OP_ABORT, 0, ST_OK, data0);
    wait_cycles(4);
    expect_status_field("CAPTURE, TRAINING and AUTO after ABORT", STATUS_CAPTURE | STATUS_TRAINING | STATUS_AUTO, 32'h0);
    wait_slots(40);
    measure_gap[0] = 1'b0;
    measure_gap[1] = 1'b0;

    check(gap_count > 1000 && longest_gap == 4,
          $sformatf("longest gap between dac pulses %0d cycles over %0d gaps, expected 4", longest_gap, gap_count));
    check(dac_compared[1] > 1500, $sformatf("only %0d chain 1 outputs compared", dac_compared[1]));
    $display("FIGURE sample_interval_cycles %0d", longest_gap);
    $display("FIGURE train_cycles %0d", reported);
endtask

// ==============================================================================
//  Run: datapath
// ==============================================================================
virtual task run_datapath();
    load_case("datapath");
    model_self_test();
    bring_up();
    write_lut_image(0);
    write_lut_image(1);
    for (int probe = 0; probe < 16; probe++)
        lut_expect(probe % 2, (probe / 2) % 4, $urandom_range(0, 127), ST_OK);
    apply_case_config();
    play_case("datapath");
endtask

// ==============================================================================
//  Run: window_edges
// ==============================================================================
virtual task run_window_edges();
    load_case("window_w0");
    model_self_test();
    bring_up();
    write_lut_image(0);
    write_lut_image(1);
    apply_case_config();
    play_case("window_w0");

    load_case("window_w1");
    model_self_test();
    apply_case_config();
    play_case("window_w1");
endtask

// ==============================================================================
//  Run: packets
// ==============================================================================
virtual task register_tests();
    logic [31:0] data0;
    logic [31:0] data1;
    logic [31:0] value;
    logic [7:0]  address;
    logic [7:0]  bad_addresses [8];

    for (int index = 0; index < 32; index++)
        if (register_kind(index[7:0]) != 0)
            reg_expect(index[7:0], register_shadow[index]);

    for (int round = 0; round < 3; round++)
        for (int index = 1; index < 32; index++) begin
            address = index[7:0];
            if (register_kind(address) != 1)
                continue;
            value = round == 0 ? $urandom : round == 1 ? 32'hFFFF_FFFF : 32'h0;
            if (address == REG_CONTROL)
                value &= ~SELECT;
            reg_write(address, value);
            reg_expect(address, register_shadow[address]);
        end

    request(reg_write_packet(REG_ID, 32'h1234_5678), ST_ERROR, data0, data1);
    request(reg_write_packet(REG_STATUS, 32'hFFFF_FFFF), ST_ERROR, data0, data1);
    request(reg_write_packet(REG_TRAIN_CYCLES, 32'h0000_FFFF), ST_ERROR, data0, data1);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_TRAIN_CYCLES, 32'h0);

    bad_addresses = '{8'h0A, 8'h0B, 8'h0F, 8'h20, 8'h21, 8'h7F, 8'h80, 8'hFF};
    foreach (bad_addresses[index]) begin
        request(reg_write_packet(bad_addresses[index], $urandom), ST_ERROR, data0, data1);
        request(reg_read_packet(bad_addresses[index]), ST_ERROR, data0, data1);
    end
    for (int kind = 0; kind < 16; kind++)
        if (kind == 0 || kind > 6)
            request({8'h00, kind[3:0], 4'h0, 48'h0} | ({$urandom, $urandom} & 64'h000F_FFFF_FFFF_FFFF),
                    ST_ERROR, data0, data1);
    for (int opcode = 5; opcode < 16; opcode++)
        request(command_packet(opcode[3:0], 0), ST_ERROR, data0, data1);

    for (int index = 1; index < 32; index++)
        if (register_kind(index[7:0]) == 1)
            reg_expect(index[7:0], register_shadow[index]);
endtask

// Many packets in flight, expected replies worked out in packet order
virtual task random_traffic(input int count);
    int          tags [$];
    int          tag;
    int          chain;
    int          tap;
    int          bin;
    logic [31:0] header;
    logic [31:0] value;
    logic [7:0]  address;
    bit          voided;
    for (int index = 0; index < count; index++) begin
        chain = $urandom_range(0, 1);
        tap   = $urandom_range(0, 3);
        bin   = $urandom_range(0, 127);
        case ($urandom_range(0, 4))
            0: begin
                do
                    address = $urandom_range(1, 31);
                while (register_kind(address) != 1);
                value = $urandom;
                if (address == REG_CONTROL)
                    value &= ~SELECT;
                post(reg_write_packet(address, value), ST_OK, 1'b0, 32'h0, tag);
                shadow_write(address, value);
            end
            1: begin
                do
                    address = $urandom_range(0, 31);
                while (register_kind(address) == 0 || address == REG_STATUS);
                post(reg_read_packet(address), ST_OK, 1'b1, register_shadow[address], tag);
            end
            2: begin
                value = $urandom;
                post(lut_write_packet(chain, tap, bin, value), ST_OK, 1'b0, 32'h0, tag);
                lut_image[chain][tap % 2][lut_address(tap, bin)] = value;
            end
            3:
                post(lut_read_packet(chain, tap, bin), ST_OK, 1'b1, lut_image[chain][tap % 2][lut_address(tap, bin)], tag);
            default:
                post(reg_write_packet(8'h20 + $urandom_range(0, 200), $urandom), ST_ERROR, 1'b0, 32'h0, tag);
        endcase
        tags.push_back(tag);
        if (tags.size() >= 24)
            finish(tags.pop_front(), header, voided);
    end
    while (tags.size() > 0)
        finish(tags.pop_front(), header, voided);
endtask

// With sts_ready held low the queue fills and cfg_ready must fall; nothing is
// dropped once the modem drains it
virtual task queue_full_test();
    int          tags [$];
    int          tag;
    int          fill_tag;
    int          taken;
    logic [31:0] header;
    bit          voided;
    sts_budget = 0;
    wait_cycles(4);
    post(command_packet(OP_FILL, 1), ST_OK, 1'b0, 32'h0, fill_tag);
    for (int index = 0; index < 30; index++) begin
        post(reg_read_packet(REG_ID), ST_OK, 1'b1, ID_VALUE, tag);
        tags.push_back(tag);
    end
    taken = packets_sent;
    wait_cycles(400);
    taken = packets_sent - taken;
    check(port.cfg_ready === 1'b0, "cfg_ready still high with the reply queue full");
    check(taken >= 9 && taken <= 12,
          $sformatf("%0d packets taken with sts_ready held low, expected the reply queue and skid buffer to hold 9 to 12", taken));
    $display("reply queue full: %0d packets taken while sts_ready was low", taken);
    sts_budget = -1;
    finish(fill_tag, header, voided);
    identity_image(1);
    while (tags.size() > 0)
        finish(tags.pop_front(), header, voided);
endtask

virtual task busy_tests();
    int          tags [$];
    int          tag;
    int          capture_tag;
    int          train_tag;
    int          buffer;
    logic [31:0] header;
    logic [31:0] data0;
    logic [31:0] data1;
    logic [31:0] value;
    bit          voided;

    // LUT access and FILL while a chain fills
    post(command_packet(OP_FILL, 0), ST_OK, 1'b0, 32'h0, tag);
    tags.push_back(tag);
    post(lut_write_packet(0, 1, 5, 32'h1234_5678), ST_BUSY, 1'b0, 32'h0, tag);
    tags.push_back(tag);
    post(lut_read_packet(0, 0, 9), ST_BUSY, 1'b0, 32'h0, tag);
    tags.push_back(tag);
    post(command_packet(OP_FILL, 0), ST_BUSY, 1'b0, 32'h0, tag);
    tags.push_back(tag);
    post(lut_read_packet(1, 2, 77), ST_OK, 1'b1, lut_image[1][0][lut_address(2, 77)], tag);
    tags.push_back(tag);
    post(reg_read_packet(REG_STATUS), ST_OK, 1'b1, STATUS_FILL0, tag);
    tags.push_back(tag);
    while (tags.size() > 0)
        finish(tags.pop_front(), header, voided);
    identity_image(0);
    lut_expect(0, 1, 5, ST_OK);
    lut_expect(0, 0, 9, ST_OK);

    // Refusals with nothing to capture or train
    command(OP_TRAIN, 0, ST_ERROR, data0);
    command(OP_CAPTURE, 0, ST_ERROR, data0);
    command(OP_AUTO, 0, ST_ERROR, data0);

    // CAPTURE, AUTO and CAPTURE_READ while a capture runs
    tone_setup(6, 18);
    select_chain(1'b1);
    wait_slots(8);
    post(command_packet(OP_CAPTURE, 0), ST_OK, 1'b0, 32'h0, capture_tag);
    wait_status("CAPTURE recording", STATUS_CAPTURE, 32'h2, 400);
    command(OP_CAPTURE, 0, ST_BUSY, data0);
    command(OP_AUTO, 0, ST_BUSY, data0);
    probe_capture("first capture", capture_tag, buffer);

    // TRAIN while the buffer's chain fills, then the BUSY cases of a training
    post(command_packet(OP_FILL, 0), ST_OK, 1'b0, 32'h0, tag);
    command(OP_TRAIN, 0, ST_BUSY, data0);
    finish(tag, header, voided);
    post(command_packet(OP_TRAIN, 0), ST_OK, 1'b0, 32'h0, train_tag);
    wait_status("TRAINING", STATUS_TRAINING, STATUS_TRAINING, 200);
    expect_status_field("buffer state in training", 32'h3 << (8 + 2 * buffer), 32'h2 << (8 + 2 * buffer));
    command(OP_TRAIN, 0, ST_BUSY, data0);
    command(OP_AUTO, 0, ST_BUSY, data0);
    request(capture_read_packet(buffer, 0), ST_BUSY, data0, data1);
    request(lut_read_packet(0, 0, 0), ST_BUSY, data0, data1);
    request(lut_write_packet(0, 0, 0, 32'h0), ST_BUSY, data0, data1);
    request(command_packet(OP_FILL, 0), ST_BUSY, data0, data1);
    request(command_packet(4'd9, 0), ST_ERROR, data0, data1);
    request(lut_read_packet(1, 3, 3), ST_OK, data0, data1);
    post(command_packet(OP_CAPTURE, 0), ST_OK, 1'b0, 32'h0, capture_tag);
    finish(train_tag, header, voided);
    finish(capture_tag, header, voided);
    check(tag_data[capture_tag][0][0] == !buffer[0],
          $sformatf("capture during the training of buffer %0d used buffer %0d", buffer, tag_data[capture_tag][0][0]));
    buffer = int'(tag_data[capture_tag][0][0]);

    // TRAIN while a capture runs trains the FULL buffer
    post(command_packet(OP_CAPTURE, 0), ST_OK, 1'b0, 32'h0, capture_tag);
    wait_status("CAPTURE recording", STATUS_CAPTURE, 32'h2, 400);
    post(command_packet(OP_TRAIN, 0), ST_OK, 1'b0, 32'h0, train_tag);
    finish(train_tag, header, voided);
    finish(capture_tag, header, voided);
    check(tag_data[capture_tag][0][0] == !buffer[0],
          $sformatf("capture after buffer %0d used buffer %0d", buffer, tag_data[capture_tag][0][0]));

    // Automatic mode refuses manual commands
    command(OP_AUTO, 0, ST_OK, data0);
    command(OP_CAPTURE, 0, ST_BUSY, data0);
    command(OP_TRAIN, 0, ST_BUSY, data0);
    command(OP_AUTO, 0, ST_BUSY, data0);
    expect_status_field("AUTO", STATUS_AUTO, STATUS_AUTO);
    command(OP_ABORT, 0, ST_OK, data0);
    wait_cycles(4);
    expect_status_field("AUTO, TRAINING and CAPTURE after ABORT", STATUS_AUTO | STATUS_TRAINING | STATUS_CAPTURE, 32'h0);

    // ABORT and a cleared SELECT end a manual capture
    post(command_packet(OP_CAPTURE, 0), ST_ABORTED, 1'b0, 32'h0, capture_tag);
    wait_status("CAPTURE recording", STATUS_CAPTURE, 32'h2, 400);
    command(OP_ABORT, 0, ST_OK, data0);
    finish(capture_tag, header, voided);
    post(command_packet(OP_CAPTURE, 0), ST_ABORTED, 1'b0, 32'h0, capture_tag);
    wait_status("CAPTURE recording", STATUS_CAPTURE, 32'h2, 400);
    select_chain(1'b0);
    finish(capture_tag, header, voided);

    // ABORT ends a manual training
    select_chain(1'b1);
    wait_slots(8);
    capture(ST_OK, buffer);
    post(command_packet(OP_TRAIN, 0), ST_ABORTED, 1'b0, 32'h0, train_tag);
    wait_cycles(100);
    command(OP_ABORT, 0, ST_OK, data0);
    finish(train_tag, header, voided);
    expect_status_field("aborted training's buffer", (32'h3 << (8 + 2 * buffer)) | STATUS_TRAINING, 32'h0);
endtask

virtual task run_packets();
    bring_up();
    fill(0);
    fill(1);
    register_tests();

    packet_junk        = 1'b1;
    sts_ready_percent  = 50;
    config_gap_percent = 40;
    random_traffic(240);
    sts_ready_percent  = 20;
    config_gap_percent = 0;
    random_traffic(60);
    sts_ready_percent  = 100;
    config_gap_percent = 0;
    queue_full_test();

    sts_ready_percent  = 70;
    config_gap_percent = 20;
    busy_tests();
    sts_ready_percent  = 100;
    config_gap_percent = 0;
    check_lut_image(1, "the identity fill and the random writes");
endtask

// ==============================================================================
//  Run: capture_phase
// ==============================================================================
virtual task run_capture_phase();
    real offsets [8];
    int  buffer;
    int  alignment [3];
    int  zero_delay;

    bring_up();
    tone_setup(6, 18);
    offsets = '{4.6, 2.0 * clk_half_ns, 11.3, 4.0 * clk_half_ns + 0.01, 19.0,
                6.0 * clk_half_ns - 0.01, 26.3, 8.0 * clk_half_ns};
    foreach (offsets[step]) begin
        select_chain(1'b0);
        align_feedback(offsets[step]);
        select_chain(1'b1);
        wait_slots(6);
        for (int round = 0; round < 2; round++) begin
            capture(ST_OK, buffer);
            check_buffer($sformatf("capture %0d at phase %0.3f ns", round, offsets[step]), buffer, 1'b0, alignment[round]);
        end
        check(alignment[0] == alignment[1] && alignment[0] != 99999,
              $sformatf("feedback phase %0.3f ns: alignments %0d and %0d differ", offsets[step], alignment[0], alignment[1]));
        expect_status_field("LOCKED and no SLIP_SEEN or DRIFT_SEEN", STATUS_LOCKED | STATUS_SLIP_SEEN | STATUS_DRIFT_SEEN,
                            STATUS_LOCKED);
        $display("feedback phase %0.3f ns: alignment %0d in both captures", offsets[step], alignment[0]);
    end

    // D = 0, 255, then 0 again under the same pairing
    reg_write(REG_DELAY, 32'h0000_2800);
    wait_slots(4);
    capture(ST_OK, buffer);
    check_buffer("capture with D = 0", buffer, 1'b0, alignment[0]);
    reg_write(REG_DELAY, 32'h0000_28FF);
    wait_slots(4);
    capture(ST_OK, buffer);
    check_buffer("capture with D = 255", buffer, 1'b0, alignment[1]);
    reg_write(REG_DELAY, 32'h0000_2800);
    wait_slots(4);
    capture(ST_OK, buffer);
    check_buffer("second capture with D = 0", buffer, 1'b0, alignment[2]);
    zero_delay = alignment[0];
    check(alignment[1] == zero_delay - 255 && alignment[2] == zero_delay,
          $sformatf("alignments with D = 0, 255, 0 are %0d, %0d, %0d; D must move the reference by exactly D slots",
                    alignment[0], alignment[1], alignment[2]));
endtask

// ==============================================================================
//  Run: capture_idle
// ==============================================================================
virtual task run_capture_idle();
    int buffer;
    int full_buffer;
    int first_alignment;
    int alignment;

    bring_up();
    tone_setup(40, 52);
    wait_slots(300);

    // The delay line still holds valid-flagged words from before the reset
    core_reset(6);
    tone_setup(40, 0);
    select_chain(1'b1);
    capture(ST_FLAGGED, buffer);
    expect_status_field("buffers after a capture right after reset", STATUS_BUFFERS, 32'h0);

    wait_slots(50);
    capture(ST_OK, buffer);
    check_buffer("capture after the delay line filled", buffer, 1'b1, first_alignment);
    full_buffer = buffer;

    // Long idle time with pairing running, then a capture across the burst start
    source_on[0] = 1'b0;
    wait_slots(700);
    expect_status_field("no SLIP_SEEN or DRIFT_SEEN in the idle time", STATUS_SLIP_SEEN | STATUS_DRIFT_SEEN, 32'h0);
    source_on[0] = 1'b1;
    wait_slots(8);
    capture(ST_FLAGGED, buffer);

    // The failed capture frees its own buffer and leaves the completed one FULL
    expect_status_field("buffers after a capture across a burst start", STATUS_BUFFERS,
                        32'h100 << (2 * full_buffer));

    wait_slots(50);
    capture(ST_OK, buffer);
    check_buffer("capture after the idle time", buffer, 1'b1, alignment);
    check(alignment == first_alignment, $sformatf("alignment %0d after the idle time, %0d before it",
                                                  alignment, first_alignment));
endtask

// ==============================================================================
//  Run: resets
// ==============================================================================
virtual task run_resets();
    int          buffer;
    int          alignment [3];
    int          tags [$];
    int          tag;
    int          capture_tag;
    logic [31:0] header;
    bit          voided;
    longint      release_cycle;

    bring_up();
    tone_setup(8, 20);
    select_chain(1'b1);
    wait_slots(8);
    capture(ST_OK, buffer);
    check_buffer("capture before the feedback reset", buffer, 1'b0, alignment[0]);

    // fb_rst_n alone in mid-capture, core and chains running
    post(command_packet(OP_CAPTURE, 0), ST_FB_RESET, 1'b0, 32'h0, capture_tag);
    wait_status("CAPTURE recording", STATUS_CAPTURE, 32'h2, 400);
    wait_slots(60);
    set_pin(PIN_FEEDBACK_RESET, 1'b0, 1'b1, clk_half_ns * 0.55);
    wait_cycles(10);
    reg_expect(REG_ID, ID_VALUE);
    finish(capture_tag, header, voided);
    wait_cycles(30);

    // A CAPTURE is held back until fb_rst_n rises, then taken at the next edge
    config_hold = 1'b1;
    post(command_packet(OP_CAPTURE, 0), ST_OK, 1'b0, 32'h0, capture_tag);
    set_pin(PIN_FEEDBACK_RESET, 1'b1, 1'b1, clk_half_ns * 0.3);
    release_cycle = cycle;
    config_hold   = 1'b0;
    tag_expect[capture_tag] = ST_OK;
    while (tag_state[capture_tag] != TAG_REPLIED)
        @(negedge port.clk);
    check(tag_transfer[capture_tag] == release_cycle + 1,
          $sformatf("CAPTURE taken %0d cycles after fb_rst_n rose", tag_transfer[capture_tag] - release_cycle));

    // The specification lets a capture that starts while the clk side still
    // sees the feedback reset end FB_RESET, so only the next one must succeed
    if (tag_header[capture_tag][19:16] == ST_FB_RESET) begin
        tag_expect[capture_tag] = ST_FB_RESET;
        finish(capture_tag, header, voided);
        $display("CAPTURE in the first cycle after fb_rst_n rose ended FB_RESET");
        capture(ST_OK, buffer);
    end else begin
        finish(capture_tag, header, voided);
        buffer = int'(tag_data[capture_tag][0][0]);
    end
    check_buffer("capture right after the feedback reset", buffer, 1'b1, alignment[1]);
    capture(ST_OK, buffer);
    check_buffer("second capture after the feedback reset", buffer, 1'b0, alignment[2]);
    check(alignment[1] == alignment[2], $sformatf("alignments %0d and %0d after the feedback reset differ",
                                                  alignment[1], alignment[2]));

    // rst_n alone in mid-reply, with traffic and feedback running: the header
    // of a three-word reply is taken, then the core is reset
    sts_budget = 0;
    post(capture_read_packet(buffer, 7), ST_OK, 1'b0, 32'h0, tag);
    tags.push_back(tag);
    for (int index = 0; index < 3; index++) begin
        post(reg_read_packet(REG_CONTROL), ST_OK, 1'b0, 32'h0, tag);
        tags.push_back(tag);
    end
    wait_cycles(30);
    sts_budget = 1;
    wait_cycles(4);
    check(words_left == 2 && sts_budget == 0,
          $sformatf("%0d words of the CAPTURE_READ reply left after taking its header", words_left));
    for (int chain = 0; chain < 2; chain++)
        expect_mode[chain] = EXPECT_NONE;
    assert_core_reset();
    post(reg_read_packet(REG_CONTROL), ST_OK, 1'b1, 32'h0, tag);
    wait_cycles(5);
    sts_budget = -1;
    release_core_reset();
    wait_notice();
    finish(tag, header, voided);
    check(!voided, "register read after the core reset was voided");
    $display("register read offered from release taken %0d cycles after the reset notice rose",
             tag_transfer[tag] - 1 - first_valid_cycle);
    while (tags.size() > 0) begin
        tag = tags.pop_front();
        check(tag_voided[tag], "reply from before the core reset delivered after it");
        tag_state[tag] = TAG_FREE;
    end

    // After the core reset the chains are off, and the FIFO must work again
    for (int chain = 0; chain < 2; chain++)
        expect_mode[chain] = EXPECT_ZERO;
    wait_slots(20);
    tone_setup(8, 20);
    select_chain(1'b1);
    wait_slots(8);
    capture(ST_OK, buffer);
    check_buffer("capture after the core reset", buffer, 1'b1, alignment[0]);

    chain_restarts();
    delay_after_restart();
endtask

// Each chain is disabled in mid-traffic with DPD on and enabled again: the
// restart clears its window, actuator history and pipeline and keeps its LUTs,
// so idle slots after the enable give zero and the model holds from there
virtual task chain_restarts();
    load_case("datapath");
    write_lut_image(0);
    write_lut_image(1);

    // Samples around a change of DPDn_EN may take either setting
    expect_mode[0] = EXPECT_NONE;
    expect_mode[1] = EXPECT_NONE;
    wait_slots(CHAIN_DELAY + 1);
    reg_write(REG_CONTROL, CHAIN0_EN | CHAIN1_EN | DPD0_EN | DPD1_EN);
    wait_slots(1);
    expect_mode[0] = EXPECT_MODEL;
    expect_mode[1] = EXPECT_MODEL;
    wait_slots(40);

    for (int chain = 0; chain < 2; chain++) begin
        dac_compared[chain] = 0;
        expect_mode[chain]  = EXPECT_NONE;
        wait_slots(CHAIN_DELAY + 1);
        reg_write(REG_CONTROL, register_shadow[REG_CONTROL] & ~(CHAIN0_EN << chain));
        expect_mode[chain] = EXPECT_MODEL;
        wait_slots(CHAIN_DELAY + 6);
        source_on[chain] = 1'b0;
        wait_slots(2);
        reg_write(REG_CONTROL, register_shadow[REG_CONTROL] | (CHAIN0_EN << chain));
        wait_slots(3);
        source_on[chain] = 1'b1;
        wait_slots(40);
        check(dac_compared[chain] > 50,
              $sformatf("chain %0d restart: only %0d outputs compared", chain, dac_compared[chain]));
    end

    // Disabled and enabled again at once, in each cycle of the slot: samples in
    // flight are dropped, so every dac word up to the first new output is zero
    for (int round = 0; round < 8; round++)
        quick_restart(round % 2, round / 2);
endtask

virtual task quick_restart(input int chain, input int offset);
    int          tags [2];
    logic [31:0] header;
    logic [31:0] enabled;
    bit          voided;
    enabled = register_shadow[REG_CONTROL];

    // The restart comes six to seven slots from here. Samples of the third slot
    // on are then still in flight and are dropped, and those taken before the
    // first slot have left the pipeline.
    expect_mode[chain] = EXPECT_NONE;
    wait_slots(2);
    expect_mode[chain] = EXPECT_ZERO;
    wait_slots(CHAIN_DELAY - 2);
    source_on[chain] = 1'b0;
    wait_cycles(offset);
    post(reg_write_packet(REG_CONTROL, enabled & ~(CHAIN0_EN << chain)), ST_OK, 1'b0, 32'h0, tags[0]);
    post(reg_write_packet(REG_CONTROL, enabled), ST_OK, 1'b0, 32'h0, tags[1]);
    finish(tags[0], header, voided);
    finish(tags[1], header, voided);
    shadow_write(REG_CONTROL, enabled & ~(CHAIN0_EN << chain));
    shadow_write(REG_CONTROL, enabled);
    check(tag_transfer[tags[1]] - tag_transfer[tags[0]] < 4,
          $sformatf("CONTROL writes taken %0d cycles apart", tag_transfer[tags[1]] - tag_transfer[tags[0]]));

    wait_slots(2);
    expect_mode[chain] = EXPECT_MODEL;
    source_on[chain]   = 1'b1;
    wait_slots(CHAIN_DELAY + 4);
endtask

// After a restart of chain 0 the delay is raised every other slot to three
// below the slots written so far. Every reference then comes from a written
// slot, so the capture that records meanwhile must complete.
virtual task delay_after_restart();
    int          tag;
    int          capture_tag;
    int          restart_slot;
    int          delay;
    logic [31:0] header;
    logic [31:0] control;
    bit          voided;
    expect_mode[0] = EXPECT_NONE;
    pa_chain       = 0;
    wait_slots(CHAIN_DELAY + 1);
    select_chain(1'b0);
    reg_write(REG_CONTROL, register_shadow[REG_CONTROL] & ~CHAIN0_EN);
    reg_write(REG_DELAY, 32'h0000_2800);
    wait_slots(4);

    control = register_shadow[REG_CONTROL] | CHAIN0_EN | SELECT;
    post(reg_write_packet(REG_CONTROL, control), ST_OK, 1'b0, 32'h0, tag);
    finish(tag, header, voided);
    shadow_write(REG_CONTROL, control);
    restart_slot = tag_transfer_slot[tag];
    post(command_packet(OP_CAPTURE, 0), ST_OK, 1'b0, 32'h0, capture_tag);
    while (slot_count - restart_slot < 80) begin
        delay = slot_count - restart_slot - 3;
        reg_write(REG_DELAY, {16'h0, 8'd40, delay < 0 ? 8'd0 : delay[7:0]});
    end
    finish(capture_tag, header, voided);
    $display("delay raised to %0d behind the written count during the capture", delay);
endtask

// ==============================================================================
//  Run: lut_access
// ==============================================================================
// Follows the DPD output of the cycling input through the versions that each of
// the four gains passes. Every tuple of versions that explains all outputs so
// far is kept, because the steps of the taps move the output alike and one
// output seldom tells the taps apart. A gain can gain at most three versions
// from one slot to the next.
virtual task watch_versions(input int tag, input int slots_after);
    longint      states [$];
    longint      next_states [$];
    bit          known [longint];
    int          versions [4];
    int          seen;
    int          stop_slot;
    int          largest;
    bit          final_seen;
    logic [31:0] gains [4];
    logic [27:0] value;
    longint      state;
    states.push_back(0);
    largest   = 1;
    seen      = latest_dac[0];
    stop_slot = -1;
    while (stop_slot < 0 || latest_dac[0] < stop_slot) begin
        @(negedge port.clk);
        if (stop_slot < 0 && tag_state[tag] == TAG_REPLIED)
            stop_slot = latest_dac[0] + slots_after;
        if (latest_dac[0] == seen)
            continue;
        seen  = latest_dac[0];
        value = dac_history[0][seen % HISTORY];
        next_states.delete();
        known.delete();
        foreach (states[index]) begin
            for (int step = 0; step < 256; step++) begin
                for (int tap = 0; tap < 4; tap++) begin
                    versions[tap] = int'((states[index] >> (16 * tap)) & 16'hFFFF) + ((step >> (2 * tap)) & 3);
                    if (versions[tap] >= gain_versions[tap].size())
                        versions[tap] = gain_versions[tap].size() - 1;
                    gains[tap] = gain_versions[tap][versions[tap]];
                end
                state = {16'(versions[3]), 16'(versions[2]), 16'(versions[1]), 16'(versions[0])};
                if (!known.exists(state) && cycle_output(seen, gains) == value) begin
                    known[state] = 1'b1;
                    next_states.push_back(state);
                end
            end
        end
        checks++;
        if (next_states.size() == 0) begin
            state = states[0];
            fail($sformatf("DPD output %h of slot %0d matches no gains within three versions of %0d %0d %0d %0d (one of %0d tuples)",
                           value, seen, state[15:0], state[31:16], state[47:32], state[63:48], states.size()));
            return;
        end
        if (next_states.size() > 512) begin
            fail($sformatf("DPD output of slot %0d fits %0d tuples of gain versions, too many to follow",
                           seen, next_states.size()));
            return;
        end
        if (next_states.size() > largest)
            largest = next_states.size();
        states = next_states;
    end
    final_seen = 1'b0;
    foreach (states[index]) begin
        final_seen = 1'b1;
        for (int tap = 0; tap < 4; tap++)
            if (((states[index] >> (16 * tap)) & 16'hFFFF) != gain_versions[tap].size() - 1)
                final_seen = 1'b0;
        if (final_seen)
            break;
    end
    check(final_seen, "DPD output does not show the last version of every gain after the write");
    $display("DPD output followed through %0d, %0d, %0d and %0d gain versions, at most %0d tuples fit one slot",
             gain_versions[0].size(), gain_versions[1].size(), gain_versions[2].size(), gain_versions[3].size(), largest);
endtask

virtual task run_lut_access();
    int          buffer;
    int          tag;
    int          tags [$];
    int          fill_tag;
    int          constant_bin;
    logic [31:0] header;
    logic [31:0] data0;
    logic [31:0] data1;
    logic [31:0] loop_gain;
    bit          voided;

    load_adapt_case();
    train_self_test();
    bring_up();

    // Identity fill of both chains, read back
    post(command_packet(OP_FILL, 0), ST_OK, 1'b0, 32'h0, fill_tag);
    post(command_packet(OP_FILL, 1), ST_OK, 1'b0, 32'h0, tag);
    finish(fill_tag, header, voided);
    finish(tag, header, voided);
    identity_image(0);
    identity_image(1);
    check_lut_image(1, "the identity fill");

    // Training from runs of equal bins
    loop_gain = 32'h3CCD_F666;
    reg_write(REG_WINDOW, 32'h0);
    reg_write(REG_ENVELOPE, 32'h0E9A);
    reg_write(REG_DELAY, 32'h0000_0005);
    reg_write(REG_ADAPT, 32'd9);
    reg_write(REG_LOOP_GAIN0, loop_gain);
    reg_write(REG_CONTROL, CHAIN0_EN | CHAIN1_EN | DPD0_EN);
    source_mode[0] = SOURCE_RUNS;
    expect_mode[0] = EXPECT_MODEL;
    pa_enable = 1'b1;
    pa_mode   = PA_COMPRESS;
    pa_chain  = 0;
    wait_slots(2);
    source_on[0] = 1'b1;
    wait_slots(20);
    select_chain(1'b1);
    wait_slots(8);
    capture(ST_OK, buffer);
    read_capture(buffer, 0, PAIRS - 1);
    for (int pair = 0; pair < PAIRS; pair++) begin
        train_words[pair] = capture_readback[pair];
        check(capture_readback[pair][63:59] == 5'b00001
              && capture_readback[pair][58:52] == envelope_bin(signed_field(capture_readback[pair][51:38], 14),
                                                               signed_field(capture_readback[pair][37:24], 14), 154, 14),
              $sformatf("capture entry %0d holds %h", pair, capture_readback[pair]));
    end
    train_image = lut_image[0];
    train_model(loop_gain, 9);
    check(train_forwarded >= 200, $sformatf("only %0d back-to-back updates of one entry in the captured data", train_forwarded));
    $display("training from runs: %0d updates, %0d back-to-back, %0d saturated steps",
             train_updates, train_forwarded, train_saturated);

    expect_mode[0] = EXPECT_NONE;
    post(command_packet(OP_TRAIN, 0), ST_OK, 1'b0, 32'h0, tag);
    post(lut_write_packet(0, 2, 100, 32'h7FFF_8000), ST_BUSY, 1'b0, 32'h0, fill_tag);
    tags.push_back(fill_tag);
    post(lut_read_packet(0, 0, 0), ST_BUSY, 1'b0, 32'h0, fill_tag);
    tags.push_back(fill_tag);
    post(command_packet(OP_FILL, 0), ST_BUSY, 1'b0, 32'h0, fill_tag);
    tags.push_back(fill_tag);
    post(lut_read_packet(1, 1, 64), ST_OK, 1'b1, lut_image[1][1][64], fill_tag);
    tags.push_back(fill_tag);
    post(command_packet(OP_FILL, 1), ST_OK, 1'b0, 32'h0, fill_tag);
    while (tags.size() > 0) begin
        finish(tags.pop_front(), header, voided);
        check(tag_state[tag] != TAG_REPLIED, "BUSY replies came after the TRAIN reply");
    end
    finish(tag, header, voided);
    finish(fill_tag, header, voided);
    check(int'(tag_data[tag][0][15:0]) <= TRAIN_LIMIT, $sformatf("TRAIN reports %0d cycles", tag_data[tag][0][15:0]));
    lut_image[0] = train_image;
    lut_expect(0, 0, 0, ST_OK);
    check_lut_image(0, "the adaptation model after training from runs");
    check_lut_image(1, "the identity fill made during the training");

    // Four samples of one bin in turn: every update hits one entry of each tap,
    // and the DPD reads those entries while they are written. The samples differ
    // so that each tap's gain shows in the output on its own, where a constant
    // input would show only the sum of the four.
    constant_bin = 40;
    cycle_i = '{2400, -2400, 1100, -1100};
    cycle_q = '{-1100, -1100, 2400, 2400};
    for (int index = 0; index < 4; index++)
        check(envelope_bin(cycle_i[index], cycle_q[index], 154, 14) == constant_bin,
              $sformatf("cycle sample %0d falls in bin %0d", index,
                        envelope_bin(cycle_i[index], cycle_q[index], 154, 14)));
    source_mode[0] = SOURCE_CYCLE;
    reg_write(REG_ADAPT, 32'd16);
    wait_slots(300);
    capture(ST_OK, buffer);
    read_capture(buffer, 0, PAIRS - 1);
    for (int pair = 0; pair < PAIRS; pair++)
        train_words[pair] = capture_readback[pair];
    train_image = lut_image[0];
    train_model(loop_gain, 16);
    for (int tap = 0; tap < 4; tap++) begin
        gain_versions[tap].delete();
        gain_versions[tap].push_back(lut_image[0][tap % 2][lut_address(tap, constant_bin)]);
    end
    for (int update = 0; update < train_updates; update++)
        for (int tap = 0; tap < 4; tap++)
            if (trace_lut[update] == tap % 2 && trace_address[update] == lut_address(tap, constant_bin))
                gain_versions[tap].push_back(trace_word[update]);
    check(gain_versions[0].size() > 200 && gain_versions[3].size() > 200,
          $sformatf("the cycling input gave only %0d updates of tap 0", gain_versions[0].size() - 1));
    post(command_packet(OP_TRAIN, 0), ST_OK, 1'b0, 32'h0, tag);
    watch_versions(tag, 3);
    finish(tag, header, voided);
    lut_image[0] = train_image;
    check_lut_image(0, "the adaptation model after training from the cycling input");

    // Host write of an entry that the DPD reads
    for (int tap = 0; tap < 4; tap++) begin
        gain_versions[tap].delete();
        gain_versions[tap].push_back(lut_image[0][tap % 2][lut_address(tap, constant_bin)]);
    end
    gain_versions[0].push_back(32'h3000_0400);
    post(lut_write_packet(0, 0, constant_bin, 32'h3000_0400), ST_OK, 1'b0, 32'h0, tag);
    watch_versions(tag, 3);
    finish(tag, header, voided);
endtask

// ==============================================================================
//  Run: buffers
// ==============================================================================
virtual task run_buffers();
    int          buffers [4];
    int          alignment [4];
    int          first_slots [4];
    int          tag;
    int          read_tags [2];
    int          capture_tag;
    logic [31:0] header;
    logic [31:0] data0;
    logic [31:0] value;
    bit          voided;

    bring_up();
    fill(0);
    tone_setup(6, 18);
    select_chain(1'b1);
    wait_slots(8);

    // Untrained captures in turn, each of which must start and keep the other
    // buffer readable while it records
    for (int round = 0; round < 4; round++) begin
        probed_capture($sformatf("capture %0d", round), buffers[round]);
        check_buffer($sformatf("capture %0d", round), buffers[round], 1'b0, alignment[round]);
        first_slots[round] = align_ref_base;
        if (round > 0)
            check(buffers[round] == 1 - buffers[round - 1],
                  $sformatf("capture %0d used buffer %0d after buffer %0d", round, buffers[round], buffers[round - 1]));
        expect_status_field($sformatf("buffers after capture %0d", round), STATUS_BUFFERS,
                            round == 0 ? 32'h1 << (8 + 2 * buffers[0]) : 32'h0500);
    end
    for (int round = 1; round < 4; round++)
        check(alignment[round] == alignment[0],
              $sformatf("capture %0d has alignment %0d, capture 0 %0d", round, alignment[round], alignment[0]));
    check(first_slots[3] >= first_slots[2] + PAIRS,
          $sformatf("fourth capture starts at slot %0d, third at %0d", first_slots[3], first_slots[2]));
    check_buffer("third capture read after the fourth", buffers[2], 1'b0, alignment[2]);
    check(align_ref_base == first_slots[2], "third capture's buffer changed by the fourth capture");

    // TRAIN takes the most recent FULL buffer, which is BUSY from the packet on;
    // the other stays readable, and a capture meanwhile takes it
    post(command_packet(OP_TRAIN, 0), ST_OK, 1'b0, 32'h0, tag);
    post(capture_read_packet(buffers[3], 9), ST_BUSY, 1'b0, 32'h0, read_tags[0]);
    post(capture_read_packet(buffers[2], 9), ST_OK, 1'b0, 32'h0, read_tags[1]);
    finish(read_tags[0], header, voided);
    finish(read_tags[1], header, voided);
    wait_status("TRAINING", STATUS_TRAINING, STATUS_TRAINING, 200);
    expect_status_field("buffers in training", STATUS_BUFFERS,
                        (32'h2 << (8 + 2 * buffers[3])) | (32'h1 << (8 + 2 * buffers[2])));
    capture(ST_OK, buffers[0]);
    check(buffers[0] == buffers[2], $sformatf("capture during training used buffer %0d", buffers[0]));
    finish(tag, header, voided);
    expect_status_field("buffers after training", STATUS_BUFFERS, 32'h1 << (8 + 2 * buffers[0]));

    // An aborted capture releases its buffer
    post(command_packet(OP_CAPTURE, 0), ST_ABORTED, 1'b0, 32'h0, capture_tag);
    wait_status("CAPTURE recording", STATUS_CAPTURE, 32'h2, 400);
    command(OP_ABORT, 0, ST_OK, data0);
    finish(capture_tag, header, voided);
    read_status(value);
    check(value[11:8] == 4'h0 || value[11:8] == (4'h1 << (2 * buffers[0])),
          $sformatf("buffers %h after an aborted capture", value[11:8]));

    // A flagged capture releases its buffer, and TRAIN follows what is left FULL
    source_on[0] = 1'b0;
    wait_slots(2);
    capture(ST_FLAGGED, buffers[1]);
    read_status(value);
    check(value[11:8] == 4'h0 || value[11:8] == (4'h1 << (2 * buffers[0])),
          $sformatf("buffers %h after a flagged capture", value[11:8]));
    command(OP_TRAIN, 0, value[11:8] == 4'h0 ? ST_ERROR : ST_OK, data0);
endtask

// ==============================================================================
//  Run: references
// ==============================================================================
function logic [63:0] case_reference_word(int chain, int line);
    return chain == 0 ? case_reference[line][63:0] : case_reference[line][127:64];
endfunction

// A whole capture of one chain must hold bits 59:24 of consecutive reference
// lines of the case, and its feedback must come from consecutive dac samples
virtual task check_reference_capture(input string what, input int chain, input int buffer);
    int          line;
    int          lag;
    bit          same;
    logic [63:0] word;
    read_capture(buffer, 0, PAIRS - 1);
    line = -1;
    for (int candidate = 0; candidate + PAIRS <= file_length && line < 0; candidate++) begin
        same = 1'b1;
        for (int entry = 0; entry < PAIRS && same; entry++)
            same = capture_read_ok[entry]
                   && capture_readback[entry][63:24] == case_reference_word(chain, candidate + entry)[63:24];
        if (same)
            line = candidate;
    end
    checks++;
    if (line < 0) begin
        word = capture_readback[0];
        fail($sformatf("%s holds no run of the case's references: entry 0 is %h (flag %b, bin %0d, %0d %0d)",
                       what, word, word[59], word[58:52], signed_field(word[51:38], 14), signed_field(word[37:24], 14)));
        return;
    end

    lag = -1000;
    for (int candidate = -40; candidate <= 40 && lag == -1000; candidate++) begin
        same = 1'b1;
        for (int entry = 0; entry < PAIRS && same; entry++)
            same = capture_readback[entry][23:0]
                   == pa_output(PA_ROTATE, dac_history[chain][(file_base[chain] + line + entry + candidate) % HISTORY]);
        if (same)
            lag = candidate;
    end
    check(lag != -1000, $sformatf("%s: the feedback of the references from line %0d is not one dac sample stream",
                                  what, line));
    $display("%s: references from line %0d, feedback from the dac sample %0d slots on", what, line, lag);
endtask

virtual task run_references();
    int buffers [2];

    load_case("delay");
    model_self_test();
    bring_up();
    write_lut_image(0);
    write_lut_image(1);
    apply_case_config();
    select_train_chain(1);
    pa_enable = 1'b1;
    pa_mode   = PA_ROTATE;
    pa_chain  = 1;
    start_case();

    // Chain 1 references are valid once DELAY1 slots are written
    while (slot_count < file_base[1] + int'(register_shadow[REG_DELAY][15:8]) + 16)
        @(negedge port.clk);
    capture(ST_OK, buffers[0]);
    select_train_chain(0);
    pa_chain = 0;
    wait_slots(8);
    capture(ST_OK, buffers[1]);
    check(buffers[1] != buffers[0], "the second capture of the case reclaimed the first");
    end_case("delay");

    check_reference_capture("chain 1 capture", 1, buffers[0]);
    check_reference_capture("chain 0 capture", 0, buffers[1]);
endtask

// ==============================================================================
//  Run: training
// ==============================================================================
virtual task set_delay(input int chain, input int delay);
    logic [31:0] value;
    value = register_shadow[REG_DELAY];
    value[8 * chain +: 8] = delay[7:0];
    reg_write(REG_DELAY, value);
endtask

// Reads a whole FULL buffer of the selected chain into train_words
virtual task take_train_words(input string what, input int buffer);
    int alignment;
    check_buffer(what, buffer, 1'b1, alignment);
    check(alignment == 0, $sformatf("%s has alignment %0d, expected 0", what, alignment));
    for (int pair = 0; pair < PAIRS; pair++)
        train_words[pair] = capture_readback[pair];
endtask

// Applies the model's training of one chain and compares both chains' LUTs
virtual task expect_training(input int chain, input int tag, input string what);
    logic [31:0] loop_gain;
    loop_gain   = register_shadow[chain == 0 ? REG_LOOP_GAIN0 : REG_LOOP_GAIN1];
    train_image = lut_image[chain];
    train_model(loop_gain, int'(register_shadow[REG_ADAPT][4:0]));
    lut_image[chain] = train_image;
    $display("%s: %0d updates, %0d back-to-back, %0d saturated steps, %0d cycles", what, train_updates,
             train_forwarded, train_saturated, tag_data[tag][0][15:0]);
    check(tag_data[tag][0][31:16] == 16'h0 && tag_data[tag][0][15:0] > 16'd0 && tag_data[tag][0][15:0] <= TRAIN_LIMIT,
          $sformatf("%s: TRAIN reply data %h", what, tag_data[tag][0]));
    reg_expect(REG_TRAIN_CYCLES, {16'h0, tag_data[tag][0][15:0]});
    check_lut_image(chain, what);
    check_lut_image(1 - chain, $sformatf("its image before %s", what));
endtask

// The loop gain is near -j against the PA model's rotation and the reference
// is delayed to the slot of its feedback, so the errors stay within a few
// tens and the steps of a small MU are seldom saturated
virtual task run_training();
    int          buffers [2];
    int          alignment;
    int          delay;
    int          tag;
    int          capture_tag;
    logic [31:0] header;
    bit          voided;

    load_adapt_case();
    train_self_test();
    bring_up();
    fill(0);
    fill(1);
    tone_setup(8, 18);
    reg_write(REG_DELAY, 32'h0000_0808);
    reg_write(REG_ADAPT, 32'd6);
    reg_write(REG_LOOP_GAIN0, pack_gain(-29, -16415));
    reg_write(REG_LOOP_GAIN1, pack_gain(37, -16361));
    pa_mode = PA_ROTATE;

    for (int chain = 1; chain >= 0; chain--) begin
        pa_chain = chain;
        select_train_chain(chain);
        wait_slots(8);
        capture(ST_OK, buffers[0]);
        check_buffer($sformatf("chain %0d capture at D = 8", chain), buffers[0], 1'b0, alignment);
        delay = 8 + alignment;
        check(delay >= 0 && delay < 256, $sformatf("chain %0d: feedback alignment %0d at D = 8", chain, alignment));
        set_delay(chain, delay);
        wait_slots(4);

        // A training whose buffer was captured before the capture that
        // completes while it runs
        capture(ST_OK, buffers[0]);
        take_train_words($sformatf("chain %0d first capture", chain), buffers[0]);
        post(command_packet(OP_CAPTURE, 0), ST_OK, 1'b0, 32'h0, capture_tag);
        wait_status("CAPTURE recording", STATUS_CAPTURE, 32'h2, 400);
        post(command_packet(OP_TRAIN, 0), ST_OK, 1'b0, 32'h0, tag);
        finish(capture_tag, header, voided);
        buffers[1] = int'(tag_data[capture_tag][0][0]);
        check(buffers[1] != buffers[0],
              $sformatf("chain %0d: capture during the training took the buffer in training", chain));
        finish(tag, header, voided);
        expect_status_field("buffers after a training that a capture overlapped", STATUS_BUFFERS,
                            32'h1 << (8 + 2 * buffers[1]));
        expect_training(chain, tag, $sformatf("chain %0d training during a capture", chain));

        // The buffer of that capture trains next
        take_train_words($sformatf("chain %0d second capture", chain), buffers[1]);
        post(command_packet(OP_TRAIN, 0), ST_OK, 1'b0, 32'h0, tag);
        finish(tag, header, voided);
        expect_status_field("buffers after both trainings", STATUS_BUFFERS, 32'h0);
        expect_training(chain, tag, $sformatf("chain %0d second training", chain));
    end
endtask

// ==============================================================================
//  Run: drift
// ==============================================================================
// Captures until one ends DRIFT; every capture that succeeds must keep the
// alignment of the first
virtual task drift_captures(input string what, input bit wait_between);
    int          buffer;
    int          alignment;
    int          first_alignment;
    int          tag;
    logic [31:0] header;
    logic [31:0] value;
    bit          voided;
    for (int round = 0; round < 6; round++) begin
        if (wait_between && round > 0)
            wait_status("DRIFT_SEEN", STATUS_DRIFT_SEEN | STATUS_SLIP_SEEN, STATUS_DRIFT_SEEN, 8000);
        post(command_packet(OP_CAPTURE, 0), ST_OK, 1'b0, 32'h0, tag);
        tag_expect[tag] = ST_OK;
        while (tag_state[tag] != TAG_REPLIED)
            @(negedge port.clk);
        if (tag_header[tag][19:16] == ST_DRIFT) begin
            tag_expect[tag] = ST_DRIFT;
            finish(tag, header, voided);
            check(round > 0, $sformatf("%s: the first capture ended DRIFT", what));
            expect_status_field("SLIP_SEEN and DRIFT_SEEN after the DRIFT capture",
                                STATUS_SLIP_SEEN | STATUS_DRIFT_SEEN, 32'h0);
            $display("%s: DRIFT reported by capture %0d", what, round);
            return;
        end
        finish(tag, header, voided);
        buffer = int'(tag_data[tag][0][0]);
        check_buffer($sformatf("%s capture %0d", what, round), buffer, 1'b1, alignment);
        if (round == 0)
            first_alignment = alignment;
        else
            check(alignment == first_alignment,
                  $sformatf("%s capture %0d reported OK with alignment %0d, first capture %0d",
                            what, round, alignment, first_alignment));
    end
    fail($sformatf("%s: no capture ended DRIFT", what));
endtask

virtual task run_drift();
    bring_up();
    tone_setup(6, 18);

    // Feedback 1500 ppm fast, first edges late in the slot
    fb_period_ns = 8.0 * clk_half_ns * (1.0 - 1500.0e-6);
    align_feedback(clk_half_ns + 0.85 * 8.0 * clk_half_ns);
    select_chain(1'b1);
    wait_slots(6);
    drift_captures("feedback fast", 1'b0);

    // Feedback 1500 ppm slow, drift seen between captures
    select_chain(1'b0);
    fb_period_ns = 8.0 * clk_half_ns * (1.0 + 1500.0e-6);
    align_feedback(clk_half_ns + 0.1 * 8.0 * clk_half_ns);
    select_chain(1'b1);
    wait_slots(6);
    drift_captures("feedback slow", 1'b1);
endtask

// ==============================================================================
//  Initial state
// ==============================================================================
function void init_bench();
    errors            = 0;
    checks            = 0;
    slot_count        = 0;
    strobe_before     = 1'b0;
    phase_zero        = 1'b0;
    strobes_seen      = 0;
    last_strobe_cycle = 0;
    first_valid_cycle = -1;
    reset_cycles      = 0;
    fb_align          = 1'b0;
    fb_offset_ns      = 0.0;
    tx_junk           = 1'b1;
    pa_enable         = 1'b0;
    pa_mode           = PA_ROTATE;
    pa_chain          = 0;
    pa_delay          = 3;
    config_taken      = 1'b0;
    config_gap_percent = 0;
    packet_junk       = 1'b0;
    next_tag          = 1;
    next_sequence     = 1;
    last_immediate    = 0;
    packets_sent      = 0;
    sts_ready_percent = 100;
    sts_budget        = -1;
    config_hold       = 1'b0;
    sts_holding       = 1'b0;
    sts_held          = 33'h0;
    expect_notice     = 1'b1;
    notices           = 0;
    words_left        = 0;
    word_index        = 0;
    reply_tag         = 0;
    reply_bad         = 1'b0;
    header_marked     = 1'b0;
    longest_gap       = 0;
    gap_count         = 0;
    file_length       = 0;
    align_result      = 0;
    align_ref_base    = 0;
    for (int tag = 0; tag < 256; tag++) begin
        tag_state[tag]  = TAG_FREE;
        tag_voided[tag] = 1'b0;
        tag_lost[tag]   = 1'b0;
    end
    for (int index = 0; index < 4; index++) begin
        cycle_i[index] = 0;
        cycle_q[index] = 0;
    end
    for (int chain = 0; chain < 2; chain++) begin
        source_mode[chain]  = SOURCE_IDLE;
        source_on[chain]    = 1'b0;
        file_base[chain]    = 0;
        run_left[chain]     = 0;
        run_i[chain]        = 0;
        run_q[chain]        = 0;
        symbol_left[chain]  = 0;
        expect_mode[chain]  = EXPECT_NONE;
        latest_dac[chain]   = -1;
        last_dac[chain]     = 28'h0;
        last_pulse[chain]   = -1;
        measure_gap[chain]  = 1'b0;
        dac_compared[chain] = 0;
        model_restart(chain);
    end
    for (int index = 0; index < HISTORY; index++)
        for (int chain = 0; chain < 2; chain++) begin
            expect_valid[chain][index]  = 1'b0;
            input_history[chain][index] = 32'h0;
            dac_history[chain][index]   = 28'h0;
        end
    shadow_reset();
    identity_image(0);
    identity_image(1);
    tone_inverse = 0;
    for (int candidate = 1; candidate < TONE_PERIOD; candidate += 2)
        if ((candidate * TONE_STEP) % TONE_PERIOD == 1)
            tone_inverse = candidate;

    pin_pending     = 1'b0;
    drive_tx_valid  = 2'b0;
    drive_tx_first  = 2'b0;
    drive_tx_i      = '0;
    drive_tx_q      = '0;
    drive_cfg_valid = 1'b0;
    drive_cfg_data  = 64'h0;
    drive_sts_ready = 1'b0;
endfunction

// ==============================================================================
//  Edges and run selection
// ==============================================================================
function new(virtual jessheim_dpd_tb_ports ports);
    port = ports;
endfunction

function void falling_edge();
    if (cycle == 0)
        return;
    watch_reset();
    watch_slot();
    watch_dac(0);
    watch_dac(1);
    drive_samples();
    watch_status();
    drive_config();
endfunction

function logic [23:0] feedback_sample();
    int source;
    source = latest_dac[pa_chain] - pa_delay;
    if (pa_enable && source >= 0)
        return pa_output(pa_mode, dac_history[pa_chain][source % HISTORY]);
    return 24'h0;
endfunction

function void start();
    real period_ns;
    $timeformat(-9, 3, " ns", 0);
    init_bench();
    if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 7.519;
    void'($urandom(seed));

    // Half periods are rounded to the picosecond so that the default feedback
    // clock of four clk periods stays at one phase against the slot
    clk_half_ns  = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    fb_period_ns = 8.0 * clk_half_ns;
    $display("run %s, seed %0d, clk %0.3f ns", test_name, seed, 2.0 * clk_half_ns);
endfunction

function void end_run();
    $display("run %s: %0d checks, %0d failed, %0d packets, fb_clk %0.3f ns, %0d cycles",
             test_name, checks, errors, packets_sent, fb_period_ns, cycle);
    if (errors == 0 && checks > 0) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL %s: %0d of %0d checks failed", test_name, errors, checks);
        $error("testbench run %s failed", test_name);
    end
    $finish;
endfunction

virtual task run();
    case (test_name)
        "workload":      run_workload();
        "datapath":      run_datapath();
        "window_edges":  run_window_edges();
        "packets":       run_packets();
        "capture_phase": run_capture_phase();
        "capture_idle":  run_capture_idle();
        "resets":        run_resets();
        "lut_access":    run_lut_access();
        "buffers":       run_buffers();
        "drift":         run_drift();
        "references":    run_references();
        "training":      run_training();
        default:         fail($sformatf("unknown run %s", test_name));
    endcase
    end_run();
endtask

endclass

// ==============================================================================
//  Top level
// ==============================================================================
module jessheim_dpd_tb;

jessheim_dpd_tb_ports ports ();

jessheim_dpd dut (
    .clk        (ports.clk),
    .rst_n      (ports.rst_n),
    .fb_clk     (ports.fb_clk),
    .fb_rst_n   (ports.fb_rst_n),
    .tx_strobe  (ports.tx_strobe),
    .tx0_valid  (ports.tx_valid[0]),
    .tx0_first  (ports.tx_first[0]),
    .tx0_i      (ports.tx_i[0]),
    .tx0_q      (ports.tx_q[0]),
    .tx1_valid  (ports.tx_valid[1]),
    .tx1_first  (ports.tx_first[1]),
    .tx1_i      (ports.tx_i[1]),
    .tx1_q      (ports.tx_q[1]),
    .cfg_valid  (ports.cfg_valid),
    .cfg_data   (ports.cfg_data),
    .cfg_ready  (ports.cfg_ready),
    .sts_valid  (ports.sts_valid),
    .sts_last   (ports.sts_last),
    .sts_data   (ports.sts_data),
    .sts_ready  (ports.sts_ready),
    .dac0_valid (ports.dac0_valid),
    .dac0_i     (ports.dac0_i),
    .dac0_q     (ports.dac0_q),
    .dac1_valid (ports.dac1_valid),
    .dac1_i     (ports.dac1_i),
    .dac1_q     (ports.dac1_q),
    .fb_i       (ports.fb_i),
    .fb_q       (ports.fb_q),
    .scan_mode  (ports.scan_mode),
    .scan_en    (ports.scan_en),
    .scan_in    (ports.scan_in),
    .scan_out   (ports.scan_out)
);

jessheim_dpd_bench bench;
bit                ready = 1'b0;

always @(posedge ports.clk)
    if (ready)
        bench.cycle++;

always @(negedge ports.clk)
    if (ready) begin
        bench.falling_edge();
        ports.tx_valid  = bench.drive_tx_valid;
        ports.tx_first  = bench.drive_tx_first;
        ports.tx_i      = bench.drive_tx_i;
        ports.tx_q      = bench.drive_tx_q;
        ports.cfg_valid = bench.drive_cfg_valid;
        ports.cfg_data  = bench.drive_cfg_data;
        ports.sts_ready = bench.drive_sts_ready;
    end

// Reset pin changes requested by the testbench
task automatic apply_pin();
    #(bench.pin_delay_ns);
    if (bench.pin_name == bench.PIN_CORE_RESET)
        ports.rst_n = bench.pin_value;
    else
        ports.fb_rst_n = bench.pin_value;
    bench.pin_pending = 1'b0;
endtask

always @(posedge ports.clk)
    if (ready && bench.pin_pending && bench.pin_on_rise)
        apply_pin();

always @(negedge ports.clk)
    if (ready && bench.pin_pending && !bench.pin_on_rise)
        apply_pin();

always @(posedge ports.fb_clk)
    if (ready)
        {ports.fb_i, ports.fb_q} <= bench.feedback_sample();

// Both resets fall just after time 0, so they act before the first clk edge
initial begin
    #0.1;
    ports.rst_n    = 1'b0;
    ports.fb_rst_n = 1'b0;
end

// Clocks
initial begin
    wait (ready);
    forever begin
        #(bench.clk_half_ns);
        ports.clk = ~ports.clk;
    end
end

// An alignment request places the next fb_clk rising edge fb_offset_ns after a
// sampling edge, which sets the feedback phase against the slot
initial begin
    wait (ready);
    #(bench.fb_period_ns / 3.0);
    forever begin
        if (bench.fb_align) begin
            bench.fb_align = 1'b0;
            do
                @(negedge ports.clk);
            while (ports.tx_strobe !== 1'b1);
            @(posedge ports.clk);
            #(bench.fb_offset_ns);
        end else begin
            #(bench.fb_period_ns / 2.0);
        end
        ports.fb_clk = 1'b1;
        #(bench.fb_period_ns / 2.0);
        ports.fb_clk = 1'b0;
    end
end

// Watchdog
initial begin
    wait (ready);
    #(3_000_000.0);
    bench.fail("watchdog: the run did not end within 3 ms");
    bench.end_run();
end

initial begin
    bench = new(ports);
    bench.start();
    ready = 1'b1;
    bench.run();
end

endmodule
