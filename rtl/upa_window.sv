module upa_window
  import upa_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         slot,

  input  logic                         window,
  input  logic                         first,
  input  logic                         fold,
  input  logic                         mirror,
  input  logic [2:0]                   rolloff,
  input  logic [6:0]                   index,
  input  logic [1:0][SAMPLE_WIDTH-1:0] late,
  input  logic [1:0][SAMPLE_WIDTH-1:0] early,

  output logic                         sample,
  output logic                         start,
  output logic [1:0][SAMPLE_WIDTH-1:0] folded
);

  localparam int FRACTION = WINDOW_COEF_WIDTH - 1;
  localparam int COEFFICIENT_WIDTH = FRACTION - 1;
  localparam int SPLIT = 5;
  localparam int DIFFERENCE_WIDTH = SAMPLE_WIDTH + 1;
  localparam int HIGH_WIDTH = DIFFERENCE_WIDTH + COEFFICIENT_WIDTH - SPLIT;
  localparam int LOW_WIDTH = DIFFERENCE_WIDTH + SPLIT;
  localparam int SUM_WIDTH = SAMPLE_WIDTH + FRACTION;

  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  upa_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (slot),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  upa_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (slot),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  upa_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (slot),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  // position flags
  logic stage1_sample;
  logic stage1_start;
  logic stage2_sample;
  logic stage2_start;

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_sample <= 1'b0;
      stage1_start <= 1'b0;
    end else begin
      stage1_sample <= window;
      stage1_start <= first;
    end
  end

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_sample <= 1'b0;
      stage2_start <= 1'b0;
    end else begin
      stage2_sample <= stage1_sample;
      stage2_start <= stage1_start;
    end
  end

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 1'b0;
      start <= 1'b0;
    end else begin
      sample <= stage2_sample;
      start <= stage2_start;
    end
  end

  // coefficient
  // only the rising half below 512 is looked up, so the two top bits of the
  // table are never set
  logic [WINDOW_COEF_WIDTH-1:0]                table_coefficient;
  logic [COEFFICIENT_WIDTH-1:0]                coefficient;
  logic signed [COEFFICIENT_WIDTH-SPLIT:0]     coefficient_high;
  logic signed [SPLIT:0]                       coefficient_low;

  upa_window_table u_table (
    .rolloff     (rolloff),
    .index       (index),
    .coefficient (table_coefficient)
  );

  always_ff @(posedge stage1_clk) begin
    coefficient <= table_coefficient[COEFFICIENT_WIDTH-1:0];
  end

  assign coefficient_high = {1'b0, coefficient[COEFFICIENT_WIDTH-1:SPLIT]};
  assign coefficient_low = {1'b0, coefficient[SPLIT-1:0]};

  for (genvar part = 0; part < 2; part++) begin : gen_part
    logic signed [SAMPLE_WIDTH-1:0]     late_value;
    logic signed [SAMPLE_WIDTH-1:0]     early_value;
    logic signed [SAMPLE_WIDTH-1:0]     from_value;
    logic signed [SAMPLE_WIDTH-1:0]     toward_value;
    logic signed [DIFFERENCE_WIDTH-1:0] difference_value;
    logic signed [SAMPLE_WIDTH-1:0]     stage1_base;
    logic signed [DIFFERENCE_WIDTH-1:0] stage1_difference;
    logic signed [SAMPLE_WIDTH-1:0]     stage2_base;
    logic signed [HIGH_WIDTH-1:0]       stage2_high;
    logic signed [LOW_WIDTH-1:0]        stage2_low;
    logic [SUM_WIDTH-1:0]               sum;

    assign late_value = late[part];
    assign early_value = early[part];

    // the falling half, 1024 - r(RP-1-k), is folded from the early side
    // with r(RP-1-k) itself, since 1024*late + (1024-c)*(early-late) equals
    // 1024*early + c*(late-early)
    assign from_value = mirror ? early_value : late_value;
    assign toward_value = mirror ? late_value : early_value;
    assign difference_value = DIFFERENCE_WIDTH'(toward_value) - DIFFERENCE_WIDTH'(from_value);

    // fold inputs
    always_ff @(posedge stage1_clk) begin
      stage1_base <= window ? from_value : '0;
      stage1_difference <= fold ? difference_value : '0;
    end

    // partial products
    always_ff @(posedge stage2_clk) begin
      stage2_base <= stage1_base;
      stage2_high <= stage1_difference * coefficient_high;
      stage2_low <= stage1_difference * coefficient_low;
    end

    // sum and round half to even
    assign sum = {stage2_base, FRACTION'(0)}
               + (SUM_WIDTH'(stage2_high) << SPLIT)
               + SUM_WIDTH'(stage2_low)
               + SUM_WIDTH'(2 ** (FRACTION - 1));

    // sum holds the exact value plus one half, so a tie shows as a zero
    // fraction and then takes the even neighbour
    always_ff @(posedge stage3_clk) begin
      folded[part] <= {sum[SUM_WIDTH-1:FRACTION+1], sum[FRACTION] & (sum[FRACTION-1:0] != '0)};
    end
  end

endmodule
