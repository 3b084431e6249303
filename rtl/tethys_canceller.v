// The canceller removes the leakage of the two neighbouring bins from every
// kept band. FFT vectors wait in a four-entry FIFO, and the head vector is
// worked through in four cycles, one kept band (0 to 3) a cycle. Each 16x18
// product is split on the upper and lower nine bits of the bin, and the
// products are registered as four pairwise sums, one per weight and bin half.
// The last stage adds the pairs into the exact sum, rounds it once and
// saturates.
module tethys_canceller (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             scan_en,

    input  wire             v_valid,
    input  wire [1:0]       v_rx,
    input  wire [6:0]       v_vector,
    input  wire             v_first,
    input  wire             v_last,
    input  wire [8*36-1:0]  v_bins,

    input  wire [16*64-1:0] weights,

    output reg              c_valid,
    output reg  [3:0]       c_channel,
    output reg  [6:0]       c_index,
    output reg              c_first,
    output reg              c_last,
    output reg  [17:0]      c_i,
    output reg  [17:0]      c_q,
    output reg              c_clamp
);

    localparam ENTRY_WIDTH = 8 * 36 + 11;

    // FIFO control
    reg  [1:0] write_pointer;
    reg  [1:0] read_pointer;
    reg  [2:0] fifo_count;
    reg  [1:0] band;

    wire issue = (fifo_count != 3'd0);
    wire retire = issue & (band == 2'd3);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            fifo_count <= 3'd0;
            band <= 2'd0;
        end else begin
            if (v_valid)
                write_pointer <= write_pointer + 2'd1;
            if (retire)
                read_pointer <= read_pointer + 2'd1;
            if (v_valid & ~retire)
                fifo_count <= fifo_count + 3'd1;
            else if (retire & ~v_valid)
                fifo_count <= fifo_count - 3'd1;
            if (issue)
                band <= band + 2'd1;
        end
    end

    // Overflow check. A vector may land in the entry that retires in the same
    // cycle, because the operand registers take the old contents at that edge.
    always @(posedge clk) begin
        if (v_valid & ~retire)
            assert (fifo_count != 3'd4);
    end

    // FIFO entries
    wire [ENTRY_WIDTH-1:0] entry [0:3];

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_entry
            wire entry_clk;
            reg  [ENTRY_WIDTH-1:0] contents;

            tethys_clock_gate u_gate (
                .clk         (clk),
                .enable      (v_valid & (write_pointer == slot)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                contents <= {v_last, v_first, v_vector, v_rx, v_bins};

            assign entry[slot] = contents;
        end
    endgenerate

    // Band selection from the head vector
    wire [ENTRY_WIDTH-1:0] head = entry[read_pointer];
    wire [8*36-1:0] head_bins = head[8*36-1:0];
    wire [1:0] head_rx = head[8*36 +: 2];
    wire [6:0] head_vector = head[8*36+2 +: 7];
    wire head_first = head[ENTRY_WIDTH-2];
    wire head_last = head[ENTRY_WIDTH-1];

    wire [2:0] centre_bin = {band, 1'b1};
    wire [2:0] lower_bin = {band, 1'b0};
    wire [2:0] upper_bin = {band + 2'd1, 1'b0};
    wire [3:0] channel = {head_rx, band};

    // Operand registers
    wire operand_clk;
    reg  operand_valid;
    reg  [3:0] operand_channel;
    reg  [6:0] operand_index;
    reg  operand_first;
    reg  operand_last;
    reg  [17:0] centre_i;
    reg  [17:0] centre_q;
    reg  [17:0] lower_i;
    reg  [17:0] lower_q;
    reg  [17:0] upper_i;
    reg  [17:0] upper_q;
    // Each weight is registered twice, for the products of the lower and of
    // the upper bin half, so that a copy drives half of the multiplier rows.
    // Synthesis keeps both copies, because it merges no registers.
    reg  signed [15:0] low_weight_a_i;
    reg  signed [15:0] low_weight_a_q;
    reg  signed [15:0] low_weight_b_i;
    reg  signed [15:0] low_weight_b_q;
    reg  signed [15:0] high_weight_a_i;
    reg  signed [15:0] high_weight_a_q;
    reg  signed [15:0] high_weight_b_i;
    reg  signed [15:0] high_weight_b_q;

    tethys_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always @(posedge operand_clk) begin
        operand_channel <= channel;
        operand_index <= head_vector;
        operand_first <= head_first & (band == 2'd0);
        operand_last <= head_last & (band == 2'd3);
        centre_i <= head_bins[36*centre_bin +: 18];
        centre_q <= head_bins[36*centre_bin+18 +: 18];
        lower_i <= head_bins[36*lower_bin +: 18];
        lower_q <= head_bins[36*lower_bin+18 +: 18];
        upper_i <= head_bins[36*upper_bin +: 18];
        upper_q <= head_bins[36*upper_bin+18 +: 18];
        low_weight_a_i <= weights[64*channel +: 16];
        low_weight_a_q <= weights[64*channel+16 +: 16];
        low_weight_b_i <= weights[64*channel+32 +: 16];
        low_weight_b_q <= weights[64*channel+48 +: 16];
        high_weight_a_i <= weights[64*channel +: 16];
        high_weight_a_q <= weights[64*channel+16 +: 16];
        high_weight_b_i <= weights[64*channel+32 +: 16];
        high_weight_b_q <= weights[64*channel+48 +: 16];
    end

    // Bins split into a signed upper and an unsigned lower part
    wire signed [8:0] lower_high_i = lower_i[17:9];
    wire signed [8:0] lower_high_q = lower_q[17:9];
    wire signed [8:0] upper_high_i = upper_i[17:9];
    wire signed [8:0] upper_high_q = upper_q[17:9];
    wire signed [9:0] lower_low_i = {1'b0, lower_i[8:0]};
    wire signed [9:0] lower_low_q = {1'b0, lower_q[8:0]};
    wire signed [9:0] upper_low_i = {1'b0, upper_i[8:0]};
    wire signed [9:0] upper_low_q = {1'b0, upper_q[8:0]};

    // Pairwise sums, with the centre bin and the rounding half in the first
    wire signed [33:0] centre_term_i = {centre_i[17], centre_i, 15'h4000};
    wire signed [33:0] centre_term_q = {centre_q[17], centre_q, 15'h4000};

    wire signed [33:0] low_a_sum_i = centre_term_i - low_weight_a_i * lower_low_i + low_weight_a_q * lower_low_q;
    wire signed [25:0] low_b_sum_i = low_weight_b_q * upper_low_q - low_weight_b_i * upper_low_i;
    wire signed [24:0] high_a_sum_i = high_weight_a_q * lower_high_q - high_weight_a_i * lower_high_i;
    wire signed [24:0] high_b_sum_i = high_weight_b_q * upper_high_q - high_weight_b_i * upper_high_i;

    wire signed [33:0] low_a_sum_q = centre_term_q - low_weight_a_i * lower_low_q - low_weight_a_q * lower_low_i;
    wire signed [25:0] low_b_sum_q = -(low_weight_b_i * upper_low_q + low_weight_b_q * upper_low_i);
    wire signed [24:0] high_a_sum_q = -(high_weight_a_i * lower_high_q + high_weight_a_q * lower_high_i);
    wire signed [24:0] high_b_sum_q = -(high_weight_b_i * upper_high_q + high_weight_b_q * upper_high_i);

    wire product_clk;
    reg  product_valid;
    reg  [3:0] product_channel;
    reg  [6:0] product_index;
    reg  product_first;
    reg  product_last;
    reg  signed [33:0] low_a_i;
    reg  signed [33:0] low_a_q;
    reg  signed [25:0] low_b_i;
    reg  signed [25:0] low_b_q;
    reg  signed [24:0] high_a_i;
    reg  signed [24:0] high_a_q;
    reg  signed [24:0] high_b_i;
    reg  signed [24:0] high_b_q;

    tethys_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (operand_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk) begin
        product_channel <= operand_channel;
        product_index <= operand_index;
        product_first <= operand_first;
        product_last <= operand_last;
        low_a_i <= low_a_sum_i;
        low_a_q <= low_a_sum_q;
        low_b_i <= low_b_sum_i;
        low_b_q <= low_b_sum_q;
        high_a_i <= high_a_sum_i;
        high_a_q <= high_a_sum_q;
        high_b_i <= high_b_sum_i;
        high_b_q <= high_b_sum_q;
    end

    // Exact sum and rounding
    wire signed [35:0] high_shifted_i = (high_a_i + high_b_i) <<< 9;
    wire signed [35:0] high_shifted_q = (high_a_q + high_b_q) <<< 9;
    wire signed [35:0] total_i = low_a_i + low_b_i + high_shifted_i;
    wire signed [35:0] total_q = low_a_q + low_b_q + high_shifted_q;
    wire [20:0] rounded_i = total_i[35:15];
    wire [20:0] rounded_q = total_q[35:15];

    // Saturation
    function [17:0] saturate;
        input [20:0] value;
        begin
            if (&value[20:17] | ~|value[20:17])
                saturate = value[17:0];
            else if (value[20])
                saturate = 18'h20000;
            else
                saturate = 18'h1ffff;
        end
    endfunction

    wire output_clk;

    tethys_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        c_channel <= product_channel;
        c_index <= product_index;
        c_first <= product_first;
        c_last <= product_last;
        c_i <= saturate(rounded_i);
        c_q <= saturate(rounded_q);
        c_clamp <= ~(&rounded_i[20:17] | ~|rounded_i[20:17]) | ~(&rounded_q[20:17] | ~|rounded_q[20:17]);
    end

    // Stage valids
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            operand_valid <= 1'b0;
            product_valid <= 1'b0;
            c_valid <= 1'b0;
        end else begin
            operand_valid <= issue;
            product_valid <= operand_valid;
            c_valid <= product_valid;
        end
    end

endmodule
