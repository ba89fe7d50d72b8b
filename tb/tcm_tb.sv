// Self-checking top-level testbench of Copperhead-TCM
`include "tcm_defaults.vh"

module tcm_tb;
  import tcm_model_pkg::*;

  localparam int BANKS_PER_PART = `TCM_BANKS_PER_PART;
  localparam int WORD_BITS = (BANKS_PER_PART > 8) ? 14 : 13;
  localparam int BANKS = 4 * BANKS_PER_PART;
  localparam int WORDS = 256 * BANKS;
  localparam int WORD_MASK = (1 << WORD_BITS) - 1;
  localparam int BEAT_BITS = WORD_BITS - 1;
  localparam int SCALAR_BEAT = 1 << (WORD_BITS - 2);
  localparam int SCAN_CHAINS = 88;
  localparam int CONTROL = 0;
  localparam int INJECT = 1;
  localparam int ERROR_COUNT = 2;
  localparam int ERROR_FIRST = 3;
  localparam int CONFIG = 4;

  // Ports

  logic clk;
  logic rst_n;
  logic clk_rp;
  logic rst_rp_n;
  wire rq_ready;
  logic rq_v0_valid;
  logic rq_v0_store;
  logic [1:0] rq_v0_mode;
  logic [WORD_BITS:0] rq_v0_addr;
  logic [WORD_BITS-1:0] rq_v0_stride;
  logic [16*WORD_BITS-1:0] rq_v0_offset;
  logic [511:0] rq_v0_wdata;
  logic rq_v1_valid;
  logic [1:0] rq_v1_mode;
  logic [WORD_BITS:0] rq_v1_addr;
  logic [WORD_BITS-1:0] rq_v1_stride;
  logic [16*WORD_BITS-1:0] rq_v1_offset;
  logic rq_sc_valid;
  logic rq_sc_store;
  logic [9:0] rq_sc_addr;
  logic [31:0] rq_sc_wdata;
  wire ld_v0_valid;
  wire [511:0] ld_v0_data;
  wire ld_v0_error;
  wire ld_v1_valid;
  wire [511:0] ld_v1_data;
  wire ld_v1_error;
  wire ld_sc_valid;
  wire [31:0] ld_sc_data;
  wire ld_sc_error;
  logic dma_valid;
  wire dma_ready;
  logic [BEAT_BITS-1:0] dma_addr;
  logic [127:0] dma_data;
  wire dma_idle;
  logic rp_req;
  logic rp_write;
  logic [3:0] rp_addr;
  logic [31:0] rp_wdata;
  wire rp_ack;
  wire [31:0] rp_rdata;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;

  tcm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_rp(clk_rp),
    .rst_rp_n(rst_rp_n),
    .rq_ready(rq_ready),
    .rq_v0_valid(rq_v0_valid),
    .rq_v0_store(rq_v0_store),
    .rq_v0_mode(rq_v0_mode),
    .rq_v0_addr(rq_v0_addr),
    .rq_v0_stride(rq_v0_stride),
    .rq_v0_offset(rq_v0_offset),
    .rq_v0_wdata(rq_v0_wdata),
    .rq_v1_valid(rq_v1_valid),
    .rq_v1_mode(rq_v1_mode),
    .rq_v1_addr(rq_v1_addr),
    .rq_v1_stride(rq_v1_stride),
    .rq_v1_offset(rq_v1_offset),
    .rq_sc_valid(rq_sc_valid),
    .rq_sc_store(rq_sc_store),
    .rq_sc_addr(rq_sc_addr),
    .rq_sc_wdata(rq_sc_wdata),
    .ld_v0_valid(ld_v0_valid),
    .ld_v0_data(ld_v0_data),
    .ld_v0_error(ld_v0_error),
    .ld_v1_valid(ld_v1_valid),
    .ld_v1_data(ld_v1_data),
    .ld_v1_error(ld_v1_error),
    .ld_sc_valid(ld_sc_valid),
    .ld_sc_data(ld_sc_data),
    .ld_sc_error(ld_sc_error),
    .dma_valid(dma_valid),
    .dma_ready(dma_ready),
    .dma_addr(dma_addr),
    .dma_data(dma_data),
    .dma_idle(dma_idle),
    .rp_req(rp_req),
    .rp_write(rp_write),
    .rp_addr(rp_addr),
    .rp_wdata(rp_wdata),
    .rp_ack(rp_ack),
    .rp_rdata(rp_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings

  real period_ns;
  realtime last_clk_rise;
  string test_name;
  int seed;
  bit short_run;
  bit keep_going;
  bit trace;
  int watchdog_cycles;

  // Clocks

  initial begin
    period_ns = 0.9434;
    void'($value$plusargs("period_ns=%f", period_ns));
    last_clk_rise = 0;
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk)
        last_clk_rise = $realtime;
    end
  end

  // clk_rp starts at an odd phase so that its edges drift across clk's
  initial begin
    clk_rp = 0;
    #3.3;
    forever begin
      #5.0;
      clk_rp = ~clk_rp;
    end
  end

  // Random numbers

  // The bench keeps its own generator so that a run repeats from its seed
  // whatever the simulator does with $urandom.
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic bit [511:0] random512();
    bit [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32 * i +: 32] = random32();
    return value;
  endfunction

  function automatic bit [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // Failures

  int failures;
  longint cycle;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s (cycle %0d, %0t ps)", message, cycle, $time);
    if (!keep_going || failures >= 20) begin
      $error("tcm_tb: %s", message);
      $finish;
    end
  endfunction

  // Monitor of the clk ports

  typedef enum int {STARTUP, RUNNING, IN_RESET} core_state_t;

  tcm_model model;
  core_state_t core_state;
  int low_edges;
  int high_edges;
  longint ready_index;
  longint next_ready_cycle;
  int pass_ring [8];
  longint take_cycle [$];
  int take_tag [$];
  bit slot_taken;
  bit beat_taken;
  bit beat_taken_before;
  bit beats_since_reset;
  bit cold_pending;
  bit idle_check;
  bit reset_moved;
  longint beats_taken;
  longint bundles_taken;
  longint loads_checked;
  int passes_max;
  longint stalled_bundles;
  longint first_cycle_accesses;
  longint core_resets;
  int test_mode_fall_edges;
  int test_mode_rise_edges;

  // end-of-cycle samples
  bit s_rq_ready;
  bit s_dma_ready;
  bit s_dma_ready_early;
  bit s_dma_idle;
  bit s_rst_n;
  bit s_test_mode;
  bit s_ld_v0_valid;
  bit s_ld_v1_valid;
  bit s_ld_sc_valid;
  bit s_ld_v0_error;
  bit s_ld_v1_error;
  bit s_ld_sc_error;
  bit [511:0] s_ld_v0_data;
  bit [511:0] s_ld_v1_data;
  bit [31:0] s_ld_sc_data;
  bit s_dma_valid;
  bit [BEAT_BITS-1:0] s_dma_addr;
  bit [127:0] s_dma_data;

  // statistics by bundle tag
  localparam int TAG_WORKLOAD = 1;
  localparam int TAG_GATHER = 2;
  longint workload_first_cycle;
  longint workload_last_cycle;
  longint workload_accesses;
  longint workload_latency_sum;
  longint workload_latency_count;
  longint workload_latency_max;
  longint gather_bundles;
  longint gather_conflicts;
  longint gather_passes;

  function automatic tcm_bundle bundle_from_pins();
    tcm_bundle b;
    b = new();
    b.v0.valid = rq_v0_valid;
    b.v0.store = rq_v0_store;
    b.v0.mode = rq_v0_mode;
    b.v0.addr = rq_v0_addr;
    b.v0.stride = rq_v0_stride;
    b.v0.wdata = rq_v0_wdata;
    b.v1.valid = rq_v1_valid;
    b.v1.store = 0;
    b.v1.mode = rq_v1_mode;
    b.v1.addr = rq_v1_addr;
    b.v1.stride = rq_v1_stride;
    for (int i = 0; i < 16; i++) begin
      b.v0.offset[i] = rq_v0_offset[i * WORD_BITS +: WORD_BITS];
      b.v1.offset[i] = rq_v1_offset[i * WORD_BITS +: WORD_BITS];
    end
    b.sc_valid = rq_sc_valid;
    b.sc_store = rq_sc_store;
    b.sc_addr = rq_sc_addr;
    b.sc_wdata = rq_sc_wdata;
    b.tag = presented_tag;
    return b;
  endfunction

  function automatic string access_text(tcm_access a);
    if (!a.valid)
      return "-";
    return $sformatf("%s%0d@%h/%h", a.store ? "st" : "ld", a.mode, a.addr, a.stride);
  endfunction

  function automatic string bundle_text(tcm_bundle b);
    return $sformatf("v1 %s v0 %s sc %s", access_text(b.v1), access_text(b.v0),
                     !b.sc_valid ? "-" : $sformatf("%s@%0d", b.sc_store ? "st" : "ld", b.sc_addr));
  endfunction

  function automatic bit any_load_valid();
    return s_ld_v0_valid || s_ld_v1_valid || s_ld_sc_valid;
  endfunction

  function automatic void deliver();
    tcm_record r;
    string message;
    longint taken_at;
    int tag;
    r = model.retire();
    taken_at = take_cycle.pop_front();
    tag = take_tag.pop_front();
    message = model.check(r, {s_ld_sc_valid, s_ld_v1_valid, s_ld_v0_valid}, s_ld_v0_data, s_ld_v1_data,
                          s_ld_sc_data, {s_ld_sc_error, s_ld_v1_error, s_ld_v0_error});
    if (trace)
      $display("%0d leave %0d: valid %b error %b", cycle, r.id,
               {s_ld_sc_valid, s_ld_v1_valid, s_ld_v0_valid}, {s_ld_sc_error, s_ld_v1_error, s_ld_v0_error});
    if (message != "")
      fail(message);
    if (r.load[0] || r.load[1] || r.load[2]) begin
      loads_checked++;
      if (tag == TAG_WORKLOAD) begin
        workload_latency_sum += cycle - taken_at;
        workload_latency_count++;
        if (cycle - taken_at > workload_latency_max)
          workload_latency_max = cycle - taken_at;
      end
    end
  endfunction

  function automatic void take();
    tcm_bundle b;
    tcm_record r;
    b = bundle_from_pins();
    r = model.take(b);
    if (trace)
      $display("%0d take %0d passes %0d: %s", cycle, r.id, r.passes, bundle_text(b));
    pass_ring[ready_index % 8] = r.passes;
    take_cycle.push_back(cycle);
    take_tag.push_back(b.tag);
    bundles_taken++;
    if (r.passes > passes_max)
      passes_max = r.passes;
    if (r.passes > 1)
      stalled_bundles++;
    if (ready_index == 1 && (b.v0.valid || b.v1.valid || b.sc_valid))
      first_cycle_accesses++;
    if (b.tag == TAG_WORKLOAD) begin
      if (workload_accesses == 0)
        workload_first_cycle = cycle;
      workload_last_cycle = cycle;
      workload_accesses += b.v0.valid + b.v1.valid;
    end
    if (b.tag == TAG_GATHER) begin
      gather_bundles++;
      gather_passes += r.passes;
      if (r.passes > 1)
        gather_conflicts++;
    end
  endfunction

  function automatic void ready_cycle();
    int gap;
    ready_index++;
    slot_taken = 1;
    if (ready_index > 10)
      deliver();
    else if (any_load_valid())
      fail($sformatf("load data in ready cycle %0d after a reset", ready_index));
    take();
    gap = (ready_index <= 3) ? 1 : pass_ring[(ready_index - 3) % 8];
    next_ready_cycle = cycle + gap;
  endfunction

  function automatic void enter_reset();
    model.core_reset();
    take_cycle.delete();
    take_tag.delete();
    if (cold_pending) begin
      model.cold_reset();
      cold_pending = 0;
      idle_check = 1;
    end
    beats_since_reset = 0;
    core_resets++;
    core_state = IN_RESET;
  endfunction

  function automatic void edge_work();
    cycle++;
    if (s_rst_n) begin
      high_edges++;
      low_edges = 0;
    end else begin
      low_edges++;
      high_edges = 0;
    end
    slot_taken = 0;
    beat_taken_before = beat_taken;
    beat_taken = 0;

    // reset sequence
    case (core_state)
      STARTUP: begin
        if (low_edges >= 4)
          core_state = IN_RESET;
      end
      IN_RESET: begin
        if (!s_rst_n || (high_edges <= 3 && !(s_test_mode && s_rq_ready))) begin
          if (s_rq_ready)
            fail("rq_ready high while the core reset acts");
          if (any_load_valid())
            fail("load data while the core reset acts");
          if (!s_rst_n && s_dma_ready)
            fail("dma_ready high while rst_n is low");
          if (s_test_mode && s_rst_n && high_edges == 3)
            fail("rq_ready still low in test mode in the cycle after the second edge since rst_n rose");
        end else begin
          if (!s_rq_ready)
            fail("rq_ready low in the cycle after the third edge since rst_n rose");
          core_state = RUNNING;
          if (s_test_mode)
            test_mode_rise_edges = high_edges;
          ready_index = 0;
          next_ready_cycle = cycle;
          if (idle_check && !beats_since_reset && !s_dma_idle)
            fail("dma_idle low after a cold reset");
          idle_check = 0;
        end
      end
      default: ;
    endcase

    // ready rule and load data
    if (core_state == RUNNING) begin
      // In test mode the pins reach the internal resets without the
      // synchronizers, so rq_ready may fall before the third edge. We only
      // require it to come sooner than in functional operation.
      if (s_test_mode && !s_rst_n && !s_rq_ready) begin
        test_mode_fall_edges = low_edges;
        enter_reset();
      end else begin
        if (s_rq_ready != (cycle == next_ready_cycle))
          fail($sformatf("rq_ready is %0d, expected %0d (ready cycle %0d, next expected at cycle %0d)",
                         s_rq_ready, !s_rq_ready, ready_index, next_ready_cycle));
        if (s_rq_ready)
          ready_cycle();
        else if (any_load_valid())
          fail("load data while rq_ready is low");
        if (!s_rst_n && low_edges == 3) begin
          if (s_test_mode)
            fail("rq_ready still high in test mode in the cycle after the second edge since rst_n fell");
          enter_reset();
        end
      end
    end

    // DMA
    if (core_state != STARTUP) begin
      if (beat_taken_before && s_dma_idle)
        fail("dma_idle high in the cycle after a beat was taken");
      if (trace && s_dma_idle && !beat_taken_before && model.dma_pending())
        $display("%0d dma_idle", cycle);
      if (s_dma_idle && !beat_taken_before)
        model.dma_settle();
      if (!reset_moved && s_dma_ready_early != s_dma_ready)
        fail("dma_ready changed after the DMA inputs changed in the same cycle");
      if (s_dma_valid && s_dma_ready) begin
        if (trace)
          $display("%0d beat %h %h", cycle, s_dma_addr, s_dma_data);
        model.dma_take(s_dma_addr, s_dma_data);
        beat_taken = 1;
        beats_since_reset = 1;
        beats_taken++;
      end
    end
    reset_moved = 0;
  endfunction

  function automatic void sample_late();
    s_rq_ready = rq_ready;
    s_dma_ready = dma_ready;
    s_dma_idle = dma_idle;
    s_rst_n = rst_n;
    s_test_mode = test_mode;
    s_ld_v0_valid = ld_v0_valid;
    s_ld_v1_valid = ld_v1_valid;
    s_ld_sc_valid = ld_sc_valid;
    s_ld_v0_error = ld_v0_error;
    s_ld_v1_error = ld_v1_error;
    s_ld_sc_error = ld_sc_error;
    s_ld_v0_data = ld_v0_data;
    s_ld_v1_data = ld_v1_data;
    s_ld_sc_data = ld_sc_data;
    s_dma_valid = dma_valid;
    s_dma_addr = dma_addr;
    s_dma_data = dma_data;
  endfunction

  // Outputs are sampled at 90% of the cycle, inputs change at 10% (slots)
  // and 30% (DMA), and dma_ready is also sampled at 20% to see that the DMA
  // inputs do not reach it.
  initial begin
    @(posedge clk);
    forever begin
      #(period_ns * 0.2);
      s_dma_ready_early = dma_ready;
      #(period_ns * 0.7);
      sample_late();
      @(posedge clk);
      edge_work();
    end
  end

  // Slot driver

  tcm_bundle slot_queue [$];
  tcm_bundle presented;
  bit presented_idle;
  int presented_tag;
  longint queued;
  longint consumed;
  int replace_percent;

  function automatic tcm_access junk_access();
    tcm_access a;
    a = new();
    a.valid = 0;
    a.store = random32() & 1;
    a.mode = random32() & 3;
    a.addr = random32() & ((2 << WORD_BITS) - 1);
    a.stride = random32() & WORD_MASK;
    for (int i = 0; i < 16; i++)
      a.offset[i] = random32() & WORD_MASK;
    a.wdata = random512();
    return a;
  endfunction

  function automatic tcm_bundle idle_bundle();
    tcm_bundle b;
    b = new();
    b.v0 = junk_access();
    b.v1 = junk_access();
    b.v1.store = 0;
    b.sc_valid = 0;
    b.sc_store = random32() & 1;
    b.sc_addr = random32() & 1023;
    b.sc_wdata = random32();
    return b;
  endfunction

  function automatic void drive_bundle(tcm_bundle b);
    rq_v0_valid = b.v0.valid;
    rq_v0_store = b.v0.store;
    rq_v0_mode = b.v0.mode;
    rq_v0_addr = b.v0.addr[WORD_BITS:0];
    rq_v0_stride = b.v0.stride[WORD_BITS-1:0];
    rq_v0_wdata = b.v0.wdata;
    rq_v1_valid = b.v1.valid;
    rq_v1_mode = b.v1.mode;
    rq_v1_addr = b.v1.addr[WORD_BITS:0];
    rq_v1_stride = b.v1.stride[WORD_BITS-1:0];
    for (int i = 0; i < 16; i++) begin
      rq_v0_offset[i * WORD_BITS +: WORD_BITS] = b.v0.offset[i][WORD_BITS-1:0];
      rq_v1_offset[i * WORD_BITS +: WORD_BITS] = b.v1.offset[i][WORD_BITS-1:0];
    end
    rq_sc_valid = b.sc_valid;
    rq_sc_store = b.sc_store;
    rq_sc_addr = b.sc_addr[9:0];
    rq_sc_wdata = b.sc_wdata;
    presented_tag = b.tag;
  endfunction

  function automatic void present_next();
    if (slot_queue.size() > 0) begin
      presented = slot_queue.pop_front();
      presented_idle = 0;
    end else begin
      presented = idle_bundle();
      presented_idle = 1;
    end
    drive_bundle(presented);
  endfunction

  // The core may replace a bundle that was not taken. Random traffic does so
  // at times, to check that only the bundle of the ready cycle counts.
  initial begin
    presented = idle_bundle();
    presented_idle = 1;
    drive_bundle(presented);
    @(posedge clk);
    forever begin
      @(posedge clk);
      #(period_ns * 0.1);
      if (slot_taken) begin
        if (!presented_idle)
          consumed++;
        present_next();
      end else if (presented_idle && slot_queue.size() > 0) begin
        present_next();
      end else if (!presented_idle && presented.may_replace && slot_queue.size() > 0
                   && slot_queue[0].may_replace && chance(replace_percent)) begin
        consumed++;
        present_next();
      end
    end
  end

  task automatic queue_bundle(tcm_bundle b);
    while (slot_queue.size() >= 4)
      @(posedge clk);
    slot_queue.push_back(b);
    queued++;
  endtask

  task automatic wait_consumed(longint count);
    while (consumed < count)
      @(posedge clk);
  endtask

  // All queued bundles taken and their results out
  task automatic drain();
    while (consumed < queued)
      @(posedge clk);
    wait_ready_cycles(12);
  endtask

  task automatic wait_ready_cycles(int count);
    int seen;
    seen = 0;
    while (seen < count) begin
      @(posedge clk);
      #(period_ns * 0.05);
      if (slot_taken)
        seen++;
    end
  endtask

  // DMA driver

  typedef struct packed {
    bit [BEAT_BITS-1:0] addr;
    bit [127:0] data;
  } beat_t;

  beat_t dma_queue [$];
  int dma_gap_percent;
  longint beats_queued;
  longint beats_sent;

  initial begin
    dma_valid = 0;
    dma_addr = 0;
    dma_data = 0;
    @(posedge clk);
    forever begin
      @(posedge clk);
      #(period_ns * 0.3);
      if (beat_taken) begin
        dma_valid = 0;
        beats_sent++;
      end
      if (!dma_valid) begin
        if (dma_queue.size() > 0 && !chance(dma_gap_percent)) begin
          beat_t beat;
          beat = dma_queue.pop_front();
          dma_valid = 1;
          dma_addr = beat.addr;
          dma_data = beat.data;
        end else begin
          dma_addr = random32();
          dma_data = random128();
        end
      end
    end
  end

  function automatic void send_beat(int unsigned addr, bit [127:0] data);
    beat_t beat;
    beat.addr = addr;
    beat.data = data;
    dma_queue.push_back(beat);
    beats_queued++;
  endfunction

  function automatic int unsigned vector_beat(int unsigned word);
    return (word >> 2) & (SCALAR_BEAT - 1);
  endfunction

  // Bits 8 and up of a scalar beat address are not used, so fill them.
  function automatic int unsigned scalar_beat(int unsigned word);
    return SCALAR_BEAT | ((word >> 2) & 255) | (random32() & (SCALAR_BEAT - 256));
  endfunction

  task automatic wait_dma_done();
    int waited;
    waited = 0;
    while (beats_sent < beats_queued || model.dma_pending()) begin
      @(posedge clk);
      waited++;
      if (waited > 20000 + 4 * (beats_queued - beats_sent)) begin
        fail("dma_idle did not rise after the beats were taken");
        break;
      end
    end
  endtask

  // Register port

  bit s_rp_ack;
  bit [31:0] s_rp_rdata;
  bit s_rp_req;
  bit s_rst_rp_n;
  bit rp_monitor_on;
  int rp_low_edges;
  int rp_high_edges;
  bit rp_ack_before;
  bit [31:0] rp_rdata_before;
  event rp_request_raised;
  longint rp_transfer_cycles;

  initial begin
    rp_monitor_on = 0;
    rp_low_edges = 0;
    rp_high_edges = 0;
    rp_ack_before = 0;
    @(posedge clk_rp);
    forever begin
      #9.0;
      s_rp_ack = rp_ack;
      s_rp_rdata = rp_rdata;
      s_rp_req = rp_req;
      s_rst_rp_n = rst_rp_n;
      @(posedge clk_rp);
      if (s_rst_rp_n) begin
        rp_high_edges++;
        rp_low_edges = 0;
      end else begin
        rp_low_edges++;
        rp_high_edges = 0;
      end
      if (rp_low_edges >= 4)
        rp_monitor_on = 1;
      if (rp_monitor_on) begin
        if (rp_low_edges >= 4 && s_rp_ack)
          fail("rp_ack high during a register-port reset");
        // Until a register-port reset acts the port may still answer the
        // request that the master dropped at the pin.
        if (s_rp_ack && !rp_ack_before && !s_rp_req && s_rst_rp_n)
          fail("rp_ack rose while rp_req was low");
        if (!s_rp_ack && rp_ack_before && s_rp_req && s_rst_rp_n && rp_high_edges > 4)
          fail("rp_ack fell while rp_req was high");
        if (s_rp_ack && rp_ack_before && s_rp_rdata != rp_rdata_before)
          fail("rp_rdata changed while rp_ack was high");
      end
      rp_ack_before = s_rp_ack;
      rp_rdata_before = s_rp_rdata;
    end
  end

  function automatic bit core_waiting();
    return core_state != RUNNING || !rst_n;
  endfunction

  // One four-phase transfer, checked against the model. A register-port
  // reset abandons it, and abandoned is set when rp_ack was not seen.
  task automatic rp_transfer(input bit write, input int addr, input bit [31:0] wdata, input bit check,
                             output bit [31:0] rdata, output bit abandoned);
    int waited;
    longint started;
    bit [31:0] care;
    bit [31:0] expected;
    abandoned = 0;
    rdata = 0;
    @(posedge clk_rp);
    #1.0;
    while (!rst_rp_n) begin
      @(posedge clk_rp);
      #1.0;
    end
    rp_write = write;
    rp_addr = addr;
    rp_wdata = wdata;
    rp_req = 1;
    started = cycle;
    ->rp_request_raised;
    waited = 0;
    forever begin
      @(posedge clk_rp);
      #1.0;
      if (!rst_rp_n) begin
        rp_req = 0;
        abandoned = 1;
        return;
      end
      if (s_rp_ack)
        break;
      if (!core_waiting())
        waited++;
      if (waited > 40) begin
        fail($sformatf("no rp_ack for the %s of register %0d", write ? "write" : "read", addr));
        return;
      end
    end
    rdata = s_rp_rdata;
    if (trace)
      $display("%0d register %s %0d: %08h", cycle, write ? "write" : "read", addr, write ? wdata : rdata);
    if (write) begin
      model.register_write(addr, wdata);
    end else if (check) begin
      expected = model.register_read(addr, care);
      if (((rdata ^ expected) & care) != 0)
        fail($sformatf("register %0d read %08h, expected %08h (mask %08h)", addr, rdata, expected, care));
    end

    // outputs may change once rp_ack is seen
    rp_req = 0;
    rp_write = random32() & 1;
    rp_addr = random32();
    rp_wdata = random32();
    waited = 0;
    forever begin
      @(posedge clk_rp);
      #1.0;
      if (!s_rp_ack || !rst_rp_n)
        break;
      if (!core_waiting())
        waited++;
      if (waited > 40) begin
        fail("rp_ack did not fall");
        return;
      end
    end
    rp_transfer_cycles = cycle - started;
  endtask

  task automatic register_write(int addr, bit [31:0] data);
    bit [31:0] rdata;
    bit abandoned;
    rp_transfer(1, addr, data, 1, rdata, abandoned);
  endtask

  task automatic register_read(int addr, output bit [31:0] data);
    bit abandoned;
    rp_transfer(0, addr, 0, 1, data, abandoned);
  endtask

  task automatic register_check(int addr);
    bit [31:0] data;
    register_read(addr, data);
  endtask

  // Resets

  function automatic real clk_phase();
    return period_ns * (0.3 + 0.4 * real'(random_below(1000)) / 1000.0);
  endfunction

  function automatic real rp_phase();
    return 2.0 + 6.0 * real'(random_below(1000)) / 1000.0;
  endfunction

  // rst_n moves only away from clk edges, so that the edge on which the
  // synchronizer sees it is known.
  task automatic set_rst_n(bit value);
    real phase;
    phase = ($realtime - last_clk_rise) / period_ns;
    if (phase < 0.2 || phase > 0.8)
      #(period_ns * 0.4);
    rst_n = value;
    reset_moved = 1;
    if (trace)
      $display("%0d rst_n %s", cycle, value ? "rises" : "falls");
  endtask

  task automatic set_rst_rp_n(bit value);
    rst_rp_n = value;
    reset_moved = 1;
    if (trace)
      $display("%0d rst_rp_n %s", cycle, value ? "rises" : "falls");
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #(clk_phase());
    set_rst_n(0);
    repeat (cycles)
      @(posedge clk);
    #(period_ns * 0.75);
    set_rst_n(1);
  endtask

  task automatic rp_reset(int cycles);
    @(posedge clk_rp);
    #(rp_phase());
    set_rst_rp_n(0);
    repeat (cycles)
      @(posedge clk_rp);
    #8.5;
    set_rst_rp_n(1);
  endtask

  // Both pins fall together and are released together after the minimum
  // length of four clk_rp cycles.
  task automatic cold_reset();
    cold_pending = 1;
    @(posedge clk);
    #(clk_phase());
    set_rst_rp_n(0);
    set_rst_n(0);
    #40.2;
    set_rst_rp_n(1);
    set_rst_n(1);
  endtask

  // One pin falls, the other up to 20 clk cycles later, both stay low
  // together for at least four clk_rp cycles, and they rise in either order.
  task automatic staggered_reset(bit core_first);
    bit core_last_up;
    cold_pending = 1;
    @(posedge clk);
    #(clk_phase());
    if (core_first)
      set_rst_n(0);
    else
      set_rst_rp_n(0);
    repeat (random_below(20))
      @(posedge clk);
    #(clk_phase());
    if (core_first)
      set_rst_rp_n(0);
    else
      set_rst_n(0);
    #40.2;
    core_last_up = chance(50);
    if (core_last_up)
      set_rst_rp_n(1);
    else
      set_rst_n(1);
    repeat (random_below(30))
      @(posedge clk);
    #(clk_phase());
    if (core_last_up)
      set_rst_n(1);
    else
      set_rst_rp_n(1);
  endtask

  // Wait for the first ready cycle after a core reset.
  task automatic wait_running();
    while (core_state != RUNNING || !rst_n)
      @(posedge clk);
  endtask

  // Traffic

  int hot_base;
  int hot_span;
  int scalar_hot;

  function automatic tcm_access load_access(int mode, int unsigned addr, int unsigned stride);
    tcm_access a;
    a = junk_access();
    a.valid = 1;
    a.store = 0;
    a.mode = mode;
    a.addr = addr;
    a.stride = stride & WORD_MASK;
    return a;
  endfunction

  function automatic tcm_access copy_access(tcm_access a);
    tcm_access c;
    c = new();
    c.valid = a.valid;
    c.store = a.store;
    c.mode = a.mode;
    c.addr = a.addr;
    c.stride = a.stride;
    c.offset = a.offset;
    c.wdata = a.wdata;
    return c;
  endfunction

  function automatic tcm_access store_access(int mode, int unsigned addr, int unsigned stride);
    tcm_access a;
    a = load_access(mode, addr, stride);
    a.store = 1;
    return a;
  endfunction

  function automatic tcm_access contiguous_load(int unsigned word, bit odd);
    return load_access(0, ((word & WORD_MASK) << 1) | odd, 0);
  endfunction

  // 16 lanes in one bank of the current hash, on distinct rows from first_row
  function automatic tcm_access one_bank_access(int bank, int first_row, bit store);
    tcm_access a;
    int base;
    a = load_access(2, 0, 0);
    a.store = store;
    base = model.word_at(bank, first_row & 255);
    a.addr = base;
    for (int i = 0; i < 16; i++)
      a.offset[i] = (model.word_at(bank, (first_row + i) & 255) - base) & WORD_MASK;
    return a;
  endfunction

  // 16 indexed lanes in one bank of the current hash, lane i on rows[i]
  function automatic tcm_access rows_access(int bank, int rows [16], bit store);
    tcm_access a;
    int base;
    a = load_access(2 + (random32() & 1), 0, 0);
    a.store = store;
    a.wdata = random512();
    base = model.word_at(bank, rows[0] & 255);
    a.addr = base;
    for (int i = 0; i < 16; i++)
      a.offset[i] = (model.word_at(bank, rows[i] & 255) - base) & WORD_MASK;
    return a;
  endfunction

  // Odd contiguous load whose lane 16 is the word at bank and row. Rows from
  // 1 up keep the 17 words from wrapping past word 0.
  function automatic tcm_access lane16_load(int bank, int row);
    return contiguous_load(model.word_at(bank, row & 255) - 16, 1);
  endfunction

  // Distinct rows from 1 to 255, in random order
  function automatic void distinct_rows(output int rows [34]);
    bit used [256];
    for (int i = 0; i < 256; i++)
      used[i] = 0;
    for (int i = 0; i < 34; i++) begin
      int row;
      do
        row = 1 + random_below(255);
      while (used[row]);
      used[row] = 1;
      rows[i] = row;
    end
  endfunction

  // Slot 1 and slot 0 together read every bank of one row: no conflict.
  function automatic tcm_bundle full_row_bundle(int row, bit store);
    tcm_bundle b;
    int a;
    b = idle_bundle();
    a = (row & 255) * BANKS;
    b.v1 = contiguous_load(a, 0);
    b.v0 = contiguous_load(a + ((BANKS >= 32) ? 16 : BANKS - 16), 0);
    if (store && BANKS >= 32) begin
      b.v0.store = 1;
      b.v0.wdata = random512();
    end
    return b;
  endfunction

  function automatic int unsigned random_word();
    if (chance(60))
      return (hot_base + random_below(hot_span)) & WORD_MASK;
    return random32() & WORD_MASK;
  endfunction

  function automatic int unsigned special_stride();
    case (random_below(14))
      0: return 0;
      1: return 1;
      2: return -1;
      3: return BANKS;
      4: return -BANKS;
      5: return WORDS / 8;
      6: return WORDS;
      7: return 2;
      8: return BANKS + 1;
      9: return BANKS - 1;
      10: return BANKS / 2;
      11: return random_below(17) - 8;
      12: return 3 * BANKS;
      default: return random32();
    endcase
  endfunction

  function automatic tcm_access random_access(bit allow_store);
    tcm_access a;
    int pattern;
    int unsigned step;
    a = junk_access();
    if (!chance(75))
      return a;
    a.valid = 1;
    a.store = allow_store && chance(40);
    a.wdata = random512();
    pattern = random_below(10);
    if (pattern < 4) begin
      a.mode = 0;
      a.addr = (random_word() << 1) | (random32() & 1);
    end else if (pattern < 7) begin
      a.mode = 1;
      a.addr = random_word() | ((random32() & 1) << WORD_BITS);
      a.stride = special_stride() & WORD_MASK;
    end else begin
      a.mode = 2 + (random32() & 1);
      a.addr = random_word() | ((random32() & 1) << WORD_BITS);
      case (random_below(5))
        0: for (int i = 0; i < 16; i++) a.offset[i] = random32() & WORD_MASK;
        1: for (int i = 0; i < 16; i++) a.offset[i] = random_below(64);
        2: for (int i = 0; i < 16; i++) a.offset[i] = (random_below(256) * BANKS) & WORD_MASK;
        3: begin
          step = random32() & WORD_MASK;
          for (int i = 0; i < 16; i++) a.offset[i] = step;
        end
        default: for (int i = 0; i < 16; i++) a.offset[i] = (i * 5 + random_below(3)) & 15;
      endcase
    end
    return a;
  endfunction

  function automatic tcm_bundle random_bundle(bit allow_store);
    tcm_bundle b;
    b = idle_bundle();
    b.may_replace = 1;
    b.v1 = random_access(0);
    b.v0 = random_access(allow_store);
    if (chance(60)) begin
      b.sc_valid = 1;
      b.sc_store = allow_store && chance(40);
      b.sc_addr = chance(60) ? ((scalar_hot + random_below(32)) & 1023) : random_below(1024);
    end
    return b;
  endfunction

  // A replay of at least 16 passes between conflict-free bundles
  task automatic long_replay(bit allow_store);
    int bank;
    int row;
    tcm_bundle b;
    repeat (random_below(3))
      queue_bundle(full_row_bundle(random_below(256), 0));
    bank = random_below(BANKS);
    row = random_below(256);
    b = idle_bundle();
    b.v1 = one_bank_access(bank, row, 0);
    case (random_below(4))
      0: ;
      1: b.v0 = one_bank_access(bank, row + 16, 0);
      2: b.v0 = one_bank_access(bank, row + random_below(16), 0);
      default: begin
        b.v0 = one_bank_access(bank, row + random_below(32), allow_store);
        b.v0.wdata = random512();
      end
    endcase
    if (chance(50)) begin
      b.sc_valid = 1;
      b.sc_store = allow_store && chance(50);
      b.sc_addr = (scalar_hot + random_below(32)) & 1023;
      b.sc_wdata = random32();
    end
    queue_bundle(b);
    repeat (random_below(6))
      queue_bundle(full_row_bundle(random_below(256), 0));
    if (chance(30))
      queue_bundle(b);
  endtask

  // Slot 0 loads and stores the same words back to back, slot 1 reads the
  // same banks on another row.
  task automatic load_store_chain();
    int word;
    tcm_bundle b;
    word = random_below(WORDS);
    for (int n = 0; n < 6; n++) begin
      b = idle_bundle();
      b.v0 = contiguous_load(word, 0);
      if (n % 2 == 1) begin
        b.v0.store = 1;
        b.v0.wdata = random512();
      end
      if (chance(70))
        b.v1 = contiguous_load(word + BANKS * (1 + random_below(8)), random32() & 1);
      queue_bundle(b);
    end
  endtask

  task automatic random_traffic(int count, bit allow_store);
    for (int n = 0; n < count; n++) begin
      if (chance(2))
        long_replay(allow_store);
      else if (allow_store && chance(2))
        load_store_chain();
      else
        queue_bundle(random_bundle(allow_store));
      if (chance(5))
        hot_base = random32() & WORD_MASK;
    end
  endtask

  task automatic random_beats(int count, int gap);
    for (int n = 0; n < count; n++) begin
      repeat (random_below(gap))
        @(posedge clk);
      if (chance(20))
        send_beat(scalar_beat(scalar_hot + random_below(32)), random128());
      else
        send_beat(vector_beat(random_word()), random128());
    end
  endtask

  // Image

  task automatic preload();
    for (int a = 0; a < WORDS / 4; a++)
      send_beat(a, random128());
    for (int a = 0; a < 256; a++)
      send_beat(scalar_beat(4 * a), random128());
    wait_dma_done();
  endtask

  task automatic read_image();
    tcm_bundle b;
    for (int n = 0; n < 1024; n++) begin
      b = full_row_bundle(n % 256, 0);
      if (BANKS > 32) begin
        b.v1 = contiguous_load(((n / 2) % 256) * BANKS + 32 * (n % 2), 0);
        b.v0 = contiguous_load(((n / 2) % 256) * BANKS + 32 * (n % 2) + 16, 0);
      end
      b.sc_valid = 1;
      b.sc_store = 0;
      b.sc_addr = n;
      queue_bundle(b);
    end
    drain();
  endtask

  // Hash mode changes only with the slots and DMA quiet.
  task automatic set_hash(bit skewed);
    drain();
    wait_dma_done();
    register_write(CONTROL, skewed);
    register_check(CONTROL);
  endtask

  // Inversion is armed with no vector store in flight.
  task automatic arm_inject(bit [1:0] bits);
    drain();
    register_write(INJECT, bits);
  endtask

  task automatic clear_error_log();
    drain();
    register_write(ERROR_COUNT, random32());
    register_check(ERROR_COUNT);
    register_check(ERROR_FIRST);
  endtask

  task automatic check_error_log();
    drain();
    register_check(ERROR_COUNT);
    register_check(ERROR_FIRST);
  endtask

  // Directed conflict cases

  bit [95:0] conflict_case [0:63];

  task automatic conflict_cases();
    tcm_bundle b;
    int expected;
    int cases;
    if (BANKS != 32)
      return;
    for (int i = 0; i < 64; i++)
      conflict_case[i] = '1;
    $readmemh("tests/cases/conflict_cases.hex", conflict_case);
    cases = 0;
    for (int hash = 0; hash < 2; hash++) begin
      set_hash(hash);
      for (int i = 0; i < 64; i++) begin
        bit [95:0] c;
        c = conflict_case[i];
        if (c == '1 || c[95:92] != hash)
          continue;
        b = idle_bundle();
        b.v1.valid = c[88];
        b.v1.mode = c[85:84];
        b.v1.addr = c[83:68];
        b.v1.stride = c[67:52];
        b.v0.valid = c[48];
        b.v0.store = c[44];
        b.v0.mode = c[41:40];
        b.v0.addr = c[39:24];
        b.v0.stride = c[23:8];
        b.v0.wdata = random512();
        expected = c[7:0];
        if (model.bundle_passes(b) != expected)
          fail($sformatf("conflict case %0d: the model gives %0d passes, the case %0d", i,
                         model.bundle_passes(b), expected));
        queue_bundle(b);
        queue_bundle(idle_bundle());
        cases++;
      end
      drain();
    end
    if (cases < 20)
      fail($sformatf("only %0d conflict cases were read", cases));
    set_hash(0);
  endtask

  // Tests

  task automatic test_workload();
    int row;
    int word;
    int bundles;
    tcm_bundle b;
    preload();
    bundles = short_run ? 600 : 4000;
    row = random_below(256);
    for (int n = 0; n < bundles; n++) begin
      // streams through the rows, with a jump now and then
      if (n % 8 == 7)
        row = chance(10) ? random_below(256) : row + 1;
      word = (row & 255) * BANKS;
      b = idle_bundle();
      b.tag = TAG_WORKLOAD;
      case (random_below(8))
        0, 1: b = full_row_bundle(row, 1);
        2: begin
          word += random_below(BANKS);
          b.v1 = contiguous_load(word, 1);
          b.v0 = contiguous_load(word + ((BANKS >= 32) ? 15 : BANKS - 17), 1);
        end
        default: begin
          word += random_below(BANKS);
          b.v1 = contiguous_load(word, 0);
          b.v0 = contiguous_load(word + ((BANKS >= 32) ? 16 : BANKS - 16), 0);
        end
      endcase
      b.tag = TAG_WORKLOAD;
      if (chance(70)) begin
        b.sc_valid = 1;
        b.sc_store = chance(30);
        b.sc_addr = random_below(1024);
        b.sc_wdata = random32();
      end
      queue_bundle(b);
    end
    drain();
    if (workload_latency_count == 0 || workload_accesses == 0)
      fail("the workload returned no loads");
    $display("FIGURE vector_accesses_per_kcycle %0d",
             (workload_accesses * 1000) / (workload_last_cycle - workload_first_cycle + 1));
    if (workload_latency_max * workload_latency_count == workload_latency_sum)
      $display("FIGURE load_latency_cycles %0d", workload_latency_max);
    else
      $display("FIGURE load_latency_cycles %0.2f", real'(workload_latency_sum) / real'(workload_latency_count));
  endtask

  task automatic random_phase(int count);
    fork
      random_traffic(count, 1);
      random_beats(count / 25, 50);
    join
    drain();
    wait_dma_done();
  endtask

  task automatic test_random();
    int count;
    count = short_run ? 400 : 2500;
    replace_percent = 25;
    hot_span = 3 * BANKS;
    preload();
    conflict_cases();
    random_phase(count);
    set_hash(1);
    preload();
    random_phase(count);
    replace_percent = 0;
    read_image();
  endtask

  // Bundle with a pass count worked out from the groups on its bank
  task automatic queue_counted(tcm_bundle b, int passes, string what);
    if (model.bundle_passes(b) != passes)
      fail($sformatf("%s: the model gives %0d passes, expected %0d", what, model.bundle_passes(b), passes));
    queue_bundle(b);
  endtask

  // Slot 1 reads back what a slot 0 store wrote.
  task automatic queue_read_back(tcm_bundle store);
    tcm_bundle b;
    b = idle_bundle();
    b.v1 = copy_access(store.v0);
    b.v1.store = 0;
    queue_bundle(b);
  endtask

  // Many groups on one bank. A lane's pass is the count of group leaders on
  // its bank ahead of its own group, summed over blocks of eight and sixteen
  // lanes, so we put 4 to 7 and 12 to 15 leaders ahead of every lane that can
  // have them, in slot 1 lanes 0 to 15 and in lanes 16 to 19.
  task automatic deep_conflicts();
    tcm_bundle b;
    int rows [34];
    int slot1 [16];
    int slot0 [16];
    int pool [34];
    int bank;
    int leaders;
    int size;

    for (int n = 0; n < 8; n++) begin
      leaders = (n < 4) ? 4 + n : 8 + n;

      // slot 1 leaders, then one group of slot 1 and slot 0 lanes
      bank = random_below(BANKS);
      distinct_rows(rows);
      for (int i = 0; i < 16; i++)
        slot1[i] = rows[(i < leaders) ? i : leaders];
      b = idle_bundle();
      b.v1 = rows_access(bank, slot1, 0);
      for (int i = 0; i < 16; i++)
        slot0[i] = rows[leaders];
      b.v0 = rows_access(bank, slot0, 0);
      queue_counted(b, leaders + 1, "slot 0 behind slot 1 leaders");

      // slot 0 lanes joining the slot 1 groups
      for (int i = 0; i < 16; i++)
        slot0[i] = rows[random_below(leaders + 1)];
      b = idle_bundle();
      b.v1 = rows_access(bank, slot1, 0);
      b.v0 = rows_access(bank, slot0, 0);
      queue_counted(b, leaders + 1, "slot 0 joining slot 1 groups");

      // slot 0 lane 16 behind the slot 1 leaders
      b = idle_bundle();
      b.v1 = rows_access(bank, slot1, 0);
      b.v0 = lane16_load(bank, rows[leaders]);
      queue_counted(b, leaders + 1, "slot 0 lane 16 behind slot 1 leaders");

      // slot 1 lane 16 and slot 0 leaders, then one slot 0 group
      bank = random_below(BANKS);
      distinct_rows(rows);
      for (int i = 0; i < 16; i++)
        slot0[i] = rows[(i < leaders - 1) ? i + 1 : leaders];
      b = idle_bundle();
      b.v1 = lane16_load(bank, rows[0]);
      b.v0 = rows_access(bank, slot0, 0);
      queue_counted(b, leaders + 1, "slot 0 behind lane 16 and slot 0 leaders");
      b = idle_bundle();
      b.v1 = lane16_load(bank, rows[0]);
      b.v0 = rows_access(bank, slot0, 1);
      queue_counted(b, leaders + 1, "slot 0 store behind lane 16 and slot 0 leaders");
      queue_read_back(b);
    end

    // 32 rows of one bank, read, and read and written
    bank = random_below(BANKS);
    distinct_rows(rows);
    for (int i = 0; i < 16; i++) begin
      slot1[i] = rows[i];
      slot0[i] = rows[16 + i];
    end
    b = idle_bundle();
    b.v1 = rows_access(bank, slot1, 0);
    b.v0 = rows_access(bank, slot0, 0);
    queue_counted(b, 32, "32 rows of one bank");
    b = idle_bundle();
    b.v1 = rows_access(bank, slot1, 0);
    b.v0 = rows_access(bank, slot1, 1);
    queue_counted(b, 32, "16 rows of one bank read and written");
    queue_read_back(b);

    // random rows from a small set on one bank
    for (int n = 0; n < (short_run ? 40 : 160); n++) begin
      bank = random_below(BANKS);
      distinct_rows(pool);
      size = 2 + random_below(23);
      for (int i = 0; i < 16; i++) begin
        slot1[i] = pool[random_below(size)];
        slot0[i] = pool[random_below(size)];
      end
      b = idle_bundle();
      b.v1 = chance(20) ? lane16_load(bank, pool[random_below(size)]) : rows_access(bank, slot1, 0);
      if (chance(20))
        b.v0 = lane16_load(bank, pool[random_below(size)]);
      else
        b.v0 = rows_access(bank, slot0, chance(30));
      queue_bundle(b);
      if (b.v0.store)
        queue_read_back(b);
    end
    drain();
  endtask

  task automatic test_gather();
    tcm_bundle b;
    int count;
    count = short_run ? 300 : 1500;
    preload();
    for (int n = 0; n < count; n++) begin
      b = idle_bundle();
      b.tag = TAG_GATHER;
      b.v1 = load_access(2 + (random32() & 1), random32() & WORD_MASK, 0);
      b.v0 = load_access(2 + (random32() & 1), random32() & WORD_MASK, 0);
      for (int i = 0; i < 16; i++) begin
        b.v1.offset[i] = random32() & WORD_MASK;
        b.v0.offset[i] = random32() & WORD_MASK;
      end
      queue_bundle(b);
    end
    drain();
    $display("FIGURE gather_conflict_rate %0.1f", 100.0 * real'(gather_conflicts) / real'(gather_bundles));
    $display("FIGURE gather_passes_mean %0.2f", real'(gather_passes) / real'(gather_bundles));
    deep_conflicts();
  endtask

  // Loads every word of a span of whole rows through slot 1.
  task automatic read_words(int unsigned first, int count);
    for (int w = 0; w < count; w += 16) begin
      tcm_bundle b;
      b = idle_bundle();
      b.v1 = load_access(1, (first + w) & WORD_MASK, 1);
      queue_bundle(b);
    end
  endtask

  task automatic read_scalar_words(int first, int count);
    for (int w = 0; w < count; w++) begin
      tcm_bundle b;
      b = idle_bundle();
      b.sc_valid = 1;
      b.sc_store = 0;
      b.sc_addr = (first + w) & 1023;
      queue_bundle(b);
    end
  endtask

  task automatic test_dma();
    int rounds;
    int base;
    int word;
    tcm_bundle b;
    rounds = short_run ? 3 : 12;
    preload();

    // beats under slot traffic on the same banks and rows
    for (int r = 0; r < rounds; r++) begin
      hot_base = random_below(WORDS) & ~3;
      hot_span = 64;
      fork
        random_traffic(150, 1);
        for (int n = 0; n < 40; n++) begin
          repeat (random_below(8))
            @(posedge clk);
          send_beat(vector_beat(hot_base + random_below(64)), random128());
        end
      join
      drain();
      wait_dma_done();
      read_words(hot_base, 64);
      read_words(hot_base, 64);
      drain();
    end

    // a store and a beat to one word, in either order
    for (int r = 0; r < rounds * 4; r++) begin
      word = random_below(WORDS);
      b = idle_bundle();
      b.v0 = store_access(1, word, chance(50) ? 0 : WORDS / 8);
      b.v0.wdata = random512();
      if (chance(50)) begin
        send_beat(vector_beat(word), random128());
        repeat (random_below(8))
          @(posedge clk);
        queue_bundle(b);
      end else begin
        queue_bundle(b);
        repeat (random_below(8))
          @(posedge clk);
        send_beat(vector_beat(word), random128());
      end
      drain();
      wait_dma_done();
      read_words(word & ~15, 16);
      drain();
    end

    // repeated store words: stride 0, R/8 and R, and equal offsets
    for (int r = 0; r < rounds * 2; r++) begin
      word = random_below(WORDS);
      b = idle_bundle();
      case (r % 4)
        0: b.v0 = store_access(1, word, 0);
        1: b.v0 = store_access(1, word, WORDS / 8);
        2: b.v0 = store_access(1, word, WORDS);
        default: begin
          b.v0 = store_access(2, word, 0);
          for (int i = 0; i < 16; i++)
            b.v0.offset[i] = BANKS * (i % 3);
        end
      endcase
      b.v0.wdata = random512();
      if (chance(50))
        send_beat(vector_beat(word), random128());
      queue_bundle(b);
      b = idle_bundle();
      b.v1 = load_access(1, word, WORDS / 8);
      queue_bundle(b);
      b = idle_bundle();
      b.v1 = load_access(1, word, BANKS);
      queue_bundle(b);
      drain();
      wait_dma_done();
      b = idle_bundle();
      b.v1 = load_access(1, word, WORDS / 8);
      b.v0 = load_access(1, word, BANKS);
      queue_bundle(b);
      drain();
    end

    // scalar-region beats under scalar traffic
    for (int r = 0; r < rounds; r++) begin
      scalar_hot = random_below(1024) & ~3;
      fork
        for (int n = 0; n < 120; n++) begin
          b = idle_bundle();
          b.sc_valid = 1;
          b.sc_store = chance(50);
          b.sc_addr = (scalar_hot + random_below(16)) & 1023;
          b.sc_wdata = random32();
          queue_bundle(b);
        end
        for (int n = 0; n < 30; n++) begin
          repeat (random_below(6))
            @(posedge clk);
          send_beat(scalar_beat(scalar_hot + random_below(16)), random128());
        end
      join
      drain();
      wait_dma_done();
      read_scalar_words(scalar_hot, 16);
      drain();
    end

    // beats wait while the slots use every bank, then go in
    for (int r = 0; r < 2; r++) begin
      int row;
      row = random_below(256);
      for (int n = 0; n < 8; n++)
        send_beat(vector_beat(row * BANKS + 4 * random_below(BANKS / 4)), random128());
      for (int n = 0; n < 80; n++)
        queue_bundle(full_row_bundle(row, 0));
      drain();
      wait_dma_done();
      read_words(row * BANKS, BANKS);
      drain();
    end

    // two beats to one word
    for (int r = 0; r < rounds; r++) begin
      word = random_below(WORDS);
      send_beat(vector_beat(word), random128());
      send_beat(vector_beat(word), random128());
      wait_dma_done();
      read_words(word & ~15, 16);
      drain();
    end
  endtask

  // Error log lane order

  function automatic tcm_access words_access(int unsigned words [16], bit store);
    tcm_access a;
    a = load_access(2 + (random32() & 1), words[0] & WORD_MASK, 0);
    a.store = store;
    a.wdata = random512();
    for (int i = 0; i < 16; i++)
      a.offset[i] = (words[i] - words[0]) & WORD_MASK;
    return a;
  endfunction

  // Lane 16 is reached only by an odd contiguous load, whose 16 lower words
  // must all be good. Bank 0 has them in the row below, and its mirror N - 1
  // has them in the good banks N - 17 to N - 2 of its own row.
  function automatic int bad_bank(int lane, bit mirror);
    int bank;
    bank = (lane % 16 == 0) ? 0 : 17 + (lane - 1) % (BANKS - 17);
    return mirror ? BANKS - 1 - bank : bank;
  endfunction

  function automatic int good_bank(int lane, bit mirror);
    return mirror ? BANKS - 2 - lane : 1 + lane;
  endfunction

  // Each of the 34 vector lane positions is made the lowest failing lane, with
  // every lane above it failing too and a scalar error behind them all. Rows
  // 0x55 and 0xaa show each row bit both ways, and the mirrored banks do the
  // same for the bank bits at 32 banks. The layout assumes the linear hash.
  task automatic first_error_lanes();
    int unsigned bad [16];
    int unsigned good [16];
    int unsigned words [16];
    int scalar_word;
    int row;
    int lane;
    bit mirror;
    bit [31:0] care;
    bit [31:0] expected;
    tcm_access probe;
    tcm_bundle b;

    scalar_word = random_below(1024);
    for (int pass = 0; pass < (short_run ? 1 : 2); pass++) begin
      mirror = short_run ? random32() & 1 : pass;
      row = mirror ? 8'haa : 8'h55;
      for (int i = 0; i < 16; i++) begin
        bad[i] = model.word_at(bad_bank(i, mirror), row);
        good[i] = model.word_at(good_bank(i, mirror), row);
      end

      // bad words
      arm_inject(3);
      b = idle_bundle();
      b.v0 = words_access(bad, 1);
      b.sc_valid = 1;
      b.sc_store = 1;
      b.sc_addr = scalar_word;
      b.sc_wdata = random32();
      queue_bundle(b);
      drain();
      register_check(INJECT);

      // one bundle for each lane position
      for (int position = 0; position < 34; position++) begin
        lane = position % 17;
        if (lane == 16) begin
          probe = contiguous_load(model.word_at(bad_bank(16, mirror), row) - 16, 1);
        end else begin
          for (int i = 0; i < 16; i++)
            words[i] = (i < lane) ? good[i] : bad[i];
          probe = words_access(words, 0);
        end
        b = idle_bundle();
        if (position < 17) begin
          b.v1 = probe;
          b.v0 = words_access(bad, 0);
        end else begin
          b.v1 = words_access(good, 0);
          b.v0 = probe;
        end
        b.sc_valid = 1;
        b.sc_store = 0;
        b.sc_addr = scalar_word;
        clear_error_log();
        queue_bundle(b);
        check_error_log();

        // The model must agree on the lane, or this case tests another one.
        expected = {1'b1, 1'b0, 16'h0, 6'(bad_bank(lane, mirror)), 8'(row)};
        if (model.register_read(ERROR_FIRST, care) != expected)
          fail($sformatf("lane position %0d is not the first error in the model (row %02h)", position, row));
      end

      // good parity again
      b = idle_bundle();
      b.v0 = words_access(bad, 1);
      queue_bundle(b);
    end

    // scalar word good again
    b = idle_bundle();
    b.sc_valid = 1;
    b.sc_store = 1;
    b.sc_addr = scalar_word;
    b.sc_wdata = random32();
    queue_bundle(b);
    clear_error_log();
  endtask

  task automatic test_registers();
    bit [31:0] data;
    tcm_bundle b;
    tcm_access lane_access;
    int scalar_word;
    int bad_word;
    int word;
    int lane;

    // every address after the cold reset at power-up
    for (int a = 0; a < 16; a++)
      register_check(a);

    // writable bits, and writes that must change nothing
    register_write(CONTROL, 32'hffff_fffe);
    register_check(CONTROL);
    register_write(INJECT, 32'hffff_fffc);
    register_check(INJECT);
    register_write(INJECT, 32'hffff_ffff);
    register_check(INJECT);
    register_write(INJECT, 0);
    register_check(INJECT);
    register_write(ERROR_FIRST, 32'hffff_ffff);
    register_write(CONFIG, 32'hffff_fff0);
    for (int a = 5; a < 16; a++)
      register_write(a, random32());
    for (int a = 0; a < 16; a++)
      register_check(a);

    // hash changes between reloads
    preload();
    read_image();
    for (int n = 0; n < 20; n++)
      queue_bundle(full_row_bundle(random_below(256), 0));
    b = idle_bundle();
    b.v1 = load_access(1, random_below(BANKS), BANKS);
    queue_bundle(b);
    set_hash(1);
    preload();
    read_image();
    queue_bundle(b);
    set_hash(0);
    preload();
    read_image();

    // each vector lane position as the first error
    first_error_lanes();

    // vector injection, first error from slot 1
    clear_error_log();
    word = 32 + random_below(WORDS / 16 - 4) * 16;
    bad_word = word;
    arm_inject(1);
    register_check(INJECT);
    b = idle_bundle();
    b.v1 = contiguous_load(word, 0);
    queue_bundle(b);
    drain();
    register_check(INJECT);
    b = idle_bundle();
    b.v0 = store_access(0, word << 1, 0);
    b.v0.wdata = random512();
    queue_bundle(b);
    drain();
    register_check(INJECT);
    lane = random_below(16);
    b = idle_bundle();
    b.v1 = load_access(1, word + lane, 1);
    queue_bundle(b);
    check_error_log();

    // first error stays while the count goes on
    b = idle_bundle();
    b.v1 = contiguous_load(word, 0);
    b.v0 = contiguous_load(word + 8, 1);
    queue_bundle(b);
    check_error_log();

    // slot 0 error alone, and both slots at once
    clear_error_log();
    b = idle_bundle();
    b.v1 = contiguous_load(word + 16, 0);
    b.v0 = load_access(1, word + random_below(16), BANKS);
    queue_bundle(b);
    check_error_log();
    clear_error_log();
    b = idle_bundle();
    b.v1 = load_access(1, word + 15, -1);
    b.v0 = contiguous_load(word, 1);
    queue_bundle(b);
    check_error_log();

    // dropped halfwords: lane 16 of an aligned load is not returned
    clear_error_log();
    b = idle_bundle();
    b.v1 = contiguous_load(word - 16, 0);
    b.v0 = contiguous_load(word + 16, 1);
    queue_bundle(b);
    b = idle_bundle();
    b.v1 = contiguous_load(word - 16, 1);
    queue_bundle(b);
    b = idle_bundle();
    b.v0 = contiguous_load(word + 15, 1);
    queue_bundle(b);
    check_error_log();

    // a multi-pass store with repeated words
    clear_error_log();
    arm_inject(1);
    b = idle_bundle();
    b.v0 = one_bank_access(random_below(BANKS), random_below(256), 1);
    b.v0.offset[3] = b.v0.offset[2];
    b.v0.wdata = random512();
    queue_bundle(b);
    lane_access = copy_access(b.v0);
    lane_access.store = 0;
    b = idle_bundle();
    b.v1 = lane_access;
    queue_bundle(b);
    check_error_log();

    // scalar injection, alone and beside a vector error
    clear_error_log();
    scalar_word = random_below(1024);
    arm_inject(2);
    b = idle_bundle();
    b.v0 = store_access(0, random_below(WORDS) << 1, 0);
    b.v0.wdata = random512();
    b.sc_valid = 1;
    b.sc_store = 1;
    b.sc_addr = scalar_word;
    b.sc_wdata = random32();
    queue_bundle(b);
    drain();
    register_check(INJECT);
    read_scalar_words(scalar_word, 1);
    check_error_log();
    b = idle_bundle();
    b.v1 = contiguous_load(bad_word + 16, 0);
    b.sc_valid = 1;
    b.sc_store = 0;
    b.sc_addr = scalar_word;
    queue_bundle(b);
    check_error_log();
    clear_error_log();
    b = idle_bundle();
    b.v0 = load_access(1, bad_word + 19, 1);
    b.sc_valid = 1;
    b.sc_store = 0;
    b.sc_addr = scalar_word;
    queue_bundle(b);
    check_error_log();
    clear_error_log();
    b = idle_bundle();
    b.v1 = contiguous_load(bad_word + 16, 0);
    b.v0 = contiguous_load(bad_word + 8, 0);
    b.sc_valid = 1;
    b.sc_store = 0;
    b.sc_addr = scalar_word;
    queue_bundle(b);
    check_error_log();

    // both bits in one bundle, and DMA never inverts
    arm_inject(3);
    word = random_below(WORDS / 16) * 16;
    b = idle_bundle();
    b.v0 = store_access(1, word, 1);
    b.v0.wdata = random512();
    scalar_word = random_below(1024);
    b.sc_valid = 1;
    b.sc_store = 1;
    b.sc_addr = scalar_word;
    b.sc_wdata = random32();
    queue_bundle(b);
    drain();
    register_check(INJECT);
    arm_inject(1);
    send_beat(vector_beat(word + 16), random128());
    wait_dma_done();
    register_check(INJECT);
    read_words(word, 32);
    read_scalar_words(b.sc_addr, 1);
    check_error_log();
    b = idle_bundle();
    b.v0 = store_access(0, (word + 32) << 1, 0);
    b.v0.wdata = random512();
    queue_bundle(b);
    read_words(word + 32, 16);
    check_error_log();
    register_check(INJECT);

    // the count saturates
    if (!short_run) begin
      int sweeps;
      sweeps = 22000;
      for (int n = 0; n < sweeps; n++) begin
        b = idle_bundle();
        b.v1 = contiguous_load(word + 8, 0);
        b.v0 = contiguous_load(word + 24, 0);
        b.sc_valid = 1;
        b.sc_store = 0;
        b.sc_addr = scalar_word;
        queue_bundle(b);
      end
      check_error_log();
      register_read(ERROR_COUNT, data);
      if (data != 16'hffff)
        fail($sformatf("ERROR_COUNT is %0h after %0d bundles with three errors each", data, sweeps));
    end
    clear_error_log();
    register_check(CONFIG);
  endtask

  // Core resets in mid-traffic, at random points
  task automatic reset_trials(int trials);
    for (int t = 0; t < trials; t++) begin
      fork
        random_traffic(60 + random_below(60), 1);
        random_beats(4, 30);
        begin
          repeat (20 + random_below(80))
            @(posedge clk);
          core_reset(8 + random_below(3) * random_below(12));
        end
      join
      // a multi-pass bundle in the first ready cycles after the reset
      if (t % 3 == 0) begin
        fork
          core_reset(8);
          begin
            long_replay(1);
            random_traffic(8, 1);
          end
        join
      end
      drain();
    end
    wait_dma_done();
  endtask

  // A core reset in each pass of a 16- or 32-pass store
  task automatic multi_pass_store_trials();
    int bank;
    int row;
    int passes;
    int seen_new;
    int seen_partial;
    tcm_bundle store;
    tcm_bundle b;
    longint queued_before;
    bit [31:0] value;
    seen_partial = 0;
    for (int trial = 0; trial < (short_run ? 12 : 2 * (24 + 40)); trial++) begin
      int offset;
      bank = random_below(BANKS);
      row = random_below(256);
      store = idle_bundle();
      store.v0 = one_bank_access(bank, row, 1);
      store.v0.wdata = random512();
      offset = short_run ? (trial * 11) % 64 : trial % 64;
      if (offset >= 24) begin
        store.v1 = one_bank_access(bank, row + 16, 0);
        offset -= 24;
      end
      passes = model.bundle_passes(store);
      b = idle_bundle();
      b.v1 = one_bank_access(bank, row, 0);
      queue_bundle(b);
      drain();
      queued_before = queued;
      queue_bundle(store);
      for (int n = 0; n < 4; n++)
        queue_bundle(full_row_bundle(random_below(256), 0));
      wait_consumed(queued_before + 1);
      repeat (offset)
        @(posedge clk);
      core_reset(8);
      wait_running();
      queue_bundle(b);
      drain();
      seen_new = 0;
      for (int i = 0; i < 16; i++)
        if (model.single_value(model.vector_index(model.word_at(bank, (row + i) & 255)), value)
            && value == store.v0.wdata[32 * i +: 32])
          seen_new++;
      if (seen_new > 0 && seen_new < 16)
        seen_partial++;
    end
    $display("multi-pass stores caught by a core reset: %0d of them partly written", seen_partial);
    if (passes != 32)
      fail("the multi-pass store trials did not reach 32 passes");
  endtask

  // Beats waiting under full slot traffic when a core reset comes
  task automatic dma_reset_trials();
    int row;
    tcm_bundle b;
    for (int trial = 0; trial < 4; trial++) begin
      row = random_below(256);
      for (int n = 0; n < 8; n++)
        send_beat(vector_beat(row * BANKS + 4 * random_below(BANKS / 4)), random128());
      fork
        for (int n = 0; n < 120; n++)
          queue_bundle(full_row_bundle(row, 0));
        begin
          repeat (20 + random_below(40))
            @(posedge clk);
          core_reset(8 + random_below(8));
        end
      join
      drain();
      wait_dma_done();
      read_words(row * BANKS, BANKS);
      drain();
    end
  endtask

  // Skewed reload, an error logged, a core reset, the whole image read again
  task automatic skewed_reload_trial();
    tcm_bundle b;
    int word;
    set_hash(1);
    preload();
    clear_error_log();
    word = random_below(WORDS / 16) * 16;
    arm_inject(1);
    b = idle_bundle();
    b.v0 = store_access(0, word << 1, 0);
    b.v0.wdata = random512();
    queue_bundle(b);
    read_words(word, 16);
    drain();
    register_write(INJECT, 2);
    fork
      read_image();
      begin
        repeat (100 + random_below(300))
          @(posedge clk);
        core_reset(8 + random_below(8));
      end
    join
    read_image();
    register_check(CONTROL);
    register_check(INJECT);
    check_error_log();
    register_write(INJECT, 0);
    set_hash(0);
    preload();
  endtask

  // A load of a word with bad parity, cut by a core reset before its results
  // leave, delivers nothing and so must not be counted.
  task automatic killed_error_trials();
    tcm_bundle b;
    int word;
    longint queued_before;
    word = random_below(WORDS / 16) * 16;
    clear_error_log();
    arm_inject(1);
    b = idle_bundle();
    b.v0 = store_access(0, word << 1, 0);
    b.v0.wdata = random512();
    queue_bundle(b);
    drain();
    for (int trial = 0; trial < 4; trial++) begin
      b = idle_bundle();
      b.v1 = contiguous_load(word, 0);
      queued_before = queued;
      queue_bundle(b);
      wait_consumed(queued_before + 1);
      repeat (trial)
        @(posedge clk);
      core_reset(8);
      drain();
      check_error_log();
    end
    b = idle_bundle();
    b.v0 = store_access(0, word << 1, 0);
    b.v0.wdata = random512();
    queue_bundle(b);
    drain();
  endtask

  // A core reset while a slot 0 store is in the first stages, sometimes held
  // there behind a long replay, with an empty bundle or loads of the same
  // words in the first ready cycles after it
  task automatic store_reset_trials();
    tcm_bundle store;
    tcm_bundle b;
    int word;
    for (int trial = 0; trial < 16; trial++) begin
      word = random_below(WORDS);
      store = idle_bundle();
      store.v0 = store_access(1, word, 1);
      store.v0.wdata = random512();
      fork
        core_reset(8);
        begin
          repeat (trial % 4)
            @(posedge clk);
          if (trial % 8 >= 4) begin
            b = idle_bundle();
            b.v1 = one_bank_access(random_below(BANKS), random_below(256), 0);
            queue_bundle(b);
          end
          queue_bundle(store);
          if (trial % 2)
            queue_bundle(idle_bundle());
          b = idle_bundle();
          b.v0 = load_access(1, word, 1);
          b.v1 = load_access(1, word, 1);
          queue_bundle(b);
          queue_bundle(idle_bundle());
          b = idle_bundle();
          b.v0 = contiguous_load(word, trial % 2);
          queue_bundle(b);
        end
      join
      drain();
      read_words(word, 16);
      drain();
    end
  endtask

  task automatic test_reset_core();
    hot_span = 3 * BANKS;
    replace_percent = 10;
    preload();
    reset_trials(short_run ? 4 : 16);
    replace_percent = 0;
    multi_pass_store_trials();
    dma_reset_trials();
    skewed_reload_trial();
    read_image();
    killed_error_trials();
    store_reset_trials();
  endtask

  // Background loads while the register port is exercised. INJECT is used as
  // the target register because its two bits show a mixed write.
  bit background_on;

  task automatic background_loads();
    while (background_on) begin
      if (slot_queue.size() < 2)
        queue_bundle(random_bundle(0));
      @(posedge clk);
    end
  endtask

  task automatic test_reset_rp();
    int cut_writes_done;
    int cut_writes_lost;
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit abandoned;
    int span;
    cut_writes_done = 0;
    cut_writes_lost = 0;
    preload();
    background_on = 1;
    fork
      background_loads();
      begin
        // register-port reset every 2.5 ns through a write and a read
        for (int write = 1; write >= 0; write--) begin
          for (int j = 0; j < 40; j++) begin
            old_value = model.inject;
            new_value = (old_value == 1) ? 2 : 1;
            fork
              rp_transfer(write, write ? INJECT : CONFIG, new_value, 1, data, abandoned);
              begin
                @(rp_request_raised);
                #(0.5 + 2.5 * j);
                set_rst_rp_n(0);
                #40.2;
                set_rst_rp_n(1);
              end
            join
            if (write && abandoned) begin
              rp_transfer(0, INJECT, 0, 0, data, abandoned);
              if (data != old_value && data != new_value)
                fail($sformatf("INJECT reads %0h after a write of %0h was cut by a register-port reset (was %0h)",
                               data, new_value, old_value));
              if (data == new_value)
                cut_writes_done++;
              else
                cut_writes_lost++;
              model.inject = data;
            end
            register_check(INJECT);
            register_check(CONFIG);
          end
        end

        // core reset in each clk cycle of a write and of a read
        register_check(INJECT);
        span = rp_transfer_cycles + 4;
        for (int write = 1; write >= 0; write--) begin
          for (int k = 0; k < (short_run ? span / 8 : span); k++) begin
            new_value = (model.inject == 1) ? 2 : 1;
            fork
              rp_transfer(write, write ? INJECT : ((k % 2) ? CONFIG : INJECT), new_value, 1, data, abandoned);
              begin
                @(rp_request_raised);
                repeat (k)
                  @(posedge clk);
                core_reset(8);
              end
            join
            if (abandoned)
              fail("a register transfer was abandoned without a register-port reset");
            register_check(INJECT);
          end
        end
        background_on = 0;
      end
    join
    drain();
    $display("writes cut by a register-port reset: %0d took effect, %0d did not", cut_writes_done, cut_writes_lost);
  endtask

  // Random state before a reset: traffic, queued beats, registers set
  task automatic random_state_prefix();
    tcm_bundle b;
    int word;
    random_traffic(50 + random_below(100), 1);
    drain();
    wait_dma_done();
    if (chance(50)) begin
      set_hash(1);
    end
    arm_inject(1);
    b = idle_bundle();
    b.v0 = store_access(0, random_below(WORDS) << 1, 0);
    b.v0.wdata = random512();
    queue_bundle(b);
    word = b.v0.addr;
    b = idle_bundle();
    b.v1 = load_access(0, word, 0);
    queue_bundle(b);
    drain();
    register_write(INJECT, random_below(4));
    register_write(CONTROL, random_below(2));
  endtask

  // Test mode is switched under a cold reset, with both pins held low long
  // enough for the synchronizers to show the reset in either mode.
  task automatic set_test_mode(bit value);
    cold_pending = 1;
    @(posedge clk);
    #(clk_phase());
    set_rst_rp_n(0);
    set_rst_n(0);
    #25.0;
    test_mode = value;
    #40.2;
    set_rst_rp_n(1);
    set_rst_n(1);
    wait_running();
  endtask

  task automatic expect_register(int addr, bit [31:0] value, string when);
    bit [31:0] data;
    register_read(addr, data);
    if (data != value)
      fail($sformatf("register %0d is %08h %s, expected %08h", addr, data, when, value));
  endtask

  // With test_mode high and scan_en low the block works as in functional
  // operation, and each reset pin acts on its own reset only.
  task automatic test_mode_trials();
    tcm_bundle b;
    int word;
    set_test_mode(1);
    for (int a = 0; a < 16; a++)
      register_check(a);

    // traffic in skewed mode
    set_hash(1);
    preload();
    random_phase(short_run ? 200 : 600);

    // an error logged and scalar injection armed
    word = random_below(WORDS / 16) * 16;
    arm_inject(1);
    b = idle_bundle();
    b.v0 = store_access(0, word << 1, 0);
    b.v0.wdata = random512();
    queue_bundle(b);
    read_words(word, 16);
    drain();
    register_write(INJECT, 2);
    check_error_log();

    // core reset alone keeps the registers, with loads only so that the
    // armed scalar inversion stays armed
    fork
      random_traffic(80, 0);
      random_beats(8, 10);
      begin
        repeat (30 + random_below(60))
          @(posedge clk);
        core_reset(8);
      end
    join
    drain();
    wait_dma_done();
    for (int a = 0; a < 5; a++)
      register_check(a);
    expect_register(CONTROL, 1, "after a core reset in test mode");
    expect_register(INJECT, 2, "after a core reset in test mode");

    // register-port reset alone
    fork
      random_traffic(40, 1);
      begin
        repeat (20 + random_below(40))
          @(posedge clk);
        rp_reset(4);
      end
    join
    drain();
    for (int a = 0; a < 5; a++)
      register_check(a);
    expect_register(CONTROL, 1, "after a register-port reset in test mode");

    // both together clear them
    fork
      random_traffic(60, 1);
      random_beats(8, 4);
      begin
        repeat (30 + random_below(60))
          @(posedge clk);
        cold_reset();
      end
    join
    drain();
    wait_dma_done();
    for (int a = 0; a < 5; a++)
      register_check(a);
    expect_register(CONTROL, 0, "after a cold reset in test mode");
    read_image();

    set_test_mode(0);
    register_check(CONTROL);
    $display("test mode: rq_ready fell %0d and rose %0d edges after rst_n", test_mode_fall_edges - 1,
             test_mode_rise_edges - 1);
  endtask

  task automatic test_reset_cold();
    int kind;
    preload();
    hot_span = 3 * BANKS;
    for (int trial = 0; trial < (short_run ? 5 : 10); trial++) begin
      kind = trial % 5;
      random_state_prefix();
      fork
        random_traffic(80, 1);
        random_beats(12, 4);
        begin
          repeat (30 + random_below(60))
            @(posedge clk);
          case (kind)
            0: core_reset(8);
            1: rp_reset(4);
            2: cold_reset();
            3: staggered_reset(1);
            default: staggered_reset(0);
          endcase
        end
      join
      drain();
      wait_dma_done();
      for (int a = 0; a < 5; a++)
        register_check(a);
      // traffic after the reset may log errors again, so the log is left to the model
      if (kind >= 2)
        for (int a = 0; a < 2; a++) begin
          bit [31:0] data;
          register_read(a, data);
          if (data != 0)
            fail($sformatf("register %0d is %08h after a cold reset", a, data));
        end
      register_write(CONTROL, 0);
      register_write(INJECT, 0);
    end
    read_image();
    test_mode_trials();
  endtask

  // Main

  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    short_run = $test$plusargs("short");
    keep_going = $test$plusargs("keep_going");
    trace = $test$plusargs("trace");
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'hbf58_476d_1ce4_e5b9);
    for (int i = 0; i < test_name.len(); i++)
      random_state = (random_state ^ test_name[i]) * 64'h100_0000_01b3;
    if (random_state == 0)
      random_state = 1;

    model = new(BANKS_PER_PART);
    if ($value$plusargs("watch=%d", model.watch_index))
      $display("watching word %0d (bank %0d row %0d)", model.watch_index,
               model.bank_of(model.watch_index), model.row_of(model.watch_index));
    failures = 0;
    cycle = 0;
    core_state = STARTUP;
    low_edges = 0;
    high_edges = 0;
    ready_index = 0;
    next_ready_cycle = 0;
    slot_taken = 0;
    beat_taken = 0;
    beat_taken_before = 0;
    beats_since_reset = 0;
    cold_pending = 0;
    idle_check = 1;
    reset_moved = 0;
    beats_taken = 0;
    bundles_taken = 0;
    loads_checked = 0;
    passes_max = 0;
    stalled_bundles = 0;
    first_cycle_accesses = 0;
    core_resets = 0;
    test_mode_fall_edges = 0;
    test_mode_rise_edges = 0;
    workload_first_cycle = 0;
    workload_last_cycle = 0;
    workload_accesses = 0;
    workload_latency_sum = 0;
    workload_latency_count = 0;
    workload_latency_max = 0;
    gather_bundles = 0;
    gather_conflicts = 0;
    gather_passes = 0;
    queued = 0;
    consumed = 0;
    replace_percent = 0;
    dma_gap_percent = 0;
    beats_queued = 0;
    beats_sent = 0;
    hot_base = 0;
    hot_span = 64;
    scalar_hot = 0;
    background_on = 0;
    rp_transfer_cycles = 80;
    for (int i = 0; i < 8; i++)
      pass_ring[i] = 1;

    // cold reset at power-up
    rst_n = 0;
    rst_rp_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    rp_req = 0;
    rp_write = 0;
    rp_addr = 0;
    rp_wdata = 0;
    #45.0;
    set_rst_rp_n(1);
    set_rst_n(1);
    wait_running();

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "gather": test_gather();
      "dma": test_dma();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_rp": test_reset_rp();
      "reset_cold": test_reset_cold();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    wait_dma_done();
    $display("bundles %0d, loads checked %0d, beats %0d, bundles with a replay %0d, most passes %0d, open outcomes dropped %0d",
             bundles_taken, loads_checked, beats_taken, stalled_bundles, passes_max, model.overflows);
    $display("core resets %0d, accesses in the first ready cycle after one %0d", core_resets, first_cycle_accesses);
    if (failures > 0) begin
      $display("BENCH FAIL %0d mismatches", failures);
      $error("tcm_tb: %0d mismatches", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    repeat (watchdog_cycles)
      @(posedge clk);
    $display("BENCH FAIL watchdog: %s did not finish in %0d cycles", test_name, watchdog_cycles);
    $fatal(1, "tcm_tb: watchdog");
  end

endmodule
