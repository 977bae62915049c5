// SRAM output pin register, placed in the pin's I/O cell
//
// Each pin has its own instance, kept as a hierarchy of its own, because
// synthesis would otherwise merge pins with equal inputs (the four byte
// writes) into one flip-flop that no single I/O cell can hold.
(* keep_hierarchy *)
module tm_sram_output_pin #(
    parameter [0:0] RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    (* syn_useioff = 1 *) reg flop;

    always @(posedge clk) begin
        if (rst)
            flop <= RESET_VALUE;
        else
            flop <= d;
    end

    assign q = flop;

endmodule
