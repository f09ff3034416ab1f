// Sample lane of the solve engine, pipeline stages E1 to E7.
module lane #(
    parameter int LANES = 8,
    parameter int LANE  = 0
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    scan_en,

    // MEMORY READ DATA
    input  logic [255:0]            obs_rdata,
    input  logic [255:0]            tx_rdata,
    input  logic [255:0]            work_rdata,
    input  logic [1023:0]           q_rdata,          // bank b in bits 256b+255:256b

    // SEQUENCER BROADCAST
    input  logic                    bc_valid,         // item in E0
    input  logic                    bc_first,
    input  logic                    bc_last,
    input  logic                    bc_half,
    input  logic                    bc_zero,
    input  logic                    bc_prev_zero,
    input  logic [2:0]              bc_tap_shift,
    input  logic [2:0]              bc_pass,
    input  logic [1:0]              bc_bank,
    input  logic [1:0]              bc_second_bank,
    input  logic [15:0]             bc_beta,          // one cycle behind the item
    input  logic [23:0]             bc_scale_i,
    input  logic [23:0]             bc_scale_q,

    // ADDER TREE AND WRITE PORT
    output logic                    e7_valid,
    output logic                    e7_first,
    output logic                    e7_last,
    output logic [35:0]             e7_product_i,
    output logic [35:0]             e7_product_q,
    output logic [32*(8/LANES)-1:0] wr_data
);

    localparam int HALVES = 8 / LANES;

    // PASS CODES
    localparam logic [2:0] PASS_CORR       = 3'd0;
    localparam logic [2:0] PASS_PROJ       = 3'd1;
    localparam logic [2:0] PASS_NORM       = 3'd2;
    localparam logic [2:0] PASS_FUSED      = 3'd3;
    localparam logic [2:0] PASS_FUSED_NORM = 3'd4;
    localparam logic [2:0] PASS_SCALE      = 3'd5;
    localparam logic [2:0] PASS_RESID      = 3'd6;

    function automatic logic uses_tap(input logic [2:0] pass);
        return pass == PASS_CORR || pass == PASS_PROJ || pass == PASS_NORM;
    endfunction

    function automatic logic is_fused(input logic [2:0] pass);
        return pass == PASS_FUSED || pass == PASS_FUSED_NORM;
    endfunction

    function automatic logic uses_first_multiplier(input logic [2:0] pass);
        return is_fused(pass) || pass == PASS_SCALE || pass == PASS_RESID;
    endfunction

    function automatic logic complex_product(input logic [2:0] pass);
        return pass == PASS_CORR || pass == PASS_SCALE;
    endfunction

    function automatic logic [2:0] slot_of(input logic half);
        return 3'(LANE + LANES * ((HALVES == 2) ? int'(half) : 0));
    endfunction

    // READ CONTROL COPIES
    logic       rd_valid;
    logic       rd_first;
    logic       rd_last;
    logic       rd_half;
    logic       rd_zero;
    logic       rd_prev_zero;
    logic       rd_tap_prev;
    logic [7:0] rd_tap_select;                         // one-hot slot of the delayed sample
    logic [3:0] rd_bank;                               // one-hot Q bank of the first read
    logic [2:0] rd_pass;
    logic [1:0] rd_second_bank;

    always_ff @(posedge clk) begin
        if (rst) begin
            rd_valid <= 1'b0;
        end else begin
            rd_valid <= bc_valid;
        end
    end

    always_ff @(posedge clk) begin
        rd_first       <= bc_first;
        rd_last        <= bc_last;
        rd_half        <= bc_half;
        rd_zero        <= bc_zero;
        rd_prev_zero   <= bc_prev_zero;
        rd_tap_select  <= 8'b1 << 3'(slot_of(bc_half) - bc_tap_shift);
        rd_tap_prev    <= slot_of(bc_half) < bc_tap_shift;
        rd_bank        <= 4'b1 << bc_bank;
        rd_pass        <= bc_pass;
        rd_second_bank <= bc_second_bank;
    end

    // E1 TAP MERGE AND BANK SELECT
    logic [15:0] tap_now;
    logic [15:0] tap_held [HALVES];                    // same slot of the previous word
    logic [15:0] tap_sample;
    logic [2:0]  rd_slot;
    logic [31:0] tx_slot;
    logic [17:0] work_slot;
    logic [17:0] q_slot;

    always_comb begin
        tap_now = '0;
        for (int s = 0; s < 8; s++) begin
            if (rd_tap_select[s]) begin
                tap_now = tap_now | obs_rdata[32*s +: 16];
            end
        end
        if (rd_zero) begin
            tap_now = '0;
        end

        if (!rd_tap_prev) begin
            tap_sample = tap_now;
        end else if (rd_prev_zero) begin
            tap_sample = '0;
        end else begin
            tap_sample = tap_held[(HALVES == 2) ? int'(rd_half) : 0];
        end

        rd_slot   = slot_of(rd_half);
        tx_slot   = tx_rdata[32*rd_slot +: 32];
        work_slot = work_rdata[32*rd_slot +: 18];
        q_slot    = '0;
        for (int b = 0; b < 4; b++) begin
            if (rd_bank[b]) begin
                q_slot = q_slot | q_rdata[256*b + 32*rd_slot +: 18];
            end
        end
    end

    // E1 REGISTERS
    logic        e1_valid;
    logic        e1_first;
    logic        e1_last;
    logic        e1_half;
    logic [2:0]  e1_pass;
    logic [1:0]  e1_second_bank;
    logic [15:0] e1_m;
    logic [15:0] e1_beta;
    logic [17:0] e1_w;
    logic [31:0] e1_r;
    logic [17:0] e1_q;

    logic e1_load_tap;
    logic e1_load_w;
    logic e1_load_r;
    logic e1_load_q;

    assign e1_load_tap = rd_valid && uses_tap(rd_pass);
    assign e1_load_w   = rd_valid && (is_fused(rd_pass) || rd_pass == PASS_SCALE);
    assign e1_load_r   = rd_valid && rd_pass == PASS_RESID;
    assign e1_load_q   = rd_valid && (is_fused(rd_pass) || rd_pass == PASS_RESID);

    always_ff @(posedge clk) begin
        if (rst) begin
            e1_valid <= 1'b0;
        end else begin
            e1_valid <= rd_valid;
        end
    end

    logic e1_tag_clock;
    clock_gate u_gate_e1_tag (.clk(clk), .enable(rd_valid), .scan_en(scan_en), .gclk(e1_tag_clock));

    always_ff @(posedge e1_tag_clock) begin
        e1_first       <= rd_first;
        e1_last        <= rd_last;
        e1_half        <= rd_half;
        e1_pass        <= rd_pass;
        e1_second_bank <= rd_second_bank;
    end

    for (genvar h = 0; h < HALVES; h++) begin : g_tap_held
        logic gated;
        clock_gate u_gate (
            .clk     (clk),
            .enable  (e1_load_tap && ((HALVES == 1) || rd_half == 1'(h))),
            .scan_en (scan_en),
            .gclk    (gated)
        );
        logic [15:0] tap_held_part;
        always_ff @(posedge gated) tap_held_part <= tap_now;
        assign tap_held[h] = tap_held_part;
    end

    logic e1_tap_clock;
    clock_gate u_gate_e1_m (.clk(clk), .enable(e1_load_tap), .scan_en(scan_en), .gclk(e1_tap_clock));

    always_ff @(posedge e1_tap_clock) begin
        e1_m <= tap_sample;
    end

    logic e1_beta_clock;
    clock_gate u_gate_e1_beta (.clk(clk), .enable(e1_load_tap), .scan_en(scan_en), .gclk(e1_beta_clock));

    always_ff @(posedge e1_beta_clock) begin
        e1_beta <= bc_beta;
    end

    for (genvar g = 0; g < 2; g++) begin : g_e1_w
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e1_load_w), .scan_en(scan_en), .gclk(gated));
        logic [8:0] e1_w_part;
        always_ff @(posedge gated) e1_w_part <= work_slot[9*g +: 9];
        assign e1_w[9*g +: 9] = e1_w_part;
    end

    for (genvar g = 0; g < 2; g++) begin : g_e1_r
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e1_load_r), .scan_en(scan_en), .gclk(gated));
        logic [15:0] e1_r_part;
        always_ff @(posedge gated) e1_r_part <= tx_slot[16*g +: 16];
        assign e1_r[16*g +: 16] = e1_r_part;
    end

    for (genvar g = 0; g < 2; g++) begin : g_e1_q
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e1_load_q), .scan_en(scan_en), .gclk(gated));
        logic [8:0] e1_q_part;
        always_ff @(posedge gated) e1_q_part <= q_slot[9*g +: 9];
        assign e1_q[9*g +: 9] = e1_q_part;
    end

    // E2 TERM AND OPERAND SELECT
    logic [16:0] difference;
    logic [15:0] term;
    logic [17:0] a_i_next;
    logic [17:0] x_next;

    always_comb begin
        difference = {1'b0, e1_m} - {1'b0, e1_beta};
        term       = difference[16] ? 16'(-difference) : difference[15:0];

        case (e1_pass)
            PASS_CORR:                   a_i_next = {2'b00, term};
            PASS_PROJ, PASS_NORM:        a_i_next = {1'b0, term, 1'b0};
            PASS_FUSED, PASS_FUSED_NORM: a_i_next = e1_w;
            PASS_RESID:                  a_i_next = {{2{e1_r[15]}}, e1_r[15:0]};
            default:                     a_i_next = '0;
        endcase

        x_next = (e1_pass == PASS_SCALE) ? e1_w : e1_q;
    end

    // E2 REGISTERS
    logic        e2_valid;
    logic        e2_first;
    logic        e2_last;
    logic        e2_half;
    logic [2:0]  e2_pass;
    logic [1:0]  e2_second_bank;
    logic [17:0] e2_a_i;
    logic [15:0] e2_a_q;
    logic [17:0] e2_x;
    logic [23:0] e2_scale_i;                           // lane copy of the projection scalar
    logic [23:0] e2_scale_q;

    logic e2_load_multiplier;
    logic e2_load_complex;

    assign e2_load_multiplier = e1_valid && uses_first_multiplier(e1_pass);
    assign e2_load_complex    = e1_valid && e1_pass == PASS_RESID;

    always_ff @(posedge clk) begin
        if (rst) begin
            e2_valid <= 1'b0;
        end else begin
            e2_valid <= e1_valid;
        end
    end

    logic e2_tag_clock;
    clock_gate u_gate_e2_tag (.clk(clk), .enable(e1_valid), .scan_en(scan_en), .gclk(e2_tag_clock));

    always_ff @(posedge e2_tag_clock) begin
        e2_first       <= e1_first;
        e2_last        <= e1_last;
        e2_half        <= e1_half;
        e2_pass        <= e1_pass;
        e2_second_bank <= e1_second_bank;
    end

    for (genvar g = 0; g < 2; g++) begin : g_e2_a_i
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e1_valid), .scan_en(scan_en), .gclk(gated));
        logic [8:0] e2_a_i_part;
        always_ff @(posedge gated) e2_a_i_part <= a_i_next[9*g +: 9];
        assign e2_a_i[9*g +: 9] = e2_a_i_part;
    end

    logic e2_a_q_clock;
    clock_gate u_gate_e2_a_q (.clk(clk), .enable(e2_load_complex), .scan_en(scan_en), .gclk(e2_a_q_clock));

    always_ff @(posedge e2_a_q_clock) begin
        e2_a_q <= e1_r[31:16];
    end

    for (genvar g = 0; g < 2; g++) begin : g_e2_x
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e2_load_multiplier), .scan_en(scan_en), .gclk(gated));
        logic [8:0] e2_x_part;
        always_ff @(posedge gated) e2_x_part <= x_next[9*g +: 9];
        assign e2_x[9*g +: 9] = e2_x_part;
    end

    for (genvar g = 0; g < 2; g++) begin : g_e2_scale_i
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e2_load_multiplier), .scan_en(scan_en), .gclk(gated));
        logic [11:0] e2_scale_i_part;
        always_ff @(posedge gated) e2_scale_i_part <= bc_scale_i[12*g +: 12];
        assign e2_scale_i[12*g +: 12] = e2_scale_i_part;
    end

    for (genvar g = 0; g < 2; g++) begin : g_e2_scale_q
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e2_load_complex), .scan_en(scan_en), .gclk(gated));
        logic [11:0] e2_scale_q_part;
        always_ff @(posedge gated) e2_scale_q_part <= bc_scale_q[12*g +: 12];
        assign e2_scale_q[12*g +: 12] = e2_scale_q_part;
    end

    // E3 FIRST MULTIPLIER, PARTIAL PRODUCTS
    logic [29:0] high_i_next;
    logic [29:0] low_i_next;
    logic [29:0] high_q_next;
    logic [29:0] low_q_next;
    logic [59:0] pair_i_next;
    logic [59:0] pair_q_next;

    always_comb begin
        high_i_next = 30'($signed(e2_scale_i[23:12]) * $signed(e2_x));
        low_i_next  = 30'($signed({1'b0, e2_scale_i[11:0]}) * $signed(e2_x));
        high_q_next = 30'($signed(e2_scale_q[23:12]) * $signed(e2_x));
        low_q_next  = 30'($signed({1'b0, e2_scale_q[11:0]}) * $signed(e2_x));
        pair_i_next = {high_i_next, low_i_next};
        pair_q_next = {high_q_next, low_q_next};
    end

    // E3 REGISTERS
    logic        e3_valid;
    logic        e3_first;
    logic        e3_last;
    logic        e3_half;
    logic [2:0]  e3_pass;
    logic [4:0]  e3_second_select;                     // one-hot {q3, q2, q1, q0, tx}
    logic [17:0] e3_a_i;
    logic [15:0] e3_a_q;
    logic [59:0] e3_product_i;                         // {high, low}
    logic [59:0] e3_product_q;

    logic [4:0] second_select_next;

    always_comb begin
        second_select_next = '0;
        if (complex_product(e2_pass)) begin
            second_select_next[0] = 1'b1;
        end else if (e2_pass == PASS_PROJ || e2_pass == PASS_FUSED) begin
            second_select_next[1 + e2_second_bank] = 1'b1;
        end
    end

    logic e3_load_multiplier;
    logic e3_load_complex;

    assign e3_load_multiplier = e2_valid && uses_first_multiplier(e2_pass);
    assign e3_load_complex    = e2_valid && e2_pass == PASS_RESID;

    always_ff @(posedge clk) begin
        if (rst) begin
            e3_valid <= 1'b0;
        end else begin
            e3_valid <= e2_valid;
        end
    end

    logic e3_tag_clock;
    clock_gate u_gate_e3_tag (.clk(clk), .enable(e2_valid), .scan_en(scan_en), .gclk(e3_tag_clock));

    always_ff @(posedge e3_tag_clock) begin
        e3_first         <= e2_first;
        e3_last          <= e2_last;
        e3_half          <= e2_half;
        e3_pass          <= e2_pass;
        e3_second_select <= second_select_next;
    end

    for (genvar g = 0; g < 2; g++) begin : g_e3_a_i
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e2_valid), .scan_en(scan_en), .gclk(gated));
        logic [8:0] e3_a_i_part;
        always_ff @(posedge gated) e3_a_i_part <= e2_a_i[9*g +: 9];
        assign e3_a_i[9*g +: 9] = e3_a_i_part;
    end

    logic e3_a_q_clock;
    clock_gate u_gate_e3_a_q (.clk(clk), .enable(e3_load_complex), .scan_en(scan_en), .gclk(e3_a_q_clock));

    always_ff @(posedge e3_a_q_clock) begin
        e3_a_q <= e2_a_q;
    end

    for (genvar g = 0; g < 4; g++) begin : g_e3_product_i
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e3_load_multiplier), .scan_en(scan_en), .gclk(gated));
        logic [14:0] e3_product_i_part;
        always_ff @(posedge gated) e3_product_i_part <= pair_i_next[15*g +: 15];
        assign e3_product_i[15*g +: 15] = e3_product_i_part;
    end

    for (genvar g = 0; g < 4; g++) begin : g_e3_product_q
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e3_load_complex), .scan_en(scan_en), .gclk(gated));
        logic [14:0] e3_product_q_part;
        always_ff @(posedge gated) e3_product_q_part <= pair_q_next[15*g +: 15];
        assign e3_product_q[15*g +: 15] = e3_product_q_part;
    end

    // E4 FIRST MULTIPLIER, SUM WITH ROUNDING CONSTANT
    // The product is subtracted here, so E5 only shifts, adds A and saturates.
    logic [43:0] round_constant;
    logic [43:0] n_i_next;
    logic [43:0] n_q_next;

    always_comb begin
        case (e3_pass)
            PASS_SCALE: round_constant = 44'd1 << 15;
            PASS_RESID: round_constant = 44'd1 << 18;
            default:    round_constant = 44'd1 << 17;
        endcase

        n_i_next = round_constant
                 - {{2{e3_product_i[59]}}, e3_product_i[59:30], 12'b0}
                 - {{14{e3_product_i[29]}}, e3_product_i[29:0]};
        n_q_next = round_constant
                 - {{2{e3_product_q[59]}}, e3_product_q[59:30], 12'b0}
                 - {{14{e3_product_q[29]}}, e3_product_q[29:0]};
    end

    // E4 SECOND OPERAND
    logic [31:0] tx_second_slot;
    logic [17:0] q_second_slot;
    logic [33:0] second_next;                          // {q part 16, i part 18}

    always_comb begin
        tx_second_slot = tx_rdata[32*slot_of(e3_half) +: 32];
        q_second_slot  = '0;
        for (int b = 0; b < 4; b++) begin
            if (e3_second_select[1 + b]) begin
                q_second_slot = q_second_slot | q_rdata[256*b + 32*slot_of(e3_half) +: 18];
            end
        end
        if (e3_second_select[0]) begin
            second_next = {tx_second_slot[31:16], {2{tx_second_slot[15]}}, tx_second_slot[15:0]};
        end else begin
            second_next = {16'b0, q_second_slot};
        end
    end

    // E4 REGISTERS
    logic        e4_valid;
    logic        e4_first;
    logic        e4_last;
    logic        e4_half;
    logic [2:0]  e4_pass;
    logic [17:0] e4_a_i;
    logic [15:0] e4_a_q;
    logic [43:0] e4_n_i;
    logic [43:0] e4_n_q;
    logic [33:0] e4_second;

    logic e4_load_multiplier;
    logic e4_load_complex;
    logic e4_load_second;

    assign e4_load_multiplier = e3_valid && uses_first_multiplier(e3_pass);
    assign e4_load_complex    = e3_valid && e3_pass == PASS_RESID;
    assign e4_load_second     = e3_valid && (e3_second_select != '0);

    always_ff @(posedge clk) begin
        if (rst) begin
            e4_valid <= 1'b0;
        end else begin
            e4_valid <= e3_valid;
        end
    end

    logic e4_tag_clock;
    clock_gate u_gate_e4_tag (.clk(clk), .enable(e3_valid), .scan_en(scan_en), .gclk(e4_tag_clock));

    always_ff @(posedge e4_tag_clock) begin
        e4_first <= e3_first;
        e4_last  <= e3_last;
        e4_half  <= e3_half;
        e4_pass  <= e3_pass;
    end

    for (genvar g = 0; g < 2; g++) begin : g_e4_a_i
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e3_valid), .scan_en(scan_en), .gclk(gated));
        logic [8:0] e4_a_i_part;
        always_ff @(posedge gated) e4_a_i_part <= e3_a_i[9*g +: 9];
        assign e4_a_i[9*g +: 9] = e4_a_i_part;
    end

    logic e4_a_q_clock;
    clock_gate u_gate_e4_a_q (.clk(clk), .enable(e4_load_complex), .scan_en(scan_en), .gclk(e4_a_q_clock));

    always_ff @(posedge e4_a_q_clock) begin
        e4_a_q <= e3_a_q;
    end

    for (genvar g = 0; g < 4; g++) begin : g_e4_n_i
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e4_load_multiplier), .scan_en(scan_en), .gclk(gated));
        logic [10:0] e4_n_i_part;
        always_ff @(posedge gated) e4_n_i_part <= n_i_next[11*g +: 11];
        assign e4_n_i[11*g +: 11] = e4_n_i_part;
    end

    for (genvar g = 0; g < 4; g++) begin : g_e4_n_q
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e4_load_complex), .scan_en(scan_en), .gclk(gated));
        logic [10:0] e4_n_q_part;
        always_ff @(posedge gated) e4_n_q_part <= n_q_next[11*g +: 11];
        assign e4_n_q[11*g +: 11] = e4_n_q_part;
    end

    for (genvar g = 0; g < 2; g++) begin : g_e4_second
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e4_load_second), .scan_en(scan_en), .gclk(gated));
        logic [16:0] e4_second_part;
        always_ff @(posedge gated) e4_second_part <= second_next[17*g +: 17];
        assign e4_second[17*g +: 17] = e4_second_part;
    end

    // E5 UPDATE, ROUNDING AND SATURATION
    logic signed [43:0] shifted_i;
    logic signed [43:0] shifted_q;
    logic signed [44:0] sum_i;
    logic signed [44:0] sum_q;
    logic [17:0]        v_i_next;
    logic [15:0]        v_q_next;
    logic [15:0]        residual_i;

    function automatic logic [17:0] ssat18(input logic signed [44:0] value);
        if (value > 45'sd131071) begin
            return 18'sd131071;
        end else if (value < -45'sd131071) begin
            return -18'sd131071;
        end
        return value[17:0];
    endfunction

    function automatic logic [15:0] sat16(input logic signed [44:0] value);
        if (value > 45'sd32767) begin
            return 16'sd32767;
        end else if (value < -45'sd32768) begin
            return -16'sd32768;
        end
        return value[15:0];
    endfunction

    always_comb begin
        case (e4_pass)
            PASS_SCALE: shifted_i = $signed(e4_n_i) >>> 16;
            PASS_RESID: shifted_i = $signed(e4_n_i) >>> 19;
            default:    shifted_i = $signed(e4_n_i) >>> 18;
        endcase
        shifted_q = $signed(e4_n_q) >>> 19;

        sum_i = 45'(shifted_i) + 45'($signed(e4_a_i));
        sum_q = 45'(shifted_q) + 45'($signed(e4_a_q));

        residual_i = sat16(sum_i);
        if (e4_pass == PASS_RESID) begin
            v_i_next = {{2{residual_i[15]}}, residual_i};
        end else if (uses_first_multiplier(e4_pass)) begin
            v_i_next = ssat18(sum_i);
        end else begin
            v_i_next = e4_a_i;
        end
        v_q_next = sat16(sum_q);
    end

    // E5 REGISTERS
    logic        e5_valid;
    logic        e5_first;
    logic        e5_last;
    logic        e5_half;
    logic [2:0]  e5_pass;
    logic [17:0] e5_v_i;
    logic [15:0] e5_v_q;
    logic [33:0] e5_second;

    logic e5_load_complex;
    logic e5_load_second;

    assign e5_load_complex = e4_valid && e4_pass == PASS_RESID;
    assign e5_load_second  = e4_valid && (e4_pass == PASS_CORR || e4_pass == PASS_PROJ
                                          || e4_pass == PASS_FUSED || e4_pass == PASS_SCALE);

    always_ff @(posedge clk) begin
        if (rst) begin
            e5_valid <= 1'b0;
        end else begin
            e5_valid <= e4_valid;
        end
    end

    logic e5_tag_clock;
    clock_gate u_gate_e5_tag (.clk(clk), .enable(e4_valid), .scan_en(scan_en), .gclk(e5_tag_clock));

    always_ff @(posedge e5_tag_clock) begin
        e5_first <= e4_first;
        e5_last  <= e4_last;
        e5_half  <= e4_half;
        e5_pass  <= e4_pass;
    end

    for (genvar g = 0; g < 2; g++) begin : g_e5_v_i
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e4_valid), .scan_en(scan_en), .gclk(gated));
        logic [8:0] e5_v_i_part;
        always_ff @(posedge gated) e5_v_i_part <= v_i_next[9*g +: 9];
        assign e5_v_i[9*g +: 9] = e5_v_i_part;
    end

    logic e5_v_q_clock;
    clock_gate u_gate_e5_v_q (.clk(clk), .enable(e5_load_complex), .scan_en(scan_en), .gclk(e5_v_q_clock));

    always_ff @(posedge e5_v_q_clock) begin
        e5_v_q <= v_q_next;
    end

    for (genvar g = 0; g < 2; g++) begin : g_e5_second
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e5_load_second), .scan_en(scan_en), .gclk(gated));
        logic [16:0] e5_second_part;
        always_ff @(posedge gated) e5_second_part <= e4_second[17*g +: 17];
        assign e5_second[17*g +: 17] = e5_second_part;
    end

    // E6 SECOND MULTIPLIER, PARTIAL PRODUCTS
    logic [17:0] other_i;
    logic [17:0] other_q;
    logic [27:0] high2_i_next;
    logic [27:0] low2_i_next;
    logic [27:0] high2_q_next;
    logic [27:0] low2_q_next;
    logic [55:0] pair2_i_next;
    logic [55:0] pair2_q_next;

    always_comb begin
        if (e5_pass == PASS_NORM || e5_pass == PASS_FUSED_NORM) begin
            other_i = e5_v_i;
        end else begin
            other_i = e5_second[17:0];
        end
        other_q = {{2{e5_second[33]}}, e5_second[33:18]};

        high2_i_next = 28'($signed(e5_v_i) * $signed(other_i[17:9]));
        low2_i_next  = 28'($signed(e5_v_i) * $signed({1'b0, other_i[8:0]}));
        high2_q_next = 28'($signed(e5_v_i) * $signed(other_q[17:9]));
        low2_q_next  = 28'($signed(e5_v_i) * $signed({1'b0, other_q[8:0]}));
        pair2_i_next = {high2_i_next, low2_i_next};
        pair2_q_next = {high2_q_next, low2_q_next};
    end

    // E6 REGISTERS
    logic        e6_valid;
    logic        e6_first;
    logic        e6_last;
    logic [2:0]  e6_pass;
    logic [55:0] e6_product_i;                         // {high, low}
    logic [55:0] e6_product_q;

    logic e6_load_i;
    logic e6_load_q;

    assign e6_load_i = e5_valid && e5_pass != PASS_RESID;
    assign e6_load_q = e5_valid && complex_product(e5_pass);

    always_ff @(posedge clk) begin
        if (rst) begin
            e6_valid <= 1'b0;
        end else begin
            e6_valid <= e5_valid;
        end
    end

    logic e6_tag_clock;
    clock_gate u_gate_e6_tag (.clk(clk), .enable(e5_valid), .scan_en(scan_en), .gclk(e6_tag_clock));

    always_ff @(posedge e6_tag_clock) begin
        e6_first <= e5_first;
        e6_last  <= e5_last;
        e6_pass  <= e5_pass;
    end

    for (genvar g = 0; g < 4; g++) begin : g_e6_product_i
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e6_load_i), .scan_en(scan_en), .gclk(gated));
        logic [13:0] e6_product_i_part;
        always_ff @(posedge gated) e6_product_i_part <= pair2_i_next[14*g +: 14];
        assign e6_product_i[14*g +: 14] = e6_product_i_part;
    end

    for (genvar g = 0; g < 4; g++) begin : g_e6_product_q
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e6_load_q), .scan_en(scan_en), .gclk(gated));
        logic [13:0] e6_product_q_part;
        always_ff @(posedge gated) e6_product_q_part <= pair2_q_next[14*g +: 14];
        assign e6_product_q[14*g +: 14] = e6_product_q_part;
    end

    // WRITE REGISTER
    // The updated word waits here one cycle, so a half-rate pass writes on odd cycles.
    logic [31:0] wr_word [HALVES];
    logic [31:0] wr_next;

    assign wr_next = (e5_pass == PASS_RESID) ? {e5_v_q, e5_v_i[15:0]} : {14'b0, e5_v_i};

    for (genvar h = 0; h < HALVES; h++) begin : g_wr
        for (genvar g = 0; g < 2; g++) begin : g_slice
            logic gated;
            clock_gate u_gate (
                .clk     (clk),
                .enable  (e5_valid && e5_pass != PASS_CORR && ((HALVES == 1) || e5_half == 1'(h))),
                .scan_en (scan_en),
                .gclk    (gated)
            );
            logic [15:0] wr_part;
            always_ff @(posedge gated) wr_part <= wr_next[16*g +: 16];
            assign wr_word[h][16*g +: 16] = wr_part;
        end
        assign wr_data[32*h +: 32] = wr_word[h];
    end

    // E7 SECOND MULTIPLIER, SUM
    logic [35:0] product_i_next;
    logic [35:0] product_q_next;

    always_comb begin
        product_i_next = {e6_product_i[54:28], 9'b0} + {{8{e6_product_i[27]}}, e6_product_i[27:0]};
        product_q_next = {e6_product_q[54:28], 9'b0} + {{8{e6_product_q[27]}}, e6_product_q[27:0]};
    end

    // E7 REGISTERS
    logic e7_load_i;
    logic e7_load_q;

    assign e7_load_i = e6_valid && e6_pass != PASS_RESID;
    assign e7_load_q = e6_valid && complex_product(e6_pass);

    always_ff @(posedge clk) begin
        if (rst) begin
            e7_valid <= 1'b0;
        end else begin
            e7_valid <= e6_valid;
        end
    end

    logic e7_tag_clock;
    clock_gate u_gate_e7_tag (.clk(clk), .enable(e6_valid), .scan_en(scan_en), .gclk(e7_tag_clock));

    always_ff @(posedge e7_tag_clock) begin
        e7_first <= e6_first;
        e7_last  <= e6_last;
    end

    for (genvar g = 0; g < 3; g++) begin : g_e7_product_i
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e7_load_i), .scan_en(scan_en), .gclk(gated));
        logic [11:0] e7_product_i_part;
        always_ff @(posedge gated) e7_product_i_part <= product_i_next[12*g +: 12];
        assign e7_product_i[12*g +: 12] = e7_product_i_part;
    end

    for (genvar g = 0; g < 3; g++) begin : g_e7_product_q
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e7_load_q), .scan_en(scan_en), .gclk(gated));
        logic [11:0] e7_product_q_part;
        always_ff @(posedge gated) e7_product_q_part <= product_q_next[12*g +: 12];
        assign e7_product_q[12*g +: 12] = e7_product_q_part;
    end

endmodule
