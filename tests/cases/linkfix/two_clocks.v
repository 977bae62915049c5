// Small two-clock design for the crossing check
module two_clocks (
    input  wire clk_fast,
    input  wire clk_slow,
    input  wire reset_n,
    input  wire level_in,
    output reg  word_parity,
    output wire level_out,
    output wire pulse_out
);

    wire rst_fast;
    wire rst_slow;

    reset_sync fast_reset (.clk(clk_fast), .rst_in(~reset_n), .rst_out(rst_fast));
    reset_sync slow_reset (.clk(clk_slow), .rst_in(~reset_n), .rst_out(rst_slow));

    // Counter words from the fast domain through the FIFO
    reg  [7:0] count;
    wire       write_ready;
    wire       read_valid;
    wire [7:0] read_word;

    always @(posedge clk_fast)
        if (rst_fast)
            count <= 8'd0;
        else if (write_ready)
            count <= count + 8'd1;

    async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) crossing (
        .wr_clk(clk_fast), .wr_rst(rst_fast), .wr_valid(1'b1), .wr_ready(write_ready),
        .wr_data(count),
        .rd_clk(clk_slow), .rd_rst(rst_slow), .rd_valid(read_valid), .rd_ready(1'b1),
        .rd_data(read_word));

    always @(posedge clk_slow)
        if (read_valid)
            word_parity <= ^read_word;

    sync_bit level_sync (.clk(clk_slow), .rst(rst_slow), .d(level_in), .q(level_out));

    pulse_sync wrap_sync (
        .clk_src(clk_fast), .rst_src(rst_fast), .pulse_src(count == 8'hff && write_ready),
        .clk_dst(clk_slow), .rst_dst(rst_slow), .pulse_dst(pulse_out));

endmodule
