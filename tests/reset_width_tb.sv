`timescale 1ps/1ps

module reset_width_tb;

  // CLOCKS
  localparam longint CLK_PS = 943;
  localparam longint PCLK_PS = 10_000;
  localparam longint CLK_FIRST_PS = 500;           // first rising edge of clk
  localparam longint PCLK_FIRST_PS = 3_217;        // first rising edge of pclk
  localparam longint PHASE_LIMIT_PS = 10;          // internal core reset rises at most this long after a pclk edge
  localparam longint TIMEOUT_PS = 200_000_000;

  // WIDTHS
  // The minimum core reset is one pclk period plus one clk period. At the worst phase, one pclk
  // period less and one clk period less must both leave the result in place.
  localparam longint MINIMUM_PS = PCLK_PS + CLK_PS;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] TERMS = 12'h008;
  localparam logic [11:0] TAP0 = 12'h010;
  localparam logic [11:0] THRESH0 = 12'h040;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] CORE_RESET = 32'h10;
  localparam logic [31:0] RESULT = 32'h0000_1f28;  // COUNT, BRANCH and EARLY_STOP
  localparam string CASE_FOLDER = "tests/cases/early_stop/";

  // PORTS
  wire coef_tready = 1'b1;
  `include "dut_ports.svh"

  // VERDICT
  // The pass line is printed from the final block, after the simulator's own $finish line.
  string verdict = "";

  function automatic void finish(input bit passed, input string text);
    if (passed) begin
      verdict = {"PASS reset_width: ", text};
      $finish;
    end else begin
      $display("FAIL reset_width: %s", text);
      $fatal(1);
    end
  endfunction

  final
    if (verdict != "")
      $display("%s", verdict);

  initial begin : watchdog
    #(TIMEOUT_PS);
    finish(1'b0, "timeout");
  end

  // CLOCKS
  initial begin : core_clock
    #(CLK_FIRST_PS);
    forever begin
      clk = 1'b1;
      #(CLK_PS / 2);
      clk = 1'b0;
      #(CLK_PS - CLK_PS / 2);
    end
  end

  initial begin : apb_clock
    #(PCLK_FIRST_PS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PS / 2);
      pclk = 1'b0;
      #(PCLK_PS / 2);
    end
  end

  // INTERNAL RESET MONITOR
  // The synchronized core reset is timed against pclk here, to catch an alignment that misses
  // the worst case.
  longint pclk_edge_ps = 0;
  longint reset_rise_ps = 0;
  longint reset_fall_ps = 0;
  longint reset_phase_ps = 0;

  always @(posedge pclk)
    pclk_edge_ps = $time;

  always @(posedge dut.rst) begin
    reset_rise_ps = $time;
    reset_phase_ps = $time - pclk_edge_ps;
  end

  always @(negedge dut.rst)
    reset_fall_ps = $time;

  // APB
  // Inputs change on the falling edge of pclk and outputs are read there, half a period from
  // either rising edge.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit slverr);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    while (!apb_ready)
      @(negedge pclk);
    @(negedge pclk);
    rdata = apb_rdata;
    slverr = apb_slverr;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b1, addr, data, rdata, slverr);
    if (slverr)
      finish(1'b0, $sformatf("write of 0x%08h to 0x%03h refused", data, addr));
  endtask

  task automatic read_status(output logic [31:0] status);
    bit slverr;
    apb_access(1'b0, STATUS, '0, status, slverr);
  endtask

  task automatic wait_status_clear(input logic [31:0] mask, input string label);
    logic [31:0] status;
    for (int attempt = 0; attempt < 100_000; attempt++) begin
      read_status(status);
      if ((status & mask) == 0)
        return;
    end
    finish(1'b0, {"STATUS never cleared ", label});
  endtask

  // SOLVE
  logic [31:0] case_config [23];
  logic [67:0] case_beats [512];
  logic [31:0] case_meta [4];
  logic [31:0] result;

  task automatic run_solve();
    int beat = 0;
    bit taken;

    $readmemh({CASE_FOLDER, "config.hex"}, case_config);
    $readmemh({CASE_FOLDER, "beats.hex"}, case_beats);
    $readmemh({CASE_FOLDER, "meta.hex"}, case_meta);
    if ($isunknown(case_config[22]) || $isunknown(case_beats[511]) || $isunknown(case_meta[3]))
      finish(1'b0, {"cannot read the case in ", CASE_FOLDER});
    result = {19'b0, case_meta[1][4:0], 2'b0, case_beats[0][65], 1'b0, case_meta[2][0], 3'b0};
    if (result[12:8] == 0 || !result[5] || !result[3])
      finish(1'b0, "the case leaves COUNT, BRANCH or EARLY_STOP at 0, so a clear cannot be seen");

    write_register(TERMS, case_config[0]);
    for (int tap = 0; tap < 6; tap++)
      write_register(TAP0 + 12'(4 * tap), case_config[1 + tap]);
    for (int threshold = 0; threshold < 16; threshold++)
      write_register(THRESH0 + 12'(4 * threshold), case_config[7 + threshold]);
    write_register(CTRL, START);

    // Capture beats
    @(negedge clk);
    {cap_tuser, cap_tlast, cap_tdata} = case_beats[0][65:0];
    cap_tvalid = 1'b1;
    while (beat < 512) begin
      taken = cap_tready;
      @(negedge clk);
      if (taken) begin
        beat++;
        if (beat < 512)
          {cap_tuser, cap_tlast, cap_tdata} = case_beats[beat][65:0];
      end
    end
    cap_tvalid = 1'b0;
    cap_tlast = 1'b0;

    wait_status_clear(BUSY, "BUSY after the solve");
  endtask

  // RESET AT THE WORST PHASE
  // rst_n falls 1 ps after a clk edge, so the most clk edges of the window are lost, and the
  // synchronized reset rises just after a pclk edge, so that edge misses it and only the next one
  // can see it, if the reset is still high by then.
  task automatic reset_trial(input longint width_ps, input bit cleared);
    longint pclk_edge;
    longint phase;
    longint fall;
    longint edges;
    logic [31:0] status_before;
    logic [31:0] status_after;
    string outcome;

    read_status(status_before);

    // Find the pclk edge
    pclk_edge = PCLK_FIRST_PS + ((longint'($time) + 4 * CLK_PS - PCLK_FIRST_PS) / PCLK_PS + 1) * PCLK_PS;
    forever begin
      phase = ((CLK_FIRST_PS - pclk_edge) % CLK_PS + CLK_PS) % CLK_PS;
      if (phase >= 1 && phase <= PHASE_LIMIT_PS)
        break;
      pclk_edge += PCLK_PS;
    end
    fall = pclk_edge + phase - 2 * CLK_PS + 1;
    edges = width_ps / CLK_PS;

    // Reset pulse
    #(fall - $time);
    rst_n = 1'b0;
    #(width_ps);
    rst_n = 1'b1;
    #(2 * CLK_PS + 4 * PCLK_PS);
    wait_status_clear(CORE_RESET, "CORE_RESET after the core reset");
    read_status(status_after);

    if (reset_rise_ps != pclk_edge + phase || reset_fall_ps - reset_rise_ps != edges * CLK_PS)
      finish(1'b0, $sformatf("internal core reset at %0d ps for %0d ps, expected at %0d ps for %0d ps",
                             reset_rise_ps, reset_fall_ps - reset_rise_ps, pclk_edge + phase, edges * CLK_PS));
    outcome = (status_after & RESULT) == 0 ? "cleared" : "kept";
    $display("rst_n low %0d ps: core reset %0d clk periods (%0d ps), rising %0d ps after a pclk edge, result 0x%03h then 0x%03h, %s",
             width_ps, edges, edges * CLK_PS, reset_phase_ps, status_before & RESULT, status_after & RESULT, outcome);
    if (cleared && (status_after & RESULT) != 0)
      finish(1'b0, $sformatf("rst_n low %0d ps left the result 0x%03h in place", width_ps, status_after & RESULT));
    if (!cleared && (status_after & RESULT) != (status_before & RESULT))
      finish(1'b0, $sformatf("rst_n low %0d ps changed the result, so the worst phase was not reached", width_ps));
  endtask

  // SEQUENCE
  initial begin : trials
    longint width_ps = MINIMUM_PS;
    logic [31:0] status;

    void'($value$plusargs("width_ps=%d", width_ps));

    #(3 * PCLK_PS);
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_status_clear(CORE_RESET, "CORE_RESET after power-up");

    run_solve();
    read_status(status);
    if ((status & RESULT) != result)
      finish(1'b0, $sformatf("STATUS 0x%08h after the solve, expected result 0x%03h", status, result));

    reset_trial(MINIMUM_PS - PCLK_PS, 1'b0);
    reset_trial(MINIMUM_PS - CLK_PS, 1'b0);
    reset_trial(width_ps, 1'b1);
    finish(1'b1, $sformatf("rst_n low %0d ps clears COUNT, EARLY_STOP and BRANCH at the worst phase", width_ps));
  end

endmodule
