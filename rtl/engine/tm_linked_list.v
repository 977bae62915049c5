// Singly linked list in block RAM with SEC-DED on entries and next pointers.
// Entries are appended at the tail and removed anywhere by their index and
// predecessor, and freed slots go to a free FIFO with a decoded head register.
// A walker reads the list from the head at one entry per cycle, chasing the
// raw next pointer straight from the RAM output and checking it a cycle later,
// and hands out corrected items. A walk can also resume behind a given
// entry, skipping that many entries from the head.
// With CODED at 0 the entries are stored and handed out as given, for a
// caller that keeps its own code in the data.

module tm_linked_list #(
    parameter DATA_WIDTH = 98,
    parameter CHECK_WIDTH = 8,
    parameter ADDR_WIDTH = 11,
    parameter CODED = 1
) (
    input                       clk,
    input                       rst,

    input                       append_valid,
    output                      append_ready,
    input  [DATA_WIDTH-1:0]     append_data,
    input  [1:0]                append_flip,

    input                       walk_start,
    input                       walk_resume,
    input  [ADDR_WIDTH-1:0]     resume_cursor,
    input  [ADDR_WIDTH:0]       resume_skip,
    input                       walk_enable,
    output                      item_valid,
    input                       item_ready,
    output [ADDR_WIDTH-1:0]     item_index,
    output [DATA_WIDTH-1:0]     item_data,
    output                      item_single,
    output                      item_double,
    output [ADDR_WIDTH-1:0]     item_next,
    output                      item_last,
    output                      item_pointer_single,
    output                      item_pointer_double,
    output                      walk_done,

    input                       remove_valid,
    input  [ADDR_WIDTH-1:0]     remove_index,
    input                       remove_has_previous,
    input  [ADDR_WIDTH-1:0]     remove_previous,
    input  [ADDR_WIDTH-1:0]     remove_next,

    input                       truncate_valid,
    input  [ADDR_WIDTH-1:0]     truncate_index,
    input  [ADDR_WIDTH:0]       truncate_count,

    output reg [ADDR_WIDTH:0]   count,
    output                      free_single,
    output                      free_double,
    output                      tail_held
);

    localparam DEPTH = 1 << ADDR_WIDTH;
    localparam POINTER_CHECK = 5;
    localparam POINTER_WIDTH = ADDR_WIDTH + POINTER_CHECK;
    localparam ENTRY_WIDTH = CODED ? DATA_WIDTH + CHECK_WIDTH : DATA_WIDTH;
    localparam ITEM_WIDTH = 2 * ADDR_WIDTH + DATA_WIDTH + 5;
    localparam BUFFER = 4;

    reg [ADDR_WIDTH-1:0] head;
    reg [ADDR_WIDTH-1:0] tail;
    reg [ADDR_WIDTH:0]   fresh;

    // Registered compares of the count and the fresh-slot counter, so that
    // append_ready starts at flip-flops
    reg                  not_full;
    reg                  use_fresh;

    // Free slots

    wire                     free_out_valid;
    wire [POINTER_WIDTH-1:0] free_out;
    wire [ADDR_WIDTH-1:0]    free_index;
    wire                     free_single_raw;
    wire                     free_double_raw;
    wire [POINTER_CHECK-1:0] free_push_check;
    wire                     free_empty;

    secded_decode #(.DATA_WIDTH(ADDR_WIDTH), .CHECK_WIDTH(POINTER_CHECK)) free_decode (
        .data(free_out[ADDR_WIDTH-1:0]),
        .check(free_out[POINTER_WIDTH-1:ADDR_WIDTH]),
        .corrected(free_index),
        .single_error(free_single_raw),
        .double_error(free_double_raw)
    );

    // The FIFO head is decoded into a spare register, so that the append
    // ready, the discard and the slot number start at flip-flops. A slot
    // freed while the FIFO is empty goes straight into the spare, because its
    // code was made in this cycle and cannot hold an error. So a slot freed
    // at full can still be taken in the next cycle.
    reg                  spare_good;
    reg                  spare_bad;
    reg                  spare_single;
    reg [ADDR_WIDTH-1:0] spare_index;

    wire discard_free = !use_fresh && spare_bad;
    wire alloc_ready = use_fresh || spare_good;
    wire [ADDR_WIDTH-1:0] alloc_index = use_fresh ? fresh[ADDR_WIDTH-1:0] : spare_index;

    reg tail_outstanding;

    // The caller never appends in a cycle in which it relinks, removes the
    // tail or truncates, so appends do not wait on removals.
    assign append_ready = !rst && not_full && alloc_ready && !tail_outstanding && !walk_start;
    wire append_fire = append_valid && append_ready;
    wire pop_free = append_fire && !use_fresh;

    assign free_single = pop_free && spare_single;
    assign free_double = discard_free;

    wire spare_open = !(spare_good || spare_bad) || pop_free || discard_free;
    wire spare_direct = remove_valid && free_empty;

    always @(posedge clk)
        if (rst) begin
            spare_good <= 1'b0;
            spare_bad <= 1'b0;
        end else if (spare_open) begin
            spare_good <= free_out_valid ? !free_double_raw : spare_direct;
            spare_bad <= free_out_valid && free_double_raw;
            spare_single <= free_out_valid && free_single_raw;
            spare_index <= free_out_valid ? free_index : remove_index;
        end

    secded_encode #(.DATA_WIDTH(ADDR_WIDTH), .CHECK_WIDTH(POINTER_CHECK)) free_encode (
        .data(remove_index),
        .check(free_push_check)
    );

    wire free_in_ready_unused;
    wire [ADDR_WIDTH:0] free_stored_unused;

    tm_engine_fifo #(.WIDTH(POINTER_WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) free_fifo (
        .clk(clk),
        .rst(rst),
        .in_valid(remove_valid && !(spare_direct && spare_open)),
        .in_ready(free_in_ready_unused),
        .in_data({free_push_check, remove_index}),
        .out_valid(free_out_valid),
        .out_ready(spare_open),
        .out_data(free_out),
        .stored(free_stored_unused),
        .empty(free_empty)
    );

    // Entry and pointer RAMs

    // Injection flips the top data bits after the check bits are computed.
    wire [DATA_WIDTH-1:0] flip_mask = {append_flip[1] & append_flip[0], append_flip[0], {(DATA_WIDTH - 2){1'b0}}};
    wire [ENTRY_WIDTH-1:0] entry_write;

    generate
        if (CODED) begin : entry_code
            wire [CHECK_WIDTH-1:0] append_check;
            secded_encode #(.DATA_WIDTH(DATA_WIDTH), .CHECK_WIDTH(CHECK_WIDTH)) entry_encode (
                .data(append_data),
                .check(append_check)
            );
            assign entry_write = {append_check, append_data ^ flip_mask};
        end else begin : entry_plain
            assign entry_write = append_data ^ flip_mask;
        end
    endgenerate

    wire                     link_write = append_fire && count != 0;
    wire                     relink_write = remove_valid && count != 1 && remove_index != tail && remove_has_previous;
    wire [ADDR_WIDTH-1:0]    pointer_address = relink_write ? remove_previous : tail;
    wire [ADDR_WIDTH-1:0]    pointer_value = relink_write ? remove_next : alloc_index;
    wire [POINTER_CHECK-1:0] pointer_check;

    secded_encode #(.DATA_WIDTH(ADDR_WIDTH), .CHECK_WIDTH(POINTER_CHECK)) pointer_encode (
        .data(pointer_value),
        .check(pointer_check)
    );

    wire                    read_issue;
    wire [ADDR_WIDTH-1:0]   read_address;
    wire [ENTRY_WIDTH-1:0]  entry_out;
    wire [POINTER_WIDTH-1:0] pointer_out;

    tm_engine_ram #(.WIDTH(ENTRY_WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) entries (
        .clk(clk),
        .write_enable(append_fire),
        .write_address(alloc_index),
        .write_data(entry_write),
        .read_enable(read_issue),
        .read_address(read_address),
        .read_data(entry_out)
    );

    tm_engine_ram #(.WIDTH(POINTER_WIDTH), .ADDR_WIDTH(ADDR_WIDTH)) pointers (
        .clk(clk),
        .write_enable(link_write || relink_write),
        .write_address(pointer_address),
        .write_data({pointer_check, pointer_value}),
        .read_enable(read_issue),
        .read_address(read_address),
        .read_data(pointer_out)
    );

    // Walker

    reg [ADDR_WIDTH-1:0] cursor;
    reg                  cursor_valid;
    reg [ADDR_WIDTH:0]   remaining;

    reg                  read_valid;
    reg [ADDR_WIDTH-1:0] read_index;
    reg                  read_last;

    reg                   raw_valid;
    reg [ADDR_WIDTH-1:0]  raw_index;
    reg                   raw_last;
    reg [ENTRY_WIDTH-1:0] raw_entry;
    reg [POINTER_WIDTH-1:0] raw_pointer;

    reg [ITEM_WIDTH-1:0] buffer [0:BUFFER-1];
    reg [1:0]            buffer_read;
    reg [1:0]            buffer_write;
    reg [2:0]            buffer_count;

    wire [DATA_WIDTH-1:0] corrected_data;
    wire                  data_single;
    wire                  data_double;
    wire [ADDR_WIDTH-1:0] corrected_pointer;
    wire                  pointer_single_raw;
    wire                  pointer_double_raw;

    generate
        if (CODED) begin : entry_check
            secded_decode #(.DATA_WIDTH(DATA_WIDTH), .CHECK_WIDTH(CHECK_WIDTH)) entry_decode (
                .data(raw_entry[DATA_WIDTH-1:0]),
                .check(raw_entry[ENTRY_WIDTH-1:DATA_WIDTH]),
                .corrected(corrected_data),
                .single_error(data_single),
                .double_error(data_double)
            );
        end else begin : entry_pass
            assign corrected_data = raw_entry;
            assign data_single = 1'b0;
            assign data_double = 1'b0;
        end
    endgenerate

    secded_decode #(.DATA_WIDTH(ADDR_WIDTH), .CHECK_WIDTH(POINTER_CHECK)) pointer_decode (
        .data(raw_pointer[ADDR_WIDTH-1:0]),
        .check(raw_pointer[POINTER_WIDTH-1:ADDR_WIDTH]),
        .corrected(corrected_pointer),
        .single_error(pointer_single_raw),
        .double_error(pointer_double_raw)
    );

    // The tail's own pointer was never written, so its check is ignored.
    wire pointer_single = raw_valid && !raw_last && pointer_single_raw;
    wire pointer_double = raw_valid && !raw_last && pointer_double_raw;
    wire pointer_fault = pointer_single || pointer_double;

    // A faulty pointer was already chased, so the read behind it is dropped
    // and the walk goes on from the corrected pointer.
    wire squash = pointer_fault;

    wire [ADDR_WIDTH:0] count_next = truncate_valid ? truncate_count
        : count + {{ADDR_WIDTH{1'b0}}, append_fire} - {{ADDR_WIDTH{1'b0}}, remove_valid};
    wire [ADDR_WIDTH-1:0] head_next = (append_fire && count == 0) ? alloc_index
        : (remove_valid && count != 1 && remove_index != tail && !remove_has_previous) ? remove_next : head;

    // A resumed walk starts behind the entries it skips, which are still
    // at the head of the list.
    // The caller resumes only in a cycle without an append, a removal or a
    // truncation, so the count register serves and the subtraction stays
    // off the removal path.
    wire resuming = walk_resume && resume_skip != 0;
    wire [ADDR_WIDTH:0] walk_count = walk_resume ? count - resume_skip : count_next;

    // Whether the walk has anything to read, from equality tests on the
    // count register rather than the zero test of walk_count, which would
    // put its adder ahead of cursor_valid.
    wire next_empty = truncate_valid ? truncate_count == 0
        : (count == 0 && append_fire == remove_valid) || (count == 1 && remove_valid && !append_fire);
    wire walk_some = walk_resume ? count != resume_skip : !next_empty;

    wire pop_item = item_valid && item_ready;
    wire [2:0] in_flight = {2'b00, read_valid} + {2'b00, raw_valid} + buffer_count;
    wire credit = in_flight < BUFFER;
    wire chain_ready = read_valid && !read_last && !squash;
    wire [ADDR_WIDTH-1:0] chain_address = pointer_out[ADDR_WIDTH-1:0];

    // An append that makes a new tail goes first, because the walker must not
    // read the old tail's pointer while it is being written.
    wire hold_for_append = append_fire && remaining == 1;

    assign read_issue = walk_enable && !walk_start && !squash && credit && remaining != 0
                        && !hold_for_append && (chain_ready || cursor_valid);
    assign read_address = chain_ready ? chain_address : cursor;

    always @(posedge clk) begin
        if (rst) begin
            head <= 0;
            tail <= 0;
            count <= 0;
            fresh <= 0;
            not_full <= 1'b1;
            use_fresh <= 1'b1;
            cursor <= 0;
            cursor_valid <= 1'b0;
            remaining <= 0;
            read_valid <= 1'b0;
            read_last <= 1'b0;
            raw_valid <= 1'b0;
            buffer_read <= 0;
            buffer_write <= 0;
            buffer_count <= 0;
            tail_outstanding <= 1'b0;
        end else begin
            // list structure
            if (append_fire) begin
                if (count == 0)
                    head <= alloc_index;
                tail <= alloc_index;
                if (use_fresh) begin
                    fresh <= fresh + 1'b1;
                    use_fresh <= fresh != DEPTH - 1;
                end
            end
            if (remove_valid && count != 1) begin
                if (remove_index == tail)
                    tail <= remove_previous;
                else if (!remove_has_previous)
                    head <= remove_next;
            end
            if (truncate_valid)
                tail <= truncate_index;
            count <= count_next;
            if (truncate_valid)
                not_full <= truncate_count != DEPTH;
            else if (append_fire && !remove_valid)
                not_full <= count != DEPTH - 1;
            else if (remove_valid && !append_fire)
                not_full <= 1'b1;

            // walker
            if (walk_start) begin
                cursor <= resuming ? resume_cursor : head_next;
                cursor_valid <= walk_some;
                remaining <= walk_count;
                read_valid <= 1'b0;
                raw_valid <= 1'b0;
                buffer_read <= 0;
                buffer_write <= 0;
                buffer_count <= 0;
                tail_outstanding <= 1'b0;
            end else begin
                read_valid <= read_issue;
                read_index <= read_address;
                read_last <= remaining == 1;

                raw_valid <= read_valid && !squash;
                raw_index <= read_index;
                raw_last <= read_last;
                raw_entry <= entry_out;
                raw_pointer <= pointer_out;

                if (pointer_double || truncate_valid) begin
                    cursor_valid <= 1'b0;
                    remaining <= 0;
                end else if (pointer_single) begin
                    cursor <= corrected_pointer;
                    cursor_valid <= 1'b1;
                    remaining <= remaining + {{ADDR_WIDTH{1'b0}}, read_valid} + {{ADDR_WIDTH{1'b0}}, append_fire};
                end else begin
                    if (append_fire && remaining == 0) begin
                        cursor <= alloc_index;
                        cursor_valid <= 1'b1;
                    end else if (chain_ready && !read_issue) begin
                        cursor <= chain_address;
                        cursor_valid <= 1'b1;
                    end else if (read_issue) begin
                        cursor_valid <= 1'b0;
                    end
                    remaining <= remaining + {{ADDR_WIDTH{1'b0}}, append_fire} - {{ADDR_WIDTH{1'b0}}, read_issue};
                end

                if (read_issue && remaining == 1)
                    tail_outstanding <= 1'b1;
                else if ((pop_item && item_last) || (squash && read_valid && read_last))
                    tail_outstanding <= 1'b0;

                if (raw_valid)
                    buffer_write <= buffer_write + 1'b1;
                if (pop_item)
                    buffer_read <= buffer_read + 1'b1;
                buffer_count <= buffer_count + {2'b00, raw_valid} - {2'b00, pop_item};
            end
        end
    end

    always @(posedge clk)
        if (raw_valid)
            buffer[buffer_write] <= {pointer_double, pointer_single, raw_last, data_double, data_single,
                                     corrected_pointer, corrected_data, raw_index};

    wire [ITEM_WIDTH-1:0] item = buffer[buffer_read];

    // Items still buffered when a walk starts again are stale and are hidden.
    assign item_valid = buffer_count != 0 && !walk_start;
    assign item_index = item[ADDR_WIDTH-1:0];
    assign item_data = item[ADDR_WIDTH +: DATA_WIDTH];
    assign item_next = item[ADDR_WIDTH + DATA_WIDTH +: ADDR_WIDTH];
    assign item_single = item[2 * ADDR_WIDTH + DATA_WIDTH];
    assign item_double = item[2 * ADDR_WIDTH + DATA_WIDTH + 1];
    assign item_last = item[2 * ADDR_WIDTH + DATA_WIDTH + 2];
    assign item_pointer_single = item[2 * ADDR_WIDTH + DATA_WIDTH + 3];
    assign item_pointer_double = item[2 * ADDR_WIDTH + DATA_WIDTH + 4];

    assign tail_held = tail_outstanding;

    assign walk_done = remaining == 0 && !cursor_valid && !read_valid && !raw_valid && buffer_count == 0;

`ifndef SYNTHESIS
    // caller rule check
    always @(posedge clk)
        if (!rst && append_fire && (relink_write || truncate_valid
                                    || (remove_valid && (remove_index == tail || count == 1))))
            $display("FAIL tm_linked_list %m: append with a relink, tail removal or truncation at %0t", $time);
`endif

endmodule
