// Coefficient stream master with a two-entry skid buffer.
module coef_out (
    input  logic        clk,
    input  logic        rst,
    input  logic        hold,            // synchronized reset, for the port handshake

    // From back-substitution
    input  logic        coef_valid,
    output logic        coef_ready,
    input  logic [42:0] coef_data,       // {index, q, i}
    input  logic        coef_last,
    input  logic        coef_branch,
    output logic        last_accepted,   // handshake of the beat with tlast

    // Coefficient stream
    output logic [63:0] coef_tdata,
    output logic        coef_tvalid,
    input  logic        coef_tready,
    output logic        coef_tlast,
    output logic        coef_tuser
);

    logic        skid_valid;
    logic [42:0] skid_data;
    logic        skid_last;
    logic        skid_branch;
    logic        output_free;
    logic        tvalid_q;

    // The registered valid is cleared only at the edge after rst rises, so the port is also held low by the
    // synchronized reset: no beat goes out at an edge at which the unit is in reset.
    assign coef_tvalid = tvalid_q && !hold;

    // Ready is registered, so a beat taken while the output stalls waits in the skid entry.
    assign coef_ready = !skid_valid;
    assign output_free = !coef_tvalid || coef_tready;
    assign last_accepted = coef_tvalid && coef_tready && coef_tlast;

    always_ff @(posedge clk) begin
        if (rst) begin
            tvalid_q <= 1'b0;
            skid_valid <= 1'b0;
        end else if (output_free) begin
            tvalid_q <= skid_valid || coef_valid;
            skid_valid <= 1'b0;
        end else if (coef_valid && coef_ready) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (output_free) begin
            if (skid_valid) begin
                coef_tdata <= {21'd0, skid_data};
            end else if (coef_valid) begin
                coef_tdata <= {21'd0, coef_data};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            coef_tlast <= 1'b0;
            coef_tuser <= 1'b0;
        end else if (output_free) begin
            if (skid_valid) begin
                coef_tlast <= skid_last;
                coef_tuser <= skid_branch;
            end else if (coef_valid) begin
                coef_tlast <= coef_last;
                coef_tuser <= coef_branch;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!output_free && coef_valid && coef_ready) begin
            skid_data <= coef_data;
            skid_last <= coef_last;
            skid_branch <= coef_branch;
        end
    end

endmodule
