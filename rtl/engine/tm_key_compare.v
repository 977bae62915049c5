// Match of one batch key against one window slot, with the slot's wildcards,
// built from LUT4 cells: two-bit equalities, then AND trees. With CANCEL set
// the row also takes a cancel, which compares context and handle only.
// We place the LUTs by hand because synthesis merged the trees of the 128
// compares into a larger and deeper network, and we keep them off carry
// chains because chains fill every slice input of their tiles with distinct
// signals that the router cannot swap, and the array then does not route.
// Simulation takes the expression. The engine's compare check proves the two
// equal with the vendor cell model.

module tm_key_compare #(
    parameter CANCEL = 0
) (
    input  [71:0] slot_key,
    input         slot_any_source,
    input         slot_any_tag,
    input         slot_valid,
    input  [71:0] batch_key,
    input  [23:0] slot_handle,
    input  [23:0] cancel_handle,
    input         cancel_mode,
    output        match
);

`ifdef SYNTHESIS
    localparam [15:0] PAIR = 16'h8421;
    localparam [15:0] AND4 = 16'h8000;
    // D | (A & B & C)
    localparam [15:0] ALL3_OR_D = 16'hff80;
    // A & (B | C)
    localparam [15:0] A_AND_B_OR_C = 16'ha8a8;
    // A | B | C
    localparam [15:0] OR3 = 16'hfefe;
    // !D | (A & B & C)
    localparam [15:0] ALL3_OR_NOT_D = 16'h80ff;
    // A & B & C
    localparam [15:0] AND3 = 16'h8080;

    // Two-bit equalities: tag 31:0, source 55:32, context 71:56
    wire [35:0] equal;
    wire [8:0]  group;
    genvar p;
    generate
        for (p = 0; p < 36; p = p + 1) begin : pair
            LUT4 #(.INIT(PAIR)) cell (.A(slot_key[2 * p]), .B(slot_key[2 * p + 1]),
                                      .C(batch_key[2 * p]), .D(batch_key[2 * p + 1]), .Z(equal[p]));
        end
        for (p = 0; p < 9; p = p + 1) begin : quad
            LUT4 #(.INIT(AND4)) cell (.A(equal[4 * p]), .B(equal[4 * p + 1]), .C(equal[4 * p + 2]),
                                      .D(equal[4 * p + 3]), .Z(group[p]));
        end
    endgenerate

    // Groups 0 to 3 are the tag, 4 to 6 the source, 7 and 8 the context.
    wire tag_all;
    wire source_ok;
    wire head;
    LUT4 #(.INIT(AND4)) tag_and (.A(group[0]), .B(group[1]), .C(group[2]), .D(group[3]), .Z(tag_all));
    LUT4 #(.INIT(ALL3_OR_D)) source_gate (.A(group[4]), .B(group[5]), .C(group[6]), .D(slot_any_source), .Z(source_ok));

    generate
        if (CANCEL) begin : with_cancel
            wire [11:0] handle_equal;
            wire [2:0]  handle_group;
            wire        source_or_cancel;
            wire        tag_ok;
            wire        handle_ok;
            for (p = 0; p < 12; p = p + 1) begin : handle_pair
                LUT4 #(.INIT(PAIR)) cell (.A(slot_handle[2 * p]), .B(slot_handle[2 * p + 1]),
                                          .C(cancel_handle[2 * p]), .D(cancel_handle[2 * p + 1]), .Z(handle_equal[p]));
            end
            for (p = 0; p < 3; p = p + 1) begin : handle_quad
                LUT4 #(.INIT(AND4)) cell (.A(handle_equal[4 * p]), .B(handle_equal[4 * p + 1]),
                                          .C(handle_equal[4 * p + 2]), .D(handle_equal[4 * p + 3]), .Z(handle_group[p]));
            end
            LUT4 #(.INIT(OR3)) source_cancel (.A(source_ok), .B(cancel_mode), .C(1'b0), .D(1'b0), .Z(source_or_cancel));
            LUT4 #(.INIT(OR3)) tag_cancel (.A(tag_all), .B(slot_any_tag), .C(cancel_mode), .D(1'b0), .Z(tag_ok));
            LUT4 #(.INIT(ALL3_OR_NOT_D)) handle_gate (.A(handle_group[0]), .B(handle_group[1]), .C(handle_group[2]),
                                                      .D(cancel_mode), .Z(handle_ok));
            LUT4 #(.INIT(AND4)) head_and (.A(group[7]), .B(group[8]), .C(source_or_cancel), .D(slot_valid), .Z(head));
            LUT4 #(.INIT(AND3)) result (.A(head), .B(tag_ok), .C(handle_ok), .D(1'b0), .Z(match));
        end else begin : header_only
            LUT4 #(.INIT(AND4)) head_and (.A(group[7]), .B(group[8]), .C(source_ok), .D(slot_valid), .Z(head));
            LUT4 #(.INIT(A_AND_B_OR_C)) result (.A(head), .B(tag_all), .C(slot_any_tag), .D(1'b0), .Z(match));
        end
    endgenerate
`else
    // An empty slot holds an unknown key in simulation, and its valid bit must
    // still give a known miss.
    wire cancel = CANCEL != 0 && cancel_mode;
    assign match = slot_valid && slot_key[71:56] == batch_key[71:56]
                   && (slot_any_source || cancel || slot_key[55:32] == batch_key[55:32])
                   && (slot_any_tag || cancel || slot_key[31:0] == batch_key[31:0])
                   && (!cancel || slot_handle == cancel_handle);
`endif

endmodule
