// Tethys-DEMUX receive band demultiplexer
module tethys_demux #(
    parameter TAPS = 3,
    parameter [5:0] NODE = 6'd1
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        smp_valid,
    input  wire [1:0]  smp_rx,
    input  wire [11:0] smp_i,
    input  wire [11:0] smp_q,

    input  wire        chirp_start,

    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tlast,
    input  wire        m_axis_tready,

    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_frame,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // Scan chains are stitched in the layout
    assign scan_out = 8'd0;

    // Resets
    wire core_reset_n;
    wire ring_reset_n;

    tethys_reset_sync u_core_reset (
        .clk         (clk),
        .reset_in_n  (rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    tethys_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .reset_in_n  (ring_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (ring_reset_n)
    );

    // Register file outputs
    wire [3:0]          rx_enable;
    wire [3:0]          iq_swap;
    wire                restart;
    wire [15:0]         coupling_enable;
    wire [8*TAPS*16-1:0] coefficients;
    wire [16*64-1:0]    weights;
    wire [4*24-1:0]     offset_step;
    wire [4*24-1:0]     chirp_step;
    wire [4*24-1:0]     start_phase;

    // Chirp control
    wire        strobe;
    wire [3:0]  active_enables;
    wire [3:0]  active_swaps;
    wire [4*24-1:0] pending_phase;
    wire        short_pulse;
    wire        chirp_complete;

    tethys_chirp_ctrl u_chirp_ctrl (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .scan_en        (scan_en),
        .chirp_start    (chirp_start),
        .rx_enable      (rx_enable),
        .iq_swap        (iq_swap),
        .restart        (restart),
        .chirp_step     (chirp_step),
        .start_phase    (start_phase),
        .chirp_complete (chirp_complete),
        .strobe         (strobe),
        .active_enables (active_enables),
        .active_swaps   (active_swaps),
        .pending_phase  (pending_phase),
        .short_pulse    (short_pulse)
    );

    // Input samples
    wire        s_valid;
    wire [1:0]  s_rx;
    wire [9:0]  s_index;
    wire [11:0] s_i;
    wire [11:0] s_q;
    wire        s_first;
    wire        s_last;
    wire        s_swap;

    tethys_input u_input (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .scan_en        (scan_en),
        .smp_valid      (smp_valid),
        .smp_rx         (smp_rx),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .strobe         (strobe),
        .active_enables (active_enables),
        .active_swaps   (active_swaps),
        .chirp_complete (chirp_complete),
        .s_valid        (s_valid),
        .s_rx           (s_rx),
        .s_index        (s_index),
        .s_i            (s_i),
        .s_q            (s_q),
        .s_first        (s_first),
        .s_last         (s_last),
        .s_swap         (s_swap)
    );

    // Sample histories
    wire               h_valid;
    wire [1:0]         h_rx;
    wire [9:0]         h_index;
    wire [7:0]         h_branch;
    wire               h_first;
    wire               h_last;
    wire [TAPS*12-1:0] h_taps_i;
    wire [TAPS*12-1:0] h_taps_q;

    tethys_history #(.TAPS(TAPS)) u_history (
        .clk      (clk),
        .reset_n  (core_reset_n),
        .scan_en  (scan_en),
        .s_valid  (s_valid),
        .s_rx     (s_rx),
        .s_index  (s_index),
        .s_i      (s_i),
        .s_q      (s_q),
        .s_first  (s_first),
        .s_last   (s_last),
        .s_swap   (s_swap),
        .h_valid  (h_valid),
        .h_rx     (h_rx),
        .h_index  (h_index),
        .h_branch (h_branch),
        .h_first  (h_first),
        .h_last   (h_last),
        .h_taps_i (h_taps_i),
        .h_taps_q (h_taps_q)
    );

    // Polyphase bank
    wire        b_valid;
    wire        b_complete;
    wire [3:0]  b_complete_rx;
    wire [1:0]  b_rx;
    wire [9:0]  b_index;
    wire        b_first;
    wire        b_last;
    wire [15:0] b_i;
    wire [15:0] b_q;
    wire        b_clamp;

    tethys_polyphase #(.TAPS(TAPS)) u_polyphase (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .h_valid       (h_valid),
        .h_rx          (h_rx),
        .h_index       (h_index),
        .h_branch      (h_branch),
        .h_first       (h_first),
        .h_last        (h_last),
        .h_taps_i      (h_taps_i),
        .h_taps_q      (h_taps_q),
        .coefficients  (coefficients),
        .b_valid       (b_valid),
        .b_complete    (b_complete),
        .b_complete_rx (b_complete_rx),
        .b_rx          (b_rx),
        .b_index       (b_index),
        .b_first       (b_first),
        .b_last        (b_last),
        .b_i           (b_i),
        .b_q           (b_q),
        .b_clamp       (b_clamp)
    );

    // FFT
    wire           v_valid;
    wire [1:0]     v_rx;
    wire [6:0]     v_vector;
    wire           v_first;
    wire           v_last;
    wire [8*36-1:0] v_bins;
    wire        v_clamp;

    tethys_fft u_fft (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .b_valid       (b_valid),
        .b_complete    (b_complete),
        .b_complete_rx (b_complete_rx),
        .b_rx          (b_rx),
        .b_index       (b_index),
        .b_first       (b_first),
        .b_last        (b_last),
        .b_i           (b_i),
        .b_q           (b_q),
        .v_valid       (v_valid),
        .v_rx          (v_rx),
        .v_vector      (v_vector),
        .v_first       (v_first),
        .v_last        (v_last),
        .v_bins        (v_bins),
        .v_clamp       (v_clamp)
    );

    // Canceller
    wire        c_valid;
    wire [3:0]  c_channel;
    wire [6:0]  c_index;
    wire        c_first;
    wire        c_last;
    wire [17:0] c_i;
    wire [17:0] c_q;
    wire        c_clamp;

    tethys_canceller u_canceller (
        .clk       (clk),
        .reset_n   (core_reset_n),
        .scan_en   (scan_en),
        .v_valid   (v_valid),
        .v_rx      (v_rx),
        .v_vector  (v_vector),
        .v_first   (v_first),
        .v_last    (v_last),
        .v_bins    (v_bins),
        .weights   (weights),
        .c_valid   (c_valid),
        .c_channel (c_channel),
        .c_index   (c_index),
        .c_first   (c_first),
        .c_last    (c_last),
        .c_i       (c_i),
        .c_q       (c_q),
        .c_clamp   (c_clamp)
    );

    // Rotator
    wire        r_valid;
    wire [3:0]  r_channel;
    wire [6:0]  r_index;
    wire        r_first;
    wire        r_last;
    wire [15:0] r_i;
    wire [15:0] r_q;
    wire        r_clamp;

    tethys_rotator u_rotator (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .c_valid       (c_valid),
        .c_channel     (c_channel),
        .c_index       (c_index),
        .c_first       (c_first),
        .c_last        (c_last),
        .c_i           (c_i),
        .c_q           (c_q),
        .offset_step   (offset_step),
        .pending_phase (pending_phase),
        .r_valid       (r_valid),
        .r_channel     (r_channel),
        .r_index       (r_index),
        .r_first       (r_first),
        .r_last        (r_last),
        .r_i           (r_i),
        .r_q           (r_q),
        .r_clamp       (r_clamp)
    );

    // Coupling subtraction and its two profile macros
    wire        p_valid;
    wire [3:0]  p_channel;
    wire [6:0]  p_index;
    wire        p_first;
    wire        p_last;
    wire [31:0] p_sample;
    wire        p_clamp;

    wire        cpl_request;
    wire        cpl_write;
    wire [10:0] cpl_address;
    wire [31:0] cpl_wdata;
    wire        cpl_done;
    wire [31:0] cpl_rdata;

    wire [1:0]  profile_enable;
    wire [1:0]  profile_write;
    wire [17:0] profile_address;
    wire [63:0] profile_wdata;
    wire [1:0]  profile_high;
    wire [127:0] profile_rdata;

    tethys_coupling u_coupling (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .r_valid         (r_valid),
        .r_channel       (r_channel),
        .r_index         (r_index),
        .r_first         (r_first),
        .r_last          (r_last),
        .r_i             (r_i),
        .r_q             (r_q),
        .coupling_enable (coupling_enable),
        .cpl_request     (cpl_request),
        .cpl_write       (cpl_write),
        .cpl_address     (cpl_address),
        .cpl_wdata       (cpl_wdata),
        .cpl_done        (cpl_done),
        .cpl_rdata       (cpl_rdata),
        .mem_enable      (profile_enable),
        .mem_write       (profile_write),
        .mem_address     (profile_address),
        .mem_wdata       (profile_wdata),
        .mem_high        (profile_high),
        .mem_rdata       (profile_rdata),
        .p_valid         (p_valid),
        .p_channel       (p_channel),
        .p_index         (p_index),
        .p_first         (p_first),
        .p_last          (p_last),
        .p_sample        (p_sample),
        .p_clamp         (p_clamp)
    );

    genvar profile;
    generate
        for (profile = 0; profile < 2; profile = profile + 1) begin : g_profile
            tethys_sram u_macro (
                .clk     (clk),
                .scan_en (scan_en),
                .enable  (profile_enable[profile]),
                .write   (profile_write[profile]),
                .address (profile_address[9*profile +: 9]),
                .wdata   (profile_wdata[32*profile +: 32]),
                .high    (profile_high[profile]),
                .rdata   (profile_rdata[64*profile +: 64])
            );
        end
    endgenerate

    // Record writer, bank states and the four record macros
    wire [3:0]  bank_state;
    wire [7:0]  bank_enables;
    wire        next_bank;
    wire        overrun_pulse;

    wire        st_read;
    wire [1:0]  st_macro;
    wire [8:0]  st_address;
    wire        st_take;
    wire        st_release;
    wire        st_bank;

    wire [3:0]   record_enable;
    wire [3:0]   record_write;
    wire [35:0]  record_address;
    wire [127:0] record_wdata;
    wire [3:0]   record_high;
    wire [255:0] record_rdata;

    tethys_record_writer u_record_writer (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .scan_en        (scan_en),
        .p_valid        (p_valid),
        .p_channel      (p_channel),
        .p_index        (p_index),
        .p_first        (p_first),
        .p_last         (p_last),
        .p_sample       (p_sample),
        .input_last     (s_valid & s_last),
        .active_enables (active_enables),
        .st_read        (st_read),
        .st_macro       (st_macro),
        .st_address     (st_address),
        .st_take        (st_take),
        .st_release     (st_release),
        .st_bank        (st_bank),
        .bank_state     (bank_state),
        .bank_enables   (bank_enables),
        .next_bank      (next_bank),
        .overrun_pulse  (overrun_pulse),
        .mem_enable     (record_enable),
        .mem_write      (record_write),
        .mem_address    (record_address),
        .mem_wdata      (record_wdata),
        .mem_high       (record_high)
    );

    genvar record;
    generate
        for (record = 0; record < 4; record = record + 1) begin : g_record
            tethys_sram u_macro (
                .clk     (clk),
                .scan_en (scan_en),
                .enable  (record_enable[record]),
                .write   (record_write[record]),
                .address (record_address[9*record +: 9]),
                .wdata   (record_wdata[32*record +: 32]),
                .high    (record_high[record]),
                .rdata   (record_rdata[64*record +: 64])
            );
        end
    endgenerate

    // Output stream
    tethys_streamer u_streamer (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .bank_state    (bank_state),
        .bank_enables  (bank_enables),
        .next_bank     (next_bank),
        .st_read       (st_read),
        .st_macro      (st_macro),
        .st_address    (st_address),
        .st_take       (st_take),
        .st_release    (st_release),
        .st_bank       (st_bank),
        .mem_rdata     (record_rdata),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready)
    );

    // Register file and ring node
    wire        ring_request;
    wire        ring_write;
    wire [15:0] ring_address;
    wire [31:0] ring_wdata;
    wire        ring_ack;
    wire [31:0] ring_rdata;
    wire        core_ready;

    // Saturation events, bit 4s + r for stage s and receiver r
    wire [15:0] saturation_event;

    assign saturation_event[3:0] = ({3'd0, b_valid & b_clamp} << b_rx) | ({3'd0, v_valid & v_clamp} << v_rx);
    assign saturation_event[7:4] = {3'd0, c_valid & c_clamp} << c_channel[3:2];
    assign saturation_event[11:8] = {3'd0, r_valid & r_clamp} << r_channel[3:2];
    assign saturation_event[15:12] = {3'd0, p_valid & p_clamp} << p_channel[3:2];

    tethys_regs #(.TAPS(TAPS)) u_regs (
        .clk             (clk),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .ring_request    (ring_request),
        .ring_write      (ring_write),
        .ring_address    (ring_address),
        .ring_wdata      (ring_wdata),
        .ring_ack        (ring_ack),
        .ring_read       (ring_rdata),
        .core_ready      (core_ready),
        .strobe          (strobe),
        .short_pulse     (short_pulse),
        .overrun_pulse   (overrun_pulse),
        .active_enables  (active_enables),
        .bank_state      (bank_state),
        .saturation_event (saturation_event),
        .rx_enable       (rx_enable),
        .iq_swap         (iq_swap),
        .active_swaps    (active_swaps),
        .restart         (restart),
        .coupling_enable (coupling_enable),
        .coefficients    (coefficients),
        .weights         (weights),
        .offset_step     (offset_step),
        .chirp_step      (chirp_step),
        .start_phase     (start_phase),
        .cpl_request     (cpl_request),
        .cpl_write       (cpl_write),
        .cpl_address     (cpl_address),
        .cpl_wdata       (cpl_wdata),
        .cpl_done        (cpl_done),
        .cpl_rdata       (cpl_rdata)
    );

    tethys_ring #(.NODE(NODE)) u_ring (
        .ring_clk       (ring_clk),
        .reset_n        (ring_reset_n),
        .core_reset_n   (rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .core_ready     (core_ready),
        .ring_ack       (ring_ack),
        .ring_rdata     (ring_rdata),
        .ring_request   (ring_request),
        .ring_write     (ring_write),
        .ring_address   (ring_address),
        .ring_wdata     (ring_wdata)
    );

endmodule
