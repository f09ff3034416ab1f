// Capture stream framing and packing of converted samples into memory words.
module capture (
    input  logic         clk,
    input  logic         rst,
    input  logic         hold,           // synchronized reset, for the port handshake

    // Capture stream
    input  logic [63:0]  cap_tdata,
    input  logic         cap_tvalid,
    output logic         cap_tready,
    input  logic         cap_tlast,
    input  logic         cap_tuser,

    // Control
    input  logic         start_pulse,
    input  logic         solving,
    output logic         capture_armed,
    output logic         capture_good,       // one cycle after the last word write
    output logic         capture_branch,     // valid at capture_good
    output logic         capture_bad_pulse,
    output logic         core_bad_capture,

    // To conversion
    output logic         cv_valid,
    output logic [63:0]  cv_beat,
    output logic         cv_first,
    output logic         cv_last,

    // From conversion
    input  logic         cv_out_valid,
    input  logic         cv_out_first,
    input  logic         cv_out_last,
    input  logic [15:0]  cv_out_m,
    input  logic [15:0]  cv_out_zi,
    input  logic [15:0]  cv_out_zq,

    // Word writes for u_mem_tx and u_mem_obs
    output logic         cap_wr_valid,
    output logic [5:0]   cap_wr_addr,
    output logic [255:0] cap_wr_tx,
    output logic [255:0] cap_wr_obs
);

    // FRAMING
    logic       accept;
    logic [8:0] count;          // beats of the current capture so far
    logic       dropping;
    logic       finishing;      // good capture taken, waiting for the solve
    logic       ready_q;

    // The registered ready is cleared only at the edge after rst rises, so the port is also held low by the
    // synchronized reset: no beat is taken at an edge at which the unit is in reset.
    assign cap_tready = ready_q && !hold;
    logic       beat_first;
    logic       beat_full;
    logic       good_beat;
    logic       bad_beat;
    logic       armed_next;
    logic       finishing_next;

    assign accept = cap_tvalid && cap_tready;
    assign beat_first = count == 9'd0;
    assign beat_full = count == 9'd511;
    assign good_beat = accept && !dropping && beat_full && cap_tlast;
    assign bad_beat = accept && !dropping && (beat_full != cap_tlast);

    always_comb begin
        armed_next = capture_armed;
        finishing_next = finishing;
        if (start_pulse) begin
            armed_next = 1'b1;
        end
        if (good_beat) begin
            finishing_next = 1'b1;
        end
        if (finishing && solving) begin
            armed_next = 1'b0;
            finishing_next = 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            capture_armed <= 1'b0;
            finishing <= 1'b0;
            dropping <= 1'b0;
            count <= '0;
            ready_q <= 1'b0;
        end else begin
            capture_armed <= armed_next;
            finishing <= finishing_next;
            ready_q <= armed_next && !finishing_next && !solving;

            if (accept) begin
                if (dropping) begin
                    dropping <= !cap_tlast;
                end else if (beat_full && !cap_tlast) begin
                    dropping <= 1'b1;
                end

                if (dropping || cap_tlast || beat_full) begin
                    count <= '0;
                end else begin
                    count <= count + 9'd1;
                end
            end
        end
    end

    // The branch is taken from beat 1, and no later beat is accepted before the solve ends.
    always_ff @(posedge clk) begin
        if (rst) begin
            capture_branch <= 1'b0;
        end else if (accept && !dropping && beat_first) begin
            capture_branch <= cap_tuser;
        end
    end

    // BAD CAPTURE STATUS
    always_ff @(posedge clk) begin
        if (rst) begin
            capture_bad_pulse <= 1'b0;
            core_bad_capture <= 1'b0;
        end else begin
            capture_bad_pulse <= bad_beat;
            if (bad_beat) begin
                core_bad_capture <= 1'b1;
            end else if (start_pulse) begin
                core_bad_capture <= 1'b0;
            end
        end
    end

    // BEAT TO CONVERSION
    always_ff @(posedge clk) begin
        if (rst) begin
            cv_valid <= 1'b0;
        end else begin
            cv_valid <= accept && !dropping;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            cv_beat <= cap_tdata;
            cv_first <= beat_first;
            cv_last <= beat_full && cap_tlast;
        end
    end

    // PACKING
    logic [2:0] slot;
    logic [5:0] word;
    logic [2:0] sample_slot;
    logic [5:0] sample_word;
    logic       last_word;

    // A first sample restarts the word, so a bad capture leaves no offset behind.
    assign sample_slot = cv_out_first ? 3'd0 : slot;
    assign sample_word = cv_out_first ? 6'd0 : word;

    always_ff @(posedge clk) begin
        if (rst) begin
            slot <= '0;
            word <= '0;
        end else if (cv_out_valid) begin
            slot <= sample_slot + 3'd1;
            if (sample_slot == 3'd7) begin
                word <= sample_word + 6'd1;
            end else begin
                word <= sample_word;
            end
        end
    end

    // The packed word is presented straight from the slot registers. A new slot 0 overwrites
    // them only at the edge that takes the write, so the write sees the complete word.
    always_ff @(posedge clk) begin
        for (int slot_index = 0; slot_index < 8; slot_index++) begin
            if (cv_out_valid && sample_slot == 3'(slot_index)) begin
                cap_wr_tx[32*slot_index +: 32] <= {cv_out_zq, cv_out_zi};
                cap_wr_obs[32*slot_index +: 32] <= {16'd0, cv_out_m};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            cap_wr_valid <= 1'b0;
            last_word <= 1'b0;
            capture_good <= 1'b0;
        end else begin
            cap_wr_valid <= cv_out_valid && sample_slot == 3'd7;
            last_word <= cv_out_valid && cv_out_last;
            capture_good <= cap_wr_valid && last_word;
        end
    end

    always_ff @(posedge clk) begin
        if (cv_out_valid && sample_slot == 3'd7) begin
            cap_wr_addr <= sample_word;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst && cv_out_valid && cv_out_last) begin
            assert (sample_slot == 3'd7 && sample_word == 6'd63) else $error("capture: last sample off the end of the capture");
        end
    end

endmodule
