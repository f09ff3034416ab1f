// Simulation model of the 64-word by 256-bit kit SRAM macro.
module fakeram7_64x256 (
    output logic [255:0]   rd_out,
    input  logic [5:0]     addr_in,
    input  logic           we_in,
    input  logic [255:0]   wd_in,
    input  logic           clk,
    input  logic           ce_in
);

    logic [255:0] mem [64];

    // Plain write, unlike the kit model which ORs the new word into the old one.
    // A write cycle returns the old word, and a cycle with ce_in low leaves the output unknown.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
