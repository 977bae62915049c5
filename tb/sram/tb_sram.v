// Testbench of tm_sram_controller with a pipelined SRAM model and four queue manager models
`timescale 1ns/1ps
module tb_sram;

    parameter integer SEED = 1;
    parameter integer CORNER = 0;
    parameter real    CAPTURE_PHASE = 6.0;
    parameter integer SCALE = 4;
    parameter real    EFFICIENCY_TARGET = 0.70;

    localparam real CORE_PERIOD = 11.111;
    localparam real SRAM_PERIOD = 8.0;

    // Pin and board delays of the corner (slow 0, fast 1), from the timing budget
    localparam real T_CLOCK_OUT = (CORNER != 0) ? 1.5 : 3.0;
    localparam real T_OUT       = (CORNER != 0) ? 2.0 : 2.5;
    localparam real T_BOARD     = (CORNER != 0) ? 0.3 : 0.6;
    localparam real T_IN        = (CORNER != 0) ? 0.8 : 1.5;
    localparam real T_SU_IN     = 0.3;
    localparam real T_H_IN      = 0.3;

    localparam integer ENTRIES = 128;
    localparam integer RECORDS = 64;
    localparam integer OUTSTANDING = 48;

    integer passed = 0;
    integer failed = 0;
    integer seed;

    task fail;
        input [8*80-1:0] text;
        begin
            failed = failed + 1;
            if (failed <= 40)
                $display("FAIL %0s at %0t", text, $time);
        end
    endtask

    // Clocks and resets

    reg clk_core = 1'b0;
    reg clk_sram = 1'b0;
    reg clk_sram_capture = 1'b0;
    reg rst_core = 1'b1;
    reg rst_sram = 1'b1;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;

    initial begin
        #(1.3);
        forever #(SRAM_PERIOD / 2) clk_sram = ~clk_sram;
    end

    // The capture clock has its own generator rather than a delayed copy of
    // clk_sram. Its phase is longer than half a period, and Verilator gives
    // a pending intra-assignment delay the value of the latest execution of
    // the statement, which inverted the copy and moved the phase to 2 ns.
    // Every delay line below is shorter than the spacing of its input edges.
    initial begin
        #(1.3 + CAPTURE_PHASE);
        forever #(SRAM_PERIOD / 2) clk_sram_capture = ~clk_sram_capture;
    end

    // Controller

    reg  [3:0]   request_valid = 4'b0;
    wire [3:0]   request_ready;
    reg  [3:0]   request_write = 4'b0;
    reg  [59:0]  request_index = 60'b0;
    reg  [3:0]   request_epoch = 4'b0;
    reg  [575:0] request_data = 576'b0;
    wire [3:0]   response_valid;
    wire [59:0]  response_index;
    wire [3:0]   response_epoch;
    wire [575:0] response_data;
    wire         restart;

    wire        sram_clk;
    wire [18:0] sram_address;
    wire [35:0] sram_data_out;
    wire [35:0] sram_data_oe_n;
    wire [35:0] sram_data_in;
    wire [3:0]  sram_bw_n;
    wire        sram_ce_n;
    wire        sram_we_n;
    wire        sram_oe_n;
    wire        sram_adv_ld_n;
    wire        sram_zz;
    wire        status_word;
    wire        status_burst;
    wire        status_turnaround;

    tm_sram_controller dut (
        .clk_core             (clk_core),
        .rst_core             (rst_core),
        .clk_sram             (clk_sram),
        .clk_sram_capture     (clk_sram_capture),
        .rst_sram             (rst_sram),
        .spill_request_valid  (request_valid),
        .spill_request_ready  (request_ready),
        .spill_request_write  (request_write),
        .spill_request_index  (request_index),
        .spill_request_epoch  (request_epoch),
        .spill_request_data   (request_data),
        .spill_response_valid (response_valid),
        .spill_response_index (response_index),
        .spill_response_epoch (response_epoch),
        .spill_response_data  (response_data),
        .spill_restart        (restart),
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
        .status_word          (status_word),
        .status_burst         (status_burst),
        .status_turnaround    (status_turnaround)
    );

    // Board: FPGA pin delays, traces and the SRAM

    reg        clock_at_sram = 1'b0;
    reg [18:0] address_at_sram;
    reg        ce_n_at_sram = 1'b1;
    reg        we_n_at_sram = 1'b1;
    reg        oe_n_at_sram = 1'b1;
    reg [3:0]  bw_n_at_sram = 4'hf;
    reg        adv_ld_n_at_sram = 1'b0;
    reg        zz_at_sram = 1'b0;
    reg        fpga_drive_pin = 1'b0;
    reg [35:0] fpga_data_pin;
    reg        fpga_drive_sram = 1'b0;
    reg [35:0] fpga_data_sram;
    reg        sram_drive_fpga = 1'b0;
    reg [35:0] sram_q_fpga;
    reg [35:0] data_in_delayed;
    reg        check_enable = 1'b0;

    wire        sram_drive;
    wire [35:0] sram_q;

    always @(sram_clk) clock_at_sram <= #(T_CLOCK_OUT + T_BOARD) sram_clk;
    always @(sram_address) address_at_sram <= #(T_OUT + T_BOARD) sram_address;
    always @(sram_ce_n) ce_n_at_sram <= #(T_OUT + T_BOARD) sram_ce_n;
    always @(sram_we_n) we_n_at_sram <= #(T_OUT + T_BOARD) sram_we_n;
    always @(sram_oe_n) oe_n_at_sram <= #(T_OUT + T_BOARD) sram_oe_n;
    always @(sram_bw_n) bw_n_at_sram <= #(T_OUT + T_BOARD) sram_bw_n;
    always @(sram_adv_ld_n) adv_ld_n_at_sram <= #(T_OUT + T_BOARD) sram_adv_ld_n;
    always @(sram_zz) zz_at_sram <= #(T_OUT + T_BOARD) sram_zz;

    always @(sram_data_oe_n[0]) fpga_drive_pin <= #(T_OUT) (sram_data_oe_n[0] === 1'b0);
    always @(sram_data_out) fpga_data_pin <= #(T_OUT) sram_data_out;
    always @(fpga_drive_pin) fpga_drive_sram <= #(T_BOARD) fpga_drive_pin;
    always @(fpga_data_pin) fpga_data_sram <= #(T_BOARD) fpga_data_pin;
    always @(sram_drive) sram_drive_fpga <= #(T_BOARD) sram_drive;
    always @(sram_q) sram_q_fpga <= #(T_BOARD) sram_q;

    wire [35:0] bus_at_sram = fpga_drive_sram ? fpga_data_sram : 36'bz;
    wire [35:0] bus_at_fpga = sram_drive_fpga ? sram_q_fpga : (fpga_drive_pin ? fpga_data_pin : 36'bz);

    always @(bus_at_fpga) data_in_delayed <= #(T_IN) bus_at_fpga;
    assign sram_data_in = data_in_delayed;

    tb_sram_model sram (
        .clk          (clock_at_sram),
        .address      (address_at_sram),
        .ce_n         (ce_n_at_sram),
        .we_n         (we_n_at_sram),
        .oe_n         (oe_n_at_sram),
        .bw_n         (bw_n_at_sram),
        .adv_ld_n     (adv_ld_n_at_sram),
        .zz           (zz_at_sram),
        .data_in      (bus_at_sram),
        .check_enable (check_enable),
        .drive        (sram_drive),
        .q            (sram_q)
    );

    // Every data pin must follow pin 0, which the board model uses
    always @(sram_data_oe_n)
        if (check_enable && sram_data_oe_n !== {36{sram_data_oe_n[0]}})
            fail("pins: data output enables differ");

    // Bus contention, seen at either end of the traces
    integer contention_reports = 0;

    always @(fpga_drive_pin or sram_drive_fpga or fpga_drive_sram or sram_drive) begin
        if (check_enable && ((fpga_drive_pin && sram_drive_fpga) || (fpga_drive_sram && sram_drive))) begin
            contention_reports = contention_reports + 1;
            fail("sram timing: bus contention");
        end
    end

    integer undriven_seen = 0;
    integer undriven_window = 0;

    // Read capture window at the FPGA input register
    // A reset cuts reads short and drops their data, so the window is not
    // checked around one.
    // As in the SRAM model, hold is judged T_H_IN after the edge and setup
    // skips a change made at the time of the edge, so that the order of two
    // events at one time cannot hide a violation.
    realtime last_input_change = -100.0;
    realtime earlier_input_change = -100.0;
    realtime last_checked_change = -100.0;
    reg      input_known = 1'b0;

    always @(sram_data_in) begin
        if (check_enable && undriven_window == 0 && input_known)
            last_checked_change = $realtime;
        if ($realtime != last_input_change)
            earlier_input_change = last_input_change;
        last_input_change = $realtime;
        input_known = (^sram_data_in) !== 1'bx;
    end

    always @(posedge clk_sram_capture) begin : capture_checks
        realtime edge_time;
        realtime settled;
        edge_time = $realtime;
        settled = $realtime - (last_input_change == $realtime ? earlier_input_change : last_input_change);
        if (check_enable && undriven_window == 0 && sram_drive_fpga && input_known && settled < T_SU_IN)
            fail("capture timing: input setup");
        #(T_H_IN);
        if (last_checked_change >= edge_time && last_checked_change - edge_time < T_H_IN)
            fail("capture timing: input hold");
    end

    // Queue manager models
    // Each port keeps its requests in order in a ring. Entries from head to
    // send have been accepted, entries from send to tail wait. A read
    // response completes the oldest accepted read and everything before it.

    reg          entry_write  [0:4*ENTRIES-1];
    reg  [5:0]   entry_record [0:4*ENTRIES-1];
    reg  [143:0] entry_data   [0:4*ENTRIES-1];
    reg  [143:0] shadow       [0:4*RECORDS-1];
    reg          known        [0:4*RECORDS-1];

    integer head [0:3];
    integer send [0:3];
    integer tail [0:3];
    integer goal [0:3];
    integer made [0:3];
    integer run_left [0:3];
    reg     run_write [0:3];
    reg     epoch [0:3];
    integer first_entry [0:3];
    reg     await_first [0:3];
    integer firsts_checked = 0;

    integer responses = 0;
    integer reissues = 0;
    integer load_percent = 100;
    reg     bursty = 1'b0;
    integer port, x, slot, record, tries;
    reg     found;
    reg [143:0] value;
    integer last_progress = 0;
    integer core_cycles = 0;
    integer sram_reset_cycles = 0;

    function [14:0] index_of;
        input integer port_number;
        input [5:0] record_number;
        reg [31:0] product;
        begin
            product = record_number * 4099 + port_number * 777;
            index_of = product[14:0];
        end
    endfunction

    function [143:0] random_record;
        input integer dummy;
        begin
            random_record = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
        end
    endfunction

    task reset_port;
        input integer port_number;
        integer r;
        begin
            head[port_number] = 0;
            send[port_number] = 0;
            tail[port_number] = 0;
            run_left[port_number] = 0;
            run_write[port_number] = 1'b1;
            epoch[port_number] = 1'b0;
            await_first[port_number] = 1'b0;
            first_entry[port_number] = -1;
            for (r = 0; r < RECORDS; r = r + 1)
                known[port_number * RECORDS + r] = 1'b0;
        end
    endtask

    // New request at the tail, reads only of records already written
    task generate_request;
        input integer port_number;
        reg write;
        integer r, attempt;
        begin
            if (bursty) begin
                if (run_left[port_number] == 0) begin
                    run_write[port_number] = $random(seed) & 1;
                    run_left[port_number] = 4 + ($random(seed) & 7);
                end
                write = run_write[port_number];
                run_left[port_number] = run_left[port_number] - 1;
            end else begin
                write = $random(seed) & 1;
            end

            // A goal reached, or a full ring, with writes pending gets a read,
            // because only a read response completes the writes before it
            if (made[port_number] >= goal[port_number]
                    || tail[port_number] - head[port_number] >= OUTSTANDING - 1)
                write = 1'b0;

            r = $unsigned($random(seed)) % RECORDS;
            if (!write) begin
                attempt = 0;
                while (!known[port_number * RECORDS + r] && attempt < 200) begin
                    r = $unsigned($random(seed)) % RECORDS;
                    attempt = attempt + 1;
                end
                if (!known[port_number * RECORDS + r])
                    write = 1'b1;
            end

            slot = port_number * ENTRIES + tail[port_number] % ENTRIES;
            entry_write[slot] = write;
            entry_record[slot] = r;
            if (write) begin
                value = random_record(0);
                shadow[port_number * RECORDS + r] = value;
                known[port_number * RECORDS + r] = 1'b1;
            end
            entry_data[slot] = shadow[port_number * RECORDS + r];
            tail[port_number] = tail[port_number] + 1;
            made[port_number] = made[port_number] + 1;
        end
    endtask

    // The last entry of a finished port must be a read, so that it completes
    function needs_request;
        input integer port_number;
        begin
            if (tail[port_number] - head[port_number] >= OUTSTANDING)
                needs_request = 1'b0;
            else if (tail[port_number] - head[port_number] == OUTSTANDING - 1)
                needs_request = entry_write[port_number * ENTRIES + (tail[port_number] - 1) % ENTRIES];
            else if (made[port_number] < goal[port_number])
                needs_request = 1'b1;
            else if (tail[port_number] > head[port_number])
                needs_request = entry_write[port_number * ENTRIES + (tail[port_number] - 1) % ENTRIES];
            else
                needs_request = 1'b0;
        end
    endfunction

    reg core_reset_seen = 1'b1;

    always @(posedge clk_core) begin
        core_cycles = core_cycles + 1;

        // A core reset clears the queue managers, which then start afresh
        if (rst_core)
            for (port = 0; port < 4; port = port + 1)
                reset_port(port);
        if (core_reset_seen && !rst_core)
            for (port = 0; port < 4; port = port + 1)
                await_first[port] = 1'b1;
        core_reset_seen = rst_core;

        if (rst_sram)
            sram_reset_cycles = sram_reset_cycles + 1;
        else
            sram_reset_cycles = 0;

        // Ready while a domain is in reset
        if (rst_core && |request_ready)
            fail("reset: request ready during a core reset");
        if (sram_reset_cycles > 4 && |request_ready)
            fail("reset: request ready during an sram reset");

        for (port = 0; port < 4; port = port + 1) begin
            // Responses
            if (response_valid[port]) begin
                responses = responses + 1;
                if (response_epoch[port] !== epoch[port]) begin
                    fail("epoch: response with a stale epoch");
                end else begin
                    found = 1'b0;
                    for (x = head[port]; x < send[port] && !found; x = x + 1) begin
                        slot = port * ENTRIES + x % ENTRIES;
                        if (!entry_write[slot]) begin
                            found = 1'b1;
                            if (response_index[port * 15 +: 15] !== index_of(port, entry_record[slot]))
                                fail("order: response index is not that of the oldest read");
                            else if (response_data[port * 144 +: 144] !== entry_data[slot])
                                fail("data: read does not return the last data written");
                            else
                                passed = passed + 1;
                            head[port] = x + 1;
                            last_progress = core_cycles;
                        end
                    end
                    if (!found)
                        fail("order: response with no outstanding read");
                end
            end

            // Transfers
            if (request_valid[port] && request_ready[port]) begin
                if (await_first[port]) begin
                    first_entry[port] = send[port];
                    await_first[port] = 1'b0;
                end
                send[port] = send[port] + 1;
                last_progress = core_cycles;
            end else if (request_ready[port] && await_first[port]) begin
                fail("reset: no request waiting in the first ready cycle");
                await_first[port] = 1'b0;
            end
        end

        // Restart after an sram reset: new epoch, everything not complete again
        if (restart) begin
            for (port = 0; port < 4; port = port + 1) begin
                epoch[port] = ~epoch[port];
                reissues = reissues + send[port] - head[port];
                send[port] = head[port];
                await_first[port] = 1'b1;
            end
        end

        // Requests for the next cycle
        for (port = 0; port < 4; port = port + 1) begin
            if (needs_request(port))
                generate_request(port);
            slot = port * ENTRIES + send[port] % ENTRIES;
            request_valid[port] <= send[port] != tail[port]
                                 && ($unsigned($random(seed)) % 100 < load_percent || rst_core || rst_sram);
            request_write[port] <= entry_write[slot];
            request_index[port * 15 +: 15] <= index_of(port, entry_record[slot]);
            request_epoch[port] <= epoch[port];
            request_data[port * 144 +: 144] <= entry_write[slot] ? entry_data[slot] : random_record(0);
        end
    end

    // Status pulses against the commands seen by the SRAM

    integer status_words = 0;
    integer status_bursts = 0;
    integer status_turnarounds = 0;

    always @(posedge clk_sram) begin
        if (check_enable) begin
            status_words = status_words + status_word;
            status_bursts = status_bursts + status_burst;
            status_turnarounds = status_turnarounds + status_turnaround;
        end

        // An undriven write is only allowed around an sram or core reset
        if (sram.undriven_writes != undriven_seen) begin
            if (undriven_window == 0)
                fail("sram timing: write data not driven outside a reset");
            undriven_seen = sram.undriven_writes;
        end
        if (rst_sram || rst_core)
            undriven_window = 12;
        else if (undriven_window > 0)
            undriven_window = undriven_window - 1;
    end

    // Phases

    task start_phase;
        input integer count;
        input integer percent;
        input         burst_mode;
        begin
            load_percent = percent;
            bursty = burst_mode;
            for (port = 0; port < 4; port = port + 1)
                goal[port] = made[port] + count;
        end
    endtask

    task wait_done;
        input [8*40-1:0] name;
        integer p;
        reg done;
        begin
            done = 1'b0;
            while (!done) begin
                @(posedge clk_core);
                done = 1'b1;
                for (p = 0; p < 4; p = p + 1)
                    if (made[p] < goal[p] || head[p] != tail[p])
                        done = 1'b0;
                if (core_cycles - last_progress > 20000) begin
                    fail("complete: no progress for 20000 core cycles");
                    $display("%0s stalled, head %0d %0d %0d %0d tail %0d %0d %0d %0d", name,
                             head[0], head[1], head[2], head[3], tail[0], tail[1], tail[2], tail[3]);
                    done = 1'b1;
                end
            end
            passed = passed + 1;
        end
    endtask

    task check_firsts;
        integer p;
        begin
            for (p = 0; p < 4; p = p + 1) begin
                if (await_first[p] || first_entry[p] < 0) begin
                    fail("reset: no transfer in the first ready cycle after the reset");
                end else if (head[p] <= first_entry[p]) begin
                    fail("reset: request taken in the first cycle after the reset never completed");
                end else begin
                    passed = passed + 1;
                    firsts_checked = firsts_checked + 1;
                end
                first_entry[p] = -1;
            end
        end
    endtask

    integer start_commands, start_edges, start_bursts, start_empty, end_commands, end_edges, end_bursts;
    integer fifo_empty_cycles = 0;
    real    efficiency, burst_records;

    // Time limit, far beyond the longest normal run
    initial begin
        #(SCALE * 2000000.0);
        fail("complete: time limit reached");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    always @(posedge clk_sram)
        if (!dut.head_valid)
            fifo_empty_cycles = fifo_empty_cycles + 1;

    // Set the seed here, not in its declaration. Verilator takes the seed
    // argument of $random for a write only and drops the initializer as a
    // dead store, so every seed would run as seed 0.
    initial begin
        seed = SEED;
        for (port = 0; port < 4; port = port + 1) begin
            reset_port(port);
            made[port] = 0;
            goal[port] = 0;
        end

        // Power-up reset, both domains
        repeat (20) @(posedge clk_core);
        @(posedge clk_sram);
        rst_sram <= 1'b0;
        start_phase(150 * SCALE, 35, 1'b0);
        repeat (4) @(posedge clk_core);
        rst_core <= 1'b0;
        repeat (10) @(posedge clk_sram);
        check_enable = 1'b1;

        // Light random traffic, first transfers straight after the reset
        wait_done("light");
        check_firsts;

        // Full load in bursts, efficiency over the middle of the run
        start_phase(500 * SCALE, 100, 1'b1);
        repeat (400) @(posedge clk_sram);
        start_commands = sram.commands;
        start_edges = sram.edges;
        start_bursts = sram.burst_starts;
        start_empty = fifo_empty_cycles;
        while (made[0] < goal[0] && made[1] < goal[1] && made[2] < goal[2] && made[3] < goal[3]
               && core_cycles - last_progress <= 20000)
            @(posedge clk_core);
        end_commands = sram.commands;
        end_edges = sram.edges;
        end_bursts = sram.burst_starts;
        efficiency = (end_commands - start_commands) * 1.0 / (end_edges - start_edges);
        burst_records = (end_commands - start_commands) / 4.0 / (end_bursts - start_bursts);
        $display("efficiency: %0d words in %0d cycles, %0.3f words per cycle, %0.1f records per burst, request FIFO empty %0d cycles",
                 end_commands - start_commands, end_edges - start_edges, efficiency, burst_records,
                 fifo_empty_cycles - start_empty);
        if (efficiency < EFFICIENCY_TARGET)
            fail("efficiency: below the target at full load");
        else
            passed = passed + 1;
        wait_done("full load");

        // sram reset alone in mid-traffic
        start_phase(250 * SCALE, 100, 1'b1);
        repeat (300 + ($unsigned($random(seed)) % 64)) @(posedge clk_sram);
        #(1.7);
        rst_sram <= 1'b1;
        repeat (40) @(posedge clk_sram);
        rst_sram <= 1'b0;
        tries = 0;
        while (restart !== 1'b1 && tries < 2000) begin
            @(posedge clk_core);
            tries = tries + 1;
        end
        if (restart !== 1'b1)
            fail("reset: no restart pulse after the sram reset");
        wait_done("sram reset");
        check_firsts;
        $display("sram reset: %0d requests issued again", reissues);
        if (reissues == 0)
            fail("reset: nothing was outstanding at the sram reset");
        else
            passed = passed + 1;

        // core reset alone in mid-traffic, the queue managers start afresh
        start_phase(250 * SCALE, 100, 1'b1);
        repeat (200 + ($unsigned($random(seed)) % 64)) @(posedge clk_core);
        rst_core <= 1'b1;
        repeat (20) @(posedge clk_core);
        start_phase(150 * SCALE, 100, 1'b1);
        rst_core <= 1'b0;
        wait_done("core reset");
        check_firsts;

        // Final counts
        repeat (50) @(posedge clk_sram);
        if (status_words !== sram.commands)
            fail("status: word pulses differ from SRAM commands");
        else
            passed = passed + 1;
        if (status_bursts !== sram.burst_starts)
            fail("status: burst pulses differ from SRAM burst starts");
        else
            passed = passed + 1;
        if (status_turnarounds == 0)
            fail("status: no turnaround pulse in a run with both directions");
        else
            passed = passed + 1;
        failed = failed + sram.failures;

        $display("words %0d (reads %0d, writes %0d), bursts %0d, turnarounds %0d, responses %0d, first transfers after reset %0d",
                 sram.commands, sram.reads, sram.writes, status_bursts, status_turnarounds, responses, firsts_checked);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
