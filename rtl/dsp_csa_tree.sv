// ============================================================================
// dsp_csa_tree.sv : carry-save adder tree to two rows
// ============================================================================

module dsp_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after a level of full adders: each group of three gives two
  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Compressor levels
  // Every level is done in place, since group g writes rows 2g and 2g+1 and
  // reads rows 3g to 3g+2, which no earlier group has written.
  always_comb begin
    logic [ROWS-1:0][WIDTH-1:0] work;
    logic [WIDTH-1:0]           x;
    logic [WIDTH-1:0]           y;
    logic [WIDTH-1:0]           z;

    work = rows;
    for (int level = 0; level < LEVELS; level++) begin
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < rows_after(level) / 3) begin
          x               = work[3*g];
          y               = work[3*g+1];
          z               = work[3*g+2];
          work[2*g]       = x ^ y ^ z;
          work[2*g+1]     = ((x & y) | (x & z) | (y & z)) << 1;
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (k < rows_after(level) % 3) begin
          work[2*(rows_after(level)/3) + k] = work[3*(rows_after(level)/3) + k];
        end
      end
    end

    sum   = work[0];
    carry = work[1];
  end

endmodule
