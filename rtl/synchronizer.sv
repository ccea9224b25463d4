// Two-stage synchronizer

module synchronizer (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  // Keep both stages free of reset so that the first stage sees only the foreign signal.
  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
