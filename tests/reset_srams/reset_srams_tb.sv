// ==============================================================================
// reset_srams_tb.sv : core resets between clk edges, seen at the SRAMs
// ==============================================================================

`timescale 1ns / 1ps

// ==============================================================================
//  Testbench
// ==============================================================================
// The top level hands over every input of the eight SRAM macros, one port a
// row as {MEN, WEN, REN, ADDR, DIN}: ports A and B of the even and the odd LUT
// of chain 0, the same of chain 1, the two delay lines and the two capture
// buffers.
class reset_srams_bench extends jessheim_dpd_bench;

localparam int SRAM_PORTS  = 12;
localparam int RESET_LOW   = 8;
localparam int WORDS_SHOWN = 4;

bit          sram_watch;
int          sram_moves       [SRAM_PORTS];
string       trial_name;
bit          trial_armed;
bit          trial_open;
int          trial_edges;
int          trial_released;
int          trial_access_edges;
int          trial_late;
int          trial_set_writes [2];
int          trial_writes     [2];
int          trial_wrong;
longint      last_lut_write   [2];
int          write_latency;
int          trials;
int          trials_met;
int          writes_after_fall;

function new(virtual jessheim_dpd_tb_ports port);
    super.new(port);
    init_reset_srams();
endfunction

function void init_reset_srams();
    sram_watch        = 1'b0;
    trial_name        = "";
    trial_armed       = 1'b0;
    trial_open        = 1'b0;
    trial_edges       = 0;
    trial_released    = 0;
    trials            = 0;
    trials_met        = 0;
    writes_after_fall = 0;
    write_latency     = 0;
    for (int index = 0; index < SRAM_PORTS; index++)
        sram_moves[index] = 0;
    for (int chain = 0; chain < 2; chain++)
        last_lut_write[chain] = -1;
endfunction

// ------------------------------------------------------------------------------
//  SRAM pins
// ------------------------------------------------------------------------------
function string sram_port_name(int index);
    string lut;
    string side;
    lut  = (index / 2) % 2 == 1 ? "u_lut_odd" : "u_lut_even";
    side = index % 2 == 1 ? "B" : "A";
    if (index < 8)
        return $sformatf("u_chain%0d.%s.u_macro port %s", index / 4, lut, side);
    if (index < 10)
        return $sformatf("u_chain%0d.u_delay_ram.u_macro", index - 8);
    return $sformatf("u_capture.u_buffer%0d.u_macro", index - 10);
endfunction

function string sram_pins_changed(int index, logic [74:0] earlier, logic [74:0] later);
    string prefix;
    string names;
    prefix = index < 8 && index % 2 == 1 ? "B_" : "A_";
    names  = "";
    if (earlier[74] !== later[74])
        names = {names, ", ", prefix, "MEN"};
    if (earlier[73] !== later[73])
        names = {names, ", ", prefix, "WEN"};
    if (earlier[72] !== later[72])
        names = {names, ", ", prefix, "REN"};
    if (earlier[71:64] !== later[71:64])
        names = {names, ", ", prefix, "ADDR"};
    if (earlier[63:0] !== later[63:0])
        names = {names, ", ", prefix, "DIN"};
    return names.len() > 2 ? names.substr(2, names.len() - 1) : "no pin";
endfunction

// A change of an SRAM input at any time other than a clk rising edge. The
// first of each port fails with its details, the rest are counted.
function void sram_moved(int index, logic [74:0] earlier, logic [74:0] later, real since_rise_ns);
    sram_moves[index]++;
    if (sram_moves[index] == 1)
        fail($sformatf("%s: %s changed %0.3f ns after a clk rising edge, not at one (%s)", sram_port_name(index),
                       sram_pins_changed(index, earlier, later), since_rise_ns, trial_name));
endfunction

// Called as rst_n falls, while the pins still hold what was set up for the
// next edge
function void sram_fell(logic [SRAM_PORTS-1:0] [74:0] pins);
    if (!trial_armed)
        return;
    trial_armed    = 1'b0;
    trial_open     = 1'b1;
    trial_edges    = 0;
    trial_released = 0;
    trial_late     = 0;
    for (int chain = 0; chain < 2; chain++) begin
        trial_set_writes[chain] = 0;
        trial_writes[chain]     = 0;
        for (int lut = 0; lut < 2; lut++)
            if (pins[4 * chain + 2 * lut + 1][74:73] === 2'b11)
                trial_set_writes[chain]++;
    end
endfunction

// Each rising clk edge, with the pins that the macros take at it. From the
// fall of rst_n until the core is released, two edges after rst_n rises, only
// the first three edges (four near an edge) may access an SRAM.
function void sram_edge(logic [SRAM_PORTS-1:0] [74:0] pins, logic reset_pin);
    for (int chain = 0; chain < 2; chain++)
        for (int lut = 0; lut < 2; lut++)
            if (pins[4 * chain + 2 * lut + 1][74:73] === 2'b11)
                last_lut_write[chain] = cycle;
    if (!trial_open)
        return;
    if (reset_pin === 1'b1)
        trial_released++;
    if (trial_released > 2) begin
        trial_open = 1'b0;
        return;
    end
    trial_edges++;
    for (int index = 0; index < SRAM_PORTS; index++) begin
        if (pins[index][74] === 1'b0)
            continue;
        if (trial_edges <= trial_access_edges) begin
            if (index < 8 && index % 2 == 1 && pins[index][73] !== 1'b0)
                trial_writes[index / 4]++;
            continue;
        end
        trial_late++;
        if (trial_late == 1)
            fail($sformatf("%s: %s accessed at rising edge %0d after rst_n fell, only the first %0d may (WEN %b, address %h, %s)",
                           trial_name, sram_port_name(index), trial_edges, trial_access_edges, pins[index][73],
                           pins[index][71:64], reset_pin === 1'b0 ? "rst_n still low" : "rst_n high"));
    end
endfunction

// ------------------------------------------------------------------------------
//  LUT words
// ------------------------------------------------------------------------------
function logic [31:0] identity_word(int lut, int address);
    return lut == 0 && address < 128 ? UNITY_GAIN : 32'h0;
endfunction

function logic [31:0] random_gain(int lut, int address);
    logic [31:0] value;
    value = $urandom;
    if (value == identity_word(lut, address))
        value = ~value;
    return value;
endfunction

function int lut_tap(int lut, int address);
    return 2 * (address >> 7) + lut;
endfunction

function void word_wrong(string what, int chain, int lut, int address, string expected);
    trial_wrong++;
    if (trial_wrong <= WORDS_SHOWN)
        fail($sformatf("%s: chain %0d %s LUT address 0x%02h holds %h after the reset, %s", what, chain,
                       lut == 1 ? "odd" : "even", address, lut_readback[chain][lut][address], expected));
endfunction

// New random gains in an address range of both LUTs of a chain
virtual task scramble_luts(input int chain, input int first, input int last);
    int          tags [$];
    int          tag;
    logic [31:0] header;
    bit          voided;
    for (int lut = 0; lut < 2; lut++)
        for (int address = first; address <= last; address++) begin
            lut_image[chain][lut][address] = random_gain(lut, address);
            post(lut_write_packet(chain, lut_tap(lut, address), address & 127, lut_image[chain][lut][address]),
                 ST_OK, 1'b0, 32'h0, tag);
            tags.push_back(tag);
            if (tags.size() >= 48)
                finish(tags.pop_front(), header, voided);
        end
    while (tags.size() > 0)
        finish(tags.pop_front(), header, voided);
endtask

// Reads both LUTs of a chain into lut_readback by LUT_READ packets
virtual task finish_lut_read(input int chain, input int tag);
    logic [31:0] header;
    bit          voided;
    int          index;
    index = tag_note[tag];
    finish(tag, header, voided);
    if (!voided && header[19:16] == ST_OK)
        lut_readback[chain][index / 256][index % 256] = tag_data[tag][0];
endtask

virtual task read_luts(input int chain);
    int tags [$];
    int tag;
    for (int lut = 0; lut < 2; lut++)
        for (int address = 0; address < 256; address++) begin
            lut_readback[chain][lut][address] = ~lut_image[chain][lut][address];
            post(lut_read_packet(chain, lut_tap(lut, address), address & 127), ST_OK, 1'b0, 32'h0, tag);
            tag_note[tag] = 256 * lut + address;
            tags.push_back(tag);
            if (tags.size() >= 48)
                finish_lut_read(chain, tags.pop_front());
        end
    while (tags.size() > 0)
        finish_lut_read(chain, tags.pop_front());
endtask

// ------------------------------------------------------------------------------
//  Packets around a reset
// ------------------------------------------------------------------------------
// A packet still queued when rst_n falls is withdrawn
function void drop_queued();
    foreach (config_queue[index])
        tag_state[int'(config_queue[index][63:56])] = TAG_FREE;
    config_queue.delete();
    drive_cfg_valid = 1'b0;
    config_taken    = 1'b0;
    config_hold     = 1'b0;
endfunction

// The queue is held while the packet is posted and let go in the high phase
// of a cycle, so the packet is offered at the next falling edge and taken at
// the rising edge after it. Returns at that falling edge.
virtual task send_at_edge(input logic [63:0] packet, input logic [3:0] status, output int tag,
                            output longint taken);
    while (config_queue.size() > 0 || drive_cfg_valid)
        @(negedge port.clk);
    config_hold = 1'b1;
    post(packet, status, 1'b0, 32'h0, tag);
    @(posedge port.clk);
    config_hold = 1'b0;
    @(negedge port.clk);
    taken = cycle + 1;
endtask

virtual task expect_taken(input string what, input int tag, input longint taken);
    logic [31:0] header;
    bit          voided;
    check(tag_state[tag] != TAG_QUEUED && tag_state[tag] != TAG_FREE && tag_transfer[tag] == taken,
          $sformatf("%s: %s not taken at edge %0d", what, describe(tag_packet[tag]), taken));
    if (tag_state[tag] != TAG_FREE)
        finish(tag, header, voided);
endtask

// ------------------------------------------------------------------------------
//  Trials
// ------------------------------------------------------------------------------
// Called at a falling edge. rst_n falls the given fraction of a period after
// rising edge `rise`, stays low for RESET_LOW cycles and is released. A fall
// within 5 % of a period of a rising edge counts as near it.
virtual task reset_trial(input longint rise, input real fraction);
    while (cycle < rise - 2)
        @(negedge port.clk);
    check(cycle == rise - 2, $sformatf("%s: the reset was due after edge %0d, reached at edge %0d", trial_name,
                                       rise, cycle + 2));
    for (int chain = 0; chain < 2; chain++)
        expect_mode[chain] = EXPECT_NONE;
    trial_access_edges = fraction < 0.05 || fraction > 0.95 ? 4 : 3;
    trial_wrong        = 0;
    trial_armed        = 1'b1;
    set_pin(PIN_CORE_RESET, 1'b0, 1'b1, 2.0 * clk_half_ns * fraction);
    reset_bench_side();
    drop_queued();
    wait_cycles(RESET_LOW);
    release_core_reset();
    wait_notice();
    check(!trial_armed && !trial_open && trial_edges >= RESET_LOW,
          $sformatf("%s: %0d rising edges seen in the core reset", trial_name, trial_edges));
    trials++;
    writes_after_fall += trial_writes[0] + trial_writes[1];
endtask

// Checks that the reset met a LUT write of the chain set up for the edge after the fall
function void expect_write_met(int chain);
    checks++;
    if (trial_set_writes[chain] == 0)
        fail($sformatf("%s: no LUT write of chain %0d was set up when rst_n fell", trial_name, chain));
    else
        trials_met++;
endfunction

function void trial_done(int chain, string result);
    if (trial_wrong > WORDS_SHOWN)
        fail($sformatf("%s: %0d words wrong after the reset in all", trial_name, trial_wrong));
    $display("%s: %0d LUT writes set up at the fall, %0d made after it; %s", trial_name, trial_set_writes[chain],
             trial_writes[chain], result);
    lut_image[chain] = lut_readback[chain];
endfunction

// Host LUT_WRITE whose SRAM write is due at rising edge `target` after the fall
virtual task host_trial(input int chain, input real fraction, input int target, input int index);
    int          tag;
    int          tap;
    int          bin;
    int          lut;
    int          address;
    longint      taken;
    bit          may_write;
    logic [31:0] value;
    trial_name = $sformatf("chain %0d LUT_WRITE due at edge %0d, rst_n %0.0f %% into the cycle", chain, target,
                           100.0 * fraction);
    tone_setup(8, 4);
    tap     = (2 + index) % 4;
    bin     = (55 + 37 * index) % 128;
    lut     = tap % 2;
    address = lut_address(tap, bin);
    lut_write(chain, (tap + 1) % 4, (bin + 64) % 128, random_gain(1 - lut, lut_address((tap + 1) % 4, (bin + 64) % 128)),
              ST_OK);
    value = random_gain(lut, address);
    send_at_edge(lut_write_packet(chain, tap, bin, value), ST_OK, tag, taken);
    reset_trial(taken + write_latency - target, fraction);
    expect_taken(trial_name, tag, taken);
    if (target == 1)
        expect_write_met(chain);

    read_luts(chain);
    may_write = target <= trial_access_edges;
    for (int check_lut = 0; check_lut < 2; check_lut++)
        for (int check_address = 0; check_address < 256; check_address++) begin
            checks++;
            if (lut_readback[chain][check_lut][check_address] === lut_image[chain][check_lut][check_address])
                continue;
            if (check_lut != lut || check_address != address)
                word_wrong(trial_name, chain, check_lut, check_address,
                           $sformatf("expected %h", lut_image[chain][check_lut][check_address]));
            else if (!may_write || lut_readback[chain][lut][address] !== value)
                word_wrong(trial_name, chain, lut, address,
                           $sformatf("expected %h%s", lut_image[chain][lut][address],
                                     may_write ? $sformatf(" or the written %h", value) : " (its write was due too late)"));
        end
    trial_done(chain, $sformatf("address 0x%02h holds the %s word", address,
                                lut_readback[chain][lut][address] === value ? "new" : "old"));
endtask

// FILL of a chain, with rst_n falling `rows` edges after the FILL is taken
virtual task fill_trial(input int chain, input real fraction, input int rows);
    int     tag;
    int     filled [2];
    longint taken;
    trial_name = $sformatf("chain %0d FILL, rst_n %0.0f %% into the cycle after edge %0d of it", chain,
                           100.0 * fraction, rows);
    tone_setup(8, 4);
    send_at_edge(command_packet(OP_FILL, chain), ST_OK, tag, taken);
    reset_trial(taken + rows, fraction);
    expect_taken(trial_name, tag, taken);
    expect_write_met(chain);

    // The fill writes in address order, so identity words must run from
    // address 0 and every word after them must be the old one
    read_luts(chain);
    for (int lut = 0; lut < 2; lut++) begin
        filled[lut] = 0;
        while (filled[lut] < 256 && lut_readback[chain][lut][filled[lut]] === identity_word(lut, filled[lut]))
            filled[lut]++;
        for (int address = 0; address < 256; address++) begin
            checks++;
            if (address >= filled[lut] && lut_readback[chain][lut][address] !== lut_image[chain][lut][address])
                word_wrong(trial_name, chain, lut, address,
                           $sformatf("expected %h, the old word after the %0d identity words from address 0",
                                     lut_image[chain][lut][address], filled[lut]));
        end
    end
    trial_done(chain, $sformatf("the fill reached address %0d of the even LUT and %0d of the odd", filled[0], filled[1]));

    // Random gains again where the fill wrote
    scramble_luts(chain, 0, filled[0] > filled[1] ? filled[0] : filled[1]);
endtask

// The updates of one LUT in training order, applied to its image before the
// training: the read-back LUT must equal the image after some number of them
function void check_trained(int chain, int lut, logic [31:0] untrained [256], output int applied, output int count);
    logic [31:0] image [256];
    int          differ;
    int          best;
    int          best_applied;
    image   = untrained;
    differ  = 0;
    count   = 0;
    applied = -1;
    for (int address = 0; address < 256; address++)
        if (image[address] !== lut_readback[chain][lut][address])
            differ++;
    best         = differ;
    best_applied = 0;
    if (differ == 0)
        applied = 0;
    for (int update = 0; update < train_updates; update++) begin
        if (trace_lut[update] != lut)
            continue;
        count++;
        if (image[trace_address[update]] === lut_readback[chain][lut][trace_address[update]])
            differ++;
        image[trace_address[update]] = trace_word[update];
        if (image[trace_address[update]] === lut_readback[chain][lut][trace_address[update]])
            differ--;
        if (differ == 0 && applied < 0)
            applied = count;
        if (differ < best) begin
            best         = differ;
            best_applied = count;
        end
    end
    checks++;
    if (applied >= 0)
        return;

    // Show the words that differ from the nearest image
    image = untrained;
    count = 0;
    for (int update = 0; update < train_updates && count < best_applied; update++)
        if (trace_lut[update] == lut) begin
            image[trace_address[update]] = trace_word[update];
            count++;
        end
    for (int address = 0; address < 256; address++)
        if (image[address] !== lut_readback[chain][lut][address])
            word_wrong(trial_name, chain, lut, address,
                       $sformatf("expected %h, the word after the first %0d updates, the nearest image to the LUT",
                                 image[address], best_applied));
endfunction

// TRAIN of a chain from a fresh capture, with rst_n falling `cycles` edges
// after the TRAIN is taken
virtual task training_trial(input int chain, input real fraction, input int cycles);
    int          tag;
    int          buffer;
    int          alignment;
    int          applied [2];
    int          count   [2];
    longint      taken;
    logic [31:0] untrained [2][256];
    trial_name = $sformatf("chain %0d training, rst_n %0.0f %% into the cycle after edge %0d of it", chain,
                           100.0 * fraction, cycles);
    tone_setup(8, 18);
    reg_write(REG_DELAY, 32'h0000_0808);
    reg_write(REG_ADAPT, 32'd6);
    reg_write(REG_LOOP_GAIN0, pack_gain(-29, -16415));
    reg_write(REG_LOOP_GAIN1, pack_gain(37, -16361));
    pa_chain = chain;
    select_train_chain(chain);
    wait_slots(8);
    capture(ST_OK, buffer);
    check_buffer(trial_name, buffer, 1'b1, alignment);
    for (int pair = 0; pair < PAIRS; pair++)
        train_words[pair] = capture_readback[pair];
    untrained   = lut_image[chain];
    train_image = lut_image[chain];
    train_model(register_shadow[chain == 0 ? REG_LOOP_GAIN0 : REG_LOOP_GAIN1], int'(register_shadow[REG_ADAPT][4:0]));

    send_at_edge(command_packet(OP_TRAIN, 0), ST_OK, tag, taken);
    reset_trial(taken + cycles, fraction);
    expect_taken(trial_name, tag, taken);
    expect_write_met(chain);

    read_luts(chain);
    for (int lut = 0; lut < 2; lut++)
        check_trained(chain, lut, untrained[lut], applied[lut], count[lut]);
    trial_done(chain, $sformatf("the even LUT holds the first %0d of %0d updates, the odd the first %0d of %0d",
                                applied[0], count[0], applied[1], count[1]));
endtask

// ------------------------------------------------------------------------------
//  Run
// ------------------------------------------------------------------------------
// Latency from a LUT_WRITE taken at an edge to the edge of its SRAM write
virtual task measure_write_latency(input int chain);
    int          tag;
    longint      taken;
    logic [31:0] header;
    logic [31:0] value;
    bit          voided;
    value = random_gain(0, 3);
    send_at_edge(lut_write_packet(chain, 0, 3, value), ST_OK, tag, taken);
    finish(tag, header, voided);
    lut_image[chain][0][3] = value;
    write_latency = int'(last_lut_write[chain] - taken);
    check(write_latency >= 3 && write_latency <= 12,
          $sformatf("LUT_WRITE taken at edge %0d wrote at edge %0d", taken, last_lut_write[chain]));
    $display("a LUT_WRITE taken at an edge writes its SRAM %0d edges later", write_latency);
endtask

virtual task run_reset_srams();
    // Mid-cycle resets fall at 45 %: at 50 % rst_n would fall together with
    // the clk falling edge, at which the testbench samples the outputs
    real fractions      [5]  = '{0.1, 0.3, 0.45, 0.7, 0.9};
    real host_fractions [11] = '{0.03, 0.1, 0.3, 0.45, 0.7, 0.9, 0.97, 0.45, 0.45, 0.45, 0.97};
    int  host_targets   [11] = '{1, 1, 1, 1, 1, 1, 1, 2, 3, 4, 4};
    int  moves;

    sram_watch = 1'b1;
    trial_name = "bring-up";
    bring_up();

    // Random gains in every word of both chains
    trial_name = "random gains";
    for (int chain = 0; chain < 2; chain++) begin
        scramble_luts(chain, 0, 255);
        check_lut_image(chain, "the random gains");
    end
    measure_write_latency(0);

    for (int chain = 0; chain < 2; chain++) begin
        for (int index = 0; index < 11; index++)
            host_trial(chain, host_fractions[index], host_targets[index], index);
        trial_name = $sformatf("chain %0d after the LUT_WRITE resets of chain %0d", 1 - chain, chain);
        check_lut_image(1 - chain, "its image before the other chain's resets");
    end

    for (int chain = 0; chain < 2; chain++) begin
        for (int index = 0; index < 5; index++)
            fill_trial(chain, fractions[index], 30 + 50 * index);
        trial_name = $sformatf("chain %0d after the FILL resets of chain %0d", 1 - chain, chain);
        check_lut_image(1 - chain, "its image before the other chain's resets");
    end

    for (int chain = 0; chain < 2; chain++) begin
        for (int index = 0; index < 5; index++)
            training_trial(chain, fractions[index], 100 + 200 * index);
        trial_name = $sformatf("chain %0d after the training resets of chain %0d", 1 - chain, chain);
        check_lut_image(1 - chain, "its image before the other chain's resets");
    end

    $display("%0d core resets, %0d met a LUT write set up for the next edge, %0d LUT writes made after a fall",
             trials, trials_met, writes_after_fall);
    moves = 0;
    for (int index = 0; index < SRAM_PORTS; index++) begin
        moves += sram_moves[index];
        if (sram_moves[index] > 0)
            $display("%s: inputs changed between clk edges %0d times", sram_port_name(index), sram_moves[index]);
    end
    if (moves > 0)
        fail($sformatf("SRAM inputs changed between clk edges %0d times in all", moves));
endtask

virtual task run();
    case (test_name)
        "reset_srams": run_reset_srams();
        default:       super.run();
    endcase
    end_run();
endtask

endclass

// ==============================================================================
//  Top level
// ==============================================================================
module reset_srams_tb;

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

reset_srams_bench bench;
bit               ready = 1'b0;

// ==============================================================================
//  SRAM inputs
// ==============================================================================
// Each port of the eight SRAM macros as {MEN, WEN, REN, ADDR, DIN}, in the
// order that the testbench's sram_port_name gives
`define SRAM_PORT(MACRO, PORT) \
    {MACRO.PORT``_MEN, MACRO.PORT``_WEN, MACRO.PORT``_REN, MACRO.PORT``_ADDR, 64'(MACRO.PORT``_DIN)}

wire [11:0] [74:0] sram_pins;

assign sram_pins[0]  = `SRAM_PORT(dut.u_chain0.u_lut_even.u_macro, A);
assign sram_pins[1]  = `SRAM_PORT(dut.u_chain0.u_lut_even.u_macro, B);
assign sram_pins[2]  = `SRAM_PORT(dut.u_chain0.u_lut_odd.u_macro, A);
assign sram_pins[3]  = `SRAM_PORT(dut.u_chain0.u_lut_odd.u_macro, B);
assign sram_pins[4]  = `SRAM_PORT(dut.u_chain1.u_lut_even.u_macro, A);
assign sram_pins[5]  = `SRAM_PORT(dut.u_chain1.u_lut_even.u_macro, B);
assign sram_pins[6]  = `SRAM_PORT(dut.u_chain1.u_lut_odd.u_macro, A);
assign sram_pins[7]  = `SRAM_PORT(dut.u_chain1.u_lut_odd.u_macro, B);
assign sram_pins[8]  = `SRAM_PORT(dut.u_chain0.u_delay_ram.u_macro, A);
assign sram_pins[9]  = `SRAM_PORT(dut.u_chain1.u_delay_ram.u_macro, A);
assign sram_pins[10] = `SRAM_PORT(dut.u_capture.u_buffer0.u_macro, A);
assign sram_pins[11] = `SRAM_PORT(dut.u_capture.u_buffer1.u_macro, A);

`undef SRAM_PORT

// Time of the latest clk rising edge, negative before the first. Inputs that
// settle before the first edge are not judged.
real sram_rise_ns = -1.0;

for (genvar index = 0; index < 12; index++) begin : g_sram_port
    logic [74:0] held;
    always @(sram_pins[index]) begin
        if (ready && bench.sram_watch && sram_rise_ns >= 0.0 && $realtime != sram_rise_ns)
            bench.sram_moved(index, held, sram_pins[index], $realtime - sram_rise_ns);
        held = sram_pins[index];
    end
end

// Cycle count, and the pins that the macros take at each rising edge
always @(posedge ports.clk)
    if (ready) begin
        bench.cycle++;
        sram_rise_ns = $realtime;
        if (bench.sram_watch)
            bench.sram_edge(sram_pins, ports.rst_n);
    end

// The pins set up for the next edge when rst_n falls
always @(negedge ports.rst_n)
    if (ready && bench.sram_watch)
        bench.sram_fell(sram_pins);

// ==============================================================================
//  Ports
// ==============================================================================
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

// ==============================================================================
//  Resets, clocks and watchdog
// ==============================================================================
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

// Feedback clock as in the main testbench: ideal rising edges advanced by the
// current period, with alignment requests and phase jumps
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
