// Transit output register

module afwd_transit_output #(
  parameter int SIDE_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  return_valid,
  input  logic [127:0]          return_data,
  input  logic [SIDE_BITS-1:0]  return_side,

  input  logic                  bypass_valid,
  input  logic [127:0]          bypass_data,
  input  logic [SIDE_BITS-1:0]  bypass_side,

  output logic                  out_valid,
  output logic [127:0]          out_data,
  output logic [SIDE_BITS-1:0]  out_side,
  input  logic                  out_ready,

  output logic [1:0]            landing_count
);

  localparam int LANDING_SLOTS = 2;

  logic                         load;
  logic                         out_load;
  logic [127:0]                 out_data_next;
  logic [SIDE_BITS-1:0]         out_side_next;
  logic                         landing_push;
  logic                         landing_pop;
  logic [127:0]                 landing_data [LANDING_SLOTS];
  logic [SIDE_BITS-1:0]         landing_side [LANDING_SLOTS];
  logic                         landing_write;
  logic                         landing_read;

  // load the register when it empties
  assign load = !out_valid || out_ready;
  assign landing_pop = load && (landing_count != 2'd0);
  assign landing_push = return_valid && !(load && landing_count == 2'd0);

  // select the next flit
  assign out_load = load && ((landing_count != 2'd0) || return_valid || bypass_valid);

  always_comb begin
    if (landing_count != 2'd0) begin
      out_data_next = landing_data[landing_read];
      out_side_next = landing_side[landing_read];
    end else if (return_valid) begin
      out_data_next = return_data;
      out_side_next = return_side;
    end else begin
      out_data_next = bypass_data;
      out_side_next = bypass_side;
    end
  end

  // Reset the flags with the valid bit to avoid unknown control outputs after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= (landing_count != 2'd0) || return_valid || bypass_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_side <= '0;
    end else if (out_load) begin
      out_side <= out_side_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= out_data_next;
    end
  end

  // Write every returned flit into the landing slot at the write pointer and keep it only when it found
  // the register full. The write enable then does not depend on the late ready input. With both slots
  // full a flit returns only in a cycle that empties the slot it overwrites.
  always_ff @(posedge clk) begin
    if (return_valid) begin
      landing_data[landing_write] <= return_data;
      landing_side[landing_write] <= return_side;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_write <= 1'b0;
      landing_read <= 1'b0;
    end else begin
      if (landing_push) begin
        landing_write <= !landing_write;
      end
      if (landing_pop) begin
        landing_read <= !landing_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_count <= '0;
    end else begin
      landing_count <= landing_count + {1'b0, landing_push} - {1'b0, landing_pop};
    end
  end

  // check the landing limits
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(landing_push && !landing_pop && landing_count == 2'(LANDING_SLOTS)));
      assert (!(bypass_valid && !(load && landing_count == 2'd0 && !return_valid)));
    end
  end

endmodule
