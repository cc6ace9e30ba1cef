// Wake-up meter at the port pins
`timescale 1ns/1ps

module port_wake_meter
  import afwd_ref_pkg::*;
(
  input  logic       clock,
  input  logic       pcs_rx_clk,
  input  logic       pcs_rx_rst_n,
  input  logic [2:0] pcs_rx_kind,
  input  logic       port_enable,
  input  logic       port_running,
  input  logic       rxo_valid
);

  // rxo_valid is registered three edges after the rx FIFO read.
  localparam int RXO_STAGES = 3;

  // An awake port reads three edges after its write pointer moves.
  localparam int AWAKE_READ = 3;

  localparam int TIMEOUT_CYCLES = 100;
  localparam int QUIET_WORDS = 8;
  localparam real PCS_PERIOD_NS = 1.28;

  // The write pointer may move zero, one or two PCS cycles after the word is at the pins.
  localparam int OFFSETS = 3;

  bit calibrate = 1'b0;
  bit measure = 1'b0;
  bit armed = 1'b0;
  bit gated_event = 1'b0;
  realtime write_time = 0.0;
  int quiet_words = 0;
  int edges[OFFSETS] = '{default: 0};
  int first_gated_edge = 0;
  int calibrations = 0;
  bit consistent[OFFSETS] = '{1'b1, 1'b1, 1'b1};
  int events = 0;
  int worst[OFFSETS] = '{-1, -1, -1};

  // arm on an isolated head
  always @(posedge pcs_rx_clk) begin
    if (pcs_rx_rst_n && pcs_rx_kind != KIND_IDLE) begin
      if (!armed && quiet_words >= QUIET_WORDS && kind_is_head(pcs_rx_kind)) begin
        if (measure && !port_enable && !port_running) begin
          armed = 1;
          gated_event = 1;
        end else if (calibrate && port_enable && port_running) begin
          armed = 1;
          gated_event = 0;
        end
        if (armed) begin
          write_time = $realtime;
          edges = '{0, 0, 0};
          first_gated_edge = -1;
        end
      end
      quiet_words = 0;
    end else if (quiet_words < QUIET_WORDS) begin
      quiet_words++;
    end
  end

  // count edges to the read
  always @(posedge clock) begin
    int read;
    if (armed) begin
      for (int k = 0; k < OFFSETS; k++)
        if ($realtime > write_time + k * PCS_PERIOD_NS)
          edges[k]++;
      if (port_running && first_gated_edge < 0)
        first_gated_edge = edges[0];
      if (rxo_valid) begin
        armed = 0;
        if (gated_event) begin
          events++;
          for (int k = 0; k < OFFSETS; k++) begin
            read = edges[k] - 1 - RXO_STAGES;
            if (read > worst[k])
              worst[k] = read;
          end
          note($sformatf("wake event %0d: read %0d core cycles after the word reached the pins, first gated edge %0d",
                         events, edges[0] - 1 - RXO_STAGES, first_gated_edge));
        end else begin
          calibrations++;
          for (int k = 0; k < OFFSETS; k++)
            if (edges[k] - 1 - RXO_STAGES != AWAKE_READ)
              consistent[k] = 0;
          note($sformatf("awake read %0d core cycles after the word reached the pins", edges[0] - 1 - RXO_STAGES));
        end
      end else if (edges[0] > TIMEOUT_CYCLES) begin
        fail($sformatf("no rxo flit %0d core cycles after a head reached the port", TIMEOUT_CYCLES));
        armed = 0;
      end
    end
  end

  // Report from the pointer offset that every awake read agrees with, else from the pins.
  function automatic int figure();
    for (int k = 0; k < OFFSETS; k++)
      if (calibrations > 0 && consistent[k]) begin
        note($sformatf("wake-up: pointer moves %0d PCS cycles after the pins, worst %0d cycles from it, %0d from pins",
                       k, worst[k], worst[0]));
        return worst[k];
      end
    note($sformatf("wake-up: awake reads follow no fixed pointer offset, worst %0d core cycles from the pins",
                   worst[0]));
    return worst[0];
  endfunction

endmodule
