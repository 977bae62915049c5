// Small design for the flow checks: PLL, both edge clocks, gearing, two units
module smoke_counter (
    input  wire       clk,
    input  wire [3:0] in_word,
    output wire       out_bit
);

    reg [15:0] count;

    always @(posedge clk)
        count <= count + {12'd0, in_word};

    assign out_bit = count[15];

endmodule

module smoke (
    input  wire clk_25m,
    input  wire rx_clk,
    input  wire rx_frame,
    output wire tx_clk,
    output wire irq_n
);

    wire clk_tx_edge;
    wire clk_ctrl;
    wire lock_a;

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "300" *)
    (* FREQUENCY_PIN_CLKOS = "50" *)
    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (12),
        .FEEDBK_PATH  ("CLKOP"),
        .CLKOP_ENABLE ("ENABLED"),
        .CLKOP_DIV    (2),
        .CLKOP_CPHASE (1),
        .CLKOS_ENABLE ("ENABLED"),
        .CLKOS_DIV    (12),
        .CLKOS_CPHASE (1)
    ) pll_a (
        .CLKI (clk_25m), .CLKFB (clk_tx_edge), .CLKOP (clk_tx_edge), .CLKOS (clk_ctrl), .LOCK (lock_a),
        .RST (1'b0), .STDBY (1'b0), .PHASESEL0 (1'b0), .PHASESEL1 (1'b0), .PHASEDIR (1'b1),
        .PHASESTEP (1'b1), .PHASELOADREG (1'b1), .PLLWAKESYNC (1'b0),
        .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0)
    );

    // Edge clocks and gearing
    wire rx_eclk, rx_sclk, tx_eclk, tx_sclk;
    wire [3:0] rx_word;
    reg  [3:0] tx_word;

    ECLKSYNCB rx_sync (.ECLKI (rx_clk), .STOP (1'b0), .ECLKO (rx_eclk));
    CLKDIVF #(.DIV ("2.0")) rx_divider (.CLKI (rx_eclk), .RST (1'b0), .ALIGNWD (1'b0), .CDIVX (rx_sclk));
    ECLKSYNCB tx_sync (.ECLKI (clk_tx_edge), .STOP (1'b0), .ECLKO (tx_eclk));
    CLKDIVF #(.DIV ("2.0")) tx_divider (.CLKI (tx_eclk), .RST (1'b0), .ALIGNWD (1'b0), .CDIVX (tx_sclk));

    IDDRX2F rx_gear (
        .D (rx_frame), .SCLK (rx_sclk), .ECLK (rx_eclk), .RST (1'b0), .ALIGNWD (1'b0),
        .Q0 (rx_word[0]), .Q1 (rx_word[1]), .Q2 (rx_word[2]), .Q3 (rx_word[3])
    );

    always @(posedge tx_sclk)
        tx_word <= tx_word + 4'd1;

    ODDRX2F tx_gear (
        .D0 (tx_word[0]), .D1 (tx_word[1]), .D2 (tx_word[2]), .D3 (tx_word[3]),
        .SCLK (tx_sclk), .ECLK (tx_eclk), .RST (1'b0), .Q (tx_clk)
    );

    // Two units for the placement picture
    wire rx_bit, ctrl_bit;

    smoke_counter rx_counter (.clk (rx_sclk), .in_word (rx_word), .out_bit (rx_bit));
    smoke_counter ctrl_counter (.clk (clk_ctrl), .in_word ({3'd0, lock_a ^ rx_bit}), .out_bit (ctrl_bit));

    assign irq_n = ~ctrl_bit;

endmodule
