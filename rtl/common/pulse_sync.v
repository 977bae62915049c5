// Toggle pulse synchronizer
module pulse_sync (
    input  wire clk_src,
    input  wire rst_src,
    input  wire pulse_src,
    input  wire clk_dst,
    input  wire rst_dst,
    output wire pulse_dst
);

    // The toggle path is never reset. A reset of one side alone would
    // otherwise look like a toggle to the other side and make a false pulse.
    reg toggle_src;
    (* ASYNC_REG = "TRUE" *) reg [1:0] toggle_sync;
    reg toggle_seen;

    initial begin
        toggle_src  = 1'b0;
        toggle_sync = 2'b00;
        toggle_seen = 1'b0;
    end

    always @(posedge clk_src) begin
        if (pulse_src && !rst_src)
            toggle_src <= ~toggle_src;
    end

    always @(posedge clk_dst) begin
        toggle_sync <= {toggle_sync[0], toggle_src};
        toggle_seen <= toggle_sync[1];
    end

    assign pulse_dst = (toggle_sync[1] ^ toggle_seen) && !rst_dst;

endmodule
