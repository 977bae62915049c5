// Spill path at the pins under resets and link loss, request order and stale chips, included in tb_top

    // One engine spills, random traffic keeps the other three busy
    localparam [15:0] SPILL_CONTEXT = 16'h0042;
    localparam [23:0] STALE_SOURCE = 24'h44;
    localparam [23:0] SPILLED_SOURCE = 24'h55;

    integer spill_engine = 3;
    integer stale_sent = 0;
    integer stale_taken = 0;
    integer spilled_sent = 0;
    integer spilled_taken = 0;
    integer spill_writes_start = 0;
    integer spill_reads_start = 0;
    integer spill_records_start = 0;

    task keep_random_off_spill;
        integer n;
        begin
            spill_engine = engine_of_context(SPILL_CONTEXT);
            for (n = 0; n < 8; n = n + 1)
                if (engine_of_context(contexts[n]) == spill_engine)
                    contexts[n] = contexts[n] ^ 16'h0001;
        end
    endtask

    // Stale headers cycle over eight tags, so a post for the oldest one left
    // finds it at the head of the list and costs no scan.
    task send_stale;
        begin
            send_header(SPILL_CONTEXT, STALE_SOURCE, 32'h6200 + stale_sent % 8, 2'b00);
            stale_sent = stale_sent + 1;
        end
    endtask

    task take_stale;
        begin
            send_post(SPILL_CONTEXT, STALE_SOURCE, 32'h6200 + stale_taken % 8, 1'b0, 1'b0, 2'b00);
            stale_taken = stale_taken + 1;
        end
    endtask

    task send_spilled;
        begin
            send_header(SPILL_CONTEXT, SPILLED_SOURCE, 32'h6300 + spilled_sent, 2'b00);
            spilled_sent = spilled_sent + 1;
        end
    endtask

    task take_spilled;
        begin
            send_post(SPILL_CONTEXT, SPILLED_SOURCE, 32'h6300 + spilled_taken, 1'b0, 1'b0, 2'b00);
            spilled_taken = spilled_taken + 1;
        end
    endtask

    // Chip of the spilling engine full of stale headers, then headers to its ring
    task fill_spill_engine;
        input integer spilled;
        input integer random_every;
        integer n;
        begin
            spill_writes_start = sram.part.writes;
            spill_reads_start = sram.part.reads;
            spill_records_start = sram_records_read;

            // Planted fault: the reference and the position tracker hold one
            // stale header that never went to the unit
            if (plant == "reference" && shadow.stored_count[spill_engine] == 0) begin
                reference.append_stored(spill_engine, {SPILL_CONTEXT, STALE_SOURCE, 32'h6200}, 24'hFFFFF0);
                shadow.stored_header[spill_engine * UNEXPECTED_CAPACITY] = header_record(SPILL_CONTEXT, STALE_SOURCE, 32'h6200, 24'hFFFFF0);
                shadow.stored_count[spill_engine] = 1;
            end

            for (n = 0; n < 1024 + spilled; n = n + 1) begin
                wait_queue_below(256);
                if (stale_sent < 1024)
                    send_stale;
                else
                    send_spilled;
                if (random_every > 0 && n % random_every == 0)
                    random_events(1);
            end
            wait_stored(spill_engine, 200000.0);
        end
    endtask

    task spill_more;
        input integer count;
        input integer random_every;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                wait_queue_below(256);
                send_spilled;
                if (random_every > 0 && n % random_every == 0)
                    random_events(1);
            end
            wait_stored(spill_engine, 200000.0);
        end
    endtask

    // SRAM counts at the end of a run. An sram reset may issue a write twice.
    task check_spill_records;
        input integer written_at_least;
        input integer read_at_least;
        integer writes, reads;
        begin
            writes = (sram.part.writes - spill_writes_start) / 4;
            reads = (sram.part.reads - spill_reads_start) / 4;
            $display("%0s: %0d headers spilled, ring records %0d written and %0d read at the SRAM, %0d read records at the controller",
                     scenario, written_at_least, writes, reads, sram_records_read - spill_records_start);
`ifdef TOPTB_RTL
            check(writes >= written_at_least, "each spilled header written to the ring");
            check(sram_records_read - spill_records_start >= read_at_least, "spilled headers read back from the ring");
`endif
        end
    endtask

    // Ports around a domain reset
    // A port must take nothing while the logic behind it is in reset. After
    // the reset each port is watched until its first transfer.
    integer reset_transfers = 0;
    integer reset_watch_count [0:3];
    integer reset_first_cycles [0:3];
    integer reset_waiting_first [0:3];
    integer reset_taken_first [0:3];
    reg     reset_watch [0:3];
    integer reset_cycles [0:3];
    localparam WATCH_RX = 0, WATCH_TX = 1, WATCH_CORE = 2, WATCH_SRAM = 3;

    initial
        for (index = 0; index < 4; index = index + 1) begin
            reset_watch[index] = 1'b0;
            reset_watch_count[index] = 0;
            reset_first_cycles[index] = -1;
            reset_waiting_first[index] = 0;
            reset_taken_first[index] = 0;
            reset_cycles[index] = 0;
        end

    task note_reset_transfer;
        input [8*8-1:0] port;
        begin
            reset_transfers = reset_transfers + 1;
            if (reset_transfers <= 4)
                $display("FAIL %0s port took a transfer in reset at %0.1f ns", port, $realtime);
        end
    endtask

    // First transfer after a reset, in cycles of the port's clock from the
    // first cycle out of reset
    task watch_first;
        input integer port;
        input         transfer;
        input         waiting;
        begin
            if (reset_watch[port]) begin
                if (reset_cycles[port] == 0 && waiting)
                    reset_waiting_first[port] = reset_waiting_first[port] + 1;
                if (transfer) begin
                    if (reset_cycles[port] == 0)
                        reset_taken_first[port] = reset_taken_first[port] + 1;
                    reset_watch[port] = 1'b0;
                    reset_first_cycles[port] = reset_cycles[port];
                    $display("reset: %0s port took its first transfer %0d cycles after its reset ended, at %0.1f ns",
                             port == WATCH_RX ? "rx" : port == WATCH_TX ? "tx" : port == WATCH_CORE ? "core" : "sram",
                             reset_cycles[port], $realtime);
                end
                reset_cycles[port] = reset_cycles[port] + 1;
            end
        end
    endtask

    task start_watch;
        input integer port;
        begin
            reset_watch[port] = 1'b1;
            reset_cycles[port] = 0;
            reset_first_cycles[port] = -1;
            reset_watch_count[port] = reset_watch_count[port] + 1;
        end
    endtask

`ifdef TOPTB_RTL
    reg rx_write_reset_last = 1'b1;
    reg tx_reset_last = 1'b1;
    reg core_reset_last = 1'b1;

    always @(posedge dut.clk_rx) begin
        // Planted fault: transfers out of reset are counted instead
        if ((dut.rst_inbound_write ^ (plant == "resetport")) && dut.rx_frame_valid && dut.rx_frame_ready)
            note_reset_transfer("rx");
        if (rx_write_reset_last && !dut.rst_inbound_write && sram_watch)
            start_watch(WATCH_RX);
        rx_write_reset_last = dut.rst_inbound_write;
        if (!dut.rst_inbound_write)
            watch_first(WATCH_RX, dut.rx_frame_valid && dut.rx_frame_ready, dut.rx_frame_valid);
    end

    always @(posedge dut.clk_tx) begin
        if (dut.rst_tx && dut.tx_word_valid && dut.tx_word_ready)
            note_reset_transfer("tx");
        if (tx_reset_last && !dut.rst_tx && sram_watch)
            start_watch(WATCH_TX);
        tx_reset_last = dut.rst_tx;
        if (!dut.rst_tx)
            watch_first(WATCH_TX, dut.tx_word_valid && dut.tx_word_ready, dut.tx_word_valid);
    end

    always @(posedge dut.clk_core) begin
        if (dut.rst_core && (dut.inbound_valid && dut.inbound_ready || dut.outbound_valid && dut.outbound_ready
                             || |(dut.spill_request_valid & dut.spill_request_ready)))
            note_reset_transfer("core");
        if ((dut.sram_controller.sram_reset_core || dut.sram_controller.restart_pending)
            && |(dut.spill_request_valid & dut.spill_request_ready))
            note_reset_transfer("spill");
        if (core_reset_last && !dut.rst_core && sram_watch)
            start_watch(WATCH_CORE);
        core_reset_last = dut.rst_core;
        if (!dut.rst_core)
            watch_first(WATCH_CORE, dut.inbound_valid && dut.inbound_ready, dut.inbound_valid);
        if (dut.spill_restart && sram_watch)
            start_watch(WATCH_SRAM);
        else
            watch_first(WATCH_SRAM, |(dut.spill_request_valid & dut.spill_request_ready), |dut.spill_request_valid);
    end

    // A command launched at an edge where the sram side was in reset shows
    // at the pins until the next edge. The pin model excuses an undriven
    // write only up to four cycles after such a reset begins.
    reg     sram_side_reset_last = 1'b0;
    integer sram_reset_window = 0;

    always @(posedge dut.clk_sram) begin
        sram_side_reset_last <= dut.sram_controller.reset;
        if (dut.sram_controller.reset)
            sram_reset_window = 4;
        else if (sram_reset_window > 0)
            sram_reset_window = sram_reset_window - 1;
        sram.controller_reset = dut.sram_controller.reset || sram_reset_window > 0;
    end

    always @(negedge dut.clk_sram)
        if (sram_side_reset_last && sram_ce_n === 1'b0)
            note_reset_transfer("SRAM");
`endif

    // Core reset in traffic
    // The unit loses its lists and every event that it holds. The ASIC idles
    // its link once it sees state lost, so that the checker takes every
    // completion that came before and the reference starts again from empty
    // lists, with the events that the ASIC has still to send.
    integer core_resets = 0;
    integer events_lost = 0;
    reg     link_interrupts_checked = 1'b1;

    task restart_reference;
        input integer earlier;
        integer n, slot, engine, position, searched, unsent;
        reg        produced;
        reg [63:0] completion;
        real       start;
        begin
            start = $realtime;
            while (asic.state_lost_events == earlier && $realtime - start < 40000.0)
                #100;
            check(asic.state_lost_events == earlier + 1, "ASIC saw state lost once after the core reset");
            while (completion_read != asic.completion_write)
                #1;
            #2;

            // Planted fault: the reference keeps its lists through the reset
            unsent = asic.queue_write - asic.queue_read;
            if (plant != "keepstate") begin
                for (engine = 0; engine < 4; engine = engine + 1) begin
                    events_lost = events_lost + reference.outstanding(engine);
                    reference.clear(engine);
                end
                shadow.clear;
                for (n = asic.queue_read; n < asic.queue_write; n = n + 1) begin
                    slot = n % QUEUE_DEPTH;
                    reference.apply(asic.queue_kind[slot], asic.queue_record[slot]);
                    shadow.apply(asic.queue_kind[slot], asic.queue_record[slot], produced, completion, position, searched);
                    asic.queue_mark[slot] = {produced, asic.queue_mark[slot][1:0]};
                    event_completes[slot] = produced;
                end
            end
            core_resets = core_resets + 1;
            $display("core reset %0d: %0d expected completions lost with the unit's state so far, %0d queued events applied again to empty lists",
                     core_resets, events_lost, unsent);
            asic.hold_after_loss = 1'b0;
            asic.stall = 1'b0;
        end
    endtask

    // One disturbance, started while traffic is on the link. Verilator
    // inlines a task at every call, so each SPI access here has one call.
    task disturb;
        input [8*12-1:0] what;
        integer    earlier, retrained_before, lost_before, sram_before, cause;
        reg [31:0] command;
        begin
            $display("%0s: %0s at %0.1f us, %0d events unsent, %0d unacknowledged, ring of engine %0d %0s",
                     scenario, what, $realtime / 1000.0, asic.queue_write - asic.queue_read, asic.unacknowledged(0),
                     spill_engine, spill_state(0));
            retrained_before = asic.retrainings;
            lost_before = asic.state_lost_events;
            sram_before = reset_watch_count[WATCH_SRAM];
            earlier = (what == "tx") ? asic.outbound_training_frames : asic.replayed_frames;
            command = (what == "rx") ? 32'd1 << RESET_RX : (what == "tx") ? 32'd1 << RESET_TX
                    : (what == "sram") ? 32'd1 << RESET_SRAM : (what == "ctrl") ? 32'd1 << RESET_CTRL
                    : (what == "core") ? 32'd1 << RESET_CORE : 32'd0;
            cause = (what == "core") ? IRQ_STATE_LOST : link_interrupts_checked
                  && (what == "rx" || what == "clockloss" || what == "frameloss") ? IRQ_LINK_LOST : -1;
            if (what == "tx")
                outbound_disturbed = 1'b1;
            if (what == "core")
                asic.hold_after_loss = 1'b1;
            if (what == "ctrl") begin
                spi.gap_ns = 60.0;
                reset_end_time = -1.0;
            end

            if (command != 32'd0) begin
                fork
                    write_register(REG_COMMAND, command);
                    if (what == "ctrl") begin
                        @(posedge dut.rst_ctrl);
                        @(negedge dut.rst_ctrl);
                        reset_end_time = $realtime;
                    end
                join
            end else if (what == "clockloss") begin
                asic.clock_stop = 1'b1;
                #2000;
                asic.clock_stop = 1'b0;
            end else if (what == "frameloss") begin
                asic.frame_lane_break = 1'b1;
            end else begin
                check(1'b0, "disturbance is known");
            end

            if (what == "tx") begin
                #4000;
                check(asic.outbound_training_frames >= earlier + 128, "transmitter sent 256 beats of training after its reset");
            end
            if (what == "sram") begin
                #2000;
`ifdef TOPTB_RTL
                check(reset_watch_count[WATCH_SRAM] == sram_before + 1, "spill restart after the sram reset");
`endif
            end
            if (what == "ctrl") begin
                read_register(REG_IDENT, register_value);
                check(reset_end_time > 0.0 && spi.cs_fall_time - reset_end_time <= 20.0,
                      "SPI frame started in the first ctrl cycle after the reset");
                check(register_value == IDENT_VALUE, "IDENT read in that frame");
                spi.gap_ns = 100.0;
                unmask_link_interrupts;
            end
            if (what == "core")
                restart_reference(lost_before);
            if (cause >= 0)
                expect_interrupt(cause, 20000.0);
            if (what == "rx" || what == "clockloss" || what == "frameloss")
                wait_retrained(retrained_before, 40000.0);

            // The ASIC sends nothing while its clock is stopped, so only a
            // frame-lane loss is sure to lose frames that must be replayed.
            if (what == "clockloss" || what == "frameloss") begin
                wait_sent(100000.0);
                $display("%0s: %0d frames replayed after the %0s", scenario, asic.replayed_frames - earlier, what);
            end
            if (what == "frameloss")
                check(asic.replayed_frames > earlier, "ASIC replayed unacknowledged frames after the link loss");
        end
    endtask

    // Ring of the spilling engine, read inside the unit for the report only
    function [8*40-1:0] spill_state;
        input dummy;
        reg [8*40-1:0] text;
        begin
`ifndef TOPTB_RTL
            spill_state = "not visible";
`else
            case (spill_engine)
            0: $sformat(text, "%0d live, head %0d, tail %0d", dut.engines[0].match_engine.queue_manager.live,
                        dut.engines[0].match_engine.queue_manager.head, dut.engines[0].match_engine.queue_manager.tail);
            1: $sformat(text, "%0d live, head %0d, tail %0d", dut.engines[1].match_engine.queue_manager.live,
                        dut.engines[1].match_engine.queue_manager.head, dut.engines[1].match_engine.queue_manager.tail);
            2: $sformat(text, "%0d live, head %0d, tail %0d", dut.engines[2].match_engine.queue_manager.live,
                        dut.engines[2].match_engine.queue_manager.head, dut.engines[2].match_engine.queue_manager.tail);
            default: $sformat(text, "%0d live, head %0d, tail %0d", dut.engines[3].match_engine.queue_manager.live,
                              dut.engines[3].match_engine.queue_manager.head, dut.engines[3].match_engine.queue_manager.tail);
            endcase
            spill_state = text;
`endif
        end
    endfunction

    function integer ring_live;
        input dummy;
        begin
`ifndef TOPTB_RTL
            ring_live = -1;
`else
            case (spill_engine)
            0: ring_live = dut.engines[0].match_engine.queue_manager.live;
            1: ring_live = dut.engines[1].match_engine.queue_manager.live;
            2: ring_live = dut.engines[2].match_engine.queue_manager.live;
            default: ring_live = dut.engines[3].match_engine.queue_manager.live;
            endcase
`endif
        end
    endfunction

    // Ring records and SRAM reads as a disturbance lands
    integer landed_live = -1;
    integer landed_reads = 0;
    reg     landing = 1'b0;

`ifdef TOPTB_RTL
    always @(posedge dut.rst_rx_local or posedge dut.rst_tx or posedge dut.rst_core or posedge dut.rst_sram
             or posedge dut.rst_ctrl or posedge asic.clock_stop or posedge asic.frame_lane_break)
        if (landing) begin
            landing = 1'b0;
            landed_live = ring_live(0);
            landed_reads = sram.part.reads;
            $display("%0s: landed at %0.1f us with %0d records live in the ring, %0d events unsent",
                     scenario, $realtime / 1000.0, landed_live, asic.queue_write - asic.queue_read);
        end
`endif

    // Traffic for one disturbance, in steps of four events for the spilling
    // engine and four random events elsewhere, 200 ns apart, so that it lasts
    // about as long as the reset. Reading takes stale headers, so the ring
    // comes back to the chip in groups, and otherwise more headers spill.
    task spill_block;
        input integer count;
        input         reading;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                if (reading)
                    take_stale;
                else
                    send_spilled;
                if (n % 4 == 3) begin
                    random_events(4);
                    #200;
                end
            end
        end
    endtask

    // A soft reset takes effect about 4.1 us after its SPI frame starts, so
    // the traffic starts 0.6 us before that and the reset lands among it,
    // or 3.1 us before when posts must first free places for return groups.
    // An sram reset while reading is aimed at one return group instead.
    // The ring must hold records then, and while reading the SRAM must have
    // read some of them.
    localparam real SPI_FRAME_NS = 40 * 100.0;
    localparam RETURN_GROUP = 8;

    // The post that completes a group starts it about 0.4 us after it is
    // sent. Leads from 0 to 0.6 us before the end of the SPI frame leave the
    // group's reads in the log at the restart, so we aim at the middle.
    localparam real GROUP_POST_LEAD = 300.0;

    task disturb_in_block;
        input [8*12-1:0] what;
        input integer    count;
        input            reading;
        integer reads_before, reads_seen, taken;
        reg     link, group_at_restart;
        begin
            link = what == "clockloss" || what == "frameloss";
            group_at_restart = what == "sram" && reading;
            if (link_interrupts_checked && (what == "rx" || link) || what == "core")
                write_register(REG_IRQ_STATUS, 32'hFFFFFFFF);
            reads_before = sram.part.reads;

            // A link loss lands 1 us into its traffic, so that frames are on
            // the wire, and a return group has to be under way by then.
            if (link && reading) begin
                repeat (8)
                    take_stale;
                #2000;
            end

            // The engine serves posts one at a time, so where the groups of
            // a plain block fall against the reset depends on its speed. We
            // take stale headers one by one until a group reads the ring,
            // which leaves the chip full, and then seven more.
            taken = 0;
            if (group_at_restart) begin
                reads_seen = sram.part.reads;
                while (sram.part.reads == reads_seen && taken < RETURN_GROUP) begin
                    take_stale;
                    taken = taken + 1;
                    wait_outstanding_zero(200000.0);
                    #1000;
                end
                repeat (RETURN_GROUP - 1)
                    take_stale;
                taken = taken + RETURN_GROUP - 1;
                wait_outstanding_zero(200000.0);
                #1000;
                $display("%0s: a return group after %0d posts one at a time, the chip one post short of the next at %0.1f us",
                         scenario, taken - RETURN_GROUP + 1, $realtime / 1000.0);
            end

            landed_live = -1;
            landing = 1'b1;
            fork
                begin
                    if (link)
                        #1000;
                    disturb(what);
                end
                begin
                    if (group_at_restart) begin
                        #(SPI_FRAME_NS - GROUP_POST_LEAD);
                        take_stale;
                        taken = taken + 1;
                    end else if (!link) begin
                        #(SPI_FRAME_NS - (reading ? 3000.0 : 500.0));
                    end
                    spill_block(count - taken, reading);
                end
            join
            wait_outstanding_zero(200000.0);
`ifdef TOPTB_RTL
            check(landed_live > 0, "the ring held records when the disturbance landed");
            if (reading)
                check(sram.part.reads > reads_before && landed_reads > reads_before,
                      "the ring was being read back when the disturbance landed");
`endif
        end
    endtask

    // A run is a list of steps, so that each task above has one call
    localparam STEP_LIMIT = 24;
    reg [8*12-1:0] step_what [0:STEP_LIMIT-1];
    integer        step_count [0:STEP_LIMIT-1];
    reg            step_reading [0:STEP_LIMIT-1];
    integer        step_total = 0;

    task add_step;
        input [8*12-1:0] what;
        input integer    count;
        input            reading;
        begin
            step_what[step_total] = what;
            step_count[step_total] = count;
            step_reading[step_total] = reading;
            step_total = step_total + 1;
        end
    endtask

    // Steps: fill (stale chip and count headers to the ring), spill (count
    // more), lone (R6 lone header), occupancy (all engines), stored (the
    // spilling engine's OCCUPANCY), drain, take (count stale headers), and
    // every disturbance
    task run_steps;
        integer n;
        begin
            for (n = 0; n < step_total; n = n + 1) begin
                if (step_what[n] == "fill") begin
                    fill_spill_engine(step_count[n], 16);
                end else if (step_what[n] == "spill") begin
                    spill_more(step_count[n], 16);
                end else if (step_what[n] == "lone") begin
                    r6_lone_header;
                end else if (step_what[n] == "occupancy") begin
                    check_occupancy;
                end else if (step_what[n] == "stored") begin
                    wait_lists(spill_engine, 200000.0);
                end else if (step_what[n] == "drain") begin
                    drain_lists;
                    wait_outstanding_zero(200000.0);
                end else if (step_what[n] == "take") begin
                    repeat (step_count[n])
                        take_stale;
                end else begin
                    disturb_in_block(step_what[n], step_count[n], step_reading[n]);
                    if (step_what[n] == "core") begin
                        stale_sent = 0;
                        stale_taken = 0;
                        spilled_sent = 0;
                        spilled_taken = 0;
                    end
                end
            end
        end
    endtask

    // Ports after every reset of the run
    task check_reset_ports;
        integer port;
        begin
            $display("%0s: %0d transfers in reset; resets seen rx %0d, tx %0d, core %0d, sram restarts %0d",
                     scenario, reset_transfers, reset_watch_count[WATCH_RX], reset_watch_count[WATCH_TX],
                     reset_watch_count[WATCH_CORE], reset_watch_count[WATCH_SRAM]);
`ifdef TOPTB_RTL
            check(reset_transfers == 0, "no port took a transfer while the logic behind it was in reset");
            for (port = 0; port < 4; port = port + 1)
                if (reset_watch_count[port] > 0)
                    $display("%0s: %0s port had a transfer waiting in its first cycle after %0d of %0d resets and took it then after %0d",
                             scenario, port == WATCH_RX ? "rx" : port == WATCH_TX ? "tx" : port == WATCH_CORE ? "core" : "spill",
                             reset_waiting_first[port], reset_watch_count[port], reset_taken_first[port]);
            // The receiver trains and the crossing FIFOs flush before their
            // first transfer, so only the spill ports take one at once.
            if (reset_watch_count[WATCH_SRAM] > 0)
                check(reset_waiting_first[WATCH_SRAM] == reset_watch_count[WATCH_SRAM]
                      && reset_taken_first[WATCH_SRAM] == reset_watch_count[WATCH_SRAM],
                      "a spill request waited in the first cycle after every restart and was taken in it");
            $display("%0s: %0d SRAM writes cut by a controller reset", scenario, sram.reset_undriven_writes);
`endif
        end
    endtask

    // Resets of each domain and link losses while one engine spills and
    // while its ring is read back, after the lone-header case of R6. Posts
    // that take a header cost its queue manager about 200 ns, so taking the
    // 1,024 stale headers back would double the run. The CI run therefore
    // checks the lists by OCCUPANCY and leaves the returned headers on chip,
    // and it leaves the tx reset while reading and the LINK_LOST interrupt
    // (scenarios rxreset and frameloss) to the full run. The full run also resets rx,
    // tx and ctrl while headers spill and ctrl while reading, loses the clock
    // and then takes every header back in order.
    localparam SPILL_BLOCK = 32;

    task scenario_spillreset;
        input full;
        begin
            keep_random_off_spill;
            link_interrupts_checked = full;
            add_step("fill", 0, 1'b0);
            add_step("lone", 0, 1'b0);
            add_step("spill", full ? 224 : 96, 1'b0);

            add_step("sram", 8, 1'b0);
            if (full) begin
                add_step("rx", 8, 1'b0);
                add_step("tx", 8, 1'b0);
                add_step("ctrl", 8, 1'b0);
                add_step("occupancy", 0, 1'b0);
            end

            add_step("sram", SPILL_BLOCK, 1'b1);
            add_step("rx", SPILL_BLOCK, 1'b1);
            if (full)
                add_step("tx", SPILL_BLOCK, 1'b1);
            add_step("frameloss", SPILL_BLOCK, 1'b1);
            if (full) begin
                add_step("ctrl", SPILL_BLOCK, 1'b1);
                add_step("clockloss", SPILL_BLOCK, 1'b1);
            end
            if (full) begin
                add_step("occupancy", 0, 1'b0);
                add_step("drain", 0, 1'b0);
                add_step("occupancy", 0, 1'b0);
            end else begin
                add_step("stored", 0, 1'b0);
            end
            run_steps;

            check_spill_records(spilled_sent, full ? spilled_sent : stale_taken - 8);
            check_reset_ports;
        end
    endtask

    // Core resets while one engine spills and while its ring is read back.
    // Every completion before the state lost is checked against the lists as
    // they were, and every later one against lists that start empty. The
    // ring is then filled and read back once more.
    task scenario_spillcore;
        begin
            keep_random_off_spill;
            add_step("fill", 64, 1'b0);
            add_step("core", 16, 1'b0);
            add_step("occupancy", 0, 1'b0);
            add_step("drain", 0, 1'b0);

            add_step("fill", 64, 1'b0);
            add_step("core", SPILL_BLOCK, 1'b1);
            add_step("occupancy", 0, 1'b0);
            add_step("drain", 0, 1'b0);

            add_step("fill", 32, 1'b0);
            add_step("take", 16, 1'b0);
            add_step("drain", 0, 1'b0);
            add_step("occupancy", 0, 1'b0);
            run_steps;

            check_spill_records(32, 32);
            check(core_resets == 2, "two core resets seen as state lost");
            check_reset_ports;
        end
    endtask

    // Ring records of the spilling engine at the SRAM balls, word 0 of each
    integer ring_last_write = -1;
    real    ring_write_time [0:32767];
    real    ring_read_time [0:32767];
    integer ring_index;

    always @(posedge sram.part.clk)
        if (sram.part.ce_n === 1'b0 && sram.part.address[18:17] == spill_engine && sram.part.address[1:0] == 2'd0) begin
            ring_index = sram.part.address[16:2];
            if (sram.part.we_n === 1'b0) begin
                ring_write_time[ring_index] = $realtime;
                ring_read_time[ring_index] = -1.0;
                ring_last_write = ring_index;
            end else if (ring_read_time[ring_index] < 0.0) begin
                ring_read_time[ring_index] = $realtime;
            end
        end

    // Request order in the ring (review row R6)
    task r6_lone_header;
        integer index;
        real    gap;
        begin
            // A lone header spills, and the post right behind it frees the
            // chip place that brings it back, so its read follows its write
            // before the write group has formed or timed out.
            send_spilled;
            take_stale;
            wait_outstanding_zero(200000.0);
            wait_stored(spill_engine, 200000.0);
            index = ring_last_write;
            gap = ring_read_time[index] - ring_write_time[index];
            $display("%0s: r6 lone header, ring record %0d written at %0.1f ns and read %0.1f ns later", scenario,
                     index, ring_write_time[index], gap);
`ifdef TOPTB_RTL
            check(index >= 0 && ring_read_time[index] > ring_write_time[index], "lone spilled header read back after its write");
            // Planted fault: no time at all is allowed
            check(gap < ((plant == "hold") ? 0.0 : 64 * CORE_NS), "lone spilled header read back within the write group's 64-cycle hold");
`endif
        end
    endtask

    // Two posts for one key, one behind the other: the first takes
    // the older of two spilled headers, the second the newer, and a third
    // finds none and waits for the next header of that key.
    task r6_same_key;
        begin
            send_header(SPILL_CONTEXT, SPILLED_SOURCE, 32'h6400, 2'b00);
            send_header(SPILL_CONTEXT, SPILLED_SOURCE, 32'h6401, 2'b00);
            send_header(SPILL_CONTEXT, SPILLED_SOURCE, 32'h6401, 2'b00);
            send_header(SPILL_CONTEXT, SPILLED_SOURCE, 32'h6402, 2'b00);
            wait_stored(spill_engine, 200000.0);
            send_post(SPILL_CONTEXT, SPILLED_SOURCE, 32'h6401, 1'b0, 1'b0, 2'b00);
            send_post(SPILL_CONTEXT, SPILLED_SOURCE, 32'h6401, 1'b0, 1'b0, 2'b00);
            send_post(SPILL_CONTEXT, SPILLED_SOURCE, 32'h6401, 1'b0, 1'b0, 2'b00);
            send_header(SPILL_CONTEXT, SPILLED_SOURCE, 32'h6401, 2'b00);
            wait_outstanding_zero(200000.0);
            tally_completions;
            $display("%0s: r6 same key, %0d matches on arrival and %0d on post so far", scenario,
                     completion_tally[1], completion_tally[2]);
        end
    endtask

    // Positions from the ring head to its tail, deleted ones included
    function integer ring_span;
        input dummy;
        begin
`ifndef TOPTB_RTL
            ring_span = -1;
`else
            case (spill_engine)
            0: ring_span = (dut.engines[0].match_engine.queue_manager.tail - dut.engines[0].match_engine.queue_manager.head) & 16'hFFFF;
            1: ring_span = (dut.engines[1].match_engine.queue_manager.tail - dut.engines[1].match_engine.queue_manager.head) & 16'hFFFF;
            2: ring_span = (dut.engines[2].match_engine.queue_manager.tail - dut.engines[2].match_engine.queue_manager.head) & 16'hFFFF;
            default: ring_span = (dut.engines[3].match_engine.queue_manager.tail - dut.engines[3].match_engine.queue_manager.head) & 16'hFFFF;
            endcase
`endif
        end
    endfunction

    // Compactions started in each queue manager
    integer compactions [0:3];
    integer compaction_engine;
    initial
        for (compaction_engine = 0; compaction_engine < 4; compaction_engine = compaction_engine + 1)
            compactions[compaction_engine] = 0;
`ifdef TOPTB_RTL
    wire [3:0] compacting_now = {dut.engines[3].match_engine.queue_manager.compacting,
                                 dut.engines[2].match_engine.queue_manager.compacting,
                                 dut.engines[1].match_engine.queue_manager.compacting,
                                 dut.engines[0].match_engine.queue_manager.compacting};
    reg  [3:0] compacting_before = 4'b0000;
    always @(posedge dut.clk_core) begin
        compacting_before <= compacting_now;
        for (compaction_engine = 0; compaction_engine < 4; compaction_engine = compaction_engine + 1)
            if (compacting_now[compaction_engine] && !compacting_before[compaction_engine])
                compactions[compaction_engine] = compactions[compaction_engine] + 1;
    end
`endif

    // Pairs queue at the ASIC and in the unit's buffers while each post
    // scans the stale chip, so the drain can take several milliseconds.
    // The ring is read only once every pair has completed.
    task drain_pairs;
        begin
            wait_outstanding_zero(40000000.0);
            check(asic.queue_read == asic.queue_write && reference.outstanding(0) + reference.outstanding(1)
                  + reference.outstanding(2) + reference.outstanding(3) == 0, "every pair completed before the ring is read");
        end
    endtask

    // Deleted records behind a live head that start compaction, as the
    // queue manager counts them (more than half the ring)
    localparam integer RING_HALF_DELETED = 16385;

    // Stale chips (R7, S5) and request order (R6) at the pins. The chip of
    // one engine holds 1,024 stale headers throughout, so every header
    // spills and every post for one of them scans the chip first. At full
    // size R7 runs 32,768 pairs, so the ring wraps, and S5 runs past half
    // the ring, so the live head's deleted records start compaction.
    task scenario_spillorder;
        input integer pairs;
        integer n, pairs_r7, pairs_s5, compactions_before, trigger;
        begin
            pairs_r7 = (spill_part == "s5") ? 0 : pairs;
            pairs_s5 = (spill_part == "r7") ? 0 : pairs;
            fill_spill_engine(0, 0);

            // R7: each pair leaves a deleted record at the ring head, which
            // the head passes at once
            if (pairs_r7 > 0) begin
                for (n = 0; n < pairs_r7; n = n + 1) begin
                    wait_queue_below(256);
                    send_spilled;
                    take_spilled;
                end
                drain_pairs;
                #2000;
                tally_completions;
                $display("%0s: r7 %0d pairs, ring %0s", scenario, pairs_r7, spill_state(0));
                check(completion_tally[6] == 0 && completion_tally[2] == pairs_r7, "every pair matched, no header returned with overflow");
`ifdef TOPTB_RTL
                // Planted fault: one deleted record expected to stay
                check(ring_live(0) == 0 && ring_span(0) == ((plant == "ring") ? 1 : 0), "deleted records passed at the ring head at once");
`endif
            end

            // S5: pairs behind one live record at the ring head stay in the
            // ring as deleted records until that record goes, or until more
            // than half the ring is deleted and compaction closes them up
            if (pairs_s5 > 0) begin
                // Planted fault: compaction expected from 32 deleted records
                trigger = (plant == "half") ? 32 : RING_HALF_DELETED;
                compactions_before = compactions[spill_engine];
                send_header(SPILL_CONTEXT, 24'h77, 32'h6500, 2'b00);
                for (n = 0; n < pairs_s5; n = n + 1) begin
                    wait_queue_below(256);
                    send_spilled;
                    take_spilled;
                end
                drain_pairs;
                #2000;
                $display("%0s: s5 live head and %0d pairs, %0d compactions, ring %0s", scenario, pairs_s5,
                         compactions[spill_engine] - compactions_before, spill_state(0));
`ifdef TOPTB_RTL
                if (pairs_s5 < trigger) begin
                    check(compactions[spill_engine] == compactions_before, "no compaction below half the ring deleted");
                    check(ring_live(0) == 1 && ring_span(0) == pairs_s5 + 1, "deleted records kept behind the live ring head");
                end else begin
                    // After the compaction the ring holds the live head and
                    // the deleted records of the pairs stored since, with
                    // 64 positions allowed for pairs in flight at its end
                    check(compactions[spill_engine] > compactions_before, "compaction started past half the ring deleted");
                    check(ring_live(0) == 1 && ring_span(0) >= 1 && ring_span(0) <= pairs_s5 - RING_HALF_DELETED + 1 + 64,
                          "deleted records closed up behind the live ring head");
                end
`endif
                send_post(SPILL_CONTEXT, 24'h77, 32'h6500, 1'b0, 1'b0, 2'b00);
                drain_pairs;
                #2000;
                $display("%0s: s5 live head taken, ring %0s", scenario, spill_state(0));
`ifdef TOPTB_RTL
                check(ring_live(0) == 0 && ring_span(0) == 0, "ring empty once its live head was taken");
`endif
            end

            r6_lone_header;
            r6_same_key;
            check_occupancy;
            drain_lists;
            check_occupancy;
            check_spill_records(pairs_r7 + pairs_s5 + (pairs_s5 > 0 ? 1 : 0) + 5, pairs_r7 + pairs_s5 + (pairs_s5 > 0 ? 1 : 0) + 5);
        end
    endtask

    // Compaction at the pins (S5) through its second trigger: the ring full
    // with its head record live, one record behind the head taken, and one
    // more header stored. A post during the move takes a moved record once.
    // Reaching the first trigger, more than half the ring deleted behind a
    // live head, would take about 16,400 pairs of 11.5 us each.
    task scenario_spillcompact;
        begin
            fill_spill_engine(32768, 0);
            check_occupancy;
            send_post(SPILL_CONTEXT, SPILLED_SOURCE, 32'h6300 + 8, 1'b0, 1'b0, 2'b00);
            wait_outstanding_zero(4000000.0);
            #2000;
            $display("%0s: full ring with one record taken, %0s", scenario, spill_state(0));
`ifdef TOPTB_RTL
            check(ring_live(0) == 32767 && ring_span(0) == 32768, "ring full with one deleted record behind a live head");
`endif
            send_spilled;
            #5000;
            $display("%0s: one more header stored at %0.1f us, %0s", scenario, $realtime / 1000.0, spill_state(0));
            send_post(SPILL_CONTEXT, SPILLED_SOURCE, 32'h6300 + 20000, 1'b0, 1'b0, 2'b00);
            wait_outstanding_zero(4000000.0);
            wait_stored(spill_engine, 20000000.0);
            #5000;
            $display("%0s: compaction over at %0.1f us, %0s", scenario, $realtime / 1000.0, spill_state(0));
`ifdef TOPTB_RTL
            check(ring_live(0) == 32767 && ring_span(0) <= 32768, "ring compacted, every live record kept once");
`endif
            check_occupancy;
            // The post for the newest header scans the whole ring, about
            // 1.1 ms, while the second compaction runs
            send_post(SPILL_CONTEXT, SPILLED_SOURCE, 32'h6300 + 9, 1'b0, 1'b0, 2'b00);
            send_post(SPILL_CONTEXT, SPILLED_SOURCE, 32'h6300 + 32768, 1'b0, 1'b0, 2'b00);
            wait_outstanding_zero(4000000.0);
            check_occupancy;
            check_spill_records(32769, 2);
        end
    endtask
