module upa_regs
  import upa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // link
  input  logic                       request_valid,
  input  logic                       request_write,
  input  logic [11:0]                request_address,
  input  logic [23:0]                request_data,
  output logic                       request_pop,
  output logic                       response_push,
  output logic                       response_error,
  output logic [63:0]                response_data,

  // front end
  output logic                       enable,
  output logic [PREFIX_WIDTH-1:0]    prefix,
  output logic [2:0]                 rolloff,
  output logic [SYMBOLS_WIDTH-1:0]   symbols,
  output logic [THRESHOLD_WIDTH-1:0] threshold,
  output logic [STEP_WIDTH-1:0]      step,
  output logic [DEADBAND_WIDTH-1:0]  deadband,
  input  logic                       in_slot,
  input  logic                       last_sample,
  input  logic                       frame_start,
  input  logic                       symbol_error,
  input  logic                       frame_error,
  input  logic                       setting_error,

  // back end
  output logic                       bank_request,
  output logic                       bank_write,
  output logic                       bank_page,
  output logic [7:0]                 bank_minislot,
  output logic [14:0]                bank_write_data,
  input  logic                       bank_done,
  input  logic                       bank_error,
  input  logic [63:0]                bank_read_data,
  output logic                       table_request,
  output logic                       table_page,
  output logic [7:0]                 table_address,
  input  logic                       table_done,
  input  logic                       table_error,
  input  logic [31:0]                table_read_data,
  output logic                       seed_request,
  output logic [5:0]                 seed_modem,
  output logic [OFFSET_WIDTH-1:0]    seed_value,
  input  logic                       seed_done,
  output logic [5:0]                 offset_modem,
  input  logic [OFFSET_WIDTH-1:0]    offset_value,
  input  logic                       live,
  input  logic                       live_page,
  input  logic                       frame_done,
  input  logic                       symbol_done
);

  localparam int LATENCY_WIDTH = 12;

  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] STATUS = 4'd1;
  localparam logic [3:0] PREFIX = 4'd2;
  localparam logic [3:0] ROLLOFF = 4'd3;
  localparam logic [3:0] SYMBOLS = 4'd4;
  localparam logic [3:0] THRESHOLD = 4'd5;
  localparam logic [3:0] STEP = 4'd6;
  localparam logic [3:0] DEADBAND = 4'd7;
  localparam logic [3:0] FRAME_COUNT = 4'd8;
  localparam logic [3:0] SLOT_COUNT = 4'd9;

  logic                     access_active;
  logic                     access_write;
  logic [11:0]              access_address;
  logic [23:0]              access_data;
  logic                     register_access;
  logic                     offset_access;
  logic                     bank_access;
  logic                     table_access;
  logic                     access_done;
  logic                     register_write;
  logic [3:0]               register_index;
  logic [31:0]              register_read_data;
  logic                     read_push;
  logic                     read_error;
  logic [63:0]              read_data;

  logic                     symbol_error_flag;
  logic                     frame_error_flag;
  logic                     setting_error_flag;
  logic [2:0]               error_clear;
  logic [1:0]               frames_in_flight;
  logic                     busy;
  logic [31:0]              frame_count;
  logic [31:0]              slot_count;
  logic [LATENCY_WIDTH-1:0] latency_count;
  logic [LATENCY_WIDTH-1:0] latency_next;
  logic [LATENCY_WIDTH-1:0] latency_smallest;
  logic                     latency_seen;
  logic [LATENCY_WIDTH-1:0] latency_largest;

  // request capture
  assign request_pop = request_valid & !access_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_active <= 1'b0;
    end else if (request_pop) begin
      access_active <= 1'b1;
    end else if (access_done) begin
      access_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_pop) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // address bits 13:2, already checked against the map by the fabric side
  assign register_access = (access_address[11:10] == 2'b00) & !access_address[7];
  assign offset_access = (access_address[11:10] == 2'b00) & access_address[7];
  assign bank_access = access_address[11:10] == 2'b01;
  assign table_access = access_address[11];
  assign register_index = access_address[3:0];

  assign access_done = access_active & (register_access | (offset_access & (!access_write | seed_done)) | (bank_access & bank_done) | (table_access & table_done));

  // back end ports
  assign bank_request = access_active & bank_access;
  assign bank_write = access_write;
  assign bank_page = access_address[9];
  assign bank_minislot = access_address[8:1];
  assign bank_write_data = access_data[14:0];

  assign table_request = access_active & table_access;
  assign table_page = access_address[8];
  assign table_address = access_address[7:0];

  assign seed_request = access_active & offset_access & access_write;
  assign seed_modem = access_address[5:0];
  assign seed_value = access_data[OFFSET_WIDTH-1:0];
  assign offset_modem = access_address[5:0];

  // response, for reads and bank word writes
  assign read_push = access_done & (!access_write | bank_access);
  assign read_error = (bank_access & bank_error) | (table_access & table_error);
  assign read_data[63:32] = bank_read_data[63:32];

  always_comb begin
    if (bank_access) begin
      read_data[31:0] = access_address[0] ? bank_read_data[63:32] : bank_read_data[31:0];
    end else if (table_access) begin
      read_data[31:0] = table_read_data;
    end else if (offset_access) begin
      read_data[31:0] = {{(32 - OFFSET_WIDTH){1'b0}}, offset_value};
    end else begin
      read_data[31:0] = register_read_data;
    end
  end

  // The response is registered before the response fifo. The read multiplexers and the fifo
  // lie on opposite sides of the SRAM column, and the path between them missed setup by 1.4 ns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_push <= 1'b0;
    end else begin
      response_push <= read_push;
    end
  end

  always_ff @(posedge clk) begin
    if (read_push) begin
      response_error <= read_error;
      response_data <= read_data;
    end
  end

  always_comb begin
    case (register_index)
      CTRL: register_read_data = {31'd0, enable};
      STATUS: register_read_data = {21'd0, setting_error_flag, frame_error_flag, symbol_error_flag, 5'd0, live_page, live, busy};
      PREFIX: register_read_data = {{(32 - PREFIX_WIDTH){1'b0}}, prefix};
      ROLLOFF: register_read_data = {29'd0, rolloff};
      SYMBOLS: register_read_data = {{(32 - SYMBOLS_WIDTH){1'b0}}, symbols};
      THRESHOLD: register_read_data = {{(32 - THRESHOLD_WIDTH){1'b0}}, threshold};
      STEP: register_read_data = {{(32 - STEP_WIDTH){1'b0}}, step};
      DEADBAND: register_read_data = {{(32 - DEADBAND_WIDTH){1'b0}}, deadband};
      FRAME_COUNT: register_read_data = frame_count;
      SLOT_COUNT: register_read_data = slot_count;
      default: register_read_data = {4'd0, latency_largest, 4'd0, latency_smallest};
    endcase
  end

  // settings
  assign register_write = access_active & access_write & register_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      prefix <= PREFIX_WIDTH'(96);
      rolloff <= 3'd0;
      symbols <= SYMBOLS_WIDTH'(6);
      threshold <= '0;
      step <= '0;
      deadband <= '0;
    end else if (register_write) begin
      case (register_index)
        CTRL: enable <= access_data[0];
        PREFIX: prefix <= access_data[PREFIX_WIDTH-1:0];
        ROLLOFF: rolloff <= access_data[2:0];
        SYMBOLS: symbols <= access_data[SYMBOLS_WIDTH-1:0];
        THRESHOLD: threshold <= access_data[THRESHOLD_WIDTH-1:0];
        STEP: step <= access_data[STEP_WIDTH-1:0];
        DEADBAND: deadband <= access_data[DEADBAND_WIDTH-1:0];
        default: ;
      endcase
    end
  end

  // status
  assign error_clear = (register_write & (register_index == STATUS)) ? access_data[10:8] : 3'd0;
  assign busy = frames_in_flight != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_error_flag <= 1'b0;
      frame_error_flag <= 1'b0;
      setting_error_flag <= 1'b0;
      frames_in_flight <= 2'd0;
    end else begin
      symbol_error_flag <= symbol_error | (symbol_error_flag & !error_clear[0]);
      frame_error_flag <= frame_error | (frame_error_flag & !error_clear[1]);
      setting_error_flag <= setting_error | (setting_error_flag & !error_clear[2]);
      if (frame_start & !frame_done) begin
        frames_in_flight <= frames_in_flight + 2'd1;
      end else if (frame_done & !frame_start) begin
        frames_in_flight <= frames_in_flight - 2'd1;
      end
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      slot_count <= '0;
    end else begin
      if (frame_done) begin
        frame_count <= frame_count + 32'd1;
      end
      if (in_slot) begin
        slot_count <= slot_count + 32'd1;
      end
    end
  end

  // latency, slots from a last window sample to the next symbol_done
  assign latency_next = (in_slot & !(&latency_count)) ? latency_count + 1'b1 : latency_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_count <= '0;
      latency_smallest <= '0;
      latency_largest <= '0;
      latency_seen <= 1'b0;
    end else begin
      latency_count <= last_sample ? '0 : latency_next;
      // symbol_done comes one cycle after its slot left the input register,
      // so the count held now is the latency and this cycle's slot is not part of it
      if (symbol_done) begin
        latency_seen <= 1'b1;
        if (!latency_seen || latency_count < latency_smallest) begin
          latency_smallest <= latency_count;
        end
        if (latency_count > latency_largest) begin
          latency_largest <= latency_count;
        end
      end
    end
  end

endmodule
