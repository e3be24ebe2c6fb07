// Scan shift through every chain of the gate-level netlist.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LONGEST = 4000;
  localparam int PATTERN = 512;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs stay low, since scan_en selects SI in every flop.
  dtf dut (
    .clk(clk),
    .ring_clk(1'b0),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  logic [CHAINS-1:0] flushed;
  int latency [CHAINS];
  logic [PATTERN-1:0] pattern [CHAINS];
  int failures = 0;

  // Inputs change and outputs are sampled at the falling edge.
  task automatic shift(input logic [CHAINS-1:0] value);
    scan_in = value;
    @(negedge clk);
  endtask

  initial begin
    @(negedge clk);

    // FLUSH
    // Zeros fill every chain. Each stage inverts, so a chain then holds a constant that depends on its length.
    repeat (LONGEST) shift('0);
    flushed = scan_out;

    // LENGTH
    // One inverted bit walks through each chain, and its arrival at scan_out gives the chain's length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      latency[chain] = 0;
    end
    shift('1);
    for (int cycle = 1; cycle <= LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (latency[chain] == 0 && scan_out[chain] != flushed[chain]) begin
          latency[chain] = cycle;
        end
      end
      shift('0);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (latency[chain] == 0) begin
        $display("scan shift: FAIL chain %0d does not shift (scan_out stays %b)", chain, flushed[chain]);
        failures++;
      end
    end

    // PATTERN
    // Random bits enter every chain and must leave it unchanged, apart from the chain's own inversion, after
    // exactly its length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN; bit_index += 32) begin
        pattern[chain][bit_index +: 32] = $urandom;
      end
    end
    for (int cycle = 0; cycle < PATTERN + LONGEST; cycle++) begin
      logic [CHAINS-1:0] value;
      for (int chain = 0; chain < CHAINS; chain++) begin
        value[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
      scan_in = value;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - latency[chain];
        if (latency[chain] > 0 && position >= 0 && position < PATTERN) begin
          if (scan_out[chain] != (pattern[chain][position] ^ flushed[chain])) begin
            if (failures < 40) begin
              $display("scan shift: FAIL chain %0d bit %0d leaves as %b", chain, position, scan_out[chain]);
            end
            failures++;
          end
        end
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d length %0d", chain, latency[chain]);
    end
    if (failures > 0) begin
      $display("scan shift: FAIL, %0d mismatches", failures);
      $fatal(1);
    end
    $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
