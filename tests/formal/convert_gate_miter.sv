// Miter of the conversion unit before and after its datapath clock gate.
module convert_gate_miter (
    input logic        clk,
    input logic        rst,
    input logic        in_valid,
    input logic [63:0] in_beat,
    input logic        in_first,
    input logic        in_last,
    input logic        isq_out_valid,
    input logic [17:0] isq_r1,
    input logic [4:0]  isq_e
);

    // UNGATED
    logic        before_isq_valid;
    logic [43:0] before_isq_x;
    logic        before_out_valid;
    logic        before_out_first;
    logic        before_out_last;
    logic [15:0] before_out_m;
    logic [15:0] before_out_zi;
    logic [15:0] before_out_zq;

    convert_before u_before (
        .clk           (clk),
        .rst           (rst),
        .in_valid      (in_valid),
        .in_beat       (in_beat),
        .in_first      (in_first),
        .in_last       (in_last),
        .isq_valid     (before_isq_valid),
        .isq_x         (before_isq_x),
        .isq_out_valid (isq_out_valid),
        .isq_r1        (isq_r1),
        .isq_e         (isq_e),
        .out_valid     (before_out_valid),
        .out_first     (before_out_first),
        .out_last      (before_out_last),
        .out_m         (before_out_m),
        .out_zi        (before_out_zi),
        .out_zq        (before_out_zq)
    );

    // GATED
    logic        after_isq_valid;
    logic [43:0] after_isq_x;
    logic        after_out_valid;
    logic        after_out_first;
    logic        after_out_last;
    logic [15:0] after_out_m;
    logic [15:0] after_out_zi;
    logic [15:0] after_out_zq;

    convert_after u_after (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .in_valid      (in_valid),
        .in_beat       (in_beat),
        .in_first      (in_first),
        .in_last       (in_last),
        .isq_valid     (after_isq_valid),
        .isq_x         (after_isq_x),
        .isq_out_valid (isq_out_valid),
        .isq_r1        (isq_r1),
        .isq_e         (isq_e),
        .out_valid     (after_out_valid),
        .out_first     (after_out_first),
        .out_last      (after_out_last),
        .out_m         (after_out_m),
        .out_zi        (after_out_zi),
        .out_zq        (after_out_zq)
    );

    // STAGE REGISTERS
    // stage_equal[s] compares every data register of stage s, and stage_valid[s] marks a beat in that
    // stage. Stage 0 is the input ports, which both copies share. The tasks give the claim by induction
    // on the cycle: no stage is valid after reset, each stage step carries the equality of a valid stage
    // one stage on in one cycle, and the ports follow from the stage equalities.
    logic [18:0] stage_valid;
    logic [18:0] stage_equal;
    logic        valid_equal;

    assign stage_valid = {u_before.valid_pipe, in_valid};
    assign valid_equal = u_after.valid_pipe == u_before.valid_pipe;

    always_comb begin
        stage_equal = '1;
        for (int stage = 1; stage <= 18; stage++) begin
            stage_equal[stage] &= u_after.first_pipe[stage] == u_before.first_pipe[stage];
            stage_equal[stage] &= u_after.last_pipe[stage] == u_before.last_pipe[stage];
        end
        for (int stage = 1; stage <= 15; stage++) begin
            stage_equal[stage] &= u_after.tx_i_pipe[stage] == u_before.tx_i_pipe[stage];
            stage_equal[stage] &= u_after.tx_q_pipe[stage] == u_before.tx_q_pipe[stage];
        end
        for (int stage = 1; stage <= 11; stage++) begin
            stage_equal[stage] &= u_after.obs_i_pipe[stage] == u_before.obs_i_pipe[stage];
            stage_equal[stage] &= u_after.obs_q_pipe[stage] == u_before.obs_q_pipe[stage];
        end
        for (int stage = 4; stage <= 11; stage++) begin
            stage_equal[stage] &= u_after.p_pipe[stage] == u_before.p_pipe[stage];
        end
        for (int stage = 4; stage <= 14; stage++) begin
            stage_equal[stage] &= u_after.floor_pipe[stage] == u_before.floor_pipe[stage];
        end
        stage_equal[1] &= u_after.c1_ii_sum == u_before.c1_ii_sum;
        stage_equal[1] &= u_after.c1_ii_carry == u_before.c1_ii_carry;
        stage_equal[1] &= u_after.c1_qq_sum == u_before.c1_qq_sum;
        stage_equal[1] &= u_after.c1_qq_carry == u_before.c1_qq_carry;
        stage_equal[2] &= u_after.c2_p == u_before.c2_p;
        stage_equal[3] &= u_after.c3_p == u_before.c3_p;
        stage_equal[3] &= u_after.c3_floor == u_before.c3_floor;
        stage_equal[11] &= u_after.c11_r1 == u_before.c11_r1;
        stage_equal[11] &= u_after.c11_e == u_before.c11_e;
        stage_equal[12] &= u_after.c12_pl_sum == u_before.c12_pl_sum;
        stage_equal[12] &= u_after.c12_pl_carry == u_before.c12_pl_carry;
        stage_equal[12] &= u_after.c12_ph_sum == u_before.c12_ph_sum;
        stage_equal[12] &= u_after.c12_ph_carry == u_before.c12_ph_carry;
        stage_equal[12] &= u_after.c12_ui_sum == u_before.c12_ui_sum;
        stage_equal[12] &= u_after.c12_ui_carry == u_before.c12_ui_carry;
        stage_equal[12] &= u_after.c12_uq_sum == u_before.c12_uq_sum;
        stage_equal[12] &= u_after.c12_uq_carry == u_before.c12_uq_carry;
        stage_equal[12] &= u_after.c12_e == u_before.c12_e;
        stage_equal[13] &= u_after.c13_pl == u_before.c13_pl;
        stage_equal[13] &= u_after.c13_ph == u_before.c13_ph;
        stage_equal[13] &= u_after.c13_ui == u_before.c13_ui;
        stage_equal[13] &= u_after.c13_uq == u_before.c13_uq;
        stage_equal[13] &= u_after.c13_round_u == u_before.c13_round_u;
        stage_equal[13] &= u_after.c13_e == u_before.c13_e;
        stage_equal[14] &= u_after.c14_m == u_before.c14_m;
        stage_equal[14] &= u_after.c14_ui == u_before.c14_ui;
        stage_equal[14] &= u_after.c14_uq == u_before.c14_uq;
        stage_equal[14] &= u_after.c14_shift == u_before.c14_shift;
        stage_equal[15] &= u_after.c15_m == u_before.c15_m;
        stage_equal[15] &= u_after.c15_ui == u_before.c15_ui;
        stage_equal[15] &= u_after.c15_uq == u_before.c15_uq;
        stage_equal[16] &= u_after.c16_ii_sum == u_before.c16_ii_sum;
        stage_equal[16] &= u_after.c16_ii_carry == u_before.c16_ii_carry;
        stage_equal[16] &= u_after.c16_qq_sum == u_before.c16_qq_sum;
        stage_equal[16] &= u_after.c16_qq_carry == u_before.c16_qq_carry;
        stage_equal[16] &= u_after.c16_qi_sum == u_before.c16_qi_sum;
        stage_equal[16] &= u_after.c16_qi_carry == u_before.c16_qi_carry;
        stage_equal[16] &= u_after.c16_iq_sum == u_before.c16_iq_sum;
        stage_equal[16] &= u_after.c16_iq_carry == u_before.c16_iq_carry;
        stage_equal[16] &= u_after.c16_m == u_before.c16_m;
        stage_equal[17] &= u_after.c17_zi == u_before.c17_zi;
        stage_equal[17] &= u_after.c17_zq == u_before.c17_zq;
        stage_equal[17] &= u_after.c17_m == u_before.c17_m;
        stage_equal[18] &= u_after.out_m == u_before.out_m;
        stage_equal[18] &= u_after.out_zi == u_before.out_zi;
        stage_equal[18] &= u_after.out_zq == u_before.out_zq;
    end

`ifdef GATE_HISTORY
    // RESET
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
    end

    always_comb begin
        if (!reset_seen) begin
            assume (rst);
        end
    end

    // GATE HISTORY
    // opened[stage] is set when the gate was open on each of the last stage edges (scan_en is tied low,
    // so the enable is busy alone). A wrong enable fails here with a trace from reset. The valid
    // equality proven here is a hypothesis of every stage step and of the ports.
    logic [18:1] opened;

    always_ff @(posedge clk) begin
        if (u_after.busy) begin
            opened <= {opened[17:1], 1'b1};
        end else begin
            opened <= '0;
        end
    end

    always_comb begin
        if (reset_seen) begin
            assert (valid_equal);
            for (int stage = 1; stage <= 18; stage++) begin
                if (stage_valid[stage]) begin
                    assert (opened[stage]);
                end
            end
        end
    end
`endif

`ifdef GATE_STEP
    // STAGE STEP
    // One edge from a free state in which the valids are equal (the history task) and a beat sits in
    // stage STEP_STAGE with that stage's registers equal (the step before). Every other register is free
    // in each copy, so a stage that reads anything but the stage before it or a port fails here.
    // The first state is constrained through start_valid and start_equal, assumed in every cycle. The
    // solver then substitutes one copy's registers into the other's logic, which it does not do for an
    // assumption under start, and a single pair of products was still open after five minutes that way.
    logic [4:0] step_stage;

`ifdef STEP_REACH
    // The stage is left free, so one cover task shows that every step's assertion can be reached.
    (* anyconst *) logic [4:0] any_stage;

    always_comb begin
        assume (any_stage < 18);
    end

    assign step_stage = any_stage;
`else
    assign step_stage = `STEP_STAGE;
`endif

    logic start = 1'b1;
    logic start_valid;
    logic start_equal;

    always_ff @(posedge clk) begin
        start <= 1'b0;
        start_valid <= stage_valid[step_stage] && valid_equal;
        start_equal <= stage_equal[step_stage];
    end

    always_comb begin
        assume (start_valid);
        assume (start_equal);
        if (!start && stage_valid[step_stage+1]) begin
            assert (stage_equal[step_stage+1]);
        end
    end

`ifdef STEP_REACH
    // REACH
    always_comb begin
        for (int stage = 1; stage <= 18; stage++) begin
            cover (!start && step_stage + 1 == stage && stage_valid[stage]);
        end
    end
`endif
`endif

`ifdef GATE_PORTS
    // PORTS
    // Any state that holds the stage equalities under their valids gives equal ports.
    always_comb begin
        assume (valid_equal);
        for (int stage = 1; stage <= 18; stage++) begin
            if (stage_valid[stage]) begin
                assume (stage_equal[stage]);
            end
        end
        assert (after_out_valid == before_out_valid);
        assert (after_isq_valid == before_isq_valid);
        if (before_out_valid) begin
            assert (after_out_first == before_out_first);
            assert (after_out_last == before_out_last);
            assert (after_out_m == before_out_m);
            assert (after_out_zi == before_out_zi);
            assert (after_out_zq == before_out_zq);
        end
        if (before_isq_valid) begin
            assert (after_isq_x == before_isq_x);
        end
    end
`endif

endmodule
