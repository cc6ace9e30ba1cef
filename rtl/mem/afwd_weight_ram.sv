// Weight table SRAM

module afwd_weight_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  logic        access;
  logic        ram_clk;
  logic [63:0] ram_data;
  logic        read_pending;

  // Read and write never meet in one cycle. If they do, the write wins and read_data is undefined.
  assign access = read_enable | write_enable;

  // clock the macro only on an access
  afwd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_mode),
    .gated_clk   (ram_clk)
  );

  fakeram7_128x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (access),
    .we_in   (write_enable),
    .addr_in (write_enable ? write_addr : read_addr),
    .wd_in   (write_data),
    .rd_out  (ram_data)
  );

  // read_data is valid two cycles after read_enable: macro output in the next cycle, register after it
  always_ff @(posedge clk) begin
    read_pending <= read_enable & ~write_enable;
    if (read_pending) begin
      read_data <= ram_data;
    end
  end

endmodule
