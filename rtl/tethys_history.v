// Sample histories. Each receiver keeps its last 8*(TAPS-1) samples in a
// circular buffer with its own write pointer, so a sample is written once and
// then stays put. Tap l of the arriving sample is the entry 8*l behind the
// pointer, zeroed when it reaches back past the start of the chirp. The
// entries are never cleared.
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
    input  wire               s_swap,

    output reg                h_valid,
    output reg  [1:0]         h_rx,
    output reg  [9:0]         h_index,
    output reg  [7:0]         h_branch,
    output reg                h_first,
    output reg                h_last,
    output reg  [TAPS*12-1:0] h_taps_i,
    output reg  [TAPS*12-1:0] h_taps_q
);

    // The entries form blocks of eight. The pointer's low three bits are the
    // sample's phase within a block and its upper bits the block, so the taps
    // of a sample share its phase and differ only in the block.
    localparam DEPTH = 8 * (TAPS - 1);
    localparam BLOCKS = TAPS - 1;
    localparam BLOCK_BITS = (BLOCKS > 1) ? $clog2(BLOCKS) : 1;
    localparam POINTER_BITS = 3 + BLOCK_BITS;
    localparam TAP_BITS = (TAPS - 1) * 24;

    wire [3:0]          sample_select = 4'b0001 << s_rx;
    wire [TAP_BITS-1:0] line_taps [0:3];

    // Receiver I/Q swap
    // It sits here and not at the input's stage register because the spare
    // cells of release 2.0 near the input registers are too few for it.
    wire [11:0] sample_i = s_swap ? s_q : s_i;
    wire [11:0] sample_q = s_swap ? s_i : s_q;

    genvar rx;
    genvar entry;
    genvar tap;
    generate
        for (rx = 0; rx < 4; rx = rx + 1) begin : g_line
            wire                    line_write = s_valid & sample_select[rx];
            wire                    line_clk;
            reg  [POINTER_BITS-1:0] pointer;
            wire [DEPTH*24-1:0]     entries;

            // Line clock and write pointer
            tethys_clock_gate u_line_gate (
                .clk         (clk),
                .enable      (line_write),
                .test_enable (scan_en),
                .gated_clk   (line_clk)
            );

            always @(posedge line_clk or negedge reset_n) begin
                if (!reset_n)
                    pointer <= {POINTER_BITS{1'b0}};
                else if (pointer == DEPTH - 1)
                    pointer <= {POINTER_BITS{1'b0}};
                else
                    pointer <= pointer + 1'b1;
            end

            // Entries, one clock gate each
            // The entry gates run from the line's clock, and the sample is
            // masked for the line and again for each entry, so that clock and
            // D pins stay still except on a write. A D pin that moves under a
            // closed gate costs about twice a clock edge. The line's copy is
            // kept so that synthesis cannot fold the two masks into one.
            (* keep *)
            wire [23:0] line_data = {sample_q, sample_i} & {24{line_write}};

            for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
                wire        write = line_write & (pointer == entry);
                wire        entry_clk;
                reg  [23:0] value;

                tethys_clock_gate u_entry_gate (
                    .clk         (line_clk),
                    .enable      (write),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    value <= line_data & {24{write}};
                end

                assign entries[24*entry +: 24] = value;
            end

            // Taps at the pointer's phase
            // The entry at the pointer itself is the oldest sample, which the
            // same edge overwrites. The taps are kept so that the receiver
            // select is not folded in, and this mux moves only on the line's
            // own samples.
            wire [2:0]            phase = pointer[2:0];
            wire [BLOCK_BITS-1:0] block = pointer[POINTER_BITS-1:3];
            (* keep *)
            wire [TAP_BITS-1:0]   taps;

            for (tap = 1; tap < TAPS; tap = tap + 1) begin : g_tap
                wire [BLOCK_BITS-1:0] tap_block = (block + BLOCKS - tap) % BLOCKS;

                assign taps[24*(tap-1) +: 24] = entries[24*{tap_block, phase} +: 24];
            end

            assign line_taps[rx] = taps;
        end
    endgenerate

    // Receiver select and zeroing
    wire [TAP_BITS-1:0] selected = line_taps[s_rx];
    wire [TAPS*12-1:0]  taps_i;
    wire [TAPS*12-1:0]  taps_q;

    assign taps_i[11:0] = sample_i;
    assign taps_q[11:0] = sample_q;

    generate
        for (tap = 1; tap < TAPS; tap = tap + 1) begin : g_zero
            wire present = s_index[9:3] >= tap;

            assign taps_i[12*tap +: 12] = present ? selected[24*(tap-1) +: 12] : 12'd0;
            assign taps_q[12*tap +: 12] = present ? selected[24*(tap-1)+12 +: 12] : 12'd0;
        end
    endgenerate

    // Stage register
    // The branch p = 7 - n%8 leaves decoded and one-hot, so that the
    // polyphase bank's coefficient select starts straight from a flop.
    wire       stage_clk;
    wire [7:0] branch = 8'b1000_0000 >> s_index[2:0];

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
        h_branch <= branch;
        h_first <= s_first;
        h_last <= s_last;
        h_taps_i <= taps_i;
        h_taps_q <= taps_q;
    end

endmodule
