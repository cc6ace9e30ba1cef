// Ejection stream

module afwd_ejection (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [7:0]        in_valid,
  input  logic [7:0][127:0] in_data,
  input  logic [7:0]        in_head,
  input  logic [7:0]        in_last,
  input  logic [7:0]        in_abort,
  output logic [7:0]        in_ready,

  output logic [511:0]      m_axis_tdata,
  output logic [63:0]       m_axis_tkeep,
  output logic              m_axis_tlast,
  output logic              m_axis_tvalid,
  output logic [2:0]        m_axis_tid,
  output logic              m_axis_tuser,
  input  logic              m_axis_tready,

  output logic              busy
);

  logic [7:0]        full;
  logic [7:0]        holding;
  logic [7:0][511:0] beat;
  logic [7:0]        beat_last;
  logic [7:0]        beat_abort;
  logic [7:0]        send;
  logic [7:0]        after_last;
  logic [7:0]        full_after;
  logic [7:0]        choice;
  logic [7:0]        after_choice;
  logic [2:0]        choice_index;
  logic [511:0]      beat_next;
  logic              last_next;
  logic              user_next;
  logic              load;
  logic              stream_valid_n;
  logic [511:0]      stream_data_n;
  logic [2:0]        stream_id_n;
  logic              stream_last_n;
  logic              stream_user_n;

  // per-port assembly
  for (genvar port = 0; port < 8; port++) begin : g_gather
    afwd_ejection_gather u_gather (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (in_valid[port]),
      .in_data    (in_data[port]),
      .in_head    (in_head[port]),
      .in_last    (in_last[port]),
      .in_abort   (in_abort[port]),
      .in_ready   (in_ready[port]),
      .send       (send[port]),
      .full       (full[port]),
      .holding    (holding[port]),
      .beat       (beat[port]),
      .beat_last  (beat_last[port]),
      .beat_abort (beat_abort[port])
    );
  end

  // lowest set bit of a port vector
  function automatic logic [7:0] lowest(input logic [7:0] bits);
    for (int position = 0; position < 8; position++) begin
      lowest[position] = bits[position] && ((bits & ((8'd1 << position) - 8'd1)) == 8'd0);
    end
  endfunction

  // Pick the first full beat after the last port sent, else the first from port 0. The choice is
  // one-hot and the last port is kept as a mask, so no index is decoded before the wide select.
  assign full_after = full & after_last;
  assign choice = (full_after != 8'd0) ? lowest(full_after) : lowest(full);

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      after_choice[position] = (choice & ((8'd1 << position) - 8'd1)) != 8'd0;
    end
  end

  // select the chosen beat
  always_comb begin
    beat_next = 512'd0;
    last_next = 1'b0;
    user_next = 1'b0;
    choice_index = 3'd0;
    for (int port = 0; port < 8; port++) begin
      beat_next = beat_next | (beat[port] & {512{choice[port]}});
      last_next = last_next | (beat_last[port] & choice[port]);
      user_next = user_next | (beat_abort[port] & choice[port]);
      choice_index = choice_index | (choice[port] ? 3'(port) : 3'd0);
    end
  end

  // The output register loads while empty or while its beat is taken. Once valid, it holds until tready.
  assign load = (|full) & (~m_axis_tvalid | m_axis_tready);
  assign send = load ? choice : 8'd0;

  // Keep the stream register inverted, so that the inverting outputs of the flops drive the pins
  // with no gate between. The stream output budget leaves little more than the flop's own delay.
  assign m_axis_tvalid = ~stream_valid_n;
  assign m_axis_tdata = ~stream_data_n;
  assign m_axis_tid = ~stream_id_n;
  assign m_axis_tlast = ~stream_last_n;
  assign m_axis_tuser = ~stream_user_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid_n <= 1'b1;
      after_last <= 8'd0;
    end else if (load) begin
      stream_valid_n <= 1'b0;
      after_last <= after_choice;
    end else if (m_axis_tready) begin
      stream_valid_n <= 1'b1;
    end
  end

  // The sideband resets with the valid, so that no stream control pin is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_id_n <= '1;
      stream_last_n <= 1'b1;
      stream_user_n <= 1'b1;
    end else if (load) begin
      stream_id_n <= ~choice_index;
      stream_last_n <= ~last_next;
      stream_user_n <= ~user_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      stream_data_n <= ~beat_next;
    end
  end

  assign m_axis_tkeep = {64{1'b1}};

  // A beat in assembly, waiting or on the stream keeps the region running.
  assign busy = (|holding) | m_axis_tvalid;

endmodule
