// ==============================================================================
// clocked_reset_sync.sv : reset synchronizer, clocked assert and release
// ==============================================================================

module clocked_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic sample;
    logic clocked;

    always_ff @(posedge clk) begin
        sample  <= rst_n_in;
        clocked <= sample;
    end

    // Scan shift drives the reset straight from the pin so the tester controls it
    assign rst_n_out = scan_mode ? rst_n_in : clocked;

endmodule
