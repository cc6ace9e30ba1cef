// Transit buffer bank SRAM

module afwd_transit_ram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         write_enable,
  input  logic [6:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         read_enable,
  input  logic [6:0]   read_addr,
  output logic [127:0] read_data
);

  logic         write_clk;
  logic         read_clk;
  logic [127:0] ram_data;
  logic         read_pending;

  // gate each macro clock by its own enable
  afwd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  afwd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  // A read and a write of one address in the same cycle return the old word. The macro's Liberty has no
  // arc between wclk and rclk, so this rests on both gated clocks rising on the same core_clk edge.
  fakeregfile_128x64 u_ram_low (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (ram_data[63:0])
  );

  fakeregfile_128x64 u_ram_high (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (ram_data[127:64])
  );

  // read_data is valid two cycles after read_enable: macro output in the next cycle, register after it
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
    if (read_pending) begin
      read_data <= ram_data;
    end
  end

endmodule
