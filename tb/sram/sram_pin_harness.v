// Controller with its pins, clocks and a pseudo-random traffic source, for the I/O register check
module sram_pin_harness (
    input  wire        clk_25m,
    input  wire        reset_n,
    output wire        irq_n,
    output wire        sram_clk,
    output wire [18:0] sram_address,
    inout  wire [35:0] sram_data,
    output wire [3:0]  sram_bw_n,
    output wire        sram_ce_n,
    output wire        sram_we_n,
    output wire        sram_oe_n,
    output wire        sram_adv_ld_n,
    output wire        sram_zz
);

    wire clk_core;
    wire clk_sram;
    wire clk_sram_capture;
    wire lock_b;
    wire lock_c;
    wire rst_core;
    wire rst_sram;

    tm_clocks clocks (
        .clk_oscillator   (clk_25m),
        .clk_tx_edge      (),
        .clk_ctrl         (),
        .lock_a           (),
        .clk_core         (clk_core),
        .lock_b           (lock_b),
        .clk_sram         (clk_sram),
        .clk_sram_capture (clk_sram_capture),
        .lock_c           (lock_c)
    );

    reset_sync core_reset (
        .clk     (clk_core),
        .rst_in  (~reset_n | ~lock_b),
        .rst_out (rst_core)
    );

    reset_sync sram_reset (
        .clk     (clk_sram),
        .rst_in  (~reset_n | ~lock_c),
        .rst_out (rst_sram)
    );

    // Traffic from a 64-bit LFSR
    reg [63:0] lfsr = 64'h0123_4567_89ab_cdef;

    always @(posedge clk_core)
        lfsr <= {lfsr[62:0], lfsr[63] ^ lfsr[62] ^ lfsr[60] ^ lfsr[59]};

    wire [3:0]   response_valid;
    wire [59:0]  response_index;
    wire [3:0]   response_epoch;
    wire [575:0] response_data;
    wire         restart;
    wire [35:0]  data_out;
    wire [35:0]  data_oe_n;
    wire [35:0]  data_in;
    wire         status_word;
    wire         status_burst;
    wire         status_turnaround;

    tm_sram_controller controller (
        .clk_core             (clk_core),
        .rst_core             (rst_core),
        .clk_sram             (clk_sram),
        .clk_sram_capture     (clk_sram_capture),
        .rst_sram             (rst_sram),
        .spill_request_valid  (lfsr[7:4]),
        .spill_request_ready  (),
        .spill_request_write  (lfsr[3:0]),
        .spill_request_index  ({4{lfsr[22:8]}}),
        .spill_request_epoch  (lfsr[27:24]),
        .spill_request_data   ({9{lfsr}}),
        .spill_response_valid (response_valid),
        .spill_response_index (response_index),
        .spill_response_epoch (response_epoch),
        .spill_response_data  (response_data),
        .spill_restart        (restart),
        .sram_clk             (sram_clk),
        .sram_address         (sram_address),
        .sram_data_out        (data_out),
        .sram_data_oe_n       (data_oe_n),
        .sram_data_in         (data_in),
        .sram_bw_n            (sram_bw_n),
        .sram_ce_n            (sram_ce_n),
        .sram_we_n            (sram_we_n),
        .sram_oe_n            (sram_oe_n),
        .sram_adv_ld_n        (sram_adv_ld_n),
        .sram_zz              (sram_zz),
        .status_word          (status_word),
        .status_burst         (status_burst),
        .status_turnaround    (status_turnaround)
    );

    // The pad's tristate input takes the output enable register directly,
    // with no inverter between them, or the register cannot be packed.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1) begin : data_pads
            TRELLIS_IO #(.DIR("BIDIR")) pad (
                .B (sram_data[bit_index]),
                .I (data_out[bit_index]),
                .T (data_oe_n[bit_index]),
                .O (data_in[bit_index])
            );
        end
    endgenerate

    // Every result reaches a pin, so that nothing is optimized away
    reg core_fold = 1'b0;
    reg sram_fold = 1'b0;

    always @(posedge clk_core)
        core_fold <= ^{core_fold, response_valid, response_index, response_epoch, response_data, restart};

    always @(posedge clk_sram)
        sram_fold <= sram_fold ^ status_word ^ status_burst ^ status_turnaround;

    assign irq_n = core_fold ^ sram_fold;

endmodule
