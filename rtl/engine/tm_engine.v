// Match engine. Events go from the input FIFO into an 8-entry event queue,
// and the loop takes batches of up to four of them in a fixed four-cycle
// iteration: compare against the window, select first matches, resolve
// conflicts and the committing prefix, commit. Deep searches, cancel searches
// and unexpected-list scans run beside the loop one at a time in the search
// unit (tm_engine_search), which also runs refill of the window.

module tm_engine #(
    parameter ENGINE = 0
) (
    input              clk,
    input              rst,

    input              event_valid,
    output             event_ready,
    input  [2:0]       event_type,
    input  [127:0]     event_record,

    output             completion_valid,
    input              completion_ready,
    output [63:0]      completion,

    output             spill_request_valid,
    input              spill_request_ready,
    output             spill_request_write,
    output [14:0]      spill_request_index,
    output             spill_request_epoch,
    output [143:0]     spill_request_data,
    input              spill_response_valid,
    input  [14:0]      spill_response_index,
    input              spill_response_epoch,
    input  [143:0]     spill_response_data,

    input              inject_single,
    input              inject_double,

    output reg         overflow,
    output reg         post_reject,
    output [11:0]      posted_count,
    output [15:0]      unexpected_count,
    output reg [7:0]   event_pulses
);

    localparam [1:0] HEADER = 2'd0;
    localparam [1:0] POST = 2'd1;
    localparam [1:0] CANCEL = 2'd2;
    localparam [1:0] RESUME = 2'd3;

    localparam [3:0] MATCH_ON_ARRIVAL = 4'd1;
    localparam [3:0] MATCH_ON_POST = 4'd2;
    localparam [3:0] CANCEL_DONE = 4'd3;
    localparam [3:0] CANCEL_MISS = 4'd4;
    localparam [3:0] POST_REJECTED = 4'd5;
    localparam [3:0] HEADER_OVERFLOW = 4'd6;
    localparam [3:0] ENTRY_LOST = 4'd7;
    localparam [3:0] RESUME_DONE = 4'd8;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] C0 = 3'd1;
    localparam [2:0] C1 = 3'd2;
    localparam [2:0] C2 = 3'd3;
    localparam [2:0] C3 = 3'd4;

    localparam [1:0] STOP = 2'd0;
    localparam [1:0] GO = 2'd1;
    localparam [1:0] LAST = 2'd2;
    localparam [1:0] LAUNCH = 2'd3;

    localparam [2:0] DEEP = 3'd0;
    localparam [2:0] SCAN = 3'd2;
    localparam [2:0] PURGE = 3'd3;
    localparam [2:0] RESUME_JOB = 3'd5;

    localparam [3:0] SEARCH_IDLE = 4'd0;
    localparam [3:0] SEARCH_LOOKUP = 4'd8;

    // Waiting headers may all need a place in the unexpected list, so window
    // hits pass them only while this many places are free.
    localparam [15:0] PASS_LIMIT = 16'd33792 - 16'd528;

    // Input FIFO

    wire         fifo_valid;
    wire [130:0] fifo_word;
    wire         fifo_take;
    wire [9:0]   fifo_stored_unused;
    wire         fifo_empty;
    wire         direct_fill;

    tm_engine_fifo #(.WIDTH(131), .ADDR_WIDTH(9)) input_fifo (
        .clk(clk),
        .rst(rst),
        .in_valid(event_valid && !direct_fill),
        .in_ready(event_ready),
        .in_data({event_type, event_record}),
        .out_valid(fifo_valid),
        .out_ready(fifo_take),
        .out_data(fifo_word),
        .stored(fifo_stored_unused),
        .empty(fifo_empty)
    );

    wire [2:0]  in_type = fifo_word[130:128];
    wire        in_known = in_type >= 3'd1 && in_type <= 3'd4;
    wire [1:0]  in_kind = in_type[1:0] - 2'd1;
    wire [1:0]  in_wild = in_kind == POST ? fifo_word[31:30] : 2'b00;

    wire [9:0] in_full, in_source, in_tag, in_context;
    tm_filter_hash in_hash (
        .context_id(fifo_word[127:112]),
        .source(fifo_word[111:88]),
        .tag(fifo_word[87:56]),
        .index_full(in_full),
        .index_source(in_source),
        .index_tag(in_tag),
        .index_context(in_context)
    );
    wire [9:0] in_index = in_wild == 2'b00 ? in_full : in_wild == 2'b01 ? in_source
                        : in_wild == 2'b10 ? in_tag : in_context;

    // Event queue

    reg [1:0]  queue_kind [0:7];
    reg [71:0] queue_key [0:7];
    reg [1:0]  queue_wild [0:7];
    reg [23:0] queue_id [0:7];
    reg [31:0] queue_descriptor [0:7];
    reg [9:0]  queue_index [0:7];
    reg [7:0]  queue_zero;
    reg [7:0]  queue_maybe;
    reg [2:0]  queue_head;
    reg [3:0]  queue_count;

    // Search state seen by the loop
    wire [3:0]  search_state;
    wire [2:0]  search_kind;
    wire        search_busy = search_state != SEARCH_IDLE;

    // Slow-path queue
    wire         slow_empty;
    wire         posts_near_full;
    wire         slow_room;

    reg        lookup_pending;
    reg [2:0]  lookup_slot;
    reg        lookup_held;
    reg [2:0]  lookup_held_slot;

    wire       lookup_ready;
    wire       lookup_zero;
    wire       filter_unsafe;

    assign fifo_take = fifo_valid && (!in_known || (queue_count != 4'd8 && lookup_ready));

    // A header that finds the input FIFO empty is written into the event
    // queue straight from the event port. Only headers take this path,
    // because they need no filter lookup, so the hash stays behind the FIFO
    // register.
    assign direct_fill = event_valid && event_ready && fifo_empty && event_type == 3'd1
                         && queue_count != 4'd8 && lookup_ready;
    wire       queue_fill = (fifo_take && in_known) || direct_fill;
    wire [2:0] queue_tail = queue_head + queue_count[2:0];
    wire       fill_lookup = fifo_take && in_known && in_kind == POST;
    // The filters read at the lookup index in every cycle and nothing issues
    // while they are busy, so the index select leaves out the ready and
    // safety terms that every lookup shares.
    wire       lookup_from_fifo = fifo_valid && in_known && in_kind == POST && queue_count != 4'd8;

    // Header sent to the queue manager. A header is stored only while no
    // search is pending and none can start, so it waits in the search
    // registers.
    reg         insert_pending;
    wire [127:0] insert_header;
    wire        insert_ready;
    wire        insert_push = insert_pending && insert_ready;

    // A post whose counter may miss a header stored before it must scan.
    wire unsafe_now = filter_unsafe || insert_pending;

    // Recheck of unsafe counts. A post that read its counter while headers
    // were being stored is marked maybe. Such entries are visited in turn,
    // and once no store is in flight the counter is read again through the
    // idle lookup port. The loop holds a maybe post back until then rather
    // than scanning for it, because a scan behind a long unexpected list
    // costs a cycle per header.
    reg  [2:0] recheck_pointer;
    reg        recheck_pending;
    reg  [2:0] recheck_slot;
    reg        recheck_held;
    reg  [2:0] recheck_held_slot;
    wire [2:0] recheck_offset = recheck_pointer - queue_head;
    // A post from the slow-path queue reads its count again before it is
    // appended, and it takes the port ahead of the recheck.
    wire       search_lookup = search_state == SEARCH_LOOKUP && !fill_lookup && lookup_ready && !unsafe_now;
    wire       lookup_from_search = search_state == SEARCH_LOOKUP;
    wire       recheck_issue = !fill_lookup && lookup_ready && !unsafe_now && search_state != SEARCH_LOOKUP
                               && {1'b0, recheck_offset} < queue_count
                               && queue_maybe[recheck_pointer] && queue_kind[recheck_pointer] == POST;
    wire [2:0] recheck_held_offset = recheck_held_slot - queue_head;
    wire       recheck_live = {1'b0, recheck_held_offset} < queue_count
                              && !(queue_fill && queue_tail == recheck_held_slot);

    // Loop state

    reg [2:0]   phase;
    reg [3:0]   batch_valid;
    reg  [7:0] batch_kind;
    reg  [287:0] batch_key;
    reg  [7:0] batch_wild;
    reg  [95:0] batch_id;

    reg [2:0]   decided_count;


    // Posted list bookkeeping
    reg  [11:0] posted;
    reg  [11:0] posted_next;
    reg  [3:0]  posted_delta;
    wire [11:0] list_count;
    reg  [3:0]  append_count;
    wire        ram_empty = list_count == 12'd0 && append_count == 4'd0;
    // A batch near the capacity holds one event, so the full check is exact.
    // The margin covers the two posts a commit on the load edge can add and
    // one post from a search, so the registered count is enough.
    wire        near_full = posted > 12'd2040;

    wire [15:0] qm_count;
    wire        qm_at_capacity;
    wire        qm_one_short;
    // A header on its way to the queue manager takes a place already. Both
    // flags are registers, so the check does not wait for the occupancy sum.
    wire        qm_full = insert_pending ? qm_one_short : qm_at_capacity;

    // Batch load

    wire        hold_load;
    wire        loading = (phase == IDLE && queue_count != 4'd0) || (phase == C3 && !hold_load);
    wire [2:0]  load_advance = phase == C3 ? decided_count : 3'd0;
    wire [2:0]  load_base = queue_head + load_advance;
    wire [3:0]  load_available = queue_count - {1'b0, load_advance};
    reg  [3:0]  load_valid;
    reg  [3:0]  load_header;
    reg  [3:0]  load_first;
    reg  [3:0]  load_second;
    reg         load_seen_one;
    reg         load_seen_two;
    reg  [11:0] load_slot;
    reg  [11:0] head_slot;

    always @* begin : load
        integer j;
        for (j = 0; j < 4; j = j + 1) begin
            load_slot[j * 3 +: 3] = load_base + j[2:0];
            head_slot[j * 3 +: 3] = queue_head + j[2:0];
        end
        // A cancel is compared by handle in position 0 only, so it is a batch
        // of its own. A resume compares nothing and may sit anywhere.
        load_valid = 4'b0000;
        if (load_available != 4'd0) begin
            load_valid[0] = 1'b1;
            if (queue_kind[load_slot[2:0]] != CANCEL) begin
                for (j = 1; j < 4; j = j + 1)
                    if (load_valid[j - 1] && j < load_available && !near_full
                        && queue_kind[load_slot[j * 3 +: 3]] != CANCEL)
                        load_valid[j] = 1'b1;
            end
        end
        load_seen_one = 1'b0;
        load_seen_two = 1'b0;
        for (j = 0; j < 4; j = j + 1) begin
            load_header[j] = load_valid[j] && queue_kind[load_slot[j * 3 +: 3]] == HEADER;
            load_first[j] = load_header[j] && !load_seen_one;
            load_second[j] = load_header[j] && load_seen_one && !load_seen_two;
            if (load_header[j]) begin
                load_seen_two = load_seen_one;
                load_seen_one = 1'b1;
            end
        end
    end

    // Window

    reg  [287:0] window_key;
    reg  [5:0]   window_wild;
    wire [31:0]  window_valid;
    wire [31:0]  shift;
    wire         room;
    reg  [31:0]  window_remove;
    reg          window_insert;
    reg  [98:0]  window_entry;
    reg  [127:0] pick_window;
    wire [99:0]  picked;
    wire [49:0]  picked_unused = picked[99:50];
    reg  [49:0]  early_picked;
    wire [99:0]  pick_value = {picked[49:0], early_picked};

    // Event that entered the queue in the previous cycle
    reg          arrival_valid;
    reg  [2:0]   arrival_slot;
    reg  [71:0]  arrival_key;
    reg  [23:0]  arrival_handle;
    reg          arrival_cancel;
    wire [30:0]  arrival_match;
    wire [15:0]  post_match;
    wire [98:0]  top_entry;
    wire         top_corrected_unused = top_entry[98];

    always @* begin : window_inputs
        integer j;
        for (j = 0; j < 4; j = j + 1)
            window_key[j * 72 +: 72] = batch_key[j * 72 +: 72];
        window_wild = {batch_wild[5:4], batch_wild[3:2], batch_wild[1:0]};
    end

    tm_match_window #(.READ_PORTS(2)) window (
        .clk(clk),
        .rst(rst),
        .batch_key(window_key),
        .batch_wildcards(window_wild),
        .arrival_key(arrival_key),
        .arrival_handle(arrival_handle),
        .arrival_cancel(arrival_cancel),
        .arrival_match(arrival_match),
        .post_match(post_match),
        .top_entry(top_entry),
        .remove(window_remove),
        .insert_valid(window_insert),
        .insert_entry(window_entry),
        .valid(window_valid),
        .shift(shift),
        .room(room),
        .pick(pick_window),
        .picked(picked)
    );

    // Queue match rows
    // Every event queue entry keeps its match against window slots 0 to 30,
    // and the row moves with compaction like the slots do. Slot 31 is
    // compared live with the queue keys here, and C0 takes that compare for
    // each batch position by its queue slot, so an entry that lands at the
    // top is seen in the same cycle.
    // The row of an entry written at one edge is made from the arrival
    // compare in the next cycle, and a batch reads it in C0 at the earliest
    // one cycle later.
    reg  [575:0] copy_key;
    reg  [191:0] copy_handle;
    reg  [7:0]   copy_cancel;
    reg  [247:0] queue_rows;
    reg  [247:0] queue_rows_next;
    wire [7:0]   top_queue_match;
    reg  [11:0]  batch_slot;
    reg  [127:0] batch_rows;

    genvar q;
    generate
        for (q = 0; q < 8; q = q + 1) begin : top_queue
            tm_key_compare #(.CANCEL(1)) compare (
                .slot_key(top_entry[95:24]),
                .slot_any_source(top_entry[97]),
                .slot_any_tag(top_entry[96]),
                .slot_valid(window_valid[31]),
                .batch_key(copy_key[q * 72 +: 72]),
                .slot_handle(top_entry[23:0]),
                .cancel_handle(copy_handle[q * 24 +: 24]),
                .cancel_mode(copy_cancel[q]),
                .match(top_queue_match[q])
            );
        end
    endgenerate

    always @* begin : rows_next
        integer j;
        reg [30:0] base;
        for (j = 0; j < 8; j = j + 1) begin
            base = (arrival_valid && arrival_slot == j[2:0]) ? arrival_match : queue_rows[j * 31 +: 31];
            queue_rows_next[j * 31 +: 31] = (base & ~shift[30:0])
                                          | ({top_queue_match[j], base[30:1]} & shift[30:0]);
        end
        for (j = 0; j < 4; j = j + 1)
            batch_rows[j * 32 +: 32] = {top_queue_match[batch_slot[j * 3 +: 3]], queue_rows[batch_slot[j * 3 +: 3] * 31 +: 31]}
                                       & window_valid;
    end

    // Window hits waiting in the event queue, from the registered rows only,
    // so a hit on slot 31 alone is not seen. A post or resume that waits
    // behind the slow path is deferred only when a hit is queued behind it.
    // Otherwise it stops, because posts that all go through the search unit
    // one at a time keep their own headers missing, and the engine would
    // never leave the slow path under load.
    reg  [7:0] queued_hit;
    reg        queued_miss;
    reg        land_wanted;
    reg        room_two;
    reg  [3:0] hit_behind_comb;
    reg  [3:0] hit_behind;

    always @* begin : hits_behind
        integer j, m;
        reg [2:0] slot;
        for (j = 0; j < 8; j = j + 1)
            queued_hit[j] = queue_kind[j] == HEADER && (queue_rows[j * 31 +: 31] & window_valid[30:0]) != 31'd0;
        queued_miss = 1'b0;
        for (m = 0; m < 8; m = m + 1) begin
            slot = queue_head + m[2:0];
            if (m < queue_count && queue_kind[slot] == HEADER && !queued_hit[slot])
                queued_miss = 1'b1;
        end
        for (j = 0; j < 4; j = j + 1) begin
            hit_behind_comb[j] = 1'b0;
            for (m = 1; m < 8; m = m + 1) begin
                slot = queue_head + m[2:0];
                if (m > j && m < queue_count && queued_hit[slot])
                    hit_behind_comb[j] = 1'b1;
            end
        end
    end

    // Slot-indexed registers move with the window so that they keep naming
    // the slot where their entry is now.
    function [31:0] follow(input [31:0] mask, input [31:0] moving);
        follow = (mask & ~moving) | ({1'b0, mask[31:1]} & moving);
    endfunction

    // C0 compare

    reg [143:0] rows;
    reg         seen_wait;
    reg         seen_held;
    reg         seen_lone_deep;
    reg  [3:0]  post_clear;
    reg         seen_ram_empty;
    reg         seen_overflow;
    reg         seen_reject;
    reg         seen_qm_full;
    reg         seen_qm_empty;
    reg         landed;
    reg         seen_room;

    // Header order in the batch, found when the batch is loaded
    reg [3:0]   is_header;
    reg [3:0]   is_first_header;
    reg [3:0]   is_second_header;

    // C1 select

    reg [143:0] first;
    reg [143:0] second;
    reg [3:0]   any_first;
    reg [3:0]   any_second;
    reg [143:0] usable;
    reg [143:0] first_comb;
    reg [143:0] second_comb;

    // Pairwise equality of picks, found in C1 because it does not move with the window
    reg [15:0]  same_first;
    reg [15:0]  second_first;
    reg [3:0]   collide;
    reg [15:0]  same_first_comb;
    reg [15:0]  second_first_comb;
    reg [3:0]   collide_comb;

    always @* begin : select
        integer j, k;
        for (k = 0; k < 4; k = k + 1) begin
            usable[k * 36 +: 36] = rows[k * 36 +: 36];
            for (j = 0; j < 4; j = j + 1)
                if (!(batch_valid[j] && batch_kind[j * 2 +: 2] == POST && seen_ram_empty && !seen_reject))
                    usable[k * 36 + 32 + j] = 1'b0;
            first_comb[k * 36 +: 36] = usable[k * 36 +: 36] & (~usable[k * 36 +: 36] + 36'd1);
            second_comb[k * 36 +: 36] = (usable[k * 36 +: 36] & ~first_comb[k * 36 +: 36])
                                        & (~(usable[k * 36 +: 36] & ~first_comb[k * 36 +: 36]) + 36'd1);
        end
        for (k = 0; k < 4; k = k + 1) begin
            collide_comb[k] = 1'b0;
            for (j = 0; j < 4; j = j + 1) begin
                same_first_comb[j * 4 + k] = (first_comb[j * 36 +: 36] & first_comb[k * 36 +: 36]) != 36'd0;
                second_first_comb[j * 4 + k] = (second_comb[j * 36 +: 36] & first_comb[k * 36 +: 36]) != 36'd0;
                if (j < k && is_first_header[j] && is_second_header[k] && same_first_comb[j * 4 + k])
                    collide_comb[k] = 1'b1;
            end
        end
    end

    // C2 resolve

    reg [143:0] pick;
    reg [3:0]   found;
    reg [3:0]   lose;
    reg  [7:0] outcome;
    reg [3:0]   done;
    reg [2:0]   count_comb;
    reg         cut;
    reg [3:0]   queue_zero_now;
    reg [3:0]   queue_maybe_now;
    reg [3:0]   header_behind;
    reg [3:0]   hit_ahead;
    reg         equal;
    reg [3:0]   taken_by_next;
    reg [3:0]   needs_place;
    reg [3:0]   next_go;
    reg [1:0]   places;
    reg [1:0]   placed;
    reg         deferred;
    reg  [2:0]  deferred_column;
    reg         waiting;
    reg         late;
    reg  [1:0]  choice;
    reg  [7:0]  outcome_alone;
    reg  [7:0]  outcome_behind;
    reg         seen_hazard;
    reg         seen_full_hazard;

    // Decisions registered at the end of C2
    reg         commit_ok;
    reg [3:0]   decided;
    reg [143:0] decided_pick;
    reg [7:0]   decided_outcome;
    reg [3:0]   decided_found;
    // A post whose count was not zero scans at once from the slow path, and
    // only a post with a zero count reads it again first.
    reg [3:0]   decided_scan;
    reg         decided_room;
    reg         decided_room_two;
    reg         decided_ram_empty;
    reg [3:0]   decided_added;
    wire        decided_launch;
    wire        decided_launch_walker;
    wire [1:0]  decided_launch_position;

    always @* begin : resolve
        integer j, k, w;
        // the second header skips the first header's pick
        for (k = 0; k < 4; k = k + 1) begin
            pick[k * 36 +: 36] = collide[k] ? second[k * 36 +: 36] : first[k * 36 +: 36];
            found[k] = collide[k] ? any_second[k] : any_first[k];
        end

        // later headers lose when their pick was taken before them
        for (k = 0; k < 4; k = k + 1) begin
            lose[k] = 1'b0;
            for (j = 0; j < 4; j = j + 1) begin
                equal = collide[j] ? second_first[j * 4 + k] : same_first[j * 4 + k];
                if (j < k && is_header[j] && is_header[k] && !is_first_header[k] && !is_second_header[k]
                    && found[j] && equal)
                    lose[k] = 1'b1;
            end
        end

        // A post with an unsafe count waits for its second read, unless a
        // header behind it in the batch would wait too. That header may hit
        // the window, and a window hit must not wait behind a scan.
        for (k = 0; k < 4; k = k + 1) begin
            header_behind[k] = 1'b0;
            for (j = k + 1; j < 4; j = j + 1)
                if (batch_valid[j] && is_header[j])
                    header_behind[k] = 1'b1;
        end

        // A miss behind a hit of its own batch waits while refill is free,
        // because the slot that the hit frees takes the RAM head next.
        for (k = 0; k < 4; k = k + 1) begin
            hit_ahead[k] = 1'b0;
            for (j = 0; j < k; j = j + 1)
                if (is_header[j] && any_first[j])
                    hit_ahead[k] = 1'b1;
        end

        for (k = 0; k < 4; k = k + 1) begin
            queue_maybe_now[k] = queue_maybe[head_slot[k * 3 +: 3]];
            queue_zero_now[k] = queue_zero[head_slot[k * 3 +: 3]] && !queue_maybe_now[k];
        end

        // A post that the next position takes never needs a place in the list.
        // In overflow that header takes nothing, so the post still needs one.
        for (k = 0; k < 3; k = k + 1)
            taken_by_next[k] = is_header[k + 1] && !seen_overflow && pick[(k + 1) * 36 + 32 + k];
        taken_by_next[3] = 1'b0;
        places = 2'd2;
        placed = 2'd0;

        // Outcome of every position, found twice in parallel: alone, and
        // behind a deferral earlier in the batch. The first position that
        // defers alone picks which of the two every position takes, which
        // keeps the batch's one-deferral rule off a chain through all four.
        late = landed || (seen_room && !seen_held && !seen_ram_empty);
        for (w = 0; w < 2; w = w + 1)
            for (k = 0; k < 4; k = k + 1) begin
                choice = STOP;
                waiting = seen_wait || w == 1;
                if (batch_valid[k]) begin
                    case (batch_kind[k * 2 +: 2])
                        HEADER:
                            // A hit may not pass a waiting event whose own outcome
                            // it could change, which is an overflow or a full list.
                            if (waiting && seen_hazard)
                                choice = STOP;
                            else if (seen_overflow)
                                choice = GO;
                            else if (found[k])
                                choice = lose[k] ? STOP : GO;
                            // A miss that defers must have seen the whole window.
                            // Refill is held from its deferral on, and a landing
                            // since C0 makes it compare again.
                            else if (waiting)
                                choice = late || (hit_ahead[k] && !seen_held && !seen_ram_empty) ? STOP : LAUNCH;
                            // A miss waits while the window has room for the RAM head.
                            // Each deep search restarts refill from the head, so a run of
                            // misses would otherwise cost a whole search per header.
                            else if (!seen_ram_empty)
                                choice = landed || seen_room ? STOP : LAUNCH;
                            // the search registers still hold the last stored header
                            else
                                choice = insert_pending ? STOP : LAST;
                        POST:
                            // A post that the only waiting header cannot take
                            // is appended at once, since that header's search
                            // passes it. In post reject it would return type 5
                            // ahead of the header's possible type 6, so it waits.
                            if (waiting && !(w == 0 && seen_lone_deep && post_clear[k] && !seen_reject))
                                choice = LAUNCH;
                            else if (seen_reject)
                                choice = GO;
                            else if (!queue_zero_now[k] && !seen_qm_empty)
                                choice = queue_maybe_now[k] && !header_behind[k] ? STOP : LAUNCH;
                            // A full list may hold entries lost to double-bit
                            // errors that no read has found yet, so the post goes
                            // to the search unit for the purge walk.
                            else if (posted >= 12'd2048)
                                choice = LAUNCH;
                            else
                                choice = GO;
                        CANCEL:
                            if (waiting && seen_full_hazard)
                                choice = STOP;
                            else if (found[k])
                                choice = LAST;
                            else if (waiting)
                                choice = late ? STOP : LAUNCH;
                            else if (!seen_ram_empty)
                                choice = landed || seen_room ? STOP : LAUNCH;
                            else
                                choice = LAST;
                        RESUME:
                            choice = waiting ? LAUNCH : LAST;
                        default:
                            choice = STOP;
                    endcase
                end
                if (w == 0)
                    outcome_alone[k * 2 +: 2] = choice;
                else
                    outcome_behind[k * 2 +: 2] = choice;
            end

        // One deferral per batch, because the slow-path queue has one write
        // port. A header behind it must not take the deferred post.
        deferred = 1'b0;
        deferred_column = 3'b000;
        for (k = 0; k < 4; k = k + 1) begin
            if (!deferred) begin
                outcome[k * 2 +: 2] = outcome_alone[k * 2 +: 2];
                if (outcome_alone[k * 2 +: 2] == LAUNCH) begin
                    if (!slow_room || (seen_wait && !hit_behind[k] && batch_kind[k * 2]))
                        outcome[k * 2 +: 2] = STOP;
                    deferred = 1'b1;
                    if (k < 3)
                        deferred_column[k] = 1'b1;
                end
            end else begin
                outcome[k * 2 +: 2] = outcome_behind[k * 2 +: 2];
                if (outcome_behind[k * 2 +: 2] == LAUNCH
                    || (batch_kind[k * 2 +: 2] == HEADER && (pick[k * 36 + 32 +: 3] & deferred_column) != 3'b000))
                    outcome[k * 2 +: 2] = STOP;
            end
        end

        next_go = 4'b0000;
        for (k = 0; k < 3; k = k + 1)
            next_go[k] = outcome[(k + 1) * 2 +: 2] == GO;

        // One post goes to the window top and one to the RAM list per batch,
        // so a post that needs a third place ends the batch. A post that the
        // next position takes needs no place, because that header commits too.
        for (k = 0; k < 4; k = k + 1) begin
            needs_place[k] = batch_valid[k] && batch_kind[k * 2 +: 2] == POST && outcome[k * 2 +: 2] == GO && !seen_reject
                             && !(taken_by_next[k] && next_go[k]);
            if (needs_place[k]) begin
                if (placed == places)
                    outcome[k * 2 +: 2] = STOP;
                else
                    placed = placed + 2'd1;
            end
        end

        // longest committing prefix
        cut = 1'b0;
        count_comb = 3'd0;
        for (k = 0; k < 4; k = k + 1) begin
            done[k] = 1'b0;
            if (!cut && outcome[k * 2 +: 2] != STOP) begin
                done[k] = 1'b1;
                count_comb = count_comb + 3'd1;
            end
            if (outcome[k * 2 +: 2] == STOP || outcome[k * 2 +: 2] == LAST)
                cut = 1'b1;
        end
    end

    // Entries added and removed by the commit, counted in C2 so that the
    // posted count does not wait on the commit decode
    reg [2:0]  added_early;
    reg [3:0]  added_mask;
    reg [2:0]  removed_early;
    reg [2:0]  added_count;
    reg [2:0]  removed_count;
    reg [3:0]  taken_later;

    // A found pick is one-hot, so it lies in the window exactly when none of
    // its four batch post bits is set, which spares an OR over 32 slots here
    // and in the completion records.
    always @* begin : counts
        integer j, k;
        taken_later = 4'b0000;
        for (j = 0; j < 4; j = j + 1)
            for (k = 0; k < 4; k = k + 1)
                if (k > j && done[k] && is_header[k] && found[k] && !seen_overflow && pick[k * 36 + 32 + j])
                    taken_later[j] = 1'b1;
        added_early = 3'd0;
        removed_early = 3'd0;
        for (k = 0; k < 4; k = k + 1) begin
            added_mask[k] = done[k] && batch_kind[k * 2 +: 2] == POST && outcome[k * 2 +: 2] == GO
                            && !seen_reject && !taken_later[k];
            if (added_mask[k])
                added_early = added_early + 3'd1;
            if (done[k] && ((batch_kind[k * 2 +: 2] == HEADER && !seen_overflow && found[k] && pick[k * 36 + 32 +: 4] == 4'd0)
                            || (batch_kind[k * 2 +: 2] == CANCEL && found[k])))
                removed_early = removed_early + 3'd1;
        end
    end

    // Completion buffer, four entries written by one commit, and one entry
    // for searches and refill

    reg [3:0]  staged;
    reg  [255:0] staged_word;
    wire       side_valid;
    wire [63:0] side_word;
    wire       side_entry_lost;
    wire       output_ready;
    wire [9:0] output_stored;
    wire       output_empty_unused;
    reg  [2:0] staged_count;

    always @* begin : staged_total
        integer k;
        staged_count = 3'd0;
        for (k = 0; k < 4; k = k + 1)
            staged_count = staged_count + {2'b00, staged[k]};
    end

    function [63:0] word(input [3:0] kind, input [1:0] status, input [23:0] handle, input [23:0] sequence_number);
        word = {kind, ENGINE[1:0], status, handle, sequence_number, 8'h00};
    endfunction

    // Append queue in front of the RAM list

    // RAM entry layout: key 97:26, any-source 25, any-tag 24, handle 23:0.
    // Bits 99:98 carry an armed injection (double, single) to the RAM write.
    reg  [99:0] append_queue [0:7];
    reg  [2:0]  append_read;
    reg  [2:0]  append_write;
    wire        list_append_ready;
    // An append waits while the search still holds the tail item, because
    // that item's next pointer was read before the append writes it.
    wire        tail_in_walk;
    wire        list_append = append_count != 4'd0 && !tail_in_walk && list_append_ready;

    reg         armed_single;
    reg         armed_double;

    reg         second_pending;
    reg  [97:0] second_entry;

    // Posted list

    wire        walk_start;
    wire        walk_resume;
    wire [10:0] resume_cursor;
    wire [11:0] resume_skip;
    wire        walk_enable;
    wire        item_valid;
    wire        item_ready;
    wire [10:0] item_index;
    wire [97:0] item_data;
    wire        item_single, item_double, item_last;
    wire [10:0] item_next;
    wire        item_pointer_single, item_pointer_double;
    wire        walk_done;
    wire        remove_valid;
    wire [10:0] remove_index;
    wire        remove_has_previous;
    wire [10:0] remove_previous;
    wire [10:0] remove_next;
    wire        truncate_valid;
    wire [10:0] truncate_index;
    wire [11:0] truncate_count;
    wire        free_single, free_double;
    wire        tail_held;

    tm_linked_list #(.DATA_WIDTH(98), .CHECK_WIDTH(8), .ADDR_WIDTH(11)) posted_list (
        .clk(clk),
        .rst(rst),
        .append_valid(append_count != 4'd0 && !tail_in_walk),
        .append_ready(list_append_ready),
        .append_data(append_queue[append_read][97:0]),
        .append_flip(append_queue[append_read][99] ? 2'b11 : append_queue[append_read][98] ? 2'b01 : 2'b00),
        .walk_start(walk_start),
        .walk_resume(walk_resume),
        .resume_cursor(resume_cursor),
        .resume_skip(resume_skip),
        .walk_enable(walk_enable),
        .item_valid(item_valid),
        .item_ready(item_ready),
        .item_index(item_index),
        .item_data(item_data),
        .item_single(item_single),
        .item_double(item_double),
        .item_next(item_next),
        .item_last(item_last),
        .item_pointer_single(item_pointer_single),
        .item_pointer_double(item_pointer_double),
        .walk_done(walk_done),
        .remove_valid(remove_valid),
        .remove_index(remove_index),
        .remove_has_previous(remove_has_previous),
        .remove_previous(remove_previous),
        .remove_next(remove_next),
        .truncate_valid(truncate_valid),
        .truncate_index(truncate_index),
        .truncate_count(truncate_count),
        .count(list_count),
        .free_single(free_single),
        .free_double(free_double),
        .tail_held(tail_held)
    );


    // Queue manager

    wire        scan_request;
    wire        scan_ready;
    wire [71:0] search_key;
    wire [1:0]  search_wild;
    wire [23:0] search_id;
    wire [31:0] search_descriptor;
    wire [9:0]  search_index;
    wire        scan_done;
    wire        scan_hit;
    wire [23:0] scan_sequence;
    wire        lost_valid;
    wire        lost_ready;
    wire [23:0] lost_sequence;
    wire        qm_single, qm_double;

    // Batch posts against the searching header, for posts that pass it
    wire [3:0]  post_takes_search;
    wire [3:0]  post_clear_comb = ~post_takes_search;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : search_post
            tm_key_compare compare (
                .slot_key(batch_key[p * 72 +: 72]),
                .slot_any_source(batch_wild[p * 2 + 1]),
                .slot_any_tag(batch_wild[p * 2]),
                .slot_valid(1'b1),
                .batch_key(search_key),
                .slot_handle(24'd0),
                .cancel_handle(24'd0),
                .cancel_mode(1'b0),
                .match(post_takes_search[p])
            );
        end
    endgenerate

    tm_queue_manager #(.COUNT_WIDTH(16)) queue_manager (
        .clk(clk),
        .rst(rst),
        .insert_valid(insert_pending),
        .insert_ready(insert_ready),
        .insert_header(insert_header),
        .lookup_valid(fill_lookup || recheck_issue || search_lookup),
        .lookup_ready(lookup_ready),
        .lookup_filter(lookup_from_fifo ? in_wild : lookup_from_search ? search_wild : queue_wild[recheck_pointer]),
        .lookup_index(lookup_from_fifo ? in_index : lookup_from_search ? search_index : queue_index[recheck_pointer]),
        .lookup_zero(lookup_zero),
        .filter_unsafe(filter_unsafe),
        .scan_valid(scan_request),
        .scan_ready(scan_ready),
        .scan_key(search_key),
        .scan_any_source(search_wild[1]),
        .scan_any_tag(search_wild[0]),
        .scan_done(scan_done),
        .scan_hit(scan_hit),
        .scan_sequence(scan_sequence),
        .lost_valid(lost_valid),
        .lost_ready(lost_ready),
        .lost_sequence(lost_sequence),
        .count(qm_count),
        .full(qm_at_capacity),
        .nearly_full(qm_one_short),
        .ecc_single(qm_single),
        .ecc_double(qm_double),
        .spill_request_valid(spill_request_valid),
        .spill_request_ready(spill_request_ready),
        .spill_request_write(spill_request_write),
        .spill_request_index(spill_request_index),
        .spill_request_epoch(spill_request_epoch),
        .spill_request_data(spill_request_data),
        .spill_response_valid(spill_response_valid),
        .spill_response_index(spill_response_index),
        .spill_response_epoch(spill_response_epoch),
        .spill_response_data(spill_response_data)
    );

    assign insert_header = {search_key, search_id, search_descriptor};
    assign posted_count = posted;
    assign unexpected_count = qm_count;

    // Search unit outputs

    wire        scan_result_hit;
    wire        search_store;
    wire        search_append_window;
    wire        search_append_queue;
    wire        refill_owner;
    wire        refill_land;
    wire [98:0] land_entry;
    wire        result_window;
    wire        lone_walk;
    wire        lone_deep;
    wire        lone_next;
    wire        landing_passed;
    wire        walk_corrected;
    wire        side_result;
    wire        window_insert_loop;

    // Commit

    reg  [15:0] completion_type;
    reg         store_comb;
    reg  [1:0]  store_position_comb;
    reg         set_overflow_comb;
    reg         set_reject_comb;
    reg         resume_comb;
    reg         launch_comb;
    reg         launch_walker_comb;
    // Whether the commit launches a header or cancel, registered in C2 so
    // that the landing hold in C3 starts at a flip-flop
    reg         launch_walker_early;
    reg         launch_walker_decided;
    reg  [1:0]  launch_position_comb;
    reg  [3:0]  launch_at;

    always @* begin : commit
        integer k;
        store_comb = 1'b0;
        store_position_comb = 2'd0;
        set_overflow_comb = 1'b0;
        set_reject_comb = 1'b0;
        resume_comb = 1'b0;

        // At most one decided position defers.
        launch_comb = 1'b0;
        launch_walker_comb = 1'b0;
        launch_position_comb = 2'd0;
        launch_walker_early = 1'b0;
        for (k = 0; k < 4; k = k + 1)
            launch_walker_early = launch_walker_early
                                  | (done[k] && outcome[k * 2 +: 2] == LAUNCH
                                     && (batch_kind[k * 2 +: 2] == HEADER || batch_kind[k * 2 +: 2] == CANCEL));
        for (k = 0; k < 4; k = k + 1) begin
            launch_at[k] = decided[k] && decided_outcome[k * 2 +: 2] == LAUNCH;
            launch_comb = launch_comb | launch_at[k];
            launch_walker_comb = launch_walker_comb
                                 | (launch_at[k] && (batch_kind[k * 2 +: 2] == HEADER || batch_kind[k * 2 +: 2] == CANCEL));
            launch_position_comb = launch_position_comb | ({2{launch_at[k]}} & k[1:0]);
        end

        for (k = 0; k < 4; k = k + 1) begin
            completion_type[k * 4 +: 4] = 4'd0;
            // a deferred event gets its completion from the search unit
            if (decided[k] && decided_outcome[k * 2 +: 2] != LAUNCH) begin
                case (batch_kind[k * 2 +: 2])
                    HEADER:
                        if (seen_overflow) begin
                            completion_type[k * 4 +: 4] = HEADER_OVERFLOW;
                        end else if (decided_found[k]) begin
                            completion_type[k * 4 +: 4] = MATCH_ON_ARRIVAL;
                        end else if (seen_qm_full) begin
                            completion_type[k * 4 +: 4] = HEADER_OVERFLOW;
                            set_overflow_comb = 1'b1;
                        end else begin
                            store_comb = 1'b1;
                            store_position_comb = k[1:0];
                        end
                    POST:
                        if (seen_reject) begin
                            completion_type[k * 4 +: 4] = POST_REJECTED;
                        end else if (decided_outcome[k * 2 +: 2] == LAST) begin
                            completion_type[k * 4 +: 4] = POST_REJECTED;
                            set_reject_comb = 1'b1;
                        end
                    CANCEL:
                        if (decided_found[k]) begin
                            completion_type[k * 4 +: 4] = CANCEL_DONE;
                        end else begin
                            completion_type[k * 4 +: 4] = CANCEL_MISS;
                        end
                    default: begin
                        completion_type[k * 4 +: 4] = RESUME_DONE;
                        resume_comb = 1'b1;
                    end
                endcase
            end
        end
    end

    // The completion buffer must be empty by the commit edge and the output
    // FIFO must take a whole batch, so the loop never drops a completion.
    wire can_commit = staged_count <= 3'd2 && !side_valid && output_stored < 10'd496
                      && append_count <= 4'd6;

    // The commit is decoded in C3 from the registered resolve results.
    // The posts that stay in the list are marked in C2, at most two. The
    // first goes to the window when the RAM list is empty and the window has
    // room, and the second too while at most five entries are posted.
    wire [3:0]  added_second = decided_added & (decided_added - 4'd1);
    wire [3:0]  added_first = decided_added & ~added_second;
    wire        window_first = decided_ram_empty && decided_room;
    wire        window_both = decided_ram_empty && decided_room_two;
    wire [3:0]  decided_append_window = window_both ? decided_added : window_first ? added_first : 4'b0000;
    wire [3:0]  decided_append_queue = decided_added & ~decided_append_window;
    reg         window_second;
    reg  [1:0]  window_second_position;
    assign      window_insert_loop = (phase == C3 && commit_ok && decided_append_window != 4'b0000) || window_second;
    // Two posts for the window land on the commit edge and the edge after it,
    // so the next batch is loaded a cycle later and its C0 sees both.
    assign      hold_load = commit_ok && window_both && added_second != 4'b0000;
    wire        decided_store = store_comb;
    wire [1:0]  decided_store_position = store_position_comb;
    wire        decided_set_overflow = set_overflow_comb;
    wire        decided_set_reject = set_reject_comb;
    wire        decided_resume = resume_comb;
    wire [15:0] decided_type = completion_type;
    assign      decided_launch = phase == C3 && commit_ok && launch_comb;
    assign      decided_launch_walker = launch_walker_decided;
    wire        launch_walker_unused = launch_walker_comb;
    assign      decided_launch_position = launch_position_comb;
    wire        committing = phase == C3 && commit_ok;

    // Completion drain, the commit's records first

    // Only positions 0 to 2 can hold a post that a later header takes.
    function [23:0] post_handle(input [2:0] column);
        post_handle = ({24{column[0]}} & batch_id[23:0]) | ({24{column[1]}} & batch_id[47:24])
                      | ({24{column[2]}} & batch_id[71:48]);
    endfunction

    // Completion records of a commit
    reg  [255:0] commit_word;

    always @* begin : records
        integer k;
        for (k = 0; k < 4; k = k + 1)
            case (decided_type[k * 4 +: 4])
                MATCH_ON_ARRIVAL:
                    if (decided_pick[k * 36 + 32 +: 4] == 4'd0)
                        commit_word[k * 64 +: 64] = word(MATCH_ON_ARRIVAL, {1'b0, pick_value[k * 25 + 24]},
                                                         pick_value[k * 25 +: 24], batch_id[k * 24 +: 24]);
                    else
                        commit_word[k * 64 +: 64] = word(MATCH_ON_ARRIVAL, 2'd0,
                                                         post_handle(decided_pick[k * 36 + 32 +: 3]), batch_id[k * 24 +: 24]);
                CANCEL_DONE:
                    commit_word[k * 64 +: 64] = word(CANCEL_DONE, {1'b0, pick_value[k * 25 + 24]}, batch_id[k * 24 +: 24], 24'd0);
                CANCEL_MISS, POST_REJECTED:
                    commit_word[k * 64 +: 64] = word(decided_type[k * 4 +: 4], 2'd0, batch_id[k * 24 +: 24], 24'd0);
                HEADER_OVERFLOW:
                    commit_word[k * 64 +: 64] = word(HEADER_OVERFLOW, 2'd0, 24'd0, batch_id[k * 24 +: 24]);
                default:
                    commit_word[k * 64 +: 64] = word(RESUME_DONE, 2'd0, 24'd0, 24'd0);
            endcase
    end

    // The first record of a commit skips the completion buffer when nothing
    // waits there or in the side entry, so a lone window hit saves a cycle.
    // Position 0 reads its pick in C2, so this adds no window read to C3.
    wire [1:0]  drain_position = staged[0] ? 2'd0 : staged[1] ? 2'd1 : staged[2] ? 2'd2 : 2'd3;
    wire        drain_staged = staged != 4'b0000;
    wire        drain_commit = committing && decided[0] && decided_type[3:0] != 4'd0
                               && !drain_staged && !side_valid && output_ready;
    wire        drain_valid = drain_commit || drain_staged || side_valid;
    wire [63:0] drain_word = drain_commit ? commit_word[63:0]
                           : drain_staged ? staged_word[drain_position * 64 +: 64] : side_word;
    wire        drain_entry_lost = drain_commit || drain_staged ? 1'b0 : side_entry_lost;
    wire        drain = drain_valid && output_ready;

    tm_engine_fifo #(.WIDTH(64), .ADDR_WIDTH(9)) output_fifo (
        .clk(clk),
        .rst(rst),
        .in_valid(drain_valid),
        .in_ready(output_ready),
        .in_data(drain_word),
        .out_valid(completion_valid),
        .out_ready(completion_ready),
        .out_data(completion),
        .stored(output_stored),
        .empty(output_empty_unused)
    );

    // Window and list commands

    reg [31:0] decided_remove_mask;
    reg [98:0] loop_window_entry;

    // Appended posts are selected by position number rather than by a
    // priority chain over the four positions.
    wire [1:0] window_position = window_second ? window_second_position
                               : decided_append_window[0] ? 2'd0 : decided_append_window[1] ? 2'd1
                               : decided_append_window[2] ? 2'd2 : 2'd3;

    always @* begin : commands
        integer k;
        decided_remove_mask = 32'd0;
        for (k = 0; k < 4; k = k + 1)
            if (decided[k] && (decided_type[k * 4 +: 4] == MATCH_ON_ARRIVAL || decided_type[k * 4 +: 4] == CANCEL_DONE))
                decided_remove_mask = decided_remove_mask | decided_pick[k * 36 +: 32];
        loop_window_entry = {1'b0, batch_wild[window_position * 2 +: 2], batch_key[window_position * 72 +: 72],
                             batch_id[window_position * 24 +: 24]};

        window_remove = committing ? decided_remove_mask : 32'd0;
        // Two read ports serve the four positions. Positions 0 and 1 are
        // read in C2, where their picks are already known, and positions 2
        // and 3 in C3. Nothing leaves the window before the commit edge, so
        // the early reads still hold then.
        if (phase == C3)
            pick_window = {64'd0, decided_pick[3 * 36 +: 32], decided_pick[2 * 36 +: 32]};
        else
            pick_window = {64'd0, pick[36 +: 32], pick[0 +: 32]};

        window_insert = window_insert_loop || search_append_window || refill_land;
        if (window_insert_loop)
            window_entry = loop_window_entry;
        else if (result_window)
            window_entry = {1'b0, search_wild, search_key, search_id};
        else
            window_entry = land_entry;
    end

    // Next values of the counters

    // The loop pushes up to two posts per commit, the second one a cycle
    // later from a register, and the search one per result, never in the
    // same cycle as the loop, so the queue has one write port.
    wire        loop_push = committing && decided_append_queue != 4'b0000;
    wire        second_push = committing && !window_first && added_second != 4'b0000;
    wire        push = loop_push || search_append_queue || second_pending;
    wire [1:0]  push_position = decided_append_queue[0] ? 2'd0 : decided_append_queue[1] ? 2'd1
                              : decided_append_queue[2] ? 2'd2 : 2'd3;
    wire [1:0]  second_position = added_second[1] ? 2'd1 : added_second[2] ? 2'd2 : 2'd3;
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

    // A store ends the prefix and a second deferral stops, so one commit has
    // at most one of them, and the two share the read of the ending event.
    wire [1:0]  ending_position = decided_store_position | decided_launch_position;
    wire [71:0] ending_key = batch_key[ending_position * 72 +: 72];
    wire [1:0]  ending_wild = batch_wild[ending_position * 2 +: 2];
    // The descriptor is needed only here, so it is read from the event queue,
    // where the batch stays until its commit.
    wire [2:0]  ending_slot = queue_head + {1'b0, ending_position};
    wire [31:0] ending_descriptor = queue_descriptor[ending_slot];
    wire [9:0]  ending_index = queue_index[ending_slot];
    wire [1:0]  ending_kind = batch_kind[ending_position * 2 +: 2];
    wire        ending_scan = decided_scan[ending_position];

    // The ids of positions 1 to 3 are first used at the commit, so they are
    // read one per stage through a single port of the event queue. Position
    // 0 is loaded with the batch, because a cancel compares its handle in C0.
    // In C3 the same port reads the id of the ending event.
    wire [2:0]  stage_slot = phase == C0 ? batch_slot[5:3] : phase == C1 ? batch_slot[8:6] : batch_slot[11:9];
    wire [2:0]  late_slot = phase == C3 ? ending_slot : stage_slot;
    wire [23:0] late_id = queue_id[late_slot];
    wire [23:0] ending_id = late_id;

    // Search unit and refill

    tm_engine_search #(.ENGINE(ENGINE)) search (
        .clk(clk),
        .rst(rst),
        .phase(phase),
        .committing(committing),
        .decided_store(decided_store),
        .decided_launch(decided_launch),
        .decided_launch_walker(decided_launch_walker),
        .ending_scan(ending_scan),
        .ending_kind(ending_kind),
        .ending_wild(ending_wild),
        .ending_index(ending_index),
        .ending_key(ending_key),
        .ending_id(ending_id),
        .ending_descriptor(ending_descriptor),
        .overflow(overflow),
        .post_reject(post_reject),
        .posted(posted),
        .second_pending(second_pending || window_second),
        .append_count(append_count),
        .ram_empty(ram_empty),
        .room(room),
        .land_wanted(land_wanted),
        .room_two(room_two),
        .window_insert_loop(window_insert_loop),
        .drain(drain),
        .drain_commit(drain_commit),
        .drain_staged(drain_staged),
        .insert_pending(insert_pending),
        .qm_full(qm_full),
        .qm_count(qm_count),
        .search_lookup(search_lookup),
        .lookup_zero(lookup_zero),
        .scan_request(scan_request),
        .scan_ready(scan_ready),
        .scan_done(scan_done),
        .scan_hit(scan_hit),
        .scan_sequence(scan_sequence),
        .lost_valid(lost_valid),
        .lost_ready(lost_ready),
        .lost_sequence(lost_sequence),
        .list_append(list_append),
        .list_count(list_count),
        .walk_start(walk_start),
        .walk_resume(walk_resume),
        .resume_cursor(resume_cursor),
        .resume_skip(resume_skip),
        .walk_enable(walk_enable),
        .item_valid(item_valid),
        .item_ready(item_ready),
        .item_index(item_index),
        .item_data(item_data),
        .item_single(item_single),
        .item_double(item_double),
        .item_next(item_next),
        .item_last(item_last),
        .item_pointer_single(item_pointer_single),
        .item_pointer_double(item_pointer_double),
        .walk_done(walk_done),
        .tail_held(tail_held),
        .remove_valid(remove_valid),
        .remove_index(remove_index),
        .remove_has_previous(remove_has_previous),
        .remove_previous(remove_previous),
        .remove_next(remove_next),
        .truncate_valid(truncate_valid),
        .truncate_index(truncate_index),
        .truncate_count(truncate_count),
        .search_state(search_state),
        .search_kind(search_kind),
        .search_key(search_key),
        .search_wild(search_wild),
        .search_id(search_id),
        .search_descriptor(search_descriptor),
        .search_index(search_index),
        .scan_result_hit(scan_result_hit),
        .search_store(search_store),
        .search_append_window(search_append_window),
        .result_window(result_window),
        .search_append_queue(search_append_queue),
        .refill_owner(refill_owner),
        .refill_land(refill_land),
        .land_entry(land_entry),
        .lone_walk(lone_walk),
        .lone_deep(lone_deep),
        .lone_next(lone_next),
        .tail_in_walk(tail_in_walk),
        .landing_passed(landing_passed),
        .walk_corrected(walk_corrected),
        .slow_empty(slow_empty),
        .slow_room(slow_room),
        .posts_near_full(posts_near_full),
        .side_valid(side_valid),
        .side_word(side_word),
        .side_entry_lost(side_entry_lost),
        .side_result(side_result)
    );

    // Registers

    always @(posedge clk) begin : control
        integer k;
        if (rst) begin
            queue_head <= 3'd0;
            queue_count <= 4'd0;
            arrival_valid <= 1'b0;
            land_wanted <= 1'b0;
            room_two <= 1'b0;
            queue_zero <= 8'd0;
            queue_maybe <= 8'd0;
            lookup_pending <= 1'b0;
            lookup_held <= 1'b0;
            recheck_pointer <= 3'd0;
            recheck_pending <= 1'b0;
            recheck_held <= 1'b0;
            phase <= IDLE;
            batch_valid <= 4'b0000;
            decided_count <= 3'd0;
            commit_ok <= 1'b0;
            launch_walker_decided <= 1'b0;
            decided <= 4'b0000;
            decided_added <= 4'b0000;
            landed <= 1'b0;
            overflow <= 1'b0;
            post_reject <= 1'b0;
            posted <= 12'd0;
            append_read <= 3'd0;
            append_write <= 3'd0;
            append_count <= 4'd0;
            second_pending <= 1'b0;
            window_second <= 1'b0;
            armed_single <= 1'b0;
            armed_double <= 1'b0;
            staged <= 4'b0000;
            insert_pending <= 1'b0;
            event_pulses <= 8'd0;
        end else begin
            // event queue
            arrival_valid <= queue_fill;
            // compaction moves holes to the top, so slot 28 empty means four free
            land_wanted <= queued_miss || !window_valid[28];
            // Room in the next cycle, registered so that the landing and the
            // list removal behind it never wait on the AND of 32 valid bits.
            // A slot freed by the commit counts too. Only two removals
            // together with a landing into a full window are missed, which
            // costs a cycle.
            room_two <= (room && !window_insert) || (!window_valid[31] && !window_valid[30])
                        || (committing && removed_count != 3'd0 && (room || !window_insert));
            if (queue_fill) begin
                queue_zero[queue_tail] <= 1'b0;
                queue_maybe[queue_tail] <= unsafe_now || insert_push;
            end
            // The filter result comes two cycles after its lookup.
            lookup_pending <= fill_lookup;
            lookup_held <= lookup_pending;
            if (lookup_held)
                queue_zero[lookup_held_slot] <= lookup_zero;
            recheck_pointer <= recheck_pointer + 3'd1;
            // A second read is dropped when a header is taken by the queue
            // manager or its slot is filled again before the result is back.
            recheck_pending <= recheck_issue;
            recheck_held <= recheck_pending && !insert_push && !(queue_fill && queue_tail == recheck_slot);
            if (recheck_held && recheck_live) begin
                queue_zero[recheck_held_slot] <= lookup_zero;
                queue_maybe[recheck_held_slot] <= 1'b0;
            end
            // A store marks every queued count unsafe, and wins over a
            // recheck that read the count before it.
            if (insert_push)
                queue_maybe <= 8'hff;

            queue_head <= queue_head + (committing ? decided_count : 3'd0);
            queue_count <= queue_count + {3'd0, queue_fill} - (committing ? {1'b0, decided_count} : 4'd0);

            // loop phases
            case (phase)
                IDLE: if (loading) phase <= C0;
                C0: phase <= C1;
                C1: phase <= C2;
                C2: phase <= C3;
                default: phase <= load_available != 4'd0 && !hold_load ? C0 : IDLE;
            endcase
            if (loading) begin
                batch_valid <= load_valid;
                is_header <= load_header;
                is_first_header <= load_first;
                is_second_header <= load_second;
            end
            if (phase == C1) begin
                same_first <= same_first_comb;
                second_first <= second_first_comb;
                collide <= collide_comb;
            end

            if (phase == C0) begin
                seen_wait <= search_busy || !slow_empty;
                seen_hazard <= overflow || !(!qm_full && qm_count < PASS_LIMIT) || near_full || posts_near_full;
                seen_full_hazard <= near_full || posts_near_full;
                hit_behind <= hit_behind_comb;
                seen_held <= !refill_owner && !lone_walk && !lone_next;
                // With a short RAM list the search ends within a few cycles,
                // and a post put behind it would send its own header to a
                // deep search, so posts pass only a long list.
                seen_lone_deep <= lone_deep && list_count[11:4] != 8'd0;
                post_clear <= post_clear_comb;
                seen_ram_empty <= ram_empty;
                seen_room <= room;
                seen_overflow <= overflow;
                seen_reject <= post_reject;
                seen_qm_full <= qm_full;
                // With no header stored or on its way, no count needs reading.
                seen_qm_empty <= qm_count == 16'd0 && !insert_pending;
            end

            if (loading)
                landed <= 1'b0;
            else if ((refill_land || search_append_window) && (phase == C0 || phase == C1))
                landed <= 1'b1;

            if (phase == C2) begin
                commit_ok <= can_commit;
                decided <= can_commit ? done : 4'b0000;
                decided_count <= can_commit ? count_comb : 3'd0;
                decided_outcome <= outcome;
                launch_walker_decided <= can_commit && launch_walker_early;
                decided_found <= found;
                decided_scan <= ~queue_zero_now & {4{!seen_qm_empty}};
                decided_room <= room;
                // A receive posted a few events before its header is needed in
                // the next C0 or the one after, before the RAM path could land
                // it. With five entries posted, the first post of a batch is
                // the sixth, which two headers a batch reach in the batch after
                // next. With more entries posted the RAM path is in time and
                // the loop keeps four-cycle iterations.
                decided_room_two <= posted <= 12'd5;
                decided_ram_empty <= ram_empty;
                added_count <= added_early;
                removed_count <= removed_early;
                decided_added <= can_commit ? added_mask : 4'b0000;
            end else if (phase == C3) begin
                commit_ok <= 1'b0;
                launch_walker_decided <= 1'b0;
                decided <= 4'b0000;
                decided_added <= 4'b0000;
                decided_count <= 3'd0;
            end

            // flags
            if (committing) begin
                if (decided_resume) begin
                    overflow <= 1'b0;
                    post_reject <= 1'b0;
                end
                if (decided_set_overflow)
                    overflow <= 1'b1;
                if (decided_set_reject)
                    post_reject <= 1'b1;
            end
            if (side_result && search_kind == DEEP)
                overflow <= 1'b1;
            if (side_result && ((search_kind == SCAN && !scan_result_hit) || search_kind == PURGE))
                post_reject <= 1'b1;
            if (side_result && search_kind == RESUME_JOB) begin
                overflow <= 1'b0;
                post_reject <= 1'b0;
            end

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
            window_second <= committing && window_both && added_second != 4'b0000;

            // completion buffer
            if (drain && drain_staged)
                staged[drain_position] <= 1'b0;
            if (committing)
                for (k = 0; k < 4; k = k + 1)
                    staged[k] <= decided[k] && decided_type[k * 4 +: 4] != 4'd0 && !(k == 0 && drain_commit);

            // header to the queue manager
            if (insert_push)
                insert_pending <= 1'b0;
            if ((committing && decided_store) || search_store)
                insert_pending <= 1'b1;

            posted <= posted_next;

            // pulses
            event_pulses[0] <= drain && drain_word[63:60] == MATCH_ON_ARRIVAL;
            event_pulses[1] <= drain && drain_word[63:60] == MATCH_ON_POST;
            event_pulses[2] <= insert_push;
            event_pulses[3] <= drain && drain_word[63:60] == HEADER_OVERFLOW;
            event_pulses[4] <= drain && drain_word[63:60] == POST_REJECTED;
            // A passed entry that lands was counted when the search read it.
            event_pulses[5] <= (refill_land && !landing_passed && (item_single || item_pointer_single))
                               || walk_corrected
                               || free_single || qm_single;
            event_pulses[6] <= drain && drain_word[63:60] == ENTRY_LOST && drain_entry_lost;
            event_pulses[7] <= qm_double || free_double || truncate_valid;
        end
    end

    // Key and id of a queue fill, shared by the queue, the arrival compare
    // and the key copies
    wire [71:0] fill_key = direct_fill ? event_record[127:56]
                         : in_kind == CANCEL ? {fifo_word[127:112], 56'd0} : fifo_word[127:56];
    wire [23:0] fill_id = direct_fill ? event_record[55:32] : fifo_word[55:32];

    // Data registers without reset

    always @(posedge clk) begin : data
        integer j, k;
        if (queue_fill) begin
            queue_kind[queue_tail] <= direct_fill ? HEADER : in_kind;
            queue_key[queue_tail] <= fill_key;
            queue_wild[queue_tail] <= direct_fill ? 2'b00 : in_wild;
            queue_id[queue_tail] <= fill_id;
            queue_descriptor[queue_tail] <= direct_fill ? event_record[31:0] : fifo_word[31:0];
        end
        if (queue_fill && !direct_fill) begin
            queue_index[queue_tail] <= in_index;
            lookup_slot <= queue_tail;
        end
        lookup_held_slot <= lookup_slot;
        recheck_held_slot <= recheck_slot;

        // arrival and key copies for the match rows
        if (queue_fill) begin
            arrival_slot <= queue_tail;
            arrival_key <= fill_key;
            arrival_handle <= fill_id;
            arrival_cancel <= !direct_fill && in_kind == CANCEL;
        end
        for (j = 0; j < 8; j = j + 1)
            if (queue_fill && queue_tail == j[2:0]) begin
                copy_key[j * 72 +: 72] <= fill_key;
                copy_handle[j * 24 +: 24] <= fill_id;
                copy_cancel[j] <= !direct_fill && in_kind == CANCEL;
            end
        queue_rows <= queue_rows_next;
        if (loading)
            batch_slot <= load_slot;
        if (recheck_issue)
            recheck_slot <= recheck_pointer;

        if (loading)
            for (j = 0; j < 4; j = j + 1) begin
                batch_kind[j * 2 +: 2] <= queue_kind[load_slot[j * 3 +: 3]];
                batch_key[j * 72 +: 72] <= queue_key[load_slot[j * 3 +: 3]];
                batch_wild[j * 2 +: 2] <= queue_wild[load_slot[j * 3 +: 3]];
            end
        if (loading)
            batch_id[23:0] <= queue_id[load_slot[2:0]];
        if (phase == C0)
            batch_id[47:24] <= late_id;
        if (phase == C1)
            batch_id[71:48] <= late_id;
        if (phase == C2)
            batch_id[95:72] <= late_id;

        // Slot-indexed registers are read only in the stage after the one that
        // loads them, so they take the shift once, on the loading edge, and hold.
        for (k = 0; k < 4; k = k + 1) begin
            if (phase == C0)
                rows[k * 36 +: 36] <= {post_match[k * 4 +: 4], follow(batch_rows[k * 32 +: 32], shift)};
            if (phase == C1) begin
                first[k * 36 +: 36] <= {first_comb[k * 36 + 32 +: 4], follow(first_comb[k * 36 +: 32], shift)};
                second[k * 36 +: 36] <= {second_comb[k * 36 + 32 +: 4], follow(second_comb[k * 36 +: 32], shift)};
                any_first[k] <= usable[k * 36 +: 36] != 36'd0;
                any_second[k] <= second_comb[k * 36 +: 36] != 36'd0;
            end
            if (phase == C2)
                decided_pick[k * 36 +: 36] <= {pick[k * 36 + 32 +: 4], follow(pick[k * 36 +: 32], shift)};
        end
        if (phase == C2)
            early_picked <= picked[49:0];

        if (committing)
            staged_word <= commit_word;

        // append queue entries
        if (push)
            append_queue[append_write] <= push_entry;
        if (second_push)
            second_entry <= second_place;
        window_second_position <= second_position;
    end

endmodule
