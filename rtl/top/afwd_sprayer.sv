// Ingress sprayer

module afwd_sprayer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic [511:0]          s_axis_tdata,
  input  logic [63:0]           s_axis_tkeep,
  input  logic                  s_axis_tlast,
  input  logic                  s_axis_tvalid,
  output logic                  s_axis_tready,

  input  logic [5:0]            node_id,
  input  logic [7:0][5:0]       peer_id,

  input  logic                  swap_request,
  output logic                  swap_pending,
  output logic                  active_bank,

  input  logic                  weight_req,
  input  logic                  weight_write,
  input  logic [5:0]            weight_index,
  input  logic [63:0]           weight_wdata,
  output logic                  weight_ack,
  output logic [63:0]           weight_rdata,

  input  logic [7:0]            grant_valid,
  input  logic [7:0][5:0]       grant_count,
  input  logic [7:0]            inj_credit,
  input  logic [7:0]            link_up,
  input  logic [7:0][3:0]       depth,
  input  logic [7:0]            port_on,

  output logic [7:0]            inj_valid,
  output logic [511:0]          inj_data,
  output logic                  inj_head,
  output logic                  inj_last,
  output logic [7:0]            wake_port,

  output logic [15:0]           spray_drops,
  output logic                  busy
);

  // Six buffered beats and the input register cover the five cycles from a header's arrival to its
  // first beat leaving, so back-to-back two-beat packets stream at one beat per cycle.
  localparam int BEAT_SLOTS = 6;
  localparam int DESCRIPTOR_SLOTS = 2;
  localparam int DECISION_SLOTS = 2;

  // input register
  logic                         accept;
  logic                         beat_load;
  logic                         beat_valid;
  logic [511:0]                 beat_data;
  logic                         beat_header;
  logic [2:0]                   beats_remaining;
  logic [2:0]                   beats_remaining_next;
  logic                         header_next;

  // beat buffer
  logic [511:0]                 buffer_data [BEAT_SLOTS];
  logic [2:0]                   buffer_write;
  logic [2:0]                   buffer_read;
  logic [3:0]                   buffer_count;
  logic                         push;
  logic                         pop;
  logic [3:0]                   held_beats;
  logic [3:0]                   held_beats_next;

  // header lookup
  logic [5:0]                   header_entry;
  logic [2:0]                   header_len;
  logic                         header_drop;
  logic                         header_read;
  logic                         lookup1_valid;
  logic [2:0]                   lookup1_len;
  logic                         lookup1_drop;
  logic                         lookup2_valid;
  logic [2:0]                   lookup2_len;
  logic                         lookup2_drop;
  logic [63:0]                  ram_read_data;
  logic [1:0]                   open_headers;
  logic [1:0]                   open_headers_next;

  // descriptor queue
  logic [63:0]                  descriptor_weights_slot [DESCRIPTOR_SLOTS];
  logic [2:0]                   descriptor_len_slot [DESCRIPTOR_SLOTS];
  logic                         descriptor_drop_slot [DESCRIPTOR_SLOTS];
  logic                         descriptor_write;
  logic                         descriptor_read;
  logic [1:0]                   descriptor_count;
  logic                         descriptor_valid;
  logic [63:0]                  descriptor_weights;
  logic [2:0]                   descriptor_len;
  logic                         descriptor_drop;
  logic                         descriptor_ready;
  logic                         descriptor_store;

  // decisions
  logic                         decision_valid;
  logic [7:0]                   decision_pick;
  logic [2:0]                   decision_port;
  logic                         decision_drop;
  logic [2:0]                   decision_len;
  logic                         pick_idle;
  logic [2:0]                   queued_port [DECISION_SLOTS];
  logic                         queued_drop [DECISION_SLOTS];
  logic [2:0]                   queued_len [DECISION_SLOTS];
  logic                         queue_write;
  logic                         queue_read;
  logic [1:0]                   queue_count;

  // output stage
  logic [2:0]                   out_port;
  logic                         out_drop;
  logic [2:0]                   out_len;
  logic [2:0]                   out_index;
  logic                         out_last;
  logic [511:0]                 out_raw;
  logic [511:0]                 out_beat;
  logic [7:0]                   peer_node;
  logic [7:0]                   via_node;
  logic [7:0]                   wake_next;

  // weight access
  logic                         weight_armed;
  logic                         weight_issue;
  logic                         weight_read_issue;
  logic                         weight_write_issue;
  logic                         weight_read1;
  logic                         weight_read2;
  logic                         ram_read_enable;
  logic [6:0]                   ram_read_addr;

  // Leave tkeep and tlast unread because the header's len alone frames a packet.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                         unused_framing;
  assign unused_framing = ^{s_axis_tkeep, s_axis_tlast};
  /* verilator lint_on UNUSEDSIGNAL */

  // count beats of the ingress packet
  assign accept = s_axis_tvalid && s_axis_tready;
  assign header_next = beats_remaining == 3'd0;

  always_comb begin
    beats_remaining_next = beats_remaining;
    if (accept) begin
      beats_remaining_next = header_next ? s_axis_tdata[afwd_pkg::HDR_LEN_LSB +: 3] : beats_remaining - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_remaining <= '0;
    end else begin
      beats_remaining <= beats_remaining_next;
    end
  end

  // register the ingress beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (accept) begin
      beat_valid <= 1'b1;
    end else if (push) begin
      beat_valid <= 1'b0;
    end
  end

  // Load the data whenever the register is free or moving on, without s_axis_tvalid. The valid input arrives late
  // in the cycle and would otherwise steer 512 enables; a beat that is not accepted leaves beat_valid low.
  assign beat_load = s_axis_tready && (!beat_valid || push);

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_data <= s_axis_tdata;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_header <= header_next;
    end
  end

  // move the beat into the buffer
  assign push = beat_valid && (buffer_count != 4'(BEAT_SLOTS));

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_data[buffer_write] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
    end else begin
      if (push) begin
        buffer_write <= (buffer_write == 3'(BEAT_SLOTS - 1)) ? 3'd0 : buffer_write + 3'd1;
      end
      if (pop) begin
        buffer_read <= (buffer_read == 3'(BEAT_SLOTS - 1)) ? 3'd0 : buffer_read + 3'd1;
      end
      buffer_count <= buffer_count + {3'b000, push} - {3'b000, pop};
    end
  end

  // Compute ready one cycle ahead. The input register counts as a slot and may hold its beat for a
  // cycle, and each header also needs a descriptor slot, the pick stage's own included.
  assign held_beats = buffer_count + {3'b000, beat_valid};
  assign held_beats_next = held_beats + {3'b000, accept} - {3'b000, pop};
  assign open_headers_next = open_headers + {1'b0, accept && header_next} - {1'b0, decision_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      open_headers <= '0;
    end else begin
      s_axis_tready <= (held_beats_next <= 4'(BEAT_SLOTS)) &&
                       (!(beats_remaining_next == 3'd0) || (open_headers_next <= 2'(DESCRIPTOR_SLOTS)));
      open_headers <= open_headers_next;
    end
  end

  // look up the header
  assign header_entry = beat_data[afwd_pkg::HDR_DEST_LSB +: 6];
  assign header_len = beat_data[afwd_pkg::HDR_LEN_LSB +: 3];
  assign header_drop = (header_len == 3'd0) || (header_entry == node_id);
  assign header_read = push && beat_header && !header_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup1_valid <= 1'b0;
      lookup2_valid <= 1'b0;
    end else begin
      lookup1_valid <= push && beat_header;
      lookup2_valid <= lookup1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (push && beat_header) begin
      lookup1_len <= header_len;
      lookup1_drop <= header_drop;
    end
    if (lookup1_valid) begin
      lookup2_len <= lookup1_len;
      lookup2_drop <= lookup1_drop;
    end
  end

  // weight table
  assign ram_read_enable = header_read || weight_read_issue;
  assign ram_read_addr = header_read ? {active_bank, header_entry} : {!active_bank, weight_index};

  afwd_weight_ram u_weight_ram (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (ram_read_enable),
    .read_addr    (ram_read_addr),
    .read_data    (ram_read_data),
    .write_enable (weight_write_issue),
    .write_addr   ({!active_bank, weight_index}),
    .write_data   (weight_wdata)
  );

  // queue descriptors for the pick
  assign descriptor_store = lookup2_valid && !(descriptor_count == 2'd0 && descriptor_ready);
  assign descriptor_read = (descriptor_count != 2'd0) && descriptor_ready;
  assign descriptor_valid = (descriptor_count != 2'd0) || lookup2_valid;

  always_comb begin
    if (descriptor_count != 2'd0) begin
      descriptor_weights = descriptor_weights_slot[0];
      descriptor_len = descriptor_len_slot[0];
      descriptor_drop = descriptor_drop_slot[0];
    end else begin
      descriptor_weights = ram_read_data;
      descriptor_len = lookup2_len;
      descriptor_drop = lookup2_drop || (ram_read_data == 64'd0);
    end
  end

  // Shift the queue toward slot 0 to read its head without a pointer.
  always_ff @(posedge clk) begin
    if (descriptor_read) begin
      descriptor_weights_slot[0] <= descriptor_weights_slot[1];
      descriptor_len_slot[0] <= descriptor_len_slot[1];
      descriptor_drop_slot[0] <= descriptor_drop_slot[1];
    end
    if (descriptor_store) begin
      descriptor_weights_slot[descriptor_write] <= ram_read_data;
      descriptor_len_slot[descriptor_write] <= lookup2_len;
      descriptor_drop_slot[descriptor_write] <= lookup2_drop || (ram_read_data == 64'd0);
    end
  end

  assign descriptor_write = (descriptor_count == 2'd2) || (descriptor_count == 2'd1 && !descriptor_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_count <= '0;
    end else begin
      descriptor_count <= descriptor_count + {1'b0, descriptor_store} - {1'b0, descriptor_read};
    end
  end

  // pick the port
  afwd_sprayer_pick u_pick (
    .clk                (clk),
    .rst_n              (rst_n),
    .descriptor_valid   (descriptor_valid),
    .descriptor_weights (descriptor_weights),
    .descriptor_len     (descriptor_len),
    .descriptor_drop    (descriptor_drop),
    .descriptor_ready   (descriptor_ready),
    .grant_valid        (grant_valid),
    .grant_count        (grant_count),
    .inj_credit         (inj_credit),
    .link_up            (link_up),
    .depth              (depth),
    .decision_room      (queue_count != 2'(DECISION_SLOTS)),
    .decision_valid     (decision_valid),
    .decision_pick      (decision_pick),
    .decision_port      (decision_port),
    .decision_drop      (decision_drop),
    .decision_len       (decision_len),
    .idle               (pick_idle)
  );

  // queue decisions for the output
  assign queue_write = decision_valid;
  assign queue_read = pop && out_last;

  always_ff @(posedge clk) begin
    if (queue_read) begin
      queued_port[0] <= queued_port[1];
      queued_drop[0] <= queued_drop[1];
      queued_len[0] <= queued_len[1];
    end
    if (queue_write) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_read)) begin
        queued_port[0] <= decision_port;
        queued_drop[0] <= decision_drop;
        queued_len[0] <= decision_len;
      end else begin
        queued_port[1] <= decision_port;
        queued_drop[1] <= decision_drop;
        queued_len[1] <= decision_len;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_write} - {1'b0, queue_read};
    end
  end

  // send beats to the picked port
  assign out_port = queued_port[0];
  assign out_drop = queued_drop[0];
  assign out_len = queued_len[0];
  assign out_last = out_index == out_len;
  assign pop = (queue_count != 2'd0) && (buffer_count != 4'd0) && (out_drop || port_on[out_port]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_index <= '0;
    end else if (pop) begin
      out_index <= out_last ? 3'd0 : out_index + 3'd1;
    end
  end

  // rewrite the header
  assign out_raw = buffer_data[buffer_read];
  assign peer_node = {2'b00, peer_id[out_port]};
  assign via_node = (peer_node == out_raw[afwd_pkg::HDR_DEST_LSB +: 8]) ? afwd_pkg::VIA_NONE : peer_node;

  always_comb begin
    out_beat = out_raw;
    if (out_index == 3'd0) begin
      out_beat[afwd_pkg::HDR_VIA_LSB +: 8] = via_node;
      out_beat[afwd_pkg::HDR_SRC_LSB +: 8] = {2'b00, node_id};
      out_beat[afwd_pkg::HDR_CLASS_BIT] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_valid <= '0;
      inj_head <= 1'b0;
      inj_last <= 1'b0;
    end else begin
      inj_valid <= (pop && !out_drop) ? (8'd1 << out_port) : 8'd0;
      inj_head <= pop && !out_drop && (out_index == 3'd0);
      inj_last <= pop && !out_drop && out_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !out_drop) begin
      inj_data <= out_beat;
    end
  end

  // wake every port with a decided packet
  always_comb begin
    wake_next = (decision_valid && !decision_drop) ? decision_pick : 8'd0;
    if (queue_count != 2'd0 && !queued_drop[0]) begin
      wake_next[queued_port[0]] = 1'b1;
    end
    if (queue_count == 2'd2 && !queued_drop[1]) begin
      wake_next[queued_port[1]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_port <= '0;
    end else begin
      wake_port <= wake_next;
    end
  end

  // Serve the APB on a cycle without a header read. A new access starts only after the request has
  // been seen low, so a request still high in the cycle after its acknowledge is not served twice.
  assign weight_issue = weight_req && weight_armed && !header_read;
  assign weight_read_issue = weight_issue && !weight_write;
  assign weight_write_issue = weight_issue && weight_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_armed <= 1'b0;
      weight_read1 <= 1'b0;
      weight_read2 <= 1'b0;
      weight_ack <= 1'b0;
    end else begin
      if (weight_issue) begin
        weight_armed <= 1'b0;
      end else if (!weight_req) begin
        weight_armed <= 1'b1;
      end
      weight_read1 <= weight_read_issue;
      weight_read2 <= weight_read1;
      weight_ack <= weight_write_issue || weight_read2;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_read2) begin
      weight_rdata <= ram_read_data;
    end
  end

  // Flip the banks in a cycle without a header read. Every packet keeps the bank its header read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      active_bank <= 1'b0;
    end else if (swap_pending && !header_read) begin
      swap_pending <= 1'b0;
      active_bank <= !active_bank;
    end else if (swap_request) begin
      swap_pending <= 1'b1;
    end
  end

  // count dropped packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spray_drops <= '0;
    end else if (decision_valid && decision_drop && (spray_drops != 16'hFFFF)) begin
      spray_drops <= spray_drops + 16'd1;
    end
  end

  // hold the region on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= beat_valid || (buffer_count != 4'd0) || (open_headers != 2'd0) || (queue_count != 2'd0) ||
              (|inj_valid) || !pick_idle || !weight_armed || weight_read2 || weight_ack || swap_pending;
    end
  end

  // check the buffer invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && beat_valid && !push));
      assert (!(descriptor_store && descriptor_count == 2'(DESCRIPTOR_SLOTS)));
      assert (!(queue_write && queue_count == 2'(DECISION_SLOTS)));
    end
  end

endmodule
