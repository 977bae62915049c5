// Tag-matching unit, device top level
module tm_top (
    input  wire        clk_25m,
    input  wire        reset_n,

    input  wire        rx_clk,
    input  wire        rx_frame,
    input  wire [19:0] rx_data,

    output wire        tx_clk,
    output wire        tx_frame,
    output wire [5:0]  tx_data,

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

    // Clocks
    wire clk_tx_edge;
    wire clk_ctrl;
    wire clk_core;
    wire clk_sram;
    wire clk_sram_capture;
    wire lock_a;
    wire lock_b;
    wire lock_c;

    tm_clocks clocks (
        .clk_oscillator   (clk_25m),
        .clk_tx_edge      (clk_tx_edge),
        .clk_ctrl         (clk_ctrl),
        .lock_a           (lock_a),
        .clk_core         (clk_core),
        .lock_b           (lock_b),
        .clk_sram         (clk_sram),
        .clk_sram_capture (clk_sram_capture),
        .lock_c           (lock_c)
    );

    // Domain resets
    // The gearing dividers of both links take the board reset alone. A
    // divider held in its own domain's reset would stop the clock that has
    // to release that reset, so the link domains are reset behind the
    // dividers instead and stay in reset until two cycles after them.
    wire rst_gearing;
    wire rst_ctrl;
    wire rst_tx;
    wire rst_rx;
    wire rst_core;
    wire rst_sram;
    wire clk_tx;
    wire clk_rx;
    wire rx_clock_lost;
    wire soft_reset_rx;
    wire soft_reset_tx;
    wire soft_reset_core;
    wire soft_reset_sram;
    wire soft_reset_ctrl;

    reset_sync gearing_reset (
        .clk     (clk_ctrl),
        .rst_in  (~reset_n | ~lock_a),
        .rst_out (rst_gearing)
    );

    // The receiver's gearing reset is a copy one ctrl cycle behind, asserted
    // with the original, so that its flop can sit beside the inbound bank at
    // the far side of the die from the register block. The crossing into
    // the rx clock then stays well inside one rx period.
    reg rst_gearing_rx;

    initial rst_gearing_rx = 1'b1;

    always @(posedge clk_ctrl or posedge rst_gearing)
        if (rst_gearing)
            rst_gearing_rx <= 1'b1;
        else
            rst_gearing_rx <= 1'b0;

    reset_sync ctrl_reset (
        .clk     (clk_ctrl),
        .rst_in  (~reset_n | ~lock_a | soft_reset_ctrl),
        .rst_out (rst_ctrl)
    );

    reset_sync tx_reset (
        .clk     (clk_tx),
        .rst_in  (rst_gearing | soft_reset_tx),
        .rst_out (rst_tx)
    );

    // The rx soft reset also gets a ctrl-domain copy beside bank 6. The
    // register block sits at the other edge of the die, and its pulse took
    // 6.85 ns to reach the rx synchronizer once that was locked at the bank.
    // The pulse lasts 16 ctrl cycles, so one more cycle costs nothing.
    reg soft_reset_rx_local;

    initial soft_reset_rx_local = 1'b0;

    always @(posedge clk_ctrl)
        soft_reset_rx_local <= soft_reset_rx;

    reset_sync rx_reset (
        .clk     (clk_rx),
        .rst_in  (rst_gearing_rx | rx_clock_lost | soft_reset_rx_local),
        .rst_out (rst_rx)
    );

    wire rst_core_local;

    reset_sync core_reset (
        .clk     (clk_core),
        .rst_in  (~reset_n | ~lock_b | soft_reset_core),
        .rst_out (rst_core_local)
    );

    // The core reset takes a global network, because on general routing it
    // was among the most congested nets of the device. The engines take it
    // through flops of their own (see the match engines).
    DCCA core_reset_global (
        .CLKI (rst_core_local),
        .CE   (1'b1),
        .CLKO (rst_core)
    );

    reset_sync sram_reset (
        .clk     (clk_sram),
        .rst_in  (~reset_n | ~lock_c | soft_reset_sram),
        .rst_out (rst_sram)
    );

    // Inbound link
    wire [83:0]  rx_lane_bits;
    wire         rx_frame_valid;
    wire         rx_frame_ready;
    wire [159:0] rx_frame_word;
    wire         rx_trained;
    wire [20:0]  rx_lane_aligned;
    wire         rx_crc_error;
    wire         rx_pattern_error;
    wire         rx_retrain;
    wire         rx_overrun;

    link_rx_phy rx_phy (
        .rx_clock_pin (rx_clk),
        .rx_data_pin  (rx_data),
        .rx_frame_pin (rx_frame),
        .phy_reset    (rst_gearing_rx),
        .clk_rx       (clk_rx),
        .lane_bits    (rx_lane_bits)
    );

    // Local copy of the rx reset
    // The synchronizer takes its inputs from the register block and the core
    // monitor, and the placer left it beside them at the far side of the die
    // from the receiver's 110 reset loads. This flop, one rx cycle later and
    // with the receiver's own clock, drives them from beside the receiver.
    reg rst_rx_local;

    initial rst_rx_local = 1'b1;

    always @(posedge clk_rx)
        rst_rx_local <= rst_rx;

    link_rx rx_link (
        .clk           (clk_rx),
        .rst           (rst_rx_local),
        .lane_bits     (rx_lane_bits),
        .frame_valid   (rx_frame_valid),
        .frame_ready   (rx_frame_ready),
        .frame_word    (rx_frame_word),
        .trained       (rx_trained),
        .lane_aligned  (rx_lane_aligned),
        .crc_error     (rx_crc_error),
        .pattern_error (rx_pattern_error),
        .retrain       (rx_retrain),
        .overrun       (rx_overrun)
    );

    rx_clock_monitor rx_monitor (
        .clk_rx        (clk_rx),
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .rx_clock_lost (rx_clock_lost)
    );

    // Inbound crossing
    // The receiver has no buffer of its own, so this FIFO must always take a
    // frame. It is written at most every second rx cycle, idle frames
    // included, and read every core cycle, so 16 words cover any gap in the
    // reads. The dispatcher registers
    // the head word straight from the distributed RAM, a core cycle earlier
    // than through a read register.
    wire         inbound_valid;
    wire         inbound_ready;
    wire [159:0] inbound_word;

    // The FIFO's write side sits beside its memory and the dispatcher, far
    // from the receiver, so it takes the rx reset through a flop of its own.
    // The receiver enters reset a cycle earlier and cannot offer a frame
    // until it has trained again, so nothing is written across the offset.
    reg rst_inbound_write;

    initial rst_inbound_write = 1'b1;

    always @(posedge clk_rx)
        rst_inbound_write <= rst_rx_local;

    async_fifo #(
        .WIDTH         (160),
        .DEPTH_LOG2    (4),
        .READ_REGISTER (0)
    ) inbound_fifo (
        .wr_clk   (clk_rx),
        .wr_rst   (rst_inbound_write),
        .wr_valid (rx_frame_valid),
        .wr_ready (rx_frame_ready),
        .wr_data  (rx_frame_word),
        .rd_clk   (clk_core),
        .rd_rst   (rst_core),
        .rd_valid (inbound_valid),
        .rd_ready (inbound_ready),
        .rd_data  (inbound_word)
    );

    // Receiver status into the core domain
    wire core_inbound_trained;
    wire core_crc_burst;

    wire rx_trained_seen;

    sync_bit inbound_trained_sync (
        .clk (clk_core),
        .rst (rst_core),
        .d   (rx_trained),
        .q   (rx_trained_seen)
    );

    // A stopped rx clock freezes the rx flops, trained included, so the core
    // takes the link as untrained while the clock is lost.
    assign core_inbound_trained = rx_trained_seen && !rx_clock_lost;

    pulse_sync crc_burst_sync (
        .clk_src   (clk_rx),
        .rst_src   (rst_rx_local),
        .pulse_src (rx_retrain & ~rx_pattern_error),
        .clk_dst   (clk_core),
        .rst_dst   (rst_core),
        .pulse_dst (core_crc_burst)
    );

    // Outbound crossing
    // The transmitter writes the head word straight from the distributed RAM
    // into its frame image, so the FIFO needs no read register of its own.
    // Its valid is a flop, so the transmitter's take starts at flops and not
    // at the tx reset and the flush handshake.
    wire        outbound_valid;
    wire        outbound_ready;
    wire [87:0] outbound_word;
    wire        tx_word_valid;
    wire        tx_word_ready;
    wire [87:0] tx_word;

    async_fifo #(
        .WIDTH            (88),
        .DEPTH_LOG2       (4),
        .READ_REGISTER    (0),
        .REGISTERED_VALID (1)
    ) outbound_fifo (
        .wr_clk   (clk_core),
        .wr_rst   (rst_core),
        .wr_valid (outbound_valid),
        .wr_ready (outbound_ready),
        .wr_data  (outbound_word),
        .rd_clk   (clk_tx),
        .rd_rst   (rst_tx),
        .rd_valid (tx_word_valid),
        .rd_ready (tx_word_ready),
        .rd_data  (tx_word)
    );

    // Outbound link
    wire        core_retrain_request;
    wire        tx_retrain_request;
    wire        core_tx_restart;
    reg         tx_reset_seen;

    // The arbiter resends every unacknowledged frame once the transmit
    // domain leaves a reset, because the frames in flight were flushed.
    always @(posedge clk_tx)
        tx_reset_seen <= rst_tx;

    pulse_sync tx_restart_sync (
        .clk_src   (clk_tx),
        .rst_src   (rst_tx),
        .pulse_src (tx_reset_seen & ~rst_tx),
        .clk_dst   (clk_core),
        .rst_dst   (rst_core),
        .pulse_dst (core_tx_restart)
    );

    wire [23:0] tx_beat;
    wire [3:0]  tx_frame_bits;
    wire        tx_training;
    wire        tx_word_error;

    pulse_sync retrain_request_sync (
        .clk_src   (clk_core),
        .rst_src   (rst_core),
        .pulse_src (core_retrain_request),
        .clk_dst   (clk_tx),
        .rst_dst   (rst_tx),
        .pulse_dst (tx_retrain_request)
    );

    link_tx tx_link (
        .clk             (clk_tx),
        .rst             (rst_tx),
        .word_valid      (tx_word_valid),
        .word_ready      (tx_word_ready),
        .word            (tx_word),
        .retrain_request (tx_retrain_request),
        .beat            (tx_beat),
        .frame_bits      (tx_frame_bits),
        .training        (tx_training),
        .word_error      (tx_word_error)
    );

    link_tx_phy tx_phy (
        .clk_edge_pll (clk_tx_edge),
        .phy_reset    (rst_gearing),
        .clk_tx       (clk_tx),
        .beat         (tx_beat),
        .frame_bits   (tx_frame_bits),
        .tx_data_pin  (tx_data),
        .tx_frame_pin (tx_frame),
        .tx_clock_pin (tx_clk)
    );

    // Register block connections
    wire         spi_miso_data;
    wire         spi_miso_enable;
    wire [3:0]   inject_single;
    wire [3:0]   inject_double;
    wire [3:0]   engine_match_arrival;
    wire [3:0]   engine_match_post;
    wire [3:0]   engine_header_stored;
    wire [3:0]   engine_header_overflow;
    wire [3:0]   engine_post_reject;
    wire [3:0]   engine_ecc_corrected;
    wire [3:0]   engine_ecc_uncorrectable;
    wire [3:0]   engine_ecc_list_lost;
    wire [47:0]  posted_occupancy;
    wire [63:0]  unexpected_occupancy;

    // Dispatcher
    wire [3:0]   event_valid;
    wire [3:0]   event_ready;
    wire [2:0]   event_type;
    wire [127:0] event_record;
    wire [11:0]  inbound_ack;
    wire [11:0]  expected_sequence;
    wire         replay_pending;
    wire         inbound_frame;
    wire [9:0]   buffer_level;
    wire         control_valid;
    wire [9:0]   outbound_ack;
    wire         outbound_replay;
    wire         outbound_retrain;
    wire         core_accepted;
    wire         core_state_lost;
    wire         core_duplicate;
    wire         core_sequence_error;
    wire         core_crc_error;
    wire         core_protocol_error;

    tm_dispatcher dispatcher (
        .clk                  (clk_core),
        .rst                  (rst_core),
        .in_valid             (inbound_valid),
        .in_ready             (inbound_ready),
        .in_word              (inbound_word),
        .event_valid          (event_valid),
        .event_ready          (event_ready),
        .event_type           (event_type),
        .event_record         (event_record),
        .inbound_ack          (inbound_ack),
        .expected_sequence    (expected_sequence),
        .replay_pending       (replay_pending),
        .state_lost           (core_state_lost),
        .inbound_frame        (inbound_frame),
        .buffer_level         (buffer_level),
        .control_valid        (control_valid),
        .outbound_ack         (outbound_ack),
        .outbound_replay      (outbound_replay),
        .outbound_retrain     (outbound_retrain),
        .count_accepted       (core_accepted),
        .count_duplicate      (core_duplicate),
        .count_sequence_error (core_sequence_error),
        .count_crc_error      (core_crc_error),
        .count_protocol_error (core_protocol_error)
    );

    // Match engines
    wire [3:0]   completion_valid;
    wire [3:0]   completion_ready;
    wire [255:0] completion;
    wire [3:0]   spill_request_valid;
    wire [3:0]   spill_request_write;
    wire [59:0]  spill_request_index;
    wire [3:0]   spill_request_epoch;
    wire [575:0] spill_request_data;
    wire [3:0]   spill_request_ready;
    wire [3:0]   engine_response_valid;
    wire [59:0]  spill_response_index;
    wire [3:0]   engine_response_epoch;
    wire [575:0] spill_response_data;
    wire [3:0]   engine_overflow;
    wire [3:0]   engine_post_reject_flag;
    wire [31:0]  engine_event_pulses;

    // Engine resets
    // Each engine takes the core reset through its own flop, which the placer
    // puts beside the engine, so no path into the engine's decision logic
    // starts at the global reset network. The engines therefore enter and
    // leave reset one core cycle after the rest of the core. The injection
    // pulses are delayed by the same cycle, so that one arriving just after
    // the core reset is not lost in an engine still in reset. keep stops
    // Yosys from merging the four reset flops, which share their input.
    genvar engine;
    generate
        for (engine = 0; engine < 4; engine = engine + 1) begin : engines
            reg engine_reset;
            reg engine_inject_single;
            reg engine_inject_double;

            initial begin
                engine_reset = 1'b1;
                engine_inject_single = 1'b0;
                engine_inject_double = 1'b0;
            end

            (* keep *)
            always @(posedge clk_core)
                engine_reset <= rst_core;

            always @(posedge clk_core) begin
                engine_inject_single <= inject_single[engine];
                engine_inject_double <= inject_double[engine];
            end

            tm_engine #(
                .ENGINE (engine)
            ) match_engine (
                .clk                  (clk_core),
                .rst                  (engine_reset),
                .event_valid          (event_valid[engine]),
                .event_ready          (event_ready[engine]),
                .event_type           (event_type),
                .event_record         (event_record),
                .completion_valid     (completion_valid[engine]),
                .completion_ready     (completion_ready[engine]),
                .completion           (completion[64 * engine +: 64]),
                .spill_request_valid  (spill_request_valid[engine]),
                .spill_request_ready  (spill_request_ready[engine]),
                .spill_request_write  (spill_request_write[engine]),
                .spill_request_index  (spill_request_index[15 * engine +: 15]),
                .spill_request_epoch  (spill_request_epoch[engine]),
                .spill_request_data   (spill_request_data[144 * engine +: 144]),
                .spill_response_valid (engine_response_valid[engine]),
                .spill_response_index (spill_response_index[15 * engine +: 15]),
                .spill_response_epoch (engine_response_epoch[engine]),
                .spill_response_data  (spill_response_data[144 * engine +: 144]),
                .inject_single        (engine_inject_single),
                .inject_double        (engine_inject_double),
                .overflow             (engine_overflow[engine]),
                .post_reject          (engine_post_reject_flag[engine]),
                .posted_count         (posted_occupancy[12 * engine +: 12]),
                .unexpected_count     (unexpected_occupancy[16 * engine +: 16]),
                .event_pulses         (engine_event_pulses[8 * engine +: 8])
            );

            assign engine_match_arrival[engine]     = engine_event_pulses[8 * engine];
            assign engine_match_post[engine]        = engine_event_pulses[8 * engine + 1];
            assign engine_header_stored[engine]     = engine_event_pulses[8 * engine + 2];
            assign engine_header_overflow[engine]   = engine_event_pulses[8 * engine + 3];
            assign engine_post_reject[engine]       = engine_event_pulses[8 * engine + 4];
            assign engine_ecc_corrected[engine]     = engine_event_pulses[8 * engine + 5];
            assign engine_ecc_uncorrectable[engine] = engine_event_pulses[8 * engine + 6];
            assign engine_ecc_list_lost[engine]     = engine_event_pulses[8 * engine + 7];
        end
    endgenerate

    // Receiver status for the register block
    // The register block's rx flags sit at the far side of the die, so they
    // take registered copies, one rx cycle late, and the local rx reset
    // stays beside the receiver that it mainly drives.
    reg rst_rx_status;
    reg rx_crc_error_status;
    reg rx_overrun_status;

    initial rst_rx_status = 1'b1;

    always @(posedge clk_rx) begin
        rst_rx_status <= rst_rx_local;
        rx_crc_error_status <= rx_crc_error;
        rx_overrun_status <= rx_overrun;
    end

    // Completion arbiter
    wire       core_replay_sent;
    wire [7:0] unacknowledged;

    tm_arbiter arbiter (
        .clk               (clk_core),
        .rst               (rst_core),
        .completion_valid  (completion_valid),
        .completion_ready  (completion_ready),
        .completion        (completion),
        .inbound_ack       (inbound_ack),
        .expected_sequence (expected_sequence),
        .replay_pending    (replay_pending),
        .state_lost        (core_state_lost),
        .inbound_frame     (inbound_frame),
        .inbound_trained   (core_inbound_trained),
        .control_valid     (control_valid),
        .outbound_ack      (outbound_ack),
        .outbound_replay   (outbound_replay),
        .outbound_retrain  (outbound_retrain),
        .tx_restart        (core_tx_restart),
        .out_valid         (outbound_valid),
        .out_ready         (outbound_ready),
        .out_word          (outbound_word),
        .retrain_request   (core_retrain_request),
        .count_replay_sent (core_replay_sent),
        .unacknowledged    (unacknowledged)
    );

    // Registers
    tm_registers registers (
        .clk_ctrl                  (clk_ctrl),
        .rst_ctrl                  (rst_ctrl),
        .spi_sck                   (spi_sck),
        .spi_cs_n                  (spi_cs_n),
        .spi_mosi                  (spi_mosi),
        .spi_miso                  (spi_miso_data),
        .spi_miso_enable           (spi_miso_enable),
        .irq_n                     (irq_n),
        .soft_reset_rx             (soft_reset_rx),
        .soft_reset_tx             (soft_reset_tx),
        .soft_reset_core           (soft_reset_core),
        .soft_reset_sram           (soft_reset_sram),
        .soft_reset_ctrl           (soft_reset_ctrl),
        .clk_core                  (clk_core),
        .rst_core                  (rst_core),
        .core_inject_single        (inject_single),
        .core_inject_double        (inject_double),
        .core_match_arrival        (engine_match_arrival),
        .core_match_post           (engine_match_post),
        .core_header_stored        (engine_header_stored),
        .core_header_overflow      (engine_header_overflow),
        .core_post_reject          (engine_post_reject),
        .core_ecc_corrected        (engine_ecc_corrected),
        .core_ecc_uncorrectable    (engine_ecc_uncorrectable),
        .core_ecc_list_lost        (engine_ecc_list_lost),
        .core_crc_error            (core_crc_error),
        .core_crc_burst            (core_crc_burst),
        .core_duplicate            (core_duplicate),
        .core_sequence_error       (core_sequence_error),
        .core_protocol_error       (core_protocol_error),
        .core_replay_sent          (core_replay_sent),
        .core_inbound_trained      (core_inbound_trained),
        .core_outbound_training    (tx_training),
        .core_state_lost           (core_state_lost),
        .core_posted_occupancy     (posted_occupancy),
        .core_unexpected_occupancy (unexpected_occupancy),
        .core_record_accepted      (core_accepted),
        .core_buffer_level         (buffer_level),
        .core_unacknowledged       (unacknowledged),
        .core_engine_overflow      (engine_overflow),
        .core_engine_post_reject   (engine_post_reject_flag),
        .clk_rx                    (clk_rx),
        .rst_rx                    (rst_rx_status),
        .rx_lane_aligned           (rx_lane_aligned),
        .rx_overrun                (rx_overrun_status),
        .rx_crc_error              (rx_crc_error_status),
        .clk_tx                    (clk_tx),
        .rst_tx                    (rst_tx),
        .tx_word_error             (tx_word_error)
    );

    // MISO is released as soon as CS_N rises, so the line can be shared.
    assign spi_miso = spi_miso_enable ? spi_miso_data : 1'bz;

    // SRAM controller
    wire [3:0]  spill_response_valid;
    wire [3:0]  spill_response_epoch;
    wire        spill_restart;
    wire [35:0] sram_data_out;
    wire [35:0] sram_data_oe_n;
    wire [35:0] sram_data_in;
    wire        sram_status_word_unused;
    wire        sram_status_burst_unused;
    wire        sram_status_turnaround_unused;

    tm_sram_controller sram_controller (
        .clk_core             (clk_core),
        .rst_core             (rst_core),
        .clk_sram             (clk_sram),
        .clk_sram_capture     (clk_sram_capture),
        .rst_sram             (rst_sram),
        .spill_request_valid  (spill_request_valid),
        .spill_request_ready  (spill_request_ready),
        .spill_request_write  (spill_request_write),
        .spill_request_index  (spill_request_index),
        .spill_request_epoch  (spill_request_epoch),
        .spill_request_data   (spill_request_data),
        .spill_response_valid (spill_response_valid),
        .spill_response_index (spill_response_index),
        .spill_response_epoch (spill_response_epoch),
        .spill_response_data  (spill_response_data),
        .spill_restart        (spill_restart),
        .sram_clk             (sram_clk),
        .sram_address         (sram_address),
        .sram_data_out        (sram_data_out),
        .sram_data_oe_n       (sram_data_oe_n),
        .sram_data_in         (sram_data_in),
        .sram_bw_n            (sram_bw_n),
        .sram_ce_n            (sram_ce_n),
        .sram_we_n            (sram_we_n),
        .sram_oe_n            (sram_oe_n),
        .sram_adv_ld_n        (sram_adv_ld_n),
        .sram_zz              (sram_zz),
        .status_word          (sram_status_word_unused),
        .status_burst         (sram_status_burst_unused),
        .status_turnaround    (sram_status_turnaround_unused)
    );

    // The engines pass on only the request and response ports, so the
    // restart reaches each queue manager as a response carrying the epoch
    // that the queue manager is not using. The controller never answers in
    // the restart cycle, because nothing is in its FIFOs then.
    assign engine_response_valid = spill_response_valid | {4{spill_restart}};
    assign engine_response_epoch = spill_restart ? ~spill_request_epoch : spill_response_epoch;

    genvar data_bit;
    generate
        for (data_bit = 0; data_bit < 36; data_bit = data_bit + 1) begin : sram_data_pads
            tm_sram_data_pad data_pad (
                .pad       (sram_data[data_bit]),
                .data_out  (sram_data_out[data_bit]),
                .data_oe_n (sram_data_oe_n[data_bit]),
                .data_in   (sram_data_in[data_bit])
            );
        end
    endgenerate

endmodule
