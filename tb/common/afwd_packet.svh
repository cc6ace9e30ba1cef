// Packet of flits

class afwd_packet;
  static int next_tag = 1;

  int tag = 0;
  int source = 0;
  int class_bit = 0;
  int beats = 0;
  logic [127:0] header = '0;
  logic [127:0] flits[];
  bit bad_crc = 0;
  realtime sent_time = 0;
  realtime delivered_time = 0;

  // Build a packet whose payload carries its own tag
  function new(input int source, input int class_bit, input logic [7:0] dest, input logic [7:0] via,
               input logic [7:0] src, input int beats, input logic [3:0] reserved = 4'h0);
    logic [87:0] payload;
    this.tag = next_tag;
    next_tag++;
    this.source = source;
    this.class_bit = class_bit;
    this.beats = beats;
    payload = {24'(tag * 7 + 24'h5A3C1), ~32'(tag), 32'(tag)};
    header = build_header(dest, via, src, beats - 1, class_bit, reserved, payload);
    flits = new[4 * beats];
    flits[0] = header;
    for (int i = 1; i < 4 * beats; i++)
      flits[i] = body_flit(tag, i);
  endfunction

  function int num_flits();
    return flits.size();
  endfunction

  function logic [511:0] beat(input int index);
    return {flits[4 * index + 3], flits[4 * index + 2], flits[4 * index + 1], flits[4 * index]};
  endfunction

  function logic [7:0] dest();
    return header[7:0];
  endfunction

  // Flip header bits after the CRC was computed
  function void corrupt_header(input logic [127:0] mask);
    flits[0] = flits[0] ^ mask;
    bad_crc = !header_ok(flits[0]);
  endfunction

  function string describe();
    return $sformatf("packet %0d (source %0d class %0d dest %0d, %0d beats)", tag, source, class_bit,
                     header[7:0], beats);
  endfunction
endclass
