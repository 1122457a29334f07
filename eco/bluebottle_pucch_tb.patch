--- a/tb/bluebottle_pucch_tb.sv
+++ b/tb/bluebottle_pucch_tb.sv
@@ -1579,6 +1579,49 @@
     if (irq_rises != slot_total) fail($sformatf("%0d interrupts for %0d slots", irq_rises, slot_total));
   endtask
 
+  // RUN: DESCRIPTOR STAGING
+  // Word 1 is stored as written, so every half reads back unchanged
+  task automatic expect_word(input int user, input logic [63:0] expected, input string what);
+    expect_read(descriptor_address(user, 1, 0), '1, expected[31:0], {what, ", low half"});
+    expect_read(descriptor_address(user, 1, 1), '1, expected[63:32], {what, ", high half"});
+  endtask
+
+  task automatic write_pair(input int user, input logic [63:0] word, input string what);
+    apb_write(descriptor_address(user, 1, 0), word[31:0]);
+    apb_write(descriptor_address(user, 1, 1), word[63:32]);
+    expect_word(user, word, what);
+  endtask
+
+  task automatic run_staging();
+    // High half after a core reset alone
+    write_pair(5, 64'h1111_2222_3333_4444, "pair before the core reset");
+    core_reset_pulse(40);
+    repeat (5) @(posedge pclk);
+    expect_refused(1'b1, descriptor_address(5, 1, 1), 32'hDEAD_BEEF, "high half with no low half after a core reset");
+    expect_word(5, 64'h1111_2222_3333_4444, "word after a high half refused after a core reset");
+    write_pair(5, 64'h5555_6666_7777_8888, "pair after the refused high half");
+
+    // Second high half after a commit
+    expect_refused(1'b1, descriptor_address(5, 1, 1), 32'hDEAD_BEEF, "second high half after a commit");
+    expect_word(5, 64'h5555_6666_7777_8888, "word after a second high half");
+    write_pair(5, 64'h9999_AAAA_BBBB_CCCC, "pair after the second high half");
+
+    // Low half kept through an APB reset alone
+    apb_write(descriptor_address(5, 1, 0), 32'h0123_4567);
+    apb_reset_pulse(3);
+    @(posedge pclk);
+    apb_write(descriptor_address(5, 1, 1), 32'h89AB_CDEF);
+    expect_word(5, 64'h89AB_CDEF_0123_4567, "word with its low half written before an APB reset");
+    write_pair(5, 64'h1357_9BDF_2468_ACE0, "pair after the APB reset");
+
+    // Halves to different words
+    apb_write(descriptor_address(5, 1, 0), 32'hFEDC_BA98);
+    apb_write(descriptor_address(6, 1, 1), 32'h7654_3210);
+    expect_word(6, 64'h7654_3210_FEDC_BA98, "high half to another word");
+    expect_word(5, 64'h1357_9BDF_2468_ACE0, "word of the low half");
+    write_pair(6, 64'h0F0F_F0F0_A5A5_5A5A, "pair after halves to different words");
+  endtask
+
   // TEST SELECTION
   real watchdog_us = 2000.0;
 
@@ -1587,7 +1630,8 @@
     if (!$value$plusargs("vectors=%s", vector_path)) vector_path = "tests/cases/bench";
     if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 2000.0;
     if (!$value$plusargs("mismatches=%d", mismatch_limit)) mismatch_limit = 1;
-    load_vectors();
+    // The staging run has no vectors
+    if (test_name != "staging") load_vectors();
     reset_both();
 
     case (test_name)
@@ -1612,6 +1656,7 @@
       "resets": run_resets();
       "stream": run_stream();
       "review": run_review();
+      "staging": run_staging();
       default: fail({"no test named ", test_name});
     endcase
 
