// System testbench steps

  afwd_link peers[PORTS];
  bit host_running = 0;
  bit host_feeding = 0;
  int host_dests[$];
  int host_min_beats = 2;
  int host_max_beats = 8;
  bit probe_credits = 0;
  bit node_up = 0;
  logic [63:0] extra_weights[int];

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Host packet: the sprayer must rewrite via, src and class, so they start wrong here
  function automatic afwd_packet host_packet(input int dest, input int beats);
    afwd_packet packet;
    packet = new(HOST, 1, 8'(dest), 8'h55, 8'h66, beats, 4'hA);
    packet.class_bit = 0;
    return packet;
  endfunction

  // Weights: every port for the direct peers, three ports for the far nodes
  function automatic logic [63:0] spread_weights(input int dest);
    logic [63:0] weights;
    weights = '0;
    if (dest >= 1 && dest <= 8) begin
      for (int p = 0; p < PORTS; p++)
        weights[8 * p +: 8] = (p == dest - 1) ? 8'd12 : 8'(3 + (p + dest) % 4);
    end else begin
      weights[8 * (dest % 8) +: 8] = 8'd4;
      weights[8 * ((dest + 3) % 8) +: 8] = 8'd6;
      weights[8 * ((dest + 5) % 8) +: 8] = 8'd8;
    end
    return weights;
  endfunction

  // Write one shadow entry, low word first
  task automatic write_weights(input int dest, input logic [63:0] weights);
    afwd_config model;
    model = dut_config();
    u_apb.write(REG_WEIGHT + 12'(8 * dest), weights[31:0]);
    u_apb.write(REG_WEIGHT + 12'(8 * dest + 4), weights[63:32]);
    for (int p = 0; p < PORTS; p++)
      model.shadow[dest][p] = weights[8 * p +: 8];
  endtask

  // Swap the banks and wait until the swap is applied
  task automatic swap_banks();
    afwd_config model;
    logic [31:0] earlier;
    logic [31:0] status;
    int tries;
    model = dut_config();
    u_apb.read(REG_SWAP, earlier);
    model.swap_open = 1;
    model.swap_banks();
    u_apb.write(REG_SWAP, 32'h1);
    tries = 0;
    do begin
      u_apb.read(REG_SWAP, status);
      tries++;
    end while (status[0] && tries < 50);
    if (status[0])
      fail("SWAP still pending after 50 reads");
    if (status[1] == earlier[1])
      fail($sformatf("SWAP active bank stayed %0d", status[1]));
    core_cycles(8);
    model.swap_open = 0;
  endtask

  // Node 0 with peer p+1 on port p, and a direct port to each peer
  task automatic program_node();
    afwd_config model;
    model = dut_config();
    model.node_id = 0;
    u_apb.write(REG_NODE_ID, 32'h0);
    for (int p = 0; p < PORTS; p++) begin
      u_apb.write(REG_PEER_ID + 12'(4 * p), 32'(p + 1));
      model.peer_id[p] = p + 1;
    end
    for (int d = 1; d <= PORTS; d++) begin
      u_apb.write(REG_DIRECT + 12'(4 * d), 32'(8 + d - 1));
      model.direct[d] = 4'(8 + d - 1);
    end
  endtask

  task automatic wait_links_up();
    int waited;
    bit all_up;
    waited = 0;
    do begin
      all_up = 1;
      for (int p = 0; p < PORTS; p++)
        if (peers[p].state != LINK_UP)
          all_up = 0;
      if (!all_up) begin
        core_cycles(16);
        waited += 16;
      end
    end while (!all_up && waited < 6000);
    if (!all_up) begin
      for (int p = 0; p < PORTS; p++)
        if (peers[p].state != LINK_UP)
          fail($sformatf("link %0d did not come up: %s", p, peers[p].credit_report()));
      return;
    end
    u_apb.check(REG_STATUS, 32'hFF, 32'hFF);
  endtask

  // Reset everything, program the node and bring the links up
  task automatic bring_up(input bit gate_enable, input int first_dest, input int last_dest, input bit both_banks);
    note("reset");
    core_rst_n = 1'b0;
    presetn = 1'b0;
    pcs_rx_rst_n = '0;
    pcs_tx_rst_n = '0;
    #40;
    pcs_rx_rst_n = '1;
    #1.1;
    pcs_tx_rst_n = '1;
    #1.3;
    core_rst_n = 1'b1;
    #2.9;
    presetn = 1'b1;
    core_cycles(4);
    u_sink.enabled = 1;
    u_source.enabled = 1;
    for (int p = 0; p < PORTS; p++)
      peers[p].enabled = 1;

    note("program registers");
    u_apb.check(REG_ID, '1, ID_VALUE);
    program_node();
    for (int d = first_dest; d <= last_dest; d++)
      write_weights(d, spread_weights(d));
    foreach (extra_weights[d])
      write_weights(d, extra_weights[d]);
    swap_banks();
    if (both_banks) begin
      for (int d = first_dest; d <= last_dest; d++)
        write_weights(d, spread_weights(d));
      foreach (extra_weights[d])
        write_weights(d, extra_weights[d]);
    end
    wait_links_up();
    if (gate_enable)
      u_apb.write(REG_CONTROL, 32'h1);
    u_apb.check(REG_CONTROL, 32'h1, 32'(gate_enable));
    node_up = 1;
    note("links up");
  endtask

  // Keep the host queue topped up while host_running is set, at most host_rate beats per 1000 cycles when set
  int host_rate = 0;

  task automatic host_feed();
    host_running = 1;
    if (host_feeding)
      return;
    host_feeding = 1;
    fork
      begin
        int tokens;
        int beats;
        tokens = 0;
        beats = $urandom_range(host_max_beats, host_min_beats);
        while (host_running) begin
          if (host_rate > 0)
            tokens = tokens + host_rate > 16000 ? 16000 : tokens + host_rate;
          while (u_source.waiting() < 4 && host_dests.size() > 0 && (host_rate == 0 || tokens >= 1000 * beats)) begin
            u_source.push(host_packet(host_dests[$urandom_range(host_dests.size() - 1)], beats));
            tokens -= 1000 * beats;
            beats = $urandom_range(host_max_beats, host_min_beats);
          end
          @(posedge core_clk);
        end
        host_feeding = 0;
      end
    join_none
  endtask

  // Peer traffic mix: weights of class 0 local, class 1 local and relays
  task automatic peer_traffic(input int port, input int local0, input int local1, input int relay);
    afwd_link peer;
    peer = peers[port];
    peer.mix_local0 = local0;
    peer.mix_local1 = local1;
    peer.mix_relay = relay;
    peer.relay_dests.delete();
    for (int d = 1; d <= PORTS; d++)
      if (d != port + 1)
        peer.relay_dests.push_back(d);
    peer.generate_traffic = local0 + local1 + relay > 0;
  endtask

  // Workload traffic queued by the bench itself, so that relays take the other ports in turn
  int feed_mix[3] = '{0, 1, 1};
  int feed_min_beats = 2;
  int feed_max_beats = 8;
  bit feed_running = 0;
  bit feed_active = 0;

  task automatic feed_peers();
    int deck[PORTS][$];
    int relays[PORTS];
    feed_running = 1;
    if (feed_active)
      return;
    feed_active = 1;
    foreach (relays[p])
      relays[p] = 0;
    fork
      begin
        while (feed_running) begin
          for (int p = 0; p < PORTS; p++)
            while (peers[p].queued() < 4) begin
              if (deck[p].size() == 0)
                deal_cards(deck[p]);
              peers[p].push(feed_packet(p, deck[p].pop_front(), relays[p]));
            end
          core_cycles(4);
        end
        feed_active = 0;
      end
    join_none
  endtask

  // Deal every size of every kind in the mix once, in random order (card = 16 * kind + beats)
  function automatic void deal_cards(inout int deck[$]);
    for (int kind = 0; kind < 3; kind++)
      for (int count = 0; count < feed_mix[kind]; count++)
        for (int beats = feed_min_beats; beats <= feed_max_beats; beats++)
          deck.insert($urandom_range(deck.size()), 16 * kind + beats);
  endfunction

  // Relay k of port p leaves on port p + 1 + k mod 7
  function automatic afwd_packet feed_packet(input int port, input int card, inout int relays);
    int target;
    if (card / 16 < 2)
      return peers[port].make_local(card / 16, card % 16);
    target = (port + 1 + relays % (PORTS - 1)) % PORTS;
    relays++;
    return peers[port].make_relay(target + 1, card % 16);
  endfunction

  task automatic stop_traffic();
    host_running = 0;
    feed_running = 0;
    for (int p = 0; p < PORTS; p++)
      peers[p].generate_traffic = 0;
  endtask

  // Wait until every packet is out and every credit is back
  task automatic drain(input int limit);
    int waited;
    bit done;
    stop_traffic();
    waited = 0;
    do begin
      done = u_source.waiting() == 0 && board().outstanding() == 0 && u_sink.idle();
      for (int p = 0; p < PORTS; p++)
        if (peers[p].queued() != 0 || !peers[p].credits_home())
          done = 0;
      if (!done) begin
        core_cycles(32);
        waited += 32;
      end
    end while (!done && waited < limit);
    if (!done) begin
      fail($sformatf("traffic did not drain in %0d cycles (%0d packets outstanding, host queue %0d)", limit,
                     board().outstanding(), u_source.waiting()));
      for (int p = 0; p < PORTS; p++)
        if (peers[p].queued() != 0 || !peers[p].credits_home())
          fail($sformatf("credits not home: %s", peers[p].credit_report()));
    end else begin
      note($sformatf("drained in %0d cycles, all 8 links back at 256 free flits both ways", waited));
    end
  endtask

  // Class 1 credits at the node under test: a stalled peer must fill to the class limit
  task automatic credit_probe();
    int peak[PORTS];
    note("credit probe: stall every peer and fill class 1 with relays");
    for (int p = 0; p < PORTS; p++) begin
      peers[p].eject_stall = 1;
      peers[p].held_peak[1] = peers[p].held[1];
    end
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 30; i++)
        peers[p].push(peers[p].make_relay((p + 1) % PORTS + 1, 2));
    core_cycles(1200);
    for (int p = 0; p < PORTS; p++) begin
      peak[p] = peers[p].held_peak[1];
      if (peak[p] < POOL - 64)
        fail($sformatf("credit probe: port %0d sent only %0d class 1 flits into a stalled peer", p, peak[p]));
      peers[p].eject_stall = 0;
    end
    note($sformatf("credit probe: class 1 flits held per stalled peer %p", peak));
    drain(6000);
  endtask

  function automatic int total_port_drops();
    int total;
    total = 0;
    for (int p = 0; p < PORTS; p++)
      total += board().expected_drops[p];
    return total;
  endfunction

  // Dropped-packet counters against the expected drops
  task automatic check_drop_counters(input bit ports);
    logic [31:0] value;
    for (int p = 0; p < PORTS && ports; p++) begin
      u_apb.read(REG_DROPS + 12'(4 * p), value);
      if (value[15:0] != 16'(board().expected_drops[p]))
        fail($sformatf("DROPS[%0d] is %0d, expected %0d", p, value[15:0], board().expected_drops[p]));
    end
    u_apb.read(REG_SPRAY_DROPS, value);
    if (value[15:0] != 16'(board().expected_drops[HOST]))
      fail($sformatf("SPRAY_DROPS is %0d, expected %0d", value[15:0], board().expected_drops[HOST]));
    note($sformatf("drop counters checked: %0d port drops and %0d sprayer drops expected",
                   ports ? total_port_drops() : 0, board().expected_drops[HOST]));
  endtask

  task automatic start_windows();
    for (int p = 0; p < PORTS; p++)
      peers[p].start_window();
    u_source.start_window();
    u_sink.start_window();
    board().start_window();
    g_watch[0].u_watch.start_window();
    g_watch[1].u_watch.start_window();
    g_watch[2].u_watch.start_window();
    g_watch[3].u_watch.start_window();
    g_watch[4].u_watch.start_window();
    g_watch[5].u_watch.start_window();
    g_watch[6].u_watch.start_window();
    g_watch[7].u_watch.start_window();
  endtask

  task automatic stop_windows();
    for (int p = 0; p < PORTS; p++)
      peers[p].measure = 0;
    u_source.measure = 0;
    u_sink.measure = 0;
    board().measure = 0;
    g_watch[0].u_watch.measure = 0;
    g_watch[1].u_watch.measure = 0;
    g_watch[2].u_watch.measure = 0;
    g_watch[3].u_watch.measure = 0;
    g_watch[4].u_watch.measure = 0;
    g_watch[5].u_watch.measure = 0;
    g_watch[6].u_watch.measure = 0;
    g_watch[7].u_watch.measure = 0;
  endtask

  // Words the node sent per 1000 PCS cycles, at its pins
  task automatic report_transmit();
    note($sformatf("port 0 tx words: %s", g_watch[0].u_watch.report()));
    note($sformatf("port 1 tx words: %s", g_watch[1].u_watch.report()));
    note($sformatf("port 2 tx words: %s", g_watch[2].u_watch.report()));
    note($sformatf("port 3 tx words: %s", g_watch[3].u_watch.report()));
    note($sformatf("port 4 tx words: %s", g_watch[4].u_watch.report()));
    note($sformatf("port 5 tx words: %s", g_watch[5].u_watch.report()));
    note($sformatf("port 6 tx words: %s", g_watch[6].u_watch.report()));
    note($sformatf("port 7 tx words: %s", g_watch[7].u_watch.report()));
  endtask

  // Host streams and latencies over the window
  task automatic report_streams();
    string per_port;
    per_port = "";
    foreach (u_sink.port_beats[t])
      per_port = {per_port, $sformatf(" %0d", u_sink.port_beats[t])};
    note($sformatf("s_axis: %0d beats per 1000 cycles, tvalid held without tready in %0d of %0d cycles",
                   u_source.beats * 1000 / u_source.cycles, u_source.stalled, u_source.cycles));
    note($sformatf("m_axis: %0d beats per 1000 cycles, tvalid low in %0d of %0d cycles, beats per tid 0 to 7:%s",
                   u_sink.window_beats * 1000 / u_sink.cycles, u_sink.idle_cycles, u_sink.cycles, per_port));
    note($sformatf("head-to-head latency at the pins: local mean %0.1f ns max %0.1f ns (%0d packets), relayed mean %0.1f ns max %0.1f ns (%0d packets, far cable included)",
                   board().latency_mean(0), board().latency_max[0], board().latency_count[0],
                   board().latency_mean(1), board().latency_max[1], board().latency_count[1]));
  endtask

  // Link figures over the window
  function automatic int lowest_permille(input int first, input int last, input bit print);
    int lowest;
    lowest = 1000;
    for (int p = first; p <= last; p++) begin
      if (print)
        note($sformatf("port %0d: data words per 1000 PCS cycles to the node %0d, from the node %0d (class 0 %0d, class 1 %0d); peer blocked by credit %0d, control %0d of %0d cycles",
                       p, peers[p].tx_permille(), peers[p].rx_permille(),
                       peers[p].rx_class_data[0] * 1000 / peers[p].rx_cycles,
                       peers[p].rx_class_data[1] * 1000 / peers[p].rx_cycles, peers[p].tx_blocked,
                       peers[p].tx_control, peers[p].tx_cycles));
      if (peers[p].tx_permille() < lowest)
        lowest = peers[p].tx_permille();
      if (peers[p].rx_permille() < lowest)
        lowest = peers[p].rx_permille();
    end
    return lowest;
  endfunction

  task automatic finish_run();
    drain(8000);
    if (probe_credits)
      credit_probe();
    board().final_check();
    for (int p = 0; p < PORTS; p++)
      if (watch_burst[p] > START_BURST_LIMIT)
        fail($sformatf("port %0d sent %0d STARTs within 32 PCS cycles, limit %0d", p, watch_burst[p],
                       START_BURST_LIMIT));
    note($sformatf("most STARTs within 32 PCS cycles per port %p", watch_burst));
    for (int p = 0; p < PORTS; p++)
      if (watch_early[p] != 0)
        fail($sformatf("port %0d sent %0d data words after its START(ack=0) and before its START(ack=1)", p,
                       watch_early[p]));
    for (int p = 0; p < PORTS; p++)
      note($sformatf("link %0d: %0d packets sent, %0d received, peak held %0d/%0d (total %0d), %0d restarts", p,
                     peers[p].packets_sent, peers[p].packets_received, peers[p].held_peak[0], peers[p].held_peak[1],
                     peers[p].held_total_peak, peers[p].restarts));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // Distinct port for every DIRECT entry, so that a wrong entry sends a relay elsewhere
  function automatic logic [3:0] sweep_entry(input int dest);
    return 4'(8 + (dest + dest / 8) % PORTS);
  endfunction

  // Write every DIRECT entry, then relay to every node through every port
  task automatic direct_sweep();
    afwd_config model;
    model = dut_config();
    drain(8000);
    note("direct table: write all 64 entries with distinct ports");
    for (int d = 0; d < NODES; d++) begin
      u_apb.write(REG_DIRECT + 12'(4 * d), 32'(sweep_entry(d)));
      model.direct[d] = sweep_entry(d);
    end

    note("direct table: relay to every node through every port");
    for (int d = 0; d < NODES; d++) begin
      if (d == model.node_id)
        continue;
      for (int p = 0; p < PORTS; p++)
        peers[p].push(peers[p].make_relay(d, 2));
    end
    drain(8000);
    check_drop_counters(1'b1);
  endtask

  // Round robin at one crossbar output: three inputs press on it, the winner must rotate
  task automatic crossbar_order(input int output_port, input int count);
    int inputs[3];
    int left[PORTS];
    int order[$];
    int previous;
    int expected;
    int errors;
    foreach (inputs[i])
      inputs[i] = (output_port + 2 + i) % PORTS;
    foreach (left[p])
      left[p] = 0;
    board().start_record(output_port);
    foreach (inputs[i]) begin
      for (int k = 0; k < count; k++)
        peers[inputs[i]].push(peers[inputs[i]].make_relay(output_port + 1, 2));
      left[inputs[i]] = count;
    end
    drain(4000);
    board().record_sink = -1;
    order = board().arrivals;
    if (order.size() != 3 * count) begin
      fail($sformatf("crossbar output %0d: %0d of %0d relays seen", output_port, order.size(), 3 * count));
      return;
    end

    // Skip the first few while the queues build up, then every winner is the next waiting input
    errors = 0;
    foreach (order[i]) begin
      if (i >= 4) begin
        expected = -1;
        for (int step = 1; step <= PORTS && expected < 0; step++)
          if (left[(previous + step) % PORTS] > 0)
            expected = (previous + step) % PORTS;
        if (order[i] != expected) begin
          if (errors < 3)
            fail($sformatf("crossbar output %0d: relay %0d came from port %0d after port %0d, expected port %0d",
                           output_port, i, order[i], previous, expected));
          errors++;
        end
      end
      left[order[i]]--;
      previous = order[i];
    end
    note($sformatf("crossbar output %0d: order of inputs %p", output_port, order));
  endtask

  // Far end answers: restart each link from the peer and time the START(ack=1) at the pins
  task automatic start_answers(input int limit);
    int earlier;
    int starts;
    int waited;
    realtime sent;
    int cycles;
    for (int p = 0; p < PORTS; p++) begin
      earlier = peers[p].restarts;
      peers[p].restart_request = 1;
      waited = 0;
      while (!(pcs_rx_kind[p] == KIND_CTRL && pcs_rx_data[p][3:0] == CTRL_START && !pcs_rx_data[p][4]) &&
             waited < 2000) begin
        @(posedge pcs_rx_clk[p]);
        waited++;
      end
      sent = $realtime;
      starts = watch_starts[p];
      while (!(watch_starts[p] != starts && watch_ack[p]) && waited < 2000) begin
        @(negedge pcs_tx_clk[p]);
        if (watch_starts[p] != starts && !watch_ack[p])
          starts = watch_starts[p];
        waited++;
      end
      cycles = int'(($realtime - sent) / core_period + 0.5);
      if (waited >= 2000)
        fail($sformatf("port %0d: no START(ack=1) answer to the peer's restart", p));
      else if (cycles > limit)
        fail($sformatf("port %0d: START(ack=1) answered after %0d core cycles, limit %0d", p, cycles, limit));
      else
        note($sformatf("port %0d: START(ack=1) answered after %0d core cycles", p, cycles));
      wait_restart(p, earlier);
    end
  endtask

  // Every peer stalled: host packets alone must fill each link with class 0 up to its limit and no further
  task automatic class0_fill();
    int peak[PORTS];
    note("class limits: every peer stops ejecting while host packets go to every port");
    for (int p = 0; p < PORTS; p++) begin
      peers[p].eject_stall = 1;
      peers[p].held_peak[0] = peers[p].held[0];
    end
    host_dests.delete();
    host_dests.push_back(1);
    host_dests.push_back(2);
    host_min_beats = 8;
    host_max_beats = 8;
    host_feed();
    core_cycles(1500);
    stop_traffic();
    for (int p = 0; p < PORTS; p++) begin
      peak[p] = peers[p].held_peak[0];
      if (peak[p] < CLASS_MAX - 64)
        fail($sformatf("class limits: port %0d sent only %0d class 0 flits into a stalled peer", p, peak[p]));
      peers[p].eject_stall = 0;
    end
    note($sformatf("class limits: class 0 flits held per stalled peer %p", peak));
    drain(8000);
  endtask

  // Peers hold class 1 but free class 0. Relays fill class 1 while the sprayer's unspent allotment takes the
  // rest of the pool, then host packets with a weight on one port only spend that allotment, and class 1 must
  // rise to its limit and no further.
  task automatic class1_fill();
    int peak[PORTS];
    note("class limits: every peer holds class 1, relays press on each link");
    for (int p = 0; p < PORTS; p++) begin
      peers[p].eject_hold[1] = 1;
      peers[p].held_peak[1] = peers[p].held[1];
    end
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < PORTS; p++)
        peers[p].push(peers[p].make_relay((p + 1) % PORTS + 1, 2));
    core_cycles(600);

    note("class limits: host packets spend the allotment of every port");
    for (int i = 0; i < 10; i++)
      for (int p = 0; p < PORTS; p++)
        u_source.push(host_packet(SINGLE_PORT_DEST + p, 2));
    core_cycles(1000);
    for (int p = 0; p < PORTS; p++) begin
      peak[p] = peers[p].held_peak[1];
      if (peak[p] < CLASS_MAX - 8)
        fail($sformatf("class limits: port %0d sent only %0d class 1 flits into a peer that holds them", p,
                       peak[p]));
      peers[p].eject_hold[1] = 0;
    end
    note($sformatf("class limits: class 1 flits held per peer %p", peak));
    drain(8000);
  endtask

  // Follow a local packet with another one a few cycles later, which must not wait for a clock to start
  task automatic hold_check(input int port, input realtime awake);
    afwd_packet first;
    afwd_packet second;
    int waited;
    real extra;
    first = peers[port].make_local(0, 2);
    peers[port].push(first);
    waited = 0;
    while (!(peers[port].pin_tag[0] == first.tag && peers[port].pin_index[0] == first.num_flits()) &&
           waited < 2000) begin
      @(negedge pcs_rx_clk[port]);
      waited++;
    end
    core_cycles(HOLD_GAP_CYCLES);
    second = peers[port].make_local(0, 2);
    peers[port].push(second);
    while (second.delivered_time == 0 && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("wake: port %0d local packets not delivered", port));
      return;
    end
    extra = (second.delivered_time - second.sent_time - awake) / core_period;
    if (extra > HOLD_SLACK_CYCLES)
      fail($sformatf("wake: port %0d packet %0d cycles after the last one took %0.1f cycles longer than awake",
                     port, HOLD_GAP_CYCLES, extra));
    else
      note($sformatf("wake: port %0d packet %0d cycles after the last one took %0.1f cycles more than awake",
                     port, HOLD_GAP_CYCLES, extra));
  endtask

  // Cut a relay with a pcs_rx reset while three other inputs hold its crossbar output, so that its padded
  // tail leaves through the crossbar's input register while the output drains at the link's rate and must still
  // leave as A1 words. The cut comes after each of several flit counts, because the flits that wait in the input
  // register depend on the phase of the output's stalls.
  task automatic cut_contended_relay(input int port, input int output_port);
    afwd_packet packet;
    int rivals[$];
    int cuts[3] = '{6, 10, 14};
    int earlier;
    int waited;
    for (int p = 0; p < PORTS; p++)
      peers[p].generate_traffic = 0;
    for (int p = port + 1; rivals.size() < 3; p++)
      if (p % PORTS != output_port && p % PORTS != port)
        rivals.push_back(p % PORTS);
    foreach (cuts[c]) begin
      note($sformatf("reset_pcs: pcs_rx reset of port %0d after %0d flits of a relay waiting for crossbar output %0d",
                     port, cuts[c], output_port));
      foreach (rivals[i])
        while (peers[rivals[i]].queued() != 0)
          core_cycles(4);
      while (peers[port].queued() != 0)
        core_cycles(4);
      drain(4000);

      // Load the output with the rivals' relays, and send the cut relay once the first of them is on the link
      foreach (rivals[i])
        for (int k = 0; k < 2; k++)
          peers[rivals[i]].push(peers[rivals[i]].make_relay(output_port + 1, 8));
      waited = 0;
      while (pcs_tx_kind[output_port] != KIND_H1 && waited < 2000) begin
        @(negedge pcs_tx_clk[output_port]);
        waited++;
      end
      packet = peers[port].make_relay(output_port + 1, 8);
      peers[port].push(packet);
      while (peers[port].pin_tag[0] != packet.tag || peers[port].pin_index[0] < cuts[c])
        @(negedge pcs_rx_clk[port]);

      earlier = peers[port].restarts;
      pcs_rx_rst_n[port] = 1'b0;
      board().allow_loss(port);
      board().require_padded(packet.tag);
      repeat (40) @(negedge pcs_rx_clk[port]);
      pcs_rx_rst_n[port] = 1'b1;
      wait_restart(port, earlier);
      board().allow_loss(port);
      board().require_padded(packet.tag);
      waited = 0;
      while (board().is_pending(packet.tag) && waited < 3000) begin
        core_cycles(4);
        waited += 4;
      end
      if (board().is_pending(packet.tag))
        fail($sformatf("reset_pcs: cut %s not delivered", packet.describe()));
      else
        note($sformatf("reset_pcs: cut relay from port %0d delivered on port %0d", port, output_port));
    end
  endtask

  // Back-to-back packets into a port whose regions are stopped, so that its receive skid fills while the transit
  // clock starts
  task automatic stopped_burst(input int port);
    bit stopped;
    bit delivered;
    afwd_packet burst[$];
    wait_region_off(REGION_TRANSIT + port, stopped);
    if (stopped)
      wait_region_off(REGION_PORT + port, stopped);
    if (!stopped) begin
      fail($sformatf("wake: port %0d regions never stopped before the burst", port));
      return;
    end
    note($sformatf("wake: burst of back-to-back packets into stopped port %0d", port));
    for (int i = 0; i < 8; i++) begin
      if (i % 3 == 1)
        burst.push_back(peers[port].make_relay((port + 1 + i / 3) % PORTS + 1, 2));
      else
        burst.push_back(peers[port].make_local(0, 2 + i % 2));
      peers[port].push(burst[$]);
    end
    wait_packets(burst, 2000, delivered);
    if (!delivered)
      fail($sformatf("wake: burst into port %0d not delivered", port));
  endtask

  // A line that goes quiet with a relay and a class 1 local open, followed by a pcs_rx reset once the transit's
  // region has stopped where it can. The padding then meets a stopped transit, so the receive skid fills while the relay's
  // last padded word waits and the first one of the local is behind it. The relay is cut after each word count in
  // turn, since how far the skid fills depends on the transit's clock-on handshake.
  task automatic quiet_cut(input int port, input int first, input int last);
    afwd_packet packets[2];
    int earlier;
    int waited;
    bit stopped;
    for (int words = first; words <= last; words++) begin
      wait_region_off(REGION_TRANSIT + port, stopped);
      if (!stopped) begin
        fail($sformatf("wake: transit %0d region never stopped before the cut", port));
        return;
      end
      note($sformatf("wake: port %0d line quiet after %0d words of a relay and 3 of a local, then a pcs_rx reset",
                     port, words));
      packets[0] = peers[port].make_relay((port + 1) % PORTS + 1, 2);
      packets[1] = peers[port].make_local(1, 2);
      peers[port].push(packets[0]);
      while (peers[port].pin_tag[0] != packets[0].tag || peers[port].pin_index[0] < words)
        @(negedge pcs_rx_clk[port]);
      peers[port].push(packets[1]);
      while (peers[port].pin_tag[1] != packets[1].tag || peers[port].pin_index[1] < 3)
        @(negedge pcs_rx_clk[port]);
      @(negedge pcs_rx_clk[port]);
      line_quiet[port] = 1'b1;
      board().allow_loss(port);
      foreach (packets[c])
        board().require_padded(packets[c].tag);

      // Reset once the transit's region reads stopped. A relay whose head has reached the crossbar keeps the
      // transit busy, so after a few reads the reset comes anyway.
      wait_region_off(REGION_TRANSIT + port, stopped, 8);
      if (!stopped)
        note($sformatf("wake: transit %0d still runs with the relay open, reset with its clock on", port));

      earlier = peers[port].restarts;
      pcs_rx_rst_n[port] = 1'b0;
      repeat (8) @(negedge pcs_rx_clk[port]);
      line_quiet[port] = 1'b0;
      pcs_rx_rst_n[port] = 1'b1;
      wait_restart(port, earlier);
      board().allow_loss(port);
      foreach (packets[c])
        board().require_padded(packets[c].tag);
      waited = 0;
      foreach (packets[c])
        while (board().is_pending(packets[c].tag) && waited < 2000) begin
          core_cycles(4);
          waited += 4;
        end
      if (waited >= 2000)
        fail($sformatf("wake: cut packets on port %0d not delivered", port));
    end
  endtask

  // Wait until each packet's head has reached the pins and the packet has been delivered
  task automatic wait_packets(input afwd_packet packets[$], input int limit, output bit done);
    int waited;
    waited = 0;
    done = 1;
    foreach (packets[i]) begin
      while ((packets[i].sent_time == 0 || board().is_pending(packets[i].tag)) && waited < limit) begin
        core_cycles(4);
        waited += 4;
      end
      if (packets[i].sent_time == 0 || board().is_pending(packets[i].tag))
        done = 0;
    end
  endtask

  // Relay and wake times come from the port probes, which only a timing build binds
  int relay_worst = -1;
  int relay_worst_stopped = -1;
  bit relay_timed[PORTS][PORTS][2];

  function automatic bit timing_probed();
    if (!afwd_timing::present()) begin
      note("no port probes in this build: wake-up and relay cycles are not measured");
      return 0;
    end
    return 1;
  endfunction

  // Send one 2-beat relay from each source to its target at once, then time each from the probes' events
  task automatic relay_round(input int sources[$], input int targets[$], input string label);
    afwd_packet packets[$];
    bit done;
    int cycles;
    realtime read_at;
    realtime write_at;
    bit far_stopped;
    foreach (sources[i]) begin
      packets.push_back(peers[sources[i]].make_relay(targets[i] + 1, 2));
      peers[sources[i]].push(packets[$]);
    end
    wait_packets(packets, 2000, done);
    if (!done) begin
      fail($sformatf("relay timing: %s relays not delivered in 2000 cycles", label));
      return;
    end
    if (!afwd_timing::present())
      return;
    foreach (packets[i]) begin
      read_at = afwd_timing::first_after(afwd_timing::head_reads[sources[i]], packets[i].sent_time);
      write_at = read_at < 0 ? -1.0 : afwd_timing::first_after(afwd_timing::relay_writes[targets[i]], read_at);
      if (write_at < 0) begin
        fail($sformatf("relay timing: no head read on port %0d or no head written on port %0d for %s",
                       sources[i], targets[i], packets[i].describe()));
        continue;
      end
      cycles = int'((write_at - read_at) / core_period + 0.5);
      far_stopped = afwd_timing::stopped_at(targets[i], read_at);
      relay_timed[sources[i]][targets[i]][far_stopped] = 1;
      if (cycles > relay_worst)
        relay_worst = cycles;
      if (far_stopped && cycles > relay_worst_stopped)
        relay_worst_stopped = cycles;
      note($sformatf("relay timing: port %0d to port %0d, far port %s: %0d core cycles from read to write", sources[i],
                     targets[i], far_stopped ? "stopped" : "running", cycles));
    end
  endtask

  // Every ordered pair with every port running: seven rounds of eight relays, each output taken once
  task automatic relay_pairs_running();
    int sources[$];
    int targets[$];
    afwd_timing::clear();
    note("relay timing: every ordered pair of ports, all clocks running");
    for (int shift = 1; shift < PORTS; shift++) begin
      sources.delete();
      targets.delete();
      for (int a = 0; a < PORTS; a++) begin
        sources.push_back(a);
        targets.push_back((a + shift) % PORTS);
      end
      relay_round(sources, targets, "running");
    end
  endtask

  // Every ordered pair into a stopped port: rounds of pairs that share no port, sent once every target's region
  // reads stopped; a pair whose target had resumed anyway is sent again in a later round
  task automatic relay_pairs_stopped();
    int left[$];
    int sources[$];
    int targets[$];
    bit used[PORTS];
    logic [31:0] status;
    int reads;
    int rounds;
    bit all_off;
    afwd_timing::clear();
    note("relay timing: every ordered pair of ports into a stopped far port, gating on");
    for (int a = 0; a < PORTS; a++)
      for (int b = 0; b < PORTS; b++)
        if (a != b)
          left.push_back(PORTS * a + b);
    rounds = 0;
    while (left.size() > 0 && rounds < 60) begin
      rounds++;
      sources.delete();
      targets.delete();
      foreach (used[p])
        used[p] = 0;
      left.shuffle();
      foreach (left[i])
        if (!used[left[i] / PORTS] && !used[left[i] % PORTS]) begin
          sources.push_back(left[i] / PORTS);
          targets.push_back(left[i] % PORTS);
          used[left[i] / PORTS] = 1;
          used[left[i] % PORTS] = 1;
        end

      // wait for every target's region to stop
      reads = 0;
      do begin
        u_apb.read(REG_STATUS, status);
        reads++;
        all_off = 1;
        foreach (targets[i])
          if (status[REGION_PORT + targets[i]])
            all_off = 0;
      end while (!all_off && reads < 40);
      if (!all_off) begin
        fail("relay timing: target regions never stopped together");
        return;
      end
      relay_round(sources, targets, "stopped-port");
      if (!afwd_timing::present())
        return;
      for (int i = left.size() - 1; i >= 0; i--)
        if (relay_timed[left[i] / PORTS][left[i] % PORTS][1])
          left.delete(i);
    end
    if (left.size() > 0)
      fail($sformatf("relay timing: %0d pairs never timed into a stopped port in %0d rounds", left.size(), rounds));
  endtask

  // Relay figure, once every ordered pair was timed both ways
  task automatic report_relays();
    int missing;
    if (!timing_probed())
      return;
    missing = 0;
    for (int a = 0; a < PORTS; a++)
      for (int b = 0; b < PORTS; b++)
        if (a != b && !(relay_timed[a][b][0] && relay_timed[a][b][1]))
          missing++;
    if (missing > 0)
      fail($sformatf("relay timing: %0d ordered pairs not timed with the far port both running and stopped", missing));
    note($sformatf("relay timing: worst %0d core cycles, %0d into a stopped port", relay_worst, relay_worst_stopped));
    $display("FIGURE relay_cycles %0d", relay_worst);
  endtask

  // Wake figure: the worst wake-up that the probes saw in this run
  task automatic report_wake();
    if (!timing_probed())
      return;
    if (afwd_timing::wake_events == 0) begin
      fail("wake: no port was woken by its receive FIFO in this run");
      return;
    end
    note($sformatf("wake: %0d wake-ups by a receive FIFO, worst %0d core cycles; %0d stopped ports resumed %s",
                   afwd_timing::wake_events, afwd_timing::wake_worst, afwd_timing::wake_other,
                   "for another reason first"));
    $display("FIGURE wake_cycles %0d", afwd_timing::wake_worst);
  endtask

  // Poll STATUS until a link reads up or down
  task automatic wait_link_status(input int port, input bit up, output bit reached);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      u_apb.read(REG_STATUS, status);
      reads++;
    end while (status[port] != up && reads < 100);
    reached = status[port] == up;
  endtask

  // Restart link from the far node, which then goes silent: the node answers but hears nothing more, so the link
  // stays in SYNC until the line is released
  task automatic silence_far_node(input int port, output bit down);
    int waited;
    peers[port].restart_request = 1;
    waited = 0;
    while (!(pcs_rx_kind[port] == KIND_CTRL && pcs_rx_data[port][3:0] == CTRL_START && !pcs_rx_data[port][4]) &&
           waited < 2000) begin
      @(posedge pcs_rx_clk[port]);
      waited++;
    end
    @(negedge pcs_rx_clk[port]);
    line_quiet[port] = 1'b1;
    wait_link_status(port, 1'b0, down);
  endtask

  // Core clock rising edges, for relays placed at a chosen core phase. The casts round to the nearest ps, and every
  // clock edge of the bench falls on a whole ps.
  realtime core_rise = 0;
  int core_rise_ps = 0;
  always @(posedge core_clk) begin
    core_rise_ps = int'(($realtime - core_rise) * 1000.0);
    core_rise = $realtime;
  end

  // Core clock phase at a time, in ps after the last rising edge
  function automatic int core_phase_ps(input realtime at);
    longint offset;
    offset = longint'((at - core_rise) * 1000.0) % core_rise_ps;
    return int'(offset < 0 ? offset + core_rise_ps : offset);
  endfunction

  // Pairs of the phased relay check, and their times with every clock running
  localparam int PHASED_SHIFT = 3;
  int phased_phase[PORTS];
  realtime phased_head[PORTS];

  // Send a class 1 local, then a 2-beat relay from port a to port b whose head leaves peer a in the given core
  // phase (-1 takes the next free one). The local keeps port a and its transit running, so that between the two
  // passes only port b's region differs. The time is from the relay's head at peer a to its head at peer b.
  task automatic phased_relay(input int a, input int b, input int phase, output int sent_phase,
                              output realtime head_latency);
    afwd_packet first_local;
    afwd_packet relay;
    realtime first_edge;
    int ahead;
    int waited;
    head_latency = -1;
    sent_phase = -1;

    // find a transmit edge of peer a far enough ahead in the wanted phase
    @(posedge pcs_rx_clk[a]);
    first_edge = $realtime + PCS_PERIOD / 2.0;
    ahead = 24;
    if (phase < 0)
      phase = core_phase_ps(first_edge + ahead * PCS_PERIOD);
    while (core_phase_ps(first_edge + ahead * PCS_PERIOD) != phase && ahead < 4000)
      ahead++;
    if (ahead >= 4000) begin
      fail($sformatf("phased relay: no edge of pcs_rx_clk_%0d in core phase %0d ps", a, phase));
      return;
    end

    // send the local, then the relay on the chosen edge
    repeat (ahead - 14) @(posedge pcs_rx_clk[a]);
    first_local = peers[a].make_local(1, 2);
    peers[a].push(first_local);
    repeat (14) @(posedge pcs_rx_clk[a]);
    relay = peers[a].make_relay(b + 1, 2);
    peers[a].push(relay);

    // wait for both at their sinks
    waited = 0;
    while ((board().is_pending(relay.tag) || board().is_pending(first_local.tag)) && waited < 2000) begin
      core_cycles(4);
      waited += 4;
    end
    if (waited >= 2000) begin
      fail($sformatf("phased relay: port %0d to port %0d not delivered", a, b));
      return;
    end
    sent_phase = core_phase_ps(relay.sent_time);
    head_latency = relay.delivered_time - relay.sent_time;
  endtask

  // Reference pass with every clock running
  task automatic phased_relays_running();
    int b;
    note("phased relay: every clock running, relay heads at a recorded core phase");
    for (int a = 0; a < PORTS; a++) begin
      b = (a + PHASED_SHIFT) % PORTS;
      phased_relay(a, b, -1, phased_phase[a], phased_head[a]);
      note($sformatf("phased relay: port %0d to port %0d, core phase %0d ps, head %0.3f ns", a, b, phased_phase[a],
                     phased_head[a]));
    end
  endtask

  // The same relays into stopped direct ports, each in its reference's phase; no head may leave later
  task automatic phased_relays_stopped();
    int sent_phase;
    int tries;
    realtime head_latency;
    bit stopped;
    int b;
    note("phased relay: into a stopped port, in the phase of the running pass");
    for (int a = 0; a < PORTS; a++) begin
      b = (a + PHASED_SHIFT) % PORTS;
      if (phased_phase[a] < 0) begin
        fail($sformatf("phased relay: port %0d to port %0d has no running reference", a, b));
        continue;
      end

      // send again where peer a moved the head off its edge
      tries = 0;
      do begin
        tries++;
        wait_region_off(REGION_PORT + b, stopped);
        if (!stopped) begin
          fail($sformatf("phased relay: port %0d region never stopped", b));
          break;
        end
        phased_relay(a, b, phased_phase[a], sent_phase, head_latency);
      end while (sent_phase != phased_phase[a] && tries < 3);
      if (sent_phase != phased_phase[a]) begin
        fail($sformatf("phased relay: port %0d to port %0d never sent in core phase %0d ps", a, b, phased_phase[a]));
        continue;
      end
      if (head_latency > phased_head[a] + 0.001)
        fail($sformatf("phased relay: port %0d to stopped port %0d, head %0.3f ns against %0.3f ns running", a, b,
                       head_latency, phased_head[a]));
      else
        note($sformatf("phased relay: port %0d to stopped port %0d, head %0.3f ns as running", a, b, head_latency));
    end
  endtask

  // Paused relay: 8-beat locals inside it, pclk cycles from its head to the first read, fewest judged reads
  localparam int PAUSED_LOCALS = 12;
  localparam int PAUSED_MARGIN_PCLK = 4;
  localparam int PAUSED_READS_MIN = 3;

  // A relay from port a that its far node interrupts after two flits with class 1 locals, so that direct port b sits
  // inside the packet with nothing to send. Port b must keep its region running until the relay's last flit is on
  // its link, so every STATUS read inside that span must show b's clock on.
  task automatic paused_relay(input int a, input int b);
    afwd_packet relay;
    afwd_packet packets[$];
    realtime head_at;
    realtime tail_at;
    realtime first_off;
    realtime read_start[$];
    realtime read_end[$];
    bit read_on[$];
    bit watching;
    bit stopped;
    bit delivered;
    int judged;
    int off_reads;
    logic [31:0] status;

    wait_region_off(REGION_PORT + b, stopped);
    if (!stopped) begin
      fail($sformatf("wake: port %0d region never stopped before the paused relay", b));
      return;
    end
    note($sformatf("wake: relay from port %0d to stopped port %0d paused by %0d class 1 locals, STATUS read inside it",
                   a, b, PAUSED_LOCALS));
    relay = peers[a].make_relay(b + 1, 2);
    packets.push_back(relay);
    peers[a].push(relay);
    head_at = 0;
    tail_at = 0;
    watching = 1;
    fork
      // relay on link b, head and last flit
      begin
        int left;
        int relay_class;
        int waited;
        waited = 0;
        do begin
          @(negedge pcs_tx_clk[b]);
          waited++;
        end while (!(kind_is_head(pcs_tx_kind[b]) && header_tag(pcs_tx_data[b]) == relay.tag) && waited < 2000);
        if (waited < 2000) begin
          head_at = $realtime;
          left = relay.num_flits() - 1;
          relay_class = kind_class(pcs_tx_kind[b]);
          while (left > 0 && waited < 4000) begin
            @(negedge pcs_tx_clk[b]);
            waited++;
            if (kind_is_data(pcs_tx_kind[b]) && kind_class(pcs_tx_kind[b]) == relay_class)
              left--;
          end
          if (left == 0)
            tail_at = $realtime;
        end
        watching = 0;
      end

      // locals inside the relay, then STATUS reads
      begin
        int waited;
        waited = 0;
        while (!(peers[a].pin_tag[0] == relay.tag && peers[a].pin_index[0] >= 2) && waited < 2000) begin
          @(negedge pcs_rx_clk[a]);
          waited++;
        end
        for (int i = 0; i < PAUSED_LOCALS; i++) begin
          packets.push_back(peers[a].make_local(1, 8));
          peers[a].push(packets[$]);
        end
        while (head_at == 0 && watching)
          @(posedge pclk);

        // The core side takes STATUS only after a read's request has crossed from pclk, so a read that starts 4 pclk
        // cycles after the head is on link b sees port b long after the head reached its crossbar input buffer.
        if (head_at > 0)
          #(head_at + PAUSED_MARGIN_PCLK * APB_PERIOD - $realtime);
        while (watching) begin
          read_start.push_back($realtime);
          u_apb.read(REG_STATUS, status);
          read_end.push_back($realtime);
          read_on.push_back(status[REGION_PORT + b]);
        end
      end
    join

    if (tail_at == 0) begin
      fail($sformatf("wake: paused relay from port %0d did not cross link %0d", a, b));
      return;
    end

    // judge the reads that ended before the last flit
    judged = 0;
    off_reads = 0;
    first_off = 0;
    foreach (read_on[i])
      if (read_end[i] < tail_at) begin
        judged++;
        if (!read_on[i]) begin
          if (off_reads == 0)
            first_off = read_start[i] - head_at;
          off_reads++;
        end
      end
    note($sformatf("wake: relay open on link %0d for %0.1f ns (%0d pclk cycles), %0d STATUS reads inside it",
                   b, tail_at - head_at, int'((tail_at - head_at) / APB_PERIOD), judged));
    if (off_reads > 0)
      fail($sformatf("wake: port %0d region stopped inside a packet, off in %0d of %0d reads, first at +%0.1f ns",
                     b, off_reads, judged, first_off));
    if (judged < PAUSED_READS_MIN)
      fail($sformatf("wake: only %0d STATUS reads inside the paused relay on link %0d, at least %0d needed", judged, b,
                     PAUSED_READS_MIN));
    wait_packets(packets, 3000, delivered);
    if (!delivered)
      fail($sformatf("wake: paused relay or its locals from port %0d not delivered", a));
  endtask

  // Core falling edges from the last beat of a local packet to the pclk edge of a timed STATUS read
  int transit_read_cycles = 8;

  // Timed STATUS read in flight
  logic [31:0] held_status;
  bit held_done = 1;

  // Start a STATUS read and hold pclk low ahead of the edge that sends its request to the core side
  task automatic held_read_open(output bit opened);
    int waited;
    held_done = 0;
    fork
      begin
        u_apb.read(REG_STATUS, held_status);
        held_done = 1;
      end
    join_none

    // Look 1 ns after each falling edge, so that the master has set its strobes for that edge.
    waited = 0;
    while (!(apb_psel && apb_penable) && waited < 100) begin
      @(negedge pclk);
      #1;
      waited++;
    end
    opened = apb_psel && apb_penable;
    if (opened)
      pclk_held = 1;
  endtask

  // Let pclk run again and wait for the read's data
  task automatic held_read_close(output logic [31:0] status);
    pclk_held = 0;
    wait (held_done);
    status = held_status;
  endtask

  // A 2-beat class 0 local from the far node of a port, and a STATUS read whose pclk edge comes a set number of
  // core cycles after the packet's last beat on m_axis. The transit of the port must still read running there.
  task automatic transit_hold_read(input int port);
    afwd_packet packet;
    logic [31:0] status;
    realtime beat_at;
    realtime release_at;
    bit stopped;
    bit opened;
    int waited;

    wait_region_off(REGION_TRANSIT + port, stopped);
    if (!stopped) begin
      fail($sformatf("wake: transit %0d region never stopped before its timed read", port));
      return;
    end

    // open the read, then send the packet
    held_read_open(opened);
    packet = peers[port].make_local(0, 2);
    peers[port].push(packet);

    // The last beat shows at the falling edge after the core edge that loads it. The transit's last active
    // edge is that loading edge, and the request reaches the STATUS sample two core edges after pclk rises.
    waited = 0;
    beat_at = 0;
    while (opened && beat_at == 0 && waited < 2000) begin
      @(negedge core_clk);
      waited++;
      if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && m_axis_tid === 3'(port))
        beat_at = $realtime;
    end
    if (beat_at > 0)
      repeat (transit_read_cycles) @(negedge core_clk);
    release_at = $realtime;
    held_read_close(status);

    if (!opened) begin
      fail($sformatf("wake: timed STATUS read for transit %0d never reached its access phase", port));
      return;
    end
    if (beat_at == 0) begin
      fail($sformatf("wake: last beat of the local packet from port %0d never reached m_axis", port));
      return;
    end
    if (!status[REGION_TRANSIT + port])
      fail($sformatf(
          "wake: transit %0d region stopped inside its hold, read issued %0.1f core cycles after the last beat",
          port, (release_at - beat_at) / core_period + 0.5));
    else
      note($sformatf("wake: transit %0d region running in a STATUS read issued %0.1f core cycles after the last beat",
                     port, (release_at - beat_at) / core_period + 0.5));
  endtask

  // Core cycles from the first sampling of an UPDATE's write pointer to the pclk edge of a timed STATUS read, less
  // half a cycle. The line must be quiet for PORT_READ_QUIET PCS cycles before the UPDATE.
  int port_read_cycles = 18;
  localparam int PORT_READ_QUIET = 32;
  localparam int PORT_READ_TRIES = 4;

  // An UPDATE from the far node wakes a stopped port for a few cycles. A STATUS read whose pclk edge comes a set
  // number of core cycles after the first core edge that can see the UPDATE in the receive FIFO must find the
  // port's region still running. Any other word near the UPDATE moves the port's wake-up, so such a try is
  // discarded and made again.
  task automatic port_hold_read(input int port);
    logic [31:0] status;
    realtime seen_at;
    realtime release_at;
    bit stopped;
    bit opened;
    bit clean;
    int quiet;
    int waited;
    int tries;

    tries = 0;
    clean = 0;
    while (!clean && tries < PORT_READ_TRIES) begin
      tries++;
      wait_region_off(REGION_PORT + port, stopped);
      if (!stopped) begin
        fail($sformatf("wake: port %0d region never stopped before its timed read", port));
        return;
      end

      // open the read and wait for a quiet line
      held_read_open(opened);
      quiet = 0;
      waited = 0;
      while (opened && quiet < PORT_READ_QUIET && waited < 2000) begin
        @(negedge pcs_rx_clk[port]);
        waited++;
        quiet = pcs_rx_kind[port] == KIND_IDLE ? quiet + 1 : 0;
      end

      // The far node sets each word on a falling edge of pcs_rx_clk, so the receive FIFO registers the UPDATE at
      // the rising edge before the bench sees it and steps its write pointer at the next one. The first core edge
      // after that samples the pointer into its synchronizer.
      peers[port].update_now = 1;
      waited = 0;
      seen_at = 0;
      clean = quiet >= PORT_READ_QUIET;
      while (opened && clean && seen_at == 0 && waited < 2000) begin
        @(negedge pcs_rx_clk[port]);
        waited++;
        if (pcs_rx_kind[port] == KIND_CTRL && pcs_rx_data[port][3:0] == CTRL_UPDATE)
          seen_at = $realtime;
        else if (pcs_rx_kind[port] != KIND_IDLE)
          clean = 0;
      end

      // Every word spans a falling edge of core_clk, because the PCS period is the longer one.
      if (seen_at > 0) begin
        @(posedge pcs_rx_clk[port]);
        if (pcs_rx_kind[port] != KIND_IDLE)
          clean = 0;
        @(posedge core_clk);
        seen_at = $realtime;
        repeat (port_read_cycles) begin
          @(negedge core_clk);
          if (pcs_rx_kind[port] != KIND_IDLE)
            clean = 0;
        end
        @(negedge core_clk);
      end
      release_at = $realtime;
      held_read_close(status);

      if (!opened) begin
        fail($sformatf("wake: timed STATUS read for port %0d never reached its access phase", port));
        return;
      end
      if (clean && seen_at == 0) begin
        fail($sformatf("wake: no UPDATE from the far node of port %0d", port));
        return;
      end
      if (!clean)
        note($sformatf("wake: another word near the UPDATE on link %0d, timed read made again", port));
    end

    if (!clean)
      fail($sformatf("wake: no timed read of port %0d with a quiet line in %0d tries", port, tries));
    else if (!status[REGION_PORT + port])
      fail($sformatf("wake: port %0d region stopped inside its hold, read issued %0.1f core cycles after an UPDATE",
                     port, (release_at - seen_at) / core_period));
    else
      note($sformatf("wake: port %0d region running in a STATUS read issued %0.1f core cycles after an UPDATE",
                     port, (release_at - seen_at) / core_period));
  endtask

  // Stalled transmit side: PCS cycles to watch after the release, and the closest spacing of two equal UPDATEs
  localparam int STALL_WATCH_CYCLES = 200;
  localparam int STALL_REPEAT_CYCLES = 32;

  // Stop pcs_tx_clk of a port while a relay fills its transmit FIFO and its far node sends locals, so that one
  // UPDATE waits for the FIFO and the next is built behind it. Once the clock runs again both must leave in order.
  // Within STALL_REPEAT_CYCLES an UPDATE with the same totals could only answer a START, because the owed timer,
  // the refresh and the repeat before a stop all wait longer, so an equal pair there fails the run.
  task automatic stalled_updates(input int port);
    afwd_packet packets[$];
    afwd_packet locals[$];
    logic [55:0] updates[$];
    int update_cycles[$];
    int cycle;
    int repeats;
    bit delivered;

    note($sformatf("full: transmit side of port %0d stalled while a relay and locals arrive", port));
    @(negedge pcs_tx_clk[port]);
    pcs_tx_held[port] = 1'b1;

    // fill the transmit FIFO with a relay, then free credits with locals
    packets.push_back(peers[(port + 1) % PORTS].make_relay(port + 1, 8));
    peers[(port + 1) % PORTS].push(packets[$]);
    core_cycles(100);
    for (int i = 0; i < 4; i++) begin
      locals.push_back(peers[port].make_local(i % 2, 8));
      peers[port].push(locals[$]);
      packets.push_back(locals[$]);
    end
    wait_packets(locals, 3000, delivered);
    if (!delivered)
      fail($sformatf("full: locals into port %0d not delivered while its transmit side stalled", port));
    core_cycles(100);

    // release the clock and list the UPDATEs that leave
    pcs_tx_held[port] = 1'b0;
    for (cycle = 0; cycle < STALL_WATCH_CYCLES; cycle++) begin
      @(negedge pcs_tx_clk[port]);
      if (pcs_tx_kind[port] == KIND_CTRL && pcs_tx_data[port][3:0] == CTRL_UPDATE) begin
        updates.push_back(pcs_tx_data[port][55:0]);
        update_cycles.push_back(cycle);
      end
    end
    wait_packets(packets, 3000, delivered);
    if (!delivered)
      fail($sformatf("full: relay or locals of the stalled port %0d not delivered", port));

    repeats = 0;
    for (int i = 1; i < updates.size(); i++)
      if (updates[i] == updates[i - 1] && update_cycles[i] - update_cycles[i - 1] < STALL_REPEAT_CYCLES)
        repeats++;
    if (updates.size() < 2)
      fail($sformatf("full: only %0d UPDATEs on link %0d after its transmit stall", updates.size(), port));
    else if (repeats > 0)
      fail($sformatf("full: port %0d sent an UPDATE twice after its transmit stall (%0d of %0d UPDATEs)", port,
                     repeats, updates.size()));
    else
      note($sformatf("full: port %0d sent %0d distinct UPDATEs after its transmit stall", port, updates.size()));
  endtask

  // Relay share: relays for port b from several far nodes oversubscribe link b, while the host offers packets
  // whose weights name port b alone. Both kinds must keep a share of link b, s_axis must keep taking packets, and
  // a packet for another port must get through the host stream.
  localparam int SHARE_RELAYS = 120;
  localparam int SHARE_HOST_PACKETS = 200;
  localparam int SHARE_BEATS = 8;
  localparam int SHARE_WARM_UP = 1000;
  localparam int SHARE_WINDOW = 4000;
  localparam int SHARE_MIN_PERMILLE = 250;
  localparam int SHARE_STALL_LIMIT = 1000;
  localparam int SHARE_PROBE_LIMIT = 2000;

  // Add weight entries to the active bank and keep every other entry, by writing both banks
  task automatic add_weights(input int dests[$], input logic [63:0] weights[$]);
    for (int pass = 0; pass < 2; pass++) begin
      foreach (dests[i])
        write_weights(dests[i], weights[i]);
      swap_banks();
    end
  endtask

  task automatic relay_share_round(input int port, input int inputs[$], input int host_dest, input int probe_dest);
    afwd_packet probe;
    int host_pushed;
    int window_start;
    int words[2];
    int heads[2];
    int stall;
    int longest;
    int share[2];
    int total;
    bit offering;
    bit measuring;
    string sources;

    sources = "";
    foreach (inputs[i])
      sources = {sources, i == 0 ? "" : (i == inputs.size() - 1 ? " and " : ", "), $sformatf("%0d", inputs[i])};
    note($sformatf("relay share: %0d relays of %0d beats each from ports %s for port %0d, %0d host packets for node %0d (port %0d alone)",
                   SHARE_RELAYS, SHARE_BEATS, sources, port, SHARE_HOST_PACKETS, host_dest, port));
    foreach (inputs[i])
      for (int k = 0; k < SHARE_RELAYS; k++)
        peers[inputs[i]].push(peers[inputs[i]].make_relay(port + 1, SHARE_BEATS));
    words = '{default: 0};
    heads = '{default: 0};
    longest = 0;
    stall = 0;
    host_pushed = 0;
    offering = 1;
    measuring = 0;

    fork
      // Offer host packets back to back, with at most two in the source
      while (offering) begin
        if (u_source.waiting() < 2 && host_pushed < SHARE_HOST_PACKETS) begin
          u_source.push(host_packet(host_dest, SHARE_BEATS));
          host_pushed++;
        end
        @(posedge core_clk);
      end

      // Count data words and heads per class on link b
      begin
        wait (measuring);
        while (measuring) begin
          @(negedge pcs_tx_clk[port]);
          if (kind_is_data(pcs_tx_kind[port])) begin
            words[kind_class(pcs_tx_kind[port])]++;
            if (kind_is_head(pcs_tx_kind[port]))
              heads[kind_class(pcs_tx_kind[port])]++;
          end
        end
      end

      // Find the longest run of cycles in which s_axis holds a beat without tready
      begin
        wait (measuring);
        while (measuring) begin
          @(negedge core_clk);
          stall = s_axis_tvalid && !s_axis_tready ? stall + 1 : 0;
          if (stall > longest)
            longest = stall;
        end
      end

      // Send a packet for another port at the start and in the middle of the window
      begin
        wait (measuring);
        for (int k = 0; k < 2; k++) begin
          int ahead;
          int waited;
          int taken_before;
          ahead = u_source.waiting();
          taken_before = u_source.packets;
          probe = host_packet(probe_dest, 2);
          u_source.push(probe);
          waited = 0;
          while (u_source.packets <= taken_before + ahead && waited < SHARE_PROBE_LIMIT) begin
            core_cycles(1);
            waited++;
          end
          if (u_source.packets <= taken_before + ahead)
            fail($sformatf("relay share: s_axis did not take a packet for node %0d (port %0d alone) within %0d core cycles, with %0d packets ahead of it",
                           probe_dest, (port + 1) % PORTS, SHARE_PROBE_LIMIT, ahead));
          else
            note($sformatf("relay share: s_axis took a packet for node %0d in %0d core cycles, with %0d packets ahead of it",
                           probe_dest, waited, ahead));
          if (waited < SHARE_WINDOW / 2)
            core_cycles(SHARE_WINDOW / 2 - waited);
        end
      end

      // Warm up, then measure
      begin
        note("relay share: warm-up");
        core_cycles(SHARE_WARM_UP);
        window_start = u_source.packets;
        measuring = 1;
        note($sformatf("relay share: measuring for %0d core cycles", SHARE_WINDOW));
        core_cycles(SHARE_WINDOW / 2);
        note($sformatf("relay share: %0d host packets and %0d relays on port %0d so far", heads[0], heads[1], port));
        core_cycles(SHARE_WINDOW / 2);
        measuring = 0;

        // Both kinds must still be offered when the window closes, else the shares say nothing
        foreach (inputs[i])
          if (peers[inputs[i]].queued() == 0)
            fail($sformatf("relay share: the relays from port %0d ran out before the window closed", inputs[i]));
        if (u_source.waiting() == 0)
          fail("relay share: the host packets ran out before the window closed");
        offering = 0;
      end
    join

    // Per-kind counts on link b
    total = words[0] + words[1];
    for (int c = 0; c < 2; c++)
      share[c] = total == 0 ? 0 : words[c] * 1000 / total;
    note($sformatf("relay share: port %0d with %0d relaying inputs carried %0d host packets (%0d words, %0d per mille) and %0d relays (%0d words, %0d per mille) in %0d core cycles",
                   port, inputs.size(), heads[0], words[0], share[0], heads[1], words[1], share[1], SHARE_WINDOW));
    note($sformatf("relay share: s_axis took %0d packets in the window, longest hold of a beat without tready %0d core cycles",
                   u_source.packets - window_start, longest));

    if (total == 0)
      fail($sformatf("relay share: port %0d sent no data words in the window", port));
    else if (share[0] < SHARE_MIN_PERMILLE)
      fail($sformatf("relay share: host packets got %0d of %0d data words on port %0d (%0d per mille) beside %0d relaying inputs, below %0d per mille",
                     words[0], total, port, share[0], inputs.size(), SHARE_MIN_PERMILLE));
    if (total != 0 && share[1] < SHARE_MIN_PERMILLE)
      fail($sformatf("relay share: relays got %0d of %0d data words on port %0d (%0d per mille) beside the host packets, below %0d per mille",
                     words[1], total, port, share[1], SHARE_MIN_PERMILLE));
    if (longest >= SHARE_STALL_LIMIT)
      fail($sformatf("relay share: s_axis held a beat without tready for %0d core cycles, limit %0d",
                     longest, SHARE_STALL_LIMIT));

    // Withdraw what the far nodes and the host have not started, and let the rest drain
    foreach (inputs[i])
      peers[inputs[i]].purge();
    u_source.queue.delete();
    drain(8000);
  endtask

  // Lockout after either side's reset, in core cycles
  localparam int APB_LOCKOUT_CYCLES = 127;

  // Rise of pready for the transfer in progress. The watch is forked by the test alone, because a process of the
  // module's own would move the random streams of every other run in the four-state simulator.
  realtime ready_rise;
  bit ready_seen;
  bit ready_in_core_reset;

  task automatic watch_ready();
    ready_seen = 0;
    fork
      begin
        @(posedge apb_pready);
        ready_rise = $realtime;
        ready_in_core_reset = core_rst_n !== 1'b1;
        ready_seen = 1;
      end
    join_none
  endtask

  // Rising edges of a clock in (from, to], negative when to comes first, from one known edge and the period in ps
  function automatic int edges_between(input realtime from, input realtime to, input realtime edge_time,
                                       input int period_ps);
    longint first;
    longint last;
    first = longint'((from - edge_time) * 1000.0);
    last = longint'((to - edge_time) * 1000.0);
    first = first >= 0 ? first / period_ps : -((-first + period_ps - 1) / period_ps);
    last = last >= 0 ? last / period_ps : -((-last + period_ps - 1) / period_ps);
    return int'(last - first);
  endfunction

  function automatic int core_edges_between(input realtime from, input realtime to);
    return edges_between(from, to, core_rise, core_rise_ps);
  endfunction

  // pready rises on a pclk edge
  function automatic int pclk_edges_between(input realtime from, input realtime to);
    return edges_between(from, to, ready_rise, int'(APB_PERIOD * 1000.0));
  endfunction

  // Put the register image at its reset values after a core reset
  task automatic model_core_reset();
    afwd_config model;
    model = dut_config();
    model.node_id = 0;
    for (int p = 0; p < PORTS; p++)
      model.peer_id[p] = 0;
    for (int d = 0; d < NODES; d++)
      model.direct[d] = 4'h0;
    board().clear_drop_counts();
  endtask

  // Restart counts of the far nodes at the last core reset
  int restarts_at_reset[PORTS];
  bit links_restarting = 0;

  task automatic pulse_core_reset(input realtime length);
    for (int p = 0; p < PORTS; p++)
      restarts_at_reset[p] = peers[p].restarts;
    links_restarting = 1;
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    model_core_reset();
  endtask

  // Wait until every far node has restarted after the last core reset and the node has stopped sending STARTs, with
  // the bus idle. The node sends a START every 32 core cycles until its end of the link is up, and that comes a cable
  // delay after the far node's, so a reset too soon would stack the STARTs of two link starts.
  task automatic links_restarted(input string label);
    int waited;
    int quiet;
    int starts[PORTS];
    bit all_up;
    waited = 0;
    quiet = 0;
    while (links_restarting && quiet < 64 && waited < 4000) begin
      all_up = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (peers[p].restarts <= restarts_at_reset[p] || peers[p].state != LINK_UP || watch_starts[p] != starts[p])
          all_up = 0;
        starts[p] = watch_starts[p];
      end
      quiet = all_up ? quiet + 8 : 0;
      core_cycles(8);
      waited += 8;
    end
    if (links_restarting && quiet < 64)
      fail($sformatf("%s: links not up again 4000 cycles after a core reset", label));
    links_restarting = 0;
  endtask

  // Start a transfer of NODE_ID and assert core_rst_n for some core cycles from a time after its setup phase. The
  // reset catches the transfer if pready has not risen before it. The edge counts run from the release to pready.
  task automatic caught_transfer(input bit write, input logic [31:0] wdata, input real offset, input int length,
                                 output bit caught, output int core_count, output int pclk_count,
                                 output bit in_reset, output logic [31:0] rdata);
    bit error;
    bit done;
    realtime released;
    watch_ready();
    fork
      u_apb.transfer(REG_NODE_ID, write, wdata, rdata, error, done);
    join_none

    // find the setup phase's pclk edge
    do
      @(posedge pclk);
    while (!(apb_psel === 1'b1 && apb_penable === 1'b0));

    // pulse core_rst_n
    #(offset);
    caught = !ready_seen;
    pulse_core_reset(length * core_period);
    released = $realtime;

    while (u_apb.busy)
      @(posedge core_clk);
    core_count = core_edges_between(released, ready_rise);
    pclk_count = pclk_edges_between(released, ready_rise);
    in_reset = ready_in_core_reset;
  endtask

  // Assert presetn alone for 4 pclk cycles. The first pclk edge that samples it falls in the given quarter of a
  // core cycle.
  task automatic apb_reset_pulse(input int quarter, output int phase_ps, output realtime released);
    realtime edge_time;
    int ahead;
    @(posedge pclk);
    edge_time = $realtime;
    ahead = 1;
    while (core_phase_ps(edge_time + ahead * APB_PERIOD) * 4 / core_rise_ps != quarter && ahead < 16)
      ahead++;
    phase_ps = core_phase_ps(edge_time + ahead * APB_PERIOD);
    repeat (ahead - 1)
      @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4)
      @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    released = $realtime;
  endtask
