// Packet scoreboard

class afwd_expect;
  afwd_packet packet;
  int mode = 0;
  int sinks = 0;
  int tid = 0;
  int stream = 0;
  int drop_port = 0;
  logic [127:0] headers[PORTS + 1] = '{default: 0};
endclass

class afwd_scoreboard;
  afwd_expect pending[int];
  int last_tag[int];
  int expected_drops[PORTS + 1] = '{default: 0};
  int delivered = 0;
  int padded = 0;
  int lost = 0;
  int dropped = 0;

  // Source link of each packet seen at one sink, in order
  int record_sink = -1;
  int arrivals[$];

  // Head-to-head latency of link packets over a window, local (0) and relayed (1)
  bit measure = 0;
  realtime latency_sum[2] = '{default: 0};
  realtime latency_max[2] = '{default: 0};
  int latency_count[2] = '{default: 0};

  function void start_window();
    for (int route = 0; route < 2; route++) begin
      latency_sum[route] = 0;
      latency_max[route] = 0;
      latency_count[route] = 0;
    end
    measure = 1;
  endfunction

  function realtime latency_mean(input int route);
    return latency_count[route] == 0 ? 0 : latency_sum[route] / latency_count[route];
  endfunction

  // Register an expectation once, when the head goes out
  function void add(input afwd_expect entry);
    if (pending.exists(entry.packet.tag)) begin
      fail($sformatf("%s registered twice", entry.packet.describe()));
      return;
    end
    pending[entry.packet.tag] = entry;
  endfunction

  function afwd_expect make(input afwd_packet packet, input int mode);
    afwd_expect entry;
    entry = new();
    entry.packet = packet;
    entry.mode = mode;
    entry.sinks = 0;
    entry.tid = -1;
    entry.stream = packet.source * 2 + packet.class_bit;
    entry.drop_port = -1;
    return entry;
  endfunction

  function void expect_local(input afwd_packet packet, input int port);
    afwd_expect entry;
    entry = make(packet, EXPECT_EXACT);
    entry.sinks = 1 << HOST;
    entry.tid = port;
    entry.headers[HOST] = packet.flits[0];
    add(entry);
  endfunction

  function void expect_relay(input afwd_packet packet, input int port, input int target);
    afwd_expect entry;
    entry = make(packet, EXPECT_EXACT);
    entry.sinks = 1 << target;
    entry.headers[target] = relay_header(packet.flits[0]);
    add(entry);
  endfunction

  function void expect_drop(input afwd_packet packet, input int port);
    afwd_expect entry;
    entry = make(packet, EXPECT_DROP);
    entry.drop_port = port;
    expected_drops[port]++;
    add(entry);
  endfunction

  // Host packet: any port with a non-zero weight, rewritten for that port
  function void expect_spray(input afwd_packet packet, input afwd_config node_config);
    afwd_expect entry;
    if (node_config.spray_drop(packet.flits[0])) begin
      entry = make(packet, EXPECT_DROP);
      entry.drop_port = HOST;
      expected_drops[HOST]++;
      add(entry);
      return;
    end
    entry = make(packet, EXPECT_EXACT);
    entry.sinks = node_config.spray_ports(packet.flits[0]);
    for (int p = 0; p < PORTS; p++)
      entry.headers[p] = spray_header(packet.flits[0], node_config.node_id, node_config.peer_id[p]);
    add(entry);
  endfunction

  // Check a packet seen at a sink (a link's far end, or HOST for m_axis)
  function void observe(input int sink, input int tid, input logic [127:0] flits[$], input bit pad[$],
                        input realtime first_time);
    afwd_expect entry;
    int tag;
    int key;
    bit padding;
    string where;
    where = sink == HOST ? $sformatf("m_axis tid %0d", tid) : $sformatf("port %0d tx", sink);
    tag = header_tag(flits[0]);
    if (!pending.exists(tag)) begin
      fail($sformatf("%s: unexpected or repeated packet, header %h", where, flits[0]));
      return;
    end
    entry = pending[tag];
    entry.packet.delivered_time = first_time;
    if (entry.mode == EXPECT_DROP) begin
      fail($sformatf("%s: %s should have been dropped", where, entry.packet.describe()));
      pending.delete(tag);
      return;
    end
    if (!entry.sinks[sink]) begin
      fail($sformatf("%s: %s went to the wrong place (allowed mask %b)", where, entry.packet.describe(),
                     entry.sinks));
      pending.delete(tag);
      return;
    end
    if (sink == HOST && tid != entry.tid)
      fail($sformatf("%s: %s has tid %0d, expected %0d", where, entry.packet.describe(), tid, entry.tid));
    if (flits[0] !== entry.headers[sink])
      fail($sformatf("%s: %s header %h, expected %h", where, entry.packet.describe(), flits[0],
                     entry.headers[sink]));
    if (flits.size() != entry.packet.num_flits())
      fail($sformatf("%s: %s has %0d flits, expected %0d", where, entry.packet.describe(), flits.size(),
                     entry.packet.num_flits()));

    // Compare the body, allowing a zero tail after a restart
    padding = 0;
    for (int i = 1; i < flits.size() && i < entry.packet.num_flits(); i++) begin
      if (pad[i])
        padding = 1;
      if (padding && !pad[i])
        fail($sformatf("%s: %s flit %0d is data after padding", where, entry.packet.describe(), i));
      if (pad[i] && flits[i] !== '0)
        fail($sformatf("%s: %s padded flit %0d is not zero", where, entry.packet.describe(), i));
      if (!pad[i] && flits[i] !== entry.packet.flits[i]) begin
        fail($sformatf("%s: %s flit %0d is %h, expected %h", where, entry.packet.describe(), i, flits[i],
                       entry.packet.flits[i]));
        break;
      end
    end
    if (padding && entry.mode == EXPECT_EXACT)
      fail($sformatf("%s: %s padded with no restart on its path", where, entry.packet.describe()));
    if (!padding && entry.mode == EXPECT_PADDED)
      fail($sformatf("%s: %s was cut by a restart but arrived without padding", where, entry.packet.describe()));
    if (measure && entry.packet.source != HOST && entry.packet.sent_time > 0) begin
      int route;
      realtime latency;
      route = sink == HOST ? 0 : 1;
      latency = first_time - entry.packet.sent_time;
      latency_sum[route] += latency;
      latency_count[route]++;
      if (latency > latency_max[route])
        latency_max[route] = latency;
    end
    if (padding)
      padded++;

    if (sink == record_sink)
      arrivals.push_back(entry.packet.source);

    // Keep order within a source link and class
    key = entry.stream * 16 + sink;
    if (last_tag.exists(key) && last_tag[key] > tag)
      fail($sformatf("%s: %s overtook packet %0d of its stream", where, entry.packet.describe(), last_tag[key]));
    last_tag[key] = tag;
    pending.delete(tag);
    delivered++;
  endfunction

  // Record when a head reached the pins of the node under test
  function void note_sent(input int tag, input realtime now);
    if (pending.exists(tag))
      pending[tag].packet.sent_time = now;
  endfunction

  // Restarts may cut or lose what is in flight on a port's path
  function void allow_loss(input int port);
    foreach (pending[tag]) begin
      if (pending[tag].mode == EXPECT_EXACT || pending[tag].mode == EXPECT_PADDED)
        if (pending[tag].packet.source == port || pending[tag].sinks[port])
          pending[tag].mode = EXPECT_LOSSY;
    end
  endfunction

  function void allow_loss_all();
    foreach (pending[tag])
      if (pending[tag].mode == EXPECT_EXACT || pending[tag].mode == EXPECT_PADDED)
        pending[tag].mode = EXPECT_LOSSY;
  endfunction

  function void allow_loss_tag(input int tag);
    if (pending.exists(tag) && pending[tag].mode == EXPECT_EXACT)
      pending[tag].mode = EXPECT_LOSSY;
  endfunction

  // A packet cut by a restart must still arrive, padded
  function void require_padded(input int tag);
    if (pending.exists(tag))
      pending[tag].mode = EXPECT_PADDED;
  endfunction

  function bit is_pending(input int tag);
    return pending.exists(tag);
  endfunction

  function int outstanding();
    int count;
    count = 0;
    foreach (pending[tag])
      if (pending[tag].mode == EXPECT_EXACT || pending[tag].mode == EXPECT_PADDED)
        count++;
    return count;
  endfunction

  function void start_record(input int sink);
    arrivals.delete();
    record_sink = sink;
  endfunction

  function void clear_drop_counts();
    foreach (expected_drops[i])
      expected_drops[i] = 0;
  endfunction

  // Close the books at the end of a run
  function void final_check();
    int reported;
    reported = 0;
    foreach (pending[tag]) begin
      if (pending[tag].mode == EXPECT_EXACT || pending[tag].mode == EXPECT_PADDED) begin
        if (reported < 10)
          fail($sformatf("%s never delivered", pending[tag].packet.describe()));
        reported++;
      end else if (pending[tag].mode == EXPECT_LOSSY) begin
        lost++;
      end else begin
        dropped++;
      end
    end
    if (reported > 10)
      fail($sformatf("%0d packets never delivered in all", reported));
    pending.delete();
    note($sformatf("scoreboard: %0d delivered (%0d padded), %0d dropped as expected, %0d lost in restarts",
                   delivered, padded, dropped, lost));
  endfunction
endclass

// Times of a port's internal events, filled by the port probe of tb/top/afwd_top_probe.sv where a build binds
// it; a build without the probe leaves every list empty and probed at 0
class afwd_timing;
  static bit probed[PORTS] = '{default: 0};

  // receive FIFO reads of class 0 heads, transmit FIFO writes of class 1 heads
  static realtime head_reads[PORTS][$];
  static realtime relay_writes[PORTS][$];

  // gated clock of each port: the times at which it resumed after a stop and stopped
  static realtime resumed[PORTS][$];
  static realtime stopped[PORTS][$];

  // wake events: core cycles from the write pointer moving to the first gated edge, which reads the FIFO
  static int wake_worst = -1;
  static int wake_events = 0;
  static int wake_other = 0;

  static function bit present();
    foreach (probed[p])
      if (!probed[p])
        return 0;
    return 1;
  endfunction

  static function void clear();
    foreach (probed[p]) begin
      head_reads[p].delete();
      relay_writes[p].delete();
    end
  endfunction

  // Was the port's gated clock stopped at a time
  static function bit stopped_at(input int port, input realtime at);
    realtime last_stop;
    realtime last_resume;
    last_stop = -1.0;
    last_resume = -1.0;
    foreach (stopped[port][i])
      if (stopped[port][i] <= at)
        last_stop = stopped[port][i];
    foreach (resumed[port][i])
      if (resumed[port][i] <= at)
        last_resume = resumed[port][i];
    return last_stop > last_resume;
  endfunction

  // First event of a list after a time, or -1
  static function realtime first_after(input realtime events[$], input realtime after);
    foreach (events[i])
      if (events[i] > after)
        return events[i];
    return -1.0;
  endfunction
endclass
