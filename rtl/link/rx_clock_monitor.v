// Inbound clock presence check, seen from the core domain.
//
// A divider in the rx domain toggles every eight rx cycles and is never
// reset, so it keeps running through the rx reset that it causes. The core
// domain synchronizes the toggle and requests an rx reset when no edge has
// been seen for TIMEOUT_CYCLES. The request is released by the second edge
// after the clock returns.
module rx_clock_monitor #(
    parameter TIMEOUT_CYCLES = 90
) (
    input  wire clk_rx,
    input  wire clk_core,
    input  wire rst_core,
    output reg  rx_clock_lost
);

    // rx side divider, starts from configuration
    reg [2:0] divider;

    initial divider = 3'd0;

    always @(posedge clk_rx)
        divider <= divider + 3'd1;

    // Core side
    (* ASYNC_REG = "TRUE" *) reg [1:0] toggle_sync;
    reg        toggle_seen;
    reg [7:0]  quiet_cycles;
    reg        edge_after_loss;

    wire toggle_edge = toggle_sync[1] ^ toggle_seen;

    always @(posedge clk_core) begin
        toggle_sync <= {toggle_sync[0], divider[2]};
        toggle_seen <= toggle_sync[1];

        if (rst_core) begin
            quiet_cycles <= 8'd0;
            rx_clock_lost <= 1'b0;
            edge_after_loss <= 1'b0;
        end else if (toggle_edge) begin
            quiet_cycles <= 8'd0;
            if (rx_clock_lost) begin
                if (edge_after_loss)
                    rx_clock_lost <= 1'b0;
                edge_after_loss <= ~edge_after_loss;
            end
        end else if (quiet_cycles == TIMEOUT_CYCLES - 1) begin
            rx_clock_lost <= 1'b1;
            edge_after_loss <= 1'b0;
        end else
            quiet_cycles <= quiet_cycles + 8'd1;
    end

endmodule
