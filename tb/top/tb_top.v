// Top-level testbench at the pins of tm_top
`timescale 1ns / 1ps
`include "tb/top/toptb_sram_pins.v"

// Probes of tm_top internals, which neither the unit model nor the gate-level
// netlist has
`ifndef TOPTB_MODEL
`ifndef TOPTB_NETLIST
`define TOPTB_RTL
`endif
`endif

module tb_top;

    // Arrival envelope: the longest burst of back-to-back completing events
    // and the time that each later one needs. The ASIC holds enough tokens
    // for the burst at one frame per 13.3 ns and earns one per period. The
    // 0.01 covers the rounding of 13.3 ns.
    parameter integer ENVELOPE_BURST = 13;
    parameter real ENVELOPE_PERIOD = 25.0;

`include "toptb_link.vh"
`include "toptb_registers.vh"

    localparam real CORE_NS = 1000.0 / 90.0;
    localparam real LATENCY_LIMIT_NS = 400.0;
    localparam WINDOW = 32;

    // Lowered only by a planted fault
    real latency_limit_ns = LATENCY_LIMIT_NS;

    // Pins
    reg         clk_25m = 1'b0;
    reg         reset_n = 1'b0;
    wire        rx_clk;
    wire        rx_frame;
    wire [19:0] rx_data;
    wire        tx_clk;
    wire        tx_frame;
    wire [5:0]  tx_data;
    wire        sram_clk;
    wire [18:0] sram_address;
    wire [35:0] sram_data;
    wire [3:0]  sram_bw_n;
    wire        sram_ce_n;
    wire        sram_we_n;
    wire        sram_oe_n;
    wire        sram_adv_ld_n;
    wire        sram_zz;
    wire        spi_sck;
    wire        spi_cs_n;
    wire        spi_mosi;
    wire        spi_miso;
    wire        irq_n;

    always #20 clk_25m = ~clk_25m;

    toptb_asic asic (
        .rx_clk   (rx_clk),
        .rx_frame (rx_frame),
        .rx_data  (rx_data),
        .tx_clk   (tx_clk),
        .tx_frame (tx_frame),
        .tx_data  (tx_data)
    );

`ifdef TOPTB_MODEL
    toptb_unit_model #(
        .FAULT (`TOPTB_MODEL)
    ) dut (
`else
    tm_top dut (
`endif
        .clk_25m       (clk_25m),
        .reset_n       (reset_n),
        .rx_clk        (rx_clk),
        .rx_frame      (rx_frame),
        .rx_data       (rx_data),
        .tx_clk        (tx_clk),
        .tx_frame      (tx_frame),
        .tx_data       (tx_data),
        .sram_clk      (sram_clk),
        .sram_address  (sram_address),
        .sram_data     (sram_data),
        .sram_bw_n     (sram_bw_n),
        .sram_ce_n     (sram_ce_n),
        .sram_we_n     (sram_we_n),
        .sram_oe_n     (sram_oe_n),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_zz       (sram_zz),
        .spi_sck       (spi_sck),
        .spi_cs_n      (spi_cs_n),
        .spi_mosi      (spi_mosi),
        .spi_miso      (spi_miso),
        .irq_n         (irq_n)
    );

    toptb_sram_pins sram (
        .clk             (sram_clk),
        .address         (sram_address),
        .data            (sram_data),
        .byte_write_n    (sram_bw_n),
        .chip_enable_n   (sram_ce_n),
        .write_enable_n  (sram_we_n),
        .output_enable_n (sram_oe_n),
        .advance_load_n  (sram_adv_ld_n),
        .sleep           (sram_zz)
    );

    toptb_spi spi (
        .sck  (spi_sck),
        .cs_n (spi_cs_n),
        .mosi (spi_mosi),
        .miso (spi_miso)
    );

    // 1,024 unexpected headers on chip and 32,768 in each engine's ring
    localparam UNEXPECTED_CAPACITY = 33792;

    tm_reference #(.UNEXPECTED_CAPACITY(UNEXPECTED_CAPACITY)) reference ();
    toptb_matcher #(.UNEXPECTED_CAPACITY(UNEXPECTED_CAPACITY)) shadow ();

    // Results

    integer passed = 0;
    integer failed = 0;

    task check;
        input          condition;
        input [8*100-1:0] what;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s (at %0.1f ns)", what, $realtime);
            end
        end
    endtask

    // Run options
    reg [8*32-1:0]  scenario = "mixed";
    reg [8*256-1:0] case_path = "";
    reg [8*16-1:0]  plant = "";
    integer seed = 1;
    integer event_total = 400;
    integer timeout_us = 400;
    integer random_state;
    reg     latency_checked = 1'b0;
    reg     envelope_checked = 1'b1;
    reg     latency_trace = 1'b0;
    reg     outbound_disturbed = 1'b0;

    // Traffic bookkeeping
    integer header_sequence = 1;
    integer receive_handle = 1;
    reg     latency_class [0:65535];
    integer events_sent = 0;
    integer index;

    initial
        for (index = 0; index < 65536; index = index + 1)
            latency_class[index] = 1'b0;

    // Searches that can hold a header back, per queued event
    localparam SEARCH_MARGIN = 32;
    localparam QUEUE_DEPTH = 16384;
    reg [1:0]  event_engine [0:QUEUE_DEPTH-1];
    integer    event_search [0:QUEUE_DEPTH-1];
    integer    event_header [0:QUEUE_DEPTH-1];
    reg        event_completes [0:QUEUE_DEPTH-1];

    // Every event goes to the reference, the position tracker and the ASIC, in link order
    task send_event;
        input [3:0]   kind;
        input [127:0] record;
        input [1:0]   mark;
        reg        produced;
        reg [63:0] completion;
        integer    position;
        integer    searched;
        integer    engine;
        integer    stored_before;
        integer    slot;
        begin
            engine = (kind == IN_RESUME) ? record[1:0] : engine_of_context(record[127:112]);
            stored_before = shadow.stored_count[engine];
            reference.apply(kind, record);
            shadow.apply(kind, record, produced, completion, position, searched);
            if (kind == IN_HEADER)
                latency_class[record[47:32]] = produced && completion[63:60] == 4'd1
                                             && position >= 0 && position < WINDOW;

            // A post scans while any header is stored, because a filter collision can start a scan
            slot = asic.queue_write % QUEUE_DEPTH;
            event_engine[slot] = engine;
            event_header[slot] = (kind == IN_HEADER) ? record[47:32] : -1;
            event_completes[slot] = produced;
            if (kind == IN_POST && stored_before > 0)
                event_search[slot] = stored_before + SEARCH_MARGIN;
            else if (kind == IN_HEADER && searched > 0)
                event_search[slot] = searched + SEARCH_MARGIN;
            else if (kind == IN_CANCEL && (position < 0 || position >= WINDOW))
                event_search[slot] = searched + SEARCH_MARGIN;
            else if (kind == IN_RESUME)
                event_search[slot] = SEARCH_MARGIN;
            else
                event_search[slot] = 0;

            asic.push(kind, record, {produced, mark});
            events_sent = events_sent + 1;
        end
    endtask

    task send_header;
        input [15:0] context_id;
        input [23:0] source;
        input [31:0] tag;
        input [1:0]  mark;
        begin
            send_event(IN_HEADER, {context_id, source, tag, header_sequence[23:0], 32'hD0000000 | header_sequence}, mark);
            header_sequence = header_sequence + 1;
        end
    endtask

    task send_post;
        input [15:0] context_id;
        input [23:0] source;
        input [31:0] tag;
        input        any_source;
        input        any_tag;
        input [1:0]  mark;
        begin
            send_event(IN_POST, {context_id, source, tag, receive_handle[23:0], any_source, any_tag, 30'd0}, mark);
            receive_handle = receive_handle + 1;
        end
    endtask

    task send_cancel;
        input [15:0] context_id;
        input [23:0] handle;
        begin
            send_event(IN_CANCEL, {context_id, 56'd0, handle, 32'd0}, 2'b00);
        end
    endtask

    // Random traffic

    reg [15:0] contexts [0:7];
    integer    context_count = 8;
    integer    posted_limit = WINDOW;
    integer    stored_limit = 16;

    initial begin
        // Two contexts per engine
        contexts[0] = 16'h0000; contexts[1] = 16'h0001; contexts[2] = 16'h0002; contexts[3] = 16'h0003;
        contexts[4] = 16'h1234; contexts[5] = 16'h0105; contexts[6] = 16'h0C0A; contexts[7] = 16'hFFFF;
    end

    function integer draw;
        input integer range;
        begin
            draw = {$random(random_state)} % range;
        end
    endfunction

    task random_events;
        input integer count;
        integer n, engine, choice, slot;
        reg [15:0] context_id;
        reg [23:0] source;
        reg [31:0] tag;
        begin
            for (n = 0; n < count; n = n + 1) begin
                context_id = contexts[draw(context_count)];
                engine = engine_of_context(context_id);
                source = draw(4);
                tag = 32'h100 + draw(4);
                choice = draw(100);
                if (choice < 10) begin
                    // Cancel a live receive or a recent handle that may be gone
                    if (shadow.posted_count[engine] > 0 && draw(2) == 0) begin
                        slot = engine * 2048 + draw(shadow.posted_count[engine]);
                        send_cancel(shadow.posted_context[slot], shadow.posted_handle[slot]);
                    end else begin
                        send_cancel(context_id, receive_handle - 1 - draw(8));
                    end
                end else if (shadow.posted_count[engine] >= posted_limit && shadow.stored_count[engine] >= stored_limit) begin
                    slot = engine * 2048;
                    send_cancel(shadow.posted_context[slot], shadow.posted_handle[slot]);
                end else if ((choice < 55 && shadow.posted_count[engine] < posted_limit)
                             || shadow.stored_count[engine] >= stored_limit) begin
                    send_post(context_id, source, tag, draw(8) == 0, draw(8) == 0, 2'b00);
                end else begin
                    send_header(context_id, source, tag, 2'b00);
                end
            end
        end
    endtask

    // Empty every list through matching posts, headers and cancels
    task drain_lists;
        integer engine, slot;
        reg [127:0] stored;
        begin
            for (engine = 0; engine < 4; engine = engine + 1) begin
                while (shadow.posted_count[engine] > 0) begin
                    slot = engine * 2048;
                    send_cancel(shadow.posted_context[slot], shadow.posted_handle[slot]);
                end
                while (shadow.stored_count[engine] > 0) begin
                    stored = shadow.stored_header[engine * UNEXPECTED_CAPACITY];
                    send_post(stored[127:112], stored[111:88], stored[87:56], 1'b0, 1'b0, 2'b00);
                end
            end
        end
    endtask

    // Register access

    reg [31:0] register_value;

    task read_register;
        input  [6:0]  address;
        output [31:0] value;
        begin
            spi.read_register(address, value);
        end
    endtask

    task write_register;
        input [6:0]  address;
        input [31:0] value;
        begin
            spi.write_register(address, value);
        end
    endtask

    reg [31:0] unmasked_causes = (32'd1 << IRQ_LINK_LOST) | (32'd1 << IRQ_CRC_BURST) | (32'd1 << IRQ_STATE_LOST);

    task unmask_link_interrupts;
        begin
            write_register(REG_IRQ_STATUS, 32'hFFFFFFFF);
            check(irq_n === 1'b1, "IRQ_N high while every cause is masked");
            write_register(REG_IRQ_MASK, IRQ_MASK_RESET & ~unmasked_causes);
            #200;
            check(irq_n === 1'b1, "IRQ_N high after clearing and unmasking link causes");
        end
    endtask

    // Wait for IRQ_N, check the cause in IRQ_STATUS and clear it
    task expect_interrupt;
        input integer cause;
        input real    within_ns;
        real start;
        begin
            start = $realtime;
            while (irq_n !== 1'b0 && $realtime - start < within_ns)
                #10;
            check(irq_n === 1'b0, "IRQ_N asserted after the disturbance");
            read_register(REG_IRQ_STATUS, register_value);
            check(register_value[cause] === 1'b1, "IRQ_STATUS shows the expected cause");
            if (register_value[cause] !== 1'b1)
                $display("     IRQ_STATUS %h, bit %0d expected", register_value, cause);
            write_register(REG_IRQ_STATUS, register_value);
            #300;
            read_register(REG_IRQ_STATUS, register_value);
            check(irq_n === 1'b1 || (register_value & unmasked_causes) != 32'd0,
                  "IRQ_N released once every unmasked cause is cleared");
        end
    endtask

    // Wait until the ASIC has put every queued event on the wire at least once
    task wait_sent;
        input real within_ns;
        real start;
        begin
            start = $realtime;
            while ((asic.queue_read != asic.queue_write || asic.training) && $realtime - start < within_ns)
                #50;
        end
    endtask

    // Completion checker

    integer completions_taken = 0;
    integer completions_bad = 0;
    integer completion_read = 0;
    integer latency_count = 0;
    integer latency_over = 0;
    integer latency_bins [0:20];
    real    latency_max = 0.0;
    real    latency_sum = 0.0;
    real    worst_first_bit = 0.0;
    real    worst_frame_start = 0.0;
    real    worst_last_bit = 0.0;
    reg [63:0] worst_completion = 64'd0;
    real    first_completion_time = -1.0;
    real    last_completion_time = 0.0;
    integer matches_seen = 0;
    reg [63:0] taken_word;
    reg        taken_ok;
    real       latency;
    integer    bin;

    initial
        for (bin = 0; bin <= 20; bin = bin + 1)
            latency_bins[bin] = 0;

    // Latency class at the pins. A first-window header is measured only when no
    // search of its engine can still be running as its first bit arrives. We take a
    // search of n entries to hold its engine for n + SEARCH_MARGIN core cycles from
    // its own first bit, and searches of one engine to run one after another.
    // A scenario sets latency_required for a header that must be measured
    // even while a search of its engine may still run.
    reg     latency_covered [0:65535];
    reg     latency_required [0:65535];
    real    search_end [0:3];
    integer classified = 0;
    integer latency_behind_search = 0;
    integer slot_now;
    real    bit_now;

    // Arrival envelope at the pins: a token bucket as deep as the ASIC's,
    // refilled one token per 20 ns
    localparam real ENVELOPE_DEPTH = 1.0 + (ENVELOPE_BURST - 1) * (1.0 - 40.0 / 3.0 / ENVELOPE_PERIOD) + 0.01;
    real    envelope_tokens = ENVELOPE_DEPTH;
    real    envelope_time = 0.0;
    real    envelope_lowest = ENVELOPE_DEPTH;
    real    back_to_back_last = -1.0e9;
    integer back_to_back_run = 0;
    integer back_to_back_longest = 0;

    initial begin
        asic.envelope_depth = ENVELOPE_DEPTH;
        asic.envelope_period = ENVELOPE_PERIOD;
        asic.tokens = ENVELOPE_DEPTH;
    end
    integer envelope_events = 0;
    integer envelope_breaches = 0;

    initial begin
        for (index = 0; index < 65536; index = index + 1) begin
            latency_covered[index] = 1'b0;
            latency_required[index] = 1'b0;
        end
        for (index = 0; index < 4; index = index + 1)
            search_end[index] = 0.0;
    end

    always begin
        #1;
        while (classified < asic.queue_read && asic.event_timed[classified % QUEUE_DEPTH]) begin
            slot_now = classified % QUEUE_DEPTH;
            bit_now = asic.event_bit_time[slot_now];
            if (event_header[slot_now] >= 0) begin
                latency_covered[event_header[slot_now]] = latency_class[event_header[slot_now]]
                                                        && (bit_now >= search_end[event_engine[slot_now]]
                                                            || latency_required[event_header[slot_now]]);
                if (latency_class[event_header[slot_now]] && bit_now < search_end[event_engine[slot_now]]
                    && !latency_required[event_header[slot_now]])
                    latency_behind_search = latency_behind_search + 1;
            end
            if (event_search[slot_now] > 0) begin
                if (search_end[event_engine[slot_now]] < bit_now)
                    search_end[event_engine[slot_now]] = bit_now;
                search_end[event_engine[slot_now]] = search_end[event_engine[slot_now]] + event_search[slot_now] * CORE_NS;
            end
            if (event_completes[slot_now]) begin
                envelope_tokens = envelope_tokens + (bit_now - envelope_time) / ENVELOPE_PERIOD;
                if (envelope_tokens > asic.envelope_depth)
                    envelope_tokens = asic.envelope_depth;
                envelope_time = bit_now;
                envelope_events = envelope_events + 1;
                // One bit time of slack for the serializer's drift against the ASIC's own count
                if (envelope_tokens < 1.0 - BIT_NS / ENVELOPE_PERIOD)
                    envelope_breaches = envelope_breaches + 1;
                envelope_tokens = envelope_tokens - 1.0;
                if (envelope_tokens < envelope_lowest)
                    envelope_lowest = envelope_tokens;
                back_to_back_run = (bit_now - back_to_back_last < 14.0) ? back_to_back_run + 1 : 1;
                back_to_back_last = bit_now;
                if (back_to_back_run > back_to_back_longest)
                    back_to_back_longest = back_to_back_run;
            end
            classified = classified + 1;
        end

        while (completion_read < asic.completion_write) begin
            taken_word = asic.completion_data[completion_read % 65536];
            reference.take(taken_word, taken_ok);
            if (taken_ok) begin
                completions_taken = completions_taken + 1;
            end else begin
                completions_bad = completions_bad + 1;
                if (completions_bad <= 20)
                    $display("FAIL completion %h (type %0d engine %0d status %0d handle %h sequence %h) not expected now",
                             taken_word, taken_word[63:60], taken_word[59:58], taken_word[57:56],
                             taken_word[55:32], taken_word[31:8]);
            end

            if (taken_word[63:60] == 4'd1 || taken_word[63:60] == 4'd2) begin
                matches_seen = matches_seen + 1;
                if (first_completion_time < 0.0)
                    first_completion_time = asic.completion_time[completion_read % 65536];
                last_completion_time = asic.completion_time[completion_read % 65536];
            end

            // Latency of first-window headers sent once
            if (taken_ok && taken_word[63:60] == 4'd1 && latency_covered[taken_word[23:8]]
                && asic.header_sent[taken_word[23:8]] && !asic.header_resent[taken_word[23:8]]) begin
                latency = asic.completion_time[completion_read % 65536] - asic.first_bit_time[taken_word[23:8]];
                if (latency_trace)
                    $display("latency: header %h first bit %0.1f ns, frame start %0.1f ns, %0.1f ns",
                             taken_word[31:8], asic.first_bit_time[taken_word[23:8]],
                             asic.completion_start[completion_read % 65536], latency);
`ifdef TOPTB_PROBES
                if (latency_trace)
                    report_stages(taken_word[23:8], asic.first_bit_time[taken_word[23:8]],
                                  asic.completion_time[completion_read % 65536]);
`endif
                latency_count = latency_count + 1;
                latency_sum = latency_sum + latency;
                bin = $rtoi(latency / 25.0);
                if (bin > 20)
                    bin = 20;
                if (bin < 0)
                    bin = 0;
                latency_bins[bin] = latency_bins[bin] + 1;
                if (latency > latency_limit_ns)
                    latency_over = latency_over + 1;
                if (latency > latency_max) begin
                    latency_max = latency;
                    worst_completion = taken_word;
                    worst_first_bit = asic.first_bit_time[taken_word[23:8]];
                    worst_frame_start = asic.completion_start[completion_read % 65536];
                    worst_last_bit = asic.completion_time[completion_read % 65536];
`ifdef TOPTB_PROBES
                    keep_worst_stages(taken_word[23:8], worst_first_bit, worst_last_bit);
`endif
                end
            end
            completion_read = completion_read + 1;
        end
    end

    // A frame that the transmitter has started must never lack a slot
    integer tx_starved_beats = 0;
`ifdef TOPTB_RTL
    always @(posedge dut.tx_link.clk)
        if (dut.tx_link.starved) begin
            tx_starved_beats = tx_starved_beats + 1;
            if (tx_starved_beats == 1)
                check(1'b0, "transmitter had every slot of a started frame in time");
        end
`endif

    // Read data that misses the capture window reaches the queue managers as
    // unknown bits, so every read record is checked where it leaves the controller.
    integer sram_records_read = 0;
    integer sram_records_unknown = 0;
`ifdef TOPTB_RTL
    always @(posedge dut.clk_core)
        if (dut.sram_controller.response_valid === 1'b1) begin
            sram_records_read = sram_records_read + 1;
            if ((^dut.sram_controller.response) === 1'bx) begin
                sram_records_unknown = sram_records_unknown + 1;
                if (sram_records_unknown == 1)
                    $display("     first SRAM read record with unknown bits at %0.1f ns: %h", $realtime,
                             dut.sram_controller.response);
            end
        end
`endif

    // SRAM controls known, ADV/LD_N and ZZ low
    integer sram_unknown_cycles = 0;
    integer sram_cycles = 0;
    reg     sram_watch = 1'b0;

    always @(posedge sram_clk) if (sram_watch) begin
        sram_cycles = sram_cycles + 1;
        if (sram_ce_n === 1'bx || sram_we_n === 1'bx || sram_oe_n === 1'bx || ^sram_bw_n === 1'bx
            || sram_zz !== 1'b0 || sram_adv_ld_n !== 1'b0)
            sram_unknown_cycles = sram_unknown_cycles + 1;
    end

    // Reports

    task report_latency;
        begin
            if (latency_count > 0) begin
                $display("latency: %0d first-window headers, mean %0.1f ns, max %0.1f ns, %0d over %0.0f ns",
                         latency_count, latency_sum / latency_count, latency_max, latency_over, latency_limit_ns);
                $display("latency: %0d first-window headers left out behind a search of their engine", latency_behind_search);
                $display("latency: worst completion %h", worst_completion);
                $display("latency: worst split: inbound first bit to completion frame start %0.1f ns, completion frame %0.1f ns",
                         worst_frame_start - worst_first_bit, worst_last_bit - worst_frame_start);
`ifdef TOPTB_PROBES
                print_worst_stages;
`endif
                for (bin = 0; bin <= 20; bin = bin + 1)
                    if (latency_bins[bin] != 0)
                        $display("latency: %4.0f to %4.0f ns  %0d", bin * 25.0, (bin == 20) ? 9999.0 : bin * 25.0 + 25.0,
                                 latency_bins[bin]);
            end else begin
                $display("latency: no first-window header was measured");
            end
        end
    endtask

    task finish_run;
        input real drain_ns;
        integer engine;
        real start;
        reg [8*100-1:0] text;
        begin
            wait_sent(drain_ns);
            start = $realtime;
            while ($realtime - start < drain_ns
                   && (reference.outstanding(0) + reference.outstanding(1) + reference.outstanding(2)
                       + reference.outstanding(3)) != 0)
                #100;
            #500;

            check(asic.queue_read == asic.queue_write, "every queued event was sent");
            check(completions_bad == 0, "every completion was expected by the reference");
            for (engine = 0; engine < 4; engine = engine + 1) begin
                $sformat(text, "engine %0d has no expected completion outstanding", engine);
                check(reference.outstanding(engine) == 0, text);
                if (reference.outstanding(engine) != 0) begin
                    $display("     %0d outstanding", reference.outstanding(engine));
                    reference.show_outstanding(engine, 8);
                end
            end
            check(reference.errors == 0, "reference model reported no error");
            if (!outbound_disturbed)
                check(asic.outbound_crc_errors == 0 && asic.outbound_framing_errors == 0
                      && asic.outbound_sequence_errors == 0, "outbound link free of CRC, framing and sequence errors");
            check(asic.outbound_protocol_errors == 0, "outbound frames of defined types only");
            check(tx_starved_beats == 0, "no frame on the outbound link ran out of slots");
            check(asic.acknowledge_backward == 0, "inbound acknowledge never moved backwards");
            check(sram_cycles > 100 && sram_unknown_cycles == 0, "SRAM clock running and every SRAM control known");
            check(sram.unknown_controls == 0 && sram.contention == 0, "SRAM model saw no unknown chip enable and no bus contention");
            check(sram_records_unknown == 0, "every SRAM read record captured with known data");
            if (sram_records_unknown != 0)
                $display("     %0d of %0d read records with unknown bits", sram_records_unknown, sram_records_read);
            check(spi.x_on_miso == 0, "SPI MISO known during every data bit");
            if (latency_checked) begin
                if (envelope_checked)
                    check(envelope_breaches == 0, "ASIC kept the arrival envelope at the pins");
                check(latency_count > 0, "first-window headers were measured");
                $sformat(text, "first-window header latency within %0.0f ns", latency_limit_ns);
                check(latency_over == 0, text);
            end

            $display("traffic: %0d events sent, %0d completions taken, %0d matches, %0d frames sent, %0d replayed",
                     events_sent, completions_taken, matches_seen, asic.frames_sent, asic.replayed_frames);
            $display("link: %0d replays on request, %0d on timer, %0d retrainings, %0d corrupted, %0d dropped, window full for %0d frames",
                     asic.replays_on_request, asic.replays_on_timer, asic.retrainings, asic.frames_corrupted,
                     asic.frames_dropped, asic.window_full_frames);
            $display("outbound: %0d frames accepted, %0d duplicates, %0d CRC errors, %0d framing errors, %0d sequence errors, %0d training",
                     asic.outbound_accepted, asic.outbound_duplicates, asic.outbound_crc_errors,
                     asic.outbound_framing_errors, asic.outbound_sequence_errors, asic.outbound_training_frames);
            $display("envelope: %0d completing events, %0d beyond the envelope, fewest tokens %0.2f",
                     envelope_events, envelope_breaches, envelope_lowest);
            report_latency;
            $display("%0s: %0d passed, %0d failed", scenario, passed, failed);
            $finish;
        end
    endtask

    // Bring-up

    task bring_up;
        real start;
        begin
            reset_n = 1'b0;
            #300;
            reset_n = 1'b1;
            start = $realtime;
            while (asic.training && $realtime - start < 60000.0)
                #100;
            check(!asic.training, "inbound link reported trained after reset");
            if (asic.training) begin
                $display("outbound: %0d training, %0d idle, %0d link-control frames, %0d CRC errors, %0d framing errors",
                         asic.outbound_training_frames, asic.outbound_idle_frames, asic.outbound_control_frames,
                         asic.outbound_crc_errors, asic.outbound_framing_errors);
                $display("%0s: %0d passed, %0d failed", scenario, passed, failed);
                $finish;
            end
            sram_watch = 1'b1;
            read_register(REG_IDENT, register_value);
            check(register_value == IDENT_VALUE, "IDENT reads PTM1");

            // Link and core status right after training, before any traffic
            read_register(REG_LANE_ALIGNED, register_value);
            check(register_value == 32'h001F_FFFF, "LANE_ALIGNED shows every lane aligned");
            if (register_value != 32'h001F_FFFF)
                $display("     LANE_ALIGNED %h", register_value);
            read_register(REG_CORE_STATUS, register_value);
            check(register_value[9:0] <= 10'd4 && register_value[23:16] <= 8'd4 && register_value[31:24] == 8'd0,
                  "CORE_STATUS shows a short buffer, few unacknowledged frames and no overflow or reject");
            if (!(register_value[9:0] <= 10'd4 && register_value[23:16] <= 8'd4 && register_value[31:24] == 8'd0))
                $display("     CORE_STATUS %h", register_value);
            read_register(REG_LINK_ERRORS, register_value);
            check(register_value[0] == 1'b0 && register_value[2] == 1'b0, "LINK_ERRORS shows no overrun and no word error");
            if (register_value != 32'd0)
                $display("     LINK_ERRORS %h", register_value);
        end
    endtask

    // Watchdog
    initial begin
        if ($value$plusargs("timeout_us=%d", timeout_us)) ;
        #(timeout_us * 1000.0);
        failed = failed + 1;
        $display("FAIL run did not finish within %0d us of simulated time", timeout_us);
        $display("%0s: %0d passed, %0d failed", scenario, passed, failed);
        $finish;
    end

`ifdef TOPTB_PROBES
    `include "toptb_probes.vh"
`endif

    // Scenarios

    `include "toptb_scenarios.vh"
    `include "toptb_search_scenarios.vh"
    `include "toptb_spill_scenarios.vh"

endmodule
