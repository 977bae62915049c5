// Match engine. Events go from the input FIFO into an 8-entry event queue,
// and the loop takes batches of up to four of them in a fixed four-cycle
// iteration: compare against the window, select first matches, resolve
// conflicts and the committing prefix, commit. Deep searches, cancel searches
// and unexpected-list scans run beside the loop one at a time in the search
// unit (tm_engine_search), which also runs refill of the window. This module
// wires the event queue, the batch loop, the completion path and the post
// path to the window, the posted list, the queue manager and the search unit,
// and it keeps the engine's flags and event pulses.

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

    localparam [3:0] MATCH_ON_ARRIVAL = 4'd1;
    localparam [3:0] MATCH_ON_POST = 4'd2;
    localparam [3:0] POST_REJECTED = 4'd5;
    localparam [3:0] HEADER_OVERFLOW = 4'd6;
    localparam [3:0] ENTRY_LOST = 4'd7;

    localparam [2:0] DEEP = 3'd0;
    localparam [2:0] SCAN = 3'd2;
    localparam [2:0] PURGE = 3'd3;
    localparam [2:0] RESUME_JOB = 3'd5;

    // Event queue and batch

    wire         lookup_valid;
    wire [1:0]   lookup_filter;
    wire [9:0]   lookup_index;
    wire         search_lookup;
    wire         fill_lookup;
    wire         recheck_issue;
    wire         lookup_from_fifo;
    wire         lookup_from_search;
    // read by the engine testbench only
    wire [3:0]   lookup_probes_unused = {fill_lookup, recheck_issue, lookup_from_fifo, lookup_from_search};
    wire [71:0]  arrival_key;
    wire [23:0]  arrival_handle;
    wire         arrival_cancel;
    wire         land_wanted;
    wire         loading;
    wire [3:0]   load_available;
    wire [3:0]   batch_valid;
    wire [7:0]   batch_kind;
    wire [287:0] batch_key;
    wire [7:0]   batch_wild;
    wire [95:0]  batch_id;
    wire [3:0]   is_header;
    wire [3:0]   is_first_header;
    wire [3:0]   is_second_header;
    wire [127:0] batch_rows;
    wire [3:0]   hit_behind_comb;
    wire [3:0]   queue_zero_now;
    wire [3:0]   queue_maybe_now;
    wire [71:0]  ending_key;
    wire [1:0]   ending_wild;
    wire [1:0]   ending_kind;
    wire [31:0]  ending_descriptor;
    wire [9:0]   ending_index;
    wire [23:0]  ending_id;

    // Loop

    wire [2:0]   phase;
    wire [2:0]   decided_count;
    wire         hold_load;
    wire         committing;
    wire [31:0]  window_remove;
    wire [127:0] pick_window;
    wire         window_insert_loop;
    wire [98:0]  loop_window_entry;
    wire         decided_store;
    wire         decided_launch;
    wire         launch_walker_comb;
    wire         launch_walker_unused = launch_walker_comb;
    wire         launch_walker_decided;
    wire [1:0]   ending_position;
    wire         ending_scan;
    wire [3:0]   decided;
    wire [15:0]  decided_type;
    wire [255:0] commit_word;
    wire [2:0]   added_count;
    wire [2:0]   removed_count;
    wire         loop_push;
    wire [1:0]   push_position;
    wire         second_push;
    wire [1:0]   second_position;
    wire         window_second;
    wire         decided_set_overflow;
    wire         decided_set_reject;
    wire         decided_resume;

    // Completion path

    wire [2:0]   staged_count;
    wire [9:0]   output_stored;
    wire         drain;
    wire         drain_commit;
    wire         drain_staged;
    wire [63:0]  drain_word;
    wire [59:0]  drain_word_unused = drain_word[59:0];
    wire         drain_entry_lost;

    // Post path

    wire         second_pending;
    wire         append_valid;
    wire [97:0]  append_data;
    wire [1:0]   append_flip;
    wire         list_append;
    wire [11:0]  posted;
    wire [3:0]   append_count;
    wire         ram_empty;
    wire         near_full;

    // Window

    reg  [287:0] window_key;
    reg  [5:0]   window_wild;
    wire [31:0]  window_valid;
    wire [31:0]  shift;
    wire         room;
    reg          window_insert;
    reg  [98:0]  window_entry;
    reg          room_two;
    wire [99:0]  picked;
    wire [49:0]  picked_unused = picked[99:50];
    wire [30:0]  arrival_match;
    wire [15:0]  post_match;
    wire [98:0]  top_entry;
    wire         top_corrected_unused = top_entry[98];

    // Posted list

    wire         list_append_ready;
    wire [11:0]  list_count;
    wire         walk_start;
    wire         walk_resume;
    wire [10:0]  resume_cursor;
    wire [11:0]  resume_skip;
    wire         walk_enable;
    wire         item_valid;
    wire         item_ready;
    wire [10:0]  item_index;
    wire [97:0]  item_data;
    wire         item_single, item_double, item_last;
    wire [10:0]  item_next;
    wire         item_pointer_single, item_pointer_double;
    wire         walk_done;
    wire         remove_valid;
    wire [10:0]  remove_index;
    wire         remove_has_previous;
    wire [10:0]  remove_previous;
    wire [10:0]  remove_next;
    wire         truncate_valid;
    wire [10:0]  truncate_index;
    wire [11:0]  truncate_count;
    wire         free_single, free_double;
    wire         tail_held;

    // Queue manager

    // Header sent to the queue manager. A header is stored only while no
    // search is pending and none can start, so it waits in the search
    // registers.
    reg          insert_pending;
    wire [127:0] insert_header;
    wire         insert_ready;
    wire         insert_push = insert_pending && insert_ready;

    wire         lookup_ready;
    wire         lookup_zero;
    wire         filter_unsafe;
    wire [15:0]  qm_count;
    wire         qm_at_capacity;
    wire         qm_one_short;
    // A header on its way to the queue manager takes a place already. Both
    // flags are registers, so the check does not wait for the occupancy sum.
    wire         qm_full = insert_pending ? qm_one_short : qm_at_capacity;
    wire         scan_ready;
    wire         scan_done;
    wire         scan_hit;
    wire [23:0]  scan_sequence;
    wire         scan_corrected;
    wire         lost_valid;
    wire         lost_ready;
    wire [23:0]  lost_sequence;
    wire         qm_single, qm_double;

    // Search unit

    wire [3:0]   search_state;
    wire [2:0]   search_kind;
    wire         scan_request;
    wire [71:0]  search_key;
    wire [1:0]   search_wild;
    wire [23:0]  search_id;
    wire [31:0]  search_descriptor;
    wire [9:0]   search_index;
    wire         scan_result_hit;
    wire         search_store;
    wire         search_append_window;
    wire         search_append_queue;
    wire         refill_owner;
    wire         refill_land;
    wire [98:0]  land_entry;
    wire         result_window;
    wire         lone_walk;
    wire         lone_deep;
    wire         lone_next;
    wire         append_hold;
    wire         landing_passed;
    wire         walk_corrected;
    wire         slow_empty;
    wire         slow_room;
    wire         posts_near_full;
    wire         side_valid;
    wire [63:0]  side_word;
    wire         side_entry_lost;
    wire         side_result;

    // Event queue

    tm_event_queue event_queue (
        .clk(clk),
        .rst(rst),
        .event_valid(event_valid),
        .event_ready(event_ready),
        .event_type(event_type),
        .event_record(event_record),
        .lookup_valid(lookup_valid),
        .lookup_ready(lookup_ready),
        .lookup_filter(lookup_filter),
        .lookup_index(lookup_index),
        .lookup_zero(lookup_zero),
        .filter_unsafe(filter_unsafe),
        .fill_lookup(fill_lookup),
        .recheck_issue(recheck_issue),
        .lookup_from_fifo(lookup_from_fifo),
        .insert_pending(insert_pending),
        .insert_push(insert_push),
        .search_state(search_state),
        .search_wild(search_wild),
        .search_index(search_index),
        .search_lookup(search_lookup),
        .lookup_from_search(lookup_from_search),
        .window_valid(window_valid),
        .shift(shift[30:0]),
        .top_entry(top_entry[97:0]),
        .arrival_match(arrival_match),
        .arrival_key(arrival_key),
        .arrival_handle(arrival_handle),
        .arrival_cancel(arrival_cancel),
        .land_wanted(land_wanted),
        .phase(phase),
        .committing(committing),
        .decided_count(decided_count),
        .hold_load(hold_load),
        .near_full(near_full),
        .loading(loading),
        .load_available(load_available),
        .batch_valid(batch_valid),
        .batch_kind(batch_kind),
        .batch_key(batch_key),
        .batch_wild(batch_wild),
        .batch_id(batch_id),
        .is_header(is_header),
        .is_first_header(is_first_header),
        .is_second_header(is_second_header),
        .batch_rows(batch_rows),
        .hit_behind_comb(hit_behind_comb),
        .queue_zero_now(queue_zero_now),
        .queue_maybe_now(queue_maybe_now),
        .ending_position(ending_position),
        .ending_key(ending_key),
        .ending_wild(ending_wild),
        .ending_kind(ending_kind),
        .ending_descriptor(ending_descriptor),
        .ending_index(ending_index),
        .ending_id(ending_id)
    );

    // Window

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

    // window insert
    always @* begin : window_commands
        window_insert = window_insert_loop || search_append_window || refill_land;
        if (window_insert_loop)
            window_entry = loop_window_entry;
        else if (result_window)
            window_entry = {1'b0, search_wild, search_key, search_id};
        else
            window_entry = land_entry;
    end

    // Batch loop

    tm_batch_loop #(.ENGINE(ENGINE)) loop (
        .clk(clk),
        .rst(rst),
        .loading(loading),
        .load_available(load_available),
        .batch_valid(batch_valid),
        .batch_kind(batch_kind),
        .batch_key(batch_key),
        .batch_wild(batch_wild),
        .batch_id(batch_id),
        .is_header(is_header),
        .is_first_header(is_first_header),
        .is_second_header(is_second_header),
        .batch_rows(batch_rows),
        .hit_behind_comb(hit_behind_comb),
        .queue_zero_now(queue_zero_now),
        .queue_maybe_now(queue_maybe_now),
        .phase(phase),
        .decided_count(decided_count),
        .hold_load(hold_load),
        .committing(committing),
        .post_match(post_match),
        .shift(shift),
        .room(room),
        .picked(picked[49:0]),
        .window_remove(window_remove),
        .pick_window(pick_window),
        .window_insert_loop(window_insert_loop),
        .loop_window_entry(loop_window_entry),
        .overflow(overflow),
        .post_reject(post_reject),
        .insert_pending(insert_pending),
        .qm_full(qm_full),
        .qm_count(qm_count),
        .near_full(near_full),
        .ram_empty(ram_empty),
        .posted(posted),
        .append_count(append_count),
        .search_state(search_state),
        .search_key(search_key),
        .slow_empty(slow_empty),
        .slow_room(slow_room),
        .posts_near_full(posts_near_full),
        .refill_owner(refill_owner),
        .refill_land(refill_land),
        .search_append_window(search_append_window),
        .lone_walk(lone_walk),
        .lone_deep(lone_deep),
        .lone_next(lone_next),
        .list_count(list_count[11:4]),
        .side_valid(side_valid),
        .decided_store(decided_store),
        .decided_launch(decided_launch),
        .decided_launch_walker(launch_walker_decided),
        .launch_walker_comb(launch_walker_comb),
        .ending_position(ending_position),
        .ending_scan(ending_scan),
        .staged_count(staged_count),
        .output_stored(output_stored),
        .decided(decided),
        .decided_type(decided_type),
        .commit_word(commit_word),
        .added_count(added_count),
        .removed_count(removed_count),
        .loop_push(loop_push),
        .push_position(push_position),
        .second_push(second_push),
        .second_position(second_position),
        .window_second(window_second),
        .decided_set_overflow(decided_set_overflow),
        .decided_set_reject(decided_set_reject),
        .decided_resume(decided_resume)
    );

    // Completion path

    tm_completion_path completion_path (
        .clk(clk),
        .rst(rst),
        .committing(committing),
        .decided(decided),
        .decided_type(decided_type),
        .commit_word(commit_word),
        .staged_count(staged_count),
        .side_valid(side_valid),
        .side_word(side_word),
        .side_entry_lost(side_entry_lost),
        .completion_valid(completion_valid),
        .completion_ready(completion_ready),
        .completion(completion),
        .output_stored(output_stored),
        .drain(drain),
        .drain_commit(drain_commit),
        .drain_staged(drain_staged),
        .drain_word(drain_word),
        .drain_entry_lost(drain_entry_lost)
    );

    // Post path

    tm_post_path post_path (
        .clk(clk),
        .rst(rst),
        .committing(committing),
        .added_count(added_count),
        .removed_count(removed_count),
        .loop_push(loop_push),
        .push_position(push_position),
        .second_push(second_push),
        .second_position(second_position),
        .batch_key(batch_key),
        .batch_wild(batch_wild),
        .batch_id(batch_id),
        .inject_single(inject_single),
        .inject_double(inject_double),
        .search_key(search_key),
        .search_wild(search_wild),
        .search_id(search_id),
        .search_append_window(search_append_window),
        .search_append_queue(search_append_queue),
        .refill_land(refill_land),
        .append_hold(append_hold),
        .second_pending(second_pending),
        .append_valid(append_valid),
        .list_append_ready(list_append_ready),
        .append_data(append_data),
        .append_flip(append_flip),
        .list_append(list_append),
        .list_count(list_count),
        .remove_valid(remove_valid),
        .truncate_valid(truncate_valid),
        .truncate_count(truncate_count),
        .posted(posted),
        .append_count(append_count),
        .ram_empty(ram_empty),
        .near_full(near_full)
    );

    // Posted list

    tm_linked_list #(.DATA_WIDTH(98), .CHECK_WIDTH(8), .ADDR_WIDTH(11)) posted_list (
        .clk(clk),
        .rst(rst),
        .append_valid(append_valid),
        .append_ready(list_append_ready),
        .append_data(append_data),
        .append_flip(append_flip),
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

    tm_queue_manager #(.COUNT_WIDTH(16)) queue_manager (
        .clk(clk),
        .rst(rst),
        .insert_valid(insert_pending),
        .insert_ready(insert_ready),
        .insert_header(insert_header),
        .lookup_valid(lookup_valid),
        .lookup_ready(lookup_ready),
        .lookup_filter(lookup_filter),
        .lookup_index(lookup_index),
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
        .scan_corrected(scan_corrected),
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

    // Search unit and refill

    tm_engine_search #(.ENGINE(ENGINE)) search (
        .clk(clk),
        .rst(rst),
        .phase(phase),
        .committing(committing),
        .decided_store(decided_store),
        .decided_launch(decided_launch),
        .decided_launch_walker(launch_walker_decided),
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
        .scan_corrected(scan_corrected),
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
        .append_hold(append_hold),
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
        if (rst) begin
            room_two <= 1'b0;
            overflow <= 1'b0;
            post_reject <= 1'b0;
            insert_pending <= 1'b0;
            event_pulses <= 8'd0;
        end else begin
            // Room in the next cycle, registered so that the landing and the
            // list removal behind it never wait on the AND of 32 valid bits.
            // A slot freed by the commit counts too. Only two removals
            // together with a landing into a full window are missed, which
            // costs a cycle.
            room_two <= (room && !window_insert) || (!window_valid[31] && !window_valid[30])
                        || (committing && removed_count != 3'd0 && (room || !window_insert));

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

            // header to the queue manager
            if (insert_push)
                insert_pending <= 1'b0;
            if ((committing && decided_store) || search_store)
                insert_pending <= 1'b1;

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

endmodule
