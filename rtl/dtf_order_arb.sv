// Ordered arbiter: per-bank head queues, age order over the heads, release window and output stage.
module dtf_order_arb
  import dtf_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,
  input  logic [STAMP_BITS-1:0] now,

  // BANKS
  input  logic [NUM_BANKS-1:0] message_valid,
  input  logic [NUM_BANKS-1:0][127:0] message,
  input  logic [NUM_BANKS-1:0][127:0] queue_data,
  output logic [NUM_BANKS-1:0] queue_read,
  output logic [NUM_BANKS-1:0] queue_skip,
  output logic [NUM_BANKS-1:0] departure,

  // TRACE OUTPUT
  output logic tr_valid,
  output logic [127:0] tr_data,
  input  logic tr_ready,

  output logic empty
);

  localparam int KEY_BITS = STAMP_BITS + 4;

  logic [NUM_BANKS-1:0] head_valid;
  logic [NUM_BANKS-1:0][127:0] head;
  logic [NUM_BANKS-1:0] head_next_valid;
  logic [NUM_BANKS-1:0] head_from_message;
  logic [NUM_BANKS-1:0] unordered;
  logic [NUM_BANKS-1:0][KEY_BITS-1:0] candidate_key;
  logic [NUM_BANKS-1:0][KEY_BITS-1:0] standing_key;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] candidate_first;
  logic [NUM_BANKS-1:0] waiting;
  logic [NUM_BANKS-1:0] queue_empty;
  logic [NUM_BANKS-1:0] pop;

  logic [NUM_BANKS-1:0][NUM_BANKS-1:0] ahead;
  logic [NUM_BANKS-1:0] oldest;
  logic [NUM_BANKS-1:0] eligible_q;
  logic [STAMP_BITS-1:0] threshold_q;
  logic hold;
  logic room;
  logic release_any;
  logic [127:0] released;
  logic [2:0] released_bank;

  logic output_valid_q;
  logic [127:0] output_data_q;
  logic [2:0] output_bank_q;
  logic skid_valid_q;
  logic [127:0] skid_data_q;
  logic [2:0] skid_bank_q;
  logic output_free;
  logic output_load;
  logic skid_load;
  logic output_gated_clk;
  logic skid_gated_clk;

  // HEAD QUEUES
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    dtf_head_queue u_head_queue (
      .clk(clk),
      .reset(reset),
      .scan_enable(scan_enable),
      .message_valid(message_valid[b]),
      .message(message[b]),
      .queue_data(queue_data[b]),
      .queue_read(queue_read[b]),
      .queue_skip(queue_skip[b]),
      .pop(pop[b]),
      .head_valid(head_valid[b]),
      .head(head[b]),
      .head_next_valid(head_next_valid[b]),
      .head_from_message(head_from_message[b]),
      .unordered(unordered[b]),
      .candidate_key(candidate_key[b]),
      .standing_key(standing_key[b]),
      .waiting(waiting[b]),
      .empty(queue_empty[b])
    );
  end

  // AGE ORDER
  // The key is stamp then core ID, ordered modulo 2^40, and equal keys go to the lower bank.
  // A head changes only by a pop or by loading into an empty head, and only one bank pops per
  // cycle. Each bank's candidate is compared with every other bank's standing head, both from
  // registers, and the pop only selects among the results, so heads that load on one edge are
  // ordered against each other and no compare follows the pop.
  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_row
    for (genvar j = 0; j < NUM_BANKS; j++) begin : g_column
      if (i < j) begin : g_upper
        logic later;
        dtf_stamp_compare #(.WIDTH(KEY_BITS)) u_compare (
          .first(standing_key[j]),
          .second(candidate_key[i]),
          .earlier(later)
        );
        assign candidate_first[i][j] = ~later;
      end else if (i > j) begin : g_lower
        dtf_stamp_compare #(.WIDTH(KEY_BITS)) u_compare (
          .first(candidate_key[i]),
          .second(standing_key[j]),
          .earlier(candidate_first[i][j])
        );
      end else begin : g_self
        assign candidate_first[i][j] = 1'b1;
      end
    end
  end

  // A head that is still unordered neither blocks nor wins; it is younger than every eligible head.
  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_order
    for (genvar j = 0; j < NUM_BANKS; j++) begin : g_pair
      if (i < j) begin : g_upper
        logic ahead_q;
        logic take_row;
        logic take_column;
        assign take_row = pop[i] | ~pop[j] & (~head_valid[i] | unordered[i]);
        assign take_column = pop[j] | ~head_valid[j] | unordered[j];
        always_ff @(posedge clk) begin
          if (take_row)
            ahead_q <= candidate_first[i][j];
          else if (take_column)
            ahead_q <= ~candidate_first[j][i];
        end
        assign ahead[i][j] = ahead_q;
        assign ahead[j][i] = ~ahead_q;
      end else if (i == j) begin : g_self
        assign ahead[i][j] = 1'b1;
      end
    end
  end

  // RELEASE WINDOW
  // A head is eligible in the cycle after its stamp is at most now - (W - 1). The threshold is
  // registered one cycle ahead; it resets with the timestamp, so it is exact from the first cycle.
  always_ff @(posedge clk) begin
    if (reset)
      threshold_q <= -STAMP_BITS'(RELEASE_WINDOW - 1);
    else
      threshold_q <= now - STAMP_BITS'(RELEASE_WINDOW - 2);
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_eligible
    logic candidate_early;
    logic standing_early;
    logic early;
    dtf_stamp_compare #(.WIDTH(STAMP_BITS)) u_candidate_window (
      .first(threshold_q),
      .second(candidate_key[b][43:4]),
      .earlier(candidate_early)
    );
    dtf_stamp_compare #(.WIDTH(STAMP_BITS)) u_standing_window (
      .first(threshold_q),
      .second(standing_key[b][43:4]),
      .earlier(standing_early)
    );
    assign early = pop[b] ? candidate_early : standing_early;
    always_ff @(posedge clk) begin
      if (reset)
        eligible_q[b] <= 1'b0;
      else
        eligible_q[b] <= head_next_valid[b] & ~head_from_message[b] & ~early;
    end
  end

  // SELECT
  assign hold = |waiting;
  assign room = ~skid_valid_q;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      oldest[b] = head_valid[b] & ~unordered[b] & (&(ahead[b] | ~head_valid | unordered));
      pop[b] = oldest[b] & eligible_q[b] & room & ~hold;
    end
  end

  assign release_any = |pop;

  always_comb begin
    released = '0;
    released_bank = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      released = released | ({128{pop[b]}} & head[b]);
      released_bank = released_bank | ({3{pop[b]}} & 3'(b));
    end
  end

  // OUTPUT STAGE
  // The skid register takes a release while the output waits, so tr_ready reaches only this stage.
  assign output_free = ~output_valid_q | tr_ready;
  assign output_load = output_free & (skid_valid_q | release_any);
  assign skid_load = release_any & ~output_free;

  dtf_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_enable),
    .gated_clk(output_gated_clk)
  );

  dtf_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_enable),
    .gated_clk(skid_gated_clk)
  );

  always_ff @(posedge output_gated_clk) begin
    output_data_q <= skid_valid_q ? skid_data_q : released;
    output_bank_q <= skid_valid_q ? skid_bank_q : released_bank;
  end

  always_ff @(posedge skid_gated_clk) begin
    skid_data_q <= released;
    skid_bank_q <= released_bank;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      departure <= '0;
    end else begin
      output_valid_q <= ~output_free | skid_valid_q | release_any;
      skid_valid_q <= skid_valid_q ? ~output_free : skid_load;
      departure <= {NUM_BANKS{output_valid_q & tr_ready}} & (NUM_BANKS'(1) << output_bank_q);
    end
  end

  assign tr_valid = output_valid_q;
  assign tr_data = output_data_q;
  assign empty = (&queue_empty) & ~output_valid_q & ~skid_valid_q;

endmodule
