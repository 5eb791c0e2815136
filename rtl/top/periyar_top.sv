module periyar_top (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic [3:0]   tile_in_valid,
  output logic [3:0]   tile_in_ready,
  input  logic [255:0] tile_in_data,
  input  logic [3:0]   tile_in_last,
  input  logic [3:0]   tile_in_empty,
  output logic [3:0]   tile_out_valid,
  input  logic [3:0]   tile_out_ready,
  output logic [255:0] tile_out_data,
  output logic [3:0]   tile_out_last,
  output logic [3:0]   tile_out_empty,

  output logic         nic_tx_valid,
  output logic [127:0] nic_tx_data,
  output logic [1:0]   nic_tx_keep,
  output logic         nic_tx_last,
  output logic [3:0]   nic_tx_step,
  input  logic         nic_tx_credit,
  input  logic         nic_rx_valid,
  input  logic [127:0] nic_rx_data,
  input  logic [1:0]   nic_rx_keep,
  input  logic         nic_rx_last,
  input  logic [3:0]   nic_rx_step,
  output logic         nic_rx_credit,
  output logic [3:0]   nic_rx_credit_step,
  output logic         nic_link_up,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  input  logic         pm_off_req,
  output logic         pm_off_ack,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  logic          clk_rst_n;
  logic          axi_clk_rst_n;
  logic          core_axi_rst_n;

  logic          start_command;
  logic          abort_command;
  logic          bist_command;
  logic [7:0]    config_k;
  logic [3:0]    config_steps;
  logic          job_busy;
  logic          bist_busy;
  logic [3:0]    phase;
  logic [3:0]    status_step;
  logic          done_event;
  logic          aborted_event;
  logic          bist_done_event;
  logic          core_reset_event;
  logic [8:0]    error_event;
  logic          start_accept;
  logic          abort_request;
  logic          bist_accept;
  logic          done_pulse;
  logic          aborted_pulse;
  logic          bist_done_pulse;
  logic          step_cycles_update;
  logic          bist_result_update;
  logic          step_cycles_write;
  logic [11:0]   step_cycles;
  logic          bist_result_write;
  logic [41:0]   bist_fail;

  logic          off_request;
  logic          engine_idle;
  logic          engine_free_next;
  logic          slices_ready;
  logic          slices_ready_next;
  logic          slices_open_next;
  logic          clamp_enable;
  logic          slice_reset_n;
  logic          clock_enable;
  // The floorplan's isolation gates at the slice pins take this net by name,
  // so it carries the keep attribute through synthesis.
  (* keep *)
  logic          slice_clamp_enable;
  logic          slice_rst_n;
  logic [3:0]    slice_clk;

  logic          accept;
  logic          discard;
  logic          job_start;
  logic [3:0]    tile_ended;
  logic [3:0]    order_error;
  logic [15:0]   slice_in_valid;
  logic [15:0]   slice_in_ready;
  logic [1023:0] slice_in_data;
  logic [15:0]   slice_in_last;
  logic [15:0]   slice_in_empty;
  logic [127:0]  bound;
  logic [3:0]    bound_valid;

  logic          merge_start;
  logic          merge_abort;
  logic          merge_done;
  logic          merge_first_beat;
  logic          return_select;
  logic [3:0]    merge_out_ready;

  logic          link_enable;
  logic [3:0]    step;
  logic          tx_start;
  logic          tx_done;
  logic          tx_first_beat;
  logic          rx_grant;
  logic          rx_done;
  logic          peer_start;
  logic          peer_done;
  logic          rx_step_error;
  logic          rx_overflow_error;
  logic [3:0]    nic_out_ready;
  logic [3:0]    peer_valid;
  logic [3:0]    peer_ready;
  logic [255:0]  peer_data;
  logic [3:0]    peer_last;
  logic [3:0]    peer_empty;

  logic [3:0]    slice_out_valid;
  logic [3:0]    slice_out_ready;
  logic [255:0]  slice_out_data;
  logic [3:0]    slice_out_last;
  logic [3:0]    slice_out_empty;

  logic          cmd_valid;
  logic [1:0]    cmd_op;
  logic [7:0]    cmd_k;
  logic [3:0]    slice_busy;
  logic [3:0]    slice_done;
  logic          slice_bist_start;
  logic [3:0]    slice_bist_busy;
  logic [3:0]    slice_bist_done;
  logic [39:0]   slice_bist_fail;
  logic [15:0]   slice_scan_in;
  logic [15:0]   slice_scan_out;

  logic          top_bist_start;
  logic          top_bist_busy;
  logic          top_bist_done;
  logic [1:0]    top_bist_fail;
  logic          bist_active;
  logic          bist_enable;
  logic          bist_write;
  logic [7:0]    bist_address;
  logic          bist_data;
  logic [1:0]    bist_mismatch;

  // unclamped slice outputs
  logic [15:0]   raw_in_ready;
  logic [3:0]    raw_peer_ready;
  logic [3:0]    raw_out_valid;
  logic [255:0]  raw_out_data;
  logic [3:0]    raw_out_last;
  logic [3:0]    raw_out_empty;
  logic [3:0]    raw_busy;
  logic [3:0]    raw_done;
  logic [3:0]    raw_bist_busy;
  logic [3:0]    raw_bist_done;
  logic [39:0]   raw_bist_fail;
  logic [15:0]   raw_scan_out;

  // resets
  reset_sync u_clk_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(clk_rst_n)
  );

  reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .rst_n_in(axi_rst_n),
    .test_mode(test_mode),
    .rst_n_out(axi_clk_rst_n)
  );

  // The AXI ready outputs are gated by the core reset too. This copy asserts
  // with rst_n but releases on axi_clk, so the gate is timed within axi_clk
  // and the port opens only after the core is out of reset.
  reset_sync u_core_axi_reset_sync (
    .clk(axi_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_axi_rst_n)
  );

  // registers and control
  axi_regs u_axi_regs (
    .axi_clk(axi_clk),
    .rst_n(axi_clk_rst_n),
    .core_rst_n(core_axi_rst_n),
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
    .start_command(start_command),
    .abort_command(abort_command),
    .bist_command(bist_command),
    .config_k(config_k),
    .config_steps(config_steps),
    .job_busy(job_busy),
    .bist_busy(bist_busy),
    .slices_off(pm_off_ack),
    .link_up(nic_link_up),
    .phase(phase),
    .step(status_step),
    .done_event(done_event),
    .aborted_event(aborted_event),
    .bist_done_event(bist_done_event),
    .core_reset_event(core_reset_event),
    .error_event(error_event),
    .step_cycles_write(step_cycles_write),
    .step_cycles(step_cycles),
    .bist_result_write(bist_result_write),
    .bist_fail(bist_fail)
  );

  // command judgment and events, cleared by the AXI reset alone
  job_events u_job_events (
    .clk(clk),
    .rst_n(axi_clk_rst_n),
    .core_rst_n(clk_rst_n),
    .start_command(start_command),
    .abort_command(abort_command),
    .bist_command(bist_command),
    .config_k(config_k),
    .off_request(off_request),
    .job_busy(job_busy),
    .bist_busy(bist_busy),
    .engine_free_next(engine_free_next),
    .slices_ready(slices_ready),
    .slices_ready_next(slices_ready_next),
    .slices_open_next(slices_open_next),
    .start_accept(start_accept),
    .abort_request(abort_request),
    .bist_accept(bist_accept),
    .done_pulse(done_pulse),
    .aborted_pulse(aborted_pulse),
    .bist_done_pulse(bist_done_pulse),
    .step_cycles_update(step_cycles_update),
    .bist_result_update(bist_result_update),
    .order_error(order_error),
    .rx_step_error(rx_step_error),
    .rx_overflow_error(rx_overflow_error),
    .done_event(done_event),
    .aborted_event(aborted_event),
    .bist_done_event(bist_done_event),
    .core_reset_event(core_reset_event),
    .error_event(error_event),
    .step_cycles_write(step_cycles_write),
    .bist_result_write(bist_result_write)
  );

  job_control u_job_control (
    .clk(clk),
    .rst_n(clk_rst_n),
    .start_accept(start_accept),
    .abort_request(abort_request),
    .bist_accept(bist_accept),
    .config_k(config_k),
    .config_steps(config_steps),
    .engine_idle(engine_idle),
    .engine_free_next(engine_free_next),
    .job_busy(job_busy),
    .bist_busy(bist_busy),
    .phase(phase),
    .status_step(status_step),
    .done_pulse(done_pulse),
    .aborted_pulse(aborted_pulse),
    .bist_done_pulse(bist_done_pulse),
    .step_cycles_update(step_cycles_update),
    .step_cycles(step_cycles),
    .bist_result_update(bist_result_update),
    .bist_fail(bist_fail),
    .accept(accept),
    .discard(discard),
    .job_start(job_start),
    .tile_ended(tile_ended),
    .merge_start(merge_start),
    .merge_abort(merge_abort),
    .merge_done(merge_done),
    .merge_first_beat(merge_first_beat),
    .return_select(return_select),
    .link_enable(link_enable),
    .step(step),
    .tx_start(tx_start),
    .tx_done(tx_done),
    .tx_first_beat(tx_first_beat),
    .rx_grant(rx_grant),
    .rx_done(rx_done),
    .peer_start(peer_start),
    .peer_done(peer_done),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_k(cmd_k),
    .slice_busy(slice_busy),
    .slice_done(slice_done),
    .slice_bist_start(slice_bist_start),
    .slice_bist_busy(slice_bist_busy),
    .slice_bist_done(slice_bist_done),
    .slice_bist_fail(slice_bist_fail),
    .top_bist_start(top_bist_start),
    .top_bist_busy(top_bist_busy),
    .top_bist_done(top_bist_done),
    .top_bist_fail(top_bist_fail)
  );

  power_sequencer u_power_sequencer (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(clk_rst_n),
    .pm_off_req(pm_off_req),
    .pm_off_ack(pm_off_ack),
    .engine_idle(engine_idle),
    .off_request(off_request),
    .slices_ready(slices_ready),
    .slices_ready_next(slices_ready_next),
    .slices_open_next(slices_open_next),
    .clamp_enable(clamp_enable),
    .slice_reset_n(slice_reset_n),
    .clock_enable(clock_enable)
  );

  test_control u_test_control (
    .clk(clk),
    .rst_n(clk_rst_n),
    .test_mode(test_mode),
    .clamp_enable(clamp_enable),
    .slice_reset_n(slice_reset_n),
    .slice_clamp_enable(slice_clamp_enable),
    .slice_rst_n(slice_rst_n),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .slice_scan_in(slice_scan_in),
    .slice_scan_out(slice_scan_out),
    .bist_start(top_bist_start),
    .bist_busy(top_bist_busy),
    .bist_done(top_bist_done),
    .bist_fail(top_bist_fail),
    .bist_active(bist_active),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_mismatch(bist_mismatch)
  );

  // data path
  tile_crossbar u_tile_crossbar (
    .clk(clk),
    .rst_n(clk_rst_n),
    .tile_in_valid(tile_in_valid),
    .tile_in_ready(tile_in_ready),
    .tile_in_data(tile_in_data),
    .tile_in_last(tile_in_last),
    .tile_in_empty(tile_in_empty),
    .accept(accept),
    .discard(discard),
    .job_start(job_start),
    .tile_ended(tile_ended),
    .order_error(order_error),
    .slice_in_valid(slice_in_valid),
    .slice_in_ready(slice_in_ready),
    .slice_in_data(slice_in_data),
    .slice_in_last(slice_in_last),
    .slice_in_empty(slice_in_empty),
    .bound(bound),
    .bound_valid(bound_valid)
  );

  return_merge u_return_merge (
    .clk(clk),
    .rst_n(clk_rst_n),
    .start(merge_start),
    .abort(merge_abort),
    .done(merge_done),
    .first_beat(merge_first_beat),
    .slice_out_valid(slice_out_valid),
    .slice_out_ready(merge_out_ready),
    .slice_out_data(slice_out_data),
    .slice_out_last(slice_out_last),
    .slice_out_empty(slice_out_empty),
    .tile_out_valid(tile_out_valid),
    .tile_out_ready(tile_out_ready),
    .tile_out_data(tile_out_data),
    .tile_out_last(tile_out_last),
    .tile_out_empty(tile_out_empty)
  );

  nic_exchange u_nic_exchange (
    .clk(clk),
    .rst_n(clk_rst_n),
    .link_enable(link_enable),
    .step(step),
    .tx_start(tx_start),
    .tx_done(tx_done),
    .tx_first_beat(tx_first_beat),
    .rx_grant(rx_grant),
    .rx_done(rx_done),
    .peer_start(peer_start),
    .peer_done(peer_done),
    .rx_step_error(rx_step_error),
    .rx_overflow_error(rx_overflow_error),
    .slice_out_valid(slice_out_valid),
    .slice_out_ready(nic_out_ready),
    .slice_out_data(slice_out_data),
    .slice_out_last(slice_out_last),
    .slice_out_empty(slice_out_empty),
    .peer_valid(peer_valid),
    .peer_ready(peer_ready),
    .peer_data(peer_data),
    .peer_last(peer_last),
    .peer_empty(peer_empty),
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
    .bist_active(bist_active),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_mismatch(bist_mismatch)
  );

  // the slices' own lists go to the return merge only in the return phase
  assign slice_out_ready = return_select ? merge_out_ready : nic_out_ready;

  // slice clocks
  clock_gate u_clock_gate_0 (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_mode),
    .gated_clk(slice_clk[0])
  );

  clock_gate u_clock_gate_1 (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_mode),
    .gated_clk(slice_clk[1])
  );

  clock_gate u_clock_gate_2 (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_mode),
    .gated_clk(slice_clk[2])
  );

  clock_gate u_clock_gate_3 (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_mode),
    .gated_clk(slice_clk[3])
  );

  // slice 0
  periyar_slice u_slice_0 (
    .clk(slice_clk[0]),
    .rst_n(slice_rst_n),
    .in_valid(slice_in_valid[3:0]),
    .in_ready(raw_in_ready[3:0]),
    .in_data(slice_in_data[255:0]),
    .in_last(slice_in_last[3:0]),
    .in_empty(slice_in_empty[3:0]),
    .in_bound(bound),
    .in_bound_valid(bound_valid),
    .peer_valid(peer_valid[0]),
    .peer_ready(raw_peer_ready[0]),
    .peer_data(peer_data[63:0]),
    .peer_last(peer_last[0]),
    .peer_empty(peer_empty[0]),
    .out_valid(raw_out_valid[0]),
    .out_ready(slice_out_ready[0]),
    .out_data(raw_out_data[63:0]),
    .out_last(raw_out_last[0]),
    .out_empty(raw_out_empty[0]),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_k(cmd_k),
    .status_busy(raw_busy[0]),
    .status_done(raw_done[0]),
    .bist_start(slice_bist_start),
    .bist_busy(raw_bist_busy[0]),
    .bist_done(raw_bist_done[0]),
    .bist_fail(raw_bist_fail[9:0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[3:0]),
    .scan_out(raw_scan_out[3:0])
  );

  slice_clamp u_clamp_0 (
    .clamp_enable(slice_clamp_enable),
    .slice_in_ready(raw_in_ready[3:0]),
    .slice_peer_ready(raw_peer_ready[0]),
    .slice_out_valid(raw_out_valid[0]),
    .slice_out_data(raw_out_data[63:0]),
    .slice_out_last(raw_out_last[0]),
    .slice_out_empty(raw_out_empty[0]),
    .slice_status_busy(raw_busy[0]),
    .slice_status_done(raw_done[0]),
    .slice_bist_busy(raw_bist_busy[0]),
    .slice_bist_done(raw_bist_done[0]),
    .slice_bist_fail(raw_bist_fail[9:0]),
    .slice_scan_out(raw_scan_out[3:0]),
    .in_ready(slice_in_ready[3:0]),
    .peer_ready(peer_ready[0]),
    .out_valid(slice_out_valid[0]),
    .out_data(slice_out_data[63:0]),
    .out_last(slice_out_last[0]),
    .out_empty(slice_out_empty[0]),
    .status_busy(slice_busy[0]),
    .status_done(slice_done[0]),
    .bist_busy(slice_bist_busy[0]),
    .bist_done(slice_bist_done[0]),
    .bist_fail(slice_bist_fail[9:0]),
    .scan_out(slice_scan_out[3:0])
  );

  // slice 1
  periyar_slice u_slice_1 (
    .clk(slice_clk[1]),
    .rst_n(slice_rst_n),
    .in_valid(slice_in_valid[7:4]),
    .in_ready(raw_in_ready[7:4]),
    .in_data(slice_in_data[511:256]),
    .in_last(slice_in_last[7:4]),
    .in_empty(slice_in_empty[7:4]),
    .in_bound(bound),
    .in_bound_valid(bound_valid),
    .peer_valid(peer_valid[1]),
    .peer_ready(raw_peer_ready[1]),
    .peer_data(peer_data[127:64]),
    .peer_last(peer_last[1]),
    .peer_empty(peer_empty[1]),
    .out_valid(raw_out_valid[1]),
    .out_ready(slice_out_ready[1]),
    .out_data(raw_out_data[127:64]),
    .out_last(raw_out_last[1]),
    .out_empty(raw_out_empty[1]),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_k(cmd_k),
    .status_busy(raw_busy[1]),
    .status_done(raw_done[1]),
    .bist_start(slice_bist_start),
    .bist_busy(raw_bist_busy[1]),
    .bist_done(raw_bist_done[1]),
    .bist_fail(raw_bist_fail[19:10]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[7:4]),
    .scan_out(raw_scan_out[7:4])
  );

  slice_clamp u_clamp_1 (
    .clamp_enable(slice_clamp_enable),
    .slice_in_ready(raw_in_ready[7:4]),
    .slice_peer_ready(raw_peer_ready[1]),
    .slice_out_valid(raw_out_valid[1]),
    .slice_out_data(raw_out_data[127:64]),
    .slice_out_last(raw_out_last[1]),
    .slice_out_empty(raw_out_empty[1]),
    .slice_status_busy(raw_busy[1]),
    .slice_status_done(raw_done[1]),
    .slice_bist_busy(raw_bist_busy[1]),
    .slice_bist_done(raw_bist_done[1]),
    .slice_bist_fail(raw_bist_fail[19:10]),
    .slice_scan_out(raw_scan_out[7:4]),
    .in_ready(slice_in_ready[7:4]),
    .peer_ready(peer_ready[1]),
    .out_valid(slice_out_valid[1]),
    .out_data(slice_out_data[127:64]),
    .out_last(slice_out_last[1]),
    .out_empty(slice_out_empty[1]),
    .status_busy(slice_busy[1]),
    .status_done(slice_done[1]),
    .bist_busy(slice_bist_busy[1]),
    .bist_done(slice_bist_done[1]),
    .bist_fail(slice_bist_fail[19:10]),
    .scan_out(slice_scan_out[7:4])
  );

  // slice 2
  periyar_slice u_slice_2 (
    .clk(slice_clk[2]),
    .rst_n(slice_rst_n),
    .in_valid(slice_in_valid[11:8]),
    .in_ready(raw_in_ready[11:8]),
    .in_data(slice_in_data[767:512]),
    .in_last(slice_in_last[11:8]),
    .in_empty(slice_in_empty[11:8]),
    .in_bound(bound),
    .in_bound_valid(bound_valid),
    .peer_valid(peer_valid[2]),
    .peer_ready(raw_peer_ready[2]),
    .peer_data(peer_data[191:128]),
    .peer_last(peer_last[2]),
    .peer_empty(peer_empty[2]),
    .out_valid(raw_out_valid[2]),
    .out_ready(slice_out_ready[2]),
    .out_data(raw_out_data[191:128]),
    .out_last(raw_out_last[2]),
    .out_empty(raw_out_empty[2]),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_k(cmd_k),
    .status_busy(raw_busy[2]),
    .status_done(raw_done[2]),
    .bist_start(slice_bist_start),
    .bist_busy(raw_bist_busy[2]),
    .bist_done(raw_bist_done[2]),
    .bist_fail(raw_bist_fail[29:20]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[11:8]),
    .scan_out(raw_scan_out[11:8])
  );

  slice_clamp u_clamp_2 (
    .clamp_enable(slice_clamp_enable),
    .slice_in_ready(raw_in_ready[11:8]),
    .slice_peer_ready(raw_peer_ready[2]),
    .slice_out_valid(raw_out_valid[2]),
    .slice_out_data(raw_out_data[191:128]),
    .slice_out_last(raw_out_last[2]),
    .slice_out_empty(raw_out_empty[2]),
    .slice_status_busy(raw_busy[2]),
    .slice_status_done(raw_done[2]),
    .slice_bist_busy(raw_bist_busy[2]),
    .slice_bist_done(raw_bist_done[2]),
    .slice_bist_fail(raw_bist_fail[29:20]),
    .slice_scan_out(raw_scan_out[11:8]),
    .in_ready(slice_in_ready[11:8]),
    .peer_ready(peer_ready[2]),
    .out_valid(slice_out_valid[2]),
    .out_data(slice_out_data[191:128]),
    .out_last(slice_out_last[2]),
    .out_empty(slice_out_empty[2]),
    .status_busy(slice_busy[2]),
    .status_done(slice_done[2]),
    .bist_busy(slice_bist_busy[2]),
    .bist_done(slice_bist_done[2]),
    .bist_fail(slice_bist_fail[29:20]),
    .scan_out(slice_scan_out[11:8])
  );

  // slice 3
  periyar_slice u_slice_3 (
    .clk(slice_clk[3]),
    .rst_n(slice_rst_n),
    .in_valid(slice_in_valid[15:12]),
    .in_ready(raw_in_ready[15:12]),
    .in_data(slice_in_data[1023:768]),
    .in_last(slice_in_last[15:12]),
    .in_empty(slice_in_empty[15:12]),
    .in_bound(bound),
    .in_bound_valid(bound_valid),
    .peer_valid(peer_valid[3]),
    .peer_ready(raw_peer_ready[3]),
    .peer_data(peer_data[255:192]),
    .peer_last(peer_last[3]),
    .peer_empty(peer_empty[3]),
    .out_valid(raw_out_valid[3]),
    .out_ready(slice_out_ready[3]),
    .out_data(raw_out_data[255:192]),
    .out_last(raw_out_last[3]),
    .out_empty(raw_out_empty[3]),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_k(cmd_k),
    .status_busy(raw_busy[3]),
    .status_done(raw_done[3]),
    .bist_start(slice_bist_start),
    .bist_busy(raw_bist_busy[3]),
    .bist_done(raw_bist_done[3]),
    .bist_fail(raw_bist_fail[39:30]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[15:12]),
    .scan_out(raw_scan_out[15:12])
  );

  slice_clamp u_clamp_3 (
    .clamp_enable(slice_clamp_enable),
    .slice_in_ready(raw_in_ready[15:12]),
    .slice_peer_ready(raw_peer_ready[3]),
    .slice_out_valid(raw_out_valid[3]),
    .slice_out_data(raw_out_data[255:192]),
    .slice_out_last(raw_out_last[3]),
    .slice_out_empty(raw_out_empty[3]),
    .slice_status_busy(raw_busy[3]),
    .slice_status_done(raw_done[3]),
    .slice_bist_busy(raw_bist_busy[3]),
    .slice_bist_done(raw_bist_done[3]),
    .slice_bist_fail(raw_bist_fail[39:30]),
    .slice_scan_out(raw_scan_out[15:12]),
    .in_ready(slice_in_ready[15:12]),
    .peer_ready(peer_ready[3]),
    .out_valid(slice_out_valid[3]),
    .out_data(slice_out_data[255:192]),
    .out_last(slice_out_last[3]),
    .out_empty(slice_out_empty[3]),
    .status_busy(slice_busy[3]),
    .status_done(slice_done[3]),
    .bist_busy(slice_bist_busy[3]),
    .bist_done(slice_bist_done[3]),
    .bist_fail(slice_bist_fail[39:30]),
    .scan_out(slice_scan_out[15:12])
  );

endmodule
