`timescale 1ns/1ps

module accept_netlist_tb;

  localparam int CASE_WORDS = 1 << 16;
  localparam int WAKE_RESET_CYCLES = 16;
  localparam int RAIL_DELAY_CYCLES = 4;
  localparam int RAIL_OFF_CYCLES = 200;
  localparam int RAIL_RAMP_CYCLES = 10;
  localparam int BIST_CYCLES_MIN = 2560;
  localparam int BIST_CYCLES_MAX = 2620;

  `include "bench_registers.svh"

  localparam logic [31:0] IRQ_MASK = 32'h13;

  `include "bench_top.svh"

  // run state
  int cycle;
  int cycle_limit;
  int failures;
  bit checking;

  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      $display("ACCEPT FAIL watchdog: run passed %0d cycles", cycle_limit);
      $finish;
    end
  end

  task automatic fail(input string message);
    $display("ACCEPT FAIL cycle %0d: %s", cycle, message);
    failures++;
    if ($test$plusargs("stop_at_failure")) begin
      $display("ACCEPT FAIL stopping at the first failure");
      $finish;
    end
    if (failures >= 40) begin
      $display("ACCEPT FAIL too many failures, stopping");
      $finish;
    end
  endtask

  task automatic give_up(input string message);
    $display("ACCEPT FAIL cycle %0d: %s", cycle, message);
    $display("ACCEPT FAIL stopping at the first hang");
    $finish;
  endtask

  // rail model, the top's start values, isolation gate outputs and the clamps' pass net, written by the runner
  // from the netlists
  int slice_registers;
  int slice_memories;
  logic clamp_enable;

  `include "rail.vh"

  // slice pins
  logic [3:0] slice_rst_n;
  logic [3:0] slice_clk;
  logic [3:0] slice_requests;
  logic [39:0] slice_pin_known;
  string slice_pin_name [10] = '{"in_ready", "peer_ready", "out_valid", "out_last", "out_empty", "status_busy",
                                 "status_done", "bist_busy", "bist_done", "bist_fail"};

  assign slice_rst_n = {dut.u_slice_3.rst_n, dut.u_slice_2.rst_n, dut.u_slice_1.rst_n, dut.u_slice_0.rst_n};
  assign slice_clk = {dut.u_slice_3.clk, dut.u_slice_2.clk, dut.u_slice_1.clk, dut.u_slice_0.clk};

`define SLICE_PINS(s) \
  assign slice_requests[s] = |{dut.u_slice_``s.in_valid, dut.u_slice_``s.peer_valid, dut.u_slice_``s.cmd_valid, \
                               dut.u_slice_``s.bist_start}; \
  assign slice_pin_known[10*s +: 10] = {^dut.u_slice_``s.bist_fail !== 1'bx, dut.u_slice_``s.bist_done !== 1'bx, \
                                        dut.u_slice_``s.bist_busy !== 1'bx, dut.u_slice_``s.status_done !== 1'bx, \
                                        dut.u_slice_``s.status_busy !== 1'bx, dut.u_slice_``s.out_empty !== 1'bx, \
                                        dut.u_slice_``s.out_last !== 1'bx, dut.u_slice_``s.out_valid !== 1'bx, \
                                        dut.u_slice_``s.peer_ready !== 1'bx, ^dut.u_slice_``s.in_ready !== 1'bx};

  `SLICE_PINS(0)
  `SLICE_PINS(1)
  `SLICE_PINS(2)
  `SLICE_PINS(3)

  function automatic string unknown_slice_pins();
    string names;
    names = "";
    for (int s = 0; s < 4; s++)
      for (int pin = 0; pin < 10; pin++)
        if (!slice_pin_known[10 * s + pin])
          names = {names, names == "" ? "" : ", ", $sformatf("u_slice_%0d.%s", s, slice_pin_name[pin])};
    return names;
  endfunction

  // clocked reset cycles of each slice since the rail last came up
  bit rail_on;
  bit early_open_seen;
  int reset_edges [4];

  always @(posedge slice_clk[0]) if (rail_on && slice_rst_n[0] === 1'b0) reset_edges[0]++;
  always @(posedge slice_clk[1]) if (rail_on && slice_rst_n[1] === 1'b0) reset_edges[1]++;
  always @(posedge slice_clk[2]) if (rail_on && slice_rst_n[2] === 1'b0) reset_edges[2]++;
  always @(posedge slice_clk[3]) if (rail_on && slice_rst_n[3] === 1'b0) reset_edges[3]++;

  task automatic switch_rail(bit on);
    if (on) begin
      rail_up();
      for (int s = 0; s < 4; s++)
        reset_edges[s] = 0;
      early_open_seen = 1'b0;
      rail_on = 1'b1;
      $display("rail on at cycle %0d", cycle);
    end else begin
      rail_on = 1'b0;
      rail_down();
      $display("rail off at cycle %0d: %0d slice registers, %0d slice SRAMs and every slice output unknown",
               cycle, slice_registers, slice_memories);
    end
  endtask

  // top outputs
  logic [255:0] top_control;
  logic [511:0] top_data;
  string top_name [24];
  int top_unknown [24];
  int top_first_unknown [24];
  bit outputs_window;
  bit job_running;

  function automatic bit is_known(input logic [255:0] value);
    return (^value) !== 1'bx;
  endfunction

  task automatic check_top_output(int number, string name, logic [255:0] value);
    top_name[number] = name;
    if (!is_known(value)) begin
      if (top_unknown[number] == 0) begin
        top_first_unknown[number] = cycle;
        fail({name, " unknown while the slices are off or in their power-on reset"});
      end
      top_unknown[number]++;
    end
  endtask

  task automatic check_top_outputs();
    check_top_output(0, "tile_in_ready", tile_in_ready);
    check_top_output(1, "tile_out_valid", tile_out_valid);
    check_top_output(2, "tile_out_data", tile_out_data);
    check_top_output(3, "tile_out_last", tile_out_last);
    check_top_output(4, "tile_out_empty", tile_out_empty);
    check_top_output(5, "nic_tx_valid", nic_tx_valid);
    check_top_output(6, "nic_tx_data", nic_tx_data);
    check_top_output(7, "nic_tx_keep", nic_tx_keep);
    check_top_output(8, "nic_tx_last", nic_tx_last);
    check_top_output(9, "nic_tx_step", nic_tx_step);
    check_top_output(10, "nic_rx_credit", nic_rx_credit);
    check_top_output(11, "nic_rx_credit_step", nic_rx_credit_step);
    check_top_output(12, "nic_link_up", nic_link_up);
    check_top_output(13, "s_axi_awready", s_axi_awready);
    check_top_output(14, "s_axi_wready", s_axi_wready);
    check_top_output(15, "s_axi_bvalid", s_axi_bvalid);
    check_top_output(16, "s_axi_bresp", s_axi_bresp);
    check_top_output(17, "s_axi_arready", s_axi_arready);
    check_top_output(18, "s_axi_rvalid", s_axi_rvalid);
    check_top_output(19, "s_axi_rdata", s_axi_rdata);
    check_top_output(20, "s_axi_rresp", s_axi_rresp);
    check_top_output(21, "irq", irq);
    check_top_output(22, "pm_off_ack", pm_off_ack);
    check_top_output(23, "scan_out", scan_out);
  endtask

  // power sequence checks, sampled between edges
  logic previous_clamp;
  logic [3:0] previous_rst_n;
  logic previous_ack;
  int clamp_close_cycle;
  int reset_assert_cycle;
  int ack_rise_cycle;
  int clamp_open_cycle;
  int reset_release_cycle;
  int ack_fall_cycle;
  int power_ons;
  int power_offs;
  int fewest_reset_edges;
  int open_reset_edges;
  bit power_on_window;
  int unknown_pin_cycles;
  int clamped_cycles;

  function automatic string open_isolation();
    string names;
    int count;
    names = "";
    count = 0;
    for (int i = 0; i < ISOLATED_OUTPUTS; i++)
      if (isolated_outputs[i] !== 1'b0) begin
        if (count < 4)
          names = {names, names == "" ? "" : ", ", $sformatf("%s is %b", isolated_names[i], isolated_outputs[i])};
        count++;
      end
    if (count > 4)
      names = {names, $sformatf(" and %0d more", count - 4)};
    return names;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      fewest_reset_edges = reset_edges[0];
      for (int s = 1; s < 4; s++)
        if (reset_edges[s] < fewest_reset_edges)
          fewest_reset_edges = reset_edges[s];

      if (clamp_enable !== 1'b0 && clamp_enable !== 1'b1)
        fail("clamp enable unknown");
      if (!rail_on && clamp_enable !== 1'b1)
        fail("clamps open while the rail is off");
      if (!rail_on && slice_rst_n !== 4'b0)
        fail($sformatf("slice reset %b released while the rail is off", slice_rst_n));

      // power off: clamps, then slice reset, then pm_off_ack
      if (previous_clamp === 1'b0 && clamp_enable === 1'b1) begin
        clamp_close_cycle = cycle;
        if (job_running)
          fail("clamps closed while a job runs");
        if (slice_rst_n !== 4'b1111)
          fail("clamps closed after the slice reset was asserted");
      end
      if (previous_rst_n === 4'b1111 && slice_rst_n !== 4'b1111) begin
        reset_assert_cycle = cycle;
        if (previous_clamp !== 1'b1)
          fail("slice reset asserted before the clamps had closed");
      end
      if (previous_ack === 1'b0 && pm_off_ack === 1'b1) begin
        ack_rise_cycle = cycle;
        power_offs++;
        if (clamp_enable !== 1'b1 || slice_rst_n !== 4'b0)
          fail("pm_off_ack rose before the clamps closed and the slices were reset");
        else
          $display("power off %0d: clamps closed at cycle %0d, slice reset at %0d, pm_off_ack at %0d",
                   power_offs, clamp_close_cycle, reset_assert_cycle, ack_rise_cycle);
      end

      // power on: 16 clocked reset cycles, clamps open, reset released, then pm_off_ack falls
      if (previous_clamp === 1'b1 && clamp_enable === 1'b0) begin
        clamp_open_cycle = cycle;
        open_reset_edges = fewest_reset_edges;
        power_on_window = 1'b1;
        if (!rail_on)
          fail("clamps opened while the rail is off");
        if (slice_rst_n !== 4'b0)
          fail($sformatf("clamps opened after the slice reset was released (%b)", slice_rst_n));
      end
      // a level check, so that clamps which never closed are caught as well
      if (rail_on && clamp_enable === 1'b0 && fewest_reset_edges < WAKE_RESET_CYCLES && !early_open_seen) begin
        early_open_seen = 1'b1;
        fail($sformatf("clamps open after %0d clocked slice reset cycles since the rail came up, expected at least %0d",
                       fewest_reset_edges, WAKE_RESET_CYCLES));
      end
      if (previous_rst_n !== 4'b1111 && slice_rst_n === 4'b1111) begin
        reset_release_cycle = cycle;
        if (previous_clamp !== 1'b0)
          fail("slice reset released before the clamps had opened");
        if (fewest_reset_edges < WAKE_RESET_CYCLES)
          fail($sformatf("slice reset released after %0d clocked cycles, expected at least %0d",
                         fewest_reset_edges, WAKE_RESET_CYCLES));
      end
      if (previous_ack === 1'b1 && pm_off_ack === 1'b0) begin
        ack_fall_cycle = cycle;
        power_ons++;
        if (slice_rst_n !== 4'b1111 || clamp_enable !== 1'b0)
          fail("pm_off_ack fell before the slices were out of reset and unclamped");
        else
          $display("power on %0d: clamps open at cycle %0d after %0d clocked reset cycles, reset released at %0d, pm_off_ack fell at %0d",
                   power_ons, clamp_open_cycle, open_reset_edges, reset_release_cycle, ack_fall_cycle);
      end

      // nothing reaches a slice before its reset ends
      if (slice_rst_n !== 4'b1111 || clamp_enable !== 1'b0) begin
        if (slice_requests !== 4'b0)
          fail($sformatf("transfer or command offered to slices %b before their reset ended", slice_requests));
        if (tile_in_ready !== 4'b0)
          fail($sformatf("tile_in_ready %b while the slices are off or in reset", tile_in_ready));
      end

      // every isolation gate holds its clamp value with the clamps closed
      if (clamp_enable === 1'b1) begin
        clamped_cycles++;
        if (isolated_outputs !== '0)
          fail({"isolated slice outputs not at their clamp value 0 with the clamp enable asserted: ",
                open_isolation()});
      end

      // From the clamps opening to the next command the slices must show their reset state. Later
      // unknowns are left to the result checks and only counted.
      if (clamp_enable === 1'b0 && slice_pin_known !== '1) begin
        if (power_on_window) begin
          fail({"slice control outputs unknown after the power-on reset: ", unknown_slice_pins()});
        end else begin
          if (unknown_pin_cycles == 0)
            $display("note: cycle %0d, slice control outputs unknown with the clamps open: %s", cycle,
                     unknown_slice_pins());
          unknown_pin_cycles++;
        end
      end

      if (outputs_window)
        check_top_outputs();
    end
    previous_clamp = clamp_enable;
    previous_rst_n = slice_rst_n;
    previous_ack = pm_off_ack;
  end

  `include "bench_cases.svh"

  int case_count;

  task automatic read_cases(input string path);
    int file;
    logic [8*256-1:0] line;
    logic [63:0] word;
    file = $fopen(path, "r");
    if (file == 0)
      give_up({"cannot open ", path});
    case_count = 0;
    while (!$feof(file)) begin
      if ($fgets(line, file) > 0 && $sscanf(line, "%h", word) == 1) begin
        if (case_count == CASE_WORDS)
          give_up({path, " is longer than the bench's case buffer"});
        case_words[case_count] = word;
        case_count++;
      end
    end
    $fclose(file);
    job_count = int'(case_words[0]);
    case_pointer = 1;
    if (job_count == 0)
      give_up({"no jobs in ", path});
  endtask

  // tile sources and sinks, nic partner
  bit source_armed [4];
  bit source_done [4];
  int source_beats [4];
  int source_sent [4];
  int source_wait [4];
  bit sink_armed;
  bit sink_done [4];
  int sink_taken [4];
  bit nic_armed;
  int tx_credits;
  int tx_step;
  int tx_slice;
  int tx_beat;
  int tx_total;
  int rx_credits;
  int rx_step;
  int rx_slice;
  int rx_beat;
  bit rx_driven;
  bit link_was_up;

  task automatic arm_job();
    for (int t = 0; t < 4; t++) begin
      source_beats[t] = tile_count[t] + ((tile_empty_end[t] || tile_count[t] == 0) ? 1 : 0);
      source_sent[t] = 0;
      source_wait[t] = tile_delay[t];
      source_done[t] = 1'b0;
      source_armed[t] = 1'b1;
      sink_done[t] = 1'b0;
      sink_taken[t] = 0;
    end
    sink_armed = 1'b1;
    tx_step = 0;
    tx_slice = 0;
    tx_beat = 0;
    tx_total = 0;
    rx_credits = 0;
    rx_step = 0;
    rx_slice = 0;
    rx_beat = 0;
    nic_armed = 1'b1;
  endtask

  task automatic disarm_job();
    for (int t = 0; t < 4; t++)
      source_armed[t] = 1'b0;
    sink_armed = 1'b0;
    nic_armed = 1'b0;
  endtask

  function automatic bit sinks_done();
    return sink_done[0] && sink_done[1] && sink_done[2] && sink_done[3];
  endfunction

  // inputs change away from the rising edge
  always @(negedge clk) begin
    for (int t = 0; t < 4; t++) begin
      tile_in_valid[t] = 1'b0;
      if (source_armed[t] && !source_done[t]) begin
        if (source_wait[t] > 0) begin
          source_wait[t]--;
        end else begin
          tile_in_valid[t] = 1'b1;
          tile_in_data[64*t +: 64] = tile_beat_data(t, source_sent[t]);
          tile_in_empty[t] = source_sent[t] >= tile_count[t];
          tile_in_last[t] = source_sent[t] == tile_count[t] - 1 && !tile_empty_end[t];
        end
      end
    end
    tile_out_ready = 4'hF;
    nic_tx_credit = nic_link_up === 1'b1 && tx_credits < 1000;
    drive_receive();
  end

  task automatic drive_receive();
    rx_driven = 1'b0;
    nic_rx_valid = 1'b0;
    if (!nic_armed || nic_link_up !== 1'b1 || rx_step >= job_steps || rx_credits == 0)
      return;
    offer_partner_beat(rx_step, rx_slice, rx_beat);
    rx_driven = 1'b1;
  endtask

  // monitors on the rising edge, before the design updates
  always @(posedge clk) begin
    if (checking) begin
      monitor_tiles();
      monitor_nic();
    end
  end

  task automatic monitor_tiles();
    for (int t = 0; t < 4; t++) begin
      if (tile_in_valid[t] && tile_in_ready[t] === 1'b1) begin
        source_sent[t]++;
        if (source_sent[t] == source_beats[t])
          source_done[t] = 1'b1;
      end
      if (tile_in_ready[t] === 1'b1 && pm_off_ack !== 1'b0)
        fail($sformatf("tile_in_ready[%0d] is high while pm_off_ack is %b", t, pm_off_ack));
    end
    for (int p = 0; p < 4; p++) begin
      if (tile_out_valid[p] === 1'b0)
        continue;
      if (tile_out_valid[p] !== 1'b1) begin
        fail($sformatf("tile_out_valid[%0d] unknown", p));
        continue;
      end
      if (!sink_armed || sink_done[p]) begin
        fail($sformatf("tile_out_valid[%0d] is high with no beat due", p));
        continue;
      end
      check_return_beat(p);
    end
    if (pm_off_ack === 1'b1 && sink_armed && !sinks_done())
      fail("pm_off_ack rose before the job's return ended");
    job_running = sink_armed && !sinks_done();
  endtask

  task automatic check_return_beat(int p);
    int position;
    position = sink_taken[p];
    if (tile_out_empty[p]) begin
      if (!(result_count == 0 && position == 0))
        fail($sformatf("port %0d: empty beat at position %0d of a %0d-entry result", p, position, result_count));
      sink_done[p] = 1'b1;
      return;
    end
    if (position >= result_count) begin
      fail($sformatf("port %0d: beat %0d past the end of a %0d-entry result", p, position, result_count));
      sink_done[p] = 1'b1;
      return;
    end
    if (tile_out_data[64*p +: 64] !== result_entries[position])
      fail($sformatf("port %0d: entry %0d is %016h, expected %016h", p, position, tile_out_data[64*p +: 64],
                     result_entries[position]));
    if (tile_out_last[p] !== (position == result_count - 1))
      fail($sformatf("port %0d: tile_out_last is %b on entry %0d of %0d", p, tile_out_last[p], position, result_count));
    sink_taken[p]++;
    if (sink_taken[p] == result_count)
      sink_done[p] = 1'b1;
  endtask

  task automatic monitor_nic();
    if (nic_link_up !== 1'b1) begin
      if (link_was_up)
        fail($sformatf("nic_link_up is %b after it first rose, with no core reset or abort", nic_link_up));
      tx_credits = 0;
      return;
    end
    link_was_up = 1'b1;
    if (nic_tx_valid !== 1'b0)
      check_transmit_beat();
    if (nic_tx_credit)
      tx_credits++;
    if (rx_driven) begin
      rx_credits--;
      rx_beat++;
      if (nic_rx_last) begin
        rx_beat = 0;
        rx_slice++;
        if (rx_slice == 4) begin
          rx_slice = 0;
          rx_credits = 0;
          rx_step++;
        end
      end
    end
    if (nic_rx_credit === 1'b1)
      record_receive_credit();
    else if (nic_rx_credit !== 1'b0)
      fail("nic_rx_credit unknown");
  endtask

  task automatic check_transmit_beat();
    int count;
    int first;
    logic [1:0] keep;
    logic last;
    if (nic_tx_valid !== 1'b1) begin
      fail("nic_tx_valid unknown");
      return;
    end
    if (tx_credits == 0)
      fail("transmit beat without a transmit credit");
    else
      tx_credits--;
    if (!nic_armed || tx_step >= job_steps) begin
      fail($sformatf("transmit beat (step %0d) with none due", nic_tx_step));
      return;
    end
    if (nic_tx_step !== 4'(tx_step))
      fail($sformatf("nic_tx_step is %0d, expected %0d", nic_tx_step, tx_step));

    count = transmit_count[tx_step][tx_slice];
    first = 2 * tx_beat;
    if (count == 0) begin
      keep = 2'b00;
      last = 1'b1;
    end else begin
      keep = (first + 1 < count) ? 2'b11 : 2'b01;
      last = first + 2 >= count;
    end
    if (nic_tx_keep !== keep || nic_tx_last !== last)
      fail($sformatf("step %0d slice %0d beat %0d: keep %b last %b, expected keep %b last %b",
                     tx_step, tx_slice, tx_beat, nic_tx_keep, nic_tx_last, keep, last));
    if (keep[0] && nic_tx_data[63:0] !== transmit_entries[tx_step][tx_slice][first])
      fail($sformatf("step %0d slice %0d entry %0d is %016h, expected %016h", tx_step, tx_slice, first,
                     nic_tx_data[63:0], transmit_entries[tx_step][tx_slice][first]));
    if (keep[1] && nic_tx_data[127:64] !== transmit_entries[tx_step][tx_slice][first + 1])
      fail($sformatf("step %0d slice %0d entry %0d is %016h, expected %016h", tx_step, tx_slice, first + 1,
                     nic_tx_data[127:64], transmit_entries[tx_step][tx_slice][first + 1]));

    tx_total++;
    tx_beat++;
    if (last) begin
      tx_beat = 0;
      tx_slice++;
      if (tx_slice == 4) begin
        tx_slice = 0;
        tx_step++;
      end
    end
  endtask

  task automatic record_receive_credit();
    int step;
    step = int'(nic_rx_credit_step);
    if (!nic_armed || step >= job_steps || step > rx_step) begin
      fail($sformatf("receive credit of step %0d with partner step %0d of %0d due", step, rx_step, job_steps));
      return;
    end
    if (step == rx_step)
      rx_credits++;
  endtask

  // axi4-lite master, called from the main sequence only
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > 400)
        give_up($sformatf("write to 0x%03h not accepted", address));
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > 400)
        give_up($sformatf("no write response from 0x%03h", address));
    end while (s_axi_bvalid !== 1'b1);
    if (s_axi_bresp !== 2'b00)
      fail($sformatf("write to 0x%03h: bresp %b", address, s_axi_bresp));
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] response = 2'b00);
    int waited;
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > 400)
        give_up($sformatf("read of 0x%03h not accepted", address));
    end while (s_axi_arready !== 1'b1);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
      if (waited > 400)
        give_up($sformatf("no read data from 0x%03h", address));
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    if (s_axi_rresp !== response)
      fail($sformatf("read of 0x%03h: rresp %b", address, s_axi_rresp));
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  // jobs
  int step_cycles_before;

  // jobs are numbered from 0 in the case file
  task automatic select_job(int number);
    case_pointer = 1;
    jobs_loaded = 0;
    repeat (number + 1)
      load_job();
  endtask

  task automatic start_job(int number);
    power_on_window = 1'b0;
    select_job(number);
    axi_write(CONFIG, 32'(job_steps << 8 | job_k));
    arm_job();
    axi_write(CONTROL, START);
  endtask

  task automatic finish_job();
    logic [31:0] data;
    wait_irq(20000);
    expect_register(EVENTS, job_error != 0 ? EVENT_DONE | EVENT_ERROR : EVENT_DONE);
    axi_write(EVENTS, 32'h1F);
    for (int t = 0; t < 4; t++)
      if (!source_done[t])
        fail($sformatf("tile %0d list not fully accepted (%0d of %0d beats)", t, source_sent[t], source_beats[t]));
    for (int p = 0; p < 4; p++)
      if (!sink_done[p])
        fail($sformatf("port %0d received %0d of %0d result entries", p, sink_taken[p], result_count));
    if (tx_step != job_steps)
      fail($sformatf("transmitted %0d of %0d steps", tx_step, job_steps));
    if (rx_step != job_steps)
      fail($sformatf("partner lists of %0d of %0d steps delivered", rx_step, job_steps));
    expect_register(ERROR, job_error);
    axi_write(ERROR, 32'h1FF);
    axi_read(STEP_CYCLES, data);
    step_cycles_before = int'(data[11:0]);
    disarm_job();
    $display("job %0d done: k %0d, steps %0d, %0d entries returned and checked against the model, STEP_CYCLES %0d, cycle %0d",
             jobs_loaded - 1, job_k, job_steps, result_count, step_cycles_before, cycle);
  endtask

  task automatic wait_power_on();
    int waited;
    if (pm_off_req !== 1'b0)
      $display("pm_off_req lowered at cycle %0d", cycle);
    pm_off_req = 1'b0;
    waited = 0;
    while (pm_off_ack !== 1'b0 || nic_link_up !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 2000)
        give_up($sformatf("slices did not come up (pm_off_ack %b, nic_link_up %b)", pm_off_ack, nic_link_up));
    end
  endtask

  task automatic expect_kept_registers(input string when, logic [31:0] config_value, logic [31:0] status,
                                       logic [31:0] status_mask);
    int failures_before;
    failures_before = failures;
    expect_register(ID, ID_VALUE);
    expect_register(CONFIG, config_value);
    expect_register(IRQ_ENABLE, IRQ_MASK);
    expect_register(STEP_CYCLES, 32'(step_cycles_before));
    expect_register(STATUS, status, status_mask);
    expect_register(EVENTS, 32'h0);
    expect_register(ERROR, 32'h0);
    if (failures == failures_before)
      $display("registers read %s, cycle %0d: CONFIG %08h, IRQ_ENABLE %08h, STEP_CYCLES %0d, STATUS, EVENTS, ERROR as expected",
               when, cycle, config_value, IRQ_MASK, step_cycles_before);
  endtask

  // power off during a job, rail off, power on, then a job and the registers
  task automatic run_power_cycle();
    logic [31:0] config_value;
    int job_before;
    int job_after;

    if (!$value$plusargs("job_before=%d", job_before))
      job_before = 0;
    if (!$value$plusargs("job_after=%d", job_after))
      job_after = 1;
    axi_write(IRQ_ENABLE, IRQ_MASK);
    start_job(job_before);
    config_value = 32'(job_steps << 8 | job_k);
    while (tx_total < 10) @(negedge clk);
    pm_off_req = 1'b1;
    $display("pm_off_req raised at cycle %0d, in the exchange step of job %0d", cycle, job_before);
    finish_job();
    wait_power_off();

    repeat (RAIL_DELAY_CYCLES) @(negedge clk);
    outputs_window = 1'b1;
    switch_rail(1'b0);
    expect_kept_registers("with the slices off", config_value, STATUS_SLICES_OFF | STATUS_LINK_UP, 32'hFF);
    axi_write(CONTROL, START);
    wait_cycles(20);
    expect_register(ERROR, ERROR_START_OFF);
    axi_write(ERROR, ERROR_START_OFF);
    axi_write(EVENTS, EVENT_ERROR);
    while (cycle < ack_rise_cycle + RAIL_DELAY_CYCLES + RAIL_OFF_CYCLES) @(negedge clk);

    switch_rail(1'b1);
    repeat (RAIL_RAMP_CYCLES) @(negedge clk);
    wait_power_on();
    outputs_window = 1'b0;
    expect_kept_registers("after the power-on", config_value, STATUS_LINK_UP, 32'hFF);

    start_job(job_after);
    finish_job();
    if (power_offs != 1 || power_ons != 2)
      fail($sformatf("%0d power-offs and %0d power-ons seen, expected 1 and 2", power_offs, power_ons));
  endtask

  // VDD comes up with the slice rail off and both resets asserted. Before the first clock edge every clamp
  // output must be at 0 and every top output known. The reset pins start unknown, so that the cell models,
  // whose asynchronous reset acts on an edge, see the reset assert after the top's start values are set.
  task automatic power_up();
    int failures_before;
    rst_n = 1'bx;
    axi_rst_n = 1'bx;
    switch_rail(1'b0);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #(period_ns / 8.0);

    failures_before = failures;
    if (clk !== 1'b0 || cycle != 0)
      give_up("the power-up check came after a clock edge");
    if (clamp_enable !== 1'b1)
      fail($sformatf("clamp enable is %b at power-up, before the first clock edge", clamp_enable));
    if (isolated_outputs !== '0)
      fail({"isolated slice outputs not at their clamp value 0 at power-up, before the first clock edge: ",
            open_isolation()});
    check_top_outputs();
    if (failures == failures_before)
      $display("power-up: slice rail off, resets asserted, no clock edge yet: clamp enable 1, %0d clamp outputs at 0, 24 top outputs known",
               ISOLATED_OUTPUTS);
  endtask

  // march test of every SRAM, with the BIST_FAIL bits that the runner expects
  task automatic run_bist();
    logic [31:0] fail0;
    logic [31:0] fail1;
    logic [31:0] expected0;
    logic [31:0] expected1;
    int begin_cycle;
    int bist_cycles;
    if (!$value$plusargs("expect_fail0=%h", expected0))
      expected0 = 32'h0;
    if (!$value$plusargs("expect_fail1=%h", expected1))
      expected1 = 32'h0;
    axi_write(IRQ_ENABLE, EVENT_BIST_DONE);
    axi_write(CONTROL, BIST_START);
    begin_cycle = cycle;
    wait_irq(BIST_CYCLES_MAX + 200);
    bist_cycles = cycle - begin_cycle;
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (bist_cycles < BIST_CYCLES_MIN || bist_cycles > BIST_CYCLES_MAX)
      fail($sformatf("BIST took %0d cycles, expected %0d to %0d", bist_cycles, BIST_CYCLES_MIN, BIST_CYCLES_MAX));
    expect_register(EVENTS, EVENT_BIST_DONE);
    axi_read(BIST_FAIL0, fail0);
    axi_read(BIST_FAIL1, fail1);
    fail1 &= 32'h3FF;
    $display("FIGURE bist_fail0 %08h", fail0);
    $display("FIGURE bist_fail1 %08h", fail1);
    if (fail0 !== expected0 || fail1 !== expected1)
      fail($sformatf("BIST_FAIL0 %08h BIST_FAIL1 %08h, expected %08h and %08h", fail0, fail1, expected0, expected1));
  endtask

  // main sequence
  initial begin
    string path;

    reset_inputs();
    cycle = 0;
    failures = 0;
    checking = 1'b0;
    outputs_window = 1'b0;
    job_running = 1'b0;
    link_was_up = 1'b0;
    rail_on = 1'b1;
    power_on_window = 1'b0;
    early_open_seen = 1'b0;
    unknown_pin_cycles = 0;
    clamped_cycles = 0;
    power_ons = 0;
    power_offs = 0;
    jobs_loaded = 0;
    tx_credits = 0;
    rx_credits = 0;
    rx_driven = 1'b0;
    for (int s = 0; s < 4; s++)
      reset_edges[s] = 0;
    for (int i = 0; i < 24; i++)
      top_unknown[i] = 0;
    disarm_job();
    if (!$value$plusargs("cycle_limit=%d", cycle_limit))
      cycle_limit = 20000;

    // the slice rail comes up in the core reset, with every slice register unknown
    power_up();
    repeat (4) @(negedge clk);
    checking = 1'b1;
    repeat (2) @(negedge clk);
    switch_rail(1'b1);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_power_on();
    expect_register(ID, ID_VALUE);

    if ($test$plusargs("bist")) begin
      run_bist();
    end else begin
      if (!$value$plusargs("cases=%s", path))
        give_up("no +cases= file");
      read_cases(path);
      run_power_cycle();
    end

    wait_cycles(20);
    for (int i = 0; i < 24; i++)
      if (top_unknown[i] != 0)
        $display("unknown: %s in %0d cycles, first in cycle %0d", top_name[i], top_unknown[i], top_first_unknown[i]);
    if (unknown_pin_cycles != 0)
      $display("note: slice control outputs unknown with the clamps open in %0d cycles", unknown_pin_cycles);
    $display("isolation: %0d slice output bits checked for their clamp value 0 in %0d cycles with the clamps closed",
             ISOLATED_OUTPUTS, clamped_cycles);
    if (ISOLATED_OUTPUTS == 0 || clamped_cycles == 0)
      fail("isolation gate outputs were not checked with the clamps closed");
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("ACCEPT PASS");
    else
      $display("ACCEPT FAIL %0d failures", failures);
    $finish;
  end

endmodule
