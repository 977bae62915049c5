// Stage time stamps inside tm_top, indexed like the pin stamps by header sequence

    real rx_written_time [0:65535];
    real core_read_time  [0:65535];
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

    // Slot words follow a head word whose type says completions
    always @(posedge dut.outbound_fifo.wr_clk)
        if (dut.outbound_fifo.wr_valid && dut.outbound_fifo.wr_ready) begin
            if (dut.outbound_fifo.wr_data[71])
                outbound_write_completions = dut.outbound_fifo.wr_data[63:60] == OUT_COMPLETIONS;
            else if (outbound_write_completions && dut.outbound_fifo.wr_data[63:60] == 4'd1)
                arbiter_written_time[dut.outbound_fifo.wr_data[23:8]] = $realtime;
        end

    always @(posedge dut.outbound_fifo.rd_clk)
        if (dut.outbound_fifo.rd_valid && dut.outbound_fifo.rd_ready) begin
            if (dut.outbound_fifo.rd_data[71])
                outbound_read_completions = dut.outbound_fifo.rd_data[63:60] == OUT_COMPLETIONS;
            else if (outbound_read_completions && dut.outbound_fifo.rd_data[63:60] == 4'd1)
                tx_read_time[dut.outbound_fifo.rd_data[23:8]] = $realtime;
        end

    task report_stages;
        input [15:0] index;
        input real   first_bit;
        input real   last_bit;
        begin
            $display("latency: worst stages: pins to inbound FIFO %0.1f ns, crossing %0.1f ns, core %0.1f ns, outbound crossing %0.1f ns, transmitter to last bit %0.1f ns",
                     rx_written_time[index] - first_bit, core_read_time[index] - rx_written_time[index],
                     arbiter_written_time[index] - core_read_time[index], tx_read_time[index] - arbiter_written_time[index],
                     last_bit - tx_read_time[index]);
        end
    endtask
