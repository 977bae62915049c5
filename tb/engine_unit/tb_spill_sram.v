// Spill port model for the queue manager and engine testbenches
`timescale 1ns/1ps

// Requests are served in order after a fixed latency, reads
// are answered from the memory as it stands then, and an SRAM reset drops
// everything in flight and ends with the restart, which reaches the queue
// manager as a response with the epoch that it is not using.
module tb_spill_sram #(
    parameter LATENCY = 14,
    parameter RECORDS = 32768
) (
    input              clk,
    input              rst,
    input              sram_reset,
    input  [6:0]       stall_percent,
    input              request_valid,
    output             request_ready,
    input              request_write,
    input  [14:0]      request_index,
    input              request_epoch,
    input  [143:0]     request_data,
    output reg         response_valid,
    output reg [14:0]  response_index,
    output reg         response_epoch,
    output reg [143:0] response_data
);

    reg [143:0] memory [0:RECORDS-1];

    reg         queue_write [0:63];
    reg [14:0]  queue_index [0:63];
    reg         queue_epoch [0:63];
    reg [143:0] queue_data  [0:63];
    integer     queue_due   [0:63];
    integer     queue_head = 0;
    integer     queue_tail = 0;

    integer cycle = 0;
    integer seed = 5;
    integer writes = 0;
    integer reads = 0;
    integer restarts = 0;
    integer failures = 0;
    integer restart_delay = -1;
    reg     epoch = 1'b0;
    reg     random_ready = 1'b1;
    reg     first_ready = 1'b0;
    reg     first_checked = 1'b0;
    reg     first_had_request = 1'b0;
    reg     was_reset = 1'b0;

    reg     restart_cycle = 1'b0;
    reg     ready_next = 1'b0;

    // Not ready in the cycle of the restart itself, and surely ready in the
    // one after it. Ready is registered, because the queue manager samples it
    // on the same edge on which this model moves on.
    assign request_ready = !rst && !sram_reset && ready_next;

    always @(posedge clk) begin
        cycle = cycle + 1;
        response_valid <= 1'b0;

        if (rst) begin
            queue_head = 0;
            queue_tail = 0;
            epoch = 1'b0;
            restart_delay = -1;
            first_ready = 1'b0;
            restart_cycle = 1'b0;
        end else if (sram_reset) begin
            // a write on the bus may leave its record undefined
            if (queue_head != queue_tail && queue_write[queue_head % 64])
                memory[queue_index[queue_head % 64]] = {$random(seed), $random(seed), $random(seed), $random(seed), $random(seed)};
            queue_head = 0;
            queue_tail = 0;
            was_reset = 1'b1;
        end else begin
            if (was_reset) begin
                was_reset = 1'b0;
                restart_delay = 6;
            end

            // the first ready cycle after the restart must carry a request
            if (first_ready) begin
                first_checked = 1'b1;
                first_had_request = request_valid;
                first_ready = 1'b0;
            end
            if (restart_cycle) begin
                restart_cycle = 1'b0;
                first_ready = 1'b1;
            end

            if (request_valid && request_ready) begin
                if (request_epoch !== epoch) begin
                    $display("FAIL spill model: request with a stale epoch at %0t", $time);
                    failures = failures + 1;
                end
                queue_write[queue_tail % 64] = request_write;
                queue_index[queue_tail % 64] = request_index;
                queue_epoch[queue_tail % 64] = request_epoch;
                queue_data[queue_tail % 64] = request_data;
                queue_due[queue_tail % 64] = cycle + LATENCY;
                queue_tail = queue_tail + 1;
            end

            if (queue_head != queue_tail && queue_due[queue_head % 64] <= cycle) begin
                if (queue_write[queue_head % 64]) begin
                    memory[queue_index[queue_head % 64]] = queue_data[queue_head % 64];
                    writes = writes + 1;
                end else begin
                    response_valid <= 1'b1;
                    response_index <= queue_index[queue_head % 64];
                    response_epoch <= queue_epoch[queue_head % 64];
                    response_data <= memory[queue_index[queue_head % 64]];
                    reads = reads + 1;
                end
                queue_head = queue_head + 1;
            end

            if (restart_delay == 0) begin
                response_valid <= 1'b1;
                response_index <= 15'd0;
                response_epoch <= !request_epoch;
                response_data <= 144'd0;
                epoch = !epoch;
                restarts = restarts + 1;
                restart_cycle = 1'b1;
            end
            if (restart_delay >= 0)
                restart_delay = restart_delay - 1;
        end

        random_ready = ($unsigned($random(seed)) % 100) >= stall_percent;
        ready_next <= !was_reset && restart_delay < 0 && !restart_cycle && (random_ready || first_ready);
    end

endmodule
