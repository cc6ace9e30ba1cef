// Port testbench late synchronizers

  // A first stage that resolves late is modelled by giving it its old value back just after an edge at which it took
  // a new one, so that the second stage takes the new value one edge later. A stage is never held twice in a row.
  // The deposit is made 10 ps after the edge, where nothing but the second stage reads the first, and a stage with a
  // clear is left alone while the clear is low, so that the clear still acts at once.
  localparam real LATE_DEPOSIT_NS = 0.01;

  bit sync_late = 1'b0;
  int sync_late_permille = 500;
  int late_holds = 0;

  initial begin
    if ($test$plusargs("sync_late"))
      sync_late = 1'b1;
    void'($value$plusargs("sync_late_permille=%d", sync_late_permille));
  end

  // The model reaches inside the port, so it is built only with PORT_TB_SYNC_LATE, which the project's bench script
  // sets. The sign-off builds the bench on netlists too, where these names do not exist, and runs without it.
`ifdef PORT_TB_SYNC_LATE

  `define PORT_LATE_STAGE(clock, stage, clear_n) \
    always @(posedge clock) begin \
      logic previous; \
      bit held; \
      previous = stage; \
      #(LATE_DEPOSIT_NS); \
      if (sync_late && !held && clear_n === 1'b1 && !$isunknown(previous) && stage !== previous && \
          $urandom_range(999) < sync_late_permille) begin \
        stage <= previous; \
        held = 1; \
        late_holds++; \
      end else begin \
        held = 0; \
      end \
    end

  // The RTL before the clear synchronizers has plain two-flop synchronizers in the same places.
`ifdef PORT_TB_PLAIN_RUN_SYNC
  `PORT_LATE_STAGE(core_clk_aon, dut.u_rx_run.stage1_q, 1'b1)
  `PORT_LATE_STAGE(core_clk_aon, dut.u_tx_run.stage1_q, 1'b1)
  `PORT_LATE_STAGE(pcs_rx_clk, dut.u_rx_write_reset.u_sync.stage1_q, 1'b1)
  `PORT_LATE_STAGE(pcs_tx_clk, dut.u_tx_read_reset.u_sync.stage1_q, 1'b1)
`else
  `PORT_LATE_STAGE(core_clk_aon, dut.u_rx_run.u_first.QN, dut.u_rx_run.u_first.RESETN)
  `PORT_LATE_STAGE(core_clk_aon, dut.u_tx_run.u_first.QN, dut.u_tx_run.u_first.RESETN)
  `PORT_LATE_STAGE(pcs_rx_clk, dut.u_rx_write_reset.u_clear.u_first.QN, dut.u_rx_write_reset.u_clear.u_first.RESETN)
  `PORT_LATE_STAGE(pcs_tx_clk, dut.u_tx_read_reset.u_clear.u_first.QN, dut.u_tx_read_reset.u_clear.u_first.RESETN)

  // The RTL before the pointer clears has no u_rx_write_clear or u_tx_read_clear.
`ifndef PORT_TB_NO_POINTER_CLEAR
  `PORT_LATE_STAGE(pcs_rx_clk, dut.u_rx_write_clear.u_clear.u_first.QN, dut.u_rx_write_clear.u_clear.u_first.RESETN)
  `PORT_LATE_STAGE(pcs_tx_clk, dut.u_tx_read_clear.u_clear.u_first.QN, dut.u_tx_read_clear.u_clear.u_first.RESETN)
`endif
`endif

  `PORT_LATE_STAGE(core_clk_aon, dut.u_rx_read_reset.u_sync.stage1_q, 1'b1)
  `PORT_LATE_STAGE(core_clk_aon, dut.u_tx_write_reset.u_sync.stage1_q, 1'b1)

  `undef PORT_LATE_STAGE

  // Hold the top side's synchronizer back with the port's core reset synchronizer. The bench's top side leaves a core
  // reset on the same edge as the port, and a port that leaves it one edge later than the crossbar model loses the
  // model's first flit.
  always @(posedge core_clk_aon) begin
    logic previous;
    logic top_previous;
    bit held;
    previous = dut.u_core_reset.u_sync.stage1_q;
    top_previous = top_reset_sync[0];
    #(LATE_DEPOSIT_NS);
    if (sync_late && !held && !$isunknown(previous) && dut.u_core_reset.u_sync.stage1_q !== previous &&
        $urandom_range(999) < sync_late_permille) begin
      dut.u_core_reset.u_sync.stage1_q <= previous;
      if (core_rst_n === 1'b1 && top_reset_sync[0] !== top_previous)
        top_reset_sync[0] <= top_previous;
      held = 1;
      late_holds++;
    end else begin
      held = 0;
    end
  end
`endif
