// Four-state reset check: no control output of dtf is unknown once both resets have acted.
`timescale 1ns / 1ps
module dtf_xcheck_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real RING_PERIOD = 5.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic tr_ready = 1'b1;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_frame = 1'b0;
  logic tr_valid;
  logic [127:0] tr_data;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [15:0] scan_out;
  logic checking = 1'b0;
  integer unknown = 0;
  integer cycles = 0;

  dtf dut (
    .st0_valid(1'b0), .st0_addr(40'd0), .st0_data(64'd0), .st0_be(8'd0), .st0_core(4'd0),
    .st1_valid(1'b0), .st1_addr(40'd0), .st1_data(64'd0), .st1_be(8'd0), .st1_core(4'd0),
    .st2_valid(1'b0), .st2_addr(40'd0), .st2_data(64'd0), .st2_be(8'd0), .st2_core(4'd0),
    .st3_valid(1'b0), .st3_addr(40'd0), .st3_data(64'd0), .st3_be(8'd0), .st3_core(4'd0),
    .st4_valid(1'b0), .st4_addr(40'd0), .st4_data(64'd0), .st4_be(8'd0), .st4_core(4'd0),
    .st5_valid(1'b0), .st5_addr(40'd0), .st5_data(64'd0), .st5_be(8'd0), .st5_core(4'd0),
    .st6_valid(1'b0), .st6_addr(40'd0), .st6_data(64'd0), .st6_be(8'd0), .st6_core(4'd0),
    .st7_valid(1'b0), .st7_addr(40'd0), .st7_data(64'd0), .st7_be(8'd0), .st7_core(4'd0),
    .tr_valid(tr_valid), .tr_data(tr_data), .tr_ready(tr_ready),
    .ring_in_data(ring_in_data), .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data), .ring_out_frame(ring_out_frame),
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #1.234;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // CONTROL OUTPUTS
  // scan_out is left out: once the chains are stitched it shows the last flop of each chain, which may be a data
  // register that no reset clears.
  always @(posedge clk) begin
    if (checking && $isunknown(tr_valid)) begin
      if (unknown < 5)
        $display("XCHECK unknown at %0.3f ns: tr_valid %b", $realtime, tr_valid);
      unknown = unknown + 1;
    end
  end

  always @(posedge ring_clk) begin
    if (checking && $isunknown(ring_out_frame)) begin
      if (unknown < 5)
        $display("XCHECK unknown at %0.3f ns: ring_out_frame %b", $realtime, ring_out_frame);
      unknown = unknown + 1;
    end
  end

  // A ring read of INFO, so the reply path runs from known state too.
  task automatic ring_byte(input logic [7:0] value, input logic frame);
    @(negedge ring_clk);
    ring_in_data = value;
    ring_in_frame = frame;
  endtask

  // SEQUENCE
  // +skip_reset leaves both resets high from time zero, which must fail the check.
  initial begin
    if ($test$plusargs("skip_reset")) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    checking = 1'b1;
    ring_byte(8'h01, 1'b1);
    ring_byte(8'h00, 1'b1);
    ring_byte(8'h8f, 1'b1);
    repeat (4)
      ring_byte(8'h00, 1'b1);
    ring_byte(8'h00, 1'b0);
    repeat (300) @(posedge clk);
    if (unknown == 0)
      $display("XCHECK PASS control outputs known for 300 cycles after reset");
    else
      $display("XCHECK FAIL %0d samples of an unknown control output", unknown);
    $finish;
  end

endmodule
