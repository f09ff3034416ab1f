// Counts each SRAM macro's clock pulses against its chip enable.
package macro_clock_check_pkg;

    localparam int MACROS = 8;  // SRAM wrappers in dpd_adapter

    int registered = 0;
    int reported = 0;
    int failed = 0;

endpackage

module macro_clock_check (
    input logic clk,
    input logic scan_en,
    input logic ce,
    input logic macro_clock
);

    import macro_clock_check_pkg::*;

    longint unsigned ce_cycles = 0;
    longint unsigned pulses = 0;
    longint unsigned pulses_ce_low = 0;
    string faults = "";

    initial registered++;

    // COUNTERS
    always @(posedge clk) begin
        if (scan_en === 1'b0 && ce === 1'b1) begin
            ce_cycles++;
        end
    end

    // The chip enable is read at the macro's own edge, as the macro model reads ce_in, so both see the same value.
    always @(posedge macro_clock) begin
        if (scan_en === 1'b0) begin
            pulses++;
            if (ce !== 1'b1) begin
                pulses_ce_low++;
            end
        end
    end

    // REPORT
    // Final blocks run in no set order, so whichever instance reports last prints the summary.
    function automatic string parent(input string path);
        int last = path.len() - 1;
        while (last > 0 && path[last] != ".") begin
            last--;
        end
        return path.substr(0, last - 1);
    endfunction

    final begin
        if (ce_cycles == 0) begin
            faults = {faults, " no-ce-cycle"};
        end
        if (pulses != ce_cycles) begin
            faults = {faults, " pulse-count"};
        end
        if (pulses_ce_low != 0) begin
            faults = {faults, " pulse-with-ce-low"};
        end

        if (reported == 0) begin
            $display("macro clock: %12s %12s %12s  %s", "ce cycles", "pulses", "ce low", "wrapper and result");
        end
        $display("macro clock: %12d %12d %12d  %s %s", ce_cycles, pulses, pulses_ce_low, parent($sformatf("%m")),
                 faults == "" ? "ok" : {"ERROR", faults});

        reported++;
        if (faults != "") begin
            failed++;
        end

        if (reported == registered) begin
            if (registered != MACROS) begin
                $display("macro clock: ERROR %0d wrappers checked, %0d expected", registered, MACROS);
            end
            if (failed == 0 && registered == MACROS) begin
                $display("MACRO CLOCK PASS (%0d wrappers)", registered);
            end else begin
                $display("MACRO CLOCK FAIL (%0d of %0d wrappers in error)", failed, registered);
            end
        end
    end

endmodule

// BINDINGS
bind sram_64x256 macro_clock_check u_macro_clock_check (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (ce),
    .macro_clock (u_macro.clk)
);

bind sram_256x256 macro_clock_check u_macro_clock_check (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (ce),
    .macro_clock (u_macro.clk)
);

bind sram_256x64 macro_clock_check u_macro_clock_check (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (ce),
    .macro_clock (u_macro.clk)
);
