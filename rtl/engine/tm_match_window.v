// Match window: the oldest 32 posted entries in registers, in slot order with
// holes. Every cycle each slot at or above the lowest hole takes the slot
// above it, so holes leave through the top, where new entries come in. An
// event entering the engine's queue is compared here with slots 0 to 30 in
// the cycle after it was written, and the engine keeps that row moving with
// the window. The engine compares slot 31 live with its queued events.

module tm_match_window #(
    parameter READ_PORTS = 4
) (
    input              clk,
    input              rst,

    // batch, one record per position
    input  [287:0]     batch_key,
    input  [5:0]       batch_wildcards,

    // event written into the queue in the previous cycle
    input  [71:0]      arrival_key,
    input  [23:0]      arrival_handle,
    input              arrival_cancel,
    output [30:0]      arrival_match,

    // posts earlier in the batch, and slot 31
    output [15:0]      post_match,
    output [98:0]      top_entry,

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

    // Slot 31 takes the entry whenever it is open, and only its valid bit
    // waits for insert_valid, which comes late from the landing decision.
    always @(posedge clk)
        if (shift[31])
            slots[31 * 99 +: 99] <= insert_entry;

    // Arrival compares, slots 0 to 30

    generate
        for (i = 0; i < 31; i = i + 1) begin : arrival
            tm_key_compare #(.CANCEL(1)) compare (
                .slot_key(slots[i * 99 + 24 +: 72]),
                .slot_any_source(slots[i * 99 + 97]),
                .slot_any_tag(slots[i * 99 + 96]),
                .slot_valid(valid[i]),
                .batch_key(arrival_key),
                .slot_handle(slots[i * 99 +: 24]),
                .cancel_handle(arrival_handle),
                .cancel_mode(arrival_cancel),
                .match(arrival_match[i])
            );
        end
    endgenerate

    assign top_entry = slots[31 * 99 +: 99];

    // Earlier posts, per batch position

    generate
        for (k = 0; k < 4; k = k + 1) begin : row
            for (i = 0; i < 4; i = i + 1) begin : post
                if (i < k) begin : earlier
                    assign post_match[k * 4 + i] = batch_key[i * 72 + 56 +: 16] == batch_key[k * 72 + 56 +: 16]
                                                   && (batch_wildcards[i * 2 + 1] || batch_key[i * 72 + 32 +: 24] == batch_key[k * 72 + 32 +: 24])
                                                   && (batch_wildcards[i * 2] || batch_key[i * 72 +: 32] == batch_key[k * 72 +: 32]);
                end else begin : later
                    assign post_match[k * 4 + i] = 1'b0;
                end
            end
        end
    endgenerate

    // Handle and corrected flag of a one-hot pick, per read port. Ports
    // above READ_PORTS read nothing.
    generate
        for (k = 0; k < 4; k = k + 1) begin : read
            if (k < READ_PORTS) begin : used
                genvar b;
                for (b = 0; b < 25; b = b + 1) begin : bits
                    wire [31:0] column;
                    for (i = 0; i < 32; i = i + 1) begin : slot
                        assign column[i] = b == 24 ? slots[i * 99 + 98] : slots[i * 99 + b];
                    end
                    tm_select_chain #(.WIDTH(32)) reader (
                        .select(pick[k * 32 +: 32]),
                        .data(column),
                        .value(picked[k * 25 + b])
                    );
                end
            end else begin : idle
                wire [31:0] pick_unused = pick[k * 32 +: 32];
                assign picked[k * 25 +: 25] = 25'd0;
            end
        end
    endgenerate

endmodule
