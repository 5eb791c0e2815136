// Judges the commands that the AXI registers issue and carries the job
// control's events to them. Its flops are cleared by the AXI reset alone, so
// a core reset neither drops an event whose cause has happened nor a command
// on its way to its judgment.
//
// A START or BIST_START is judged in the clk cycle after the axi_clk edge
// that performs its write. While the job control's state is valid in that
// cycle, it is judged on that state. When a core reset has already cleared
// the job control, it is judged on the state held from the reset's first clk
// edge: whether a job or BIST runs after that edge, and whether the slices
// are on at the judging edge, which the power sequencer's next state gives
// one or two edges ahead.
module job_events (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        start_command,
  input  logic        abort_command,
  input  logic        bist_command,
  input  logic [7:0]  config_k,
  input  logic        off_request,

  input  logic        job_busy,
  input  logic        bist_busy,
  input  logic        engine_free_next,
  input  logic        slices_ready,
  input  logic        slices_ready_next,
  input  logic        slices_open_next,

  output logic        start_accept,
  output logic        abort_request,
  output logic        bist_accept,

  input  logic        done_pulse,
  input  logic        aborted_pulse,
  input  logic        bist_done_pulse,
  input  logic        step_cycles_update,
  input  logic        bist_result_update,
  input  logic [3:0]  order_error,
  input  logic        rx_step_error,
  input  logic        rx_overflow_error,

  output logic        done_event,
  output logic        aborted_event,
  output logic        bist_done_event,
  output logic        core_reset_event,
  output logic [8:0]  error_event,
  output logic        step_cycles_write,
  output logic        bist_result_write
);

  logic        state_valid;
  logic        start_command_q;
  logic        abort_command_q;
  logic        bist_command_q;
  logic        start_request;
  logic        bist_request;
  logic        start_valid;

  logic        free_held;
  logic        ready_held;
  logic        ready_later;
  logic        ready_after_next;
  logic        engine_free;
  logic        slices_on;

  logic        start_taken;
  logic        start_refused_busy;
  logic        start_refused_off;
  logic        start_refused_config;
  logic        bist_taken;
  logic        bist_refused_busy;
  logic        bist_refused_off;
  logic        job_lost;

  logic [14:0] pulse;
  logic [14:0] pulse_q;
  logic [14:0] held_event;

  // The job control's flops were updated out of reset at the last edge, so
  // its state in this cycle is valid. No reset: it follows the core reset.
  always_ff @(posedge clk) begin
    state_valid <= core_rst_n;
  end

  // commands arrive as axi_clk cycles, so take their rising edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_command_q <= 1'b0;
      abort_command_q <= 1'b0;
      bist_command_q <= 1'b0;
    end else begin
      start_command_q <= start_command;
      abort_command_q <= abort_command;
      bist_command_q <= bist_command;
    end
  end

  assign start_request = start_command & ~start_command_q;
  assign abort_request = abort_command & ~abort_command_q;
  assign bist_request = bist_command & ~bist_command_q;

  // A START written together with ABORT is no start.
  assign start_valid = start_request & ~abort_request;

  // The slices are on two edges ahead if they open at the next edge, or are
  // on then and no power-off request meets an idle engine.
  assign ready_after_next = slices_open_next | (slices_ready_next & ~(off_request & engine_free_next));

  // State held through a core reset, as it stands after the reset's first
  // edge. The slices' state steps on once for each edge after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_held <= 1'b0;
      ready_held <= 1'b0;
      ready_later <= 1'b0;
    end else if (state_valid) begin
      free_held <= engine_free_next;
      ready_held <= slices_ready_next;
      ready_later <= ready_after_next;
    end else begin
      ready_held <= ready_later;
    end
  end

  assign engine_free = state_valid ? (~job_busy & ~bist_busy) : free_held;
  assign slices_on = state_valid ? slices_ready : ready_held;

  // judgment; a refused command sets every ERROR bit whose condition holds
  assign start_refused_busy = start_valid & ~engine_free;
  assign start_refused_off = start_valid & (~slices_on | off_request);
  assign start_refused_config = start_valid & (config_k == 8'd0);
  assign start_taken = start_valid & ~start_refused_busy & ~start_refused_off & ~start_refused_config;

  // a start in the same command wins, so the BIST start counts as busy
  assign bist_refused_busy = bist_request & (~engine_free | start_taken);
  assign bist_refused_off = bist_request & (~slices_on | off_request);
  assign bist_taken = bist_request & ~bist_refused_busy & ~bist_refused_off;

  // the job control acts only on a judgment made on its own state
  assign start_accept = start_taken & state_valid;
  assign bist_accept = bist_taken & state_valid;

  // A job running at the core reset's first edge is lost, and so is a START
  // taken at that edge or judged while the reset holds the job control.
  assign job_lost = (state_valid & ~core_rst_n & job_busy) | (start_taken & ~(state_valid & core_rst_n));

  // events held two cycles so that exactly one axi_clk edge samples them
  assign pulse = {start_refused_config,
                  start_refused_busy | bist_refused_busy,
                  start_refused_off | bist_refused_off,
                  rx_overflow_error,
                  rx_step_error,
                  order_error,
                  bist_result_update,
                  step_cycles_update,
                  job_lost,
                  bist_done_pulse,
                  aborted_pulse,
                  done_pulse};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_q <= 15'd0;
      held_event <= 15'd0;
    end else begin
      pulse_q <= pulse;
      held_event <= pulse | pulse_q;
    end
  end

  assign done_event = held_event[0];
  assign aborted_event = held_event[1];
  assign bist_done_event = held_event[2];
  assign core_reset_event = held_event[3];
  assign step_cycles_write = held_event[4];
  assign bist_result_write = held_event[5];
  assign error_event = held_event[14:6];

endmodule
