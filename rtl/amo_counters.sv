// Event counters

module amo_counters
  import amo_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        count_enable,
  input  logic        count_clear,
  input  logic        accept_event,
  input  logic        rsp_valid,
  input  logic [3:0]  rsp_status,
  input  logic        park_event,
  input  logic        wake_event,
  input  logic        count_read_req,
  input  logic [5:0]  count_read_addr,
  output logic [31:0] count_read_data
);

  localparam int COUNTERS = 9;

  logic [COUNTERS-1:0]       events;
  logic [COUNTERS-1:0]       event_sample;
  logic [COUNTERS-1:0][31:0] count;
  logic [31:0]               read_value;
  logic [COUNTERS-1:0]       count_clk;
  logic                      read_clk;

  // list events in register map order
  assign events[0] = accept_event;
  assign events[1] = rsp_valid;
  assign events[2] = rsp_valid && rsp_status == ST_OK;
  assign events[3] = rsp_valid && rsp_status == ST_CAS_FAIL;
  assign events[4] = rsp_valid && rsp_status == ST_GRANTED;
  assign events[5] = rsp_valid && rsp_status == ST_RETRY;
  assign events[6] = rsp_valid && rsp_status == ST_ERROR;
  assign events[7] = park_event;
  assign events[8] = wake_event;

  // register enabled events
  // Register the strobes before the incrementers, because they arrive from across the top.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_sample <= '0;
    end else begin
      event_sample <= count_enable ? events : '0;
    end
  end

  // count and clear
  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    clock_gate u_count_gate (
      .clk         (core_clk),
      .enable      (!core_rst_n || count_clear || event_sample[i]),
      .test_enable (scan_en),
      .gated_clk   (count_clk[i])
    );

    always_ff @(posedge count_clk[i]) begin
      if (!core_rst_n || count_clear) begin
        count[i] <= '0;
      end else begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  // select the addressed counter
  always_comb begin
    read_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (count_read_addr == 6'(i)) begin
        read_value = count[i];
      end
    end
  end

  // register read data
  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (count_read_req),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    count_read_data <= read_value;
  end

endmodule
