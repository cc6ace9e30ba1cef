// Astern-FWD common definitions

package afwd_pkg;

  // sizes
  localparam int PORTS = 8;
  localparam int FLIT_BITS = 128;
  localparam int BEAT_BITS = 512;
  localparam int FLITS_PER_BEAT = 4;
  localparam int NODE_ENTRIES = 64;
  localparam int POOL_FLITS = 256;
  localparam int CLASS_MAX_FLITS = 224;
  localparam int INJ_BEATS = 16;
  localparam int RX_SKID = 3;
  localparam int XIN_DEPTH = 6;
  localparam int PCS_FIFO_DEPTH = 8;

  // PCS word kinds
  typedef enum logic [2:0] {
    KIND_IDLE = 3'd0,
    KIND_CTRL = 3'd1,
    KIND_HEAD0 = 3'd2,
    KIND_BODY0 = 3'd3,
    KIND_HEAD1 = 3'd4,
    KIND_BODY1 = 3'd5,
    KIND_PAD0 = 3'd6,
    KIND_PAD1 = 3'd7
  } kind_t;

  // header fields
  localparam int HDR_DEST_LSB = 0;
  localparam int HDR_VIA_LSB = 8;
  localparam int HDR_SRC_LSB = 16;
  localparam int HDR_LEN_LSB = 24;
  localparam int HDR_CLASS_BIT = 27;
  localparam int HDR_CRC_LSB = 32;
  localparam logic [7:0] VIA_NONE = 8'hFF;

  // control flit fields
  localparam logic [3:0] CTRL_UPDATE = 4'd1;
  localparam logic [3:0] CTRL_START = 4'd2;
  localparam int CTRL_ACK_BIT = 4;
  localparam int CTRL_FIELD0_LSB = 8;
  localparam int CTRL_FIELD1_LSB = 24;
  localparam int CTRL_COUNT_LSB = 5;
  localparam int CTRL_ECHO_LSB = 40;
  localparam int CTRL_COUNT_BITS = 3;
  localparam int CTRL_CRC_LSB = 48;

  // CRC-8, polynomial 0x07, most significant bit first
  function automatic logic [7:0] crc8_header(input logic [31:0] data);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  function automatic logic [7:0] crc8_control(input logic [47:0] data);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 47; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // packet length in flits from the header's len field
  function automatic logic [5:0] packet_flits(input logic [2:0] len);
    return ({3'b000, len} + 6'd1) << 2;
  endfunction

endpackage
