// Match window: order under compaction, compare rows, cancel compare, picks
`timescale 1ns/1ps

module tb_match_window;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = !clk;

    reg  [287:0] batch_key = 0;
    reg  [5:0]   batch_wildcards = 0;
    reg  [23:0]  cancel_handle = 0;
    reg          cancel_mode = 1'b0;
    wire [143:0] match;
    reg  [31:0]  remove = 0;
    reg          insert_valid = 1'b0;
    reg  [98:0]  insert_entry = 0;
    wire [31:0]  valid;
    wire [31:0]  shift;
    wire         room;
    reg  [127:0] pick = 0;
    wire [99:0]  picked;

    tm_match_window dut (
        .clk(clk), .rst(rst),
        .batch_key(batch_key), .batch_wildcards(batch_wildcards),
        .cancel_handle(cancel_handle), .cancel_mode(cancel_mode),
        .match(match), .remove(remove), .insert_valid(insert_valid), .insert_entry(insert_entry),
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

    // Reference window in list order
    reg [98:0] model [0:31];
    integer model_count = 0;
    integer seed = 5;

    function [98:0] random_entry(input integer handle);
        reg [98:0] e;
        begin
            e = 0;
            e[95:80] = 16'h0040 + ($random(seed) & 1);
            e[79:56] = $random(seed) & 3;
            e[55:24] = $random(seed) & 3;
            e[97] = ($random(seed) & 7) == 0;
            e[96] = ($random(seed) & 7) == 0;
            e[98] = $random(seed) & 1;
            e[23:0] = handle;
            random_entry = e;
        end
    endfunction

    function entry_match(input [98:0] e, input [71:0] key);
        entry_match = e[95:80] == key[71:56] && (e[97] || e[79:56] == key[55:32]) && (e[96] || e[55:24] == key[31:0]);
    endfunction

    integer cycle, i, k, slot_index, position, remove_position;
    reg order_ok, match_ok, cancel_ok, pick_ok, post_ok;
    reg [71:0] key;
    reg expected;
    integer handle_next = 1;

    initial begin
        repeat (3) @(posedge clk);
        #1 rst = 1'b0;
        order_ok = 1'b1;
        match_ok = 1'b1;
        cancel_ok = 1'b1;
        pick_ok = 1'b1;
        post_ok = 1'b1;

        for (cycle = 0; cycle < 3000; cycle = cycle + 1) begin
            // stimulus for this cycle
            for (k = 0; k < 4; k = k + 1) begin
                batch_key[k * 72 + 56 +: 16] = 16'h0040 + ($random(seed) & 1);
                batch_key[k * 72 + 32 +: 24] = $random(seed) & 3;
                batch_key[k * 72 +: 32] = $random(seed) & 3;
            end
            batch_wildcards = $random(seed);
            cancel_mode = ($random(seed) & 3) == 0;
            cancel_handle = (model_count != 0 && ($random(seed) & 1)) ? model[$unsigned($random(seed)) % model_count][23:0] : 24'hffffff;
            #1;

            // order: valid slots read bottom up give the model order
            position = 0;
            for (slot_index = 0; slot_index < 32; slot_index = slot_index + 1)
                if (valid[slot_index]) begin
                    if (position >= model_count || dut.slots[slot_index * 99 +: 99] !== model[position])
                        order_ok = 1'b0;
                    position = position + 1;
                end
            if (position != model_count)
                order_ok = 1'b0;

            // compare rows against the reference rule
            for (k = 0; k < 4; k = k + 1) begin
                key = batch_key[k * 72 +: 72];
                for (slot_index = 0; slot_index < 32; slot_index = slot_index + 1) begin
                    if (k == 0 && cancel_mode)
                        expected = valid[slot_index] && dut.slots[slot_index * 99 + 80 +: 16] == key[71:56]
                                   && dut.slots[slot_index * 99 + 0 +: 24] == cancel_handle;
                    else
                        expected = valid[slot_index] && entry_match(dut.slots[slot_index * 99 +: 99], key);
                    if (match[k * 36 + slot_index] !== expected) begin
                        if (k == 0 && cancel_mode) cancel_ok = 1'b0; else match_ok = 1'b0;
                    end
                end
                for (i = 0; i < 4; i = i + 1) begin
                    expected = i < k && batch_key[i * 72 + 56 +: 16] == key[71:56]
                               && (batch_wildcards[i * 2 + 1] || batch_key[i * 72 + 32 +: 24] == key[55:32])
                               && (batch_wildcards[i * 2] || batch_key[i * 72 +: 32] == key[31:0]);
                    if (match[k * 36 + 32 + i] !== expected)
                        post_ok = 1'b0;
                end
            end

            // picks return the slot's handle and corrected flag
            pick = 0;
            for (k = 0; k < 4; k = k + 1) begin
                slot_index = $unsigned($random(seed)) % 32;
                pick[k * 32 + slot_index] = 1'b1;
            end
            #1;
            for (k = 0; k < 4; k = k + 1)
                for (slot_index = 0; slot_index < 32; slot_index = slot_index + 1)
                    if (pick[k * 32 + slot_index] && picked[k * 25 +: 25] !== {dut.slots[slot_index * 99 + 98], dut.slots[slot_index * 99 + 0 +: 24]})
                        pick_ok = 1'b0;

            // removal of a random live entry, insertion when there is room
            remove = 0;
            if (model_count != 0 && ($random(seed) % 3 == 0)) begin
                remove_position = $unsigned($random(seed)) % model_count;
                position = 0;
                for (slot_index = 0; slot_index < 32; slot_index = slot_index + 1)
                    if (valid[slot_index]) begin
                        if (position == remove_position)
                            remove[slot_index] = 1'b1;
                        position = position + 1;
                    end
                for (i = remove_position; i < model_count - 1; i = i + 1)
                    model[i] = model[i + 1];
                model_count = model_count - 1;
            end
            insert_valid = room && ($random(seed) & 1);
            insert_entry = random_entry(handle_next);
            if (insert_valid) begin
                model[model_count] = insert_entry;
                model_count = model_count + 1;
                handle_next = handle_next + 1;
            end

            @(posedge clk);
            #0.5;
            insert_valid = 1'b0;
            remove = 0;
        end

        check(order_ok, "slot order equals list order");
        check(match_ok, "header compare rows");
        check(cancel_ok, "cancel compare row");
        check(post_ok, "batch post columns");
        check(pick_ok, "handle and flag of picks");
        check(handle_next > 1000, "entries went through the window");

        $display("tb_match_window: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
