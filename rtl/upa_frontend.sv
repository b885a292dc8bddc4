module upa_frontend
  import upa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       test_mode,

  input  logic [SAMPLE_WIDTH-1:0]    smp_i,
  input  logic [SAMPLE_WIDTH-1:0]    smp_q,
  input  logic                       smp_valid,
  input  logic                       stb_symbol,
  input  logic                       stb_frame,

  input  logic                       enable,
  input  logic [PREFIX_WIDTH-1:0]    prefix,
  input  logic [2:0]                 rolloff,
  input  logic [SYMBOLS_WIDTH-1:0]   symbols,
  input  logic [THRESHOLD_WIDTH-1:0] threshold,
  input  logic [STEP_WIDTH-1:0]      step,
  input  logic [DEADBAND_WIDTH-1:0]  deadband,

  output logic [FFT_SLOT_COPIES-1:0] fe_slot,
  output logic                       fe_sample,
  output logic                       fe_start,
  output logic [FFT_WIDTH-1:0]       fe_re,
  output logic [FFT_WIDTH-1:0]       fe_im,
  output symbol_tag_t                fe_tag,

  output logic                       in_slot,
  output logic                       last_sample,
  output logic                       frame_start,
  output logic                       active,
  output logic                       symbol_error,
  output logic                       frame_error,
  output logic                       setting_error
);

  localparam int POSITION_WIDTH = 13;
  localparam int ROLLOFF_SHIFT = 5;
  localparam int BUFFER_WORDS = 256;
  localparam int BUFFER_WIDTH = 64;
  localparam int ADDRESS_WIDTH = 8;
  localparam int STORED_WIDTH = 2 * SAMPLE_WIDTH;

  // input register
  logic                    slot;
  logic [SAMPLE_WIDTH-1:0] in_i;
  logic [SAMPLE_WIDTH-1:0] in_q;
  logic                    in_symbol;
  logic                    in_frame;

  always_ff @(posedge clk) begin
    in_i <= smp_i;
    in_q <= smp_q;
    in_symbol <= stb_symbol;
    in_frame <= stb_frame;
  end

  // the slot bit is registered once for this unit, once for each group of
  // transform stages and once for the registers, and keep stops synthesis from
  // merging them
  logic [FFT_SLOT_COPIES-1:0] slot_transform;
  logic                       slot_registers;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
      slot_transform <= '0;
      slot_registers <= 1'b0;
    end else begin
      slot <= smp_valid;
      slot_transform <= {FFT_SLOT_COPIES{smp_valid}};
      slot_registers <= smp_valid;
    end
  end

  assign fe_slot = slot_transform;
  assign in_slot = slot_registers;

  // frame strobe against the settings
  logic [PREFIX_WIDTH-1:0]   rolloff_samples;
  logic                      prefix_valid;
  logic                      rolloff_valid;
  logic                      symbols_valid;
  logic                      settings_valid;
  logic [POSITION_WIDTH-1:0] symbol_begin;
  logic                      running;
  logic                      frame_strobe;

  assign rolloff_samples = PREFIX_WIDTH'({rolloff, ROLLOFF_SHIFT'(0)});
  assign prefix_valid = prefix >= PREFIX_WIDTH'(PREFIX_MIN) && prefix <= PREFIX_WIDTH'(PREFIX_MAX);
  assign rolloff_valid = rolloff_samples <= prefix;
  assign symbols_valid = symbols >= SYMBOLS_WIDTH'(SYMBOLS_MIN) && symbols <= SYMBOLS_WIDTH'(SYMBOLS_MAX);
  assign settings_valid = prefix_valid & rolloff_valid & symbols_valid;

  // position of the first symbol sample, counted from the first stored one
  assign symbol_begin = POSITION_WIDTH'(rolloff_samples) - POSITION_WIDTH'(prefix);

  assign frame_strobe = slot & in_frame;
  assign frame_start = frame_strobe & ~running & enable & settings_valid;
  assign setting_error = frame_strobe & ~running & enable & ~settings_valid;
  assign frame_error = frame_strobe & running;

  // frame settings
  logic                       settings_clk;
  logic [2:0]                 frame_rolloff;
  logic [POSITION_WIDTH-1:0]  frame_begin;
  logic [THRESHOLD_WIDTH-1:0] frame_threshold;
  logic [STEP_WIDTH-1:0]      frame_step;
  logic [DEADBAND_WIDTH-1:0]  frame_deadband;
  logic                       frame_page;

  upa_clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    frame_rolloff <= rolloff;
    frame_begin <= symbol_begin;
    frame_threshold <= threshold;
    frame_step <= step;
    frame_deadband <= deadband;
  end

  // reset to 1 so that the first frame after reset takes page 0
  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_page <= 1'b1;
    end else begin
      frame_page <= ~frame_page;
    end
  end

  // position decode
  // the position counts from symbol sample P - RP, which puts the stored
  // prefix samples at 0 to RP - 1 and the folded window samples at 2048 to
  // 2047 + RP, and the low byte is the buffer address in both
  logic [POSITION_WIDTH-1:0]    position;
  logic [POSITION_WIDTH-1:0]    position_next;
  logic [POSITION_WIDTH-1:0]    position_ahead;
  logic [POSITION_WIDTH-1:0]    position_last;
  logic [POSITION_WIDTH-1:0]    position_first;
  logic [SYMBOLS_WIDTH-1:0]     symbols_left;
  logic                         symbol_head;
  logic                         first_symbol;
  logic                         storing;
  logic                         windowing;
  logic                         first_sample;
  logic                         folding;
  logic                         reading_ahead;
  logic                         last;
  logic                         symbol_due;

  assign position_next = position + 1'b1;
  assign position_ahead = position + POSITION_WIDTH'(2);
  assign position_first = POSITION_WIDTH'({frame_rolloff, ROLLOFF_SHIFT'(0)});
  assign position_last = POSITION_WIDTH'(FFT_POINTS) + position_first;

  assign storing = running & ~position[POSITION_WIDTH-1] & (position[POSITION_WIDTH-2:ROLLOFF_SHIFT] < 7'(frame_rolloff));
  assign windowing = running & ~position[POSITION_WIDTH-1] & (position[POSITION_WIDTH-2:ROLLOFF_SHIFT] >= 7'(frame_rolloff));
  assign first_sample = running & (position == position_first);
  assign folding = running & (position[POSITION_WIDTH-1:FFT_STAGES] == 2'b01);
  assign last = running & (position_next == position_last);

  // the buffer is read two slots ahead of the sample that folds with it
  assign reading_ahead = running & (position_ahead[POSITION_WIDTH-1:FFT_STAGES] == 2'b01) & (position_ahead[FFT_STAGES-1:ROLLOFF_SHIFT] < 6'(frame_rolloff));

  assign symbol_due = frame_start | (slot & running & symbol_head);
  assign symbol_error = symbol_due ? ~in_symbol : slot & running & in_symbol;
  assign last_sample = slot & last;
  assign active = running;

  // frame and symbol count
  logic control_clk;

  upa_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (slot),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (frame_start) begin
      running <= 1'b1;
    end else if (last && symbols_left == '0) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge control_clk) begin
    if (frame_start) begin
      position <= symbol_begin + 1'b1;
      symbols_left <= symbols - 1'b1;
      first_symbol <= 1'b1;
      symbol_head <= 1'b0;
    end else if (last) begin
      position <= frame_begin;
      symbols_left <= symbols_left - 1'b1;
      first_symbol <= 1'b0;
      symbol_head <= 1'b1;
    end else if (running) begin
      position <= position_next;
      symbol_head <= 1'b0;
    end
  end

  // window buffer
  logic                     buffer_write;
  logic                     buffer_read;
  logic [ADDRESS_WIDTH-1:0] store_address;
  logic [ADDRESS_WIDTH-1:0] buffer_address;
  logic [BUFFER_WIDTH-1:0]  buffer_data;

  // with RP = P the first prefix sample is stored, also in the slot that
  // starts the frame, before the position counter is loaded
  assign buffer_write = (slot & storing) | (frame_start & (rolloff_samples == prefix));
  assign buffer_read = slot & reading_ahead;
  assign store_address = running ? position[ADDRESS_WIDTH-1:0] : '0;
  assign buffer_address = buffer_read ? position_ahead[ADDRESS_WIDTH-1:0] : store_address;

  upa_sram_1p #(
    .WORDS (BUFFER_WORDS),
    .WIDTH (BUFFER_WIDTH)
  ) u_window_ram (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (buffer_write | buffer_read),
    .write      (buffer_write),
    .address    (buffer_address),
    .write_data (BUFFER_WIDTH'({in_q, in_i})),
    .write_mask ('1),
    .read_data  (buffer_data)
  );

  // read capture
  // reads come in consecutive slots and each is used two slots later, so
  // even and odd addresses get their own register: a single one would lose
  // a read when a gap follows two reads
  logic                    read_even;
  logic                    read_odd;
  logic                    even_clk;
  logic                    odd_clk;
  logic [STORED_WIDTH-1:0] early_even;
  logic [STORED_WIDTH-1:0] early_odd;
  logic [STORED_WIDTH-1:0] early;

  always_ff @(posedge clk) begin
    read_even <= buffer_read & ~position_ahead[0];
    read_odd <= buffer_read & position_ahead[0];
  end

  upa_clock_gate u_gate_even (
    .clk         (clk),
    .enable      (read_even),
    .test_enable (test_enable),
    .gated_clk   (even_clk)
  );

  upa_clock_gate u_gate_odd (
    .clk         (clk),
    .enable      (read_odd),
    .test_enable (test_enable),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    early_even <= buffer_data[STORED_WIDTH-1:0];
  end

  always_ff @(posedge odd_clk) begin
    early_odd <= buffer_data[STORED_WIDTH-1:0];
  end

  assign early = position[0] ? early_odd : early_even;

  // coefficient index
  // the index is formed one slot ahead from the next position, so that the
  // table starts from a register; it is wrong only after a symbol or frame
  // start, where no sample folds
  logic [ADDRESS_WIDTH-1:0] next_index;
  logic                     next_falling;
  logic [6:0]               next_mirror_index;
  logic                     falling;
  logic [6:0]               table_index;
  logic                     mirror;

  assign next_index = position_next[ADDRESS_WIDTH-1:0];
  assign next_falling = next_index[ADDRESS_WIDTH-1:4] >= 4'(frame_rolloff);
  assign next_mirror_index = 7'({frame_rolloff, ROLLOFF_SHIFT'(0)}) + ~next_index[6:0];

  always_ff @(posedge control_clk) begin
    falling <= next_falling;
    table_index <= next_falling ? next_mirror_index : next_index[6:0];
  end

  assign mirror = folding & falling;

  // fold
  logic                         sample;
  logic                         start;
  logic [1:0][SAMPLE_WIDTH-1:0] folded;

  upa_window u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .slot        (slot),
    .window      (windowing),
    .first       (first_sample),
    .fold        (folding),
    .mirror      (mirror),
    .rolloff     (frame_rolloff),
    .index       (table_index),
    .late        ({in_q, in_i}),
    .early       (early),
    .sample      (sample),
    .start       (start),
    .folded      (folded)
  );

  // transform input
  assign fe_sample = sample;
  assign fe_start = start;
  assign fe_re = FFT_WIDTH'(signed'(folded[0])) <<< INPUT_SHIFT;
  assign fe_im = FFT_WIDTH'(signed'(folded[1])) <<< INPUT_SHIFT;

  // the tag comes straight from the frame registers, which hold still from
  // the frame start until long after a symbol's first window sample leaves
  assign fe_tag.first_symbol = first_symbol;
  assign fe_tag.last_symbol = symbols_left == '0;
  assign fe_tag.page = frame_page;
  assign fe_tag.threshold = frame_threshold;
  assign fe_tag.step = frame_step;
  assign fe_tag.deadband = frame_deadband;

endmodule
