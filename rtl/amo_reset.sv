// Reset synchronizers

module amo_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic hclk,
  input  logic hresetn,
  output logic core_rst_sync_n,
  output logic hreset_core_n,
  output logic core_reset_hclk
);

  logic core_running_hclk;

  // take the core reset onto core_clk at both edges
  synchronizer u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  // bring hresetn into the core domain
  synchronizer u_hreset_sync (
    .clk (core_clk),
    .d   (hresetn),
    .q   (hreset_core_n)
  );

  // flag the core reset on hclk
  // Invert after the synchronizer to keep gates out of the crossing.
  synchronizer u_core_reset_flag_sync (
    .clk (hclk),
    .d   (core_rst_sync_n),
    .q   (core_running_hclk)
  );

  assign core_reset_hclk = !core_running_hclk;

endmodule
