// Port CRC-8 as parallel parity trees

module afwd_port_crc8
  import afwd_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] data,
  output logic [7:0]       crc
);

  // The CRC is linear, so each output bit is the parity of the data bits whose
  // unit vectors set it. Writing it so keeps the trees balanced in synthesis.
  function automatic logic [7:0] column(input int index);
    if (WIDTH == 48) begin
      return crc8_control(48'(1) << index);
    end
    return crc8_header(32'(1) << index);
  endfunction

  function automatic logic [WIDTH-1:0] mask(input logic [2:0] crc_bit);
    logic [WIDTH-1:0] bits;
    bits = '0;
    for (int i = 0; i < WIDTH; i++) begin
      bits[i] = column(i)[crc_bit];
    end
    return bits;
  endfunction

  for (genvar j = 0; j < 8; j++) begin : g_bit
    localparam logic [WIDTH-1:0] MASK = mask(3'(j));
    assign crc[j] = ^(data & MASK);
  end

endmodule
