module upa_fft_twiddle
  import upa_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        slot,
  input  logic                        in_start,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  output logic                        out_start,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im
);

  localparam int W = FFT_WIDTH;
  localparam int QUARTER_BIT = 8 - 3 * GROUP;
  localparam int ANGLE_WIDTH = QUARTER_BIT + 3;
  localparam int WIDTH = 2 * W + 1;
  localparam int LOW = W - 2;
  localparam int HIGH = WIDTH - LOW;
  localparam int WORD_ROWS = (W + 1) / 2 + 1;
  localparam int ROWS = 2 * WORD_ROWS + 1;
  localparam logic [WIDTH-1:0] HALF = WIDTH'(1) << (W - 2);
  localparam logic signed [W+1:0] UPPER = 2 ** (W - 1) - 1;
  localparam logic signed [W+1:0] LOWER = -(2 ** (W - 1));

  function automatic logic signed [W-1:0] saturate(input logic signed [W+1:0] value);
    if (value > UPPER) begin
      return UPPER[W-1:0];
    end else if (value < LOWER) begin
      return LOWER[W-1:0];
    end
    return value[W-1:0];
  endfunction

  logic slot_clk;

  upa_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  // word index, restarted by the start bit that comes with word 0
  logic [10:0] count;
  logic [10:0] index_now;

  assign index_now = in_start ? '0 : count;

  always_ff @(posedge slot_clk) begin
    count <= index_now + 11'd1;
  end

  // exponent (i mod Q) * k * 8^g
  logic [2:0]             multiple;
  logic [ANGLE_WIDTH-1:0] angle;
  logic [10:0]            exponent;

  assign multiple = {index_now[QUARTER_BIT], index_now[QUARTER_BIT+1], index_now[QUARTER_BIT+2]};

  always_ff @(posedge slot_clk) begin
    angle <= ANGLE_WIDTH'(index_now[QUARTER_BIT-1:0]) * ANGLE_WIDTH'(multiple);
  end

  assign exponent = 11'(angle) << (3 * GROUP);

  // the word waits two slots for its coefficients
  logic signed [W-1:0] held_re;
  logic signed [W-1:0] held_im;
  logic signed [W-1:0] word_re;
  logic signed [W-1:0] word_im;

  always_ff @(posedge slot_clk) begin
    held_re <= in_re;
    held_im <= in_im;
    word_re <= held_re;
    word_im <= held_im;
  end

  // Coefficients, registered beside the word they multiply. The table gives
  // the first octant. The fold to it is done here rather than through the
  // full lookup, because its sign changes are taken into the products.
  logic       upper_octant;
  logic [9:0] mirrored;
  logic [8:0] index;
  logic       swap;
  logic [W:0] table_cosine;
  logic [W:0] table_sine;

  assign mirrored = 10'd512 - {1'b0, exponent[8:0]};
  assign upper_octant = exponent[9] ? exponent[8] : exponent[8:0] > 9'd256;
  assign index = upper_octant ? mirrored[8:0] : exponent[8:0];
  assign swap = exponent[9] ^ upper_octant;

  upa_twiddle_table u_table (
    .index  (index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  logic signed [W:0] cosine;
  logic signed [W:0] sine;
  logic              cosine_negative;
  logic              sine_negative;

  always_ff @(posedge slot_clk) begin
    cosine <= {1'b0, swap ? table_sine[W-1:0] : table_cosine[W-1:0]};
    sine <= {1'b0, swap ? table_cosine[W-1:0] : table_sine[W-1:0]};
    cosine_negative <= exponent[9] ^ exponent[10];
    sine_negative <= exponent[10];
  end

  // re' = re C + im S, im' = im C - re S, with C and S as magnitude and sign
  logic [WORD_ROWS-1:0][WIDTH-1:0] real_cosine_rows;
  logic [WORD_ROWS-1:0][WIDTH-1:0] real_sine_rows;
  logic [WORD_ROWS-1:0][WIDTH-1:0] imaginary_cosine_rows;
  logic [WORD_ROWS-1:0][WIDTH-1:0] imaginary_sine_rows;

  upa_fft_booth #(
    .MULTIPLIER_WIDTH   (W),
    .MULTIPLICAND_WIDTH (W + 1),
    .WIDTH              (WIDTH)
  ) u_real_cosine (
    .multiplier   (word_re),
    .multiplicand (cosine),
    .negate       (cosine_negative),
    .rows         (real_cosine_rows)
  );

  upa_fft_booth #(
    .MULTIPLIER_WIDTH   (W),
    .MULTIPLICAND_WIDTH (W + 1),
    .WIDTH              (WIDTH)
  ) u_real_sine (
    .multiplier   (word_im),
    .multiplicand (sine),
    .negate       (sine_negative),
    .rows         (real_sine_rows)
  );

  upa_fft_booth #(
    .MULTIPLIER_WIDTH   (W),
    .MULTIPLICAND_WIDTH (W + 1),
    .WIDTH              (WIDTH)
  ) u_imaginary_cosine (
    .multiplier   (word_im),
    .multiplicand (cosine),
    .negate       (cosine_negative),
    .rows         (imaginary_cosine_rows)
  );

  upa_fft_booth #(
    .MULTIPLIER_WIDTH   (W),
    .MULTIPLICAND_WIDTH (W + 1),
    .WIDTH              (WIDTH)
  ) u_imaginary_sine (
    .multiplier   (word_re),
    .multiplicand (sine),
    .negate       (~sine_negative),
    .rows         (imaginary_sine_rows)
  );

  // Half an LSB of the result is added in the tree, so rounding is left
  // with the tie, which clears the result LSB.
  logic [1:0][WIDTH-1:0] reduced_sum;
  logic [1:0][WIDTH-1:0] reduced_carry;

  upa_fft_compress #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_real_tree (
    .rows  ({HALF, real_sine_rows, real_cosine_rows}),
    .sum   (reduced_sum[0]),
    .carry (reduced_carry[0])
  );

  upa_fft_compress #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_imaginary_tree (
    .rows  ({HALF, imaginary_sine_rows, imaginary_cosine_rows}),
    .sum   (reduced_sum[1]),
    .carry (reduced_carry[1])
  );

  logic [1:0][WIDTH-1:0] tree_sum;
  logic [1:0][WIDTH-1:0] tree_carry;

  always_ff @(posedge slot_clk) begin
    tree_sum <= reduced_sum;
    tree_carry <= reduced_carry;
  end

  // product register, with the bits below the rounding bit already added
  logic [1:0][HIGH-1:0] high_sum;
  logic [1:0][HIGH-1:0] high_carry;
  logic [1:0]           low_carry;
  logic [1:0]           low_zero;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_product
    logic [LOW:0] low;

    assign low = tree_sum[lane][LOW-1:0] + tree_carry[lane][LOW-1:0];

    always_ff @(posedge slot_clk) begin
      high_sum[lane] <= tree_sum[lane][WIDTH-1:LOW];
      high_carry[lane] <= tree_carry[lane][WIDTH-1:LOW];
      low_carry[lane] <= low[LOW];
      low_zero[lane] <= low[LOW-1:0] == '0;
    end
  end

  // start bit beside the word
  logic held_start;
  logic word_start;
  logic tree_start;
  logic product_start;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_start <= 1'b0;
      word_start <= 1'b0;
      tree_start <= 1'b0;
      product_start <= 1'b0;
      out_start <= 1'b0;
    end else begin
      held_start <= in_start;
      word_start <= held_start;
      tree_start <= word_start;
      product_start <= tree_start;
      out_start <= product_start;
    end
  end

  // sum, round half even, saturate
  logic signed [W-1:0] result [2];

  for (genvar lane = 0; lane < 2; lane++) begin : gen_round
    logic [HIGH-1:0]     top;
    logic signed [W+1:0] quotient;
    logic                tie;

    assign top = high_sum[lane] + high_carry[lane] + HIGH'(low_carry[lane]);
    assign quotient = top[HIGH-1:1];
    assign tie = ~top[0] & low_zero[lane];
    assign result[lane] = saturate({quotient[W+1:1], quotient[0] & ~tie});
  end

  always_ff @(posedge slot_clk) begin
    out_re <= result[0];
    out_im <= result[1];
  end

endmodule
