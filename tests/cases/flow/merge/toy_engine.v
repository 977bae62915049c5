// Stand-in engine for the netlist merge check, with the real engine's name
module tm_engine #(
    parameter ENGINE = 0
) (
    input  wire       clk,
    input  wire [1:0] data,
    output reg  [3:0] result
);

    always @(posedge clk)
        result <= result + {data, ENGINE[1:0]};

endmodule
