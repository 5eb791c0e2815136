module test_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        clamp_enable,
  input  logic        slice_reset_n,
  output logic        slice_clamp_enable,
  output logic        slice_rst_n,

  input  logic [17:0] scan_in,
  output logic [17:0] scan_out,
  output logic [15:0] slice_scan_in,
  input  logic [15:0] slice_scan_out,

  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [1:0]  bist_fail,
  output logic        bist_active,
  output logic        bist_enable,
  output logic        bist_write,
  output logic [7:0]  bist_address,
  output logic        bist_data,
  input  logic [1:0]  bist_mismatch
);

  logic unused_scan;

  // Scan opens the clamps and releases the slices. The core reset closes the
  // clamps as it asserts, without waiting for the sequencer's register to
  // take it at a clock edge, so they hold from power-up while the slice rail
  // may still be off.
  assign slice_clamp_enable = (clamp_enable | ~rst_n) & ~test_mode;
  assign slice_rst_n = slice_reset_n | test_mode;

  // chains 0 to 15 belong to the slices, 16 and 17 are stitched in the flow;
  // outside test the slices' chains are kept off the scan ports, which
  // otherwise showed a slice's unknown state as its clamps opened
  assign slice_scan_in = scan_in[15:0];
  assign scan_out = {2'b00, slice_scan_out & {16{test_mode}}};
  assign unused_scan = ^scan_in[17:16];

  // peer-list buffer memories
  memory_bist #(
    .MEMORIES(2)
  ) u_memory_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .bist_active(bist_active),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .mismatch(bist_mismatch)
  );

endmodule
