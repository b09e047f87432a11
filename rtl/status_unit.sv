// ==============================================================================
// status_unit.sv : reply queue and status stream
// ==============================================================================

module status_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,
    // Scan mode is part of every unit's interface and unused here
    // verilator lint_off UNUSEDSIGNAL
    input  logic        scan_mode,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        scan_en,

    // Reply queue
    input  logic        rep_valid,
    input  logic [31:0] rep_data,
    input  logic        rep_last,
    output logic [4:0]  rep_free,

    // Status port
    output logic        sts_valid,
    output logic        sts_last,
    output logic [31:0] sts_data,
    input  logic        sts_ready
);

    localparam logic [32:0] RESET_NOTICE = {1'b1, 32'h00F0_0000};

    // ==========================================================================
    // Reply queue
    // ==========================================================================

    logic [32:0] entry [16];
    logic        notice_held;
    logic [4:0]  write_pointer;
    logic [4:0]  read_pointer;
    logic        queue_empty;
    logic [32:0] queue_head;

    assign queue_empty = write_pointer == read_pointer;
    assign rep_free    = 5'd16 - (write_pointer - read_pointer);
    assign queue_head  = notice_held && read_pointer[3:0] == 4'd0 ? RESET_NOTICE : entry[read_pointer[3:0]];

    // Entries
    // Each entry is a register of its own generate scope, because an array
    // written on several clocks would be read as a memory.
    for (genvar index = 0; index < 16; index++) begin : g_entry
        logic        entry_load;
        logic        entry_clk;
        logic [32:0] entry_word;

        assign entry_load = rep_valid && write_pointer[3:0] == 4'(index);

        clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_load),
            .test_enable (scan_en),
            .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_word <= {rep_last, rep_data};
        end

        assign entry[index] = entry_word;
    end

    // Write pointer
    // The pointers of the queue stay on the free clock with their multiplexers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 5'd1;
        end else if (rep_valid) begin
            write_pointer <= write_pointer + 5'd1;
        end
    end

    // Entry 0 reads as the reset notice until it is first written, so the
    // notice is the first word after every core reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            notice_held <= 1'b1;
        end else if (rep_valid && write_pointer[3:0] == 4'd0) begin
            notice_held <= 1'b0;
        end
    end

    // ==========================================================================
    // Status port registers
    // ==========================================================================

    // sts_ready reaches the load enable through this one gate. Registering it
    // would show a word twice or lose one. An empty queue loads zeros, because
    // the entry under the read pointer may never have been written.
    logic load;

    assign load = !sts_valid || sts_ready;

    // The queue is read only while the port registers are out of reset, which
    // may be one edge after the queue's own release.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 5'd0;
        end else if (load && port_rst_n) begin
            read_pointer <= read_pointer + {4'd0, !queue_empty};
        end
    end

    // Status port registers
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            sts_valid <= 1'b0;
            sts_last  <= 1'b0;
            sts_data  <= 32'd0;
        end else if (!rst_n) begin
            sts_valid <= 1'b0;
            sts_last  <= 1'b0;
            sts_data  <= 32'd0;
        end else if (load) begin
            sts_valid <= !queue_empty;
            sts_last  <= !queue_empty && queue_head[32];
            sts_data  <= queue_empty ? 32'd0 : queue_head[31:0];
        end
    end

endmodule
