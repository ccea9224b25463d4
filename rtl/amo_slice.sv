// Biyar-AMO slice

module amo_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [3:0]   req_op,
  input  logic [9:0]   req_line,
  input  logic [2:0]   req_word,
  input  logic [13:0]  req_tag,
  input  logic [15:0]  req_owner,
  input  logic [63:0]  req_cmp,
  input  logic [511:0] req_data,
  input  logic [63:0]  req_mask,

  output logic         rsp_valid,
  output logic [3:0]   rsp_status,
  output logic [13:0]  rsp_tag,
  output logic [511:0] rsp_data,

  input  logic [575:0] ring_in,
  output logic [575:0] ring_out,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  logic core_rst_sync_n;
  logic hreset_core_n;
  logic core_reset_hclk;

  logic req_enable;
  logic count_enable;
  logic count_clear;
  logic core_busy;
  logic accept_event;
  logic park_event;
  logic wake_event;

  logic        count_read_req;
  logic [5:0]  count_read_addr;
  logic [31:0] count_read_data;

  logic [3:0]   issue_valid;
  logic         issue_reissue;
  logic [5:0]   issue_entry;
  logic [3:0]   issue_op;
  logic [7:0]   issue_line;
  logic [2:0]   issue_word;
  logic [13:0]  issue_tag;
  logic [63:0]  issue_cmp;
  logic [511:0] issue_data;
  logic [63:0]  issue_mask;

  logic [3:0]   sweep_busy;
  logic [3:0]   rec_valid;
  logic [3:0]   rec_rsp;
  logic [3:0]   rec_park;
  logic [3:0]   rec_wake;
  logic [3:0]   rec_status [4];
  logic [13:0]  rec_tag    [4];
  logic [511:0] rec_data   [4];
  logic [3:0]   rec_op     [4];
  logic [7:0]   rec_line   [4];
  logic [2:0]   rec_word   [4];
  logic [63:0]  rec_cmp    [4];
  logic [63:0]  rec_mask   [4];
  logic [5:0]   rec_entry  [4];

  logic         reissue_valid;
  logic [1:0]   reissue_bank;
  logic [5:0]   reissue_entry;
  logic [3:0]   reissue_op;
  logic [7:0]   reissue_line;
  logic [2:0]   reissue_word;
  logic [13:0]  reissue_tag;
  logic [63:0]  reissue_cmp;
  logic [511:0] reissue_data;
  logic [63:0]  reissue_mask;
  logic         reissue_next_valid;
  logic [1:0]   reissue_next_bank;
  logic [7:0]   reissue_next_line;

  // Reset synchronizers
  amo_reset u_reset (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .core_rst_sync_n (core_rst_sync_n),
    .hreset_core_n   (hreset_core_n),
    .core_reset_hclk (core_reset_hclk)
  );

  // Write-data ring
  amo_ring u_ring (
    .core_clk (core_clk),
    .ring_in  (ring_in),
    .ring_out (ring_out)
  );

  // Request port and issue bus
  amo_request u_request (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .req_enable    (req_enable),
    .sweep_busy    (sweep_busy),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_op        (req_op),
    .req_line      (req_line),
    .req_word      (req_word),
    .req_tag       (req_tag),
    .req_owner     (req_owner),
    .req_cmp       (req_cmp),
    .req_data      (req_data),
    .req_mask      (req_mask),
    .reissue_valid (reissue_valid),
    .reissue_bank  (reissue_bank),
    .reissue_entry (reissue_entry),
    .reissue_op    (reissue_op),
    .reissue_line  (reissue_line),
    .reissue_word  (reissue_word),
    .reissue_tag   (reissue_tag),
    .reissue_cmp   (reissue_cmp),
    .reissue_data  (reissue_data),
    .reissue_mask  (reissue_mask),
    .reissue_next_valid (reissue_next_valid),
    .reissue_next_bank  (reissue_next_bank),
    .reissue_next_line  (reissue_next_line),
    .issue_valid   (issue_valid),
    .issue_reissue (issue_reissue),
    .issue_entry   (issue_entry),
    .issue_op      (issue_op),
    .issue_line    (issue_line),
    .issue_word    (issue_word),
    .issue_tag     (issue_tag),
    .issue_cmp     (issue_cmp),
    .issue_data    (issue_data),
    .issue_mask    (issue_mask),
    .accept_event  (accept_event),
    .core_busy     (core_busy)
  );

  // Banks
  amo_bank u_bank0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .issue_valid   (issue_valid[0]),
    .issue_reissue (issue_reissue),
    .issue_entry   (issue_entry),
    .issue_op      (issue_op),
    .issue_line    (issue_line),
    .issue_word    (issue_word),
    .issue_tag     (issue_tag),
    .issue_cmp     (issue_cmp),
    .issue_data    (issue_data),
    .issue_mask    (issue_mask),
    .rec_valid     (rec_valid[0]),
    .rec_rsp       (rec_rsp[0]),
    .rec_park      (rec_park[0]),
    .rec_wake      (rec_wake[0]),
    .rec_status    (rec_status[0]),
    .rec_tag       (rec_tag[0]),
    .rec_data      (rec_data[0]),
    .rec_op        (rec_op[0]),
    .rec_line      (rec_line[0]),
    .rec_word      (rec_word[0]),
    .rec_cmp       (rec_cmp[0]),
    .rec_mask      (rec_mask[0]),
    .rec_entry     (rec_entry[0]),
    .sweep_busy    (sweep_busy[0])
  );

  amo_bank u_bank1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .issue_valid   (issue_valid[1]),
    .issue_reissue (issue_reissue),
    .issue_entry   (issue_entry),
    .issue_op      (issue_op),
    .issue_line    (issue_line),
    .issue_word    (issue_word),
    .issue_tag     (issue_tag),
    .issue_cmp     (issue_cmp),
    .issue_data    (issue_data),
    .issue_mask    (issue_mask),
    .rec_valid     (rec_valid[1]),
    .rec_rsp       (rec_rsp[1]),
    .rec_park      (rec_park[1]),
    .rec_wake      (rec_wake[1]),
    .rec_status    (rec_status[1]),
    .rec_tag       (rec_tag[1]),
    .rec_data      (rec_data[1]),
    .rec_op        (rec_op[1]),
    .rec_line      (rec_line[1]),
    .rec_word      (rec_word[1]),
    .rec_cmp       (rec_cmp[1]),
    .rec_mask      (rec_mask[1]),
    .rec_entry     (rec_entry[1]),
    .sweep_busy    (sweep_busy[1])
  );

  amo_bank u_bank2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .issue_valid   (issue_valid[2]),
    .issue_reissue (issue_reissue),
    .issue_entry   (issue_entry),
    .issue_op      (issue_op),
    .issue_line    (issue_line),
    .issue_word    (issue_word),
    .issue_tag     (issue_tag),
    .issue_cmp     (issue_cmp),
    .issue_data    (issue_data),
    .issue_mask    (issue_mask),
    .rec_valid     (rec_valid[2]),
    .rec_rsp       (rec_rsp[2]),
    .rec_park      (rec_park[2]),
    .rec_wake      (rec_wake[2]),
    .rec_status    (rec_status[2]),
    .rec_tag       (rec_tag[2]),
    .rec_data      (rec_data[2]),
    .rec_op        (rec_op[2]),
    .rec_line      (rec_line[2]),
    .rec_word      (rec_word[2]),
    .rec_cmp       (rec_cmp[2]),
    .rec_mask      (rec_mask[2]),
    .rec_entry     (rec_entry[2]),
    .sweep_busy    (sweep_busy[2])
  );

  amo_bank u_bank3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .issue_valid   (issue_valid[3]),
    .issue_reissue (issue_reissue),
    .issue_entry   (issue_entry),
    .issue_op      (issue_op),
    .issue_line    (issue_line),
    .issue_word    (issue_word),
    .issue_tag     (issue_tag),
    .issue_cmp     (issue_cmp),
    .issue_data    (issue_data),
    .issue_mask    (issue_mask),
    .rec_valid     (rec_valid[3]),
    .rec_rsp       (rec_rsp[3]),
    .rec_park      (rec_park[3]),
    .rec_wake      (rec_wake[3]),
    .rec_status    (rec_status[3]),
    .rec_tag       (rec_tag[3]),
    .rec_data      (rec_data[3]),
    .rec_op        (rec_op[3]),
    .rec_line      (rec_line[3]),
    .rec_word      (rec_word[3]),
    .rec_cmp       (rec_cmp[3]),
    .rec_mask      (rec_mask[3]),
    .rec_entry     (rec_entry[3]),
    .sweep_busy    (sweep_busy[3])
  );

  // Ordering partition
  amo_order u_order (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .rec0_valid    (rec_valid[0]),
    .rec0_rsp      (rec_rsp[0]),
    .rec0_park     (rec_park[0]),
    .rec0_wake     (rec_wake[0]),
    .rec0_status   (rec_status[0]),
    .rec0_tag      (rec_tag[0]),
    .rec0_data     (rec_data[0]),
    .rec0_op       (rec_op[0]),
    .rec0_line     (rec_line[0]),
    .rec0_word     (rec_word[0]),
    .rec0_cmp      (rec_cmp[0]),
    .rec0_mask     (rec_mask[0]),
    .rec0_entry    (rec_entry[0]),
    .rec1_valid    (rec_valid[1]),
    .rec1_rsp      (rec_rsp[1]),
    .rec1_park     (rec_park[1]),
    .rec1_wake     (rec_wake[1]),
    .rec1_status   (rec_status[1]),
    .rec1_tag      (rec_tag[1]),
    .rec1_data     (rec_data[1]),
    .rec1_op       (rec_op[1]),
    .rec1_line     (rec_line[1]),
    .rec1_word     (rec_word[1]),
    .rec1_cmp      (rec_cmp[1]),
    .rec1_mask     (rec_mask[1]),
    .rec1_entry    (rec_entry[1]),
    .rec2_valid    (rec_valid[2]),
    .rec2_rsp      (rec_rsp[2]),
    .rec2_park     (rec_park[2]),
    .rec2_wake     (rec_wake[2]),
    .rec2_status   (rec_status[2]),
    .rec2_tag      (rec_tag[2]),
    .rec2_data     (rec_data[2]),
    .rec2_op       (rec_op[2]),
    .rec2_line     (rec_line[2]),
    .rec2_word     (rec_word[2]),
    .rec2_cmp      (rec_cmp[2]),
    .rec2_mask     (rec_mask[2]),
    .rec2_entry    (rec_entry[2]),
    .rec3_valid    (rec_valid[3]),
    .rec3_rsp      (rec_rsp[3]),
    .rec3_park     (rec_park[3]),
    .rec3_wake     (rec_wake[3]),
    .rec3_status   (rec_status[3]),
    .rec3_tag      (rec_tag[3]),
    .rec3_data     (rec_data[3]),
    .rec3_op       (rec_op[3]),
    .rec3_line     (rec_line[3]),
    .rec3_word     (rec_word[3]),
    .rec3_cmp      (rec_cmp[3]),
    .rec3_mask     (rec_mask[3]),
    .rec3_entry    (rec_entry[3]),
    .rsp_valid     (rsp_valid),
    .rsp_status    (rsp_status),
    .rsp_tag       (rsp_tag),
    .rsp_data      (rsp_data),
    .reissue_valid (reissue_valid),
    .reissue_bank  (reissue_bank),
    .reissue_entry (reissue_entry),
    .reissue_op    (reissue_op),
    .reissue_line  (reissue_line),
    .reissue_word  (reissue_word),
    .reissue_tag   (reissue_tag),
    .reissue_cmp   (reissue_cmp),
    .reissue_data  (reissue_data),
    .reissue_mask  (reissue_mask),
    .reissue_next_valid (reissue_next_valid),
    .reissue_next_bank  (reissue_next_bank),
    .reissue_next_line  (reissue_next_line),
    .park_event    (park_event),
    .wake_event    (wake_event)
  );

  // AHB-Lite slave and configuration
  amo_ahb u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .hreset_core_n   (hreset_core_n),
    .core_reset_hclk (core_reset_hclk),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hmastlock   (ahb_hmastlock),
    .ahb_hready      (ahb_hready),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .core_busy       (core_busy),
    .count_read_req  (count_read_req),
    .count_read_addr (count_read_addr),
    .count_read_data (count_read_data),
    .req_enable      (req_enable),
    .count_enable    (count_enable),
    .count_clear     (count_clear)
  );

  // Event counters
  amo_counters u_counters (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .count_enable    (count_enable),
    .count_clear     (count_clear),
    .accept_event    (accept_event),
    .rsp_valid       (rsp_valid),
    .rsp_status      (rsp_status),
    .park_event      (park_event),
    .wake_event      (wake_event),
    .count_read_req  (count_read_req),
    .count_read_addr (count_read_addr),
    .count_read_data (count_read_data)
  );

  // Tie off the top chains until they are stitched
  assign scan_out[24:20] = 5'b0;

  // Check the wake round trip
  // The wake record leaves the bank one cycle after execute, and a reissue driven on the
  // issue bus enters the bank input register one cycle later. A round trip of at most 8
  // cycles therefore leaves at most 6 cycles between the wake record and the reissue.
  logic       wake_seen;
  logic [7:0] wake_slot;
  logic       reissue_seen;
  logic [7:0] reissue_slot;

  always_comb begin
    wake_seen = 1'b0;
    wake_slot = '0;
    for (int b = 0; b < 4; b++) begin
      if (rec_valid[b] && rec_wake[b]) begin
        wake_seen = 1'b1;
        wake_slot = {2'(b), rec_entry[b]};
      end
    end
  end

  always_comb begin
    reissue_seen = 1'b0;
    reissue_slot = '0;
    for (int b = 0; b < 4; b++) begin
      if (issue_valid[b] && issue_reissue) begin
        reissue_seen = 1'b1;
        reissue_slot = {2'(b), issue_entry};
      end
    end
  end

  // Hold the checks from power-up or scan shift until a reset
  // Both leave the registers in any state, and the checks relate registers
  // that agree only once reset has acted. The flop feeds nothing but the
  // checks, so synthesis removes it.
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge core_clk) begin
    if (scan_en) begin
      checks_on <= 1'b0;
    end else if (!core_rst_sync_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (core_rst_sync_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    ($past(wake_seen, 6)
     && $past(core_rst_sync_n, 1) && $past(core_rst_sync_n, 2) && $past(core_rst_sync_n, 3)
     && $past(core_rst_sync_n, 4) && $past(core_rst_sync_n, 5) && $past(core_rst_sync_n, 6))
    |->
    (reissue_seen && reissue_slot == $past(wake_slot, 6))
    || ($past(reissue_seen, 1) && $past(reissue_slot, 1) == $past(wake_slot, 6))
    || ($past(reissue_seen, 2) && $past(reissue_slot, 2) == $past(wake_slot, 6))
    || ($past(reissue_seen, 3) && $past(reissue_slot, 3) == $past(wake_slot, 6))
    || ($past(reissue_seen, 4) && $past(reissue_slot, 4) == $past(wake_slot, 6))
    || ($past(reissue_seen, 5) && $past(reissue_slot, 5) == $past(wake_slot, 6)));

endmodule
