// One filter bank: last-value compare, delta packing, survivor queue and credits.
module dtf_bank
  import dtf_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,
  input  logic [STAMP_BITS-1:0] now,

  // CROSSBAR
  input  logic entry_valid,
  input  entry_t entry,
  input  logic entry_restart,
  input  logic [2:0] entry_port,
  output logic ready,

  // BIST
  input  bist_op_t bist_op,
  output logic [2:0] bist_fail,

  // STATUS
  output logic busy,
  output logic empty,

  // ORDERED ARBITER
  output logic message_valid,
  output logic [127:0] message,
  output logic [127:0] queue_data,
  input  logic queue_read,
  input  logic queue_skip,
  input  logic departure
);

  typedef struct packed {
    logic restart;
    logic marker_only;
    logic has_count;
    logic [2:0] port;
    logic [STAMP_BITS-1:0] stamp;
    logic [3:0] core;
    logic [INDEX_BITS-1:0] index;
    logic [63:0] data;
    logic [7:0] be;
    logic [15:0] count;
  } stage_entry_t;

  typedef struct packed {
    logic restart;
    logic marker_only;
    logic has_count;
    logic [2:0] port;
    logic [STAMP_BITS-1:0] stamp;
    logic [3:0] core;
    logic [INDEX_BITS-1:0] index;
    logic [15:0] count;
    logic [63:0] merged;
    logic [63:0] delta;
    logic [7:0] byte_mask;
    logic zero;
  } stage_delta_t;

  localparam logic TAKES_RESTART = (BANK == 0);

  logic entering;
  logic entering_restart;
  stage_entry_t entry_next;

  logic entry_valid_q;
  stage_entry_t entry_q;
  logic entry_store;
  logic entry_gated_clk;

  logic read_valid_q;
  stage_entry_t read_q;
  logic forward_one_q;
  logic forward_two_q;
  logic forward_one_next;
  logic forward_two_next;
  logic read_gated_clk;
  logic [63:0] table_data;
  logic [63:0] old_word;
  stage_delta_t delta_next;

  logic delta_valid_q;
  logic delta_second_q;
  stage_delta_t delta_q;
  logic delta_first;
  logic delta_store;
  logic delta_store_first;
  logic delta_hold;
  logic delta_gated_clk;

  logic [63:0] forward_word_q;
  logic forward_gated_clk;

  logic send_marker;
  logic send_restart;
  logic send_update;
  logic message_load;
  logic [2:0] byte_position [8];
  logic [63:0] packed_delta;
  logic [127:0] update_message;
  logic [127:0] marker_message;
  logic [127:0] restart_message;
  logic [127:0] message_next;
  logic message_gated_clk;

  logic [6:0] write_pointer_q;
  logic [6:0] read_pointer_q;

  logic [6:0] credits_q;
  logic [6:0] credits_next;
  logic credits_at_most_61;
  logic credits_at_most_62;
  logic [1:0] credit_gain;
  logic credit_suppressed;

  bist_op_t bist_q;

  // ENTRY REGISTER
  // A restart entry may come with or without entry_valid; only bank 0 takes it.
  assign entering_restart = entry_restart & TAKES_RESTART;
  assign entering = entry_valid | entering_restart;

  always_comb begin
    entry_next.restart = entering_restart;
    entry_next.marker_only = entry.marker_only & ~entering_restart;
    entry_next.has_count = (entry.count != 16'd0) & ~entry.marker_only & ~entering_restart;
    entry_next.port = entry.marker_only ? entry.index[2:0] : entry_port;
    entry_next.stamp = now;
    entry_next.core = entry.core;
    entry_next.index = entry.index;
    entry_next.data = entry.data;
    entry_next.be = entry.be;
    entry_next.count = entry.count;
  end

  dtf_clock_gate u_entry_gate (
    .clk(clk),
    .enable(entering),
    .test_enable(scan_enable),
    .gated_clk(entry_gated_clk)
  );

  always_ff @(posedge entry_gated_clk) begin
    entry_q <= entry_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      entry_valid_q <= 1'b0;
    else
      entry_valid_q <= entering;
  end

  assign entry_store = entry_valid_q & ~entry_q.restart & ~entry_q.marker_only;

  // TABLE READ AND FORWARD COMPARES
  // The two stores ahead have not reached the table when this entry's read is sampled.
  assign delta_first = delta_valid_q & ~delta_second_q;
  assign delta_store = ~delta_q.restart & ~delta_q.marker_only;
  assign delta_store_first = delta_first & delta_store;
  assign forward_one_next = entry_store & read_valid_q & ~read_q.restart & ~read_q.marker_only
                            & (entry_q.index[9:3] == read_q.index[9:3]);
  assign forward_two_next = entry_store & delta_store_first & (entry_q.index[9:3] == delta_q.index[9:3]);

  dtf_clock_gate u_read_gate (
    .clk(clk),
    .enable(entry_valid_q),
    .test_enable(scan_enable),
    .gated_clk(read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    read_q <= entry_q;
    forward_one_q <= forward_one_next;
    forward_two_q <= forward_two_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      read_valid_q <= 1'b0;
    else
      read_valid_q <= entry_valid_q;
  end

  dtf_sram_lvt u_lvt (
    .clk(clk),
    .reset(reset),
    .read_enable(entry_store),
    .read_address(entry_q.index[9:3]),
    .read_data(table_data),
    .write_enable(delta_store_first),
    .write_address(delta_q.index[9:3]),
    .write_data(delta_q.merged),
    .bist_select(bist_q.select_table),
    .bist_read(bist_q.read),
    .bist_write(bist_q.write),
    .bist_data_one(bist_q.data_one),
    .bist_expect_one(bist_q.expect_one),
    .bist_clear_fail(bist_q.clear_fail),
    .bist_address(bist_q.addr),
    .bist_fail(bist_fail[0])
  );

  // FORWARD, MERGE, XOR, ZERO TEST
  // Table data to the delta register is the bank's critical path: one select level, then bytes.
  assign old_word = forward_one_q ? delta_q.merged : forward_two_q ? forward_word_q : table_data;

  always_comb begin
    delta_next.restart = read_q.restart;
    delta_next.marker_only = read_q.marker_only;
    delta_next.has_count = read_q.has_count;
    delta_next.port = read_q.port;
    delta_next.stamp = read_q.stamp;
    delta_next.core = read_q.core;
    delta_next.index = read_q.index;
    delta_next.count = read_q.count;
    for (int i = 0; i < 8; i++) begin
      delta_next.merged[8*i +: 8] = read_q.be[i] ? read_q.data[8*i +: 8] : old_word[8*i +: 8];
      delta_next.delta[8*i +: 8] = read_q.be[i] ? read_q.data[8*i +: 8] ^ old_word[8*i +: 8] : 8'h00;
      delta_next.byte_mask[i] = |delta_next.delta[8*i +: 8];
    end
    delta_next.zero = ~|delta_next.byte_mask;
  end

  // DELTA REGISTER
  // A count-carrying store stays a second cycle for its update message; the crossbar's skipped
  // grant leaves the read stage empty in that cycle.
  assign delta_hold = delta_store_first & delta_q.has_count;

  dtf_clock_gate u_delta_gate (
    .clk(clk),
    .enable(read_valid_q),
    .test_enable(scan_enable),
    .gated_clk(delta_gated_clk)
  );

  always_ff @(posedge delta_gated_clk) begin
    delta_q <= delta_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      delta_valid_q <= 1'b0;
      delta_second_q <= 1'b0;
    end else begin
      delta_valid_q <= read_valid_q | delta_hold;
      delta_second_q <= delta_hold;
    end
  end

  // PACK-STAGE MERGED WORD
  dtf_clock_gate u_forward_gate (
    .clk(clk),
    .enable(delta_store_first),
    .test_enable(scan_enable),
    .gated_clk(forward_gated_clk)
  );

  always_ff @(posedge forward_gated_clk) begin
    forward_word_q <= delta_q.merged;
  end

  // PACK
  // Delta byte i goes to payload byte byte_position[i], the count of nonzero bytes below it.
  // A zero byte adds nothing, so the select needs no mask term.
  always_comb begin
    byte_position[0] = 3'd0;
    for (int i = 1; i < 8; i++)
      byte_position[i] = byte_position[i-1] + {2'b00, delta_q.byte_mask[i-1]};
  end

  always_comb begin
    packed_delta = '0;
    for (int k = 0; k < 8; k++) begin
      for (int i = k; i < 8; i++) begin
        if (byte_position[i] == k[2:0])
          packed_delta[8*k +: 8] = packed_delta[8*k +: 8] | delta_q.delta[8*i +: 8];
      end
    end
  end

  assign update_message = pack_message(delta_q.stamp, delta_q.core, delta_q.index, KIND_UPDATE,
                                       delta_q.byte_mask, packed_delta);
  assign marker_message = pack_message(delta_q.stamp, delta_q.core, {7'd0, delta_q.port}, KIND_MARKER,
                                       8'h00, {48'd0, delta_q.count});
  assign restart_message = pack_message(delta_q.stamp, 4'h0, '0, KIND_RESTART, 8'h00, 64'd0);

  // MESSAGE REGISTER
  assign send_restart = delta_first & delta_q.restart;
  assign send_marker = delta_first & (delta_q.marker_only | delta_store & delta_q.has_count);
  assign send_update = delta_valid_q & delta_store & ~delta_q.zero & (delta_second_q | ~delta_q.has_count);
  assign message_load = send_restart | send_marker | send_update;

  always_comb begin
    if (send_restart)
      message_next = restart_message;
    else if (send_marker)
      message_next = marker_message;
    else
      message_next = update_message;
  end

  dtf_clock_gate u_message_gate (
    .clk(clk),
    .enable(message_load),
    .test_enable(scan_enable),
    .gated_clk(message_gated_clk)
  );

  always_ff @(posedge message_gated_clk) begin
    message <= message_next;
  end

  always_ff @(posedge clk) begin
    if (reset)
      message_valid <= 1'b0;
    else
      message_valid <= message_load;
  end

  // SURVIVOR QUEUE
  // Every message is written; one that the arbiter takes straight into its head queue is skipped.
  dtf_sram_sq u_sq_lo (
    .clk(clk),
    .reset(reset),
    .read_enable(queue_read),
    .read_address(read_pointer_q[5:0]),
    .read_data(queue_data[63:0]),
    .write_enable(message_valid),
    .write_address(write_pointer_q[5:0]),
    .write_data(message[63:0]),
    .bist_select(bist_q.select_queue),
    .bist_read(bist_q.read),
    .bist_write(bist_q.write),
    .bist_data_one(bist_q.data_one),
    .bist_expect_one(bist_q.expect_one),
    .bist_clear_fail(bist_q.clear_fail),
    .bist_address(bist_q.addr),
    .bist_fail(bist_fail[1])
  );

  dtf_sram_sq u_sq_hi (
    .clk(clk),
    .reset(reset),
    .read_enable(queue_read),
    .read_address(read_pointer_q[5:0]),
    .read_data(queue_data[127:64]),
    .write_enable(message_valid),
    .write_address(write_pointer_q[5:0]),
    .write_data(message[127:64]),
    .bist_select(bist_q.select_queue),
    .bist_read(bist_q.read),
    .bist_write(bist_q.write),
    .bist_data_one(bist_q.data_one),
    .bist_expect_one(bist_q.expect_one),
    .bist_clear_fail(bist_q.clear_fail),
    .bist_address(bist_q.addr),
    .bist_fail(bist_fail[2])
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + {6'd0, message_valid};
      read_pointer_q <= read_pointer_q + {6'd0, queue_read | queue_skip};
    end
  end

  // CREDITS
  // The credit register leaves out the entry register's own gain, which is added as the entry
  // moves on, so the late crossbar data never reaches the credit adder. Ready compares the full
  // count (register plus that gain) with 62 and is registered from next-state values, so the
  // crossbar's round robin starts from a flop. A count-carrying store in the entry register
  // takes the next survivor-queue write slot and blocks a grant by itself.
  assign credit_gain = ~entry_valid_q ? 2'd0 : entry_q.has_count ? 2'd2 : 2'd1;
  assign credit_suppressed = delta_store_first & delta_q.zero;
  assign credits_next = credits_q + {5'd0, credit_gain} - {6'd0, credit_suppressed} - {6'd0, departure};
  assign credits_at_most_61 = ~credits_next[6] & ~(&credits_next[5:1]);
  assign credits_at_most_62 = ~credits_next[6] & ~(&credits_next[5:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_q <= '0;
      ready <= 1'b1;
    end else begin
      credits_q <= credits_next;
      ready <= entering ? ~entry_next.has_count & credits_at_most_61 : credits_at_most_62;
    end
  end

  // BIST REGISTER
  always_ff @(posedge clk) begin
    if (reset)
      bist_q <= '0;
    else
      bist_q <= bist_op;
  end

  // STATUS
  assign busy = entry_valid_q | read_valid_q | delta_valid_q | message_valid;
  assign empty = ~busy & (write_pointer_q == read_pointer_q);

endmodule
