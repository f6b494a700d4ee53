diff -ruN a/rtl/answer_timeout.v b/rtl/answer_timeout.v
--- a/rtl/answer_timeout.v
+++ b/rtl/answer_timeout.v
@@ -0,0 +1,175 @@
+// Answer time-out of one ring
+
+module answer_timeout #(
+    parameter int RING = 0
+) (
+    input  logic        clk,
+    input  logic        reset_n,
+    input  logic        out_of_reset,
+    input  logic        tick,
+    input  logic        snoop_valid,
+    input  logic        snoop_ready,
+    input  logic [3:0]  snoop_sequence,
+    input  logic        agent_partial_valid,
+    input  logic [3:0]  agent_partial_sequence,
+    input  logic        partial_ready,
+    output logic        agent_partial_ready,
+    input  logic        partition_partial_valid,
+    input  logic [3:0]  partition_partial_sequence,
+    output logic        free_now,
+    output logic        free_idle,
+    output logic        free_owed,
+    output logic [3:0]  free_sequence,
+    output logic        discard_masked,
+    input  logic        access_valid,
+    input  logic        access_write,
+    input  logic [9:0]  access_address,
+    input  logic        access_clear,
+    output logic [15:0] read_data
+);
+
+    logic [15:0]      transfer_select;
+    logic [15:0]      partial_select;
+    logic [15:0]      owed;
+    logic [15:0][1:0] age;
+    logic [15:0]      lost;
+
+    // Follow the partition's answer-owed bits
+    // The partition clears its own bits while its out_of_reset is low, so the
+    // mirror takes the same flag.
+    always_comb begin
+        for (int number = 0; number < 16; number++) begin
+            transfer_select[number] = snoop_valid && snoop_ready && (snoop_sequence == 4'(number));
+            partial_select[number] = partition_partial_valid && partial_ready
+                                   && (partition_partial_sequence == 4'(number));
+            lost[number] = owed[number] && (age[number] == 2'd3);
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!out_of_reset) begin
+            owed <= '0;
+        end else begin
+            owed <= (owed | transfer_select) & ~partial_select;
+        end
+    end
+
+    // Age each owed number by the tick. A number is lost at the third tick
+    // after its copy was taken, 257 to 384 cycles later.
+    always_ff @(posedge clk) begin
+        for (int number = 0; number < 16; number++) begin
+            if (transfer_select[number]) begin
+                age[number] <= 2'd0;
+            end else if (tick && owed[number] && (age[number] != 2'd3)) begin
+                age[number] <= age[number] + 2'd1;
+            end
+        end
+    end
+
+    // Free one lost number a cycle, the lowest first. The freeing cycle is
+    // chosen a cycle ahead, so that the agent's answer port is held not ready
+    // in it and the agent's own inputs pass one gate only, with its selects
+    // from registers. The partition takes the number as a late answer,
+    // discards it and frees the number.
+    logic [15:0] free_select;
+    logic [15:0] offered_select;
+    logic [15:0] lost_left;
+    logic        free_next;
+    logic [3:0]  free_next_sequence;
+    logic        freed;
+
+    always_comb begin
+        for (int number = 0; number < 16; number++) begin
+            free_select[number] = free_now && (free_sequence == 4'(number));
+            offered_select[number] = agent_partial_valid && (agent_partial_sequence == 4'(number));
+        end
+    end
+
+    // Never choose a number whose answer the agent offers, because that answer
+    // waits through the freeing and could then meet a newer copy.
+    assign lost_left = lost & ~free_select & ~offered_select;
+
+    find_first_set #(
+        .WIDTH (16)
+    ) u_lost_first (
+        .bits  (lost_left),
+        .found (free_next),
+        .index (free_next_sequence)
+    );
+
+    always_ff @(posedge clk) begin
+        if (!out_of_reset) begin
+            free_now <= 1'b0;
+        end else begin
+            free_now <= free_next;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        free_sequence <= free_next_sequence;
+    end
+
+    // An answer in the cycle before may have freed the number already, and
+    // the freeing then hands nothing in.
+    assign free_owed = |(owed & free_select);
+    assign freed = free_owed && partial_ready;
+
+    // The top joins the freeing into the partition's answer port
+    assign free_idle = !free_now;
+    assign agent_partial_ready = partial_ready && !free_now;
+
+    // Mask the partition's discard event of a freeing, one cycle later
+    always_ff @(posedge clk) begin
+        if (!out_of_reset) begin
+            discard_masked <= 1'b0;
+        end else begin
+            discard_masked <= freed;
+        end
+    end
+
+    // Count the freed numbers and capture the first
+    logic        select_count;
+    logic        select_capture;
+    logic        capture_clear;
+    logic [15:0] lost_count;
+    logic        capture_valid;
+    logic [3:0]  capture_sequence;
+
+    assign select_count = access_address == 10'(10'h060 + 8 * RING);
+    assign select_capture = access_address == 10'(10'h061 + 8 * RING);
+    assign capture_clear = access_valid && access_write && select_capture && access_clear;
+
+    always_ff @(posedge clk) begin
+        if (!reset_n) begin
+            lost_count <= 16'd0;
+        end else begin
+            lost_count <= lost_count + 16'(freed);
+        end
+    end
+
+    // A freeing in the clearing cycle is kept, because the capture wins over the clear.
+    always_ff @(posedge clk) begin
+        if (!reset_n) begin
+            capture_valid <= 1'b0;
+            capture_sequence <= 4'd0;
+        end else if (freed && (!capture_valid || capture_clear)) begin
+            capture_valid <= 1'b1;
+            capture_sequence <= free_sequence;
+        end else if (capture_clear) begin
+            capture_valid <= 1'b0;
+            capture_sequence <= 4'd0;
+        end
+    end
+
+    // Read only in an access, so that the register file's data can be ORed with it
+    always_comb begin
+        read_data = 16'd0;
+        if (access_valid && select_count) begin
+            read_data = lost_count;
+        end
+        if (access_valid && select_capture) begin
+            read_data = {11'd0, capture_sequence, capture_valid};
+        end
+    end
+
+endmodule
diff -ruN a/rtl/chambal_rsb.v b/rtl/chambal_rsb.v
--- a/rtl/chambal_rsb.v
+++ b/rtl/chambal_rsb.v
@@ -112,6 +112,18 @@
     logic             register_acknowledge;
     logic             register_access_valid;
     logic [15:0]      register_read_data;
+    logic [15:0]      register_file_read_data;
+    logic             timeout_tick;
+    logic [3:0]       partition_partial_valid;
+    logic [3:0]       partition_partial_ready;
+    logic [3:0]       free_now;
+    logic [3:0]       free_idle;
+    logic [3:0]       free_owed;
+    logic [3:0][3:0]  free_sequence;
+    logic [3:0][11:0] partition_partial_data;
+    logic [3:0]       discard_masked;
+    logic [3:0]       event_partial_counted;
+    logic [3:0][15:0] timeout_read_data;
     logic             register_error;
     logic [15:0]      response_data;
     logic             response_error;
@@ -248,7 +260,7 @@
         .access_write            (access_write),
         .access_address          (access_address),
         .access_write_data       (access_write_data),
-        .access_read_data        (register_read_data),
+        .access_read_data        (register_file_read_data),
         .access_error            (register_error),
         .die_number              (die_number),
         .ring_enable             (ring_enable),
@@ -257,7 +269,7 @@
         .draining                (draining),
         .event_injected          (event_injected),
         .event_snoop_missed      (event_snoop_missed),
-        .event_partial_discarded (event_partial_discarded),
+        .event_partial_discarded (event_partial_counted),
         .event_orphan            (event_orphan),
         .event_parity_error      (event_parity_error),
         .event_error_die         (event_error_die),
@@ -266,6 +278,158 @@
         .retried                 (completion_done_retried)
     );
 
+    // Time out answers that never come
+    // Each unit frees a lost sequence number by handing its partition a late
+    // answer with that number, which the partition discards.
+    timeout_tick u_timeout_tick (
+        .clk     (ring_clk),
+        .reset_n (ring_reset_n),
+        .tick    (timeout_tick)
+    );
+
+    answer_timeout #(
+        .RING (0)
+    ) u_answer_timeout0 (
+        .clk                        (ring_clk),
+        .reset_n                    (ring_reset_n),
+        .out_of_reset               (partition_out_of_reset[0]),
+        .tick                       (timeout_tick),
+        .snoop_valid                (snoop0_valid),
+        .snoop_ready                (snoop0_ready),
+        .snoop_sequence             (snoop0_data[87:84]),
+        .agent_partial_valid        (partial0_valid),
+        .agent_partial_sequence     (partial0_data[11:8]),
+        .partial_ready              (partition_partial_ready[0]),
+        .agent_partial_ready        (partial0_ready),
+        .partition_partial_valid    (partition_partial_valid[0]),
+        .partition_partial_sequence (partition_partial_data[0][11:8]),
+        .free_now                   (free_now[0]),
+        .free_idle                  (free_idle[0]),
+        .free_owed                  (free_owed[0]),
+        .free_sequence              (free_sequence[0]),
+        .discard_masked             (discard_masked[0]),
+        .access_valid               (register_access_valid),
+        .access_write               (access_write),
+        .access_address             (access_address),
+        .access_clear               (access_write_data[0]),
+        .read_data                  (timeout_read_data[0])
+    );
+
+    // Hand the partition the freed number in a freeing cycle, else the agent's answer
+    assign partition_partial_valid[0] = (free_now[0] & free_owed[0]) | (free_idle[0] & partial0_valid);
+    assign partition_partial_data[0][11:8] = ({4{free_now[0]}} & free_sequence[0])
+                                           | ({4{free_idle[0]}} & partial0_data[11:8]);
+    assign partition_partial_data[0][7:0] = partial0_data[7:0];
+
+    answer_timeout #(
+        .RING (1)
+    ) u_answer_timeout1 (
+        .clk                        (ring_clk),
+        .reset_n                    (ring_reset_n),
+        .out_of_reset               (partition_out_of_reset[1]),
+        .tick                       (timeout_tick),
+        .snoop_valid                (snoop1_valid),
+        .snoop_ready                (snoop1_ready),
+        .snoop_sequence             (snoop1_data[87:84]),
+        .agent_partial_valid        (partial1_valid),
+        .agent_partial_sequence     (partial1_data[11:8]),
+        .partial_ready              (partition_partial_ready[1]),
+        .agent_partial_ready        (partial1_ready),
+        .partition_partial_valid    (partition_partial_valid[1]),
+        .partition_partial_sequence (partition_partial_data[1][11:8]),
+        .free_now                   (free_now[1]),
+        .free_idle                  (free_idle[1]),
+        .free_owed                  (free_owed[1]),
+        .free_sequence              (free_sequence[1]),
+        .discard_masked             (discard_masked[1]),
+        .access_valid               (register_access_valid),
+        .access_write               (access_write),
+        .access_address             (access_address),
+        .access_clear               (access_write_data[0]),
+        .read_data                  (timeout_read_data[1])
+    );
+
+    // Hand the partition the freed number in a freeing cycle, else the agent's answer
+    assign partition_partial_valid[1] = (free_now[1] & free_owed[1]) | (free_idle[1] & partial1_valid);
+    assign partition_partial_data[1][11:8] = ({4{free_now[1]}} & free_sequence[1])
+                                           | ({4{free_idle[1]}} & partial1_data[11:8]);
+    assign partition_partial_data[1][7:0] = partial1_data[7:0];
+
+    answer_timeout #(
+        .RING (2)
+    ) u_answer_timeout2 (
+        .clk                        (ring_clk),
+        .reset_n                    (ring_reset_n),
+        .out_of_reset               (partition_out_of_reset[2]),
+        .tick                       (timeout_tick),
+        .snoop_valid                (snoop2_valid),
+        .snoop_ready                (snoop2_ready),
+        .snoop_sequence             (snoop2_data[87:84]),
+        .agent_partial_valid        (partial2_valid),
+        .agent_partial_sequence     (partial2_data[11:8]),
+        .partial_ready              (partition_partial_ready[2]),
+        .agent_partial_ready        (partial2_ready),
+        .partition_partial_valid    (partition_partial_valid[2]),
+        .partition_partial_sequence (partition_partial_data[2][11:8]),
+        .free_now                   (free_now[2]),
+        .free_idle                  (free_idle[2]),
+        .free_owed                  (free_owed[2]),
+        .free_sequence              (free_sequence[2]),
+        .discard_masked             (discard_masked[2]),
+        .access_valid               (register_access_valid),
+        .access_write               (access_write),
+        .access_address             (access_address),
+        .access_clear               (access_write_data[0]),
+        .read_data                  (timeout_read_data[2])
+    );
+
+    // Hand the partition the freed number in a freeing cycle, else the agent's answer
+    assign partition_partial_valid[2] = (free_now[2] & free_owed[2]) | (free_idle[2] & partial2_valid);
+    assign partition_partial_data[2][11:8] = ({4{free_now[2]}} & free_sequence[2])
+                                           | ({4{free_idle[2]}} & partial2_data[11:8]);
+    assign partition_partial_data[2][7:0] = partial2_data[7:0];
+
+    answer_timeout #(
+        .RING (3)
+    ) u_answer_timeout3 (
+        .clk                        (ring_clk),
+        .reset_n                    (ring_reset_n),
+        .out_of_reset               (partition_out_of_reset[3]),
+        .tick                       (timeout_tick),
+        .snoop_valid                (snoop3_valid),
+        .snoop_ready                (snoop3_ready),
+        .snoop_sequence             (snoop3_data[87:84]),
+        .agent_partial_valid        (partial3_valid),
+        .agent_partial_sequence     (partial3_data[11:8]),
+        .partial_ready              (partition_partial_ready[3]),
+        .agent_partial_ready        (partial3_ready),
+        .partition_partial_valid    (partition_partial_valid[3]),
+        .partition_partial_sequence (partition_partial_data[3][11:8]),
+        .free_now                   (free_now[3]),
+        .free_idle                  (free_idle[3]),
+        .free_owed                  (free_owed[3]),
+        .free_sequence              (free_sequence[3]),
+        .discard_masked             (discard_masked[3]),
+        .access_valid               (register_access_valid),
+        .access_write               (access_write),
+        .access_address             (access_address),
+        .access_clear               (access_write_data[0]),
+        .read_data                  (timeout_read_data[3])
+    );
+
+    // Hand the partition the freed number in a freeing cycle, else the agent's answer
+    assign partition_partial_valid[3] = (free_now[3] & free_owed[3]) | (free_idle[3] & partial3_valid);
+    assign partition_partial_data[3][11:8] = ({4{free_now[3]}} & free_sequence[3])
+                                           | ({4{free_idle[3]}} & partial3_data[11:8]);
+    assign partition_partial_data[3][7:0] = partial3_data[7:0];
+
+    // Join the time-out registers to the register file's reads
+    assign register_read_data = register_file_read_data | timeout_read_data[0] | timeout_read_data[1]
+                              | timeout_read_data[2] | timeout_read_data[3];
+
+    // Count only the agents' discarded answers
+    assign event_partial_counted = event_partial_discarded & ~discard_masked;
+
     // Place one stop on each ring
     // Each ring crosses both partitions of its row and passes the feedthrough register of the
     // partition that does not serve it, so the top only joins ports across the channel.
@@ -302,9 +466,9 @@
         .snoop_valid              (snoop0_valid),
         .snoop_ready              (snoop0_ready),
         .snoop_data               (snoop0_data),
-        .partial_valid            (partial0_valid),
-        .partial_ready            (partial0_ready),
-        .partial_data             (partial0_data),
+        .partial_valid            (partition_partial_valid[0]),
+        .partial_ready            (partition_partial_ready[0]),
+        .partial_data             (partition_partial_data[0]),
         .event_injected           (event_injected[0]),
         .event_snoop_missed       (event_snoop_missed[0]),
         .event_partial_discarded  (event_partial_discarded[0]),
@@ -347,9 +511,9 @@
         .snoop_valid              (snoop1_valid),
         .snoop_ready              (snoop1_ready),
         .snoop_data               (snoop1_data),
-        .partial_valid            (partial1_valid),
-        .partial_ready            (partial1_ready),
-        .partial_data             (partial1_data),
+        .partial_valid            (partition_partial_valid[1]),
+        .partial_ready            (partition_partial_ready[1]),
+        .partial_data             (partition_partial_data[1]),
         .event_injected           (event_injected[1]),
         .event_snoop_missed       (event_snoop_missed[1]),
         .event_partial_discarded  (event_partial_discarded[1]),
@@ -392,9 +556,9 @@
         .snoop_valid              (snoop2_valid),
         .snoop_ready              (snoop2_ready),
         .snoop_data               (snoop2_data),
-        .partial_valid            (partial2_valid),
-        .partial_ready            (partial2_ready),
-        .partial_data             (partial2_data),
+        .partial_valid            (partition_partial_valid[2]),
+        .partial_ready            (partition_partial_ready[2]),
+        .partial_data             (partition_partial_data[2]),
         .event_injected           (event_injected[2]),
         .event_snoop_missed       (event_snoop_missed[2]),
         .event_partial_discarded  (event_partial_discarded[2]),
@@ -437,9 +601,9 @@
         .snoop_valid              (snoop3_valid),
         .snoop_ready              (snoop3_ready),
         .snoop_data               (snoop3_data),
-        .partial_valid            (partial3_valid),
-        .partial_ready            (partial3_ready),
-        .partial_data             (partial3_data),
+        .partial_valid            (partition_partial_valid[3]),
+        .partial_ready            (partition_partial_ready[3]),
+        .partial_data             (partition_partial_data[3]),
         .event_injected           (event_injected[3]),
         .event_snoop_missed       (event_snoop_missed[3]),
         .event_partial_discarded  (event_partial_discarded[3]),
diff -ruN a/rtl/timeout_tick.v b/rtl/timeout_tick.v
--- a/rtl/timeout_tick.v
+++ b/rtl/timeout_tick.v
@@ -0,0 +1,23 @@
+// Answer time-out tick
+
+module timeout_tick (
+    input  logic clk,
+    input  logic reset_n,
+    output logic tick
+);
+
+    logic [6:0] count;
+
+    // Count ring cycles from reset
+    always_ff @(posedge clk) begin
+        if (!reset_n) begin
+            count <= 7'd0;
+        end else begin
+            count <= count + 7'd1;
+        end
+    end
+
+    // Tick once every 128 cycles
+    assign tick = &count;
+
+endmodule
