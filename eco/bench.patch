diff -ru a/tb/vpg_chip_tb.sv b/tb/vpg_chip_tb.sv
--- a/tb/vpg_chip_tb.sv
+++ b/tb/vpg_chip_tb.sv
@@ -27,6 +27,9 @@
     localparam logic [7:0] OP_MARK = 8'h0D;
     localparam logic [7:0] OP_NOISE = 8'h0E;
     localparam logic [7:0] OP_FRAME_AFTER_RESET = 8'h0F;
+    localparam logic [7:0] OP_FAIL_STOP = 8'h10;
+    localparam logic [7:0] OP_QUIET = 8'h11;
+    localparam logic [7:0] OP_FAIL_TIMING = 8'h12;
     localparam logic [7:0] OP_END = 8'hFF;
 
     localparam logic [15:0] STATUS = 16'h3002;
@@ -117,6 +120,25 @@
     int          rise_cycle [4];
     int          changes_outside = 0;
     bit          trace = 1'b0;
+    int          last_change [4];
+    int          section_cycle = 0;
+
+    // Fail-stop expectations, per port, with F the edge on which FAIL sets
+    int          fail_edge [4];
+    bit          stop_due [4];
+    bit          stop_exact [4];
+    bit          stop_steady [4];
+    bit          stop_maybe [4];
+    bit          stop_never [4];
+    bit          ran_on [4];
+    int          quiet_from [4];
+
+    // Fail stop at any period, per port
+    bit          timed_stop [4];
+    bit          timed_run [4];
+    bit          data_only [4];
+    bit          held_check [4];
+    logic [15:0] held_value [4];
 
     task automatic error(input string text);
         errors++;
@@ -179,10 +201,18 @@
             rose = s && !previous_strobe[p];
             fell = !s && previous_strobe[p];
 
+            if (section_active) begin
+                check_fail_stop(p, changed || rose, s);
+                check_schedule(p, changed, rose, s);
+            end
+            if (changed || rose) begin
+                last_change[p] = cycle;
+            end
+
             if (changed && rose) begin
                 error($sformatf("port %0d: data changed on the edge where its strobe rose (cycle %0d)", p, cycle));
             end
-            if (strobe_due[p] && !rose && !expect_prefix[p]) begin
+            if (strobe_due[p] && !rose && !expect_prefix[p] && !cut_by_fail_stop(p)) begin
                 error($sformatf("port %0d: data changed at cycle %0d but no strobe rose one cycle later", p,
                                 cycle - 1));
             end
@@ -207,7 +237,7 @@
                 record_vector(p, d);
             end
 
-            if (fell && section_active && !cut_short[p] && !expect_prefix[p]) begin
+            if (fell && section_active && !cut_short[p] && !expect_prefix[p] && !cut_by_fail_stop(p)) begin
                 if (cycle - rise_cycle[p] != expect_period[p] / 2) begin
                     error($sformatf("port %0d: strobe high for %0d cycles, expected %0d at period %0d", p,
                                     cycle - rise_cycle[p], expect_period[p] / 2, expect_period[p]));
@@ -219,6 +249,98 @@
         end
     endtask
 
+    // Fail stop at the pins. A port that stops on F+3 makes its last data change or strobe rise on F+2 at the
+    // latest and has its strobe low on F+3. At P = 2 with a new vector every period, the pins change on every
+    // edge, so a steady port that changed on F+1 must change on F+2 as well.
+    task automatic check_fail_stop(input int p, input bit change, input logic s);
+        int f;
+        f = fail_edge[p];
+        if (quiet_from[p] >= 0 && cycle >= quiet_from[p] && change) begin
+            error($sformatf("port %0d: pins change on edge %0d, but the port should have stopped by edge %0d", p,
+                            cycle, quiet_from[p]));
+            quiet_from[p] = -1;
+        end
+        if (f < 0) begin
+            return;
+        end
+
+        if (stop_exact[p] && cycle == f + 2 && !change) begin
+            error($sformatf("port %0d: no data change or strobe rise on F+2 (FAIL set on edge %0d)", p, f));
+        end
+        if ((stop_steady[p] || stop_maybe[p]) && cycle == f + 2 && last_change[p] == f + 1 && !change) begin
+            error($sformatf("port %0d: pins stopped on F+2, one edge early (FAIL set on edge %0d)", p, f));
+        end
+        if (stop_maybe[p] && cycle == f + 3) begin
+            ran_on[p] = change;
+        end
+        if ((stop_never[p] || (stop_maybe[p] && ran_on[p])) && cycle >= f + 3 && cycle <= f + 5 && !change) begin
+            error($sformatf("port %0d: pins stopped on F+%0d, but the port should run on (FAIL set on edge %0d)",
+                            p, cycle - f, f));
+        end
+        if ((stop_due[p] || (stop_maybe[p] && !ran_on[p])) && cycle >= f + 3) begin
+            if (change) begin
+                error($sformatf("port %0d: pins change on F+%0d, after the fail stop on F+3 (FAIL set on edge %0d)",
+                                p, cycle - f, f));
+                stop_due[p] = 1'b0;
+                stop_maybe[p] = 1'b0;
+            end else if (s && cycle == f + 3) begin
+                error($sformatf("port %0d: strobe still high on F+3 (FAIL set on edge %0d)", p, f));
+            end
+        end
+    endtask
+
+    // Fail stop at any period. From the edge on which its fail pin rises, a timed port must keep its period's
+    // schedule at the pins (data change P cycles after the last, strobe rise one cycle after the data, strobe
+    // fall floor(P/2) cycles after the rise), up to F+2 if it stops and for two periods past F+2 if it plays on.
+    // With the stop rules above, this fixes the stop on F+3 wherever that edge falls in the period.
+    task automatic check_schedule(input int p, input bit changed, input bit rose, input logic s);
+        int  f;
+        int  last;
+        bit  change_due;
+        bit  rise_due;
+        bit  high_due;
+        f = fail_edge[p];
+        if (f < 0 || !(timed_stop[p] || timed_run[p]) || seen[p] == 0) begin
+            return;
+        end
+        last = timed_stop[p] ? f + 2 : f + 2 + 2 * expect_period[p];
+        if (cycle > last) begin
+            return;
+        end
+
+        change_due = cycle == rise_cycle[p] + expect_period[p] - 1;
+        rise_due = strobe_due[p];
+        high_due = rise_due || (previous_strobe[p] && cycle < rise_cycle[p] + expect_period[p] / 2);
+        if (changed != change_due || rose != rise_due || s != high_due) begin
+            error($sformatf({"port %0d: pins off the schedule of period %0d on F%s%0d: data change %0b and ",
+                             "strobe %b, expected %0b and %b (FAIL set on edge %0d)"}, p, expect_period[p],
+                            cycle < f ? "-" : "+", cycle < f ? f - cycle : cycle - f, changed, s, change_due,
+                            high_due, f));
+            timed_stop[p] = 1'b0;
+            timed_run[p] = 1'b0;
+        end
+    endtask
+
+    // A fail stop on F+3 may cut a strobe that is high, or one that is due after a data change on F+2
+    function automatic bit cut_by_fail_stop(input int p);
+        return timed_stop[p] && fail_edge[p] >= 0 && cycle == fail_edge[p] + 3;
+    endfunction
+
+    task automatic clear_fail_stops();
+        for (int p = 0; p < 4; p++) begin
+            fail_edge[p] = -1;
+            timed_stop[p] = 1'b0;
+            timed_run[p] = 1'b0;
+            quiet_from[p] = -1;
+            stop_due[p] = 1'b0;
+            stop_exact[p] = 1'b0;
+            stop_steady[p] = 1'b0;
+            stop_maybe[p] = 1'b0;
+            stop_never[p] = 1'b0;
+            ran_on[p] = 1'b0;
+        end
+    endtask
+
     task automatic record_vector(input int p, input logic [15:0] value);
         int k;
         int interval;
@@ -366,6 +488,62 @@
         #(CS_HIGH_NS);
     endtask
 
+    // Fail pins for the fail stop. A pin raised after edge k is first sampled on edge k+1, so FAIL sets on
+    // edge k+3.
+    task automatic fail_pulse(input logic [23:0] expect_bits, input int delay, input int hold);
+        if (delay > 0) begin
+            repeat (delay) @(posedge clk);
+            #1.0;
+        end
+        fail_pin = fail_pin | expect_bits[3:0];
+        for (int p = 0; p < 4; p++) begin
+            if (expect_bits[4 + p] || expect_bits[8 + p] || expect_bits[12 + p] || expect_bits[16 + p]
+                || expect_bits[20 + p] || timed_stop[p] || timed_run[p]) begin
+                fail_edge[p] = cycle + 3;
+                stop_due[p] = expect_bits[4 + p];
+                stop_exact[p] = expect_bits[8 + p];
+                stop_steady[p] = expect_bits[12 + p];
+                stop_maybe[p] = expect_bits[16 + p];
+                stop_never[p] = expect_bits[20 + p];
+            end
+        end
+        if (trace) begin
+            $display("TRACE cycle %0d fail pins %b high, FAIL due on edge %0d", cycle, fail_pin, cycle + 3);
+        end
+        repeat (hold) @(posedge clk);
+        #1.0;
+        fail_pin = fail_pin & ~expect_bits[3:0];
+    endtask
+
+    // A fail that follows a vector's rising strobe, or the next edge, after a delay in cycles. In the background
+    // the script goes on at once, so that the fail can meet the host's next frame.
+    task automatic fail_stop(input logic [23:0] expect_bits, input logic [31:0] trigger);
+        int delay;
+        int hold;
+        delay = trigger[11:0];
+        hold = trigger[15:12];
+        if (!section_active && expect_bits[23:4] != 0) begin
+            error("case file: fail-stop expectations outside a section");
+        end
+        if (trigger[30]) begin
+            wait (seen[trigger[29:28]] > trigger[27:16]);
+        end else begin
+            @(posedge clk);
+            #1.0;
+        end
+        if (trigger[31]) begin
+            fork
+                automatic logic [23:0] pulse_bits = expect_bits;
+                automatic int pulse_delay = delay;
+                automatic int pulse_hold = hold;
+                fail_pulse(pulse_bits, pulse_delay, pulse_hold);
+            join_none
+        end else begin
+            fail_pulse(expect_bits, delay, hold);
+            repeat (3) @(posedge clk);
+        end
+    endtask
+
     // Power-on reset. Simulated flip-flops reset on the falling edge of their reset, so from a random start with
     // rst_n low from time zero every register whose clock stands still in reset (SPI, gated ports, banks, BIST)
     // would keep its start state. rst_n falls before the first clk edge, rises until both synchronized resets
@@ -398,6 +576,12 @@
             expect_period[p] = case_mem[header + 1 + p][24:16];
             expect_prefix[p] = case_mem[header + 1 + p][31];
             expect_base[p] = case_mem[header + 5 + p];
+            data_only[p] = case_mem[header + 1 + p][30];
+            held_check[p] = case_mem[header + 1 + p][29];
+            held_value[p] = case_mem[expect_base[p] + expect_count[p] - 1][15:0];
+            if (data_only[p]) begin
+                expect_count[p]--;
+            end
             seen[p] = 0;
             cut_short[p] = 1'b0;
             for (int k = 0; k < MAX_VECTORS; k++) begin
@@ -414,10 +598,13 @@
                 end
             end
         end
+        clear_fail_stops();
+        section_cycle = cycle;
         section_active = 1'b1;
     endtask
 
     task automatic close_section(input bit figures, input bit strict);
+        int offset;
         int syncs;
         int entry;
         int release_max;
@@ -428,9 +615,21 @@
         section_active = 1'b0;
 
         for (int p = 0; p < 4; p++) begin
+            if (fail_edge[p] >= 0 && last_change[p] > section_cycle) begin
+                offset = last_change[p] - fail_edge[p];
+                $display("FAILSTOP port %0d: FAIL on edge %0d, last pin change on F%s%0d, %0d vectors", p,
+                         fail_edge[p], offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, seen[p]);
+            end else if (fail_edge[p] >= 0) begin
+                $display("FAILSTOP port %0d: FAIL on edge %0d, no pin change in the section", p, fail_edge[p]);
+            end
             if (pin_strobe[p] !== 1'b0) begin
                 error($sformatf("port %0d: strobe still high at the end of the section", p));
             end
+            if (held_check[p] && pin_data[p] !== held_value[p]) begin
+                error($sformatf("port %0d: data pins hold %h at the end of the section, expected %h%s", p,
+                                pin_data[p], held_value[p],
+                                data_only[p] ? ", the vector whose strobe was cut" : ""));
+            end
             if (expect_prefix[p] && seen[p] > expect_count[p]) begin
                 error($sformatf("port %0d: played %0d vectors, expected at most %0d", p, seen[p],
                                 expect_count[p]));
@@ -501,6 +700,7 @@
         $display("SECTION at %0h: vectors %0d %0d %0d %0d, longest interval %0d, release %0d, skew %0d",
                  section_header, seen[0], seen[1], seen[2], seen[3], interval_max, release_max, skew_max);
         interval_max = 0;
+        clear_fail_stops();
     endtask
 
     function automatic string figure_name(input int id);
@@ -650,6 +850,25 @@
                     early_frame = 1'b0;
                     pc += 3;
                 end
+                OP_FAIL_STOP: begin
+                    fail_stop(arg, case_mem[pc + 1]);
+                    pc += 2;
+                end
+                OP_QUIET: begin
+                    for (int p = 0; p < 4; p++) begin
+                        if (arg[p]) begin
+                            quiet_from[p] = cycle + 1;
+                        end
+                    end
+                    pc += 1;
+                end
+                OP_FAIL_TIMING: begin
+                    for (int p = 0; p < 4; p++) begin
+                        timed_stop[p] = arg[p];
+                        timed_run[p] = arg[4 + p];
+                    end
+                    pc += 1;
+                end
                 OP_END: begin
                     return;
                 end
@@ -677,7 +896,9 @@
             strobe_due[p] = 1'b0;
             stretched[p] = 1'b0;
             expect_prefix[p] = 1'b0;
+            last_change[p] = -1;
         end
+        clear_fail_stops();
         if (case_mem[0][31:24] != OP_RESET && case_mem[0][31:24] != OP_NOISE) begin
             error($sformatf("no case file for +test=%s at %s", test_name, path));
         end else begin
diff -ru a/tests/cases/generate.py b/tests/cases/generate.py
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -26,6 +26,9 @@
 OP_MARK = 0x0D
 OP_NOISE = 0x0E
 OP_FRAME_AFTER_RESET = 0x0F
+OP_FAIL_STOP = 0x10
+OP_QUIET = 0x11
+OP_FAIL_TIMING = 0x12
 OP_END = 0xFF
 
 # Figures that the bench prints with a time stamp
@@ -43,6 +46,8 @@
 CHECK_FIGURES = 1
 CHECK_STRICT = 2
 
+ORIGIN = "tests/cases/generate.py from the reference model in model/"
+
 # The host script starts at word 0, the expected streams and sync groups at EXPECT_BASE
 EXPECT_BASE = 0x8000
 MEMORY_WORDS = 0x10000
@@ -81,6 +86,8 @@
 class Script:
     def __init__(self, name):
         self.name = name
+        self.origin = ORIGIN
+        self.prefix_margin = PREFIX_MARGIN
         self.chip = m.Chip()
         self.words = []
         self.notes = {}
@@ -144,8 +151,8 @@
         for offset, word in enumerate(instructions):
             self.write(0x2000 + 256 * port + ((start_pc + offset) & 0xFF), word)
 
-    def port_cfg(self, port, period, start_pc):
-        self.write(m.PORT_CFG + port, ((start_pc & 0xFF) << 8) | ((period - 1) & 0xFF))
+    def port_cfg(self, port, period, start_pc, fail_stop=0):
+        self.write(m.PORT_CFG + port, ((fail_stop & 0xF) << 16) | ((start_pc & 0xFF) << 8) | ((period - 1) & 0xFF))
 
     def start(self, mask, figure=None):
         self.write(m.CONTROL, mask & 0xF, figure)
@@ -215,16 +222,57 @@
     def noise(self, cycles):
         self.emit(OP_NOISE, cycles)
 
+    def fail_stop(self, pins, stop=0, exact=0, steady=0, maybe=0, never=0, delay=0, hold=2, vector=None,
+                  background=False):
+        """Raise fail pins and say how each port must take it at the pins, with F the edge on which FAIL sets.
+
+        stop: no pin change from F+3 on, strobe low on F+3. exact: a pin change on F+2. steady: a pin change on
+        F+1 is followed by one on F+2. maybe: either stops on F+3 as for stop, or changes on F+3 to F+5 and runs
+        on. never: changes on F+3 to F+5. The pins rise after a delay in cycles from the next edge, or from the
+        rising strobe of vector (port, index) of the section.
+        """
+        assert 2 <= hold < 16 and 0 <= delay < 4096
+        trigger = (int(background) << 31) | (hold << 12) | delay
+        if vector is not None:
+            port, index = vector
+            trigger |= (1 << 30) | (port << 28) | (index << 16)
+            target = self.section_open["lengths"][port] + index
+            while len(self.chip.ports[port].stream) <= target:
+                self.chip.step()
+        self.chip.step()
+        fail_edge = self.chip.edge + delay + 3
+        if background:
+            self.chip.schedule_fail(fail_edge, pins)
+        else:
+            self.chip.step(delay + 3)
+            self.chip.set_fail(pins)
+            self.chip.step(hold)
+        expect = (never << 20) | (maybe << 16) | (steady << 12) | (exact << 8) | (stop << 4) | pins
+        self.emit(OP_FAIL_STOP, expect, trigger)
+        return fail_edge
+
+    def quiet(self, ports):
+        """The ports must show no pin change from the next edge to the end of the section."""
+        self.emit(OP_QUIET, ports)
+
+    def fail_timing(self, stop=0, run=0):
+        """Ports that must keep their period's schedule at the pins around the next fail: up to F+2 for those in
+        stop, and for two periods past F+2 for those in run."""
+        self.emit(OP_FAIL_TIMING, (run << 4) | stop)
+
     # Checked sections
 
-    def section(self, prefix=(), release_bound=0):
-        """Open a checked section; ports in prefix may be cut short by a STOP or a reset."""
-        assert self.section_open is None
+    def section(self, prefix=(), release_bound=0, held=()):
+        """Open a checked section; ports in prefix may be cut short by a STOP or a reset. Ports in held must
+        end with their data pins on the last vector that the model loads, and a vector whose strobe a fail stop
+        cut counts there and not among the strobed vectors."""
+        assert self.section_open is None and not set(prefix) & set(held)
         self.section_open = {
             "lengths": [len(port.stream) for port in self.chip.ports],
             "syncs": len(self.chip.syncs),
             "starts": len(self.chip.starts),
             "prefix": set(prefix),
+            "held": set(held),
             "release_bound": release_bound,
             "op": len(self.words),
         }
@@ -265,7 +313,11 @@
         block = [len(entries)]
         for p in range(4):
             prefix = int(p in state["prefix"])
-            block.append((prefix << 31) | (periods[p] << 16) | len(streams[p]))
+            held = 0
+            if p in state["held"] and streams[p]:
+                last = state["lengths"][p] + len(streams[p]) - 1
+                held = 1 | (int(last in self.chip.ports[p].unstrobed) << 1)
+            block.append((prefix << 31) | (held << 29) | (periods[p] << 16) | len(streams[p]))
         stream_base = header + 9 + 5 * len(entries)
         addresses = []
         for p in range(4):
@@ -288,9 +340,9 @@
         for kind, value in items:
             if kind == "vec":
                 values.append(value)
-            if kind != "vec" or len(values) >= len(played) + PREFIX_MARGIN:
+            if kind == "end" or len(values) >= len(played) + self.prefix_margin:
                 break
-        assert values[:len(played)] == played, "a prefix port passed a sync or was restarted"
+        assert values[:len(played)] == played, "a prefix port was restarted"
         return values
 
     # Output
@@ -299,8 +351,7 @@
         assert self.section_open is None
         self.emit(OP_END)
         assert len(self.words) <= EXPECT_BASE and EXPECT_BASE + len(self.expect) <= MEMORY_WORDS
-        lines = ["// Generated by tests/cases/generate.py from the reference model in model/; do not edit,"
-                 " run the generator to rewrite it",
+        lines = ["// Generated by %s; do not edit, run the generator to rewrite it" % self.origin,
                  "// Case file of the bench run +test=%s" % self.name,
                  "@0000"]
         for index, word in enumerate(self.words):
@@ -1016,7 +1067,336 @@
     s.finish()
 
 
-RUNS = [workload, one_port, idle, mbist, spi, sync, loops, faults, resets, traffic]
+def fail_stop():
+    s = begin("fail_stop")
+    s.origin = ("tests/cases/generate.py with eco/bench.patch, from the reference model in model/ with"
+                " eco/model.patch")
+
+    # A port cut short by a fail stop plays no more than the model's ideal timing lets it, so a short margin
+    # keeps the expected streams within the case file
+    s.prefix_margin = 8
+
+    s.note("programs")
+    long_pc, finite_pc, short_pc, underrun_pc = 0x00, 0x10, 0x20, 0x60
+    for port in range(4):
+        s.load_program(port, long_pc, [m.loop(2000), m.vec(16 * port, 8), m.vec(16 * port + 8, 8, True), m.end()])
+        s.load_program(port, finite_pc, [m.loop(20), m.vec(64 + 16 * port, 8), m.vec(72 + 16 * port, 8, True),
+                                         m.end()])
+        s.load_program(port, short_pc, [m.vec(64 + 16 * port, 16), m.vec(16 * port, 8), m.end()])
+        s.load_program(port, underrun_pc, [m.loop(30), m.vec(0, 1), m.vec(32, 1), m.vec(64, 1), m.vec(96, 1, True),
+                                           m.end()])
+    s.load_program(0, 0x30, [m.vec(0, 8), m.sync(0x2), m.vec(8, 8), m.end()])
+    for port in (1, 2):
+        s.load_program(port, 0x40, [m.sync(0x7), m.vec(16 * port, 8), m.end()])
+    s.load_program(0, 0x50, [m.vec(32, 40), m.sync(0x3), m.loop(2000), m.vec(0, 8), m.vec(8, 8, True), m.end()])
+    s.load_program(1, 0x50, [m.sync(0x3), m.loop(2000), m.vec(16, 8), m.vec(24, 8, True), m.end()])
+
+    def configure(start_pc, masks):
+        for port in range(4):
+            pc = start_pc[port] if isinstance(start_pc, (tuple, list)) else start_pc
+            s.port_cfg(port, 2, pc, masks[port])
+
+    s.note("FAIL_STOP reads back in bits 19:16 of PORT_CFG and acts on no stopped port")
+    for port, value in enumerate((0xFFFF_FFFF, 0x000A_1203, 0x0005_0000, 0xFFF3_0101)):
+        s.write(m.PORT_CFG + port, value)
+    for port in range(4):
+        s.read(m.PORT_CFG + port)
+    s.fail(0xF, 3)
+    s.read_status()
+    s.clear_status()
+    s.read_status()
+
+    s.note("reset clears every mask, so a fail then stops no port")
+    s.reset()
+    for port in range(4):
+        s.read(m.PORT_CFG + port)
+    s.section(prefix=(0, 1))
+    s.start(0x3)
+    s.wait(100)
+    s.fail_stop(0x3, never=0x3)
+    s.wait(50)
+    s.read_status()
+    s.note("a mask written while the named FAIL is set stops the port three edges after the write")
+    s.port_cfg(1, 2, long_pc, 0x1)
+    s.quiet(0x2)
+    s.wait(50)
+    s.read_status()
+    s.stop(0x1)
+    s.wait(10)
+    s.check()
+    s.read_status()
+    s.clear_status()
+
+    s.note("E3: four ports at P = 2 stop on F+3, with no SPI traffic around the fail, at both strobe phases")
+    for delay in (0, 1):
+        configure(long_pc, (0x4, 0x6, 0x4, 0xF))
+        s.section(prefix=(0, 1, 2, 3))
+        s.start(0xF)
+        s.fail_stop(0x4, stop=0xF, exact=0xF, delay=delay, vector=(0, 100))
+        s.wait(100)
+        s.check()
+        s.read_status()
+        s.clear_status()
+
+    s.note("a mask armed while the port runs, then a fail")
+    configure(long_pc, (0, 0, 0, 0))
+    s.section(prefix=(0, 1))
+    s.start(0x3)
+    s.wait(20)
+    s.port_cfg(1, 2, long_pc, 0x4)
+    s.wait(100)
+    s.fail_stop(0x4, stop=0x2, exact=0x2, never=0x1)
+    s.wait(50)
+    s.read_status()
+    s.stop(0x1)
+    s.wait(10)
+    s.check()
+    s.read_status()
+    s.clear_status()
+
+    s.note("E2: masks 0011 and 1100, a fail on each pair while the other pair plays on")
+    for failing, long_ports in ((1, 0x3), (3, 0xC)):
+        pcs = [long_pc if long_ports >> port & 1 else finite_pc for port in range(4)]
+        configure(pcs, (0x3, 0x3, 0xC, 0xC))
+        s.section(prefix=[port for port in range(4) if long_ports >> port & 1])
+        s.start(0xF)
+        s.fail_stop(1 << failing, stop=long_ports, exact=long_ports, vector=(failing ^ 1, 100))
+        s.wait_stopped()
+        s.check()
+        s.read_status()
+        s.clear_status()
+
+    s.note("E1: a fail on the last vector of a port that has ended stops its partner")
+    configure((short_pc, long_pc, long_pc, long_pc), (0x3, 0x3, 0, 0))
+    s.section(prefix=(1,))
+    s.start(0x3)
+    s.fail_stop(0x1, stop=0x2, exact=0x2, vector=(0, 23))
+    s.wait_stopped()
+    s.check()
+    s.read_status()
+    s.clear_status()
+
+    s.note("E1: a fail of a port stopped by STOP stops its partner")
+    configure(long_pc, (0x3, 0x3, 0, 0))
+    s.section(prefix=(0, 1))
+    s.start(0x3)
+    s.wait(20)
+    s.stop(0x1)
+    s.wait(100)
+    s.fail_stop(0x1, stop=0x3, exact=0x2)
+    s.wait(50)
+    s.check()
+    s.read_status()
+    s.clear_status()
+
+    s.note("a fail of a port stopped by SYNC_ERR stops its partner")
+    configure((0x30, long_pc, long_pc, long_pc), (0x3, 0x3, 0, 0))
+    s.section(prefix=(1,))
+    s.start(0x3)
+    s.wait(100)
+    s.fail_stop(0x1, stop=0x3, exact=0x2)
+    s.wait(50)
+    s.check()
+    s.read_status()
+    s.clear_status()
+
+    s.note("a port waiting at a sync leaves it on a fail, and the port waiting with it gets SYNC_ERR unless its"
+           " mask names the failing port too")
+    for masks in ((0, 0x1, 0, 0), (0, 0x1, 0x1, 0)):
+        configure((long_pc, 0x40, 0x40, long_pc), masks)
+        s.section(prefix=(0,))
+        s.start(0x7)
+        s.wait(100)
+        s.fail_stop(0x1, stop=0x6, never=0x1)
+        s.wait(50)
+        s.stop(0x1)
+        s.wait_stopped()
+        s.check()
+        s.read_status()
+        s.clear_status()
+
+    # A background fail counts its delay from the edge on which the host's next frame begins, and the model
+    # takes that frame's write on the edge "landing" cycles later. The sweeps below give the fail an offset
+    # from that edge, so that it sets FAIL in each cycle around the write. Where the outcome hangs on the
+    # exact edge of the write, which the bench cannot see, both outcomes are allowed.
+    landing = s.write_edge + 4
+
+    def fail_delay(offset):
+        return landing + offset - 3
+
+    s.note("E5: ports 2 and 3 start in each cycle around the fail stop of port 1, port 2 with a mask that names"
+           " the failing port 0, port 3 with one that names port 1 alone")
+    configure((long_pc, long_pc, long_pc, short_pc), (0, 0x1, 0x1, 0x2))
+    for offset in range(-8, 23):
+        s.section(prefix=(1, 2) if offset > 0 else (1,))
+        s.start(0x2)
+        s.wait(20)
+        # Port 2 plays at full rate well before F when it starts 20 cycles ahead, which brackets the sweep
+        exact = 0x6 if offset >= 20 else 0x2
+        s.fail_stop(0x1, stop=0x6, exact=exact, steady=0x4, delay=fail_delay(offset), background=True)
+        s.start(0xC)
+        s.wait_stopped()
+        s.check()
+        s.read_status()
+        s.clear_status()
+
+    s.note("a fail in each cycle around a STOP of the port")
+    configure(long_pc, (0, 0x1, 0, 0))
+    for offset in range(-8, 7):
+        s.section(prefix=(1,))
+        s.start(0x2)
+        s.wait(20)
+        s.fail_stop(0x1, stop=0x2, delay=fail_delay(offset), background=True)
+        s.stop(0x2)
+        s.wait(20)
+        s.check()
+        s.read_status()
+        s.clear_status()
+
+    s.note("a fail in each cycle around a sync release, ports 0 and 1 at SYNC 0011 with masks that name port 2")
+    configure(0x50, (0x4, 0x4, 0, 0))
+    for delay in range(14):
+        s.section(prefix=(0, 1), release_bound=4)
+        s.start(0x3)
+        s.fail_stop(0x4, stop=0x3, steady=0x3, delay=delay, vector=(0, 35))
+        s.wait_stopped()
+        s.check()
+        s.read_status()
+        s.clear_status()
+
+    s.note("a mask cleared in each cycle around the fail")
+    configure(long_pc, (0, 0, 0, 0))
+    for offset in range(-6, 6):
+        s.port_cfg(1, 2, long_pc, 0x1)
+        s.section(prefix=(1,))
+        s.start(0x2)
+        s.wait(20)
+        if offset < -2:
+            expect = {"stop": 0x2, "exact": 0x2}
+        elif offset > 1:
+            expect = {"never": 0x2}
+        else:
+            expect = {"maybe": 0x2}
+        s.fail_stop(0x1, delay=fail_delay(offset), background=True, **expect)
+        s.port_cfg(1, 2, long_pc, 0)
+        s.wait(10)
+        s.stop(0x2)
+        s.wait(10)
+        s.check()
+        s.read_status()
+        s.clear_status()
+
+    # FAIL keeps setting while the synchronized pin is high, so a clear on the edge after F may not take
+    s.note("a STATUS write that clears FAIL in each cycle around the fail")
+    configure(long_pc, (0, 0x1, 0, 0))
+    for offset in range(-6, 6):
+        s.section(prefix=(1,))
+        s.start(0x2)
+        s.wait(20)
+        s.fail_stop(0x1, stop=0x2, exact=0x2, delay=fail_delay(offset), background=True)
+        s.write(m.STATUS, 0x0000_F000)
+        s.wait(20)
+        s.read(m.STATUS, ALL & ~0x1000 if -4 < offset < 2 else ALL)
+        s.check()
+        s.clear_status()
+
+    s.note("after the clear the port starts again and plays its program")
+    configure(finite_pc, (0, 0x1, 0, 0))
+    s.section()
+    s.start(0x2)
+    s.wait_stopped()
+    s.check()
+    s.read_status()
+
+    s.note("a fail in each cycle of a port in underrun")
+    configure(underrun_pc, (0, 0x1, 0, 0))
+    for delay in range(8):
+        s.section(prefix=(1,))
+        s.start(0xF)
+        s.wait(60)
+        s.fail_stop(0x1, stop=0x2, delay=delay)
+        s.wait_stopped()
+        s.check()
+        s.read_status(override=0xF)
+        s.clear_status()
+
+    s.note("a fail while BIST runs stops nothing, and a port started after it with the bit still set stops before"
+           " its first vector")
+    configure(long_pc, (0, 0x1, 0, 0))
+    s.write(m.CONTROL, 0x100)
+    s.wait(200)
+    s.fail(0x1, 2)
+    s.wait_stopped()
+    s.read_status()
+    s.read(m.BIST_RESULT)
+    s.load_vectors(0, IMAGE[:16])
+    s.load_program(1, 0, [m.vec(0, 8), m.vec(8, 8), m.end()])
+    s.load_program(2, 0, [m.vec(8, 8), m.vec(0, 8), m.end()])
+    s.section()
+    s.start(0x6)
+    s.wait_stopped()
+    s.check()
+    s.read_status()
+
+    # The cases above run at P = 2, where the pins change on every edge. At longer periods most edges change
+    # nothing, so each case below starts all four ports from one SYNC, which puts their periods in a known
+    # phase, and the bench follows every port's schedule around the fail. The model then gives the exact
+    # number of vectors of each stopped port.
+    s.note("longer periods: vectors and programs again after BIST, and the FAIL bits cleared")
+    s.load_vectors(0, IMAGE)
+    timed_pc = 0x70
+    for port in range(4):
+        s.load_program(port, timed_pc, [m.sync(0xF), m.loop(2000), m.vec(16 * port, 8),
+                                        m.vec(16 * port + 8, 8, True), m.end()])
+    s.clear_status()
+
+    def phases(fail_edge, periods, ports):
+        release = s.chip.syncs[-1].edge
+        cycles = [(fail_edge + 3 - release) % period for period in periods]
+        return ", ".join("cycle %d of %d at port %d" % (cycles[port], periods[port], port)
+                         for port in range(4) if ports >> port & 1)
+
+    def timed_case(periods, masks, failing, delay, vector):
+        stopping = sum(1 << port for port in range(4) if masks[port] >> failing & 1)
+        playing = 0xF & ~stopping
+        for port in range(4):
+            s.port_cfg(port, periods[port], timed_pc, masks[port])
+        s.section(prefix=[port for port in range(4) if playing >> port & 1],
+                  held=[port for port in range(4) if stopping >> port & 1])
+        s.start(0xF)
+        s.fail_timing(stop=stopping, run=playing)
+        fail_edge = s.fail_stop(1 << failing, stop=stopping, delay=delay, vector=vector)
+        s.note("F+3 falls on %s, counted from the data change" % phases(fail_edge, periods, stopping))
+        s.wait(2 * max(periods) + 16)
+        s.read_status()
+        s.stop(playing)
+        s.wait_stopped()
+        s.check()
+        s.read_status()
+        s.clear_status()
+
+    s.note("P = 3, with F+3 on each edge of the period: ports 0 and 1 stop on the fail of port 2, which plays"
+           " on at P = 5, and port 3 plays on with a mask that names ports 0 and 1")
+    for delay in range(3):
+        timed_case((3, 3, 5, 3), (0x4, 0x4, 0, 0x3), 2, delay, (0, 20))
+
+    # Port 0 at P = 17 changes its data on cycle 0 of each period, raises its strobe on cycle 1 and drops it on
+    # cycle 9. With the fail on the strobe of vector 5 after a delay d, F+3 falls on cycle 7 + d.
+    s.note("P = 17 and 20 at ports 0 and 1, which stop on the fail of port 3, with F+3 in the middle of port 0's"
+           " period while its strobe is high (d = 0) and low (5), on its last cycle (9), on its next data change"
+           " (10), on its strobe rise after a data change on F+2 (11) and on the edge after that rise (12)")
+    for delay in (0, 5, 9, 10, 11, 12):
+        timed_case((17, 20, 17, 5), (0x8, 0x8, 0x4, 0), 3, delay, (0, 5))
+
+    s.note("one mask at P = 17, 3 and 256: ports 0 to 2 stop on one edge on the fail of port 3, which plays on"
+           " at P = 64, with F+3 on the data change (d = 10) and strobe rise (11) of ports 0 and 1 and after"
+           " it (12), while the strobe of port 2 is high")
+    for delay in (10, 11, 12):
+        timed_case((17, 3, 256, 64), (0x8, 0x8, 0x8, 0), 3, delay, (0, 5))
+    s.finish()
+
+
+RUNS = [workload, one_port, idle, mbist, spi, sync, loops, faults, resets, traffic, fail_stop]
 
 if __name__ == "__main__":
     for run in RUNS:
