// Completion path of the match engine. A commit writes its records into a
// four-entry completion buffer, and the buffer and the search unit's side
// entry drain one record a cycle into the 512-entry output FIFO, the commit's
// records first. The first record of a commit skips the buffer when nothing
// waits ahead of it.

module tm_completion_path (
    input              clk,
    input              rst,

    // commit
    input              committing,
    input  [3:0]       decided,
    input  [15:0]      decided_type,
    input  [255:0]     commit_word,
    output reg [2:0]   staged_count,

    // side entry of the search unit
    input              side_valid,
    input  [63:0]      side_word,
    input              side_entry_lost,

    // completion port
    output             completion_valid,
    input              completion_ready,
    output [63:0]      completion,
    output [9:0]       output_stored,

    // drain
    output             drain,
    output             drain_commit,
    output             drain_staged,
    output [63:0]      drain_word,
    output             drain_entry_lost
);

    // Completion buffer, four entries written by one commit, and one entry
    // for searches and refill

    reg  [3:0]   staged;
    reg  [255:0] staged_word;
    wire         output_ready;
    wire         output_empty_unused;

    always @* begin : staged_total
        integer k;
        staged_count = 3'd0;
        for (k = 0; k < 4; k = k + 1)
            staged_count = staged_count + {2'b00, staged[k]};
    end

    // Completion drain, the commit's records first

    // The first record of a commit skips the completion buffer when nothing
    // waits there or in the side entry, so a lone window hit saves a cycle.
    // Position 0 reads its pick in C2, so this adds no window read to C3.
    wire [1:0]  drain_position = staged[0] ? 2'd0 : staged[1] ? 2'd1 : staged[2] ? 2'd2 : 2'd3;
    assign      drain_staged = staged != 4'b0000;
    assign      drain_commit = committing && decided[0] && decided_type[3:0] != 4'd0
                               && !drain_staged && !side_valid && output_ready;
    wire        drain_valid = drain_commit || drain_staged || side_valid;
    assign      drain_word = drain_commit ? commit_word[63:0]
                           : drain_staged ? staged_word[drain_position * 64 +: 64] : side_word;
    assign      drain_entry_lost = drain_commit || drain_staged ? 1'b0 : side_entry_lost;
    assign      drain = drain_valid && output_ready;

    tm_engine_fifo #(.WIDTH(64), .ADDR_WIDTH(9)) output_fifo (
        .clk(clk),
        .rst(rst),
        .in_valid(drain_valid),
        .in_ready(output_ready),
        .in_data(drain_word),
        .out_valid(completion_valid),
        .out_ready(completion_ready),
        .out_data(completion),
        .stored(output_stored),
        .empty(output_empty_unused)
    );

    // Registers

    always @(posedge clk) begin : control
        integer k;
        if (rst) begin
            staged <= 4'b0000;
        end else begin
            // completion buffer
            if (drain && drain_staged)
                staged[drain_position] <= 1'b0;
            if (committing)
                for (k = 0; k < 4; k = k + 1)
                    staged[k] <= decided[k] && decided_type[k * 4 +: 4] != 4'd0 && !(k == 0 && drain_commit);
        end
    end

    always @(posedge clk)
        if (committing)
            staged_word <= commit_word;

endmodule
