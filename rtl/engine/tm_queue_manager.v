// Unexpected-queue manager of one engine. Headers are kept on chip in arrival
// order in a linked list with SEC-DED, and four counting filters count them by
// key. A scan for a post walks the list oldest first, removes the first header
// that matches and decrements its counters. The spill path is not built yet,
// so its request port is held idle and capacity is the 1,024 on-chip headers.

module tm_queue_manager (
    input              clk,
    input              rst,

    input              insert_valid,
    output             insert_ready,
    input  [127:0]     insert_header,

    input              lookup_valid,
    output             lookup_ready,
    input  [1:0]       lookup_filter,
    input  [9:0]       lookup_index,
    output             lookup_zero,
    output             filter_unsafe,

    input              scan_valid,
    output             scan_ready,
    input  [71:0]      scan_key,
    input              scan_any_source,
    input              scan_any_tag,
    output reg         scan_done,
    output reg         scan_hit,
    output reg [23:0]  scan_sequence,

    output             lost_valid,
    input              lost_ready,
    output [23:0]      lost_sequence,

    output [10:0]      count,
    output             full,
    output             ecc_single,
    output             ecc_double,

    output             spill_request_valid,
    input              spill_request_ready,
    output             spill_request_write,
    output [14:0]      spill_request_index,
    output             spill_request_epoch,
    output [143:0]     spill_request_data,
    input              spill_response_valid,
    input  [14:0]      spill_response_index,
    input              spill_response_epoch,
    input  [143:0]     spill_response_data
);

    // Spill path, held idle

    assign spill_request_valid = 1'b0;
    assign spill_request_write = 1'b0;
    assign spill_request_index = 15'd0;
    assign spill_request_epoch = 1'b0;
    assign spill_request_data = 144'd0;
    wire spill_unused = &{spill_request_ready, spill_response_valid, spill_response_index,
                          spill_response_epoch, spill_response_data};

    // Insert queue

    reg [127:0] insert_queue [0:1];
    reg         insert_read;
    reg         insert_write;
    reg [1:0]   insert_count;

    wire        list_append_ready;
    wire [10:0] list_count;

    assign insert_ready = !rst && insert_count != 2'd2;
    wire push_insert = insert_valid && insert_ready;
    wire [127:0] insert_head = insert_queue[insert_read];

    // Filter updates

    reg [40:0] update_queue [0:3];
    reg [1:0]  update_read;
    reg [1:0]  update_write;
    reg [2:0]  update_count;
    wire       update_ready;
    wire       update_room = update_count != 3'd4;

    wire [9:0] insert_full, insert_source, insert_tag, insert_context;
    tm_filter_hash insert_hash (
        .context_id(insert_head[127:112]),
        .source(insert_head[111:88]),
        .tag(insert_head[87:56]),
        .index_full(insert_full),
        .index_source(insert_source),
        .index_tag(insert_tag),
        .index_context(insert_context)
    );

    localparam SCAN_IDLE = 2'd0;
    localparam SCAN_WAIT = 2'd1;
    localparam SCAN_WALK = 2'd2;
    localparam SCAN_FLUSH = 2'd3;

    reg [1:0] scan_state;

    wire store_insert = insert_count != 2'd0 && list_append_ready && update_room
                        && (scan_state == SCAN_IDLE || scan_state == SCAN_WAIT);

    // Scan pipeline: taken item, then item with its match result

    reg [71:0] key;
    reg        any_source;
    reg        any_tag;

    wire        item_valid;
    wire [9:0]  item_index;
    wire [127:0] item_data;
    wire        item_single, item_double, item_last;
    wire [9:0]  item_next;
    wire        item_pointer_single, item_pointer_double;
    wire        walk_done;

    reg         taken_valid;
    reg [9:0]   taken_index;
    reg [127:32] taken_data;
    reg         taken_single, taken_double, taken_pointer_single, taken_pointer_double;
    reg [9:0]   taken_next;

    reg         judged_valid;
    reg         judged_match;
    reg [9:0]   judged_index;
    reg [127:32] judged_data;
    reg         judged_single, judged_double, judged_pointer_single, judged_pointer_double;
    reg [9:0]   judged_next;

    reg         previous_valid;
    reg [9:0]   previous_index;
    reg [10:0]  kept;

    wire judged_lost = judged_valid && judged_double;
    wire judged_hit = judged_valid && !judged_double && judged_match;
    wire judged_pass = judged_valid && !judged_double && !judged_match;

    wire [9:0] judged_full, judged_source, judged_tag, judged_context;
    tm_filter_hash judged_hash (
        .context_id(judged_data[127:112]),
        .source(judged_data[111:88]),
        .tag(judged_data[87:56]),
        .index_full(judged_full),
        .index_source(judged_source),
        .index_tag(judged_tag),
        .index_context(judged_context)
    );

    wire filter_unsafe_raw;

    wire stall = (judged_lost && !lost_ready) || (judged_hit && !update_room);
    wire walking = scan_state == SCAN_WALK && !judged_hit;
    wire take_item = walking && item_valid && !stall;

    wire remove_now = !stall && (judged_lost || judged_hit);
    wire truncate_now = !stall && judged_pass && judged_pointer_double;

    assign lost_valid = judged_lost;
    assign lost_sequence = judged_data[55:32];

    // Filter update queue: increments from inserts, decrements from hits

    wire        push_update = store_insert || (judged_hit && !stall);
    wire [40:0] update_entry = store_insert ? {1'b1, insert_context, insert_tag, insert_source, insert_full}
                                            : {1'b0, judged_context, judged_tag, judged_source, judged_full};
    wire [40:0] update_head = update_queue[update_read];
    wire        pop_update = update_count != 3'd0 && update_ready;

    tm_counting_filters filters (
        .clk(clk),
        .rst(rst),
        .lookup_valid(lookup_valid),
        .lookup_ready(lookup_ready),
        .lookup_filter(lookup_filter),
        .lookup_index(lookup_index),
        .lookup_zero(lookup_zero),
        .update_valid(update_count != 3'd0),
        .update_ready(update_ready),
        .update_increment(update_head[40]),
        .update_index(update_head[39:0]),
        .unsafe(filter_unsafe_raw)
    );

    // Increments still queued count as unsafe too.
    assign filter_unsafe = filter_unsafe_raw || insert_count != 2'd0;

    // Header list

    reg walk_start;
    wire free_single_unused;
    wire tail_held_unused;
    wire free_double;

    tm_linked_list #(.DATA_WIDTH(128), .CHECK_WIDTH(9), .ADDR_WIDTH(10)) list (
        .clk(clk),
        .rst(rst),
        .append_valid(store_insert),
        .append_ready(list_append_ready),
        .append_data(insert_head),
        .append_flip(2'b00),
        .walk_start(walk_start),
        .walk_enable(walking),
        .item_valid(item_valid),
        .item_ready(take_item),
        .item_index(item_index),
        .item_data(item_data),
        .item_single(item_single),
        .item_double(item_double),
        .item_next(item_next),
        .item_last(item_last),
        .item_pointer_single(item_pointer_single),
        .item_pointer_double(item_pointer_double),
        .walk_done(walk_done),
        .remove_valid(remove_now),
        .remove_index(judged_index),
        .remove_has_previous(previous_valid),
        .remove_previous(previous_index),
        .remove_next(judged_next),
        .truncate_valid(truncate_now),
        .truncate_index(judged_index),
        .truncate_count(kept + 11'd1),
        .count(list_count),
        .free_single(free_single_unused),
        .free_double(free_double),
        .tail_held(tail_held_unused)
    );

    wire item_last_unused = item_last;
    wire [31:0] descriptor_unused = item_data[31:0];

    assign count = list_count + {9'd0, insert_count};
    assign full = count >= 11'd1024;
    assign scan_ready = !rst && scan_state == SCAN_IDLE;

    assign ecc_single = !stall && judged_valid && (judged_single || judged_pointer_single);
    assign ecc_double = (remove_now && judged_lost) || truncate_now || free_double;

    // The match rule, with the post's wildcards
    wire taken_match = taken_data[127:112] == key[71:56]
                       && (any_source || taken_data[111:88] == key[55:32])
                       && (any_tag || taken_data[87:56] == key[31:0]);

    always @(posedge clk) begin
        if (rst) begin
            insert_read <= 1'b0;
            insert_write <= 1'b0;
            insert_count <= 2'd0;
            update_read <= 2'd0;
            update_write <= 2'd0;
            update_count <= 3'd0;
            scan_state <= SCAN_IDLE;
            walk_start <= 1'b0;
            taken_valid <= 1'b0;
            judged_valid <= 1'b0;
            scan_done <= 1'b0;
            scan_hit <= 1'b0;
        end else begin
            if (push_insert)
                insert_write <= !insert_write;
            if (store_insert)
                insert_read <= !insert_read;
            insert_count <= insert_count + {1'b0, push_insert} - {1'b0, store_insert};

            if (push_update)
                update_write <= update_write + 1'b1;
            if (pop_update)
                update_read <= update_read + 1'b1;
            update_count <= update_count + {2'b00, push_update} - {2'b00, pop_update};

            walk_start <= 1'b0;
            scan_done <= 1'b0;

            case (scan_state)
                SCAN_IDLE:
                    if (scan_valid) begin
                        scan_state <= SCAN_WAIT;
                    end
                SCAN_WAIT:
                    if (insert_count == 2'd0) begin
                        walk_start <= 1'b1;
                        scan_state <= SCAN_WALK;
                    end
                SCAN_WALK:
                    if (judged_hit && !stall) begin
                        scan_done <= 1'b1;
                        scan_hit <= 1'b1;
                        scan_sequence <= judged_data[55:32];
                        scan_state <= SCAN_FLUSH;
                    end else if (!walk_start && walk_done && !item_valid && !taken_valid && !judged_valid) begin
                        scan_done <= 1'b1;
                        scan_hit <= 1'b0;
                        scan_state <= SCAN_FLUSH;
                    end
                default: begin
                    walk_start <= 1'b1;
                    scan_state <= SCAN_IDLE;
                end
            endcase

            if (walk_start || scan_state != SCAN_WALK || (judged_hit && !stall)) begin
                taken_valid <= 1'b0;
                judged_valid <= 1'b0;
            end else if (!stall) begin
                taken_valid <= take_item;
                judged_valid <= taken_valid;
            end

            if (walk_start) begin
                previous_valid <= 1'b0;
                kept <= 11'd0;
            end else if (!stall && judged_pass) begin
                previous_valid <= 1'b1;
                previous_index <= judged_index;
                kept <= kept + 11'd1;
            end
        end

        if (push_insert)
            insert_queue[insert_write] <= insert_header;
        if (push_update)
            update_queue[update_write] <= update_entry;

        if (scan_valid && scan_ready) begin
            key <= scan_key;
            any_source <= scan_any_source;
            any_tag <= scan_any_tag;
        end

        if (!stall) begin
            taken_index <= item_index;
            taken_data <= item_data[127:32];
            taken_single <= item_single;
            taken_double <= item_double;
            taken_pointer_single <= item_pointer_single;
            taken_pointer_double <= item_pointer_double;
            taken_next <= item_next;

            judged_match <= taken_match;
            judged_index <= taken_index;
            judged_data <= taken_data;
            judged_single <= taken_single;
            judged_double <= taken_double;
            judged_pointer_single <= taken_pointer_single;
            judged_pointer_double <= taken_pointer_double;
            judged_next <= taken_next;
        end
    end

endmodule
