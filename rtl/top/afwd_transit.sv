// Transit controller

module afwd_transit (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  rxo_valid,
  input  logic [127:0]          rxo_data,
  input  logic                  rxo_head,
  input  logic                  rxo_last,
  input  logic                  rxo_class,
  input  logic                  rxo_local,
  input  logic [2:0]            rxo_target,
  input  logic                  rxo_abort,
  output logic [1:0]            rxo_credit,

  output logic [1:0]            crd_free,
  input  logic                  port_on,
  output logic                  wake_port,

  output logic                  xout_valid,
  output logic [127:0]          xout_data,
  output logic                  xout_head,
  output logic                  xout_last,
  output logic                  xout_abort,
  output logic [2:0]            xout_target,
  input  logic                  xout_ready,

  output logic                  ej_valid,
  output logic [127:0]          ej_data,
  output logic                  ej_head,
  output logic                  ej_last,
  output logic                  ej_abort,
  input  logic                  ej_ready,

  output logic                  local_pending,
  output logic                  busy
);

  localparam int CHUNKS = 64;
  localparam int OUTPUT_SLOTS = 3;
  localparam int XOUT = 0;
  localparam int EJECT = 1;

  // A class holds at most 224 credited flits and a packet has at least 8, so at most 28 packets of one
  // class are open in the buffer (27 whole ones and the head packet with at least one chunk left).
  localparam int PACKET_SLOTS = 28;

  // chunk table
  logic [5:0]                   next_chunk [CHUNKS];
  logic                         chunk_last [CHUNKS];
  logic [3:0]                   chunk_abort [CHUNKS];
  logic [CHUNKS-1:0]            free_chunks;
  logic [5:0]                   first_free;
  logic                         spare_valid;
  logic [5:0]                   spare_chunk;
  logic                         refill;
  logic                         search_valid [7][CHUNKS];
  logic [5:0]                   search_index [7][CHUNKS];
  logic                         release_valid;
  logic [5:0]                   release_chunk;

  // class queues
  logic [5:0]                   head_chunk [2];
  logic [5:0]                   tail_chunk [2];
  logic [1:0]                   has_chunk;
  logic [1:0]                   head_local;
  logic [1:0]                   leaving;
  logic [1:0]                   leaving_last;
  logic [1:0]                   read_offset [2];
  logic [8:0]                   stored [2];
  logic [1:0]                   arrival_offset [2];
  logic [1:0]                   at_head;

  // class 0 packet fields
  logic                         packet_local [PACKET_SLOTS];
  logic [2:0]                   packet_target [PACKET_SLOTS];
  logic [4:0]                   packet_write;
  logic [4:0]                   packet_read;
  logic                         packet_push;
  logic                         packet_pop;
  logic [2:0]                   head_target;

  // incoming flit
  logic [1:0]                   offset;
  logic                         in_output;
  logic                         bypass;
  logic                         write;
  logic                         allocate;
  logic [5:0]                   write_chunk;
  logic [6:0]                   write_word;

  // read scheduling
  logic [2:0]                   output_count [2];
  logic [1:0]                   output_space;
  logic [1:0]                   consumed;
  logic [1:0]                   output_busy;
  logic [1:0]                   lock_valid;
  logic [1:0]                   lock_class;
  logic [1:0]                   waiting;
  logic [1:0]                   can_read;
  logic                         prefer_class;
  logic                         read_issue;
  logic                         read_class;
  logic [5:0]                   read_chunk;
  logic [1:0]                   read_word_offset;
  logic                         read_output;
  logic                         read_head;
  logic                         read_last;
  logic [1:0]                   head_last;
  logic                         read_free;
  logic [1:0]                   read_to;
  logic [1:0]                   bypass_to;
  logic [1:0]                   emptied;
  logic                         link_write;
  logic [5:0]                   read_next;
  logic [1:0]                   allocated;

  // read pipeline
  logic                         stage1_valid;
  logic                         stage1_bank;
  logic                         stage1_abort;
  logic                         stage1_output;
  logic [6:0]                   stage1_word;
  logic [4:0]                   stage1_side;
  logic                         stage2_valid;
  logic                         stage2_bank;
  logic                         stage2_output;
  logic [5:0]                   stage2_side;
  logic [127:0]                 bank_data [2];
  logic [127:0]                 return_data;
  logic [1:0]                   in_flight [2];
  logic [1:0]                   landing_count [2];

  // credits
  logic [1:0]                   departed;
  logic [6:0]                   owed_kept [2];
  logic [6:0]                   owed [2];
  logic [6:0]                   owed_next [2];
  logic [1:0]                   send_free;
  logic [8:0]                   local_stored;
  logic [8:0]                   local_stored_next;

  // sideband {head, last, abort, target}
  logic [5:0]                   bypass_side;
  logic [5:0]                   xout_side;
  logic [2:0]                   ej_side;

  // take every rxo flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxo_credit <= '0;
    end else begin
      rxo_credit <= rxo_valid ? (2'b01 << rxo_class) : 2'b00;
    end
  end

  // track the flit offset within its chunk
  assign offset = rxo_head ? 2'd0 : arrival_offset[rxo_class];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_offset[0] <= '0;
      arrival_offset[1] <= '0;
    end else if (rxo_valid) begin
      arrival_offset[rxo_class] <= offset + 2'd1;
    end
  end

  // search the free map as a tree of pairs
  always_comb begin
    for (int i = 0; i < CHUNKS; i++) begin
      search_valid[0][i] = free_chunks[i];
      search_index[0][i] = '0;
    end
    for (int level = 1; level <= 6; level++) begin
      for (int i = 0; i < CHUNKS; i++) begin
        if (i < (CHUNKS >> level)) begin
          search_valid[level][i] = search_valid[level-1][2*i] || search_valid[level-1][2*i+1];
          search_index[level][i] = search_valid[level-1][2*i] ? search_index[level-1][2*i] :
                                   (search_index[level-1][2*i+1] | (6'd1 << (level - 1)));
        end else begin
          search_valid[level][i] = 1'b0;
          search_index[level][i] = '0;
        end
      end
    end
    first_free = search_index[6][0];
  end

  // check room at both outputs
  assign consumed[XOUT] = xout_valid && xout_ready;
  assign consumed[EJECT] = ej_valid && ej_ready;
  assign output_busy[XOUT] = xout_valid;
  assign output_busy[EJECT] = ej_valid;

  // Count held slots from registers alone and add the ready input last, because ready arrives late.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      output_count[x] = {1'b0, in_flight[x]} + {1'b0, landing_count[x]} + {2'b00, output_busy[x]};
      output_space[x] = (output_count[x] < 3'(OUTPUT_SLOTS)) ||
                        (output_count[x] == 3'(OUTPUT_SLOTS) && consumed[x]);
    end
  end

  // Read at most one flit per cycle. Each class may read when its head packet's output has room and
  // that output is not held by a packet of the other class.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      waiting[c] = (stored[c] != 9'd0) && (!lock_valid[head_local[c]] || lock_class[head_local[c]] == 1'(c));
      can_read[c] = waiting[c] && output_space[head_local[c]];
    end
  end

  assign read_issue = |can_read;
  assign head_last[0] = chunk_last[head_chunk[0]];
  assign head_last[1] = chunk_last[head_chunk[1]];
  assign read_class = (can_read == 2'b11) ? prefer_class : can_read[1];
  assign read_chunk = head_chunk[read_class];
  assign read_word_offset = read_offset[read_class];
  assign read_output = head_local[read_class];
  assign read_head = at_head[read_class];
  assign read_last = (read_word_offset == 2'd3) && head_last[read_class];
  assign read_free = read_issue && (read_word_offset == 2'd3);
  assign read_to[XOUT] = read_issue && !read_output;
  assign read_to[EJECT] = read_issue && read_output;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_class <= 1'b0;
    end else if (can_read == 2'b11) begin
      prefer_class <= !read_class;
    end
  end

  // Bypass when the class holds no chunk, nothing is on its way to the output and the output
  // register is free this cycle. Buffered flits waiting for the same output go first.
  assign in_output = rxo_local;
  assign bypass = rxo_valid && !has_chunk[rxo_class] && (in_flight[in_output] == 2'd0) &&
                  (landing_count[in_output] == 2'd0) && (!output_busy[in_output] || consumed[in_output]) &&
                  !(waiting[0] && head_local[0] == in_output) && !(waiting[1] && head_local[1] == in_output) &&
                  (!lock_valid[in_output] || lock_class[in_output] == rxo_class);
  assign bypass_to[XOUT] = bypass && !in_output;
  assign bypass_to[EJECT] = bypass && in_output;

  // write the rest into the buffer
  assign write = rxo_valid && !bypass;
  assign allocate = write && ((offset == 2'd0) || !has_chunk[rxo_class]);
  assign write_chunk = ((offset == 2'd0) || !has_chunk[rxo_class]) ? spare_chunk : tail_chunk[rxo_class];
  assign write_word = {write_chunk[4:0], offset};

  afwd_transit_ram u_bank0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (write && !write_chunk[5]),
    .write_addr   (write_word),
    .write_data   (rxo_data),
    .read_enable  (read_issue && !read_chunk[5]),
    .read_addr    ({read_chunk[4:0], read_word_offset}),
    .read_data    (bank_data[0])
  );

  afwd_transit_ram u_bank1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (write && write_chunk[5]),
    .write_addr   (write_word),
    .write_data   (rxo_data),
    .read_enable  (read_issue && read_chunk[5]),
    .read_addr    ({read_chunk[4:0], read_word_offset}),
    .read_data    (bank_data[1])
  );

  // Record the marks also for a bypassed flit, which lands in the unused spare chunk, so that the late
  // ready inputs do not reach the mark enables.
  always_ff @(posedge clk) begin
    if (rxo_valid) begin
      chunk_abort[write_chunk][offset] <= rxo_abort;
    end
    if (rxo_valid && offset == 2'd3) begin
      chunk_last[write_chunk] <= rxo_last;
    end
  end

  // Follow the packet edges of each class as its flits leave, by bypass or by read, in arrival order.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      leaving[c] = (bypass && rxo_class == 1'(c)) || (read_issue && read_class == 1'(c));
      leaving_last[c] = (bypass && rxo_class == 1'(c)) ? rxo_last : read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_head <= '1;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (leaving[c]) begin
          at_head[c] <= leaving_last[c];
        end
      end
    end
  end

  // Queue the output and target of each class 0 packet from its head to its last flit leaving. Every
  // class 1 packet is local, because the port drops class 1 packets for other nodes.
  assign packet_push = rxo_valid && rxo_head && !rxo_class;
  assign packet_pop = leaving[0] && leaving_last[0];

  always_ff @(posedge clk) begin
    if (packet_push) begin
      packet_local[packet_write] <= rxo_local;
      packet_target[packet_write] <= rxo_target;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_write <= '0;
      packet_read <= '0;
    end else begin
      if (packet_push) begin
        packet_write <= (packet_write == 5'(PACKET_SLOTS - 1)) ? 5'd0 : packet_write + 5'd1;
      end
      if (packet_pop) begin
        packet_read <= (packet_read == 5'(PACKET_SLOTS - 1)) ? 5'd0 : packet_read + 5'd1;
      end
    end
  end

  assign head_local[0] = packet_local[packet_read];
  assign head_local[1] = 1'b1;
  assign head_target = packet_target[packet_read];

  // link the chunks of each class
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      emptied[c] = read_free && read_class == 1'(c) && head_chunk[c] == tail_chunk[c];
      allocated[c] = allocate && rxo_class == 1'(c);
    end
  end

  // Only the arriving class allocates and only the read class advances, so one write and one read
  // of the links serve both lists. A link written for a chunk that empties in the same cycle is
  // never followed, because the class starts a new list.
  assign link_write = rxo_valid && has_chunk[rxo_class] && (offset == 2'd0);
  assign read_next = next_chunk[read_chunk];

  always_ff @(posedge clk) begin
    if (link_write) begin
      next_chunk[tail_chunk[rxo_class]] <= spare_chunk;
    end
  end

  // Hold the next chunk to allocate in a register, taken out of the free map ahead of use, so that the
  // write address does not wait for the search. A read chunk returns to the map a cycle late, to keep
  // the late ready inputs away from the map. Its credits reach the sender much later, so no
  // allocation can miss it.
  assign refill = !spare_valid || allocate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b1;
      spare_chunk <= '0;
      release_valid <= 1'b0;
      free_chunks <= ~64'd1;
    end else begin
      if (refill) begin
        spare_valid <= |free_chunks;
        spare_chunk <= first_free;
      end
      release_valid <= read_free;
      free_chunks <= (free_chunks & ~(refill ? (64'd1 << first_free) : 64'd0)) |
                     (release_valid ? (64'd1 << release_chunk) : 64'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (read_free) begin
      release_chunk <= read_chunk;
    end
  end

  // A class that frees its only chunk in the cycle it allocates the next one starts a new list.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_chunk <= '0;
      for (int c = 0; c < 2; c++) begin
        read_offset[c] <= '0;
        stored[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (allocated[c]) begin
          has_chunk[c] <= 1'b1;
        end else if (emptied[c]) begin
          has_chunk[c] <= 1'b0;
        end
        if (allocated[c] && (!has_chunk[c] || emptied[c])) begin
          read_offset[c] <= offset;
        end else if (read_issue && read_class == 1'(c)) begin
          read_offset[c] <= read_word_offset + 2'd1;
        end
        stored[c] <= stored[c] + {8'd0, write && rxo_class == 1'(c)} - {8'd0, read_issue && read_class == 1'(c)};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (allocated[c]) begin
        tail_chunk[c] <= spare_chunk;
      end
      if (allocated[c] && (!has_chunk[c] || emptied[c])) begin
        head_chunk[c] <= spare_chunk;
      end else if (read_free && read_class == 1'(c) && !emptied[c]) begin
        head_chunk[c] <= read_next;
      end
    end
  end

  // Hold each output for one packet at a time, from its head to its last flit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_valid <= '0;
      lock_class <= '0;
    end else begin
      for (int x = 0; x < 2; x++) begin
        if (read_to[x]) begin
          if (read_head) begin
            lock_valid[x] <= 1'b1;
            lock_class[x] <= read_class;
          end else if (read_last) begin
            lock_valid[x] <= 1'b0;
          end
        end else if (bypass_to[x]) begin
          if (rxo_head) begin
            lock_valid[x] <= 1'b1;
            lock_class[x] <= rxo_class;
          end else if (rxo_last) begin
            lock_valid[x] <= 1'b0;
          end
        end
      end
    end
  end

  // track reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_issue;
      stage2_valid <= stage1_valid;
    end
  end

  // Load stage 1 in every cycle, because its enable would wait for the late ready inputs.
  always_ff @(posedge clk) begin
    stage1_bank <= read_chunk[5];
    stage1_word <= {read_chunk[4:0], read_word_offset};
    stage1_output <= read_output;
    stage1_side <= {read_head, read_last, head_target};
    if (stage1_valid) begin
      stage2_bank <= stage1_bank;
      stage2_output <= stage1_output;
      stage2_side <= {stage1_side[4:3], stage1_abort, stage1_side[2:0]};
    end
  end

  // Look up the abort mark a stage late, away from the read choice. The chunk cannot be taken again
  // before its release reaches the free map.
  assign stage1_abort = chunk_abort[{stage1_bank, stage1_word[6:2]}][stage1_word[1:0]];

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      in_flight[x] = {1'b0, stage1_valid && stage1_output == 1'(x)} + {1'b0, stage2_valid && stage2_output == 1'(x)};
    end
  end

  assign return_data = bank_data[stage2_bank];
  assign bypass_side = {rxo_head, rxo_last, rxo_abort, rxo_target};

  // relay output
  afwd_transit_output #(
    .SIDE_BITS (6)
  ) u_xout (
    .clk           (clk),
    .rst_n         (rst_n),
    .return_valid  (stage2_valid && !stage2_output),
    .return_data   (return_data),
    .return_side   (stage2_side),
    .bypass_valid  (bypass_to[XOUT]),
    .bypass_data   (rxo_data),
    .bypass_side   (bypass_side),
    .out_valid     (xout_valid),
    .out_data      (xout_data),
    .out_side      (xout_side),
    .out_ready     (xout_ready),
    .landing_count (landing_count[XOUT])
  );

  assign {xout_head, xout_last, xout_abort, xout_target} = xout_side;

  // local output
  afwd_transit_output #(
    .SIDE_BITS (3)
  ) u_ej (
    .clk           (clk),
    .rst_n         (rst_n),
    .return_valid  (stage2_valid && stage2_output),
    .return_data   (return_data),
    .return_side   (stage2_side[5:3]),
    .bypass_valid  (bypass_to[EJECT]),
    .bypass_data   (rxo_data),
    .bypass_side   (bypass_side[5:3]),
    .out_valid     (ej_valid),
    .out_data      (ej_data),
    .out_side      (ej_side),
    .out_ready     (ej_ready),
    .landing_count (landing_count[EJECT])
  );

  assign {ej_head, ej_last, ej_abort} = ej_side;

  // Return four credits when the flit at offset 3 of a chunk leaves. Pulses wait while the port is
  // stopped, and the wake request leads every pulse by a cycle so that the port's clock is on for it.
  // A departure depends on the late ready inputs, so it only selects between two prepared counts.
  // A count with a departure added is never zero.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      departed[c] = (read_free && read_class == 1'(c)) || (bypass && rxo_class == 1'(c) && offset == 2'd3);
      send_free[c] = port_on && (owed[c] != 7'd0);
      owed_kept[c] = owed[c] - {6'd0, send_free[c]};
      owed_next[c] = departed[c] ? owed[c] + {6'd0, !send_free[c]} : owed_kept[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed[0] <= '0;
      owed[1] <= '0;
      crd_free <= '0;
      wake_port <= 1'b0;
    end else begin
      owed[0] <= owed_next[0];
      owed[1] <= owed_next[1];
      crd_free <= send_free;
      wake_port <= (|departed) || (owed_kept[0] != 7'd0) || (owed_kept[1] != 7'd0);
    end
  end

  // report local flits and activity
  assign local_stored_next = local_stored + {8'd0, write && rxo_local} - {8'd0, read_to[EJECT]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_stored <= '0;
      local_pending <= 1'b0;
      busy <= 1'b0;
    end else begin
      local_stored <= local_stored_next;
      local_pending <= (rxo_valid && rxo_local) || (local_stored != 9'd0) || (in_flight[EJECT] != 2'd0) ||
                       (landing_count[EJECT] != 2'd0) || ej_valid;
      busy <= rxo_valid || (|has_chunk) || release_valid || stage1_valid || stage2_valid ||
              (landing_count[XOUT] != 2'd0) || (landing_count[EJECT] != 2'd0) || xout_valid || ej_valid ||
              (owed[0] != 7'd0) || (owed[1] != 7'd0);
    end
  end

  // check the buffer invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(allocate && !spare_valid));
      assert (!(read_issue && !lock_valid[read_output] && !read_head));
      assert (!(bypass && !lock_valid[in_output] && !rxo_head));
      assert (!(rxo_valid && rxo_class && !rxo_local));
    end
  end

endmodule
