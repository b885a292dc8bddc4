module upa_fft_booth #(
  parameter int MULTIPLIER_WIDTH = 14,
  parameter int MULTIPLICAND_WIDTH = 15,
  parameter int WIDTH = 30,
  localparam int DIGITS = (MULTIPLIER_WIDTH + 1) / 2
) (
  input  logic signed [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic                                 negate,
  output logic [DIGITS:0][WIDTH-1:0]           rows
);

  localparam int M = MULTIPLICAND_WIDTH;

  // Each partial product has its sign bit inverted, which adds 2^M at its
  // weight, so the sum of those offsets is taken back in the last row.
  function automatic logic [WIDTH-1:0] offset();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (WIDTH'(1) << (M + 2 * digit));
    end
    return value;
  endfunction

  logic signed [MULTIPLIER_WIDTH:0] shifted;
  logic [2*DIGITS:0]                code;
  logic [WIDTH-1:0]                 negative;

  assign shifted = {multiplier, 1'b0};
  assign code = (2 * DIGITS + 1)'(shifted);

  // radix-4 digits in -2 to 2, with the sign of the product folded in
  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
    logic [2:0] bits;
    logic       one;
    logic       two;
    logic       minus;
    logic [M:0] magnitude;
    logic [M:0] selected;

    assign bits = code[2*digit+2:2*digit];
    assign one = bits[1] ^ bits[0];
    assign two = (bits == 3'b100) | (bits == 3'b011);
    assign magnitude = ({(M + 1){one}} & {multiplicand[M-1], multiplicand}) | ({(M + 1){two}} & {multiplicand, 1'b0});
    assign minus = bits[2] ^ negate;
    assign selected = magnitude ^ {(M + 1){minus}};
    assign rows[digit] = WIDTH'({~selected[M], selected[M-1:0]}) << (2 * digit);
    assign negative[2*digit] = minus;
    assign negative[2*digit+1] = 1'b0;
  end

  assign negative[WIDTH-1:2*DIGITS] = '0;
  assign rows[DIGITS] = negative + offset();

endmodule
