// Merges the engines' completions round-robin and sends them in outbound
// frames of up to four, each with a 10-bit sequence, keeping every frame in
// the replay store until the ASIC acknowledges it. At most 128 frames are
// unacknowledged. A replay request resends from the acknowledge in order and
// new frames follow. Link-control frames carry the dispatcher's view of the
// inbound link and go ahead of everything else when one is due.

module tm_arbiter #(
    parameter CONTROL_INTERVAL = 90,
    parameter REPLAY_TIMEOUT = 900,
    parameter PACE_LIMIT = 40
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
    output wire [71:0]  out_word,
    output reg          retrain_request,

    output reg          count_replay_sent,
    output wire [7:0]   unacknowledged
);

    localparam [9:0] WINDOW = 10'd128;

    // Completion queue
    wire [63:0] queue_head;
    wire [4:0]  queue_level;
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
        .level(queue_level),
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
    wire       pace_ok;
    wire       new_allowed = pace_ok & ~replay_wanted & (outstanding != WINDOW);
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
            else if (ack_usable && ack_distance > replay_distance)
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
    // in thirds of a beat (five per core cycle) and start a frame only when
    // the link has at most PACE_LIMIT thirds left to send. Completions that
    // arrive meanwhile wait here and go out together in a fuller frame.
    wire       started_any = started_new | started_replay | started_control;
    wire [1:0] started_last_slot;
    reg  [6:0] link_backlog;
    reg  [5:0] frame_thirds;

    always @(*) begin
        case (started_last_slot)
            2'd0:    frame_thirds = 6'd12;
            2'd1:    frame_thirds = 6'd21;
            2'd2:    frame_thirds = 6'd30;
            default: frame_thirds = 6'd36;
        endcase
    end

    // A frame is added a cycle after its start word, which is never seen by
    // the next frame choice because every frame has at least two words.
    reg  [5:0] started_thirds;
    wire [6:0] backlog_drained = (link_backlog > 7'd5) ? link_backlog - 7'd5 : 7'd0;
    wire [7:0] backlog_next = {1'b0, backlog_drained} + {2'b00, started_thirds};

    always @(posedge clk) begin
        if (rst) begin
            started_thirds <= 6'd0;
            link_backlog <= 7'd0;
        end else begin
            started_thirds <= started_any ? frame_thirds : 6'd0;
            link_backlog <= backlog_next[7] ? 7'd127 : backlog_next[6:0];
        end
    end

    assign pace_ok = (link_backlog <= PACE_LIMIT);

    // Frames
    tm_frame_builder builder (
        .clk(clk),
        .rst(rst),
        .queue_head(queue_head),
        .queue_level(queue_level),
        .queue_pop(queue_pop),
        .new_allowed(new_allowed),
        .new_sequence(next_sequence),
        .replay_wanted(replay_wanted & pace_ok),
        .replay_sequence(replay_sequence),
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
