diff -ruN a/rtl/cluster/mxe_regs.sv b/rtl/cluster/mxe_regs.sv
--- a/rtl/cluster/mxe_regs.sv
+++ b/rtl/cluster/mxe_regs.sv
@@ -37,6 +37,7 @@
   logic        write;
   logic [31:0] cmd_lo_q;
   logic        hold_q;
+  logic        stop_q;
   logic        error_q;
   logic [31:0] status;
 
@@ -50,12 +51,15 @@
     if (!rst_n) begin
       cmd_lo_q <= 32'd0;
       hold_q <= 1'b0;
+      stop_q <= 1'b0;
       error_q <= 1'b0;
     end else begin
       if (write && access_addr == REG_CMD_LO[7:2])
         cmd_lo_q <= access_wdata;
-      if (write && access_addr == REG_CTRL[7:2])
+      if (write && access_addr == REG_CTRL[7:2]) begin
         hold_q <= access_wdata[0];
+        stop_q <= access_wdata[1];
+      end
       if (queue_error)
         error_q <= 1'b1;
       else if (write && access_addr == REG_STATUS[7:2] && access_wdata[9])
@@ -76,11 +80,12 @@
       REG_BIST_CTRL[7:2]:   read_data = {29'd0, bist_pass, bist_done, bist_pending || bist_active};
       REG_BIST_FAIL[7:2]:   read_data = {8'd0, bist_fail};
       REG_BIST_CYCLES[7:2]: read_data = {18'd0, bist_cycles};
-      REG_CTRL[7:2]:        read_data = {31'd0, hold_q};
+      REG_CTRL[7:2]:        read_data = {30'd0, stop_q, hold_q};
       default:              read_data = 32'd0;
     endcase
   end
 
-  assign hold = hold_q;
+  // stop every start on a command error while the stop is on
+  assign hold = hold_q || (stop_q && error_q);
 
 endmodule
diff -ruN a/tb/mxe_cluster_tb.sv b/tb/mxe_cluster_tb.sv
--- a/tb/mxe_cluster_tb.sv
+++ b/tb/mxe_cluster_tb.sv
@@ -179,6 +179,17 @@
   logic [31:0] background_rdata;
   bit          background_aborted;
 
+  // edge probes: one noc_st ready at a chosen edge, the edge of a watched request, activity after an edge
+  longint store_ready_edge = -1;
+  bit     request_watch = 1'b0;
+  longint request_cycle = 0;
+  longint watch_from = -1;
+  longint store_offer_edge = -1;
+  longint load_ready_edge = -1;
+
+  // commands pushed now and modelled later, behind a BIST run
+  logic [63:0] deferred [$];
+
   // reset windows
   int   core_low_edges = 0;
   int   core_high_edges = 0;
@@ -334,6 +345,24 @@
     reg_req_before = reg_req;
   end
 
+  // note the core edge after the reg_clk edge that samples a watched request
+  always @(posedge reg_clk) begin
+    if (request_watch && reg_req === 1'b1) begin
+      request_cycle = cycle;
+      request_watch = 1'b0;
+    end
+  end
+
+  // note the first edge from watch_from on with noc_st_valid or noc_ld_ready at 1
+  always @(posedge core_clk) begin
+    if (watch_from >= 0 && cycle >= watch_from) begin
+      if (noc_st_valid === 1'b1 && store_offer_edge < 0)
+        store_offer_edge = cycle;
+      if (noc_ld_ready === 1'b1 && load_ready_edge < 0)
+        load_ready_edge = cycle;
+    end
+  end
+
   // note the core edge that first sees an acknowledge
   always @(posedge core_clk) begin
     if (ack_capture && reg_ack === 1'b1) begin
@@ -420,7 +449,8 @@
                              expected.data[64 * t +: 64], noc_st_data[64 * t +: 64]));
       end
     end
-    noc_st_ready <= core_live && !store_stall && rng.chance(store_ready_pct);
+    noc_st_ready <= core_live && !store_stall && rng.chance(store_ready_pct)
+                    || core_live && cycle + 1 == store_ready_edge;
   end
 
   // take dsp_out, compare and time
@@ -832,7 +862,7 @@
   endfunction
 
   // status polls
-  task automatic wait_started();
+  task automatic wait_started(input string what = "");
     logic [31:0] status;
     for (int polls = 0; polls < IDLE_POLLS; polls++) begin
       reg_read(REG_STATUS, status);
@@ -841,7 +871,10 @@
         return;
       wait_core(10);
     end
-    abort_run("queued commands never started");
+    if (what == "")
+      abort_run("queued commands never started");
+    else
+      abort_run($sformatf("%s: queued commands never started, STATUS %h", what, status));
   endtask
 
   task automatic wait_retired(input int count, input string what);
@@ -2071,6 +2104,877 @@
     drain_and_check("regs after test mode");
   endtask
 
+  // stop on error, shared steps
+  function automatic logic [63:0] unknown_opcode(input logic [3:0] code);
+    return {code, 60'h0};
+  endfunction
+
+  function automatic string start_text(input bit started);
+    if (started)
+      return "started";
+    return "waits";
+  endfunction
+
+  // check that no command starts and no beat moves for a number of edges
+  task automatic expect_still(input int queued, input bit error, input int edges, input string what);
+    longint loads;
+    longint operands;
+    longint stores;
+    longint results;
+    logic [31:0] status;
+    loads = load_transfers;
+    operands = operand_transfers;
+    stores = store_transfers;
+    results = result_transfers;
+    wait_core(edges);
+    reg_read(REG_STATUS, status);
+    retired_seen = int'(status[31:16]);
+    if (int'(status[3:0]) != queued || status[8:5] != 0 || status[9] != error)
+      fail($sformatf("%s: STATUS %h, expected %0d commands queued, none running and command error %0d", what, status,
+                     queued, error));
+    if (load_transfers != loads || operand_transfers != operands || store_transfers != stores
+        || result_transfers != results)
+      fail($sformatf("%s: %0d load, %0d operand, %0d store and %0d result beats moved while no command may start",
+                     what, load_transfers - loads, operand_transfers - operands, store_transfers - stores,
+                     result_transfers - results));
+  endtask
+
+  task automatic wait_store_offer(input string what);
+    for (int i = 0; i < 400; i++) begin
+      if (noc_st_valid === 1'b1)
+        return;
+      wait_core(1);
+    end
+    abort_run($sformatf("%s: the running STORE never offered a beat", what));
+  endtask
+
+  task automatic wait_engines_idle(input int retired, input string what);
+    logic [31:0] status;
+    for (int polls = 0; polls < IDLE_POLLS; polls++) begin
+      reg_read(REG_STATUS, status);
+      retired_seen = int'(status[31:16]);
+      if (status[8:5] == 0 && int'(status[31:16]) >= retired)
+        return;
+      wait_core(10);
+    end
+    abort_run($sformatf("%s: STATUS %h, running commands never retired", what, status));
+  endtask
+
+  // push without the model, which takes the command once a BIST run ahead of it is modelled
+  task automatic push_deferred(input logic [63:0] cmd);
+    push_raw(cmd);
+    pushed_since_reset++;
+    deferred.push_back(cmd);
+  endtask
+
+  task automatic load_deferred(input bit group_b, input int addr, input int count);
+    for (int i = 0; i < count; i++)
+      offer_load(rng.bits256());
+    push_deferred(load_cmd(group_b, addr, count));
+  endtask
+
+  task automatic tensor_deferred(input logic [3:0] mask, input int passes, input int kind);
+    for (int pass = 0; pass < passes; pass++)
+      for (int t = 0; t < TILES; t++)
+        if (mask[t]) begin
+          offer_operand(rng.real_beat(kind, 1'b0));
+          offer_operand(rng.real_beat(kind, 1'b1));
+        end
+    push_deferred(tensor_cmd(1'b0, 1'b0, 1'b0, mask, passes));
+  endtask
+
+  function automatic void model_deferred();
+    foreach (deferred[i])
+      model_apply(deferred[i]);
+    deferred.delete();
+  endfunction
+
+  // give the beats held on offer through a core reset to commands that take them
+  task automatic take_held_beats();
+    if (load_queue.size() != 0)
+      push(load_cmd(1'b0, rng.range(0, 511), load_queue.size()));
+    if (operand_queue.size() % 2 == 1) begin
+      offer_operand(rng.real_beat(0, 1'b1));
+      push(tensor_cmd(1'b0, 1'b0, 1'b0, 4'b0001, operand_queue.size() / 2));
+    end
+  endtask
+
+  // CTRL, and the stop on its own or the error on its own
+  task automatic stop_registers();
+    logic [31:0] written [8];
+    logic [31:0] expected [8];
+    written = '{32'h2, 32'h3, 32'hFFFF_FFFF, 32'hFFFF_FFFC, 32'h1, 32'hAAAA_AAAA, 32'h5555_5555, 32'h0};
+    expected = '{32'h2, 32'h3, 32'h3, 32'h0, 32'h1, 32'h2, 32'h1, 32'h0};
+    expect_reg(REG_CTRL, 32'h0, '1, "stop: CTRL after reset");
+    foreach (written[i]) begin
+      reg_write(REG_CTRL, written[i]);
+      expect_reg(REG_CTRL, expected[i], '1, $sformatf("stop: CTRL after writing %h", written[i]));
+    end
+    expect_reg(REG_STATUS, 32'h0, '1, "stop: STATUS after the CTRL writes");
+  endtask
+
+  task automatic stop_alone();
+    $display("stop: stop without an error at cycle %0d", cycle);
+    reg_write(REG_CTRL, 32'h2);
+    load_random(1'b0, 128, 16);
+    push(gemm_cmd(16, 128, 0, 64, 1, 1));
+    push(store_cmd(64, 2 * ROWS));
+    tensor_real_op(4'b1010, 2, 0);
+    wait_idle("stop: stop without an error");
+    expect_reg(REG_CTRL, 32'h2, '1, "stop: CTRL after commands ran with the stop on");
+    drain_and_check("stop: stop without an error");
+
+    $display("stop: command error without the stop at cycle %0d", cycle);
+    reg_write(REG_CTRL, 32'h0);
+    push_raw(unknown_opcode(4'hF));
+    expect_reg(REG_STATUS, 32'h200, 32'h3FF, "stop: STATUS after a dropped push with the stop off");
+    load_random(1'b1, 128, 16);
+    push(gemm_cmd(16, 0, 128, 96, 1, 1));
+    push(store_cmd(96, 2 * ROWS));
+    wait_idle("stop: command error without the stop");
+    expect_reg(REG_STATUS, 32'h200, 32'h3FF, "stop: STATUS after commands ran with the error set");
+    reg_write(REG_STATUS, 32'h200);
+    drain_and_check("stop: command error without the stop");
+  endtask
+
+  // commands queued behind a running STORE when a dropped push stops the cluster
+  task automatic stop_queued(input bit release_by_status);
+    string what;
+    logic [31:0] status;
+    int retired_before;
+    longint stores_before;
+    what = release_by_status ? "stop: release by STATUS[9]" : "stop: release by CTRL.stop";
+    $display("%s at cycle %0d", what, cycle);
+    reg_write(REG_CTRL, 32'h2);
+
+    // a STORE that runs, held at noc_st
+    store_stall = 1'b1;
+    push(store_cmd(128, 16));
+    wait_started({what, ": CTRL.stop 1 and STATUS[9] 0"});
+    retired_before = retired_seen;
+
+    // a STORE of R0 that waits for the engine, then LOADs, a GEMM into the words that STORE reads, its STORE and a
+    // tensor GEMM, so that any start out of order changes a result
+    push(store_cmd(0, 4 * ROWS));
+    load_random(1'b0, 64, 32);
+    load_random(1'b1, 96, 32);
+    push(gemm_cmd(16, 64, 96, 0, 2, 1));
+    push(store_cmd(0, 4 * ROWS));
+    tensor_real_op(4'b0110, 2, 1);
+    expect_reg(REG_STATUS, 32'h046, 32'h3FF, {what, ": STATUS with six commands behind the running STORE"});
+
+    // drop a push while the STORE runs
+    push_raw(unknown_opcode(4'h9));
+    expect_reg(REG_STATUS, 32'h246, 32'h3FF, {what, ": STATUS after the dropped push"});
+
+    // let the running STORE finish, the queue stays
+    stores_before = store_transfers;
+    store_stall = 1'b0;
+    wait_retired(retired_before + 1, what);
+    if (store_transfers != stores_before + 16)
+      fail($sformatf("%s: %0d store beats after the running STORE, expected 16", what, store_transfers - stores_before));
+    expect_still(6, 1'b1, 400, {what, ": stopped after the running STORE retired"});
+
+    // pushes are taken while stopped, and the one into the full queue is dropped
+    load_random(1'b1, 200, 4);
+    push(store_cmd(130, 8));
+    expect_reg(REG_STATUS, 32'h218, 32'h3FF, {what, ": STATUS with the queue filled while stopped"});
+    push_raw(store_cmd(140, 4));
+    expect_reg(REG_STATUS, 32'h218, 32'h3FF, {what, ": STATUS after a push into the full queue"});
+    expect_still(8, 1'b1, 200, {what, ": stopped with the queue full"});
+
+    // release, then every queued command runs in order
+    if (release_by_status)
+      reg_write(REG_STATUS, 32'h200);
+    else
+      reg_write(REG_CTRL, 32'h0);
+    wait_idle(what);
+    reg_read(REG_STATUS, status);
+    if (status[9] != !release_by_status)
+      fail($sformatf("%s: STATUS %h after the release", what, status));
+    expect_reg(REG_CTRL, release_by_status ? 32'h2 : 32'h0, '1, {what, ": CTRL after the release"});
+    if (!release_by_status)
+      reg_write(REG_STATUS, 32'h200);
+    drain_and_check(what);
+  endtask
+
+  // the stop takes hold while a LOAD, a STORE and a tensor GEMM run; they finish and retire
+  task automatic stop_running();
+    string what;
+    logic [31:0] status;
+    int retired_before;
+    longint loads;
+    longint operands;
+    longint stores;
+    longint results;
+    what = "stop: stop while commands run";
+    $display("%s at cycle %0d", what, cycle);
+    reg_write(REG_CTRL, 32'h2);
+    loads = load_transfers;
+    operands = operand_transfers;
+    stores = store_transfers;
+    results = result_transfers;
+
+    // start one command on each engine, each waiting at its port
+    load_pause = 1'b1;
+    store_stall = 1'b1;
+    operand_pause = 1'b1;
+    load_random(1'b0, 0, 64);
+    push(store_cmd(128, 32));
+    tensor_real_op(4'b1111, 3, 1);
+    wait_core(40);
+    expect_reg(REG_STATUS, 32'h0E0, 32'h3FF, {what, ": STATUS with three commands running"});
+
+    // queue more behind them, then drop a push
+    load_random(1'b1, 0, 16);
+    push(gemm_cmd(8, 0, 0, 0, 1, 1));
+    push(store_cmd(0, 2 * ROWS));
+    reg_read(REG_STATUS, status);
+    retired_before = int'(status[31:16]);
+    push_raw(unknown_opcode(4'h0));
+    expect_reg(REG_STATUS, 32'h2E3, 32'h3FF, {what, ": STATUS after the dropped push"});
+
+    // the running commands finish and retire, the queued ones stay
+    load_pause = 1'b0;
+    store_stall = 1'b0;
+    operand_pause = 1'b0;
+    wait_engines_idle(retired_before + 3, what);
+    expect_still(3, 1'b1, 400, {what, ": stopped after the running commands retired"});
+    if (load_transfers - loads != 64 || operand_transfers - operands != 24 || store_transfers - stores != 32
+        || result_transfers - results != 4)
+      fail($sformatf("%s: %0d load, %0d operand, %0d store and %0d result beats, expected 64, 24, 32 and 4", what,
+                     load_transfers - loads, operand_transfers - operands, store_transfers - stores,
+                     result_transfers - results));
+    reg_write(REG_STATUS, 32'h200);
+    drain_and_check(what);
+  endtask
+
+  // hold and stop together, each released while the other still holds
+  task automatic stop_with_hold();
+    string what;
+    what = "stop: hold and stop together";
+    $display("%s at cycle %0d", what, cycle);
+    reg_write(REG_CTRL, 32'h3);
+    load_random(1'b0, 300, 8);
+    push(store_cmd(40, 8));
+    push_raw(tensor_cmd(1'b0, 1'b0, 1'b0, 4'b0000, 1));
+    expect_reg(REG_STATUS, 32'h202, 32'h3FF, {what, ": STATUS after a tensor GEMM with mask 0"});
+    reg_write(REG_STATUS, 32'h200);
+    expect_still(2, 1'b0, 300, {what, ": error cleared, hold still 1"});
+    reg_write(REG_CTRL, 32'h2);
+    wait_idle(what);
+
+    reg_write(REG_CTRL, 32'h3);
+    push_raw(unknown_opcode(4'hC));
+    load_random(1'b1, 300, 8);
+    push(store_cmd(48, 8));
+    reg_write(REG_CTRL, 32'h2);
+    expect_still(2, 1'b1, 300, {what, ": hold cleared, stop and error still 1"});
+    reg_write(REG_CTRL, 32'h0);
+    wait_idle(what);
+    reg_write(REG_STATUS, 32'h200);
+    drain_and_check(what);
+  endtask
+
+  // run: stop on error, registers, queue and release
+  task automatic test_stop();
+    stop_registers();
+    fill_scratchpads();
+    stop_alone();
+    stop_queued(1'b1);
+    stop_queued(1'b0);
+    stop_running();
+    stop_with_hold();
+  endtask
+
+  // Reset the core domain between the stop cases of one run, because each case counts STATUS from a reset.
+  task automatic stop_case_reset(input string next_case);
+    $display("stop_on_error: core reset before %s at cycle %0d", next_case, cycle);
+    core_reset_assert(rng.phase(core_period_ns));
+    wait_core(3);
+    #(0.05);
+    flush_core_side();
+    load_gap_pct = 0;
+    operand_gap_pct = 0;
+    store_stall = 1'b0;
+    result_stall = 1'b0;
+    store_ready_pct = 100;
+    result_ready_pct = 100;
+    core_reset_release(8);
+    wait_core(8);
+  endtask
+
+  // run: every stop on error case in one run, after the register run
+  task automatic test_stop_on_error();
+    stop_case_reset("stop");
+    test_stop();
+    stop_case_reset("stop_bist");
+    test_stop_bist();
+    stop_case_reset("stop_reset");
+    test_stop_reset();
+    stop_case_reset("stop_edges");
+    test_stop_edges();
+  endtask
+
+  // run: BIST while the cluster is stopped
+  task automatic test_stop_bist();
+    logic [31:0] control;
+    logic [31:0] status;
+    logic [31:0] value;
+    longint done_cycle;
+    longint loads;
+    longint operands;
+    int running_reads;
+    fill_scratchpads();
+
+    // a STORE runs when the error stops the cluster, commands queue behind it
+    $display("stop_bist: BIST request while stopped behind a running STORE at cycle %0d", cycle);
+    reg_write(REG_CTRL, 32'h2);
+    store_stall = 1'b1;
+    push(store_cmd(0, 64));
+    wait_started("stop_bist: CTRL.stop 1 and STATUS[9] 0");
+    push_raw(unknown_opcode(4'hF));
+    load_deferred(1'b0, 0, 16);
+    load_deferred(1'b1, 0, 16);
+    push_deferred(gemm_cmd(16, 0, 0, 128, 1, 1));
+    push_deferred(store_cmd(128, 2 * ROWS));
+    push_deferred(store_cmd(0, 8));
+    tensor_deferred(4'b1001, 2, 0);
+    expect_reg(REG_STATUS, 32'h246, 32'h3FF, "stop_bist: STATUS before the BIST request");
+    loads = load_transfers;
+    operands = operand_transfers;
+
+    // the request waits for the running STORE only
+    reg_write(REG_BIST_CTRL, 32'h1);
+    model_bist();
+    model_deferred();
+    wait_core(100);
+    expect_reg(REG_BIST_CTRL, 32'h1, 32'h3, "stop_bist: BIST_CTRL while the running STORE is held");
+    expect_reg(REG_STATUS, 32'h246, 32'h3FF, "stop_bist: STATUS while the request waits for the STORE");
+    store_stall = 1'b0;
+    wait_bist_done("stop_bist", control, done_cycle);
+    if (control[2:0] != 3'b110)
+      fail($sformatf("stop_bist: BIST_CTRL reads %h, expected done and pass", control));
+    expect_reg(REG_BIST_FAIL, 32'h0, '1, "stop_bist: fail bits");
+    reg_read(REG_BIST_CYCLES, value);
+    $display("stop_bist: BIST ran while stopped, BIST_CYCLES %0d, done seen at cycle %0d", value, done_cycle);
+    if (int'(value) < march_ops() || int'(value) >= BIST_LIMIT)
+      fail($sformatf("stop_bist: BIST_CYCLES %0d outside %0d to %0d", value, march_ops(), BIST_LIMIT - 1));
+
+    // still stopped after the run, the queued commands then run on the cleared banks
+    expect_still(6, 1'b1, 300, "stop_bist: stopped after the BIST run");
+    if (load_transfers != loads || operand_transfers != operands)
+      fail("stop_bist: a queued command took beats before the release");
+    reg_write(REG_STATUS, 32'h200);
+    drain_and_check("stop_bist: after release");
+
+    // a request while stopped with nothing running starts the run at once
+    $display("stop_bist: BIST request while stopped and idle, released during the run, at cycle %0d", cycle);
+    reg_write(REG_CTRL, 32'h2);
+    push_raw(tensor_cmd(1'b0, 1'b0, 1'b0, 4'b0000, 2));
+    load_deferred(1'b0, 256, 16);
+    load_deferred(1'b1, 256, 16);
+    push_deferred(gemm_cmd(16, 256, 256, 0, 1, 1));
+    push_deferred(store_cmd(0, 2 * ROWS));
+    expect_reg(REG_STATUS, 32'h204, 32'h3FF, "stop_bist: STATUS before the second request");
+    reg_write(REG_BIST_CTRL, 32'h1);
+    model_bist();
+    model_deferred();
+    expect_reg(REG_STATUS, 32'h304, 32'h3FF, "stop_bist: STATUS with BIST running while stopped");
+
+    // release during the run, nothing starts before it ends
+    reg_write(REG_CTRL, 32'h0);
+    running_reads = 0;
+    for (int polls = 0; polls < IDLE_POLLS; polls++) begin
+      reg_read(REG_STATUS, status);
+      if (!status[8])
+        break;
+      running_reads++;
+      if (status[3:0] != 4)
+        fail($sformatf("stop_bist: STATUS %h during the run after the release, expected 4 commands queued", status));
+    end
+    $display("stop_bist: %0d STATUS reads during the run after the release", running_reads);
+    if (running_reads < 10)
+      fail($sformatf("stop_bist: only %0d STATUS reads saw the run after the release", running_reads));
+    wait_bist_done("stop_bist second run", control, done_cycle);
+    if (control[2:0] != 3'b110)
+      fail($sformatf("stop_bist: BIST_CTRL reads %h after the second run, expected done and pass", control));
+    wait_idle("stop_bist second run");
+    reg_write(REG_STATUS, 32'h200);
+    drain_and_check("stop_bist second run");
+  endtask
+
+  // run: core and control port resets with the stop on
+  task automatic test_stop_reset();
+    string kinds [3];
+    string accesses [3];
+    string port_cases [4];
+    kinds = '{"stopped with a STORE running", "stop on in mid-traffic", "stopped in mid-traffic"};
+    accesses = '{"ID read", "CTRL read", "CTRL write of the stop"};
+    port_cases = '{"port idle", "STATUS read in progress", "error after the reset", "port idle"};
+    fill_scratchpads();
+
+    for (int iteration = 0; iteration < 6; iteration++) begin
+      int kind;
+      int access;
+      int low_edges;
+      int id;
+      kind = iteration % 3;
+      access = (iteration + iteration / 3) % 3;
+      low_edges = rng.range(4, 12);
+      $display("stop_reset: core reset %0d, %s, %s in the first cycle after it, %0d low edges, cycle %0d", iteration,
+               kinds[kind], accesses[access], low_edges, cycle);
+
+      // traffic or a queue at the moment of the reset
+      reg_write(REG_CTRL, 32'h2);
+      if (kind == 0) begin
+        store_stall = 1'b1;
+        push(store_cmd(rng.range(0, 255), 64));
+        wait_started("stop_reset: CTRL.stop 1 and STATUS[9] 0");
+        push_raw(unknown_opcode(4'hF));
+        load_random(1'b0, rng.range(0, 511), 16);
+        push(store_cmd(rng.range(0, 255), 8));
+        tensor_real_op(rng.mask(), 2, 0);
+        if (iteration >= 3)
+          reg_write(REG_CTRL, 32'h3);
+        expect_reg(REG_STATUS, 32'h243, 32'h3FF, "stop_reset: STATUS before the reset");
+        wait_core(rng.range(10, 100));
+      end else begin
+        start_reset_traffic(rng.range(0, 2));
+        wait_started();
+        wait_core(rng.range(5, 60));
+        if (kind == 2) begin
+          push_raw(unknown_opcode(4'h9));
+          push(store_cmd(rng.range(0, 255), 16));
+          wait_core(rng.range(10, 100));
+        end
+      end
+
+      // reset the core domain
+      core_reset_assert(rng.phase(core_period_ns));
+      wait_core(3);
+      #(0.05);
+      flush_core_side();
+      load_gap_pct = 0;
+      operand_gap_pct = 0;
+      store_stall = 1'b0;
+      result_stall = 1'b0;
+      store_ready_pct = 100;
+      result_ready_pct = 100;
+      core_reset_release(low_edges);
+
+      // an access in the first control cycle after the release completes normally
+      case (access)
+        0: id = post_access(1'b0, REG_ID, 32'h0, 1'b1);
+        1: id = post_access(1'b0, REG_CTRL, 32'h0, 1'b1);
+        default: id = post_access(1'b1, REG_CTRL, 32'h2, 1'b1);
+      endcase
+      wait_control(id);
+      if (control_aborted[id])
+        fail($sformatf("stop_reset: %s after the reset abandoned", accesses[access]));
+      if (access == 0 && control_rdata[id] !== ID_VALUE)
+        fail($sformatf("stop_reset: ID reads %h in the first cycle after the reset", control_rdata[id]));
+      if (access == 1 && control_rdata[id] !== 32'h0)
+        fail($sformatf("stop_reset: CTRL reads %h in the first cycle after the reset, expected 0",
+                       control_rdata[id]));
+      expect_reg(REG_CTRL, access == 2 ? 32'h2 : 32'h0, '1, "stop_reset: CTRL after the reset");
+      expect_reg(REG_STATUS, 32'h0, '1, "stop_reset: STATUS after the reset");
+
+      // an error stops nothing unless the stop was set again
+      push_raw(unknown_opcode(4'h4));
+      take_held_beats();
+      load_random(1'b1, rng.range(0, 511), 8);
+      push(store_cmd(rng.range(0, 255), 16));
+      if (access == 2) begin
+        expect_still(pushed_since_reset, 1'b1, 200, "stop_reset: stop set in the first cycle after the reset");
+        reg_write(REG_STATUS, 32'h200);
+      end
+      wait_idle("stop_reset");
+      if (access != 2)
+        reg_write(REG_STATUS, 32'h200);
+      reg_write(REG_CTRL, 32'h0);
+      drain_and_check("stop_reset");
+    end
+
+    // the control port alone, the stop stays
+    for (int iteration = 0; iteration < 4; iteration++) begin
+      int low_edges;
+      int retired_before;
+      int id;
+      logic [31:0] control;
+      control = iteration == 3 ? 32'h3 : 32'h2;
+      low_edges = iteration == 3 ? 150 : rng.range(4, 10);
+      $display("stop_reset: control port reset %0d, CTRL %h, %s, %0d low edges, cycle %0d", iteration, control,
+               port_cases[iteration], low_edges, cycle);
+
+      // a STORE runs, three commands wait behind it
+      reg_write(REG_CTRL, 32'h2);
+      store_stall = 1'b1;
+      push(store_cmd(rng.range(0, 255), 32));
+      wait_started("stop_reset: CTRL.stop 1 and STATUS[9] 0");
+      retired_before = retired_seen;
+      if (iteration != 2)
+        push_raw(unknown_opcode(4'hF));
+      push(store_cmd(rng.range(0, 255), 8));
+      load_random(1'b1, rng.range(0, 511), 8);
+      tensor_real_op(rng.mask(), 2, 0);
+      if (control == 32'h3)
+        reg_write(REG_CTRL, control);
+
+      // reset the control port, with the running STORE let go during it
+      if (iteration == 1) begin
+        background_access(1'b0, REG_STATUS, 32'h0);
+        @(posedge reg_req);
+        #(0.1 + 0.1 * real'(rng.range(0, 300)));
+      end
+      reg_rst_n = 1'b0;
+      repeat (2)
+        @(posedge reg_clk);
+      if (iteration != 2)
+        store_stall = 1'b0;
+      repeat (low_edges - 2)
+        @(posedge reg_clk);
+      #(rng.phase(reg_period_ns));
+      reg_rst_n = 1'b1;
+      cmd_lo_valid = 1'b0;
+      if (iteration == 1)
+        wait_background("stop_reset");
+
+      // CTRL as it was, read in the first cycle after the release
+      id = post_access(1'b0, REG_CTRL, 32'h0, 1'b1);
+      wait_control(id);
+      if (control_aborted[id] || control_rdata[id] !== control)
+        fail($sformatf("stop_reset: CTRL reads %h after the control port reset, expected %h", control_rdata[id],
+                       control));
+      if (iteration == 2) begin
+        push_raw(unknown_opcode(4'hF));
+        store_stall = 1'b0;
+      end
+      wait_retired(retired_before + 1, "stop_reset running STORE");
+      expect_still(3, 1'b1, 300, "stop_reset: stopped after the control port reset");
+      if (control == 32'h3) begin
+        reg_write(REG_CTRL, 32'h2);
+        expect_still(3, 1'b1, 200, "stop_reset: hold cleared after the control port reset");
+      end
+      reg_write(REG_STATUS, 32'h200);
+      drain_and_check("stop_reset control port");
+      reg_write(REG_CTRL, 32'h0);
+    end
+  endtask
+
+  // The edges of the start rule, from the ports. A running STORE of one beat holds the STORE engine, and the bench
+  // takes that beat at a chosen edge, so that a queued STORE becomes free to start a fixed number of edges later. An
+  // access of the control port is then made at a chosen reg_clk edge and the two are swept against each other. The
+  // offset is the edge of the last beat less the core edge after the reg_clk edge that samples the request.
+  localparam int EDGE_HOLD = 0;
+  localparam int EDGE_STOP_WRITE = 1;
+  localparam int EDGE_OPCODE = 2;
+  localparam int EDGE_FULL = 3;
+  localparam int EDGE_LEAD = 3;
+  localparam int EDGE_LOW = -15;
+  localparam int EDGE_HIGH = 60;
+  localparam int EDGE_SPAN = 3;
+  localparam int EDGE_POINTS = EDGE_HIGH - EDGE_LOW + 1;
+
+  typedef struct {
+    int offset;
+    bit first_started;
+    bit second_started;
+    bit error;
+    int queued;
+  } edge_trial_t;
+
+  edge_trial_t edge_trials [EDGE_POINTS];
+  bit          edge_tried [EDGE_POINTS];
+  int          edge_shift;
+  string       edge_names [4] = '{"CTRL.hold write", "CTRL.stop write", "unknown opcode push",
+                                  "push into the full queue"};
+
+  task automatic edge_trial(input int kind, input int planned, output edge_trial_t result);
+    logic [31:0] status;
+    logic [63:0] late_store;
+    logic [7:0]  event_addr;
+    logic [31:0] event_data;
+    longint base;
+    longint stores_before;
+    int reg_edges;
+    int queued;
+    int id;
+    string what;
+    what = $sformatf("stop_edges: %s", edge_names[kind]);
+
+    // a running STORE of one beat, held at the port
+    store_stall = 1'b1;
+    reg_write(REG_CTRL, kind >= EDGE_OPCODE ? 32'h2 : 32'h0);
+    if (kind == EDGE_STOP_WRITE)
+      push_raw(unknown_opcode(4'hF));
+    push(store_cmd(0, 1));
+    wait_store_offer(what);
+
+    // a STORE that needs the engine, then a LOAD that could start right after it
+    push(store_cmd(8, 2));
+    load_random(1'b1, 300, 2);
+    queued = 2;
+    if (kind == EDGE_FULL) begin
+      push(store_cmd(24, 2));
+      load_random(1'b1, 310, 2);
+      tensor_real_op(4'b0001, 1, 0);
+      push(gemm_cmd(2, 0, 0, 64, 1, 1));
+      push(store_cmd(64, 2 * ROWS));
+      load_random(1'b0, 400, 2);
+      queued = QUEUE_DEPTH;
+    end
+    expect_reg(REG_STATUS, {22'd0, 1'(kind == EDGE_STOP_WRITE), 4'b0010, 1'(queued == QUEUE_DEPTH), 4'(queued)},
+               32'h3FF, {what, ": STATUS before the access"});
+
+    // the access
+    late_store = store_cmd(96, 2);
+    case (kind)
+      EDGE_HOLD: begin
+        event_addr = REG_CTRL;
+        event_data = 32'h1;
+      end
+      EDGE_STOP_WRITE: begin
+        event_addr = REG_CTRL;
+        event_data = 32'h2;
+      end
+      EDGE_OPCODE: begin
+        reg_write(REG_CMD_LO, 32'h0);
+        cmd_lo_shadow = 32'h0;
+        cmd_lo_valid = 1'b1;
+        event_addr = REG_CMD_HI;
+        event_data = 32'hF000_0000;
+      end
+      default: begin
+        reg_write(REG_CMD_LO, late_store[31:0]);
+        cmd_lo_shadow = late_store[31:0];
+        cmd_lo_valid = 1'b1;
+        event_addr = REG_CMD_HI;
+        event_data = late_store[63:32];
+      end
+    endcase
+
+    // take the last beat at the planned offset from the request, which is sampled EDGE_LEAD + 1 reg_clk edges on
+    reg_edges = $rtoi(reg_period_ns / core_period_ns + 0.5);
+    @(posedge reg_clk);
+    base = cycle;
+    store_ready_edge = base + reg_edges * (EDGE_LEAD + 1) + planned;
+    watch_from = store_ready_edge + 1;
+    store_offer_edge = -1;
+    load_ready_edge = -1;
+    stores_before = store_transfers;
+    repeat (EDGE_LEAD)
+      @(posedge reg_clk);
+    #(reg_period_ns / 8.0);
+    request_watch = 1'b1;
+    id = post_access(1'b1, event_addr, event_data, 1'b1);
+    wait_control(id);
+    while (cycle < store_ready_edge + 200)
+      wait_core(1);
+    if (store_transfers != stores_before + 1 || store_last_cycle != store_ready_edge)
+      abort_run($sformatf("%s: the beat of the running STORE was not taken at edge %0d", what, store_ready_edge));
+
+    // what started before any release
+    result.offset = int'(store_last_cycle - request_cycle);
+    result.first_started = store_offer_edge >= 0;
+    result.second_started = load_ready_edge >= 0;
+    reg_read(REG_STATUS, status);
+    result.error = status[9];
+    result.queued = int'(status[3:0]);
+    store_ready_edge = -1;
+    watch_from = -1;
+    $display("%s: offset %0d, queued STORE %s, LOAD behind it %s, STATUS[9] %0d, %0d queued", what, result.offset,
+             start_text(result.first_started), start_text(result.second_started), result.error, result.queued);
+
+    // release and drain, with the late STORE in the model if it was taken
+    if (kind == EDGE_FULL && !status[9]) begin
+      model_apply(late_store);
+      pushed_since_reset++;
+    end
+    if (status[9])
+      reg_write(REG_STATUS, 32'h200);
+    reg_write(REG_CTRL, 32'h0);
+    store_stall = 1'b0;
+    drain_and_check(what);
+  endtask
+
+  task automatic edge_point(input int kind, input int planned);
+    edge_trial_t result;
+    if (planned < EDGE_LOW || planned > EDGE_HIGH || edge_tried[planned - EDGE_LOW])
+      return;
+    edge_trial(kind, planned, result);
+    if (edge_shift == -1000)
+      edge_shift = result.offset - planned;
+    else if (result.offset - planned != edge_shift)
+      fail($sformatf("stop_edges: offset %0d planned as %0d, the request edge moved", result.offset, planned));
+    edge_trials[planned - EDGE_LOW] = result;
+    edge_tried[planned - EDGE_LOW] = 1'b1;
+  endtask
+
+  // find the last offset at which the queued STORE starts, then check every offset a few edges either side
+  task automatic edge_sweep(input int kind, output int boundary);
+    string what;
+    int low;
+    int high;
+    int middle;
+    int dropped_starts;
+    edge_trial_t trial;
+    what = $sformatf("stop_edges: %s", edge_names[kind]);
+    $display("%s: sweep at cycle %0d", what, cycle);
+    foreach (edge_tried[i])
+      edge_tried[i] = 1'b0;
+    boundary = 0;
+
+    // the ends of the range
+    edge_point(kind, EDGE_LOW);
+    edge_point(kind, EDGE_HIGH);
+    if (!edge_trials[0].first_started) begin
+      fail($sformatf("%s: the queued STORE waits although its engine was free before the request", what));
+      return;
+    end
+    if (edge_trials[EDGE_POINTS - 1].first_started) begin
+      fail($sformatf("%s: the queued STORE started at offset %0d, long after the access ended", what,
+                     edge_trials[EDGE_POINTS - 1].offset));
+      return;
+    end
+
+    // bisect, then sweep
+    low = EDGE_LOW;
+    high = EDGE_HIGH;
+    while (high - low > 1) begin
+      middle = low + (high - low) / 2;
+      edge_point(kind, middle);
+      if (edge_trials[middle - EDGE_LOW].first_started)
+        low = middle;
+      else
+        high = middle;
+    end
+    for (int planned = low - EDGE_SPAN; planned <= low + EDGE_SPAN; planned++)
+      edge_point(kind, planned);
+
+    // the last offset with a start
+    for (int i = 0; i < EDGE_POINTS; i++)
+      if (edge_tried[i] && edge_trials[i].first_started)
+        boundary = i + EDGE_LOW;
+
+    // Every push into the full queue at an offset below the edge of the drop is taken, at that edge it is dropped and
+    // the queued STORE still starts, and above it the STORE waits.
+    if (kind == EDGE_FULL) begin
+      dropped_starts = 0;
+      for (int i = 0; i < EDGE_POINTS; i++) begin
+        if (!edge_tried[i])
+          continue;
+        trial = edge_trials[i];
+        if (trial.first_started && trial.error)
+          dropped_starts++;
+        if (!trial.first_started && !trial.error)
+          fail($sformatf("%s: offset %0d, the push was taken but the queued STORE waits", what, trial.offset));
+      end
+      if (dropped_starts != 1)
+        fail($sformatf("%s: %0d offsets at which the push was dropped and the queued STORE still started, expected 1",
+                       what, dropped_starts));
+      for (int i = 0; i < EDGE_POINTS; i++) begin
+        if (!edge_tried[i])
+          continue;
+        trial = edge_trials[i];
+        if (i + EDGE_LOW < boundary && trial.error)
+          fail($sformatf("%s: offset %0d, the push was dropped below the last start at offset %0d", what, trial.offset,
+                         boundary + edge_shift));
+        if (i + EDGE_LOW == boundary && !trial.error)
+          fail($sformatf("%s: offset %0d, the last start came with the push taken", what, trial.offset));
+      end
+    end
+
+    // Starts stop at one offset. At that offset and above, the LOAD behind the STORE waits, because its first edge
+    // is the one after the STORE's start.
+    for (int i = 0; i < EDGE_POINTS; i++) begin
+      if (!edge_tried[i])
+        continue;
+      trial = edge_trials[i];
+      if (trial.first_started != (i + EDGE_LOW <= boundary))
+        fail($sformatf("%s: offset %0d, the queued STORE %s, against the last start at offset %0d", what,
+                       trial.offset, start_text(trial.first_started), boundary + edge_shift));
+      if (i + EDGE_LOW >= boundary && trial.second_started)
+        fail($sformatf("%s: offset %0d, the LOAD behind the queued STORE started after the stop took hold", what,
+                       trial.offset));
+      if (i + EDGE_LOW >= boundary && trial.queued != (i + EDGE_LOW == boundary ? 1 : 2)
+                                                       + (kind == EDGE_FULL ? QUEUE_DEPTH - 2 : 0))
+        fail($sformatf("%s: offset %0d, %0d commands queued after the access", what, trial.offset, trial.queued));
+      if (kind != EDGE_FULL && i + EDGE_LOW > boundary && trial.error != (kind != EDGE_HOLD))
+        fail($sformatf("%s: offset %0d, STATUS[9] reads %0d", what, trial.offset, trial.error));
+    end
+    for (int planned = boundary - EDGE_SPAN; planned <= boundary + EDGE_SPAN; planned++)
+      if (planned >= EDGE_LOW && planned <= EDGE_HIGH && !edge_tried[planned - EDGE_LOW])
+        fail($sformatf("%s: offset %0d was not tried", what, planned + edge_shift));
+    boundary += edge_shift;
+    $display("%s: last start at offset %0d", what, boundary);
+  endtask
+
+  // the edge from a release access to the first beat of a waiting STORE
+  task automatic release_trial(input int kind, output int latency);
+    string names [3];
+    string what;
+    int id;
+    names = '{"CTRL.hold released by CTRL", "stop released by STATUS[9]", "stop released by CTRL.stop"};
+    what = $sformatf("stop_edges: %s", names[kind]);
+    reg_write(REG_CTRL, kind == 0 ? 32'h1 : 32'h2);
+    if (kind != 0)
+      push_raw(unknown_opcode(4'h4));
+    watch_from = cycle;
+    store_offer_edge = -1;
+    push(store_cmd(32, 2));
+    wait_core(100);
+    if (store_offer_edge >= 0)
+      fail($sformatf("%s: the STORE started before the release", what));
+
+    // release at a known reg_clk edge
+    @(posedge reg_clk);
+    #(reg_period_ns / 8.0);
+    request_watch = 1'b1;
+    store_offer_edge = -1;
+    id = post_access(1'b1, kind == 1 ? REG_STATUS : REG_CTRL, kind == 1 ? 32'h200 : 32'h0, 1'b1);
+    wait_control(id);
+    for (int i = 0; i < 400 && store_offer_edge < 0; i++)
+      wait_core(1);
+    if (store_offer_edge < 0)
+      abort_run($sformatf("%s: the STORE never started", what));
+    latency = int'(store_offer_edge - request_cycle);
+    watch_from = -1;
+    $display("%s: first beat offered %0d edges after the request", what, latency);
+    if (kind == 2)
+      reg_write(REG_STATUS, 32'h200);
+    reg_write(REG_CTRL, 32'h0);
+    drain_and_check(what);
+  endtask
+
+  // run: edges at which the stop takes hold and is released
+  task automatic test_stop_edges();
+    int latency [3];
+    int boundary [4];
+    edge_shift = -1000;
+    fill_scratchpads();
+
+    // a release lets the STORE start at the same edge as a release of CTRL.hold
+    for (int kind = 0; kind < 3; kind++)
+      release_trial(kind, latency[kind]);
+    if (latency[1] != latency[0])
+      fail($sformatf("stop_edges: release by STATUS[9] gives a start %0d edges after the request, CTRL.hold %0d",
+                     latency[1], latency[0]));
+    if (latency[2] != latency[0])
+      fail($sformatf("stop_edges: release by CTRL.stop gives a start %0d edges after the request, CTRL.hold %0d",
+                     latency[2], latency[0]));
+
+    // the stop takes hold from the edge after its cause, like a write of CTRL.hold
+    for (int kind = 0; kind < 4; kind++)
+      edge_sweep(kind, boundary[kind]);
+    if (boundary[EDGE_STOP_WRITE] != boundary[EDGE_HOLD])
+      fail($sformatf("stop_edges: a CTRL.stop write stops starts after offset %0d, a CTRL.hold write after %0d",
+                     boundary[EDGE_STOP_WRITE], boundary[EDGE_HOLD]));
+    if (boundary[EDGE_OPCODE] != boundary[EDGE_FULL])
+      fail($sformatf("stop_edges: an unknown opcode stops starts after offset %0d, a push into the full queue after %0d",
+                     boundary[EDGE_OPCODE], boundary[EDGE_FULL]));
+  endtask
+
   // start of every run
   task automatic start_run();
     errors = 0;
@@ -2202,7 +3106,11 @@
       "reset_reg",
       "bist",
       "bist_fault",
-      "regs":
+      "regs",
+      "stop",
+      "stop_bist",
+      "stop_reset",
+      "stop_edges":
         run_started = 1'b1;
       default:
         abort_run($sformatf("unknown test %s", test_name));
@@ -2302,6 +3210,40 @@
     wait (run_started);
     if (test_name == "regs") begin
       test_regs();
+      if ($test$plusargs("stop_on_error"))
+        test_stop_on_error();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "stop") begin
+      test_stop();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "stop_bist") begin
+      test_stop_bist();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "stop_reset") begin
+      test_stop_reset();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "stop_edges") begin
+      test_stop_edges();
       finish_run();
     end
   end
