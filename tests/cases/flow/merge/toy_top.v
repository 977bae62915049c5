// Two engines under a top level for the netlist merge check
module tm_top (
    input  wire clk_25m,
    input  wire spi_mosi,
    output wire irq_n
);

    wire [3:0] first;
    wire [3:0] second;

    genvar engine;
    generate
        for (engine = 0; engine < 2; engine = engine + 1) begin : engines
            wire [3:0] result;

            tm_engine #(
                .ENGINE (engine)
            ) match_engine (
                .clk    (clk_25m),
                .data   ({spi_mosi, ~spi_mosi}),
                .result (result)
            );
        end
    endgenerate

    assign irq_n = ^{engines[0].result, engines[1].result};

endmodule
