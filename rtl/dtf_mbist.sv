// March C- memory BIST controller and table clear sequencer for all 24 macros.
module dtf_mbist
  import dtf_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic march_start,
  input  logic clear_start,
  output bist_op_t bist_op,
  output logic march_done,
  output logic clear_done
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    CLEAR
  } state_t;

  state_t state;
  logic [2:0] element;                  // 0 w0, 1..4 read-write pairs, 5 r0
  logic [WORD_BITS-1:0] step;           // address counter, reversed for descending elements
  logic second;                         // write half of a read-write pair

  logic pair_element;
  logic descending;
  logic read_one;
  logic last_step;
  logic element_end;
  logic [WORD_BITS-1:0] address;
  bist_op_t operation;

  // OPERATION DECODE
  assign pair_element = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_one = (element == 3'd2) || (element == 3'd4);
  assign last_step = (step == WORD_BITS'(TABLE_WORDS - 1));
  assign element_end = last_step && (!pair_element || second);
  assign address = descending ? ~step : step;

  always_comb begin
    operation = '0;
    operation.addr = address;
    if (state == MARCH) begin
      operation.select_table = 1'b1;
      operation.select_queue = 1'b1;
      operation.read = (pair_element && !second) || (element == LAST_ELEMENT);
      operation.write = (element == 3'd0) || (pair_element && second);
      operation.data_one = pair_element && !read_one;
      operation.expect_one = pair_element && read_one;
      operation.clear_fail = (element == 3'd0) && (step == '0);
    end else if (state == CLEAR) begin
      operation.select_table = 1'b1;
      operation.write = 1'b1;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      element <= '0;
      step <= '0;
      second <= 1'b0;
      bist_op <= '0;
      march_done <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      bist_op <= operation;
      march_done <= (state == MARCH) && (element == LAST_ELEMENT) && last_step;
      clear_done <= (state == CLEAR) && last_step;

      case (state)
        IDLE: begin
          element <= '0;
          step <= '0;
          second <= 1'b0;
          if (march_start) begin
            state <= MARCH;
          end else if (clear_start) begin
            state <= CLEAR;
          end
        end

        MARCH: begin
          if (pair_element && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            step <= step + 1'b1;
          end
          if (element_end) begin
            element <= element + 1'b1;
            if (element == LAST_ELEMENT) begin
              state <= IDLE;
            end
          end
        end

        CLEAR: begin
          step <= step + 1'b1;
          if (last_step) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
