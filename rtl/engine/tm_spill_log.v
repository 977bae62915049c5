// Request log of one queue manager's spill port. Every SRAM request stays in
// the log from the moment it is made until it is known to be complete, and
// the log issues the requests strictly in order. Writes are held back until a
// group of four has formed, a read is queued behind them or the oldest has
// waited 64 cycles. A write is complete once a read issued after it has been
// answered, so after an SRAM reset everything from the oldest incomplete entry
// on is issued again, and the restart itself arrives as a response carrying
// the epoch that the log is not using.

module tm_spill_log (
    input              clk,
    input              rst,

    input              add_valid,
    output             add_ready,
    input              add_write,
    input  [1:0]       add_kind,
    input  [14:0]      add_index,
    input  [143:0]     add_data,

    output             answer_valid,
    output [1:0]       answer_kind,
    output [14:0]      answer_index,
    output [143:0]     answer_data,
    output             restarted,
    output [4:0]       stored,

    output             spill_request_valid,
    input              spill_request_ready,
    output             spill_request_write,
    output [14:0]      spill_request_index,
    output             spill_request_epoch,
    output [143:0]     spill_request_data,
    input              spill_response_valid,
    input  [14:0]      spill_response_index,
    input              spill_response_epoch,
    input  [143:0]     spill_response_data
);

    localparam [1:0] KIND_FENCE = 2'd0;
    localparam [4:0] DEPTH = 5'd16;
    localparam [4:0] GROUP = 5'd4;
    localparam [5:0] FLUSH_AGE = 6'd63;
    localparam [3:0] FENCE_WRITES = 4'd8;

    reg [4:0] tail;
    reg [4:0] issue;
    reg [4:0] done;

    reg         entry_write [0:15];
    reg [1:0]   entry_kind  [0:15];
    reg [14:0]  entry_index [0:15];

    // Records in block RAM, read at the next issue position in every cycle.
    // The RAM returns an entry a cycle after it is written, so a write that
    // would be issued from the cycle after its push waits that one cycle.
    (* ram_style = "block", no_rw_check *)
    reg [143:0] entry_data [0:15];
    reg [143:0] issue_data;
    reg         issue_fresh;

    reg [4:0]  read_position [0:15];
    reg [4:0]  read_head;
    reg [4:0]  read_tail;

    reg [4:0]  unissued_reads;
    reg [4:0]  open_reads;
    reg [3:0]  writes_open;
    reg [14:0] last_write_index;
    reg        draining;
    reg [5:0]  age;
    reg        epoch;

    assign stored = tail - done;
    wire [4:0] unissued = tail - issue;

    // Fences
    // Writes that no queued read follows can never complete, so after eight
    // of them the log queues a read of the last one itself.
    wire fence = writes_open >= FENCE_WRITES && stored != DEPTH;

    assign add_ready = !rst && stored != DEPTH && !fence;
    wire push = (add_valid && add_ready) || fence;
    wire push_write = !fence && add_write;

    // Issue

    wire group_ready = draining || unissued_reads != 5'd0 || unissued >= GROUP || age == FLUSH_AGE;

    assign spill_request_valid = !rst && unissued != 5'd0 && group_ready && !issue_fresh;
    assign spill_request_write = entry_write[issue[3:0]];
    assign spill_request_index = entry_index[issue[3:0]];
    assign spill_request_epoch = epoch;
    assign spill_request_data = issue_data;

    wire taken = spill_request_valid && spill_request_ready;
    wire taken_read = taken && !spill_request_write;

    // Responses

    wire response = !rst && spill_response_valid;
    assign restarted = response && spill_response_epoch != epoch;
    wire answered = response && !restarted && read_head != read_tail;
    wire [4:0] answered_position = read_position[read_head[3:0]];

    assign answer_valid = answered && entry_kind[answered_position[3:0]] != KIND_FENCE;
    assign answer_kind = entry_kind[answered_position[3:0]];
    // The controller echoes the index of every read it answers.
    assign answer_index = spill_response_index;
    assign answer_data = spill_response_data;

    wire [4:0] issue_next = rst ? 5'd0 : restarted ? done : issue + {4'd0, taken};

    always @(posedge clk) begin
        if (rst) begin
            tail <= 5'd0;
            issue <= 5'd0;
            done <= 5'd0;
            read_head <= 5'd0;
            read_tail <= 5'd0;
            unissued_reads <= 5'd0;
            open_reads <= 5'd0;
            writes_open <= 4'd0;
            draining <= 1'b0;
            age <= 6'd0;
            epoch <= 1'b0;
        end else begin
            if (push) begin
                tail <= tail + 5'd1;
                if (push_write)
                    writes_open <= writes_open + 4'd1;
                else
                    writes_open <= 4'd0;
            end

            // restart: new epoch, everything not complete goes again
            if (restarted) begin
                epoch <= !epoch;
                issue <= done;
                read_head <= 5'd0;
                read_tail <= 5'd0;
                unissued_reads <= open_reads + {4'd0, push && !push_write};
                draining <= 1'b1;
            end else begin
                if (taken)
                    issue <= issue + 5'd1;
                if (taken_read) begin
                    read_tail <= read_tail + 5'd1;
                end
                if (answered) begin
                    read_head <= read_head + 5'd1;
                    done <= answered_position + 5'd1;
                end
                unissued_reads <= unissued_reads + {4'd0, push && !push_write} - {4'd0, taken_read};

                if (unissued == 5'd0 || (taken && unissued == 5'd1 && !push))
                    draining <= 1'b0;
                else if (group_ready)
                    draining <= 1'b1;
            end

            open_reads <= open_reads + {4'd0, push && !push_write} - {4'd0, answered};

            if (unissued == 5'd0 || draining)
                age <= 6'd0;
            else if (age != FLUSH_AGE)
                age <= age + 6'd1;
        end

        issue_fresh <= !rst && push && push_write && tail == issue_next;
        issue_data <= entry_data[issue_next[3:0]];

        if (push) begin
            entry_write[tail[3:0]] <= push_write;
            entry_kind[tail[3:0]] <= fence ? KIND_FENCE : add_kind;
            entry_index[tail[3:0]] <= fence ? last_write_index : add_index;
            entry_data[tail[3:0]] <= add_data;
            if (push_write)
                last_write_index <= add_index;
        end
        if (taken_read && !restarted)
            read_position[read_tail[3:0]] <= issue;
    end

endmodule
