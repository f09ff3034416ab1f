// Reset synchronizer turning an asynchronous active-low reset into a synchronous active-high one.
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,   // raw asynchronous reset, active low
    input  logic test_mode,
    output logic rst,
    output logic hold        // the synchronized reset alone, low in test mode
);

    logic sync_q1;
    logic sync_q2;

    // No ASAP7 scan flop has an asynchronous clear, so the raw level goes through a plain two-flop chain.
    always_ff @(posedge clk) begin
        sync_q1 <= rst_n_in;
        sync_q2 <= sync_q1;
    end

    // Scan capture drives the reset straight from the port.
    assign rst = test_mode ? !rst_n_in : !sync_q2;

    // A register that rst clears synchronously still shows its old value at the first edge at which rst is high, so
    // the port handshake outputs are also held low by this level. It leaves out the scan bypass, so that no path
    // runs from a reset pin to an output in test mode.
    assign hold = !test_mode && !sync_q2;

endmodule
