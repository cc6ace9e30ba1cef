// Port transmit FIFO

module afwd_port_tx_fifo
  import afwd_pkg::*;
(
  // core side
  input  logic         core_clk,
  input  logic         core_clk_aon,
  input  logic         write_rst_n,
  input  logic         write_run,
  input  logic         in_valid,
  input  logic [2:0]   in_kind,
  input  logic [127:0] in_data,
  output logic         room,

  // PCS side
  input  logic         pcs_tx_clk,
  input  logic         read_clear_n,
  input  logic         read_rst_n,
  output logic [127:0] pcs_tx_data,
  output logic [2:0]   pcs_tx_kind
);

  localparam int ADDR_BITS = $clog2(PCS_FIFO_DEPTH);
  localparam int POINTER_BITS = ADDR_BITS + 1;

  // room for one more word with two still on their way in
  localparam int ROOM_LIMIT = PCS_FIFO_DEPTH - 2;

  logic [2:0]              memory_kind_q [PCS_FIFO_DEPTH];
  logic [127:0]            memory_data_q [PCS_FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] write_gray_q;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] read_gray_q;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] read_pointer_sync;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic                    write_enable;

  // write side
  assign write_enable = in_valid && write_run;
  assign write_pointer_next = write_pointer_q + 1'b1;

  always_ff @(posedge core_clk) begin
    if (write_enable) begin
      memory_kind_q[write_pointer_q[ADDR_BITS-1:0]] <= in_kind;
      memory_data_q[write_pointer_q[ADDR_BITS-1:0]] <= in_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!write_rst_n) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end else if (write_enable) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // bring the read pointer to the always-on clock
  afwd_sync #(.WIDTH(POINTER_BITS), .STAGES(2)) u_read_sync (
    .clk (core_clk_aon),
    .d   (read_gray_q),
    .q   (read_gray_sync)
  );

  always_comb begin
    read_pointer_sync[POINTER_BITS-1] = read_gray_sync[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      read_pointer_sync[i] = read_pointer_sync[i+1] ^ read_gray_sync[i];
    end
  end

  // count the word now being written as well
  logic [POINTER_BITS-1:0] used;

  assign used = write_pointer_q + POINTER_BITS'(write_enable) - read_pointer_sync;

  always_ff @(posedge core_clk) begin
    if (!write_rst_n) begin
      room <= 1'b0;
    end else begin
      room <= write_run && (used <= POINTER_BITS'(ROOM_LIMIT));
    end
  end

  // read side
  afwd_sync #(.WIDTH(POINTER_BITS), .STAGES(2)) u_write_sync (
    .clk (pcs_tx_clk),
    .d   (write_gray_q),
    .q   (write_gray_sync)
  );

  logic not_empty;
  logic [POINTER_BITS-1:0] read_pointer_next;

  // Either synchronizer may leave its reset a cycle before the other, so a read waits for both.
  assign not_empty = read_rst_n && read_clear_n && (write_gray_sync != read_gray_q);
  assign read_pointer_next = read_pointer_q + 1'b1;

  // clear the pointer from the write side's reset only
  always_ff @(posedge pcs_tx_clk) begin
    if (!read_clear_n) begin
      read_pointer_q <= '0;
      read_gray_q <= '0;
    end else if (not_empty) begin
      read_pointer_q <= read_pointer_next;
      read_gray_q <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // PCS word register, IDLE when empty or in reset
  always_ff @(posedge pcs_tx_clk) begin
    if (!not_empty) begin
      pcs_tx_kind <= KIND_IDLE;
    end else begin
      pcs_tx_kind <= memory_kind_q[read_pointer_q[ADDR_BITS-1:0]];
    end
  end

  // Load the data for a word, and zero it in reset and after the last word. An idle link then holds zero data
  // without taking every edge.
  always_ff @(posedge pcs_tx_clk) begin
    if (not_empty) begin
      pcs_tx_data <= memory_data_q[read_pointer_q[ADDR_BITS-1:0]];
    end else if (!read_rst_n || pcs_tx_kind != KIND_IDLE) begin
      pcs_tx_data <= '0;
    end
  end

endmodule
