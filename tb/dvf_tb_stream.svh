  // VECTORS
  localparam int SCRIPT_LINES = 4096;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_TRACKS = 2048;
  localparam int MAX_RECORDS = 1024;

  logic [127:0] script [SCRIPT_LINES];
  logic [79:0]  configs [64];
  logic [72:0]  tracks [MAX_TRACKS];
  logic [64:0]  records [MAX_RECORDS];
  int ev_first_track [MAX_EVENTS];
  int ev_tracks [MAX_EVENTS];
  int ev_first_record [MAX_EVENTS];
  int ev_records [MAX_EVENTS];
  int ev_config [MAX_EVENTS];
  int ev_dropped [MAX_EVENTS];
  int file_lanes = 0;
  int file_limit = 0;
  int config_count = 0;
  int event_count = 0;
  int track_count = 0;
  int record_count = 0;

  task automatic load_vectors(input string path);
    int current;
    logic [7:0] kind;
    current = -1;
    for (int i = 0; i < SCRIPT_LINES; i++)
      script[i] = '0;
    $readmemh(path, script);
    for (int i = 0; i < SCRIPT_LINES; i++) begin
      kind = script[i][127:120];
      if (kind == 8'h01) begin
        file_lanes = int'(script[i][7:0]);
        file_limit = int'(script[i][15:8]);
      end else if (kind == 8'h02) begin
        configs[config_count] = script[i][79:0];
        config_count++;
      end else if (kind == 8'h03) begin
        current = event_count;
        event_count++;
        ev_config[current] = int'(script[i][7:0]);
        ev_dropped[current] = int'(script[i][15:8]);
        ev_first_track[current] = track_count;
        ev_tracks[current] = 0;
        ev_first_record[current] = record_count;
        ev_records[current] = 0;
      end else if (kind == 8'h04) begin
        tracks[track_count] = script[i][72:0];
        track_count++;
        ev_tracks[current]++;
      end else if (kind == 8'h05) begin
        records[record_count] = script[i][64:0];
        record_count++;
        ev_records[current]++;
      end else begin
        break;
      end
    end
    if (event_count == 0)
      fail($sformatf("no events in %s", path));
    $display("vectors %s: %0d events, %0d track words, %0d records, %0d configurations",
             path, event_count, track_count, record_count, config_count);
  endtask

  // EVENTS WAITING FOR THEIR RECORDS
  int queue_event [MAX_EVENTS];
  int queue_number [MAX_EVENTS];
  int queue_last_taken [MAX_EVENTS];
  int queue_head = 0;
  int queue_tail = 0;
  int first_taken [MAX_EVENTS];
  int last_taken [MAX_EVENTS];
  int done_cycle [MAX_EVENTS];
  int lasts_taken = 0;
  int words_taken = 0;
  int sending_event = 0;
  bit event_open = 1'b0;

  // TRACK DRIVER
  // Called at a falling edge. The word is taken at the rising edge that closes a cycle in which
  // trk_ready is high, and the task returns at the falling edge after it with trk_valid low.
  task automatic put_word(input logic [71:0] word, input logic last);
    trk_valid = 1'b1;
    trk_data = word;
    trk_last = last;
    while (trk_ready !== 1'b1)
      @(negedge core_clk);
    word_taken(last);
    @(negedge core_clk);
    trk_valid = 1'b0;
    trk_last = 1'b0;
  endtask

  function automatic void word_taken(input logic last);
    words_taken++;
    if (!event_open) begin
      first_taken[sending_event] = cycle;
      event_open = 1'b1;
    end
    if (last) begin
      last_taken[sending_event] = cycle;
      queue_event[queue_tail % MAX_EVENTS] = sending_event;
      queue_number[queue_tail % MAX_EVENTS] = lasts_taken & 15;
      queue_last_taken[queue_tail % MAX_EVENTS] = cycle;
      queue_tail++;
      lasts_taken++;
      event_open = 1'b0;
    end
  endfunction

  task automatic send_event(input int number, input int bubble_percent = 0);
    logic [72:0] word;
    sending_event = number;
    for (int i = 0; i < ev_tracks[number]; i++) begin
      while (bubble_percent > 0 && random_range(0, 99) < bubble_percent)
        @(negedge core_clk);
      word = tracks[ev_first_track[number] + i];
      put_word(word[71:0], word[72]);
    end
  endtask

  // Null words (all zero, quality 0) are offered until a core reset starts. Whichever of them is
  // taken, the stored tracks of the event fragment that follows stay the same.
  bit reset_started = 1'b0;

  task automatic fill_until_reset();
    while (!reset_started)
      put_word(72'h0, 1'b0);
  endtask

  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while (queue_head != queue_tail && cycle - start < limit)
      @(negedge core_clk);
    if (queue_head != queue_tail)
      fail($sformatf("%0d events without their records after %0d cycles", queue_tail - queue_head, limit));
  endtask

  // RECORD CHECKER
  int records_checked = 0;
  int events_checked = 0;
  int events_flushed = 0;
  int record_position = 0;
  bit expect_restart = 1'b1;
  bit reset_seen = 1'b1;
  int worst_latency = 0;

  function automatic string describe(input logic [63:0] word, input logic last);
    return $sformatf("x %0d y %0d z %0d score %0d mult %0d event %0d restart %0b overflow %0b empty %0b last %0b",
                     $signed(word[63:51]), $signed(word[50:38]), $signed(word[37:25]), word[24:13],
                     word[12:7], word[6:3], word[2], word[1], word[0], last);
  endfunction

  always @(negedge core_clk) begin
    if (core_armed) begin
      if (core_rst_q) begin
        events_flushed += queue_tail - queue_head;
        queue_head = queue_tail;
        record_position = 0;
        expect_restart = 1'b1;
      end else begin
        if (reset_seen && trk_ready !== 1'b1)
          fail("trk_ready low in the first cycle after the core reset");
        if (vtx_valid === 1'b1)
          check_record();
      end
      reset_seen = core_rst_q;
    end
  end

  function automatic void check_record();
    int number;
    int index;
    logic [63:0] expected;
    logic expected_last;
    if (queue_head == queue_tail) begin
      fail($sformatf("record with no event waiting: %s", describe(vtx_data, vtx_last)));
      return;
    end
    number = queue_event[queue_head % MAX_EVENTS];
    if (record_position >= ev_records[number]) begin
      fail($sformatf("event %0d: more records than the model gives: %s", number, describe(vtx_data, vtx_last)));
      expected = '0;
      expected_last = 1'b1;
    end else begin
      index = ev_first_record[number] + record_position;
      expected = records[index][63:0];
      expected[6:3] = 4'(queue_number[queue_head % MAX_EVENTS]);
      expected[2] = expect_restart;
      expected_last = records[index][64];
      if (vtx_data !== expected || vtx_last !== expected_last)
        fail($sformatf("event %0d record %0d:\n    got      %s\n    expected %s", number, record_position,
                       describe(vtx_data, vtx_last), describe(expected, expected_last)));
    end
    records_checked++;
    record_position++;
    expect_restart = 1'b0;
    if (vtx_last === 1'b1 || expected_last) begin
      if (record_position < ev_records[number])
        fail($sformatf("event %0d ended after %0d of %0d records", number, record_position, ev_records[number]));
      done_cycle[number] = cycle;
      if (cycle - queue_last_taken[queue_head % MAX_EVENTS] > worst_latency)
        worst_latency = cycle - queue_last_taken[queue_head % MAX_EVENTS];
      queue_head++;
      record_position = 0;
      events_checked++;
    end
  endfunction
