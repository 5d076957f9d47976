diff --git a/model/generate.py b/model/generate.py
index 708fc51..e9c9402 100755
--- a/model/generate.py
+++ b/model/generate.py
@@ -28,6 +28,10 @@ META_FIELDS = (["width", "height", "frames", "isp_beats", "ref_beats", "out_beat
                 "second_resume_frame"]
                + ["out_start_%d" % frame for frame in range(FRAMES_MAX)])
 
+# fsad.hex: one block of FRAMES_MAX lines for each file of expected output
+FSAD_BLOCKS = {"out.hex": 0, "out_b.hex": FRAMES_MAX, "out_ab.hex": 2 * FRAMES_MAX}
+FSAD_SUM_MAX = (1 << 30) - 1
+
 
 def scene_textured(seed):
     scene = Scene(Texture(seed), Texture(seed + 1, coarse=120, fine=40),
@@ -57,6 +61,11 @@ def cumulative(steps):
     return result
 
 
+def fsad_word(frame, number):
+    assert frame.frame_sad <= FSAD_SUM_MAX
+    return ((number & 3) << 30) | frame.frame_sad
+
+
 def denoise(currents, first_reference, regs, field=None, records=None):
     field = new_field() if field is None else field
     references = [first_reference]
@@ -145,8 +154,31 @@ class Case:
             handle.write("// %s\n" % HEADER)
             for field in META_FIELDS:
                 handle.write("%08x // %s\n" % (self.meta[field], field))
+        self.write_fsad(folder, per_frame)
         return schedule
 
+    def write_fsad(self, folder, per_frame):
+        words = [NONE] * (len(FSAD_BLOCKS) * FRAMES_MAX)
+        notes = [""] * len(words)
+        for position, entry in zip(self.positions, self.outputs):
+            frame, number = entry[:2]
+            notes[position] = "out.hex frame %d" % position
+
+            # a frame whose output stops before its last tile is cut before that tile's search
+            if len(entry) > 2:
+                assert entry[2] <= 512 * (per_frame - 2)
+                notes[position] += ", cut by a core reset"
+                continue
+            words[position] = fsad_word(frame, number)
+        for name, (frames, _) in self.extra_out.items():
+            for index, (frame, number) in enumerate(frames):
+                words[FSAD_BLOCKS[name] + index] = fsad_word(frame, number)
+                notes[FSAD_BLOCKS[name] + index] = "%s frame %d" % (name, index)
+        with open(os.path.join(folder, "fsad.hex"), "w") as handle:
+            handle.write("// %s\n" % HEADER)
+            for word, note in zip(words, notes):
+                handle.write("%08x%s\n" % (word, " // " + note if note else ""))
+
 
 # textured video
 
@@ -501,6 +533,14 @@ line from the top. The other cases hold the reference strip beats themselves
 (``regs_b.hex``) and the outputs that it gives from its first frame on
 (``out_b.hex``, and ``out_ab.hex`` where the old set serves one more frame).
 
+Every case also holds the value that register FSAD must show once a frame has
+completed its search (``fsad.hex``, 8 hex digits a line): the frame number in
+bits 31:30 and the sum of the winning SADs of its searched blocks in bits 29:0.
+Lines 0 to 7 belong to the frame positions of ``out.hex``, lines 8 to 15 to
+the frames of ``out_b.hex`` and lines 16 to 23 to those of ``out_ab.hex``.
+Where no frame stands at a position, or a core reset cuts the frame before the
+search of its last tile, the line holds ffffffff, which no sum reaches.
+
 ==========  ========  ======  ==========  ==============================================
  Case       Frame     Frames  References  Content
 ==========  ========  ======  ==========  ==============================================
diff --git a/model/tnr_model.py b/model/tnr_model.py
index e365cc3..13b02f4 100644
--- a/model/tnr_model.py
+++ b/model/tnr_model.py
@@ -266,17 +266,21 @@ def blend_tile(current, reference, geometry, regs, medians, sads_won, tx, ty, ou
 
 
 def process_frame(current, reference, regs, field, records=None, frame_index=0):
-    """Denoises one frame, updating the field in place. The output includes the padded lines."""
+    """Denoises one frame, updating the field in place. The output includes the padded lines,
+    and its frame_sad is the sum of the winning SADs of the searched blocks (register FSAD)."""
     geometry = Geometry(regs.width, regs.height)
     assert current.width == geometry.width and current.lines >= geometry.lines
     assert reference.width == geometry.width and reference.lines >= geometry.height
     extended = ExtendedReference(reference, geometry)
     output = Frame(geometry.width, geometry.lines)
     searched = 0
+    frame_sad = 0
     for ty in range(geometry.tiles_y):
         for tx in range(geometry.tiles_x):
             sads_won, searched = search_tile(current, extended, geometry, regs, field,
                                              tx, ty, searched, records, frame_index)
+            frame_sad += sum(sads_won)
             medians = tile_medians(geometry, field, tx, ty)
             blend_tile(current, extended, geometry, regs, medians, sads_won, tx, ty, output)
+    output.frame_sad = frame_sad
     return output
diff --git a/tb/tnr_tb.sv b/tb/tnr_tb.sv
index bfc6d60..c317a7a 100644
--- a/tb/tnr_tb.sv
+++ b/tb/tnr_tb.sv
@@ -1,5 +1,10 @@
 `timescale 1ns / 1ps
 
+// the case folder, relative to the folder that the bench runs in
+`ifndef TNR_CASES
+`define TNR_CASES "tests/cases/"
+`endif
+
 module tnr_tb;
 
   localparam int WIDTH_MIN = 128;
@@ -27,6 +32,7 @@ module tnr_tb;
   localparam logic [7:0] ADDR_FLOOR = 8'h04;
   localparam logic [7:0] ADDR_COMMIT = 8'h20;
   localparam logic [7:0] ADDR_STATUS = 8'h21;
+  localparam logic [7:0] ADDR_FSAD = 8'h22;
   localparam logic [31:0] IDENTITY = 32'h544E5201;
 
   // meta.hex fields
@@ -52,6 +58,20 @@ module tnr_tb;
   localparam int META_OUT_START = 19;
   localparam logic [31:0] NO_OUTPUT = 32'hFFFF_FFFF;
 
+  // fsad.hex: a block of FRAMES_MAX words for each of out.hex, out_b.hex and out_ab.hex
+  localparam int FSAD_MAIN = 0;
+  localparam int FSAD_B = FRAMES_MAX;
+  localparam int FSAD_AB = 2 * FRAMES_MAX;
+  localparam logic [31:0] NO_FSAD = 32'hFFFF_FFFF;
+  // a sum above 3,600 x 16 x 16 x 1,023, so no line of fsad.hex holds it
+  localparam logic [31:0] FSAD_UNREAD = 32'h3FFF_FFFE;
+
+  // steps of the FSAD handshake at which a reset can enter
+  localparam int NO_STEP = 0;
+  localparam int REQUEST_HIGH = 1;
+  localparam int BOTH_HIGH = 2;
+  localparam int ACK_HIGH = 3;
+
   // clocks and resets
   real clk_period;
   real cfg_period = 20.0;
@@ -74,9 +94,17 @@ module tnr_tb;
     forever #(clk_period / 2.0) clk = ~clk;
   end
 
+  // cfg_hold stops the register clock low, and its next rising edge comes as
+  // cfg_hold clears, so a run can keep the FSAD handshake at one step
+  bit cfg_hold = 1'b0;
+
   initial begin
     #3.3;
-    forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
+    forever begin
+      #(cfg_period / 2.0);
+      if (!cfg_clk) wait (!cfg_hold);
+      cfg_clk = ~cfg_clk;
+    end
   end
 
   always @(posedge clk) cycle <= cycle + 1;
@@ -162,6 +190,7 @@ module tnr_tb;
   logic [39:0] register_writes [0:63];
   logic [39:0] variant_writes [0:63];
   logic [15:0] model_tiles [0:TILES_MAX-1];
+  logic [31:0] fsad_frames [0:3*FRAMES_MAX-1];
   logic [39:0] frame_buffer [0:2*PAIRS_MAX-1];
 
   int isp_count = 0;
@@ -694,6 +723,14 @@ module tnr_tb;
     #(clk_period - 0.1);
   endtask
 
+  // the register clock restarts so that its third rising edge, which takes a
+  // waiting FSAD request, comes 1 ns after a rising edge of clk
+  task automatic restart_cfg_clock();
+    @(posedge clk);
+    #($ceil(2.0 * cfg_period / clk_period) * clk_period + 1.0 - 2.0 * cfg_period);
+    cfg_hold = 1'b0;
+  endtask
+
   task automatic register_reset_pulse(input int cycles);
     before_cfg_edge();
     cfg_rst_n = 1'b0;
@@ -701,15 +738,34 @@ module tnr_tb;
   endtask
 
   // frames that have not left the block in whole by the reset and are not
-  // resumed are cut, so the frame buffer holds older pixels where they stopped
-  task automatic core_reset_pulse(input int cycles, input int resume_at, input int resume_frame);
-    before_clk_edge();
+  // resumed are cut, so the frame buffer holds older pixels where they stopped.
+  // With a step given, the register clock has stood still since before the
+  // last block of a frame was decided, so that frame's FSAD request waits, and
+  // the reset enters at that step of its handshake. The clock starts again
+  // once the core is in reset.
+  task automatic core_reset_pulse(input int cycles, input int resume_at, input int resume_frame,
+                                  input int step);
+    case (step)
+      BOTH_HIGH: begin
+        restart_cfg_clock();
+        #(2.0 * cfg_period + 1.0);
+      end
+      ACK_HIGH: begin
+        restart_cfg_clock();
+        #(2.0 * cfg_period + 1.0);
+        cfg_hold = 1'b1;
+        repeat (4) @(posedge clk);
+        before_clk_edge();
+      end
+      default: before_clk_edge();
+    endcase
     resume_index = resume_at;
     resume_requests++;
     for (int f = 0; f < resume_frame && f < FRAMES_MAX; f++)
       if (frame_written[f] < frame_beats) frame_cut[f] = 1'b1;
     rst_n = 1'b0;
     repeat (2) after_clk_edge();
+    cfg_hold = 1'b0;
     sources_paused = 1'b0;
     repeat (cycles - 2) after_clk_edge();
     rst_n = 1'b1;
@@ -732,7 +788,7 @@ module tnr_tb;
   // case files
   task automatic load_case(input string name);
     int pairs;
-    case_dir = {"tests/cases/", name};
+    case_dir = {`TNR_CASES, name};
     for (int i = 0; i < 32; i++) meta[i] = '0;
     $readmemh({case_dir, "/meta.hex"}, meta);
     if (meta[META_WIDTH] == 0) fail({"cannot read ", case_dir, "/meta.hex"});
@@ -750,6 +806,9 @@ module tnr_tb;
     if (meta[META_OUT_B] != 0) $readmemh({case_dir, "/out_b.hex"}, out_b_beats);
     if (meta[META_OUT_AB] != 0) $readmemh({case_dir, "/out_ab.hex"}, out_ab_beats);
     if (meta[META_VARIANT_WRITES] != 0) $readmemh({case_dir, "/regs_b.hex"}, variant_writes);
+    for (int i = 0; i < 3 * FRAMES_MAX; i++) fsad_frames[i] = FSAD_UNREAD;
+    $readmemh({case_dir, "/fsad.hex"}, fsad_frames);
+    if (fsad_frames[3 * FRAMES_MAX - 1] == FSAD_UNREAD) fail({"short data in ", case_dir, "/fsad.hex"});
     isp_count = int'(meta[META_ISP]);
     ref_count = int'(meta[META_REF]);
     out_count = int'(meta[META_OUT]);
@@ -831,14 +890,192 @@ module tnr_tb;
     return ((tile_end[last_end] - tile_end[first_end]) * 10) / ((last_frame - first_frame + 1) * tiles_per_frame);
   endfunction
 
+  // frame SAD register
+  function automatic string fsad_text(input logic [31:0] value);
+    if (value === NO_FSAD) return "no value";
+    return $sformatf("%08h (frame number %0d, sum %0d)", value, value[31:30], value[29:0]);
+  endfunction
+
+  task automatic fsad_expect(input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    if (expected === NO_FSAD) fail({what, ": the case gives no FSAD for this frame"});
+    reg_access(1'b0, ADDR_FSAD, '0, value);
+    if (value !== expected) fail($sformatf("%s: FSAD read %s, expected %s", what, fsad_text(value), fsad_text(expected)));
+  endtask
+
+  function automatic int frame_end(input int position);
+    return int'(meta[META_OUT_START + position]) + frame_beats;
+  endfunction
+
+  // a frame's report stands in FSAD from before its last output beat until
+  // the next frame's last block is decided, at least one tile later
+  task automatic fsad_after_frame(input int position, input logic [31:0] expected);
+    wait_output(frame_end(position));
+    fsad_expect(expected, $sformatf("FSAD after frame %0d", position));
+  endtask
+
+  // the register clock stops at the first output beat of a frame and waits for
+  // the first output beat of its last tile, so the frame's FSAD request is up
+  // and not yet seen by the register side
+  task automatic hold_fsad_request(input int position);
+    wait_output(int'(meta[META_OUT_START + position]) + 1);
+    cfg_hold = 1'b1;
+    wait_output(frame_end(position) - 511);
+  endtask
+
+  // FSAD reads 0 after a register reset until a frame that ends after it is
+  // reported, whichever step of a handshake the reset meets
+  task automatic register_reset_in_handshake(input int step);
+    logic [31:0] value;
+    case (step)
+      REQUEST_HIGH: begin
+        // the reset enters at the second edge, ahead of the take at the third
+        cfg_rst_n = 1'b0;
+        #1;
+        cfg_hold = 1'b0;
+      end
+      BOTH_HIGH: begin
+        // FSAD loads at the third edge and the reset enters at the fourth, while
+        // the request stays up until three clk periods after the third
+        restart_cfg_clock();
+        #(2.0 * cfg_period - 0.1);
+        cfg_rst_n = 1'b0;
+      end
+      default: begin
+        restart_cfg_clock();
+        #(2.0 * cfg_period + 1.0);
+        cfg_hold = 1'b1;
+        repeat (4) @(posedge clk);
+        cfg_rst_n = 1'b0;
+        #1;
+        cfg_hold = 1'b0;
+      end
+    endcase
+    #1;
+    repeat (4) after_cfg_edge();
+    release_register_reset_with_request(1'b0, ADDR_FSAD, '0, value);
+    if (value !== 32'h0) fail($sformatf("first read after a register reset gave FSAD %s", fsad_text(value)));
+    reg_expect(ADDR_ID, IDENTITY, "ID after a register reset in the FSAD handshake");
+    fsad_expect(32'h0, "FSAD once the register side has answered the request that the reset met");
+  endtask
+
   // runs
   task automatic run_streams(input int frames);
     out_limit = frames * tiles_per_frame * 512;
     start_run();
+    for (int f = 0; f < frames; f++) fsad_after_frame(f, fsad_frames[FSAD_MAIN + f]);
     wait_output(out_limit);
     if (check_schedule) check_tiles(0, out_limit / 512 - 1);
   endtask
 
+  // register resets at the three steps of the handshakes of frames 1, 3 and 5.
+  // Frame 7 then ends while the acknowledge of frame 6 is still up, so it is not
+  // reported and FSAD keeps frame 6.
+  task automatic run_register_resets_in_handshake();
+    int steps [0:2];
+    int frames;
+    steps = '{REQUEST_HIGH, BOTH_HIGH, ACK_HIGH};
+    frames = int'(meta[META_FRAMES]);
+    if (frames != 8) fail("the case must have eight frames for three register resets and a frame in a handshake");
+    check_schedule = 1'b1;
+    out_limit = frames * frame_beats;
+    start_run();
+    for (int f = 0; f < frames - 2; f++) begin
+      if (f % 2 == 1) begin
+        hold_fsad_request(f);
+        register_reset_in_handshake(steps[f / 2]);
+        fsad_after_frame(f, 32'h0);
+      end else begin
+        fsad_after_frame(f, fsad_frames[FSAD_MAIN + f]);
+      end
+    end
+    hold_fsad_request(frames - 2);
+    restart_cfg_clock();
+    #(2.0 * cfg_period + 1.0);
+    cfg_hold = 1'b1;
+    wait_output(frame_end(frames - 1));
+    cfg_hold = 1'b0;
+    fsad_expect(fsad_frames[FSAD_MAIN + frames - 2],
+                $sformatf("FSAD after frame %0d, which ended while the acknowledge of frame %0d was up", frames - 1, frames - 2));
+    wait_output(out_limit);
+    check_tiles(0, out_limit / 512 - 1);
+  endtask
+
+  // a register reset from two tiles before the end of frame 1 until frame 4
+  // starts to leave. Frame 1's request stands across it and frames 2 and 3 end
+  // in it, so FSAD reads 0 until frame 4 is reported (review W4).
+  task automatic run_held_register_reset();
+    logic [31:0] value;
+    int frames;
+    frames = int'(meta[META_FRAMES]);
+    if (frames < 5) fail("the case has too few frames for a register reset over three frame ends");
+    check_schedule = 1'b1;
+    out_limit = frames * frame_beats;
+    start_run();
+    fsad_after_frame(0, fsad_frames[FSAD_MAIN]);
+    wait_output(frame_end(1) - 2 * 512 + 1);
+    register_reset_pulse(0);
+    wait_output(frame_end(3) + 1);
+    $display("register reset held from output beat %0d to %0d", frame_end(1) - 2 * 512, out_index);
+    release_register_reset_with_request(1'b0, ADDR_FSAD, '0, value);
+    if (value !== 32'h0) fail($sformatf("first read after the long register reset gave FSAD %s", fsad_text(value)));
+    reg_expect(ADDR_ID, IDENTITY, "ID after the long register reset");
+    fsad_expect(32'h0, "FSAD once the register side has answered the request that stood across the reset");
+    for (int f = 4; f < frames; f++) fsad_after_frame(f, fsad_frames[FSAD_MAIN + f]);
+    wait_output(out_limit);
+    check_tiles(0, out_limit / 512 - 1);
+  endtask
+
+  // frame 2 ends while the request of frame 1 still waits for the stopped
+  // register clock, so it is not reported, and FSAD shows frame 1 once the
+  // clock runs again
+  task automatic run_frame_in_handshake();
+    int frames;
+    frames = int'(meta[META_FRAMES]);
+    if (frames < 4) fail("the case has too few frames for a frame that ends in a handshake");
+    check_schedule = 1'b1;
+    out_limit = frames * frame_beats;
+    start_run();
+    fsad_after_frame(0, fsad_frames[FSAD_MAIN]);
+    hold_fsad_request(1);
+    wait_output(frame_end(2) + 1);
+    cfg_hold = 1'b0;
+    #1;
+    repeat (4) after_cfg_edge();
+    fsad_expect(fsad_frames[FSAD_MAIN + 1], "FSAD after frame 2, which ended while the request of frame 1 waited");
+    for (int f = 3; f < frames; f++) fsad_after_frame(f, fsad_frames[FSAD_MAIN + f]);
+    wait_output(out_limit);
+    check_tiles(0, out_limit / 512 - 1);
+  endtask
+
+  // an FSAD read whose access the register side takes at the edge that loads
+  // FSAD: the request of frame 0 waits, and the read's request rises after the
+  // second edge of the restarted clock, so both are taken at the third
+  task automatic run_read_at_load();
+    logic [31:0] value;
+    int frames;
+    frames = int'(meta[META_FRAMES]);
+    check_schedule = 1'b1;
+    out_limit = frames * frame_beats;
+    start_run();
+    wait_output(1);
+    fsad_expect(32'h0, "FSAD before the first report");
+    hold_fsad_request(0);
+    cfg_hold = 1'b0;
+    #(cfg_period + 1.0);
+    reg_write = 1'b0;
+    reg_addr = ADDR_FSAD;
+    reg_req = 1'b1;
+    reg_access(1'b0, ADDR_FSAD, '0, value);
+    if (value !== 32'h0 && value !== fsad_frames[FSAD_MAIN])
+      fail($sformatf("read at the FSAD load gave %s, expected 0 or %s", fsad_text(value), fsad_text(fsad_frames[FSAD_MAIN])));
+    $display("read at the FSAD load gave the %s value", value === 32'h0 ? "old" : "new");
+    fsad_expect(fsad_frames[FSAD_MAIN], "FSAD after the read at its load");
+    for (int f = 1; f < frames; f++) fsad_after_frame(f, fsad_frames[FSAD_MAIN + f]);
+    wait_output(out_limit);
+    check_tiles(0, out_limit / 512 - 1);
+  endtask
+
   task automatic run_workload();
     longint mean;
     check_schedule = 1'b1;
@@ -871,6 +1108,7 @@ module tnr_tb;
       if (tile_end[(frame + 1) * tiles_per_frame - 1] > offered + PACE_CYCLES)
         fail($sformatf("frame %0d output ended %0d cycles after its last ISP beat was offered, limit %0d",
                        frame, tile_end[(frame + 1) * tiles_per_frame - 1] - offered, PACE_CYCLES));
+      fsad_after_frame(frame, fsad_frames[FSAD_MAIN + frame]);
     end
     mean = mean_x10(1, 3);
     $display("paced: longest ISP hold-off %0d cycles, mean over frames 2 to 4 %0d.%0d cycles a tile",
@@ -890,11 +1128,22 @@ module tnr_tb;
   // frame 1, or just after the ISP start. Either way both streams next match at
   // frame 2, where output resumes. The second reset cuts frame 3 after the
   // case's count of output beats, and both streams match again at frame 4.
+  //
+  // FSAD: the first reset enters while the tile before frame 0's last one is
+  // still leaving, and the last tile's search takes at least 896 cycles after
+  // that, so frame 0 is never reported. The register clock stands still from
+  // the first output beat of frame 2, so frame 2's request waits for the second
+  // reset, which enters before the register side sees it (gap) or once the
+  // acknowledge has risen (sof). Frame 3 is cut before its last block, and
+  // frames 4 and 5 are reported.
   task automatic run_core_reset(input bit after_isp_start);
     int frame_limit;
     int cut_index;
+    logic [31:0] value;
     out_limit = out_count;
     start_run();
+    wait_output(1);
+    fsad_expect(32'h0, "FSAD before the first report");
     if (after_isp_start) begin
       while (isp_frame_start[1] < 0) @(posedge clk);
       repeat (2) @(posedge clk);
@@ -912,7 +1161,12 @@ module tnr_tb;
                  isp_frame_start[1], ref_frame_start[1]);
     end
     if (out_index >= int'(meta[META_RESUME_INDEX])) fail("output passed frame 0 before the reset");
-    core_reset_with_access(int'(meta[META_RESUME_INDEX]), int'(meta[META_RESUME_FRAME]));
+    $display("frame 0 had %0d of its %0d output beats out at the first core reset", out_index, frame_beats);
+    if (out_index >= frame_end(0) - 512) fail("the first core reset came after frame 0 could have been searched in whole");
+    core_reset_with_access(int'(meta[META_RESUME_INDEX]), int'(meta[META_RESUME_FRAME]), NO_STEP, ADDR_STATUS, value);
+    fsad_expect(32'h0, "FSAD after the core reset in frame 0");
+    wait_output(int'(meta[META_OUT_START + 2]) + 1);
+    cfg_hold = 1'b1;
 
     // second reset, with the output held after the last beat that frame 3
     // keeps. One run waits until the next beat is offered, so that the reset
@@ -928,12 +1182,15 @@ module tnr_tb;
              cycle - tile_end[cut_index / 512 - 1], meta[META_CUT_BEATS], isp_sent, ref_sent,
              dma_out_tvalid ? "held" : "idle");
     fork
-      core_reset_with_access(cut_index, int'(meta[META_SECOND_RESUME_FRAME]));
+      core_reset_with_access(cut_index, int'(meta[META_SECOND_RESUME_FRAME]),
+                             after_isp_start ? BOTH_HIGH : REQUEST_HIGH, ADDR_STATUS, value);
       begin
         while (!core_in_reset) @(posedge clk);
         out_stop = -1;
       end
     join
+    fsad_expect(after_isp_start ? fsad_frames[FSAD_MAIN + 2] : 32'h0, "FSAD after the core reset that met the request of frame 2");
+    for (int f = 4; f < int'(meta[META_FRAMES]); f++) fsad_after_frame(f, fsad_frames[FSAD_MAIN + f]);
 
     wait_output(out_limit);
     $display("first-edge checks: isp_tready %0d, dma_ref_tready %0d", isp_entry_checks, ref_entry_checks);
@@ -948,15 +1205,15 @@ module tnr_tb;
       fail("a stream waited longer than a frame after a core reset");
   endtask
 
-  task automatic core_reset_with_access(input int resume_at, input int resume_frame);
-    logic [31:0] status;
+  task automatic core_reset_with_access(input int resume_at, input int resume_frame, input int step,
+                                        input logic [7:0] addr, output logic [31:0] value);
     fork
-      core_reset_pulse(16, resume_at, resume_frame);
+      core_reset_pulse(16, resume_at, resume_frame, step);
       begin
         #1;
         while (rst_n) #1;
         while (!rst_n) #1;
-        reg_access(1'b0, ADDR_STATUS, '0, status);
+        reg_access(1'b0, addr, '0, value);
       end
     join
   endtask
@@ -988,6 +1245,7 @@ module tnr_tb;
     copy_seen = cycle;
     copy_offset = copy_seen - tile_first[last_tile];
     $display("commit seen complete %0d cycles after the first output beat of the last tile of frame 0", copy_offset);
+    fsad_expect(fsad_frames[FSAD_MAIN], "FSAD after frame 0");
 
     // register reset in mid-frame, with an access acknowledged
     wait_output(frame_beats + 3 * 512);
@@ -996,6 +1254,7 @@ module tnr_tb;
     if (value !== IDENTITY) fail($sformatf("first read after the register reset gave %08h", value));
     reg_expect(ADDR_FLOOR, 32'h8, "reset value after the register reset");
     reg_expect(ADDR_SIZE, 32'h02D00500, "reset value after the register reset");
+    fsad_expect(32'h0, "FSAD after the register reset in frame 1");
 
     // set B committed as the last tile of frame 1 starts, and withdrawn by a
     // register reset long before the copy at the end of that tile's blend
@@ -1012,9 +1271,12 @@ module tnr_tb;
       fail($sformatf("the register reset withdrawing set B entered at output beat %0d, limit %0d", out_index, withdraw_limit));
     release_register_reset_with_request(1'b0, ADDR_COMMIT, '0, value);
     if (value !== 32'h0) fail($sformatf("COMMIT read %08h after the register reset that withdrew set B", value));
+    fsad_expect(32'h0, "FSAD after the register reset in the last tile of frame 1");
 
-    // set B pending through the last tile of frame 2
+    // set B pending through the last tile of frame 2. The reset entered
+    // before the search of frame 1's last tile, so frame 1 is reported.
     wait_output(2 * frame_beats + 1);
+    fsad_expect(fsad_frames[FSAD_MAIN + 1], "FSAD after frame 1");
     load_registers(int'(meta[META_VARIANT_WRITES]), 1'b1);
     wait_output(2 * frame_beats + last_tile * 512);
     reg_write_word(ADDR_COMMIT, 32'h1);
@@ -1024,14 +1286,22 @@ module tnr_tb;
     // register reset at the start of frame 3, ahead of the copy by the handshake time
     wait_output(2 * frame_beats + last_tile * 512 + 1);
     reset_at = tile_first[2 * tiles_per_frame + last_tile] + copy_offset - 24;
+    fsad_expect(fsad_frames[FSAD_MAIN + 2], "FSAD once frame 2 is reported");
+    if (cycle >= reset_at) fail("the read of FSAD in frame 2 ended after the time of the register reset");
     while (cycle < reset_at) after_clk_edge();
     $display("register reset %0d cycles after the first output beat of the last tile of frame 2",
              cycle - tile_first[2 * tiles_per_frame + last_tile]);
     register_reset_pulse(3);
     release_register_reset_with_request(1'b0, ADDR_COMMIT, '0, value);
     if (value !== 32'h0) fail($sformatf("COMMIT read %08h after the register reset", value));
+    fsad_expect(32'h0, "FSAD after the register reset at the end of frame 2");
 
+    // frames 3 and 4 are reported with the set that the output shows
+    wait_output(4 * frame_beats);
+    fsad_expect(alive_a ? fsad_frames[FSAD_MAIN + 3] : fsad_frames[FSAD_B], "FSAD after frame 3");
     wait_output(out_limit);
+    fsad_expect(alive_aa ? fsad_frames[FSAD_MAIN + 4] : alive_ab ? fsad_frames[FSAD_AB] : fsad_frames[FSAD_B + 1],
+                "FSAD after frame 4");
     if (ack_entry_checks == 0) fail("no register reset met a held reg_ack");
     if (alive_aa) $display("frames 3 and 4 used the old set");
     else if (alive_bb) $display("frames 3 and 4 used the new set");
@@ -1118,6 +1388,7 @@ module tnr_tb;
     reg_expect(8'h13, 32'h3F38_3430, "reset value");
     reg_expect(ADDR_COMMIT, 32'h0, "reset value");
     reg_expect(ADDR_STATUS, 32'h0, "reset value");
+    reg_expect(ADDR_FSAD, 32'h0, "reset value");
 
     // writable fields
     for (int p = 0; p < 4; p++) begin
@@ -1151,8 +1422,10 @@ module tnr_tb;
     reg_expect(ADDR_ID, IDENTITY, "ID after a write");
     reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
     reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
+    reg_write_word(ADDR_FSAD, 32'hFFFF_FFFF);
+    reg_expect(ADDR_FSAD, 32'h0, "FSAD after a write");
     for (int a = 0; a < 256; a++) begin
-      mapped = a <= 4 || (a >= 8 && a <= 19) || a == 32 || a == 33;
+      mapped = a <= 4 || (a >= 8 && a <= 19) || a == 32 || a == 33 || a == 34;
       if (mapped) continue;
       reg_write_word(8'(a), 32'hFFFF_FFFF);
       reg_expect(8'(a), 32'h0, "unmapped address");
@@ -1191,6 +1464,7 @@ module tnr_tb;
     variant_start = int'(meta[META_VARIANT_FRAME]) * frame_beats;
     variant_strict = 1'b1;
     wait_output(frame_beats + 1);
+    fsad_expect(fsad_frames[FSAD_MAIN], "FSAD after frame 0");
     load_registers(int'(meta[META_VARIANT_WRITES]), 1'b1);
 
     // commit once the last tile of frame 1 is leaving, with frame 2 already
@@ -1209,7 +1483,20 @@ module tnr_tb;
     if (value[0] !== 1'b1 || value[3:2] !== 2'd2 || value[31:4] !== '0)
       fail($sformatf("STATUS read %08h once set B was taken, expected bit 0 and first frame 2", value));
 
+    // frame 2 has only started, so FSAD still reports frame 1, and set B serves frames 2 and 3
+    wait_output(2 * frame_beats);
+    fsad_expect(fsad_frames[FSAD_MAIN + 1], "FSAD after frame 1");
+    fsad_after_frame(2, fsad_frames[FSAD_B]);
+
+    // frame 3's request waits for a core reset once every frame is out, which
+    // enters after the request has fallen with the acknowledge still up. FSAD
+    // then holds frame 3, read in the first cfg_clk cycle after the reset.
+    hold_fsad_request(3);
     wait_output(out_limit);
+    core_reset_with_access(out_limit, int'(meta[META_FRAMES]), ACK_HIGH, ADDR_FSAD, value);
+    if (value !== fsad_frames[FSAD_B + 1])
+      fail($sformatf("first read after the core reset gave FSAD %s, expected %s", fsad_text(value), fsad_text(fsad_frames[FSAD_B + 1])));
+    reg_expect(ADDR_ID, IDENTITY, "ID after the core reset");
   endtask
 
   // watchdog
@@ -1259,9 +1546,11 @@ module tnr_tb;
       "core_reset_gap": run_core_reset(1'b0);
       "core_reset_sof": run_core_reset(1'b1);
       "cfg_reset": run_register_reset();
+      "ties": run_register_resets_in_handshake();
+      "vx_sweep": run_held_register_reset();
+      "size_1280x32": run_read_at_load();
       "size_wmin": begin
-        check_schedule = 1'b1;
-        run_streams(int'(meta[META_FRAMES]));
+        run_frame_in_handshake();
         if (meta[META_FRAMES] >= 4) $display("FIGURE tile_cycles_wmin %0d", (mean_x10(1, 3) + 5) / 10);
       end
       default: begin
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 9a41963..9e72f4c 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -18,6 +18,14 @@ line from the top. The other cases hold the reference strip beats themselves
 (``regs_b.hex``) and the outputs that it gives from its first frame on
 (``out_b.hex``, and ``out_ab.hex`` where the old set serves one more frame).
 
+Every case also holds the value that register FSAD must show once a frame has
+completed its search (``fsad.hex``, 8 hex digits a line): the frame number in
+bits 31:30 and the sum of the winning SADs of its searched blocks in bits 29:0.
+Lines 0 to 7 belong to the frame positions of ``out.hex``, lines 8 to 15 to
+the frames of ``out_b.hex`` and lines 16 to 23 to those of ``out_ab.hex``.
+Where no frame stands at a position, or a core reset cuts the frame before the
+search of its last tile, the line holds ffffffff, which no sum reaches.
+
 ==========  ========  ======  ==========  ==============================================
  Case       Frame     Frames  References  Content
 ==========  ========  ======  ==========  ==============================================
diff --git a/tests/cases/cfg_reset/fsad.hex b/tests/cases/cfg_reset/fsad.hex
new file mode 100644
index 0000000..9ade548
--- /dev/null
+++ b/tests/cases/cfg_reset/fsad.hex
@@ -0,0 +1,25 @@
+// generated by python3 model/generate.py
+00039a59 // out.hex frame 0
+4002bc20 // out.hex frame 1
+800320ab // out.hex frame 2
+c002f875 // out.hex frame 3
+000395b3 // out.hex frame 4
+ffffffff
+ffffffff
+ffffffff
+c0057bc1 // out_b.hex frame 0
+00059e3b // out_b.hex frame 1
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+00063899 // out_ab.hex frame 0
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
diff --git a/tests/cases/narrow/fsad.hex b/tests/cases/narrow/fsad.hex
new file mode 100644
index 0000000..0f58954
--- /dev/null
+++ b/tests/cases/narrow/fsad.hex
@@ -0,0 +1,25 @@
+// generated by python3 model/generate.py
+00009edb // out.hex frame 0
+4000b5d8 // out.hex frame 1
+8001436e // out.hex frame 2
+c000d829 // out.hex frame 3
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+80015fba // out_b.hex frame 0
+c000ef9e // out_b.hex frame 1
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
diff --git a/tests/cases/padded/fsad.hex b/tests/cases/padded/fsad.hex
new file mode 100644
index 0000000..84851fa
--- /dev/null
+++ b/tests/cases/padded/fsad.hex
@@ -0,0 +1,25 @@
+// generated by python3 model/generate.py
+00022404 // out.hex frame 0
+40024f8d // out.hex frame 1
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
diff --git a/tests/cases/reset/fsad.hex b/tests/cases/reset/fsad.hex
new file mode 100644
index 0000000..a4fcf26
--- /dev/null
+++ b/tests/cases/reset/fsad.hex
@@ -0,0 +1,25 @@
+// generated by python3 model/generate.py
+0002e0ae // out.hex frame 0
+ffffffff
+8005a690 // out.hex frame 2
+ffffffff // out.hex frame 3, cut by a core reset
+00067562 // out.hex frame 4
+40042391 // out.hex frame 5
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
diff --git a/tests/cases/ties/fsad.hex b/tests/cases/ties/fsad.hex
new file mode 100644
index 0000000..ee66b50
--- /dev/null
+++ b/tests/cases/ties/fsad.hex
@@ -0,0 +1,25 @@
+// generated by python3 model/generate.py
+000e9680 // out.hex frame 0
+401058d8 // out.hex frame 1
+80168d42 // out.hex frame 2
+c01a6548 // out.hex frame 3
+0012d68b // out.hex frame 4
+401c70aa // out.hex frame 5
+80177196 // out.hex frame 6
+c0171f56 // out.hex frame 7
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
diff --git a/tests/cases/vx_sweep/fsad.hex b/tests/cases/vx_sweep/fsad.hex
new file mode 100644
index 0000000..93cc3a6
--- /dev/null
+++ b/tests/cases/vx_sweep/fsad.hex
@@ -0,0 +1,25 @@
+// generated by python3 model/generate.py
+002103f4 // out.hex frame 0
+401b091e // out.hex frame 1
+801aee7d // out.hex frame 2
+c01b3a1b // out.hex frame 3
+001c68d8 // out.hex frame 4
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
diff --git a/tests/cases/wide/fsad.hex b/tests/cases/wide/fsad.hex
new file mode 100644
index 0000000..bc21bd7
--- /dev/null
+++ b/tests/cases/wide/fsad.hex
@@ -0,0 +1,25 @@
+// generated by python3 model/generate.py
+0044c301 // out.hex frame 0
+4007145a // out.hex frame 1
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
diff --git a/tests/cases/workload/fsad.hex b/tests/cases/workload/fsad.hex
new file mode 100644
index 0000000..f02b43c
--- /dev/null
+++ b/tests/cases/workload/fsad.hex
@@ -0,0 +1,25 @@
+// generated by python3 model/generate.py
+0003a19d // out.hex frame 0
+4002d07b // out.hex frame 1
+8004a543 // out.hex frame 2
+c004281b // out.hex frame 3
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
+ffffffff
