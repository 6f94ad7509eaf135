--- tb/rds_tb.sv
+++ tb/rds_tb.sv
@@ -8,12 +8,13 @@
   localparam int LINKS = 12;
   localparam int RANKS = 12;
   localparam int PARTITIONS = 4;
-  localparam int MAX_CYCLES = 16384;
+  localparam int MAX_CYCLES = 24576;
   localparam int MAX_WORDS = 8192;
   localparam int MAX_LINES = 1024;
   localparam int MAX_PACKETS = 4096;
   localparam int MAX_ERRORS = 20;
   localparam int COUNTERS = 8 * LINKS + 12 * PARTITIONS;
+  localparam int OVERFLOWS = 12 * PARTITIONS;
 
   // timing
   localparam real RING_HALF = 25.0;
@@ -22,6 +23,15 @@
   localparam int ANSWER_TIMEOUT = 100;
   localparam int WINDOW_CYCLES = 60;
 
+  // A clear is aimed at this window cycle of a test burst. Its delay from
+  // the request's first word, in pin cycles, starts from the guess and is
+  // measured again at every clear whose cycle is found.
+  localparam int CLEAR_AIM = 21;
+  localparam int CLEAR_DELAY_GUESS = 25;
+  localparam int BURST_CLEAR = 0;
+  localparam int BURST_READ = 1;
+  localparam int BURST_WRITE = 2;
+
   // case file markers
   localparam logic [31:0] END_LINE = 32'hFFFF_FFFF;
   localparam logic [95:0] END_WORD = {96{1'b1}};
@@ -47,6 +57,7 @@
   localparam logic [7:0] REG_BOUNDARY = 8'h00;
   localparam logic [7:0] REG_ACTIVE = 8'h03;
   localparam logic [7:0] REG_OVERFLOW = 8'h10;
+  localparam logic [7:0] REG_OVERFLOW_CLEAR = 8'h30;
   localparam logic [15:0] COMMAND_RELOCK = 16'h0001;
   localparam logic [15:0] COMMAND_APPLY = 16'h0002;
   localparam logic [15:0] STATUS_LOCKED = 16'h0001;
@@ -218,6 +229,30 @@
   int cleared_from = 0;
   int cleared_until = 0;
 
+  // read-and-clear aliases
+  typedef struct packed {
+    int counter;
+    int start_value;
+    int known;
+    int first;
+    int last;
+    int value;
+  } clear_t;
+  int traffic_cycles = 0;
+  int traffic_lock = 0;
+  int lock_event = 0;
+  logic [15:0] crc_table [256];
+  logic [OVERFLOWS-1:0] increments [MAX_CYCLES];
+  int counter_value [OVERFLOWS];
+  int counter_known [OVERFLOWS];
+  clear_t clear_pending [OVERFLOWS];
+  bit clear_waiting [OVERFLOWS];
+  int clear_delay [PARTITIONS];
+  int clear_delay_low [PARTITIONS];
+  int clear_delay_high [PARTITIONS];
+  int outcome_counts [3] = '{0, 0, 0};
+  int clears_resolved = 0;
+
   // expected boundaries per partition
   logic [8:0] boundary_expected [PARTITIONS][3];
 
@@ -330,6 +365,7 @@
       fail($sformatf("%s/cycles.hex gives %0d cycles, outside 1 to %0d", case_folder, case_cycles, MAX_CYCLES - 1));
       finish_run();
     end
+    traffic_cycles = case_cycles;
     $readmemh({case_folder, "/rx.hex"}, rx_lines);
     $readmemh({case_folder, "/tx0.hex"}, tx0_lines);
     $readmemh({case_folder, "/tx1.hex"}, tx1_lines);
@@ -375,7 +411,7 @@
     logic [419:0] line;
     bit header_seen;
     int event_number;
-    line = cycle < case_cycles ? rx_lines[cycle] : '0;
+    line = cycle < traffic_cycles ? rx_lines[cycle] : '0;
     header_seen = 1'b0;
     for (int link = 0; link < LINKS; link++) begin
       rx_valid[link] = line[35 * link + 34];
@@ -1376,6 +1412,752 @@
     ring_write(4'd2, REG_BOUNDARY + 8'd1, 16'(boundary_expected[1][1]), STATUS_OK);
   endtask
 
+  // read-and-clear run
+
+  function automatic logic [3:0] overflow_node(input int counter);
+    return 4'(1 + counter / 12);
+  endfunction
+
+  function automatic logic [7:0] overflow_offset(input int counter);
+    return 8'(counter % 12);
+  endfunction
+
+  function automatic bit overflow_register(input logic [3:0] node, input logic [7:0] register);
+    return node >= 4'd1 && node <= 4'd4 && register >= REG_OVERFLOW && register < REG_OVERFLOW + 8'd12;
+  endfunction
+
+  function automatic int overflow_counter(input logic [3:0] node, input logic [7:0] register);
+    return 12 * (int'(node) - 1) + int'(register - REG_OVERFLOW);
+  endfunction
+
+  function automatic string alias_name(input int counter);
+    return $sformatf("partition %0d OVERFLOW_CLR_%0d_%0d", counter / 12, counter % 12 / 4, counter % 4);
+  endfunction
+
+  function automatic string counter_name(input int counter);
+    return $sformatf("partition %0d OVERFLOW_%0d_%0d", counter / 12, counter % 12 / 4, counter % 4);
+  endfunction
+
+  function automatic int saturated(input int value);
+    return value > 32'hFFFF ? 32'hFFFF : value;
+  endfunction
+
+  function automatic int count_marks(input int counter, input int first, input int last);
+    int count;
+    count = 0;
+    for (int cycle = first < 0 ? 0 : first; cycle <= last && cycle < MAX_CYCLES; cycle++)
+      if (increments[cycle][counter])
+        count = count + 1;
+    return count;
+  endfunction
+
+  function automatic int counter_at(input int counter, input int cycle);
+    return saturated(counter_value[counter] + count_marks(counter, counter_known[counter] + 1, cycle));
+  endfunction
+
+  function automatic void forget_counters();
+    for (int counter = 0; counter < OVERFLOWS; counter++) begin
+      counter_value[counter] = 0;
+      counter_known[counter] = bench_cycle;
+    end
+  endfunction
+
+  // mark overflowing objects, windows from the lock
+  function automatic void mark_traffic(input int first, input int last);
+    bit started [LINKS];
+    bit open [LINKS];
+    int received [LINKS];
+    int counts [LINKS][4];
+    int window_cycle;
+    logic [34:0] lane;
+    logic signed [8:0] eta;
+    int region;
+    for (int cycle = first; cycle <= last && cycle < MAX_CYCLES; cycle++) begin
+      increments[cycle] = '0;
+      if (cycle < traffic_lock)
+        continue;
+      window_cycle = (cycle - traffic_lock) % WINDOW_CYCLES;
+      for (int link = 0; link < LINKS; link++) begin
+        if (window_cycle == 0) begin
+          started[link] = 1'b0;
+          open[link] = 1'b0;
+          received[link] = 0;
+          for (int index = 0; index < 4; index++)
+            counts[link][index] = 0;
+        end
+        lane = rx_lines[cycle][35 * link +: 35];
+        if (!lane[34])
+          continue;
+        if (!started[link])
+          open[link] = lane[33:32] == 2'b10 && window_cycle <= 3;
+        else if (lane[33:32] != 2'b00)
+          open[link] = 1'b0;
+        started[link] = 1'b1;
+        if (!open[link] || lane[33:32] != 2'b00 || window_cycle == WINDOW_CYCLES - 1)
+          continue;
+        received[link] = received[link] + 1;
+        if (received[link] > 52) begin
+          open[link] = 1'b0;
+          continue;
+        end
+        eta = lane[21:13];
+        region = (eta >= -9'sd128 ? 1 : 0) + (eta >= 9'sd0 ? 1 : 0) + (eta >= 9'sd128 ? 1 : 0);
+        counts[link][region] = counts[link][region] + 1;
+        if (counts[link][region] > 12)
+          increments[cycle][12 * (link / 3) + 4 * (link % 3) + region] = 1'b1;
+      end
+    end
+  endfunction
+
+  // find the header the timer locks to
+  task automatic find_lock();
+    int noted;
+    logic [34:0] lane;
+    noted = -1;
+    for (int cycle = 0; cycle < case_cycles; cycle++)
+      for (int link = 0; link < LINKS; link++) begin
+        lane = rx_lines[cycle][35 * link +: 35];
+        if (!lane[34] || lane[33:32] != 2'b10)
+          continue;
+        if (noted < 0) begin
+          noted = int'(lane[31:20]);
+        end else if (int'(lane[31:20]) == (noted + 1) % 4096) begin
+          traffic_lock = cycle;
+          lock_event = int'(lane[31:20]);
+          return;
+        end
+        break;
+      end
+    fail("the overflow case never locks the timer");
+    finish_run();
+  endtask
+
+  task automatic plan_clears();
+    logic [3:0] node;
+    logic [7:0] register;
+    int counter;
+    int predicted;
+    find_lock();
+    fill_crc_table();
+
+    // clear the marks past the case
+    for (int cycle = 0; cycle < MAX_CYCLES; cycle++)
+      increments[cycle] = '0;
+    mark_traffic(0, case_cycles - 1);
+    traffic_cycles = MAX_CYCLES;
+
+    // start from the configuration's loads
+    forget_counters();
+    for (int counter_index = 0; counter_index < OVERFLOWS; counter_index++) begin
+      counter_known[counter_index] = -1;
+      clear_waiting[counter_index] = 1'b0;
+    end
+    for (int index = 0; index < config_count; index++) begin
+      node = config_lines[index][31:28];
+      register = config_lines[index][23:16];
+      if (overflow_register(node, register))
+        counter_value[overflow_counter(node, register)] = int'(config_lines[index][15:0]);
+    end
+    for (int partition = 0; partition < PARTITIONS; partition++) begin
+      clear_delay[partition] = CLEAR_DELAY_GUESS;
+      clear_delay_low[partition] = 1000;
+      clear_delay_high[partition] = -1000;
+    end
+
+    // check the marks against the counts of the case
+    for (int index = 0; index < counter_count; index++) begin
+      node = counter_lines[index][31:28];
+      register = counter_lines[index][23:16];
+      if (!overflow_register(node, register))
+        continue;
+      counter = overflow_counter(node, register);
+      predicted = counter_at(counter, case_cycles - 1);
+      if (predicted != int'(counter_lines[index][15:0]))
+        fail($sformatf("bench: the marked increments give %s %04h, counters.hex %04h", counter_name(counter), predicted,
+                       counter_lines[index][15:0]));
+    end
+    predicted = 0;
+    for (int counter_index = 0; counter_index < OVERFLOWS; counter_index++)
+      predicted = predicted + count_marks(counter_index, 0, case_cycles - 1);
+    $display("%0d overflow increments marked in the case, timer lock in cycle %0d with event %03h", predicted, traffic_lock, lock_event);
+  endtask
+
+  // traffic of the test windows
+
+  function automatic int window_event(input int start);
+    return (lock_event + (start - traffic_lock) / WINDOW_CYCLES) % 4096;
+  endfunction
+
+  // byte table of the frame CRC
+  function automatic void fill_crc_table();
+    logic [15:0] crc;
+    for (int index = 0; index < 256; index++) begin
+      crc = 16'(index << 8);
+      for (int position = 0; position < 8; position++)
+        crc = {crc[14:0], 1'b0} ^ (crc[15] ? 16'h1021 : 16'h0000);
+      crc_table[index] = crc;
+    end
+  endfunction
+
+  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [31:0] payload);
+    logic [15:0] result;
+    result = crc;
+    for (int position = 24; position >= 0; position = position - 8)
+      result = {result[7:0], 8'h00} ^ crc_table[result[15:8] ^ payload[position +: 8]];
+    return result;
+  endfunction
+
+  function automatic logic [31:0] region_object(input int region, input int serial);
+    logic [8:0] eta;
+    eta = 9'(-200 + 120 * region + serial % 40);
+    return {10'(389 * serial + 17), eta, 9'(7 * serial), 4'(serial)};
+  endfunction
+
+  function automatic void put_word(input int link, input int cycle, input logic [33:0] word);
+    rx_lines[cycle][35 * link +: 35] = {1'b1, word};
+  endfunction
+
+  // A frame fills its region with twelve objects and then overflows it in
+  // every cycle (pattern 0) or every other cycle (pattern 1 or 2).
+  function automatic void send_frame(input int link, input int start, input int region, input int pattern);
+    logic [31:0] header;
+    logic [31:0] payload;
+    logic [15:0] crc;
+    int object_region;
+    int index;
+    header = {12'(window_event(start)), 4'(link), 10'd0, 6'd52};
+    crc = crc_step(16'hFFFF, header);
+    put_word(link, start, {2'b10, header});
+    for (int cycle = start + 1; cycle <= start + 52; cycle++) begin
+      index = cycle - start - 1;
+      object_region = region;
+      if (index >= 12 && pattern != 0 && index % 2 != pattern - 1)
+        object_region = (region + 1 + index / 2 % 3) % 4;
+      payload = region_object(object_region, cycle + 53 * link);
+      crc = crc_step(crc, payload);
+      put_word(link, cycle, {2'b00, payload});
+    end
+    put_word(link, start + 53, {2'b01, 16'h0000, crc});
+  endfunction
+
+  function automatic int counter_link(input int counter);
+    return 3 * (counter / 12) + counter % 12 / 4;
+  endfunction
+
+  // find the next window with time to send
+  task automatic plan_window(input int lead, output int start);
+    start = traffic_lock + (bench_cycle + 2 - traffic_lock + WINDOW_CYCLES - 1) / WINDOW_CYCLES * WINDOW_CYCLES;
+    while (start + lead < bench_cycle + 2)
+      start = start + WINDOW_CYCLES;
+    if (start + WINDOW_CYCLES >= MAX_CYCLES) begin
+      fail($sformatf("bench: no room for a test window after cycle %0d", bench_cycle));
+      finish_run();
+    end
+  endtask
+
+  task automatic wait_bench(input int cycle);
+    while (bench_cycle < cycle)
+      @(posedge core_clk);
+  endtask
+
+  // accesses
+
+  // Six cycles before the request cover the receiver and mapper stages.
+  task automatic timed_access(input bit write, input int counter, input logic [7:0] base, input logic [15:0] data,
+                              output logic [3:0] status, output logic [15:0] value, output int first, output int last);
+    int tag;
+    string name;
+    ring_request(write, overflow_node(counter), base + overflow_offset(counter), data, PACKET_ANSWER, tag);
+    ring_answer(tag, status, value);
+    first = packet_sent_core[tag] - cycle0 - 6;
+    last = answer_core[tag] - cycle0;
+    name = base == REG_OVERFLOW_CLEAR ? alias_name(counter) : counter_name(counter);
+    if (status != STATUS_OK && write)
+      fail($sformatf("write of %04h to %s answered with status %0d", data, name, status));
+    if (status != STATUS_OK && !write)
+      fail($sformatf("read of %s answered with status %0d", name, status));
+  endtask
+
+  // read a quiet counter
+  task automatic expect_counter(input int counter);
+    logic [3:0] status;
+    logic [15:0] value;
+    int first;
+    int last;
+    int expected;
+    timed_access(1'b0, counter, REG_OVERFLOW, 16'h0000, status, value, first, last);
+    if (count_marks(counter, first, last) != 0)
+      fail($sformatf("bench: %s increments while it is read", counter_name(counter)));
+    expected = counter_at(counter, last);
+    if (status == STATUS_OK && int'(value) != expected)
+      fail($sformatf("%s reads %04h, expected %04h", counter_name(counter), value, expected));
+    counter_value[counter] = expected;
+    counter_known[counter] = last;
+  endtask
+
+  task automatic load_counter(input int counter, input logic [7:0] base, input logic [15:0] data);
+    logic [3:0] status;
+    logic [15:0] value;
+    int first;
+    int last;
+    timed_access(1'b1, counter, base, data, status, value, first, last);
+    if (count_marks(counter, first, last) != 0)
+      fail($sformatf("bench: %s increments while it is written", counter_name(counter)));
+    counter_value[counter] = int'(data);
+    counter_known[counter] = last;
+  endtask
+
+  // Try every pin cycle in which the clear can have run. The value read
+  // holds the increments before that cycle and the count left holds those
+  // after it, so an increment in that cycle is in neither.
+  task automatic resolve_clear(input clear_t clear, input int left, input int settled);
+    int counter;
+    int fits;
+    int found_first;
+    int found_last;
+    int delay;
+    int partition;
+    bit seen [3];
+    string notes;
+    counter = clear.counter;
+    partition = counter / 12;
+    fits = 0;
+    found_first = 0;
+    found_last = 0;
+    seen = '{1'b1, 1'b1, 1'b1};
+    for (int cycle = clear.first > clear.known + 1 ? clear.first : clear.known + 1; cycle <= clear.last; cycle++) begin
+      if (cycle < 1)
+        continue;
+      if (saturated(clear.start_value + count_marks(counter, clear.known + 1, cycle - 1)) != clear.value)
+        continue;
+      if (count_marks(counter, cycle + 1, settled) != left)
+        continue;
+      if (fits == 0)
+        found_first = cycle;
+      found_last = cycle;
+      fits = fits + 1;
+      seen[0] = seen[0] & increments[cycle - 1][counter];
+      seen[1] = seen[1] & increments[cycle][counter];
+      seen[2] = seen[2] & increments[cycle + 1][counter];
+    end
+    counter_value[counter] = left;
+    counter_known[counter] = settled;
+    if (fits == 0) begin
+      fail($sformatf("%s read %04h from %04h, then %s holds %04h: no clearing cycle in pin cycles %0d to %0d fits",
+                     alias_name(counter), clear.value, clear.start_value, counter_name(counter), left, clear.first, clear.last));
+      return;
+    end
+    clears_resolved = clears_resolved + 1;
+    notes = "";
+    for (int index = 0; index < 3; index++)
+      outcome_counts[index] = outcome_counts[index] + int'(seen[index]);
+    if (seen[0])
+      notes = {notes, ", increment before it read"};
+    if (seen[1])
+      notes = {notes, ", increment in it lost"};
+    if (seen[2])
+      notes = {notes, ", increment after it counted"};
+    if (fits == 1) begin
+      delay = found_first - (clear.first + 6);
+      clear_delay[partition] = delay;
+      if (delay < clear_delay_low[partition])
+        clear_delay_low[partition] = delay;
+      if (delay > clear_delay_high[partition])
+        clear_delay_high[partition] = delay;
+      $display("cycle %0d: %s read %04h, %0d left after it: clear in pin cycle %0d, %0d after the request%s", bench_cycle,
+               alias_name(counter), clear.value, left, found_first, delay, notes);
+    end else begin
+      $display("cycle %0d: %s read %04h, %0d left after it: clear in pin cycles %0d to %0d%s", bench_cycle,
+               alias_name(counter), clear.value, left, found_first, found_last, notes);
+    end
+  endtask
+
+  task automatic send_clear(input int counter, output clear_t clear);
+    logic [3:0] status;
+    logic [15:0] value;
+    clear.counter = counter;
+    clear.start_value = counter_value[counter];
+    clear.known = counter_known[counter];
+    timed_access(1'b0, counter, REG_OVERFLOW_CLEAR, 16'h0000, status, value, clear.first, clear.last);
+    clear.value = int'(value);
+  endtask
+
+  // clear the busiest counter of a window, partitions in turn
+  task automatic clear_during_case();
+    int best;
+    int most;
+    int marks;
+    int aim;
+    int seen;
+    int turn;
+    clear_t clear;
+    turn = 0;
+    for (int start = traffic_lock; start + WINDOW_CYCLES <= case_cycles; start = start + WINDOW_CYCLES) begin
+      best = -1;
+      most = 7;
+      for (int counter = 12 * turn; counter < 12 * turn + 12; counter++) begin
+        marks = count_marks(counter, start, start + WINDOW_CYCLES - 1);
+        if (!clear_waiting[counter] && marks > most) begin
+          best = counter;
+          most = marks;
+        end
+      end
+      if (best < 0)
+        continue;
+      seen = 0;
+      aim = start;
+      for (int cycle = start; seen < (most + 1) / 2; cycle++)
+        if (increments[cycle][best]) begin
+          seen = seen + 1;
+          aim = cycle;
+        end
+      if (aim - clear_delay[turn] <= bench_cycle)
+        continue;
+      wait_cycle(aim - clear_delay[turn]);
+      if (case_done)
+        break;
+      send_clear(best, clear);
+      clear_pending[best] = clear;
+      clear_waiting[best] = 1'b1;
+      $display("cycle %0d: %s read %04h among %0d increments of its window", bench_cycle, alias_name(best), clear.value, most);
+      turn = (turn + 1) % PARTITIONS;
+    end
+  endtask
+
+  // The neighbour's counter, on another link, takes an increment in every
+  // cycle around the access, and the target's count is read after its burst.
+  task automatic burst(input int kind, input int target, input int neighbour, input int pattern, input logic [15:0] data,
+                       output logic [15:0] value);
+    int start;
+    int lead;
+    int counter;
+    int first;
+    int settled;
+    int fits;
+    int low;
+    int high;
+    logic [3:0] status;
+    logic [15:0] left;
+    clear_t clear;
+    lead = CLEAR_AIM - clear_delay[target / 12];
+    plan_window(lead, start);
+    for (int index = 0; index < 2; index++) begin
+      counter = index == 0 ? target : neighbour;
+      if (counter >= 0)
+        send_frame(counter_link(counter), start, counter % 4, index == 0 ? pattern : 0);
+    end
+    mark_traffic(start, start + WINDOW_CYCLES - 1);
+
+    // access in the burst, count after it
+    wait_bench(start + lead);
+    clear.counter = target;
+    clear.start_value = counter_value[target];
+    clear.known = counter_known[target];
+    timed_access(kind == BURST_WRITE, target, kind == BURST_READ ? REG_OVERFLOW : REG_OVERFLOW_CLEAR, data, status, value,
+                 clear.first, clear.last);
+    clear.value = int'(value);
+    wait_bench(start + WINDOW_CYCLES);
+    timed_access(1'b0, target, REG_OVERFLOW, 16'h0000, status, left, first, settled);
+    if (count_marks(target, first, settled) != 0)
+      fail($sformatf("bench: %s increments while its count is read", counter_name(target)));
+
+    case (kind)
+      BURST_CLEAR:
+        resolve_clear(clear, int'(left), settled);
+
+      // check the bounds, nothing lost
+      BURST_READ: begin
+        low = counter_at(target, clear.first - 1);
+        high = counter_at(target, clear.last);
+        if (int'(value) < low || int'(value) > high || count_marks(target, clear.first, clear.last) == 0)
+          fail($sformatf("%s reads %04h in its burst, expected %04h to %04h with increments between", counter_name(target),
+                         value, low, high));
+        if (int'(left) != counter_at(target, settled))
+          fail($sformatf("%s holds %04h after a read in its burst, expected %04h", counter_name(target), left,
+                         counter_at(target, settled)));
+        $display("cycle %0d: %s read %04h in its burst and kept every increment, %04h after it", bench_cycle,
+                 counter_name(target), value, left);
+      end
+
+      // find a write cycle that fits
+      BURST_WRITE: begin
+        fits = 0;
+        for (int cycle = clear.first; cycle <= clear.last; cycle++)
+          if (saturated(int'(data) + count_marks(target, cycle + 1, settled)) == int'(left))
+            fits = fits + 1;
+        if (fits == 0)
+          fail($sformatf("%s written with %04h in its burst holds %04h, which no write cycle gives", alias_name(target),
+                         data, left));
+        $display("cycle %0d: %s written with %04h in its burst, %04h after it", bench_cycle, alias_name(target), data, left);
+      end
+    endcase
+    counter_value[target] = int'(left);
+    counter_known[target] = settled;
+  endtask
+
+  // alias requests answered BUSY
+  task automatic clear_busy();
+    int request;
+    int busy;
+    logic [3:0] status;
+    logic [15:0] value;
+    load_counter(7, REG_OVERFLOW_CLEAR, 16'h0ACE);
+    load_counter(19, REG_OVERFLOW, 16'h0135);
+    ring_request(1'b0, overflow_node(19), REG_OVERFLOW + overflow_offset(19), 16'h0000, PACKET_ANSWER, request);
+    ring_refuse(request_words(KIND_READ, 6'd0, overflow_node(7), REG_OVERFLOW_CLEAR + overflow_offset(7), 16'h5A5A), STATUS_BUSY, busy);
+    ring_answer(request, status, value);
+    if (status != STATUS_OK || value != 16'h0135)
+      fail($sformatf("%s read before a refused request answered status %0d value %04h", counter_name(19), status, value));
+    ring_wait(busy);
+    ring_drain(6);
+    ring_request(1'b0, overflow_node(19), REG_OVERFLOW_CLEAR + overflow_offset(19), 16'h0000, PACKET_ANSWER, request);
+    ring_refuse(request_words(KIND_WRITE, 6'd0, overflow_node(7), REG_OVERFLOW_CLEAR + overflow_offset(7), 16'h0BAD), STATUS_BUSY, busy);
+    ring_answer(request, status, value);
+    if (status != STATUS_OK || value != 16'h0135)
+      fail($sformatf("%s read before a refused request answered status %0d value %04h", alias_name(19), status, value));
+    counter_value[19] = 0;
+    ring_wait(busy);
+    ring_drain(6);
+    expect_counter(7);
+    expect_counter(19);
+    $display("cycle %0d: alias read and write answered BUSY in place left %s at %04h", bench_cycle, counter_name(7), counter_value[7]);
+  endtask
+
+  // unclaimed addresses next to the aliases
+  task automatic clear_addresses();
+    ring_status(1'b0, 4'd1, 8'h3C, 16'h1111, STATUS_ADDRESS);
+    ring_status(1'b1, 4'd4, 8'h3F, 16'h0000, STATUS_ADDRESS);
+    ring_status(1'b0, 4'd2, 8'h2F, 16'h2222, STATUS_ADDRESS);
+    ring_status(1'b1, 4'd3, 8'h40, 16'h0000, STATUS_ADDRESS);
+    ring_status(1'b0, NODE_TOP, 8'h30, 16'h3333, STATUS_ADDRESS);
+    ring_status(1'b1, NODE_TOP, 8'h3B, 16'h0000, STATUS_ADDRESS);
+    ring_status(1'b0, 4'd5, 8'h30, 16'h4444, STATUS_ADDRESS);
+    $display("cycle %0d: accesses next to the aliases answered ADDRESS", bench_cycle);
+  endtask
+
+  // core resets around alias requests
+  task automatic clear_core_resets();
+    int tag;
+    int held;
+    logic [3:0] status;
+    logic [15:0] value;
+
+    // refuse alias requests during the reset
+    @(posedge core_clk);
+    #(core_drive);
+    core_rst_n = 1'b0;
+    ring_drain(3);
+    ring_refuse(request_words(KIND_READ, 6'd0, 4'd2, REG_OVERFLOW_CLEAR + 8'd5, 16'h0F0F), STATUS_RESET, tag);
+    ring_refuse(request_words(KIND_WRITE, 6'd0, 4'd4, REG_OVERFLOW_CLEAR + 8'd11, 16'h4321), STATUS_RESET, tag);
+    ring_wait(tag);
+    ring_drain(2);
+    forget_counters();
+    $display("cycle %0d: alias read and write during the core reset answered RESET in place", bench_cycle);
+
+    // clearing read in the first ring cycle after the release
+    @(posedge core_clk);
+    #(core_drive);
+    core_rst_n = 1'b1;
+    ring_access(1'b0, 4'd3, REG_OVERFLOW_CLEAR + 8'd6, 16'h0000, status, value);
+    if (status == STATUS_OK && value != 16'h0000)
+      fail($sformatf("first alias read after the core reset returns %04h", value));
+    if (status != STATUS_OK && status != STATUS_RESET)
+      fail($sformatf("first alias read after the core reset answered with status %0d", status));
+    $display("cycle %0d: alias read in the first ring cycle after the core reset answered with status %0d", bench_cycle, status);
+    ring_drain(4);
+    for (int counter = 0; counter < OVERFLOWS; counter++)
+      ring_expect(overflow_node(counter), REG_OVERFLOW_CLEAR + overflow_offset(counter), 16'h0000);
+    $display("cycle %0d: every alias reads zero after the core reset", bench_cycle);
+
+    // alias write in the first ring cycle after a short reset
+    load_counter(0, REG_OVERFLOW_CLEAR, 16'h2468);
+    @(posedge core_clk);
+    #(core_drive);
+    core_rst_n = 1'b0;
+    ring_drain(3);
+    @(posedge core_clk);
+    #(core_drive);
+    core_rst_n = 1'b1;
+    forget_counters();
+    ring_access(1'b1, 4'd2, REG_OVERFLOW_CLEAR + 8'd0, 16'h1357, status, value);
+    if (status != STATUS_OK && status != STATUS_RESET)
+      fail($sformatf("first alias write after the core reset answered with status %0d", status));
+    ring_drain(4);
+    ring_expect(4'd2, REG_OVERFLOW + 8'd0, status == STATUS_OK ? 16'h1357 : 16'h0000);
+    $display("cycle %0d: alias write in the first ring cycle after the core reset answered with status %0d", bench_cycle, status);
+
+    // first write that runs after the reset
+    ring_write(4'd2, REG_OVERFLOW_CLEAR + 8'd1, 16'h2244, STATUS_OK);
+    ring_expect(4'd2, REG_OVERFLOW_CLEAR + 8'd1, 16'h2244);
+    ring_expect(4'd2, REG_OVERFLOW + 8'd1, 16'h0000);
+    ring_expect(4'd1, REG_OVERFLOW + 8'd0, 16'h0000);
+
+    // Pulse the core reset for 20 ns while the bridge holds a clearing read,
+    // once just after the request is taken and once a ring cycle later.
+    for (int delay = 0; delay < 2; delay++) begin
+      load_counter(33 + delay, REG_OVERFLOW_CLEAR, 16'h0F0F);
+      ring_request(1'b0, overflow_node(33 + delay), REG_OVERFLOW_CLEAR + overflow_offset(33 + delay), 16'h0000, PACKET_ANSWER, held);
+      while (!packet_whole[held])
+        @(posedge ring_clk);
+      repeat (delay + 1)
+        @(posedge ring_clk);
+      #10.0;
+      if (answer_seen[held]) begin
+        ring_answer(held, status, value);
+        if (status != STATUS_OK || value != 16'h0F0F)
+          fail($sformatf("held alias read answered status %0d value %04h before the core reset", status, value));
+        $display("cycle %0d: held alias read answered before the core reset pulse", bench_cycle);
+      end else begin
+        core_rst_n = 1'b0;
+        #20.0;
+        core_rst_n = 1'b1;
+        ring_answer(held, status, value);
+        if (status != STATUS_RESET)
+          fail($sformatf("alias read held during a 20 ns core reset answered with status %0d, expected RESET", status));
+        $display("cycle %0d: alias read held during a 20 ns core reset answered with status %0d", bench_cycle, status);
+      end
+      ring_drain(4);
+      ring_expect(overflow_node(33 + delay), REG_OVERFLOW + overflow_offset(33 + delay), 16'h0000);
+    end
+    forget_counters();
+  endtask
+
+  // ring resets while a clearing read is held
+  task automatic clear_ring_resets();
+    int delays [7] = '{-1, 0, 1, 2, 3, 5, 8};
+    int counter;
+    int tag;
+    int lost;
+    int cleared;
+    logic [15:0] loaded;
+    logic [15:0] value;
+    logic [3:0] status;
+    string outcome;
+    cleared = 0;
+    foreach (delays[attempt]) begin
+      counter = 7 * attempt + 3;
+      loaded = 16'(16'h1111 * (attempt + 1) + 16'h0100);
+      load_counter(counter, REG_OVERFLOW_CLEAR, loaded);
+      ring_request(1'b0, overflow_node(counter), REG_OVERFLOW_CLEAR + overflow_offset(counter), 16'h0000, PACKET_MAYBE, tag);
+      if (delays[attempt] < 0) begin
+        void'(ring_queue.pop_back());
+        ring_push(1'b0, 1'b1, 16'h0000, NO_TAG, 2'd0);
+        ring_reset_items(1);
+      end else begin
+        ring_idle_items(delays[attempt]);
+        ring_reset_items(2);
+      end
+      ring_packet(request_words(KIND_READ, 6'd0, NODE_TOP, REG_RANKS, 16'h0000), '0, PACKET_LOST, lost);
+      ring_idle_items(4);
+      ring_read(overflow_node(counter), REG_OVERFLOW + overflow_offset(counter), value);
+      if (value != loaded && (value != 16'h0000 || delays[attempt] < 0))
+        fail($sformatf("%s read across a ring reset %0d ring cycles after it leaves %04h, loaded with %04h", alias_name(counter),
+                       delays[attempt], value, loaded));
+      if (answer_seen[tag] && answer_words[tag][15:0] != loaded)
+        fail($sformatf("%s read across a ring reset answered %s", alias_name(counter), packet_text(answer_words[tag])));
+      outcome = "unchanged";
+      if (value == 16'h0000) begin
+        cleared = cleared + 1;
+        outcome = "cleared";
+      end
+      if (answer_seen[tag])
+        outcome = {outcome, ", answer seen"};
+      else
+        outcome = {outcome, ", answer lost"};
+      $display("cycle %0d: ring reset %0d ring cycles after a held clearing read: counter %s", bench_cycle, delays[attempt], outcome);
+    end
+    if (cleared == 0)
+      fail("no clearing read ran across a ring reset");
+
+    // clearing read in the third ring cycle after the release
+    load_counter(47, REG_OVERFLOW_CLEAR, 16'hC0DE);
+    ring_reset_items(2);
+    ring_idle_items(2);
+    ring_request(1'b0, overflow_node(47), REG_OVERFLOW_CLEAR + overflow_offset(47), 16'h0000, PACKET_ANSWER, tag);
+    ring_answer(tag, status, value);
+    if (status != STATUS_OK || value != 16'hC0DE)
+      fail($sformatf("alias read in the third ring cycle after a ring reset answered status %0d value %04h", status, value));
+    ring_expect(overflow_node(47), REG_OVERFLOW + overflow_offset(47), 16'h0000);
+    $display("cycle %0d: alias read in the third ring cycle after a ring reset answered and cleared", bench_cycle);
+  endtask
+
+  task automatic clear_checks();
+    string names [3] = '{"before", "of", "after"};
+    int kind;
+    int target;
+    int neighbour;
+    int pattern;
+    logic [15:0] data;
+    logic [15:0] value;
+
+    // load FFFE and FFFF, read each twice
+    load_counter(23, REG_OVERFLOW_CLEAR, 16'hFFFE);
+    load_counter(30, REG_OVERFLOW, 16'hFFFF);
+    for (int index = 0; index < 4; index++)
+      expect_counter(index % 2 == 0 ? 23 : 30);
+
+    // clear both, then every alias, then read and write in a burst
+    for (int step = 0; step < OVERFLOWS + 4; step++) begin
+      kind = BURST_CLEAR;
+      neighbour = -1;
+      pattern = 1 + step % 2;
+      data = 16'h0000;
+      if (step == 0) begin
+        target = 23;
+        neighbour = 30;
+      end else if (step == 1) begin
+        target = 30;
+      end else if (step < OVERFLOWS + 2) begin
+        target = step - 2;
+        neighbour = 12 * (target / 12) + 4 * ((target % 12 / 4 + 1) % 3) + (target + 2) % 4;
+      end else if (step == OVERFLOWS + 2) begin
+        kind = BURST_READ;
+        target = 45;
+        pattern = 0;
+      end else begin
+        kind = BURST_WRITE;
+        target = 14;
+        pattern = 0;
+        data = 16'h7FF0;
+      end
+      burst(kind, target, neighbour, pattern, data, value);
+      if (step < 2 && value != 16'hFFFF)
+        fail($sformatf("%s saturated in its burst reads %04h", alias_name(target), value));
+    end
+    $display("clears resolved: %0d; increments in the cycle before seen %0d times, in the cycle %0d, after %0d",
+             clears_resolved, outcome_counts[0], outcome_counts[1], outcome_counts[2]);
+    for (int index = 0; index < 3; index++)
+      if (outcome_counts[index] == 0)
+        fail($sformatf("no clear was seen with an increment in the cycle %s the clear", names[index]));
+    for (int partition = 0; partition < PARTITIONS; partition++)
+      $display("partition %0d: clears %0d to %0d pin cycles after the request", partition, clear_delay_low[partition],
+               clear_delay_high[partition]);
+
+    // clear a counter held at FFFF
+    load_counter(40, REG_OVERFLOW_CLEAR, 16'hFFFF);
+    ring_expect(overflow_node(40), REG_OVERFLOW_CLEAR + overflow_offset(40), 16'hFFFF);
+    counter_value[40] = 0;
+    expect_counter(40);
+    $display("cycle %0d: %s at FFFF read FFFF and left 0000", bench_cycle, alias_name(40));
+
+    // check every counter, load through the aliases
+    clear_busy();
+    clear_addresses();
+    for (int round = 0; round < 3; round++) begin
+      for (int counter = 0; counter < OVERFLOWS; counter++)
+        if (round == 1)
+          load_counter(counter, REG_OVERFLOW_CLEAR, overflow_pattern(counter) ^ 16'h8421);
+        else
+          expect_counter(counter);
+      if (round == 0)
+        $display("cycle %0d: every counter holds its expected count after the bursts", bench_cycle);
+    end
+    $display("cycle %0d: every alias written and read back through OVERFLOW_j_r", bench_cycle);
+
+    clear_core_resets();
+    clear_ring_resets();
+  endtask
+
   // boundary run
 
   task automatic boundaries_scenario();
@@ -1406,6 +2188,11 @@
       end
       ring_read(node, register, value);
       checked = checked + 1;
+      if (test_name == "overflow_clear" && overflow_register(node, register) && clear_waiting[overflow_counter(node, register)]) begin
+        clear_waiting[overflow_counter(node, register)] = 1'b0;
+        resolve_clear(clear_pending[overflow_counter(node, register)], int'(value), bench_cycle);
+        continue;
+      end
       if (test_name == "ring" && node == 4'd1 && register == REG_OVERFLOW + 8'(cleared_region)) begin
         low = overflow_between(cleared_until, case_cycles);
         high = overflow_between(cleared_from, case_cycles);
@@ -1478,6 +2265,8 @@
       limit = limit + 40000.0;
     if (test_name == "core_reset")
       limit = limit + 20000.0 + 160.0 * real'(3 * COUNTERS) * core_period;
+    if (test_name == "overflow_clear")
+      limit = limit + 300000.0;
     #(limit);
     fail($sformatf("watchdog: the run did not end within %.0f ns", limit));
     finish_run();
@@ -1524,6 +2313,8 @@
         case_name = test_name;
       "ring", "ring_reset":
         case_name = "workload";
+      "overflow_clear":
+        case_name = "overflow";
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -1536,6 +2327,8 @@
     load_case();
     if (test_name == "ring")
       mark_overflows();
+    if (test_name == "overflow_clear")
+      plan_clears();
 
     // reset, check what needs an idle core, configure
     reset_both();
@@ -1553,12 +2346,15 @@
       "ring": ring_scenario();
       "ring_reset": ring_reset_scenario();
       "boundaries": boundaries_scenario();
+      "overflow_clear": clear_during_case();
       default: probe_case_resets();
     endcase
     wait (case_done);
 
     // check the counters and report
     check_counters();
+    if (test_name == "overflow_clear")
+      clear_checks();
     if (two_sets)
       check_set_b();
     if (test_name == "workload")
