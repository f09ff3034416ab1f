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

    // STAGE 1 SQUARES, PARTIAL PRODUCTS
    logic signed [21:0] c1_ii_0;
    logic signed [21:0] c1_ii_1;
    logic signed [19:0] c1_ii_2;
    logic signed [21:0] c1_qq_0;
    logic signed [21:0] c1_qq_1;
    logic signed [19:0] c1_qq_2;

    always_ff @(posedge clk) begin
        c1_ii_0 <= chunk_product(17'(obs_i), obs_i[5:0], 1'b0);
        c1_ii_1 <= chunk_product(17'(obs_i), obs_i[11:6], 1'b0);
        c1_ii_2 <= chunk_product(17'(obs_i), 6'($signed(obs_i[15:12])), 1'b1);
        c1_qq_0 <= chunk_product(17'(obs_q), obs_q[5:0], 1'b0);
        c1_qq_1 <= chunk_product(17'(obs_q), obs_q[11:6], 1'b0);
        c1_qq_2 <= chunk_product(17'(obs_q), 6'($signed(obs_q[15:12])), 1'b1);
    end

    // STAGE 2 SQUARES
    logic signed [31:0] ii_sum;
    logic signed [31:0] qq_sum;
    logic [30:0]        c2_ii;
    logic [30:0]        c2_qq;

    assign ii_sum = 32'(c1_ii_0) + (32'(c1_ii_1) <<< 6) + (32'(c1_ii_2) <<< 12);
    assign qq_sum = 32'(c1_qq_0) + (32'(c1_qq_1) <<< 6) + (32'(c1_qq_2) <<< 12);

    always_ff @(posedge clk) begin
        c2_ii <= ii_sum[30:0];
        c2_qq <= qq_sum[30:0];
    end

    // STAGE 3 POWER AND TABLE FLOOR
    logic [31:0] power;
    logic [31:0] c3_p;
    logic        c3_floor;

    assign power = 32'(c2_ii) + 32'(c2_qq);

    always_ff @(posedge clk) begin
        c3_p <= power;
        c3_floor <= power[31:10] == '0;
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

    // STAGE 12 MAGNITUDE AND PHASE, PARTIAL PRODUCTS
    logic [21:0]        c12_pl_0;
    logic [21:0]        c12_pl_1;
    logic [21:0]        c12_pl_2;
    logic [21:0]        c12_ph_0;
    logic [21:0]        c12_ph_1;
    logic [21:0]        c12_ph_2;
    logic signed [22:0] c12_ui_0;
    logic signed [22:0] c12_ui_1;
    logic signed [22:0] c12_ui_2;
    logic signed [22:0] c12_uq_0;
    logic signed [22:0] c12_uq_1;
    logic signed [22:0] c12_uq_2;
    logic [4:0]         c12_e;

    always_ff @(posedge clk) begin
        c12_pl_0 <= chunk_product({1'b0, p_pipe[ISQ_DONE+1][15:0]}, c11_r1[5:0], 1'b0);
        c12_pl_1 <= chunk_product({1'b0, p_pipe[ISQ_DONE+1][15:0]}, c11_r1[11:6], 1'b0);
        c12_pl_2 <= chunk_product({1'b0, p_pipe[ISQ_DONE+1][15:0]}, c11_r1[17:12], 1'b0);
        c12_ph_0 <= chunk_product({1'b0, p_pipe[ISQ_DONE+1][31:16]}, c11_r1[5:0], 1'b0);
        c12_ph_1 <= chunk_product({1'b0, p_pipe[ISQ_DONE+1][31:16]}, c11_r1[11:6], 1'b0);
        c12_ph_2 <= chunk_product({1'b0, p_pipe[ISQ_DONE+1][31:16]}, c11_r1[17:12], 1'b0);
        c12_ui_0 <= chunk_product(17'(obs_i_pipe[11]), c11_r1[5:0], 1'b0);
        c12_ui_1 <= chunk_product(17'(obs_i_pipe[11]), c11_r1[11:6], 1'b0);
        c12_ui_2 <= chunk_product(17'(obs_i_pipe[11]), c11_r1[17:12], 1'b0);
        c12_uq_0 <= chunk_product(17'(obs_q_pipe[11]), c11_r1[5:0], 1'b0);
        c12_uq_1 <= chunk_product(17'(obs_q_pipe[11]), c11_r1[11:6], 1'b0);
        c12_uq_2 <= chunk_product(17'(obs_q_pipe[11]), c11_r1[17:12], 1'b0);
        c12_e <= c11_e;
    end

    // STAGE 13 PRODUCTS
    logic [33:0]        c13_pl;
    logic [33:0]        c13_ph;
    logic signed [33:0] c13_ui;
    logic signed [33:0] c13_uq;
    logic [4:0]         c13_e;

    always_ff @(posedge clk) begin
        c13_pl <= 34'(sum3(50'(c12_pl_0), 50'(c12_pl_1) << 6, 50'(c12_pl_2) << 12));
        c13_ph <= 34'(sum3(50'(c12_ph_0), 50'(c12_ph_1) << 6, 50'(c12_ph_2) << 12));
        c13_ui <= 34'(sum3(50'(c12_ui_0), 50'(c12_ui_1) <<< 6, 50'(c12_ui_2) <<< 12));
        c13_uq <= 34'(sum3(50'(c12_uq_0), 50'(c12_uq_1) <<< 6, 50'(c12_uq_2) <<< 12));
        c13_e <= c12_e;
    end

    // STAGE 14 ROUNDING
    // Shifts are 39 - e for m and 22 - e for u, and e lies in 6..16 above the floor.
    logic [49:0]        c14_m;
    logic signed [34:0] c14_ui;
    logic signed [34:0] c14_uq;
    logic [3:0]         c14_shift;

    always_ff @(posedge clk) begin
        c14_m <= sum3(50'(c13_pl), 50'(c13_ph) << 16, 50'd1 << (38 - c13_e));
        c14_ui <= 35'(c13_ui) + (35'sd1 <<< (21 - c13_e));
        c14_uq <= 35'(c13_uq) + (35'sd1 <<< (21 - c13_e));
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

    // STAGE 16 ROTATION, PARTIAL PRODUCTS
    logic signed [22:0] c16_ii_0;
    logic signed [22:0] c16_ii_1;
    logic signed [21:0] c16_ii_2;
    logic signed [22:0] c16_qq_0;
    logic signed [22:0] c16_qq_1;
    logic signed [21:0] c16_qq_2;
    logic signed [22:0] c16_qi_0;
    logic signed [22:0] c16_qi_1;
    logic signed [21:0] c16_qi_2;
    logic signed [22:0] c16_iq_0;
    logic signed [22:0] c16_iq_1;
    logic signed [21:0] c16_iq_2;
    logic [15:0]        c16_m;

    always_ff @(posedge clk) begin
        c16_ii_0 <= chunk_product(17'(tx_i_pipe[15]), c15_ui[5:0], 1'b0);
        c16_ii_1 <= chunk_product(17'(tx_i_pipe[15]), c15_ui[11:6], 1'b0);
        c16_ii_2 <= chunk_product(17'(tx_i_pipe[15]), 6'($signed(c15_ui[17:12])), 1'b1);
        c16_qq_0 <= chunk_product(17'(tx_q_pipe[15]), c15_uq[5:0], 1'b0);
        c16_qq_1 <= chunk_product(17'(tx_q_pipe[15]), c15_uq[11:6], 1'b0);
        c16_qq_2 <= chunk_product(17'(tx_q_pipe[15]), 6'($signed(c15_uq[17:12])), 1'b1);
        c16_qi_0 <= chunk_product(17'(tx_q_pipe[15]), c15_ui[5:0], 1'b0);
        c16_qi_1 <= chunk_product(17'(tx_q_pipe[15]), c15_ui[11:6], 1'b0);
        c16_qi_2 <= chunk_product(17'(tx_q_pipe[15]), 6'($signed(c15_ui[17:12])), 1'b1);
        c16_iq_0 <= chunk_product(17'(tx_i_pipe[15]), c15_uq[5:0], 1'b0);
        c16_iq_1 <= chunk_product(17'(tx_i_pipe[15]), c15_uq[11:6], 1'b0);
        c16_iq_2 <= chunk_product(17'(tx_i_pipe[15]), 6'($signed(c15_uq[17:12])), 1'b1);
        c16_m <= c15_m;
    end

    // STAGE 17 ROTATION PRODUCTS
    logic signed [33:0] c17_ii;
    logic signed [33:0] c17_qq;
    logic signed [33:0] c17_qi;
    logic signed [33:0] c17_iq;
    logic [15:0]        c17_m;

    always_ff @(posedge clk) begin
        c17_ii <= 34'(sum3(50'(c16_ii_0), 50'(c16_ii_1) <<< 6, 50'(c16_ii_2) <<< 12));
        c17_qq <= 34'(sum3(50'(c16_qq_0), 50'(c16_qq_1) <<< 6, 50'(c16_qq_2) <<< 12));
        c17_qi <= 34'(sum3(50'(c16_qi_0), 50'(c16_qi_1) <<< 6, 50'(c16_qi_2) <<< 12));
        c17_iq <= 34'(sum3(50'(c16_iq_0), 50'(c16_iq_1) <<< 6, 50'(c16_iq_2) <<< 12));
        c17_m <= c16_m;
    end

    // STAGE 18 ROTATED SAMPLE
    logic signed [35:0] zi_sum;
    logic signed [35:0] zq_sum;

    assign zi_sum = 36'(c17_ii) + 36'(c17_qq) + 36'sd65536;
    assign zq_sum = 36'(c17_qi) - 36'(c17_iq) + 36'sd65536;

    always_ff @(posedge clk) begin
        out_zi <= sat16(zi_sum[35:17]);
        out_zq <= sat16(zq_sum[35:17]);
        out_m <= c17_m;
    end

    // CARRY-SAVE ARITHMETIC
    // A 6-bit chunk product and a three-operand sum, each reduced in carry-save form with one final
    // adder. The signed top chunk has negative weight, so its row is inverted and a +1 row added.
    function automatic logic [23:0] chunk_product(input logic [16:0] value, input logic [5:0] digit,
                                                  input logic digit_signed);
        logic [23:0] wide;
        logic [23:0] rows [7];
        logic [23:0] level_a [5];
        logic [23:0] level_b [4];
        logic [23:0] level_c [3];
        wide = 24'($signed(value));
        for (int b = 0; b < 6; b++) begin
            rows[b] = digit[b] ? (wide << b) : '0;
        end
        rows[6] = '0;
        if (digit_signed) begin
            rows[5] = digit[5] ? ~(wide << 5) : '0;
            rows[6] = 24'(digit[5]);
        end
        level_a[0] = rows[0] ^ rows[1] ^ rows[2];
        level_a[1] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
        level_a[2] = rows[3] ^ rows[4] ^ rows[5];
        level_a[3] = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
        level_a[4] = rows[6];
        level_b[0] = level_a[0] ^ level_a[1] ^ level_a[2];
        level_b[1] = ((level_a[0] & level_a[1]) | (level_a[0] & level_a[2]) | (level_a[1] & level_a[2])) << 1;
        level_b[2] = level_a[3];
        level_b[3] = level_a[4];
        level_c[0] = level_b[0] ^ level_b[1] ^ level_b[2];
        level_c[1] = ((level_b[0] & level_b[1]) | (level_b[0] & level_b[2]) | (level_b[1] & level_b[2])) << 1;
        level_c[2] = level_b[3];
        return 24'(sum3(50'(level_c[0]), 50'(level_c[1]), 50'(level_c[2])));
    endfunction

    function automatic logic [49:0] sum3(input logic [49:0] a, input logic [49:0] b,
                                         input logic [49:0] c);
        return (a ^ b ^ c) + (((a & b) | (a & c) | (b & c)) << 1);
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
