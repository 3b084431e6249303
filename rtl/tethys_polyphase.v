// Polyphase bank. A sample feeds branch p = 7 - n%8, so the bank multiplies
// its taps with that branch's coefficients, sums the products and requantizes
// the sum to 16 bits. The branch phase offset e^(j*pi*p/8) follows as a
// product with the cosine and sine of pi*(p mod 4)/8, picked from six constant
// products, and a quarter turn for p >= 4 ahead of the final rounding.
module tethys_polyphase #(
    parameter TAPS = 4
) (
    input  wire                 clk,
    input  wire                 reset_n,
    input  wire                 scan_en,

    input  wire                 h_valid,
    input  wire [1:0]           h_rx,
    input  wire [9:0]           h_index,
    input  wire [7:0]           h_branch,
    input  wire                 h_first,
    input  wire                 h_last,
    input  wire [TAPS*12-1:0]   h_taps_i,
    input  wire [TAPS*12-1:0]   h_taps_q,

    input  wire [8*TAPS*16-1:0] coefficients,

    output reg                  b_valid,
    output reg                  b_complete,
    output reg  [3:0]           b_complete_rx,
    output reg  [1:0]           b_rx,
    output reg  [9:0]           b_index,
    output reg                  b_first,
    output reg                  b_last,
    output reg  [15:0]          b_i,
    output reg  [15:0]          b_q,
    output reg                  b_clamp
);

    // Products are summed in pairs as they are formed. A 12x16 product fits
    // 28 bits and a pair 29, and all TAPS of them with the rounding constant
    // fit 30 (29 for three).
    localparam PRODUCT = 28;
    localparam PAIR = 29;
    localparam PAIRS = TAPS / 2;
    localparam SUM = (TAPS > 3) ? 30 : 29;

    // Valid pipeline
    reg valid_product;
    reg valid_sum;
    reg valid_phase;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            valid_product <= 1'b0;
            valid_sum <= 1'b0;
            valid_phase <= 1'b0;
            b_valid <= 1'b0;
        end else begin
            valid_product <= h_valid;
            valid_sum <= valid_product;
            valid_phase <= valid_sum;
            b_valid <= valid_phase;
        end
    end

    // Stage clock gates
    wire product_clk;
    wire sum_clk;
    wire phase_clk;
    wire output_clk;

    tethys_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (h_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    tethys_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (valid_product),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    tethys_clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (valid_sum),
        .test_enable (scan_en),
        .gated_clk   (phase_clk)
    );

    tethys_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (valid_phase),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // Sample tags
    reg [1:0] rx_product;
    reg [1:0] rx_sum;
    reg [1:0] rx_phase;
    reg [9:0] index_product;
    reg [9:0] index_sum;
    reg [9:0] index_phase;
    reg [1:0] flags_product;
    reg [1:0] flags_sum;
    reg [1:0] flags_phase;

    // Coefficient select, one-hot on the branch
    wire signed [15:0] coefficient [0:TAPS-1];
    wire signed [11:0] tap_i [0:TAPS-1];
    wire signed [11:0] tap_q [0:TAPS-1];

    genvar tap;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_operand
            wire [127:0] row = coefficients[128*tap +: 128];

            assign coefficient[tap] = (row[0 +: 16] & {16{h_branch[0]}})
                                    | (row[16 +: 16] & {16{h_branch[1]}})
                                    | (row[32 +: 16] & {16{h_branch[2]}})
                                    | (row[48 +: 16] & {16{h_branch[3]}})
                                    | (row[64 +: 16] & {16{h_branch[4]}})
                                    | (row[80 +: 16] & {16{h_branch[5]}})
                                    | (row[96 +: 16] & {16{h_branch[6]}})
                                    | (row[112 +: 16] & {16{h_branch[7]}});
            assign tap_i[tap] = h_taps_i[12*tap +: 12];
            assign tap_q[tap] = h_taps_q[12*tap +: 12];
        end
    endgenerate

    // Pair products as rows of the coefficient, one for each tap bit
    // The rows are written out so that the coefficient, which comes late
    // through its select, enters the adder tree through a single AND. A plain
    // product is recoded on the coefficient first, which made it the longest
    // path of the stage.
    function [PAIR-1:0] tap_product;
        input [15:0] coefficient_value;
        input [11:0] sample;
        reg   [PAIR-1:0] wide;
        integer          position;
        begin
            wide = {{(PAIR-16){coefficient_value[15]}}, coefficient_value};
            tap_product = {PAIR{1'b0}};
            for (position = 0; position < 11; position = position + 1)
                tap_product = tap_product + ((wide & {PAIR{sample[position]}}) << position);
            tap_product = tap_product - ((wide & {PAIR{sample[11]}}) << 11);
        end
    endfunction

    // Products, two taps to a pair and a lone last tap for odd TAPS
    reg [PAIRS*PAIR-1:0] pair_i;
    reg [PAIRS*PAIR-1:0] pair_q;
    wire [PRODUCT-1:0]   lone_i;
    wire [PRODUCT-1:0]   lone_q;

    genvar pair;
    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair
            always @(posedge product_clk) begin
                pair_i[PAIR*pair +: PAIR] <= tap_product(coefficient[2*pair], tap_i[2*pair]) + tap_product(coefficient[2*pair+1], tap_i[2*pair+1]);
                pair_q[PAIR*pair +: PAIR] <= tap_product(coefficient[2*pair], tap_q[2*pair]) + tap_product(coefficient[2*pair+1], tap_q[2*pair+1]);
            end
        end

        if (TAPS % 2 == 1) begin : g_lone
            reg signed [PRODUCT-1:0] product_i;
            reg signed [PRODUCT-1:0] product_q;

            always @(posedge product_clk) begin
                product_i <= coefficient[TAPS-1] * tap_i[TAPS-1];
                product_q <= coefficient[TAPS-1] * tap_q[TAPS-1];
            end

            assign lone_i = product_i;
            assign lone_q = product_q;
        end else begin : g_none
            assign lone_i = {PRODUCT{1'b0}};
            assign lone_q = {PRODUCT{1'b0}};
        end
    endgenerate

    always @(posedge product_clk) begin
        rx_product <= h_rx;
        index_product <= h_index;
        flags_product <= {h_first, h_last};
    end

    // Sum, rounding at 2**11 and saturation
    reg signed [SUM-1:0] total_i;
    reg signed [SUM-1:0] total_q;
    integer term;

    always @* begin
        total_i = 1024 + {{(SUM-PRODUCT){lone_i[PRODUCT-1]}}, lone_i};
        total_q = 1024 + {{(SUM-PRODUCT){lone_q[PRODUCT-1]}}, lone_q};
        for (term = 0; term < PAIRS; term = term + 1) begin
            total_i = total_i + {{(SUM-PAIR){pair_i[PAIR*term+PAIR-1]}}, pair_i[PAIR*term +: PAIR]};
            total_q = total_q + {{(SUM-PAIR){pair_q[PAIR*term+PAIR-1]}}, pair_q[PAIR*term +: PAIR]};
        end
    end

    function [15:0] saturate;
        input signed [SUM-12:0] value;
        begin
            if (value > 32767)
                saturate = 16'h7fff;
            else if (value < -32768)
                saturate = 16'h8000;
            else
                saturate = value[15:0];
        end
    endfunction

    wire signed [15:0] narrow_i = saturate(total_i[SUM-1:11]);
    wire signed [15:0] narrow_q = saturate(total_q[SUM-1:11]);

    function sum_clamps;
        input signed [SUM-12:0] value;
        begin
            sum_clamps = value > 32767 || value < -32768;
        end
    endfunction

    // Quarter turn for p >= 4. The turned value keeps 17 bits, because
    // -(-32768) is saturated only after the phase offset.
    wire quadrant = ~index_product[2];

    reg signed [16:0] branch_i;
    reg signed [16:0] branch_q;
    reg               sum_clamp;

    always @(posedge sum_clk) begin
        branch_i <= quadrant ? -{narrow_q[15], narrow_q} : {narrow_i[15], narrow_i};
        branch_q <= quadrant ? {narrow_i[15], narrow_i} : {narrow_q[15], narrow_q};
        sum_clamp <= sum_clamps(total_i[SUM-1:11]) | sum_clamps(total_q[SUM-1:11]);
        rx_sum <= rx_product;
        index_sum <= index_product;
        flags_sum <= flags_product;
    end

    // Phase offset of p mod 4, with the constants scaled by 2**15
    wire signed [31:0] i_30274 = branch_i * 32'sd30274;
    wire signed [31:0] i_23170 = branch_i * 32'sd23170;
    wire signed [31:0] i_12540 = branch_i * 32'sd12540;
    wire signed [31:0] q_30274 = branch_q * 32'sd30274;
    wire signed [31:0] q_23170 = branch_q * 32'sd23170;
    wire signed [31:0] q_12540 = branch_q * 32'sd12540;
    wire signed [31:0] i_32768 = {branch_i, 15'd0};
    wire signed [31:0] q_32768 = {branch_q, 15'd0};

    reg signed [31:0] i_cosine;
    reg signed [31:0] i_sine;
    reg signed [31:0] q_cosine;
    reg signed [31:0] q_sine;

    always @* begin
        case (index_sum[1:0])
            2'd3: begin
                i_cosine = i_32768;
                q_cosine = q_32768;
                i_sine = 32'sd0;
                q_sine = 32'sd0;
            end
            2'd2: begin
                i_cosine = i_30274;
                q_cosine = q_30274;
                i_sine = i_12540;
                q_sine = q_12540;
            end
            2'd1: begin
                i_cosine = i_23170;
                q_cosine = q_23170;
                i_sine = i_23170;
                q_sine = q_23170;
            end
            default: begin
                i_cosine = i_12540;
                q_cosine = q_12540;
                i_sine = i_30274;
                q_sine = q_30274;
            end
        endcase
    end

    // Rounding at 2**15
    wire signed [31:0] real_sum = i_cosine - q_sine + 16384;
    wire signed [31:0] imaginary_sum = i_sine + q_cosine + 16384;

    reg signed [16:0] real_part;
    reg signed [16:0] imaginary_part;
    reg               phase_clamp;

    always @(posedge phase_clk) begin
        real_part <= real_sum[31:15];
        imaginary_part <= imaginary_sum[31:15];
        phase_clamp <= sum_clamp;
        rx_phase <= rx_sum;
        index_phase <= index_sum;
        flags_phase <= flags_sum;
    end

    // Saturation
    function [15:0] requantize;
        input signed [16:0] value;
        begin
            if (value > 32767)
                requantize = 16'h7fff;
            else if (value < -32768)
                requantize = 16'h8000;
            else
                requantize = value[15:0];
        end
    endfunction

    always @(posedge output_clk) begin
        b_clamp <= phase_clamp | (real_part[16] != real_part[15]) | (imaginary_part[16] != imaginary_part[15]);
        b_i <= requantize(real_part);
        b_q <= requantize(imaginary_part);
        b_rx <= rx_phase;
        b_index <= index_phase;
        {b_first, b_last} <= flags_phase;
    end

    // Vector completion
    // Branch 0 of a vector starts the FFT, whose operand select fans out to
    // every vector register, so the flag and its receiver one-hot are
    // registered here, a cycle ahead of their use.
    wire completes = valid_phase & (&index_phase[2:0]);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            b_complete <= 1'b0;
            b_complete_rx <= 4'd0;
        end else begin
            b_complete <= completes;
            b_complete_rx <= {4{completes}} & (4'b0001 << rx_phase);
        end
    end

endmodule
