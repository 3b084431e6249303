// The coupling unit subtracts the stored profile sample of (channel, m) from
// every band sample of a channel whose coupling bit is set. The profile word is
// requested from C0 or C1 as the sample arrives and the sample waits three
// cycles for it. A ring access to a profile takes the first cycle in which the
// datapath leaves that macro alone.
module tethys_coupling (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire         r_valid,
    input  wire [3:0]   r_channel,
    input  wire [6:0]   r_index,
    input  wire         r_first,
    input  wire         r_last,
    input  wire [15:0]  r_i,
    input  wire [15:0]  r_q,

    input  wire [15:0]  coupling_enable,

    input  wire         cpl_request,
    input  wire         cpl_write,
    input  wire [10:0]  cpl_address,
    input  wire [31:0]  cpl_wdata,
    output reg          cpl_done,
    output reg  [31:0]  cpl_rdata,

    output wire [1:0]   mem_enable,
    output wire [1:0]   mem_write,
    output wire [17:0]  mem_address,
    output wire [63:0]  mem_wdata,
    output wire [1:0]   mem_high,
    input  wire [127:0] mem_rdata,

    output reg          p_valid,
    output reg  [3:0]   p_channel,
    output reg  [6:0]   p_index,
    output reg          p_first,
    output reg          p_last,
    output reg  [31:0]  p_sample,
    output reg          p_clamp
);

    localparam DELAY_WIDTH = 46;

    // Datapath reads
    wire profile_read = r_valid & coupling_enable[r_channel];
    wire [1:0] datapath_access = {profile_read & r_channel[3], profile_read & ~r_channel[3]};

    // Ring access slot
    reg  [2:0] ring_stage;

    wire ring_macro = cpl_address[10];
    wire ring_busy = (ring_stage != 3'd0) | cpl_done;
    wire ring_start = cpl_request & ~ring_busy & ~datapath_access[ring_macro];
    wire [1:0] ring_access = {ring_start & ring_macro, ring_start & ~ring_macro};

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            ring_stage <= 3'd0;
            cpl_done <= 1'b0;
        end else begin
            ring_stage <= {ring_stage[1:0], ring_start};
            cpl_done <= ring_stage[2];
        end
    end

    // Request registers, one set per macro
    genvar macro;
    generate
        for (macro = 0; macro < 2; macro = macro + 1) begin : g_request
            wire request_clk;
            wire access = datapath_access[macro] | ring_access[macro];
            reg  enable;
            reg  write;
            reg  [8:0] address;
            reg  high;

            tethys_clock_gate u_gate (
                .clk         (clk),
                .enable      (access),
                .test_enable (scan_en),
                .gated_clk   (request_clk)
            );

            always @(posedge request_clk) begin
                if (ring_access[macro]) begin
                    address <= cpl_address[9:1];
                    high <= cpl_address[0];
                end else begin
                    address <= {r_channel[2:0], r_index[6:1]};
                    high <= r_index[0];
                end
            end

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    enable <= 1'b0;
                    write <= 1'b0;
                end else begin
                    enable <= access;
                    write <= ring_access[macro] & cpl_write;
                end
            end

            assign mem_enable[macro] = enable;
            assign mem_write[macro] = write;
            assign mem_address[9*macro +: 9] = address;
            assign mem_high[macro] = high;
        end
    endgenerate

    // Ring write data, shared by both macros
    wire write_data_clk;
    reg  [31:0] write_data;

    tethys_clock_gate u_write_data_gate (
        .clk         (clk),
        .enable      (ring_start & cpl_write),
        .test_enable (scan_en),
        .gated_clk   (write_data_clk)
    );

    always @(posedge write_data_clk)
        write_data <= cpl_wdata;

    assign mem_wdata = {write_data, write_data};

    // Ring read result
    wire read_data_clk;
    wire [63:0] ring_word = ring_macro ? mem_rdata[127:64] : mem_rdata[63:0];

    tethys_clock_gate u_read_data_gate (
        .clk         (clk),
        .enable      (ring_stage[2] & ~cpl_write),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always @(posedge read_data_clk)
        cpl_rdata <= cpl_address[0] ? ring_word[63:32] : ring_word[31:0];

    // Sample delay until the profile word arrives
    reg  [2:0] delay_valid;
    wire [2:0] delay_enable = {delay_valid[1:0], r_valid};
    wire [DELAY_WIDTH-1:0] delay_data [0:3];

    assign delay_data[0] = {profile_read, r_last, r_first, r_index, r_channel, r_q, r_i};

    genvar stage;
    generate
        for (stage = 0; stage < 3; stage = stage + 1) begin : g_delay
            wire stage_clk;
            reg  [DELAY_WIDTH-1:0] contents;

            tethys_clock_gate u_gate (
                .clk         (clk),
                .enable      (delay_enable[stage]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            always @(posedge stage_clk)
                contents <= delay_data[stage];

            assign delay_data[stage+1] = contents;
        end
    endgenerate

    wire [DELAY_WIDTH-1:0] waiting = delay_data[3];
    wire [15:0] waiting_i = waiting[15:0];
    wire [15:0] waiting_q = waiting[31:16];
    wire [3:0] waiting_channel = waiting[35:32];
    wire [6:0] waiting_index = waiting[42:36];
    wire waiting_first = waiting[43];
    wire waiting_last = waiting[44];
    wire waiting_subtract = waiting[45];

    // Profile subtraction
    wire [63:0] profile_word = waiting_channel[3] ? mem_rdata[127:64] : mem_rdata[63:0];
    wire [31:0] profile = waiting_index[0] ? profile_word[63:32] : profile_word[31:0];
    wire [16:0] difference_i = {waiting_i[15], waiting_i} - {profile[15], profile[15:0]};
    wire [16:0] difference_q = {waiting_q[15], waiting_q} - {profile[31], profile[31:16]};

    function [15:0] saturate;
        input [16:0] value;
        begin
            if (value[16] == value[15])
                saturate = value[15:0];
            else if (value[16])
                saturate = 16'h8000;
            else
                saturate = 16'h7fff;
        end
    endfunction

    wire output_clk;

    tethys_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (delay_valid[2]),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        p_channel <= waiting_channel;
        p_index <= waiting_index;
        p_first <= waiting_first;
        p_last <= waiting_last;
        if (waiting_subtract)
            p_sample <= {saturate(difference_q), saturate(difference_i)};
        else
            p_sample <= {waiting_q, waiting_i};
        p_clamp <= waiting_subtract & ((difference_i[16] != difference_i[15]) | (difference_q[16] != difference_q[15]));
    end

    // Stage valids
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            delay_valid <= 3'd0;
            p_valid <= 1'b0;
        end else begin
            delay_valid <= {delay_valid[1:0], r_valid};
            p_valid <= delay_valid[2];
        end
    end

endmodule
