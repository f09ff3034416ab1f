// Inverse square root from a seed table and one Newton step, one operand a cycle.
module invsqrt (
    input  logic        clk,
    input  logic        rst,
    input  logic        in_valid,
    input  logic [43:0] in_x,       // X >= 1, LSB 2^-30
    output logic        out_valid,  // in_valid delayed by LATENCY = 7 cycles
    output logic [17:0] out_r1,     // mantissa, LSB 2^-17
    output logic [4:0]  out_e       // 1/sqrt(X * 2^-30) = r1 * 2^(e - 23)
);

    localparam int LATENCY = 7;

    // SEED TABLE
    function automatic int seed(input int index);
        case (index)
            16: seed = 32268;
            17: seed = 31332;
            18: seed = 30474;
            19: seed = 29682;
            20: seed = 28949;
            21: seed = 28268;
            22: seed = 27632;
            23: seed = 27038;
            24: seed = 26481;
            25: seed = 25956;
            26: seed = 25462;
            27: seed = 24994;
            28: seed = 24552;
            29: seed = 24132;
            30: seed = 23733;
            31: seed = 23354;
            32: seed = 22992;
            33: seed = 22646;
            34: seed = 22315;
            35: seed = 21999;
            36: seed = 21695;
            37: seed = 21404;
            38: seed = 21124;
            39: seed = 20855;
            40: seed = 20596;
            41: seed = 20346;
            42: seed = 20106;
            43: seed = 19873;
            44: seed = 19649;
            45: seed = 19431;
            46: seed = 19221;
            47: seed = 19018;
            48: seed = 18821;
            49: seed = 18630;
            50: seed = 18444;
            51: seed = 18264;
            52: seed = 18090;
            53: seed = 17920;
            54: seed = 17755;
            55: seed = 17594;
            56: seed = 17438;
            57: seed = 17285;
            58: seed = 17137;
            59: seed = 16992;
            60: seed = 16851;
            61: seed = 16714;
            62: seed = 16579;
            63: seed = 16448;
            default: seed = 0;
        endcase
    endfunction

    // The square rnd(r0 * r0, 15) depends on the table index alone, so it is a second table and not a multiplier.
    logic [15:0] seed_rom [64];
    logic [14:0] square_rom [64];

    for (genvar index = 0; index < 64; index++) begin : g_rom
        localparam int SEED = seed(index);
        localparam int SQUARE = (SEED * SEED + (1 << 14)) >> 15;
        assign seed_rom[index] = 16'(SEED);
        assign square_rom[index] = 15'(SQUARE);
    end

    // VALID PIPELINE
    logic [LATENCY-1:0] valid_pipe;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
        end
    end

    assign out_valid = valid_pipe[LATENCY-1];

    always_ff @(posedge clk) begin
        if (!rst && in_valid) begin
            assert (in_x != '0) else $error("invsqrt: operand is zero");
        end
    end

    // STAGE 1 EXPONENT
    logic [4:0]  norm_e;
    logic [43:0] s1_x;
    logic [4:0]  s1_e;

    // e = s / 2 is 21 less the index of the highest nonzero bit pair.
    always_comb begin
        norm_e = 5'd0;
        for (int pair = 0; pair < 22; pair++) begin
            if (in_x[2*pair +: 2] != 2'b00) begin
                norm_e = 5'(21 - pair);
            end
        end
    end

    always_ff @(posedge clk) begin
        s1_x <= in_x;
        s1_e <= norm_e;
    end

    // STAGE 2 NORMALIZE
    logic [43:0] normalized;
    logic [15:0] s2_v;
    logic [4:0]  s2_e;

    assign normalized = s1_x << {s1_e, 1'b0};

    always_ff @(posedge clk) begin
        s2_v <= normalized[43:28];
        s2_e <= s1_e;
    end

    // STAGE 3 TABLE
    logic [15:0] s3_v;
    logic [15:0] s3_r0;
    logic [14:0] s3_t;
    logic [4:0]  s3_e;

    always_ff @(posedge clk) begin
        s3_v <= s2_v;
        s3_r0 <= seed_rom[s2_v[15:10]];
        s3_t <= square_rom[s2_v[15:10]];
        s3_e <= s2_e;
    end

    // STAGE 4 V TIMES T, CARRY-SAVE
    logic [31:0] s4_vt_sum;
    logic [31:0] s4_vt_carry;
    logic [15:0] s4_r0;
    logic [4:0]  s4_e;

    always_ff @(posedge clk) begin
        {s4_vt_carry, s4_vt_sum} <= product_csa(s3_v, 17'(s3_t), 32'd0);
        s4_r0 <= s3_r0;
        s4_e <= s3_e;
    end

    // STAGE 5 NEWTON FACTOR
    logic [31:0] g_sum;
    logic [63:0] g_words;
    logic [16:0] s5_g;
    logic [15:0] s5_r0;
    logic [4:0]  s5_e;

    // g = 3 * 2^15 - rnd(v * t, 14) is taken as floor((3 * 2^29 + 2^13 - 1 - v * t) / 2^14),
    // which folds the rounding and the subtraction into one sum. Both words are inverted, so the
    // constant carries an extra 2.
    assign g_words = compress(32'd1610620929, ~s4_vt_sum, ~s4_vt_carry);
    assign g_sum = g_words[63:32] + g_words[31:0];

    // g stays near 2^16 for every table entry, so 17 unsigned bits hold it.
    always_ff @(posedge clk) begin
        s5_g <= g_sum[30:14];
        s5_r0 <= s4_r0;
        s5_e <= s4_e;
    end

    // STAGE 6 R0 TIMES G, CARRY-SAVE
    logic [31:0] s6_rg_sum;
    logic [31:0] s6_rg_carry;
    logic [4:0]  s6_e;

    always_ff @(posedge clk) begin
        {s6_rg_carry, s6_rg_sum} <= product_csa(s5_r0, s5_g, 32'd8192);
        s6_e <= s5_e;
    end

    // STAGE 7 RESULT
    logic [31:0] rg_sum;

    assign rg_sum = s6_rg_sum + s6_rg_carry;

    always_ff @(posedge clk) begin
        out_r1 <= rg_sum[31:14];
        out_e <= s6_e;
    end

    // CARRY-SAVE ARITHMETIC
    function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b,
                                             input logic [31:0] c);
        logic [31:0] sum;
        logic [31:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    // Unsigned product plus an addend, modulo 2^32, as a sum and a carry word.
    function automatic logic [63:0] product_csa(input logic [15:0] value, input logic [16:0] digit,
                                                input logic [31:0] addend);
        logic [17:0][31:0] rows;
        logic [11:0][31:0] level_a;
        logic [7:0][31:0]  level_b;
        logic [5:0][31:0]  level_c;
        logic [3:0][31:0]  level_d;
        logic [2:0][31:0]  level_e;
        for (int r = 0; r < 17; r++) begin
            rows[r] = digit[r] ? (32'(value) << r) : '0;
        end
        rows[17] = addend;
        for (int g = 0; g < 6; g++) begin
            {level_a[2*g+1], level_a[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
        end
        for (int g = 0; g < 4; g++) begin
            {level_b[2*g+1], level_b[2*g]} = compress(level_a[3*g], level_a[3*g+1], level_a[3*g+2]);
        end
        for (int g = 0; g < 2; g++) begin
            {level_c[2*g+1], level_c[2*g]} = compress(level_b[3*g], level_b[3*g+1], level_b[3*g+2]);
        end
        level_c[4] = level_b[6];
        level_c[5] = level_b[7];
        for (int g = 0; g < 2; g++) begin
            {level_d[2*g+1], level_d[2*g]} = compress(level_c[3*g], level_c[3*g+1], level_c[3*g+2]);
        end
        {level_e[1], level_e[0]} = compress(level_d[0], level_d[1], level_d[2]);
        level_e[2] = level_d[3];
        return compress(level_e[0], level_e[1], level_e[2]);
    endfunction

endmodule
