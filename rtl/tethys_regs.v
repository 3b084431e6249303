// Register file and the core end of the ring handshake
//
// We take a ring access when the synchronized request rises, using the ring's
// address and data registers, which hold still while the request is high.
// Register accesses finish in that cycle, and profile words go through the
// coupling unit and finish with cpl_done. The acknowledge then rises, with
// any read result already in ring_rdata, and falls again with the request.
module tethys_regs #(
    parameter TAPS = 4
) (
    input  wire                 clk,
    input  wire                 reset_n,
    input  wire                 scan_en,

    input  wire                 ring_request,
    input  wire                 ring_write,
    input  wire [15:0]          ring_address,
    input  wire [31:0]          ring_wdata,
    output reg                  ring_ack,
    output wire [31:0]          ring_read,
    output reg                  core_ready,

    input  wire                 strobe,
    input  wire                 short_pulse,
    input  wire                 overrun_pulse,
    input  wire [3:0]           active_enables,
    input  wire [3:0]           bank_state,
    input  wire [15:0]          saturation_event,

    output reg  [3:0]           rx_enable,
    output reg  [3:0]           iq_swap,
    input  wire [3:0]           active_swaps,
    output reg                  restart,
    output reg  [15:0]          coupling_enable,
    output wire [8*TAPS*16-1:0] coefficients,
    output wire [16*64-1:0]     weights,
    output wire [4*24-1:0]      offset_step,
    output wire [4*24-1:0]      chirp_step,
    output wire [4*24-1:0]      start_phase,

    output reg                  cpl_request,
    output reg                  cpl_write,
    output reg  [10:0]          cpl_address,
    output reg  [31:0]          cpl_wdata,
    input  wire                 cpl_done,
    input  wire [31:0]          cpl_rdata
);

    localparam COEFFICIENTS = 8 * TAPS;
    localparam WEIGHTS = 32;
    localparam PHASES = 12;

    localparam [31:0] IDENTIFIER = 32'h5444_0003;
    localparam [31:0] FIRST_IDENTIFIER = 32'h5444_0001;

    // Request synchronizer
    wire request_sync;

    tethys_sync u_request_sync (
        .clk     (clk),
        .reset_n (reset_n),
        .d       (ring_request),
        .q       (request_sync)
    );

    // Address decode
    wire [7:0] page = ring_address[15:8];
    wire [7:0] offset = ring_address[7:0];

    wire control_hit = page == 8'h00;
    wire coefficient_hit = page == 8'h01;
    wire weight_hit = page == 8'h02;
    wire phase_hit = page == 8'h03;
    wire profile_hit = ring_address[15:11] == 5'b00010;

    // Handshake
    // After a core reset the synchronizer reads 0 for two cycles, and the ring
    // can still hold a request from before the reset. We therefore take a
    // request only after it has been seen low with settled synchronizer stages.
    reg settled;
    reg armed;

    wire start = armed & request_sync & ~cpl_request;
    wire register_access = start & ~profile_hit;
    wire register_write = register_access & ring_write;
    wire profile_start = start & profile_hit;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            core_ready <= 1'b0;
            settled <= 1'b0;
            armed <= 1'b0;
            ring_ack <= 1'b0;
        end else begin
            core_ready <= 1'b1;
            settled <= core_ready;

            if (settled & ~request_sync)
                armed <= 1'b1;
            else if (start)
                armed <= 1'b0;

            // A profile access whose request fell before cpl_done (ring reset)
            // is finished without an acknowledge.
            ring_ack <= request_sync & (ring_ack | register_access | (cpl_done & ~armed));
        end
    end

    // Profile access
    wire profile_clk;

    tethys_clock_gate u_profile_gate (
        .clk         (clk),
        .enable      (profile_start),
        .test_enable (scan_en),
        .gated_clk   (profile_clk)
    );

    always @(posedge profile_clk) begin
        cpl_write <= ring_write;
        cpl_address <= ring_address[10:0];
        cpl_wdata <= ring_wdata;
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            cpl_request <= 1'b0;
        else if (profile_start)
            cpl_request <= 1'b1;
        else if (cpl_done)
            cpl_request <= 1'b0;
    end

    // Control registers
    wire rx_enable_write = register_write & control_hit & (offset == 8'h01);
    wire restart_write = register_write & control_hit & (offset == 8'h02);
    wire coupling_enable_write = register_write & control_hit & (offset == 8'h03);
    wire chirp_count_clear = register_write & control_hit & (offset == 8'h05);
    wire short_count_clear = register_write & control_hit & (offset == 8'h06);
    wire overrun_count_clear = register_write & control_hit & (offset == 8'h07);
    wire iq_swap_write = register_write & control_hit & (offset == 8'h09);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            rx_enable <= 4'd0;
            iq_swap <= 4'd0;
            restart <= 1'b1;
        end else begin
            if (rx_enable_write)
                rx_enable <= ring_wdata[3:0];

            if (iq_swap_write)
                iq_swap <= ring_wdata[3:0];

            // A write in the strobe cycle wins, so a restart asked for then is
            // applied at the next strobe and not lost.
            if (restart_write)
                restart <= ring_wdata[0];
            else if (strobe)
                restart <= 1'b0;
        end
    end

    wire coupling_enable_clk;

    tethys_clock_gate u_coupling_enable_gate (
        .clk         (clk),
        .enable      (coupling_enable_write),
        .test_enable (scan_en),
        .gated_clk   (coupling_enable_clk)
    );

    always @(posedge coupling_enable_clk or negedge reset_n) begin
        if (!reset_n)
            coupling_enable <= 16'd0;
        else
            coupling_enable <= ring_wdata[15:0];
    end

    // Event counters
    reg [15:0] chirp_count;
    reg [15:0] short_count;
    reg [15:0] overrun_count;

    wire chirp_count_clk;
    wire short_count_clk;
    wire overrun_count_clk;

    wire short_count_step = short_pulse & ~&short_count;
    wire overrun_count_step = overrun_pulse & ~&overrun_count;

    tethys_clock_gate u_chirp_count_gate (
        .clk         (clk),
        .enable      (chirp_count_clear | strobe),
        .test_enable (scan_en),
        .gated_clk   (chirp_count_clk)
    );

    tethys_clock_gate u_short_count_gate (
        .clk         (clk),
        .enable      (short_count_clear | short_count_step),
        .test_enable (scan_en),
        .gated_clk   (short_count_clk)
    );

    tethys_clock_gate u_overrun_count_gate (
        .clk         (clk),
        .enable      (overrun_count_clear | overrun_count_step),
        .test_enable (scan_en),
        .gated_clk   (overrun_count_clk)
    );

    always @(posedge chirp_count_clk or negedge reset_n) begin
        if (!reset_n)
            chirp_count <= 16'd0;
        else if (chirp_count_clear)
            chirp_count <= 16'd0;
        else
            chirp_count <= chirp_count + 16'd1;
    end

    // The saturating counters hold at 0xffff because their gates stay shut
    always @(posedge short_count_clk or negedge reset_n) begin
        if (!reset_n)
            short_count <= 16'd0;
        else if (short_count_clear)
            short_count <= 16'd0;
        else
            short_count <= short_count + 16'd1;
    end

    always @(posedge overrun_count_clk or negedge reset_n) begin
        if (!reset_n)
            overrun_count <= 16'd0;
        else if (overrun_count_clear)
            overrun_count <= 16'd0;
        else
            overrun_count <= overrun_count + 16'd1;
    end

    // Saturation flags
    // A clamp in the cycle of its clear wins, so no saturation is lost.
    wire saturation_clear = register_write & control_hit & (offset == 8'h08);

    reg [15:0] saturation;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            saturation <= 16'd0;
        else
            saturation <= (saturation & ~({16{saturation_clear}} & ring_wdata[15:0])) | saturation_event;
    end

    // Polyphase coefficients
    genvar index;

    wire coefficient_write = register_write & coefficient_hit;

    generate
        for (index = 0; index < COEFFICIENTS; index = index + 1) begin : g_coefficient
            wire gated_clk;
            reg [15:0] value;

            tethys_clock_gate u_gate (
                .clk         (clk),
                .enable      (coefficient_write & (offset == index)),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk or negedge reset_n) begin
                if (!reset_n)
                    value <= 16'd0;
                else
                    value <= ring_wdata[15:0];
            end

            assign coefficients[16*index +: 16] = value;
        end
    endgenerate

    // Canceller weights
    wire weight_write = register_write & weight_hit;

    generate
        for (index = 0; index < WEIGHTS; index = index + 1) begin : g_weight
            wire gated_clk;
            reg [31:0] value;

            tethys_clock_gate u_gate (
                .clk         (clk),
                .enable      (weight_write & (offset == index)),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk or negedge reset_n) begin
                if (!reset_n)
                    value <= 32'd0;
                else
                    value <= ring_wdata;
            end

            assign weights[32*index +: 32] = value;
        end
    endgenerate

    // Rotator phases: offset steps, chirp steps, start phases
    wire phase_write = register_write & phase_hit;
    wire [PHASES*24-1:0] phases;

    generate
        for (index = 0; index < PHASES; index = index + 1) begin : g_phase
            wire gated_clk;
            reg [23:0] value;

            tethys_clock_gate u_gate (
                .clk         (clk),
                .enable      (phase_write & (offset == index)),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk or negedge reset_n) begin
                if (!reset_n)
                    value <= 24'd0;
                else
                    value <= ring_wdata[23:0];
            end

            assign phases[24*index +: 24] = value;
        end
    endgenerate

    assign offset_step = phases[0 +: 96];
    assign chirp_step = phases[96 +: 96];
    assign start_phase = phases[192 +: 96];

    // Read multiplexer
    reg [31:0] read_value;
    integer entry;

    always @(*) begin
        read_value = 32'd0;

        if (control_hit) begin
            case (offset)
                8'h00: read_value = FIRST_IDENTIFIER;
                8'h01: read_value = {28'd0, rx_enable};
                8'h02: read_value = {31'd0, restart};
                8'h03: read_value = {16'd0, coupling_enable};
                8'h04: read_value = {24'd0, bank_state, active_enables};
                8'h05: read_value = {16'd0, chirp_count};
                8'h06: read_value = {16'd0, short_count};
                8'h07: read_value = {16'd0, overrun_count};
                default: read_value = 32'd0;
            endcase
        end

        for (entry = 0; entry < COEFFICIENTS; entry = entry + 1) begin
            if (coefficient_hit && offset == entry[7:0])
                read_value = {16'd0, coefficients[16*entry +: 16]};
        end

        for (entry = 0; entry < WEIGHTS; entry = entry + 1) begin
            if (weight_hit && offset == entry[7:0])
                read_value = weights[32*entry +: 32];
        end

        for (entry = 0; entry < PHASES; entry = entry + 1) begin
            if (phase_hit && offset == entry[7:0])
                read_value = {8'd0, phases[24*entry +: 24]};
        end
    end

    // Read result
    // No reset here, so a core reset during the ring's acknowledge stages
    // cannot hand the ring a cleared or half-cleared result.
    wire rdata_clk;

    tethys_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      ((register_access & ~ring_write) | (cpl_done & ~cpl_write)),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    reg [31:0] ring_rdata;

    always @(posedge rdata_clk) begin
        if (cpl_request)
            ring_rdata <= cpl_rdata;
        else
            ring_rdata <= read_value;
    end

    // Identifier, status swap, IQ_SWAP and saturation reads
    // They load a result register of their own beside ring_rdata, so that the
    // read multiplexer keeps the gates of release 1.1. The multiplexer still
    // gives the first identifier, whose low bits are changed here, and the
    // low byte of STATUS, to which the swaps in force are added.
    wire identifier_read = ~cpl_request & control_hit & (offset == 8'h00);
    wire status_read = ~cpl_request & control_hit & (offset == 8'h04);
    wire saturation_read = ~cpl_request & control_hit & (offset == 8'h08);
    wire iq_swap_read = ~cpl_request & control_hit & (offset == 8'h09);

    reg [15:0] read_change;

    always @(posedge rdata_clk) begin
        if (saturation_read)
            read_change <= saturation;
        else if (identifier_read)
            read_change <= IDENTIFIER[15:0] ^ FIRST_IDENTIFIER[15:0];
        else if (status_read)
            read_change <= {4'd0, active_swaps, 8'd0};
        else if (iq_swap_read)
            read_change <= {12'd0, iq_swap};
        else
            read_change <= 16'd0;
    end

    assign ring_read = ring_rdata ^ {16'd0, read_change};

endmodule
