// Back-substitution of the finished terms into coefficients, last term first.
module backsub (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic [4:0]  count,            // N, 1 to 16

    // FACTOR MEMORY (zero when idle)
    output logic        r_ce,
    output logic        r_we,
    output logic [7:0]  r_addr,
    output logic [63:0] r_wdata,
    input  logic [63:0] r_rdata,

    // COEFFICIENT STREAM
    output logic        coef_valid,
    output logic [42:0] coef_data,        // {index, q, i}
    output logic        coef_last,
    input  logic        coef_ready
);

    localparam logic [7:0] P_BASE    = 8'd128;
    localparam logic [7:0] INV_BASE  = 8'd144;
    localparam logic [7:0] COEF_BASE = 8'd160;

    localparam logic [1:0] TARGET_ACC_I  = 2'd0;
    localparam logic [1:0] TARGET_ACC_Q  = 2'd1;
    localparam logic [1:0] TARGET_COEF_I = 2'd2;
    localparam logic [1:0] TARGET_COEF_Q = 2'd3;

    typedef enum logic [4:0] {
        B_IDLE,
        B_P_READ,
        B_P_WAIT,
        B_P_HOLD,
        B_P_LOAD,
        B_R_READ,
        B_C_READ,
        B_R_HOLD,
        B_R_LOAD,
        B_C_LOAD,
        B_MUL_Q,
        B_DRAIN,
        B_ROUND,
        B_INV_WAIT,
        B_INV_HOLD,
        B_INV_LOAD,
        B_COEF_Q,
        B_COEF_DRAIN,
        B_SEND
    } state_t;

    state_t state;

    // Row of R_0j in the factor memory, j(j-1)/2.
    function automatic logic [7:0] triangle(input logic [3:0] j);
        logic [7:0] wide;
        wide = 8'(j);
        return (wide * (wide - 8'd1)) >> 1;
    endfunction

    function automatic logic [43:0] sat44_sub(input logic [43:0] acc, input logic [47:0] product);
        logic signed [48:0] wide;
        wide = $signed({{5{acc[43]}}, acc}) - $signed({product[47], product});
        if (wide > 49'sd8796093022207) begin
            return 44'h7ffffffffff;
        end else if (wide < -49'sd8796093022208) begin
            return 44'h80000000000;
        end
        return wide[43:0];
    endfunction

    function automatic logic [23:0] round_sat24(input logic [43:0] acc);
        logic signed [44:0] wide;
        wide = ($signed({acc[43], acc}) + 45'sd8192) >>> 14;
        if (wide > 45'sd8388607) begin
            return 24'h7fffff;
        end else if (wide < -45'sd8388608) begin
            return 24'h800000;
        end
        return wide[23:0];
    endfunction

    function automatic logic [17:0] round_sat18(input logic [47:0] product);
        logic signed [48:0] wide;
        wide = ($signed({product[47], product}) + 49'sd524288) >>> 20;
        if (wide > 49'sd131071) begin
            return 18'h1ffff;
        end else if (wide < -49'sd131072) begin
            return 18'h20000;
        end
        return wide[17:0];
    endfunction

    // TERM LOOP REGISTERS
    logic [3:0]  term;                    // k
    logic [4:0]  other;                   // j
    logic [4:0]  total;
    logic [43:0] acc_i;
    logic [43:0] acc_q;
    logic [23:0] factor;
    logic [17:0] coef_i;
    logic [17:0] coef_q;
    logic [23:0] scaled_i;                // d
    logic [23:0] scaled_q;
    logic [23:0] inverse;
    logic [6:0]  index;
    logic [17:0] result_i;
    logic [17:0] result_q;

    // READ DATA
    // Factor memory words are registered before any arithmetic, because the macro output is late.
    logic [63:0] read_data;

    always_ff @(posedge clk) begin
        read_data <= r_rdata;
    end

    // CARRY-SAVE MULTIPLIER
    // A signed 24 by 24 product as a sum and a carry word, both modulo 2^48. The top row of
    // operand b has negative weight, so it is inverted and its +1 goes in as a 25th row.
    function automatic logic [95:0] compress(input logic [47:0] a, input logic [47:0] b,
                                             input logic [47:0] c);
        logic [47:0] sum;
        logic [47:0] carry;
        sum   = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    function automatic logic [95:0] product_csa(input logic [23:0] a, input logic [23:0] b);
        logic [24:0][47:0] rows;
        logic [16:0][47:0] level_a;
        logic [11:0][47:0] level_b;
        logic [7:0][47:0]  level_c;
        logic [5:0][47:0]  level_d;
        logic [3:0][47:0]  level_e;
        logic [2:0][47:0]  level_f;
        logic [47:0]       wide;
        wide = 48'($signed(a));
        for (int r = 0; r < 23; r++) begin
            rows[r] = b[r] ? (wide << r) : '0;
        end
        rows[23] = b[23] ? ~(wide << 23) : '0;
        rows[24] = 48'(b[23]);
        for (int g = 0; g < 8; g++) begin
            {level_a[2*g+1], level_a[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
        end
        level_a[16] = rows[24];
        for (int g = 0; g < 5; g++) begin
            {level_b[2*g+1], level_b[2*g]} = compress(level_a[3*g], level_a[3*g+1], level_a[3*g+2]);
        end
        level_b[10] = level_a[15];
        level_b[11] = level_a[16];
        for (int g = 0; g < 4; g++) begin
            {level_c[2*g+1], level_c[2*g]} = compress(level_b[3*g], level_b[3*g+1], level_b[3*g+2]);
        end
        for (int g = 0; g < 2; g++) begin
            {level_d[2*g+1], level_d[2*g]} = compress(level_c[3*g], level_c[3*g+1], level_c[3*g+2]);
        end
        level_d[4] = level_c[6];
        level_d[5] = level_c[7];
        for (int g = 0; g < 2; g++) begin
            {level_e[2*g+1], level_e[2*g]} = compress(level_d[3*g], level_d[3*g+1], level_d[3*g+2]);
        end
        {level_f[1], level_f[0]} = compress(level_e[0], level_e[1], level_e[2]);
        level_f[2] = level_e[3];
        return compress(level_f[0], level_f[1], level_f[2]);
    endfunction

    // MULTIPLIER
    logic        issue;
    logic [1:0]  issue_target;
    logic [23:0] issue_a;
    logic [23:0] issue_b;
    logic        operand_valid;
    logic [1:0]  operand_target;
    logic [23:0] operand_a;
    logic [23:0] operand_b;
    logic        m1_valid;
    logic [1:0]  m1_target;
    logic [47:0] m1_sum;
    logic [47:0] m1_carry;
    logic        m2_valid;
    logic [1:0]  m2_target;
    logic [47:0] m2_product;

    always_ff @(posedge clk) begin
        if (rst) begin
            operand_valid <= 1'b0;
            m1_valid      <= 1'b0;
            m2_valid      <= 1'b0;
        end else begin
            operand_valid <= issue;
            m1_valid      <= operand_valid;
            m2_valid      <= m1_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            operand_target <= issue_target;
            operand_a      <= issue_a;
            operand_b      <= issue_b;
        end
        if (operand_valid) begin
            m1_target          <= operand_target;
            {m1_carry, m1_sum} <= product_csa(operand_a, operand_b);
        end
        if (m1_valid) begin
            m2_target  <= m1_target;
            m2_product <= m1_sum + m1_carry;
        end
    end

    always_ff @(posedge clk) begin
        if (state == B_P_LOAD) begin
            acc_i <= {{6{read_data[23]}}, read_data[23:0], 14'b0};
            acc_q <= {{6{read_data[47]}}, read_data[47:24], 14'b0};
        end else if (m2_valid) begin
            case (m2_target)
                TARGET_ACC_I:  acc_i    <= sat44_sub(acc_i, m2_product);
                TARGET_ACC_Q:  acc_q    <= sat44_sub(acc_q, m2_product);
                TARGET_COEF_I: result_i <= round_sat18(m2_product);
                default:       result_q <= round_sat18(m2_product);
            endcase
        end
    end

    always_comb begin
        issue        = 1'b0;
        issue_target = TARGET_ACC_I;
        issue_a      = factor;
        issue_b      = {{6{coef_i[17]}}, coef_i};
        case (state)
            B_C_LOAD: begin
                issue        = 1'b1;
                issue_b      = {{6{read_data[17]}}, read_data[17:0]};
            end
            B_MUL_Q: begin
                issue        = 1'b1;
                issue_target = TARGET_ACC_Q;
                issue_b      = {{6{coef_q[17]}}, coef_q};
            end
            B_INV_LOAD: begin
                issue        = 1'b1;
                issue_target = TARGET_COEF_I;
                issue_a      = scaled_i;
                issue_b      = read_data[23:0];
            end
            B_COEF_Q: begin
                issue        = 1'b1;
                issue_target = TARGET_COEF_Q;
                issue_a      = scaled_q;
                issue_b      = inverse;
            end
            default: begin
            end
        endcase
    end

    // CONTROL
    always_ff @(posedge clk) begin
        if (rst) begin
            state      <= B_IDLE;
            r_ce       <= 1'b0;
            r_we       <= 1'b0;
            r_addr     <= '0;
            r_wdata    <= '0;
            coef_valid <= 1'b0;
        end else begin
            r_ce    <= 1'b0;
            r_we    <= 1'b0;
            r_addr  <= '0;
            r_wdata <= '0;

            case (state)
                B_IDLE: begin
                    if (start) begin
                        total <= count;
                        term  <= 4'(count - 5'd1);
                        state <= B_P_READ;
                    end
                end

                B_P_READ: begin
                    r_ce   <= 1'b1;
                    r_addr <= P_BASE + 8'(term);
                    other  <= 5'(term) + 5'd1;
                    state  <= B_P_WAIT;
                end

                B_P_WAIT: begin
                    state <= B_P_HOLD;
                end

                B_P_HOLD: begin
                    state <= B_P_LOAD;
                end

                B_P_LOAD: begin
                    if (other == total) begin
                        state <= B_DRAIN;
                    end else begin
                        state <= B_R_READ;
                    end
                end

                B_R_READ: begin
                    r_ce   <= 1'b1;
                    r_addr <= triangle(other[3:0]) + 8'(term);
                    state  <= B_C_READ;
                end

                B_C_READ: begin
                    r_ce   <= 1'b1;
                    r_addr <= COEF_BASE + 8'(other);
                    state  <= B_R_HOLD;
                end

                B_R_HOLD: begin
                    state <= B_R_LOAD;
                end

                B_R_LOAD: begin
                    factor <= read_data[23:0];
                    state  <= B_C_LOAD;
                end

                B_C_LOAD: begin
                    coef_i <= read_data[17:0];
                    coef_q <= read_data[35:18];
                    state  <= B_MUL_Q;
                end

                B_MUL_Q: begin
                    other <= other + 5'd1;
                    if (other + 5'd1 == total) begin
                        state <= B_DRAIN;
                    end else begin
                        state <= B_R_READ;
                    end
                end

                B_DRAIN: begin
                    if (!issue && !operand_valid && !m1_valid && !m2_valid) begin
                        state <= B_ROUND;
                    end
                end

                B_ROUND: begin
                    scaled_i <= round_sat24(acc_i);
                    scaled_q <= round_sat24(acc_q);
                    r_ce     <= 1'b1;
                    r_addr   <= INV_BASE + 8'(term);
                    state    <= B_INV_WAIT;
                end

                B_INV_WAIT: begin
                    state <= B_INV_HOLD;
                end

                B_INV_HOLD: begin
                    state <= B_INV_LOAD;
                end

                B_INV_LOAD: begin
                    inverse <= read_data[23:0];
                    index   <= read_data[30:24];
                    state   <= B_COEF_Q;
                end

                B_COEF_Q: begin
                    state <= B_COEF_DRAIN;
                end

                B_COEF_DRAIN: begin
                    if (!operand_valid && !m1_valid && !m2_valid) begin
                        r_ce       <= 1'b1;
                        r_we       <= 1'b1;
                        r_addr     <= COEF_BASE + 8'(term);
                        r_wdata    <= {28'b0, result_q, result_i};
                        coef_valid <= 1'b1;
                        coef_data  <= {index, result_q, result_i};
                        coef_last  <= term == 4'd0;
                        state      <= B_SEND;
                    end
                end

                B_SEND: begin
                    if (coef_ready) begin
                        coef_valid <= 1'b0;
                        if (term == 4'd0) begin
                            state <= B_IDLE;
                        end else begin
                            term  <= term - 4'd1;
                            state <= B_P_READ;
                        end
                    end
                end

                default: begin
                    state <= B_IDLE;
                end
            endcase
        end
    end

endmodule
