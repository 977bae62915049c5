// SRAM data pad, bidirectional, with the tristate input taken straight from the output enable register
module tm_sram_data_pad (
    inout  wire pad,
    input  wire data_out,
    input  wire data_oe_n,
    output wire data_in
);

`ifdef SYNTHESIS
    TRELLIS_IO #(.DIR("BIDIR")) buffer (
        .B (pad),
        .I (data_out),
        .T (data_oe_n),
        .O (data_in)
    );
`else
    // The simulators have no TRELLIS_IO model, so they see the same pad as a
    // plain tristate. Synthesis must not, because the inverter it would put
    // in front of T keeps the enable register out of the I/O cell.
    assign pad = data_oe_n ? 1'bz : data_out;
    assign data_in = pad;
`endif

endmodule
