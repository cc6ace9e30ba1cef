// Port receive check and rewrite

module afwd_port_rx_check
  import afwd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // read stage
  input  logic         word_valid,
  input  logic [2:0]   word_kind,
  input  logic [127:0] word_data,
  output logic         stall,

  // always-on configuration
  input  logic [5:0]   node_id,
  input  logic [2:0]   port_index,
  input  logic [63:0]  direct_valid,
  input  logic [2:0]   direct_port [NODE_ENTRIES],

  // data slot to the skids
  input  logic [1:0]   skid_accept,
  output logic         out_valid,
  output logic         out_class,
  output logic         out_head,
  output logic         out_last,
  output logic         out_local,
  output logic [2:0]   out_target,
  output logic         out_abort,
  output logic [127:0] out_data,

  // events to the credit unit
  output logic         received,
  output logic         received_class,
  output logic         dropped,
  output logic         dropped_class,
  output logic         control_valid,
  output logic         control_crc_ok,
  output logic [39:0]  control_bits,

  // restart padding
  input  logic         pad_event,
  input  logic         pad_request,
  output logic         pad_done,
  output logic [1:0]   pad_made,
  output logic         received_pad,
  input  logic         fifo_reset_n,
  output logic         fifo_hold,

  output logic         data_pending,
  output logic         busy,
  input  logic         relay_dropped,
  output logic [15:0]  drop_count
);

  localparam int REMAINING_BITS = 5;

  // per-class packet state, remaining counts the body flits still due
  logic [1:0]                packet_open_q;
  logic [REMAINING_BITS-1:0] remaining_q [2];
  logic [1:0]                packet_local_q;
  logic [2:0]                packet_target_q [2];

  // check stage registers
  logic         check_data_q;
  logic         check_drop_q;
  logic         check_class_q;
  logic         check_head_q;
  logic         check_last_q;
  logic         check_local_q;
  logic [2:0]   check_target_q;
  logic         check_abort_q;
  logic         check_relay_q;
  logic         check_control_q;
  logic         check_control_ok_q;
  logic [127:0] check_data_word_q;

  // rewrite stage drop and control slots
  logic         out_drop_q;
  logic         out_drop_class_q;
  logic         out_control_q;
  logic         out_control_ok_q;
  logic [39:0]  out_control_bits_q;

  // decode the read word
  logic                      read_control;
  logic                      read_data;
  logic                      read_class;
  logic                      read_head;
  logic                      read_abort;
  logic [31:0]               header;
  logic [7:0]                header_dest;
  logic [2:0]                header_len;
  logic [2:0]                header_port;
  logic [7:0]                header_crc;
  logic                      header_crc_ok;
  logic                      header_local;
  logic                      header_route;
  logic                      head_accept;
  logic                      body_forward;
  logic [REMAINING_BITS-1:0] body_remaining;
  logic                      body_last;
  logic [7:0]                control_crc;
  logic                      control_crc_match;

  assign read_control = word_valid && (word_kind == KIND_CTRL);
  assign read_data = word_valid && (word_kind >= KIND_HEAD0);
  assign read_class = (word_kind == KIND_HEAD1) || (word_kind == KIND_BODY1) || (word_kind == KIND_PAD1);
  assign read_head = (word_kind == KIND_HEAD0) || (word_kind == KIND_HEAD1);
  assign read_abort = (word_kind == KIND_PAD0) || (word_kind == KIND_PAD1);

  // check the header and look up the relay port
  assign header = word_data[31:0];
  assign header_dest = header[HDR_DEST_LSB +: 8];
  assign header_len = header[HDR_LEN_LSB +: 3];
  assign header_port = direct_port[header_dest[5:0]];

  afwd_port_crc8 #(.WIDTH(32)) u_header_crc (
    .data (header),
    .crc  (header_crc)
  );

  assign header_crc_ok = header_crc == word_data[HDR_CRC_LSB +: 8];
  assign header_local = header_dest == {2'b00, node_id};
  assign header_route = !read_class && direct_valid[header_dest[5:0]] && (header_port != port_index);
  assign head_accept = header_crc_ok && (header_len != 3'd0) && (header_local || header_route);

  // follow an open packet
  assign body_forward = packet_open_q[read_class];
  assign body_remaining = remaining_q[read_class];
  assign body_last = body_remaining == REMAINING_BITS'(1);

  // check a control flit
  afwd_port_crc8 #(.WIDTH(48)) u_control_crc (
    .data (word_data[47:0]),
    .crc  (control_crc)
  );

  assign control_crc_match = control_crc == word_data[CTRL_CRC_LSB +: 8];

  // stall the pipeline while the skid of the waiting word is full
  // The transit takes every rxo flit and returns its entry two cycles later, so a skid fills only while the
  // transit's clock comes on. That stall lasts a few cycles at most, within the receive FIFO's slack.
  logic skid_full;

  assign skid_full = out_valid && !skid_accept[out_class];

  // Pad only the packets open when the restart is seen, so packets opened later are never padded.
  // A cut packet's own words can still arrive behind a START that was held up on the far side.
  // Each such body word is replaced by the next padding word, and a head of a class still being
  // padded waits, so no real word ever follows the padding and the padding keeps pace with them.
  // A head can wait here only behind a far node that breaks the link start, because the far node sends
  // no packet before this port's START, and the START waits until the padding is complete.
  logic [1:0] pad_owed_q;
  logic [1:0] pad_pending;
  logic       read_owed;
  logic       read_hold;
  logic       pad_take;
  logic       pad_class;
  logic       pad_last;

  assign pad_pending = pad_owed_q & packet_open_q;
  assign read_owed = read_data && pad_pending[read_class];
  assign read_hold = read_owed && read_head;
  assign pad_take = (pad_pending != 2'b00) && (!word_valid || read_owed) && !skid_full;
  assign pad_class = read_owed ? read_class : !pad_pending[0];
  assign pad_last = remaining_q[pad_class] == REMAINING_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_owed_q <= 2'b00;
    end else if (pad_event) begin
      pad_owed_q <= packet_open_q;
    end else begin
      pad_owed_q <= pad_pending;
    end
  end

  // hold the read word while it waits for padding, take it otherwise
  logic read_take;

  assign stall = skid_full || read_hold;
  assign read_take = !skid_full && !read_owed;

  // track each class's open packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open_q <= 2'b00;
    end else if (pad_take) begin
      packet_open_q[pad_class] <= !pad_last;
    end else if (read_take && read_data && read_head) begin
      packet_open_q[read_class] <= head_accept;
    end else if (read_take && read_data && body_forward) begin
      packet_open_q[read_class] <= !body_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pad_take) begin
      remaining_q[pad_class] <= remaining_q[pad_class] - 1'b1;
    end else if (read_take && read_data && read_head) begin
      remaining_q[read_class] <= {header_len, 2'b11};
      packet_local_q[read_class] <= header_local;
      packet_target_q[read_class] <= header_port;
    end else if (read_take && read_data && body_forward) begin
      remaining_q[read_class] <= body_remaining - 1'b1;
    end
  end

  // load the check stage with the read word or a padding word
  logic check_forward;
  logic check_pad_q;

  assign check_forward = read_head ? head_accept : body_forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_data_q <= 1'b0;
      check_drop_q <= 1'b0;
      check_control_q <= 1'b0;
      check_pad_q <= 1'b0;
    end else if (!skid_full) begin
      check_data_q <= pad_take || (read_take && read_data && check_forward);
      check_drop_q <= read_take && read_data && !check_forward;
      check_control_q <= read_control;
      check_pad_q <= pad_take;
    end
  end

  always_ff @(posedge clk) begin
    if (pad_take) begin
      check_class_q <= pad_class;
      check_head_q <= 1'b0;
      check_last_q <= pad_last;
      check_local_q <= packet_local_q[pad_class];
      check_target_q <= packet_target_q[pad_class];
      check_abort_q <= 1'b1;
      check_relay_q <= 1'b0;
      check_data_word_q <= '0;
    end else if (!skid_full && word_valid) begin
      check_class_q <= read_class;
      check_head_q <= read_head;
      check_last_q <= !read_head && body_last;
      check_local_q <= read_head ? header_local : packet_local_q[read_class];
      check_target_q <= read_head ? header_port : packet_target_q[read_class];
      check_abort_q <= read_abort;
      check_relay_q <= read_head && !header_local;
      check_control_ok_q <= control_crc_match;
      check_data_word_q <= word_data;
    end
  end

  // count dropped packets a cycle later, saturating
  logic count_drop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_drop_q <= 1'b0;
    end else begin
      count_drop_q <= read_take && read_data && read_head && !head_accept;
    end
  end

  // add the transmit side's relay drops, both sources in one cycle
  logic [16:0] drop_sum;

  assign drop_sum = {1'b0, drop_count} + 17'(count_drop_q) + 17'(relay_dropped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (count_drop_q || relay_dropped) begin
      drop_count <= drop_sum[15:0] | {16{drop_sum[16]}};
    end
  end

  // rewrite a relay header to class 1
  logic [31:0]  relay_header;
  logic [7:0]   relay_crc;
  logic [127:0] rewritten;

  always_comb begin
    relay_header = check_data_word_q[31:0];
    relay_header[HDR_VIA_LSB +: 8] = VIA_NONE;
    relay_header[HDR_CLASS_BIT] = 1'b1;
  end

  afwd_port_crc8 #(.WIDTH(32)) u_relay_crc (
    .data (relay_header),
    .crc  (relay_crc)
  );

  always_comb begin
    rewritten = check_data_word_q;
    rewritten[31:0] = relay_header;
    rewritten[HDR_CRC_LSB +: 8] = relay_crc;
  end

  // load the rewrite stage
  logic out_pad_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_pad_q <= 1'b0;
    end else if (!skid_full) begin
      out_valid <= check_data_q;
      out_pad_q <= check_pad_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_full && check_data_q) begin
      out_class <= check_class_q;
      out_head <= check_head_q;
      out_last <= check_last_q;
      out_local <= check_local_q;
      out_target <= check_target_q;
      out_abort <= check_abort_q;
      out_data <= check_relay_q ? rewritten : check_data_word_q;
    end
  end

  // pass drops and control flits along
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_drop_q <= 1'b0;
      out_control_q <= 1'b0;
    end else if (!skid_full) begin
      out_drop_q <= check_drop_q;
      out_control_q <= check_control_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_full && check_drop_q) begin
      out_drop_class_q <= check_class_q;
    end
  end

  // The credit unit sees 40 bits, so the type nibble is replaced by the START flag
  // and the echoed restart count, and an unknown type is reported as a bad flit.
  logic [3:0] check_control_type;
  logic       check_control_known;

  assign check_control_type = check_data_word_q[3:0];
  assign check_control_known = (check_control_type == CTRL_START) || (check_control_type == CTRL_UPDATE);

  always_ff @(posedge clk) begin
    if (!skid_full && check_control_q) begin
      out_control_ok_q <= check_control_ok_q && check_control_known;
      out_control_bits_q <= {check_data_word_q[39:4], check_data_word_q[CTRL_ECHO_LSB +: CTRL_COUNT_BITS], check_control_type == CTRL_START};
    end
  end

  // signal events as their word leaves
  assign received = out_valid && !skid_full;
  assign received_class = out_class;
  assign dropped = out_drop_q && !skid_full;
  assign dropped_class = out_drop_class_q;
  assign control_valid = out_control_q && !skid_full;
  assign control_crc_ok = out_control_ok_q;
  assign control_bits = out_control_bits_q;

  // Keep the FIFO cleared after a receive reset until the cut packets are padded.
  // Words that arrived meanwhile would otherwise mix with the padding.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_hold <= 1'b0;
    end else begin
      fifo_hold <= (!fifo_reset_n || fifo_hold) && (packet_open_q != 2'b00);
    end
  end

  // report padding finished once the rewrite stage has handed it on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_done <= 1'b0;
    end else begin
      pad_done <= pad_request && !pad_event && (pad_pending == 2'b00) && !check_pad_q && !out_pad_q;
    end
  end

  // report the padding words just made
  logic pad_made_q;
  logic pad_made_class_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_made_q <= 1'b0;
    end else begin
      pad_made_q <= pad_take;
    end
  end

  always_ff @(posedge clk) begin
    if (pad_take) begin
      pad_made_class_q <= pad_class;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_pad_made
    assign pad_made[c] = pad_made_q && (pad_made_class_q == c);
  end

  assign received_pad = out_pad_q;

  assign data_pending = read_data || check_data_q || out_valid || pad_request;
  assign busy = word_valid || check_data_q || check_drop_q || check_control_q || out_valid || out_drop_q || out_control_q || pad_request;

endmodule
