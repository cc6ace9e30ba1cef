// Far node state of one link

class afwd_link;
  int index = 0;
  int node = 0;

  // Settings
  bit enabled = 0;
  int delay = 50;
  int eject_permille = 1000;
  bit eject_stall = 0;
  bit eject_hold[2] = '{default: 0};
  int gap_permille = 0;
  bit interleave = 1;
  bit corrupt_tx_control = 0;
  bit corrupt_rx_control = 0;
  bit restart_request = 0;
  bit update_now = 0;

  // Restart after this many words of the packet being sent (0 for never), so the START follows the last word
  int cut_after = 0;

  // START(ack=1) hooks: keep a copy of the next one to send later, or corrupt the next one
  bit hold_start = 0;
  bit send_held_start = 0;
  bit drop_start = 0;

  // Take data words in SYNC as in UP, and free at once a body word with no open packet
  bit take_in_sync = 0;

  // Traffic generation
  bit generate_traffic = 0;
  int mix_local0 = 1;
  int mix_local1 = 1;
  int mix_relay = 1;
  int min_beats = 2;
  int max_beats = 8;
  int relay_dests[$];
  int backlog = 2;

  // Packets waiting to be sent, per class
  afwd_packet queue[2][$];

  // Link state, written by the peer
  int state = 0;
  bit peer_seen = 0;
  int use0 = 0;
  int use1 = 0;
  int held[2] = '{default: 0};
  int held_peak[2] = '{default: 0};
  int held_total_peak = 0;
  int owed = 0;

  // Progress at the pins
  int pin_tag[2] = '{default: 0};
  int pin_index[2] = '{default: 0};

  // Counters
  bit measure = 0;
  longint tx_cycles = 0;
  longint rx_cycles = 0;
  longint tx_data = 0;
  longint rx_data = 0;
  longint rx_class_data[2] = '{default: 0};
  longint tx_blocked = 0;
  longint tx_control = 0;
  int starts_received = 0;
  int updates_received = 0;
  int bad_controls = 0;
  int stale_starts = 0;
  int stray_words = 0;
  int packets_sent = 0;
  int packets_received = 0;
  int restarts = 0;

  function new(input int index);
    this.index = index;
    this.node = index + 1;
  endfunction

  // Packet for the node under test, in either class
  function afwd_packet make_local(input int class_bit, input int beats);
    afwd_packet packet;
    afwd_config node_config;
    node_config = dut_config();
    packet = new(index, class_bit, 8'(node_config.node_id), NO_VIA, 8'(node), beats);
    return packet;
  endfunction

  // Class 0 packet that the node under test relays to another node
  function afwd_packet make_relay(input int dest, input int beats);
    afwd_packet packet;
    afwd_config node_config;
    node_config = dut_config();
    packet = new(index, 0, 8'(dest), 8'(node_config.node_id), 8'(node), beats);
    return packet;
  endfunction

  function void push(input afwd_packet packet);
    queue[packet.class_bit].push_back(packet);
  endfunction

  // Drop the packets not yet started
  function void purge();
    queue[0].delete();
    queue[1].delete();
  endfunction

  function void relay_only_to(input int dest);
    relay_dests.delete();
    relay_dests.push_back(dest);
  endfunction

  function int queued();
    return queue[0].size() + queue[1].size();
  endfunction

  // Keep a few packets queued, drawn in the proportions of the mix
  function void refill();
    int total;
    int pick;
    int beats;
    afwd_packet packet;
    total = mix_local0 + mix_local1 + mix_relay;
    if (!generate_traffic || total == 0)
      return;
    while (queued() < 2 * backlog) begin
      pick = $urandom_range(total - 1);
      beats = $urandom_range(max_beats, min_beats);
      if (pick < mix_local0)
        packet = make_local(0, beats);
      else if (pick < mix_local0 + mix_local1)
        packet = make_local(1, beats);
      else if (relay_dests.size() > 0)
        packet = make_relay(relay_dests[$urandom_range(relay_dests.size() - 1)], beats);
      else
        packet = make_local(0, beats);
      push(packet);
    end
  endfunction

  // Credits of both directions are back at their start values
  function bit credits_home();
    return state == LINK_UP && use0 == 0 && use1 == 0 && held[0] == 0 && held[1] == 0 && owed == 0;
  endfunction

  function string credit_report();
    return $sformatf("link %0d: state %0d, far use0 %0d use1 %0d, held %0d/%0d, owed %0d, queued %0d", index, state,
                     use0, use1, held[0], held[1], owed, queued());
  endfunction

  // Data words per 1000 PCS cycles over the window
  function void start_window();
    tx_cycles = 0;
    rx_cycles = 0;
    tx_data = 0;
    rx_data = 0;
    rx_class_data[0] = 0;
    rx_class_data[1] = 0;
    tx_blocked = 0;
    tx_control = 0;
    measure = 1;
  endfunction

  function int tx_permille();
    return tx_cycles == 0 ? 0 : int'(tx_data * 1000 / tx_cycles);
  endfunction

  function int rx_permille();
    return rx_cycles == 0 ? 0 : int'(rx_data * 1000 / rx_cycles);
  endfunction
endclass
