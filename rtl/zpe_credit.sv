// Result credit counter.
module zpe_credit
  import zpe_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic quad_accept,
  input  logic accepted,       // quad_accept one cycle later
  input  logic res_credit,
  input  logic res_idle,
  output logic credit_ok       // credits left after this edge
);

  localparam int COUNT_W = 6;
  localparam logic [COUNT_W-1:0] FULL_COUNT = COUNT_W'(CREDITS);

  // The counter runs one cycle behind the ports, so no port bit reaches it. The ready flop adds the
  // transfers of the current cycle on top.
  logic               credit_q;
  logic               idle_q;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_d;
  logic               loaded;
  logic               loaded_d;

  always_ff @(posedge clk) begin
    credit_q <= res_credit & !rst;
    idle_q <= res_idle & !rst;
  end

  always_comb begin
    count_d = count;
    if (!loaded) begin
      if (idle_q) begin
        count_d = FULL_COUNT;
      end
    end else if (accepted & !credit_q) begin
      count_d = count - 1'b1;
    end else if (!accepted & credit_q & (count != FULL_COUNT)) begin
      count_d = count + 1'b1;
    end
    if (rst) begin
      count_d = '0;
    end
  end

  assign loaded_d = !rst & (loaded | idle_q);

  always_ff @(posedge clk) begin
    count <= count_d;
    loaded <= loaded_d;
  end

  // READY

  // No request is accepted at a count of 0
  logic count_many;
  logic count_one;

  assign count_many = count_d > COUNT_W'(1);
  assign count_one = count_d == COUNT_W'(1);
  assign credit_ok = !rst & (loaded_d ? count_many | res_credit | count_one & !quad_accept : res_idle);

endmodule
