`timescale 1ns/1ps

module xprop_tb;

  // TIMING
  localparam real CLK_NS = 0.943;
  localparam real PCLK_NS = 10.0;
  localparam real PCLK_START_NS = 3.217;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int CORE_RELEASE_DELAY = 10;          // clk cycles between the APB and the core reset release
  localparam int GRACE_CYCLES = 4;                 // edges of its own clock that each reset is held before checks start
  localparam int APB_TIMEOUT = 50;
  localparam int ARM_TIMEOUT = 500;
  localparam int CAPTURE_BEATS = 8;
  localparam int IDLE_CYCLES = 300;
  localparam int MAX_REPORTS = 10;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] TERMS = 12'h008;
  localparam logic [11:0] TAP0 = 12'h010;
  localparam logic [11:0] THRESH0 = 12'h040;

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

  // CLOCKS
  initial begin : core_clock
    forever begin
      #(CLK_NS / 2.0) clk = 1'b1;
      #(CLK_NS / 2.0) clk = 1'b0;
    end
  end

  initial begin : apb_clock
    #(PCLK_START_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0) pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  int core_reset_edges = 0;
  int apb_reset_edges = 0;
  bit checking = 1'b0;
  int unknowns = 0;
  int core_checks = 0;
  int apb_checks = 0;

  always @(posedge clk) begin
    if (!rst_n && core_reset_edges < GRACE_CYCLES)
      core_reset_edges <= core_reset_edges + 1;
  end

  always @(posedge pclk) begin
    if (!presetn && apb_reset_edges < GRACE_CYCLES)
      apb_reset_edges <= apb_reset_edges + 1;
  end

  always @(negedge clk) begin
    if (core_reset_edges >= GRACE_CYCLES && apb_reset_edges >= GRACE_CYCLES)
      checking <= 1'b1;
  end

  task automatic report_unknown(input string name, input logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS)
        $display("XPROP unknown %s at %0t ps", name, $realtime);
    end
  endtask

  // Core outputs are sampled in the middle of the clk cycle, APB outputs in the middle of the pclk cycle.
  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      report_unknown("cap_tready", cap_tready);
      report_unknown("coef_tvalid", coef_tvalid);
      report_unknown("coef_tlast", coef_tlast);
      report_unknown("done", done);
      report_unknown("irq", irq);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      apb_checks++;
      report_unknown("apb_ready", apb_ready);
      report_unknown("apb_slverr", apb_slverr);
    end
  end

  // APB ACCESS
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= data;
    @(posedge pclk);
    apb_enable <= 1'b1;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > APB_TIMEOUT) begin
        $display("XPROP FAIL: no apb_ready for the access to 0x%03h", address);
        $finish;
      end
    end while (apb_ready !== 1'b1);
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'b0;
  endtask

  // STIMULUS
  initial begin : stimulus
    int waited = 0;

    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    presetn <= 1'b1;
    repeat (CORE_RELEASE_DELAY) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge pclk);

    apb_access(1'b1, TERMS, 32'd4);
    for (int t = 0; t < 6; t++)
      apb_access(1'b1, TAP0 + 12'(4 * t), 32'(t + 1));
    for (int b = 0; b < 4; b++)
      apb_access(1'b1, THRESH0 + 12'(4 * b), 32'(2048 * b + 512));
    apb_access(1'b0, STATUS, '0);
    apb_access(1'b1, CTRL, 32'h1);

    // A short capture, ended early by cap_tlast, which the core rejects.
    while (cap_tready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > ARM_TIMEOUT) begin
        $display("XPROP FAIL: cap_tready not high %0d cycles after START", ARM_TIMEOUT);
        $finish;
      end
    end
    for (int beat = 0; beat < CAPTURE_BEATS; beat++) begin
      cap_tdata <= {16'(1000 * beat), 16'(-500 * beat), 16'(700 * beat), 16'(300 * beat)};
      cap_tvalid <= 1'b1;
      cap_tlast <= beat == CAPTURE_BEATS - 1;
      do @(posedge clk); while (cap_tready !== 1'b1);
    end
    cap_tvalid <= 1'b0;
    cap_tlast <= 1'b0;

    apb_access(1'b0, STATUS, '0);
    apb_access(1'b1, CTRL, 32'h2);
    repeat (IDLE_CYCLES) @(posedge clk);

    if (core_checks == 0 || apb_checks == 0)
      $display("XPROP FAIL: no output was checked");
    else if (unknowns > 0)
      $display("XPROP FAIL: %0d unknown control output samples", unknowns);
    else
      $display("XPROP PASS: %0d core and %0d APB samples after reset, none unknown", core_checks, apb_checks);
    $finish;
  end

endmodule
