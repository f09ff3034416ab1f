// Complex sum over the lanes (E8) and the 44-bit accumulators (E9).
module adder_tree #(
    parameter int LANES = 8
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,

    input  logic                e7_valid,
    input  logic                e7_first,
    input  logic                e7_last,
    input  logic [36*LANES-1:0] e7_product_i,
    input  logic [36*LANES-1:0] e7_product_q,

    output logic                e9_first,      // accumulator holds the first word of a pass
    output logic                e9_last,       // accumulator holds a finished sum
    output logic [43:0]         e9_acc_i,
    output logic [43:0]         e9_acc_q
);

    // CARRY-SAVE REDUCTION
    // Eight sign-extended operands reduce to a sum and a carry vector. Missing lanes are zero.
    function automatic logic [87:0] compress(input logic [43:0] a, input logic [43:0] b,
                                             input logic [43:0] c);
        logic [43:0] sum;
        logic [43:0] carry;
        sum   = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    function automatic logic [87:0] reduce(input logic [36*LANES-1:0] products);
        logic [43:0] operand [8];
        logic [87:0] level_a;
        logic [87:0] level_b;
        logic [87:0] level_c;
        logic [87:0] level_d;
        logic [87:0] level_e;
        logic [87:0] level_f;
        for (int l = 0; l < 8; l++) begin
            if (l < LANES) begin
                operand[l] = {{8{products[36*l + 35]}}, products[36*l +: 36]};
            end else begin
                operand[l] = '0;
            end
        end
        level_a = compress(operand[0], operand[1], operand[2]);
        level_b = compress(operand[3], operand[4], operand[5]);
        level_c = compress(level_a[43:0], level_a[87:44], level_b[43:0]);
        level_d = compress(level_b[87:44], operand[6], operand[7]);
        level_e = compress(level_c[43:0], level_c[87:44], level_d[43:0]);
        level_f = compress(level_e[43:0], level_e[87:44], level_d[87:44]);
        return level_f;
    endfunction

    logic [87:0] reduced_i;
    logic [87:0] reduced_q;

    assign reduced_i = reduce(e7_product_i);
    assign reduced_q = reduce(e7_product_q);

    // E8 REGISTERS
    logic        e8_valid;
    logic        e8_first;
    logic        e8_last;
    logic [87:0] e8_i;                         // {carry, sum}
    logic [87:0] e8_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            e8_valid <= 1'b0;
            e8_last  <= 1'b0;
        end else begin
            e8_valid <= e7_valid;
            e8_last  <= e7_valid && e7_last;
        end
    end

    always_ff @(posedge clk) begin
        e8_first <= e7_first;
    end

    for (genvar g = 0; g < 8; g++) begin : g_e8_i
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e7_valid), .scan_en(scan_en), .gclk(gated));
        logic [10:0] e8_i_part;
        always_ff @(posedge gated) e8_i_part <= reduced_i[11*g +: 11];
        assign e8_i[11*g +: 11] = e8_i_part;
    end

    for (genvar g = 0; g < 8; g++) begin : g_e8_q
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e7_valid), .scan_en(scan_en), .gclk(gated));
        logic [10:0] e8_q_part;
        always_ff @(posedge gated) e8_q_part <= reduced_q[11*g +: 11];
        assign e8_q[11*g +: 11] = e8_q_part;
    end

    // E9 ACCUMULATE
    logic [43:0] base_i;
    logic [43:0] base_q;
    logic [43:0] acc_i_next;
    logic [43:0] acc_q_next;
    logic [87:0] merged_i;
    logic [87:0] merged_q;

    always_comb begin
        base_i     = e8_first ? '0 : e9_acc_i;
        base_q     = e8_first ? '0 : e9_acc_q;
        merged_i   = compress(base_i, e8_i[43:0], e8_i[87:44]);
        merged_q   = compress(base_q, e8_q[43:0], e8_q[87:44]);
        acc_i_next = merged_i[43:0] + merged_i[87:44];
        acc_q_next = merged_q[43:0] + merged_q[87:44];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            e9_first <= 1'b0;
            e9_last  <= 1'b0;
        end else begin
            e9_first <= e8_valid && e8_first;
            e9_last  <= e8_last;
        end
    end

    for (genvar g = 0; g < 4; g++) begin : g_e9_i
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e8_valid), .scan_en(scan_en), .gclk(gated));
        logic [10:0] e9_acc_i_part;
        always_ff @(posedge gated) e9_acc_i_part <= acc_i_next[11*g +: 11];
        assign e9_acc_i[11*g +: 11] = e9_acc_i_part;
    end

    for (genvar g = 0; g < 4; g++) begin : g_e9_q
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e8_valid), .scan_en(scan_en), .gclk(gated));
        logic [10:0] e9_acc_q_part;
        always_ff @(posedge gated) e9_acc_q_part <= acc_q_next[11*g +: 11];
        assign e9_acc_q[11*g +: 11] = e9_acc_q_part;
    end

endmodule
