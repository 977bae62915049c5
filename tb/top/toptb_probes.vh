// Stage time stamps inside tm_top, indexed like the pin stamps by header sequence

    real rx_written_time [0:65535];
    real core_read_time  [0:65535];
    real engine_out_time [0:65535];
    real arbiter_written_time [0:65535];
    real tx_read_time    [0:65535];
    reg  outbound_write_completions = 1'b0;
    reg  outbound_read_completions = 1'b0;

    always @(posedge dut.inbound_fifo.wr_clk)
        if (dut.inbound_fifo.wr_valid && dut.inbound_fifo.wr_ready && dut.inbound_fifo.wr_data[143:140] == IN_HEADER)
            rx_written_time[dut.inbound_fifo.wr_data[47:32]] = $realtime;

    always @(posedge dut.inbound_fifo.rd_clk)
        if (dut.inbound_fifo.rd_valid && dut.inbound_fifo.rd_ready && dut.inbound_fifo.rd_data[143:140] == IN_HEADER)
            core_read_time[dut.inbound_fifo.rd_data[47:32]] = $realtime;

    // A match on arrival leaves its engine when the arbiter takes it
    integer probe_engine;

    always @(posedge dut.arbiter.clk)
        for (probe_engine = 0; probe_engine < 4; probe_engine = probe_engine + 1)
            if (dut.arbiter.completion_valid[probe_engine] && dut.arbiter.completion_ready[probe_engine]
                && dut.arbiter.completion[64 * probe_engine + 60 +: 4] == 4'd1)
                engine_out_time[dut.arbiter.completion[64 * probe_engine + 8 +: 16]] = $realtime;

    // Slots of a completion frame: the start word carries the first, and
    // slot words follow it
    always @(posedge dut.outbound_fifo.wr_clk)
        if (dut.outbound_fifo.wr_valid && dut.outbound_fifo.wr_ready) begin
            if (dut.outbound_fifo.wr_data[87])
                outbound_write_completions = dut.outbound_fifo.wr_data[79:76] == OUT_COMPLETIONS;
            if (outbound_write_completions && dut.outbound_fifo.wr_data[63:60] == 4'd1)
                arbiter_written_time[dut.outbound_fifo.wr_data[23:8]] = $realtime;
        end

    always @(posedge dut.outbound_fifo.rd_clk)
        if (dut.outbound_fifo.rd_valid && dut.outbound_fifo.rd_ready) begin
            if (dut.outbound_fifo.rd_data[87])
                outbound_read_completions = dut.outbound_fifo.rd_data[79:76] == OUT_COMPLETIONS;
            if (outbound_read_completions && dut.outbound_fifo.rd_data[63:60] == 4'd1)
                tx_read_time[dut.outbound_fifo.rd_data[23:8]] = $realtime;
        end

    // The worst header's stages are kept when it is found, because a run of
    // more than 65,536 headers reuses the stamps before the end of the run.
    real worst_stage [0:5];

    task stages_of;
        input [15:0] index;
        input real   first_bit;
        input real   last_bit;
        output real  pins_to_fifo, crossing, engine, arbiter, outbound, transmitter;
        begin
            pins_to_fifo = rx_written_time[index] - first_bit;
            crossing = core_read_time[index] - rx_written_time[index];
            engine = engine_out_time[index] - core_read_time[index];
            arbiter = arbiter_written_time[index] - engine_out_time[index];
            outbound = tx_read_time[index] - arbiter_written_time[index];
            transmitter = last_bit - tx_read_time[index];
        end
    endtask

    task keep_worst_stages;
        input [15:0] index;
        input real   first_bit;
        input real   last_bit;
        begin
            stages_of(index, first_bit, last_bit, worst_stage[0], worst_stage[1], worst_stage[2],
                      worst_stage[3], worst_stage[4], worst_stage[5]);
        end
    endtask

    task print_stages;
        input [8*5-1:0] label;
        input real pins_to_fifo, crossing, engine, arbiter, outbound, transmitter;
        begin
            $display("latency: %0s stages: pins to inbound FIFO %0.1f ns, crossing %0.1f ns, dispatcher and engine %0.1f ns, arbiter %0.1f ns, outbound crossing %0.1f ns, transmitter to last bit %0.1f ns",
                     label, pins_to_fifo, crossing, engine, arbiter, outbound, transmitter);
        end
    endtask

    task print_worst_stages;
        begin
            print_stages("worst", worst_stage[0], worst_stage[1], worst_stage[2], worst_stage[3], worst_stage[4],
                         worst_stage[5]);
        end
    endtask

    task report_stages;
        input [15:0] index;
        input real   first_bit;
        input real   last_bit;
        real pins_to_fifo, crossing, engine, arbiter, outbound, transmitter;
        begin
            stages_of(index, first_bit, last_bit, pins_to_fifo, crossing, engine, arbiter, outbound, transmitter);
            print_stages("this", pins_to_fifo, crossing, engine, arbiter, outbound, transmitter);
            $display("latency: this left its engine at %0.1f ns", engine_out_time[index]);
        end
    endtask
