// Request port and issue

module amo_request
  import amo_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         req_enable,
  input  logic [3:0]   sweep_busy,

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

  input  logic         reissue_valid,
  input  logic [1:0]   reissue_bank,
  input  logic [5:0]   reissue_entry,
  input  logic [3:0]   reissue_op,
  input  logic [7:0]   reissue_line,
  input  logic [2:0]   reissue_word,
  input  logic [13:0]  reissue_tag,
  input  logic [63:0]  reissue_cmp,
  input  logic [511:0] reissue_data,
  input  logic [63:0]  reissue_mask,

  output logic [3:0]   issue_valid,
  output logic         issue_reissue,
  output logic [5:0]   issue_entry,
  output logic [3:0]   issue_op,
  output logic [7:0]   issue_line,
  output logic [2:0]   issue_word,
  output logic [13:0]  issue_tag,
  output logic [63:0]  issue_cmp,
  output logic [511:0] issue_data,
  output logic [63:0]  issue_mask,

  output logic         accept_event,
  output logic         core_busy
);

  typedef struct packed {
    logic [1:0]   bank;
    logic [7:0]   line;
    logic [3:0]   op;
    logic [2:0]   word;
    logic [13:0]  tag;
    logic [63:0]  cmp;
    logic [511:0] data;
    logic [63:0]  mask;
  } request_t;

  typedef struct packed {
    logic [1:0]   bank;
    logic [5:0]   entry;
    logic [7:0]   line;
    logic [3:0]   op;
    logic [2:0]   word;
    logic [13:0]  tag;
    logic [63:0]  cmp;
    logic [511:0] data;
    logic [63:0]  mask;
  } reissue_t;

  logic     accept;
  request_t incoming;
  reissue_t woken;

  request_t skid_head;
  request_t skid_spare;
  logic     skid_head_valid;
  logic     skid_spare_valid;
  logic     skid_head_valid_next;
  logic     skid_spare_valid_next;
  logic     skid_pop;

  reissue_t queue_head;
  reissue_t queue_spare;
  logic     queue_head_valid;
  logic     queue_spare_valid;
  logic     queue_pop;
  logic     queue_push;
  logic     straight;

  logic       candidate_valid;
  logic [1:0] candidate_bank;
  logic       queue_clear;
  logic       woken_clear;
  logic       skid_clear;
  logic       spacing_clear;
  logic       issue_go;

  logic       last_valid;
  logic [1:0] last_bank;
  logic [7:0] last_line;

  assign accept = req_valid && req_ready;

  // Fold the owner into the compare field of lock operations
  always_comb begin
    incoming.bank = req_line[1:0];
    incoming.line = req_line[9:2];
    incoming.op   = req_op;
    incoming.word = req_word;
    incoming.tag  = req_tag;
    incoming.data = req_data;
    incoming.mask = req_mask;
    if (req_op == OP_LOCK_ACQUIRE || req_op == OP_LOCK_RELEASE) begin
      incoming.cmp = {48'b0, req_owner};
    end else begin
      incoming.cmp = req_cmp;
    end
  end

  // Build the arriving reissue
  always_comb begin
    woken.bank  = reissue_bank;
    woken.entry = reissue_entry;
    woken.line  = reissue_line;
    woken.op    = reissue_op;
    woken.word  = reissue_word;
    woken.tag   = reissue_tag;
    woken.cmp   = reissue_cmp;
    woken.data  = reissue_data;
    woken.mask  = reissue_mask;
  end

  // Pick the candidate, queued reissue first
  always_comb begin
    issue_reissue  = 1'b1;
    issue_entry    = queue_head.entry;
    issue_op       = queue_head.op;
    issue_line     = queue_head.line;
    issue_word     = queue_head.word;
    issue_tag      = queue_head.tag;
    issue_cmp      = queue_head.cmp;
    issue_data     = queue_head.data;
    issue_mask     = queue_head.mask;
    candidate_bank = queue_head.bank;
    if (!queue_head_valid && reissue_valid) begin
      issue_entry    = woken.entry;
      issue_op       = woken.op;
      issue_line     = woken.line;
      issue_word     = woken.word;
      issue_tag      = woken.tag;
      issue_cmp      = woken.cmp;
      issue_data     = woken.data;
      issue_mask     = woken.mask;
      candidate_bank = woken.bank;
    end else if (!queue_head_valid) begin
      issue_reissue  = 1'b0;
      issue_entry    = '0;
      issue_op       = skid_head.op;
      issue_line     = skid_head.line;
      issue_word     = skid_head.word;
      issue_tag      = skid_head.tag;
      issue_cmp      = skid_head.cmp;
      issue_data     = skid_head.data;
      issue_mask     = skid_head.mask;
      candidate_bank = skid_head.bank;
    end
  end

  assign candidate_valid = queue_head_valid || reissue_valid || skid_head_valid;

  // Apply the spacing rule
  // Each source is compared on its own and the result selected afterwards, to keep the
  // compare off the end of the candidate multiplexer on the way to the far banks.
  assign queue_clear = !(last_valid && last_bank == queue_head.bank && last_line != queue_head.line);
  assign woken_clear = !(last_valid && last_bank == woken.bank && last_line != woken.line);
  assign skid_clear  = !(last_valid && last_bank == skid_head.bank && last_line != skid_head.line);

  always_comb begin
    if (queue_head_valid) begin
      spacing_clear = queue_clear;
    end else if (reissue_valid) begin
      spacing_clear = woken_clear;
    end else begin
      spacing_clear = skid_clear;
    end
  end

  assign issue_go = candidate_valid && spacing_clear;

  always_comb begin
    issue_valid = 4'b0;
    issue_valid[candidate_bank] = issue_go;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= issue_go;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_go) begin
      last_bank <= candidate_bank;
      last_line <= issue_line;
    end
  end

  // Decide pops and pushes
  assign queue_pop  = queue_head_valid && spacing_clear;
  assign straight   = !queue_head_valid && reissue_valid && spacing_clear;
  assign queue_push = reissue_valid && !straight;
  assign skid_pop   = !queue_head_valid && !reissue_valid && skid_head_valid && spacing_clear;

  // Update the reissue queue
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_head_valid  <= 1'b0;
      queue_spare_valid <= 1'b0;
    end else if (!queue_head_valid || queue_pop) begin
      queue_head_valid  <= queue_spare_valid || queue_push;
      queue_spare_valid <= queue_spare_valid && queue_push;
    end else if (queue_push) begin
      queue_spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!queue_head_valid || queue_pop) begin
      if (queue_spare_valid) begin
        queue_head <= queue_spare;
      end else if (queue_push) begin
        queue_head <= woken;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (queue_push && (queue_spare_valid || (queue_head_valid && !queue_pop))) begin
      queue_spare <= woken;
    end
  end

  // Update the skid buffer
  always_comb begin
    if (!skid_head_valid || skid_pop) begin
      skid_head_valid_next  = skid_spare_valid || accept;
      skid_spare_valid_next = skid_spare_valid && accept;
    end else begin
      skid_head_valid_next  = 1'b1;
      skid_spare_valid_next = skid_spare_valid || accept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      skid_head_valid  <= 1'b0;
      skid_spare_valid <= 1'b0;
    end else begin
      skid_head_valid  <= skid_head_valid_next;
      skid_spare_valid <= skid_spare_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!skid_head_valid || skid_pop) begin
      if (skid_spare_valid) begin
        skid_head <= skid_spare;
      end else if (accept) begin
        skid_head <= incoming;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept && (skid_spare_valid || (skid_head_valid && !skid_pop))) begin
      skid_spare <= incoming;
    end
  end

  // Register ready, busy and the accept strobe
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_ready    <= 1'b0;
      core_busy    <= 1'b1;
      accept_event <= 1'b0;
    end else begin
      req_ready    <= req_enable && !(|sweep_busy) && !skid_spare_valid_next;
      core_busy    <= |sweep_busy;
      accept_event <= accept;
    end
  end

  // Check the reissue queue depth
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    !(queue_push && queue_spare_valid && !queue_pop));

endmodule
