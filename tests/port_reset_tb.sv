`timescale 1ps/1ps

module port_reset_tb;

  // CLOCKS
  localparam longint CLK_PS = 943;
  localparam longint PCLK_PS = 10_000;
  localparam longint CLK_FIRST_PS = 500;           // first rising edge of clk
  localparam longint PCLK_FIRST_PS = 3_217;        // first rising edge of pclk
  localparam longint TIMEOUT_PS = 2_000_000_000;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] TERMS = 12'h008;
  localparam logic [11:0] TAP0 = 12'h010;
  localparam logic [11:0] THRESH0 = 12'h040;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] IRQ_CLEAR = 32'h2;
  localparam logic [31:0] BUSY = 32'h1;
  localparam logic [31:0] CORE_RESET = 32'h10;
  localparam logic [31:0] RESULT = 32'h0000_1f2c;  // COUNT, BRANCH, EARLY_STOP and BAD_CAPTURE
  localparam logic [31:0] TERMS_RESET = 32'd4;
  localparam string CASE_FOLDER = "tests/cases/terms1/";

  // PORTS
  logic coef_tready = 1'b1;
  `include "dut_ports.svh"

  // VERDICT
  // The pass line is printed from the final block, after the simulator's own $finish line.
  string verdict = "";
  string rtl_label = "rtl";
  string scenario = "setup";
  string trial = "power-up";
  int misses [string];
  int printed = 0;

  final
    if (verdict != "")
      $display("%s", verdict);

  function automatic void miss(input string text);
    misses[scenario] = misses.exists(scenario) ? misses[scenario] + 1 : 1;
    printed++;
    if (printed <= 40)
      $display("MISS %s, %s: %s", scenario, trial, text);
  endfunction

  // The sequence cannot go on past an access that never completes or a state that never comes.
  function automatic void abort(input string text);
    $display("FAIL port_reset: %s, %s in %s, %s", rtl_label, text, scenario, trial);
    $fatal(1);
  endfunction

  initial begin : watchdog
    #(TIMEOUT_PS);
    abort("timeout");
  end

  // CLOCKS
  // Every port is sampled 1 ps before each rising edge of its clock, so a sample is the value that
  // the edge takes. Inputs never change in that last picosecond.
  initial begin : core_clock
    #(CLK_FIRST_PS - 1);
    forever begin
      core_edge();
      #1;
      clk = 1'b1;
      #(CLK_PS / 2);
      clk = 1'b0;
      #(CLK_PS - CLK_PS / 2 - 1);
    end
  end

  initial begin : apb_clock
    #(PCLK_FIRST_PS - 1);
    forever begin
      apb_edge();
      #1;
      pclk = 1'b1;
      #(PCLK_PS / 2);
      pclk = 1'b0;
      #(PCLK_PS / 2 - 1);
    end
  end

  // CORE EDGES
  // The synchronized reset is modelled as the specification gives it: two flops, so it is high at
  // the third rising edge that samples rst_n low and at every edge up to the second one that
  // samples it high again.
  logic [1:0] core_sync = 2'b00;
  bit core_rst_n_last = 1'b1;
  int core_reset_edge = 0;            // rising clk edges since rst_n last fell, from 1
  logic [3:0] core_snapshot [1:3];    // {cap_tvalid, cap_tready, coef_tvalid, coef_tready}
  int cap_beats_edge2 = 0;            // counts up to clk edge 2 of the last core reset
  int coef_beats_edge2 = 0;
  int done_pulses_edge2 = 0;
  bit cap_taken = 1'b0;
  bit cap_ready_sampled = 1'b0;
  bit coef_valid_sampled = 1'b0;
  int cap_beats = 0;
  int coef_beats = 0;
  int done_pulses = 0;
  logic [63:0] coef_expected [16];
  int coef_checked = -1;              // index of the next expected beat, or -1 when not checked

  function automatic void core_edge();
    bit in_reset;

    in_reset = !core_sync[1];
    core_sync = {core_sync[0], rst_n};
    if (!rst_n && core_rst_n_last)
      core_reset_edge = 1;
    else if (core_reset_edge != 0 && core_reset_edge < 1_000_000)
      core_reset_edge++;
    core_rst_n_last = rst_n;
    if (core_reset_edge >= 1 && core_reset_edge <= 3)
      core_snapshot[core_reset_edge] = {cap_tvalid, cap_tready, coef_tvalid, coef_tready};

    if (in_reset && cap_tready)
      miss($sformatf("cap_tready high at clk edge %0d of a core reset, cap_tvalid %0d", core_reset_edge, cap_tvalid));
    if (in_reset && coef_tvalid)
      miss($sformatf("coef_tvalid high at clk edge %0d of a core reset, coef_tready %0d", core_reset_edge, coef_tready));

    cap_ready_sampled = cap_tready;
    coef_valid_sampled = coef_tvalid;
    cap_taken = cap_tvalid && cap_tready;
    if (cap_taken)
      cap_beats++;
    if (coef_tvalid && coef_tready) begin
      if (coef_checked >= 0 && coef_tdata != coef_expected[coef_checked])
        miss($sformatf("coefficient beat %0d 0x%016h, expected 0x%016h", coef_checked, coef_tdata,
                       coef_expected[coef_checked]));
      if (coef_checked >= 0)
        coef_checked++;
      coef_beats++;
    end
    if (done)
      done_pulses++;
    if (core_reset_edge == 2) begin
      cap_beats_edge2 = cap_beats;
      coef_beats_edge2 = coef_beats;
      done_pulses_edge2 = done_pulses;
    end
  endfunction

  // APB EDGES
  // apb_ready must be low while the modelled APB reset is high and at the two pclk edges after.
  logic [1:0] apb_sync = 2'b00;
  bit presetn_last = 1'b1;
  int apb_reset_edge = 0;             // rising pclk edges since presetn last fell, from 1
  int apb_quiet = 0;                  // rising pclk edges since the synchronized reset fell
  logic [1:0] apb_snapshot [1:3];     // {apb_sel, apb_enable}
  bit apb_taken = 1'b0;
  int apb_taken_edge = 0;
  logic [31:0] apb_taken_rdata;
  bit apb_taken_slverr;

  function automatic void apb_edge();
    bit in_reset;
    string access;

    in_reset = !apb_sync[1];
    apb_sync = {apb_sync[0], presetn};
    if (!presetn && presetn_last)
      apb_reset_edge = 1;
    else if (apb_reset_edge != 0 && apb_reset_edge < 1_000_000)
      apb_reset_edge++;
    presetn_last = presetn;
    if (apb_reset_edge >= 1 && apb_reset_edge <= 3)
      apb_snapshot[apb_reset_edge] = {apb_sel, apb_enable};
    if (in_reset)
      apb_quiet = 0;
    else if (apb_quiet < 1_000_000)
      apb_quiet++;

    if ((in_reset || apb_quiet <= 2) && apb_ready) begin
      access = "no access";
      if (apb_sel && apb_enable && apb_write)
        access = "a write completed";
      else if (apb_sel && apb_enable)
        access = "a read completed";
      miss($sformatf("apb_ready high at pclk edge %0d of an APB reset, %s", apb_reset_edge, access));
    end

    apb_taken = apb_sel && apb_enable && apb_ready;
    if (apb_taken) begin
      apb_taken_edge = apb_reset_edge;
      apb_taken_rdata = apb_rdata;
      apb_taken_slverr = apb_slverr;
    end
  endfunction

  // APB
  // Inputs change on the falling edge of pclk. An access that follows another one at once has its
  // setup phase in the cycle after the other one completes.
  task automatic apb_setup(input bit write, input logic [11:0] addr, input logic [31:0] data);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = data;
  endtask

  task automatic apb_access_phase(output logic [31:0] rdata, output bit slverr, output bit completed);
    @(negedge pclk);
    apb_enable = 1'b1;
    completed = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    for (int cycle = 0; cycle < 50 && !completed; cycle++) begin
      @(posedge pclk);
      if (apb_taken) begin
        completed = 1'b1;
        rdata = apb_taken_rdata;
        slverr = apb_taken_slverr;
      end
    end
  endtask

  task automatic apb_idle();
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit slverr);
    bit completed;
    apb_setup(write, addr, data);
    apb_access_phase(rdata, slverr, completed);
    apb_idle();
    if (!completed)
      abort($sformatf("access to 0x%03h never completed", addr));
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b1, addr, data, rdata, slverr);
    if (slverr)
      abort($sformatf("write of 0x%08h to 0x%03h refused", data, addr));
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] value);
    bit slverr;
    apb_access(1'b0, addr, '0, value, slverr);
    if (slverr)
      abort($sformatf("read of 0x%03h refused", addr));
  endtask

  task automatic wait_status_clear(input logic [31:0] mask, input string label);
    logic [31:0] status;
    for (int attempt = 0; attempt < 20_000; attempt++) begin
      read_register(STATUS, status);
      if ((status & mask) == 0)
        return;
    end
    abort({"STATUS never cleared ", label});
  endtask

  // CASE
  logic [31:0] case_config [23];
  logic [67:0] case_beats [512];
  logic [67:0] case_expect [16];
  logic [31:0] case_meta [4];
  logic [31:0] reference;             // result fields of a solve without any reset

  task automatic read_case();
    $readmemh({CASE_FOLDER, "config.hex"}, case_config);
    $readmemh({CASE_FOLDER, "beats.hex"}, case_beats);
    $readmemh({CASE_FOLDER, "meta.hex"}, case_meta);
    if ($isunknown(case_config[22]) || $isunknown(case_beats[511]) || $isunknown(case_meta[3]))
      abort({"cannot read the case in ", CASE_FOLDER});
    $readmemh({CASE_FOLDER, "expect.hex"}, case_expect, 0, case_meta[1] - 1);
    if ($isunknown(case_expect[case_meta[1] - 1]) || case_meta[1] == 0 || case_meta[3] != 0)
      abort({"the case in ", CASE_FOLDER, " is not a good capture with coefficients"});
    for (int beat = 0; beat < 16; beat++)
      coef_expected[beat] = case_expect[beat][63:0];
  endtask

  task automatic write_config();
    write_register(TERMS, case_config[0]);
    for (int tap = 0; tap < 6; tap++)
      write_register(TAP0 + 12'(4 * tap), case_config[1 + tap]);
    for (int threshold = 0; threshold < 16; threshold++)
      write_register(THRESH0 + 12'(4 * threshold), case_config[7 + threshold]);
  endtask

  // CAPTURE SOURCE
  // Beats of the case are offered from capture_next while it is below capture_length, and the next
  // beat follows each handshake. capture_next and capture_length are set only after a rising edge.
  int capture_next = 0;
  int capture_length = 0;

  always @(negedge clk) begin
    if (cap_taken && capture_next < capture_length)
      capture_next++;
    cap_tvalid = capture_next < capture_length;
    {cap_tuser, cap_tlast, cap_tdata} = case_beats[capture_next % 512][65:0];
  end

  task automatic start_capture(input int length);
    @(posedge clk);
    capture_next = 0;
    capture_length = length;
  endtask

  task automatic stop_capture();
    @(posedge clk);
    capture_length = 0;
  endtask

  task automatic wait_capture_ready();
    for (int cycle = 0; cycle < 10_000; cycle++) begin
      @(posedge clk);
      if (cap_ready_sampled)
        return;
    end
    abort("cap_tready never rose after START");
  endtask

  task automatic start_solve();
    wait_status_clear(BUSY | CORE_RESET, "BUSY and CORE_RESET before START");
    write_register(CTRL, START);
    wait_capture_ready();
  endtask

  task automatic core_reset(input longint phase_ps, input int low_edges);
    @(posedge clk);
    #(phase_ps);
    rst_n = 1'b0;
    fork
      begin
        #(low_edges * CLK_PS);
        rst_n = 1'b1;
      end
    join_none
  endtask

  // SCENARIO 1: STREAMS AT THE THIRD CLK EDGE OF A CORE RESET
  // rst_n falls phase_ps after a rising clk edge and stays low for low_edges whole periods, so
  // exactly low_edges rising edges sample it low. 12 edges is the least that meets the minimum width.
  int capture_trials = 0;
  int coef_trials = 0;

  task automatic capture_reset_trial(input int lead, input longint phase_ps, input int low_edges);
    int beats_before;

    trial = $sformatf("capture stream, rst_n low %0d ps after a clk edge for %0d edges, after %0d beat(s)",
                      phase_ps, low_edges, lead);
    start_solve();
    beats_before = cap_beats;
    start_capture(511);
    while (cap_beats - beats_before < lead)
      @(posedge clk);

    core_reset(phase_ps, low_edges);
    wait (rst_n);
    repeat (4)
      @(posedge clk);

    if (core_snapshot[1][3:2] != 2'b11 || core_snapshot[2][3:2] != 2'b11 || !core_snapshot[3][3])
      miss($sformatf("NOT REACHED, cap_tvalid and cap_tready at clk edges 1 to 3: %0d%0d %0d%0d %0d%0d",
                     core_snapshot[1][3], core_snapshot[1][2], core_snapshot[2][3], core_snapshot[2][2],
                     core_snapshot[3][3], core_snapshot[3][2]));

    // The armed start was cancelled, so the source keeps offering and no beat may be taken.
    wait_status_clear(BUSY | CORE_RESET, "BUSY and CORE_RESET after the core reset");
    if (cap_beats != cap_beats_edge2)
      miss($sformatf("%0d capture beat(s) taken after clk edge 2 of the core reset", cap_beats - cap_beats_edge2));
    stop_capture();
    capture_trials++;
  endtask

  // The sink holds coef_tready low, so the solve's first beat stays on offer, and raises it
  // ready_ps after clk edge 2 of the reset, so edge 3 would take the beat.
  task automatic coef_reset_trial(input int stall_edges, input longint phase_ps, input int low_edges,
                                  input longint ready_ps);
    int waited = 0;

    trial = $sformatf("coefficient stream, rst_n low %0d ps after a clk edge for %0d edges, coef_tready %0d ps after edge 2",
                      phase_ps, low_edges, ready_ps);
    coef_tready = 1'b0;
    start_solve();
    start_capture(512);
    do begin
      @(posedge clk);
      waited++;
    end while (!coef_valid_sampled && waited < 200_000);
    if (!coef_valid_sampled)
      abort("coef_tvalid never rose");
    repeat (stall_edges)
      @(posedge clk);

    core_reset(phase_ps, low_edges);
    @(posedge clk);
    @(posedge clk);
    #(ready_ps);
    coef_tready = 1'b1;
    wait (rst_n);
    repeat (4)
      @(posedge clk);

    if (core_snapshot[2][1:0] != 2'b10 || !core_snapshot[3][0])
      miss($sformatf("NOT REACHED, coef_tvalid and coef_tready at clk edges 2 and 3: %0d%0d %0d%0d",
                     core_snapshot[2][1], core_snapshot[2][0], core_snapshot[3][1], core_snapshot[3][0]));

    wait_status_clear(BUSY | CORE_RESET, "BUSY and CORE_RESET after the core reset");
    if (coef_beats != coef_beats_edge2)
      miss($sformatf("%0d coefficient beat(s) taken after clk edge 2 of the core reset", coef_beats - coef_beats_edge2));
    if (done_pulses != done_pulses_edge2)
      miss("done pulsed after clk edge 2 of the core reset");
    stop_capture();
    coef_trials++;
  endtask

  task automatic run_streams();
    longint phases [5] = '{1, 240, 470, 700, 941};

    scenario = "stream";
    write_config();
    for (int index = 0; index < 5; index++)
      capture_reset_trial(1 + 97 * index, phases[index], 12 + index % 3);
    for (int index = 0; index < 6; index++)
      coef_reset_trial(3 * index, phases[index % 5], 12 + index % 4, index % 2 == 0 ? 1 : 941);
  endtask

  // SCENARIO 2: AN APB ACCESS AT THE THIRD PCLK EDGE OF AN APB RESET
  // presetn falls phase_ps after edge p0, the setup phase ends at p2 and the access phase would
  // end at p3. The access is held until apb_ready, which must come at the first edge after the two
  // quiet cycles.
  int apb_trials = 0;

  task automatic apb_reset_trial(input bit write, input longint phase_ps, input int low_edges);
    logic [31:0] rdata;
    logic [31:0] terms;
    bit slverr;
    bit completed;
    int completed_edge;
    string kind;

    kind = "read";
    if (write)
      kind = "write";
    trial = $sformatf("%s of TERMS, presetn low %0d ps after a pclk edge for %0d edges", kind, phase_ps, low_edges);
    write_register(TERMS, 32'd9);

    @(posedge pclk);
    #(phase_ps);
    presetn = 1'b0;
    fork
      begin
        #(low_edges * PCLK_PS);
        presetn = 1'b1;
      end
    join_none
    @(posedge pclk);
    apb_setup(write, TERMS, 32'd11);
    apb_access_phase(rdata, slverr, completed);
    completed_edge = apb_taken_edge;
    apb_idle();
    wait (presetn);

    if (apb_snapshot[2] != 2'b10 || apb_snapshot[3] != 2'b11)
      miss($sformatf("NOT REACHED, apb_sel and apb_enable at pclk edges 2 and 3: %02b %02b",
                     apb_snapshot[2], apb_snapshot[3]));
    if (!completed) begin
      miss("the access never completed");
    end else begin
      if (completed_edge != low_edges + 5)
        miss($sformatf("the access completed at pclk edge %0d of the APB reset, expected edge %0d",
                       completed_edge, low_edges + 5));
      if (slverr)
        miss("the access got apb_slverr");
      if (!write && rdata != TERMS_RESET)
        miss($sformatf("the read returned 0x%08h, expected the reset value 0x%08h", rdata, TERMS_RESET));
    end
    read_register(TERMS, terms);
    if (write && completed && !slverr && terms != 32'd11)
      miss($sformatf("the write completed at pclk edge %0d, and TERMS reads 0x%08h", completed_edge, terms));
    if (!write && terms != TERMS_RESET)
      miss($sformatf("TERMS reads 0x%08h after the APB reset", terms));
    apb_trials++;
  endtask

  task automatic run_apb();
    longint phases [3] = '{1, 4321, 9990};

    scenario = "apb";
    for (int low_edges = 4; low_edges <= 7; low_edges++)
      for (int index = 0; index < 3; index++)
        for (int write = 0; write < 2; write++)
          apb_reset_trial(write[0], phases[index], low_edges);
  endtask

  // SCENARIO 3: STATUS AT THE END OF A SOLVE THAT AN APB RESET MET WHILE ARMED
  // Each read takes two pclk cycles, so the offset moves the reads by one cycle against the copy
  // of the result. The reads start after the two quiet cycles, since a read held by a low
  // apb_ready would undo the offset.
  int status_solves = 0;
  int status_reads = 0;

  task automatic status_solve(input bit apb_reset, input longint phase_ps, input int low_edges, input int offset);
    logic [31:0] status;
    logic [31:0] first_clear;
    bit busy_seen = 1'b0;
    bit clear_seen = 1'b0;
    bit slverr;
    bit completed;
    int after_clear = 0;
    int coef_before;
    int done_before;

    trial = "solve without an APB reset";
    if (apb_reset)
      trial = $sformatf("solve %0d, presetn low %0d ps after a pclk edge for %0d edges, reads offset %0d",
                        status_solves, phase_ps, low_edges, offset);
    write_config();
    start_solve();
    coef_before = coef_beats;
    done_before = done_pulses;
    coef_checked = 0;

    if (apb_reset) begin
      @(posedge pclk);
      #(phase_ps);
      presetn = 1'b0;
      #(low_edges * PCLK_PS);
      presetn = 1'b1;
    end
    start_capture(512);
    while (apb_quiet < 2)
      @(posedge pclk);
    repeat (offset)
      @(negedge pclk);

    for (int read = 0; read < 100_000 && after_clear < 2; read++) begin
      apb_setup(1'b0, STATUS, '0);
      apb_access_phase(status, slverr, completed);
      if (!completed || slverr)
        abort("a STATUS read did not complete");
      status_reads++;
      if (clear_seen) begin
        after_clear++;
      end else if (status & BUSY) begin
        busy_seen = 1'b1;
      end else begin
        clear_seen = 1'b1;
        first_clear = status;
      end
    end
    apb_idle();

    if (!clear_seen)
      abort("BUSY never cleared");
    if (!busy_seen)
      miss($sformatf("NOT REACHED, the first read after the reset shows BUSY clear, 0x%08h", first_clear));
    if ((first_clear & RESULT) != (status & RESULT))
      miss($sformatf("the first read with BUSY clear is 0x%08h, and a read two later 0x%08h", first_clear, status));
    if (apb_reset && (status & RESULT) != reference)
      miss($sformatf("result 0x%03h, while a solve without an APB reset gives 0x%03h", status & RESULT, reference));
    if (coef_beats - coef_before != case_meta[1] || coef_checked != case_meta[1])
      miss($sformatf("%0d coefficient beat(s), expected %0d", coef_beats - coef_before, case_meta[1]));
    if (done_pulses - done_before != 1)
      miss($sformatf("%0d done pulse(s), expected 1", done_pulses - done_before));
    coef_checked = -1;
    stop_capture();
    write_register(CTRL, IRQ_CLEAR);
    if (apb_reset)
      status_solves++;
    else
      reference = status & RESULT;
  endtask

  task automatic run_status();
    longint phases [2] = '{1, 6543};
    logic [31:0] expected;

    scenario = "status";
    status_solve(1'b0, 0, 0, 0);
    expected = {19'b0, case_meta[1][4:0], 2'b0, case_beats[0][65], 1'b0, case_meta[2][0], 3'b0};
    if (reference != expected && reference != (expected & ~32'h20))
      abort($sformatf("a solve without an APB reset gives 0x%03h, expected 0x%03h or, without BRANCH, 0x%03h",
                      reference, expected, expected & ~32'h20));
    for (int low_edges = 4; low_edges <= 7; low_edges++)
      for (int index = 0; index < 2; index++)
        for (int offset = 0; offset < 2; offset++)
          status_solve(1'b1, phases[index], low_edges, offset);
  endtask

  // SEQUENCE
  initial begin : scenarios
    string only = "";
    string summary;
    int total = 0;

    void'($value$plusargs("scenario=%s", only));
    void'($value$plusargs("rtl=%s", rtl_label));
    if (only != "" && only != "stream" && only != "apb" && only != "status")
      abort({"unknown scenario ", only});
    read_case();

    #(3 * PCLK_PS);
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_status_clear(CORE_RESET, "after power-up");

    if (only == "" || only == "stream")
      run_streams();
    if (only == "" || only == "apb")
      run_apb();
    if (only == "" || only == "status")
      run_status();

    scenario = "end";
    trial = "";
    if (only == "" || only == "stream")
      $display("stream: %0d capture and %0d coefficient resets, %0d miss(es)", capture_trials, coef_trials,
               misses.exists("stream") ? misses["stream"] : 0);
    if (only == "" || only == "apb")
      $display("apb: %0d accesses at the third pclk edge of an APB reset, %0d miss(es)", apb_trials,
               misses.exists("apb") ? misses["apb"] : 0);
    if (only == "" || only == "status")
      $display("status: %0d solves with an APB reset while armed, %0d STATUS reads, %0d miss(es)", status_solves,
               status_reads, misses.exists("status") ? misses["status"] : 0);

    summary = "";
    foreach (misses[name]) begin
      total += misses[name];
      if (summary != "")
        summary = {summary, ", "};
      summary = {summary, $sformatf("%s %0d", name, misses[name])};
    end
    if (total != 0) begin
      $display("FAIL port_reset: %s, %0d miss(es) (%s)", rtl_label, total, summary);
      $fatal(1);
    end
    if (only == "")
      only = "all three scenarios";
    verdict = $sformatf("PASS port_reset: %s, %s", rtl_label, only);
    $finish;
  end

endmodule
