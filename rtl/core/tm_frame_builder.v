// Writes outbound frames to the crossing FIFO, one 88-bit word per cycle: a
// start word with type, sequence, slot count and the first slot, then the
// other slots. Between frames it starts a link-control frame, a replay of a
// stored frame or a new frame of up to four queued completions, in that
// order of priority. Every slot of a new frame is also written to the replay
// store at its sequence. The store is read a cycle ahead of every replayed
// slot, and between frames it holds the first slot of the next replay.

module tm_frame_builder (
    input  wire         clk,
    input  wire         rst,

    // completion queue
    input  wire [63:0]  queue_head,
    input  wire [4:0]   queue_level,
    output wire         queue_pop,

    // frame requests
    input  wire         new_allowed,
    input  wire [9:0]   new_sequence,
    input  wire         replay_wanted,
    input  wire [9:0]   replay_sequence,
    input  wire         replay_moves,
    input  wire         control_wanted,
    input  wire [63:0]  control_word,
    output wire         started_new,
    output wire         started_replay,
    output wire         started_control,
    output wire [1:0]   started_last_slot,

    // outbound crossing FIFO
    output wire         out_valid,
    input  wire         out_ready,
    output wire [87:0]  out_word
);

    localparam [1:0] KIND_NEW = 2'd0;
    localparam [1:0] KIND_REPLAY = 2'd1;

    localparam [3:0] TYPE_COMPLETIONS = 4'd1;
    localparam [3:0] TYPE_CONTROL = 4'd2;

    reg        busy;
    reg [1:0]  kind;
    reg [1:0]  slot;
    reg [1:0]  last_slot;
    reg [6:0]  frame_index;
    reg        prefetched;

    reg  [1:0] frame_count [0:127];
    wire [63:0] stored_slot;

    // Frame choice between frames
    wire queue_any = (queue_level != 5'd0);
    wire choose_control = control_wanted;
    wire choose_replay = ~control_wanted & replay_wanted & prefetched;
    wire choose_new = ~control_wanted & ~replay_wanted & new_allowed & queue_any;

    wire [1:0] new_last_slot = (queue_level >= 5'd4) ? 2'd3 : queue_level[1:0] - 2'd1;
    wire [1:0] replay_last_slot = frame_count[replay_sequence[6:0]];

    reg [15:0] head_field;
    reg [63:0] first_slot;
    always @(*) begin
        if (choose_control) begin
            head_field = {TYPE_CONTROL, 10'd0, 2'd0};
            first_slot = control_word;
        end else if (choose_replay) begin
            head_field = {TYPE_COMPLETIONS, replay_sequence, replay_last_slot};
            first_slot = stored_slot;
        end else begin
            head_field = {TYPE_COMPLETIONS, new_sequence, new_last_slot};
            first_slot = queue_head;
        end
    end

    // Word offered this cycle
    wire start_offer = ~busy & (choose_control | choose_replay | choose_new);
    wire start_taken = start_offer & out_ready & ~rst;
    wire slot_taken = busy & out_ready & ~rst;
    wire final_slot = (slot == last_slot);

    assign out_valid = ~rst & (busy | start_offer);
    assign out_word = busy ? {1'b0, final_slot, 6'd0, 16'd0, (kind == KIND_NEW) ? queue_head : stored_slot}
                           : {1'b1, head_field[1:0] == 2'd0, 6'd0, head_field, first_slot};

    assign started_new = start_taken & choose_new;
    assign started_replay = start_taken & choose_replay;
    assign started_control = start_taken & choose_control;
    assign started_last_slot = head_field[1:0];
    assign queue_pop = started_new | (slot_taken & (kind == KIND_NEW));

    // Replay store
    // A replayed slot word is read in the cycle before it is sent and held
    // while the FIFO is not ready. Between frames the store reads the first
    // slot at the replay pointer, so that a replayed start word can carry
    // it. That read is trusted in the next cycle only if the pointer has not
    // moved and the same cycle did not write the same slot.
    wire [8:0] store_write_address = busy ? {frame_index, slot} : {new_sequence[6:0], 2'd0};
    wire       store_write = queue_pop;
    wire       replay_slot_read = (started_replay & (replay_last_slot != 2'd0))
                                | (slot_taken & (kind == KIND_REPLAY) & ~final_slot);
    wire       replay_slot_held = busy & (kind == KIND_REPLAY) & ~slot_taken;
    wire       store_read = ~replay_slot_held;
    wire [8:0] prefetch_address = {replay_sequence[6:0], 2'd0};
    wire [8:0] store_read_address = busy ? {frame_index, slot + 2'd1} : {replay_sequence[6:0], 1'b0, started_replay};

    tm_core_ram #(
        .WIDTH(64),
        .ADDR_BITS(9)
    ) replay_store (
        .clk(clk),
        .write_enable(store_write),
        .write_address(store_write_address),
        .write_data(queue_head),
        .read_enable(store_read),
        .read_address(store_read_address),
        .read_data(stored_slot)
    );

    always @(posedge clk) begin
        if (started_new)
            frame_count[new_sequence[6:0]] <= new_last_slot;
    end

    always @(posedge clk) begin
        if (rst)
            prefetched <= 1'b0;
        else
            prefetched <= store_read & ~replay_slot_read & ~busy & ~replay_moves
                        & ~(store_write & (store_write_address == prefetch_address));
    end

    // Frame state
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else if (start_taken) begin
            busy <= head_field[1:0] != 2'd0;
        end else if (slot_taken & final_slot) begin
            busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start_taken) begin
            slot <= 2'd1;
            if (choose_replay) begin
                kind <= KIND_REPLAY;
                last_slot <= replay_last_slot;
                frame_index <= replay_sequence[6:0];
            end else begin
                kind <= KIND_NEW;
                last_slot <= new_last_slot;
                frame_index <= new_sequence[6:0];
            end
        end else if (slot_taken) begin
            slot <= slot + 2'd1;
        end
    end

endmodule
