// Counting-filter indices of one match key

module tm_filter_hash (
    input  [15:0] context_id,
    input  [23:0] source,
    input  [31:0] tag,
    output [9:0]  index_full,
    output [9:0]  index_source,
    output [9:0]  index_tag,
    output [9:0]  index_context
);

    // Fold 80 bits into 10, turning each chunk by its position so that
    // neighbouring ranks or tags land in different counters.
    function [9:0] fold(input [79:0] value);
        integer chunk;
        reg [9:0] part;
        begin
            fold = 10'd0;
            for (chunk = 0; chunk < 8; chunk = chunk + 1) begin
                part = value[chunk * 10 +: 10];
                fold = fold ^ ((part << chunk) | (part >> (10 - chunk)));
            end
        end
    endfunction

    assign index_full = fold({8'h00, context_id, source, tag});
    assign index_source = fold({8'h5a, 32'h0000_0000, context_id, source});
    assign index_tag = fold({8'ha5, 24'h00_0000, context_id, tag});
    assign index_context = fold({8'h3c, 56'h00_0000_0000_0000, context_id});

endmodule
