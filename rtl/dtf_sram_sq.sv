// Survivor-queue macro (one 64-bit half) with its BIST pin muxes and read compare.
module dtf_sram_sq (
  input  logic clk,
  input  logic reset,

  // FUNCTIONAL PORTS
  input  logic read_enable,
  input  logic [5:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data,

  // BIST OPERATION
  input  logic bist_select,
  input  logic bist_read,
  input  logic bist_write,
  input  logic bist_data_one,
  input  logic bist_expect_one,
  input  logic bist_clear_fail,
  input  logic [6:0] bist_address,
  output logic bist_fail
);

  logic bist_in_range;
  logic ram_read_enable;
  logic [5:0] ram_read_address;
  logic ram_write_enable;
  logic [5:0] ram_write_address;
  logic [63:0] ram_write_data;
  logic check_q;
  logic expect_one_q;

  // PIN MUXES
  // Only the address and write pins are muxed, so the read data reaches the arbiter without a mux.
  // The BIST address runs over 128 words, and operations at 64 and above leave this macro idle.
  assign bist_in_range = ~bist_address[6];
  assign ram_read_enable = bist_select ? bist_read & bist_in_range : read_enable;
  assign ram_read_address = bist_select ? bist_address[5:0] : read_address;
  assign ram_write_enable = bist_select ? bist_write & bist_in_range : write_enable;
  assign ram_write_address = bist_select ? bist_address[5:0] : write_address;
  assign ram_write_data = bist_select ? {64{bist_data_one}} : write_data;

  fakeregfile_64x64 u_ram (
    .rdata_out(read_data),
    .raddr_in(ram_read_address),
    .ren_in(ram_read_enable),
    .rclk(clk),
    .waddr_in(ram_write_address),
    .wdata_in(ram_write_data),
    .wmask_in({64{1'b1}}),
    .wen_in(ram_write_enable),
    .wclk(clk)
  );

  // BIST COMPARE
  always_ff @(posedge clk) begin
    if (reset) begin
      check_q <= 1'b0;
      expect_one_q <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check_q <= bist_select & bist_read & bist_in_range;
      expect_one_q <= bist_expect_one;
      if (bist_clear_fail)
        bist_fail <= 1'b0;
      else if (check_q && read_data != {64{expect_one_q}})
        bist_fail <= 1'b1;
    end
  end

endmodule
