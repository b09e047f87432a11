// ==============================================================================
// feedback_fifo.sv : feedback sample FIFO from fb_clk to clk
// ==============================================================================

module feedback_fifo (
    input  logic        fb_clk,
    input  logic        fb_rst_n,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_n_raw,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [11:0] fb_i,
    input  logic [11:0] fb_q,
    output logic        pop_valid,
    output logic [11:0] pop_i,
    output logic [11:0] pop_q,
    output logic        fifo_full,
    output logic        fb_reset_seen
);

    // ==========================================================================
    // Write side (fb_clk)
    // ==========================================================================

    logic        write_reset_in_n;
    logic        write_rst_n;
    logic [11:0] port_i;
    logic [11:0] port_q;
    logic [23:0] entry [8];
    logic [3:0]  write_bin;
    logic [3:0]  write_gray;
    logic [3:0]  write_bin_next;
    logic [3:0]  read_gray_fb;
    logic [3:0]  read_gray;
    logic        write_full;

    assign write_reset_in_n = rst_n_raw & fb_rst_n;

    reset_sync u_write_reset (
        .clk       (fb_clk),
        .rst_n_in  (write_reset_in_n),
        .scan_mode (scan_mode),
        .rst_n_out (write_rst_n)
    );

    // Port registers
    always_ff @(posedge fb_clk) begin
        port_i <= fb_i;
        port_q <= fb_q;
    end

    // Full when the write pointer leads the read pointer by eight
    assign write_full     = write_gray == {~read_gray_fb[3:2], read_gray_fb[1:0]};
    assign write_bin_next = write_bin + 4'd1;

    always_ff @(posedge fb_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_bin  <= 4'd0;
            write_gray <= 4'd0;
        end else if (!write_full) begin
            write_bin  <= write_bin_next;
            write_gray <= write_bin_next ^ (write_bin_next >> 1);
        end
    end

    // Entries
    // Each entry is a register of its own generate scope, because an array
    // written on several clocks would be read as a memory.
    for (genvar index = 0; index < 8; index++) begin : g_entry
        logic        entry_load;
        logic        entry_clk;
        logic [23:0] entry_word;

        assign entry_load = !write_full && write_bin[2:0] == 3'(index);

        clock_gate u_entry_gate (
            .clk         (fb_clk),
            .enable      (entry_load),
            .test_enable (scan_en),
            .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_word <= {port_i, port_q};
        end

        assign entry[index] = entry_word;
    end

    // Read pointer into fb_clk
    for (genvar index = 0; index < 4; index++) begin : g_read_sync
        bit_sync u_sync (
            .clk   (fb_clk),
            .rst_n (write_rst_n),
            .d     (read_gray[index]),
            .q     (read_gray_fb[index])
        );
    end

    // ==========================================================================
    // Read side (clk)
    // ==========================================================================

    logic       fb_reset_active;
    logic [3:0] write_gray_sync;
    logic [3:0] write_gray_seen;
    logic [3:0] write_bin_seen;
    logic [3:0] read_bin;
    logic [3:0] read_bin_next;
    logic [3:0] level;
    logic       fifo_empty;
    logic       pop;

    // Feedback reset into clk
    assign fb_reset_active = ~fb_rst_n;

    bit_sync u_reset_seen (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fb_reset_active),
        .q     (fb_reset_seen)
    );

    // Write pointer into clk
    for (genvar index = 0; index < 4; index++) begin : g_write_sync
        bit_sync u_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (write_gray[index]),
            .q     (write_gray_sync[index])
        );
    end

    // A feedback reset clears the write pointer at once, and several Gray bits
    // change together. The extra stage delays the pointer behind fb_reset_seen,
    // so the read side never acts on a half-resolved pointer jump.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_gray_seen <= 4'd0;
        end else begin
            write_gray_seen <= write_gray_sync;
        end
    end

    assign write_bin_seen[3] = write_gray_seen[3];
    assign write_bin_seen[2] = write_bin_seen[3] ^ write_gray_seen[2];
    assign write_bin_seen[1] = write_bin_seen[2] ^ write_gray_seen[1];
    assign write_bin_seen[0] = write_bin_seen[1] ^ write_gray_seen[0];

    assign fifo_empty    = write_gray_seen == read_gray;
    assign pop           = !fifo_empty && !fb_reset_seen;
    assign read_bin_next = read_bin + 4'd1;
    assign level         = write_bin_seen - read_bin;

    // Read pointer and pop
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bin  <= 4'd0;
            read_gray <= 4'd0;
            pop_valid <= 1'b0;
            fifo_full <= 1'b0;
        end else if (fb_reset_seen) begin
            read_bin  <= 4'd0;
            read_gray <= 4'd0;
            pop_valid <= 1'b0;
            fifo_full <= 1'b0;
        end else begin
            pop_valid <= pop;
            fifo_full <= level == 4'd8;
            if (pop) begin
                read_bin  <= read_bin_next;
                read_gray <= read_bin_next ^ (read_bin_next >> 1);
            end
        end
    end

    // Popped sample
    logic pop_clk;

    clock_gate u_pop_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gclk        (pop_clk)
    );

    always_ff @(posedge pop_clk or negedge rst_n) begin
        if (!rst_n) begin
            pop_i <= 12'd0;
            pop_q <= 12'd0;
        end else begin
            pop_i <= entry[read_bin[2:0]][23:12];
            pop_q <= entry[read_bin[2:0]][11:0];
        end
    end

endmodule
