// SEC-DED codes of every width the engine uses: all single flips, random double flips
`timescale 1ns/1ps

module tb_secded;

    integer passed = 0;
    integer failed = 0;
    integer seed = 3;

    task check(input condition, input [8*48-1:0] name);
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0s", name);
            end
        end
    endtask

    `define SECDED_CASE(NAME, WIDTH, CHECKS)                                               \
    reg  [WIDTH-1:0]  NAME``_data;                                                       \
    wire [CHECKS-1:0] NAME``_check;                                                      \
    reg  [WIDTH-1:0]  NAME``_flip_data;                                                  \
    reg  [CHECKS-1:0] NAME``_flip_check;                                                 \
    wire [WIDTH-1:0]  NAME``_corrected;                                                  \
    wire              NAME``_single, NAME``_double;                                      \
    secded_encode #(.DATA_WIDTH(WIDTH), .CHECK_WIDTH(CHECKS)) NAME``_encode (            \
        .data(NAME``_data), .check(NAME``_check));                                       \
    secded_decode #(.DATA_WIDTH(WIDTH), .CHECK_WIDTH(CHECKS)) NAME``_decode (            \
        .data(NAME``_data ^ NAME``_flip_data), .check(NAME``_check ^ NAME``_flip_check), \
        .corrected(NAME``_corrected), .single_error(NAME``_single),                      \
        .double_error(NAME``_double));                                                   \
    task NAME``_run;                                                                     \
        integer trial, first, second;                                                    \
        reg clean_ok, single_ok, double_ok;                                              \
        begin                                                                            \
            clean_ok = 1'b1; single_ok = 1'b1; double_ok = 1'b1;                         \
            for (trial = 0; trial < 40; trial = trial + 1) begin                         \
                NAME``_data = {5{$random(seed)}};                                        \
                NAME``_flip_data = 0; NAME``_flip_check = 0;                             \
                #1;                                                                      \
                if (NAME``_single || NAME``_double || NAME``_corrected !== NAME``_data)  \
                    clean_ok = 1'b0;                                                     \
                for (first = 0; first < WIDTH + CHECKS; first = first + 1) begin         \
                    {NAME``_flip_check, NAME``_flip_data} = 0;                           \
                    {NAME``_flip_check, NAME``_flip_data} = 1'b1 << first;               \
                    #1;                                                                  \
                    if (!NAME``_single || NAME``_double || NAME``_corrected !== NAME``_data) \
                        single_ok = 1'b0;                                                \
                    second = $unsigned($random(seed)) % (WIDTH + CHECKS);                \
                    if (second != first) begin                                           \
                        {NAME``_flip_check, NAME``_flip_data} = (1'b1 << first) | (1'b1 << second); \
                        #1;                                                              \
                        if (NAME``_single || !NAME``_double)                             \
                            double_ok = 1'b0;                                            \
                    end                                                                  \
                end                                                                      \
            end                                                                          \
            check(clean_ok, `"NAME clean words pass`");                                  \
            check(single_ok, `"NAME every single flip corrected`");                      \
            check(double_ok, `"NAME double flips detected`");                            \
        end                                                                              \
    endtask

    `SECDED_CASE(entry, 98, 8)
    `SECDED_CASE(header, 128, 9)
    `SECDED_CASE(pointer, 11, 5)
    `SECDED_CASE(slot, 10, 5)

    initial begin
        entry_run;
        header_run;
        pointer_run;
        slot_run;
        $display("tb_secded: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
