Core registers after a core reset, and a reset in frame 255

reset_phase misses a period and overflows the ingress FIFO, then resets the
core and reads EGRESS_MISSED and INGRESS_DROPS in the first transfers that
the core accepts. The model clears both counts at a core reset and counts
nothing while the FIFO side is in reset, so every read has one value.

--- a/tb/roe_analyzer_tb.sv
+++ b/tb/roe_analyzer_tb.sv
@@ -372,6 +372,9 @@
   realtime mac_maybe_to = -1;
   int packets_sent = 0;
 
+  // packets of an ingress burst, by id
+  bit burst_packets[int];
+
   function automatic realtime packet_duration(roe_packet packet);
     return real'(packet.beat_count() + (packet.pause_after_beat >= 0 ? packet.pause_cycles : 0)) * MAC_PERIOD;
   endfunction
@@ -400,6 +403,10 @@
         mac_maybe_kind = 3;
       end
       else if (candidate.send_in_reset) go = 1;
+      else if (burst_packets.exists(candidate.id)) begin
+        go = 1;
+        mac_maybe_kind = 5;
+      end
       else if (candidate.race_advance) begin
         go = 1;
         mac_maybe_kind = 4;
@@ -1339,6 +1346,9 @@
     assert_cpri_reset();
     #50;
     check_status();
+
+    // read EGRESS_MISSED, which the cpri reset clears
+    check_exact(EGRESS_MISSED_ADDRESS, value);
     note("audit: window and link counters");
     for (int n = 0; n < 8; n++) begin
       for (int k = 0; k < 4; k++) check_counter(window_count_address(n, k), 32);
@@ -1665,8 +1675,8 @@
                    $realtime - 40.0, packet.id, packet.start_time - MAC_LOW));
   endtask
 
-  // Frames that start while the core holds the ingress FIFO in reset are dropped
-  // whole and counted by the mac domain, which a core reset leaves alone.
+  // Frames that start while a core reset holds the ingress FIFO's write side in
+  // reset are dropped whole and not counted, and the reset clears INGRESS_DROPS.
   task automatic core_reset_with_frames(int frames);
     roe_packet packet;
     drain_ingress();
@@ -1685,7 +1695,7 @@
     release_core_reset();
     wait_periods(1);
     check_counter(INGRESS_DROPS_ADDRESS, 16);
-    note("core reset: frames during it counted as ingress drops");
+    note("core reset: frames during it dropped and not counted");
   endtask
 
   task automatic cpri_reset_first_access(realtime length);
@@ -2222,7 +2232,6 @@
     core_reset_first_access(MINIMUM_RESET);
     recover("a core reset");
 
-    // Use an odd count above 64, so that a fault in bit 0 or bit 6 of the count shows.
     note("core reset with 73 one-beat frames arriving during it");
     core_reset_with_frames(73);
     recover("a core reset with frames");
@@ -2334,17 +2343,13 @@
     recover("a core reset across a tod_sync");
   endtask
 
-  // Compare EGRESS_MISSED with the model's count since the last core reset.
-  // Whether a core reset clears the count is left open, so the value read may
-  // be that count alone or that count added to the value read before the reset.
-  task automatic check_missed_after_reset(int frame, realtime offset, bit [31:0] missed_before,
-                                          output bit [31:0] value);
+  // Compare EGRESS_MISSED with the model's count since the last core reset
+  task automatic check_missed_after_reset(int frame, realtime offset);
+    bit [31:0] value;
     longint unsigned low;
     longint unsigned high;
-    bit [15:0] kept;
-    bit [15:0] cleared;
 
-    // read the count and the model's range
+    // read the count and the model's value
     read_register(EGRESS_MISSED_ADDRESS, value);
     model.expected_range(EGRESS_MISSED_ADDRESS, low, high);
     if (low != high) begin
@@ -2352,19 +2357,10 @@
                      frame, low, high));
       return;
     end
-
-    // compare with the count kept or cleared
-    kept = 16'(missed_before + low);
-    cleared = 16'(low);
-    if (value[15:0] != kept && value[15:0] != cleared) begin
-      if (kept == cleared)
-        fail($sformatf("EGRESS_MISSED is %0d after the core reset %0.0f ns into frame %0d (b mod 16 = %0d), expected %0d",
-                       value[15:0], offset, frame, frame % 16, kept));
-      else
-        fail($sformatf("EGRESS_MISSED is %0d after the core reset %0.0f ns into frame %0d (b mod 16 = %0d), expected %0d or %0d",
-                       value[15:0], offset, frame, frame % 16, kept, cleared));
-    end
-    else note($sformatf("EGRESS_MISSED is %0d after the core reset in frame %0d, expected %0d", value[15:0], frame, kept));
+    if (value[15:0] != 16'(low))
+      fail($sformatf("EGRESS_MISSED is %0d after the core reset %0.0f ns into frame %0d (b mod 16 = %0d), expected %0d",
+                     value[15:0], offset, frame, frame % 16, low));
+    else note($sformatf("EGRESS_MISSED is %0d after the core reset in frame %0d, expected %0d", value[15:0], frame, low));
   endtask
 
   // Reset the core 100 ns into a basic frame of every b mod 16. The core surely
@@ -2372,22 +2368,18 @@
   // period's first word reaches the egress FIFO in time. No period may then be
   // counted missed, including one with b mod 16 = 0.
   task automatic core_reset_each_frame();
-    bit [31:0] missed_before;
-    bit [31:0] missed_after;
     int frame;
     realtime offset = 100.0;
-
-    // read the count left by the earlier steps
     note($sformatf("core resets %0.0f ns into basic frames of every b mod 16", offset));
-    read_register(EGRESS_MISSED_ADDRESS, missed_before);
-    note($sformatf("EGRESS_MISSED is %0d before the resets", missed_before[15:0]));
 
     for (int i = 0; i < 16; i++) begin
       int residue;
-      residue = (14 + i) % 16;
+      residue = (1 + i) % 16;
 
-      // wait for a frame with this b mod 16
-      while ((bench_frame + 1) % 16 != residue) @(period_tick);
+      // Wait for a frame with this b mod 16. The reset with b mod 16 = 15 waits
+      // for frame 255, so that the frame number wraps to 0 right after it.
+      if (residue == 15) while (bench_frame != 254) @(period_tick);
+      else while ((bench_frame + 1) % 16 != residue) @(period_tick);
       wait_period_phase(offset);
       frame = bench_frame;
       note($sformatf("core reset %0.0f ns into frame %0d (b mod 16 = %0d)", offset, frame, frame % 16));
@@ -2405,11 +2397,363 @@
       // recover, then compare the count
       wait_periods(3);
       recover("a core reset");
-      check_missed_after_reset(frame, offset, missed_before, missed_after);
-      missed_before = missed_after;
+      check_missed_after_reset(frame, offset);
     end
   endtask
 
+  // ------------------------------------------------------------------
+  // Core registers after a core reset
+
+  // Longest time from a read's call to the core's sampling of the register
+  localparam realtime READ_SPAN = 32.0;
+
+  // Packets in one ingress burst. The FIFO fills after about 120 of them.
+  localparam int BURST_PACKETS = 192;
+
+  function automatic string core_register_name(int address);
+    if (address == 'h4) return "STATUS";
+    if (address >= 'h100 && address < 'h180)
+      return $sformatf("WINDOW_COUNT[%0d][%0d]", (address - 'h100) / 16, (address % 16) / 4);
+    if (address >= 'h180 && address < 'h1A0) return $sformatf("ACCEPTED[%0d]", (address - 'h180) / 4);
+    if (address >= 'h1A0 && address < 'h1B8) return $sformatf("DROPS[%0d]", (address - 'h1A0) / 4);
+    if (address == INGRESS_DROPS_ADDRESS) return "INGRESS_DROPS";
+    if (address == EGRESS_MISSED_ADDRESS) return "EGRESS_MISSED";
+    if (address == PROTOCOL_ERRORS_ADDRESS) return "PROTOCOL_ERRORS";
+    if (address >= 'h200 && address < 'h280)
+      return $sformatf("LINK_COUNT[%0d][%0d]", (address - 'h200) / 16, (address % 16) / 4);
+    if (address >= 'h300 && address < 'h380) return $sformatf("HISTOGRAM[%0d]", (address - 'h300) / 4);
+    return $sformatf("register 0x%04h", address);
+  endfunction
+
+  // Every core register, EGRESS_MISSED and INGRESS_DROPS first
+  function automatic void core_registers(output int addresses[$]);
+    addresses = {EGRESS_MISSED_ADDRESS, INGRESS_DROPS_ADDRESS, 'h4};
+    for (int n = 0; n < 8; n++)
+      for (int k = 0; k < 4; k++) addresses.push_back(window_count_address(n, k));
+    for (int n = 0; n < 8; n++) addresses.push_back(accepted_address(n));
+    for (int k = 0; k < 6; k++) addresses.push_back(drops_address(k));
+    addresses.push_back(PROTOCOL_ERRORS_ADDRESS);
+    for (int n = 0; n < 8; n++)
+      for (int k = 0; k < 3; k++) addresses.push_back(link_count_address(n, k));
+    for (int i = 0; i < 32; i++) addresses.push_back(histogram_address(i));
+  endfunction
+
+  // The model's one value of a core register, where a range fails
+  function automatic bit model_value(int address, output bit [31:0] value, output bit [31:0] mask);
+    longint unsigned low;
+    longint unsigned high;
+    if (address == 'h4) begin
+      value = 32'(model.status_expected());
+      mask = 32'h1FF;
+      return 1;
+    end
+    mask = (address == INGRESS_DROPS_ADDRESS || address == EGRESS_MISSED_ADDRESS) ? 32'hFFFF : 32'hFFFF_FFFF;
+    model.expected_range(address, low, high);
+    value = 32'(low);
+    if (low != high) begin
+      fail($sformatf("%s: model expects %0d to %0d, not one value", core_register_name(address), low, high));
+      return 0;
+    end
+    return 1;
+  endfunction
+
+  task automatic check_exact(int address, output bit [31:0] value);
+    bit [31:0] expected;
+    bit [31:0] mask;
+    read_register(address, value);
+    if (!model_value(address, expected, mask)) return;
+    value = value & mask;
+    if (value != (expected & mask))
+      fail($sformatf("%s is %0d, model expects %0d", core_register_name(address), value, expected & mask));
+  endtask
+
+  // Time after a period start by which the design has made the updates that
+  // the model made at it. The counts of an unlocked flow do not move then.
+  function automatic realtime settle_time(int address);
+    if (address == 'h4) return EVENT_DELAY_MAX + 5.0;
+    if (address == EGRESS_MISSED_ADDRESS) return real'(MISS_CYCLE_LAST) * CPRI_PERIOD + 5.0;
+    if (address >= 'h100 && address < 'h180) begin
+      if (!model.window[(address - 'h100) / 16].locked) return 0.0;
+      return link_finish_latest((address - 'h100) / 16) + 5.0;
+    end
+    if (address >= 'h200 && address < 'h280) return link_finish_latest((address - 'h200) / 16) + 5.0;
+    return 0.0;
+  endfunction
+
+  // Wait for a phase of the period in which a read of this register meets no update
+  task automatic wait_settled(int address);
+    realtime settle;
+    realtime phase;
+    settle = settle_time(address);
+    forever begin
+      phase = $realtime - last_start_time;
+      if (phase + READ_SPAN >= BASIC_FRAME) @(period_tick);
+      else if (phase < settle) #(settle - phase + 0.01);
+      else break;
+    end
+  endtask
+
+  // Drive a read with its address phase at the coming fab edge and wait for its
+  // response. The caller holds the bus and stands at a falling fab edge.
+  task automatic ahb_read_now(int address, output bit [31:0] value, output bit error);
+    int waits;
+    ahb_hsel = 1;
+    ahb_htrans = 2'b10;
+    ahb_hwrite = 0;
+    ahb_haddr = 16'(address);
+    ahb_hsize = 3'd2;
+    @(posedge fab_clk);
+    ahb_drive(ahb_idle_request(0));
+    waits = 0;
+    forever begin
+      @(negedge fab_clk);
+      value = ahb_hrdata;
+      error = ahb_hresp;
+      if (ahb_hreadyout) break;
+      waits++;
+      if (waits > 20) begin
+        fail($sformatf("read of %s after a core reset hangs", core_register_name(address)));
+        break;
+      end
+    end
+  endtask
+
+  // Reset the core alone for the minimum length, offset ns into a period, and
+  // read EGRESS_MISSED and INGRESS_DROPS in the first two transfers that the
+  // core accepts after it. The first read is sent in the first fab cycle after
+  // the release and sent again while it gets ERROR.
+  task automatic core_reset_first_reads(realtime offset, output bit [31:0] missed, output bit [31:0] drops);
+    bit error;
+    int refused;
+    realtime released;
+    wait_period_phase(offset);
+    @(negedge fab_clk);
+    ahb_lock.get(1);
+    assert_core_reset();
+    #(MINIMUM_RESET - 2.0);
+    @(negedge fab_clk);
+    release_core_reset();
+    released = $realtime;
+    hold_traffic($realtime + 1.0e6);
+
+    // read until the core accepts
+    refused = 0;
+    forever begin
+      ahb_read_now(EGRESS_MISSED_ADDRESS, missed, error);
+      if (!error) break;
+      refused++;
+      if (refused == 4) begin
+        fail($sformatf("core reads still get ERROR %0.0f ns after the core reset", $realtime - released));
+        break;
+      end
+    end
+    note($sformatf("first core read accepted %0.0f ns after the release, %0d refused before it",
+                   $realtime - released, refused));
+
+    // read INGRESS_DROPS in the next transfer
+    ahb_read_now(INGRESS_DROPS_ADDRESS, drops, error);
+    if (error) fail("second core read after the core reset got ERROR");
+    @(posedge fab_clk);
+    ahb_lock.put(1);
+  endtask
+
+  // Reset the core from 58 ns before a period start to 6 ns after it. The
+  // core never takes that period, and the egress read side leaves its own reset
+  // about 20 ns after the release, before the period's seek at cycle 9, so the
+  // period is counted missed.
+  task automatic core_reset_across_start();
+    wait_period_phase(BASIC_FRAME - 58.0);
+    assert_core_reset();
+    @(period_tick);
+    #6.0;
+    release_core_reset();
+  endtask
+
+  // Send data packets back to back, faster than the parser takes them, until
+  // the ingress FIFO fills and drops some whole. Each packet lies 3 to 15
+  // places into its flow's window when it is queued, so that a backlog of a
+  // period in the FIFO still leaves its ACCEPT and COMMIT ahead of its ADVANCE.
+  // The east checker learns from each frame whether its packet was dropped.
+  task automatic ingress_burst(int packets);
+    bit [15:0] next_sequence[8];
+    int sent;
+    int n;
+    int full_flows;
+    hold_traffic($realtime + 1.0e6);
+    wait_periods(largest_lead() + 2);
+    for (int k = 0; k < 8; k++) begin
+      if (!model.window[k].locked) fail($sformatf("flow %0d is not locked before the ingress burst", k));
+      next_sequence[k] = model.window[k].base + 16'd3;
+    end
+    note($sformatf("burst of %0d data packets back to back", packets));
+    sent = 0;
+    n = 0;
+    full_flows = 0;
+    while (sent < packets) begin
+      int distance;
+      roe_packet packet;
+
+      // keep one packet queued behind the one on the bus
+      while (mac_queue.size() > 0) @(negedge mac_clk);
+
+      // skip a flow whose window is full, and wait a period when all are
+      distance = int'($signed(16'(next_sequence[n] - model.window[n].base)));
+      if (distance > 15) begin
+        n = (n + 1) % 8;
+        full_flows++;
+        if (full_flows == 8) begin
+          @(period_tick);
+          full_flows = 0;
+        end
+        continue;
+      end
+      full_flows = 0;
+
+      packet = make_data(source, n, flow_wire_id[n], model.data_subtype, {flow_sequence[n][31:16], next_sequence[n]},
+                         32'(tod_at_cycle(last_start_cycle + FRAME_CYCLES * distance)) + 130);
+      burst_packets[packet.id] = 1;
+      queue_packet(packet, $realtime);
+      next_sequence[n]++;
+      sent++;
+      n = (n + 1) % 8;
+    end
+    while (mac_queue.size() > 0 || mac_current != null) @(negedge mac_clk);
+
+    // wait until the last packet's frame has left the east port
+    wait_periods(18);
+  endtask
+
+  // Make a missed period and ingress drops, reset the core, read every core
+  // register, then see both counts start again from 0.
+  task automatic core_reset_clears_registers();
+    int addresses[$];
+    int pending[$];
+    bit [31:0] value;
+    bit [31:0] missed;
+    bit [31:0] drops;
+    bit [31:0] expected;
+    bit [31:0] mask;
+    int nonzero;
+    roe_packet packet;
+
+    // miss a period
+    note("core reset from 58 ns before a period start to 6 ns after it");
+    core_reset_across_start();
+    wait_periods(3);
+    recover("a core reset across a period start");
+    check_exact(EGRESS_MISSED_ADDRESS, value);
+    note($sformatf("EGRESS_MISSED is %0d", value));
+    if (value == 0) fail("no period was counted missed after a core reset across a period start");
+
+    // drop packets at the ingress FIFO
+    ingress_burst(BURST_PACKETS);
+    check_exact(INGRESS_DROPS_ADDRESS, value);
+    note($sformatf("INGRESS_DROPS is %0d after the burst", value));
+    if (value == 0) fail("no packet of the burst was dropped at the ingress FIFO");
+
+    // send one packet of each header fault
+    packet = make_data(source, 0, flow_wire_id[0], model.data_subtype, 32'h1234, 32'h0);
+    packet.ethertype = 16'h0800;
+    queue_packet(packet, $realtime);
+    packet = make_data(source, 1, flow_wire_id[1], 8'h33, 32'h1234, 32'h0);
+    queue_packet(packet, $realtime);
+    packet = make_data(source, 2, 8'h77, model.data_subtype, 32'h1234, 32'h0);
+    queue_packet(packet, $realtime);
+    packet = make_data(source, 3, flow_wire_id[3], model.data_subtype, 32'h1234, 32'h0);
+    packet.length = 200;
+    queue_packet(packet, $realtime);
+    wait_periods(2);
+
+    // count the registers that the model holds non-zero
+    core_registers(addresses);
+    nonzero = 0;
+    foreach (addresses[i]) begin
+      longint unsigned low;
+      longint unsigned high;
+      model.expected_range(addresses[i], low, high);
+      if (low != 0 || (addresses[i] == 'h4 && model.status_expected() != 0)) nonzero++;
+    end
+    note($sformatf("%0d of %0d core registers are non-zero before the core reset", nonzero, addresses.size()));
+
+    // The reset ends 164 to 168 ns into a period, and the first two reads end
+    // within about 60 ns, before the next period event, with traffic held.
+    // Nothing that the model knows of can change either count before the reads.
+    note("core reset 100 ns into a period, EGRESS_MISSED and INGRESS_DROPS read first");
+    core_reset_first_reads(100.0, missed, drops);
+    if (model_value(EGRESS_MISSED_ADDRESS, expected, mask) && (missed & mask) != expected)
+      fail($sformatf("EGRESS_MISSED is %0d in the first transfer after the core reset, expected %0d", missed & mask,
+                     expected));
+    if (model_value(INGRESS_DROPS_ADDRESS, expected, mask) && (drops & mask) != expected)
+      fail($sformatf("INGRESS_DROPS is %0d in the second transfer after the core reset, expected %0d", drops & mask,
+                     expected));
+
+    // Period events go on during the other reads and move STATUS and the link
+    // counters, so each read is compared with the model at a phase where the
+    // design has made the model's latest update and not yet the next. The
+    // registers are taken in any order that keeps to this.
+    pending = addresses[2:addresses.size() - 1];
+    nonzero = 0;
+    while (pending.size() > 0) begin
+      realtime phase;
+      realtime soonest;
+      int pick;
+      phase = $realtime - last_start_time;
+      pick = -1;
+      soonest = BASIC_FRAME;
+      foreach (pending[i]) begin
+        if (settle_time(pending[i]) <= phase) begin
+          pick = i;
+          break;
+        end
+        if (settle_time(pending[i]) < soonest) soonest = settle_time(pending[i]);
+      end
+      if (phase + READ_SPAN >= BASIC_FRAME) @(period_tick);
+      else if (pick < 0) #(soonest - phase + 0.01);
+      else begin
+        check_exact(pending[pick], value);
+        if (value != 0) nonzero++;
+        pending.delete(pick);
+      end
+    end
+
+    // read both counts again some periods later
+    for (int i = 0; i < 2; i++) begin
+      wait_settled(addresses[i]);
+      check_exact(addresses[i], value);
+    end
+    note($sformatf("%0d core registers read after the core reset, %0d non-zero as the model counted", addresses.size(),
+                   nonzero));
+    traffic_hold_until = $realtime;
+    control_hold_until = $realtime;
+    recover("the core reset");
+
+    // drop packets again, counted from 0
+    ingress_burst(BURST_PACKETS);
+    check_exact(INGRESS_DROPS_ADDRESS, value);
+    note($sformatf("INGRESS_DROPS is %0d after the next burst", value));
+    if (value == 0) fail("no packet of the second burst was dropped at the ingress FIFO");
+    check_exact(EGRESS_MISSED_ADDRESS, value);
+
+    // read INGRESS_DROPS during a mac reset alone
+    note("mac reset alone with INGRESS_DROPS read during it");
+    assert_mac_reset();
+    #10.0;
+    check_exact(INGRESS_DROPS_ADDRESS, value);
+    if ($realtime - mac_reset_time < MINIMUM_RESET) #(MINIMUM_RESET - ($realtime - mac_reset_time));
+    release_mac_reset();
+
+    // miss a period again, counted from 0
+    note("core reset across a period start, with EGRESS_MISSED counted from 0");
+    core_reset_across_start();
+    wait_periods(3);
+    wait_settled(EGRESS_MISSED_ADDRESS);
+    check_exact(EGRESS_MISSED_ADDRESS, value);
+    note($sformatf("EGRESS_MISSED is %0d", value));
+    if (value == 0) fail("no period was counted missed after the second core reset across a period start");
+    check_exact(INGRESS_DROPS_ADDRESS, value);
+    recover("a core reset across a period start");
+  endtask
+
   task automatic test_reset_phase();
     realtime phases[6] = '{0.0, 23.0, 71.0, 133.0, 197.0, 251.0};
     start_bench(MINIMUM_RESET);
@@ -2436,6 +2780,7 @@
       recover("a cpri reset");
     end
     core_reset_each_frame();
+    core_reset_clears_registers();
     audit(0);
   endtask
 
--- a/tb/roe_model_pkg.sv
+++ b/tb/roe_model_pkg.sv
@@ -18,6 +18,18 @@
   localparam real EVENT_DELAY_MAX = 30.0;
   localparam real RESET_RELEASE_DELAY = 12.0;
 
+  // ACCEPT of a packet that waits behind a full ingress FIFO
+  localparam real BURST_ACCEPT_DELAY_MAX = 400.0;
+
+  // Missed periods in cpri_clk cycles of 4.069 ns. A period's miss is taken as
+  // counted between its seek at cycle 9 (D - 3) and cycle 14, and the egress
+  // read side's own reset ends 4 to 5 cycles after a reset input rises.
+  localparam real CPRI_CYCLE = 4.069;
+  localparam int MISS_CYCLE_FIRST = 9;
+  localparam int MISS_CYCLE_LAST = 14;
+  localparam int FIFO_RELEASE_FIRST = 4;
+  localparam int FIFO_RELEASE_LAST = 5;
+
   localparam int LOCK_OUT_OF_WINDOW = 4167;
   localparam int HYPERFRAME_CYCLES = 16384;
 
@@ -211,6 +223,9 @@
     longint unsigned histogram_total_low;
     longint unsigned histogram_total_high;
 
+    // starts of periods that began while the core was in reset
+    realtime missed_in_reset[$];
+
     // flows whose ACCEPT may be sent twice after a RETRY
     bit [7:0] retry_flows;
 
@@ -350,22 +365,33 @@
       power_known = 0;
     endfunction
 
-    // The ingress drop counter lives in the mac domain, so a core reset keeps it.
+    // A core reset clears every core register, INGRESS_DROPS and EGRESS_MISSED included.
     function void core_reset(realtime now);
-      longint unsigned drops_low;
-      longint unsigned drops_high;
       playing_record = null;
       core_in_reset = 1;
       core_reset_time = now;
       if (power_history_known.exists(hyperframe_index)) power_history_known[hyperframe_index] = 0;
-      expected_range(INGRESS_DROPS_ADDRESS, drops_low, drops_high);
       reset_core_state();
-      count(INGRESS_DROPS_ADDRESS, int'(drops_low), int'(drops_high) + 2);
+      missed_in_reset.delete();
     endfunction
 
     function void core_release(realtime now);
       core_in_reset = 0;
       core_release_time = now;
+      foreach (missed_in_reset[i]) count_missed_in_reset(missed_in_reset[i], now);
+      missed_in_reset.delete();
+    endfunction
+
+    // A period that starts while the core is in reset never gets its first
+    // word. Its seek counts it only if the egress read side has left its own
+    // reset by then, and that reset ends 4 to 5 cpri_clk cycles after the release.
+    function void count_missed_in_reset(realtime start, realtime release_time);
+      realtime free_early;
+      realtime free_late;
+      free_early = release_time + real'(FIFO_RELEASE_FIRST) * CPRI_CYCLE;
+      free_late = release_time + real'(FIFO_RELEASE_LAST) * CPRI_CYCLE + 0.2;
+      if (free_late < start + real'(MISS_CYCLE_FIRST) * CPRI_CYCLE) count(EGRESS_MISSED_ADDRESS, 1, 1);
+      else if (free_early < start + real'(MISS_CYCLE_LAST) * CPRI_CYCLE) count(EGRESS_MISSED_ADDRESS, 0, 1);
     endfunction
 
     function void unlock_all();
@@ -398,9 +424,13 @@
       playing_record = null;
     endfunction
 
+    // A cpri reset clears EGRESS_MISSED as well.
     function void cpri_reset(realtime now);
       cut_playout(now);
       cpri_in_reset = 1;
+      count_low[EGRESS_MISSED_ADDRESS] = 0;
+      count_high[EGRESS_MISSED_ADDRESS] = 0;
+      missed_in_reset.delete();
       have_sync = 0;
       have_start = 0;
       have_previous = 0;
@@ -671,14 +701,15 @@
     endfunction
 
     // histogram sample for an ACCEPT that may land anywhere in [start + min, start + max]
-    function void histogram_sample(roe_packet packet, realtime start, bit certain);
+    function void histogram_sample(roe_packet packet, realtime start, bit certain,
+                                   real delay_max = ACCEPT_DELAY_MAX);
       int low_bin;
       int high_bin;
       int shift_low;
       int shift_high;
       int lead_low;
       int lead_high;
-      lead_low = int'(packet.presentation - tod_at(start + ACCEPT_DELAY_MAX));
+      lead_low = int'(packet.presentation - tod_at(start + delay_max));
       lead_high = int'(packet.presentation - tod_at(start + ACCEPT_DELAY_MIN)) + int'(EVENT_DELAY_MAX);
       shift_low = hist_shift;
       shift_high = hist_shift;
@@ -714,7 +745,7 @@
 
     // ACCEPT at the first beat of a packet
     // maybe_kind: 0 definite, 1 taken or out of window, 2 taken or lost whole, 3 lost whole,
-    // 4 head packet against its ADVANCE
+    // 4 head packet against its ADVANCE, 5 taken or dropped whole by a full ingress FIFO
     function accept_result_e packet_start(roe_packet packet, realtime now, int maybe_kind);
       int cause;
       int flow;
@@ -731,12 +762,9 @@
       cause = header_drop_cause(packet);
       packet.start_time = now;
 
-      // Once the reset has reached the ingress FIFO, a frame that starts is dropped whole.
-      if (core_in_reset) begin
-        if (!mac_in_reset && now > core_reset_time + 20.0) count(INGRESS_DROPS_ADDRESS, 1, 1);
-        else count(INGRESS_DROPS_ADDRESS, 0, 1);
-        return REFUSED;
-      end
+      // A frame that starts while the ingress FIFO's write side is in reset is
+      // dropped whole and not counted.
+      if (core_in_reset) return REFUSED;
 
       // The head packet of a locked flow sent against that flow's ADVANCE. Taken
       // first, it is counted late there; taken after, the ADVANCE has counted the
@@ -760,7 +788,10 @@
       w = window[flow];
       sequence_low = packet.sequence_number[15:0];
       decision = decide(w, sequence_low, packet.presentation, last_start);
-      histogram_sample(packet, now, maybe_kind != 2);
+
+      // A burst packet waits behind the FIFO's backlog, or never reaches the parser.
+      if (maybe_kind == 5) histogram_sample(packet, now, 0, BURST_ACCEPT_DELAY_MAX);
+      else histogram_sample(packet, now, maybe_kind != 2);
 
       if (maybe_kind == 2 && decision.result != ACCEPTED) begin
         // a rejected packet that may also have been lost whole
@@ -791,6 +822,7 @@
           fail($sformatf("%s: ambiguous packet on an occupied slot", packet.describe()));
         maybe_count(outcome, 1, accepted_address(flow));
         if (maybe_kind == 1) maybe_count(outcome, 0, window_count_address(flow, COUNT_OUT_OF_WINDOW));
+        if (maybe_kind == 5) maybe_count(outcome, 0, INGRESS_DROPS_ADDRESS);
         if (maybe_kind == 1) begin
           w.reject_run = 0;
         end
@@ -853,9 +885,9 @@
       bit definite;
       packet.end_time = now;
       if (core_in_reset) return;
+      // A frame lost whole to a reset of the FIFO's write side is not counted in INGRESS_DROPS.
       if (maybe_kind == 3) begin
         for (int k = 0; k < 5; k++) count(drops_address(k), 0, 1);
-        count(INGRESS_DROPS_ADDRESS, 0, 1);
         return;
       end
       definite = maybe_kind != 2;
@@ -867,7 +899,6 @@
       end
       if (!definite) begin
         for (int k = 0; k < 5; k++) if (k != cause) count(drops_address(k), 0, 1);
-        count(INGRESS_DROPS_ADDRESS, 0, 1);
       end
       flow = lookup_flow(packet.flow_id);
 
@@ -991,7 +1022,7 @@
         record.dont_care = 1;
         record.zero_words = 1;
         record.links[0].kind = FRAME_ZERO;
-        count(EGRESS_MISSED_ADDRESS, 0, 1);
+        missed_in_reset.push_back(now);
         for (int n = 0; n < 8; n++) record.links[n].kind = FRAME_ZERO;
         return record;
       end
