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
  logic [2:0]        pointer;
  logic [2:0]        choice;
  logic              load;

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

  // round robin over full beats
  always_comb begin
    choice = pointer;
    for (int step = 8; step >= 1; step--) begin
      if (full[3'(pointer + 3'(step))]) begin
        choice = 3'(pointer + 3'(step));
      end
    end
  end

  // The output register loads while empty or while its beat is taken. Once valid, it holds until tready.
  assign load = (|full) & (~m_axis_tvalid | m_axis_tready);
  assign send = load ? 8'(1) << choice : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      pointer <= 3'd7;
    end else if (load) begin
      m_axis_tvalid <= 1'b1;
      pointer <= choice;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= beat[choice];
      m_axis_tid <= choice;
      m_axis_tlast <= beat_last[choice];
      m_axis_tuser <= beat_abort[choice];
    end
  end

  assign m_axis_tkeep = {64{1'b1}};

  // A beat in assembly, waiting or on the stream keeps the region running.
  assign busy = (|holding) | m_axis_tvalid;

endmodule
