// Record streamer
//
// When idle, the streamer takes the older full bank and reads the records of
// the bank's enabled receivers in channel order, 64 words each. Read data
// comes three cycles after a request, so reads are issued against credits for
// an eight-entry FIFO. Five entries are enough for a word every cycle; the
// other three let the streamer issue a bank's last read, and free the bank,
// while the consumer still has up to ten of its words to take, so that a
// consumer lagging a few words behind a word every four cycles loses no
// chirp. The FIFO feeds an output register and a skid register.
// m_axis_tready only selects what those two load, and the FIFO is popped from
// the registered skid state.
module tethys_streamer (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire [3:0]   bank_state,
    input  wire [7:0]   bank_enables,
    input  wire         next_bank,
    output reg          st_read,
    output wire [1:0]   st_macro,
    output wire [8:0]   st_address,
    output reg          st_take,
    output reg          st_release,
    output reg          st_bank,
    input  wire [255:0] mem_rdata,
    output reg  [63:0]  m_axis_tdata,
    output reg          m_axis_tvalid,
    output reg          m_axis_tlast,
    input  wire         m_axis_tready
);

    localparam DEPTH = 8;
    localparam COUNT = 4;

    // Bank take and release
    reg holding;
    reg reading;
    reg first_read;

    wire [1:0] offered_state = next_bank ? bank_state[3:2] : bank_state[1:0];
    wire take = ~holding & (offered_state == 2'd2);
    wire release_bank = holding & ~reading;

    // Read addresses
    reg [3:0] read_channel;
    reg [5:0] read_word;

    wire [3:0] enables = st_bank ? bank_enables[7:4] : bank_enables[3:0];
    wire [1:0] receiver = read_channel[3:2];

    wire [1:0] first_receiver = enables[0] ? 2'd0 : enables[1] ? 2'd1 : enables[2] ? 2'd2 : 2'd3;
    wire [1:0] following_receiver = (enables[1] & (receiver == 2'd0)) ? 2'd1 : (enables[2] & ~receiver[1]) ? 2'd2 : 2'd3;
    wire [1:0] last_receiver = enables[3] ? 2'd3 : enables[2] ? 2'd2 : enables[1] ? 2'd1 : 2'd0;

    reg [3:0] issue_channel;
    reg [5:0] issue_word;

    always @* begin
        issue_channel = read_channel;
        issue_word = read_word + 6'd1;
        if (first_read) begin
            issue_channel = {first_receiver, 2'b00};
            issue_word = 6'd0;
        end else if (&read_word) begin
            if (&read_channel[1:0])
                issue_channel = {following_receiver, 2'b00};
            else
                issue_channel = read_channel + 4'd1;
        end
    end

    wire issue_last = (&issue_word) & (&issue_channel[1:0]) & (issue_channel[3:2] == last_receiver);

    // Credits for the FIFO
    reg [COUNT-1:0] outstanding;
    reg [COUNT-1:0] entries;
    reg skid_valid;

    wire pop = (entries != {COUNT{1'b0}}) & ~skid_valid;
    wire issue = reading & ((outstanding != DEPTH) | pop);

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            holding <= 1'b0;
            reading <= 1'b0;
            first_read <= 1'b0;
            st_take <= 1'b0;
            st_release <= 1'b0;
            st_bank <= 1'b0;
            st_read <= 1'b0;
            outstanding <= {COUNT{1'b0}};
        end else begin
            st_take <= take;
            st_release <= release_bank;
            st_read <= issue;
            outstanding <= outstanding + {{COUNT-1{1'b0}}, issue} - {{COUNT-1{1'b0}}, pop};

            if (take) begin
                holding <= 1'b1;
                reading <= 1'b1;
                first_read <= 1'b1;
                st_bank <= next_bank;
            end else begin
                if (release_bank)
                    holding <= 1'b0;
                if (issue) begin
                    first_read <= 1'b0;
                    reading <= ~issue_last;
                end
            end
        end
    end

    wire address_clk;

    tethys_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always @(posedge address_clk) begin
        read_channel <= issue_channel;
        read_word <= issue_word;
    end

    assign st_macro = {st_bank, read_channel[3]};
    assign st_address = {read_channel[2:0], read_word};

    // Read latency
    reg [2:0] read_pending;
    reg [5:0] pending_macro;
    reg [2:0] pending_last;
    wire pending_clk;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n)
            read_pending <= 3'd0;
        else
            read_pending <= {read_pending[1:0], st_read};
    end

    tethys_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (st_read | read_pending[0] | read_pending[1]),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk) begin
        pending_macro <= {pending_macro[3:0], st_macro};
        pending_last <= {pending_last[1:0], &read_word};
    end

    // FIFO
    wire fifo_write = read_pending[2];
    wire [63:0] read_data = mem_rdata[64*pending_macro[5:4] +: 64];
    reg [DEPTH-1:0] write_slot;
    reg [DEPTH-1:0] read_slot;
    wire [65*DEPTH-1:0] slot_words;
    reg [64:0] head;

    genvar slot;
    generate
        for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
            wire slot_clk;
            reg [64:0] word;

            tethys_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (fifo_write & write_slot[slot]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk)
                word <= {pending_last[2], read_data};

            assign slot_words[65*slot +: 65] = word;
        end
    endgenerate

    integer index;

    always @* begin
        head = 65'd0;
        for (index = 0; index < DEPTH; index = index + 1)
            head = head | ({65{read_slot[index]}} & slot_words[65*index +: 65]);
    end

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            write_slot <= 1;
            read_slot <= 1;
            entries <= {COUNT{1'b0}};
        end else begin
            entries <= entries + {{COUNT-1{1'b0}}, fifo_write} - {{COUNT-1{1'b0}}, pop};
            if (fifo_write)
                write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
            if (pop)
                read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
        end
    end

    // Output and skid registers
    // m_axis_tready arrives late in the cycle, so each of its loads is a
    // final choice between two values formed from registered state: the
    // output gate's enable and the next tvalid and skid_valid. tdata and
    // tlast load through the gate alone, and ready reaches no data pin.
    wire available = skid_valid | pop;
    wire load_if_waiting = available & ~m_axis_tvalid;
    wire load_output = m_axis_tready ? available : load_if_waiting;
    reg [64:0] skid_word;
    wire skid_clk;
    wire output_clk;

    tethys_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk)
        skid_word <= head;

    tethys_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load_output),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk)
        m_axis_tdata <= skid_valid ? skid_word[63:0] : head[63:0];

    // tlast is reset so that no control output is unknown after reset
    always @(posedge output_clk or negedge reset_n)
        if (!reset_n)
            m_axis_tlast <= 1'b0;
        else
            m_axis_tlast <= skid_valid ? skid_word[64] : head[64];

    // Handshake state
    wire valid_if_waiting = m_axis_tvalid | available;
    wire skid_if_waiting = m_axis_tvalid & available;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            m_axis_tvalid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            m_axis_tvalid <= m_axis_tready ? available : valid_if_waiting;
            skid_valid <= m_axis_tready ? 1'b0 : skid_if_waiting;
        end
    end

endmodule
