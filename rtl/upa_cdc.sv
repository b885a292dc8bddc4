module upa_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  output logic        core_rst_n,

  // fabric side
  output logic        core_ready,
  input  logic        host_request_push,
  input  logic        host_request_write,
  input  logic [11:0] host_request_address,
  input  logic [23:0] host_request_data,
  output logic [1:0]  host_request_used,
  output logic        host_response_valid,
  output logic        host_response_error,
  output logic [63:0] host_response_data,
  input  logic        host_response_pop,
  output logic        host_frame_done,
  output logic        host_done_page,
  output logic        host_page_live,

  // core side
  output logic        core_request_valid,
  output logic        core_request_write,
  output logic [11:0] core_request_address,
  output logic [23:0] core_request_data,
  input  logic        core_request_pop,
  input  logic        core_response_push,
  input  logic        core_response_error,
  input  logic [63:0] core_response_data,
  input  logic        frame_done,
  input  logic        done_page,
  input  logic        live,
  input  logic        live_page
);

  logic link_reset_n;
  logic fabric_reset_synced;
  logic fabric_reset_delayed;
  logic link_reset_synced;
  logic core_link_rst_n;
  logic fabric_link_rst_n;
  logic core_side_ready;
  logic request_taken;

  logic frame_request;
  logic frame_request_synced;
  logic frame_acknowledge;
  logic frame_acknowledge_synced;
  logic frame_page;

  logic live_seen;
  logic live_page_seen;
  logic live_toggle;
  logic live_toggle_synced;
  logic live_toggle_seen;

  // resets
  upa_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  // either reset clears both sides of both fifos, so neither side can keep a
  // pointer that the other has lost. each side is cleared on its own clock
  // edge, so no storage write and no logic that keeps running sees a clear
  // between edges. the core side goes with the core reset
  assign link_reset_n = rst_n & hresetn;

  upa_reset_sync u_fabric_link_reset (
    .clk        (hclk),
    .rst_n      (link_reset_n),
    .test_mode  (test_mode),
    .rst_n_sync (fabric_reset_synced)
  );

  upa_sync u_core_link_reset (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (fabric_reset_synced),
    .q     (link_reset_synced)
  );

  // the fabric side is cleared one hclk edge after the reset leaves for the
  // core side, so the core side is cleared before the cleared pointers cross
  always_ff @(posedge hclk) begin
    fabric_reset_delayed <= fabric_reset_synced;
  end

  // scan clears the link straight from the ports
  assign core_link_rst_n = test_mode ? link_reset_n : link_reset_synced;
  assign fabric_link_rst_n = test_mode ? link_reset_n : fabric_reset_delayed;

  // core ready
  always_ff @(posedge clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      core_side_ready <= 1'b0;
    end else begin
      core_side_ready <= 1'b1;
    end
  end

  upa_sync u_ready_sync (
    .clk   (hclk),
    .rst_n (fabric_link_rst_n),
    .d     (core_side_ready),
    .q     (core_ready)
  );

  // request fifo
  upa_async_fifo #(
    .WIDTH         (37),
    .ADDRESS_WIDTH (1)
  ) u_request_fifo (
    .write_clk   (hclk),
    .write_rst_n (fabric_link_rst_n),
    .write_push  (host_request_push),
    .write_data  ({host_request_write, host_request_address, host_request_data}),
    .write_used  (host_request_used),
    .read_clk    (clk),
    .read_rst_n  (core_link_rst_n),
    .read_pop    (core_request_pop),
    .read_valid  (core_request_valid),
    .read_data   ({core_request_write, core_request_address, core_request_data})
  );

  // the core finishes an access that a link reset interrupted, and its
  // response must not land in the cleared fifo
  always_ff @(posedge clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      request_taken <= 1'b0;
    end else if (core_request_pop) begin
      request_taken <= 1'b1;
    end
  end

  // response fifo; at most one access waits for a response, so the core
  // side never checks for space
  upa_async_fifo #(
    .WIDTH         (65),
    .ADDRESS_WIDTH (1)
  ) u_response_fifo (
    .write_clk   (clk),
    .write_rst_n (core_link_rst_n),
    .write_push  (core_response_push & request_taken),
    .write_data  ({core_response_error, core_response_data}),
    .write_used  (),
    .read_clk    (hclk),
    .read_rst_n  (fabric_link_rst_n),
    .read_pop    (host_response_pop),
    .read_valid  (host_response_valid),
    .read_data   ({host_response_error, host_response_data})
  );

  // frame done request
  always_ff @(posedge clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      frame_request <= 1'b0;
    end else begin
      frame_request <= !frame_acknowledge_synced & (frame_request | frame_done);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_done & !frame_request & !frame_acknowledge_synced) begin
      frame_page <= done_page;
    end
  end

  upa_sync u_frame_request_sync (
    .clk   (hclk),
    .rst_n (fabric_link_rst_n),
    .d     (frame_request),
    .q     (frame_request_synced)
  );

  // the event is a flop of its own so that a reset can only ever clear it
  always_ff @(posedge hclk or negedge fabric_link_rst_n) begin
    if (!fabric_link_rst_n) begin
      frame_acknowledge <= 1'b0;
      host_frame_done <= 1'b0;
    end else begin
      frame_acknowledge <= frame_request_synced;
      host_frame_done <= frame_request_synced & !frame_acknowledge;
    end
  end

  upa_sync u_frame_acknowledge_sync (
    .clk   (clk),
    .rst_n (core_link_rst_n),
    .d     (frame_acknowledge),
    .q     (frame_acknowledge_synced)
  );

  assign host_done_page = frame_page;

  // page live event
  always_ff @(posedge clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      live_seen <= 1'b0;
      live_toggle <= 1'b0;
    end else begin
      live_seen <= live;
      if (live & (!live_seen | (live_page != live_page_seen))) begin
        live_toggle <= !live_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    live_page_seen <= live_page;
  end

  upa_sync u_live_sync (
    .clk   (hclk),
    .rst_n (fabric_link_rst_n),
    .d     (live_toggle),
    .q     (live_toggle_synced)
  );

  always_ff @(posedge hclk or negedge fabric_link_rst_n) begin
    if (!fabric_link_rst_n) begin
      live_toggle_seen <= 1'b0;
    end else begin
      live_toggle_seen <= live_toggle_synced;
    end
  end

  assign host_page_live = live_toggle_synced ^ live_toggle_seen;

endmodule
