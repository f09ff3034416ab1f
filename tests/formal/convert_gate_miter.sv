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

`ifndef GATE_HISTORY_ONLY
    // PORTS
    always_comb begin
        if (reset_seen) begin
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
    end
`endif

    // GATE HISTORY
    // opened[stage] is set when the gate was open on each of the last stage edges (scan_en is tied low,
    // so the enable is busy alone). Every register of a stage reads only the stage before it or a port,
    // so with the same logic in both copies a set bit means the gated copy loaded the same words. That
    // last step is not checked here. This part holds no data, so it is decided in seconds and catches a
    // wrong enable long before the data comparison does.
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
            assert (u_after.valid_pipe == u_before.valid_pipe);
            for (int stage = 1; stage <= 18; stage++) begin
                if (u_before.valid_pipe[stage]) begin
                    assert (opened[stage]);
                end
            end
        end
    end

`ifndef GATE_HISTORY_ONLY
    // STAGE LEMMAS
    // Each stage is compared under its own valid bit, so no single check spans the pipeline.
    always_comb begin
        if (reset_seen) begin
            for (int stage = 1; stage <= 18; stage++) begin
                if (u_before.valid_pipe[stage]) begin
                    assert (u_after.first_pipe[stage] == u_before.first_pipe[stage]);
                    assert (u_after.last_pipe[stage] == u_before.last_pipe[stage]);
                end
            end
            for (int stage = 1; stage <= 15; stage++) begin
                if (u_before.valid_pipe[stage]) begin
                    assert (u_after.tx_i_pipe[stage] == u_before.tx_i_pipe[stage]);
                    assert (u_after.tx_q_pipe[stage] == u_before.tx_q_pipe[stage]);
                end
            end
            for (int stage = 1; stage <= 11; stage++) begin
                if (u_before.valid_pipe[stage]) begin
                    assert (u_after.obs_i_pipe[stage] == u_before.obs_i_pipe[stage]);
                    assert (u_after.obs_q_pipe[stage] == u_before.obs_q_pipe[stage]);
                end
            end
            for (int stage = 4; stage <= 11; stage++) begin
                if (u_before.valid_pipe[stage]) begin
                    assert (u_after.p_pipe[stage] == u_before.p_pipe[stage]);
                end
            end
            for (int stage = 4; stage <= 14; stage++) begin
                if (u_before.valid_pipe[stage]) begin
                    assert (u_after.floor_pipe[stage] == u_before.floor_pipe[stage]);
                end
            end
            if (u_before.valid_pipe[1]) begin
                assert (u_after.c1_ii_sum == u_before.c1_ii_sum);
                assert (u_after.c1_ii_carry == u_before.c1_ii_carry);
                assert (u_after.c1_qq_sum == u_before.c1_qq_sum);
                assert (u_after.c1_qq_carry == u_before.c1_qq_carry);
            end
            if (u_before.valid_pipe[2]) begin
                assert (u_after.c2_p == u_before.c2_p);
            end
            if (u_before.valid_pipe[3]) begin
                assert (u_after.c3_p == u_before.c3_p);
                assert (u_after.c3_floor == u_before.c3_floor);
            end
            if (u_before.valid_pipe[11]) begin
                assert (u_after.c11_r1 == u_before.c11_r1);
                assert (u_after.c11_e == u_before.c11_e);
            end
            if (u_before.valid_pipe[12]) begin
                assert (u_after.c12_pl_sum == u_before.c12_pl_sum);
                assert (u_after.c12_pl_carry == u_before.c12_pl_carry);
                assert (u_after.c12_ph_sum == u_before.c12_ph_sum);
                assert (u_after.c12_ph_carry == u_before.c12_ph_carry);
                assert (u_after.c12_ui_sum == u_before.c12_ui_sum);
                assert (u_after.c12_ui_carry == u_before.c12_ui_carry);
                assert (u_after.c12_uq_sum == u_before.c12_uq_sum);
                assert (u_after.c12_uq_carry == u_before.c12_uq_carry);
                assert (u_after.c12_e == u_before.c12_e);
            end
            if (u_before.valid_pipe[13]) begin
                assert (u_after.c13_pl == u_before.c13_pl);
                assert (u_after.c13_ph == u_before.c13_ph);
                assert (u_after.c13_ui == u_before.c13_ui);
                assert (u_after.c13_uq == u_before.c13_uq);
                assert (u_after.c13_round_u == u_before.c13_round_u);
                assert (u_after.c13_e == u_before.c13_e);
            end
            if (u_before.valid_pipe[14]) begin
                assert (u_after.c14_m == u_before.c14_m);
                assert (u_after.c14_ui == u_before.c14_ui);
                assert (u_after.c14_uq == u_before.c14_uq);
                assert (u_after.c14_shift == u_before.c14_shift);
            end
            if (u_before.valid_pipe[15]) begin
                assert (u_after.c15_m == u_before.c15_m);
                assert (u_after.c15_ui == u_before.c15_ui);
                assert (u_after.c15_uq == u_before.c15_uq);
            end
            if (u_before.valid_pipe[16]) begin
                assert (u_after.c16_ii_sum == u_before.c16_ii_sum);
                assert (u_after.c16_ii_carry == u_before.c16_ii_carry);
                assert (u_after.c16_qq_sum == u_before.c16_qq_sum);
                assert (u_after.c16_qq_carry == u_before.c16_qq_carry);
                assert (u_after.c16_qi_sum == u_before.c16_qi_sum);
                assert (u_after.c16_qi_carry == u_before.c16_qi_carry);
                assert (u_after.c16_iq_sum == u_before.c16_iq_sum);
                assert (u_after.c16_iq_carry == u_before.c16_iq_carry);
                assert (u_after.c16_m == u_before.c16_m);
            end
            if (u_before.valid_pipe[17]) begin
                assert (u_after.c17_zi == u_before.c17_zi);
                assert (u_after.c17_zq == u_before.c17_zq);
                assert (u_after.c17_m == u_before.c17_m);
            end
        end
    end
`endif

endmodule
