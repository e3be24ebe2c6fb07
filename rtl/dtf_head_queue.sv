// Head queue of one bank at the arbiter: head, next and prefetch registers.
module dtf_head_queue (
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,

  // BANK
  input  logic message_valid,
  input  logic [127:0] message,
  input  logic [127:0] queue_data,
  output logic queue_read,
  output logic queue_skip,

  // ARBITER
  input  logic pop,
  output logic head_valid,
  output logic [127:0] head,
  output logic head_next_valid,
  output logic head_from_message,
  output logic unordered,
  output logic [43:0] candidate_key,
  output logic [43:0] standing_key,
  output logic waiting,
  output logic empty
);

  logic next_valid_q;
  logic [127:0] next_q;
  logic prefetch_valid_q;
  logic [127:0] prefetch_q;
  logic pending_q;
  logic [6:0] unread_q;

  logic keep_head;
  logic [1:0] kept;
  logic [1:0] message_slot;
  logic message_in_reach;
  logic [127:0] successor;
  logic [43:0] head_next_key;
  logic [43:0] next_next_key;
  logic [43:0] prefetch_next_key;
  logic [43:0] slot_next_key;
  logic next_keep;
  logic next_from_prefetch;
  logic next_from_queue;
  logic next_from_message;
  logic next_next_valid;
  logic [127:0] next_next;
  logic prefetch_keep;
  logic prefetch_from_queue;
  logic prefetch_from_message;
  logic prefetch_next_valid;
  logic [127:0] prefetch_next;
  logic head_enable;
  logic next_enable;
  logic prefetch_enable;
  logic head_gated_clk;
  logic next_gated_clk;
  logic prefetch_gated_clk;

  // ORDER AND SPACE
  // The queue is head, next and prefetch in that order, then the read data in flight, the unread
  // survivor-queue entries and the bank's message register. Entries close up after a pop. Read
  // data lands behind the kept entries but never in the head, so no macro output feeds the age
  // compare; while anything waits behind, at least one entry is kept, so no gap opens at the head.
  assign keep_head = head_valid & ~pop;
  assign kept = {1'b0, keep_head} + {1'b0, next_valid_q} + {1'b0, prefetch_valid_q};
  assign message_slot = kept + {1'b0, pending_q} + {1'b0, pending_q & (kept == 2'd0)};
  assign message_in_reach = pending_q ? ~kept[1] : (kept != 2'd3);
  assign queue_skip = message_valid & (unread_q == 7'd0) & message_in_reach;

  // A read is issued only if its data has a free slot one edge later even without a pop.
  assign queue_read = (unread_q != 7'd0) & ({1'b0, kept} + {2'b00, pending_q} <= 3'd2);

  // HEAD
  // The successor takes the head when the head leaves or is empty; it does not depend on the pop.
  assign head_from_message = queue_skip & (message_slot == 2'd0);
  assign successor = next_valid_q ? next_q : prefetch_valid_q ? prefetch_q : message;
  assign head_next_valid = (kept != 2'd0) | head_from_message;
  assign head_enable = ~keep_head & (next_valid_q | prefetch_valid_q | message_valid);

  // NEXT
  assign next_keep = keep_head & next_valid_q;
  assign next_from_prefetch = prefetch_valid_q & (keep_head ^ next_valid_q);
  assign next_from_queue = pending_q & ~kept[1];
  assign next_from_message = queue_skip & (message_slot == 2'd1);
  assign next_next = next_from_prefetch ? prefetch_q : pending_q ? queue_data : message;
  assign next_next_valid = kept[1] | next_from_queue | next_from_message;
  assign next_enable = ~next_keep & (next_from_prefetch | pending_q | message_valid);

  // PREFETCH
  assign prefetch_keep = (kept == 2'd3);
  assign prefetch_from_queue = pending_q & (kept == 2'd2);
  assign prefetch_from_message = queue_skip & (message_slot == 2'd2);
  assign prefetch_next = prefetch_from_queue ? queue_data : message;
  assign prefetch_next_valid = prefetch_keep | prefetch_from_queue | prefetch_from_message;
  assign prefetch_enable = ~prefetch_keep & (pending_q | message_valid);

  // ORDER KEYS
  // The arbiter compares registered keys only. The candidate key is what this bank offers as its
  // next head: the successor in next or prefetch, or, in the cycle after the head was loaded
  // from the message register, that head itself. A message taken straight into the head has a
  // stamp of now - 4 there, so it cannot be eligible in that cycle and is ordered one cycle
  // late. An update behind a marker never goes straight into the head, since its marker is
  // still ahead of it in this queue. The standing key is the head's key without a pop.
  assign head_next_key = keep_head ? head[127:84] : successor[127:84];
  assign next_next_key = next_keep ? next_q[127:84] : next_next[127:84];
  assign prefetch_next_key = prefetch_keep ? prefetch_q[127:84] : prefetch_next[127:84];
  assign slot_next_key = next_next_valid ? next_next_key : prefetch_next_key;

  always_ff @(posedge clk) begin
    if (reset)
      unordered <= 1'b0;
    else
      unordered <= head_from_message;
  end

  always_ff @(posedge clk) begin
    candidate_key <= head_from_message ? head_next_key : slot_next_key;
    standing_key <= head_next_valid ? head_next_key : slot_next_key;
  end

  dtf_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_enable),
    .test_enable(scan_enable),
    .gated_clk(head_gated_clk)
  );

  dtf_clock_gate u_next_gate (
    .clk(clk),
    .enable(next_enable),
    .test_enable(scan_enable),
    .gated_clk(next_gated_clk)
  );

  dtf_clock_gate u_prefetch_gate (
    .clk(clk),
    .enable(prefetch_enable),
    .test_enable(scan_enable),
    .gated_clk(prefetch_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    head <= successor;
  end

  always_ff @(posedge next_gated_clk) begin
    next_q <= next_next;
  end

  always_ff @(posedge prefetch_gated_clk) begin
    prefetch_q <= prefetch_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      next_valid_q <= 1'b0;
      prefetch_valid_q <= 1'b0;
      pending_q <= 1'b0;
      unread_q <= '0;
    end else begin
      head_valid <= head_next_valid;
      next_valid_q <= next_next_valid;
      prefetch_valid_q <= prefetch_next_valid;
      pending_q <= queue_read;
      unread_q <= unread_q + {6'd0, message_valid & ~queue_skip} - {6'd0, queue_read};
    end
  end

  // STATUS
  // Messages of this bank behind an empty head stop every release, since they may be the oldest.
  assign waiting = ~head_valid & (next_valid_q | prefetch_valid_q | pending_q | (unread_q != 7'd0));
  assign empty = ~head_valid & ~next_valid_q & ~prefetch_valid_q & ~pending_q & (unread_q == 7'd0);

endmodule
