// Single-port 512x64 macro with its request and read capture registers
module tethys_sram (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [31:0] wdata,
    input  wire        high,
    output reg  [63:0] rdata
);

    // Falling-edge request registers
    wire clock_inverted = ~clk;
    wire request_clk;

    reg        macro_enable;
    reg        macro_write;
    reg        macro_read;
    reg [1:0]  macro_mask;
    reg [8:0]  macro_address;
    reg [31:0] macro_data;

    // The gate stays open for one edge after the last access, so the macro
    // enables clear themselves without a reset. The read bit keeps it open
    // too, because a read bit left from power-up would otherwise hold the
    // capture gate open until the macro's first access.
    tethys_clock_gate u_request_gate (
        .clk         (clock_inverted),
        .enable      (enable | macro_enable | macro_read),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        macro_enable <= enable;
        macro_write <= enable & write;
        macro_read <= enable & ~write;
        macro_mask <= {enable & write & high, enable & write & ~high};
        macro_address <= address;
        macro_data <= wdata;
    end

    // Macro
    wire [63:0] macro_dout;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_enable),
        .A_WEN       (macro_write),
        .A_REN       (macro_read),
        .A_ADDR      (macro_address),
        .A_DIN       ({macro_data, macro_data}),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({{32{macro_mask[1]}}, {32{macro_mask[0]}}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Read capture
    reg  read_pending;
    wire capture_clk;

    always @(posedge clk)
        read_pending <= macro_read;

    tethys_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk)
        rdata <= macro_dout;

endmodule
