// Ordering partition

module amo_order (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         rec0_valid,
  input  logic         rec0_rsp,
  input  logic         rec0_park,
  input  logic         rec0_wake,
  input  logic [3:0]   rec0_status,
  input  logic [13:0]  rec0_tag,
  input  logic [511:0] rec0_data,
  input  logic [3:0]   rec0_op,
  input  logic [7:0]   rec0_line,
  input  logic [2:0]   rec0_word,
  input  logic [63:0]  rec0_cmp,
  input  logic [63:0]  rec0_mask,
  input  logic [5:0]   rec0_entry,

  input  logic         rec1_valid,
  input  logic         rec1_rsp,
  input  logic         rec1_park,
  input  logic         rec1_wake,
  input  logic [3:0]   rec1_status,
  input  logic [13:0]  rec1_tag,
  input  logic [511:0] rec1_data,
  input  logic [3:0]   rec1_op,
  input  logic [7:0]   rec1_line,
  input  logic [2:0]   rec1_word,
  input  logic [63:0]  rec1_cmp,
  input  logic [63:0]  rec1_mask,
  input  logic [5:0]   rec1_entry,

  input  logic         rec2_valid,
  input  logic         rec2_rsp,
  input  logic         rec2_park,
  input  logic         rec2_wake,
  input  logic [3:0]   rec2_status,
  input  logic [13:0]  rec2_tag,
  input  logic [511:0] rec2_data,
  input  logic [3:0]   rec2_op,
  input  logic [7:0]   rec2_line,
  input  logic [2:0]   rec2_word,
  input  logic [63:0]  rec2_cmp,
  input  logic [63:0]  rec2_mask,
  input  logic [5:0]   rec2_entry,

  input  logic         rec3_valid,
  input  logic         rec3_rsp,
  input  logic         rec3_park,
  input  logic         rec3_wake,
  input  logic [3:0]   rec3_status,
  input  logic [13:0]  rec3_tag,
  input  logic [511:0] rec3_data,
  input  logic [3:0]   rec3_op,
  input  logic [7:0]   rec3_line,
  input  logic [2:0]   rec3_word,
  input  logic [63:0]  rec3_cmp,
  input  logic [63:0]  rec3_mask,
  input  logic [5:0]   rec3_entry,

  output logic         rsp_valid,
  output logic [3:0]   rsp_status,
  output logic [13:0]  rsp_tag,
  output logic [511:0] rsp_data,

  output logic         reissue_valid,
  output logic [1:0]   reissue_bank,
  output logic [5:0]   reissue_entry,
  output logic [3:0]   reissue_op,
  output logic [7:0]   reissue_line,
  output logic [2:0]   reissue_word,
  output logic [13:0]  reissue_tag,
  output logic [63:0]  reissue_cmp,
  output logic [511:0] reissue_data,
  output logic [63:0]  reissue_mask,

  output logic         reissue_next_valid,
  output logic [1:0]   reissue_next_bank,
  output logic [7:0]   reissue_next_line,

  output logic         park_event,
  output logic         wake_event
);

  typedef struct packed {
    logic [3:0]   status;
    logic [13:0]  tag;
    logic [511:0] data;
    logic [3:0]   op;
    logic [7:0]   line;
    logic [2:0]   word;
    logic [63:0]  cmp;
    logic [63:0]  mask;
    logic [5:0]   entry;
  } record_t;

  localparam int RECORD_BITS = $bits(record_t);

  logic [3:0]             bank_valid;
  logic [3:0]             bank_rsp;
  logic [3:0]             bank_park;
  logic [3:0]             bank_wake;
  logic [RECORD_BITS-1:0] bank_record [4];
  logic [RECORD_BITS-1:0] select_bits;
  record_t                selected;
  logic                   select_valid;
  logic [1:0]             select_bank;

  record_t    record;
  logic [1:0] record_bank;
  logic       record_rsp;
  logic       record_park;
  logic       record_wake;

  logic         store_enable;
  logic [7:0]   store_slot;
  logic [639:0] store_write_payload;
  logic [31:0]  store_write_meta;
  logic [639:0] store_read_payload;
  logic [31:0]  store_read_meta;

  logic       read_pending;
  logic [1:0] read_bank;
  logic [5:0] read_entry;

  logic record_clk;
  logic response_clk;
  logic wake_clk;
  logic reissue_clk;

  // Gather the bank records
  assign bank_valid = {rec3_valid, rec2_valid, rec1_valid, rec0_valid};
  assign bank_rsp   = bank_valid & {rec3_rsp, rec2_rsp, rec1_rsp, rec0_rsp};
  assign bank_park  = bank_valid & {rec3_park, rec2_park, rec1_park, rec0_park};
  assign bank_wake  = bank_valid & {rec3_wake, rec2_wake, rec1_wake, rec0_wake};

  assign bank_record[0] = {rec0_status, rec0_tag, rec0_data, rec0_op, rec0_line,
                           rec0_word, rec0_cmp, rec0_mask, rec0_entry};
  assign bank_record[1] = {rec1_status, rec1_tag, rec1_data, rec1_op, rec1_line,
                           rec1_word, rec1_cmp, rec1_mask, rec1_entry};
  assign bank_record[2] = {rec2_status, rec2_tag, rec2_data, rec2_op, rec2_line,
                           rec2_word, rec2_cmp, rec2_mask, rec2_entry};
  assign bank_record[3] = {rec3_status, rec3_tag, rec3_data, rec3_op, rec3_line,
                           rec3_word, rec3_cmp, rec3_mask, rec3_entry};

  // The issue discipline delivers at most one bank record a cycle, so an AND-OR select
  // takes the place of arbitration.
  always_comb begin
    select_bits = '0;
    for (int b = 0; b < 4; b++) begin
      select_bits = select_bits | (bank_record[b] & {RECORD_BITS{bank_valid[b]}});
    end
  end

  assign selected     = record_t'(select_bits);
  assign select_valid = |bank_valid;
  assign select_bank  = {bank_valid[3] | bank_valid[2], bank_valid[3] | bank_valid[1]};

  // Load the record register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      record_rsp  <= 1'b0;
      record_park <= 1'b0;
      record_wake <= 1'b0;
    end else begin
      record_rsp  <= |bank_rsp;
      record_park <= |bank_park;
      record_wake <= |bank_wake;
    end
  end

  clock_gate u_record_gate (
    .clk         (core_clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record      <= selected;
    record_bank <= select_bank;
  end

  // Load the response register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= record_rsp;
    end
  end

  clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (record_rsp),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_status <= record.status;
    rsp_tag    <= record.tag;
    rsp_data   <= record.data;
  end

  // Register the event strobes
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      park_event <= 1'b0;
      wake_event <= 1'b0;
    end else begin
      park_event <= record_park;
      wake_event <= record_wake;
    end
  end

  // Drive the park store from the record register
  assign store_enable        = record_park || record_wake;
  assign store_slot          = {record_bank, record.entry};
  assign store_write_payload = {record.mask, record.cmp, record.data};
  assign store_write_meta    = {3'b0, record.tag, record.word, record.line, record.op};

  sram_256x128 u_payload0 (
    .clk   (core_clk),
    .ce    (store_enable),
    .we    (record_park),
    .addr  (store_slot),
    .wdata (store_write_payload[127:0]),
    .rdata (store_read_payload[127:0])
  );

  sram_256x128 u_payload1 (
    .clk   (core_clk),
    .ce    (store_enable),
    .we    (record_park),
    .addr  (store_slot),
    .wdata (store_write_payload[255:128]),
    .rdata (store_read_payload[255:128])
  );

  sram_256x128 u_payload2 (
    .clk   (core_clk),
    .ce    (store_enable),
    .we    (record_park),
    .addr  (store_slot),
    .wdata (store_write_payload[383:256]),
    .rdata (store_read_payload[383:256])
  );

  sram_256x128 u_payload3 (
    .clk   (core_clk),
    .ce    (store_enable),
    .we    (record_park),
    .addr  (store_slot),
    .wdata (store_write_payload[511:384]),
    .rdata (store_read_payload[511:384])
  );

  sram_256x128 u_payload4 (
    .clk   (core_clk),
    .ce    (store_enable),
    .we    (record_park),
    .addr  (store_slot),
    .wdata (store_write_payload[639:512]),
    .rdata (store_read_payload[639:512])
  );

  sram_256x32 u_meta (
    .clk   (core_clk),
    .ce    (store_enable),
    .we    (record_park),
    .addr  (store_slot),
    .wdata (store_write_meta),
    .rdata (store_read_meta)
  );

  // Follow the wake through the read
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= record_wake;
    end
  end

  clock_gate u_wake_gate (
    .clk         (core_clk),
    .enable      (record_wake),
    .test_enable (scan_en),
    .gated_clk   (wake_clk)
  );

  always_ff @(posedge wake_clk) begin
    read_bank  <= record_bank;
    read_entry <= record.entry;
  end

  // Announce the reissue a cycle ahead
  // These registers repeat the read state so that the early outputs stay off the
  // enable tree of the reissue register. A wake record carries the line of the op
  // that wakes, which is the line that its waiter parked on.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reissue_next_valid <= 1'b0;
    end else begin
      reissue_next_valid <= record_wake;
    end
  end

  always_ff @(posedge wake_clk) begin
    reissue_next_bank <= record_bank;
    reissue_next_line <= record.line;
  end

  // Load the reissue register
  // Read data is defined only in the cycle after the read, so it is taken straight
  // from the macros and never held there.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reissue_valid <= 1'b0;
    end else begin
      reissue_valid <= read_pending;
    end
  end

  clock_gate u_reissue_gate (
    .clk         (core_clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (reissue_clk)
  );

  always_ff @(posedge reissue_clk) begin
    reissue_bank  <= read_bank;
    reissue_entry <= read_entry;
    reissue_mask  <= store_read_payload[639:576];
    reissue_cmp   <= store_read_payload[575:512];
    reissue_data  <= store_read_payload[511:0];
    reissue_op    <= store_read_meta[3:0];
    reissue_line  <= store_read_meta[11:4];
    reissue_word  <= store_read_meta[14:12];
    reissue_tag   <= store_read_meta[28:15];
  end

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = 4'b0;

  // Hold the checks from power-up or scan shift until a reset
  // Both leave the registers in any state, and the checks relate registers
  // that agree only once reset has acted. The flop feeds nothing but the
  // checks, so synthesis removes it.
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge core_clk) begin
    if (scan_en) begin
      checks_on <= 1'b0;
    end else if (!core_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Check the early reissue outputs
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    $past(core_rst_n) |-> reissue_valid == $past(reissue_next_valid));
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    $past(core_rst_n) && reissue_valid |-> reissue_bank == $past(reissue_next_bank) && reissue_line == $past(reissue_next_line));

endmodule
