diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-26 03:41:04.807874522 +0000
+++ b/design.json	2026-12-26 03:41:04.815666385 +0000
@@ -148,7 +148,9 @@
       "+test=reset_both +verilator+rand+reset+2 +verilator+seed+14",
       "+test=adc_ppm",
       "+test=skew",
-      "+test=test_mode +verilator+rand+reset+2 +verilator+seed+15"
+      "+test=test_mode +verilator+rand+reset+2 +verilator+seed+15",
+      "+test=control",
+      "+test=lane_manual"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/tb/rxfe_tb.v b/tb/rxfe_tb.v
--- a/tb/rxfe_tb.v	2026-12-26 03:41:04.807681230 +0000
+++ b/tb/rxfe_tb.v	2026-12-26 03:41:04.815571738 +0000
@@ -2138,6 +2138,681 @@
   endtask
 
   // ==========================================================================
+  // Per-lane manual control
+  // ==========================================================================
+
+  localparam [31:0] CONTROL_MASK = 32'h0000_ff01;
+  localparam [31:0] FLAT_ALL     = 32'hffff_ffff;
+  localparam [31:0] REJECTED_ALL = 32'h000b_0000;
+  localparam integer QUEUE       = 16;
+
+  reg  [31:0]  control_value;
+  reg  [187:0] host_set     [0:7];
+  reg  [187:0] held_set     [0:7];
+  integer      record_seen  [0:7];
+  integer      record_delta [0:7];
+  integer      poll_span;
+  reg  [7:0]   burst_seen;
+  integer      queue_ticket [0:QUEUE-1];
+  reg  [1:0]   queue_expect [0:QUEUE-1];
+  reg  [31:0]  queue_data   [0:QUEUE-1];
+  integer      queue_answer [0:QUEUE-1];
+  integer      queue_count = 0;
+  integer      control_taken;
+  integer      control_answered;
+
+  function automatic [31:0] control_word(input auto, input [7:0] manual);
+    begin
+      control_word = {16'd0, manual, 7'd0, auto};
+    end
+  endfunction
+
+  task write_control(input [31:0] value);
+    begin
+      write_register(TOP, CONTROL, value);
+      control_value = value & CONTROL_MASK;
+    end
+  endtask
+
+  task check_control(input [31:0] expected, input string name);
+    reg [31:0] value;
+    begin
+      read_register(TOP, CONTROL, value);
+      check_word(name, value, expected);
+    end
+  endtask
+
+  // Requests sent back to back, answered later in arrival order
+  task queue_send(input [31:0] head, input integer words, input [1:0] expected);
+    begin
+      send_request(head, words, queue_ticket[queue_count]);
+      queue_expect[queue_count] = expected;
+      queue_count = queue_count + 1;
+    end
+  endtask
+
+  task queue_control(input [31:0] value);
+    begin
+      tx_word[0] = value;
+      queue_send(header(OP_WRITE, TOP, 4'd0, CONTROL), 1, DONE);
+      control_taken = last_accept_cycle;
+      control_value = value & CONTROL_MASK;
+    end
+  endtask
+
+  task queue_set(input integer which_lane, input [187:0] set, input [1:0] expected);
+    integer bank;
+    integer k;
+    integer words;
+    begin
+      for (bank = 0; bank < 3; bank = bank + 1) begin
+        words = bank == 2 ? 4 : fir_taps;
+        for (k = 0; k < words; k = k + 1)
+          tx_word[k] = tap_word(set, bank, k);
+        queue_send(header(OP_WRITE, which_lane[3:0], words - 1, 8 * bank), words, expected);
+      end
+    end
+  endtask
+
+  task queue_commit(input integer which_lane, input [1:0] expected);
+    begin
+      queue_send(header(OP_COMMIT, which_lane[3:0], 4'd0, 8'h00), 0, expected);
+    end
+  endtask
+
+  task queue_read_control;
+    begin
+      queue_send(header(OP_READ, TOP, 4'd0, CONTROL), 0, DONE);
+    end
+  endtask
+
+  task queue_finish(input string name);
+    integer i;
+    begin
+      for (i = 0; i < queue_count; i = i + 1) begin
+        wait_answer(queue_ticket[i], 20000);
+        queue_data[i] = rx_word[0];
+        queue_answer[i] = cycle;
+        if (rx_status != queue_expect[i]) begin
+          $display("       %0s, request %0d of %0d: status %0d, expected %0d",
+                   name, i, queue_count, rx_status, queue_expect[i]);
+          fail("unexpected status behind a CONTROL write");
+        end
+      end
+      queue_count = 0;
+    end
+  endtask
+
+  task read_set(input integer which_lane, input [7:0] base, output [187:0] set);
+    integer bank;
+    integer k;
+    integer words;
+    begin
+      set = 188'd0;
+      for (bank = 0; bank < 3; bank = bank + 1) begin
+        words = bank == 2 ? 4 : fir_taps;
+        read_registers(which_lane[3:0], base + 8 * bank, words);
+        for (k = 0; k < words; k = k + 1)
+          if (bank == 2)
+            set[140 + 12 * k +: 12] = rx_word[k][11:0];
+          else
+            set[70 * bank + 10 * k +: 10] = rx_word[k][9:0];
+      end
+    end
+  endtask
+
+  // Host writes and a commit of a set that differs from the active one
+  task serve_lane(input integer which_lane);
+    begin
+      shadow[which_lane] = random_set(128, 512);
+      write_set(which_lane, shadow[which_lane]);
+      commit_lane(which_lane);
+    end
+  endtask
+
+  task refuse_lane(input integer which_lane);
+    begin
+      queue_set(which_lane, random_set(128, 512), REFUSED);
+      queue_commit(which_lane, REFUSED);
+      queue_finish($sformatf("lane %0d automatic", which_lane));
+      wait_cycles(20);
+      check_set(which_lane, FIR_I_SHADOW, shadow[which_lane], "shadow after a refused write");
+      check_set(which_lane, FIR_I_ACTIVE, active[which_lane], "active after a refused commit");
+    end
+  endtask
+
+  task check_lane_sets(input string name);
+    integer i;
+    begin
+      for (i = 0; i < 8; i = i + 1) begin
+        check_set(i, FIR_I_SHADOW, shadow[i], {name, ", shadow"});
+        check_set(i, FIR_I_ACTIVE, active[i], {name, ", active"});
+      end
+    end
+  endtask
+
+  // CONTROL fields, refusals and requests queued behind CONTROL writes
+  task test_control;
+    integer i;
+    begin
+      watchdog(40000);
+      set_random = 32'h510e527f;
+      for (i = 0; i < 8; i = i + 1)
+        lane_source[i] = 3'd0;
+      start_run;
+      wait_acquired(200);
+      for (i = 0; i < 8; i = i + 1) begin
+        shadow[i] = reset_set();
+        active[i] = reset_set();
+      end
+      check_control(32'd1, "CONTROL after reset");
+
+      // Bits outside AUTO and LANE_MANUAL
+      write_control(32'hffff_ffff);
+      check_control(32'h0000_ff01, "CONTROL after writing all ones");
+      write_control(32'h5a5a_a5a4);
+      check_control(32'h0000_a500, "CONTROL after writing 5a5aa5a4");
+      write_control(32'hfffe_00fe);
+      check_control(32'h0000_0000, "CONTROL after writing fffe00fe");
+      read_registers(TOP, CONTROL, 4);
+      check_word("CONTROL in a four-word read", rx_word[0], 32'd0);
+      check_word("TARGET beside CONTROL", rx_word[3], 32'd128);
+
+      // LANE_MANUAL kept while AUTO is 0, and every lane host-owned
+      write_control(control_word(1'b0, 8'h3c));
+      check_control(32'h0000_3c00, "CONTROL with AUTO 0");
+      serve_lane(0);
+      serve_lane(3);
+      shadow[6] = random_set(128, 512);
+      write_set(6, shadow[6]);
+
+      // AUTO set: the lanes named stay manual
+      write_control(control_word(1'b1, 8'h3c));
+      check_control(32'h0000_3c01, "CONTROL with AUTO 1 and lanes 2 to 5 manual");
+      refuse_lane(6);
+      refuse_lane(0);
+      serve_lane(4);
+      shadow[2] = random_set(128, 512);
+      write_set(2, shadow[2]);
+
+      // Write of 1 with lanes manual
+      write_control(32'd1);
+      check_control(32'd1, "CONTROL after writing 1 over 3c01");
+      for (i = 2; i < 6; i = i + 1)
+        refuse_lane(i);
+
+      // AUTO and a lane bit in one write. Lane 3 would be refused by the
+      // new AUTO with the old bit, lane 4 served by the new bits with the
+      // old AUTO.
+      write_control(32'd0);
+      shadow[3] = random_set(128, 512);
+      stage_set(3, shadow[3], 0);
+      queue_control(control_word(1'b1, 8'h08));
+      queue_set(3, shadow[3], DONE);
+      queue_commit(3, DONE);
+      queue_set(4, random_set(128, 512), REFUSED);
+      queue_read_control;
+      queue_finish("0 to 0801");
+      check_word("CONTROL read behind the write", queue_data[8], 32'h0000_0801);
+      active[3] = shadow[3];
+
+      shadow[4] = random_set(128, 512);
+      stage_set(4, shadow[4], 0);
+      queue_control(32'd0);
+      queue_set(4, shadow[4], DONE);
+      queue_commit(4, DONE);
+      queue_finish("0801 to 0");
+      active[4] = shadow[4];
+
+      write_control(control_word(1'b0, 8'h08));
+      shadow[3] = random_set(128, 512);
+      write_set(3, shadow[3]);
+      queue_control(32'd1);
+      queue_commit(3, REFUSED);
+      queue_set(3, random_set(128, 512), REFUSED);
+      queue_read_control;
+      queue_finish("0800 to 1");
+      check_word("CONTROL read behind the write", queue_data[5], 32'd1);
+      wait_cycles(20);
+      check_lane_sets("after AUTO and LANE_MANUAL in one write");
+
+      // Lane 6 right after the write that makes it manual, then automatic
+      write_control(control_word(1'b1, 8'h40));
+      serve_lane(6);
+      write_control(32'd1);
+      refuse_lane(6);
+
+      // The same with the lane's packets queued behind the write
+      shadow[6] = random_set(128, 512);
+      stage_set(6, shadow[6], 0);
+      queue_control(control_word(1'b1, 8'h40));
+      queue_set(6, shadow[6], DONE);
+      queue_commit(6, DONE);
+      active[6] = shadow[6];
+      shadow[6] = random_set(128, 512);
+      queue_set(6, shadow[6], DONE);
+      queue_finish("1 to 4001");
+      queue_control(32'd1);
+      queue_commit(6, REFUSED);
+      queue_set(6, random_set(128, 512), REFUSED);
+      queue_finish("4001 to 1");
+      wait_cycles(20);
+      check_lane_sets("after CONTROL writes with lane 6 queued behind");
+      check_control(32'd1, "CONTROL at the end");
+      for (i = 0; i < 8; i = i + 1)
+        check_slips(i);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Rounds of window 0 and the windows after it
+  // --------------------------------------------------------------------------
+
+  task wait_window_zero;
+    integer i;
+    begin
+      while (lane_mark_seen != 8'hff && cycle < lane_first_cycle[0] + WINDOW0_WORDS + 400)
+        @(negedge clk_core);
+      if (lane_mark_seen != 8'hff)
+        fail("window 0 did not end");
+      window_end = -1;
+      for (i = 0; i < 8; i = i + 1)
+        if (window_end < 0 || lane_mark_cycle[i] < window_end)
+          window_end = lane_mark_cycle[i];
+    end
+  endtask
+
+  // Polls one ESTIMATE word until it leaves its window 0 reset value. A
+  // change seen on the first read means the poll began too late to time
+  // anything from it.
+  task wait_record(input integer which_lane, output integer seen);
+    reg [31:0] value;
+    integer    reads;
+    integer    last;
+    begin
+      value = 32'd0;
+      reads = 0;
+      last = cycle;
+      while (value == 32'd0 && cycle < window_end + UPDATE_LIMIT) begin
+        read_register(TOP, ESTIMATE + which_lane[7:0], value);
+        if (cycle - last > poll_span)
+          poll_span = cycle - last;
+        last = cycle;
+        reads = reads + 1;
+      end
+      seen = cycle;
+      if (value == 32'd0)
+        fail($sformatf("lane %0d estimate never recorded", which_lane));
+      else if (reads == 1)
+        fail($sformatf("poll of lane %0d began after its estimate was recorded", which_lane));
+    end
+  endtask
+
+  task start_round;
+    integer i;
+    begin
+      wait_acquired(200);
+      choose_records;
+      for (i = 0; i < 8; i = i + 1)
+        lane_mark[i] = WINDOW0_WORDS;
+    end
+  endtask
+
+  task restart_core;
+    begin
+      fork
+        pulse_core(3, 16);
+        first_access(0);
+      join
+    end
+  endtask
+
+  // Host makes the lane manual (or clears AUTO), then writes it, then
+  // commits it. The burst is checked only where the CONTROL write lies
+  // clearly before or after the expected record.
+  task take_lane(input integer which_lane, input [31:0] value, input integer expected_record,
+                 input string name);
+    integer margin;
+    reg     want_burst;
+    reg     want_none;
+    begin
+      margin = 2 * poll_span + 8;
+      queue_control(value);
+      queue_set(which_lane, host_set[which_lane], DONE);
+      queue_finish(name);
+      control_answered = queue_answer[0];
+      wait_cycles(30);
+      burst_seen[which_lane] = lane_switch_seen[which_lane];
+      want_none = control_answered + margin < expected_record;
+      want_burst = control_taken > expected_record + margin;
+      $display("%0s: lane %0d, CONTROL %h taken at %0d, answered at %0d, record expected at %0d, burst %0s",
+               name, which_lane, value, control_taken - expected_record,
+               control_answered - expected_record, expected_record,
+               burst_seen[which_lane] ? "seen" : "not seen");
+      if (want_none && burst_seen[which_lane])
+        fail($sformatf("lane %0d given a burst after the CONTROL write that made it manual", which_lane));
+      if (want_burst && !burst_seen[which_lane])
+        fail($sformatf("lane %0d given no burst although its estimate came before the CONTROL write",
+                       which_lane));
+      stage_set(which_lane, host_set[which_lane], 0);
+      request(OP_COMMIT, which_lane[3:0], 1, 8'h00, DONE);
+      held_set[which_lane] = host_set[which_lane];
+    end
+  endtask
+
+  // Results of a window 0 round against the records
+  task check_round(input [7:0] bursts, input string name);
+    integer    i;
+    reg [31:0] value;
+    begin
+      value = 32'd0;
+      while (value == 32'd0 && cycle < window_end + UPDATE_LIMIT) begin
+        wait_cycles(100);
+        read_register(TOP, UPDATE_CYCLES, value);
+      end
+      $display("%0s: UPDATE_CYCLES %0d", name, value);
+      if (value == 32'd0 || value > UPDATE_LIMIT)
+        fail($sformatf("%0s: UPDATE_CYCLES zero or above 8192", name));
+      wait_cycles(100);
+      for (i = 0; i < 8; i = i + 1) begin
+        read_registers(TOP, ESTIMATE + i[7:0], 1);
+        check_word($sformatf("%0s, lane %0d ESTIMATE", name, i), rx_word[0], record_field(i, 6));
+        if (bursts[i]) begin
+          if (!lane_switch_seen[i])
+            fail($sformatf("%0s: lane %0d not committed", name, i));
+          else if (lane_switch_cycle[i] > window_end + UPDATE_LIMIT)
+            fail($sformatf("%0s: lane %0d committed more than 8192 cycles after the window end",
+                           name, i));
+        end
+        check_set(i, FIR_I_ACTIVE, held_set[i], $sformatf("%0s, lane %0d active", name, i));
+        check_set(i, FIR_I_SHADOW, held_set[i], $sformatf("%0s, lane %0d shadow", name, i));
+      end
+    end
+  endtask
+
+  // Round A: every lane automatic, to time each estimate record from the
+  // one before it
+  task round_timing;
+    integer i;
+    begin
+      start_round;
+      for (i = 0; i < 8; i = i + 1) begin
+        stage_set(i, record_set(i), WINDOW0_WORDS);
+        held_set[i] = record_set(i);
+      end
+      burst_seen = 8'd0;
+      wait_window_zero;
+      for (i = 0; i < 8; i = i + 1)
+        wait_record(i, record_seen[i]);
+      for (i = 1; i < 8; i = i + 1)
+        record_delta[i] = record_seen[i] - record_seen[i - 1];
+      $display("round A: window end %0d, records at +%0d, +%0d, +%0d, +%0d, +%0d, +%0d, +%0d, +%0d, poll span %0d",
+               window_end, record_seen[0] - window_end, record_seen[1] - window_end,
+               record_seen[2] - window_end, record_seen[3] - window_end,
+               record_seen[4] - window_end, record_seen[5] - window_end,
+               record_seen[6] - window_end, record_seen[7] - window_end, poll_span);
+      check_round(8'hff, "round A");
+
+      // A core reset taken with lanes manual
+      write_control(control_word(1'b1, 8'ha5));
+      check_control(32'h0000_a501, "CONTROL before the core reset");
+      restart_core;
+      check_control(32'd1, "CONTROL after a core reset with LANE_MANUAL set");
+    end
+  endtask
+
+  function automatic integer sweep_offset(input integer round, input integer which_lane);
+    begin
+      case (which_lane)
+        1:       sweep_offset = round == 0 ? 20 - record_delta[1] : -150;
+        3:       sweep_offset = round == 0 ? -24 : -40;
+        5:       sweep_offset = round == 0 ? -6 : -10;
+        default: sweep_offset = round == 0 ? 12 : 20;
+      endcase
+    end
+  endfunction
+
+  // Rounds B: the odd lanes made manual one by one, each by a CONTROL write
+  // placed at an offset from its expected record, then written and
+  // committed. Round B1 clears AUTO instead and sets it again, with the
+  // lane's bit, once the host's set is committed.
+  task round_sweep(input integer round);
+    integer    i;
+    integer    seen;
+    integer    expected_record;
+    integer    target;
+    reg [31:0] manual;
+    begin
+      start_round;
+      for (i = 0; i < 8; i = i + 1) begin
+        stage_set(i, record_set(i), WINDOW0_WORDS);
+        held_set[i] = record_set(i);
+        host_set[i] = random_set(128, 512);
+      end
+      burst_seen = 8'd0;
+      control_value = 32'd1;
+      wait_window_zero;
+      for (i = 1; i < 8; i = i + 2) begin
+        wait_record(i - 1, seen);
+        expected_record = seen + record_delta[i];
+        target = expected_record + sweep_offset(round, i);
+        if (cycle > target)
+          fail($sformatf("round B%0d: CONTROL write for lane %0d placed late", round, i));
+        wait_until(target);
+        manual = control_value | control_word(1'b0, 8'd1 << i);
+        if (round == 0)
+          take_lane(i, manual, expected_record, "round B0");
+        else begin
+          take_lane(i, control_value & ~32'd1, expected_record, "round B1, AUTO cleared");
+          write_control(manual);
+        end
+      end
+      check_round(8'h55, $sformatf("round B%0d", round));
+      check_control(32'h0000_aa01, "CONTROL after the sweep");
+      restart_core;
+    end
+  endtask
+
+  // Round C: AUTO cleared during lane 2's burst and during lane 5's
+  // estimate, lane 7 made manual during its burst. Lane 6 is recorded
+  // while AUTO is 0 and only measured.
+  task round_auto;
+    integer i;
+    integer seen;
+    integer sent;
+    integer expected_record;
+    integer auto_cleared;
+    begin
+      start_round;
+      for (i = 0; i < 8; i = i + 1) begin
+        if (i != 6)
+          stage_set(i, record_set(i), WINDOW0_WORDS);
+        held_set[i] = i == 6 ? reset_set() : record_set(i);
+        host_set[i] = random_set(128, 512);
+        lane_window_code[i] = 2'd1;
+        write_register(i[3:0], WINDOW, 32'd1);
+      end
+      burst_seen = 8'd0;
+      control_value = 32'd1;
+      wait_window_zero;
+      wait_record(0, seen);
+      wait_record(1, seen);
+      wait_record(2, seen);
+      take_lane(3, 32'd0, seen + record_delta[3], "round C, AUTO cleared");
+      auto_cleared = control_answered;
+      wait_record(3, seen);
+      write_control(control_word(1'b1, 8'h08));
+      wait_record(4, seen);
+      expected_record = seen + record_delta[5];
+      wait_until(expected_record - 10);
+      take_lane(5, control_word(1'b0, 8'h08), expected_record, "round C, AUTO cleared");
+      wait_record(6, seen);
+      write_control(control_word(1'b1, 8'h28));
+      wait_record(7, seen);
+      sent = cycle;
+      write_control(control_word(1'b1, 8'ha8));
+      control_answered = cycle;
+      $display("round C: lane 7 made manual %0d to %0d cycles after its record",
+               sent - seen, control_answered - seen);
+      if (control_answered - sent > 40)
+        fail("CONTROL write during lane 7's burst not served at once");
+
+      check_round(8'h97, "round C");
+      lane_suspend = 8'b0101_0111;
+      $display("round C: AUTO cleared at %0d, lane 2 new set at the output from %0d; lane 7 made manual at %0d, new set from %0d",
+               auto_cleared, lane_switch_cycle[2], control_answered, lane_switch_cycle[7]);
+
+      // The output switches 8 cycles after the commit at the earliest
+      if (!lane_switch_seen[2] || lane_switch_cycle[2] - 8 <= auto_cleared)
+        fail("round C: AUTO not cleared inside lane 2's burst, or the burst did not complete");
+      if (!lane_switch_seen[7] || lane_switch_cycle[7] - 8 <= control_answered)
+        fail("round C: CONTROL write not inside lane 7's burst, or the burst did not complete");
+      check_control(32'h0000_a801, "CONTROL after round C");
+    end
+  endtask
+
+  // Expected FIR taps from an ESTIMATE word, whitening from the shadows
+  task check_committed(input integer which_lane, input [31:0] estimate, input string name);
+    integer    k;
+    integer    t;
+    reg [187:0] expected;
+    reg [187:0] seen;
+    begin
+      t = ($signed(estimate[15:0]) + 4) >>> 3;
+      read_set(which_lane, FIR_I_SHADOW, expected);
+      for (k = 0; k < fir_taps; k = k + 1) begin
+        expected[10 * k +: 10] = lagrange_tap(-t, k);
+        expected[70 + 10 * k +: 10] = lagrange_tap(t, k);
+      end
+      check_set(which_lane, FIR_I_SHADOW, expected, $sformatf("%0s, lane %0d shadow", name, which_lane));
+      check_set(which_lane, FIR_I_ACTIVE, expected, $sformatf("%0s, lane %0d active", name, which_lane));
+      held_set[which_lane] = expected;
+    end
+  endtask
+
+  // One window of code 1: automatic lanes must change their whitening
+  // within the update limit, manual lanes keep their set
+  task manual_window(input integer number, input [7:0] automatic_lanes, input integer watch,
+                     input string name);
+    integer    i;
+    integer    changed_at [0:7];
+    reg [7:0]  changed;
+    reg [47:0] previous_whiten [0:7];
+    reg [31:0] value;
+    begin
+      for (i = 0; i < 8; i = i + 1) begin
+        read_registers(i[3:0], WHITEN_ACTIVE, 4);
+        previous_whiten[i] = {rx_word[3][11:0], rx_word[2][11:0], rx_word[1][11:0], rx_word[0][11:0]};
+        changed_at[i] = 0;
+      end
+      while (lane_windows[watch] < number + 1 && cycle < window_end + 40000)
+        @(negedge clk_core);
+      if (lane_windows[watch] < number + 1)
+        fail($sformatf("%0s did not end", name));
+      window_end = cycle;
+      if (automatic_lanes == 8'hff)
+        lane_suspend = 8'hff;
+
+      changed = 8'd0;
+      while (changed != automatic_lanes && cycle < window_end + UPDATE_LIMIT + 200) begin
+        for (i = 0; i < 8; i = i + 1)
+          if (automatic_lanes[i] && !changed[i]) begin
+            read_registers(i[3:0], WHITEN_ACTIVE, 4);
+            if ({rx_word[3][11:0], rx_word[2][11:0], rx_word[1][11:0], rx_word[0][11:0]} != previous_whiten[i]) begin
+              changed[i] = 1'b1;
+              changed_at[i] = cycle;
+            end
+          end
+      end
+      for (i = 0; i < 8; i = i + 1)
+        if (automatic_lanes[i]) begin
+          if (!changed[i] || changed_at[i] - window_end > UPDATE_LIMIT)
+            fail($sformatf("%0s: automatic lane %0d not updated within 8192 cycles", name, i));
+          else
+            $display("%0s: lane %0d updated within %0d cycles", name, i, changed_at[i] - window_end);
+        end
+
+      wait_until(window_end + UPDATE_LIMIT + 200);
+      read_registers(TOP, UPDATE_CYCLES, 1);
+      if (rx_word[0] == 32'd0 || rx_word[0] > UPDATE_LIMIT)
+        fail($sformatf("%0s: UPDATE_CYCLES zero or above 8192", name));
+      for (i = 0; i < 8; i = i + 1) begin
+        read_register(TOP, ESTIMATE + i[7:0], value);
+        if (automatic_lanes[i])
+          check_committed(i, value, name);
+        else begin
+          if (!lane_suspend[i] && !estimate_fits(value, lane_window_estimate[i]))
+            check_word($sformatf("%0s, manual lane %0d ESTIMATE", name, i), value,
+                       lane_window_estimate[i]);
+          check_set(i, FIR_I_ACTIVE, held_set[i], $sformatf("%0s, manual lane %0d active", name, i));
+        end
+      end
+    end
+  endtask
+
+  // Windows 1 to 3 with lanes 3, 5 and 7 manual, then CONTROL 0xff01 and 1
+  task manual_windows;
+    integer    i;
+    reg [31:0] rejects [0:7];
+    begin
+      // The stimulus repeats every 4096 words, so each window gives the same
+      // estimate. TARGET is moved before windows 1 and 3 so that every
+      // commit changes the whitening set and can be seen from the registers.
+      write_register(TOP, TARGET, 32'd100);
+      manual_window(1, 8'b0101_0111, 3, "window 1");
+
+      // Window 2, every estimate rejected
+      write_register(TOP, FLAT_FLOOR, FLAT_ALL);
+      flat_floor = FLAT_ALL;
+      tx_word[0] = 32'h0000_ffff;
+      request(OP_WRITE, TOP, 1, STATUS, DONE);
+      for (i = 0; i < 8; i = i + 1) begin
+        read_registers(TOP, REJECTS + i[7:0], 1);
+        rejects[i] = rx_word[0];
+      end
+      manual_window(2, 8'd0, 3, "window 2");
+      for (i = 0; i < 8; i = i + 1) begin
+        read_registers(TOP, ESTIMATE + i[7:0], 1);
+        check_word($sformatf("window 2, lane %0d ESTIMATE", i), rx_word[0], REJECTED_ALL);
+        read_registers(TOP, REJECTS + i[7:0], 1);
+        check_word($sformatf("window 2, lane %0d REJECTS", i), rx_word[0], rejects[i] + 1);
+      end
+      read_registers(TOP, STATUS, 1);
+      check_word("window 2 STATUS", rx_word[0], 32'h0000_00ff);
+
+      // Window 3, CONTROL 0xff01 then 1: every lane automatic again
+      write_register(TOP, FLAT_FLOOR, 32'd1);
+      flat_floor = 32'd1;
+      write_register(TOP, TARGET, 32'd150);
+      write_control(32'h0000_ff01);
+      check_control(32'h0000_ff01, "CONTROL with every lane manual");
+      write_control(32'd1);
+      check_control(32'd1, "CONTROL after writing 1");
+      manual_window(3, 8'hff, 3, "window 3");
+    end
+  endtask
+
+  task test_lane_manual;
+    integer i;
+    begin
+      watchdog(260000);
+      set_random = 32'h9b05688c;
+      poll_span = 0;
+      for (i = 0; i < 8; i = i + 1)
+        lane_source[i] = 3'd1;
+      $readmemh("tests/cases/workload.expect.hex", record);
+      start_run;
+      if (fir_taps != `RXFE_FIR_TAPS)
+        fail("LANE_INFO disagrees with the FIR_TAPS of the model records");
+      round_timing;
+      round_sweep(0);
+      round_sweep(1);
+      round_auto;
+      manual_windows;
+    end
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2225,6 +2900,10 @@
       test_skew;
     else if (test_name == "test_mode")
       test_test_mode;
+    else if (test_name == "control")
+      test_control;
+    else if (test_name == "lane_manual")
+      test_lane_manual;
     else
       fail("unknown test name");
     finish_run;
