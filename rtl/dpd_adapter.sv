// Top of the OMP predistortion adapter.
module dpd_adapter #(
    parameter int LANES = 4                      // 4 or 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         pclk,
    input  logic         presetn,

    // CAPTURE STREAM
    input  logic [63:0]  cap_tdata,
    input  logic         cap_tvalid,
    output logic         cap_tready,
    input  logic         cap_tlast,
    input  logic         cap_tuser,

    // COEFFICIENT STREAM
    output logic [63:0]  coef_tdata,
    output logic         coef_tvalid,
    input  logic         coef_tready,
    output logic         coef_tlast,
    output logic         coef_tuser,

    // COMPLETION
    output logic         done,
    output logic         irq,

    // APB
    input  logic [11:0]  apb_addr,
    input  logic         apb_sel,
    input  logic         apb_enable,
    input  logic         apb_write,
    input  logic [31:0]  apb_wdata,
    output logic [31:0]  apb_rdata,
    output logic         apb_ready,
    output logic         apb_slverr,

    // SCAN
    input  logic [7:0]   scan_in,
    input  logic         scan_en,
    input  logic         test_mode,
    output logic [7:0]   scan_out
);

    localparam int HALVES = 8 / LANES;

    // Chains are stitched after synthesis.
    assign scan_out = '0;

    // RESETS
    logic rst;
    logic prst;
    logic core_hold;
    logic apb_hold;

    reset_sync u_rst_core (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst       (rst),
        .hold      (core_hold)
    );

    reset_sync u_rst_apb (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst       (prst),
        .hold      (apb_hold)
    );

    // APB REGISTERS AND CROSSINGS
    logic [4:0]   apb_terms;
    logic [35:0]  apb_taps;
    logic [255:0] apb_thresh;
    logic         start_write;
    logic         clear_write;
    logic         status_busy;
    logic         status_irq;
    logic         status_bad_capture;
    logic         status_early_stop;
    logic         status_core_reset;
    logic [4:0]   status_count;

    logic         start_pulse;
    logic         irq_clear_pulse;
    logic [4:0]   cfg_terms;
    logic [35:0]  cfg_taps;
    logic [255:0] cfg_thresh;
    logic         core_busy;
    logic         core_irq;
    logic         core_bad_capture;
    logic         core_early_stop;
    logic [4:0]   core_count;

    apb_regs u_apb (
        .pclk               (pclk),
        .prst               (prst),
        .hold               (apb_hold),
        .apb_addr           (apb_addr),
        .apb_sel            (apb_sel),
        .apb_enable         (apb_enable),
        .apb_write          (apb_write),
        .apb_wdata          (apb_wdata),
        .apb_rdata          (apb_rdata),
        .apb_ready          (apb_ready),
        .apb_slverr         (apb_slverr),
        .apb_terms          (apb_terms),
        .apb_taps           (apb_taps),
        .apb_thresh         (apb_thresh),
        .start_write        (start_write),
        .clear_write        (clear_write),
        .status_busy        (status_busy),
        .status_irq         (status_irq),
        .status_bad_capture (status_bad_capture),
        .status_early_stop  (status_early_stop),
        .status_core_reset  (status_core_reset),
        .status_count       (status_count)
    );

    cfg_sync u_cfg (
        .pclk               (pclk),
        .prst               (prst),
        .start_write        (start_write),
        .clear_write        (clear_write),
        .apb_terms          (apb_terms),
        .apb_taps           (apb_taps),
        .apb_thresh         (apb_thresh),
        .status_busy        (status_busy),
        .status_irq         (status_irq),
        .status_bad_capture (status_bad_capture),
        .status_early_stop  (status_early_stop),
        .status_core_reset  (status_core_reset),
        .status_count       (status_count),
        .clk                (clk),
        .rst                (rst),
        .start_pulse        (start_pulse),
        .irq_clear_pulse    (irq_clear_pulse),
        .cfg_terms          (cfg_terms),
        .cfg_taps           (cfg_taps),
        .cfg_thresh         (cfg_thresh),
        .core_busy          (core_busy),
        .core_irq           (core_irq),
        .core_bad_capture   (core_bad_capture),
        .core_early_stop    (core_early_stop),
        .core_count         (core_count)
    );

    // CAPTURE AND CONVERSION
    logic         capture_armed;
    logic         capture_good;
    logic         capture_branch;
    logic         capture_bad_pulse;
    logic         solving;
    logic         cv_valid;
    logic [63:0]  cv_beat;
    logic         cv_first;
    logic         cv_last;
    logic         cv_out_valid;
    logic         cv_out_first;
    logic         cv_out_last;
    logic [15:0]  cv_out_m;
    logic [15:0]  cv_out_zi;
    logic [15:0]  cv_out_zq;
    logic         cap_wr_valid;
    logic [5:0]   cap_wr_addr;
    logic [255:0] cap_wr_tx;
    logic [255:0] cap_wr_obs;

    capture u_capture (
        .clk               (clk),
        .rst               (rst),
        .hold              (core_hold),
        .cap_tdata         (cap_tdata),
        .cap_tvalid        (cap_tvalid),
        .cap_tready        (cap_tready),
        .cap_tlast         (cap_tlast),
        .cap_tuser         (cap_tuser),
        .start_pulse       (start_pulse),
        .solving           (solving),
        .capture_armed     (capture_armed),
        .capture_good      (capture_good),
        .capture_branch    (capture_branch),
        .capture_bad_pulse (capture_bad_pulse),
        .core_bad_capture  (core_bad_capture),
        .cv_valid          (cv_valid),
        .cv_beat           (cv_beat),
        .cv_first          (cv_first),
        .cv_last           (cv_last),
        .cv_out_valid      (cv_out_valid),
        .cv_out_first      (cv_out_first),
        .cv_out_last       (cv_out_last),
        .cv_out_m          (cv_out_m),
        .cv_out_zi         (cv_out_zi),
        .cv_out_zq         (cv_out_zq),
        .cap_wr_valid      (cap_wr_valid),
        .cap_wr_addr       (cap_wr_addr),
        .cap_wr_tx         (cap_wr_tx),
        .cap_wr_obs        (cap_wr_obs)
    );

    logic        cv_isq_valid;
    logic [43:0] cv_isq_x;
    logic        seq_isq_valid;
    logic [43:0] seq_isq_x;
    logic        isq_valid;
    logic [43:0] isq_x;
    logic        isq_out_valid;
    logic [17:0] isq_r1;
    logic [4:0]  isq_e;

    convert u_convert (
        .clk           (clk),
        .rst           (rst),
        .in_valid      (cv_valid),
        .in_beat       (cv_beat),
        .in_first      (cv_first),
        .in_last       (cv_last),
        .isq_valid     (cv_isq_valid),
        .isq_x         (cv_isq_x),
        .isq_out_valid (isq_out_valid),
        .isq_r1        (isq_r1),
        .isq_e         (isq_e),
        .out_valid     (cv_out_valid),
        .out_first     (cv_out_first),
        .out_last      (cv_out_last),
        .out_m         (cv_out_m),
        .out_zi        (cv_out_zi),
        .out_zq        (cv_out_zq)
    );

    // Conversion and the solve never use the inverse square root together. The sequencer holds
    // its operand at zero between requests, so the two operands merge without a select.
    assign isq_valid = cv_isq_valid || seq_isq_valid;
    assign isq_x     = seq_isq_x | (cv_isq_valid ? cv_isq_x : '0);

    invsqrt u_invsqrt (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (isq_valid),
        .in_x      (isq_x),
        .out_valid (isq_out_valid),
        .out_r1    (isq_r1),
        .out_e     (isq_e)
    );

    // MEMORIES
    logic         tx_ce;
    logic         tx_we;
    logic [5:0]   tx_addr;
    logic [255:0] tx_wdata;
    logic [255:0] tx_rdata;
    logic         obs_ce;
    logic         obs_we;
    logic [5:0]   obs_addr;
    logic [255:0] obs_rdata;
    logic         work_ce;
    logic         work_we;
    logic [5:0]   work_addr;
    logic [255:0] work_rdata;
    logic [3:0]   q_ce;
    logic [3:0]   q_we;
    logic [31:0]  q_addr;
    logic [1023:0] q_rdata;
    logic         r_ce;
    logic         r_we;
    logic [7:0]   r_addr;
    logic [63:0]  r_wdata;
    logic [63:0]  r_rdata;
    logic [255:0] lane_word;                        // write-back word from the lanes

    assign tx_wdata = cap_wr_valid ? cap_wr_tx : lane_word;

    sram_64x256 u_mem_tx (
        .clk   (clk),
        .ce    (tx_ce),
        .we    (tx_we),
        .addr  (tx_addr),
        .wdata (tx_wdata),
        .rdata (tx_rdata)
    );

    sram_64x256 u_mem_obs (
        .clk   (clk),
        .ce    (obs_ce),
        .we    (obs_we),
        .addr  (obs_addr),
        .wdata (cap_wr_obs),
        .rdata (obs_rdata)
    );

    sram_64x256 u_mem_work (
        .clk   (clk),
        .ce    (work_ce),
        .we    (work_we),
        .addr  (work_addr),
        .wdata (lane_word),
        .rdata (work_rdata)
    );

    sram_256x256 u_mem_q0 (
        .clk   (clk),
        .ce    (q_ce[0]),
        .we    (q_we[0]),
        .addr  (q_addr[7:0]),
        .wdata (lane_word),
        .rdata (q_rdata[255:0])
    );

    sram_256x256 u_mem_q1 (
        .clk   (clk),
        .ce    (q_ce[1]),
        .we    (q_we[1]),
        .addr  (q_addr[15:8]),
        .wdata (lane_word),
        .rdata (q_rdata[511:256])
    );

    sram_256x256 u_mem_q2 (
        .clk   (clk),
        .ce    (q_ce[2]),
        .we    (q_we[2]),
        .addr  (q_addr[23:16]),
        .wdata (lane_word),
        .rdata (q_rdata[767:512])
    );

    sram_256x256 u_mem_q3 (
        .clk   (clk),
        .ce    (q_ce[3]),
        .we    (q_we[3]),
        .addr  (q_addr[31:24]),
        .wdata (lane_word),
        .rdata (q_rdata[1023:768])
    );

    sram_256x64 u_mem_r (
        .clk   (clk),
        .ce    (r_ce),
        .we    (r_we),
        .addr  (r_addr),
        .wdata (r_wdata),
        .rdata (r_rdata)
    );

    // SEQUENCER
    logic        bc_valid;
    logic        bc_first;
    logic        bc_last;
    logic [LANES-1:0]   bc_half;                   // one copy per lane
    logic        bc_sub;
    logic        bc_zero;
    logic        bc_prev_zero;
    logic [3*LANES-1:0] bc_tap_shift;              // one copy per lane
    logic [2:0]  bc_pass;
    logic [1:0]  bc_bank;
    logic [1:0]  bc_second_bank;
    logic [15:0] bc_beta;
    logic [23:0] bc_scale_i;
    logic [23:0] bc_scale_q;
    logic        e9_first;
    logic        e9_last;
    logic [43:0] e9_acc_i;
    logic [43:0] e9_acc_q;
    logic        select_clear;
    logic        select_start;
    logic        candidate_valid;
    logic        winner_valid;
    logic [6:0]  winner_index;
    logic        backsub_start;
    logic [4:0]  backsub_count;
    logic        backsub_r_ce;
    logic        backsub_r_we;
    logic [7:0]  backsub_r_addr;
    logic [63:0] backsub_r_wdata;
    logic        branch;
    logic        last_accepted;

    sequencer #(
        .LANES (LANES)
    ) u_seq (
        .clk                (clk),
        .rst                (rst),
        .cfg_terms          (cfg_terms),
        .cfg_taps           (cfg_taps),
        .cfg_thresh         (cfg_thresh),
        .start_pulse        (start_pulse),
        .capture_good       (capture_good),
        .capture_branch     (capture_branch),
        .cap_wr_valid       (cap_wr_valid),
        .cap_wr_addr        (cap_wr_addr),
        .solving            (solving),
        .branch             (branch),
        .irq_clear_pulse    (irq_clear_pulse),
        .coef_last_accepted (last_accepted),
        .done               (done),
        .core_irq           (core_irq),
        .core_early_stop    (core_early_stop),
        .core_count         (core_count),
        .tx_ce              (tx_ce),
        .tx_we              (tx_we),
        .tx_addr            (tx_addr),
        .obs_ce             (obs_ce),
        .obs_we             (obs_we),
        .obs_addr           (obs_addr),
        .work_ce            (work_ce),
        .work_we            (work_we),
        .work_addr          (work_addr),
        .q_ce               (q_ce),
        .q_we               (q_we),
        .q_addr             (q_addr),
        .r_ce               (r_ce),
        .r_we               (r_we),
        .r_addr             (r_addr),
        .r_wdata            (r_wdata),
        .r_rdata            (r_rdata),
        .bc_valid           (bc_valid),
        .bc_first           (bc_first),
        .bc_last            (bc_last),
        .bc_half            (bc_half),
        .bc_sub             (bc_sub),
        .bc_zero            (bc_zero),
        .bc_prev_zero       (bc_prev_zero),
        .bc_tap_shift       (bc_tap_shift),
        .bc_pass            (bc_pass),
        .bc_bank            (bc_bank),
        .bc_second_bank     (bc_second_bank),
        .bc_beta            (bc_beta),
        .bc_scale_i         (bc_scale_i),
        .bc_scale_q         (bc_scale_q),
        .e9_first           (e9_first),
        .e9_last            (e9_last),
        .e9_acc_i           (e9_acc_i),
        .e9_acc_q           (e9_acc_q),
        .select_clear       (select_clear),
        .select_start       (select_start),
        .candidate_valid    (candidate_valid),
        .winner_valid       (winner_valid),
        .winner_index       (winner_index),
        .isq_valid          (seq_isq_valid),
        .isq_x              (seq_isq_x),
        .isq_out_valid      (isq_out_valid),
        .isq_r1             (isq_r1),
        .isq_e              (isq_e),
        .backsub_start      (backsub_start),
        .backsub_count      (backsub_count),
        .backsub_r_ce       (backsub_r_ce),
        .backsub_r_we       (backsub_r_we),
        .backsub_r_addr     (backsub_r_addr),
        .backsub_r_wdata    (backsub_r_wdata)
    );

    assign irq = core_irq;

    // Busy rises in the cycle after the start and stays up until the solve ends.
    always_ff @(posedge clk) begin
        if (rst) begin
            core_busy <= 1'b0;
        end else begin
            core_busy <= start_pulse || capture_armed || solving;
        end
    end

    // LANES
    logic [LANES-1:0]      lane_valid;
    logic [LANES-1:0]      lane_first;
    logic [LANES-1:0]      lane_last;
    logic [36*LANES-1:0]   lane_product_i;
    logic [36*LANES-1:0]   lane_product_q;
    logic [32*HALVES-1:0]  lane_wr [LANES];

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        lane #(
            .LANES (LANES),
            .LANE  (l)
        ) u_lane (
            .clk            (clk),
            .rst            (rst),
            .scan_en        (scan_en),
            .obs_rdata      (obs_rdata),
            .tx_rdata       (tx_rdata),
            .work_rdata     (work_rdata),
            .q_rdata        (q_rdata),
            .bc_valid       (bc_valid),
            .bc_first       (bc_first),
            .bc_last        (bc_last),
            .bc_half        (bc_half[l]),
            .bc_sub         (bc_sub),
            .bc_zero        (bc_zero),
            .bc_prev_zero   (bc_prev_zero),
            .bc_tap_shift   (bc_tap_shift[3*l +: 3]),
            .bc_pass        (bc_pass),
            .bc_bank        (bc_bank),
            .bc_second_bank (bc_second_bank),
            .bc_beta        (bc_beta),
            .bc_scale_i     (bc_scale_i),
            .bc_scale_q     (bc_scale_q),
            .e7_valid       (lane_valid[l]),
            .e7_first       (lane_first[l]),
            .e7_last        (lane_last[l]),
            .e7_product_i   (lane_product_i[36*l +: 36]),
            .e7_product_q   (lane_product_q[36*l +: 36]),
            .wr_data        (lane_wr[l])
        );
    end

    // Slot s of a word comes from lane s mod LANES, in half s div LANES.
    always_comb begin
        for (int s = 0; s < 8; s++) begin
            lane_word[32*s +: 32] = lane_wr[s % LANES][32*(s / LANES) +: 32];
        end
    end

    // ADDER TREE AND SELECTOR
    // Every lane carries the same tags, and the tree takes those of lane 0.
    adder_tree #(
        .LANES (LANES)
    ) u_tree (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .e7_valid     (lane_valid[0]),
        .e7_first     (lane_first[0]),
        .e7_last      (lane_last[0]),
        .e7_product_i (lane_product_i),
        .e7_product_q (lane_product_q),
        .e9_first     (e9_first),
        .e9_last      (e9_last),
        .e9_acc_i     (e9_acc_i),
        .e9_acc_q     (e9_acc_q)
    );

    selector u_select (
        .clk             (clk),
        .rst             (rst),
        .solve_start     (select_clear),
        .corr_start      (select_start),
        .candidate_valid (candidate_valid),
        .acc_i           (e9_acc_i),
        .acc_q           (e9_acc_q),
        .winner_valid    (winner_valid),
        .winner_index    (winner_index)
    );

    // BACK-SUBSTITUTION AND OUTPUT
    logic        coef_valid;
    logic        coef_ready;
    logic [42:0] coef_data;
    logic        coef_last;

    backsub u_backsub (
        .clk        (clk),
        .rst        (rst),
        .start      (backsub_start),
        .count      (backsub_count),
        .r_ce       (backsub_r_ce),
        .r_we       (backsub_r_we),
        .r_addr     (backsub_r_addr),
        .r_wdata    (backsub_r_wdata),
        .r_rdata    (r_rdata),
        .coef_valid (coef_valid),
        .coef_data  (coef_data),
        .coef_last  (coef_last),
        .coef_ready (coef_ready)
    );

    coef_out u_coef (
        .clk           (clk),
        .rst           (rst),
        .hold          (core_hold),
        .coef_valid    (coef_valid),
        .coef_ready    (coef_ready),
        .coef_data     (coef_data),
        .coef_last     (coef_last),
        .coef_branch   (branch),
        .last_accepted (last_accepted),
        .coef_tdata    (coef_tdata),
        .coef_tvalid   (coef_tvalid),
        .coef_tready   (coef_tready),
        .coef_tlast    (coef_tlast),
        .coef_tuser    (coef_tuser)
    );

endmodule
