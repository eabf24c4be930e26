module oystercatcher_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PROGRAM_WORDS = 1 << 17;
  localparam int MAX_BYTES = 4608;
  localparam longint SPI_LEAD = 60_000;
  localparam longint SPI_BIT = 100_000;
  localparam longint MOSI_DELAY = 20_000;
  localparam int DETAIL_LIMIT = 12;

  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic rxa_clk = 1'b0;
  logic rxb_clk = 1'b0;
  logic [15:0] rxa_data = '0;
  logic [15:0] rxb_data = '0;
  logic rxa_valid = 1'b0;
  logic rxb_valid = 1'b0;
  logic rxa_start = 1'b0;
  logic rxb_start = 1'b0;
  logic rxa_end = 1'b0;
  logic rxb_end = 1'b0;
  logic pix_clk = 1'b0;
  logic frame_pulse = 1'b0;
  wire [19:0] vid_data;
  wire vid_clk;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;

  oystercatcher dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .rxa_clk(rxa_clk),
    .rxa_data(rxa_data),
    .rxa_valid(rxa_valid),
    .rxa_start(rxa_start),
    .rxa_end(rxa_end),
    .rxb_clk(rxb_clk),
    .rxb_data(rxb_data),
    .rxb_valid(rxb_valid),
    .rxb_start(rxb_start),
    .rxb_end(rxb_end),
    .pix_clk(pix_clk),
    .frame_pulse(frame_pulse),
    .vid_data(vid_data),
    .vid_clk(vid_clk),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  logic [31:0] program_words [0:PROGRAM_WORDS-1];
  string test_name;
  bit loaded = 1'b0;
  int errors = 0;
  int checks = 0;
  int details = 0;
  longint end_time = 0;
  logic [31:0] stored [0:15] = '{default: 0};
  bit path_done [2] = '{default: 0};

  longint core_period = 0;
  longint core_phase = 0;
  longint rx_period [2] = '{default: 0};
  longint rx_phase [2] = '{default: 0};
  longint rx_delay [2] = '{default: 0};
  longint pix_period = 0;
  longint pix_phase = 0;

  function automatic int pointer(int index);
    return int'(program_words[index]);
  endfunction

  function automatic longint time_at(int index);
    return longint'({program_words[index], program_words[index + 1]});
  endfunction

  function automatic logic [7:0] op_of(int index);
    return program_words[index][31:24];
  endfunction

  function automatic int length_of(int index);
    return int'(program_words[index][23:16]);
  endfunction

  function automatic int arg_of(int index);
    return int'(program_words[index][15:0]);
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t ps: %s", $time, text);
  endtask

  task automatic wait_until(input longint t, input string what);
    if (longint'($time) > t) begin
      fail($sformatf("%s scheduled at %0d ps, reached at %0t ps", what, t, $time));
    end else if (longint'($time) < t) begin
      #(t - longint'($time));
    end
  endtask

  // setup
  function automatic string load_program();
    real period_ns;
    string file_name;
    if (!$value$plusargs("test=%s", test_name)) return "no +test given";
    file_name = {"tests/cases/", test_name, ".hex"};
    for (int i = 0; i < PROGRAM_WORDS; i++) begin
      program_words[i] = '0;
    end
    $readmemh(file_name, program_words);
    if (program_words[0] !== 32'h4F435442) return {"cannot read ", file_name};
    core_period = longint'(program_words[8]);
    core_phase = longint'(program_words[9]);
    rx_period[0] = longint'(program_words[10]);
    rx_phase[0] = longint'(program_words[11]);
    rx_period[1] = longint'(program_words[12]);
    rx_phase[1] = longint'(program_words[13]);
    rx_delay[0] = longint'(program_words[14]);
    rx_delay[1] = longint'(program_words[15]);
    pix_period = longint'(program_words[16]);
    pix_phase = longint'(program_words[17]);
    end_time = longint'(program_words[18]) * 1000;
    if ($value$plusargs("period_ns=%f", period_ns) && $rtoi(period_ns * 1000.0 + 0.5) != core_period)
      return $sformatf("+period_ns=%f differs from the %0d ps of %s", period_ns, core_period, file_name);
    return "";
  endfunction

  initial begin
    string problem;
    if ($value$plusargs("test=%s", test_name) && test_name == "spi_overlap") problem = "";
    else problem = load_program();
    if (problem != "") begin
      $display("BENCH FAIL %s", problem);
      $finish;
    end else if (test_name == "spi_overlap") begin
      overlap_run();
    end else begin
      if (program_words[19] != 0) rst_n = 1'b0;
      $display("-- run %s, core %0d ps, receive %0d and %0d ps, pixel %0d ps, %0d us",
               test_name, core_period, rx_period[0], rx_period[1], pix_period, end_time / 1_000_000);
      loaded = 1'b1;
      if (program_words[19] != 0) begin
        #(longint'(program_words[20]));
        rst_n = 1'b1;
      end
    end
  end

  // watchdog
  initial begin
    wait (loaded);
    #(end_time + 600_000_000);
    $display("ERROR %0t ps: watchdog, the run did not reach its end", $time);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // clocks
  initial begin
    wait (loaded);
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
      #(core_period - core_period / 2);
    end
  end

  initial begin
    wait (loaded);
    run_rx_clock(0);
  end

  initial begin
    wait (loaded);
    run_rx_clock(1);
  end

  // the receive clocks stop in the gaps that the run lists, and restart on their own grid
  task automatic run_rx_clock(input int path);
    int gap;
    longint next_edge;
    longint stop;
    longint restart;
    gap = pointer(22);
    next_edge = rx_phase[path];
    forever begin
      stop = longint'(program_words[gap]) * 1000;
      restart = longint'(program_words[gap + 1]) * 1000;
      if (stop != 0 && next_edge >= stop) begin
        if (program_words[gap + 1] == '1) break;
        next_edge += ((restart - next_edge + rx_period[path] - 1) / rx_period[path]) * rx_period[path];
        gap += 2;
        continue;
      end
      #(next_edge - longint'($time));
      if (path == 0) rxa_clk = 1'b1;
      else rxb_clk = 1'b1;
      #(rx_period[path] / 2);
      if (path == 0) rxa_clk = 1'b0;
      else rxb_clk = 1'b0;
      next_edge += rx_period[path];
    end
  endtask

  int pix_edge = 0;

  initial begin
    int schedule;
    longint period;
    wait (loaded);
    schedule = pointer(6);
    period = pix_period;
    #(pix_phase);
    forever begin
      pix_edge++;
      if (program_words[schedule] != 0 && int'(program_words[schedule]) == pix_edge) begin
        period = longint'(program_words[schedule + 1]);
        schedule += 2;
      end
      pix_clk = 1'b1;
      #(period / 2);
      pix_clk = 1'b0;
      #(period - period / 2);
    end
  end

  initial begin
    wait (loaded);
    repeat (2000) begin
      @(posedge pix_clk);
      #1000;
      if (vid_clk !== 1'b1) fail("vid_clk is not high 1 ns after a rising edge of pix_clk");
      @(negedge pix_clk);
      #1000;
      if (vid_clk !== 1'b0) fail("vid_clk is not low 1 ns after a falling edge of pix_clk");
    end
    checks++;
    $display("CHECK vid_clk follows pix_clk over 2000 cycles");
  end

  // receive ports
  function automatic longint rx_edge_time(int path, longint k);
    return rx_phase[path] + (k - 1) * rx_period[path];
  endfunction

  function automatic logic [9:0] pixel_y(int gen, int field, int row, int x);
    return 10'(64 + (gen * 97 + field * 389 + row * 41 + x * 7) % 896);
  endfunction

  function automatic logic [9:0] pixel_c(int gen, int field, int row, int x);
    return 10'(64 + (gen * 53 + field * 211 + row * 23 + x * 13 + (x & 1) * 421) % 896);
  endfunction

  function automatic logic [7:0] pgroup_byte(int gen, int field, int row, int group, int index);
    logic [39:0] value;
    value = {pixel_c(gen, field, row, 2 * group), pixel_y(gen, field, row, 2 * group),
             pixel_c(gen, field, row, 2 * group + 1), pixel_y(gen, field, row, 2 * group + 1)};
    return value[39 - 8 * index -: 8];
  endfunction

  task automatic build_packet(input int at, output logic [7:0] bytes [MAX_BYTES], output int total);
    logic [31:0] seq;
    logic [31:0] stamp;
    logic [31:0] ssrc;
    int gen;
    int length [2];
    logic [15:0] frow [2];
    logic [15:0] coff [2];
    int headers;
    int position;
    int natural;

    seq = program_words[at + 2];
    stamp = program_words[at + 3];
    ssrc = program_words[at + 4];
    gen = int'(program_words[at + 5][15:0]);
    length[0] = int'(program_words[at + 6][31:16]);
    frow[0] = program_words[at + 6][15:0];
    coff[0] = program_words[at + 7][31:16];
    length[1] = int'(program_words[at + 7][15:0]);
    frow[1] = program_words[at + 8][31:16];
    coff[1] = program_words[at + 8][15:0];
    total = int'(program_words[at + 9][31:16]);
    headers = coff[0][15] ? 2 : 1;

    bytes[0] = program_words[at + 5][31:24];
    bytes[1] = program_words[at + 5][23:16];
    bytes[2] = seq[15:8];
    bytes[3] = seq[7:0];
    bytes[4] = stamp[31:24];
    bytes[5] = stamp[23:16];
    bytes[6] = stamp[15:8];
    bytes[7] = stamp[7:0];
    bytes[8] = ssrc[31:24];
    bytes[9] = ssrc[23:16];
    bytes[10] = ssrc[15:8];
    bytes[11] = ssrc[7:0];
    bytes[12] = seq[31:24];
    bytes[13] = seq[23:16];
    position = 14;
    for (int h = 0; h < headers; h++) begin
      bytes[position] = 8'(length[h] >> 8);
      bytes[position + 1] = 8'(length[h]);
      bytes[position + 2] = frow[h][15:8];
      bytes[position + 3] = frow[h][7:0];
      bytes[position + 4] = coff[h][15:8];
      bytes[position + 5] = coff[h][7:0];
      position += 6;
    end
    natural = position;
    for (int h = 0; h < headers; h++) begin
      natural += length[h];
    end

    for (int h = 0; h < headers; h++) begin
      for (int j = 0; j < length[h] && position < MAX_BYTES; j++) begin
        bytes[position] = pgroup_byte(gen, int'(frow[h][15]), int'(frow[h][14:0]),
                                      int'(coff[h][14:0]) / 2 + j / 5, j % 5);
        position++;
      end
    end
    for (int i = natural; i < total && i < MAX_BYTES; i++) begin
      bytes[i] = 8'((i * 7 + 8'h35) & 8'hFF);
    end
  endtask

  task automatic drive_beat(input int path, input logic [15:0] data, input logic valid,
                            input logic start, input logic last);
    if (path == 0) begin
      rxa_data = data;
      rxa_valid = valid;
      rxa_start = start;
      rxa_end = last;
    end else begin
      rxb_data = data;
      rxb_valid = valid;
      rxb_start = start;
      rxb_end = last;
    end
  endtask

  task automatic run_path(input int path);
    int at;
    longint at_edge;
    longint last_edge;
    logic [7:0] bytes [MAX_BYTES];
    int total;
    int beats;
    int gap_every;
    int strays;
    bit no_end;
    int sent;

    at = pointer(3 + path);
    last_edge = 0;
    sent = 0;
    while (op_of(at) == 8'd1) begin
      at_edge = longint'(program_words[at + 1]);
      no_end = program_words[at][0];
      gap_every = int'(program_words[at + 9][15:8]);
      strays = int'(program_words[at + 9][7:0]);
      build_packet(at, bytes, total);
      beats = total / 2;
      if (at_edge <= last_edge) begin
        fail($sformatf("path %s packet %0d starts at edge %0d, already at %0d",
                       path == 0 ? "a" : "b", sent, at_edge, last_edge));
      end else if (at_edge > last_edge + 1 && last_edge > 0) begin
        wait_until(rx_edge_time(path, last_edge + 1) + rx_delay[path], "idle beat");
        drive_beat(path, 16'h0000, 1'b0, 1'b0, 1'b0);
      end

      for (int i = 0; i < strays; i++) begin
        wait_until(rx_edge_time(path, at_edge) + rx_delay[path], "stray beat");
        drive_beat(path, 16'hD00D, 1'b1, 1'b0, 1'b0);
        at_edge++;
      end
      for (int i = 0; i < beats; i++) begin
        wait_until(rx_edge_time(path, at_edge) + rx_delay[path], "packet beat");
        drive_beat(path, {bytes[2 * i], bytes[2 * i + 1]}, 1'b1, i == 0,
                   i == beats - 1 && !no_end);
        at_edge++;
        if (gap_every != 0 && (i + 1) % gap_every == 0 && i != beats - 1) begin
          wait_until(rx_edge_time(path, at_edge) + rx_delay[path], "gap beat");
          drive_beat(path, 16'h0000, 1'b0, 1'b0, 1'b0);
          at_edge++;
        end
      end
      last_edge = at_edge - 1;
      sent++;
      at += length_of(at);
    end
    if (last_edge > 0) begin
      wait_until(rx_edge_time(path, last_edge + 1) + rx_delay[path], "idle beat");
      drive_beat(path, 16'h0000, 1'b0, 1'b0, 1'b0);
    end
    path_done[path] = 1'b1;
    $display("-- path %s sent %0d packets", path == 0 ? "a" : "b", sent);
  endtask

  initial begin
    wait (loaded);
    run_path(0);
  end

  initial begin
    wait (loaded);
    run_path(1);
  end

  // spi master
  function automatic string register_name(int address);
    string names [int];
    string counters [10];
    names[8'h00] = "ID";
    names[8'h01] = "CONTROL";
    names[8'h02] = "PAYLOAD_TYPE";
    names[8'h03] = "SSRC_A";
    names[8'h04] = "SSRC_B";
    names[8'h05] = "LOSS_TIMEOUT";
    names[8'h06] = "LINE_OFFSET";
    names[8'h07] = "IRQ_ENABLE";
    names[8'h08] = "IRQ_STATUS";
    names[8'h09] = "STATUS";
    names[8'h0A] = "NEXT_SEQ";
    names[8'h0B] = "SKEW";
    names[8'h0C] = "DRAIN_WORDS";
    names[8'h0D] = "DRAIN_CYCLES";
    names[8'h30] = "LOST";
    names[8'h31] = "DISCONTINUITY";
    names[8'h32] = "PULSE_EARLY";
    names[8'h33] = "PULSE_LATE";
    names[8'h34] = "PULSE_MISSING";
    names[8'h35] = "LINES_BLANK";
    names[8'h36] = "LINES_DISCARDED";
    counters = '{"PACKETS", "PT_ERRORS", "SSRC_ERRORS", "HEADER_ERRORS", "OVERSIZE",
                 "OVERWRITE", "DUPLICATE", "LATE", "PLAYED", "OVERFLOW"};
    if (address >= 8'h10 && address <= 8'h19) return {counters[address - 8'h10], "_A"};
    if (address >= 8'h20 && address <= 8'h29) return {counters[address - 8'h20], "_B"};
    if (names.exists(address)) return names[address];
    return $sformatf("unused 0x%02h", address);
  endfunction

  int miso_faults = 0;

  // rising edge 0 stands for the idle time before and after a transfer
  task automatic miso_low(input int rising_edge);
    if (spi_miso !== 1'b0) begin
      miso_faults++;
      if (miso_faults > DETAIL_LIMIT) errors++;
      else if (rising_edge == 0) fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
      else fail($sformatf("spi_miso is %b before rising edge %0d", spi_miso, rising_edge));
    end
  endtask

  // the master never clocks while deselected, so it never samples the fall of
  // spi_miso that the rise of spi_cs_n causes
  always @(posedge spi_sclk) begin
    if (spi_cs_n) fail("rising edge of spi_sclk while spi_cs_n is high");
  end

  task automatic spi_transfer(input int nbits, input logic [127:0] out_bits, input longint tail,
                              input bit is_read, output logic [31:0] data);
    longint last_rise;
    miso_low(0);
    spi_cs_n = 1'b0;
    spi_mosi = out_bits[nbits - 1];
    data = '0;
    #(SPI_LEAD);
    for (int k = 1; k <= nbits; k++) begin
      if (is_read && k >= 17 && k <= 48) begin
        data[48 - k] = spi_miso;
      end else if (!is_read || k <= 16) begin
        miso_low(k);
      end
      spi_sclk = 1'b1;
      last_rise = longint'($time);
      if (k == nbits) break;
      #(MOSI_DELAY);
      spi_mosi = out_bits[nbits - 1 - k];
      #(SPI_BIT / 2 - MOSI_DELAY);
      spi_sclk = 1'b0;
      #(SPI_BIT / 2);
    end
    if (tail < SPI_BIT / 2) begin
      #(tail);
      spi_cs_n = 1'b1;
      #(SPI_BIT / 2 - tail);
      spi_sclk = 1'b0;
      spi_mosi = 1'b0;
    end else begin
      #(SPI_BIT / 2);
      spi_sclk = 1'b0;
      spi_mosi = 1'b0;
      #(tail - SPI_BIT / 2);
      spi_cs_n = 1'b1;
    end
    #(100_000);
    miso_low(0);
  endtask

  // counts that reads have shown, dropped by a clear or rst_n
  logic [31:0] counter_held [int];

  function automatic bit is_counter(int address);
    return (address >= 8'h0C && address <= 8'h0D) || (address >= 8'h10 && address <= 8'h19) ||
           (address >= 8'h20 && address <= 8'h29) || (address >= 8'h30 && address <= 8'h36);
  endfunction

  task automatic forget_count(int address);
    counter_held.delete(address);
    if (address == 8'h0C || address == 8'h0D) begin
      counter_held.delete(8'h0C);
      counter_held.delete(8'h0D);
    end
  endtask

  // control stream
  task automatic do_write(input int at);
    int address;
    logic [31:0] value;
    int nbits;
    longint tail;
    logic [127:0] bits;
    logic [31:0] unused;
    address = arg_of(at);
    value = program_words[at + 3];
    nbits = int'(program_words[at + 4][31:16]);
    tail = longint'(program_words[at + 4][15:0]) * 1000;
    bits = {88'd0, 1'b0, 7'(address), value};
    if (nbits > 40) begin
      bits = (bits << (nbits - 40)) | 128'({program_words[at + 6], program_words[at + 5]});
    end else if (nbits < 40) begin
      bits = bits >> (40 - nbits);
    end
    spi_transfer(nbits, bits, tail, 1'b0, unused);
    if (nbits >= 40 && is_counter(address)) forget_count(address);
    $display("-- write %s (0x%02h) = 0x%08h%s", register_name(address), address, value,
             nbits == 40 ? "" : $sformatf(" in a %0d-bit transfer", nbits));
  endtask

  task automatic do_read(input int at);
    int address;
    logic [31:0] low_bound;
    logic [31:0] high_bound;
    logic [31:0] mask;
    logic [31:0] value;
    int flags;
    logic [127:0] bits;
    address = arg_of(at);
    low_bound = program_words[at + 3];
    high_bound = program_words[at + 4];
    mask = program_words[at + 5];
    flags = int'(program_words[at + 6]);
    bits = {80'd0, 1'b1, 7'(address), 40'd0};
    spi_transfer(48, bits, 60_000, 1'b1, value);
    if (is_counter(address) && value != 0) counter_held[address] = value;
    if (flags[15:8] != 0) begin
      stored[flags[11:8] - 1] = value;
    end
    if (flags[0]) begin
      checks++;
      if (((value & mask) - low_bound) <= (high_bound - low_bound)) begin
        if (low_bound == high_bound)
          $display("CHECK read %s = 0x%08h, expected 0x%08h%s", register_name(address), value & mask,
                   low_bound, mask == '1 ? "" : $sformatf(" under mask 0x%08h", mask));
        else
          $display("CHECK read %s = 0x%08h, expected 0x%08h to 0x%08h%s", register_name(address),
                   value & mask, low_bound, high_bound,
                   mask == '1 ? "" : $sformatf(" under mask 0x%08h", mask));
      end else begin
        fail($sformatf("read %s = 0x%08h (%0d), expected 0x%08h to 0x%08h under mask 0x%08h",
                       register_name(address), value & mask, value & mask, low_bound, high_bound, mask));
      end
    end else begin
      $display("-- read %s = 0x%08h", register_name(address), value);
    end
  endtask

  task automatic do_figure(input int at);
    logic [31:0] words;
    logic [31:0] cycles;
    longint figure;
    words = stored[program_words[at + 3]];
    cycles = stored[program_words[at + 4]];
    checks++;
    if (cycles == 0 || words > cycles) begin
      fail($sformatf("drain figure from %0d words in %0d cycles", words, cycles));
    end else begin
      figure = (longint'(words) * 1000) / longint'(cycles);
      $display("CHECK drain measured over %0d words in %0d cycles", words, cycles);
      $display("FIGURE drain_words_per_kcycle %0d", figure);
    end
  endtask

  // stored reads that must add up to a total
  task automatic do_total(input int at);
    logic [31:0] expected;
    logic [31:0] sum;
    logic [31:0] value;
    string text;
    expected = program_words[at + 3];
    sum = 0;
    text = "";
    for (int i = 0; i < arg_of(at); i++) begin
      value = stored[program_words[at + 4 + 2 * i]];
      sum += value;
      text = {text, i == 0 ? "" : " + ",
              $sformatf("%s %0d", register_name(int'(program_words[at + 5 + 2 * i])), value)};
    end
    checks++;
    if (sum == expected) begin
      $display("CHECK %s = %0d, expected %0d", text, sum, expected);
    end else begin
      fail($sformatf("%s = %0d, expected %0d", text, sum, expected));
    end
  endtask

  // Each counter that showed a count is read and then cleared, in rising
  // address order, so a clear that also hits a higher address is seen as a
  // lost count. Counters only grow between their own clears.
  task automatic counter_sweep();
    int addresses [$];
    logic [31:0] value;
    logic [31:0] unused;
    int swept;
    swept = 0;
    foreach (counter_held[address]) addresses.push_back(address);
    foreach (addresses[i]) begin
      if (!counter_held.exists(addresses[i])) continue;
      spi_transfer(48, {80'd0, 1'b1, 7'(addresses[i]), 40'd0}, 60_000, 1'b1, value);
      if (value < counter_held[addresses[i]]) begin
        fail($sformatf("read %s = %0d after clears of lower addresses, earlier %0d",
                       register_name(addresses[i]), value, counter_held[addresses[i]]));
      end
      spi_transfer(40, {88'd0, 1'b0, 7'(addresses[i]), 32'd0}, 60_000, 1'b0, unused);
      forget_count(addresses[i]);
      swept++;
    end
    checks++;
    $display("CHECK %0d counters kept their counts until their own clears", swept);
  endtask

  function automatic string label_text(int at);
    string text;
    text = "";
    for (int i = at + 3; i < at + length_of(at); i++) begin
      for (int b = 3; b >= 0; b--) begin
        if (program_words[i][8 * b +: 8] != 0) text = $sformatf("%s%c", text, program_words[i][8 * b +: 8]);
      end
    end
    return text;
  endfunction

  initial begin
    int at;
    longint t;
    wait (loaded);
    at = pointer(2);
    forever begin
      t = time_at(at + 1);
      case (op_of(at))
        8'd0: begin
          wait_until(t, "end");
          break;
        end
        8'd1: begin
          wait_until(t, "label");
          $display("-- %0t ns: %s", $time / 1000, label_text(at));
        end
        8'd2: begin
          wait_until(t, "spi write");
          do_write(at);
        end
        8'd3: begin
          wait_until(t, "spi read");
          do_read(at);
        end
        8'd4, 8'd5: begin
        end
        8'd6: begin
          wait_until(t, "irq check");
          checks++;
          if (irq >= program_words[at + 3][0] && irq <= program_words[at + 4][0])
            $display("CHECK irq = %b, expected %0d to %0d", irq, program_words[at + 3], program_words[at + 4]);
          else
            fail($sformatf("irq = %b, expected %0d", irq, program_words[at + 3]));
        end
        8'd7: begin
          wait_until(t, "figure");
          do_figure(at);
        end
        8'd8: begin
          wait_until(t, "total");
          do_total(at);
        end
        default: begin
          fail($sformatf("unknown control record 0x%08h", program_words[at]));
          break;
        end
      endcase
      at += length_of(at);
    end
    counter_sweep();
    finish_run();
  end

  // frame pulses and resets run beside the spi transfers
  initial begin
    int at;
    longint t;
    wait (loaded);
    at = pointer(2);
    while (op_of(at) != 8'd0) begin
      t = time_at(at + 1);
      if (op_of(at) == 8'd4) begin
        wait_until(t, "frame pulse");
        $display("-- frame pulse sampled at pixel edge %0d", program_words[at + 3]);
        frame_pulse = 1'b1;
        #(pulse_end(int'(program_words[at + 3]), int'(program_words[at + 4])) - t);
        frame_pulse = 1'b0;
      end else if (op_of(at) == 8'd5) begin
        wait_until(t, "reset");
        $display("-- rst_n low for %0d ps", program_words[at + 3]);
        rst_n = 1'b0;
        counter_held.delete();
        #(longint'(program_words[at + 3]));
        rst_n = 1'b1;
      end
      at += length_of(at);
    end
  end

  // pixel clock schedule, as the generator runs it
  function automatic longint pix_time(int k);
    int schedule;
    longint t;
    longint period;
    int from;
    schedule = pointer(6);
    t = pix_phase;
    period = pix_period;
    from = 1;
    while (program_words[schedule] != 0 && int'(program_words[schedule]) <= k) begin
      t += longint'(int'(program_words[schedule]) - from) * period;
      from = int'(program_words[schedule]);
      period = longint'(program_words[schedule + 1]);
      schedule += 2;
    end
    return t + longint'(k - from) * period;
  endfunction

  function automatic longint pulse_end(int pulse_edge, int hold);
    int schedule;
    longint period;
    schedule = pointer(6);
    period = pix_period;
    while (program_words[schedule] != 0 && int'(program_words[schedule]) <= pulse_edge + hold - 1) begin
      period = longint'(program_words[schedule + 1]);
      schedule += 2;
    end
    return pix_time(pulse_edge + hold - 1) + period / 2;
  endfunction

  // video monitor
  int video_at = 0;
  int video_mode = 0;
  int video_format = 0;
  int video_anchor = 0;
  int video_epoch = 0;
  int line_at = 0;
  int samples = 0;
  int frame_lines = 0;
  int frame_samples = 0;
  int active_h = 0;
  int width = 0;
  logic [9:0] xy_eav = 10'd0;
  logic [9:0] xy_sav = 10'd0;
  bit line_active = 0;
  int line_kind = 0;
  int line_field = 0;
  int line_row = 0;
  int line_gen = 0;
  int unknown_lo = 0;
  int unknown_hi = 0;
  int line_faults = 0;
  int line_number = 0;
  int frame_number = 0;
  longint mode_samples [4] = '{default: 0};
  int mode_faults [4] = '{default: 0};
  int shown_lines = 0;
  int blank_lines = 0;
  int blank_from = 0;
  int blank_to = 0;
  int blank_epoch = 0;
  int blank_frame = 0;

  function automatic int format_base(int code);
    int at;
    at = pointer(7);
    for (int i = 0; i < code; i++) begin
      at += 3 + 2 * int'(program_words[at + 2]);
    end
    return at;
  endfunction

  task automatic load_format(int code);
    int at;
    at = format_base(code);
    samples = int'(program_words[at][31:16]);
    frame_lines = int'(program_words[at][15:0]);
    width = int'(program_words[at + 1][31:16]);
    active_h = int'(program_words[at + 1][15:0]);
    frame_samples = samples * frame_lines;
  endtask

  task automatic line_segment(int line);
    int at;
    int count;
    at = format_base(video_format);
    count = int'(program_words[at + 2]);
    at += 3;
    for (int i = 0; i < count; i++) begin
      if (line >= int'(program_words[at][31:16]) && line <= int'(program_words[at][15:0])) begin
        line_active = program_words[at + 1][31];
        xy_eav = program_words[at + 1][25:16];
        xy_sav = program_words[at + 1][9:0];
        return;
      end
      at += 2;
    end
    line_active = 1'b0;
    xy_eav = '0;
    xy_sav = '0;
  endtask

  task automatic video_fault(input int line, input int h, input logic [19:0] seen,
                             input logic [19:0] expected);
    mode_faults[video_mode]++;
    errors++;
    if (details < DETAIL_LIMIT) begin
      details++;
      if (video_mode == 3)
        $display("ERROR %0t ps: vid_data = %03h %03h, expected %03h %03h, epoch %0d frame %0d line %0d h %0d",
                 $time, seen[19:10], seen[9:0], expected[19:10], expected[9:0], video_epoch,
                 frame_number, line, h);
      else
        $display("ERROR %0t ps: vid_data = %03h %03h, expected %03h %03h, mode %0d at pixel edge %0d",
                 $time, seen[19:10], seen[9:0], expected[19:10], expected[9:0], video_mode, pix_edge);
    end
  endtask

  function automatic bit record_before(int at, int epoch, int frame, int line);
    int e;
    int f;
    int l;
    e = int'(program_words[at + 1]);
    f = int'(program_words[at + 2]);
    l = op_of(at) == 8'd3 ? int'(program_words[at + 4]) : int'(program_words[at + 3]);
    if (e != epoch) return e < epoch;
    if (f != frame) return f < frame;
    return l < line;
  endfunction

  task automatic flush_blanks();
    if (blank_from != 0) begin
      checks++;
      $display("CHECK video epoch %0d frame %0d lines %0d to %0d shown at blanking level as expected",
               blank_epoch, blank_frame, blank_from, blank_to);
      blank_from = 0;
    end
  endtask

  task automatic start_line(int line, int frame);
    line_kind = 0;
    while ((op_of(line_at) == 8'd2 || op_of(line_at) == 8'd3) && record_before(line_at, video_epoch, frame, line)) begin
      line_at += length_of(line_at);
    end
    if (op_of(line_at) == 8'd2 && int'(program_words[line_at + 1]) == video_epoch &&
        int'(program_words[line_at + 2]) == frame && int'(program_words[line_at + 3]) == line) begin
      line_kind = 1;
      line_field = int'(program_words[line_at + 4][31:16]);
      line_row = int'(program_words[line_at + 4][15:0]);
      line_gen = int'(program_words[line_at + 5]);
      unknown_lo = int'(program_words[line_at + 6][31:16]);
      unknown_hi = int'(program_words[line_at + 6][15:0]);
    end else if (op_of(line_at) == 8'd3 && int'(program_words[line_at + 1]) == video_epoch &&
                 int'(program_words[line_at + 2]) == frame && line >= int'(program_words[line_at + 3]) &&
                 line <= int'(program_words[line_at + 4])) begin
      line_kind = 2;
    end
    line_faults = 0;
  endtask

  task automatic end_line(int line, int frame);
    if (line_kind == 1) begin
      flush_blanks();
      checks++;
      shown_lines++;
      if (line_faults == 0)
        $display("CHECK video epoch %0d frame %0d line %0d shows field %0d row %0d (content %0d), %0d pixels compared%s",
                 video_epoch, frame, line, line_field, line_row, line_gen,
                 width - (unknown_hi - unknown_lo),
                 unknown_hi > unknown_lo ? $sformatf(", pixels %0d to %0d not written", unknown_lo, unknown_hi - 1) : "");
      else
        fail($sformatf("video epoch %0d frame %0d line %0d: %0d of the pixels of field %0d row %0d differ",
                       video_epoch, frame, line, line_faults, line_field, line_row));
    end else if (line_kind == 2) begin
      blank_lines++;
      if (line_faults != 0) begin
        fail($sformatf("video epoch %0d frame %0d line %0d: %0d active samples are not at blanking level",
                       video_epoch, frame, line, line_faults));
      end else if (blank_from != 0 && blank_epoch == video_epoch && blank_frame == frame && blank_to == line - 1) begin
        blank_to = line;
      end else begin
        flush_blanks();
        blank_from = line;
        blank_to = line;
        blank_epoch = video_epoch;
        blank_frame = frame;
      end
    end
  endtask

  // pixel clock edges, walked forward by the monitor
  int walk_at = 0;
  int walk_edge = 1;
  longint walk_time = 0;
  longint walk_period = 0;

  function automatic longint sample_time(int k);
    while (program_words[walk_at] != 0 && int'(program_words[walk_at]) <= k) begin
      walk_time += longint'(int'(program_words[walk_at]) - walk_edge) * walk_period;
      walk_edge = int'(program_words[walk_at]);
      walk_period = longint'(program_words[walk_at + 1]);
      walk_at += 2;
    end
    walk_time += longint'(k - walk_edge) * walk_period;
    walk_edge = k;
    return walk_time + walk_period / 2;
  endfunction

  // Every sample is compared in the lines that show rows, in the first lines
  // of each raster and in short stretches after each mode change. Elsewhere
  // the timing reference words and every 31st sample are compared, which keeps
  // the long runs short.
  function automatic int next_wanted(int k);
    int position;
    int h;
    int line;
    if (video_mode == 0) return 32'h7fffffff;
    if (video_mode != 3) begin
      if (k - mode_start < 64 || (k - mode_start) % 23 == 0) return k;
      return k + 23 - (k - mode_start) % 23;
    end
    position = (k - video_anchor) % frame_samples;
    line = position / samples + 1;
    h = position % samples;
    if (h < 4) return k;
    if (line_number == line && (line_kind == 1 || dense_line)) return k;
    if (line_number != line) return k;
    if (h < active_h - 4) begin
      if (h % 31 == 5) return k;
      return k + ((active_h - 4 - h) < (31 - (h + 26) % 31) ? (active_h - 4 - h) : (31 - (h + 26) % 31));
    end
    if (h < active_h) return k;
    if (h % 31 == 5) return k;
    return k + ((samples - h) < (31 - (h + 26) % 31) ? (samples - h) : (31 - (h + 26) % 31));
  endfunction

  int mode_start = 0;
  bit dense_line = 0;

  initial begin
    int position;
    int h;
    int line;
    int frame;
    int x;
    int k;
    int next_mode;
    logic [19:0] expected;
    logic [19:0] seen;
    bit compare;
    wait (loaded);
    video_at = pointer(5);
    line_at = video_at;
    walk_at = pointer(6);
    walk_time = pix_phase;
    walk_period = pix_period;
    k = 1;
    forever begin
      while (op_of(video_at) == 8'd2 || op_of(video_at) == 8'd3) video_at += length_of(video_at);
      next_mode = op_of(video_at) == 8'd1 ? int'(program_words[video_at + 1]) : 32'h7fffffff;
      k = next_wanted(k);
      if (next_mode < k) k = next_mode;
      if (k == 32'h7fffffff) break;
      #(sample_time(k) - longint'($time));
      seen = vid_data;
      while (op_of(video_at) == 8'd1 && k >= int'(program_words[video_at + 1])) begin
        if (video_mode == 3) begin
          end_line(line_number, frame_number);
          flush_blanks();
        end
        video_mode = arg_of(video_at);
        video_format = int'(program_words[video_at + 2]);
        video_anchor = int'(program_words[video_at + 3]);
        mode_start = k;
        if (video_mode == 3) begin
          video_epoch++;
          load_format(video_format);
          line_at = video_at + length_of(video_at);
          line_number = 0;
          frame_number = 0;
        end
        video_at += length_of(video_at);
        while (op_of(video_at) == 8'd2 || op_of(video_at) == 8'd3) video_at += length_of(video_at);
      end
      compare = 1'b1;
      expected = {10'h040, 10'h200};
      case (video_mode)
        0: compare = 1'b0;
        1: expected = {10'h040, 10'h200};
        2: expected = '0;
        default: begin
          position = k - video_anchor;
          frame = position / frame_samples;
          position = position % frame_samples;
          line = position / samples + 1;
          h = position % samples;
          if (line != line_number || frame != frame_number) begin
            if (line_number != 0) end_line(line_number, frame_number);
            line_number = line;
            frame_number = frame;
            line_segment(line);
            line_kind = 0;
            if (line_active) start_line(line, frame);
            dense_line = line_kind == 1 || k - mode_start < 3 * samples || line == 1;
          end
          if (h < 4) begin
            case (h)
              0: expected = {10'h3FF, 10'h3FF};
              1, 2: expected = '0;
              default: expected = {xy_eav, xy_eav};
            endcase
          end else if (h >= active_h - 4 && h < active_h) begin
            case (h - active_h + 4)
              0: expected = {10'h3FF, 10'h3FF};
              1, 2: expected = '0;
              default: expected = {xy_sav, xy_sav};
            endcase
          end else if (h >= active_h && line_active) begin
            x = h - active_h;
            if (line_kind == 1) begin
              if (x >= unknown_lo && x < unknown_hi) compare = 1'b0;
              else expected = {pixel_y(line_gen, line_field, line_row, x), pixel_c(line_gen, line_field, line_row, x)};
            end else if (line_kind == 0) begin
              compare = 1'b0;
            end
            if (compare && seen !== expected) begin
              line_faults++;
              if (line_faults <= 2) video_fault(line, h, seen, expected);
              else errors++;
              compare = 1'b0;
            end
          end
        end
      endcase
      if (compare) begin
        mode_samples[video_mode]++;
        if (seen !== expected) begin
          if (video_mode == 3) video_fault(line_number, (k - video_anchor) % samples, seen, expected);
          else video_fault(0, 0, seen, expected);
        end
      end
      k++;
    end
  end

  task automatic finish_run();
    if (video_mode == 3) end_line(line_number, frame_number);
    flush_blanks();
    checks++;
    $display("CHECK video samples compared: %0d at blanking level before the raster runs (%0d differ), %0d zero in video_reset (%0d differ), %0d of the raster (%0d differ), %0d rows shown, %0d lines blank",
             mode_samples[1], mode_faults[1], mode_samples[2], mode_faults[2], mode_samples[3],
             mode_faults[3], shown_lines, blank_lines);
    for (int path = 0; path < 2; path++) begin
      if (!path_done[path]) fail($sformatf("path %s did not send all its packets", path == 0 ? "a" : "b"));
    end
    $display("-- %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // spi write begun in rst_n
  // In this simulation the chip's write request and chip select reach the core
  // together. A second oc_spi_slave and oc_regs on the same pins take the
  // request and the select through delays that the run sets, as a chip can
  // deliver them. Both are clocked in the run spi_overlap alone.
  localparam longint OVERLAP_PERIOD = 9_708;
  localparam longint OVERLAP_PHASE = 1_000;
  localparam int OVERLAP_PHASES = 39;

  bit overlap_on = 1'b0;
  int overlap_faults = 0;
  longint request_lag = 0;
  longint select_lag = 0;
  logic lag_spi_clk;
  logic lag_core_clk;
  logic lag_wr_toggle;
  logic late_wr_toggle = 1'b0;
  logic late_cs_n = 1'b1;
  logic [6:0] lag_wr_addr;
  logic [31:0] lag_wr_data;
  logic lag_rd_toggle;
  logic [6:0] lag_rd_addr;
  logic [31:0] lag_rd_data;
  logic lag_rd_done;
  logic [31:0] lag_ssrc_b;

  assign lag_spi_clk = spi_sclk & overlap_on;
  assign lag_core_clk = core_clk & overlap_on;

  always @(lag_wr_toggle) late_wr_toggle <= #(request_lag) lag_wr_toggle;
  always @(spi_cs_n) late_cs_n <= #(select_lag) spi_cs_n;

  oc_spi_slave u_lag_spi (
    .sclk           (lag_spi_clk),
    .rst_n          (rst_n),
    .cs_n           (spi_cs_n),
    .mosi           (spi_mosi),
    .miso           (),
    .wr_toggle      (lag_wr_toggle),
    .wr_addr        (lag_wr_addr),
    .wr_data        (lag_wr_data),
    .rd_toggle      (lag_rd_toggle),
    .rd_addr        (lag_rd_addr),
    .rd_data        (lag_rd_data),
    .rd_done_toggle (lag_rd_done)
  );

  oc_regs u_lag_regs (
    .clk                (lag_core_clk),
    .rst_n              (rst_n),
    .video_rst_n        (rst_n),
    .scan_en            (1'b0),
    .pin_rst_n          (rst_n),
    .spi_cs_n           (late_cs_n),
    .spi_wr_toggle      (late_wr_toggle),
    .spi_wr_addr        (lag_wr_addr),
    .spi_wr_data        (lag_wr_data),
    .spi_rd_toggle      (lag_rd_toggle),
    .spi_rd_addr        (lag_rd_addr),
    .spi_rd_data        (lag_rd_data),
    .spi_rd_done_toggle (lag_rd_done),
    .rxa_reset          (),
    .rxb_reset          (),
    .video_reset        (),
    .format             (),
    .ssrc_check_a       (),
    .ssrc_check_b       (),
    .payload_type       (),
    .ssrc_a             (),
    .ssrc_b             (lag_ssrc_b),
    .loss_timeout       (),
    .line_offset        (),
    .synced             (1'b0),
    .active_a           (1'b0),
    .active_b           (1'b0),
    .next_seq           ('0),
    .skew               ('0),
    .skew_valid         (1'b0),
    .filter_events_a    ('0),
    .filter_events_b    ('0),
    .overflow_a         ('0),
    .overflow_b         ('0),
    .ev_played_a        (1'b0),
    .ev_played_b        (1'b0),
    .ev_duplicate_a     (1'b0),
    .ev_duplicate_b     (1'b0),
    .ev_lost            (1'b0),
    .ev_discontinuity   (1'b0),
    .ev_drain_word      (1'b0),
    .ev_drain_cycle     (1'b0),
    .ev_pulse_early     (1'b0),
    .ev_pulse_late      (1'b0),
    .ev_pulse_missing   (1'b0),
    .ev_line_blank      (1'b0),
    .ev_line_discarded  (1'b0),
    .running            (1'b0),
    .irq                ()
  );

  // A write of SSRC_B whose 40th rising edge falls offset ps after a rising
  // edge of core_clk, with spi_cs_n rising at that edge. One that begins in
  // rst_n has spi_cs_n fall 60 ns before rst_n rises.
  task automatic overlap_write(input logic [31:0] value, input bit in_reset, input longint offset);
    longint last_edge;
    logic [31:0] unused;
    if (in_reset) begin
      rst_n = 1'b0;
      #(200_000);
      spi_cs_n = 1'b0;
      #(60_000);
      rst_n = 1'b1;
    end
    last_edge = longint'($time) + 10_000 + SPI_LEAD + 39 * SPI_BIT - OVERLAP_PHASE - offset;
    last_edge = OVERLAP_PHASE + offset + (last_edge + OVERLAP_PERIOD - 1) / OVERLAP_PERIOD * OVERLAP_PERIOD;
    #(last_edge - SPI_LEAD - 39 * SPI_BIT - longint'($time));
    spi_transfer(40, {88'd0, 1'b0, 7'h04, value}, 0, 1'b0, unused);
    #(200_000);
  endtask

  task automatic overlap_read(input int address, input logic [31:0] expected, input string after);
    logic [31:0] value;
    spi_transfer(48, {80'd0, 1'b1, 7'(address), 40'd0}, 60_000, 1'b1, value);
    if (value !== expected) begin
      overlap_faults++;
      fail($sformatf("read %s = 0x%08h after %s, expected 0x%08h", register_name(address), value, after, expected));
    end
    #(100_000);
  endtask

  // Each case steps the last edge over one core period in 0.25 ns steps. The
  // request lags 0, 3 ns, one core period or three behind the select, or the
  // select lags 50 ns behind the request. The chip is read in the case without
  // lag, which is its own in this simulation.
  task automatic overlap_run();
    longint lags [5][2] = '{'{9_708, 0}, '{3_000, 0}, '{29_124, 0}, '{0, 0}, '{0, 50_000}};
    longint offset;
    logic [31:0] value;
    int landed;
    int lost;
    string phases;
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns) && $rtoi(period_ns * 1000.0 + 0.5) != OVERLAP_PERIOD) begin
      $display("BENCH FAIL +period_ns=%f differs from the %0d ps of this run", period_ns, OVERLAP_PERIOD);
      $finish;
    end
    $display("-- run %s, core %0d ps", test_name, OVERLAP_PERIOD);
    overlap_on = 1'b1;
    rst_n = 1'b0;
    fork
      begin
        #(OVERLAP_PHASE);
        forever begin
          core_clk = 1'b1;
          #(OVERLAP_PERIOD / 2);
          core_clk = 1'b0;
          #(OVERLAP_PERIOD - OVERLAP_PERIOD / 2);
        end
      end
      begin
        #(64'd10_000_000_000);
        $display("ERROR %0t ps: watchdog, the run did not reach its end", $time);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    for (int c = 0; c < 5; c++) begin
      request_lag = lags[c][0];
      select_lag = lags[c][1];
      landed = 0;
      lost = 0;
      phases = "";
      for (int i = 0; i < OVERLAP_PHASES; i++) begin
        offset = 125 + 250 * i;
        value = 32'h5500_0000 | (c << 16) | (i << 8);
        overlap_write(~value, 1'b1, offset);
        if (lag_ssrc_b !== '0) begin
          landed++;
          phases = {phases, $sformatf(" %0d", offset)};
        end
        if (request_lag == 0 && select_lag == 0) begin
          overlap_read(8'h00, 32'h4F43_0001, "a write begun in rst_n");
          overlap_read(8'h04, 32'h0, "a write begun in rst_n");
        end
        overlap_write(value, 1'b0, offset);
        if (lag_ssrc_b !== value) lost++;
        if (request_lag == 0 && select_lag == 0) overlap_read(8'h04, value, "a write after rst_n");
      end

      checks++;
      if (landed == 0)
        $display("CHECK SSRC_B kept 0 after a write begun in rst_n in %0d of %0d phases, request %0d ps and select %0d ps late",
                 OVERLAP_PHASES, OVERLAP_PHASES, request_lag, select_lag);
      else
        fail($sformatf("a write begun in rst_n landed in %0d of %0d phases (last edge%s ps after core_clk), request %0d ps and select %0d ps late",
                       landed, OVERLAP_PHASES, phases, request_lag, select_lag));
      checks++;
      if (lost == 0)
        $display("CHECK a write after rst_n landed in %0d of %0d phases, request %0d ps and select %0d ps late",
                 OVERLAP_PHASES, OVERLAP_PHASES, request_lag, select_lag);
      else
        fail($sformatf("a write after rst_n was lost in %0d of %0d phases, request %0d ps and select %0d ps late",
                       lost, OVERLAP_PHASES, request_lag, select_lag));
    end
    checks++;
    if (overlap_faults == 0)
      $display("CHECK the chip read ID, SSRC_B = 0 after each write begun in rst_n and SSRC_B as written after each other, %0d reads",
               3 * OVERLAP_PHASES);
    $display("-- %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

endmodule
