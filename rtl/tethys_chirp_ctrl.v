// Chirp strobe, active receiver enables and I/Q swaps, pending start phases
module tethys_chirp_ctrl (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        chirp_start,
    input  wire [3:0]  rx_enable,
    input  wire [3:0]  iq_swap,
    input  wire        restart,
    input  wire [95:0] chirp_step,
    input  wire [95:0] start_phase,
    input  wire        chirp_complete,
    output reg         strobe,
    output reg  [3:0]  active_enables,
    output reg  [3:0]  active_swaps,
    output reg  [95:0] pending_phase,
    output reg         short_pulse
);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            strobe <= 1'b0;
            active_enables <= 4'd0;
            active_swaps <= 4'd0;
            short_pulse <= 1'b0;
        end else begin
            strobe <= chirp_start;
            short_pulse <= strobe & (|active_enables) & ~chirp_complete;
            if (strobe) begin
                active_enables <= rx_enable;
                active_swaps <= iq_swap;
            end
        end
    end

    // Pending phases
    // A first vector always follows a strobe, so these need no reset.
    wire phase_clock;

    tethys_clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (strobe),
        .test_enable (scan_en),
        .gated_clk   (phase_clock)
    );

    integer band;

    always @(posedge phase_clock) begin
        for (band = 0; band < 4; band = band + 1) begin
            if (restart)
                pending_phase[24*band +: 24] <= start_phase[24*band +: 24];
            else
                pending_phase[24*band +: 24] <= pending_phase[24*band +: 24] + chirp_step[24*band +: 24];
        end
    end

endmodule
