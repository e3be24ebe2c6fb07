// Watch match of one port against the active ranges, with the table index of the winning range.
module dtf_watch #(
    parameter int NUM_RANGES = 8
) (
    input  logic clk,
    input  logic reset,
    input  logic capture_valid,
    input  logic [39:3] capture_addr,
    input  logic [63:0] capture_data,
    input  logic [7:0] capture_be,
    input  logic [3:0] capture_core,
    input  dtf_pkg::range_t [NUM_RANGES-1:0] ranges,
    input  logic match_enable,
    output logic watch_valid,
    output logic [dtf_pkg::INDEX_BITS-1:0] watch_offset,
    output logic [dtf_pkg::INDEX_BITS-1:0] watch_operand,
    output logic [63:0] watch_data,
    output logic [7:0] watch_be,
    output logic [3:0] watch_core
);

  import dtf_pkg::*;

  logic [NUM_RANGES-1:0] hit;
  logic [NUM_RANGES-1:0] winner;
  logic [INDEX_BITS-1:0] offset;
  logic [12:3] kept;                 // address bits that the winning range does not compare

  // RANGE COMPARE
  always_comb begin
    for (int r = 0; r < NUM_RANGES; r++) begin
      hit[r] = ranges[r].enable && (((capture_addr ^ ranges[r].base) & ranges[r].mask) == '0);
    end
  end

  // LOWEST RANGE WINS
  always_comb begin
    logic lower_hit;
    lower_hit = 1'b0;
    for (int r = 0; r < NUM_RANGES; r++) begin
      winner[r] = hit[r] && !lower_hit;
      lower_hit = lower_hit || hit[r];
    end
  end

  // TABLE INDEX TERMS
  // The sum of offset and kept address bits is taken by the port queue at the next edge, because
  // a carry chain behind the range select does not fit in this cycle.
  always_comb begin
    offset = '0;
    kept = '0;
    for (int r = 0; r < NUM_RANGES; r++) begin
      if (winner[r]) begin
        offset = offset | ranges[r].offset;
        kept = kept | ~ranges[r].mask[12:3];
      end
    end
  end

  // WATCH REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      watch_valid <= 1'b0;
    end else begin
      watch_valid <= capture_valid && match_enable && (|hit);
    end
  end

  always_ff @(posedge clk) begin
    watch_offset <= offset;
    watch_operand <= capture_addr[12:3] & kept;
    watch_data <= capture_data;
    watch_be <= capture_be;
    watch_core <= capture_core;
  end

endmodule
