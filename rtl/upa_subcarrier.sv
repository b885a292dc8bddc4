module upa_subcarrier
  import upa_pkg::*;
#(
  localparam int W = FFT_WIDTH,
  localparam int TERM_WIDTH = PILOT_SUM_WIDTH,
  localparam int ERROR_TERM_WIDTH = 2 * W - 1 - ERROR_DROP,
  localparam int SLOPE_TERM_WIDTH = W - SLOPE_DROP + 1,
  localparam int TAG_WIDTH = OWNER_WIDTH + 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  input  logic                        fft_slot,
  input  logic                        fft_valid,
  input  logic                        fft_first,
  input  logic [W-1:0]                fft_re,
  input  logic [W-1:0]                fft_im,
  input  symbol_tag_t                 fft_tag,

  output logic                        bin_read,
  output logic [10:0]                 bin_index,
  output logic                        bin_page,
  output logic                        bin_first_symbol,
  output logic                        bin_last_symbol,
  output logic                        frame_begin,

  input  logic                        map_allocated,
  input  logic [OWNER_WIDTH-1:0]      map_owner,
  input  logic [PILOT_MASK_WIDTH-1:0] map_mask,
  output logic [TERM_WIDTH-1:0]       signal_term,
  output logic [TERM_WIDTH-1:0]       pilot_term,

  output logic                        rotate_valid,
  output logic signed [W-1:0]         rotate_re,
  output logic signed [W-1:0]         rotate_im,
  output logic [10:0]                 rotate_bin,
  output logic [TAG_WIDTH-1:0]        rotate_tag,

  input  logic                        dim_valid,
  input  logic signed [W-1:0]         dim,
  input  logic [TAG_WIDTH-1:0]        dim_tag,

  output logic [ERROR_TERM_WIDTH-1:0] error_term,
  output logic signed [SLOPE_TERM_WIDTH-1:0] slope_term,
  output logic                        frame_end
);

  // input register, loaded every cycle
  logic                in_slot;
  logic                in_valid;
  logic                in_first;
  logic signed [W-1:0] in_re;
  logic signed [W-1:0] in_im;
  logic                in_page;
  logic                in_first_symbol;
  logic                in_last_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_slot <= 1'b0;
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_slot <= fft_slot;
      in_valid <= fft_slot & fft_valid;
      in_first <= fft_first;
    end
  end

  always_ff @(posedge clk) begin
    in_re <= fft_re;
    in_im <= fft_im;
    in_page <= fft_tag.page;
    in_first_symbol <= fft_tag.first_symbol;
    in_last_symbol <= fft_tag.last_symbol;
  end

  // slot clocks
  logic slot_clk;
  logic bin_clk;
  logic power_clk;
  logic square_clk;
  logic term_clk;
  logic s1_valid;
  logic s9_valid;

  upa_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (in_slot),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  upa_clock_gate u_bin_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (bin_clk)
  );

  upa_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (in_slot & s1_valid),
    .test_enable (test_enable),
    .gated_clk   (power_clk)
  );

  upa_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (in_slot & dim_valid),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  upa_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (in_slot & s9_valid),
    .test_enable (test_enable),
    .gated_clk   (term_clk)
  );

  // bin index in output order
  logic [10:0] next_index;
  logic        frame_last_bin;

  assign bin_index = in_first ? 11'd0 : next_index;
  assign bin_read = in_slot & in_valid;
  assign bin_page = in_page;
  assign bin_first_symbol = in_first_symbol;
  assign bin_last_symbol = in_last_symbol;
  assign frame_begin = bin_read & in_first & in_first_symbol;
  assign frame_last_bin = in_valid & in_last_symbol & (&bin_index);

  always_ff @(posedge slot_clk) begin
    next_index <= bin_index + 11'd1;
  end

  // frame end marker down to the modem write
  logic [10:1] frame_end_stage;
  logic        s2_valid;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end_stage <= '0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s9_valid <= 1'b0;
    end else begin
      frame_end_stage <= {frame_end_stage[9:1], frame_last_bin};
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s9_valid <= dim_valid;
    end
  end

  assign frame_end = in_slot & frame_end_stage[10];

  // squares in two parts
  logic signed [2*W-1:0] re_low;
  logic signed [2*W-1:0] re_high;
  logic signed [2*W-1:0] im_low;
  logic signed [2*W-1:0] im_high;
  logic signed [W-1:0]   s1_re;
  logic signed [W-1:0]   s1_im;
  logic [10:0]           s1_index;
  logic                  s1_page;

  upa_square #(
    .WIDTH (W)
  ) u_re_square (
    .clk       (bin_clk),
    .value     (in_re),
    .low_part  (re_low),
    .high_part (re_high)
  );

  upa_square #(
    .WIDTH (W)
  ) u_im_square (
    .clk       (bin_clk),
    .value     (in_im),
    .low_part  (im_low),
    .high_part (im_high)
  );

  always_ff @(posedge bin_clk) begin
    s1_re <= in_re;
    s1_im <= in_im;
    s1_index <= bin_index;
    s1_page <= in_page;
  end

  // signal term
  logic signed [2*W+1:0] power_signed;
  logic [2*W-1:0]        power;
  logic [TERM_WIDTH-1:0] power_floor;
  logic                  power_up;
  logic [TERM_WIDTH-1:0] s2_signal;
  logic signed [W-1:0]   s2_re;
  logic signed [W-1:0]   s2_im;
  logic [10:0]           s2_index;
  logic                  s2_page;

  assign power_signed = re_low + re_high + im_low + im_high;
  assign power = power_signed[2*W-1:0];
  assign power_floor = TERM_WIDTH'(power >> POWER_DROP);
  assign power_up = power[POWER_DROP-1] & ((|power[POWER_DROP-2:0]) | power_floor[0]);

  always_ff @(posedge power_clk) begin
    s2_signal <= power_floor + TERM_WIDTH'(power_up);
    s2_re <= s1_re;
    s2_im <= s1_im;
    s2_index <= s1_index;
    s2_page <= s1_page;
  end

  // pilot decision from the bank word
  logic [10:0] s2_bin;
  logic [2:0]  s2_subcarrier;
  logic        s2_pilot;

  always_comb begin
    for (int b = 0; b < 11; b++) begin
      s2_bin[b] = s2_index[10-b];
    end
  end

  assign s2_subcarrier = s2_bin[2:0];
  assign s2_pilot = s2_valid & map_allocated & map_mask[s2_subcarrier];

  assign signal_term = s2_signal;
  assign pilot_term = s2_pilot ? s2_signal : '0;

  assign rotate_valid = s2_pilot;
  assign rotate_re = s2_re;
  assign rotate_im = s2_im;
  assign rotate_bin = s2_bin;
  assign rotate_tag = {s2_bin[10], s2_page, map_owner};

  // error square and slope term
  logic signed [W:0]                 dim_floor;
  logic                              dim_up;
  logic signed [W:0]                 dim_rounded;
  logic signed [2*W-1:0]             dim_low;
  logic signed [2*W-1:0]             dim_high;
  logic signed [SLOPE_TERM_WIDTH-1:0] s9_slope;

  assign dim_floor = (W+1)'(dim >>> SLOPE_DROP);
  assign dim_up = dim[SLOPE_DROP-1] & ((|dim[SLOPE_DROP-2:0]) | dim_floor[0]);
  assign dim_rounded = dim_floor + (W+1)'(dim_up);

  upa_square #(
    .WIDTH (W)
  ) u_dim_square (
    .clk       (square_clk),
    .value     (dim),
    .low_part  (dim_low),
    .high_part (dim_high)
  );

  always_ff @(posedge square_clk) begin
    s9_slope <= dim_tag[TAG_WIDTH-1] ? -SLOPE_TERM_WIDTH'(dim_rounded) : SLOPE_TERM_WIDTH'(dim_rounded);
  end

  logic signed [2*W+1:0]       square_signed;
  logic [2*W-2:0]              square;
  logic [ERROR_TERM_WIDTH-1:0] square_floor;

  assign square_signed = dim_low + dim_high;
  assign square = square_signed[2*W-2:0];
  assign square_floor = ERROR_TERM_WIDTH'(square >> ERROR_DROP);

  // a square is never an odd multiple of 2^(ERROR_DROP-1), so rounding half up is exact
  always_ff @(posedge term_clk) begin
    error_term <= square_floor + ERROR_TERM_WIDTH'(square[ERROR_DROP-1]);
    slope_term <= s9_slope;
  end

endmodule
