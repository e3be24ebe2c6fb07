// Data-trace value filter top: eight store ports, crossbar, eight banks, ordered output and register ring.
module dtf
  import dtf_pkg::*;
#(
  parameter int NUM_RANGES = 4,
  parameter logic [7:0] NODE_ID = 8'h01
) (
  // STORE PORTS
  input  logic st0_valid,
  input  logic [39:0] st0_addr,
  input  logic [63:0] st0_data,
  input  logic [7:0] st0_be,
  input  logic [3:0] st0_core,
  input  logic st1_valid,
  input  logic [39:0] st1_addr,
  input  logic [63:0] st1_data,
  input  logic [7:0] st1_be,
  input  logic [3:0] st1_core,
  input  logic st2_valid,
  input  logic [39:0] st2_addr,
  input  logic [63:0] st2_data,
  input  logic [7:0] st2_be,
  input  logic [3:0] st2_core,
  input  logic st3_valid,
  input  logic [39:0] st3_addr,
  input  logic [63:0] st3_data,
  input  logic [7:0] st3_be,
  input  logic [3:0] st3_core,
  input  logic st4_valid,
  input  logic [39:0] st4_addr,
  input  logic [63:0] st4_data,
  input  logic [7:0] st4_be,
  input  logic [3:0] st4_core,
  input  logic st5_valid,
  input  logic [39:0] st5_addr,
  input  logic [63:0] st5_data,
  input  logic [7:0] st5_be,
  input  logic [3:0] st5_core,
  input  logic st6_valid,
  input  logic [39:0] st6_addr,
  input  logic [63:0] st6_data,
  input  logic [7:0] st6_be,
  input  logic [3:0] st6_core,
  input  logic st7_valid,
  input  logic [39:0] st7_addr,
  input  logic [63:0] st7_data,
  input  logic [7:0] st7_be,
  input  logic [3:0] st7_core,

  // TRACE OUTPUT
  output logic tr_valid,
  output logic [127:0] tr_data,
  input  logic tr_ready,

  // REGISTER RING
  input  logic [7:0] ring_in_data,
  input  logic ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic ring_out_frame,

  // CLOCKS, RESETS AND TEST
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic reset_n_sync;
  logic reset;
  logic ring_clock;
  logic [STAMP_BITS-1:0] now;

  range_t [NUM_RANGES-1:0] active_ranges;
  logic match_enable;
  logic [NUM_PORTS-1:0] head_valid;
  entry_t [NUM_PORTS-1:0] head;
  logic [NUM_PORTS-1:0] grant;
  logic [NUM_PORTS-1:0] port_busy;
  logic [NUM_PORTS-1:0][15:0] lost_total;

  logic restart_request;
  logic restart_grant;
  logic [NUM_BANKS-1:0] bank_ready;
  logic [NUM_BANKS-1:0] entry_valid;
  entry_t [NUM_BANKS-1:0] entry;
  logic [NUM_BANKS-1:0] entry_restart;
  logic [NUM_BANKS-1:0][2:0] entry_port;

  logic [NUM_BANKS-1:0] bank_busy;
  logic [NUM_BANKS-1:0] bank_empty;
  logic [NUM_BANKS-1:0] message_valid;
  logic [NUM_BANKS-1:0][127:0] message;
  logic [NUM_BANKS-1:0][127:0] queue_data;
  logic [NUM_BANKS-1:0] queue_read;
  logic [NUM_BANKS-1:0] queue_skip;
  logic [NUM_BANKS-1:0] departure;
  logic output_empty;

  bist_op_t bist_op;
  logic [NUM_MACROS-1:0] bist_fail;
  logic march_start;
  logic clear_start;
  logic march_done;
  logic clear_done;

  range_t [NUM_RANGES-1:0] program_ranges;
  logic command_request;
  logic command_bist;
  logic command_acknowledge;
  logic snapshot_request;
  logic snapshot_acknowledge;
  logic [3:0] snapshot_bist_state;
  logic [NUM_MACROS-1:0] snapshot_fail;
  logic [NUM_PORTS-1:0][15:0] snapshot_lost;
  logic core_active;

  // CLOCKS AND RESET
  dtf_clock_mux u_clock_mux (
    .functional_clock(ring_clk),
    .test_clock(clk),
    .select(test_mode),
    .clock_out(ring_clock)
  );

  dtf_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(clk),
    .d(rst_n),
    .q(reset_n_sync)
  );

  assign reset = !reset_n_sync;

  dtf_timestamp u_timestamp (
    .clk(clk),
    .reset(reset),
    .now(now)
  );

  // STORE PORTS
  dtf_port #(
    .PORT(0),
    .NUM_RANGES(NUM_RANGES)
  ) u_port0 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .st_valid(st0_valid),
    .st_addr(st0_addr),
    .st_data(st0_data),
    .st_be(st0_be),
    .st_core(st0_core),
    .ranges(active_ranges),
    .match_enable(match_enable),
    .head_valid(head_valid[0]),
    .head(head[0]),
    .grant(grant[0]),
    .busy(port_busy[0]),
    .lost_total(lost_total[0])
  );

  dtf_port #(
    .PORT(1),
    .NUM_RANGES(NUM_RANGES)
  ) u_port1 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .st_valid(st1_valid),
    .st_addr(st1_addr),
    .st_data(st1_data),
    .st_be(st1_be),
    .st_core(st1_core),
    .ranges(active_ranges),
    .match_enable(match_enable),
    .head_valid(head_valid[1]),
    .head(head[1]),
    .grant(grant[1]),
    .busy(port_busy[1]),
    .lost_total(lost_total[1])
  );

  dtf_port #(
    .PORT(2),
    .NUM_RANGES(NUM_RANGES)
  ) u_port2 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .st_valid(st2_valid),
    .st_addr(st2_addr),
    .st_data(st2_data),
    .st_be(st2_be),
    .st_core(st2_core),
    .ranges(active_ranges),
    .match_enable(match_enable),
    .head_valid(head_valid[2]),
    .head(head[2]),
    .grant(grant[2]),
    .busy(port_busy[2]),
    .lost_total(lost_total[2])
  );

  dtf_port #(
    .PORT(3),
    .NUM_RANGES(NUM_RANGES)
  ) u_port3 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .st_valid(st3_valid),
    .st_addr(st3_addr),
    .st_data(st3_data),
    .st_be(st3_be),
    .st_core(st3_core),
    .ranges(active_ranges),
    .match_enable(match_enable),
    .head_valid(head_valid[3]),
    .head(head[3]),
    .grant(grant[3]),
    .busy(port_busy[3]),
    .lost_total(lost_total[3])
  );

  dtf_port #(
    .PORT(4),
    .NUM_RANGES(NUM_RANGES)
  ) u_port4 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .st_valid(st4_valid),
    .st_addr(st4_addr),
    .st_data(st4_data),
    .st_be(st4_be),
    .st_core(st4_core),
    .ranges(active_ranges),
    .match_enable(match_enable),
    .head_valid(head_valid[4]),
    .head(head[4]),
    .grant(grant[4]),
    .busy(port_busy[4]),
    .lost_total(lost_total[4])
  );

  dtf_port #(
    .PORT(5),
    .NUM_RANGES(NUM_RANGES)
  ) u_port5 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .st_valid(st5_valid),
    .st_addr(st5_addr),
    .st_data(st5_data),
    .st_be(st5_be),
    .st_core(st5_core),
    .ranges(active_ranges),
    .match_enable(match_enable),
    .head_valid(head_valid[5]),
    .head(head[5]),
    .grant(grant[5]),
    .busy(port_busy[5]),
    .lost_total(lost_total[5])
  );

  dtf_port #(
    .PORT(6),
    .NUM_RANGES(NUM_RANGES)
  ) u_port6 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .st_valid(st6_valid),
    .st_addr(st6_addr),
    .st_data(st6_data),
    .st_be(st6_be),
    .st_core(st6_core),
    .ranges(active_ranges),
    .match_enable(match_enable),
    .head_valid(head_valid[6]),
    .head(head[6]),
    .grant(grant[6]),
    .busy(port_busy[6]),
    .lost_total(lost_total[6])
  );

  dtf_port #(
    .PORT(7),
    .NUM_RANGES(NUM_RANGES)
  ) u_port7 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .st_valid(st7_valid),
    .st_addr(st7_addr),
    .st_data(st7_data),
    .st_be(st7_be),
    .st_core(st7_core),
    .ranges(active_ranges),
    .match_enable(match_enable),
    .head_valid(head_valid[7]),
    .head(head[7]),
    .grant(grant[7]),
    .busy(port_busy[7]),
    .lost_total(lost_total[7])
  );

  // CROSSBAR
  dtf_xbar u_xbar (
    .clk(clk),
    .reset(reset),
    .head_valid(head_valid),
    .head(head),
    .grant(grant),
    .bank_ready(bank_ready),
    .restart_request(restart_request),
    .restart_grant(restart_grant),
    .entry_valid(entry_valid),
    .entry(entry),
    .entry_restart(entry_restart),
    .entry_port(entry_port)
  );

  // BANKS
  dtf_bank #(
    .BANK(0)
  ) u_bank0 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .now(now),
    .entry_valid(entry_valid[0]),
    .entry(entry[0]),
    .entry_restart(entry_restart[0]),
    .entry_port(entry_port[0]),
    .ready(bank_ready[0]),
    .bist_op(bist_op),
    .bist_fail(bist_fail[3*0 +: 3]),
    .busy(bank_busy[0]),
    .empty(bank_empty[0]),
    .message_valid(message_valid[0]),
    .message(message[0]),
    .queue_data(queue_data[0]),
    .queue_read(queue_read[0]),
    .queue_skip(queue_skip[0]),
    .departure(departure[0])
  );

  dtf_bank #(
    .BANK(1)
  ) u_bank1 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .now(now),
    .entry_valid(entry_valid[1]),
    .entry(entry[1]),
    .entry_restart(entry_restart[1]),
    .entry_port(entry_port[1]),
    .ready(bank_ready[1]),
    .bist_op(bist_op),
    .bist_fail(bist_fail[3*1 +: 3]),
    .busy(bank_busy[1]),
    .empty(bank_empty[1]),
    .message_valid(message_valid[1]),
    .message(message[1]),
    .queue_data(queue_data[1]),
    .queue_read(queue_read[1]),
    .queue_skip(queue_skip[1]),
    .departure(departure[1])
  );

  dtf_bank #(
    .BANK(2)
  ) u_bank2 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .now(now),
    .entry_valid(entry_valid[2]),
    .entry(entry[2]),
    .entry_restart(entry_restart[2]),
    .entry_port(entry_port[2]),
    .ready(bank_ready[2]),
    .bist_op(bist_op),
    .bist_fail(bist_fail[3*2 +: 3]),
    .busy(bank_busy[2]),
    .empty(bank_empty[2]),
    .message_valid(message_valid[2]),
    .message(message[2]),
    .queue_data(queue_data[2]),
    .queue_read(queue_read[2]),
    .queue_skip(queue_skip[2]),
    .departure(departure[2])
  );

  dtf_bank #(
    .BANK(3)
  ) u_bank3 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .now(now),
    .entry_valid(entry_valid[3]),
    .entry(entry[3]),
    .entry_restart(entry_restart[3]),
    .entry_port(entry_port[3]),
    .ready(bank_ready[3]),
    .bist_op(bist_op),
    .bist_fail(bist_fail[3*3 +: 3]),
    .busy(bank_busy[3]),
    .empty(bank_empty[3]),
    .message_valid(message_valid[3]),
    .message(message[3]),
    .queue_data(queue_data[3]),
    .queue_read(queue_read[3]),
    .queue_skip(queue_skip[3]),
    .departure(departure[3])
  );

  dtf_bank #(
    .BANK(4)
  ) u_bank4 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .now(now),
    .entry_valid(entry_valid[4]),
    .entry(entry[4]),
    .entry_restart(entry_restart[4]),
    .entry_port(entry_port[4]),
    .ready(bank_ready[4]),
    .bist_op(bist_op),
    .bist_fail(bist_fail[3*4 +: 3]),
    .busy(bank_busy[4]),
    .empty(bank_empty[4]),
    .message_valid(message_valid[4]),
    .message(message[4]),
    .queue_data(queue_data[4]),
    .queue_read(queue_read[4]),
    .queue_skip(queue_skip[4]),
    .departure(departure[4])
  );

  dtf_bank #(
    .BANK(5)
  ) u_bank5 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .now(now),
    .entry_valid(entry_valid[5]),
    .entry(entry[5]),
    .entry_restart(entry_restart[5]),
    .entry_port(entry_port[5]),
    .ready(bank_ready[5]),
    .bist_op(bist_op),
    .bist_fail(bist_fail[3*5 +: 3]),
    .busy(bank_busy[5]),
    .empty(bank_empty[5]),
    .message_valid(message_valid[5]),
    .message(message[5]),
    .queue_data(queue_data[5]),
    .queue_read(queue_read[5]),
    .queue_skip(queue_skip[5]),
    .departure(departure[5])
  );

  dtf_bank #(
    .BANK(6)
  ) u_bank6 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .now(now),
    .entry_valid(entry_valid[6]),
    .entry(entry[6]),
    .entry_restart(entry_restart[6]),
    .entry_port(entry_port[6]),
    .ready(bank_ready[6]),
    .bist_op(bist_op),
    .bist_fail(bist_fail[3*6 +: 3]),
    .busy(bank_busy[6]),
    .empty(bank_empty[6]),
    .message_valid(message_valid[6]),
    .message(message[6]),
    .queue_data(queue_data[6]),
    .queue_read(queue_read[6]),
    .queue_skip(queue_skip[6]),
    .departure(departure[6])
  );

  dtf_bank #(
    .BANK(7)
  ) u_bank7 (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .now(now),
    .entry_valid(entry_valid[7]),
    .entry(entry[7]),
    .entry_restart(entry_restart[7]),
    .entry_port(entry_port[7]),
    .ready(bank_ready[7]),
    .bist_op(bist_op),
    .bist_fail(bist_fail[3*7 +: 3]),
    .busy(bank_busy[7]),
    .empty(bank_empty[7]),
    .message_valid(message_valid[7]),
    .message(message[7]),
    .queue_data(queue_data[7]),
    .queue_read(queue_read[7]),
    .queue_skip(queue_skip[7]),
    .departure(departure[7])
  );

  // ORDERED OUTPUT
  dtf_order_arb u_arb (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .now(now),
    .message_valid(message_valid),
    .message(message),
    .queue_data(queue_data),
    .queue_read(queue_read),
    .queue_skip(queue_skip),
    .departure(departure),
    .tr_valid(tr_valid),
    .tr_data(tr_data),
    .tr_ready(tr_ready),
    .empty(output_empty)
  );

  // CONTROL AND BIST
  dtf_control #(
    .NUM_RANGES(NUM_RANGES)
  ) u_control (
    .clk(clk),
    .reset(reset),
    .scan_enable(scan_en),
    .command_request(command_request),
    .command_bist(command_bist),
    .command_acknowledge(command_acknowledge),
    .program_ranges(program_ranges),
    .snapshot_request(snapshot_request),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_bist_state(snapshot_bist_state),
    .snapshot_fail(snapshot_fail),
    .snapshot_lost(snapshot_lost),
    .core_active(core_active),
    .active_ranges(active_ranges),
    .match_enable(match_enable),
    .restart_request(restart_request),
    .restart_grant(restart_grant),
    .port_busy(port_busy),
    .bank_busy(bank_busy),
    .bank_empty(bank_empty),
    .output_empty(output_empty),
    .lost_total(lost_total),
    .bist_fail(bist_fail),
    .march_start(march_start),
    .clear_start(clear_start),
    .march_done(march_done),
    .clear_done(clear_done)
  );

  dtf_mbist u_mbist (
    .clk(clk),
    .reset(reset),
    .march_start(march_start),
    .clear_start(clear_start),
    .bist_op(bist_op),
    .march_done(march_done),
    .clear_done(clear_done)
  );

  // REGISTER RING
  dtf_ring_node #(
    .NODE_ID(NODE_ID),
    .NUM_RANGES(NUM_RANGES)
  ) u_ring (
    .ring_clock(ring_clock),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .program_ranges(program_ranges),
    .command_request(command_request),
    .command_bist(command_bist),
    .snapshot_request(snapshot_request),
    .command_acknowledge(command_acknowledge),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_bist_state(snapshot_bist_state),
    .snapshot_fail(snapshot_fail),
    .snapshot_lost(snapshot_lost),
    .core_active(core_active)
  );

  // SCAN
  // The chains are stitched after synthesis, so the scan outputs stay low in the RTL.
  assign scan_out = '0;

endmodule
