// Checks of the ECP5 primitive models against their documented behaviour
`timescale 1ns/1ps
module tb_ecp5_models;

    integer passed = 0;
    integer failed = 0;

    task check(input condition, input [8*64-1:0] what);
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0t %0s", $time, what);
            end
        end
    endtask

    function close(input real value, input real expected, input real tolerance);
        close = value > expected - tolerance && value < expected + tolerance;
    endfunction

    // PLL: 25 MHz in, 600 MHz VCO
    reg oscillator = 0;
    reg pll_reset = 1;
    wire clk_op, clk_os, clk_os2, clk_os3, lock;

    always #20 oscillator = ~oscillator;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(12), .CLKOP_DIV(2), .CLKOS_DIV(12),
        .CLKOS2_DIV(2), .CLKOS3_DIV(4),
        .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .CLKOS3_ENABLE("ENABLED"),
        .CLKOP_CPHASE(1), .CLKOS2_CPHASE(2), .CLKOS2_FPHASE(4), .CLKOS3_CPHASE(1)
    ) pll (
        .CLKI(oscillator), .CLKFB(clk_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0),
        .PLLWAKESYNC(1'b0), .RST(pll_reset), .ENCLKOP(1'b1), .ENCLKOS(1'b1),
        .ENCLKOS2(1'b1), .ENCLKOS3(1'b1), .CLKOP(clk_op), .CLKOS(clk_os),
        .CLKOS2(clk_os2), .CLKOS3(clk_os3), .LOCK(lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    realtime rise_op [0:1];
    realtime rise_os [0:1];
    realtime rise_os2 [0:1];
    realtime rise_os3 [0:1];
    always @(posedge clk_op)  begin rise_op[0]  = rise_op[1];  rise_op[1]  = $realtime; end
    always @(posedge clk_os)  begin rise_os[0]  = rise_os[1];  rise_os[1]  = $realtime; end
    always @(posedge clk_os2) begin rise_os2[0] = rise_os2[1]; rise_os2[1] = $realtime; end
    always @(posedge clk_os3) begin rise_os3[0] = rise_os3[1]; rise_os3[1] = $realtime; end

    // Delay line
    reg delay_in = 0;
    wire delay_out;
    realtime delay_change;

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(10)) delay (
        .A(delay_in), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delay_out), .CFLAG());

    // Gearing loopback: ODDRX2F into IDDRX2F on one edge clock
    reg edge_source = 0;
    reg gear_reset = 1;
    reg clock_gate = 1;
    wire clk_edge, clk_slow, clk_gated, serial;
    reg [3:0] send_word = 4'h0;
    wire q0, q1, q2, q3;

    always #1.6667 edge_source = ~edge_source;

    ECLKSYNCB edge_sync (.ECLKI(edge_source), .STOP(1'b0), .ECLKO(clk_edge));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(clk_edge), .RST(gear_reset), .ALIGNWD(1'b0), .CDIVX(clk_slow));
    ODDRX2F serializer (.SCLK(clk_slow), .ECLK(clk_edge), .RST(gear_reset),
        .D0(send_word[3]), .D1(send_word[2]), .D2(send_word[1]), .D3(send_word[0]), .Q(serial));
    // A quarter edge-clock period of delay puts the sampling edges in the
    // middle of the bits, as the forwarded clock does on the board.
    wire serial_delayed;
    DELAYF #(.DEL_VALUE(33)) loop_delay (
        .A(serial), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(serial_delayed), .CFLAG());
    IDDRX2F deserializer (.D(serial_delayed), .SCLK(clk_slow), .ECLK(clk_edge), .RST(gear_reset),
        .ALIGNWD(1'b0), .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3));
    DCCA gate (.CLKI(clk_slow), .CE(clock_gate), .CLKO(clk_gated));

    // Serial capture of the ODDRX2F output, one bit per edge-clock half period
    reg [31:0] serial_bits = 0;
    always @(clk_edge) begin
        #0.8;
        serial_bits = {serial_bits[30:0], serial};
    end

    integer gated_edges = 0;
    always @(posedge clk_gated) gated_edges = gated_edges + 1;

    integer i;
    integer shift;
    integer found;
    reg matched;
    reg [3:0] received [0:15];
    reg [3:0] words [0:15];
    reg [3:0] expected_word;

    initial for (i = 0; i < 16; i = i + 1) words[i] = (i * 7 + 3) ^ (i >> 1);

    initial begin
        // PLL
        #200 pll_reset = 0;
        check(!lock, "LOCK high during reset");
        wait (lock);
        repeat (10) @(posedge clk_os);
        check(close(rise_op[1] - rise_op[0], 3.3333, 0.01), "CLKOP is not 300 MHz");
        check(close(rise_os[1] - rise_os[0], 20.0, 0.01), "CLKOS is not 50 MHz");
        check(close(rise_os3[1] - rise_os3[0], 6.6667, 0.01), "CLKOS3 is not 150 MHz");
        @(posedge clk_os2);
        #0.1;
        check(close($realtime - rise_op[1], 1.6667 * 1.5 + 0.1, 0.01),
              "CLKOS2 is not 1.5 VCO periods after CLKOP");
        @(posedge clk_os3);
        #0.1;
        check(close($realtime - rise_op[1], 0.1, 0.01), "CLKOS3 is not aligned with CLKOP");
        pll_reset = 1;
        #1 check(!lock, "LOCK stays high after reset");

        // Delay line
        #10 delay_in = 1;
        delay_change = $realtime;
        @(delay_out);
        check(close($realtime - delay_change, 0.250, 0.002), "DELAYF 10 taps is not 250 ps");

        // Gearing: D0 leaves first and Q0 is the earliest bit
        #20 gear_reset = 0;
        repeat (4) @(posedge clk_slow);
        for (i = 0; i < 16; i = i + 1) begin
            @(posedge clk_slow);
            send_word <= words[i];
            received[i] = {q0, q1, q2, q3};
        end
        found = -1;
        for (shift = 0; shift < 8; shift = shift + 1) begin
            matched = 1;
            for (i = 4; i < 16; i = i + 1) begin
                expected_word = {words[i - 4], words[i - 3], words[i - 2]} >> shift;
                if (received[i] != expected_word)
                    matched = 0;
            end
            if (matched)
                found = shift;
        end
        check(found >= 0, "IDDRX2F words are not the ODDRX2F words in time order");

        // Pin order: 1000 then 0111 must read 10000111 in time
        @(posedge clk_slow);
        send_word <= 4'b1000;
        @(posedge clk_slow);
        send_word <= 4'b0111;
        @(posedge clk_slow);
        send_word <= 4'b0000;
        repeat (4) @(posedge clk_slow);
        matched = 0;
        for (i = 0; i + 8 <= 32; i = i + 1)
            if (((serial_bits >> i) & 32'hff) == 32'b10000111)
                matched = 1;
        if (!matched)
            $display("serial stream %b", serial_bits);
        check(matched, "ODDRX2F D0 is not the first bit on the pin");

        // Clock gate
        clock_gate = 0;
        repeat (4) @(posedge clk_edge);
        gated_edges = 0;
        repeat (8) @(posedge clk_edge);
        check(gated_edges == 0, "DCCA passes the clock with CE low");
        clock_gate = 1;
        repeat (8) @(posedge clk_edge);
        check(gated_edges >= 3, "DCCA does not pass the clock with CE high");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
