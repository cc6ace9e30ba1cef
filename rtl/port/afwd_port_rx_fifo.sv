// Port receive FIFO

module afwd_port_rx_fifo
  import afwd_pkg::*;
(
  // PCS side
  input  logic         pcs_rx_clk,
  input  logic         write_clear_n,
  input  logic         write_rst_n,
  input  logic         scan_en,
  input  logic [127:0] pcs_rx_data,
  input  logic [2:0]   pcs_rx_kind,

  // core side
  input  logic         core_clk,
  input  logic         core_clk_aon,
  input  logic         read_rst_n,
  input  logic         read_run,
  input  logic         stall,
  output logic         word_valid,
  output logic [2:0]   word_kind,
  output logic [127:0] word_data,
  output logic         data_read,
  output logic         not_empty
);

  localparam int ADDR_BITS = $clog2(PCS_FIFO_DEPTH);
  localparam int POINTER_BITS = ADDR_BITS + 1;

  logic [2:0]              input_kind_q;
  logic [127:0]            input_data_q;
  logic [2:0]              memory_kind_q [PCS_FIFO_DEPTH];
  logic [127:0]            memory_data_q [PCS_FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] write_gray_q;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic                    write_enable;
  logic                    read_enable;

  // register the PCS word at the edge
  always_ff @(posedge pcs_rx_clk) begin
    input_kind_q <= pcs_rx_kind;
  end

  // Take the data of written words only. An idle link sends IDLE every PCS cycle, and the data register would
  // otherwise take every edge for words that are never written.
  always_ff @(posedge pcs_rx_clk) begin
    if (pcs_rx_kind != KIND_IDLE) begin
      input_data_q <= pcs_rx_data;
    end
  end

  // write every word but IDLE
  // Either synchronizer may leave its reset a cycle before the other, so a write waits for both.
  assign write_enable = write_rst_n && write_clear_n && (input_kind_q != KIND_IDLE);
  assign write_pointer_next = write_pointer_q + 1'b1;

  // Gate each entry's clock with its own write. An idle link sends a word every PCS cycle, and the storage would
  // otherwise take every edge of a clock that never stops. The gates stand for write enables, so they open for scan
  // shift only and keep their function while test mode alone is on.
  for (genvar entry = 0; entry < PCS_FIFO_DEPTH; entry++) begin : g_entry
    logic         entry_write;
    logic         entry_clk;
    logic [2:0]   kind_q;
    logic [127:0] data_q;

    assign entry_write = write_enable && (write_pointer_q[ADDR_BITS-1:0] == ADDR_BITS'(entry));

    afwd_clock_gate u_gate (
      .clk         (pcs_rx_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind_q <= input_kind_q;
      data_q <= input_data_q;
    end

    assign memory_kind_q[entry] = kind_q;
    assign memory_data_q[entry] = data_q;
  end

  // clear the pointer from the read side's reset only
  always_ff @(posedge pcs_rx_clk) begin
    if (!write_clear_n) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end else if (write_enable) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // bring the write pointer to the always-on clock
  afwd_sync #(.WIDTH(POINTER_BITS), .STAGES(2)) u_write_sync (
    .clk (core_clk_aon),
    .d   (write_gray_q),
    .q   (write_gray_sync)
  );

  // compare in Gray code on the core side
  // The writer can't be held off, so the read stalls only briefly: a stopped clock for at most 6 cycles after a
  // write, or a skid filling while the transit's clock comes on. Either fits in the 8 words at 0.737 words a cycle.
  assign read_gray = read_pointer_q ^ (read_pointer_q >> 1);
  assign not_empty = read_run && (write_gray_sync != read_gray);
  assign read_enable = not_empty && !stall;

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      read_pointer_q <= '0;
    end else if (read_enable) begin
      read_pointer_q <= read_pointer_q + 1'b1;
    end
  end

  // load the read stage
  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      word_valid <= 1'b0;
    end else if (!stall) begin
      word_valid <= not_empty;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_enable) begin
      word_kind <= memory_kind_q[read_pointer_q[ADDR_BITS-1:0]];
      word_data <= memory_data_q[read_pointer_q[ADDR_BITS-1:0]];
    end
  end

  // Flag a data word in the cycle in which it is read. The transit's wake is registered from this flag, because
  // the rxo register takes a word only three edges after the wake register rises, and a wake from the read stage
  // would hold the first word for a stopped transit in the skid for one cycle.
  assign data_read = read_enable && (memory_kind_q[read_pointer_q[ADDR_BITS-1:0]] >= KIND_HEAD0);

  // never write over a word not yet read
  // Only a simulation can compare the two pointers directly. The check starts at the first write reset and pauses
  // while the read side is in reset, because the write side leaves a reset two PCS cycles after the read side.
`ifndef SYNTHESIS
  logic write_reset_seen;

  initial write_reset_seen = 1'b0;

  always_ff @(posedge pcs_rx_clk) begin
    if (!write_clear_n) begin
      write_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge pcs_rx_clk) begin
    if (write_enable && write_reset_seen && read_rst_n) begin
      assert (32'(POINTER_BITS'(write_pointer_q - read_pointer_q)) < PCS_FIFO_DEPTH);
    end
  end
`endif

endmodule
