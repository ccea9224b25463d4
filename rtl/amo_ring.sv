// Write-data ring stages

module amo_ring (
  input  logic         core_clk,
  input  logic [575:0] ring_in,
  output logic [575:0] ring_out
);

  logic [575:0] stage1;

  // Pass the ring through two stages
  // The stages have no reset and no clock gate because ring data must keep moving through
  // a core reset.
  always_ff @(posedge core_clk) begin
    stage1   <= ring_in;
    ring_out <= stage1;
  end

endmodule
