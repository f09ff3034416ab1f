// Candidate selector: exact squared correlation, running maximum and mask.
module selector (
    input  logic        clk,
    input  logic        rst,

    input  logic        solve_start,       // clears the mask
    input  logic        corr_start,        // a correlation pass begins
    input  logic        candidate_valid,   // accumulators hold the next candidate
    input  logic [43:0] acc_i,
    input  logic [43:0] acc_q,

    output logic        winner_valid,
    output logic [6:0]  winner_index
);

    localparam int CANDIDATES = 96;

    // MAGNITUDES
    logic [43:0] magnitude_i;
    logic [43:0] magnitude_q;
    logic [6:0]  candidate_count;
    logic [6:0]  candidate_index;

    always_ff @(posedge clk) begin
        if (candidate_valid) begin
            magnitude_i     <= acc_i[43] ? 44'(-acc_i) : acc_i;
            magnitude_q     <= acc_q[43] ? 44'(-acc_q) : acc_q;
            candidate_index <= candidate_count;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || corr_start) begin
            candidate_count <= '0;
        end else if (candidate_valid) begin
            candidate_count <= candidate_count + 7'd1;
        end
    end

    // CHUNK PRODUCTS
    // Each square is formed from four 11-bit chunks of the magnitude, highest first.
    logic        multiplying;
    logic [1:0]  chunk;
    logic        product_valid;
    logic        product_first;
    logic        product_last;
    logic [54:0] product_i;
    logic [54:0] product_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            multiplying   <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            product_valid <= multiplying;
            if (candidate_valid) begin
                multiplying <= 1'b1;
            end else if (chunk == 2'd0) begin
                multiplying <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (candidate_valid) begin
            chunk <= 2'd3;
        end else if (multiplying) begin
            chunk <= chunk - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (multiplying) begin
            product_i     <= magnitude_i * magnitude_i[11*chunk +: 11];
            product_q     <= magnitude_q * magnitude_q[11*chunk +: 11];
            product_first <= chunk == 2'd3;
            product_last  <= chunk == 2'd0;
        end
    end

    // ENERGY
    logic        pair_valid;
    logic        pair_first;
    logic        pair_last;
    logic [55:0] pair;
    logic        energy_valid;
    logic [87:0] energy;

    always_ff @(posedge clk) begin
        if (rst) begin
            pair_valid   <= 1'b0;
            energy_valid <= 1'b0;
        end else begin
            pair_valid   <= product_valid;
            energy_valid <= pair_valid && pair_last;
        end
    end

    always_ff @(posedge clk) begin
        if (product_valid) begin
            pair       <= 56'(product_i) + 56'(product_q);
            pair_first <= product_first;
            pair_last  <= product_last;
        end
    end

    always_ff @(posedge clk) begin
        if (pair_valid) begin
            energy <= pair_first ? 88'(pair) : (energy << 11) + 88'(pair);
        end
    end

    // RUNNING MAXIMUM
    // Only a strictly larger energy replaces the best, so the lowest index wins a tie.
    logic [CANDIDATES-1:0] mask;
    logic                  best_valid;
    logic [87:0]           best_energy;
    logic [6:0]            best_index;
    logic                  finishing;
    logic                  replace;

    assign replace = energy_valid && !mask[candidate_index]
                  && (!best_valid || energy > best_energy);

    always_ff @(posedge clk) begin
        if (rst || corr_start) begin
            best_valid <= 1'b0;
        end else if (replace) begin
            best_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (replace) begin
            best_energy <= energy;
            best_index  <= candidate_index;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            finishing    <= 1'b0;
            winner_valid <= 1'b0;
        end else begin
            finishing    <= energy_valid && candidate_index == 7'(CANDIDATES - 1);
            winner_valid <= finishing;
        end
    end

    assign winner_index = best_index;

    always_ff @(posedge clk) begin
        if (rst || solve_start) begin
            mask <= '0;
        end else if (finishing) begin
            mask[best_index] <= 1'b1;
        end
    end

endmodule
