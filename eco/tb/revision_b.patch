Revision B, testbench: the +revision switch, same-channel writes four cycles apart, the spacing and alpha runs, and a late beat in the even bank
--- a/tb/rsv_tb.sv
+++ b/tb/rsv_tb.sv
@@ -114,6 +114,12 @@
   int errors;
   string test_name;
 
+  // Revision B blocks a channel for the three picks after it is written and
+  // rounds the RGB10A2 alpha half up. +revision=a checks revision A's rules.
+  string revision;
+  int channel_spacing;
+  longint closest_gap;
+
   function automatic void fail(string reason);
     errors++;
     $display("BENCH FAIL cycle %0d: %s", cycle, reason);
@@ -605,9 +611,12 @@
       fail($sformatf("write of sector %h on channel %0d without a credit", address, channel));
     end
     engine_credits[channel]--;
-    if (now - last_write_on_channel[channel] < 3) begin
+    if (now - last_write_on_channel[channel] < channel_spacing) begin
       fail($sformatf("writes on channel %0d at cycles %0d and %0d", channel, last_write_on_channel[channel], now));
     end
+    if (now - last_write_on_channel[channel] < closest_gap) begin
+      closest_gap = now - last_write_on_channel[channel];
+    end
     last_write_on_channel[channel] = now;
 
     tracked = null;
@@ -969,6 +978,7 @@
 
   task automatic check_model();
     logic [15:0] samples [8];
+    logic [63:0] pixels [8];
     rsv_job job;
     for (int s = 0; s < 8; s++) begin
       samples[s] = 16'h4CE2;
@@ -989,6 +999,22 @@
     if (job.destination_address(5, 3) != 40'h074) begin
       fail("model: standard-tiled offset of pixel (5, 3)");
     end
+
+    // RGB10A2 alpha averages of 0.5 at four samples and 2.5 at eight
+    for (int s = 0; s < 8; s++) begin
+      pixels[s] = 64'h3FFF_FFFF;
+    end
+    pixels[2][31:30] = 2'd1;
+    pixels[3][31:30] = 2'd1;
+    if (resolve_rgb10a2(pixels, 4) != {revision == "b" ? 2'd1 : 2'd0, 30'h3FFF_FFFF}) begin
+      fail("model: RGB10A2 alpha 0, 0, 1 and 1");
+    end
+    for (int s = 0; s < 8; s++) begin
+      pixels[s][31:30] = s < 6 ? 2'd3 : 2'd1;
+    end
+    if (resolve_rgb10a2(pixels, 8) != {revision == "b" ? 2'd3 : 2'd2, 30'h3FFF_FFFF}) begin
+      fail("model: RGB10A2 alpha 3, 3, 3, 3, 3, 3, 1 and 1");
+    end
   endtask
 
   // tests
@@ -1584,6 +1610,121 @@
     late_sector[address[39:5]] = 200;
     run_job(job, tracked);
     wait_idle(20000);
+
+    // The same for the even bank: pixel (19, 4) of region 0 is word 17,
+    // half 1 of slice 0.
+    late_sector.delete();
+    job = make_job(FORMAT_RGBA8, 1, SWIZZLE_LINEAR, 1, 8, 0, 32, 0, 8, 32'h001D_0000, 32'h0075_0000);
+    address = job.source_address(19, 4, 0);
+    late_sector[address[39:5]] = 200;
+    run_job(job, tracked);
+    wait_idle(20000);
+  endtask
+
+  // Jobs on one, two and three channels (c, c ^ 1 and c ^ 2), with plenty
+  // of credits. In the two- and three-channel jobs the third-last pick is
+  // the only one that holds a channel back: X, Y, idle, X and X, Y, Z, X are
+  // allowed in revision A and not in B. The closest writes of a channel
+  // must come exactly at the spacing, so the rule blocks no longer than it
+  // should.
+  task automatic test_spacing();
+    longint closest;
+    closest = 1000;
+    for (int width = 1; width <= 3; width++) begin
+      rsv_job job;
+      tracked_job tracked;
+      int channels [int];
+      job = make_job(FORMAT_RGBA8, 0, SWIZZLE_LINEAR, 63, 16, 0, 8 * width, 0, 16,
+                     32'h0080_0000 + (32'(width) << 12), 32'h0014_0000);
+      job.build();
+      foreach (job.image[s]) begin
+        channels[write_channel(s)] = 1;
+      end
+      if (channels.size() != width) begin
+        $fatal(1, "test setup: the %0d-channel job spans %0d channels", width, channels.size());
+      end
+      closest_gap = 1000;
+      run_job(job, tracked);
+      wait_idle(5000);
+      if (closest_gap != channel_spacing) begin
+        fail($sformatf("closest writes of a channel in the %0d-channel job are %0d cycles apart, expected %0d",
+                       width, closest_gap, channel_spacing));
+      end
+      $display("%0d-channel job: closest writes of a channel %0d cycles apart", width, closest_gap);
+      if (closest_gap < closest) begin
+        closest = closest_gap;
+      end
+    end
+    $display("FIGURE closest_channel_gap %0d", closest);
+  endtask
+
+  function automatic void set_alpha(rsv_job job, int x, int y, int sample, logic [1:0] value);
+    byte_addr_t address;
+    sector_t sector;
+    logic [255:0] data;
+    address = job.source_address(x, y, sample);
+    sector = address[39:5];
+    data = source_sector(sector);
+    data[8 * int'(address[4:0]) + 30 +: 2] = value;
+    source_override[sector] = data;
+  endfunction
+
+  // Alpha samples of each pixel are spread so that their sum hits a target:
+  // mostly an average of exactly 0.5, 1.5 or 2.5, otherwise one unit either
+  // side of such a half, or a whole code.
+  int alpha_halves [2];
+
+  function automatic void fill_alpha(rsv_job job);
+    for (int y = job.y0; y < job.y1; y++) begin
+      for (int x = job.x0; x < job.x1; x++) begin
+        logic [1:0] alpha [8];
+        int target;
+        int sum;
+        int half;
+        half = job.count / 2 * (2 * $urandom_range(2) + 1);
+        case ($urandom_range(7))
+          0: target = half - 1;
+          1: target = half + 1;
+          2: target = job.count * $urandom_range(3);
+          default: begin
+            target = half;
+            alpha_halves[job.samples8]++;
+          end
+        endcase
+        sum = 0;
+        for (int s = 0; s < 8; s++) begin
+          alpha[s] = 0;
+        end
+        while (sum < target) begin
+          int s;
+          s = $urandom_range(job.count - 1);
+          if (alpha[s] != 2'd3) begin
+            alpha[s]++;
+            sum++;
+          end
+        end
+        for (int s = 0; s < job.count; s++) begin
+          set_alpha(job, x, y, s, alpha[s]);
+        end
+      end
+    end
+  endfunction
+
+  // RGB10A2 alpha at exact halves, at both sample counts in every swizzle
+  task automatic test_alpha();
+    for (int samples8 = 0; samples8 < 2; samples8++) begin
+      for (int swizzle = 0; swizzle < 3; swizzle++) begin
+        rsv_job job;
+        tracked_job tracked;
+        job = make_job(FORMAT_RGB10A2, samples8, swizzle, 2, 16, 8, 40, 2, 10,
+                       32'h0090_0000 + (32'(samples8 * 3 + swizzle) << 12), 32'h0510_0000 + (32'(swizzle) << 12));
+        fill_alpha(job);
+        run_job(job, tracked);
+      end
+    end
+    wait_idle(30000);
+    $display("FIGURE alpha_halves_4x %0d", alpha_halves[0]);
+    $display("FIGURE alpha_halves_8x %0d", alpha_halves[1]);
   endtask
 
   // Credits flow from the start of a test, except where the test holds them
@@ -1600,6 +1741,8 @@
       "queue": test_queue();
       "reset": test_reset();
       "regions": test_regions();
+      "spacing": test_spacing();
+      "alpha": test_alpha();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -1646,6 +1789,15 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    if (!$value$plusargs("revision=%s", revision)) begin
+      revision = "b";
+    end
+    if (revision != "a" && revision != "b") begin
+      $fatal(1, "unknown revision %s", revision);
+    end
+    channel_spacing = revision == "b" ? 4 : 3;
+    alpha_half_up = revision == "b";
+    closest_gap = 1000;
     check_model();
     if (!$value$plusargs("debug=%d", debug_level)) begin
       debug_level = 0;
