// Match window against a model in list order: compaction, compares, picks
`timescale 1ns/1ps

module tb_match_window;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = !clk;

    reg  [287:0] batch_key = 0;
    reg  [5:0]   batch_wildcards = 0;
    reg  [23:0]  cancel_handle = 0;
    reg          cancel_mode = 1'b0;
    reg  [71:0]  arrival_key = 0;
    reg  [23:0]  arrival_handle = 0;
    reg          arrival_cancel = 1'b0;
    wire [30:0]  arrival_match;
    wire [15:0]  post_match;
    wire [98:0]  top_entry;
    reg  [31:0]  remove = 0;
    reg          insert_valid = 1'b0;
    reg  [98:0]  insert_entry = 0;
    wire [31:0]  valid;
    wire [31:0]  shift;
    wire         room;
    reg  [127:0] pick = 0;
    wire [99:0]  picked;

    tm_match_window #(.READ_PORTS(2)) dut (
        .clk(clk), .rst(rst),
        .batch_key(batch_key), .batch_wildcards(batch_wildcards),
        .arrival_key(arrival_key), .arrival_handle(arrival_handle), .arrival_cancel(arrival_cancel),
        .arrival_match(arrival_match),
        .post_match(post_match), .top_entry(top_entry),
        .remove(remove), .insert_valid(insert_valid), .insert_entry(insert_entry),
        .valid(valid), .shift(shift), .room(room), .pick(pick), .picked(picked)
    );

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*48-1:0] name);
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    // Mismatch counts by group
    localparam VALID = 0, SHIFT = 1, PICK = 2, TOP_ENTRY = 3, ARRIVAL = 4, CANCEL = 5, POST = 6;
    integer errors [0:6];

    function [8*10-1:0] group_name(input integer group);
        case (group)
            VALID:      group_name = "valid";
            SHIFT:      group_name = "shift";
            PICK:       group_name = "pick";
            TOP_ENTRY:  group_name = "top entry";
            ARRIVAL:    group_name = "arrival";
            CANCEL:     group_name = "cancel";
            default:    group_name = "post";
        endcase
    endfunction

    task mismatch(input integer group, input integer index, input [127:0] got, input [127:0] expected);
        begin
            if (errors[group] < 3)
                $display("  mismatch %0s, index %0d at %0t: got %0h, expected %0h", group_name(group), index, $time, got, expected);
            errors[group] = errors[group] + 1;
        end
    endtask

    // Reference window: entries in list order, oldest first, and the slots
    // they occupy. Entry: corrected 98, any-source 97, any-tag 96,
    // context 95:80, source 79:56, tag 55:24, handle 23:0.
    reg [98:0] model [0:31];
    integer    model_count = 0;
    reg [31:0] occupied = 0;

    function header_hit(input [98:0] entry, input [71:0] key);
        header_hit = entry[95:80] == key[71:56]
                     && (entry[97] || entry[79:56] == key[55:32])
                     && (entry[96] || entry[55:24] == key[31:0]);
    endfunction

    function cancel_hit(input [98:0] entry, input [71:0] key, input [23:0] handle);
        cancel_hit = entry[95:80] == key[71:56] && entry[23:0] == handle;
    endfunction

    // Hits that a wildcard decided, to show the wildcards are exercised
    function wildcard_hit(input [98:0] entry, input [71:0] key);
        wildcard_hit = header_hit(entry, key) && (entry[79:56] != key[55:32] || entry[55:24] != key[31:0]);
    endfunction

    // Keys from small pools, so that compares hit often, with an occasional
    // single-bit flip anywhere in the key to reach every bit.
    integer seed = 11;
    reg [15:0] context_pool [0:1];
    reg [23:0] source_pool [0:2];
    reg [31:0] tag_pool [0:2];

    function [71:0] flip_some(input [71:0] key);
        integer bit_index;
        begin
            flip_some = key;
            bit_index = $unsigned($random(seed)) % 72;
            if (($random(seed) & 3) == 0)
                flip_some[bit_index] = !key[bit_index];
        end
    endfunction

    function [71:0] pool_key(input integer unused);
        begin
            pool_key = {context_pool[$unsigned($random(seed)) % 2], source_pool[$unsigned($random(seed)) % 3],
                        tag_pool[$unsigned($random(seed)) % 3]};
            pool_key = flip_some(pool_key);
        end
    endfunction

    function [71:0] probe_key(input integer unused);
        begin
            if (model_count != 0 && ($random(seed) & 1))
                probe_key = flip_some(model[$unsigned($random(seed)) % model_count][95:24]);
            else
                probe_key = pool_key(0);
        end
    endfunction

    function [23:0] probe_handle(input integer unused);
        integer bit_index;
        begin
            if (model_count != 0 && ($random(seed) & 3) != 0) begin
                probe_handle = model[$unsigned($random(seed)) % model_count][23:0];
                bit_index = $unsigned($random(seed)) % 24;
                if (($random(seed) & 3) == 0)
                    probe_handle[bit_index] = !probe_handle[bit_index];
            end else
                probe_handle = $random(seed);
        end
    endfunction

    function [98:0] random_entry(input integer unused);
        reg [98:0] entry;
        begin
            entry[95:24] = pool_key(0);
            entry[97] = ($random(seed) & 3) == 0;
            entry[96] = ($random(seed) & 3) == 0;
            entry[98] = $random(seed) & 1;
            entry[23:0] = $random(seed);
            random_entry = entry;
        end
    endfunction

    // Coverage of the compares
    integer arrival_hits = 0, arrival_wildcard_hits = 0, cancel_hits = 0, cancel_near_misses = 0, cancel_context_misses = 0;
    integer post_hits = 0, post_wildcard_hits = 0, full_cycles = 0, picks_checked = 0;
    integer removed = 0, inserted = 0, top_entries_checked = 0;

    integer cycle, phase, i, k, slot, count, insert_rate, remove_rate, list_index;
    // list position of each occupied slot
    integer position [0:31];
    reg        expected;
    reg [98:0] entry;
    reg [71:0] key;
    reg [31:0] kept;
    reg [31:0] removed_positions;
    reg [31:0] next_occupied;
    reg [31:0] holes_below;
    reg [31:0] remove_was;
    reg        insert_was;
    integer    lowest_hole;

    initial begin
        for (i = 0; i < 7; i = i + 1)
            errors[i] = 0;
        for (i = 0; i < 2; i = i + 1)
            context_pool[i] = $random(seed);
        for (i = 0; i < 3; i = i + 1) begin
            source_pool[i] = $random(seed);
            tag_pool[i] = $random(seed);
        end

        repeat (3) @(posedge clk);
        #1 rst = 1'b0;
        check(valid === 32'd0, "window empty after reset");

        for (cycle = 0; cycle < 6000; cycle = cycle + 1) begin
            // fill, churn, drain and quiet phases
            phase = (cycle / 300) % 4;
            insert_rate = phase == 0 ? 7 : phase == 1 ? 4 : phase == 2 ? 1 : (cycle % 300 < 60 ? 0 : 4);
            remove_rate = phase == 0 ? 1 : phase == 1 ? 4 : phase == 2 ? 5 : (cycle % 300 < 60 ? 0 : 4);

            // Compare inputs
            arrival_cancel = ($random(seed) & 3) == 0;
            arrival_key = probe_key(0);
            arrival_handle = probe_handle(0);
            for (k = 0; k < 4; k = k + 1)
                if (model_count != 0 && occupied[31] && ($random(seed) & 1))
                    batch_key[k * 72 +: 72] = flip_some(model[model_count - 1][95:24]);
                else
                    batch_key[k * 72 +: 72] = pool_key(0);
            batch_wildcards = $random(seed);
            cancel_mode = ($random(seed) & 3) == 0;
            cancel_handle = (occupied[31] && ($random(seed) & 1)) ? model[model_count - 1][23:0] : probe_handle(0);
            if (occupied[31] && cancel_mode && ($random(seed) & 1))
                batch_key[71:56] = model[model_count - 1][95:80];
            #1;
            count = 0;
            for (slot = 0; slot < 32; slot = slot + 1) begin
                position[slot] = count;
                if (occupied[slot])
                    count = count + 1;
            end

            // Occupancy and compaction
            if (valid !== occupied)
                mismatch(VALID, 0, valid, occupied);
            holes_below = 0;
            for (slot = 0; slot < 32; slot = slot + 1)
                holes_below[slot] = (slot > 0 && holes_below[slot - 1]) || !occupied[slot];
            if (shift !== holes_below)
                mismatch(SHIFT, 0, shift, holes_below);
            if (room !== (occupied != 32'hffffffff))
                mismatch(VALID, 1, room, occupied != 32'hffffffff);
            if (occupied == 32'hffffffff)
                full_cycles = full_cycles + 1;

            // Arrival compares, slots 0 to 30
            for (slot = 0; slot < 31; slot = slot + 1) begin
                expected = 1'b0;
                if (occupied[slot]) begin
                    entry = model[position[slot]];
                    if (arrival_cancel)
                        expected = cancel_hit(entry, arrival_key, arrival_handle);
                    else
                        expected = header_hit(entry, arrival_key);
                    if (expected && arrival_cancel && !header_hit(entry, arrival_key))
                        cancel_hits = cancel_hits + 1;
                    if (arrival_cancel && entry[95:80] != arrival_key[71:56] && entry[23:0] == arrival_handle)
                        cancel_context_misses = cancel_context_misses + 1;
                    if (!expected && arrival_cancel && entry[95:80] == arrival_key[71:56]
                        && (entry[23:0] ^ arrival_handle) != 0 && ((entry[23:0] ^ arrival_handle) & ((entry[23:0] ^ arrival_handle) - 1)) == 0)
                        cancel_near_misses = cancel_near_misses + 1;
                    if (expected && !arrival_cancel)
                        arrival_hits = arrival_hits + 1;
                    if (!arrival_cancel && wildcard_hit(entry, arrival_key))
                        arrival_wildcard_hits = arrival_wildcard_hits + 1;
                end
                if (arrival_match[slot] !== expected)
                    mismatch(arrival_cancel ? CANCEL : ARRIVAL, slot, arrival_match[slot], expected);
            end

            // Slot 31 entry
            if (occupied[31]) begin
                entry = model[model_count - 1];
                if (top_entry !== entry)
                    mismatch(TOP_ENTRY, 31, top_entry, entry);
                top_entries_checked = top_entries_checked + 1;
            end

            // Posts earlier in the batch
            for (k = 0; k < 4; k = k + 1)
                for (i = 0; i < 4; i = i + 1) begin
                    entry = 0;
                    entry[95:24] = batch_key[i * 72 +: 72];
                    entry[97:96] = batch_wildcards[i * 2 +: 2];
                    expected = i < k && header_hit(entry, batch_key[k * 72 +: 72]);
                    if (expected)
                        post_hits = post_hits + 1;
                    if (i < k && wildcard_hit(entry, batch_key[k * 72 +: 72]))
                        post_wildcard_hits = post_wildcard_hits + 1;
                    if (post_match[k * 4 + i] !== expected)
                        mismatch(POST, k * 4 + i, post_match[k * 4 + i], expected);
                end

            // Both read ports over every occupied slot
            for (slot = 0; slot < 32; slot = slot + 1)
                if (occupied[slot]) begin
                    pick = 0;
                    pick[slot] = 1'b1;
                    pick[32 + 31 - slot] = occupied[31 - slot];
                    #0.1;
                    entry = model[position[slot]];
                    if (picked[24:0] !== {entry[98], entry[23:0]})
                        mismatch(PICK, slot, picked[24:0], {entry[98], entry[23:0]});
                    if (occupied[31 - slot]) begin
                        entry = model[position[31 - slot]];
                        if (picked[49:25] !== {entry[98], entry[23:0]})
                            mismatch(PICK, 32 + 31 - slot, picked[49:25], {entry[98], entry[23:0]});
                    end
                    picks_checked = picks_checked + 1;
                end
            pick = 0;

            // Removals of random list positions, insertion at the top
            remove = 0;
            removed_positions = 0;
            if (model_count != 0 && ($unsigned($random(seed)) % 8) < remove_rate) begin
                count = 1 + $unsigned($random(seed)) % 3;
                for (i = 0; i < count; i = i + 1)
                    removed_positions[$unsigned($random(seed)) % model_count] = 1'b1;
            end
            for (slot = 0; slot < 32; slot = slot + 1)
                if (occupied[slot] && removed_positions[position[slot]])
                    remove[slot] = 1'b1;
            insert_valid = occupied != 32'hffffffff && ($unsigned($random(seed)) % 8) < insert_rate;
            insert_entry = random_entry(0);

            @(posedge clk);
            #1;
            remove_was = remove;
            insert_was = insert_valid;
            insert_valid = 1'b0;
            remove = 0;

            // Model update in list order
            count = 0;
            for (list_index = 0; list_index < model_count; list_index = list_index + 1)
                if (!removed_positions[list_index]) begin
                    model[count] = model[list_index];
                    count = count + 1;
                end
            removed = removed + model_count - count;
            if (insert_was) begin
                model[count] = insert_entry;
                count = count + 1;
                inserted = inserted + 1;
            end
            model_count = count;

            // Every slot at or above the lowest hole takes the slot above it
            kept = occupied;
            for (slot = 0; slot < 32; slot = slot + 1)
                if (remove_was[slot])
                    kept[slot] = 1'b0;
            lowest_hole = 32;
            for (slot = 31; slot >= 0; slot = slot - 1)
                if (!occupied[slot])
                    lowest_hole = slot;
            for (slot = 0; slot < 32; slot = slot + 1)
                if (slot < lowest_hole)
                    next_occupied[slot] = kept[slot];
                else if (slot < 31)
                    next_occupied[slot] = kept[slot + 1];
                else
                    next_occupied[slot] = insert_was;
            occupied = next_occupied;
        end

        check(errors[VALID] == 0, "valid bits and room follow the model");
        check(errors[SHIFT] == 0, "shift is set at and above the lowest hole");
        check(errors[PICK] == 0, "both read ports give handle and flag");
        check(errors[TOP_ENTRY] == 0, "top entry is the newest entry");
        check(errors[ARRIVAL] == 0, "arrival header compares");
        check(errors[CANCEL] == 0, "arrival cancel compares");
        check(errors[POST] == 0, "posts earlier in the batch");

        // The run must have reached the cases above
        check(inserted > 1000 && removed > 1000, "entries went through the window");
        check(full_cycles > 100, "window was full");
        check(arrival_hits > 500 && arrival_wildcard_hits > 100, "arrival hits, some by wildcard");
        check(cancel_hits > 50 && cancel_near_misses > 20 && cancel_context_misses > 50,
              "cancel hits on another key, near misses");
        check(post_hits > 500 && post_wildcard_hits > 100, "post hits, some by wildcard");
        check(picks_checked > 10000 && top_entries_checked > 1000, "picks and top entries read");

        $display("coverage: %0d inserted, %0d removed, %0d full cycles, arrival hits %0d (%0d by wildcard), cancel hits on another key %0d, cancel one-bit handle misses %0d, cancel context misses %0d",
                 inserted, removed, full_cycles, arrival_hits, arrival_wildcard_hits, cancel_hits, cancel_near_misses,
                 cancel_context_misses);
        $display("coverage: post hits %0d (%0d by wildcard), %0d picks, %0d top entries",
                 post_hits, post_wildcard_hits, picks_checked, top_entries_checked);
        $display("tb_match_window: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
