// Simulation model of the 1R1W register file macro fakeregfile_64x64, with the pins of its LEF.
module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input [5:0] raddr_in,
  input ren_in,
  input rclk,
  input [5:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  input wen_in,
  input wclk
);

  reg [63:0] mem [0:63];
  reg [63:0] written_old;
  reg [5:0] written_addr;
  realtime written_time;
  integer macro_index;

  // BIST INDEX FROM THE INSTANCE PATH
  function automatic integer find(input string text, input string part);
    integer i;
    find = -1;
    for (i = 0; i + part.len() <= text.len(); i = i + 1)
      if (find < 0 && text.substr(i, i + part.len() - 1) == part)
        find = i;
  endfunction

  initial begin : name_index
    string path;
    integer bank_at;
    integer bank;
    path = $sformatf("%m");
    bank_at = find(path, "u_bank");
    bank = bank_at < 0 ? -1 : int'(path[bank_at + 6]) - 48;
    if (bank < 0 || bank > 7)
      macro_index = -1;
    else if (find(path, "u_lvt") >= 0)
      macro_index = 3 * bank;
    else if (find(path, "u_sq_lo") >= 0)
      macro_index = 3 * bank + 1;
    else if (find(path, "u_sq_hi") >= 0)
      macro_index = 3 * bank + 2;
    else
      macro_index = -1;
    written_time = -1.0;
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      written_old = mem[waddr_in];
      written_addr = waddr_in;
      written_time = $realtime;
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (faulty(dtf_fault_pkg::FAULT_COUPLING) && waddr_in == dtf_fault_pkg::corrupt_word)
        mem[waddr_in + 1'b1][dtf_fault_pkg::corrupt_bit] <= ~mem[waddr_in + 1'b1][dtf_fault_pkg::corrupt_bit];
    end else if (wen_in !== 1'b0) begin
      mem[waddr_in] <= 64'bx;
    end
  end

  // READ PORT
  // A read on the edge of a write to the same word returns the old word, whatever the order
  // in which the two clock events arrive within that time step.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if (written_time == $realtime && written_addr == raddr_in)
        rdata_out <= corrupt(written_old);
      else
        rdata_out <= corrupt(mem[raddr_in]);
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 64'bx;
    end
  end

  // FAULT SWITCH
  function automatic bit faulty(input integer kind);
    faulty = macro_index >= 0 && macro_index == dtf_fault_pkg::corrupt_macro && kind == dtf_fault_pkg::corrupt_kind;
  endfunction

  function automatic [63:0] corrupt(input [63:0] word);
    corrupt = word;
    if (faulty(dtf_fault_pkg::FAULT_STUCK_ONE))
      corrupt[dtf_fault_pkg::corrupt_bit] = 1'b1;
    if (faulty(dtf_fault_pkg::FAULT_STUCK_ZERO))
      corrupt[dtf_fault_pkg::corrupt_bit] = 1'b0;
  endfunction

endmodule
