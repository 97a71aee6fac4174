diff -ru a/tests/fault/fault_bench.svh b/tests/fault/fault_bench.svh
--- a/tests/fault/fault_bench.svh
+++ b/tests/fault/fault_bench.svh
@@ -66,6 +66,9 @@
   string cases = "tests/cases";
   bit    read_cause = 1'b0;
   bit    clear_cause = 1'b0;
+  bit    bare_clear = 1'b0;
+  bit    early_ack = 1'b0;
+  bit    skip_ack = 1'b0;
 
   // clocks, at different phases
   always #(CORE_PERIOD / 2) core_clk = ~core_clk;
@@ -262,6 +265,9 @@
     void'($value$plusargs("cases=%s", cases));
     read_cause = $test$plusargs("read_cause");
     clear_cause = $test$plusargs("clear_cause");
+    bare_clear = $test$plusargs("bare_clear");
+    early_ack = $test$plusargs("early_ack");
+    skip_ack = $test$plusargs("skip_ack");
     $readmemh({cases, "/kat_keys.hex"}, keys);
     $readmemh({cases, "/kat_blocks.hex"}, blocks);
     $readmemh({cases, "/kat_keyidx.hex"}, key_index);
@@ -340,6 +346,29 @@
       $display("ID %0d %08h", cycle, value);
       cfg_read(ADDR_ALARM_CAUSE, value);
       $display("CAUSE %0d %08h", cycle, value);
+
+      // From ID version 3 an ALARM_CLEAR before the cause is written back must leave the alarm
+      // raised. ALARM_CAUSE is read again after the write-back, and the next clear must drop the
+      // alarm where it reads 0, and keep it where a fault that persists has set it again. The
+      // campaign's own checks write the cause back before the bare clear, or never.
+      if (bare_clear) begin
+        logic level;
+        if (early_ack) begin
+          cfg_write(ADDR_ALARM_CAUSE, value);
+        end
+        level = alarm;
+        cfg_write(ADDR_ALARM_CLEAR, 32'h1);
+        repeat (4) core_step();
+        $display("BARE %0d alarm=%b->%b", cycle, level, alarm);
+        if (!skip_ack) begin
+          cfg_write(ADDR_ALARM_CAUSE, value);
+        end
+        cfg_read(ADDR_ALARM_CAUSE, value);
+        level = alarm;
+        cfg_write(ADDR_ALARM_CLEAR, 32'h1);
+        repeat (4) core_step();
+        $display("ACKED %0d alarm=%b->%b cause=%08h", cycle, level, alarm, value);
+      end
     end
     $display("END %0d alarm=%0d", cycle, alarm);
     $finish;
diff -ru a/scripts/fault_campaign.py b/scripts/fault_campaign.py
--- a/scripts/fault_campaign.py
+++ b/scripts/fault_campaign.py
@@ -3,8 +3,11 @@
 
 A run fails where a block leaves with dout_fault low and a wrong ciphertext, where a block is lost,
 and where a faulted block leaves without an alarm. From ID version 2 (release 1.1) on, a run also
-fails where it raised the alarm and ALARM_CAUSE reads 0 at its end. The campaign exits with 1 on any
-such run and on any run that cannot run.
+fails where it raised the alarm and ALARM_CAUSE reads 0 at its end. With --bare-clear (release 1.2,
+ID version 3), every run ends with an ALARM_CLEAR before the cause is written back and one after,
+and a run that raised the alarm fails where the first drops it, or where the second leaves it with
+ALARM_CAUSE read as 0 after the write-back or drops it with a cause read. The campaign exits with 1
+on any such run and on any run that cannot run.
 """
 
 import argparse
@@ -32,8 +35,12 @@
 FAULTY_BLOCKS = 2
 CLASSES = ["masked", "alarm only", "detected", "detected, no alarm", "hang", "FAIL"]
 NO_CAUSE = "alarm, no cause"
-FAILING = ["FAIL", "error", "hang", "detected, no alarm", NO_CAUSE]
+BARE_DROPPED = "bare clear dropped"
+ACK_HELD = "held after ack"
+FAILING = ["FAIL", "error", "hang", "detected, no alarm", NO_CAUSE, BARE_DROPPED, ACK_HELD]
 CAUSE_VERSION = 2
+GATED_CLEAR_VERSION = 3
+VERSIONS = (1, CAUSE_VERSION, GATED_CLEAR_VERSION)
 ALARM_PROBE = "u_seq.u_control_a.busy"
 RUN_TIMEOUT_S = 60
 
@@ -167,14 +174,30 @@
     return None
 
 
-def classify(output, expect, targeted, cause=False):
+def clear_levels(fields):
+    """The alarm before and after a final ALARM_CLEAR, and ALARM_CAUSE where the line gives it, or
+    None where any is unknown."""
+    match = re.fullmatch(r"alarm=([01])->([01])( cause=[0-9a-f]{8})?", " ".join(fields[2:]))
+    if not match:
+        return None
+    cause = int(match.group(3)[7:], 16) if match.group(3) else None
+    return int(match.group(1)), int(match.group(2)), cause
+
+
+def classify(output, expect, targeted, cause=0, bare=False):
     """Outcome of one run: class, later-block verdict and a description.
 
-    With cause, the run also reads ALARM_CAUSE at its end, and an alarm that leaves it 0 fails."""
+    With cause, the ID version that the run must read, the run also reads ALARM_CAUSE at its end,
+    and an alarm that leaves it 0 fails. With bare, the run then writes ALARM_CLEAR before and after
+    writing the cause back, and an alarm fails that the first drops, or that the second leaves with
+    ALARM_CAUSE read as 0 after the write-back, or drops with a cause read."""
     taken = {}
     beats = []
     alarm_before_clear = False
     alarm_seen = False
+    alarm_falls = []
+    bare_levels = None
+    ack_levels = None
     cause_value = None
     cleared = False
     injected = False
@@ -191,6 +214,12 @@
         elif fields[0] == "ALARM" and fields[2] == "1":
             alarm_before_clear = alarm_before_clear or not cleared
             alarm_seen = True
+        elif fields[0] == "ALARM":
+            alarm_falls.append(fields[1])
+        elif fields[0] == "BARE":
+            bare_levels = clear_levels(fields) or "unknown"
+        elif fields[0] == "ACKED":
+            ack_levels = clear_levels(fields) or "unknown"
         elif fields[0] == "CAUSE":
             cause_value = int(fields[2], 16) if re.fullmatch(r"[0-9a-f]{8}", fields[2]) else -1
         elif fields[0] == "CLEAR":
@@ -263,8 +292,31 @@
             if alarm_seen and cause_value == 0 and kind not in ("FAIL", "hang"):
                 kind = NO_CAUSE
         version = id_version(output)
-        if ended == "END" and version != CAUSE_VERSION:
-            return "error", "", f"ID version {version}, expected {CAUSE_VERSION} with ALARM_CAUSE judged"
+        if ended == "END" and version != cause:
+            return "error", "", f"ID version {version}, expected {cause} with ALARM_CAUSE judged"
+
+    # the final clears, judged where the run raised the alarm and left a cause to write back
+    if bare:
+        if bare_levels in (None, "unknown") or ack_levels in (None, "unknown") or ack_levels[2] is None:
+            if kind not in ("FAIL", "hang"):
+                return "error", "", f"the final clears gave {bare_levels} and {ack_levels}"
+            notes.append("final clears not made")
+        else:
+            recause = ack_levels[2]
+            notes.append("alarm {}->{} at the bare clear, ALARM_CAUSE 0x{:02x} after the write-back, alarm {}->{} "
+                         "at the clear after it".format(*bare_levels[:2], recause, *ack_levels[:2]))
+            if alarm_seen and kind not in ("FAIL", "hang", "detected, no alarm", NO_CAUSE):
+                if bare_levels[0] == 0:
+                    kind = BARE_DROPPED
+                    notes.append("the alarm was already low at the bare clear, falling at cycle "
+                                 + ", ".join(alarm_falls))
+                elif bare_levels[1] == 0:
+                    kind = BARE_DROPPED
+                elif recause and ack_levels[1] == 0:
+                    kind = BARE_DROPPED
+                    notes.append("the clear after the write-back dropped the alarm with a cause set again")
+                elif not recause and ack_levels[1] == 1:
+                    kind = ACK_HELD
 
     later = [f"{name} {outcomes[name]}" for name in BLOCK_NAMES[FAULTY_BLOCKS:] if outcomes[name] != "correct"]
     if ended == "LIMIT":
@@ -290,36 +342,91 @@
     return lines
 
 
-def verdict(name, counts, cause):
+def verdict(name, counts, cause, bare=False):
     parts = [f"{counts.get('FAIL', 0)} wrong without dout_fault", f"{counts.get('hang', 0)} hangs",
              f"{counts.get('detected, no alarm', 0)} detected without an alarm"]
     if cause:
         parts.append(f"{counts.get(NO_CAUSE, 0)} alarms that left ALARM_CAUSE 0")
+    if bare:
+        parts.append(f"{counts.get(BARE_DROPPED, 0)} alarms dropped by ALARM_CLEAR before the write-back")
+        parts.append(f"{counts.get(ACK_HELD, 0)} alarms held by ALARM_CLEAR after the write-back")
     parts.append(f"{counts.get('error', 0)} runs that could not run")
     failed = sum(counts.get(kind, 0) for kind in FAILING)
     return failed, f"{name}: {'FAIL' if failed else 'PASS'} ({', '.join(parts)})"
 
 
+def clear_version(args, version):
+    """A message where the ID version does not suit the final clears' judgement, else None. Their
+    self-test runs on a release or a changed copy whose ALARM_CLEAR is not gated as in 1.2."""
+    if not args.bare_clear or args.clear_selftest or version == GATED_CLEAR_VERSION:
+        return None
+    return f"ID reads version {version}, so ALARM_CLEAR is not gated by ALARM_CAUSE"
+
+
+def run_plusargs(cause, bare):
+    return (["+read_cause"] if cause else []) + (["+bare_clear"] if bare else [])
+
+
+def clear_lines(bare, selftest):
+    if not bare:
+        return []
+    lines = [f"final clears: ALARM_CLEAR before the cause is written back and after it. An alarm that the first "
+             f"drops, or the second with a cause set again, is class {BARE_DROPPED}, and one that the second "
+             f"leaves with ALARM_CAUSE 0 is class {ACK_HELD}"]
+    if selftest:
+        lines.append("self-test of the final clears on a design whose ALARM_CLEAR is not gated as in release 1.2: "
+                     "every run that raised the alarm must fail them, but where a fault persists")
+    return lines
+
+
+def persisting(results):
+    """Runs whose cause was set again after the write-back, so that the last clear must keep the alarm."""
+    return sum(1 for *_, detail in results if re.search(r"ALARM_CAUSE 0x(?!00)[0-9a-f]+ after the write-back", detail))
+
+
+def clear_selftest_verdict(name, status, results):
+    """The self-test of the final clears passes where the campaign failed on them and every run could
+    run, and where every run that raised the alarm failed them, but for those whose cause was set
+    again after the write-back, since a fault that persists keeps the alarm in every release."""
+    counts = collections.Counter(result[3] for result in results)
+    judged = counts.get(BARE_DROPPED, 0) + counts.get(ACK_HELD, 0)
+    passed = [result for result in results if result[3] in ("alarm only", "detected") and not persisting([result])]
+    caught = status == 1 and judged > 0 and not passed and counts.get("error", 0) == 0
+    print(f"{name} self-test of the final clears: {'PASS' if caught else 'FAIL'}, "
+          f"{counts.get(BARE_DROPPED, 0)} runs judged {BARE_DROPPED} and {counts.get(ACK_HELD, 0)} {ACK_HELD}, "
+          f"{len(passed)} alarms that passed the final clears with no cause set again, "
+          f"{counts.get('error', 0)} runs that could not run")
+    return 0 if caught else 1
+
+
 def check_runs(binary, items, expect, args):
-    """The bench's own checks; returns whether ALARM_CAUSE is judged, or None on a failed check.
+    """The bench's own checks; returns the ID version at which ALARM_CAUSE is judged (0 where it is
+    not), or None on a failed check.
 
     The clean run also reads ID, whose version tells whether the RTL holds ALARM_CAUSE."""
     status, output = simulate(binary, -1, 0, "none", ["+read_cause"])
     version = id_version(output or "") if status == 0 else None
-    if version not in (1, CAUSE_VERSION):
-        print(f"fault campaign: the clean run read ID version {version}, expected 1 or {CAUSE_VERSION}")
+    if version not in VERSIONS:
+        print(f"fault campaign: the clean run read ID version {version}, expected one of {VERSIONS}")
         return None
-    cause = version == CAUSE_VERSION
-    if args.alarm_cause and not cause:
+    cause = version if version >= CAUSE_VERSION else 0
+    if (args.alarm_cause or args.bare_clear) and not cause:
         print(f"fault campaign: ID reads version {version}, so the RTL has no ALARM_CAUSE to judge")
         return None
-    extra = ["+read_cause"] if cause else []
+    message = clear_version(args, version)
+    if message:
+        print(f"fault campaign: {message}")
+        return None
+    extra = run_plusargs(cause, args.bare_clear)
 
     # The bench must pass without a fault and must see a flipped output data bit as a failure,
     # or the campaign could not tell a wrong block from a right one. With ALARM_CAUSE, a detected
     # flip must leave it set, and the same flip with the register cleared before the read must fail.
-    checks = [("clean run", None, "masked"), ("data probe", (len(items), 5, "output", extra), "FAIL")]
-    if cause:
+    # With the final clears, the same flip must fail with the cause written back before the bare
+    # clear, and pass with it never written back, since the last clear then meets a cause. Their
+    # self-test's design fails the final clears by intent, so it runs the first two checks only.
+    checks = [("clean run", (-1, 0, "none", extra), "masked"), ("data probe", (len(items), 5, "output", extra), "FAIL")]
+    if cause and not args.clear_selftest:
         names = [item["name"] for item in items]
         if ALARM_PROBE not in names:
             print(f"fault campaign: no target {ALARM_PROBE} for the ALARM_CAUSE checks")
@@ -327,12 +434,14 @@
         alarm = names.index(ALARM_PROBE)
         checks += [("alarm probe", (alarm, 0, "r5p9", extra), "detected"),
                    ("cleared cause probe", (alarm, 0, "r5p9", extra + ["+clear_cause"]), NO_CAUSE)]
+        if args.bare_clear:
+            checks += [("early write-back probe", (alarm, 0, "r5p9", extra + ["+early_ack"]), BARE_DROPPED),
+                       ("skipped write-back probe", (alarm, 0, "r5p9", extra + ["+skip_ack"]), "detected")]
     for what, run, wanted in checks:
-        if run is not None:
-            status, output = simulate(binary, *run)
-        targeted = run is not None
+        status, output = simulate(binary, *run)
+        targeted = run[0] >= 0
         if status == 0:
-            kind, later, detail = classify(output, expect, targeted, cause)
+            kind, later, detail = classify(output, expect, targeted, cause, args.bare_clear)
         else:
             kind, later, detail = "error", "", output
         if kind != wanted or later:
@@ -353,8 +462,16 @@
     parser.add_argument("--target-list", type=Path, default=Path("scripts/fault_targets.py"),
                         help="the script that lists the targets")
     parser.add_argument("--alarm-cause", action="store_true",
-                        help="fail unless ID reads version 2, so that ALARM_CAUSE is judged")
+                        help="fail unless ID reads version 2 or later, so that ALARM_CAUSE is judged")
+    parser.add_argument("--bare-clear", action="store_true",
+                        help="end every run with ALARM_CLEAR before and after the cause is written back, "
+                             "and fail unless ID reads version 3")
+    parser.add_argument("--clear-selftest", action="store_true",
+                        help="with --bare-clear, on a design whose ALARM_CLEAR is not gated as in release 1.2: "
+                             "pass only where the final clears fail every run that raised the alarm")
     args = parser.parse_args()
+    if args.clear_selftest and not args.bare_clear:
+        parser.error("--clear-selftest needs --bare-clear")
     started = time.monotonic()
     build_dir = from_root(args.build)
     rtl = from_root(args.rtl)
@@ -379,7 +496,7 @@
     cause = check_runs(binary, items, expect, args)
     if cause is None:
         return 1
-    extra = ["+read_cause"] if cause else []
+    extra = run_plusargs(cause, args.bare_clear)
 
     selected = [(index, item) for index, item in enumerate(items)
                 if not args.only or re.search(args.only, item["name"])]
@@ -393,7 +510,7 @@
             if status != 0:
                 kind, later, detail = "error", "", f"exit {status}: {(output or '').strip().splitlines()[-1:]}"
             else:
-                kind, later, detail = classify(output, expect, True, cause)
+                kind, later, detail = classify(output, expect, True, cause, args.bare_clear)
             results.append((index, bit, point, kind, later, detail))
     results.sort(key=lambda result: (result[0], result[1], args.points.index(result[2])))
     elapsed = time.monotonic() - started
@@ -405,15 +522,16 @@
         for index, bit, point, kind, later, detail in results:
             handle.write(f"{items[index]['name']}\t{bit}\t{point}\t{kind}\t{later or 'correct'}\t{detail}\n")
 
-    classes = CLASSES + ([NO_CAUSE] if cause else [])
+    classes = CLASSES + ([NO_CAUSE] if cause else []) + ([BARE_DROPPED, ACK_HELD] if args.bare_clear else [])
     lines = []
     bits = sum(item["width"] for _, item in selected)
     lines.append(f"targets: {len(selected)} registers and gates, {bits} bits, {len(args.points)} points, "
                  f"{len(results)} runs")
     lines.append(f"run time: {elapsed:.0f} s ({built - started:.0f} s build), {args.threads} threads")
     if cause:
-        lines.append(f"ALARM_CAUSE: ID reads version {CAUSE_VERSION}, read at the end of every run, "
+        lines.append(f"ALARM_CAUSE: ID reads version {cause}, read at the end of every run, "
                      f"an alarm that leaves it 0 is class {NO_CAUSE}")
+    lines += clear_lines(args.bare_clear, args.clear_selftest)
     counts = collections.Counter(kind for *_, kind, _, _ in results)
     lines.append("")
     lines.append(f"{'class':<20}{'runs':>7}")
@@ -421,6 +539,8 @@
         lines.append(f"{kind:<20}{counts.get(kind, 0):>7}")
     later_bad = [result for result in results if result[4]]
     lines.append(f"{'later blocks not correct':<26}{len(later_bad):>1}")
+    if args.bare_clear:
+        lines.append(f"{'cause after write-back':<26}{persisting(results):>1}")
 
     units = sorted({item["unit"] for _, item in selected})
     lines.append("")
@@ -449,8 +569,10 @@
     (build_dir / "summary.txt").write_text(text)
     print(text, end="")
 
-    failed, message = verdict("fault campaign", counts, cause)
+    failed, message = verdict("fault campaign", counts, cause, args.bare_clear)
     print(message)
+    if args.clear_selftest:
+        return clear_selftest_verdict("fault campaign", 1 if failed else 0, results)
     return 1 if failed else 0
 
 
diff -ru a/scripts/fault_netlist.py b/scripts/fault_netlist.py
--- a/scripts/fault_netlist.py
+++ b/scripts/fault_netlist.py
@@ -5,7 +5,8 @@
 that scripts/fault_targets.py lists as control. The campaign exits with 1 on a block that leaves
 wrong without dout_fault, on a lost block, on a faulted block without an alarm, on a run that cannot
 run, and on an element it cannot place. From ID version 2 on, an alarm that leaves ALARM_CAUSE 0 at
-the end of the run fails too.
+the end of the run fails too, and with --bare-clear (ID version 3) an alarm that ALARM_CLEAR drops
+before the cause is written back, or leaves after it.
 """
 
 import argparse
@@ -245,7 +246,7 @@
     return outputs
 
 
-def judge(status, output, expect, targeted, cause=False):
+def judge(status, output, expect, targeted, cause=0, bare=False):
     if status != 0:
         tail = (output or "").strip().splitlines()[-1:]
         return "error", "", f"{status}: {tail}"
@@ -258,7 +259,7 @@
     if "NOT FLIPPED" in output:
         line = next(line for line in output.splitlines() if line.startswith("NOT FLIPPED"))
         return "error", "", line
-    return fault_campaign.classify(output, expect, targeted, cause)
+    return fault_campaign.classify(output, expect, targeted, cause, bare)
 
 
 # summary
@@ -276,6 +277,8 @@
 
 def summarize(args, targets, left_out, results, elapsed, reference, cause):
     classes = fault_campaign.CLASSES + ([fault_campaign.NO_CAUSE] if cause else [])
+    if args.bare_clear:
+        classes += [fault_campaign.BARE_DROPPED, fault_campaign.ACK_HELD]
     lines = []
     selected = {index for index, *_ in results}
     bits = sum(len(targets[index]["bits"]) for index in selected)
@@ -286,8 +289,9 @@
                  f"{elements['gate']} clock gates), {len(args.points)} points, {len(results)} runs")
     lines.append(f"run time: {elapsed:.0f} s, {args.threads} processes")
     if cause:
-        lines.append(f"ALARM_CAUSE: ID reads version {fault_campaign.CAUSE_VERSION}, read at the end of every run, "
+        lines.append(f"ALARM_CAUSE: ID reads version {cause}, read at the end of every run, "
                      f"an alarm that leaves it 0 is class {fault_campaign.NO_CAUSE}")
+    lines += fault_campaign.clear_lines(args.bare_clear, args.clear_selftest)
     if left_out:
         lines.append("paired data flip-flops, not flipped: " + ", ".join(f"{name} ({count})"
                                                                   for name, count in sorted(left_out.items())))
@@ -297,6 +301,8 @@
         lines.append(f"{kind:<20}{counts.get(kind, 0):>7}")
     later_bad = [result for result in results if result[4]]
     lines.append(f"{'later blocks not correct':<26}{len(later_bad):>1}")
+    if args.bare_clear:
+        lines.append(f"{'cause after write-back':<26}{fault_campaign.persisting(results):>1}")
 
     units = sorted({targets[index]["unit"] for index in selected})
     lines += ["", f"{'unit':<20}" + "".join(f"{kind:>20}" for kind in classes)]
@@ -352,47 +358,60 @@
     for error in errors:
         print(f"netlist fault campaign: {error}")
     if errors:
-        return 1, {}
+        return 1, {}, []
 
     probe = len(targets) - 1
     selected = [index for index, item in enumerate(targets[:-1]) if not args.only or re.search(args.only, item["name"])]
     if not selected:
         print(f"netlist fault campaign: no target matches {args.only}")
-        return 1, {}
+        return 1, {}, []
     names = [item["name"] for item in targets]
     if fault_campaign.ALARM_PROBE not in names:
         print(f"netlist fault campaign: no target {fault_campaign.ALARM_PROBE} for the ALARM_CAUSE checks")
-        return 1, {}
+        return 1, {}, []
     expect = fault_campaign.read_hex(CASES / "kat_expect.hex")
 
     # The bench must pass without a fault and must see a flipped output data bit as a failure,
     # or the campaign could not tell a wrong block from a right one. The clean run reads ID too,
     # and from version 2 on a detected flip must leave ALARM_CAUSE set, and must fail with the
-    # register cleared before the read.
+    # register cleared before the read. With the final clears, the same flip must fail with the
+    # cause written back before the bare clear, and pass with it never written back, since the last
+    # clear then meets a cause. Both self-tests' netlists fail by intent, so they judge the first two
+    # checks only.
     alarm = names.index(fault_campaign.ALARM_PROBE)
-    checks = [(-1, 0, "none", "+read_cause"), (probe, PROBE_BIT, "output", "+read_cause"),
-              (alarm, 0, "r5p9", "+read_cause"), (alarm, 0, "r5p9", "+read_cause", "+clear_cause")]
+    plusargs = ("+read_cause", "+bare_clear") if args.bare_clear else ("+read_cause",)
+    checks = [(-1, 0, "none", *plusargs), (probe, PROBE_BIT, "output", *plusargs),
+              (alarm, 0, "r5p9", *plusargs), (alarm, 0, "r5p9", *plusargs, "+clear_cause")]
+    judged = not args.selftest and not args.clear_selftest
+    if args.bare_clear and judged:
+        checks += [(alarm, 0, "r5p9", *plusargs, "+early_ack"), (alarm, 0, "r5p9", *plusargs, "+skip_ack")]
     outputs = run_group(args, build / "check", targets, cells, checks)
     status, output = outputs[0]
     version = fault_campaign.id_version(output or "") if status == 0 else None
-    if version not in (1, fault_campaign.CAUSE_VERSION):
+    if version not in fault_campaign.VERSIONS:
         print(f"netlist fault campaign: the clean run read ID version {version}, "
-              f"expected 1 or {fault_campaign.CAUSE_VERSION}")
-        return 1, {}
-    cause = version == fault_campaign.CAUSE_VERSION
-    if args.alarm_cause and not cause:
+              f"expected one of {fault_campaign.VERSIONS}")
+        return 1, {}, []
+    cause = version if version >= fault_campaign.CAUSE_VERSION else 0
+    if (args.alarm_cause or args.bare_clear) and not cause:
         print(f"netlist fault campaign: ID reads version {version}, so the netlist has no ALARM_CAUSE to judge")
-        return 1, {}
-    # the self-test's netlist hides dout_fault, so the alarm probes are judged only on the real one
+        return 1, {}, []
+    message = fault_campaign.clear_version(args, version)
+    if message:
+        print(f"netlist fault campaign: {message}")
+        return 1, {}, []
     wanted = [("clean run", "masked"), ("data probe", "FAIL")]
-    if cause and not args.selftest:
+    if cause and judged:
         wanted += [("alarm probe", "detected"), ("cleared cause probe", fault_campaign.NO_CAUSE)]
+        if args.bare_clear:
+            wanted += [("early write-back probe", fault_campaign.BARE_DROPPED),
+                       ("skipped write-back probe", "detected")]
     for row, (what, kind_wanted) in enumerate(wanted):
-        kind, later, detail = judge(*outputs[row], expect, row > 0, cause)
+        kind, later, detail = judge(*outputs[row], expect, row > 0, cause, args.bare_clear)
         if kind != kind_wanted or later:
             print(f"netlist fault campaign: the {what} gave {kind} ({detail}), expected {kind_wanted}")
-            return 1, {}
-    extra = ("+read_cause",) if cause else ()
+            return 1, {}, []
+    extra = fault_campaign.run_plusargs(cause, args.bare_clear)
 
     # Every forced net slows the whole simulation, so each build holds the forces of a few bits only.
     flips = [(index, bit) for index in selected for bit in sorted(targets[index]["bits"])]
@@ -410,7 +429,7 @@
 
     results = []
     for (index, bit, point, *_), (status, output) in zip(jobs, outputs):
-        kind, later, detail = judge(status, output, expect, True, cause)
+        kind, later, detail = judge(status, output, expect, True, cause, args.bare_clear)
         results.append((index, bit, point, kind, later, detail))
     elapsed = time.monotonic() - started
 
@@ -422,9 +441,9 @@
     text, counts = summarize(args, targets, left_out, results, elapsed, read_reference(args.compare), cause)
     (build / "summary.txt").write_text(text)
     print(text, end="")
-    failed, message = fault_campaign.verdict("netlist fault campaign", counts, cause)
+    failed, message = fault_campaign.verdict("netlist fault campaign", counts, cause, args.bare_clear)
     print(message)
-    return (1 if failed else 0), counts
+    return (1 if failed else 0), counts, results
 
 
 # self-test
@@ -452,13 +471,21 @@
     hold_fault_low(args.netlist, tied)
     args.netlist = str(tied)
     args.compare = None
-    status, counts = campaign(args, folder)
+    status, counts, _ = campaign(args, folder)
     caught = status == 1 and counts.get("FAIL", 0) > 0 and counts.get("error", 0) == 0
     print(f"netlist fault campaign self-test (dout_fault tied low): {'PASS' if caught else 'FAIL'}, "
           f"{counts.get('FAIL', 0)} runs judged FAIL, {counts.get('error', 0)} that could not run, exit {status}")
     return 0 if caught else 1
 
 
+def clear_selftest(args, build):
+    """The final clears on a netlist whose ALARM_CLEAR is not gated as in 1.2 must fail every run that
+    raised the alarm."""
+    args.compare = None
+    status, _, results = campaign(args, build / "clear_selftest")
+    return fault_campaign.clear_selftest_verdict("netlist fault campaign", status, results)
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
     parser.add_argument("--netlist", required=True)
@@ -478,8 +505,16 @@
     parser.add_argument("--target-list", type=Path, default=Path("scripts/fault_targets.py"),
                         help="the script that lists the targets")
     parser.add_argument("--alarm-cause", action="store_true",
-                        help="fail unless ID reads version 2, so that ALARM_CAUSE is judged")
+                        help="fail unless ID reads version 2 or later, so that ALARM_CAUSE is judged")
+    parser.add_argument("--bare-clear", action="store_true",
+                        help="end every run with ALARM_CLEAR before and after the cause is written back, "
+                             "and fail unless ID reads version 3")
+    parser.add_argument("--clear-selftest", action="store_true",
+                        help="with --bare-clear, on a netlist whose ALARM_CLEAR is not gated as in release 1.2: "
+                             "pass only where the final clears fail every run that raised the alarm")
     args = parser.parse_args()
+    if args.clear_selftest and (not args.bare_clear or args.selftest):
+        parser.error("--clear-selftest needs --bare-clear, and not --selftest")
     build = fault_campaign.from_root(args.build)
     args.rtl = fault_campaign.from_root(args.rtl)
     args.tests = fault_campaign.from_root(args.tests)
@@ -491,6 +526,8 @@
             raise CampaignError(f"{args.compare}: no such file")
         if args.selftest:
             return selftest(args, build)
+        if args.clear_selftest:
+            return clear_selftest(args, build)
         return campaign(args, build)[0]
     except CampaignError as error:
         print(f"netlist fault campaign: FAIL: {error}")
