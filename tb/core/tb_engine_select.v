// Engine selection: context hash and resume engine field

`timescale 1ns / 1ps

module tb_engine_select;

    `include "core_check.vh"

    reg  [2:0]  event_type;
    reg  [15:0] ctx;
    reg  [1:0]  resume_engine;
    wire [1:0]  engine;

    tm_engine_select dut (
        .event_type(event_type), .ctx(ctx), .resume_engine(resume_engine), .engine(engine)
    );

    // Reference: parity of the even and of the odd context bits
    function [1:0] reference(input [15:0] value);
        integer b;
        begin
            reference = 2'd0;
            for (b = 0; b < 16; b = b + 1)
                reference[b % 2] = reference[b % 2] ^ value[b];
        end
    endfunction

    integer i;
    integer mismatches;
    integer hits [0:3];

    initial begin
        // Every context, types 1 to 3
        mismatches = 0;
        for (i = 0; i < 4; i = i + 1) hits[i] = 0;
        for (i = 0; i < 65536 * 3; i = i + 1) begin
            event_type = 3'd1 + i / 65536;
            ctx = i % 65536;
            resume_engine = $random;
            #1;
            if (engine !== reference(ctx)) mismatches = mismatches + 1;
            hits[engine] = hits[engine] + 1;
        end
        check(mismatches == 0, "context hash equals the XOR of the 2-bit groups for every context");
        check(hits[0] == 49152 && hits[1] == 49152 && hits[2] == 49152 && hits[3] == 49152,
              "contexts spread evenly over the four engines");

        // Examples worked by hand
        event_type = 3'd1;
        ctx = 16'h0000; #1; check(engine == 2'd0, "context 0x0000 goes to engine 0");
        ctx = 16'h0001; #1; check(engine == 2'd1, "context 0x0001 goes to engine 1");
        ctx = 16'h0005; #1; check(engine == 2'd0, "context 0x0005 goes to engine 0");
        ctx = 16'h8000; #1; check(engine == 2'd2, "context 0x8000 goes to engine 2");
        ctx = 16'hffff; #1; check(engine == 2'd0, "context 0xffff goes to engine 0");
        ctx = 16'h1234; #1; check(engine == 2'd1, "context 0x1234 goes to engine 1");

        // Resume names its engine
        mismatches = 0;
        event_type = 3'd4;
        for (i = 0; i < 400; i = i + 1) begin
            ctx = $random;
            resume_engine = i % 4;
            #1;
            if (engine !== i % 4) mismatches = mismatches + 1;
        end
        check(mismatches == 0, "a resume goes to the engine in its record, whatever its other bits");

        finish_summary;
    end

endmodule
