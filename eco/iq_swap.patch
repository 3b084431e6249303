diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -326,9 +326,10 @@
 
     def test_reset_values(self):
         demux = tm.Demux()
-        expected = {tm.ID: 0x54440002, tm.RX_ENABLE: 0, tm.CHIRP_CONTROL: 1, tm.COUPLING_ENABLE: 0,
+        expected = {tm.ID: 0x54440003, tm.RX_ENABLE: 0, tm.CHIRP_CONTROL: 1, tm.COUPLING_ENABLE: 0,
                     tm.STATUS: 0, tm.CHIRP_COUNT: 0, tm.SHORT_COUNT: 0, tm.OVERRUN_COUNT: 0,
-                    tm.COEFFICIENT + 31: 0, tm.WEIGHT_B + 30: 0, tm.START_PHASE + 3: 0, tm.SATURATION: 0, 0x0009: 0}
+                    tm.COEFFICIENT + 31: 0, tm.WEIGHT_B + 30: 0, tm.START_PHASE + 3: 0, tm.SATURATION: 0, tm.IQ_SWAP: 0,
+                    0x000A: 0}
         for address, value in expected.items():
             self.assertEqual(demux.read(address), value, hex(address))
         self.assertIsNone(demux.read(tm.PROFILE))
@@ -344,7 +345,7 @@
         demux.write(tm.CHIRP_STEP + 2, 0xFFFFFFFF)
         demux.write(tm.PROFILE + 128 * 15 + 127, 0x0001FFFE)
         demux.write(0x2000, 5)
-        self.assertEqual(demux.read(tm.ID), 0x54440002)
+        self.assertEqual(demux.read(tm.ID), 0x54440003)
         self.assertEqual(demux.read(tm.STATUS), 0)
         self.assertEqual(demux.read(tm.RX_ENABLE), 0xF)
         self.assertEqual(demux.read(tm.COEFFICIENT + 8 * 2 + 7), 0xFFFF)
@@ -525,7 +526,7 @@
         self.assertEqual(demux.read(tm.SATURATION), 0xA0C2)
         demux.reset()
         self.assertEqual(demux.read(tm.SATURATION), 0)
-        self.assertEqual(demux.read(tm.ID), 0x54440002)
+        self.assertEqual(demux.read(tm.ID), 0x54440003)
 
 
 class ChirpTest(unittest.TestCase):
@@ -780,5 +781,150 @@
             self.assertEqual(int(np.argmax(power)), 2, taps)
 
 
+def exchanged(data, swaps):
+    """data with I and Q exchanged on the receivers set in swaps."""
+    return {rx: [(q, i) for i, q in values] if swaps >> rx & 1 else values for rx, values in data.items()}
+
+
+class SwapTest(unittest.TestCase):
+
+    def setUp(self):
+        self.rng = np.random.default_rng(5)
+
+    def block(self, enables=0xF):
+        demux = tm.Demux()
+        configure(demux, PLAIN, offset_step=(0x012345, 0xFEDCBA, 0x400000, 0x000100),
+                  chirp_step=(0x00A000, 0x123456, 0xFFF000, 0x800001), weights=rng_weights(np.random.default_rng(6)))
+        demux.write(tm.RX_ENABLE, enables)
+        return demux
+
+    def chirp(self):
+        return {rx: noise(self.rng, 2047) for rx in range(4)}
+
+    def test_swap_equals_exchanged_inputs(self):
+        data = self.chirp()
+        plain = self.block()
+        plain.strobe()
+        feed(plain, data)
+        plain_records = records(plain.stream)
+        for swaps in (0x1, 0x2, 0x4, 0x8, 0xF):
+            demux = self.block()
+            demux.write(tm.IQ_SWAP, swaps)
+            demux.strobe()
+            feed(demux, data)
+            reference = self.block()
+            reference.strobe()
+            feed(reference, exchanged(data, swaps))
+            self.assertEqual(demux.stream, reference.stream, hex(swaps))
+
+            # Only the swapped receivers' channels change
+            swapped_records = records(demux.stream)
+            for channel in range(16):
+                same = swapped_records[channel] == plain_records[channel]
+                self.assertEqual(same, not swaps >> channel // 4 & 1, (hex(swaps), channel))
+
+    def test_exchange_is_exact(self):
+        # Full-scale parts of both signs pass the exchange unchanged
+        data = {rx: [(-2048, 2047), (2047, -2048), (-2048, -2048), (0, -1)] * 256 for rx in range(4)}
+        demux = self.block()
+        demux.write(tm.IQ_SWAP, 0xF)
+        demux.strobe()
+        feed(demux, data)
+        reference = self.block()
+        reference.strobe()
+        feed(reference, exchanged(data, 0xF))
+        self.assertEqual(demux.stream, reference.stream)
+        self.assertEqual(demux.saturation, reference.saturation)
+
+    def test_applied_at_strobe(self):
+        first, second, third = self.chirp(), self.chirp(), self.chirp()
+        demux = self.block()
+        demux.strobe()
+        feed(demux, first, samples=500)
+        demux.write(tm.IQ_SWAP, 0x2)
+        self.assertEqual(demux.read(tm.IQ_SWAP), 0x2)
+        self.assertEqual(demux.read(tm.STATUS) >> 8, 0)
+        feed(demux, {rx: values[500:] for rx, values in first.items()}, samples=524)
+
+        # A write after the strobe waits for the strobe after it
+        demux.strobe()
+        self.assertEqual(demux.read(tm.STATUS) >> 8, 0x2)
+        demux.write(tm.IQ_SWAP, 0x9)
+        feed(demux, second)
+        self.assertEqual(demux.read(tm.STATUS) >> 8, 0x2)
+        demux.strobe()
+        feed(demux, third)
+        self.assertEqual(demux.read(tm.STATUS) >> 8, 0x9)
+
+        reference = self.block()
+        for data, swaps in ((first, 0), (second, 0x2), (third, 0x9)):
+            reference.strobe()
+            feed(reference, exchanged(data, swaps))
+        self.assertEqual(demux.stream, reference.stream)
+
+    def test_register_and_status(self):
+        demux = self.block(enables=0x3)
+        demux.write(tm.IQ_SWAP, 0xFFFFFFF5)
+        self.assertEqual(demux.read(tm.IQ_SWAP), 0x5)
+        self.assertEqual(demux.read(tm.STATUS), 0)
+        demux.strobe()
+        self.assertEqual(demux.read(tm.STATUS), 0x503)
+        demux.write(tm.STATUS, 0xFFFFFFFF)
+        demux.write(tm.IQ_SWAP, 0xA)
+        self.assertEqual(demux.read(tm.STATUS), 0x503)
+        demux.write(tm.RX_ENABLE, 0x8)
+        demux.strobe()
+        self.assertEqual(demux.read(tm.STATUS), 0xA08)
+
+        # Swapping a disabled receiver changes nothing
+        data = self.chirp()
+        feed(demux, data)
+        reference = self.block(enables=0x8)
+        reference.strobe()
+        reference.strobe()
+        feed(reference, exchanged(data, 0x8))
+        self.assertEqual(demux.stream, reference.stream)
+
+    def test_core_reset_clears_swaps(self):
+        data = self.chirp()
+        demux = self.block()
+        demux.write(tm.IQ_SWAP, 0x6)
+        demux.strobe()
+        feed(demux, data, samples=300)
+        demux.reset()
+        self.assertEqual(demux.read(tm.IQ_SWAP), 0)
+        self.assertEqual(demux.read(tm.STATUS), 0)
+
+        # Configured again without a swap, the next chirp is plain
+        configure(demux, PLAIN, offset_step=(0x012345, 0xFEDCBA, 0x400000, 0x000100),
+                  chirp_step=(0x00A000, 0x123456, 0xFFF000, 0x800001), weights=rng_weights(np.random.default_rng(6)))
+        demux.write(tm.RX_ENABLE, 0xF)
+        demux.strobe()
+        feed(demux, data)
+        reference = self.block()
+        reference.strobe()
+        feed(reference, data)
+        self.assertEqual(demux.stream, reference.stream)
+
+    def test_flags_see_exchanged_sample(self):
+        # Branch 4 sums to exactly -32768 on Q, and its phase offset -(-32768)
+        # clamps. Exchanged, the sum lies on I, and the offset turns it onto Q
+        # without a clamp.
+        flags = []
+        for swaps in (0, 0x2):
+            demux = tm.Demux(taps=3)
+            demux.write(tm.COEFFICIENT + 4, 16384)
+            demux.write(tm.COEFFICIENT + 8 + 4, 16384)
+            demux.write(tm.RX_ENABLE, 0x2)
+            demux.write(tm.IQ_SWAP, swaps)
+            demux.strobe()
+            impulse = [(0, 0)] * 3 + [(0, -2048)] + [(0, 0)] * 4
+            for _ in range(2):
+                for sample in impulse:
+                    demux.sample(1, *sample)
+            flags.append(demux.read(tm.SATURATION))
+        self.assertEqual(flags, [1 << 1, 0])
+
+
 if __name__ == "__main__":
     unittest.main()
diff -ruN a/model/tethys_model.py b/model/tethys_model.py
--- a/model/tethys_model.py
+++ b/model/tethys_model.py
@@ -22,6 +22,7 @@
 SHORT_COUNT = 0x0006
 OVERRUN_COUNT = 0x0007
 SATURATION = 0x0008
+IQ_SWAP = 0x0009
 COEFFICIENT = 0x0100
 WEIGHT_A = 0x0200
 WEIGHT_B = 0x0201
@@ -30,7 +31,7 @@
 START_PHASE = 0x0308
 PROFILE = 0x1000
 
-ID_VALUE = 0x54440002
+ID_VALUE = 0x54440003
 COUNTER_MAX = 0xFFFF
 
 # Saturation flag stages, flag 4*stage + receiver
@@ -299,6 +300,7 @@
         """Core reset. Profiles, bank contents and histories are kept, and
         offered words that were not consumed are lost."""
         self.rx_enable = 0
+        self.iq_swap = 0
         self.restart = 1
         self.coupling_enable = 0
         self.coefficients = [[0] * self.taps for _ in range(BRANCHES)]
@@ -314,6 +316,7 @@
 
         # Chirp control and input
         self.active = 0
+        self.active_swap = 0
         self.count = [0] * RECEIVERS
         self.branches = [[None] * BRANCHES for _ in range(RECEIVERS)]
         self.first_pending = False
@@ -358,6 +361,8 @@
             self.overrun_count = 0
         elif address == SATURATION:
             self.saturation &= ~data
+        elif address == IQ_SWAP:
+            self.iq_swap = data & 0xF
         elif self._coefficient_slot(address) is not None:
             tap, branch = self._coefficient_slot(address)
             self.coefficients[branch][tap] = signed(data, 16)
@@ -387,7 +392,7 @@
         if address == COUPLING_ENABLE:
             return self.coupling_enable
         if address == STATUS:
-            return self.active | self.bank_state[0] << 4 | self.bank_state[1] << 6
+            return self.active | self.bank_state[0] << 4 | self.bank_state[1] << 6 | self.active_swap << 8
         if address == CHIRP_COUNT:
             return self.chirp_count
         if address == SHORT_COUNT:
@@ -396,6 +401,8 @@
             return self.overrun_count
         if address == SATURATION:
             return self.saturation
+        if address == IQ_SWAP:
+            return self.iq_swap
         if self._coefficient_slot(address) is not None:
             tap, branch = self._coefficient_slot(address)
             return unsigned(self.coefficients[branch][tap], 16)
@@ -428,6 +435,7 @@
         self.chirp_count = (self.chirp_count + 1) & 0xFFFF
 
         self.active = self.rx_enable
+        self.active_swap = self.iq_swap
         self.count = [0] * RECEIVERS
         self.first_pending = True
         self.complete = False
@@ -448,7 +456,7 @@
         if not self.active >> rx & 1 or count >= CHIRP_SAMPLES:
             return
 
-        sample = (i, q)
+        sample = (q, i) if self.active_swap >> rx & 1 else (i, q)
         branch = 7 - count % 8
         clamp = Clamp()
         self.branches[rx][branch] = branch_output(
diff -ruN a/rtl/tethys_chirp_ctrl.v b/rtl/tethys_chirp_ctrl.v
--- a/rtl/tethys_chirp_ctrl.v
+++ b/rtl/tethys_chirp_ctrl.v
@@ -1,16 +1,18 @@
-// Chirp strobe, active receiver enables and pending start phases
+// Chirp strobe, active receiver enables and I/Q swaps, pending start phases
 module tethys_chirp_ctrl (
     input  wire        clk,
     input  wire        reset_n,
     input  wire        scan_en,
     input  wire        chirp_start,
     input  wire [3:0]  rx_enable,
+    input  wire [3:0]  iq_swap,
     input  wire        restart,
     input  wire [95:0] chirp_step,
     input  wire [95:0] start_phase,
     input  wire        chirp_complete,
     output reg         strobe,
     output reg  [3:0]  active_enables,
+    output reg  [3:0]  active_swaps,
     output reg  [95:0] pending_phase,
     output reg         short_pulse
 );
@@ -19,12 +21,15 @@
         if (!reset_n) begin
             strobe <= 1'b0;
             active_enables <= 4'd0;
+            active_swaps <= 4'd0;
             short_pulse <= 1'b0;
         end else begin
             strobe <= chirp_start;
             short_pulse <= strobe & (|active_enables) & ~chirp_complete;
-            if (strobe)
+            if (strobe) begin
                 active_enables <= rx_enable;
+                active_swaps <= iq_swap;
+            end
         end
     end
 
diff -ruN a/rtl/tethys_demux.v b/rtl/tethys_demux.v
--- a/rtl/tethys_demux.v
+++ b/rtl/tethys_demux.v
@@ -54,6 +54,7 @@
 
     // Register file outputs
     wire [3:0]          rx_enable;
+    wire [3:0]          iq_swap;
     wire                restart;
     wire [15:0]         coupling_enable;
     wire [8*TAPS*16-1:0] coefficients;
@@ -65,6 +66,7 @@
     // Chirp control
     wire        strobe;
     wire [3:0]  active_enables;
+    wire [3:0]  active_swaps;
     wire [4*24-1:0] pending_phase;
     wire        short_pulse;
     wire        chirp_complete;
@@ -75,12 +77,14 @@
         .scan_en        (scan_en),
         .chirp_start    (chirp_start),
         .rx_enable      (rx_enable),
+        .iq_swap        (iq_swap),
         .restart        (restart),
         .chirp_step     (chirp_step),
         .start_phase    (start_phase),
         .chirp_complete (chirp_complete),
         .strobe         (strobe),
         .active_enables (active_enables),
+        .active_swaps   (active_swaps),
         .pending_phase  (pending_phase),
         .short_pulse    (short_pulse)
     );
@@ -93,6 +97,7 @@
     wire [11:0] s_q;
     wire        s_first;
     wire        s_last;
+    wire        s_swap;
 
     tethys_input u_input (
         .clk            (clk),
@@ -104,6 +109,7 @@
         .smp_q          (smp_q),
         .strobe         (strobe),
         .active_enables (active_enables),
+        .active_swaps   (active_swaps),
         .chirp_complete (chirp_complete),
         .s_valid        (s_valid),
         .s_rx           (s_rx),
@@ -111,7 +117,8 @@
         .s_i            (s_i),
         .s_q            (s_q),
         .s_first        (s_first),
-        .s_last         (s_last)
+        .s_last         (s_last),
+        .s_swap         (s_swap)
     );
 
     // Sample histories
@@ -134,6 +141,7 @@
         .s_q      (s_q),
         .s_first  (s_first),
         .s_last   (s_last),
+        .s_swap   (s_swap),
         .h_valid  (h_valid),
         .h_rx     (h_rx),
         .h_index  (h_index),
@@ -461,6 +469,8 @@
         .bank_state      (bank_state),
         .saturation_event (saturation_event),
         .rx_enable       (rx_enable),
+        .iq_swap         (iq_swap),
+        .active_swaps    (active_swaps),
         .restart         (restart),
         .coupling_enable (coupling_enable),
         .coefficients    (coefficients),
diff -ruN a/rtl/tethys_history.v b/rtl/tethys_history.v
--- a/rtl/tethys_history.v
+++ b/rtl/tethys_history.v
@@ -17,6 +17,7 @@
     input  wire [11:0]        s_q,
     input  wire               s_first,
     input  wire               s_last,
+    input  wire               s_swap,
 
     output reg                h_valid,
     output reg  [1:0]         h_rx,
@@ -39,6 +40,12 @@
     wire [3:0]          sample_select = 4'b0001 << s_rx;
     wire [TAP_BITS-1:0] line_taps [0:3];
 
+    // Receiver I/Q swap
+    // It sits here and not at the input's stage register because the spare
+    // cells of release 2.0 near the input registers are too few for it.
+    wire [11:0] sample_i = s_swap ? s_q : s_i;
+    wire [11:0] sample_q = s_swap ? s_i : s_q;
+
     genvar rx;
     genvar entry;
     genvar tap;
@@ -73,7 +80,7 @@
             // closed gate costs about twice a clock edge. The line's copy is
             // kept so that synthesis cannot fold the two masks into one.
             (* keep *)
-            wire [23:0] line_data = {s_q, s_i} & {24{line_write}};
+            wire [23:0] line_data = {sample_q, sample_i} & {24{line_write}};
 
             for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
                 wire        write = line_write & (pointer == entry);
@@ -119,8 +126,8 @@
     wire [TAPS*12-1:0]  taps_i;
     wire [TAPS*12-1:0]  taps_q;
 
-    assign taps_i[11:0] = s_i;
-    assign taps_q[11:0] = s_q;
+    assign taps_i[11:0] = sample_i;
+    assign taps_q[11:0] = sample_q;
 
     generate
         for (tap = 1; tap < TAPS; tap = tap + 1) begin : g_zero
diff -ruN a/rtl/tethys_input.v b/rtl/tethys_input.v
--- a/rtl/tethys_input.v
+++ b/rtl/tethys_input.v
@@ -1,6 +1,8 @@
 // Sample input. Every valid sample is taken into the port registers. The stage
 // behind them keeps the samples of receivers that are enabled for the chirp
 // and have not yet delivered 1024, and numbers each one within its receiver.
+// The receiver's I/Q swap in force is judged beside its enable and travels
+// with the sample to the histories, which exchange the parts.
 // A strobe restarts the counts at the end of its cycle, so the sample beside
 // it still counts for the chirp that the strobe ends.
 module tethys_input (
@@ -15,6 +17,7 @@
 
     input  wire        strobe,
     input  wire [3:0]  active_enables,
+    input  wire [3:0]  active_swaps,
     output wire        chirp_complete,
 
     output reg         s_valid,
@@ -23,7 +26,8 @@
     output reg  [11:0] s_i,
     output reg  [11:0] s_q,
     output reg         s_first,
-    output reg         s_last
+    output reg         s_last,
+    output reg         s_swap
 );
 
     // Port registers
@@ -134,6 +138,7 @@
         s_q <= port_q;
         s_first <= first_pending & vector_end;
         s_last <= receiver_end & (&(settled | port_select));
+        s_swap <= active_swaps[port_rx];
     end
 
 endmodule
diff -ruN a/rtl/tethys_regs.v b/rtl/tethys_regs.v
--- a/rtl/tethys_regs.v
+++ b/rtl/tethys_regs.v
@@ -28,6 +28,8 @@
     input  wire [15:0]          saturation_event,
 
     output reg  [3:0]           rx_enable,
+    output reg  [3:0]           iq_swap,
+    input  wire [3:0]           active_swaps,
     output reg                  restart,
     output reg  [15:0]          coupling_enable,
     output wire [8*TAPS*16-1:0] coefficients,
@@ -48,7 +50,7 @@
     localparam WEIGHTS = 32;
     localparam PHASES = 12;
 
-    localparam [31:0] IDENTIFIER = 32'h5444_0002;
+    localparam [31:0] IDENTIFIER = 32'h5444_0003;
     localparam [31:0] FIRST_IDENTIFIER = 32'h5444_0001;
 
     // Request synchronizer
@@ -136,15 +138,20 @@
     wire chirp_count_clear = register_write & control_hit & (offset == 8'h05);
     wire short_count_clear = register_write & control_hit & (offset == 8'h06);
     wire overrun_count_clear = register_write & control_hit & (offset == 8'h07);
+    wire iq_swap_write = register_write & control_hit & (offset == 8'h09);
 
     always @(posedge clk or negedge reset_n) begin
         if (!reset_n) begin
             rx_enable <= 4'd0;
+            iq_swap <= 4'd0;
             restart <= 1'b1;
         end else begin
             if (rx_enable_write)
                 rx_enable <= ring_wdata[3:0];
 
+            if (iq_swap_write)
+                iq_swap <= ring_wdata[3:0];
+
             // A write in the strobe cycle wins, so a restart asked for then is
             // applied at the next strobe and not lost.
             if (restart_write)
@@ -387,12 +394,15 @@
             ring_rdata <= read_value;
     end
 
-    // Identifier and saturation reads
+    // Identifier, status swap, IQ_SWAP and saturation reads
     // They load a result register of their own beside ring_rdata, so that the
     // read multiplexer keeps the gates of release 1.1. The multiplexer still
-    // gives the first identifier, whose low bits are changed here.
+    // gives the first identifier, whose low bits are changed here, and the
+    // low byte of STATUS, to which the swaps in force are added.
     wire identifier_read = ~cpl_request & control_hit & (offset == 8'h00);
+    wire status_read = ~cpl_request & control_hit & (offset == 8'h04);
     wire saturation_read = ~cpl_request & control_hit & (offset == 8'h08);
+    wire iq_swap_read = ~cpl_request & control_hit & (offset == 8'h09);
 
     reg [15:0] read_change;
 
@@ -401,6 +411,10 @@
             read_change <= saturation;
         else if (identifier_read)
             read_change <= IDENTIFIER[15:0] ^ FIRST_IDENTIFIER[15:0];
+        else if (status_read)
+            read_change <= {4'd0, active_swaps, 8'd0};
+        else if (iq_swap_read)
+            read_change <= {12'd0, iq_swap};
         else
             read_change <= 16'd0;
     end
