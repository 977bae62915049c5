// Read of a one-hot select on one carry chain: value = |(select & data).
// Each half of a carry cell takes two select and data pairs, and the chain
// carries the AND of their complements, so the last sum is the OR.
// Simulation takes the expression. The engine's chain check proves the two
// equal with the vendor cell model.

module tm_select_chain #(
    parameter WIDTH = 32
) (
    input  [WIDTH - 1:0] select,
    input  [WIDTH - 1:0] data,
    output               value
);

`ifdef SYNTHESIS
    // Halves in chain order: start, pairs of inputs, output
    localparam PAIRS = (WIDTH + 1) / 2;
    localparam HALVES = PAIRS + 2;
    localparam CELLS = (HALVES + 1) / 2;

    // Start: the generate is 1 with every input high. Pair: not
    // ((A and B) or (C and D)), carried as an AND by an injected half.
    // Output: the sum shows the complement of the incoming carry.
    localparam [15:0] START = 16'h0008;
    localparam [15:0] PAIR = 16'h0777;
    localparam [15:0] OUTPUT = 16'hffff;

    wire [2 * PAIRS - 1:0]     padded_select = {{(2 * PAIRS - WIDTH){1'b0}}, select};
    wire [2 * PAIRS - 1:0]     padded_data = {{(2 * PAIRS - WIDTH){1'b0}}, data};
    wire [4 * 2 * CELLS - 1:0] inputs;
    wire [CELLS:0]             carry;
    wire [2 * CELLS - 1:0]     sum;

    genvar h, j;
    generate
        for (h = 0; h < 2 * CELLS; h = h + 1) begin : half
            if (h == 0) begin : start
                assign inputs[h * 4 +: 4] = 4'b1111;
            end else if (h <= PAIRS) begin : pair
                assign inputs[h * 4 +: 4] = {padded_data[(h - 1) * 2 + 1], padded_select[(h - 1) * 2 + 1],
                                             padded_data[(h - 1) * 2], padded_select[(h - 1) * 2]};
            end else begin : output_half
                assign inputs[h * 4 +: 4] = 4'b0000;
            end
        end

        assign carry[0] = 1'b0;

        for (j = 0; j < CELLS; j = j + 1) begin : link
            localparam H0 = 2 * j;
            localparam H1 = 2 * j + 1;
            localparam [15:0] INIT0 = H0 == 0 ? START : H0 <= PAIRS ? PAIR : OUTPUT;
            localparam [15:0] INIT1 = H1 <= PAIRS ? PAIR : OUTPUT;
            localparam INJECT0 = H0 != 0 && H0 <= PAIRS;
            localparam INJECT1 = H1 <= PAIRS;
            wire [3:0] low = inputs[H0 * 4 +: 4];
            wire [3:0] high = inputs[H1 * 4 +: 4];

            if (INJECT0 && INJECT1) begin : both
                CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("YES"), .INJECT1_1("YES")) carry_cell (
                    .CIN(carry[j]), .A0(low[0]), .B0(low[1]), .C0(low[2]), .D0(low[3]),
                    .A1(high[0]), .B1(high[1]), .C1(high[2]), .D1(high[3]),
                    .S0(sum[H0]), .S1(sum[H1]), .COUT(carry[j + 1]));
            end else if (INJECT0) begin : low_only
                CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("YES"), .INJECT1_1("NO")) carry_cell (
                    .CIN(carry[j]), .A0(low[0]), .B0(low[1]), .C0(low[2]), .D0(low[3]),
                    .A1(high[0]), .B1(high[1]), .C1(high[2]), .D1(high[3]),
                    .S0(sum[H0]), .S1(sum[H1]), .COUT(carry[j + 1]));
            end else if (INJECT1) begin : high_only
                CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("YES")) carry_cell (
                    .CIN(carry[j]), .A0(low[0]), .B0(low[1]), .C0(low[2]), .D0(low[3]),
                    .A1(high[0]), .B1(high[1]), .C1(high[2]), .D1(high[3]),
                    .S0(sum[H0]), .S1(sum[H1]), .COUT(carry[j + 1]));
            end else begin : neither
                CCU2C #(.INIT0(INIT0), .INIT1(INIT1), .INJECT1_0("NO"), .INJECT1_1("NO")) carry_cell (
                    .CIN(carry[j]), .A0(low[0]), .B0(low[1]), .C0(low[2]), .D0(low[3]),
                    .A1(high[0]), .B1(high[1]), .C1(high[2]), .D1(high[3]),
                    .S0(sum[H0]), .S1(sum[H1]), .COUT(carry[j + 1]));
            end
        end
    endgenerate

    assign value = sum[HALVES - 1];
`else
    assign value = |(select & data);
`endif

endmodule
