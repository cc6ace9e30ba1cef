// Port probe for gate-level timing runs
`timescale 1ns/1ps

module afwd_port_probe_gates
  import afwd_ref_pkg::*;
(
  input logic        core_clk,
  input logic        core_clk_aon,
  input logic        pcs_rx_clk,
  input logic [2:0]  cfg_port_index,
  input logic [3:0]  rx_write_pointer,
  input logic [3:0]  rx_read_pointer,
  input logic        rx_word_valid,
  input logic [2:0]  rx_word_kind,
  input logic [3:0]  tx_write_pointer,
  input logic [23:0] tx_memory_kind
);

  localparam int QUIET_WORDS = 8;
  localparam int TIMEOUT_CYCLES = 100;

  int port;
  realtime last_aon = 0.0;
  realtime last_gated = -1.0;
  bit running = 1'b1;
  bit armed = 1'b0;
  realtime pointer_time = 0.0;
  int edges = 0;

  // receive side
  logic [3:0] write_previous = '0;
  bit write_known = 1'b0;
  realtime last_write = 0.0;
  realtime last_rx_edge = -1.0;
  realtime pcs_period = 0.0;

  // core side
  logic [3:0] read_previous = '0;
  bit read_known = 1'b0;
  realtime last_read = -1.0;
  bit read_pending = 1'b0;
  logic [3:0] tx_previous = '0;
  bit tx_known = 1'b0;
  bit tx_pending = 1'b0;
  realtime tx_time = 0.0;
  int tx_entry = 0;
  bit judge_pending = 1'b0;
  realtime judge_edge = 0.0;
  int judge_cycles = 0;

  // Read the index after time 0, once the tie cells in the top have driven the pins.
  initial begin
    #1;
    port = int'(cfg_port_index);
    afwd_timing::probed[port] = 1;
  end

  always @(posedge pcs_rx_clk) begin
    if (last_rx_edge >= 0.0)
      pcs_period = $realtime - last_rx_edge;
    last_rx_edge = $realtime;
  end

  // Once a pointer has been reset, it may only step by one or return to zero, so any other change, such as a step
  // down from a flop read with the wrong polarity, fails the run. The reset flags stay outside the function,
  // because Verilator 5.046 made a flag passed as inout local to the calling block, and no step was ever counted.
  function automatic bit pointer_step(input string name, input logic [3:0] previous, input logic [3:0] current);
    if (current == previous + 4'd1)
      return 1;
    if (current != 4'd0)
      fail($sformatf("port %0d: %s pointer moved from %0d to %0d", port, name, previous, current));
    return 0;
  endfunction

  // arm on a write into a stopped port after at least eight quiet PCS cycles
  always @(rx_write_pointer) begin
    if (write_known && pointer_step("receive write", write_previous, rx_write_pointer)) begin
      if (!armed && !running && $realtime - last_write > (QUIET_WORDS + 0.5) * pcs_period) begin
        armed = 1;
        pointer_time = $realtime;
        edges = 0;
      end
      last_write = $realtime;
    end
    write_known |= rx_write_pointer == 4'd0;
    write_previous = rx_write_pointer;
  end

  always @(rx_read_pointer) begin
    if (read_known && pointer_step("receive read", read_previous, rx_read_pointer)) begin
      last_read = $realtime;
      read_pending = 1;
    end
    read_known |= rx_read_pointer == 4'd0;
    read_previous = rx_read_pointer;
  end

  always @(tx_write_pointer) begin
    if (tx_known && pointer_step("transmit write", tx_previous, tx_write_pointer)) begin
      tx_pending = 1;
      tx_time = $realtime;
      tx_entry = int'(tx_previous[2:0]);
    end
    tx_known |= tx_write_pointer == 4'd0;
    tx_previous = tx_write_pointer;
  end

  // Judge the pointer events half a cycle after the edge, since a flop and this probe may see the same edge in
  // either order.
  always @(negedge core_clk_aon) begin
    if (last_gated == last_aon && !running) begin
      running = 1;
      afwd_timing::resumed[port].push_back(last_aon);
    end else if (last_gated != last_aon && running) begin
      running = 0;
      afwd_timing::stopped[port].push_back(last_aon);
    end

    if (read_pending) begin
      read_pending = 0;
      if (rx_word_valid && rx_word_kind == KIND_H0)
        afwd_timing::head_reads[port].push_back(last_read);
    end

    if (tx_pending) begin
      tx_pending = 0;
      if (tx_memory_kind[3 * tx_entry +: 3] == KIND_H1)
        afwd_timing::relay_writes[port].push_back(tx_time);
    end

    if (judge_pending) begin
      judge_pending = 0;
      if (last_read == judge_edge) begin
        afwd_timing::wake_events++;
        if (judge_cycles > afwd_timing::wake_worst) begin
          afwd_timing::wake_worst = judge_cycles;
          note($sformatf("port %0d: woken by its receive FIFO, first gated edge %0d core cycles %s", port,
                         judge_cycles, "after the pointer moved, the worst so far (gate level)"));
        end
      end else begin
        afwd_timing::wake_other++;
      end
    end

    if (armed && last_aon > pointer_time) begin
      edges++;
      if (edges > TIMEOUT_CYCLES) begin
        fail($sformatf("port %0d: no gated edge %0d core cycles after a word woke it", port, TIMEOUT_CYCLES));
        armed = 0;
      end
    end
  end

  always @(posedge core_clk_aon)
    last_aon = $realtime;

  // The free-running edge at this time is counted here, since its negedge has not come yet.
  always @(posedge core_clk) begin
    last_gated = $realtime;
    if (armed) begin
      armed = 0;
      judge_pending = 1;
      judge_edge = $realtime;
      judge_cycles = edges + 1;
    end
  end

endmodule

// Flop names of the port's final netlist. Every scan flop has only a QN output, so each bit is inverted back.
bind afwd_port afwd_port_probe_gates u_timing_probe (
  .core_clk         (core_clk),
  .core_clk_aon     (core_clk_aon),
  .pcs_rx_clk       (pcs_rx_clk),
  .cfg_port_index   (cfg_port_index),
  .rx_write_pointer (~{\u_rx_fifo.write_pointer_q[3]$_DFFE_PP_ .QN, \u_rx_fifo.write_pointer_q[2]$_DFFE_PP_ .QN,
                       \u_rx_fifo.write_pointer_q[1]$_DFFE_PP_ .QN, \u_rx_fifo.write_pointer_q[0]$_DFFE_PP_ .QN}),
  .rx_read_pointer  (~{\u_rx_fifo.read_pointer_q[3]$_DFFE_PP_ .QN, \u_rx_fifo.read_pointer_q[2]$_DFFE_PP_ .QN,
                       \u_rx_fifo.read_pointer_q[1]$_DFFE_PP_ .QN, \u_rx_fifo.read_pointer_q[0]$_DFFE_PP_ .QN}),
  .rx_word_valid    (~\u_rx_fifo.word_valid$_DFFE_PP_ .QN),
  .rx_word_kind     (~{\u_rx_fifo.word_kind[2]$_DFFE_PP_ .QN, \u_rx_fifo.word_kind[1]$_DFFE_PP_ .QN,
                       \u_rx_fifo.word_kind[0]$_DFFE_PP_ .QN}),
  .tx_write_pointer (~{\u_tx_fifo.write_pointer_q[3]$_DFFE_PP_ .QN, \u_tx_fifo.write_pointer_q[2]$_DFFE_PP_ .QN,
                       \u_tx_fifo.write_pointer_q[1]$_DFFE_PP_ .QN, \u_tx_fifo.write_pointer_q[0]$_DFFE_PP_ .QN}),
  .tx_memory_kind   (~{\u_tx_fifo.memory_kind_q[7][2]$_DFFE_PP_ .QN, \u_tx_fifo.memory_kind_q[7][1]$_DFFE_PP_ .QN,
                       \u_tx_fifo.memory_kind_q[7][0]$_DFFE_PP_ .QN, \u_tx_fifo.memory_kind_q[6][2]$_DFFE_PP_ .QN,
                       \u_tx_fifo.memory_kind_q[6][1]$_DFFE_PP_ .QN, \u_tx_fifo.memory_kind_q[6][0]$_DFFE_PP_ .QN,
                       \u_tx_fifo.memory_kind_q[5][2]$_DFFE_PP_ .QN, \u_tx_fifo.memory_kind_q[5][1]$_DFFE_PP_ .QN,
                       \u_tx_fifo.memory_kind_q[5][0]$_DFFE_PP_ .QN, \u_tx_fifo.memory_kind_q[4][2]$_DFFE_PP_ .QN,
                       \u_tx_fifo.memory_kind_q[4][1]$_DFFE_PP_ .QN, \u_tx_fifo.memory_kind_q[4][0]$_DFFE_PP_ .QN,
                       \u_tx_fifo.memory_kind_q[3][2]$_DFFE_PP_ .QN, \u_tx_fifo.memory_kind_q[3][1]$_DFFE_PP_ .QN,
                       \u_tx_fifo.memory_kind_q[3][0]$_DFFE_PP_ .QN, \u_tx_fifo.memory_kind_q[2][2]$_DFFE_PP_ .QN,
                       \u_tx_fifo.memory_kind_q[2][1]$_DFFE_PP_ .QN, \u_tx_fifo.memory_kind_q[2][0]$_DFFE_PP_ .QN,
                       \u_tx_fifo.memory_kind_q[1][2]$_DFFE_PP_ .QN, \u_tx_fifo.memory_kind_q[1][1]$_DFFE_PP_ .QN,
                       \u_tx_fifo.memory_kind_q[1][0]$_DFFE_PP_ .QN, \u_tx_fifo.memory_kind_q[0][2]$_DFFE_PP_ .QN,
                       \u_tx_fifo.memory_kind_q[0][1]$_DFFE_PP_ .QN, \u_tx_fifo.memory_kind_q[0][0]$_DFFE_PP_ .QN})
);
