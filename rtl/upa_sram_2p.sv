module upa_sram_2p #(
  parameter int WORDS = 256,
  localparam int WIDTH = 32,
  localparam int ADDRESS_WIDTH = $clog2(WORDS)
) (
  input  logic                     clk,
  input  logic                     test_mode,

  input  logic                     read_enable,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0]         read_data,

  input  logic                     write_enable,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data
);

  logic port_a_enable;
  logic port_b_enable;
  logic [WIDTH-1:0] port_b_unused;

  // port A reads, port B writes; scan capture must not disturb the array
  assign port_a_enable = read_enable & ~test_mode;
  assign port_b_enable = write_enable & ~test_mode;

  if (WORDS == 256) begin : gen_256x32
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (port_a_enable),
      .A_WEN       (1'b0),
      .A_REN       (port_a_enable),
      .A_ADDR      (read_address),
      .A_DIN       ('0),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        ('0),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0),
      .B_CLK       (clk),
      .B_MEN       (port_b_enable),
      .B_WEN       (port_b_enable),
      .B_REN       (1'b0),
      .B_ADDR      (write_address),
      .B_DIN       (write_data),
      .B_DLY       (1'b1),
      .B_DOUT      (port_b_unused),
      .B_BM        ('1),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ('0),
      .B_BIST_DIN  ('0),
      .B_BIST_BM   ('0)
    );
  end else if (WORDS == 512) begin : gen_512x32
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (port_a_enable),
      .A_WEN       (1'b0),
      .A_REN       (port_a_enable),
      .A_ADDR      (read_address),
      .A_DIN       ('0),
      .A_DLY       (1'b1),
      .A_DOUT      (read_data),
      .A_BM        ('0),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR ('0),
      .A_BIST_DIN  ('0),
      .A_BIST_BM   ('0),
      .B_CLK       (clk),
      .B_MEN       (port_b_enable),
      .B_WEN       (port_b_enable),
      .B_REN       (1'b0),
      .B_ADDR      (write_address),
      .B_DIN       (write_data),
      .B_DLY       (1'b1),
      .B_DOUT      (port_b_unused),
      .B_BM        ('1),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR ('0),
      .B_BIST_DIN  ('0),
      .B_BIST_BM   ('0)
    );
  end else begin : gen_unsupported
    $error("upa_sram_2p: no kit macro of this size");
  end

endmodule
