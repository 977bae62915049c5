// Merges the engines' completions round-robin and sends them in outbound
// frames of up to four, each with a 10-bit sequence, keeping every frame in
// the replay store until the ASIC acknowledges it. At most 128 frames are
// unacknowledged. A replay request resends from the acknowledge in order and
// new frames follow. Link-control frames carry the dispatcher's view of the
// inbound link and go ahead of everything else when one is due.

module tm_arbiter #(
    parameter CONTROL_INTERVAL = 90,
    parameter REPLAY_TIMEOUT = 900,
    parameter PACE_LIMIT = 27
) (
    input  wire         clk,
    input  wire         rst,

    // engine completions, engine n in bits 64n+63 to 64n
    input  wire [3:0]   completion_valid,
    output wire [3:0]   completion_ready,
    input  wire [255:0] completion,

    // inbound link state from the dispatcher
    input  wire [11:0]  inbound_ack,
    input  wire [11:0]  expected_sequence,
    input  wire         replay_pending,
    input  wire         state_lost,
    input  wire         inbound_frame,
    input  wire         inbound_trained,

    // outbound link control from the dispatcher
    input  wire         control_valid,
    input  wire [9:0]   outbound_ack,
    input  wire         outbound_replay,
    input  wire         outbound_retrain,

    // outbound crossing FIFO and transmitter
    input  wire         tx_restart,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [87:0]  out_word,
    output reg          retrain_request,

    output reg          count_replay_sent,
    output wire [7:0]   unacknowledged
);

    localparam [9:0] WINDOW = 10'd128;

    // Completion queues
    wire [63:0] queue_head;
    wire [6:0]  queue_stored;
    wire        queue_arriving;
    wire        queue_pop;

    tm_completion_merge #(
        .ADDR_BITS(4)
    ) merge (
        .clk(clk),
        .rst(rst),
        .completion_valid(completion_valid),
        .completion_ready(completion_ready),
        .completion(completion),
        .head(queue_head),
        .stored(queue_stored),
        .arriving(queue_arriving),
        .pop(queue_pop)
    );

    // Outbound sequence and window
    reg  [9:0] next_sequence;
    reg  [9:0] acked_sequence;
    reg  [9:0] replay_sequence;
    reg        control_due;
    wire       started_new;
    wire       started_replay;
    wire       started_control;

    wire [9:0] outstanding = next_sequence - acked_sequence;
    wire       replay_wanted = (replay_sequence != next_sequence);
    wire       new_allowed;
    reg        window_full;
    assign unacknowledged = outstanding[7:0];

    wire [9:0] ack_distance = outbound_ack - acked_sequence;
    wire       ack_usable = control_valid & (ack_distance <= outstanding);
    wire [9:0] acked_after = ack_usable ? outbound_ack : acked_sequence;
    wire [9:0] replay_distance = replay_sequence - acked_sequence;
    reg  [9:0] replay_timer;
    wire       timer_expired = (replay_timer == REPLAY_TIMEOUT[9:0]);
    wire       restart = (control_valid & outbound_replay) | tx_restart | timer_expired;

    // Replay timer, for a lost last frame or a lost replay request
    always @(posedge clk) begin
        if (rst || restart || outstanding == 10'd0 || (ack_usable && ack_distance != 10'd0))
            replay_timer <= 10'd0;
        else
            replay_timer <= replay_timer + 10'd1;
    end

    wire       replay_jump = ack_usable && ack_distance > replay_distance;
    wire       replay_moves = restart | replay_jump | started_new | started_replay;

    always @(posedge clk) begin
        if (rst) begin
            next_sequence <= 10'd0;
            acked_sequence <= 10'd0;
            replay_sequence <= 10'd0;
        end else begin
            next_sequence <= next_sequence + {9'd0, started_new};
            acked_sequence <= acked_after;
            if (restart)
                replay_sequence <= acked_after;
            else if (replay_jump)
                replay_sequence <= outbound_ack;
            else
                replay_sequence <= replay_sequence + {9'd0, started_new | started_replay};
        end
    end

    // Link-control word and the rules that make one due
    reg [11:0] sent_ack;
    reg [11:0] sent_expected;
    reg        sent_replay;
    reg        sent_trained;
    reg        sent_state_lost;
    reg [6:0]  quiet_cycles;
    reg [6:0]  frames_since;

    wire [63:0] control_word = {inbound_ack, replay_pending, expected_sequence,
                                inbound_trained, state_lost, 37'd0};

    wire [11:0] ack_moved = inbound_ack - sent_ack;
    wire control_trigger =
          (replay_pending & (~sent_replay | (sent_expected != expected_sequence)))
        | (inbound_trained != sent_trained)
        | (state_lost != sent_state_lost)
        | (ack_moved >= 12'd32)
        | ((ack_moved != 12'd0) & (quiet_cycles >= CONTROL_INTERVAL))
        | (frames_since >= 7'd64);

    // The due flag is registered to keep the trigger logic off the path
    // into the crossing FIFO, so a frame goes one cycle after its trigger.
    always @(posedge clk) begin
        if (rst)
            control_due <= 1'b1;
        else
            control_due <= ((control_due | control_trigger) & ~started_control) | tx_restart;
    end

    always @(posedge clk) begin
        if (rst) begin
            sent_ack <= 12'd0;
            sent_expected <= 12'd0;
            sent_replay <= 1'b0;
            sent_trained <= 1'b0;
            sent_state_lost <= 1'b1;
            quiet_cycles <= 7'd0;
            frames_since <= 7'd0;
        end else if (started_control) begin
            sent_ack <= inbound_ack;
            sent_expected <= expected_sequence;
            sent_replay <= replay_pending;
            sent_trained <= inbound_trained;
            sent_state_lost <= state_lost;
            quiet_cycles <= 7'd0;
            frames_since <= {6'd0, inbound_frame};
        end else begin
            if (quiet_cycles != 7'd127)
                quiet_cycles <= quiet_cycles + 7'd1;
            if (inbound_frame && frames_since != 7'd127)
                frames_since <= frames_since + 7'd1;
        end
    end

    // Link pacing
    // The tx clock is exactly 5/3 of the core clock, so we count link time
    // in thirds of a beat, five per core cycle. link_backlog is the time
    // until the transmitter has sent every frame written so far. The start
    // word carries the first slot and the transmitter starts a frame once
    // that word has crossed, so a frame of any length is ready READY_THIRDS
    // after its start word, and its other slots follow while the first beats
    // go out. A frame is started only when the link would otherwise fall
    // idle before it is ready, so completions that arrive meanwhile wait
    // here and go out together in a fuller frame.
    localparam [6:0] READY_THIRDS = 7'd12;

    wire       started_any = started_new | started_replay | started_control;
    wire [1:0] started_last_slot;
    reg  [6:0] link_backlog;
    reg        started_held;
    reg  [1:0] held_last_slot;
    reg  [6:0] added_thirds;

    // Length of a frame less the cycle that has passed when it is added
    always @(*) begin
        case (held_last_slot)
            2'd0:    added_thirds = 7'd7;
            2'd1:    added_thirds = 7'd16;
            2'd2:    added_thirds = 7'd25;
            default: added_thirds = 7'd31;
        endcase
    end

    // A frame is added a cycle after its start word, and no frame is paced
    // in that cycle, so every choice sees every frame written before it.
    wire [6:0] backlog_drained = (link_backlog > 7'd5) ? link_backlog - 7'd5 : 7'd0;
    wire [6:0] backlog_base = (link_backlog > READY_THIRDS) ? link_backlog : READY_THIRDS;
    wire [7:0] backlog_next = started_held ? {1'b0, backlog_base} + {1'b0, added_thirds}
                                           : {1'b0, backlog_drained};

    always @(posedge clk) begin
        if (rst) begin
            started_held <= 1'b0;
            held_last_slot <= 2'd0;
            link_backlog <= 7'd0;
        end else begin
            started_held <= started_any;
            held_last_slot <= started_last_slot;
            link_backlog <= backlog_next[7] ? 7'd127 : backlog_next[6:0];
        end
    end

    // Completions available to a new frame, at most four. A completion
    // taken this cycle already counts, so a frame can start in the same
    // cycle and take it as its slot in the next. Only one of several taken
    // together counts, because a table rather than an adder keeps this path
    // from the engines short.
    reg  [2:0] queue_count;

    always @(*) begin
        if (queue_stored[6:2] != 5'd0)
            queue_count = 3'd4;
        else
            case ({queue_stored[1:0], queue_arriving})
                3'b000:  queue_count = 3'd0;
                3'b001:  queue_count = 3'd1;
                3'b010:  queue_count = 3'd1;
                3'b011:  queue_count = 3'd2;
                3'b100:  queue_count = 3'd2;
                3'b101:  queue_count = 3'd3;
                3'b110:  queue_count = 3'd3;
                default: queue_count = 3'd4;
            endcase
    end

    // Every frame, new or replayed, may start while PACE_LIMIT thirds are
    // still owed, whatever its length.
    wire pace_ok = ~started_held & (link_backlog <= PACE_LIMIT);
    wire replay_pace_ok = pace_ok;
    wire new_pace_ok = pace_ok;

    // The window flag is a cycle late, which is safe because the frame that
    // fills the window still has a slot to write in the next cycle.
    always @(posedge clk)
        window_full <= ~rst & (outstanding == WINDOW);

    assign new_allowed = new_pace_ok & ~replay_wanted & ~window_full;

    // Frames
    tm_frame_builder builder (
        .clk(clk),
        .rst(rst),
        .queue_head(queue_head),
        .queue_level({2'b00, queue_count}),
        .queue_pop(queue_pop),
        .new_allowed(new_allowed),
        .new_sequence(next_sequence),
        .replay_wanted(replay_wanted & replay_pace_ok),
        .replay_sequence(replay_sequence),
        .replay_moves(replay_moves),
        .control_wanted(control_due),
        .control_word(control_word),
        .started_new(started_new),
        .started_replay(started_replay),
        .started_control(started_control),
        .started_last_slot(started_last_slot),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_word(out_word)
    );

    // Retrain requests are spaced four cycles apart so that each one
    // survives the pulse synchronizer into the tx domain.
    reg       retrain_waiting;
    reg [1:0] retrain_spacing;

    always @(posedge clk) begin
        if (rst) begin
            retrain_waiting <= 1'b0;
            retrain_spacing <= 2'd0;
            retrain_request <= 1'b0;
            count_replay_sent <= 1'b0;
        end else begin
            retrain_request <= 1'b0;
            if (retrain_spacing != 2'd0)
                retrain_spacing <= retrain_spacing - 2'd1;
            if ((retrain_waiting | (control_valid & outbound_retrain)) && retrain_spacing == 2'd0) begin
                retrain_request <= 1'b1;
                retrain_spacing <= 2'd3;
                retrain_waiting <= 1'b0;
            end else if (control_valid & outbound_retrain) begin
                retrain_waiting <= 1'b1;
            end
            count_replay_sent <= started_replay;
        end
    end

endmodule
