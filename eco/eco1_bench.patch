--- a/tb/acq_cfg_sink.sv
+++ b/tb/acq_cfg_sink.sv
@@ -4,6 +4,7 @@
   input  logic        clk_n,
   input  logic        mode_n,
   input  logic        core_rst_n,
+  input  logic        clk_rst_n,
   input  logic        cfg_valid,
   input  logic [7:0]  cfg_addr,
   input  logic [31:0] cfg_data,
@@ -20,6 +21,12 @@
   longint unsigned time_log[$];
   int offers = 0;
   int protocol_errors = 0;
+  int repeats = 0;
+
+  // own edges, and the edge and address of the last transfer
+  longint unsigned edges = 0;
+  longint unsigned taken_edge = 0;
+  logic [7:0] taken_addr;
 
   bit pending = 0;
   logic [7:0] pending_addr;
@@ -40,12 +47,18 @@
     bit ready;
     bit valid = (cfg_valid === 1'b1);
 
+    edges++;
     if (core_rst_n !== 1'b1) begin
       pending = 0;
       cfg_ready <= 1'b0;
       return;
     end
 
+    // clk_rst_n also resets the core and drops the word, but leaves cfg_ready
+    // to the sink, which keeps taking on its own clock
+    if (pending && !valid && clk_rst_n !== 1'b1)
+      pending = 0;
+
     if (pending) begin
       if (!valid) begin
         protocol_errors++;
@@ -61,7 +74,17 @@
     cfg_ready <= ready;
     if (valid && !pending)
       offers++;
+    // The words of one configuration have distinct addresses and the next
+    // configuration starts many cycles later, so the same address taken on
+    // two successive edges is one word taken twice.
+    if (valid && ready && taken_edge != 0 && taken_edge + 1 == edges && cfg_addr === taken_addr) begin
+      repeats++;
+      if (repeats <= 3)
+        fail($sformatf("cfg: word addr 0x%02h data 0x%08h taken twice, on two successive edges", cfg_addr, cfg_data));
+    end
     if (valid && ready) begin
+      taken_edge = edges;
+      taken_addr = cfg_addr;
       addr_log.push_back(cfg_addr);
       data_log.push_back(cfg_data);
       time_log.push_back($time);
--- a/tb/acq_symbol_source.sv
+++ b/tb/acq_symbol_source.sv
@@ -33,6 +33,12 @@
   real carrier_phase = 0.0;
   longint unsigned symbols = 0;
 
+  // loads taken, and one pulse taken on more than one edge
+  int loads = 0;
+  int repeats = 0;
+  bit loaded_last = 0;
+  logic [23:0] loaded_word;
+
   initial begin
     sym_i = '0;
     sym_q = '0;
@@ -62,7 +68,17 @@
     real s;
 
     cycle++;
+    // nco_load is a one-cycle pulse and pulses are a dwell apart, so the same
+    // word loaded on two successive edges is one pulse taken twice
+    if (nco_load === 1'b1 && loaded_last && nco_word === loaded_word) begin
+      repeats++;
+      if (repeats <= 3)
+        fail($sformatf("symbols: nco_load of word 0x%06h taken twice, on two successive edges", nco_word));
+    end
+    loaded_last = (nco_load === 1'b1);
     if (nco_load === 1'b1) begin
+      loads++;
+      loaded_word = nco_word;
       pending_at.push_back(cycle + longint'(delay_cycles));
       pending_word.push_back(nco_word);
     end
--- a/tb/clinker_acq_tb.sv
+++ b/tb/clinker_acq_tb.sv
@@ -165,6 +165,7 @@
     .clk_n(clk_n),
     .mode_n(mode_n),
     .core_rst_n(core_rst_n),
+    .clk_rst_n(clk_rst_n),
     .cfg_valid(cfg_valid),
     .cfg_addr(cfg_addr),
     .cfg_data(cfg_data),
@@ -199,8 +200,9 @@
       return;
     if (nco_load === 1'b1)
       nco_loads++;
-    if (core_rst_n === 1'b0 && (nco_load !== 1'b0 || cfg_valid !== 1'b0))
-      port_fault($sformatf("nco_load %b cfg_valid %b while core_rst_n is asserted", nco_load, cfg_valid));
+    if ((core_rst_n === 1'b0 || clk_rst_n === 1'b0) && (nco_load !== 1'b0 || cfg_valid !== 1'b0))
+      port_fault($sformatf("nco_load %b cfg_valid %b while the core is in reset (core_rst_n %b clk_rst_n %b)",
+                           nco_load, cfg_valid, core_rst_n, clk_rst_n));
     if (expect_quiet) begin
       if (nco_load === 1'b1)
         port_fault("nco_load pulsed while the ports are quiet");
@@ -1221,6 +1223,157 @@
       @(negedge clk_ring);
   endtask
 
+  // No ring word may reach the block while clk_rst_n is asserted or before
+  // the fourth ring edge after its release, because the node's word position
+  // is held until then. The edge of the first word after a release is kept.
+  int clock_reset_ring_edges = 0;
+  int clock_reset_first_word_edge = 0;
+
+  always @(posedge clk_ring) begin
+    if (clk_rst_n !== 1'b1) begin
+      clock_reset_ring_edges = 0;
+      clock_reset_first_word_edge = 0;
+    end else if (clock_reset_ring_edges < 1000) begin
+      clock_reset_ring_edges++;
+    end
+    if (!test_mode && ring_in_valid === 1'b1) begin
+      if (clock_reset_ring_edges < 4)
+        fail($sformatf("ring word 0x%04h sampled %s", ring_in_data,
+                       clk_rst_n !== 1'b1 ? "while clk_rst_n is asserted"
+                                          : $sformatf("on ring edge %0d after the release of clk_rst_n", clock_reset_ring_edges)));
+      if (clock_reset_first_word_edge == 0)
+        clock_reset_first_word_edge = clock_reset_ring_edges;
+    end
+  end
+
+  // clk_rst_n alone in mid-traffic. From the fall of clk_rst_n the sink keeps
+  // cfg_ready high on its own clock, and every word and load that the
+  // neighbors take until the core is ready again is counted. The ring stays
+  // idle until the first packet, whose header is sampled on the fourth ring
+  // edge after the release.
+  bit clock_reset_alone_pending = 0;
+  bit clock_reset_alone_command_first;
+  string clock_reset_alone_label;
+
+  initial
+    forever begin
+      wait (clock_reset_alone_pending);
+      clock_reset_alone_body(clock_reset_alone_command_first, clock_reset_alone_label);
+      clock_reset_alone_pending = 0;
+    end
+
+  task automatic clock_reset_alone(bit command_first, string label);
+    clock_reset_alone_command_first = command_first;
+    clock_reset_alone_label = label;
+    clock_reset_alone_pending = 1;
+    wait (!clock_reset_alone_pending);
+  endtask
+
+  task automatic clock_reset_alone_body(bit command_first, string label);
+    logic [31:0] value;
+    logic [31:0] cs;
+    logic [15:0] command;
+    logic [15:0] words[$];
+    logic [15:0] reply[$];
+    int at_command = command_first ? 0 : 3;
+    int at_id = command_first ? 3 : 0;
+    bit answered;
+    bit refused;
+    string outcome;
+    bit err;
+    realtime stamp;
+    int polls;
+    int words_before = sink.addr_log.size();
+    int word_repeats = sink.repeats;
+    int loads_before = symbols.loads;
+    int load_repeats = symbols.repeats;
+
+    // a command served on ring edge 7 reads STATUS
+    if (!command_first)
+      ring.write(CORE_ADDR, 32'(STATUS));
+
+    clk_rst_n = 1'b0;
+    if (mode_n)
+      @(negedge clk_n);
+    else
+      @(negedge clk_w);
+    check(cfg_valid === 1'b0 && nco_load === 1'b0,
+          $sformatf("%s: cfg_valid %b nco_load %b at the first falling edge after clk_rst_n fell", label, cfg_valid, nco_load));
+    sink.stall = 0;
+
+    // asserted with the ring idle
+    repeat (20)
+      @(negedge clk_ring);
+    check(cfg_ready === 1'b1, $sformatf("%s: cfg_ready %b, the sink should offer to take while clk_rst_n is asserted", label, cfg_ready));
+
+    // The release falls between ring edges, and the transfer drives its
+    // first word on the third falling edge after it, so the header is
+    // sampled on the fourth rising edge.
+    clk_rst_n = 1'b1;
+    repeat (2)
+      @(negedge clk_ring);
+    command = ring.header(1'b1, CORE_CMD);
+    if (command_first)
+      words = '{command, 16'h0, 16'h0, ring.header(1'b0, RING_ID), 16'h0, 16'h0};
+    else
+      words = '{ring.header(1'b0, RING_ID), 16'h0, 16'h0, command, 16'h0, 16'h0};
+    ring.packets(words, reply);
+    check(clock_reset_first_word_edge == 4,
+          $sformatf("%s: first header sampled on ring edge %0d after the release, planned on edge 4", label, clock_reset_first_word_edge));
+    answered = reply.size() == 6 && reply[at_id] == 16'h8100 && {reply[at_id + 1], reply[at_id + 2]} == RING_ID_VALUE
+            && (reply[at_command] & ~16'h2000) == (command | 16'h8000);
+    check(answered, $sformatf("%s: packets from the fourth ring edge after the release returned %p", label, reply));
+    refused = answered && reply[at_command][13];
+    outcome = !answered ? "not answered" : refused ? "refused" : "served";
+    note($sformatf("%s: CORE_CMD header on ring edge %0d after the release %s", label, command_first ? 4 : 7, outcome));
+    // the core cannot be ready on the fourth ring edge after the release
+    if (command_first)
+      check(refused, $sformatf("%s: CORE_CMD on the fourth ring edge after the release was not refused", label));
+
+    // the command ends, refused or served
+    polls = 0;
+    do begin
+      ring.read(CORE_STATUS, value);
+      polls++;
+    end while (value[0] && polls < 40);
+    check(!value[0], $sformatf("%s: CORE_CMD from the release still busy after %0d polls", label, polls));
+    if (refused)
+      check(polls == 1 && value[1], $sformatf("%s: CORE_STATUS 0x%0h after a refused CORE_CMD", label, value[2:0]));
+    if (answered && !refused) begin
+      check(!value[1], $sformatf("%s: CORE_STATUS 0x%0h after the CORE_CMD served on ring edge 7", label, value[2:0]));
+      ring.read(CORE_RDATA, value);
+      check(value == 0, $sformatf("%s: STATUS 0x%08h read by the CORE_CMD on ring edge 7 after the release", label, value));
+    end
+
+    // back on clk_w, the neighbors follow
+    wait_switch(1'b0, 10us);
+    mode_n = 1'b0;
+    samples.clock_mhz = core_mhz();
+    wait_core_ready(10us);
+    check(sink.addr_log.size() == words_before && sink.repeats == word_repeats,
+          $sformatf("%s: the sink took %0d configuration words on its own clock from the fall of clk_rst_n until the core was ready again, %0d of them twice (the same address on successive edges), expected none",
+                    label, sink.addr_log.size() - words_before, sink.repeats - word_repeats));
+    check(symbols.loads == loads_before && symbols.repeats == load_repeats,
+          $sformatf("%s: the demodulator took %0d nco_load pulses on its own clock from the fall of clk_rst_n until the core was ready again, %0d of them twice (the same word on successive edges), expected none",
+                    label, symbols.loads - loads_before, symbols.repeats - load_repeats));
+
+    // served once the core is ready, from its reset values
+    ring.core_access(1'b0, CTRL, 0, value, err, refused, stamp);
+    check(!err && !refused, $sformatf("%s: CORE_CMD after CORE_STATUS.ready read 1 ended with error %0b refused %0b", label, err, refused));
+    check(value == 0, $sformatf("%s: CTRL 0x%08h after clk_rst_n", label, value));
+    read_clock_status(cs);
+    check(!cs[5], $sformatf("%s: CLK_STATUS 0x%02h, quiet request still set after the switch to clk_w", label, cs[5:0]));
+    ring.read(CLK_SEL, value);
+    check(value == 0, $sformatf("%s: CLK_SEL 0x%08h after clk_rst_n", label, value));
+    ring.core_read(STATUS, value);
+    check(value == 0, $sformatf("%s: STATUS 0x%08h after clk_rst_n", label, value));
+    ring.core_read(AVG_FRAMES, value);
+    check(value == 8, $sformatf("%s: AVG_FRAMES 0x%08h after clk_rst_n", label, value));
+    ring.core_read(HYP0 + 3, value);
+    check(value == hyp_default(3), $sformatf("%s: HYP3 0x%08h after clk_rst_n", label, value));
+    check_lock_pins(1'b0, 1'b0, 1'b0, 1'b0);
+  endtask
+
   task automatic test_resets();
     settings_t s = defaults();
     outcome_t o;
@@ -1303,20 +1456,36 @@
     #500;
     check(soft_bus.dropped <= 4, $sformatf("%0d soft-bus words dropped after reset", soft_bus.dropped));
 
-    // clock reset alone: the core pauses and stays on clk_w
+    // clock reset alone with a word on offer and cfg_ready held low
     stop_run();
-    ring.write(PORT_HOLD, 0);
-    ring.core_write(AVG_FRAMES, 3);
-    clk_rst_n = 1'b0;
-    #100;
-    @(negedge clk_ring);
-    clk_rst_n = 1'b1;
-    ring.read(CLK_SEL, value);
-    check(value == 0, $sformatf("CLK_SEL 0x%08h after clock reset", value));
-    wait_switch(1'b0, 10us);
-    ring.core_read(AVG_FRAMES, value);
-    check(value[7:0] == 3, $sformatf("clock reset changed AVG_FRAMES to 0x%08h", value));
+    sink.stall = 1;
+    configure(s);
+    start(s);
+    begin_hypothesis(0, s, 1'b0, o);
+    wait (cfg_valid === 1'b1);
+    repeat (4)
+      @(negedge clk_w);
+    check(cfg_valid === 1'b1 && cfg_ready === 1'b0 && sink.addr_log.size() == 0,
+          "clock reset in mode W: no configuration word waits with cfg_ready low");
+    clock_reset_alone(1'b0, "clock reset in mode W with a word on offer");
     acquire_rate(15.0, 0, 0, 0, s, 0);
+
+    // clock reset alone with an nco_load pulse in flight
+    configure(s);
+    set_symbols(s, 15.0, 100, 48);
+    start(s);
+    hypothesis(0, s, 0, o);
+    wait (sweep.loads >= 6);
+    @(posedge nco_load);
+    #2;
+    check(nco_load === 1'b1, "clock reset in mode W: no nco_load pulse in flight");
+    clock_reset_alone(1'b1, "clock reset in mode W with nco_load high");
+    configure(s);
+    set_symbols(s, 15.0, 100, 48);
+    start(s);
+    hypothesis(0, s, 0, o);
+    finish_sweep(s, 100, 1, 2ms, reading);
+    stop_run();
     check(soft_bus.transfers > 100, $sformatf("soft bus carried %0d words", soft_bus.transfers));
   endtask
 
@@ -1397,6 +1566,38 @@
     read_clock_status(cs);
     check(cs[0] && cs[3] && !cs[2] && !cs[1], $sformatf("ring reset moved the clock: CLK_STATUS 0x%02h", cs[5:0]));
     finish_sweep(s, 60, 1, 4ms, reading);
+
+    // clock reset alone in mode N with a word on offer, back to clk_w.
+    // Hypothesis 3 at R = 2 and 8 MBd keeps the run short.
+    stop_run();
+    ring.core_write(HYP0 + 3, 32'(1) | (32'd185 << 4) | (32'd420 << 16));
+    sink.stall = 1;
+    set_signal(8.0);
+    configure(s);
+    start(s);
+    begin_hypothesis(3, s, 1'b0, o);
+    wait (cfg_valid === 1'b1);
+    repeat (4)
+      @(negedge clk_n);
+    check(cfg_valid === 1'b1 && cfg_ready === 1'b0 && sink.addr_log.size() == 0,
+          "clock reset in mode N: no configuration word waits with cfg_ready low");
+    clock_reset_alone(1'b0, "clock reset in mode N with a word on offer");
+    acquire_rate(15.0, 0, 0, 0, s, 0);
+
+    // clock reset alone in mode N with an nco_load pulse in flight
+    switch_clock(1'b1, 1'b1);
+    ring.core_write(HYP0 + 3, 32'(1) | (32'd185 << 4) | (32'd420 << 16));
+    set_signal(8.0);
+    configure(s);
+    set_symbols(s, 8.0, 60, 60);
+    start(s);
+    hypothesis(3, s, 0, o);
+    wait (sweep.loads >= 3);
+    @(posedge nco_load);
+    #2;
+    check(nco_load === 1'b1, "clock reset in mode N: no nco_load pulse in flight");
+    clock_reset_alone(1'b1, "clock reset in mode N with nco_load high");
+    acquire_rate(15.0, 0, 0, 0, s, 0);
   endtask
 
   task automatic test_hold();
