module job_control (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_accept,
  input  logic        abort_request,
  input  logic        bist_accept,
  input  logic [7:0]  config_k,
  input  logic [3:0]  config_steps,

  output logic        engine_idle,
  output logic        engine_free_next,

  output logic        job_busy,
  output logic        bist_busy,
  output logic [3:0]  phase,
  output logic [3:0]  status_step,
  output logic        done_pulse,
  output logic        aborted_pulse,
  output logic        bist_done_pulse,
  output logic        step_cycles_update,
  output logic [11:0] step_cycles,
  output logic        bist_result_update,
  output logic [41:0] bist_fail,

  output logic        accept,
  output logic        discard,
  output logic        job_start,
  input  logic [3:0]  tile_ended,

  output logic        merge_start,
  output logic        merge_abort,
  input  logic        merge_done,
  input  logic        merge_first_beat,
  output logic        return_select,

  output logic        link_enable,
  output logic [3:0]  step,
  output logic        tx_start,
  input  logic        tx_done,
  input  logic        tx_first_beat,
  output logic        rx_grant,
  input  logic        rx_done,
  output logic        peer_start,
  input  logic        peer_done,

  output logic        cmd_valid,
  output logic [1:0]  cmd_op,
  output logic [7:0]  cmd_k,
  input  logic [3:0]  slice_busy,
  input  logic [3:0]  slice_done,
  output logic        slice_bist_start,
  input  logic [3:0]  slice_bist_busy,
  input  logic [3:0]  slice_bist_done,
  input  logic [39:0] slice_bist_fail,

  output logic        top_bist_start,
  input  logic        top_bist_busy,
  input  logic        top_bist_done,
  input  logic [1:0]  top_bist_fail
);

  typedef enum logic [2:0] {
    PHASE_IDLE   = 3'd0,
    PHASE_LOCAL  = 3'd1,
    PHASE_SEND   = 3'd2,
    PHASE_MERGE  = 3'd3,
    PHASE_RETURN = 3'd4,
    PHASE_ABORT  = 3'd5
  } phase_t;

  localparam logic [1:0] OP_LOCAL = 2'd0;
  localparam logic [1:0] OP_EXCHANGE = 2'd1;
  localparam logic [1:0] OP_OUTPUT = 2'd2;
  localparam logic [1:0] OP_CLEAR = 2'd3;

  localparam logic [4:0] LINK_DOWN_CYCLES = 5'd16;

  // rx_done follows the last receive beat at the pin by the input register and the check
  localparam logic [1:0] RECEIVE_LATENCY = 2'd2;

  phase_t      state;

  logic [3:0]  slice_busy_q;
  logic [3:0]  slice_done_q;
  logic [3:0]  slice_bist_busy_q;
  logic [3:0]  slice_bist_done_q;
  logic [39:0] slice_bist_fail_q;

  logic [3:0]  job_steps;
  logic [3:0]  slice_done_seen;
  logic        slices_finished;
  logic        tx_done_seen;
  logic        rx_done_seen;
  logic        peer_done_seen;
  logic        merge_done_seen;
  logic        merge_abort_pending;
  logic        grant_next;
  logic        last_step;
  logic        transfers_finished;
  logic        return_finished;
  logic [4:0]  link_wait;

  logic        abort_accept;
  logic        abort_finished;
  logic        job_ends;
  logic        job_busy_next;
  logic        bist_finished;
  logic        bist_busy_next;

  logic        timer_start;
  logic        timer_running;
  logic [1:0]  transmit_age;
  logic [11:0] timer_count;
  logic        step_end;

  logic [4:0]  bist_done_seen;

  // slice status lands in flops after the clamps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_busy_q <= 4'd0;
      slice_done_q <= 4'd0;
      slice_bist_busy_q <= 4'd0;
      slice_bist_done_q <= 4'd0;
      slice_bist_fail_q <= 40'd0;
    end else begin
      slice_busy_q <= slice_busy;
      slice_done_q <= slice_done;
      slice_bist_busy_q <= slice_bist_busy;
      slice_bist_done_q <= slice_bist_done;
      slice_bist_fail_q <= slice_bist_fail;
    end
  end

  // admission; job_events judges START and BIST_START on this state
  assign job_busy = (state != PHASE_IDLE);
  assign engine_idle = !job_busy && !bist_busy;

  // an abort that meets the end of the return is too late to change the list
  assign abort_accept = abort_request && job_busy && (state != PHASE_ABORT) &&
                        !((state == PHASE_RETURN) && (merge_done || merge_done_seen));

  // phase conditions
  assign slices_finished = &(slice_done_seen | slice_done_q);
  assign last_step = (status_step == job_steps - 4'd1);
  assign transfers_finished = tx_done_seen && rx_done_seen && (&slice_done_seen);
  assign return_finished = (merge_done || merge_done_seen) && slices_finished;
  assign timer_start = (state == PHASE_SEND) && (tx_done || tx_done_seen) && (rx_done || rx_done_seen) &&
                       !(tx_done_seen && rx_done_seen);
  assign abort_finished = link_enable && (&tile_ended) && !merge_abort_pending && (slice_busy_q == 4'd0);

  // whether a job or BIST runs after this edge, for a START that a core
  // reset reaches before its judgment
  assign job_ends = !abort_accept && (((state == PHASE_RETURN) && return_finished) ||
                                      ((state == PHASE_ABORT) && abort_finished));
  assign job_busy_next = start_accept || (job_busy && !job_ends);
  assign bist_finished = bist_busy && (&bist_done_seen) && !top_bist_busy && (slice_bist_busy_q == 4'd0);
  assign bist_busy_next = bist_accept || (bist_busy && !bist_finished);
  assign engine_free_next = !job_busy_next && !bist_busy_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PHASE_IDLE;
      job_steps <= 4'd0;
      status_step <= 4'd0;
      step <= 4'd0;
      slice_done_seen <= 4'd0;
      tx_done_seen <= 1'b0;
      rx_done_seen <= 1'b0;
      peer_done_seen <= 1'b0;
      merge_done_seen <= 1'b0;
      merge_abort_pending <= 1'b0;
      grant_next <= 1'b0;
      accept <= 1'b0;
      discard <= 1'b0;
      job_start <= 1'b0;
      merge_start <= 1'b0;
      merge_abort <= 1'b0;
      return_select <= 1'b0;
      tx_start <= 1'b0;
      rx_grant <= 1'b0;
      peer_start <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_op <= OP_LOCAL;
      cmd_k <= 8'd0;
      done_pulse <= 1'b0;
      aborted_pulse <= 1'b0;
    end else begin
      job_start <= 1'b0;
      merge_start <= 1'b0;
      merge_abort <= 1'b0;
      tx_start <= 1'b0;
      peer_start <= 1'b0;
      cmd_valid <= 1'b0;
      done_pulse <= 1'b0;
      aborted_pulse <= 1'b0;
      rx_grant <= grant_next;
      grant_next <= 1'b0;

      slice_done_seen <= slice_done_seen | slice_done_q;
      if (tx_done)
        tx_done_seen <= 1'b1;
      if (rx_done && job_busy)
        rx_done_seen <= 1'b1;
      if (peer_done)
        peer_done_seen <= 1'b1;
      if (merge_done)
        merge_done_seen <= 1'b1;

      if (abort_accept) begin
        state <= PHASE_ABORT;
        cmd_valid <= 1'b1;
        cmd_op <= OP_CLEAR;
        accept <= 1'b0;
        discard <= 1'b1;
        merge_abort <= (state == PHASE_RETURN);
        merge_abort_pending <= (state == PHASE_RETURN);
        rx_grant <= 1'b0;
      end else begin
        case (state)
          PHASE_IDLE: begin
            if (start_accept) begin
              state <= PHASE_LOCAL;
              job_steps <= config_steps;
              status_step <= 4'd0;
              step <= 4'd0;
              job_start <= 1'b1;
              accept <= 1'b1;
              cmd_valid <= 1'b1;
              cmd_op <= OP_LOCAL;
              cmd_k <= config_k;
              rx_grant <= (config_steps != 4'd0);
              slice_done_seen <= 4'd0;
              tx_done_seen <= 1'b0;
              rx_done_seen <= 1'b0;
              peer_done_seen <= 1'b0;
              merge_done_seen <= 1'b0;
            end
          end

          PHASE_LOCAL: begin
            if (slices_finished) begin
              accept <= 1'b0;
              slice_done_seen <= 4'd0;
              cmd_valid <= 1'b1;
              cmd_op <= OP_OUTPUT;
              if (job_steps != 4'd0) begin
                state <= PHASE_SEND;
                tx_start <= 1'b1;
              end else begin
                state <= PHASE_RETURN;
                merge_start <= 1'b1;
                return_select <= 1'b1;
              end
            end
          end

          PHASE_SEND: begin
            if (transfers_finished) begin
              state <= PHASE_MERGE;
              peer_start <= 1'b1;
              cmd_valid <= 1'b1;
              cmd_op <= OP_EXCHANGE;
              slice_done_seen <= 4'd0;
              tx_done_seen <= 1'b0;
              rx_done_seen <= 1'b0;
              peer_done_seen <= 1'b0;
            end
          end

          PHASE_MERGE: begin
            // the next step's credits follow once the buffer is free
            if (peer_done && !last_step) begin
              step <= step + 4'd1;
              grant_next <= 1'b1;
            end
            if (slices_finished && (peer_done || peer_done_seen)) begin
              slice_done_seen <= 4'd0;
              cmd_valid <= 1'b1;
              cmd_op <= OP_OUTPUT;
              if (last_step) begin
                state <= PHASE_RETURN;
                merge_start <= 1'b1;
                return_select <= 1'b1;
                merge_done_seen <= 1'b0;
              end else begin
                state <= PHASE_SEND;
                status_step <= status_step + 4'd1;
                tx_start <= 1'b1;
              end
            end
          end

          PHASE_RETURN: begin
            if (return_finished) begin
              state <= PHASE_IDLE;
              return_select <= 1'b0;
              done_pulse <= 1'b1;
            end
          end

          PHASE_ABORT: begin
            if (merge_done)
              merge_abort_pending <= 1'b0;
            if (abort_finished) begin
              state <= PHASE_IDLE;
              discard <= 1'b0;
              return_select <= 1'b0;
              aborted_pulse <= 1'b1;
            end
          end

          default: begin
            state <= PHASE_IDLE;
          end
        endcase
      end
    end
  end

  assign phase = {1'b0, state};

  // link down through reset release and every abort
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_wait <= LINK_DOWN_CYCLES;
      link_enable <= 1'b0;
    end else begin
      if (abort_accept)
        link_wait <= LINK_DOWN_CYCLES;
      else if (link_wait != 5'd0)
        link_wait <= link_wait - 5'd1;
      link_enable <= (link_wait == 5'd0) && !abort_accept;
    end
  end

  // cycles since tx_done, enough to place a receive end before it
  always_ff @(posedge clk) begin
    if (!rst_n)
      transmit_age <= 2'd0;
    else if (tx_done)
      transmit_age <= 2'd1;
    else if (transmit_age != RECEIVE_LATENCY)
      transmit_age <= transmit_age + 2'd1;
  end

  // longest step, from the later of the two last beats at the pins to the next first beat
  assign step_end = !start_accept && !abort_accept && !timer_start && timer_running &&
                    (tx_first_beat || merge_first_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_running <= 1'b0;
      timer_count <= 12'd0;
      step_cycles_update <= 1'b0;
    end else begin
      step_cycles_update <= start_accept || step_end;
      if (start_accept || abort_accept || step_end) begin
        timer_running <= 1'b0;
      end else if (timer_start) begin
        timer_running <= 1'b1;
        if (rx_done && !tx_done)
          timer_count <= {10'd0, transmit_age} + 12'd1;
        else
          timer_count <= 12'd1;
      end else if (timer_running && (timer_count != 12'hfff)) begin
        timer_count <= timer_count + 12'd1;
      end
    end
  end

  // The results are not cleared by a reset: the AXI registers take them only
  // with their write strobes, which follow a job's start or a BIST's end, and
  // a core reset must not clear them while a strobe is on its way.
  always_ff @(posedge clk) begin
    if (start_accept)
      step_cycles <= 12'd0;
    else if (step_end && (timer_count > step_cycles))
      step_cycles <= timer_count;
  end

  // bist of all memories
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_busy <= 1'b0;
      bist_done_seen <= 5'd0;
      slice_bist_start <= 1'b0;
      top_bist_start <= 1'b0;
      bist_result_update <= 1'b0;
      bist_done_pulse <= 1'b0;
    end else begin
      slice_bist_start <= 1'b0;
      top_bist_start <= 1'b0;
      bist_result_update <= 1'b0;
      bist_done_pulse <= 1'b0;
      if (bist_accept) begin
        bist_busy <= 1'b1;
        bist_done_seen <= 5'd0;
        slice_bist_start <= 1'b1;
        top_bist_start <= 1'b1;
      end else if (bist_busy) begin
        bist_done_seen <= bist_done_seen | {top_bist_done, slice_bist_done_q};
        if (bist_finished) begin
          bist_busy <= 1'b0;
          bist_result_update <= 1'b1;
          bist_done_pulse <= 1'b1;
        end
      end
    end
  end

  // the BIST's result, kept like the step length above
  always_ff @(posedge clk) begin
    if (bist_finished)
      bist_fail <= {top_bist_fail, slice_bist_fail_q};
  end

endmodule
