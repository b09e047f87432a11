// ==============================================================================
// lut_trace.sv : traces of LUT accesses, replies and outputs
// ==============================================================================

// One file for all LUTs, opened by the first monitor that needs it
package lut_trace_file;

int handle = 0;

function automatic int open_trace();
    string path;
    if (handle == 0 && $value$plusargs("lut_trace=%s", path)) begin
        handle = $fopen(path, "w");
        if (handle == 0)
            $fatal(1, "lut_trace: cannot open %s", path);
    end
    return handle;
endfunction

endpackage

// Bound into the top level once for each chain, it reads the macro pins of
// both LUTs. Each line gives the count of rst_n falls, the clk edge since
// rst_n rose, the LUT, the access and its address and word. Lines are written
// at the edge that the macro samples, so a delay anywhere in front of the pins
// shows. Nothing is written while rst_n is low.
module lut_trace (
    input logic        clk,
    input logic        rst_n,
    input logic        even_a_men,
    input logic        even_a_ren,
    input logic [7:0]  even_a_addr,
    input logic        even_b_men,
    input logic        even_b_wen,
    input logic        even_b_ren,
    input logic [7:0]  even_b_addr,
    input logic [31:0] even_b_din,
    input logic        odd_a_men,
    input logic        odd_a_ren,
    input logic [7:0]  odd_a_addr,
    input logic        odd_b_men,
    input logic        odd_b_wen,
    input logic        odd_b_ren,
    input logic [7:0]  odd_b_addr,
    input logic [31:0] odd_b_din
);

    string  chain;
    int     handle;
    int     resets = 0;
    longint edges  = 0;

    initial begin
        string path;
        path  = $sformatf("%m");
        chain = "chain?";
        for (int index = 0; index + 7 < path.len(); index++)
            if (path.substr(index, index + 7) == "u_chain0" || path.substr(index, index + 7) == "u_chain1")
                chain = {"chain", path.substr(index + 7, index + 7)};
    end

    always @(negedge rst_n)
        resets++;

    // Edges count from 1 at the first rising edge after the release
    always @(posedge clk) begin
        if (!rst_n) begin
            edges = 0;
        end else begin
            edges++;
            handle = lut_trace_file::open_trace();
            if (handle != 0) begin
                note("even", even_a_men, even_a_ren, even_a_addr, even_b_men, even_b_wen, even_b_ren,
                     even_b_addr, even_b_din);
                note("odd", odd_a_men, odd_a_ren, odd_a_addr, odd_b_men, odd_b_wen, odd_b_ren,
                     odd_b_addr, odd_b_din);
            end
        end
    end

    function automatic void note(string lut, logic a_men, logic a_ren, logic [7:0] a_addr, logic b_men,
                                 logic b_wen, logic b_ren, logic [7:0] b_addr, logic [31:0] b_din);
        string where;
        where = $sformatf("%03d %010d %s.%-4s", resets, edges, chain, lut);
        if (a_men !== 1'b0 && a_ren !== 1'b0)
            $fdisplay(handle, "%s A read  %h", where, a_addr);
        if (b_men !== 1'b0 && b_wen !== 1'b0)
            $fdisplay(handle, "%s B write %h %h", where, b_addr, b_din);
        if (b_men !== 1'b0 && b_ren !== 1'b0)
            $fdisplay(handle, "%s B read  %h", where, b_addr);
    endfunction

endmodule

bind jessheim_dpd lut_trace u_chain0_lut_trace (
    .clk         (clk),
    .rst_n       (rst_n),
    .even_a_men  (u_chain0.u_lut_even.u_macro.A_MEN),
    .even_a_ren  (u_chain0.u_lut_even.u_macro.A_REN),
    .even_a_addr (u_chain0.u_lut_even.u_macro.A_ADDR),
    .even_b_men  (u_chain0.u_lut_even.u_macro.B_MEN),
    .even_b_wen  (u_chain0.u_lut_even.u_macro.B_WEN),
    .even_b_ren  (u_chain0.u_lut_even.u_macro.B_REN),
    .even_b_addr (u_chain0.u_lut_even.u_macro.B_ADDR),
    .even_b_din  (u_chain0.u_lut_even.u_macro.B_DIN),
    .odd_a_men   (u_chain0.u_lut_odd.u_macro.A_MEN),
    .odd_a_ren   (u_chain0.u_lut_odd.u_macro.A_REN),
    .odd_a_addr  (u_chain0.u_lut_odd.u_macro.A_ADDR),
    .odd_b_men   (u_chain0.u_lut_odd.u_macro.B_MEN),
    .odd_b_wen   (u_chain0.u_lut_odd.u_macro.B_WEN),
    .odd_b_ren   (u_chain0.u_lut_odd.u_macro.B_REN),
    .odd_b_addr  (u_chain0.u_lut_odd.u_macro.B_ADDR),
    .odd_b_din   (u_chain0.u_lut_odd.u_macro.B_DIN)
);

bind jessheim_dpd lut_trace u_chain1_lut_trace (
    .clk         (clk),
    .rst_n       (rst_n),
    .even_a_men  (u_chain1.u_lut_even.u_macro.A_MEN),
    .even_a_ren  (u_chain1.u_lut_even.u_macro.A_REN),
    .even_a_addr (u_chain1.u_lut_even.u_macro.A_ADDR),
    .even_b_men  (u_chain1.u_lut_even.u_macro.B_MEN),
    .even_b_wen  (u_chain1.u_lut_even.u_macro.B_WEN),
    .even_b_ren  (u_chain1.u_lut_even.u_macro.B_REN),
    .even_b_addr (u_chain1.u_lut_even.u_macro.B_ADDR),
    .even_b_din  (u_chain1.u_lut_even.u_macro.B_DIN),
    .odd_a_men   (u_chain1.u_lut_odd.u_macro.A_MEN),
    .odd_a_ren   (u_chain1.u_lut_odd.u_macro.A_REN),
    .odd_a_addr  (u_chain1.u_lut_odd.u_macro.A_ADDR),
    .odd_b_men   (u_chain1.u_lut_odd.u_macro.B_MEN),
    .odd_b_wen   (u_chain1.u_lut_odd.u_macro.B_WEN),
    .odd_b_ren   (u_chain1.u_lut_odd.u_macro.B_REN),
    .odd_b_addr  (u_chain1.u_lut_odd.u_macro.B_ADDR),
    .odd_b_din   (u_chain1.u_lut_odd.u_macro.B_DIN)
);

// Bound into jessheim_dpd, it writes one line per reply, with the edge of its
// header and its words, and one line for each edge at which an output differs
// from the edge before. Edges count from the first clk edge of the run.
module port_trace (
    input logic        clk,
    input logic        tx_strobe,
    input logic        cfg_ready,
    input logic        sts_valid,
    input logic        sts_last,
    input logic [31:0] sts_data,
    input logic        sts_ready,
    input logic        dac0_valid,
    input logic [13:0] dac0_i,
    input logic [13:0] dac0_q,
    input logic        dac1_valid,
    input logic [13:0] dac1_i,
    input logic [13:0] dac1_q
);

    int          reply_file = 0;
    int          port_file  = 0;
    longint      edges      = 0;
    longint      reply_edge;
    logic [31:0] reply_words [$];
    logic [93:0] outputs;
    logic [93:0] outputs_before = {94{1'bx}};

    initial begin
        string path;
        if ($value$plusargs("reply_trace=%s", path)) begin
            reply_file = $fopen(path, "w");
            if (reply_file == 0)
                $fatal(1, "port_trace: cannot open %s", path);
        end
        if ($value$plusargs("port_trace=%s", path)) begin
            port_file = $fopen(path, "w");
            if (port_file == 0)
                $fatal(1, "port_trace: cannot open %s", path);
        end
    end

    always @(posedge clk) begin
        edges++;
        if (reply_file != 0 && sts_valid === 1'b1 && sts_ready === 1'b1) begin
            string line;
            if (reply_words.size() == 0)
                reply_edge = edges;
            reply_words.push_back(sts_data);
            if (sts_last !== 1'b0) begin
                line = $sformatf("%010d", reply_edge);
                foreach (reply_words[index])
                    line = {line, $sformatf(" %h", reply_words[index])};
                $fdisplay(reply_file, "%s", line);
                reply_words.delete();
            end
        end
        if (port_file != 0) begin
            outputs = {tx_strobe, cfg_ready, sts_valid, sts_last, sts_data, dac0_valid, dac0_i, dac0_q,
                       dac1_valid, dac1_i, dac1_q};
            if (outputs !== outputs_before)
                $fdisplay(port_file, "%010d %h", edges, outputs);
            outputs_before = outputs;
        end
    end

    final begin
        if (reply_file != 0)
            $fclose(reply_file);
        if (port_file != 0)
            $fclose(port_file);
    end

endmodule

bind jessheim_dpd port_trace u_port_trace (
    .clk        (clk),
    .tx_strobe  (tx_strobe),
    .cfg_ready  (cfg_ready),
    .sts_valid  (sts_valid),
    .sts_last   (sts_last),
    .sts_data   (sts_data),
    .sts_ready  (sts_ready),
    .dac0_valid (dac0_valid),
    .dac0_i     (dac0_i),
    .dac0_q     (dac0_q),
    .dac1_valid (dac1_valid),
    .dac1_i     (dac1_i),
    .dac1_q     (dac1_q)
);

// Bound into config_unit, it counts the CAPTURE_READ packets that the decoder
// takes, and those among them taken while automatic mode runs, whose reply
// the rule of release 2.1 turns to BUSY
module capture_read_count (
    input logic       clk,
    input logic       rst_n,
    input logic       accept,
    input logic [3:0] packet_class,
    input logic       auto_active
);

    longint reads      = 0;
    longint auto_reads = 0;

    always @(posedge clk)
        if (rst_n === 1'b1 && accept === 1'b1 && packet_class == 4'd5) begin
            reads++;
            if (auto_active !== 1'b0)
                auto_reads++;
        end

    final
        $display("capture reads: %0d CAPTURE_READ packets taken, %0d of them while automatic mode ran", reads,
                 auto_reads);

endmodule

bind config_unit capture_read_count u_capture_read_count (
    .clk          (clk),
    .rst_n        (rst_n),
    .accept       (accept),
    .packet_class (packet_class),
    .auto_active  (auto_active)
);
