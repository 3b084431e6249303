// Eight-point FFT. Branch outputs 7 to 1 of a vector wait in their receiver's
// vector register, and branch 0 starts the transform as it arrives. We split
// it in the decimation-in-frequency way, so the even bins are plain sums, the
// odd bins need only products with 23170, and every intermediate stays exact
// up to the one rounding at the end, where odd vectors also get their sign.
// The vector entries and the first stage see their operands only in the cycle
// they load.
module tethys_fft (
    input  wire            clk,
    input  wire            reset_n,
    input  wire            scan_en,

    input  wire            b_valid,
    input  wire            b_complete,
    input  wire [3:0]      b_complete_rx,
    input  wire [1:0]      b_rx,
    input  wire [9:0]      b_index,
    input  wire            b_first,
    input  wire            b_last,
    input  wire [15:0]     b_i,
    input  wire [15:0]     b_q,

    output reg             v_valid,
    output reg  [1:0]      v_rx,
    output reg  [6:0]      v_vector,
    output reg             v_first,
    output reg             v_last,
    output reg  [8*36-1:0] v_bins,
    output reg             v_clamp
);

    // Vector registers, branch p at [32*(p-1) +: 32] as {Q, I}
    wire [3:0]   rx_select = 4'b0001 << b_rx;
    wire [7:0]   branch_select = 8'b1000_0000 >> b_index[2:0];
    wire         complete = b_complete;
    wire [223:0] vector [0:3];

    genvar rx;
    genvar entry;
    generate
        for (rx = 0; rx < 4; rx = rx + 1) begin : g_vector
            wire receiver_load = b_valid & rx_select[rx];
            wire receiver_clk;

            // Receiver clock and data
            // The entry gates run from the receiver's clock, and the branch
            // output is masked to the receiver's own samples, so that clock
            // and D pins stay still in between. The masked copy is kept so
            // that synthesis cannot fold it into the entry masks.
            tethys_clock_gate u_receiver_gate (
                .clk         (clk),
                .enable      (receiver_load),
                .test_enable (scan_en),
                .gated_clk   (receiver_clk)
            );

            (* keep *)
            wire [31:0] receiver_data = {b_q, b_i} & {32{receiver_load}};

            for (entry = 1; entry < 8; entry = entry + 1) begin : g_entry
                wire       load = receiver_load & branch_select[entry];
                wire       entry_clk;
                reg [31:0] value;

                tethys_clock_gate u_entry_gate (
                    .clk         (receiver_clk),
                    .enable      (load),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                // Masked so that the D pins move only on a load
                always @(posedge entry_clk) begin
                    value <= receiver_data & {32{load}};
                end

                assign vector[rx][32*(entry-1) +: 32] = value;
            end
        end
    endgenerate

    // First radix-2 stage
    // Its operands are zero except while a vector completes, so the adders
    // below stay still between loads. The completing receiver's one-hot
    // doubles as the mask.
    wire [3:0]   operand_select = b_complete_rx;
    wire [223:0] selected = (vector[0] & {224{operand_select[0]}})
                          | (vector[1] & {224{operand_select[1]}})
                          | (vector[2] & {224{operand_select[2]}})
                          | (vector[3] & {224{operand_select[3]}});

    wire signed [15:0] w_i [0:7];
    wire signed [15:0] w_q [0:7];
    wire signed [16:0] a_i [0:3];
    wire signed [16:0] a_q [0:3];
    wire signed [16:0] e_i [0:3];
    wire signed [16:0] e_q [0:3];

    assign w_i[0] = b_i & {16{complete}};
    assign w_q[0] = b_q & {16{complete}};

    genvar p;
    generate
        for (p = 1; p < 8; p = p + 1) begin : g_unpack
            assign w_i[p] = selected[32*(p-1) +: 16];
            assign w_q[p] = selected[32*(p-1)+16 +: 16];
        end

        for (p = 0; p < 4; p = p + 1) begin : g_butterfly
            assign a_i[p] = {w_i[p][15], w_i[p]} + {w_i[p+4][15], w_i[p+4]};
            assign a_q[p] = {w_q[p][15], w_q[p]} + {w_q[p+4][15], w_q[p+4]};
            assign e_i[p] = {w_i[p][15], w_i[p]} - {w_i[p+4][15], w_i[p+4]};
            assign e_q[p] = {w_q[p][15], w_q[p]} - {w_q[p+4][15], w_q[p+4]};
        end
    endgenerate

    // Valid pipeline
    reg valid_first;
    reg valid_second;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            valid_first <= 1'b0;
            valid_second <= 1'b0;
            v_valid <= 1'b0;
        end else begin
            valid_first <= complete;
            valid_second <= valid_first;
            v_valid <= valid_second;
        end
    end

    // Vector tags: rx, m, first, last
    reg [10:0] tag_first;
    reg [10:0] tag_second;

    // Even half: A0 = a0+a2, A1 = a1+a3, A2 = a0-a2, A3 = j(a1-a3)
    reg signed [17:0] even_i [0:3];
    reg signed [17:0] even_q [0:3];

    // Odd half: X1 = 2**15*D0 + 23170*G, X5 = 2**15*D0 - 23170*G,
    // X3 = 2**15*D2 + 23170*jH and X7 = 2**15*D2 - 23170*jH, with D0 = e0+j*e2,
    // D2 = e0-j*e2, G = (1+j)e1+(-1+j)e3 and H = (1+j)e1-(-1+j)e3
    wire signed [17:0] e1_turned_i = {e_i[1][16], e_i[1]} - {e_q[1][16], e_q[1]};
    wire signed [17:0] e1_turned_q = {e_i[1][16], e_i[1]} + {e_q[1][16], e_q[1]};
    wire signed [17:0] e3_turned_i = -{e_i[3][16], e_i[3]} - {e_q[3][16], e_q[3]};
    wire signed [17:0] e3_turned_q = {e_i[3][16], e_i[3]} - {e_q[3][16], e_q[3]};

    reg signed [17:0] d0_i;
    reg signed [17:0] d0_q;
    reg signed [17:0] d2_i;
    reg signed [17:0] d2_q;
    reg signed [18:0] g_i;
    reg signed [18:0] g_q;
    reg signed [18:0] h_i;
    reg signed [18:0] h_q;

    wire first_clk;

    tethys_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (complete),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    always @(posedge first_clk) begin
        even_i[0] <= {a_i[0][16], a_i[0]} + {a_i[2][16], a_i[2]};
        even_q[0] <= {a_q[0][16], a_q[0]} + {a_q[2][16], a_q[2]};
        even_i[1] <= {a_i[1][16], a_i[1]} + {a_i[3][16], a_i[3]};
        even_q[1] <= {a_q[1][16], a_q[1]} + {a_q[3][16], a_q[3]};
        even_i[2] <= {a_i[0][16], a_i[0]} - {a_i[2][16], a_i[2]};
        even_q[2] <= {a_q[0][16], a_q[0]} - {a_q[2][16], a_q[2]};
        even_i[3] <= {a_q[3][16], a_q[3]} - {a_q[1][16], a_q[1]};
        even_q[3] <= {a_i[1][16], a_i[1]} - {a_i[3][16], a_i[3]};

        d0_i <= {e_i[0][16], e_i[0]} - {e_q[2][16], e_q[2]};
        d0_q <= {e_q[0][16], e_q[0]} + {e_i[2][16], e_i[2]};
        d2_i <= {e_i[0][16], e_i[0]} + {e_q[2][16], e_q[2]};
        d2_q <= {e_q[0][16], e_q[0]} - {e_i[2][16], e_i[2]};
        g_i <= {e1_turned_i[17], e1_turned_i} + {e3_turned_i[17], e3_turned_i};
        g_q <= {e1_turned_q[17], e1_turned_q} + {e3_turned_q[17], e3_turned_q};
        h_i <= {e1_turned_i[17], e1_turned_i} - {e3_turned_i[17], e3_turned_i};
        h_q <= {e1_turned_q[17], e1_turned_q} - {e3_turned_q[17], e3_turned_q};

        tag_first <= {b_rx, b_index[9:3], b_first, b_last} & {11{complete}};
    end

    // Second stage: even bins and the products by 23170
    wire odd_in_second = tag_first[2];

    // An even bin is rnd(2**15 * s, 16) = floor((s + 1) / 2) for its plain
    // sum s, and for odd m it is negated to floor(-s / 2). We fold the sign
    // into the sum to save a second carry chain. Only -s = 2**18 leaves 18
    // bits, because s stays between -2**18 and 2**18 - 4.
    function [17:0] even_bin;
        input [17:0] left;
        input [17:0] right;
        input        subtract;
        input        negate;
        reg   [19:0] twice;
        begin
            if (negate && subtract)
                twice = {{2{right[17]}}, right} - {{2{left[17]}}, left};
            else if (negate)
                twice = -{{2{left[17]}}, left} - {{2{right[17]}}, right};
            else if (subtract)
                twice = {{2{left[17]}}, left} - {{2{right[17]}}, right} + 20'd1;
            else
                twice = {{2{left[17]}}, left} + {{2{right[17]}}, right} + 20'd1;
            if (!twice[19] && twice[18])
                even_bin = 18'h1ffff;
            else
                even_bin = twice[18:1];
        end
    endfunction

    // An even bin clamps only where -s = 2**18, which needs both operands of
    // a plain sum at -2**17, so the flag compares them and does not repeat
    // the sum.
    function even_clamps;
        input [17:0] left;
        input [17:0] right;
        input        subtract;
        input        negate;
        begin
            even_clamps = negate && !subtract && left == 18'h20000 && right == 18'h20000;
        end
    endfunction

    // Products by 23170 keep their bits from 2**15 up, and a flag for any
    // lower bit set. That is all the odd bins need, because the rounding
    // point lies higher, and the flag gives the floor of the negated product.
    wire signed [33:0] g_i_product = g_i * 34'sd23170;
    wire signed [33:0] g_q_product = g_q * 34'sd23170;
    wire signed [33:0] h_i_product = h_i * 34'sd23170;
    wire signed [33:0] h_q_product = h_q * 34'sd23170;

    reg [17:0] bin_even_i [0:3];
    reg [17:0] bin_even_q [0:3];
    reg [18:0] g_i_high;
    reg [18:0] g_q_high;
    reg [18:0] h_i_high;
    reg [18:0] h_q_high;
    reg [3:0]  sticky;
    reg [17:0] d0_i_held;
    reg [17:0] d0_q_held;
    reg [17:0] d2_i_held;
    reg [17:0] d2_q_held;
    reg        second_clamp;

    wire second_clk;

    tethys_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (valid_first),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always @(posedge second_clk) begin
        bin_even_i[0] <= even_bin(even_i[0], even_i[1], 1'b0, odd_in_second);
        bin_even_q[0] <= even_bin(even_q[0], even_q[1], 1'b0, odd_in_second);
        bin_even_i[1] <= even_bin(even_i[2], even_i[3], 1'b0, odd_in_second);
        bin_even_q[1] <= even_bin(even_q[2], even_q[3], 1'b0, odd_in_second);
        bin_even_i[2] <= even_bin(even_i[0], even_i[1], 1'b1, odd_in_second);
        bin_even_q[2] <= even_bin(even_q[0], even_q[1], 1'b1, odd_in_second);
        bin_even_i[3] <= even_bin(even_i[2], even_i[3], 1'b1, odd_in_second);
        bin_even_q[3] <= even_bin(even_q[2], even_q[3], 1'b1, odd_in_second);

        g_i_high <= g_i_product[33:15];
        g_q_high <= g_q_product[33:15];
        h_i_high <= h_i_product[33:15];
        h_q_high <= h_q_product[33:15];
        sticky <= {|h_q_product[14:0], |h_i_product[14:0], |g_q_product[14:0], |g_i_product[14:0]};

        d0_i_held <= d0_i;
        d0_q_held <= d0_q;
        d2_i_held <= d2_i;
        d2_q_held <= d2_q;

        tag_second <= tag_first;

        second_clamp <= even_clamps(even_i[0], even_i[1], 1'b0, odd_in_second)
                      | even_clamps(even_q[0], even_q[1], 1'b0, odd_in_second)
                      | even_clamps(even_i[2], even_i[3], 1'b0, odd_in_second)
                      | even_clamps(even_q[2], even_q[3], 1'b0, odd_in_second)
                      | even_clamps(even_i[0], even_i[1], 1'b1, odd_in_second)
                      | even_clamps(even_q[0], even_q[1], 1'b1, odd_in_second)
                      | even_clamps(even_i[2], even_i[3], 1'b1, odd_in_second)
                      | even_clamps(even_q[2], even_q[3], 1'b1, odd_in_second);
    end

    // Third stage: odd bins
    wire odd_in_third = tag_second[2];

    // With y = floor(x / 2**15), rnd(x, 16) = floor((y + 1) / 2), and the
    // negated bin of an odd m is floor(-y / 2) within +-131071.
    function [17:0] odd_bin;
        input [17:0] plain;
        input [18:0] high;
        input        lower;
        input        subtract;
        input        negate;
        reg   [19:0] twice;
        reg   signed [18:0] value;
        begin
            if (negate && subtract)
                twice = {high[18], high} + {19'd0, lower} - {{2{plain[17]}}, plain};
            else if (negate)
                twice = -{{2{plain[17]}}, plain} - {high[18], high};
            else if (subtract)
                twice = {{2{plain[17]}}, plain} - {high[18], high} - {19'd0, lower} + 20'd1;
            else
                twice = {{2{plain[17]}}, plain} + {high[18], high} + 20'd1;
            value = twice[19:1];
            if (value > 131071)
                odd_bin = 18'h1ffff;
            else if (negate && value < -131071)
                odd_bin = 18'h20001;
            else if (value < -131072)
                odd_bin = 18'h20000;
            else
                odd_bin = value[17:0];
        end
    endfunction

    // The odd bin's clamp branches, as in odd_bin
    function odd_clamps;
        input [17:0] plain;
        input [18:0] high;
        input        lower;
        input        subtract;
        input        negate;
        reg   [19:0] twice;
        reg   signed [18:0] value;
        begin
            if (negate && subtract)
                twice = {high[18], high} + {19'd0, lower} - {{2{plain[17]}}, plain};
            else if (negate)
                twice = -{{2{plain[17]}}, plain} - {high[18], high};
            else if (subtract)
                twice = {{2{plain[17]}}, plain} - {high[18], high} - {19'd0, lower} + 20'd1;
            else
                twice = {{2{plain[17]}}, plain} + {high[18], high} + 20'd1;
            value = twice[19:1];
            odd_clamps = value > 131071 || (negate && value < -131071) || value < -131072;
        end
    endfunction

    wire third_clk;

    tethys_clock_gate u_third_gate (
        .clk         (clk),
        .enable      (valid_second),
        .test_enable (scan_en),
        .gated_clk   (third_clk)
    );

    always @(posedge third_clk) begin
        v_bins[0 +: 18] <= bin_even_i[0];
        v_bins[18 +: 18] <= bin_even_q[0];
        v_bins[36 +: 18] <= odd_bin(d0_i_held, g_i_high, sticky[0], 1'b0, odd_in_third);
        v_bins[54 +: 18] <= odd_bin(d0_q_held, g_q_high, sticky[1], 1'b0, odd_in_third);
        v_bins[72 +: 18] <= bin_even_i[1];
        v_bins[90 +: 18] <= bin_even_q[1];
        v_bins[108 +: 18] <= odd_bin(d2_i_held, h_q_high, sticky[3], 1'b1, odd_in_third);
        v_bins[126 +: 18] <= odd_bin(d2_q_held, h_i_high, sticky[2], 1'b0, odd_in_third);
        v_bins[144 +: 18] <= bin_even_i[2];
        v_bins[162 +: 18] <= bin_even_q[2];
        v_bins[180 +: 18] <= odd_bin(d0_i_held, g_i_high, sticky[0], 1'b1, odd_in_third);
        v_bins[198 +: 18] <= odd_bin(d0_q_held, g_q_high, sticky[1], 1'b1, odd_in_third);
        v_bins[216 +: 18] <= bin_even_i[3];
        v_bins[234 +: 18] <= bin_even_q[3];
        v_bins[252 +: 18] <= odd_bin(d2_i_held, h_q_high, sticky[3], 1'b0, odd_in_third);
        v_bins[270 +: 18] <= odd_bin(d2_q_held, h_i_high, sticky[2], 1'b1, odd_in_third);
        {v_rx, v_vector, v_first, v_last} <= tag_second;

        v_clamp <= second_clamp
                 | odd_clamps(d0_i_held, g_i_high, sticky[0], 1'b0, odd_in_third)
                 | odd_clamps(d0_q_held, g_q_high, sticky[1], 1'b0, odd_in_third)
                 | odd_clamps(d2_i_held, h_q_high, sticky[3], 1'b1, odd_in_third)
                 | odd_clamps(d2_q_held, h_i_high, sticky[2], 1'b0, odd_in_third)
                 | odd_clamps(d0_i_held, g_i_high, sticky[0], 1'b1, odd_in_third)
                 | odd_clamps(d0_q_held, g_q_high, sticky[1], 1'b1, odd_in_third)
                 | odd_clamps(d2_i_held, h_q_high, sticky[3], 1'b0, odd_in_third)
                 | odd_clamps(d2_q_held, h_i_high, sticky[2], 1'b1, odd_in_third);
    end

endmodule
