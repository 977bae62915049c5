// Outbound link gearing: edge clock, divider and one ODDRX2F per lane
module link_tx_phy (
    input  wire        clk_edge_pll,
    input  wire        phy_reset,

    output wire        clk_tx,
    input  wire [23:0] beat,
    input  wire [3:0]  frame_bits,

    output wire [5:0]  tx_data_pin,
    output wire        tx_frame_pin,
    output wire        tx_clock_pin
);

    // Edge clock and 150 MHz system clock
    wire clk_edge;

    ECLKSYNCB edge_sync (
        .ECLKI(clk_edge_pll),
        .STOP(1'b0),
        .ECLKO(clk_edge)
    );

    CLKDIVF #(.DIV("2.0")) divider (
        .CLKI(clk_edge),
        .RST(phy_reset),
        .ALIGNWD(1'b0),
        .CDIVX(clk_tx)
    );

    // Lane i sends beat[23-4i:20-4i], most significant bit first (D0)
    genvar lane;
    generate
        for (lane = 0; lane < 6; lane = lane + 1) begin : gear
            ODDRX2F serializer (
                .SCLK(clk_tx),
                .ECLK(clk_edge),
                .RST(phy_reset),
                .D0(beat[23 - 4 * lane]),
                .D1(beat[22 - 4 * lane]),
                .D2(beat[21 - 4 * lane]),
                .D3(beat[20 - 4 * lane]),
                .Q(tx_data_pin[lane])
            );
        end
    endgenerate

    ODDRX2F frame_serializer (
        .SCLK(clk_tx),
        .ECLK(clk_edge),
        .RST(phy_reset),
        .D0(frame_bits[3]),
        .D1(frame_bits[2]),
        .D2(frame_bits[1]),
        .D3(frame_bits[0]),
        .Q(tx_frame_pin)
    );

    // Forwarded clock, edge aligned with the data
    ODDRX2F clock_serializer (
        .SCLK(clk_tx),
        .ECLK(clk_edge),
        .RST(phy_reset),
        .D0(1'b0),
        .D1(1'b1),
        .D2(1'b0),
        .D3(1'b1),
        .Q(tx_clock_pin)
    );

endmodule
