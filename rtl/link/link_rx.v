// Inbound link receiver: lane alignment, framing and CRC check.
//
// Every lane keeps its last 17 bits. Training first finds the word phase of
// the frame lane (1111 then 0000), then picks for each data lane the one
// 4-bit window, within three bits either side of the frame lane, that
// follows the frame lane through the training pattern. Once trained, the
// frame lane marks beat 0 and beat 1 of each frame, the CRC is checked and
// every frame except idle and training is written out as a crossing word.
module link_rx #(
    parameter HUNT_CYCLES  = 16,
    parameter ALIGN_CYCLES = 32,
    parameter CRC_WINDOW   = 150
) (
    input  wire         clk,
    input  wire         rst,

    input  wire [83:0]  lane_bits,

    output reg          frame_valid,
    input  wire         frame_ready,
    output wire [159:0] frame_word,

    output reg          trained,
    output reg  [20:0]  lane_aligned,
    output reg          crc_error,
    output reg          pattern_error,
    output reg          retrain,
    output reg          overrun
);

    localparam [1:0] HUNT   = 2'd0;
    localparam [1:0] ALIGN  = 2'd1;
    localparam [1:0] DECIDE = 2'd2;
    localparam [1:0] RUN    = 2'd3;

    localparam [3:0] TYPE_IDLE      = 4'd0;

    reg [1:0] state;

    // Bit history, 17 bits per lane, age 0 is the latest bit
    reg [356:0] history;

    integer lane;
    always @(posedge clk) begin
        for (lane = 0; lane < 21; lane = lane + 1)
            history[17 * lane +: 17] <= {history[17 * lane +: 13], lane_bits[4 * lane +: 4]};
    end

    wire [6:0] frame_history = history[343 +: 7];

    // Frame lane word phase
    reg  [1:0]  frame_phase;
    reg  [19:0] hunt_count;
    reg  [15:0] hunt_previous;
    wire [15:0] frame_candidate;
    wire [3:0]  hunt_good;
    wire [3:0]  hunt_done;
    reg  [3:0]  hunt_found;

    genvar phase;
    generate
        for (phase = 0; phase < 4; phase = phase + 1) begin : frame_hunt
            assign frame_candidate[4 * phase +: 4] = frame_history[phase + 3 -: 4];
            assign hunt_good[phase] =
                (frame_candidate[4 * phase +: 4] == 4'hf && hunt_previous[4 * phase +: 4] == 4'h0) ||
                (frame_candidate[4 * phase +: 4] == 4'h0 && hunt_previous[4 * phase +: 4] == 4'hf);
            assign hunt_done[phase] = hunt_count[5 * phase +: 5] == HUNT_CYCLES - 1 && hunt_good[phase];
        end
    endgenerate

    wire [3:0] frame_window = frame_candidate[4 * frame_phase +: 4];
    reg  [3:0] frame_window_late;

    always @(posedge clk)
        frame_window_late <= frame_window;

    // Data lane candidates, one 4-bit window per start age 0 to 9
    reg  [199:0] align_mask;
    reg  [79:0]  lane_select;
    reg  [39:0]  half_any;
    reg  [39:0]  half_single;
    reg  [19:0]  lane_single;
    reg          all_single;
    reg  [79:0]  lane_index;
    reg  [5:0]   align_count;
    reg          align_start;
    reg          align_end;
    reg          decide_end;
    reg  [3:0]   frame_previous;
    wire [199:0] lane_match;

    genvar data_lane, start;
    generate
        for (data_lane = 0; data_lane < 20; data_lane = data_lane + 1) begin : align
            // Compared one cycle late, against the registered frame window,
            // because the frame window fans out to all 200 compares.
            for (start = 0; start < 10; start = start + 1) begin : window
                assign lane_match[10 * data_lane + start] =
                    history[17 * data_lane + start + 4 +: 4] == frame_window_late;
            end
        end
    endgenerate

    function one_hot(input [4:0] bits);
        one_hot = bits == 5'b00001 || bits == 5'b00010 || bits == 5'b00100 ||
                  bits == 5'b01000 || bits == 5'b10000;
    endfunction

    wire frame_alternates =
        (frame_window == 4'hf && frame_previous == 4'h0) ||
        (frame_window == 4'h0 && frame_previous == 4'hf);

    // Aligned beat
    reg  [79:0] beat;
    reg  [3:0]  beat_frame;
    reg         beat_check;
    wire [79:0] beat_next;

    // A window that starts 4q + r bits back is the window r bits back as it
    // was q cycles ago, because every lane shifts by four bits a cycle. So
    // each lane turns its newest bits by r and delays them by q cycles,
    // which costs far less than a choice among all 13 bits. The delayed
    // windows were turned with the select of their own cycle, so the select
    // is loaded two cycles before the first beat that it gathers is used.
    generate
        for (data_lane = 0; data_lane < 20; data_lane = data_lane + 1) begin : gather
            wire [6:0] newest = history[17 * data_lane +: 7];
            wire [1:0] turn   = lane_select[4 * data_lane +: 2];
            wire [1:0] delay  = lane_select[4 * data_lane + 2 +: 2];
            wire [3:0] turned = newest[turn + 3'd3 -: 4];
            reg  [3:0] turned_1;
            reg  [3:0] turned_2;

            always @(posedge clk) begin
                turned_1 <= turned;
                turned_2 <= turned_1;
            end

            assign beat_next[79 - 4 * data_lane -: 4] = delay == 2'd0 ? turned :
                                                        delay == 2'd1 ? turned_1 : turned_2;
        end
    endgenerate

    always @(posedge clk) begin
        beat <= beat_next;
        beat_frame <= frame_window;
    end

    // CRC in parts
    // The CRC is linear in the frame bits, so the frame CRC is the XOR of the
    // initial value's term and the terms of 16-bit parts. Parts 5 to 8 are
    // the beat taken as beat 1 and are summed at once, and part 4 is its last
    // 16 bits taken as beat 0. The first 64 bits of beat 0 stand 80 bits
    // ahead of where beat 1's data stands, so their term is that sum carried
    // over 80 zero bits, and it needs no parts of its own. Both are
    // registered, because one 80-bit tree per beat missed 200 MHz.
    integer chunk;

    wire [15:0] crc_initial;
    wire [79:0] part_term;
    wire [15:0] data_sum = part_term[16 +: 16] ^ part_term[32 +: 16] ^ part_term[48 +: 16] ^ part_term[64 +: 16];
    reg  [15:0] data_sum_late;
    reg  [15:0] last_part_late;
    wire [15:0] data_sum_carried;
    reg  [15:0] crc_first;
    reg  [4:0]  part_ones;

    crc16_ccitt #(.WIDTH(144)) crc_start (
        .crc_in(16'hffff),
        .data(144'd0),
        .crc_out(crc_initial)
    );

    genvar part;
    generate
        for (part = 4; part < 9; part = part + 1) begin : crc_part
            localparam integer OFFSET = part < 5 ? 16 * part : 16 * (part - 5);
            crc16_ccitt #(.WIDTH(144)) term (
                .crc_in(16'h0000),
                .data({beat[79 - OFFSET -: 16], 128'd0} >> (16 * part)),
                .crc_out(part_term[16 * (part - 4) +: 16])
            );
        end
    endgenerate

    crc16_ccitt #(.WIDTH(80)) crc_carry (
        .crc_in(data_sum_late),
        .data(80'd0),
        .crc_out(data_sum_carried)
    );

    // The received CRC is folded into the beat-0 sum. It sits in the beat
    // register in the cycle that sum is taken whenever that beat is beat 1.
    always @(posedge clk) begin
        data_sum_late <= data_sum;
        last_part_late <= part_term[15:0];
        crc_first <= crc_initial ^ data_sum_carried ^ last_part_late ^ beat[15:0];
        for (chunk = 0; chunk < 5; chunk = chunk + 1)
            part_ones[chunk] <= &beat[16 * chunk +: 16];
    end

    wire [15:0] crc_syndrome = crc_first ^ data_sum_late;

    // Frame assembly. The crossing word is written in the cycle after beat 1
    // has left the beat register, with the CRC syndrome in its top 16 bits,
    // and the dispatcher judges the CRC. The word is therefore written before
    // the CRC is known, which is why idle frames are written too.
    reg  [79:0]  first_beat;
    reg  [79:16] second_beat;
    reg          have_first;
    reg          frame_idle;
    reg          frame_lost;
    reg          checked;
    reg  [15:0]  crc_difference;

    wire training_frame = &part_ones && beat == 80'd0;

    assign frame_word = {crc_syndrome, first_beat, second_beat[79:16]};

    reg  crc_good;
    reg  checked_late;
    reg  lost_late;
    reg  idle_late;

    // CRC error ages, for four errors within the window
    reg  [23:0] error_age;
    wire crc_burst = error_age[7:0] != 8'd0 && error_age[15:8] != 8'd0 && error_age[23:16] != 8'd0;

    wire frame_bad = checked_late && !crc_good;
    reg  run_pattern_bad;
    reg  drop_alignment;
    reg  drop_for_pattern;

    integer index;
    always @(posedge clk) begin
        crc_error <= 1'b0;
        pattern_error <= 1'b0;
        retrain <= 1'b0;
        frame_valid <= 1'b0;

        // Training
        // The hunt result is registered before it moves the state, because
        // the hunt compare and the state enable missed 200 MHz in one cycle.
        hunt_previous <= frame_candidate;
        hunt_found <= state == HUNT ? hunt_done : 4'd0;
        for (index = 0; index < 4; index = index + 1) begin
            if (state != HUNT || !hunt_good[index])
                hunt_count[5 * index +: 5] <= 5'd0;
            else if (hunt_count[5 * index +: 5] != 5'd31)
                hunt_count[5 * index +: 5] <= hunt_count[5 * index +: 5] + 5'd1;
        end

        // Lane decision
        // The decision is spread over three registered steps to keep the
        // wide mask logic off the state enables. It runs once per training,
        // so only training time is lost.
        for (index = 0; index < 20; index = index + 1) begin
            half_any[2 * index] <= align_mask[10 * index +: 5] != 5'd0;
            half_any[2 * index + 1] <= align_mask[10 * index + 5 +: 5] != 5'd0;
            half_single[2 * index] <= one_hot(align_mask[10 * index +: 5]);
            half_single[2 * index + 1] <= one_hot(align_mask[10 * index + 5 +: 5]);
            lane_single[index] <= half_single[2 * index] && !half_any[2 * index + 1] ||
                                  half_single[2 * index + 1] && !half_any[2 * index];
            lane_index[4 * index +: 4] <=
                align_mask[10 * index + 9] ? 4'd9 : align_mask[10 * index + 8] ? 4'd8 :
                align_mask[10 * index + 7] ? 4'd7 : align_mask[10 * index + 6] ? 4'd6 :
                align_mask[10 * index + 5] ? 4'd5 : align_mask[10 * index + 4] ? 4'd4 :
                align_mask[10 * index + 3] ? 4'd3 : align_mask[10 * index + 2] ? 4'd2 :
                align_mask[10 * index + 1] ? 4'd1 : 4'd0;
        end
        all_single <= &lane_single;

        case (state)
            HUNT: begin
                frame_previous <= 4'h0;
                align_count <= 6'd0;
                align_start <= 1'b1;
                align_end <= 1'b0;
                decide_end <= 1'b0;
                for (index = 0; index < 4; index = index + 1) begin
                    if (hunt_found[index]) begin
                        frame_phase <= index[1:0];
                        state <= ALIGN;
                    end
                end
            end

            // The count compares are made a cycle ahead, on the count
            // before its increment, so that the mask load and the state
            // enable start from flops.
            ALIGN: begin
                frame_previous <= frame_window;
                align_count <= align_count + 6'd1;
                align_start <= align_count == 6'd63;
                align_end <= align_count == ALIGN_CYCLES - 1;
                decide_end <= align_count == ALIGN_CYCLES + 3;
                if (align_start)
                    align_mask <= lane_match & {20{10'h07f << frame_phase}};
                else
                    align_mask <= align_mask & lane_match;
                if (!align_start && !frame_alternates)
                    state <= HUNT;
                else if (align_end)
                    state <= DECIDE;
            end

            // The lane decision settles three cycles after the last mask
            DECIDE: begin
                frame_previous <= frame_window;
                align_count <= align_count + 6'd1;
                align_start <= align_count == 6'd63;
                align_end <= align_count == ALIGN_CYCLES - 1;
                decide_end <= align_count == ALIGN_CYCLES + 3;
                if (align_count == ALIGN_CYCLES + 2)
                    lane_select <= lane_index;
                if (decide_end) begin
                    lane_aligned <= {1'b1, lane_single};
                    if (all_single) begin
                        state <= RUN;
                        trained <= 1'b1;
                    end else
                        state <= HUNT;
                end
            end

            default: begin
                frame_previous <= beat_frame;
            end
        endcase

        // Frame assembly
        run_pattern_bad <= state == RUN && beat_check && !run_pattern_bad && !drop_alignment &&
            !((beat_frame == 4'hf && frame_previous == 4'h0) ||
              (beat_frame == 4'h0 && frame_previous == 4'hf));
        beat_check <= state == RUN && trained;
        if (state == RUN && beat_check) begin
            if (beat_frame == 4'hf) begin
                first_beat <= beat;
                have_first <= 1'b1;
            end else if (have_first) begin
                second_beat <= beat[79:16];
                frame_valid <= !training_frame;
                have_first <= 1'b0;
            end
        end

        // CRC check of the written word, for the error window and overrun.
        // The compare has a cycle of its own, because it is off the path of
        // the frame and the error window behind it is wide.
        frame_idle <= first_beat[79:76] == TYPE_IDLE;
        frame_lost <= frame_valid && !frame_ready;
        checked <= frame_valid;
        crc_difference <= crc_syndrome;
        crc_good <= crc_difference == 16'd0;
        checked_late <= checked;
        lost_late <= frame_lost;
        idle_late <= frame_idle;
        overrun <= lost_late && !(idle_late && crc_good);

        // CRC error window
        for (index = 0; index < 3; index = index + 1)
            if (error_age[8 * index +: 8] != 8'd0)
                error_age[8 * index +: 8] <= error_age[8 * index +: 8] - 8'd1;
        if (frame_bad) begin
            crc_error <= 1'b1;
            error_age[7:0] <= CRC_WINDOW[7:0];
            error_age[15:8] <= error_age[7:0] == 8'd0 ? 8'd0 : error_age[7:0] - 8'd1;
            error_age[23:16] <= error_age[15:8] == 8'd0 ? 8'd0 : error_age[15:8] - 8'd1;
        end

        // Retrain, one cycle after the cause so that the wide reset of the
        // alignment state starts from a flop
        drop_alignment <= run_pattern_bad || (frame_bad && crc_burst);
        drop_for_pattern <= run_pattern_bad;
        if (run_pattern_bad) begin
            have_first <= 1'b0;
            beat_check <= 1'b0;
        end
        if (drop_alignment) begin
            state <= HUNT;
            trained <= 1'b0;
            lane_aligned <= 21'd0;
            have_first <= 1'b0;
            beat_check <= 1'b0;
            error_age <= 24'd0;
            retrain <= 1'b1;
            pattern_error <= drop_for_pattern;
        end

        if (rst) begin
            state <= HUNT;
            frame_phase <= 2'd0;
            trained <= 1'b0;
            lane_aligned <= 21'd0;
            have_first <= 1'b0;
            beat_check <= 1'b0;
            frame_lost <= 1'b0;
            checked <= 1'b0;
            checked_late <= 1'b0;
            lost_late <= 1'b0;
            run_pattern_bad <= 1'b0;
            drop_alignment <= 1'b0;
            frame_valid <= 1'b0;
            crc_error <= 1'b0;
            pattern_error <= 1'b0;
            retrain <= 1'b0;
            overrun <= 1'b0;
            align_count <= 6'd0;
            align_start <= 1'b1;
            align_end <= 1'b0;
            decide_end <= 1'b0;
            error_age <= 24'd0;
            hunt_count <= 20'd0;
            hunt_found <= 4'd0;
            lane_select <= 80'd0;
        end
    end

endmodule
