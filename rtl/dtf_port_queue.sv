// Four-entry queue of one store port, with lost-store counting and markers.
module dtf_port_queue #(
    parameter int PORT = 0
) (
    input  logic clk,
    input  logic reset,
    input  logic scan_enable,
    input  logic watch_valid,
    input  logic [dtf_pkg::INDEX_BITS-1:0] watch_offset,
    input  logic [dtf_pkg::INDEX_BITS-1:0] watch_operand,
    input  logic [63:0] watch_data,
    input  logic [7:0] watch_be,
    input  logic [3:0] watch_core,
    output logic head_valid,
    output dtf_pkg::entry_t head,
    input  logic grant,
    output logic count_pending,
    output logic [15:0] lost_total
);

  import dtf_pkg::*;

  localparam int SLOTS = QUEUE_DEPTH - 1;  // entries behind the head

  logic [QUEUE_DEPTH-1:0] filled;          // thermometer, bit i: more than i entries
  logic several;
  logic full;
  logic [15:0] pending;
  logic [15:0] pending_stored;
  logic [15:0] pending_plus;
  logic pending_taken;                     // the count left with an entry at the last edge
  logic dropped;                           // a store was dropped at the last edge
  logic [3:0] last_core;                   // core ID of the last dropped store
  logic [SLOTS-1:0] read_slot;             // one-hot, oldest entry behind the head
  logic [SLOTS-1:0] write_slot;            // one-hot, next free slot
  entry_t [SLOTS-1:0] slot_selected;       // slot content where read_slot is set, else zero
  entry_t oldest_slot;
  logic [INDEX_BITS-1:0] watch_index;
  entry_t store_entry;
  entry_t marker_entry;
  entry_t head_next;

  logic meets_full;
  logic store_enters_hold;
  logic head_load_hold;
  logic [QUEUE_DEPTH-1:0] filled_hold;
  logic enters_pop;
  logic [QUEUE_DEPTH-1:0] filled_pop;

  logic head_load;
  logic slot_write;
  logic slot_open;
  logic [SLOTS-1:0] slot_load;
  logic head_clock;

  assign head_valid = filled[0];
  assign several = filled[1];
  assign full = filled[QUEUE_DEPTH-1];
  assign count_pending = |pending;

  // INCOMING ENTRIES
  // The table index wraps at 1,024 words, so a range of more than 1,024 words aliases.
  assign watch_index = watch_offset + watch_operand;
  assign store_entry.index = watch_index;
  assign store_entry.data = watch_data;
  assign store_entry.be = watch_be;
  assign store_entry.core = watch_core;
  assign store_entry.count = pending;
  assign store_entry.marker_only = 1'b0;

  // A marker-only entry goes to word 0 of bank PORT. Its data field is not used.
  assign marker_entry.index = INDEX_BITS'(PORT);
  assign marker_entry.data = watch_data;
  assign marker_entry.be = '0;
  assign marker_entry.core = last_core;
  assign marker_entry.count = pending;
  assign marker_entry.marker_only = 1'b1;

  always_comb begin
    oldest_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      oldest_slot = oldest_slot | slot_selected[i];
    end
  end

  // The head loads only in an empty queue or on a grant, so its data never waits for the grant.
  always_comb begin
    if (several) begin
      head_next = oldest_slot;
    end else if (watch_valid) begin
      head_next = store_entry;
    end else begin
      head_next = marker_entry;
    end
  end

  // NEXT STATE WITHOUT A DEPARTURE
  // A count is pending only while the queue holds entries, because the departure that empties the
  // queue always takes the count along, on a store or on a marker-only entry. So no marker-only
  // entry can enter here.
  assign meets_full = watch_valid && full;
  assign store_enters_hold = watch_valid && !full;
  assign head_load_hold = watch_valid && !head_valid;
  assign filled_hold = store_enters_hold ? {filled[QUEUE_DEPTH-2:0], 1'b1} : filled;

  // NEXT STATE WITH A DEPARTURE
  assign enters_pop = watch_valid || (count_pending && !several);
  assign filled_pop = enters_pop ? filled : {1'b0, filled[QUEUE_DEPTH-1:1]};

  // GRANT SELECT
  // The grant arrives late from the crossbar, so it only picks between precomputed states and
  // reaches no counter.
  assign head_load = grant || head_load_hold;
  assign slot_write = watch_valid && (grant ? several : head_valid && !full);

  // A store that enters a queue of one entry is also written into the free slot when the head
  // leaves at the same edge. The slot stays free, because the write slot does not move, and the
  // slot enables then depend on the grant only in a full queue.
  assign slot_open = watch_valid && head_valid && (!full || grant);
  assign slot_load = slot_open ? write_slot : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= '0;
      read_slot <= SLOTS'(1);
      write_slot <= SLOTS'(1);
    end else begin
      filled <= grant ? filled_pop : filled_hold;
      if (grant && several) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      if (slot_write) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
    end
  end

  // PENDING LOST COUNT
  // The stored count takes every store that meets a full queue as dropped. When a grant at the same
  // edge lets the count leave with an entry instead, pending_taken clears it for the next cycle.
  assign pending = pending_taken ? '0 : pending_stored;
  assign pending_plus = (&pending) ? pending : pending + 16'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_stored <= '0;
      pending_taken <= 1'b0;
    end else begin
      if (store_enters_hold) begin
        pending_stored <= '0;
      end else if (meets_full) begin
        pending_stored <= pending_plus;
      end else begin
        pending_stored <= pending;
      end
      pending_taken <= grant && enters_pop;
    end
  end

  // A store that meets a full queue and is accepted also loads last_core. That is harmless, because
  // a marker-only entry always follows a later drop, which loads it again.
  always_ff @(posedge clk) begin
    if (meets_full) begin
      last_core <= watch_core;
    end
  end

  // LOST TOTAL
  // The total counts a drop one edge late, so the grant reaches only one flop here.
  always_ff @(posedge clk) begin
    if (reset) begin
      dropped <= 1'b0;
      lost_total <= '0;
    end else begin
      dropped <= meets_full && !grant;
      if (dropped && !(&lost_total)) begin
        lost_total <= lost_total + 16'd1;
      end
    end
  end

  // HEAD REGISTER
  dtf_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load),
      .test_enable(scan_enable),
      .gated_clk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= head_next;
  end

  // SLOTS BEHIND THE HEAD
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clock;
    entry_t value;

    dtf_clock_gate u_gate (
        .clk(clk),
        .enable(slot_load[i]),
        .test_enable(scan_enable),
        .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value <= store_entry;
    end

    assign slot_selected[i] = read_slot[i] ? value : '0;
  end

endmodule
