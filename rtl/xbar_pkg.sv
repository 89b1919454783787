// ----------------------------------------------------------------------------
// xbar_pkg.sv
// Shared sizes and flit fields of the crossbar tile
// ----------------------------------------------------------------------------

package xbar_pkg;

  // Sizes
  localparam int PORTS        = 8;
  localparam int PORT_BITS    = 3;
  localparam int LANES        = 4;
  localparam int LANE_BITS    = 3;
  localparam int FLIT_BITS    = 256;
  localparam int ROW_BITS     = 128;
  localparam int RING_BITS    = 16;
  localparam int BUFFER_FLITS = 256;
  localparam int LANE_DEPTH   = BUFFER_FLITS / LANES;
  localparam int QUEUE_DEPTH  = 4;
  localparam int CREDIT_FLITS = 8;
  localparam int CHAINS       = 4;

  // Flit type codes
  localparam logic [1:0] TYPE_BODY      = 2'b00;
  localparam logic [1:0] TYPE_TAIL      = 2'b01;
  localparam logic [1:0] TYPE_HEAD      = 2'b10;
  localparam logic [1:0] TYPE_HEAD_TAIL = 2'b11;

  // Flit fields
  localparam int TYPE_MSB      = 255;
  localparam int TYPE_LSB      = 254;
  localparam int LANE_MSB      = 253;
  localparam int LANE_LSB      = 251;
  localparam int POISON_BIT    = 250;
  localparam int POOL_LSB      = 216;
  localparam int POOL_TURNS    = 10;
  localparam int POINTER_MSB   = 215;
  localparam int POINTER_LSB   = 211;
  localparam int DIRECTION_BIT = 210;
  localparam int CRC_MSB       = 31;

  // CRC-32 with the IEEE 802.3 polynomial, MSB first
  localparam logic [31:0] CRC_POLY    = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT    = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hC704_DD7B;

  // Ring frame header
  localparam int RING_RESPONSE_BIT = 15;
  localparam int RING_WRITE_BIT    = 14;
  localparam int RING_STATUS_MSB   = 13;
  localparam int RING_STATUS_LSB   = 12;
  localparam int RING_NODE_MSB     = 11;
  localparam int RING_NODE_LSB     = 8;
  localparam logic [3:0] RING_STOP_NODE = 4'd8;

  localparam logic [1:0] RING_OK          = 2'b00;
  localparam logic [1:0] RING_CORE_RESET  = 2'b01;
  localparam logic [1:0] RING_NO_REGISTER = 2'b10;

  // Port registers
  localparam logic [7:0] REG_STATUS         = 8'h00;
  localparam logic [7:0] REG_CONTROL        = 8'h01;
  localparam logic [7:0] REG_CRC_ERRORS     = 8'h02;
  localparam logic [7:0] REG_FRAME_ERRORS   = 8'h03;
  localparam logic [7:0] REG_ROUTE_ERRORS   = 8'h04;
  localparam logic [7:0] REG_OVERRUN_ERRORS = 8'h05;
  localparam logic [7:0] REG_LANE_ERRORS    = 8'h06;

  // Ring stop registers
  localparam logic [7:0] REG_STOP_ID     = 8'h00;
  localparam logic [7:0] REG_STOP_STATUS = 8'h01;
  localparam logic [7:0] TILE_REVISION   = 8'h01;

endpackage
