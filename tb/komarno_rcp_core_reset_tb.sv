// ---------------------------------------------------------------------------
// komarno_rcp_core_reset_tb.sv: register requests cut by a core reset
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module komarno_rcp_core_reset_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam real       CFG_PERIOD        = 10.0;

  // Inputs change 20 % of a period after the rising edge of their clock, never at the edge,
  // which would race the flip-flops behind the design's clock gates.
  localparam real       CFG_DRIVE         = 2.0;

  localparam bit [7:0]  ADDR_CTRL         = 8'h00;
  localparam bit [7:0]  ADDR_STATUS       = 8'h01;
  localparam bit [7:0]  ADDR_CODE_LEN     = 8'h02;
  localparam bit [7:0]  ADDR_TAP_ADDR     = 8'h07;
  localparam bit [7:0]  ADDR_TAP_DATA     = 8'h08;

  localparam int        RESET_CYCLES      = 8;
  localparam int        IDLE_RESET_CYCLES = 16;
  localparam int        LEAVE_EDGES       = 5;
  localparam int        HOLDOFF_CYCLES    = 63;
  localparam int        ACK_LIMIT         = 200;
  localparam int        SETTLE_CYCLES     = 160;
  localparam int        OFFSET_MARGIN     = 6;
  localparam int        MAX_OFFSETS       = 128;
  localparam real       WATCHDOG_NS       = 3000000.0;

  localparam int        RUN_LEN           = 16;
  localparam int        TAP_WORDS         = 12;
  localparam bit [31:0] CODE_LEN_SET      = 32'h40;
  localparam bit [31:0] CODE_LEN_RESET    = 32'h80;
  localparam bit [31:0] STATUS_IDLE       = 32'h08;

  // clk_core period from +period_ns, as the main testbench takes it
  real CORE_PERIOD;
  real CORE_HIGH;
  real CORE_DRIVE;

  // ===========================================================================
  // Ports and instance
  // ===========================================================================

  logic         clk_core;
  logic         clk_cfg;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         in_ready;
  logic [255:0] pt_out_data;
  logic         pt_out_valid;
  logic         out_valid;
  logic         out_last;
  logic [63:0]  out_data;
  logic         cfg_req;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [19:0]  scan_out;

  komarno_rcp dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .in_valid     (1'b0),
    .in_ready     (in_ready),
    .in_last      (1'b0),
    .in_data      (128'd0),
    .pt_in_valid  (1'b0),
    .pt_in_data   (256'd0),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data),
    .out_valid    (out_valid),
    .out_ready    (1'b1),
    .out_last     (out_last),
    .out_data     (out_data),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  int        errors           = 0;
  bit        checks_on        = 1'b0;
  longint    core_edges       = 0;
  real       core_edge_ns     = 0.0;

  // trial
  event      request_sampled;
  bit        trial_active     = 1'b0;
  bit        released         = 1'b0;
  int        runs_before      = 0;
  int        runs_after       = 0;
  int        ack_rises        = 0;
  bit        prev_in_ready    = 1'b0;
  bit        prev_cfg_ack     = 1'b0;
  longint    quiet_from       = 0;
  longint    quiet_until      = -1;
  longint    release_edge     = 0;
  real       release_ns       = 0.0;

  // last request, and the request of the last trial
  bit [31:0] result_data      = '0;
  bit        result_acked     = 1'b0;
  real       result_ack_ns    = 0.0;
  int        result_ack_edges = 0;
  bit [31:0] trial_data       = '0;
  bit        trial_acked      = 1'b0;
  real       trial_ack_ns     = 0.0;
  int        trial_ack_edges  = 0;

  // sweep results
  bit        write_before [MAX_OFFSETS];
  int        last_offset      = 0;
  string     write_failed     = "";
  string     read_failed      = "";
  int        write_tried      = 0;
  int        write_early      = 0;
  int        write_unseen     = 0;
  int        write_late       = 0;
  int        write_misses     = 0;
  int        read_tried       = 0;
  int        read_early       = 0;
  int        read_late        = 0;
  int        read_misses      = 0;

  function automatic void fail(string message);
    errors++;
    $display("%0.3f ns ERROR %s", $realtime, message);
    $error("%s", message);
  endfunction

  // ===========================================================================
  // Clocks and watchdog
  // ===========================================================================

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", CORE_PERIOD)) begin
      $error("no +period_ns given");
      $display("BENCH FAIL no +period_ns given");
      $finish;
    end
    CORE_HIGH = $floor(CORE_PERIOD * 500.0) / 1000.0;
    CORE_DRIVE = $floor(CORE_PERIOD * 200.0 + 0.5) / 1000.0;
    forever begin
      #(CORE_PERIOD - CORE_HIGH) clk_core = 1'b1;
      #(CORE_HIGH) clk_core = 1'b0;
    end
  end

  // 10 ns, asynchronous to clk_core
  initial begin
    clk_cfg = 1'b0;
    #(3.3);
    forever begin
      #(CFG_PERIOD / 2.0) clk_cfg = 1'b1;
      #(CFG_PERIOD / 2.0) clk_cfg = 1'b0;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: the bench did not finish within %0.0f ns", WATCHDOG_NS));
    $display("BENCH FAIL");
    $finish;
  end

  // ===========================================================================
  // Monitors
  // ===========================================================================

  // Run starts, seen as in_ready rising. in_ready is 0 from the fourth edge after
  // rst_core_n falls until the hold-off after the release has ended, since no request
  // can start a run before then.
  always @(posedge clk_core) begin
    core_edges++;
    core_edge_ns = $realtime;
    if (checks_on) begin
      if ($isunknown(in_ready)) begin
        fail("in_ready is unknown");
      end else if (in_ready && core_edges >= quiet_from && (quiet_until < 0 || core_edges <= quiet_until)) begin
        fail("in_ready is 1 during a core reset or the hold-off after it");
      end
      if (trial_active && in_ready === 1'b1 && !prev_in_ready) begin
        if (released) begin
          runs_after++;
        end else begin
          runs_before++;
        end
      end
    end
    prev_in_ready = in_ready === 1'b1;
  end

  always @(posedge clk_cfg) begin
    if (checks_on && $isunknown(cfg_ack)) begin
      fail("cfg_ack is unknown");
    end
    if (trial_active && cfg_ack === 1'b1 && !prev_cfg_ack) begin
      ack_rises++;
    end
    prev_cfg_ack = cfg_ack === 1'b1;
  end

  // ===========================================================================
  // Register master
  // ===========================================================================

  // A clk_core edge at the very instant of a clk_cfg edge sees the old request in
  // simulation and would shift every offset by one, so such a clk_cfg edge never samples
  // a new request.
  function automatic bit meets_core_edge(real time_ns);
    real phase;
    phase = time_ns - core_edge_ns;
    phase = phase - $floor(phase / CORE_PERIOD) * CORE_PERIOD;
    return phase < 0.002 || phase > CORE_PERIOD - 0.002;
  endfunction

  // one request, sampled at E0
  task automatic cfg_access(bit write, bit [7:0] addr, bit [31:0] wdata);
    longint e0_edge;
    int     count;
    do begin
      @(posedge clk_cfg);
    end while (meets_core_edge($realtime + CFG_PERIOD));
    #(CFG_DRIVE);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;

    // E0
    @(posedge clk_cfg);
    e0_edge = core_edges;
    ->request_sampled;

    // acknowledge
    result_acked = 1'b0;
    result_data = '0;
    count = 0;
    while (cfg_ack !== 1'b1 && count < ACK_LIMIT) begin
      @(posedge clk_cfg);
      count++;
    end
    if (cfg_ack === 1'b1) begin
      result_acked = 1'b1;
      result_data = cfg_rdata;
      result_ack_ns = $realtime;
      result_ack_edges = int'(core_edges - e0_edge);
    end else begin
      fail($sformatf("no cfg_ack for a %s of address %h within %0d clk_cfg cycles",
                     write ? "write" : "read", addr, ACK_LIMIT));
    end
    #(CFG_DRIVE);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;

    // acknowledge falls
    count = 0;
    while (cfg_ack !== 1'b0 && count < ACK_LIMIT) begin
      @(posedge clk_cfg);
      count++;
    end
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("cfg_ack still high %0d clk_cfg cycles after cfg_req fell", ACK_LIMIT));
    end
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] data);
    cfg_access(1'b1, addr, data);
  endtask

  task automatic reg_expect(bit [7:0] addr, bit [31:0] expected, string what);
    cfg_access(1'b0, addr, 32'd0);
    if (result_data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, result_data, expected));
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic core_reset(int cycles);
    @(posedge clk_core);
    #(CORE_DRIVE);
    rst_core_n = 1'b0;
    released = 1'b0;
    quiet_from = core_edges + 4;
    quiet_until = -1;
    repeat (cycles) @(posedge clk_core);
    #(CORE_DRIVE);
    rst_core_n = 1'b1;
    released = 1'b1;
    release_ns = $realtime;
    release_edge = core_edges;
    quiet_until = core_edges + LEAVE_EDGES + HOLDOFF_CYCLES;
  endtask

  // rst_core_n falls in the drive slot of the offset-th clk_core edge after E0
  task automatic core_reset_at(int offset);
    @(request_sampled);
    repeat (offset - 1) @(posedge clk_core);
    core_reset(RESET_CYCLES);
  endtask

  // both resets, the register port's released first
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    repeat (6) @(posedge clk_cfg);
    #(CFG_DRIVE);
    rst_cfg_n = 1'b1;
    @(posedge clk_core);
    #(CORE_DRIVE);
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_cfg);
    checks_on = 1'b1;
  endtask

  // ===========================================================================
  // Trials
  // ===========================================================================

  // Core reset and the registers that a run needs. Tap contents are undefined after a
  // reset, so the inactive bank is loaded and swapped in again each time.
  task automatic idle_for_run();
    core_reset(IDLE_RESET_CYCLES);
    reg_write(ADDR_CODE_LEN, RUN_LEN);
    reg_write(ADDR_TAP_ADDR, 32'd0);
    for (int word = 0; word < TAP_WORDS; word++) begin
      reg_write(ADDR_TAP_DATA, 32'h0102_FF7F + 32'h0101_0101 * word);
    end
    reg_write(ADDR_CTRL, 32'h2);
    reg_expect(ADDR_STATUS, STATUS_IDLE, "idle before a trial");
    if (in_ready !== 1'b0) begin
      fail("in_ready is not 0 before a trial");
    end
  endtask

  task automatic idle_for_read();
    core_reset(IDLE_RESET_CYCLES);
    reg_write(ADDR_CODE_LEN, CODE_LEN_SET);
    reg_expect(ADDR_CODE_LEN, CODE_LEN_SET, "CODE_LEN before a trial");
  endtask

  // One request with the core reset at the given offset, or with none at offset 0. The
  // counts stop once a request held through the reset has had time to be taken again.
  task automatic trial(bit write, bit [7:0] addr, bit [31:0] data, int offset);
    runs_before = 0;
    runs_after = 0;
    ack_rises = 0;
    released = 1'b0;
    release_ns = 1.0e9;
    trial_active = 1'b1;
    fork
      begin
        cfg_access(write, addr, data);
        trial_data = result_data;
        trial_acked = result_acked;
        trial_ack_ns = result_ack_ns;
        trial_ack_edges = result_ack_edges;
      end
      begin
        if (offset > 0) begin
          core_reset_at(offset);
        end
      end
    join
    if (offset > 0) begin
      while (core_edges < release_edge + SETTLE_CYCLES) begin
        @(posedge clk_core);
      end
    end
    repeat (4) @(posedge clk_cfg);
    trial_active = 1'b0;
  endtask

  // The core leaves reset at the fifth edge after the release and then takes no request
  // for the hold-off, so an acknowledge before that end was carried out before the reset.
  function automatic bit acked_early();
    return trial_ack_ns < release_ns + (LEAVE_EDGES + HOLDOFF_CYCLES) * CORE_PERIOD;
  endfunction

  function automatic string ack_text();
    return $sformatf("ack %0d cycles after E0, %0s the hold-off", trial_ack_edges,
                     acked_early() ? "within" : "after");
  endfunction

  // ===========================================================================
  // CTRL write sweep
  // ===========================================================================

  task automatic write_sweep();
    bit [31:0] ctrl;
    bit        acked;
    bit        early;
    string     outcome;
    int        misses;

    // reference without a reset
    idle_for_run();
    trial(1'b1, ADDR_CTRL, 32'h1, 0);
    if (!trial_acked || ack_rises != 1 || runs_before != 1) begin
      fail($sformatf("write without a reset: %0d acknowledges, %0d runs", ack_rises, runs_before));
    end
    last_offset = trial_ack_edges + OFFSET_MARGIN;
    if (last_offset >= MAX_OFFSETS) begin
      fail($sformatf("acknowledge %0d cycles after E0, beyond the sweep", trial_ack_edges));
      last_offset = MAX_OFFSETS - 1;
    end
    $display("write without a reset: %0s; sweep offsets 1 to %0d", ack_text(), last_offset);

    for (int offset = 1; offset <= last_offset; offset++) begin
      idle_for_run();
      trial(1'b1, ADDR_CTRL, 32'h1, offset);
      acked = trial_acked;
      early = acked_early();
      misses = errors;
      reg_expect(ADDR_CTRL, runs_after == 1 ? 32'h1 : 32'h0, $sformatf("write offset %0d", offset));
      ctrl = result_data;
      write_tried++;
      write_before[offset] = runs_before > 0 || (runs_after == 0 && acked && early);

      // outcome
      if (ack_rises != 1) begin
        fail($sformatf("write offset %0d: cfg_ack rose %0d times for one request", offset, ack_rises));
      end
      if (runs_before > 0 && runs_after > 0) begin
        fail($sformatf("write offset %0d: a run started before the reset and again after it, from one write",
                       offset));
      end else if (runs_before > 1 || runs_after > 1) begin
        fail($sformatf("write offset %0d: %0d runs before the reset and %0d after it", offset,
                       runs_before, runs_after));
      end else if (runs_after == 1 && early) begin
        fail($sformatf("write offset %0d: acknowledged within the hold-off, then carried out after the reset",
                       offset));
      end else if (runs_before == 0 && runs_after == 0 && acked && !early) begin
        fail($sformatf("write offset %0d: no run started and acknowledged after the hold-off, so the write was lost, or was carried out before the reset in a way the ports cannot show",
                       offset));
      end
      if (errors != misses) begin
        outcome = "FAIL";
        write_misses++;
        write_failed = {write_failed, $sformatf(" %0d", offset)};
      end else if (runs_before == 1) begin
        outcome = "before the reset";
        write_early++;
      end else if (runs_after == 1) begin
        outcome = "after the reset";
        write_late++;
      end else begin
        outcome = "before the reset, cut before in_ready rose";
        write_early++;
        write_unseen++;
      end
      $display("write offset %2d: runs before %0d after %0d, %0s, CTRL %h: %0s", offset,
               runs_before, runs_after, ack_text(), ctrl, outcome);
    end
  endtask

  // ===========================================================================
  // CODE_LEN read sweep
  // ===========================================================================

  // A read leaves no mark at the ports of having been carried out. At each offset the
  // write sweep showed whether the core had carried out its request before the reset; a
  // read at the same offset takes the same path, so it must then return the value
  // captured before the reset.
  task automatic read_sweep();
    bit [31:0] value;
    bit [31:0] expected;
    bit        early;
    int        misses;
    string     outcome;

    // reference without a reset
    idle_for_read();
    trial(1'b0, ADDR_CODE_LEN, 32'd0, 0);
    if (!trial_acked || ack_rises != 1 || trial_data !== CODE_LEN_SET) begin
      fail($sformatf("read without a reset: %0d acknowledges, read %h", ack_rises, trial_data));
    end
    $display("read without a reset: %0s", ack_text());

    for (int offset = 1; offset <= last_offset; offset++) begin
      idle_for_read();
      trial(1'b0, ADDR_CODE_LEN, 32'd0, offset);
      value = trial_data;
      early = acked_early();
      misses = errors;
      read_tried++;
      expected = write_before[offset] ? CODE_LEN_SET : CODE_LEN_RESET;

      // outcome
      if (ack_rises != 1) begin
        fail($sformatf("read offset %0d: cfg_ack rose %0d times for one request", offset, ack_rises));
      end
      if (runs_before != 0 || runs_after != 0) begin
        fail($sformatf("read offset %0d: a run started", offset));
      end
      if (trial_acked && early && value !== CODE_LEN_SET) begin
        fail($sformatf("read offset %0d: acknowledged within the hold-off, read %h, expected %h captured before the reset",
                       offset, value, CODE_LEN_SET));
      end else if (trial_acked && value !== expected) begin
        fail($sformatf("read offset %0d: read %h, expected %h, as the write at this offset was carried out %0s the reset",
                       offset, value, expected, write_before[offset] ? "before" : "after"));
      end
      reg_expect(ADDR_CODE_LEN, CODE_LEN_RESET, $sformatf("read offset %0d, after the reset", offset));
      if (errors != misses) begin
        outcome = "FAIL";
        read_misses++;
        read_failed = {read_failed, $sformatf(" %0d", offset)};
      end else if (value == CODE_LEN_SET) begin
        outcome = "before the reset";
        read_early++;
      end else begin
        outcome = "after the reset";
        read_late++;
      end
      $display("read offset %2d: read %h, %0s: %0s", offset, value, ack_text(), outcome);
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    wait (CORE_PERIOD > 0.0);
    $display("komarno_rcp_core_reset_tb: clk_core period %0.3f ns", CORE_PERIOD);
    power_up();
    write_sweep();
    read_sweep();

    $display("core reset summary: write %0d offsets, %0d before the reset (%0d without a run seen), %0d after, %0d failed%0s; read %0d offsets, %0d before, %0d after, %0d failed%0s",
             write_tried, write_early, write_unseen, write_late, write_misses,
             write_misses > 0 ? {" at", write_failed} : "", read_tried, read_early, read_late,
             read_misses, read_misses > 0 ? {" at", read_failed} : "");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
