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
localparam logic [31:0] STATUS_RESERVED    = 32'h0000_0040;
localparam logic [31:0] STATUS_LAG_SET     = 32'h0000_0080;
localparam logic [31:0] STATUS_BUFFERS     = 32'h0000_0F00;
localparam logic [31:0] STATUS_FILL0       = 32'h0000_1000;
localparam logic [31:0] STATUS_FILL1       = 32'h0000_2000;
localparam logic [31:0] STATUS_LAG         = 32'h0000_C000;
localparam logic [31:0] STATUS_AUTO_ERRORS = 32'h00FF_0000;
localparam logic [31:0] STATUS_REALIGNS    = 32'hFF00_0000;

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

// Calibrated lag of each chain as STATUS first showed it (0 until then), and
// whether the chain was selected for pairing since the core reset
int          chain_lag     [2];
bit          chain_paired  [2];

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
//  Feedback clock and pairing lag
// ==============================================================================
// Every fb_clk edge is recorded with its time and the DAC sample that its
// feedback was made from, and every slot with the cycle of its sampling edge.
// From these the bench works out the age that pairing reads for any feedback
// sample and reference, with no view inside the design.
//
// A sample driven at an fb_clk edge is taken by the port register at the next
// edge and written into the FIFO at the one after (FB_WRITE_EDGES). The first
// clk edge after that write loads the first synchronizer flop, and the pop
// comes POP_CYCLES edges later, behind the second flop and the extra register.
// A reference is pushed PUSH_CYCLES after its sampling edge, once the capture
// unit's envelope has binned the strobe of cycle E + 8. A clk edge at the same
// time as the write sees the old pointer, as a flop does in simulation.
localparam int FB_EDGES       = 65536;
localparam int FB_WRITE_EDGES = 2;
localparam int POP_CYCLES     = 2;
localparam int PUSH_CYCLES    = 14;
localparam int NO_AGE         = -1000;
localparam real NO_LAG        = -1000.0;

// Pairing rules of the specification
localparam int CALIBRATION_PAIRS = 8;
localparam int LAG_BASE          = 5;
localparam int RUN_PAIRS         = 8;
localparam int REALIGN_ERROR     = 3;
localparam int RECORD_ERROR      = 2;
localparam int DRIFT_ERROR       = 4;

// Largest jitter that a run gives fb_clk
localparam int JITTER_PS = 3;

// A capture that waits longer than this many pairs has missed a realignment
localparam int WAIT_PAIRS = RUN_PAIRS + 10;

// A realignment held back by a recording capture follows within this many cycles
localparam int HOLD_CYCLES = 1100;

// Feedback clock
real         fb_ppm;
int          fb_jitter_ps;
real         fb_shift_ns;
real         fb_slew_ns;
bit          fb_untied;
real         watchdog_ns;

// Edge and slot records
longint      fb_edges;
longint      fb_edge_ps    [FB_EDGES];
int          fb_edge_dac   [FB_EDGES];
bit          fb_edge_chain [FB_EDGES];
logic [23:0] fb_edge_value [FB_EDGES];
longint      slot_edge     [HISTORY];
bit          clock_checked;

function void init_feedback_clock();
    fb_ppm        = 0.0;
    fb_jitter_ps  = 0;
    fb_shift_ns   = 0.0;
    fb_slew_ns    = 0.05;
    fb_untied     = 1'b0;
    if ($value$plusargs("watchdog_ms=%f", watchdog_ns))
        watchdog_ns *= 1.0e6;
    else
        watchdog_ns = 3_000_000.0;
    fb_edges      = 0;
    clock_checked = 1'b0;
endfunction

// The simulator rounds $realtime to the time unit inside a cast, so it is
// read into a real first
function longint time_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
endfunction

function longint half_ps();
    return longint'(clk_half_ns * 1000.0);
endfunction

// Offset of fb_clk against a quarter of clk, positive when fb_clk is fast
function void set_offset_ppm(real ppm);
    fb_ppm       = ppm;
    fb_period_ns = 8.0 * clk_half_ns / (1.0 + ppm * 1.0e-6);
endfunction

function real feedback_jitter_ns();
    if (fb_jitter_ps <= 0)
        return 0.0;
    return real'(int'($urandom_range(0, 2 * fb_jitter_ps)) - fb_jitter_ps) / 1000.0;
endfunction

// Time of a rising edge with its jitter. Where the drift runs ask for it, an
// edge that would fall on the same picosecond as a clk rising edge comes 1 ps
// later, because the simulator orders such a pair of edges in no fixed way.
function real feedback_rise_ns(real ideal_ns);
    real    rise_ns;
    longint rise_ps;
    rise_ns = ideal_ns + feedback_jitter_ns();
    rise_ps = longint'(rise_ns * 1000.0);
    if (fb_untied && rise_ps % (2 * half_ps()) == half_ps())
        rise_ns += 0.001;
    return rise_ns;
endfunction

// A requested phase shift is spread over the edges, at most fb_slew_ns each
function real feedback_shift_ns();
    real step;
    step = fb_shift_ns;
    if (step > fb_slew_ns)
        step = fb_slew_ns;
    if (step < -fb_slew_ns)
        step = -fb_slew_ns;
    fb_shift_ns -= step;
    return step;
endfunction

function logic [23:0] feedback_edge();
    int index;
    int source;
    index  = int'(fb_edges % FB_EDGES);
    source = latest_dac[pa_chain] - pa_delay;
    fb_edge_ps[index]    = time_ps();
    fb_edge_dac[index]   = (pa_enable && source >= 0) ? source : -1;
    fb_edge_chain[index] = pa_chain[0];
    fb_edge_value[index] = feedback_sample();
    fb_edges++;
    return fb_edge_value[index];
endfunction

// The pairing model counts clk edges from their times, so the clock must have
// its first rising edge at half a period
function void watch_slot_edge();
    if (port.rst_n !== 1'b1)
        return;
    if (!clock_checked) begin
        clock_checked = 1'b1;
        check(time_ps() == 2 * cycle * half_ps(),
              $sformatf("clk falling edge of cycle %0d at %0d ps, expected %0d ps", cycle, time_ps(),
                        2 * cycle * half_ps()));
    end
    if (phase_zero)
        slot_edge[(slot_count - 1) % HISTORY] = cycle;
endfunction

// First clk edge after a time; an edge at the same time comes too early
function longint edge_after(longint ps);
    return (ps + half_ps()) / (2 * half_ps()) + 1;
endfunction

function bit edge_recorded(longint rise);
    return rise >= 0 && rise < fb_edges && fb_edges - rise < FB_EDGES - 16;
endfunction

function longint pop_cycle(longint rise);
    if (!edge_recorded(rise) || rise + FB_WRITE_EDGES >= fb_edges)
        return -1;
    return edge_after(fb_edge_ps[(rise + FB_WRITE_EDGES) % FB_EDGES]) + POP_CYCLES;
endfunction

function int chain_delay(int chain);
    return int'((register_shadow[REG_DELAY] >> (8 * chain)) & 32'hFF);
endfunction

function longint push_cycle(int chain, int reference);
    int slot;
    slot = reference + chain_delay(chain);
    if (reference < 0 || slot >= slot_count || slot_count - slot > HISTORY - 16)
        return -1;
    return slot_edge[slot % HISTORY] + PUSH_CYCLES;
endfunction

// Age that pairing reads for the feedback of an edge paired with a reference
// (input slot of the reference sample)
function int pair_age(int chain, longint rise, int reference);
    longint pop;
    longint push;
    pop  = pop_cycle(rise);
    push = push_cycle(chain, reference);
    if (pop < 0 || push < 0)
        return NO_AGE;
    return int'(pop - push);
endfunction

// True lag of a pair in cycles: from the clk edge that pushed its reference to
// the FIFO write of its feedback. The age reads it through the synchronizers,
// up to one cycle later, so only lag differences are compared.
function real true_lag(int chain, longint rise, int reference);
    longint push;
    push = push_cycle(chain, reference);
    if (push < 0 || !edge_recorded(rise) || rise + FB_WRITE_EDGES >= fb_edges)
        return NO_LAG;
    return real'(fb_edge_ps[(rise + FB_WRITE_EDGES) % FB_EDGES]) / real'(2 * half_ps()) - real'(push);
endfunction

// Latest fb_clk edge whose sample has been popped by the given cycle
function longint last_popped(longint by_cycle);
    longint rise;
    rise = fb_edges - FB_WRITE_EDGES - 1;
    while (edge_recorded(rise) && pop_cycle(rise) > by_cycle)
        rise--;
    return rise;
endfunction

// Time in ps from the last clk edge at or before the FIFO write of an edge's sample
function longint write_phase_ps(longint rise);
    longint written;
    written = fb_edge_ps[(rise + FB_WRITE_EDGES) % FB_EDGES];
    return (written + half_ps()) % (2 * half_ps());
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
    if (address == REG_CONTROL) begin
        control_changed(old_value, register_shadow[address]);
        if (data & SELECT)
            chain_paired[data[4]] = 1'b1;
    end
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
    check_status(value);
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
//  STATUS fields of pairing
// ==============================================================================
function void forget_lags();
    for (int chain = 0; chain < 2; chain++) begin
        chain_lag[chain]    = 0;
        chain_paired[chain] = 1'b0;
    end
endfunction

function int status_lag(logic [31:0] value);
    return value[7] ? 5 + int'(value[15:14]) : 0;
endfunction

function int status_realigns(logic [31:0] value);
    return int'(value[31:24]);
endfunction

// Every STATUS read: bit 6 is reserved, LAG is 0 until LAG_SET, and the lag
// that a chain first shows stays until the core reset, whatever else happens
function void check_status(logic [31:0] value);
    int chain;
    chain = int'(register_shadow[REG_CONTROL][4]);
    checks++;
    if (value[6] !== 1'b0)
        fail($sformatf("STATUS %h: reserved bit 6 reads 1", value));
    if (!value[7] && value[15:14] != 2'd0)
        fail($sformatf("STATUS %h: LAG is %0d while LAG_SET is 0", value, value[15:14]));
    if (value[7] && !chain_paired[chain])
        fail($sformatf("STATUS %h: LAG_SET for chain %0d, which was not selected since the core reset", value, chain));
    if (!value[7] && chain_lag[chain] != 0)
        fail($sformatf("STATUS %h: LAG_SET of chain %0d cleared without a core reset (L was %0d)", value, chain,
                       chain_lag[chain]));
    if (value[7]) begin
        if (chain_lag[chain] == 0)
            chain_lag[chain] = status_lag(value);
        else if (status_lag(value) != chain_lag[chain])
            fail($sformatf("STATUS %h: chain %0d lag %0d, earlier %0d, without a core reset", value, chain,
                           status_lag(value), chain_lag[chain]));
    end
endfunction

// Polls until the selected chain shows LAG_SET and returns its lag
virtual task wait_lag(input string what, input int limit, output int lag);
    wait_status($sformatf("LAG_SET (%s)", what), STATUS_LAG_SET, STATUS_LAG_SET, limit);
    lag = chain_lag[register_shadow[REG_CONTROL][4]];
endtask

virtual task expect_no_lag(input string what);
    expect_status_field($sformatf("LAG_SET and LAG %s", what), STATUS_LAG_SET | STATUS_LAG, 32'h0);
endtask

virtual task read_realigns(output int count);
    logic [31:0] value;
    read_status(value);
    count = status_realigns(value);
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
    forget_lags();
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
    // fb_clk at the ADC rate of the grade under test, four clk periods of
    // +period_ns; +workload_fb_ns sets another period
    if (!$value$plusargs("period_ns=%f", fb_period_ns))
        fb_period_ns = 7.519;
    fb_period_ns = 4.0 * fb_period_ns;
    void'($value$plusargs("workload_fb_ns=%f", fb_period_ns));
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
    int  realigns;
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
        expect_status_field("LOCKED, LAG_SET and no SLIP_SEEN", STATUS_LOCKED | STATUS_SLIP_SEEN | STATUS_LAG_SET,
                            STATUS_LOCKED | STATUS_LAG_SET);

        // The lock at a new phase can take a reference one sample from the
        // calibration, which one realignment brings back
        read_realigns(realigns);
        check(realigns <= 1, $sformatf("feedback phase %0.3f ns: %0d realignments since the lock at a fixed phase",
                                       offsets[step], realigns));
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
    int          buffer;
    int          full_buffer;
    int          first_alignment;
    int          alignment;
    int          lag;
    int          capture_tag;
    logic [31:0] header;
    logic [31:0] value;
    bit          voided;

    bring_up();
    tone_setup(40, 52);
    wait_slots(300);

    // The delay line still holds valid-flagged words from before the reset.
    // The core reset clears the lag, so the capture waits for the calibration.
    read_status(value);
    check(value[7] == 1'b0 && chain_paired[0] == 1'b0, $sformatf("STATUS %h before any selection", value));
    select_chain(1'b1);
    wait_lag("before the core reset", 400, lag);
    select_chain(1'b0);
    core_reset(6);
    expect_no_lag("after the core reset");
    tone_setup(40, 0);
    select_chain(1'b1);
    post(command_packet(OP_CAPTURE, 0), ST_FLAGGED, 1'b0, 32'h0, capture_tag);
    while (tag_state[capture_tag] == TAG_QUEUED)
        @(negedge port.clk);
    wait_cycles(12);
    expect_status_field("CAPTURE and LAG_SET just after a CAPTURE that waits for the calibration",
                        STATUS_CAPTURE | STATUS_LAG_SET, 32'h1);
    finish(capture_tag, header, voided);
    expect_status_field("LAG_SET after the calibration", STATUS_LAG_SET, STATUS_LAG_SET);
    expect_status_field("buffers after a capture right after reset", STATUS_BUFFERS, 32'h0);

    wait_slots(50);
    capture(ST_OK, buffer);
    check_buffer("capture after the delay line filled", buffer, 1'b1, first_alignment);
    full_buffer = buffer;

    // Long idle time with pairing running, then a capture across the burst start
    source_on[0] = 1'b0;
    wait_slots(700);
    expect_status_field("no SLIP_SEEN in the idle time, LOCKED", STATUS_SLIP_SEEN | STATUS_LOCKED | STATUS_LAG_SET,
                        STATUS_LOCKED | STATUS_LAG_SET);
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

    // A CAPTURE is held back until fb_rst_n rises, then taken at the next
    // edge. The clk side still sees the feedback reset then, so the capture
    // waits for the lock after it and must complete.
    config_hold = 1'b1;
    post(command_packet(OP_CAPTURE, 0), ST_OK, 1'b0, 32'h0, capture_tag);
    set_pin(PIN_FEEDBACK_RESET, 1'b1, 1'b1, clk_half_ns * 0.3);
    release_cycle = cycle;
    config_hold   = 1'b0;
    while (tag_state[capture_tag] == TAG_QUEUED)
        @(negedge port.clk);
    check(tag_transfer[capture_tag] == release_cycle + 1,
          $sformatf("CAPTURE taken %0d cycles after fb_rst_n rose", tag_transfer[capture_tag] - release_cycle));
    finish(capture_tag, header, voided);
    buffer = int'(tag_data[capture_tag][0][0]);
    check_buffer("capture right after the feedback reset", buffer, 1'b1, alignment[1]);
    expect_status_field("LAG_SET kept through the feedback reset", STATUS_LAG_SET, STATUS_LAG_SET);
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
    expect_no_lag("after the core reset in mid-reply");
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
    expect_status_field("LAG_SET recalibrated after the core reset", STATUS_LAG_SET, STATUS_LAG_SET);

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

// A FILL is accepted late in an automatic capture of its own chain, so the
// capture completes while the fill still writes port B. The training of that
// capture must not start before the FILL reply is posted, and it must start
// from the filled LUTs. SELECT is cleared once the training runs, so the next
// automatic capture fails and no second training follows before ABORT.
virtual task fill_during_auto(input int chain);
    int          fill_tag;
    int          busy_tag;
    int          busy_tags [$];
    int          buffer;
    longint      recording;
    bit          completed;
    bit          flooded;
    bit          started;
    bit          training;
    logic [31:0] value;
    logic [31:0] header;
    logic [31:0] data0;
    logic [31:0] loop_gain;
    bit          voided;
    string       what;

    what     = $sformatf("chain %0d automatic training after a FILL", chain);
    pa_chain = chain;
    select_train_chain(chain);
    wait_slots(8);
    command(OP_AUTO, 0, ST_OK, data0);
    wait_status("CAPTURE recording", STATUS_CAPTURE, 32'h2, 400);
    recording = cycle;

    // FILL about 130 cycles before the capture completes
    while (cycle < recording + 880)
        @(negedge port.clk);
    read_status(value);
    check(value[1:0] == 2'd2 && value[11:8] == 4'h0,
          $sformatf("%s: STATUS %h before the FILL, expected a capture recording into a FREE buffer", what, value));
    post(command_packet(OP_FILL, chain), ST_OK, 1'b0, 32'h0, fill_tag);

    // Poll until the training shows, which must not be while FILLn is set
    completed = 1'b0;
    flooded   = 1'b0;
    started   = 1'b0;
    buffer    = 0;
    while (!started && cycle < recording + 3000) begin
        read_status(value);
        training = value[2] || value[9:8] == 2'd2 || value[11:10] == 2'd2;
        if (training && value[12 + chain])
            fail($sformatf("%s: STATUS %h shows the training running while FILL%0d is still set", what, value, chain));
        if (!completed && value[11:8] != 4'h0) begin
            completed = 1'b1;
            check(value[12 + chain] == 1'b1,
                  $sformatf("%s: the capture completed after the FILL had replied (STATUS %h)", what, value));
            post(command_packet(OP_FILL, chain), ST_BUSY, 1'b0, 32'h0, busy_tag);
            busy_tags.push_back(busy_tag);
        end

        // Send a FILL in every cycle around the fill's end, so that one meets
        // the first cycle of the training, which no other busy term covers
        if (!flooded && cycle >= tag_transfer[fill_tag] + 236) begin
            flooded = 1'b1;
            for (int index = 0; index < 48; index++) begin
                post(command_packet(OP_FILL, chain), ST_BUSY, 1'b0, 32'h0, busy_tag);
                busy_tags.push_back(busy_tag);
            end
        end
        if (training) begin
            started = 1'b1;
            buffer  = value[9:8] == 2'd2 ? 0 : 1;
            check(tag_state[fill_tag] == TAG_REPLIED,
                  $sformatf("%s: STATUS %h showed the training before the FILL reply", what, value));
        end
    end
    check(completed && started, $sformatf("%s: no training seen within 3,000 cycles of the capture start", what));
    select_chain(1'b0);
    finish(fill_tag, header, voided);
    while (busy_tags.size() > 0)
        finish(busy_tags.pop_front(), header, voided);
    identity_image(chain);

    wait_status("automatic training ended", STATUS_TRAINING, 32'h0, 1200);
    command(OP_ABORT, 0, ST_OK, data0);
    expect_status_field("after the automatic training and ABORT",
                        STATUS_CAPTURE | STATUS_TRAINING | STATUS_AUTO | STATUS_BUFFERS | STATUS_AUTO_ERRORS,
                        32'h0001_0000);

    // Adaptation from the identity gains
    take_train_words(what, buffer);
    loop_gain   = register_shadow[chain == 0 ? REG_LOOP_GAIN0 : REG_LOOP_GAIN1];
    train_image = lut_image[chain];
    train_model(loop_gain, int'(register_shadow[REG_ADAPT][4:0]));
    lut_image[chain] = train_image;
    reg_read(REG_TRAIN_CYCLES, value);
    $display("%s: buffer %0d, %0d updates, %0d saturated steps, %0d cycles", what, buffer, train_updates,
             train_saturated, value);
    check(value > 32'd0 && value <= TRAIN_LIMIT, $sformatf("%s: TRAIN_CYCLES %h", what, value));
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

    fill_during_auto(0);
    fill_during_auto(1);
endtask

// ==============================================================================
//  Runs: drift_short, drift_track, drift_lock, drift_settle, drift_outside
// ==============================================================================
// Pairing is followed on the bench side as the reference slot less the fb_clk
// edge of its feedback (the pairing offset). It changes by one at each
// realignment, and the bench finds each realignment's place from its own ages.

// Pairing state
int          lag_chain;
int          lag_of        [2];
int          align_of      [2];
bit          lag_known     [2];
int          pairing;
int          pairings      [$];
int          realigns_seen;
int          realign_sign;
bit          tracking;
bit          auto_running;
int          auto_errors;
longint      phase_edge;
longint      scan_edge;
int          run_late;
int          run_early;
longint      due_edge;
int          due_sign;
bit          due_reported;
bit          status_reported;
int          last_buffer;

// Options of the runs
string       lag_fault;
real         run_ppm;
real         run_samples;
string       run_mode;
int          run_edge;

// True lag of each chain's calibration pairs, and the bound on the true lag
// error of a recorded pair, which follows the run's largest offset
real         calibrated_true [2];
real         lag_bound;

// Pops at which a capture was recording, as fb_clk edges, from the manual
// captures read back. Automatic sessions are kept as cycle spans, in which
// the bench cannot tell.
longint      record_first  [$];
longint      record_last   [$];
longint      auto_first    [$];
longint      auto_last     [$];
longint      capture_open;
int          counts_cleared;

// Figures
int          figure_realigns;
int          figure_lag_error;
real         figure_true_error;
int          figure_wait;
int          figure_neighbours;
bit          figures_at_end;
int          pairs_checked;
int          captures_made;
int          captures_drift;
int          neighbour_reported;
int          segment_first_edge;
int          segment_length;
// Set to -1 outside check_pairs: the simulator took a value assigned before
// that function's loop as the value after it
longint      recording_edge = -1;

// ------------------------------------------------------------------------------
//  Realignment scan
// ------------------------------------------------------------------------------
// Whether a capture was recording at the start of the pop of an edge: 1, 0,
// or -1 while the bench cannot tell (a capture not yet read back, or an
// automatic session)
function int recording_at(longint rise);
    longint pop;
    while (record_last.size() > 0 && record_last[0] < rise - 4) begin
        void'(record_first.pop_front());
        void'(record_last.pop_front());
    end
    foreach (record_first[index])
        if (rise >= record_first[index] && rise <= record_last[index])
            return 1;
    pop = pop_cycle(rise);
    if (capture_open >= 0 && pop >= capture_open)
        return -1;
    foreach (auto_first[index])
        if (pop >= auto_first[index] && (auto_last[index] < 0 || pop <= auto_last[index]))
            return -1;
    return 0;
endfunction

// Runs the specification's run counts over the pops up to a cycle and stops at
// the pop after the eighth pair of a run, where the realignment falls due.
// While a capture records the count of 8 waits, and a pair outside its run
// clears it.
function void scan_pairs(longint until_cycle);
    longint pop;
    int     age;
    int     error;
    int     run_pairs;
    run_pairs = RUN_PAIRS + (lag_fault == "run" ? 40 : 0);
    forever begin
        pop = pop_cycle(scan_edge);
        if (pop < 0 || pop > until_cycle)
            return;
        if (due_edge >= 0 && recording_at(scan_edge) != 1)
            return;
        age   = pair_age(lag_chain, scan_edge, int'(scan_edge) + pairing);
        error = age == NO_AGE ? 8 : age - lag_of[lag_chain];
        run_late  = error >= REALIGN_ERROR ? (run_late < run_pairs ? run_late + 1 : run_late) : 0;
        run_early = error <= -REALIGN_ERROR ? (run_early < run_pairs ? run_early + 1 : run_early) : 0;
        if (due_edge >= 0 && (due_sign > 0 ? run_late : run_early) == 0 && lag_fault != "hold") begin
            $display("edge %0d (pop cycle %0d): a pair at a lag error of %0d clears the count of %0d that waited since edge %0d for the recording capture",
                     scan_edge, pop, error, run_pairs, due_edge);
            counts_cleared++;
            due_edge = -1;
        end
        if (due_edge < 0 && (run_late >= run_pairs || run_early >= run_pairs)) begin
            due_edge     = scan_edge;
            due_sign     = run_late >= run_pairs ? 1 : -1;
            due_reported = 1'b0;
        end
        scan_edge++;
    end
endfunction

function void restart_scan(longint rise);
    scan_edge = rise;
    run_late  = 0;
    run_early = 0;
    due_edge  = -1;
endfunction

// A skip pairs the next pop one reference later, a discard one earlier
function void realign_seen(longint when);
    int expected;
    expected = lag_fault == "sign" ? -realign_sign : realign_sign;
    if (due_edge < 0) begin
        fail($sformatf("REALIGNS rose to %0d by cycle %0d, but no run of %0d pairs at a lag error of %0d or more has come since edge %0d",
                       realigns_seen + 1, when, RUN_PAIRS, REALIGN_ERROR, scan_edge));
        due_sign = expected != 0 ? expected : 1;
        due_edge = scan_edge;
    end else begin
        checks++;
        if (pop_cycle(scan_edge) > when + 2)
            fail($sformatf("REALIGNS rose to %0d by cycle %0d, before the first pop after the eighth pair of the run (edge %0d) that no recording capture held (edge %0d, cycle %0d)",
                           realigns_seen + 1, when, due_edge, scan_edge, pop_cycle(scan_edge)));
        if (expected != 0)
            check(due_sign == expected,
                  $sformatf("realignment %0d by cycle %0d is a %s, while the offset of %0.1f ppm calls for a %s",
                            realigns_seen + 1, when, due_sign > 0 ? "skip" : "discard", fb_ppm,
                            expected > 0 ? "skip" : "discard"));
    end
    pairing += due_sign;
    pairings.push_back(pairing);
    realigns_seen++;
    figure_realigns++;
    restart_scan(scan_edge > due_edge ? scan_edge : due_edge + 1);
endfunction

// ------------------------------------------------------------------------------
//  STATUS polls
// ------------------------------------------------------------------------------
function void take_status(logic [31:0] value, longint when);
    int realigns;
    if (!tracking)
        return;
    checks++;
    if ((value[4] !== 1'b1 || value[5] !== 1'b0 || value[7] !== 1'b1 || status_lag(value) != lag_of[lag_chain])
        && !status_reported) begin
        fail($sformatf("STATUS %h at cycle %0d: expected LOCKED, no SLIP_SEEN, LAG_SET and LAG %0d", value, when,
                       lag_of[lag_chain] - LAG_BASE));
        status_reported = 1'b1;
    end
    checks++;
    if (auto_running && int'(value[23:16]) > auto_errors) begin
        fail($sformatf("STATUS %h at cycle %0d: %0d automatic captures failed", value, when, value[23:16]));
        auto_errors = int'(value[23:16]);
    end
    scan_pairs(when);
    realigns = status_realigns(value);
    if (realigns < realigns_seen) begin
        fail($sformatf("REALIGNS fell from %0d to %0d by cycle %0d, so pairing locked again", realigns_seen,
                       realigns, when));
        realigns_seen = realigns;
    end
    while (realigns_seen < realigns) begin
        realign_seen(when);
        scan_pairs(when);
    end
    // A realignment at a pop that no capture held shows within a few cycles
    if (due_edge >= 0 && !due_reported && pop_cycle(scan_edge) >= 0
        && pop_cycle(scan_edge) + (recording_at(scan_edge) == 0 ? 64 : HOLD_CYCLES) < when) begin
        fail($sformatf("no realignment by cycle %0d at the pop of edge %0d, although edge %0d was the eighth pair at a lag error of %0d or more (cycle %0d, FIFO writes %0d ps after a clk edge, ages %0d to %0d against L = %0d)",
                       when, scan_edge, due_edge, due_sign * REALIGN_ERROR, pop_cycle(due_edge), write_phase_ps(due_edge),
                       pair_age(lag_chain, due_edge - 7, int'(due_edge - 7) + pairing),
                       pair_age(lag_chain, due_edge, int'(due_edge) + pairing), lag_of[lag_chain]));
        due_reported = 1'b1;
    end
endfunction

virtual task poll_status(output logic [31:0] value, output longint when);
    int          tag;
    logic [31:0] header;
    bit          voided;
    post(reg_read_packet(REG_STATUS), ST_OK, 1'b0, 32'h0, tag);
    finish(tag, header, voided);
    value = tag_data[tag][0];
    when  = tag_transfer[tag];
    take_status(value, when);
endtask

virtual task idle_polling(input int cycles);
    logic [31:0] value;
    longint      when;
    longint      until_cycle;
    until_cycle = cycle + cycles;
    while (cycle < until_cycle) begin
        poll_status(value, when);
        wait_cycles(200);
    end
endtask

// ------------------------------------------------------------------------------
//  Recorded pairs
// ------------------------------------------------------------------------------
// Finds the fb_clk edge of a recorded feedback sample: the one, of those with
// its value since the bring-up, from which the most following entries go on
// edge by edge (the latest on a tie)
function longint find_edge(int entry);
    longint rise;
    longint best;
    int     best_length;
    int     length;
    int     candidates;
    best        = -1;
    best_length = 0;
    candidates  = 0;
    rise        = fb_edges - FB_WRITE_EDGES - 1;
    while (rise >= phase_edge && edge_recorded(rise) && candidates < 8) begin
        if (fb_edge_value[rise % FB_EDGES] == capture_readback[entry][23:0]) begin
            candidates++;
            length = 1;
            while (entry + length < PAIRS && rise + length < fb_edges && capture_read_ok[entry + length]
                   && fb_edge_value[(rise + length) % FB_EDGES] == capture_readback[entry + length][23:0])
                length++;
            if (length > best_length) begin
                best        = rise;
                best_length = length;
            end
        end
        rise--;
    end
    return best;
endfunction

// Checks every pair read back from a buffer. Each run of entries from
// consecutive fb_clk edges is one capture's recording, and entry 0 is a
// capture's first pair. For a manual capture the command cycle and the
// pairing before it also show whether an earlier pair was passed over.
// The true lag of a recorded pair must lie within lag_bound of the
// calibration, and within three cycles for a capture's first pair. A pair
// may hold the feedback of the DAC sample next to the one of the calibration,
// which is counted; one further away fails.
function void check_pairs(string what, int chain, longint command_cycle, int pairing_before, bit older,
                          output int segments, output int first_pairing);
    longint      rise;
    int          reference;
    int          dac;
    int          age;
    int          error;
    int          offset;
    int          segment_pairing;
    int          neighbours;
    int          lag_misses;
    int          bound_misses;
    int          far_misses;
    int          unknown;
    int          shift;
    real         lag_error;
    real         magnitude;
    real         bound;
    real         jitter;
    int          x_i;
    int          x_q;
    bit          new_segment;
    bit          usable;
    logic [63:0] word;
    segments      = 0;
    first_pairing = 0;
    neighbours    = 0;
    lag_misses    = 0;
    bound_misses  = 0;
    far_misses    = 0;
    unknown       = 0;
    rise          = -1;
    jitter        = 2.0 * real'(JITTER_PS) / real'(2 * half_ps());
    segment_first_edge = -1;
    segment_length     = 0;
    for (int entry = 0; entry < PAIRS; entry++) begin
        word   = capture_readback[entry];
        usable = capture_read_ok[entry];
        if (!usable) begin
            fail($sformatf("%s: entry %0d was not read", what, entry));
            rise = -1;
        end

        // Feedback edge: the next one, or the start of another recording
        if (usable) begin
            new_segment = !(rise >= 0 && rise + 1 < fb_edges && fb_edge_value[(rise + 1) % FB_EDGES] == word[23:0]);
            if (new_segment) begin
                rise = find_edge(entry);
                segments++;
                if (rise < 0 && older && entry > 0) begin
                    unknown++;
                    usable = 1'b0;
                end else if (rise < 0) begin
                    fail($sformatf("%s: entry %0d holds feedback %h, which no fb_clk edge since the bring-up carried",
                                   what, entry, word[23:0]));
                    usable = 1'b0;
                end else if (entry > 0) begin
                    $display("%s: entry %0d starts another recording, at edge %0d", what, entry, rise);
                end
            end else begin
                rise++;
            end
        end

        // Reference and feedback
        if (usable) begin
            x_i       = signed_field(word[51:38], 14);
            x_q       = signed_field(word[37:24], 14);
            reference = find_slot(chain, x_i, x_q, slot_count - 1);
            dac       = fb_edge_dac[rise % FB_EDGES];
            checks++;
            if (word[63:59] !== 5'b00001 || word[58:52] != envelope_bin(x_i, x_q, model_scale(), model_shift())
                || reference < 0 || dac < 0 || fb_edge_chain[rise % FB_EDGES] != chain[0]) begin
                fail($sformatf("%s entry %0d holds %h: flag %b, bin %0d (expected %0d), reference slot %0d, feedback edge %0d from DAC sample %0d of chain %0d",
                               what, entry, word, word[59], word[58:52], envelope_bin(x_i, x_q, model_scale(), model_shift()),
                               reference, rise, dac, fb_edge_chain[rise % FB_EDGES]));
                usable = 1'b0;
            end
        end

        if (usable) begin
            pairs_checked++;
            offset = reference - int'(rise);
            if (entry == 0) begin
                first_pairing = offset;
                recording_edge    = rise;
            end

            // Pairing by order inside a recording
            if (!new_segment)
                check(offset == segment_pairing,
                      $sformatf("%s entry %0d pairs reference slot %0d with edge %0d, a pairing offset of %0d after %0d in the same recording",
                                what, entry, reference, rise, offset, segment_pairing));
            segment_pairing = offset;

            if (segments == 1 && (entry == 0 || !new_segment)) begin
                segment_first_edge = entry == 0 ? rise : segment_first_edge;
                segment_length     = entry + 1;
            end

            // Lag error that pairing read, which DRIFT keeps within three cycles
            age   = pair_age(chain, rise, reference);
            error = age == NO_AGE ? 99 : age - lag_of[chain];
            if (age != NO_AGE && (error < 0 ? -error : error) > figure_lag_error)
                figure_lag_error = error < 0 ? -error : error;
            checks++;
            if (error > REALIGN_ERROR || error < -REALIGN_ERROR) begin
                if (lag_misses == 0)
                    fail($sformatf("%s entry %0d: reference slot %0d pushed in cycle %0d, its feedback (edge %0d) popped in cycle %0d, a lag of %0d against L = %0d, so the capture missed DRIFT",
                                   what, entry, reference, push_cycle(chain, reference), rise, pop_cycle(rise), age,
                                   lag_of[chain]));
                lag_misses++;
            end else if (entry == 0 && (error > RECORD_ERROR || error < -RECORD_ERROR)) begin
                fail($sformatf("%s: the first recorded pair (edge %0d, pop cycle %0d) has a lag error of %0d",
                               what, rise, pop_cycle(rise), error));
            end

            // True lag against the calibration's
            lag_error = true_lag(chain, rise, reference) - calibrated_true[chain];
            magnitude = lag_error < 0.0 ? -lag_error : lag_error;
            if (magnitude > figure_true_error)
                figure_true_error = magnitude;
            checks++;
            bound = lag_fault == "bound" ? 2.5 : entry == 0 && 3.0 + jitter < lag_bound ? 3.0 + jitter : lag_bound;
            if (magnitude >= bound) begin
                if (bound_misses == 0)
                    fail($sformatf("%s entry %0d: reference slot %0d with the feedback of edge %0d has a true lag %0.3f cycles from the calibration, beyond %0.3f",
                                   what, entry, reference, rise, lag_error, bound));
                bound_misses++;
            end

            // DAC sample of the feedback against the calibration's alignment
            shift = reference - dac - align_of[chain] - (lag_fault == "identity" ? 2 : 0);
            checks++;
            if (shift == 1 || shift == -1) begin
                if (neighbours == 0 && neighbour_reported < 20)
                    $display("%s entry %0d: reference slot %0d with the feedback of DAC sample %0d, the neighbour of the calibration's, at a lag error of %0d (true %0.3f)",
                             what, entry, reference, dac, error, lag_error);
                neighbours++;
            end else if (shift != 0) begin
                if (far_misses == 0)
                    fail($sformatf("%s entry %0d pairs reference slot %0d with the feedback of DAC sample %0d (edge %0d, pop cycle %0d): %0d samples from the calibrated alignment, at a lag error of %0d (true %0.3f)",
                                   what, entry, reference, dac, rise, pop_cycle(rise), shift, error, lag_error));
                far_misses++;
            end
        end
    end
    figure_neighbours += neighbours;
    if (neighbours > 0)
        neighbour_reported++;
    if (unknown > 0)
        $display("%s: %0d entries hold pairs from before the bring-up", what, unknown);
    if (neighbours > 0 || lag_misses > 1 || bound_misses > 1)
        $display("%s: %0d pairs hold the neighbouring DAC sample, %0d read a lag error beyond %0d, %0d lie beyond the true lag bound",
                 what, neighbours, lag_misses, REALIGN_ERROR, bound_misses);
    if (recording_edge >= 0)
        $display("%s: recording from edge %0d (pop cycle %0d) at a lag error of %0d, command in cycle %0d, pairing offset %0d after %0d",
                 what, recording_edge, pop_cycle(recording_edge), pair_age(chain, recording_edge, int'(recording_edge) + first_pairing)
                 - lag_of[chain], command_cycle, first_pairing, pairing_before);

    // No pair within two cycles of L was passed over before the first
    if (command_cycle >= 0 && recording_edge > 0)
        for (rise = last_popped(command_cycle + 3) + 1; rise < recording_edge; rise++)
            if (!(first_pairing == pairing_before - 1 && rise == recording_edge - 1)) begin
                age   = pair_age(chain, rise, int'(rise) + pairing_before);
                error = age - lag_of[chain];
                if (lag_fault == "eligible")
                    error = error > 0 ? error - 1 : error + 1;
                check(age != NO_AGE && (error > RECORD_ERROR || error < -RECORD_ERROR),
                      $sformatf("%s: the pair of edge %0d (pop cycle %0d, lag error %0d) came after the command (cycle %0d) and was passed over; recording began at edge %0d",
                                what, rise, pop_cycle(rise), error, command_cycle, recording_edge));
            end
    recording_edge = -1;
endfunction

// ------------------------------------------------------------------------------
//  Selection and calibration
// ------------------------------------------------------------------------------
// Works out the lock after a selection from the bench's pushes and pops: pops
// are discarded until two references are queued, and the first pop that finds
// two pairs with the older of the two newest. A pop sees the queue as it stood
// before a push of the same cycle.
function bit predict_lock(int chain, longint select_cycle, output longint lock_edge, output int lock_pairing);
    int     first_slot;
    int     newest;
    longint rise;
    longint pop;
    first_slot = -1;
    for (int slot = slot_count - 1; slot >= 0 && slot_count - slot < 2000; slot--)
        if (slot_edge[slot % HISTORY] + 8 >= select_cycle)
            first_slot = slot;
    lock_edge    = -1;
    lock_pairing = 0;
    if (first_slot < 0)
        return 1'b0;
    rise = last_popped(select_cycle) + 1;
    forever begin
        pop = pop_cycle(rise);
        if (pop < 0)
            return 1'b0;
        newest = first_slot - 1;
        while (newest + 1 < slot_count && slot_edge[(newest + 1) % HISTORY] + PUSH_CYCLES < pop)
            newest++;
        if (newest - first_slot + 1 >= 2) begin
            lock_edge    = rise;
            lock_pairing = newest - 1 - chain_delay(chain) - int'(rise);
            return 1'b1;
        end
        rise++;
    end
endfunction

// Lag that calibration takes from the eight pairs after the lock
function int majority_lag(int chain, longint lock_edge, int lock_pairing);
    int counts [4];
    int age;
    int best;
    counts = '{0, 0, 0, 0};
    calibrated_true[chain] = 0.0;
    for (longint rise = lock_edge; rise < lock_edge + CALIBRATION_PAIRS; rise++) begin
        age = pair_age(chain, rise, int'(rise) + lock_pairing);
        if (age == NO_AGE)
            return NO_AGE;
        calibrated_true[chain] += true_lag(chain, rise, int'(rise) + lock_pairing) / real'(CALIBRATION_PAIRS);
        age = age < LAG_BASE ? LAG_BASE : age > LAG_BASE + 3 ? LAG_BASE + 3 : age;
        counts[age - LAG_BASE]++;
    end
    best = 0;
    for (int index = 1; index < 4; index++)
        if (counts[index] > counts[best] && !(lag_fault == "majority" && counts[best] > 0))
            best = index;
    $display("calibration pairs of chain %0d from edge %0d read ages 5 to 8 this often: %0d %0d %0d %0d, true lag %0.3f",
             chain, lock_edge, counts[0], counts[1], counts[2], counts[3], calibrated_true[chain]);
    return best + LAG_BASE;
endfunction

// Selects a chain and follows the lock, and on the chain's first lock its
// calibration. The feedback already comes from the chain.
virtual task select_pairing(input int chain);
    int          tag;
    logic [31:0] header;
    logic [31:0] value;
    logic [31:0] control;
    bit          voided;
    bit          first_lock;
    longint      select_cycle;
    longint      when;
    longint      lock_edge;
    int          lock_pairing;
    int          expected;
    tracking   = 1'b0;
    first_lock = !lag_known[chain];
    control    = (register_shadow[REG_CONTROL] & ~(SELECT | TRAIN_CHAIN)) | SELECT | (chain == 1 ? TRAIN_CHAIN : 32'h0);
    post(reg_write_packet(REG_CONTROL, control), ST_OK, 1'b0, 32'h0, tag);
    finish(tag, header, voided);
    shadow_write(REG_CONTROL, control);
    select_cycle = tag_transfer[tag];
    lag_chain    = chain;

    // Lock, and calibration on the first one
    wait_cycles(40);
    forever begin
        poll_status(value, when);
        if (value[4] === 1'b1 && value[7] === 1'b1)
            break;
        if (when - select_cycle > 600) begin
            fail($sformatf("chain %0d: no lock with LAG_SET within 600 cycles of the selection (STATUS %h)", chain, value));
            break;
        end
        wait_cycles(8);
    end
    wait_cycles(4 * CALIBRATION_PAIRS + 40);
    if (!predict_lock(chain, select_cycle, lock_edge, lock_pairing)) begin
        fail($sformatf("chain %0d: the bench found no lock after the selection in cycle %0d", chain, select_cycle));
        lock_edge = last_popped(cycle);
    end
    $display("chain %0d selected in cycle %0d: lock at edge %0d (pop cycle %0d) with pairing offset %0d",
             chain, select_cycle, lock_edge, pop_cycle(lock_edge), lock_pairing);
    poll_status(value, when);
    if (first_lock) begin
        expected = majority_lag(chain, lock_edge, lock_pairing);
        check(value[7] === 1'b1 && status_lag(value) == expected,
              $sformatf("chain %0d calibrated LAG_SET %b, L %0d; the calibration pairs' majority age is %0d",
                        chain, value[7], status_lag(value), expected));
        lag_of[chain]    = value[7] === 1'b1 ? status_lag(value) : expected;
        lag_known[chain] = 1'b1;
        align_of[chain]  = int'(lock_edge) + lock_pairing - fb_edge_dac[lock_edge % FB_EDGES];
        restart_scan(lock_edge + CALIBRATION_PAIRS);
    end else begin
        check(value[7] === 1'b1 && status_lag(value) == lag_of[chain],
              $sformatf("chain %0d after a new lock: LAG_SET %b, L %0d, calibrated L %0d", chain, value[7],
                        status_lag(value), lag_of[chain]));
        restart_scan(lock_edge);
    end
    $display("chain %0d: L = %0d, alignment of reference and DAC sample %0d", chain, lag_of[chain], align_of[chain]);
    pairing       = lock_pairing;
    realigns_seen = 0;
    pairings.delete();
    pairings.push_back(pairing);
    tracking        = 1'b1;
    status_reported = 1'b0;
    take_status(value, when);
endtask

// ------------------------------------------------------------------------------
//  Captures
// ------------------------------------------------------------------------------
virtual task capture_pairs(input string what, input bit drift_allowed);
    int          tag;
    int          segments;
    int          first_pairing;
    int          pairing_before;
    int          buffer;
    logic [31:0] header;
    logic [31:0] value;
    bit          voided;
    longint      command_cycle;
    longint      when;
    longint      last_waiting;
    longint      wait_upper;
    longint      wait_lower;
    logic [3:0]  status;

    poll_status(value, when);
    pairing_before = pairing;
    capture_open   = cycle;
    post(command_packet(OP_CAPTURE, 0), ST_OK, 1'b0, 32'h0, tag);
    while (tag_state[tag] == TAG_QUEUED)
        @(negedge port.clk);
    command_cycle = tag_transfer[tag];

    // Wait for the first recorded pair
    last_waiting = command_cycle;
    forever begin
        poll_status(value, when);
        if (value[1:0] == 2'd2 || tag_state[tag] == TAG_REPLIED)
            break;
        if (value[1:0] == 2'd1)
            last_waiting = when;
        if (when - command_cycle > 4 * PAIRS) begin
            fail($sformatf("%s: STATUS.CAPTURE still %0d %0d cycles after the command", what, value[1:0],
                           when - command_cycle));
            break;
        end
    end
    wait_upper = when - command_cycle;
    wait_lower = last_waiting - command_cycle;
    if (wait_upper > figure_wait)
        figure_wait = int'(wait_upper);
    check(wait_lower <= (lag_fault == "wait" ? 1 : 4 * WAIT_PAIRS),
          $sformatf("%s: the capture waited from cycle %0d to at least cycle %0d, more than %0d pairs", what,
                    command_cycle, last_waiting, WAIT_PAIRS));

    // Reply
    while (tag_state[tag] != TAG_REPLIED)
        @(negedge port.clk);
    status = tag_header[tag][19:16];
    if (status == ST_DRIFT && drift_allowed)
        tag_expect[tag] = ST_DRIFT;
    finish(tag, header, voided);
    captures_made++;
    if (status == ST_DRIFT)
        captures_drift++;
    if (status != ST_OK && status != ST_DRIFT) begin
        capture_open = -1;
        return;
    end

    // Recorded pairs. A failed capture leaves its buffer FREE with what it
    // recorded, and behind that what the buffer held before, which can be
    // older than the bring-up.
    if (status == ST_OK) begin
        buffer = int'(tag_data[tag][0][0]);
        last_buffer = buffer;
        read_capture(buffer, 0, PAIRS - 1);
        check_pairs($sformatf("%s (buffer %0d)", what, buffer), lag_chain, command_cycle, pairing_before, 1'b0,
                    segments, first_pairing);
        check(segments == 1, $sformatf("%s: %0d recordings in one capture", what, segments));
        check(first_pairing == pairing,
              $sformatf("%s: pairing offset %0d, while REALIGNS %0d since the lock gives %0d", what, first_pairing,
                        realigns_seen, pairing));
        check(segment_length == PAIRS, $sformatf("%s: %0d of %0d pairs trace to consecutive fb_clk edges", what,
                                                 segment_length, PAIRS));
    end else begin
        buffer = last_buffer < 0 ? 0 : 1 - last_buffer;
        read_capture(buffer, 0, PAIRS - 1);
        check_pairs($sformatf("%s, ended DRIFT (buffer %0d)", what, buffer), lag_chain, -1, pairing, 1'b1,
                    segments, first_pairing);
    end

    // Pops that found the capture recording: those after its first pair,
    // through its last pair, or through the pair that ended it DRIFT
    if (segment_first_edge >= 0) begin
        record_first.push_back(segment_first_edge + 1);
        record_last.push_back(segment_first_edge + segment_length - (status == ST_OK ? 1 : 0));
    end
    capture_open = -1;
endtask

// Automatic mode for a while, then ABORT and both buffers read back
virtual task auto_pairs(input string what, input int cycles);
    logic [31:0] data0;
    logic [31:0] value;
    longint      when;
    longint      previous;
    longint      start;
    longint      not_waiting;
    longint      first_waiting;
    longint      last_waiting;
    int          segments;
    int          first_pairing;
    bit          found;

    auto_first.push_back(cycle);
    auto_last.push_back(-1);
    command(OP_AUTO, 0, ST_OK, data0);
    auto_running  = 1'b1;
    auto_errors   = 0;
    start         = cycle;
    previous      = cycle;
    first_waiting = -1;
    last_waiting  = -1;
    not_waiting   = cycle;
    while (cycle - start < cycles) begin
        poll_status(value, when);
        if (value[1:0] == 2'd1) begin
            if (first_waiting < 0) begin
                first_waiting = when;
                not_waiting   = previous;
            end
            last_waiting = when;
        end else if (first_waiting >= 0) begin
            if (value[1:0] == 2'd2) begin
                if (when - not_waiting > figure_wait)
                    figure_wait = int'(when - not_waiting);
                check(last_waiting - first_waiting <= (lag_fault == "wait" ? 1 : 4 * WAIT_PAIRS),
                      $sformatf("%s: an automatic capture waited from cycle %0d to at least cycle %0d, more than %0d pairs",
                                what, first_waiting, last_waiting, WAIT_PAIRS));
            end
            first_waiting = -1;
        end
        previous = when;
    end
    check(first_waiting < 0 || last_waiting - first_waiting <= 4 * WAIT_PAIRS,
          $sformatf("%s: an automatic capture waited from cycle %0d to at least cycle %0d", what, first_waiting,
                    last_waiting));
    command(OP_ABORT, 0, ST_OK, data0);
    auto_running = 1'b0;
    wait_cycles(8);
    auto_last[auto_last.size() - 1] = cycle;

    for (int index = 0; index < 2; index++) begin
        read_capture(index, 0, PAIRS - 1);
        check_pairs($sformatf("%s (buffer %0d)", what, index), lag_chain, -1, pairing, 1'b0, segments,
                    first_pairing);
        found = 1'b0;
        foreach (pairings[position])
            found |= pairings[position] == first_pairing;
        check(found, $sformatf("%s buffer %0d: pairing offset %0d, which REALIGNS since the lock does not explain",
                               what, index, first_pairing));
    end
endtask

// ------------------------------------------------------------------------------
//  Parts of the runs
// ------------------------------------------------------------------------------
// Bring-up with tone traffic, the feedback clock at the exact rate ratio with
// its rising edges offset_ns after a sampling edge, and the chain's first lock
virtual task lag_bring_up(input int chain, input real offset_ns, input int jitter_ps);
    tracking     = 1'b0;
    auto_running = 1'b0;
    set_offset_ppm(0.0);
    fb_jitter_ps = 0;
    fb_shift_ns  = 0.0;
    fb_untied    = 1'b1;
    bring_up();
    tone_setup(6, 18);
    align_feedback(offset_ns);
    fb_jitter_ps = jitter_ps;
    phase_edge   = fb_edges;
    lag_known    = '{1'b0, 1'b0};
    realign_sign = 0;
    capture_open = -1;
    last_buffer  = -1;
    pa_chain     = chain;
    wait_slots(4);
    select_pairing(chain);
endtask

// A phase at least 40 ps from every clk edge, so the synchronizers resolve one way
function real clean_offset_ns();
    longint period;
    longint offset;
    period = 2 * half_ps();
    offset = 40 + longint'($urandom_range(0, int'(4 * period - 81)));
    if (offset % period > period - 40)
        offset += 80;
    return real'(offset) / 1000.0;
endfunction

virtual task track_part(input real ppm, input real samples, input bit manual, input bit automated);
    longint cycles;
    longint start;
    int     round;
    cycles = longint'(samples * 4.0 / ((ppm < 0.0 ? -ppm : ppm) * 1.0e-6));
    $display("offset %0.1f ppm over %0.2f samples: %0d cycles in each mode", ppm, samples, cycles);
    set_offset_ppm(ppm);
    set_lag_bound(ppm);
    realign_sign = ppm > 0.0 ? -1 : 1;
    if (manual) begin
        start = cycle;
        round = 0;
        while (cycle - start < cycles) begin
            capture_pairs($sformatf("%0.1f ppm manual capture %0d", ppm, round), 1'b0);
            idle_polling($urandom_range(100, 2500));
            round++;
        end
    end
    if (automated) begin
        start = cycle;
        round = 0;
        while (cycle - start < cycles) begin
            auto_pairs($sformatf("%0.1f ppm automatic session %0d", ppm, round), $urandom_range(3500, 9000));
            round++;
        end
    end
    set_offset_ppm(0.0);
    realign_sign = 0;
endtask

virtual task lock_part(input int edge_index, input int captures);
    real    offset_ns;
    int     lag_zero;
    $display("lock with the feedback edge on clk edge %0d of the slot, jitter 3 ps", edge_index);
    offset_ns = real'(2 * half_ps() * edge_index) / 1000.0;
    set_lag_bound(0.0);
    lag_bring_up(0, offset_ns, 3);
    for (int round = 0; round < captures; round++) begin
        capture_pairs($sformatf("edge %0d chain 0 capture %0d", edge_index, round), 1'b0);
        idle_polling(1000);
    end
    lag_zero = lag_of[0];

    // Chain switch and back; the feedback follows the selected chain
    pa_chain = 1;
    wait_slots(4);
    select_pairing(1);
    for (int round = 0; round < captures; round++) begin
        capture_pairs($sformatf("edge %0d chain 1 capture %0d", edge_index, round), 1'b0);
        idle_polling(1000);
    end
    pa_chain = 0;
    wait_slots(4);
    select_pairing(0);
    for (int round = 0; round < captures; round++) begin
        capture_pairs($sformatf("edge %0d chain 0 capture %0d after the switch", edge_index, round), 1'b0);
        idle_polling(1000);
    end
    check(lag_of[0] == lag_zero, "chain 0 changed its L");
endtask

// Waits until the latest pops read at least a lag error for the given count
virtual task wait_lag_error(input int error, input int count, input int limit);
    longint rise;
    longint seen;
    int     run;
    int     age;
    longint start;
    start = cycle;
    run   = 0;
    seen  = last_popped(cycle);
    while (run < count && cycle - start < limit) begin
        @(negedge port.clk);
        rise = last_popped(cycle);
        for (; seen < rise; seen++) begin
            age = pair_age(lag_chain, seen + 1, int'(seen + 1) + pairing);
            run = age != NO_AGE && age - lag_of[lag_chain] >= error ? run + 1 : 0;
        end
    end
    check(run >= count, $sformatf("the lag error did not reach %0d within %0d cycles", error, limit));
endtask

// Moves the feedback phase so that the FIFO writes fall offset_ps after the
// clk edges where pairs read a lag error of +2 just before and +3 at or after.
// The phase is taken from an edge without jitter, and the pairing from a
// fresh poll.
virtual task settle_at_edge(input int offset_ps, input int jitter_ps);
    logic [31:0] value;
    longint      when;
    longint      rise;
    longint      period;
    int          age;
    fb_jitter_ps = 0;
    wait_cycles(24);
    poll_status(value, when);
    rise   = last_popped(cycle);
    age    = pair_age(lag_chain, rise, int'(rise) + pairing);
    period = 2 * half_ps();
    fb_shift_ns = real'((lag_of[lag_chain] + REALIGN_ERROR - age) * period - write_phase_ps(rise) + offset_ps) / 1000.0;
    while (fb_shift_ns != 0.0)
        @(negedge port.clk);
    wait_cycles(24);
    fb_jitter_ps = jitter_ps;
endtask

virtual task settle_part(input int captures);
    int seen;
    lag_bring_up(0, clean_offset_ns(), 0);
    set_lag_bound(100.0);
    realign_sign = 1;
    settle_at_edge(0, 3);
    for (int round = 0; round < captures; round++) begin
        seen = realigns_seen;
        capture_pairs($sformatf("capture %0d at the +2/+3 edge", round), 1'b0);
        idle_polling(300);
        if (realigns_seen != seen)
            settle_at_edge(0, 3);
    end

    // Offset reversal while a capture waits at +3, from 20 ps below the edge
    for (int round = 0; round < captures; round++) begin
        settle_at_edge(-20, 0);
        set_offset_ppm(-100.0);
        wait_lag_error(REALIGN_ERROR, 2, 4000);
        fork
            capture_pairs($sformatf("capture %0d while the offset reverses", round), 1'b0);
            begin
                wait_cycles(4 * (1 + round % 6));
                set_offset_ppm(100.0);
                wait_cycles(120);
                set_offset_ppm(0.0);
            end
        join
        idle_polling(300);
    end
    fb_jitter_ps = 0;
endtask

virtual task outside_part(input real ppm, input real samples);
    longint cycles;
    longint start;
    int     round;
    lag_bring_up(0, clean_offset_ns(), 0);
    cycles = longint'(samples * 4.0 / ((ppm < 0.0 ? -ppm : ppm) * 1.0e-6));
    set_offset_ppm(ppm);
    set_lag_bound(ppm);
    realign_sign = ppm > 0.0 ? -1 : 1;
    start = cycle;
    round = 0;
    while (cycle - start < cycles) begin
        capture_pairs($sformatf("%0.1f ppm capture %0d", ppm, round), 1'b1);
        round++;
    end
    set_offset_ppm(0.0);
endtask

// ------------------------------------------------------------------------------
//  Runs
// ------------------------------------------------------------------------------
// +lag_fault=NAME gives the bench a wrong expectation on purpose, to show that
// a check fails: identity (the calibration's alignment two samples off),
// majority (the lowest age read), sign, run (realignment after 48 pairs),
// wait, eligible (a pair at a lag error of 3 counts as within two cycles),
// hold (a count of 8 waits through a recording whatever the pairs) and bound
// (a true lag bound of 2.5 cycles)
function void lag_options(real ppm, real samples);
    if (!$value$plusargs("lag_fault=%s", lag_fault))
        lag_fault = "";
    if (!$value$plusargs("ppm=%f", run_ppm))
        run_ppm = ppm;
    if (!$value$plusargs("samples=%f", run_samples))
        run_samples = samples;
    if (!$value$plusargs("mode=%s", run_mode))
        run_mode = "both";
    if (!$value$plusargs("edge=%d", run_edge))
        run_edge = -1;
endfunction

// A recorded pair lies within three cycles of the calibration by its true lag
// when it starts a capture, and the offset moves it on while the capture
// records. Offsets outside the design range keep it below a whole sample.
function void set_lag_bound(real ppm);
    real magnitude;
    magnitude = ppm < 0.0 ? -ppm : ppm;
    if (magnitude <= 100.0)
        lag_bound = 3.0 + magnitude * 1.0e-6 * real'(4 * PAIRS) + 2.0 * real'(JITTER_PS) / real'(2 * half_ps());
    else
        lag_bound = 4.0;
endfunction

// Watchdog for a run, or a part of one, of about this many cycles from now
function void lag_watchdog(real cycles);
    real limit_ns;
    limit_ns = $realtime + (1.5 * cycles + 200_000.0) * 2.0 * clk_half_ns;
    if (limit_ns > watchdog_ns)
        watchdog_ns = limit_ns;
endfunction

function void lag_figures();
    if (figures_at_end)
        return;
    $display("%0d captures (%0d ended DRIFT), %0d pairs checked, %0d run counts cleared while a capture recorded",
             captures_made, captures_drift, pairs_checked, counts_cleared);
    $display("FIGURE realigns %0d", figure_realigns);
    $display("FIGURE recorded_lag_error %0d", figure_lag_error);
    $display("FIGURE recorded_true_lag_error %0.3f", figure_true_error);
    if (figure_wait >= 0)
        $display("FIGURE capture_wait_cycles %0d", figure_wait);
    $display("FIGURE neighbour_pairs %0d", figure_neighbours);
endfunction

virtual task run_drift_track();
    real cycles;
    lag_options(100.0, 3.0);
    cycles = 2.0 * run_samples * 4.0 / ((run_ppm < 0.0 ? -run_ppm : run_ppm) * 1.0e-6);
    lag_watchdog(cycles);
    lag_bring_up(0, clean_offset_ns(), 0);
    track_part(run_ppm, run_samples, run_mode != "auto", run_mode != "manual");
    lag_figures();
endtask

virtual task run_drift_lock();
    lag_options(0.0, 0.0);
    lag_watchdog(4 * 60_000.0);
    for (int edge_index = 0; edge_index < 4; edge_index++)
        if (run_edge < 0 || run_edge == edge_index)
            lock_part(edge_index, 3);
    lag_figures();
endtask

virtual task run_drift_settle();
    lag_options(0.0, 0.0);
    lag_watchdog(200_000.0);
    settle_part(12);
    lag_figures();
endtask

virtual task run_drift_outside();
    lag_options(1500.0, 6.0);
    lag_watchdog(100_000.0);
    outside_part(run_ppm, run_samples);
    outside_part(-run_ppm, run_samples);
    lag_figures();
endtask

// Short versions of the runs above
virtual task run_drift_short();
    lag_options(100.0, 1.0);
    lag_watchdog(260_000.0);
    lock_part($urandom_range(0, 3), 1);
    lag_bring_up(0, clean_offset_ns(), 0);
    track_part(run_ppm, run_samples, 1'b1, 1'b1);
    lag_bring_up(0, clean_offset_ns(), 0);
    track_part(-run_ppm, run_samples, 1'b1, 1'b1);
    settle_part(3);
    outside_part(1500.0, 3.0);
    outside_part(-1500.0, 3.0);
    lag_figures();
endtask

// ==============================================================================
//  Feedback edges and pair lags
// ==============================================================================
// Each fb_clk rising edge is kept with the sample that the design takes at it.
// A recorded pair is traced to its edge through the run of samples, and its
// lag is the time from its reference's sampling edge to that fb_clk edge. The
// design reads the same lag through its synchronizers, less than one cycle
// off, so lags are compared with the lag of a capture at the calibration.
localparam int TAKEN_EDGES = 65536;

real         taken_time  [TAKEN_EDGES];
logic [23:0] taken_value [TAKEN_EDGES];
int          taken_edges;
real         fb_jump_ns;
int          jump_edge;
longint      jump_cycle;
real         slot_anchor_ns;
int          slot_anchor;
real         pair_lag   [PAIRS];
int          pair_shift [PAIRS];
int          pair_error [PAIRS];
int          pair_edge;
int          pair_slot;
real         next_lag;
bit          next_known;
real         calibrated_lag;
int          calibrated_shift;
int          calibrated_alignment;
int          relock_realignments;
int          completed_buffer;

function void note_feedback_edge(logic [23:0] value);
    taken_time[taken_edges % TAKEN_EDGES]  = $realtime;
    taken_value[taken_edges % TAKEN_EDGES] = value;
    taken_edges++;
endfunction

function real nominal_fb_period();
    return 8.0 * clk_half_ns;
endfunction

function real slot_time(int slot);
    return slot_anchor_ns + 8.0 * clk_half_ns * (slot - slot_anchor);
endfunction

function real edge_lag(int index, int slot);
    return (taken_time[index % TAKEN_EDGES] - slot_time(slot)) / (2.0 * clk_half_ns);
endfunction

// The sampling edges of the slots since the last core reset
virtual task anchor_slots();
    do
        @(negedge port.clk);
    while (port.tx_strobe !== 1'b1);
    slot_anchor = slot_count;
    @(posedge port.clk);
    slot_anchor_ns = $realtime;
endtask

// The fb_clk rising edge after next comes the given cycles later than the
// period puts it, or earlier when negative
virtual task jump_feedback(input real cycles);
    int   edges;
    real  interval;
    edges      = taken_edges;
    fb_jump_ns = cycles * 2.0 * clk_half_ns;
    while (taken_edges < edges + 2)
        @(negedge port.clk);
    jump_edge  = taken_edges - 1;
    jump_cycle = cycle;
    interval   = taken_time[jump_edge % TAKEN_EDGES] - taken_time[(jump_edge - 1) % TAKEN_EDGES];
    check(interval > fb_period_ns + cycles * 2.0 * clk_half_ns - 0.01
          && interval < fb_period_ns + cycles * 2.0 * clk_half_ns + 0.01,
          $sformatf("feedback phase jump of %0.2f cycles gave an fb_clk period of %0.3f ns", cycles, interval));
endtask

// Traces entries 0 on of capture_readback to their fb_clk edges and leaves
// the true lag of each pair in pair_lag, to the FIFO write of its feedback
// one edge after the edge that took it. The slot of its reference less its
// feedback's DAC sample goes to pair_shift, and its lag error as pairing
// reads it to pair_error. Returns how many entries from 0 hold consecutive
// references of the chain paired with consecutive edges.
function int measure_lags(int chain, int count);
    int          found;
    int          length;
    int          slot;
    bit          match;
    logic [31:0] sample;
    logic [63:0] word;
    next_known = 1'b0;
    if (count < 4)
        return 0;
    for (int entry = 0; entry < 4; entry++)
        if (!capture_read_ok[entry])
            return 0;
    word      = capture_readback[0];
    pair_slot = find_slot(chain, signed_field(word[51:38], 14), signed_field(word[37:24], 14), slot_count);
    if (pair_slot < 0)
        return 0;

    // Newest edge that carries entry 0 and is followed by entries 1 to 3
    found = -1;
    for (int back = 4; back < TAKEN_EDGES - PAIRS && back <= taken_edges && found < 0; back++) begin
        match = 1'b1;
        for (int entry = 0; entry < 4 && match; entry++)
            match = taken_value[(taken_edges - back + entry) % TAKEN_EDGES] == capture_readback[entry][23:0];
        if (match)
            found = taken_edges - back;
    end
    if (found < 0)
        return 0;
    pair_edge = found;

    length = 0;
    for (int entry = 0; entry < count; entry++) begin
        word   = capture_readback[entry];
        slot   = pair_slot + entry;
        sample = input_history[chain][slot % HISTORY];
        if (!capture_read_ok[entry] || word[63:59] !== 5'b00001 || sample[31] !== 1'b1
            || word[51:24] !== {sample[29:16], sample[13:0]}
            || word[58:52] != envelope_bin(signed_field(word[51:38], 14), signed_field(word[37:24], 14),
                                           model_scale(), model_shift())
            || found + entry + 1 >= taken_edges || taken_value[(found + entry) % TAKEN_EDGES] !== word[23:0])
            break;
        pair_lag[entry]   = edge_lag(found + entry + 1, slot);
        pair_shift[entry] = slot - fb_edge_dac[(found + entry - 1) % FB_EDGES];
        pair_error[entry] = pair_age(chain, found + entry - 1, slot) == NO_AGE ? 99
                            : pair_age(chain, found + entry - 1, slot) - chain_lag[chain];
        length++;
    end
    if (found + length + 1 < taken_edges) begin
        next_lag   = edge_lag(found + length + 1, pair_slot + length);
        next_known = 1'b1;
    end
    return length;
endfunction

// A whole capture at a fixed phase: every pair at the same alignment and
// lag, which the run's later captures are compared with
virtual task calibration_capture(input string what);
    int buffer;
    int pairs;
    capture(ST_OK, buffer);
    completed_buffer = buffer;
    check_buffer(what, buffer, 1'b1, calibrated_alignment);
    pairs = measure_lags(pa_chain, PAIRS);
    check(pairs == PAIRS, $sformatf("%s: only %0d entries trace to consecutive feedback edges", what, pairs));
    calibrated_lag   = pair_lag[0];
    calibrated_shift = pair_shift[0];
    for (int entry = 1; entry < pairs; entry++)
        check(pair_lag[entry] > calibrated_lag - 0.01 && pair_lag[entry] < calibrated_lag + 0.01
              && pair_shift[entry] == calibrated_shift,
              $sformatf("%s: entry %0d has lag %0.3f cycles and DAC sample shift %0d at a fixed phase, entry 0 %0.3f and %0d",
                        what, entry, pair_lag[entry], pair_shift[entry], calibrated_lag, calibrated_shift));
    $display("%s: alignment %0d, lag %0.3f cycles", what, calibrated_alignment, calibrated_lag);
endtask

// Figures of the pairs that measure_lags traced
function void note_pair_figures(int pairs);
    real error;
    for (int entry = 0; entry < pairs; entry++) begin
        error = pair_lag[entry] - calibrated_lag;
        error = error < 0.0 ? -error : error;
        if (error > figure_true_error)
            figure_true_error = error;
        if (pair_error[entry] != 99 && (pair_error[entry] < 0 ? -pair_error[entry] : pair_error[entry]) > figure_lag_error)
            figure_lag_error = pair_error[entry] < 0 ? -pair_error[entry] : pair_error[entry];
        if (pair_shift[entry] != calibrated_shift)
            figure_neighbours++;
    end
    pairs_checked += pairs;
endfunction

// A whole capture at a fixed phase whose pairs must sit exactly error cycles
// from the calibration's lag, at the calibration's alignment
virtual task expect_capture_at(input string what, input int buffer, input int error);
    int alignment;
    int pairs;
    check_buffer(what, buffer, 1'b1, alignment);
    check(alignment == calibrated_alignment,
          $sformatf("%s: alignment %0d, calibration %0d", what, alignment, calibrated_alignment));
    pairs = measure_lags(pa_chain, PAIRS);
    check(pairs == PAIRS, $sformatf("%s: only %0d entries trace to consecutive feedback edges", what, pairs));
    note_pair_figures(pairs);
    for (int entry = 0; entry < pairs; entry++)
        if (pair_lag[entry] < calibrated_lag + error - 0.01 || pair_lag[entry] > calibrated_lag + error + 0.01) begin
            fail($sformatf("%s: entry %0d has lag %0.3f cycles, expected %0.3f (error %0d)", what, entry,
                           pair_lag[entry], calibrated_lag + error, error));
            break;
        end
endtask

// Pairs of a capture under a frequency offset. A recorded pair reads a lag
// error of -3 to +3, and -2 to +2 for the first one. Its true lag lies within
// lag_bound of the calibration's, and within three cycles for the first pair.
// Its feedback comes from the calibration's DAC sample or the one next to it.
// A capture that ended DRIFT must have met a pair more than three cycles off.
virtual task check_drift_capture(input string what, input int buffer, input logic [3:0] status,
                                 input longint command_cycle);
    int  pairs;
    int  shift;
    int  neighbours;
    int  waited;
    int  reading;
    real error;
    real worst;
    read_capture(buffer, 0, PAIRS - 1);
    pairs = measure_lags(pa_chain, PAIRS);
    if (status == ST_OK)
        check(pairs == PAIRS, $sformatf("%s: only %0d of the entries trace to consecutive references and feedback edges",
                                        what, pairs));
    else
        check(pairs < PAIRS, $sformatf("%s: ended DRIFT but holds %0d consecutive pairs", what, pairs));
    worst      = 0.0;
    neighbours = 0;
    reading    = 0;
    for (int entry = 0; entry < pairs; entry++) begin
        error = pair_lag[entry] - calibrated_lag;
        if (error < 0.0 ? -error > worst : error > worst)
            worst = error < 0.0 ? -error : error;
        if (error <= -(lag_fault == "bound" ? 2.5 : lag_bound) || error >= (lag_fault == "bound" ? 2.5 : lag_bound)
            || (entry == 0 && (error <= -3.0 - 2.0 * JITTER_PS / (2000.0 * clk_half_ns)
                               || error >= 3.0 + 2.0 * JITTER_PS / (2000.0 * clk_half_ns)))) begin
            fail($sformatf("%s: entry %0d has lag %0.3f cycles, %0.3f from the calibration", what, entry,
                           pair_lag[entry], error));
            break;
        end
        checks++;
        if (pair_error[entry] > REALIGN_ERROR || pair_error[entry] < -REALIGN_ERROR
            || (entry == 0 && (pair_error[entry] > RECORD_ERROR || pair_error[entry] < -RECORD_ERROR))) begin
            fail($sformatf("%s: entry %0d reads a lag error of %0d, which %s", what, entry, pair_error[entry],
                           entry == 0 ? "no first pair may have" : "ends a capture DRIFT"));
            break;
        end
        if ((pair_error[entry] < 0 ? -pair_error[entry] : pair_error[entry]) > reading)
            reading = pair_error[entry] < 0 ? -pair_error[entry] : pair_error[entry];
        shift = pair_shift[entry] - calibrated_shift - (lag_fault == "identity" ? 2 : 0);
        checks++;
        if (shift == 1 || shift == -1) begin
            neighbours++;
        end else if (shift != 0) begin
            fail($sformatf("%s: entry %0d holds the feedback of the DAC sample %0d from the calibration's, at a lag %0.3f cycles from it",
                           what, entry, shift, error));
            break;
        end
    end
    if (status == ST_DRIFT) begin
        check(pairs > 0 && next_known, $sformatf("%s: the pairs of the DRIFT capture were not found", what));
        error = next_lag - calibrated_lag;
        check(error > 3.0 || error < -3.0,
              $sformatf("%s: ended DRIFT after %0d pairs, but the next pair's lag is only %0.3f cycles off", what,
                        pairs, error));
    end

    // Wait from the command to the pop of the first recorded pair
    if (pairs > 0 && command_cycle >= 0) begin
        waited = int'(pop_cycle(pair_edge - 1) - command_cycle);
        if (waited > figure_wait)
            figure_wait = waited;
        check(waited <= (lag_fault == "wait" ? 1 : 4 * WAIT_PAIRS + 16),
              $sformatf("%s: the first recorded pair was popped %0d cycles after the command", what, waited));
    end
    if (worst > figure_true_error)
        figure_true_error = worst;
    if (reading > figure_lag_error)
        figure_lag_error = reading;
    figure_neighbours += neighbours;
    captures_made++;
    if (status == ST_DRIFT)
        captures_drift++;
    pairs_checked += pairs;
    $display("%s: %s after %0d pairs, lag error up to %0.3f cycles, %0d pairs hold the neighbouring DAC sample", what,
             status_name(status), pairs, worst, neighbours);
endtask

// ==============================================================================
//  Run: drift
// ==============================================================================
// A capture under a frequency offset, which may end DRIFT where that is
// allowed. A failed capture leaves its buffer FREE with the pairs it recorded,
// and that buffer is the one after the last completed capture.
virtual task drift_capture(input string what, input bit drift_allowed, output logic [3:0] status);
    int          tag;
    int          buffer;
    logic [31:0] header;
    bit          voided;
    post(command_packet(OP_CAPTURE, 0), ST_OK, 1'b0, 32'h0, tag);
    while (tag_state[tag] == TAG_QUEUED || tag_state[tag] == TAG_SENT)
        @(negedge port.clk);
    if (drift_allowed && tag_header[tag][19:16] == ST_DRIFT)
        tag_expect[tag] = ST_DRIFT;
    finish(tag, header, voided);
    status = header[19:16];
    if (status == ST_OK) begin
        buffer = int'(tag_data[tag][0][0]);
        check(buffer != completed_buffer, $sformatf("%s used buffer %0d, which holds the last completed capture",
                                                    what, buffer));
        completed_buffer = buffer;
    end else begin
        buffer = 1 - completed_buffer;
    end
    if (status == ST_OK || status == ST_DRIFT)
        check_drift_capture(what, buffer, status, tag_transfer[tag]);
endtask

// Captures back to back under a frequency offset for the given cycles, with
// fb_clk fast for a positive offset. Every
// capture ends OK, or DRIFT where allowed, pairing stays locked with no slip,
// and REALIGNS follows the phase that the offset moved
virtual task drift_span(input string what, input real ppm, input int span, input bit drift_allowed);
    int          realigns;
    int          start_realigns;
    int          drifts;
    int          captures;
    longint      start;
    real         start_ns;
    real         moved;
    logic [3:0]  status;
    logic [31:0] value;
    read_realigns(start_realigns);
    realigns     = start_realigns;
    set_lag_bound(ppm);
    set_offset_ppm(ppm);
    start        = cycle;
    start_ns     = $realtime;
    drifts       = 0;
    captures     = 0;
    while (cycle - start < span) begin
        drift_capture($sformatf("%s capture %0d", what, captures), drift_allowed, status);
        captures++;
        if (status == ST_DRIFT)
            drifts++;
        read_status(value);
        check(value[4] == 1'b1 && value[5] == 1'b0 && value[7] == 1'b1,
              $sformatf("%s: STATUS %h, expected LOCKED and LAG_SET without SLIP_SEEN", what, value));
        check(status_realigns(value) >= realigns,
              $sformatf("%s: REALIGNS fell from %0d to %0d", what, realigns, status_realigns(value)));
        realigns = status_realigns(value);
        if (status != ST_OK && status != ST_DRIFT)
            break;
    end
    set_offset_ppm(0.0);

    // Each realignment takes up four cycles of the phase that the offset
    // moved, and the lag error stays within about five cycles either way
    moved = ($realtime - start_ns) * ppm * 1.0e-6 / (2.0 * clk_half_ns);
    if (moved < 0.0)
        moved = -moved;
    realigns -= start_realigns;
    figure_realigns += realigns;
    check(realigns >= $ceil((moved - 7.0) / 4.0) && realigns <= $floor((moved + 6.0) / 4.0),
          $sformatf("%s: %0d realignments while the phase moved %0.2f cycles", what, realigns, moved));
    $display("%s: %0d captures, %0d ended DRIFT, %0d realignments while the phase moved %0.2f cycles", what,
             captures, drifts, realigns, moved);
endtask

// At an offset that moves the lag by more than eight cycles in a capture, the
// capture must end DRIFT. No realignment is made while it records, and the
// realignment that fell due follows it.
virtual task drift_in_capture(input string what, input real ppm);
    int          tag;
    int          held_count;
    int          later_count;
    logic [31:0] header;
    logic [31:0] value;
    bit          voided;
    set_lag_bound(ppm);
    set_offset_ppm(ppm);
    post(command_packet(OP_CAPTURE, 0), ST_DRIFT, 1'b0, 32'h0, tag);
    wait_status($sformatf("CAPTURE recording (%s)", what), STATUS_CAPTURE, 32'h2, 2000);
    read_realigns(held_count);
    while (tag_state[tag] == TAG_QUEUED || tag_state[tag] == TAG_SENT) begin
        read_status(value);
        if (value[1:0] == 2'd2)
            check(status_realigns(value) == held_count,
                  $sformatf("%s: REALIGNS went from %0d to %0d while the capture recorded", what, held_count,
                            status_realigns(value)));
        wait_cycles(40);
    end
    finish(tag, header, voided);
    read_realigns(later_count);
    set_offset_ppm(0.0);
    check(later_count > held_count && later_count <= held_count + 2,
          $sformatf("%s: REALIGNS %0d after the DRIFT capture, %0d while it recorded", what, later_count, held_count));
    figure_realigns += later_count - held_count;
    if (header[19:16] == ST_DRIFT)
        check_drift_capture(what, 1 - completed_buffer, ST_DRIFT, tag_transfer[tag]);
endtask

// REALIGNS counts up to 255 and holds there under an offset far outside the
// design range, and the next lock clears it
virtual task realigns_saturate(input real ppm, input int span);
    int          realigns;
    int          previous;
    longint      full_since;
    longint      start;
    logic [31:0] value;
    set_offset_ppm(ppm);
    previous   = 0;
    full_since = -1;
    start      = cycle;
    while (cycle - start < span && (full_since < 0 || cycle - full_since < 4000)) begin
        wait_cycles(1500);
        read_status(value);
        realigns = status_realigns(value);
        check(value[4] == 1'b1 && value[5] == 1'b0,
              $sformatf("STATUS %h at %0.0f ppm: expected LOCKED without SLIP_SEEN", value, ppm));
        check(realigns >= previous, $sformatf("REALIGNS fell from %0d to %0d at %0.0f ppm", previous, realigns, ppm));
        if (realigns == 255 && full_since < 0)
            full_since = cycle;
        previous = realigns;
    end
    check(full_since >= 0 && cycle - full_since >= 4000,
          $sformatf("REALIGNS %0d after %0d cycles at %0.0f ppm, expected 255 held for 4,000 cycles", previous,
                    cycle - start, ppm));
    set_offset_ppm(0.0);
    wait_slots(20);
    select_chain(1'b0);
    select_chain(1'b1);
    wait_slots(30);
    read_realigns(realigns);
    check(realigns <= 1, $sformatf("REALIGNS %0d after a lock at a fixed phase", realigns));
endtask

// The feedback phase sits mid-slot, 1.75 cycles after the dac sample changes,
// and chain 0 calibrates there
virtual task calibrate_mid_slot(input string what);
    calibrate_at(what, 2.25);
endtask

// fb_clk rises the given cycles after a sampling edge, and chain 0 calibrates
virtual task calibrate_at(input string what, input real offset);
    int lag;
    select_chain(1'b0);
    align_feedback(offset * 2.0 * clk_half_ns);
    anchor_slots();
    select_chain(1'b1);
    wait_lag(what, 400, lag);
    calibration_capture(what);
    expect_status_field($sformatf("REALIGNS and SLIP_SEEN after the calibration (%s)", what),
                        STATUS_REALIGNS | STATUS_SLIP_SEEN | STATUS_LOCKED, STATUS_LOCKED);
endtask

virtual task run_drift();
    bit long_run;
    long_run = $test$plusargs("long");
    if (!$value$plusargs("lag_fault=%s", lag_fault))
        lag_fault = "";
    lag_watchdog(long_run ? 450_000.0 : 130_000.0);
    fb_untied = 1'b1;
    bring_up();
    tone_setup(6, 18);
    calibrate_mid_slot("drift calibration");
    if (long_run) begin
        drift_span("feedback 100 ppm slow", -100.0, 130000, 1'b0);
        drift_span("feedback 100 ppm fast", 100.0, 130000, 1'b0);
        drift_span("feedback 1500 ppm slow", -1500.0, 60000, 1'b1);
        drift_span("feedback 1500 ppm fast", 1500.0, 60000, 1'b1);
    end else begin
        drift_span("feedback 1500 ppm slow", -1500.0, 11000, 1'b1);
        drift_span("feedback 1500 ppm fast", 1500.0, 11000, 1'b1);
    end
    drift_in_capture("feedback 8000 ppm slow", -8000.0);
    drift_in_capture("feedback 8000 ppm fast", 8000.0);
    realigns_saturate(-50000.0, 40000);
    fb_untied = 1'b0;
    lag_figures();
endtask

// ==============================================================================
//  Realignment helpers
// ==============================================================================
// Lag error at which pairing settles after a phase change of the given
// cycles at a fixed phase, and whether the lock at that phase needs one
// realignment to reach it. A lock pair reads an age of 5 to 8, and every
// pair at a fixed phase reads the same age modulo a sample.
function int settled_error(int moved);
    int error;
    error = ((moved % 4) + 4) % 4;
    return error > 2 ? error - 4 : error;
endfunction

function bit lock_realigns(int lag, int moved);
    int age;
    age = lag + settled_error(moved);
    while (age < 5)
        age += 4;
    while (age > 8)
        age -= 4;
    return age - lag != settled_error(moved);
endfunction

// Polls REALIGNS until it passes the given count. The realignment must come
// with the ninth pop after a phase jump of three cycles, so no read taken
// within 24 cycles of the jumped fb_clk edge may show it, and a read taken
// 56 cycles after it must. The margins leave the FIFO, synchronizer and
// register read latencies open.
virtual task wait_realignment(input string what, input int count);
    int          tag;
    logic [31:0] header;
    logic [31:0] value;
    logic [31:0] control;
    bit          voided;
    longint      last_old;
    last_old = -1;
    forever begin
        post(reg_read_packet(REG_STATUS), ST_OK, 1'b0, 32'h0, tag);
        finish(tag, header, voided);
        value = tag_data[tag][0];
        check_status(value);
        if (status_realigns(value) > count)
            break;
        last_old = tag_transfer[tag];
        if (cycle > jump_cycle + 200) begin
            fail($sformatf("%s: REALIGNS still %0d %0d cycles after the phase jump", what, status_realigns(value),
                           cycle - jump_cycle));
            return;
        end
    end
    check(status_realigns(value) == count + 1,
          $sformatf("%s: REALIGNS went from %0d to %0d", what, count, status_realigns(value)));
    figure_realigns++;
    check(tag_transfer[tag] >= jump_cycle + 24 && last_old <= jump_cycle + 56,
          $sformatf("%s: realignment first read %0d cycles after the jumped fb_clk edge, last read without it at %0d",
                    what, tag_transfer[tag] - jump_cycle, last_old - jump_cycle));
endtask

// Reads the first entries of a capture at a fixed phase, which must hold the
// calibration's alignment at the given lag error
virtual task expect_capture_start(input string what, input int buffer, input int error, input int entries);
    int pairs;
    int alignment;
    read_capture(buffer, 0, entries - 1);
    void'(check_capture(what, pa_chain, 0, entries - 1));
    alignment = align_result;
    check(alignment == calibrated_alignment,
          $sformatf("%s: alignment %0d, calibration %0d", what, alignment, calibrated_alignment));
    pairs = measure_lags(pa_chain, entries);
    check(pairs == entries, $sformatf("%s: only %0d of %0d entries trace to consecutive feedback edges", what,
                                      pairs, entries));
    note_pair_figures(pairs);
    for (int entry = 0; entry < pairs; entry++)
        if (pair_lag[entry] < calibrated_lag + error - 0.01 || pair_lag[entry] > calibrated_lag + error + 0.01) begin
            fail($sformatf("%s: entry %0d has lag %0.3f cycles, expected %0.3f (error %0d)", what, entry,
                           pair_lag[entry], calibrated_lag + error, error));
            break;
        end
endtask

// After a lock at the jumped phase: the realignment the lock needs, if any,
// then a capture at the calibration's alignment, where REALIGNS counts only
// that realignment
virtual task expect_relock(input string what, input int moved, input bit whole);
    int          buffer;
    int          realigns;
    logic [31:0] value;
    wait_status($sformatf("LOCKED (%s)", what), STATUS_LOCKED, STATUS_LOCKED, 400);
    wait_slots(14);
    capture(ST_OK, buffer);
    completed_buffer = buffer;
    if (whole)
        expect_capture_at(what, buffer, settled_error(moved));
    else
        expect_capture_start(what, buffer, settled_error(moved), 8);
    read_status(value);
    realigns = status_realigns(value);
    relock_realignments += int'(lock_realigns(chain_lag[0], moved));
    figure_realigns     += realigns;
    $display("%s: L %0d, settled at lag error %0d, %0d realignments since the lock", what, chain_lag[0],
             settled_error(moved), realigns);
    check(value[4] == 1'b1 && value[5] == 1'b0 && realigns == int'(lock_realigns(chain_lag[0], moved)),
          $sformatf("%s: STATUS %h, expected LOCKED, no SLIP_SEEN and %0d realignments since the lock (L %0d)", what,
                    value, lock_realigns(chain_lag[0], moved), chain_lag[0]));
endtask

// ==============================================================================
//  Run: relock
// ==============================================================================
// Chain 0 calibrates mid-slot. Each case jumps the feedback phase by three
// cycles, waits for the realignment it causes and at once switches chains
// and back, slips, or resets the feedback side. Pairing must return to L and
// later captures record at the calibration's alignment.
virtual task relock_case(input string what, input int step, input int kind, inout int moved);
    int          realigns;
    int          buffer;
    int          lag;
    logic [31:0] value;
    read_realigns(realigns);
    jump_feedback(step);
    moved += step;
    wait_realignment(what, realigns);

    case (kind)
        0: begin
            pa_chain = 1;
            select_train_chain(1);
            if (chain_lag[1] == 0) begin
                expect_no_lag($sformatf("of chain 1 before its first lock (%s)", what));
                wait_lag(what, 400, lag);
            end
            wait_status($sformatf("chain 1 locked (%s)", what), STATUS_LOCKED | STATUS_LAG_SET,
                        STATUS_LOCKED | STATUS_LAG_SET, 400);
            pa_chain = 0;
            select_train_chain(0);
        end
        1: begin
            // Six fb_clk edges are left out, so the queue overflows and the
            // phase stays where it was
            jump_feedback(24);
            wait_status($sformatf("SLIP_SEEN (%s)", what), STATUS_SLIP_SEEN, STATUS_SLIP_SEEN, 200);
            wait_status($sformatf("LOCKED after the slip (%s)", what), STATUS_LOCKED, STATUS_LOCKED, 400);
            capture(ST_SLIP, buffer);
            expect_status_field($sformatf("SLIP_SEEN cleared by the capture (%s)", what), STATUS_SLIP_SEEN, 32'h0);
        end
        default: begin
            set_pin(PIN_FEEDBACK_RESET, 1'b0, 1'b1, clk_half_ns * 0.3);
            wait_cycles(6);
            set_pin(PIN_FEEDBACK_RESET, 1'b1, 1'b1, clk_half_ns * 0.3);
        end
    endcase
    expect_relock(what, moved, 1'b1);
    check(chain_lag[0] != 0, $sformatf("%s: chain 0 lost its lag", what));
endtask

virtual task run_relock();
    int moved;
    int lag;
    relock_realignments = 0;
    bring_up();
    tone_setup(6, 18);
    calibrate_mid_slot("relock calibration");
    lag   = chain_lag[0];
    moved = 0;
    relock_case("chain switch after a skip", 3, 0, moved);
    jump_feedback(1);
    moved += 1;
    relock_case("slip after a discard", -3, 1, moved);
    jump_feedback(-1);
    moved -= 1;
    relock_case("feedback reset after a skip", 3, 2, moved);
    jump_feedback(1);
    moved += 1;
    relock_case("chain switch after a discard", -3, 0, moved);
    if ($test$plusargs("long")) begin
        jump_feedback(-1);
        moved -= 1;
        relock_case("slip after a skip", 3, 1, moved);
        jump_feedback(1);
        moved += 1;
        relock_case("feedback reset after a discard", -3, 2, moved);
    end

    // A lock needs a realignment of its own where the lock age of the jumped
    // phase lies a sample from L, which takes L = 8 after a discard and L = 5
    // after a skip. L follows the phase one cycle a cycle, so these offsets
    // give those lags.
    core_reset(6);
    tone_setup(6, 18);
    calibrate_at("relock calibration at L = 8", 2.25 + ((8 - lag) % 4 + 4) % 4);
    check(chain_lag[0] == 8, $sformatf("calibrated at %0d where the phase puts 8", chain_lag[0]));
    moved = 0;
    relock_case("chain switch after a discard at L = 8", -3, 0, moved);
    jump_feedback(-1);
    moved -= 1;
    relock_case("feedback reset after a discard at L = 8", -3, 2, moved);

    core_reset(6);
    tone_setup(6, 18);
    calibrate_at("relock calibration at L = 5", 2.25 + ((5 - lag) % 4 + 4) % 4);
    check(chain_lag[0] == 5, $sformatf("calibrated at %0d where the phase puts 5", chain_lag[0]));
    moved = 0;
    relock_case("slip after a skip at L = 5", 3, 1, moved);
    jump_feedback(1);
    moved += 1;
    relock_case("chain switch after a skip at L = 5", 3, 0, moved);
    check(relock_realignments >= 4,
          $sformatf("only %0d of the locks needed a realignment of their own", relock_realignments));
    lag_figures();
endtask

// ==============================================================================
//  Run: realign_resets
// ==============================================================================
// A feedback reset with its low time starting the given cycles after the
// jumped fb_clk edge, and a STATUS read offered in the first cycle after its
// release. Returns how many realignments the read shows since the lock.
virtual task feedback_reset_trial(input int offset, inout int moved, output int realigned);
    int          before_count;
    int          tag;
    longint      release_cycle;
    logic [31:0] header;
    logic [31:0] value;
    bit          voided;
    string       what;
    what = $sformatf("feedback reset %0d cycles after the jump", offset);
    read_realigns(before_count);
    jump_feedback(3);
    moved += 3;
    while (cycle < jump_cycle + offset - 1)
        @(negedge port.clk);
    set_pin(PIN_FEEDBACK_RESET, 1'b0, 1'b1, clk_half_ns * 0.3);
    wait_cycles(4);
    config_hold = 1'b1;
    post(reg_read_packet(REG_STATUS), ST_OK, 1'b0, 32'h0, tag);
    set_pin(PIN_FEEDBACK_RESET, 1'b1, 1'b1, clk_half_ns * 0.3);
    release_cycle = cycle;
    config_hold   = 1'b0;
    finish(tag, header, voided);
    value = tag_data[tag][0];
    check_status(value);
    check(tag_transfer[tag] == release_cycle + 1,
          $sformatf("%s: STATUS read taken %0d cycles after fb_rst_n rose", what, tag_transfer[tag] - release_cycle));
    realigned = status_realigns(value) - before_count;
    figure_realigns += realigned;
    check(value[1:0] == 2'd0 && value[5] == 1'b0 && value[7] == 1'b1 && (realigned == 0 || realigned == 1),
          $sformatf("%s: STATUS %h right after the release, expected no capture, no SLIP_SEEN, LAG_SET and %0d or %0d realignments",
                    what, value, before_count, before_count + 1));
    expect_relock(what, moved, 1'b0);
    jump_feedback(1);
    moved += 1;
endtask

// A core reset starting the given cycles after the jumped fb_clk edge, with a
// STATUS read offered from its start. The read must wait for the release and
// show the reset value. Chain 0 then calibrates again, at the lag of the
// jumped phase.
virtual task core_reset_trial(input int offset);
    int          tag;
    int          old_lag;
    int          new_lag;
    real         old_calibration;
    longint      release_cycle;
    logic [31:0] header;
    bit          voided;
    string       what;
    what            = $sformatf("core reset %0d cycles after the jump", offset);
    old_lag         = chain_lag[0];
    old_calibration = calibrated_lag;
    jump_feedback(3);
    while (cycle < jump_cycle + offset - 1)
        @(negedge port.clk);
    assert_core_reset();
    post(reg_read_packet(REG_STATUS), ST_OK, 1'b1, 32'h0, tag);
    wait_cycles(5);
    release_core_reset();
    release_cycle = cycle;
    wait_notice();
    finish(tag, header, voided);
    check(!voided && tag_transfer[tag] - release_cycle <= 6,
          $sformatf("%s: STATUS read offered in reset taken %0d cycles after the release", what,
                    tag_transfer[tag] - release_cycle));

    tone_setup(6, 18);
    anchor_slots();
    select_chain(1'b1);
    wait_lag(what, 400, new_lag);

    // The release restarts the slot, so the phase against it is new, but L
    // must sit at the lag of a capture as before the reset
    calibration_capture(what);
    check(calibrated_lag > old_calibration + new_lag - old_lag - 0.01
          && calibrated_lag < old_calibration + new_lag - old_lag + 0.01,
          $sformatf("%s: lag %0.3f cycles at L %0d, %0.3f at L %0d before", what, calibrated_lag, new_lag,
                    old_calibration, old_lag));
endtask

virtual task run_realign_resets();
    int moved;
    int first;
    int last;
    int realigned;
    int before_pop;
    int after_pop;
    int boundary;
    int spread;
    first  = $test$plusargs("long") ? 16 : 26;
    last   = $test$plusargs("long") ? 60 : 42;
    spread = $test$plusargs("long") ? 12 : 6;
    void'($value$plusargs("window_first=%d", first));
    void'($value$plusargs("window_last=%d", last));
    bring_up();
    tone_setup(6, 18);
    calibrate_mid_slot("calibration for the feedback resets");
    moved      = 0;
    before_pop = 0;
    after_pop  = 0;
    boundary   = -1;
    for (int offset = first; offset <= last; offset++) begin
        feedback_reset_trial(offset, moved, realigned);
        if (realigned == 0) begin
            before_pop++;
        end else begin
            after_pop++;
            if (boundary < 0)
                boundary = offset;
        end
        $display("feedback reset %0d cycles after the jump: %0d realignments before it", offset, realigned);
    end
    check(before_pop > 0 && after_pop > 0,
          $sformatf("feedback resets from %0d to %0d cycles after the jump: %0d before the realignment, %0d after it; the window missed it",
                    first, last, before_pop, after_pop));

    // fb_reset_seen follows fb_rst_n by two or three cycles, and rst_n acts
    // at once, so the core resets start a few cycles ahead of that boundary
    // and reach past it: from the pop of the eighth pair through the
    // realignment's own pop
    if (boundary < 0)
        boundary = last;
    for (int offset = boundary - spread; offset <= boundary + spread - 2; offset++)
        core_reset_trial(offset);
    lag_figures();
endtask

// ==============================================================================
//  Run: realign_capture
// ==============================================================================
// A CAPTURE taken the given cycles after the jumped fb_clk edge. Whatever
// cycle it meets, the realignment is made and counted, and the capture
// records from a pair after it, at the calibration's alignment. Returns the
// feedback edge of the first recorded pair, counted from the jumped edge.
virtual task capture_trial(input int offset, inout int moved, output int first_edge);
    int          before_count;
    int          after_count;
    int          tag;
    int          buffer;
    logic [31:0] header;
    bit          voided;
    string       what;
    what = $sformatf("CAPTURE %0d cycles after the jump", offset);
    read_realigns(before_count);
    jump_feedback(3);
    moved += 3;
    config_hold = 1'b1;
    post(command_packet(OP_CAPTURE, 0), ST_OK, 1'b0, 32'h0, tag);
    while (cycle < jump_cycle + offset - 2)
        @(negedge port.clk);
    @(posedge port.clk);
    config_hold = 1'b0;
    finish(tag, header, voided);
    check(tag_transfer[tag] == jump_cycle + offset,
          $sformatf("%s: taken %0d cycles after the jump", what, tag_transfer[tag] - jump_cycle));
    buffer = int'(tag_data[tag][0][0]);
    completed_buffer = buffer;
    expect_capture_start(what, buffer, settled_error(moved), 8);
    first_edge = pair_edge - jump_edge;
    read_realigns(after_count);
    check(after_count == before_count + 1,
          $sformatf("%s: REALIGNS %0d after the capture, %0d before the jump", what, after_count, before_count));
    figure_realigns += after_count - before_count;
    jump_feedback(1);
    moved += 1;
endtask

virtual task run_realign_capture();
    int moved;
    int first;
    int last;
    int first_edge;
    int previous;
    int earliest;
    int plateau;
    first = $test$plusargs("long") ? 16 : 26;
    last  = $test$plusargs("long") ? 60 : 42;
    void'($value$plusargs("window_first=%d", first));
    void'($value$plusargs("window_last=%d", last));
    bring_up();
    tone_setup(6, 18);
    calibrate_mid_slot("calibration for the captures");
    moved    = 0;
    previous = -1;
    earliest = -1;
    plateau  = 0;
    for (int offset = first; offset <= last; offset++) begin
        capture_trial(offset, moved, first_edge);
        $display("CAPTURE %0d cycles after the jump: first pair from fb_clk edge %0d after the jumped one", offset,
                 first_edge);
        check(first_edge >= previous, $sformatf("CAPTURE %0d cycles after the jump records from edge %0d, an earlier capture from %0d",
                                                offset, first_edge, previous));
        if (earliest < 0)
            earliest = first_edge;
        if (first_edge == earliest)
            plateau++;
        previous = first_edge;
    end

    // Captures taken before the realignment all record from the same pair,
    // and later ones from later pairs, so the window held the realignment
    check(plateau >= 2 && previous > earliest,
          $sformatf("captures %0d to %0d cycles after the jump: %0d record from the first pair (edge %0d), the last from edge %0d; the window missed the realignment",
                    first, last, plateau, earliest, previous));
    lag_figures();
endtask

// ==============================================================================
//  Run: realign
// ==============================================================================
// The short form of each realignment run, one after another
virtual task run_realign();
    figures_at_end = 1'b1;
    run_drift();
    run_relock();
    run_realign_resets();
    run_realign_capture();
    run_drift_short();
    figures_at_end = 1'b0;
    lag_figures();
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
    forget_lags();
    taken_edges       = 0;
    fb_jump_ns        = 0.0;
    slot_anchor       = 0;
    slot_anchor_ns    = 0.0;
    completed_buffer  = 1;
    capture_open      = -1;
    counts_cleared    = 0;
    figure_realigns   = 0;
    figure_lag_error  = 0;
    figure_true_error = 0.0;
    figure_wait       = -1;
    figure_neighbours = 0;
    figures_at_end    = 1'b0;
    pairs_checked     = 0;
    captures_made     = 0;
    captures_drift    = 0;
    lag_bound         = 4.0;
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
    watch_slot_edge();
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
    init_feedback_clock();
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
        "workload":        run_workload();
        "datapath":        run_datapath();
        "window_edges":    run_window_edges();
        "packets":         run_packets();
        "capture_phase":   run_capture_phase();
        "capture_idle":    run_capture_idle();
        "resets":          run_resets();
        "lut_access":      run_lut_access();
        "buffers":         run_buffers();
        "drift":           run_drift();
        "drift_short":     run_drift_short();
        "drift_track":     run_drift_track();
        "drift_lock":      run_drift_lock();
        "drift_settle":    run_drift_settle();
        "drift_outside":   run_drift_outside();
        "relock":          run_relock();
        "realign_resets":  run_realign_resets();
        "realign_capture": run_realign_capture();
        "realign":         run_realign();
        "references":      run_references();
        "training":        run_training();
        default:           fail($sformatf("unknown run %s", test_name));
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
        {ports.fb_i, ports.fb_q} <= bench.feedback_edge();

// The sample on the feedback port before the edge is the one taken at it
always @(posedge ports.fb_clk)
    if (ready)
        bench.note_feedback_edge({ports.fb_i, ports.fb_q});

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

// Each fb_clk rising edge is placed at an ideal time that advances by the
// current period, so an offset of a few ppm is kept exactly on average although
// each delay is rounded to the picosecond. Jitter moves single edges and does
// not accumulate. An alignment request places the next rising edge
// fb_offset_ns after a sampling edge, which sets the phase against the slot. A
// phase jump stretches or shortens both halves of one period.
initial begin
    real rise_ns;
    real jump_ns;
    wait (ready);
    rise_ns = bench.fb_period_ns * (1.0 / 3.0 + 0.5);
    forever begin
        if (bench.fb_align) begin
            bench.fb_align = 1'b0;
            do
                @(negedge ports.clk);
            while (ports.tx_strobe !== 1'b1);
            @(posedge ports.clk);
            rise_ns = $realtime + bench.fb_offset_ns;
        end
        #(bench.feedback_rise_ns(rise_ns) - $realtime);
        ports.fb_clk     = 1'b1;
        jump_ns          = bench.fb_jump_ns;
        bench.fb_jump_ns = 0.0;
        #(rise_ns + (bench.fb_period_ns + jump_ns) / 2.0 - $realtime);
        ports.fb_clk = 1'b0;
        rise_ns += bench.fb_period_ns + jump_ns + bench.feedback_shift_ns();
    end
end

// Watchdog, 3 ms unless +watchdog_ms or the run itself gives a longer limit
initial begin
    wait (ready);
    while ($realtime < bench.watchdog_ns)
        #(100_000.0);
    bench.fail($sformatf("watchdog: the run did not end within %0.3f ms", bench.watchdog_ns / 1.0e6));
    bench.end_run();
end

initial begin
    bench = new(ports);
    bench.start();
    ready = 1'b1;
    bench.run();
end

endmodule
