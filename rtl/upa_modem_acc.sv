module upa_modem_acc
  import upa_pkg::*;
#(
  localparam int W = FFT_WIDTH,
  localparam int ERROR_TERM_WIDTH = 2 * W - 1 - ERROR_DROP,
  localparam int SLOPE_TERM_WIDTH = W - SLOPE_DROP + 1,
  localparam int TAG_WIDTH = OWNER_WIDTH + 2
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,
  input  logic                               test_mode,

  input  logic                               fft_slot,

  input  logic                               pilot_valid,
  input  logic [TAG_WIDTH-1:0]               pilot_tag,
  input  logic [ERROR_TERM_WIDTH-1:0]        error_term,
  input  logic signed [SLOPE_TERM_WIDTH-1:0] slope_term,

  output logic [MODEMS-1:0]                  seen,
  input  logic                               seen_clear,
  input  logic [OWNER_WIDTH-1:0]             seen_clear_modem,

  input  logic                               pass_active,
  input  logic                               pass_page,
  input  logic                               pass_read,
  input  logic [OWNER_WIDTH-1:0]             pass_read_modem,
  output logic [SLOPE_SUM_WIDTH-1:0]         pass_read_data,
  input  logic                               pass_write,
  input  logic [OWNER_WIDTH-1:0]             pass_write_modem,
  input  logic [31:0]                        pass_write_data,

  input  logic [1:0]                         page_live,

  input  logic                               table_request,
  input  logic                               table_page,
  input  logic [7:0]                         table_address,
  output logic                               table_done,
  output logic                               table_error,
  output logic [31:0]                        table_read_data
);

  logic slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 1'b0;
    end else begin
      slot <= fft_slot;
    end
  end

  // pilot read in its own slot, parity alternating per read
  logic                   pilot_read;
  logic                   read_parity;
  logic                   pilot_page;
  logic [OWNER_WIDTH-1:0] pilot_owner;

  assign pilot_read = slot & pilot_valid;
  assign pilot_page = pilot_tag[OWNER_WIDTH];
  assign pilot_owner = pilot_tag[OWNER_WIDTH-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_parity <= 1'b0;
    end else if (pilot_read) begin
      read_parity <= ~read_parity;
    end
  end

  // slot pipeline from the read to the sum, stages numbered in slots from the input register
  logic        slot_clk;
  logic        s9_clk;
  logic        s10_clk;
  logic        s11_clk;
  logic        s12_clk;
  logic [11:9] valid;

  upa_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  upa_clock_gate u_s9_gate (
    .clk         (clk),
    .enable      (pilot_read),
    .test_enable (test_enable),
    .gated_clk   (s9_clk)
  );

  upa_clock_gate u_s10_gate (
    .clk         (clk),
    .enable      (slot & valid[9]),
    .test_enable (test_enable),
    .gated_clk   (s10_clk)
  );

  upa_clock_gate u_s11_gate (
    .clk         (clk),
    .enable      (slot & valid[10]),
    .test_enable (test_enable),
    .gated_clk   (s11_clk)
  );

  upa_clock_gate u_s12_gate (
    .clk         (clk),
    .enable      (slot & valid[11]),
    .test_enable (test_enable),
    .gated_clk   (s12_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[10:9], pilot_valid};
    end
  end

  logic [OWNER_WIDTH-1:0] s9_owner;
  logic                   s9_page;
  logic                   s9_parity;

  always_ff @(posedge s9_clk) begin
    s9_owner <= pilot_owner;
    s9_page <= pilot_page;
    s9_parity <= read_parity;
  end

  // the read of two slots back may have met the write of the same modem on its edge, and the
  // sum written one slot back came after the read, so both are compared and the newer wins;
  // the compare is made one slot ahead of the sum
  logic [OWNER_WIDTH-1:0] s10_owner;
  logic                   s10_page;
  logic                   s10_parity;
  logic                   s10_newer;
  logic                   s10_older;
  logic                   s10_seen;
  logic [OWNER_WIDTH-1:0] s11_owner;
  logic [31:0]            s11_sum;
  logic [31:0]            s12_sum;

  always_ff @(posedge s10_clk) begin
    s10_owner <= s9_owner;
    s10_page <= s9_page;
    s10_parity <= s9_parity;
    s10_newer <= valid[10] & (s10_owner == s9_owner);
    s10_older <= valid[11] & (s11_owner == s9_owner);
    s10_seen <= seen[s9_owner];
  end

  // each pilot read is captured by the register of its parity
  logic       capture_pending;
  logic       capture_parity;
  logic [1:0] capture_clk;
  logic [31:0] port_a_data;
  logic [31:0] captured [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
    end else begin
      capture_pending <= pilot_read;
    end
  end

  always_ff @(posedge clk) begin
    capture_parity <= read_parity;
  end

  for (genvar p = 0; p < 2; p++) begin : gen_capture
    upa_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_pending & (capture_parity == p[0])),
      .test_enable (test_enable),
      .gated_clk   (capture_clk[p])
    );

    logic [31:0] held;

    always_ff @(posedge capture_clk[p]) begin
      held <= port_a_data;
    end

    assign captured[p] = held;
  end

  // sum, from zero for a modem's first pilot of the frame
  logic [31:0]                 old_sum;
  logic [ERROR_TERM_WIDTH:0]   error_total;
  logic signed [SLOPE_SUM_WIDTH:0] slope_total;
  logic [ERROR_SUM_WIDTH-1:0]  error_sum;
  logic [SLOPE_SUM_WIDTH-1:0]  slope_sum;
  logic [31:0]                 new_sum;
  logic                        pilot_write;

  always_comb begin
    if (s10_newer) begin
      old_sum = s11_sum;
    end else if (s10_older) begin
      old_sum = s12_sum;
    end else if (s10_seen) begin
      old_sum = captured[s10_parity];
    end else begin
      old_sum = '0;
    end
  end

  assign error_total = old_sum[31:16] + error_term;
  assign slope_total = $signed(old_sum[15:0]) + slope_term;
  assign error_sum = (|error_total[ERROR_TERM_WIDTH:ERROR_SUM_WIDTH]) ? '1 : error_total[ERROR_SUM_WIDTH-1:0];

  always_comb begin
    if (slope_total[SLOPE_SUM_WIDTH] == slope_total[SLOPE_SUM_WIDTH-1]) begin
      slope_sum = slope_total[SLOPE_SUM_WIDTH-1:0];
    end else begin
      slope_sum = {slope_total[SLOPE_SUM_WIDTH], {(SLOPE_SUM_WIDTH-1){~slope_total[SLOPE_SUM_WIDTH]}}};
    end
  end

  assign new_sum = {error_sum, slope_sum};
  assign pilot_write = slot & valid[10];

  always_ff @(posedge s11_clk) begin
    s11_sum <= new_sum;
    s11_owner <= s10_owner;
  end

  always_ff @(posedge s12_clk) begin
    s12_sum <= s11_sum;
  end

  // pilots seen in the frame, cleared by the tracker pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= '0;
    end else begin
      for (int m = 0; m < MODEMS; m++) begin
        if (pilot_write & (s10_owner == m)) begin
          seen[m] <= 1'b1;
        end else if (seen_clear & (seen_clear_modem == m)) begin
          seen[m] <= 1'b0;
        end
      end
    end
  end

  // host reads wait for a cycle without a datapath read and outside the pass
  logic host_busy;
  logic host_error;
  logic host_take;
  logic host_access;

  assign host_error = page_live[table_page];
  assign host_take = table_request & ~host_busy & ~pass_active & (host_error | ~pilot_read);
  assign host_access = host_take & ~host_error;

  // table ports
  logic       port_a_enable;
  logic [8:0] port_a_address;
  logic       port_b_enable;
  logic [8:0] port_b_address;
  logic [31:0] port_b_data;

  assign port_a_enable = pilot_read | pass_read | host_access;
  assign port_b_enable = pilot_write | pass_write;

  always_comb begin
    if (pilot_read) begin
      port_a_address = {pilot_page, pilot_owner, 2'd0};
    end else if (pass_read) begin
      port_a_address = {pass_page, pass_read_modem, 2'd0};
    end else begin
      port_a_address = {table_page, table_address};
    end
  end

  always_comb begin
    if (pilot_write) begin
      port_b_address = {s10_page, s10_owner, 2'd0};
      port_b_data = new_sum;
    end else begin
      port_b_address = {pass_page, pass_write_modem, 2'd1};
      port_b_data = pass_write_data;
    end
  end

  upa_sram_2p #(
    .WORDS (512)
  ) u_table_ram (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (port_a_enable),
    .read_address  (port_a_address),
    .read_data     (port_a_data),
    .write_enable  (port_b_enable),
    .write_address (port_b_address),
    .write_data    (port_b_data)
  );

  assign pass_read_data = port_a_data[SLOPE_SUM_WIDTH-1:0];

  // host response two cycles after the access
  logic host_pending;
  logic host_read_pending;
  logic host_error_pending;
  logic host_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_read_pending <= 1'b0;
      host_error_pending <= 1'b0;
      table_done <= 1'b0;
      table_error <= 1'b0;
    end else begin
      host_pending <= host_take;
      host_read_pending <= host_access;
      host_error_pending <= host_take & host_error;
      table_done <= host_pending;
      table_error <= host_error_pending;
    end
  end

  assign host_busy = host_pending | table_done;

  upa_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (host_read_pending),
    .test_enable (test_enable),
    .gated_clk   (host_data_clk)
  );

  always_ff @(posedge host_data_clk) begin
    table_read_data <= port_a_data;
  end

endmodule
