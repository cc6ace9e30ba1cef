// Port testbench link start runs

  // event kinds of the start watch
  localparam int RX_START = 0;
  localparam int RX_UPDATE = 1;
  localparam int RX_BAD = 2;
  localparam int TX_START = 3;
  localparam int TX_UPDATE = 4;
  localparam int LINK_RISE = 5;
  localparam int LINK_FALL = 6;

  // packet cut in link start
  localparam int SYNC_PACKET_FLITS = 32;

  // The first START of a restart may wait for a whole packet of padding and the transmit path.
  localparam int START_LIMIT_CYCLES = 62;

  // wait for the far node's restart to be taken
  task automatic far_restart();
    peer.restart_request = 1;
    while (peer.restart_request)
      cycles(1);
  endtask

  task automatic pulse_rx_reset(input int pcs_cycles);
    @(negedge pcs_rx_clk);
    pcs_rx_rst_n = 1'b0;
    repeat (pcs_cycles) @(negedge pcs_rx_clk);
    pcs_rx_rst_n = 1'b1;
  endtask

  // wait until the far node is inside a packet with a few words left
  task automatic wait_peer_inside_packet(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      @(negedge pcs_rx_clk);
      waited++;
      for (int c = 0; c < 2; c++)
        if (u_peer.sending[c] != null && u_peer.send_index[c] >= 3 &&
            u_peer.send_index[c] <= u_peer.sending[c].num_flits() - 4)
          return;
    end
    fail("the far node sent no long packet to cut");
  endtask

  // first START(ack=1) from the far node after an event, other than a given word
  function automatic int find_answer(input int from, input logic [127:0] other);
    for (int i = from; i < u_start_watch.events.size(); i++)
      if (u_start_watch.events[i].kind == RX_START && u_start_watch.events[i].ack &&
          u_start_watch.events[i].data != other)
        return i;
    return -1;
  endfunction

  function automatic realtime event_time(input int index);
    return index < 0 ? -1.0 : u_start_watch.events[index].time_ns;
  endfunction

  // stale START(ack=1) reaching the port in link start
  task automatic stale_start();
    logic [127:0] stale;
    int mark;
    int stale_index;
    int answer;
    int rise;
    note("link_start: far restart, its START(ack=1) kept for later");
    peer.hold_start = 1;
    open_window(CUT_PEER);
    far_restart();
    wait_link_up(4000, "after the far restart");
    if (!u_peer.held_start_valid) begin
      fail("the far node kept no START(ack=1) of its restart");
      return;
    end
    stale = u_peer.held_start;
    cycles(600);

    note("link_start: pcs_rx reset, then the kept START(ack=1) sent in link start");
    open_window(CUT_RX);
    mark = u_start_watch.events.size();
    pulse_rx_reset(8);
    repeat (4) @(negedge pcs_rx_clk);
    wait_peer_inside_packet(400);
    peer.send_held_start = 1;
    wait_link_up(4000, "after the stale START");

    // judge the order at the pins
    stale_index = u_start_watch.find_word(RX_START, stale, mark);
    answer = find_answer(stale_index + 1, stale);
    rise = u_start_watch.find(LINK_RISE, mark);
    note($sformatf("link_start: stale START at %0.1f ns, fresh answer at %0.1f ns, link up at %0.1f ns",
                   event_time(stale_index), event_time(answer), event_time(rise)));
    if (stale_index < 0)
      fail("the kept START(ack=1) never reached the port");
    else if (rise >= 0 && rise < stale_index)
      fail("the link was up again before the kept START(ack=1) arrived, so link start was not tested");
    else if (answer < 0 || rise < answer)
      fail("the port came up on a stale START(ack=1) instead of the fresh answer");
    cycles(800);
  endtask

  // START(ack=1) answer lost on the way to the port
  task automatic lost_answer();
    int mark;
    int lost;
    int update;
    int resend;
    int rise;
    note("link_start: far restart with the START(ack=1) answer corrupted");
    peer.drop_start = 1;
    open_window(CUT_PEER);
    mark = u_start_watch.events.size();
    far_restart();
    wait_link_up(4000, "after the lost START answer");

    // expect START(ack=0) after an UPDATE in link start
    lost = u_start_watch.find(RX_BAD, mark);
    update = lost < 0 ? -1 : u_start_watch.find(RX_UPDATE, lost);
    resend = -1;
    for (int i = update < 0 ? u_start_watch.events.size() : update; i < u_start_watch.events.size(); i++)
      if (u_start_watch.events[i].kind == TX_START && !u_start_watch.events[i].ack) begin
        resend = i;
        break;
      end
    rise = u_start_watch.find(LINK_RISE, mark);
    note($sformatf("link_start: answer lost at %0.1f ns, UPDATE at %0.1f ns, START(ack=0) again at %0.1f ns, up at %0.1f ns",
                   event_time(lost), event_time(update), event_time(resend), event_time(rise)));
    if (lost < 0)
      fail("the corrupted START(ack=1) never reached the port");
    else if (update < 0)
      fail("no UPDATE reached the port after the lost START answer");
    else if (resend < 0 || rise < resend)
      fail("the port came up without asking again with START(ack=0) after the lost answer");
    else if (event_time(resend) - event_time(update) > 100 * core_period_ns)
      fail($sformatf("the port took %0.1f ns to send START(ack=0) after the UPDATE",
                     event_time(resend) - event_time(update)));
    cycles(800);
  endtask

  // START(ack=1) with an old count reaching an UP port
  task automatic new_count();
    logic [127:0] old_start;
    logic [2:0] count_before;
    int padded_before;
    int mark;
    int arrival;
    int fall;
    int restart_start;
    int waited;
    note("link_start: two far restarts, the START(ack=1) of the first kept");
    peer.hold_start = 1;
    open_window(CUT_PEER);
    far_restart();
    wait_link_up(4000, "after the first far restart");
    if (!u_peer.held_start_valid) begin
      fail("the far node kept no START(ack=1) of its first restart");
      return;
    end
    old_start = u_peer.held_start;
    cycles(400);
    open_window(CUT_PEER);
    far_restart();
    wait_link_up(4000, "after the second far restart");
    cycles(400);

    note("link_start: the kept START(ack=1) sent inside a packet to the UP port");
    wait_peer_inside_packet(4000);
    mark = u_start_watch.events.size();
    count_before = u_start_watch.port_count;
    padded_before = u_transit.padded_packets;
    open_window(CUT_PEER);
    peer.send_held_start = 1;
    waited = 0;
    while (u_start_watch.find(LINK_FALL, mark) < 0 && waited < 600) begin
      cycles(1);
      waited++;
    end
    wait_link_up(4000, "after the START with an old count");
    cycles(300);

    // expect a restart of the port with its own START
    arrival = u_start_watch.find_word(RX_START, old_start, mark);
    fall = u_start_watch.find(LINK_FALL, mark);
    restart_start = -1;
    for (int i = arrival < 0 ? u_start_watch.events.size() : arrival; i < u_start_watch.events.size(); i++)
      if (u_start_watch.events[i].kind == TX_START && u_start_watch.events[i].count != count_before) begin
        restart_start = i;
        break;
      end
    note($sformatf("link_start: old START at %0.1f ns, link down at %0.1f ns, port START with a new count at %0.1f ns",
                   event_time(arrival), event_time(fall), event_time(restart_start)));
    if (arrival < 0)
      fail("the kept START(ack=1) never reached the port");
    else if (fall < 0 || fall < arrival)
      fail("the UP port took a START(ack=1) with an old count as a repeat and stayed up");
    else if (restart_start < 0)
      fail("the port sent no START of its own restart after the START with an old count");
    else if (event_time(restart_start) - event_time(fall) > START_LIMIT_CYCLES * core_period_ns)
      fail($sformatf("the port sent its first START %0.1f ns after its restart", event_time(restart_start) -
                     event_time(fall)));
    if (u_transit.padded_packets == padded_before)
      fail("the packet open when the START with an old count arrived was not padded on rxo");
    cycles(800);
  endtask

  // model tests of the link start under traffic
  task automatic run_link_start();
    peer.take_in_sync = 1;
    peer_traffic(1, 1, 30, 6, 8);
    host_feed = 1;
    relay_feed = 1;
    drops_exact = 0;
    cycles(1500);
    stale_start();
    lost_answer();
    new_count();
  endtask

  // frees while the START is unanswered
  task automatic run_sync_frees();
    afwd_packet packet;
    int waited;
    int mark;
    int frees_before;
    int starts;
    int rise;
    int update;
    peer_traffic(1, 1, 20, 2, 8);
    host_feed = 1;
    relay_feed = 1;
    drops_exact = 0;
    cycles(1500);

    note("sync_frees: far traffic stopped, waiting for the port to free everything");
    peer_feed = 0;
    waited = 0;
    while (!(peer.queued() == 0 && u_peer.sending[0] == null && u_peer.sending[1] == null &&
             u_transit.outstanding() == 0) || waited < 300) begin
      cycles(1);
      waited++;
      if (waited > 6000) begin
        fail($sformatf("the port still holds %0d flits of the far node", u_transit.outstanding()));
        return;
      end
    end

    // hold a long packet in the transit, cut by a pcs_rx reset
    u_transit.stall = 1;
    packet = peer.make_local(0, SYNC_PACKET_FLITS / 4);
    peer.push(packet);
    waited = 0;
    while (!(peer.pin_tag[0] == packet.tag && peer.pin_index[0] >= 10) && waited < 4000) begin
      @(negedge pcs_rx_clk);
      waited++;
    end
    note($sformatf("sync_frees: pcs_rx reset after %0d flits of packet %0d, the port's STARTs hidden",
                   peer.pin_index[0], packet.tag));
    mark = u_start_watch.events.size();
    open_window(CUT_RX);
    mute_control = 1;
    pulse_rx_reset(40);

    // free the padded packet in link start
    cycles(150);
    frees_before = u_transit.frees_sent[0];
    u_transit.stall = 0;
    cycles(350);
    note($sformatf("sync_frees: %0d class 0 flits freed in link start, link up %b", 4 * (u_transit.frees_sent[0] -
                   frees_before), sts_link_up));
    if (4 * (u_transit.frees_sent[0] - frees_before) < SYNC_PACKET_FLITS)
      fail("the padded packet was not freed while the link was starting");
    if (sts_link_up !== 1'b0)
      fail("the link came up while the far node saw none of the port's STARTs");
    mute_control = 0;
    wait_link_up(4000, "after the far node saw the START");
    cycles(400);

    // every START reports held plus freed flits
    rise = u_start_watch.find(LINK_RISE, mark);
    starts = 0;
    for (int i = mark; i < (rise < 0 ? u_start_watch.events.size() : rise); i++)
      if (u_start_watch.events[i].kind == TX_START) begin
        starts++;
        if (u_start_watch.events[i].field0 != 16'(SYNC_PACKET_FLITS) || u_start_watch.events[i].field1 != 16'd0)
          fail($sformatf("START %0d in link start carries %0d/%0d, expected %0d/0", starts,
                         u_start_watch.events[i].field0, u_start_watch.events[i].field1, SYNC_PACKET_FLITS));
      end
    update = rise < 0 ? -1 : u_start_watch.find(TX_UPDATE, rise);
    note($sformatf("sync_frees: %0d STARTs in link start, first UPDATE after UP totals %0d/%0d", starts,
                   update < 0 ? 0 : u_start_watch.events[update].field0,
                   update < 0 ? 0 : u_start_watch.events[update].field1));
    if (starts < 5)
      fail($sformatf("only %0d STARTs were sent in link start", starts));
    if (update < 0)
      fail("no UPDATE after the link came up");
    else if (u_start_watch.events[update].field0 < 16'(SYNC_PACKET_FLITS))
      fail($sformatf("the first UPDATE after UP totals %0d class 0 flits, without the %0d freed in link start",
                     u_start_watch.events[update].field0, SYNC_PACKET_FLITS));
    peer_traffic(1, 1, 20, 2, 8);
    cycles(1500);
  endtask


  // Packets that arrive while a cut packet is padded. The cable is shortened to no delay, so the far node is UP
  // again while the port still writes the padding words of the packet that the far restart cut.
  localparam int PAD_CUT_BEATS = 8;
  localparam int PAD_NEXT_BEATS = 2;
  localparam int PAD_NEXT_PACKETS = 3;
  localparam int PAD_LAST_OFFSET = 8;
  localparam int PAD_CASE_CYCLES = 600;
  int pad_cuts[$] = '{1, 4, 8, 16, 24, 30};
  realtime last_pad_ns = 0.0;

  // time the last padding word on rxo
  always @(posedge core_clk_aon)
    if (transit_running && rxo_valid === 1'b1 && rxo_abort === 1'b1)
      last_pad_ns = $realtime;

  // change the cable delay of both directions
  task automatic set_cable(input int pcs_cycles);
    int waited;
    peer.delay = pcs_cycles;
    waited = 0;
    while ((u_peer.tx_line.size() > pcs_cycles || u_peer.rx_line.size() > pcs_cycles) && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (u_peer.tx_line.size() > pcs_cycles || u_peer.rx_line.size() > pcs_cycles)
      fail($sformatf("the cable still holds %0d and %0d words after %0d cycles", u_peer.tx_line.size(),
                     u_peer.rx_line.size(), waited));
  endtask

  function automatic bit pad_case_pending(input afwd_packet cut_packet, input afwd_packet next[PAD_NEXT_PACKETS]);
    if (board().is_pending(cut_packet.tag) || u_transit.outstanding() > 0 || !peer.credits_home() ||
        sts_link_up !== 1'b1)
      return 1;
    foreach (next[i])
      if (board().is_pending(next[i].tag))
        return 1;
    return 0;
  endfunction

  // cut one packet and send the next ones behind it
  task automatic pad_case(input int cut, input int offset, output bit passed, output bit overlap);
    afwd_packet cut_packet;
    afwd_packet next[PAD_NEXT_PACKETS];
    afwd_scoreboard view;
    string label;
    string verdict;
    int errors_before;
    int restarts_before;
    int waited;
    label = $sformatf("cut after %0d words, next packets %0d cycles after UP", cut, offset);
    errors_before = error_count;
    overlap = 0;
    u_control_watch.enabled = 0;

    // cut a 32-flit packet by a far restart
    cut_packet = peer.make_local(0, PAD_CUT_BEATS);
    restarts_before = peer.restarts;
    peer.cut_after = cut;
    peer.push(cut_packet);
    waited = 0;
    while (peer.restarts == restarts_before && waited < PAD_CASE_CYCLES) begin
      cycles(1);
      waited++;
    end
    if (peer.restarts == restarts_before) begin
      fail($sformatf("pad_overrun, %s: the far node never restarted", label));
      passed = 0;
      return;
    end
    board().require_padded(cut_packet.tag);

    // send three packets once the far node is UP
    while (peer.state != LINK_UP && waited < PAD_CASE_CYCLES) begin
      cycles(1);
      waited++;
    end
    cycles(offset);
    for (int i = 0; i < PAD_NEXT_PACKETS; i++) begin
      next[i] = peer.make_local(0, PAD_NEXT_BEATS);
      peer.push(next[i]);
    end

    // wait for every packet and the credits
    while (pad_case_pending(cut_packet, next) && waited < PAD_CASE_CYCLES) begin
      cycles(1);
      waited++;
    end
    if (board().is_pending(cut_packet.tag))
      fail($sformatf("pad_overrun, %s: the cut packet %0d never left rxo", label, cut_packet.tag));
    foreach (next[i])
      if (board().is_pending(next[i].tag))
        fail($sformatf("pad_overrun, %s: packet %0d never left rxo", label, next[i].tag));
    if (!peer.credits_home())
      fail($sformatf("pad_overrun, %s: credits not back, %s", label, peer.credit_report()));

    // A missing packet is counted once here, so the end of the run does not wait for it.
    view = board();
    if (view.pending.exists(cut_packet.tag))
      view.pending[cut_packet.tag].mode = EXPECT_LOSSY;
    foreach (next[i])
      if (view.pending.exists(next[i].tag))
        view.pending[next[i].tag].mode = EXPECT_LOSSY;

    overlap = next[0].sent_time > 0.0 && last_pad_ns > next[0].sent_time;
    cycles(50);
    u_control_watch.start();
    passed = error_count == errors_before;
    verdict = $sformatf("%s after %0d cycles", passed ? "passed" : "FAILED", waited);
    if (overlap)
      verdict = {verdict, ", the next head came in while padding words still left"};
    note($sformatf("pad_overrun: %s: %s", label, verdict));
  endtask

  // sweep the cut and the start of the next packets
  task automatic run_pad_overrun();
    int cable;
    int cut_only;
    int offset_only;
    int cases;
    int overlaps;
    bit passed;
    bit overlap;
    drain("before the padding cuts");
    cable = peer.delay;
    set_cable(0);
    note("pad_overrun: cable shortened to no delay");
    cut_only = -1;
    offset_only = -1;
    void'($value$plusargs("pad_cut=%d", cut_only));
    void'($value$plusargs("pad_offset=%d", offset_only));
    cases = 0;
    overlaps = 0;
    passed = 1;
    foreach (pad_cuts[i])
      for (int offset = 0; offset <= PAD_LAST_OFFSET && passed; offset++) begin
        if ((cut_only >= 0 && pad_cuts[i] != cut_only) || (offset_only >= 0 && offset != offset_only))
          continue;
        pad_case(pad_cuts[i], offset, passed, overlap);
        cases++;
        overlaps += overlap;
      end

    // A failed case leaves the port's held counts wrong, so later cases would fail for that alone.
    if (!passed)
      note("pad_overrun: sweep stopped at the first failed case, +pad_cut and +pad_offset run one case alone");
    if (cases == 0)
      fail("pad_overrun: no case selected");
    note($sformatf("pad_overrun: %0d cases run, in %0d the next head reached pcs_rx before the last padding word left",
                   cases, overlaps));
    set_cable(cable);
  endtask
