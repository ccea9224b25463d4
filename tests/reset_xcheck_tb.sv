// Reset check of the control outputs

module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  // idle inputs
  logic         scan_en = 1'b0;
  logic [24:0]  scan_in = '0;
  logic         req_valid = 1'b0;
  logic [3:0]   req_op = '0;
  logic [9:0]   req_line = '0;
  logic [2:0]   req_word = '0;
  logic [13:0]  req_tag = '0;
  logic [15:0]  req_owner = '0;
  logic [63:0]  req_cmp = '0;
  logic [511:0] req_data = '0;
  logic [63:0]  req_mask = '0;
  logic [575:0] ring_in = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic         ahb_hmastlock = 1'b0;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata = '0;

  logic [24:0]  scan_out;
  logic         req_ready;
  logic         rsp_valid;
  logic [3:0]   rsp_status;
  logic [13:0]  rsp_tag;
  logic [511:0] rsp_data;
  logic [575:0] ring_out;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  // The slice is the only slave, so its ready comes back to it.
  assign ahb_hready = ahb_hreadyout;

  amo_slice dut (.*);

  // run settings
  int    core_hold = 8;
  int    ahb_hold = 4;
  int    watch_cycles = 400;
  string order = "together";
  string unknown = "";

  bit    watching = 1'b0;
  int    faults = 0;
  int    core_seen = 0;
  int    hclk_seen = 0;
  int    ready_cycle = -1;

  always #0.625 core_clk = ~core_clk;
  always #1.0 hclk = ~hclk;

  function automatic void fault(string name, logic value, string clock, int edge_count);
    faults++;
    if (faults <= 20) begin
      $display("xcheck: %s is %b at %s edge %0d after the release", name, value, clock, edge_count);
    end
  endfunction

  // check the core_clk outputs
  always @(posedge core_clk) begin
    if (watching) begin
      core_seen++;
      if ($isunknown(req_ready)) fault("req_ready", req_ready, "core_clk", core_seen);
      if ($isunknown(rsp_valid)) fault("rsp_valid", rsp_valid, "core_clk", core_seen);
      if (req_ready === 1'b1 && ready_cycle < 0) ready_cycle = core_seen;
    end
  end

  // check the hclk outputs
  always @(posedge hclk) begin
    if (watching) begin
      hclk_seen++;
      if ($isunknown(ahb_hreadyout)) fault("ahb_hreadyout", ahb_hreadyout, "hclk", hclk_seen);
      if ($isunknown(ahb_hresp)) fault("ahb_hresp", ahb_hresp, "hclk", hclk_seen);
    end
  end

  task automatic release_core();
    repeat (core_hold) @(posedge core_clk);
    #0.4 core_rst_n = 1'b1;
    $display("xcheck: core_rst_n released after %0d core_clk cycles", core_hold);
  endtask

  // Release hresetn just after an hclk edge, as an hclk register would
  task automatic release_ahb();
    repeat (ahb_hold) @(posedge hclk);
    #0.1 hresetn = 1'b1;
    $display("xcheck: hresetn released after %0d hclk cycles", ahb_hold);
  endtask

  initial begin
    void'($value$plusargs("core_hold=%d", core_hold));
    void'($value$plusargs("ahb_hold=%d", ahb_hold));
    void'($value$plusargs("cycles=%d", watch_cycles));
    void'($value$plusargs("unknown=%s", unknown));
    void'($value$plusargs("order=%s", order));

    // leave one input unknown on request
    case (unknown)
      "": ;
      "req_valid": req_valid = 1'bx;
      "ahb_hsel": ahb_hsel = 1'bx;
      "ahb_htrans": ahb_htrans = 2'bxx;
      "scan_en": scan_en = 1'bx;
      default: $fatal(1, "xcheck: no input named %s", unknown);
    endcase

    // apply both resets and release them
    case (order)
      "together": begin
        fork
          release_core();
          release_ahb();
        join
      end
      "core_first": begin
        release_core();
        release_ahb();
      end
      "hclk_first": begin
        release_ahb();
        release_core();
      end
      default: $fatal(1, "xcheck: no release order named %s", order);
    endcase

    // watch the control outputs with idle inputs
    watching = 1'b1;
    repeat (watch_cycles) @(posedge core_clk);
    #0.1;
    $display("xcheck: %0d core and %0d hclk edges watched, req_ready high from edge %0d", core_seen, hclk_seen,
             ready_cycle);
    if (faults != 0) begin
      $error("xcheck: %0d unknown control outputs", faults);
    end else if (ready_cycle < 0) begin
      $error("xcheck: req_ready never rose");
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

endmodule
