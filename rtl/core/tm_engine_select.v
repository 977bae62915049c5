// Engine of an event: context hash, or the engine field of a resume

module tm_engine_select (
    input  wire [2:0]  event_type,
    input  wire [15:0] ctx,
    input  wire [1:0]  resume_engine,
    output wire [1:0]  engine
);

    wire [1:0] ctx_hash = ctx[1:0] ^ ctx[3:2] ^ ctx[5:4] ^ ctx[7:6]
                        ^ ctx[9:8] ^ ctx[11:10] ^ ctx[13:12] ^ ctx[15:14];

    assign engine = (event_type == 3'd4) ? resume_engine : ctx_hash;

endmodule
