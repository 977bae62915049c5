// Search unit of the match engine. It takes deferred events from the
// slow-path queue one at a time and runs the deep search, cancel search,
// unexpected-list scan or purge walk that each one needs, and it returns their
// completions through the side entry. Refill shares the RAM-list walker with
// the searches and moves the list head into the window whenever no search
// holds it. While a deep or cancel search is the only walker, the walk stops
// when the window has room, lands entries that it has already passed and
// resumes behind them.

module tm_engine_search #(
    parameter ENGINE = 0
) (
    input              clk,
    input              rst,

    // loop
    input  [2:0]       phase,
    input              committing,
    input              decided_store,
    input              decided_launch,
    input              decided_launch_walker,
    input              ending_scan,
    input  [1:0]       ending_kind,
    input  [1:0]       ending_wild,
    input  [9:0]       ending_index,
    input  [71:0]      ending_key,
    input  [23:0]      ending_id,
    input  [31:0]      ending_descriptor,
    input              overflow,
    input              post_reject,
    input  [11:0]      posted,
    input              second_pending,
    input  [3:0]       append_count,
    input              ram_empty,
    input              room,
    input              land_wanted,
    input              room_two,
    input              window_insert_loop,
    input              drain,
    input              drain_commit,
    input              drain_staged,

    // queue manager
    input              insert_pending,
    input              qm_full,
    input  [15:0]      qm_count,
    input              search_lookup,
    input              lookup_zero,
    output reg         scan_request,
    input              scan_ready,
    input              scan_done,
    input              scan_hit,
    input  [23:0]      scan_sequence,
    input              scan_corrected,
    input              lost_valid,
    output             lost_ready,
    input  [23:0]      lost_sequence,

    // posted list in RAM
    input              list_append,
    input  [11:0]      list_count,
    output reg         walk_start,
    output reg         walk_resume,
    output reg [10:0]  resume_cursor,
    output [11:0]      resume_skip,
    output             walk_enable,
    input              item_valid,
    output             item_ready,
    input  [10:0]      item_index,
    input  [97:0]      item_data,
    input              item_single,
    input              item_double,
    input  [10:0]      item_next,
    input              item_last,
    input              item_pointer_single,
    input              item_pointer_double,
    input              walk_done,
    input              tail_held,
    output reg         remove_valid,
    output reg [10:0]  remove_index,
    output reg         remove_has_previous,
    output reg [10:0]  remove_previous,
    output reg [10:0]  remove_next,
    output reg         truncate_valid,
    output reg [10:0]  truncate_index,
    output reg [11:0]  truncate_count,

    // state and results
    output reg [3:0]   search_state,
    output reg [2:0]   search_kind,
    output reg [71:0]  search_key,
    output reg [1:0]   search_wild,
    output reg [23:0]  search_id,
    output reg [31:0]  search_descriptor,
    output reg [9:0]   search_index,
    output reg         scan_result_hit,
    output             search_store,
    output             search_append_window,
    output             result_window,
    output             search_append_queue,
    output             refill_owner,
    output             refill_land,
    output [98:0]      land_entry,
    output             lone_walk,
    output             lone_deep,
    output             lone_next,
    output             append_hold,
    output             landing_passed,
    output             walk_corrected,
    output             slow_empty,
    output reg         slow_room,
    output reg         posts_near_full,
    output reg         side_valid,
    output reg [63:0]  side_word,
    output reg         side_entry_lost,
    output             side_result
);

    localparam [1:0] HEADER = 2'd0;
    localparam [1:0] POST = 2'd1;
    localparam [1:0] CANCEL = 2'd2;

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
    localparam [2:0] C3 = 3'd4;

    localparam [2:0] DEEP = 3'd0;
    localparam [2:0] CANCEL_SEARCH = 3'd1;
    localparam [2:0] SCAN = 3'd2;
    localparam [2:0] PURGE = 3'd3;
    localparam [2:0] APPEND = 3'd4;
    localparam [2:0] RESUME_JOB = 3'd5;
    localparam [2:0] OVERFLOW_JOB = 3'd6;
    localparam [2:0] REJECT_JOB = 3'd7;

    localparam [3:0] SEARCH_IDLE = 4'd0;
    localparam [3:0] SEARCH_FLUSH = 4'd1;
    localparam [3:0] SEARCH_DRAIN = 4'd2;
    localparam [3:0] SEARCH_START = 4'd3;
    localparam [3:0] SEARCH_WALK = 4'd4;
    localparam [3:0] SEARCH_SCAN = 4'd5;
    localparam [3:0] SEARCH_RESULT = 4'd6;
    localparam [3:0] SEARCH_RESTART = 4'd7;
    localparam [3:0] SEARCH_LOOKUP = 4'd8;
    localparam [3:0] SEARCH_DECIDE = 4'd9;
    localparam [3:0] SEARCH_READ = 4'd10;
    localparam [3:0] SEARCH_LAND = 4'd11;
    localparam [3:0] SEARCH_RESUME = 4'd12;

    function [63:0] word(input [3:0] kind, input [1:0] status, input [23:0] handle, input [23:0] sequence_number);
        word = {kind, ENGINE[1:0], status, handle, sequence_number, 8'h00};
    endfunction

    // Slow-path queue
    wire         slow_valid;
    wire [142:0] slow_word;
    wire         slow_pop;
    wire [9:0]   slow_stored;
    reg  [9:0]   slow_walkers;
    // slow_walkers == 0, kept as a flag of its own for the landing paths
    reg          walkers_none;
    reg  [9:0]   slow_posts;

    // Search walk: a taken item, then the item with its compare result

    wire        walking = search_state == SEARCH_WALK;
    reg         taken_valid;
    reg  [10:0] taken_index;
    reg  [97:0] taken_data;
    reg         taken_single, taken_double, taken_pointer_single, taken_pointer_double;
    reg  [10:0] taken_next;
    reg         taken_last;
    reg         judged_valid;
    reg         judged_match;
    reg  [10:0] judged_index;
    reg  [97:0] judged_data;
    reg         judged_single, judged_double, judged_pointer_single, judged_pointer_double;
    reg  [10:0] judged_next;
    reg         judged_last;
    reg         previous_valid;
    reg  [10:0] previous_index;
    reg  [11:0] kept;
    reg         truncated;
    assign resume_skip = kept;
    // The tail's pointer is written by the next append, so a walk never
    // resumes behind an entry that was the tail when it was read.
    reg         previous_last;

    // A deep search matches with the entry's wildcards, a cancel search by context and handle.
    wire taken_match = search_kind == PURGE ? 1'b0
        : search_kind == CANCEL_SEARCH
        ? taken_data[97:82] == search_key[71:56] && taken_data[23:0] == search_id
        : taken_data[97:82] == search_key[71:56]
          && (taken_data[25] || taken_data[81:58] == search_key[55:32])
          && (taken_data[24] || taken_data[57:26] == search_key[31:0]);

    wire judged_lost = walking && judged_valid && judged_double;
    wire judged_hit = walking && judged_valid && !judged_double && judged_match;
    wire judged_pass = walking && judged_valid && !judged_double && !judged_match;
    // A header that the queue manager lost waits here for the side entry,
    // so that its request reaches the walk's decisions from a register.
    reg         lost_held;
    reg  [23:0] lost_held_sequence;
    assign lost_ready = !lost_held;
    wire lost_load = lost_held && !side_valid;

    wire walk_stall = (judged_lost || judged_hit) && (side_valid || lost_held);
    wire walk_over = walking && !walk_start && walk_done && !item_valid && !taken_valid && !judged_valid;

    // Search results

    reg  [23:0] scan_result_sequence;
    reg         scan_result_corrected;
    reg         search_full;
    reg         scan_first;
    wire        scan_finished = search_state == SEARCH_SCAN && scan_done;
    wire        in_result = search_state == SEARCH_RESULT;

    wire result_store = search_kind == DEEP && !qm_full;
    reg         purge_found;
    wire result_append = (search_kind == SCAN && !scan_result_hit && !search_full)
                         || (search_kind == PURGE && purge_found) || search_kind == APPEND;
    wire result_side = !result_store && !result_append;
    wire append_room = append_count < 4'd8;
    wire search_walks = search_kind == DEEP || search_kind == CANCEL_SEARCH || search_kind == PURGE;
    // A post from the search unit lands in the window only before C2, so that
    // a miss of the batch sees it or stops, and never while a miss or cancel
    // waits behind it, because their searches read the RAM list alone. The
    // test uses registers only and keeps the commit decode out of it.
    wire result_to_window = ram_empty && room_two && walkers_none && !second_pending
                            && (phase == IDLE || phase == C0 || phase == C1);
    wire result_go = in_result && (result_side ? !side_valid && !lost_held
                                  : result_store ? !insert_pending
                                  : (result_to_window || append_room) && !second_pending);
    assign search_store = result_go && result_store;
    assign search_append_window = result_go && result_append && result_to_window;
    assign result_window = in_result && result_to_window;
    assign search_append_queue = result_go && result_append && !result_to_window;

    // Refill

    // Refill is held while a miss or cancel waits in the slow-path queue, so
    // that the window it missed stays a prefix of the list until its search.
    // Entries that the search of the only walker has passed are not its own,
    // so those may land while it walks.
    wire in_land = search_state == SEARCH_LAND;
    assign lone_walk = walkers_none && (search_kind == DEEP || search_kind == CANCEL_SEARCH)
                       && (search_state == SEARCH_FLUSH || search_state == SEARCH_DRAIN
                           || search_state == SEARCH_START || walking || in_land
                           || search_state == SEARCH_RESUME);
    assign lone_deep = lone_walk && search_kind == DEEP && slow_empty;
    // A walker about to be taken from the queue is lone too, for the loop's
    // miss rule, although nothing lands before its walk starts.
    assign lone_next = slow_walkers == 10'd1 && search_state == SEARCH_IDLE;
    // An append waits while the walk holds the tail item, whose next pointer
    // was read before the append writes it. It also waits while the judged
    // entry may be unlinked behind a passed entry or end the list at a bad
    // pointer, because the list has one pointer write port and would drop
    // the append. The test takes registers only, to stay off the judged
    // stage's late paths, so it also holds in a few cycles without a conflict.
    assign append_hold = walking && ((taken_valid && taken_last)
                                     || (judged_valid && (judged_last || judged_pointer_double
                                                          || (previous_valid && (judged_match || judged_double)))));

    assign refill_owner = walkers_none
                          && (search_state == SEARCH_IDLE || search_state == SEARCH_SCAN
                              || search_state == SEARCH_LOOKUP || search_state == SEARCH_READ
                              || search_state == SEARCH_DECIDE
                              || (in_result && !search_walks));
    // decided_launch_walker is a register that is set only in C3 of a commit
    // that launches a header or cancel.
    wire launch_holds = phase == C3 && decided_launch_walker;
    // Landing waits on the edge that ends C2, because the resolve stage
    // has already judged the misses against the RAM head.
    wire landing_phase = phase == IDLE || phase == C0 || phase == C1 || (phase == C3 && !launch_holds);

    wire side_free = !side_valid && !lost_held && !(result_go && result_side);
    // The list takes an append and a head removal in one cycle only while it
    // holds two entries or more.
    wire refill_item = (refill_owner || in_land) && item_valid && !(list_append && list_count <= 12'd1);
    wire refill_truncate = refill_owner && refill_item && item_pointer_double && !truncated && !list_append;
    wire refill_lost = refill_owner && refill_item && !refill_truncate && item_double && side_free;
    // A passed entry was read clean before, so one that is not now ends the landing.
    wire land_bad = in_land && item_valid && (item_double || item_pointer_double);
    // A search result goes to the window only while the RAM list is empty,
    // and a walked entry only from the walk, so neither meets a landing here.
    wire item_land = refill_item && !refill_truncate && !item_double && room_two && landing_phase
                     && !window_insert_loop
                     && !(in_land && (walk_start || land_bad || !lone_walk));

    // The RAM head that the only walker passes lands straight from the
    // judged stage while the window has room. Room here comes from a flag
    // registered a cycle ago, set when the window had room and took no entry
    // or had its top two slots empty, so the 32-way AND stays off the list's
    // removal.
    wire judged_land = judged_pass && !walk_stall && kept == 12'd0 && !previous_valid && lone_walk && room_two
                       && landing_phase && !window_insert_loop
                       && !judged_pointer_double && !(list_append && list_count <= 12'd1);
    assign refill_land = item_land || judged_land;
    assign landing_passed = in_land || judged_land;
    // Only the walk lands from the judged stage, so the state chooses the
    // entry and the landing decision reaches the window's valid bit alone.
    assign land_entry = walking ? {judged_single, judged_data[25:24], judged_data[97:26], judged_data[23:0]}
                                    : {item_single, item_data[25:24], item_data[97:26], item_data[23:0]};

    // Each stop costs the walk about eight cycles. After a stop the walk
    // goes on for 32 cycles before it stops for a single free slot, unless
    // a queued header misses or four slots are free, or a steady stream of
    // window hits would keep it from moving on.
    reg  [4:0]  land_rest;
    // The walk stops for a landing only between judged entries, and the
    // landing ends when the passed entries are gone, the window is full or
    // another walker waits.
    wire land_request = walking && lone_walk && room_two && (land_wanted || land_rest == 5'd0) && kept != 12'd0 && !previous_last && !walk_start
                        && !judged_hit && !judged_lost && !truncate_valid;
    wire land_stop = in_land && !walk_start
                     && (!room_two || !lone_walk || land_bad || (item_land && kept == 12'd1));

    wire taken_ready = !walk_stall && !judged_hit;
    assign walk_enable = walking || (refill_owner && room_two) || in_land;
    assign item_ready = walking ? taken_ready : (item_land || refill_lost);

    // The window is full while a tail item waits to land, and appends wait on
    // that item, so the refill walk starts again to let the appends through.
    // The same holds while refill is held for a waiting miss or cancel.
    wire walker_busy = search_state == SEARCH_FLUSH || search_state == SEARCH_DRAIN
                       || search_state == SEARCH_START || walking || search_state == SEARCH_RESTART
                       || in_land || search_state == SEARCH_RESUME
                       || (in_result && search_walks);
    wire refill_flush = !walker_busy && !walk_start && (!room || !refill_owner) && tail_held && append_count != 4'd0;

    // Walker commands

    always @* begin : walker_commands
        if (walking) begin
            remove_valid = !walk_stall && (judged_lost || judged_hit || judged_land);
            remove_index = judged_index;
            remove_has_previous = previous_valid;
            remove_previous = previous_index;
            remove_next = judged_next;
            truncate_valid = judged_pass && judged_pointer_double;
            truncate_index = judged_index;
            truncate_count = kept + 12'd1;
        end else begin
            remove_valid = item_land || refill_lost;
            remove_index = item_index;
            remove_has_previous = 1'b0;
            remove_previous = previous_index;
            remove_next = item_next;
            truncate_valid = refill_truncate;
            truncate_index = item_index;
            truncate_count = 12'd1;
        end
    end

    wire side_walk = walking && !walk_stall && (judged_hit || judged_lost);
    assign side_result = result_go && result_side;
    wire side_load = lost_load || side_walk || side_result || refill_lost;

    // Corrected errors in items that a search compares
    assign walk_corrected = walking && judged_valid && !walk_stall && (judged_single || judged_pointer_single);

    // Slow-path queue

    // A deferral that finds the search unit idle and the queue empty goes
    // straight into the search registers, a cycle earlier than through the
    // queue, which every lone scan of the spill rate pays.
    wire slow_push = committing && decided_launch;
    wire slow_direct = slow_push && search_state == SEARCH_IDLE && slow_empty && !insert_pending;
    wire slow_ready_unused;

    tm_engine_fifo #(.WIDTH(143), .ADDR_WIDTH(9), .OUTPUT_REGISTER(0)) slow_queue (
        .clk(clk),
        .rst(rst),
        .in_valid(slow_push && !slow_direct),
        .in_ready(slow_ready_unused),
        .in_data({ending_scan, ending_kind, ending_wild, ending_index, ending_key, ending_id, ending_descriptor}),
        .out_valid(slow_valid),
        .out_ready(slow_pop),
        .out_data(slow_word),
        .stored(slow_stored),
        .empty(slow_empty)
    );

    // The queue's head is its block RAM's output, so the kind and scan bits
    // are registered a cycle before the pop to keep the RAM's clock-to-output
    // off the search unit's decisions. The search registers hold a header for
    // the queue manager until it is taken.
    reg        slow_head_seen;
    reg  [2:0] slow_head;
    assign slow_pop = search_state == SEARCH_IDLE && slow_valid && slow_head_seen && !insert_pending;
    wire [1:0] slow_kind = slow_head[1:0];

    wire [9:0]   walkers_next = slow_walkers + {9'd0, slow_push && !slow_direct && decided_launch_walker}
                                - {9'd0, slow_pop && (slow_kind == HEADER || slow_kind == CANCEL)};

    // event taken by the search unit
    wire         take = slow_pop || slow_direct;
    wire [1:0]   take_kind = slow_direct ? ending_kind : slow_kind;
    wire         take_scan = slow_direct ? ending_scan : slow_head[2];

    // Registers

    always @(posedge clk) begin : control
        if (rst) begin
            side_valid <= 1'b0;
            lost_held <= 1'b0;
            search_state <= SEARCH_IDLE;
            search_kind <= DEEP;
            slow_walkers <= 10'd0;
            walkers_none <= 1'b1;
            slow_head_seen <= 1'b0;
            slow_posts <= 10'd0;
            posts_near_full <= 1'b0;
            slow_room <= 1'b0;
            search_full <= 1'b0;
            purge_found <= 1'b0;
            scan_request <= 1'b0;
            walk_start <= 1'b0;
            walk_resume <= 1'b0;
            land_rest <= 5'd0;
            taken_valid <= 1'b0;
            judged_valid <= 1'b0;
            truncated <= 1'b0;
            previous_valid <= 1'b0;
            kept <= 12'd0;
        end else begin
            // side entry
            if (drain && !drain_commit && !drain_staged)
                side_valid <= 1'b0;
            if (side_load)
                side_valid <= 1'b1;
            if (lost_valid && !lost_held)
                lost_held <= 1'b1;
            else if (lost_load)
                lost_held <= 1'b0;

            // slow-path queue
            slow_walkers <= walkers_next;
            walkers_none <= walkers_next == 10'd0;
            slow_posts <= slow_posts + {9'd0, slow_push && !slow_direct && ending_kind == POST}
                          - {9'd0, slow_pop && slow_kind == POST};
            // Waiting posts count as posted, because a hit that passes them must
            // not free a place that a sequential matcher would not have had.
            posts_near_full <= {1'b0, posted} + {3'd0, slow_posts} > 13'd2040;
            slow_room <= slow_stored < 10'd500;
            slow_head_seen <= slow_valid && !slow_pop;

            // search unit
            walk_start <= 1'b0;
            walk_resume <= 1'b0;
            scan_request <= 1'b0;
            case (search_state)
                SEARCH_IDLE:
                    if (take) begin
                        case (take_kind)
                            HEADER: begin
                                search_kind <= overflow ? OVERFLOW_JOB : DEEP;
                                search_state <= overflow ? SEARCH_RESULT : SEARCH_FLUSH;
                            end
                            POST: begin
                                search_kind <= post_reject ? REJECT_JOB : take_scan ? SCAN : REJECT_JOB;
                                search_state <= post_reject ? SEARCH_RESULT : take_scan ? SEARCH_SCAN : SEARCH_LOOKUP;
                                scan_request <= !post_reject && take_scan;
                            end
                            CANCEL: begin
                                search_kind <= CANCEL_SEARCH;
                                search_state <= SEARCH_FLUSH;
                            end
                            default: begin
                                search_kind <= RESUME_JOB;
                                search_state <= SEARCH_RESULT;
                            end
                        endcase
                    end
                SEARCH_LOOKUP:
                    if (search_lookup)
                        search_state <= SEARCH_READ;
                SEARCH_READ:
                    search_state <= SEARCH_DECIDE;
                // With no header stored the count is not used, because the
                // counters may still be clearing after a reset.
                SEARCH_DECIDE:
                    if (lookup_zero || qm_count == 16'd0) begin
                        search_kind <= posted >= 12'd2048 ? PURGE : APPEND;
                        search_state <= posted >= 12'd2048 ? SEARCH_FLUSH : SEARCH_RESULT;
                    end else begin
                        search_kind <= SCAN;
                        search_state <= SEARCH_SCAN;
                        scan_request <= 1'b1;
                    end
                SEARCH_FLUSH: begin
                    walk_start <= 1'b1;
                    search_state <= SEARCH_DRAIN;
                end
                SEARCH_DRAIN:
                    if (append_count == 4'd0 && !walk_start) begin
                        walk_start <= 1'b1;
                        search_state <= SEARCH_START;
                    end
                SEARCH_START:
                    search_state <= SEARCH_WALK;
                SEARCH_WALK:
                    if (judged_hit && !walk_stall)
                        search_state <= SEARCH_RESTART;
                    else if (walk_over)
                        search_state <= SEARCH_RESULT;
                    else if (land_request) begin
                        walk_start <= 1'b1;
                        search_state <= SEARCH_LAND;
                    end
                SEARCH_LAND:
                    if (land_stop)
                        search_state <= SEARCH_RESUME;
                SEARCH_RESUME: begin
                    land_rest <= 5'd31;
                    walk_start <= 1'b1;
                    walk_resume <= 1'b1;
                    search_state <= SEARCH_START;
                end
                SEARCH_SCAN: begin
                    if (scan_request && !scan_ready)
                        scan_request <= 1'b1;
                    if (scan_finished && !scan_hit && search_full) begin
                        search_kind <= PURGE;
                        search_state <= SEARCH_FLUSH;
                    end else if (scan_finished)
                        search_state <= SEARCH_RESULT;
                end
                SEARCH_RESULT:
                    if (result_go)
                        search_state <= search_walks ? SEARCH_RESTART : SEARCH_IDLE;
                // restart, and the unused codes
                default: begin
                    walk_start <= 1'b1;
                    search_state <= SEARCH_IDLE;
                end
            endcase
            if (refill_flush)
                walk_start <= 1'b1;
            if (scan_first)
                search_full <= posted >= 12'd2048;

            // An entry found lost while a post waits, by its purge walk or
            // by refill during its scan, was never posted for the reference,
            // so it leaves room for the post.
            if (scan_first)
                purge_found <= 1'b0;
            else if ((side_walk && judged_lost) || refill_lost)
                purge_found <= 1'b1;

            if (land_rest != 5'd0 && search_state != SEARCH_RESUME)
                land_rest <= land_rest - 5'd1;

            // search walk pipeline
            if (walk_start || !walking || (judged_hit && !walk_stall)) begin
                taken_valid <= 1'b0;
                judged_valid <= 1'b0;
            end else if (!walk_stall) begin
                taken_valid <= item_valid && taken_ready;
                judged_valid <= taken_valid;
            end
            // Landing and resuming keep the passed count.
            if (walk_start && !walk_resume && !in_land) begin
                previous_valid <= 1'b0;
                kept <= 12'd0;
            end else if (judged_pass && !walk_stall && !judged_land) begin
                previous_valid <= 1'b1;
                previous_index <= judged_index;
                previous_last <= judged_last || judged_pointer_double;
                resume_cursor <= judged_next;
                kept <= kept + 12'd1;
            end else if (judged_lost && !walk_stall) begin
                // the lost entry is unlinked behind the previous one
                previous_last <= judged_last;
                resume_cursor <= judged_next;
            end else if (in_land && item_land) begin
                previous_valid <= kept != 12'd1;
                kept <= kept - 12'd1;
            end
            if (walk_start || (item_valid && item_ready))
                truncated <= 1'b0;
            else if (truncate_valid)
                truncated <= 1'b1;
        end
    end

    // Data registers without reset

    always @(posedge clk) begin : data
        if (lost_valid && !lost_held)
            lost_held_sequence <= lost_sequence;
        // completions of searches and refill, one at a time
        if (side_load) begin
            side_entry_lost <= 1'b0;
            if (lost_load) begin
                side_word <= word(ENTRY_LOST, 2'd2, 24'd0, lost_held_sequence);
            end else if (side_walk && judged_lost) begin
                side_word <= word(ENTRY_LOST, 2'd2, judged_data[23:0], 24'd0);
                side_entry_lost <= 1'b1;
            end else if (side_walk) begin
                if (search_kind == CANCEL_SEARCH)
                    side_word <= word(CANCEL_DONE, {1'b0, judged_single}, judged_data[23:0], 24'd0);
                else
                    side_word <= word(MATCH_ON_ARRIVAL, {1'b0, judged_single}, judged_data[23:0], search_id);
            end else if (side_result) begin
                case (search_kind)
                    DEEP, OVERFLOW_JOB: side_word <= word(HEADER_OVERFLOW, 2'd0, 24'd0, search_id);
                    CANCEL_SEARCH: side_word <= word(CANCEL_MISS, 2'd0, search_id, 24'd0);
                    RESUME_JOB: side_word <= word(RESUME_DONE, 2'd0, 24'd0, 24'd0);
                    REJECT_JOB: side_word <= word(POST_REJECTED, 2'd0, search_id, 24'd0);
                    default:
                        if (search_kind == SCAN && scan_result_hit)
                            side_word <= word(MATCH_ON_POST, {1'b0, scan_result_corrected}, search_id,
                                              scan_result_sequence);
                        else
                            side_word <= word(POST_REJECTED, 2'd0, search_id, 24'd0);
                endcase
            end else begin
                side_word <= word(ENTRY_LOST, 2'd2, item_data[23:0], 24'd0);
                side_entry_lost <= 1'b1;
            end
        end

        // the launched event
        scan_first <= search_state == SEARCH_DECIDE || (take && take_kind == POST);
        slow_head <= slow_word[142:140];
        if ((committing && decided_store) || slow_direct) begin
            search_key <= ending_key;
            search_wild <= ending_wild;
            search_id <= ending_id;
            search_descriptor <= ending_descriptor;
            search_index <= ending_index;
        end else if (slow_pop) begin
            search_wild <= slow_word[139:138];
            search_index <= slow_word[137:128];
            search_key <= slow_word[127:56];
            search_id <= slow_word[55:32];
            search_descriptor <= slow_word[31:0];
        end
        if (scan_finished) begin
            scan_result_hit <= scan_hit;
            scan_result_sequence <= scan_sequence;
            scan_result_corrected <= scan_corrected;
        end

        // search walk items
        if (!walk_stall) begin
            taken_index <= item_index;
            taken_data <= item_data;
            taken_single <= item_single;
            taken_double <= item_double;
            taken_pointer_single <= item_pointer_single;
            taken_pointer_double <= item_pointer_double;
            taken_next <= item_next;
            taken_last <= item_last;
            judged_match <= taken_match;
            judged_index <= taken_index;
            judged_data <= taken_data;
            judged_single <= taken_single;
            judged_double <= taken_double;
            judged_pointer_single <= taken_pointer_single;
            judged_pointer_double <= taken_pointer_double;
            judged_next <= taken_next;
            judged_last <= taken_last;
        end
    end

endmodule
