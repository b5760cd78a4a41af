--- a/rtl/oamaru_tdi.v
+++ b/rtl/oamaru_tdi.v
@@ -53,6 +53,7 @@
 wire core_config_valid;
 wire core_enable;
 wire [7:0] core_noise_floor;
+wire core_keep_power;
 wire [15:0] tag_errors;
 wire [15:0] dropped;
 wire [15:0] groups_read;
@@ -75,6 +76,7 @@
     .core_config_valid(core_config_valid),
     .core_enable(core_enable),
     .core_noise_floor(core_noise_floor),
+    .core_keep_power(core_keep_power),
     .tag_errors(tag_errors),
     .dropped(dropped),
     .groups_read(groups_read)
@@ -256,6 +258,7 @@
     .avg_a0(avg_a0),
     .avg_count(avg_count),
     .noise_floor(core_noise_floor),
+    .keep_power(core_keep_power),
     .out_valid(out_valid),
     .out_data(out_data),
     .out_group(out_group),
--- a/rtl/tdi_estimate_line.v
+++ b/rtl/tdi_estimate_line.v
@@ -10,6 +10,7 @@
     input  [29:0] in_a0,
     input  [3:0]  in_count,
     input  [7:0]  noise_floor,
+    input         keep_power,
     output [7:0]  out_velocity,
     output [7:0]  out_power
 );
@@ -153,7 +154,7 @@
         start_x <= left_half ? 15'd0 - shifted_real : shifted_real;
         start_y <= left_half ? 15'd0 - shifted_imag : shifted_imag;
         start_flags <= {normal_zero | blank, left_half};
-        start_power <= blank ? 8'd0 : power_code;
+        start_power <= (blank & ~keep_power) ? 8'd0 : power_code;
     end
 
     // CORDIC
--- a/rtl/tdi_estimator.v
+++ b/rtl/tdi_estimator.v
@@ -1,8 +1,8 @@
 // Estimator. The averaged lines arrive one per cycle and path (two paths at
 // LANES = 4) and go through the estimate pipeline of their path, which all
-// share one set of stage valids and clock gates. The noise floor is taken
-// with line 0 of a beat, the codes are shifted into the beat word, and the
-// beat leaves when its last line is packed.
+// share one set of stage valids and clock gates. The noise floor and the
+// keep-power bit are taken with line 0 of a beat, the codes are shifted into
+// the beat word, and the beat leaves when its last line is packed.
 module tdi_estimator #(
     parameter LANES = 3
 ) (
@@ -19,6 +19,7 @@
     input  [(LANES == 4 ? 2 : 1)*30-1:0] avg_a0,
     input  [(LANES == 4 ? 2 : 1)*4-1:0]  avg_count,
     input  [7:0]                         noise_floor,
+    input                                keep_power,
     output reg                           out_valid,
     output reg [63:0]                    out_data,
     output reg [1:0]                     out_group,
@@ -31,10 +32,12 @@
     // The value is held from line 0 until the next beat starts, which covers
     // the blanking of every line of the beat in stage 2.
     reg [7:0] beat_noise_floor;
+    reg       beat_keep_power;
 
     always @(posedge clk) begin
         if (avg_valid && avg_line == 2'd0) begin
             beat_noise_floor <= noise_floor;
+            beat_keep_power <= keep_power;
         end
     end
 
@@ -88,6 +91,7 @@
                 .in_a0(avg_a0[p * 30 +: 30]),
                 .in_count(avg_count[p * 4 +: 4]),
                 .noise_floor(beat_noise_floor),
+                .keep_power(beat_keep_power),
                 .out_velocity(codes[p * 16 + 8 +: 8]),
                 .out_power(codes[p * 16 +: 8])
             );
--- a/rtl/tdi_regs.v
+++ b/rtl/tdi_regs.v
@@ -21,6 +21,7 @@
     output reg core_config_valid,
     output reg core_enable,
     output reg [7:0] core_noise_floor,
+    output reg core_keep_power,
     input [15:0] tag_errors,
     input [15:0] dropped,
     input [15:0] groups_read
@@ -38,6 +39,7 @@
 wire status_write = write_access & (index == 10'd3);
 
 reg enable;
+reg keep_power;
 reg [7:0] noise_floor;
 reg status_tag_error;
 reg status_dropped;
@@ -49,7 +51,7 @@
 always @(*) begin
     case (index)
         10'd0: read_value = ID;
-        10'd1: read_value = {31'd0, enable};
+        10'd1: read_value = {30'd0, keep_power, enable};
         10'd2: read_value = {24'd0, noise_floor};
         10'd3: read_value = {30'd0, status_dropped, status_tag_error};
         10'd4: read_value = {16'd0, tag_errors_copy};
@@ -75,10 +77,12 @@
 always @(posedge pclk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
         enable <= 1'b1;
+        keep_power <= 1'b0;
         noise_floor <= 8'd0;
     end else begin
         if (ctrl_write) begin
             enable <= apb_wdata[0];
+            keep_power <= apb_wdata[1];
         end
         if (floor_write) begin
             noise_floor <= apb_wdata[7:0];
@@ -101,13 +105,13 @@
 assign apb_ready = ready;
 
 // configuration to the core
-reg [8:0] config_hold;
+reg [9:0] config_hold;
 reg config_request;
 reg config_ack;
 reg config_fresh;
 reg [1:0] config_rounds;
-reg [8:0] config_latest;
-reg [8:0] config_previous;
+reg [9:0] config_latest;
+reg [9:0] config_previous;
 wire config_ack_seen;
 wire config_request_seen;
 wire config_step = (config_ack_seen == config_request);
@@ -116,7 +120,7 @@
 
 always @(posedge pclk) begin
     if (config_step) begin
-        config_hold <= {noise_floor, enable};
+        config_hold <= {keep_power, noise_floor, enable};
     end
 end
 
@@ -171,10 +175,12 @@
         core_config_valid <= 1'b0;
         core_enable <= 1'b0;
         core_noise_floor <= 8'd0;
+        core_keep_power <= 1'b0;
     end else if (config_agrees) begin
         core_config_valid <= 1'b1;
         core_enable <= config_latest[0];
         core_noise_floor <= config_latest[8:1];
+        core_keep_power <= config_latest[9];
     end
 end
 
