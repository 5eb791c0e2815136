module power_sequencer (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic pm_off_req,
  output logic pm_off_ack,
  input  logic engine_idle,
  output logic off_request,
  output logic slices_ready,
  output logic slices_ready_next,
  output logic slices_open_next,
  output logic clamp_enable,
  output logic slice_reset_n,
  output logic clock_enable
);

  typedef enum logic [2:0] {
    STATE_OFF,
    STATE_WAKE,
    STATE_OPEN,
    STATE_ON,
    STATE_CLAMP,
    STATE_HALT
  } state_t;

  localparam logic [3:0] WAKE_CYCLES = 4'd15;
  localparam logic [3:0] HALT_CYCLES = 4'd3;

  state_t     state;
  state_t     next_state;
  logic [3:0] count;
  logic [1:0] settle;
  logic       settled;
  logic       off_state;

  // power manager pins on axi_clk, kept through an axi reset
  always_ff @(posedge axi_clk) begin
    off_request <= pm_off_req;
  end

  // the request is trusted from the second axi_clk edge after a core reset
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      settle <= 2'd0;
      pm_off_ack <= 1'b1;
    end else begin
      if (!settled)
        settle <= settle + 2'd1;
      pm_off_ack <= off_state;
    end
  end

  assign settled = settle[1];

  // sequence
  always_comb begin
    next_state = state;
    case (state)
      STATE_OFF:
        if (settled && !off_request)
          next_state = STATE_WAKE;
      STATE_WAKE:
        if (count == WAKE_CYCLES)
          next_state = STATE_OPEN;
      STATE_OPEN:
        next_state = STATE_ON;
      STATE_ON:
        if (off_request && engine_idle)
          next_state = STATE_CLAMP;
      STATE_CLAMP:
        next_state = STATE_HALT;
      STATE_HALT:
        if (count == HALT_CYCLES)
          next_state = STATE_OFF;
      default:
        next_state = STATE_OFF;
    endcase
  end

  // the slices' state one edge ahead, for a START that a core reset reaches
  // before its judgment
  assign slices_ready_next = (next_state == STATE_ON);
  assign slices_open_next = (next_state == STATE_OPEN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_OFF;
      count <= 4'd0;
      slices_ready <= 1'b0;
      clamp_enable <= 1'b1;
      slice_reset_n <= 1'b0;
      clock_enable <= 1'b0;
      off_state <= 1'b1;
    end else begin
      state <= next_state;
      if (next_state != state)
        count <= 4'd0;
      else if (state == STATE_WAKE || state == STATE_HALT)
        count <= count + 4'd1;
      slices_ready <= slices_ready_next;
      clamp_enable <= (next_state != STATE_OPEN) && (next_state != STATE_ON);
      slice_reset_n <= (next_state == STATE_ON) || (next_state == STATE_CLAMP);
      clock_enable <= (next_state != STATE_OFF);
      off_state <= (next_state == STATE_OFF) || (next_state == STATE_WAKE) || (next_state == STATE_OPEN);
    end
  end

endmodule
