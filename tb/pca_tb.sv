// ============================================================================
// pca_tb.sv : self-checking top-level testbench of pca_top
// ============================================================================
`timescale 1ns/1ps

module pca_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int CHANNELS      = 4;
  localparam int WINDOW        = 48;
  localparam int GATES         = 16;
  localparam int MAX_WINDOWS   = 256;
  localparam int MAX_SAMPLES   = MAX_WINDOWS * WINDOW;
  localparam int MAX_RESULTS   = 256;
  localparam int ERROR_LIMIT   = 20;

  localparam logic [31:0] NONE     = 32'hFFFF_FFFF;
  localparam logic [31:0] ID_VALUE = 32'h5043_4101;
  localparam logic [31:0] UNLOADED = 32'hDEAD_BEEF;

  // The port must take a start this long after the later of core_rst_n and
  // smp_rst_n rises. The specification gives the synchronizer depths but not
  // the sum, so the bench allows 10 core_clk plus 4 smp_clk edges.
  localparam int RELEASE_CORE_EDGES = 10;
  localparam int RELEASE_SMP_EDGES  = 4;

  // Register map
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CTRL     = 12'h004;
  localparam logic [11:0] ADDR_CLEAR    = 12'h008;
  localparam logic [11:0] ADDR_ALPHA    = 12'h00C;
  localparam logic [11:0] ADDR_ACCUM    = 12'h010;
  localparam logic [11:0] ADDR_STATUS   = 12'h014;
  localparam logic [11:0] ADDR_RESULTS  = 12'h018;
  localparam logic [11:0] ADDR_PULSES   = 12'h020;
  localparam logic [11:0] ADDR_DROPS    = 12'h024;
  localparam logic [11:0] ADDR_INTERVAL = 12'h028;

  localparam logic [31:0] MASK_CTRL     = 32'h0000_000F;
  localparam logic [31:0] MASK_ALPHA    = 32'h0000_0007;
  localparam logic [31:0] MASK_ACCUM    = 32'h001F_1FFF;

  // Feed styles
  localparam int FEED_RATED  = 0;
  localparam int FEED_LONG   = 1;
  localparam int FEED_ROUGH  = 2;
  localparam int FEED_BURST  = 3;
  localparam int FEED_SHIFT  = 4;

  // Lane count of pca_channel, which sets the slot length
  localparam int LANES       = 2;
  localparam int SLOT_CYCLES = 32 * ((17 + LANES - 1) / LANES) + 32;

  // Window start intervals in smp_clk cycles
  localparam int LONG_INTERVAL  = 2600;
  localparam int BURST_INTERVAL = 50;

  // More stray samples than the 16 that a 6-bit sample count needs to wrap
  // from 48 back into the window just completed
  localparam int LONG_STRAY     = 40;

  // res_ready patterns
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_SPANS  = 2;
  localparam int READY_LOW    = 3;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real  period_ns;
  logic core_clk  = 1'b0;
  logic cfg_clk   = 1'b0;
  logic smp_clk   = 1'b0;
  logic scan_clk  = 1'b0;

  // The resets start released and fall at 1.1 ns, before the first clock
  // edge.
  logic core_rst_n = 1'b1;
  logic cfg_rst_n  = 1'b1;
  logic smp_rst_n  = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.692;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Blocking toggle, so that both clocks rise in the same time step and a
  // core_clk flop feeding a cfg_clk flop is sampled before it changes.
  always @(posedge core_clk) begin
    cfg_clk = ~cfg_clk;
  end

  // Odd phase against core_clk
  initial begin
    #3.3;
    forever begin
      smp_clk = 1'b1;
      #5.0;
      smp_clk = 1'b0;
      #5.0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic [31:0] smp_data  [CHANNELS];
  logic        smp_valid [CHANNELS];
  logic        smp_start [CHANNELS];

  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready;

  logic [11:0] axi_awaddr;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [11:0] axi_araddr;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready;

  logic [29:0] scan_out;

  pca_top dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .smp_clk       (smp_clk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .smp_rst_n     (smp_rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (30'd0),
    .scan_out      (scan_out),
    .ch0_smp_data  (smp_data[0]),
    .ch0_smp_valid (smp_valid[0]),
    .ch0_smp_start (smp_start[0]),
    .ch1_smp_data  (smp_data[1]),
    .ch1_smp_valid (smp_valid[1]),
    .ch1_smp_start (smp_start[1]),
    .ch2_smp_data  (smp_data[2]),
    .ch2_smp_valid (smp_valid[2]),
    .ch2_smp_start (smp_start[2]),
    .ch3_smp_data  (smp_data[3]),
    .ch3_smp_valid (smp_valid[3]),
    .ch3_smp_start (smp_start[3]),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (3'b000),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (3'b000),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready)
  );

  // ==========================================================================
  // Errors and end of run
  // ==========================================================================
  int  errors;
  real deadline_ns = 3.0e6;

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] MISMATCH %s", $time, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, stopped at the limit)", errors);
      $error("bench stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // Time limit of a run that feeds this many windows on each channel
  function automatic real run_limit(input int count);
    return 1.3 * count * SLOT_CYCLES * period_ns + 150000.0;
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("bench found %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Case data
  // ==========================================================================
  logic [31:0] setup      [16];
  logic [31:0] next_setup [16];
  logic [31:0] win_mem    [CHANNELS][MAX_SAMPLES];
  logic [63:0] exp_mem    [CHANNELS][MAX_RESULTS];
  logic [31:0] win_file   [MAX_SAMPLES + 1];
  logic [63:0] exp_file   [MAX_RESULTS + 1];
  string       case_name;
  int          windows;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_setup(input string name, output logic [31:0] values [16]);
    string path;
    path = {"tests/cases/", name, "/setup.hex"};
    for (int i = 0; i < 16; i++) begin
      values[i] = UNLOADED;
    end
    if (!file_exists(path)) begin
      fail({"missing file ", path});
      finish_run();
    end
    $readmemh(path, values);
    for (int i = 0; i < 13; i++) begin
      if (values[i] === UNLOADED || $isunknown(values[i])) begin
        fail($sformatf("%s line %0d not read", path, i));
      end
    end
    for (int i = 13; i < 16; i++) begin
      if (values[i] !== 32'd0) begin
        fail($sformatf("%s line %0d is not 0", path, i));
      end
    end
    if (values[3] == 0 || values[3] > MAX_WINDOWS) begin
      fail($sformatf("%s gives %0d windows", path, values[3]));
      finish_run();
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (values[4 + c] > MAX_RESULTS) begin
        fail($sformatf("%s gives %0d results", path, values[4 + c]));
        finish_run();
      end
    end
  endtask

  task automatic load_case(input string name);
    string path;
    int    samples;
    int    results;

    case_name = name;
    load_setup(name, setup);
    windows = setup[3];
    samples = windows * WINDOW;

    for (int c = 0; c < CHANNELS; c++) begin
      path = $sformatf("tests/cases/%s/win%0d.hex", name, c);
      if (!file_exists(path)) begin
        fail({"missing file ", path});
        finish_run();
      end
      for (int i = 0; i <= MAX_SAMPLES; i++) begin
        win_file[i] = UNLOADED;
      end
      $readmemh(path, win_file);
      if (win_file[samples - 1] === UNLOADED || win_file[samples] !== UNLOADED) begin
        fail($sformatf("%s does not hold %0d samples", path, samples));
      end
      for (int i = 0; i < MAX_SAMPLES; i++) begin
        win_mem[c][i] = (i < samples) ? win_file[i] : 32'd0;
      end

      path = $sformatf("tests/cases/%s/exp%0d.hex", name, c);
      if (!file_exists(path)) begin
        fail({"missing file ", path});
        finish_run();
      end
      results = setup[4 + c];
      for (int i = 0; i <= MAX_RESULTS; i++) begin
        exp_file[i] = {UNLOADED, UNLOADED};
      end
      $readmemh(path, exp_file);
      if ((results > 0 && exp_file[results - 1] === {UNLOADED, UNLOADED})
          || exp_file[results] !== {UNLOADED, UNLOADED}) begin
        fail($sformatf("%s does not hold %0d results", path, results));
      end
      for (int i = 0; i < MAX_RESULTS; i++) begin
        exp_mem[c][i] = exp_file[i];
        if (i < results && exp_file[i][63:62] != c[1:0]) begin
          fail($sformatf("%s line %0d names channel %0d", path, i, exp_file[i][63:62]));
        end
      end
    end
    $display("[%0t] case %s: %0d windows, results %0d %0d %0d %0d", $time, name, windows,
             setup[4], setup[5], setup[6], setup[7]);
  endtask

  // Pattern windows for runs that load no case
  task automatic fill_pattern();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int i = 0; i < MAX_SAMPLES; i++) begin
        win_mem[c][i] = {16'(i * 97 + c * 13), 16'(16'h4000 - i * 31)};
      end
    end
    windows = MAX_WINDOWS;
  endtask

  function automatic bit enabled(input int c);
    return setup[2][c];
  endfunction

  // ==========================================================================
  // Reset release tracking
  // ==========================================================================
  int  core_since_release;
  int  smp_since_release;
  bit  port_live;
  real release_time;

  // Every reset acts at a clock edge, up to 12 edges after its port falls,
  // so from a random start neither the assertions nor the result checker
  // judge the design before the first reset has acted.
  bit reset_acted = 1'b0;

  always @(posedge core_clk or negedge core_rst_n or negedge smp_rst_n) begin
    if (!core_rst_n || !smp_rst_n) begin
      core_since_release <= 0;
    end else if (core_since_release < 1000) begin
      core_since_release <= core_since_release + 1;
    end
  end

  always @(posedge smp_clk or negedge core_rst_n or negedge smp_rst_n) begin
    if (!core_rst_n || !smp_rst_n) begin
      smp_since_release <= 0;
    end else if (core_since_release >= RELEASE_CORE_EDGES && smp_since_release < 1000) begin
      smp_since_release <= smp_since_release + 1;
    end
  end

  // Drivers act at the falling edge, so sample 0 is taken at the
  // RELEASE_SMP_EDGES-th rising edge.
  assign port_live = (smp_since_release >= RELEASE_SMP_EDGES - 1);

  always @(posedge core_rst_n or posedge smp_rst_n) begin
    release_time = $realtime;
  end

  always @(posedge port_live) begin
    $display("[%0t] sample port live %0.1f ns after release", $time, $realtime - release_time);
  end

  // ==========================================================================
  // Result stream checker
  // ==========================================================================
  int          exp_count   [CHANNELS];
  int          exp_head    [CHANNELS];
  int          extra_left  [CHANNELS];
  int          extra_gate  [CHANNELS];
  int          results_total;
  logic [63:0] held_data;
  bit          held;
  int          core_low_edges;
  int          core_high_edges;

  function automatic void take_result(input logic [63:0] word);
    int c;
    if ($isunknown(word)) begin
      fail($sformatf("result word %h has unknown bits", word));
      return;
    end
    c = int'(word[63:62]);
    results_total++;
    if (exp_head[c] < exp_count[c]) begin
      if (word !== exp_mem[c][exp_head[c]]) begin
        fail($sformatf("%s channel %0d result %0d: got %h, expected %h", case_name, c,
                       exp_head[c], word, exp_mem[c][exp_head[c]]));
      end
      exp_head[c]++;
    end else if (extra_left[c] > 0) begin
      if (word[61:58] != extra_gate[c][3:0]) begin
        fail($sformatf("channel %0d unchecked result has gate %0d, expected %0d", c,
                       word[61:58], extra_gate[c]));
      end
      extra_gate[c] = (extra_gate[c] + 1) % GATES;
      extra_left[c]--;
    end else begin
      fail($sformatf("%s channel %0d: unexpected result %h after %0d", case_name, c, word,
                     exp_head[c]));
    end
  endfunction

  // ==========================================================================
  // Result latency probe
  // ==========================================================================
  // While res_ready is low, at most 6 results of last-CPI columns can have
  // been requested: 4 held by the result FIFO's credit and 2 that left it for
  // the output and skid registers. The 7th result after res_ready rises
  // therefore comes from a column requested after that edge, and all 64 reads
  // of that column follow the edge.
  localparam int BUFFERED_RESULTS = 6;
  localparam int COLUMN_READS     = 64;
  localparam int LATENCY_LIMIT    = 90;

  int core_cycle;
  bit latency_armed;
  int latency_start = -1;
  int latency_seen;
  int latency_cycles = -1;

  always @(posedge core_clk) begin
    core_cycle++;
  end

  // Called after drive_ready, so res_ready is the value for the next edge
  function automatic void probe_latency();
    if (!latency_armed || !res_ready) begin
      return;
    end
    if (latency_start < 0) begin
      latency_start = core_cycle + 1;
    end
    if (res_valid === 1'b1) begin
      if (latency_seen == BUFFERED_RESULTS) begin
        latency_cycles = core_cycle - latency_start - COLUMN_READS;
      end
      latency_seen++;
    end
  endfunction

  // Sampled at the falling edge, where every output of the core domain is
  // stable. res_ready for the next rising edge is set first.
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end

    drive_ready();
    probe_latency();

    // Core reset reaches the outputs through the 8-stage synchronizer
    if (core_low_edges > RELEASE_CORE_EDGES + 1 && res_valid !== 1'b0) begin
      fail("res_valid not low during core reset");
    end

    if (core_rst_n && core_high_edges > RELEASE_CORE_EDGES) begin
      if ($isunknown(res_valid)) begin
        fail("res_valid unknown after reset");
      end
      if (held && (res_valid !== 1'b1 || res_data !== held_data)) begin
        fail($sformatf("res_data changed from %h to %h while res_ready was low", held_data,
                       res_data));
      end
    end

    if (res_valid === 1'b1 && res_ready && reset_acted) begin
      take_result(res_data);
    end
    held      = (res_valid === 1'b1) && !res_ready && core_rst_n;
    held_data = res_data;
  end

  function automatic bit results_complete();
    for (int c = 0; c < CHANNELS; c++) begin
      if (exp_head[c] < exp_count[c] || extra_left[c] > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void arm_results();
    for (int c = 0; c < CHANNELS; c++) begin
      exp_count[c]  = setup[4 + c];
      exp_head[c]   = 0;
      extra_left[c] = 0;
      extra_gate[c] = 0;
    end
  endfunction

  function automatic int expected_total();
    int total = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      total += exp_count[c];
    end
    return total;
  endfunction

  task automatic wait_results(input real limit_ns);
    real stop_ns;
    stop_ns = $realtime + limit_ns;
    while (!results_complete() && $realtime < stop_ns) begin
      #200;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (exp_head[c] < exp_count[c] || extra_left[c] > 0) begin
        fail($sformatf("%s channel %0d: %0d of %0d results and %0d unchecked missing",
                       case_name, c, exp_head[c], exp_count[c], extra_left[c]));
      end
    end
  endtask

  // ==========================================================================
  // Port checks during resets
  // ==========================================================================
  int cfg_edges_core_low;

  always @(negedge cfg_clk) begin
    cfg_edges_core_low = core_rst_n ? 0 : cfg_edges_core_low + 1;
    if (cfg_edges_core_low > 4
        && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)) begin
      fail("AXI ready high during core reset");
    end
    if (!cfg_rst_n
        && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0
            || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) begin
      fail("AXI slave active during cfg reset");
    end
  end

  // ==========================================================================
  // res_ready control
  // ==========================================================================
  int ready_mode = READY_HIGH;
  int span_left;
  bit span_low;

  function automatic void drive_ready();
    case (ready_mode)
      READY_RANDOM: res_ready = 1'($urandom_range(1, 0));
      READY_SPANS: begin
        if (span_left == 0) begin
          span_low  = !span_low;
          span_left = span_low ? $urandom_range(2000, 1000) : $urandom_range(500, 200);
        end
        span_left--;
        res_ready = span_low ? 1'b0 : 1'($urandom_range(1, 0));
      end
      READY_LOW: res_ready = 1'b0;
      default:   res_ready = 1'b1;
    endcase
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // Inputs change and outputs are sampled at the falling edge of cfg_clk.
  // A transfer seen there (valid and ready both high) takes place at the
  // next rising edge, so valid is dropped only at the falling edge after it.
  bit wr_busy;
  bit rd_busy;

  // A positive skew sends data that many cycles after the address, a
  // negative one the address after the data.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data,
                           input int skew = 0);
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_done;
    int edge_count;

    while (wr_busy) @(negedge cfg_clk);
    wr_busy = 1'b1;
    @(negedge cfg_clk);

    axi_awaddr  = addr;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_awvalid = (skew >= 0);
    axi_wvalid  = (skew <= 0);
    aw_fire     = axi_awvalid && axi_awready === 1'b1;
    w_fire      = axi_wvalid && axi_wready === 1'b1;

    while (!b_done) begin
      @(negedge cfg_clk);
      edge_count++;
      if (aw_fire) begin
        aw_done     = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done     = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (axi_bvalid === 1'b1) begin
        if (!aw_done || !w_done) fail($sformatf("write %h: response before the request", addr));
        if (axi_bresp !== 2'b00) fail($sformatf("write %h: response %b", addr, axi_bresp));
        b_done = 1'b1;
      end
      if (!aw_done && !axi_awvalid && edge_count >= -skew) axi_awvalid = 1'b1;
      if (!w_done && !axi_wvalid && edge_count >= skew) axi_wvalid = 1'b1;
      aw_fire = axi_awvalid && axi_awready === 1'b1;
      w_fire  = axi_wvalid && axi_wready === 1'b1;
    end
    wr_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    bit ar_done;
    bit ar_fire;
    bit r_done;

    while (rd_busy) @(negedge cfg_clk);
    rd_busy = 1'b1;
    @(negedge cfg_clk);

    axi_araddr  = addr;
    axi_arvalid = 1'b1;
    ar_fire     = axi_arready === 1'b1;

    while (!r_done) begin
      @(negedge cfg_clk);
      if (ar_fire) begin
        ar_done     = 1'b1;
        axi_arvalid = 1'b0;
      end
      if (axi_rvalid === 1'b1) begin
        if (!ar_done) fail($sformatf("read %h: data before the address", addr));
        if (axi_rresp !== 2'b00) fail($sformatf("read %h: response %b", addr, axi_rresp));
        data   = axi_rdata;
        r_done = 1'b1;
      end
      ar_fire = axi_arvalid && axi_arready === 1'b1;
    end
    rd_busy = 1'b0;
  endtask

  // Write and read one register from the same cycle. Returns the read data
  // and whether the read was accepted before (-1), with (0) or after (1)
  // the write.
  task automatic axi_write_read(input logic [11:0] addr, input logic [31:0] data,
                                output logic [31:0] read_data, output int order);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_done;
    bit r_done;
    int edge_count;
    int write_edge;
    int read_edge;

    while (wr_busy || rd_busy) @(negedge cfg_clk);
    wr_busy = 1'b1;
    rd_busy = 1'b1;
    @(negedge cfg_clk);

    axi_awaddr  = addr;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_araddr  = addr;
    axi_arvalid = 1'b1;
    aw_fire     = axi_awready === 1'b1;
    w_fire      = axi_wready === 1'b1;
    ar_fire     = axi_arready === 1'b1;

    while (!b_done || !r_done) begin
      @(negedge cfg_clk);
      edge_count++;
      if (aw_fire) begin
        aw_done     = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done     = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (ar_fire) begin
        ar_done     = 1'b1;
        read_edge   = edge_count;
        axi_arvalid = 1'b0;
      end
      if (aw_done && w_done && write_edge == 0) write_edge = edge_count;
      if (axi_bvalid === 1'b1 && !b_done) begin
        if (axi_bresp !== 2'b00) fail("write response not OKAY");
        b_done = 1'b1;
      end
      if (axi_rvalid === 1'b1 && !r_done) begin
        if (axi_rresp !== 2'b00) fail("read response not OKAY");
        read_data = axi_rdata;
        r_done    = 1'b1;
      end
      aw_fire = axi_awvalid && axi_awready === 1'b1;
      w_fire  = axi_wvalid && axi_wready === 1'b1;
      ar_fire = axi_arvalid && axi_arready === 1'b1;
    end
    order = (read_edge < write_edge) ? -1 : (read_edge == write_edge) ? 0 : 1;
    wr_busy = 1'b0;
    rd_busy = 1'b0;
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    axi_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s (%h): read %h, expected %h", what, addr, value, expected));
    end
  endtask

  task automatic write_check(input logic [11:0] addr, input logic [31:0] data,
                             input logic [31:0] expected, input string what);
    axi_write(addr, data);
    check_read(addr, expected, what);
  endtask

  task automatic configure();
    write_check(ADDR_ALPHA, setup[0], setup[0] & MASK_ALPHA, "ALPHA");
    write_check(ADDR_ACCUM, setup[1], setup[1] & MASK_ACCUM, "ACCUM");
    write_check(ADDR_CTRL, setup[2], setup[2] & MASK_CTRL, "CTRL");
  endtask

  task automatic check_counters(input int pulses[CHANNELS], input int drops[CHANNELS]);
    for (int c = 0; c < CHANNELS; c++) begin
      if (pulses[c] >= 0) begin
        check_read(ADDR_PULSES + 12'(16 * c), 32'(pulses[c] & 16'hFFFF),
                   $sformatf("CH%0d_PULSES", c));
      end
      if (drops[c] >= 0) begin
        check_read(ADDR_DROPS + 12'(16 * c), 32'(drops[c] & 16'hFFFF),
                   $sformatf("CH%0d_DROPS", c));
      end
    end
  endtask

  task automatic check_case_counters();
    int pulses[CHANNELS];
    int drops[CHANNELS];
    for (int c = 0; c < CHANNELS; c++) begin
      pulses[c] = enabled(c) ? windows : 0;
      drops[c]  = 0;
    end
    check_counters(pulses, drops);
  endtask

  // ==========================================================================
  // Sample port drivers
  // ==========================================================================
  int sample_index [CHANNELS];
  int window_index [CHANNELS];
  bit in_filler    [CHANNELS];
  int clear_before [CHANNELS];
  int start_offset [CHANNELS] = '{0, 7, 14, 21};

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      smp_data[c]  = 32'd0;
      smp_valid[c] = 1'b0;
      smp_start[c] = 1'b0;
    end
  end

  // Valid samples without a start, until the port is out of reset
  task automatic stray_until_live(input int c);
    while (!port_live) begin
      smp_valid[c] = 1'b1;
      smp_start[c] = 1'b0;
      smp_data[c]  = 32'(c * 32'h0101_0101 + sample_index[c]);
      @(negedge smp_clk);
    end
    smp_valid[c] = 1'b0;
  endtask

  // Entered at a falling edge of smp_clk. A reset during the window cuts it:
  // the rest is replaced by stray samples until the port is live again.
  task automatic send_window(input int c, input int index, input int gaps,
                             input bit lone_start, input int length, output bit cut);
    int n;
    int gaps_left;
    bit lone_left;

    cut       = 1'b0;
    n         = 0;
    gaps_left = gaps;
    lone_left = lone_start;
    while (!port_live) @(negedge smp_clk);
    window_index[c] = index;

    while (n < length) begin
      if (!port_live) begin
        cut = 1'b1;
        stray_until_live(c);
        return;
      end
      if (n > 0 && gaps_left > 0 && $urandom_range(3, 0) == 0) begin
        smp_valid[c] = 1'b0;
        smp_start[c] = lone_left;
        smp_data[c]  = 32'hFFFF_0000;
        lone_left = 1'b0;
        gaps_left--;
      end else begin
        smp_valid[c] = 1'b1;
        smp_start[c] = (n == 0);
        smp_data[c]  = win_mem[c][(index % windows) * WINDOW + n];
        n++;
      end
      sample_index[c] = n;
      @(negedge smp_clk);
    end
    smp_valid[c] = 1'b0;
    smp_start[c] = 1'b0;
    if (!port_live) begin
      cut = 1'b1;
      stray_until_live(c);
    end
  endtask

  task automatic idle_edges(input int c, input int count, input int stray);
    for (int k = 0; k < count; k++) begin
      if (k >= 2 && k < 2 + stray) begin
        smp_valid[c] = 1'b1;
        smp_data[c]  = 32'h1234_0000 + 32'(k);
      end else begin
        smp_valid[c] = 1'b0;
      end
      @(negedge smp_clk);
    end
  endtask

  // CLEAR writers, one per channel, started from the feed
  bit clear_request [CHANNELS];

  for (genvar g = 0; g < CHANNELS; g++) begin : clear_writer
    initial begin
      forever begin
        wait (clear_request[g]);
        clear_request[g] = 1'b0;
        #300;
        axi_write(ADDR_CLEAR, 32'(1 << g));
      end
    end
  end

  // Rated feed. Starts alternate between rated_interval and one cycle more,
  // which averages slightly slower than one slot, so windows wait for their
  // slot but are never dropped.
  int rated_interval;

  initial begin
    #0.1;
    rated_interval = int'($ceil(SLOT_CYCLES * period_ns / 10.0 - 0.5));
  end

  // One channel's windows first .. first+count-1
  task automatic feed_channel(input int c, input int first, input int count,
                              input int style, input bit resend, input bit aligned = 1'b0);
    bit cut;
    int interval;
    int stray;

    if (!aligned) @(negedge smp_clk);
    repeat (start_offset[c]) @(negedge smp_clk);
    if (clear_before[c] == first && enabled(c)) begin
      axi_write(ADDR_CLEAR, 32'(1 << c));
    end

    for (int i = first; i < first + count; i++) begin
      case (style)
        FEED_BURST: interval = BURST_INTERVAL;
        default:    interval = rated_interval + (i % 2);
      endcase
      if (style == FEED_LONG && (i == 0 || i == 1 || i == windows / 2 || i == windows - 2)) begin
        interval = LONG_INTERVAL;
      end

      // The first window of CPI k comes 3k smp_clk cycles late. This moves its
      // gate writes against the column reads of the CPI before, so the
      // corner-turn write queue fills from a different entry at every CPI.
      if (style == FEED_SHIFT && i % 64 == 63) begin
        interval += 3 * (i / 64 + 1);
      end

      // Aborted partial window, restarted by the real one
      if (style == FEED_ROUGH && i % 4 == 1) begin
        send_window(c, i + 17, 0, 1'b0, 5 + (i % 23), cut);
      end

      send_window(c, i, (style == FEED_ROUGH && i % 3 == 0) ? 12 : 0,
                  style == FEED_ROUGH && i % 5 == 0, WINDOW, cut);
      while (cut && resend) begin
        send_window(c, i, 0, 1'b0, WINDOW, cut);
      end

      if (i + 1 < first + count && clear_before[c] == i + 1 && enabled(c)) begin
        clear_request[c] = 1'b1;
      end
      stray = 0;
      if (style == FEED_ROUGH && i % 4 == 2) stray = 3;
      if (style == FEED_ROUGH && i % 4 == 3) stray = LONG_STRAY;
      idle_edges(c, interval - WINDOW, stray);
    end
  endtask

  task automatic feed_case(input int style, input bit resend);
    for (int c = 0; c < CHANNELS; c++) begin
      clear_before[c] = setup[8 + c];
    end
    fork
      feed_channel(0, 0, windows, style, resend);
      feed_channel(1, 0, windows, style, resend);
      feed_channel(2, 0, windows, style, resend);
      feed_channel(3, 0, windows, style, resend);
    join
  endtask

  // Rated windows until filler_on drops or a reset cuts one
  bit filler_on;

  task automatic filler_channel(input int c);
    bit cut;
    int index = 0;
    in_filler[c] = 1'b1;
    while (filler_on && !cut) begin
      send_window(c, index, 0, 1'b0, WINDOW, cut);
      for (int k = 0; k < rated_interval + (index % 2) - WINDOW && !cut; k++) begin
        if (!port_live) begin
          stray_until_live(c);
          cut = 1'b1;
        end else begin
          smp_valid[c] = 1'b0;
          @(negedge smp_clk);
        end
      end
      index++;
    end
    in_filler[c] = 1'b0;
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        for (int c = 0; c < CHANNELS; c++) begin
          $display("channel %0d: window %0d sample %0d, results %0d of %0d", c,
                   window_index[c], sample_index[c], exp_head[c], exp_count[c]);
        end
        fail($sformatf("watchdog at %0.0f ns", deadline_ns));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Common sequences
  // ==========================================================================
  task automatic reset_all();
    if (!reset_acted) $assertoff;
    #1.1;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    smp_rst_n  = 1'b0;
    repeat (20) @(posedge core_clk);
    reset_acted = 1'b1;
    $asserton;
    #1.3;
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    smp_rst_n  = 1'b1;
    while (!port_live) @(negedge smp_clk);
    repeat (4) @(posedge cfg_clk);
    for (int c = 0; c < CHANNELS; c++) begin
      exp_count[c]    = 0;
      exp_head[c]     = 0;
      extra_left[c]   = 0;
      clear_before[c] = int'(NONE);
    end
    results_total = 0;
  endtask

  // Resets fall lead_ns before a rising edge of cfg_clk, which is also one
  // of core_clk. smp_clk keeps its own phase.
  task automatic assert_resets(input real lead_ns, input bit core, input bit cfg, input bit smp);
    @(posedge cfg_clk);
    #(2.0 * period_ns - lead_ns);
    if (core) core_rst_n = 1'b0;
    if (cfg)  cfg_rst_n  = 1'b0;
    if (smp)  smp_rst_n  = 1'b0;
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic check_status(input logic [31:0] expected);
    check_read(ADDR_STATUS, expected, "STATUS");
  endtask

  // Settings change at the first result of the lowest enabled channel
  int settings_channel = -1;

  task automatic watch_settings();
    settings_channel = -1;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (enabled(c)) settings_channel = c;
    end
    if (setup[12] == NONE) settings_channel = -1;
  endtask

  initial begin
    forever begin
      wait (settings_channel >= 0 && exp_head[settings_channel] > 0);
      settings_channel = -1;
      axi_write(ADDR_ACCUM, setup[12]);
      $display("[%0t] ACCUM set to %h", $time, setup[12]);
    end
  end

  task automatic run_case(input string name, input int style = FEED_RATED,
                          input real drain_ns = 200000.0);
    load_case(name);
    configure();
    arm_results();
    watch_settings();
    feed_case(style, 1'b0);
    $display("[%0t] case %s sent, %0d results so far", $time, name, results_total);
    wait_results(drain_ns);
    quiet(2000);
    check_case_counters();
    check_status(32'd0);
    $display("[%0t] case %s done, %0d results", $time, name, results_total);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic run_workload();
    logic [31:0] value;
    int          largest;

    deadline_ns = run_limit(128);
    reset_all();

    // res_ready stays low until the result path is full, then stays high
    ready_mode    = READY_LOW;
    latency_armed = 1'b0;
    latency_start = -1;
    latency_seen  = 0;
    fork
      run_case("workload");
      begin
        wait (res_valid === 1'b1);
        quiet(10 * COLUMN_READS);
        if (results_total != 0) fail("result sent while res_ready was low");
        @(negedge core_clk);
        latency_armed = 1'b1;
        ready_mode    = READY_HIGH;
      end

      // A CPI count 128 higher, written after every channel has begun its
      // period, must not act before the next period
      begin
        wait (window_index[0] == 100);
        axi_write(ADDR_ACCUM, setup[1] ^ 32'h80);
      end
    join
    latency_armed = 1'b0;

    $display("FIGURE result_latency_cycles %0d", latency_cycles);
    if (latency_seen <= BUFFERED_RESULTS) begin
      fail($sformatf("only %0d results after res_ready rose, no latency measured", latency_seen));
    end else if (latency_cycles < 0) begin
      fail($sformatf("result %0d came %0d cycles after res_ready rose, before its column was read",
                     BUFFERED_RESULTS + 1, latency_cycles + COLUMN_READS));
    end else if (latency_cycles > LATENCY_LIMIT) begin
      fail($sformatf("result latency at most %0d cycles, above %0d", latency_cycles,
                     LATENCY_LIMIT));
    end

    // Windows of the rated feed often wait, so each channel records exactly
    // one slot
    largest = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      axi_read(ADDR_INTERVAL + 12'(16 * c), value);
      $display("CH%0d_INTERVAL %0d", c, value);
      if (value > largest) largest = value;
      if (value != SLOT_CYCLES) begin
        fail($sformatf("CH%0d_INTERVAL %0d, expected %0d", c, value, SLOT_CYCLES));
      end
    end
    $display("FIGURE pulse_interval_cycles %0d", largest);
    check_read(ADDR_RESULTS, 32'(results_total & 16'hFFFF), "RESULTS");
    check_read(ADDR_ACCUM, (setup[1] ^ 32'h80) & MASK_ACCUM, "ACCUM");
  endtask

  task automatic run_reset_core();
    int  checked;
    int  pulses[CHANNELS];
    int  drops[CHANNELS];
    bit  fed[CHANNELS];
    real fall_time;
    logic [31:0] value;

    deadline_ns = run_limit(140);
    reset_all();
    load_case("reset_a");
    load_setup("reset_b", next_setup);
    configure();
    arm_results();
    filler_on = 1'b1;

    fork
      // Channels: reset_a, filler through the reset, then reset_b
      begin
        fork
          begin
            feed_channel(0, 0, windows, FEED_RATED, 1'b0);
            fed[0] = 1'b1;
            filler_channel(0);
            feed_channel(0, 0, windows, FEED_RATED, 1'b0, 1'b1);
          end
          begin
            feed_channel(1, 0, windows, FEED_RATED, 1'b0);
            fed[1] = 1'b1;
            filler_channel(1);
            feed_channel(1, 0, windows, FEED_RATED, 1'b0, 1'b1);
          end
          begin
            feed_channel(2, 0, windows, FEED_RATED, 1'b0);
            fed[2] = 1'b1;
            filler_channel(2);
            feed_channel(2, 0, windows, FEED_RATED, 1'b0, 1'b1);
          end
          begin
            feed_channel(3, 0, windows, FEED_RATED, 1'b0);
            fed[3] = 1'b1;
            filler_channel(3);
            feed_channel(3, 0, windows, FEED_RATED, 1'b0, 1'b1);
          end
        join
      end

      // Reset control
      begin
        wait (fed[0] && fed[1] && fed[2] && fed[3]);
        #2000;
        axi_write(ADDR_ALPHA, next_setup[0]);
        axi_write(ADDR_CTRL, next_setup[2]);

        wait (results_total >= expected_total() / 3);
        wait (in_filler[0] && sample_index[0] == 20);
        #1.7;
        core_rst_n = 1'b0;
        fall_time  = $realtime;
        filler_on  = 1'b0;
        $display("[%0t] core_rst_n asserted after %0d results", $time, results_total);

        // Write held off by the reset, accepted after release
        repeat (6) @(posedge cfg_clk);
        fork
          axi_write(ADDR_ACCUM, next_setup[1]);
        join_none

        repeat (RELEASE_CORE_EDGES + 2) @(posedge core_clk);
        checked = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          checked += exp_head[c];
          exp_count[c] = exp_head[c];
        end
        if (checked == 0) fail("no reset_a result arrived before the core reset");

        load_case("reset_b");
        repeat (30) @(posedge core_clk);
        @(posedge cfg_clk);
        #0.5;
        core_rst_n = 1'b1;
        axi_read(ADDR_ID, value);
        if (value !== ID_VALUE) fail($sformatf("ID after core reset: %h", value));
        while (wr_busy) @(negedge cfg_clk);
        check_read(ADDR_ACCUM, next_setup[1] & MASK_ACCUM, "ACCUM written during core reset");
        arm_results();
        $display("[%0t] core reset %0.1f ns long, %0d reset_a results checked", $time,
                 release_time - fall_time, checked);
      end
    join

    wait_results(200000.0);
    quiet(2000);
    for (int c = 0; c < CHANNELS; c++) begin
      pulses[c] = enabled(c) ? 64 : 0;
      drops[c]  = 0;
    end
    check_counters(pulses, drops);
    check_status(32'd0);
  endtask

  task automatic run_reset_cfg();
    int          results_before;
    int          pulses[CHANNELS];
    int          drops[CHANNELS];
    logic [31:0] value;

    deadline_ns = run_limit(140);
    reset_all();
    load_case("reset_a");
    configure();
    arm_results();
    feed_case(FEED_RATED, 1'b0);

    // Every channel has taken its period settings at its first column
    for (int c = 0; c < CHANNELS; c++) begin
      if (exp_count[c] > 0) wait (exp_head[c] > 0);
    end
    #3.1;
    cfg_rst_n = 1'b0;
    results_before = results_total;
    filler_on = 1'b1;
    #50;
    @(negedge smp_clk);
    fork
      filler_channel(0);
      filler_channel(1);
      filler_channel(2);
      filler_channel(3);
      begin
        #1500;
        @(posedge cfg_clk);
        #0.5;
        cfg_rst_n = 1'b1;
        axi_read(ADDR_CTRL, value);
        if (value !== 32'd0) fail($sformatf("CTRL after cfg reset: %h", value));
        check_read(ADDR_ALPHA, 32'd3, "ALPHA after cfg reset");
        check_read(ADDR_ACCUM, 32'd1, "ACCUM after cfg reset");
        check_read(ADDR_ID, ID_VALUE, "ID after cfg reset");
        check_read(ADDR_STATUS, 32'd0, "STATUS after cfg reset");
        if (results_total == results_before) fail("no result arrived during the cfg reset");
        filler_on = 1'b0;
      end
    join

    // Filler windows met disabled channels and were ignored
    wait_results(200000.0);
    quiet(500);
    for (int c = 0; c < CHANNELS; c++) begin
      pulses[c] = enabled(c) ? 64 : 0;
      drops[c]  = 0;
    end
    check_counters(pulses, drops);

    load_case("reset_b");
    configure();
    axi_write(ADDR_CLEAR, setup[2] & MASK_CTRL);
    arm_results();
    feed_case(FEED_RATED, 1'b0);
    wait_results(200000.0);
    quiet(2000);
    for (int c = 0; c < CHANNELS; c++) begin
      pulses[c] = enabled(c) ? 128 : 0;
    end
    check_counters(pulses, drops);
    check_status(32'd0);
  endtask

  task automatic run_reset_smp();
    real fall_time;
    deadline_ns = run_limit(64);
    reset_all();
    load_case("short");
    configure();
    arm_results();
    fork
      feed_case(FEED_RATED, 1'b1);
      begin
        // Three samples short of the end, so that samples taken during the
        // reset would complete the window before the FIFO read side resets
        wait (window_index[0] == 30 && sample_index[0] == 46);
        #2.9;
        smp_rst_n = 1'b0;
        fall_time = $realtime;
        repeat (8) @(posedge smp_clk);
        #4.1;
        smp_rst_n = 1'b1;
        $display("[%0t] smp_rst_n held %0.1f ns in window 30", $time, $realtime - fall_time);
      end
    join
    wait_results(200000.0);
    quiet(2000);
    check_case_counters();
    check_status(32'd0);
  endtask

  task automatic run_backpressure();
    bit          fed[CHANNELS];
    int          pulses[CHANNELS];
    int          drops[CHANNELS];
    logic [31:0] value;

    deadline_ns = run_limit(180);
    reset_all();
    load_case("burst");
    if (setup[1][7:0] > 1) fail("case burst must report every CPI");
    configure();
    arm_results();
    extra_left[0] = GATES;
    extra_left[3] = GATES;

    // Channels 0 and 3 go on for two more CPIs while no result can leave, so
    // neither of their buffers is released and their third CPIs are
    // discarded, at different cycles.
    fork
      begin
        feed_channel(0, 0, windows, FEED_RATED, 1'b0);
        fed[0] = 1'b1;
        feed_channel(0, windows, windows + 2, FEED_RATED, 1'b0);
      end
      begin
        feed_channel(1, 0, windows, FEED_RATED, 1'b0);
        fed[1] = 1'b1;
      end
      begin
        feed_channel(2, 0, windows, FEED_RATED, 1'b0);
        fed[2] = 1'b1;
      end
      begin
        feed_channel(3, 0, windows, FEED_RATED, 1'b0);
        fed[3] = 1'b1;
        feed_channel(3, windows, windows + 2, FEED_RATED, 1'b0);
      end
      begin
        wait (fed[0] && fed[1] && fed[2] && fed[3]);
        if (results_total != 0) fail("result before the first CPI was complete");
        ready_mode = READY_LOW;
      end
    join
    #3000;
    axi_read(ADDR_STATUS, value);
    if (value[7:4] !== 4'b1001 || value[11:8] !== 4'd0 || value[3:0] !== 4'd0) begin
      fail($sformatf("STATUS %h after back-pressure, expected overruns of channels 0 and 3",
                     value));
    end
    $display("[%0t] STATUS %h with %0d results sent", $time, value, results_total);

    ready_mode = READY_SPANS;
    wait_results(400000.0);
    ready_mode = READY_RANDOM;
    quiet(2000);
    ready_mode = READY_HIGH;

    for (int c = 0; c < CHANNELS; c++) begin
      pulses[c] = (c == 0 || c == 3) ? -1 : windows;
      drops[c]  = 0;
    end
    check_counters(pulses, drops);
    axi_write(ADDR_STATUS, 32'h0000_00F0);
    check_status(32'd0);
  endtask

  task automatic run_overload();
    int          pulses[CHANNELS];
    int          drops[CHANNELS];
    logic [31:0] value;
    logic [31:0] counted;

    deadline_ns = run_limit(72);
    reset_all();
    load_case("short");
    configure();
    arm_results();
    feed_case(FEED_ROUGH, 1'b0);
    wait_results(200000.0);
    quiet(1000);
    check_case_counters();
    check_status(32'd0);

    // Windows far above the rated rate, results not compared
    fork
      feed_channel(0, 0, 8, FEED_BURST, 1'b0);
      feed_channel(1, 0, 8, FEED_BURST, 1'b0);
      feed_channel(2, 0, 8, FEED_BURST, 1'b0);
      feed_channel(3, 0, 8, FEED_BURST, 1'b0);
    join
    quiet(1000);
    check_status(32'h0000_000F);
    for (int c = 0; c < CHANNELS; c++) begin
      axi_read(ADDR_DROPS + 12'(16 * c), value);
      axi_read(ADDR_PULSES + 12'(16 * c), counted);
      $display("CH%0d pulses %0d drops %0d", c, counted, value);
      if (value == 0) fail($sformatf("channel %0d dropped no window", c));
      if (counted + value != windows + 8) begin
        fail($sformatf("channel %0d: %0d pulses and %0d drops for %0d windows", c, counted,
                       value, windows + 8));
      end
    end
    axi_write(ADDR_STATUS, 32'h0000_0005);
    check_status(32'h0000_000A);
    axi_write(ADDR_STATUS, 32'h0000_000A);
    check_status(32'd0);
    quiet(5000);
  endtask

  task automatic run_two(input string first, input string second, input int style = FEED_RATED);
    deadline_ns = run_limit(300);
    reset_all();
    run_case(first);
    reset_all();
    run_case(second, style);
  endtask

  task automatic run_axi();
    logic [31:0] value;
    logic [31:0] counted;
    int          order;
    logic [11:0] unmapped[6] = '{12'h01C, 12'h02C, 12'h05C, 12'h060, 12'h400, 12'hFFC};

    deadline_ns = 100000.0;
    reset_all();
    fill_pattern();
    setup[2] = 32'd0;

    // Reset values
    check_read(ADDR_ID, ID_VALUE, "ID");
    check_read(ADDR_CTRL, 32'd0, "CTRL");
    check_read(ADDR_ALPHA, 32'd3, "ALPHA");
    check_read(ADDR_ACCUM, 32'd1, "ACCUM");
    check_read(ADDR_STATUS, 32'd0, "STATUS");
    check_read(ADDR_RESULTS, 32'd0, "RESULTS");
    for (int c = 0; c < CHANNELS; c++) begin
      check_read(ADDR_PULSES + 12'(16 * c), 32'd0, "PULSES");
      check_read(ADDR_DROPS + 12'(16 * c), 32'd0, "DROPS");
      check_read(ADDR_INTERVAL + 12'(16 * c), 32'd0, "INTERVAL");
    end

    // Read and write registers
    write_check(ADDR_CTRL, 32'h0000_0005, 32'h0000_0005, "CTRL");
    write_check(ADDR_CTRL, 32'hFFFF_FFFF, MASK_CTRL, "CTRL");
    write_check(ADDR_CTRL, 32'd0, 32'd0, "CTRL");
    write_check(ADDR_ALPHA, 32'hFFFF_FFFF, MASK_ALPHA, "ALPHA");
    write_check(ADDR_ALPHA, 32'hFFFF_FFF8, 32'd0, "ALPHA");
    write_check(ADDR_ACCUM, 32'hFFFF_FFFF, MASK_ACCUM, "ACCUM");
    write_check(ADDR_ACCUM, 32'h0002_0602, 32'h0002_0602, "ACCUM");

    // Read-only and unmapped addresses
    write_check(ADDR_ID, 32'd0, ID_VALUE, "ID after a write");
    write_check(ADDR_RESULTS, 32'hFFFF_FFFF, 32'd0, "RESULTS after a write");
    write_check(ADDR_PULSES, 32'hFFFF_FFFF, 32'd0, "CH0_PULSES after a write");
    foreach (unmapped[i]) begin
      write_check(unmapped[i], 32'hFFFF_FFFF, 32'd0, "unmapped");
    end

    // Read and write of one register in the same cycle
    axi_write(ADDR_ALPHA, 32'd3);
    axi_write_read(ADDR_ALPHA, 32'd5, value, order);
    if (order < 0) begin
      $display("[%0t] ALPHA read accepted before the write", $time);
    end else if (order == 0) begin
      $display("[%0t] ALPHA read accepted with the write", $time);
    end else begin
      $display("[%0t] ALPHA read accepted after the write", $time);
    end
    if (order <= 0 ? value !== 32'd3 : (value !== 32'd3 && value !== 32'd5)) begin
      fail($sformatf("ALPHA read with a write returned %h (order %0d)", value, order));
    end
    check_read(ADDR_ALPHA, 32'd5, "ALPHA after write and read");
    axi_write_read(ADDR_ACCUM, 32'h0001_0101, value, order);
    if (order <= 0 ? value !== 32'h0002_0602
                   : (value !== 32'h0002_0602 && value !== 32'h0001_0101)) begin
      fail($sformatf("ACCUM read with a write returned %h (order %0d)", value, order));
    end
    check_read(ADDR_ACCUM, 32'h0001_0101, "ACCUM after write and read");

    // Address and data in different cycles
    axi_write(ADDR_ALPHA, 32'd6, 3);
    check_read(ADDR_ALPHA, 32'd6, "ALPHA with data after address");
    axi_write(ADDR_ALPHA, 32'd2, -3);
    check_read(ADDR_ALPHA, 32'd2, "ALPHA with address after data");
    axi_write(ADDR_ACCUM, 32'd1, 1);
    axi_write(ADDR_ALPHA, 32'd3, -1);

    // Drops on every channel, each event at its own core_clk phase
    write_check(ADDR_CTRL, 32'h0000_000F, 32'h0000_000F, "CTRL");
    setup[2] = 32'h0000_000F;
    start_offset = '{0, 1, 2, 3};
    fork
      feed_channel(0, 0, 6, FEED_BURST, 1'b0);
      feed_channel(1, 0, 6, FEED_BURST, 1'b0);
      feed_channel(2, 0, 6, FEED_BURST, 1'b0);
      feed_channel(3, 0, 6, FEED_BURST, 1'b0);
    join
    quiet(1000);
    write_check(ADDR_CTRL, 32'd0, 32'd0, "CTRL");
    check_status(32'h0000_000F);
    for (int c = 0; c < CHANNELS; c++) begin
      axi_read(ADDR_DROPS + 12'(16 * c), value);
      axi_read(ADDR_PULSES + 12'(16 * c), counted);
      if (value == 0 || counted + value != 6) begin
        fail($sformatf("channel %0d: %0d pulses and %0d drops for 6 windows", c, counted,
                       value));
      end
    end

    // Write 1 to clear
    axi_write(ADDR_STATUS, 32'd0);
    check_status(32'h0000_000F);
    axi_write(ADDR_STATUS, 32'h0000_0009);
    check_status(32'h0000_0006);
    axi_write(ADDR_STATUS, 32'hFFFF_FFF6);
    check_status(32'd0);
    quiet(200);
    check_status(32'd0);

    // CLEAR is a command and leaves no state
    axi_write(ADDR_CLEAR, 32'h0000_000F);
    check_read(ADDR_CTRL, 32'd0, "CTRL after CLEAR");
    check_read(ADDR_RESULTS, 32'd0, "RESULTS");
    quiet(200);
  endtask

  // ==========================================================================
  // Phase: channels out of step
  // ==========================================================================
  // Each step of order.hex holds a channel, its first window counted in
  // windows of the first step's channel, its window count and its ACCUM value.
  // The value is written 12 windows before the step's first CPI is full, so
  // every period start falls well between two writes.
  localparam int STEPS_MAX  = 4;
  localparam int ACCUM_LEAD = 12;

  logic [31:0] order [4 * STEPS_MAX + 1];
  int          steps;
  logic [31:0] step_enable;

  task automatic load_order(input string name);
    string path;
    path = {"tests/cases/", name, "/order.hex"};
    for (int i = 0; i <= 4 * STEPS_MAX; i++) begin
      order[i] = UNLOADED;
    end
    if (!file_exists(path)) begin
      fail({"missing file ", path});
      finish_run();
    end
    $readmemh(path, order);
    steps = 0;
    while (steps < STEPS_MAX && order[4 * steps + 3] !== UNLOADED) begin
      steps++;
    end
    if (steps == 0 || order[4 * steps] !== UNLOADED || order[1] != 0) begin
      fail($sformatf("%s holds no whole steps from window 0", path));
      finish_run();
    end
    for (int k = 0; k < steps; k++) begin
      if (order[4 * k] >= CHANNELS || order[4 * k + 2] > windows || !enabled(order[4 * k])) begin
        fail($sformatf("%s step %0d names channel %0d with %0d windows", path, k, order[4 * k],
                       order[4 * k + 2]));
        finish_run();
      end
    end
  endtask

  task automatic out_of_step_channel(input int k);
    int first;
    int c;
    int start;
    int count;
    first = order[0];
    c     = order[4 * k];
    start = order[4 * k + 1];
    count = order[4 * k + 2];
    fork
      begin
        if (start > 0) wait (window_index[first] == start);
        step_enable = step_enable | (32'd1 << c);
        axi_write(ADDR_CTRL, step_enable);
        feed_channel(c, 0, count, FEED_RATED, 1'b0);
      end
      begin
        wait (window_index[first] == start + 64 - ACCUM_LEAD);
        axi_write(ADDR_ACCUM, order[4 * k + 3]);
        $display("[%0t] channel %0d: ACCUM set to %h", $time, c, order[4 * k + 3]);
      end
    join
  endtask

  task automatic run_out_of_step();
    int pulses[CHANNELS];
    int drops[CHANNELS];
    int last;

    reset_all();
    for (int c = 0; c < CHANNELS; c++) begin
      pulses[c] = 0;
      drops[c]  = 0;
    end
    load_case("out_of_step");
    load_order("out_of_step");
    last = 0;
    for (int k = 0; k < steps; k++) begin
      if (order[4 * k + 1] + order[4 * k + 2] > last) last = order[4 * k + 1] + order[4 * k + 2];
      pulses[order[4 * k]] += order[4 * k + 2];
    end
    deadline_ns = $realtime + run_limit(last);

    write_check(ADDR_ALPHA, setup[0], setup[0] & MASK_ALPHA, "ALPHA");
    step_enable = 32'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      window_index[c] = -1;
      clear_before[c] = int'(NONE);
    end
    arm_results();
    fork
      if (steps > 0) out_of_step_channel(0);
      if (steps > 1) out_of_step_channel(1);
      if (steps > 2) out_of_step_channel(2);
      if (steps > 3) out_of_step_channel(3);
    join
    $display("[%0t] case out_of_step sent, %0d results so far", $time, results_total);
    wait_results(200000.0);
    quiet(2000);
    check_counters(pulses, drops);
    check_status(32'd0);
  endtask

  // ==========================================================================
  // Phase: pulse count past 511
  // ==========================================================================
  // The enabled channels go on from the windows of the case before without a
  // core reset, and 4 windows past the case take the count beyond 512.
  localparam int COUNT_EXTRA = 4;

  task automatic run_pulse_count();
    int pulses[CHANNELS];
    int drops[CHANNELS];

    for (int c = 0; c < CHANNELS; c++) begin
      pulses[c] = enabled(c) ? windows : 0;
      drops[c]  = 0;
    end
    load_case("pulse_count");
    for (int c = 0; c < CHANNELS; c++) begin
      if (enabled(c)) pulses[c] += windows + COUNT_EXTRA;
      clear_before[c] = int'(NONE);
    end
    deadline_ns = $realtime + run_limit(windows + COUNT_EXTRA);

    configure();
    arm_results();
    fork
      if (enabled(0)) feed_channel(0, 0, windows + COUNT_EXTRA, FEED_RATED, 1'b0);
      if (enabled(1)) feed_channel(1, 0, windows + COUNT_EXTRA, FEED_RATED, 1'b0);
      if (enabled(2)) feed_channel(2, 0, windows + COUNT_EXTRA, FEED_RATED, 1'b0);
      if (enabled(3)) feed_channel(3, 0, windows + COUNT_EXTRA, FEED_RATED, 1'b0);
    join
    $display("[%0t] case pulse_count sent, %0d results so far", $time, results_total);
    wait_results(200000.0);
    quiet(2000);
    check_counters(pulses, drops);
    check_status(32'd0);
  endtask

  // ==========================================================================
  // Phase: steady pulse trains
  // ==========================================================================
  // Follows run first_pulse, and runs alone as +test=steady.
  // Identical windows after a reset or a clear must give identical gates in
  // every pulse of a CPI, the first pulse included, so the peak sideband of
  // every gate is 0. Case steady_a runs at ALPHA 3 after a reset; case
  // steady_b follows without a reset, after a CLEAR of every channel, with
  // ALPHA 0 and pulses at other delays. Case steady_c follows in the same
  // way at ALPHA 5, with windows in which other lags tie lag 8 exactly, so
  // a wrong winner of the tie shows in the gates. Besides comparing the
  // results with the model's, the run checks on its own that each result's
  // peak sideband power is 0 or at least 85 dB below its zero-Doppler power.
  localparam real STEADY_MIN_DB = 85.0;

  bit steady_on;
  int steady_checked;

  // res_ready is always high in this run, so every result seen at a falling
  // edge with res_valid high is taken at the next rising edge.
  always @(negedge core_clk) begin
    if (steady_on && core_rst_n && res_valid === 1'b1 && res_ready === 1'b1) begin
      steady_result(res_data);
    end
  end

  function automatic void steady_result(input logic [63:0] word);
    real zero_doppler;
    real sideband;
    zero_doppler = real'(word[51:26]);
    sideband     = real'(word[25:0]);
    steady_checked++;
    if (sideband > 0.0
        && (zero_doppler == 0.0 || 10.0 * $log10(zero_doppler / sideband) < STEADY_MIN_DB)) begin
      fail($sformatf("%s channel %0d gate %0d: sideband %0.0f against zero-Doppler %0.0f", case_name,
                     word[63:62], word[61:58], sideband, zero_doppler));
    end
  endfunction

  task automatic run_steady();
    int pulses[CHANNELS];
    int drops[CHANNELS];

    deadline_ns = $realtime + run_limit(3 * 64);
    reset_all();
    ready_mode     = READY_HIGH;
    steady_on      = 1'b1;
    steady_checked = 0;
    run_case("steady_a");

    // The second case goes on without a reset, so the pulse counts add up.
    // Its first windows are first pulses through the CLEAR.
    axi_write(ADDR_CLEAR, 32'h0000_000F);
    load_case("steady_b");
    configure();
    arm_results();
    watch_settings();
    feed_case(FEED_RATED, 1'b0);
    $display("[%0t] case steady_b sent, %0d results so far", $time, results_total);
    wait_results(200000.0);
    quiet(2000);
    for (int c = 0; c < CHANNELS; c++) begin
      pulses[c] = enabled(c) ? 2 * windows : 0;
      drops[c]  = 0;
    end
    check_counters(pulses, drops);
    check_status(32'd0);

    // Third case, with lag 8 tied exactly by other lags
    axi_write(ADDR_CLEAR, 32'h0000_000F);
    load_case("steady_c");
    configure();
    arm_results();
    watch_settings();
    feed_case(FEED_RATED, 1'b0);
    $display("[%0t] case steady_c sent, %0d results so far", $time, results_total);
    wait_results(200000.0);
    quiet(2000);
    for (int c = 0; c < CHANNELS; c++) begin
      pulses[c] = enabled(c) ? 3 * windows : 0;
      drops[c]  = 0;
    end
    check_counters(pulses, drops);
    check_status(32'd0);
    steady_on = 1'b0;
    if (steady_checked != 3 * CHANNELS * GATES) begin
      fail($sformatf("steady: %0d results checked for their sidebands, expected %0d", steady_checked,
                     3 * CHANNELS * GATES));
    end
    $display("[%0t] steady: %0d results, every peak sideband 0 or at least %0.0f dB below zero-Doppler",
             $time, steady_checked, STEADY_MIN_DB);
  endtask

  // ==========================================================================
  // Phase: block reset between clock edges
  // ==========================================================================
  // core_rst_n and smp_rst_n fall together a fraction of a cycle before a
  // rising edge of cfg_clk while the AXI master keeps issuing requests, the
  // first time with a result waiting. An output may change only at a rising
  // edge of its own clock, and no request may be taken from the 4th cfg_clk
  // edge after the fall to the 6th after the release, which bracket the core
  // reset.
  localparam real BLOCK_LEADS [3]    = '{0.3, 1.6, 3.0};
  localparam int  BLOCK_HOLD_CYCLES  = 24;
  localparam int  BLOCK_FALL_EDGES   = 4;
  localparam int  BLOCK_RISE_EDGES   = 6;
  localparam int  BLOCK_MASTER_TAIL  = 20;
  localparam int  BLOCK_RESPONSE_MAX = 4;

  real cfg_rise_ns  = -1.0;
  real core_rise_ns = -1.0;
  bit  edge_watch = 1'b0;
  real block_lead = 0.0;

  always @(posedge cfg_clk) begin
    cfg_rise_ns = $realtime;
  end

  always @(posedge core_clk) begin
    core_rise_ns = $realtime;
  end

  // Output changes away from their clock edge
  always @(axi_awready or axi_wready or axi_arready or axi_bvalid or axi_rvalid or axi_rdata) begin
    if (edge_watch && $realtime - cfg_rise_ns > 0.001) begin
      fail($sformatf("AXI output changed %0.3f ns after a cfg_clk edge (reset lead %0.1f ns)",
                     $realtime - cfg_rise_ns, block_lead));
    end
  end

  always @(res_valid or res_data) begin
    if (edge_watch && $realtime - core_rise_ns > 0.001) begin
      fail($sformatf("result port changed %0.3f ns after a core_clk edge (reset lead %0.1f ns)",
                     $realtime - core_rise_ns, block_lead));
    end
  end

  // Master that issues a write of ALPHA and a read of ID again as soon as the
  // previous one is answered. It drives at the falling edge of cfg_clk and
  // samples 0.1 ns before the rising edge, which is what the slave takes.
  bit          block_master_on  = 1'b0;
  bit          block_released   = 1'b0;
  int          block_low_edges  = 0;
  int          block_high_edges = 0;
  logic [31:0] block_alpha      = 32'd3;

  task automatic block_master();
    bit          aw_taken;
    bit          w_taken;
    bit          ar_taken;
    bit          aw_done;
    bit          w_done;
    int          write_age;
    int          read_age;
    int          writes;
    int          reads;
    logic [31:0] alpha_sent;

    while (wr_busy || rd_busy) @(negedge cfg_clk);
    wr_busy   = 1'b1;
    rd_busy   = 1'b1;
    write_age = -1;
    read_age  = -1;

    // First requests for the edge that follows the reset's fall
    @(posedge cfg_clk);
    @(negedge cfg_clk);

    while (block_master_on || write_age >= 0 || read_age >= 0) begin
      if (block_master_on && write_age < 0 && !axi_awvalid && !axi_wvalid) begin
        alpha_sent  = 32'((writes + 5) % 8);
        axi_awaddr  = ADDR_ALPHA;
        axi_wdata   = alpha_sent;
        axi_wstrb   = 4'hF;
        axi_awvalid = 1'b1;
        axi_wvalid  = 1'b1;
        aw_done     = 1'b0;
        w_done      = 1'b0;
      end
      if (block_master_on && read_age < 0 && !axi_arvalid) begin
        axi_araddr  = ADDR_ID;
        axi_arvalid = 1'b1;
      end

      // Just before the rising edge
      #(period_ns - 0.1);
      if (block_released) begin
        block_high_edges++;
      end else if (!core_rst_n) begin
        block_low_edges++;
      end
      aw_taken = axi_awvalid && axi_awready === 1'b1;
      w_taken  = axi_wvalid && axi_wready === 1'b1;
      ar_taken = axi_arvalid && axi_arready === 1'b1;
      if ((aw_taken || w_taken || ar_taken)
          && ((!block_released && block_low_edges >= BLOCK_FALL_EDGES)
              || (block_released && block_high_edges <= BLOCK_RISE_EDGES))) begin
        fail($sformatf("AXI request taken while the core is in reset (reset lead %0.1f ns)",
                       block_lead));
      end

      if (write_age >= 0) begin
        if (axi_bvalid === 1'b1) begin
          if (axi_bresp !== 2'b00) fail("block reset: write response not OKAY");
          block_alpha = alpha_sent;
          write_age   = -1;
        end else if (++write_age > BLOCK_RESPONSE_MAX) begin
          fail($sformatf("write taken with no response (reset lead %0.1f ns)", block_lead));
          write_age = -1;
        end
      end
      if (read_age >= 0) begin
        if (axi_rvalid === 1'b1) begin
          if (axi_rdata !== ID_VALUE) fail($sformatf("block reset: ID read %h", axi_rdata));
          reads++;
          read_age = -1;
        end else if (++read_age > BLOCK_RESPONSE_MAX) begin
          fail($sformatf("read taken with no data (reset lead %0.1f ns)", block_lead));
          read_age = -1;
        end
      end

      aw_done = aw_done || aw_taken;
      w_done  = w_done || w_taken;
      if ((aw_taken || w_taken) && aw_done && w_done) begin
        write_age = 0;
        writes++;
      end
      if (ar_taken) begin
        read_age = 0;
      end

      @(negedge cfg_clk);
      if (aw_taken) axi_awvalid = 1'b0;
      if (w_taken) axi_wvalid = 1'b0;
      if (ar_taken) axi_arvalid = 1'b0;
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    $display("[%0t] block reset master: %0d writes and %0d reads taken", $time, writes, reads);
    wr_busy = 1'b0;
    rd_busy = 1'b0;
  endtask

  task automatic run_block_reset();
    deadline_ns = $realtime + run_limit(64);
    fill_pattern();
    setup[2] = 32'h0000_0001;
    start_offset = '{0, 7, 14, 21};
    write_check(ADDR_CTRL, 32'h0000_0001, 32'h0000_0001, "CTRL");

    block_alpha = 32'd3;
    foreach (BLOCK_LEADS[i]) begin
      block_lead = BLOCK_LEADS[i];

      // One CPI of channel 0, whose first result then waits at the port. A
      // CPI takes 64 slots, so the later offsets go without one to keep the
      // run short.
      if (i == 0) begin
        for (int c = 0; c < CHANNELS; c++) begin
          exp_count[c]  = 0;
          exp_head[c]   = 0;
          extra_left[c] = 0;
          extra_gate[c] = 0;
        end
        extra_left[0] = GATES;
        ready_mode    = READY_LOW;
        feed_channel(0, 0, 64, FEED_RATED, 1'b0);
        wait (res_valid === 1'b1);
      end
      quiet(20);
      if (i == 0 && res_valid !== 1'b1) fail("no result waiting before the block reset");
      if (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1) begin
        fail("AXI slave not idle before the block reset");
      end

      block_master_on  = 1'b1;
      block_released   = 1'b0;
      block_low_edges  = 0;
      block_high_edges = 0;
      edge_watch       = 1'b1;
      fork
        block_master();
        begin
          assert_resets(block_lead, 1'b1, 1'b0, 1'b1);
          $display("[%0t] core_rst_n and smp_rst_n fall %0.1f ns before a cfg_clk edge", $time,
                   block_lead);
          repeat (BLOCK_HOLD_CYCLES) @(posedge core_clk);
          @(negedge cfg_clk);
          core_rst_n     = 1'b1;
          smp_rst_n      = 1'b1;
          block_released = 1'b1;
          extra_left[0]  = 0;
          ready_mode     = READY_HIGH;
          repeat (BLOCK_MASTER_TAIL) @(posedge cfg_clk);
          block_master_on = 1'b0;
        end
      join
      edge_watch = 1'b0;
      if (block_high_edges <= BLOCK_RISE_EDGES) fail("master stopped before the core left reset");

      // Core-domain registers are back at their reset values, settings kept
      check_read(ADDR_STATUS, 32'd0, "STATUS after block reset");
      check_read(ADDR_RESULTS, 32'd0, "RESULTS after block reset");
      check_read(ADDR_PULSES, 32'd0, "CH0_PULSES after block reset");
      check_read(ADDR_DROPS, 32'd0, "CH0_DROPS after block reset");
      check_read(ADDR_INTERVAL, 32'd0, "CH0_INTERVAL after block reset");
      check_read(ADDR_CTRL, 32'h0000_0001, "CTRL after block reset");
      check_read(ADDR_ACCUM, 32'd1, "ACCUM after block reset");
      check_read(ADDR_ALPHA, block_alpha, "ALPHA after block reset");
      while (!port_live) @(negedge smp_clk);
    end
    quiet(200);
    if (results_total != 0) fail($sformatf("%0d results sent in phase block_reset", results_total));
  endtask

`ifdef RESET_EDGE_PROBE
  // ==========================================================================
  // Probe: reset clears on clock edges
  // ==========================================================================
  // Built only with RESET_EDGE_PROBE. It reads the reset nets of the register
  // groups that another running domain samples, and fails when one of them
  // falls at a time that is not a rising edge of the sampling clock. Every
  // reset and the block reset fall at 16 offsets across a cfg_clk cycle.
  localparam int PROBE_OFFSETS = 16;
  localparam int PROBE_HOLD    = 24;
  localparam int PROBE_SETTLE  = 40;

  real probe_core_rise = -1.0;
  real probe_cfg_rise  = -1.0;
  real probe_smp_rise  = -1.0;
  int  probe_clears    = 0;

  always @(posedge dut.core_clock) begin
    probe_core_rise = $realtime;
  end

  always @(posedge dut.cfg_clock) begin
    probe_cfg_rise = $realtime;
  end

  always @(posedge dut.smp_clock) begin
    probe_smp_rise = $realtime;
  end

  // The first reset of a run meets no running domain
  function automatic void probe_clear(input string what, input string clock, input real rise);
    if (!reset_acted) begin
      return;
    end
    probe_clears++;
    if ($realtime - rise > 0.001) begin
      fail($sformatf("%s cleared %0.3f ns after a rising edge of %s", what, $realtime - rise,
                     clock));
    end
  endfunction

  // Register file and ready registers, read by core_clk and by the master
  always @(negedge dut.u_axi_regs.rst_n) begin
    probe_clear("register file", "cfg_clk", probe_cfg_rise);
  end
  // The AXI reset may clear the AXI outputs at once, as the master is then
  // in reset too
  always @(negedge dut.axi_awready or negedge dut.axi_wready or negedge dut.axi_arready) begin
    if (cfg_rst_n) begin
      probe_clear("AXI ready output", "cfg_clk", probe_cfg_rise);
    end
  end

  // Result output registers
  always @(negedge dut.u_result_fifo.rst_n) begin
    probe_clear("result output", "core_clk", probe_core_rise);
  end

  // Partition port registers, read by the top, and the sample path. The
  // four partitions are alike, so channel 0 stands for them.
  always @(negedge dut.u_channel0.rst_n) begin
    probe_clear("channel 0 core", "core_clk", probe_core_rise);
  end
  always @(negedge dut.u_channel0.fifo_rd_rst_n) begin
    probe_clear("channel 0 FIFO read side", "core_clk", probe_core_rise);
  end
  always @(negedge dut.u_channel0.u_capture.smp_rst_n) begin
    probe_clear("channel 0 capture", "smp_clk", probe_smp_rise);
  end

  task automatic run_reset_edges();
    real lead;

    deadline_ns = 200000.0;
    reset_all();
    for (int k = 0; k < PROBE_OFFSETS; k++) begin
      lead = 0.3 + k * 0.95;
      for (int kind = 0; kind < 5; kind++) begin
        case (kind)
          0: assert_resets(lead, 1'b1, 1'b0, 1'b1);
          1: assert_resets(lead, 1'b1, 1'b0, 1'b0);
          2: assert_resets(lead, 1'b0, 1'b1, 1'b0);
          3: assert_resets(lead, 1'b0, 1'b0, 1'b1);
          default: assert_resets(lead, 1'b1, 1'b1, 1'b1);
        endcase
        repeat (PROBE_HOLD) @(posedge core_clk);
        @(negedge cfg_clk);
        core_rst_n = 1'b1;
        cfg_rst_n  = 1'b1;
        smp_rst_n  = 1'b1;
        repeat (PROBE_SETTLE) @(posedge core_clk);
      end
    end
    $display("RESET_EDGES resets %0d clears %0d errors %0d", PROBE_OFFSETS * 5, probe_clears,
             errors);
    if (probe_clears < PROBE_OFFSETS * 5) fail("fewer clears seen than resets asserted");
  endtask

`endif

  // ==========================================================================
  // Phase: windows with gaps at the rated interval
  // ==========================================================================
  // After a block reset, channel 2 alone takes case single with a start
  // every gap_interval smp_clk cycles, the shortest whole number not below
  // one slot. Each window's 48 valid samples are spread evenly over its
  // first S cycles, and S rises by step until a window ends in the cycle
  // before the next start. The last step sends contiguous windows, three
  // of them within one slot.
  localparam int GAP_CHANNEL = 2;
  localparam int GAP_STEPS   = 16;
  localparam int GAP_WINDOWS = 8;
  localparam int GAP_SPANS [GAP_STEPS] = '{48, 120, 180, 200, 210, 217, 218, 220,
                                           222, 226, 230, 236, 240, 244, 247, 48};

  // Start intervals from window 119 on. Windows 120 to 122 start 50 cycles
  // apart, and window 123 takes the buffer that window 120 frees while
  // window 122 still waits in a higher one, so the slots must follow
  // arrival and not the buffer number.
  localparam int GAP_LAST_FIRST = 119;
  localparam int GAP_LAST_STEP [GAP_WINDOWS] = '{1000, 50, 50, 320, 780, 247, 247, 247};

  int gap_interval;

  // Entered at a falling edge of smp_clk, left at the falling edge of the
  // next start
  task automatic send_spread_window(input int c, input int index, input int span,
                                    input int interval);
    int n = 0;
    window_index[c] = index;
    for (int k = 0; k < interval; k++) begin
      if (n < WINDOW && k == n * (span - 1) / (WINDOW - 1)) begin
        smp_valid[c] = 1'b1;
        smp_start[c] = (n == 0);
        smp_data[c]  = win_mem[c][index * WINDOW + n];
        n++;
      end else begin
        smp_valid[c] = 1'b0;
        smp_start[c] = 1'b0;
      end
      sample_index[c] = n;
      @(negedge smp_clk);
    end
  endtask

  task automatic run_gaps();
    logic [31:0] value;

    gap_interval = int'($ceil(SLOT_CYCLES * period_ns / 10.0));
    deadline_ns  = $realtime + run_limit(GAP_STEPS * GAP_WINDOWS);
    reset_all();
    load_case("single");
    if (windows != GAP_STEPS * GAP_WINDOWS || setup[2] != 32'(1 << GAP_CHANNEL)) begin
      fail($sformatf("case single has %0d windows and CTRL %h", windows, setup[2]));
      finish_run();
    end
    configure();
    arm_results();
    $display("[%0t] a start every %0d smp_clk cycles (%0.1f core cycles)", $time, gap_interval,
             gap_interval * 10.0 / period_ns);

    fork
      begin
        @(negedge smp_clk);
        for (int i = 0; i < windows; i++) begin
          send_spread_window(GAP_CHANNEL, i, GAP_SPANS[i / GAP_WINDOWS],
                             (i >= GAP_LAST_FIRST && i < GAP_LAST_FIRST + GAP_WINDOWS)
                             ? GAP_LAST_STEP[i - GAP_LAST_FIRST] : gap_interval);
        end
        window_index[GAP_CHANNEL] = windows;
      end

      // Drops so far, read after each step
      for (int step = 0; step < GAP_STEPS; step++) begin
        wait (window_index[GAP_CHANNEL] == (step + 1) * GAP_WINDOWS);
        axi_read(ADDR_DROPS + 12'(16 * GAP_CHANNEL), value);
        $display("[%0t] span %0d: CH%0d_DROPS %0d", $time, GAP_SPANS[step], GAP_CHANNEL, value);
        if (value != 0) begin
          fail($sformatf("windows dropped up to span %0d", GAP_SPANS[step]));
        end
      end
    join

    wait_results(200000.0);
    quiet(2000);
    check_case_counters();
    check_status(32'd0);
  endtask

`ifdef WRITE_QUEUE_PROBE
  // ==========================================================================
  // Probe: corner-turn write queue occupancy
  // ==========================================================================
  // Built only with WRITE_QUEUE_PROBE, for the probe outside the twelve runs.
  // It reads the queue's entry flags in channel 0, the one place where the
  // bench reaches into the design.
  localparam int QUEUE_ENTRIES = 8;

  int queue_release = -1;
  int queue_peak;
  int queue_count;

  always @(posedge core_clk) begin
    queue_count = $countones(dut.u_channel0.u_corner_turn.u_queue.valid_q);
    if (queue_release >= 0 && core_rst_n && queue_count > queue_peak) begin
      queue_peak = queue_count;
      if (queue_peak == QUEUE_ENTRIES) begin
        fail($sformatf("write queue full with release %0d", queue_release));
      end
    end
  end

  // Printed also when the run ends early
  final begin
    if (queue_release >= 0) begin
      $display("QUEUE release %0d peak %0d results %0d", queue_release, queue_peak,
               results_total);
    end
  end

  // Case write_queue holds channel 0 alone with a clear before window 127.
  // res_ready is low until +release=N core cycles after window 126 starts,
  // so the columns of the first CPI are read during the last pulses of the
  // second.
  task automatic run_write_queue();
    if (!$value$plusargs("release=%d", queue_release) || queue_release < 0) begin
      queue_release = -1;
      fail("no +release given");
      finish_run();
    end
    deadline_ns = run_limit(200);
    reset_all();
    load_case("write_queue");
    configure();
    arm_results();
    ready_mode = READY_LOW;
    clear_before[0] = setup[8];
    fork
      feed_channel(0, 0, windows, FEED_RATED, 1'b0);
      begin
        wait (window_index[0] == 126);
        repeat (queue_release) @(posedge core_clk);
        @(negedge core_clk);
        ready_mode = READY_HIGH;
      end
    join
    wait_results(400000.0);
    quiet(2000);
    check_case_counters();
    check_status(32'd0);
  endtask

`endif
  // ==========================================================================
  // Main
  // ==========================================================================
  string test;

  initial begin
    axi_awaddr  = '0;
    axi_awvalid = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b1;
    axi_araddr  = '0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    res_ready   = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      clear_before[c] = int'(NONE);
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    #0.2;
    $display("[%0t] run %s, core_clk %0.3f ns, slot %0d cycles, rated interval %0d smp_clk cycles",
             $time, test, period_ns, SLOT_CYCLES, rated_interval);

    case (test)
      "workload":     run_workload();
      "reset_core":   run_reset_core();
      "reset_cfg":    run_reset_cfg();
      "reset_smp":    run_reset_smp();
      "backpressure": run_backpressure();
      "overload":     begin run_overload(); run_gaps(); end
      "first_pulse":  begin run_two("first_pulse", "clear_traffic"); run_steady(); end
      "burst":        run_two("burst", "burst", FEED_LONG);
      "single":       begin
                        deadline_ns = run_limit(128);
                        reset_all();
                        run_case("single");
                        run_out_of_step();
                      end
      "edges":        begin deadline_ns = run_limit(64); reset_all(); run_case("edges"); end
      "axi":          begin run_axi(); run_block_reset(); end
      "settings":     begin
                        deadline_ns = run_limit(256);
                        reset_all();
                        run_case("settings", FEED_SHIFT);
                        run_pulse_count();
                      end
      "steady":       run_steady();
`ifdef WRITE_QUEUE_PROBE
      "write_queue":  run_write_queue();
`endif
`ifdef RESET_EDGE_PROBE
      "reset_edges":  run_reset_edges();
`endif
      default:        fail({"unknown test ", test});
    endcase
    finish_run();
  end

endmodule
