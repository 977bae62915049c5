// Key compare on one carry chain:
// match = (|bypass || first_a == first_b) && second_a == second_b && &enable,
// where a chain without second pairs ignores second_a and second_b.
// Each half of a carry cell compares two bits of each key in its LUT4, and the
// carry runs through the chain as an AND, so no LUT tree follows the compares.
// Simulation takes the expression above. The equivalence of the two is checked
// against the vendor cell model by the engine's chain check.

module tm_compare_chain #(
    parameter FIRST = 16,
    parameter SECOND = 8,
    parameter SECOND_WIDTH = SECOND > 0 ? 2 * SECOND : 2
) (
    input  [2 * FIRST - 1:0]    first_a,
    input  [2 * FIRST - 1:0]    first_b,
    input  [1:0]                bypass,
    input  [SECOND_WIDTH - 1:0] second_a,
    input  [SECOND_WIDTH - 1:0] second_b,
    input  [3:0]                enable,
    output                      match
);

`ifdef SYNTHESIS
    // Halves in chain order: start, first pairs, bypass, second pairs, enable, output
    localparam HALVES = FIRST + SECOND + 4;
    localparam CELLS = (HALVES + 1) / 2;

    // Start: the generate is 1 with every input high. Pair: bit-pair
    // equality, carried as an AND by an injected half. Bypass: the carry is 1
    // when either input is high, otherwise it passes. Enable: AND of all four
    // inputs. Output: the sum shows the incoming carry.
    localparam [15:0] START = 16'h0008;
    localparam [15:0] PAIR = 16'h8421;
    localparam [15:0] BYPASS = 16'h100e;
    localparam [15:0] ENABLE = 16'h8000;
    localparam [15:0] OUTPUT = 16'h0000;

    wire [4 * 2 * CELLS - 1:0] inputs;
    wire [CELLS:0]             carry;
    wire [2 * CELLS - 1:0]     sum;

    genvar h, j;
    generate
        for (h = 0; h < 2 * CELLS; h = h + 1) begin : half
            if (h == 0) begin : start
                assign inputs[h * 4 +: 4] = 4'b1111;
            end else if (h <= FIRST) begin : first_pair
                assign inputs[h * 4 +: 4] = {first_b[(h - 1) * 2 + 1], first_b[(h - 1) * 2],
                                             first_a[(h - 1) * 2 + 1], first_a[(h - 1) * 2]};
            end else if (h == FIRST + 1) begin : bypass_half
                assign inputs[h * 4 +: 4] = {2'b11, bypass};
            end else if (h <= FIRST + SECOND + 1) begin : second_pair
                assign inputs[h * 4 +: 4] = {second_b[(h - FIRST - 2) * 2 + 1], second_b[(h - FIRST - 2) * 2],
                                             second_a[(h - FIRST - 2) * 2 + 1], second_a[(h - FIRST - 2) * 2]};
            end else if (h == FIRST + SECOND + 2) begin : enable_half
                assign inputs[h * 4 +: 4] = enable;
            end else begin : output_half
                assign inputs[h * 4 +: 4] = 4'b0000;
            end
        end

        assign carry[0] = 1'b0;

        // The injection settings are written as string literals in four
        // branches, so that the netlist carries them as strings.
        for (j = 0; j < CELLS; j = j + 1) begin : link
            localparam H0 = 2 * j;
            localparam H1 = 2 * j + 1;
            localparam [15:0] INIT0 = H0 == 0 ? START : H0 <= FIRST ? PAIR : H0 == FIRST + 1 ? BYPASS
                                    : H0 <= FIRST + SECOND + 1 ? PAIR : H0 == FIRST + SECOND + 2 ? ENABLE : OUTPUT;
            localparam [15:0] INIT1 = H1 <= FIRST ? PAIR : H1 == FIRST + 1 ? BYPASS
                                    : H1 <= FIRST + SECOND + 1 ? PAIR : H1 == FIRST + SECOND + 2 ? ENABLE : OUTPUT;
            localparam INJECT0 = (H0 != 0 && H0 <= FIRST) || (H0 > FIRST + 1 && H0 <= FIRST + SECOND + 2);
            localparam INJECT1 = (H1 <= FIRST) || (H1 > FIRST + 1 && H1 <= FIRST + SECOND + 2);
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

    // The output half is the last one, or the one before it in an odd chain.
    assign match = sum[HALVES - 1];
`else
    // An empty window slot holds an unknown key in simulation, and its low
    // enable bit must still give a known miss.
    assign match = &enable && (|bypass || first_a == first_b) && (SECOND == 0 || second_a == second_b);
`endif

endmodule
