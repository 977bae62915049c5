// Check counting shared by the core testbenches

integer checks_passed = 0;
integer checks_failed = 0;

task check(input condition, input [8*96-1:0] message);
    begin
        if (condition === 1'b1) begin
            checks_passed = checks_passed + 1;
        end else begin
            checks_failed = checks_failed + 1;
            $display("FAIL %0t: %0s", $time, message);
        end
    end
endtask

task finish_summary;
    begin
        $display("%0d passed, %0d failed", checks_passed, checks_failed);
        $finish;
    end
endtask
