// Bank waiter table

module amo_bank_waiters #(
  parameter int WAITERS = 64
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // entry of the operation in execute
  input  logic [5:0]         entry,
  output logic [5:0]         entry_next,
  output logic [5:0]         entry_prev,
  output logic               entry_free,
  output logic               entry_in_flight,

  // lowest free entry
  output logic               offer_valid,
  output logic [5:0]         offer,

  // state changes
  input  logic               take_offer,
  input  logic               free_entry,
  input  logic               settle_entry,
  input  logic               wake,
  input  logic [5:0]         wake_entry,

  // link changes
  input  logic               next_write,
  input  logic [5:0]         next_entry,
  input  logic [5:0]         next_value,
  input  logic               prev_write,
  input  logic [5:0]         prev_entry,
  input  logic [5:0]         prev_value,

  output logic [WAITERS-1:0] free_map
);

  logic [WAITERS-1:0] free_q;
  logic [WAITERS-1:0] in_flight_q;
  logic [5:0]         next_q [WAITERS];
  logic [5:0]         prev_q [WAITERS];
  logic [5:0]         offer_q;
  logic               offer_valid_q;

  logic [WAITERS-1:0] others_free;
  logic [5:0]         second;
  logic               second_valid;
  logic [5:0]         offer_d;
  logic               offer_valid_d;

  // read the executing entry
  assign entry_next = next_q[entry];
  assign entry_prev = prev_q[entry];
  assign entry_free = free_q[entry];
  assign entry_in_flight = in_flight_q[entry];

  assign offer = offer_q;
  assign offer_valid = offer_valid_q;
  assign free_map = free_q;

  // find the lowest free entry behind the one on offer
  // The offer is kept one allocation ahead so that the priority encoder
  // works on registered state only and stays out of the execute loop.
  always_comb begin
    others_free = free_q;
    others_free[offer_q] = 1'b0;
    second_valid = |others_free;
    second = '0;
    for (int i = WAITERS - 1; i >= 0; i--) begin
      if (others_free[i]) begin
        second = 6'(i);
      end
    end
  end

  // choose the next offer
  always_comb begin
    offer_d = offer_q;
    offer_valid_d = offer_valid_q;
    if (take_offer) begin
      offer_d = second;
      offer_valid_d = second_valid;
    end else if (free_entry) begin
      if (!offer_valid_q || entry < offer_q) begin
        offer_d = entry;
      end
      offer_valid_d = 1'b1;
    end
  end

  // update entry states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      in_flight_q <= '0;
      offer_q <= '0;
      offer_valid_q <= 1'b1;
    end else begin
      offer_q <= offer_d;
      offer_valid_q <= offer_valid_d;
      if (take_offer) begin
        free_q[offer_q] <= 1'b0;
      end
      if (free_entry) begin
        free_q[entry] <= 1'b1;
        in_flight_q[entry] <= 1'b0;
      end
      if (settle_entry) begin
        in_flight_q[entry] <= 1'b0;
      end
      if (wake) begin
        in_flight_q[wake_entry] <= 1'b1;
      end
    end
  end

  // update links
  // Links of free entries and the ends of a queue are never read, so the
  // pointers need no reset.
  always_ff @(posedge clk) begin
    if (next_write) begin
      next_q[next_entry] <= next_value;
    end
    if (prev_write) begin
      prev_q[prev_entry] <= prev_value;
    end
  end

  // Hold the checks from power-up or scan shift until a reset
  // Both leave the registers in any state, and the checks relate registers
  // that agree only once reset has acted. The flop feeds nothing but the
  // checks, so synthesis removes it.
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      checks_on <= 1'b0;
    end else if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // check the table
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    offer_valid_q == (|free_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    offer_valid_q |-> free_q[offer_q]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    offer_valid_q |-> ((free_q & ((WAITERS'(1) << offer_q) - WAITERS'(1))) == '0));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    (free_q & in_flight_q) == '0);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    take_offer |-> offer_valid_q && !free_entry);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    free_entry |-> !free_q[entry] && in_flight_q[entry]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    settle_entry |-> in_flight_q[entry]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    wake |-> !free_q[wake_entry] && !(free_entry && wake_entry == entry));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0 || !checks_on)
    wake && in_flight_q[wake_entry] |-> settle_entry && wake_entry == entry);

endmodule
