// Clock gate ICGx1 from the statetable of its Liberty view, which Yosys does not turn into a model.
module ICGx1_ASAP7_75t_L (
  input CLK,
  input ENA,
  input SE,
  output GCLK
);

  reg enable_latch;

  // The latch is open while CLK is low.
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
