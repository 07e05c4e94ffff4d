module carry_save_tree #(
  parameter int ROWS = 16,
  parameter int WIDTH = 36
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // three rows into two by full adders, level by level, until two rows remain
  function automatic logic [2*WIDTH-1:0] reduce(input logic [ROWS-1:0][WIDTH-1:0] operands);
    logic [ROWS-1:0][WIDTH-1:0] level;
    int count;
    int next;
    level = operands;
    count = ROWS;
    while (count > 2) begin
      next = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        x = level[i];
        y = level[i+1];
        z = level[i+2];
        level[next] = x ^ y ^ z;
        level[next+1] = ((x & y) | (x & z) | (y & z)) << 1;
        next += 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        level[next] = level[i];
        next += 1;
      end
      count = next;
    end
    return {level[1], level[0]};
  endfunction

  assign {carry, sum} = reduce(rows);

endmodule
