Transmit-epoch change of release 1.2: the time domain's RTL, the reference model and the bench

diff --git a/model/rge_model.py b/model/rge_model.py
index 0a311a4..775658a 100644
--- a/model/rge_model.py
+++ b/model/rge_model.py
@@ -462,6 +462,26 @@ def split_packets(beats):
 
 # Records
 
+def transmit_epochs(edges):
+    """Transmit epochs that the time domain holds after a run of clk_ts edges,
+    each given as (ts_time, strobe, in_reset). A pulse of one or more edges at
+    1 is one epoch at its first edge, and one edge at 0 ends it. The domain
+    sees no edge while in reset and the reset clears its history, so a pulse
+    still at 1 at the first edge after the release is an epoch at that edge.
+    A pause of clk_ts only leaves a gap in ts_time."""
+    epochs = []
+    high = False
+    for time, strobe, in_reset in edges:
+        if in_reset:
+            epochs = []
+            high = False
+            continue
+        if strobe and not high:
+            epochs.append(time)
+        high = bool(strobe)
+    return epochs
+
+
 def pair_epoch(rx_time, latch_time, tx_epochs):
     """Paired transmit epoch, or None: the latest of the four latest epochs
     before the latch time that lies at or before the receive time."""
diff --git a/model/test_model.py b/model/test_model.py
index 3801b3c..bd2a5c3 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -266,6 +266,73 @@ class Records(unittest.TestCase):
         self.assertEqual(len(model.compare_records(records, records[:-1])), 1)
 
 
+def strobe_edges(levels, first=100, in_reset=()):
+    """clk_ts edges at consecutive ticks from first, with the strobe levels given"""
+    return [(first + number, level, number in in_reset) for number, level in enumerate(levels)]
+
+
+def per_edge_epochs(edges):
+    """Every edge with the strobe at 1 as an epoch of its own, as release 1.1 takes them"""
+    epochs = []
+    for time, strobe, in_reset in edges:
+        if in_reset:
+            epochs = []
+        elif strobe:
+            epochs.append(time)
+    return epochs
+
+
+class TransmitEpochs(unittest.TestCase):
+    def test_pulse_of_any_length_is_one_epoch(self):
+        for cycles in range(1, 5):
+            edges = strobe_edges([0] + [1] * cycles + [0, 0])
+            self.assertEqual(model.transmit_epochs(edges), [101], f"{cycles} cycles")
+
+    def test_one_low_edge_ends_a_pulse(self):
+        edges = strobe_edges([1, 1, 1, 0, 1, 1, 0, 0, 1])
+        self.assertEqual(model.transmit_epochs(edges), [100, 104, 108])
+
+    def test_pulse_across_a_pause(self):
+        edges = [(100, 1, False), (101, 1, False), (105, 1, False), (106, 0, False),
+                 (110, 0, False), (111, 1, False)]
+        self.assertEqual(model.transmit_epochs(edges), [100, 111])
+
+    def test_pulse_high_at_the_release(self):
+        edges = strobe_edges([1, 0, 0, 1, 1, 1, 1, 1, 0], in_reset=(2, 3, 4))
+        self.assertEqual(model.transmit_epochs(edges), [105])
+        edges = strobe_edges([0, 0, 0, 0, 0, 1, 1, 0], in_reset=(1, 2, 3, 4))
+        self.assertEqual(model.transmit_epochs(edges), [105])
+
+    def test_loss_clears_the_cut_pulse(self):
+        before = strobe_edges([0, 1, 1])
+        lost = [(130, 1, True), (131, 1, True), (132, 1, True)]
+        after = strobe_edges([1, 1, 0, 0, 1], first=133)
+        edges = before + lost + after
+        self.assertEqual(model.transmit_epochs(before), [101])
+        self.assertEqual(model.transmit_epochs(edges), [133, 137])
+        self.assertEqual(model.pair_epoch(140, 200, model.transmit_epochs(edges)), 137)
+
+    def test_pairing_takes_the_first_edge(self):
+        # four-cycle pulse before the receive time
+        edges = strobe_edges([1, 1, 1, 1, 0, 0, 0])
+        epochs = model.transmit_epochs(edges)
+        self.assertEqual(model.time_fields(110, 300, epochs), (110, 10, 190, False))
+        self.assertEqual(model.pair_epoch(110, 300, per_edge_epochs(edges)), 103)
+
+        # one-cycle pulse, then a four-cycle pulse between receive time and latch
+        edges = strobe_edges([1] + [0] * 9 + [1, 1, 1, 1, 0])
+        epochs = model.transmit_epochs(edges)
+        self.assertEqual(epochs, [100, 110])
+        self.assertEqual(model.pair_epoch(102, 300, epochs), 100)
+        self.assertIsNone(model.pair_epoch(102, 300, per_edge_epochs(edges)))
+
+    def test_per_edge_reading_is_caught(self):
+        edges = strobe_edges([0, 1, 1, 1, 0, 1, 1, 0])
+        self.assertNotEqual(per_edge_epochs(edges), model.transmit_epochs(edges))
+        self.assertEqual(per_edge_epochs(strobe_edges([0, 1, 0, 1, 0])),
+                         model.transmit_epochs(strobe_edges([0, 1, 0, 1, 0])))
+
+
 class ClockGates(unittest.TestCase):
     def run_until_closed(self, gate, enables, limit=200, **terms):
         for cycle in range(1, limit + 1):
diff --git a/rtl/rge_epoch_time.sv b/rtl/rge_epoch_time.sv
index cb3f84a..a1f203f 100644
--- a/rtl/rge_epoch_time.sv
+++ b/rtl/rge_epoch_time.sv
@@ -25,6 +25,8 @@ module rge_epoch_time (
 
   logic [63:0]      time_q;
   logic             epoch_q;
+  logic             epoch_last;
+  logic             epoch_start;
   logic [3:0][32:0] history;
   logic [3:0]       history_valid;
 
@@ -55,22 +57,27 @@ module rge_epoch_time (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       epoch_q <= 1'b0;
+      epoch_last <= 1'b0;
     end else begin
       epoch_q <= ts_tx_epoch;
+      epoch_last <= epoch_q;
     end
   end
 
+  // take each strobe pulse once, at its first edge
+  assign epoch_start = epoch_q && !epoch_last;
+
   // keep the four latest transmit epochs
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       history_valid <= '0;
-    end else if (epoch_q) begin
+    end else if (epoch_start) begin
       history_valid <= {history_valid[2:0], 1'b1};
     end
   end
 
   always_ff @(posedge clk) begin
-    if (epoch_q) begin
+    if (epoch_start) begin
       history <= {history[2:0], time_q[32:0]};
     end
   end
diff --git a/tb/README.rst b/tb/README.rst
index 0fff927..d2182b4 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -51,7 +51,9 @@ Structure
    * - ``rge_tb_clock.sv``
      - clock source with a random start phase and stops on request
    * - ``rge_tb_station.sv``
-     - ``ts_time`` and ``ts_tx_epoch`` (a strobe every 1 to 3 us at random)
+     - ``ts_time`` and ``ts_tx_epoch``: pulses of 1 to 4 cycles every 1 to
+       3 us at random, directed levels from a chosen edge, and a strobe held
+       high (see Transmit-epoch strobes)
    * - ``rge_tb_ring.sv``
      - ring controller and ring monitor
    * - ``rge_tb_source.sv``
@@ -88,13 +90,132 @@ follows.
 * The latch time (receive time plus age) must lie between the station time at
   which the epoch sample's packet was accepted and the station time at which
   the record arrived. In the workload the age must be 400 ticks or less.
-* The paired epoch is recomputed from the bench's own list of strobes: of the
-  four latest strobes before the latch edge, the latest at or before the
+* The paired epoch is recomputed from the bench's own list of transmit
+  epochs, one per pulse of ``ts_tx_epoch`` (see Transmit-epoch strobes): of
+  the four latest epochs before the latch edge, the latest at or before the
   receive time. ``NO_PAIR`` must be set exactly when none qualifies.
 * A record may carry ``TS_INVALID`` only if the time domain was reset (a loss
   of ``clk_ts``, a ts or core reset) between its packet and its arrival.
   Words 1 to 3 and the age are then 0.
 
+Transmit-epoch strobes
+----------------------
+
+The station source drives ``ts_tx_epoch`` in pulses of 1 to 4 cycles, each
+starting 1 to 3 us after the one before. The lengths come from a random
+generator of their own, so the other random choices of a run are the same
+as with one-cycle strobes. Each pulse is one transmit epoch at the
+``ts_time`` of its first high edge, and a single low edge ends it (interface
+document, section Receive time and pairing). The bench keeps its list of
+epochs from the levels that it drives at each edge, so a pulse that is high
+on both sides of a ``clk_ts`` pause stays one epoch.
+
+A reset of the time domain opens a window in the bench, from before the
+command or the stop until the domain is seen released. Random pulses are
+held off in a window, and one in progress is cut at its next edge. A pulse
+that the bench holds high through a release is one epoch at the first edge
+after the release, which the ports do not show. The bench keeps the high
+edges of that pulse that may carry the epoch, up to 8 edges after the read
+of ``LINK_STATUS`` that shows the domain no longer held, and keeps the pulse
+high for 8 edges more. A record that pairs with one of those edges fixes
+the epoch for every later record, and a record without a pair rules out the
+edges at or before its receive time. Every other record must pair exactly.
+A reading in which each high edge is an epoch pairs a record whose receive
+time follows the pulse with its last edge, which is never one of them.
+
+The strobe cases place pulses so that the pairing of a record depends on the
+rule. Every line of a case begins with ``strobe case`` and its name. The
+directed cases of ``link_cases`` end with ``pass`` or ``ERROR`` and the
+number of errors since the case began.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case
+     - Run
+     - Strobe
+     - Check
+   * - ``random``
+     - every run
+     - pulses of 1 to 4 cycles at random
+     - the pairing of every record, and every other check of the run
+       (``FIGURE msps``, ages, history words)
+   * - ``length1``
+     - ``link_cases``
+     - 1 cycle, 2 ticks before the receive time of a coming record, and 4
+       cycles from 8 ticks after it
+     - the record pairs with the one-cycle pulse and latches after the
+       four-cycle one, so both are in its history
+   * - ``length2`` to ``length4``
+     - ``link_cases``
+     - 2, 3 or 4 cycles, the last 2 ticks before the receive time
+     - the record pairs with the first edge of the pulse
+   * - ``apart``
+     - ``link_cases``
+     - 3 cycles, 1 low cycle and 2 cycles, the last 2 ticks before the
+       receive time
+     - the record pairs with the first edge of the second pulse
+   * - ``ts_pause``
+     - ``link_cases``
+     - 2 cycles, a 100 ns pause of ``clk_ts``, 2 cycles, from 24 ticks before
+       the receive time
+     - the record pairs with the first edge before the pause
+   * - ``ts_loss``
+     - ``link_cases``
+     - high from 2 edges before a 400 ns loss of ``clk_ts`` until 16 edges
+       after the release is seen
+     - records whose receive times follow the pulse pair with its epoch at
+       the release, and the epoch before the loss is cleared
+   * - ``ts_restart``
+     - ``link_cases``
+     - high from the first edge after a 400 ns loss of ``clk_ts`` until 16
+       edges after the release is seen
+     - as ``ts_loss``
+   * - ``release``
+     - ``resets``
+     - high from each ts command, or core and ts commands, until 16 edges
+       after the release is seen
+     - in the ts reset alone, at least one record pairs with the epoch at
+       the release
+
+The directed cases of ``link_cases`` come after its link cases and their
+final checks. Every channel is disabled and enabled again, and the streams
+start from sample 0, so that receive times trail the station time by about
+200 ticks. Random pulses stay off. A case aims at the coming record whose
+receive time comes first at least 40 ticks after the case starts, and waits
+for that record. A case fails if the record pairs with anything but the
+epoch that it aimed at, so a case that misses its record cannot pass.
+
+You run one case alone with ``+pulse_case=NAME``. The random pulses are
+then one cycle long, as with ``+pulse_case=none``, unless NAME is
+``random``. ``+pulse_case=none`` leaves out every case, including the
+strobe held through the releases of the resets run, whose ts accesses then
+print as none, so the stop and restart report fails on that run. Release
+1.1 takes every high edge as an epoch of its own, and its RTL gives the
+results below.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Runs on release 1.1
+     - Result
+   * - the twelve runs of ``design.json``
+     - 11 fail on pairing, with 30 to 98 errors each. The ring run, which
+       receives no record, passes.
+   * - the twelve runs with ``+pulse_case=none``
+     - all pass, with the same counts of paired and unpaired records and the
+       same ``FIGURE msps`` as the bench gave before the pulse rule, except
+       the resets runs, which leave out the held strobe
+   * - ``link_cases +seed=1`` with each of the eight directed cases alone
+     - each fails (3 to 5 errors), with a pairing error on a record after
+       its pulse and the case's own ``ERROR strobe case`` line
+   * - ``resets`` with ``+seed=1`` and ``2`` and ``+pulse_case=release``
+     - each fails (8 and 9 errors), because records after the pulse pair
+       with its last edge and no record pairs with the epoch at the release
+   * - the three workload runs with ``+pulse_case=random``
+     - each fails (89 to 98 errors), mostly ``NO_PAIR`` where the rule
+       gives a pair, while ``FIGURE msps`` stays 45.0011
+
 Runs
 ----
 
@@ -138,7 +259,8 @@ Runs
        then every channel disabled, and a pkt, a ts and a core reset and
        ``rst_n``, each while all three root gates read closed and each
        followed by a history read once they read closed again; an access in
-       the first cycle after every reset (see Accesses after a reset)
+       the first cycle after every reset (see Accesses after a reset), with
+       ``ts_tx_epoch`` held high through every release of the time domain
    * - ``+test=disable_midtraffic +seed=1``
      - one channel disabled while its stream keeps coming; the others keep
        their rate and records; ``DROP_DISABLED``; the channel is then enabled
@@ -155,7 +277,8 @@ Runs
    * - ``+test=link_cases +seed=1``
      - directed cases for the findings of the stop and restart models, with
        ``clk_pkt`` stopped at chosen edges for exact gaps and two packets per
-       stream per turn (see below)
+       stream per turn (see below); then the directed strobe cases on fresh
+       streams (see Transmit-epoch strobes)
 
 The idle power check runs the workload twice more, with ``+idle=1`` and
 ``+idle=2``. The block is configured as in the workload, but ``CH_ENABLE``
@@ -352,11 +475,12 @@ stop) gives the answer that each one must get.
        the case together offers a packet of an unknown stream from the core
        pulse on, which must be counted in ``DROP_UNKNOWN``.
    * - ts, and core together with pkt and ts
-     - ``ts_tx_epoch`` at every clk_ts edge from the command until
-       ``LINK_STATUS`` shows the domain released, and 8 edges more, because
-       the first edge after the release cannot be seen at the ports. In the
-       ts reset alone the other strobes then stay off for 16 us, and at
-       least one record must pair with a strobe of that train.
+     - ``ts_tx_epoch`` held high from the command until ``LINK_STATUS``
+       shows the domain released, and 16 edges more, because the first
+       edge after the release cannot be seen at the ports. The pulse is one
+       epoch at that edge. In the ts reset alone the random strobes then
+       stay off for 16 us, and at least one record must pair with that
+       epoch.
 
 The pkt reset with the gates closed is held for 200 ring cycles
 (``RST_LENGTH``). Once ``LINK_STATUS`` shows the hold, one channel is
@@ -470,7 +594,7 @@ Coverage of the review findings
        and restarts
    * - O5
      - every run
-     - exact receive time, latch window, exact pairing from the driven strobes
+     - exact receive time, latch window, exact pairing from the driven pulses
    * - L1
      - resets
      - core reset with a stalled record frame and a stalled ingress packet, a
diff --git a/tb/rge_tb_pkg.sv b/tb/rge_tb_pkg.sv
index f2ffbf2..6741093 100644
--- a/tb/rge_tb_pkg.sv
+++ b/tb/rge_tb_pkg.sv
@@ -80,6 +80,7 @@ package rge_tb_pkg;
     if (rng_state == 0)
       rng_state = 1;
     repeat (8) void'(random32());
+    seed_pulse_random(seed);
   endfunction
 
   function automatic int unsigned random32();
@@ -99,6 +100,25 @@ package rge_tb_pkg;
     return low + (high - low) * (real'(random32()) / 4294967296.0);
   endfunction
 
+  // Pulse lengths come from a generator of their own, so that the other
+  // draws of a run stay as they were with one-cycle strobes.
+  longint unsigned pulse_rng_state = 64'h13198A2E03707344;
+
+  function automatic void seed_pulse_random(int unsigned seed);
+    pulse_rng_state = 64'hA4093822299F31D0 ^ ({32'h0, seed} * 64'h94D049BB133111EB);
+    if (pulse_rng_state == 0)
+      pulse_rng_state = 1;
+  endfunction
+
+  function automatic int unsigned pulse_random(int unsigned low, int unsigned high);
+    pulse_rng_state = pulse_rng_state ^ (pulse_rng_state << 13);
+    pulse_rng_state = pulse_rng_state ^ (pulse_rng_state >> 7);
+    pulse_rng_state = pulse_rng_state ^ (pulse_rng_state << 17);
+    if (high <= low)
+      return low;
+    return low + pulse_rng_state[63:32] % (high - low + 1);
+  endfunction
+
   // case files
   logic [31:0] config_word [28];
   int unsigned sample_count;
@@ -117,18 +137,36 @@ package rge_tb_pkg;
   // station time as seen at the latest clk_ts edge
   longint unsigned ts_now;
 
-  // transmit epochs driven, and the windows in which the time domain was reset
-  longint unsigned strobe_value [$];
+  // transmit epochs driven, one per pulse at its first high edge, and the
+  // windows in which the time domain was reset
+  longint unsigned epoch_value [$];
   longint unsigned clear_start_ts [$];
   longint unsigned clear_end_ts [$];
   realtime clear_start_at [$];
   realtime clear_end_at [$];
   bit strobe_blocked = 1;
-
-  // strobe trains across a time-domain release, and the records paired with them
-  longint unsigned train_from_ts [$];
-  longint unsigned train_to_ts [$];
-  int unsigned records_train_paired = 0;
+  bit strobe_high = 0;
+  bit window_open = 0;
+
+  // A pulse that is high through the release of the time domain is one epoch
+  // at the first edge after the release, which the ports do not show. Each
+  // window keeps the high edges that may be that edge, up to a limit a little
+  // after the release is seen, and narrows them as records pair with them.
+  localparam int RELEASE_MARGIN_EDGES = 8;
+  longint unsigned release_edge [$];
+  int release_first [$];
+  int release_last [$];
+  int release_low [$];
+  bit release_fixed [$];
+  bit release_capped [$];
+  longint unsigned release_limit [$];
+  int unsigned release_paired [$];
+
+  // strobe cases: which run (+pulse_case), and the pairing of each record
+  string pulse_case = "all";
+  longint unsigned record_epoch [int];
+  longint unsigned record_latch [int];
+  longint unsigned receive_latest = 0;
 
   // windows after commanded resets in which a padded record frame is allowed
   realtime pad_allowed_until;
@@ -293,33 +331,173 @@ package rge_tb_pkg;
     return 0;
   endfunction
 
-  // expected turnaround delay from the strobes of one history generation
-  // generation -1 means all strobes before the first clear
-  function automatic bit pair_epoch(longint unsigned latch, longint unsigned receive,
-                                    int generation, output longint unsigned delay);
+  localparam int PULSE_CASES = 12;
+  localparam string PULSE_CASE_NAMES [PULSE_CASES] = '{
+    "all", "none", "random", "release", "length1", "length2", "length3", "length4", "apart",
+    "ts_pause", "ts_loss", "ts_restart"};
+
+  function automatic bit pulse_case_on(string name);
+    return pulse_case == "all" || pulse_case == name;
+  endfunction
+
+  function automatic bit pulse_case_known();
+    foreach (PULSE_CASE_NAMES[i])
+      if (pulse_case == PULSE_CASE_NAMES[i])
+        return 1;
+    return 0;
+  endfunction
+
+  // time-domain reset windows, each with the edges that may carry its release epoch
+  function automatic void open_time_window();
+    strobe_blocked = 1;
+    window_open = 1;
+    clear_start_ts.push_back(ts_now);
+    clear_start_at.push_back($realtime);
+    release_first.push_back(release_edge.size());
+    release_last.push_back(release_edge.size() - 1);
+    release_low.push_back(release_edge.size());
+    release_fixed.push_back(0);
+    release_capped.push_back(0);
+    release_limit.push_back(0);
+    release_paired.push_back(0);
+  endfunction
+
+  // the release has been seen, so the first edge after it lies within the margin
+  function automatic void release_seen();
+    int w = clear_start_ts.size() - 1;
+    if (!window_open || release_capped[w])
+      return;
+    release_capped[w] = 1;
+    release_limit[w] = ts_now + longint'(RELEASE_MARGIN_EDGES);
+  endfunction
+
+  function automatic void close_time_window();
+    int w = clear_start_ts.size() - 1;
+    if (!release_capped[w]) begin
+      release_capped[w] = 1;
+      release_limit[w] = ts_now;
+    end
+    clear_end_ts.push_back(ts_now);
+    clear_end_at.push_back($realtime);
+    window_open = 0;
+    strobe_blocked = 0;
+  endfunction
+
+  // Take the strobe level of one clk_ts edge. A pulse is one epoch at its
+  // first high edge, and a single low edge ends it. A clock pause changes
+  // nothing here, so a pulse high on both sides of it stays one epoch.
+  function automatic void strobe_edge(longint unsigned value, bit level);
+    int w = clear_start_ts.size() - 1;
+    bit running = !window_open || (release_capped[w] && value > release_limit[w]);
+    if (level && !strobe_high && running)
+      epoch_value.push_back(value);
+    if (level && !running) begin
+      release_edge.push_back(value);
+      release_last[w] = release_edge.size() - 1;
+    end
+    strobe_high = level;
+  endfunction
+
+  // Whether a record's pairing fits one history generation (-1 for the
+  // epochs before the first reset). The four latest epochs before the latch
+  // are the plain epochs of the generation, then its release epoch, which is
+  // older than all of them. With apply set, a release epoch not yet known is
+  // narrowed to what the record shows.
+  function automatic bit pairing_fits(longint unsigned latch, longint unsigned receive,
+                                      int generation, bit no_pair, logic [31:0] delay,
+                                      bit apply);
     longint unsigned low_bound = 0;
     longint unsigned high_bound = 64'hFFFF_FFFF_FFFF_FFFF;
+    longint unsigned paired;
     int taken = 0;
+    int low;
+    int high;
+    int j;
+    bit growing;
     if (generation >= 0)
       low_bound = clear_start_ts[generation];
     if (generation + 1 < clear_start_ts.size())
       high_bound = clear_start_ts[generation + 1];
-    delay = 0;
-    for (int i = strobe_value.size() - 1; i >= 0 && taken < 4; i--) begin
-      longint unsigned v = strobe_value[i];
-      if (v >= latch || v >= high_bound)
+    for (int i = epoch_value.size() - 1; i >= 0 && taken < 4; i--) begin
+      longint unsigned v = epoch_value[i];
+      if (v >= latch || v > high_bound)
         continue;
       if (generation >= 0 && v <= low_bound)
         break;
       taken++;
-      if (v <= receive) begin
-        delay = receive - v;
+      if (v <= receive)
+        return !no_pair && delay == 32'(receive - v);
+    end
+    if (taken == 4 || generation < 0)
+      return no_pair && delay == 0;
+
+    // the release epoch of this generation, if the strobe was high through it
+    growing = window_open && generation == clear_start_ts.size() - 1 &&
+              !(release_capped[generation] && ts_now >= release_limit[generation]);
+    low = release_low[generation];
+    high = release_fixed[generation] ? low : release_last[generation];
+    if (release_last[generation] < release_first[generation] && !growing)
+      return no_pair && delay == 0;
+    if (no_pair) begin
+      if (delay != 0)
+        return 0;
+      j = low;
+      while (j <= high && release_edge[j] <= receive)
+        j++;
+      if (j > high && (release_fixed[generation] || !growing))
+        return 0;
+      if (apply && !release_fixed[generation])
+        release_low[generation] = j;
+      return 1;
+    end
+    paired = receive - 64'(delay);
+    for (j = low; j <= high; j++)
+      if (release_edge[j] == paired) begin
+        if (apply) begin
+          release_low[generation] = j;
+          release_fixed[generation] = 1;
+          release_paired[generation]++;
+        end
         return 1;
       end
-    end
     return 0;
   endfunction
 
+  // the pairing that a generation gives, as text for an error line
+  function automatic string pairing_text(longint unsigned latch, longint unsigned receive,
+                                         int generation);
+    longint unsigned low_bound = 0;
+    longint unsigned high_bound = 64'hFFFF_FFFF_FFFF_FFFF;
+    int taken = 0;
+    int low;
+    int high;
+    if (generation >= 0)
+      low_bound = clear_start_ts[generation];
+    if (generation + 1 < clear_start_ts.size())
+      high_bound = clear_start_ts[generation + 1];
+    for (int i = epoch_value.size() - 1; i >= 0 && taken < 4; i--) begin
+      longint unsigned v = epoch_value[i];
+      if (v >= latch || v > high_bound)
+        continue;
+      if (generation >= 0 && v <= low_bound)
+        break;
+      taken++;
+      if (v <= receive)
+        return $sformatf("NO_PAIR=0 delay %h (epoch %h)", 32'(receive - v), v);
+    end
+    if (taken == 4 || generation < 0 || release_last[generation] < release_first[generation])
+      return "NO_PAIR=1 delay 00000000";
+    low = release_low[generation];
+    high = release_fixed[generation] ? low : release_last[generation];
+    if (low > high || release_edge[low] > receive)
+      return "NO_PAIR=1 delay 00000000 (the release epoch follows the receive time)";
+    if (release_edge[high] <= receive)
+      return $sformatf("the release epoch at one of the edges %h to %h", release_edge[low],
+                       release_edge[high]);
+    return $sformatf("the release epoch at one of the edges %h to %h, or NO_PAIR=1 if it follows the receive time",
+                     release_edge[low], release_edge[high]);
+  endfunction
+
   // check the time fields of a record
   function automatic void check_time(int channel, int unsigned n, int unsigned index,
                                      logic [31:0] word [8]);
@@ -332,9 +510,9 @@ package rge_tb_pkg;
     longint unsigned latch = receive + age;
     realtime accept_at = packet_accept_at[channel * 65536 + p];
     int generation;
-    bit ok;
-    bit found;
-    longint unsigned delay;
+    bit fits_new;
+    bit fits_old;
+    int key;
     string tag = $sformatf("channel %0d record %0d (sample %0d)", channel, index, n);
 
     if (invalid) begin
@@ -359,39 +537,41 @@ package rge_tb_pkg;
       fail($sformatf("%s: latch time %h outside %h to %h", tag, latch,
                      packet_accept_ts[channel * 65536 + p], ts_now));
 
-    // find the history generations that can hold this latch
+    // find the history generations that can hold this latch; one that
+    // ends after it may still have held the old epochs
     generation = -1;
     for (int i = 0; i < clear_start_ts.size(); i++)
       if (clear_start_ts[i] < latch)
         generation = i;
-    ok = 0;
-    found = pair_epoch(latch, receive, generation, delay);
-    if (found ? (!no_pair && word[3] == delay[31:0]) : (no_pair && word[3] == 0))
-      ok = 1;
-    if (!ok && generation >= 0 &&
-        (generation >= clear_end_ts.size() || latch <= clear_end_ts[generation])) begin
-      found = pair_epoch(latch, receive, generation - 1, delay);
-      if (found ? (!no_pair && word[3] == delay[31:0]) : (no_pair && word[3] == 0))
-        ok = 1;
-    end
-    if (!ok) begin
-      found = pair_epoch(latch, receive, generation, delay);
-      fail($sformatf("%s: pairing NO_PAIR=%0d delay %h, expected NO_PAIR=%0d delay %h (latch %h)",
-                     tag, no_pair, word[3], !found, found ? delay[31:0] : 32'h0, latch));
-      for (int i = strobe_value.size() - 1; i >= 0 && i >= strobe_value.size() - 6; i--)
-        note($sformatf("  strobe at %h", strobe_value[i]));
-      for (int i = 0; i < clear_start_ts.size(); i++)
+    fits_new = pairing_fits(latch, receive, generation, no_pair, word[3], 0);
+    fits_old = generation >= 0 &&
+               (generation >= clear_end_ts.size() || latch <= clear_end_ts[generation]) &&
+               pairing_fits(latch, receive, generation - 1, no_pair, word[3], 0);
+    if (fits_new && !fits_old)
+      void'(pairing_fits(latch, receive, generation, no_pair, word[3], 1));
+    if (fits_old && !fits_new)
+      void'(pairing_fits(latch, receive, generation - 1, no_pair, word[3], 1));
+    if (!fits_new && !fits_old) begin
+      fail($sformatf("%s: pairing NO_PAIR=%0d delay %h, expected %s (receive %h, latch %h)",
+                     tag, no_pair, word[3], pairing_text(latch, receive, generation), receive,
+                     latch));
+      for (int i = epoch_value.size() - 1; i >= 0 && i >= epoch_value.size() - 6; i--)
+        note($sformatf("  transmit epoch at %h", epoch_value[i]));
+      for (int i = clear_start_ts.size() - 1; i >= 0 && i >= clear_start_ts.size() - 3; i--)
         note($sformatf("  time domain reset from %h to %h", clear_start_ts[i],
                        i < clear_end_ts.size() ? clear_end_ts[i] : 64'h0));
     end
-    if (no_pair) begin
+
+    // note what the record paired with, for the strobe cases
+    key = channel * MAX_RECORDS + int'(index);
+    record_epoch[key] = no_pair ? 64'h0 : receive - 64'(word[3]);
+    record_latch[key] = latch;
+    if (receive > receive_latest)
+      receive_latest = receive;
+    if (no_pair)
       records_no_pair++;
-    end else begin
+    else
       records_paired++;
-      for (int i = 0; i < train_from_ts.size(); i++)
-        if (receive - word[3] >= train_from_ts[i] && receive - word[3] <= train_to_ts[i])
-          records_train_paired++;
-    end
   endfunction
 
   // check one record frame against the expected records of its channel
diff --git a/tb/rge_tb_station.sv b/tb/rge_tb_station.sv
index 7952735..1030bdb 100644
--- a/tb/rge_tb_station.sv
+++ b/tb/rge_tb_station.sv
@@ -15,42 +15,64 @@ module rge_tb_station (
   realtime next_strobe_at = 0.0;
   real strobe_min_ns = 1000.0;
   real strobe_max_ns = 3000.0;
-  int unsigned strobes = 0;
 
-  // a strobe at every edge while train is set
-  bit train = 0;
-  longint unsigned train_first = 0;
-  longint unsigned train_last = 0;
-  int unsigned train_edges = 0;
+  // random pulses of 1 to pulse_longest cycles
+  int unsigned pulse_longest = 4;
+  int unsigned pulse_left = 0;
+  int unsigned pulses_by_length [4];
+
+  // directed levels, from the edge with value script_from on
+  bit script_level [$];
+  longint unsigned script_from = 0;
+
+  // high at every edge while hold is set
+  bit hold = 0;
+  int unsigned hold_edges = 0;
+  longint unsigned hold_last = 0;
 
   initial begin
     ts_time = 0;
     ts_tx_epoch = 0;
+    foreach (pulses_by_length[i])
+      pulses_by_length[i] = 0;
   end
 
+  function automatic string pulse_counts();
+    return $sformatf("%0d of 1 cycle, %0d of 2, %0d of 3, %0d of 4", pulses_by_length[0],
+                     pulses_by_length[1], pulses_by_length[2], pulses_by_length[3]);
+  endfunction
+
   // drive the value of the coming edge just before it
   always @(posedge early) begin
     realtime edge_at;
     longint unsigned ticks;
+    bit level;
     edge_at = $realtime + 0.1;
     ticks = longint'((edge_at - origin_at) * 1000.0) / 25000;
     ts_time = origin_value + ticks;
     ts_now = origin_value + ticks;
-    ts_tx_epoch = 0;
-    if (train) begin
-      ts_tx_epoch = 1;
-      strobe_value.push_back(ts_now);
-      strobes++;
-      if (train_edges == 0)
-        train_first = ts_now;
-      train_last = ts_now;
-      train_edges++;
-    end else if (!strobe_blocked && edge_at >= next_strobe_at) begin
-      ts_tx_epoch = 1;
-      strobe_value.push_back(ts_now);
-      strobes++;
-      next_strobe_at = edge_at + random_real(strobe_min_ns, strobe_max_ns);
+    level = 0;
+    if (script_level.size() > 0 && ts_now >= script_from) begin
+      level = script_level.pop_front();
+    end else if (hold) begin
+      level = 1;
+      hold_edges++;
+      hold_last = ts_now;
+    end else if (strobe_blocked) begin
+      pulse_left = 0;
+    end else begin
+      if (pulse_left == 0 && edge_at >= next_strobe_at) begin
+        pulse_left = pulse_random(1, pulse_longest);
+        pulses_by_length[pulse_left - 1]++;
+        next_strobe_at = edge_at + random_real(strobe_min_ns, strobe_max_ns);
+      end
+      if (pulse_left > 0) begin
+        level = 1;
+        pulse_left--;
+      end
     end
+    ts_tx_epoch = level;
+    strobe_edge(ts_now, level);
   end
 
 endmodule
diff --git a/tb/tsavorite_rge_tb.sv b/tb/tsavorite_rge_tb.sv
index 1200eeb..43e9af8 100644
--- a/tb/tsavorite_rge_tb.sv
+++ b/tb/tsavorite_rge_tb.sv
@@ -134,6 +134,8 @@ module tsavorite_rge_tb;
   task automatic finish_run();
     note($sformatf("records: %0d paired, %0d without pair, %0d with TS_INVALID, largest age %0d",
                    records_paired, records_no_pair, records_invalid, age_max));
+    note($sformatf("random strobe pulses: %s; %0d transmit epochs outside resets",
+                   u_station.pulse_counts(), epoch_value.size()));
     note($sformatf("front end: %0d beats, %0d packets resent, %0d injected; %0d record frames, %0d padded, %0d cut by link loss",
                    u_source.beats, u_source.resends, u_source.specials_sent, u_sink.frames,
                    padded_frames, u_sink.cut_by_loss));
@@ -1128,17 +1130,23 @@ module tsavorite_rge_tb;
                      newest_prompt(k, 1), newest_tone(k, 0), newest_tone(k, 1)));
   endtask
 
-  // open a window in which the time domain is reset and strobes are held
+  // open a window in which the time domain is reset and random strobes are held
   function automatic void time_window_open();
-    strobe_blocked = 1;
-    clear_start_ts.push_back(ts_now);
-    clear_start_at.push_back($realtime);
+    open_time_window();
   endfunction
 
   function automatic void time_window_close();
-    clear_end_ts.push_back(ts_now);
-    clear_end_at.push_back($realtime);
-    strobe_blocked = 0;
+    close_time_window();
+  endfunction
+
+  // A pulse through a release must give records that pair with its one epoch
+  function automatic void report_release(int window, string name);
+    if (release_paired[window] == 0) begin
+      fail($sformatf("strobe case %s: no record paired with the epoch at the release", name));
+      return;
+    end
+    note($sformatf("strobe case %s: %0d records paired with the epoch at %h", name,
+                   release_paired[window], release_edge[release_low[window]]));
   endfunction
 
   // wait until the block reports both link domains running and released
@@ -2252,27 +2260,29 @@ module tsavorite_rge_tb;
     outcome = "packet held off and taken";
   endtask
 
-  // Strobe ts_tx_epoch at every clk_ts edge from a reset command until the
-  // time domain is seen released, and 8 edges more, so that the first edge
-  // after its release carries one. That edge cannot be seen at the ports.
+  // Hold ts_tx_epoch high from a reset command until the time domain is seen
+  // released, and 16 edges more. The first edge after the release cannot be
+  // seen at the ports, and is taken to lie within the first 8 of them. The
+  // whole pulse is one epoch, timed at that edge.
   task automatic train_start();
-    if (!first_access)
+    if (!first_access || !pulse_case_on("release"))
       return;
-    u_station.train_edges = 0;
-    u_station.train = 1;
+    note("strobe case release: ts_tx_epoch high through the release of the time domain");
+    u_station.hold_edges = 0;
+    u_station.hold = 1;
   endtask
 
   task automatic train_stop(output string outcome);
     outcome = "none";
-    if (!u_station.train)
+    if (!u_station.hold)
       return;
     wait_links(40000.0);
-    repeat (8)
+    release_seen();
+    repeat (2 * RELEASE_MARGIN_EDGES)
       @(posedge clk_ts);
-    u_station.train = 0;
-    train_from_ts.push_back(u_station.train_first);
-    train_to_ts.push_back(u_station.train_last);
-    note($sformatf("ts strobes at %0d edges through the release", u_station.train_edges));
+    u_station.hold = 0;
+    note($sformatf("ts strobe high at %0d edges through the release, the last at %h",
+                   u_station.hold_edges, u_station.hold_last));
     outcome = "ts strobe at every edge through the release";
   endtask
 
@@ -2327,15 +2337,17 @@ module tsavorite_rge_tb;
       fail("padded frame after a pkt reset at a record boundary");
   endtask
 
-  // The strobes stay blocked for 16 us after the train, so that records whose
-  // receive times follow the release pair with its last strobes.
+  // The random strobes stay blocked for 16 us after the pulse through the
+  // release, so that records whose receive times follow it pair with its
+  // epoch.
   task automatic reset_time_domain();
     logic [31:0] previous;
     string access;
-    int unsigned paired = records_train_paired;
+    int window;
     note("ts reset");
     reset_status(DOM_TS, previous);
     time_window_open();
+    window = clear_start_ts.size() - 1;
     #(random_real(0.0, 2000.0));
     u_ring.write_ok(reg_reset(DOM_TS, 1), RESET_KEY);
     train_start();
@@ -2346,14 +2358,11 @@ module tsavorite_rge_tb;
                    RESET_MIN_CYCLES, access));
     #1000.0;
     time_window_close();
-    if (first_access) begin
+    if (access != "none") begin
       strobe_blocked = 1;
       #16000.0;
       strobe_blocked = 0;
-      note($sformatf("records paired with the strobes through the release: %0d",
-                     records_train_paired - paired));
-      if (records_train_paired == paired)
-        fail("no record paired with the strobes through the ts release");
+      report_release(window, "release");
     end
   endtask
 
@@ -3523,6 +3532,229 @@ module tsavorite_rge_tb;
     case_end(13, 1);
   endtask
 
+  // strobe cases: transmit-epoch pulses placed around the receive time of a
+  // coming record, which must pair with the pulse's one epoch
+
+  localparam real STROBE_PAUSE_NS = 100.0;
+  localparam real STROBE_LOSS_NS = 400.0;
+  int strobe_errors;
+
+  function automatic void strobe_case_start(string name, string text);
+    strobe_errors = errors;
+    note($sformatf("strobe case %s: %s", name, text));
+  endfunction
+
+  function automatic void strobe_case_end(string name);
+    if (errors == strobe_errors)
+      note($sformatf("strobe case %s: pass", name));
+    else
+      note($sformatf("strobe case %s: ERROR, %0d errors", name, errors - strobe_errors));
+  endfunction
+
+  // receive time of sample n of a running session, also before its packet is built
+  function automatic longint unsigned receive_ahead(int k, int unsigned n);
+    int unsigned first = (n / packet_size[k]) * packet_size[k];
+    longint unsigned period = {40'h0, sample_period()};
+    longint unsigned offset = longint'(n) - longint'(first);
+    return session_t0[k] + ((period * longint'(first)) >> 20) + ((period * offset) >> 20);
+  endfunction
+
+  // the coming record with the earliest receive time at least lead ticks ahead
+  function automatic bit strobe_target(longint unsigned lead, output int channel,
+                                       output int unsigned index,
+                                       output longint unsigned receive);
+    channel = -1;
+    index = 0;
+    receive = 0;
+    for (int k = 0; k < int'(channels); k++) begin
+      if (!stream_on[k] || !session_t0_set[k])
+        continue;
+      for (int i = int'(record_next[k]); i < int'(record_count[k]); i++) begin
+        int unsigned n = expected[k][9 * i + 8];
+        longint unsigned r;
+        if (n >= sample_limit[k])
+          break;
+        r = receive_ahead(k, n);
+        if (r < ts_now + lead)
+          continue;
+        if (channel < 0 || r < receive) begin
+          channel = k;
+          index = i;
+          receive = r;
+        end
+        break;
+      end
+    end
+    return channel >= 0;
+  endfunction
+
+  // Play levels from start_before ticks ahead of a coming record's receive
+  // time, with clk_ts paused after the high edge pause_edge of them if it is
+  // 0 or more. The record must pair with the epoch epoch_before ticks ahead
+  // of its receive time, and latch later than latch_after ticks after it.
+  task automatic strobe_pattern(string name, string text, bit levels [$], int start_before,
+                                int epoch_before, int latch_after, int pause_edge);
+    int k;
+    int unsigned index;
+    longint unsigned receive;
+    longint unsigned epoch;
+    int key;
+    realtime deadline;
+    if (!pulse_case_on(name))
+      return;
+    strobe_case_start(name, text);
+    if (!strobe_target(longint'(start_before) + 40, k, index, receive)) begin
+      fail($sformatf("strobe case %s: no coming record to aim at", name));
+      strobe_case_end(name);
+      return;
+    end
+    epoch = receive - longint'(epoch_before);
+    note($sformatf("strobe case %s: channel %0d record %0d, receive time %h, pattern from %h",
+                   name, k, index, receive, receive - longint'(start_before)));
+    u_station.script_from = receive - longint'(start_before);
+    u_station.script_level = levels;
+
+    // pause after one high edge of the pattern
+    if (pause_edge >= 0) begin
+      while (ts_now < u_station.script_from + longint'(pause_edge))
+        @(posedge clk_ts);
+      note($sformatf("strobe case %s: clk_ts paused for %.0f ns after the edge at %h", name,
+                     STROBE_PAUSE_NS, ts_now));
+      u_clk_ts.stop(STROBE_PAUSE_NS - 12.5);
+    end
+
+    // the record must pair with the pulse's first edge
+    deadline = $realtime + real'(receive - ts_now) * 25.0 + 200000.0;
+    while (record_next[k] <= index && $realtime < deadline)
+      #200.0;
+    key = k * MAX_RECORDS + int'(index);
+    if (record_next[k] <= index)
+      fail($sformatf("strobe case %s: channel %0d record %0d not received", name, k, index));
+    else if (!record_epoch.exists(key) || record_epoch[key] != epoch)
+      fail($sformatf("strobe case %s: channel %0d record %0d paired with %h, not the epoch at %h",
+                     name, k, index, record_epoch.exists(key) ? record_epoch[key] : 64'h0,
+                     epoch));
+    else if (record_latch[key] <= receive + longint'(latch_after))
+      fail($sformatf("strobe case %s: latch %h not after the pattern", name, record_latch[key]));
+    strobe_case_end(name);
+  endtask
+
+  // Hold the strobe high through a clk_ts loss (cut set: rising two edges
+  // before the stop) or from the first edge after it, until the time domain
+  // is seen released and 16 edges more. Records whose receive times follow
+  // the pulse must pair with its one epoch at the first edge after the
+  // release.
+  task automatic strobe_release(string name, string text, bit cut);
+    int window;
+    logic [31:0] data;
+    realtime deadline;
+    longint unsigned last;
+    if (!pulse_case_on(name))
+      return;
+    strobe_case_start(name, text);
+    @(negedge clk_ts);
+    if (cut) begin
+      u_station.hold = 1;
+      repeat (2)
+        @(posedge clk_ts);
+      note($sformatf("strobe case %s: strobe high from %h", name, ts_now - 1));
+    end
+    time_window_open();
+    window = clear_start_ts.size() - 1;
+    fork
+      u_clk_ts.stop(STROBE_LOSS_NS - 12.5);
+    join_none
+    wait (u_clk_ts.stopped);
+    u_station.hold_edges = 0;
+    u_station.hold = 1;
+    wait (!u_clk_ts.stopped);
+    note($sformatf("strobe case %s: clk_ts back after %.1f ns, strobe high at %h", name,
+                   u_clk_ts.last_gap_ns, ts_now));
+
+    // release, then 16 more edges
+    deadline = $realtime + 20000.0;
+    do
+      u_ring.read_ok(REG_LINK_STATUS, data);
+    while ((data[4] || !data[2]) && $realtime < deadline);
+    if (data[4] || !data[2])
+      fail($sformatf("strobe case %s: LINK_STATUS stays %h after clk_ts returned", name, data));
+    release_seen();
+    repeat (2 * RELEASE_MARGIN_EDGES)
+      @(posedge clk_ts);
+    u_station.hold = 0;
+    last = u_station.hold_last;
+    note($sformatf("strobe case %s: strobe high at %0d edges after the return, the last at %h",
+                   name, u_station.hold_edges, last));
+    #1000.0;
+    time_window_close();
+    strobe_blocked = 1;
+
+    // wait for a record whose receive time follows the pulse
+    deadline = $realtime + 300000.0;
+    while (receive_latest <= last && $realtime < deadline)
+      #500.0;
+    if (receive_latest <= last)
+      fail($sformatf("strobe case %s: no record with a receive time after %h", name, last));
+    report_release(window, name);
+    strobe_case_end(name);
+  endtask
+
+  // The cases run on fresh sessions, whose receive times trail the station
+  // time by little, so that a coming record is soon found and received.
+  task automatic strobe_cases();
+    bit levels [$];
+    bit any = 0;
+    for (int i = 4; i < PULSE_CASES; i++)
+      any = any | pulse_case_on(PULSE_CASE_NAMES[i]);
+    if (!any)
+      return;
+    u_ring.write_ok(REG_CH_ENABLE, 32'h0);
+    #1000.0;
+    enable_and_start(all_channels(), all_channels());
+    strobe_blocked = 1;
+    for (int k = 0; k < int'(channels); k++)
+      while (record_next[k] < 1)
+        #500.0;
+
+    // one pulse of each length, ending two ticks before the receive time; a
+    // four-cycle pulse after the receive time follows the one-cycle pulse
+    levels = '{1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1};
+    strobe_pattern("length1", "a one-cycle strobe, then a four-cycle strobe between receive time and latch",
+                   levels, 2, 2, 11, -1);
+    for (int cycles = 2; cycles <= 4; cycles++) begin
+      levels.delete();
+      repeat (cycles)
+        levels.push_back(1);
+      strobe_pattern($sformatf("length%0d", cycles),
+                     $sformatf("a strobe of %0d cycles before the receive time", cycles), levels,
+                     cycles + 1, cycles + 1, 0, -1);
+    end
+
+    // two pulses one low cycle apart
+    levels = '{1, 1, 1, 0, 1, 1};
+    strobe_pattern("apart", "strobes of three and two cycles, one low cycle apart", levels, 7, 3,
+                   0, -1);
+
+    // a pulse across a clk_ts pause
+    levels = '{1, 1, 1, 1};
+    strobe_pattern("ts_pause", "a strobe high on both sides of a 100 ns clk_ts pause", levels, 24,
+                   24, 0, 1);
+
+    // pulses through a clk_ts loss
+    strobe_release("ts_loss", "a strobe high through a 400 ns clk_ts loss and the release", 1);
+    strobe_release("ts_restart", "a strobe that rises at the first clk_ts edge after a 400 ns loss",
+                   0);
+    strobe_blocked = 0;
+
+    // end every stream at its next packet, with every record in
+    for (int k = 0; k < int'(channels); k++)
+      sample_limit[k] = next_sample[k];
+    wait_streams(60000.0, "strobe cases");
+    #5000.0;
+    for (int k = 0; k < int'(channels); k++)
+      close_session(k);
+  endtask
+
   // Two packets per stream and turn leave a second packet of one channel
   // waiting in the ingress storage, so a drain can outlast a 300 ns loss.
   task automatic run_link_cases();
@@ -3560,6 +3792,8 @@ module tsavorite_rge_tb;
     expect_counters(0, 0, 0);
     u_ring.read_expect(REG_RECORD_DROPS, 0, 32'hFFFF, "RECORD_DROPS");
     check_issued(20000.0);
+    strobe_cases();
+    u_ring.read_expect(REG_RECORD_DROPS, 0, 32'hFFFF, "RECORD_DROPS after the strobe cases");
     finish_run();
   endtask
 
@@ -3576,7 +3810,13 @@ module tsavorite_rge_tb;
     if (!$value$plusargs("cases=%s", case_dir))
       case_dir = "tests/cases";
     void'($value$plusargs("first_access=%d", first_access));
+    void'($value$plusargs("pulse_case=%s", pulse_case));
     seed_random(seed);
+    if (!pulse_case_known())
+      fail($sformatf("unknown strobe case %s", pulse_case));
+    u_station.pulse_longest = pulse_case_on("random") ? 4 : 1;
+    if (u_station.pulse_longest > 1)
+      note("strobe case random: ts_tx_epoch pulses of 1 to 4 cycles, 1 to 3 us apart");
     note($sformatf("test %s, seed %0d, clk_core period %.3f ns", test_name, seed,
                    core_period_ns));
     case (test_name)
