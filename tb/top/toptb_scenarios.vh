// Scenarios of the top-level testbench, included in tb_top

    // Start a disturbance once part of the queued traffic is on the wire
    task wait_fraction;
        input integer numerator;
        input integer denominator;
        integer target;
        begin
            target = asic.queue_write * numerator / denominator;
            while (asic.queue_read < target)
                #50;
        end
    endtask

    task wait_retrained;
        input integer earlier;
        input real    within_ns;
        real start;
        begin
            start = $realtime;
            while ((asic.retrainings == earlier || asic.training) && $realtime - start < within_ns)
                #100;
            check(asic.retrainings > earlier, "unit reported the inbound link untrained");
            check(!asic.training, "inbound link trained again");
        end
    endtask

    task wait_outstanding_zero;
        input real within_ns;
        real start;
        begin
            wait_sent(within_ns);
            start = $realtime;
            while ($realtime - start < within_ns
                   && (reference.outstanding(0) + reference.outstanding(1) + reference.outstanding(2)
                       + reference.outstanding(3)) != 0)
                #100;
        end
    endtask

    // Delay before a burst, which moves it against the core and tx clocks
    integer burst_offset_ps = 0;

    // A burst of first-window headers into empty lists. Every receive is
    // posted first, so each header takes the first live entry of its
    // engine. The ASIC sends the queued headers as fast as its envelope
    // lets it, back to back while tokens last and then one per 20 ns.
    task latency_burst;
        input integer spread;
        input integer count;
        integer n;
        reg [15:0] context_id;
        begin
            wait_outstanding_zero(200000.0);
            drain_lists;
            wait_outstanding_zero(200000.0);
            for (n = 0; n < count; n = n + 1) begin
                context_id = spread ? contexts[n % 4] : contexts[0];
                send_post(context_id, 24'h3C, 32'hB000 + n, 1'b0, 1'b0, 2'b00);
            end
            wait_sent(20000.0);
            #3000;
            while ((search_end[0] > $realtime || search_end[1] > $realtime || search_end[2] > $realtime
                    || search_end[3] > $realtime) && $realtime < timeout_us * 1000.0 - 50000.0)
                #100;
            #(burst_offset_ps / 1000.0);
            for (n = 0; n < count; n = n + 1) begin
                context_id = spread ? contexts[n % 4] : contexts[0];
                send_header(context_id, 24'h3C, 32'hB000 + n, 2'b00);
            end
        end
    endtask

    // Edge of the envelope on idle lists: the longest back-to-back burst that
    // it allows, then headers at its sustained rate, all first-window. The
    // ASIC sends a frame every 13.3 ns and the core clock repeats against
    // that every 66.7 ns, so five rounds, each a frame later than the one
    // before, meet every phase of the two.
    task scenario_edge;
        input integer spread;
        integer round;
        integer offset;
        begin
            latency_checked = 1'b1;
            offset = burst_offset_ps;
            for (round = 0; round < 5; round = round + 1) begin
                burst_offset_ps = offset + round * 13333;
                latency_burst(spread, spread ? 4 * WINDOW : WINDOW);
                wait_outstanding_zero(100000.0);
            end
            check(latency_count == 5 * (spread ? 4 * WINDOW : WINDOW), "every header of the edge runs measured");
            $display("edge: %0d headers, at most %0d back to back, fewest envelope tokens %0.2f",
                     latency_count, back_to_back_longest, envelope_lowest);
            check(back_to_back_longest == ENVELOPE_BURST, "the ASIC sent the envelope's longest burst back to back");
        end
    endtask

    // Sixteen back-to-back first-window headers into one engine, beyond the
    // envelope, at fifteen phases a third of a frame apart, which covers the
    // 66.7 ns over which the frames and the core and tx clocks repeat. The
    // ASIC's bucket is made 16 deep for it, so the envelope check is left out.
    task scenario_burst16;
        integer round;
        begin
            latency_checked = 1'b1;
            envelope_checked = 1'b0;
            contexts[0] = 16'h0042;
            context_count = 1;
            for (round = 0; round < 15; round = round + 1) begin
                burst_offset_ps = round * 4444;
                wait_outstanding_zero(200000.0);
                asic.envelope_depth = 16.0;
                asic.tokens = 16.0;
                latency_burst(0, 16);
                wait_outstanding_zero(100000.0);
            end
            check(latency_count == 15 * 16, "every header of the fifteen bursts measured");
            check(back_to_back_longest >= 16, "the ASIC sent 16 headers back to back");
        end
    endtask

    reg generating;

    task scenario_stall;
        begin
            generating = 1'b1;
            fork
                begin
                    random_events(event_total);
                    wait_sent(event_total * 200.0);
                    generating = 1'b0;
                end
                while (generating) begin
                    #(300 + draw(1500));
                    asic.stall = 1'b1;
                    #(100 + draw(1200));
                    asic.stall = 1'b0;
                end
            join
        end
    endtask

    task scenario_crc;
        integer earlier;
        begin
            random_events(event_total / 4);
            wait_sent(100000.0);
            repeat (3) begin
                asic.corrupt_count = 1;
                random_events(event_total / 8);
                #3000;
            end

            // A lost post followed by the header that it must take
            send_post(16'h0042, 24'h77, 32'h5500, 1'b0, 1'b0, 2'b01);
            send_header(16'h0042, 24'h77, 32'h5500, 2'b00);
            random_events(event_total / 8);
            wait_sent(100000.0);
            #2000;
            check(asic.replays_on_request > 0, "replay requested after CRC errors");

            // Four errors within 1 us retrain the link
            earlier = asic.retrainings;
            random_events(event_total / 4);
            wait_fraction(1, 2);
            asic.corrupt_count = 4;
            expect_interrupt(IRQ_CRC_BURST, 20000.0);
            wait_retrained(earlier, 40000.0);
            read_register(REG_CRC_ERRORS, register_value);
            check(register_value >= 4, "CRC_ERRORS counted the corrupted frames");
            $display("crc: CRC_ERRORS reads %0d for %0d corrupted frames", register_value, asic.frames_corrupted);
        end
    endtask

    // A slow engine holds the ASIC's window full, then the link is lost
    task scenario_window;
        integer n, earlier;
        real start;
        reg full_seen;
        begin
            for (n = 0; n < 600; n = n + 1)
                send_post(16'h0000, 24'h1, 32'hAAAA, 1'b0, 1'b0, 2'b00);
            for (n = 0; n < 6; n = n + 1)
                send_header(16'h0000, 24'h2, 32'hBAD0 + n, 2'b00);
            for (n = 0; n < 1100; n = n + 1)
                send_post(16'h0000, 24'h3, 32'hF0000000 + n, 1'b0, 1'b0, 2'b00);

            start = $realtime;
            full_seen = 1'b0;
            while (!full_seen && $realtime - start < 80000.0) begin
                #50;
                full_seen = asic.unacknowledged(0) == 12'd512;
            end
            check(full_seen, "the slow engine held the ASIC window full (512 frames)");
            #500;
            earlier = asic.retrainings;
            asic.clock_stop = 1'b1;
            #2000;
            asic.clock_stop = 1'b0;
            expect_interrupt(IRQ_LINK_LOST, 20000.0);
            wait_retrained(earlier, 100000.0);

            for (n = 0; n < 600; n = n + 1)
                send_header(16'h0000, 24'h1, 32'hAAAA, 2'b00);
            for (n = 0; n < 1100; n = n + 1)
                send_header(16'h0000, 24'h3, 32'hF0000000 + n, 2'b00);
            for (n = 0; n < 6; n = n + 1)
                send_post(16'h0000, 24'h2, 32'hBAD0 + n, 1'b0, 1'b0, 2'b00);
        end
    endtask

    task scenario_link_loss;
        input integer how;
        integer earlier;
        begin
            random_events(event_total);
            wait_fraction(1, 3);
            earlier = asic.retrainings;
            case (how)
            0: begin
                asic.clock_stop = 1'b1;
                #2000;
                asic.clock_stop = 1'b0;
            end
            1: asic.frame_lane_break = 1'b1;
            default: write_register(REG_COMMAND, 32'd1 << RESET_RX);
            endcase
            expect_interrupt(IRQ_LINK_LOST, 20000.0);
            wait_retrained(earlier, 40000.0);
        end
    endtask

    task scenario_tx_reset;
        integer earlier;
        begin
            outbound_disturbed = 1'b1;
            random_events(event_total);
            wait_fraction(1, 3);
            earlier = asic.outbound_training_frames;
            write_register(REG_COMMAND, 32'd1 << RESET_TX);
            #4000;
            check(asic.outbound_training_frames >= earlier + 128, "transmitter sent 256 beats of training after its reset");
        end
    endtask

    task scenario_sram_reset;
        begin
            random_events(event_total);
            wait_fraction(1, 3);
            write_register(REG_COMMAND, 32'd1 << RESET_SRAM);
            #2000;
        end
    endtask

    // Register access in the first ctrl cycle after a ctrl reset, under traffic
    real reset_end_time;

    task scenario_ctrl_reset;
        begin
            random_events(event_total);
            wait_fraction(1, 3);
            write_register(REG_SCRATCH, 32'hA5A5F00D);
            spi.gap_ns = 60.0;
            reset_end_time = -1.0;
            fork
                write_register(REG_COMMAND, 32'd1 << RESET_CTRL);
                begin
                    @(posedge dut.rst_ctrl);
                    @(negedge dut.rst_ctrl);
                    reset_end_time = $realtime;
                end
            join
            read_register(REG_IDENT, register_value);
            $display("ctrl reset: CS_N fell %0.1f ns after the ctrl reset ended", spi.cs_fall_time - reset_end_time);
            check(reset_end_time > 0.0 && spi.cs_fall_time - reset_end_time <= 20.0,
                  "SPI frame started in the first ctrl cycle after the reset");
            check(register_value == IDENT_VALUE, "IDENT read in that frame");
            spi.gap_ns = 100.0;
            read_register(REG_SCRATCH, register_value);
            check(register_value == 32'd0, "SCRATCH back to its reset value");
            read_register(REG_IRQ_MASK, register_value);
            check(register_value == IRQ_MASK_RESET, "IRQ_MASK back to its reset value");
            unmask_link_interrupts;
        end
    endtask

    // Core reset between two bursts of traffic, with the lists emptied first
    task scenario_core_reset;
        integer engine;
        begin
            random_events(event_total / 2);
            wait_outstanding_zero(200000.0);
            drain_lists;
            wait_outstanding_zero(200000.0);
            for (engine = 0; engine < 4; engine = engine + 1)
                check(shadow.posted_count[engine] == 0 && shadow.stored_count[engine] == 0,
                      "lists emptied before the core reset");
            write_register(REG_COMMAND, 32'd1 << RESET_CORE);
            expect_interrupt(IRQ_STATE_LOST, 20000.0);
            while (asic.state_lost_events == 0 && $realtime < timeout_us * 1000.0 - 10000.0)
                #100;
            check(asic.state_lost_events == 1, "ASIC saw state lost once and restarted at sequence zero");
            random_events(event_total / 2);
        end
    endtask

    // Rated load: one post and one header per period. With a lead of one each
    // receive is posted right before its header. With a lead of L the posts run
    // L - 1 periods ahead, so each header finds L receives posted in its
    // engine with its own the oldest, as in the engine's rate_lead_L tests.
    // Spread runs only with a lead of one.
    integer offered_rate = 32;
    integer receive_lead = 1;
    localparam real RATED_MATCHES = 32.0;

    task scenario_rated;
        input integer spread;
        input integer lead;
        integer pairs, slot, pair, expected, engine, lead_misses;
        real start, pair_ns, rate;
        reg [15:0] context_id;
        begin
            latency_checked = 1'b1;
            if (plant == "limit")
                latency_limit_ns = 150.0;
            pairs = event_total / 2;
            pair_ns = 1000.0 / offered_rate;
            lead_misses = 0;
            start = $realtime;
            for (slot = 0; slot < pairs + lead - 1; slot = slot + 1) begin
                if ($realtime < start + slot * pair_ns)
                    #(start + slot * pair_ns - $realtime);
                if (slot < pairs) begin
                    context_id = spread ? contexts[slot % 4] : 16'h0042;
                    send_post(context_id, 24'h9, slot, 1'b0, 1'b0, 2'b00);
                end
                pair = slot - lead + 1;
                if (pair >= 0) begin
                    context_id = spread ? contexts[pair % 4] : 16'h0042;
                    engine = engine_of_context(context_id);
                    expected = (pairs - pair < lead) ? pairs - pair : lead;
                    if (shadow.posted_count[engine] != expected)
                        lead_misses = lead_misses + 1;
                    send_header(context_id, 24'h9, pair, 2'b00);
                end
                if (asic.queue_write - asic.queue_read > 64) begin
                    check(1'b0, "ASIC kept up with the offered load (queue under 64 events)");
                    slot = pairs + lead;
                end
            end
            wait_outstanding_zero(100000.0);
            rate = (matches_seen - 1) * 1000.0 / (last_completion_time - first_completion_time);
            $display("rated: %0d matches at the pins, %0.2f M matches/s between first and last completion", matches_seen, rate);
            $display("rated: lead %0d, %0d of %0d headers found the receives of their lead posted", lead,
                     pairs - lead_misses, pairs);
            check(lead_misses == 0, "every header found the receives of its lead posted in its engine");
            check(matches_seen == pairs && rate >= 0.99 * offered_rate, "offered match rate sustained at the pins");
            check(rate >= 0.99 * RATED_MATCHES, "match rate at the pins reaches the rated 32 M/s");
        end
    endtask

    // Wait until no more than the given number of queued events are still unsent
    task wait_pending;
        input integer left;
        input real    within_ns;
        real start;
        begin
            start = $realtime;
            while ((asic.queue_write - asic.queue_read > left || asic.training) && $realtime - start < within_ns)
                #50;
        end
    endtask

    // Lists in the unit against the sequential reference, once every completion is in
    task check_occupancy;
        integer engine;
        reg [8*100-1:0] text;
        begin
            wait_outstanding_zero(200000.0);
            #2000;
            for (engine = 0; engine < 4; engine = engine + 1) begin
                read_register(REG_OCCUPANCY_0 + engine, register_value);
                $sformat(text, "engine %0d occupancy equals the reference lists", engine);
                check(register_value[11:0] == shadow.posted_count[engine]
                      && register_value[31:16] == shadow.stored_count[engine], text);
                if (register_value[11:0] != shadow.posted_count[engine] || register_value[31:16] != shadow.stored_count[engine])
                    $display("     OCCUPANCY_%0d %h, reference %0d posted and %0d stored", engine, register_value,
                             shadow.posted_count[engine], shadow.stored_count[engine]);
            end
        end
    endtask

    // Spill path at the pins

    integer completion_tally [0:15];

    // Completion types as decoded at the ASIC, taken or not
    task tally_completions;
        integer n;
        begin
            for (n = 0; n < 16; n = n + 1)
                completion_tally[n] = 0;
            for (n = 0; n < asic.completion_write && n < 65536; n = n + 1)
                completion_tally[asic.completion_data[n][63:60]] = completion_tally[asic.completion_data[n][63:60]] + 1;
            check(asic.completion_write <= 65536, "every completion of the run still held for the tally");
        end
    endtask

    // Keep the ASIC queue short, so that no expected completion list of the
    // reference fills. A unit that takes nothing for 1 ms ends the run at once
    // rather than at the watchdog.
    task wait_queue_below;
        input integer left;
        integer last_read;
        real    last_move;
        begin
            last_read = asic.queue_read;
            last_move = $realtime;
            while (asic.queue_write - asic.queue_read > left) begin
                #100;
                if (asic.queue_read != last_read) begin
                    last_read = asic.queue_read;
                    last_move = $realtime;
                end else if ($realtime - last_move > 1000000.0) begin
                    check(1'b0, "unit took an event within 1 ms");
                    $display("     stalled at %0.1f us: %0d of %0d events sent, %0d unacknowledged, %0d completions, SRAM %0d writes and %0d reads",
                             $realtime / 1000.0, asic.queue_read, asic.queue_write, asic.unacknowledged(0),
                             asic.completion_write, sram.part.writes, sram.part.reads);
                    finish_run(1000.0);
                end
            end
        end
    endtask

    // Headers carry no completion, so the unit may still be storing them after
    // the last is sent; wait for OCCUPANCY to reach the reference's count.
    task wait_stored;
        input integer engine;
        input real    within_ns;
        real start;
        begin
            start = $realtime;
            read_register(REG_OCCUPANCY_0 + engine, register_value);
            while (register_value[31:16] != shadow.stored_count[engine] && $realtime - start < within_ns) begin
                #2000;
                read_register(REG_OCCUPANCY_0 + engine, register_value);
            end
        end
    endtask

    function [127:0] header_record;
        input [15:0] context_id;
        input [23:0] source;
        input [31:0] tag;
        input [23:0] sequence_number;
        begin
            header_record = {context_id, source, tag, sequence_number, 32'hD0000000 | sequence_number};
        end
    endfunction

    // One engine filled to every place at the pins, then two headers beyond
    // it, the resume and the resend, then a post for every stored header
    task scenario_capacity;
        integer n, k, engine, block, size;
        integer records_written, records_read;
        real start, filled, resumed;
        reg [15:0] context_id;
        reg [127:0] first_overflow, second_overflow;
        reg [127:0] oldest [0:7];
        begin
            context_id = 16'h0042;
            engine = engine_of_context(context_id);
            start = $realtime;

            // Planted fault: the reference and the position tracker hold one
            // header that never went to the unit, so they run out of places one early
            if (plant == "capacity") begin
                reference.append_stored(engine, {context_id, 24'h11, 32'h7000}, 24'hFFFFF0);
                shadow.stored_header[engine * UNEXPECTED_CAPACITY] = header_record(context_id, 24'h11, 32'h7000, 24'hFFFFF0);
                shadow.stored_count[engine] = 1;
            end

            // Fill
            for (n = 0; n < UNEXPECTED_CAPACITY; n = n + 1) begin
                wait_queue_below(1024);
                send_header(context_id, 24'h11, 32'h7000 + n % 8, 2'b00);
            end
            wait_outstanding_zero(4000000.0);
            wait_stored(engine, 2000000.0);
            filled = $realtime;
            check_occupancy;
            records_written = sram.part.writes / 4;
            $display("capacity: %0d headers stored by %0.1f us, %0d records written to the ring",
                     UNEXPECTED_CAPACITY, (filled - start) / 1000.0, records_written);
            check(records_written >= UNEXPECTED_CAPACITY - 1024, "the ring holds every header beyond the chip's 1,024");

            // Overflow, and overflow that stays after a post frees a place
            first_overflow = header_record(context_id, 24'h11, 32'h7000 + UNEXPECTED_CAPACITY % 8, header_sequence[23:0]);
            send_header(context_id, 24'h11, 32'h7000 + UNEXPECTED_CAPACITY % 8, 2'b00);
            send_post(context_id, 24'h11, 32'h7000, 1'b0, 1'b0, 2'b00);
            second_overflow = header_record(context_id, 24'h11, 32'h7001, header_sequence[23:0]);
            send_header(context_id, 24'h11, 32'h7001, 2'b00);
            send_post(context_id, 24'h11, 32'h7001, 1'b0, 1'b0, 2'b00);
            wait_outstanding_zero(200000.0);
            tally_completions;
            check(completion_tally[6] == 2, "both headers beyond capacity returned with overflow");
            check(completion_tally[2] == 2, "both posts took a stored header during overflow");

            // Resume, then the overflowed headers again in their order
            send_event(IN_RESUME, {126'd0, engine[1:0]}, 2'b00);
            send_event(IN_HEADER, first_overflow, 2'b00);
            send_event(IN_HEADER, second_overflow, 2'b00);
            wait_outstanding_zero(200000.0);
            wait_stored(engine, 200000.0);
            resumed = $realtime;
            tally_completions;
            check(completion_tally[8] == 1 && completion_tally[6] == 2, "resume done, and the resent headers stored");
            check_occupancy;

            // Posts in blocks of eight, newest header of the block first, so that
            // each post passes over older headers with other tags. Every sixteenth
            // block starts with a post of two wildcards, which takes the oldest.
            block = 0;
            while (shadow.stored_count[engine] > 0 && $realtime < timeout_us * 1000.0 - 300000.0) begin
                size = shadow.stored_count[engine] < 8 ? shadow.stored_count[engine] : 8;
                for (k = 0; k < size; k = k + 1)
                    oldest[k] = shadow.stored_header[engine * UNEXPECTED_CAPACITY + k];
                wait_queue_below(1024);
                if (block % 16 == 0 && size > 1)
                    send_post(context_id, 24'h0, 32'h0, 1'b1, 1'b1, 2'b00);
                for (k = size - 1; k >= ((block % 16 == 0 && size > 1) ? 1 : 0); k = k - 1)
                    send_post(oldest[k][127:112], oldest[k][111:88], oldest[k][87:56], 1'b0, 1'b0, 2'b00);
                block = block + 1;
            end
            wait_outstanding_zero(4000000.0);
            #5000;
            tally_completions;
            records_read = sram.part.reads / 4;
            $display("capacity: %0d posts took stored headers, %0d overflow, %0d resume; emptied %0.1f us after the resume",
                     completion_tally[2], completion_tally[6], completion_tally[8], ($realtime - resumed) / 1000.0);
            $display("capacity: %0d records written to the ring and %0d read, simulated %0.1f us in all",
                     sram.part.writes / 4, records_read, $realtime / 1000.0);
            check(completion_tally[2] == UNEXPECTED_CAPACITY + 2, "every stored header taken by a post");
            check(records_read >= sram.part.writes / 4, "every record written to the ring read back");
            check_occupancy;
        end
    endtask

    // Spill SRAM bus at the pins: the first write to the last read
    reg     spill_watching = 1'b0;
    real    spill_first_write = -1.0;
    real    spill_last_read = -1.0;
    integer spill_writes_before = 0;
    integer spill_reads_before = 0;
    integer spill_edges_first = 0;
    integer spill_edges_last = 0;
    integer spill_reads_seen = 0;

    task watch_spill;
        begin
            spill_writes_before = sram.part.writes;
            spill_reads_before = sram.part.reads;
            spill_reads_seen = sram.part.reads;
            while (spill_watching) begin
                @(posedge sram_clk);
                if (spill_first_write < 0.0 && sram.part.writes != spill_writes_before) begin
                    spill_first_write = $realtime;
                    spill_edges_first = sram.part.edges;
                    spill_reads_before = sram.part.reads;
                end
                if (sram.part.reads != spill_reads_seen) begin
                    spill_reads_seen = sram.part.reads;
                    spill_last_read = $realtime;
                    spill_edges_last = sram.part.edges;
                end
            end
        end
    endtask

    // All four engines spill and read back at once: 8,192 headers each, of
    // which 7,168 go to the ring, then a post for each in arrival order.
    // +spill_headers=N sets another count per engine for tracing.
    integer spill_per_engine = 8192;

    // Header and post pairs of the stale-chip cases, and which of the two
    // cases runs (r7, s5 or both)
    integer spill_pairs = 4;
    reg [8*8-1:0] spill_part = "both";
    localparam real SPILL_RATE_TARGET = 10.0;

    task scenario_spillrate;
        integer n, engine, writes, reads, cycles;
        real interval, rate, read_rate, efficiency, target;
        begin
            target = (plant == "rate") ? 1000.0 : SPILL_RATE_TARGET;
            spill_watching = 1'b1;
            fork
                watch_spill;
            join_none

            for (n = 0; n < spill_per_engine; n = n + 1)
                for (engine = 0; engine < 4; engine = engine + 1) begin
                    wait_queue_below(1024);
                    send_header(contexts[engine], 24'h22, 32'h6000 + n % 8, 2'b00);
                end
            for (n = 0; n < spill_per_engine; n = n + 1)
                for (engine = 0; engine < 4; engine = engine + 1) begin
                    wait_queue_below(1024);
                    send_post(contexts[engine], 24'h22, 32'h6000 + n % 8, 1'b0, 1'b0, 2'b00);
                end
            wait_outstanding_zero(4000000.0);
            #5000;
            spill_watching = 1'b0;
            @(posedge sram_clk);

            writes = sram.part.writes - spill_writes_before;
            reads = sram.part.reads - spill_reads_before;
            cycles = spill_edges_last - spill_edges_first + 1;
            interval = spill_last_read - spill_first_write + 8.0;
            rate = writes / 4.0 * 1000.0 / interval;
            read_rate = reads / 4.0 * 1000.0 / interval;
            efficiency = (writes + reads) * 1.0 / cycles;
            $display("spillrate: %0d records written and %0d read over %0.1f us (%0d SRAM cycles) from the first write to the last read",
                     writes / 4, reads / 4, interval / 1000.0, cycles);
            $display("spillrate: %0.2f M spilled headers/s, %0.2f M records read/s, SRAM bus busy %0.1f%% of cycles",
                     rate, read_rate, efficiency * 100.0);
            check(spill_first_write >= 0.0 && spill_last_read > spill_first_write, "ring written and then read at the pins");
            check(writes == 4 * 4 * (spill_per_engine - 1024), "each header beyond the chip written to the ring once");
            check(reads >= writes, "every record written to the ring read back");
            check(rate >= target, "spilled headers per second at the pins reach the requirement");
            if (rate < target)
                $display("     %0.2f M/s measured, %0.2f M/s required", rate, target);
        end
    endtask

    // A few records in each ring, taken by posts at the pins. The first 1,024
    // headers of each engine stay on chip, and the 24 behind them go to the
    // ring with a source and tags of their own. Posts then take ring records
    // out of order (exact keys, newest first, and one of each wildcard),
    // then the oldest 40 headers on chip, which returns the ring to the
    // chip and passes over its deleted records, and finally one returned
    // header and the oldest left.
    localparam SPILL_SMALL_RING = 24;

    task scenario_spillsmall;
        integer n, engine, writes_before;
        begin
            writes_before = sram.part.writes;
            for (n = 0; n < 1024 + SPILL_SMALL_RING; n = n + 1)
                for (engine = 0; engine < 4; engine = engine + 1) begin
                    wait_queue_below(1024);
                    if (n < 1024)
                        send_header(contexts[engine], 24'h22, 32'h6000 + n % 8, 2'b00);
                    else
                        send_header(contexts[engine], 24'h33, 32'h6100 + n - 1024, 2'b00);
                end
            for (engine = 0; engine < 4; engine = engine + 1)
                wait_stored(engine, 200000.0);

            // ring records out of order
            for (engine = 0; engine < 4; engine = engine + 1) begin
                send_post(contexts[engine], 24'h33, 32'h6100 + SPILL_SMALL_RING - 1, 1'b0, 1'b0, 2'b00);
                send_post(contexts[engine], 24'h33, 32'h610b, 1'b0, 1'b0, 2'b00);
                send_post(contexts[engine], 24'h33, 32'h0, 1'b0, 1'b1, 2'b00);
                send_post(contexts[engine], 24'h0, 32'h6105, 1'b1, 1'b0, 2'b00);
            end

            // oldest on chip, so the ring comes back
            for (n = 0; n < 40; n = n + 1)
                for (engine = 0; engine < 4; engine = engine + 1) begin
                    wait_queue_below(1024);
                    send_post(contexts[engine], 24'h22, 32'h6000 + n % 8, 1'b0, 1'b0, 2'b00);
                end

            // a returned header, then the oldest of all
            for (engine = 0; engine < 4; engine = engine + 1) begin
                send_post(contexts[engine], 24'h33, 32'h6114, 1'b0, 1'b0, 2'b00);
                send_post(contexts[engine], 24'h0, 32'h0, 1'b1, 1'b1, 2'b00);
            end
            check_occupancy;

            $display("spillsmall: SRAM %0d words written and %0d read, %0d read records at the controller",
                     sram.part.writes - writes_before, sram.part.reads, sram_records_read);
`ifdef TOPTB_RTL
            check(sram.part.writes - writes_before == 4 * 4 * SPILL_SMALL_RING, "each header beyond the chip written to the ring once");
            check(sram_records_read >= 4 * SPILL_SMALL_RING - 4 * 4, "every live ring record read back");
`endif
        end
    endtask

    // $sscanf in Verilator returns -1 rather than the number of fields read when
    // the line ends before the format does, so the fields are counted instead.
    function integer count_words;
        input string text;
        integer i;
        reg word_started;
        begin
            count_words = 0;
            word_started = 1'b0;
            for (i = 0; i < text.len(); i = i + 1) begin
                if (text[i] == 8'd32 || text[i] == 8'd9)
                    word_started = 1'b0;
                else if (!word_started) begin
                    word_started = 1'b1;
                    count_words = count_words + 1;
                end
            end
        end
    endfunction

    // Event list (.evt) or scripted link case (.scn)
    task run_case;
        input [8*256-1:0] path;
        integer file, fields, cut, i, line_number, earlier, corrupt_left, drop_left;
        integer repeat_count, copy, pending_left, requests_seen, start_events;
        real    start;
        reg [1:0] mark;
        reg scripted;
        string line, keyword, word;
        reg [31:0] a, b, c, d, e, f, g;
        begin
            scripted = path[31:0] == ".scn";
            file = $fopen(path, "r");
            check(file != 0, "case file opens");
            if (file == 0)
                $display("     cannot open %0s", path);
            line_number = 0;
            corrupt_left = 0;
            drop_left = 0;
            repeat_count = 1;
            pending_left = 0;
            requests_seen = 0;
            while (file != 0 && !$feof(file)) begin
                line = "";
                i = $fgets(line, file);
                line_number = line_number + 1;
                cut = line.len();
                for (i = 0; i < line.len(); i = i + 1)
                    if ((line[i] == 8'd35 || line[i] == 8'd10 || line[i] == 8'd13) && i < cut)
                        cut = i;
                if (cut > 0)
                    line = line.substr(0, cut - 1);
                else
                    line = "";
                keyword = "";
                a = 0; b = 0; c = 0; d = 0; e = 0; f = 0; g = 0;
                fields = $sscanf(line, "%s %h %h %h %h %h %h %h", keyword, a, b, c, d, e, f, g);
                if (fields < 0)
                    fields = count_words(line);
                mark = {drop_left > 0, corrupt_left > 0};
                if (keyword == "H" || keyword == "P" || keyword == "C" || keyword == "R") begin
                    if (corrupt_left > 0)
                        corrupt_left = corrupt_left - 1;
                    if (drop_left > 0)
                        drop_left = drop_left - 1;
                end
                if ((keyword == "H" || keyword == "P" || keyword == "C") && a > 32'hFFFF
                    || (keyword == "H" || keyword == "P") && (b > 32'hFFFFFF || d > 32'hFFFFFF)
                    || keyword == "C" && b > 32'hFFFFFF || keyword == "R" && a > 32'd3
                    || keyword == "P" && (e > 32'd1 || f > 32'd1)) begin
                    check(1'b0, "case field fits its width");
                    $display("     %0s line %0d: %0s", path, line_number, line);
                end else if (repeat_count > 1 && keyword != "H" && keyword != "P") begin
                    check(1'b0, "a repeated line is a header or a post");
                    $display("     %0s line %0d: %0s", path, line_number, line);
                    repeat_count = 1;
                end else if (keyword == "H" && (fields == 5 || fields == 6)) begin
                    for (copy = 0; copy < repeat_count; copy = copy + 1)
                        send_event(IN_HEADER, {a[15:0], b[23:0], c + copy, d[23:0] + copy[23:0], e}, copy == 0 ? mark : 2'b00);
                    repeat_count = 1;
                end else if (keyword == "P" && fields == 7) begin
                    for (copy = 0; copy < repeat_count; copy = copy + 1)
                        send_event(IN_POST, {a[15:0], b[23:0], c + copy, d[23:0] + copy[23:0], e[0], f[0], 30'd0},
                                   copy == 0 ? mark : 2'b00);
                    repeat_count = 1;
                end else if (keyword == "C" && fields == 3) begin
                    send_event(IN_CANCEL, {a[15:0], 56'd0, b[23:0], 32'd0}, mark);
                end else if (keyword == "R" && fields == 2) begin
                    send_event(IN_RESUME, {126'd0, a[1:0]}, mark);
                end else if (keyword == "!") begin
                    word = "";
                    a = 0;
                    fields = $sscanf(line, "! %s %h", word, a);
                    if (fields < 0)
                        fields = count_words(line) - 1;
                    earlier = asic.retrainings;
                    if (word == "wait" && fields == 2) begin
                        wait_sent(1000000.0);
                        #(a * CORE_NS);
                    end else if (scripted && word == "crc" && fields == 2) begin
                        corrupt_left = a;
                    end else if (scripted && word == "drop" && fields == 2) begin
                        drop_left = a;
                    end else if (scripted && word == "stall" && fields == 2) begin
                        wait_sent(1000000.0);
                        asic.stall = 1'b1;
                        #(a);
                        asic.stall = 1'b0;
                    end else if (scripted && word == "clockstop" && fields == 2) begin
                        wait_pending(pending_left, 1000000.0);
                        pending_left = 0;
                        asic.clock_stop = 1'b1;
                        #(a);
                        asic.clock_stop = 1'b0;
                        wait_retrained(earlier, 40000.0);
                    end else if (scripted && word == "frameloss" && fields == 1) begin
                        wait_pending(pending_left, 1000000.0);
                        pending_left = 0;
                        asic.frame_lane_break = 1'b1;
                        wait_retrained(earlier, 40000.0);
                    end else if (scripted && word == "rxreset" && fields == 1) begin
                        wait_pending(pending_left, 1000000.0);
                        pending_left = 0;
                        write_register(REG_COMMAND, 32'd1 << RESET_RX);
                        wait_retrained(earlier, 40000.0);
                    end else if (scripted && word == "pending" && fields == 2) begin
                        pending_left = a;
                    end else if (scripted && word == "repeat" && fields == 2 && a > 0) begin
                        repeat_count = a;
                    end else if (scripted && word == "random" && fields == 2) begin
                        random_events(a);
                    end else if (scripted && word == "full" && fields == 1) begin
                        start = $realtime;
                        while (asic.unacknowledged(0) != 12'd512 && $realtime - start < 200000.0)
                            #50;
                        check(asic.unacknowledged(0) == 12'd512, "the ASIC window filled to 512 frames");
                    end else if (scripted && word == "request" && fields == 1) begin
                        check(asic.replays_on_request > requests_seen, "ASIC replayed on a replay request");
                        requests_seen = asic.replays_on_request;
                    end else if (scripted && word == "duplicates" && fields == 2) begin
                        read_register(REG_DUPLICATES, register_value);
                        check(register_value >= a, "DUPLICATES counted the discarded replay");
                        $display("     DUPLICATES reads %0d, at least %0d expected", register_value, a);
                    end else if (scripted && word == "occupancy" && fields == 1) begin
                        check_occupancy;
                    end else if (scripted && word == "txreset" && fields == 1) begin
                        outbound_disturbed = 1'b1;
                        write_register(REG_COMMAND, 32'd1 << RESET_TX);
                    end else if (scripted && word == "outretrain" && fields == 1) begin
                        asic.outbound_retrain = 1'b1;
                        asic.control_pending = 1'b1;
                    end else if (scripted && word == "drain" && fields == 1) begin
                        wait_outstanding_zero(200000.0);
                    end else if (scripted && word == "deaf" && fields == 2) begin
                        asic.ignore_requests = a;
                    end else if (scripted && word == "timer" && fields == 1) begin
                        check(asic.replays_on_timer > 0, "ASIC replayed on its timer");
                    end else begin
                        check(1'b0, "case directive is known");
                        $display("     %0s line %0d: %0s", path, line_number, line);
                    end
                end else if (keyword != "") begin
                    check(1'b0, "case line parses");
                    $display("     %0s line %0d: %0s", path, line_number, line);
                end
            end
            if (file != 0)
                $fclose(file);
        end
    endtask

    initial begin
        if ($value$plusargs("scenario=%s", scenario)) ;
        if ($value$plusargs("seed=%d", seed)) ;
        if ($value$plusargs("events=%d", event_total)) ;
        if ($value$plusargs("case=%s", case_path)) ;
        if ($value$plusargs("rate=%d", offered_rate)) ;
        if ($value$plusargs("lead=%d", receive_lead)) ;
        if ($value$plusargs("offset_ps=%d", burst_offset_ps)) ;
        if ($value$plusargs("plant=%s", plant)) ;
        if ($value$plusargs("spill_headers=%d", spill_per_engine)) ;
        if ($value$plusargs("spill_pairs=%d", spill_pairs)) ;
        if ($value$plusargs("spill_part=%s", spill_part)) ;
        latency_trace = $test$plusargs("latency_trace");
        if ($test$plusargs("no_envelope"))
            asic.envelope_on = 1'b0;
        random_state = seed;
        $display("scenario %0s, seed %0d, %0d events", scenario, seed, event_total);

        bring_up;
        unmask_link_interrupts;

        case (scenario)
        "mixed": begin
            latency_checked = 1'b1;
            random_events(event_total);
            latency_burst(1, 16);
        end
        "single": begin
            latency_checked = 1'b1;
            contexts[0] = 16'h0042;
            context_count = 1;
            random_events(event_total);
            latency_burst(0, 16);
        end
        "stall": begin
            latency_checked = 1'b1;
            scenario_stall;
            latency_burst(1, 16);
        end
        "crc":        scenario_crc;
        "window":     scenario_window;
        "clockloss":  scenario_link_loss(0);
        "frameloss":  scenario_link_loss(1);
        "rxreset":    scenario_link_loss(2);
        "txreset":    scenario_tx_reset;
        "sramreset":  scenario_sram_reset;
        "ctrlreset":  scenario_ctrl_reset;
        "corereset":  scenario_core_reset;
        "burst16":    scenario_burst16;
        "edge":       scenario_edge(0);
        "edgespread": scenario_edge(1);
        "rated":      scenario_rated(0, 1);
        "spread":     scenario_rated(1, 1);
        "lead": begin
            check(receive_lead >= 2, "a lead of two or more given with +lead");
            scenario_rated(0, receive_lead);
        end
        "capacity":   scenario_capacity;
        "spillrate":  scenario_spillrate;
        "searchwait":   scenario_searchwait;
        "refillsearch": scenario_refillsearch;
        "longsearch":   scenario_longsearch;
        "spillsmall":   scenario_spillsmall;
        "spillreset":   scenario_spillreset(0);
        "spillresetfull": scenario_spillreset(1);
        "spillcore":    scenario_spillcore;
        "spillorder":   scenario_spillorder(spill_pairs);
        "spillcompact": scenario_spillcompact;
        "case":       run_case(case_path);
        default: begin
            check(1'b0, "scenario name is known");
            $display("     no scenario %0s", scenario);
        end
        endcase

        finish_run(200000.0);
    end
