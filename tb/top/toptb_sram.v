// Pipelined synchronous SRAM, 512K x 36, one cycle of pipeline
module toptb_sram (
    input  wire        clk,
    input  wire [18:0] address,
    inout  wire [35:0] data,
    input  wire [3:0]  byte_write_n,
    input  wire        chip_enable_n,
    input  wire        write_enable_n,
    input  wire        output_enable_n,
    input  wire        advance_load_n,
    input  wire        sleep
);

    reg [35:0] memory [0:524287];

    // Address and command stage, then data stage
    reg        stage_valid = 1'b0;
    reg        stage_write = 1'b0;
    reg [18:0] stage_address = 19'd0;
    reg [3:0]  stage_bytes = 4'hF;
    reg [35:0] read_data = 36'd0;
    reg        read_drive = 1'b0;

    integer accesses = 0;
    integer unknown_controls = 0;
    integer contention = 0;

    assign data = (read_drive && !output_enable_n) ? read_data : 36'bz;

    always @(posedge clk) begin
        if (chip_enable_n !== 1'b0 && chip_enable_n !== 1'b1)
            unknown_controls = unknown_controls + 1;

        // Data stage of the access issued one cycle before
        read_drive <= 1'b0;
        if (stage_valid) begin
            if (stage_write) begin
                if (!stage_bytes[0]) memory[stage_address][8:0]   <= data[8:0];
                if (!stage_bytes[1]) memory[stage_address][17:9]  <= data[17:9];
                if (!stage_bytes[2]) memory[stage_address][26:18] <= data[26:18];
                if (!stage_bytes[3]) memory[stage_address][35:27] <= data[35:27];
            end else begin
                read_data <= memory[stage_address];
                read_drive <= 1'b1;
            end
        end

        // Command stage; a burst advance steps the address
        stage_valid <= 1'b0;
        if (chip_enable_n === 1'b0 && sleep !== 1'b1) begin
            accesses = accesses + 1;
            stage_valid <= 1'b1;
            if (advance_load_n === 1'b0) begin
                stage_write <= write_enable_n === 1'b0;
                stage_address <= address;
            end else begin
                stage_address <= stage_address + 19'd1;
            end
            stage_bytes <= byte_write_n;
        end
    end

    always @(data)
        if (read_drive && !output_enable_n && data !== read_data)
            contention = contention + 1;

endmodule
