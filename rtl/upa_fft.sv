module upa_fft
  import upa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 test_mode,
  input  logic [FFT_SLOT_COPIES-1:0] fe_slot,
  input  logic                 fe_sample,
  input  logic                 fe_start,
  input  logic [FFT_WIDTH-1:0] fe_re,
  input  logic [FFT_WIDTH-1:0] fe_im,
  input  symbol_tag_t          fe_tag,
  output logic                 fft_slot,
  output logic                 fft_valid,
  output logic                 fft_first,
  output logic [FFT_WIDTH-1:0] fft_re,
  output logic [FFT_WIDTH-1:0] fft_im,
  output symbol_tag_t          fft_tag
);

  // The front end registers a copy of its slot bit for each group of stages,
  // which every register of the group advances on: stages 1 to 3 with the
  // first twiddle multiplier, 4 to 6 with the second, 7 to 9 with the third,
  // and 10 and 11. One copy for all of them was too wide a net (setup at the
  // third twiddle multiplier's clock gate after routing). The back end
  // registers its own copy of the last group's.
  assign fft_slot = fe_slot[3];

  logic                        stage1_start;
  logic signed [FFT_WIDTH-1:0] stage1_re;
  logic signed [FFT_WIDTH-1:0] stage1_im;
  logic                        stage2_start;
  logic signed [FFT_WIDTH-1:0] stage2_re;
  logic signed [FFT_WIDTH-1:0] stage2_im;
  logic                        stage3_start;
  logic signed [FFT_WIDTH-1:0] stage3_re;
  logic signed [FFT_WIDTH-1:0] stage3_im;
  logic                        twiddle3_start;
  logic signed [FFT_WIDTH-1:0] twiddle3_re;
  logic signed [FFT_WIDTH-1:0] twiddle3_im;
  logic                        stage4_start;
  logic signed [FFT_WIDTH-1:0] stage4_re;
  logic signed [FFT_WIDTH-1:0] stage4_im;
  logic                        stage5_start;
  logic signed [FFT_WIDTH-1:0] stage5_re;
  logic signed [FFT_WIDTH-1:0] stage5_im;
  logic                        stage6_start;
  logic signed [FFT_WIDTH-1:0] stage6_re;
  logic signed [FFT_WIDTH-1:0] stage6_im;
  logic                        twiddle6_start;
  logic signed [FFT_WIDTH-1:0] twiddle6_re;
  logic signed [FFT_WIDTH-1:0] twiddle6_im;
  logic                        stage7_start;
  logic signed [FFT_WIDTH-1:0] stage7_re;
  logic signed [FFT_WIDTH-1:0] stage7_im;
  logic                        stage8_start;
  logic signed [FFT_WIDTH-1:0] stage8_re;
  logic signed [FFT_WIDTH-1:0] stage8_im;
  logic                        stage9_start;
  logic signed [FFT_WIDTH-1:0] stage9_re;
  logic signed [FFT_WIDTH-1:0] stage9_im;
  logic                        twiddle9_start;
  logic signed [FFT_WIDTH-1:0] twiddle9_re;
  logic signed [FFT_WIDTH-1:0] twiddle9_im;
  logic                        stage10_start;
  logic signed [FFT_WIDTH-1:0] stage10_re;
  logic signed [FFT_WIDTH-1:0] stage10_im;
  logic                        stage11_start;
  logic signed [FFT_WIDTH-1:0] stage11_re;
  logic signed [FFT_WIDTH-1:0] stage11_im;
  logic                        stage11_valid;

  // stages
  upa_fft_stage #(
    .STAGE (1)
  ) u_stage1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .test_mode   (test_mode),
    .slot        (fe_slot[0]),
    .in_start    (fe_start),
    .in_re       (fe_re),
    .in_im       (fe_im),
    .out_start   (stage1_start),
    .out_valid   (),
    .out_re      (stage1_re),
    .out_im      (stage1_im)
  );

  upa_fft_stage #(
    .STAGE (2)
  ) u_stage2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .test_mode   (test_mode),
    .slot        (fe_slot[0]),
    .in_start    (stage1_start),
    .in_re       (stage1_re),
    .in_im       (stage1_im),
    .out_start   (stage2_start),
    .out_valid   (),
    .out_re      (stage2_re),
    .out_im      (stage2_im)
  );

  upa_fft_stage #(
    .STAGE (3)
  ) u_stage3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .test_mode   (test_mode),
    .slot        (fe_slot[0]),
    .in_start    (stage2_start),
    .in_re       (stage2_re),
    .in_im       (stage2_im),
    .out_start   (stage3_start),
    .out_valid   (),
    .out_re      (stage3_re),
    .out_im      (stage3_im)
  );

  upa_fft_twiddle #(
    .GROUP (0)
  ) u_twiddle3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .slot        (fe_slot[0]),
    .in_start    (stage3_start),
    .in_re       (stage3_re),
    .in_im       (stage3_im),
    .out_start   (twiddle3_start),
    .out_re      (twiddle3_re),
    .out_im      (twiddle3_im)
  );

  upa_fft_stage #(
    .STAGE (4)
  ) u_stage4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .test_mode   (test_mode),
    .slot        (fe_slot[1]),
    .in_start    (twiddle3_start),
    .in_re       (twiddle3_re),
    .in_im       (twiddle3_im),
    .out_start   (stage4_start),
    .out_valid   (),
    .out_re      (stage4_re),
    .out_im      (stage4_im)
  );

  upa_fft_stage #(
    .STAGE (5)
  ) u_stage5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .test_mode   (test_mode),
    .slot        (fe_slot[1]),
    .in_start    (stage4_start),
    .in_re       (stage4_re),
    .in_im       (stage4_im),
    .out_start   (stage5_start),
    .out_valid   (),
    .out_re      (stage5_re),
    .out_im      (stage5_im)
  );

  upa_fft_stage #(
    .STAGE (6)
  ) u_stage6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .test_mode   (test_mode),
    .slot        (fe_slot[1]),
    .in_start    (stage5_start),
    .in_re       (stage5_re),
    .in_im       (stage5_im),
    .out_start   (stage6_start),
    .out_valid   (),
    .out_re      (stage6_re),
    .out_im      (stage6_im)
  );

  upa_fft_twiddle #(
    .GROUP (1)
  ) u_twiddle6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .slot        (fe_slot[1]),
    .in_start    (stage6_start),
    .in_re       (stage6_re),
    .in_im       (stage6_im),
    .out_start   (twiddle6_start),
    .out_re      (twiddle6_re),
    .out_im      (twiddle6_im)
  );

  upa_fft_stage #(
    .STAGE (7)
  ) u_stage7 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .test_mode   (test_mode),
    .slot        (fe_slot[2]),
    .in_start    (twiddle6_start),
    .in_re       (twiddle6_re),
    .in_im       (twiddle6_im),
    .out_start   (stage7_start),
    .out_valid   (),
    .out_re      (stage7_re),
    .out_im      (stage7_im)
  );

  upa_fft_stage #(
    .STAGE (8)
  ) u_stage8 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .test_mode   (test_mode),
    .slot        (fe_slot[2]),
    .in_start    (stage7_start),
    .in_re       (stage7_re),
    .in_im       (stage7_im),
    .out_start   (stage8_start),
    .out_valid   (),
    .out_re      (stage8_re),
    .out_im      (stage8_im)
  );

  upa_fft_stage #(
    .STAGE (9)
  ) u_stage9 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .test_mode   (test_mode),
    .slot        (fe_slot[2]),
    .in_start    (stage8_start),
    .in_re       (stage8_re),
    .in_im       (stage8_im),
    .out_start   (stage9_start),
    .out_valid   (),
    .out_re      (stage9_re),
    .out_im      (stage9_im)
  );

  upa_fft_twiddle #(
    .GROUP (2)
  ) u_twiddle9 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .slot        (fe_slot[2]),
    .in_start    (stage9_start),
    .in_re       (stage9_re),
    .in_im       (stage9_im),
    .out_start   (twiddle9_start),
    .out_re      (twiddle9_re),
    .out_im      (twiddle9_im)
  );

  upa_fft_stage #(
    .STAGE (10)
  ) u_stage10 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .test_mode   (test_mode),
    .slot        (fe_slot[3]),
    .in_start    (twiddle9_start),
    .in_re       (twiddle9_re),
    .in_im       (twiddle9_im),
    .out_start   (stage10_start),
    .out_valid   (),
    .out_re      (stage10_re),
    .out_im      (stage10_im)
  );

  upa_fft_stage #(
    .STAGE (11)
  ) u_stage11 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .test_mode   (test_mode),
    .slot        (fe_slot[3]),
    .in_start    (stage10_start),
    .in_re       (stage10_re),
    .in_im       (stage10_im),
    .out_start   (stage11_start),
    .out_valid   (stage11_valid),
    .out_re      (stage11_re),
    .out_im      (stage11_im)
  );

  assign fft_valid = stage11_valid;
  assign fft_first = stage11_start;
  assign fft_re = stage11_re;
  assign fft_im = stage11_im;

  // Two symbols can be in the transform at once, so tags wait in two
  // entries. The read side turns to the next entry after the first bin. They
  // advance on the first group's copy of the slot bit.
  logic        tag_clk;
  logic        tag_write;
  logic        tag_read;
  logic        first_entry_clk;
  logic        second_entry_clk;
  symbol_tag_t tag_first;
  symbol_tag_t tag_second;

  upa_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (fe_slot[0]),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_write <= 1'b0;
      tag_read <= 1'b0;
    end else begin
      tag_write <= tag_write ^ fe_start;
      tag_read <= tag_read ^ fft_first;
    end
  end

  upa_clock_gate u_first_entry_gate (
    .clk         (clk),
    .enable      (fe_slot[0] & fe_start & ~tag_write),
    .test_enable (test_enable),
    .gated_clk   (first_entry_clk)
  );

  upa_clock_gate u_second_entry_gate (
    .clk         (clk),
    .enable      (fe_slot[0] & fe_start & tag_write),
    .test_enable (test_enable),
    .gated_clk   (second_entry_clk)
  );

  always_ff @(posedge first_entry_clk) begin
    tag_first <= fe_tag;
  end

  always_ff @(posedge second_entry_clk) begin
    tag_second <= fe_tag;
  end

  assign fft_tag = (fft_first ? tag_read : ~tag_read) ? tag_second : tag_first;

endmodule
