`timescale 1ns/1ps

module dpd_adapter_tb;

  // SIZES AND LIMITS
  localparam int LANES = 4;                        // default LANES of dpd_adapter
  localparam int SOLVE_LIMIT = 40000 * 8 / LANES;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_COEFS = 16;
  localparam int CONFIG_WORDS = 23;
  localparam int WATCHDOG_CYCLES = 2_000_000;
  localparam int BEAT_TIMEOUT = 100_000;
  localparam int SOLVE_TIMEOUT = 1_000_000;
  localparam int ARM_TIMEOUT = 200;
  localparam int SAMPLE_PS = 20;                   // outputs are sampled this long before a rising edge
  localparam real PCLK_NS = 10.0;
  localparam real PCLK_START_NS = 3.217;

  // Both resets pass a two-flop synchronizer before they act, so outputs are
  // only held to their reset levels from this many edges after the input falls.
  // After presetn rises, apb_ready stays low through the two synchronizer edges
  // and the two cycles that follow the internal reset. For the same reason the
  // core goes on as before through the second rising clk edge with rst_n low.
  localparam int CORE_RESET_GRACE = 6;
  localparam int CORE_RESET_DELAY = 2;
  localparam int APB_RESET_GRACE = 4;
  localparam int APB_READY_HOLD = 4;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] TERMS = 12'h008;
  localparam logic [11:0] TAP0 = 12'h010;
  localparam logic [11:0] THRESH0 = 12'h040;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] IRQ_CLEAR = 32'h2;
  localparam int BUSY = 0;
  localparam int IRQ = 1;
  localparam int BAD_CAPTURE = 2;
  localparam int EARLY_STOP = 3;
  localparam int CORE_RESET = 4;
  localparam logic [31:0] FLAGS = 32'h0000_1f1f;   // every STATUS field
  localparam int ACCEPTED = 0;
  localparam int REFUSED = 1;
  localparam int EITHER = 2;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic [63:0] cap_tdata = '0;
  logic cap_tvalid = 1'b0;
  logic cap_tlast = 1'b0;
  logic cap_tuser = 1'b0;
  wire cap_tready;
  wire [63:0] coef_tdata;
  wire coef_tvalid;
  logic coef_tready = 1'b1;
  wire coef_tlast;
  wire coef_tuser;
  wire done;
  wire irq;
  logic [11:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  dpd_adapter dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cap_tdata   (cap_tdata),
    .cap_tvalid  (cap_tvalid),
    .cap_tready  (cap_tready),
    .cap_tlast   (cap_tlast),
    .cap_tuser   (cap_tuser),
    .coef_tdata  (coef_tdata),
    .coef_tvalid (coef_tvalid),
    .coef_tready (coef_tready),
    .coef_tlast  (coef_tlast),
    .coef_tuser  (coef_tuser),
    .done        (done),
    .irq         (irq),
    .apb_addr    (apb_addr),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  // RUN STATE
  string test_name = "";
  bit failed = 1'b0;
  longint cycle = 0;                               // rising edges of clk so far
  event clk_sample;
  event pclk_sample;
  logic [31:0] random_state [2] = '{32'h1, 32'h2};

  function automatic void fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s: %s (clk cycle %0d, %0t ps)", test_name, reason, cycle, $time);
    failed = 1'b1;
    $finish;
  endfunction

  // Notes are dropped after a failure, so that the verdict stays last.
  function automatic void note(input string text);
    if (!failed)
      $display("%s", text);
  endfunction

  function automatic logic [31:0] next_random(input int stream);
    logic [31:0] state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[stream] = state;
    return state;
  endfunction

  // CLOCKS
  initial begin : core_clock
    real period_ns = 0.943;
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps - SAMPLE_PS) / 1000.0);
      -> clk_sample;
      #(SAMPLE_PS / 1000.0);
      cycle = cycle + 1;
      clk = 1'b1;
      if (cycle > WATCHDOG_CYCLES)
        fail($sformatf("watchdog, no verdict after %0d cycles", WATCHDOG_CYCLES));
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #(PCLK_START_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0 - SAMPLE_PS / 1000.0);
      -> pclk_sample;
      #(SAMPLE_PS / 1000.0);
    end
  end

  // TEST CASE
  logic [31:0] case_config [CONFIG_WORDS];
  logic [67:0] case_beats [MAX_BEATS + 1];
  logic [67:0] case_expect [MAX_COEFS + 1];
  logic [31:0] case_meta [4];
  string case_name = "";
  int beat_count = 0;
  int expect_count = 0;
  bit expect_early_stop = 1'b0;
  bit expect_bad_capture = 1'b0;
  bit load_pending = 1'b0;
  string load_name = "";

  function automatic void check_file(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      fail({"cannot read ", path});
    else
      $fclose(handle);
  endfunction

  // Each task call is inlined by Verilator, so the case files, the APB accesses
  // and the capture beats are each handled by one process to keep the build small.
  initial begin : case_loader
    string folder;
    forever begin
      wait (load_pending);
      folder = {"tests/cases/", load_name, "/"};
      check_file({folder, "config.hex"});
      check_file({folder, "beats.hex"});
      check_file({folder, "expect.hex"});
      check_file({folder, "meta.hex"});

      // Unread entries keep all ones, which no line of the four files can hold.
      foreach (case_config[index]) case_config[index] = '1;
      foreach (case_beats[index]) case_beats[index] = '1;
      foreach (case_expect[index]) case_expect[index] = '1;
      foreach (case_meta[index]) case_meta[index] = '1;
      $readmemh({folder, "config.hex"}, case_config);
      $readmemh({folder, "beats.hex"}, case_beats);
      $readmemh({folder, "expect.hex"}, case_expect);
      $readmemh({folder, "meta.hex"}, case_meta);

      if (case_meta[0] == 0 || case_meta[0] > MAX_BEATS || case_meta[1] > MAX_COEFS || case_meta[2] > 1 || case_meta[3] > 1)
        fail({"meta.hex of ", load_name, " is out of range"});
      case_name = load_name;
      beat_count = int'(case_meta[0]);
      expect_count = int'(case_meta[1]);
      expect_early_stop = case_meta[2][0];
      expect_bad_capture = case_meta[3][0];
      if (case_config[0] < 1 || case_config[0] > 16)
        fail({"config.hex of ", load_name, " has no valid TERMS"});
      for (int index = 1; index < CONFIG_WORDS; index++)
        if (case_config[index] > (index < 7 ? 32'd63 : 32'hffff))
          fail({"config.hex of ", load_name, " has a TAP or THRESH value out of range"});
      for (int index = 0; index < beat_count; index++)
        if (case_beats[index][67:66] != 2'b00)
          fail({"beats.hex of ", load_name, " is shorter than meta.hex says"});
      if (case_beats[beat_count] != '1)
        fail({"beats.hex of ", load_name, " is longer than meta.hex says"});
      if (!case_beats[beat_count - 1][64])
        fail({"beats.hex of ", load_name, " does not end on cap_tlast"});
      for (int index = 0; index < expect_count; index++)
        if (case_expect[index][67:66] != 2'b00)
          fail({"expect.hex of ", load_name, " is shorter than meta.hex says"});
      if (case_expect[expect_count] != '1)
        fail({"expect.hex of ", load_name, " is longer than meta.hex says"});
      load_pending = 1'b0;
    end
  end

  task automatic load_case(input string name);
    load_name = name;
    load_pending = 1'b1;
    wait (!load_pending);
  endtask

  // CORE-SIDE MONITOR
  bit core_checks = 1'b0;                          // set once the first core reset has acted
  int reset_low = 0;
  bit start_armed = 1'b0;                          // a START may have armed the core
  bit solve_pending = 1'b0;                        // a good capture has been taken and not answered
  bit irq_clear_sent = 1'b0;
  bit cap_final = 1'b0;                            // the beat on offer ends the good capture
  bit coef_stalled = 1'b0;
  logic [65:0] coef_held = '0;
  bit done_seen = 1'b0;
  bit irq_seen = 1'b0;
  bit cap_tready_seen = 1'b0;
  int done_count = 0;
  int coef_received = 0;
  int coef_compared = 0;
  int coef_stalls = 0;
  longint last_beat_cycle = 0;
  longint tlast_cycle = 0;
  longint done_cycle = 0;
  longint ready_cycle = 0;
  bit irq_kept = 1'b0;                             // levels that must last to the next sample
  bit coef_kept = 1'b0;
  bit ready_kept = 1'b0;

  // Samples before the core reset has passed its synchronizer
  function automatic void check_reset_delay();
    if (irq_kept && !irq && !irq_clear_sent)
      fail($sformatf("irq fell in clk cycle %0d of a core reset, before its synchronizer could act", reset_low));
    if (coef_kept && !coef_tvalid)
      fail($sformatf("coef_tvalid fell in clk cycle %0d of a core reset, before its synchronizer could act", reset_low));
    if (ready_kept && !cap_tready)
      fail($sformatf("cap_tready fell in clk cycle %0d of a core reset, before its synchronizer could act", reset_low));
  endfunction

  function automatic void check_coefficient();
    logic [65:0] beat = {coef_tuser, coef_tlast, coef_tdata};
    logic [65:0] wanted;
    if ($isunknown(beat))
      fail("X on a coefficient beat");
    if (coef_received >= expect_count)
      fail($sformatf("%s: coefficient beat %0d is beyond the %0d expected", case_name, coef_received + 1, expect_count));
    wanted = case_expect[coef_received][65:0];
    if (beat != wanted)
      fail($sformatf("%s: coefficient beat %0d is user %0d last %0d index %0d q %h i %h, expected user %0d last %0d index %0d q %h i %h",
                     case_name, coef_received, beat[65], beat[64], beat[42:36], beat[35:18], beat[17:0],
                     wanted[65], wanted[64], wanted[42:36], wanted[35:18], wanted[17:0]));
    if (beat[63:43] != 0)
      fail("coefficient beat with bits 63:43 set");
    coef_received++;
    coef_compared++;
    if (coef_tlast)
      tlast_cycle = cycle;
  endfunction

  always @(clk_sample) begin
    if (!rst_n) begin
      reset_low++;
      if (core_checks && reset_low <= CORE_RESET_DELAY)
        check_reset_delay();
      if (reset_low >= CORE_RESET_GRACE) begin
        core_checks = 1'b1;
        start_armed = 1'b0;
        solve_pending = 1'b0;
        coef_stalled = 1'b0;
        if ($isunknown({cap_tready, coef_tvalid, done, irq}))
          fail("X on a core output in reset");
        if (cap_tready)
          fail("cap_tready high in core reset");
        if (coef_tvalid)
          fail("coef_tvalid high in core reset");
        if (done)
          fail("done in core reset");
        if (irq)
          fail("irq not cleared by the core reset");
      end
    end else if (core_checks) begin
      reset_low = 0;
      if ($isunknown({cap_tready, coef_tvalid, done, irq}))
        fail("X on cap_tready, coef_tvalid, done or irq");

      // capture stream
      if (cap_tready) begin
        if (!cap_tready_seen)
          ready_cycle = cycle;
        cap_tready_seen = 1'b1;
        if (!start_armed)
          fail("cap_tready high with no START armed");
      end
      if (cap_tvalid && cap_tready && cap_final) begin
        start_armed = 1'b0;
        solve_pending = 1'b1;
        last_beat_cycle = cycle;
      end

      // coefficient stream
      if (coef_stalled) begin
        if (!coef_tvalid)
          fail("coef_tvalid fell before its handshake");
        else if ({coef_tuser, coef_tlast, coef_tdata} != coef_held)
          fail("coefficient beat changed while coef_tready was low");
      end
      if (coef_tvalid && !solve_pending)
        fail("coef_tvalid high with no solve running");
      if (coef_tvalid && coef_tready)
        check_coefficient();
      coef_stalled = coef_tvalid && !coef_tready;
      if (coef_stalled)
        coef_stalls++;
      coef_held = {coef_tuser, coef_tlast, coef_tdata};

      // completion
      if (done) begin
        if (done_seen)
          fail("done high for more than one cycle");
        if (!irq)
          fail("irq not set with done");
        if (!solve_pending)
          fail("done with no solve running");
        if (coef_received != expect_count)
          fail($sformatf("%s: done after %0d of %0d coefficient beats", case_name, coef_received, expect_count));
        if (expect_count > 0 && tlast_cycle != cycle - 1)
          fail($sformatf("done %0d cycles after the coef_tlast handshake, not one", cycle - tlast_cycle));
        solve_pending = 1'b0;
        done_count++;
        done_cycle = cycle;
      end
      if (irq && !irq_seen && !done)
        fail("irq rose without done");
      if (!irq && irq_seen) begin
        if (!irq_clear_sent)
          fail("irq fell with no IRQ_CLEAR");
        irq_clear_sent = 1'b0;
      end
    end
    done_seen = done;
    irq_seen = irq;
    irq_kept = irq === 1'b1;
    coef_kept = coef_tvalid === 1'b1 && coef_tready === 1'b0;
    ready_kept = cap_tready === 1'b1 && !(cap_tvalid && cap_final);
  end

  // APB-SIDE MONITOR
  bit apb_checks = 1'b0;
  int preset_low = 0;
  int preset_high = 0;

  always @(pclk_sample) begin
    if (!presetn) begin
      preset_low++;
      preset_high = 0;
      if (preset_low >= APB_RESET_GRACE) begin
        apb_checks = 1'b1;
        if (apb_ready !== 1'b0)
          fail("apb_ready not low in APB reset");
      end
    end else begin
      preset_low = 0;
      preset_high++;
      if (apb_checks) begin
        if ($isunknown({apb_ready, apb_slverr}))
          fail("X on apb_ready or apb_slverr");
        if (preset_high <= APB_READY_HOLD && apb_ready)
          fail($sformatf("apb_ready high %0d pclk cycles after the APB reset", preset_high));
      end
    end
  end

  // CAPTURE DRIVER
  bit capture_gaps = 1'b0;
  bit capture_pending = 1'b0;
  int capture_first = 0;
  int capture_count = 0;
  int capture_gaps_seen = 0;

  function automatic void offer_beat(input int index);
    cap_tvalid = 1'b1;
    {cap_tuser, cap_tlast, cap_tdata} = case_beats[index][65:0];
    cap_final = index == beat_count - 1;
  endfunction

  function automatic void drive_idle();
    logic [31:0] noise = capture_gaps ? next_random(0) : '0;
    cap_tvalid = 1'b0;
    cap_final = 1'b0;
    cap_tdata = {noise, ~noise};
    cap_tlast = noise[3];
    cap_tuser = noise[4];
  endfunction

  initial begin : capture_driver
    int waited;
    forever begin
      wait (capture_pending);
      for (int index = capture_first; index < capture_first + capture_count; index++) begin
        @(negedge clk);
        while (capture_gaps && next_random(0) % 4 == 0) begin
          drive_idle();
          capture_gaps_seen++;
          @(negedge clk);
        end
        offer_beat(index);
        waited = 0;
        forever begin
          @(clk_sample);
          if (cap_tready)
            break;
          waited++;
          if (waited > BEAT_TIMEOUT)
            fail($sformatf("%s: beat %0d not accepted", case_name, index));
        end
      end
      @(negedge clk);
      drive_idle();
      capture_pending = 1'b0;
    end
  end

  function automatic void queue_beats(input int first, input int count);
    capture_first = first;
    capture_count = count;
    capture_pending = 1'b1;
  endfunction

  task automatic send_beats(input int first, input int count);
    queue_beats(first, count);
    wait (!capture_pending);
  endtask

  // COEFFICIENT SINK
  int coef_mode = 0;                               // 0 ready, 1 random, 2 stalled, 3 held then ready
  int coef_hold_cycles = 0;                        // mode 3: cycles held since the solve's first beat

  // Mode 3 holds the first beat long enough for the next one to queue behind it.
  always @(negedge clk) begin
    if (coef_tvalid && coef_tready && coef_tlast)
      coef_hold_cycles = 0;
    else if (coef_mode == 3 && coef_tvalid && coef_hold_cycles < 3000)
      coef_hold_cycles++;
    coef_tready = coef_mode == 0 || (coef_mode == 1 && next_random(1) % 8 == 0) || (coef_mode == 3 && coef_hold_cycles >= 3000);
  end

  // APB DRIVER
  bit apb_pending = 1'b0;
  bit apb_now = 1'b0;                              // start in this falling edge, not the next
  bit apb_wait_allowed = 1'b0;                     // only the first access after an APB reset may wait
  bit request_write = 1'b0;
  logic [11:0] request_addr = '0;
  logic [31:0] request_data = '0;
  int request_refusal = ACCEPTED;
  logic [31:0] request_mask = '0;
  logic [31:0] request_wanted = '0;
  string request_label = "";
  logic [31:0] response_data = '0;
  bit response_error = 1'b0;
  longint start_cycle = 0;

  // access and its checks
  initial begin : apb_driver
    int waits;
    forever begin
      wait (apb_pending);
      if (!apb_now)
        @(negedge pclk);
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = request_write;
      apb_addr = request_addr;
      apb_wdata = request_write ? request_data : next_random(0);
      @(negedge pclk);
      apb_enable = 1'b1;
      waits = 0;
      forever begin
        @(pclk_sample);
        if (apb_ready)
          break;
        waits++;
        if (!apb_wait_allowed)
          fail($sformatf("apb_ready low in the access phase at 0x%03h", request_addr));
        if (waits > 8)
          fail($sformatf("APB access at 0x%03h not completed", request_addr));
      end
      response_error = apb_slverr;
      response_data = apb_rdata;

      if (!request_write && $isunknown(response_data))
        fail($sformatf("X on apb_rdata at 0x%03h", request_addr));
      if (!request_write && response_error && response_data != 0)
        fail($sformatf("refused read at 0x%03h returned 0x%08h", request_addr, response_data));
      if (request_refusal != EITHER && response_error != (request_refusal == REFUSED))
        fail($sformatf("%s of 0x%08h at 0x%03h %s", request_write ? "write" : "read", request_data, request_addr,
                       response_error ? "refused" : "accepted"));
      if (!request_write && ((response_data ^ request_wanted) & request_mask) != 0)
        fail($sformatf("%s0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", request_label, request_addr,
                       response_data, request_wanted, request_mask));
      if (request_write && request_addr[11:2] == 0 && !response_error) begin
        if (request_data[0]) begin
          start_armed = 1'b1;
          start_cycle = cycle;
        end
        if (request_data[1])
          irq_clear_sent = 1'b1;
      end

      @(negedge pclk);
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_wait_allowed = 1'b0;
      apb_now = 1'b0;
      apb_pending = 1'b0;
    end
  end

  task automatic apb_request(input bit write, input logic [11:0] addr, input logic [31:0] data, input int refusal,
                             input logic [31:0] mask, input logic [31:0] wanted, input string label);
    request_write = write;
    request_addr = addr;
    request_data = write ? data : '0;
    request_refusal = refusal;
    request_mask = mask;
    request_wanted = wanted;
    request_label = label == "" ? "" : {label, ": "};
    apb_pending = 1'b1;
    wait (!apb_pending);
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data, input int refusal);
    apb_request(1'b1, addr, data, refusal, '0, '0, "");
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] rdata);
    apb_request(1'b0, addr, '0, ACCEPTED, '0, '0, "");
    rdata = response_data;
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] wanted);
    apb_request(1'b0, addr, '0, ACCEPTED, '1, wanted, "");
  endtask

  task automatic expect_status(input string label, input logic [31:0] mask, input logic [31:0] wanted);
    apb_request(1'b0, STATUS, '0, ACCEPTED, mask, wanted, label);
  endtask

  task automatic wait_status(input int field, input bit level, input string label);
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_register(STATUS, status);
      if (status[field] == level)
        return;
    end
    fail($sformatf("STATUS bit %0d not %0d %s", field, level, label));
  endtask

  function automatic logic [11:0] config_address(input int index);
    if (index == 0)
      return TERMS;
    if (index < 7)
      return TAP0 + 12'(4 * (index - 1));
    return THRESH0 + 12'(4 * (index - 7));
  endfunction

  function automatic logic [31:0] reset_value(input int index);
    if (index == 0)
      return 32'd4;
    if (index < 7)
      return 32'(index - 1);
    return 32'((index - 7) * 1024);
  endfunction

  function automatic logic [31:0] result_status();
    return {19'b0, 5'(expect_count), 4'b0, expect_early_stop, expect_bad_capture, 2'b10};
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(clk_sample);
  endtask

  // SOLVE FLOW
  int solves = 0;
  int longest_solve = 0;

  task automatic write_config();
    for (int index = 0; index < CONFIG_WORDS; index++)
      write_register(config_address(index), case_config[index], ACCEPTED);
  endtask

  task automatic start_solve();
    write_register(CTRL, START, ACCEPTED);
    expect_status("after START", FLAGS & ~(32'h1 << IRQ), 32'h1);
  endtask

  // The first beat is offered while the configuration is written, and must wait for the START.
  task automatic begin_case();
    coef_received = 0;
    queue_beats(0, beat_count);
    write_config();
    start_solve();
    wait (!capture_pending);
  endtask

  task automatic wait_done(input int finished);
    longint began = cycle;
    while (done_count == finished) begin
      @(clk_sample);
      if (cycle - began > SOLVE_TIMEOUT)
        fail($sformatf("%s: no done %0d cycles after the capture", case_name, SOLVE_TIMEOUT));
    end
  endtask

  task automatic clear_irq();
    longint began;
    write_register(CTRL, IRQ_CLEAR, ACCEPTED);
    began = cycle;
    while (irq) begin
      @(clk_sample);
      if (cycle - began > 200)
        fail("irq not cleared 200 cycles after IRQ_CLEAR");
    end
    wait_status(IRQ, 1'b0, "after IRQ_CLEAR");
  endtask

  task automatic end_case(input bit clear);
    int solve_cycles = int'(done_cycle - last_beat_cycle);
    solves++;
    if (solve_cycles > longest_solve)
      longest_solve = solve_cycles;
    wait_status(BUSY, 1'b0, "after done");
    expect_status({case_name, " result"}, FLAGS, result_status());
    note($sformatf("%s: %0d coefficients, solve %0d cycles", case_name, expect_count, solve_cycles));
    if (clear)
      clear_irq();
  endtask

  task automatic run_case(input string name);
    int finished = done_count;
    load_case(name);
    begin_case();
    wait_done(finished);
    end_case(1'b1);
  endtask

  // RESETS
  task automatic core_reset_enter();
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  // In a long core reset, STATUS shows only CORE_RESET and START is refused.
  task automatic core_reset_status();
    wait_status(CORE_RESET, 1'b1, "in core reset");
    wait_status(BUSY, 1'b0, "in core reset");
    expect_status("in core reset", FLAGS, 32'h1 << CORE_RESET);
    write_register(CTRL, START, REFUSED);
    expect_status("after START in core reset", 32'h1 << BUSY, 32'h0);
  endtask

  // Ends the core reset with a beat on offer and an APB read in the first cycle after.
  task automatic core_reset_leave(input int offered);
    @(negedge clk);
    rst_n = 1'b1;
    offer_beat(offered);
    expect_status("first access after core reset", FLAGS & ~(32'h1 << CORE_RESET), 32'h0);
    wait_status(CORE_RESET, 1'b0, "after core reset");
  endtask

  // Ends the APB reset with an access in the first pclk cycle after.
  task automatic apb_reset_pulse(input bit write, input logic [11:0] addr, input logic [31:0] data);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    apb_wait_allowed = 1'b1;
    apb_now = 1'b1;
    apb_request(write, addr, data, EITHER, '0, '0, "");
  endtask

  task automatic expect_reset_registers();
    expect_register(CTRL, 32'h0);
    for (int index = 0; index < CONFIG_WORDS; index++)
      expect_register(config_address(index), reset_value(index));
  endtask

  // A START that met a reset either arms the core once or is dropped with BUSY
  // falling. The caller sets start_armed to whether the START was accepted.
  task automatic settle_start();
    logic [31:0] status;
    int finished = done_count;
    for (int attempt = 0; attempt < 200; attempt++) begin
      read_register(STATUS, status);
      if (cap_tready_seen) begin
        if (!status[BUSY])
          fail("core armed with BUSY clear");
        note("START armed once after the reset");
        coef_received = 0;
        send_beats(0, beat_count);
        wait_done(finished);
        end_case(1'b1);
        wait_cycles(500);
        return;
      end
      if (!status[BUSY]) begin
        start_armed = 1'b0;
        if (cap_tready_seen)
          fail("core armed after BUSY fell");
        note("START cancelled by the reset");
        wait_status(CORE_RESET, 1'b0, "after core reset");
        wait_cycles(500);
        return;
      end
    end
    fail("START neither armed nor cancelled after the reset");
  endtask

  // TESTS
  task automatic test_workload();
    for (int number = 0; number < 4; number++)
      run_case($sformatf("workload_%0d", number));
    $display("FIGURE solve_cycles %0d", longest_solve);
    $display("FIGURE lanes %0d", LANES);
    if (longest_solve > SOLVE_LIMIT)
      fail($sformatf("solve took %0d cycles, limit %0d", longest_solve, SOLVE_LIMIT));
  endtask

  task automatic test_terms16();
    run_case("terms16");
  endtask

  task automatic test_backpressure();
    capture_gaps = 1'b1;
    coef_mode = 1;
    run_case("workload_2");
    run_case("terms1");
    capture_gaps = 1'b0;
    coef_mode = 3;
    run_case("winner95");
    run_case("real_only");
    coef_mode = 0;
    note($sformatf("%0d capture gaps, %0d stalled coefficient cycles", capture_gaps_seen, coef_stalls));
    if (capture_gaps_seen == 0 || coef_stalls == 0)
      fail("random flow control made no gaps or stalls");
  endtask

  task automatic test_core_reset();
    int finished;

    // mid-capture, after a rejected capture
    load_case("workload_1");
    write_config();
    start_solve();
    case_beats[49][64] = 1'b1;
    send_beats(0, 50);
    case_beats[49][64] = 1'b0;
    wait_status(BAD_CAPTURE, 1'b1, "after an early cap_tlast");
    send_beats(0, 300);
    offer_beat(300);
    core_reset_enter();
    core_reset_status();
    core_reset_leave(0);

    // mid-solve, about the first residual update
    load_case("winner95");
    finished = done_count;
    begin_case();
    wait_cycles(7000 * 8 / LANES);
    if (done_count != finished || coef_received != 0)
      fail("solve ended before the mid-solve reset");
    core_reset_enter();
    core_reset_status();
    core_reset_leave(0);

    // first of two coefficient beats on offer
    coef_mode = 2;
    begin_case();
    while (!coef_tvalid) begin
      @(clk_sample);
      if (cycle - last_beat_cycle > SOLVE_TIMEOUT)
        fail("no coefficient beat offered");
    end
    wait_cycles(20);
    core_reset_enter();
    core_reset_status();
    coef_mode = 0;
    core_reset_leave(0);
    if (done_count != finished)
      fail("done after a cancelled solve");

    // good solve after the resets, then a reset while idle with its irq pending
    load_case("terms1");
    begin_case();
    wait_done(finished);
    end_case(1'b0);
    core_reset_enter();
    core_reset_status();
    core_reset_leave(0);

    // START around a core reset: short pulses across the START write, then long
    // ones. No beat is on offer, so an armed START shows as cap_tready alone.
    @(negedge clk);
    drive_idle();
    for (int trial = 0; trial < 6; trial++) begin
      bit accepted = 1'b1;
      if (trial < 4) begin
        fork
          write_register(CTRL, START, EITHER);
          begin
            @(negedge pclk);
            wait_cycles(8 + 4 * trial);
            core_reset_enter();
            wait_cycles(4);
            @(negedge clk);
            rst_n = 1'b1;
            cap_tready_seen = 1'b0;
          end
        join
        accepted = !response_error;
      end else begin
        if (trial == 4)
          write_register(CTRL, START, ACCEPTED);
        core_reset_enter();
        if (trial == 5) begin
          write_register(CTRL, START, EITHER);
          accepted = !response_error;
        end
        wait_cycles(40);
        @(negedge clk);
        rst_n = 1'b1;
        cap_tready_seen = 1'b0;
      end
      start_armed = accepted;
      settle_start();
    end
  endtask

  task automatic test_apb_reset();
    logic [31:0] status;
    int finished;

    // mid-solve, START in the first access after
    load_case("winner95");
    finished = done_count;
    begin_case();
    wait_cycles(2000);
    apb_reset_pulse(1'b1, CTRL, START);
    if (!response_error)
      fail("START accepted in the first access after an APB reset in mid-solve");
    expect_status("after APB reset in mid-solve", FLAGS, 32'h1 << BUSY);
    expect_reset_registers();
    write_register(TERMS, 32'd2, REFUSED);
    forever begin
      read_register(STATUS, status);
      if (!status[BUSY])
        break;
    end
    if (done_count == finished)
      fail("BUSY fell before done after an APB reset");
    end_case(1'b0);

    // irq pending
    apb_reset_pulse(1'b0, STATUS, '0);
    if (response_error || (response_data & 32'h1f) != 32'h1 << IRQ)
      fail($sformatf("STATUS reads 0x%08h in the first access after an APB reset with irq pending", response_data));
    clear_irq();

    // START crossing
    load_case("terms1");
    write_config();
    write_register(CTRL, START, ACCEPTED);
    cap_tready_seen = 1'b0;
    apb_reset_pulse(1'b0, STATUS, '0);
    settle_start();

    // IRQ_CLEAR crossing
    finished = done_count;
    begin_case();
    wait_done(finished);
    end_case(1'b0);
    write_register(CTRL, IRQ_CLEAR, ACCEPTED);
    apb_reset_pulse(1'b0, STATUS, '0);
    wait_cycles(100);
    read_register(STATUS, status);
    if (status[IRQ] != irq)
      fail("STATUS.IRQ differs from irq after an APB reset during IRQ_CLEAR");
    if (irq) begin
      note("IRQ_CLEAR lost in the APB reset");
      clear_irq();
    end else begin
      note("IRQ_CLEAR took effect across the APB reset");
    end
    expect_reset_registers();
  endtask

  task automatic test_capture_errors();
    logic [67:0] rest [312];
    int finished;

    // bad captures, then a good one, under one START
    run_case("bad_then_good");

    // core reset at beat 200 of a branch 0 capture, then the source goes on with
    // the rest of it and a good branch 1 capture
    load_case("workload_0");
    write_config();
    start_solve();
    send_beats(0, 200);
    offer_beat(200);
    core_reset_enter();
    core_reset_status();
    core_reset_leave(200);
    for (int index = 0; index < 312; index++)
      rest[index] = case_beats[index + 200];
    load_case("terms1");
    for (int index = beat_count - 1; index >= 0; index--)
      case_beats[index + 312] = case_beats[index];
    for (int index = 0; index < 312; index++)
      case_beats[index] = rest[index];
    beat_count += 312;
    expect_bad_capture = 1'b1;
    finished = done_count;
    begin_case();
    wait_done(finished);
    end_case(1'b1);
  endtask

  task automatic test_config();
    logic [11:0] unmapped [8] = '{12'h00c, 12'h028, 12'h02c, 12'h03c, 12'h080, 12'h100, 12'h808, 12'hffc};
    int finished;

    // reset values
    expect_status("after reset", '1, 32'h0);
    expect_reset_registers();

    // address decode
    for (int index = 0; index < 8; index++) begin
      apb_request(1'b0, unmapped[index], '0, REFUSED, '0, '0, "");
      write_register(unmapped[index], 32'h5, REFUSED);
    end
    write_register(STATUS, 32'hffffffff, REFUSED);
    expect_status("after a write to STATUS", '1, 32'h0);
    expect_register(12'h00b, 32'd4);
    expect_register(12'h04f, 32'd3072);
    expect_reset_registers();

    // TERMS range
    write_register(TERMS, 32'd0, REFUSED);
    expect_register(TERMS, 32'd4);
    write_register(TERMS, 32'd1, ACCEPTED);
    expect_register(TERMS, 32'd1);
    write_register(TERMS, 32'd16, ACCEPTED);
    expect_register(TERMS, 32'd16);
    write_register(TERMS, 32'd17, REFUSED);
    expect_register(TERMS, 32'd16);
    write_register(TERMS, 32'd31, REFUSED);
    expect_register(TERMS, 32'd16);

    // field widths
    write_register(TAP0 + 12'd20, 32'hffffffff, ACCEPTED);
    expect_register(TAP0 + 12'd20, 32'h3f);
    write_register(THRESH0 + 12'd60, 32'hffffffff, ACCEPTED);
    expect_register(THRESH0 + 12'd60, 32'hffff);
    write_register(12'h012, 32'd9, ACCEPTED);
    expect_register(TAP0, 32'd9);

    // IRQ_CLEAR with nothing pending
    write_register(CTRL, IRQ_CLEAR, ACCEPTED);
    irq_clear_sent = 1'b0;
    wait_cycles(100);
    expect_status("after IRQ_CLEAR when idle", '1, 32'h0);

    // START with no capture, then writes while BUSY
    load_case("terms1");
    write_config();
    for (int index = 0; index < CONFIG_WORDS; index++)
      expect_register(config_address(index), case_config[index]);
    wait_cycles(100);
    cap_tready_seen = 1'b0;
    write_register(CTRL, START, ACCEPTED);
    write_register(TERMS, 32'd9, REFUSED);
    write_register(TAP0 + 12'd12, 32'h11, REFUSED);
    write_register(THRESH0 + 12'd28, 32'h1234, REFUSED);
    write_register(CTRL, START, REFUSED);
    write_register(CTRL, START | IRQ_CLEAR, REFUSED);
    write_register(CTRL, IRQ_CLEAR, ACCEPTED);
    irq_clear_sent = 1'b0;
    expect_status("while armed", FLAGS, 32'h1 << BUSY);
    for (int index = 0; index < CONFIG_WORDS; index++)
      expect_register(config_address(index), case_config[index]);
    if (!cap_tready_seen || ready_cycle - start_cycle > ARM_TIMEOUT)
      fail($sformatf("cap_tready not high %0d cycles after START", ARM_TIMEOUT));
    note($sformatf("cap_tready rose %0d cycles after the START write", ready_cycle - start_cycle));
    wait_cycles(1000);
    if (!cap_tready)
      fail("armed START lost without a capture");

    // the armed START takes the capture, with the configuration it was given
    finished = done_count;
    coef_received = 0;
    send_beats(0, beat_count);
    wait_done(finished);
    end_case(1'b0);

    // irq and its clear, twice in a row
    write_register(CTRL, IRQ_CLEAR, ACCEPTED);
    write_register(CTRL, IRQ_CLEAR, ACCEPTED);
    wait_status(IRQ, 1'b0, "after IRQ_CLEAR");
    if (irq)
      fail("irq still high after IRQ_CLEAR");
    irq_clear_sent = 1'b0;
    write_register(TERMS, 32'd16, ACCEPTED);
    expect_register(TERMS, 32'd16);
  endtask

  // Observed samples of zero give m = 0, so every candidate column is its threshold, constant. With
  // thresholds of 8 b and a residual of (32, -16) in eight samples, no correlation reaches 2^16 LSBs,
  // and the exact squares must still select threshold 15 at tap 0 (candidate 15, lowest of six ties).
  // The coefficient (68, -35) follows from the norm 29,491,200, inv 1,581,664 and p = (45, -23).
  task automatic test_small_correlation();
    int finished = done_count;
    case_name = "small_correlation";
    case_config[0] = 32'd1;
    for (int index = 1; index < CONFIG_WORDS; index++)
      case_config[index] = index < 7 ? reset_value(index) : 32'(8 * (index - 7));
    beat_count = 512;
    for (int index = 0; index < beat_count; index++)
      case_beats[index] = {2'b00, 1'b1, index == beat_count - 1, 32'h0, index < 8 ? {16'hffe0, 16'h0040} : 32'h0};
    expect_count = 1;
    case_expect[0] = {2'b00, 1'b1, 1'b1, 21'b0, 7'd15, 18'h3ffdd, 18'h00044};
    expect_early_stop = 1'b0;
    expect_bad_capture = 1'b0;
    begin_case();
    wait_done(finished);
    end_case(1'b1);
  endtask

  task automatic test_limits();
    run_case("winner95");
    run_case("fullscale");
    run_case("early_stop");
    run_case("zero_terms");
    run_case("terms1");
    run_case("real_only");
    run_case("taps7");
    run_case("winner91");
    run_case("rounding_tie");
  endtask

  // MAIN
  initial begin : main
    int seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    void'($value$plusargs("seed=%d", seed));
    random_state[0] = 32'(seed) ^ 32'h9e3779b9;
    random_state[1] = 32'(seed) ^ 32'h7f4a7c15;

    repeat (24) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    repeat (8) @(negedge pclk);
    wait_status(CORE_RESET, 1'b0, "after the first reset");

    case (test_name)
      "workload": test_workload();
      "terms16": test_terms16();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "capture_errors": test_capture_errors();
      "config": test_config();
      "limits": test_limits();
      "small_correlation": test_small_correlation();
      default: fail({"unknown test ", test_name});
    endcase

    wait_cycles(100);
    if (solve_pending || start_armed)
      fail("a solve is still pending at the end of the run");
    note($sformatf("%s: %0d solves, %0d coefficient beats compared", test_name, solves, coef_compared));
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
