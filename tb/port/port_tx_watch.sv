// Transmit pin watch
`timescale 1ns/1ps

module port_tx_watch
  import afwd_ref_pkg::*;
#(
  parameter int PORT = 2
) (
  input  logic         pcs_tx_clk,
  input  logic         pcs_tx_rst_n,
  input  logic [127:0] pcs_tx_data,
  input  logic [2:0]   pcs_tx_kind
);

  // The reset reaches the PCS register through a two-stage synchronizer
  localparam int RESET_EDGES = 3;

  realtime head_time[int];
  int open_tag[2] = '{-1, -1};
  int left[2] = '{default: 0};
  int reset_edges = 0;
  bit reset_acted = 1'b0;
  longint words[8] = '{default: 0};
  longint class1_heads = 0;
  int cut_packets = 0;

  always @(posedge pcs_tx_clk) begin
    int c;

    // check the reset words
    if (!pcs_tx_rst_n) begin
      reset_edges++;
      if (reset_edges > RESET_EDGES) begin
        reset_acted = 1;
        if (pcs_tx_kind !== KIND_IDLE || pcs_tx_data !== '0)
          fail($sformatf("port %0d sends kind %0d during its pcs_tx reset", PORT, pcs_tx_kind));
      end
      open_tag[0] = -1;
      open_tag[1] = -1;
    end else begin
      reset_edges = 0;
    end

    if (!reset_acted) begin
      open_tag[0] = -1;
      open_tag[1] = -1;
    end else if ($isunknown(pcs_tx_kind)) begin
      if (pcs_tx_rst_n)
        fail($sformatf("port %0d pcs_tx_kind is unknown", PORT));
    end else begin
      words[pcs_tx_kind]++;
      if (pcs_tx_kind == KIND_A0)
        fail($sformatf("port %0d sends a padded class 0 word", PORT));

      // follow open packets
      if (kind_is_data(pcs_tx_kind)) begin
        c = kind_class(pcs_tx_kind);
        if (kind_is_head(pcs_tx_kind)) begin
          if (open_tag[c] >= 0)
            cut_packets++;
          open_tag[c] = header_tag(pcs_tx_data);
          left[c] = packet_flits(pcs_tx_data) - 1;
          if (!head_time.exists(open_tag[c]))
            head_time[open_tag[c]] = $realtime;
          if (c == 1)
            class1_heads++;
        end else if (left[c] > 0) begin
          left[c]--;
        end
        if (left[c] == 0)
          open_tag[c] = -1;
      end
    end
  end

endmodule
