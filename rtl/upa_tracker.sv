module upa_tracker
  import upa_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,

  input  symbol_tag_t                    fft_tag,
  input  logic                           frame_begin,
  input  logic                           frame_page,
  input  logic                           frame_end,

  input  logic                           final_write,
  input  logic [OWNER_WIDTH-1:0]         final_owner,
  input  logic [PILOT_SUM_WIDTH-1:0]     final_pilot_sum,

  input  logic [OWNER_WIDTH-1:0]         lookup_modem,
  output logic signed [OFFSET_WIDTH-1:0] lookup_offset,

  input  logic [MODEMS-1:0]              seen,
  output logic                           seen_clear,
  output logic [OWNER_WIDTH-1:0]         seen_clear_modem,

  output logic                           pass_active,
  output logic                           pass_page,
  output logic                           pass_read,
  output logic [OWNER_WIDTH-1:0]         pass_read_modem,
  input  logic [SLOPE_SUM_WIDTH-1:0]     pass_read_data,
  output logic                           pass_write,
  output logic [OWNER_WIDTH-1:0]         pass_write_modem,
  output logic [31:0]                    pass_write_data,

  input  logic                           seed_request,
  input  logic [OWNER_WIDTH-1:0]         seed_modem,
  input  logic [OFFSET_WIDTH-1:0]        seed_value,
  output logic                           seed_done,

  input  logic [OWNER_WIDTH-1:0]         offset_modem,
  output logic [OFFSET_WIDTH-1:0]        offset_value,

  output logic [1:0]                     page_live,
  output logic                           live,
  output logic                           live_page,
  output logic                           frame_done,
  output logic                           done_page
);

  localparam logic signed [OFFSET_WIDTH:0] OFFSET_HIGH = 2 ** (OFFSET_WIDTH - 1) - 1;
  localparam logic signed [OFFSET_WIDTH:0] OFFSET_LOW = -(2 ** (OFFSET_WIDTH - 1));

  // frame settings, taken at the frame's first bin
  logic                       settings_clk;
  logic [THRESHOLD_WIDTH-1:0] threshold;
  logic [STEP_WIDTH-1:0]      step;
  logic [DEADBAND_WIDTH-1:0]  deadband;

  upa_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (frame_begin),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    threshold <= fft_tag.threshold;
    step <= fft_tag.step;
    deadband <= fft_tag.deadband;
  end

  // pass over the modems, one per cycle
  logic                   reading;
  logic [OWNER_WIDTH-1:0] read_modem;
  logic                   fetch_valid;
  logic [OWNER_WIDTH-1:0] fetch_modem;
  logic                   compute_valid;
  logic [OWNER_WIDTH-1:0] compute_modem;
  logic                   write_valid;
  logic                   pass_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_modem <= '0;
      fetch_valid <= 1'b0;
      compute_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (frame_end) begin
        reading <= 1'b1;
      end else if (&read_modem) begin
        reading <= 1'b0;
      end
      if (reading) begin
        read_modem <= read_modem + 1'b1;
      end
      fetch_valid <= reading;
      compute_valid <= fetch_valid;
      write_valid <= compute_valid;
    end
  end

  logic read_clk;
  logic fetch_clk;
  logic compute_clk;

  upa_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  upa_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  upa_clock_gate u_compute_gate (
    .clk         (clk),
    .enable      (compute_valid),
    .test_enable (test_enable),
    .gated_clk   (compute_clk)
  );

  always_ff @(posedge read_clk) begin
    fetch_modem <= read_modem;
  end

  assign pass_active = reading | fetch_valid | compute_valid | write_valid;
  assign pass_read = reading;
  assign pass_read_modem = read_modem;
  assign pass_page = live_page;
  assign pass_write = write_valid;
  assign pass_end = write_valid & (&pass_write_modem);

  // offsets
  logic signed [OFFSET_WIDTH-1:0] offset [MODEMS];

  assign lookup_offset = offset[fetch_valid ? fetch_modem : lookup_modem];
  assign offset_value = offset[offset_modem];

  // found at a minislot's last write
  logic [MODEMS-1:0] found;
  logic              found_hit;

  assign found_hit = final_write & (final_pilot_sum >= threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= '0;
    end else begin
      for (int m = 0; m < MODEMS; m++) begin
        if (found_hit & (final_owner == m)) begin
          found[m] <= 1'b1;
        end else if (compute_valid & (compute_modem == m)) begin
          found[m] <= 1'b0;
        end
      end
    end
  end

  // capture field 0 and the modem state
  logic signed [SLOPE_SUM_WIDTH-1:0] slope_sum;
  logic                           modem_seen;
  logic                           modem_found;
  logic signed [OFFSET_WIDTH-1:0] modem_offset;

  always_ff @(posedge fetch_clk) begin
    compute_modem <= fetch_modem;
    slope_sum <= pass_read_data;
    modem_seen <= seen[fetch_modem];
    modem_found <= found[fetch_modem];
    modem_offset <= lookup_offset;
  end

  // step rule
  logic signed [SLOPE_SUM_WIDTH+1:0] slope_plus;
  logic signed [SLOPE_SUM_WIDTH+1:0] slope_minus;
  logic signed [OFFSET_WIDTH:0]      raised;
  logic signed [OFFSET_WIDTH:0]      lowered;
  logic                              apply;
  logic [1:0]                        step_code;
  logic signed [OFFSET_WIDTH-1:0]    new_offset;

  assign slope_plus = slope_sum + $signed({2'b00, deadband});
  assign slope_minus = slope_sum - $signed({2'b00, deadband});
  assign raised = modem_offset + $signed({1'b0, step});
  assign lowered = modem_offset - $signed({1'b0, step});
  assign apply = modem_seen & modem_found;

  always_comb begin
    if (apply & slope_plus[SLOPE_SUM_WIDTH+1]) begin
      step_code = 2'd1;
      new_offset = (raised > OFFSET_HIGH) ? OFFSET_HIGH[OFFSET_WIDTH-1:0] : raised[OFFSET_WIDTH-1:0];
    end else if (apply & (slope_minus > 0)) begin
      step_code = 2'd2;
      new_offset = (lowered < OFFSET_LOW) ? OFFSET_LOW[OFFSET_WIDTH-1:0] : lowered[OFFSET_WIDTH-1:0];
    end else begin
      step_code = 2'd0;
      new_offset = modem_offset;
    end
  end

  // field 1
  always_ff @(posedge compute_clk) begin
    pass_write_modem <= compute_modem;
    pass_write_data <= {modem_seen, modem_found, step_code, {(28 - OFFSET_WIDTH){1'b0}}, new_offset};
  end

  assign seen_clear = compute_valid;
  assign seen_clear_modem = compute_modem;

  // seeds wait for the pass
  logic seed_take;

  assign seed_take = seed_request & ~seed_done & ~pass_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_done <= 1'b0;
    end else begin
      seed_done <= seed_take;
    end
  end

  logic signed [OFFSET_WIDTH-1:0] offset_update;
  logic [MODEMS-1:0]              offset_clk;

  assign offset_update = seed_take ? seed_value : new_offset;

  for (genvar m = 0; m < MODEMS; m++) begin : gen_offset
    logic                           offset_load;
    logic signed [OFFSET_WIDTH-1:0] value;

    assign offset_load = (seed_take & (seed_modem == m)) | (compute_valid & (step_code != 2'd0) & (compute_modem == m));

    upa_clock_gate u_gate (
      .clk         (clk),
      .enable      (offset_load),
      .test_enable (test_enable),
      .gated_clk   (offset_clk[m])
    );

    always_ff @(posedge offset_clk[m] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= offset_update;
      end
    end

    assign offset[m] = value;
  end

  // live page, from the first bank read of a frame to the end of its pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
      live_page <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      if (frame_begin) begin
        live <= 1'b1;
        live_page <= frame_page;
      end else if (pass_end) begin
        live <= 1'b0;
      end
      frame_done <= pass_end;
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      page_live[p] = (live & (live_page == p[0])) | (frame_begin & (frame_page == p[0]));
    end
  end

  assign done_page = live_page;

endmodule
