// Free-running 40-bit cycle counter that stamps bank entries.
module dtf_timestamp (
  input  logic clk,
  input  logic reset,
  output logic [dtf_pkg::STAMP_BITS-1:0] now
);

  always_ff @(posedge clk) begin
    if (reset) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

endmodule
