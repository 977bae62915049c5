// SRAM data pin registers: output, output enable and read capture
//
// All three sit in the pin's I/O cell, which has one clock, so they all run
// on the capture clock. The output enable is active low because it drives
// the pad's tristate input directly. The reset comes from clk_sram and is
// timed like the data, a capture phase after the clk_sram edge.
(* keep_hierarchy *)
module tm_sram_data_pin (
    input  wire clk_capture,
    input  wire rst,
    input  wire out_next,
    input  wire oe_n_next,
    output wire pad_out,
    output wire pad_oe_n,
    input  wire pad_in,
    output wire captured
);

    (* syn_useioff = 1 *) reg out_pin;
    (* syn_useioff = 1 *) reg oe_n_pin;
    (* syn_useioff = 1 *) reg in_pin;

    always @(posedge clk_capture) begin
        if (rst) begin
            out_pin  <= 1'b0;
            oe_n_pin <= 1'b1;
            in_pin   <= 1'b0;
        end else begin
            out_pin  <= out_next;
            oe_n_pin <= oe_n_next;
            in_pin   <= pad_in;
        end
    end

    assign pad_out  = out_pin;
    assign pad_oe_n = oe_n_pin;
    assign captured = in_pin;

endmodule
