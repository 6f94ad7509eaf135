// Arjuno-RDS top-level testbench
module rds_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // sizes
  localparam int LINKS = 12;
  localparam int RANKS = 12;
  localparam int PARTITIONS = 4;
  localparam int MAX_CYCLES = 24576;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_LINES = 1024;
  localparam int MAX_PACKETS = 4096;
  localparam int MAX_ERRORS = 20;
  localparam int COUNTERS = 8 * LINKS + 12 * PARTITIONS;
  localparam int OVERFLOWS = 12 * PARTITIONS;

  // timing
  localparam real RING_HALF = 25.0;
  localparam real RING_PHASE = 17.3;
  localparam real RING_DRIVE = 5.0;
  localparam int ANSWER_TIMEOUT = 100;
  localparam int WINDOW_CYCLES = 60;

  // A clear is aimed at this window cycle of a test burst. Its delay from
  // the request's first word, in pin cycles, starts from the guess and is
  // measured again at every clear whose cycle is found.
  localparam int CLEAR_AIM = 21;
  localparam int CLEAR_DELAY_GUESS = 25;
  localparam int BURST_CLEAR = 0;
  localparam int BURST_READ = 1;
  localparam int BURST_WRITE = 2;

  // The top node claims a request in the core cycle that ends at the fifth
  // core_clk edge after the ring_clk edge that follows the one that samples
  // word 2. A write of a case is timed from this many pin cycles ahead.
  localparam int CLAIM_EDGES = 5;
  localparam int WRITE_LEAD = 60;

  // case file markers
  localparam logic [31:0] END_LINE = 32'hFFFF_FFFF;
  localparam logic [95:0] END_WORD = {96{1'b1}};

  // ring packet fields
  localparam logic [1:0] KIND_READ = 2'b00;
  localparam logic [1:0] KIND_WRITE = 2'b01;
  localparam logic [1:0] KIND_ANSWER = 2'b10;
  localparam logic [1:0] KIND_OTHER = 2'b11;
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BUSY = 4'd1;
  localparam logic [3:0] STATUS_RESET = 4'd2;
  localparam logic [3:0] STATUS_REFUSED = 4'd3;
  localparam logic [3:0] STATUS_ADDRESS = 4'd4;

  // register map
  localparam logic [3:0] NODE_TOP = 4'd0;
  localparam logic [7:0] REG_STATUS = 8'h00;
  localparam logic [7:0] REG_COMMAND = 8'h01;
  localparam logic [7:0] REG_LINK_MASK = 8'h02;
  localparam logic [7:0] REG_RANKS = 8'h03;
  localparam logic [7:0] REG_ERRORS = 8'h40;
  localparam logic [7:0] REG_BOUNDARY = 8'h00;
  localparam logic [7:0] REG_ACTIVE = 8'h03;
  localparam logic [7:0] REG_OVERFLOW = 8'h10;
  localparam logic [7:0] REG_OVERFLOW_CLEAR = 8'h30;
  localparam logic [15:0] COMMAND_RELOCK = 16'h0001;
  localparam logic [15:0] COMMAND_APPLY = 16'h0002;
  localparam logic [15:0] STATUS_LOCKED = 16'h0001;

  // expectations of a ring packet
  localparam int PACKET_IN_ORDER = 0;
  localparam int PACKET_ANSWER = 1;
  localparam int PACKET_MAYBE = 2;
  localparam int PACKET_LOST = 3;
  localparam logic [15:0] NO_TAG = 16'hFFFF;

  typedef struct packed {
    logic rst_n;
    logic valid;
    logic [15:0] data;
    logic [15:0] tag;
    logic [1:0] position;
  } ring_item_t;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [LINKS-1:0] rx_valid = '0;
  logic [LINKS-1:0][33:0] rx_data = '0;
  logic tx0_valid;
  logic [65:0] tx0_data;
  logic tx1_valid;
  logic [65:0] tx1_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  rds_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .rx0_valid(rx_valid[0]),
    .rx0_data(rx_data[0]),
    .rx1_valid(rx_valid[1]),
    .rx1_data(rx_data[1]),
    .rx2_valid(rx_valid[2]),
    .rx2_data(rx_data[2]),
    .rx3_valid(rx_valid[3]),
    .rx3_data(rx_data[3]),
    .rx4_valid(rx_valid[4]),
    .rx4_data(rx_data[4]),
    .rx5_valid(rx_valid[5]),
    .rx5_data(rx_data[5]),
    .rx6_valid(rx_valid[6]),
    .rx6_data(rx_data[6]),
    .rx7_valid(rx_valid[7]),
    .rx7_data(rx_data[7]),
    .rx8_valid(rx_valid[8]),
    .rx8_data(rx_data[8]),
    .rx9_valid(rx_valid[9]),
    .rx9_data(rx_data[9]),
    .rx10_valid(rx_valid[10]),
    .rx10_data(rx_data[10]),
    .rx11_valid(rx_valid[11]),
    .rx11_data(rx_data[11]),
    .tx0_valid(tx0_valid),
    .tx0_data(tx0_data),
    .tx1_valid(tx1_valid),
    .tx1_data(tx1_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "";
  string case_name = "";
  string case_folder = "";
  real core_period = 7.485;
  real core_drive = 1.5;
  int errors = 0;
  bit finished = 1'b0;

  // case contents
  logic [419:0] rx_lines [MAX_CYCLES];
  logic [95:0] tx0_lines [MAX_WORDS];
  logic [95:0] tx1_lines [MAX_WORDS];
  logic [95:0] tx0_b_lines [MAX_WORDS];
  logic [95:0] tx1_b_lines [MAX_WORDS];
  logic [31:0] config_lines [MAX_LINES];
  logic [31:0] config_b_lines [MAX_LINES];
  logic [31:0] counter_lines [MAX_LINES];
  logic [31:0] control_lines [MAX_LINES];
  logic [31:0] cycles_line [1];
  logic [63:0] traffic_writes [MAX_LINES];
  int case_cycles = 0;
  int config_count = 0;
  int config_b_count = 0;
  int counter_count = 0;
  int control_count = 0;
  int traffic_write_count = 0;
  int tx_count [2] = '{0, 0};
  bit two_sets = 1'b0;
  string case_root = "";
  real deadline = 0.0;

  // core domain state
  int core_cycle = 0;
  real core_edge_time = 0.0;
  real core_edge_period = 0.0;
  bit core_judged = 1'b0;
  bit case_request = 1'b0;
  bit case_started = 1'b0;
  bit case_done = 1'b0;
  int cycle0 = 0;
  int bench_cycle = -1;
  int control_asserted = 0;
  int control_released = 0;
  int tx_index [2] = '{0, 0};
  int rx_first_header [int];
  int rx_last_header = -1000;
  int rx_window_start = -1;
  int latency_max = -1;
  int tx_headers = 0;
  int tx_first_header = -1;
  int tx_last_header = -1;

  // two boundary sets
  bit frame_a_match [2] = '{1'b1, 1'b1};
  bit frame_b_match [2] = '{1'b1, 1'b1};
  string frame_a_note [2];
  string frame_b_note [2];
  int frame_sets [2][$];
  string frame_notes [2][$];
  int set_b_events = 0;
  int set_a_events = 0;
  int set_both_events = 0;
  bit set_switched = 1'b0;

  // ring domain state
  int ring_cycle = 0;
  real ring_hold = 0.0;
  bit ring_judged = 1'b0;
  ring_item_t ring_queue [$];
  int packet_count = 0;
  logic [47:0] packet_words [MAX_PACKETS];
  logic [47:0] expect_words [MAX_PACKETS];
  int packet_kind [MAX_PACKETS];
  int packet_sent [MAX_PACKETS];
  int packet_sent_core [MAX_PACKETS];
  real packet_sent_time [MAX_PACKETS];
  bit packet_exact [MAX_PACKETS];
  bit packet_whole [MAX_PACKETS];
  bit answer_seen [MAX_PACKETS];
  bit answer_lost [MAX_PACKETS];
  logic [47:0] answer_words [MAX_PACKETS];
  int answer_core [MAX_PACKETS];
  int in_order [$];
  int outstanding = -1;
  bit lag_possible = 1'b0;
  int idle_run = 0;
  logic [15:0] out_words [3];
  int out_count = 0;
  int out_start = 0;

  // overflow counter cleared under traffic
  bit overflow_marks [MAX_CYCLES];
  int cleared_region = -1;
  int cleared_from = 0;
  int cleared_until = 0;

  // read-and-clear aliases
  typedef struct packed {
    int counter;
    int start_value;
    int known;
    int first;
    int last;
    int value;
  } clear_t;
  int traffic_cycles = 0;
  int traffic_lock = 0;
  int lock_event = 0;
  logic [15:0] crc_table [256];
  logic [OVERFLOWS-1:0] increments [MAX_CYCLES];
  int counter_value [OVERFLOWS];
  int counter_known [OVERFLOWS];
  clear_t clear_pending [OVERFLOWS];
  bit clear_waiting [OVERFLOWS];
  int clear_delay [PARTITIONS];
  int clear_delay_low [PARTITIONS];
  int clear_delay_high [PARTITIONS];
  int outcome_counts [3] = '{0, 0, 0};
  int clears_resolved = 0;

  // expected boundaries per partition
  logic [8:0] boundary_expected [PARTITIONS][3];

  // progress and failures

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= MAX_ERRORS)
      $display("ERROR: %s", message);
    if (errors == MAX_ERRORS && !finished) begin
      finished = 1'b1;
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string word_text(input logic valid, input logic [65:0] data);
    if (valid)
      return $sformatf("%017h", data);
    if (data != '0)
      return $sformatf("idle with data %017h", data);
    return "idle";
  endfunction

  function automatic string packet_text(input logic [47:0] words);
    return $sformatf("%04h %04h %04h", words[47:32], words[31:16], words[15:0]);
  endfunction

  // case files

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic need_file(input string name);
    if (!file_exists({case_folder, "/", name})) begin
      fail($sformatf("case file %s/%s is missing", case_folder, name));
      finish_run();
    end
  endtask

  function automatic int count_lines(input logic [31:0] lines [MAX_LINES], input string name);
    for (int index = 0; index < MAX_LINES; index++)
      if (lines[index] === END_LINE)
        return index;
    fail($sformatf("%s/%s has no end line (FFFFFFFF)", case_folder, name));
    return 0;
  endfunction

  function automatic logic [95:0] tx_line(input int link, input bit set_b, input int index);
    if (index >= MAX_WORDS)
      return END_WORD;
    if (set_b)
      return link == 0 ? tx0_b_lines[index] : tx1_b_lines[index];
    return link == 0 ? tx0_lines[index] : tx1_lines[index];
  endfunction

  function automatic int count_words(input int link, input bit set_b, input string name);
    int previous;
    logic [95:0] line;
    previous = -1;
    for (int index = 0; index < MAX_WORDS; index++) begin
      line = tx_line(link, set_b, index);
      if (line === END_WORD)
        return index;
      if (int'(line[95:66]) <= previous)
        fail($sformatf("%s/%s line %0d: cycle %0d is not after %0d", case_folder, name, index, line[95:66], previous));
      if (int'(line[95:66]) >= case_cycles)
        fail($sformatf("%s/%s line %0d: cycle %0d is beyond the case's %0d cycles", case_folder, name, index, line[95:66], case_cycles));
      previous = int'(line[95:66]);
    end
    fail($sformatf("%s/%s has no end line", case_folder, name));
    return 0;
  endfunction

  // ring writes during the traffic
  task automatic load_writes();
    for (int index = 0; index < MAX_LINES; index++)
      traffic_writes[index] = '0;
    need_file("writes.hex");
    $readmemh({case_folder, "/writes.hex"}, traffic_writes);
    traffic_write_count = -1;
    for (int index = 0; index < MAX_LINES && traffic_write_count < 0; index++)
      if (traffic_writes[index] === {64{1'b1}})
        traffic_write_count = index;
    if (traffic_write_count < 0) begin
      fail($sformatf("%s/writes.hex has no end line", case_folder));
      traffic_write_count = 0;
    end
    for (int index = 0; index < traffic_write_count; index++)
      if (int'(traffic_writes[index][63:32]) < WRITE_LEAD || int'(traffic_writes[index][63:32]) >= case_cycles ||
          (index > 0 && traffic_writes[index][63:32] < traffic_writes[index - 1][63:32] + WRITE_LEAD))
        fail($sformatf("%s/writes.hex line %0d: cycle %0d is out of order or out of reach", case_folder, index,
                       traffic_writes[index][63:32]));
  endtask

  task automatic load_case();
    int errors_before;
    errors_before = errors;
    traffic_write_count = 0;
    for (int index = 0; index < MAX_CYCLES; index++)
      rx_lines[index] = '0;
    for (int index = 0; index < MAX_WORDS; index++) begin
      tx0_lines[index] = '0;
      tx1_lines[index] = '0;
      tx0_b_lines[index] = '0;
      tx1_b_lines[index] = '0;
    end
    for (int index = 0; index < MAX_LINES; index++) begin
      config_lines[index] = '0;
      config_b_lines[index] = '0;
      counter_lines[index] = '0;
      control_lines[index] = '0;
    end
    cycles_line[0] = '0;

    // read the files
    need_file("cycles.hex");
    need_file("rx.hex");
    need_file("tx0.hex");
    need_file("tx1.hex");
    need_file("config.hex");
    need_file("counters.hex");
    need_file("control.hex");
    $readmemh({case_folder, "/cycles.hex"}, cycles_line);
    case_cycles = int'(cycles_line[0]);
    if (case_cycles <= 0 || case_cycles >= MAX_CYCLES) begin
      fail($sformatf("%s/cycles.hex gives %0d cycles, outside 1 to %0d", case_folder, case_cycles, MAX_CYCLES - 1));
      finish_run();
    end
    traffic_cycles = case_cycles;
    $readmemh({case_folder, "/rx.hex"}, rx_lines);
    $readmemh({case_folder, "/tx0.hex"}, tx0_lines);
    $readmemh({case_folder, "/tx1.hex"}, tx1_lines);
    $readmemh({case_folder, "/config.hex"}, config_lines);
    $readmemh({case_folder, "/counters.hex"}, counter_lines);
    $readmemh({case_folder, "/control.hex"}, control_lines);
    if (two_sets) begin
      need_file("tx0_b.hex");
      need_file("tx1_b.hex");
      need_file("config_b.hex");
      $readmemh({case_folder, "/tx0_b.hex"}, tx0_b_lines);
      $readmemh({case_folder, "/tx1_b.hex"}, tx1_b_lines);
      $readmemh({case_folder, "/config_b.hex"}, config_b_lines);
    end

    // check the lists
    config_count = count_lines(config_lines, "config.hex");
    counter_count = count_lines(counter_lines, "counters.hex");
    control_count = count_lines(control_lines, "control.hex");
    if (control_count % 2 != 0)
      fail($sformatf("%s/control.hex holds %0d lines, not pairs", case_folder, control_count));
    control_count = control_count / 2;
    if (case_name == "relock_slot")
      load_writes();
    tx_count[0] = count_words(0, 1'b0, "tx0.hex");
    tx_count[1] = count_words(1, 1'b0, "tx1.hex");
    if (two_sets) begin
      config_b_count = count_lines(config_b_lines, "config_b.hex");
      if (count_words(0, 1'b1, "tx0_b.hex") != tx_count[0] || count_words(1, 1'b1, "tx1_b.hex") != tx_count[1])
        fail("the two boundary sets list different numbers of output words");
      for (int link = 0; link < 2; link++)
        for (int index = 0; index < tx_count[link]; index++)
          if (tx_line(link, 1'b0, index)[95:66] != tx_line(link, 1'b1, index)[95:66])
            fail($sformatf("the two boundary sets place tx%0d word %0d in different cycles", link, index));
    end
    if (errors != errors_before)
      finish_run();
    $display("case %s loaded: %0d cycles, %0d and %0d output words, %0d configuration writes, %0d counters, %0d core resets",
             case_name, case_cycles, tx_count[0], tx_count[1], config_count, counter_count, control_count);
    if (traffic_write_count != 0)
      $display("case %s: %0d ring writes during the traffic", case_name, traffic_write_count);
  endtask

  // links and resets of the case

  task automatic drive_links(input int cycle);
    logic [419:0] line;
    bit header_seen;
    int event_number;
    line = cycle < traffic_cycles ? rx_lines[cycle] : '0;
    header_seen = 1'b0;
    for (int link = 0; link < LINKS; link++) begin
      rx_valid[link] = line[35 * link + 34];
      rx_data[link] = line[35 * link +: 34];
      if (line[35 * link + 34] && line[35 * link + 33 -: 2] == 2'b10) begin
        event_number = int'(line[35 * link + 31 -: 12]);
        header_seen = 1'b1;
        if (!rx_first_header.exists(event_number) || cycle - rx_first_header[event_number] > 2000)
          rx_first_header[event_number] = cycle;
      end
    end
    if (header_seen) begin
      if (cycle - rx_last_header > 8)
        rx_window_start = cycle;
      rx_last_header = cycle;
    end
  endtask

  task automatic apply_control(input int cycle);
    for (int index = 0; index < control_count; index++) begin
      if (cycle == int'(control_lines[2 * index])) begin
        core_rst_n = 1'b0;
        control_asserted = index + 1;
        $display("cycle %0d: core reset asserted", cycle);
      end
      if (cycle == int'(control_lines[2 * index + 1])) begin
        core_rst_n = 1'b1;
        control_released = index + 1;
        $display("cycle %0d: core reset released", cycle);
      end
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (core_cycle > 1)
      core_edge_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
    #(core_drive);
    if (case_request && !case_started) begin
      case_started = 1'b1;
      cycle0 = core_cycle;
      $display("cycle 0: traffic starts");
    end
    if (case_started) begin
      bench_cycle = core_cycle - cycle0;
      drive_links(bench_cycle);
      if (!case_done)
        apply_control(bench_cycle);
      if (bench_cycle == case_cycles) begin
        case_done = 1'b1;
        $display("cycle %0d: end of the case", bench_cycle);
      end
    end
  end

  // output links

  function automatic bit is_header(input logic [65:0] word);
    return word[65:64] == 2'b10 && word[63:56] == 8'h1E;
  endfunction

  function automatic bit is_trailer(input logic [65:0] word);
    return word[65:64] == 2'b10 && word[63:56] == 8'hE1;
  endfunction

  function automatic void note_header(input int link, input int cycle, input logic [65:0] word);
    int event_number;
    int latency;
    event_number = int'(word[55:44]);
    if (link != 0)
      return;
    tx_headers = tx_headers + 1;
    if (tx_first_header < 0)
      tx_first_header = cycle;
    tx_last_header = cycle;
    latency = -1;
    if (rx_first_header.exists(event_number) && cycle - rx_first_header[event_number] < 1000) begin
      latency = cycle - rx_first_header[event_number];
      if (latency > latency_max)
        latency_max = latency;
    end
    if (latency >= 0)
      $display("cycle %0d: event %03h header on tx0, %0d cycles after its first header at rx", cycle, event_number, latency);
    else
      $display("cycle %0d: event %03h header on tx0", cycle, event_number);
  endfunction

  function automatic void decide_event();
    int set0;
    int set1;
    int set;
    string note0;
    string note1;
    set0 = frame_sets[0].pop_front();
    set1 = frame_sets[1].pop_front();
    note0 = frame_notes[0].pop_front();
    note1 = frame_notes[1].pop_front();
    set = set0 & set1;
    if (set == 0) begin
      fail($sformatf("an event matches neither boundary set wholly: %s %s", note0, note1));
      return;
    end
    if (set == 3) begin
      set_both_events = set_both_events + 1;
      return;
    end
    if (set == 1) begin
      set_a_events = set_a_events + 1;
      if (set_switched)
        fail("an event used set A after an event that used set B");
      return;
    end
    if (!set_switched)
      $display("first event with set B after %0d events with set A", set_a_events);
    set_switched = 1'b1;
    set_b_events = set_b_events + 1;
  endfunction

  function automatic void check_output(input int link, input int cycle, input logic valid, input logic [65:0] data);
    logic [95:0] line;
    logic [95:0] line_b;
    bit listed;
    line = tx_line(link, 1'b0, tx_index[link]);
    listed = line !== END_WORD && int'(line[95:66]) == cycle;
    if (!listed) begin
      if (valid || data != '0)
        fail($sformatf("cycle %0d tx%0d: expected idle, seen %s", cycle, link, word_text(valid, data)));
      return;
    end
    tx_index[link] = tx_index[link] + 1;
    if (valid && is_header(data))
      note_header(link, cycle, data);
    if (!two_sets) begin
      if (!valid || data !== line[65:0])
        fail($sformatf("cycle %0d tx%0d: expected %017h, seen %s", cycle, link, line[65:0], word_text(valid, data)));
      return;
    end

    // match against both boundary sets
    line_b = tx_line(link, 1'b1, tx_index[link] - 1);
    if (!valid)
      fail($sformatf("cycle %0d tx%0d: expected a word, seen %s", cycle, link, word_text(valid, data)));
    if (frame_a_match[link] && data !== line[65:0]) begin
      frame_a_match[link] = 1'b0;
      frame_a_note[link] = $sformatf("cycle %0d tx%0d set A %017h, seen %017h", cycle, link, line[65:0], data);
    end
    if (frame_b_match[link] && data !== line_b[65:0]) begin
      frame_b_match[link] = 1'b0;
      frame_b_note[link] = $sformatf("cycle %0d tx%0d set B %017h, seen %017h", cycle, link, line_b[65:0], data);
    end
    if (is_trailer(line[65:0])) begin
      frame_sets[link].push_back({frame_b_match[link], frame_a_match[link]});
      frame_notes[link].push_back({frame_a_note[link], "; ", frame_b_note[link]});
      frame_a_match[link] = 1'b1;
      frame_b_match[link] = 1'b1;
      frame_a_note[link] = "";
      frame_b_note[link] = "";
      if (frame_sets[0].size() > 0 && frame_sets[1].size() > 0)
        decide_event();
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_judged && $isunknown({tx0_valid, tx0_data, tx1_valid, tx1_data}))
      fail($sformatf("cycle %0d: unknown value on the output links", bench_cycle));
    if (core_judged && ring_judged && $isunknown(scan_out))
      fail($sformatf("cycle %0d: unknown value on scan_out", bench_cycle));
    if (case_started && !case_done) begin
      check_output(0, bench_cycle, tx0_valid, tx0_data);
      check_output(1, bench_cycle, tx1_valid, tx1_data);
    end else if (!case_started && core_judged && (tx0_valid || tx1_valid || tx0_data != '0 || tx1_data != '0)) begin
      fail($sformatf("output link active before the traffic: tx0 %s, tx1 %s", word_text(tx0_valid, tx0_data), word_text(tx1_valid, tx1_data)));
    end
  end

  // ring master

  function automatic logic [47:0] passed_words(input logic [47:0] words);
    logic [47:0] result;
    result = words;
    if (words[47:46] == KIND_READ || words[47:46] == KIND_WRITE)
      result[45:40] = words[45:40] - 6'd1;
    return result;
  endfunction

  function automatic logic [47:0] answer_in_place(input logic [47:0] words, input logic [3:0] status);
    return {KIND_ANSWER, 6'd0, status, 4'd0, words[31:0]};
  endfunction

  function automatic logic [47:0] request_words(input logic [1:0] kind, input logic [5:0] hop, input logic [3:0] node,
                                                input logic [7:0] register, input logic [15:0] data);
    return {kind, hop, 4'd0, 4'd0, node, 4'd0, register, data};
  endfunction

  task automatic ring_push(input logic rst_n, input logic valid, input logic [15:0] data, input logic [15:0] tag, input logic [1:0] position);
    ring_item_t item;
    item.rst_n = rst_n;
    item.valid = valid;
    item.data = data;
    item.tag = tag;
    item.position = position;
    ring_queue.push_back(item);
  endtask

  task automatic ring_idle_items(input int cycles);
    repeat (cycles)
      ring_push(1'b1, 1'b0, 16'h0000, NO_TAG, 2'd0);
  endtask

  task automatic ring_reset_items(input int cycles);
    repeat (cycles)
      ring_push(1'b0, 1'b0, 16'h0000, NO_TAG, 2'd0);
  endtask

  task automatic ring_packet(input logic [47:0] words, input logic [47:0] expected, input int kind, output int tag);
    if (packet_count >= MAX_PACKETS) begin
      fail("the bench ran out of ring packet records");
      finish_run();
    end
    tag = packet_count;
    packet_count = packet_count + 1;
    packet_words[tag] = words;
    expect_words[tag] = expected;
    packet_kind[tag] = kind;
    packet_sent[tag] = -1;
    packet_whole[tag] = 1'b0;
    answer_seen[tag] = 1'b0;
    answer_lost[tag] = 1'b0;
    ring_push(1'b1, 1'b1, words[47:32], 16'(tag), 2'd0);
    ring_push(1'b1, 1'b1, words[31:16], 16'(tag), 2'd1);
    ring_push(1'b1, 1'b1, words[15:0], 16'(tag), 2'd2);
  endtask

  task automatic ring_wait(input int tag);
    while (!answer_seen[tag] && !answer_lost[tag])
      @(posedge ring_clk);
  endtask

  task automatic ring_drain(input int cycles);
    while (ring_queue.size() != 0)
      @(posedge ring_clk);
    repeat (cycles)
      @(posedge ring_clk);
  endtask

  task automatic ring_pass(input logic [47:0] words, output int tag);
    ring_packet(words, passed_words(words), PACKET_IN_ORDER, tag);
  endtask

  task automatic ring_refuse(input logic [47:0] words, input logic [3:0] status, output int tag);
    ring_packet(words, answer_in_place(words, status), PACKET_IN_ORDER, tag);
  endtask

  task automatic ring_request(input bit write, input logic [3:0] node, input logic [7:0] register, input logic [15:0] data,
                              input int kind, output int tag);
    ring_packet(request_words(write ? KIND_WRITE : KIND_READ, 6'd0, node, register, data), '0, kind, tag);
  endtask

  // An answer keeps word 1 of its request. Word 2 carries the value of a read
  // that was run and the request's word 2 in every other answer.
  task automatic ring_answer(input int tag, output logic [3:0] status, output logic [15:0] value);
    logic [47:0] request;
    logic [47:0] answer;
    ring_wait(tag);
    request = packet_words[tag];
    answer = answer_words[tag];
    status = 4'hF;
    value = 16'h0000;
    if (answer_lost[tag] || !answer_seen[tag]) begin
      fail($sformatf("no answer to ring request %s", packet_text(request)));
      return;
    end
    status = answer[39:36];
    if (answer[47:46] != KIND_ANSWER || answer[45:40] != 6'd0 || answer[35:32] != 4'd0 || answer[31:16] != request[31:16])
      fail($sformatf("malformed answer %s to request %s", packet_text(answer), packet_text(request)));
    if (status == STATUS_OK && request[47:46] == KIND_READ)
      value = answer[15:0];
    else if (answer[15:0] != request[15:0])
      fail($sformatf("answer %s to request %s does not return the request's word 2", packet_text(answer), packet_text(request)));
  endtask

  task automatic ring_access(input bit write, input logic [3:0] node, input logic [7:0] register, input logic [15:0] data,
                             output logic [3:0] status, output logic [15:0] value);
    int tag;
    ring_request(write, node, register, data, PACKET_ANSWER, tag);
    ring_answer(tag, status, value);
  endtask

  task automatic ring_read(input logic [3:0] node, input logic [7:0] register, output logic [15:0] value);
    logic [3:0] status;
    ring_access(1'b0, node, register, 16'h0000, status, value);
    if (status != STATUS_OK)
      fail($sformatf("read of node %0d register %02h answered with status %0d", node, register, status));
  endtask

  task automatic ring_expect(input logic [3:0] node, input logic [7:0] register, input logic [15:0] expected);
    logic [15:0] value;
    ring_read(node, register, value);
    if (value !== expected)
      fail($sformatf("node %0d register %02h reads %04h, expected %04h", node, register, value, expected));
  endtask

  task automatic ring_write(input logic [3:0] node, input logic [7:0] register, input logic [15:0] data, input logic [3:0] expected);
    logic [3:0] status;
    logic [15:0] value;
    ring_access(1'b1, node, register, data, status, value);
    if (status != expected)
      fail($sformatf("write of %04h to node %0d register %02h answered with status %0d, expected %0d", data, node, register, status, expected));
  endtask

  task automatic ring_status(input bit write, input logic [3:0] node, input logic [7:0] register, input logic [15:0] data,
                             input logic [3:0] expected);
    logic [3:0] status;
    logic [15:0] value;
    ring_access(write, node, register, data, status, value);
    if (status != expected)
      fail($sformatf("%s of node %0d register %02h answered with status %0d, expected %0d", write ? "write" : "read", node, register, status, expected));
  endtask

  // ring driver

  function automatic void packet_starts(input int tag);
    packet_sent[tag] = ring_cycle;
    packet_sent_core[tag] = core_cycle;
    packet_sent_time[tag] = $realtime;
    packet_exact[tag] = !lag_possible;
    if (packet_kind[tag] == PACKET_IN_ORDER)
      in_order.push_back(tag);
    if (packet_kind[tag] == PACKET_ANSWER || packet_kind[tag] == PACKET_MAYBE) begin
      if (outstanding >= 0)
        fail($sformatf("bench: ring request %s sent while %s is outstanding", packet_text(packet_words[tag]), packet_text(packet_words[outstanding])));
      outstanding = tag;
      lag_possible = 1'b1;
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_item_t item;
    ring_cycle = ring_cycle + 1;
    #(RING_DRIVE);
    if (ring_queue.size() != 0) begin
      item = ring_queue.pop_front();
    end else begin
      item.rst_n = 1'b1;
      item.valid = 1'b0;
      item.data = '0;
      item.tag = NO_TAG;
      item.position = 2'd0;
    end
    ring_rst_n = item.rst_n;
    ring_in_valid = item.valid;
    ring_in_data = item.valid ? item.data : 16'h0000;
    if (item.valid && item.tag != NO_TAG && item.position == 2'd0)
      packet_starts(int'(item.tag));
    if (item.valid && item.tag != NO_TAG && item.position == 2'd2)
      packet_whole[int'(item.tag)] = 1'b1;

    // The bypass FIFO drains only in gaps of the ring, so a passing packet is
    // held to the exact two-cycle delay only after a quiet spell.
    if (item.valid || !item.rst_n)
      idle_run = 0;
    else
      idle_run = idle_run + 1;
    if (outstanding < 0 && idle_run >= 4)
      lag_possible = 1'b0;
  end

  // ring monitor

  function automatic void ring_flush();
    foreach (in_order[index])
      answer_lost[in_order[index]] = 1'b1;
    in_order.delete();
    if (outstanding >= 0)
      answer_lost[outstanding] = 1'b1;
    outstanding = -1;
    out_count = 0;
    lag_possible = 1'b0;
  endfunction

  function automatic void ring_classify();
    logic [47:0] words;
    int head;
    int delay;
    words = {out_words[0], out_words[1], out_words[2]};
    if (in_order.size() != 0 && words === expect_words[in_order[0]]) begin
      head = in_order.pop_front();
      delay = out_start - packet_sent[head];
      if (packet_exact[head] ? delay != 2 : (delay < 2 || delay > 5))
        fail($sformatf("ring cycle %0d: packet %s left %0d ring cycles after it arrived", out_start, packet_text(words), delay));
      answer_words[head] = words;
      answer_seen[head] = 1'b1;
      return;
    end
    if (outstanding >= 0 && words[47:46] == KIND_ANSWER && words[45:40] == 6'd0 && words[31:16] == packet_words[outstanding][31:16]) begin
      answer_words[outstanding] = words;
      answer_core[outstanding] = core_cycle;
      answer_seen[outstanding] = 1'b1;
      outstanding = -1;
      idle_run = 0;
      return;
    end
    if (in_order.size() != 0)
      fail($sformatf("ring cycle %0d: unexpected packet %s on ring_out, next expected %s", out_start, packet_text(words), packet_text(expect_words[in_order[0]])));
    else
      fail($sformatf("ring cycle %0d: unexpected packet %s on ring_out", out_start, packet_text(words)));
  endfunction

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_judged && (ring_out_valid !== 1'b0 || ring_out_data !== 16'h0000))
        fail($sformatf("ring cycle %0d: ring_out not idle during the ring reset (valid %b, data %04h)", ring_cycle, ring_out_valid, ring_out_data));
      ring_flush();
    end else if (ring_judged) begin
      if ($isunknown({ring_out_valid, ring_out_data}))
        fail($sformatf("ring cycle %0d: unknown value on ring_out", ring_cycle));
      if (!ring_out_valid && ring_out_data != 16'h0000)
        fail($sformatf("ring cycle %0d: ring_out_data %04h while valid is low", ring_cycle, ring_out_data));
      if (ring_out_valid) begin
        if (out_count == 0)
          out_start = ring_cycle;
        out_words[out_count] = ring_out_data;
        out_count = out_count + 1;
        if (out_count == 3) begin
          out_count = 0;
          ring_classify();
        end
      end else if (out_count != 0) begin
        fail($sformatf("ring cycle %0d: packet on ring_out cut after %0d words", ring_cycle, out_count));
        out_count = 0;
      end

      // find lost packets and missing answers
      if (out_count == 0 && in_order.size() != 0 && ring_cycle >= packet_sent[in_order[0]] + 5) begin
        fail($sformatf("ring cycle %0d: packet %s sent in ring cycle %0d never left ring_out", ring_cycle,
                       packet_text(packet_words[in_order[0]]), packet_sent[in_order[0]]));
        answer_lost[in_order.pop_front()] = 1'b1;
      end
      if (outstanding >= 0 && ring_cycle > packet_sent[outstanding] + ANSWER_TIMEOUT) begin
        if (packet_kind[outstanding] == PACKET_ANSWER)
          fail($sformatf("ring cycle %0d: no answer to request %s within %0d ring cycles", ring_cycle,
                         packet_text(packet_words[outstanding]), ANSWER_TIMEOUT));
        answer_lost[outstanding] = 1'b1;
        outstanding = -1;
      end
    end
  end

  // configuration

  task automatic write_lines(input logic [31:0] lines [MAX_LINES], input int count, input string name);
    logic [3:0] node;
    logic [7:0] register;
    logic [15:0] data;
    for (int index = 0; index < count; index++) begin
      node = lines[index][31:28];
      register = lines[index][23:16];
      data = lines[index][15:0];
      ring_write(node, register, data, STATUS_OK);
      note_boundary_write(node, register, data);
    end
    $display("%s written: %0d registers", name, count);
  endtask

  function automatic void note_boundary_write(input logic [3:0] node, input logic [7:0] register, input logic [15:0] data);
    if (node >= 4'd1 && node <= 4'd4 && register <= 8'h02)
      boundary_expected[node - 1][register] = data[8:0];
  endfunction

  function automatic void reset_boundaries();
    for (int part = 0; part < PARTITIONS; part++) begin
      boundary_expected[part][0] = 9'h180;
      boundary_expected[part][1] = 9'h000;
      boundary_expected[part][2] = 9'h080;
    end
  endfunction

  // resets

  task automatic reset_both();
    // Drop both resets before the first clock edge. The falling edge lets the
    // asynchronous resets act at once from any start state, which a reset
    // that is low from time zero would not do.
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_reset_items(4);
    repeat (3)
      @(posedge core_clk);
    core_judged = 1'b1;
    repeat (3)
      @(posedge ring_clk);
    ring_judged = 1'b1;
    ring_drain(0);
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b1;
    reset_boundaries();
    ring_drain(6);
    $display("resets released");
  endtask

  // probes around core resets

  // The ring side sees the core reset through a synchroniser, so the request
  // is sent three ring cycles after the reset asserts.
  task automatic probe_during_core_reset();
    int tag;
    ring_idle_items(3);
    ring_refuse(request_words(KIND_READ, 6'd0, NODE_TOP, REG_RANKS, 16'h0F0F), STATUS_RESET, tag);
    ring_wait(tag);
  endtask

  // A request that reaches the bridge in the first ring cycle after the core
  // reset ends may still be refused with RESET, since the ring side learns of
  // the release through a synchroniser. It must never be lost or run twice.
  task automatic probe_after_core_reset(input string where);
    logic [3:0] status;
    logic [15:0] value;
    ring_access(1'b0, NODE_TOP, REG_RANKS, 16'h0000, status, value);
    if (status == STATUS_OK) begin
      if (value != 16'(RANKS))
        fail($sformatf("%s: RANKS reads %04h", where, value));
      $display("%s: access in the first ring cycle after the core reset answered OK", where);
    end else if (status == STATUS_RESET) begin
      $display("%s: access in the first ring cycle after the core reset answered RESET", where);
      ring_drain(4);
      ring_expect(NODE_TOP, REG_RANKS, 16'(RANKS));
    end else begin
      fail($sformatf("%s: access in the first ring cycle after the core reset answered with status %0d", where, status));
    end
  endtask

  task automatic probe_case_resets();
    int length;
    for (int index = 0; index < control_count; index++) begin
      while (control_asserted <= index && !case_done)
        @(posedge ring_clk);
      if (case_done)
        return;
      length = int'(control_lines[2 * index + 1]) - int'(control_lines[2 * index]);
      if (real'(length) * core_period >= 8.0 * 2.0 * RING_HALF) begin
        probe_during_core_reset();
        $display("cycle %0d: request during the core reset answered RESET in place", bench_cycle);
      end
      while (control_released <= index)
        #0.5;
      probe_after_core_reset($sformatf("cycle %0d", bench_cycle));
    end
  endtask

  // core reset run

  // distinct counter values
  function automatic logic [15:0] error_pattern(input int index);
    return {8'(index) ^ 8'hC3, 8'(37 * index + 11)};
  endfunction

  function automatic logic [15:0] overflow_pattern(input int index);
    return 16'(16'h2F59 * index + 16'h1234);
  endfunction

  // Load every error and overflow counter with a value of its own before
  // reading any back, so that two counters on one address show.
  task automatic counter_sweep();
    for (int index = 0; index < 8 * LINKS; index++)
      ring_write(NODE_TOP, REG_ERRORS + 8'(index), error_pattern(index), STATUS_OK);
    for (int index = 0; index < 12 * PARTITIONS; index++)
      ring_write(4'(1 + index / 12), REG_OVERFLOW + 8'(index % 12), overflow_pattern(index), STATUS_OK);
    for (int index = 0; index < 8 * LINKS; index++)
      ring_expect(NODE_TOP, REG_ERRORS + 8'(index), {8'h00, error_pattern(index)[7:0]});
    for (int index = 0; index < 12 * PARTITIONS; index++)
      ring_expect(4'(1 + index / 12), REG_OVERFLOW + 8'(index % 12), overflow_pattern(index));
    $display("every error and overflow counter written and read back");
  endtask

  // check that the core reset cleared them
  task automatic expect_counters_clear();
    for (int index = 0; index < 8 * LINKS; index++)
      ring_expect(NODE_TOP, REG_ERRORS + 8'(index), 16'h0000);
    for (int index = 0; index < 12 * PARTITIONS; index++)
      ring_expect(4'(1 + index / 12), REG_OVERFLOW + 8'(index % 12), 16'h0000);
    $display("every error and overflow counter reads zero after the core resets");
  endtask

  task automatic core_reset_preamble();
    int tag;
    int held;
    logic [3:0] status;
    logic [15:0] value;
    ring_expect(NODE_TOP, REG_RANKS, 16'(RANKS));
    counter_sweep();

    // hold the core in reset while requests arrive
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    ring_drain(3);
    ring_refuse(request_words(KIND_READ, 6'd0, NODE_TOP, REG_RANKS, 16'h0F0F), STATUS_RESET, tag);
    ring_pass(request_words(KIND_READ, 6'd3, 4'd2, REG_ACTIVE, 16'h1357), tag);
    ring_refuse(request_words(KIND_WRITE, 6'd0, NODE_TOP, REG_LINK_MASK, 16'h0555), STATUS_RESET, tag);
    ring_wait(tag);
    ring_drain(2);
    $display("requests during the core reset answered RESET in place");

    // release, then access in the first ring cycle
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b1;
    ring_access(1'b1, NODE_TOP, REG_LINK_MASK, 16'h0333, status, value);
    if (status != STATUS_OK && status != STATUS_RESET)
      fail($sformatf("write in the first ring cycle after the core reset answered with status %0d", status));
    ring_drain(4);
    ring_expect(NODE_TOP, REG_LINK_MASK, status == STATUS_OK ? 16'h0333 : 16'h0000);
    $display("write in the first ring cycle after the core reset answered with status %0d", status);

    // Pulse the core reset for 20 ns while the bridge holds the access, once
    // just after the request is taken and once a ring cycle later.
    for (int delay = 0; delay < 2; delay++) begin
      ring_request(1'b1, NODE_TOP, REG_LINK_MASK, 16'h0AAA, PACKET_ANSWER, held);
      while (!packet_whole[held])
        @(posedge ring_clk);
      repeat (delay + 1)
        @(posedge ring_clk);
      #10.0;
      if (answer_seen[held]) begin
        ring_answer(held, status, value);
        if (status != STATUS_OK)
          fail($sformatf("held write answered with status %0d before the core reset", status));
        $display("held write answered before the core reset pulse");
      end else begin
        core_rst_n = 1'b0;
        #20.0;
        core_rst_n = 1'b1;
        ring_answer(held, status, value);
        if (status != STATUS_RESET)
          fail($sformatf("write held during a 20 ns core reset answered with status %0d, expected RESET", status));
        $display("write held during a 20 ns core reset answered with status %0d", status);
      end
      ring_drain(4);
      ring_expect(NODE_TOP, REG_LINK_MASK, 16'h0000);
      ring_expect(NODE_TOP, REG_RANKS, 16'(RANKS));
    end
    ring_expect(NODE_TOP, REG_STATUS, 16'h0000);
    expect_counters_clear();
    $display("core reset checks of the ring done");
  endtask

  // ring run

  task automatic ring_preamble();
    logic [8:0] value;
    ring_expect(NODE_TOP, REG_RANKS, 16'(RANKS));
    ring_expect(NODE_TOP, REG_STATUS, 16'h0000);
    ring_expect(NODE_TOP, REG_COMMAND, 16'h0000);

    // link mask
    ring_write(NODE_TOP, REG_LINK_MASK, 16'h0A5A, STATUS_OK);
    ring_expect(NODE_TOP, REG_LINK_MASK, 16'h0A5A);
    ring_write(NODE_TOP, REG_LINK_MASK, 16'hF5A5, STATUS_OK);
    ring_expect(NODE_TOP, REG_LINK_MASK, 16'h05A5);
    ring_write(NODE_TOP, REG_LINK_MASK, 16'h0000, STATUS_OK);
    ring_expect(NODE_TOP, REG_LINK_MASK, 16'h0000);
    $display("LINK_MASK written and read back");

    // read-only registers
    ring_write(NODE_TOP, REG_RANKS, 16'h0005, STATUS_OK);
    ring_expect(NODE_TOP, REG_RANKS, 16'(RANKS));
    ring_write(NODE_TOP, REG_STATUS, 16'hFFFF, STATUS_OK);
    ring_expect(NODE_TOP, REG_STATUS, 16'h0000);
    ring_write(4'd3, REG_ACTIVE + 8'd1, 16'h0077, STATUS_OK);
    ring_expect(4'd3, REG_ACTIVE + 8'd1, 16'h0000);

    // counters load on write
    ring_write(NODE_TOP, REG_ERRORS + 8'(8 * 5 + 3), 16'h00AB, STATUS_OK);
    ring_expect(NODE_TOP, REG_ERRORS + 8'(8 * 5 + 3), 16'h00AB);
    ring_write(NODE_TOP, REG_ERRORS + 8'(8 * 5 + 3), 16'hFFFF, STATUS_OK);
    ring_expect(NODE_TOP, REG_ERRORS + 8'(8 * 5 + 3), 16'h00FF);
    ring_write(NODE_TOP, REG_ERRORS + 8'(8 * 5 + 3), 16'h0000, STATUS_OK);
    ring_expect(NODE_TOP, REG_ERRORS + 8'(8 * 5 + 3), 16'h0000);
    ring_write(4'd2, REG_OVERFLOW + 8'd5, 16'hBEEF, STATUS_OK);
    ring_expect(4'd2, REG_OVERFLOW + 8'd5, 16'hBEEF);
    ring_write(4'd2, REG_OVERFLOW + 8'd5, 16'h0000, STATUS_OK);
    ring_expect(4'd2, REG_OVERFLOW + 8'd5, 16'h0000);
    ring_expect(NODE_TOP, REG_ERRORS + 8'(8 * 11 + 7), 16'h0000);
    ring_expect(4'd4, REG_OVERFLOW + 8'd11, 16'h0000);
    $display("counters written and read back");

    // missing registers
    ring_status(1'b0, NODE_TOP, 8'h04, 16'hBEEF, STATUS_ADDRESS);
    ring_status(1'b0, NODE_TOP, 8'hA0, 16'h1234, STATUS_ADDRESS);
    ring_status(1'b0, 4'd1, 8'h06, 16'h0000, STATUS_ADDRESS);
    ring_status(1'b0, 4'd4, 8'h1C, 16'h5555, STATUS_ADDRESS);
    ring_status(1'b0, 4'd5, 8'h00, 16'h0000, STATUS_ADDRESS);
    ring_status(1'b1, 4'd3, 8'h20, 16'h1234, STATUS_ADDRESS);
    ring_status(1'b0, 4'd15, 8'hFF, 16'hAAAA, STATUS_ADDRESS);
    $display("accesses of missing registers answered ADDRESS");

    // Write new shadow boundaries while the timer is unlocked. They stay in
    // the shadow registers until the apply, which is then carried out at once.
    for (int index = 0; index < 3; index++)
      ring_expect(4'd1, REG_BOUNDARY + 8'(index), 16'(boundary_expected[0][index]));
    for (int part = 0; part < PARTITIONS; part++)
      for (int index = 0; index < 3; index++) begin
        value = 9'(-100 + 90 * index + 7 * part);
        ring_write(4'(1 + part), REG_BOUNDARY + 8'(index), {7'h7F, value}, STATUS_OK);
      end
    for (int index = 0; index < 3; index++) begin
      value = 9'(-100 + 90 * index + 7);
      ring_expect(4'd2, REG_BOUNDARY + 8'(index), 16'(value));
      ring_expect(4'd2, REG_ACTIVE + 8'(index), 16'(boundary_expected[1][index]));
    end
    ring_write(NODE_TOP, REG_COMMAND, COMMAND_APPLY, STATUS_OK);
    for (int part = 0; part < PARTITIONS; part++)
      for (int index = 0; index < 3; index++) begin
        value = 9'(-100 + 90 * index + 7 * part);
        ring_expect(4'(1 + part), REG_ACTIVE + 8'(index), 16'(value));
      end
    ring_expect(NODE_TOP, REG_STATUS, 16'h0000);
    $display("boundary apply carried out at once while the timer is unlocked");

    // restore the reset boundaries, with a re-lock in the same write
    for (int part = 0; part < PARTITIONS; part++)
      for (int index = 0; index < 3; index++)
        ring_write(4'(1 + part), REG_BOUNDARY + 8'(index), 16'(boundary_expected[part][index]), STATUS_OK);
    ring_write(NODE_TOP, REG_COMMAND, COMMAND_RELOCK | COMMAND_APPLY, STATUS_OK);
    for (int part = 0; part < PARTITIONS; part++)
      ring_expect(4'(1 + part), REG_ACTIVE + 8'd0, 16'(boundary_expected[part][0]));
  endtask

  task automatic wait_cycle(input int cycle);
    while (bench_cycle < cycle && !case_done)
      @(posedge core_clk);
  endtask

  function automatic int overflow_between(input int first, input int last);
    int count;
    count = 0;
    for (int cycle = first < 0 ? 0 : first; cycle <= last && cycle < MAX_CYCLES; cycle++)
      if (overflow_marks[cycle])
        count = count + 1;
    return count;
  endfunction

  // Mark the link 0 objects that overflow their region, for the default
  // boundaries of the workload. Objects before the timer has locked (the
  // first event) are ignored.
  task automatic mark_overflows();
    int counts [4];
    int totals [4];
    int best;
    logic [33:0] word;
    logic signed [8:0] eta;
    int region;
    bit counting;
    int first_event;
    for (int region_index = 0; region_index < 4; region_index++)
      totals[region_index] = 0;
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++)
      overflow_marks[cycle] = 1'b0;

    // count in a first pass, mark the busiest region in a second
    for (int pass = 0; pass < 2; pass++) begin
      first_event = -1;
      counting = 1'b0;
      for (int cycle = 0; cycle < case_cycles; cycle++) begin
        if (!rx_lines[cycle][34])
          continue;
        word = rx_lines[cycle][33:0];
        if (word[33:32] == 2'b10) begin
          if (first_event < 0)
            first_event = int'(word[31:20]);
          counting = int'(word[31:20]) != first_event;
          for (int region_index = 0; region_index < 4; region_index++)
            counts[region_index] = 0;
        end else if (word[33:32] == 2'b00 && counting) begin
          eta = word[21:13];
          region = (eta >= -9'sd128 ? 1 : 0) + (eta >= 9'sd0 ? 1 : 0) + (eta >= 9'sd128 ? 1 : 0);
          counts[region] = counts[region] + 1;
          if (counts[region] > 12) begin
            if (pass == 0)
              totals[region] = totals[region] + 1;
            else if (region == cleared_region)
              overflow_marks[cycle] = 1'b1;
          end
        end
      end
      if (pass == 0) begin
        best = 0;
        for (int region_index = 1; region_index < 4; region_index++)
          if (totals[region_index] > totals[best])
            best = region_index;
        cleared_region = best;
      end
    end
  endtask

  // The clear meets increments at an unknown cycle, so the value read back
  // is bounded by the overflows between the request and the answer of each
  // access. Six cycles of slack cover the receiver and mapper stages.
  task automatic check_overflow_clear();
    int tag;
    logic [3:0] status;
    logic [15:0] value;
    int read_first;
    int read_last;
    int clear_first;
    int clear_last;
    int low;
    int high;
    logic [7:0] register;
    register = REG_OVERFLOW + 8'(cleared_region);
    ring_request(1'b0, 4'd1, register, 16'h0000, PACKET_ANSWER, tag);
    ring_answer(tag, status, value);
    read_last = answer_core[tag] - cycle0;
    read_first = packet_sent_core[tag] - cycle0;
    low = overflow_between(0, read_first - 6);
    high = overflow_between(0, read_last);
    if (status != STATUS_OK || value < low || value > high)
      fail($sformatf("OVERFLOW_0_%0d under traffic reads %0d (status %0d), expected %0d to %0d", cleared_region, value, status, low, high));
    $display("cycle %0d: OVERFLOW_0_%0d reads %0d under traffic", bench_cycle, cleared_region, value);
    ring_request(1'b1, 4'd1, register, 16'h0000, PACKET_ANSWER, tag);
    ring_answer(tag, status, value);
    if (status != STATUS_OK)
      fail($sformatf("clear of OVERFLOW_0_%0d answered with status %0d", cleared_region, status));
    clear_first = packet_sent_core[tag] - cycle0;
    clear_last = answer_core[tag] - cycle0;
    ring_request(1'b0, 4'd1, register, 16'h0000, PACKET_ANSWER, tag);
    ring_answer(tag, status, value);
    read_first = packet_sent_core[tag] - cycle0;
    read_last = answer_core[tag] - cycle0;
    low = overflow_between(clear_last + 1, read_first - 6);
    high = overflow_between(clear_first - 6, read_last);
    if (status != STATUS_OK || value < low || value > high)
      fail($sformatf("OVERFLOW_0_%0d after its clear reads %0d (status %0d), expected %0d to %0d", cleared_region, value, status, low, high));
    $display("cycle %0d: OVERFLOW_0_%0d cleared under traffic, reads %0d", bench_cycle, cleared_region, value);
    cleared_from = clear_first - 6;
    cleared_until = clear_last + 1;
  endtask

  task automatic ring_stream(input int packets, input int gap, input int seed);
    int tag;
    logic [47:0] words;
    for (int index = 0; index < packets; index++) begin
      case ((index + seed) % 5)
        0: words = request_words(KIND_READ, 6'(1 + index), 4'd9, 8'(index), 16'(16'hA000 + index));
        1: words = request_words(KIND_WRITE, 6'd63, 4'd3, 8'h02, 16'(16'hB000 + index));
        2: words = {KIND_ANSWER, 6'd0, 4'd3, 4'h5, 4'd11, 4'd0, 8'(index), 16'(16'hC000 + index)};
        3: words = {KIND_OTHER, 6'd0, 4'd7, 4'hA, 16'(16'hD000 + index), 16'(16'hE000 + index)};
        default: words = {KIND_ANSWER, 6'd21, 4'd0, 4'd0, 4'd12, 4'd0, 8'h40, 16'(16'hF000 + index)};
      endcase
      while (ring_queue.size() > 4)
        @(posedge ring_clk);
      ring_pass(words, tag);
      ring_idle_items(gap);
    end
  endtask

  task automatic ring_collisions();
    int request;
    int tag;
    logic [3:0] status;
    logic [15:0] value;

    // insert answers into passing traffic with gaps of 0 to 2 cycles
    for (int gap = 0; gap < 3; gap++) begin
      ring_request(1'b0, NODE_TOP, REG_RANKS, 16'h0000, PACKET_ANSWER, request);
      ring_stream(6, gap, gap);
      ring_answer(request, status, value);
      if (status != STATUS_OK || value != 16'(RANKS))
        fail($sformatf("RANKS read among passing packets answered status %0d value %04h", status, value));
      ring_drain(6);
    end
    $display("cycle %0d: answers inserted between passing packets, all words in order", bench_cycle);

    // Once the answer has been inserted into back-to-back traffic, the FIFO
    // holds a packet until the ring falls idle, so a request for this chip
    // meanwhile is refused with BUSY.
    ring_request(1'b0, NODE_TOP, REG_STATUS, 16'h0000, PACKET_ANSWER, request);
    for (int index = 0; index < 16; index++) begin
      while (ring_queue.size() > 4)
        @(posedge ring_clk);
      if (answer_seen[request] && index < 15) begin
        ring_refuse(request_words(KIND_READ, 6'd0, NODE_TOP, REG_RANKS, 16'h7777), STATUS_BUSY, tag);
        ring_stream(2, 0, 3);
        break;
      end
      ring_stream(1, 0, index);
    end
    ring_answer(request, status, value);
    if (status != STATUS_OK || value != STATUS_LOCKED)
      fail($sformatf("STATUS read among passing packets answered status %0d value %04h", status, value));
    ring_drain(6);
    $display("cycle %0d: request behind a held answer refused with BUSY", bench_cycle);
  endtask

  task automatic ring_scenario();
    int request;
    int busy;
    logic [15:0] written;
    logic [3:0] status;
    logic [15:0] value;
    wait_cycle(100);
    ring_expect(NODE_TOP, REG_STATUS, STATUS_LOCKED);
    ring_expect(NODE_TOP, REG_RANKS, 16'(RANKS));
    ring_status(1'b0, 4'd2, 8'h0C, 16'h3C3C, STATUS_ADDRESS);
    $display("cycle %0d: STATUS, RANKS and a missing register read under traffic", bench_cycle);

    // second request while one is outstanding
    ring_request(1'b0, NODE_TOP, REG_RANKS, 16'h0000, PACKET_ANSWER, request);
    ring_refuse(request_words(KIND_READ, 6'd0, NODE_TOP, REG_STATUS, 16'h5A5A), STATUS_BUSY, busy);
    ring_answer(request, status, value);
    if (status != STATUS_OK || value != 16'(RANKS))
      fail($sformatf("RANKS read before a refused request answered status %0d value %04h", status, value));
    ring_wait(busy);
    ring_drain(6);
    $display("cycle %0d: second request refused with BUSY in place", bench_cycle);

    ring_collisions();
    check_overflow_clear();

    // Request an apply at phases that span a window start and write a shadow
    // boundary at once. At the specified clocks the write reaches the core
    // after the window start that carries the apply out, so it must be run
    // with status OK and change the shadow register alone. The old value
    // goes back before the next apply.
    for (int phase = 21; phase <= 28; phase++) begin
      while ((bench_cycle - rx_window_start) % WINDOW_CYCLES != phase)
        @(posedge core_clk);
      written = 16'(boundary_expected[0][1] + 9'(8 * (phase - 20)));
      ring_write(NODE_TOP, REG_COMMAND, COMMAND_APPLY, STATUS_OK);
      ring_access(1'b1, 4'd1, REG_BOUNDARY + 8'd1, written, status, value);
      if (status != STATUS_OK)
        fail($sformatf("boundary write after an apply at window phase %0d answered with status %0d, expected OK", phase, status));
      else
        $display("cycle %0d: boundary write after an apply at window phase %0d run with status OK", bench_cycle, phase);
      ring_expect(4'd1, REG_BOUNDARY + 8'd1, written);
      ring_expect(4'd1, REG_ACTIVE + 8'd1, 16'(boundary_expected[0][1]));
      ring_expect(NODE_TOP, REG_STATUS, STATUS_LOCKED);
      ring_write(4'd1, REG_BOUNDARY + 8'd1, 16'(boundary_expected[0][1]), STATUS_OK);
    end
    ring_expect(4'd1, REG_BOUNDARY + 8'd1, 16'(boundary_expected[0][1]));
    ring_expect(4'd1, REG_ACTIVE + 8'd1, 16'(boundary_expected[0][1]));
  endtask

  // ring reset run

  task automatic ring_reset_scenario();
    int tag;
    int lost;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] value;
    logic [3:0] status;
    string outcome;
    int delays [7] = '{-1, 0, 1, 2, 3, 5, 8};
    wait_cycle(200);
    ring_read(4'd2, REG_BOUNDARY + 8'd1, old_value);

    // Reset the ring side while it holds a boundary write. A reset before
    // the last word drops the request, so the old value must stay.
    foreach (delays[attempt]) begin
      new_value = 16'(16'h0011 + 16'h0022 * attempt);
      ring_request(1'b1, 4'd2, REG_BOUNDARY + 8'd1, new_value, PACKET_MAYBE, tag);
      if (delays[attempt] < 0) begin
        void'(ring_queue.pop_back());
        ring_push(1'b0, 1'b1, new_value, NO_TAG, 2'd0);
        ring_reset_items(1);
      end else begin
        ring_idle_items(delays[attempt]);
        ring_reset_items(2);
      end

      // Words 0 and 1 of this read fall in the two lost cycles after the
      // release. Word 2 is zero, which alone is a cut request for this chip.
      ring_packet(request_words(KIND_READ, 6'd0, NODE_TOP, REG_RANKS, 16'h0000), '0, PACKET_LOST, lost);
      ring_idle_items(4);
      ring_read(4'd2, REG_BOUNDARY + 8'd1, value);
      if (value != old_value && (value != new_value || delays[attempt] < 0))
        fail($sformatf("boundary written across a ring reset reads %04h, expected %04h%s", value, old_value,
                       delays[attempt] < 0 ? "" : $sformatf(" or %04h", new_value)));
      outcome = value == new_value ? "written" : "unchanged";
      $display("cycle %0d: ring reset %0d ring cycles after a held write: register %s", bench_cycle, delays[attempt], outcome);
      old_value = value;
    end

    // send in the third ring cycle after the release
    ring_reset_items(2);
    ring_idle_items(2);
    ring_request(1'b0, NODE_TOP, REG_RANKS, 16'h0000, PACKET_ANSWER, tag);
    ring_answer(tag, status, value);
    if (status != STATUS_OK || value != 16'(RANKS))
      fail($sformatf("request in the third ring cycle after a ring reset answered status %0d value %04h", status, value));
    ring_reset_items(2);
    ring_idle_items(2);
    ring_pass(request_words(KIND_READ, 6'd4, 4'd6, 8'h12, 16'h4321), tag);
    ring_wait(tag);
    ring_drain(4);
    $display("cycle %0d: requests in the third ring cycle after a ring reset answered and passed", bench_cycle);
    ring_expect(4'd2, REG_ACTIVE + 8'd1, 16'(boundary_expected[1][1]));
    ring_write(4'd2, REG_BOUNDARY + 8'd1, 16'(boundary_expected[1][1]), STATUS_OK);
  endtask

  // read-and-clear run

  function automatic logic [3:0] overflow_node(input int counter);
    return 4'(1 + counter / 12);
  endfunction

  function automatic logic [7:0] overflow_offset(input int counter);
    return 8'(counter % 12);
  endfunction

  function automatic bit overflow_register(input logic [3:0] node, input logic [7:0] register);
    return node >= 4'd1 && node <= 4'd4 && register >= REG_OVERFLOW && register < REG_OVERFLOW + 8'd12;
  endfunction

  function automatic int overflow_counter(input logic [3:0] node, input logic [7:0] register);
    return 12 * (int'(node) - 1) + int'(register - REG_OVERFLOW);
  endfunction

  function automatic string alias_name(input int counter);
    return $sformatf("partition %0d OVERFLOW_CLR_%0d_%0d", counter / 12, counter % 12 / 4, counter % 4);
  endfunction

  function automatic string counter_name(input int counter);
    return $sformatf("partition %0d OVERFLOW_%0d_%0d", counter / 12, counter % 12 / 4, counter % 4);
  endfunction

  function automatic int saturated(input int value);
    return value > 32'hFFFF ? 32'hFFFF : value;
  endfunction

  function automatic int count_marks(input int counter, input int first, input int last);
    int count;
    count = 0;
    for (int cycle = first < 0 ? 0 : first; cycle <= last && cycle < MAX_CYCLES; cycle++)
      if (increments[cycle][counter])
        count = count + 1;
    return count;
  endfunction

  function automatic int counter_at(input int counter, input int cycle);
    return saturated(counter_value[counter] + count_marks(counter, counter_known[counter] + 1, cycle));
  endfunction

  function automatic void forget_counters();
    for (int counter = 0; counter < OVERFLOWS; counter++) begin
      counter_value[counter] = 0;
      counter_known[counter] = bench_cycle;
    end
  endfunction

  // mark overflowing objects, windows from the lock
  function automatic void mark_traffic(input int first, input int last);
    bit started [LINKS];
    bit open [LINKS];
    int received [LINKS];
    int counts [LINKS][4];
    int window_cycle;
    logic [34:0] lane;
    logic signed [8:0] eta;
    int region;
    for (int cycle = first; cycle <= last && cycle < MAX_CYCLES; cycle++) begin
      increments[cycle] = '0;
      if (cycle < traffic_lock)
        continue;
      window_cycle = (cycle - traffic_lock) % WINDOW_CYCLES;
      for (int link = 0; link < LINKS; link++) begin
        if (window_cycle == 0) begin
          started[link] = 1'b0;
          open[link] = 1'b0;
          received[link] = 0;
          for (int index = 0; index < 4; index++)
            counts[link][index] = 0;
        end
        lane = rx_lines[cycle][35 * link +: 35];
        if (!lane[34])
          continue;
        if (!started[link])
          open[link] = lane[33:32] == 2'b10 && window_cycle <= 3;
        else if (lane[33:32] != 2'b00)
          open[link] = 1'b0;
        started[link] = 1'b1;
        if (!open[link] || lane[33:32] != 2'b00 || window_cycle == WINDOW_CYCLES - 1)
          continue;
        received[link] = received[link] + 1;
        if (received[link] > 52) begin
          open[link] = 1'b0;
          continue;
        end
        eta = lane[21:13];
        region = (eta >= -9'sd128 ? 1 : 0) + (eta >= 9'sd0 ? 1 : 0) + (eta >= 9'sd128 ? 1 : 0);
        counts[link][region] = counts[link][region] + 1;
        if (counts[link][region] > 12)
          increments[cycle][12 * (link / 3) + 4 * (link % 3) + region] = 1'b1;
      end
    end
  endfunction

  // find the header the timer locks to
  task automatic find_lock();
    int noted;
    logic [34:0] lane;
    noted = -1;
    for (int cycle = 0; cycle < case_cycles; cycle++)
      for (int link = 0; link < LINKS; link++) begin
        lane = rx_lines[cycle][35 * link +: 35];
        if (!lane[34] || lane[33:32] != 2'b10)
          continue;
        if (noted < 0) begin
          noted = int'(lane[31:20]);
        end else if (int'(lane[31:20]) == (noted + 1) % 4096) begin
          traffic_lock = cycle;
          lock_event = int'(lane[31:20]);
          return;
        end
        break;
      end
    fail("the overflow case never locks the timer");
    finish_run();
  endtask

  task automatic plan_clears();
    logic [3:0] node;
    logic [7:0] register;
    int counter;
    int predicted;
    find_lock();
    fill_crc_table();

    // clear the marks past the case
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++)
      increments[cycle] = '0;
    mark_traffic(0, case_cycles - 1);
    traffic_cycles = MAX_CYCLES;

    // start from the configuration's loads
    forget_counters();
    for (int counter_index = 0; counter_index < OVERFLOWS; counter_index++) begin
      counter_known[counter_index] = -1;
      clear_waiting[counter_index] = 1'b0;
    end
    for (int index = 0; index < config_count; index++) begin
      node = config_lines[index][31:28];
      register = config_lines[index][23:16];
      if (overflow_register(node, register))
        counter_value[overflow_counter(node, register)] = int'(config_lines[index][15:0]);
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      clear_delay[partition] = CLEAR_DELAY_GUESS;
      clear_delay_low[partition] = 1000;
      clear_delay_high[partition] = -1000;
    end

    // check the marks against the counts of the case
    for (int index = 0; index < counter_count; index++) begin
      node = counter_lines[index][31:28];
      register = counter_lines[index][23:16];
      if (!overflow_register(node, register))
        continue;
      counter = overflow_counter(node, register);
      predicted = counter_at(counter, case_cycles - 1);
      if (predicted != int'(counter_lines[index][15:0]))
        fail($sformatf("bench: the marked increments give %s %04h, counters.hex %04h", counter_name(counter), predicted,
                       counter_lines[index][15:0]));
    end
    predicted = 0;
    for (int counter_index = 0; counter_index < OVERFLOWS; counter_index++)
      predicted = predicted + count_marks(counter_index, 0, case_cycles - 1);
    $display("%0d overflow increments marked in the case, timer lock in cycle %0d with event %03h", predicted, traffic_lock, lock_event);
  endtask

  // traffic of the test windows

  function automatic int window_event(input int start);
    return (lock_event + (start - traffic_lock) / WINDOW_CYCLES) % 4096;
  endfunction

  // byte table of the frame CRC
  function automatic void fill_crc_table();
    logic [15:0] crc;
    for (int index = 0; index < 256; index++) begin
      crc = 16'(index << 8);
      for (int position = 0; position < 8; position++)
        crc = {crc[14:0], 1'b0} ^ (crc[15] ? 16'h1021 : 16'h0000);
      crc_table[index] = crc;
    end
  endfunction

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [31:0] payload);
    logic [15:0] result;
    result = crc;
    for (int position = 24; position >= 0; position = position - 8)
      result = {result[7:0], 8'h00} ^ crc_table[result[15:8] ^ payload[position +: 8]];
    return result;
  endfunction

  function automatic logic [31:0] region_object(input int region, input int serial);
    logic [8:0] eta;
    eta = 9'(-200 + 120 * region + serial % 40);
    return {10'(389 * serial + 17), eta, 9'(7 * serial), 4'(serial)};
  endfunction

  function automatic void put_word(input int link, input int cycle, input logic [33:0] word);
    rx_lines[cycle][35 * link +: 35] = {1'b1, word};
  endfunction

  // A frame fills its region with twelve objects and then overflows it in
  // every cycle (pattern 0) or every other cycle (pattern 1 or 2).
  function automatic void send_frame(input int link, input int start, input int region, input int pattern);
    logic [31:0] header;
    logic [31:0] payload;
    logic [15:0] crc;
    int object_region;
    int index;
    header = {12'(window_event(start)), 4'(link), 10'd0, 6'd52};
    crc = crc_step(16'hFFFF, header);
    put_word(link, start, {2'b10, header});
    for (int cycle = start + 1; cycle <= start + 52; cycle++) begin
      index = cycle - start - 1;
      object_region = region;
      if (index >= 12 && pattern != 0 && index % 2 != pattern - 1)
        object_region = (region + 1 + index / 2 % 3) % 4;
      payload = region_object(object_region, cycle + 53 * link);
      crc = crc_step(crc, payload);
      put_word(link, cycle, {2'b00, payload});
    end
    put_word(link, start + 53, {2'b01, 16'h0000, crc});
  endfunction

  function automatic int counter_link(input int counter);
    return 3 * (counter / 12) + counter % 12 / 4;
  endfunction

  // find the next window with time to send
  task automatic plan_window(input int lead, output int start);
    start = traffic_lock + (bench_cycle + 2 - traffic_lock + WINDOW_CYCLES - 1) / WINDOW_CYCLES * WINDOW_CYCLES;
    while (start + lead < bench_cycle + 2)
      start = start + WINDOW_CYCLES;
    if (start + WINDOW_CYCLES >= MAX_CYCLES) begin
      fail($sformatf("bench: no room for a test window after cycle %0d", bench_cycle));
      finish_run();
    end
  endtask

  task automatic wait_bench(input int cycle);
    while (bench_cycle < cycle)
      @(posedge core_clk);
  endtask

  // accesses

  // Six cycles before the request cover the receiver and mapper stages.
  task automatic timed_access(input bit write, input int counter, input logic [7:0] base, input logic [15:0] data,
                              output logic [3:0] status, output logic [15:0] value, output int first, output int last);
    int tag;
    string name;
    ring_request(write, overflow_node(counter), base + overflow_offset(counter), data, PACKET_ANSWER, tag);
    ring_answer(tag, status, value);
    first = packet_sent_core[tag] - cycle0 - 6;
    last = answer_core[tag] - cycle0;
    name = base == REG_OVERFLOW_CLEAR ? alias_name(counter) : counter_name(counter);
    if (status != STATUS_OK && write)
      fail($sformatf("write of %04h to %s answered with status %0d", data, name, status));
    if (status != STATUS_OK && !write)
      fail($sformatf("read of %s answered with status %0d", name, status));
  endtask

  // read a quiet counter
  task automatic expect_counter(input int counter);
    logic [3:0] status;
    logic [15:0] value;
    int first;
    int last;
    int expected;
    timed_access(1'b0, counter, REG_OVERFLOW, 16'h0000, status, value, first, last);
    if (count_marks(counter, first, last) != 0)
      fail($sformatf("bench: %s increments while it is read", counter_name(counter)));
    expected = counter_at(counter, last);
    if (status == STATUS_OK && int'(value) != expected)
      fail($sformatf("%s reads %04h, expected %04h", counter_name(counter), value, expected));
    counter_value[counter] = expected;
    counter_known[counter] = last;
  endtask

  task automatic load_counter(input int counter, input logic [7:0] base, input logic [15:0] data);
    logic [3:0] status;
    logic [15:0] value;
    int first;
    int last;
    timed_access(1'b1, counter, base, data, status, value, first, last);
    if (count_marks(counter, first, last) != 0)
      fail($sformatf("bench: %s increments while it is written", counter_name(counter)));
    counter_value[counter] = int'(data);
    counter_known[counter] = last;
  endtask

  // Try every pin cycle in which the clear can have run. The value read
  // holds the increments before that cycle and the count left holds those
  // after it, so an increment in that cycle is in neither.
  task automatic resolve_clear(input clear_t clear, input int left, input int settled);
    int counter;
    int fits;
    int found_first;
    int found_last;
    int delay;
    int partition;
    bit seen [3];
    string notes;
    counter = clear.counter;
    partition = counter / 12;
    fits = 0;
    found_first = 0;
    found_last = 0;
    seen = '{1'b1, 1'b1, 1'b1};
    for (int cycle = clear.first > clear.known + 1 ? clear.first : clear.known + 1; cycle <= clear.last; cycle++) begin
      if (cycle < 1)
        continue;
      if (saturated(clear.start_value + count_marks(counter, clear.known + 1, cycle - 1)) != clear.value)
        continue;
      if (count_marks(counter, cycle + 1, settled) != left)
        continue;
      if (fits == 0)
        found_first = cycle;
      found_last = cycle;
      fits = fits + 1;
      seen[0] = seen[0] & increments[cycle - 1][counter];
      seen[1] = seen[1] & increments[cycle][counter];
      seen[2] = seen[2] & increments[cycle + 1][counter];
    end
    counter_value[counter] = left;
    counter_known[counter] = settled;
    if (fits == 0) begin
      fail($sformatf("%s read %04h from %04h, then %s holds %04h: no clearing cycle in pin cycles %0d to %0d fits",
                     alias_name(counter), clear.value, clear.start_value, counter_name(counter), left, clear.first, clear.last));
      return;
    end
    clears_resolved = clears_resolved + 1;
    notes = "";
    for (int index = 0; index < 3; index++)
      outcome_counts[index] = outcome_counts[index] + int'(seen[index]);
    if (seen[0])
      notes = {notes, ", increment before it read"};
    if (seen[1])
      notes = {notes, ", increment in it lost"};
    if (seen[2])
      notes = {notes, ", increment after it counted"};
    if (fits == 1) begin
      delay = found_first - (clear.first + 6);
      clear_delay[partition] = delay;
      if (delay < clear_delay_low[partition])
        clear_delay_low[partition] = delay;
      if (delay > clear_delay_high[partition])
        clear_delay_high[partition] = delay;
      $display("cycle %0d: %s read %04h, %0d left after it: clear in pin cycle %0d, %0d after the request%s", bench_cycle,
               alias_name(counter), clear.value, left, found_first, delay, notes);
    end else begin
      $display("cycle %0d: %s read %04h, %0d left after it: clear in pin cycles %0d to %0d%s", bench_cycle,
               alias_name(counter), clear.value, left, found_first, found_last, notes);
    end
  endtask

  task automatic send_clear(input int counter, output clear_t clear);
    logic [3:0] status;
    logic [15:0] value;
    clear.counter = counter;
    clear.start_value = counter_value[counter];
    clear.known = counter_known[counter];
    timed_access(1'b0, counter, REG_OVERFLOW_CLEAR, 16'h0000, status, value, clear.first, clear.last);
    clear.value = int'(value);
  endtask

  // clear the busiest counter of a window, partitions in turn
  task automatic clear_during_case();
    int best;
    int most;
    int marks;
    int aim;
    int seen;
    int turn;
    clear_t clear;
    turn = 0;
    for (int start = traffic_lock; start + WINDOW_CYCLES <= case_cycles; start = start + WINDOW_CYCLES) begin
      best = -1;
      most = 7;
      for (int counter = 12 * turn; counter < 12 * turn + 12; counter++) begin
        marks = count_marks(counter, start, start + WINDOW_CYCLES - 1);
        if (!clear_waiting[counter] && marks > most) begin
          best = counter;
          most = marks;
        end
      end
      if (best < 0)
        continue;
      seen = 0;
      aim = start;
      for (int cycle = start; seen < (most + 1) / 2; cycle++)
        if (increments[cycle][best]) begin
          seen = seen + 1;
          aim = cycle;
        end
      if (aim - clear_delay[turn] <= bench_cycle)
        continue;
      wait_cycle(aim - clear_delay[turn]);
      if (case_done)
        break;
      send_clear(best, clear);
      clear_pending[best] = clear;
      clear_waiting[best] = 1'b1;
      $display("cycle %0d: %s read %04h among %0d increments of its window", bench_cycle, alias_name(best), clear.value, most);
      turn = (turn + 1) % PARTITIONS;
    end
  endtask

  // The neighbour's counter, on another link, takes an increment in every
  // cycle around the access, and the target's count is read after its burst.
  task automatic burst(input int kind, input int target, input int neighbour, input int pattern, input logic [15:0] data,
                       output logic [15:0] value);
    int start;
    int lead;
    int counter;
    int first;
    int settled;
    int fits;
    int low;
    int high;
    logic [3:0] status;
    logic [15:0] left;
    clear_t clear;
    lead = CLEAR_AIM - clear_delay[target / 12];
    plan_window(lead, start);
    for (int index = 0; index < 2; index++) begin
      counter = index == 0 ? target : neighbour;
      if (counter >= 0)
        send_frame(counter_link(counter), start, counter % 4, index == 0 ? pattern : 0);
    end
    mark_traffic(start, start + WINDOW_CYCLES - 1);

    // access in the burst, count after it
    wait_bench(start + lead);
    clear.counter = target;
    clear.start_value = counter_value[target];
    clear.known = counter_known[target];
    timed_access(kind == BURST_WRITE, target, kind == BURST_READ ? REG_OVERFLOW : REG_OVERFLOW_CLEAR, data, status, value,
                 clear.first, clear.last);
    clear.value = int'(value);
    wait_bench(start + WINDOW_CYCLES);
    timed_access(1'b0, target, REG_OVERFLOW, 16'h0000, status, left, first, settled);
    if (count_marks(target, first, settled) != 0)
      fail($sformatf("bench: %s increments while its count is read", counter_name(target)));

    case (kind)
      BURST_CLEAR:
        resolve_clear(clear, int'(left), settled);

      // check the bounds, nothing lost
      BURST_READ: begin
        low = counter_at(target, clear.first - 1);
        high = counter_at(target, clear.last);
        if (int'(value) < low || int'(value) > high || count_marks(target, clear.first, clear.last) == 0)
          fail($sformatf("%s reads %04h in its burst, expected %04h to %04h with increments between", counter_name(target),
                         value, low, high));
        if (int'(left) != counter_at(target, settled))
          fail($sformatf("%s holds %04h after a read in its burst, expected %04h", counter_name(target), left,
                         counter_at(target, settled)));
        $display("cycle %0d: %s read %04h in its burst and kept every increment, %04h after it", bench_cycle,
                 counter_name(target), value, left);
      end

      // find a write cycle that fits
      BURST_WRITE: begin
        fits = 0;
        for (int cycle = clear.first; cycle <= clear.last; cycle++)
          if (saturated(int'(data) + count_marks(target, cycle + 1, settled)) == int'(left))
            fits = fits + 1;
        if (fits == 0)
          fail($sformatf("%s written with %04h in its burst holds %04h, which no write cycle gives", alias_name(target),
                         data, left));
        $display("cycle %0d: %s written with %04h in its burst, %04h after it", bench_cycle, alias_name(target), data, left);
      end
    endcase
    counter_value[target] = int'(left);
    counter_known[target] = settled;
  endtask

  // alias requests answered BUSY
  task automatic clear_busy();
    int request;
    int busy;
    logic [3:0] status;
    logic [15:0] value;
    load_counter(7, REG_OVERFLOW_CLEAR, 16'h0ACE);
    load_counter(19, REG_OVERFLOW, 16'h0135);
    ring_request(1'b0, overflow_node(19), REG_OVERFLOW + overflow_offset(19), 16'h0000, PACKET_ANSWER, request);
    ring_refuse(request_words(KIND_READ, 6'd0, overflow_node(7), REG_OVERFLOW_CLEAR + overflow_offset(7), 16'h5A5A), STATUS_BUSY, busy);
    ring_answer(request, status, value);
    if (status != STATUS_OK || value != 16'h0135)
      fail($sformatf("%s read before a refused request answered status %0d value %04h", counter_name(19), status, value));
    ring_wait(busy);
    ring_drain(6);
    ring_request(1'b0, overflow_node(19), REG_OVERFLOW_CLEAR + overflow_offset(19), 16'h0000, PACKET_ANSWER, request);
    ring_refuse(request_words(KIND_WRITE, 6'd0, overflow_node(7), REG_OVERFLOW_CLEAR + overflow_offset(7), 16'h0BAD), STATUS_BUSY, busy);
    ring_answer(request, status, value);
    if (status != STATUS_OK || value != 16'h0135)
      fail($sformatf("%s read before a refused request answered status %0d value %04h", alias_name(19), status, value));
    counter_value[19] = 0;
    ring_wait(busy);
    ring_drain(6);
    expect_counter(7);
    expect_counter(19);
    $display("cycle %0d: alias read and write answered BUSY in place left %s at %04h", bench_cycle, counter_name(7), counter_value[7]);
  endtask

  // unclaimed addresses next to the aliases
  task automatic clear_addresses();
    ring_status(1'b0, 4'd1, 8'h3C, 16'h1111, STATUS_ADDRESS);
    ring_status(1'b1, 4'd4, 8'h3F, 16'h0000, STATUS_ADDRESS);
    ring_status(1'b0, 4'd2, 8'h2F, 16'h2222, STATUS_ADDRESS);
    ring_status(1'b1, 4'd3, 8'h40, 16'h0000, STATUS_ADDRESS);
    ring_status(1'b0, NODE_TOP, 8'h30, 16'h3333, STATUS_ADDRESS);
    ring_status(1'b1, NODE_TOP, 8'h3B, 16'h0000, STATUS_ADDRESS);
    ring_status(1'b0, 4'd5, 8'h30, 16'h4444, STATUS_ADDRESS);
    $display("cycle %0d: accesses next to the aliases answered ADDRESS", bench_cycle);
  endtask

  // core resets around alias requests
  task automatic clear_core_resets();
    int tag;
    int held;
    logic [3:0] status;
    logic [15:0] value;

    // refuse alias requests during the reset
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    ring_drain(3);
    ring_refuse(request_words(KIND_READ, 6'd0, 4'd2, REG_OVERFLOW_CLEAR + 8'd5, 16'h0F0F), STATUS_RESET, tag);
    ring_refuse(request_words(KIND_WRITE, 6'd0, 4'd4, REG_OVERFLOW_CLEAR + 8'd11, 16'h4321), STATUS_RESET, tag);
    ring_wait(tag);
    ring_drain(2);
    forget_counters();
    $display("cycle %0d: alias read and write during the core reset answered RESET in place", bench_cycle);

    // clearing read in the first ring cycle after the release
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b1;
    ring_access(1'b0, 4'd3, REG_OVERFLOW_CLEAR + 8'd6, 16'h0000, status, value);
    if (status == STATUS_OK && value != 16'h0000)
      fail($sformatf("first alias read after the core reset returns %04h", value));
    if (status != STATUS_OK && status != STATUS_RESET)
      fail($sformatf("first alias read after the core reset answered with status %0d", status));
    $display("cycle %0d: alias read in the first ring cycle after the core reset answered with status %0d", bench_cycle, status);
    ring_drain(4);
    for (int counter = 0; counter < OVERFLOWS; counter++)
      ring_expect(overflow_node(counter), REG_OVERFLOW_CLEAR + overflow_offset(counter), 16'h0000);
    $display("cycle %0d: every alias reads zero after the core reset", bench_cycle);

    // alias write in the first ring cycle after a short reset
    load_counter(0, REG_OVERFLOW_CLEAR, 16'h2468);
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    ring_drain(3);
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b1;
    forget_counters();
    ring_access(1'b1, 4'd2, REG_OVERFLOW_CLEAR + 8'd0, 16'h1357, status, value);
    if (status != STATUS_OK && status != STATUS_RESET)
      fail($sformatf("first alias write after the core reset answered with status %0d", status));
    ring_drain(4);
    ring_expect(4'd2, REG_OVERFLOW + 8'd0, status == STATUS_OK ? 16'h1357 : 16'h0000);
    $display("cycle %0d: alias write in the first ring cycle after the core reset answered with status %0d", bench_cycle, status);

    // first write that runs after the reset
    ring_write(4'd2, REG_OVERFLOW_CLEAR + 8'd1, 16'h2244, STATUS_OK);
    ring_expect(4'd2, REG_OVERFLOW_CLEAR + 8'd1, 16'h2244);
    ring_expect(4'd2, REG_OVERFLOW + 8'd1, 16'h0000);
    ring_expect(4'd1, REG_OVERFLOW + 8'd0, 16'h0000);

    // Pulse the core reset for 20 ns while the bridge holds a clearing read,
    // once just after the request is taken and once a ring cycle later.
    for (int delay = 0; delay < 2; delay++) begin
      load_counter(33 + delay, REG_OVERFLOW_CLEAR, 16'h0F0F);
      ring_request(1'b0, overflow_node(33 + delay), REG_OVERFLOW_CLEAR + overflow_offset(33 + delay), 16'h0000, PACKET_ANSWER, held);
      while (!packet_whole[held])
        @(posedge ring_clk);
      repeat (delay + 1)
        @(posedge ring_clk);
      #10.0;
      if (answer_seen[held]) begin
        ring_answer(held, status, value);
        if (status != STATUS_OK || value != 16'h0F0F)
          fail($sformatf("held alias read answered status %0d value %04h before the core reset", status, value));
        $display("cycle %0d: held alias read answered before the core reset pulse", bench_cycle);
      end else begin
        core_rst_n = 1'b0;
        #20.0;
        core_rst_n = 1'b1;
        ring_answer(held, status, value);
        if (status != STATUS_RESET)
          fail($sformatf("alias read held during a 20 ns core reset answered with status %0d, expected RESET", status));
        $display("cycle %0d: alias read held during a 20 ns core reset answered with status %0d", bench_cycle, status);
      end
      ring_drain(4);
      ring_expect(overflow_node(33 + delay), REG_OVERFLOW + overflow_offset(33 + delay), 16'h0000);
    end
    forget_counters();
  endtask

  // ring resets while a clearing read is held
  task automatic clear_ring_resets();
    int delays [7] = '{-1, 0, 1, 2, 3, 5, 8};
    int counter;
    int tag;
    int lost;
    int cleared;
    logic [15:0] loaded;
    logic [15:0] value;
    logic [3:0] status;
    string outcome;
    cleared = 0;
    foreach (delays[attempt]) begin
      counter = 7 * attempt + 3;
      loaded = 16'(16'h1111 * (attempt + 1) + 16'h0100);
      load_counter(counter, REG_OVERFLOW_CLEAR, loaded);
      ring_request(1'b0, overflow_node(counter), REG_OVERFLOW_CLEAR + overflow_offset(counter), 16'h0000, PACKET_MAYBE, tag);
      if (delays[attempt] < 0) begin
        void'(ring_queue.pop_back());
        ring_push(1'b0, 1'b1, 16'h0000, NO_TAG, 2'd0);
        ring_reset_items(1);
      end else begin
        ring_idle_items(delays[attempt]);
        ring_reset_items(2);
      end
      ring_packet(request_words(KIND_READ, 6'd0, NODE_TOP, REG_RANKS, 16'h0000), '0, PACKET_LOST, lost);
      ring_idle_items(4);
      ring_read(overflow_node(counter), REG_OVERFLOW + overflow_offset(counter), value);
      if (value != loaded && (value != 16'h0000 || delays[attempt] < 0))
        fail($sformatf("%s read across a ring reset %0d ring cycles after it leaves %04h, loaded with %04h", alias_name(counter),
                       delays[attempt], value, loaded));
      if (answer_seen[tag] && answer_words[tag][15:0] != loaded)
        fail($sformatf("%s read across a ring reset answered %s", alias_name(counter), packet_text(answer_words[tag])));
      outcome = "unchanged";
      if (value == 16'h0000) begin
        cleared = cleared + 1;
        outcome = "cleared";
      end
      if (answer_seen[tag])
        outcome = {outcome, ", answer seen"};
      else
        outcome = {outcome, ", answer lost"};
      $display("cycle %0d: ring reset %0d ring cycles after a held clearing read: counter %s", bench_cycle, delays[attempt], outcome);
    end
    if (cleared == 0)
      fail("no clearing read ran across a ring reset");

    // clearing read in the third ring cycle after the release
    load_counter(47, REG_OVERFLOW_CLEAR, 16'hC0DE);
    ring_reset_items(2);
    ring_idle_items(2);
    ring_request(1'b0, overflow_node(47), REG_OVERFLOW_CLEAR + overflow_offset(47), 16'h0000, PACKET_ANSWER, tag);
    ring_answer(tag, status, value);
    if (status != STATUS_OK || value != 16'hC0DE)
      fail($sformatf("alias read in the third ring cycle after a ring reset answered status %0d value %04h", status, value));
    ring_expect(overflow_node(47), REG_OVERFLOW + overflow_offset(47), 16'h0000);
    $display("cycle %0d: alias read in the third ring cycle after a ring reset answered and cleared", bench_cycle);
  endtask

  task automatic clear_checks();
    string names [3] = '{"before", "of", "after"};
    int kind;
    int target;
    int neighbour;
    int pattern;
    logic [15:0] data;
    logic [15:0] value;

    // load FFFE and FFFF, read each twice
    load_counter(23, REG_OVERFLOW_CLEAR, 16'hFFFE);
    load_counter(30, REG_OVERFLOW, 16'hFFFF);
    for (int index = 0; index < 4; index++)
      expect_counter(index % 2 == 0 ? 23 : 30);

    // clear both, then every alias, then read and write in a burst
    for (int step = 0; step < OVERFLOWS + 4; step++) begin
      kind = BURST_CLEAR;
      neighbour = -1;
      pattern = 1 + step % 2;
      data = 16'h0000;
      if (step == 0) begin
        target = 23;
        neighbour = 30;
      end else if (step == 1) begin
        target = 30;
      end else if (step < OVERFLOWS + 2) begin
        target = step - 2;
        neighbour = 12 * (target / 12) + 4 * ((target % 12 / 4 + 1) % 3) + (target + 2) % 4;
      end else if (step == OVERFLOWS + 2) begin
        kind = BURST_READ;
        target = 45;
        pattern = 0;
      end else begin
        kind = BURST_WRITE;
        target = 14;
        pattern = 0;
        data = 16'h7FF0;
      end
      burst(kind, target, neighbour, pattern, data, value);
      if (step < 2 && value != 16'hFFFF)
        fail($sformatf("%s saturated in its burst reads %04h", alias_name(target), value));
    end
    $display("clears resolved: %0d; increments in the cycle before seen %0d times, in the cycle %0d, after %0d",
             clears_resolved, outcome_counts[0], outcome_counts[1], outcome_counts[2]);
    for (int index = 0; index < 3; index++)
      if (outcome_counts[index] == 0)
        fail($sformatf("no clear was seen with an increment in the cycle %s the clear", names[index]));
    for (int partition = 0; partition < PARTITIONS; partition++)
      $display("partition %0d: clears %0d to %0d pin cycles after the request", partition, clear_delay_low[partition],
               clear_delay_high[partition]);

    // clear a counter held at FFFF
    load_counter(40, REG_OVERFLOW_CLEAR, 16'hFFFF);
    ring_expect(overflow_node(40), REG_OVERFLOW_CLEAR + overflow_offset(40), 16'hFFFF);
    counter_value[40] = 0;
    expect_counter(40);
    $display("cycle %0d: %s at FFFF read FFFF and left 0000", bench_cycle, alias_name(40));

    // check every counter, load through the aliases
    clear_busy();
    clear_addresses();
    for (int round = 0; round < 3; round++) begin
      for (int counter = 0; counter < OVERFLOWS; counter++)
        if (round == 1)
          load_counter(counter, REG_OVERFLOW_CLEAR, overflow_pattern(counter) ^ 16'h8421);
        else
          expect_counter(counter);
      if (round == 0)
        $display("cycle %0d: every counter holds its expected count after the bursts", bench_cycle);
    end
    $display("cycle %0d: every alias written and read back through OVERFLOW_j_r", bench_cycle);

    clear_core_resets();
    clear_ring_resets();
  endtask

  // boundary run

  task automatic boundaries_scenario();
    write_lines(config_b_lines, config_b_count, "config_b.hex");
    $display("cycle %0d: boundary set B written and applied", bench_cycle);
  endtask

  // re-lock run

  // time of the core_clk edge that ends a bench cycle
  function automatic real cycle_end(input int cycle);
    return core_edge_time + real'(cycle0 + cycle + 1 - core_cycle) * core_edge_period;
  endfunction

  // bench cycle in which the top node claims a request whose word 0 is
  // driven from the ring_clk edge at edge_time
  function automatic int claim_cycle(input real edge_time);
    real follow;
    int last_edge;
    follow = edge_time + 4.0 * 2.0 * RING_HALF;
    last_edge = core_cycle + int'($floor((follow - core_edge_time) / core_edge_period)) + CLAIM_EDGES;
    return last_edge - 1 - cycle0;
  endfunction

  // Send each write so that the top node claims it in the cycle that the
  // case gives. The ring_clk low phase before the request is stretched to
  // put the edge after word 2's sample half a core cycle before the fifth
  // edge ahead of the claim's end, since a ring edge falls only every
  // 6.7 core cycles and a closer core edge may be missed by the
  // synchroniser.
  task automatic relock_scenario();
    int tag;
    int target;
    int claimed;
    int idle;
    real ring_edge;
    real aim;
    real delay;
    logic [3:0] node;
    logic [7:0] register;
    logic [15:0] data;
    logic [3:0] status;
    logic [15:0] value;
    for (int index = 0; index < traffic_write_count; index++) begin
      target = int'(traffic_writes[index][63:32]);
      node = traffic_writes[index][31:28];
      register = traffic_writes[index][23:16];
      data = traffic_writes[index][15:0];
      if (bench_cycle > target - WRITE_LEAD)
        fail($sformatf("bench: the write for cycle %0d is due in cycle %0d, which passed", target, target - WRITE_LEAD));
      wait_cycle(target - WRITE_LEAD);
      if (case_done)
        return;

      // stretch the ring clock and queue the request
      if (ring_queue.size() != 0 || outstanding >= 0)
        fail($sformatf("bench: the ring is busy when the write for cycle %0d is due", target));
      @(posedge ring_clk);
      ring_edge = $realtime;
      #(RING_DRIVE + 1.0);
      aim = cycle_end(target) - (real'(CLAIM_EDGES) - 0.5) * core_edge_period - 4.0 * 2.0 * RING_HALF;
      delay = aim - ring_edge - 2.0 * RING_HALF;
      if (delay < 0.0) begin
        fail($sformatf("bench: the write for cycle %0d cannot be timed, %.3f ns late", target, -delay));
        delay = 0.0;
      end
      idle = int'($floor(delay / (2.0 * RING_HALF)));
      ring_hold = delay - real'(idle) * 2.0 * RING_HALF;
      ring_idle_items(idle);
      ring_request(1'b1, node, register, data, PACKET_ANSWER, tag);
      ring_answer(tag, status, value);

      // check the claim cycle from the edge that sent word 0
      claimed = claim_cycle(packet_sent_time[tag] - RING_DRIVE);
      if (claimed != target)
        fail($sformatf("bench: the write for cycle %0d is claimed in cycle %0d", target, claimed));
      if (status != STATUS_OK)
        fail($sformatf("write of %04h to node %0d register %02h for cycle %0d answered with status %0d", data, node, register,
                       target, status));
      $display("cycle %0d: write of %04h to node %0d register %02h sent in cycle %0d, claimed in cycle %0d, answered in cycle %0d",
               bench_cycle, data, node, register, packet_sent_core[tag] - cycle0, claimed, answer_core[tag] - cycle0);
    end
  endtask

  // after the traffic

  task automatic check_outputs_done();
    for (int link = 0; link < 2; link++)
      if (tx_index[link] != tx_count[link])
        fail($sformatf("case %s: %0d of %0d tx%0d words checked", case_name, tx_index[link], tx_count[link], link));
    $display("case %s: %0d and %0d output words checked", case_name, tx_index[0], tx_index[1]);
  endtask

  // Hold the core in reset while the next case is loaded, so that it starts
  // from a clean core. The bench state of the traffic starts afresh.
  task automatic next_case(input string name);
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b0;
    $display("core reset asserted before case %s", name);
    repeat (8)
      @(posedge core_clk);
    case_request = 1'b0;
    case_started = 1'b0;
    case_done = 1'b0;
    bench_cycle = -1;
    control_asserted = 0;
    control_released = 0;
    tx_index = '{0, 0};
    rx_first_header.delete();
    rx_last_header = -1000;
    rx_window_start = -1;
    case_name = name;
    case_folder = {case_root, "/", name};
    load_case();
    set_deadline();
    @(posedge core_clk);
    #(core_drive);
    core_rst_n = 1'b1;
    ring_drain(6);
    $display("core reset released");
  endtask

  task automatic check_counters();
    logic [3:0] node;
    logic [7:0] register;
    logic [15:0] expected;
    logic [15:0] value;
    int checked;
    int skipped;
    int low;
    int high;
    checked = 0;
    skipped = 0;
    for (int index = 0; index < counter_count; index++) begin
      node = counter_lines[index][31:28];
      register = counter_lines[index][23:16];
      expected = counter_lines[index][15:0];
      if (two_sets && node != NODE_TOP) begin
        skipped = skipped + 1;
        continue;
      end
      ring_read(node, register, value);
      checked = checked + 1;
      if (test_name == "overflow_clear" && overflow_register(node, register) && clear_waiting[overflow_counter(node, register)]) begin
        clear_waiting[overflow_counter(node, register)] = 1'b0;
        resolve_clear(clear_pending[overflow_counter(node, register)], int'(value), bench_cycle);
        continue;
      end
      if (test_name == "ring" && node == 4'd1 && register == REG_OVERFLOW + 8'(cleared_region)) begin
        low = overflow_between(cleared_until, case_cycles);
        high = overflow_between(cleared_from, case_cycles);
        if (value < low || value > high)
          fail($sformatf("OVERFLOW_0_%0d reads %0d at the end, expected %0d to %0d after its clear", cleared_region, value, low, high));
        continue;
      end
      if (value !== expected)
        fail($sformatf("node %0d register %02h reads %04h after the traffic, expected %04h", node, register, value, expected));
    end
    if (skipped != 0)
      $display("%0d partition registers left out, since the switch to set B falls at no fixed event", skipped);
    $display("counters checked: %0d registers", checked);
  endtask

  task automatic check_set_b();
    if (frame_sets[0].size() != 0 || frame_sets[1].size() != 0)
      fail("the output links ended with unmatched frames");
    if (set_a_events == 0 || set_b_events == 0)
      fail($sformatf("events: %0d with set A, %0d with set B; the sets must switch exactly once", set_a_events, set_b_events));
    $display("events: %0d with set A, %0d with set B, %0d alike under both", set_a_events, set_b_events, set_both_events);
    for (int part = 0; part < PARTITIONS; part++)
      for (int index = 0; index < 3; index++) begin
        ring_expect(4'(1 + part), REG_BOUNDARY + 8'(index), 16'(boundary_expected[part][index]));
        ring_expect(4'(1 + part), REG_ACTIVE + 8'(index), 16'(boundary_expected[part][index]));
      end
    $display("shadow and active boundaries hold set B");
  endtask

  task automatic report_figures();
    int spacing;
    if (tx_headers < 2) begin
      fail("fewer than two output headers, so no event spacing was measured");
      return;
    end
    spacing = tx_last_header - tx_first_header;
    if (spacing % (tx_headers - 1) == 0)
      $display("FIGURE event_cycles %0d", spacing / (tx_headers - 1));
    else
      $display("FIGURE event_cycles %.2f", real'(spacing) / real'(tx_headers - 1));
    if (latency_max < 0)
      fail("no event was seen both at rx and at tx, so no latency was measured");
    else
      $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("FIGURE cycles %0d", core_cycle);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end

    // hold the caller until the simulation stops
    forever
      #(1000.0);
  endtask

  // watchdog

  task automatic set_deadline();
    real limit;
    limit = (real'(case_cycles) + 6000.0 + 160.0 * real'(config_count + config_b_count + counter_count + 2 * control_count +
                                                       traffic_write_count)) * core_period;
    if (test_name == "ring" || test_name == "ring_reset")
      limit = limit + 40000.0;
    if (test_name == "core_reset")
      limit = limit + 20000.0 + 160.0 * real'(3 * COUNTERS) * core_period;
    if (test_name == "overflow_clear")
      limit = limit + 300000.0;
    deadline = $realtime + limit;
  endtask

  initial begin : watchdog
    forever begin
      #(1000.0);
      if (deadline > 0.0 && $realtime > deadline) begin
        fail($sformatf("watchdog: case %s did not end by %.0f ns", case_name, deadline));
        finish_run();
      end
    end
  end

  // clocks

  task automatic start_clocks();
    real high;
    real low;
    real hold;
    high = real'(int'(core_period * 500.0)) / 1000.0;
    low = core_period - high;
    core_drive = core_period / 5.0;
    fork
      forever begin
        #(low);
        core_clk = 1'b1;
        #(high);
        core_clk = 1'b0;
      end
      begin
        #(RING_PHASE);
        forever begin
          ring_clk = 1'b1;
          #(RING_HALF);
          ring_clk = 1'b0;
          #(RING_HALF);

          // stretch the low phase once when asked
          if (ring_hold > 0.0) begin
            hold = ring_hold;
            ring_hold = 0.0;
            #(hold);
          end
        end
      end
    join_none
  endtask

  // main sequence

  initial begin : main
    string cases [$];
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.485;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case_dir=%s", case_root))
      case_root = "tests/cases";
    case (test_name)
      "workload", "overflow", "errors", "links", "identity", "boundaries", "order", "core_reset", "random", "relock_slot":
        cases = '{test_name};
      "lock":
        cases = '{"lock", "relock_slot"};
      "ring", "ring_reset":
        cases = '{"workload"};
      "overflow_clear":
        cases = '{"overflow"};
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    case_name = cases[0];
    case_folder = {case_root, "/", case_name};
    two_sets = test_name == "boundaries";
    $display("test %s, core clock %.3f ns, ring clock %.1f ns", test_name, core_period, 2.0 * RING_HALF);
    start_clocks();
    load_case();
    set_deadline();
    if (test_name == "ring")
      mark_overflows();
    if (test_name == "overflow_clear")
      plan_clears();

    // reset, check what needs an idle core
    reset_both();
    if (test_name == "core_reset")
      core_reset_preamble();
    if (test_name == "ring")
      ring_preamble();

    foreach (cases[index]) begin
      if (index > 0)
        next_case(cases[index]);

      // configure, run the traffic and its ring activity
      write_lines(config_lines, config_count, "configuration");
      $display("configuration done");
      case_request = 1'b1;
      wait (case_started);
      case (test_name)
        "ring": ring_scenario();
        "ring_reset": ring_reset_scenario();
        "boundaries": boundaries_scenario();
        "overflow_clear": clear_during_case();
        default:
          if (case_name == "relock_slot")
            relock_scenario();
          else
            probe_case_resets();
      endcase
      wait (case_done);

      // check the counters
      check_outputs_done();
      check_counters();
    end

    // report
    if (test_name == "overflow_clear")
      clear_checks();
    if (two_sets)
      check_set_b();
    if (test_name == "workload")
      report_figures();
    finish_run();
  end

endmodule
