// Control flit watch
`timescale 1ns/1ps

module port_control_watch
  import afwd_ref_pkg::*;
#(
  parameter int PORT = 2
) (
  input  logic         clock,
  input  logic         port_running,
  input  logic         link_up,
  input  logic [1:0]   crd_free,
  input  logic         pcs_rx_clk,
  input  logic [127:0] pcs_rx_data,
  input  logic [2:0]   pcs_rx_kind,
  input  logic         pcs_tx_clk,
  input  logic         pcs_tx_rst_n,
  input  logic [127:0] pcs_tx_data,
  input  logic [2:0]   pcs_tx_kind
);

  localparam int BATCH = 32;
  localparam int AGE_CYCLES = 128;
  localparam int REFRESH_CYCLES = 256;
  localparam int START_CYCLES = 32;

  // An update can wait behind a full tx FIFO and the crossing.
  localparam int SLACK_CYCLES = 30;

  bit enabled = 1'b0;
  int freed[2] = '{default: 0};
  int reported[2] = '{default: 0};
  logic [15:0] last_total[2] = '{default: 16'h0000};
  int owed_total[$];
  longint owed_cycle[$];
  int owed_class[$];
  longint cycle = 0;
  int updates = 0;
  int batch_age = 0;
  int quiet_running = 0;
  int worst_quiet = 0;
  int worst_age = 0;
  bit starting = 1'b0;
  int start_gap = 0;
  int worst_start_gap = 0;
  bit answer_due = 1'b0;
  logic [2:0] peer_count = '0;
  int answer_wait = 0;
  int answers = 0;

  // An answer crosses the rx FIFO, the check stages and the tx FIFO.
  localparam int ANSWER_CYCLES = 50;

  // start at a link start
  function automatic void start();
    freed = '{default: 0};
    reported = '{default: 0};
    last_total = '{default: 16'h0000};
    owed_total.delete();
    owed_cycle.delete();
    owed_class.delete();
    batch_age = 0;
    quiet_running = 0;
    enabled = 1;
  endfunction

  // count unreported flits
  function automatic int owed();
    int total;
    total = 0;
    for (int c = 0; c < 2; c++)
      if (freed[c] > reported[c])
        total += freed[c] - reported[c];
    return total;
  endfunction

  // retire reported frees
  function automatic void take_total(input int c, input logic [15:0] total);
    reported[c] += int'(total - last_total[c]);
    last_total[c] = total;
    for (int i = owed_total.size() - 1; i >= 0; i--)
      if (owed_class[i] == c && owed_total[i] <= reported[c]) begin
        owed_total.delete(i);
        owed_cycle.delete(i);
        owed_class.delete(i);
      end
  endfunction

  // read update totals and starts
  always @(posedge pcs_tx_clk) begin
    if (pcs_tx_kind == KIND_CTRL && control_ok(pcs_tx_data) && pcs_tx_data[3:0] == CTRL_UPDATE) begin
      if (enabled) begin
        take_total(0, pcs_tx_data[23:8]);
        take_total(1, pcs_tx_data[39:24]);
        updates++;
        quiet_running = 0;
      end
      answer_due = 0;
    end
    if (pcs_tx_kind == KIND_CTRL && control_ok(pcs_tx_data))
      peer_count = pcs_tx_data[42:40];
    if (pcs_tx_kind == KIND_CTRL && control_ok(pcs_tx_data) && pcs_tx_data[3:0] == CTRL_START) begin
      starting = 1;
      start_gap = 0;
    end
  end

  // Expect an update for every START(ack=1) that reaches an UP port with the far node's known count. The
  // echo in the port's own control flits gives the count it knows.
  always @(posedge pcs_rx_clk) begin
    if (pcs_rx_kind == KIND_CTRL && control_ok(pcs_rx_data) && pcs_rx_data[3:0] == CTRL_START && pcs_rx_data[4] &&
        pcs_rx_data[7:5] == peer_count && link_up === 1'b1 && !answer_due) begin
      answer_due = 1;
      answer_wait = 0;
      answers++;
    end
  end

  // check start and answer timing
  always @(posedge clock) begin
    if (link_up === 1'b1 || !pcs_tx_rst_n)
      starting = 0;
    if (starting && port_running) begin
      start_gap++;
      if (start_gap > worst_start_gap)
        worst_start_gap = start_gap;
      if (start_gap == START_CYCLES + SLACK_CYCLES)
        fail($sformatf("port %0d in link start sent no START for %0d running cycles", PORT, start_gap));
    end
    if (answer_due) begin
      answer_wait++;
      if (answer_wait == ANSWER_CYCLES)
        fail($sformatf("port %0d sent no UPDATE within %0d cycles of a START(ack=1) while up", PORT, answer_wait));
    end
  end

  // check update timing
  always @(posedge clock) begin
    int now_owed;
    int age;
    cycle++;
    if (enabled) begin
      for (int c = 0; c < 2; c++)
        if (crd_free[c]) begin
          freed[c] += 4;
          owed_total.push_back(freed[c]);
          owed_cycle.push_back(cycle);
          owed_class.push_back(c);
        end
      now_owed = owed();
      age = owed_cycle.size() > 0 ? int'(cycle - owed_cycle[0]) : 0;
      batch_age = now_owed >= BATCH ? batch_age + 1 : 0;
      if (age > worst_age)
        worst_age = age;
      if (age == AGE_CYCLES + SLACK_CYCLES)
        fail($sformatf("port %0d left freed flits unreported for %0d cycles", PORT, age));
      if (batch_age == SLACK_CYCLES)
        fail($sformatf("port %0d owes %0d freed flits without an update", PORT, now_owed));
      if (port_running)
        quiet_running++;
      if (quiet_running > worst_quiet)
        worst_quiet = quiet_running;
      if (quiet_running == REFRESH_CYCLES + SLACK_CYCLES)
        fail($sformatf("port %0d sent no update for %0d running cycles", PORT, quiet_running));
    end
  end

endmodule
