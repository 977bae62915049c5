// Post path of the match engine. Posts that go to the RAM list wait in an
// eight-entry append queue in front of the posted list, which takes one of
// them a cycle. The loop pushes up to two posts a commit and the search unit
// one a result. The count of posted entries, window and RAM together, is
// kept here as well.

module tm_post_path (
    input              clk,
    input              rst,

    // commit
    input              committing,
    input  [2:0]       added_count,
    input  [2:0]       removed_count,
    input              loop_push,
    input  [1:0]       push_position,
    input              second_push,
    input  [1:0]       second_position,
    input  [287:0]     batch_key,
    input  [7:0]       batch_wild,
    input  [95:0]      batch_id,
    input              inject_single,
    input              inject_double,

    // search unit
    input  [71:0]      search_key,
    input  [1:0]       search_wild,
    input  [23:0]      search_id,
    input              search_append_window,
    input              search_append_queue,
    input              refill_land,
    input              append_hold,
    output reg         second_pending,

    // posted list in RAM
    output             append_valid,
    input              list_append_ready,
    output [97:0]      append_data,
    output [1:0]       append_flip,
    output             list_append,
    input  [11:0]      list_count,
    input              remove_valid,
    input              truncate_valid,
    input  [11:0]      truncate_count,

    // counts
    output reg [11:0]  posted,
    output reg [3:0]   append_count,
    output             ram_empty,
    output             near_full
);

    // Posted list bookkeeping
    reg  [11:0] posted_next;
    reg  [3:0]  posted_delta;
    assign      ram_empty = list_count == 12'd0 && append_count == 4'd0;
    // A batch near the capacity holds one event, so the full check is exact.
    // The margin covers the two posts a commit on the load edge can add and
    // one post from a search, so the registered count is enough.
    assign      near_full = posted > 12'd2040;

    // Append queue in front of the RAM list

    // RAM entry layout: key 97:26, any-source 25, any-tag 24, handle 23:0.
    // Bits 99:98 carry an armed injection (double, single) to the RAM write.
    reg  [99:0] append_queue [0:7];
    reg  [2:0]  append_read;
    reg  [2:0]  append_write;
    // appends held off by the search walk
    assign      list_append = append_count != 4'd0 && !append_hold && list_append_ready;

    assign append_valid = append_count != 4'd0 && !append_hold;
    assign append_data = append_queue[append_read][97:0];
    assign append_flip = append_queue[append_read][99] ? 2'b11 : append_queue[append_read][98] ? 2'b01 : 2'b00;

    reg         armed_single;
    reg         armed_double;

    reg  [97:0] second_entry;

    // Next values of the counters

    // The loop pushes up to two posts per commit, the second one a cycle
    // later from a register, and the search one per result, never in the
    // same cycle as the loop, so the queue has one write port.
    wire        push = loop_push || search_append_queue || second_pending;
    reg  [99:0] push_entry;
    reg  [97:0] second_place;

    always @* begin : counters
        if (loop_push)
            push_entry = {armed_double, armed_single, batch_key[push_position * 72 +: 72],
                          batch_wild[push_position * 2 +: 2], batch_id[push_position * 24 +: 24]};
        else if (second_pending)
            push_entry = {armed_double, armed_single, second_entry};
        else
            push_entry = {armed_double, armed_single, search_key, search_wild, search_id};
        second_place = {batch_key[second_position * 72 +: 72], batch_wild[second_position * 2 +: 2],
                        batch_id[second_position * 24 +: 24]};

        // The changes of one cycle, from -5 to +5, are summed in four bits
        // first, so the count itself takes one adder and the truncation a
        // second.
        posted_delta = 4'd0;
        if (committing)
            posted_delta = {1'b0, added_count} - {1'b0, removed_count};
        if (remove_valid && !refill_land)
            posted_delta = posted_delta - 4'd1;
        if (search_append_window || search_append_queue)
            posted_delta = posted_delta + 4'd1;
        posted_next = posted + {{8{posted_delta[3]}}, posted_delta}
                      - (truncate_valid ? list_count - truncate_count : 12'd0);
    end

    // Registers

    always @(posedge clk) begin : control
        if (rst) begin
            posted <= 12'd0;
            append_read <= 3'd0;
            append_write <= 3'd0;
            append_count <= 4'd0;
            second_pending <= 1'b0;
            armed_single <= 1'b0;
            armed_double <= 1'b0;
        end else begin
            // An injection arms the next entry committed to the RAM list. The
            // pulse is tied to the commit rather than to the RAM write, so it
            // never lands on an entry that was already on its way to RAM.
            if (push) begin
                armed_single <= inject_single;
                armed_double <= inject_double;
            end else begin
                if (inject_single) armed_single <= 1'b1;
                if (inject_double) armed_double <= 1'b1;
            end

            // append queue
            if (push)
                append_write <= append_write + 3'd1;
            if (list_append)
                append_read <= append_read + 3'd1;
            append_count <= append_count + {3'd0, push} - {3'd0, list_append};
            second_pending <= second_push;

            posted <= posted_next;
        end
    end

    // Data registers without reset

    always @(posedge clk) begin : data
        // append queue entries
        if (push)
            append_queue[append_write] <= push_entry;
        if (second_push)
            second_entry <= second_place;
    end

endmodule
