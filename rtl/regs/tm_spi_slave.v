// SPI mode 0 slave, oversampled by the ctrl clock.
//
// SCK, CS_N and MOSI pass through two-flop synchronizers and the slave acts on
// the rising SCK edges that it sees. A frame is an R/W bit, a 7-bit address
// and 32 data bits. The addressed register is loaded into the transmit shift
// register on the eighth edge, and a write is handed on after the fortieth.
module tm_spi_slave (
    input  wire        clk,
    input  wire        rst,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        spi_miso_enable,

    output wire [6:0]  read_address,
    input  wire [31:0] read_data,

    output reg         write_valid,
    output reg  [6:0]  write_address,
    output reg  [31:0] write_data
);

    // Pin synchronizers
    // The synchronizers and edge history keep running through a reset, so
    // that a frame cut by the reset is not mistaken for a new one after it.
    wire sck_sync;
    wire cs_n_sync;
    wire mosi_sync;

    sync_bit #(
        .WIDTH (3)
    ) pins (
        .clk (clk),
        .rst (1'b0),
        .d   ({spi_sck, spi_cs_n, spi_mosi}),
        .q   ({sck_sync, cs_n_sync, mosi_sync})
    );

    reg sck_previous;
    reg cs_n_previous;

    always @(posedge clk) begin
        sck_previous  <= sck_sync;
        cs_n_previous <= cs_n_sync;
    end

    wire sck_rise    = sck_sync && !sck_previous;
    wire frame_start = !cs_n_sync && cs_n_previous;

    // Frame
    reg        active;
    reg [5:0]  bit_count;
    reg [7:0]  command;
    reg [30:0] receive;
    reg [31:0] transmit;

    // On the eighth edge the last address bit is still on MOSI.
    assign read_address = {command[5:0], mosi_sync};

    always @(posedge clk) begin
        write_valid <= 1'b0;

        if (rst) begin
            active        <= 1'b0;
            bit_count     <= 6'd0;
            command       <= 8'd0;
            receive       <= 31'd0;
            transmit      <= 32'd0;
            write_address <= 7'd0;
            write_data    <= 32'd0;
        end else if (cs_n_sync) begin
            active   <= 1'b0;
            transmit <= 32'd0;
        end else if (frame_start) begin
            active    <= 1'b1;
            bit_count <= 6'd0;
            transmit  <= 32'd0;
        end else if (active && sck_rise) begin
            if (bit_count != 6'd40)
                bit_count <= bit_count + 6'd1;

            if (bit_count < 6'd8)
                command <= {command[6:0], mosi_sync};
            else if (bit_count < 6'd40)
                receive <= {receive[29:0], mosi_sync};

            if (bit_count == 6'd7)
                transmit <= read_data;
            else
                transmit <= {transmit[30:0], 1'b0};

            if (bit_count == 6'd39 && !command[7]) begin
                write_valid   <= 1'b1;
                write_address <= command[6:0];
                write_data    <= {receive[30:0], mosi_sync};
            end
        end
    end

    assign spi_miso = transmit[31];

    // Released straight from the pin so that a shared MISO line is free as
    // soon as CS_N rises, without waiting for the synchronizer.
    assign spi_miso_enable = !spi_cs_n;

endmodule
