  // clocks and resets
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  real period_ns;

  // tile ports
  logic [3:0] tile_in_valid;
  logic [3:0] tile_in_ready;
  logic [255:0] tile_in_data;
  logic [3:0] tile_in_last;
  logic [3:0] tile_in_empty;
  logic [3:0] tile_out_valid;
  logic [3:0] tile_out_ready;
  logic [255:0] tile_out_data;
  logic [3:0] tile_out_last;
  logic [3:0] tile_out_empty;

  // nic ports
  logic nic_tx_valid;
  logic [127:0] nic_tx_data;
  logic [1:0] nic_tx_keep;
  logic nic_tx_last;
  logic [3:0] nic_tx_step;
  logic nic_tx_credit;
  logic nic_rx_valid;
  logic [127:0] nic_rx_data;
  logic [1:0] nic_rx_keep;
  logic nic_rx_last;
  logic [3:0] nic_rx_step;
  logic nic_rx_credit;
  logic [3:0] nic_rx_credit_step;
  logic nic_link_up;

  // axi4-lite, power, interrupt, test
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic irq;
  logic pm_off_req;
  logic pm_off_ack;
  logic test_mode;
  logic scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  periyar_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .tile_in_valid(tile_in_valid),
    .tile_in_ready(tile_in_ready),
    .tile_in_data(tile_in_data),
    .tile_in_last(tile_in_last),
    .tile_in_empty(tile_in_empty),
    .tile_out_valid(tile_out_valid),
    .tile_out_ready(tile_out_ready),
    .tile_out_data(tile_out_data),
    .tile_out_last(tile_out_last),
    .tile_out_empty(tile_out_empty),
    .nic_tx_valid(nic_tx_valid),
    .nic_tx_data(nic_tx_data),
    .nic_tx_keep(nic_tx_keep),
    .nic_tx_last(nic_tx_last),
    .nic_tx_step(nic_tx_step),
    .nic_tx_credit(nic_tx_credit),
    .nic_rx_valid(nic_rx_valid),
    .nic_rx_data(nic_rx_data),
    .nic_rx_keep(nic_rx_keep),
    .nic_rx_last(nic_rx_last),
    .nic_rx_step(nic_rx_step),
    .nic_rx_credit(nic_rx_credit),
    .nic_rx_credit_step(nic_rx_credit_step),
    .nic_link_up(nic_link_up),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .pm_off_req(pm_off_req),
    .pm_off_ack(pm_off_ack),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks from one time base
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // inputs at rest, both resets asserted
  task automatic reset_inputs();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    pm_off_req = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tile_in_valid = '0;
    tile_in_data = '0;
    tile_in_last = '0;
    tile_in_empty = '0;
    tile_out_ready = '0;
    nic_tx_credit = 1'b0;
    nic_rx_valid = 1'b0;
    nic_rx_data = '0;
    nic_rx_keep = '0;
    nic_rx_last = 1'b0;
    nic_rx_step = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
  endtask

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_irq(int limit);
    int waited;
    waited = 0;
    while (irq !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        give_up("timed out waiting for irq");
    end
  endtask

  task automatic wait_power_off();
    int waited;
    waited = 0;
    while (pm_off_ack !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 20000)
        give_up("pm_off_ack did not rise");
    end
  endtask
