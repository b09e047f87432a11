// ==============================================================================
// reference_delay.sv : reference delay line addressing and read-back
// ==============================================================================

module reference_delay (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        restart,
    input  logic        in_strobe,
    input  logic        in_flag,
    input  logic [13:0] in_i,
    input  logic [13:0] in_q,
    input  logic [7:0]  delay,
    output logic        ram_men,
    output logic        ram_wen,
    output logic        ram_ren,
    output logic [7:0]  ram_addr,
    output logic [31:0] ram_din,
    // Bits 31:29 of a word are written as 0 and never read back
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0] ram_dout,
    // verilator lint_on UNUSEDSIGNAL
    output logic        ref_strobe,
    output logic        ref_flag,
    output logic [13:0] ref_i,
    output logic [13:0] ref_q
);

    // --------------------------------------------------------------------------
    // Write pointer and written count
    // --------------------------------------------------------------------------

    logic [7:0] write_pointer;
    logic [8:0] written;
    logic [7:0] read_address;
    logic [2:0] strobe;
    logic [2:0] reachable;
    logic       reachable_now;
    logic       write_pointer_clk;
    logic       written_clk;
    logic       write_clk;

    // A delay is reachable once more slots than D have been written, the
    // current write included.
    assign reachable_now = written[8] | (delay <= written[7:0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe    <= 3'd0;
            reachable <= 3'd0;
        end else if (restart) begin
            strobe    <= 3'd0;
            reachable <= 3'd0;
        end else begin
            strobe    <= {strobe[1:0], in_strobe};
            reachable <= {reachable[1:0], reachable_now};
        end
    end

    // Write pointer
    clock_gate u_write_pointer_gate (
        .clk         (clk),
        .enable      (restart | in_strobe),
        .test_enable (scan_en),
        .gclk        (write_pointer_clk)
    );

    always_ff @(posedge write_pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
        end else if (restart) begin
            write_pointer <= 8'd0;
        end else begin
            write_pointer <= write_pointer + 8'd1;
        end
    end

    // Written count, held at 256
    clock_gate u_written_gate (
        .clk         (clk),
        .enable      (restart | (in_strobe & ~written[8])),
        .test_enable (scan_en),
        .gclk        (written_clk)
    );

    always_ff @(posedge written_clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= 9'd0;
        end else if (restart) begin
            written <= 9'd0;
        end else begin
            written <= written + 9'd1;
        end
    end

    // Read address and write word, kept through a restart. The gate also
    // opens in reset, so the write word clears synchronously.
    clock_gate u_write_gate (
        .clk         (clk),
        .enable      ((in_strobe & ~restart) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address <= 8'd0;
        end else begin
            read_address <= write_pointer - delay;
        end
    end

    always_ff @(posedge write_clk) begin
        if (!rst_n) begin
            ram_din <= 32'd0;
        end else begin
            ram_din <= {3'd0, in_flag, in_i, in_q};
        end
    end

    // --------------------------------------------------------------------------
    // SRAM requests
    // --------------------------------------------------------------------------

    // Write at the strobe edge, read at the next, so D = 0 returns the
    // sample written in the same slot. The SRAM pin registers reset
    // synchronously, so the macro's inputs change only at clk edges.
    logic ram_addr_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ram_men <= 1'b0;
            ram_wen <= 1'b0;
            ram_ren <= 1'b0;
        end else if (restart) begin
            ram_men <= 1'b0;
            ram_wen <= 1'b0;
            ram_ren <= 1'b0;
        end else begin
            ram_men <= in_strobe | strobe[0];
            ram_wen <= in_strobe;
            ram_ren <= strobe[0];
        end
    end

    clock_gate u_ram_addr_gate (
        .clk         (clk),
        .enable      (((in_strobe | strobe[0]) & ~restart) | ~rst_n),
        .test_enable (scan_en),
        .gclk        (ram_addr_clk)
    );

    always_ff @(posedge ram_addr_clk) begin
        if (!rst_n) begin
            ram_addr <= 8'd0;
        end else if (in_strobe) begin
            ram_addr <= write_pointer;
        end else begin
            ram_addr <= read_address;
        end
    end

    // --------------------------------------------------------------------------
    // Reference output
    // --------------------------------------------------------------------------

    // The read word register loads every cycle with no logic in front. The
    // SRAM output only changes after the one read of each slot, so the
    // register holds the reference from one strobe to the next.
    logic [28:0] read_word;
    logic        ref_reachable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word     <= 29'd0;
            ref_strobe    <= 1'b0;
            ref_reachable <= 1'b0;
        end else begin
            read_word  <= ram_dout[28:0];
            ref_strobe <= strobe[2] & ~restart;
            if (restart) begin
                ref_reachable <= 1'b0;
            end else if (strobe[2]) begin
                ref_reachable <= reachable[2];
            end
        end
    end

    assign ref_flag = ref_reachable & read_word[28];
    assign ref_i    = ref_reachable ? read_word[27:14] : 14'd0;
    assign ref_q    = ref_reachable ? read_word[13:0]  : 14'd0;

endmodule
