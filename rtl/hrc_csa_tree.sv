module hrc_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [1:0][WIDTH-1:0] result
);

  function automatic int next_count(input int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int count_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = next_count(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = next_count(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] stage [LEVELS+1][ROWS] /* verilator split_var */;

  for (genvar r = 0; r < ROWS; r++) begin : gen_input
    assign stage[0][r] = rows[r];
  end

  // full-adder levels
  for (genvar l = 0; l < LEVELS; l++) begin : gen_level
    localparam int COUNT = count_at(l);
    localparam int GROUPS = COUNT / 3;
    localparam int KEPT = 2 * GROUPS + COUNT % 3;

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = stage[l][3*g];
      assign b = stage[l][3*g+1];
      assign c = stage[l][3*g+2];
      assign stage[l+1][2*g] = a ^ b ^ c;
      assign stage[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : gen_pass
      assign stage[l+1][2*GROUPS+r] = stage[l][3*GROUPS+r];
    end

    for (genvar r = KEPT; r < ROWS; r++) begin : gen_unused
      assign stage[l+1][r] = '0;
    end
  end

  assign result[0] = stage[LEVELS][0];
  assign result[1] = stage[LEVELS][1];

endmodule
