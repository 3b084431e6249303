// Record writer
//
// Each band sample of a recorded chirp is written as a half word into its
// chirp's bank. A band sample with p_first closes the chirp being written, whose
// bank is freed if it never saw p_last, and opens the new chirp in a free bank
// or counts an overrun. The streamer's read requests go through the same macro
// request registers, and they never meet a write because the writer only writes
// a bank in the writing state.
module tethys_record_writer (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         p_valid,
    input  wire [3:0]   p_channel,
    input  wire [6:0]   p_index,
    input  wire         p_first,
    input  wire         p_last,
    input  wire [31:0]  p_sample,
    input  wire         input_last,
    input  wire [3:0]   active_enables,
    input  wire         st_read,
    input  wire [1:0]   st_macro,
    input  wire [8:0]   st_address,
    input  wire         st_take,
    input  wire         st_release,
    input  wire         st_bank,
    output reg  [3:0]   bank_state,
    output reg  [7:0]   bank_enables,
    output reg          next_bank,
    output reg          overrun_pulse,
    output reg  [3:0]   mem_enable,
    output reg  [3:0]   mem_write,
    output wire [35:0]  mem_address,
    output wire [127:0] mem_wdata,
    output wire [3:0]   mem_high
);

    localparam [1:0] FREE = 2'd0;
    localparam [1:0] WRITING = 2'd1;
    localparam [1:0] FULL = 2'd2;
    localparam [1:0] STREAMING = 2'd3;

    reg recording;
    reg current_bank;

    // Close the short chirp
    wire open_chirp = p_valid & p_first;
    wire close_short = open_chirp & recording;
    wire [1:0] closed_0 = close_short & ~current_bank ? FREE : bank_state[1:0];
    wire [1:0] closed_1 = close_short & current_bank ? FREE : bank_state[3:2];

    // Open the new chirp
    wire free_0 = closed_0 == FREE;
    wire free_1 = closed_1 == FREE;
    wire allocate = open_chirp & (free_0 | free_1);
    wire new_bank = ~free_0;

    wire chirp_recorded = open_chirp ? allocate : recording;
    wire write_sample = p_valid & chirp_recorded;
    wire write_bank = open_chirp ? new_bank : current_bank;

    // Bank states
    // Each bank is written out alone, because variable part-selects on the
    // left of these assignments were read differently by two of our tools.
    reg [1:0] next_0;
    reg [1:0] next_1;

    always @* begin
        next_0 = closed_0;
        if (allocate & ~write_bank)
            next_0 = WRITING;
        if (write_sample & p_last & ~write_bank)
            next_0 = FULL;
        if (st_take & ~st_bank)
            next_0 = STREAMING;
        if (st_release & ~st_bank)
            next_0 = FREE;
    end

    always @* begin
        next_1 = closed_1;
        if (allocate & write_bank)
            next_1 = WRITING;
        if (write_sample & p_last & write_bank)
            next_1 = FULL;
        if (st_take & st_bank)
            next_1 = STREAMING;
        if (st_release & st_bank)
            next_1 = FREE;
    end

    wire [3:0] state_next = {next_1, next_0};

    wire full_0 = state_next[1:0] == FULL;
    wire full_1 = state_next[3:2] == FULL;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            bank_state <= {FREE, FREE};
            bank_enables <= 8'd0;
            next_bank <= 1'b0;
            recording <= 1'b0;
            current_bank <= 1'b0;
            overrun_pulse <= 1'b0;
        end else begin
            bank_state <= state_next;
            overrun_pulse <= open_chirp & ~allocate;

            // The older full bank stays next while both are full
            if (!(full_0 & full_1))
                next_bank <= full_1;

            if (p_valid)
                recording <= chirp_recorded & ~p_last;

            if (allocate)
                current_bank <= new_bank;

            if (allocate & ~new_bank)
                bank_enables[3:0] <= active_enables;

            if (allocate & new_bank)
                bank_enables[7:4] <= active_enables;
        end
    end

    // Write data
    wire [1:0] write_macro = {write_bank, p_channel[3]};
    wire [8:0] write_address = {p_channel[2:0], p_index[6:1]};
    wire data_clk;
    reg [31:0] write_data;
    reg write_high;

    tethys_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (write_sample),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        write_data <= p_sample;
        write_high <= p_index[0];
    end

    assign mem_wdata = {4{write_data}};
    assign mem_high = {4{write_high}};

    // Macro requests
    genvar macro;
    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : g_request
            wire write_here = write_sample & (write_macro == macro);
            wire read_here = st_read & (st_macro == macro);
            wire address_clk;
            reg [8:0] address;

            always @(posedge clk or negedge reset_n) begin
                if (!reset_n) begin
                    mem_enable[macro] <= 1'b0;
                    mem_write[macro] <= 1'b0;
                end else begin
                    mem_enable[macro] <= write_here | read_here;
                    mem_write[macro] <= write_here;
                end
            end

            tethys_clock_gate u_address_gate (
                .clk         (clk),
                .enable      (write_here | read_here),
                .test_enable (scan_en),
                .gated_clk   (address_clk)
            );

            always @(posedge address_clk)
                address <= write_here ? write_address : st_address;

            assign mem_address[9*macro +: 9] = address;
        end
    endgenerate

    // Last band sample within 60 cycles of the chirp's last input sample.
    // input_last comes two cycles after that sample was at the ports, so the
    // bound seen here is 58. Only the assertion reads the counter.
    // The count stops at 126, and 127 means that no chirp has ended since
    // reset, so a flop state from before the first reset is not judged.
    reg [6:0] last_latency;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            last_latency <= 7'd127;
        else if (input_last)
            last_latency <= 7'd1;
        else if (last_latency < 7'd126)
            last_latency <= last_latency + 7'd1;
    end

    always @(posedge clk)
        if (p_valid & p_last & (last_latency != 7'd127))
            assert (last_latency <= 7'd58);

endmodule
