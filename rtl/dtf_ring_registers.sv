// Programming registers of the watch ranges, written and read over the register ring.
module dtf_ring_registers
  import dtf_pkg::*;
#(
  parameter int NUM_RANGES = 8
) (
  input  logic ring_clock,
  input  logic clear,
  input  logic write_enable,
  input  logic [7:0] write_address,
  input  logic [31:0] write_data,
  input  logic [7:0] read_address,
  output logic [31:0] read_data,
  output range_t [NUM_RANGES-1:0] ranges
);

  localparam logic [2:0] FIELD_BASE_LO = 3'd0;
  localparam logic [2:0] FIELD_BASE_HI = 3'd1;
  localparam logic [2:0] FIELD_MASK_LO = 3'd2;
  localparam logic [2:0] FIELD_MASK_HI = 3'd3;
  localparam logic [2:0] FIELD_CONFIG = 3'd4;

  logic [3:0] write_range;
  logic [2:0] write_field;
  logic [3:0] read_range;
  logic [2:0] read_field;

  assign write_range = write_address[6:3];
  assign write_field = write_address[2:0];
  assign read_range = read_address[6:3];
  assign read_field = read_address[2:0];

  // WRITE
  // Base and mask bits 2:0 are not stored, since address bits 2:0 never take part in a match.
  always_ff @(posedge ring_clock) begin
    if (clear) begin
      ranges <= '0;
    end else if (write_enable && !write_address[7]) begin
      for (int r = 0; r < NUM_RANGES; r++) begin
        if (write_range == 4'(r)) begin
          case (write_field)
            FIELD_BASE_LO: ranges[r].base[31:3] <= write_data[31:3];
            FIELD_BASE_HI: ranges[r].base[39:32] <= write_data[7:0];
            FIELD_MASK_LO: ranges[r].mask[31:3] <= write_data[31:3];
            FIELD_MASK_HI: ranges[r].mask[39:32] <= write_data[7:0];
            FIELD_CONFIG: begin
              ranges[r].offset <= write_data[INDEX_BITS-1:0];
              ranges[r].enable <= write_data[16];
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // READ
  always_comb begin
    read_data = '0;
    if (!read_address[7]) begin
      for (int r = 0; r < NUM_RANGES; r++) begin
        if (read_range == 4'(r)) begin
          case (read_field)
            FIELD_BASE_LO: read_data = {ranges[r].base[31:3], 3'b000};
            FIELD_BASE_HI: read_data = {24'h0, ranges[r].base[39:32]};
            FIELD_MASK_LO: read_data = {ranges[r].mask[31:3], 3'b000};
            FIELD_MASK_HI: read_data = {24'h0, ranges[r].mask[39:32]};
            FIELD_CONFIG: read_data = {15'h0, ranges[r].enable, 6'h0, ranges[r].offset};
            default: read_data = '0;
          endcase
        end
      end
    end
  end

endmodule
