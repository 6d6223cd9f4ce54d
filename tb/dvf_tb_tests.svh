  // COMMON STEPS
  task automatic power_up();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_wait(8);
    cfg_tick();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_wait(4);
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_rst_n = 1'b0;
    reset_started = 1'b1;
    core_wait(cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic check_counters(input int events, input int dropped);
    reg_check(ADDR_EVENTS, events, "EVENTS");
    reg_check(ADDR_DROPPED, dropped, "DROPPED");
    $display("CHECKED EVENTS %0d and DROPPED %0d", events, dropped);
  endtask

  function automatic int stream_cycles(input int count, input int lanes);
    int total;
    total = 0;
    for (int base = 0; base < count; base += lanes)
      total += count - base;
    return count == 0 ? 1 : total;
  endfunction

  function automatic int dropped_total();
    int total;
    total = 0;
    for (int e = 0; e < event_count; e++)
      total += ev_dropped[e];
    return total;
  endfunction

  // Events whose configuration differs from the one in use wait until the block is idle, and
  // the new set is committed before their first track.
  int active_config = -1;

  task automatic use_config(input int index);
    if (index != active_config) begin
      wait_drained(4000);
      program_config(index);
      active_config = index;
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    int interval;
    int worst;
    int expected;
    watchdog_cycles = 8000;
    use_config(ev_config[0]);
    for (int e = 0; e < event_count; e++) begin
      if (ev_tracks[e] != file_limit)
        fail($sformatf("workload event %0d has %0d tracks, not the limit", e, ev_tracks[e]));
      send_event(e);
    end
    wait_drained(3000);

    expected = stream_cycles(file_limit, file_lanes) + 22;
    worst = 0;
    for (int e = 3; e < event_count; e++) begin
      interval = first_taken[e] - first_taken[e - 1];
      $display("event %0d taken %0d cycles after event %0d", e, interval, e - 1);
      if (interval != expected)
        fail($sformatf("events at the limit taken %0d cycles apart, specified %0d", interval, expected));
      if (interval > worst)
        worst = interval;
    end
    $display("FIGURE event_cycles %0d", worst);
    if (worst > 486)
      fail($sformatf("event_cycles %0d exceeds 486", worst));
    check_counters(event_count, 0);
  endtask

  // LATENCY UNDER THE ARRIVAL CONDITION
  localparam int SLOT = 486;
  localparam int WINDOW = 121;

  task automatic test_latency();
    int base;
    int slot_start;
    int target;
    int latency;
    int worst;
    watchdog_cycles = 8000;
    use_config(ev_config[0]);
    base = cycle + 60;
    for (int e = 0; e < event_count; e++) begin
      slot_start = base + SLOT * e;
      target = slot_start + ((e % 2 == 0) ? WINDOW - 1 : 0);
      while (cycle < target - (ev_tracks[e] - 1))
        @(negedge core_clk);
      send_event(e);
      if (last_taken[e] < slot_start || last_taken[e] > slot_start + WINDOW - 1)
        fail($sformatf("event %0d last track taken at %0d, outside its window %0d to %0d", e, last_taken[e],
                       slot_start, slot_start + WINDOW - 1));
    end
    wait_drained(3000);

    worst = 0;
    for (int e = 0; e < event_count; e++) begin
      latency = done_cycle[e] - last_taken[e];
      $display("event %0d (%s of its window): last track at %0d, last record %0d cycles later", e,
               (e % 2 == 0) ? "end" : "start", last_taken[e], latency);
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE vertex_latency_cycles %0d", worst);
    if (worst > 450)
      fail($sformatf("vertex latency %0d exceeds 450", worst));
  endtask

  // RANDOM EVENTS AND CONFIGURATIONS
  task automatic test_random();
    bit traffic_done;
    watchdog_cycles = 16000;
    axi_jitter = 1'b1;
    traffic_done = 1'b0;
    fork
      begin
        for (int e = 0; e < event_count; e++) begin
          int pick;
          use_config(ev_config[e]);
          pick = random_range(0, 99);
          if (pick >= 40)
            core_wait(pick < 70 ? random_range(1, 30) : pick < 90 ? random_range(50, 400) : random_range(400, 700));
          send_event(e, random_range(0, 3) * 10);
        end
        wait_drained(4000);
        traffic_done = 1'b1;
      end
      begin
        logic [31:0] events_read;
        int previous;
        while (!traffic_done) begin
          core_wait(random_range(40, 300));
          previous = events_checked;
          reg_read(ADDR_EVENTS, events_read);
          if (int'(events_read) < previous - 1 || int'(events_read) > events_checked)
            fail($sformatf("EVENTS reads %0d while %0d to %0d events had ended", events_read, previous, events_checked));
        end
      end
    join
    check_counters(event_count, dropped_total());
  endtask

  // LIMITS AND EXTREMES
  task automatic test_limits();
    watchdog_cycles = 16000;
    for (int e = 0; e < event_count; e++) begin
      use_config(ev_config[e]);
      send_event(e);
    end
    wait_drained(3000);
    check_counters(event_count, dropped_total());
  endtask

  // CORE RESET ALONE
  task automatic test_core_reset();
    int previous;
    int seen;
    watchdog_cycles = 10000;
    program_config(0);
    send_event(0);
    wait_drained(2000);

    // in mid-event, with the previous event streaming
    send_event(1);
    send_event(2);
    reset_started = 1'b0;
    fork
      begin
        fill_until_reset();
        send_event(3);
      end
      begin
        core_wait(4);
        core_reset_pulse(3);
      end
    join
    wait_drained(2000);
    $display("CHECKED core reset in mid-event: %0d events lost, the fragment after it restarted", events_flushed);

    // in mid-emission, with the next event arriving
    previous = records_checked;
    reset_started = 1'b0;
    fork
      begin
        send_event(4);
        send_event(5);
        fill_until_reset();
        send_event(6);
      end
      begin
        while (records_checked - previous < 5)
          @(negedge core_clk);
        seen = records_checked - previous;
        core_reset_pulse(1);
      end
    join
    send_event(7);
    wait_drained(2000);
    if (events_flushed != 2)
      fail($sformatf("%0d events lost to the two core resets, expected 2", events_flushed));
    $display("CHECKED core reset of one cycle after %0d records of an event", seen);
    check_counters(2, 0);
    $display("CHECKED event numbers and the configuration kept across core resets");
  endtask

  // CONFIGURATION RESET ALONE
  task automatic cfg_reset_in_transaction();
    logic [31:0] data;
    logic [1:0] response;
    bit taken;

    // write address taken, data still to come, and a read waiting for its data
    cfg_tick();
    write_pending = 1'b1;
    read_pending = 1'b1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = ADDR_Z_WINDOW;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDR_R_MIN;
    taken = 1'b0;
    while (!taken) begin
      taken = s_axi_awready === 1'b1;
      cfg_tick();
    end
    s_axi_awvalid = 1'b0;

    // Reset with every request channel offered. RREADY is held low to keep the read owed when the
    // reset acts.
    cfg_rst_n = 1'b0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = ADDR_R_MAX;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h7;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    repeat (3)
      cfg_tick();
    cfg_rst_n = 1'b1;
    cfg_tick();

    // the master is reset with the slave; a read follows in the first cycle after the reset
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    write_pending = 1'b0;
    read_pending = 1'b0;
    axi_read(ADDR_R_MIN, data, response, 1'b1);
    if (response !== OKAY || data !== RW_DEFAULTS[1])
      fail($sformatf("first read after the configuration reset: 0x%08h, response %b", data, response));
  endtask

  task automatic test_cfg_reset();
    watchdog_cycles = 10000;
    program_config(0);
    send_event(0);
    wait_drained(2000);

    // event 1 takes configuration 0, then the reset comes while it streams
    commit();
    send_event(1);
    wait_status_clear(1000);
    fork
      send_event(2);
      cfg_reset_in_transaction();
    join
    for (int i = 0; i < 7; i++)
      reg_check(RW_ADDRESSES[i], RW_DEFAULTS[i], "register after the configuration reset");
    wait_drained(3000);
    $display("CHECKED configuration reset in mid-transaction: registers back to defaults, event in flight kept its set");

    program_config(2);
    send_event(3);
    wait_drained(2000);
    check_counters(4, 0);
  endtask

  // REGISTER MAP AND AXI BEHAVIOUR
  localparam logic [11:0] BAD_ADDRESSES [16] = '{12'h008, 12'h00C, 12'h02C, 12'h038, 12'h03C, 12'h048, 12'h04C,
                                                12'h100, 12'h7FC, 12'hFFC, 12'h001, 12'h012, 12'h013, 12'h031,
                                                12'h035, 12'h046};
  localparam logic [11:0] RO_ADDRESSES [5] = '{ADDR_ID, ADDR_BUILD, ADDR_STATUS, ADDR_EVENTS, ADDR_DROPPED};

  task automatic same_cycle_access(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] previous;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit met;
    met = 1'b0;
    reg_read(addr, previous);
    for (int offset = 0; offset < 4 && !met; offset++) begin
      ar_delay = offset;
      fork
        axi_write(addr, value + offset, 4'hF, write_response);
        axi_read(addr, data, read_response);
      join
      ar_delay = 0;
      if (write_response !== OKAY || read_response !== OKAY)
        fail($sformatf("read and write of 0x%03h answered %b and %b", addr, read_response, write_response));
      if (read_taken_cycle == write_done_cycle) begin
        met = 1'b1;
        if (data !== previous)
          fail($sformatf("read in the cycle of a write returned 0x%08h, the old value is 0x%08h", data, previous));
        reg_check(addr, value + offset, "value after a read and a write in one cycle");
      end else if (read_taken_cycle < write_done_cycle && data !== previous) begin
        fail("read taken before a write returned the new value");
      end else if (read_taken_cycle > write_done_cycle && data !== value + offset) begin
        fail("read taken after a write returned the old value");
      end
      previous = value + offset;
    end
    if (!met)
      fail("no read and write could be taken in one cycle");
    else
      $display("CHECKED read and write of 0x%03h in one cycle: the read returned the old value", addr);
  endtask

  // The second address is offered as soon as the first is taken and waits there while the first write
  // gets its data and response.
  task automatic write_address_early(input logic [31:0] first_value, input logic [31:0] second_value);
    bit taken;
    bit aw_fire;
    bit b_fire;
    bit b_seen;
    logic [1:0] first_response;
    logic [1:0] second_response;
    first_response = 2'bxx;
    second_response = 2'bxx;
    cfg_tick();
    write_pending = 1'b1;

    // first address, then the second one held on the channel
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = ADDR_R_MIN;
    taken = 1'b0;
    while (!taken) begin
      taken = s_axi_awready === 1'b1;
      cfg_tick();
    end
    s_axi_awaddr = ADDR_R_MAX;
    repeat (3)
      cfg_tick();

    // first data and response, while the second address waits
    s_axi_wvalid = 1'b1;
    s_axi_wdata = first_value;
    s_axi_wstrb = 4'hF;
    taken = 1'b0;
    while (!taken) begin
      taken = s_axi_wready === 1'b1;
      cfg_tick();
    end
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    b_seen = 1'b0;
    while (!b_seen || s_axi_awvalid) begin
      b_fire = !b_seen && s_axi_bvalid === 1'b1;
      aw_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      if (b_fire)
        first_response = s_axi_bresp;
      cfg_tick();
      b_seen |= b_fire;
      if (aw_fire)
        s_axi_awvalid = 1'b0;
    end

    // second data and response
    s_axi_wvalid = 1'b1;
    s_axi_wdata = second_value;
    taken = 1'b0;
    while (!taken) begin
      taken = s_axi_wready === 1'b1;
      cfg_tick();
    end
    s_axi_wvalid = 1'b0;
    b_fire = 1'b0;
    while (!b_fire) begin
      b_fire = s_axi_bvalid === 1'b1;
      if (b_fire)
        second_response = s_axi_bresp;
      cfg_tick();
    end
    s_axi_bready = 1'b0;
    write_pending = 1'b0;

    if (first_response !== OKAY || second_response !== OKAY)
      fail($sformatf("writes with the second address offered early answered %b and %b", first_response,
                     second_response));
    reg_check(ADDR_R_MIN, first_value, "first write, with the next address waiting");
    reg_check(ADDR_R_MAX, second_value, "second write, its address offered early");
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] expected;
    watchdog_cycles = 12000;

    // reset values, unused bits and byte strobes
    for (int i = 0; i < 7; i++)
      reg_check(RW_ADDRESSES[i], RW_DEFAULTS[i], "reset value");
    reg_check(ADDR_COMMIT, 32'h0, "COMMIT");
    reg_check(ADDR_STATUS, 32'h0, "STATUS after reset");
    reg_check(ADDR_EVENTS, 32'h0, "EVENTS after reset");
    reg_check(ADDR_DROPPED, 32'h0, "DROPPED after reset");
    for (int i = 0; i < 7; i++) begin
      reg_write(RW_ADDRESSES[i], 32'hFFFF_FFFF);
      reg_check(RW_ADDRESSES[i], RW_MASKS[i], "unused bits");
      reg_write(RW_ADDRESSES[i], 32'h0);
      expected = 32'h0;
      for (int b = 0; b < 4; b++) begin
        reg_write(RW_ADDRESSES[i], 32'hA5C3_96E1, 4'(1 << b));
        expected |= 32'hA5C3_96E1 & (32'hFF << (8 * b)) & RW_MASKS[i];
        reg_check(RW_ADDRESSES[i], expected, $sformatf("byte strobe %0d", b));
      end
    end
    $display("CHECKED reset values, unused bits and byte strobes of the seven RW registers");

    // unmapped and misaligned addresses, read-only registers, commit encoding
    for (int i = 0; i < 16; i++) begin
      reg_read(BAD_ADDRESSES[i], data, SLVERR);
      if (data !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h returned 0x%08h", BAD_ADDRESSES[i], data));
      reg_write(BAD_ADDRESSES[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    for (int i = 0; i < 5; i++)
      reg_write(RO_ADDRESSES[i], 32'h5A5A_5A5A);
    for (int i = 0; i < 7; i++) begin
      expected = 32'hA5C3_96E1 & RW_MASKS[i];
      reg_check(RW_ADDRESSES[i], expected, "RW register after writes elsewhere");
    end
    reg_check(ADDR_ID, 32'h4456_4631, "ID after a write");
    reg_check(ADDR_EVENTS, 32'h0, "EVENTS after a write");
    reg_check(ADDR_DROPPED, 32'h0, "DROPPED after a write");
    reg_write(ADDR_COMMIT, 32'h1, 4'hE);
    reg_write(ADDR_COMMIT, 32'hFFFF_FFFE);
    reg_check(ADDR_STATUS, 32'h0, "STATUS after writes that do not commit");
    reg_write(ADDR_COMMIT, 32'h1, 4'h1);
    reg_check(ADDR_STATUS, 32'h1, "STATUS after a commit");
    reg_check(ADDR_COMMIT, 32'h0, "COMMIT after a commit");
    $display("CHECKED SLVERR on %0d unmapped or misaligned addresses, ignored RO writes, commit encoding", 16);

    // handshake orders and response back-pressure
    same_cycle_access(ADDR_R_MAX, 32'h0000_0ABC);
    aw_delay = 2;
    reg_write(ADDR_R_MIN, 32'h5);
    aw_delay = 0;
    reg_check(ADDR_R_MIN, 32'h5, "write with data before address");
    w_delay = 3;
    b_delay = 2;
    reg_write(ADDR_R_MIN, 32'h6);
    w_delay = 0;
    b_delay = 0;
    r_delay = 3;
    reg_check(ADDR_R_MIN, 32'h6, "write with address before data");
    r_delay = 0;
    write_address_early(32'h0000_0123, 32'h0000_0456);
    $display("CHECKED address before data, data before address, held responses, the next address early");

    // two commits before a stream: event 0 takes the second
    program_config(0);
    send_event(0);
    wait_status_clear(1000);
    wait_drained(2000);

    // commit while an event is in flight
    commit();
    send_event(1);
    wait_status_clear(1000);
    program_config(1);
    reg_check(ADDR_STATUS, 32'h1, "STATUS with a commit waiting for the next stream");
    send_event(2);
    wait_status_clear(2000);
    wait_drained(2000);
    $display("CHECKED commit during an event: the event kept its set, the next stream took the new one");

    // a write after the commit waits for the next commit
    program_config(2);
    reg_write(ADDR_Z_WINDOW, config_field(3, ADDR_Z_WINDOW));
    send_event(3);
    wait_drained(2000);

    program_config(4);
    program_config(5);
    send_event(4);
    wait_drained(2000);
    $display("CHECKED a write after a commit and two commits before one stream");
    check_counters(5, 0);
  endtask

  // CONFIGURATION CHANGE IN MID-TRAFFIC
  task automatic test_config_change();
    watchdog_cycles = 10000;
    program_config(0);
    send_event(0);
    wait_status_clear(1000);

    // the committed set is committed once more, so that STATUS shows when event 1 starts
    commit();
    reg_write(ADDR_R_MIN, config_field(1, ADDR_R_MIN));
    send_event(1);
    wait_status_clear(1500);
    reg_write(ADDR_R_MAX, config_field(1, ADDR_R_MAX));
    commit();
    reg_check(ADDR_STATUS, 32'h1, "STATUS after the commit");
    fork
      begin
        send_event(2);
        send_event(3);
      end
      wait_status_clear(2000);
    join
    wait_drained(3000);
    $display("CHECKED a stream between two register writes kept the committed window");

    // a set that differs in every field, taken by two events with different tags
    program_config(2);
    send_event(4);
    send_event(5);
    wait_drained(3000);
    $display("CHECKED both shadows took the new set in every field");
  endtask

  // SHORT EVENTS BEHIND A FULL ONE
  task automatic test_short_events();
    watchdog_cycles = 8000;
    program_config(0);
    fork
      for (int e = 0; e < event_count; e++)
        send_event(e);
      begin
        wait_status_clear(500);
        program_config(1);
        reg_check(ADDR_STATUS, 32'h1, "STATUS with short events waiting");
      end
    join
    wait_drained(3000);
    $display("CHECKED %0d short events behind a full one with a commit pending", event_count - 2);
  endtask
