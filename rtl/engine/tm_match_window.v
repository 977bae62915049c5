// Match window: the oldest 32 posted entries in registers, in slot order with
// holes. Every cycle each slot at or above the lowest hole takes the slot
// above it, so holes leave through the top, where new entries come in. The
// compare array matches four batch positions against every slot and against
// the posts earlier in the batch, and a cancel in position 0 by handle.

module tm_match_window (
    input              clk,
    input              rst,

    // batch, one record per position
    input  [287:0]     batch_key,
    input  [5:0]       batch_wildcards,
    input  [23:0]      cancel_handle,
    input              cancel_mode,

    // match rows, 32 window slots then batch posts in positions 0 to 3
    output [143:0]     match,

    input  [31:0]      remove,
    input              insert_valid,
    input  [98:0]      insert_entry,

    output reg [31:0]  valid,
    output [31:0]      shift,
    output             room,

    input  [127:0]     pick,
    output [99:0]      picked
);

    // Slot entry: corrected flag 98, any-source 97, any-tag 96, key 95:24, handle 23:0
    reg [32 * 99 - 1:0] slots;

    // Compaction

    // Slot i shifts when any slot at or below it is a hole. The prefix AND of
    // the valid bits is taken from the carries of valid + 1, so it runs on a
    // carry chain instead of a 32-deep ripple of LUTs.
    wire [32:0] incremented = {1'b0, valid} + 33'd1;
    wire [32:1] carries = incremented[32:1] ^ {1'b0, valid[31:1]};
    wire        increment_unused = incremented[0];
    assign shift = ~carries;
    assign room = !(&valid);

    genvar i, k;

    wire [31:0] kept = valid & ~remove;
    wire [31:0] from_above = {insert_valid, kept[31:1]};

    always @(posedge clk) begin
        if (rst)
            valid <= 32'd0;
        else
            valid <= (shift & from_above) | (~shift & kept);
    end

    generate
        for (i = 0; i < 31; i = i + 1) begin : move
            always @(posedge clk)
                if (shift[i])
                    slots[i * 99 +: 99] <= slots[(i + 1) * 99 +: 99];
        end
    endgenerate

    always @(posedge clk)
        if (shift[31] && insert_valid)
            slots[31 * 99 +: 99] <= insert_entry;

    // Compare array

    generate
        for (k = 0; k < 4; k = k + 1) begin : row
            wire [31:0] slot_match;

            for (i = 0; i < 32; i = i + 1) begin : column
                // Two-bit equalities are kept as LUTs of their own, which lets
                // the AND trees pack tighter than the mapper does by itself.
                (* keep *) wire [35:0] pair;
                genvar b;
                for (b = 0; b < 36; b = b + 1) begin : bits
                    assign pair[b] = slots[i * 99 + 24 + 2 * b +: 2] == batch_key[k * 72 + 2 * b +: 2];
                end
                wire context_equal = &pair[35:28];
                wire header_match = context_equal && (slots[i * 99 + 97] || &pair[27:16]) && (slots[i * 99 + 96] || &pair[15:0]);
                if (k == 0) begin : with_cancel
                    (* keep *) wire [11:0] handle_pair;
                    for (b = 0; b < 12; b = b + 1) begin : bits
                        assign handle_pair[b] = slots[i * 99 + 2 * b +: 2] == cancel_handle[2 * b +: 2];
                    end
                    wire cancel_match = context_equal && &handle_pair;
                    assign slot_match[i] = valid[i] && (cancel_mode ? cancel_match : header_match);
                end else begin : header_only
                    assign slot_match[i] = valid[i] && header_match;
                end
            end

            // A post earlier in the batch, with its own wildcards
            wire [3:0] post_match;
            for (i = 0; i < 4; i = i + 1) begin : post
                if (i < k) begin : earlier
                    assign post_match[i] = batch_key[i * 72 + 56 +: 16] == batch_key[k * 72 + 56 +: 16]
                                           && (batch_wildcards[i * 2 + 1] || batch_key[i * 72 + 32 +: 24] == batch_key[k * 72 + 32 +: 24])
                                           && (batch_wildcards[i * 2] || batch_key[i * 72 +: 32] == batch_key[k * 72 +: 32]);
                end else begin : later
                    assign post_match[i] = 1'b0;
                end
            end

            assign match[k * 36 +: 36] = {post_match, slot_match};
        end
    endgenerate

    // Handle and corrected flag of a one-hot pick, per position
    generate
        for (k = 0; k < 4; k = k + 1) begin : read
            reg [24:0] value;
            integer s;
            always @* begin
                value = 25'd0;
                for (s = 0; s < 32; s = s + 1)
                    value = value | ({25{pick[k * 32 + s]}} & {slots[s * 99 + 98], slots[s * 99 +: 24]});
            end
            assign picked[k * 25 +: 25] = value;
        end
    endgenerate

endmodule
