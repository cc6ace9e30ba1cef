// Port testbench flit rate run

  // The receive clock runs at exactly the core period. A faster one would overrun the 8-word receive FIFO from a
  // far node that never runs short of credits, whatever the port does. The transmit clock runs a little faster, so
  // its phase against the core clock drifts through every value in the window.
  localparam real RATE_TX_SHORTER_NS = 0.003;
  localparam int RATE_SETTLE_CYCLES = 600;
  localparam int RATE_WINDOW_CYCLES = 2000;

  // The counts at the pins can miss up to 10 flits that sit in the transmit FIFO or the receive pipeline at the
  // window's ends, 5 per mille of the window.
  localparam int RATE_BAR_PERMILLE = 995;

  bit rate_measure = 1'b0;
  longint rate_rx_words[8] = '{default: 0};

  // count words at the pcs_rx pins
  always @(posedge pcs_rx_clk)
    if (rate_measure && !$isunknown(pcs_rx_kind))
      rate_rx_words[pcs_rx_kind]++;

  function automatic int per_mille(input longint flits, input int cycles_counted);
    return int'(flits * 1000 / cycles_counted);
  endfunction

  // run both ways at one flit per core cycle
  task automatic run_full_rate();
    longint tx_before[8];
    longint rx_data;
    longint rx_control;
    longint tx_data;
    longint tx_control;
    longint tx_class[2];
    int taken_before;
    int running_cycles;
    int rx_permille;
    int tx_permille;

    // offer more than the port can move
    peer_traffic(1, 1, 200, 2, 8);
    peer.gap_permille = 0;
    peer.eject_permille = 1000;
    peer.eject_stall = 0;
    host_feed = 1;
    host_min_beats = 2;
    host_max_beats = 8;
    relay_feed = 1;
    relay_min_beats = 2;
    relay_max_beats = 8;
    u_crossbar.gap_permille = 0;
    u_transit.stall = 0;
    u_transit.leave_delay = 4;

    // speed up the PCS clocks
    @(posedge core_clk_aon);
    pcs_rx_period_ns = core_period_ns;
    pcs_tx_period_ns = core_period_ns - RATE_TX_SHORTER_NS;
    note($sformatf("full_rate: PCS clocks now rx %0.3f ns and tx %0.3f ns, core clock %0.3f ns", pcs_rx_period_ns,
                   pcs_tx_period_ns, core_period_ns));
    cycles(RATE_SETTLE_CYCLES);

    // count over the window
    tx_before = u_tx_watch.words;
    taken_before = u_transit.flits_taken[0] + u_transit.flits_taken[1];
    rate_rx_words = '{default: 0};
    running_cycles = 0;
    rate_measure = 1;
    repeat (RATE_WINDOW_CYCLES) begin
      cycles(1);
      if (port_running)
        running_cycles++;
    end
    rate_measure = 0;

    rx_data = longint'(u_transit.flits_taken[0] + u_transit.flits_taken[1] - taken_before);
    rx_control = rate_rx_words[KIND_CTRL];
    tx_control = u_tx_watch.words[KIND_CTRL] - tx_before[KIND_CTRL];
    tx_class = '{default: 0};
    for (int kind = KIND_H0; kind <= KIND_A1; kind++)
      tx_class[kind_class(3'(kind))] += u_tx_watch.words[kind] - tx_before[kind];
    tx_data = tx_class[0] + tx_class[1];
    rx_permille = per_mille(rx_data + rx_control, RATE_WINDOW_CYCLES);
    tx_permille = per_mille(tx_data + tx_control, RATE_WINDOW_CYCLES);

    // report both directions
    note($sformatf("full_rate: %0d core cycles, port clock running in %0d", RATE_WINDOW_CYCLES, running_cycles));
    note($sformatf("full_rate: rx %0d flits per 1000 core cycles, %0d data flits on rxo and %0d control flits read",
                   rx_permille, rx_data, rx_control));
    note($sformatf("full_rate: tx %0d flits per 1000 core cycles, %0d class 0, %0d class 1 and %0d control flits",
                   tx_permille, tx_class[0], tx_class[1], tx_control));
    note($sformatf("full_rate: data flits alone rx %0d and tx %0d per 1000 core cycles", per_mille(rx_data,
                   RATE_WINDOW_CYCLES), per_mille(tx_data, RATE_WINDOW_CYCLES)));
    note($sformatf("full_rate: IDLE words in the window rx %0d, tx %0d", rate_rx_words[KIND_IDLE],
                   u_tx_watch.words[KIND_IDLE] - tx_before[KIND_IDLE]));
    $display("FIGURE flit_rate_permille %0d", rx_permille < tx_permille ? rx_permille : tx_permille);

    // hold both ways to one flit per core cycle
    if (rx_permille < RATE_BAR_PERMILLE)
      fail($sformatf("full_rate: the port read %0d flits per 1000 core cycles, below %0d", rx_permille,
                     RATE_BAR_PERMILLE));
    if (tx_permille < RATE_BAR_PERMILLE)
      fail($sformatf("full_rate: the port wrote %0d flits per 1000 core cycles, below %0d", tx_permille,
                     RATE_BAR_PERMILLE));

    // restore the PCS clocks
    @(posedge core_clk_aon);
    pcs_rx_period_ns = PCS_PERIOD_NS;
    pcs_tx_period_ns = PCS_PERIOD_NS;
    note("full_rate: PCS clocks back at their own period");
  endtask
