// SRAM and clock wrapper testbench

module wrappers_tb;

  localparam int CYCLES = 4000;

  logic clk;
  logic test_mode;
  int   errors;

  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  // weight RAM
  logic        weight_read_enable;
  logic [6:0]  weight_read_addr;
  logic [63:0] weight_read_data;
  logic        weight_write_enable;
  logic [6:0]  weight_write_addr;
  logic [63:0] weight_write_data;

  afwd_weight_ram u_weight (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (weight_read_enable),
    .read_addr    (weight_read_addr),
    .read_data    (weight_read_data),
    .write_enable (weight_write_enable),
    .write_addr   (weight_write_addr),
    .write_data   (weight_write_data)
  );

  // transit RAM
  logic         transit_read_enable;
  logic [6:0]   transit_read_addr;
  logic [127:0] transit_read_data;
  logic         transit_write_enable;
  logic [6:0]   transit_write_addr;
  logic [127:0] transit_write_data;

  afwd_transit_ram u_transit (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (transit_write_enable),
    .write_addr   (transit_write_addr),
    .write_data   (transit_write_data),
    .read_enable  (transit_read_enable),
    .read_addr    (transit_read_addr),
    .read_data    (transit_read_data)
  );

  // reset synchronizer and clock mux
  logic arst_n;
  logic rst_n;
  logic mux_select;
  logic mux_clk;

  afwd_reset_sync u_reset_sync (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  afwd_clock_mux u_clock_mux (
    .clk0    (clk),
    .clk1    (1'b0),
    .select  (mux_select),
    .clk_out (mux_clk)
  );

  // reference memories and expected read pipelines
  logic [63:0]  weight_model [128];
  logic [127:0] transit_model [128];
  logic         weight_expect_valid [2];
  logic [63:0]  weight_expect_data [2];
  logic         transit_expect_valid [2];
  logic [127:0] transit_expect_data [2];
  int           weight_accesses;
  int           weight_ram_edges;
  int           transit_reads;
  int           transit_read_edges;
  int           weight_checks;
  int           transit_checks;
  int           collisions;

  initial begin
    clk = 1'b0;
    test_mode = 1'b0;
    errors = 0;
    weight_read_enable = 1'b0;
    weight_read_addr = '0;
    weight_write_enable = 1'b0;
    weight_write_addr = '0;
    weight_write_data = '0;
    transit_read_enable = 1'b0;
    transit_read_addr = '0;
    transit_write_enable = 1'b0;
    transit_write_addr = '0;
    transit_write_data = '0;
    arst_n = 1'b0;
    mux_select = 1'b0;
    weight_accesses = 0;
    weight_ram_edges = 0;
    transit_reads = 0;
    transit_read_edges = 0;
    weight_checks = 0;
    transit_checks = 0;
    collisions = 0;
    weight_expect_valid = '{default: 1'b0};
    transit_expect_valid = '{default: 1'b0};
  end

  always @(posedge clk) begin
    weight_expect_valid[1] <= weight_expect_valid[0];
    weight_expect_data[1] <= weight_expect_data[0];
    weight_expect_valid[0] <= weight_read_enable;
    weight_expect_data[0] <= weight_model[weight_read_addr];
    if (weight_write_enable) begin
      weight_model[weight_write_addr] <= weight_write_data;
    end
    if (weight_read_enable | weight_write_enable) begin
      weight_accesses <= weight_accesses + 1;
    end

    transit_expect_valid[1] <= transit_expect_valid[0];
    transit_expect_data[1] <= transit_expect_data[0];
    transit_expect_valid[0] <= transit_read_enable;
    transit_expect_data[0] <= transit_model[transit_read_addr];
    if (transit_write_enable) begin
      transit_model[transit_write_addr] <= transit_write_data;
    end
    if (transit_read_enable) begin
      transit_reads <= transit_reads + 1;
    end
    if (transit_read_enable && transit_write_enable && transit_read_addr == transit_write_addr) begin
      collisions <= collisions + 1;
    end
  end

  // count macro clock edges behind the gates
  always @(posedge u_weight.ram_clk) weight_ram_edges <= weight_ram_edges + 1;
  always @(posedge u_transit.read_clk) transit_read_edges <= transit_read_edges + 1;

  // compare registered read data in the cycle it is due
  always @(negedge clk) begin
    if (weight_expect_valid[1]) begin
      weight_checks <= weight_checks + 1;
      if (weight_read_data !== weight_expect_data[1]) begin
        errors <= errors + 1;
        $display("FAIL weight read at %0t: got %h, expected %h", $time, weight_read_data,
                 weight_expect_data[1]);
      end
    end
    if (transit_expect_valid[1]) begin
      transit_checks <= transit_checks + 1;
      if (transit_read_data !== transit_expect_data[1]) begin
        errors <= errors + 1;
        $display("FAIL transit read at %0t: got %h, expected %h", $time, transit_read_data,
                 transit_expect_data[1]);
      end
    end
  end

  task automatic expect_equal(input string name, input int actual, input int expected);
    if (actual != expected) begin
      errors++;
      $display("FAIL %s: %0d, expected %0d", name, actual, expected);
    end
  endtask

  initial begin
    // fill both memories
    $display("wrappers_tb: filling memories");
    for (int address = 0; address < 128; address++) begin
      @(negedge clk);
      weight_write_enable = 1'b1;
      weight_write_addr = 7'(address);
      weight_write_data = {$urandom, $urandom};
      transit_write_enable = 1'b1;
      transit_write_addr = 7'(address);
      transit_write_data = {$urandom, $urandom, $urandom, $urandom};
    end

    // back-to-back reads of every word
    $display("wrappers_tb: reading back");
    for (int address = 0; address < 128; address++) begin
      @(negedge clk);
      weight_write_enable = 1'b0;
      transit_write_enable = 1'b0;
      weight_read_enable = 1'b1;
      weight_read_addr = 7'(address);
      transit_read_enable = 1'b1;
      transit_read_addr = 7'(127 - address);
    end

    // random traffic, with same-address read and write on the transit RAM
    $display("wrappers_tb: random traffic for %0d cycles", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      int unsigned weight_choice;
      @(negedge clk);
      weight_choice = $urandom_range(0, 3);
      weight_read_enable = (weight_choice == 1);
      weight_write_enable = (weight_choice == 2);
      weight_read_addr = 7'($urandom);
      weight_write_addr = 7'($urandom);
      weight_write_data = {$urandom, $urandom};
      transit_read_enable = ($urandom_range(0, 1) == 1);
      transit_write_enable = ($urandom_range(0, 1) == 1);
      transit_read_addr = 7'($urandom);
      transit_write_addr = ($urandom_range(0, 3) == 0) ? transit_read_addr : 7'($urandom);
      transit_write_data = {$urandom, $urandom, $urandom, $urandom};
    end

    // idle: the gated macro clocks must stop
    @(negedge clk);
    weight_read_enable = 1'b0;
    weight_write_enable = 1'b0;
    transit_read_enable = 1'b0;
    transit_write_enable = 1'b0;
    repeat (4) @(negedge clk);
    expect_equal("weight RAM clock edges", weight_ram_edges, weight_accesses);
    expect_equal("transit RAM read clock edges", transit_read_edges, transit_reads);

    // test mode holds the gates open
    $display("wrappers_tb: test mode");
    test_mode = 1'b1;
    @(negedge clk);
    weight_ram_edges = 0;
    repeat (10) @(negedge clk);
    #1;
    expect_equal("weight RAM clock edges in test mode", weight_ram_edges, 10);
    test_mode = 1'b0;

    // reset synchronizer: two edges to release, bypass in test mode
    $display("wrappers_tb: reset synchronizer and clock mux");
    arst_n = 1'b1;
    @(negedge clk);
    #1;
    expect_equal("rst_n one edge after release", int'(rst_n), 0);
    @(negedge clk);
    #1;
    expect_equal("rst_n two edges after release", int'(rst_n), 1);
    arst_n = 1'b0;
    test_mode = 1'b1;
    #1;
    expect_equal("rst_n bypassed in test mode", int'(rst_n), 0);
    test_mode = 1'b0;

    // clock mux follows the selected clock
    @(posedge clk);
    #1;
    expect_equal("clock mux on clk0", int'(mux_clk), 1);
    mux_select = 1'b1;
    @(posedge clk);
    #1;
    expect_equal("clock mux on clk1", int'(mux_clk), 0);

    expect_equal("weight reads checked", int'(weight_checks > 500), 1);
    expect_equal("transit reads checked", int'(transit_checks > 1000), 1);
    expect_equal("same-address collisions seen", int'(collisions > 50), 1);
    $display("wrappers_tb: %0d weight and %0d transit reads checked, %0d same-address collisions",
             weight_checks, transit_checks, collisions);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $fatal(1, "FAIL: watchdog");
  end

endmodule
