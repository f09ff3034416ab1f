// Crossings between the APB clock and the core clock.
module cfg_sync (
    // APB side
    input  logic         pclk,
    input  logic         prst,
    input  logic         start_write,         // accepted CTRL.START
    input  logic         clear_write,         // accepted CTRL.IRQ_CLEAR
    input  logic [4:0]   apb_terms,
    input  logic [35:0]  apb_taps,
    input  logic [255:0] apb_thresh,
    output logic         status_busy,
    output logic         status_irq,
    output logic         status_bad_capture,
    output logic         status_early_stop,
    output logic         status_core_reset,
    output logic [4:0]   status_count,

    // Core side
    input  logic         clk,
    input  logic         rst,
    output logic         start_pulse,
    output logic         irq_clear_pulse,
    output logic [4:0]   cfg_terms,
    output logic [35:0]  cfg_taps,
    output logic [255:0] cfg_thresh,
    input  logic         core_busy,
    input  logic         core_irq,
    input  logic         core_bad_capture,
    input  logic         core_early_stop,
    input  logic [4:0]   core_count
);

    // REQUESTS, APB SIDE
    logic start_req;
    logic start_ack;
    logic clear_req;
    logic clear_ack;
    logic start_pending;

    assign start_pending = start_req || start_ack;

    // A request is raised only from idle and dropped once its acknowledge returns.
    always_ff @(posedge pclk) begin
        if (prst) begin
            start_req <= 1'b0;
            clear_req <= 1'b0;
        end else begin
            if (start_write && !start_pending) begin
                start_req <= 1'b1;
            end else if (start_ack) begin
                start_req <= 1'b0;
            end

            if (clear_write && !clear_req && !clear_ack) begin
                clear_req <= 1'b1;
            end else if (clear_ack) begin
                clear_req <= 1'b0;
            end
        end
    end

    // REQUESTS, CORE SIDE
    logic start_sync;
    logic start_seen;
    logic clear_sync;
    logic clear_seen;
    logic start_event;
    logic clear_event;

    sync_bit u_sync_start (
        .clk (clk),
        .d   (start_req),
        .q   (start_sync)
    );

    sync_bit u_sync_clear (
        .clk (clk),
        .d   (clear_req),
        .q   (clear_sync)
    );

    // The edge registers have no reset, so a request level that rises or falls during a core
    // reset is followed silently and never makes an event afterwards.
    always_ff @(posedge clk) begin
        start_seen <= start_sync;
        clear_seen <= clear_sync;
    end

    assign start_event = start_sync && !start_seen;
    assign clear_event = clear_sync && !clear_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            start_pulse <= 1'b0;
            irq_clear_pulse <= 1'b0;
        end else begin
            start_pulse <= start_event;
            irq_clear_pulse <= clear_event;
        end
    end

    // CONFIGURATION SNAPSHOT
    // The APB registers are static from the START write until the solve ends, and the load is
    // qualified by the synchronized start request.
    always_ff @(posedge clk) begin
        if (start_event) begin
            cfg_terms <= apb_terms;
            cfg_taps <= apb_taps;
            cfg_thresh <= apb_thresh;
        end
    end

    // ACKNOWLEDGES AND STATUS, APB SIDE
    logic busy_sync;
    logic irq_sync;
    logic bad_sync;
    logic core_reset_sync;

    sync_bit u_sync_start_ack (
        .clk (pclk),
        .d   (start_sync),
        .q   (start_ack)
    );

    sync_bit u_sync_clear_ack (
        .clk (pclk),
        .d   (clear_sync),
        .q   (clear_ack)
    );

    sync_bit u_sync_busy (
        .clk (pclk),
        .d   (core_busy),
        .q   (busy_sync)
    );

    sync_bit u_sync_irq (
        .clk (pclk),
        .d   (core_irq),
        .q   (irq_sync)
    );

    sync_bit u_sync_bad (
        .clk (pclk),
        .d   (core_bad_capture),
        .q   (bad_sync)
    );

    sync_bit u_sync_core_reset (
        .clk (pclk),
        .d   (rst),
        .q   (core_reset_sync)
    );

    // BUSY
    logic busy_written;
    logic busy_seen;
    logic busy_fall;

    // The core raises its busy a few clk cycles after it takes the start, well before the
    // acknowledge has gone round twice, so an idle handshake with busy low means the solve ended.
    // busy_written also follows busy_sync, so that BUSY reads set through the cycle in which the
    // result is copied, after an APB reset during a solve too.
    always_ff @(posedge pclk) begin
        if (prst) begin
            busy_written <= 1'b0;
            busy_seen <= 1'b0;
        end else begin
            if (start_write || busy_sync) begin
                busy_written <= 1'b1;
            end else if (!start_pending && !busy_sync) begin
                busy_written <= 1'b0;
            end
            busy_seen <= busy_sync;
        end
    end

    assign busy_fall = busy_seen && !busy_sync;
    assign status_busy = busy_written || busy_sync || start_pending;

    // RESULT COPY
    // COUNT and EARLY_STOP are static in the core while its busy is low.
    always_ff @(posedge pclk) begin
        if (prst || start_write || core_reset_sync) begin
            status_count <= '0;
            status_early_stop <= 1'b0;
        end else if (busy_fall) begin
            status_count <= core_count;
            status_early_stop <= core_early_stop;
        end
    end

    // A bad capture seen before an accepted START is hidden until the core has taken the start.
    assign status_bad_capture = bad_sync && !start_pending;
    assign status_irq = irq_sync;
    assign status_core_reset = core_reset_sync;

endmodule
