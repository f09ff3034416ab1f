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
    input  logic                    bc_sub,           // Q part of a residual update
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

    // a < b as a tree of bit-group compares, four levels for 16 bits. Entry i holds the compare of bits i to
    // i + width - 1, and each level joins it with the group above.
    function automatic logic less_than(input logic [15:0] a, input logic [15:0] b);
        logic [15:0] lower;
        logic [15:0] equal;
        lower = ~a & b;
        equal = ~(a ^ b);
        for (int width = 1; width < 16; width = 2 * width) begin
            for (int i = 0; i < 16; i += 2 * width) begin
                lower[i] = lower[i + width] | (equal[i + width] & lower[i]);
                equal[i] = equal[i + width] & equal[i];
            end
        end
        return lower[0];
    endfunction

    // CARRY-SAVE MULTIPLIER
    function automatic logic [87:0] compress(input logic [43:0] a, input logic [43:0] b,
                                             input logic [43:0] c);
        logic [43:0] sum;
        logic [43:0] carry;
        sum   = a ^ b ^ c;
        carry = ((a & b) | (a & c) | (b & c)) << 1;
        return {carry, sum};
    endfunction

    // A signed product of a (width bits in a 24-bit word) and an 18-bit b, as a sum and a carry word,
    // both modulo 2^44. The rows are not sign-extended. A partial-product bit of negative weight
    // (the sign bit of a, and every bit of the top row of b) goes in inverted, and the -1 that this
    // leaves for each of them is collected in one constant row. Both operands come in three register
    // copies to keep their loads low. Copy c of a feeds rows 6c to 6c+5, and copy c of b feeds the
    // c-th third of the columns.
    function automatic logic [87:0] product_csa(input logic [2:0][23:0] a, input logic [2:0][17:0] b,
                                                input int width);
        logic [18:0][43:0] rows;
        logic [12:0][43:0] level_a;
        logic [8:0][43:0]  level_b;
        logic [5:0][43:0]  level_c;
        logic [3:0][43:0]  level_d;
        logic [2:0][43:0]  level_e;
        logic [23:0]       used;
        logic [23:0]       sign;
        logic [2:0][23:0]  columns;
        logic [23:0]       partial;
        logic [23:0]       negative;
        logic [43:0]       correction;
        used = 24'((25'd1 << width) - 25'd1);
        sign = 24'd1 << (width - 1);
        for (int c = 0; c < 3; c++) begin
            columns[c] = used & 24'((25'd1 << ((c + 1) * width + 2) / 3) - (25'd1 << (c * width + 2) / 3));
        end
        correction = '0;
        for (int r = 0; r < 18; r++) begin
            partial    = (({24{b[0][r]}} & columns[0]) | ({24{b[1][r]}} & columns[1])
                          | ({24{b[2][r]}} & columns[2])) & a[r / 6];
            negative   = (r == 17) ? (used & ~sign) : sign;
            rows[r]    = 44'(partial ^ negative) << r;
            correction = correction - (44'(negative) << r);
        end
        rows[18] = correction;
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

    // READ CONTROL COPIES
    logic              rd_valid;
    logic              rd_first;
    logic              rd_last;
    logic              rd_half;
    logic              rd_sub;
    logic              rd_zero;
    logic              rd_take_now;                    // delayed sample is in this word
    logic [HALVES-1:0] rd_held_select;                 // delayed sample is held from the last word
    logic [7:0]        rd_tap_select;                  // one-hot slot of the delayed sample
    logic [3:0]        rd_bank;                        // one-hot Q bank of the first read
    logic [2:0]        rd_pass;
    logic [1:0]        rd_second_bank;

    // One-hot half of the item, one copy per group of read-data bits: r low and high, w, and one
    // for each Q bank.
    localparam int SLOT_COPIES = 7;

    logic [SLOT_COPIES*HALVES-1:0] rd_slot_select;      // copy c in bits HALVES*c +: HALVES
    logic [HALVES-1:0] slot_select_next;
    logic              tap_prev_next;

    always_comb begin
        for (int h = 0; h < HALVES; h++) begin
            slot_select_next[h] = (HALVES == 1) || (bc_valid && bc_half == 1'(h));
        end
        tap_prev_next = slot_of(bc_half) < bc_tap_shift;
    end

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
        rd_sub         <= bc_sub;
        rd_zero        <= bc_zero;
        rd_take_now    <= !tap_prev_next;
        rd_tap_select  <= 8'b1 << 3'(slot_of(bc_half) - bc_tap_shift);
        rd_bank        <= 4'b1 << bc_bank;
        rd_pass        <= bc_pass;
        rd_second_bank <= bc_second_bank;
        for (int h = 0; h < HALVES; h++) begin
            rd_held_select[h] <= tap_prev_next && !bc_prev_zero && ((HALVES == 1) || bc_half == 1'(h));
        end
    end

    for (genvar c = 0; c < SLOT_COPIES; c++) begin : g_rd_slot_select
        (* keep *) always_ff @(posedge clk) rd_slot_select[HALVES*c +: HALVES] <= slot_select_next;
    end

    // E1 TAP MERGE AND BANK SELECT
    logic [15:0] tap_now;
    logic [15:0] tap_held [HALVES];                    // same slot of the previous word
    logic [15:0] tap_sample;
    logic [31:0] tx_slot;
    logic [17:0] work_slot;
    logic [17:0] q_slot;
    logic [17:0] q_bank_slot [4];
    int          slot_base;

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

        tap_sample = {16{rd_take_now}} & tap_now;
        tx_slot    = '0;
        work_slot  = '0;
        for (int b = 0; b < 4; b++) begin
            q_bank_slot[b] = '0;
        end
        for (int h = 0; h < HALVES; h++) begin
            slot_base  = 32 * slot_of(1'(h));
            tap_sample = tap_sample | ({16{rd_held_select[h]}} & tap_held[h]);
            tx_slot    = tx_slot | ({{16{rd_slot_select[HALVES + h]}}, {16{rd_slot_select[h]}}}
                                    & tx_rdata[slot_base +: 32]);
            work_slot  = work_slot | ({18{rd_slot_select[2*HALVES + h]}} & work_rdata[slot_base +: 18]);
            for (int b = 0; b < 4; b++) begin
                q_bank_slot[b] = q_bank_slot[b]
                               | ({18{rd_slot_select[HALVES*(3 + b) + h]}} & q_rdata[256*b + slot_base +: 18]);
            end
        end

        q_slot = '0;
        for (int b = 0; b < 4; b++) begin
            q_slot = q_slot | ({18{rd_bank[b]}} & q_bank_slot[b]);
        end
    end

    // E1 REGISTERS
    // The Q part of a residual update reads no memory and reuses the words of its I part.
    logic        e1_valid;
    logic        e1_first;
    logic        e1_last;
    logic        e1_half;
    logic        e1_sub;
    logic [2:0]  e1_pass;
    logic        e1_is_corr;                           // one-hot operand choice for E2
    logic        e1_is_tap_double;
    logic        e1_is_fused;
    logic        e1_is_resid_i;
    logic        e1_is_resid_q;
    logic [1:0]  e1_x_select;                          // one-hot {w, q}
    logic [1:0]  e1_scale_select;                      // one-hot {Q, I}, scalar bits 11:0
    logic [1:0]  e1_scale_select_copy;                 // scalar bits 23:12
    logic [1:0]  e1_second_bank;
    logic [15:0] e1_m;
    logic [15:0] e1_beta;
    logic [3:0]  e1_below_m;                           // e1_m < e1_beta, a copy for each nibble of e1_m
    logic [3:0]  e1_below_beta;                        // the same, a copy for each nibble of e1_beta
    logic [17:0] e1_w;
    logic [31:0] e1_r;
    logic [17:0] e1_q;

    logic e1_load_tap;
    logic e1_load_w;
    logic e1_load_r;
    logic e1_load_q;

    assign e1_load_tap = rd_valid && uses_tap(rd_pass);
    assign e1_load_w   = rd_valid && (is_fused(rd_pass) || rd_pass == PASS_SCALE);
    assign e1_load_r   = rd_valid && rd_pass == PASS_RESID && !rd_sub;
    assign e1_load_q   = rd_valid && (is_fused(rd_pass) || (rd_pass == PASS_RESID && !rd_sub));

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
        e1_sub         <= rd_sub;
        e1_pass        <= rd_pass;
        e1_second_bank <= rd_second_bank;
    end

    logic e1_select_clock;
    clock_gate u_gate_e1_select (.clk(clk), .enable(rd_valid), .scan_en(scan_en), .gclk(e1_select_clock));

    always_ff @(posedge e1_select_clock) begin
        e1_is_corr       <= rd_pass == PASS_CORR;
        e1_is_tap_double <= rd_pass == PASS_PROJ || rd_pass == PASS_NORM;
        e1_is_fused      <= is_fused(rd_pass);
        e1_is_resid_i    <= rd_pass == PASS_RESID && !rd_sub;
        e1_is_resid_q    <= rd_pass == PASS_RESID && rd_sub;
        e1_x_select      <= {rd_pass == PASS_SCALE, rd_pass != PASS_SCALE};
    end

    (* keep *) always_ff @(posedge e1_select_clock) e1_scale_select <= {rd_sub, !rd_sub};
    (* keep *) always_ff @(posedge e1_select_clock) e1_scale_select_copy <= {rd_sub, !rd_sub};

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

    // The order of the tap and the threshold is decided here, so that E2 subtracts the smaller from the larger and
    // needs no select after its subtract. The order is held in a copy for each nibble of each operand of that
    // subtract, since one copy for a whole operand drove 42 to 51 sinks in R11.
    logic below;

    assign below = less_than(tap_sample, bc_beta);

    logic e1_tap_clock;
    clock_gate u_gate_e1_m (.clk(clk), .enable(e1_load_tap), .scan_en(scan_en), .gclk(e1_tap_clock));

    always_ff @(posedge e1_tap_clock) begin
        e1_m <= tap_sample;
    end

    for (genvar c = 0; c < 4; c++) begin : g_e1_below_m
        (* keep *) always_ff @(posedge e1_tap_clock) e1_below_m[c] <= below;
    end

    logic e1_beta_clock;
    clock_gate u_gate_e1_beta (.clk(clk), .enable(e1_load_tap), .scan_en(scan_en), .gclk(e1_beta_clock));

    always_ff @(posedge e1_beta_clock) begin
        e1_beta <= bc_beta;
    end

    for (genvar c = 0; c < 4; c++) begin : g_e1_below_beta
        (* keep *) always_ff @(posedge e1_beta_clock) e1_below_beta[c] <= below;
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
    logic [15:0] term;
    logic [15:0] invert_m;
    logic [15:0] invert_beta;
    logic [17:0] a_next;
    logic [17:0] x_next;
    logic [23:0] scale_next;

    always_comb begin
        // |m - beta|: with every bit of both operands inverted, the subtract gives beta - m.
        for (int b = 0; b < 16; b++) begin
            invert_m[b]    = e1_below_m[b / 4];
            invert_beta[b] = e1_below_beta[b / 4];
        end
        term = (e1_m ^ invert_m) - (e1_beta ^ invert_beta);

        a_next = ({18{e1_is_corr}} & {2'b00, term})
               | ({18{e1_is_tap_double}} & {1'b0, term, 1'b0})
               | ({18{e1_is_fused}} & e1_w)
               | ({18{e1_is_resid_i}} & {{2{e1_r[15]}}, e1_r[15:0]})
               | ({18{e1_is_resid_q}} & {{2{e1_r[31]}}, e1_r[31:16]});

        x_next = ({18{e1_x_select[1]}} & e1_w) | ({18{e1_x_select[0]}} & e1_q);

        scale_next[11:0]  = ({12{e1_scale_select[1]}} & bc_scale_q[11:0])
                          | ({12{e1_scale_select[0]}} & bc_scale_i[11:0]);
        scale_next[23:12] = ({12{e1_scale_select_copy[1]}} & bc_scale_q[23:12])
                          | ({12{e1_scale_select_copy[0]}} & bc_scale_i[23:12]);
    end

    // E2 REGISTERS
    logic        e2_valid;
    logic        e2_first;
    logic        e2_last;
    logic        e2_half;
    logic        e2_sub;
    logic [2:0]  e2_pass;
    logic [1:0]  e2_second_bank;
    logic        e2_is_scale;
    logic        e2_is_resid;
    logic [17:0] e2_a;
    logic [2:0][17:0] e2_x;                            // one copy per third of the multiplier columns
    logic [2:0][23:0] e2_scale;                        // projection scalar, one copy per six rows

    logic e2_load_multiplier;

    assign e2_load_multiplier = e1_valid && uses_first_multiplier(e1_pass);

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
        e2_sub         <= e1_sub;
        e2_pass        <= e1_pass;
        e2_is_scale    <= e1_x_select[1];
        e2_is_resid    <= e1_is_resid_i || e1_is_resid_q;
        e2_second_bank <= e1_second_bank;
    end

    for (genvar g = 0; g < 2; g++) begin : g_e2_a
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e1_valid), .scan_en(scan_en), .gclk(gated));
        logic [8:0] e2_a_part;
        always_ff @(posedge gated) e2_a_part <= a_next[9*g +: 9];
        assign e2_a[9*g +: 9] = e2_a_part;
    end

    for (genvar c = 0; c < 3; c++) begin : g_e2_x
        for (genvar g = 0; g < 2; g++) begin : g_part
            logic gated;
            clock_gate u_gate (.clk(clk), .enable(e2_load_multiplier), .scan_en(scan_en), .gclk(gated));
            logic [8:0] e2_x_part;
            (* keep *) always_ff @(posedge gated) e2_x_part <= x_next[9*g +: 9];
            assign e2_x[c][9*g +: 9] = e2_x_part;
        end
    end

    for (genvar c = 0; c < 3; c++) begin : g_e2_scale
        for (genvar g = 0; g < 2; g++) begin : g_part
            logic gated;
            clock_gate u_gate (.clk(clk), .enable(e2_load_multiplier), .scan_en(scan_en), .gclk(gated));
            logic [11:0] e2_scale_part;
            (* keep *) always_ff @(posedge gated) e2_scale_part <= scale_next[12*g +: 12];
            assign e2_scale[c][12*g +: 12] = e2_scale_part;
        end
    end

    // E3 FIRST MULTIPLIER, CARRY-SAVE PRODUCT
    logic [87:0] pair_next;

    assign pair_next = product_csa(e2_scale, e2_x, 24);

    // E3 REGISTERS
    logic        e3_valid;
    logic        e3_first;
    logic        e3_last;
    logic        e3_half;
    logic        e3_sub;
    logic [2:0]  e3_pass;
    logic [2:0][2:0] e3_shift;                         // one-hot rounding position {19, 18, 16}, a copy
                                                       // each for addend bits 20:0, 27:21 and 43:28
    logic [HALVES-1:0] e3_tx_select;                   // second operand ri, one-hot by half
    logic [HALVES-1:0] e3_rq_select;                   // second operand rq
    logic [4*HALVES-1:0] e3_q_select;                  // second operand from Q bank b in bits HALVES*b+h
    logic [17:0] e3_a;
    logic [87:0] e3_product;                           // {carry, sum}

    logic [HALVES-1:0] tx_select_next;
    logic [HALVES-1:0] rq_select_next;
    logic [4*HALVES-1:0] q_select_next;
    logic [2:0]        shift_next;

    always_comb begin
        for (int h = 0; h < HALVES; h++) begin
            rq_select_next[h] = (HALVES == 1) || e2_half == 1'(h);
            tx_select_next[h] = complex_product(e2_pass) && rq_select_next[h];
            for (int b = 0; b < 4; b++) begin
                q_select_next[HALVES*b + h] = (e2_pass == PASS_PROJ || e2_pass == PASS_FUSED)
                                           && e2_second_bank == 2'(b) && rq_select_next[h];
            end
        end
        shift_next = {e2_is_resid, !e2_is_resid && !e2_is_scale, e2_is_scale};
    end

    logic e3_load_multiplier;

    assign e3_load_multiplier = e2_valid && uses_first_multiplier(e2_pass);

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
        e3_first <= e2_first;
        e3_last  <= e2_last;
        e3_half  <= e2_half;
        e3_sub   <= e2_sub;
        e3_pass  <= e2_pass;
    end

    logic e3_select_clock;
    clock_gate u_gate_e3_select (.clk(clk), .enable(e2_valid), .scan_en(scan_en), .gclk(e3_select_clock));

    always_ff @(posedge e3_select_clock) begin
        e3_tx_select <= tx_select_next;
        e3_rq_select <= rq_select_next;
        e3_q_select  <= q_select_next;
    end

    logic e3_shift_clock;
    clock_gate u_gate_e3_shift (.clk(clk), .enable(e2_valid), .scan_en(scan_en), .gclk(e3_shift_clock));

    for (genvar c = 0; c < 3; c++) begin : g_e3_shift
        (* keep *) always_ff @(posedge e3_shift_clock) e3_shift[c] <= shift_next;
    end

    for (genvar g = 0; g < 2; g++) begin : g_e3_a
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e2_valid), .scan_en(scan_en), .gclk(gated));
        logic [8:0] e3_a_part;
        always_ff @(posedge gated) e3_a_part <= e2_a[9*g +: 9];
        assign e3_a[9*g +: 9] = e3_a_part;
    end

    for (genvar g = 0; g < 8; g++) begin : g_e3_product
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e3_load_multiplier), .scan_en(scan_en), .gclk(gated));
        logic [10:0] e3_product_part;
        always_ff @(posedge gated) e3_product_part <= pair_next[11*g +: 11];
        assign e3_product[11*g +: 11] = e3_product_part;
    end

    // E4 FIRST MULTIPLIER, SUM WITH A AND ROUNDING CONSTANT
    // A is added above the shift, which gives the same result as adding it after the shift, and the
    // rounding bit and the +2 of the negated carry-save pair fill bits that A leaves free. E5 then
    // only shifts and saturates.
    logic [43:0] addend;
    logic [87:0] n_terms;
    logic [43:0] n_next;

    logic [43:0] addend_scale;
    logic [43:0] addend_column;
    logic [43:0] addend_residual;

    always_comb begin
        addend_scale    = (44'($signed(e3_a)) << 16) | (44'd1 << 15);
        addend_column   = (44'($signed(e3_a)) << 18) | (44'd1 << 17);
        addend_residual = (44'($signed(e3_a)) << 19) | (44'd1 << 18);

        addend[20:0]  = ({21{e3_shift[0][0]}} & addend_scale[20:0])
                      | ({21{e3_shift[0][1]}} & addend_column[20:0])
                      | ({21{e3_shift[0][2]}} & addend_residual[20:0])
                      | 21'd2;
        addend[27:21] = ({7{e3_shift[1][0]}} & addend_scale[27:21])
                      | ({7{e3_shift[1][1]}} & addend_column[27:21])
                      | ({7{e3_shift[1][2]}} & addend_residual[27:21]);
        addend[43:28] = ({16{e3_shift[2][0]}} & addend_scale[43:28])
                      | ({16{e3_shift[2][1]}} & addend_column[43:28])
                      | ({16{e3_shift[2][2]}} & addend_residual[43:28]);

        n_terms = compress(addend, ~e3_product[43:0], ~e3_product[87:44]);
        n_next  = n_terms[43:0] + n_terms[87:44];
    end

    // E4 SECOND OPERAND
    logic [31:0] tx_second_slot;
    logic [17:0] q_second_slot;
    logic [33:0] second_next;                          // {rq, ri or q}

    always_comb begin
        second_next = '0;
        for (int h = 0; h < HALVES; h++) begin
            tx_second_slot = tx_rdata[32*slot_of(1'(h)) +: 32];
            second_next[33:18] = second_next[33:18] | ({16{e3_rq_select[h]}} & tx_second_slot[31:16]);
            second_next[17:0]  = second_next[17:0]
                               | ({18{e3_tx_select[h]}} & {{2{tx_second_slot[15]}}, tx_second_slot[15:0]});
            for (int b = 0; b < 4; b++) begin
                q_second_slot     = q_rdata[256*b + 32*slot_of(1'(h)) +: 18];
                second_next[17:0] = second_next[17:0] | ({18{e3_q_select[HALVES*b + h]}} & q_second_slot);
            end
        end
    end

    // E4 REGISTERS
    logic        e4_valid;
    logic        e4_first;
    logic        e4_last;
    logic        e4_half;
    logic        e4_sub;
    logic [2:0]  e4_pass;
    logic [2:0]  e4_shift;                             // one-hot {19, 18, 16}, shifted bits 13:0
    logic [2:0]  e4_shift_copy;                        // shifted bits 43:14
    logic [2:0]  e4_v_select;                          // one-hot {A, column, residual}
    logic [1:0]  e4_other_select;                      // one-hot {v, second operand}
    logic [17:0] e4_a;
    logic [43:0] e4_n;
    logic [33:0] e4_second;

    logic e4_load_multiplier;
    logic e4_load_second;

    assign e4_load_multiplier = e3_valid && uses_first_multiplier(e3_pass);
    assign e4_load_second     = e3_valid && (e3_tx_select != '0 || e3_q_select != '0);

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
        e4_sub   <= e3_sub;
        e4_pass  <= e3_pass;
    end

    logic e4_select_clock;
    clock_gate u_gate_e4_select (.clk(clk), .enable(e3_valid), .scan_en(scan_en), .gclk(e4_select_clock));

    logic is_norm;
    logic uses_multiplier;

    always_comb begin
        is_norm         = e3_pass == PASS_NORM || e3_pass == PASS_FUSED_NORM;
        uses_multiplier = uses_first_multiplier(e3_pass);
    end

    always_ff @(posedge e4_select_clock) begin
        e4_v_select     <= {!uses_multiplier, uses_multiplier && !e3_shift[0][2], e3_shift[0][2]};
        e4_other_select <= {is_norm, !is_norm};
    end

    (* keep *) always_ff @(posedge e4_select_clock) e4_shift <= e3_shift[1];
    (* keep *) always_ff @(posedge e4_select_clock) e4_shift_copy <= e3_shift[2];

    for (genvar g = 0; g < 2; g++) begin : g_e4_a
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e3_valid), .scan_en(scan_en), .gclk(gated));
        logic [8:0] e4_a_part;
        always_ff @(posedge gated) e4_a_part <= e3_a[9*g +: 9];
        assign e4_a[9*g +: 9] = e4_a_part;
    end

    for (genvar g = 0; g < 4; g++) begin : g_e4_n
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e4_load_multiplier), .scan_en(scan_en), .gclk(gated));
        logic [10:0] e4_n_part;
        always_ff @(posedge gated) e4_n_part <= n_next[11*g +: 11];
        assign e4_n[11*g +: 11] = e4_n_part;
    end

    for (genvar g = 0; g < 2; g++) begin : g_e4_second
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e4_load_second), .scan_en(scan_en), .gclk(gated));
        logic [16:0] e4_second_part;
        always_ff @(posedge gated) e4_second_part <= second_next[17*g +: 17];
        assign e4_second[17*g +: 17] = e4_second_part;
    end

    // E5 ROUNDING AND SATURATION
    logic [43:0] shifted;
    logic [15:0] residual_next;
    logic [17:0] column_next;
    logic [17:0] v_next;
    logic [17:0] other_i_next;

    // Saturation is decided from the bits above the result, so no comparator sits in this stage.
    function automatic logic [17:0] ssat18(input logic [43:0] value);
        if (!value[43] && value[42:17] != '0) begin
            return 18'sd131071;
        end else if (value[43] && (value[42:17] != '1 || value[16:0] == '0)) begin
            return -18'sd131071;
        end
        return value[17:0];
    endfunction

    function automatic logic [15:0] sat16(input logic [43:0] value);
        if (!value[43] && value[42:15] != '0) begin
            return 16'sd32767;
        end else if (value[43] && value[42:15] != '1) begin
            return -16'sd32768;
        end
        return value[15:0];
    endfunction

    logic [43:0] shifted_scale;
    logic [43:0] shifted_column;
    logic [43:0] shifted_residual;

    always_comb begin
        shifted_scale    = 44'($signed(e4_n) >>> 16);
        shifted_column   = 44'($signed(e4_n) >>> 18);
        shifted_residual = 44'($signed(e4_n) >>> 19);

        shifted[13:0]  = ({14{e4_shift[0]}} & shifted_scale[13:0])
                       | ({14{e4_shift[1]}} & shifted_column[13:0])
                       | ({14{e4_shift[2]}} & shifted_residual[13:0]);
        shifted[43:14] = ({30{e4_shift_copy[0]}} & shifted_scale[43:14])
                       | ({30{e4_shift_copy[1]}} & shifted_column[43:14])
                       | ({30{e4_shift_copy[2]}} & shifted_residual[43:14]);

        residual_next = sat16(shifted);
        column_next   = ssat18(shifted);

        v_next = ({18{e4_v_select[0]}} & {{2{residual_next[15]}}, residual_next})
               | ({18{e4_v_select[1]}} & column_next)
               | ({18{e4_v_select[2]}} & e4_a);

        other_i_next = ({18{e4_other_select[1]}} & v_next) | ({18{e4_other_select[0]}} & e4_second[17:0]);
    end

    // E5 REGISTERS
    logic        e5_valid;
    logic        e5_first;
    logic        e5_last;
    logic        e5_half;
    logic        e5_sub;
    logic [2:0]  e5_pass;
    logic [2:0][17:0] e5_v;                            // one copy per six rows of the I product, and copy 0
                                                       // is the write-back word
    logic [2:0][17:0] e5_v_q;                          // one copy per third of the Q product columns
    logic [2:0][17:0] e5_other_i;                      // second operand of the I product, one copy per
                                                       // third of the columns
    logic [2:0][15:0] e5_other_q;                      // rq, one copy per six rows of the Q product
    logic [HALVES+1:0] e5_resid_write;                 // residual update, a copy for each write register
                                                       // half and two for the bypass

    logic e5_load_second;
    logic e5_load_copy;

    assign e5_load_second = e4_valid && (e4_pass == PASS_CORR || e4_pass == PASS_PROJ
                                         || e4_pass == PASS_FUSED || e4_pass == PASS_SCALE
                                         || e4_pass == PASS_NORM || e4_pass == PASS_FUSED_NORM);
    assign e5_load_copy   = e4_valid && complex_product(e4_pass);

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
        e5_sub   <= e4_sub;
        e5_pass  <= e4_pass;
    end

    for (genvar c = 0; c < 3; c++) begin : g_e5_v
        for (genvar g = 0; g < 2; g++) begin : g_part
            logic gated;
            clock_gate u_gate (.clk(clk), .enable(e4_valid), .scan_en(scan_en), .gclk(gated));
            logic [8:0] e5_v_part;
            (* keep *) always_ff @(posedge gated) e5_v_part <= v_next[9*g +: 9];
            assign e5_v[c][9*g +: 9] = e5_v_part;
        end
    end

    for (genvar c = 0; c < 3; c++) begin : g_e5_v_q
        for (genvar g = 0; g < 2; g++) begin : g_part
            logic gated;
            clock_gate u_gate (.clk(clk), .enable(e5_load_copy), .scan_en(scan_en), .gclk(gated));
            logic [8:0] e5_v_q_part;
            (* keep *) always_ff @(posedge gated) e5_v_q_part <= v_next[9*g +: 9];
            assign e5_v_q[c][9*g +: 9] = e5_v_q_part;
        end
    end

    for (genvar c = 0; c < 3; c++) begin : g_e5_other_i
        for (genvar g = 0; g < 2; g++) begin : g_part
            logic gated;
            clock_gate u_gate (.clk(clk), .enable(e5_load_second), .scan_en(scan_en), .gclk(gated));
            logic [8:0] e5_other_i_part;
            (* keep *) always_ff @(posedge gated) e5_other_i_part <= other_i_next[9*g +: 9];
            assign e5_other_i[c][9*g +: 9] = e5_other_i_part;
        end
    end

    for (genvar c = 0; c < 3; c++) begin : g_e5_other_q
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e5_load_copy), .scan_en(scan_en), .gclk(gated));
        logic [15:0] e5_other_q_part;
        (* keep *) always_ff @(posedge gated) e5_other_q_part <= e4_second[33:18];
        assign e5_other_q[c] = e5_other_q_part;
    end

    for (genvar c = 0; c < HALVES + 2; c++) begin : g_e5_resid_write
        (* keep *) always_ff @(posedge e5_tag_clock) e5_resid_write[c] <= e4_pass == PASS_RESID;
    end

    // E6 SECOND MULTIPLIER, CARRY-SAVE PRODUCT
    // The products fit 36 bits, so the carry-save words are cut to 36 bits. The Q product takes the
    // 16-bit rq as a, since only a may be narrower than its word.
    logic [87:0] full_i_next;
    logic [87:0] full_q_next;
    logic [71:0] pair2_i_next;
    logic [71:0] pair2_q_next;

    always_comb begin
        full_i_next  = product_csa({24'(e5_v[2]), 24'(e5_v[1]), 24'(e5_v[0])}, e5_other_i, 18);
        full_q_next  = product_csa({24'(e5_other_q[2]), 24'(e5_other_q[1]), 24'(e5_other_q[0])}, e5_v_q, 16);
        pair2_i_next = {full_i_next[79:44], full_i_next[35:0]};
        pair2_q_next = {full_q_next[79:44], full_q_next[35:0]};
    end

    // E6 REGISTERS
    logic        e6_valid;
    logic        e6_first;
    logic        e6_last;
    logic [2:0]  e6_pass;
    logic [71:0] e6_product_i;                         // {carry, sum}
    logic [71:0] e6_product_q;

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

    for (genvar g = 0; g < 6; g++) begin : g_e6_product_i
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e6_load_i), .scan_en(scan_en), .gclk(gated));
        logic [11:0] e6_product_i_part;
        always_ff @(posedge gated) e6_product_i_part <= pair2_i_next[12*g +: 12];
        assign e6_product_i[12*g +: 12] = e6_product_i_part;
    end

    for (genvar g = 0; g < 6; g++) begin : g_e6_product_q
        logic gated;
        clock_gate u_gate (.clk(clk), .enable(e6_load_q), .scan_en(scan_en), .gclk(gated));
        logic [11:0] e6_product_q_part;
        always_ff @(posedge gated) e6_product_q_part <= pair2_q_next[12*g +: 12];
        assign e6_product_q[12*g +: 12] = e6_product_q_part;
    end

    // WRITE REGISTER
    // The updated word waits here one cycle, so a half-rate pass writes on odd cycles. In a
    // residual update the I part waits here while the Q part, one cycle behind, is taken
    // straight from E5 for the last half of the word.
    logic        residual_write;
    logic        wr_load;

    assign residual_write = e5_pass == PASS_RESID;
    assign wr_load        = e5_valid && e5_pass != PASS_CORR;

    for (genvar h = 0; h < HALVES; h++) begin : g_wr
        logic        half_match;
        logic        gated_low;
        logic        gated_high;
        logic [15:0] wr_low;
        logic [15:0] wr_high;

        assign half_match = (HALVES == 1) || e5_half == 1'(h);

        clock_gate u_gate_low (
            .clk     (clk),
            .enable  (wr_load && half_match && !(residual_write && e5_sub)),
            .scan_en (scan_en),
            .gclk    (gated_low)
        );

        clock_gate u_gate_high (
            .clk     (clk),
            .enable  (wr_load && half_match && !(residual_write && !e5_sub)),
            .scan_en (scan_en),
            .gclk    (gated_high)
        );

        always_ff @(posedge gated_low) begin
            wr_low <= e5_v[0][15:0];
        end

        always_ff @(posedge gated_high) begin
            wr_high <= e5_resid_write[h] ? e5_v[0][15:0] : {14'b0, e5_v[0][17:16]};
        end

        if (h == HALVES - 1) begin : g_last
            assign wr_data[32*h +: 32] = {e5_resid_write[HALVES + 1] ? e5_v[0][15:8] : wr_high[15:8],
                                          e5_resid_write[HALVES] ? e5_v[0][7:0] : wr_high[7:0],
                                          wr_low};
        end else begin : g_other
            assign wr_data[32*h +: 32] = {wr_high, wr_low};
        end
    end

    // E7 SECOND MULTIPLIER, SUM
    logic [35:0] product_i_next;
    logic [35:0] product_q_next;

    always_comb begin
        product_i_next = e6_product_i[35:0] + e6_product_i[71:36];
        product_q_next = e6_product_q[35:0] + e6_product_q[71:36];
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

    always_ff @(posedge clk) begin
        if (e6_valid) begin
            e7_first <= e6_first;
            e7_last  <= e6_last;
        end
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
