// Port probe for timing runs
`timescale 1ns/1ps

module afwd_port_probe
  import afwd_ref_pkg::*;
(
  input logic       core_clk,
  input logic       core_clk_aon,
  input logic       pcs_rx_clk,
  input logic [2:0] cfg_port_index,
  input logic       rx_write,
  input logic       rx_read,
  input logic       rx_word_valid,
  input logic [2:0] rx_word_kind,
  input logic       tx_write,
  input logic [2:0] tx_write_kind
);

  localparam int QUIET_WORDS = 8;
  localparam int TIMEOUT_CYCLES = 100;

  int port;
  realtime last_aon = 0.0;
  realtime last_gated = -1.0;
  bit running = 1'b1;
  bit read_pending = 1'b0;
  realtime read_time = 0.0;
  bit armed = 1'b0;
  realtime pointer_time = 0.0;
  int edges = 0;
  int quiet_words = 0;

  initial begin
    #0;
    port = int'(cfg_port_index);
    afwd_timing::probed[port] = 1;
  end

  // arm on a word that reaches a stopped port with its FIFO empty
  always @(posedge pcs_rx_clk) begin
    if (rx_write) begin
      if (!armed && quiet_words >= QUIET_WORDS && !running) begin
        armed = 1;
        pointer_time = $realtime;
        edges = 0;
      end
      quiet_words = 0;
    end else if (quiet_words < QUIET_WORDS) begin
      quiet_words++;
    end
  end

  // track the gated clock on the free-running one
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
        afwd_timing::head_reads[port].push_back(read_time);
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
    int cycles;
    last_gated = $realtime;
    if (rx_read) begin
      read_pending = 1;
      read_time = $realtime;
    end
    if (tx_write && tx_write_kind == KIND_H1)
      afwd_timing::relay_writes[port].push_back($realtime);
    if (armed) begin
      armed = 0;
      cycles = edges + 1;
      if (rx_read) begin
        afwd_timing::wake_events++;
        if (cycles > afwd_timing::wake_worst) begin
          afwd_timing::wake_worst = cycles;
          note($sformatf("port %0d: woken by its receive FIFO, first gated edge %0d core cycles %s", port, cycles,
                         "after the pointer moved, the worst so far"));
        end
      end else begin
        afwd_timing::wake_other++;
      end
    end
  end

endmodule

bind afwd_port afwd_port_probe u_timing_probe (
  .core_clk       (core_clk),
  .core_clk_aon   (core_clk_aon),
  .pcs_rx_clk     (pcs_rx_clk),
  .cfg_port_index (cfg_port_index),
  .rx_write       (u_rx_fifo.write_enable),
  .rx_read        (u_rx_fifo.read_enable),
  .rx_word_valid  (rx_word_valid),
  .rx_word_kind   (rx_word_kind),
  .tx_write       (u_tx_fifo.write_enable),
  .tx_write_kind  (tx_word_kind)
);
