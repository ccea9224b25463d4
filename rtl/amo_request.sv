// Request port and issue

module amo_request
  import amo_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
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
  input  logic         reissue_next_valid,
  input  logic [1:0]   reissue_next_bank,
  input  logic [7:0]   reissue_next_line,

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
    logic [5:0]   entry;
    logic [3:0]   op;
    logic [7:0]   line;
    logic [2:0]   word;
    logic [13:0]  tag;
    logic [63:0]  cmp;
    logic [511:0] data;
    logic [63:0]  mask;
  } payload_t;

  localparam int PAYLOAD_BITS = $bits(payload_t);

  // The select of the issue multiplexer is registered in this many copies, each
  // steering one run of about 21 consecutive payload bits, to keep its load local.
  localparam int SELECT_COPIES = 32;

  logic     accept;
  request_t incoming;

  request_t skid_head;
  request_t skid_spare;
  logic     skid_head_valid;
  logic     skid_spare_valid;
  logic     skid_head_valid_next;
  logic     skid_spare_valid_next;
  logic     skid_pop;
  logic     skid_keep;
  logic     head_load;
  logic     spare_load;
  logic     head_clk;
  logic     spare_clk;
  logic     hold_clk;

  logic [1:0] hold_bank;
  payload_t   hold;
  logic       hold_valid;
  logic       hold_pop;
  logic       hold_keep;
  logic       hold_load;
  logic       hold_enable;
  logic       hold_valid_next;
  logic       straight;

  logic       arriving;
  logic [1:0] arriving_bank;
  logic [7:0] arriving_line;

  payload_t woken_payload;
  payload_t skid_payload;
  payload_t issue_payload;

  logic [SELECT_COPIES-1:0] pick_hold;
  logic [SELECT_COPIES-1:0] pick_woken;
  logic [SELECT_COPIES-1:0] pick_skid;

  logic       current_go;
  logic [1:0] current_bank;
  logic [7:0] current_line;

  logic       choose_hold;
  logic       choose_woken;
  logic       choose_skid;
  logic       next_valid;
  logic [1:0] next_bank;
  logic [7:0] next_line;
  logic       next_clear;
  logic       next_go;

  logic hold_clear;
  logic arriving_clear;
  logic announced_clear;
  logic head_clear;
  logic spare_clear;
  logic incoming_clear;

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

  // Gather the three payload sources
  always_comb begin
    woken_payload.entry = reissue_entry;
    woken_payload.op    = reissue_op;
    woken_payload.line  = reissue_line;
    woken_payload.word  = reissue_word;
    woken_payload.tag   = reissue_tag;
    woken_payload.cmp   = reissue_cmp;
    woken_payload.data  = reissue_data;
    woken_payload.mask  = reissue_mask;
  end

  always_comb begin
    skid_payload.entry = '0;
    skid_payload.op    = skid_head.op;
    skid_payload.line  = skid_head.line;
    skid_payload.word  = skid_head.word;
    skid_payload.tag   = skid_head.tag;
    skid_payload.cmp   = skid_head.cmp;
    skid_payload.data  = skid_head.data;
    skid_payload.mask  = skid_head.mask;
  end

  // Select the issue payload
  always_comb begin
    for (int i = 0; i < PAYLOAD_BITS; i++) begin
      issue_payload[i] = (pick_hold[i * SELECT_COPIES / PAYLOAD_BITS] && hold[i])
                         || (pick_woken[i * SELECT_COPIES / PAYLOAD_BITS] && woken_payload[i])
                         || (pick_skid[i * SELECT_COPIES / PAYLOAD_BITS] && skid_payload[i]);
    end
  end

  assign issue_entry = issue_payload.entry;
  assign issue_op    = issue_payload.op;
  assign issue_line  = issue_payload.line;
  assign issue_word  = issue_payload.word;
  assign issue_tag   = issue_payload.tag;
  assign issue_cmp   = issue_payload.cmp;
  assign issue_data  = issue_payload.data;
  assign issue_mask  = issue_payload.mask;

  // Copy the announced reissue
  // These registers repeat the reissue register's valid, bank and line, so that the
  // choice below starts from local flops and not from the ordering partition's pins.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      arriving <= 1'b0;
    end else begin
      arriving <= reissue_next_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    arriving_bank <= reissue_next_bank;
    arriving_line <= reissue_next_line;
  end

  // Update the hold register
  // A reissue that cannot go straight through waits here for one cycle. Reissues
  // to one bank on different lines arrive at least two cycles apart, so a held
  // reissue always issues at the next edge and one entry is enough.
  assign current_go = hold_pop || straight || skid_pop;
  assign hold_keep  = hold_valid && !hold_pop;
  assign hold_load  = arriving && !straight;

  assign hold_valid_next = hold_keep || hold_load;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold_load) begin
      hold_bank <= arriving_bank;
    end
  end

  // Gate the payload's clock with a registered copy of hold_load, to keep the
  // gate's enable off the path of the choice.
  always_ff @(posedge core_clk) begin
    hold_enable <= reissue_next_valid && !(next_go && choose_woken);
  end

  clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= woken_payload;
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

  assign skid_keep = skid_head_valid && !skid_pop;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      skid_head_valid  <= 1'b0;
      skid_spare_valid <= 1'b0;
    end else begin
      skid_head_valid  <= skid_head_valid_next;
      skid_spare_valid <= skid_spare_valid_next;
    end
  end

  assign head_load  = (!skid_head_valid || skid_pop) && (skid_spare_valid || accept);
  assign spare_load = accept && (skid_spare_valid || (skid_head_valid && !skid_pop));

  clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (core_clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    skid_head <= skid_spare_valid ? skid_spare : incoming;
  end

  always_ff @(posedge spare_clk) begin
    skid_spare <= incoming;
  end

  // Apply the spacing rule to every possible candidate
  // Each one is compared with the op issued at the coming edge before the choice,
  // which then only selects a result.
  assign hold_clear      = !(current_go && current_bank == hold_bank && current_line != hold.line);
  assign arriving_clear  = !(current_go && current_bank == arriving_bank && current_line != arriving_line);
  assign announced_clear = !(current_go && current_bank == reissue_next_bank && current_line != reissue_next_line);
  assign head_clear      = !(current_go && current_bank == skid_head.bank && current_line != skid_head.line);
  assign spare_clear     = !(current_go && current_bank == skid_spare.bank && current_line != skid_spare.line);
  assign incoming_clear  = !(current_go && current_bank == incoming.bank && current_line != incoming.line);

  // Choose the next cycle's candidate, a held reissue first
  // Every input here describes the cycle that the coming edge starts, so the choice
  // and the bank valids can be registered at that edge.
  always_comb begin
    choose_hold  = 1'b0;
    choose_woken = 1'b0;
    choose_skid  = 1'b0;
    if (hold_valid_next) begin
      choose_hold = 1'b1;
      next_valid  = 1'b1;
      if (hold_load) begin
        next_bank  = arriving_bank;
        next_line  = arriving_line;
        next_clear = arriving_clear;
      end else begin
        next_bank  = hold_bank;
        next_line  = hold.line;
        next_clear = hold_clear;
      end
    end else if (reissue_next_valid) begin
      choose_woken = 1'b1;
      next_valid   = 1'b1;
      next_bank    = reissue_next_bank;
      next_line    = reissue_next_line;
      next_clear   = announced_clear;
    end else begin
      choose_skid = 1'b1;
      next_valid  = skid_head_valid_next;
      if (skid_keep) begin
        next_bank  = skid_head.bank;
        next_line  = skid_head.line;
        next_clear = head_clear;
      end else if (skid_spare_valid) begin
        next_bank  = skid_spare.bank;
        next_line  = skid_spare.line;
        next_clear = spare_clear;
      end else begin
        next_bank  = incoming.bank;
        next_line  = incoming.line;
        next_clear = incoming_clear;
      end
    end
  end

  assign next_go = next_valid && next_clear;

  // Register the choice
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_valid <= 4'b0;
      hold_pop    <= 1'b0;
      straight    <= 1'b0;
      skid_pop    <= 1'b0;
    end else begin
      issue_valid            <= 4'b0;
      issue_valid[next_bank] <= next_go;
      hold_pop               <= next_go && choose_hold;
      straight               <= next_go && choose_woken;
      skid_pop               <= next_go && choose_skid;
    end
  end

  always_ff @(posedge core_clk) begin
    pick_hold     <= {SELECT_COPIES{choose_hold}};
    pick_woken    <= {SELECT_COPIES{choose_woken}};
    pick_skid     <= {SELECT_COPIES{choose_skid}};
    issue_reissue <= !choose_skid;
  end

  always_ff @(posedge core_clk) begin
    current_bank <= next_bank;
    current_line <= next_line;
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

  // Check the hold register and the registered choice
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    !(hold_keep && arriving));
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    arriving == reissue_valid);
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    arriving |-> arriving_bank == reissue_bank && arriving_line == reissue_line);
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    $past(core_rst_n) |-> hold_enable == hold_load);
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    hold_pop |-> hold_valid);
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    straight |-> reissue_valid && !hold_valid);
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    skid_pop |-> skid_head_valid && !hold_valid && !reissue_valid);

endmodule
