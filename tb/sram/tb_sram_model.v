// Pipelined NoBL synchronous SRAM, 512K x 36, with its assumed timing
//
// A command is registered on a rising clock edge. Read data leaves the
// output register on the next edge (valid T_CO after it, held T_DOH after
// the edge that follows), and write data is taken on the second edge after
// its address. Byte writes are sampled with the address. A read of a word
// written just before it returns the new data, as in the real part.
`timescale 1ns/1ps
module tb_sram_model #(
    parameter real T_SETUP = 1.2,
    parameter real T_HOLD  = 0.3,
    parameter real T_CO    = 2.6,
    parameter real T_DOH   = 1.0,
    parameter real T_CLZ   = 1.0,
    parameter real T_CHZ   = 2.6,
    parameter real T_OEHZ  = 2.6
) (
    input  wire        clk,
    input  wire [18:0] address,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire        oe_n,
    input  wire [3:0]  bw_n,
    input  wire        adv_ld_n,
    input  wire        zz,
    input  wire [35:0] data_in,
    input  wire        check_enable,
    output wire        drive,
    output reg  [35:0] q
);

    reg [35:0] memory [0:524287];

    // Counters read by the testbench
    integer commands = 0;
    integer reads = 0;
    integer writes = 0;
    integer burst_starts = 0;
    integer undriven_writes = 0;
    integer failures = 0;
    integer edges = 0;

    // Pipeline: stage 1 is the command of the previous edge, stage 2 the one before
    reg        valid1 = 1'b0, valid2 = 1'b0;
    reg        write1 = 1'b0, write2 = 1'b0;
    reg [18:0] address1, address2;
    reg        previous_idle = 1'b1;

    reg output_on = 1'b0;
    reg oe_on = 1'b0;
    assign drive = output_on && oe_on;

    realtime last_control_change = -100.0;
    realtime earlier_control_change = -100.0;
    realtime last_data_change = -100.0;
    realtime earlier_data_change = -100.0;
    reg      data_edge = 1'b0;

    initial q = 36'bx;

    // Input change times
    // The change before the last one is kept as well, so that the setup
    // checks can skip a change made at the time of the edge itself.
    always @(address or ce_n or we_n or bw_n or adv_ld_n or zz) begin
        if ($realtime != last_control_change)
            earlier_control_change = last_control_change;
        last_control_change = $realtime;
    end

    always @(data_in) begin
        if ($realtime != last_data_change)
            earlier_data_change = last_data_change;
        last_data_change = $realtime;
    end

    // Hold is checked once T_HOLD has passed after each edge, not at each
    // input change. An input that changes at the time of the edge can be
    // processed before or after the edge, and the order differs between
    // simulators, so a check made at the change itself can miss it.
    always @(posedge clk) begin : hold_checks
        realtime edge_time;
        edge_time = $realtime;
        #(T_HOLD);
        if (check_enable && last_control_change >= edge_time && last_control_change - edge_time < T_HOLD) begin
            $display("FAIL sram timing: control hold %0.2f ns at %0t", last_control_change - edge_time, $time);
            failures = failures + 1;
        end
        if (check_enable && data_edge && last_data_change >= edge_time && last_data_change - edge_time < T_HOLD) begin
            $display("FAIL sram timing: data hold %0.2f ns at %0t", last_data_change - edge_time, $time);
            failures = failures + 1;
        end
    end

    function real settled_for;
        input real last_change;
        input real earlier_change;
        begin
            settled_for = $realtime - (last_change == $realtime ? earlier_change : last_change);
        end
    endfunction

    // Output enable turns the drivers on at once and off within T_OEHZ
    always @(oe_n) begin
        if (oe_n === 1'b0)
            oe_on <= 1'b1;
        else
            oe_on <= #(T_OEHZ) 1'b0;
    end

    always @(posedge clk) begin
        edges = edges + 1;

        // Input checks
        if (check_enable) begin
            if (settled_for(last_control_change, earlier_control_change) < T_SETUP) begin
                $display("FAIL sram timing: control setup %0.2f ns at %0t",
                         settled_for(last_control_change, earlier_control_change), $time);
                failures = failures + 1;
            end
            if ((^{ce_n, adv_ld_n, zz}) === 1'bx || (ce_n === 1'b0 && (^{address, we_n, bw_n}) === 1'bx)) begin
                $display("FAIL sram timing: unknown control or address at %0t", $time);
                failures = failures + 1;
            end
            if (adv_ld_n !== 1'b0 || zz !== 1'b0) begin
                $display("FAIL sram timing: ADV/LD_N or ZZ not low at %0t", $time);
                failures = failures + 1;
            end
        end

        // Late write of the command two edges back
        data_edge = valid2 && write2;
        if (valid2 && write2) begin
            if (check_enable && settled_for(last_data_change, earlier_data_change) < T_SETUP) begin
                $display("FAIL sram timing: data setup %0.2f ns at %0t",
                         settled_for(last_data_change, earlier_data_change), $time);
                failures = failures + 1;
            end
            if ((^data_in) === 1'bx)
                undriven_writes = undriven_writes + 1;
            memory[address2] = data_in;
        end

        // Read output of the command one edge back
        if (valid1 && !write1) begin
            q <= #(T_DOH) 36'bx;
            q <= #(T_CO) memory[address1];
            output_on <= #(T_CLZ) 1'b1;
        end else if (output_on) begin
            q <= #(T_DOH) 36'bx;
            output_on <= #(T_CHZ) 1'b0;
        end

        // New command
        valid2   = valid1;
        write2   = write1;
        address2 = address1;
        valid1   = ce_n === 1'b0;
        write1   = we_n === 1'b0;
        address1 = address;
        if (valid1) begin
            commands = commands + 1;
            if (write1) begin
                writes = writes + 1;
                if (check_enable && bw_n !== 4'b0000) begin
                    $display("FAIL sram timing: partial byte write %b at %0t", bw_n, $time);
                    failures = failures + 1;
                end
            end else begin
                reads = reads + 1;
            end
            if (previous_idle && address[1:0] == 2'd0)
                burst_starts = burst_starts + 1;
        end
        previous_idle = !valid1;
    end

endmodule
