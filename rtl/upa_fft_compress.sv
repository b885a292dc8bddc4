module upa_fft_compress #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // rows left after a number of carry-save levels
  function automatic int remaining(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int depth();
    int levels;
    levels = 0;
    while (remaining(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = depth();

  logic [ROWS-1:0][WIDTH-1:0] level [LEVELS+1];

  assign level[0] = rows;

  for (genvar step = 0; step < LEVELS; step++) begin : gen_level
    localparam int COUNT = remaining(step);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = level[step][3*group];
      assign b = level[step][3*group+1];
      assign c = level[step][3*group+2];
      assign level[step+1][2*group] = a ^ b ^ c;
      assign level[step+1][2*group+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    for (genvar row = 2 * GROUPS; row < ROWS; row++) begin : gen_pass
      if (row < 2 * GROUPS + COUNT % 3) begin : gen_rest
        assign level[step+1][row] = level[step][row+GROUPS];
      end else begin : gen_empty
        assign level[step+1][row] = '0;
      end
    end
  end

  assign sum = level[LEVELS][0];

  if (ROWS > 1) begin : gen_carry
    assign carry = level[LEVELS][1];
  end else begin : gen_carry
    assign carry = '0;
  end

endmodule
