module axi_regs (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  output logic        start_command,
  output logic        abort_command,
  output logic        bist_command,
  output logic [7:0]  config_k,
  output logic [3:0]  config_steps,

  input  logic        job_busy,
  input  logic        bist_busy,
  input  logic        slices_off,
  input  logic        link_up,
  input  logic [3:0]  phase,
  input  logic [3:0]  step,
  input  logic        done_event,
  input  logic        aborted_event,
  input  logic        bist_done_event,
  input  logic        core_reset_event,
  input  logic [8:0]  error_event,
  input  logic        step_cycles_write,
  input  logic [11:0] step_cycles,
  input  logic        bist_result_write,
  input  logic [41:0] bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h5053_4152;

  localparam logic [9:0] ADDRESS_ID = 10'd0;
  localparam logic [9:0] ADDRESS_CONTROL = 10'd1;
  localparam logic [9:0] ADDRESS_CONFIG = 10'd2;
  localparam logic [9:0] ADDRESS_STATUS = 10'd3;
  localparam logic [9:0] ADDRESS_EVENTS = 10'd4;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'd5;
  localparam logic [9:0] ADDRESS_ERROR = 10'd6;
  localparam logic [9:0] ADDRESS_STEP_CYCLES = 10'd7;
  localparam logic [9:0] ADDRESS_BIST_FAIL0 = 10'd8;
  localparam logic [9:0] ADDRESS_BIST_FAIL1 = 10'd9;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        awvalid_q;
  logic [9:0]  awaddr_q;
  logic        wvalid_q;
  logic [11:0] wdata_q;
  logic [1:0]  wstrb_q;
  logic        arvalid_q;
  logic [9:0]  araddr_q;

  logic        write_ready;
  logic        write_offered;
  logic        write_accepted;
  logic        bvalid_q;
  logic        read_ready;
  logic        read_offered;
  logic        read_accepted;
  logic        rvalid_q;
  logic        ports_open;

  logic [4:0]  events;
  logic [4:0]  irq_enable;
  logic [8:0]  errors;
  logic [11:0] step_cycles_q;
  logic [41:0] bist_fail_q;
  logic [4:0]  event_set;
  logic [4:0]  event_clear;
  logic [8:0]  error_clear;
  logic        write_events;
  logic        write_errors;
  logic [31:0] read_value;
  logic        unused_inputs;
  logic        irq_q;

  // only bits 11:0 of any register are writable
  assign unused_inputs = ^{s_axi_awprot, s_axi_arprot, s_axi_awaddr[1:0], s_axi_araddr[1:0],
                           s_axi_wdata[31:12], s_axi_wstrb[3:2]};

  // pin registers
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
      awaddr_q <= 10'd0;
      wdata_q <= 12'd0;
      wstrb_q <= 2'd0;
      araddr_q <= 10'd0;
    end else begin
      awvalid_q <= s_axi_awvalid;
      wvalid_q <= s_axi_wvalid;
      arvalid_q <= s_axi_arvalid;
      awaddr_q <= s_axi_awaddr[11:2];
      wdata_q <= s_axi_wdata[11:0];
      wstrb_q <= s_axi_wstrb[1:0];
      araddr_q <= s_axi_araddr[11:2];
    end
  end

  // no transfer is taken while either domain is in reset
  assign ports_open = rst_n & core_rst_n;
  assign s_axi_awready = write_ready & ports_open;
  assign s_axi_wready = write_ready & ports_open;
  assign s_axi_arready = read_ready & ports_open;
  assign s_axi_bvalid = bvalid_q & rst_n;
  assign s_axi_rvalid = rvalid_q & rst_n;
  assign irq = irq_q & rst_n;

  // ready is offered for one cycle, and the valid held by the master then completes the transfer
  assign write_accepted = write_offered & awvalid_q & wvalid_q;
  assign read_accepted = read_offered & arvalid_q;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_offered <= 1'b0;
      bvalid_q <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      write_ready <= awvalid_q && wvalid_q && core_rst_n && !write_ready && !write_offered && !bvalid_q;
      write_offered <= s_axi_awready;
      if (write_accepted) begin
        bvalid_q <= 1'b1;
        s_axi_bresp <= (awaddr_q > ADDRESS_BIST_FAIL1) ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_offered <= 1'b0;
      rvalid_q <= 1'b0;
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      read_ready <= arvalid_q && core_rst_n && !read_ready && !read_offered && !rvalid_q;
      read_offered <= s_axi_arready;
      if (read_accepted) begin
        rvalid_q <= 1'b1;
        s_axi_rdata <= read_value;
        s_axi_rresp <= (araddr_q > ADDRESS_BIST_FAIL1) ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    case (araddr_q)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONFIG: read_value = {20'd0, config_steps, config_k};
      ADDRESS_STATUS: read_value = {20'd0, step, phase, link_up, slices_off, bist_busy, job_busy};
      ADDRESS_EVENTS: read_value = {27'd0, events};
      ADDRESS_IRQ_ENABLE: read_value = {27'd0, irq_enable};
      ADDRESS_ERROR: read_value = {23'd0, errors};
      ADDRESS_STEP_CYCLES: read_value = {20'd0, step_cycles_q};
      ADDRESS_BIST_FAIL0: read_value = bist_fail_q[31:0];
      ADDRESS_BIST_FAIL1: read_value = {22'd0, bist_fail_q[41:32]};
      default: read_value = 32'd0;
    endcase
  end

  // control and configuration
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      start_command <= 1'b0;
      abort_command <= 1'b0;
      bist_command <= 1'b0;
      config_k <= 8'd255;
      config_steps <= 4'd0;
      irq_enable <= 5'd0;
    end else begin
      start_command <= 1'b0;
      abort_command <= 1'b0;
      bist_command <= 1'b0;
      if (write_accepted && (awaddr_q == ADDRESS_CONTROL) && wstrb_q[0]) begin
        start_command <= wdata_q[0];
        abort_command <= wdata_q[1];
        bist_command <= wdata_q[2];
      end
      if (write_accepted && (awaddr_q == ADDRESS_CONFIG)) begin
        if (wstrb_q[0])
          config_k <= wdata_q[7:0];
        if (wstrb_q[1])
          config_steps <= wdata_q[11:8];
      end
      if (write_accepted && (awaddr_q == ADDRESS_IRQ_ENABLE) && wstrb_q[0])
        irq_enable <= wdata_q[4:0];
    end
  end

  // sticky events and errors, a new event wins over its clear
  assign write_events = write_accepted && (awaddr_q == ADDRESS_EVENTS);
  assign write_errors = write_accepted && (awaddr_q == ADDRESS_ERROR);
  assign event_set = {|error_event, core_reset_event, bist_done_event, aborted_event, done_event};
  assign event_clear = (write_events && wstrb_q[0]) ? wdata_q[4:0] : 5'd0;
  assign error_clear = {(write_errors && wstrb_q[1]) ? wdata_q[8] : 1'b0,
                        (write_errors && wstrb_q[0]) ? wdata_q[7:0] : 8'd0};

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      events <= 5'd0;
      errors <= 9'd0;
      irq_q <= 1'b0;
    end else begin
      events <= (events & ~event_clear) | event_set;
      errors <= (errors & ~error_clear) | error_event;
      irq_q <= |(events & irq_enable);
    end
  end

  // results kept through a core reset
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      step_cycles_q <= 12'd0;
      bist_fail_q <= 42'd0;
    end else begin
      if (step_cycles_write)
        step_cycles_q <= step_cycles;
      if (bist_result_write)
        bist_fail_q <= bist_fail;
    end
  end

endmodule
