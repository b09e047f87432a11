// ============================================================================
// lut_update_unit.sv
// LUT port B updates, host access and identity fill
// ============================================================================

module lut_update_unit #(
    parameter bit ODD = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        upd_valid,
    input  logic [7:0]  upd_addr,
    input  logic [31:0] upd_delta,
    input  logic        host_valid,
    input  logic        host_write,
    input  logic [7:0]  host_addr,
    input  logic [31:0] host_wdata,
    output logic        host_rvalid,
    output logic [31:0] host_rdata,
    input  logic        fill_start,
    output logic        fill_busy,
    output logic        ram_men,
    output logic        ram_wen,
    output logic        ram_ren,
    output logic [7:0]  ram_addr,
    output logic [31:0] ram_din,
    input  logic [31:0] ram_dout
);

    typedef enum logic [1:0] {
        KIND_UPDATE = 2'd0,
        KIND_READ   = 2'd1,
        KIND_WRITE  = 2'd2
    } kind_t;

    localparam logic [31:0] IDENTITY_GAIN = 32'h4000_0000;

    // ------------------------------------------------------------------------
    // Request
    // ------------------------------------------------------------------------

    logic        request;
    kind_t       request_kind;
    logic [7:0]  request_addr;
    logic [31:0] request_data;

    assign request = upd_valid | host_valid;

    always_comb begin
        if (upd_valid) begin
            request_kind = KIND_UPDATE;
            request_addr = upd_addr;
            request_data = upd_delta;
        end else if (host_write) begin
            request_kind = KIND_WRITE;
            request_addr = host_addr;
            request_data = host_wdata;
        end else begin
            request_kind = KIND_READ;
            request_addr = host_addr;
            request_data = 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Loop pipeline
    // ------------------------------------------------------------------------

    logic        read_valid;
    kind_t       read_kind;
    logic [7:0]  read_addr;
    logic [31:0] read_data;
    logic        fetch_valid;
    kind_t       fetch_kind;
    logic [7:0]  fetch_addr;
    logic [31:0] fetch_data;
    logic        add_valid;
    kind_t       add_kind;
    logic [7:0]  add_addr;
    logic [31:0] add_data;
    logic        fetch_held;
    logic [31:0] fetch_sum;
    logic        add_from_dout;
    logic [31:0] add_held;
    logic [31:0] dout_q;
    logic        read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (request),
        .test_enable (scan_en),
        .gclk        (read_clk)
    );

    // Request capture
    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_kind <= KIND_UPDATE;
            read_addr <= '0;
            read_data <= '0;
        end else begin
            read_kind <= request_kind;
            read_addr <= request_addr;
            read_data <= request_data;
        end
    end

    // Fetch, data-out and add registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid    <= 1'b0;
            fetch_valid   <= 1'b0;
            fetch_kind    <= KIND_UPDATE;
            fetch_addr    <= '0;
            fetch_data    <= '0;
            add_valid     <= 1'b0;
            add_kind      <= KIND_UPDATE;
            add_addr      <= '0;
            add_data      <= '0;
            add_from_dout <= 1'b0;
            add_held      <= '0;
            dout_q        <= '0;
        end else begin
            read_valid    <= request;
            fetch_valid   <= read_valid;
            fetch_kind    <= read_kind;
            fetch_addr    <= read_addr;
            fetch_data    <= read_data;
            add_valid     <= fetch_valid;
            add_kind      <= fetch_kind;
            add_addr      <= fetch_addr;
            add_data      <= fetch_data;
            add_from_dout <= fetch_valid & ~fetch_held;
            add_held      <= fetch_sum;
            dout_q        <= ram_dout;
        end
    end

    // ------------------------------------------------------------------------
    // Saturating add
    // ------------------------------------------------------------------------

    function automatic logic [15:0] add_saturate(input logic signed [15:0] gain,
                                                 input logic signed [15:0] delta);
        logic signed [16:0] total;
        total = 17'(gain) + 17'(delta);
        if (total > 17'sd32767) begin
            return 16'h7fff;
        end else if (total < -17'sd32768) begin
            return 16'h8000;
        end
        return total[15:0];
    endfunction

    // Carry select on the upper byte, for the SRAM word in the add cycle
    function automatic logic [15:0] add_saturate_select(input logic [15:0] gain,
                                                        input logic [15:0] delta);
        logic [8:0]  lower;
        logic [7:0]  upper_carry0;
        logic [7:0]  upper_carry1;
        logic        overflow0;
        logic        overflow1;
        logic [15:0] result0;
        logic [15:0] result1;
        logic [15:0] limit;
        lower        = {1'b0, gain[7:0]} + {1'b0, delta[7:0]};
        upper_carry0 = gain[15:8] + delta[15:8];
        upper_carry1 = gain[15:8] + delta[15:8] + 8'd1;
        overflow0    = (gain[15] == delta[15]) & (upper_carry0[7] != gain[15]);
        overflow1    = (gain[15] == delta[15]) & (upper_carry1[7] != gain[15]);
        limit        = gain[15] ? 16'h8000 : 16'h7fff;
        result0      = overflow0 ? limit : {upper_carry0, lower[7:0]};
        result1      = overflow1 ? limit : {upper_carry1, lower[7:0]};
        return lower[8] ? result1 : result0;
    endfunction

    logic [31:0] dout_sum;

    assign dout_sum[31:16] = add_saturate_select(dout_q[31:16], add_data[31:16]);
    assign dout_sum[15:0]  = add_saturate_select(dout_q[15:0], add_data[15:0]);

    // A port B write in the fetch cycle misses this request's read. The add
    // then takes the sum register, which still holds the written word.
    // Requests to one unit come at least two cycles apart, so the sum
    // register holds from the fetch cycle to the add cycle, and the sum of
    // the forwarded word is formed in the fetch cycle and held in add_held
    // with the written word of a host write. Only the sum on the SRAM word
    // is left to the add cycle, behind one select registered a cycle ahead.
    logic fetch_forward;

    assign fetch_forward = ram_men & ram_wen & (ram_addr == fetch_addr);
    assign fetch_held    = fetch_forward | (fetch_kind == KIND_WRITE);

    always_comb begin
        if (fetch_kind == KIND_WRITE) begin
            fetch_sum = fetch_data;
        end else begin
            fetch_sum[31:16] = add_saturate(ram_din[31:16], fetch_data[31:16]);
            fetch_sum[15:0]  = add_saturate(ram_din[15:0], fetch_data[15:0]);
        end
    end

    // ------------------------------------------------------------------------
    // Identity fill
    // ------------------------------------------------------------------------

    logic       fill_next;
    logic [7:0] fill_addr;
    logic       fill_identity;

    assign fill_next = fill_start | (fill_busy & (ram_addr != 8'd255));
    assign fill_addr = fill_start ? 8'd0 : ram_addr + 8'd1;

    // Even LUT gets tap 0 at 1.0 and tap 2 at 0, the odd LUT all 0
    assign fill_identity = ~ODD & ~fill_addr[7];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_busy <= 1'b0;
        end else if (fill_start) begin
            fill_busy <= 1'b1;
        end else if (fill_busy & ~fill_next) begin
            fill_busy <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Port B
    // ------------------------------------------------------------------------

    // The sum register is the SRAM write data. Requests to one LUT keep one
    // parity of cycles, so a read setup never falls on the edge that sets up
    // the previous request's write. A request three cycles after another
    // would need both at once, which the assertion rejects.
    logic       write_due;
    logic       ram_host;
    logic       address_load;
    logic       write_data_load;
    logic       address_clk;
    logic       write_data_clk;

    assign write_due       = add_valid & (add_kind != KIND_READ);
    assign address_load    = fill_next | write_due | request;
    assign write_data_load = add_valid | fill_next;

    clock_gate u_address_gate (
        .clk         (clk),
        .enable      (address_load),
        .test_enable (scan_en),
        .gclk        (address_clk)
    );

    clock_gate u_write_data_gate (
        .clk         (clk),
        .enable      (write_data_load),
        .test_enable (scan_en),
        .gclk        (write_data_clk)
    );

    // The registers on the SRAM pins take the clocked reset synchronously, and
    // the address and data have none, so the macro's inputs change only at
    // clk edges and their hold stays a timed path.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_men  <= 1'b0;
            ram_wen  <= 1'b0;
            ram_ren  <= 1'b0;
            ram_host <= 1'b0;
        end else begin
            assert (!(request & (write_due | fill_next)));

            if (fill_next) begin
                ram_men  <= 1'b1;
                ram_wen  <= 1'b1;
                ram_ren  <= 1'b0;
                ram_host <= 1'b0;
            end else if (write_due) begin
                ram_men  <= 1'b1;
                ram_wen  <= 1'b1;
                ram_ren  <= 1'b0;
                ram_host <= add_kind == KIND_WRITE;
            end else if (request) begin
                ram_men  <= 1'b1;
                ram_wen  <= 1'b0;
                ram_ren  <= 1'b1;
                ram_host <= 1'b0;
            end else begin
                ram_men  <= 1'b0;
                ram_wen  <= 1'b0;
                ram_ren  <= 1'b0;
                ram_host <= 1'b0;
            end
        end
    end

    // Address
    always_ff @(posedge address_clk) begin
        if (fill_next) begin
            ram_addr <= fill_addr;
        end else if (write_due) begin
            ram_addr <= add_addr;
        end else begin
            ram_addr <= request_addr;
        end
    end

    // Write data
    always_ff @(posedge write_data_clk) begin
        if (add_from_dout) begin
            ram_din <= dout_sum;
        end else if (add_valid) begin
            ram_din <= add_held;
        end else begin
            ram_din <= fill_identity ? IDENTITY_GAIN : 32'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Host reply
    // ------------------------------------------------------------------------

    // A read passes the loop with a zero step and no write, so its word ends
    // in the sum register. A write answers after the edge that stores it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_rvalid <= 1'b0;
        end else begin
            host_rvalid <= (add_valid & (add_kind == KIND_READ)) | (ram_wen & ram_host);
        end
    end

    assign host_rdata = ram_din;

endmodule
