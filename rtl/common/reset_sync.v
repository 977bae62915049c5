// Reset synchronizer, asynchronous assert and two-flop release
module reset_sync (
    input  wire clk,
    input  wire rst_in,
    output wire rst_out
);

    (* ASYNC_REG = "TRUE" *) reg [1:0] stages;

    // Start in reset after configuration, even with no edge on rst_in
    initial stages = 2'b11;

    always @(posedge clk or posedge rst_in) begin
        if (rst_in)
            stages <= 2'b11;
        else
            stages <= {stages[0], 1'b0};
    end

    assign rst_out = stages[1];

endmodule
