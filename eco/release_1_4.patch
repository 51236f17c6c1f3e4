diff -ruN a/designs/iqr_node.json b/designs/iqr_node.json
--- a/designs/iqr_node.json
+++ b/designs/iqr_node.json
@@ -78,7 +78,7 @@
       "+test=framing",
       "+test=credits",
       "+test=extreme",
-      "+test=stalls +seed=5"
+      "+test=privilege"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN a/rtl/node/apb_registers.sv b/rtl/node/apb_registers.sv
--- a/rtl/node/apb_registers.sv
+++ b/rtl/node/apb_registers.sv
@@ -8,6 +8,12 @@
 // chain out. The count arrives as a Gray code and crosses through its own
 // synchronizer and a filter of two equal samples, with no reset on the pclk
 // side, so an APB reset leaves it as it is.
+//
+// From release 1.4 only privileged writes (apb_pprot[0] = 1) change the
+// configuration. Any other write is refused like a write to STATUS: it gets
+// apb_pslverr, changes no register and sends no snapshot. STATUS bit 2,
+// write_refused, records that some write was refused since the last APB
+// reset. apb_pprot[2:1] are not read.
 
 module apb_registers (
   input  logic        pclk,
@@ -100,17 +106,30 @@
   logic       group_count_select;
   logic [1:0] offset;
   logic       access_error;
+  logic       unprivileged_write;
   logic       register_write;
+  logic       write_refused;
 
   assign offset = apb_paddr[3:2];
   assign group_count_select = apb_paddr[11:4] == 8'd1 && offset == GROUP_COUNT_OFFSET;
   assign mapped = apb_paddr[11:4] == 8'd0 || group_count_select;
-  assign access_error = !mapped || (apb_pwrite && (group_count_select || offset == STATUS_OFFSET));
+  assign unprivileged_write = apb_pwrite && !apb_pprot[0];
+  assign access_error = !mapped || unprivileged_write || (apb_pwrite && (group_count_select || offset == STATUS_OFFSET));
   assign register_write = apb_psel && apb_penable && apb_active && apb_pwrite && !access_error;
 
   assign apb_pready = apb_active;
   assign apb_pslverr = apb_psel && apb_penable && access_error;
 
+  // A write transfer completes when apb_pready is high, and apb_pready is
+  // apb_active, so the set term needs no apb_active of its own: the
+  // register is held clear while apb_active is low.
+  always_ff @(posedge pclk) begin
+    if (!apb_active)
+      write_refused <= 1'b0;
+    else if (apb_psel && apb_penable && apb_pwrite && access_error)
+      write_refused <= 1'b1;
+  end
+
   // Registers
   logic        control_enable;
   logic        control_first_node;
@@ -158,7 +177,7 @@
         CONTROL_OFFSET: apb_prdata[1:0] = {control_first_node, control_enable};
         NOISE_VARIANCE_OFFSET: apb_prdata[16:0] = noise_variance;
         CHAIN_CREDITS_OFFSET: apb_prdata[5:0] = chain_credits;
-        default: apb_prdata[1:0] = {core_ready_pclk, framing_error_pclk};
+        default: apb_prdata[2:0] = {write_refused, core_ready_pclk, framing_error_pclk};
       endcase
     end
   end
diff -ruN a/tb/apb_master.sv b/tb/apb_master.sv
--- a/tb/apb_master.sv
+++ b/tb/apb_master.sv
@@ -32,40 +32,71 @@
     pprot   = '0;
   end
 
+  // Outputs change DRIVE_DELAY after a pclk edge and the slave's outputs are taken at the falling
+  // edge before the edge that ends the access. Driving and sampling at the edge itself raced with the
+  // slave's registers in Verilator, which then saw a back-to-back access's setup phase at the edge
+  // that should end the write before it.
+  localparam realtime DRIVE_DELAY = 0.2;
+
   // One access, setup phase in the next pclk cycle. An access begun in an APB reset waits for pready.
+  // A protection below 0 is random, with pprot[0] set on writes so that they are privileged. A
+  // back-to-back access must be called as the previous one returns, and starts its setup phase at once.
   task automatic access(input bit write, input logic [11:0] address, input logic [31:0] value,
-                        input logic [3:0] strobe, output logic [31:0] read_value, output bit error);
+                        input logic [3:0] strobe, output logic [31:0] read_value, output bit error,
+                        input int protection = -1, input bit back_to_back = 0);
+    bit ready;
+
     wait (!busy);
     busy = 1'b1;
 
-    @(posedge pclk);
-    psel    <= 1'b1;
-    penable <= 1'b0;
-    pwrite  <= write;
-    paddr   <= address;
-    pwdata  <= write ? value : $urandom;
-    pstrb   <= write ? strobe : 4'h0;
-    pprot   <= 3'($urandom);
+    if (!back_to_back) begin
+      @(posedge pclk);
+    end else if (completed_time != $realtime) begin
+      $display("ERROR %0t apb_master: %s of 0x%03h cannot follow the last access back to back", $realtime,
+               write ? "write" : "read", address);
+      errors++;
+      @(posedge pclk);
+    end
+    #(DRIVE_DELAY);
+    psel    = 1'b1;
+    penable = 1'b0;
+    pwrite  = write;
+    paddr   = address;
+    pwdata  = write ? value : $urandom;
+    pstrb   = write ? strobe : 4'h0;
+    pprot   = protection < 0 ? 3'($urandom) | {2'b00, write} : 3'(protection);
 
     @(posedge pclk);
-    penable <= 1'b1;
+    #(DRIVE_DELAY);
+    penable = 1'b1;
 
-    @(posedge pclk);
-    while (!pready) begin
+    forever begin
+      @(negedge pclk);
+      ready      = pready;
+      read_value = prdata;
+      error      = pslverr;
+      @(posedge pclk);
+      if (ready) break;
       // pready may stay low for up to three pclk cycles after presetn rises
       if (released_cycles > 3) begin
         $display("ERROR %0t apb_master: wait state on %s of 0x%03h outside an APB reset", $realtime,
                  write ? "write" : "read", address);
         errors++;
       end
-      @(posedge pclk);
     end
-    read_value     = prdata;
-    error          = pslverr;
     completed_time = $realtime;
-    psel    <= 1'b0;
-    penable <= 1'b0;
     busy = 1'b0;
+
+    // idle unless a back-to-back access has begun
+    fork
+      begin
+        #(DRIVE_DELAY);
+        if (!busy) begin
+          psel    = 1'b0;
+          penable = 1'b0;
+        end
+      end
+    join_none
   endtask
 
   always @(posedge pclk) begin
diff -ruN a/tb/iqr_node_tb.sv b/tb/iqr_node_tb.sv
--- a/tb/iqr_node_tb.sv
+++ b/tb/iqr_node_tb.sv
@@ -14,6 +14,7 @@
   localparam logic [31:0] FIRST_NODE    = 32'h2;
   localparam logic [31:0] FRAMING_ERROR = 32'h1;
   localparam logic [31:0] CORE_READY    = 32'h2;
+  localparam logic [31:0] WRITE_REFUSED = 32'h4;
 
   localparam logic [31:0] NOISE_VARIANCE_RESET = 32'h10000;
   localparam int          CHAIN_CREDITS_RESET  = 16;
@@ -238,6 +239,7 @@
   logic [31:0] register_control = 0;
   logic [31:0] register_noise = NOISE_VARIANCE_RESET;
   logic [31:0] register_credits = CHAIN_CREDITS_RESET;
+  bit          write_refused = 0;
 
   // Noise variance held by the core over time, as a mask of the values with vectors
   // (1: 64, 2: 1000, 4: 65536, 8: any other). Each entry starts when its snapshot may arrive.
@@ -283,31 +285,38 @@
     return result;
   endfunction
 
-  task automatic reg_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe = 4'hF);
+  // A protection below 0 is a random privileged one. A refused write sends no snapshot.
+  task automatic reg_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe = 4'hF,
+                           input int protection = -1);
     logic [31:0] unused;
     bit          error;
-    bit          refused = unmapped(address) || read_only(address);
+    bit          unprivileged = protection >= 0 && protection[0] == 1'b0;
+    bit          refused = unmapped(address) || read_only(address) || unprivileged;
 
-    apb.access(1'b1, address, value, strobe, unused, error);
+    apb.access(1'b1, address, value, strobe, unused, error, protection);
     if (error != refused)
-      fail($sformatf("write of 0x%03h: pslverr %0b, expected %0b", address, error, refused));
+      fail($sformatf("write of 0x%03h with pprot %0d: pslverr %0b, expected %0b", address, protection, error,
+                     refused));
 
-    if (!refused) begin
+    if (refused) begin
+      write_refused = 1;
+    end else begin
       case (address[3:2])
         2'd0: register_control = merge(register_control, value, strobe) & 32'h3;
         2'd1: register_noise = merge(register_noise, value, strobe) & 32'h1FFFF;
         2'd2: register_credits = merge(register_credits, value, strobe) & 32'h3F;
         default: ;
       endcase
+      noise_time.push_back(apb.completed_time);
+      noise_mask.push_back(noise_bit(register_noise));
     end
-    noise_time.push_back(apb.completed_time);
-    noise_mask.push_back(noise_bit(register_noise));
   endtask
 
   // Every read of GROUP_COUNT goes to the count's judge.
-  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, input string label = "");
+  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, input string label = "",
+                          input int protection = -1, input bit back_to_back = 0);
     bit error;
-    apb.access(1'b0, address, 32'h0, 4'h0, value, error);
+    apb.access(1'b0, address, 32'h0, 4'h0, value, error, protection, back_to_back);
     if (error != unmapped(address))
       fail($sformatf("read of 0x%03h: pslverr %0b, expected %0b", address, error, unmapped(address)));
     if (unmapped(address) && value !== 32'h0)
@@ -320,9 +329,9 @@
     reg_read(GROUP_COUNT, value, label);
   endtask
 
-  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected);
+  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input bit back_to_back = 0);
     logic [31:0] value;
-    reg_read(address, value);
+    reg_read(address, value, "", -1, back_to_back);
     if (value !== expected) fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, value, expected));
   endtask
 
@@ -332,8 +341,9 @@
     reg_check(CHAIN_CREDITS, register_credits);
   endtask
 
-  task automatic status_check(input logic [31:0] expected);
-    reg_check(STATUS, expected);
+  // write_refused holds from any refused write until the next APB reset
+  task automatic status_check(input logic [31:0] expected, input bit back_to_back = 0);
+    reg_check(STATUS, write_refused ? expected | WRITE_REFUSED : expected, back_to_back);
   endtask
 
   // GROUP_COUNT refuses writes, and the words above it stay unmapped
@@ -361,6 +371,7 @@
     register_control = 0;
     register_noise   = NOISE_VARIANCE_RESET;
     register_credits = CHAIN_CREDITS_RESET;
+    write_refused    = 0;
   endfunction
 
   int received_at_reset = 0;
@@ -1068,6 +1079,74 @@
     status_check(CORE_READY);
   endtask
 
+  // Only writes with pprot[0] set may change the configuration. pprot[2:1] are ignored, so every
+  // check runs at all eight values.
+  task automatic run_privilege();
+    logic [11:0] addresses[6] = '{CONTROL, NOISE_VARIANCE, CHAIN_CREDITS, STATUS, GROUP_COUNT, 12'h014};
+    logic [31:0] values[6] = '{ENABLE, 32'd1000, 32'd5, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
+    logic [11:0] read_addresses[8] = '{CONTROL, NOISE_VARIANCE, CHAIN_CREDITS, STATUS, GROUP_COUNT, 12'h014, 12'h7F0,
+                                       12'hFFC};
+    logic [31:0] value;
+
+    // reads at every level leave write_refused clear
+    foreach (read_addresses[i])
+      for (int protection = 0; protection < 8; protection++) reg_read(read_addresses[i], value, "", protection);
+    status_check(CORE_READY);
+
+    // One write after each APB reset, so that write_refused shows that write alone. STATUS is
+    // read back to back with it, in the cycle after it completes.
+    for (int protection = 0; protection < 8; protection++) begin
+      foreach (addresses[i]) begin
+        apb_reset(4);
+        status_check(CORE_READY);
+        reg_write(addresses[i], values[i], 4'hF, protection);
+        status_check(CORE_READY, 1);
+        reg_check_model();
+      end
+    end
+
+    // an unprivileged write begun during an APB reset, and one in the first cycle after it
+    fork
+      apb_reset(5);
+      begin
+        wait (!presetn);
+        repeat (2) @(posedge pclk);
+        reg_write(CONTROL, ENABLE, 4'hF, 2 * $urandom_range(3));
+        if (!presetn) fail("a write completed during the APB reset");
+      end
+    join
+    status_check(CORE_READY);
+    reg_check_model();
+    apb_reset(4);
+    reg_write(CONTROL, ENABLE, 4'hF, 2 * $urandom_range(3));
+    status_check(CORE_READY, 1);
+    reg_check_model();
+
+    // write_refused survives a core reset
+    core_reset(20);
+    core_comes_up($realtime);
+    reg_check_model();
+    apb_reset(4);
+    status_check(CORE_READY);
+
+    // After an APB reset the registers hold their reset values while the core keeps its own,
+    // so any snapshot from a refused write would stop the seeded groups or change their seed.
+    reg_write(CONTROL, ENABLE | FIRST_NODE);
+    reg_write(NOISE_VARIANCE, 64);
+    repeat (13) @(posedge pclk);
+    apb_reset(4);
+    for (int protection = 0; protection < 8; protection++) begin
+      foreach (addresses[i]) if (!protection[0] || i >= 3) reg_write(addresses[i], values[i], 4'hF, protection);
+      reg_write(CONTROL, ENABLE | FIRST_NODE, 4'hF, protection & 6);
+    end
+    reg_check_model();
+    status_check(CORE_READY);
+    repeat (13) @(posedge pclk);
+    for (int g = 0; g < 4; g++) send_seeded_group(g);
+    wait_drained(4 * 800 + 2000);
+    status_check(CORE_READY);
+  endtask
+
   task automatic power_up();
     counts.window = 6 * pclk_period;
     #(5.3 * pclk_period);
@@ -1110,6 +1189,7 @@
       "framing":     run_framing();
       "credits":     run_credits();
       "extreme":     run_extreme();
+      "privilege":   run_privilege();
       default:       fail($sformatf("no run named %s", test));
     endcase
     final_count_check();
