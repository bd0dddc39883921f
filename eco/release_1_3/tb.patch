--- a/tb/rcp_model.sv
+++ b/tb/rcp_model.sv
@@ -133,6 +133,10 @@
     return value >= 16 && value <= 128 && value[1:0] == 2'b00;
   endfunction
 
+  function automatic bit legal_shift(bit [3:0] value);
+    return value <= 4'd10;
+  endfunction
+
   // ===========================================================================
   // Pass geometry
   // ===========================================================================
@@ -242,6 +246,7 @@
     bit [7:0]  ch_en;
     bit [7:0]  tap_addr;
     bit        frame_err;
+    bit        cfg_err;
     bit        swap_pend;
     bit        bank;
     bit        busy;
@@ -300,6 +305,7 @@
       ch_en      = 8'hFF;
       tap_addr   = 8'd0;
       frame_err  = 1'b0;
+      cfg_err    = 1'b0;
       swap_pend  = 1'b0;
       bank       = 1'b0;
       busy       = 1'b0;
@@ -392,15 +398,22 @@
           if (data[1]) begin
             frame_err = 1'b0;
           end
+          if (data[5]) begin
+            cfg_err = 1'b0;
+          end
         end
         ADDR_CODE_LEN: begin
           if (legal_code_len(data[7:0])) begin
             code_len = data[7:0];
+          end else begin
+            cfg_err = 1'b1;
           end
         end
         ADDR_SHIFT: begin
-          if (data[3:0] <= 4'd10) begin
+          if (legal_shift(data[3:0])) begin
             shift = data[3:0];
+          end else begin
+            cfg_err = 1'b1;
           end
         end
         ADDR_PHASE_INIT: phase_init = data[15:0];
@@ -424,7 +437,7 @@
       known_mask = 32'hFFFF_FFFF;
       case (addr)
         ADDR_CTRL:       value = {30'd0, swap_pend, run_bit};
-        ADDR_STATUS:     value = {27'd0, start_pend, bank, swap_pend, frame_err, busy};
+        ADDR_STATUS:     value = {26'd0, cfg_err, start_pend, bank, swap_pend, frame_err, busy};
         ADDR_CODE_LEN:   value = {24'd0, code_len};
         ADDR_SHIFT:      value = {28'd0, shift};
         ADDR_PHASE_INIT: value = {16'd0, phase_init};
--- a/tb/komarno_rcp_tb.sv
+++ b/tb/komarno_rcp_tb.sv
@@ -2737,6 +2737,337 @@
       stop_quiet("pass records");
     endtask
 
+    // ===========================================================================
+    // Run 15: configuration errors
+    // ===========================================================================
+
+    // STATUS against the model, with CFG_ERR judged on its own first. The model must agree
+    // with the sequence, so that a set or clear that both the model and the block miss
+    // still fails.
+    task automatic check_cfg_err(bit expected, string what);
+      bit [31:0] value;
+      bit [31:0] model_value;
+      bit [31:0] known;
+      if (model.cfg_err !== expected) begin
+        fail($sformatf("bench: %s: the model holds CFG_ERR %b, the sequence gives %b", what,
+                       model.cfg_err, expected));
+      end
+      reg_read(ADDR_STATUS, value);
+      model_value = model.read_reg(ADDR_STATUS, known);
+      if (value[5] !== expected) begin
+        fail($sformatf("%s: CFG_ERR reads %b, expected %b (STATUS %h)", what, value[5],
+                       expected, value));
+      end else if (value !== model_value) begin
+        fail($sformatf("%s: STATUS reads %h, expected %h", what, value, model_value));
+      end
+    endtask
+
+    task automatic clear_cfg_err(string what);
+      reg_write(ADDR_STATUS, 32'h20);
+      check_cfg_err(1'b0, what);
+    endtask
+
+    // Illegal write from a clear flag and a legal old value: the flag sets, the register keeps
+    // its old value.
+    task automatic illegal_write(bit [7:0] addr, bit [31:0] data, bit [31:0] old_value);
+      string what;
+      what = $sformatf("%s write of %h", addr == ADDR_CODE_LEN ? "CODE_LEN" : "SHIFT", data);
+      reg_write(addr, old_value);
+      if (model.cfg_err) begin
+        clear_cfg_err($sformatf("%s: clear before", what));
+      end
+      reg_write(addr, data);
+      check_cfg_err(1'b1, what);
+      reg_expect(addr, old_value, 32'hFFFF_FFFF, $sformatf("%s: old value kept", what));
+    endtask
+
+    // Legal write: the register takes the field, the flag stays as it was.
+    task automatic legal_write(bit [7:0] addr, bit [31:0] data, bit flag);
+      string what;
+      what = $sformatf("%s write of %h with CFG_ERR %b",
+                       addr == ADDR_CODE_LEN ? "CODE_LEN" : "SHIFT", data, flag);
+      reg_write(addr, data);
+      check_cfg_err(flag, what);
+      reg_expect(addr, addr == ADDR_CODE_LEN ? {24'd0, data[7:0]} : {28'd0, data[3:0]},
+                 32'hFFFF_FFFF, what);
+    endtask
+
+    // A read whose write data holds an illegal field
+    task automatic read_with_data(bit [7:0] addr, bit [31:0] data, string what);
+      bit [31:0] value;
+      bit [31:0] expected;
+      bit [31:0] known;
+      bit        acked;
+      cfg_access(1'b0, addr, data, value, acked);
+      expected = model.read_reg(addr, known);
+      if (!acked) begin
+        fail($sformatf("%s: no acknowledge", what));
+      end else if ((value & known) !== (expected & known)) begin
+        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, value,
+                       expected, known));
+      end
+    endtask
+
+    // STATUS read raised in the first clk_cfg drive slot from a release on
+    task automatic first_cycle_status(bit expected, string what);
+      bit [31:0] value;
+      bit [31:0] model_value;
+      bit [31:0] known;
+      bit        acked;
+      cfg_access(1'b0, ADDR_STATUS, 32'($urandom), value, acked, 1'b1);
+      model_value = model.read_reg(ADDR_STATUS, known);
+      if (!acked) begin
+        fail($sformatf("%s: no acknowledge for a read in the first cycle after reset", what));
+      end else if (value[5] !== expected) begin
+        fail($sformatf("%s: CFG_ERR reads %b in the first cycle after reset, expected %b (STATUS %h)",
+                       what, value[5], expected, value));
+      end else if (value !== model_value) begin
+        fail($sformatf("%s: STATUS reads %h in the first cycle after reset, expected %h", what,
+                       value, model_value));
+      end
+      if (cfg_ack_ns < core_release_ns + 63.0 * period_ns) begin
+        fail($sformatf("%s: acknowledged %0.1f ns after the core reset ended, within the 63 cycles in which the core takes no request",
+                       what, cfg_ack_ns - core_release_ns));
+      end
+    endtask
+
+    // One reset at its minimum length while a run streams. With 'first_write' the first
+    // access after the release is an illegal SHIFT write from a clear flag, else a STATUS read
+    // with the flag set.
+    task automatic cfg_err_traffic_reset(int kind, bit first_write);
+      longint beats_before;
+      string  what;
+      what = $sformatf("CFG_ERR, %s in traffic, %s first", reset_name(kind),
+                       first_write ? "write" : "read");
+      taps_random();
+      load_and_swap(12);
+      configure(16, 4, 16'h3000, 16'h0777, 8'hFF);
+      if (first_write) begin
+        if (model.cfg_err) begin
+          clear_cfg_err($sformatf("%s: clear before", what));
+        end
+      end else begin
+        reg_write(ADDR_CODE_LEN, 32'd200);
+        check_cfg_err(1'b1, $sformatf("%s: set before", what));
+      end
+      start_run();
+      push_periods(12);
+      in_gap_max = 1;
+      ready_mode = READY_RANDOM;
+      wait_out_last(2 + out_last_cycle.size(), 3000, what);
+      wait_core($urandom_range(0, 40));
+      pulse_resets(kind);
+
+      if (first_write) begin
+        first_cycle_write(ADDR_SHIFT, 32'd13, what);
+        check_cfg_err(1'b1, $sformatf("%s: set by the write", what));
+      end else begin
+        first_cycle_status(kind == RESET_CFG, what);
+      end
+
+      if (kind == RESET_CFG) begin
+
+        // the core carries on
+        beats_before = out_beats;
+        wait_input_sent(4000, what);
+        wait_output_settled(2000, what);
+        if (out_beats == beats_before) begin
+          fail($sformatf("%s: output stopped across a cfg reset", what));
+        end
+        check_cfg_err(1'b1, $sformatf("%s: after the run", what));
+        stop_quiet(what);
+      end else begin
+        check_all_registers($sformatf("%s: reset values", what));
+      end
+      in_gap_max = 0;
+      ready_mode = READY_HIGH;
+    endtask
+
+    // One reset at its minimum length 'offset' clk_core cycles after cfg_req of a STATUS read
+    // rises, with the flag set.
+    task automatic cfg_err_transfer_reset(int kind, int offset);
+      bit [31:0] value;
+      bit [31:0] captured;
+      bit [31:0] known;
+      bit        acked;
+      real       ack_ns;
+      string     what;
+      what = $sformatf("CFG_ERR, %s %0d cycles into a STATUS read", reset_name(kind), offset);
+      if (!model.cfg_err) begin
+        reg_write(ADDR_SHIFT, 32'(11 + offset % 5));
+      end
+      captured = model.read_reg(ADDR_STATUS, known);
+      ack_ns = 0.0;
+      acked = 1'b0;
+      fork
+        begin
+          cfg_abort_on_reset = kind != RESET_CORE;
+          cfg_access(1'b0, ADDR_STATUS, 32'($urandom), value, acked);
+          ack_ns = cfg_ack_ns;
+        end
+        begin
+          @(posedge cfg_req);
+          #(offset * period_ns);
+          pulse_resets(kind);
+        end
+      join
+      cfg_abort_on_reset = 1'b0;
+
+      if (kind == RESET_CORE) begin
+        // A read acknowledged within the hold-off was carried out before the reset.
+        if (!acked) begin
+          fail($sformatf("%s: the request was never acknowledged", what));
+        end else if (ack_ns < core_release_ns + 63.0 * period_ns && value !== captured) begin
+          fail($sformatf("%s: read acknowledged %0.1f ns after the release gave %h, expected the value captured before the reset, %h",
+                         what, ack_ns - core_release_ns, value, captured));
+        end else if (ack_ns >= core_release_ns + 63.0 * period_ns && value !== 32'd0) begin
+          fail($sformatf("%s: read carried out after the reset gave %h, expected the reset value 0",
+                         what, value));
+        end
+        check_cfg_err(1'b0, $sformatf("%s: after the reset", what));
+      end else begin
+        if (acked && value !== captured) begin
+          fail($sformatf("%s: read %h, expected %h", what, value, captured));
+        end
+        first_cycle_status(1'b1, what);
+      end
+    endtask
+
+    task automatic test_cfg_err();
+      bit [31:0] illegal_len [16] = '{32'd17, 32'd18, 32'd19, 32'd126, 32'd12, 32'd4, 32'd15,
+                                      32'd132, 32'd200, 32'd129, 32'd252, 32'd0, 32'd255,
+                                      32'h0000_0100, 32'hFFFF_FF11, 32'hFFFF_FFFF};
+      bit [31:0] old_len [4] = '{32'd36, 32'd128, 32'd16, 32'd100};
+      bit [31:0] illegal_shift [7] = '{32'd11, 32'd12, 32'd13, 32'd14, 32'd15, 32'hFFFF_FFFB,
+                                       32'h0000_00AC};
+      bit [31:0] old_shift [3] = '{32'd3, 32'd10, 32'd0};
+      bit [31:0] legal_len [4] = '{32'd16, 32'd128, 32'hFFFF_FF10, 32'h0000_0180};
+      bit [31:0] legal_shift [4] = '{32'd0, 32'd10, 32'hFFFF_FFF0, 32'h0000_001A};
+      bit [7:0]  unmapped [4] = '{8'h82, 8'h13, 8'h21, 8'hFF};
+      real       start_ns;
+      set_watchdog(200000.0);
+      power_up();
+      check_cfg_err(1'b0, "CFG_ERR after power-up");
+
+      // every illegal class, each from a clear flag
+      foreach (illegal_len[index]) begin
+        illegal_write(ADDR_CODE_LEN, illegal_len[index], old_len[index % 4]);
+      end
+      foreach (illegal_shift[index]) begin
+        illegal_write(ADDR_SHIFT, illegal_shift[index], old_shift[index % 3]);
+      end
+
+      // a second illegal write keeps the flag
+      reg_write(ADDR_CODE_LEN, 32'd17);
+      check_cfg_err(1'b1, "second illegal write");
+
+      // legal ends, from a set flag and from a clear one
+      foreach (legal_len[index]) begin
+        legal_write(ADDR_CODE_LEN, legal_len[index], 1'b1);
+      end
+      foreach (legal_shift[index]) begin
+        legal_write(ADDR_SHIFT, legal_shift[index], 1'b1);
+      end
+      clear_cfg_err("clear before legal writes");
+      foreach (legal_len[index]) begin
+        legal_write(ADDR_CODE_LEN, legal_len[index], 1'b0);
+      end
+      foreach (legal_shift[index]) begin
+        legal_write(ADDR_SHIFT, legal_shift[index], 1'b0);
+      end
+
+      // Other addresses and reads, each with a low byte that CODE_LEN and SHIFT would refuse.
+      // The unmapped addresses share their low bits with CODE_LEN or SHIFT.
+      reg_write(ADDR_CTRL, 32'h0000_00FC);
+      check_cfg_err(1'b0, "CTRL write with RUN 0");
+      reg_write(ADDR_STATUS, 32'h0000_00DD);
+      check_cfg_err(1'b0, "STATUS write without bits 1 and 5");
+      reg_write(ADDR_PHASE_INIT, 32'h0000_00FF);
+      check_cfg_err(1'b0, "PHASE_INIT write");
+      reg_write(ADDR_PHASE_STEP, 32'h0000_00FD);
+      check_cfg_err(1'b0, "PHASE_STEP write");
+      reg_write(ADDR_CH_EN, 32'h0000_00FF);
+      check_cfg_err(1'b0, "CH_EN write");
+      reg_write(ADDR_TAP_ADDR, 32'h0000_00FE);
+      check_cfg_err(1'b0, "TAP_ADDR write");
+      reg_write(ADDR_TAP_DATA, 32'h0000_00FF);
+      check_cfg_err(1'b0, "TAP_DATA write");
+      foreach (unmapped[index]) begin
+        reg_write(unmapped[index], 32'hFFFF_FFFF);
+        check_cfg_err(1'b0, $sformatf("write of unmapped address %h", unmapped[index]));
+      end
+      read_with_data(ADDR_CODE_LEN, 32'h0000_00FF, "CODE_LEN read with an illegal write field");
+      read_with_data(ADDR_SHIFT, 32'hFFFF_FFFF, "SHIFT read with an illegal write field");
+      read_with_data(8'h82, 32'h0000_0011, "unmapped read with an illegal write field");
+      check_cfg_err(1'b0, "reads");
+
+      // every register read with the flag set; bit 5 clear in each value but STATUS
+      reg_write(ADDR_CODE_LEN, 32'd68);
+      reg_write(ADDR_SHIFT, 32'd6);
+      reg_write(ADDR_PHASE_INIT, 32'h0000_9D1E);
+      reg_write(ADDR_PHASE_STEP, 32'h0000_00C3);
+      reg_write(ADDR_CH_EN, 32'h0000_005A);
+      reg_write(ADDR_TAP_ADDR, 32'h0000_0010);
+      reg_write(ADDR_TAP_DATA, 32'h8844_1100);
+      reg_write(ADDR_TAP_ADDR, 32'h0000_0010);
+      reg_write(ADDR_SHIFT, 32'd12);
+      check_cfg_err(1'b1, "flag set for the read-back");
+      check_every_register("every register with CFG_ERR set");
+      reg_expect(8'h09, 32'd0, 32'hFFFF_FFFF, "unmapped address with CFG_ERR set");
+      reg_expect(8'h21, 32'd0, 32'hFFFF_FFFF, "unmapped address with CFG_ERR set");
+
+      // CFG_ERR and FRAME_ERR cleared apart, during a run with an early in_last
+      taps_random();
+      load_and_swap(12);
+      configure(16, 4, 16'h0, 16'h1111, 8'hFF);
+      clear_cfg_err("clear before the run");
+      start_run();
+      push_periods(4);
+      push_framed(7, 1'b1);
+      push_periods(4);
+      wait_input_sent(2000, "FRAME_ERR with CFG_ERR");
+      wait_output_settled(1000, "FRAME_ERR with CFG_ERR");
+      if (!model.frame_err) begin
+        fail("bench: the early in_last left FRAME_ERR clear in the model");
+      end
+      reg_write(ADDR_SHIFT, 32'd14);
+      check_cfg_err(1'b1, "illegal SHIFT during a run, FRAME_ERR set");
+      reg_write(ADDR_STATUS, 32'h0000_0020);
+      check_cfg_err(1'b0, "STATUS = 0x20 clears CFG_ERR alone");
+      reg_expect(ADDR_STATUS, 32'h0000_0002, 32'h0000_0022, "FRAME_ERR after STATUS = 0x20");
+      reg_write(ADDR_CODE_LEN, 32'd131);
+      check_cfg_err(1'b1, "set after a clear");
+      reg_write(ADDR_STATUS, 32'h0000_0002);
+      check_cfg_err(1'b1, "STATUS = 0x02 clears FRAME_ERR alone");
+      reg_expect(ADDR_STATUS, 32'h0000_0020, 32'h0000_0022, "FRAME_ERR after STATUS = 0x02");
+      reg_write(ADDR_STATUS, 32'hFFFF_FFDF);
+      check_cfg_err(1'b1, "STATUS write of every bit but bit 5");
+      push_framed(5, 1'b1);
+      push_periods(3);
+      wait_input_sent(2000, "second early in_last");
+      wait_output_settled(1000, "second early in_last");
+      reg_expect(ADDR_STATUS, 32'h0000_0022, 32'h0000_0022, "both flags set");
+      reg_write(ADDR_STATUS, 32'h0000_0022);
+      check_cfg_err(1'b0, "STATUS = 0x22 clears both");
+      reg_expect(ADDR_STATUS, 32'h0000_0000, 32'h0000_0022, "both flags after STATUS = 0x22");
+      stop_quiet("CFG_ERR with FRAME_ERR");
+
+      // each reset alone in traffic, a STATUS read and an illegal write as first access
+      cfg_err_traffic_reset(RESET_CORE, 1'b0);
+      cfg_err_traffic_reset(RESET_CFG, 1'b0);
+      cfg_err_traffic_reset(RESET_CORE, 1'b1);
+      cfg_err_traffic_reset(RESET_CFG, 1'b1);
+
+      // each reset alone in every cycle of a STATUS read
+      start_ns = $realtime;
+      for (int kind = RESET_CORE; kind <= RESET_CFG; kind++) begin
+        for (int offset = 0; offset < 80; offset++) begin
+          cfg_err_transfer_reset(kind, offset);
+        end
+      end
+      $display("%0.3f ns: CFG_ERR transfer sweep took %0.0f ns", $realtime, $realtime - start_ns);
+    endtask
+
   endclass
 
   bench_steps steps = new();
@@ -2809,6 +3140,7 @@
       "passthrough":  steps.test_passthrough();
       "lastpass":     steps.test_lastpass();
       "rings":        steps.test_rings();
+      "cfg_err":      steps.test_cfg_err();
       default:        fail($sformatf("unknown test %s", name));
     endcase
   endtask
