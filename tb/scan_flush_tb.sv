`timescale 1ns/1ps

module scan_flush_tb;

`ifdef SCAN_FLUSH_TOP
  localparam int CHAINS = 18;
`else
  localparam int CHAINS = 4;
`endif

  localparam real SCAN_PERIOD_NS = 10.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int          length [CHAINS];
  logic [30:0] send_state [CHAINS];
  logic [30:0] check_state [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          given;
  int          longest;
  int          cycles;
  int          failed;
  logic        expected;

  always #(SCAN_PERIOD_NS / 2) clk = ~clk;

`ifdef SCAN_FLUSH_TOP
  // axi_clk 1 ns behind clk
  // Both pins carry the tester clock in shift. The lag stands for a late
  // axi_clk tree, so a crossing from clk registers into axi_clk registers
  // loses a bit unless its lockup latch holds it.
  localparam real AXI_LAG_NS = 1.0;

  logic axi_clk = 1'b0;

  initial begin
    #(AXI_LAG_NS);
    forever #(SCAN_PERIOD_NS / 2) axi_clk = ~axi_clk;
  end
`endif

  // shift mode: both clock pins on the tester clock, resets released
`ifdef SCAN_FLUSH_TOP
  periyar_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(1'b1),
    .axi_rst_n(1'b1),
    .tile_in_valid(4'b0),
    .tile_in_ready(),
    .tile_in_data(256'b0),
    .tile_in_last(4'b0),
    .tile_in_empty(4'b0),
    .tile_out_valid(),
    .tile_out_ready(4'b0),
    .tile_out_data(),
    .tile_out_last(),
    .tile_out_empty(),
    .nic_tx_valid(),
    .nic_tx_data(),
    .nic_tx_keep(),
    .nic_tx_last(),
    .nic_tx_step(),
    .nic_tx_credit(1'b0),
    .nic_rx_valid(1'b0),
    .nic_rx_data(128'b0),
    .nic_rx_keep(2'b0),
    .nic_rx_last(1'b0),
    .nic_rx_step(4'b0),
    .nic_rx_credit(),
    .nic_rx_credit_step(),
    .nic_link_up(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'b0),
    .s_axi_awprot(3'b0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'b0),
    .s_axi_wstrb(4'b0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'b0),
    .s_axi_arprot(3'b0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .irq(),
    .pm_off_req(1'b0),
    .pm_off_ack(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  periyar_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(4'b0),
    .in_ready(),
    .in_data(256'b0),
    .in_last(4'b0),
    .in_empty(4'b0),
    .in_bound(128'b0),
    .in_bound_valid(4'b0),
    .peer_valid(1'b0),
    .peer_ready(),
    .peer_data(64'b0),
    .peer_last(1'b0),
    .peer_empty(1'b0),
    .out_valid(),
    .out_ready(1'b0),
    .out_data(),
    .out_last(),
    .out_empty(),
    .cmd_valid(1'b0),
    .cmd_op(2'b0),
    .cmd_k(8'b0),
    .status_busy(),
    .status_done(),
    .bist_start(1'b0),
    .bist_busy(),
    .bist_done(),
    .bist_fail(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // x^31 + x^28 + 1, one bit a shift
  function automatic logic [30:0] advance(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  initial begin
    // chain lengths from the flow's chain listing
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("SCAN FLUSH FAIL no length given for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = given;
      if (length[chain] > longest)
        longest = length[chain];
      send_state[chain] = 31'h2545f491 ^ (31'(chain) * 31'h0193a5c7);
      check_state[chain] = send_state[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Every chain is refilled with its own sequence and then emptied, so each
    // flop passes as many known bits as its chain is long.
    cycles = 2 * longest + 16;
    for (int shift = 0; shift < cycles; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        // Each SDFH stage inverts, so an odd chain returns the sequence inverted.
        if (shift >= length[chain]) begin
          expected = check_state[chain][30] ^ length[chain][0];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = shift;
            mismatches[chain]++;
          end
          compared[chain]++;
          check_state[chain] = advance(check_state[chain]);
        end
        scan_in[chain] = send_state[chain][30];
        send_state[chain] = advance(send_state[chain]);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        failed++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at shift %0d",
                 chain, length[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared[chain]);
      end
    end
    if (failed != 0) begin
      $display("SCAN FLUSH FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN FLUSH PASS %0d chains, %0d shifts", CHAINS, cycles);
    $finish;
  end

endmodule
