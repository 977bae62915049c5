// Sequential matcher of the four match engines, used as the testbenches' reference.
//
// Each list is an array in arrival order with a live bit per slot. Removal
// clears the bit, and the array is compacted when its tail reaches the end,
// so a list never holds more than its capacity of live entries.

`timescale 1ns / 1ps

module tm_reference #(
  parameter POSTED_CAPACITY = 2048,
  parameter UNEXPECTED_CAPACITY = 1024
) ();

  localparam POSTED_SLOTS = 2 * POSTED_CAPACITY;
  localparam STORED_SLOTS = 2 * UNEXPECTED_CAPACITY;
  localparam POOL_SIZE = 8192;
  localparam ORDERED_SIZE = 8192;

  // posted lists, engine e at e * POSTED_SLOTS
  reg [71:0] posted_key [0:4*POSTED_SLOTS-1];
  reg        posted_any_source [0:4*POSTED_SLOTS-1];
  reg        posted_any_tag [0:4*POSTED_SLOTS-1];
  reg [23:0] posted_handle [0:4*POSTED_SLOTS-1];
  reg [1:0]  posted_status [0:4*POSTED_SLOTS-1];
  reg        posted_live [0:4*POSTED_SLOTS-1];
  integer    posted_head [0:3];
  integer    posted_tail [0:3];
  integer    posted_size [0:3];

  // unexpected lists, engine e at e * STORED_SLOTS
  reg [71:0] stored_key [0:4*STORED_SLOTS-1];
  reg [23:0] stored_sequence [0:4*STORED_SLOTS-1];
  reg [1:0]  stored_status [0:4*STORED_SLOTS-1];
  reg        stored_live [0:4*STORED_SLOTS-1];
  integer    stored_head [0:3];
  integer    stored_tail [0:3];
  integer    stored_size [0:3];

  reg overflow [0:3];
  reg post_reject [0:3];

  // expected completions: types 5 and 6 in event order, the rest unordered
  reg [63:0] pool [0:4*POOL_SIZE-1];
  integer    pool_size [0:3];
  reg [63:0] ordered [0:4*ORDERED_SIZE-1];
  integer    ordered_head [0:3];
  integer    ordered_tail [0:3];

  // statistics for the testbenches, index engine * 16 + type
  integer issued [0:63];
  integer stored_total [0:3];
  integer errors;

  integer init_engine;

  initial begin
    errors = 0;
    for (init_engine = 0; init_engine < 4; init_engine = init_engine + 1)
      clear(init_engine);
  end

  function [1:0] engine_of(input [15:0] context_id);
    integer group;
    begin
      engine_of = 2'd0;
      for (group = 0; group < 8; group = group + 1)
        engine_of = engine_of ^ context_id[2*group +: 2];
    end
  endfunction

  function key_matches(input [71:0] header_key, input [71:0] post_key,
                       input any_source, input any_tag);
    begin
      key_matches = header_key[71:56] == post_key[71:56]
        && (any_source || header_key[55:32] == post_key[55:32])
        && (any_tag || header_key[31:0] == post_key[31:0]);
    end
  endfunction

  function [63:0] completion_word(input [3:0] kind, input [1:0] engine, input [1:0] status,
                                  input [23:0] handle, input [23:0] sequence_number);
    begin
      completion_word = {kind, engine, status, handle, sequence_number, 8'h00};
    end
  endfunction

  task clear(input integer engine);
    integer index;
    begin
      for (index = 0; index < POSTED_SLOTS; index = index + 1)
        posted_live[engine * POSTED_SLOTS + index] = 1'b0;
      for (index = 0; index < STORED_SLOTS; index = index + 1)
        stored_live[engine * STORED_SLOTS + index] = 1'b0;
      posted_head[engine] = 0;
      posted_tail[engine] = 0;
      posted_size[engine] = 0;
      stored_head[engine] = 0;
      stored_tail[engine] = 0;
      stored_size[engine] = 0;
      overflow[engine] = 1'b0;
      post_reject[engine] = 1'b0;
      pool_size[engine] = 0;
      ordered_head[engine] = 0;
      ordered_tail[engine] = 0;
      for (index = 0; index < 16; index = index + 1)
        issued[engine * 16 + index] = 0;
      stored_total[engine] = 0;
    end
  endtask

  task expect_completion(input [63:0] word);
    integer engine;
    integer kind;
    begin
      engine = word[59:58];
      kind = word[63:60];
      issued[engine * 16 + kind] = issued[engine * 16 + kind] + 1;
      if (kind == 5 || kind == 6) begin
        if (ordered_tail[engine] - ordered_head[engine] >= ORDERED_SIZE) begin
          errors = errors + 1;
          $display("FAIL reference: more than %0d ordered completions outstanding", ORDERED_SIZE);
        end else begin
          ordered[engine * ORDERED_SIZE + ordered_tail[engine] % ORDERED_SIZE] = word;
          ordered_tail[engine] = ordered_tail[engine] + 1;
        end
      end else if (pool_size[engine] >= POOL_SIZE) begin
        errors = errors + 1;
        $display("FAIL reference: more than %0d completions outstanding", POOL_SIZE);
      end else begin
        pool[engine * POOL_SIZE + pool_size[engine]] = word;
        pool_size[engine] = pool_size[engine] + 1;
      end
    end
  endtask

  // list upkeep

  task remove_posted(input integer engine, input integer slot);
    integer base;
    begin
      base = engine * POSTED_SLOTS;
      posted_live[base + slot] = 1'b0;
      posted_size[engine] = posted_size[engine] - 1;
      while (posted_head[engine] < posted_tail[engine] && !posted_live[base + posted_head[engine]])
        posted_head[engine] = posted_head[engine] + 1;
    end
  endtask

  task append_posted(input integer engine, input [71:0] key, input any_source, input any_tag,
                     input [23:0] handle);
    integer base;
    integer from;
    integer to;
    begin
      base = engine * POSTED_SLOTS;
      if (posted_tail[engine] == POSTED_SLOTS) begin
        to = 0;
        for (from = posted_head[engine]; from < POSTED_SLOTS; from = from + 1)
          if (posted_live[base + from]) begin
            posted_key[base + to] = posted_key[base + from];
            posted_any_source[base + to] = posted_any_source[base + from];
            posted_any_tag[base + to] = posted_any_tag[base + from];
            posted_handle[base + to] = posted_handle[base + from];
            posted_status[base + to] = posted_status[base + from];
            posted_live[base + from] = 1'b0;
            posted_live[base + to] = 1'b1;
            to = to + 1;
          end
        posted_head[engine] = 0;
        posted_tail[engine] = to;
      end
      posted_key[base + posted_tail[engine]] = key;
      posted_any_source[base + posted_tail[engine]] = any_source;
      posted_any_tag[base + posted_tail[engine]] = any_tag;
      posted_handle[base + posted_tail[engine]] = handle;
      posted_status[base + posted_tail[engine]] = 2'd0;
      posted_live[base + posted_tail[engine]] = 1'b1;
      if (posted_size[engine] == 0)
        posted_head[engine] = posted_tail[engine];
      posted_tail[engine] = posted_tail[engine] + 1;
      posted_size[engine] = posted_size[engine] + 1;
    end
  endtask

  task remove_stored(input integer engine, input integer slot);
    integer base;
    begin
      base = engine * STORED_SLOTS;
      stored_live[base + slot] = 1'b0;
      stored_size[engine] = stored_size[engine] - 1;
      while (stored_head[engine] < stored_tail[engine] && !stored_live[base + stored_head[engine]])
        stored_head[engine] = stored_head[engine] + 1;
    end
  endtask

  task append_stored(input integer engine, input [71:0] key, input [23:0] sequence_number);
    integer base;
    integer from;
    integer to;
    begin
      base = engine * STORED_SLOTS;
      if (stored_tail[engine] == STORED_SLOTS) begin
        to = 0;
        for (from = stored_head[engine]; from < STORED_SLOTS; from = from + 1)
          if (stored_live[base + from]) begin
            stored_key[base + to] = stored_key[base + from];
            stored_sequence[base + to] = stored_sequence[base + from];
            stored_status[base + to] = stored_status[base + from];
            stored_live[base + from] = 1'b0;
            stored_live[base + to] = 1'b1;
            to = to + 1;
          end
        stored_head[engine] = 0;
        stored_tail[engine] = to;
      end
      stored_key[base + stored_tail[engine]] = key;
      stored_sequence[base + stored_tail[engine]] = sequence_number;
      stored_status[base + stored_tail[engine]] = 2'd0;
      stored_live[base + stored_tail[engine]] = 1'b1;
      if (stored_size[engine] == 0)
        stored_head[engine] = stored_tail[engine];
      stored_tail[engine] = stored_tail[engine] + 1;
      stored_size[engine] = stored_size[engine] + 1;
      stored_total[engine] = stored_total[engine] + 1;
    end
  endtask

  // events

  task header_event(input [127:0] record);
    integer engine;
    integer base;
    integer slot;
    integer found;
    begin
      engine = engine_of(record[127:112]);
      base = engine * POSTED_SLOTS;
      found = -1;
      if (overflow[engine]) begin
        expect_completion(completion_word(4'd6, engine, 2'd0, 24'd0, record[55:32]));
      end else begin
        for (slot = posted_head[engine]; slot < posted_tail[engine] && found < 0; slot = slot + 1)
          if (posted_live[base + slot]
              && key_matches(record[127:56], posted_key[base + slot],
                             posted_any_source[base + slot], posted_any_tag[base + slot]))
            found = slot;
        if (found >= 0) begin
          expect_completion(completion_word(4'd1, engine, posted_status[base + found],
                                            posted_handle[base + found], record[55:32]));
          remove_posted(engine, found);
        end else if (stored_size[engine] >= UNEXPECTED_CAPACITY) begin
          expect_completion(completion_word(4'd6, engine, 2'd0, 24'd0, record[55:32]));
          overflow[engine] = 1'b1;
        end else begin
          append_stored(engine, record[127:56], record[55:32]);
        end
      end
    end
  endtask

  task post_event(input [127:0] record);
    integer engine;
    integer base;
    integer slot;
    integer found;
    begin
      engine = engine_of(record[127:112]);
      base = engine * STORED_SLOTS;
      found = -1;
      if (post_reject[engine]) begin
        expect_completion(completion_word(4'd5, engine, 2'd0, record[55:32], 24'd0));
      end else begin
        for (slot = stored_head[engine]; slot < stored_tail[engine] && found < 0; slot = slot + 1)
          if (stored_live[base + slot]
              && key_matches(stored_key[base + slot], record[127:56], record[31], record[30]))
            found = slot;
        if (found >= 0) begin
          expect_completion(completion_word(4'd2, engine, stored_status[base + found], record[55:32],
                                            stored_sequence[base + found]));
          remove_stored(engine, found);
        end else if (posted_size[engine] >= POSTED_CAPACITY) begin
          expect_completion(completion_word(4'd5, engine, 2'd0, record[55:32], 24'd0));
          post_reject[engine] = 1'b1;
        end else begin
          append_posted(engine, record[127:56], record[31], record[30], record[55:32]);
        end
      end
    end
  endtask

  task cancel_event(input [127:0] record);
    integer engine;
    integer base;
    integer slot;
    integer found;
    begin
      engine = engine_of(record[127:112]);
      base = engine * POSTED_SLOTS;
      found = -1;
      for (slot = posted_head[engine]; slot < posted_tail[engine] && found < 0; slot = slot + 1)
        if (posted_live[base + slot] && posted_key[base + slot][71:56] == record[127:112]
            && posted_handle[base + slot] == record[55:32])
          found = slot;
      if (found >= 0) begin
        expect_completion(completion_word(4'd3, engine, posted_status[base + found],
                                          record[55:32], 24'd0));
        remove_posted(engine, found);
      end else begin
        expect_completion(completion_word(4'd4, engine, 2'd0, record[55:32], 24'd0));
      end
    end
  endtask

  task resume_event(input [127:0] record);
    integer engine;
    begin
      engine = record[1:0];
      overflow[engine] = 1'b0;
      post_reject[engine] = 1'b0;
      expect_completion(completion_word(4'd8, engine, 2'd0, 24'd0, 24'd0));
    end
  endtask

  task apply(input [3:0] kind, input [127:0] record);
    begin
      case (kind)
        4'd1: header_event(record);
        4'd2: post_event(record);
        4'd3: cancel_event(record);
        4'd4: resume_event(record);
        default: begin
          errors = errors + 1;
          $display("FAIL reference: event kind %0d is not defined", kind);
        end
      endcase
    end
  endtask

  // completions

  task take(input [63:0] completion, output ok);
    integer engine;
    integer kind;
    integer index;
    integer found;
    begin
      engine = completion[59:58];
      kind = completion[63:60];
      ok = 1'b0;
      if (kind == 5 || kind == 6) begin
        if (ordered_head[engine] != ordered_tail[engine]
            && ordered[engine * ORDERED_SIZE + ordered_head[engine] % ORDERED_SIZE] == completion) begin
          ordered_head[engine] = ordered_head[engine] + 1;
          ok = 1'b1;
        end
      end else begin
        found = -1;
        for (index = 0; index < pool_size[engine] && found < 0; index = index + 1)
          if (pool[engine * POOL_SIZE + index] == completion)
            found = index;
        if (found >= 0) begin
          pool_size[engine] = pool_size[engine] - 1;
          pool[engine * POOL_SIZE + found] = pool[engine * POOL_SIZE + pool_size[engine]];
          ok = 1'b1;
        end
      end
    end
  endtask

  function integer outstanding(input integer engine);
    begin
      outstanding = pool_size[engine] + ordered_tail[engine] - ordered_head[engine];
    end
  endfunction

  // ECC outcomes announced by the testbench

  function integer newest_posted(input integer engine, input [23:0] handle);
    integer slot;
    begin
      newest_posted = -1;
      for (slot = posted_tail[engine] - 1; slot >= posted_head[engine] && newest_posted < 0; slot = slot - 1)
        if (posted_live[engine * POSTED_SLOTS + slot] && posted_handle[engine * POSTED_SLOTS + slot] == handle)
          newest_posted = slot;
    end
  endfunction

  task expect_lost(input integer engine, input [23:0] handle);
    integer slot;
    begin
      slot = newest_posted(engine, handle);
      if (slot < 0) begin
        errors = errors + 1;
        $display("FAIL reference: no posted entry with handle %h to lose", handle);
      end else begin
        remove_posted(engine, slot);
        expect_completion(completion_word(4'd7, engine, 2'd2, handle, 24'd0));
      end
    end
  endtask

  task expect_corrected(input integer engine, input [23:0] handle);
    integer slot;
    begin
      slot = newest_posted(engine, handle);
      if (slot < 0) begin
        errors = errors + 1;
        $display("FAIL reference: no posted entry with handle %h to correct", handle);
      end else begin
        posted_status[engine * POSTED_SLOTS + slot] = 2'd1;
      end
    end
  endtask

  function integer stored_slot(input integer engine, input [23:0] sequence_number);
    integer slot;
    begin
      stored_slot = -1;
      for (slot = stored_head[engine]; slot < stored_tail[engine] && stored_slot < 0; slot = slot + 1)
        if (stored_live[engine * STORED_SLOTS + slot] && stored_sequence[engine * STORED_SLOTS + slot] == sequence_number)
          stored_slot = slot;
    end
  endfunction

  task mark_header_corrected(input integer engine, input [23:0] sequence_number);
    integer found;
    begin
      found = stored_slot(engine, sequence_number);
      if (found < 0) begin
        errors = errors + 1;
        $display("FAIL reference: no stored header with sequence %h to correct", sequence_number);
      end else begin
        stored_status[engine * STORED_SLOTS + found] = 2'd1;
      end
    end
  endtask

  // A lost header leaves the list now, and its type 7 is expected whenever
  // the engine reads it.
  task expect_header_lost(input integer engine, input [23:0] sequence_number);
    integer found;
    begin
      found = stored_slot(engine, sequence_number);
      if (found < 0) begin
        errors = errors + 1;
        $display("FAIL reference: no stored header with sequence %h to lose", sequence_number);
      end else begin
        remove_stored(engine, found);
        expect_completion(completion_word(4'd7, engine, 2'd2, 24'd0, sequence_number));
      end
    end
  endtask

  // state for end-of-test comparisons

  function integer posted_entries(input integer engine);
    begin
      posted_entries = posted_size[engine];
    end
  endfunction

  function integer stored_headers(input integer engine);
    begin
      stored_headers = stored_size[engine];
    end
  endfunction

  function integer issued_count(input integer engine, input integer kind);
    begin
      issued_count = issued[engine * 16 + kind];
    end
  endfunction

  function integer stored_count(input integer engine);
    begin
      stored_count = stored_total[engine];
    end
  endfunction

  function overflow_flag(input integer engine);
    begin
      overflow_flag = overflow[engine];
    end
  endfunction

  function post_reject_flag(input integer engine);
    begin
      post_reject_flag = post_reject[engine];
    end
  endfunction

  task show_outstanding(input integer engine, input integer limit);
    integer index;
    reg [63:0] word;
    begin
      for (index = 0; index < pool_size[engine] && index < limit; index = index + 1) begin
        word = pool[engine * POOL_SIZE + index];
        $display("  expected type %0d status %0d handle %h sequence %h",
                 word[63:60], word[57:56], word[55:32], word[31:8]);
      end
      for (index = ordered_head[engine]; index < ordered_tail[engine] && index - ordered_head[engine] < limit;
           index = index + 1) begin
        word = ordered[engine * ORDERED_SIZE + index % ORDERED_SIZE];
        $display("  expected in order type %0d handle %h sequence %h",
                 word[63:60], word[55:32], word[31:8]);
      end
    end
  endtask

endmodule
