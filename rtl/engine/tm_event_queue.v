// Event queue of the match engine. Events wait here in eight entries, behind
// the input FIFO or straight from the event port, until the loop commits them.
// Each entry keeps the filter count of a post, read again while headers are
// being stored, and its match row against window slots 0 to 30. The batch of
// every iteration is loaded from the queue head into the batch registers.

module tm_event_queue (
    input              clk,
    input              rst,

    // event port
    input              event_valid,
    output             event_ready,
    input  [2:0]       event_type,
    input  [127:0]     event_record,

    // filter lookups at the queue manager
    output             lookup_valid,
    input              lookup_ready,
    output [1:0]       lookup_filter,
    output [9:0]       lookup_index,
    input              lookup_zero,
    input              filter_unsafe,
    output             fill_lookup,
    output             recheck_issue,
    output             lookup_from_fifo,
    input              insert_pending,
    input              insert_push,

    // search unit
    input  [3:0]       search_state,
    input  [1:0]       search_wild,
    input  [9:0]       search_index,
    output             search_lookup,
    output             lookup_from_search,

    // window
    input  [31:0]      window_valid,
    input  [30:0]      shift,
    input  [97:0]      top_entry,
    input  [30:0]      arrival_match,
    output reg [71:0]  arrival_key,
    output reg [23:0]  arrival_handle,
    output reg         arrival_cancel,
    output reg         land_wanted,

    // loop
    input  [2:0]       phase,
    input              committing,
    input  [2:0]       decided_count,
    input              hold_load,
    input              near_full,
    output             loading,
    output [3:0]       load_available,
    output reg [3:0]   batch_valid,
    output reg [7:0]   batch_kind,
    output reg [287:0] batch_key,
    output reg [7:0]   batch_wild,
    output reg [95:0]  batch_id,
    // header order in the batch, found when the batch is loaded
    output reg [3:0]   is_header,
    output reg [3:0]   is_first_header,
    output reg [3:0]   is_second_header,
    output reg [127:0] batch_rows,
    output reg [3:0]   hit_behind_comb,
    output reg [3:0]   queue_zero_now,
    output reg [3:0]   queue_maybe_now,

    // event that ends the commit
    input  [1:0]       ending_position,
    output [71:0]      ending_key,
    output [1:0]       ending_wild,
    output [1:0]       ending_kind,
    output [31:0]      ending_descriptor,
    output [9:0]       ending_index,
    output [23:0]      ending_id
);

    localparam [1:0] HEADER = 2'd0;
    localparam [1:0] POST = 2'd1;
    localparam [1:0] CANCEL = 2'd2;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] C0 = 3'd1;
    localparam [2:0] C1 = 3'd2;
    localparam [2:0] C2 = 3'd3;
    localparam [2:0] C3 = 3'd4;

    localparam [3:0] SEARCH_LOOKUP = 4'd8;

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

    reg        lookup_pending;
    reg [2:0]  lookup_slot;
    reg        lookup_held;
    reg [2:0]  lookup_held_slot;

    assign fifo_take = fifo_valid && (!in_known || (queue_count != 4'd8 && lookup_ready));

    // A header that finds the input FIFO empty is written into the event
    // queue straight from the event port. Only headers take this path,
    // because they need no filter lookup, so the hash stays behind the FIFO
    // register.
    assign direct_fill = event_valid && event_ready && fifo_empty && event_type == 3'd1
                         && queue_count != 4'd8 && lookup_ready;
    wire       queue_fill = (fifo_take && in_known) || direct_fill;
    wire [2:0] queue_tail = queue_head + queue_count[2:0];
    assign     fill_lookup = fifo_take && in_known && in_kind == POST;
    // The filters read at the lookup index in every cycle and nothing issues
    // while they are busy, so the index select leaves out the ready and
    // safety terms that every lookup shares.
    assign     lookup_from_fifo = fifo_valid && in_known && in_kind == POST && queue_count != 4'd8;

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
    assign     search_lookup = search_state == SEARCH_LOOKUP && !fill_lookup && lookup_ready && !unsafe_now;
    assign     lookup_from_search = search_state == SEARCH_LOOKUP;
    assign     recheck_issue = !fill_lookup && lookup_ready && !unsafe_now && search_state != SEARCH_LOOKUP
                               && {1'b0, recheck_offset} < queue_count
                               && queue_maybe[recheck_pointer] && queue_kind[recheck_pointer] == POST;
    wire [2:0] recheck_held_offset = recheck_held_slot - queue_head;
    wire       recheck_live = {1'b0, recheck_held_offset} < queue_count
                              && !(queue_fill && queue_tail == recheck_held_slot);

    // lookup port
    assign lookup_valid = fill_lookup || recheck_issue || search_lookup;
    assign lookup_filter = lookup_from_fifo ? in_wild : lookup_from_search ? search_wild : queue_wild[recheck_pointer];
    assign lookup_index = lookup_from_fifo ? in_index : lookup_from_search ? search_index : queue_index[recheck_pointer];

    // Batch load

    assign      loading = (phase == IDLE && queue_count != 4'd0) || (phase == C3 && !hold_load);
    wire [2:0]  load_advance = phase == C3 ? decided_count : 3'd0;
    wire [2:0]  load_base = queue_head + load_advance;
    assign      load_available = queue_count - {1'b0, load_advance};
    reg  [3:0]  load_valid;
    reg  [3:0]  load_header;
    reg  [3:0]  load_first;
    reg  [3:0]  load_second;
    reg         load_seen_one;
    reg         load_seen_two;
    reg  [11:0] load_slot;
    reg  [11:0] head_slot;
    reg  [11:0] batch_slot;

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

    // Event that entered the queue in the previous cycle
    reg          arrival_valid;
    reg  [2:0]   arrival_slot;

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

    // filter counts of the head entries
    always @* begin : head_counts
        integer k;
        for (k = 0; k < 4; k = k + 1) begin
            queue_maybe_now[k] = queue_maybe[head_slot[k * 3 +: 3]];
            queue_zero_now[k] = queue_zero[head_slot[k * 3 +: 3]] && !queue_maybe_now[k];
        end
    end

    // Ending event of a commit
    assign      ending_key = batch_key[ending_position * 72 +: 72];
    assign      ending_wild = batch_wild[ending_position * 2 +: 2];
    // The descriptor is needed only here, so it is read from the event queue,
    // where the batch stays until its commit.
    wire [2:0]  ending_slot = queue_head + {1'b0, ending_position};
    assign      ending_descriptor = queue_descriptor[ending_slot];
    assign      ending_index = queue_index[ending_slot];
    assign      ending_kind = batch_kind[ending_position * 2 +: 2];

    // The ids of positions 1 to 3 are first used at the commit, so they are
    // read one per stage through a single port of the event queue. Position
    // 0 is loaded with the batch, because a cancel compares its handle in C0.
    // In C3 the same port reads the id of the ending event.
    wire [2:0]  stage_slot = phase == C0 ? batch_slot[5:3] : phase == C1 ? batch_slot[8:6] : batch_slot[11:9];
    wire [2:0]  late_slot = phase == C3 ? ending_slot : stage_slot;
    wire [23:0] late_id = queue_id[late_slot];
    assign      ending_id = late_id;

    // Registers

    always @(posedge clk) begin : control
        if (rst) begin
            queue_head <= 3'd0;
            queue_count <= 4'd0;
            arrival_valid <= 1'b0;
            land_wanted <= 1'b0;
            queue_zero <= 8'd0;
            queue_maybe <= 8'd0;
            lookup_pending <= 1'b0;
            lookup_held <= 1'b0;
            recheck_pointer <= 3'd0;
            recheck_pending <= 1'b0;
            recheck_held <= 1'b0;
            batch_valid <= 4'b0000;
        end else begin
            // event queue
            arrival_valid <= queue_fill;
            // compaction moves holes to the top, so slot 28 empty means four free
            land_wanted <= queued_miss || !window_valid[28];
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

            if (loading) begin
                batch_valid <= load_valid;
                is_header <= load_header;
                is_first_header <= load_first;
                is_second_header <= load_second;
            end
        end
    end

    // Key and id of a queue fill, shared by the queue, the arrival compare
    // and the key copies
    wire [71:0] fill_key = direct_fill ? event_record[127:56]
                         : in_kind == CANCEL ? {fifo_word[127:112], 56'd0} : fifo_word[127:56];
    wire [23:0] fill_id = direct_fill ? event_record[55:32] : fifo_word[55:32];

    // Data registers without reset

    always @(posedge clk) begin : data
        integer j;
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
    end

endmodule
