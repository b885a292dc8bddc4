module upa_fft_rotate
  import upa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        slot,
  input  logic                        in_start,
  input  logic [1:0]                  code,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  output logic                        out_start,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im
);

  localparam int W = FFT_WIDTH;
  localparam int WIDTH = 2 * W + 1;

  // round(2^(W-1) / sqrt(2))
  localparam int C8 = (W == 13) ? 2896 : (W == 14) ? 5793 : (W == 15) ? 11585 : 23170;

  function automatic int ones();
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < W; bit_index++) begin
      count += (C8 >> bit_index) & 1;
    end
    return count;
  endfunction

  function automatic int position(input int term);
    int found;
    found = 0;
    for (int bit_index = 0; bit_index < W; bit_index++) begin
      if (((C8 >> bit_index) & 1) != 0) begin
        if (found == term) begin
          return bit_index;
        end
        found++;
      end
    end
    return 0;
  endfunction

  localparam int TERMS = ones();

  // Each shifted copy has its sign bit inverted, which adds 2^(W+1) at its
  // weight. The last row takes that back and adds half an LSB of the result.
  function automatic logic [WIDTH-1:0] offset();
    logic [WIDTH-1:0] value;
    value = WIDTH'(1) << (W - 2);
    for (int term = 0; term < TERMS; term++) begin
      value = value - (WIDTH'(1) << (W + 1 + position(term)));
    end
    return value;
  endfunction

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

  // cross terms: code is the power of W8
  logic signed [W+1:0] plus;
  logic signed [W+1:0] minus;
  logic signed [W+1:0] first_next;
  logic signed [W+1:0] second_next;

  assign plus = (W + 2)'(in_re) + (W + 2)'(in_im);
  assign minus = (W + 2)'(in_im) - (W + 2)'(in_re);

  always_comb begin
    case (code)
      2'd1: begin
        first_next = plus;
        second_next = minus;
      end
      2'd2: begin
        first_next = (W + 2)'(in_im);
        second_next = -(W + 2)'(in_re);
      end
      2'd3: begin
        first_next = minus;
        second_next = -plus;
      end
      default: begin
        first_next = (W + 2)'(in_re);
        second_next = (W + 2)'(in_im);
      end
    endcase
  end

  logic signed [W+1:0] first;
  logic signed [W+1:0] second;
  logic                scaled;
  logic                cross_start;
  logic                product_start;

  always_ff @(posedge slot_clk) begin
    first <= first_next;
    second <= second_next;
    scaled <= code[0];
  end

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_start <= 1'b0;
      product_start <= 1'b0;
      out_start <= 1'b0;
    end else begin
      cross_start <= in_start;
      product_start <= cross_start;
      out_start <= product_start;
    end
  end

  // product by C8, with the bits below the rounding bit already added
  localparam int LOW = W - 2;
  localparam int HIGH = WIDTH - LOW;

  logic signed [W+1:0]  part [2];
  logic [1:0][HIGH-1:0] high_sum;
  logic [1:0][HIGH-1:0] high_carry;
  logic [1:0]           low_carry;
  logic [1:0]           low_zero;
  logic signed [W-1:0]  plain [2];
  logic                 product_scaled;

  assign part[0] = first;
  assign part[1] = second;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_scale
    logic [TERMS:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0]          tree_sum;
    logic [WIDTH-1:0]          tree_carry;
    logic [LOW:0]              low;

    for (genvar term = 0; term < TERMS; term++) begin : gen_term
      assign rows[term] = WIDTH'({~part[lane][W+1], part[lane][W:0]}) << position(term);
    end

    assign rows[TERMS] = offset();

    upa_fft_compress #(
      .ROWS  (TERMS + 1),
      .WIDTH (WIDTH)
    ) u_tree (
      .rows  (rows),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    assign low = tree_sum[LOW-1:0] + tree_carry[LOW-1:0];

    always_ff @(posedge slot_clk) begin
      high_sum[lane] <= tree_sum[WIDTH-1:LOW];
      high_carry[lane] <= tree_carry[WIDTH-1:LOW];
      low_carry[lane] <= low[LOW];
      low_zero[lane] <= low[LOW-1:0] == '0;
      plain[lane] <= saturate(part[lane]);
    end
  end

  always_ff @(posedge slot_clk) begin
    product_scaled <= scaled;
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
    assign result[lane] = product_scaled ? saturate({quotient[W+1:1], quotient[0] & ~tie}) : plain[lane];
  end

  always_ff @(posedge slot_clk) begin
    out_re <= result[0];
    out_im <= result[1];
  end

endmodule
