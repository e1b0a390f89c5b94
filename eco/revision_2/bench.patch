--- a/tb/nle_model.sv
+++ b/tb/nle_model.sv
@@ -239,9 +239,26 @@
     return total;
   endfunction
 
-  // Corrected sample z of one position, both polarizations
+  // Revision 2 clips every output component to -127..+127
+  localparam logic [7:0] OUTPUT_MIN = 8'h81;
+
+  function automatic logic [31:0] clipped(logic [31:0] word);
+    for (int part = 0; part < 4; part++) begin
+      if (word[8*part +: 8] == 8'h80) word[8*part +: 8] = OUTPUT_MIN;
+    end
+    return word;
+  endfunction
+
+  // Corrected sample of one position as it leaves the block
   function automatic logic [31:0] corrected(logic [31:0] sample_in, coefficients_t coefficients,
                                             group_sums_t scaled, bit correction_enable);
+    return clipped(corrected_before_clip(sample_in, coefficients, scaled, correction_enable));
+  endfunction
+
+  // Corrected sample z of one position, both polarizations, before the
+  // output clip. The error is formed from it.
+  function automatic logic [31:0] corrected_before_clip(logic [31:0] sample_in, coefficients_t coefficients,
+                                                        group_sums_t scaled, bit correction_enable);
     /*verilator no_inline_task*/
     complex_t z [2];
     if (!correction_enable) return sample_in;
@@ -368,6 +385,9 @@
     logic [159:0] pending_window;
     logic [159:0] buffer_window [BUFFER_SIZE];
     complex_t     buffer_error  [BUFFER_SIZE][2];
+    logic [31:0]  buffer_sample [BUFFER_SIZE];
+    bit           buffer_undecided;
+    int           undecided_buffers;
     longint       accept_edges [$];
 
     // ------------------------------------------------------------------------
@@ -382,8 +402,19 @@
 
     int           saturations [6];
 
+    // ------------------------------------------------------------------------
+    // Output clip cases seen
+    // ------------------------------------------------------------------------
+
+    // Components checked: difference below -128 with the correction on,
+    // -128 with the correction off, +127 and -127 through unchanged, and
+    // snapshots whose error was formed from a clipped -128
+    int           clip_cases [5];
+
     function new();
       foreach (saturations[index]) saturations[index] = 0;
+      foreach (clip_cases[index]) clip_cases[index] = 0;
+      undecided_buffers = 0;
       core_reset();
       config_reset();
     endfunction
@@ -424,6 +455,7 @@
       busy_until = -1000;
       fill       = 0;
       pending    = 0;
+      buffer_undecided = 0;
       accept_edges.delete();
       sticky_events.delete();
     endfunction
@@ -437,6 +469,7 @@
         fill    = 0;
         gap     = 0;
         pending = 0;
+        buffer_undecided = 0;
       end
       lms_en = enable;
     endfunction
@@ -578,15 +611,62 @@
       for (int position = 0; position < POSITIONS; position++) begin
         scaled = scaled_sums(position_window(window, position));
         result[32*position +: 32] = corrected(sample_in[32*position +: 32], coef, scaled, corr_en);
+        count_clip_cases(corrected_before_clip(sample_in[32*position +: 32], coef, scaled, corr_en));
         if (corr_en) begin
           for (int polarization = 0; polarization < 2; polarization++) begin
             x = sample(sample_in[32*position +: 32], polarization);
             d = correction(coef, scaled, polarization);
             count_saturation(longint'(x.re) - d.re, 8, 0);
             count_saturation(longint'(x.im) - d.im, 8, 0);
+            if (longint'(x.re) - d.re < -128) clip_cases[0]++;
+            if (longint'(x.im) - d.im < -128) clip_cases[0]++;
+          end
+        end
+      end
+      return result;
+    endfunction
+
+    function void count_clip_cases(logic [31:0] before_clip);
+      for (int part = 0; part < 4; part++) begin
+        if (!corr_en && before_clip[8*part +: 8] == 8'h80) clip_cases[1]++;
+        if (before_clip[8*part +: 8] == 8'h7F) clip_cases[2]++;
+        if (before_clip[8*part +: 8] == 8'h81) clip_cases[3]++;
+      end
+    endfunction
+
+    // The corrected sample before the clip, from the one observed at the
+    // output. A -127 there came from -128 or -127. With the correction off
+    // the sample itself tells. With it on, the coefficients in use may be
+    // unknown while the engine runs, so the two errors are compared, and
+    // where they give different steps the buffer is undecided.
+    function logic [31:0] sample_before_clip(logic [31:0] observed, logic [31:0] sample_in,
+                                             logic [111:0] window, logic [15:0] own_symbol);
+      logic [31:0] result;
+      logic [31:0] lowest;
+      group_sums_t scaled;
+      complex_t    error_low;
+      complex_t    error_high;
+      result = observed;
+      for (int part = 0; part < 4; part++) begin
+        if (observed[8*part +: 8] == OUTPUT_MIN) begin
+          if (!corr_en) begin
+            result[8*part +: 8] = sample_in[8*part +: 8];
+          end else begin
+            lowest = observed;
+            lowest[8*part +: 8] = 8'h80;
+            scaled = scaled_sums(window);
+            for (int polarization = 0; polarization < 2; polarization++) begin
+              error_low  = error(lowest, own_symbol, err_scale, polarization);
+              error_high = error(observed, own_symbol, err_scale, polarization);
+              for (int index = polarization; index < COEFFICIENT_COUNT; index += 2) begin
+                if (lms_step(error_low, scaled[index], step) != lms_step(error_high, scaled[index], step))
+                  buffer_undecided = 1;
+              end
+            end
           end
         end
       end
+      if (result != observed) clip_cases[4]++;
       return result;
     endfunction
 
@@ -615,11 +695,14 @@
 
       position = pending_address % POSITIONS;
       buffer_window[pending_address] = pending_window;
+      buffer_sample[pending_address] =
+        sample_before_clip(observed[32*position +: 32], sample_in[32*position +: 32],
+                           position_window(pending_window, position), pending_window[48 + 16*position +: 16]);
       for (int polarization = 0; polarization < 2; polarization++) begin
         buffer_error[pending_address][polarization] =
-          error(observed[32*position +: 32], pending_window[48 + 16*position +: 16],
+          error(buffer_sample[pending_address], pending_window[48 + 16*position +: 16],
                 err_scale, polarization);
-        z = sample(observed[32*position +: 32], polarization);
+        z = sample(buffer_sample[pending_address], polarization);
         d = symbol(pending_window[48 + 16*position +: 16], polarization);
         count_saturation(longint'(z.re) - err_scale * d.re, 7, 1);
         count_saturation(longint'(z.im) - err_scale * d.im, 7, 1);
@@ -653,8 +736,9 @@
         end
       end
 
+      if (buffer_undecided) undecided_buffers++;
       for (int index = 0; index < COEFFICIENT_COUNT; index++) begin
-        if (coef_state[index] == COEF_KNOWN) begin
+        if (coef_state[index] == COEF_KNOWN && !buffer_undecided) begin
           trace[index][0] = coef[index];
           for (int address = 0; address < BUFFER_SIZE; address++) begin
             trace[index][address + 1] = lms_apply(trace[index][address], steps[index][address]);
@@ -667,6 +751,7 @@
           coef_state[index] = COEF_UNKNOWN;
         end
       end
+      buffer_undecided = 0;
       engine_running = 1;
     endfunction
 
--- a/tb/nle_tb.sv
+++ b/tb/nle_tb.sv
@@ -13,7 +13,7 @@
   // Constants
   // ==========================================================================
 
-  localparam logic [31:0] ID_VALUE = 32'h4E4C4501;
+  localparam logic [31:0] ID_VALUE = 32'h4E4C4502;
 
   localparam int ADDRESS_ID        = 8'h00;
   localparam int ADDRESS_CTRL      = 8'h01;
@@ -450,9 +450,8 @@
   int     scale_before   = 0;
   longint scale_settled  = 0;
 
-  // Snapshots of the filling buffer: corrected samples seen at eq_out and
-  // the other ERRSCALE that the error may have used (-1 for none)
-  logic [127:0]  snapshot_observed [BUFFER_SIZE];
+  // Snapshots of the filling buffer: the other ERRSCALE that the error may
+  // have used (-1 for none)
   int            snapshot_other    [BUFFER_SIZE];
   coefficients_t scale_outcomes    [$];
   int            mixed_snapshots   [$];
@@ -590,7 +589,6 @@
     end
 
     if (model.pending && model.pending_edge + OUTPUT_LATENCY == e) begin
-      snapshot_observed[model.pending_address] = eq_out_data;
       snapshot_other[model.pending_address]    = other_scale(n);
     end
     if (model.observe_output(e, eq_out_data)) engine_handed(e);
@@ -639,7 +637,7 @@
       position = mixed[item] % POSITIONS;
       scaled   = scaled_sums(position_window(model.buffer_window[mixed[item]], position));
       for (int polarization = 0; polarization < 2; polarization++) begin
-        other_error[polarization] = error(snapshot_observed[mixed[item]][32*position +: 32],
+        other_error[polarization] = error(model.buffer_sample[mixed[item]],
                                           model.buffer_window[mixed[item]][48 + 16*position +: 16],
                                           snapshot_other[mixed[item]], polarization);
       end
@@ -1355,10 +1353,15 @@
     expect_complex("D X", correction(coefficients, sums, 0), 2, 2);
     expect_complex("D Y", correction(coefficients, sums, 1), -2, -3);
 
-    // Corrected sample with saturation both ways
+    // Corrected sample with saturation both ways, clipped to -127 at the output
     z = corrected(sample_word(make_complex(120, -127), make_complex(127, -126)), coefficients, sums, 1);
-    expect_complex("z X", sample(z, 0), 118, -128);
+    expect_complex("z X", sample(z, 0), 118, -127);
     expect_complex("z Y", sample(z, 1), 127, -123);
+    z = corrected_before_clip(sample_word(make_complex(120, -127), make_complex(127, -126)), coefficients, sums, 1);
+    expect_complex("z X before clip", sample(z, 0), 118, -128);
+    z = corrected(sample_word(make_complex(-128, 127), make_complex(-127, 0)), coefficients, sums, 0);
+    expect_complex("z off X", sample(z, 0), -127, 127);
+    expect_complex("z off Y", sample(z, 1), -127, 0);
     z = corrected(sample_word(make_complex(10, -20), make_complex(-5, 40)), coefficients, sums, 0);
     expect_complex("z off", sample(z, 0), 10, -20);
 
@@ -1774,6 +1777,50 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Output clip and ID of revision 2
+  // --------------------------------------------------------------------------
+
+  task automatic test_revision();
+    string case_names [5] = '{"difference below -128", "-128 with the correction off", "+127 unchanged",
+                              "-127 unchanged", "error from a clipped -128"};
+
+    read_register(ADDRESS_ID);
+
+    // Differences below -128 through the widest products
+    symbol_mode = SYMBOLS_MINIMUM;
+    sample_mode = SAMPLES_EXTREME;
+    reg_write(ADDRESS_CTRL, ctrl_word(1, 0, 1, 1));
+    write_coefficients(extreme_coefficients());
+    traffic_on = 1;
+    wait_edges(100);
+
+    // -128, -127 and +127 with the correction off
+    reg_write(ADDRESS_CTRL, ctrl_word(0, 0, 1, 1));
+    wait_edges(100);
+
+    // Snapshots of clipped samples. With k = 15 and d = -8 - 8j an error
+    // formed from -128 is -8 and one from the clipped -127 is -7.
+    quiet_streams();
+    write_coefficients(random_coefficients(1000));
+    reg_write(ADDRESS_ERRSCALE, 15);
+    reg_write(ADDRESS_LMS, lms_word(1, 0));
+    reg_write(ADDRESS_CTRL, ctrl_word(0, 1, 1, 1));
+    traffic_on = 1;
+    wait_buffers(1);
+    wait_engine();
+    read_coefficients();
+    quiet_streams();
+    read_register(ADDRESS_ID);
+
+    foreach (case_names[index]) begin
+      $display("revision 2 case %s: %0d", case_names[index], model.clip_cases[index]);
+      if (model.clip_cases[index] == 0) fail({"revision 2 case never reached: ", case_names[index]});
+    end
+    if (model.undecided_buffers != 0)
+      fail($sformatf("%0d buffers with an undecided clipped snapshot", model.undecided_buffers));
+  endtask
+
+  // --------------------------------------------------------------------------
   // Rounding to nearest, ties to even
   // --------------------------------------------------------------------------
 
@@ -2225,6 +2272,7 @@
       "review":       test_review();
       "registers":    test_registers();
       "errscale":     test_errscale();
+      "revision":     test_revision();
       default:        fail({"unknown test ", test_name});
     endcase
   endtask
@@ -2243,6 +2291,9 @@
     power_up();
     run_test();
     wait_edges(20);
+    if (model.undecided_buffers != 0)
+      $display("%0d buffers undecided by the output clip, their coefficients taken as read",
+               model.undecided_buffers);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", errors);
     $finish;
