module upa_square #(
  parameter int WIDTH = 14,
  localparam int PART_WIDTH = 2 * WIDTH
) (
  input  logic                         clk,
  input  logic signed [WIDTH-1:0]      value,
  output logic signed [PART_WIDTH-1:0] low_part,
  output logic signed [PART_WIDTH-1:0] high_part
);

  // the square is low_part + high_part, one clock after value; the bits u below the sign give u^2
  // from the upper triangle of their partial products, and a set sign bit adds
  // (2^(WIDTH-2) - u) * 2^WIDTH, so the value is never negated
  localparam int LOWER_WIDTH = WIDTH - 1;
  localparam int SPLIT = LOWER_WIDTH / 2;

  logic [LOWER_WIDTH-1:0]         lower_bits;
  logic                         negative;
  logic signed [PART_WIDTH-1:0] low_sum;
  logic signed [PART_WIDTH-1:0] high_sum;
  logic signed [PART_WIDTH-1:0] correction;

  assign lower_bits = value[LOWER_WIDTH-1:0];
  assign negative = value[WIDTH-1];
  assign correction = negative ? (PART_WIDTH'(2 ** (WIDTH - 2)) - PART_WIDTH'(lower_bits)) <<< WIDTH : '0;

  // rows of the triangle
  always_comb begin
    low_sum = '0;
    for (int i = 0; i < SPLIT; i++) begin
      low_sum = low_sum + (PART_WIDTH'(lower_bits[i]) << (2 * i));
      low_sum = low_sum + ((PART_WIDTH'(lower_bits >> (i + 1)) & {PART_WIDTH{lower_bits[i]}}) << (2 * i + 2));
    end
  end

  always_comb begin
    high_sum = correction;
    for (int i = SPLIT; i < LOWER_WIDTH; i++) begin
      high_sum = high_sum + (PART_WIDTH'(lower_bits[i]) << (2 * i));
      high_sum = high_sum + ((PART_WIDTH'(lower_bits >> (i + 1)) & {PART_WIDTH{lower_bits[i]}}) << (2 * i + 2));
    end
  end

  always_ff @(posedge clk) begin
    low_part <= low_sum;
    high_part <= high_sum;
  end

endmodule
