`timescale 1ns/1ps

module upa_four_state_tb;

  localparam int SAMPLES = 4800;
  localparam int SYMBOL_LENGTH = 96 + 2048;
  localparam int FAILURE_LIMIT = 10;
  localparam logic [31:0] IDENTITY = {16'h5550, 8'd1, 8'(upa_pkg::FFT_WIDTH)};

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] IRQ_STATUS = 16'h0004;
  localparam logic [15:0] IRQ_ENABLE = 16'h0008;
  localparam logic [15:0] LINK = 16'h000C;
  localparam logic [15:0] CTRL = 16'h0100;
  localparam logic [15:0] STATUS = 16'h0104;
  localparam logic [15:0] SLOT_COUNT = 16'h0124;
  localparam logic [15:0] LATENCY = 16'h0128;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        smp_valid = 1'b0;
  logic        stb_symbol = 1'b0;
  logic        stb_frame = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         irq;

  bit          watching = 1'b0;
  bit          driving = 1'b0;
  bit          driven = 1'b0;
  bit          read_phase = 1'b0;
  int          slots = 0;
  int          cycles = 0;
  int          edges = 0;
  int          reads = 0;
  int          failures = 0;
  logic [31:0] read_data;
  logic        read_error;
  logic [31:0] latency_word;

  upa dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_valid     (smp_valid),
    .stb_symbol    (stb_symbol),
    .stb_frame     (stb_frame),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0)
  );

  // clocks
  always begin
    #4.347 clk = 1'b1;
    #4.348 clk = 1'b0;
  end

  initial begin
    #3.1;
    forever #10 hclk = ~hclk;
  end

  // Icarus 13 gives 1 for $isunknown of a concatenation, so the xor reduction is used
  function automatic bit unknown(logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("FOUR_STATE FAIL %0t: %s", $realtime, message);
    if (failures >= FAILURE_LIMIT) $fatal(1, "FOUR_STATE FAIL %0d failures, stopped", failures);
  endfunction

  // control outputs, on every edge of either clock
  always @(posedge hclk or negedge hclk or posedge clk) begin
    if (watching) begin
      edges++;
      if (unknown({ahb_hreadyout, ahb_hresp, irq}))
        fail($sformatf("control output unknown: hreadyout %b hresp %b irq %b", ahb_hreadyout, ahb_hresp, irq));
    end
  end

  // read data at the end of every read data phase
  always @(posedge hclk) begin
    if (watching && read_phase && ahb_hreadyout === 1'b1) begin
      reads++;
      if (unknown(ahb_hrdata)) fail($sformatf("read data unknown: %h", ahb_hrdata));
    end
    if (ahb_hreadyout === 1'b1) read_phase = ahb_hsel & ahb_htrans[1] & !ahb_hwrite;
  end

  always @(posedge clk) if (watching) cycles++;

  // host
  task automatic transfer(bit write, logic [15:0] address, logic [31:0] data);
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'd2;
    ahb_hwrite = write;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    read_error = ahb_hresp;
  endtask

  task automatic read_check(logic [15:0] address, logic [31:0] value, logic [31:0] mask);
    transfer(1'b0, address, '0);
    if (read_error !== 1'b0) fail($sformatf("read %h: ERROR response", address));
    else if (((read_data ^ value) & mask) !== '0)
      fail($sformatf("read %h: %h, expected %h under mask %h", address, read_data, value, mask));
  endtask

  task automatic write_check(logic [15:0] address, logic [31:0] value);
    transfer(1'b1, address, value);
    if (read_error !== 1'b0) fail($sformatf("write %h: ERROR response", address));
  endtask

  initial begin : host
    int tries;
    $timeformat(-9, 3, " ns", 0);

    // both resets fall after time 0, rst_n is released on clk and hresetn on hclk
    #2;
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (16) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (8) @(posedge hclk);
        hresetn <= 1'b1;
      end
    join
    @(posedge hclk);
    watching = 1'b1;

    read_check(ID, IDENTITY, '1);
    write_check(IRQ_ENABLE, 32'h3);
    read_check(IRQ_ENABLE, 32'h3, '1);
    read_check(IRQ_STATUS, 32'h0, 32'h103);

    tries = 0;
    do begin
      transfer(1'b0, LINK, '0);
      tries++;
    end while (read_data[0] !== 1'b1 && tries < 100);
    if (tries >= 100) fail("CORE_READY never set");

    read_check(STATUS, 32'h0, 32'h707);
    write_check(CTRL, 32'h1);
    read_check(CTRL, 32'h1, '1);

    driving = 1'b1;
    wait (slots >= SAMPLES / 2);
    read_check(STATUS, 32'h1, 32'h701);
    read_check(SLOT_COUNT, 32'h0, 32'h0);
    wait (driven);
    repeat (40) @(posedge clk);
    read_check(STATUS, 32'h1, 32'h701);
    read_check(SLOT_COUNT, 32'(slots), '1);
    read_check(LATENCY, 32'h0, 32'h0);
    latency_word = read_data;
    read_check(IRQ_STATUS, 32'h0, 32'h3);
    repeat (10) @(posedge hclk);

    if (failures == 0)
      $display("FOUR_STATE PASS %0d clock edges, %0d clk cycles, %0d read data phases, %0d samples, latency word %h",
               edges, cycles, reads, slots, latency_word);
    else
      $fatal(1, "FOUR_STATE FAIL %0d failures", failures);
    $finish;
  end

  // samples with smp_valid high in about three cycles of four
  initial begin : driver
    logic [31:0] state;
    state = 32'h1ee7_beef;
    wait (driving);
    while (slots < SAMPLES) begin
      @(posedge clk);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      if (state[1:0] != 2'd0) begin
        smp_valid <= 1'b1;
        smp_i <= state[31:20];
        smp_q <= state[19:8];
        stb_symbol <= (slots % SYMBOL_LENGTH) == 0;
        stb_frame <= slots == 0;
        slots++;
      end else begin
        smp_valid <= 1'b0;
        stb_symbol <= 1'b0;
        stb_frame <= 1'b0;
      end
    end
    @(posedge clk);
    smp_valid <= 1'b0;
    stb_symbol <= 1'b0;
    stb_frame <= 1'b0;
    driven = 1'b1;
  end

  initial begin : watchdog
    #300us;
    $fatal(1, "FOUR_STATE FAIL watchdog, %0d samples, %0d read data phases", slots, reads);
  end

endmodule
