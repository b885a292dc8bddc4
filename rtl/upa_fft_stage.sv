module upa_fft_stage
  import upa_pkg::*;
#(
  parameter int STAGE = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        test_mode,
  input  logic                        slot,
  input  logic                        in_start,
  input  logic signed [FFT_WIDTH-1:0] in_re,
  input  logic signed [FFT_WIDTH-1:0] in_im,
  output logic                        out_start,
  output logic                        out_valid,
  output logic signed [FFT_WIDTH-1:0] out_re,
  output logic signed [FFT_WIDTH-1:0] out_im
);

  localparam int W = FFT_WIDTH;
  localparam int SPAN_BIT = FFT_STAGES - STAGE;
  localparam int SPAN = 1 << SPAN_BIT;
  localparam bit QUARTER_TURN = (STAGE % 3) == 1;
  localparam bit EIGHTH_TURN = (STAGE % 3) == 2 && STAGE < FFT_STAGES;
  localparam bit LONG_DRAIN = SPAN > PREFIX_MIN;
  localparam bit LAST = STAGE == FFT_STAGES;
  localparam logic signed [W-1:0] MOST_NEGATIVE = {1'b1, {(W - 1){1'b0}}};
  localparam logic signed [W-1:0] MOST_POSITIVE = {1'b0, {(W - 1){1'b1}}};

  // (a + b) / 2 rounded half even: a + b + 1 halved, with the LSB cleared on a tie
  function automatic logic signed [W-1:0] average(input logic signed [W-1:0] a, input logic signed [W-1:0] b);
    logic signed [W:0] total;
    total = (W + 1)'(a) + (W + 1)'(b) + (W + 1)'(1);
    return {total[W:2], total[1] & ~(a[0] ^ b[0])};
  endfunction

  function automatic logic signed [W-1:0] halve(input logic signed [W:0] value);
    logic signed [W-1:0] truncated;
    logic                up;
    truncated = value[W:1];
    up = value[0] & value[1] & (truncated != MOST_POSITIVE);
    return truncated + W'(up);
  endfunction

  function automatic logic signed [W-1:0] negate(input logic signed [W-1:0] value);
    return (value == MOST_NEGATIVE) ? MOST_POSITIVE : -value;
  endfunction

  logic stage_clk;

  upa_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // phase count, offset by the span so that it is the index of the word leaving
  logic [10:0] count;
  logic [10:0] count_now;
  logic        active;
  logic        active_now;
  logic        butterfly;
  logic        first_now;

  assign count_now = in_start ? 11'(FFT_POINTS - SPAN) : count;
  assign active_now = in_start | active;
  assign butterfly = active_now & ~count_now[SPAN_BIT];
  assign first_now = active_now & (count_now == '0);

  always_ff @(posedge stage_clk) begin
    count <= count_now + 11'd1;
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= active_now & (count_now != 11'(FFT_POINTS - 1 - SPAN));
    end
  end

  // output index
  logic [10:0] index_now;

  if (LONG_DRAIN && (QUARTER_TURN || EIGHTH_TURN)) begin : gen_index
    // The next symbol can start before this one has drained, which restarts
    // the phase count, so the words still leaving keep a count of their own.
    logic [10:0] index;

    assign index_now = index;

    always_ff @(posedge stage_clk) begin
      index <= (active_now & (count_now == '1)) ? '0 : index + 11'd1;
    end
  end else begin : gen_index
    assign index_now = count_now;
  end

  // delay line
  logic signed [W-1:0] write_re;
  logic signed [W-1:0] write_im;
  logic signed [W-1:0] delayed_re;
  logic signed [W-1:0] delayed_im;

  if (SPAN == 256) begin : gen_delay
    // One sample a word, read and written in every slot. The read address
    // runs three ahead of the write address, so a read never meets a write
    // to its own address, and each read moves to the delayed register at the
    // end of the second slot after it.
    logic [7:0]     position;
    logic [31:0]    read_data;
    logic           read_pending;
    logic           read_odd;
    logic [2*W-1:0] captured_even;
    logic [2*W-1:0] captured_odd;
    logic           even_capture_clk;
    logic           odd_capture_clk;

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        position <= '0;
      end else begin
        position <= position + 8'd1;
      end
    end

    upa_sram_2p #(
      .WORDS (256)
    ) u_delay_ram (
      .clk           (clk),
      .test_mode     (test_mode),
      .read_enable   (slot),
      .read_address  (position + 8'd3),
      .read_data     (read_data),
      .write_enable  (slot),
      .write_address (position),
      .write_data    (32'({write_im, write_re}))
    );

    // capture by read parity, since a gap can follow two adjacent reads
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending <= 1'b0;
        read_odd <= 1'b0;
      end else begin
        read_pending <= slot;
        read_odd <= position[0];
      end
    end

    upa_clock_gate u_even_capture_gate (
      .clk         (clk),
      .enable      (read_pending & ~read_odd),
      .test_enable (test_enable),
      .gated_clk   (even_capture_clk)
    );

    upa_clock_gate u_odd_capture_gate (
      .clk         (clk),
      .enable      (read_pending & read_odd),
      .test_enable (test_enable),
      .gated_clk   (odd_capture_clk)
    );

    always_ff @(posedge even_capture_clk) begin
      captured_even <= read_data[2*W-1:0];
    end

    always_ff @(posedge odd_capture_clk) begin
      captured_odd <= read_data[2*W-1:0];
    end

    always_ff @(posedge stage_clk) begin
      {delayed_im, delayed_re} <= position[0] ? captured_odd : captured_even;
    end
  end else if (SPAN >= 128) begin : gen_delay
    // Two samples a word: a pair is read in even slots and written in odd
    // ones. The even sample of a pair waits in a register for its odd
    // partner. A pair is read four slots ahead of its first sample and
    // captured by the register of its parity, and its samples move to the
    // delayed register at the end of the slot before their own.
    localparam int WORDS = SPAN / 2;
    localparam int ADDRESS_WIDTH = $clog2(WORDS);

    logic [ADDRESS_WIDTH:0]   position;
    logic                     write_phase;
    logic [ADDRESS_WIDTH-1:0] address;
    logic [63:0]              read_data;
    logic                     read_pending;
    logic                     read_odd;
    logic [4*W-1:0]           captured_even;
    logic [4*W-1:0]           captured_odd;
    logic [4*W-1:0]           next_pair;
    logic signed [W-1:0]      even_re;
    logic signed [W-1:0]      even_im;
    logic                     even_clk;
    logic                     even_capture_clk;
    logic                     odd_capture_clk;

    assign write_phase = position[0];
    assign address = write_phase ? position[ADDRESS_WIDTH:1] : position[ADDRESS_WIDTH:1] + 2'd2;

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        position <= '0;
      end else begin
        position <= position + 1'b1;
      end
    end

    upa_sram_1p #(
      .WORDS (WORDS),
      .WIDTH (64)
    ) u_delay_ram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (slot),
      .write      (write_phase),
      .address    (address),
      .write_data (64'({write_im, write_re, even_im, even_re})),
      .write_mask ('1),
      .read_data  (read_data)
    );

    upa_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (slot & ~write_phase),
      .test_enable (test_enable),
      .gated_clk   (even_clk)
    );

    always_ff @(posedge even_clk) begin
      even_re <= write_re;
      even_im <= write_im;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending <= 1'b0;
        read_odd <= 1'b0;
      end else begin
        read_pending <= slot & ~write_phase;
        read_odd <= position[1];
      end
    end

    upa_clock_gate u_even_capture_gate (
      .clk         (clk),
      .enable      (read_pending & ~read_odd),
      .test_enable (test_enable),
      .gated_clk   (even_capture_clk)
    );

    upa_clock_gate u_odd_capture_gate (
      .clk         (clk),
      .enable      (read_pending & read_odd),
      .test_enable (test_enable),
      .gated_clk   (odd_capture_clk)
    );

    always_ff @(posedge even_capture_clk) begin
      captured_even <= read_data[4*W-1:0];
    end

    always_ff @(posedge odd_capture_clk) begin
      captured_odd <= read_data[4*W-1:0];
    end

    // an odd slot loads the even sample of the pair read three slots back,
    // an even slot the odd sample of the pair read four slots back
    assign next_pair = (position[1] ^ write_phase) ? captured_odd : captured_even;

    always_ff @(posedge stage_clk) begin
      {delayed_im, delayed_re} <= write_phase ? next_pair[2*W-1:0] : next_pair[4*W-1:2*W];
    end
  end else if (SPAN > 1) begin : gen_delay
    // Flop delay line, one packed vector per part with the newest word in the
    // low bits. Packed vectors keep one register name per bit through
    // synthesis, where an array of words was recoded as a memory and lost the
    // tap and bit names that the register comparison with the RTL matches on.
    logic [SPAN*W-1:0] line_re;
    logic [SPAN*W-1:0] line_im;

    always_ff @(posedge stage_clk) begin
      line_re <= {line_re[(SPAN-1)*W-1:0], write_re};
      line_im <= {line_im[(SPAN-1)*W-1:0], write_im};
    end

    assign delayed_re = line_re[SPAN*W-1 -: W];
    assign delayed_im = line_im[SPAN*W-1 -: W];
  end else begin : gen_delay
    logic signed [W-1:0] line_re;
    logic signed [W-1:0] line_im;

    always_ff @(posedge stage_clk) begin
      line_re <= write_re;
      line_im <= write_im;
    end

    assign delayed_re = line_re;
    assign delayed_im = line_im;
  end

  // butterfly
  logic signed [W:0]   difference_re;
  logic signed [W:0]   difference_im;
  logic signed [W-1:0] drained_re;
  logic signed [W-1:0] drained_im;
  logic signed [W-1:0] result_re;
  logic signed [W-1:0] result_im;

  assign difference_re = delayed_re - in_re;
  assign difference_im = delayed_im - in_im;

  // -j on the words that drain from the delay line
  if (QUARTER_TURN) begin : gen_turn
    logic turn;

    assign turn = index_now[SPAN_BIT-1];
    assign drained_re = turn ? delayed_im : delayed_re;
    assign drained_im = turn ? negate(delayed_re) : delayed_im;
  end else begin : gen_turn
    assign drained_re = delayed_re;
    assign drained_im = delayed_im;
  end

  assign result_re = butterfly ? average(delayed_re, in_re) : drained_re;
  assign result_im = butterfly ? average(delayed_im, in_im) : drained_im;
  assign write_re = butterfly ? halve(difference_re) : in_re;
  assign write_im = butterfly ? halve(difference_im) : in_im;

  // stage register
  logic signed [W-1:0] stage_re;
  logic signed [W-1:0] stage_im;
  logic                stage_start;

  always_ff @(posedge stage_clk) begin
    stage_re <= result_re;
    stage_im <= result_im;
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_start <= 1'b0;
    end else begin
      stage_start <= first_now;
    end
  end

  if (EIGHTH_TURN) begin : gen_output
    logic [1:0] turn_code;

    always_ff @(posedge stage_clk) begin
      turn_code <= index_now[SPAN_BIT-1] ? {index_now[SPAN_BIT], index_now[SPAN_BIT+1]} : 2'd0;
    end

    upa_fft_rotate u_rotate (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .slot        (slot),
      .in_start    (stage_start),
      .code        (turn_code),
      .in_re       (stage_re),
      .in_im       (stage_im),
      .out_start   (out_start),
      .out_re      (out_re),
      .out_im      (out_im)
    );
  end else begin : gen_output
    assign out_start = stage_start;
    assign out_re = stage_re;
    assign out_im = stage_im;
  end

  // bin present, for the last stage only
  if (LAST) begin : gen_valid
    logic emitting;
    logic emitting_now;

    assign emitting_now = first_now | emitting;

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        emitting <= 1'b0;
        out_valid <= 1'b0;
      end else begin
        emitting <= emitting_now & (index_now != '1);
        out_valid <= emitting_now;
      end
    end
  end else begin : gen_valid
    assign out_valid = 1'b0;
  end

endmodule
