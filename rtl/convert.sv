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

    // Converted sample, LATENCY = 17 cycles after the beat
    output logic        out_valid,
    output logic        out_first,
    output logic        out_last,
    output logic [15:0] out_m,         // LSB 2^-14
    output logic [15:0] out_zi,        // LSB 2^-14
    output logic [15:0] out_zq
);

    localparam int LATENCY = 17;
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
        c1_ii_0 <= obs_i * $signed({1'b0, obs_i[5:0]});
        c1_ii_1 <= obs_i * $signed({1'b0, obs_i[11:6]});
        c1_ii_2 <= obs_i * $signed(obs_i[15:12]);
        c1_qq_0 <= obs_q * $signed({1'b0, obs_q[5:0]});
        c1_qq_1 <= obs_q * $signed({1'b0, obs_q[11:6]});
        c1_qq_2 <= obs_q * $signed(obs_q[15:12]);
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
    logic [31:0] p_pipe     [4:ISQ_DONE];
    logic        floor_pipe [4:13];

    always_ff @(posedge clk) begin
        p_pipe[4] <= c3_p;
        floor_pipe[4] <= c3_floor;
        for (int stage = 5; stage <= ISQ_DONE; stage++) begin
            p_pipe[stage] <= p_pipe[stage-1];
        end
        for (int stage = 5; stage <= 13; stage++) begin
            floor_pipe[stage] <= floor_pipe[stage-1];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst && valid_pipe[ISQ_DONE] && !floor_pipe[ISQ_DONE]) begin
            assert (isq_out_valid) else $error("convert: inverse square root result out of step");
        end
    end

    // STAGE 11 MAGNITUDE AND PHASE, PARTIAL PRODUCTS
    logic [21:0]        c11_pl_0;
    logic [21:0]        c11_pl_1;
    logic [21:0]        c11_pl_2;
    logic [21:0]        c11_ph_0;
    logic [21:0]        c11_ph_1;
    logic [21:0]        c11_ph_2;
    logic signed [22:0] c11_ui_0;
    logic signed [22:0] c11_ui_1;
    logic signed [22:0] c11_ui_2;
    logic signed [22:0] c11_uq_0;
    logic signed [22:0] c11_uq_1;
    logic signed [22:0] c11_uq_2;
    logic [4:0]         c11_e;

    always_ff @(posedge clk) begin
        c11_pl_0 <= p_pipe[ISQ_DONE][15:0] * isq_r1[5:0];
        c11_pl_1 <= p_pipe[ISQ_DONE][15:0] * isq_r1[11:6];
        c11_pl_2 <= p_pipe[ISQ_DONE][15:0] * isq_r1[17:12];
        c11_ph_0 <= p_pipe[ISQ_DONE][31:16] * isq_r1[5:0];
        c11_ph_1 <= p_pipe[ISQ_DONE][31:16] * isq_r1[11:6];
        c11_ph_2 <= p_pipe[ISQ_DONE][31:16] * isq_r1[17:12];
        c11_ui_0 <= obs_i_pipe[10] * $signed({1'b0, isq_r1[5:0]});
        c11_ui_1 <= obs_i_pipe[10] * $signed({1'b0, isq_r1[11:6]});
        c11_ui_2 <= obs_i_pipe[10] * $signed({1'b0, isq_r1[17:12]});
        c11_uq_0 <= obs_q_pipe[10] * $signed({1'b0, isq_r1[5:0]});
        c11_uq_1 <= obs_q_pipe[10] * $signed({1'b0, isq_r1[11:6]});
        c11_uq_2 <= obs_q_pipe[10] * $signed({1'b0, isq_r1[17:12]});
        c11_e <= isq_e;
    end

    // STAGE 12 PRODUCTS
    logic [33:0]        c12_pl;
    logic [33:0]        c12_ph;
    logic signed [33:0] c12_ui;
    logic signed [33:0] c12_uq;
    logic [4:0]         c12_e;

    always_ff @(posedge clk) begin
        c12_pl <= 34'(c11_pl_0) + (34'(c11_pl_1) << 6) + (34'(c11_pl_2) << 12);
        c12_ph <= 34'(c11_ph_0) + (34'(c11_ph_1) << 6) + (34'(c11_ph_2) << 12);
        c12_ui <= 34'(c11_ui_0) + (34'(c11_ui_1) <<< 6) + (34'(c11_ui_2) <<< 12);
        c12_uq <= 34'(c11_uq_0) + (34'(c11_uq_1) <<< 6) + (34'(c11_uq_2) <<< 12);
        c12_e <= c11_e;
    end

    // STAGE 13 ROUNDING
    // Shifts are 39 - e for m and 22 - e for u, and e lies in 6..16 above the floor.
    logic [49:0]        c13_m;
    logic signed [34:0] c13_ui;
    logic signed [34:0] c13_uq;
    logic [3:0]         c13_shift;

    always_ff @(posedge clk) begin
        c13_m <= 50'(c12_pl) + (50'(c12_ph) << 16) + (50'd1 << (38 - c12_e));
        c13_ui <= 35'(c12_ui) + (35'sd1 <<< (21 - c12_e));
        c13_uq <= 35'(c12_uq) + (35'sd1 <<< (21 - c12_e));
        c13_shift <= 4'(16 - c12_e);
    end

    // STAGE 14 SHIFT, SATURATE AND FLOOR
    logic [26:0]        m_shifted;
    logic signed [28:0] ui_shifted;
    logic signed [28:0] uq_shifted;
    logic [15:0]        c14_m;
    logic signed [17:0] c14_ui;
    logic signed [17:0] c14_uq;

    assign m_shifted = c13_m[49:23] >> c13_shift;
    assign ui_shifted = $signed(c13_ui[34:6]) >>> c13_shift;
    assign uq_shifted = $signed(c13_uq[34:6]) >>> c13_shift;

    always_ff @(posedge clk) begin
        if (floor_pipe[13]) begin
            c14_m <= 16'd0;
            c14_ui <= 18'sd65536;
            c14_uq <= 18'sd0;
        end else begin
            c14_m <= usat16(m_shifted);
            c14_ui <= sat18(ui_shifted);
            c14_uq <= sat18(uq_shifted);
        end
    end

    // STAGE 15 ROTATION, PARTIAL PRODUCTS
    logic signed [22:0] c15_ii_0;
    logic signed [22:0] c15_ii_1;
    logic signed [21:0] c15_ii_2;
    logic signed [22:0] c15_qq_0;
    logic signed [22:0] c15_qq_1;
    logic signed [21:0] c15_qq_2;
    logic signed [22:0] c15_qi_0;
    logic signed [22:0] c15_qi_1;
    logic signed [21:0] c15_qi_2;
    logic signed [22:0] c15_iq_0;
    logic signed [22:0] c15_iq_1;
    logic signed [21:0] c15_iq_2;
    logic [15:0]        c15_m;

    always_ff @(posedge clk) begin
        c15_ii_0 <= tx_i_pipe[14] * $signed({1'b0, c14_ui[5:0]});
        c15_ii_1 <= tx_i_pipe[14] * $signed({1'b0, c14_ui[11:6]});
        c15_ii_2 <= tx_i_pipe[14] * $signed(c14_ui[17:12]);
        c15_qq_0 <= tx_q_pipe[14] * $signed({1'b0, c14_uq[5:0]});
        c15_qq_1 <= tx_q_pipe[14] * $signed({1'b0, c14_uq[11:6]});
        c15_qq_2 <= tx_q_pipe[14] * $signed(c14_uq[17:12]);
        c15_qi_0 <= tx_q_pipe[14] * $signed({1'b0, c14_ui[5:0]});
        c15_qi_1 <= tx_q_pipe[14] * $signed({1'b0, c14_ui[11:6]});
        c15_qi_2 <= tx_q_pipe[14] * $signed(c14_ui[17:12]);
        c15_iq_0 <= tx_i_pipe[14] * $signed({1'b0, c14_uq[5:0]});
        c15_iq_1 <= tx_i_pipe[14] * $signed({1'b0, c14_uq[11:6]});
        c15_iq_2 <= tx_i_pipe[14] * $signed(c14_uq[17:12]);
        c15_m <= c14_m;
    end

    // STAGE 16 ROTATION PRODUCTS
    logic signed [33:0] c16_ii;
    logic signed [33:0] c16_qq;
    logic signed [33:0] c16_qi;
    logic signed [33:0] c16_iq;
    logic [15:0]        c16_m;

    always_ff @(posedge clk) begin
        c16_ii <= 34'(c15_ii_0) + (34'(c15_ii_1) <<< 6) + (34'(c15_ii_2) <<< 12);
        c16_qq <= 34'(c15_qq_0) + (34'(c15_qq_1) <<< 6) + (34'(c15_qq_2) <<< 12);
        c16_qi <= 34'(c15_qi_0) + (34'(c15_qi_1) <<< 6) + (34'(c15_qi_2) <<< 12);
        c16_iq <= 34'(c15_iq_0) + (34'(c15_iq_1) <<< 6) + (34'(c15_iq_2) <<< 12);
        c16_m <= c15_m;
    end

    // STAGE 17 ROTATED SAMPLE
    logic signed [35:0] zi_sum;
    logic signed [35:0] zq_sum;

    assign zi_sum = 36'(c16_ii) + 36'(c16_qq) + 36'sd65536;
    assign zq_sum = 36'(c16_qi) - 36'(c16_iq) + 36'sd65536;

    always_ff @(posedge clk) begin
        out_zi <= sat16(zi_sum[35:17]);
        out_zq <= sat16(zq_sum[35:17]);
        out_m <= c16_m;
    end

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
