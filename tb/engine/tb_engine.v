// Match engine testbench, every completion checked against the sequential reference
`timescale 1ns / 1ps

module tb_engine;

  parameter ENGINE = 0;

  localparam QUEUE_SIZE = 65536;
  localparam WATCHDOG_CYCLES = 20000;
  localparam UNEXPECTED_CAPACITY = 1024 + 32768;
  localparam SETTLE_CYCLES = 4096;
  localparam LATENCY_BOUND = 11;
  localparam IDLE_LATENCY = 6;
  localparam real CORE_MHZ = 90.0;
  localparam real TARGET_RATE = 32.0;

  // 90 MHz core clock
  reg clk = 1'b0;
  always #5.556 clk = ~clk;

  reg          rst = 1'b1;
  reg          event_valid = 1'b0;
  wire         event_ready;
  reg  [2:0]   event_type = 3'd0;
  reg  [127:0] event_record = 128'd0;
  wire         completion_valid;
  reg          completion_ready = 1'b0;
  wire [63:0]  completion;
  wire         spill_request_valid;
  wire         spill_request_write;
  wire [14:0]  spill_request_index;
  wire         spill_request_epoch;
  wire [143:0] spill_request_data;
  wire         spill_request_ready;
  wire         spill_response_valid;
  wire [14:0]  spill_response_index;
  wire         spill_response_epoch;
  wire [143:0] spill_response_data;
  reg          inject_single = 1'b0;
  reg          inject_double = 1'b0;
  wire         overflow;
  wire         post_reject;
  wire [11:0]  posted_count;
  wire [15:0]  unexpected_count;
  wire [7:0]   event_pulses;

  tm_engine #(.ENGINE(ENGINE)) engine (
    .clk(clk),
    .rst(rst),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_type(event_type),
    .event_record(event_record),
    .completion_valid(completion_valid),
    .completion_ready(completion_ready),
    .completion(completion),
    .spill_request_valid(spill_request_valid),
    .spill_request_ready(spill_request_ready),
    .spill_request_write(spill_request_write),
    .spill_request_index(spill_request_index),
    .spill_request_epoch(spill_request_epoch),
    .spill_request_data(spill_request_data),
    .spill_response_valid(spill_response_valid),
    .spill_response_index(spill_response_index),
    .spill_response_epoch(spill_response_epoch),
    .spill_response_data(spill_response_data),
    .inject_single(inject_single),
    .inject_double(inject_double),
    .overflow(overflow),
    .post_reject(post_reject),
    .posted_count(posted_count),
    .unexpected_count(unexpected_count),
    .event_pulses(event_pulses)
  );

  // SRAM ring behind the spill port
  reg [6:0] spill_stall = 7'd0;

  tb_spill_sram spill_memory (
    .clk(clk),
    .rst(rst),
    .sram_reset(1'b0),
    .stall_percent(spill_stall),
    .request_valid(spill_request_valid),
    .request_ready(spill_request_ready),
    .request_write(spill_request_write),
    .request_index(spill_request_index),
    .request_epoch(spill_request_epoch),
    .request_data(spill_request_data),
    .response_valid(spill_response_valid),
    .response_index(spill_response_index),
    .response_epoch(spill_response_epoch),
    .response_data(spill_response_data)
  );

  tm_reference #(.UNEXPECTED_CAPACITY(UNEXPECTED_CAPACITY)) reference ();

  // run state

  string  tests;
  string  test_name;
  integer total_passed = 0;
  integer total_failed = 0;
  integer test_passed = 0;
  integer test_failed = 0;
  integer latency_passed = 0;
  integer latency_failed = 0;
  integer aborted = 0;
  integer cycle = 0;
  integer last_progress = 0;
  integer reference_errors = 0;
  integer corrected_minimum = 0;
  integer lost_expected = 0;
  integer pointer_errors_expected = 0;
  integer lost_announced = 0;
  integer taken_lost = 0;
  integer reported = 0;

  // traffic knobs, changed by the tests
  integer gap_percent = 0;
  integer stall_percent = 0;
  integer burst_per_mille = 0;

  // event queue, kind 0 is an idle wait of record[31:0] cycles
  reg [2:0]   queue_kind [0:QUEUE_SIZE-1];
  reg [127:0] queue_record [0:QUEUE_SIZE-1];
  integer queue_head = 0;
  integer queue_tail = 0;
  integer reset_cycles = 8;
  integer watchdog = WATCHDOG_CYCLES;
  integer wait_cycles = 0;
  integer stall_remaining = 0;
  integer event_taken = 0;
  integer inject_single_request = 0;
  integer inject_double_request = 0;

  // observations
  integer accepted = 0;
  integer taken = 0;
  integer pulse_count [0:7];
  integer spill_requests = 0;
  integer spill_failures = 0;
  integer ready_in_reset = 0;
  integer first_accept_cycle = 0;
  integer last_take_cycle = 0;
  integer taken_matches = 0;
  reg [23:0] watch_sequence = 24'd0;
  integer watch_accept_cycle = -1;
  integer watch_valid_cycle = -1;
  integer watch_take_order = -1;
  reg [63:0] search_word = 64'd0;
  integer search_take_order = -1;
  reg [127:0] follow_record = 128'd0;
  reg [127:0] follow_post = 128'd0;
  integer follow_accept = -1;
  integer follow_post_accept = -1;
  reg [23:0] timed_sequence [0:3];
  integer timed_accept [0:3];
  integer timed_valid [0:3];
  integer timed_order [0:3];

  // completions of the present case in the order they were taken
  localparam LOG_SIZE = 8192;
  reg [63:0] log_word [0:LOG_SIZE-1];
  integer log_cycle [0:LOG_SIZE-1];
  integer log_count = 0;

  integer traffic_state = 1;
  integer timing_state = 7;
  reg [23:0] next_sequence = 24'd1;
  reg [23:0] next_handle = 24'd1;

  integer bit_index;
  reg     take_ok;

  // random numbers, one generator for traffic and one for timing so that a
  // seed gives the same events in every simulator
  function integer draw(input integer limit);
    begin
      traffic_state = traffic_state ^ (traffic_state << 13);
      traffic_state = traffic_state ^ (traffic_state >>> 17);
      traffic_state = traffic_state ^ (traffic_state << 5);
      draw = (traffic_state & 32'h7fff_ffff) % limit;
    end
  endfunction

  function integer jitter(input integer limit);
    begin
      timing_state = timing_state ^ (timing_state << 13);
      timing_state = timing_state ^ (timing_state >>> 17);
      timing_state = timing_state ^ (timing_state << 5);
      jitter = (timing_state & 32'h7fff_ffff) % limit;
    end
  endfunction

  // records

  function [1:0] engine_of(input [15:0] context_id);
    integer group;
    begin
      engine_of = 2'd0;
      for (group = 0; group < 8; group = group + 1)
        engine_of = engine_of ^ context_id[2*group +: 2];
    end
  endfunction

  // The low two bits are chosen so that the context hashes to this engine.
  function [15:0] engine_context(input [15:0] seed);
    reg [15:0] value;
    begin
      value = {seed[15:2], 2'b00};
      engine_context = {seed[15:2], engine_of(value) ^ ENGINE[1:0]};
    end
  endfunction

  function [127:0] header_record(input [15:0] context_id, input [23:0] source, input [31:0] tag,
                                 input [23:0] sequence_number);
    header_record = {context_id, source, tag, sequence_number, 8'hD5, sequence_number};
  endfunction

  function [127:0] post_record(input [15:0] context_id, input [23:0] source, input [31:0] tag,
                               input [23:0] handle, input any_source, input any_tag);
    post_record = {context_id, source, tag, handle, any_source, any_tag, 30'd0};
  endfunction

  function [127:0] cancel_record(input [15:0] context_id, input [23:0] handle);
    cancel_record = {context_id, 56'd0, handle, 32'd0};
  endfunction

  function [127:0] resume_record(input [1:0] engine_number);
    resume_record = {126'd0, engine_number};
  endfunction

  // driver, changes inputs on the falling edge

  always @(negedge clk) begin
    inject_single = inject_single_request != 0;
    inject_double = inject_double_request != 0;
    inject_single_request = 0;
    inject_double_request = 0;

    if (event_taken) begin
      event_valid = 1'b0;
      event_taken = 0;
    end

    if (reset_cycles > 0) begin
      rst = 1'b1;
      event_valid = 1'b0;
      reset_cycles = reset_cycles - 1;
    end else begin
      rst = 1'b0;
      if (!event_valid) begin
        if (wait_cycles > 0) begin
          wait_cycles = wait_cycles - 1;
        end else if (queue_head != queue_tail) begin
          if (queue_kind[queue_head % QUEUE_SIZE] == 3'd0) begin
            wait_cycles = queue_record[queue_head % QUEUE_SIZE][31:0] - 1;
            queue_head = queue_head + 1;
          end else if (gap_percent == 0 || jitter(100) >= gap_percent) begin
            event_valid = 1'b1;
            event_type = queue_kind[queue_head % QUEUE_SIZE];
            event_record = queue_record[queue_head % QUEUE_SIZE];
          end
        end
      end
    end

    if (stall_remaining > 0) begin
      completion_ready = 1'b0;
      stall_remaining = stall_remaining - 1;
    end else if (burst_per_mille > 0 && jitter(1000) < burst_per_mille) begin
      completion_ready = 1'b0;
      stall_remaining = 50 + jitter(550);
    end else begin
      completion_ready = stall_percent == 0 || jitter(100) >= stall_percent;
    end
  end

  // monitor, samples on the rising edge

  always @(posedge clk) begin
    if (rst) begin
      if (event_ready === 1'b1)
        ready_in_reset = ready_in_reset + 1;
    end else begin
      if (event_valid && event_ready === 1'b1 && !event_taken) begin
        reference.apply({1'b0, event_type}, event_record);
        if (accepted == 0)
          first_accept_cycle = cycle;
        accepted = accepted + 1;
        queue_head = queue_head + 1;
        event_taken = 1;
        last_progress = cycle;
        if (event_type == 3'd1 && event_record[55:32] == watch_sequence)
          watch_accept_cycle = cycle;
        if (event_type == 3'd1 && event_record == follow_record)
          follow_accept = cycle;
        if (event_type == 3'd2 && event_record == follow_post)
          follow_post_accept = cycle;
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
          if (event_type == 3'd1 && event_record[55:32] == timed_sequence[bit_index])
            timed_accept[bit_index] = cycle;
      end

      // A scan through the spill ring is progress too: it reads the SRAM for
      // far longer than the watchdog while nothing completes.
      if (spill_response_valid === 1'b1)
        last_progress = cycle;

      if (completion_valid === 1'b1 && completion_ready) begin
        reference.take(completion, take_ok);
        taken = taken + 1;
        last_progress = cycle;
        last_take_cycle = cycle;
        if (completion[63:60] == 4'd1 || completion[63:60] == 4'd2)
          taken_matches = taken_matches + 1;
        if (completion[63:60] == 4'd1 && completion[31:8] == watch_sequence)
          watch_take_order = taken;
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
          if (completion[63:60] == 4'd1 && completion[31:8] == timed_sequence[bit_index])
            timed_order[bit_index] = taken;
        if (completion == search_word)
          search_take_order = taken;
        if (log_count < LOG_SIZE) begin
          log_word[log_count] = completion;
          log_cycle[log_count] = cycle;
        end
        log_count = log_count + 1;
        if (take_ok) begin
          test_passed = test_passed + 1;
          if (completion[63:60] == 4'd7)
            taken_lost = taken_lost + 1;
        end else begin
          test_failed = test_failed + 1;
          $display("FAIL %0s: completion %h not expected (type %0d engine %0d status %0d handle %h sequence %h, cycle %0d)",
                   test_name, completion, completion[63:60], completion[59:58], completion[57:56],
                   completion[55:32], completion[31:8], cycle);
          if (reported < 4) begin
            reported = reported + 1;
            reference.show_outstanding(ENGINE, 6);
          end
        end
      end else if (completion_valid !== 1'b0 && completion_valid !== 1'b1) begin
        test_failed = test_failed + 1;
        if (test_failed <= 5)
          $display("FAIL %0s: completion_valid unknown at cycle %0d", test_name, cycle);
      end

      if (completion_valid === 1'b1 && completion[63:60] == 4'd1 && completion[31:8] == watch_sequence
          && watch_valid_cycle < 0)
        watch_valid_cycle = cycle;

      // headers timed together in one stream
      for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
        if (completion_valid === 1'b1 && completion[63:60] == 4'd1 && completion[31:8] == timed_sequence[bit_index]
            && timed_valid[bit_index] < 0)
          timed_valid[bit_index] = cycle;

      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        if (event_pulses[bit_index] === 1'b1)
          pulse_count[bit_index] = pulse_count[bit_index] + 1;
      if (spill_request_valid !== 1'b0)
        spill_requests = spill_requests + 1;
    end
    cycle = cycle + 1;
  end

  // checks

  task check(input condition, input string label);
    begin
      if (aborted == 0) begin
        if (condition) begin
          test_passed = test_passed + 1;
        end else begin
          test_failed = test_failed + 1;
          $display("FAIL %0s: %0s", test_name, label);
        end
      end
    end
  endtask

  // Latency bounds and the order of a window hit against the search ahead
  // of it are counted on a result line of their own, so that a listed
  // latency miss cannot hide a wrong completion, end state or stop.
  task latency_check(input condition, input string label);
    begin
      if (aborted == 0) begin
        if (condition) begin
          latency_passed = latency_passed + 1;
        end else begin
          latency_failed = latency_failed + 1;
          $display("FAIL %0s: %0s", test_name, label);
        end
      end
    end
  endtask

  task check_equal(input integer observed, input integer expected, input string label);
    begin
      check(observed == expected, label);
      if (observed != expected && aborted == 0)
        $display("  observed %0d, expected %0d", observed, expected);
    end
  endtask

  // Match rows at C0 against a direct compare of the batch with the window.
  // The engine keeps a row per queued event, so this is the check that the
  // rows give what comparing the batch in C0 would.

  integer row_checks = 0;
  integer row_errors = 0;

  // A resumed walk takes the list count register, so no append, removal or
  // truncation may fall in its start cycle.
  integer resume_errors = 0;
  integer resume_starts = 0;
  always @(posedge clk)
    if (!rst && engine.search.walkers_none !== (engine.search.slow_walkers == 10'd0))
      resume_errors = resume_errors + 1;

  always @(posedge clk)
    if (!rst && engine.posted_list.walk_start && engine.posted_list.walk_resume) begin
      resume_starts = resume_starts + 1;
      if (engine.posted_list.append_fire || engine.posted_list.remove_valid || engine.posted_list.truncate_valid)
        resume_errors = resume_errors + 1;
    end

  // The search unit lands entries on the registered room flag, which must
  // never promise a slot that the window does not have, a search result
  // into the window never meets a landing, and the window's entry select,
  // taken from the search state, names the source that inserts. The
  // registered launch of a walker equals the commit's decode in C3.
  integer landing_errors = 0;
  always @(posedge clk)
    if (!rst && ((engine.room_two && !engine.room)
                 || (engine.search.search_append_window
                     && (engine.search.refill_item || engine.search.judged_pass))
                 || (engine.search.search_append_window && !engine.result_window)
                 || (engine.search.judged_land && !engine.search.walking)
                 || (engine.search.item_land && (engine.search.walking || engine.result_window))
                 || ((engine.decided_launch && engine.launch_walker_comb)
                     !== (engine.phase == 3'd4 && engine.launch_walker_decided))))
      landing_errors = landing_errors + 1;

  // The filter index is selected without the terms that every lookup
  // shares, so each lookup that issues must find its own index selected.
  integer lookup_errors = 0;
  always @(posedge clk)
    if (!rst && ((engine.fill_lookup && !engine.lookup_from_fifo)
                 || (engine.search_lookup && (engine.lookup_from_fifo || !engine.lookup_from_search))
                 || (engine.recheck_issue && (engine.lookup_from_fifo || engine.lookup_from_search))))
      lookup_errors = lookup_errors + 1;

  function automatic direct_match(input [98:0] slot, input slot_valid, input [71:0] key,
                                  input cancel, input [23:0] handle);
    direct_match = slot_valid && slot[95:80] == key[71:56]
                   && (slot[97] || cancel || slot[79:56] == key[55:32])
                   && (slot[96] || cancel || slot[55:24] == key[31:0])
                   && (!cancel || slot[23:0] == handle);
  endfunction

  always @(posedge clk) begin : row_monitor
    integer k, i;
    reg [31:0] expected;
    if (!rst && engine.phase == 3'd1) begin
      for (k = 0; k < 4; k = k + 1)
        if (engine.batch_valid[k]) begin
          for (i = 0; i < 32; i = i + 1)
            expected[i] = direct_match(engine.window.slots[i * 99 +: 99], engine.window.valid[i],
                                       engine.batch_key[k * 72 +: 72],
                                       k == 0 && engine.batch_kind[1:0] == 2'd2, engine.batch_id[23:0]);
          row_checks = row_checks + 1;
          if (engine.batch_rows[k * 32 +: 32] !== expected) begin
            row_errors = row_errors + 1;
            if (row_errors <= 5)
              $display("  row of position %0d at C0 is %h, the window gives %h", k,
                       engine.batch_rows[k * 32 +: 32], expected);
          end
        end
    end
  end

  // Full check. The engine takes its store or overflow decision from the
  // queue manager's registered flags. In every cycle that reads it (C0, and
  // the result of a deep search) it must equal the sum of the list, the
  // insert queue, the live ring records and a header on its way, compared
  // with 33,792. The registered count must equal that sum in every cycle.

  integer full_checks = 0;
  integer full_errors = 0;
  integer full_seen = 0;
  integer count_errors = 0;
  integer decoder_errors = 0;
  integer ring_flag_errors = 0;

  wire [16:0] occupancy_sum = engine.queue_manager.list.count + engine.queue_manager.insert_count
                              + engine.queue_manager.live;
  wire        occupancy_full = occupancy_sum + engine.insert_pending >= 17'd33792;

  always @(posedge clk) begin : full_monitor
    if (!rst) begin
      if (engine.phase == 3'd1 || (engine.search_state == 3'd6 && engine.search_kind == 2'd0)) begin
        full_checks = full_checks + 1;
        if (occupancy_full)
          full_seen = full_seen + 1;
        if (engine.qm_full !== occupancy_full) begin
          full_errors = full_errors + 1;
          if (full_errors <= 5)
            $display("  full check at cycle %0d is %b, the occupancy sum %0d with %0d on its way gives %b",
                     cycle, engine.qm_full, occupancy_sum, engine.insert_pending, occupancy_full);
        end
      end
      if (engine.qm_count !== occupancy_sum[15:0]) begin
        count_errors = count_errors + 1;
        if (count_errors <= 5)
          $display("  queue manager count at cycle %0d is %0d, the sum is %0d", cycle, engine.qm_count, occupancy_sum);
      end
      // The list walk and the ring answers share one decoder pair.
      if (engine.queue_manager.answer_valid && (engine.queue_manager.job == 5'd2 || engine.queue_manager.stall))
        decoder_errors = decoder_errors + 1;
      // Ring flags of the sequencer against the ring state, whenever it is idle
      if (engine.queue_manager.job == 5'd0
          && (engine.queue_manager.head_at_tail !== (engine.queue_manager.head == engine.queue_manager.tail)
              || engine.queue_manager.ring_full
                 !== (engine.queue_manager.tail - engine.queue_manager.head == 16'd32768)
              || engine.queue_manager.head_open
                 !== (engine.queue_manager.head != engine.queue_manager.head_limit)))
        ring_flag_errors = ring_flag_errors + 1;
    end
  end

  task check_full;
    begin
      check(full_errors == 0, "registered full check equals the occupancy sum at every decision");
      if (full_errors != 0)
        $display("  %0d of %0d decisions differ", full_errors, full_checks);
      check(count_errors == 0, "queue manager count equals the occupancy sum");
      check(decoder_errors == 0, "no ring answer during a list walk or a stall");
      check(ring_flag_errors == 0, "queue manager's ring flags equal the ring state when idle");
      $display("  full check: %0d decisions, %0d of them full", full_checks, full_seen);
    end
  endtask

  // Spill ring probes

`define ENGINETB_QUEUE engine.queue_manager

  wire [15:0] ring_span = `ENGINETB_QUEUE.tail - `ENGINETB_QUEUE.head;
  wire [15:0] ring_live = `ENGINETB_QUEUE.live;

  integer ring_span_most = 0;
  integer compaction_starts = 0;
  integer compaction_ends = 0;
  integer dead_at_compaction_end = -1;
  integer taken_at_compaction_end = -1;
  reg     compacting_before = 1'b0;

  always @(posedge clk) begin : ring_monitor
    if (rst) begin
      compacting_before = 1'b0;
    end else begin
      if (ring_span > ring_span_most)
        ring_span_most = ring_span;
      if (`ENGINETB_QUEUE.compacting === 1'b1 && !compacting_before)
        compaction_starts = compaction_starts + 1;
      if (`ENGINETB_QUEUE.compacting !== 1'b1 && compacting_before) begin
        compaction_ends = compaction_ends + 1;
        dead_at_compaction_end = ring_span - ring_live;
        taken_at_compaction_end = taken;
      end
      compacting_before = `ENGINETB_QUEUE.compacting === 1'b1;
    end
  end

  task clear_ring_watch;
    begin
      ring_span_most = ring_span;
      compaction_starts = 0;
      compaction_ends = 0;
      dead_at_compaction_end = -1;
      taken_at_compaction_end = -1;
    end
  endtask

  // Spill requests of one followed header: the write of its record and the
  // next read of the ring slot it was written to
  integer spill_writes_seen = 0;
  integer follow_write = -1;
  integer follow_read = -1;
  reg [14:0] follow_index = 15'd0;

  always @(posedge clk) begin : spill_watch
    if (!rst && spill_request_valid === 1'b1 && spill_request_ready === 1'b1) begin
      if (spill_request_write) begin
        spill_writes_seen = spill_writes_seen + 1;
        if (spill_request_data[127:0] == follow_record && follow_write < 0) begin
          follow_write = cycle;
          follow_index = spill_request_index;
        end
      end else if (follow_write >= 0 && follow_read < 0 && spill_request_index == follow_index) begin
        follow_read = cycle;
      end
    end
  end

  task follow(input [127:0] header, input [127:0] post);
    begin
      follow_record = header;
      follow_post = post;
      follow_accept = -1;
      follow_post_accept = -1;
      follow_write = -1;
      follow_read = -1;
    end
  endtask

  // +plant=inverted makes every spill check of the selected test expect the
  // opposite, so each one must fail in that run.
  string plant = "";

  task spill_check(input condition, input string label);
    check(plant == "inverted" ? !condition : condition, label);
  endtask

  // queue and waits

  task push(input [2:0] kind, input [127:0] record);
    begin
      if (aborted == 0) begin
        while (queue_tail - queue_head >= QUEUE_SIZE)
          @(negedge clk);
        queue_kind[queue_tail % QUEUE_SIZE] = kind;
        queue_record[queue_tail % QUEUE_SIZE] = record;
        queue_tail = queue_tail + 1;
      end
    end
  endtask

  task push_wait(input integer cycles);
    begin
      if (cycles > 0)
        push(3'd0, {96'd0, cycles[31:0]});
    end
  endtask

  task send_header(input [15:0] context_id, input [23:0] source, input [31:0] tag,
                   output [23:0] sequence_number);
    begin
      sequence_number = next_sequence;
      next_sequence = next_sequence + 1;
      push(3'd1, header_record(context_id, source, tag, sequence_number));
    end
  endtask

  task send_post(input [15:0] context_id, input [23:0] source, input [31:0] tag,
                 input any_source, input any_tag, output [23:0] handle);
    begin
      handle = next_handle;
      next_handle = next_handle + 1;
      push(3'd2, post_record(context_id, source, tag, handle, any_source, any_tag));
    end
  endtask

  task send_cancel(input [15:0] context_id, input [23:0] handle);
    push(3'd3, cancel_record(context_id, handle));
  endtask

  task send_resume;
    push(3'd4, resume_record(ENGINE[1:0]));
  endtask

  // An entry announced as lost stays outstanding until the engine reads it,
  // so it does not count as work in flight.
  function integer busy;
    busy = queue_head != queue_tail || event_valid || wait_cycles != 0
           || reference.outstanding(ENGINE) != lost_announced - taken_lost;
  endfunction

  task stopped(input string where);
    begin
      test_failed = test_failed + 1;
      $display("FAIL %0s: engine stopped %0s, %0d events queued, %0d completions outstanding, cycle %0d",
               test_name, where, queue_tail - queue_head, reference.outstanding(ENGINE), cycle);
      reference.show_outstanding(ENGINE, 8);
      aborted = 1;
    end
  endtask

  task wait_idle;
    begin
      if (aborted == 0) begin
        last_progress = cycle;
        while (busy() && cycle - last_progress < watchdog)
          @(negedge clk);
        if (busy())
          stopped("before the queue drained");
      end
    end
  endtask

  task cycles(input integer count);
    integer index;
    begin
      for (index = 0; index < count; index = index + 1)
        @(negedge clk);
    end
  endtask

  // Wait until every event has been handled, then give the engine time to
  // finish work that has no completion (a header stored after a deep search).
  task settle;
    integer start;
    begin
      wait_idle;
      if (aborted == 0) begin
        start = cycle;
        while (cycle - start < SETTLE_CYCLES
               && (posted_count !== reference.posted_entries(ENGINE)
                   || unexpected_count !== reference.stored_headers(ENGINE)
                   || pulse_count[2] != reference.stored_count(ENGINE)
                   || pulse_count[6] != lost_expected))
          @(negedge clk);
        cycles(16);
      end
    end
  endtask

  task check_state;
    begin
      settle;
      check_equal(reference.outstanding(ENGINE), 0, "completions outstanding at the end");
      check_equal(posted_count, reference.posted_entries(ENGINE), "posted_count");
      check_equal(unexpected_count, reference.stored_headers(ENGINE), "unexpected_count");
      check(overflow === reference.overflow_flag(ENGINE), "overflow flag");
      check(post_reject === reference.post_reject_flag(ENGINE), "post_reject flag");
      check_equal(pulse_count[0], reference.issued_count(ENGINE, 1), "match on arrival pulses");
      check_equal(pulse_count[1], reference.issued_count(ENGINE, 2), "match on post pulses");
      check_equal(pulse_count[2], reference.stored_count(ENGINE), "header stored pulses");
      check_equal(pulse_count[3], reference.issued_count(ENGINE, 6), "header overflow pulses");
      check_equal(pulse_count[4], reference.issued_count(ENGINE, 5), "post rejected pulses");
      if (corrected_minimum == 0)
        check_equal(pulse_count[5], 0, "ECC corrected pulses without injection");
      else
        check(pulse_count[5] >= corrected_minimum, "ECC corrected pulses");
      check_equal(pulse_count[6], lost_expected, "ECC entry lost pulses");
      check_equal(pulse_count[7], pointer_errors_expected, "pointer error pulses");
      check_equal(spill_memory.failures, spill_failures, "spill requests in order and in their epoch");
      check_equal(ready_in_reset, 0, "event_ready high during reset");
      check_equal(reference.errors, reference_errors, "reference errors");
    end
  endtask

  // Reset the engine and the reference. The task returns with the reset still
  // asserted, so the caller's first event is presented on the falling edge that
  // ends it and the engine sees it in the first cycle after reset.
  task restart;
    begin
      @(negedge clk);
      reset_cycles = 8;
      while (rst !== 1'b1)
        @(negedge clk);
      queue_head = queue_tail;
      wait_cycles = 0;
      aborted = 0;
      watchdog = WATCHDOG_CYCLES;
      reference.clear(ENGINE);
      reference_errors = reference.errors;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        pulse_count[bit_index] = 0;
      spill_requests = 0;
      spill_failures = spill_memory.failures;
      ready_in_reset = 0;
      corrected_minimum = 0;
      lost_expected = 0;
      pointer_errors_expected = 0;
      lost_announced = 0;
      taken_lost = 0;
      accepted = 0;
      taken = 0;
      taken_matches = 0;
      watch_sequence = 24'hFFFFFF;
      search_word = 64'd0;
      log_count = 0;
      last_progress = cycle;
    end
  endtask

  task start_test(input string name);
    begin
      test_name = name;
      test_passed = 0;
      test_failed = 0;
      latency_passed = 0;
      latency_failed = 0;
      reported = 0;
      gap_percent = 0;
      stall_percent = 0;
      burst_per_mille = 0;
      restart;
      row_checks = 0;
      row_errors = 0;
      resume_errors = 0;
      landing_errors = 0;
      lookup_errors = 0;
      full_checks = 0;
      full_errors = 0;
      full_seen = 0;
      count_errors = 0;
      decoder_errors = 0;
      ring_flag_errors = 0;
    end
  endtask

  task finish_test;
    begin
      check_state;
      check(row_errors == 0, "match rows equal the window compare at every C0");
      check(resume_errors == 0, "no list change in the start cycle of a resumed walk, and the walker flag equals its count");
      check(landing_errors == 0, "the registered room flag implies room, and no search result meets a landing");
      check(lookup_errors == 0, "every filter lookup that issues has its own index selected");
      if (row_errors != 0)
        $display("  %0d of %0d rows differ", row_errors, row_checks);
      check_full;
      total_passed = total_passed + test_passed + latency_passed;
      total_failed = total_failed + test_failed + latency_failed;
      $display("test %0s: %0d passed, %0d failed", test_name, test_passed, test_failed);
      if (latency_passed + latency_failed > 0)
        $display("latency %0s: %0d passed, %0d failed", test_name, latency_passed, latency_failed);
      // flushed so that a run stopped by its time-out still shows the tests it finished
      $fflush;
      aborted = 0;
    end
  endtask

  // random traffic

  reg [15:0] random_contexts [0:7];
  reg [23:0] recent_handle [0:63];
  reg [15:0] recent_context [0:63];
  integer recent_count;

  function [23:0] random_source(input integer dummy);
    case (draw(5))
      0: random_source = 24'h000000;
      1: random_source = 24'h000001;
      2: random_source = 24'h000002;
      3: random_source = 24'h000003;
      default: random_source = 24'h800001;
    endcase
  endfunction

  function [31:0] random_tag(input integer dummy);
    integer pick;
    begin
      pick = draw(8);
      if (pick == 7) random_tag = 32'h8000_0002;
      else random_tag = pick;
    end
  endfunction

  task random_traffic(input integer context_total, input integer event_total);
    integer index;
    integer roll;
    integer phase;
    integer post_share;
    integer header_share;
    integer pick;
    integer other;
    reg [15:0] context_id;
    reg [23:0] source;
    reg [31:0] tag;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    begin
      for (index = 0; index < context_total; index = index + 1)
        random_contexts[index] = engine_context(16'h1000 * index + 16'h0240 + index * 4);
      if (context_total > 1)
        random_contexts[1] = engine_context(random_contexts[0] ^ 16'h8000);
      recent_count = 0;
      phase = 0;
      for (index = 0; index < event_total; index = index + 1) begin
        if (index % 150 == 0)
          phase = draw(3);
        post_share = phase == 0 ? 60 : phase == 1 ? 30 : 45;
        header_share = phase == 0 ? 30 : phase == 1 ? 60 : 45;
        context_id = random_contexts[draw(context_total)];
        roll = draw(100);
        if (roll < post_share) begin
          source = random_source(0);
          tag = random_tag(0);
          pick = draw(100);
          send_post(context_id, source, tag, pick < 15 || pick >= 95, pick >= 80, handle);
          recent_handle[recent_count % 64] = handle;
          recent_context[recent_count % 64] = context_id;
          recent_count = recent_count + 1;
        end else if (roll < post_share + header_share) begin
          source = random_source(0);
          tag = random_tag(0);
          send_header(context_id, source, tag, sequence_number);
        end else if (roll < 99 && recent_count > 0) begin
          pick = draw(recent_count < 64 ? recent_count : 64);
          roll = draw(6);
          other = draw(context_total);
          case (roll)
            0: send_cancel(recent_context[pick], next_handle + 24'd100);
            1: send_cancel(random_contexts[other], recent_handle[pick]);
            default: send_cancel(recent_context[pick], recent_handle[pick]);
          endcase
        end else begin
          send_resume;
        end
      end
    end
  endtask

  task test_random(input string name, input integer context_total, input integer event_total);
    begin
      start_test(name);
      gap_percent = 20;
      stall_percent = 25;
      burst_per_mille = 3;
      random_traffic(context_total, event_total);
      finish_test;
    end
  endtask

  // a posted list built position by position

  reg [23:0] list_source [0:4095];
  reg [31:0] list_tag [0:4095];
  reg [23:0] list_handle [0:4095];
  reg        list_any_source [0:4095];
  reg        list_any_tag [0:4095];
  reg        list_live [0:4095];

  task plain_list(input integer length, input [31:0] tag_base);
    integer index;
    begin
      for (index = 0; index < length; index = index + 1) begin
        list_source[index] = 24'h000001;
        list_tag[index] = tag_base + index;
        list_any_source[index] = 1'b0;
        list_any_tag[index] = 1'b0;
      end
    end
  endtask

  task post_list(input [15:0] context_id, input integer first, input integer length);
    integer index;
    begin
      for (index = first; index < first + length; index = index + 1) begin
        send_post(context_id, list_source[index], list_tag[index], list_any_source[index],
                  list_any_tag[index], list_handle[index]);
        list_live[index] = 1'b1;
      end
    end
  endtask

  task hit(input [15:0] context_id, input integer position);
    reg [23:0] sequence_number;
    begin
      send_header(context_id, list_source[position], list_tag[position], sequence_number);
    end
  endtask

  // headers for every remaining entry in list order
  task drain_list(input [15:0] context_id, input integer length);
    integer index;
    reg [23:0] sequence_number;
    begin
      for (index = 0; index < length; index = index + 1)
        if (list_live[index])
          send_header(context_id, list_source[index], list_tag[index], sequence_number);
    end
  endtask

  // reset with events in flight, then the first transfer after it

  task test_reset_mid_traffic;
    integer round;
    integer index;
    reg [15:0] context_id;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    begin
      start_test("reset_mid_traffic");
      for (round = 0; round < 4; round = round + 1) begin
        stall_percent = 60;
        random_traffic(3, 400);
        cycles(20 + draw(200));
        check(busy() != 0, "work in flight when the reset starts");
        restart;
        stall_percent = 0;
        @(negedge clk);
        check(rst === 1'b1, "reset asserted");
        while (rst === 1'b1)
          @(negedge clk);
        check(completion_valid === 1'b0, "no completion in the first cycle after reset");
        check(posted_count === 12'd0 && unexpected_count === 16'd0, "lists empty after reset");
        check(overflow === 1'b0 && post_reject === 1'b0, "flags clear after reset");
        context_id = engine_context(16'h3C40 + round * 16);
        for (index = 0; index < 40; index = index + 1)
          send_post(context_id, 24'h000002, 32'h0000_0500 + index, 1'b0, 1'b0, handle);
        for (index = 0; index < 40; index = index + 1)
          send_header(context_id, 24'h000002, 32'h0000_0500 + index, sequence_number);
        check_state;
      end
      finish_test;
    end
  endtask

  // cancels

  task test_cancels;
    reg [15:0] context_a;
    reg [15:0] context_b;
    reg [23:0] handle_b;
    reg [23:0] handle_c;
    reg [23:0] sequence_number;
    begin
      start_test("cancels");
      context_a = engine_context(16'h2150);
      context_b = engine_context(16'h9A30);
      plain_list(100, 32'h0000_0C00);
      post_list(context_a, 0, 100);
      push(3'd2, post_record(context_b, 24'h000001, 32'h0000_0C05, list_handle[5], 1'b0, 1'b0));
      send_post(context_b, 24'h000001, 32'h0000_0C06, 1'b0, 1'b0, handle_b);
      wait_idle;

      // window hit, first RAM entry, deep entry, last entry
      send_cancel(context_a, list_handle[3]);
      list_live[3] = 1'b0;
      send_cancel(context_a, list_handle[32]);
      list_live[32] = 1'b0;
      send_cancel(context_a, list_handle[70]);
      list_live[70] = 1'b0;
      send_cancel(context_a, list_handle[99]);
      list_live[99] = 1'b0;
      wait_idle;

      // misses: never posted, already cancelled, handle of the other context
      send_cancel(context_a, next_handle + 24'd1000);
      send_cancel(context_a, list_handle[70]);
      send_cancel(context_a, handle_b);
      wait_idle;

      // same handle in two contexts, only context_b's entry goes
      send_cancel(context_b, list_handle[5]);
      wait_idle;

      // append after the tail was cancelled
      send_post(context_a, 24'h000001, 32'h0000_0D00, 1'b0, 1'b0, handle_c);

      // cancels mixed with headers in one batch
      hit(context_a, 0);
      list_live[0] = 1'b0;
      send_cancel(context_a, list_handle[1]);
      list_live[1] = 1'b0;
      hit(context_a, 2);
      list_live[2] = 1'b0;
      send_cancel(context_a, list_handle[60]);
      list_live[60] = 1'b0;
      hit(context_a, 4);
      list_live[4] = 1'b0;
      send_cancel(context_a, list_handle[33]);
      list_live[33] = 1'b0;
      hit(context_a, 6);
      list_live[6] = 1'b0;

      // random order cancels under completion stalls
      stall_percent = 30;
      burst_per_mille = 5;
      send_cancel(context_a, list_handle[50]);
      list_live[50] = 1'b0;
      send_cancel(context_a, list_handle[7]);
      list_live[7] = 1'b0;
      send_cancel(context_a, list_handle[98]);
      list_live[98] = 1'b0;
      send_cancel(context_a, list_handle[34]);
      list_live[34] = 1'b0;
      wait_idle;

      drain_list(context_a, 100);
      send_header(context_a, 24'h000001, 32'h0000_0D00, sequence_number);
      send_header(context_b, 24'h000001, 32'h0000_0C06, sequence_number);
      finish_test;
    end
  endtask

  // conflicts: same-key headers in one batch, the shared receive at a chosen slot

  task conflict_case(input [3:0] mask, input integer slot, input integer wildcard_slot);
    reg [15:0] context_id;
    integer position;
    integer filler;
    integer second;
    reg [23:0] sequence_number;
    begin
      restart;
      context_id = engine_context(16'h3300 + slot * 16);
      plain_list(48, 32'h0000_1000);
      second = (slot + 7) % 32;
      list_tag[slot] = 32'h0000_AAAA;
      list_tag[second] = 32'h0000_AAAA;
      list_tag[36] = 32'h0000_AAAA;
      list_tag[40] = 32'h0000_AAAA;
      list_tag[46] = 32'h0000_00D1;
      list_tag[47] = 32'h0000_00D2;
      if (wildcard_slot) begin
        list_any_source[slot] = 1'b1;
        list_any_tag[slot] = 1'b1;
      end
      post_list(context_id, 0, 48);
      settle;

      // two deep searches hold the loop so that the batch below queues up whole
      hit(context_id, 46);
      hit(context_id, 47);
      filler = 0;
      for (position = 0; position < 4; position = position + 1) begin
        if (mask[position] && !wildcard_slot) begin
          send_header(context_id, 24'h000001, 32'h0000_AAAA, sequence_number);
        end else begin
          while (filler == slot || filler == second)
            filler = filler + 1;
          hit(context_id, filler);
          filler = filler + 1;
        end
      end
      for (position = 0; position < 4; position = position + 1) begin
        while (filler == slot || filler == second)
          filler = filler + 1;
        hit(context_id, filler);
        filler = filler + 1;
      end
      check_state;
    end
  endtask

  task test_conflicts;
    integer slot_pick;
    integer slot;
    integer mask;
    integer bits;
    begin
      start_test("conflicts");
      for (slot_pick = 0; slot_pick < 3; slot_pick = slot_pick + 1) begin
        slot = slot_pick == 0 ? 0 : slot_pick == 1 ? 13 : 31;
        for (mask = 1; mask < 16; mask = mask + 1) begin
          bits = mask[0] + mask[1] + mask[2] + mask[3];
          if (bits >= 2)
            conflict_case(mask[3:0], slot, 0);
        end
        conflict_case(4'hF, slot, 1);
      end
      finish_test;
    end
  endtask

  // posts and headers meeting inside one batch, on an empty RAM list

  task test_batch_posts(input integer rounds);
    reg [15:0] context_x;
    reg [15:0] context_y;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    reg [23:0] round_handle [0:3];
    reg [23:0] source;
    reg [31:0] tag;
    integer round;
    integer index;
    integer posts;
    integer leftover;
    integer wildcards;
    begin
      start_test("batch_posts");
      context_x = engine_context(16'h7B10);
      context_y = engine_context(16'h0C20);
      for (index = 0; index < 100; index = index + 1)
        send_header(context_x, 24'h000007, 32'h0000_7000 + index, sequence_number);
      settle;

      // Each round starts with a post that scans most of the stored headers,
      // so the four events behind it queue up and form one batch.
      for (round = 0; round < rounds && round < 99 && aborted == 0; round = round + 1) begin
        send_post(context_x, 24'h000007, 32'h0000_7000 + 99 - round, 1'b0, 1'b0, handle);
        posts = 0;
        for (index = 0; index < 4; index = index + 1) begin
          source = 1 + draw(2);
          tag = 1 + draw(2);
          if (draw(2)) begin
            wildcards = draw(4);
            send_post(context_y, source, tag, wildcards[1], wildcards[0], round_handle[posts]);
            posts = posts + 1;
          end else begin
            send_header(context_y, source, tag, sequence_number);
          end
        end
        settle;

        // leave nothing of context_y behind
        for (index = 0; index < posts; index = index + 1)
          send_cancel(context_y, round_handle[index]);
        leftover = reference.stored_headers(ENGINE) - (99 - round);
        for (index = 0; index < leftover; index = index + 1)
          send_post(context_y, 24'h000000, 32'h0000_0000, 1'b1, 1'b1, handle);
        settle;
      end
      finish_test;
    end
  endtask

  // posted list full

  task test_posted_full;
    reg [15:0] context_id;
    reg [15:0] other_context;
    reg [23:0] rejected_first;
    reg [23:0] rejected_second;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    integer index;
    integer position;
    integer removed;
    integer refilled;
    begin
      start_test("posted_full");
      context_id = engine_context(16'h4410);
      other_context = engine_context(16'hB7C0);
      plain_list(2048, 32'h0002_0000);
      post_list(context_id, 0, 2048);
      settle;
      check_equal(posted_count, 2048, "posted_count with the list full");
      check(post_reject === 1'b0, "post_reject clear with the list just full");

      // the case of the specification: P1 rejected, H0 frees, P2 rejected, H1 stored
      send_post(context_id, 24'h000009, 32'h0000_0099, 1'b0, 1'b0, rejected_first);
      settle;
      check(post_reject === 1'b1, "post_reject set by the rejected post");
      hit(context_id, 0);
      list_live[0] = 1'b0;
      push(3'd2, post_record(context_id, 24'h000009, 32'h0000_0099, next_handle, 1'b0, 1'b0));
      rejected_second = next_handle;
      next_handle = next_handle + 1;
      send_header(context_id, 24'h000009, 32'h0000_0099, sequence_number);

      // cancels and deep matches are served in post reject
      send_cancel(context_id, list_handle[5]);
      list_live[5] = 1'b0;
      hit(context_id, 2000);
      list_live[2000] = 1'b0;
      send_post(other_context, 24'h000001, 32'h0000_0001, 1'b1, 1'b1, handle);
      settle;
      check(post_reject === 1'b1, "post_reject persists after entries freed");

      send_resume;
      settle;
      check(post_reject === 1'b0, "post_reject cleared by resume");
      push(3'd2, post_record(context_id, 24'h000009, 32'h0000_0099, rejected_first, 1'b0, 1'b0));
      push(3'd2, post_record(context_id, 24'h000009, 32'h0000_0099, rejected_second, 1'b0, 1'b0));
      wait_idle;

      // holes anywhere in the list still give 2,048 entries
      removed = 0;
      while (removed < 60) begin
        position = 1 + draw(2046);
        if (list_live[position]) begin
          if (removed % 2)
            send_cancel(context_id, list_handle[position]);
          else
            hit(context_id, position);
          list_live[position] = 1'b0;
          removed = removed + 1;
        end
      end
      wait_idle;
      for (index = 2048; index < 2048 + 64; index = index + 1) begin
        list_source[index] = 24'h000001;
        list_tag[index] = 32'h0003_0000 + index;
        list_any_source[index] = 1'b0;
        list_any_tag[index] = 1'b0;
        list_live[index] = 1'b0;
      end
      refilled = 0;
      while (reference.posted_entries(ENGINE) < 2048 && refilled < 64 && aborted == 0) begin
        post_list(context_id, 2048 + refilled, 1);
        refilled = refilled + 1;
        wait_idle;
      end
      settle;
      check_equal(posted_count, 2048, "posted_count refilled after holes");
      send_post(context_id, 24'h000009, 32'h0000_0098, 1'b0, 1'b0, handle);
      send_post(context_id, 24'h000009, 32'h0000_0097, 1'b0, 1'b0, handle);
      send_resume;
      wait_idle;

      drain_list(context_id, 2048 + refilled);
      send_header(context_id, 24'h000009, 32'h0000_0099, sequence_number);
      finish_test;
    end
  endtask

  // unexpected list full

  task test_unexpected_full;
    reg [15:0] context_a;
    reg [15:0] context_b;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    reg [23:0] overflowed [0:3];
    integer index;
    begin
      start_test("unexpected_full");
      context_a = engine_context(16'h5520);
      context_b = engine_context(16'hC6D0);
      plain_list(4, 32'h0000_0E00);
      post_list(context_a, 0, 4);
      wait_idle;
      for (index = 0; index < UNEXPECTED_CAPACITY; index = index + 1)
        send_header(context_b, 24'h000003, 32'h0004_0000 + index, sequence_number);
      settle;
      check_equal(unexpected_count, UNEXPECTED_CAPACITY, "unexpected_count with the chip and the ring full");
      check(spill_requests > 0, "headers beyond 1,024 went to the spill port");
      check(overflow === 1'b0, "overflow clear with the list just full");

      // overflow, then headers overflow even with a posted match or free space
      send_header(context_b, 24'h000003, 32'h0005_0000, overflowed[0]);
      settle;
      check(overflow === 1'b1, "overflow set by the header that finds no room");
      hit(context_a, 1);
      overflowed[1] = next_sequence - 1;
      send_post(context_b, 24'h000003, 32'h0004_000A, 1'b0, 1'b0, handle);
      send_post(context_a, 24'h000007, 32'h0000_0077, 1'b0, 1'b0, handle);
      send_header(context_b, 24'h000003, 32'h0005_0001, overflowed[2]);
      send_cancel(context_a, list_handle[2]);
      list_live[2] = 1'b0;
      settle;
      check(overflow === 1'b1, "overflow persists after space freed");

      // fill the posted list with wildcards that no stored header can match,
      // then rejects and overflows alternate and must keep their order
      for (index = reference.posted_entries(ENGINE); index < 2048; index = index + 1)
        send_post(context_a, 24'h000000, 32'h0000_0000, 1'b1, 1'b1, handle);
      wait_idle;
      for (index = 0; index < 12; index = index + 1) begin
        send_post(context_a, 24'h000000, 32'h0000_0000, 1'b1, 1'b1, handle);
        send_header(context_a, 24'h000001, 32'h0000_0E03, sequence_number);
        if (index % 3 == 0)
          send_header(context_b, 24'h000003, 32'h0006_0000 + index, sequence_number);
      end
      stall_percent = 40;
      burst_per_mille = 10;
      wait_idle;
      stall_percent = 0;
      burst_per_mille = 0;

      send_resume;
      push(3'd1, header_record(context_b, 24'h000003, 32'h0005_0000, overflowed[0]));
      push(3'd1, header_record(context_a, 24'h000001, 32'h0000_0E01, overflowed[1]));
      push(3'd1, header_record(context_b, 24'h000003, 32'h0005_0001, overflowed[2]));
      finish_test;
    end
  endtask

  // deep search, the R5 batch of a miss and a later hit that frees a window slot

  task r5_case(input integer hit_slot, input integer extra_hits);
    reg [15:0] context_id;
    reg [23:0] sequence_number;
    integer index;
    begin
      restart;
      context_id = engine_context(16'h6630 + hit_slot * 4);
      plain_list(64, 32'h0000_3000);
      list_tag[hit_slot] = 32'h0000_000A;
      list_tag[32] = 32'h0000_000B;
      list_tag[59] = 32'h0000_000B;
      post_list(context_id, 0, 64);
      settle;
      send_header(context_id, 24'h000001, 32'h0000_000B, sequence_number);
      hit(context_id, hit_slot);
      list_live[hit_slot] = 1'b0;
      for (index = 0; index < extra_hits; index = index + 1) begin
        hit(context_id, 31 - index - (hit_slot == 31 ? 1 : 0));
        list_live[31 - index - (hit_slot == 31 ? 1 : 0)] = 1'b0;
      end
      list_live[32] = 1'b0;
      wait_idle;
      drain_list(context_id, 64);
      check_state;
    end
  endtask

  task test_deep_search;
    reg [15:0] context_id;
    reg [23:0] sequence_number;
    begin
      start_test("deep_search");
      r5_case(31, 0);
      r5_case(0, 0);
      r5_case(16, 0);
      r5_case(31, 2);
      r5_case(5, 3);

      restart;
      context_id = engine_context(16'h7740);
      plain_list(1500, 32'h0007_0000);
      post_list(context_id, 0, 1500);
      settle;
      hit(context_id, 100);
      list_live[100] = 1'b0;
      hit(context_id, 5);
      list_live[5] = 1'b0;
      hit(context_id, 1499);
      list_live[1499] = 1'b0;
      hit(context_id, 700);
      list_live[700] = 1'b0;
      send_header(context_id, 24'h000001, 32'h0007_FFFF, sequence_number);
      hit(context_id, 31);
      list_live[31] = 1'b0;
      hit(context_id, 32);
      list_live[32] = 1'b0;
      wait_idle;
      drain_list(context_id, 1500);
      finish_test;
    end
  endtask

  // R8: a window hit behind a search completes within LATENCY_BOUND cycles

  task latency_case(input string label);
    integer latency;
    begin
      if (aborted == 0) begin
        latency = watch_valid_cycle - watch_accept_cycle;
        $display("  %0s: window hit accepted at cycle %0d, completion valid %0d cycles later",
                 label, watch_accept_cycle, latency);
        check(watch_accept_cycle >= 0 && watch_valid_cycle >= 0, {label, ": window hit seen"});
        latency_check(watch_accept_cycle >= 0 && watch_valid_cycle >= 0 && latency <= LATENCY_BOUND,
                      {label, ": window hit within the bound"});
        if (search_word != 64'd0)
          latency_check(watch_take_order >= 0 && search_take_order > watch_take_order,
                        {label, ": window hit completes before the search"});
      end
    end
  endtask

  task test_r8;
    reg [15:0] context_a;
    reg [15:0] context_b;
    reg [23:0] sequence_number;
    reg [23:0] handle;
    integer index;
    begin
      start_test("r8_latency");
      context_a = engine_context(16'h8850);
      plain_list(8, 32'h0008_0000);
      post_list(context_a, 0, 8);
      settle;
      watch_accept_cycle = -1;
      watch_valid_cycle = -1;
      watch_sequence = next_sequence;
      hit(context_a, 3);
      wait_idle;
      if (aborted == 0) begin
        $display("  idle engine: window hit accepted at cycle %0d, completion valid %0d cycles later",
                 watch_accept_cycle, watch_valid_cycle - watch_accept_cycle);
        check(watch_accept_cycle >= 0 && watch_valid_cycle >= 0, "idle engine: window hit seen");
        latency_check(watch_accept_cycle >= 0 && watch_valid_cycle >= 0
                      && watch_valid_cycle - watch_accept_cycle <= IDLE_LATENCY,
                      "idle engine: window hit within the idle latency");
      end

      restart;
      plain_list(600, 32'h0008_0000);
      post_list(context_a, 0, 600);
      settle;
      watch_accept_cycle = -1;
      watch_valid_cycle = -1;
      watch_take_order = -1;
      search_take_order = -1;
      search_word = {4'd1, ENGINE[1:0], 2'd0, list_handle[590], next_sequence, 8'h00};
      hit(context_a, 590);
      watch_sequence = next_sequence;
      hit(context_a, 7);
      wait_idle;
      latency_case("behind a deep search");

      restart;
      context_b = engine_context(16'hD960);
      plain_list(32, 32'h0009_0000);
      post_list(context_a, 0, 32);
      settle;
      for (index = 0; index < 1000; index = index + 1)
        send_header(context_b, 24'h000003, 32'h0009_1000 + index, sequence_number);
      wait_idle;
      settle;
      watch_accept_cycle = -1;
      watch_valid_cycle = -1;
      watch_take_order = -1;
      search_take_order = -1;
      send_post(context_b, 24'h000003, 32'h0009_1000 + 990, 1'b0, 1'b0, handle);
      search_word = {4'd2, ENGINE[1:0], 2'd0, handle, sequence_number - 24'd9, 8'h00};
      watch_sequence = next_sequence;
      hit(context_a, 7);
      wait_idle;
      latency_case("behind an unexpected-list scan");
      finish_test;
    end
  endtask

  // the specification's cancel during a deep search

  task test_cancel_during_search;
    reg [15:0] context_id;
    reg [23:0] sequence_number;
    reg [23:0] handle;
    integer variant;
    begin
      start_test("cancel_during_search");
      for (variant = 0; variant < 2; variant = variant + 1) begin
        restart;
        context_id = engine_context(16'hA170);
        plain_list(300, 32'h000A_0000);
        list_tag[5] = 32'h0000_0005;
        if (variant == 1)
          list_tag[250] = 32'h0000_0005;
        post_list(context_id, 0, 300);
        settle;
        hit(context_id, 290);
        send_cancel(context_id, list_handle[5]);
        send_header(context_id, 24'h000001, 32'h0000_0005, sequence_number);
        hit(context_id, 6);
        wait_idle;
        send_post(context_id, 24'h000001, 32'h0000_0005, 1'b0, 1'b0, handle);
        check_state;
      end
      finish_test;
    end
  endtask

  // same-key headers against older receives

  task measure_rate(input string label, input integer match_total, input integer start, input integer finish);
    real per_cycle;
    real rate;
    begin
      per_cycle = match_total * 1.0 / (finish - start + 1);
      rate = per_cycle * CORE_MHZ;
      $display("rate %0s: %0d matches in %0d core cycles, %0.3f matches per cycle, %0.1f M matches/s at 90 MHz (target 32)",
               label, match_total, finish - start + 1, per_cycle, rate);
      check(rate >= TARGET_RATE, {label, ": rate at or above 32 M matches/s"});
    end
  endtask

  task same_key_rounds(input string label, input integer total, input integer round);
    reg [15:0] context_id;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    integer done;
    integer index;
    integer spent;
    integer start;
    begin
      context_id = engine_context(16'hE180);
      done = 0;
      spent = 0;
      while (done < total && aborted == 0) begin
        for (index = 0; index < round; index = index + 1)
          send_post(context_id, 24'h000004, 32'h0000_0044, 1'b0, 1'b0, handle);
        settle;
        accepted = 0;
        taken_matches = 0;
        for (index = 0; index < round; index = index + 1)
          send_header(context_id, 24'h000004, 32'h0000_0044, sequence_number);
        wait_idle;
        start = first_accept_cycle;
        spent = spent + last_take_cycle - start + 1;
        check_equal(taken_matches, round, "same-key matches in a round");
        done = done + round;
      end
      if (aborted == 0)
        measure_rate(label, done, 0, spent - 1);
    end
  endtask

  task test_same_key;
    integer total;
    begin
      start_test("same_key");
      if (!$value$plusargs("same_key_matches=%d", total))
        total = 512;
      same_key_rounds("same-key headers", total, total < 1024 ? total : 1024);
      finish_test;
    end
  endtask

  // ECC injection into posted entries written to RAM

  // Wait until every post so far has been written, counting lost entries
  // that the engine has not read yet.
  task wait_posted;
    begin
      wait_idle;
      if (aborted == 0) begin
        last_progress = cycle;
        while (posted_count !== reference.posted_entries(ENGINE) + lost_announced - taken_lost
               && cycle - last_progress < WATCHDOG_CYCLES)
          @(negedge clk);
        if (posted_count !== reference.posted_entries(ENGINE) + lost_announced - taken_lost)
          stopped("before the posts were written");
      end
    end
  endtask

  task inject_and_post(input integer double_error, input [15:0] context_id, input [31:0] tag,
                       output [23:0] handle);
    begin
      wait_posted;
      @(negedge clk);
      if (double_error)
        inject_double_request = 1;
      else
        inject_single_request = 1;
      cycles(2);
      send_post(context_id, 24'h000001, tag, 1'b0, 1'b0, handle);
      wait_posted;
      if (aborted == 0) begin
        if (double_error) begin
          reference.expect_lost(ENGINE, handle);
          lost_announced = lost_announced + 1;
        end else
          reference.expect_corrected(ENGINE, handle);
      end
    end
  endtask

  task test_ecc;
    reg [15:0] context_id;
    reg [23:0] handle_x [0:2];
    reg [23:0] handle_y [0:2];
    reg [23:0] handle;
    reg [23:0] sequence_number;
    integer index;
    begin
      start_test("ecc");
      context_id = engine_context(16'hF290);
      plain_list(40, 32'h0006_0000);
      post_list(context_id, 0, 40);

      // RAM order after the window: 8 plain, X0 X1 X2, Y0, F0 (Y0's key), Y2, F1, Y1, F2..F7
      inject_and_post(0, context_id, 32'h0006_0100, handle_x[0]);
      inject_and_post(0, context_id, 32'h0006_0101, handle_x[1]);
      inject_and_post(0, context_id, 32'h0006_0102, handle_x[2]);
      inject_and_post(1, context_id, 32'h0006_0200, handle_y[0]);
      send_post(context_id, 24'h000001, 32'h0006_0200, 1'b0, 1'b0, handle);
      inject_and_post(1, context_id, 32'h0006_0202, handle_y[2]);
      send_post(context_id, 24'h000001, 32'h0006_0300, 1'b0, 1'b0, handle);
      inject_and_post(1, context_id, 32'h0006_0201, handle_y[1]);
      for (index = 2; index < 8; index = index + 1)
        send_post(context_id, 24'h000001, 32'h0006_0300 + index, 1'b0, 1'b0, handle);
      wait_idle;
      corrected_minimum = 3;
      lost_expected = 3;

      // X0 found by a deep search, Y0 lost on the way to F0
      send_header(context_id, 24'h000001, 32'h0006_0100, sequence_number);
      wait_idle;
      send_header(context_id, 24'h000001, 32'h0006_0200, sequence_number);
      wait_idle;

      // window hits refill X1, X2 and Y2 from RAM
      for (index = 0; index < 11; index = index + 1) begin
        hit(context_id, index);
        list_live[index] = 1'b0;
      end
      wait_idle;
      send_cancel(context_id, handle_x[2]);
      send_header(context_id, 24'h000001, 32'h0006_0101, sequence_number);

      // Y1 lost during a cancel's deep search, which then misses
      send_cancel(context_id, handle_y[1]);
      wait_idle;

      drain_list(context_id, 40);
      send_header(context_id, 24'h000001, 32'h0006_0300, sequence_number);
      for (index = 2; index < 8; index = index + 1)
        send_header(context_id, 24'h000001, 32'h0006_0300 + index, sequence_number);
      send_header(context_id, 24'h000001, 32'h0006_0202, sequence_number);
      send_header(context_id, 24'h000001, 32'h0006_0201, sequence_number);
      send_post(context_id, 24'h000001, 32'h0006_0202, 1'b0, 1'b0, handle);
      send_post(context_id, 24'h000001, 32'h0006_0201, 1'b0, 1'b0, handle);
      finish_test;
    end
  endtask

  // replay of event-list files

  string tokens [0:15];
  integer token_count;

  task split(input string line);
    integer index;
    integer start;
    reg [7:0] character;
    begin
      token_count = 0;
      start = -1;
      for (index = 0; index <= line.len(); index = index + 1) begin
        character = index < line.len() ? line[index] : 8'h20;
        if (character == "#")
          index = line.len();
        if (index >= line.len() || character == " " || character == 8'h09
            || character == 8'h0A || character == 8'h0D) begin
          if (start >= 0 && token_count < 16) begin
            tokens[token_count] = line.substr(start, index - 1);
            token_count = token_count + 1;
          end else if (start >= 0) begin
            token_count = 17;
          end
          start = -1;
        end else if (start < 0) begin
          start = index;
        end
      end
    end
  endtask

  task parse_hex(input string text, input integer width, output [63:0] value, output ok);
    integer index;
    reg [7:0] character;
    begin
      value = 64'd0;
      ok = text.len() > 0 && text.len() <= 16;
      for (index = 0; index < text.len(); index = index + 1) begin
        character = text[index];
        if (character >= "0" && character <= "9")
          value = {value[59:0], character[3:0]};
        else if ((character >= "a" && character <= "f") || (character >= "A" && character <= "F"))
          value = {value[59:0], character[3:0] + 4'd9};
        else
          ok = 1'b0;
      end
      if (width < 64 && (value >> width) != 0)
        ok = 1'b0;
    end
  endtask

  task replay_file(input string path, output integer pushed, output integer skipped);
    integer file;
    integer line_number;
    integer index;
    integer width [0:5];
    reg [63:0] field [0:5];
    reg field_ok;
    reg line_ok;
    string line;
    string problem;
    begin
      pushed = 0;
      skipped = 0;
      file = $fopen(path, "r");
      if (file == 0) begin
        check(0, {"cannot open ", path});
      end else begin
        line_number = 0;
        problem = "";
        while (problem == "" && $fgets(line, file) > 0) begin
          line_number = line_number + 1;
          split(line);
          line_ok = 1'b1;
          if (token_count == 0) begin
            line_ok = 1'b1;
          end else if (tokens[0] == "!") begin
            if (token_count == 3 && tokens[1] == "wait") begin
              parse_hex(tokens[2], 32, field[0], field_ok);
              if (field_ok) push_wait(field[0]);
              else line_ok = 1'b0;
            end else begin
              problem = "unknown directive";
            end
          end else begin
            width[0] = 16;
            width[1] = 24;
            width[2] = 32;
            width[3] = 24;
            width[4] = 32;
            width[5] = 1;
            if (tokens[0] == "H")
              line_ok = token_count == 5 || token_count == 6;
            else if (tokens[0] == "P") begin
              line_ok = token_count == 7;
              width[4] = 1;
            end else if (tokens[0] == "C") begin
              line_ok = token_count == 3;
              width[1] = 24;
            end else if (tokens[0] == "R") begin
              line_ok = token_count == 2;
              width[0] = 2;
            end else
              problem = "unknown record letter";
            if (line_ok && problem == "") begin
              field[4] = 64'd0;
              for (index = 1; index < token_count; index = index + 1) begin
                parse_hex(tokens[index], width[index - 1], field[index - 1], field_ok);
                line_ok = line_ok && field_ok;
              end
            end
            if (line_ok && problem == "") begin
              if (tokens[0] == "R") begin
                if (field[0][1:0] == ENGINE[1:0]) begin
                  send_resume;
                  pushed = pushed + 1;
                end else
                  skipped = skipped + 1;
              end else if (engine_of(field[0][15:0]) != ENGINE[1:0]) begin
                skipped = skipped + 1;
              end else begin
                pushed = pushed + 1;
                if (tokens[0] == "H")
                  push(3'd1, {field[0][15:0], field[1][23:0], field[2][31:0], field[3][23:0],
                              field[4][31:0]});
                else if (tokens[0] == "P")
                  push(3'd2, post_record(field[0][15:0], field[1][23:0], field[2][31:0],
                                         field[3][23:0], field[4][0], field[5][0]));
                else
                  push(3'd3, cancel_record(field[0][15:0], field[1][23:0]));
              end
            end
          end
          if (!line_ok && problem == "")
            problem = "malformed line";
        end
        $fclose(file);
        if (problem != "") begin
          test_failed = test_failed + 1;
          $display("FAIL %0s: %0s line %0d: %0s", test_name, path, line_number, problem);
        end
      end
    end
  endtask

  task test_replay;
    string list_path;
    string path;
    integer list_file;
    integer files;
    integer pushed;
    integer skipped;
    integer length;
    begin
      start_test("replay");
      gap_percent = 10;
      stall_percent = 20;
      files = 0;
      if (!$value$plusargs("evt_list=%s", list_path)) begin
        check(0, "no +evt_list given");
      end else begin
        list_file = $fopen(list_path, "r");
        if (list_file == 0)
          check(0, {"cannot open ", list_path});
        else begin
          while ($fgets(path, list_file) > 0) begin
            length = path.len();
            while (length > 0 && (path[length - 1] == 8'h0A || path[length - 1] == 8'h0D
                                  || path[length - 1] == " "))
              length = length - 1;
            if (length > 0) begin
              path = path.substr(0, length - 1);
              files = files + 1;
              restart;
              gap_percent = 10;
              stall_percent = 20;
              replay_file(path, pushed, skipped);
              $display("  %0s: %0d events for engine %0d, %0d for other engines", path, pushed,
                       ENGINE, skipped);
              check_state;
            end
          end
          $fclose(list_file);
          check(files > 0, "no event-list files to replay");
        end
      end
      finish_test;
    end
  endtask

  // rates at full input rate, completion_ready held high

  task alternating(input [15:0] context_id, input integer total);
    integer index;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    begin
      for (index = 0; index < total; index = index + 1) begin
        send_post(context_id, 24'h000005, 32'h0001_0000 + index % 4096, 1'b0, 1'b0, handle);
        send_header(context_id, 24'h000005, 32'h0001_0000 + index % 4096, sequence_number);
      end
    end
  endtask

  task test_rate_alternating(input string name, input integer stale);
    reg [15:0] context_id;
    reg [23:0] sequence_number;
    integer total;
    integer index;
    begin
      start_test(name);
      if (!$value$plusargs("rate_matches=%d", total))
        total = 2000;
      context_id = engine_context(16'h1E50);
      for (index = 0; index < stale; index = index + 1)
        send_header(index % 2 ? context_id : engine_context(16'h2E60 + index * 16),
                    24'h000006 + index, 32'h0F00_0000 + index, sequence_number);
      wait_idle;
      settle;
      accepted = 0;
      taken_matches = 0;
      alternating(context_id, total);
      wait_idle;
      check_equal(taken_matches, total, "matches taken");
      if (aborted == 0)
        measure_rate(name, total, first_accept_cycle, last_take_cycle);
      if (stale > 0)
        check_equal(unexpected_count, stale, "stale headers still stored");
      finish_test;
    end
  endtask

  task test_rate_same_key;
    integer total;
    begin
      start_test("rate_same_key");
      if (!$value$plusargs("rate_matches=%d", total))
        total = 2000;
      same_key_rounds("rate_same_key", total, total < 1024 ? total : 1024);
      finish_test;
    end
  endtask

  // first-window headers behind each kind of waiting event

  task watch_next_header;
    begin
      watch_accept_cycle = -1;
      watch_valid_cycle = -1;
      watch_take_order = -1;
      watch_sequence = next_sequence;
    end
  endtask

  task waiting_case(input integer kind, input integer spacing);
    reg [15:0] context_a;
    reg [15:0] context_b;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    reg [23:0] missed;
    integer index;
    string label;
    begin
      restart;
      context_a = engine_context(16'h8A50);
      context_b = engine_context(16'hDA60);
      plain_list(600, 32'h000B_0000);
      post_list(context_a, 0, 600);
      if (kind == 2 || kind == 6)
        for (index = 0; index < (kind == 2 ? 960 : 300); index = index + 1)
          send_header(context_b, 24'h000003, 32'h000B_8000 + index, sequence_number);

      // Each of the 960 or 300 headers is stored only after its own walk of
      // the RAM list, and nothing completes meanwhile (292,037 and 170,790
      // cycles measured), so the watchdog is raised to about twice that here.
      if (kind == 2)
        watchdog = 600000;
      else if (kind == 6)
        watchdog = 350000;

      settle;
      search_take_order = -1;
      case (kind)
        0: begin
          label = "miss under deep search";
          search_word = {4'd1, ENGINE[1:0], 2'd0, list_handle[590], next_sequence, 8'h00};
          hit(context_a, 590);
          list_live[590] = 1'b0;
        end
        1: begin
          label = "second miss";
          hit(context_a, 590);
          list_live[590] = 1'b0;
          push_wait(40);
          search_word = {4'd1, ENGINE[1:0], 2'd0, list_handle[580], next_sequence, 8'h00};
          hit(context_a, 580);
          list_live[580] = 1'b0;
        end
        2: begin
          label = "post that scans";
          send_post(context_b, 24'h000003, 32'h000B_8000 + 950, 1'b0, 1'b0, handle);
          search_word = {4'd2, ENGINE[1:0], 2'd0, handle, sequence_number - 24'd9, 8'h00};
        end
        3: begin
          label = "post that waits";
          missed = next_sequence;
          send_header(context_a, 24'h000001, 32'h000B_FFFF, sequence_number);
          send_post(context_a, 24'h000001, 32'h000B_FFFF, 1'b0, 1'b0, handle);
          search_word = {4'd2, ENGINE[1:0], 2'd0, handle, missed, 8'h00};
        end
        4: begin
          label = "cancel that misses the window";
          send_cancel(context_a, list_handle[500]);
          list_live[500] = 1'b0;
          search_word = {4'd3, ENGINE[1:0], 2'd0, list_handle[500], 24'd0, 8'h00};
        end
        5: begin
          label = "resume behind a deep search";
          hit(context_a, 590);
          list_live[590] = 1'b0;
          send_resume;
          search_word = {4'd8, ENGINE[1:0], 2'd0, 24'd0, 24'd0, 8'h00};
        end
        6: begin
          label = "post behind a post that scans";
          send_post(context_b, 24'h000003, 32'h000B_8000 + 290, 1'b0, 1'b0, handle);
          search_word = {4'd2, ENGINE[1:0], 2'd0, handle, sequence_number - 24'd9, 8'h00};
          send_post(context_a, 24'h000001, 32'h000B_F000, 1'b0, 1'b0, handle);
        end
        7: begin
          label = "post behind a cancel that misses the window";
          send_cancel(context_a, list_handle[500]);
          list_live[500] = 1'b0;
          search_word = {4'd3, ENGINE[1:0], 2'd0, list_handle[500], 24'd0, 8'h00};
          send_post(context_a, 24'h000001, 32'h000B_F000, 1'b0, 1'b0, handle);
        end
        default: begin
          label = "five headers that match nowhere";
          for (index = 0; index < 5; index = index + 1)
            send_header(context_a, 24'h000001, 32'h000B_E000 + index, sequence_number);
          search_word = 64'd0;
        end
      endcase
      push_wait(spacing);
      watch_next_header;
      hit(context_a, 7);
      list_live[7] = 1'b0;
      wait_idle;
      latency_case($sformatf("%0s, %0d cycles later", label, spacing));
      check_state;
    end
  endtask

  // +waiting_kinds names the cases to run as digits and +waiting_spacing
  // one of the two spacings, so that the long cases behind stored headers
  // can go to runs of their own
  task test_waiting_latency;
    integer kind;
    integer position;
    integer spacing;
    string kinds;
    reg [8:0] chosen;
    begin
      start_test("waiting_latency");
      if (!$value$plusargs("waiting_kinds=%s", kinds))
        kinds = "012345678";
      chosen = 9'd0;
      for (position = 0; position < kinds.len(); position = position + 1)
        if (kinds[position] >= "0" && kinds[position] <= "8")
          chosen[kinds[position] - "0"] = 1'b1;
        else
          check(0, {"waiting_kinds holds only the digits 0 to 8: ", kinds});
      check(chosen != 9'd0, "waiting_kinds names a case");
      if (!$value$plusargs("waiting_spacing=%d", spacing))
        spacing = -1;
      check(spacing == -1 || spacing == 0 || spacing == 40, "waiting_spacing is 0 or 40");
      for (kind = 0; kind < 9; kind = kind + 1)
        if (chosen[kind]) begin
          if (spacing != 40)
            waiting_case(kind, 0);
          if (spacing != 0)
            waiting_case(kind, 40);
        end
      finish_test;
    end
  endtask

  // more misses than the slow-path queue holds, with posts and window hits between

  task slow_path_round(input integer round);
    reg [15:0] context_id;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    reg [31:0] tag;
    integer index;
    integer window_hit;
    begin
      context_id = engine_context(16'h5F10);
      plain_list(400, 32'h000C_0000 + round * 32'h1000);
      post_list(context_id, 0, 400);
      settle;
      window_hit = 0;
      for (index = 0; index < 24; index = index + 1) begin
        tag = 32'h000C_F000 + round * 32'h100 + index;
        if (index % 4 == 3)
          send_header(context_id, 24'h000001, tag, sequence_number);
        else begin
          hit(context_id, 399 - index * 3);
          list_live[399 - index * 3] = 1'b0;
        end
        if (index % 4 == 0 && index > 0)
          send_post(context_id, 24'h000001, tag - 1, 1'b0, 1'b0, handle);
        if (index % 5 == 2)
          send_post(context_id, 24'h000001, tag | 32'h0000_0800, 1'b0, 1'b0, handle);
        if (index % 3 == 0) begin
          hit(context_id, window_hit);
          list_live[window_hit] = 1'b0;
          window_hit = window_hit + 1;
        end
      end
      wait_idle;
      drain_list(context_id, 400);
      for (index = 0; index < 24; index = index + 1)
        if (index % 5 == 2)
          send_header(context_id, 24'h000001, (32'h000C_F000 + round * 32'h100 + index) | 32'h0000_0800,
                      sequence_number);
      check_state;
    end
  endtask

  task test_slow_path_full;
    begin
      start_test("slow_path_full");
      slow_path_round(0);
      restart;
      stall_percent = 30;
      burst_per_mille = 5;
      slow_path_round(1);
      finish_test;
    end
  endtask

  // removal and landing in every slot, first match by age and not by slot

  integer slot_order [0:31];

  task shuffle_slots(input integer reversed);
    integer index;
    integer other;
    integer value;
    begin
      for (index = 0; index < 32; index = index + 1)
        slot_order[index] = reversed ? 31 - index : index;
      if (!reversed)
        for (index = 31; index > 0; index = index - 1) begin
          other = draw(index + 1);
          value = slot_order[index];
          slot_order[index] = slot_order[other];
          slot_order[other] = value;
        end
    end
  endtask

  // Entries 0 to 31 fill the slots in order. Freeing them in a shuffled order
  // lands the entries that follow in the freed slots, so their age order is
  // the shuffled order while a header of their shared key must take them
  // oldest first.
  task age_round(input integer round, input integer from_ram, input integer reversed,
                 input integer spaced);
    reg [15:0] context_id;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    integer index;
    integer position;
    begin
      restart;
      context_id = engine_context(16'h2A70 + round * 16);
      plain_list(64, 32'h000D_0000 + round * 32'h100);
      for (index = 32; index < 64; index = index + 1) begin
        list_source[index] = 24'h0000AB;
        list_tag[index] = 32'h0000_00A7;
        list_any_source[index] = index % 5 == 1;
        list_any_tag[index] = index % 7 == 3;
      end
      post_list(context_id, 0, from_ram ? 64 : 32);
      settle;
      shuffle_slots(reversed);
      for (index = 0; index < 32; index = index + 1) begin
        position = slot_order[index];
        if (index % 3 == 1)
          send_cancel(context_id, list_handle[position]);
        else
          hit(context_id, position);
        list_live[position] = 1'b0;
        if (!from_ram)
          post_list(context_id, 32 + index, 1);
        if (spaced)
          push_wait(draw(12));
      end
      for (index = 0; index < 32; index = index + 1)
        send_header(context_id, 24'h0000AB, 32'h0000_00A7, sequence_number);
      check_state;
    end
  endtask

  task test_age_slots;
    begin
      start_test("age_slots");
      age_round(0, 0, 1, 0);
      age_round(1, 0, 0, 0);
      age_round(2, 0, 0, 1);
      age_round(3, 1, 1, 0);
      age_round(4, 1, 0, 0);
      age_round(5, 1, 0, 1);
      finish_test;
    end
  endtask

  // a resume that waits while the engine is in overflow

  task overflow_resume_case(input integer variant);
    reg [15:0] context_a;
    reg [15:0] context_b;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    reg [23:0] overflowed;
    integer index;
    integer spacing;
    begin
      restart;
      context_a = engine_context(16'h6B30);
      context_b = engine_context(16'hC7E0);
      plain_list(40, 32'h000E_0000);
      post_list(context_a, 0, 40);
      for (index = 0; index < UNEXPECTED_CAPACITY; index = index + 1)
        send_header(context_b, 24'h000003, 32'h000E_4000 + index, sequence_number);
      send_header(context_b, 24'h000003, 32'h000E_7000, overflowed);
      settle;
      check(overflow === 1'b1, "overflow set before the case");
      spacing = variant >= 3 ? 3 : 0;

      if (variant == 1 || variant == 4) begin
        send_cancel(context_a, list_handle[36]);
        list_live[36] = 1'b0;
      end else
        send_post(context_b, 24'h000003, 32'h000E_4000 + 1000, 1'b0, 1'b0, handle);
      push_wait(spacing);
      if (variant == 2) begin
        hit(context_a, 2);
        push_wait(spacing);
      end
      send_resume;
      push_wait(spacing);
      hit(context_a, 3);
      list_live[3] = 1'b0;
      hit(context_a, 4);
      list_live[4] = 1'b0;
      wait_idle;
      check(overflow === 1'b0, "overflow cleared by the resume");
      push(3'd1, header_record(context_b, 24'h000003, 32'h000E_7000, overflowed));
      check_state;
    end
  endtask

  task test_overflow_resume;
    integer variant;
    begin
      start_test("overflow_resume");
      for (variant = 0; variant < 5; variant = variant + 1)
        overflow_resume_case(variant);
      finish_test;
    end
  endtask

  // E1: a header that misses, a post and a header with its key in one batch

  task test_miss_post_batch;
    reg [15:0] context_id;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    reg [31:0] tag;
    integer variant;
    integer lead;
    integer spaced;
    integer filler;
    integer index;
    begin
      start_test("miss_post_batch");
      context_id = engine_context(16'h3E10);
      plain_list(200, 32'h000F_0000);
      post_list(context_id, 0, 200);
      settle;
      filler = 0;
      for (variant = 0; variant < 16; variant = variant + 1) begin
        lead = variant % 8;
        spaced = variant / 8;
        for (index = 0; index < lead; index = index + 1) begin
          hit(context_id, filler);
          list_live[filler] = 1'b0;
          filler = filler + 1;
        end
        tag = 32'h000F_A000 + variant;
        send_header(context_id, 24'h000002, tag, sequence_number);
        push_wait(spaced);
        send_post(context_id, 24'h000002, variant % 3 == 2 ? 32'h0 : tag, 1'b0, variant % 3 == 2, handle);
        push_wait(spaced);
        send_header(context_id, 24'h000002, tag, sequence_number);
        wait_idle;
        send_post(context_id, 24'h000002, tag, 1'b0, 1'b0, handle);
        wait_idle;
      end
      finish_test;
    end
  endtask

  // E2: refill keeps landing while a search runs over the whole list

  task refill_case(input integer spacing, input integer after_completion);
    reg [15:0] context_id;
    integer bounded;
    begin
      restart;
      context_id = engine_context(16'h7D20);
      plain_list(2000, 32'h0010_0000);
      post_list(context_id, 0, 2000);
      settle;
      search_take_order = -1;
      search_word = {4'd1, ENGINE[1:0], 2'd0, list_handle[1999], next_sequence, 8'h00};
      hit(context_id, 1999);
      list_live[1999] = 1'b0;
      push_wait(20);
      hit(context_id, 1);
      list_live[1] = 1'b0;
      if (after_completion) begin
        while (queue_head != queue_tail || event_valid)
          @(negedge clk);
        last_progress = cycle;
        while (taken == 0 && cycle - last_progress < WATCHDOG_CYCLES)
          @(negedge clk);
        check(taken == 1 && search_take_order < 0, "entry 1 taken before the search ends");
      end
      push_wait(spacing);
      watch_next_header;
      hit(context_id, 32);
      list_live[32] = 1'b0;
      wait_idle;
      if (after_completion) begin
        latency_case($sformatf("entry 33 after entry 1 completed, %0d cycles later", spacing));
      end else if (aborted == 0) begin
        $display("  entry 33 %0d cycles after entry 1: completion valid %0d cycles after it was accepted",
                 spacing, watch_valid_cycle - watch_accept_cycle);
        latency_check(watch_take_order >= 0 && search_take_order > watch_take_order,
                      $sformatf("entry 33 %0d cycles after entry 1: completes before the search", spacing));
      end
      check_state;
    end
  endtask

  task test_refill_during_search;
    begin
      start_test("refill_during_search");
      refill_case(0, 1);
      refill_case(20, 1);
      refill_case(0, 0);
      refill_case(4, 0);
      finish_test;
    end
  endtask

  // E5: a full list, a header that frees an entry, then a post

  function integer live_position(input integer rank);
    integer index;
    integer seen;
    begin
      live_position = -1;
      seen = 0;
      for (index = 0; index < 4096 && live_position < 0; index = index + 1)
        if (list_live[index]) begin
          if (seen == rank)
            live_position = index;
          seen = seen + 1;
        end
    end
  endfunction

  task test_full_spacing;
    reg [15:0] context_id;
    reg [23:0] handle;
    integer round;
    integer position;
    integer next_entry;
    integer index;
    begin
      start_test("full_spacing");
      context_id = engine_context(16'h4C90);
      for (index = 0; index < 4096; index = index + 1)
        list_live[index] = 1'b0;
      plain_list(2048 + 40, 32'h0011_0000);
      post_list(context_id, 0, 2048);
      settle;
      next_entry = 2048;
      for (round = 0; round < 30 && aborted == 0; round = round + 1) begin
        position = live_position(round < 24 ? draw(32) : 40 + draw(1900));
        if (round % 6 == 5)
          send_cancel(context_id, list_handle[position]);
        else
          hit(context_id, position);
        list_live[position] = 1'b0;
        push_wait(round % 12);
        post_list(context_id, next_entry, 1);
        next_entry = next_entry + 1;
        if (round % 2)
          push_wait(draw(24));
        else
          wait_idle;
      end

      // one freed entry and two posts: the second is rejected
      hit(context_id, live_position(3));
      list_live[live_position(3)] = 1'b0;
      post_list(context_id, next_entry, 1);
      send_post(context_id, 24'h000009, 32'h0011_FFFF, 1'b0, 1'b0, handle);
      send_resume;
      hit(context_id, live_position(0));
      list_live[live_position(0)] = 1'b0;
      post_list(context_id, next_entry + 1, 1);
      check_state;
      check_equal(posted_count, 2048, "posted_count back at 2,048");
      finish_test;
    end
  endtask

  // E4: 32 receives for a tag that is never sent stand in the window

  task test_rate_standing;
    reg [15:0] context_id;
    reg [23:0] handle;
    integer total;
    integer index;
    begin
      start_test("rate_standing");
      if (!$value$plusargs("rate_matches=%d", total))
        total = 2000;
      context_id = engine_context(16'h1E50);
      for (index = 0; index < 32; index = index + 1)
        send_post(context_id, 24'h000006, 32'h0BAD_0000 + index, 1'b0, 1'b0, handle);
      settle;
      accepted = 0;
      taken_matches = 0;
      alternating(context_id, total);
      wait_idle;
      check_equal(taken_matches, total, "matches taken");
      if (aborted == 0)
        measure_rate("rate_standing", total, first_accept_cycle, last_take_cycle);
      check_equal(posted_count, 32, "standing receives still posted");
      finish_test;
    end
  endtask

  // receives posted a fixed number of events ahead of their headers

  task leading(input [15:0] context_id, input integer lead, input integer total);
    integer index;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    begin
      for (index = 0; index < total + lead; index = index + 1) begin
        if (index >= lead)
          send_header(context_id, 24'h000005, 32'h0001_0000 + (index - lead) % 4096, sequence_number);
        if (index < total)
          send_post(context_id, 24'h000005, 32'h0001_0000 + index % 4096, 1'b0, 1'b0, handle);
      end
    end
  endtask

  task test_rate_lead(input integer lead);
    reg [15:0] context_id;
    integer total;
    string name;
    begin
      name = $sformatf("rate_lead_%0d", lead);
      start_test(name);
      if (!$value$plusargs("rate_matches=%d", total))
        total = 2000;
      context_id = engine_context(16'h1E50);
      settle;
      accepted = 0;
      taken_matches = 0;
      leading(context_id, lead, total);
      wait_idle;
      check_equal(taken_matches, total, "matches taken");
      if (aborted == 0)
        measure_rate(name, total, first_accept_cycle, last_take_cycle);
      finish_test;
    end
  endtask

  // first-window hits behind a burst of posts, or behind a miss during refill

  wire [31:0] window_valid = engine.window.valid;

  task post_burst_case(input integer burst);
    reg [15:0] context_id;
    begin
      restart;
      context_id = engine_context(16'h5D70);
      plain_list(40 + burst, 32'h0019_0000);
      post_list(context_id, 0, 40);
      settle;
      check($countones(window_valid) == 32 && posted_count == 40,
            $sformatf("window full and 8 entries in RAM before a burst of %0d", burst));
      search_word = 64'd0;
      post_list(context_id, 40, burst);
      watch_next_header;
      hit(context_id, 7);
      list_live[7] = 1'b0;
      wait_idle;
      if (burst == 1)
        latency_case("behind 1 post with the window full");
      else
        latency_case($sformatf("behind %0d posts with the window full", burst));
      check_state;
    end
  endtask

  // A deep search for the last entry holds refill while 24 window hits pass
  // it. A second miss, for the RAM head, waits behind it, so the first walk is
  // not alone and no entry lands during it. The second search ends at its
  // first entry, refill then starts filling the window again from 8 entries,
  // with 499 in RAM, and the miss and the hit arrive at once.
  task refill_miss_case;
    reg [15:0] context_id;
    reg [23:0] sequence_number;
    integer index;
    integer accepted_before;
    integer start;
    integer window_live;
    integer ram_live;
    begin
      restart;
      context_id = engine_context(16'h5E80);
      plain_list(533, 32'h001A_0000);
      post_list(context_id, 0, 533);
      settle;
      hit(context_id, 532);
      list_live[532] = 1'b0;
      hit(context_id, 32);
      list_live[32] = 1'b0;
      push_wait(40);
      for (index = 0; index < 24; index = index + 1) begin
        hit(context_id, index);
        list_live[index] = 1'b0;
      end
      wait_idle;

      search_word = 64'd0;
      accepted_before = accepted;
      send_header(context_id, 24'h000001, 32'h001A_FFFF, sequence_number);
      watch_next_header;
      hit(context_id, 24);
      list_live[24] = 1'b0;
      start = cycle;
      while (accepted == accepted_before && cycle - start < WATCHDOG_CYCLES)
        @(negedge clk);
      window_live = $countones(window_valid);
      ram_live = posted_count - window_live;
      $display("  refill: window holds %0d entries and RAM %0d when the miss is accepted", window_live, ram_live);
      check(accepted > accepted_before && window_live < 32 && ram_live >= 400,
            "refill: window still filling from RAM when the miss is accepted");
      wait_idle;
      latency_case("behind a miss while refill fills the window");
      check_state;
    end
  endtask

  task test_post_burst_latency;
    integer burst;
    begin
      start_test("post_burst_latency");
      for (burst = 1; burst <= 16; burst = burst * 2)
        post_burst_case(burst);
      refill_miss_case;
      finish_test;
    end
  endtask

  // Lone searches. Entries that the walk has passed land in the window, and
  // posts that the searching header cannot take are appended at once.

  localparam [31:0] LONE_TAG = 32'h0022_0000;

  reg [15:0] lone_context;
  integer expected_missing;

  function [63:0] completion_of(input [3:0] kind, input [23:0] handle, input [23:0] sequence_number);
    completion_of = {kind, ENGINE[1:0], 2'd0, handle, sequence_number, 8'h00};
  endfunction

  function integer taken_cycle(input [63:0] word);
    integer index;
    begin
      taken_cycle = -1;
      for (index = 0; index < log_count && index < LOG_SIZE; index = index + 1)
        if (log_word[index] == word && taken_cycle < 0)
          taken_cycle = log_cycle[index];
    end
  endfunction

  task expect_taken(input [63:0] word);
    begin
      if (taken_cycle(word) < 0 && aborted == 0) begin
        expected_missing = expected_missing + 1;
        $display("  no completion %h (type %0d handle %h sequence %h)", word, word[63:60], word[55:32], word[31:8]);
      end
    end
  endtask

  task lone_setup(input integer length);
    begin
      restart;
      lone_context = engine_context(16'h3A10);
      post_list(lone_context, 0, length);
      settle;
      check($countones(window_valid) == 32 && posted_count == length,
            $sformatf("window full and %0d entries in RAM before the search", length - 32));
      search_take_order = -1;
    end
  endtask

  task wait_sent;
    begin
      while ((queue_head != queue_tail || event_valid) && aborted == 0)
        @(negedge clk);
    end
  endtask

  // Waits for the watched header, then gives the loop time to place what
  // arrived in front of it.
  task wait_watched;
    integer start;
    begin
      wait_sent;
      start = cycle;
      while (watch_take_order < 0 && cycle - start < WATCHDOG_CYCLES)
        @(negedge clk);
      cycles(16);
    end
  endtask

  // The header searches 1,000 entries for the last one, or finds nothing.
  // Posts that it cannot take, with and without wildcards and one in another
  // context, are followed by two window hits.
  task passing_posts_case(input integer found);
    reg [15:0] context_b;
    reg [31:0] searched_tag;
    reg [23:0] searcher;
    reg [23:0] other_handle;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    reg [23:0] drain_sequence [0:14];
    integer index;
    integer latency;
    integer searching;
    string label;
    begin
      label = found ? "passing posts, search finds the last entry" : "passing posts, search finds nothing";
      plain_list(1045, LONE_TAG);
      for (index = 1032; index < 1044; index = index + 1) begin
        list_tag[index] = LONE_TAG + 32'h8000;
        list_source[index] = index % 3 == 2 ? 24'h000003 : 24'h000001;
        list_any_source[index] = index % 3 == 1;
        list_any_tag[index] = index % 3 == 2;
      end
      list_tag[1044] = LONE_TAG + 1030;
      list_any_source[1044] = 1'b1;
      lone_setup(1032);
      context_b = engine_context(16'hB3D0);
      searched_tag = found ? LONE_TAG + 1031 : LONE_TAG + 32'h7FFF;

      searcher = next_sequence;
      search_word = found ? completion_of(4'd1, list_handle[1031], searcher) : 64'd0;
      send_header(lone_context, 24'h000001, searched_tag, sequence_number);
      list_live[1031] = !found;
      push_wait(20);
      post_list(lone_context, 1032, 13);
      send_post(context_b, 24'h000001, searched_tag, 1'b0, 1'b0, other_handle);
      watch_next_header;
      hit(lone_context, 3);
      list_live[3] = 1'b0;
      hit(lone_context, 4);
      list_live[4] = 1'b0;
      wait_watched;

      searching = found ? search_take_order < 0 : pulse_count[2] == 0;
      latency = watch_valid_cycle - watch_accept_cycle;
      $display("  %0s: window hit behind 14 posts completes %0d cycles after it was accepted, %0d entries posted",
               label, latency, posted_count);
      check(searching && watch_take_order >= 0 && latency <= 64,
            {label, ": window hit behind the posts completes during the search"});
      check(searching && posted_count == 1044, {label, ": posts appended during the search"});
      settle;
      if (found)
        check(search_take_order > watch_take_order, {label, ": searching header takes the last entry"});
      else
        check(unexpected_count == 1, {label, ": searching header stored"});

      // eight headers take the exact and any-source posts, four the any-tag ones
      for (index = 0; index < 8; index = index + 1)
        send_header(lone_context, 24'h000001, LONE_TAG + 32'h8000, drain_sequence[index]);
      for (index = 8; index < 12; index = index + 1)
        send_header(lone_context, 24'h000003, LONE_TAG + 32'h8000, drain_sequence[index]);
      send_header(lone_context, 24'h000001, LONE_TAG + 1030, drain_sequence[12]);
      send_header(lone_context, 24'h000001, LONE_TAG + 1030, drain_sequence[13]);
      send_header(context_b, 24'h000001, searched_tag, drain_sequence[14]);
      if (!found)
        send_post(lone_context, 24'h000001, searched_tag, 1'b0, 1'b0, handle);
      wait_idle;
      expected_missing = 0;
      expect_taken(completion_of(4'd1, list_handle[1032], drain_sequence[0]));
      expect_taken(completion_of(4'd1, list_handle[1033], drain_sequence[1]));
      expect_taken(completion_of(4'd1, list_handle[1035], drain_sequence[2]));
      expect_taken(completion_of(4'd1, list_handle[1036], drain_sequence[3]));
      expect_taken(completion_of(4'd1, list_handle[1038], drain_sequence[4]));
      expect_taken(completion_of(4'd1, list_handle[1039], drain_sequence[5]));
      expect_taken(completion_of(4'd1, list_handle[1041], drain_sequence[6]));
      expect_taken(completion_of(4'd1, list_handle[1042], drain_sequence[7]));
      for (index = 8; index < 12; index = index + 1)
        expect_taken(completion_of(4'd1, list_handle[1034 + 3 * (index - 8)], drain_sequence[index]));
      expect_taken(completion_of(4'd1, list_handle[1030], drain_sequence[12]));
      expect_taken(completion_of(4'd1, list_handle[1044], drain_sequence[13]));
      expect_taken(completion_of(4'd1, other_handle, drain_sequence[14]));
      if (!found)
        expect_taken(completion_of(4'd2, handle, searcher));
      check(expected_missing == 0, {label, ": appended posts taken in post order"});
      for (index = 1030; index < 1045; index = index + 1)
        list_live[index] = 1'b0;
      check_state;
    end
  endtask

  // A post that the searching header can take waits. Kinds 0 to 3 cover the
  // header with the key, any source, any tag or both, and the search finds
  // nothing. In kind 4 the search finds the last entry, and a post that the
  // header cannot take waits behind the covering one.
  task covering_post_case(input integer kind);
    reg [31:0] searched_tag;
    reg [23:0] searcher;
    reg [23:0] covering;
    reg [23:0] behind;
    reg [23:0] first_sequence;
    reg [23:0] second_sequence;
    string label;
    integer searching;
    begin
      case (kind)
        0: label = "post with the searching header's key";
        1: label = "any-source post";
        2: label = "any-tag post";
        3: label = "post with both wildcards";
        default: label = "covering post and a post behind it";
      endcase
      plain_list(1032, LONE_TAG);
      lone_setup(1032);
      searched_tag = kind == 4 ? LONE_TAG + 1031 : LONE_TAG + 32'h7FFF;

      searcher = next_sequence;
      search_word = kind == 4 ? completion_of(4'd1, list_handle[1031], searcher) : 64'd0;
      send_header(lone_context, 24'h000001, searched_tag, first_sequence);
      list_live[1031] = kind != 4;
      push_wait(20);
      case (kind)
        0: send_post(lone_context, 24'h000001, searched_tag, 1'b0, 1'b0, covering);
        1: send_post(lone_context, 24'h000007, searched_tag, 1'b1, 1'b0, covering);
        2: send_post(lone_context, 24'h000001, LONE_TAG + 32'h6000, 1'b0, 1'b1, covering);
        3: send_post(lone_context, 24'h000007, LONE_TAG + 32'h6000, 1'b1, 1'b1, covering);
        default: begin
          send_post(lone_context, 24'h000001, searched_tag, 1'b1, 1'b0, covering);
          send_post(lone_context, 24'h000005, searched_tag, 1'b0, 1'b0, behind);
        end
      endcase
      watch_next_header;
      hit(lone_context, 5);
      list_live[5] = 1'b0;
      wait_watched;

      searching = kind == 4 ? search_take_order < 0 : pulse_count[2] == 0;
      $display("  %0s: %0d entries posted while the search runs", label, posted_count);
      check(searching && watch_take_order >= 0 && posted_count == 1031,
            {label, ": waits during the search"});
      wait_idle;
      expected_missing = 0;
      if (kind == 4) begin
        send_header(lone_context, 24'h000005, searched_tag, first_sequence);
        send_header(lone_context, 24'h000005, searched_tag, second_sequence);
        wait_idle;
        expect_taken(search_word);
        expect_taken(completion_of(4'd1, covering, first_sequence));
        expect_taken(completion_of(4'd1, behind, second_sequence));
        check(expected_missing == 0, {label, ": both appended after the search, in post order"});
      end else begin
        expect_taken(completion_of(4'd2, covering, searcher));
        check(expected_missing == 0 && unexpected_count == 0, {label, ": takes the searching header"});
      end
      check_state;
    end
  endtask

  // Posts during a cancel search wait. The first one reuses the cancelled
  // handle, which was freed by a window hit or never posted.
  task cancel_search_case(input integer reuse, input integer spacing);
    reg [23:0] cancelled;
    reg [23:0] fresh;
    reg [23:0] first_sequence;
    reg [23:0] second_sequence;
    string label;
    begin
      label = $sformatf("cancel search, post %0d cycles behind it reusing %0s", spacing,
                        reuse ? "a taken receive's handle" : "a handle never posted");
      plain_list(1032, LONE_TAG);
      lone_setup(1032);
      if (reuse) begin
        hit(lone_context, 2);
        list_live[2] = 1'b0;
        wait_idle;
        cycles(32);
        cancelled = list_handle[2];
      end else begin
        cancelled = next_handle + 24'd500;
      end
      search_word = completion_of(4'd4, cancelled, 24'd0);
      search_take_order = -1;

      send_cancel(lone_context, cancelled);
      push_wait(spacing);
      push(3'd2, post_record(lone_context, 24'h000001, LONE_TAG + 32'h6000, cancelled, 1'b0, 1'b0));
      send_post(lone_context, 24'h000001, LONE_TAG + 32'h6001, 1'b0, 1'b0, fresh);
      watch_next_header;
      hit(lone_context, 6);
      list_live[6] = 1'b0;
      wait_watched;

      $display("  %0s: %0d entries posted while the search runs", label, posted_count);
      check(search_take_order < 0 && watch_take_order >= 0 && posted_count == (reuse ? 1030 : 1031),
            {label, ": posts wait during the search"});
      wait_idle;
      send_header(lone_context, 24'h000001, LONE_TAG + 32'h6000, first_sequence);
      send_header(lone_context, 24'h000001, LONE_TAG + 32'h6001, second_sequence);
      wait_idle;
      expected_missing = 0;
      expect_taken(search_word);
      expect_taken(completion_of(4'd1, cancelled, first_sequence));
      expect_taken(completion_of(4'd1, fresh, second_sequence));
      check(expected_missing == 0 && taken_cycle(completion_of(4'd3, cancelled, 24'd0)) < 0,
            {label, ": the cancel misses and the post with its handle stays"});
      check_state;
    end
  endtask

  // Window hits free slots during a search of 1,000 entries. Variant 0 sends
  // the header of entry 39 right behind eight hits, variant 1 once the window
  // is full again, and variant 2 sends the header of entry 32 right behind a
  // hit on entry 1.
  task landing_case(input integer variant);
    integer index;
    integer start;
    integer hits;
    integer full_cycle;
    integer searching;
    integer target;
    string label;
    begin
      label = variant == 0 ? "header of entry 39 behind eight hits"
              : variant == 1 ? "header of entry 39 once the window is full" : "header of entry 32 behind one hit";
      plain_list(1032, LONE_TAG);
      lone_setup(1032);
      search_word = completion_of(4'd1, list_handle[1031], next_sequence);
      hit(lone_context, 1031);
      list_live[1031] = 1'b0;
      push_wait(20);
      hits = variant == 2 ? 1 : 8;
      for (index = 0; index < hits; index = index + 1) begin
        hit(lone_context, variant == 2 ? 1 : index);
        list_live[variant == 2 ? 1 : index] = 1'b0;
      end
      target = variant == 2 ? 32 : 39;
      if (variant != 1) begin
        watch_next_header;
        hit(lone_context, target);
        list_live[target] = 1'b0;
        hits = hits + 1;
      end
      wait_sent;

      start = cycle;
      while (search_take_order < 0 && cycle - start < WATCHDOG_CYCLES
             && !(taken >= hits && $countones(window_valid) == 32))
        @(negedge clk);
      searching = search_take_order < 0;
      full_cycle = cycle;
      $display("  %0s: window full again %0d cycles after the last event was accepted", label, cycle - start);
      check(searching && $countones(window_valid) == 32, {label, ": window full again during the search"});

      if (variant == 1) begin
        watch_next_header;
        hit(lone_context, target);
        list_live[target] = 1'b0;
      end
      wait_idle;
      $display("  %0s: completion valid %0d cycles after it was accepted", label,
               watch_valid_cycle - watch_accept_cycle);
      latency_check(watch_take_order >= 0 && search_take_order > watch_take_order,
                    {label, ": completes before the search"});
      if (variant == 1)
        latency_check(watch_accept_cycle >= 0 && watch_valid_cycle >= 0
                      && watch_valid_cycle - watch_accept_cycle <= LATENCY_BOUND,
                      {label, ": within the latency bound"});
      check_state;
    end
  endtask

  // A second header misses the window while entries land: entry 36, which
  // may be landing, the first of a run of one key from entry 40, entry 700,
  // or nothing. Headers of that key then take the run in post order.
  task joining_miss_case(input integer target, input integer spacing);
    reg [23:0] joiner;
    reg [23:0] handle;
    reg [23:0] run_sequence [0:7];
    integer index;
    integer first;
    string label;
    begin
      label = $sformatf("second miss %0d cycles behind the hits, %0s", spacing,
                        target == 0 ? "entry 36" : target == 1 ? "first entry of a run" :
                        target == 2 ? "entry 700" : "found nowhere");
      plain_list(1100, LONE_TAG);
      for (index = 40; index < 104; index = index + 1)
        list_tag[index] = LONE_TAG + 32'h5000;
      lone_setup(1100);
      search_word = completion_of(4'd1, list_handle[1099], next_sequence);
      hit(lone_context, 1099);
      list_live[1099] = 1'b0;
      push_wait(20);
      for (index = 0; index < 8; index = index + 1) begin
        hit(lone_context, index);
        list_live[index] = 1'b0;
      end
      push_wait(spacing);
      joiner = next_sequence;
      case (target)
        0: hit(lone_context, 36);
        1: hit(lone_context, 40);
        2: hit(lone_context, 700);
        default: send_header(lone_context, 24'h000001, LONE_TAG + 32'h7FFE, handle);
      endcase
      wait_idle;

      expected_missing = 0;
      expect_taken(search_word);
      case (target)
        0: expect_taken(completion_of(4'd1, list_handle[36], joiner));
        1: expect_taken(completion_of(4'd1, list_handle[40], joiner));
        2: expect_taken(completion_of(4'd1, list_handle[700], joiner));
        default: begin
          settle;
          check(unexpected_count == 1, {label, ": stored"});
          send_post(lone_context, 24'h000001, LONE_TAG + 32'h7FFE, 1'b0, 1'b0, handle);
          wait_idle;
          expect_taken(completion_of(4'd2, handle, joiner));
        end
      endcase
      if (target != 3)
        list_live[target == 0 ? 36 : target == 1 ? 40 : 700] = 1'b0;
      check(expected_missing == 0, {label, ": result of the second header"});

      first = target == 1 ? 41 : 40;
      for (index = 0; index < 8; index = index + 1)
        send_header(lone_context, 24'h000001, LONE_TAG + 32'h5000, run_sequence[index]);
      wait_idle;
      expected_missing = 0;
      for (index = 0; index < 8; index = index + 1) begin
        expect_taken(completion_of(4'd1, list_handle[first + index], run_sequence[index]));
        list_live[first + index] = 1'b0;
      end
      check(expected_missing == 0, {label, ": run of one key taken in post order"});
      check_state;
    end
  endtask

  // A search for nothing walks 24 RAM entries and passes the tail while
  // posts of one key are appended and window hits free slots, one event
  // every spacing + 1 cycles from lead cycles after the header. The leads
  // bring the walker to the tail before, during and after the first posts.
  task passing_tail_case(input integer lead, input integer spacing);
    reg [23:0] searcher;
    reg [23:0] handle;
    reg [23:0] run_sequence [0:15];
    integer index;
    integer start;
    string label;
    begin
      label = $sformatf("search passing the tail, %0d cycles behind it, events %0d cycles apart",
                        lead, spacing + 1);
      plain_list(72, LONE_TAG);
      for (index = 56; index < 72; index = index + 1)
        list_tag[index] = LONE_TAG + 32'h4000;
      lone_setup(56);
      searcher = next_sequence;
      send_header(lone_context, 24'h000001, LONE_TAG + 32'h7FFD, handle);
      push_wait(lead);
      for (index = 0; index < 16; index = index + 1) begin
        push_wait(spacing);
        post_list(lone_context, 56 + index, 1);
        if (index % 2 == 1) begin
          push_wait(spacing);
          hit(lone_context, index / 2);
          list_live[index / 2] = 1'b0;
        end
      end
      wait_idle;
      settle;
      check(unexpected_count == 1, {label, ": searching header stored"});
      start = cycle;
      while ($countones(window_valid) != 32 && cycle - start < 64)
        @(negedge clk);
      check($countones(window_valid) == 32, {label, ": window full after the search"});

      send_post(lone_context, 24'h000001, LONE_TAG + 32'h7FFD, 1'b0, 1'b0, handle);
      drain_list(lone_context, 56);
      for (index = 0; index < 16; index = index + 1)
        send_header(lone_context, 24'h000001, LONE_TAG + 32'h4000, run_sequence[index]);
      wait_idle;
      expected_missing = 0;
      expect_taken(completion_of(4'd2, handle, searcher));
      for (index = 0; index < 16; index = index + 1) begin
        expect_taken(completion_of(4'd1, list_handle[56 + index], run_sequence[index]));
        list_live[56 + index] = 1'b0;
      end
      check(expected_missing == 0, {label, ": posts taken in post order, the header by its post"});
      check_state;
    end
  endtask

  task test_lone_search;
    integer index;
    begin
      start_test("lone_search");
      passing_posts_case(1);
      passing_posts_case(0);
      for (index = 0; index < 5; index = index + 1)
        covering_post_case(index);
      cancel_search_case(1, 0);
      cancel_search_case(1, 20);
      cancel_search_case(0, 20);
      for (index = 0; index < 3; index = index + 1)
        landing_case(index);
      for (index = 0; index < 8; index = index + 1)
        joining_miss_case(index % 4, index < 4 ? 0 : 6);
      for (index = 0; index < 24; index = index + 1)
        passing_tail_case(index < 8 ? 0 : index < 16 ? 10 : 22, index % 8);
      finish_test;
    end
  endtask

  // a header stored after a short search, and a post with its key at every spacing

  task test_store_race;
    reg [15:0] context_id;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    integer spacing;
    begin
      start_test("store_race");
      context_id = engine_context(16'h9C20);
      plain_list(40, 32'h0012_0000);
      post_list(context_id, 0, 40);
      settle;
      for (spacing = 0; spacing < 48 && aborted == 0; spacing = spacing + 1) begin
        send_header(context_id, 24'h000002, 32'h0012_8000 + spacing, sequence_number);
        push_wait(spacing);
        send_post(context_id, 24'h000002, 32'h0012_8000 + spacing, 1'b0, 1'b0, handle);
        wait_idle;
        if (aborted != 0)
          $display("  the post was sent %0d cycles behind the header", spacing);
      end
      finish_test;
    end
  endtask

  // headers stored in the first cycles after reset, while the counting
  // filters clear, then the posts that take them

  task test_reset_store;
    reg [15:0] context_id;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    integer round;
    integer index;
    begin
      start_test("reset_store");
      for (round = 0; round < 3; round = round + 1) begin
        if (round > 0)
          restart;
        context_id = engine_context(16'hB2C0 + round * 16);
        for (index = 0; index < 64; index = index + 1)
          send_header(context_id, 24'h000004, 32'h0013_0000 + index * 32'h0101, sequence_number);
        push_wait(round * 300);
        for (index = 0; index < 64; index = index + 1)
          send_post(context_id, 24'h000004, 32'h0013_0000 + index * 32'h0101, 1'b0, 1'b0, handle);
        check_state;
      end
      finish_test;
    end
  endtask

  // posts behind a full window with one to four entries in RAM

  task test_tail_append;
    reg [15:0] context_id;
    integer extra;
    integer settled;
    begin
      start_test("tail_append");
      for (extra = 1; extra <= 8; extra = extra + 1) begin
        restart;
        settled = extra <= 4;
        context_id = engine_context(16'hA5B0 + extra * 16);
        plain_list(60, 32'h0014_0000 + extra * 32'h100);
        post_list(context_id, 0, 32 + (extra - 1) % 4 + 1);
        if (settled)
          settle;
        post_list(context_id, 32 + (extra - 1) % 4 + 1, 10);
        wait_idle;
        drain_list(context_id, 60);
        check_state;
      end
      finish_test;
    end
  endtask

  // an entry lost to a double error and not yet read while the list is full

  task test_lost_full;
    reg [15:0] context_id;
    reg [23:0] handle;
    reg [23:0] lost;
    begin
      start_test("lost_full");
      context_id = engine_context(16'hE7A0);
      plain_list(2048, 32'h0015_0000);
      post_list(context_id, 0, 100);
      inject_and_post(1, context_id, 32'h0015_FFFF, lost);
      lost_expected = 1;
      post_list(context_id, 100, 1947);
      wait_posted;
      send_post(context_id, 24'h000001, 32'h0015_FFFE, 1'b0, 1'b0, handle);
      wait_idle;
      drain_list(context_id, 2047);
      send_header(context_id, 24'h000001, 32'h0015_FFFE, handle);
      finish_test;
    end
  endtask

  // posts appended while a deep search removes its pick

  reg [15:0] removal_context;
  reg [23:0] appended [0:23];
  integer reset_cycle;

  // SEC-DED check bits of an 11-bit next pointer, as the list codes them
  function [4:0] pointer_check(input [10:0] value);
    integer index;
    integer position;
    integer ones;
    integer bit_number;
    begin
      pointer_check = 5'd0;
      position = 2;
      for (index = 0; index < 11; index = index + 1) begin
        position = position + 1;
        while ((position & (position - 1)) == 0)
          position = position + 1;
        ones = 0;
        for (bit_number = 0; bit_number < 4; bit_number = bit_number + 1)
          if ((position >> bit_number) & 1) begin
            pointer_check[bit_number] = pointer_check[bit_number] ^ value[index];
            ones = ones + 1;
          end
        if (ones % 2 == 0)
          pointer_check[4] = pointer_check[4] ^ value[index];
      end
    end
  endfunction

  // A restart leaves the next pointers of the round before, and the slots
  // are handed out in the same order again, so a link write that goes
  // missing would find the very link it should have made. Each pointer is
  // set to name its own slot instead, which a correct list never reads.
  task scrub_pointers;
    integer slot;
    reg [15:0] word;
    begin
      for (slot = 0; slot < 2048; slot = slot + 1) begin
        word = {pointer_check(slot), slot[10:0]};
        engine.posted_list.pointers.slice[0].memory[slot] = word[8:0];
        engine.posted_list.pointers.slice[1].memory[slot] = word[15:9];
      end
    end
  endtask

  task removal_setup(input integer round);
    begin
      restart;
      scrub_pointers;
      watchdog = 1000;
      reset_cycle = cycle;
      removal_context = engine_context(16'hD3E0);
      plain_list(72, 32'h0017_0000 + round * 32'h100);
      post_list(removal_context, 0, 72);
      settle;
      check($countones(window_valid) == 32 && posted_count == 72,
            $sformatf("round %0d: window full and 40 entries in RAM before the header", round));
    end
  endtask

  // 24 posts of other keys right behind the header, about one a cycle
  task removal_posts(input integer round);
    integer index;
    begin
      for (index = 0; index < 24; index = index + 1)
        send_post(removal_context, 24'h000002, 32'h0017_8000 + round * 32'h100 + index, 1'b0, 1'b0,
                  appended[index]);
    end
  endtask

  // Cancels of the receives of list positions 0 to 71 that are live and of
  // the appended posts from the first given, then the completions of the
  // round counted by type
  task cancel_all(input integer first_appended, input string label);
    integer index;
    integer done;
    integer missed;
    integer lost;
    integer live;
    begin
      live = 0;
      for (index = 0; index < 72; index = index + 1)
        if (list_live[index]) begin
          send_cancel(removal_context, list_handle[index]);
          list_live[index] = 1'b0;
          live = live + 1;
        end
      for (index = first_appended; index < 24; index = index + 1) begin
        send_cancel(removal_context, appended[index]);
        live = live + 1;
      end
      wait_idle;

      done = 0;
      missed = 0;
      lost = 0;
      for (index = 0; index < log_count && index < LOG_SIZE; index = index + 1)
        case (log_word[index][63:60])
          4'd3: done = done + 1;
          4'd4: missed = missed + 1;
          4'd7: lost = lost + 1;
          default: ;
        endcase
      check_equal(done, live, {label, ": every receive still posted is cancelled"});
      check_equal(missed, 0, {label, ": no cancel misses"});
      check_equal(lost, 0, {label, ": no entry reported lost"});
    end
  endtask

  // With 40 entries in RAM a header that misses the window searches alone,
  // so the posts behind it are appended at once while the walk goes on. Its
  // receive is RAM entry 1 to 24, so the removal falls on one append after
  // another.
  task removal_case(input integer entry);
    reg [23:0] searcher;
    string label;
    begin
      label = $sformatf("header for RAM entry %0d", entry);
      removal_setup(entry);
      searcher = next_sequence;
      hit(removal_context, 31 + entry);
      list_live[31 + entry] = 1'b0;
      removal_posts(entry);
      wait_idle;
      expected_missing = 0;
      expect_taken(completion_of(4'd1, list_handle[31 + entry], searcher));
      check(expected_missing == 0, {label, ": the header takes its receive"});
      cancel_all(0, label);
      check_state;
    end
  endtask

  // The next pointer of RAM entry 6 to 21, behind the entries that refill
  // reads ahead, gets a double error, and a header that matches nothing
  // walks the list while the posts are appended. The walk ends the list at
  // that entry, so the RAM entries behind it and the posts appended before
  // then are lost, and every later post must stay. The number lost is taken
  // from posted_count and must be a run of the first posts.
  task truncation_case(input integer entry);
    reg [10:0] slot;
    reg [8:0] word;
    reg [23:0] sequence_number;
    reg [23:0] handle;
    integer index;
    reg [11:0] count;
    integer start;
    integer steady;
    integer dropped;
    string label;
    begin
      label = $sformatf("pointer lost at RAM entry %0d", entry);
      removal_setup(24 + entry);
      // The counting filters are cleared for 1,024 cycles after reset, and a
      // post that waits for a second filter read behind the stored header
      // would wait for that as well.
      while (cycle - reset_cycle < 1100)
        @(negedge clk);

      slot = engine.posted_list.head;
      for (index = 1; index < entry; index = index + 1)
        slot = {engine.posted_list.pointers.slice[1].memory[slot][1:0],
                engine.posted_list.pointers.slice[0].memory[slot]};
      word = engine.posted_list.pointers.slice[0].memory[slot];
      engine.posted_list.pointers.slice[0].memory[slot] = word ^ 9'h003;
      pointer_errors_expected = 1;
      for (index = 32 + entry; index < 72; index = index + 1) begin
        reference.remove_posted(ENGINE, reference.newest_posted(ENGINE, list_handle[index]));
        list_live[index] = 1'b0;
      end

      send_header(removal_context, 24'h000001, 32'h0017_7000 + entry, sequence_number);
      removal_posts(24 + entry);
      wait_idle;

      // Posts still queued when the header is stored wait for a second
      // filter read, so the count is read once it has held for 256 cycles.
      start = cycle;
      steady = cycle;
      count = posted_count;
      while ((unexpected_count !== 16'd1 || cycle - steady < 256) && cycle - start < watchdog) begin
        @(negedge clk);
        if (posted_count !== count) begin
          count = posted_count;
          steady = cycle;
        end
      end
      check(unexpected_count === 16'd1, {label, ": the header is stored"});
      check_equal(pulse_count[7], 1, {label, ": one pointer error"});
      dropped = reference.posted_entries(ENGINE) - posted_count;
      check(dropped >= 0 && dropped <= 24, {label, ": posts lost only from those appended"});
      $display("  %0s: %0d of the posts lost", label, dropped);
      for (index = 0; index < dropped && index < 24; index = index + 1)
        reference.remove_posted(ENGINE, reference.newest_posted(ENGINE, appended[index]));

      cancel_all(dropped < 0 ? 0 : dropped, label);
      send_post(removal_context, 24'h000001, 32'h0017_7000 + entry, 1'b0, 1'b0, handle);
      check_state;
    end
  endtask

  task test_append_during_removal;
    integer entry;
    begin
      start_test("append_during_removal");
      for (entry = 1; entry <= 24; entry = entry + 1)
        removal_case(entry);
      for (entry = 6; entry <= 21; entry = entry + 1)
        truncation_case(entry);
      finish_test;
    end
  endtask

  // spill path at full size

  localparam R7_PAIRS = 32768;
  localparam S5_PAIRS = 16500;
  localparam HALF_RING = 16385;

  // 1,024 headers that no later post matches fill the chip, so every later
  // header spills and every post walks them before it reaches the ring
  task stale_headers(input [15:0] context_id, input [31:0] tag_base);
    integer index;
    reg [23:0] sequence_number;
    begin
      for (index = 0; index < 1024; index = index + 1)
        send_header(context_id, 24'h0D0000 + index, tag_base + index, sequence_number);
      settle;
      spill_check(ring_live == 0 && unexpected_count == 1024, "1,024 stale headers on chip, ring empty");
    end
  endtask

  task spill_pairs(input [15:0] context_id, input integer count);
    integer index;
    reg [23:0] sequence_number;
    reg [23:0] handle;
    begin
      for (index = 0; index < count; index = index + 1) begin
        send_header(context_id, index, index, sequence_number);
        send_post(context_id, index, index, 1'b0, 1'b0, handle);
      end
    end
  endtask

  // R6: deletes never reach the SRAM, and a spilled header is found while its
  // write may still be waiting in the request log

  task test_spill_r6;
    reg [15:0] context_stale;
    reg [15:0] context_id;
    reg [23:0] sequence_number;
    reg [23:0] handle;
    integer index;
    integer writes_before;
    integer release_cycle;
    integer start;
    begin
      start_test("spill_r6");
      start = cycle;
      context_stale = engine_context(16'h7A40);
      context_id = engine_context(16'h7B50);
      stale_headers(context_stale, 32'h0016_0000);

      // three spilled headers of one key, then two posts back to back
      for (index = 0; index < 3; index = index + 1)
        send_header(context_id, 24'h000005, 32'h0000_0009, sequence_number);
      settle;
      cycles(200);
      spill_check(ring_live == 3 && ring_span == 3, "three headers of one key spilled");
      // The planted record makes the second post read the first header again.
      if (plant == "copied_record")
        spill_memory.memory[(`ENGINETB_QUEUE.head + 1) % 32768] = spill_memory.memory[`ENGINETB_QUEUE.head % 32768];
      writes_before = spill_writes_seen;
      for (index = 0; index < 4; index = index + 1)
        send_post(context_id, 24'h000005, 32'h0000_0009, 1'b0, 1'b0, handle);
      settle;
      cycles(200);
      spill_check(spill_writes_seen == writes_before, "taking spilled headers writes nothing to the SRAM");
      spill_check(ring_live == 0 && ring_span == 0, "head passed the three deleted records");
      send_header(context_id, 24'h000005, 32'h0000_0009, sequence_number);
      settle;

      // a header and its post at once
      follow(header_record(context_id, 24'h000006, 32'h0000_000A, next_sequence),
             post_record(context_id, 24'h000006, 32'h0000_000A, next_handle, 1'b0, 1'b0));
      send_header(context_id, 24'h000006, 32'h0000_000A, sequence_number);
      send_post(context_id, 24'h000006, 32'h0000_000A, 1'b0, 1'b0, handle);
      settle;
      spill_check(follow_write >= 0 && follow_post_accept >= 0 && follow_post_accept < follow_write,
                  "post accepted before the header's write left the log");
      spill_check(follow_read > follow_write, "ring slot read after its write");
      $display("  header and post at once: accepted at %0d and %0d, write at %0d, read at %0d",
               follow_accept, follow_post_accept, follow_write, follow_read);

      // The post's walk of 1,024 headers on chip outlasts the 64-cycle write
      // hold, so the port is stalled until the ring read has been queued
      // behind the write.
      spill_stall = 7'd100;
      follow(header_record(context_id, 24'h000007, 32'h0000_000B, next_sequence),
             post_record(context_id, 24'h000007, 32'h0000_000B, next_handle, 1'b0, 1'b0));
      send_header(context_id, 24'h000007, 32'h0000_000B, sequence_number);
      send_post(context_id, 24'h000007, 32'h0000_000B, 1'b0, 1'b0, handle);
      cycles(plant == "early_release" ? 50 : 3000);
      spill_check(follow_accept >= 0 && follow_post_accept >= 0 && follow_write < 0,
                  "header and post accepted while the port is stalled");
      release_cycle = cycle;
      spill_stall = 7'd0;
      settle;
      spill_check(follow_write >= release_cycle && follow_read > follow_write && follow_read - follow_write <= 4,
                  "ring read queued behind the unissued write");
      $display("  port released at %0d: write at %0d, read at %0d", release_cycle, follow_write, follow_read);

      // a lone spilled write
      follow(header_record(context_id, 24'h000008, 32'h0000_000C, next_sequence), 128'd0);
      send_header(context_id, 24'h000008, 32'h0000_000C, sequence_number);
      settle;
      cycles(200);
      spill_check(follow_accept >= 0 && follow_write - follow_accept >= 64 && follow_write - follow_accept <= 96,
                  "lone write leaves once it has waited 64 cycles");
      $display("  lone write: left %0d cycles after its header was accepted", follow_write - follow_accept);
      $display("  spill_r6: %0d cycles", cycle - start);
      finish_test;
    end
  endtask

  // R7: pairs behind stale headers leave a deleted record at the ring head,
  // which the head passes at once

  task test_spill_r7;
    reg [15:0] context_id;
    reg [23:0] sequence_number;
    reg [15:0] tail_before;
    integer writes_before;
    integer start;
    begin
      start_test("spill_r7");
      start = cycle;
      context_id = engine_context(16'h7D60);
      stale_headers(engine_context(16'h7C50), 32'h0017_0000);
      clear_ring_watch;
      writes_before = spill_writes_seen;
      tail_before = `ENGINETB_QUEUE.tail;

      spill_pairs(context_id, R7_PAIRS);
      settle;
      spill_check(spill_writes_seen - writes_before == R7_PAIRS, "one ring write for each pair");
      spill_check(`ENGINETB_QUEUE.tail - tail_before == 16'd32768, "tail went once round the ring");
      spill_check(ring_live == 0 && ring_span == 0, "ring empty after the pairs");
      spill_check(ring_span_most <= 8, "ring span small through the pairs");
      spill_check(compaction_starts == 0, "no compaction during the pairs");
      $display("  %0d pairs: ring span at most %0d, %0d ring writes, %0d cycles", R7_PAIRS, ring_span_most,
               spill_writes_seen - writes_before, cycle - start);

      send_header(context_id, 24'hFFFFFF, 32'hFFFF_FFFF, sequence_number);
      settle;
      spill_check(overflow === 1'b0 && unexpected_count == 1025, "one more header stored without overflow");
      spill_check(ring_live == 1 && ring_span == 1, "one more header spilled into the empty ring");
      $display("  spill_r7: %0d cycles", cycle - start);
      finish_test;
    end
  endtask

  // S5: deleted records behind a live ring head pass half the ring and
  // compaction must run while pairs keep arriving

  task test_spill_s5;
    reg [15:0] context_id;
    reg [15:0] context_live;
    reg [23:0] sequence_number;
    reg [23:0] handle;
    integer pairs_end;
    integer start;
    begin
      start_test("spill_s5");
      start = cycle;
      context_id = engine_context(16'h7F80);
      context_live = engine_context(16'h7E70);
      stale_headers(engine_context(16'h7C50), 32'h0018_0000);
      send_header(context_live, 24'h000009, 32'h0000_0099, sequence_number);
      settle;
      spill_check(ring_live == 1 && ring_span == 1, "live header at the ring head");
      clear_ring_watch;

      spill_pairs(context_id, S5_PAIRS);
      settle;
      pairs_end = taken;
      spill_check(ring_span_most > HALF_RING, "deleted records behind the live head passed half the ring");
      spill_check(compaction_starts > 0, "compaction started");
      spill_check(compaction_ends > 0 && taken_at_compaction_end < pairs_end, "compaction ended while posts still took headers");
      spill_check(ring_live == 1, "one live record after the pairs");
      // The pairs after compaction add one deleted record each, about 120 here.
      spill_check(ring_span < 1024, "ring span far below half the ring after compaction");
      $display("  %0d pairs: ring span at most %0d, %0d after the pairs, %0d compactions, %0d dead records when the last ended, %0d completions later",
               S5_PAIRS, ring_span_most, ring_span, compaction_starts, dead_at_compaction_end,
               pairs_end - taken_at_compaction_end);

      send_post(context_live, 24'h000009, 32'h0000_0099, 1'b0, 1'b0, handle);
      settle;
      spill_check(ring_live == 0 && ring_span == 0, "ring empty once the live head is taken");
      $display("  spill_s5: %0d cycles", cycle - start);
      finish_test;
    end
  endtask

  // single errors in stored headers, and the status of the posts that take them

  // The list keeps each record in eight block RAM slices of 18 bits.
  function [143:0] list_record(input [9:0] slot);
    list_record = {`ENGINETB_QUEUE.list.entries.slice[7].memory[slot],
                   `ENGINETB_QUEUE.list.entries.slice[6].memory[slot],
                   `ENGINETB_QUEUE.list.entries.slice[5].memory[slot],
                   `ENGINETB_QUEUE.list.entries.slice[4].memory[slot],
                   `ENGINETB_QUEUE.list.entries.slice[3].memory[slot],
                   `ENGINETB_QUEUE.list.entries.slice[2].memory[slot],
                   `ENGINETB_QUEUE.list.entries.slice[1].memory[slot],
                   `ENGINETB_QUEUE.list.entries.slice[0].memory[slot]};
  endfunction

  // Freed slots keep their old records, but every sequence is sent once, so
  // a live header is found in exactly one slot.
  task find_list_slot(input [127:0] header, output integer slot, output integer copies);
    integer index;
    reg [143:0] record;
    begin
      slot = -1;
      copies = 0;
      for (index = 0; index < 1024; index = index + 1) begin
        record = list_record(index);
        if (record[127:0] === header) begin
          slot = index;
          copies = copies + 1;
        end
      end
    end
  endtask

  reg [143:0] flipped_record = {144{1'b1}};
  integer flipped_slot = -1;
  integer flipped_returned = 0;
  integer flipped_scanned = 0;

  task flip_list_bits(input [127:0] header, input [143:0] flips);
    integer copies;
    reg [143:0] record;
    begin
      find_list_slot(header, flipped_slot, copies);
      check_equal(copies, 1, "stored header found in one list slot");
      if (copies == 1) begin
        record = list_record(flipped_slot) ^ flips;
        `ENGINETB_QUEUE.list.entries.slice[0].memory[flipped_slot] = record[17:0];
        `ENGINETB_QUEUE.list.entries.slice[1].memory[flipped_slot] = record[35:18];
        `ENGINETB_QUEUE.list.entries.slice[2].memory[flipped_slot] = record[53:36];
        `ENGINETB_QUEUE.list.entries.slice[3].memory[flipped_slot] = record[71:54];
        `ENGINETB_QUEUE.list.entries.slice[4].memory[flipped_slot] = record[89:72];
        `ENGINETB_QUEUE.list.entries.slice[5].memory[flipped_slot] = record[107:90];
        `ENGINETB_QUEUE.list.entries.slice[6].memory[flipped_slot] = record[125:108];
        `ENGINETB_QUEUE.list.entries.slice[7].memory[flipped_slot] = record[143:126];
        flipped_record = record;
      end
    end
  endtask

  task flip_list_bit(input [127:0] header, input integer position);
    flip_list_bits(header, {143'd0, 1'b1} << position);
  endtask

  // the followed header's record in the SRAM model
  task flip_ring_bits(input [143:0] flips);
    begin
      check(follow_write >= 0 && spill_memory.memory[follow_index][127:0] === follow_record,
            "followed header's record written to the ring");
      flipped_record = spill_memory.memory[follow_index] ^ flips;
      spill_memory.memory[follow_index] = flipped_record;
    end
  endtask

  task flip_ring_bit(input integer position);
    flip_ring_bits({143'd0, 1'b1} << position);
  endtask

  // how the flipped record left the ring: returned to the list or judged by a ring scan
  always @(posedge clk)
    if (!rst && `ENGINETB_QUEUE.ring_raw === flipped_record) begin
      if (`ENGINETB_QUEUE.return_append)
        flipped_returned = flipped_returned + 1;
      if (`ENGINETB_QUEUE.ring_judged)
        flipped_scanned = flipped_scanned + 1;
    end

  task clear_flip;
    begin
      flipped_record = {144{1'b1}};
      flipped_slot = -1;
      flipped_returned = 0;
      flipped_scanned = 0;
    end
  endtask

  // The post that takes the flipped header must be the only type 2 with a
  // status other than 0, and every scan that read the header counts once.
  task corrected_end(input [23:0] sequence_number, input integer reads);
    integer index;
    integer marked;
    integer found;
    reg [63:0] word;
    begin
      corrected_minimum = reads;
      check_state;
      marked = 0;
      found = 0;
      for (index = 0; index < log_count && index < LOG_SIZE; index = index + 1) begin
        word = log_word[index];
        if (word[63:60] == 4'd2 && word[57:56] != 2'd0)
          marked = marked + 1;
        if (word[63:60] == 4'd2 && word[57:56] == 2'd1 && word[31:8] == sequence_number)
          found = found + 1;
      end
      check(log_count <= LOG_SIZE && marked == 1 && found == 1,
            "type 2 of the flipped header has status 1, every other type 2 status 0");
      if (marked != 1 || found != 1)
        $display("  %0d type 2 with a status, %0d of them status 1 for sequence %h", marked, found, sequence_number);
      check_equal(pulse_count[5], reads, "corrected-error pulses");
    end
  endtask

  task test_unexpected_corrected;
    reg [15:0] context_id;
    reg [127:0] header;
    reg [23:0] sequence_number;
    reg [23:0] handle;
    integer index;
    integer start;
    begin
      start_test("unexpected_corrected");
      start = cycle;

      // 1,088 headers, the last 64 spilled, a tag bit flipped in one ring
      // record, then the posts in arrival order. The record returns to the
      // list with its flip and the post that takes it reads it once.
      clear_flip;
      context_id = engine_context(16'h5C10);
      for (index = 0; index < 1088; index = index + 1) begin
        if (index == 1064)
          follow(header_record(context_id, index % 64, 32'd1, next_sequence), 128'd0);
        send_header(context_id, index % 64, 32'd1, sequence_number);
      end
      settle;
      cycles(200);
      check(ring_live == 64 && unexpected_count == 1088, "64 of 1,088 headers spilled");
      flip_ring_bit(60);
      reference.mark_header_corrected(ENGINE, follow_record[55:32]);
      for (index = 0; index < 1088; index = index + 1)
        send_post(context_id, index % 64, 32'd1, 1'b0, 1'b0, handle);
      corrected_end(follow_record[55:32], 1);
      check(flipped_returned == 1 && flipped_scanned == 0, "flipped record returned to the list before its post");

      // a spilled record with a sequence bit flipped, taken by the ring scan
      // behind 1,024 stale headers
      restart;
      clear_flip;
      stale_headers(engine_context(16'h5C30), 32'h001C_0000);
      context_id = engine_context(16'h5C40);
      follow(header_record(context_id, 24'h000007, 32'h0000_0007, next_sequence), 128'd0);
      send_header(context_id, 24'h000007, 32'h0000_0007, sequence_number);
      settle;
      cycles(200);
      check(ring_live == 1, "one header spilled behind the stale ones");
      flip_ring_bit(40);
      reference.mark_header_corrected(ENGINE, follow_record[55:32]);
      send_post(context_id, 24'h000007, 32'h0000_0007, 1'b0, 1'b0, handle);
      corrected_end(follow_record[55:32], 1);
      check(flipped_returned == 0 && flipped_scanned == 1, "flipped record taken by the ring scan");

      // a source bit flipped in the list entry of one of 64 headers on chip
      restart;
      clear_flip;
      context_id = engine_context(16'h5C50);
      for (index = 0; index < 64; index = index + 1) begin
        if (index == 20)
          header = header_record(context_id, index, 32'd2, next_sequence);
        send_header(context_id, index, 32'd2, sequence_number);
      end
      settle;
      flip_list_bit(header, 100);
      reference.mark_header_corrected(ENGINE, header[55:32]);
      for (index = 0; index < 64; index = index + 1)
        send_post(context_id, index, 32'd2, 1'b0, 1'b0, handle);
      corrected_end(header[55:32], 1);

      // A check bit flipped in the oldest header. A post for the sixth header
      // scans past it, which corrects and counts it and leaves the list entry
      // as it was, and a later post takes it.
      restart;
      clear_flip;
      context_id = engine_context(16'h5C60);
      header = header_record(context_id, 24'd0, 32'd3, next_sequence);
      for (index = 0; index < 64; index = index + 1)
        send_header(context_id, index, 32'd3, sequence_number);
      settle;
      flip_list_bit(header, 140);
      reference.mark_header_corrected(ENGINE, header[55:32]);
      send_post(context_id, 24'd5, 32'd3, 1'b0, 1'b0, handle);
      wait_idle;
      cycles(16);
      check_equal(pulse_count[5], 1, "corrected-error pulses after the scan that passed the header");
      check(flipped_slot >= 0 && list_record(flipped_slot) === flipped_record, "corrected header not written back");
      for (index = 0; index < 64; index = index + 1)
        if (index != 5)
          send_post(context_id, index, 32'd3, 1'b0, 1'b0, handle);
      corrected_end(header[55:32], 2);
      $display("  unexpected_corrected: %0d cycles", cycle - start);
      finish_test;
    end
  endtask

  // stored headers lost to a double error while the side entry is full

  wire [10:0] output_words = engine.completion_path.output_fifo.ram_count
                             + engine.completion_path.output_fifo.ram_out_valid
                             + engine.completion_path.output_fifo.head_valid;

  // The search unit must hold a lost header while its side entry is full,
  // and load it only once that entry has drained.
  integer lost_reports = 0;
  integer lost_ring_reports = 0;
  integer lost_side_cycles = 0;
  reg [63:0] lost_side_word = 64'd0;

  always @(posedge clk)
    if (!rst) begin
      if (engine.search.lost_valid === 1'b1 && engine.search.lost_ready === 1'b1) begin
        lost_reports = lost_reports + 1;
        if (`ENGINETB_QUEUE.ring_lost === 1'b1)
          lost_ring_reports = lost_ring_reports + 1;
      end
      if (engine.search.lost_held === 1'b1 && engine.search.side_valid === 1'b1) begin
        if (lost_side_cycles == 0)
          lost_side_word = engine.search.side_word;
        lost_side_cycles = lost_side_cycles + 1;
      end
    end

  // Waits with completion_ready held low, so the watchdog of wait_idle,
  // which counts the held completions as work, cannot be used.
  task held_wait(input integer ring_records);
    integer seen;
    begin
      last_progress = cycle;
      seen = unexpected_count;
      while (aborted == 0 && cycle - last_progress < WATCHDOG_CYCLES
             && (queue_head != queue_tail || event_valid || wait_cycles != 0
                 || unexpected_count !== reference.stored_headers(ENGINE)
                 || posted_count !== reference.posted_entries(ENGINE) || ring_live != ring_records)) begin
        @(negedge clk);
        if (unexpected_count !== seen) begin
          seen = unexpected_count;
          last_progress = cycle;
        end
      end
      if (unexpected_count !== reference.stored_headers(ENGINE) || posted_count !== reference.posted_entries(ENGINE)
          || ring_live != ring_records)
        stopped("before the headers and posts were stored");
      cycles(64);
    end
  endtask

  // The output FIFO holds 514 words (its RAM, the RAM's output and the head
  // register), and the loop commits only while its RAM holds fewer than 496,
  // so the side entry fills only from searches that were deferred before.
  // Headers can be deferred while the search unit is busy, and a post only
  // with a window hit queued behind it.
  task lost_case(input integer ring);
    reg [15:0] context_id;
    reg [15:0] fill_context;
    reg [15:0] posted_context;
    reg [127:0] header;
    reg [23:0] sequence_number;
    reg [23:0] handle;
    integer index;
    integer searches;
    integer start;
    integer found;
    integer held_found;
    reg [63:0] word;
    begin
      clear_flip;
      lost_reports = 0;
      lost_ring_reports = 0;
      lost_side_cycles = 0;
      lost_side_word = 64'd0;
      fill_context = engine_context(16'h6D10);
      context_id = engine_context(16'h6D20);
      posted_context = engine_context(16'h6D40);

      // 480 window hits held in the output FIFO, sent while both lists are
      // empty so that none of them searches
      stall_remaining = 32'h3FFF_FFFF;
      for (index = 0; index < 480; index = index + 1) begin
        send_post(fill_context, 24'h000001, 32'h001E_0000 + index, 1'b0, 1'b0, handle);
        send_header(fill_context, 24'h000001, 32'h001E_0000 + index, sequence_number);
      end

      // Eight headers of one tag and eight sources, spilled in the ring case
      // behind 1,024 stale headers of one key, and header 4 given a double
      // error in one half. The flips miss the sequence, so the type 7 can
      // name it.
      if (ring)
        fill_unexpected(engine_context(16'h6D30), 32'h001E_2000, 1024);
      for (index = 0; index < 8; index = index + 1) begin
        if (index == 4) begin
          header = header_record(context_id, index, 32'h001E_1000, next_sequence);
          follow(header, 128'd0);
        end
        send_header(context_id, index, 32'h001E_1000, sequence_number);
      end

      // a full window and one RAM entry for each deep search
      searches = 512 + 2 - 480;
      for (index = 0; index < 32 + searches; index = index + 1)
        send_post(posted_context, 24'h000002, 32'h001E_3000 + index, 1'b0, 1'b0, handle);
      held_wait(ring ? 8 : 0);
      check_equal(unexpected_count, ring ? 1032 : 8, "headers stored");
      check_equal(ring_live, ring ? 8 : 0, "headers spilled");
      check_equal(posted_count, 32 + searches, "receives posted");
      check_equal(output_words, 480, "window hits held in the output FIFO");
      if (ring)
        flip_ring_bits(({143'd0, 1'b1} << 24) | ({143'd0, 1'b1} << 25));
      else
        flip_list_bits(header, ({143'd0, 1'b1} << 100) | ({143'd0, 1'b1} << 101));
      reference.expect_header_lost(ENGINE, header[55:32]);
      lost_announced = lost_announced + 1;
      pointer_errors_expected = 1;

      // Deep searches that each take the RAM head, one word more than the
      // output FIFO has room for with the window hit below, so the type 1 of
      // the last one stays in the side entry. Then a post for header 7, which
      // scans past header 4, with a window hit behind it so that it is
      // deferred while the searches run.
      for (index = 32; index < 32 + searches; index = index + 1)
        send_header(posted_context, 24'h000002, 32'h001E_3000 + index, sequence_number);
      send_post(context_id, 24'd7, 32'h001E_1000, 1'b0, 1'b0, handle);
      send_header(posted_context, 24'h000002, 32'h001E_3000, sequence_number);
      start = cycle;
      while (lost_reports == 0 && cycle - start < 20000)
        @(negedge clk);
      cycles(200);
      check_equal(lost_reports, 1, "one lost header reported by the queue manager");
      check_equal(lost_ring_reports, ring ? 1 : 0, "lost header reported by the ring scan");
      if (ring)
        check(flipped_scanned == 1 && flipped_returned == 0, "flipped record judged by the ring scan");
      check(lost_side_cycles > 0, "lost header held while the side entry was full");
      check_equal(output_words, 514, "output FIFO full while the side entry holds a completion");
      $display("  %0s: lost header held %0d cycles behind a full side entry holding %h",
               ring ? "ring" : "list", lost_side_cycles, lost_side_word);

      // The completion that was in the side entry and the type 7 must each
      // come once. They are counted once the completions stop, ahead of the
      // end checks, so that a stop there still shows which one went missing.
      stall_remaining = 0;
      start = cycle;
      last_take_cycle = cycle;
      while (cycle - last_take_cycle < 200 && cycle - start < WATCHDOG_CYCLES)
        @(negedge clk);
      found = 0;
      held_found = 0;
      for (index = 0; index < log_count && index < LOG_SIZE; index = index + 1) begin
        word = log_word[index];
        if (word[63:60] == 4'd7)
          found = found + 1;
        if (word == lost_side_word)
          held_found = held_found + 1;
      end
      check(log_count <= LOG_SIZE && found == 1, "exactly one type 7");
      check(lost_side_word[63:60] == 4'd1 && held_found == 1, "type 1 held in the side entry taken once");
      if (held_found != 1 || found != 1)
        $display("  %0d type 7, held completion %h taken %0d times", found, lost_side_word, held_found);
      check_state;
    end
  endtask

  task test_unexpected_lost;
    integer start;
    begin
      start_test("unexpected_lost");
      start = cycle;
      lost_case(0);
      restart;
      lost_case(1);
      $display("  unexpected_lost: %0d cycles", cycle - start);
      finish_test;
    end
  endtask

  // slow-path queue, and window hits that pass waiting events

  // Tags that keep the full-key filter index of their base. The hash takes
  // tag bits 9:0 as they are and bits 19:10 turned left by one, so flipping
  // bit b together with bit 10 + (b + 9) % 10 leaves the index unchanged. A
  // post with the twin tag of a stored header therefore scans and misses.
  function [31:0] twin_tag(input [31:0] base, input [9:0] pick);
    integer b;
    begin
      twin_tag = base;
      for (b = 0; b < 10; b = b + 1)
        if (pick[b])
          twin_tag = twin_tag ^ (32'd1 << b) ^ (32'd1 << (10 + (b + 9) % 10));
    end
  endfunction

  // full-key filter index from the engine's own hash
  reg  [15:0] probe_context = 16'd0;
  reg  [23:0] probe_source = 24'd0;
  reg  [31:0] probe_tag = 32'd0;
  wire [9:0]  probe_full;

  tm_filter_hash filter_probe (
    .context_id(probe_context),
    .source(probe_source),
    .tag(probe_tag),
    .index_full(probe_full),
    .index_source(),
    .index_tag(),
    .index_context()
  );

  task full_index(input [15:0] context_id, input [23:0] source, input [31:0] tag, output [9:0] index);
    begin
      probe_context = context_id;
      probe_source = source;
      probe_tag = tag;
      #1;
      index = probe_full;
    end
  endtask

  // The headers that fill the unexpected list share one filter counter. The
  // tag is chosen so that no entry of the posted list uses it, because every
  // post that does scans 33,000 headers.
  task clear_tag(input [15:0] context_id, input [23:0] source, input [31:0] first,
                 input [15:0] list_context, input integer length, output [31:0] tag);
    reg [1023:0] used;
    reg [9:0] index;
    integer position;
    begin
      used = 1024'd0;
      for (position = 0; position < length; position = position + 1) begin
        full_index(list_context, list_source[position], list_tag[position], index);
        used[index] = 1'b1;
      end
      tag = first;
      full_index(context_id, source, tag, index);
      while (used[index]) begin
        tag = tag + 32'd1;
        full_index(context_id, source, tag, index);
      end
    end
  endtask

  integer ram_next;
  integer window_next;
  integer posted_next;
  integer miss_next;

  // more events that wait than the slow-path queue takes, behind four deep searches

  localparam ROOM_LIST = 1990;

  task room_window_event(input [15:0] context_id);
    begin
      if (draw(3) == 0)
        send_cancel(context_id, list_handle[window_next]);
      else
        hit(context_id, window_next);
      list_live[window_next] = 1'b0;
      window_next = window_next + 1;
    end
  endtask

  // a header or cancel of the oldest RAM entry, a post or a resume
  task room_waiting_event(input [15:0] context_id);
    integer roll;
    begin
      roll = draw(100);
      if (roll < 75) begin
        if (roll < 50)
          hit(context_id, ram_next);
        else
          send_cancel(context_id, list_handle[ram_next]);
        list_live[ram_next] = 1'b0;
        ram_next = ram_next + 1;
      end else if (roll < 95) begin
        list_source[posted_next] = 24'h000001;
        list_tag[posted_next] = 32'h001B_8000 + posted_next;
        list_any_source[posted_next] = 1'b0;
        list_any_tag[posted_next] = 1'b0;
        post_list(context_id, posted_next, 1);
        posted_next = posted_next + 1;
      end else begin
        send_resume;
      end
    end
  endtask

  task test_slow_path_room;
    reg [15:0] context_id;
    reg [23:0] sequence_number;
    integer behind [0:3];
    integer segment;
    integer size;
    integer waiting;
    integer index;
    integer deep;
    begin
      start_test("slow_path_room");
      context_id = engine_context(16'h2B40);
      plain_list(ROOM_LIST, 32'h001B_0000);
      post_list(context_id, 0, ROOM_LIST);
      settle;
      ram_next = 32;
      window_next = 0;
      posted_next = ROOM_LIST;
      for (segment = 0; segment < 4; segment = segment + 1) begin
        timed_sequence[segment] = 24'hFFFFFF;
        timed_accept[segment] = -1;
        timed_valid[segment] = -1;
        timed_order[segment] = -1;
      end

      // four deep hits at the tail, each a walk of about 1,950 entries
      search_take_order = -1;
      for (deep = 1; deep <= 4; deep = deep + 1) begin
        if (deep == 4)
          search_word = {4'd1, ENGINE[1:0], 2'd0, list_handle[ROOM_LIST - deep], next_sequence, 8'h00};
        hit(context_id, ROOM_LIST - deep);
        list_live[ROOM_LIST - deep] = 1'b0;
      end

      // Segments of 40 to 100 waiting events, each with a pause that lets the
      // loop defer them all before a timed window hit. The queue then holds
      // at most 284 events, so the hit must pass them.
      waiting = 4;
      for (segment = 0; segment < 4; segment = segment + 1) begin
        size = 40 + segment * 20;
        for (index = 0; index < size; index = index + 1) begin
          room_waiting_event(context_id);
          if (index % 15 == 7)
            room_window_event(context_id);
        end
        waiting = waiting + size;
        behind[segment] = waiting;
        push_wait(200 + 4 * size);
        timed_sequence[segment] = next_sequence;
        hit(context_id, window_next);
        list_live[window_next] = 1'b0;
        window_next = window_next + 1;
      end

      // 330 more, among them two headers found nowhere and a cancel that
      // misses, which fill the queue while the deep hits still run
      for (index = 0; index < 330; index = index + 1) begin
        if (index == 60 || index == 200)
          send_header(context_id, 24'h000001, 32'h001B_F000 + index, sequence_number);
        else if (index == 130)
          send_cancel(context_id, next_handle + 24'd500);
        else
          room_waiting_event(context_id);
        if (index % 80 == 40)
          room_window_event(context_id);
      end
      wait_idle;

      for (segment = 0; segment < 4; segment = segment + 1) begin
        watch_accept_cycle = timed_accept[segment];
        watch_valid_cycle = timed_valid[segment];
        watch_take_order = timed_order[segment];
        latency_case($sformatf("behind %0d waiting events", behind[segment]));
      end
      drain_list(context_id, posted_next);
      finish_test;
    end
  endtask

  // window hits behind a waiting header with the unexpected list nearly full

  task fill_unexpected(input [15:0] context_id, input [31:0] tag, input integer count);
    integer index;
    reg [23:0] sequence_number;
    begin
      for (index = 0; index < count; index = index + 1)
        send_header(context_id, 24'h000003, tag, sequence_number);
    end
  endtask

  // Headers stored after a walk have no completion, and hundreds of them
  // outlast the settle, so the wait follows the engine's count.
  task wait_stored;
    integer start;
    integer seen;
    begin
      wait_idle;
      start = cycle;
      seen = unexpected_count;
      while (aborted == 0 && unexpected_count !== reference.stored_headers(ENGINE)
             && cycle - start < WATCHDOG_CYCLES) begin
        @(negedge clk);
        if (unexpected_count !== seen) begin
          seen = unexpected_count;
          start = cycle;
        end
      end
      settle;
    end
  endtask

  task waiting_misses(input [15:0] context_id, input integer count);
    integer index;
    reg [23:0] sequence_number;
    begin
      for (index = 0; index < count; index = index + 1) begin
        send_header(context_id, 24'h000001, 32'h001C_F000 + miss_next, sequence_number);
        miss_next = miss_next + 1;
      end
    end
  endtask

  // Hits and a cancel of window entries. A hit that overflows leaves its
  // entry posted, and the next hit takes a fresh one anyway.
  task window_events(input [15:0] context_id, input integer count, input integer cancel);
    integer index;
    begin
      for (index = 0; index < count; index = index + 1) begin
        if (cancel && index == 1)
          send_cancel(context_id, list_handle[window_next]);
        else
          hit(context_id, window_next);
        window_next = window_next + 1;
      end
    end
  endtask

  task test_pass_near_unexpected_full;
    reg [15:0] context_a;
    reg [15:0] context_b;
    reg [31:0] fill_tag;
    begin
      start_test("pass_near_unexpected_full");
      context_a = engine_context(16'h3D70);
      context_b = engine_context(16'hA8E0);
      plain_list(100, 32'h001C_0000);
      clear_tag(context_b, 24'h000003, 32'h001C_8000, context_a, 100, fill_tag);
      fill_unexpected(context_b, fill_tag, UNEXPECTED_CAPACITY - 600);
      settle;
      check_equal(unexpected_count, UNEXPECTED_CAPACITY - 600, "unexpected_count 600 short of capacity");

      // 32 entries in the window and 68 for the waiting headers to walk
      post_list(context_a, 0, 100);
      settle;
      window_next = 0;
      miss_next = 0;

      // 600 places free: the hit passes the waiting header
      waiting_misses(context_a, 1);
      watch_next_header;
      window_events(context_a, 3, 0);
      wait_idle;
      latency_case("600 places free");

      // 300 free: the hits wait for the header and match
      fill_unexpected(context_b, fill_tag, 299);
      wait_stored;
      waiting_misses(context_a, 1);
      window_events(context_a, 3, 1);
      push_wait(30);
      window_events(context_a, 2, 0);
      wait_idle;

      // two free: the third waiting header overflows, and the hits behind it too
      fill_unexpected(context_b, fill_tag, 297);
      wait_stored;
      check_equal(unexpected_count, UNEXPECTED_CAPACITY - 2, "unexpected_count two short of capacity");
      waiting_misses(context_a, 3);
      window_events(context_a, 3, 1);
      push_wait(30);
      window_events(context_a, 2, 0);
      wait_idle;
      check(overflow === 1'b1, "overflow set by the third waiting header");
      send_resume;
      wait_idle;

      // full: the waiting header overflows
      waiting_misses(context_a, 1);
      window_events(context_a, 3, 1);
      push_wait(30);
      window_events(context_a, 2, 0);
      wait_idle;
      check(overflow === 1'b1, "overflow set by the waiting header");
      send_resume;
      window_events(context_a, 3, 0);
      finish_test;
    end
  endtask

  // a deferred post at or near a full posted list, and hits and cancels behind it

  task near_full_events(input [15:0] context_id, input integer count);
    integer index;
    integer position;
    begin
      for (index = 0; index < count; index = index + 1) begin
        position = live_position(0);
        if (index % 2)
          send_cancel(context_id, list_handle[position]);
        else
          hit(context_id, position);
        list_live[position] = 1'b0;
      end
    end
  endtask

  task top_up(input [15:0] context_id, input integer target);
    integer count;
    begin
      wait_idle;
      count = target - reference.posted_entries(ENGINE);
      if (count > 0) begin
        post_list(context_id, posted_next, count);
        posted_next = posted_next + count;
      end
      wait_idle;
    end
  endtask

  task trim(input [15:0] context_id, input integer target);
    integer count;
    begin
      wait_idle;
      for (count = reference.posted_entries(ENGINE) - target; count > 0; count = count - 1)
        near_full_events(context_id, 1);
      wait_idle;
    end
  endtask

  task test_pass_near_posted_full;
    reg [15:0] context_id;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    reg [31:0] stored_tag;
    reg [31:0] free_tag;
    reg [9:0] stored_index;
    reg [9:0] post_index;
    integer index;
    integer deep;
    begin
      start_test("pass_near_posted_full");
      context_id = engine_context(16'h5A90);
      for (index = 0; index < 4096; index = index + 1)
        list_live[index] = 1'b0;
      plain_list(2048 + 120, 32'h001E_0000);
      post_list(context_id, 0, 2048);
      settle;
      posted_next = 2048;

      // one stored header, after a walk of the whole list
      stored_tag = 32'h001E_F000;
      send_header(context_id, 24'h000007, stored_tag, sequence_number);
      full_index(context_id, 24'h000007, stored_tag, stored_index);
      full_index(context_id, 24'h000007, twin_tag(stored_tag, 1), post_index);
      check(post_index == stored_index, "twin tag shares the stored header's filter counter");
      free_tag = 32'h001E_E000;
      full_index(context_id, 24'h000009, free_tag, post_index);
      while (post_index == stored_index) begin
        free_tag = free_tag + 32'd1;
        full_index(context_id, 24'h000009, free_tag, post_index);
      end
      settle;

      // 2,048 posted: the post walks the list and is rejected
      send_post(context_id, 24'h000009, free_tag, 1'b0, 1'b0, handle);
      near_full_events(context_id, 5);
      wait_idle;
      check(post_reject === 1'b1, "post at 2,048 rejected after its purge walk");
      send_resume;
      top_up(context_id, 2048);

      // 2,048 posted: the post scans, misses, walks and is rejected
      send_post(context_id, 24'h000007, twin_tag(stored_tag, 1), 1'b0, 1'b0, handle);
      near_full_events(context_id, 4);
      wait_idle;
      check(post_reject === 1'b1, "post at 2,048 rejected after its scan");
      send_resume;
      top_up(context_id, 2048);

      // 2,047 posted: the first post is appended after its scan, the second rejected
      trim(context_id, 2047);
      list_source[posted_next] = 24'h000007;
      list_tag[posted_next] = twin_tag(stored_tag, 2);
      post_list(context_id, posted_next, 1);
      posted_next = posted_next + 1;
      send_post(context_id, 24'h000009, free_tag, 1'b0, 1'b0, handle);
      near_full_events(context_id, 3);
      wait_idle;
      check(post_reject === 1'b1, "second post at 2,047 rejected");
      send_resume;

      // 2,041 posted: nine posts behind a deep hit, the ninth rejected
      trim(context_id, 2041);
      deep = live_position(1900);
      hit(context_id, deep);
      list_live[deep] = 1'b0;
      post_list(context_id, posted_next, 9);
      list_live[posted_next + 8] = 1'b0;
      posted_next = posted_next + 9;
      near_full_events(context_id, 4);
      wait_idle;
      check(post_reject === 1'b1, "ninth post behind the deep hit rejected");
      send_resume;

      // 2,030 posted: 24 posts behind a deep hit fill the list from the
      // slow-path queue, and the last five are rejected
      trim(context_id, 2030);
      deep = live_position(1900);
      hit(context_id, deep);
      list_live[deep] = 1'b0;
      post_list(context_id, posted_next, 24);
      for (index = 19; index < 24; index = index + 1)
        list_live[posted_next + index] = 1'b0;
      posted_next = posted_next + 24;
      near_full_events(context_id, 6);
      wait_idle;
      check(post_reject === 1'b1, "last five posts behind the deep hit rejected");
      send_resume;

      drain_list(context_id, posted_next);
      send_post(context_id, 24'h000007, stored_tag, 1'b0, 1'b0, handle);
      finish_test;
    end
  endtask

  // a post deferred for its scan and a header of its key behind it in the batch

  task test_deferred_post_in_batch;
    reg [15:0] context_id;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    reg [31:0] tag;
    reg [9:0] stored_index;
    reg [9:0] post_index;
    integer variant;
    integer kind;
    integer lead;
    integer spaced;
    integer index;
    integer position;
    begin
      start_test("deferred_post_in_batch");
      context_id = engine_context(16'h6C20);
      for (index = 0; index < 4096; index = index + 1)
        list_live[index] = 1'b0;
      plain_list(24 + 300, 32'h001F_0000);
      post_list(context_id, 0, 24);
      settle;
      posted_next = 24;

      // kind 0: the post takes the stored header of its key, so the header
      //   behind it finds nothing and is stored
      // kind 1: the stored header has a twin tag, so the post is appended
      //   after its scan and the header behind it takes it
      // kind 2: an any-source post takes a header of another source, and the
      //   header behind it takes an older receive in the window
      // kind 3: as kind 2 without the older receive
      for (variant = 0; variant < 64 && aborted == 0; variant = variant + 1) begin
        kind = variant % 4;
        lead = (variant / 4) % 8;
        spaced = variant / 32;
        tag = 32'h001F_A000 + variant * 32'h10;
        if (kind == 1) begin
          full_index(context_id, 24'h000002, tag, post_index);
          full_index(context_id, 24'h000002, twin_tag(tag, 1), stored_index);
          check(post_index == stored_index, "twin tag shares the post's filter counter");
        end
        send_header(context_id, kind >= 2 ? 24'h000005 : 24'h000002, kind == 1 ? twin_tag(tag, 1) : tag,
                    sequence_number);
        wait_idle;
        if (kind == 2)
          send_post(context_id, 24'h000002, tag, 1'b0, 1'b0, handle);

        for (index = 0; index < lead; index = index + 1) begin
          position = live_position(0);
          hit(context_id, position);
          list_live[position] = 1'b0;
        end
        send_post(context_id, 24'h000002, tag, kind >= 2, 1'b0, handle);
        push_wait(spaced);
        send_header(context_id, 24'h000002, tag, sequence_number);
        wait_idle;

        if (kind == 0 || kind == 3)
          send_post(context_id, 24'h000002, tag, 1'b0, 1'b0, handle);
        if (kind == 1)
          send_post(context_id, 24'h000002, twin_tag(tag, 1), 1'b0, 1'b0, handle);
        post_list(context_id, posted_next, lead);
        posted_next = posted_next + lead;
        wait_idle;
      end
      drain_list(context_id, posted_next);
      finish_test;
    end
  endtask

  // a post waiting behind a scan, with walkers behind it, on an empty RAM list

  task test_post_lands_behind_walker;
    reg [15:0] context_a;
    reg [15:0] context_b;
    reg [31:0] stored_tag;
    reg [31:0] tag;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    integer variant;
    integer position;
    begin
      start_test("post_lands_behind_walker");
      context_a = engine_context(16'h7C30);
      context_b = engine_context(16'hE4A0);
      plain_list(10, 32'h0020_0000);
      post_list(context_a, 0, 10);
      stored_tag = 32'h0020_8000;
      for (variant = 1; variant <= 960; variant = variant + 1)
        send_header(context_b, 24'h000003, twin_tag(stored_tag, variant), sequence_number);
      settle;

      for (variant = 0; variant < 16 && aborted == 0; variant = variant + 1) begin
        if (variant == 8) begin
          stall_percent = 30;
          burst_per_mille = 5;
        end
        tag = 32'h0020_A000 + variant * 32'h10;

        // the newest stored header, about 950 headers into the scan
        send_post(context_b, 24'h000003, twin_tag(stored_tag, 960 - variant), 1'b0, 1'b0, handle);
        case (variant % 8)
          0: begin
            send_post(context_a, 24'h000004, tag, 1'b0, 1'b0, handle);
            send_header(context_a, 24'h000004, tag, sequence_number);
          end
          1: begin
            send_post(context_a, 24'h000004, tag, 1'b0, 1'b0, handle);
            push_wait(20);
            send_header(context_a, 24'h000004, tag, sequence_number);
          end
          2: begin
            send_post(context_a, 24'h000004, tag, 1'b0, 1'b0, handle);
            send_cancel(context_a, handle);
          end
          3: begin
            send_post(context_a, 24'h000004, tag, 1'b0, 1'b1, handle);
            send_header(context_a, 24'h000004, tag + 32'd1, sequence_number);
          end
          4: begin
            send_post(context_a, 24'h000004, tag, 1'b0, 1'b0, handle);
            send_post(context_a, 24'h000004, tag + 32'd1, 1'b0, 1'b0, handle);
            send_header(context_a, 24'h000004, tag + 32'd1, sequence_number);
            send_header(context_a, 24'h000004, tag, sequence_number);
          end
          5: begin
            send_post(context_a, 24'h000004, tag, 1'b0, 1'b0, handle);
            position = live_position(0);
            hit(context_a, position);
            list_live[position] = 1'b0;
            send_header(context_a, 24'h000004, tag, sequence_number);
          end
          6: begin
            send_header(context_a, 24'h000004, tag + 32'd8, sequence_number);
            send_post(context_a, 24'h000004, tag, 1'b0, 1'b0, handle);
            send_header(context_a, 24'h000004, tag, sequence_number);
          end
          default: begin
            send_post(context_a, 24'h000004, tag, 1'b0, 1'b0, handle);
            send_header(context_a, 24'h000004, tag + 32'd8, sequence_number);
            send_header(context_a, 24'h000004, tag, sequence_number);
          end
        endcase
        wait_idle;

        // the header stored in kinds 6 and 7
        if (variant % 8 >= 6) begin
          send_post(context_a, 24'h000004, tag + 32'd8, 1'b0, 1'b0, handle);
          wait_idle;
        end
      end
      drain_list(context_a, 10);
      finish_test;
    end
  endtask

  // a resume waiting behind a scan in overflow, hits ahead of it and behind it

  task test_resume_waits_in_overflow;
    reg [15:0] context_a;
    reg [15:0] context_b;
    reg [31:0] fill_tag;
    reg [23:0] handle;
    reg [23:0] sequence_number;
    integer round;
    integer spacing;
    integer index;
    begin
      start_test("resume_waits_in_overflow");
      context_a = engine_context(16'h4E80);
      context_b = engine_context(16'hB9F0);
      for (index = 0; index < 4096; index = index + 1)
        list_live[index] = 1'b0;
      plain_list(32 + 40, 32'h001D_0000);
      clear_tag(context_b, 24'h000003, 32'h001D_8000, context_a, 72, fill_tag);
      post_list(context_a, 0, 32);
      settle;

      // 300 twin tags first, so that a post scans as far as its own header
      for (index = 1; index <= 300; index = index + 1)
        send_header(context_b, 24'h000003, twin_tag(fill_tag, index), sequence_number);
      fill_unexpected(context_b, fill_tag, UNEXPECTED_CAPACITY - 300 + 1);
      settle;
      check(overflow === 1'b1, "overflow set before the rounds");
      window_next = 0;
      posted_next = 32;

      // Rounds 0 to 4 scan one header, rounds 5 to 9 about 300. In odd rounds
      // a hit ahead of the resume returns type 6 and leaves its entry posted.
      for (round = 0; round < 10 && aborted == 0; round = round + 1) begin
        case (round % 5)
          0: spacing = 0;
          1: spacing = round < 5 ? 1 : 3;
          2: spacing = round < 5 ? 2 : 10;
          3: spacing = round < 5 ? 4 : 40;
          default: spacing = round < 5 ? 7 : 150;
        endcase
        send_post(context_b, 24'h000003, twin_tag(fill_tag, round < 5 ? round + 1 : 305 - round),
                  1'b0, 1'b0, handle);
        if (round % 2)
          hit(context_a, window_next);
        send_resume;
        push_wait(spacing);
        for (index = 0; index < 3; index = index + 1) begin
          hit(context_a, window_next);
          list_live[window_next] = 1'b0;
          window_next = window_next + 1;
        end
        post_list(context_a, posted_next, 3);
        posted_next = posted_next + 3;
        wait_idle;
        check(overflow === 1'b0, "overflow cleared by the resume");

        // one header fills the list again and the next overflows
        fill_unexpected(context_b, fill_tag, 2);
        settle;
        check(overflow === 1'b1, "overflow set again");
      end
      send_resume;
      drain_list(context_a, posted_next);
      finish_test;
    end
  endtask

  // posts in one batch while the engine is in overflow

  // Batch watch, counting commit stages (C3, when the ids of all four
  // positions are loaded) that hold exactly the watched events with every
  // post's filter count known to be zero, and commits of that batch that
  // defer one of them. It reads the loop registers of the
  // shifting-window engine, so with the fixed-slot engine the count stays 0
  // and the check fails.
  reg [1:0]  watched_kind [0:3];
  reg [23:0] watched_id [0:3];
  integer    watched_batches = 0;
  integer    watched_deferrals = 0;

  always @(posedge clk) begin : batch_watch
    integer k;
    reg same;
    reg counted;
    if (!rst) begin
      same = engine.batch_valid === 4'b1111;
      counted = 1'b1;
      for (k = 0; k < 4; k = k + 1) begin
        if (engine.batch_kind[k * 2 +: 2] !== watched_kind[k] || engine.batch_id[k * 24 +: 24] !== watched_id[k])
          same = 1'b0;
        if (watched_kind[k] == 2'd1 && engine.queue_zero_now[k] !== 1'b1)
          counted = 1'b0;
      end
      if (same && counted && engine.phase == 3'd4)
        watched_batches = watched_batches + 1;
      if (same && engine.decided_launch === 1'b1)
        watched_deferrals = watched_deferrals + 1;
    end
  end

  integer group_next;
  integer cancel_next;

  // Posts ahead of a header, the header with the key of one of them, and
  // posts behind it. In overflow the header returns type 6 and takes nothing,
  // so every post needs a place, and the batch must end at a third one. The
  // shared variant gives the posts behind the header the key of the post it
  // matches, so the headers after the resume also check their order.
  task overflow_batch(input [15:0] context_a, input [15:0] context_b, input [31:0] fill_tag,
                      input integer room, input integer ahead, input integer taken,
                      input integer behind, input integer shared);
    reg [31:0] tags [0:5];
    reg [23:0] handles [0:5];
    reg [23:0] header_sequence;
    reg [23:0] sequence_number;
    string label;
    integer total;
    integer index;
    begin
      total = ahead + behind;
      if (room)
        label = "window with room,";
      else
        label = "window full,";
      for (index = 0; index <= total; index = index + 1)
        if (index == ahead)
          label = {label, $sformatf(" H%0d", index)};
        else
          label = {label, $sformatf(" P%0d", index)};
      label = {label, $sformatf(", H%0d with the key of P%0d", ahead, taken)};
      if (shared)
        label = {label, " and of the posts behind it"};
      for (index = 0; index < total; index = index + 1)
        tags[index] = shared && index >= ahead ? list_tag[group_next + taken] : list_tag[group_next + index];
      group_next = group_next + total;
      check(posted_count == 32 - 2 * room && $countones(window_valid) == 32 - 2 * room,
            {label, ": window as stated and the RAM list empty before the batch"});

      // Six cancels that miss take an iteration each, so the group is in the
      // event queue, with the filter counts of its posts read, well before
      // its first batch is loaded.
      for (index = 0; index < 6; index = index + 1) begin
        send_cancel(context_a, 24'hFFF000 + cancel_next[23:0]);
        cancel_next = cancel_next + 1;
      end

      for (index = 0; index < ahead; index = index + 1)
        send_post(context_a, 24'h000001, tags[index], 1'b0, 1'b0, handles[index]);
      send_header(context_a, 24'h000001, tags[taken], header_sequence);
      for (index = ahead; index < total; index = index + 1)
        send_post(context_a, 24'h000001, tags[index], 1'b0, 1'b0, handles[index]);

      // the first four events of the group, in the engine's kinds
      for (index = 0; index < 4; index = index + 1) begin
        watched_kind[index] = index == ahead ? 2'd0 : 2'd1;
        watched_id[index] = index < ahead ? handles[index] : index == ahead ? header_sequence : handles[index - 1];
      end
      watched_batches = 0;
      watched_deferrals = 0;
      settle;
      check(watched_batches > 0 && watched_deferrals == 0,
            {label, ": the first four events form one batch with zero filter counts, and none is deferred"});
      check_equal(posted_count, reference.posted_entries(ENGINE), {label, ": posted_count after the batch"});
      check(overflow === 1'b1, {label, ": overflow still set"});

      // Every post of the group is found in post order after the resume.
      // This wait does not stop the test, so that a lost post shows in
      // posted_count before the settle below stops it.
      send_resume;
      for (index = 0; index < total; index = index + 1)
        send_header(context_a, 24'h000001, tags[index], sequence_number);
      last_progress = cycle;
      while ((busy() || posted_count !== reference.posted_entries(ENGINE))
             && cycle - last_progress < WATCHDOG_CYCLES)
        @(negedge clk);
      check_equal(posted_count, reference.posted_entries(ENGINE), {label, ": posted_count after the headers"});
      settle;
      check(overflow === 1'b0, {label, ": overflow cleared by the resume"});

      // the list is still full, so one header sets overflow again
      send_header(context_b, 24'h000003, fill_tag, sequence_number);
      settle;
      check(overflow === 1'b1, {label, ": overflow set again"});
    end
  endtask

  task test_overflow_batch_posts;
    reg [15:0] context_a;
    reg [15:0] context_b;
    reg [31:0] fill_tag;
    integer room;
    integer ahead;
    integer taken;
    integer variant;
    integer index;
    begin
      start_test("overflow_batch_posts");
      context_a = engine_context(16'h5A90);
      context_b = engine_context(16'hD3C0);
      for (index = 0; index < 4096; index = index + 1)
        list_live[index] = 1'b0;
      plain_list(32 + 300, 32'h0021_0000);
      clear_tag(context_b, 24'h000003, 32'h0021_8000, context_a, 32 + 300, fill_tag);
      post_list(context_a, 0, 32);
      fill_unexpected(context_b, fill_tag, UNEXPECTED_CAPACITY + 1);
      settle;
      check(overflow === 1'b1, "overflow set before the batches");
      check(posted_count === 12'd32 && window_valid === 32'hFFFF_FFFF, "window full and the RAM list empty before the batches");
      group_next = 32;
      cancel_next = 0;

      // The window is full first, so every post goes to the RAM append
      // queue. Then two window entries are cancelled, and the first post of
      // each batch goes to the window top.
      for (room = 0; room < 2 && aborted == 0; room = room + 1) begin
        if (room) begin
          send_cancel(context_a, list_handle[30]);
          send_cancel(context_a, list_handle[31]);
          list_live[30] = 1'b0;
          list_live[31] = 1'b0;
          settle;
        end
        for (ahead = 1; ahead <= 3; ahead = ahead + 1)
          for (taken = ahead - 1; taken >= 0; taken = taken - 1)
            for (variant = 0; variant < 4 && aborted == 0; variant = variant + 1)
              overflow_batch(context_a, context_b, fill_tag, room, ahead, taken, 2 + variant % 2, variant / 2);
      end
      send_resume;
      drain_list(context_a, 32);
      finish_test;
    end
  endtask

  // test selection

  function integer known(input string name);
    known = name == "all" || name == "random" || name == "single_context"
            || name == "reset_mid_traffic" || name == "cancels"
            || name == "conflicts" || name == "batch_posts" || name == "posted_full" || name == "unexpected_full"
            || name == "deep_search" || name == "r8_latency" || name == "cancel_during_search"
            || name == "same_key" || name == "ecc" || name == "replay" || name == "rate_alternating"
            || name == "rate_same_key" || name == "rate_stale" || name == "waiting_latency"
            || name == "slow_path_full" || name == "age_slots" || name == "overflow_resume"
            || name == "miss_post_batch" || name == "refill_during_search" || name == "full_spacing"
            || name == "rate_standing" || name == "store_race" || name == "reset_store"
            || name == "tail_append" || name == "lost_full" || name == "spill_r6" || name == "spill_r7"
            || name == "spill_s5" || name == "slow_path_room" || name == "pass_near_unexpected_full"
            || name == "pass_near_posted_full" || name == "deferred_post_in_batch"
            || name == "post_lands_behind_walker" || name == "resume_waits_in_overflow"
            || name == "post_burst_latency" || name == "rate_lead_2" || name == "rate_lead_3"
            || name == "rate_lead_4" || name == "rate_lead_5" || name == "rate_lead_6"
            || name == "rate_lead_8" || name == "rate_lead_32" || name == "rate_lead_64"
            || name == "overflow_batch_posts" || name == "lone_search"
            || name == "unexpected_corrected" || name == "unexpected_lost"
            || name == "append_during_removal";
  endfunction

  // The two spill tests of 16,500 and 32,768 pairs run only when named.
  function integer long_spill(input string name);
    long_spill = name == "spill_r7" || name == "spill_s5";
  endfunction

  function integer selected(input string name);
    integer index;
    integer start;
    string item;
    begin
      selected = 0;
      start = 0;
      for (index = 0; index <= tests.len(); index = index + 1)
        if (index == tests.len() || tests[index] == ",") begin
          if (index > start)
            item = tests.substr(start, index - 1);
          else
            item = "";
          if (item == name || (item == "all" && name.substr(0, 3) != "rate" && !long_spill(name)))
            selected = 1;
          start = index + 1;
        end
    end
  endfunction

  task check_names;
    integer index;
    integer start;
    string item;
    begin
      start = 0;
      for (index = 0; index <= tests.len(); index = index + 1)
        if (index == tests.len() || tests[index] == ",") begin
          if (index > start)
            item = tests.substr(start, index - 1);
          else
            item = "";
          if (!known(item)) begin
            total_failed = total_failed + 1;
            $display("FAIL unknown test name '%0s'", item);
          end
          start = index + 1;
        end
    end
  endtask

  integer seed;
  integer random_events;
  integer batch_rounds;

  initial begin
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
      pulse_count[bit_index] = 0;
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin
      timed_sequence[bit_index] = 24'hFFFFFF;
      timed_valid[bit_index] = -1;
    end
    if (!$value$plusargs("tests=%s", tests))
      tests = "all";
    if ($value$plusargs("seed=%d", seed)) begin
      traffic_state = seed == 0 ? 1 : seed;
      timing_state = seed * 7 + 3;
    end
    if (!$value$plusargs("random_events=%d", random_events))
      random_events = 3000;
    if (!$value$plusargs("batch_rounds=%d", batch_rounds))
      batch_rounds = 60;
    check_names;
    // An unknown plant ends the run without a summary, so that it never
    // counts as caught.
    if ($value$plusargs("plant=%s", plant)
        && plant != "inverted" && plant != "copied_record" && plant != "early_release") begin
      $display("FAIL unknown plant '%0s'", plant);
      $finish;
    end
    if (plant == "")
      $display("engine %0d, seed %0d, tests %0s", ENGINE, traffic_state, tests);
    else
      $display("engine %0d, seed %0d, tests %0s, plant %0s", ENGINE, traffic_state, tests, plant);

    if (selected("random")) test_random("random", 5, random_events);
    if (selected("single_context")) test_random("single_context", 1, random_events);
    if (selected("reset_mid_traffic")) test_reset_mid_traffic;
    if (selected("cancels")) test_cancels;
    if (selected("conflicts")) test_conflicts;
    if (selected("batch_posts")) test_batch_posts(batch_rounds);
    if (selected("posted_full")) test_posted_full;
    if (selected("unexpected_full")) test_unexpected_full;
    if (selected("deep_search")) test_deep_search;
    if (selected("r8_latency")) test_r8;
    if (selected("cancel_during_search")) test_cancel_during_search;
    if (selected("same_key")) test_same_key;
    if (selected("ecc")) test_ecc;
    if (selected("waiting_latency")) test_waiting_latency;
    if (selected("slow_path_full")) test_slow_path_full;
    if (selected("age_slots")) test_age_slots;
    if (selected("overflow_resume")) test_overflow_resume;
    if (selected("miss_post_batch")) test_miss_post_batch;
    if (selected("refill_during_search")) test_refill_during_search;
    if (selected("full_spacing")) test_full_spacing;
    if (selected("store_race")) test_store_race;
    if (selected("reset_store")) test_reset_store;
    if (selected("tail_append")) test_tail_append;
    if (selected("lost_full")) test_lost_full;
    if (selected("unexpected_corrected")) test_unexpected_corrected;
    if (selected("unexpected_lost")) test_unexpected_lost;
    if (selected("slow_path_room")) test_slow_path_room;
    if (selected("pass_near_unexpected_full")) test_pass_near_unexpected_full;
    if (selected("pass_near_posted_full")) test_pass_near_posted_full;
    if (selected("deferred_post_in_batch")) test_deferred_post_in_batch;
    if (selected("post_lands_behind_walker")) test_post_lands_behind_walker;
    if (selected("resume_waits_in_overflow")) test_resume_waits_in_overflow;
    if (selected("overflow_batch_posts")) test_overflow_batch_posts;
    if (selected("post_burst_latency")) test_post_burst_latency;
    if (selected("lone_search")) test_lone_search;
    if (selected("append_during_removal")) test_append_during_removal;
    if (selected("spill_r6")) test_spill_r6;
    if (selected("spill_r7")) test_spill_r7;
    if (selected("spill_s5")) test_spill_s5;
    if (selected("replay")) test_replay;
    if (selected("rate_alternating")) test_rate_alternating("rate_alternating", 0);
    if (selected("rate_same_key")) test_rate_same_key;
    if (selected("rate_stale")) test_rate_alternating("rate_stale", 8);
    if (selected("rate_standing")) test_rate_standing;
    if (selected("rate_lead_2")) test_rate_lead(2);
    if (selected("rate_lead_3")) test_rate_lead(3);
    if (selected("rate_lead_4")) test_rate_lead(4);
    if (selected("rate_lead_5")) test_rate_lead(5);
    if (selected("rate_lead_6")) test_rate_lead(6);
    if (selected("rate_lead_8")) test_rate_lead(8);
    if (selected("rate_lead_32")) test_rate_lead(32);
    if (selected("rate_lead_64")) test_rate_lead(64);

    $display("%0d passed, %0d failed", total_passed, total_failed);
    $finish;
  end

endmodule
