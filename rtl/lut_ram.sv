// ============================================================================
// lut_ram.sv
// Two-port 256x32 gain LUT with collision bypass
// ============================================================================

module lut_ram (
    input  logic        clk,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic        a_men,
    input  logic        a_ren,
    input  logic [7:0]  a_addr,
    output logic [31:0] a_dout,
    input  logic        b_men,
    input  logic        b_wen,
    input  logic        b_ren,
    input  logic [7:0]  b_addr,
    input  logic [31:0] b_din,
    output logic [31:0] b_dout
);

    logic        a_enable;
    logic        b_enable;
    logic [31:0] macro_a_dout;

    // Memory held off in scan shift
    assign a_enable = a_men & ~scan_mode;
    assign b_enable = b_men & ~scan_mode;

    // ------------------------------------------------------------------------
    // Collision bypass
    // ------------------------------------------------------------------------

    // The macro gives no defined word to a port A read that meets a port B
    // write of the same address at the same edge. The written word is kept
    // and shown instead until the next port A read.
    logic        a_read;
    logic        collision;
    logic        bypass;
    logic        bypass_word_load;
    logic        bypass_word_clk;
    logic [31:0] bypass_word;

    assign a_read           = a_enable & a_ren;
    assign collision        = b_enable & b_wen & (a_addr == b_addr);
    assign bypass_word_load = a_read & collision;

    clock_gate u_bypass_word_gate (
        .clk         (clk),
        .enable      (bypass_word_load),
        .test_enable (scan_en),
        .gclk        (bypass_word_clk)
    );

    always_ff @(posedge clk) begin
        if (a_read) begin
            bypass <= collision;
        end
    end

    always_ff @(posedge bypass_word_clk) begin
        bypass_word <= b_din;
    end

    assign a_dout = bypass ? bypass_word : macro_a_dout;

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_enable),
        .A_WEN       (1'b0),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_enable),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
