// Modular order of two stamps or keys: first is earlier than second when first - second is negative.
module dtf_stamp_compare #(
  parameter int WIDTH = 44
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic earlier
);

  logic [WIDTH-2:0] below;
  logic [WIDTH-2:0] same;

  // The sign of the difference is the top bits' XOR with the borrow out of the lower bits. The
  // borrow is built as a tree over bit groups, so the depth grows with log2 of the width.
  always_comb begin
    below = ~first[WIDTH-2:0] & second[WIDTH-2:0];
    same = ~(first[WIDTH-2:0] ^ second[WIDTH-2:0]);
    for (int span = 1; span < WIDTH - 1; span = span * 2) begin
      for (int i = 0; i + span < WIDTH - 1; i = i + 2 * span) begin
        below[i] = below[i+span] | (same[i+span] & below[i]);
        same[i] = same[i+span] & same[i];
      end
    end
    earlier = first[WIDTH-1] ^ second[WIDTH-1] ^ below[0];
  end

endmodule
