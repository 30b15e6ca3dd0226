// Stand-in for the black box in gate-level simulation.
module atpg_xbox (
  input  A,
  output Y
);

  reg state;  // no reset, so Y stays unknown

  always @(posedge A) state <= ~state;

  assign Y = A ^ state;

endmodule
