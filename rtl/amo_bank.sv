// Bank partition

module amo_bank
  import amo_pkg::*;
#(
  parameter int WAITERS = 64
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         issue_valid,
  input  logic         issue_reissue,
  input  logic [5:0]   issue_entry,
  input  logic [3:0]   issue_op,
  input  logic [7:0]   issue_line,
  input  logic [2:0]   issue_word,
  input  logic [13:0]  issue_tag,
  input  logic [63:0]  issue_cmp,
  input  logic [511:0] issue_data,
  input  logic [63:0]  issue_mask,

  output logic         rec_valid,
  output logic         rec_rsp,
  output logic         rec_park,
  output logic         rec_wake,
  output logic [3:0]   rec_status,
  output logic [13:0]  rec_tag,
  output logic [511:0] rec_data,
  output logic [3:0]   rec_op,
  output logic [7:0]   rec_line,
  output logic [2:0]   rec_word,
  output logic [63:0]  rec_cmp,
  output logic [63:0]  rec_mask,
  output logic [5:0]   rec_entry,

  output logic         sweep_busy
);

  // input register
  logic         in_valid;
  logic         in_hit;
  logic         in_reissue;
  logic [5:0]   in_entry;
  logic [3:0]   in_op;
  logic [7:0]   in_line;
  logic [2:0]   in_word;
  logic [13:0]  in_tag;
  logic [63:0]  in_cmp;
  logic [511:0] in_data;
  logic [63:0]  in_mask;
  logic         in_line_known;
  logic         issue_hit;
  logic         input_clk;

  // SRAM access stage
  logic         access_valid;
  logic         access_miss;
  logic         access_reissue;
  logic [5:0]   access_entry;
  logic [3:0]   access_op;
  logic [7:0]   access_line;
  logic [2:0]   access_word;
  logic [13:0]  access_tag;
  logic [63:0]  access_cmp;
  logic [511:0] access_data;
  logic [63:0]  access_mask;
  logic [3:0]   access_touch;
  logic         access_clk;

  // operand stage, executed in the following cycle
  logic         operand_valid;
  logic         operand_miss;
  logic [3:0]   operand_touch;
  logic         operand_reissue;
  logic [5:0]   operand_entry;
  logic [3:0]   operand_op;
  logic [7:0]   operand_line;
  logic [2:0]   operand_word;
  logic [13:0]  operand_tag;
  logic [63:0]  operand_cmp;
  logic [511:0] operand_data;
  logic [63:0]  operand_mask;
  logic         operand_clk;
  logic [511:0] read_data;
  logic [31:0]  read_meta;
  logic         read_clk;

  // SRAM ports
  logic [7:0]   memory_address;
  logic [3:0]   memory_data_enable;
  logic         memory_meta_enable;
  logic         memory_write;
  logic [511:0] memory_rdata;
  logic [31:0]  memory_meta_rdata;

  // line register
  logic [511:0] cache_data;
  logic [31:0]  cache_meta;
  logic [7:0]   cache_line;
  logic [4:0]   cache_dirty;
  logic [4:0]   cache_dirty_d;
  logic [3:0]   cache_clk;
  logic         cache_load;
  logic [7:0]   cache_line_d;

  // reset sweep
  logic         sweep_flush;
  logic [7:0]   sweep_address;

  // execute
  logic [511:0] source_data;
  logic [31:0]  source_meta;
  logic [511:0] result_data;
  logic [31:0]  result_meta;
  logic         line_written;
  logic         meta_touched;
  logic         result_rsp;
  logic         result_park;
  logic [3:0]   result_status;
  logic [5:0]   result_entry;
  logic         result_word;
  logic         result_line;

  // waiter table
  logic [5:0]   entry_next;
  logic [5:0]   entry_prev;
  logic         entry_free;
  logic         entry_in_flight;
  logic         offer_valid;
  logic [5:0]   offer;
  logic         take_offer;
  logic         free_entry;
  logic         settle_entry;
  logic         wake;
  logic [5:0]   wake_entry;
  logic         next_write;
  logic [5:0]   next_entry;
  logic [5:0]   next_value;
  logic         prev_write;
  logic [5:0]   prev_entry;
  logic [5:0]   prev_value;
  logic [WAITERS-1:0] free_map;

  // execute register
  logic         exec_valid;
  logic         exec_rsp;
  logic         exec_park;
  logic         exec_wake;
  logic [3:0]   exec_status;
  logic [5:0]   exec_entry;
  logic         exec_word_data;
  logic         exec_line_data;
  logic [511:0] exec_data;
  logic [3:0]   exec_op;
  logic [7:0]   exec_line;
  logic [2:0]   exec_word;
  logic [13:0]  exec_tag;
  logic [63:0]  exec_cmp;
  logic [63:0]  exec_mask;
  logic         exec_clk;
  logic [511:0] record_data;
  logic         record_clk;

  assign scan_out = '0;

  // compare the issued line with the line register
  // The previous operation's line is the one the line register will hold when
  // this operation executes, so a match needs no SRAM read.
  assign issue_hit = in_line_known && issue_line == in_line;

  // load the input register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      in_line_known <= 1'b0;
    end else begin
      in_valid <= issue_valid;
      if (issue_valid) begin
        in_line_known <= 1'b1;
      end
    end
  end

  clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_hit <= issue_hit;
    in_reissue <= issue_reissue;
    in_entry <= issue_entry;
    in_op <= issue_op;
    in_line <= issue_line;
    in_word <= issue_word;
    in_tag <= issue_tag;
    in_cmp <= issue_cmp;
    in_data <= issue_data;
    in_mask <= issue_mask;
  end

  // pass the operation past the SRAM access
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= in_valid;
    end
  end

  clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_miss <= !in_hit;
    access_reissue <= in_reissue;
    access_entry <= in_entry;
    access_op <= in_op;
    access_line <= in_line;
    access_word <= in_word;
    access_tag <= in_tag;
    access_cmp <= in_cmp;
    access_data <= in_data;
    access_mask <= in_mask;
  end

  // find the quarters that the operation can write
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (access_op == OP_SWAP_LINE) begin
        access_touch[q] = |access_mask[16 * q +: 16];
      end else if (access_op == OP_CAS || access_op == OP_CAS_WAIT || access_op == OP_SWAP_WORD) begin
        access_touch[q] = access_word[2:1] == 2'(q);
      end else begin
        access_touch[q] = 1'b0;
      end
    end
  end

  // load the operand stage
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= access_valid;
    end
  end

  clock_gate u_operand_gate (
    .clk         (core_clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_miss <= access_miss;
    operand_touch <= access_touch;
    operand_reissue <= access_reissue;
    operand_entry <= access_entry;
    operand_op <= access_op;
    operand_line <= access_line;
    operand_word <= access_word;
    operand_tag <= access_tag;
    operand_cmp <= access_cmp;
    operand_data <= access_data;
    operand_mask <= access_mask;
  end

  // register the SRAM read data
  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (access_valid && access_miss),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= memory_rdata;
    read_meta <= memory_meta_rdata;
  end

  // step the reset sweep
  // After a core reset the line register is written back first, because it
  // keeps its contents through the reset, and then every metadata word is cleared.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweep_busy <= 1'b1;
      sweep_flush <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_flush) begin
      sweep_flush <= 1'b0;
    end else if (sweep_busy) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  // drive the SRAM controls from registers
  // A read for the issued line is set up at the input edge and sampled one
  // edge later. A write-back is set up one edge after a missing operation
  // enters, in the free SRAM cycle that the spacing rule leaves behind it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      memory_data_enable <= '0;
      memory_meta_enable <= 1'b0;
      memory_write <= 1'b0;
    end else if (sweep_flush) begin
      memory_data_enable <= cache_dirty[3:0];
      memory_meta_enable <= 1'b0;
      memory_write <= 1'b1;
    end else if (sweep_busy) begin
      memory_data_enable <= '0;
      memory_meta_enable <= 1'b1;
      memory_write <= 1'b1;
    end else if (issue_valid && !issue_hit) begin
      memory_data_enable <= '1;
      memory_meta_enable <= 1'b1;
      memory_write <= 1'b0;
    end else if (in_valid && !in_hit) begin
      memory_data_enable <= cache_dirty_d[3:0];
      memory_meta_enable <= cache_dirty_d[4];
      memory_write <= 1'b1;
    end else begin
      memory_data_enable <= '0;
      memory_meta_enable <= 1'b0;
      memory_write <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sweep_flush) begin
      memory_address <= cache_line;
    end else if (sweep_busy) begin
      memory_address <= sweep_address;
    end else if (issue_valid && !issue_hit) begin
      memory_address <= issue_line;
    end else begin
      memory_address <= cache_line_d;
    end
  end

  // place the line SRAMs, one quarter of the line each
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    sram_256x128 u_data (
      .clk   (core_clk),
      .ce    (memory_data_enable[q]),
      .we    (memory_write),
      .addr  (memory_address),
      .wdata (cache_data[128 * q +: 128]),
      .rdata (memory_rdata[128 * q +: 128])
    );
  end

  sram_256x32 u_meta (
    .clk   (core_clk),
    .ce    (memory_meta_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (cache_meta),
    .rdata (memory_meta_rdata)
  );

  // select the line to execute on
  assign source_data = operand_miss ? read_data : cache_data;
  assign source_meta = operand_miss ? read_meta : cache_meta;

  amo_bank_execute u_execute (
    .valid        (operand_valid),
    .reissue      (operand_reissue),
    .entry        (operand_entry),
    .op           (operand_op),
    .word         (operand_word),
    .cmp          (operand_cmp),
    .data         (operand_data),
    .mask         (operand_mask),
    .line_in      (source_data),
    .meta_in      (source_meta),
    .entry_next   (entry_next),
    .entry_prev   (entry_prev),
    .offer_valid  (offer_valid),
    .offer        (offer),
    .take_offer   (take_offer),
    .free_entry   (free_entry),
    .settle_entry (settle_entry),
    .wake         (wake),
    .wake_entry   (wake_entry),
    .next_write   (next_write),
    .next_entry   (next_entry),
    .next_value   (next_value),
    .prev_write   (prev_write),
    .prev_entry   (prev_entry),
    .prev_value   (prev_value),
    .line_out     (result_data),
    .meta_out     (result_meta),
    .line_written (line_written),
    .meta_touched (meta_touched),
    .rsp          (result_rsp),
    .park         (result_park),
    .status       (result_status),
    .record_entry (result_entry),
    .record_word  (result_word),
    .record_line  (result_line)
  );

  amo_bank_waiters #(
    .WAITERS (WAITERS)
  ) u_waiters (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .entry           (operand_entry),
    .entry_next      (entry_next),
    .entry_prev      (entry_prev),
    .entry_free      (entry_free),
    .entry_in_flight (entry_in_flight),
    .offer_valid     (offer_valid),
    .offer           (offer),
    .take_offer      (take_offer),
    .free_entry      (free_entry),
    .settle_entry    (settle_entry),
    .wake            (wake),
    .wake_entry      (wake_entry),
    .next_write      (next_write),
    .next_entry      (next_entry),
    .next_value      (next_value),
    .prev_write      (prev_write),
    .prev_entry      (prev_entry),
    .prev_value      (prev_value),
    .free_map        (free_map)
  );

  // update the line register
  // Line, data and dirty bits have no reset, so that a write held here
  // survives a core reset and reaches the SRAM at the start of the sweep.
  assign cache_load = operand_valid && core_rst_n;
  assign cache_line_d = cache_load ? operand_line : cache_line;

  always_comb begin
    cache_dirty_d = cache_dirty;
    if (core_rst_n && sweep_flush) begin
      cache_dirty_d = '0;
    end else if (cache_load) begin
      if (operand_miss) begin
        cache_dirty_d = '0;
      end
      cache_dirty_d[3:0] = cache_dirty_d[3:0] | (operand_touch & {4{line_written}});
      cache_dirty_d[4] = cache_dirty_d[4] || meta_touched;
    end
  end

  always_ff @(posedge core_clk) begin
    cache_line <= cache_line_d;
    cache_dirty <= cache_dirty_d;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cache_meta <= '0;
    end else if (operand_valid) begin
      cache_meta <= result_meta;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_cache
    logic [127:0] quarter;

    clock_gate u_cache_gate (
      .clk         (core_clk),
      .enable      (cache_load && (operand_miss || operand_touch[q])),
      .test_enable (scan_en),
      .gated_clk   (cache_clk[q])
    );

    always_ff @(posedge cache_clk[q]) begin
      quarter <= result_data[128 * q +: 128];
    end

    assign cache_data[128 * q +: 128] = quarter;
  end

  // load the execute register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      exec_valid <= 1'b0;
      exec_rsp <= 1'b0;
      exec_park <= 1'b0;
      exec_wake <= 1'b0;
    end else begin
      exec_valid <= operand_valid;
      exec_rsp <= operand_valid && result_rsp;
      exec_park <= operand_valid && result_park;
      exec_wake <= wake;
    end
  end

  clock_gate u_exec_gate (
    .clk         (core_clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (exec_clk)
  );

  always_ff @(posedge exec_clk) begin
    exec_status <= result_status;
    exec_entry <= result_entry;
    exec_word_data <= result_word;
    exec_line_data <= result_line;
    exec_data <= result_park ? operand_data : source_data;
    exec_op <= operand_op;
    exec_line <= operand_line;
    exec_word <= operand_word;
    exec_tag <= operand_tag;
    exec_cmp <= operand_cmp;
    exec_mask <= operand_mask;
  end

  // shape the response data
  always_comb begin
    if (exec_line_data) begin
      record_data = exec_data;
    end else if (exec_word_data) begin
      record_data = '0;
      record_data[63:0] = exec_data[64 * exec_word +: 64];
    end else begin
      record_data = '0;
    end
  end

  // load the result register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rec_valid <= 1'b0;
      rec_rsp <= 1'b0;
      rec_park <= 1'b0;
      rec_wake <= 1'b0;
    end else begin
      rec_valid <= exec_valid;
      rec_rsp <= exec_rsp;
      rec_park <= exec_park;
      rec_wake <= exec_wake;
    end
  end

  clock_gate u_record_gate (
    .clk         (core_clk),
    .enable      (exec_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_status <= exec_status;
    rec_entry <= exec_entry;
    rec_data <= record_data;
    rec_op <= exec_op;
    rec_line <= exec_line;
    rec_word <= exec_word;
    rec_tag <= exec_tag;
    rec_cmp <= exec_cmp;
    rec_mask <= exec_mask;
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
    end else if (!core_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // check the issue discipline
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    issue_valid |-> !sweep_busy);
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    issue_valid && in_valid |-> issue_line == in_line);
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    issue_valid && issue_reissue |-> issue_op == OP_LOCK_ACQUIRE || issue_op == OP_CAS_WAIT);

  // check the queue at execute
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    operand_valid |-> source_meta[31:29] <= Q_CAS_RESCAN);
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    operand_valid && source_meta[31:29] != Q_EMPTY |-> !free_map[source_meta[22:17]] && !free_map[source_meta[28:23]]);
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    operand_valid && operand_reissue |-> !entry_free && entry_in_flight);
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    operand_valid && operand_reissue && operand_op == OP_LOCK_ACQUIRE |-> source_meta[31:29] == Q_LOCK_HANDOFF && source_meta[22:17] == operand_entry);
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    operand_valid && operand_reissue && operand_op == OP_CAS_WAIT |-> source_meta[31:29] == Q_CAS_PASS || source_meta[31:29] == Q_CAS_RESCAN);
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    wake && !operand_reissue |-> source_meta[31:29] == Q_CAS || source_meta[31:29] == Q_LOCK);
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    !(exec_park && exec_wake));

endmodule
