module upa
  import upa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_valid,
  input  logic        stb_symbol,
  input  logic        stb_frame,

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

  input  logic        test_mode,
  input  logic        scan_en
);

  logic core_rst_n;
  logic test_enable;

  // settings
  logic                       enable;
  logic [PREFIX_WIDTH-1:0]    prefix;
  logic [2:0]                 rolloff;
  logic [SYMBOLS_WIDTH-1:0]   symbols;
  logic [THRESHOLD_WIDTH-1:0] threshold;
  logic [STEP_WIDTH-1:0]      step;
  logic [DEADBAND_WIDTH-1:0]  deadband;

  // front end status
  logic in_slot;
  logic last_sample;
  logic frame_start;
  logic active;
  logic symbol_error;
  logic frame_error;
  logic setting_error;

  // front end to transform
  logic [FFT_SLOT_COPIES-1:0] fe_slot;
  logic                 fe_sample;
  logic                 fe_start;
  logic [FFT_WIDTH-1:0] fe_re;
  logic [FFT_WIDTH-1:0] fe_im;
  symbol_tag_t          fe_tag;

  // transform to back end
  logic                 fft_slot;
  logic                 fft_valid;
  logic                 fft_first;
  logic [FFT_WIDTH-1:0] fft_re;
  logic [FFT_WIDTH-1:0] fft_im;
  symbol_tag_t          fft_tag;

  // host ports of the back end
  logic        bank_request;
  logic        bank_write;
  logic        bank_page;
  logic [7:0]  bank_minislot;
  logic [14:0] bank_write_data;
  logic        bank_done;
  logic        bank_error;
  logic [63:0] bank_read_data;
  logic        table_request;
  logic        table_page;
  logic [7:0]  table_address;
  logic        table_done;
  logic        table_error;
  logic [31:0] table_read_data;
  logic        seed_request;
  logic [5:0]  seed_modem;
  logic [OFFSET_WIDTH-1:0] seed_value;
  logic        seed_done;
  logic [5:0]  offset_modem;
  logic [OFFSET_WIDTH-1:0] offset_value;

  // link between the domains
  logic        core_ready;
  logic        host_request_push;
  logic        host_request_write;
  logic [11:0] host_request_address;
  logic [23:0] host_request_data;
  logic [1:0]  host_request_used;
  logic        host_response_valid;
  logic        host_response_error;
  logic [63:0] host_response_data;
  logic        host_response_pop;
  logic        host_frame_done;
  logic        host_done_page;
  logic        host_page_live;
  logic        core_request_valid;
  logic        core_request_write;
  logic [11:0] core_request_address;
  logic [23:0] core_request_data;
  logic        core_request_pop;
  logic        core_response_push;
  logic        core_response_error;
  logic [63:0] core_response_data;

  // back end status
  logic live;
  logic live_page;
  logic frame_done;
  logic done_page;
  logic symbol_done;

  assign test_enable = scan_en;

  upa_frontend u_frontend (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .test_mode     (test_mode),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_valid     (smp_valid),
    .stb_symbol    (stb_symbol),
    .stb_frame     (stb_frame),
    .enable        (enable),
    .prefix        (prefix),
    .rolloff       (rolloff),
    .symbols       (symbols),
    .threshold     (threshold),
    .step          (step),
    .deadband      (deadband),
    .fe_slot       (fe_slot),
    .fe_sample     (fe_sample),
    .fe_start      (fe_start),
    .fe_re         (fe_re),
    .fe_im         (fe_im),
    .fe_tag        (fe_tag),
    .in_slot       (in_slot),
    .last_sample   (last_sample),
    .frame_start   (frame_start),
    .active        (active),
    .symbol_error  (symbol_error),
    .frame_error   (frame_error),
    .setting_error (setting_error)
  );

  upa_fft u_fft (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .test_mode   (test_mode),
    .fe_slot     (fe_slot),
    .fe_sample   (fe_sample),
    .fe_start    (fe_start),
    .fe_re       (fe_re),
    .fe_im       (fe_im),
    .fe_tag      (fe_tag),
    .fft_slot    (fft_slot),
    .fft_valid   (fft_valid),
    .fft_first   (fft_first),
    .fft_re      (fft_re),
    .fft_im      (fft_im),
    .fft_tag     (fft_tag)
  );

  // back end: subcarrier stage, rotator, accumulators and tracker
  logic                                   bin_read;
  logic [10:0]                            bin_index;
  logic                                   bin_page;
  logic                                   bin_first_symbol;
  logic                                   bin_last_symbol;
  logic                                   frame_begin;
  logic                                   frame_end;
  logic                                   map_allocated;
  logic [OWNER_WIDTH-1:0]                 map_owner;
  logic [PILOT_MASK_WIDTH-1:0]            map_mask;
  logic [PILOT_SUM_WIDTH-1:0]             signal_term;
  logic [PILOT_SUM_WIDTH-1:0]             pilot_term;
  logic                                   rotate_valid;
  logic signed [FFT_WIDTH-1:0]            rotate_re;
  logic signed [FFT_WIDTH-1:0]            rotate_im;
  logic [10:0]                            rotate_bin;
  logic [OWNER_WIDTH+1:0]                 rotate_tag;
  logic signed [OFFSET_WIDTH-1:0]         rotate_offset;
  logic                                   dim_valid;
  logic signed [FFT_WIDTH-1:0]            dim;
  logic [OWNER_WIDTH+1:0]                 dim_tag;
  logic [2*FFT_WIDTH-ERROR_DROP-2:0]      error_term;
  logic signed [FFT_WIDTH-SLOPE_DROP:0]   slope_term;
  logic                                   final_write;
  logic [OWNER_WIDTH-1:0]                 final_owner;
  logic [PILOT_SUM_WIDTH-1:0]             final_pilot_sum;
  logic [1:0]                             page_live;
  logic [MODEMS-1:0]                      seen;
  logic                                   seen_clear;
  logic [OWNER_WIDTH-1:0]                 seen_clear_modem;
  logic                                   pass_active;
  logic                                   pass_page;
  logic                                   pass_read;
  logic [OWNER_WIDTH-1:0]                 pass_read_modem;
  logic [SLOPE_SUM_WIDTH-1:0]             pass_read_data;
  logic                                   pass_write;
  logic [OWNER_WIDTH-1:0]                 pass_write_modem;
  logic [31:0]                            pass_write_data;

  upa_subcarrier u_subcarrier (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .fft_slot         (fft_slot),
    .fft_valid        (fft_valid),
    .fft_first        (fft_first),
    .fft_re           (fft_re),
    .fft_im           (fft_im),
    .fft_tag          (fft_tag),
    .bin_read         (bin_read),
    .bin_index        (bin_index),
    .bin_page         (bin_page),
    .bin_first_symbol (bin_first_symbol),
    .bin_last_symbol  (bin_last_symbol),
    .frame_begin      (frame_begin),
    .map_allocated    (map_allocated),
    .map_owner        (map_owner),
    .map_mask         (map_mask),
    .signal_term      (signal_term),
    .pilot_term       (pilot_term),
    .rotate_valid     (rotate_valid),
    .rotate_re        (rotate_re),
    .rotate_im        (rotate_im),
    .rotate_bin       (rotate_bin),
    .rotate_tag       (rotate_tag),
    .dim_valid        (dim_valid),
    .dim              (dim),
    .dim_tag          (dim_tag),
    .error_term       (error_term),
    .slope_term       (slope_term),
    .frame_end        (frame_end)
  );

  upa_rotator u_rotator (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .fft_slot      (fft_slot),
    .rotate_valid  (rotate_valid),
    .rotate_re     (rotate_re),
    .rotate_im     (rotate_im),
    .rotate_bin    (rotate_bin),
    .rotate_offset (rotate_offset),
    .rotate_tag    (rotate_tag),
    .dim_valid     (dim_valid),
    .dim           (dim),
    .dim_tag       (dim_tag)
  );

  upa_minislot_acc u_minislot_acc (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .test_mode        (test_mode),
    .fft_slot         (fft_slot),
    .bin_read         (bin_read),
    .bin_index        (bin_index),
    .bin_page         (bin_page),
    .bin_first_symbol (bin_first_symbol),
    .bin_last_symbol  (bin_last_symbol),
    .map_allocated    (map_allocated),
    .map_owner        (map_owner),
    .map_mask         (map_mask),
    .signal_term      (signal_term),
    .pilot_term       (pilot_term),
    .final_write      (final_write),
    .final_owner      (final_owner),
    .final_pilot_sum  (final_pilot_sum),
    .symbol_done      (symbol_done),
    .page_live        (page_live),
    .bank_request     (bank_request),
    .bank_write       (bank_write),
    .bank_page        (bank_page),
    .bank_minislot    (bank_minislot),
    .bank_write_data  (bank_write_data),
    .bank_done        (bank_done),
    .bank_error       (bank_error),
    .bank_read_data   (bank_read_data)
  );

  upa_modem_acc u_modem_acc (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .test_mode        (test_mode),
    .fft_slot         (fft_slot),
    .pilot_valid      (dim_valid),
    .pilot_tag        (dim_tag),
    .error_term       (error_term),
    .slope_term       (slope_term),
    .seen             (seen),
    .seen_clear       (seen_clear),
    .seen_clear_modem (seen_clear_modem),
    .pass_active      (pass_active),
    .pass_page        (pass_page),
    .pass_read        (pass_read),
    .pass_read_modem  (pass_read_modem),
    .pass_read_data   (pass_read_data),
    .pass_write       (pass_write),
    .pass_write_modem (pass_write_modem),
    .pass_write_data  (pass_write_data),
    .page_live        (page_live),
    .table_request    (table_request),
    .table_page       (table_page),
    .table_address    (table_address),
    .table_done       (table_done),
    .table_error      (table_error),
    .table_read_data  (table_read_data)
  );

  upa_tracker u_tracker (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (test_enable),
    .fft_tag          (fft_tag),
    .frame_begin      (frame_begin),
    .frame_page       (bin_page),
    .frame_end        (frame_end),
    .final_write      (final_write),
    .final_owner      (final_owner),
    .final_pilot_sum  (final_pilot_sum),
    .lookup_modem     (map_owner),
    .lookup_offset    (rotate_offset),
    .seen             (seen),
    .seen_clear       (seen_clear),
    .seen_clear_modem (seen_clear_modem),
    .pass_active      (pass_active),
    .pass_page        (pass_page),
    .pass_read        (pass_read),
    .pass_read_modem  (pass_read_modem),
    .pass_read_data   (pass_read_data),
    .pass_write       (pass_write),
    .pass_write_modem (pass_write_modem),
    .pass_write_data  (pass_write_data),
    .seed_request     (seed_request),
    .seed_modem       (seed_modem),
    .seed_value       (seed_value),
    .seed_done        (seed_done),
    .offset_modem     (offset_modem),
    .offset_value     (offset_value),
    .page_live        (page_live),
    .live             (live),
    .live_page        (live_page),
    .frame_done       (frame_done),
    .done_page        (done_page)
  );

  // host interface
  upa_ahb u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .core_ready      (core_ready),
    .request_push    (host_request_push),
    .request_write   (host_request_write),
    .request_address (host_request_address),
    .request_data    (host_request_data),
    .request_used    (host_request_used),
    .response_valid  (host_response_valid),
    .response_error  (host_response_error),
    .response_data   (host_response_data),
    .response_pop    (host_response_pop),
    .frame_done      (host_frame_done),
    .done_page       (host_done_page),
    .page_live       (host_page_live)
  );

  upa_cdc u_cdc (
    .clk                  (clk),
    .rst_n                (rst_n),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .test_mode            (test_mode),
    .core_rst_n           (core_rst_n),
    .core_ready           (core_ready),
    .host_request_push    (host_request_push),
    .host_request_write   (host_request_write),
    .host_request_address (host_request_address),
    .host_request_data    (host_request_data),
    .host_request_used    (host_request_used),
    .host_response_valid  (host_response_valid),
    .host_response_error  (host_response_error),
    .host_response_data   (host_response_data),
    .host_response_pop    (host_response_pop),
    .host_frame_done      (host_frame_done),
    .host_done_page       (host_done_page),
    .host_page_live       (host_page_live),
    .core_request_valid   (core_request_valid),
    .core_request_write   (core_request_write),
    .core_request_address (core_request_address),
    .core_request_data    (core_request_data),
    .core_request_pop     (core_request_pop),
    .core_response_push   (core_response_push),
    .core_response_error  (core_response_error),
    .core_response_data   (core_response_data),
    .frame_done           (frame_done),
    .done_page            (done_page),
    .live                 (live),
    .live_page            (live_page)
  );

  upa_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request_valid   (core_request_valid),
    .request_write   (core_request_write),
    .request_address (core_request_address),
    .request_data    (core_request_data),
    .request_pop     (core_request_pop),
    .response_push   (core_response_push),
    .response_error  (core_response_error),
    .response_data   (core_response_data),
    .enable          (enable),
    .prefix          (prefix),
    .rolloff         (rolloff),
    .symbols         (symbols),
    .threshold       (threshold),
    .step            (step),
    .deadband        (deadband),
    .in_slot         (in_slot),
    .last_sample     (last_sample),
    .frame_start     (frame_start),
    .symbol_error    (symbol_error),
    .frame_error     (frame_error),
    .setting_error   (setting_error),
    .bank_request    (bank_request),
    .bank_write      (bank_write),
    .bank_page       (bank_page),
    .bank_minislot   (bank_minislot),
    .bank_write_data (bank_write_data),
    .bank_done       (bank_done),
    .bank_error      (bank_error),
    .bank_read_data  (bank_read_data),
    .table_request   (table_request),
    .table_page      (table_page),
    .table_address   (table_address),
    .table_done      (table_done),
    .table_error     (table_error),
    .table_read_data (table_read_data),
    .seed_request    (seed_request),
    .seed_modem      (seed_modem),
    .seed_value      (seed_value),
    .seed_done       (seed_done),
    .offset_modem    (offset_modem),
    .offset_value    (offset_value),
    .live            (live),
    .live_page       (live_page),
    .frame_done      (frame_done),
    .symbol_done     (symbol_done)
  );

endmodule
