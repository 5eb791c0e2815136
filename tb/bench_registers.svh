  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] CONFIG = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] EVENTS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] ERROR = 12'h018;
  localparam logic [11:0] STEP_CYCLES = 12'h01C;
  localparam logic [11:0] BIST_FAIL0 = 12'h020;
  localparam logic [11:0] BIST_FAIL1 = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h5053_4152;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;
  localparam logic [31:0] BIST_START = 32'h4;

  localparam logic [31:0] EVENT_DONE = 32'h01;
  localparam logic [31:0] EVENT_ABORTED = 32'h02;
  localparam logic [31:0] EVENT_BIST_DONE = 32'h04;
  localparam logic [31:0] EVENT_CORE_RESET = 32'h08;
  localparam logic [31:0] EVENT_ERROR = 32'h10;

  localparam logic [31:0] ERROR_RX_STEP = 32'h010;
  localparam logic [31:0] ERROR_RX_OVERFLOW = 32'h020;
  localparam logic [31:0] ERROR_START_OFF = 32'h040;
  localparam logic [31:0] ERROR_START_BUSY = 32'h080;
  localparam logic [31:0] ERROR_BAD_CONFIG = 32'h100;

  localparam logic [31:0] STATUS_BUSY = 32'h01;
  localparam logic [31:0] STATUS_BIST_BUSY = 32'h02;
  localparam logic [31:0] STATUS_SLICES_OFF = 32'h04;
  localparam logic [31:0] STATUS_LINK_UP = 32'h08;

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF, input logic [1:0] response = 2'b00);
    logic [31:0] data;
    axi_read(address, data, response);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask
