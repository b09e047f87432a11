// ==============================================================================
// envelope_unit.sv : vectoring CORDIC magnitude and bin quantizer
// ==============================================================================

module envelope_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_strobe,
    input  logic [13:0] in_i,
    input  logic [13:0] in_q,
    input  logic [7:0]  env_scale,
    input  logic [3:0]  env_shift,
    output logic        out_strobe,
    output logic [6:0]  out_bin
);

    // --------------------------------------------------------------------------
    // Vectoring step
    // --------------------------------------------------------------------------

    typedef struct packed {
        logic signed [16:0] x;
        logic signed [16:0] y;
    } vector_t;

    function automatic vector_t rotate(vector_t v, int unsigned i);
        vector_t r;
        if (!v.y[16]) begin
            r.x = v.x + (v.y >>> i);
            r.y = v.y - (v.x >>> i);
        end else begin
            r.x = v.x - (v.y >>> i);
            r.y = v.y + (v.x >>> i);
        end
        return r;
    endfunction

    // --------------------------------------------------------------------------
    // Pipeline registers
    // --------------------------------------------------------------------------

    logic [4:0]         strobe;
    vector_t            vector1;
    vector_t            vector2;
    vector_t            vector3;
    logic [14:0]        magnitude;
    logic [18:0]        product_low;
    logic [18:0]        product_high;
    logic [7:0]         scale1;
    logic [7:0]         scale2;
    logic [7:0]         scale3;
    logic [7:0]         scale4;
    logic [3:0]         shift1;
    logic [3:0]         shift2;
    logic [3:0]         shift3;
    logic [3:0]         shift4;
    logic [3:0]         shift5;

    // --------------------------------------------------------------------------
    // Stage 1: absolute values and iterations 0 and 1
    // --------------------------------------------------------------------------

    // Iteration 0 on the start vector (abs(xi), xq) is written out from the
    // two absolute values, x = abs(xi) + abs(xq) and y = xq - sign(xq) * abs(xi),
    // so that the stage has room for iteration 1.
    logic [14:0] magnitude_i;
    logic [14:0] magnitude_q;
    vector_t     first_vector;

    assign magnitude_i = in_i[13] ? 15'(-16'(signed'(in_i))) : 15'(in_i);
    assign magnitude_q = in_q[13] ? 15'(-16'(signed'(in_q))) : 15'(in_q);

    assign first_vector.x = 17'(magnitude_i) + 17'(magnitude_q);
    assign first_vector.y = in_q[13] ? 17'(magnitude_i) - 17'(magnitude_q)
                                     : 17'(magnitude_q) - 17'(magnitude_i);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vector1 <= '0;
            scale1  <= 8'd0;
            shift1  <= 4'd0;
        end else begin
            vector1 <= rotate(first_vector, 1);
            scale1  <= env_scale;
            shift1  <= env_shift;
        end
    end

    // --------------------------------------------------------------------------
    // Stages 2 to 4: iterations 2 to 7
    // --------------------------------------------------------------------------

    // Iteration 7 needs only the x line, which stays below 2^15
    vector_t     last_vector;
    logic [14:0] final_x;

    assign last_vector = rotate(vector3, 6);
    assign final_x     = 15'(last_vector.y[16] ? last_vector.x - (last_vector.y >>> 7)
                                               : last_vector.x + (last_vector.y >>> 7));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vector2   <= '0;
            vector3   <= '0;
            magnitude <= 15'd0;
            scale2    <= 8'd0;
            scale3    <= 8'd0;
            scale4    <= 8'd0;
            shift2    <= 4'd0;
            shift3    <= 4'd0;
            shift4    <= 4'd0;
        end else begin
            vector2   <= rotate(rotate(vector1, 2), 3);
            vector3   <= rotate(rotate(vector2, 4), 5);
            magnitude <= final_x;
            scale2    <= scale1;
            scale3    <= scale2;
            scale4    <= scale3;
            shift2    <= shift1;
            shift3    <= shift2;
            shift4    <= shift3;
        end
    end

    // --------------------------------------------------------------------------
    // Stage 5: split scale multiply
    // --------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_low  <= 19'd0;
            product_high <= 19'd0;
            shift5       <= 4'd0;
        end else begin
            product_low  <= magnitude * scale4[3:0];
            product_high <= magnitude * scale4[7:4];
            shift5       <= shift4;
        end
    end

    // --------------------------------------------------------------------------
    // Stage 6: shift and clamp to 127
    // --------------------------------------------------------------------------

    logic [22:0] product;
    logic [22:0] shifted;
    logic [6:0]  bin;

    assign product = (23'(product_high) << 4) + 23'(product_low);
    assign shifted = product >> shift5;
    assign bin     = (|shifted[22:7]) ? 7'd127 : shifted[6:0];

    logic out_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe     <= 5'd0;
            out_strobe <= 1'b0;
        end else begin
            strobe     <= {strobe[3:0], in_strobe};
            out_strobe <= strobe[4];
        end
    end

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (strobe[4]),
        .test_enable (scan_en),
        .gclk        (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_bin <= 7'd0;
        end else begin
            out_bin <= bin;
        end
    end

endmodule
