// Capture flops of one store port, placed at its pins.
module dtf_port_in (
    input  logic clk,
    input  logic reset,
    input  logic st_valid,
    // Address bits 2:0 select a byte inside the word and are ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [39:0] st_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [63:0] st_data,
    input  logic [7:0] st_be,
    input  logic [3:0] st_core,
    output logic capture_valid,
    output logic [39:3] capture_addr,
    output logic [63:0] capture_data,
    output logic [7:0] capture_be,
    output logic [3:0] capture_core
);

  // VALID
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= st_valid;
    end
  end

  // STORE FIELDS
  always_ff @(posedge clk) begin
    capture_addr <= st_addr[39:3];
    capture_data <= st_data;
    capture_be <= st_be;
    capture_core <= st_core;
  end

endmodule
