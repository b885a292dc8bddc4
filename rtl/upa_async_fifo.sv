module upa_async_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDRESS_WIDTH = 1,
  localparam int DEPTH = 2 ** ADDRESS_WIDTH
) (
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   write_push,
  input  logic [WIDTH-1:0]       write_data,
  output logic [ADDRESS_WIDTH:0] write_used,

  input  logic                   read_clk,
  input  logic                   read_rst_n,
  input  logic                   read_pop,
  output logic                   read_valid,
  output logic [WIDTH-1:0]       read_data
);

  logic [WIDTH-1:0]       storage [DEPTH];
  logic                   storage_write;
  logic [ADDRESS_WIDTH-1:0] storage_address;

  logic [ADDRESS_WIDTH:0] write_pointer;
  logic [ADDRESS_WIDTH:0] write_pointer_next;
  logic [ADDRESS_WIDTH:0] write_gray;
  logic [ADDRESS_WIDTH:0] write_gray_synced;

  logic [ADDRESS_WIDTH:0] read_pointer;
  logic [ADDRESS_WIDTH:0] read_pointer_next;
  logic [ADDRESS_WIDTH:0] read_gray;
  logic [ADDRESS_WIDTH:0] read_gray_synced;
  logic [ADDRESS_WIDTH:0] read_pointer_seen;

  // write side
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // the free word at the write pointer is written on every edge while there is room, and a push
  // only publishes it. the storage write then never follows a push that a reset clears between
  // edges, and an entry is still written on the edge that advances the pointer
  assign storage_write = write_used != (ADDRESS_WIDTH + 1)'(DEPTH);
  assign storage_address = write_pointer[ADDRESS_WIDTH-1:0];

  always_ff @(posedge write_clk) begin
    if (storage_write) begin
      storage[storage_address] <= write_data;
    end
  end

  for (genvar i = 0; i <= ADDRESS_WIDTH; i++) begin : gen_read_sync
    upa_sync u_sync (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_synced[i])
    );
  end

  always_comb begin
    read_pointer_seen[ADDRESS_WIDTH] = read_gray_synced[ADDRESS_WIDTH];
    for (int i = ADDRESS_WIDTH - 1; i >= 0; i--) begin
      read_pointer_seen[i] = read_pointer_seen[i+1] ^ read_gray_synced[i];
    end
  end

  assign write_used = write_pointer - read_pointer_seen;

  // read side
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  for (genvar i = 0; i <= ADDRESS_WIDTH; i++) begin : gen_write_sync
    upa_sync u_sync (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_synced[i])
    );
  end

  assign read_valid = read_gray != write_gray_synced;
  assign read_data = storage[read_pointer[ADDRESS_WIDTH-1:0]];

endmodule
