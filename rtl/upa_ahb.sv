module upa_ahb
  import upa_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        irq,

  input  logic        core_ready,
  output logic        request_push,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [23:0] request_data,
  input  logic [1:0]  request_used,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [63:0] response_data,
  output logic        response_pop,
  input  logic        frame_done,
  input  logic        done_page,
  input  logic        page_live
);

  localparam logic [31:0] IDENTITY = {16'h5550, 8'd1, 8'(FFT_WIDTH)};

  logic [1:0]  link_settle;
  logic        link_ready;
  logic        link_frame_done;
  logic        link_page_live;

  logic        take;
  logic        word_access;
  logic        fabric_space;
  logic        register_space;
  logic        offset_space;
  logic        bank_space;
  logic        table_space;
  logic        fabric_access;
  logic        posted_access;
  logic        fetch_access;
  logic        held_hit;
  logic        refused;
  logic        room;
  logic        room_after_push;

  logic        hreadyout_next;
  logic        hresp_next;
  logic        posted_pending;
  logic        posted_next;
  logic        request_pending;
  logic        request_next;
  logic        response_pending;
  logic        response_next;

  logic        response_taken;
  logic        lower_fetch;
  logic        held_load;
  logic        held_release;
  logic        held_valid;
  logic [31:0] fabric_read_data;

  logic        status_write;
  logic        enable_write;
  logic [1:0]  status_clear;
  logic [1:0]  status_next;
  logic [1:0]  enable_next;
  logic        done_page_next;
  logic        irq_frame_done;
  logic        irq_overrun;
  logic        irq_done_page;
  logic [1:0]  irq_enable;

  // link state after hresetn
  // the link's fabric side is cleared from a synchronized copy of hresetn, on the third hclk
  // edge after it falls, while these registers leave reset on the first edge after its release.
  // its state is ignored for two edges after that, so a short hresetn cannot leave an access
  // acting on a link that is about to be cleared
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      link_settle <= 2'b00;
    end else begin
      link_settle <= {link_settle[0], 1'b1};
    end
  end

  assign link_ready = core_ready & link_settle[1];
  assign link_frame_done = frame_done & link_settle[1];
  assign link_page_live = page_live & link_settle[1];

  // address phase decode
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  assign fabric_space = ahb_haddr[15:4] == 12'h000;
  assign register_space = (ahb_haddr[15:8] == 8'h01) & (ahb_haddr[7:2] <= 6'd10);
  assign offset_space = ahb_haddr[15:8] == 8'h02;
  assign bank_space = ahb_haddr[15:12] == 4'h1;
  assign table_space = ahb_haddr[15:11] == 5'b00100;

  // writable: IRQ_STATUS and IRQ_ENABLE, CTRL to DEADBAND, OFFSET, upper bank halves
  assign fabric_access = fabric_space & (!ahb_hwrite | (ahb_haddr[3] ^ ahb_haddr[2]));
  assign posted_access = ahb_hwrite & ((register_space & (ahb_haddr[7:2] <= 6'd7)) | offset_space);
  assign fetch_access = ahb_hwrite ? bank_space & ahb_haddr[2] : register_space | offset_space | bank_space | table_space;

  // the held word is the lower half read just before, so its address is still in request_address
  assign held_hit = !ahb_hwrite & bank_space & ahb_haddr[2] & held_valid & (ahb_haddr[11:3] == request_address[9:1]) & link_ready & !link_page_live;

  assign refused = !word_access | !(fabric_access | posted_access | fetch_access) | ((posted_access | fetch_access) & !link_ready);

  // request fifo space, also after a posted write that is pushed on this edge
  assign room = !request_used[1];
  assign room_after_push = posted_pending ? request_used == 2'd0 : room;

  // data phase
  always_comb begin
    hreadyout_next = 1'b1;
    hresp_next = 1'b0;
    posted_next = 1'b0;
    request_next = request_pending;
    response_next = response_pending;
    request_push = 1'b0;
    response_taken = 1'b0;

    if (!ahb_hreadyout) begin
      hreadyout_next = 1'b0;
      posted_next = posted_pending;
      if (ahb_hresp) begin
        hreadyout_next = 1'b1;
        hresp_next = 1'b1;
      end else if (!link_ready) begin
        hresp_next = 1'b1;
        posted_next = 1'b0;
        request_next = 1'b0;
        response_next = 1'b0;
      end else if (posted_pending) begin
        hreadyout_next = room;
      end else if (request_pending) begin
        request_push = room;
        request_next = !room;
        response_next = room;
      end else begin
        response_taken = response_valid;
        response_next = !response_valid;
        hreadyout_next = response_valid & !response_error;
        hresp_next = response_valid & response_error;
      end
    end else begin
      request_push = posted_pending;
      if (take) begin
        if (refused) begin
          hreadyout_next = 1'b0;
          hresp_next = 1'b1;
        end else if (posted_access) begin
          posted_next = 1'b1;
          hreadyout_next = room_after_push;
        end else if (fetch_access & !held_hit) begin
          hreadyout_next = 1'b0;
          request_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      posted_pending <= 1'b0;
      request_pending <= 1'b0;
      response_pending <= 1'b0;
    end else begin
      ahb_hreadyout <= hreadyout_next;
      ahb_hresp <= hresp_next;
      posted_pending <= posted_next;
      request_pending <= request_next;
      response_pending <= response_next;
    end
  end

  // request
  always_ff @(posedge hclk) begin
    if (take) begin
      request_write <= ahb_hwrite;
      request_address <= ahb_haddr[13:2];
      lower_fetch <= !ahb_hwrite & bank_space & !ahb_haddr[2];
    end
  end

  // a bank word write carries the host fields, bits 63:49, in the low bits
  assign request_data = (request_address[11:10] == 2'b01) ? {9'd0, ahb_hwdata[31:17]} : ahb_hwdata[23:0];

  // read data, taken from the next state so that a read right after a
  // write or an event returns the updated register
  always_comb begin
    case (ahb_haddr[3:2])
      2'd0: fabric_read_data = IDENTITY;
      2'd1: fabric_read_data = {23'd0, done_page_next, 6'd0, status_next};
      2'd2: fabric_read_data = {30'd0, enable_next};
      default: fabric_read_data = {31'd0, link_ready};
    endcase
  end

  always_ff @(posedge hclk) begin
    if (response_taken) begin
      ahb_hrdata <= response_data[31:0];
    end else if (take) begin
      ahb_hrdata <= held_hit ? response_data[63:32] : fabric_read_data;
    end
  end

  // held upper half
  // the response of a lower half stays in the fifo until the next access or a
  // page becoming live releases it; no other response can arrive meanwhile
  assign held_load = response_taken & !response_error & lower_fetch & !link_page_live;
  assign held_release = held_valid & (take | link_page_live);
  assign response_pop = (response_taken & !held_load) | held_release;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_load | (held_valid & link_ready & !link_page_live & !take);
    end
  end

  // fabric register writes
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_write <= 1'b0;
      enable_write <= 1'b0;
    end else begin
      status_write <= take & !refused & ahb_hwrite & fabric_space & (ahb_haddr[3:2] == 2'd1);
      enable_write <= take & !refused & ahb_hwrite & fabric_space & (ahb_haddr[3:2] == 2'd2);
    end
  end

  // interrupt
  assign status_clear = status_write ? ahb_hwdata[1:0] : 2'b00;
  assign status_next[0] = link_frame_done | (irq_frame_done & !status_clear[0]);
  assign status_next[1] = (link_frame_done & irq_frame_done) | (irq_overrun & !status_clear[1]);
  assign enable_next = enable_write ? ahb_hwdata[1:0] : irq_enable;
  assign done_page_next = link_frame_done ? done_page : irq_done_page;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_frame_done <= 1'b0;
      irq_overrun <= 1'b0;
      irq_done_page <= 1'b0;
      irq_enable <= 2'b00;
      irq <= 1'b0;
    end else begin
      irq_frame_done <= status_next[0];
      irq_overrun <= status_next[1];
      irq_enable <= enable_next;
      irq_done_page <= done_page_next;
      irq <= |(status_next & enable_next);
    end
  end

endmodule
