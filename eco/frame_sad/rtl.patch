diff --git a/design.json b/design.json
index 133ad9a..514a5a1 100644
--- a/design.json
+++ b/design.json
@@ -9,6 +9,7 @@
     "rtl/tnr_extract.v",
     "rtl/tnr_search.v",
     "rtl/tnr_sad_lane.v",
+    "rtl/tnr_frame_sad.v",
     "rtl/tnr_field.v",
     "rtl/tnr_median.v",
     "rtl/tnr_blend.v",
diff --git a/rtl/tnr.v b/rtl/tnr.v
index f679b59..ddd5108 100644
--- a/rtl/tnr.v
+++ b/rtl/tnr.v
@@ -71,6 +71,7 @@ module tnr #(
     wire [95:0] ktab;
     wire [1:0]  tile_number;
     wire        tile_take;
+    wire [31:0] fsad;
 
     tnr_regs u_regs (
         .cfg_clk(cfg_clk),
@@ -88,6 +89,7 @@ module tnr #(
         .core_busy(core_busy),
         .tile_start(tile_take),
         .tile_number(tile_number),
+        .fsad(fsad),
         .set_valid(set_valid),
         .copy_pending(copy_pending),
         .width_units(width_units),
@@ -461,6 +463,23 @@ module tnr #(
         .entry_wr_vector(entry_wr_vector)
     );
 
+    // frame SAD statistic
+    tnr_frame_sad u_frame_sad (
+        .clk(clk),
+        .rst_n(core_reset_n),
+        .cfg_clk(cfg_clk),
+        .cfg_rst_n(cfg_reset_n),
+        .scan_en(scan_en),
+        .block_valid(entry_wr_valid),
+        .block_x(entry_wr_bx),
+        .block_y(entry_wr_by),
+        .block_sads(win_sad),
+        .blocks_w(blocks_w),
+        .blocks_h(blocks_h),
+        .frame_number(row_tag[2:1]),
+        .fsad(fsad)
+    );
+
     wire         row_rd_valid;
     wire         row_rd_ready;
     wire [5:0]   row_rd_by0;
diff --git a/rtl/tnr_frame_sad.v b/rtl/tnr_frame_sad.v
new file mode 100644
index 0000000..63d016c
--- /dev/null
+++ b/rtl/tnr_frame_sad.v
@@ -0,0 +1,133 @@
+module tnr_frame_sad (
+    input  wire        clk,
+    input  wire        rst_n,
+    input  wire        cfg_clk,
+    input  wire        cfg_rst_n,
+    input  wire        scan_en,
+    input  wire        block_valid,
+    input  wire [6:0]  block_x,
+    input  wire [5:0]  block_y,
+    input  wire [71:0] block_sads,
+    input  wire [6:0]  blocks_w,
+    input  wire [5:0]  blocks_h,
+    input  wire [1:0]  frame_number,
+    output wire [31:0] fsad
+);
+
+    // decided block
+    wire [1:0]  block_index = {block_y[0], block_x[0]};
+    wire [17:0] block_sad = block_sads[18 * block_index +: 18];
+    wire        frame_first = (block_x == 7'd0) & (block_y == 6'd0);
+    wire        frame_last = (block_x == blocks_w - 7'd1) & (block_y == blocks_h - 6'd1);
+
+    // frame sum
+    reg  [29:0] sum_q;
+    wire [29:0] sum_next = (frame_first ? 30'd0 : sum_q) + {12'd0, block_sad};
+    wire        sum_clock;
+
+    tnr_clock_gate u_gate_sum (
+        .clk(clk),
+        .enable(block_valid),
+        .test_enable(scan_en),
+        .gclk(sum_clock)
+    );
+
+    always @(posedge sum_clock or negedge rst_n) begin
+        if (!rst_n) begin
+            sum_q <= 30'd0;
+        end else begin
+            sum_q <= sum_next;
+        end
+    end
+
+    // held word and request, core side
+    reg         request_q;
+    reg  [31:0] held_q;
+    wire        ack_seen;
+    wire        hold = block_valid & frame_last & ~request_q & ~ack_seen;
+    wire        held_clock;
+
+    tnr_clock_gate u_gate_held (
+        .clk(clk),
+        .enable(hold),
+        .test_enable(scan_en),
+        .gclk(held_clock)
+    );
+
+    always @(posedge held_clock) begin
+        held_q <= {frame_number, sum_next};
+    end
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            request_q <= 1'b0;
+        end else if (hold) begin
+            request_q <= 1'b1;
+        end else if (ack_seen) begin
+            request_q <= 1'b0;
+        end
+    end
+
+    // the handshake's synchronizers have no reset, so that each side sees the
+    // other's level as soon as its own reset ends
+    wire request_seen;
+
+    tnr_sync u_request_sync (
+        .clk(cfg_clk),
+        .rst_n(1'b1),
+        .d(request_q),
+        .q(request_seen)
+    );
+
+    reg ack_q;
+
+    tnr_sync u_ack_sync (
+        .clk(clk),
+        .rst_n(1'b1),
+        .d(ack_q),
+        .q(ack_seen)
+    );
+
+    // acknowledge and FSAD, register side
+    // a request that stands across a register reset is acknowledged without
+    // loading, so that the first value after the reset comes from a later frame
+    reg         armed_q;
+    reg  [31:0] fsad_q;
+    wire        take = request_seen & ~ack_q;
+    wire        fsad_clock;
+
+    always @(posedge cfg_clk or negedge cfg_rst_n) begin
+        if (!cfg_rst_n) begin
+            ack_q <= 1'b0;
+            armed_q <= 1'b0;
+        end else begin
+            if (take) begin
+                ack_q <= 1'b1;
+            end else if (!request_seen) begin
+                ack_q <= 1'b0;
+            end
+            if (!request_seen) begin
+                armed_q <= 1'b1;
+            end
+        end
+    end
+
+    // open in reset, since a two-state simulation sees no reset edge at time zero
+    tnr_clock_gate u_gate_fsad (
+        .clk(cfg_clk),
+        .enable(~cfg_rst_n | (take & armed_q)),
+        .test_enable(scan_en),
+        .gclk(fsad_clock)
+    );
+
+    always @(posedge fsad_clock or negedge cfg_rst_n) begin
+        if (!cfg_rst_n) begin
+            fsad_q <= 32'd0;
+        end else begin
+            fsad_q <= held_q;
+        end
+    end
+
+    assign fsad = fsad_q;
+
+endmodule
diff --git a/rtl/tnr_regs.v b/rtl/tnr_regs.v
index 4696e2f..cdd02b4 100644
--- a/rtl/tnr_regs.v
+++ b/rtl/tnr_regs.v
@@ -14,6 +14,7 @@ module tnr_regs (
     input  wire        core_busy,
     input  wire        tile_start,
     input  wire [1:0]  tile_number,
+    input  wire [31:0] fsad,
     output wire        set_valid,
     output wire        copy_pending,
     output wire [5:0]  width_units,
@@ -33,6 +34,7 @@ module tnr_regs (
     localparam [7:0] ADDR_FLOOR = 8'h04;
     localparam [7:0] ADDR_COMMIT = 8'h20;
     localparam [7:0] ADDR_STATUS = 8'h21;
+    localparam [7:0] ADDR_FSAD = 8'h22;
 
     localparam [5:0] WIDTH_MIN = 6'd4;
     localparam [5:0] WIDTH_MAX = 6'd40;
@@ -136,6 +138,9 @@ module tnr_regs (
                 read_value[1:0] = status_seen;
                 read_value[3:2] = first_frame_q;
             end
+            ADDR_FSAD: begin
+                read_value = fsad;
+            end
             default: begin
                 if (upd_select) begin
                     read_value[4:0] = upd_q[9 * reg_addr[2:0] +: 5];
