// Register image of the node under test

class afwd_config;
  int node_id = 0;
  int peer_id[PORTS] = '{default: 0};
  logic [3:0] direct[NODES] = '{default: 0};
  logic [7:0] active[NODES][PORTS];
  logic [7:0] shadow[NODES][PORTS];
  bit swap_open = 0;
  logic [7:0] previous[NODES][PORTS];

  // Links that a bench holds out of UP, where every relay for them is dropped
  bit link_held_down[PORTS] = '{default: 0};

  function new();
    node_id = 0;
    for (int p = 0; p < PORTS; p++) begin
      peer_id[p] = 0;
      link_held_down[p] = 0;
    end
    for (int d = 0; d < NODES; d++) begin
      direct[d] = 4'h0;
      for (int p = 0; p < PORTS; p++) begin
        active[d][p] = 8'h00;
        shadow[d][p] = 8'h00;
        previous[d][p] = 8'h00;
      end
    end
  endfunction

  // Route of a packet arriving on a port (the specification's rules for the receive check). A drop is counted at
  // target when target is set, else at the arrival port.
  function int rx_route(input logic [127:0] header, input int arrival_class, input int port, output int target);
    int dest;
    target = -1;
    if (!header_ok(header))
      return ROUTE_DROP;
    dest = int'(header[7:0]);
    if (dest == node_id)
      return ROUTE_LOCAL;
    if (arrival_class == 1)
      return ROUTE_DROP;
    if (!direct[dest % NODES][3])
      return ROUTE_DROP;
    target = int'(direct[dest % NODES][2:0]);
    if (target == port)
      return ROUTE_DROP;
    if (link_held_down[target])
      return ROUTE_DROP;
    return ROUTE_RELAY;
  endfunction

  // Ports a host packet may take, by the active bank (both banks while a swap is open)
  function int spray_ports(input logic [127:0] header);
    int dest;
    int mask;
    dest = int'(header[5:0]);
    mask = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (active[dest][p] != 0)
        mask |= 1 << p;
      if (swap_open && previous[dest][p] != 0)
        mask |= 1 << p;
    end
    return mask;
  endfunction

  function bit spray_drop(input logic [127:0] header);
    return header[26:24] == 3'd0 || int'(header[5:0]) == node_id || spray_ports(header) == 0;
  endfunction

  // Bank swap as the register file does it
  function void swap_banks();
    logic [7:0] entry;
    for (int d = 0; d < NODES; d++)
      for (int p = 0; p < PORTS; p++) begin
        previous[d][p] = active[d][p];
        entry = active[d][p];
        active[d][p] = shadow[d][p];
        shadow[d][p] = entry;
      end
  endfunction
endclass
