diff -ru a/model/vpg_model.py b/model/vpg_model.py
--- a/model/vpg_model.py
+++ b/model/vpg_model.py
@@ -22,6 +22,7 @@
 SCLK_NS = 50.0
 FRAME_GAP_NS = 50.0
 BIST_CYCLES = 5120 + 16
+FAIL_STOP_EDGES = 3
 
 
 def frame_cycles(bits):
@@ -143,12 +144,17 @@
         self.start_index = 0
         self.arrival_edge = 0
         self.period_end = None
+        self.fail_stops = set()
+        self.unstrobed = set()
 
 
 class Chip:
     """The ports play with ideal timing: a started port plays its first vector on the edge at which the start
     lands, and every word is always there. The bench measures the real timing itself, so the ideal timing
     only decides which of two events comes first, and the cases keep wide margins wherever that matters.
+    A port that starts while a FAIL named in its mask is set plays nothing, since it stops before its first
+    vector would reach the pins. A vector that a port loads on the edge before its fail stop changes the data
+    pins, but its strobe never rises, and its index in the stream is kept in unstrobed.
     """
 
     def __init__(self):
@@ -160,6 +166,7 @@
         self.syncs = []
         self.starts = []
         self.fail_held = 0
+        self.fail_at = {}
         self.reset()
 
     # Memories
@@ -184,6 +191,7 @@
         self.underrun = 0
         self.sync_err = 0
         self.fail = 0
+        self.fail_new = 0
         self.prog_err = 0
         self.bist_busy = False
         self.bist_done = False
@@ -192,6 +200,7 @@
         for port in self.ports:
             port.state = "stopped"
             port.items = None
+            port.fail_stops = set()
 
     def running(self):
         return sum(1 << p.index for p in self.ports if p.state != "stopped")
@@ -228,12 +237,12 @@
         elif address == STATUS:
             self.underrun &= ~(data >> 4) & 0xF
             self.sync_err &= ~(data >> 8) & 0xF
-            self.fail = (self.fail & ~(data >> 12) & 0xF) | self.fail_held
+            self.fail = (self.fail & ~((data >> 12) & ~self.fail_new) & 0xF) | self.fail_held
             self.prog_err &= ~(data >> 16) & 0xF
             if data & (1 << 21):
                 self.bist_done = False
         elif PORT_CFG <= address < PORT_CFG + PORTS:
-            self.port_cfg[address - PORT_CFG] = data & 0xFFFF
+            self.port_cfg[address - PORT_CFG] = data & 0xFFFFF
 
     def spi_read(self, address):
         if self.in_reset:
@@ -289,12 +298,25 @@
         port.start_pc = (cfg >> 8) & 0xFF
         port.period_end = None
         self.starts.append((port.index, len(port.stream)))
+
+        # A port started while a named FAIL is set stops before its first vector
+        if self.fail_stop_mask(port) & self.fail:
+            port.state = "held"
+            return
         port.state = "fetch"
         self.advance(port)
 
+    def fail_stop_mask(self, port):
+        return (self.port_cfg[port.index] >> 16) & 0xF
+
     def set_fail(self, mask):
+        self.fail_new |= mask
         self.fail |= mask
 
+    def schedule_fail(self, edge, mask):
+        """FAIL bits that the fail pins set on a later edge."""
+        self.fail_at[edge] = self.fail_at.get(edge, 0) | mask
+
     # Playback, one clk edge at a time
 
     def advance(self, port):
@@ -316,7 +338,23 @@
 
     def step(self, cycles=1):
         for _ in range(cycles):
+            # Fail stop, a level: a port that runs after this edge with a named FAIL set stops three edges later
+            for port in self.ports:
+                if port.state != "stopped" and self.fail_stop_mask(port) & self.fail:
+                    port.fail_stops.add(self.edge + FAIL_STOP_EDGES)
+
             self.edge += 1
+            self.fail_new = 0
+            if self.edge in self.fail_at:
+                self.set_fail(self.fail_at.pop(self.edge))
+            for port in self.ports:
+                if self.edge in port.fail_stops:
+                    port.fail_stops.discard(self.edge)
+                    if port.state == "play" and port.vector_edge == self.edge - 1:
+                        port.unstrobed.add(len(port.stream) - 1)
+                    port.state = "stopped"
+                    port.items = None
+
             if self.bist_busy and self.edge >= self.bist_end:
                 self.bist_busy = False
                 self.bist_done = True
