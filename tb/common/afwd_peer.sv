// Link peer model
`timescale 1ns/1ps

module afwd_peer #(
  parameter int LINK = 0
) (
  input  logic         tx_clk,
  input  logic         rx_clk,
  output logic [127:0] tx_data,
  output logic [2:0]   tx_kind,
  input  logic [127:0] rx_data,
  input  logic [2:0]   rx_kind
);
  import afwd_ref_pkg::*;

  typedef struct packed {
    logic [127:0] data;
    logic [2:0]   kind;
  } word_t;

  // Rule timers in PCS cycles (32 core cycles is about 24, 128 about 94, 256 about 188)
  localparam int START_PERIOD = 24;
  localparam int OWED_AGE = 94;
  localparam int REFRESH_PERIOD = 188;
  localparam int UPDATE_BATCH = 32;

  afwd_link peer;
  word_t tx_line[$];
  word_t rx_line[$];

  // Transmit side
  afwd_packet sending[2];
  int send_index[2] = '{default: 0};
  bit start_due = 0;
  bit update_due = 0;
  int start_timer = 0;
  int owed_age = 0;
  int refresh_timer = 0;
  logic [15:0] freed_total[2] = '{default: 0};
  logic [15:0] reported[2] = '{default: 0};
  logic [15:0] last_total[2] = '{default: 0};
  int eject_class = 0;
  bit was_enabled = 0;

  // Restart counts carried in control flits
  logic [2:0] count = '0;
  logic [2:0] peer_count = '0;
  logic [127:0] held_start;
  bit held_start_valid = 0;

  // Receive side framing
  logic [127:0] rx_flits[2][$];
  bit rx_pad[2][$];
  int rx_length[2] = '{default: 0};
  bit rx_open[2] = '{default: 0};
  realtime rx_first[2] = '{default: 0};

  initial begin
    peer = link(LINK);
    tx_data = '0;
    tx_kind = KIND_IDLE;
  end

  // Pad the open receive packets
  function automatic void pad_open();
    for (int c = 0; c < 2; c++)
      if (rx_open[c]) begin
        while (rx_flits[c].size() < rx_length[c]) begin
          rx_flits[c].push_back('0);
          rx_pad[c].push_back(1'b1);
          peer.held[c]++;
        end
        finish_packet(c);
      end
  endfunction

  // Restart this end of the link
  function automatic void restart(input bit by_peer, input logic [15:0] field0, input logic [15:0] field1);
    peer.restarts++;
    count = count + 3'd1;
    pad_open();
    for (int c = 0; c < 2; c++) begin
      if (sending[c] != null) begin
        board().allow_loss_tag(sending[c].tag);
        sending[c] = null;
      end
      freed_total[c] = '0;
      reported[c] = '0;
      last_total[c] = '0;
    end
    check_buffer();
    peer.state = LINK_SYNC;
    peer.peer_seen = by_peer;
    if (by_peer) begin
      peer.use0 = int'(field0);
      peer.use1 = int'(field1);
    end
    start_due = 1;
    start_timer = 0;
    update_due = 0;
  endfunction

  // Buffer limits of the receiving node
  function automatic void check_buffer();
    for (int c = 0; c < 2; c++) begin
      if (peer.held[c] > peer.held_peak[c])
        peer.held_peak[c] = peer.held[c];
      if (peer.held[c] > CLASS_MAX)
        fail($sformatf("link %0d: class %0d holds %0d flits at the peer, over %0d", LINK, c, peer.held[c],
                       CLASS_MAX));
    end
    if (peer.held[0] + peer.held[1] > peer.held_total_peak)
      peer.held_total_peak = peer.held[0] + peer.held[1];
    if (peer.held[0] + peer.held[1] > POOL)
      fail($sformatf("link %0d: peer buffer overflow, %0d flits", LINK, peer.held[0] + peer.held[1]));
  endfunction

  function automatic void finish_packet(input int c);
    board().observe(LINK, -1, rx_flits[c], rx_pad[c], rx_first[c]);
    peer.packets_received++;
    rx_flits[c].delete();
    rx_pad[c].delete();
    rx_open[c] = 0;
  endfunction

  // Data word from the node under test
  function automatic void receive_data(input word_t word);
    int c;
    c = kind_class(word.kind);
    if (kind_is_head(word.kind)) begin
      if (rx_open[c])
        fail($sformatf("link %0d: class %0d head inside an open packet", LINK, c));
      if (!header_ok(word.data) || header_class(word.data) != c || header_len(word.data) == 0)
        fail($sformatf("link %0d: bad header %h on kind %0d", LINK, word.data, word.kind));
      rx_flits[c].delete();
      rx_pad[c].delete();
      rx_open[c] = 1;
      rx_length[c] = packet_flits(word.data);
      rx_first[c] = $realtime;
    end else if (!rx_open[c] && peer.take_in_sync) begin
      peer.stray_words++;
      freed_total[c] = freed_total[c] + 16'd1;
      return;
    end else if (!rx_open[c]) begin
      fail($sformatf("link %0d: class %0d body word (kind %0d) with no open packet", LINK, c, word.kind));
      peer.held[c]++;
      check_buffer();
      return;
    end
    rx_flits[c].push_back(word.data);
    rx_pad[c].push_back(kind_is_padded(word.kind));
    peer.held[c]++;
    check_buffer();
    if (rx_flits[c].size() == rx_length[c])
      finish_packet(c);
  endfunction

  // Control flit with this end's restart count and the echo of the node's count
  function automatic logic [127:0] seal_control(input logic [3:0] kind, input bit ack, input logic [15:0] field0,
                                                input logic [15:0] field1);
    logic [127:0] flit;
    flit = build_control(kind, ack, field0, field1);
    flit[7:5] = count;
    flit[42:40] = peer_count;
    flit[55:48] = control_crc(flit);
    return flit;
  endfunction

  // Control flit from the node under test
  function automatic void receive_control(input logic [127:0] flit);
    logic [15:0] delta;
    bit fresh;
    if (peer.corrupt_rx_control) begin
      peer.corrupt_rx_control = 0;
      flit[9] = ~flit[9];
    end
    if (!control_ok(flit)) begin
      peer.bad_controls++;
      return;
    end
    if (flit[3:0] == CTRL_START) begin
      peer.starts_received++;
      fresh = flit[7:5] != peer_count;
      if (peer.state == LINK_UP) begin
        if (!flit[4] || fresh) begin
          peer_count = flit[7:5];
          restart(1'b1, flit[23:8], flit[39:24]);
        end else begin
          update_due = 1;
        end
      end else if (peer.state == LINK_SYNC) begin
        // pad on START(ack=0), a new count or the first START of the node
        if (!flit[4] || fresh || !peer.peer_seen)
          pad_open();
        peer.peer_seen = 1;
        peer_count = flit[7:5];
        peer.use0 = int'(flit[23:8]);
        peer.use1 = int'(flit[39:24]);
        last_total[0] = '0;
        last_total[1] = '0;
        start_due = 1;
        if (flit[4] && flit[42:40] == count)
          peer.state = LINK_UP;
        else if (flit[4])
          peer.stale_starts++;
      end
      return;
    end

    // An UPDATE in SYNC after a START of the node means the answer was lost: ask again
    peer.updates_received++;
    if (peer.state == LINK_SYNC && peer.peer_seen) begin
      peer.peer_seen = 0;
      start_due = 1;
      return;
    end
    if (peer.state != LINK_UP)
      return;
    delta = flit[23:8] - last_total[0];
    peer.use0 -= int'(delta);
    last_total[0] = flit[23:8];
    delta = flit[39:24] - last_total[1];
    peer.use1 -= int'(delta);
    last_total[1] = flit[39:24];
    if (peer.use0 < 0 || peer.use1 < 0)
      fail($sformatf("link %0d: node under test returned more than was sent (use0 %0d, use1 %0d)", LINK,
                     peer.use0, peer.use1));
  endfunction

  function automatic void receive(input word_t word);
    if (word.kind == KIND_IDLE)
      return;
    if (word.kind == KIND_CTRL) begin
      receive_control(word.data);
      return;
    end

    // Words left over from before a restart of this end are discarded uncounted
    if (peer.state != LINK_UP && !(peer.take_in_sync && peer.state == LINK_SYNC)) begin
      peer.stray_words++;
      return;
    end
    receive_data(word);
  endfunction

  // Free received flits at the ejection rate, skipping a class on hold
  function automatic void eject();
    int c;
    if (peer.state != LINK_UP || start_due || peer.eject_stall)
      return;
    if (peer.held[0] + peer.held[1] == 0)
      return;
    if ($urandom_range(999) >= peer.eject_permille)
      return;
    c = eject_class;
    if (peer.held[c] == 0 || peer.eject_hold[c])
      c = 1 - c;
    if (peer.held[c] == 0 || peer.eject_hold[c])
      return;
    peer.held[c]--;
    freed_total[c] = freed_total[c] + 16'd1;
    eject_class = 1 - c;
  endfunction

  // Start a packet when the far buffer has room for all of it
  function automatic bit can_start(input int c, input int flits);
    int used;
    used = c ? peer.use1 : peer.use0;
    return POOL - peer.use0 - peer.use1 >= flits && used + flits <= CLASS_MAX;
  endfunction

  function automatic word_t next_data();
    word_t word;
    int order[2];
    word.data = '0;
    word.kind = KIND_IDLE;
    order[0] = 1;
    order[1] = 0;
    if (!peer.interleave && sending[0] != null) begin
      order[0] = 0;
      order[1] = 1;
    end
    foreach (order[i]) begin
      int c;
      c = order[i];
      if (sending[c] == null && peer.queue[c].size() > 0) begin
        afwd_packet packet;
        packet = peer.queue[c][0];
        if (can_start(c, packet.num_flits()) && $urandom_range(999) >= peer.gap_permille) begin
          void'(peer.queue[c].pop_front());
          sending[c] = packet;
          send_index[c] = 0;
          if (c)
            peer.use1 += packet.num_flits();
          else
            peer.use0 += packet.num_flits();
          expect_from_link(packet, LINK);
          peer.packets_sent++;
        end
      end
      if (sending[c] != null) begin
        word.data = sending[c].flits[send_index[c]];
        word.kind = send_index[c] == 0 ? head_kind(c) : body_kind(c);
        send_index[c]++;
        if (peer.cut_after > 0 && send_index[c] == peer.cut_after) begin
          peer.cut_after = 0;
          peer.restart_request = 1;
        end
        if (send_index[c] == sending[c].num_flits())
          sending[c] = null;
        return word;
      end
    end
    return word;
  endfunction

  function automatic word_t next_word();
    word_t word;
    logic [15:0] owed0;
    logic [15:0] owed1;
    word.data = '0;
    word.kind = KIND_IDLE;

    // Decide the control flits due
    owed0 = freed_total[0] - reported[0];
    owed1 = freed_total[1] - reported[1];
    peer.owed = int'(owed0) + int'(owed1);
    if (peer.state == LINK_SYNC) begin
      start_timer++;
      if (start_timer >= START_PERIOD)
        start_due = 1;
    end
    if (peer.state == LINK_UP) begin
      refresh_timer++;
      owed_age = peer.owed == 0 ? 0 : owed_age + 1;
      if (peer.owed >= UPDATE_BATCH || (peer.owed > 0 && owed_age >= OWED_AGE) || refresh_timer >= REFRESH_PERIOD)
        update_due = 1;
      if (peer.update_now) begin
        peer.update_now = 0;
        update_due = 1;
      end
    end

    // Send control first, then class 1, then class 0
    if (peer.send_held_start && held_start_valid) begin
      peer.send_held_start = 0;
      held_start_valid = 0;
      word.kind = KIND_CTRL;
      word.data = held_start;
      return word;
    end
    if (start_due && peer.state != LINK_RESET) begin
      start_due = 0;
      start_timer = 0;
      word.kind = KIND_CTRL;
      word.data = seal_control(CTRL_START, peer.peer_seen, 16'(peer.held[0]) + freed_total[0],
                               16'(peer.held[1]) + freed_total[1]);
      if (peer.hold_start && peer.peer_seen) begin
        peer.hold_start = 0;
        held_start = word.data;
        held_start_valid = 1;
      end
      if (peer.drop_start && peer.peer_seen) begin
        peer.drop_start = 0;
        word.data[55:48] = ~word.data[55:48];
      end
      return word;
    end
    if (update_due && peer.state == LINK_UP) begin
      update_due = 0;
      owed_age = 0;
      refresh_timer = 0;
      reported[0] = freed_total[0];
      reported[1] = freed_total[1];
      word.kind = KIND_CTRL;
      word.data = seal_control(CTRL_UPDATE, 1'b0, freed_total[0], freed_total[1]);
      if (peer.corrupt_tx_control) begin
        peer.corrupt_tx_control = 0;
        word.data[20] = ~word.data[20];
      end
      return word;
    end
    if (peer.state == LINK_UP)
      return next_data();
    return word;
  endfunction

  // Transmit: one word per cycle through the cable delay
  always @(negedge tx_clk) begin
    word_t word;
    word_t out;
    if (!peer.enabled) begin
      was_enabled = 0;
      peer.state = LINK_RESET;
      tx_line.delete();
      tx_data <= '0;
      tx_kind <= KIND_IDLE;
    end else begin
      if (!was_enabled || peer.restart_request) begin
        was_enabled = 1;
        peer.restart_request = 0;
        restart(1'b0, '0, '0);
      end
      peer.refill();
      eject();
      word = next_word();
      tx_line.push_back(word);

      // A cable shortened in mid-run gives up its leading IDLE words, so no word in flight is lost.
      while (tx_line.size() > peer.delay + 1 && tx_line[0].kind == KIND_IDLE)
        void'(tx_line.pop_front());
      out.data = '0;
      out.kind = KIND_IDLE;
      if (tx_line.size() > peer.delay)
        out = tx_line.pop_front();
      if (kind_is_data(out.kind)) begin
        int c;
        c = kind_class(out.kind);
        if (kind_is_head(out.kind)) begin
          peer.pin_tag[c] = header_tag(out.data);
          peer.pin_index[c] = 0;
          board().note_sent(header_tag(out.data), $realtime);
        end
        peer.pin_index[c]++;
      end
      if (peer.measure) begin
        peer.tx_cycles++;
        if (kind_is_data(out.kind))
          peer.tx_data++;
        if (word.kind == KIND_CTRL)
          peer.tx_control++;
        if (word.kind == KIND_IDLE && peer.queued() > 0)
          peer.tx_blocked++;
      end
      tx_data <= out.data;
      tx_kind <= out.kind;
    end
  end

  // Receive: sample the node's words and pass them through the cable delay
  always @(negedge rx_clk) begin
    word_t word;
    if (!peer.enabled) begin
      rx_line.delete();
    end else begin
      word.data = rx_data;
      word.kind = rx_kind;
      if ($isunknown(rx_kind)) begin
        fail($sformatf("link %0d: unknown PCS kind from the node under test", LINK));
        word.kind = KIND_IDLE;
      end
      if (peer.measure) begin
        peer.rx_cycles++;
        if (kind_is_data(word.kind)) begin
          peer.rx_data++;
          peer.rx_class_data[kind_class(word.kind)]++;
        end
      end
      rx_line.push_back(word);
      while (rx_line.size() > peer.delay + 1 && rx_line[0].kind == KIND_IDLE)
        void'(rx_line.pop_front());
      if (rx_line.size() > peer.delay)
        receive(rx_line.pop_front());
    end
  end
endmodule
