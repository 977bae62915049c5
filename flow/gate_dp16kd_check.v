// DP16KD model against the RTL block RAM, in the three modes that tm_top uses
`timescale 1ns/1ps

module tb_gate_dp16kd;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;
    integer cycle;
    integer reads [0:2];
    integer errors [0:2];

    // Stimulus shared by the three pairs, cut to each width
    reg        write_enable = 1'b0;
    reg        read_enable = 1'b0;
    reg [10:0] write_address = 11'd0;
    reg [10:0] read_address = 11'd0;
    reg [35:0] write_data = 36'd0;
    reg        read_seen = 1'b0;

    wire [35:0] rtl_36, gate_36;
    wire [17:0] rtl_18, gate_18;
    wire [8:0]  rtl_9, gate_9;

    tm_engine_ram #(.WIDTH(36), .ADDR_WIDTH(9)) rtl_ram_36 (
        .clk (clk), .write_enable (write_enable), .write_address (write_address[8:0]),
        .write_data (write_data), .read_enable (read_enable), .read_address (read_address[8:0]),
        .read_data (rtl_36));
    gate_ram_36 gate_ram_36 (
        .clk (clk), .write_enable (write_enable), .write_address (write_address[8:0]),
        .write_data (write_data), .read_enable (read_enable), .read_address (read_address[8:0]),
        .read_data (gate_36));

    tm_engine_ram #(.WIDTH(18), .ADDR_WIDTH(10)) rtl_ram_18 (
        .clk (clk), .write_enable (write_enable), .write_address (write_address[9:0]),
        .write_data (write_data[17:0]), .read_enable (read_enable), .read_address (read_address[9:0]),
        .read_data (rtl_18));
    gate_ram_18 gate_ram_18 (
        .clk (clk), .write_enable (write_enable), .write_address (write_address[9:0]),
        .write_data (write_data[17:0]), .read_enable (read_enable), .read_address (read_address[9:0]),
        .read_data (gate_18));

    tm_engine_ram #(.WIDTH(9), .ADDR_WIDTH(11)) rtl_ram_9 (
        .clk (clk), .write_enable (write_enable), .write_address (write_address),
        .write_data (write_data[8:0]), .read_enable (read_enable), .read_address (read_address),
        .read_data (rtl_9));
    gate_ram_9 gate_ram_9 (
        .clk (clk), .write_enable (write_enable), .write_address (write_address),
        .write_data (write_data[8:0]), .read_enable (read_enable), .read_address (read_address),
        .read_data (gate_9));

    // Compare once the registered read has settled. The RTL output register
    // is X until its first read, where the block RAM output starts at zero.
    always @(negedge clk) if (read_seen && ^{rtl_36, rtl_18, rtl_9} !== 1'bx) begin
        reads[0] = reads[0] + 1;
        reads[1] = reads[1] + 1;
        reads[2] = reads[2] + 1;
        if (rtl_36 !== gate_36) begin
            errors[0] = errors[0] + 1;
            if (errors[0] <= 5)
                $display("FAIL 36-bit RAM read %h, RTL %h (cycle %0d)", gate_36, rtl_36, cycle);
        end
        if (rtl_18 !== gate_18) begin
            errors[1] = errors[1] + 1;
            if (errors[1] <= 5)
                $display("FAIL 18-bit RAM read %h, RTL %h (cycle %0d)", gate_18, rtl_18, cycle);
        end
        if (rtl_9 !== gate_9) begin
            errors[2] = errors[2] + 1;
            if (errors[2] <= 5)
                $display("FAIL 9-bit RAM read %h, RTL %h (cycle %0d)", gate_9, rtl_9, cycle);
        end
    end

    task check;
        input          condition;
        input [8*80-1:0] what;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", what);
            end
        end
    endtask

    integer seed = 7;
    integer index;

    initial begin
        for (index = 0; index < 3; index = index + 1) begin
            reads[index] = 0;
            errors[index] = 0;
        end

        // Fill every address so that the RTL arrays hold no X
        @(posedge clk);
        for (cycle = 0; cycle < 2048; cycle = cycle + 1) begin
            #1;
            write_enable = 1'b1;
            write_address = cycle;
            write_data = {$random(seed), $random(seed)};
            @(posedge clk);
        end

        // Random reads and writes, never on one address in one cycle, where the RTL leaves the result open
        for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
            #1;
            write_enable = {$random(seed)} % 2;
            read_enable = {$random(seed)} % 4 != 0;
            write_address = $random(seed);
            read_address = (cycle % 16 < 4) ? write_address + 11'd1 : $random(seed);
            if (read_address[8:0] == write_address[8:0])
                read_address = read_address ^ 11'h1;
            write_data = {$random(seed), $random(seed)};
            read_seen = 1'b1;
            @(posedge clk);
        end
        #1;
        write_enable = 1'b0;
        read_enable = 1'b0;
        @(posedge clk);
        @(negedge clk);

        check(reads[0] > 19990, "every cycle after the first read compared");
        check(reads[0] > 10000 && errors[0] == 0, "36-bit RAM (one write port, one read port) equals the RTL");
        check(reads[1] > 10000 && errors[1] == 0, "18-bit RAM (read before write) equals the RTL");
        check(reads[2] > 10000 && errors[2] == 0, "9-bit RAM (read before write) equals the RTL");
        $display("dp16kd: %0d, %0d and %0d mismatches in %0d compared cycles", errors[0], errors[1], errors[2], reads[0]);
        $display("dp16kd: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
