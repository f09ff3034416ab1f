// Conversion of each captured sample to magnitude and rotated transmit sample.
module convert (
    input  logic        clk,
    input  logic        rst,

    // Captured beat
    input  logic        in_valid,
    input  logic [63:0] in_beat,       // {obs_q, obs_i, tx_q, tx_i}
    input  logic        in_first,      // beat 1 of a capture
    input  logic        in_last,       // beat 512 of a good capture

    // Shared inverse square root
    output logic        isq_valid,
    output logic [43:0] isq_x,
    input  logic        isq_out_valid,
    input  logic [17:0] isq_r1,
    input  logic [4:0]  isq_e,

    // Converted sample, LATENCY = 18 cycles after the beat
    output logic        out_valid,
    output logic        out_first,
    output logic        out_last,
    output logic [15:0] out_m,         // LSB 2^-14
    output logic [15:0] out_zi,        // LSB 2^-14
    output logic [15:0] out_zq
);

    localparam int LATENCY = 18;
    localparam int ISQ_LATENCY = 7;    // must match invsqrt
    localparam int ISQ_DONE = 3 + ISQ_LATENCY;

    // CONTROL PIPELINE
    logic [LATENCY:1] valid_pipe;
    logic [LATENCY:1] first_pipe;
    logic [LATENCY:1] last_pipe;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid_pipe <= '0;
        end else begin
            valid_pipe <= {valid_pipe[LATENCY-1:1], in_valid};
        end
    end

    always_ff @(posedge clk) begin
        first_pipe <= {first_pipe[LATENCY-1:1], in_first};
        last_pipe <= {last_pipe[LATENCY-1:1], in_last};
    end

    assign out_valid = valid_pipe[LATENCY];
    assign out_first = first_pipe[LATENCY];
    assign out_last = last_pipe[LATENCY];

    // SAMPLE DELAY LINES
    logic signed [15:0] tx_i;
    logic signed [15:0] tx_q;
    logic signed [15:0] obs_i;
    logic signed [15:0] obs_q;
    logic signed [15:0] tx_i_pipe  [1:15];
    logic signed [15:0] tx_q_pipe  [1:15];
    logic signed [15:0] obs_i_pipe [1:11];
    logic signed [15:0] obs_q_pipe [1:11];

    assign tx_i = in_beat[15:0];
    assign tx_q = in_beat[31:16];
    assign obs_i = in_beat[47:32];
    assign obs_q = in_beat[63:48];

    always_ff @(posedge clk) begin
        tx_i_pipe[1] <= tx_i;
        tx_q_pipe[1] <= tx_q;
        obs_i_pipe[1] <= obs_i;
        obs_q_pipe[1] <= obs_q;
        for (int stage = 2; stage <= 15; stage++) begin
            tx_i_pipe[stage] <= tx_i_pipe[stage-1];
            tx_q_pipe[stage] <= tx_q_pipe[stage-1];
        end
        for (int stage = 2; stage <= 11; stage++) begin
            obs_i_pipe[stage] <= obs_i_pipe[stage-1];
            obs_q_pipe[stage] <= obs_q_pipe[stage-1];
        end
    end

    // STAGE 1 SQUARES, CARRY-SAVE
    logic [31:0] c1_ii_sum;
    logic [31:0] c1_ii_carry;
    logic [31:0] c1_qq_sum;
    logic [31:0] c1_qq_carry;

    always_ff @(posedge clk) begin
        {c1_ii_carry, c1_ii_sum} <= square_words(obs_i);
        {c1_qq_carry, c1_qq_sum} <= square_words(obs_q);
    end

    // STAGE 2 POWER
    logic [49:0] power;
    logic [31:0] c2_p;

    assign power = sum5(50'(c1_ii_sum), 50'(c1_ii_carry), 50'(c1_qq_sum), 50'(c1_qq_carry), 50'd0);

    always_ff @(posedge clk) begin
        c2_p <= power[31:0];
    end

    // STAGE 3 TABLE FLOOR
    logic [31:0] c3_p;
    logic        c3_floor;

    always_ff @(posedge clk) begin
        c3_p <= c2_p;
        c3_floor <= c2_p[31:10] == '0;
    end

    assign isq_valid = valid_pipe[3] && !c3_floor;
    assign isq_x = 44'(c3_p);

    // POWER AND FLOOR DELAY
    logic [31:0] p_pipe     [4:ISQ_DONE+1];
    logic        floor_pipe [4:14];

    always_ff @(posedge clk) begin
        p_pipe[4] <= c3_p;
        floor_pipe[4] <= c3_floor;
        for (int stage = 5; stage <= ISQ_DONE + 1; stage++) begin
            p_pipe[stage] <= p_pipe[stage-1];
        end
        for (int stage = 5; stage <= 14; stage++) begin
            floor_pipe[stage] <= floor_pipe[stage-1];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst && valid_pipe[ISQ_DONE] && !floor_pipe[ISQ_DONE]) begin
            assert (isq_out_valid) else $error("convert: inverse square root result out of step");
        end
    end

    // STAGE 11 INVERSE SQUARE ROOT RESULT
    // The shared result is registered before it fans out to the twelve partial products.
    logic [17:0] c11_r1;
    logic [4:0]  c11_e;

    always_ff @(posedge clk) begin
        c11_r1 <= isq_r1;
        c11_e <= isq_e;
    end

    // STAGE 12 MAGNITUDE AND PHASE, CARRY-SAVE
    logic [35:0] c12_pl_sum;
    logic [35:0] c12_pl_carry;
    logic [35:0] c12_ph_sum;
    logic [35:0] c12_ph_carry;
    logic [35:0] c12_ui_sum;
    logic [35:0] c12_ui_carry;
    logic [35:0] c12_uq_sum;
    logic [35:0] c12_uq_carry;
    logic [4:0]  c12_e;

    always_ff @(posedge clk) begin
        {c12_pl_carry, c12_pl_sum} <= product_csa({1'b0, p_pipe[ISQ_DONE+1][15:0]}, c11_r1, 1'b0);
        {c12_ph_carry, c12_ph_sum} <= product_csa({1'b0, p_pipe[ISQ_DONE+1][31:16]}, c11_r1, 1'b0);
        {c12_ui_carry, c12_ui_sum} <= product_csa(17'(obs_i_pipe[11]), c11_r1, 1'b0);
        {c12_uq_carry, c12_uq_sum} <= product_csa(17'(obs_q_pipe[11]), c11_r1, 1'b0);
        c12_e <= c11_e;
    end

    // STAGE 13 PRODUCTS
    logic [38:0]        c13_pl;                // rounded
    logic [33:0]        c13_ph;
    logic signed [33:0] c13_ui;
    logic signed [33:0] c13_uq;
    logic [38:0]        round_m;
    logic signed [34:0] c13_round_u;
    logic [4:0]         c13_e;

    assign round_m = 39'd1 << (38 - c12_e);

    always_ff @(posedge clk) begin
        c13_pl <= 39'(sum3(50'(c12_pl_sum), 50'(c12_pl_carry), 50'(round_m)));
        c13_ph <= 34'(c12_ph_sum + c12_ph_carry);
        c13_ui <= 34'(c12_ui_sum + c12_ui_carry);
        c13_uq <= 34'(c12_uq_sum + c12_uq_carry);
        c13_round_u <= 35'sd1 <<< (21 - c12_e);
        c13_e <= c12_e;
    end

    // STAGE 14 ROUNDING
    // Shifts are 39 - e for m and 22 - e for u, and e lies in 6..16 above the floor. The rounding
    // constants are decoded from e a stage early, and the one for m is already in c13_pl.
    logic [49:0]        c14_m;
    logic signed [34:0] c14_ui;
    logic signed [34:0] c14_uq;
    logic [3:0]         c14_shift;

    always_ff @(posedge clk) begin
        c14_m <= 50'(c13_pl) + (50'(c13_ph) << 16);
        c14_ui <= 35'(c13_ui) + c13_round_u;
        c14_uq <= 35'(c13_uq) + c13_round_u;
        c14_shift <= 4'(16 - c13_e);
    end

    // STAGE 15 SHIFT, SATURATE AND FLOOR
    logic [26:0]        m_shifted;
    logic signed [28:0] ui_shifted;
    logic signed [28:0] uq_shifted;
    logic [15:0]        c15_m;
    logic signed [17:0] c15_ui;
    logic signed [17:0] c15_uq;

    assign m_shifted = c14_m[49:23] >> c14_shift;
    assign ui_shifted = $signed(c14_ui[34:6]) >>> c14_shift;
    assign uq_shifted = $signed(c14_uq[34:6]) >>> c14_shift;

    always_ff @(posedge clk) begin
        if (floor_pipe[14]) begin
            c15_m <= 16'd0;
            c15_ui <= 18'sd65536;
            c15_uq <= 18'sd0;
        end else begin
            c15_m <= usat16(m_shifted);
            c15_ui <= sat18(ui_shifted);
            c15_uq <= sat18(uq_shifted);
        end
    end

    // STAGE 16 ROTATION, CARRY-SAVE
    logic [35:0] c16_ii_sum;
    logic [35:0] c16_ii_carry;
    logic [35:0] c16_qq_sum;
    logic [35:0] c16_qq_carry;
    logic [35:0] c16_qi_sum;
    logic [35:0] c16_qi_carry;
    logic [35:0] c16_iq_sum;
    logic [35:0] c16_iq_carry;
    logic [15:0] c16_m;

    always_ff @(posedge clk) begin
        {c16_ii_carry, c16_ii_sum} <= product_csa(17'(tx_i_pipe[15]), c15_ui, 1'b1);
        {c16_qq_carry, c16_qq_sum} <= product_csa(17'(tx_q_pipe[15]), c15_uq, 1'b1);
        {c16_qi_carry, c16_qi_sum} <= product_csa(17'(tx_q_pipe[15]), c15_ui, 1'b1);
        {c16_iq_carry, c16_iq_sum} <= product_csa(17'(tx_i_pipe[15]), c15_uq, 1'b1);
        c16_m <= c15_m;
    end

    // STAGE 17 ROTATED SAMPLE SUMS
    // zq takes iq negated as its inverted words plus 2.
    logic [49:0]        zi_sum;
    logic [49:0]        zq_sum;
    logic signed [18:0] c17_zi;
    logic signed [18:0] c17_zq;
    logic [15:0]        c17_m;

    assign zi_sum = sum5(50'(c16_ii_sum), 50'(c16_ii_carry), 50'(c16_qq_sum), 50'(c16_qq_carry), 50'd65536);
    assign zq_sum = sum5(50'(c16_qi_sum), 50'(c16_qi_carry), 50'(~c16_iq_sum), 50'(~c16_iq_carry), 50'd65538);

    always_ff @(posedge clk) begin
        c17_zi <= zi_sum[35:17];
        c17_zq <= zq_sum[35:17];
        c17_m <= c16_m;
    end

    // STAGE 18 SATURATION
    always_ff @(posedge clk) begin
        out_zi <= sat16(c17_zi);
        out_zq <= sat16(c17_zq);
        out_m <= c17_m;
    end

    // CARRY-SAVE ARITHMETIC
    function automatic logic [71:0] compress(input logic [35:0] a, input logic [35:0] b,
                                             input logic [35:0] c);
        logic [35:0] sum;
        logic [35:0] carry;
        sum = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    // Product modulo 2^36 as a sum and a carry word. A signed digit has negative weight in its top
    // bit, so that row is inverted and a +1 row added.
    function automatic logic [71:0] product_csa(input logic [16:0] value, input logic [17:0] digit,
                                                input logic digit_signed);
        logic [35:0]       wide;
        logic [18:0][35:0] rows;
        logic [12:0][35:0] level_a;
        logic [8:0][35:0]  level_b;
        logic [5:0][35:0]  level_c;
        logic [3:0][35:0]  level_d;
        logic [2:0][35:0]  level_e;
        wide = 36'($signed(value));
        for (int r = 0; r < 18; r++) begin
            rows[r] = digit[r] ? (wide << r) : '0;
        end
        rows[18] = '0;
        if (digit_signed) begin
            rows[17] = digit[17] ? ~(wide << 17) : '0;
            rows[18] = 36'(digit[17]);
        end
        for (int g = 0; g < 6; g++) begin
            {level_a[2*g+1], level_a[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
        end
        level_a[12] = rows[18];
        for (int g = 0; g < 4; g++) begin
            {level_b[2*g+1], level_b[2*g]} = compress(level_a[3*g], level_a[3*g+1], level_a[3*g+2]);
        end
        level_b[8] = level_a[12];
        for (int g = 0; g < 3; g++) begin
            {level_c[2*g+1], level_c[2*g]} = compress(level_b[3*g], level_b[3*g+1], level_b[3*g+2]);
        end
        for (int g = 0; g < 2; g++) begin
            {level_d[2*g+1], level_d[2*g]} = compress(level_c[3*g], level_c[3*g+1], level_c[3*g+2]);
        end
        {level_e[1], level_e[0]} = compress(level_d[0], level_d[1], level_d[2]);
        level_e[2] = level_d[3];
        return compress(level_e[0], level_e[1], level_e[2]);
    endfunction

    // Square of a sample, modulo 2^32, as a sum and a carry word.
    function automatic logic [63:0] square_words(input logic signed [15:0] sample);
        logic [71:0] words;
        words = product_csa(17'(sample), 18'(sample), 1'b1);
        return {words[67:36], words[31:0]};
    endfunction

    function automatic logic [49:0] sum3(input logic [49:0] a, input logic [49:0] b,
                                         input logic [49:0] c);
        return (a ^ b ^ c) + (((a & b) | (a & c) | (b & c)) << 1);
    endfunction

    function automatic logic [49:0] sum5(input logic [49:0] a, input logic [49:0] b,
                                         input logic [49:0] c, input logic [49:0] d,
                                         input logic [49:0] e);
        logic [49:0] sum_a;
        logic [49:0] carry_a;
        logic [49:0] sum_b;
        logic [49:0] carry_b;
        sum_a = a ^ b ^ c;
        carry_a = ((a & b) | (a & c) | (b & c)) << 1;
        sum_b = sum_a ^ carry_a ^ d;
        carry_b = ((sum_a & carry_a) | (sum_a & d) | (carry_a & d)) << 1;
        return sum3(sum_b, carry_b, e);
    endfunction

    // SATURATION
    function automatic logic [15:0] usat16(input logic [26:0] value);
        usat16 = value[26:16] != '0 ? 16'hffff : value[15:0];
    endfunction

    function automatic logic signed [17:0] sat18(input logic signed [28:0] value);
        if (value > 29'sd131071) begin
            sat18 = 18'sd131071;
        end else if (value < -29'sd131072) begin
            sat18 = -18'sd131072;
        end else begin
            sat18 = value[17:0];
        end
    endfunction

    function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
        if (value > 19'sd32767) begin
            sat16 = 16'sd32767;
        end else if (value < -19'sd32768) begin
            sat16 = -16'sd32768;
        end else begin
            sat16 = value[15:0];
        end
    endfunction

endmodule
