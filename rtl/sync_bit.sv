// Two-flop synchronizer for one level into the clk domain.
module sync_bit (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic sync_q1;
    logic sync_q2;

    // No reset, so the chain follows the source level through a reset of either domain.
    always_ff @(posedge clk) begin
        sync_q1 <= d;
        sync_q2 <= sync_q1;
    end

    assign q = sync_q2;

endmodule
