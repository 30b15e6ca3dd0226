// The identity behind the rows of lane 0's apply path with bit 5 of the column stuck at 1.
module apply_arith (
  input logic       clk,
  input logic [9:0] left,
  input logic [9:0] right,
  input logic [9:0] mutant_left,
  input logic [9:0] mutant_right,
  input logic [4:0] column
);

  logic [6:0] weight_left;
  logic [6:0] weight_right;
  logic [6:0] mutant_weight_left;
  logic [6:0] mutant_weight_right;

  assign weight_left = {1'b0, ~column, 1'b1};
  assign weight_right = {1'b1, column, 1'b1};
  assign mutant_weight_left = {1'b1, ~column, 1'b1};
  assign mutant_weight_right = {1'b0, column, 1'b1};

  always_comb begin
    if (left == right && mutant_left == left && mutant_right == left)
      assert (17'(left) * 17'(weight_left) + 17'(right) * 17'(weight_right)
              == 17'(mutant_left) * 17'(mutant_weight_left) + 17'(mutant_right) * 17'(mutant_weight_right));
  end

endmodule
