module upa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // rst_n is sampled as data both ways, so the registers that this reset clears, and the SRAM
  // controls decoded from them, change only after a clk edge
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // scan drives the reset straight from the port
  assign rst_n_sync = test_mode ? rst_n : stage2;

endmodule
