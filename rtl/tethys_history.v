// Sample histories. Each receiver has its own shift register of the last
// 8*(TAPS-1) samples, which moves only on that receiver's samples, so tap l of
// the arriving sample always sits at entry 8*l-1. The histories are never
// cleared, and a tap that reaches back past the start of the chirp is zeroed.
module tethys_history #(
    parameter TAPS = 4
) (
    input  wire               clk,
    input  wire               reset_n,
    input  wire               scan_en,

    input  wire               s_valid,
    input  wire [1:0]         s_rx,
    input  wire [9:0]         s_index,
    input  wire [11:0]        s_i,
    input  wire [11:0]        s_q,
    input  wire               s_first,
    input  wire               s_last,

    output reg                h_valid,
    output reg  [1:0]         h_rx,
    output reg  [9:0]         h_index,
    output reg                h_first,
    output reg                h_last,
    output reg  [TAPS*12-1:0] h_taps_i,
    output reg  [TAPS*12-1:0] h_taps_q
);

    localparam DEPTH = 8 * (TAPS - 1);

    // Shift registers, newest entry at the bottom
    wire [DEPTH*12-1:0] line_i [0:3];
    wire [DEPTH*12-1:0] line_q [0:3];
    wire [3:0]          sample_select = 4'b0001 << s_rx;

    genvar rx;
    generate
        for (rx = 0; rx < 4; rx = rx + 1) begin : g_line
            wire line_clk;
            reg [DEPTH*12-1:0] entries_i;
            reg [DEPTH*12-1:0] entries_q;

            tethys_clock_gate u_line_gate (
                .clk         (clk),
                .enable      (s_valid & sample_select[rx]),
                .test_enable (scan_en),
                .gated_clk   (line_clk)
            );

            always @(posedge line_clk) begin
                entries_i <= {entries_i[DEPTH*12-13:0], s_i};
                entries_q <= {entries_q[DEPTH*12-13:0], s_q};
            end

            assign line_i[rx] = entries_i;
            assign line_q[rx] = entries_q;
        end
    endgenerate

    // Tap select and zeroing
    wire [TAPS*12-1:0] taps_i;
    wire [TAPS*12-1:0] taps_q;

    assign taps_i[11:0] = s_i;
    assign taps_q[11:0] = s_q;

    genvar tap;
    generate
        for (tap = 1; tap < TAPS; tap = tap + 1) begin : g_tap
            wire present = s_index[9:3] >= tap;

            assign taps_i[12*tap +: 12] = present ? line_i[s_rx][12*(8*tap-1) +: 12] : 12'd0;
            assign taps_q[12*tap +: 12] = present ? line_q[s_rx][12*(8*tap-1) +: 12] : 12'd0;
        end
    endgenerate

    // Stage register
    wire stage_clk;

    tethys_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (s_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            h_valid <= 1'b0;
        else
            h_valid <= s_valid;
    end

    always @(posedge stage_clk) begin
        h_rx <= s_rx;
        h_index <= s_index;
        h_first <= s_first;
        h_last <= s_last;
        h_taps_i <= taps_i;
        h_taps_q <= taps_q;
    end

endmodule
