// Carry-save tree for Icarus, built from the yosys conversion of the RTL module at each size it is used.
module carry_save_tree #(
  parameter int WIDTH = 32,
  parameter int ROWS = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  if (WIDTH == 27 && ROWS == 16) begin : size
    carry_save_tree_27x16 tree (.rows(rows), .sum(sum), .carry(carry));
  end else if (WIDTH == 29 && ROWS == 8) begin : size
    carry_save_tree_29x8 tree (.rows(rows), .sum(sum), .carry(carry));
  end else if (WIDTH == 32 && ROWS == 18) begin : size
    carry_save_tree_32x18 tree (.rows(rows), .sum(sum), .carry(carry));
  end else begin : size
    initial $fatal(1, "XSIM FAIL: no converted carry-save tree of width %0d and %0d rows", WIDTH, ROWS);
  end

endmodule
