Release 1.1 testbench: the CONFIG sequence of the idle run, the short and
shifted swaths of the band_shift run and their cases, and the folder of the
cases as a plusarg. make applies this to a copy of the project in
build/eco/source and generates the cases there again.

diff --git a/model/make_cases.py b/model/make_cases.py
index 0679bf9..7d4eb71 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -4,6 +4,7 @@
 # ============================================================================
 
 import argparse
+import dataclasses
 import pathlib
 import sys
 from dataclasses import dataclass, field
@@ -163,9 +164,18 @@ def case_uneven():
     return [swath]
 
 
+# Swaths staged at 4 and 7 rows run as 8. In the last swath the two bands
+# differ in shift, so its status pairs the offset of one close with the best
+# sum of another.
 def case_band_shift():
     shifts = [(5, 0), (-2, 3), (-2, 3), (-5, -5), (-5, -5)]
-    return [shifted_swath(505, 160, 0b1111, (64, 64, 64, 64), shifts, 12)]
+    swaths = [shifted_swath(505, 160, 0b1111, (64, 64, 64, 64), shifts, 12),
+              shifted_swath(701, model.MIN_HEIGHT, 0b1111, (40, 40, 40, 40), [(0, 0)], 3),
+              shifted_swath(702, model.MIN_HEIGHT, 0b0110, (30, 30, 36, 36), [(0, 0)], 3),
+              shifted_swath(801, 64, 0b1111, (40, 40, 40, 40), [(2, -1), (-3, 2)], 8)]
+    for swath, height in zip(swaths[1:3], (4, 7)):
+        swath.config = dataclasses.replace(swath.config, height=height)
+    return swaths
 
 
 # Defects halfway between the thresholds of two neighbouring swaths, in the
@@ -291,6 +301,18 @@ def check_registration(name, swath, result):
             values = registration.sums.ravel().tolist()
             assert len(set(values)) == len(values), \
                 "%s: band %d has equal sums" % (name, registration.band)
+    if swath.config.height < model.MIN_HEIGHT:
+        assert result.height == model.MIN_HEIGHT, \
+            "%s: height %d is not taken as %d" % (name, swath.config.height, model.MIN_HEIGHT)
+
+
+# The last close must differ from the one before in offset and best sum
+def check_status_pair(name, result):
+    last, before = result.registrations[-1], result.registrations[-2]
+    assert (last.ox, last.oy) != result.status_offset, \
+        "%s: the last close finds the offset in use %s" % (name, result.status_offset)
+    assert result.status_offset != (0, 0), "%s: the offset in use is zero" % name
+    assert last.best_sum != before.best_sum, "%s: the last two closes have one best sum" % name
 
 
 def changed_positions(swath, result, thresholds):
@@ -365,6 +387,9 @@ def write_case(directory, results):
         "%x%016x" % (tlast, word) for tlast, word in records])
     sizes["bands.hex"] = write_lines(directory / "bands.hex", [
         "%03x" % model.offset_field(ox, oy) for result in results for ox, oy in result.band_offsets])
+    sizes["closes.hex"] = write_lines(directory / "closes.hex", [
+        "%09x" % (close.best_sum << 10 | model.offset_field(close.ox, close.oy))
+        for result in results for close in result.registrations])
     return sizes, len(gold), len(live), len(records)
 
 
@@ -395,6 +420,8 @@ def main():
             check_records(name, swath, result)
             check_registration(name, swath, result)
         check_boundaries(name, swaths, results)
+        if name == "band_shift":
+            check_status_pair(name, results[-1])
 
         sizes, gold, live, records = write_case(out / name, results)
         for file_name, size in sizes.items():
diff --git a/tb/gdc_tb.sv b/tb/gdc_tb.sv
index de55613..4ff7874 100644
--- a/tb/gdc_tb.sv
+++ b/tb/gdc_tb.sv
@@ -36,6 +36,7 @@ module gdc_tb;
   localparam int COLUMN_BEAT    = 116;
   localparam int COLUMN_BEATS   = 32;
   localparam int CODE_SLACK     = 4;
+  localparam int MIN_HEIGHT     = 8;
 
   localparam logic [31:0] IDCODE          = 32'h16DC_0001;
   localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
@@ -136,12 +137,14 @@ module gdc_tb;
   logic [33:0] live_beats   [MAX_LIVE_BEATS];
   logic [64:0] records      [MAX_RECORDS];
   logic [9:0]  band_offsets [MAX_BANDS];
+  logic [33:0] band_closes  [MAX_BANDS];
 
   int          gold_count;
   int          live_count;
   int          record_count;
   int          swath_count;
   int          band_count;
+  int          close_count;
   bit          masks_valid;
 
   logic [51:0] swath_config     [MAX_SWATHS];
@@ -153,6 +156,8 @@ module gdc_tb;
   int          swath_live_start [MAX_SWATHS + 1];
   int          swath_gold_start [MAX_SWATHS + 1];
   int          swath_band_start [MAX_SWATHS];
+  int          swath_close_start [MAX_SWATHS];
+  int          swath_end_row    [MAX_SWATHS];
   int          swath_gold_ready [MAX_SWATHS];
   int          expected_ends;
   int          expected_empty_ends;
@@ -164,6 +169,7 @@ module gdc_tb;
 
   string       test_name     = "workload";
   string       case_name;
+  string       cases_folder  = "tests/cases/";
   string       phase         = "power-on";
   real         period_ns     = 7.518;
   int          seed          = 1;
@@ -225,6 +231,7 @@ module gdc_tb;
   int          ring_serving  = 0;
   int          restage_swath = -1;
   bit          clear_next    = 1'b0;
+  bit          shorts_done   = 1'b0;
 
   // ==========================================================================
   // Clocks
@@ -320,14 +327,18 @@ module gdc_tb;
     int height;
     int bands;
 
-    folder = {"tests/cases/", case_name, "/"};
+    folder = {cases_folder, case_name, "/"};
     $readmemh({folder, "meta.hex"}, meta);
     gold_count = int'(meta[0]);
     live_count = int'(meta[1]);
     record_count = int'(meta[2]);
     swath_count = int'(meta[3]);
+    if (swath_count < 1) begin
+      report_error($sformatf("no swath read from %smeta.hex", folder));
+      finish_run();
+    end
     if (gold_count > MAX_GOLD_BEATS || live_count > MAX_LIVE_BEATS || record_count > MAX_RECORDS ||
-        swath_count < 1 || swath_count > MAX_SWATHS) begin
+        swath_count > MAX_SWATHS) begin
       report_error($sformatf("case %s is larger than the bench holds", case_name));
       finish_run();
     end
@@ -344,8 +355,10 @@ module gdc_tb;
     // Swath geometry
     masks_valid = 1'b1;
     band_count = 0;
+    close_count = 0;
     swath_live_start[0] = 0;
     for (int s = 0; s < swath_count; s++) begin
+      swath_end_row[s] = -1;
       swath_config[s] = meta[4 + s];
       swath_offset[s] = meta[4 + swath_count + s][9:0];
       swath_best[s] = meta[4 + 2 * swath_count + s][23:0];
@@ -365,12 +378,17 @@ module gdc_tb;
       swath_band_start[s] = band_count;
       bands = (height + 31) / 32;
       band_count = band_count + bands;
+      swath_close_start[s] = close_count;
+      close_count = close_count + height / 32;
     end
     if (band_count > MAX_BANDS) begin
       report_error($sformatf("case %s has more bands than the bench holds", case_name));
       finish_run();
     end
     $readmemh({folder, "bands.hex"}, band_offsets, 0, band_count - 1);
+    if (close_count > 0) begin
+      $readmemh({folder, "closes.hex"}, band_closes, 0, close_count - 1);
+    end
 
     if (swath_live_start[swath_count] != live_count) begin
       report_error($sformatf("live beats (%0d) disagree with the swath configurations (%0d)",
@@ -574,6 +592,7 @@ module gdc_tb;
     end
 
     if (seen[64]) begin
+      swath_end_row[swath] = int'(seen[63:49]);
       ends_seen++;
       if (seen[39:36] == 4'b0000) begin
         empty_ends++;
@@ -1597,6 +1616,161 @@ module gdc_tb;
     phase = "traffic";
   endtask
 
+  // ==========================================================================
+  // Short swath height
+  // ==========================================================================
+
+  // The first swath's word with other lane enables, height and clear. No swath has run since the
+  // core reset, so the offsets and the best sum must still read 0.
+  task automatic stage_config(input logic [3:0] enable, input int height, input bit clear, input bit expected);
+    logic [51:0] value;
+    logic [51:0] status;
+    string word;
+
+    value = swath_config[0];
+    value[35:32] = enable;
+    value[50:36] = 15'(height);
+    value[51] = clear;
+    word = $sformatf("lane enables %b, height %0d, CLEAR %b", enable, height, clear);
+    ring_write(value);
+    ring_read(status);
+
+    if (status[36] !== expected) begin
+      report_error($sformatf("CONFIG %b after staging %s, expected %b", status[36], word, expected));
+    end
+    if (!status[37]) begin
+      report_error($sformatf("STAGED low after staging %s", word));
+    end
+    if (status[35:34] != 2'b00 || status[33:0] != 0 || status[51:38] != 0) begin
+      report_error($sformatf("status %h after staging %s, expected only STAGED and CONFIG", status, word));
+    end
+  endtask
+
+  // CONFIG follows the lane enable mask alone. A height below 8 is legal, an invalid mask sets
+  // the bit until a clear, and a clear that carries an invalid mask leaves it set.
+  task automatic short_height_config();
+    phase = "short heights staged";
+    stage_config(4'b1111,  7, 1'b0, 1'b0);
+    stage_config(4'b1111,  8, 1'b0, 1'b0);
+    stage_config(4'b0101,  8, 1'b0, 1'b1);
+    stage_config(4'b1111,  4, 1'b0, 1'b1);
+    stage_config(4'b1111,  7, 1'b1, 1'b0);
+    stage_config(4'b0000,  4, 1'b0, 1'b1);
+    stage_config(4'b1011,  7, 1'b1, 1'b1);
+    stage_config(4'b1111,  8, 1'b1, 1'b0);
+    stage_config(4'b1111,  4, 1'b1, 1'b0);
+    stage_config(4'b0111,  0, 1'b0, 1'b0);
+    stage_config(4'b1001,  8, 1'b1, 1'b1);
+    stage_config(4'b0110,  8, 1'b0, 1'b1);
+    stage_config(4'b1100,  7, 1'b1, 1'b0);
+
+    // The case's own word again
+    stage_config(swath_config[0][35:32], int'(swath_config[0][50:36]), 1'b0, 1'b0);
+  endtask
+
+  // A swath staged below 8 rows must run exactly 8 and leave CONFIG low. The sources keep
+  // running, so the next swath may start before this one's last record leaves.
+  task automatic short_swath_ends();
+    logic [51:0] status;
+    int packets;
+    int rows;
+    int shorts;
+
+    shorts = 0;
+    for (int s = 0; s < swath_count; s++) begin
+      if (int'(swath_config[s][50:36]) < MIN_HEIGHT) begin
+        shorts++;
+
+        // Rows in the vectors
+        packets = 0;
+        rows = 0;
+        for (int i = swath_gold_start[s]; i < swath_gold_start[s + 1]; i++) begin
+          packets = packets + int'(gold_beats[i][66]);
+        end
+        for (int i = swath_live_start[s]; i < swath_live_start[s + 1]; i++) begin
+          rows = rows + int'(live_beats[i][32]);
+        end
+        if (packets != MIN_HEIGHT * swath_row_beats[s] / 128 || rows != MIN_HEIGHT) begin
+          report_error($sformatf("swath %0d of case %s holds %0d golden packets and %0d live rows, not %0d rows",
+                                 s, case_name, packets, rows, MIN_HEIGHT));
+        end
+
+        // Swath end
+        wait (record_swath > s);
+        if (swath_end_row[s] < 0) begin
+          report_error($sformatf("no defect_tlast in swath %0d staged at height %0d", s, swath_config[s][50:36]));
+        end else if (swath_end_row[s] != MIN_HEIGHT - 1) begin
+          report_error($sformatf("defect_tlast on row %0d of swath %0d staged at height %0d, expected row %0d",
+                                 swath_end_row[s], s, swath_config[s][50:36], MIN_HEIGHT - 1));
+        end
+        if (gold_index < swath_gold_start[s + 1] || live_index < swath_live_start[s + 1]) begin
+          report_error($sformatf("swath %0d ended after %0d golden and %0d live beats, before its %0d and %0d",
+                                 s, gold_index - swath_gold_start[s], live_index - swath_live_start[s],
+                                 swath_gold_start[s + 1] - swath_gold_start[s],
+                                 swath_live_start[s + 1] - swath_live_start[s]));
+        end
+
+        ring_read(status);
+        if (status[36] !== 1'b0) begin
+          report_error($sformatf("CONFIG %b after swath %0d staged at height %0d with lane enables %b, expected 0",
+                                 status[36], s, swath_config[s][50:36], swath_config[s][35:32]));
+        end
+      end
+    end
+    if (shorts == 0) begin
+      report_error($sformatf("case %s stages no height below %0d", case_name, MIN_HEIGHT));
+    end
+    shorts_done = 1'b1;
+  endtask
+
+  // ==========================================================================
+  // Offset and best sum in status after a swath
+  // ==========================================================================
+
+  // The status pairs the offset in use in the last band, which the close before it refined, with
+  // the best sum of the last close. The case must give that close an offset of its own and a sum
+  // apart from the close before, so that a status taken from the wrong close fails.
+  task automatic check_status_pair();
+    logic [51:0] status;
+    int swath;
+    int band;
+    int close;
+    logic [9:0] in_use;
+    logic [9:0] refined;
+    logic [23:0] best;
+
+    phase = "status after the swath";
+    swath = swath_count - 1;
+    if (swath_height[swath] / 32 < 2) begin
+      report_error($sformatf("swath %0d of case %s closes fewer than two bands", swath, case_name));
+      return;
+    end
+    band = swath_band_start[swath] + (swath_height[swath] + 31) / 32 - 1;
+    close = swath_close_start[swath] + swath_height[swath] / 32 - 1;
+    in_use = band_offsets[band];
+    refined = band_closes[close][9:0];
+    best = band_closes[close][33:10];
+    if (refined == in_use) begin
+      report_error($sformatf("the last close of case %s refines %s, the offset already in use",
+                             case_name, offset_text(in_use)));
+    end
+    if (best == band_closes[close - 1][33:10]) begin
+      report_error($sformatf("the last two closes of case %s have one best sum %0d", case_name, best));
+    end
+
+    ring_read(status);
+    $display("status after the swath: offset %s, best sum %0d; last close refined %s", offset_text(status[9:0]),
+             status[33:10], offset_text(refined));
+    if (status[9:0] !== in_use) begin
+      report_error($sformatf("OFFSET %s after the swath, expected %s in use in the last band, not %s refined by its close",
+                             offset_text(status[9:0]), offset_text(in_use), offset_text(refined)));
+    end
+    if (status[33:10] !== best) begin
+      report_error($sformatf("BEST_SUM %0d after the swath, expected %0d of the last close, not %0d of the close before",
+                             status[33:10], best, band_closes[close - 1][33:10]));
+    end
+  endtask
+
   // ==========================================================================
   // Memory test
   // ==========================================================================
@@ -1671,6 +1845,10 @@ module gdc_tb;
     // Run selection
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", cases_folder));
+    if (cases_folder.len() > 0 && cases_folder[cases_folder.len() - 1] != "/") begin
+      cases_folder = {cases_folder, "/"};
+    end
     void'($urandom(seed));
     case (test_name)
       "workload", "idle":  case_name = "workload";
@@ -1684,7 +1862,8 @@ module gdc_tb;
         finish_run();
       end
     endcase
-    $display("test %s on case %s, clock period %0.3f ns, seed %0d", test_name, case_name, period_ns, seed);
+    $display("test %s on case %s in %s, clock period %0.3f ns, seed %0d", test_name, case_name, cases_folder,
+             period_ns, seed);
     load_case();
     if (case_name == "small" && swath_count != 3) begin
       report_error("the single-domain and ring runs need a case of three swaths");
@@ -1753,6 +1932,7 @@ module gdc_tb;
         if (record_index != 0) begin
           report_error("records emitted while idle");
         end
+        short_height_config();
       end
 
       "half", "worst", "uneven": begin
@@ -1785,10 +1965,15 @@ module gdc_tb;
       "band_shift": begin
         random_ready = 1'b1;
         start_traffic(1'b1);
+        fork
+          short_swath_ends();
+        join_none
         band_checks();
         random_ready = 1'b0;
         wait_records();
+        wait (shorts_done);
         final_status();
+        check_status_pair();
         report_latency(1'b0);
       end
 
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index d6551d1..d07ab1a 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -20,13 +20,16 @@ The generator stops on an assertion when a stripe row fails the encoder and deco
 trip, a golden beat breaks the beat order, a stripe row sends the wrong number of beats, a
 record field is out of range, a planted defect gives no record, the offsets found differ
 from the intended ones or a swath boundary of ``small`` gives the same records under the
-thresholds of the neighbouring swath. It prints the counts and the mean code bits a pixel
-of each case. The model's own checks run with ``python3 model/gdc_model.py --selftest``.
+thresholds of the neighbouring swath. It also stops when a height below 8 rows is not taken
+as 8, or when the last close of ``band_shift`` refines the offset already in use or repeats
+the best sum of the close before it. It prints the counts and the mean code bits a pixel of
+each case. The model's own checks run with
+``python3 model/gdc_model.py --selftest``.
 
 2 Files
 =======
 
-Each case directory holds the five files listed below. They are plain hex for ``$readmemh``,
+Each case directory holds the six files listed below. They are plain hex for ``$readmemh``,
 one item a line. The swaths of a case follow one another in the same files.
 
 =============== ==========================================================================
@@ -38,12 +41,16 @@ File            Line
 ``live.hex``    ``{tuser, tlast, tdata[31:0]}``, 9 digits
 ``records.hex`` ``{tlast, tdata[63:0]}``, 17 digits
 ``bands.hex``   ``{oy, ox}`` used by the compare stage, one line for each band of each swath
+``closes.hex``  ``{best sum, oy, ox}`` found by each band close of each swath, in the bit
+                positions of the status word (empty when no band closes)
 =============== ==========================================================================
 
 Offsets are in quarter pixels, five bits each in two's complement. The status offset
-expected after a swath is the offset in use in its last band. In these cases it also equals
-the result of the latest close, or zero where no band has closed. The best sum is the minimum
-of the latest close since reset, and zero before the first close.
+expected after a swath is the offset in use in its last band, which the close before that
+band found. The best sum is the minimum of the latest close since reset, and zero before the
+first close. A swath whose last band closes therefore pairs the offset of one close with the
+best sum of the next. Only the last swath of ``band_shift`` gives those two closes different
+offsets.
 
 3 Cases
 =======
@@ -53,22 +60,25 @@ live image is the golden image shifted by the compare stage's own bilinear inter
 plus noise of up to 2 levels and planted defects of 70 to 120 levels. The cases are listed
 below, with shifts in pixels as (x, y).
 
-============== ======= ====== ======= ===================================== ==================== =====================
-Case           Swaths  Rows   Lanes   Golden content                        Live shift by band   Thresholds
-============== ======= ====== ======= ===================================== ==================== =====================
-``workload``   1       64     1111    dense pattern                         (+0.75, -0.50)       40
-``half``       1       32     0011    pattern                               none                 40
-``worst``      1       16     1111    pattern, every code an escape         none                 40
-``uneven``     1       16     1111    stripe 0 escapes only, stripes 1 to   none                 40
-                                      3 at 2 bits a pixel
-``band_shift`` 1       160    1111    pattern                               (+1.25, 0), then     64
-                                                                            (-0.50, +0.75) twice,
-                                                                            then (-1.25, -1.25)
-                                                                            twice
-``small``      3       16     1111,   pattern                               none                 40 44 48 52, then
-                              1100,                                                              30 30 36 36, then
-                              1111                                                               56 60 24 26
-============== ======= ====== ======= ===================================== ==================== =====================
+================ ======= ====== ======= ===================================== ====================== =====================
+Case             Swaths  Rows   Lanes   Golden content                        Live shift by band     Thresholds
+================ ======= ====== ======= ===================================== ====================== =====================
+``workload``     1       64     1111    dense pattern                         (+0.75, -0.50)         40
+``half``         1       32     0011    pattern                               none                   40
+``worst``        1       16     1111    pattern, every code an escape         none                   40
+``uneven``       1       16     1111    stripe 0 escapes only, stripes 1 to   none                   40
+                                        3 at 2 bits a pixel
+``band_shift``   4       160,   1111,   pattern                               (+1.25, 0), then       64, then
+                         4, 7,  1111,                                         (-0.50, +0.75) twice,  40, then
+                         64     0110,                                         then (-1.25, -1.25)    30 30 36 36, then
+                                1111                                          twice, then none,      40
+                                                                              none, then (+0.50,
+                                                                              -0.25), then (-0.75,
+                                                                              +0.50)
+``small``        3       16     1111,   pattern                               none                   40 44 48 52, then
+                                1100,                                                                30 30 36 36, then
+                                1111                                                                 56 60 24 26
+================ ======= ====== ======= ===================================== ====================== =====================
 
 The compare stage uses the offset found over the previous band, so the first band of a
 shifted swath and each band after a change of shift are compared out of register. Most of
@@ -82,6 +92,11 @@ the other swath's thresholds therefore gives other records, which the generator
 last beat of each of these swaths has no defect, so each swath ends with a record of zero
 mask.
 
+The second and third swaths of ``band_shift`` stage heights of 4 and 7 rows, which the block
+takes as 8, so each carries 8 golden and live rows and ends with a record on row 7. In its
+last swath the shift changes between the two bands, so band 1 is compared at the offset that
+band 0 found, while its own close finds another offset and another best sum.
+
 A stripe at 2 bits a pixel is built from its residuals. The first two codes take k from 2
 down to 0, and the row goes on with 509 codes of residual 1 and one of residual 0, so every
 row holds exactly 1,024 bits (16 beats).
