// Event counters, occupancy and event flags in the core domain.
//
// Every event input is registered once and then added to its 32-bit counter
// on each core cycle, so events at full rate are counted exactly. Each event
// kind that the ctrl domain must see also sets a flag, which stays set until
// the snapshot crossing takes it. The snapshot word is read by that crossing.
module tm_core_statistics (
    input  wire         clk,
    input  wire         rst,
    input  wire         clear,
    input  wire         capture,

    input  wire [3:0]   match_arrival,
    input  wire [3:0]   match_post,
    input  wire [3:0]   header_stored,
    input  wire [3:0]   header_overflow,
    input  wire [3:0]   post_reject,
    input  wire [3:0]   ecc_corrected,
    input  wire [3:0]   ecc_uncorrectable,
    input  wire [3:0]   ecc_list_lost,
    input  wire         crc_error,
    input  wire         crc_burst,
    input  wire         duplicate,
    input  wire         sequence_error,
    input  wire         protocol_error,
    input  wire         replay_sent,
    input  wire [47:0]  posted_occupancy,
    input  wire [63:0]  unexpected_occupancy,

    output wire [535:0] snapshot
);

    localparam COUNTERS = 12;
    localparam FLAGS    = 24;

    function [3:0] ones;
        input [3:0] bits;
        ones = {3'd0, bits[0]} + {3'd0, bits[1]} + {3'd0, bits[2]} + {3'd0, bits[3]};
    endfunction

    // Input registers
    reg [3:0] arrival_q;
    reg [3:0] post_q;
    reg [3:0] stored_q;
    reg [3:0] overflow_q;
    reg [3:0] reject_q;
    reg [3:0] corrected_q;
    reg [3:0] uncorrectable_q;
    reg [3:0] list_lost_q;
    reg       crc_error_q;
    reg       crc_burst_q;
    reg       duplicate_q;
    reg       sequence_error_q;
    reg       protocol_error_q;
    reg       replay_sent_q;
    reg [47:0] posted_q;
    reg [63:0] unexpected_q;

    // Start at zero as well, because the event flags below have no reset.
    initial begin
        arrival_q        = 4'd0;
        post_q           = 4'd0;
        stored_q         = 4'd0;
        overflow_q       = 4'd0;
        reject_q         = 4'd0;
        corrected_q      = 4'd0;
        uncorrectable_q  = 4'd0;
        list_lost_q      = 4'd0;
        crc_error_q      = 1'b0;
        crc_burst_q      = 1'b0;
        sequence_error_q = 1'b0;
        protocol_error_q = 1'b0;
    end

    always @(posedge clk) begin
        if (rst) begin
            arrival_q        <= 4'd0;
            post_q           <= 4'd0;
            stored_q         <= 4'd0;
            overflow_q       <= 4'd0;
            reject_q         <= 4'd0;
            corrected_q      <= 4'd0;
            uncorrectable_q  <= 4'd0;
            list_lost_q      <= 4'd0;
            crc_error_q      <= 1'b0;
            crc_burst_q      <= 1'b0;
            duplicate_q      <= 1'b0;
            sequence_error_q <= 1'b0;
            protocol_error_q <= 1'b0;
            replay_sent_q    <= 1'b0;
            posted_q         <= 48'd0;
            unexpected_q     <= 64'd0;
        end else begin
            arrival_q        <= match_arrival;
            post_q           <= match_post;
            stored_q         <= header_stored;
            overflow_q       <= header_overflow;
            reject_q         <= post_reject;
            corrected_q      <= ecc_corrected;
            uncorrectable_q  <= ecc_uncorrectable;
            list_lost_q      <= ecc_list_lost;
            crc_error_q      <= crc_error;
            crc_burst_q      <= crc_burst;
            duplicate_q      <= duplicate;
            sequence_error_q <= sequence_error;
            protocol_error_q <= protocol_error;
            replay_sent_q    <= replay_sent;
            posted_q         <= posted_occupancy;
            unexpected_q     <= unexpected_occupancy;
        end
    end

    // Counters
    wire [4*COUNTERS-1:0] increment = {
        {3'd0, protocol_error_q},
        {3'd0, replay_sent_q},
        {3'd0, sequence_error_q},
        {3'd0, duplicate_q},
        {3'd0, crc_error_q},
        ones(uncorrectable_q) + ones(list_lost_q),
        ones(corrected_q),
        ones(reject_q),
        ones(overflow_q),
        ones(stored_q),
        ones(post_q),
        ones(arrival_q)
    };

    reg [32*COUNTERS-1:0] counters;

    integer i;

    always @(posedge clk) begin
        for (i = 0; i < COUNTERS; i = i + 1) begin
            if (rst || clear)
                counters[32*i +: 32] <= 32'd0;
            else
                counters[32*i +: 32] <= counters[32*i +: 32] + {28'd0, increment[4*i +: 4]};
        end
    end

    // Event flags
    // Never reset, so that a core reset cannot drop an event that the ctrl
    // domain has not yet taken.
    wire [FLAGS-1:0] events = {
        protocol_error_q,
        sequence_error_q,
        crc_burst_q,
        crc_error_q,
        reject_q,
        overflow_q,
        list_lost_q,
        uncorrectable_q,
        corrected_q
    };

    reg [FLAGS-1:0] flags;

    initial flags = {FLAGS{1'b0}};

    always @(posedge clk)
        flags <= (capture ? {FLAGS{1'b0}} : flags) | events;

    // Snapshot word
    assign snapshot[383:0] = counters;

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : occupancy_field
            assign snapshot[384 + 32*n +: 32] = {unexpected_q[16*n +: 16], 4'd0, posted_q[12*n +: 12]};
        end
    endgenerate

    assign snapshot[535:512] = flags;

endmodule
