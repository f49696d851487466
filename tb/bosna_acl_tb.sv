// Bosna-ACL top-level testbench
module bosna_acl_tb;

  localparam int LATENCY = 11;
  localparam int SCRIPT_DEPTH = 8192;
  localparam int LOOKUP_DEPTH = 32768;
  localparam int SEGMENTS = 64;
  localparam int RESETS = 16;
  localparam int PROBES = 1024;
  localparam int APB_WAIT_LIMIT = 4000;
  localparam int POLL_LIMIT = 400;
  localparam int ERROR_PRINT_LIMIT = 20;

  // Script record kinds
  localparam logic [3:0] WRITE = 4'h0;
  localparam logic [3:0] WRITE_ERROR = 4'h1;
  localparam logic [3:0] READ = 4'h2;
  localparam logic [3:0] READ_ERROR = 4'h3;
  localparam logic [3:0] POLL = 4'h4;
  localparam logic [3:0] ASYNC = 4'h5;
  localparam logic [3:0] JOIN = 4'h6;
  localparam logic [3:0] WAIT_PCLK = 4'h7;
  localparam logic [3:0] TRAFFIC = 4'h8;
  localparam logic [3:0] TRAFFIC_STOP = 4'h9;
  localparam logic [3:0] CORE_RESET = 4'hA;
  localparam logic [3:0] APB_RESET = 4'hB;
  localparam logic [3:0] SEGMENT_END = 4'hE;
  localparam logic [3:0] FILE_END = 4'hF;
  localparam logic [3:0] UNLOADED = 4'hD;

  // Lookup record kinds
  localparam logic [3:0] LOOKUP = 4'h0;
  localparam logic [3:0] IDLE = 4'h1;

  localparam logic [15:0] STATUS = 16'h0830;
  localparam logic [15:0] NO_SEGMENT = 16'hFFFF;

  // Script record flags, in the nibble above the kind
  // A timed CORE_RESET takes the next record as its access. Its data holds
  // the cycles from its start to the first assertion [7:0], the first reset
  // [15:8] (0 for a lone reset), the cycles between the two [23:16] and the
  // second reset [31:24]. Its address holds the signed offset in pclk cycles
  // from the last release to the access phase [15:8], and the traffic
  // segment after each release [7:0], 0xFF for none.
  // A timed APB_RESET also takes the next record as its access. Its data
  // holds a pair of core resets as above, and its address holds the pclk
  // cycles of the APB reset [15:12], the pclk cycles from its start to the
  // assertion of presetn [11:8] and the pclk cycles from the release of
  // presetn to the access's setup phase [7:0].
  localparam int TIMED = 48;
  localparam int EITHER = 49;
  localparam int READ_BACK = 50;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic [103:0] req_tuple = '0;
  logic [15:0]  req_tag = '0;
  logic         res_valid;
  logic         res_hit;
  logic [9:0]   res_rule;
  logic [31:0]  res_action;
  logic [15:0]  res_tag;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [15:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  bosna_acl dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_tuple  (req_tuple),
    .req_tag    (req_tag),
    .res_valid  (res_valid),
    .res_hit    (res_hit),
    .res_rule   (res_rule),
    .res_action (res_action),
    .res_tag    (res_tag),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name = "";
  real   clk_period = 0.8;
  real   pclk_period = 10.0;
  real   pclk_phase = 1.37;
  longint max_cycles = 800000;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    void'($value$plusargs("max_cycles=%d", max_cycles));
  end

  // Clocks
  initial begin
    #0.001;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(pclk_phase);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // Edge counters
  longint cycle = 0;
  longint pcycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge pclk) begin
    pcycle <= pcycle + 1;
  end

  // Error reporting
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Vector memories
  logic [55:0]  script [SCRIPT_DEPTH];
  logic [195:0] lookups [LOOKUP_DEPTH];
  int           segment_start [SEGMENTS];
  int           segment_count = 0;

  task automatic load_vectors();
    string path;
    int    index;
    for (index = 0; index < SCRIPT_DEPTH; index++) begin
      script[index] = {UNLOADED, 52'd0};
    end
    for (index = 0; index < LOOKUP_DEPTH; index++) begin
      lookups[index] = {UNLOADED, 192'd0};
    end
    path = $sformatf("tests/cases/%s_script.hex", test_name);
    $readmemh(path, script);
    path = $sformatf("tests/cases/%s_lookups.hex", test_name);
    $readmemh(path, lookups);

    // Index the lookup segments and check that both files ended
    segment_start[0] = 0;
    segment_count = 0;
    index = 0;
    while (index < LOOKUP_DEPTH && lookups[index][195:192] != FILE_END) begin
      if (lookups[index][195:192] == UNLOADED) begin
        break;
      end
      if (lookups[index][195:192] == SEGMENT_END) begin
        segment_count++;
        if (segment_count < SEGMENTS) begin
          segment_start[segment_count] = index + 1;
        end
      end
      index++;
    end
    if (index >= LOOKUP_DEPTH || lookups[index][195:192] != FILE_END) begin
      $display("BENCH FAIL: lookup vectors for test %s are missing or unreadable", test_name);
      $fatal(1, "bench stopped");
    end
    index = 0;
    while (index < SCRIPT_DEPTH && script[index][55:52] != FILE_END && script[index][55:52] != UNLOADED) begin
      index++;
    end
    if (index >= SCRIPT_DEPTH || script[index][55:52] != FILE_END) begin
      $display("BENCH FAIL: script for test %s is missing or unreadable", test_name);
      $fatal(1, "bench stopped");
    end
    $display("Loaded test %s: %0d script records, %0d lookup segments", test_name, index, segment_count);
  endtask

  // Core reset history
  // Keep the latest RESETS, each entered at its assertion so that a long
  // reset already covers the lookups that it drops before it ends.
  localparam longint OPEN = 64'h0FFF_FFFF_FFFF_FFFF;
  longint reset_assert_edge [RESETS];
  longint reset_release_edge [RESETS];
  int     reset_count = 0;

  function automatic void open_reset(input longint assert_edge);
    reset_assert_edge[reset_count % RESETS] = assert_edge;
    reset_release_edge[reset_count % RESETS] = OPEN;
    reset_count++;
  endfunction

  function automatic void close_reset(input longint release_edge);
    reset_release_edge[(reset_count - 1) % RESETS] = release_edge;
  endfunction

  // Classify a lookup by the edge it was sampled at: 0 delivered, 1 may be lost, 2 lost
  // The core enters reset at the first or second edge after the pin falls, so
  // the lookup whose result register is written at that edge may go either way.
  function automatic int reset_class(input longint sample_edge);
    for (int index = 0; index < reset_count && index < RESETS; index++) begin
      if (sample_edge == reset_assert_edge[index] - 9) begin
        return 1;
      end
      if (sample_edge >= reset_assert_edge[index] - 8 && sample_edge <= reset_release_edge[index] + 1) begin
        return 2;
      end
    end
    return 0;
  endfunction

  // Lookup traffic and scoreboard state
  typedef struct packed {
    logic        valid;
    logic [63:0] sample_edge;
    logic [15:0] tag;
    logic [87:0] expected;
  } slot_t;

  slot_t  slots [16];
  longint issue_edge [65536];
  logic   check_enable = 1'b0;
  logic   traffic_on = 1'b0;
  logic   traffic_loop = 1'b0;
  logic   traffic_measure = 1'b0;
  int     traffic_segment = 0;
  int     traffic_pointer = 0;
  logic   switch_request = 1'b0;
  int     switch_segment = 0;
  logic   switch_loop = 1'b0;
  logic   switch_measure = 1'b0;
  logic   stop_request = 1'b0;
  longint reset_switch_edge = -1;
  int     reset_switch_segment = 0;
  logic [15:0] next_tag = '0;
  longint lookups_issued = 0;
  longint results_checked = 0;
  longint results_lost = 0;
  longint alternatives_seen = 0;
  longint measure_first = -1;
  longint measure_last = -1;
  longint measure_results = 0;
  int     latency_min = 1000;
  int     latency_max = 0;
  realtime traffic_start = -1.0;
  realtime traffic_end = -1.0;

  // Clear the scoreboard, which a gate-level run may start with random contents
  initial begin
    for (int index = 0; index < 65536; index++) begin
      issue_edge[index] = 0;
    end
    for (int index = 0; index < 16; index++) begin
      slots[index] = '0;
    end
  end

  function automatic logic result_matches(input logic [42:0] expected, input logic unknown_action);
    if (res_hit != expected[42] || res_rule != expected[41:32]) begin
      return 1'b0;
    end
    return unknown_action || res_action == expected[31:0];
  endfunction

  function automatic void check_result();
    longint sample_edge;
    int     class_of;
    slot_t  slot;
    int     latency;
    sample_edge = cycle - 10;
    slot = slots[sample_edge[3:0]];

    // Latency from the tag alone, counted from the request cycle
    if (res_valid && issue_edge[res_tag] > 0) begin
      latency = int'(cycle - issue_edge[res_tag] + 1);
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end

    if (measure_first >= 0 && sample_edge >= measure_first && (measure_last < 0 || sample_edge <= measure_last)) begin
      if (res_valid) begin
        measure_results++;
      end
    end

    if (!res_valid && res_hit) begin
      fail("res_hit high with res_valid low");
    end

    if (slot.valid && slot.sample_edge == sample_edge) begin
      class_of = reset_class(sample_edge);
      if (class_of == 2) begin
        if (res_valid) begin
          fail($sformatf("result for tag %04h, which a core reset must drop", slot.tag));
        end
      end else if (res_valid) begin
        results_checked++;
        if (res_tag != slot.tag) begin
          fail($sformatf("result tag %04h, expected %04h", res_tag, slot.tag));
        end else if (!result_matches(slot.expected[85:43], slot.expected[86]) &&
                     result_matches(slot.expected[42:0], slot.expected[87])) begin
          alternatives_seen++;
        end else if (!result_matches(slot.expected[85:43], slot.expected[86])) begin
          fail($sformatf("tag %04h: hit %0b rule %03h action %08h, expected hit %0b rule %03h action %08h%s",
                         res_tag, res_hit, res_rule, res_action, slot.expected[85], slot.expected[84:75],
                         slot.expected[74:43], slot.expected[85:43] == slot.expected[42:0] ? "" :
                         $sformatf(" or hit %0b rule %03h action %08h", slot.expected[42], slot.expected[41:32],
                                   slot.expected[31:0])));
        end
      end else if (class_of == 0) begin
        fail($sformatf("no result for tag %04h", slot.tag));
      end else begin
        results_lost++;
      end
    end else if (res_valid) begin
      fail($sformatf("result with tag %04h where no lookup was presented", res_tag));
    end
  endfunction

  task automatic drive_request();
    longint      sample_edge;
    logic [195:0] record;
    sample_edge = cycle + 1;

    // Switch segments at the first edge out of a core reset
    if (sample_edge == reset_switch_edge) begin
      traffic_segment = reset_switch_segment;
      traffic_pointer = segment_start[reset_switch_segment];
      reset_switch_edge = -1;
    end

    if (traffic_on && lookups[traffic_pointer][195:192] == SEGMENT_END) begin
      if (traffic_measure && measure_last < 0) begin
        measure_last = sample_edge - 1;
      end
      if (switch_request) begin
        traffic_segment = switch_segment;
        traffic_loop = switch_loop;
        traffic_measure = switch_measure;
        switch_request = 1'b0;
      end else if (stop_request || !traffic_loop) begin
        traffic_on = 1'b0;
        stop_request = 1'b0;
      end
      traffic_pointer = segment_start[traffic_segment];
    end

    slots[sample_edge[3:0]].valid = 1'b0;
    slots[sample_edge[3:0]].sample_edge = sample_edge;
    if (!traffic_on) begin
      req_valid = 1'b0;
      return;
    end

    record = lookups[traffic_pointer];
    traffic_pointer++;
    req_tuple = record[191:88];
    if (record[195:192] == LOOKUP) begin
      if (traffic_measure && measure_first < 0) begin
        measure_first = sample_edge;
      end
      req_valid = 1'b1;
      req_tag = next_tag;
      if (traffic_start < 0.0) begin
        traffic_start = $realtime;
      end
      traffic_end = $realtime;
      issue_edge[next_tag] = sample_edge;
      slots[sample_edge[3:0]].valid = 1'b1;
      slots[sample_edge[3:0]].tag = next_tag;
      slots[sample_edge[3:0]].expected = record[87:0];
      next_tag++;
      lookups_issued++;
    end else begin
      req_valid = 1'b0;
      req_tag = record[103:88];
    end
  endtask

  // Check the result of the last edge, then present the next lookup
  always @(negedge clk) begin
    if (check_enable) begin
      check_result();
    end
    drive_request();
  end

  task automatic start_traffic(input logic [31:0] data);
    if (!traffic_on) begin
      traffic_segment = int'(data[15:0]);
      traffic_pointer = segment_start[data[15:0]];
      traffic_loop = data[16];
      traffic_measure = data[17];
      stop_request = 1'b0;
      traffic_on = 1'b1;
      @(negedge clk);
    end else begin
      switch_segment = int'(data[15:0]);
      switch_loop = data[16];
      switch_measure = data[17];
      switch_request = 1'b1;
      wait (switch_request == 1'b0);
    end
  endtask

  task automatic stop_traffic();
    if (traffic_on) begin
      stop_request = 1'b1;
      wait (traffic_on == 1'b0);
    end
    repeat (LATENCY + 4) @(negedge clk);
  endtask

  // APB master
  logic apb_abort = 1'b0;
  longint transfers = 0;
  realtime access_time = 0.0;
  logic last_error = 1'b0;

  // Last timed write, which a READ_BACK record checks
  logic        timed_either = 1'b0;
  logic        timed_refused = 1'b0;
  logic [31:0] timed_data = '0;
  logic        timed_running = 1'b0;
  string       timed_context = "";
  int          carried_after_error = 0;
  int          carried_without_error = 0;

  task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output logic aborted);
    int waits;
    aborted = 1'b0;
    read_data = '0;
    error = 1'b0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'h0;
    @(negedge pclk);
    penable = 1'b1;
    access_time = $realtime;
    waits = 0;
    forever begin
      // Sample just ahead of the rising edge that completes the transfer
      #(pclk_period / 2.0 - 0.05);
      if (apb_abort) begin
        aborted = 1'b1;
        return;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        @(negedge pclk);
        psel = 1'b0;
        penable = 1'b0;
        transfers++;
        return;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        $display("BENCH FAIL: APB transfer to %04h held for %0d pclk cycles", address, waits);
        $fatal(1, "bench stopped");
      end
      @(negedge pclk);
    end
  endtask

  task automatic apb_record(input logic [55:0] record);
    logic [3:0]  kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] read_data;
    logic        error;
    logic        aborted;
    int          polls;
    string       note;
    kind = record[55:52];
    address = record[47:32];
    data = record[31:0];
    note = (timed_running || record[READ_BACK]) ? timed_context : "";
    case (kind)
      WRITE, WRITE_ERROR: begin
        apb_transfer(1'b1, address, data, read_data, error, aborted);
        last_error = error;
        if (!aborted && !record[EITHER] && error != (kind == WRITE_ERROR)) begin
          fail($sformatf("write %04h = %08h: pslverr %0b, expected %0b%s", address, data, error,
                         kind == WRITE_ERROR, note));
        end
      end
      READ, READ_ERROR: begin
        apb_transfer(1'b0, address, 32'h0, read_data, error, aborted);
        last_error = error;

        // Expect the last timed write's data if it may and did take effect
        expected = data;
        if (record[READ_BACK] && timed_either && !timed_refused) begin
          expected = timed_data;
        end
        if (!aborted && error != (kind == READ_ERROR)) begin
          fail($sformatf("read %04h: pslverr %0b, expected %0b%s", address, error, kind == READ_ERROR, note));
        end else if (!aborted && read_data != expected) begin
          fail($sformatf("read %04h = %08h, expected %08h%s", address, read_data, expected, note));
          if (record[READ_BACK] && read_data == timed_data) begin
            if (timed_refused) begin
              carried_after_error++;
            end else begin
              carried_without_error++;
            end
          end
        end
      end
      POLL: begin
        polls = 0;
        do begin
          apb_transfer(1'b0, address, 32'h0, read_data, error, aborted);
          if (error) begin
            fail($sformatf("poll of %04h: pslverr", address));
          end
          polls++;
          if (polls > POLL_LIMIT) begin
            $display("BENCH FAIL: STATUS still %08h after %0d reads", read_data, polls);
            $fatal(1, "bench stopped");
          end
        end while ((read_data & data) != 0);
      end
      default: begin
        fail($sformatf("unknown APB record %014h", record));
      end
    endcase
  endtask

  // Core and APB resets
  task automatic pulse_core_reset(input int cycles, input logic [15:0] segment);
    longint assert_edge;
    @(negedge clk);
    rst_n = 1'b0;
    assert_edge = cycle + 1;
    open_reset(assert_edge);
    repeat (cycles) @(negedge clk);
    if (segment != NO_SEGMENT) begin
      reset_switch_segment = int'(segment);
      reset_switch_edge = cycle + 3;
    end
    close_reset(cycle + 1);
    rst_n = 1'b1;
    $display("Core reset at cycle %0d for %0d cycles", assert_edge, cycles);
  endtask

  // Hold rst_n low from this falling clk edge, silently
  task automatic hold_core_reset(input int cycles, input logic [15:0] segment, output realtime release_time);
    rst_n = 1'b0;
    open_reset(cycle + 1);
    repeat (cycles) @(negedge clk);
    if (segment != NO_SEGMENT) begin
      reset_switch_segment = int'(segment);
      reset_switch_edge = cycle + 3;
    end
    close_reset(cycle + 1);
    release_time = $realtime;
    rst_n = 1'b1;
  endtask

  // Timed core resets
  int      timed_count = 0;
  int      after_writes = 0;
  int      after_refused = 0;
  int      during_writes = 0;
  int      during_refused = 0;
  int      second_refusals = 0;
  int      probe_count = 0;
  int      probe_cycles [PROBES];
  real     probe_offset [PROBES];
  logic    probe_refused [PROBES];

  function automatic real distance(input realtime first, input realtime second);
    return first > second ? first - second : second - first;
  endfunction

  // Latest refusal after a lone reset of the given length, or -1 with none seen
  function automatic real last_lone_refusal(input int cycles, output logic probed);
    real latest;
    latest = -1.0;
    probed = 1'b0;
    for (int index = 0; index < probe_count; index++) begin
      if (probe_cycles[index] == cycles) begin
        probed = 1'b1;
        if (probe_refused[index] && probe_offset[index] > latest) begin
          latest = probe_offset[index];
        end
      end
    end
    return latest;
  endfunction

  // Run one or two core resets and one access timed against the last release
  // The access phase starts at the first falling pclk edge at or after the
  // offset, so its setup phase may begin before or during the resets.
  task automatic timed_core_resets(input logic [55:0] record, input logic [55:0] access);
    int          lead;
    int          first;
    int          gap;
    int          second;
    int          offset;
    int          edges;
    logic [15:0] segment;
    logic        probed;
    realtime     fall;
    realtime     start;
    realtime     first_release;
    realtime     second_release;
    realtime     due;
    realtime     first_actual;
    realtime     second_actual;
    real         after_first;
    real         after_second;
    lead = int'(record[7:0]);
    first = int'(record[15:8]);
    gap = int'(record[23:16]);
    second = int'(record[31:24]);
    offset = int'($signed(record[47:40]));
    segment = record[39:32] == 8'hFF ? NO_SEGMENT : {8'h00, record[39:32]};

    // Start at the first falling clk edge after a falling pclk edge
    @(negedge pclk);
    fall = $realtime;
    @(negedge clk);
    start = $realtime;

    // Plan the releases and the falling pclk edge that starts the access phase
    first_release = start + real'(lead + first) * clk_period;
    second_release = start + real'(lead + (first > 0 ? first + gap : 0) + second) * clk_period;
    edges = int'($ceil((second_release + real'(offset) * pclk_period - fall) / pclk_period));
    due = fall + real'(edges) * pclk_period;
    if (edges < 2) begin
      $display("BENCH FAIL: timed access at offset %0d pclk would need its setup phase before the record starts",
               offset);
      $fatal(1, "bench stopped");
    end
    after_first = (due - first_release) / pclk_period;
    after_second = (due - second_release) / pclk_period;
    if (first > 0) begin
      timed_context = {$sformatf(" (access phase at %0.1f ns, %0.2f pclk after the release of a %0d-cycle reset",
                                 due, after_second, second),
                       $sformatf(" that began %0.2f pclk after the release of a %0d-cycle reset)",
                                 real'(gap) * clk_period / pclk_period, first)};
    end else begin
      timed_context = $sformatf(" (access phase at %0.1f ns, %0.2f pclk after the release of a lone %0d-cycle reset)",
                                due, after_second, second);
    end

    // Run the resets and the access together
    timed_running = 1'b1;
    fork
      begin
        repeat (lead) @(negedge clk);
        if (first > 0) begin
          hold_core_reset(first, segment, first_actual);
          repeat (gap) @(negedge clk);
        end
        hold_core_reset(second, segment, second_actual);
      end
      begin
        repeat (edges - 2) @(negedge pclk);
        apb_record(access);
      end
    join
    timed_running = 1'b0;
    if (distance(access_time, due) > 0.01 || distance(second_actual, second_release) > 0.01) begin
      $display("BENCH FAIL: timed core reset ran off its plan: access at %0.3f ns for %0.3f, release at %0.3f ns for %0.3f",
               access_time, due, second_actual, second_release);
      $fatal(1, "bench stopped");
    end
    timed_count++;
    timed_either = access[EITHER];
    timed_refused = last_error;
    timed_data = access[31:0];

    // Sort the outcome
    if (first == 0) begin
      if (probe_count < PROBES) begin
        probe_cycles[probe_count] = second;
        probe_offset[probe_count] = after_second;
        probe_refused[probe_count] = last_error;
        probe_count++;
      end
    end else begin
      if (after_second >= 0.0) begin
        after_writes++;
        after_refused += int'(last_error);
      end else begin
        during_writes++;
        during_refused += int'(last_error);
      end
      if (last_error && after_first > last_lone_refusal(first, probed) && probed) begin
        second_refusals++;
      end
    end
  endtask

  // Report the timed resets
  function automatic void report_timed();
    int   lengths [int];
    int   writes;
    real  lowest;
    real  highest;
    real  last_refused;
    real  first_accepted;
    real  resumed;
    for (int index = 0; index < probe_count; index++) begin
      lengths[probe_cycles[index]] = 1;
    end
    foreach (lengths[cycles]) begin
      writes = 0;
      lowest = 1.0e9;
      highest = -1.0e9;
      last_refused = -1.0;
      first_accepted = 1.0e9;
      for (int index = 0; index < probe_count; index++) begin
        if (probe_cycles[index] == cycles) begin
          writes++;
          lowest = probe_offset[index] < lowest ? probe_offset[index] : lowest;
          highest = probe_offset[index] > highest ? probe_offset[index] : highest;
          if (probe_refused[index]) begin
            last_refused = probe_offset[index] > last_refused ? probe_offset[index] : last_refused;
          end else begin
            first_accepted = probe_offset[index] < first_accepted ? probe_offset[index] : first_accepted;
          end
        end
      end

      // Find the first acceptance above the last refusal
      resumed = 1.0e9;
      for (int index = 0; index < probe_count; index++) begin
        if (probe_cycles[index] == cycles && !probe_refused[index] && probe_offset[index] > last_refused &&
            probe_offset[index] < resumed) begin
          resumed = probe_offset[index];
        end
      end
      if (first_accepted > 1.0e8) begin
        $display("Core reset window after a lone %0d-cycle reset: no write accepted in %0d from %0.2f to %0.2f pclk after the release",
                 cycles, writes, lowest, highest);
      end else begin
        $display("Core reset window after a lone %0d-cycle reset: accepted again from %0.2f to %0.2f pclk after the release, last refused at %0.2f",
                 cycles, first_accepted, resumed, last_refused);
        $display("Core reset window after a lone %0d-cycle reset: %0d writes from %0.2f to %0.2f pclk in steps of %0.2f pclk",
                 cycles, writes, lowest, highest, clk_period / pclk_period);
      end
    end
    if (after_writes + during_writes > 0) begin
      $display("Close core resets: %0d writes after the second release, %0d refused; %0d during the second reset, %0d refused",
               after_writes, after_refused, during_writes, during_refused);
      $display("Close core resets: %0d refusals later after the first release than any after a lone reset",
               second_refusals);
      if (second_refusals == 0) begin
        fail("no refusal that only the second of two close core resets explains");
      end
    end
  endfunction

  longint apb_reset_assert = -100;
  longint apb_reset_release = -100;

  // Hold presetn low from this falling pclk edge, silently
  task automatic hold_apb_reset(input int cycles);
    presetn = 1'b0;
    apb_abort = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    apb_reset_assert = pcycle + 1;
    repeat (cycles) @(negedge pclk);
    apb_reset_release = pcycle + 1;
    presetn = 1'b1;
    apb_abort = 1'b0;
  endtask

  task automatic pulse_apb_reset(input int cycles, input logic [15:0] segment);
    @(negedge pclk);
    hold_apb_reset(cycles);
    if (segment != NO_SEGMENT) begin
      traffic_segment = int'(segment);
      traffic_pointer = segment_start[segment];
    end
    $display("APB reset at pclk cycle %0d for %0d cycles", apb_reset_assert, cycles);
  endtask

  // Timed APB resets
  int apb_timed_count = 0;
  int apb_timed_refused = 0;

  // Run two core resets, an APB reset and one access together
  // The access phase starts at a set falling pclk edge after the release of
  // presetn, whatever the core resets, so its setup phase never falls in the
  // APB reset.
  task automatic timed_apb_reset(input logic [55:0] record, input logic [55:0] access);
    int      lead;
    int      first;
    int      gap;
    int      second;
    int      apb_cycles;
    int      apb_lead;
    int      setup;
    realtime fall;
    realtime start;
    realtime first_release;
    realtime second_start;
    realtime second_release;
    realtime apb_fall;
    realtime due;
    realtime first_actual;
    realtime second_actual;
    lead = int'(record[7:0]);
    first = int'(record[15:8]);
    gap = int'(record[23:16]);
    second = int'(record[31:24]);
    apb_cycles = int'(record[47:44]);
    apb_lead = int'(record[43:40]);
    setup = int'(record[39:32]);
    if (first == 0 || gap == 0 || second == 0 || apb_cycles == 0 || apb_lead == 0 || setup == 0) begin
      $display("BENCH FAIL: timed APB reset record %014h has a zero count", record);
      $fatal(1, "bench stopped");
    end
    if (traffic_on) begin
      $display("BENCH FAIL: timed APB reset with lookup traffic running");
      $fatal(1, "bench stopped");
    end

    // Start at the first falling clk edge after a falling pclk edge
    @(negedge pclk);
    fall = $realtime;
    @(negedge clk);
    start = $realtime;

    // Plan the resets and the falling pclk edge that starts the access phase
    first_release = start + real'(lead + first) * clk_period;
    second_start = first_release + real'(gap) * clk_period;
    second_release = second_start + real'(second) * clk_period;
    apb_fall = fall + real'(apb_lead) * pclk_period;
    due = apb_fall + real'(apb_cycles + setup + 1) * pclk_period;
    if (second_start > due) begin
      $display("BENCH FAIL: timed access at %0.1f ns would begin before the second core reset at %0.1f ns",
               due, second_start);
      $fatal(1, "bench stopped");
    end
    timed_context = {$sformatf(" (access phase at %0.1f ns, %0.2f pclk after the release of a %0d-cycle core reset",
                               due, (due - second_release) / pclk_period, second),
                     $sformatf(" that began %0d clk cycles after the release of a %0d-cycle core reset,", gap, first),
                     $sformatf(" %0.2f pclk after presetn fell for %0d cycles)", (first_release - apb_fall) / pclk_period,
                               apb_cycles)};

    // Run the resets and the access together
    timed_running = 1'b1;
    fork
      begin
        repeat (lead) @(negedge clk);
        hold_core_reset(first, NO_SEGMENT, first_actual);
        repeat (gap) @(negedge clk);
        hold_core_reset(second, NO_SEGMENT, second_actual);
      end
      begin
        repeat (apb_lead) @(negedge pclk);
        hold_apb_reset(apb_cycles);
        repeat (setup - 1) @(negedge pclk);
        apb_record(access);
      end
    join
    timed_running = 1'b0;
    if (distance(access_time, due) > 0.01 || distance(first_actual, first_release) > 0.01 ||
        distance(second_actual, second_release) > 0.01) begin
      $display("BENCH FAIL: timed APB reset ran off its plan: access at %0.3f ns for %0.3f, releases at %0.3f and %0.3f ns for %0.3f and %0.3f",
               access_time, due, first_actual, second_actual, first_release, second_release);
      $fatal(1, "bench stopped");
    end
    apb_timed_count++;
    apb_timed_refused += int'(last_error);
    timed_either = access[EITHER];
    timed_refused = last_error;
    timed_data = access[31:0];
  endtask

  // Hold pready and pslverr low while the APB side is in reset
  always @(negedge pclk) begin
    if (pcycle >= apb_reset_assert + 2 && pcycle <= apb_reset_release + 1) begin
      if (pready || pslverr) begin
        fail("pready or pslverr high while the APB side is in reset");
      end
    end
  end

  // Hold pready and pslverr low outside a completing access cycle
  // Skip the cycles around an APB reset, where the bench drops psel while
  // the slave may still be finishing the transfer it holds.
  always @(negedge pclk) begin
    #(pclk_period / 2.0 - 0.05);
    if (check_enable && !(pcycle >= apb_reset_assert && pcycle <= apb_reset_release + 2)) begin
      if (pslverr && !pready) begin
        fail("pslverr high without pready");
      end
      if (pready && !(psel && penable)) begin
        fail("pready high outside an access cycle");
      end
    end
  end

  // Script player
  logic async_done = 1'b1;

  task automatic run_script();
    int          pointer;
    int          segment;
    logic [55:0] record;
    logic [3:0]  kind;
    pointer = 0;
    segment = 0;
    forever begin
      record = script[pointer];
      pointer++;
      kind = record[55:52];
      case (kind)
        WRITE, WRITE_ERROR, READ, READ_ERROR, POLL: begin
          apb_record(record);
        end
        ASYNC: begin
          record = script[pointer];
          pointer++;
          async_done = 1'b0;
          fork
            begin
              apb_record(record);
              async_done = 1'b1;
            end
          join_none
          #(pclk_period);
        end
        JOIN: begin
          wait (async_done == 1'b1);
        end
        WAIT_PCLK: begin
          repeat (int'(record[31:0])) @(negedge pclk);
        end
        TRAFFIC: begin
          start_traffic(record[31:0]);
        end
        TRAFFIC_STOP: begin
          stop_traffic();
        end
        CORE_RESET: begin
          if (record[TIMED]) begin
            timed_core_resets(record, script[pointer]);
            pointer++;
          end else begin
            pulse_core_reset(int'(record[31:0]), record[47:32]);
          end
        end
        APB_RESET: begin
          if (record[TIMED]) begin
            timed_apb_reset(record, script[pointer]);
            pointer++;
          end else begin
            pulse_apb_reset(int'(record[31:0]), record[47:32]);
          end
          async_done = 1'b1;
        end
        SEGMENT_END: begin
          $display("Step %0d done at cycle %0d: %0d transfers, %0d lookups, %0d errors", segment, cycle,
                   transfers, lookups_issued, errors);
          segment++;
        end
        FILE_END: begin
          return;
        end
        default: begin
          $display("BENCH FAIL: bad script record %014h at %0d", record, pointer - 1);
          $fatal(1, "bench stopped");
        end
      endcase
    end
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      $display("BENCH FAIL: watchdog expired after %0d cycles", cycle);
      $fatal(1, "bench stopped");
    end
  end

  // Test sequence
  initial begin
    real lookups_per_cycle;
    #0.002;
    load_vectors();

    // Reset both domains, then judge outputs once the core reset has acted
    repeat (4) @(negedge pclk);
    repeat (4) @(negedge clk);
    check_enable = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (4) @(negedge pclk);

    run_script();
    stop_traffic();

    $display("Lookups %0d, results checked %0d, lost in core resets %0d, alternative results %0d",
             lookups_issued, results_checked, results_lost, alternatives_seen);
    $display("APB transfers %0d, cycles %0d", transfers, cycle);
    if (results_checked == 0) begin
      fail("no result was checked");
    end
    if (measure_first >= 0 && measure_last > measure_first) begin
      lookups_per_cycle = real'(measure_results) / real'(measure_last - measure_first + 1);
      $display("FIGURE lookups_per_cycle %0.3f", lookups_per_cycle);
    end
    if (traffic_start >= 0.0) begin
      $display("FIGURE traffic_start_ns %0.1f", traffic_start);
      $display("FIGURE traffic_end_ns %0.1f", traffic_end);
    end
    if (latency_max > 0) begin
      $display("Latency %0d to %0d cycles", latency_min, latency_max);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (timed_count > 0) begin
      report_timed();
    end
    if (apb_timed_count > 0) begin
      $display("Core resets around APB resets: %0d writes, %0d refused", apb_timed_count, apb_timed_refused);
    end
    if (timed_count > 0 || apb_timed_count > 0) begin
      $display("Timed writes carried out: %0d after pslverr, %0d without it", carried_after_error, carried_without_error);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
