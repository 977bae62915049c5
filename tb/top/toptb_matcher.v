// Sequential matcher with list positions, for the unit model and latency classes
module toptb_matcher #(
    parameter POSTED_CAPACITY = 2048,
    parameter UNEXPECTED_CAPACITY = 1024,
    parameter WINDOW = 32
) ();

`include "toptb_link.vh"

    localparam ENGINES = 4;

    // Per-engine lists, kept compact in arrival order
    reg [15:0] posted_context [0:ENGINES*POSTED_CAPACITY-1];
    reg [23:0] posted_source  [0:ENGINES*POSTED_CAPACITY-1];
    reg [31:0] posted_tag     [0:ENGINES*POSTED_CAPACITY-1];
    reg        posted_any_source [0:ENGINES*POSTED_CAPACITY-1];
    reg        posted_any_tag    [0:ENGINES*POSTED_CAPACITY-1];
    reg [23:0] posted_handle  [0:ENGINES*POSTED_CAPACITY-1];
    integer    posted_count   [0:ENGINES-1];

    reg [127:0] stored_header [0:ENGINES*UNEXPECTED_CAPACITY-1];
    integer     stored_count  [0:ENGINES-1];

    reg overflow    [0:ENGINES-1];
    reg post_reject [0:ENGINES-1];

    integer e;

    task clear;
        begin
            for (e = 0; e < ENGINES; e = e + 1) begin
                posted_count[e] = 0;
                stored_count[e] = 0;
                overflow[e] = 1'b0;
                post_reject[e] = 1'b0;
            end
        end
    endtask

    initial clear;

    function header_matches;
        input [127:0] header;
        input integer slot;
        begin
            header_matches = posted_context[slot] == header[127:112]
                && (posted_any_source[slot] || posted_source[slot] == header[111:88])
                && (posted_any_tag[slot] || posted_tag[slot] == header[87:56]);
        end
    endfunction

    function post_matches;
        input [127:0] post;
        input [127:0] header;
        begin
            post_matches = post[127:112] == header[127:112]
                && (post[31] || post[111:88] == header[111:88])
                && (post[30] || post[87:56] == header[87:56]);
        end
    endfunction

    task remove_posted;
        input integer engine;
        input integer index;
        integer i, base;
        begin
            base = engine * POSTED_CAPACITY;
            for (i = index; i < posted_count[engine] - 1; i = i + 1) begin
                posted_context[base+i]    = posted_context[base+i+1];
                posted_source[base+i]     = posted_source[base+i+1];
                posted_tag[base+i]        = posted_tag[base+i+1];
                posted_any_source[base+i] = posted_any_source[base+i+1];
                posted_any_tag[base+i]    = posted_any_tag[base+i+1];
                posted_handle[base+i]     = posted_handle[base+i+1];
            end
            posted_count[engine] = posted_count[engine] - 1;
        end
    endtask

    task remove_stored;
        input integer engine;
        input integer index;
        integer i, base;
        begin
            base = engine * UNEXPECTED_CAPACITY;
            for (i = index; i < stored_count[engine] - 1; i = i + 1)
                stored_header[base+i] = stored_header[base+i+1];
            stored_count[engine] = stored_count[engine] - 1;
        end
    endtask

    // One event in link order. Every event gives at most one completion.
    // position is the matched entry's place in its list (-1 for none) and
    // searched is how many entries a search had to read past the window.
    task apply;
        input  [3:0]   kind;
        input  [127:0] record;
        output         produced;
        output [63:0]  completion;
        output integer position;
        output integer searched;
        integer engine, base, i, found;
        begin
            produced = 1'b0;
            completion = 64'd0;
            position = -1;
            searched = 0;
            found = -1;
            engine = (kind == 4) ? record[1:0] : engine_of_context(record[127:112]);
            completion[59:58] = engine;

            case (kind)
            4'd1: begin
                base = engine * POSTED_CAPACITY;
                if (overflow[engine]) begin
                    produced = 1'b1;
                    completion[63:60] = 4'd6;
                    completion[31:8] = record[55:32];
                end else begin
                    for (i = 0; i < posted_count[engine] && found < 0; i = i + 1)
                        if (header_matches(record, base + i))
                            found = i;
                    if (found >= 0) begin
                        position = found;
                        searched = (found >= WINDOW) ? found - WINDOW + 1 : 0;
                        produced = 1'b1;
                        completion[63:60] = 4'd1;
                        completion[55:32] = posted_handle[base+found];
                        completion[31:8] = record[55:32];
                        remove_posted(engine, found);
                    end else begin
                        searched = (posted_count[engine] > WINDOW) ? posted_count[engine] - WINDOW : 0;
                        if (stored_count[engine] < UNEXPECTED_CAPACITY) begin
                            stored_header[engine*UNEXPECTED_CAPACITY + stored_count[engine]] = record;
                            stored_count[engine] = stored_count[engine] + 1;
                        end else begin
                            overflow[engine] = 1'b1;
                            produced = 1'b1;
                            completion[63:60] = 4'd6;
                            completion[31:8] = record[55:32];
                        end
                    end
                end
            end

            4'd2: begin
                base = engine * UNEXPECTED_CAPACITY;
                if (post_reject[engine]) begin
                    produced = 1'b1;
                    completion[63:60] = 4'd5;
                    completion[55:32] = record[55:32];
                end else begin
                    for (i = 0; i < stored_count[engine] && found < 0; i = i + 1)
                        if (post_matches(record, stored_header[base+i]))
                            found = i;
                    if (found >= 0) begin
                        position = found;
                        searched = found + 1;
                        produced = 1'b1;
                        completion[63:60] = 4'd2;
                        completion[55:32] = record[55:32];
                        completion[31:8] = stored_header[base+found][55:32];
                        remove_stored(engine, found);
                    end else if (posted_count[engine] < POSTED_CAPACITY) begin
                        i = engine * POSTED_CAPACITY + posted_count[engine];
                        posted_context[i]    = record[127:112];
                        posted_source[i]     = record[111:88];
                        posted_tag[i]        = record[87:56];
                        posted_any_source[i] = record[31];
                        posted_any_tag[i]    = record[30];
                        posted_handle[i]     = record[55:32];
                        posted_count[engine] = posted_count[engine] + 1;
                    end else begin
                        post_reject[engine] = 1'b1;
                        produced = 1'b1;
                        completion[63:60] = 4'd5;
                        completion[55:32] = record[55:32];
                    end
                end
            end

            4'd3: begin
                base = engine * POSTED_CAPACITY;
                for (i = 0; i < posted_count[engine] && found < 0; i = i + 1)
                    if (posted_context[base+i] == record[127:112] && posted_handle[base+i] == record[55:32])
                        found = i;
                produced = 1'b1;
                completion[55:32] = record[55:32];
                if (found >= 0) begin
                    position = found;
                    searched = (found >= WINDOW) ? found - WINDOW + 1 : 0;
                    completion[63:60] = 4'd3;
                    remove_posted(engine, found);
                end else begin
                    searched = (posted_count[engine] > WINDOW) ? posted_count[engine] - WINDOW : 0;
                    completion[63:60] = 4'd4;
                end
            end

            4'd4: begin
                overflow[engine] = 1'b0;
                post_reject[engine] = 1'b0;
                produced = 1'b1;
                completion[63:60] = 4'd8;
            end

            default: ;
            endcase
        end
    endtask

endmodule
