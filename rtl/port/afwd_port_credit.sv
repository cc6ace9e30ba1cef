// Port credit unit and link start

module afwd_port_credit
  import afwd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // both PCS FIFOs out of reset
  input  logic        rx_run,
  input  logic        tx_run,

  // receive events
  input  logic        received,
  input  logic        received_class,
  input  logic        dropped,
  input  logic        dropped_class,
  input  logic        control_valid,
  input  logic        control_crc_ok,
  input  logic [39:0] control_bits,
  input  logic [1:0]  crd_free,
  output logic        pad_event,
  output logic        pad_request,
  input  logic        pad_done,
  input  logic [1:0]  pad_made,
  input  logic        received_pad,

  // transmit side
  output logic        link_up,
  output logic        data_enable,
  output logic        control_pending,
  output logic [55:0] control_flit,
  input  logic        control_take,
  output logic [3:0]  admit_units,
  output logic        debit_block,
  input  logic        admit,
  input  logic [3:0]  admit_size,
  input  logic        sent0,
  input  logic        discard0,
  input  logic        spend_valid,
  input  logic [5:0]  spend_flits,
  input  logic        class1_waiting,

  // class 0 allotment to the sprayer
  input  logic        sprayer_on,
  output logic        crd_grant_valid,
  output logic [5:0]  crd_grant_count,
  output logic        wake_sprayer,

  output logic        idle
);

  typedef enum logic [1:0] {
    LINK_RESET = 2'd0,
    LINK_SYNC = 2'd1,
    LINK_UP = 2'd2
  } link_state_t;

  localparam int USE_BITS = 10;
  localparam int UNSPENT_MAX = 32;

  link_state_t state_q;
  link_state_t state_next;
  logic        peer_seen_q;

  // restart counts of this node and of the peer
  logic [CTRL_COUNT_BITS-1:0] count_q;
  logic [CTRL_COUNT_BITS-1:0] peer_count_q;

  // decode a received control flit, rx check puts the START flag and the echo in the type nibble
  logic                       control_start;
  logic                       control_ack;
  logic [CTRL_COUNT_BITS-1:0] control_count;
  logic [CTRL_COUNT_BITS-1:0] control_echo;
  logic [15:0]                field [2];
  logic                       control_good;
  logic                       start_seen;
  logic                       start_fresh;
  logic                       start_current;
  logic                       start_apply;
  logic                       update_seen;
  logic                       update_lost_start;
  logic                       path_reset;

  assign control_start = control_bits[0];
  assign control_echo = control_bits[1 +: CTRL_COUNT_BITS];
  assign control_ack = control_bits[CTRL_ACK_BIT];
  assign control_count = control_bits[CTRL_COUNT_LSB +: CTRL_COUNT_BITS];
  assign field[0] = control_bits[CTRL_FIELD0_LSB +: 16];
  assign field[1] = control_bits[CTRL_FIELD1_LSB +: 16];
  assign control_good = control_valid && control_crc_ok;
  assign path_reset = !rx_run || !tx_run;
  assign start_seen = control_good && control_start && (state_q != LINK_RESET) && !path_reset;
  assign update_seen = control_good && !control_start && !path_reset && (state_q == LINK_UP);

  // A START with a new count means that the peer restarted since its last START.
  // Only an acknowledging START that echoes this node's current count brings the link up,
  // because an older one can still be in flight after a second restart.
  assign start_fresh = control_count != peer_count_q;
  assign start_current = control_ack && (control_echo == count_q);

  // An UPDATE in SYNC after the peer's START means that its answer with ack set was lost.
  // Counts taken from an older START can miss flits that were in flight or padded since,
  // so the node starts over with ack clear and waits for a fresh answer instead of going UP.
  assign update_lost_start = control_good && !control_start && !path_reset && (state_q == LINK_SYNC) && peer_seen_q;

  // a START in UP with ack set and a known count is only answered
  assign start_apply = start_seen && ((state_q == LINK_SYNC) || !control_ack || start_fresh);

  // detect link restarts
  logic restart_reset;
  logic restart_start;
  logic restart;

  assign restart_reset = path_reset && (state_q != LINK_RESET);
  assign restart_start = start_seen && (!control_ack || start_fresh) && (state_q == LINK_UP);
  assign restart = restart_reset || restart_start;

  // step the link state
  always_comb begin
    state_next = state_q;
    case (state_q)
      LINK_RESET: begin
        if (!path_reset && !pad_request) begin
          state_next = LINK_SYNC;
        end
      end
      LINK_SYNC: begin
        if (path_reset) begin
          state_next = LINK_RESET;
        end else if (start_seen && start_current) begin
          state_next = LINK_UP;
        end
      end
      default: begin
        if (path_reset) begin
          state_next = LINK_RESET;
        end else if (restart_start) begin
          state_next = LINK_SYNC;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= LINK_RESET;
      peer_seen_q <= 1'b0;
    end else begin
      state_q <= state_next;
      if (path_reset || update_lost_start) begin
        peer_seen_q <= 1'b0;
      end else if (start_seen) begin
        peer_seen_q <= 1'b1;
      end
    end
  end

  // count restarts and keep the peer's count from its last START
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      peer_count_q <= '0;
    end else begin
      if (restart) begin
        count_q <= count_q + 1'b1;
      end
      if (start_seen) begin
        peer_count_q <= control_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= state_next == LINK_UP;
    end
  end

  // pad open receive packets after the FIFO was cleared or the peer restarted
  logic pad_set;

  assign pad_set = (path_reset && !rx_run) || (start_seen && (!control_ack || !peer_seen_q || start_fresh));
  assign pad_event = pad_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_request <= 1'b0;
    end else begin
      pad_request <= pad_set || (pad_request && !pad_done);
    end
  end

  // count held flits and freed totals
  logic [USE_BITS-1:0] held_q [2];
  logic [15:0]         total_q [2];
  logic [15:0]         start_count_q [2];
  logic [USE_BITS-1:0] held_made_q [2];
  logic [3:0]          freed_now [2];
  logic [4:0]          owed_add;

  for (genvar c = 0; c < 2; c++) begin : g_receiver
    logic received_here;
    logic dropped_here;

    assign received_here = received && (received_class == c);
    assign dropped_here = dropped && (dropped_class == c);
    assign freed_now[c] = {crd_free[c], 2'b00} + 4'(dropped_here);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_q[c] <= '0;
      end else begin
        held_q[c] <= held_q[c] + USE_BITS'(received_here) - USE_BITS'({crd_free[c], 2'b00});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        total_q[c] <= '0;
      end else begin
        total_q[c] <= total_q[c] + 16'(freed_now[c]);
      end
    end

    // Keep held plus freed as one running sum, which a START carries.
    // A padding word counts a cycle after rx check makes it. The held part, padding words on their
    // way included, is kept beside it, because a restart reloads the sum with it.
    logic                arrived_here;
    logic [USE_BITS-1:0] held_made_next;

    assign arrived_here = received_here && !received_pad;
    assign held_made_next = held_made_q[c] + USE_BITS'(arrived_here) + USE_BITS'(pad_made[c]) - USE_BITS'({crd_free[c], 2'b00});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_made_q[c] <= '0;
      end else begin
        held_made_q[c] <= held_made_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_count_q[c] <= '0;
      end else if (restart) begin
        start_count_q[c] <= 16'(held_made_next);
      end else begin
        start_count_q[c] <= start_count_q[c] + 16'(arrived_here) + 16'(dropped_here) + 16'(pad_made[c]);
      end
    end
  end

  assign owed_add = 5'(freed_now[0]) + 5'(freed_now[1]);

  // control flit build stages
  logic        build_start;
  logic        build_update;
  logic        stage_valid_q;
  logic        stage_start_q;
  logic [47:0] stage_bits_q;
  logic        flit_start_q;
  logic        stage_move;

  // report policy state
  logic [5:0] owed_q;
  logic [6:0] owed_age_q;
  logic [7:0] refresh_age_q;
  logic       refresh_owed_q;
  logic       answer_update_q;
  logic       start_request_q;
  logic [4:0] start_age_q;
  logic       update_request;
  logic       report;

  assign update_request = link_up && (owed_q[5] || ((owed_q != '0) && (owed_age_q == 7'd127)) || (refresh_age_q == 8'd255) || answer_update_q);
  // Hold the START until the padding is complete. The far node sends no data before this START, so no
  // head can reach the receive FIFO while its class is padded, and the FIFO is never stalled for padding.
  assign build_start = !stage_valid_q && start_request_q && (state_q != LINK_RESET) && !pad_event && !pad_request;
  // an UPDATE never overtakes a START that is due
  assign build_update = !stage_valid_q && !start_request_q && update_request;
  assign report = build_start || build_update;

  always_ff @(posedge clk) begin
    if (!rst_n || restart_reset) begin
      start_request_q <= 1'b0;
    end else if ((start_seen && !(link_up && control_ack && !start_fresh)) || update_lost_start) begin
      start_request_q <= 1'b1;
    end else if ((state_q == LINK_RESET) && (state_next == LINK_SYNC)) begin
      start_request_q <= 1'b1;
    end else if ((state_q == LINK_SYNC) && (start_age_q == 5'd31) && !build_start) begin
      start_request_q <= 1'b1;
    end else if (build_start) begin
      start_request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (state_q != LINK_SYNC) || build_start) begin
      start_age_q <= '0;
    end else if (start_age_q != 5'd31) begin
      start_age_q <= start_age_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      answer_update_q <= 1'b0;
    end else if (start_seen && link_up && control_ack && !start_fresh) begin
      answer_update_q <= 1'b1;
    end else if (build_update) begin
      answer_update_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart || report) begin
      owed_q <= 6'(owed_add);
    end else if (!owed_q[5]) begin
      owed_q <= owed_q + 6'(owed_add);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart || report || (owed_q == '0)) begin
      owed_age_q <= '0;
    end else if (owed_age_q != 7'd127) begin
      owed_age_q <= owed_age_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || report) begin
      refresh_age_q <= '0;
    end else begin
      refresh_age_q <= refresh_age_q + 1'b1;
    end
  end

  // one more UPDATE after new totals before the port may idle
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      refresh_owed_q <= 1'b0;
    end else if (build_update) begin
      refresh_owed_q <= owed_q != '0;
    end
  end

  // build type and fields
  logic [15:0] report_field [2];

  for (genvar c = 0; c < 2; c++) begin : g_report
    assign report_field[c] = build_start ? start_count_q[c] : total_q[c];
  end

  assign stage_move = stage_valid_q && (!control_pending || control_take);

  // drop a control flit still waiting at a restart, a fresh START follows
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      stage_valid_q <= 1'b0;
    end else if (report) begin
      stage_valid_q <= 1'b1;
    end else if (stage_move) begin
      stage_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (report) begin
      stage_start_q <= build_start;
      stage_bits_q <= {5'b00000, peer_count_q, report_field[1], report_field[0], count_q, build_start && peer_seen_q, build_start ? CTRL_START : CTRL_UPDATE};
    end
  end

  // add the CRC and offer the flit to the arbiter
  logic [7:0] stage_crc;

  afwd_port_crc8 #(.WIDTH(48)) u_control_crc (
    .data (stage_bits_q),
    .crc  (stage_crc)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      control_pending <= 1'b0;
    end else if (stage_move) begin
      control_pending <= 1'b1;
    end else if (control_take) begin
      control_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_move) begin
      control_flit <= {stage_crc, stage_bits_q};
      flit_start_q <= stage_start_q;
    end
  end

  // data waits until this node's START has gone out
  assign data_enable = link_up && !start_request_q && !(stage_valid_q && stage_start_q) && !(control_pending && flit_start_q);

  // decode frees and START counts
  logic                apply_start_q;
  logic                apply_update_q;
  logic [USE_BITS-1:0] apply_value_q [2];
  logic [15:0]         last_total_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_start_q <= 1'b0;
      apply_update_q <= 1'b0;
    end else begin
      apply_start_q <= start_apply;
      apply_update_q <= update_seen;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_decode
    always_ff @(posedge clk) begin
      if (start_apply) begin
        apply_value_q[c] <= field[c][USE_BITS-1:0];
      end else if (update_seen) begin
        apply_value_q[c] <= USE_BITS'(field[c] - last_total_q[c]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || start_apply) begin
        last_total_q[c] <= '0;
      end else if (update_seen) begin
        last_total_q[c] <= field[c];
      end
    end
  end

  // derive grant and admission limits in two stages
  logic [USE_BITS-1:0] use_q [2];
  logic [7:0]          local0_q;
  logic [6:0]          unspent_q;
  logic [3:0]          free_units_q;
  logic [3:0]          room_units_q [2];
  logic [3:0]          spare_units_q;
  logic [3:0]          grant_units_q;
  logic [2:0]          debit_history_q;
  logic                grant_now;

  // flits as units of four, clamped to one largest grant
  function automatic logic [3:0] units(input logic signed [11:0] flits);
    return (flits < 0) ? 4'd0 : ((flits >= 12'sd32) ? 4'd8 : {1'b0, flits[4:2]});
  endfunction

  function automatic logic [3:0] smaller(input logic [3:0] a, input logic [3:0] b);
    return (a < b) ? a : b;
  endfunction

  always_ff @(posedge clk) begin
    free_units_q <= units(12'(POOL_FLITS) - 12'(use_q[0]) - 12'(use_q[1]));
    room_units_q[0] <= units(12'(CLASS_MAX_FLITS) - 12'(use_q[0]));
    room_units_q[1] <= units(12'(CLASS_MAX_FLITS) - 12'(use_q[1]));
    spare_units_q <= units(12'(UNSPENT_MAX) - 12'(unspent_q));
    grant_units_q <= smaller(smaller(free_units_q, room_units_q[0]), spare_units_q);
    admit_units <= smaller(free_units_q, room_units_q[1]);
  end

  // no debit while the limits still miss the last one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debit_history_q <= '1;
    end else begin
      debit_history_q <= {debit_history_q[1:0], grant_now || admit || start_apply};
    end
  end

  assign debit_block = debit_history_q != '0;

  // Grant only after asking for a cycle, so that the sprayer's clock stays on to take it.
  // A class 1 head that fits its credits blocks grants, which keeps grants and admissions in separate cycles and
  // keeps grants from taking its space. A head short of credit lets grants go on, so that relays waiting for
  // credit never stop the sprayer.
  logic sprayer_on_q;

  always_ff @(posedge clk) begin
    sprayer_on_q <= sprayer_on;
  end

  assign grant_now = link_up && (grant_units_q != '0) && !debit_block && !class1_waiting && !start_apply && sprayer_on_q && wake_sprayer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_grant_valid <= 1'b0;
      wake_sprayer <= 1'b0;
    end else begin
      crd_grant_valid <= grant_now;
      wake_sprayer <= link_up && (grant_units_q != '0) && !class1_waiting;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_grant_count <= '0;
    end else if (grant_now) begin
      crd_grant_count <= {grant_units_q[3:0], 2'b00};
    end
  end

  // count grants and transmit events a cycle late, which the debit block allows for
  logic       admit_q;
  logic [3:0] admit_size_q;
  logic       flit_out_q;
  logic       discard0_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_q <= 1'b0;
      flit_out_q <= 1'b0;
      discard0_q <= 1'b0;
    end else begin
      admit_q <= admit;
      flit_out_q <= sent0 || discard0;
      discard0_q <= discard0;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      admit_size_q <= admit_size;
    end
  end

  // count use0 as far, queued and unspent flits
  logic [5:0] grant_flits;
  logic [5:0] admit_flits;

  assign grant_flits = crd_grant_valid ? crd_grant_count : 6'd0;
  assign admit_flits = admit_q ? {admit_size_q, 2'b00} : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_q[0] <= '0;
      use_q[1] <= '0;
      local0_q <= '0;
      unspent_q <= '0;
    end else begin
      local0_q <= local0_q + 8'(grant_flits) - 8'(flit_out_q);
      unspent_q <= unspent_q + 7'(grant_flits) - (spend_valid ? 7'(spend_flits) : 7'd0);
      if (apply_start_q) begin
        use_q[0] <= apply_value_q[0] + USE_BITS'(local0_q) - USE_BITS'(discard0_q);
        use_q[1] <= apply_value_q[1];
      end else begin
        use_q[0] <= use_q[0] + USE_BITS'(grant_flits) - (apply_update_q ? apply_value_q[0] : '0) - USE_BITS'(discard0_q);
        use_q[1] <= use_q[1] + USE_BITS'(admit_flits) - (apply_update_q ? apply_value_q[1] : '0);
      end
    end
  end

  // report idle when nothing is owed or held
  assign idle = link_up && (owed_q == '0) && !refresh_owed_q && !answer_update_q && !start_request_q && !stage_valid_q && !control_pending && !pad_request && (held_q[0] == '0) && (held_q[1] == '0) && (grant_units_q == '0) && !crd_grant_valid && !apply_start_q && !apply_update_q;

  // local class 0 flits include every unspent one, a START is applied between debits,
  // the START sum equals its parts, and at most two padding words are on their way
  // Check only after the first reset. In a simulation from a random state the synchronized reset can read high
  // for its first two edges, before the reset pin has reached it.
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
      assert (local0_q >= 8'(unspent_q));
      assert (!(apply_start_q && crd_grant_valid));
      assert (!(grant_now && admit));
      assert (start_count_q[0] == total_q[0] + 16'(held_made_q[0]));
      assert (start_count_q[1] == total_q[1] + 16'(held_made_q[1]));
      assert (held_made_q[0] - held_q[0] <= USE_BITS'(2));
      assert (held_made_q[1] - held_q[1] <= USE_BITS'(2));
    end
  end
`endif

endmodule
