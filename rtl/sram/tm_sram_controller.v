// SRAM controller for the spill traffic of the four queue managers.
//
// The four spill ports are arbitrated in the core domain into one request
// FIFO, and the arbiter keeps to one direction while requests of that
// direction wait, so that reads and writes reach the SRAM in bursts. The sram
// domain sends each record as four words to a pipelined NoBL SRAM, with one
// idle cycle wherever the bus turns around, and read records return through
// one response FIFO. Read data is captured on clk_sram_capture in the I/O
// cells, passes a falling-edge stage and is taken into clk_sram.
module tm_sram_controller (
    input  wire         clk_core,
    input  wire         rst_core,
    input  wire         clk_sram,
    input  wire         clk_sram_capture,
    input  wire         rst_sram,

    // Spill ports, port p in slice p of every bus
    input  wire [3:0]   spill_request_valid,
    output wire [3:0]   spill_request_ready,
    input  wire [3:0]   spill_request_write,
    input  wire [59:0]  spill_request_index,
    input  wire [3:0]   spill_request_epoch,
    input  wire [575:0] spill_request_data,
    output wire [3:0]   spill_response_valid,
    output wire [59:0]  spill_response_index,
    output wire [3:0]   spill_response_epoch,
    output wire [575:0] spill_response_data,
    output wire         spill_restart,

    // SRAM pins, the tristate buffers are in the top level
    output wire         sram_clk,
    output wire [18:0]  sram_address,
    output wire [35:0]  sram_data_out,
    output wire [35:0]  sram_data_oe_n,
    input  wire [35:0]  sram_data_in,
    output wire [3:0]   sram_bw_n,
    output wire         sram_ce_n,
    output wire         sram_we_n,
    output wire         sram_oe_n,
    output wire         sram_adv_ld_n,
    output wire         sram_zz,

    // Status pulses, sram domain
    output reg          status_word,
    output reg          status_burst,
    output reg          status_turnaround
);

    localparam       REQUEST_WIDTH  = 163;
    localparam       RESPONSE_WIDTH = 162;
    localparam [4:0] BURST_LIMIT    = 5'd16;

    function [1:0] first_from;
        input [3:0] requests;
        input [1:0] start;
        integer step;
        reg [1:0] port;
        reg found;
        begin
            first_from = start;
            found = 1'b0;
            for (step = 0; step < 4; step = step + 1) begin
                port = start + step[1:0];
                if (!found && requests[port]) begin
                    first_from = port;
                    found = 1'b1;
                end
            end
        end
    endfunction

    // Core side: arbitration in bursts of one direction
    // The grant is registered, one cycle ahead of its use, so that the 163
    // multiplexer bits below see a two-bit select and not the whole
    // arbitration.

    wire request_fifo_ready;
    reg  restart_pending;

    reg       burst_write;
    reg [4:0] burst_count;
    reg [1:0] round_robin;
    reg [1:0] grant;

    wire take = request_fifo_ready && !restart_pending && spill_request_valid[grant];

    assign spill_request_ready = take ? (4'b0001 << grant) : 4'b0000;

    wire [3:0] waiting           = spill_request_valid & ~spill_request_ready;
    wire [3:0] direction_differs = spill_request_write ^ {4{burst_write}};
    wire [3:0] same_direction    = waiting & ~direction_differs;
    wire [3:0] other_direction   = waiting & direction_differs;

    // A burst ends when nothing of its direction waits, or after BURST_LIMIT
    // records while the other direction waits.
    wire switch_direction = |other_direction
                         && (!(|same_direction) || burst_count == BURST_LIMIT);
    wire [3:0] candidates = switch_direction ? other_direction : same_direction;

    always @(posedge clk_core) begin
        if (rst_core) begin
            burst_write <= 1'b0;
            burst_count <= 5'd0;
            round_robin <= 2'd0;
            grant       <= 2'd0;
        end else begin
            if (|candidates) begin
                grant       <= first_from(candidates, round_robin);
                round_robin <= first_from(candidates, round_robin) + 2'd1;
            end
            if (take) begin
                if (spill_request_write[grant] != burst_write) begin
                    burst_write <= spill_request_write[grant];
                    burst_count <= 5'd1;
                end else if (burst_count != BURST_LIMIT) begin
                    burst_count <= burst_count + 5'd1;
                end
            end
        end
    end

    reg [REQUEST_WIDTH-1:0] request_word;

    always @(*) begin
        case (grant)
            2'd0: request_word = {2'd0, spill_request_write[0], spill_request_index[14:0],
                                  spill_request_epoch[0], spill_request_data[143:0]};
            2'd1: request_word = {2'd1, spill_request_write[1], spill_request_index[29:15],
                                  spill_request_epoch[1], spill_request_data[287:144]};
            2'd2: request_word = {2'd2, spill_request_write[2], spill_request_index[44:30],
                                  spill_request_epoch[2], spill_request_data[431:288]};
            default: request_word = {2'd3, spill_request_write[3], spill_request_index[59:45],
                                     spill_request_epoch[3], spill_request_data[575:432]};
        endcase
    end

    // Crossings

    wire                      head_valid;
    wire                      head_pop;
    wire [REQUEST_WIDTH-1:0]  head;
    wire                      record_done;
    wire                      response_fifo_ready;
    wire [RESPONSE_WIDTH-1:0] record;
    wire                      response_valid;
    wire [RESPONSE_WIDTH-1:0] response;

    async_fifo #(
        .WIDTH       (REQUEST_WIDTH),
        .DEPTH_LOG2  (4),
        .BLOCK_WIDTH (144)
    ) request_fifo (
        .wr_clk   (clk_core),
        .wr_rst   (rst_core),
        .wr_valid (take),
        .wr_ready (request_fifo_ready),
        .wr_data  (request_word),
        .rd_clk   (clk_sram),
        .rd_rst   (rst_sram),
        .rd_valid (head_valid),
        .rd_ready (head_pop),
        .rd_data  (head)
    );

    // The queue managers take every response, so the core side empties this
    // FIFO much faster than the SRAM can fill it.
    async_fifo #(
        .WIDTH       (RESPONSE_WIDTH),
        .DEPTH_LOG2  (4),
        .BLOCK_WIDTH (144)
    ) response_fifo (
        .wr_clk   (clk_sram),
        .wr_rst   (rst_sram),
        .wr_valid (record_done),
        .wr_ready (response_fifo_ready),
        .wr_data  (record),
        .rd_clk   (clk_core),
        .rd_rst   (rst_core),
        .rd_valid (response_valid),
        .rd_ready (1'b1),
        .rd_data  (response)
    );

    // Core side: responses to their ports

    assign spill_response_valid = response_valid ? (4'b0001 << response[161:160]) : 4'b0000;
    assign spill_response_index = {4{response[159:145]}};
    assign spill_response_epoch = {4{response[144]}};
    assign spill_response_data  = {4{response[143:0]}};

    // Restart pulse to the queue managers
    // The ports stay not ready from an sram reset until the queue managers
    // have seen the restart pulse, so that every request taken afterwards
    // carries the new epoch. The pulse leaves four cycles after the reset,
    // which puts it behind the synchronized reset level in the core domain.

    wire sram_reset_core;

    sync_bit sram_reset_crossing (
        .clk (clk_core),
        .rst (1'b0),
        .d   (rst_sram),
        .q   (sram_reset_core)
    );

    reg [2:0] restart_delay;

    always @(posedge clk_sram) begin
        if (rst_sram)
            restart_delay <= 3'd0;
        else if (restart_delay != 3'd5)
            restart_delay <= restart_delay + 3'd1;
    end

    pulse_sync restart_crossing (
        .clk_src   (clk_sram),
        .rst_src   (rst_sram),
        .pulse_src (restart_delay == 3'd4),
        .clk_dst   (clk_core),
        .rst_dst   (rst_core),
        .pulse_dst (spill_restart)
    );

    always @(posedge clk_core) begin
        if (rst_core || sram_reset_core)
            restart_pending <= sram_reset_core;
        else if (spill_restart)
            restart_pending <= 1'b0;
    end

    // Sram side reset
    // A core reset also clears the sram side, so that reads issued before it
    // can never be answered after it.

    wire core_reset_sram;

    sync_bit core_reset_crossing (
        .clk (clk_sram),
        .rst (1'b0),
        .d   (rst_core),
        .q   (core_reset_sram)
    );

    wire reset = rst_sram || core_reset_sram;

    // Sequencer: four words per record

    wire [1:0]   head_port  = head[162:161];
    wire         head_write = head[160];
    wire [14:0]  head_index = head[159:145];
    wire         head_epoch = head[144];
    wire [143:0] head_data  = head[143:0];

    reg [1:0] word;
    reg       last_write;
    reg       issued;

    reg response_room;

    always @(posedge clk_sram)
        response_room <= response_fifo_ready;

    wire first_word = word == 2'd0;
    wire turnaround = first_word && issued && head_write != last_write;
    wire room       = !first_word || head_write || response_room;
    wire issue      = head_valid && !reset && !turnaround && room;

    // Same as issue in the last word, where neither the turnaround nor the
    // response room can hold a record, and kept short because it enables
    // the 163 bits of the FIFO output register.
    assign head_pop = word == 2'd3 && head_valid && !reset;

    always @(posedge clk_sram) begin
        if (reset) begin
            word       <= 2'd0;
            last_write <= 1'b0;
            issued     <= 1'b0;
        end else begin
            issued <= issue;
            if (issue) begin
                word       <= word + 2'd1;
                last_write <= head_write;
            end
        end
    end

    always @(posedge clk_sram) begin
        if (reset) begin
            status_word       <= 1'b0;
            status_burst      <= 1'b0;
            status_turnaround <= 1'b0;
        end else begin
            status_word       <= issue;
            status_burst      <= issue && first_word && !issued;
            status_turnaround <= head_valid && turnaround;
        end
    end

    // Write and read pipelines
    // Write data leaves two cycles after its address. It is launched from
    // clk_sram one cycle after the address and taken by the capture clock
    // phase later, in the data pin's I/O cell.

    reg        write_stage1;
    reg        write_stage2;
    reg        read_stage1;
    reg        read_stage2;
    reg        data_release;
    reg [35:0] write_data1;
    reg [35:0] write_data2;

    always @(posedge clk_sram) begin
        if (reset) begin
            write_stage1 <= 1'b0;
            write_stage2 <= 1'b0;
            read_stage1  <= 1'b0;
            read_stage2  <= 1'b0;
            data_release <= 1'b1;
        end else begin
            write_stage1 <= issue && head_write;
            write_stage2 <= write_stage1;
            read_stage1  <= issue && !head_write;
            read_stage2  <= read_stage1;
            data_release <= !write_stage1;
        end
        case (word)
            2'd0: write_data1 <= head_data[35:0];
            2'd1: write_data1 <= head_data[71:36];
            2'd2: write_data1 <= head_data[107:72];
            default: write_data1 <= head_data[143:108];
        endcase
        write_data2 <= write_data1;
    end

    // Pins: address and controls

    // The address is zero between commands. It would otherwise follow the
    // FIFO output register, which is unknown in simulation until the first
    // request and toggles the pins for nothing afterwards.
    wire [18:0] address_next = issue ? {head_port, head_index, word} : 19'd0;
    wire        write_next   = issue && head_write;
    wire        byte_write_n = !(write_next || write_stage2);

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 19; bit_index = bit_index + 1) begin : address_pins
            tm_sram_output_pin #(.RESET_VALUE(1'b0)) pin (
                .clk (clk_sram),
                .rst (rst_sram),
                .d   (address_next[bit_index]),
                .q   (sram_address[bit_index])
            );
        end

        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : byte_write_pins
            tm_sram_output_pin #(.RESET_VALUE(1'b1)) pin (
                .clk (clk_sram),
                .rst (rst_sram),
                .d   (byte_write_n),
                .q   (sram_bw_n[bit_index])
            );
        end
    endgenerate

    tm_sram_output_pin #(.RESET_VALUE(1'b1)) chip_enable_pin (
        .clk (clk_sram),
        .rst (rst_sram),
        .d   (!issue),
        .q   (sram_ce_n)
    );

    tm_sram_output_pin #(.RESET_VALUE(1'b1)) write_enable_pin (
        .clk (clk_sram),
        .rst (rst_sram),
        .d   (!write_next),
        .q   (sram_we_n)
    );

    tm_sram_output_pin #(.RESET_VALUE(1'b1)) output_enable_pin (
        .clk (clk_sram),
        .rst (rst_sram),
        .d   (!(read_stage1 || read_stage2)),
        .q   (sram_oe_n)
    );

    // Every cycle loads its own address and sleep is never used.
    assign sram_adv_ld_n = 1'b0;
    assign sram_zz       = 1'b0;

    // The forwarded clock is inverted, so that the SRAM samples each output
    // in the middle of its cycle.
    ODDRX1F sram_clock_out (
        .SCLK (clk_sram),
        .RST  (1'b0),
        .D0   (1'b0),
        .D1   (1'b1),
        .Q    (sram_clk)
    );

    // Pins: data

    wire [35:0] capture_rise;

    generate
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : data_pins
            tm_sram_data_pin pin (
                .clk_capture (clk_sram_capture),
                .rst         (rst_sram),
                .out_next    (write_data2[bit_index]),
                .oe_n_next   (data_release),
                .pad_out     (sram_data_out[bit_index]),
                .pad_oe_n    (sram_data_oe_n[bit_index]),
                .pad_in      (sram_data_in[bit_index]),
                .captured    (capture_rise[bit_index])
            );
        end
    endgenerate

    // Read data back to clk_sram
    // The falling-edge stage puts half a capture period between the I/O cell
    // and clk_sram, so the transfer has the same margin at any routing.

    reg [35:0] capture_fall;
    reg [35:0] read_word;

    always @(negedge clk_sram_capture)
        capture_fall <= capture_rise;

    always @(posedge clk_sram)
        read_word <= capture_fall;

    // Read tags, aligned with read_word five cycles after the address
    // Each tag holds valid, word, port, index and epoch.

    reg [104:0] read_tags;

    always @(posedge clk_sram) begin
        if (reset)
            read_tags <= 105'd0;
        else
            read_tags <= {read_tags[83:0], issue && !head_write, word, head_port, head_index, head_epoch};
    end

    wire        tag_valid = read_tags[104];
    wire [1:0]  tag_word  = read_tags[103:102];
    wire [17:0] tag_id    = read_tags[101:84];

    // Record assembly

    reg [107:0] assembled;

    always @(posedge clk_sram) begin
        if (tag_valid) begin
            case (tag_word)
                2'd0: assembled[35:0]   <= read_word;
                2'd1: assembled[71:36]  <= read_word;
                2'd2: assembled[107:72] <= read_word;
                default: ;
            endcase
        end
    end

    assign record_done = tag_valid && tag_word == 2'd3;
    assign record      = {tag_id, read_word, assembled};

endmodule
