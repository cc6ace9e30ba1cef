// APB registers, core side

module afwd_apb_registers (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bridge_ready,
  input  logic             request_toggle,
  input  logic [11:0]      command_addr,
  input  logic             command_write,
  input  logic [31:0]      command_wdata,
  output logic             acknowledge_toggle,
  output logic             core_ready,
  output logic [31:0]      core_rdata,
  output logic             core_error,

  output logic [5:0]       node_id,
  output logic [7:0][5:0]  peer_id,
  output logic             gate_enable,

  output logic             cfg_valid,
  output logic [6:0]       cfg_addr,
  output logic [7:0]       cfg_wdata,

  input  logic [7:0]       link_up,
  input  logic [17:0]      clock_on,
  input  logic [15:0]      spray_drops,
  input  logic [7:0][15:0] port_drops,

  input  logic             swap_pending,
  input  logic             active_bank,
  output logic             swap_request,
  input  logic             sprayer_on,
  output logic             sprayer_wake,

  output logic             weight_req,
  output logic             weight_write,
  output logic [5:0]       weight_index,
  output logic [63:0]      weight_wdata,
  input  logic             weight_ack,
  input  logic [63:0]      weight_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4146_5701;
  localparam logic [6:0] CFG_NODE_ID = 7'h40;
  localparam logic [6:0] SETTLE_CYCLES = 7'd127;
  localparam logic [6:0] SETTLE_CLEAR = 7'd64;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WEIGHT,
    STATE_SWAP
  } state_t;

  logic             request_sync;
  logic             bridge_ready_sync;
  logic [6:0]       settle;
  logic             ready;
  state_t           state;
  logic             start;
  logic             weight_access;
  logic             swap_access;
  logic             complete;
  logic             read_high;
  logic [31:0]      weight_low;
  logic [63:0][3:0] direct;

  logic             aligned;
  logic             select_low;
  logic             select_id;
  logic             select_node;
  logic             select_control;
  logic             select_swap;
  logic             select_status;
  logic             select_spray_drops;
  logic             select_peer;
  logic             select_drops;
  logic             select_direct;
  logic             select_weight;
  logic             defined;
  logic [31:0]      read_value;
  logic [2:0]       port_index;
  logic [5:0]       node_index;

  // bring the pclk side's handshake over
  afwd_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_bridge_sync (
    .clk (clk),
    .d   ({request_toggle, bridge_ready}),
    .q   ({request_sync, bridge_ready_sync})
  );

  // Hold off transfers for 127 cycles after either side's reset. The pclk side sees core_ready fall
  // within three pclk cycles and withdraws its request; only then, at cycle 64, is the acknowledge
  // cleared, so a waiting transfer never takes a reset for its acknowledge. For the same reason the
  // acknowledge has no reset of its own.
  always_ff @(posedge clk) begin
    if (!rst_n || !bridge_ready_sync) begin
      settle <= 7'd0;
      core_ready <= 1'b0;
    end else begin
      if (settle != SETTLE_CYCLES) begin
        settle <= settle + 7'd1;
      end
      core_ready <= (settle == SETTLE_CYCLES);
    end
  end

  // core_ready falls a cycle after the reset, so take no request in the reset's first cycle either
  assign ready = core_ready & rst_n;

  // decode the held address
  assign aligned = (command_addr[1:0] == 2'd0);
  assign select_low = aligned & (command_addr[11:5] == 7'h00);
  assign select_id = select_low & (command_addr[4:2] == 3'd0);
  assign select_node = select_low & (command_addr[4:2] == 3'd1);
  assign select_control = select_low & (command_addr[4:2] == 3'd2);
  assign select_swap = select_low & (command_addr[4:2] == 3'd3);
  assign select_status = select_low & (command_addr[4:2] == 3'd4);
  assign select_spray_drops = select_low & (command_addr[4:2] == 3'd5);
  assign select_peer = aligned & (command_addr[11:5] == 7'h01);
  assign select_drops = aligned & (command_addr[11:5] == 7'h02);
  assign select_direct = aligned & (command_addr[11:8] == 4'h1);
  assign select_weight = aligned & (command_addr[11:9] == 3'b010);
  assign defined = select_id | select_node | select_control | select_swap | select_status | select_spray_drops
                 | select_peer | select_drops | select_direct | select_weight;
  assign port_index = command_addr[4:2];
  assign node_index = command_addr[7:2];

  // read data of the plain registers
  always_comb begin
    read_value = 32'd0;
    if (!command_write) begin
      if (select_id) begin
        read_value = ID_VALUE;
      end
      if (select_node) begin
        read_value = {26'd0, node_id};
      end
      if (select_control) begin
        read_value = {31'd0, gate_enable};
      end
      if (select_swap) begin
        read_value = {30'd0, active_bank, swap_pending};
      end
      if (select_status) begin
        read_value = {6'd0, clock_on, link_up};
      end
      if (select_spray_drops) begin
        read_value = {16'd0, spray_drops};
      end
      if (select_peer) begin
        read_value = {26'd0, peer_id[port_index]};
      end
      if (select_drops) begin
        read_value = {16'd0, port_drops[port_index]};
      end
      if (select_direct) begin
        read_value = {28'd0, direct[node_index]};
      end
    end
  end

  // A write of WEIGHT_LO stays here; other weight accesses and a swap wait for the sprayer.
  assign start = ready & (state == STATE_IDLE) & (request_sync != acknowledge_toggle);
  assign weight_access = select_weight & ~(command_write & ~command_addr[2]);
  assign swap_access = select_swap & command_write & command_wdata[0];
  assign complete = (start & ~weight_access & ~swap_access)
                  | ((state == STATE_WEIGHT) & weight_ack)
                  | ((state == STATE_SWAP) & sprayer_on);
  assign sprayer_wake = (state != STATE_IDLE);

  // transfer sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      weight_req <= 1'b0;
      swap_request <= 1'b0;
    end else begin
      swap_request <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start && weight_access) begin
            state <= STATE_WEIGHT;
            weight_req <= 1'b1;
          end else if (start && swap_access) begin
            state <= STATE_SWAP;
          end
        end
        STATE_WEIGHT: begin
          if (weight_ack) begin
            state <= STATE_IDLE;
            weight_req <= 1'b0;
          end
        end
        STATE_SWAP: begin
          if (sprayer_on) begin
            state <= STATE_IDLE;
            swap_request <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // A transfer caught by a reset of either side is not acknowledged; the settle point clears it.
  always_ff @(posedge clk) begin
    if (settle == SETTLE_CLEAR) begin
      acknowledge_toggle <= 1'b0;
    end else if (ready && complete) begin
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  // result for the pclk side
  always_ff @(posedge clk) begin
    if (start) begin
      core_rdata <= read_value;
      core_error <= ~defined;
    end else if (state == STATE_WEIGHT && weight_ack && !weight_write) begin
      core_rdata <= read_high ? weight_rdata[63:32] : weight_rdata[31:0];
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_id <= 6'd0;
      peer_id <= '0;
      gate_enable <= 1'b0;
      direct <= '0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= start & command_write & (select_node | select_direct);
      if (start && command_write && select_node) begin
        node_id <= command_wdata[5:0];
      end
      if (start && command_write && select_control) begin
        gate_enable <= command_wdata[0];
      end
      if (start && command_write && select_peer) begin
        peer_id[port_index] <= command_wdata[5:0];
      end
      if (start && command_write && select_direct) begin
        direct[node_index] <= command_wdata[3:0];
      end
    end
  end

  // copy DIRECT and NODE_ID writes to every port
  always_ff @(posedge clk) begin
    if (start && command_write && select_node) begin
      cfg_addr <= CFG_NODE_ID;
      cfg_wdata <= {2'd0, command_wdata[5:0]};
    end else if (start && command_write && select_direct) begin
      cfg_addr <= {1'b0, node_index};
      cfg_wdata <= {4'd0, command_wdata[3:0]};
    end
  end

  // weight table access
  always_ff @(posedge clk) begin
    if (start && select_weight) begin
      if (command_write && !command_addr[2]) begin
        weight_low <= command_wdata;
      end
      weight_write <= command_write;
      weight_index <= command_addr[8:3];
      weight_wdata <= {command_wdata, weight_low};
      read_high <= command_addr[2];
    end
  end

  // no transfer starts once the pclk side's reset has arrived
`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(start && !bridge_ready_sync));
    end
  end
`endif

endmodule
