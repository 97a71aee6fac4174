diff -ru a/scripts/fault_targets.py b/scripts/fault_targets.py
--- a/scripts/fault_targets.py
+++ b/scripts/fault_targets.py
@@ -93,6 +93,8 @@
         ("faulted_q_a", 1, ""),
         ("faulted_q_b", 1, ""),
         ("alarm", 1, ""),
+        ("alarm_b", 1, ""),
+        ("alarm_c", 1, ""),
         ("control_q", 1, ""),
         ("fault_event", 1, ""),
     ],
@@ -172,7 +174,8 @@
     ],
 }
 
-# data registers, not flipped: shares, keys, keystream and the check's two sides
+# data registers, not flipped: shares, keys, keystream, the check's two sides, and the alarm's
+# causes, which reach no output but the register port
 DATA = {
     "chirk_lane": ["r1_p00_a", "r1_p01_a", "r1_p10_a", "r1_p11_a", "r2_z0_a", "r2_t_a", "r2_p11_a",
                    "r3_z0_a", "r3_z1_a", "r1_p00_b", "r1_p01_b", "r1_p10_b", "r1_p11_b", "r2_z0_b",
@@ -180,6 +183,7 @@
                    "xr_b", "x3_b", "xh_b"],
     "chirk_keystream": ["state_q", "keystream"],
     "chirk_state": ["state_q", "key_q"],
+    "chirk_check": ["alarm_cause"],
     "chirk_dout": ["buffer_a", "buffer_b", "left_q", "right_q", "dout_data"],
     "chirk_din": ["beat_data"],
     "chirk_keystore": ["write_key", "access_data", "bank_word", "rd_data_a", "rd_data_b",
diff -ru a/scripts/share_classes.py b/scripts/share_classes.py
--- a/scripts/share_classes.py
+++ b/scripts/share_classes.py
@@ -138,8 +138,9 @@
     (r"u_keystore\.(write_slot(_[ab])?|write_round|write_beat|write_full|write_upper|key_ready|keyseq_event|mismatch"
      r"|slot_valid_[ab]|slot_loading_[ab]|round_read_[ab]|key0_read_[ab]|round_bank_[ab])", None, NONE),
 
-    # the alarm compares the check sides, so its cone holds every share, and it holds none itself
-    (r"u_check\.(alarm|fault_event)", None, "none/compare", SHARES),
+    # the alarm's copies and causes compare the check sides, so their cones hold every share, and
+    # they hold none themselves
+    (r"u_check\.(alarm(_[bc])?|alarm_cause|fault_event)", None, "none/compare", SHARES),
 
     # control, register port, entropy and reset units hold no share
     (r"u_(seq|regs|entropy|check|rst_sync)\..+", None, NONE),
