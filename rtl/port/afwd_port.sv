// Astern-FWD port partition

module afwd_port
  import afwd_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_clk_aon,
  input  logic         core_rst_n,
  input  logic         pcs_rx_clk,
  input  logic         pcs_rx_rst_n,
  input  logic         pcs_tx_clk,
  input  logic         pcs_tx_rst_n,
  input  logic [127:0] pcs_rx_data,
  input  logic [2:0]   pcs_rx_kind,
  output logic [127:0] pcs_tx_data,
  output logic [2:0]   pcs_tx_kind,
  input  logic         inj_valid,
  input  logic [511:0] inj_data,
  input  logic         inj_head,
  input  logic         inj_last,
  output logic         inj_credit,
  input  logic         xin_valid,
  input  logic [127:0] xin_data,
  input  logic         xin_head,
  input  logic         xin_last,
  input  logic         xin_abort,
  output logic         xin_credit,
  output logic         rxo_valid,
  output logic [127:0] rxo_data,
  output logic         rxo_head,
  output logic         rxo_last,
  output logic         rxo_class,
  output logic         rxo_local,
  output logic [2:0]   rxo_target,
  output logic         rxo_abort,
  input  logic [1:0]   rxo_credit,
  output logic         crd_grant_valid,
  output logic [5:0]   crd_grant_count,
  input  logic [1:0]   crd_free,
  output logic [3:0]   sts_depth,
  output logic         sts_idle,
  output logic         sts_link_up,
  output logic [15:0]  sts_drops,
  input  logic         cfg_valid,
  input  logic [6:0]   cfg_addr,
  input  logic [7:0]   cfg_wdata,
  input  logic [2:0]   cfg_port_index,
  output logic         wake_req,
  output logic         wake_transit,
  output logic         wake_sprayer,
  input  logic         wake_transit_on,
  input  logic         wake_sprayer_on,
  input  logic         test_mode,
  // scan enters after floorplanning, so the RTL leaves these open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int PORT_BITS = $clog2(PORTS);

  // synchronize resets, either side of a PCS FIFO clears both
  // Each FIFO side that runs on the core clock leaves its reset only after it has seen the PCS side's reset go low
  // and come back, after its own reset: its reset puts the PCS side into reset at once, without a PCS clock edge,
  // and clears its copy of the PCS side's reset state at once, so that this copy can rise again only from a sample
  // taken after its own reset has ended. A synchronizer that resolves late then only delays the start.
  logic core_reset_n;
  logic rx_read_reset_n;
  logic rx_read_clear_n;
  logic rx_write_reset_n;
  logic rx_write_seen;
  logic rx_run;
  logic tx_write_reset_n;
  logic tx_read_reset_n;
  logic tx_read_seen;
  logic tx_run;

  afwd_reset_sync u_core_reset (
    .clk       (core_clk_aon),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  afwd_reset_sync u_rx_read_reset (
    .clk       (core_clk_aon),
    .arst_n    (core_rst_n && pcs_rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (rx_read_reset_n)
  );

  // hold the receive FIFO cleared while cut packets are padded, from a flop to keep the reset clean
  logic rx_fifo_hold;

  always_ff @(posedge core_clk_aon) begin
    rx_read_clear_n <= rx_read_reset_n && !rx_fifo_hold;
  end

  // the PCS side goes into reset with the core side at once and leaves it after the core side
  afwd_reset_clear_sync u_rx_write_reset (
    .clk       (pcs_rx_clk),
    .arst_n    (pcs_rx_rst_n && rx_read_clear_n),
    .test_mode (test_mode),
    .rst_n     (rx_write_reset_n)
  );

  // Clear the write pointer only from the read side's reset. Writes stop at once on either reset, but a pointer
  // cleared before the read side has stopped reaches the read side as a FIFO that is not empty.
  logic rx_write_clear_n;

  afwd_reset_clear_sync u_rx_write_clear (
    .clk       (pcs_rx_clk),
    .arst_n    (rx_read_clear_n),
    .test_mode (test_mode),
    .rst_n     (rx_write_clear_n)
  );

  afwd_clear_sync u_rx_run (
    .clk       (core_clk_aon),
    .clear_n   (rx_read_clear_n),
    .test_mode (test_mode),
    .d         (rx_write_reset_n),
    .q         (rx_write_seen)
  );

  assign rx_run = rx_write_seen && rx_read_clear_n;

  afwd_reset_sync u_tx_write_reset (
    .clk       (core_clk_aon),
    .arst_n    (core_rst_n && pcs_tx_rst_n),
    .test_mode (test_mode),
    .rst_n     (tx_write_reset_n)
  );

  afwd_reset_clear_sync u_tx_read_reset (
    .clk       (pcs_tx_clk),
    .arst_n    (pcs_tx_rst_n && tx_write_reset_n),
    .test_mode (test_mode),
    .rst_n     (tx_read_reset_n)
  );

  // clear the read pointer only from the write side's reset, as in the receive FIFO
  logic tx_read_clear_n;

  afwd_reset_clear_sync u_tx_read_clear (
    .clk       (pcs_tx_clk),
    .arst_n    (tx_write_reset_n),
    .test_mode (test_mode),
    .rst_n     (tx_read_clear_n)
  );

  afwd_clear_sync u_tx_run (
    .clk       (core_clk_aon),
    .clear_n   (tx_write_reset_n),
    .test_mode (test_mode),
    .d         (tx_read_reset_n),
    .q         (tx_read_seen)
  );

  assign tx_run = tx_read_seen && tx_write_reset_n;

  // configuration registers
  logic [5:0]  node_id;
  logic [63:0] direct_valid;
  logic [PORT_BITS-1:0] direct_port [NODE_ENTRIES];

  afwd_port_config u_config (
    .clk          (core_clk_aon),
    .rst_n        (core_reset_n),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .node_id      (node_id),
    .direct_valid (direct_valid),
    .direct_port  (direct_port)
  );

  // receive FIFO
  logic         rx_stall;
  logic         rx_word_valid;
  logic [2:0]   rx_word_kind;
  logic [127:0] rx_word_data;
  logic         rx_data_read;
  logic         rx_not_empty;

  afwd_port_rx_fifo u_rx_fifo (
    .pcs_rx_clk   (pcs_rx_clk),
    .write_clear_n (rx_write_clear_n),
    .write_rst_n  (rx_write_reset_n),
    .scan_en      (scan_en),
    .pcs_rx_data  (pcs_rx_data),
    .pcs_rx_kind  (pcs_rx_kind),
    .core_clk     (core_clk),
    .core_clk_aon (core_clk_aon),
    .read_rst_n   (rx_read_clear_n),
    .read_run     (rx_run),
    .stall        (rx_stall),
    .word_valid   (rx_word_valid),
    .word_kind    (rx_word_kind),
    .word_data    (rx_word_data),
    .data_read    (rx_data_read),
    .not_empty    (rx_not_empty)
  );

  // receive check and rewrite
  logic [1:0]   skid_accept;
  logic         check_valid;
  logic         check_class;
  logic         check_head;
  logic         check_last;
  logic         check_local;
  logic [2:0]   check_target;
  logic         check_abort;
  logic [127:0] check_data;
  logic         received;
  logic         received_class;
  logic         dropped;
  logic         dropped_class;
  logic         control_valid;
  logic         control_crc_ok;
  logic [39:0]  control_bits;
  logic         pad_event;
  logic         pad_request;
  logic         pad_done;
  logic [1:0]   pad_made;
  logic         received_pad;
  logic         rx_data_pending;
  logic         rx_check_busy;
  logic         relay_dropped;

  afwd_port_rx_check u_rx_check (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .word_valid     (rx_word_valid),
    .word_kind      (rx_word_kind),
    .word_data      (rx_word_data),
    .stall          (rx_stall),
    .node_id        (node_id),
    .port_index     (cfg_port_index),
    .direct_valid   (direct_valid),
    .direct_port    (direct_port),
    .skid_accept    (skid_accept),
    .out_valid      (check_valid),
    .out_class      (check_class),
    .out_head       (check_head),
    .out_last       (check_last),
    .out_local      (check_local),
    .out_target     (check_target),
    .out_abort      (check_abort),
    .out_data       (check_data),
    .received       (received),
    .received_class (received_class),
    .dropped        (dropped),
    .dropped_class  (dropped_class),
    .control_valid  (control_valid),
    .control_crc_ok (control_crc_ok),
    .control_bits   (control_bits),
    .pad_event      (pad_event),
    .pad_request    (pad_request),
    .pad_done       (pad_done),
    .pad_made       (pad_made),
    .received_pad   (received_pad),
    .fifo_reset_n   (rx_read_reset_n),
    .fifo_hold      (rx_fifo_hold),
    .data_pending   (rx_data_pending),
    .busy           (rx_check_busy),
    .relay_dropped  (relay_dropped),
    .drop_count     (sts_drops)
  );

  // receive skids and rxo register
  logic rx_skid_busy;

  afwd_port_rx_skid u_rx_skid (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .in_valid      (check_valid),
    .in_class      (check_class),
    .in_head       (check_head),
    .in_last       (check_last),
    .in_local      (check_local),
    .in_target     (check_target),
    .in_abort      (check_abort),
    .in_data       (check_data),
    .accept        (skid_accept),
    .pipeline_data (rx_data_read || rx_data_pending),
    .transit_on    (wake_transit_on),
    .rxo_credit    (rxo_credit),
    .rxo_valid     (rxo_valid),
    .rxo_data      (rxo_data),
    .rxo_head      (rxo_head),
    .rxo_last      (rxo_last),
    .rxo_class     (rxo_class),
    .rxo_local     (rxo_local),
    .rxo_target    (rxo_target),
    .rxo_abort     (rxo_abort),
    .wake_transit  (wake_transit),
    .busy          (rx_skid_busy)
  );

  // injection queue
  logic         spend_valid;
  logic [5:0]   spend_flits;
  logic         inj_flit_valid;
  logic [127:0] inj_flit_data;
  logic         inj_flit_head;
  logic         inj_flit_last;
  logic         inj_packet_complete;
  logic         inj_pop;
  logic         inj_busy;

  afwd_port_inj_queue u_inj_queue (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .inj_valid       (inj_valid),
    .inj_data        (inj_data),
    .inj_head        (inj_head),
    .inj_last        (inj_last),
    .inj_credit      (inj_credit),
    .depth           (sts_depth),
    .spend_valid     (spend_valid),
    .spend_flits     (spend_flits),
    .flit_valid      (inj_flit_valid),
    .flit_data       (inj_flit_data),
    .flit_head       (inj_flit_head),
    .flit_last       (inj_flit_last),
    .packet_complete (inj_packet_complete),
    .pop             (inj_pop),
    .busy            (inj_busy)
  );

  // crossbar input buffer
  logic         xin_flit_valid;
  logic [127:0] xin_flit_data;
  logic         xin_flit_head;
  logic         xin_flit_last;
  logic         xin_flit_abort;
  logic         xin_pop;
  logic         xin_busy;

  afwd_port_xin_buffer u_xin_buffer (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .xin_valid  (xin_valid),
    .xin_data   (xin_data),
    .xin_head   (xin_head),
    .xin_last   (xin_last),
    .xin_abort  (xin_abort),
    .xin_credit (xin_credit),
    .flit_valid (xin_flit_valid),
    .flit_data  (xin_flit_data),
    .flit_head  (xin_flit_head),
    .flit_last  (xin_flit_last),
    .flit_abort (xin_flit_abort),
    .pop        (xin_pop),
    .busy       (xin_busy)
  );

  // credit unit and link start
  logic        link_up;
  logic        data_enable;
  logic        control_pending;
  logic [55:0] control_flit;
  logic        control_take;
  logic [3:0]  admit_units;
  logic        debit_block;
  logic        admit;
  logic [3:0]  admit_size;
  logic        sent0;
  logic        discard0;
  logic        class1_waiting;
  logic        credit_idle;

  // register freed counts at the partition edge
  logic [1:0] crd_free_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      crd_free_q <= '0;
    end else begin
      crd_free_q <= crd_free;
    end
  end

  afwd_port_credit u_credit (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .rx_run          (rx_run),
    .tx_run          (tx_run),
    .received        (received),
    .received_class  (received_class),
    .dropped         (dropped),
    .dropped_class   (dropped_class),
    .control_valid   (control_valid),
    .control_crc_ok  (control_crc_ok),
    .control_bits    (control_bits),
    .crd_free        (crd_free_q),
    .pad_event       (pad_event),
    .pad_request     (pad_request),
    .pad_done        (pad_done),
    .pad_made        (pad_made),
    .received_pad    (received_pad),
    .link_up         (link_up),
    .data_enable     (data_enable),
    .control_pending (control_pending),
    .control_flit    (control_flit),
    .control_take    (control_take),
    .admit_units     (admit_units),
    .debit_block     (debit_block),
    .admit           (admit),
    .admit_size      (admit_size),
    .sent0           (sent0),
    .discard0        (discard0),
    .spend_valid     (spend_valid),
    .spend_flits     (spend_flits),
    .class1_waiting  (class1_waiting),
    .sprayer_on      (wake_sprayer_on),
    .crd_grant_valid (crd_grant_valid),
    .crd_grant_count (crd_grant_count),
    .wake_sprayer    (wake_sprayer),
    .idle            (credit_idle)
  );

  assign sts_link_up = link_up;

  // transmit arbiter
  logic         tx_room;
  logic         tx_word_valid;
  logic [2:0]   tx_word_kind;
  logic [127:0] tx_word_data;
  logic         arbiter_busy;

  afwd_port_tx_arbiter u_tx_arbiter (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .link_up         (link_up),
    .data_enable     (data_enable),
    .fifo_room       (tx_room),
    .control_pending (control_pending),
    .control_flit    (control_flit),
    .control_take    (control_take),
    .xin_valid       (xin_flit_valid),
    .xin_data        (xin_flit_data),
    .xin_head        (xin_flit_head),
    .xin_last        (xin_flit_last),
    .xin_abort       (xin_flit_abort),
    .xin_pop         (xin_pop),
    .admit_units     (admit_units),
    .debit_block     (debit_block),
    .admit           (admit),
    .admit_size      (admit_size),
    .class1_waiting  (class1_waiting),
    .relay_dropped   (relay_dropped),
    .inj_valid       (inj_flit_valid),
    .inj_data        (inj_flit_data),
    .inj_head        (inj_flit_head),
    .inj_last        (inj_flit_last),
    .inj_complete    (inj_packet_complete),
    .inj_pop         (inj_pop),
    .sent0           (sent0),
    .discard0        (discard0),
    .out_valid       (tx_word_valid),
    .out_kind        (tx_word_kind),
    .out_data        (tx_word_data),
    .busy            (arbiter_busy)
  );

  // transmit FIFO
  afwd_port_tx_fifo u_tx_fifo (
    .core_clk     (core_clk),
    .core_clk_aon (core_clk_aon),
    .write_rst_n  (tx_write_reset_n),
    .write_run    (tx_run),
    .in_valid     (tx_word_valid),
    .in_kind      (tx_word_kind),
    .in_data      (tx_word_data),
    .room         (tx_room),
    .pcs_tx_clk   (pcs_tx_clk),
    .read_clear_n (tx_read_clear_n),
    .read_rst_n   (tx_read_reset_n),
    .pcs_tx_data  (pcs_tx_data),
    .pcs_tx_kind  (pcs_tx_kind)
  );

  // report idle when nothing moves
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      sts_idle <= 1'b0;
    end else begin
      sts_idle <= credit_idle && !rx_check_busy && !rx_skid_busy && !inj_busy && !xin_busy && !arbiter_busy;
    end
  end

  // wake request on the always-on clock
  afwd_port_wake u_wake (
    .clk          (core_clk_aon),
    .rst_n        (core_reset_n),
    .rx_not_empty (rx_not_empty),
    .path_reset   (!rx_run || !tx_run),
    .link_up      (link_up),
    .idle         (sts_idle),
    .wake_req     (wake_req)
  );

  // scan chains are stitched in layout
  assign scan_out = '0;

endmodule
