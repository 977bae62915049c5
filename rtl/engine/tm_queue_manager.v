// Unexpected-queue manager of one engine. The oldest 1,024 headers are kept
// on chip in a SEC-DED linked list and newer ones in a ring of 32,768 records
// in the SRAM, so the chip always holds the oldest. One sequencer does one
// job at a time (store a header, scan the list and then the ring for a post,
// pass over deleted records at the ring head, return the head record to chip,
// or one step of compaction), and four counting filters count every stored
// header by key.

module tm_queue_manager #(
    parameter RING_BITS = 15,
    parameter COUNT_WIDTH = 11
) (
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
    output reg         scan_corrected,

    output             lost_valid,
    input              lost_ready,
    output [23:0]      lost_sequence,

    output [COUNT_WIDTH-1:0] count,
    output             full,
    output             nearly_full,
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

    localparam [RING_BITS:0] RING = 1 << RING_BITS;
    localparam [RING_BITS:0] HALF = 1 << (RING_BITS - 1);
    localparam [RING_BITS:0] CATCH_UP = 16;
    localparam [15:0] CAPACITY = 16'd1024 + {{(15 - RING_BITS){1'b0}}, RING};
    localparam [10:0] RETURN_GROUP = 11'd8;

    localparam [1:0] READ_RETURN = 2'd1;
    localparam [1:0] READ_SCAN = 2'd2;
    localparam [1:0] READ_MOVE = 2'd3;

    localparam [4:0] IDLE = 5'd0;
    localparam [4:0] INTAKE_MARK = 5'd1;
    localparam [4:0] CHIP_WALK = 5'd2;
    localparam [4:0] CHIP_FLUSH = 5'd3;
    localparam [4:0] RING_SCAN = 5'd4;
    localparam [4:0] RING_DRAIN = 5'd5;
    localparam [4:0] RING_TAKE = 5'd6;
    localparam [4:0] RING_LOST = 5'd8;
    localparam [4:0] RING_DELETE = 5'd9;
    localparam [4:0] HEAD_FIND = 5'd10;
    localparam [4:0] RETURN_READ = 5'd11;
    localparam [4:0] RETURN_LOST = 5'd13;
    localparam [4:0] MOVE_FIND = 5'd14;
    localparam [4:0] MOVE_READ = 5'd15;
    localparam [4:0] MOVE_WAIT = 5'd16;
    localparam [4:0] MOVE_WRITE = 5'd17;
    localparam [4:0] MOVE_LIVE = 5'd18;
    localparam [4:0] MOVE_DEAD = 5'd19;

    reg [4:0] job;
    reg       walk_start;

    // Insert queue

    // Two entries are cheaper in flip-flops than in distributed RAM.
    (* ram_style = "logic" *)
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

    // Ring state
    // Positions carry a wrap bit. The ring holds head to tail. While it is
    // compacted, live records are copied down from move_read to move_write,
    // and everything between the two is marked deleted.

    reg [RING_BITS:0] head;
    reg [RING_BITS:0] tail;
    reg [RING_BITS:0] live;
    reg               head_checked;
    reg               compacting;
    reg               turn_owed;
    reg [RING_BITS:0] move_write;
    reg [RING_BITS:0] move_read;
    reg [RING_BITS:0] found_position;

    wire [RING_BITS:0] head_limit = compacting ? move_write : tail;

    // Ring status, registered (see Next ring state)
    reg head_at_tail;
    reg ring_full;
    reg head_open;
    reg was_idle;
    reg compact_due;
    reg chasing_tail;
    reg group_room;
    reg ring_fits;

    wire ring_empty = head_at_tail && !compacting;
    wire ring_room = !ring_full;

    // Deleted map

    reg                map_valid;
    reg                map_walk;
    reg                map_deleted;
    reg  [RING_BITS:0] map_position;
    reg  [RING_BITS:0] map_limit;
    wire               map_ready;
    wire               map_done;
    wire               map_found;
    wire [RING_BITS:0] map_result;

    tm_spill_map #(.RING_BITS(RING_BITS)) map (
        .clk(clk),
        .rst(rst),
        .op_valid(map_valid),
        .op_ready(map_ready),
        .op_walk(map_walk),
        .op_deleted(map_deleted),
        .op_position(map_position),
        .op_limit(map_limit),
        .done_valid(map_done),
        .done_found(map_found),
        .done_position(map_result)
    );

    // Request log and spill port

    reg          log_valid;
    reg          log_write;
    reg  [1:0]   log_kind;
    reg  [14:0]  log_index;
    reg  [143:0] log_data;
    wire         log_ready;
    wire         answer_valid;
    wire [1:0]   answer_kind;
    wire [14:0]  answer_index;
    wire [143:0] answer_data;
    wire         restarted;
    wire [4:0]   log_stored;

    tm_spill_log log (
        .clk(clk),
        .rst(rst),
        .add_valid(log_valid),
        .add_ready(log_ready),
        .add_write(log_write),
        .add_kind(log_kind),
        .add_index(log_index),
        .add_data(log_data),
        .answer_valid(answer_valid),
        .answer_kind(answer_kind),
        .answer_index(answer_index),
        .answer_data(answer_data),
        .restarted(restarted),
        .stored(log_stored),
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

    wire log_unused = &{answer_index, restarted, log_stored};

    // Compare with a constant, from bit logic. Synthesis puts a compare
    // written with >= on a carry chain, which costs two cells per two bits.
    function at_least(input [15:0] value, input [15:0] limit);
        integer b;
        reg greater, equal;
        begin
            greater = 1'b0;
            equal = 1'b1;
            for (b = 15; b >= 0; b = b - 1) begin
                greater = greater | (equal & value[b] & !limit[b]);
                equal = equal & (value[b] == limit[b]);
            end
            at_least = greater | equal;
        end
    endfunction

    function [14:0] ring_index(input [RING_BITS-1:0] position);
        begin
            ring_index = 15'd0;
            ring_index[RING_BITS-1:0] = position;
        end
    endfunction

    // Record code
    // The list and the ring keep the same record, the header with one code
    // per half, so a header is encoded once and a returned record is copied
    // as read. Only the sequencer reads either, and never both in one cycle:
    // ring answers come only for reads of a ring job, and the list is read
    // only by the walk. So one decoder pair serves both.

    wire [7:0] check_low, check_high;
    secded_encode #(.DATA_WIDTH(64), .CHECK_WIDTH(8)) encode_low (
        .data(insert_head[63:0]),
        .check(check_low)
    );
    secded_encode #(.DATA_WIDTH(64), .CHECK_WIDTH(8)) encode_high (
        .data(insert_head[127:64]),
        .check(check_high)
    );
    wire [143:0] insert_record = {check_high, check_low, insert_head};

    wire [143:0] item_data;
    wire [143:0] record_read = job == CHIP_WALK ? item_data : answer_data;
    wire [127:0] record_header;
    wire         single_low, double_low, single_high, double_high;
    secded_decode #(.DATA_WIDTH(64), .CHECK_WIDTH(8)) decode_low (
        .data(record_read[63:0]),
        .check(record_read[135:128]),
        .corrected(record_header[63:0]),
        .single_error(single_low),
        .double_error(double_low)
    );
    secded_decode #(.DATA_WIDTH(64), .CHECK_WIDTH(8)) decode_high (
        .data(record_read[127:64]),
        .check(record_read[143:136]),
        .corrected(record_header[127:64]),
        .single_error(single_high),
        .double_error(double_high)
    );
    wire record_double = double_low || double_high;
    wire record_single = (single_low || single_high) && !record_double;

    // Ring record as answered, judged a cycle later. Its decoded header is
    // held in the walk's taken registers, which take the decoder's output in
    // every cycle outside a list walk.

    reg               ring_valid;
    reg [143:0]       ring_raw;

    // Records written go to the list or the ring: a new header while the
    // sequencer is idle, a ring record as read in a return or a compaction move.
    wire [143:0] record_out = job == IDLE ? insert_record : ring_raw;
    reg [RING_BITS:0] ring_position;

    // The answer carries the ring index, and the wrap bit follows from the head.
    wire [RING_BITS:0] answer_position = {head[RING_BITS] ^ (answer_index[RING_BITS-1:0] < head[RING_BITS-1:0]),
                                          answer_index[RING_BITS-1:0]};

    // Ring scan
    // Reads of the live records from the cursor on are issued ahead, up to
    // eight, and judged in order as they are answered. The first match or
    // lost record stops the scan, and the reads behind it are drained.

    reg [RING_BITS:0] scan_cursor;
    reg [3:0]         scan_outstanding;
    reg               scan_walking;
    reg               scan_exhausted;
    reg               scan_stop;
    reg               read_pending;
    reg [RING_BITS-1:0] read_position;
    reg               found_hit;

    // Return group
    // Up to eight live records from the ring head are read ahead with the
    // scan's cursor and appended to the list tail in order. The head moves
    // past each record as it is appended, so a group cut short by a lost
    // record, or by a list that cannot take one, leaves the rest in the ring.
    reg [3:0] return_quota;
    reg [3:0] return_found;
    reg       return_valid;
    reg       return_stop;
    reg       return_lost;

    // Scan of the on-chip list: taken item, then item with its match result

    reg        scan_busy;
    reg        scan_pending;
    reg [71:0] key;
    reg        any_source;
    reg        any_tag;

    wire        item_valid;
    wire [9:0]  item_index;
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
    // The list walk loads the judged header in its own job only, so a ring
    // record that stops a scan or a return group is held there too, for its
    // sequence, its corrected flag and the decrement of its counters.
    reg [127:32] judged_data;
    reg         judged_single, judged_double, judged_pointer_single, judged_pointer_double;
    reg [9:0]   judged_next;

    reg         previous_valid;
    reg [9:0]   previous_index;
    reg [10:0]  kept;

    wire judged_lost = judged_valid && judged_double;
    wire judged_hit = judged_valid && !judged_double && judged_match;
    wire judged_pass = judged_valid && !judged_double && !judged_match;

    wire filter_unsafe_raw;

    wire stall = (judged_lost && !lost_ready) || (judged_hit && !update_room);
    wire walking = job == CHIP_WALK && !judged_hit;
    wire take_item = walking && item_valid && !stall;

    wire remove_now = !stall && (judged_lost || judged_hit);
    wire truncate_now = !stall && judged_pass && judged_pointer_double;

    // Lost headers, from the list walk or from a ring read

    wire ring_lost = job == RING_LOST || job == RETURN_LOST;
    wire ring_lost_taken = ring_lost && lost_ready;

    assign lost_valid = judged_lost || ring_lost;
    assign lost_sequence = judged_data[55:32];

    // Job choice

    // After each scan the ring jobs get one turn before the next scan, so
    // that back-to-back posts cannot hold off returns or compaction.
    wire idle = job == IDLE && !walk_start;
    // A store that waits for a full ring needs a return at once, because the
    // posts that free chip places are queued behind its header.
    wire [10:0] list_room = 11'd1024 - list_count;
    wire store_blocked = insert_count != 2'd0 && !ring_room;
    wire return_possible = head_checked && head_open && list_append_ready && !log_valid
                           && (group_room || store_blocked || ring_fits);
    wire background = (!head_checked && head_open) || return_possible || (!compacting && compact_due)
                      || (compacting && !log_valid);
    wire start_scan = idle && scan_pending && insert_count == 2'd0 && !(turn_owed && background);
    wire store_chip = idle && insert_count != 2'd0 && update_room && ring_empty && list_append_ready;
    // Compaction copies new records as fast as they are stored, so it could
    // chase the tail for ever. Stores wait while it is within 16 records of
    // the tail, which bounds that wait to 16 copies.
    wire catching_up = compacting && chasing_tail;
    wire store_ring = idle && insert_count != 2'd0 && update_room && !log_valid && ring_room && !catching_up
                      && !(ring_empty && list_append_ready);
    wire store_insert = store_chip || store_ring;
    wire start_head = idle && !store_insert && !start_scan && !head_checked && head_open;
    wire start_return = idle && !store_insert && !start_scan && !start_head && return_possible;
    wire start_compact = idle && !store_insert && !start_scan && !start_head && !start_return && !compacting
                         && was_idle && compact_due && !log_valid;
    wire step_compact = idle && !store_insert && !start_scan && !start_head && !start_return && compacting
                        && !log_valid;

    // A returned header joins the list tail, a lost one is passed over.
    wire return_append = job == RETURN_READ && return_valid && !return_stop && !taken_double && list_append_ready;

    wire ring_judged = job == RING_SCAN && ring_valid && !scan_stop;
    wire ring_take = job == RING_TAKE && update_room;

    wire scan_read_add = job == RING_SCAN && read_pending && !scan_stop && !log_valid && scan_outstanding != 4'd8;
    // The next walk starts in the cycle that the last one finds its record,
    // so the map gives one live record every three cycles, about the rate of
    // the SRAM. A record found while the read before it still waits is
    // found again by a later walk.
    wire scan_capture = job == RING_SCAN && scan_walking && map_done && map_found
                        && (!read_pending || scan_read_add);
    wire scan_walk_start = job == RING_SCAN && !scan_stop && !scan_exhausted && !map_valid && map_ready
                           && (scan_capture || (!scan_walking && (!read_pending || scan_read_add)));
    wire scan_answer = answer_valid && answer_kind == READ_SCAN;

    wire return_read_add = job == RETURN_READ && read_pending && !return_stop && !log_valid && scan_outstanding != 4'd8;
    wire return_capture = job == RETURN_READ && scan_walking && map_done && map_found && !return_stop
                          && (!read_pending || return_read_add);
    wire [3:0] return_found_next = return_found + {3'd0, return_capture};
    wire return_walk_start = job == RETURN_READ && !return_stop && !scan_exhausted && !map_valid && map_ready
                             && return_found_next != return_quota
                             && (return_capture || (!scan_walking && (!read_pending || return_read_add)));
    wire return_answer = answer_valid && answer_kind == READ_RETURN;
    wire return_done = job == RETURN_READ && !scan_walking && !map_valid && scan_outstanding == 4'd0
                       && !return_valid && !log_valid
                       && (return_stop || ((scan_exhausted || return_found == return_quota) && !read_pending));

    // Filter update queue: increments from stores, decrements from hits

    wire        push_update = store_insert || (judged_hit && !stall) || ring_take;
    wire [72:0] update_entry = store_insert ? {1'b1, insert_head[127:56]} : {1'b0, judged_data[127:56]};

    // One hash serves stores and removals, as they join the queue.
    wire [9:0] update_full, update_source, update_tag, update_context;
    tm_filter_hash update_hash (
        .context_id(update_entry[71:56]),
        .source(update_entry[55:32]),
        .tag(update_entry[31:0]),
        .index_full(update_full),
        .index_source(update_source),
        .index_tag(update_tag),
        .index_context(update_context)
    );
    wire [40:0] update_hashed = {update_entry[72], update_context, update_tag, update_source, update_full};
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

    wire tail_held_unused;
    wire free_single, free_double;

    tm_linked_list #(.DATA_WIDTH(144), .CHECK_WIDTH(8), .ADDR_WIDTH(10), .CODED(0)) list (
        .clk(clk),
        .rst(rst),
        .append_valid(store_chip || return_append),
        .append_ready(list_append_ready),
        .append_data(record_out),
        .append_flip(2'b00),
        .walk_start(walk_start),
        .walk_resume(1'b0),
        .resume_cursor(10'd0),
        .resume_skip(11'd0),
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
        .free_single(free_single),
        .free_double(free_double),
        .tail_held(tail_held_unused)
    );

    wire item_last_unused = item_last;
    wire item_check_unused = item_single || item_double;
    wire [31:0] descriptor_unused = record_header[31:0];

    // Occupancy
    // The engine takes its store or overflow decision from registers only, so
    // the total is kept in a register of its own, next to two flags compared
    // on its next value: at capacity, and one place short of it. Moves between
    // the insert queue, the list and the ring leave the total as it is.

    reg  [15:0] stored;
    reg         at_capacity;
    reg         one_short;

    wire        arrive = push_insert;
    wire        leave = remove_now || ring_take || ring_lost_taken;
    wire [10:0] beyond_kept = list_count - kept - 11'd1;
    wire [15:0] stored_drop = truncate_now ? {5'd0, beyond_kept} : {15'd0, leave};
    wire [15:0] stored_next = stored + {15'd0, arrive} - stored_drop;

    assign full = at_capacity;
    assign nearly_full = one_short;

    generate
        if (COUNT_WIDTH == 16) begin : exact_count
            assign count = stored;
        end else begin : saturated_count
            localparam [15:0] TOP = 16'd1 << (COUNT_WIDTH - 1);
            wire [15:0] shown = at_capacity ? TOP
                              : one_short ? TOP - 16'd1
                              : stored >= TOP - 16'd2 ? TOP - 16'd2
                              : stored;
            assign count = shown[COUNT_WIDTH-1:0];
            wire shown_unused = |shown[15:COUNT_WIDTH];
        end
    endgenerate

    assign scan_ready = !rst && !scan_busy;

    // Returned and moved records are copied as read, so their errors are
    // counted where they are used.
    wire ring_single_seen = answer_valid && answer_kind == READ_SCAN && record_single;
    // The free-list count comes a cycle late, because free_single is decided
    // with the next store and would otherwise lengthen that path.
    reg free_single_seen;
    always @(posedge clk)
        free_single_seen <= !rst && free_single;

    assign ecc_single = (!stall && judged_valid && (judged_single || judged_pointer_single)) || ring_single_seen
                        || free_single_seen;
    assign ecc_double = (remove_now && judged_lost) || truncate_now || free_double || ring_lost_taken;

    // The match rule, with the post's wildcards
    wire taken_match = taken_data[127:112] == key[71:56]
                       && (any_source || taken_data[111:88] == key[55:32])
                       && (any_tag || taken_data[87:56] == key[31:0]);

    // Ring records that stop a scan or a return group
    wire ring_found = ring_judged && (taken_double || taken_match);
    wire group_lost = job == RETURN_READ && return_valid && !return_stop && taken_double;

    // Next ring state
    // Head, tail, live count and the compaction positions are written as next
    // values, in two parts: the steps of a running job, and the jobs that
    // start from idle. Every job that starts from idle leaves idle for a cycle
    // at least, so the status flags that choose the next job are registered
    // from the job steps alone and are exact in every idle cycle. That keeps
    // the choice of a job off the ring's adders and compares.

    reg [RING_BITS:0] head_step;
    reg [RING_BITS:0] tail_step;
    reg [RING_BITS:0] live_step;
    reg               compacting_step;
    reg [RING_BITS:0] move_write_step;
    reg [RING_BITS:0] move_read_step;

    always @(*) begin
        head_step = head;
        tail_step = tail;
        live_step = live;
        compacting_step = compacting;
        move_write_step = move_write;
        move_read_step = move_read;

        case (job)
            RING_TAKE:
                if (ring_take)
                    live_step = live - 1'b1;
            RING_LOST:
                if (lost_ready)
                    live_step = live - 1'b1;
            HEAD_FIND:
                if (map_done)
                    head_step = map_result;
            RETURN_READ:
                if (return_append) begin
                    head_step = ring_position + 1'b1;
                    live_step = live - 1'b1;
                end
            RETURN_LOST:
                if (lost_ready) begin
                    head_step = found_position + 1'b1;
                    live_step = live - 1'b1;
                end
            MOVE_FIND:
                if (map_done) begin
                    if (!map_found) begin
                        tail_step = move_write;
                        compacting_step = 1'b0;
                    end else if (map_result == move_write) begin
                        move_write_step = move_write + 1'b1;
                        move_read_step = map_result + 1'b1;
                    end else begin
                        move_read_step = map_result;
                    end
                end
            MOVE_DEAD:
                if (map_done) begin
                    move_write_step = move_write + 1'b1;
                    move_read_step = move_read + 1'b1;
                end
            default: ;
        endcase
    end

    wire [RING_BITS:0] head_next = head_step;
    wire [RING_BITS:0] tail_next = store_ring ? tail + 1'b1 : tail_step;
    wire [RING_BITS:0] live_next = store_ring ? live + 1'b1 : live_step;
    wire               compacting_next = start_compact || compacting_step;
    wire [RING_BITS:0] move_write_next = start_compact ? head : move_write_step;
    wire [RING_BITS:0] move_read_next = start_compact ? head : move_read_step;

    // Flags from the job steps
    wire [RING_BITS:0] limit_step = compacting_step ? move_write_step : tail_step;
    wire               same_index = head_step[RING_BITS-1:0] == tail_step[RING_BITS-1:0];
    wire [RING_BITS:0] unread_step = tail_step - move_read_step;

    // Flags from the present state, one cycle old. They are used as they are
    // only where a late answer costs a cycle and nothing else (returns and the
    // scan's turn), and the start of compaction waits for the second idle
    // cycle in a row, when nothing has changed since they were taken.
    wire [RING_BITS:0] occupied = tail - head;
    wire [RING_BITS:0] dead = occupied - live;

    always @(posedge clk) begin
        if (rst) begin
            head_at_tail <= 1'b1;
            ring_full <= 1'b0;
            head_open <= 1'b0;
            was_idle <= 1'b0;
            compact_due <= 1'b0;
            chasing_tail <= 1'b1;
            group_room <= 1'b1;
            ring_fits <= 1'b1;
        end else begin
            head_at_tail <= same_index && head_step[RING_BITS] == tail_step[RING_BITS];
            ring_full <= same_index && head_step[RING_BITS] != tail_step[RING_BITS];
            head_open <= head_step != limit_step;
            chasing_tail <= unread_step <= CATCH_UP;

            was_idle <= job == IDLE;
            compact_due <= dead > HALF || (occupied == RING && dead != 0);
            // Each return group waits for one SRAM round trip, so returns start
            // only once a whole group fits on chip, or every live record does.
            group_room <= !at_least({5'd0, list_count}, 16'd1025 - {5'd0, RETURN_GROUP});
            ring_fits <= !at_least({5'd0, list_count} + {{(15 - RING_BITS){1'b0}}, live}, 16'd1025);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            insert_read <= 1'b0;
            insert_write <= 1'b0;
            insert_count <= 2'd0;
            update_read <= 2'd0;
            update_write <= 2'd0;
            update_count <= 3'd0;
            job <= IDLE;
            walk_start <= 1'b0;
            taken_valid <= 1'b0;
            judged_valid <= 1'b0;
            scan_done <= 1'b0;
            scan_hit <= 1'b0;
            scan_busy <= 1'b0;
            scan_pending <= 1'b0;
            head <= 0;
            tail <= 0;
            live <= 0;
            head_checked <= 1'b1;
            compacting <= 1'b0;
            move_write <= 0;
            move_read <= 0;
            turn_owed <= 1'b0;
            map_valid <= 1'b0;
            log_valid <= 1'b0;
            ring_valid <= 1'b0;
            scan_outstanding <= 4'd0;
            return_valid <= 1'b0;
            return_lost <= 1'b0;
            stored <= 16'd0;
            at_capacity <= 1'b0;
            one_short <= 1'b0;
        end else begin
            stored <= stored_next;
            at_capacity <= at_least(stored_next, CAPACITY);
            one_short <= at_least(stored_next, CAPACITY - 16'd1);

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

            if (map_valid && map_ready)
                map_valid <= 1'b0;
            if (log_valid && log_ready)
                log_valid <= 1'b0;

            walk_start <= 1'b0;
            scan_done <= 1'b0;

            head <= head_next;
            tail <= tail_next;
            live <= live_next;
            compacting <= compacting_next;
            move_write <= move_write_next;
            move_read <= move_read_next;

            if (scan_valid && scan_ready) begin
                scan_busy <= 1'b1;
                scan_pending <= 1'b1;
            end

            // store to the ring tail
            if (store_ring) begin
                map_valid <= 1'b1;
                map_walk <= 1'b0;
                map_deleted <= 1'b0;
                map_position <= tail;
                log_valid <= 1'b1;
                log_write <= 1'b1;
                log_index <= ring_index(tail[RING_BITS-1:0]);
                log_data <= record_out;
                job <= INTAKE_MARK;
            end

            if (start_scan) begin
                scan_pending <= 1'b0;
                walk_start <= 1'b1;
                job <= CHIP_WALK;
            end

            if (start_head) begin
                map_valid <= 1'b1;
                map_walk <= 1'b1;
                map_position <= head;
                map_limit <= head_limit;
                job <= HEAD_FIND;
            end

            // the head is known to be live, so it is the first of the group
            if (start_return) begin
                read_pending <= 1'b1;
                read_position <= head[RING_BITS-1:0];
                scan_cursor <= head + 1'b1;
                scan_walking <= 1'b0;
                scan_exhausted <= 1'b0;
                return_quota <= at_least({5'd0, list_room}, {5'd0, RETURN_GROUP}) ? RETURN_GROUP[3:0] : list_room[3:0];
                return_found <= 4'd1;
                return_stop <= 1'b0;
                return_lost <= 1'b0;
                job <= RETURN_READ;
            end

            if (start_return || start_compact || step_compact)
                turn_owed <= 1'b0;

            // compaction starts with its first step, so it never leaves the
            // sequencer idle with the ring changed under its status flags
            if (start_compact || step_compact) begin
                map_valid <= 1'b1;
                map_walk <= 1'b1;
                map_position <= start_compact ? head : move_read;
                map_limit <= tail;
                job <= MOVE_FIND;
            end

            case (job)
                INTAKE_MARK:
                    if (map_done)
                        job <= IDLE;

                // list walk, then the ring if nothing matched
                CHIP_WALK:
                    if (judged_hit && !stall) begin
                        scan_done <= 1'b1;
                        scan_hit <= 1'b1;
                        scan_busy <= 1'b0;
                        scan_sequence <= judged_data[55:32];
                        scan_corrected <= judged_single;
                        turn_owed <= 1'b1;
                        job <= CHIP_FLUSH;
                    end else if (!walk_start && walk_done && !item_valid && !taken_valid && !judged_valid) begin
                        // an empty ring ends the scan here, as early as a list-only scan
                        if (head == tail) begin
                            scan_done <= 1'b1;
                            scan_hit <= 1'b0;
                            scan_busy <= 1'b0;
                            turn_owed <= 1'b1;
                        end
                        job <= CHIP_FLUSH;
                    end
                CHIP_FLUSH: begin
                    walk_start <= 1'b1;
                    scan_cursor <= head;
                    scan_walking <= 1'b0;
                    scan_exhausted <= 1'b0;
                    scan_stop <= 1'b0;
                    read_pending <= 1'b0;
                    job <= scan_busy ? RING_SCAN : IDLE;
                end
                RING_SCAN: begin
                    if (scan_read_add) begin
                        log_valid <= 1'b1;
                        log_write <= 1'b0;
                        log_kind <= READ_SCAN;
                        log_index <= ring_index(read_position);
                        read_pending <= 1'b0;
                    end
                    if (scan_walking && map_done) begin
                        scan_walking <= 1'b0;
                        if (!map_found) begin
                            scan_exhausted <= 1'b1;
                        end else if (scan_capture) begin
                            read_pending <= 1'b1;
                            read_position <= map_result[RING_BITS-1:0];
                            scan_cursor <= map_result + 1'b1;
                        end else begin
                            scan_cursor <= map_result;
                        end
                    end
                    if (scan_walk_start) begin
                        map_valid <= 1'b1;
                        map_walk <= 1'b1;
                        map_position <= scan_capture ? map_result + 1'b1 : scan_cursor;
                        map_limit <= tail;
                        scan_walking <= 1'b1;
                    end
                    if (ring_judged && (taken_double || taken_match)) begin
                        scan_stop <= 1'b1;
                        read_pending <= 1'b0;
                        found_hit <= !taken_double;
                        found_position <= ring_position;
                        job <= RING_DRAIN;
                    end else if (scan_exhausted && !read_pending && !scan_walking && scan_outstanding == 4'd0
                                 && !ring_valid && !log_valid) begin
                        scan_done <= 1'b1;
                        scan_hit <= 1'b0;
                        scan_busy <= 1'b0;
                        turn_owed <= 1'b1;
                        job <= IDLE;
                    end
                end
                RING_DRAIN: begin
                    if (scan_walking && map_done)
                        scan_walking <= 1'b0;
                    if (!scan_walking && scan_outstanding == 4'd0 && !log_valid && !map_valid && !ring_valid)
                        job <= found_hit ? RING_TAKE : RING_LOST;
                end
                RING_TAKE:
                    if (ring_take) begin
                        map_valid <= 1'b1;
                        map_walk <= 1'b0;
                        map_deleted <= 1'b1;
                        map_position <= found_position;
                        head_checked <= 1'b0;
                        job <= RING_DELETE;
                    end
                RING_LOST:
                    if (lost_ready) begin
                        map_valid <= 1'b1;
                        map_walk <= 1'b0;
                        map_deleted <= 1'b1;
                        map_position <= found_position;
                        head_checked <= 1'b0;
                        job <= RING_DELETE;
                    end
                RING_DELETE:
                    if (map_done) begin
                        if (found_hit) begin
                            scan_done <= 1'b1;
                            scan_hit <= 1'b1;
                            scan_busy <= 1'b0;
                            scan_sequence <= judged_data[55:32];
                            scan_corrected <= judged_single;
                            turn_owed <= 1'b1;
                            job <= IDLE;
                        end else begin
                            scan_cursor <= found_position + 1'b1;
                            scan_exhausted <= 1'b0;
                            scan_stop <= 1'b0;
                            job <= RING_SCAN;
                        end
                    end

                // deleted records at the head are passed over at once
                HEAD_FIND:
                    if (map_done) begin
                        head_checked <= 1'b1;
                        job <= IDLE;
                    end

                // group of head records back to the list tail
                RETURN_READ: begin
                    if (return_read_add) begin
                        log_valid <= 1'b1;
                        log_write <= 1'b0;
                        log_kind <= READ_RETURN;
                        log_index <= ring_index(read_position);
                        read_pending <= 1'b0;
                    end
                    if (scan_walking && map_done) begin
                        scan_walking <= 1'b0;
                        if (!map_found) begin
                            scan_exhausted <= 1'b1;
                        end else if (return_capture) begin
                            read_pending <= 1'b1;
                            read_position <= map_result[RING_BITS-1:0];
                            scan_cursor <= map_result + 1'b1;
                            return_found <= return_found_next;
                        end else begin
                            scan_cursor <= map_result;
                        end
                    end
                    if (return_walk_start) begin
                        map_valid <= 1'b1;
                        map_walk <= 1'b1;
                        map_position <= return_capture ? map_result + 1'b1 : scan_cursor;
                        map_limit <= head_limit;
                        scan_walking <= 1'b1;
                    end
                    if (return_append)
                        head_checked <= 1'b0;
                    if (return_valid && !return_stop && (taken_double || !list_append_ready)) begin
                        return_stop <= 1'b1;
                        read_pending <= 1'b0;
                        if (taken_double) begin
                            return_lost <= 1'b1;
                            found_position <= ring_position;
                        end
                    end
                    if (return_done)
                        job <= return_lost ? RETURN_LOST : IDLE;
                end
                RETURN_LOST:
                    if (lost_ready) begin
                        head_checked <= 1'b0;
                        return_lost <= 1'b0;
                        job <= IDLE;
                    end

                // compaction step: next live record, copied down if it is not in place
                MOVE_FIND:
                    if (map_done) begin
                        if (!map_found) begin
                            head_checked <= 1'b0;
                            job <= IDLE;
                        end else if (map_result == move_write) begin
                            job <= IDLE;
                        end else begin
                            job <= MOVE_READ;
                        end
                    end
                MOVE_READ:
                    if (!log_valid) begin
                        log_valid <= 1'b1;
                        log_write <= 1'b0;
                        log_kind <= READ_MOVE;
                        log_index <= ring_index(move_read[RING_BITS-1:0]);
                        job <= MOVE_WAIT;
                    end
                MOVE_WAIT:
                    if (answer_valid)
                        job <= MOVE_WRITE;
                MOVE_WRITE:
                    if (!log_valid) begin
                        log_valid <= 1'b1;
                        log_write <= 1'b1;
                        log_index <= ring_index(move_write[RING_BITS-1:0]);
                        log_data <= record_out;
                        map_valid <= 1'b1;
                        map_walk <= 1'b0;
                        map_deleted <= 1'b0;
                        map_position <= move_write;
                        job <= MOVE_LIVE;
                    end
                MOVE_LIVE:
                    if (map_done) begin
                        map_valid <= 1'b1;
                        map_walk <= 1'b0;
                        map_deleted <= 1'b1;
                        map_position <= move_read;
                        job <= MOVE_DEAD;
                    end
                MOVE_DEAD:
                    if (map_done)
                        job <= IDLE;
                default: ;
            endcase

            ring_valid <= scan_answer;
            return_valid <= return_answer;
            scan_outstanding <= scan_outstanding + {3'd0, scan_read_add || return_read_add}
                                - {3'd0, scan_answer || return_answer};

            if (walk_start || job != CHIP_WALK || (judged_hit && !stall)) begin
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
            update_queue[update_write] <= update_hashed;

        if (scan_valid && scan_ready) begin
            key <= scan_key;
            any_source <= scan_any_source;
            any_tag <= scan_any_tag;
        end

        if (answer_valid) begin
            ring_raw <= answer_data;
            ring_position <= answer_position;
        end

        if (!stall) begin
            taken_index <= item_index;
            taken_data <= record_header[127:32];
            taken_single <= record_single;
            taken_double <= record_double;
            taken_pointer_single <= item_pointer_single;
            taken_pointer_double <= item_pointer_double;
            taken_next <= item_next;

            judged_match <= taken_match;
            judged_index <= taken_index;
            if (job == CHIP_WALK || ring_found || group_lost) begin
                judged_data <= taken_data;
                judged_single <= taken_single;
            end
            judged_double <= taken_double;
            judged_pointer_single <= taken_pointer_single;
            judged_pointer_double <= taken_pointer_double;
            judged_next <= taken_next;
        end
    end

endmodule
