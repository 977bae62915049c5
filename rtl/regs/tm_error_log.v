// Circular error log of 512 entries in block RAM.
//
// Events of 29 kinds arrive as one-cycle pulses and wait in a pending vector
// until they are written, the lowest kind first, one entry per cycle. Each
// kind is written at most once per log period (65,536 cycles by default), so
// that a stream of one kind cannot flush the rest of the log. An entry holds the
// time stamp, a source and a code.
module tm_error_log #(
    parameter PERIOD_LOG2 = 16
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        enable,
    input  wire [31:0] time_stamp,
    input  wire [28:0] events,

    input  wire [8:0]  read_index,
    output wire [31:0] read_time,
    output wire [7:0]  read_event,
    output wire        read_valid,

    output reg  [8:0]  pointer,
    output reg         wrapped
);

    localparam KINDS = 29;

    // Source in 7:4 and code in 3:0, in the order of the kinds
    function [7:0] label;
        input [4:0] kind;
        case (kind)
            5'd0:  label = 8'h01;
            5'd1:  label = 8'h02;
            5'd2:  label = 8'h03;
            5'd3:  label = 8'h04;
            5'd4:  label = 8'h05;
            5'd5:  label = 8'h11;
            5'd6:  label = 8'h12;
            5'd7:  label = 8'h13;
            5'd8:  label = 8'h14;
            5'd9:  label = 8'h15;
            5'd10: label = 8'h21;
            5'd11: label = 8'h22;
            5'd12: label = 8'h23;
            5'd13: label = 8'h24;
            5'd14: label = 8'h25;
            5'd15: label = 8'h31;
            5'd16: label = 8'h32;
            5'd17: label = 8'h33;
            5'd18: label = 8'h34;
            5'd19: label = 8'h35;
            5'd20: label = 8'h81;
            5'd21: label = 8'h82;
            5'd22: label = 8'h83;
            5'd23: label = 8'h84;
            5'd24: label = 8'h85;
            5'd25: label = 8'h86;
            5'd26: label = 8'h91;
            5'd27: label = 8'h92;
            5'd28: label = 8'ha1;
            default: label = 8'h00;
        endcase
    endfunction

    // Pick the lowest pending kind
    reg [KINDS-1:0] pending;
    reg [KINDS-1:0] logged;

    wire [KINDS-1:0] selected = pending & (~pending + 1'b1);

    reg [4:0] kind;
    integer k;

    always @(*) begin
        kind = 5'd0;
        for (k = 0; k < KINDS; k = k + 1)
            if (selected[k])
                kind = k[4:0];
    end

    wire period_start = time_stamp[PERIOD_LOG2-1:0] == {PERIOD_LOG2{1'b0}};
    wire write        = enable && |(selected & ~logged);

    always @(posedge clk) begin
        if (rst) begin
            pending <= {KINDS{1'b0}};
            logged  <= {KINDS{1'b0}};
            pointer <= 9'd0;
            wrapped <= 1'b0;
        end else begin
            pending <= (pending & ~selected) | events;
            if (period_start)
                logged <= write ? selected : {KINDS{1'b0}};
            else if (write)
                logged <= logged | selected;
            if (write) begin
                pointer <= pointer + 9'd1;
                if (pointer == 9'd511)
                    wrapped <= 1'b1;
            end
        end
    end

    // Log memory
    reg [39:0] memory [0:511];
    reg [39:0] entry;
    reg        entry_valid;

    always @(posedge clk) begin
        if (write)
            memory[pointer] <= {time_stamp, label(kind)};
        entry <= memory[read_index];
    end

    // An entry not written since the ctrl reset reads as zero.
    always @(posedge clk) begin
        if (rst)
            entry_valid <= 1'b0;
        else
            entry_valid <= wrapped || read_index < pointer;
    end

    assign read_valid = entry_valid;
    assign read_time  = entry_valid ? entry[39:8] : 32'd0;
    assign read_event = entry_valid ? entry[7:0] : 8'd0;

endmodule
