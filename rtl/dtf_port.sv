// One store port: capture, watch match and port queue.
module dtf_port #(
    parameter int PORT = 0,
    parameter int NUM_RANGES = 8
) (
    input  logic clk,
    input  logic reset,
    input  logic scan_enable,
    input  logic st_valid,
    input  logic [39:0] st_addr,
    input  logic [63:0] st_data,
    input  logic [7:0] st_be,
    input  logic [3:0] st_core,
    input  dtf_pkg::range_t [NUM_RANGES-1:0] ranges,
    input  logic match_enable,
    output logic head_valid,
    output dtf_pkg::entry_t head,
    input  logic grant,
    output logic busy,
    output logic [15:0] lost_total
);

  import dtf_pkg::*;

  logic capture_valid;
  logic [39:3] capture_addr;
  logic [63:0] capture_data;
  logic [7:0] capture_be;
  logic [3:0] capture_core;

  logic watch_valid;
  logic [INDEX_BITS-1:0] watch_offset;
  logic [INDEX_BITS-1:0] watch_operand;
  logic [63:0] watch_data;
  logic [7:0] watch_be;
  logic [3:0] watch_core;

  logic count_pending;

  // CAPTURE
  dtf_port_in u_in (
      .clk(clk),
      .reset(reset),
      .st_valid(st_valid),
      .st_addr(st_addr),
      .st_data(st_data),
      .st_be(st_be),
      .st_core(st_core),
      .capture_valid(capture_valid),
      .capture_addr(capture_addr),
      .capture_data(capture_data),
      .capture_be(capture_be),
      .capture_core(capture_core)
  );

  // WATCH MATCH
  dtf_watch #(
      .NUM_RANGES(NUM_RANGES)
  ) u_watch (
      .clk(clk),
      .reset(reset),
      .capture_valid(capture_valid),
      .capture_addr(capture_addr),
      .capture_data(capture_data),
      .capture_be(capture_be),
      .capture_core(capture_core),
      .ranges(ranges),
      .match_enable(match_enable),
      .watch_valid(watch_valid),
      .watch_offset(watch_offset),
      .watch_operand(watch_operand),
      .watch_data(watch_data),
      .watch_be(watch_be),
      .watch_core(watch_core)
  );

  // PORT QUEUE
  dtf_port_queue #(
      .PORT(PORT)
  ) u_queue (
      .clk(clk),
      .reset(reset),
      .scan_enable(scan_enable),
      .watch_valid(watch_valid),
      .watch_offset(watch_offset),
      .watch_operand(watch_operand),
      .watch_data(watch_data),
      .watch_be(watch_be),
      .watch_core(watch_core),
      .head_valid(head_valid),
      .head(head),
      .grant(grant),
      .count_pending(count_pending),
      .lost_total(lost_total)
  );

  // A store in capture is not counted, because with matching off it is dropped at the next edge.
  assign busy = watch_valid || head_valid || count_pending;

endmodule
