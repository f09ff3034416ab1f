`timescale 1ns/1ps

module sram_guard_tb;

  // TIMING
  localparam real FAST_NS = 0.943;
  localparam real SLOW_NS = 10.0;
  localparam int SCAN_CYCLES = 8;
  localparam int MAX_REPORTS = 10;

  // CASES
  localparam int BACK_TO_BACK = 0;
  localparam int IDLE_AFTER_READ = 1;
  localparam int FIRST_ACCESS = 2;
  localparam int PERIOD_CHANGE = 3;
  localparam int SCAN_SHIFT = 4;
  localparam int CASES = 5;
  localparam int WRAPPERS = 3;

  // PORTS
  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [7:0] addr = '0;
  logic [255:0] wdata = '0;
  wire [255:0] rdata_64x256;
  wire [255:0] rdata_256x256;
  wire [63:0] rdata_256x64;

  sram_64x256 u_64x256 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr[5:0]),
    .wdata   (wdata),
    .rdata   (rdata_64x256)
  );

  sram_256x256 u_256x256 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata_256x256)
  );

  sram_256x64 u_256x64 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata[63:0]),
    .rdata   (rdata_256x64)
  );

  // CLOCK
  // The period is read at the rising edge, so a change of period always starts a whole cycle.
  real period_ns = FAST_NS;

  initial begin : core_clock
    real half_ns;
    #(FAST_NS / 2.0);
    forever begin
      half_ns = period_ns / 2.0;
      clk = 1'b1;
      #(half_ns) clk = 1'b0;
      #(half_ns);
    end
  end

  // DRIVERS
  // The stimulus sets these and a register drives the ports. Nonblocking writes from the initial block
  // itself reach the gated macro clock edge in Verilator, which then sees the next access.
  logic next_ce = 1'b0;
  logic next_we = 1'b0;
  logic [7:0] next_addr = '0;
  logic [255:0] next_wdata = '0;
  logic next_scan_en = 1'b0;

  always @(posedge clk) begin
    ce <= next_ce;
    we <= next_we;
    addr <= next_addr;
    wdata <= next_wdata;
    scan_en <= next_scan_en;
  end

  // SAMPLES
  // Read data is taken at the rising edge, as the register that consumes it would take it.
  logic [255:0] sample [WRAPPERS];

  always @(posedge clk) begin
    sample[0] <= rdata_64x256;
    sample[1] <= rdata_256x256;
    sample[2] <= {192'b0, rdata_256x64};
  end

  // MACRO CLOCK PULSES
  int pulses [WRAPPERS] = '{0, 0, 0};

  always @(posedge u_64x256.macro_clock) pulses[0]++;
  always @(posedge u_256x256.macro_clock) pulses[1]++;
  always @(posedge u_256x64.macro_clock) pulses[2]++;

  // RESULTS
  string wrapper_name [WRAPPERS] = '{"sram_64x256", "sram_256x256", "sram_256x64"};
  string case_name [CASES] = '{
    "write and read back to back",
    "read followed by ce low",
    "first access after start",
    "period change 0.943 to 10 ns and back",
    "scan shift"
  };
  int checks [CASES][WRAPPERS];
  int failures [CASES][WRAPPERS];
  int reports = 0;
  int current_case = FIRST_ACCESS;

  function automatic logic [255:0] wrapper_word(input int wrapper, input logic [255:0] word);
    return wrapper == 2 ? {192'b0, word[63:0]} : word;
  endfunction

  // Under Verilator (two-state, --x-assign unique) an unknown word is a fixed random value instead.
  function automatic bit is_stale(input logic [255:0] value, input logic [255:0] word);
`ifdef VERILATOR
    return value != word;
`else
    return $isunknown(value);
`endif
  endfunction

  task automatic record(input int case_index, input int wrapper, input bit passed, input string message);
    checks[case_index][wrapper]++;
    if (!passed) begin
      failures[case_index][wrapper]++;
      reports++;
      if (reports <= MAX_REPORTS)
        $display("sram guard: ERROR %s at %0.3f ns, %s", wrapper_name[wrapper], $realtime, message);
    end
  endtask

  function automatic string read_message(input string what, input int wrapper, input logic [7:0] address);
    return $sformatf("%s at address %0d, sampled %h", what, address, sample[wrapper]);
  endfunction

  // ACCESSES
  // Each access is driven at one rising edge and reaches the macros at the next. Its read data is sampled
  // at the edge after that, and if the following cycle has ce low, the sample one edge later must be stale.
  logic [255:0] reference [256];
  bit written [256];
  bit scan_mode = 1'b0;

  // The last three accesses, latest first, as driven before this edge.
  bit access_enable [3];
  bit access_known [3];
  logic [7:0] access_address [3];
  logic [255:0] access_word [3];
  int access_case [3];

  task automatic cycle(input bit enable, input bit write, input logic [7:0] address, input logic [255:0] data);
    next_ce = enable;
    next_we = write;
    next_addr = address;
    next_wdata = data;
    next_scan_en = scan_mode;
    @(posedge clk);

    if (enable && write) begin
      reference[address] = data;
      written[address] = 1'b1;
    end

    @(negedge clk);

    // Read data in the cycle after the read
    if (access_known[1]) begin
      for (int w = 0; w < WRAPPERS; w++)
        record(access_case[1], w, sample[w] === wrapper_word(w, access_word[1]),
               read_message("read data not valid in the cycle after the read", w, access_address[1]));
    end

    // Stale data one cycle late
    if (access_known[2] && !access_enable[1]) begin
      for (int w = 0; w < WRAPPERS; w++)
        record(access_case[2], w, is_stale(sample[w], wrapper_word(w, access_word[2])),
               read_message("read data still valid one cycle late after ce low", w, access_address[2]));
    end

    for (int h = 2; h > 0; h--) begin
      access_enable[h] = access_enable[h - 1];
      access_known[h] = access_known[h - 1];
      access_address[h] = access_address[h - 1];
      access_word[h] = access_word[h - 1];
      access_case[h] = access_case[h - 1];
    end
    access_enable[0] = enable;
    access_known[0] = enable && !write && written[address];
    access_address[0] = address;
    access_word[0] = reference[address];
    access_case[0] = current_case;
  endtask

  task automatic write_word(input logic [7:0] address);
    logic [255:0] data;
    for (int part = 0; part < 8; part++)
      data[32 * part +: 32] = $urandom;
    cycle(1'b1, 1'b1, address, data);
  endtask

  task automatic read_word(input logic [7:0] address);
    cycle(1'b1, 1'b0, address, '0);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) cycle(1'b0, 1'b0, '0, '0);
  endtask

  // SEQUENCES
  task automatic back_to_back(input logic [7:0] base);
    write_word(base);
    write_word(base + 8'd1);
    read_word(base);
    read_word(base + 8'd1);
    read_word(base);
    write_word(base);
    read_word(base);
    write_word(base + 8'd2);
  endtask

  task automatic idle_after_read(input logic [7:0] base);
    write_word(base);
    write_word(base + 8'd1);
    read_word(base);
    idle(1);
    read_word(base + 8'd1);
    idle(2);
    read_word(base);
    idle(3);
  endtask

  // Counts macro clock pulses over a run of cycles with ce low.
  task automatic count_idle_pulses(input int expected);
    int earlier [WRAPPERS];
    for (int w = 0; w < WRAPPERS; w++)
      earlier[w] = pulses[w];
    idle(SCAN_CYCLES);
    for (int w = 0; w < WRAPPERS; w++)
      record(SCAN_SHIFT, w, pulses[w] - earlier[w] == expected,
             $sformatf("%0d macro clock pulses in %0d idle cycles, %0d expected", pulses[w] - earlier[w],
                       SCAN_CYCLES, expected));
  endtask

  // STIMULUS
  bit finished = 1'b0;
  bit failed = 1'b0;

  initial begin : stimulus
    for (int h = 0; h < 3; h++) begin
      access_enable[h] = 1'b0;
      access_known[h] = 1'b0;
    end
    for (int a = 0; a < 256; a++)
      written[a] = 1'b0;
    for (int c = 0; c < CASES; c++) begin
      for (int w = 0; w < WRAPPERS; w++) begin
        checks[c][w] = 0;
        failures[c][w] = 0;
      end
    end

    // No access before this one, so no high phase of the macro clock has been seen.
    current_case = FIRST_ACCESS;
    idle(3);
    write_word(8'd1);
    read_word(8'd1);
    idle(3);

    current_case = BACK_TO_BACK;
    back_to_back(8'd4);
    idle(3);

    current_case = IDLE_AFTER_READ;
    idle_after_read(8'd8);

    // The period changes only in idle cycles, except for one read in the last short cycle.
    current_case = PERIOD_CHANGE;
    period_ns = SLOW_NS;
    idle(2);
    back_to_back(8'd12);
    idle_after_read(8'd16);
    period_ns = FAST_NS;
    idle(2);
    back_to_back(8'd20);
    idle_after_read(8'd24);
    write_word(8'd28);
    read_word(8'd28);
    idle(1);
    period_ns = SLOW_NS;
    idle(3);
    period_ns = FAST_NS;
    idle(2);
    back_to_back(8'd32);
    idle(3);

    // In scan shift the macro is clocked in every cycle, whatever ce is.
    current_case = SCAN_SHIFT;
    scan_mode = 1'b1;
    back_to_back(8'd36);
    idle_after_read(8'd40);
    count_idle_pulses(SCAN_CYCLES);
    scan_mode = 1'b0;
    idle(2);
    count_idle_pulses(0);

    // REPORT
    for (int c = 0; c < CASES; c++) begin
      for (int w = 0; w < WRAPPERS; w++) begin
        $display("sram guard: case %0d, %s, %s: %0d checks, %0d failures", c + 1, case_name[c], wrapper_name[w],
                 checks[c][w], failures[c][w]);
        if (checks[c][w] == 0 || failures[c][w] != 0)
          failed = 1'b1;
      end
    end

    finished = 1'b1;
    if (failed)
      $fatal(1, "SRAM GUARD FAIL");
    $finish;
  end

  // The verdict comes last, after the simulator's own $finish line. Verilator skips final blocks after
  // $fatal, so there the message of $fatal carries it.
  final begin
    if (finished && !failed)
      $display("SRAM GUARD PASS");
    else
      $display("SRAM GUARD FAIL");
  end

endmodule
