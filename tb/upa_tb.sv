`timescale 1ns/1ps

module upa_tb;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] IRQ_STATUS = 16'h0004;
  localparam logic [15:0] LINK = 16'h000C;
  localparam logic [15:0] FRAME_COUNT = 16'h0120;
  localparam logic [15:0] SLOT_COUNT = 16'h0124;
  localparam logic [15:0] LATENCY = 16'h0128;

  localparam int LATENCY_LIMIT = 2112;
  localparam int FAILURE_LIMIT = 20;

  // host script operations
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_TRANSFER = 2;
  localparam int OP_SYNC = 3;
  localparam int OP_SLOT = 4;
  localparam int OP_DEADLINE = 5;
  localparam int OP_RELEASE = 6;
  localparam int OP_LOOP_SLOT = 7;
  localparam int OP_END = 8;
  localparam int OP_POLL = 9;
  localparam int OP_IRQ = 10;
  localparam int OP_NO_IRQ = 11;
  localparam int OP_FABRIC_RESET = 12;
  localparam int OP_CORE_RESET = 13;
  localparam int OP_SLOT_COUNT = 14;
  localparam int OP_TIMER_START = 15;
  localparam int OP_TIMER_STOP = 16;
  localparam int OP_FIGURES = 17;
  localparam int OP_LATENCY = 18;
  localparam int OP_PHASE = 19;
  localparam int OP_PAGE_START = 20;
  localparam int OP_PAGE_STOP = 21;
  localparam int OP_TEST_MODE = 22;
  localparam int OP_CORE_RESET_AT = 23;
  localparam int OP_FABRIC_RESET_AT = 24;
  localparam int OP_FABRIC_RESET_EDGE = 25;
  localparam int OP_READY = 26;

  // expected responses
  localparam logic [2:0] OKAY = 3'd0;
  localparam logic [2:0] ERROR = 3'd1;
  localparam logic [2:0] OKAY_THEN_ERROR = 3'd2;
  localparam logic [2:0] ERROR_THEN_OKAY = 3'd3;
  localparam logic [2:0] EITHER = 3'd4;
  localparam logic [2:0] ZERO_WAIT = 3'd5;

  typedef struct packed {
    int          index;
    logic [15:0] address;
    logic [2:0]  code;
    logic        read;
    logic [31:0] data;
    logic [31:0] other;
    logic [31:0] mask;
  } expect_t;

  // ports
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic        smp_valid = 1'b0;
  logic        stb_symbol = 1'b0;
  logic        stb_frame = 1'b0;
  logic        test_mode = 1'b0;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;

  // master requests and responses
  logic        flush = 1'b0;
  logic        request_valid = 1'b0;
  logic        request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [2:0]  request_size = 3'd2;
  logic [1:0]  request_trans = 2'd2;
  logic        request_taken;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;
  int          response_waits;

  // case file contents
  string       test_name;
  bit          case_loaded = 1'b0;
  logic [31:0] seed = 32'h1;
  bit          junk_strobes = 1'b0;
  int          watchdog_us = 5000;
  int          stop_slot = 0;
  int          window_first = -1;
  int          window_last = -1;
  int          strobe_slot[$];
  int          strobe_bits[$];
  int          source_slot[$];
  int          source_kind[$];
  int          source_i[$];
  int          source_q[$];
  int          table_i[$];
  int          table_q[$];
  int          pattern_slot[$];
  string       pattern_text[$];
  int          gap_slot[$];
  int          gap_cycles[$];
  int          hold_slot[$];
  int          command_op[$];
  int          command_line[$];
  logic [31:0] command_a[$];
  logic [31:0] command_b[$];
  logic [31:0] command_c[$];
  logic [31:0] command_d[$];
  logic [31:0] command_other[$];
  logic [2:0]  command_code[$];
  string       command_text[$];

  // driver state shared with the host
  int          slot_index = 0;
  int          release_mark = -1;
  bit          pause_request = 1'b0;
  bit          paused = 1'b0;
  int          reset_age = 0;
  int          slots_certain = 0;
  int          slots_maybe = 0;
  realtime     window_first_time = 0;
  realtime     window_last_time = 0;

  // host and checker state
  expect_t     expect_q[$];
  int          line_state[int];
  int          failures = 0;
  int          current = 0;
  logic [31:0] last_data;
  logic        last_error;
  int          irq_rises = 0;
  int          irq_consumed = 0;
  bit          irq_watch = 1'b0;
  logic        irq_last = 1'b0;
  bit          verbose = 1'b0;
  realtime     timer_begin = 0;
  real         page_read_us = 0.0;
  int          page_reads = 0;
  bit          page_open = 1'b0;
  int          page_fetches = 0;
  int          fabric_resets = 0;
  realtime     fabric_release = 0;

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
    .test_mode     (test_mode),
    .scan_en       (1'b0)
  );

  upa_tb_ahb_master master (
    .hclk            (hclk),
    .flush           (flush),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_size    (request_size),
    .request_trans   (request_trans),
    .request_taken   (request_taken),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_data   (response_data),
    .response_waits  (response_waits),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata)
  );

`ifdef UPA_TB_PROBES
  // The pin probes are bound into the macros and fifos inside dut, which the bench must not reach,
  // so they are built only with UPA_TB_PROBES and run as the sign-off's extra bench
  bit pins_armed = 1'b0;
  int pin_failures = 0;
  int pin_changes[string];
  int macro_ports = 0;
  int fifo_ports = 0;
  int links = 0;

  // first bad change of each signal
  function automatic void pin_fail(string pin, realtime last_rise, string clock);
    if (pin_changes.exists(pin)) begin
      pin_changes[pin]++;
      return;
    end
    pin_changes[pin] = 1;
    pin_failures++;
    failures++;
    $display("BENCH FAIL %0t, %s: dut.%s changed at %.3f ns, not on a rising edge of %s (last at %.3f ns)", $time,
             test_name, pin, $realtime, clock, last_rise);
  endfunction

  // a word published after its data moved between edges
  function automatic void data_fail(string pin, realtime moved, realtime last_rise, string clock);
    if (pin_changes.exists(pin)) begin
      pin_changes[pin]++;
      return;
    end
    pin_changes[pin] = 1;
    pin_failures++;
    failures++;
    $display("BENCH FAIL %0t, %s: dut.%s published at %.3f ns, changed at %.3f ns, not on a rising edge of %s (last at %.3f ns)",
             $time, test_name, pin, $realtime, moved, clock, last_rise);
  endfunction

  final if (pin_failures != 0) begin
    foreach (pin_changes[pin]) $display("PIN %s: %0d bad changes", pin, pin_changes[pin]);
  end

  // armed once the first reset is over, for the whole host script
  initial begin : arm_pins
    wait (case_loaded);
    wait (!rst_n);
    wait (rst_n && hresetn);
    repeat (2) @(posedge hclk);
    if (macro_ports != 10) fail($sformatf("%0d SRAM ports probed, 10 expected", macro_ports));
    // The mutants check runs this bench on a flattened netlist, in which no upa_cdc or fifo is left
    // to bind to, so the fifos are counted against the links found
    if (fifo_ports != 2 * links) fail($sformatf("%0d fifo write sides probed in %0d links", fifo_ports, links));
    pins_armed = 1'b1;
  end
`endif

  // clocks
  initial begin : core_clock
    real period_ns;
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps / 1000.0) clk = 1'b1;
      #((period_ps - high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // 20 ns, started off the core clock grid so the two never keep one phase
  initial begin : fabric_clock
    #3.1;
    forever #10 hclk = ~hclk;
  end

  // reporting
  function automatic void fail(string message);
    fail_at(current, message);
  endfunction

  function automatic void fail_at(int index, string message);
    failures++;
    if (index < command_line.size())
      $display("BENCH FAIL %0t, %s line %0d: %s", $time, test_name, command_line[index], message);
    else
      $display("BENCH FAIL %0t, %s: %s", $time, test_name, message);
    if (failures >= FAILURE_LIMIT) begin
      $display("BENCH FAIL %0d failures, stopped", failures);
      $finish;
    end
  endfunction

  function automatic logic [2:0] code_of(string text);
    case (text)
      "o": return OKAY;
      "e": return ERROR;
      "oe": return OKAY_THEN_ERROR;
      "eo": return ERROR_THEN_OKAY;
      "x": return EITHER;
      "z": return ZERO_WAIT;
      default: begin
        $display("BENCH FAIL unknown response code '%s'", text);
        $finish;
      end
    endcase
    return EITHER;
  endfunction

  // case file
  task automatic add_command(int op, int line, logic [31:0] a, logic [31:0] b, logic [31:0] c,
                             logic [31:0] d, logic [2:0] code, string text);
    command_op.push_back(op);
    command_line.push_back(line);
    command_a.push_back(a);
    command_b.push_back(b);
    command_c.push_back(c);
    command_d.push_back(d);
    command_other.push_back(b);
    command_code.push_back(code);
    command_text.push_back(text);
  endtask

  task automatic load_case();
    string path;
    string line;
    string keyword;
    string text;
    int fd;
    int count;
    int line_number;
    int slot;
    int value;
    int value_i;
    int value_q;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    path = {"tests/cases/", test_name, ".txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end

    line_number = 0;
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      if (count == 0) break;
      line_number++;
      keyword = "";
      count = $sscanf(line, "%s", keyword);
      if (count < 1 || keyword.len() == 0 || keyword.getc(0) == "#") continue;
      case (keyword)

        // driver records
        "seed": count = $sscanf(line, "%s %h", keyword, seed);
        "junk": begin
          count = $sscanf(line, "%s %d", keyword, value);
          junk_strobes = (value != 0);
        end
        "watchdog": count = $sscanf(line, "%s %d", keyword, watchdog_us);
        "stop": count = $sscanf(line, "%s %d", keyword, stop_slot);
        "window": count = $sscanf(line, "%s %d %d", keyword, window_first, window_last);
        "s": begin
          count = $sscanf(line, "%s %d %d", keyword, slot, value);
          strobe_slot.push_back(slot);
          strobe_bits.push_back(value);
        end
        "src": begin
          count = $sscanf(line, "%s %d %d %d %d", keyword, slot, value, value_i, value_q);
          source_slot.push_back(slot);
          source_kind.push_back(value);
          source_i.push_back(value_i);
          source_q.push_back(value_q);
        end
        "table": begin
          count = $sscanf(line, "%s %d %d", keyword, value_i, value_q);
          table_i.push_back(value_i);
          table_q.push_back(value_q);
        end
        "pat": begin
          count = $sscanf(line, "%s %d %s", keyword, slot, text);
          pattern_slot.push_back(slot);
          pattern_text.push_back(text);
        end
        "gap": begin
          count = $sscanf(line, "%s %d %d", keyword, slot, value);
          gap_slot.push_back(slot);
          gap_cycles.push_back(value);
        end
        "hold": begin
          count = $sscanf(line, "%s %d", keyword, slot);
          hold_slot.push_back(slot);
        end

        // host records
        "w": begin
          count = $sscanf(line, "%s %h %h %s", keyword, a, b, text);
          add_command(OP_WRITE, line_number, a, b, 32'hFFFF_FFFF, 32'd2, code_of(text), "");
        end
        "r": begin
          count = $sscanf(line, "%s %h %h %h %s", keyword, a, b, c, text);
          add_command(OP_READ, line_number, a, b, c, 32'd2, code_of(text), "");
        end
        "r2": begin
          // a read that may return either of two words, as for a write cut by a reset
          count = $sscanf(line, "%s %h %h %h %h %s", keyword, a, b, d, c, text);
          add_command(OP_READ, line_number, a, b, c, 32'd2, code_of(text), "");
          command_other[command_other.size() - 1] = d;
        end
        "creset_at", "hreset_at": begin
          count = $sscanf(line, "%s %d %d", keyword, a, b);
          add_command(keyword == "creset_at" ? OP_CORE_RESET_AT : OP_FABRIC_RESET_AT, line_number, a, b, 0, 0,
                      OKAY, "");
        end
        "wz": begin
          count = $sscanf(line, "%s %h %h %d %s", keyword, a, b, d, text);
          add_command(OP_WRITE, line_number, a, b, 32'hFFFF_FFFF, d, code_of(text), "");
        end
        "rz": begin
          count = $sscanf(line, "%s %h %d %s", keyword, a, d, text);
          add_command(OP_READ, line_number, a, 32'd0, 32'd0, d, code_of(text), "");
        end
        "t": begin
          count = $sscanf(line, "%s %d", keyword, a);
          add_command(OP_TRANSFER, line_number, a, 0, 0, 0, ZERO_WAIT, "");
        end
        "poll": begin
          count = $sscanf(line, "%s %h %h %h", keyword, a, b, c);
          add_command(OP_POLL, line_number, a, b, c, 0, EITHER, "");
        end
        "irq": begin
          count = $sscanf(line, "%s %d %d %h %h", keyword, a, b, c, d);
          add_command(OP_IRQ, line_number, a, b, c, d, OKAY, "");
        end
        "slot", "deadline", "release", "loop_slot", "hreset", "hreset_edge", "ready", "creset", "test_mode": begin
          count = $sscanf(line, "%s %d", keyword, a);
          case (keyword)
            "slot": value = OP_SLOT;
            "deadline": value = OP_DEADLINE;
            "release": value = OP_RELEASE;
            "loop_slot": value = OP_LOOP_SLOT;
            "hreset": value = OP_FABRIC_RESET;
            "hreset_edge": value = OP_FABRIC_RESET_EDGE;
            "ready": value = OP_READY;
            "test_mode": value = OP_TEST_MODE;
            default: value = OP_CORE_RESET;
          endcase
          add_command(value, line_number, a, 0, 0, 0, OKAY, "");
        end
        "sync": add_command(OP_SYNC, line_number, 0, 0, 0, 0, OKAY, "");
        "end": add_command(OP_END, line_number, 0, 0, 0, 0, OKAY, "");
        "noirq": add_command(OP_NO_IRQ, line_number, 0, 0, 0, 0, OKAY, "");
        "slotcount": add_command(OP_SLOT_COUNT, line_number, 0, 0, 0, 0, OKAY, "");
        "timer_start": add_command(OP_TIMER_START, line_number, 0, 0, 0, 0, OKAY, "");
        "timer_stop": add_command(OP_TIMER_STOP, line_number, 0, 0, 0, 0, OKAY, "");
        "page_start": add_command(OP_PAGE_START, line_number, 0, 0, 0, 0, OKAY, "");
        "page_stop": add_command(OP_PAGE_STOP, line_number, 0, 0, 0, 0, OKAY, "");
        "figures": add_command(OP_FIGURES, line_number, 0, 0, 0, 0, OKAY, "");
        "latency": add_command(OP_LATENCY, line_number, 0, 0, 0, 0, OKAY, "");
        "phase": begin
          text = line.substr(6, line.len() - 1);
          if (text.len() > 0 && text.getc(text.len() - 1) == "\n") text = text.substr(0, text.len() - 2);
          add_command(OP_PHASE, line_number, 0, 0, 0, 0, OKAY, text);
        end
        default: begin
          $display("BENCH FAIL %s line %0d: unknown record '%s'", path, line_number, keyword);
          $finish;
        end
      endcase
    end
    $fclose(fd);
    if (stop_slot == 0) begin
      $display("BENCH FAIL %s has no stop record", path);
      $finish;
    end
    case_loaded = 1'b1;
  endtask

  // channelizer and timing block
  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin : channelizer
    logic [31:0] state;
    int strobe_pointer;
    int source_pointer;
    int pattern_pointer;
    int gap_pointer;
    int hold_pointer;
    int accumulator;
    int phase;
    int gap_left;
    int kind;
    int dc_i;
    int dc_q;
    int table_first;
    string pattern;
    bit drive;
    bit blocked;
    bit symbol;
    bit frame;

    wait (case_loaded);
    wait (!rst_n);
    wait (rst_n);
    repeat (4) @(posedge clk);
    state = seed;
    strobe_pointer = 0;
    source_pointer = 0;
    pattern_pointer = 0;
    gap_pointer = 0;
    hold_pointer = 0;
    accumulator = 0;
    phase = 0;
    gap_left = 0;
    kind = 0;
    dc_i = 0;
    dc_q = 0;
    table_first = 0;
    pattern = "n";

    forever begin
      @(posedge clk);
      if (!rst_n) begin
        reset_age = 0;
        slots_certain = 0;
        slots_maybe = 0;
      end else if (reset_age < 3) begin
        reset_age++;
      end

      drive = 1'b0;
      paused = pause_request;
      while (hold_pointer < hold_slot.size() && hold_slot[hold_pointer] < slot_index) hold_pointer++;
      blocked = pause_request || slot_index >= stop_slot
                || (hold_pointer < hold_slot.size() && hold_slot[hold_pointer] == slot_index
                    && release_mark < slot_index);
      if (!blocked && gap_left == 0 && gap_pointer < gap_slot.size() && gap_slot[gap_pointer] == slot_index) begin
        gap_left = gap_cycles[gap_pointer];
        gap_pointer++;
      end
      if (!blocked && gap_left > 0) begin
        gap_left--;
      end else if (!blocked) begin
        while (pattern_pointer < pattern_slot.size() && pattern_slot[pattern_pointer] <= slot_index) begin
          pattern = pattern_text[pattern_pointer];
          pattern_pointer++;
          phase = 0;
        end
        if (pattern == "n") begin
          accumulator += 1024;
          if (accumulator >= 1150) begin
            accumulator -= 1150;
            drive = 1'b1;
          end
        end else begin
          drive = (pattern.getc(phase) == "1");
          phase = (phase + 1) % pattern.len();
        end
      end

      if (drive) begin
        state = xorshift(state);
        while (source_pointer < source_slot.size() && source_slot[source_pointer] <= slot_index) begin
          kind = source_kind[source_pointer];
          dc_i = source_i[source_pointer];
          dc_q = source_q[source_pointer];
          table_first = source_slot[source_pointer];
          source_pointer++;
        end
        while (strobe_pointer < strobe_slot.size() && strobe_slot[strobe_pointer] < slot_index)
          strobe_pointer++;
        symbol = 1'b0;
        frame = 1'b0;
        if (strobe_pointer < strobe_slot.size() && strobe_slot[strobe_pointer] == slot_index) begin
          symbol = strobe_bits[strobe_pointer][0];
          frame = strobe_bits[strobe_pointer][1];
        end
        smp_valid <= 1'b1;
        case (kind)
          0: begin
            smp_i <= state[31:20];
            smp_q <= state[19:8];
          end
          1: begin
            smp_i <= 12'(dc_i);
            smp_q <= 12'(dc_q);
          end
          default: begin
            smp_i <= 12'(table_i[(slot_index - table_first) % table_i.size()]);
            smp_q <= 12'(table_q[(slot_index - table_first) % table_q.size()]);
          end
        endcase
        stb_symbol <= symbol;
        stb_frame <= frame;

        // accepted when the capture edge is past the core's reset synchronizer
        if (reset_age >= 2) slots_certain++;
        else if (reset_age == 1) slots_maybe++;
        if (slot_index == window_first) window_first_time = $realtime;
        if (slot_index == window_last) window_last_time = $realtime;
        slot_index++;
      end else begin
        smp_valid <= 1'b0;
        smp_i <= ~smp_i;
        smp_q <= smp_q ^ 12'h5A5;
        stb_symbol <= junk_strobes;
        stb_frame <= junk_strobes;
      end
    end
  end

  // responses
  function automatic void check_response(logic error, logic [31:0] data, int waits);
    expect_t entry;
    int state;
    if (expect_q.size() == 0) begin
      fail_at(command_op.size(), "response without a transfer");
      return;
    end
    entry = expect_q.pop_front();
    if (verbose)
      $display("%0t, %s line %0d: %s %04h %08h %s", $time, test_name, command_line[entry.index],
               entry.read ? "read" : "write", entry.address, data, error ? "ERROR" : "OKAY");
    last_error = error;
    last_data = data;
    state = line_state.exists(entry.index) ? line_state[entry.index] : 0;
    case (entry.code)
      OKAY: if (error) fail_at(entry.index, $sformatf("%04h: ERROR response, OKAY expected", entry.address));
      ERROR: if (!error) fail_at(entry.index, $sformatf("%04h: OKAY response, ERROR expected", entry.address));
      ZERO_WAIT: begin
        if (error) fail_at(entry.index, $sformatf("%04h: ERROR response, OKAY with no wait state expected", entry.address));
        else if (waits != 0) fail_at(entry.index, $sformatf("%04h: OKAY after %0d wait states, none expected", entry.address, waits));
      end
      OKAY_THEN_ERROR: begin
        if (state == 0 && error) fail_at(entry.index, $sformatf("%04h: first response ERROR, OKAY expected", entry.address));
        if (state == 2 && !error) fail_at(entry.index, $sformatf("%04h: OKAY after ERROR", entry.address));
        state = error ? 2 : 1;
      end
      ERROR_THEN_OKAY: begin
        if (state == 0 && !error) fail_at(entry.index, $sformatf("%04h: first response OKAY, ERROR expected", entry.address));
        if (state == 2 && error) fail_at(entry.index, $sformatf("%04h: ERROR after OKAY", entry.address));
        state = error ? 1 : 2;
      end
      default: ;
    endcase
    line_state[entry.index] = state;

    // an upper half with wait states was fetched from the core, not served from the held word
    if (page_open && entry.read && !error && entry.address[15:12] == 4'h1 && entry.address[2] && waits != 0)
      page_fetches++;

    if (entry.read && !error && ((data ^ entry.data) & entry.mask) != 0 && entry.other == entry.data)
      fail_at(entry.index, $sformatf("%04h: read %08h, expected %08h under mask %08h", entry.address, data,
                                     entry.data, entry.mask));
    if (entry.read && !error && ((data ^ entry.data) & entry.mask) != 0 && ((data ^ entry.other) & entry.mask) != 0
        && entry.other != entry.data)
      fail_at(entry.index, $sformatf("%04h: read %08h, expected the old word %08h or the new %08h under mask %08h",
                                     entry.address, data, entry.data, entry.other, entry.mask));
  endfunction

  always @(negedge hclk) begin
    if (response_valid) check_response(response_error, response_data, response_waits);
  end

  always @(posedge hclk) begin
    if (irq_watch && irq && !irq_last) irq_rises++;
    irq_last = irq;
  end

  // bus access
  task automatic issue(bit write, logic [15:0] address, logic [31:0] data, logic [2:0] size,
                       logic [1:0] trans, logic [2:0] code, logic [31:0] mask, bit either = 1'b0,
                       logic [31:0] other = '0);
    expect_t entry;
    int resets_before;
    entry.index = current;
    entry.address = address;
    entry.code = code;
    entry.read = !write;
    entry.data = data;
    entry.other = either ? other : data;
    entry.mask = mask;
    resets_before = fabric_resets;
    expect_q.push_back(entry);
    request_write = write;
    request_address = address;
    request_data = data;
    request_size = size;
    request_trans = trans;
    request_valid = 1'b1;
    do @(negedge hclk); while (!request_taken);
    request_valid = 1'b0;
    // a fabric reset while the request waited dropped its expectation; the master takes it again
    if (fabric_resets != resets_before) expect_q.push_back(entry);
  endtask

  task automatic drain();
    int cycles;
    cycles = 0;
    while (expect_q.size() != 0) begin
      @(negedge hclk);
      cycles++;
      if (cycles > 100000) begin
        fail("bus hangs, no response");
        expect_q.delete();
      end
    end
  endtask

  task automatic read_now(logic [15:0] address, logic [2:0] code, logic [31:0] data, logic [31:0] mask);
    issue(1'b0, address, data, 3'd2, 2'd2, code, mask);
    drain();
  endtask

  task automatic write_now(logic [15:0] address, logic [31:0] data);
    issue(1'b1, address, data, 3'd2, 2'd2, OKAY, 32'hFFFF_FFFF);
    drain();
  endtask

  task automatic pause_driver();
    pause_request = 1'b1;
    wait (paused);
    repeat (40) @(posedge clk);
    @(negedge hclk);
  endtask

  task automatic check_latency(output int largest);
    int smallest;
    read_now(LATENCY, OKAY, 32'd0, 32'd0);
    smallest = int'(last_data[11:0]);
    largest = int'(last_data[27:16]);
    if (last_error) largest = 0;
    $display("LATENCY smallest %0d largest %0d", smallest, largest);
    if (!last_error && (smallest != largest || largest > LATENCY_LIMIT || largest == 0))
      fail($sformatf("latency from %0d to %0d slots, one value of at most %0d expected", smallest, largest,
                     LATENCY_LIMIT));
  endtask

  task automatic count_slots(output int counted);
    pause_driver();
    read_now(SLOT_COUNT, OKAY, 32'd0, 32'd0);
    counted = int'(last_data);
    if (counted < slots_certain || counted > slots_certain + slots_maybe)
      fail($sformatf("SLOT_COUNT %0d, %0d driven since reset", counted, slots_certain));
    pause_request = 1'b0;
  endtask

  task automatic report_figures();
    int counted;
    int largest;
    int dropped;
    real window_us;
    real rate;
    count_slots(counted);
    dropped = slots_certain - counted;
    check_latency(largest);
    window_us = (window_last_time - window_first_time) / 1000.0;
    rate = (window_us > 0.0) ? (window_last - window_first - dropped) / window_us : 0.0;
    $display("FIGURE sustained_msps %.3f", rate);
    $display("FIGURE dropped_samples %0d", dropped);
    $display("FIGURE latency_samples %0d", largest);
    $display("FIGURE page_read_us %.2f", page_read_us);
    $display("FIGURE workload_start_ns %.1f", window_first_time);
    $display("FIGURE workload_end_ns %.1f", window_last_time);
  endtask

  task automatic wait_interrupt(int page, int count, logic [31:0] status, logic [31:0] clear);
    int waited;
    waited = 0;
    while (!irq) begin
      @(negedge hclk);
      waited++;
      if (waited > 250000) begin
        fail("no frame interrupt");
        return;
      end
    end
    irq_consumed++;
    read_now(IRQ_STATUS, OKAY, status | (32'(page) << 8), 32'h0000_0103);
    if (clear != 0) begin
      write_now(IRQ_STATUS, clear);
      read_now(IRQ_STATUS, OKAY, (status & ~clear) | (32'(page) << 8), 32'h0000_0103);
      repeat (2) @(negedge hclk);
      if (irq && ((status & ~clear) & 32'h3) == 0) fail("interrupt still high after its status was cleared");
    end
    read_now(FRAME_COUNT, OKAY, 32'(count), 32'hFFFF_FFFF);
  endtask

  task automatic fabric_reset(int cycles);
    #3;
    hresetn = 1'b0;
    flush = 1'b1;
    fabric_resets++;
    expect_q.delete();
    repeat (cycles) @(negedge hclk);
    flush = 1'b0;
    fork
      begin
        @(posedge hclk);
        hresetn <= 1'b1;
        fabric_release = $realtime;
      end
    join_none
  endtask

  // hresetn moves by nonblocking assignments on rising edges, so the edge before the fall still sees
  // it high and the reset is low at exactly the given number of edges, 40 ns for two
  task automatic fabric_reset_edges(int edges);
    @(posedge hclk);
    hresetn <= 1'b0;
    flush <= 1'b1;
    fabric_resets++;
    expect_q.delete();
    repeat (edges - 1) @(posedge hclk);
    @(negedge hclk);
    flush = 1'b0;
    fork
      begin
        @(posedge hclk);
        hresetn <= 1'b1;
        fabric_release = $realtime;
      end
    join_none
  endtask

  task automatic core_reset(int cycles);
    #3;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge hclk);
  endtask

  // rst_n between clk edges: 7.5 ns after the rising edge at which slot_index has reached the
  // slot, from a process of its own while the host script goes on
  bit          core_reset_armed = 1'b0;
  int          core_reset_slot;
  int          core_reset_cycles;

  initial begin : core_reset_between_edges
    wait (core_reset_armed);
    wait (slot_index >= core_reset_slot);
    @(posedge clk);
    #7.5;
    $display("%0t, slot %0d: rst_n falls between clk edges", $time, slot_index);
    rst_n = 1'b0;
    repeat (core_reset_cycles) @(posedge clk);
    rst_n <= 1'b1;
  end

  // hresetn between hclk edges: 7 ns after the rising edge at which the master has had the given
  // number of further requests taken, so that host writes are streaming into the request fifo
  bit          fabric_reset_armed = 1'b0;
  int          fabric_reset_taken;
  int          fabric_reset_cycles;

  initial begin : fabric_reset_between_edges
    wait (fabric_reset_armed);
    while (fabric_reset_taken > 0) begin
      @(posedge hclk);
      #7;
      if (request_taken) fabric_reset_taken--;
    end
    $display("%0t, slot %0d: hresetn falls between hclk edges", $time, slot_index);
    hresetn = 1'b0;
    flush = 1'b1;
    fabric_resets++;
    expect_q.delete();
    repeat (fabric_reset_cycles) @(negedge hclk);
    flush = 1'b0;
    @(posedge hclk);
    hresetn <= 1'b1;
    fabric_release = $realtime;
  end

  // host script
  task automatic run_host();
    int loop_start;
    int loop_limit;
    int tries;
    int largest;
    int counted;
    int cycles;
    loop_start = -1;
    loop_limit = 0;
    current = 0;
    while (current < command_op.size()) begin
      case (command_op[current])
        OP_WRITE:
          issue(1'b1, command_a[current][15:0], command_b[current], command_d[current][2:0], 2'd2,
                command_code[current], command_c[current]);
        OP_READ:
          issue(1'b0, command_a[current][15:0], command_b[current], command_d[current][2:0], 2'd2,
                command_code[current], command_c[current], 1'b1, command_other[current]);
        OP_TRANSFER:
          issue(1'b0, 16'h0104, 32'd0, 3'd2, command_a[current][1:0], ZERO_WAIT, 32'd0);
        OP_SYNC:
          drain();
        OP_SLOT: begin
          wait (slot_index >= int'(command_a[current]));
          @(negedge hclk);
        end
        OP_DEADLINE: begin
          drain();
          if (slot_index > int'(command_a[current]))
            fail($sformatf("host late, slot %0d reached before slot %0d", slot_index, command_a[current]));
        end
        OP_RELEASE: begin
          drain();
          release_mark = int'(command_a[current]);
        end
        OP_LOOP_SLOT: begin
          loop_start = current;
          loop_limit = int'(command_a[current]);
        end
        OP_END: if (slot_index < loop_limit) current = loop_start;
        OP_POLL: begin
          tries = 0;
          do begin
            read_now(command_a[current][15:0], EITHER, 32'd0, 32'd0);
            tries++;
          end while ((last_error || (last_data & command_b[current]) != command_c[current]) && tries < 2000);
          if (tries >= 2000)
            fail($sformatf("register %04h never read %08h under mask %08h", command_a[current][15:0],
                           command_c[current], command_b[current]));
        end
        OP_IRQ: begin
          drain();
          wait_interrupt(int'(command_a[current]), int'(command_b[current]), command_c[current],
                         command_d[current]);
        end
        OP_NO_IRQ: begin
          drain();
          if (irq) fail("interrupt raised without a frame");
          if (irq_rises != irq_consumed)
            fail($sformatf("%0d interrupts raised, %0d expected", irq_rises, irq_consumed));
        end
        OP_FABRIC_RESET: fabric_reset(int'(command_a[current]));
        OP_FABRIC_RESET_EDGE: fabric_reset_edges(int'(command_a[current]));
        OP_READY: begin
          drain();
          do read_now(LINK, OKAY, 32'd0, 32'd0);
          while ((last_error || !last_data[0]) && $realtime - fabric_release < command_a[current] * 20.0);
          cycles = int'(($realtime - fabric_release) / 20.0);
          if (last_error || !last_data[0])
            fail($sformatf("CORE_READY still 0 %0d hclk cycles after hresetn release", cycles));
          else if (cycles > int'(command_a[current]))
            fail($sformatf("CORE_READY 1 only %0d hclk cycles after hresetn release, at most %0d expected", cycles,
                           command_a[current]));
          else
            $display("%0t, CORE_READY 1 within %0d hclk cycles of hresetn release", $time, cycles);
        end
        OP_TEST_MODE: begin
          drain();
          test_mode = command_a[current][0];
          @(negedge hclk);
        end
        OP_CORE_RESET: core_reset(int'(command_a[current]));
        OP_CORE_RESET_AT: begin
          core_reset_slot = int'(command_a[current]);
          core_reset_cycles = int'(command_b[current]);
          core_reset_armed = 1'b1;
        end
        OP_FABRIC_RESET_AT: begin
          fabric_reset_taken = int'(command_a[current]);
          fabric_reset_cycles = int'(command_b[current]);
          fabric_reset_armed = 1'b1;
        end
        OP_SLOT_COUNT: begin
          drain();
          count_slots(counted);
        end
        OP_TIMER_START: begin
          drain();
          timer_begin = $realtime;
        end
        OP_TIMER_STOP: begin
          drain();
          page_reads++;
          if (($realtime - timer_begin) / 1000.0 > page_read_us) page_read_us = ($realtime - timer_begin) / 1000.0;
        end
        OP_PAGE_START: begin
          drain();
          page_open = 1'b1;
          page_fetches = 0;
        end
        OP_PAGE_STOP: begin
          drain();
          page_open = 1'b0;
          if (page_fetches > 1)
            fail($sformatf("%0d upper halves of one page read fetched from the core, at most 1 expected", page_fetches));
        end
        OP_FIGURES: begin
          drain();
          report_figures();
        end
        OP_LATENCY: begin
          drain();
          check_latency(largest);
        end
        OP_PHASE: $display("%0t, slot %0d: %s", $time, slot_index, command_text[current]);
        default: fail("unknown operation");
      endcase
      current++;
    end
    drain();
  endtask

  initial begin : host
    $timeformat(-9, 0, " ns", 0);
    verbose = $test$plusargs("verbose");
    load_case();
    #1 flush = 1'b1;

    // Both resets start high and fall after a few cycles. A flop whose clock
    // is gated off during reset takes an asynchronous reset only on its edge.
    repeat (3) @(posedge hclk);
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (12) @(posedge clk);
    rst_n <= 1'b1;
    repeat (6) @(negedge hclk);
    flush = 1'b0;
    irq_last = 1'b0;
    irq_watch = 1'b1;
    fork
      begin
        @(posedge hclk);
        hresetn <= 1'b1;
        fabric_release = $realtime;
      end
    join_none

    run_host();

    if (irq) fail("interrupt high at the end");
    if (irq_rises != irq_consumed) fail($sformatf("%0d interrupts raised, %0d expected", irq_rises, irq_consumed));
    current = command_op.size();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  initial begin : watchdog
    wait (case_loaded);
    #(watchdog_us * 1000.0);
    current = command_op.size();
    $display("BENCH FAIL watchdog at %0d us, slot %0d, %0d transfers waiting", watchdog_us, slot_index, expect_q.size());
    $finish;
  end

endmodule

`ifdef UPA_TB_PROBES
// SRAM macro pins, bound to each macro so that no path through a generate block is needed
module upa_tb_macro_pins #(
  parameter string PORT = "A",
  parameter int ADDRESS_WIDTH = 8,
  parameter int WIDTH = 64
) (
  input logic                     clk,
  input logic                     enable,
  input logic                     write,
  input logic                     read,
  input logic [ADDRESS_WIDTH-1:0] address,
  input logic [WIDTH-1:0]         data,
  input logic [WIDTH-1:0]         mask
);

  string macro;
  realtime rise = -1.0;

  // the macro's path below dut, without this probe and block
  initial begin : name_macro
    string path;
    int last;
    path = $sformatf("%m");
    last = path.len() - 1;
    repeat (2) begin
      last--;
      while (path[last] != ".") last--;
    end
    macro = path.substr(11, last - 1);
    upa_tb.macro_ports++;
  end

  always @(posedge clk) rise = $realtime;

  function automatic void check(string pin);
    if (upa_tb.pins_armed && $realtime != rise) upa_tb.pin_fail({macro, ".", PORT, "_", pin}, rise, {"dut.", macro, ".", PORT, "_CLK"});
  endfunction

  always @(enable) check("MEN");
  always @(write) check("WEN");
  always @(read) check("REN");
  always @(address) check("ADDR");
  always @(data) check("DIN");
  always @(mask) check("BM");

endmodule

// fifo write sides
module upa_tb_fifo_pins #(
  parameter int ADDRESS_WIDTH = 1,
  parameter int WIDTH = 32
) (
  input logic                     clk,
  input logic                     storage_write,
  input logic [ADDRESS_WIDTH-1:0] storage_address,
  input logic                     push,
  input logic [WIDTH-1:0]         data
);

  string fifo;
  realtime rise = -1.0;
  bit moved = 1'b0;
  realtime moved_at = 0.0;
  realtime moved_after = 0.0;

  initial begin : name_fifo
    string path;
    int last;
    path = $sformatf("%m");
    last = path.len() - 1;
    repeat (2) begin
      last--;
      while (path[last] != ".") last--;
    end
    fifo = path.substr(11, last - 1);
    upa_tb.fifo_ports++;
  end

  always @(posedge clk) rise = $realtime;

  always @(storage_write)
    if (upa_tb.pins_armed && $realtime != rise) upa_tb.pin_fail({fifo, ".storage_write"}, rise, {"dut.", fifo, ".write_clk"});

  always @(storage_address)
    if (upa_tb.pins_armed && $realtime != rise) upa_tb.pin_fail({fifo, ".storage_address"}, rise, {"dut.", fifo, ".write_clk"});

  always @(data)
    if ($realtime != rise) begin
      moved = 1'b1;
      moved_at = $realtime;
      moved_after = rise;
    end

  // The free word may be written at every edge and is written again until a push publishes it, so
  // the data is judged only at an edge that both writes and publishes a word
  always @(posedge clk) begin
    if (upa_tb.pins_armed && moved && push && storage_write)
      upa_tb.data_fail({fifo, ".write_data"}, moved_at, moved_after, {"dut.", fifo, ".write_clk"});
    moved = 1'b0;
  end

endmodule

module upa_tb_link;
  initial upa_tb.links++;
endmodule

bind upa_cdc upa_tb_link u_link ();
bind upa_async_fifo upa_tb_fifo_pins #(ADDRESS_WIDTH, WIDTH) u_pins (write_clk, storage_write, storage_address, write_push, write_data);

bind RM_IHPSG13_1P_256x64_c2_bm_bist upa_tb_macro_pins #("A", 8, 64) u_pins_a (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
bind RM_IHPSG13_1P_512x64_c2_bm_bist upa_tb_macro_pins #("A", 9, 64) u_pins_a (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
bind RM_IHPSG13_1P_64x64_c2_bm_bist upa_tb_macro_pins #("A", 6, 64) u_pins_a (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
bind RM_IHPSG13_2P_256x32_c2_bm_bist upa_tb_macro_pins #("A", 8, 32) u_pins_a (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
bind RM_IHPSG13_2P_256x32_c2_bm_bist upa_tb_macro_pins #("B", 8, 32) u_pins_b (B_CLK, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM);
bind RM_IHPSG13_2P_512x32_c2_bm_bist upa_tb_macro_pins #("A", 9, 32) u_pins_a (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM);
bind RM_IHPSG13_2P_512x32_c2_bm_bist upa_tb_macro_pins #("B", 9, 32) u_pins_b (B_CLK, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM);
`endif
