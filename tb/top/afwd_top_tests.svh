// System testbench runs

  task automatic wait_restart(input int port, input int earlier);
    int waited;
    waited = 0;
    while ((peers[port].restarts <= earlier || peers[port].state != LINK_UP) && waited < 4000) begin
      core_cycles(8);
      waited += 8;
    end
    if (waited >= 4000)
      fail($sformatf("link %0d did not restart: %s", port, peers[port].credit_report()));
    else
      note($sformatf("link %0d restarted and is up again", port));
  endtask

  // Poll STATUS until a region's clock has stopped
  task automatic wait_region_off(input int region, output bit stopped, input int limit = 40);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      u_apb.read(REG_STATUS, status);
      reads++;
    end while (status[region] && reads < limit);
    stopped = !status[region];
  endtask

  // Ejection latency of one local packet, from its head at the pins to its first beat
  task automatic local_latency(input int port, output realtime latency);
    afwd_packet packet;
    int waited;
    packet = peers[port].make_local(0, 2);
    peers[port].push(packet);
    waited = 0;
    while (packet.delivered_time == 0 && waited < 3000) begin
      core_cycles(1);
      waited++;
    end
    latency = packet.delivered_time - packet.sent_time;
    if (waited >= 3000) begin
      fail($sformatf("port %0d: local packet not delivered", port));
      latency = 0;
    end
  endtask

  // Let a port stop, then wake it with a local packet; the probes time the wake-up
  task automatic wake_port(input int port, input realtime awake);
    realtime gated;
    int updates;
    bit stopped;

    // Let both ends send their refresh, so that the link stays quiet
    updates = peers[port].updates_received;
    while (peers[port].updates_received == updates)
      core_cycles(4);
    peers[port].update_now = 1;
    core_cycles(40);
    wait_region_off(REGION_PORT + port, stopped);
    if (!stopped) begin
      fail($sformatf("wake: port %0d region never stopped with GATE_EN set", port));
      return;
    end
    local_latency(port, gated);
    note($sformatf("wake: port %0d local packet latency %0.2f ns stopped, %0.2f ns running", port, gated, awake));
  endtask

  // Sustained traffic on every link both ways, measured over a window after warm-up
  task automatic sustained_load(input string label, output int lowest);
    int window;
    int interleave;
    int host;
    window = 6000;
    host = 1;
    interleave = peers[0].interleave;
    void'($value$plusargs("local0=%d", feed_mix[0]));
    void'($value$plusargs("local1=%d", feed_mix[1]));
    void'($value$plusargs("relay=%d", feed_mix[2]));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("interleave=%d", interleave));
    void'($value$plusargs("min_beats=%d", feed_min_beats));
    void'($value$plusargs("max_beats=%d", feed_max_beats));
    void'($value$plusargs("host=%d", host));
    void'($value$plusargs("ingress=%d", host_rate));
    bring_up(1'b0, 1, 8, 1'b0);
    for (int d = 1; d <= 8; d++)
      host_dests.push_back(d);
    for (int p = 0; p < PORTS; p++)
      peers[p].interleave = interleave;
    note($sformatf("%s: peers send class 0 local, class 1 local and relays as %0d:%0d:%0d, %0d to %0d beats, interleave %0d; host offers %0d beats per 1000 cycles",
                   label, feed_mix[0], feed_mix[1], feed_mix[2], feed_min_beats, feed_max_beats, interleave,
                   host_rate));
    feed_peers();
    if (host)
      host_feed();
    note($sformatf("%s: warm-up", label));
    core_cycles(1500);
    start_windows();
    note($sformatf("%s: measuring", label));
    $display("FIGURE load_start_ns %0d", int'($realtime));
    core_cycles(window);
    $display("FIGURE load_end_ns %0d", int'($realtime));
    stop_windows();
    lowest = lowest_permille(0, PORTS - 1, 1'b1);
    report_transmit();
    report_streams();
    host_rate = 0;
  endtask

  // Locals in class 1 and relays in class 0, then the links idle with gating on
  task automatic test_workload();
    int lowest;
    realtime awake;
    feed_mix = '{0, 1, 1};
    host_rate = 720;
    for (int p = 0; p < PORTS; p++)
      peers[p].interleave = 0;
    sustained_load("workload", lowest);
    $display("FIGURE link_data_permille %0d", lowest);
    drain(8000);

    note("workload: links up and idle, gating on");
    local_latency(0, awake);
    u_apb.write(REG_CONTROL, 32'h1);
    core_cycles(100);
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    core_cycles(2000);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    wake_port(0, awake);
    report_wake();
  endtask

  // Class 0 locals beside the relays, with far nodes that send class 1 words inside class 0 packets
  task automatic test_class_mix();
    int lowest;
    feed_mix = '{1, 7, 8};
    host_rate = 720;
    for (int p = 0; p < PORTS; p++)
      peers[p].interleave = 1;
    sustained_load("class mix", lowest);
    $display("FIGURE class_mix_link_data_permille %0d", lowest);
  endtask

  // Back-to-back host packets of 2, 4 and 8 beats
  task automatic test_ingress();
    int sizes[3];
    int lowest;
    int rate;
    sizes = '{2, 4, 8};
    bring_up(1'b0, 1, 8, 1'b0);
    for (int d = 1; d <= 8; d++)
      host_dests.push_back(d);
    lowest = 1000;
    foreach (sizes[i]) begin
      host_min_beats = sizes[i];
      host_max_beats = sizes[i];
      host_feed();
      core_cycles(300);
      u_source.start_window();
      core_cycles(800);
      rate = int'(u_source.beats * 1000 / u_source.cycles);
      note($sformatf("ingress: %0d-beat packets, %0d beats per 1000 cycles", sizes[i], rate));
      if (rate < lowest)
        lowest = rate;
    end
    stop_windows();
    $display("FIGURE ingress_beats_per_cycle_permille %0d", lowest);
    stop_traffic();
  endtask

  // One class of 8-beat packets on one link, with the cable's credit loop
  task automatic test_single_class();
    int lowest;
    extra_weights[1] = 64'h01;
    bring_up(1'b0, 1, 0, 1'b0);
    host_dests.push_back(1);
    host_min_beats = 8;
    host_max_beats = 8;
    peers[0].min_beats = 8;
    peers[0].max_beats = 8;
    peer_traffic(0, 1, 0, 0);
    host_feed();
    note("single class: warm-up");
    core_cycles(1000);
    start_windows();
    core_cycles(3000);
    stop_windows();
    lowest = lowest_permille(0, 0, 1'b1);
    $display("FIGURE link_data_permille %0d", lowest);
    if (lowest < LINK_PERMILLE_MIN)
      fail($sformatf("single class: link 0 carries %0d data words per 1000 PCS cycles, below %0d", lowest,
                     LINK_PERMILLE_MIN));
    stop_traffic();
  endtask

  // A full transit buffer toward each output, released at once, must keep both links at their full rate
  task automatic test_transit_backlog();
    int relay_port;
    int output_port;
    int local_port;
    int relay_figure;
    int local_figure;
    int settle;
    int window;
    relay_port = 1;
    output_port = 4;
    local_port = 6;
    settle = 600;
    window = 2000;
    void'($value$plusargs("backlog_settle=%d", settle));
    void'($value$plusargs("backlog_window=%d", window));
    if (!node_up)
      bring_up(1'b0, 1, 0, 1'b0);
    else
      drain(8000);

    note($sformatf("transit backlog: 8-beat relays from port %0d to port %0d, whose peer stops ejecting, and class 1 locals from port %0d with m_axis stalled",
                   relay_port, output_port, local_port));
    peers[relay_port].min_beats = 8;
    peers[relay_port].max_beats = 8;
    peer_traffic(relay_port, 0, 0, 1);
    peers[relay_port].relay_only_to(output_port + 1);
    peers[local_port].min_beats = 8;
    peers[local_port].max_beats = 8;
    peer_traffic(local_port, 0, 1, 0);
    peers[output_port].eject_stall = 1;
    u_sink.stall_permille = 1000;
    core_cycles(1500);
    note($sformatf("transit backlog: peer %0d holds %0d class 1 flits, peer %0d has %0d class 0 flits and peer %0d %0d class 1 flits out",
                   output_port, peers[output_port].held[1], relay_port, peers[relay_port].use0, local_port,
                   peers[local_port].use1));
    if (peers[relay_port].use0 < CLASS_MAX - 8 || peers[local_port].use1 < CLASS_MAX - 8)
      fail("transit backlog: the transit buffers did not fill to the class limit");

    // Measure once the freed credits have crossed both cables
    note("transit backlog: released");
    peers[output_port].eject_stall = 0;
    u_sink.stall_permille = 0;
    core_cycles(settle);
    note($sformatf("transit backlog: measuring for %0d core cycles", window));
    start_windows();
    core_cycles(window);
    stop_windows();
    void'(lowest_permille(relay_port, relay_port, 1'b1));
    void'(lowest_permille(output_port, output_port, 1'b1));
    void'(lowest_permille(local_port, local_port, 1'b1));
    relay_figure = peers[relay_port].tx_permille() < peers[output_port].rx_permille() ?
                   peers[relay_port].tx_permille() : peers[output_port].rx_permille();
    local_figure = peers[local_port].tx_permille();
    $display("FIGURE transit_backlog_relay_permille %0d", relay_figure);
    $display("FIGURE transit_backlog_local_permille %0d", local_figure);
    if (relay_figure < LINK_PERMILLE_MIN)
      fail($sformatf("transit backlog: relays reach %0d data words per 1000 PCS cycles, below %0d", relay_figure,
                     LINK_PERMILLE_MIN));
    if (local_figure < LINK_PERMILLE_MIN)
      fail($sformatf("transit backlog: locals reach %0d data words per 1000 PCS cycles, below %0d", local_figure,
                     LINK_PERMILLE_MIN));
    stop_traffic();
  endtask

  // Interleaved classes on one link, relays, and a host that pauses inside a packet
  task automatic test_mixed();
    afwd_packet held_packet;
    afwd_packet relays[$];
    bit stalled;
    extra_weights[44] = 64'h05 << 24;
    bring_up(1'b0, 1, 8, 1'b0);

    note("mixed: class 0 and class 1 local packets interleaved on ports 2 and 5");
    u_sink.stall_permille = 300;
    peer_traffic(2, 1, 1, 0);
    peer_traffic(5, 1, 1, 0);
    core_cycles(2000);
    drain(6000);

    note("mixed: relay-heavy traffic on every link");
    u_sink.stall_permille = 0;
    for (int d = 1; d <= 8; d++)
      host_dests.push_back(d);
    for (int p = 0; p < PORTS; p++)
      peer_traffic(p, 0, 1, 4);
    host_feed();
    core_cycles(2500);
    drain(8000);

    note("mixed: host pauses inside a packet for port 3");
    held_packet = host_packet(44, 8);
    u_source.pause_at_beat = 2;
    u_source.pause_cycles = 700;
    u_source.push(held_packet);
    core_cycles(40);
    for (int i = 0; i < 6; i++) begin
      relays.push_back(peers[0].make_relay(4, 4));
      peers[0].push(relays[$]);
    end
    for (int i = 0; i < 3; i++) begin
      peers[3].push(peers[3].make_local(1, 3));
      peers[3].push(peers[3].make_local(0, 3));
    end
    core_cycles(450);
    if (u_source.pause_cycles == 0)
      fail("mixed: the host pause ended before the relays were checked");
    stalled = 0;
    foreach (relays[i])
      if (board().is_pending(relays[i].tag))
        stalled = 1;
    if (stalled)
      fail("mixed: relays to port 3 waited behind a paused host packet");
    else
      note("mixed: all relays left on port 3 during the host pause");
    u_source.pause_at_beat = -1;
    drain(8000);

    note("mixed: three inputs press on each crossbar output in turn");
    for (int b = 0; b < PORTS; b++)
      crossbar_order(b, 8);
  endtask

  // Partial shadow update and swap, weight reads during traffic
  function automatic logic [63:0] second_weights(input int dest);
    logic [63:0] weights;
    weights = '0;
    weights[8 * ((dest + 1) % 8) +: 8] = 8'd7;
    weights[8 * ((dest + 2) % 8) +: 8] = 8'd3;
    return weights;
  endfunction

  task automatic check_shadow(input int first, input int last);
    afwd_config model;
    logic [63:0] expected;
    model = dut_config();
    for (int d = first; d <= last; d++) begin
      for (int p = 0; p < PORTS; p++)
        expected[8 * p +: 8] = model.shadow[d][p];
      u_apb.check(REG_WEIGHT + 12'(8 * d), '1, expected[31:0]);
      u_apb.check(REG_WEIGHT + 12'(8 * d + 4), '1, expected[63:32]);
    end
  endtask

  task automatic test_weights();
    logic [31:0] data;
    bit error;
    bit done;
    bring_up(1'b0, 1, 12, 1'b0);
    for (int d = 1; d <= 12; d++)
      host_dests.push_back(d);
    for (int p = 0; p < PORTS; p++)
      peer_traffic(p, 1, 0, 1);
    host_feed();
    core_cycles(300);

    note("weights: write a second table into the shadow bank during traffic");
    for (int d = 1; d <= 12; d++)
      write_weights(d, second_weights(d));
    check_shadow(1, 12);
    swap_banks();
    note("weights: after the swap the shadow bank holds the first table");
    check_shadow(1, 12);
    core_cycles(600);

    note("weights: update entry 5 alone and swap; entry 6 falls back to the first table");
    write_weights(5, 64'h09 << 48);
    swap_banks();
    check_shadow(1, 12);
    host_dests.delete();
    host_dests.push_back(5);
    host_dests.push_back(6);
    core_cycles(800);

    note("weights: unmapped addresses answer pslverr");
    u_apb.transfer(12'h018, 1'b0, '0, data, error, done);
    if (!error || data != 0)
      fail($sformatf("read of 0x018 gave %h with pslverr %0d", data, error));
    u_apb.transfer(12'h600, 1'b1, 32'h1234, data, error, done);
    if (!error)
      fail("write to 0x600 did not answer pslverr");
    stop_traffic();
    direct_sweep();
  endtask

  // Drops and damaged flits
  task automatic test_errors();
    afwd_packet packet;
    probe_credits = 1;
    extra_weights[20] = '0;
    bring_up(1'b0, 1, 12, 1'b0);
    for (int d = 1; d <= 12; d++)
      host_dests.push_back(d);
    for (int p = 0; p < PORTS; p++)
      peer_traffic(p, 2, 1, 2);
    host_feed();
    core_cycles(300);

    for (int round = 0; round < 4; round++) begin
      note($sformatf("errors: round %0d of damaged and misdirected packets", round));
      for (int p = 0; p < PORTS; p++) begin
        // Header CRC and length bits
        packet = peers[p].make_local(0, 3);
        packet.corrupt_header(128'h1 << (3 + round));
        peers[p].push(packet);
        packet = peers[p].make_relay((p + 2) % PORTS + 1, 4);
        packet.corrupt_header(128'h1 << (24 + round % 3));
        peers[p].push(packet);
        packet = peers[p].make_local(1, 2);
        packet.corrupt_header(128'h1 << (33 + round));
        peers[p].push(packet);

        // Class 1 not for this node, no direct port, and back to the sender
        packet = new(p, 1, 8'((p + 1) % PORTS + 1), NO_VIA, 8'(p + 1), 2);
        peers[p].push(packet);
        peers[p].push(peers[p].make_relay(30 + round, 2));
        peers[p].push(peers[p].make_relay(p + 1, 2));

        // Control flits damaged both ways
        peers[p].corrupt_tx_control = 1;
        peers[p].corrupt_rx_control = 1;
      end
      u_source.push(host_packet(3, 1));
      u_source.push(host_packet(0, 2));
      u_source.push(host_packet(20, 3));
      core_cycles(500);
    end
    drain(8000);
    check_drop_counters(1'b1);
  endtask

  // Both classes press on one stalled link
  task automatic test_full();
    probe_credits = 1;
    extra_weights[3] = 64'h09 << 16;
    for (int p = 0; p < PORTS; p++)
      extra_weights[SINGLE_PORT_DEST + p] = 64'h01 << (8 * p);
    bring_up(1'b0, 1, 2, 1'b0);
    note("full: peer 2 stops ejecting, class 0 from the host and class 1 relays press on port 2");
    peers[2].eject_stall = 1;
    host_dests.push_back(3);
    host_min_beats = 8;
    host_feed();
    for (int p = 0; p < PORTS; p++) begin
      if (p == 2)
        continue;
      peer_traffic(p, 1, 0, 1);
      peers[p].relay_only_to(3);
      peers[p].min_beats = 6;
    end
    core_cycles(2000);
    note($sformatf("full: peer 2 holds class 0 %0d, class 1 %0d, total %0d", peers[2].held[0], peers[2].held[1],
                   peers[2].held[0] + peers[2].held[1]));

    // The sprayer may hold up to 64 flits of unspent allotment, which never reach the peer
    if (peers[2].held_total_peak < POOL - 64 || peers[2].held[0] < 32 || peers[2].held[1] < 32)
      fail($sformatf("full: the stalled peer did not fill with both classes (peak %0d)", peers[2].held_total_peak));
    stop_traffic();
    core_cycles(300);
    peers[2].eject_stall = 0;
    drain(8000);

    note("full: class 0 alone must fill the stalled peer to its class limit again");
    peers[2].eject_stall = 1;
    peers[2].held_peak[0] = 0;
    host_min_beats = 2;
    host_max_beats = 2;
    host_feed();
    core_cycles(1200);
    stop_traffic();
    if (peers[2].held_peak[0] < CLASS_MAX - 8)
      fail($sformatf("full: class 0 reached only %0d flits after the drain", peers[2].held_peak[0]));
    else
      note($sformatf("full: class 0 reached %0d flits", peers[2].held_peak[0]));
    peers[2].eject_stall = 0;
    drain(8000);
    class0_fill();
    class1_fill();

    for (int p = 0; p < PORTS; p++)
      stalled_updates(p);
  endtask

  // Regional gating: wake-up time, traffic into stopped regions, reset of a stopped port
  task automatic test_wake();
    realtime awake[PORTS];
    int restarts;
    bit stopped;
    afwd_config model;
    model = dut_config();
    probe_credits = 1;
    for (int p = 0; p < PORTS; p++)
      peers[p].delay = 0;
    extra_weights[41] = 64'h05 << 24;
    void'($value$plusargs("transit_read_cycles=%d", transit_read_cycles));
    void'($value$plusargs("port_read_cycles=%d", port_read_cycles));
    bring_up(1'b0, 1, 8, 1'b1);

    note("wake: latency with every clock running");
    for (int p = 0; p < PORTS; p++)
      local_latency(p, awake[p]);
    relay_pairs_running();
    phased_relays_running();

    u_apb.write(REG_CONTROL, 32'h1);
    for (int p = 0; p < PORTS; p++)
      wake_port(p, awake[p]);
    relay_pairs_stopped();
    report_relays();
    phased_relays_stopped();
    for (int b = 0; b < PORTS; b++)
      paused_relay((b + 1) % PORTS, b);

    note("wake: relay into a stopped port");
    wait_region_off(REGION_PORT + 6, stopped);
    peers[1].push(peers[1].make_relay(7, 2));
    core_cycles(300);

    note("wake: host packet while the sprayer is stopped");
    wait_region_off(REGION_SPRAYER, stopped);
    if (!stopped)
      fail("wake: sprayer region never stopped");
    u_source.push(host_packet(4, 2));
    core_cycles(300);

    note("wake: credit returns into stopped regions");
    peers[3].eject_stall = 1;
    for (int i = 0; i < 6; i++)
      u_source.push(host_packet(41, 4));
    core_cycles(400);
    wait_region_off(REGION_PORT + 3, stopped);
    note($sformatf("wake: port 3 region %s while its peer holds flits", stopped ? "stopped" : "kept running"));
    peers[3].eject_stall = 0;
    core_cycles(400);

    note("wake: configuration writes into stopped regions");
    wait_region_off(REGION_SPRAYER, stopped);
    write_weights(40, 64'h0B << 8);
    check_shadow(40, 40);
    u_apb.write(REG_DIRECT + 12'(4 * 40), 32'hA);
    model.direct[40] = 4'hA;
    swap_banks();
    peers[5].push(peers[5].make_relay(40, 2));
    u_source.push(host_packet(40, 2));
    core_cycles(400);

    note("wake: pcs_rx reset pulse on stopped port 5");
    wait_region_off(REGION_PORT + 5, stopped);
    if (!stopped)
      fail("wake: port 5 region never stopped before its reset pulse");
    restarts = peers[5].restarts;
    @(negedge pcs_rx_clk[5]);
    pcs_rx_rst_n[5] = 1'b0;
    repeat (6) @(negedge pcs_rx_clk[5]);
    pcs_rx_rst_n[5] = 1'b1;
    wait_restart(5, restarts);
    for (int i = 0; i < 3; i++) begin
      peers[5].push(peers[5].make_local(i % 2, 2 + i));
      peers[5].push(peers[5].make_relay(2 + i, 3));
    end
    u_source.push(host_packet(6, 3));
    core_cycles(600);

    stopped_burst(2);
    quiet_cut(2, 1, 7);

    note($sformatf("wake: a local packet %0d cycles after the previous one must find its regions running",
                   HOLD_GAP_CYCLES));
    for (int p = 0; p < PORTS; p++)
      hold_check(p, awake[p]);

    note($sformatf("wake: STATUS read %0d.5 core cycles after a local packet's last beat must find its transit running",
                   transit_read_cycles));
    for (int p = 0; p < PORTS; p++)
      transit_hold_read(p);

    note($sformatf("wake: STATUS read %0d.5 core cycles after an UPDATE from the far node must find its port running",
                   port_read_cycles));
    for (int p = 0; p < PORTS; p++)
      port_hold_read(p);
    report_wake();
  endtask

  // Core reset and APB reset, each alone in mid-traffic
  task automatic test_reset_core();
    logic [31:0] data;
    bit error;
    bit done;
    afwd_config model;
    model = dut_config();
    bring_up(1'b0, 1, 8, 1'b1);
    for (int d = 1; d <= 8; d++)
      host_dests.push_back(d);
    for (int p = 0; p < PORTS; p++)
      peer_traffic(p, 2, 1, 2);
    host_feed();
    core_cycles(1200);

    // Leave a DIRECT write as the last one before the reset, since the entry must still read invalid after it
    note("reset_core: core_rst_n alone");
    stop_traffic();
    u_apb.write(REG_DIRECT + 12'(4 * STALE_DEST), 32'hB);
    model.direct[STALE_DEST] = 4'hB;
    for (int p = 0; p < PORTS; p++)
      peers[p].purge();
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    board().allow_loss_all();
    u_source.enabled = 0;
    u_source.abort();
    u_source.queue.delete();
    u_sink.enabled = 0;
    model.node_id = 0;
    for (int p = 0; p < PORTS; p++)
      model.peer_id[p] = 0;
    for (int d = 0; d < NODES; d++)
      model.direct[d] = 4'h0;
    board().clear_drop_counts();
    fork
      begin
        u_apb.transfer(REG_NODE_ID, 1'b0, '0, data, error, done);
      end
    join_none
    core_cycles(6);

    // Present a beat from now into the first cycle after the reset; it must wait for tready
    u_source.push(host_packet(0, 2));
    u_source.enabled = 1;
    for (int i = 0; i < 40; i++) begin
      if (s_axis_tready !== 1'b0)
        fail("reset_core: s_axis_tready not low during core reset");
      if (m_axis_tvalid !== 1'b0)
        fail("reset_core: m_axis_tvalid not low during core reset");
      if (u_apb.busy && apb_pready === 1'b1)
        fail("reset_core: pready during core reset");
      core_cycles(1);
    end
    for (int p = 0; p < PORTS; p++)
      if (pcs_tx_kind[p] !== KIND_IDLE)
        fail($sformatf("reset_core: port %0d sends kind %0d during core reset", p, pcs_tx_kind[p]));
    @(negedge core_clk);
    core_rst_n = 1'b1;
    note($sformatf("reset_core: first cycle after the reset: s_axis_tvalid %0d, APB access phase %0d",
                   s_axis_tvalid, apb_psel && apb_penable));
    u_sink.abort();
    u_sink.enabled = 1;
    while (u_apb.busy)
      core_cycles(1);
    if (!done || error || data != 0)
      fail($sformatf("reset_core: APB read across the reset gave %h (done %0d, pslverr %0d)", data, done, error));
    u_apb.check(REG_CONTROL, '1, 32'h0);
    u_apb.check(REG_PEER_ID, '1, 32'h0);
    u_apb.check(REG_DIRECT + 12'h4, '1, 32'h0);
    note("reset_core: registers back at reset values, programming again");
    program_node();
    wait_links_up();
    board().allow_loss_all();
    check_drop_counters(1'b0);
    note($sformatf("reset_core: relays to node %0d must be dropped, DIRECT is invalid after the reset", STALE_DEST));
    for (int p = 0; p < PORTS; p++)
      peers[p].push(peers[p].make_relay(STALE_DEST, 2));
    for (int p = 0; p < PORTS; p++)
      peer_traffic(p, 2, 1, 2);
    host_feed();
    core_cycles(1200);

    note("reset_core: presetn alone, in the middle of an APB write");
    fork
      u_apb.write(REG_DIRECT + 12'(4 * 40), 32'hB);
    join_none
    @(posedge pclk);
    while (!(apb_psel && apb_penable))
      @(posedge pclk);
    #1;
    presetn = 1'b0;
    u_apb.abandon = 1;
    repeat (3) @(posedge pclk);
    #2;
    presetn = 1'b1;
    u_apb.check(REG_ID, '1, ID_VALUE);
    u_apb.read(REG_DIRECT + 12'(4 * 40), data);
    if (data != 0 && data != 32'hB)
      fail($sformatf("reset_core: DIRECT[40] is %h after the abandoned write", data));
    u_apb.write(REG_DIRECT + 12'(4 * 40), 32'h0);
    u_apb.check(REG_PEER_ID + 12'(4 * 3), '1, 32'h4);
    u_apb.check(REG_DIRECT + 12'(4 * 6), '1, 32'hD);
    core_cycles(600);
    stop_traffic();
  endtask

  // PCS resets alone in mid-traffic, and a relay cut by a restart
  task automatic test_reset_pcs();
    int earlier;
    bit stale;
    afwd_packet packet;
    probe_credits = 1;
    peers[1].delay = 0;
    bring_up(1'b0, 1, 8, 1'b0);
    for (int d = 1; d <= 8; d++)
      host_dests.push_back(d);
    for (int p = 0; p < PORTS; p++)
      peer_traffic(p, 2, 1, 2);
    host_feed();
    core_cycles(1000);

    note("reset_pcs: pcs_rx_rst_n_2 alone");
    earlier = peers[2].restarts;
    board().allow_loss(2);
    @(negedge pcs_rx_clk[2]);
    pcs_rx_rst_n[2] = 1'b0;
    repeat (30) @(negedge pcs_rx_clk[2]);
    pcs_rx_rst_n[2] = 1'b1;
    @(posedge pcs_rx_clk[2]);
    note($sformatf("reset_pcs: the first word after the reset has kind %0d", pcs_rx_kind[2]));
    wait_restart(2, earlier);
    board().allow_loss(2);
    core_cycles(600);

    note("reset_pcs: pcs_tx_rst_n_5 alone");
    earlier = peers[5].restarts;
    board().allow_loss(5);
    @(negedge pcs_tx_clk[5]);
    pcs_tx_rst_n[5] = 1'b0;
    repeat (3) @(negedge pcs_tx_clk[5]);
    for (int i = 0; i < 27; i++) begin
      if (pcs_tx_kind[5] !== KIND_IDLE || pcs_tx_data[5] !== '0)
        fail($sformatf("reset_pcs: port 5 sends kind %0d during its pcs_tx reset", pcs_tx_kind[5]));
      @(negedge pcs_tx_clk[5]);
    end
    pcs_tx_rst_n[5] = 1'b1;
    stale = 0;
    for (int i = 0; i < 8; i++) begin
      @(negedge pcs_tx_clk[5]);
      if (kind_is_data(pcs_tx_kind[5]))
        stale = 1;
    end
    if (stale)
      fail("reset_pcs: port 5 sent a data word right after its pcs_tx reset");
    wait_restart(5, earlier);
    board().allow_loss(5);
    core_cycles(600);

    // Cut packets after 10 of their 32 flits at port 1
    for (int kind = 0; kind < 2; kind++) begin
      note($sformatf("reset_pcs: pcs_rx reset of port 1 after 10 flits of a %s packet",
                     kind == 0 ? "relayed" : "local"));
      peers[1].generate_traffic = 0;
      while (peers[1].queued() != 0)
        core_cycles(4);
      core_cycles(60);
      packet = kind == 0 ? peers[1].make_relay(7, 8) : peers[1].make_local(0, 8);
      peers[1].push(packet);
      while (peers[1].pin_tag[0] != packet.tag || peers[1].pin_index[0] < 10)
        @(negedge pcs_rx_clk[1]);
      earlier = peers[1].restarts;
      pcs_rx_rst_n[1] = 1'b0;
      board().allow_loss(1);
      board().require_padded(packet.tag);
      repeat (40) @(negedge pcs_rx_clk[1]);
      pcs_rx_rst_n[1] = 1'b1;
      wait_restart(1, earlier);
      board().allow_loss(1);
      board().require_padded(packet.tag);
      peer_traffic(1, 2, 1, 2);
      core_cycles(600);
      if (board().is_pending(packet.tag))
        fail($sformatf("reset_pcs: cut %s not delivered", packet.describe()));
    end

    note("reset_pcs: pcs_rx reset of port 0 while relays for it wait at the node");
    earlier = peers[0].restarts;
    board().allow_loss(0);
    @(negedge pcs_rx_clk[0]);
    pcs_rx_rst_n[0] = 1'b0;
    for (int p = 1; p < PORTS; p++)
      for (int i = 0; i < 2; i++)
        peers[p].push(peers[p].make_relay(1, 2));
    repeat (60) @(negedge pcs_rx_clk[0]);
    pcs_rx_rst_n[0] = 1'b1;
    wait_restart(0, earlier);
    board().allow_loss(0);
    drain(8000);
    cut_contended_relay(2, 6);
    drain(8000);

    note("reset_pcs: each peer restarts its link, the node must answer at once");
    start_answers(START_ANSWER_CYCLES);
  endtask

  // Test mode with scan_en low: the node runs on scan_clk alone while the PCS clock pins keep toggling
  task automatic test_scan();
    test_mode = 1'b1;
    bring_up(1'b0, 1, 0, 1'b0);
    note("scan: relays through every port with all clocks taken from scan_clk");
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 4; i++)
        peers[p].push(peers[p].make_relay((p + 1) % PORTS + 1, 2 + i));
    drain(8000);
  endtask

  // Relays for a link that is not up: dropped whole at its port and counted there, while the arrival ports run on
  task automatic test_link_down();
    int far;
    int arrivals[2] = '{1, 6};
    afwd_packet relays[$];
    afwd_packet locals[$];
    afwd_config model;
    logic [31:0] value;
    int drops_before;
    int dropped;
    int waited;
    bit reached;
    bit delivered;
    model = dut_config();
    far = 3;
    if (!node_up)
      bring_up(1'b0, 1, 8, 1'b0);
    drain(8000);
    u_apb.read(REG_DROPS + 12'(4 * far), value);
    drops_before = int'(value[15:0]);

    note($sformatf("link_down: far node on port %0d restarts its link and falls silent", far));
    silence_far_node(far, reached);
    if (!reached) begin
      fail($sformatf("link_down: link %0d still up after its far node fell silent", far));
      line_quiet[far] = 1'b0;
      return;
    end
    model.link_held_down[far] = 1;

    note($sformatf("link_down: relays for port %0d arrive on ports %0d and %0d, class 0 locals behind them", far,
                   arrivals[0], arrivals[1]));
    for (int i = 0; i < 6; i++)
      foreach (arrivals[k]) begin
        relays.push_back(peers[arrivals[k]].make_relay(far + 1, 2 + (i + k) % 7));
        peers[arrivals[k]].push(relays[$]);
      end
    foreach (arrivals[k])
      for (int i = 0; i < 4; i++) begin
        locals.push_back(peers[arrivals[k]].make_local(0, 3));
        peers[arrivals[k]].push(locals[$]);
      end
    wait_packets(locals, 1500, delivered);
    if (!delivered)
      fail($sformatf("link_down: class 0 locals behind relays for port %0d not delivered in 1500 cycles", far));
    else
      note("link_down: class 0 locals behind the relays delivered");

    // Every relay must be counted at the far port before its link comes back
    waited = 0;
    do begin
      u_apb.read(REG_DROPS + 12'(4 * far), value);
      dropped = int'(value[15:0]) - drops_before;
      waited++;
    end while (dropped < relays.size() && waited < 50);
    if (dropped != relays.size())
      fail($sformatf("link_down: DROPS[%0d] rose by %0d for %0d relays", far, dropped, relays.size()));
    else
      note($sformatf("link_down: DROPS[%0d] rose by %0d, one for each relay", far, dropped));

    note($sformatf("link_down: far node on port %0d heard again, the link restarts", far));
    line_quiet[far] = 1'b0;
    wait_link_status(far, 1'b1, reached);
    waited = 0;
    while (peers[far].state != LINK_UP && waited < 4000) begin
      core_cycles(8);
      waited += 8;
    end
    if (!reached || peers[far].state != LINK_UP) begin
      fail($sformatf("link_down: link %0d did not come up again: %s", far, peers[far].credit_report()));
      return;
    end
    model.link_held_down[far] = 0;

    note($sformatf("link_down: relays into port %0d and locals from its far node flow again", far));
    relays.delete();
    foreach (arrivals[k])
      for (int i = 0; i < 4; i++) begin
        relays.push_back(peers[arrivals[k]].make_relay(far + 1, 2 + i));
        peers[arrivals[k]].push(relays[$]);
      end
    for (int i = 0; i < 4; i++)
      peers[far].push(peers[far].make_local(i % 2, 2 + i));
    wait_packets(relays, 2000, delivered);
    if (!delivered)
      fail($sformatf("link_down: relays into port %0d not delivered after its restart", far));
    drain(8000);
    check_drop_counters(1'b1);
  endtask

  // Relays that oversubscribe one link beside host packets that can leave on that link alone
  task automatic test_relay_share();
    int port;
    int host_dest;
    int probe_dest;
    port = 3;
    host_dest = 50;
    probe_dest = 51;
    if (!node_up) begin
      extra_weights[host_dest] = 64'h07 << (8 * port);
      extra_weights[probe_dest] = 64'h07 << (8 * ((port + 1) % PORTS));
      bring_up(1'b0, 1, 8, 1'b0);
    end else begin
      drain(8000);
      note($sformatf("relay share: weights 7 on port %0d alone for node %0d and on port %0d alone for node %0d",
                     port, host_dest, (port + 1) % PORTS, probe_dest));
      add_weights('{host_dest, probe_dest}, '{64'h07 << (8 * port), 64'h07 << (8 * ((port + 1) % PORTS))});
    end
    relay_share_round(port, '{1, 6}, host_dest, probe_dest);
    relay_share_round(port, '{1, 5, 6}, host_dest, probe_dest);
  endtask

  // Case a: writes and reads of NODE_ID caught by a core reset
  task automatic apb_core_reset_sweep();
    bit caught;
    bit in_reset;
    int cycles;
    int pclks;
    real offset;
    int length;
    logic [31:0] value;
    logic [31:0] data;
    int caught_count;
    int during;
    int early;
    int lost;
    int stale;
    int fastest;
    int slowest;
    int fastest_pclk;
    int slowest_pclk;
    string miss;
    string access;
    string result;
    caught_count = 0;
    during = 0;
    early = 0;
    lost = 0;
    stale = 0;
    fastest = 1 << 30;
    slowest = -(1 << 30);
    fastest_pclk = 1 << 30;
    slowest_pclk = -(1 << 30);

    for (int i = 0; i < 35; i++) begin
      links_restarted("apb_reset case a");

      // sweep the start over 27 to 60 ns and the length over 4 to 7 cycles, writes first
      if (i < 23) begin
        offset = 27.0 + 1.5 * i;
        length = 4 + i % 4;
        value = 32'(16 + i);
      end else begin
        offset = 27.0 + 3.0 * (i - 23);
        length = 7 - i % 4;
        value = 32'h15;
        u_apb.write(REG_NODE_ID, value);
      end
      caught_transfer(i < 23, value, offset, length, caught, cycles, pclks, in_reset, data);
      if (i < 23) begin
        access = $sformatf("write of NODE_ID = %0d", value);
        result = "NODE_ID reads";
        u_apb.read(REG_NODE_ID, data);
      end else begin
        access = $sformatf("read of NODE_ID (%0d before the reset)", value);
        result = "read returned";
      end
      if (!caught) begin
        note($sformatf("apb_reset case a: %s done before core_rst_n fell %0.1f ns after its setup", access,
                       offset));
        continue;
      end

      // judge the caught transfer
      caught_count++;
      miss = "";
      if (in_reset) begin
        during++;
        miss = {miss, ", MISS pready while core_rst_n low"};
      end else if (cycles < APB_LOCKOUT_CYCLES) begin
        early++;
        miss = {miss, ", MISS pready inside the lockout"};
      end
      if (cycles < fastest) begin
        fastest = cycles;
        fastest_pclk = pclks;
      end
      if (cycles > slowest) begin
        slowest = cycles;
        slowest_pclk = pclks;
      end
      if (i < 23 && data !== value) begin
        lost++;
        miss = {miss, ", MISS write lost"};
      end
      if (i >= 23 && data !== 32'h0) begin
        stale++;
        miss = {miss, ", MISS read not of the reset value"};
      end
      note($sformatf("apb_reset case a: %s caught %0.1f ns after setup, core_rst_n low %0d cycles: pready %0d core cycles (%0d pclk cycles) after the release, %s %0d%s",
                     access, offset, length, cycles, pclks, result, data, miss));
    end

    // report per kind of miss
    if (caught_count == 0)
      fail("apb_reset case a: no transfer was caught by the core reset");
    if (during > 0)
      fail($sformatf("apb_reset case a: pready rose while core_rst_n was low in %0d of %0d caught transfers",
                     during, caught_count));
    if (early > 0)
      fail($sformatf("apb_reset case a: pready inside the %0d-cycle lockout after core_rst_n in %0d of %0d caught transfers, from %0d core cycles after the release",
                     APB_LOCKOUT_CYCLES, early + during, caught_count, fastest));
    if (lost > 0)
      fail($sformatf("apb_reset case a: NODE_ID lost its caught write in %0d of 23 writes", lost));
    if (stale > 0)
      fail($sformatf("apb_reset case a: a caught read of NODE_ID returned the value from before the reset in %0d of 12 reads",
                     stale));
    note($sformatf("apb_reset: first transfer after core reset took %0d to %0d core cycles (%0d to %0d pclk cycles) from the release",
                   fastest, slowest, fastest_pclk, slowest_pclk));
  endtask

  // Case b: presetn alone with the bus idle, after an odd number of transfers whose last is a write
  task automatic apb_reset_round(input string label, input int quarter, input logic [11:0] address,
                                 input logic [31:0] expected, output int transfers);
    int phase;
    realtime released;
    int cycles;
    int pclks;
    logic [31:0] data;
    core_cycles(200);
    apb_reset_pulse(quarter, phase, released);
    watch_ready();
    u_apb.read(address, data);
    transfers = 1;
    cycles = core_edges_between(released, ready_rise);
    pclks = pclk_edges_between(released, ready_rise);
    note($sformatf("apb_reset case b: %s, presetn at core phase %0d ps: pready %0d core cycles (%0d pclk cycles) after the release, %h reads %h",
                   label, phase, cycles, pclks, address, data));
    note($sformatf("apb_reset: first transfer after presetn took %0d core cycles (%0d pclk cycles) from the release",
                   cycles, pclks));
    if (cycles < APB_LOCKOUT_CYCLES)
      fail($sformatf("apb_reset case b: %s: pready %0d core cycles after the release of presetn, inside the %0d-cycle lockout",
                     label, cycles, APB_LOCKOUT_CYCLES));
    if (data !== expected)
      fail($sformatf("apb_reset case b: %s: %h reads %h after presetn, expected %h", label, address, data, expected));
  endtask

  task automatic apb_reset_sweep();
    afwd_config model;
    logic [63:0] weights;
    int transfers;
    int writes;
    string label;
    model = dut_config();

    // Both banks hold the same weights since bring-up, so the register image leaves the swaps out
    for (int quarter = 0; quarter < 4; quarter++) begin
      links_restarted("apb_reset case b");
      @(negedge core_clk);
      pulse_core_reset(6 * core_period);
      core_cycles(200);
      u_apb.write(REG_SWAP, 32'h1);
      apb_reset_round("SWAP = 1 the only transfer after a core reset", quarter, REG_SWAP, 32'h2, transfers);
    end

    // write each register after the last presetn, with a read of ID ahead where the count would be even
    weights = 64'h0807_0605_0403_0201;
    for (int r = 0; r < 5; r++) begin
      writes = r == 4 ? 2 : 1;
      if ((transfers + writes) % 2 == 0) begin
        u_apb.check(REG_ID, '1, ID_VALUE);
        transfers++;
      end
      label = $sformatf("the last of %0d transfers since presetn", transfers + writes);
      case (r)
        0: begin
          u_apb.write(REG_NODE_ID, 32'd42);
          model.node_id = 42;
          apb_reset_round({"NODE_ID = 42 ", label}, r % 4, REG_NODE_ID, 32'd42, transfers);
        end
        1: begin
          u_apb.write(REG_DIRECT + 12'(4 * 50), 32'hA);
          model.direct[50] = 4'hA;
          apb_reset_round({"DIRECT[50] = 0xA ", label}, r % 4, REG_DIRECT + 12'(4 * 50), 32'hA, transfers);
        end
        2: begin
          u_apb.write(REG_PEER_ID + 12'(4 * 3), 32'd4);
          model.peer_id[3] = 4;
          apb_reset_round({"PEER_ID[3] = 4 ", label}, r % 4, REG_PEER_ID + 12'(4 * 3), 32'd4, transfers);
        end
        3: begin
          u_apb.write(REG_CONTROL, 32'h1);
          apb_reset_round({"CONTROL = 1 ", label}, r % 4, REG_CONTROL, 32'h1, transfers);
          u_apb.write(REG_CONTROL, 32'h0);
          transfers++;
        end
        default: begin
          write_weights(50, weights);
          apb_reset_round({"WEIGHT_HI[50] ", label}, r % 4, REG_WEIGHT + 12'(8 * 50 + 4), weights[63:32],
                          transfers);
          u_apb.check(REG_WEIGHT + 12'(8 * 50), '1, weights[31:0]);
        end
      endcase
    end
  endtask

  // APB handshake across a reset of either side, with the bus otherwise idle
  task automatic test_apb_reset();
    if (!node_up)
      bring_up(1'b0, 1, 8, 1'b1);
    drain(8000);

    note("apb_reset case a: core_rst_n catches writes and reads of NODE_ID");
    apb_core_reset_sweep();

    note("apb_reset case b: presetn alone with the bus idle");
    apb_reset_sweep();

    note("apb_reset: programming the node again after its core resets");
    links_restarted("apb_reset");
    program_node();
    wait_links_up();
  endtask
