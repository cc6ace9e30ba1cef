// Port testbench runs

  afwd_link peer;
  string test_name;
  int watchdog_limit = 60000;
  int watchdog_count = 0;
  bit host_feed = 1'b0;
  int host_min_beats = 2;
  int host_max_beats = 8;
  bit relay_feed = 1'b0;
  int relay_min_beats = 2;
  int relay_max_beats = 8;
  int relay_pad_permille = 0;
  bit drops_exact = 1;
  realtime drops_cleared_ns = 0.0;
  bit restarting = 1'b0;
  int settle_count = 0;
  realtime window_start[$];
  realtime window_end[$];
  int window_kind[$];
  int first_access_tag[$];

  // A packet older than this at a restart was already late, not in flight.
  localparam real IN_FLIGHT_NS = 3000.0;

  `include "afwd_port_tb_sync_late.svh"

  // waits
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk_aon);
  endtask

  function automatic bit link_up_both();
    return sts_link_up === 1'b1 && peer.state == LINK_UP;
  endfunction

  function automatic bit port_stopped();
    return !port_enable && !port_running;
  endfunction

  task automatic wait_link_up(input int limit, input string when);
    int waited;
    waited = 0;
    while (!link_up_both()) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("link not up %0d cycles %s (port sts_link_up %b, peer state %0d)", limit, when, sts_link_up,
                       peer.state));
        return;
      end
    end
    note($sformatf("link up %s after %0d cycles", when, waited));
  endtask

  task automatic wait_port_stopped(input int limit, input string when);
    int waited;
    waited = 0;
    while (!port_stopped()) begin
      cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port clock still running %0d cycles %s (wake_req %b, sts_idle %b)", limit, when, wake_req,
                       sts_idle));
        return;
      end
    end
  endtask

  // build top-side packets
  function automatic afwd_packet host_packet(input int beats);
    afwd_packet packet;
    afwd_config image;
    int dest;
    logic [7:0] via;
    image = dut_config();
    dest = $urandom_range(2) == 0 ? FAR_NODE + $urandom_range(7) : PEER_NODE;
    via = dest == PEER_NODE ? NO_VIA : 8'(PEER_NODE);
    packet = new(HOST, 0, 8'(dest), via, 8'(image.node_id), beats, 4'($urandom_range(15)));
    return packet;
  endfunction

  function automatic afwd_packet relay_packet(input int beats);
    afwd_packet packet;
    int source;
    source = $urandom_range(PORTS - 2);
    if (source >= PORT)
      source++;
    packet = new(source, 1, 8'(PEER_NODE), NO_VIA, 8'(source + 1), beats, 4'($urandom_range(15)));
    return packet;
  endfunction

  // feed the sprayer and crossbar
  always @(posedge core_clk_aon) begin
    afwd_packet packet;
    int pad_from;
    if (host_feed && u_sprayer.waiting.size() < 2)
      u_sprayer.queue(host_packet($urandom_range(host_max_beats, host_min_beats)));
    if (relay_feed && u_crossbar.waiting.size() < 2) begin
      packet = relay_packet($urandom_range(relay_max_beats, relay_min_beats));
      pad_from = 0;
      if ($urandom_range(999) < relay_pad_permille)
        pad_from = $urandom_range(packet.num_flits() - 1, 1);
      u_crossbar.queue(packet, pad_from);
    end
  end

  // watchdog
  always @(posedge core_clk_aon) begin
    watchdog_count++;
    if (watchdog_count == watchdog_limit) begin
      fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, watchdog_limit));
      finish_bench();
    end
  end

  // plan the direct table
  function automatic void plan_table(input int node);
    afwd_config image;
    image = dut_config();
    image.node_id = node;
    for (int d = 0; d < NODES; d++)
      image.direct[d] = 4'h0;
    for (int d = 1; d <= PORTS; d++)
      image.direct[d] = {1'b1, 3'(d - 1)};
  endfunction

  task automatic program_config(input bit whole_table);
    afwd_config image;
    logic [3:0] entries[NODES];
    image = dut_config();
    entries = image.direct;
    u_config.write_node_id(image.node_id);
    for (int d = 0; d < NODES; d++)
      if (whole_table || entries[d][3])
        u_config.write_direct(d, entries[d][3], int'(entries[d][2:0]));
    note($sformatf("configuration written: node %0d, %0d writes", image.node_id, u_config.writes));
  endtask

  // Mark what is in flight as possibly lost until the link is back up.
  function automatic void allow_loss_in_flight();
    afwd_scoreboard view;
    view = board();
    foreach (view.pending[tag]) begin
      afwd_expect entry;
      entry = view.pending[tag];
      if ((entry.mode == EXPECT_EXACT || entry.mode == EXPECT_PADDED) &&
          (entry.packet.sent_time == 0.0 || $realtime - entry.packet.sent_time < IN_FLIGHT_NS))
        entry.mode = EXPECT_LOSSY;
    end
  endfunction

  task automatic open_window(input int kind);
    window_start.push_back($realtime);
    window_end.push_back(0.0);
    window_kind.push_back(kind);
    allow_loss_in_flight();
    u_control_watch.enabled = 0;
    restarting = 1;
    settle_count = 0;
  endtask

  always @(posedge core_clk_aon) begin
    if (restarting) begin
      if (watchdog_count % 4 == 0)
        allow_loss_in_flight();
      if (link_up_both() && core_rst_n && pcs_rx_rst_n && pcs_tx_rst_n)
        settle_count++;
      else
        settle_count = 0;
      if (settle_count == 200) begin
        window_end[window_end.size() - 1] = $realtime;
        restarting = 0;
        u_control_watch.start();
      end
    end
  end

  // The far node sends class 1 first, so class 1 is offered at a set rate.
  bit peer_feed = 1'b0;
  int peer_local0 = 0;
  int peer_relays = 0;
  int peer_class1_permille = 0;
  int peer_min_beats = 2;
  int peer_max_beats = 8;
  int relay_nodes[$] = '{1, 2, 4, 5, 6, 7, 8};

  task automatic peer_traffic(input int local0, input int relays, input int class1_permille, input int min_beats,
                              input int max_beats);
    peer_local0 = local0;
    peer_relays = relays;
    peer_class1_permille = class1_permille;
    peer_min_beats = min_beats;
    peer_max_beats = max_beats;
    peer_feed = 1;
  endtask

  always @(posedge core_clk_aon) begin
    int beats;
    if (peer_feed && peer != null) begin
      beats = $urandom_range(peer_max_beats, peer_min_beats);
      if (peer.queue[0].size() < 2 && peer_local0 + peer_relays > 0) begin
        if ($urandom_range(peer_local0 + peer_relays - 1) < peer_local0)
          peer.push(peer.make_local(0, beats));
        else
          peer.push(peer.make_relay(relay_nodes[$urandom_range(relay_nodes.size() - 1)], beats));
      end
      if (peer.queue[1].size() == 0 && $urandom_range(999) < peer_class1_permille)
        peer.push(peer.make_local(1, beats));
    end
  end

  // drain all traffic
  function automatic bit all_delivered();
    return u_sprayer.waiting.size() == 0 && !u_sprayer.active && u_crossbar.waiting.size() == 0 &&
           !u_crossbar.active && peer.queued() == 0 && board().outstanding() == 0 &&
           u_transit.outstanding() == 0 && !restarting;
  endfunction

  task automatic drain(input string when);
    int waited;
    u_crossbar.gap_permille = 0;
    host_feed = 0;
    relay_feed = 0;
    peer_feed = 0;
    peer.eject_stall = 0;
    u_transit.stall = 0;
    u_sprayer.enabled = 1;
    u_crossbar.enabled = 1;
    waited = 0;
    while (!all_delivered()) begin
      cycles(64);
      waited += 64;
      if (waited > 20000) begin
        fail($sformatf("traffic not drained %s: %0d packets outstanding, transit holds %0d, %s", when,
                       board().outstanding(), u_transit.outstanding(), peer.credit_report()));
        return;
      end
    end
    cycles(300);
    note($sformatf("traffic drained %s after %0d cycles", when, waited));
  endtask

  // check credits home
  task automatic check_credits(input string when);
    int waited;
    waited = 0;
    while (!(peer.credits_home() && u_sprayer.room == INJ_ROOM && u_crossbar.credits == XIN_ENTRIES)) begin
      cycles(1);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("credits not back %s: %s; injection room %0d of %0d, xin credits %0d of %0d", when,
                       peer.credit_report(), u_sprayer.room, INJ_ROOM, u_crossbar.credits, XIN_ENTRIES));
        return;
      end
    end
    note($sformatf("credits back %s: %s", when, peer.credit_report()));
  endtask

  // judge a stalled link
  task automatic settle_stalled(output int held0, output int held1, output int allotment);
    int last;
    int steady;
    int waited;
    last = -1;
    steady = 0;
    waited = 0;
    while (steady < 600 && waited < 8000) begin
      cycles(1);
      waited++;
      if (peer.held[0] + peer.held[1] + u_sprayer.allotment == last)
        steady++;
      else
        steady = 0;
      last = peer.held[0] + peer.held[1] + u_sprayer.allotment;
    end
    held0 = peer.held[0];
    held1 = peer.held[1];
    allotment = u_sprayer.allotment;
  endtask

  task automatic judge_commitment(input int held0, input int held1, input int allotment, input string when);
    int free;
    free = POOL - held0 - held1 - allotment;
    note($sformatf("%s: class 0 at the peer %0d, class 1 at the peer %0d, unspent allotment %0d, free %0d", when,
                   held0, held1, allotment, free));
    if (free < 0)
      fail($sformatf("%s: the port committed %0d flits of a %0d-flit pool", when, POOL - free, POOL));
    if (held1 > CLASS_MAX)
      fail($sformatf("%s: class 1 holds %0d flits at the peer, over %0d", when, held1, CLASS_MAX));
    if (held0 + allotment > CLASS_MAX)
      fail($sformatf("%s: class 0 committed %0d flits, over %0d", when, held0 + allotment, CLASS_MAX));
    if (free >= 8 && held1 + 8 <= CLASS_MAX)
      fail($sformatf("%s: a waiting 8-flit class 1 packet was not started with %0d flits free", when, free));
  endtask

  // probe the port's credits
  task automatic credit_probe();
    int held0;
    int held1;
    int allotment;
    note("credit probe: far ejection stalled, class 1 relays offered");
    peer.eject_stall = 1;
    u_sprayer.enabled = 0;
    for (int i = 0; i < 32; i++)
      u_crossbar.queue(relay_packet(2));
    settle_stalled(held0, held1, allotment);
    judge_commitment(held0, held1, allotment, "credit probe");
    peer.eject_stall = 0;
    u_sprayer.enabled = 1;
    drain("after the credit probe");
    check_credits("after the credit probe");
  endtask

  // measure the wake-up
  task automatic send_isolated(input int settle);
    cycles($urandom_range(30));
    #($urandom_range(900) * 0.001);
    peer.push(peer.make_local($urandom_range(1), 2));
    cycles(settle);
  endtask

  task automatic measure_wake(input int wanted, input int attempts);
    bit gated;
    gated = gate_port;
    gate_port = 0;
    cycles(40);
    u_wake_meter.calibrate = 1;
    for (int i = 0; i < 4; i++)
      send_isolated(300);
    u_wake_meter.calibrate = 0;
    gate_port = gated;
    u_wake_meter.measure = 1;
    for (int attempt = 0; attempt < attempts && u_wake_meter.events < wanted; attempt++) begin
      wait_port_stopped(4000, "while idle");
      if (!port_stopped())
        break;
      send_isolated(500);
    end
    u_wake_meter.measure = 0;
    if (u_wake_meter.events < wanted)
      fail($sformatf("only %0d of %0d wake-ups measured", u_wake_meter.events, wanted));
  endtask

  function automatic void print_wake_figure();
    $display("FIGURE wake_cycles %0d", u_wake_meter.figure());
  endfunction

  // bring the link up
  task automatic bring_up();
    peer = link(PORT);
    plan_table(NODE);
    peer.enabled = 0;
    cycles(12);
    pcs_tx_rst_n = 1'b1;
    #0.137;
    pcs_rx_rst_n = 1'b1;
    #0.211;
    core_rst_n = 1'b1;
    wait (top_reset_n === 1'b1);
    @(posedge core_clk_aon);
    note("resets released");
    program_config(1'b1);
    u_sprayer.enabled = 1;
    u_crossbar.enabled = 1;
    peer.enabled = 1;
    wait_link_up(4000, "after reset");
    u_control_watch.start();
  endtask

  // run sustained traffic
  task automatic run_workload();
    int tx_permille;
    int rx_permille;
    peer_traffic(1, 2, 20, 2, 8);
    host_feed = 1;
    relay_feed = 1;
    u_crossbar.gap_permille = 400;
    note("workload: warming up");
    cycles(2000);
    peer.start_window();
    for (int i = 0; i < 4; i++) begin
      cycles(2000);
      note($sformatf("workload: peer sent %0d and received %0d packets, %0d taken on rxo, %0d injected",
                     peer.packets_sent, peer.packets_received, u_transit.packets_taken, u_sprayer.injected));
    end
    peer.measure = 0;
    tx_permille = peer.rx_permille();
    rx_permille = peer.tx_permille();
    note($sformatf("workload: port tx %0d, port rx %0d data words per 1000 PCS cycles", tx_permille, rx_permille));
    $display("FIGURE link_data_permille %0d", tx_permille < rx_permille ? tx_permille : rx_permille);
  endtask

  // run clock gating
  task automatic run_wake();
    int grants_before;
    gate_port = 1;
    note("wake: port clock gated, transit and sprayer running");
    measure_wake(8, 30);

    note("wake: all three regions gated");
    gate_transit = 1;
    gate_sprayer = 1;
    u_transit.leave_delay = 120;

    // send into stopped regions
    wait_port_stopped(4000, "before rx traffic");
    for (int i = 0; i < 4; i++)
      peer.push(peer.make_local(i % 2, 4));
    cycles(1500);

    // grant to a stopped sprayer
    peer.eject_stall = 1;
    for (int i = 0; i < 7; i++)
      u_sprayer.queue(host_packet(8));
    cycles(2500);
    wait_port_stopped(4000, "with the far ejection stalled");
    grants_before = u_sprayer.grants;
    note($sformatf("wake: sprayer clock running %b, unspent allotment %0d, class 0 at the peer %0d", sprayer_running,
                   u_sprayer.allotment, peer.held[0]));
    peer.eject_stall = 0;
    cycles(1500);
    if (u_sprayer.grants == grants_before)
      fail("no grant reached the sprayer after credits came back to a stopped port");

    // configure a stopped port
    wait_port_stopped(4000, "before the configuration write");
    u_config.write_direct(8, 1'b1, 5);
    cycles(40);
    peer.push(peer.make_relay(8, 2));
    cycles(600);

    // inject into a stopped port
    wait_port_stopped(4000, "before injection");
    u_sprayer.queue(host_packet(3));
    cycles(600);
    wait_port_stopped(4000, "before the crossbar flit");
    u_crossbar.queue(relay_packet(2));
    cycles(600);

    note("wake: random traffic aimed at whichever region has just stopped");
    aim_at_stopped(30);
    u_transit.leave_delay = 4;
    print_wake_figure();
  endtask

  // wait for relays to land
  task automatic wait_delivered(input int limit);
    int waited;
    waited = 0;
    while (board().outstanding() > 0 && waited < limit) begin
      cycles(8);
      waited += 8;
    end
  endtask

  // aim at stopped regions
  function automatic bit region_stopped(input int region);
    case (region)
      0: return port_stopped();
      1: return !transit_enable && !transit_running;
      default: return !sprayer_enable && !sprayer_running;
    endcase
  endfunction

  task automatic aim_at_stopped(input int events);
    int kind;
    int waited;
    for (int i = 0; i < events; i++) begin
      kind = $urandom_range(4);
      u_transit.leave_delay = $urandom_range(1) == 0 ? 4 : 100;
      waited = 0;
      while (!region_stopped(kind % 3) && waited < 3000) begin
        cycles(1);
        waited++;
      end
      cycles($urandom_range(3));
      case (kind)
        0: peer.push(peer.make_local($urandom_range(1), $urandom_range(4, 2)));
        1: peer.push(peer.make_relay(relay_nodes[$urandom_range(relay_nodes.size() - 1)], 2));
        2: u_sprayer.queue(host_packet($urandom_range(4, 2)));
        3: u_crossbar.queue(relay_packet($urandom_range(3, 2)));
        default: begin
          wait_delivered(2000);
          u_config.write_direct(8, 1'b1, 5 - (i % 2));
          peer.push(peer.make_relay(8, 2));
        end
      endcase
      cycles($urandom_range(200, 20));
    end
  endtask

  // A reset synchronizer has at least two stages, which test mode bypasses.
  localparam int RESET_SYNC_STAGES = 2;

  // drop one packet so that sts_drops shows the core reset
  task automatic make_drop();
    int waited;
    peer.push(peer.make_relay(UNROUTED_NODE, 2));
    waited = 0;
    while (sts_drops === 16'd0 && waited < 3000) begin
      cycles(1);
      waited++;
    end
    if (sts_drops === 16'd0)
      fail("no drop counted before the core reset");
  endtask

  // check the status outputs at their reset values
  function automatic void check_status_reset(input string when);
    if (sts_link_up !== 1'b0 || sts_drops !== 16'd0 || sts_depth !== 4'd0)
      fail($sformatf("status outputs not at their reset values %s: sts_link_up %b, sts_drops %0d, sts_depth %0d",
                     when, sts_link_up, sts_drops, sts_depth));
  endfunction

  // hold the core reset for a number of edges, checking between them
  task automatic hold_core_reset(input int count);
    repeat (count) begin
      if (core_clk_aon === 1'b1) begin
        @(negedge core_clk_aon);
        check_status_reset("while core_rst_n is held");
      end
      @(posedge core_clk_aon);
    end
  endtask

  // A core reset is synchronized once for the core domain and then returns every register to its reset value, so
  // sts_link_up and sts_depth must read their reset values by the edge that clears sts_drops. The link must be up
  // when the reset is asserted, or sts_link_up shows nothing.
  task automatic core_reset_reach(output int reach);
    if (sts_link_up !== 1'b1)
      fail("link not up when core_rst_n was asserted, so the reset of sts_link_up is not seen");
    reach = 0;
    while (sts_drops !== 16'd0 && reach < 12) begin
      @(negedge core_clk_aon);
      reach++;
    end
    if (sts_drops !== 16'd0) begin
      fail($sformatf("sts_drops still %0d after %0d edges of core_rst_n", sts_drops, reach));
      return;
    end
    check_status_reset($sformatf("on the edge that cleared sts_drops, %0d after core_rst_n", reach));
    note($sformatf("reset_core: sts_drops cleared %0d edges after core_rst_n, sts_link_up %b, sts_depth %0d", reach,
                   sts_link_up, sts_depth));
  endtask

  // reset the core mid-traffic
  task automatic run_reset_core();
    int node;
    int reach;
    int reach_functional;
    peer_traffic(1, 1, 20, 2, 8);
    host_feed = 1;
    relay_feed = 1;
    drops_exact = 0;
    cycles(2500);
    reach_functional = 12;
    for (int round = 0; round < 2; round++) begin
      node = round == 0 ? NODE_AFTER_RESET : NODE;
      make_drop();
      note($sformatf("reset_core: core_rst_n asserted (round %0d)", round));
      open_window(CUT_CORE);
      #0.3;
      core_rst_n = 1'b0;
      board().clear_drop_counts();
      drops_cleared_ns = $realtime;
      core_reset_reach(reach);
      if (reach < reach_functional)
        reach_functional = reach;
      hold_core_reset(10 - reach);
      #0.2;
      core_rst_n = 1'b1;
      wait (top_reset_n === 1'b1);

      // access in the first cycle
      first_access_tag.push_back(u_crossbar.active ? u_crossbar.current.tag : -1);
      u_config.write_node_id(node);
      note($sformatf("reset_core: NODE_ID %0d written and crossbar packet %0d offered in the first cycle", node,
                     first_access_tag[$]));
      for (int d = 1; d <= PORTS; d++)
        u_config.write_direct(d, 1'b1, d - 1);
      wait_link_up(4000, "after the core reset");
      cycles(2500);
    end

    // Test mode bypasses the reset synchronizers, so the reset must act two edges sooner. Release it in
    // functional mode to keep the release synchronized.
    make_drop();
    note("reset_core: core_rst_n asserted in test mode");
    test_mode = 1'b1;
    cycles(4);
    open_window(CUT_CORE);
    #0.3;
    core_rst_n = 1'b0;
    board().clear_drop_counts();
    drops_cleared_ns = $realtime;
    core_reset_reach(reach);
    note($sformatf("reset_core: sts_drops cleared %0d edges after the reset in test mode, %0d in functional mode",
                   reach, reach_functional));
    if (reach > reach_functional - RESET_SYNC_STAGES)
      fail($sformatf("the core reset took %0d edges in test mode and %0d in functional mode", reach,
                     reach_functional));
    hold_core_reset(10);
    test_mode = 1'b0;
    hold_core_reset(4);
    #0.2;
    core_rst_n = 1'b1;
    wait (top_reset_n === 1'b1);
    program_config(1'b0);
    wait_link_up(4000, "after the core reset in test mode");
    cycles(1500);
  endtask

  // Give the core reset for exactly its minimum width, again and again in mid-traffic. Each reset falls at a random
  // point of the core cycle while the receive FIFO's write pointer is away from 0, and the PCS clocks drift against
  // the core clock from one round to the next. Synchronizers resolve late for the test's own duration.
  localparam int SHORT_RESETS = 40;
  localparam int SHORT_RESET_CYCLES = 4;

  task automatic run_short_reset();
    bit late_before;
    int waited;
    realtime offset;
    late_before = sync_late;
    sync_late = 1'b1;
    watchdog_limit += SHORT_RESETS * 2000;
    peer_traffic(1, 1, 20, 2, 8);
    host_feed = 1;
    relay_feed = 1;
    drops_exact = 0;
    cycles(1500);
    for (int round = 0; round < SHORT_RESETS; round++) begin
      // wait for the receive write pointer away from 0
      // Without the late model the bench does not reach inside the port, and a random point in the traffic leaves
      // the pointer away from 0 seven times in eight.
      cycles($urandom_range(200, 20));
      offset = $urandom_range(850, 50) * 0.001;
      waited = 0;
`ifdef PORT_TB_SYNC_LATE
      do begin
        @(posedge core_clk_aon);
        #(offset);
        waited++;
      end while (dut.u_rx_fifo.write_pointer_q[2:0] == 3'd0 && waited < 2000);

      // reset for exactly four core cycles
      note($sformatf("short_reset: core_rst_n low for %0d cycles, write pointers rx %0d and tx %0d (round %0d)",
                     SHORT_RESET_CYCLES, dut.u_rx_fifo.write_pointer_q, dut.u_tx_fifo.write_pointer_q, round));
`else
      @(posedge core_clk_aon);
      #(offset);

      // reset for exactly four core cycles
      note($sformatf("short_reset: core_rst_n low for %0d cycles (round %0d)", SHORT_RESET_CYCLES, round));
`endif
      open_window(CUT_CORE);
      core_rst_n = 1'b0;
      board().clear_drop_counts();
      drops_cleared_ns = $realtime;
      repeat (SHORT_RESET_CYCLES) @(posedge core_clk_aon);
      #(offset);
      core_rst_n = 1'b1;
      wait (top_reset_n === 1'b1);
      program_config(1'b0);
      wait_link_up(4000, "after the short core reset");
      if (!link_up_both())
        break;
      cycles($urandom_range(600, 300));
    end
`ifdef PORT_TB_SYNC_LATE
    note($sformatf("short_reset: %0d first stages held back one cycle", late_holds));
    if (late_holds == 0)
      fail("short_reset: no synchronizer resolved late");
`else
    note("short_reset: built without the late synchronizer model, so every synchronizer resolved on time");
`endif
    sync_late = late_before;
  endtask

  // reset pcs_rx mid-traffic
  // count edges until a reset takes the link down
  task automatic link_reset_reach(output int reach);
    reach = 0;
    while (sts_link_up !== 1'b0 && reach < 12) begin
      @(negedge core_clk_aon);
      reach++;
    end
  endtask

  task automatic run_reset_rx();
    int reach;
    int reach_functional;
    peer_traffic(1, 1, 20, 2, 8);
    host_feed = 1;
    relay_feed = 1;
    drops_exact = 0;
    cycles(2500);
    reach_functional = 12;
    for (int round = 0; round < 2; round++) begin
      note($sformatf("reset_rx: pcs_rx_rst_n asserted (round %0d)", round));
      open_window(CUT_RX);
      #0.1;
      pcs_rx_rst_n = 1'b0;
      link_reset_reach(reach);
      if (reach < reach_functional)
        reach_functional = reach;
      repeat (8) @(negedge pcs_rx_clk);
      #0.3;
      pcs_rx_rst_n = 1'b1;
      @(posedge pcs_rx_clk);
      note($sformatf("reset_rx: first PCS word after the reset has kind %0d", pcs_rx_kind));
      wait_link_up(4000, "after the pcs_rx reset");
      cycles(2000);
    end

    // Test mode bypasses the reset synchronizers, so the link must fall sooner. Two edges sooner would hold only if
    // the link fell through the reset synchronizer in both modes, and it does not. In functional mode the reset
    // clears the PCS side at once and takes the link down through the PCS side's reset state, whose two-flop
    // synchronizer test mode keeps, one edge ahead of the path through the reset synchronizer. The full bypass
    // therefore gains one edge at the pins, and a partial or missing bypass gains none. Release the reset in
    // functional mode to keep the release synchronized.
    note("reset_rx: pcs_rx_rst_n asserted in test mode");
    test_mode = 1'b1;
    cycles(4);
    open_window(CUT_RX);
    #0.1;
    pcs_rx_rst_n = 1'b0;
    link_reset_reach(reach);
    note($sformatf("reset_rx: link down %0d edges after the reset in test mode, %0d in functional mode", reach,
                   reach_functional));
    if (reach >= reach_functional)
      fail($sformatf("the pcs_rx reset took %0d edges in test mode and %0d in functional mode", reach,
                     reach_functional));
    repeat (8) @(negedge pcs_rx_clk);
    test_mode = 1'b0;
    cycles(4);
    pcs_rx_rst_n = 1'b1;
    wait_link_up(4000, "after the pcs_rx reset in test mode");
    cycles(1500);

    note("reset_rx: pcs_rx reset on a stopped idle port");
    drain("before gating");
    gate_port = 1;
    wait_port_stopped(4000, "before the pcs_rx reset");
    open_window(CUT_RX);
    pcs_rx_rst_n = 1'b0;
    repeat (10) @(negedge pcs_rx_clk);
    pcs_rx_rst_n = 1'b1;
    wait_link_up(4000, "after the pcs_rx reset of a stopped port");
    cycles(400);
    peer_traffic(1, 1, 20, 2, 4);
    cycles(1500);
    drain("after the stopped-port reset");
    measure_wake(2, 12);
    print_wake_figure();
  endtask

  // Give pcs_rx_rst_n for its minimum width or a little more, again and again in mid-traffic. Each reset falls at a
  // random point of both the PCS and the core cycle, and synchronizers resolve late for the test's own duration. The
  // scoreboard then judges every packet that the resets cut, so a stale word read from the receive FIFO fails the run.
  localparam int RX_RANDOM_RESETS = 40;
  localparam int RX_RESET_MIN_CYCLES = 4;

  realtime pcs_rx_rise_ns = 0.0;
  realtime core_rise_ns = 0.0;

  always @(posedge pcs_rx_clk)
    pcs_rx_rise_ns = $realtime;

  always @(posedge core_clk_aon)
    core_rise_ns = $realtime;

  // Only a build with the late model reaches inside the port, so elsewhere every point of the traffic counts.
  function automatic bit rx_fifo_unread();
`ifdef PORT_TB_SYNC_LATE
    return dut.u_rx_fifo.write_pointer_q != dut.u_rx_fifo.read_pointer_q;
`else
    return 1'b1;
`endif
  endfunction

  task automatic run_reset_rx_random();
    bit late_before;
    bit gate_before;
    int holds_before;
    int waited;
    int pcs_phase_ps;
    int core_phase_ps;
    int pcs_first;
    realtime width;
    string detail;
    late_before = sync_late;
    gate_before = gate_port;
    holds_before = late_holds;
    sync_late = 1'b1;

    // Run the port's clock ungated, because reset_rx leaves it gated.
    gate_port = 0;
    watchdog_limit += RX_RANDOM_RESETS * 2000;
    peer_traffic(1, 2, 20, 2, 8);
    host_feed = 1;
    relay_feed = 1;
    drops_exact = 0;
    pcs_first = 0;
    cycles(1500);
    for (int round = 0; round < RX_RANDOM_RESETS; round++) begin
      // pick a random point against one clock or the other
      cycles($urandom_range(200, 20));
      waited = 0;
      do begin
        if ($urandom_range(1) == 0) begin
          @(posedge pcs_rx_clk);
          #($urandom_range(int'(pcs_rx_period_ns * 1000.0) - 1) * 0.001);
        end else begin
          @(posedge core_clk_aon);
          #($urandom_range(int'(core_period_ns * 1000.0) - 1) * 0.001);
        end
        waited++;
      end while (!rx_fifo_unread() && waited < 2000);

      // note where the reset falls in both cycles
      pcs_phase_ps = int'(($realtime - pcs_rx_rise_ns) * 1000.0);
      core_phase_ps = int'(($realtime - core_rise_ns) * 1000.0);
      if (pcs_rx_period_ns * 1000.0 - pcs_phase_ps < core_period_ns * 1000.0 - core_phase_ps)
        pcs_first++;
      detail = $sformatf("round %0d", round);
`ifdef PORT_TB_SYNC_LATE
      detail = $sformatf("rx write pointer %0d, read pointer %0d, round %0d", dut.u_rx_fifo.write_pointer_q,
                         dut.u_rx_fifo.read_pointer_q, round);
`endif
      note($sformatf("reset_rx_random: pcs_rx_rst_n low at %0d ps of the PCS cycle and %0d ps of the core cycle (%s)",
                     pcs_phase_ps, core_phase_ps, detail));

      // hold for the minimum width and up to half a PCS cycle more
      open_window(CUT_RX);
      pcs_rx_rst_n = 1'b0;
      width = RX_RESET_MIN_CYCLES * pcs_rx_period_ns + $urandom_range(int'(pcs_rx_period_ns * 500.0)) * 0.001;
      #(width);
      pcs_rx_rst_n = 1'b1;
      wait_link_up(4000, "after the random pcs_rx reset");
      if (!link_up_both())
        break;
      cycles($urandom_range(600, 300));
    end
    note($sformatf("reset_rx_random: %0d of %0d resets fell with a pcs_rx_clk edge ahead of the next core edge",
                   pcs_first, RX_RANDOM_RESETS));
    if (pcs_first == 0)
      fail("reset_rx_random: no reset fell with a pcs_rx_clk edge ahead of the next core edge");
`ifdef PORT_TB_SYNC_LATE
    note($sformatf("reset_rx_random: %0d first stages held back one cycle", late_holds - holds_before));
    if (late_holds == holds_before)
      fail("reset_rx_random: no synchronizer resolved late");
`else
    note("reset_rx_random: built without the late synchronizer model, so every synchronizer resolved on time");
`endif
    sync_late = late_before;
    gate_port = gate_before;
  endtask

  // reset pcs_tx mid-traffic
  task automatic run_reset_tx();
    int reach;
    int reach_functional;
    peer_traffic(1, 1, 20, 2, 8);
    host_feed = 1;
    relay_feed = 1;
    drops_exact = 0;
    cycles(2500);
    reach_functional = 12;
    for (int round = 0; round < 2; round++) begin
      note($sformatf("reset_tx: pcs_tx_rst_n asserted (round %0d)", round));
      open_window(CUT_TX);
      #0.1;
      pcs_tx_rst_n = 1'b0;
      link_reset_reach(reach);
      note($sformatf("reset_tx: link down %0d edges after the reset", reach));
      if (reach < reach_functional)
        reach_functional = reach;
      repeat (8) @(negedge pcs_tx_clk);
      #0.2;
      pcs_tx_rst_n = 1'b1;
      @(posedge pcs_tx_clk);
      #0.01;
      note($sformatf("reset_tx: first word out after the reset has kind %0d", pcs_tx_kind));
      wait_link_up(4000, "after the pcs_tx reset");
      cycles(2000);
    end

    // Test mode bypasses the write side's reset synchronizer, so the link must fall two edges sooner. The read
    // side's reset state also reaches the write side through two flops, which test mode keeps, so in functional
    // mode that path takes the link down no sooner than the synchronizer does. Release the reset in functional mode
    // to keep the release synchronized.
    note("reset_tx: pcs_tx_rst_n asserted in test mode");
    test_mode = 1'b1;
    cycles(4);
    open_window(CUT_TX);
    #0.1;
    pcs_tx_rst_n = 1'b0;
    link_reset_reach(reach);
    note($sformatf("reset_tx: link down %0d edges after the reset in test mode, %0d in functional mode", reach,
                   reach_functional));
    if (reach > reach_functional - RESET_SYNC_STAGES)
      fail($sformatf("the pcs_tx reset took %0d edges in test mode and %0d in functional mode", reach,
                     reach_functional));
    repeat (8) @(negedge pcs_tx_clk);
    test_mode = 1'b0;
    cycles(4);
    pcs_tx_rst_n = 1'b1;
    wait_link_up(4000, "after the pcs_tx reset in test mode");
    cycles(1500);
  endtask

  // inject header and control errors
  task automatic run_errors();
    afwd_packet packet;
    int kind;
    int bit_index;
    peer_traffic(1, 1, 20, 2, 6);
    host_feed = 1;
    relay_feed = 1;
    cycles(1000);
    for (int i = 0; i < 40; i++) begin
      kind = i % 5;
      case (kind)
        0: begin
          packet = peer.make_local($urandom_range(1), $urandom_range(8, 2));
          packet.corrupt_header(128'(1) << (32 + $urandom_range(7)));
        end
        1: begin
          packet = peer.make_local($urandom_range(1), $urandom_range(8, 2));
          packet.corrupt_header(128'(1) << (24 + $urandom_range(2)));
        end
        2: begin
          packet = peer.make_relay(1 + (i % 2), $urandom_range(8, 2));
          bit_index = $urandom_range(31);
          packet.corrupt_header(128'(1) << bit_index);
        end
        3: begin
          packet = new(PORT, 1, 8'(FAR_NODE), NO_VIA, 8'(PEER_NODE), $urandom_range(8, 2));
        end
        default: begin
          packet = peer.make_relay(UNROUTED_NODE, $urandom_range(8, 2));
        end
      endcase
      peer.push(packet);
      if (i % 8 == 7) begin
        peer.corrupt_tx_control = 1;
        note($sformatf("errors: %0d bad packets queued, control flit to the port corrupted", i + 1));
      end
      cycles($urandom_range(150, 60));
    end
    cycles(1000);
  endtask

  // run relay traffic
  task automatic run_relay();
    int remap[PORTS + 1] = '{0, 7, 6, 2, 5, 4, 3, 1, 0};
    note("relay: direct table rewritten with back-to-back writes");
    u_config.spacing = 0;
    for (int d = 1; d <= PORTS; d++)
      u_config.write_direct(d, 1'b1, remap[d]);
    u_config.spacing = 1;
    cycles(20);
    peer_traffic(1, 6, 20, 2, 8);
    host_feed = 1;
    relay_feed = 1;
    relay_pad_permille = 250;
    for (int i = 0; i < 4; i++) begin
      cycles(1500);
      note($sformatf("relay: %0d rxo packets, %0d padded words sent on tx", u_transit.packets_taken,
                     u_tx_watch.words[KIND_A1]));
    end
    relay_pad_permille = 0;
    if (u_tx_watch.words[KIND_A1] == 0)
      fail("no padded xin word reached the link as A1");
    table_sweep();
  endtask

  // wait until the far node has sent everything and the port has passed it on
  task automatic wait_peer_idle(input int limit);
    int waited;
    waited = 0;
    while (!(peer.queued() == 0 && u_peer.sending[0] == null && u_peer.sending[1] == null &&
             board().outstanding() == 0 && u_transit.outstanding() == 0) && waited < limit) begin
      cycles(8);
      waited += 8;
    end
  endtask

  // Relay to every destination under three tables, so that every bit of every DIRECT entry is seen
  // at 0 and at 1.
  task automatic table_sweep();
    int entry_port;
    peer_feed = 0;
    host_feed = 0;
    relay_feed = 0;
    wait_peer_idle(6000);
    for (int pass = 0; pass < 3; pass++) begin
      note($sformatf("relay: table sweep pass %0d", pass));
      for (int d = 0; d < NODES; d++) begin
        entry_port = pass == 1 ? PORTS - 1 - d % PORTS : d % PORTS;
        u_config.write_direct(d, pass < 2, entry_port);
      end
      cycles(20);
      for (int d = 0; d < NODES; d++)
        peer.push(peer.make_relay(d, 2));
      wait_peer_idle(6000);
      if (board().outstanding() > 0)
        fail($sformatf("table sweep pass %0d: %0d packets not delivered where the table sends them", pass,
                       board().outstanding()));
    end
    note($sformatf("relay: table sweep done, sts_drops %0d", sts_drops));
  endtask

  // restart the far node
  task automatic run_restart();
    peer.take_in_sync = 1;
    peer_traffic(1, 1, 30, 6, 8);
    host_feed = 1;
    host_min_beats = 6;
    relay_feed = 1;
    relay_min_beats = 6;
    drops_exact = 0;
    cycles(2000);
    for (int round = 0; round < 12; round++) begin
      int waited;
      int start_after;
      waited = 0;
      start_after = $urandom_range(20, 1);
      while (!((u_peer.sending[0] != null && u_peer.send_index[0] > start_after) ||
               (u_peer.sending[1] != null && u_peer.send_index[1] > start_after)) && waited < 2000) begin
        @(negedge pcs_rx_clk);
        waited++;
      end
      note($sformatf("restart: far node restarts (round %0d)", round));
      open_window(CUT_PEER);
      peer.restart_request = 1;
      while (peer.restart_request)
        cycles(1);
      wait_link_up(4000, "after the far restart");
      cycles($urandom_range(900, 500));
    end
    note($sformatf("restart: %0d rxo packets padded, %0d tx packets cut at the pins", u_transit.padded_packets,
                   u_tx_watch.cut_packets));
    if (u_transit.padded_packets == 0)
      fail("no packet was padded on rxo after the far node restarted mid-packet");
    if (u_tx_watch.cut_packets == 0)
      fail("no transmitted packet was cut by the restarts");
  endtask

  // pause an injection
  task automatic wait_pause_start(input int limit);
    int waited;
    waited = 0;
    while (u_sprayer.pause_left == 0 && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (u_sprayer.pause_left == 0)
      fail($sformatf("injection never reached the pause: %0d packets injected, sts_depth %0d, injection room %0d",
                     u_sprayer.injected, sts_depth, u_sprayer.room));
  endtask

  task automatic run_inject_pause();
    afwd_packet leading;
    afwd_packet paused;
    longint heads_before;
    longint heads_during;
    peer_traffic(1, 1, 10, 2, 4);
    relay_feed = 1;
    relay_min_beats = 2;
    relay_max_beats = 4;
    u_crossbar.gap_permille = 500;
    cycles(1000);
    leading = host_packet(4);
    paused = host_packet(8);
    u_sprayer.pause_tag = paused.tag;
    u_sprayer.pause_after = 2;
    u_sprayer.pause_cycles = 800;
    u_sprayer.queue(leading);
    u_sprayer.queue(paused);
    wait_pause_start(4000);
    heads_before = u_tx_watch.class1_heads;
    note("inject_pause: injection paused after two beats of an 8-beat packet");
    while (u_sprayer.pause_left > 0)
      cycles(1);
    heads_during = u_tx_watch.class1_heads - heads_before;
    note($sformatf("inject_pause: %0d class 1 packets left during the pause", heads_during));
    if (heads_during < 10)
      fail($sformatf("only %0d class 1 packets left on tx while an injection was paused", heads_during));
    if (u_tx_watch.head_time.exists(paused.tag))
      fail("the paused packet started on the link before its last beat came in");
    host_feed = 1;
    cycles(2000);
  endtask

  // flood a stalled far node
  task automatic run_two_owners();
    int held0;
    int held1;
    int allotment;
    peer_traffic(1, 1, 20, 2, 8);
    host_feed = 1;
    relay_feed = 1;
    cycles(1500);
    for (int round = 0; round < 2; round++) begin
      note($sformatf("two_owners: far ejection stalled, both classes offered (round %0d)", round));
      host_min_beats = round == 0 ? 2 : 8;
      host_max_beats = round == 0 ? 2 : 8;
      relay_min_beats = 2;
      relay_max_beats = 2;
      peer.eject_stall = 1;
      settle_stalled(held0, held1, allotment);
      judge_commitment(held0, held1, allotment, "two_owners");
      note($sformatf("two_owners: peaks at the peer %0d total, %0d class 0, %0d class 1", peer.held_total_peak,
                     peer.held_peak[0], peer.held_peak[1]));
      peer.eject_stall = 0;
      cycles(2000);
    end
  endtask

  // hold the link up with nothing to send
  // Every region is gated as at the top with GATE_EN set, so the port's clock runs only for the control flits.
  localparam int IDLE_SETTLE_CYCLES = 500;
  localparam int IDLE_WINDOW_CYCLES = 4096;

  task automatic run_idle();
    int running_cycles;
    gate_port = 1;
    gate_transit = 1;
    gate_sprayer = 1;
    note("idle: link up, no packets, every region gated");
    cycles(IDLE_SETTLE_CYCLES);

    running_cycles = 0;
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    repeat (IDLE_WINDOW_CYCLES) begin
      cycles(1);
      if (port_running)
        running_cycles++;
    end
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    note($sformatf("idle: port clock ran in %0d of %0d cycles, %0d updates seen", running_cycles,
                   IDLE_WINDOW_CYCLES, u_control_watch.updates));
  endtask

  // check kept packets
  function automatic void check_kept();
    int unexcused;
    int allowance;
    bit core_cut;
    afwd_scoreboard board_view;
    allowance = 0;
    core_cut = 0;
    foreach (window_kind[i]) begin
      if (window_kind[i] == CUT_CORE)
        core_cut = 1;
      if (window_kind[i] == CUT_TX)
        allowance += 2;
    end
    if (core_cut)
      return;
    unexcused = 0;
    board_view = board();
    foreach (board_view.pending[tag]) begin
      afwd_expect entry;
      bit excused;
      entry = board_view.pending[tag];
      if (entry.mode != EXPECT_LOSSY || !entry.sinks[PORT])
        continue;
      excused = 0;
      if (u_tx_watch.head_time.exists(tag))
        foreach (window_end[i])
          if (u_tx_watch.head_time[tag] <= window_end[i])
            excused = 1;
      if (!excused) begin
        unexcused++;
        if (unexcused > allowance)
          fail($sformatf("%s was discarded by a restart before it started on the link",
                         entry.packet.describe()));
      end
    end
  endfunction

  // find a pcs_tx reset window
  function automatic bit in_tx_window(input realtime at);
    foreach (window_kind[i])
      if (window_kind[i] == CUT_TX && at >= window_start[i] && (window_end[i] == 0.0 || at <= window_end[i]))
        return 1;
    return 0;
  endfunction

  // A relay dropped at a link that is not up never reaches the link and counts once in sts_drops. A relay popped
  // next to a change of the link counts if it never reached the link, unless a pcs_tx reset may have cut it in the
  // transmit FIFO, which check_kept allows for.
  function automatic void check_relay_drops();
    afwd_scoreboard view;
    int tag;
    view = board();
    u_crossbar.match_drops(1);
    foreach (u_crossbar.verdict[relay])
      if (u_crossbar.verdict[relay] == u_crossbar.RELAY_DROPPED && u_tx_watch.head_time.exists(relay))
        fail($sformatf("relay %0d met a link that was not up and still started on it", relay));
    foreach (u_crossbar.judged_tag[i]) begin
      tag = u_crossbar.judged_tag[i];
      if (u_crossbar.verdict[tag] != u_crossbar.RELAY_EDGE || u_tx_watch.head_time.exists(tag))
        continue;
      if (u_crossbar.counted_drop[tag]) begin
        if (!u_crossbar.registered_drop.exists(tag) && view.pending.exists(tag)) begin
          view.pending[tag].mode = EXPECT_DROP;
          view.pending[tag].drop_port = PORT;
          view.expected_drops[PORT]++;
        end
      end else if (!in_tx_window(u_crossbar.verdict_time[tag])) begin
        fail($sformatf("relay %0d left xin as the link changed, never started and was not counted in sts_drops",
                       tag));
      end
    end
    note($sformatf("relays: %0d dropped with the link not up, %0d popped as the link changed, %0d judged %s",
                   u_crossbar.dropped_packets, u_crossbar.edge_packets, u_crossbar.judged_tag.size(),
                   "since the last core reset"));
  endfunction

  // check whole-packet starts
  function automatic void check_whole_packets();
    foreach (u_sprayer.complete_time[tag])
      if (u_tx_watch.head_time.exists(tag) && u_tx_watch.head_time[tag] <= u_sprayer.complete_time[tag])
        fail($sformatf("injected packet %0d started on the link before its last beat came in", tag));
  endfunction

  // Count lost far packets that sts_drops may hold. A packet sent more than two cable delays before a core reset had
  // reached the receive check before the counter was cleared.
  localparam real CABLE_NS = 50 * PCS_PERIOD_NS;

  function automatic int lost_from_peer();
    afwd_scoreboard view;
    afwd_packet packet;
    int count;
    view = board();
    count = 0;
    foreach (view.pending[tag]) begin
      packet = view.pending[tag].packet;
      if (view.pending[tag].mode == EXPECT_LOSSY && packet.source == PORT &&
          (packet.sent_time == 0.0 || packet.sent_time >= drops_cleared_ns - 2 * CABLE_NS))
        count++;
    end
    return count;
  endfunction

  // check status pins
  task automatic check_status();
    int waited;
    waited = 0;
    while (sts_idle !== 1'b1 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (sts_idle !== 1'b1)
      fail("sts_idle stays low with nothing in flight");
    if (sts_depth !== 4'd0)
      fail($sformatf("sts_depth is %0d with the injection queue empty", sts_depth));
    if (sts_link_up !== 1'b1)
      fail("sts_link_up is low at the end");
    if (drops_exact && sts_drops !== 16'(board().expected_drops[PORT]))
      fail($sformatf("sts_drops is %0d, expected %0d", sts_drops, board().expected_drops[PORT]));
    if (!drops_exact && sts_drops > 16'(board().expected_drops[PORT] + lost_from_peer()))
      fail($sformatf("sts_drops is %0d, at most %0d expected", sts_drops,
                     board().expected_drops[PORT] + lost_from_peer()));
    if (!drops_exact && sts_drops < 16'(board().expected_drops[PORT]))
      fail($sformatf("sts_drops is %0d, at least %0d expected", sts_drops, board().expected_drops[PORT]));
    note($sformatf("status: sts_drops %0d (expected %0d, far packets lost %0d), idle %b, depth %0d", sts_drops,
                   board().expected_drops[PORT], lost_from_peer(), sts_idle, sts_depth));
    note($sformatf("updates: %0d seen, freed flits unreported for at most %0d cycles, %0d running cycles between",
                   u_control_watch.updates, u_control_watch.worst_age, u_control_watch.worst_quiet));
    note($sformatf("starts: at most %0d running cycles apart, %0d START(ack=1) answers while up",
                   u_control_watch.worst_start_gap, u_control_watch.answers));
    note($sformatf("models: transit took %0d and %0d flits and held at most %0d, sprayer injected %0d packets",
                   u_transit.flits_taken[0], u_transit.flits_taken[1], u_transit.held_peak, u_sprayer.injected));
    note($sformatf("models: sprayer allotment at most %0d, crossbar sent %0d packets", u_sprayer.allotment_peak,
                   u_crossbar.sent_packets));
  endtask

  // Relays at xin while the link is held in reset: dropped whole and counted, xin entries returned, and the link
  // carries class 1 again after its restart
  task automatic run_link_down();
    int drops_before;
    int waited;
    afwd_packet packet;
    drain("before the link goes down");
    drops_before = int'(sts_drops);

    note("link_down: receive side held in reset, the link leaves UP");
    open_window(CUT_RX);
    pcs_rx_rst_n = 1'b0;
    waited = 0;
    while (sts_link_up !== 1'b0 && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (sts_link_up !== 1'b0) begin
      fail("link_down: sts_link_up stays high with the receive side in reset");
      pcs_rx_rst_n = 1'b1;
      return;
    end

    note("link_down: eight relays of 2 to 8 beats at xin");
    u_crossbar.drop_expected = 1;
    for (int i = 0; i < 8; i++)
      u_crossbar.queue(relay_packet(2 + (i * 3) % 7));
    waited = 0;
    while ((u_crossbar.waiting.size() > 0 || u_crossbar.active || u_crossbar.credits != XIN_ENTRIES ||
            int'(sts_drops) - drops_before < 8) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    u_crossbar.drop_expected = 0;
    if (u_crossbar.waiting.size() > 0 || u_crossbar.active)
      fail($sformatf("link_down: %0d relays still wait at xin after 2000 cycles", u_crossbar.waiting.size()));
    if (u_crossbar.credits != XIN_ENTRIES)
      fail($sformatf("link_down: %0d of %0d xin entries returned", u_crossbar.credits, XIN_ENTRIES));
    if (int'(sts_drops) - drops_before != 8)
      fail($sformatf("link_down: sts_drops rose by %0d for 8 relays", int'(sts_drops) - drops_before));
    else
      note($sformatf("link_down: 8 relays dropped and counted in %0d cycles, xin entries back", waited));

    note("link_down: reset released, the link restarts");
    pcs_rx_rst_n = 1'b1;
    wait_link_up(4000, "after the receive reset");
    for (int i = 0; i < 4; i++) begin
      packet = relay_packet(2 + i);
      u_crossbar.queue(packet);
    end
    wait_delivered(3000);
    if (board().outstanding() > 0)
      fail($sformatf("link_down: %0d relays not on the link after its restart", board().outstanding()));
    else
      note("link_down: relays carried on the link again");
  endtask

  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  `include "afwd_port_tb_link_start.svh"
  `include "afwd_port_tb_rate.svh"

  // select the run
  int start;

  initial begin
    $timeformat(-9, 1, "", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("run %s, core clock %0.3f ns, PCS clocks %0.3f ns", test_name, core_period_ns, PCS_PERIOD_NS));
    bring_up();

    // A run may name several tests with commas, run one after the other on the same port
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        case (test_name.substr(start, i - 1))
          "workload":        run_workload();
          "wake":            run_wake();
          "reset_core":      run_reset_core();
          "short_reset":     run_short_reset();
          "reset_rx":        run_reset_rx();
          "reset_rx_random": run_reset_rx_random();
          "reset_tx":        run_reset_tx();
          "errors":          run_errors();
          "relay":           run_relay();
          "restart":         run_restart();
          "inject_pause":    run_inject_pause();
          "two_owners":      run_two_owners();
          "link_start":      run_link_start();
          "sync_frees":      run_sync_frees();
          "idle":            run_idle();
          "link_down":       run_link_down();
          "full_rate":       run_full_rate();
          "pad_overrun":     run_pad_overrun();
          default:           fail($sformatf("unknown run %s", test_name.substr(start, i - 1)));
        endcase
        start = i + 1;
      end
    drain("at the end of the run");
    check_credits("at the end of the run");
    credit_probe();
    check_relay_drops();
    check_status();
    check_kept();
    check_whole_packets();
    // The link is not up after a core reset, so a relay taken in the first cycle must be dropped.
    foreach (first_access_tag[i])
      if (first_access_tag[i] >= 0 && !(u_crossbar.verdict.exists(first_access_tag[i]) &&
                                        u_crossbar.verdict[first_access_tag[i]] == u_crossbar.RELAY_DROPPED))
        fail($sformatf("crossbar packet %0d taken in the first cycle after a core reset was not dropped",
                       first_access_tag[i]));
    board().final_check();
    finish_bench();
  end
