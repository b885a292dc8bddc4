module upa_minislot_acc
  import upa_pkg::*;
#(
  localparam int TERM_WIDTH = PILOT_SUM_WIDTH,
  localparam int HOST_WIDTH = 64 - BANK_MASK_LSB
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        test_mode,

  input  logic                        fft_slot,

  input  logic                        bin_read,
  input  logic [10:0]                 bin_index,
  input  logic                        bin_page,
  input  logic                        bin_first_symbol,
  input  logic                        bin_last_symbol,

  output logic                        map_allocated,
  output logic [OWNER_WIDTH-1:0]      map_owner,
  output logic [PILOT_MASK_WIDTH-1:0] map_mask,
  input  logic [TERM_WIDTH-1:0]       signal_term,
  input  logic [TERM_WIDTH-1:0]       pilot_term,

  output logic                        final_write,
  output logic [OWNER_WIDTH-1:0]      final_owner,
  output logic [PILOT_SUM_WIDTH-1:0]  final_pilot_sum,
  output logic                        symbol_done,

  input  logic [1:0]                  page_live,

  input  logic                        bank_request,
  input  logic                        bank_write,
  input  logic                        bank_page,
  input  logic [7:0]                  bank_minislot,
  input  logic [HOST_WIDTH-1:0]       bank_write_data,
  output logic                        bank_done,
  output logic                        bank_error,
  output logic [63:0]                 bank_read_data
);

  localparam logic [63:0] DATAPATH_MASK = {{HOST_WIDTH{1'b0}}, {BANK_MASK_LSB{1'b1}}};
  localparam logic [63:0] HOST_MASK = ~DATAPATH_MASK;

  logic slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= fft_slot;
    end
  end

  // bin to bank, address and minislot position
  logic       s0_bank;
  logic [7:0] s0_address;
  logic       s0_replace;
  logic       s0_final;
  logic       s0_symbol_end;

  assign s0_bank = bin_index[0];
  assign s0_address = {bin_page, bin_index[1], bin_index[2], bin_index[3], bin_index[4], bin_index[5], bin_index[6], bin_index[7]};
  assign s0_replace = bin_first_symbol & (bin_index[10:8] == 3'd0);
  assign s0_final = bin_last_symbol & (bin_index[10:8] == 3'd7);
  assign s0_symbol_end = &bin_index;

  // slot pipeline down to the write
  logic       slot_clk;
  logic       sum_clk;
  logic [3:1] valid;
  logic [3:1] bank;
  logic [7:0] address [1:3];
  logic [2:1] replace;
  logic [3:1] final_stage;
  logic [3:1] symbol_end;

  upa_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  upa_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (slot & valid[2]),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:1], bin_read};
    end
  end

  always_ff @(posedge slot_clk) begin
    bank <= {bank[2:1], s0_bank};
    address[1] <= s0_address;
    address[2] <= address[1];
    address[3] <= address[2];
    replace <= {replace[1], s0_replace};
    final_stage <= {final_stage[2:1], s0_final};
    symbol_end <= {symbol_end[2:1], s0_symbol_end};
  end

  // datapath accesses, read at the bin and write three slots later
  logic [1:0] datapath_read;
  logic [1:0] datapath_write;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      datapath_read[b] = bin_read & (s0_bank == b[0]);
      datapath_write[b] = slot & valid[3] & (bank[3] == b[0]);
    end
  end

  // host access in a cycle without a datapath access to its bank
  logic       host_bank;
  logic       host_error;
  logic       host_busy;
  logic       host_take;
  logic       host_access;
  logic [1:0] host_read;
  logic [1:0] host_write;

  assign host_bank = bank_minislot[7];
  assign host_error = page_live[bank_page];
  assign host_take = bank_request & ~host_busy & (host_error | ~(datapath_read[host_bank] | datapath_write[host_bank]));
  assign host_access = host_take & ~host_error;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      host_read[b] = host_access & ~bank_write & (host_bank == b[0]);
      host_write[b] = host_access & bank_write & (host_bank == b[0]);
    end
  end

  // banks
  logic [63:0] write_data;
  logic [63:0] read_data [2];
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write_enable;
  logic [7:0]  bank_address [2];
  logic [63:0] bank_mask [2];
  logic [PILOT_SUM_WIDTH-1:0]  s3_pilot_sum;
  logic [SIGNAL_SUM_WIDTH-1:0] s3_signal_sum;

  assign write_data = {bank_write_data, s3_signal_sum, s3_pilot_sum};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_enable[b] = datapath_read[b] | datapath_write[b] | host_read[b] | host_write[b];
      bank_write_enable[b] = datapath_write[b] | host_write[b];
      if (datapath_read[b]) begin
        bank_address[b] = s0_address;
      end else if (datapath_write[b]) begin
        bank_address[b] = address[3];
      end else begin
        bank_address[b] = {bank_page, bank_minislot[6:0]};
      end
      bank_mask[b] = datapath_write[b] ? DATAPATH_MASK : HOST_MASK;
    end
  end

  upa_sram_1p #(
    .WORDS (256),
    .WIDTH (64)
  ) u_bank0 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[0]),
    .write      (bank_write_enable[0]),
    .address    (bank_address[0]),
    .write_data (write_data),
    .write_mask (bank_mask[0]),
    .read_data  (read_data[0])
  );

  upa_sram_1p #(
    .WORDS (256),
    .WIDTH (64)
  ) u_bank1 (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (bank_enable[1]),
    .write      (bank_write_enable[1]),
    .address    (bank_address[1]),
    .write_data (write_data),
    .write_mask (bank_mask[1]),
    .read_data  (read_data[1])
  );

  // each bank read is captured at the next edge and used two slots after the read, before
  // the next read of the same bank can reach the capture register
  logic [1:0]  capture_pending;
  logic [1:0]  capture_clk;
  logic [63:0] captured [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= '0;
    end else begin
      capture_pending <= datapath_read;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : gen_capture
    upa_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_pending[b]),
      .test_enable (test_enable),
      .gated_clk   (capture_clk[b])
    );

    logic [63:0] held;

    always_ff @(posedge capture_clk[b]) begin
      held <= read_data[b];
    end

    assign captured[b] = held;
  end

  // sums
  logic [63:0]                 word;
  logic [SIGNAL_SUM_WIDTH-1:0] signal_old;
  logic [PILOT_SUM_WIDTH-1:0]  pilot_old;
  logic [SIGNAL_SUM_WIDTH:0]   signal_total;
  logic [PILOT_SUM_WIDTH:0]    pilot_total;
  logic                        s3_allocated;
  logic [OWNER_WIDTH-1:0]      s3_owner;

  assign word = captured[bank[2]];
  assign map_allocated = word[BANK_ALLOC_BIT];
  assign map_owner = word[BANK_OWNER_LSB +: OWNER_WIDTH];
  assign map_mask = word[BANK_MASK_LSB +: PILOT_MASK_WIDTH];

  assign signal_old = replace[2] ? '0 : word[BANK_SIGNAL_LSB +: SIGNAL_SUM_WIDTH];
  assign pilot_old = replace[2] ? '0 : word[BANK_PILOT_LSB +: PILOT_SUM_WIDTH];
  assign signal_total = signal_old + signal_term;
  assign pilot_total = pilot_old + pilot_term;

  always_ff @(posedge sum_clk) begin
    s3_signal_sum <= signal_total[SIGNAL_SUM_WIDTH] ? '1 : signal_total[SIGNAL_SUM_WIDTH-1:0];
    s3_pilot_sum <= pilot_total[PILOT_SUM_WIDTH] ? '1 : pilot_total[PILOT_SUM_WIDTH-1:0];
    s3_allocated <= map_allocated;
    s3_owner <= map_owner;
  end

  // last write of an allocated minislot in the frame
  assign final_write = slot & valid[3] & final_stage[3] & s3_allocated;
  assign final_owner = s3_owner;
  assign final_pilot_sum = s3_pilot_sum;
  assign symbol_done = slot & valid[3] & symbol_end[3];

  // host response two cycles after the access
  logic       host_pending;
  logic       host_read_pending;
  logic       host_read_bank;
  logic       host_error_pending;
  logic       host_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_read_pending <= 1'b0;
      host_error_pending <= 1'b0;
      bank_done <= 1'b0;
      bank_error <= 1'b0;
    end else begin
      host_pending <= host_take;
      host_read_pending <= host_access & ~bank_write;
      host_error_pending <= host_take & host_error;
      bank_done <= host_pending;
      bank_error <= host_error_pending;
    end
  end

  always_ff @(posedge clk) begin
    host_read_bank <= host_bank;
  end

  assign host_busy = host_pending | bank_done;

  upa_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (host_read_pending),
    .test_enable (test_enable),
    .gated_clk   (host_data_clk)
  );

  always_ff @(posedge host_data_clk) begin
    bank_read_data <= read_data[host_read_bank];
  end

endmodule
