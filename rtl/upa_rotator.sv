module upa_rotator
  import upa_pkg::*;
#(
  parameter int TAG_WIDTH = OWNER_WIDTH + 2,
  localparam int W = FFT_WIDTH
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic                       fft_slot,

  input  logic                       rotate_valid,
  input  logic signed [W-1:0]        rotate_re,
  input  logic signed [W-1:0]        rotate_im,
  input  logic [10:0]                rotate_bin,
  input  logic signed [OFFSET_WIDTH-1:0] rotate_offset,
  input  logic [TAG_WIDTH-1:0]       rotate_tag,

  output logic                       dim_valid,
  output logic signed [W-1:0]        dim,
  output logic [TAG_WIDTH-1:0]       dim_tag
);

  localparam int SPLIT = 8;
  localparam int LOW_WIDTH = W + SPLIT + 1;
  localparam int HIGH_WIDTH = 2 * W + 1 - SPLIT;
  localparam int SUM_WIDTH = 2 * W + 2;
  localparam int PHASE_WIDTH = 11 + OFFSET_FRACTION;

  logic slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= fft_slot;
    end
  end

  // valid bits, one per stage
  logic       slot_clk;
  logic [8:3] valid;

  upa_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:3], rotate_valid};
    end
  end

  assign dim_valid = valid[8];

  // stage clocks, each enabled by the valid bit of the data it loads
  logic [8:3] stage_clk;

  upa_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (slot & rotate_valid),
    .test_enable (test_enable),
    .gated_clk   (stage_clk[3])
  );

  for (genvar s = 4; s <= 8; s++) begin : gen_stage_gate
    upa_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot & valid[s-1]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[s])
    );
  end

  // input
  logic signed [W-1:0]            s3_re;
  logic signed [W-1:0]            s3_im;
  logic signed [11:0]             s3_bin;
  logic signed [OFFSET_WIDTH-1:0] s3_offset;
  logic [TAG_WIDTH-1:0]           s3_tag;

  always_ff @(posedge stage_clk[3]) begin
    s3_re <= rotate_re;
    s3_im <= rotate_im;
    s3_bin <= {rotate_bin[10], rotate_bin};
    s3_offset <= rotate_offset;
    s3_tag <= rotate_tag;
  end

  // phase index, only the low bits of the product are kept, folded onto the first
  // octant here so that the table has a stage of its own
  logic [PHASE_WIDTH-1:0] phase_product;
  logic [10:0]            phase;
  logic [9:0]             mirrored;
  logic                   upper_octant;
  logic [8:0]             s4_index;
  logic                   s4_upper;
  logic                   s4_quadrant;
  logic                   s4_half;
  logic signed [W-1:0]    s4_re;
  logic signed [W-1:0]    s4_im;
  logic [TAG_WIDTH-1:0]   s4_tag;

  assign phase_product = s3_bin * s3_offset;
  assign phase = phase_product[PHASE_WIDTH-1:OFFSET_FRACTION];
  assign mirrored = 10'd512 - {1'b0, phase[8:0]};
  assign upper_octant = phase[9] ? phase[8] : (phase[8:0] > 9'd256);

  always_ff @(posedge stage_clk[4]) begin
    s4_index <= upper_octant ? mirrored[8:0] : phase[8:0];
    s4_upper <= upper_octant;
    s4_quadrant <= phase[9];
    s4_half <= phase[10];
    s4_re <= s3_re;
    s4_im <= s3_im;
    s4_tag <= s3_tag;
  end

  // coefficients, by octant symmetry
  logic signed [W:0]    table_cosine;
  logic signed [W:0]    table_sine;
  logic signed [W:0]    quadrant_cosine;
  logic signed [W:0]    quadrant_sine;
  logic signed [W:0]    s5_cosine;
  logic signed [W:0]    s5_sine;
  logic signed [W-1:0]  s5_re;
  logic signed [W-1:0]  s5_im;
  logic [TAG_WIDTH-1:0] s5_tag;

  upa_twiddle_table u_table (
    .index  (s4_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_comb begin
    case ({s4_quadrant, s4_upper})
      2'b00: begin
        quadrant_cosine = table_cosine;
        quadrant_sine = table_sine;
      end
      2'b01: begin
        quadrant_cosine = table_sine;
        quadrant_sine = table_cosine;
      end
      2'b10: begin
        quadrant_cosine = -table_sine;
        quadrant_sine = table_cosine;
      end
      default: begin
        quadrant_cosine = -table_cosine;
        quadrant_sine = table_sine;
      end
    endcase
  end

  always_ff @(posedge stage_clk[5]) begin
    s5_cosine <= s4_half ? -quadrant_cosine : quadrant_cosine;
    s5_sine <= s4_half ? -quadrant_sine : quadrant_sine;
    s5_re <= s4_re;
    s5_im <= s4_im;
    s5_tag <= s4_tag;
  end

  // partial products
  logic signed [LOW_WIDTH-1:0]  re_sine_low;
  logic signed [HIGH_WIDTH-1:0] re_sine_high;
  logic signed [LOW_WIDTH-1:0]  im_cosine_low;
  logic signed [HIGH_WIDTH-1:0] im_cosine_high;
  logic [TAG_WIDTH-1:0]         s6_tag;

  always_ff @(posedge stage_clk[6]) begin
    re_sine_low <= s5_re * $signed({1'b0, s5_sine[SPLIT-1:0]});
    re_sine_high <= s5_re * $signed(s5_sine[W:SPLIT]);
    im_cosine_low <= s5_im * $signed({1'b0, s5_cosine[SPLIT-1:0]});
    im_cosine_high <= s5_im * $signed(s5_cosine[W:SPLIT]);
    s6_tag <= s5_tag;
  end

  // re * sin + im * cos
  logic signed [SUM_WIDTH-1:0] s7_sum;
  logic [TAG_WIDTH-1:0]        s7_tag;

  always_ff @(posedge stage_clk[7]) begin
    s7_sum <= (re_sine_high <<< SPLIT) + re_sine_low + (im_cosine_high <<< SPLIT) + im_cosine_low;
    s7_tag <= s6_tag;
  end

  // round half even and saturate
  logic signed [SUM_WIDTH-W:0] sum_floor;
  logic                        sum_up;
  logic signed [SUM_WIDTH-W:0] sum_rounded;
  logic                        sum_overflow;
  logic signed [W-1:0]         sum_saturated;

  assign sum_floor = (SUM_WIDTH-W+1)'(s7_sum >>> (W - 1));
  assign sum_up = s7_sum[W-2] & ((|s7_sum[W-3:0]) | sum_floor[0]);
  assign sum_rounded = sum_floor + (SUM_WIDTH-W+1)'(sum_up);

  assign sum_overflow = (sum_rounded[SUM_WIDTH-W:W-1] != {(SUM_WIDTH-2*W+2){sum_rounded[W-1]}});
  assign sum_saturated = sum_overflow ? {sum_rounded[SUM_WIDTH-W], {(W-1){~sum_rounded[SUM_WIDTH-W]}}} : sum_rounded[W-1:0];

  always_ff @(posedge stage_clk[8]) begin
    dim <= sum_saturated;
    dim_tag <= s7_tag;
  end

endmodule
