// Scenarios for first-window headers behind searches, included in tb_top

    // Checked headers and the case that sent each
    localparam CHECKED_LIMIT = 8192;
    localparam CASE_LIMIT = 16;
    integer        checked_total = 0;
    integer        checked_sequence [0:CHECKED_LIMIT-1];
    integer        checked_case [0:CHECKED_LIMIT-1];
    reg [8*24-1:0] case_name [0:CASE_LIMIT-1];
    integer        case_total = 0;
    reg [8*24-1:0] only_case = "";
    real           search_limit_ns = LATENCY_LIMIT_NS;

    // Planted fault: a limit below the idle latency, which every checked header misses
    task read_search_options;
        begin
            if ($value$plusargs("only=%s", only_case)) ;
            if (plant == "limit")
                search_limit_ns = 150.0;
            latency_checked = 1'b1;
        end
    endtask

    function case_selected;
        input [8*24-1:0] name;
        begin
            case_selected = only_case == "" || only_case == name;
        end
    endfunction

    task start_case;
        input [8*24-1:0] name;
        begin
            case_name[case_total] = name;
            case_total = case_total + 1;
        end
    endtask

    // A header that must meet the limit wherever it falls, counted under the current case
    task send_checked_header;
        input [15:0] context_id;
        input [23:0] source;
        input [31:0] tag;
        begin
            latency_required[header_sequence[15:0]] = 1'b1;
            checked_sequence[checked_total % CHECKED_LIMIT] = header_sequence;
            checked_case[checked_total % CHECKED_LIMIT] = case_total - 1;
            checked_total = checked_total + 1;
            send_header(context_id, source, tag, 2'b00);
        end
    endtask

    // Header for the receive at a list position of the engine, as the reference
    // has it in link order
    task send_header_for;
        input integer engine;
        input integer position;
        input         checked;
        integer slot;
        begin
            slot = engine * 2048 + position;
            if (checked)
                send_checked_header(shadow.posted_context[slot], shadow.posted_source[slot], shadow.posted_tag[slot]);
            else
                send_header(shadow.posted_context[slot], shadow.posted_source[slot], shadow.posted_tag[slot], 2'b00);
        end
    endtask

    // Three first-window headers: the oldest receive, one near the top of the
    // window and the second oldest. All three sat in the window before the case.
    task send_window_headers;
        input integer engine;
        begin
            send_header_for(engine, 0, 1'b1);
            send_header_for(engine, 29, 1'b1);
            send_header_for(engine, 1, 1'b1);
        end
    endtask

    // Poll OCCUPANCY until the engine holds what the reference holds
    task wait_lists;
        input integer engine;
        input real    within_ns;
        real start;
        reg  settled;
        begin
            wait_sent(within_ns);
            start = $realtime;
            settled = 1'b0;
            while (!settled && $realtime - start < within_ns) begin
                read_register(REG_OCCUPANCY_0 + engine, register_value);
                settled = register_value[11:0] == shadow.posted_count[engine]
                          && register_value[31:16] == shadow.stored_count[engine];
                if (!settled)
                    #2000;
            end
            check(settled, "engine lists reached the reference's counts");
            if (!settled)
                $display("     OCCUPANCY_%0d %h, reference %0d posted and %0d stored", engine, register_value,
                         shadow.posted_count[engine], shadow.stored_count[engine]);
            #2000;
        end
    endtask

    // Idle between cases, so that every case starts on a quiet engine with a full window
    task end_case;
        begin
            wait_outstanding_zero(200000.0);
            #3000;
        end
    endtask

    // Latency of every checked header, read back from the completions at the ASIC
    real    case_worst [0:CASE_LIMIT-1];
    integer case_headers [0:CASE_LIMIT-1];
    integer case_measured [0:CASE_LIMIT-1];
    real    checked_worst = 0.0;
    integer checked_worst_case = -1;
    integer checked_measured = 0;

    integer match_completion [0:65535];

    task measure_checked;
        integer k, n, sequence_index, found;
        real    value;
        begin
            for (k = 0; k < CASE_LIMIT; k = k + 1) begin
                case_worst[k] = 0.0;
                case_headers[k] = 0;
                case_measured[k] = 0;
            end
            check(checked_total <= CHECKED_LIMIT && asic.completion_write <= 65536,
                  "every checked header and completion still held for the latency read-back");
            for (n = 0; n < 65536; n = n + 1)
                match_completion[n] = -1;
            for (n = 0; n < asic.completion_write && n < 65536; n = n + 1)
                if (asic.completion_data[n][63:60] == 4'd1)
                    match_completion[asic.completion_data[n][23:8]] = n;
            for (k = 0; k < checked_total && k < CHECKED_LIMIT; k = k + 1) begin
                sequence_index = checked_sequence[k] % 65536;
                found = match_completion[sequence_index];
                case_headers[checked_case[k]] = case_headers[checked_case[k]] + 1;
                if (found >= 0 && latency_class[sequence_index] && asic.header_sent[sequence_index]
                    && !asic.header_resent[sequence_index]) begin
                    value = asic.completion_time[found] - asic.first_bit_time[sequence_index];
                    case_measured[checked_case[k]] = case_measured[checked_case[k]] + 1;
                    checked_measured = checked_measured + 1;
                    if (value > case_worst[checked_case[k]])
                        case_worst[checked_case[k]] = value;
                    if (value > checked_worst) begin
                        checked_worst = value;
                        checked_worst_case = checked_case[k];
                    end
                end else begin
                    $display("     header %h: %0s, %0s, %0s", checked_sequence[k],
                             latency_class[sequence_index] ? "first-window" : "not first-window",
                             found >= 0 ? "matched" : "no match completion",
                             asic.header_resent[sequence_index] ? "resent" : "sent once");
                end
            end
        end
    endtask

    task report_checked;
        input [8*16-1:0] title;
        integer k;
        reg [8*100-1:0] text;
        begin
            measure_checked;
            for (k = 0; k < case_total; k = k + 1) begin
                $display("%0s: case %0s, %0d of %0d headers measured, worst %0.1f ns", title, case_name[k],
                         case_measured[k], case_headers[k], case_worst[k]);
                $sformat(text, "every checked header of case %0s measured", case_name[k]);
                check(case_headers[k] > 0 && case_measured[k] == case_headers[k], text);
                $sformat(text, "first-window headers of case %0s within %0.0f ns", case_name[k], search_limit_ns);
                check(case_worst[k] <= search_limit_ns, text);
            end
            $display("%0s: %0d headers checked behind searches, worst %0.1f ns in case %0s", title,
                     checked_measured, checked_worst,
                     checked_worst_case >= 0 ? case_name[checked_worst_case] : "none");
        end
    endtask

    // First-window headers right behind every kind of event that can wait for
    // a search, in one engine with 300 receives posted and 96 headers stored.
    // The headers are stored while the posted list is empty, so they need no
    // search. Each case starts on an idle engine.
    localparam SEARCHWAIT_STORED = 96;
    localparam SEARCHWAIT_POSTED = 300;

    task scenario_searchwait;
        integer n, engine, fresh;
        reg [15:0] context_id;
        reg [127:0] newest;
        begin
            read_search_options;
            context_id = 16'h0042;
            engine = engine_of_context(context_id);
            fresh = SEARCHWAIT_POSTED;

            // Lists
            for (n = 0; n < SEARCHWAIT_STORED; n = n + 1)
                send_header(context_id, 24'h55, 32'h5000 + n, 2'b00);
            for (n = 0; n < SEARCHWAIT_POSTED; n = n + 1)
                send_post(context_id, 24'h66, 32'h6000 + n, 1'b0, 1'b0, 2'b00);
            wait_lists(engine, 200000.0);

            // A header that takes the last receive, deep in the list
            if (case_selected("miss")) begin
                start_case("miss");
                send_header_for(engine, shadow.posted_count[engine] - 1, 1'b0);
                send_window_headers(engine);
                end_case;
            end

            if (case_selected("two-misses")) begin
                start_case("two-misses");
                send_header_for(engine, shadow.posted_count[engine] - 1, 1'b0);
                send_header_for(engine, shadow.posted_count[engine] - 2, 1'b0);
                send_window_headers(engine);
                end_case;
            end

            // A post for the newest stored header, which scans the whole unexpected list
            if (case_selected("scan")) begin
                start_case("scan");
                newest = shadow.stored_header[engine * UNEXPECTED_CAPACITY + shadow.stored_count[engine] - 1];
                send_post(newest[127:112], newest[111:88], newest[87:56], 1'b0, 1'b0, 2'b00);
                send_window_headers(engine);
                end_case;
            end

            if (case_selected("post-behind-scan")) begin
                start_case("post-behind-scan");
                newest = shadow.stored_header[engine * UNEXPECTED_CAPACITY + shadow.stored_count[engine] - 1];
                send_post(newest[127:112], newest[111:88], newest[87:56], 1'b0, 1'b0, 2'b00);
                send_post(context_id, 24'h66, 32'h6000 + fresh, 1'b0, 1'b0, 2'b00);
                fresh = fresh + 1;
                send_window_headers(engine);
                end_case;
            end

            if (case_selected("post-behind-miss")) begin
                start_case("post-behind-miss");
                send_header_for(engine, shadow.posted_count[engine] - 1, 1'b0);
                send_post(context_id, 24'h66, 32'h6000 + fresh, 1'b0, 1'b0, 2'b00);
                fresh = fresh + 1;
                send_window_headers(engine);
                end_case;
            end

            // A cancel of the receive in the middle of the list
            if (case_selected("cancel")) begin
                start_case("cancel");
                send_cancel(context_id, shadow.posted_handle[engine * 2048 + shadow.posted_count[engine] / 2]);
                send_window_headers(engine);
                end_case;
            end

            if (case_selected("cancel-behind-miss")) begin
                start_case("cancel-behind-miss");
                send_header_for(engine, shadow.posted_count[engine] - 1, 1'b0);
                send_cancel(context_id, shadow.posted_handle[engine * 2048 + shadow.posted_count[engine] / 2]);
                send_window_headers(engine);
                end_case;
            end

            // Resumes outside overflow, alone and waiting behind a miss
            if (case_selected("resume")) begin
                start_case("resume");
                send_event(IN_RESUME, {126'd0, engine[1:0]}, 2'b00);
                send_window_headers(engine);
                end_case;
            end

            if (case_selected("resume-behind-miss")) begin
                start_case("resume-behind-miss");
                send_header_for(engine, shadow.posted_count[engine] - 1, 1'b0);
                send_event(IN_RESUME, {126'd0, engine[1:0]}, 2'b00);
                send_window_headers(engine);
                end_case;
            end

            check(case_total > 0, "searchwait case name is known");
            check_occupancy;
            report_checked("searchwait");
        end
    endtask

    // Review row E2 at the pins: 2,000 receives, a header that matches none of
    // them, then a header for receive 1 and one for receive 33, which the
    // first makes one of the first 32 live entries
    localparam REFILL_POSTED = 2000;

    task scenario_refillsearch;
        integer n, engine;
        reg [15:0] context_id;
        begin
            read_search_options;
            context_id = 16'h0042;
            engine = engine_of_context(context_id);

            for (n = 0; n < REFILL_POSTED; n = n + 1)
                send_post(context_id, 24'h77, 32'h8000 + n, 1'b0, 1'b0, 2'b00);
            wait_lists(engine, 400000.0);

            send_header(context_id, 24'h77, 32'hFFFF0000, 2'b00);
            start_case("window-hit");
            send_header_for(engine, 0, 1'b1);
            start_case("new-32nd-entry");
            send_header_for(engine, 31, 1'b1);
            wait_outstanding_zero(200000.0);
            #2000;

            check(shadow.stored_count[engine] == 1, "the searching header matched nothing and was stored");
            wait_lists(engine, 50000.0);
            report_checked("refillsearch");
        end
    endtask

    // Review row E3 at the pins: the rated load over the four engines, where
    // the searching engine's headers take the oldest of 2,000 standing
    // receives and its posts go to the tail, and a header that matches none of
    // them searches the whole list about 8 us into the load.
    localparam LONG_POSTED = 2000;
    localparam LONG_PAIRS = 2048;
    localparam LONG_SEARCH_PAIR = 256;
    localparam real LONG_GAP_NS = 1000.0;

    real    engine_first [0:3];
    real    engine_last [0:3];
    real    engine_gap [0:3];
    real    engine_worst [0:3];
    integer engine_matches [0:3];

    task scenario_longsearch;
        integer pair, n, engine, searching, taken, appended, sent_per_engine, sequence_index;
        real start, pair_ns, rate, target, previous, value;
        reg [15:0] context_id;
        reg [15:0] long_context;
        reg [63:0] word;
        reg [8*100-1:0] text;
        begin
            read_search_options;
            long_context = 16'h0042;
            searching = engine_of_context(long_context);
            target = (plant == "rate") ? 10.0 * RATED_MATCHES / 4.0 : RATED_MATCHES / 4.0;

            for (n = 0; n < LONG_POSTED; n = n + 1)
                send_post(long_context, 24'h9, 32'h70000000 + n, 1'b0, 1'b0, 2'b00);
            wait_lists(searching, 400000.0);

            start_case("rated-load");
            pair_ns = 1000.0 / RATED_MATCHES;
            taken = 0;
            appended = LONG_POSTED;
            start = $realtime;
            for (pair = 0; pair < LONG_PAIRS; pair = pair + 1) begin
                if ($realtime < start + pair * pair_ns)
                    #(start + pair * pair_ns - $realtime);
                if (pair == LONG_SEARCH_PAIR)
                    send_header(long_context, 24'h9, 32'h0BAD0000, 2'b00);
                context_id = (pair % 4 == 0) ? long_context : contexts[pair % 4 - 1];
                if (context_id == long_context) begin
                    send_post(long_context, 24'h9, 32'h70000000 + appended, 1'b0, 1'b0, 2'b00);
                    send_checked_header(long_context, 24'h9, 32'h70000000 + taken);
                    appended = appended + 1;
                    taken = taken + 1;
                end else begin
                    send_post(context_id, 24'h9, pair, 1'b0, 1'b0, 2'b00);
                    send_checked_header(context_id, 24'h9, pair);
                end
                if (asic.queue_write - asic.queue_read > 64) begin
                    check(1'b0, "ASIC kept up with the offered load (queue under 64 events)");
                    pair = LONG_PAIRS;
                end
            end
            wait_outstanding_zero(200000.0);
            #2000;

            // Rate and longest pause of each engine at the pins
            for (engine = 0; engine < 4; engine = engine + 1) begin
                engine_first[engine] = -1.0;
                engine_last[engine] = 0.0;
                engine_gap[engine] = 0.0;
                engine_worst[engine] = 0.0;
                engine_matches[engine] = 0;
            end
            for (n = 0; n < asic.completion_write && n < 65536; n = n + 1) begin
                word = asic.completion_data[n];
                if (word[63:60] == 4'd1) begin
                    engine = word[59:58];
                    previous = engine_last[engine];
                    engine_last[engine] = asic.completion_time[n];
                    if (engine_first[engine] < 0.0)
                        engine_first[engine] = asic.completion_time[n];
                    else if (engine_last[engine] - previous > engine_gap[engine])
                        engine_gap[engine] = engine_last[engine] - previous;
                    engine_matches[engine] = engine_matches[engine] + 1;
                    sequence_index = word[23:8];
                    if (latency_required[sequence_index] && latency_class[sequence_index]
                        && !asic.header_resent[sequence_index]) begin
                        value = asic.completion_time[n] - asic.first_bit_time[sequence_index];
                        if (value > engine_worst[engine])
                            engine_worst[engine] = value;
                    end
                end
            end
            sent_per_engine = LONG_PAIRS / 4;
            for (engine = 0; engine < 4; engine = engine + 1) begin
                rate = (engine_matches[engine] > 1)
                     ? (engine_matches[engine] - 1) * 1000.0 / (engine_last[engine] - engine_first[engine]) : 0.0;
                $display("longsearch: engine %0d, %0d matches, %0.2f M matches/s, longest pause %0.1f ns, worst header %0.1f ns",
                         engine, engine_matches[engine], rate, engine_gap[engine], engine_worst[engine]);
                $sformat(text, "engine %0d kept its share of the rated load (%0.1f M matches/s)", engine, target);
                check(engine_matches[engine] == sent_per_engine && rate >= 0.99 * target, text);
            end
            $display("longsearch: engine %0d holds the searching header", searching);
            $sformat(text, "searching engine %0d took events during the search (no pause over %0.0f ns)",
                     searching, LONG_GAP_NS);
            check(engine_gap[searching] <= LONG_GAP_NS, text);
            check(shadow.stored_count[searching] == 1, "the searching header matched nothing and was stored");
            check_occupancy;
            report_checked("longsearch");
        end
    endtask
