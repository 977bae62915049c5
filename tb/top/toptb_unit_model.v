// Behavioural stand-in for tm_top, used to prove the testbench before and beside the RTL.
// It follows the link, matching and register rules at the pins with ideal internals.
// FAULT selects one planted defect that the testbench must catch (0 for none).
module toptb_unit_model #(
    parameter FAULT = 0
) (
    input  wire        clk_25m,
    input  wire        reset_n,
    input  wire        rx_clk,
    input  wire        rx_frame,
    input  wire [19:0] rx_data,
    output reg         tx_clk,
    output reg         tx_frame,
    output reg  [5:0]  tx_data,
    output wire        sram_clk,
    output wire [18:0] sram_address,
    inout  wire [35:0] sram_data,
    output wire [3:0]  sram_bw_n,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_oe_n,
    output wire        sram_adv_ld_n,
    output wire        sram_zz,
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq_n
);

`include "toptb_link.vh"
`include "toptb_registers.vh"

    localparam real CORE_NS = 1000.0 / 90.0;
    localparam ENGINE_FIFO_DEPTH = 64;
    localparam BUFFER_DEPTH = 512;

    toptb_matcher #(.UNEXPECTED_CAPACITY(33792)) matcher ();

    // SRAM path idle
    reg sram_clock = 1'b0;
    always #4 sram_clock = ~sram_clock;
    assign sram_clk = sram_clock;
    assign sram_address = 19'd0;
    assign sram_data = 36'bz;
    assign sram_bw_n = 4'hF;
    assign sram_ce_n = 1'b1;
    assign sram_we_n = 1'b1;
    assign sram_oe_n = 1'b1;
    assign sram_adv_ld_n = 1'b0;
    assign sram_zz = 1'b0;

    // Registers
    reg [31:0] interrupt_status = 32'd0;
    reg [31:0] interrupt_mask = IRQ_MASK_RESET;
    reg [31:0] soft_reset = 32'd0;
    reg [31:0] crc_error_count = 32'd0;
    reg [31:0] retrain_count = 32'd0;
    assign irq_n = (FAULT == 7) ? 1'bx : ~|(interrupt_status & ~interrupt_mask);

    wire rx_reset   = !reset_n || soft_reset[RESET_RX];
    wire tx_reset   = !reset_n || soft_reset[RESET_TX];
    wire core_reset = !reset_n || soft_reset[RESET_CORE];
    reg  rst_ctrl = 1'b0;

    task raise;
        input integer bit_index;
        begin
            if (!(FAULT == 4 && bit_index == IRQ_LINK_LOST))
                interrupt_status[bit_index] = 1'b1;
        end
    endtask

    // Inbound receiver

    reg [23:0] lane_history [0:20];
    integer    lane_delay [0:20];
    integer    lane_offset [0:20];
    integer    sample_count = 0;
    integer    boundary_phase = -1;
    integer    training_periods = 0;
    reg        aligned = 1'b0;
    reg        expect_beat0 = 1'b1;
    reg [79:0] beat0_word;
    real       last_rx_edge = 0.0;
    real       crc_error_times [0:3];
    integer    crc_error_index = 0;
    integer    lane, offset, bit_index;
    reg        lane_found;

    // Frames handed to the core with their arrival time
    reg [159:0] arrived_frame [0:4095];
    real        arrived_time  [0:4095];
    reg         arrived_bad   [0:4095];
    integer     arrived_write = 0;
    integer     arrived_read = 0;

    function aligned_bit;
        input integer which;
        input integer position;
        begin
            aligned_bit = lane_history[which][position + lane_delay[which]];
        end
    endfunction

    function training_bit;
        input integer position;
        begin
            training_bit = ((position + 16) % 8) >= 4;
        end
    endfunction

    task lose_alignment;
        begin
            if (aligned) begin
                aligned = 1'b0;
                retrain_count = retrain_count + 1;
                raise(IRQ_LINK_LOST);
            end
            training_periods = 0;
            boundary_phase = -1;
        end
    endtask

    task try_align;
        reg all_found;
        begin
            if (lane_history[20][7:0] == 8'b11110000) begin
                all_found = 1'b1;
                for (lane = 0; lane < 20; lane = lane + 1) begin
                    lane_found = 1'b0;
                    for (offset = -3; offset <= 3; offset = offset + 1) begin
                        if (!lane_found) begin
                            lane_found = 1'b1;
                            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                                if (lane_history[lane][bit_index] != training_bit(bit_index + offset))
                                    lane_found = 1'b0;
                            if (lane_found)
                                lane_offset[lane] = offset;
                        end
                    end
                    if (!lane_found)
                        all_found = 1'b0;
                end
                if (all_found) begin
                    training_periods = training_periods + 1;
                    if (training_periods >= 4) begin
                        for (lane = 0; lane < 20; lane = lane + 1)
                            lane_delay[lane] = 3 - lane_offset[lane];
                        lane_delay[20] = 3;
                        boundary_phase = (sample_count + 3) % 4;
                        // The first boundary closes a training beat 1
                        expect_beat0 = 1'b0;
                        beat0_word = {20{4'hF}};
                        aligned = 1'b1;
                        raise(IRQ_LINK_TRAINED);
                    end
                end else begin
                    training_periods = 0;
                end
            end
        end
    endtask

    task take_frame;
        input [159:0] frame;
        reg bad;
        begin
            if (frame[159:156] != IN_TRAINING) begin
                bad = link_crc({128'd0, frame[159:16]}, 144) != frame[15:0];
                if (FAULT == 5)
                    bad = 1'b0;
                if (bad) begin
                    crc_error_count = crc_error_count + 1;
                    crc_error_times[crc_error_index % 4] = $realtime;
                    crc_error_index = crc_error_index + 1;
                    if (crc_error_index >= 4 && $realtime - crc_error_times[crc_error_index % 4] < 1000.0) begin
                        raise(IRQ_CRC_BURST);
                        lose_alignment;
                    end
                end
                if (frame[159:156] != IN_IDLE || bad) begin
                    arrived_frame[arrived_write % 4096] = frame;
                    arrived_time[arrived_write % 4096] = $realtime;
                    arrived_bad[arrived_write % 4096] = bad;
                    arrived_write = arrived_write + 1;
                end
            end
        end
    endtask

    reg [79:0] beat_word;
    reg [3:0]  frame_nibble;

    always @(rx_clk) begin
        last_rx_edge = $realtime;
        if (rx_reset) begin
            lose_alignment;
        end else begin
            for (lane = 0; lane < 20; lane = lane + 1)
                lane_history[lane] = {lane_history[lane][22:0], rx_data[lane]};
            lane_history[20] = {lane_history[20][22:0], rx_frame};
            sample_count = sample_count + 1;
            if (!aligned) begin
                try_align;
            end else if (sample_count % 4 == boundary_phase) begin
                for (lane = 0; lane < 20; lane = lane + 1)
                    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
                        beat_word[79 - 4 * lane - 3 + bit_index] = aligned_bit(lane, bit_index);
                for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
                    frame_nibble[bit_index] = aligned_bit(20, bit_index);
                if (expect_beat0) begin
                    if (frame_nibble != 4'b1111)
                        lose_alignment;
                    beat0_word = beat_word;
                    expect_beat0 = 1'b0;
                end else begin
                    if (frame_nibble != 4'b0000)
                        lose_alignment;
                    else
                        take_frame({beat0_word, beat_word});
                    expect_beat0 = 1'b1;
                end
            end
        end
    end

    // Core clock and forwarded-clock watch
    reg core_clk = 1'b0;
    always #(CORE_NS / 2.0) core_clk = ~core_clk;

    always @(posedge core_clk)
        if (aligned && $realtime - last_rx_edge > 50.0)
            lose_alignment;

    // Dispatcher, engines and arbiter

    reg [11:0]  expected = 12'd0;
    reg         waiting = 1'b0;
    reg         state_lost = 1'b1;
    reg [3:0]   buffer_kind   [0:BUFFER_DEPTH-1];
    reg [127:0] buffer_record [0:BUFFER_DEPTH-1];
    reg [11:0]  buffer_sequence [0:BUFFER_DEPTH-1];
    integer     buffer_write = 0;
    integer     buffer_read = 0;
    integer     protocol_errors = 0;
    reg [31:0]  duplicate_count = 32'd0;

    reg [3:0]   fifo_kind   [0:4*ENGINE_FIFO_DEPTH-1];
    reg [127:0] fifo_record [0:4*ENGINE_FIFO_DEPTH-1];
    integer     fifo_write [0:3];
    integer     fifo_read  [0:3];
    integer     busy [0:3];

    reg [63:0]  engine_completion [0:4*1024-1];
    real        engine_ready [0:4*1024-1];
    integer     engine_write [0:3];
    integer     engine_read  [0:3];
    integer     turn = 0;

    reg [63:0]  outbound_queue [0:4095];
    integer     outbound_queue_write = 0;
    integer     outbound_queue_read = 0;
    integer     completions_made = 0;

    // Link-control state toward the transmitter
    reg [11:0]  acknowledge_sent = 12'd0;
    real        control_sent_time = 0.0;
    reg         control_request = 1'b0;
    reg         trained_sent = 1'b0;
    reg         lost_sent = 1'b1;

    // Outbound replay state from the ASIC
    reg [9:0]   outbound_acknowledge = 10'd0;
    reg         outbound_replay = 1'b0;
    reg         outbound_retrain = 1'b0;

    integer engine, slot, produced_position, searched;
    reg         produced;
    reg [63:0]  made;
    reg [159:0] frame;
    reg [11:0]  sequence_number;
    reg [3:0]   kind;

    function [11:0] current_acknowledge;
        input dummy;
        begin
            current_acknowledge = (buffer_read == buffer_write) ? expected
                                : buffer_sequence[buffer_read % BUFFER_DEPTH];
        end
    endfunction

    initial begin
        for (engine = 0; engine < 4; engine = engine + 1) begin
            fifo_write[engine] = 0;
            fifo_read[engine] = 0;
            busy[engine] = 0;
            engine_write[engine] = 0;
            engine_read[engine] = 0;
        end
    end

    always @(posedge core_clk) begin
        if (core_reset) begin
            if (!state_lost)
                raise(IRQ_STATE_LOST);
            matcher.clear;
            expected = 12'd0;
            waiting = 1'b0;
            state_lost = 1'b1;
            buffer_read = buffer_write;
            arrived_read = arrived_write;
            for (engine = 0; engine < 4; engine = engine + 1) begin
                fifo_read[engine] = fifo_write[engine];
                engine_read[engine] = engine_write[engine];
                busy[engine] = 0;
            end
            outbound_queue_read = outbound_queue_write;
        end else begin
            // Dispatcher, after the receiver and crossing delay
            if (arrived_read != arrived_write && $realtime - arrived_time[arrived_read % 4096] > 50.0) begin
                frame = arrived_frame[arrived_read % 4096];
                kind = frame[159:156];
                sequence_number = frame[155:144];
                if (arrived_bad[arrived_read % 4096]) begin
                    if (!waiting)
                        control_request = 1'b1;
                    waiting = 1'b1;
                end else if (kind == IN_CONTROL) begin
                    outbound_acknowledge = frame[143:134];
                    if (frame[133])
                        outbound_replay = 1'b1;
                    if (frame[132])
                        outbound_retrain = 1'b1;
                end else if (kind >= IN_HEADER && kind <= IN_RESUME) begin
                    if (sequence_number == expected) begin
                        if (buffer_write - buffer_read >= BUFFER_DEPTH) begin
                            protocol_errors = protocol_errors + 1;
                        end else begin
                            buffer_kind[buffer_write % BUFFER_DEPTH] = kind;
                            buffer_record[buffer_write % BUFFER_DEPTH] = frame[143:16];
                            buffer_sequence[buffer_write % BUFFER_DEPTH] = sequence_number;
                            buffer_write = buffer_write + 1;
                            expected = expected + 12'd1;
                            waiting = 1'b0;
                            state_lost = 1'b0;
                        end
                    end else if (((expected - sequence_number) & 12'hFFF) > 12'd512 || sequence_number == expected) begin
                        if (!waiting)
                            control_request = 1'b1;
                        waiting = 1'b1;
                    end else begin
                        duplicate_count = duplicate_count + 1;
                    end
                end else if (kind != IN_IDLE) begin
                    protocol_errors = protocol_errors + 1;
                end
                arrived_read = arrived_read + 1;
            end

            // Input buffer to engine FIFOs, head of line
            if (buffer_read != buffer_write) begin
                kind = buffer_kind[buffer_read % BUFFER_DEPTH];
                engine = (kind == IN_RESUME) ? buffer_record[buffer_read % BUFFER_DEPTH][1:0]
                                             : engine_of_context(buffer_record[buffer_read % BUFFER_DEPTH][127:112]);
                if (fifo_write[engine] - fifo_read[engine] < ENGINE_FIFO_DEPTH) begin
                    fifo_kind[engine * ENGINE_FIFO_DEPTH + fifo_write[engine] % ENGINE_FIFO_DEPTH] = kind;
                    fifo_record[engine * ENGINE_FIFO_DEPTH + fifo_write[engine] % ENGINE_FIFO_DEPTH] = buffer_record[buffer_read % BUFFER_DEPTH];
                    fifo_write[engine] = fifo_write[engine] + 1;
                    buffer_read = buffer_read + 1;
                end
            end

            // Engines: one event per cycle, plus one cycle per entry searched
            for (engine = 0; engine < 4; engine = engine + 1) begin
                if (busy[engine] > 0) begin
                    busy[engine] = busy[engine] - 1;
                end else if (fifo_read[engine] != fifo_write[engine]) begin
                    slot = engine * ENGINE_FIFO_DEPTH + fifo_read[engine] % ENGINE_FIFO_DEPTH;
                    matcher.apply(fifo_kind[slot], fifo_record[slot], produced, made, produced_position, searched);
                    fifo_read[engine] = fifo_read[engine] + 1;
                    if (fifo_kind[slot] == IN_POST)
                        searched = 0;
                    busy[engine] = searched;
                    if (produced) begin
                        completions_made = completions_made + 1;
                        if (FAULT == 1 && completions_made == 20)
                            made[40] = ~made[40];
                        if (!(FAULT == 2 && completions_made == 30)) begin
                            engine_completion[engine * 1024 + engine_write[engine] % 1024] = made;
                            engine_ready[engine * 1024 + engine_write[engine] % 1024] = $realtime + (8 + searched) * CORE_NS
                                + ((FAULT == 3) ? 300.0 : 0.0);
                            engine_write[engine] = engine_write[engine] + 1;
                        end
                    end
                end
            end

            // Arbiter, one completion per cycle round-robin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                engine = (turn + slot) % 4;
                if (engine >= 0 && engine_read[engine] != engine_write[engine]
                    && engine_ready[engine * 1024 + engine_read[engine] % 1024] <= $realtime) begin
                    outbound_queue[outbound_queue_write % 4096] = engine_completion[engine * 1024 + engine_read[engine] % 1024];
                    outbound_queue_write = outbound_queue_write + 1;
                    if (FAULT == 6 && outbound_queue_write == 40) begin
                        outbound_queue[outbound_queue_write % 4096] = engine_completion[engine * 1024 + engine_read[engine] % 1024];
                        outbound_queue_write = outbound_queue_write + 1;
                    end
                    engine_read[engine] = engine_read[engine] + 1;
                    turn = engine + 1;
                    slot = 4;
                end
            end
        end
    end

    // Transmitter

    reg [9:0]   outbound_next = 10'd0;
    reg [9:0]   outbound_send = 10'd0;
    reg [287:0] replay_frame [0:1023];
    reg [1:0]   replay_count [0:1023];
    integer     training_beats = 256;
    reg         last_trained = 1'b0;
    reg         last_lost = 1'b1;
    reg [11:0]  acknowledge_now;
    integer     control_frames = 0;
    reg [287:0] out_word;
    integer     out_beats, beat, step, count, frames_out;

    initial begin
        tx_clk = 1'b0;
        tx_frame = 1'b0;
        tx_data = 6'd0;
        frames_out = 0;
    end

    task build_outbound;
        input [3:0] out_kind;
        input [9:0] out_sequence;
        input [1:0] out_count;
        input [255:0] slots;
        integer total;
        begin
            out_beats = out_kind == OUT_IDLE && FAULT != 11 ? 1 : outbound_beats(out_count);
            total = 24 * out_beats;
            out_word = 288'd0;
            out_word[287 -: 16] = {out_kind, out_sequence, out_count};
            out_word[271 -: 256] = slots;
            out_word = out_word >> (288 - total);
            if (out_kind != OUT_IDLE || FAULT == 11)
                out_word[15:0] = link_crc(out_word >> 16, total - 16);
        end
    endtask

    task choose_outbound;
        reg [255:0] slots;
        begin
            acknowledge_now = current_acknowledge(0);
            if (core_reset) begin
                outbound_next = 10'd0;
                outbound_send = 10'd0;
                outbound_acknowledge = 10'd0;
            end
            if (outbound_retrain) begin
                outbound_retrain = 1'b0;
                training_beats = 256;
            end
            if (outbound_replay) begin
                outbound_replay = 1'b0;
                outbound_send = outbound_acknowledge;
            end
            if (outbound_acknowledge != outbound_send
                && (outbound_acknowledge - outbound_send) <= (outbound_next - outbound_send))
                outbound_send = outbound_acknowledge;

            if (tx_reset) begin
                training_beats = 256;
                outbound_send = outbound_acknowledge;
            end
            if (tx_reset || training_beats > 0) begin
                out_word = {264'd0, 24'hFFFFFF, 24'h000000} ;
                out_beats = 2;
                if (training_beats > 0)
                    training_beats = training_beats - 2;
            end else if (control_request || aligned != last_trained || state_lost != last_lost
                         || ((acknowledge_now - acknowledge_sent) & 12'hFFF) >= 12'd32
                         || (acknowledge_now != acknowledge_sent && $realtime - control_sent_time > 1000.0)
                         || (waiting && $realtime - control_sent_time > 1000.0)) begin
                control_request = 1'b0;
                last_trained = aligned;
                last_lost = state_lost;
                acknowledge_sent = acknowledge_now;
                control_sent_time = $realtime;
                control_frames = control_frames + 1;
                build_outbound(OUT_CONTROL, 10'd0, 2'd0,
                    {acknowledge_now - ((FAULT == 9 && control_frames == 20) ? 12'd40 : 12'd0),
                     waiting, expected, aligned, state_lost, 37'd0, 192'd0});
            end else if (outbound_send != outbound_next) begin
                out_word = replay_frame[outbound_send];
                out_beats = outbound_beats(replay_count[outbound_send]);
                outbound_send = outbound_send + 10'd1;
            end else if (outbound_queue_read != outbound_queue_write
                         && ((outbound_next - outbound_acknowledge) & 10'h3FF) < 10'd128) begin
                count = outbound_queue_write - outbound_queue_read;
                if (count > 4)
                    count = 4;
                slots = 256'd0;
                for (slot = 0; slot < count; slot = slot + 1)
                    slots[255 - 64 * slot -: 64] = outbound_queue[(outbound_queue_read + slot) % 4096];
                outbound_queue_read = outbound_queue_read + count;
                build_outbound(OUT_COMPLETIONS, outbound_next, count - 1, slots);
                replay_frame[outbound_next] = out_word;
                replay_count[outbound_next] = count - 1;
                outbound_next = outbound_next + 10'd1;
                outbound_send = outbound_next;
            end else begin
                build_outbound(OUT_IDLE, 10'd0, 2'd0, 256'd0);
            end
        end
    endtask

    initial begin
        #1;
        forever begin
            choose_outbound;
            frames_out = frames_out + 1;
            for (beat = 0; beat < out_beats; beat = beat + 1)
                for (step = 0; step < 4; step = step + 1) begin
                    #(BIT_NS);
                    for (lane = 0; lane < 6; lane = lane + 1)
                        tx_data[lane] = out_word[24 * (out_beats - beat) - 1 - 4 * lane - step];
                    tx_frame = (beat == 0);
                    tx_clk = ~tx_clk;
                end
        end
    end

    // SPI slave, mode 0

    reg [7:0]  spi_command;
    reg [31:0] spi_shift;
    reg [31:0] spi_read_word;
    reg        spi_miso_bit = 1'b0;
    reg        spi_miso_late = 1'b0;
    integer    spi_count;

    task write_register;
        input [6:0]  address;
        input [31:0] value;
        begin
            case (address)
            REG_IRQ_STATUS: interrupt_status = interrupt_status & ~value;
            REG_IRQ_MASK:   interrupt_mask = value;
            REG_COMMAND: begin
                if (value[RESET_CTRL]) begin
                    rst_ctrl <= #60 1'b1;
                    rst_ctrl <= #100 1'b0;
                    interrupt_status = 32'd0;
                    interrupt_mask = IRQ_MASK_RESET;
                end else begin
                    soft_reset = value & 32'h1F;
                    soft_reset <= #320 32'd0;
                end
            end
            default: ;
            endcase
        end
    endtask

    function [31:0] read_register;
        input [6:0] address;
        begin
            case (address)
            REG_IDENT:       read_register = IDENT_VALUE;
            REG_IRQ_STATUS:  read_register = interrupt_status;
            REG_IRQ_MASK:    read_register = interrupt_mask;
            REG_COMMAND:     read_register = soft_reset;
            REG_LINK_STATUS: read_register = {29'd0, state_lost, training_beats > 0, aligned};
            REG_CRC_ERRORS:  read_register = crc_error_count;
            REG_DUPLICATES:  read_register = duplicate_count;
            REG_LANE_ALIGNED: read_register = aligned ? 32'h001F_FFFF : 32'd0;
            REG_OCCUPANCY_0, REG_OCCUPANCY_0 + 7'd1, REG_OCCUPANCY_0 + 7'd2, REG_OCCUPANCY_0 + 7'd3:
                read_register = {matcher.stored_count[address[1:0]][15:0], 4'd0,
                                 matcher.posted_count[address[1:0]][11:0] + ((FAULT == 10) ? 12'd1 : 12'd0)};
            default:         read_register = 32'd0;
            endcase
        end
    endfunction

    // MISO released while CS_N is high
    assign spi_miso = (spi_cs_n || spi_miso_late) ? 1'bz : spi_miso_bit;

    always @(negedge spi_cs_n) begin
        spi_count = 0;
        spi_miso_bit = 1'b0;
        if (FAULT == 8) begin
            spi_miso_late = 1'b1;
            #30 spi_miso_late = 1'b0;
        end
    end

    always @(posedge spi_sck) if (!spi_cs_n) begin
        if (spi_count < 8)
            spi_command = {spi_command[6:0], spi_mosi};
        else
            spi_shift = {spi_shift[30:0], spi_mosi};
        spi_count = spi_count + 1;
        if (spi_count == 8 && spi_command[7])
            spi_read_word = read_register(spi_command[6:0]);
        if (spi_count == 40 && !spi_command[7])
            write_register(spi_command[6:0], spi_shift);
    end

    always @(negedge spi_sck) if (!spi_cs_n && spi_count >= 8 && spi_count < 40)
        spi_miso_bit = spi_read_word[39 - spi_count];

endmodule
