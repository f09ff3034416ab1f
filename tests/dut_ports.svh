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
  wire [7:0] scan_out;

  // The bench declares coef_tready ahead of this file, since one sink drives it and another ties it high.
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
    .scan_in     (8'b0),
    .scan_out    (scan_out),
    .scan_en     (1'b0),
    .test_mode   (1'b0)
  );
