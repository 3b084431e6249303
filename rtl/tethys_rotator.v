// The rotator turns every band sample back by its phase, which grows by the
// band's offset step with every sample and starts each chirp at the phase that
// chirp control left pending. The first band sample of a chirp copies all four
// pending phases before it is itself rotated. The phase is rounded to a
// 1024-step index for a quarter-wave table, and the complex product is split
// on the upper and lower nine bits of the sample like the canceller's.
module tethys_rotator (
    input  wire            clk,
    input  wire            reset_n,
    input  wire            scan_en,

    input  wire            c_valid,
    input  wire [3:0]      c_channel,
    input  wire [6:0]      c_index,
    input  wire            c_first,
    input  wire            c_last,
    input  wire [17:0]     c_i,
    input  wire [17:0]     c_q,

    input  wire [4*24-1:0] offset_step,
    input  wire [4*24-1:0] pending_phase,

    output reg             r_valid,
    output reg  [3:0]      r_channel,
    output reg  [6:0]      r_index,
    output reg             r_first,
    output reg             r_last,
    output reg  [15:0]     r_i,
    output reg  [15:0]     r_q,
    output reg             r_clamp
);

    // Phases at the chirp start
    wire chirp_clk;
    reg  [4*24-1:0] chirp_phase;

    tethys_clock_gate u_chirp_gate (
        .clk         (clk),
        .enable      (c_valid & c_first),
        .test_enable (scan_en),
        .gated_clk   (chirp_clk)
    );

    always @(posedge chirp_clk)
        chirp_phase <= pending_phase;

    // Phase and table index, rounded at bit 14
    wire [1:0] band = c_channel[1:0];
    wire [23:0] phase_base = c_first ? pending_phase[24*band +: 24] : chirp_phase[24*band +: 24];
    wire [23:0] phase = phase_base + c_index * offset_step[24*band +: 24] + 24'd8192;

    wire lookup_clk;
    reg  lookup_valid;
    reg  [3:0] lookup_channel;
    reg  [6:0] lookup_index;
    reg  lookup_first;
    reg  lookup_last;
    reg  [17:0] lookup_i;
    reg  [17:0] lookup_q;
    reg  [9:0] table_index;

    tethys_clock_gate u_lookup_gate (
        .clk         (clk),
        .enable      (c_valid),
        .test_enable (scan_en),
        .gated_clk   (lookup_clk)
    );

    always @(posedge lookup_clk) begin
        lookup_channel <= c_channel;
        lookup_index <= c_index;
        lookup_first <= c_first;
        lookup_last <= c_last;
        lookup_i <= c_i;
        lookup_q <= c_q;
        table_index <= phase[23:14];
    end

    // Quarter-wave table Q[i] = round(32767 * sin(2*pi*i/1024)), i = 0 to 256
    function [14:0] quarter_wave;
        input [8:0] position;
        begin
            case (position)
            9'd0:   quarter_wave = 15'd0;
            9'd1:   quarter_wave = 15'd201;
            9'd2:   quarter_wave = 15'd402;
            9'd3:   quarter_wave = 15'd603;
            9'd4:   quarter_wave = 15'd804;
            9'd5:   quarter_wave = 15'd1005;
            9'd6:   quarter_wave = 15'd1206;
            9'd7:   quarter_wave = 15'd1407;
            9'd8:   quarter_wave = 15'd1608;
            9'd9:   quarter_wave = 15'd1809;
            9'd10:  quarter_wave = 15'd2009;
            9'd11:  quarter_wave = 15'd2210;
            9'd12:  quarter_wave = 15'd2410;
            9'd13:  quarter_wave = 15'd2611;
            9'd14:  quarter_wave = 15'd2811;
            9'd15:  quarter_wave = 15'd3012;
            9'd16:  quarter_wave = 15'd3212;
            9'd17:  quarter_wave = 15'd3412;
            9'd18:  quarter_wave = 15'd3612;
            9'd19:  quarter_wave = 15'd3811;
            9'd20:  quarter_wave = 15'd4011;
            9'd21:  quarter_wave = 15'd4210;
            9'd22:  quarter_wave = 15'd4410;
            9'd23:  quarter_wave = 15'd4609;
            9'd24:  quarter_wave = 15'd4808;
            9'd25:  quarter_wave = 15'd5007;
            9'd26:  quarter_wave = 15'd5205;
            9'd27:  quarter_wave = 15'd5404;
            9'd28:  quarter_wave = 15'd5602;
            9'd29:  quarter_wave = 15'd5800;
            9'd30:  quarter_wave = 15'd5998;
            9'd31:  quarter_wave = 15'd6195;
            9'd32:  quarter_wave = 15'd6393;
            9'd33:  quarter_wave = 15'd6590;
            9'd34:  quarter_wave = 15'd6786;
            9'd35:  quarter_wave = 15'd6983;
            9'd36:  quarter_wave = 15'd7179;
            9'd37:  quarter_wave = 15'd7375;
            9'd38:  quarter_wave = 15'd7571;
            9'd39:  quarter_wave = 15'd7767;
            9'd40:  quarter_wave = 15'd7962;
            9'd41:  quarter_wave = 15'd8157;
            9'd42:  quarter_wave = 15'd8351;
            9'd43:  quarter_wave = 15'd8545;
            9'd44:  quarter_wave = 15'd8739;
            9'd45:  quarter_wave = 15'd8933;
            9'd46:  quarter_wave = 15'd9126;
            9'd47:  quarter_wave = 15'd9319;
            9'd48:  quarter_wave = 15'd9512;
            9'd49:  quarter_wave = 15'd9704;
            9'd50:  quarter_wave = 15'd9896;
            9'd51:  quarter_wave = 15'd10087;
            9'd52:  quarter_wave = 15'd10278;
            9'd53:  quarter_wave = 15'd10469;
            9'd54:  quarter_wave = 15'd10659;
            9'd55:  quarter_wave = 15'd10849;
            9'd56:  quarter_wave = 15'd11039;
            9'd57:  quarter_wave = 15'd11228;
            9'd58:  quarter_wave = 15'd11417;
            9'd59:  quarter_wave = 15'd11605;
            9'd60:  quarter_wave = 15'd11793;
            9'd61:  quarter_wave = 15'd11980;
            9'd62:  quarter_wave = 15'd12167;
            9'd63:  quarter_wave = 15'd12353;
            9'd64:  quarter_wave = 15'd12539;
            9'd65:  quarter_wave = 15'd12725;
            9'd66:  quarter_wave = 15'd12910;
            9'd67:  quarter_wave = 15'd13094;
            9'd68:  quarter_wave = 15'd13279;
            9'd69:  quarter_wave = 15'd13462;
            9'd70:  quarter_wave = 15'd13645;
            9'd71:  quarter_wave = 15'd13828;
            9'd72:  quarter_wave = 15'd14010;
            9'd73:  quarter_wave = 15'd14191;
            9'd74:  quarter_wave = 15'd14372;
            9'd75:  quarter_wave = 15'd14553;
            9'd76:  quarter_wave = 15'd14732;
            9'd77:  quarter_wave = 15'd14912;
            9'd78:  quarter_wave = 15'd15090;
            9'd79:  quarter_wave = 15'd15269;
            9'd80:  quarter_wave = 15'd15446;
            9'd81:  quarter_wave = 15'd15623;
            9'd82:  quarter_wave = 15'd15800;
            9'd83:  quarter_wave = 15'd15976;
            9'd84:  quarter_wave = 15'd16151;
            9'd85:  quarter_wave = 15'd16325;
            9'd86:  quarter_wave = 15'd16499;
            9'd87:  quarter_wave = 15'd16673;
            9'd88:  quarter_wave = 15'd16846;
            9'd89:  quarter_wave = 15'd17018;
            9'd90:  quarter_wave = 15'd17189;
            9'd91:  quarter_wave = 15'd17360;
            9'd92:  quarter_wave = 15'd17530;
            9'd93:  quarter_wave = 15'd17700;
            9'd94:  quarter_wave = 15'd17869;
            9'd95:  quarter_wave = 15'd18037;
            9'd96:  quarter_wave = 15'd18204;
            9'd97:  quarter_wave = 15'd18371;
            9'd98:  quarter_wave = 15'd18537;
            9'd99:  quarter_wave = 15'd18703;
            9'd100: quarter_wave = 15'd18868;
            9'd101: quarter_wave = 15'd19032;
            9'd102: quarter_wave = 15'd19195;
            9'd103: quarter_wave = 15'd19357;
            9'd104: quarter_wave = 15'd19519;
            9'd105: quarter_wave = 15'd19680;
            9'd106: quarter_wave = 15'd19841;
            9'd107: quarter_wave = 15'd20000;
            9'd108: quarter_wave = 15'd20159;
            9'd109: quarter_wave = 15'd20317;
            9'd110: quarter_wave = 15'd20475;
            9'd111: quarter_wave = 15'd20631;
            9'd112: quarter_wave = 15'd20787;
            9'd113: quarter_wave = 15'd20942;
            9'd114: quarter_wave = 15'd21096;
            9'd115: quarter_wave = 15'd21250;
            9'd116: quarter_wave = 15'd21403;
            9'd117: quarter_wave = 15'd21554;
            9'd118: quarter_wave = 15'd21705;
            9'd119: quarter_wave = 15'd21856;
            9'd120: quarter_wave = 15'd22005;
            9'd121: quarter_wave = 15'd22154;
            9'd122: quarter_wave = 15'd22301;
            9'd123: quarter_wave = 15'd22448;
            9'd124: quarter_wave = 15'd22594;
            9'd125: quarter_wave = 15'd22739;
            9'd126: quarter_wave = 15'd22884;
            9'd127: quarter_wave = 15'd23027;
            9'd128: quarter_wave = 15'd23170;
            9'd129: quarter_wave = 15'd23311;
            9'd130: quarter_wave = 15'd23452;
            9'd131: quarter_wave = 15'd23592;
            9'd132: quarter_wave = 15'd23731;
            9'd133: quarter_wave = 15'd23870;
            9'd134: quarter_wave = 15'd24007;
            9'd135: quarter_wave = 15'd24143;
            9'd136: quarter_wave = 15'd24279;
            9'd137: quarter_wave = 15'd24413;
            9'd138: quarter_wave = 15'd24547;
            9'd139: quarter_wave = 15'd24680;
            9'd140: quarter_wave = 15'd24811;
            9'd141: quarter_wave = 15'd24942;
            9'd142: quarter_wave = 15'd25072;
            9'd143: quarter_wave = 15'd25201;
            9'd144: quarter_wave = 15'd25329;
            9'd145: quarter_wave = 15'd25456;
            9'd146: quarter_wave = 15'd25582;
            9'd147: quarter_wave = 15'd25708;
            9'd148: quarter_wave = 15'd25832;
            9'd149: quarter_wave = 15'd25955;
            9'd150: quarter_wave = 15'd26077;
            9'd151: quarter_wave = 15'd26198;
            9'd152: quarter_wave = 15'd26319;
            9'd153: quarter_wave = 15'd26438;
            9'd154: quarter_wave = 15'd26556;
            9'd155: quarter_wave = 15'd26674;
            9'd156: quarter_wave = 15'd26790;
            9'd157: quarter_wave = 15'd26905;
            9'd158: quarter_wave = 15'd27019;
            9'd159: quarter_wave = 15'd27133;
            9'd160: quarter_wave = 15'd27245;
            9'd161: quarter_wave = 15'd27356;
            9'd162: quarter_wave = 15'd27466;
            9'd163: quarter_wave = 15'd27575;
            9'd164: quarter_wave = 15'd27683;
            9'd165: quarter_wave = 15'd27790;
            9'd166: quarter_wave = 15'd27896;
            9'd167: quarter_wave = 15'd28001;
            9'd168: quarter_wave = 15'd28105;
            9'd169: quarter_wave = 15'd28208;
            9'd170: quarter_wave = 15'd28310;
            9'd171: quarter_wave = 15'd28411;
            9'd172: quarter_wave = 15'd28510;
            9'd173: quarter_wave = 15'd28609;
            9'd174: quarter_wave = 15'd28706;
            9'd175: quarter_wave = 15'd28803;
            9'd176: quarter_wave = 15'd28898;
            9'd177: quarter_wave = 15'd28992;
            9'd178: quarter_wave = 15'd29085;
            9'd179: quarter_wave = 15'd29177;
            9'd180: quarter_wave = 15'd29268;
            9'd181: quarter_wave = 15'd29358;
            9'd182: quarter_wave = 15'd29447;
            9'd183: quarter_wave = 15'd29534;
            9'd184: quarter_wave = 15'd29621;
            9'd185: quarter_wave = 15'd29706;
            9'd186: quarter_wave = 15'd29791;
            9'd187: quarter_wave = 15'd29874;
            9'd188: quarter_wave = 15'd29956;
            9'd189: quarter_wave = 15'd30037;
            9'd190: quarter_wave = 15'd30117;
            9'd191: quarter_wave = 15'd30195;
            9'd192: quarter_wave = 15'd30273;
            9'd193: quarter_wave = 15'd30349;
            9'd194: quarter_wave = 15'd30424;
            9'd195: quarter_wave = 15'd30498;
            9'd196: quarter_wave = 15'd30571;
            9'd197: quarter_wave = 15'd30643;
            9'd198: quarter_wave = 15'd30714;
            9'd199: quarter_wave = 15'd30783;
            9'd200: quarter_wave = 15'd30852;
            9'd201: quarter_wave = 15'd30919;
            9'd202: quarter_wave = 15'd30985;
            9'd203: quarter_wave = 15'd31050;
            9'd204: quarter_wave = 15'd31113;
            9'd205: quarter_wave = 15'd31176;
            9'd206: quarter_wave = 15'd31237;
            9'd207: quarter_wave = 15'd31297;
            9'd208: quarter_wave = 15'd31356;
            9'd209: quarter_wave = 15'd31414;
            9'd210: quarter_wave = 15'd31470;
            9'd211: quarter_wave = 15'd31526;
            9'd212: quarter_wave = 15'd31580;
            9'd213: quarter_wave = 15'd31633;
            9'd214: quarter_wave = 15'd31685;
            9'd215: quarter_wave = 15'd31736;
            9'd216: quarter_wave = 15'd31785;
            9'd217: quarter_wave = 15'd31833;
            9'd218: quarter_wave = 15'd31880;
            9'd219: quarter_wave = 15'd31926;
            9'd220: quarter_wave = 15'd31971;
            9'd221: quarter_wave = 15'd32014;
            9'd222: quarter_wave = 15'd32057;
            9'd223: quarter_wave = 15'd32098;
            9'd224: quarter_wave = 15'd32137;
            9'd225: quarter_wave = 15'd32176;
            9'd226: quarter_wave = 15'd32213;
            9'd227: quarter_wave = 15'd32250;
            9'd228: quarter_wave = 15'd32285;
            9'd229: quarter_wave = 15'd32318;
            9'd230: quarter_wave = 15'd32351;
            9'd231: quarter_wave = 15'd32382;
            9'd232: quarter_wave = 15'd32412;
            9'd233: quarter_wave = 15'd32441;
            9'd234: quarter_wave = 15'd32469;
            9'd235: quarter_wave = 15'd32495;
            9'd236: quarter_wave = 15'd32521;
            9'd237: quarter_wave = 15'd32545;
            9'd238: quarter_wave = 15'd32567;
            9'd239: quarter_wave = 15'd32589;
            9'd240: quarter_wave = 15'd32609;
            9'd241: quarter_wave = 15'd32628;
            9'd242: quarter_wave = 15'd32646;
            9'd243: quarter_wave = 15'd32663;
            9'd244: quarter_wave = 15'd32678;
            9'd245: quarter_wave = 15'd32692;
            9'd246: quarter_wave = 15'd32705;
            9'd247: quarter_wave = 15'd32717;
            9'd248: quarter_wave = 15'd32728;
            9'd249: quarter_wave = 15'd32737;
            9'd250: quarter_wave = 15'd32745;
            9'd251: quarter_wave = 15'd32752;
            9'd252: quarter_wave = 15'd32757;
            9'd253: quarter_wave = 15'd32761;
            9'd254: quarter_wave = 15'd32765;
            9'd255: quarter_wave = 15'd32766;
            9'd256: quarter_wave = 15'd32767;
                default: quarter_wave = 15'd0;
            endcase
        end
    endfunction

    // Sine and cosine by quadrant
    wire [1:0] quadrant = table_index[9:8];
    wire [7:0] position = table_index[7:0];
    wire [14:0] rising = quarter_wave({1'b0, position});
    wire [14:0] falling = quarter_wave(9'd256 - {1'b0, position});
    wire [15:0] sine_magnitude = {1'b0, quadrant[0] ? falling : rising};
    wire [15:0] cosine_magnitude = {1'b0, quadrant[0] ? rising : falling};
    wire sine_negative = quadrant[1];
    wire cosine_negative = quadrant[0] ^ quadrant[1];

    wire turn_clk;
    reg  turn_valid;
    reg  [3:0] turn_channel;
    reg  [6:0] turn_index;
    reg  turn_first;
    reg  turn_last;
    reg  [17:0] turn_i;
    reg  [17:0] turn_q;
    reg  signed [15:0] sine;
    reg  signed [15:0] cosine;

    tethys_clock_gate u_turn_gate (
        .clk         (clk),
        .enable      (lookup_valid),
        .test_enable (scan_en),
        .gated_clk   (turn_clk)
    );

    always @(posedge turn_clk) begin
        turn_channel <= lookup_channel;
        turn_index <= lookup_index;
        turn_first <= lookup_first;
        turn_last <= lookup_last;
        turn_i <= lookup_i;
        turn_q <= lookup_q;
        sine <= sine_negative ? -sine_magnitude : sine_magnitude;
        cosine <= cosine_negative ? -cosine_magnitude : cosine_magnitude;
    end

    // Samples split into a signed upper and an unsigned lower part
    wire signed [8:0] sample_high_i = turn_i[17:9];
    wire signed [8:0] sample_high_q = turn_q[17:9];
    wire signed [9:0] sample_low_i = {1'b0, turn_i[8:0]};
    wire signed [9:0] sample_low_q = {1'b0, turn_q[8:0]};

    // Partial products of (i + jq)(cos - j sin), rounding half in the lower one
    wire signed [25:0] low_sum_i = 26'sd65536 + sample_low_i * cosine + sample_low_q * sine;
    wire signed [25:0] low_sum_q = 26'sd65536 + sample_low_q * cosine - sample_low_i * sine;
    wire signed [24:0] high_sum_i = sample_high_i * cosine + sample_high_q * sine;
    wire signed [24:0] high_sum_q = sample_high_q * cosine - sample_high_i * sine;

    wire product_clk;
    reg  product_valid;
    reg  [3:0] product_channel;
    reg  [6:0] product_index;
    reg  product_first;
    reg  product_last;
    reg  signed [25:0] low_i;
    reg  signed [25:0] low_q;
    reg  signed [24:0] high_i;
    reg  signed [24:0] high_q;

    tethys_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (turn_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk) begin
        product_channel <= turn_channel;
        product_index <= turn_index;
        product_first <= turn_first;
        product_last <= turn_last;
        low_i <= low_sum_i;
        low_q <= low_sum_q;
        high_i <= high_sum_i;
        high_q <= high_sum_q;
    end

    // Final sum, rounding and saturation
    wire signed [34:0] total_i = {{9{low_i[25]}}, low_i} + {high_i[24], high_i, 9'd0};
    wire signed [34:0] total_q = {{9{low_q[25]}}, low_q} + {high_q[24], high_q, 9'd0};
    wire signed [34:0] rounded_i = total_i >>> 17;
    wire signed [34:0] rounded_q = total_q >>> 17;

    function [15:0] saturate;
        input [34:0] value;
        begin
            if (&value[34:15] | ~|value[34:15])
                saturate = value[15:0];
            else if (value[34])
                saturate = 16'h8000;
            else
                saturate = 16'h7fff;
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
        r_channel <= product_channel;
        r_index <= product_index;
        r_first <= product_first;
        r_last <= product_last;
        r_i <= saturate(rounded_i);
        r_q <= saturate(rounded_q);
        r_clamp <= ~(&rounded_i[34:15] | ~|rounded_i[34:15]) | ~(&rounded_q[34:15] | ~|rounded_q[34:15]);
    end

    // Stage valids
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            lookup_valid <= 1'b0;
            turn_valid <= 1'b0;
            product_valid <= 1'b0;
            r_valid <= 1'b0;
        end else begin
            lookup_valid <= c_valid;
            turn_valid <= lookup_valid;
            product_valid <= turn_valid;
            r_valid <= product_valid;
        end
    end

endmodule
