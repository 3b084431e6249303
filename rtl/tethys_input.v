// Sample input. Every valid sample is taken into the port registers. The stage
// behind them keeps the samples of receivers that are enabled for the chirp
// and have not yet delivered 1024, and numbers each one within its receiver.
// The receiver's I/Q swap in force is judged beside its enable and travels
// with the sample to the histories, which exchange the parts.
// A strobe restarts the counts at the end of its cycle, so the sample beside
// it still counts for the chirp that the strobe ends.
module tethys_input (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,

    input  wire        smp_valid,
    input  wire [1:0]  smp_rx,
    input  wire [11:0] smp_i,
    input  wire [11:0] smp_q,

    input  wire        strobe,
    input  wire [3:0]  active_enables,
    input  wire [3:0]  active_swaps,
    output wire        chirp_complete,

    output reg         s_valid,
    output reg  [1:0]  s_rx,
    output reg  [9:0]  s_index,
    output reg  [11:0] s_i,
    output reg  [11:0] s_q,
    output reg         s_first,
    output reg         s_last,
    output reg         s_swap
);

    // Port registers
    wire port_clk;

    reg        port_valid;
    reg [1:0]  port_rx;
    reg [11:0] port_i;
    reg [11:0] port_q;

    tethys_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (smp_valid),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            port_valid <= 1'b0;
        else
            port_valid <= smp_valid;
    end

    always @(posedge port_clk) begin
        port_rx <= smp_rx;
        port_i <= smp_i;
        port_q <= smp_q;
    end

    // Receiver filter
    wire [3:0]  port_select = 4'b0001 << port_rx;
    wire [10:0] count [0:3];
    wire [3:0]  done;

    wire [10:0] port_count = count[port_rx];
    wire        accept = port_valid & active_enables[port_rx] & ~port_count[10];
    wire        vector_end = &port_count[2:0];
    wire        receiver_end = &port_count[9:0];

    // Per-receiver counts
    genvar rx;
    generate
        for (rx = 0; rx < 4; rx = rx + 1) begin : g_count
            wire count_clk;
            reg [10:0] value;

            tethys_clock_gate u_count_gate (
                .clk         (clk),
                .enable      (strobe | (accept & port_select[rx])),
                .test_enable (scan_en),
                .gated_clk   (count_clk)
            );

            always @(posedge count_clk or negedge reset_n) begin
                if (!reset_n)
                    value <= 11'd0;
                else if (strobe)
                    value <= 11'd0;
                else
                    value <= value + 11'd1;
            end

            assign count[rx] = value;
            assign done[rx] = value[10];
        end
    endgenerate

    // Chirp state
    wire [3:0] settled = done | ~active_enables;
    wire [3:0] finishing = {4{accept & receiver_end}} & port_select;

    assign chirp_complete = (|active_enables) & (&(settled | finishing));

    // The first vector of a chirp is the first that any receiver completes
    reg first_pending;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            first_pending <= 1'b1;
        else if (strobe)
            first_pending <= 1'b1;
        else if (accept & vector_end)
            first_pending <= 1'b0;
    end

    // Stage register
    wire stage_clk;

    tethys_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            s_valid <= 1'b0;
        else
            s_valid <= accept;
    end

    always @(posedge stage_clk) begin
        s_rx <= port_rx;
        s_index <= port_count[9:0];
        s_i <= port_i;
        s_q <= port_q;
        s_first <= first_pending & vector_end;
        s_last <= receiver_end & (&(settled | port_select));
        s_swap <= active_swaps[port_rx];
    end

endmodule
