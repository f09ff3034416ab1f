// APB completer with the control, status and configuration registers.
module apb_regs (
    input  logic         pclk,
    input  logic         prst,
    input  logic         hold,           // synchronized APB reset, for the port handshake

    // APB
    input  logic [11:0]  apb_addr,
    input  logic         apb_sel,
    input  logic         apb_enable,
    input  logic         apb_write,
    input  logic [31:0]  apb_wdata,
    output logic [31:0]  apb_rdata,
    output logic         apb_ready,
    output logic         apb_slverr,

    // Configuration
    output logic [4:0]   apb_terms,
    output logic [35:0]  apb_taps,      // tap t in bits 6t+5:6t
    output logic [255:0] apb_thresh,    // threshold b in bits 16b+15:16b

    // Control and status
    output logic         start_write,
    output logic         clear_write,
    input  logic         status_busy,
    input  logic         status_irq,
    input  logic         status_bad_capture,
    input  logic         status_early_stop,
    input  logic         status_core_reset,
    input  logic [4:0]   status_count
);

    // READY AFTER RESET
    // Ready stays low for two pclk cycles after the reset so that the status synchronizers
    // and acknowledges hold settled values before the first access completes. The delay register is cleared only at
    // the edge after the reset rises, so ready is also held low by the synchronized reset: no access completes at an
    // edge at which the APB side is in reset.
    logic [1:0] ready_delay;

    always_ff @(posedge pclk) begin
        if (prst) begin
            ready_delay <= '0;
        end else begin
            ready_delay <= {ready_delay[0], 1'b1};
        end
    end

    assign apb_ready = ready_delay[1] && !hold;

    // ADDRESS DECODE
    logic [9:0] word;
    logic       is_ctrl;
    logic       is_status;
    logic       is_terms;
    logic       is_tap;
    logic       is_thresh;
    logic [2:0] tap_index;
    logic [3:0] thresh_index;

    assign word = apb_addr[11:2];
    assign is_ctrl = word == 10'd0;
    assign is_status = word == 10'd1;
    assign is_terms = word == 10'd2;
    assign is_tap = word >= 10'd4 && word <= 10'd9;
    assign is_thresh = word >= 10'd16 && word <= 10'd31;
    assign tap_index = 3'(word - 10'd4);
    assign thresh_index = word[3:0];

    // REFUSAL
    logic config_write;
    logic refused;

    assign config_write = is_terms || is_tap || is_thresh;

    always_comb begin
        refused = 1'b0;
        if (!(is_ctrl || is_status || config_write)) begin
            refused = 1'b1;
        end
        if (apb_write) begin
            if (is_status) begin
                refused = 1'b1;
            end
            if (config_write && status_busy) begin
                refused = 1'b1;
            end
            if (is_terms && (apb_wdata == 32'd0 || apb_wdata > 32'd16)) begin
                refused = 1'b1;
            end
            if (is_ctrl && apb_wdata[0] && (status_busy || status_core_reset)) begin
                refused = 1'b1;
            end
        end
    end

    // READ DATA
    logic [31:0] read_value;

    always_comb begin
        read_value = '0;
        if (is_status) begin
            read_value[0] = status_busy;
            read_value[1] = status_irq;
            read_value[2] = status_bad_capture;
            read_value[3] = status_early_stop;
            read_value[4] = status_core_reset;
            read_value[12:8] = status_count;
        end
        if (is_terms) begin
            read_value[4:0] = apb_terms;
        end
        if (is_tap) begin
            read_value[5:0] = apb_taps[6*tap_index +: 6];
        end
        if (is_thresh) begin
            read_value[15:0] = apb_thresh[16*thresh_index +: 16];
        end
    end

    // ACCESS
    // Response and read data are decided in the setup phase and registered, because the
    // input and output budgets of the APB ports leave no time for a path through the block.
    // An access held by a low ready is decided again in every cycle until ready rises.
    logic deciding;
    logic access_done;
    logic write_done;

    assign deciding = apb_sel && (!apb_enable || !apb_ready);
    assign access_done = apb_sel && apb_enable && apb_ready;
    assign write_done = access_done && apb_write && !apb_slverr;

    always_ff @(posedge pclk) begin
        if (prst) begin
            apb_rdata <= '0;
            apb_slverr <= 1'b0;
        end else if (deciding) begin
            apb_slverr <= refused;
            apb_rdata <= (refused || apb_write) ? 32'd0 : read_value;
        end
    end

    // CONTROL
    assign start_write = write_done && is_ctrl && apb_wdata[0];
    assign clear_write = write_done && is_ctrl && apb_wdata[1];

    // CONFIGURATION REGISTERS
    always_ff @(posedge pclk) begin
        if (prst) begin
            apb_terms <= 5'd4;
            for (int tap = 0; tap < 6; tap++) begin
                apb_taps[6*tap +: 6] <= 6'(tap);
            end
            for (int threshold = 0; threshold < 16; threshold++) begin
                apb_thresh[16*threshold +: 16] <= 16'(1024 * threshold);
            end
        end else if (write_done) begin
            if (is_terms) begin
                apb_terms <= apb_wdata[4:0];
            end
            for (int tap = 0; tap < 6; tap++) begin
                if (is_tap && tap_index == 3'(tap)) begin
                    apb_taps[6*tap +: 6] <= apb_wdata[5:0];
                end
            end
            for (int threshold = 0; threshold < 16; threshold++) begin
                if (is_thresh && thresh_index == 4'(threshold)) begin
                    apb_thresh[16*threshold +: 16] <= apb_wdata[15:0];
                end
            end
        end
    end

endmodule
