// Bank execute logic

module amo_bank_execute
  import amo_pkg::*;
(
  input  logic         valid,
  input  logic         reissue,
  input  logic [5:0]   entry,
  input  logic [3:0]   op,
  input  logic [2:0]   word,
  input  logic [63:0]  cmp,
  input  logic [511:0] data,
  input  logic [63:0]  mask,
  input  logic [511:0] line_in,
  input  logic [31:0]  meta_in,

  // waiter table
  input  logic [5:0]   entry_next,
  input  logic [5:0]   entry_prev,
  input  logic         offer_valid,
  input  logic [5:0]   offer,
  output logic         take_offer,
  output logic         free_entry,
  output logic         settle_entry,
  output logic         wake,
  output logic [5:0]   wake_entry,
  output logic         next_write,
  output logic [5:0]   next_entry,
  output logic [5:0]   next_value,
  output logic         prev_write,
  output logic [5:0]   prev_entry,
  output logic [5:0]   prev_value,

  // new line state
  output logic [511:0] line_out,
  output logic [31:0]  meta_out,
  output logic         line_written,
  output logic         meta_touched,

  // record
  output logic         rsp,
  output logic         park,
  output logic [3:0]   status,
  output logic [5:0]   record_entry,
  output logic         record_word,
  output logic         record_line
);

  logic is_cas;
  logic is_cas_wait;
  logic is_swap_word;
  logic is_swap_line;
  logic is_acquire;
  logic is_release;
  logic is_compare;

  logic [7:0]  word_select;
  logic [7:0]  word_equal;
  logic [7:0]  word_write;
  logic [63:0] byte_base;
  logic [63:0] byte_enable;
  logic        compare_hit;
  logic        write_done;

  logic        lock;
  logic [15:0] owner;
  logic [5:0]  head;
  logic [5:0]  tail;
  logic [2:0]  qstate;
  logic        lock_d;
  logic [15:0] owner_d;
  logic [5:0]  head_d;
  logic [5:0]  tail_d;
  logic [2:0]  qstate_d;

  logic        queue_empty;
  logic        lock_kind;
  logic        cas_kind;
  logic        at_head;
  logic        at_tail;
  logic        owner_match;

  logic        take;
  logic        release_now;
  logic        settle;
  logic        wake_now;
  logic [5:0]  wake_target;
  logic        link_next;
  logic        link_prev;

  // decode the operation
  assign is_cas = op == OP_CAS;
  assign is_cas_wait = op == OP_CAS_WAIT;
  assign is_swap_word = op == OP_SWAP_WORD;
  assign is_swap_line = op == OP_SWAP_LINE;
  assign is_acquire = op == OP_LOCK_ACQUIRE;
  assign is_release = op == OP_LOCK_RELEASE;
  assign is_compare = is_cas || is_cas_wait;

  // compare every word of the line
  // All eight compares run in parallel so that the word select is taken
  // from registers and only a one-bit select follows the compare.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      word_select[k] = word == 3'(k);
      word_equal[k] = line_in[64 * k +: 64] == cmp;
      word_write[k] = !is_compare || word_equal[k];
    end
  end

  assign compare_hit = |(word_select & word_equal);
  assign write_done = is_swap_word || is_swap_line || (is_compare && compare_hit);
  assign line_written = write_done;

  // merge the written bytes
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      if (is_swap_line) begin
        byte_base[b] = mask[b];
      end else if (is_swap_word) begin
        byte_base[b] = word_select[b / 8] && mask[b % 8];
      end else begin
        byte_base[b] = word_select[b / 8] && is_compare;
      end
      byte_enable[b] = byte_base[b] && word_write[b / 8];
      if (!byte_enable[b]) begin
        line_out[8 * b +: 8] = line_in[8 * b +: 8];
      end else if (is_swap_line) begin
        line_out[8 * b +: 8] = data[8 * b +: 8];
      end else begin
        line_out[8 * b +: 8] = data[8 * (b % 8) +: 8];
      end
    end
  end

  // unpack the metadata word
  assign lock = meta_in[0];
  assign owner = meta_in[16:1];
  assign head = meta_in[22:17];
  assign tail = meta_in[28:23];
  assign qstate = meta_in[31:29];

  assign queue_empty = qstate == Q_EMPTY;
  assign lock_kind = qstate == Q_EMPTY || qstate == Q_LOCK || qstate == Q_LOCK_HANDOFF;
  assign cas_kind = qstate == Q_EMPTY || qstate == Q_CAS || qstate == Q_CAS_PASS || qstate == Q_CAS_RESCAN;
  assign at_head = head == entry;
  assign at_tail = tail == entry;
  assign owner_match = owner == cmp[OWNER_BITS-1:0];

  // apply the lock and queue rules
  always_comb begin
    lock_d = lock;
    owner_d = owner;
    head_d = head;
    tail_d = tail;
    qstate_d = qstate;
    rsp = 1'b0;
    park = 1'b0;
    status = ST_OK;
    record_word = 1'b0;
    record_line = 1'b0;
    take = 1'b0;
    release_now = 1'b0;
    settle = 1'b0;
    wake_now = 1'b0;
    wake_target = head;
    link_next = 1'b0;
    next_entry = tail;
    next_value = offer;
    link_prev = 1'b0;
    prev_entry = offer;
    prev_value = tail;

    if (reissue && is_acquire) begin
      // grant the lock to the head after a hand-off
      rsp = 1'b1;
      status = ST_GRANTED;
      lock_d = 1'b1;
      owner_d = cmp[OWNER_BITS-1:0];
      release_now = 1'b1;
      if (at_tail) begin
        qstate_d = Q_EMPTY;
        head_d = '0;
        tail_d = '0;
      end else begin
        qstate_d = Q_LOCK;
        head_d = entry_next;
      end
    end else if (reissue && is_cas_wait) begin
      if (compare_hit) begin
        // unlink the winner and restart the pass from the head
        rsp = 1'b1;
        status = ST_OK;
        record_word = 1'b1;
        release_now = 1'b1;
        if (at_head && at_tail) begin
          qstate_d = Q_EMPTY;
          head_d = '0;
          tail_d = '0;
        end else if (at_head) begin
          qstate_d = Q_CAS_PASS;
          head_d = entry_next;
          wake_now = 1'b1;
          wake_target = entry_next;
        end else begin
          qstate_d = Q_CAS_PASS;
          wake_now = 1'b1;
          wake_target = head;
          link_next = 1'b1;
          next_entry = entry_prev;
          next_value = entry_next;
          if (at_tail) begin
            tail_d = entry_prev;
          end else begin
            link_prev = 1'b1;
            prev_entry = entry_next;
            prev_value = entry_prev;
          end
        end
      end else begin
        // keep the loser in place and pass the turn on
        settle = 1'b1;
        if (!at_tail) begin
          wake_now = 1'b1;
          wake_target = entry_next;
        end else if (qstate == Q_CAS_RESCAN) begin
          qstate_d = Q_CAS_PASS;
          wake_now = 1'b1;
          wake_target = head;
        end else begin
          qstate_d = Q_CAS;
        end
      end
    end else if (is_acquire) begin
      if (!lock && queue_empty) begin
        rsp = 1'b1;
        status = ST_GRANTED;
        lock_d = 1'b1;
        owner_d = cmp[OWNER_BITS-1:0];
      end else if (lock_kind && offer_valid) begin
        take = 1'b1;
        if (queue_empty) begin
          qstate_d = Q_LOCK;
        end
      end else begin
        rsp = 1'b1;
        status = ST_RETRY;
      end
    end else if (is_release) begin
      rsp = 1'b1;
      if (lock && qstate != Q_LOCK_HANDOFF && owner_match) begin
        status = ST_OK;
        owner_d = '0;
        if (qstate == Q_LOCK) begin
          qstate_d = Q_LOCK_HANDOFF;
          wake_now = 1'b1;
          wake_target = head;
        end else begin
          lock_d = 1'b0;
        end
      end else begin
        status = ST_ERROR;
      end
    end else if (is_compare || is_swap_word || is_swap_line) begin
      if (write_done) begin
        rsp = 1'b1;
        status = ST_OK;
        record_word = !is_swap_line;
        record_line = is_swap_line;
        if (qstate == Q_CAS) begin
          qstate_d = Q_CAS_PASS;
          wake_now = 1'b1;
          wake_target = head;
        end else if (qstate == Q_CAS_PASS) begin
          qstate_d = Q_CAS_RESCAN;
        end
      end else if (is_cas) begin
        rsp = 1'b1;
        status = ST_CAS_FAIL;
        record_word = 1'b1;
      end else if (cas_kind && offer_valid) begin
        take = 1'b1;
        if (queue_empty) begin
          qstate_d = Q_CAS;
        end
      end else begin
        rsp = 1'b1;
        status = ST_RETRY;
      end
    end else begin
      rsp = 1'b1;
      status = ST_ERROR;
    end

    // append a parked attempt at the tail
    if (take) begin
      park = 1'b1;
      record_line = 1'b1;
      tail_d = offer;
      if (queue_empty) begin
        head_d = offer;
      end else begin
        link_next = 1'b1;
        link_prev = 1'b1;
      end
    end
  end

  // pack the metadata word
  assign meta_out = {qstate_d, tail_d, head_d, owner_d, lock_d};
  assign meta_touched = is_acquire || is_release || is_cas_wait || qstate == Q_CAS || qstate == Q_CAS_PASS;

  // drive the table only for a valid operation
  assign take_offer = valid && take;
  assign free_entry = valid && release_now;
  assign settle_entry = valid && settle;
  assign wake = valid && wake_now;
  assign wake_entry = wake_target;
  assign next_write = valid && link_next;
  assign prev_write = valid && link_prev;

  // name the entry carried by the record
  always_comb begin
    if (take) begin
      record_entry = offer;
    end else if (wake_now) begin
      record_entry = wake_target;
    end else begin
      record_entry = '0;
    end
  end

endmodule
