// ==============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assert, synchronous release
// ==============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic meta;
    logic synced;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta   <= 1'b0;
            synced <= 1'b0;
        end else begin
            meta   <= 1'b1;
            synced <= meta;
        end
    end

    // Scan shift drives the reset straight from the pin so the tester controls it
    assign rst_n_out = scan_mode ? rst_n_in : synced;

endmodule
