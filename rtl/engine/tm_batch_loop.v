// Batch loop of the match engine. Each iteration takes the batch that the
// event queue loads and runs it through four stages: C0 registers the match
// rows and samples the engine state, C1 selects the first and second match of
// every header, C2 resolves conflicts, gives every position its outcome and
// finds the committing prefix, and C3 decodes the commit into window, list,
// search unit and completion commands.

module tm_batch_loop #(
    parameter ENGINE = 0
) (
    input              clk,
    input              rst,

    // batch from the event queue
    input              loading,
    input  [3:0]       load_available,
    input  [3:0]       batch_valid,
    input  [7:0]       batch_kind,
    input  [287:0]     batch_key,
    input  [7:0]       batch_wild,
    input  [95:0]      batch_id,
    input  [3:0]       is_header,
    input  [3:0]       is_first_header,
    input  [3:0]       is_second_header,
    input  [127:0]     batch_rows,
    input  [3:0]       hit_behind_comb,
    input  [3:0]       queue_zero_now,
    input  [3:0]       queue_maybe_now,
    output reg [2:0]   phase,
    output reg [2:0]   decided_count,
    output             hold_load,
    output             committing,

    // window
    input  [15:0]      post_match,
    input  [31:0]      shift,
    input              room,
    input  [49:0]      picked,
    output reg [31:0]  window_remove,
    output reg [127:0] pick_window,
    output             window_insert_loop,
    output reg [98:0]  loop_window_entry,

    // engine state
    input              overflow,
    input              post_reject,
    input              insert_pending,
    input              qm_full,
    input  [15:0]      qm_count,
    input              near_full,
    input              ram_empty,
    input  [11:0]      posted,
    input  [3:0]       append_count,

    // search unit
    input  [3:0]       search_state,
    input  [71:0]      search_key,
    input              slow_empty,
    input              slow_room,
    input              posts_near_full,
    input              refill_owner,
    input              refill_land,
    input              search_append_window,
    input              lone_walk,
    input              lone_deep,
    input              lone_next,
    input  [11:4]      list_count,
    input              side_valid,
    output             decided_store,
    output             decided_launch,
    output             decided_launch_walker,
    output reg         launch_walker_comb,
    output [1:0]       ending_position,
    output             ending_scan,

    // completion path
    input  [2:0]       staged_count,
    input  [9:0]       output_stored,
    output reg [3:0]   decided,
    output [15:0]      decided_type,
    output reg [255:0] commit_word,

    // post path
    output reg [2:0]   added_count,
    output reg [2:0]   removed_count,
    output             loop_push,
    output [1:0]       push_position,
    output             second_push,
    output [1:0]       second_position,
    output reg         window_second,

    // flags
    output             decided_set_overflow,
    output             decided_set_reject,
    output             decided_resume
);

    localparam [1:0] HEADER = 2'd0;
    localparam [1:0] POST = 2'd1;
    localparam [1:0] CANCEL = 2'd2;
    localparam [1:0] RESUME = 2'd3;

    localparam [3:0] MATCH_ON_ARRIVAL = 4'd1;
    localparam [3:0] CANCEL_DONE = 4'd3;
    localparam [3:0] CANCEL_MISS = 4'd4;
    localparam [3:0] POST_REJECTED = 4'd5;
    localparam [3:0] HEADER_OVERFLOW = 4'd6;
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

    localparam [3:0] SEARCH_IDLE = 4'd0;

    // Waiting headers may all need a place in the unexpected list, so window
    // hits pass them only while this many places are free.
    localparam [15:0] PASS_LIMIT = 16'd33792 - 16'd528;

    // Search state seen by the loop
    wire        search_busy = search_state != SEARCH_IDLE;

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
    reg  [3:0]  hit_behind;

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

    function [63:0] word(input [3:0] kind, input [1:0] status, input [23:0] handle, input [23:0] sequence_number);
        word = {kind, ENGINE[1:0], status, handle, sequence_number, 8'h00};
    endfunction

    // Commit

    reg  [15:0] completion_type;
    reg         store_comb;
    reg  [1:0]  store_position_comb;
    reg         set_overflow_comb;
    reg         set_reject_comb;
    reg         resume_comb;
    reg         launch_comb;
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
    reg  [1:0]  window_second_position;
    assign      window_insert_loop = (phase == C3 && commit_ok && decided_append_window != 4'b0000) || window_second;
    // Two posts for the window land on the commit edge and the edge after it,
    // so the next batch is loaded a cycle later and its C0 sees both.
    assign      hold_load = commit_ok && window_both && added_second != 4'b0000;
    assign      decided_store = store_comb;
    wire [1:0]  decided_store_position = store_position_comb;
    assign      decided_set_overflow = set_overflow_comb;
    assign      decided_set_reject = set_reject_comb;
    assign      decided_resume = resume_comb;
    assign      decided_type = completion_type;
    assign      decided_launch = phase == C3 && commit_ok && launch_comb;
    assign      decided_launch_walker = launch_walker_decided;
    assign      decided_launch_position = launch_position_comb;
    assign      committing = phase == C3 && commit_ok;

    // Only positions 0 to 2 can hold a post that a later header takes.
    function [23:0] post_handle(input [2:0] column);
        post_handle = ({24{column[0]}} & batch_id[23:0]) | ({24{column[1]}} & batch_id[47:24])
                      | ({24{column[2]}} & batch_id[71:48]);
    endfunction

    // Completion records of a commit
    reg  [49:0]  early_picked;
    wire [99:0]  pick_value = {picked[49:0], early_picked};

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

    // Window commands

    reg [31:0] decided_remove_mask;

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
    end

    // Append queue pushes of the commit
    assign      loop_push = committing && decided_append_queue != 4'b0000;
    assign      second_push = committing && !window_first && added_second != 4'b0000;
    assign      push_position = decided_append_queue[0] ? 2'd0 : decided_append_queue[1] ? 2'd1
                              : decided_append_queue[2] ? 2'd2 : 2'd3;
    assign      second_position = added_second[1] ? 2'd1 : added_second[2] ? 2'd2 : 2'd3;

    // A store ends the prefix and a second deferral stops, so one commit has
    // at most one of them, and the two share the read of the ending event.
    assign      ending_position = decided_store_position | decided_launch_position;
    assign      ending_scan = decided_scan[ending_position];

    // Registers

    always @(posedge clk) begin : control
        if (rst) begin
            phase <= IDLE;
            decided_count <= 3'd0;
            commit_ok <= 1'b0;
            launch_walker_decided <= 1'b0;
            decided <= 4'b0000;
            decided_added <= 4'b0000;
            landed <= 1'b0;
            window_second <= 1'b0;
        end else begin
            // loop phases
            case (phase)
                IDLE: if (loading) phase <= C0;
                C0: phase <= C1;
                C1: phase <= C2;
                C2: phase <= C3;
                default: phase <= load_available != 4'd0 && !hold_load ? C0 : IDLE;
            endcase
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

            window_second <= committing && window_both && added_second != 4'b0000;
        end
    end

    // Data registers without reset

    always @(posedge clk) begin : data
        integer k;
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

        window_second_position <= second_position;
    end

endmodule
