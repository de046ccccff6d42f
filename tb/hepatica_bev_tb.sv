// =============================================================================
// hepatica_bev_tb.sv
// Self-checking top-level testbench of hepatica_bev
// =============================================================================

`timescale 1ns/1ps

module hepatica_bev_tb;

  import bev_tb_pkg::*;

  // The block is built at its default size, so the testbench follows it.
  localparam int LANES = 4;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  string       test_name;
  string       case_root = "tests/cases";
  int unsigned seed      = 1;
  real         period_ns = 7.84;
  real         hclk_offset_ns;
  int unsigned random_state;
  int          errors;
  bit          test_done;
  bit          run_ended;

  function automatic int unsigned draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  // Uniform in low .. high
  function automatic int draw_range(input int low, input int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("[%0.1f ns] CHECK FAILED: %s", $realtime, message);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("case_dir=%s", case_root));
    random_state   = next_random(seed * 32'h0001_0DCD + 32'h3C6E_F372);
    hclk_offset_ns = 0.5 + real'(draw() % 9000) / 1000.0;
  end

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic hclk     = 1'b0;
  logic core_rst_n;
  logic hresetn;

  // The resets fall at 1 ns so that every asynchronous reset sees an edge.
  initial begin
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    #1.0;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
  end

  initial begin
    #0.001;
    if (period_ns < 1.0 || period_ns > 1000.0) begin
      fail($sformatf("period_ns %f out of range", period_ns));
      period_ns = 7.84;
    end
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  localparam realtime HCLK_PERIOD = 10.0;

  initial begin
    #0.001;
    #(hclk_offset_ns);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // ---------------------------------------------------------------------------
  // Block under test
  // ---------------------------------------------------------------------------

  logic                  fe_req_valid;
  logic                  fe_req_ready;
  logic [48*LANES-1:0]   fe_req_data;
  logic                  fe_ret_valid;
  logic [240*LANES-1:0]  fe_ret_data;
  logic                  ret_current;
  logic                  bev_valid;
  logic                  bev_sof;
  logic                  bev_eol;
  logic [29:0]           bev_data;
  logic                  ev_valid;
  logic [5:0]            ev_row;
  logic [4:0]            ev_col;
  logic [63:0]           ev_data;
  logic                  hsel;
  logic [15:0]           haddr;
  logic [1:0]            htrans;
  logic                  hwrite;
  logic [2:0]            hsize;
  logic [2:0]            hburst;
  logic [3:0]            hprot;
  logic [31:0]           hwdata;
  logic                  hready;
  logic                  hreadyout;
  logic                  hresp;
  logic [31:0]           hrdata;
  logic                  irq;
  logic                  scan_en   = 1'b0;
  logic                  test_mode = 1'b0;
  logic [16:0]           scan_in   = '0;
  logic [16:0]           scan_out;

  hepatica_bev dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .fe_req_valid (fe_req_valid),
    .fe_req_ready (fe_req_ready),
    .fe_req_data  (fe_req_data),
    .fe_ret_valid (fe_ret_valid),
    .fe_ret_data  (fe_ret_data),
    .bev_valid    (bev_valid),
    .bev_sof      (bev_sof),
    .bev_eol      (bev_eol),
    .bev_data     (bev_data),
    .ev_valid     (ev_valid),
    .ev_row       (ev_row),
    .ev_col       (ev_col),
    .ev_data      (ev_data),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  bev_tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  bev_tb_fetch_engine #(
    .LANES (LANES)
  ) u_fetch (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fe_req_valid (fe_req_valid),
    .fe_req_data  (fe_req_data),
    .fe_req_ready (fe_req_ready),
    .fe_ret_valid (fe_ret_valid),
    .fe_ret_data  (fe_ret_data),
    .ret_current  (ret_current)
  );

  bev_tb_scoreboard #(
    .LANES (LANES)
  ) u_score (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .bev_valid    (bev_valid),
    .bev_sof      (bev_sof),
    .bev_eol      (bev_eol),
    .bev_data     (bev_data),
    .ev_valid     (ev_valid),
    .ev_row       (ev_row),
    .ev_col       (ev_col),
    .ev_data      (ev_data),
    .return_valid (fe_ret_valid && ret_current)
  );

  // ---------------------------------------------------------------------------
  // Interrupt monitor
  // ---------------------------------------------------------------------------

  bit hclk_reset_seen;

  always @(posedge hclk) begin
    if (!hresetn)
      hclk_reset_seen = 1'b1;
    if (hclk_reset_seen && hresetn && $isunknown(irq))
      fail("irq unknown");
    if (hclk_reset_seen && !hresetn && irq !== 1'b0)
      fail("irq not low during hresetn");
  end

  // ---------------------------------------------------------------------------
  // Bus access helpers
  // ---------------------------------------------------------------------------

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data,
                          output int resp, input bit aligned = 1'b0);
    u_ahb.single(1'b0, address, 32'd0, aligned, resp, data);
  endtask

  task automatic bus_write(input logic [15:0] address, input logic [31:0] data,
                           output int resp, input bit aligned = 1'b0);
    logic [31:0] unused;
    u_ahb.single(1'b1, address, data, aligned, resp, unused);
  endtask

  task automatic write_check(input logic [15:0] address, input logic [31:0] data,
                             input int expected = RESP_OKAY);
    int resp;
    bus_write(address, data, resp);
    if (resp != expected)
      fail($sformatf("write 0x%04h = %08h got %s, expected %s", address, data,
                     resp_name(resp), resp_name(expected)));
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected,
                            input int expected_resp = RESP_OKAY);
    int          resp;
    logic [31:0] data;
    bus_read(address, data, resp);
    if (resp != expected_resp)
      fail($sformatf("read 0x%04h got %s, expected %s", address, resp_name(resp),
                     resp_name(expected_resp)));
    else if (resp == RESP_OKAY && data !== expected)
      fail($sformatf("read 0x%04h = %08h, expected %08h", address, data, expected));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    int resp;
    bus_read(address, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("read 0x%04h got %s", address, resp_name(resp)));
  endtask

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [31:0] meta_words [128];
  int          frame_cells [63];
  int          frame_image [63];
  logic [63:0] table_words [TABLE_WORDS];
  logic [31:0] pair_words [512];

  function automatic string case_folder(input string case_name);
    return $sformatf("%s/%s", case_root, case_name);
  endfunction

  task automatic read_meta(input string case_name, output int frames);
    string path;
    int    lines;
    path   = $sformatf("%s/meta.hex", case_folder(case_name));
    frames = 0;
    lines  = file_lines(path);
    if (lines < 2) begin
      fail($sformatf("%s missing or short (%0d lines)", path, lines));
      return;
    end
    if (lines > 128) begin
      fail($sformatf("%s has %0d lines", path, lines));
      return;
    end
    $readmemh(path, meta_words, 0, lines - 1);
    frames = int'(meta_words[0]);
    if (frames < 1 || frames > 62 || lines != 2 * frames + 1) begin
      fail($sformatf("%s holds %0d frames in %0d lines", path, frames, lines));
      frames = 0;
      return;
    end
    for (int f = 0; f < frames; f++) begin
      frame_cells[f] = int'(meta_words[1 + f]);
      frame_image[f] = int'(meta_words[1 + frames + f]);
      if (frame_image[f] > 1) begin
        fail($sformatf("%s gives frame %0d the unknown image %0d", path, f, frame_image[f]));
        frames = 0;
        return;
      end
    end
  endtask

  // Reads an address and data list closed by FFFFFFFF; returns the number of pairs.
  task automatic read_pairs(input string path, output int pairs);
    int lines;
    pairs = 0;
    lines = file_lines(path);
    if (lines < 1 || lines > 512 || lines % 2 != 1) begin
      fail($sformatf("%s missing or malformed (%0d lines)", path, lines));
      return;
    end
    foreach (pair_words[i])
      pair_words[i] = '0;
    $readmemh(path, pair_words, 0, lines - 1);
    if (pair_words[lines - 1] !== 32'hFFFF_FFFF) begin
      fail($sformatf("%s does not end with FFFFFFFF", path));
      return;
    end
    pairs = (lines - 1) / 2;
    for (int i = 0; i < pairs; i++)
      if (pair_words[2 * i] > 32'h0000_FFFF || $isunknown(pair_words[2 * i + 1])) begin
        fail($sformatf("%s line %0d malformed", path, 2 * i + 1));
        pairs = 0;
        return;
      end
  endtask

  task automatic apply_regs(input string case_name, input int frame);
    int pairs;
    read_pairs($sformatf("%s/regs_%0d.hex", case_folder(case_name), frame), pairs);
    for (int i = 0; i < pairs; i++)
      write_check(pair_words[2 * i][15:0], pair_words[2 * i + 1]);
  endtask

  task automatic check_state(input string case_name, input int frame);
    int          pairs;
    int          resp;
    logic [31:0] data;
    read_pairs($sformatf("%s/state_%0d.hex", case_folder(case_name), frame), pairs);
    if (pairs == 0)
      fail($sformatf("state list of %s frame %0d is empty", case_name, frame));
    for (int i = 0; i < pairs; i++) begin
      bus_read(pair_words[2 * i][15:0], data, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("state read 0x%04h got %s", pair_words[2 * i][15:0], resp_name(resp)));
      else if (data !== pair_words[2 * i + 1])
        fail($sformatf("after frame %0d, 0x%04h reads %08h, expected %08h", frame,
                       pair_words[2 * i][15:0], data, pair_words[2 * i + 1]));
    end
  endtask

  task automatic read_table(input string case_name);
    string path;
    int    lines;
    path  = $sformatf("%s/table.hex", case_folder(case_name));
    lines = file_lines(path);
    if (lines != TABLE_WORDS)
      fail($sformatf("%s has %0d lines, expected %0d", path, lines, TABLE_WORDS));
    foreach (table_words[i])
      table_words[i] = '0;
    $readmemh(path, table_words);
  endtask

  // Table word w goes out as two writes, low half at 8w and high half at 8w + 4.
  task automatic load_table(input string case_name, input int words);
    int failures;
    read_table(case_name);
    u_ahb.clear();
    for (int w = 0; w < words; w++) begin
      u_ahb.add(1'b1, 16'(8 * w), table_words[w][31:0]);
      u_ahb.add(1'b1, 16'(8 * w + 4), table_words[w][63:32]);
    end
    u_ahb.run();
    failures = 0;
    for (int i = 0; i < u_ahb.list_count; i++)
      if (u_ahb.result_resp[i] != RESP_OKAY)
        failures++;
    if (failures != 0)
      fail($sformatf("%0d of %0d table writes not OKAY", failures, u_ahb.list_count));
  endtask

  task automatic readback_table(input int words);
    int failures;
    u_ahb.clear();
    for (int w = 0; w < words; w++) begin
      u_ahb.add(1'b0, 16'(8 * w), 32'd0);
      u_ahb.add(1'b0, 16'(8 * w + 4), 32'd0);
    end
    u_ahb.run();
    failures = 0;
    for (int w = 0; w < words; w++)
      if (u_ahb.result_resp[2 * w] != RESP_OKAY || u_ahb.result_resp[2 * w + 1] != RESP_OKAY ||
          {u_ahb.result_rdata[2 * w + 1], u_ahb.result_rdata[2 * w]} !== table_words[w]) begin
        if (failures < 5)
          fail($sformatf("table word %0d reads %08h_%08h (%s), expected %016h", w,
                         u_ahb.result_rdata[2 * w + 1], u_ahb.result_rdata[2 * w],
                         resp_name(u_ahb.result_resp[2 * w]), table_words[w]));
        failures++;
      end
    if (failures > 5)
      fail($sformatf("%0d table words read back wrong", failures));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  realtime core_release_time;

  // First hclk edge after the last rise of core_rst_n
  realtime release_edge_time;
  bit      release_edge_seen;

  always @(negedge core_rst_n)
    release_edge_seen = 1'b0;

  always @(posedge hclk)
    if (core_rst_n === 1'b1 && !release_edge_seen) begin
      release_edge_time = $realtime;
      release_edge_seen = 1'b1;
    end

  // Number of the hclk edge at sample_time, counting the first edge after the
  // rise of core_rst_n as 1; 0 while the reset is still low.
  function automatic int release_edge(input realtime sample_time);
    if (!release_edge_seen || sample_time < release_edge_time - 0.001)
      return 0;
    return 1 + int'((sample_time - release_edge_time) / HCLK_PERIOD);
  endfunction

  // Judges a STATUS read made after a core reset from the hclk edge that
  // sampled its address phase. At the first and second edge after the rise
  // it must get ERROR with no wait state before it, at the third it may get
  // either, and from the fourth on it must cross to the core and get OKAY.
  task automatic status_after_core_reset(input int resp, input int waits,
                                         input realtime sample_time, output bit ok);
    int edge_number;
    edge_number = release_edge(sample_time);
    ok          = 1'b0;
    if (resp == RESP_ERROR && waits != 1)
      fail($sformatf("STATUS read at hclk edge %0d after core reset release got ERROR after %0d wait states",
                     edge_number, waits - 1));
    else if (edge_number <= 2 && resp != RESP_ERROR)
      fail($sformatf("STATUS read at hclk edge %0d after core reset release got %s, expected ERROR",
                     edge_number, resp_name(resp)));
    else if (edge_number >= 4 && resp != RESP_OKAY)
      fail($sformatf("STATUS read at hclk edge %0d after core reset release got %s, expected OKAY",
                     edge_number, resp_name(resp)));
    else
      ok = 1'b1;
  endtask

  // Polls STATUS after a core reset until the engine is idle. The hold-off must
  // be seen and must last 256 cycles.
  task automatic wait_holdoff_end();
    int          resp;
    logic [31:0] data;
    bit          saw_hold;
    bit          ok;
    int          polls;

    saw_hold = 1'b0;
    polls    = 0;
    forever begin
      bus_read(ADDR_STATUS, data, resp);
      polls++;
      status_after_core_reset(resp, u_ahb.result_waits[0], u_ahb.result_address_time[0], ok);
      if (!ok)
        return;
      if (resp != RESP_OKAY && resp != RESP_ERROR) begin
        fail($sformatf("STATUS read %s while waiting for the hold-off", resp_name(resp)));
        return;
      end
      if (resp == RESP_OKAY) begin
        if (data[2:0] == 3'(STATE_HOLD)) begin
          saw_hold = 1'b1;
          if (data !== 32'd0)
            fail($sformatf("STATUS %08h during hold-off, expected 00000000", data));
        end else if (data[2:0] == 3'(STATE_IDLE)) begin
          if (data !== 32'd1)
            fail($sformatf("STATUS %08h after core reset, expected 00000001", data));
          if ($realtime < core_release_time + HOLDOFF_CYCLES * period_ns)
            fail($sformatf("engine idle %0.1f ns after core reset release, before the hold-off ended",
                           $realtime - core_release_time));
          if (!saw_hold)
            fail("hold-off state never seen after core reset");
          return;
        end else begin
          fail($sformatf("STATUS %08h after core reset", data));
          return;
        end
      end
      if (polls > 1000) begin
        fail("engine not idle 1000 polls after core reset");
        return;
      end
    end
  endtask

  // Both resets from time zero, released after 200 ns.
  task automatic start_up(input bit holdoff_checks = 1'b0);
    #200.0;
    @(posedge hclk);
    hresetn <= #(DRIVE_DELAY) 1'b1;
    #3.1;
    core_rst_n        = 1'b1;
    core_release_time = $realtime;

    if (holdoff_checks) begin
      #100.0;
      write_check(ADDR_CONTROL, 32'd1, RESP_ERROR);
      write_check(ADDR_DECAY, 32'h55, RESP_ERROR);
      read_check(ADDR_DECAY, 32'hF0);
      read_check(ADDR_STATUS, 32'd0);
    end
    wait_holdoff_end();
  endtask

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------

  task automatic wait_cells(input int count);
    longint limit;
    limit = 0;
    while (u_score.cell_count < count) begin
      @(posedge core_clk);
      limit++;
      if (limit > 20 * longint'(count) + 100000) begin
        fail($sformatf("only %0d of %0d BEV cells seen", u_score.cell_count, count));
        return;
      end
    end
  endtask

  task automatic prepare_frame(input string case_name, input int frame, input bit bubbles,
                               input bit start = 1'b1);
    u_score.load_frame(case_folder(case_name), frame, frame_cells[frame]);
    apply_regs(case_name, frame);
    write_check(ADDR_IRQ_ENABLE, 32'd1);
    write_check(ADDR_IRQ_STATUS, 32'd1);
    repeat (3) @(posedge hclk);
    if (irq !== 1'b0)
      fail("irq high before START");
    u_score.arm(frame_cells[frame], 1'b1, bubbles);
    u_fetch.clear_counts();
    u_fetch.image = frame_image[frame];
    if (start)
      write_check(ADDR_CONTROL, 32'd1);
  endtask

  task automatic complete_frame(input string case_name, input int frame,
                                input real cycles_per_cell = 1.0);
    longint limit;
    longint beats;
    longint waited;

    limit  = longint'((real'(frame_cells[frame]) * cycles_per_cell + 60000.0) * period_ns / 10.0);
    waited = 0;
    while (irq !== 1'b1 && waited < limit) begin
      @(posedge hclk);
      waited++;
    end
    if (irq !== 1'b1)
      fail($sformatf("no frame-done interrupt for %s frame %0d (%0d cells, %0d evidence words seen)",
                     case_name, frame, u_score.cell_count, u_score.ev_count));
    u_score.finish_frame(frame);

    beats = longint'(frame_cells[frame]) * 4 / longint'(LANES);
    if (u_fetch.handshakes != beats || u_fetch.returns != beats)
      fail($sformatf("frame %0d: %0d requests and %0d returns, expected %0d beats", frame,
                     u_fetch.handshakes, u_fetch.returns, beats));

    check_state(case_name, frame);
    read_check(ADDR_IRQ_STATUS, 32'd1);
    write_check(ADDR_IRQ_STATUS, 32'd1);
    repeat (3) @(posedge hclk);
    if (irq !== 1'b0)
      fail("irq still high after IRQ_STATUS was cleared");
    $display("[%0.1f ns] %s frame %0d done: %0d cells, %0d evidence words, latency %0d to %0d",
             $realtime, case_name, frame, u_score.cell_count, u_score.ev_count,
             u_score.latency_min, u_score.latency_max);
  endtask

  task automatic run_case(input string case_name, input bit bubbles);
    int frames;
    read_meta(case_name, frames);
    for (int f = 0; f < frames; f++) begin
      prepare_frame(case_name, f, bubbles);
      complete_frame(case_name, f);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs of case main
  // ---------------------------------------------------------------------------

  task automatic test_main_frame(input bit bubbles, input bit figures);
    real    window_ns;
    real    mcells;

    start_up();
    load_table("main", TABLE_USED_WORDS);
    run_case("main", bubbles);
    if (figures) begin
      window_ns = u_score.last_time - u_score.first_time;
      mcells    = (window_ns > 0.0) ? real'(u_score.cell_count) / window_ns * 1000.0 : 0.0;
      $display("FIGURE mcells_per_s %0.3f", mcells);
      $display("FIGURE latency_cycles %0d", u_score.latency_max);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Full frames
  // ---------------------------------------------------------------------------

  // Case frame is too large to commit. It is generated into the build folder,
  // which +case_dir must name.
  task automatic test_full_frames();
    int frames;

    start_up();
    load_table("frame", TABLE_USED_WORDS);
    read_meta("frame", frames);
    if (frames < 2)
      fail($sformatf("case frame has %0d frames, expected 2 or more", frames));
    for (int f = 0; f < frames; f++) begin
      if (frame_cells[f] != 64 * CELLS_PER_BAND)
        fail($sformatf("frame %0d of case frame has %0d cells, expected a full frame", f,
                       frame_cells[f]));

      // Always ready at L = 24 and 256, with no bubble, and random ready and
      // latency in between
      case (f % 3)
        0:       u_fetch.configure(1'b0, 1'b0, 24, seed + f);
        1:       u_fetch.configure(1'b1, 1'b1, 0, seed + f);
        default: u_fetch.configure(1'b0, 1'b0, MAX_LATENCY, seed + f);
      endcase
      prepare_frame("frame", f, !u_fetch.ready_random);
      complete_frame("frame", f, u_fetch.ready_random ? 2.0 : 1.0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tall frame
  // ---------------------------------------------------------------------------

  // Case tall has a frame of 16 bands and a short frame after it. A case whose
  // first frame stops short of patch row 3 (BEV rows 96 to 127) fails.
  localparam int TALL_MIN_BANDS = 8;

  task automatic test_tall();
    int frames;

    start_up();
    load_table("tall", TABLE_USED_WORDS);
    read_meta("tall", frames);
    if (frames != 2)
      fail($sformatf("case tall has %0d frames, expected 2", frames));
    else if (frame_cells[0] < TALL_MIN_BANDS * CELLS_PER_BAND)
      fail($sformatf("frame 0 of case tall has %0d cells, fewer than %0d bands", frame_cells[0],
                     TALL_MIN_BANDS));

    // Always ready at L = 128 with no bubble, then random ready and latency
    for (int f = 0; f < frames; f++) begin
      if (f == 0)
        u_fetch.configure(1'b0, 1'b0, 128, seed);
      else
        u_fetch.configure(1'b1, 1'b1, 0, seed);
      prepare_frame("tall", f, !u_fetch.ready_random);
      complete_frame("tall", f, u_fetch.ready_random ? 2.0 : 1.0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register and bus checks
  // ---------------------------------------------------------------------------

  task automatic check_reset_values();
    read_check(ADDR_CONTROL, 32'd0);
    read_check(ADDR_STATUS, 32'd1);
    read_check(ADDR_IRQ_STATUS, 32'd0);
    read_check(ADDR_IRQ_ENABLE, 32'd0);
    read_check(ADDR_FRAME_BANDS, 32'd64);
    read_check(ADDR_DECAY, 32'hF0);
    read_check(ADDR_FILL, {2'b00, 10'd64, 10'd512, 10'd512});
    read_check(ADDR_ODO_SPEED, 32'd0);
    read_check(ADDR_ODO_YAW, 32'd0);
    read_check(ADDR_PRED_GAIN, 32'h0200_0800);
    read_check(ADDR_GAIN_CTRL, 32'h0000_0108);
    read_check(ADDR_FRAME_COUNT, 32'd0);
    read_check(ADDR_ERRORS, 32'd0);
    read_check(ADDR_ROLL, 32'd0);
    for (int i = 0; i < 12; i++) begin
      read_check(ADDR_GAIN_SEED + 16'(4 * i), 32'h400);
      read_check(ADDR_GAIN_CUR + 16'(4 * i), 32'h400);
    end
  endtask

  task automatic check_register_fields();
    // Width, reserved bits and limits
    write_check(ADDR_FRAME_BANDS, 32'd0);
    read_check(ADDR_FRAME_BANDS, 32'd1);
    write_check(ADDR_FRAME_BANDS, 32'd100);
    read_check(ADDR_FRAME_BANDS, 32'd64);
    write_check(ADDR_FRAME_BANDS, 32'd37);
    read_check(ADDR_FRAME_BANDS, 32'd37);
    write_check(ADDR_FRAME_BANDS, 32'd64);
    write_check(ADDR_DECAY, 32'hFFFF_FFFF);
    read_check(ADDR_DECAY, 32'h0000_00FF);
    write_check(ADDR_DECAY, 32'hF0);
    write_check(ADDR_FILL, 32'hFFFF_FFFF);
    read_check(ADDR_FILL, 32'h3FFF_FFFF);
    write_check(ADDR_FILL, {2'b00, 10'd64, 10'd512, 10'd512});
    write_check(ADDR_ODO_SPEED, 32'hFFFF_FFFF);
    read_check(ADDR_ODO_SPEED, 32'h0000_FFFF);
    write_check(ADDR_ODO_SPEED, 32'd0);
    write_check(ADDR_ODO_YAW, 32'hFFFF_FFFF);
    read_check(ADDR_ODO_YAW, 32'h0000_FFFF);
    write_check(ADDR_ODO_YAW, 32'd0);
    write_check(ADDR_PRED_GAIN, 32'hFFFF_FFFF);
    read_check(ADDR_PRED_GAIN, 32'h0FFF_0FFF);
    write_check(ADDR_PRED_GAIN, 32'h0200_0800);
    write_check(ADDR_GAIN_CTRL, 32'hFFFF_FFFF);
    read_check(ADDR_GAIN_CTRL, 32'h0000_0F0F);
    write_check(ADDR_GAIN_CTRL, 32'h0000_0108);
    write_check(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    read_check(ADDR_IRQ_ENABLE, 32'd1);
    write_check(ADDR_IRQ_ENABLE, 32'd0);
    for (int i = 0; i < 12; i++)
      write_check(ADDR_GAIN_SEED + 16'(4 * i), 32'hFFFF_F000 | 32'(i * 32'h111 + 1));
    for (int i = 0; i < 12; i++) begin
      read_check(ADDR_GAIN_SEED + 16'(4 * i), 32'(i * 32'h111 + 1) & 32'hFFF);
      read_check(ADDR_GAIN_CUR + 16'(4 * i), 32'h400);
    end
    for (int i = 0; i < 12; i++)
      write_check(ADDR_GAIN_SEED + 16'(4 * i), 32'h400);

    // Read-only and write-one-to-clear registers
    write_check(ADDR_STATUS, 32'hFFFF_FFFF);
    read_check(ADDR_STATUS, 32'd1);
    write_check(ADDR_FRAME_COUNT, 32'h1234_5678);
    read_check(ADDR_FRAME_COUNT, 32'd0);
    write_check(ADDR_ROLL, 32'hFFFF_FFFF);
    read_check(ADDR_ROLL, 32'd0);
    write_check(ADDR_GAIN_CUR + 16'd8, 32'h0000_0123);
    read_check(ADDR_GAIN_CUR + 16'd8, 32'h400);
    write_check(ADDR_ERRORS, 32'hFFFF_FFFF);
    read_check(ADDR_ERRORS, 32'd0);
    write_check(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    read_check(ADDR_IRQ_STATUS, 32'd0);
    read_check(ADDR_CONTROL, 32'd0);
  endtask

  task automatic check_bus_errors();
    int          resp;
    logic [31:0] data;
    logic [15:0] unmapped [10];

    // Transfers other than 32 bits
    u_ahb.single(1'b1, ADDR_DECAY, 32'h11, 1'b0, resp, data, 3'd1);
    if (resp != RESP_ERROR)
      fail($sformatf("halfword write got %s", resp_name(resp)));
    u_ahb.single(1'b0, ADDR_DECAY, 32'h0, 1'b0, resp, data, 3'd0);
    if (resp != RESP_ERROR)
      fail($sformatf("byte read got %s", resp_name(resp)));
    u_ahb.single(1'b1, 16'h0010, 32'hDEAD_BEEF, 1'b0, resp, data, 3'd3);
    if (resp != RESP_ERROR)
      fail($sformatf("doubleword table write got %s", resp_name(resp)));
    read_check(ADDR_DECAY, 32'hF0);

    // Unmapped addresses
    unmapped = '{16'h3038, 16'h303C, 16'h3070, 16'h307C, 16'h30B0, 16'h30FC, 16'h3100,
                 16'h4000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i])
      read_check(unmapped[i], 32'd0, RESP_ERROR);
    write_check(16'h3038, 32'h1, RESP_ERROR);
    write_check(16'hA000, 32'h1, RESP_ERROR);

    // IDLE and BUSY with hsel high, then a second slave with wait states
    u_ahb.clear();
    u_ahb.add(1'b0, ADDR_DECAY, 32'd0, 3'd2, TRANS_NONSEQ, 1'b0, 3'd1, 4'b1010);
    u_ahb.add(1'b0, ADDR_DECAY, 32'd0, 3'd2, TRANS_BUSY, 1'b0, 3'd1, 4'b1010);
    u_ahb.add(1'b1, ADDR_DECAY, 32'h99, 3'd2, TRANS_IDLE);
    u_ahb.add(1'b1, ADDR_DECAY, 32'h77, 3'd2, TRANS_NONSEQ, 1'b1);
    u_ahb.add(1'b0, ADDR_DECAY, 32'd0);
    u_ahb.add(1'b1, ADDR_FRAME_BANDS, 32'd3, 3'd2, TRANS_NONSEQ, 1'b0, 3'd7, 4'b0000);
    u_ahb.add(1'b0, ADDR_DECAY, 32'd0, 3'd2, TRANS_NONSEQ, 1'b1);
    u_ahb.add(1'b0, ADDR_FRAME_BANDS, 32'd0);
    u_ahb.other_waits = 3;
    u_ahb.run();
    for (int i = 0; i < u_ahb.list_count; i++)
      if (u_ahb.result_resp[i] != RESP_OKAY)
        fail($sformatf("mixed transfer %0d got %s", i, resp_name(u_ahb.result_resp[i])));
    if (u_ahb.result_rdata[0] !== 32'hF0 || u_ahb.result_rdata[4] !== 32'hF0)
      fail($sformatf("DECAY read %08h and %08h around other transfers, expected 000000f0",
                     u_ahb.result_rdata[0], u_ahb.result_rdata[4]));
    if (u_ahb.result_rdata[7] !== 32'd3)
      fail($sformatf("FRAME_BANDS read %08h after a write behind a wait state, expected 3",
                     u_ahb.result_rdata[7]));
    read_check(ADDR_DECAY, 32'hF0);
    write_check(ADDR_FRAME_BANDS, 32'd64);
  endtask

  // Accesses that an active engine must refuse without side effects.
  task automatic check_busy_refusals(input logic [31:0] decay_before,
                                     input logic [31:0] seed_before);
    int          resp;
    logic [31:0] data;

    bus_read(ADDR_STATUS, data, resp);
    if (resp != RESP_OKAY || data[2:0] != 3'(STATE_ACTIVE))
      fail($sformatf("STATUS %08h (%s) after START, expected active", data, resp_name(resp)));
    write_check(16'(8 * 5), ~table_words[5][31:0], RESP_ERROR);
    write_check(16'(8 * 5 + 4), ~table_words[5][63:32], RESP_ERROR);
    read_check(16'(8 * 5), 32'd0, RESP_ERROR);
    write_check(ADDR_DECAY, ~decay_before, RESP_ERROR);
    write_check(ADDR_FRAME_BANDS, 32'd9, RESP_ERROR);
    write_check(ADDR_GAIN_SEED, ~seed_before, RESP_ERROR);
    write_check(ADDR_CONTROL, 32'd1, RESP_ERROR);
    read_check(ADDR_DECAY, decay_before);
    read_check(ADDR_GAIN_SEED, seed_before);
    write_check(ADDR_ERRORS, 32'd0);
    read_check(ADDR_IRQ_ENABLE, 32'd1);
    bus_read(ADDR_STATUS, data, resp);
    if (resp != RESP_OKAY || data[2:0] == 3'(STATE_IDLE) || data[2:0] == 3'(STATE_HOLD))
      fail($sformatf("STATUS %08h (%s): the frame ended before the refusals were checked", data,
                     resp_name(resp)));
  endtask

  task automatic test_tblerr_ahb();
    int          frames;
    logic [31:0] decay_before;
    logic [31:0] seed_before;
    logic [31:0] error_flags;

    start_up(1'b1);
    check_reset_values();
    check_register_fields();
    check_bus_errors();
    check_reset_values();

    load_table("tblerr", TABLE_WORDS);
    readback_table(TABLE_WORDS);

    read_meta("tblerr", frames);
    if (frames != 1)
      fail($sformatf("case tblerr has %0d frames, expected 1", frames));
    prepare_frame("tblerr", 0, 1'b0, 1'b0);
    read_value(ADDR_DECAY, decay_before);
    read_value(ADDR_GAIN_SEED, seed_before);
    write_check(ADDR_CONTROL, 32'd1);
    check_busy_refusals(decay_before, seed_before);
    complete_frame("tblerr", 0);

    // Nothing refused above may have changed state.
    read_check(16'(8 * 5), table_words[5][31:0]);
    read_check(16'(8 * 5 + 4), table_words[5][63:32]);
    read_check(ADDR_DECAY, decay_before);
    read_check(ADDR_FRAME_COUNT, 32'd1);
    read_value(ADDR_ERRORS, error_flags);
    if (error_flags[0] !== 1'b1)
      fail($sformatf("ERRORS %08h after case tblerr, TABLE not set", error_flags));
    write_check(ADDR_ERRORS, 32'd0);
    read_check(ADDR_ERRORS, error_flags);
    write_check(ADDR_ERRORS, error_flags);
    read_check(ADDR_ERRORS, 32'd0);

    // A return with nothing outstanding is dropped and flagged.
    u_fetch.send_stray_return();
    repeat (4) @(posedge core_clk);
    read_check(ADDR_ERRORS, 32'd4);
    write_check(ADDR_ERRORS, 32'd4);
    read_check(ADDR_ERRORS, 32'd0);
  endtask

  // ---------------------------------------------------------------------------
  // Reset runs
  // ---------------------------------------------------------------------------

  // First access after a core reset, sampled at the first hclk edge after the
  // release, where the fabric side still sees the core in reset.
  task automatic first_access_after_core_reset(input int resp);
    int edge_number;
    bit ok;
    edge_number = release_edge(u_ahb.result_address_time[0]);
    if (edge_number != 1) begin
      fail($sformatf("first STATUS read sampled at hclk edge %0d after core reset release, expected 1",
                     edge_number));
    end else begin
      status_after_core_reset(resp, u_ahb.result_waits[0], u_ahb.result_address_time[0], ok);
      if (ok)
        $display("[%0.1f ns] first access after core reset: %s", $realtime, resp_name(resp));
    end
  endtask

  task automatic test_core_reset();
    int          frames;
    int          cut;
    int          resp;
    logic [31:0] data;
    realtime     assert_time;
    realtime     last_edge;

    start_up();
    load_table("main", TABLE_USED_WORDS);
    read_meta("main", frames);
    if (frames != 1)
      fail($sformatf("case main has %0d frames, expected 1", frames));
    u_fetch.configure(1'b0, 1'b0, 240, seed);
    prepare_frame("main", 0, 1'b0);

    // Cut after the first band, so that evidence rows have been written.
    cut = draw_range(CELLS_PER_BAND + 1600, 2 * CELLS_PER_BAND - 1600);
    wait_cells(cut);

    // Returns 24 cycles late push the outstanding count to about 264, which
    // must set ERRORS.LATE. The outputs from there on are undefined.
    u_score.mute();
    u_fetch.delay_returns(24);
    repeat (40) @(posedge core_clk);
    read_check(ADDR_ERRORS, 32'd2);

    // Core reset with about 240 beats in flight
    @(posedge hclk);
    #3.0;
    u_score.disarm();
    core_rst_n  = 1'b0;
    assert_time = $realtime;
    if (u_fetch.pending_edge.size() < 100)
      fail($sformatf("only %0d returns in flight at the core reset", u_fetch.pending_edge.size()));
    $display("[%0.1f ns] core reset after %0d cells, %0d returns in flight", $realtime,
             u_score.cell_count, u_fetch.pending_edge.size());

    // Core-side accesses get ERROR, the fabric-side register keeps its value.
    u_ahb.clear();
    u_ahb.add(1'b0, ADDR_STATUS, 32'd0);
    u_ahb.add(1'b0, ADDR_IRQ_ENABLE, 32'd0);
    u_ahb.add(1'b1, ADDR_DECAY, 32'h12);
    u_ahb.add(1'b0, ADDR_FRAME_COUNT, 32'd0);
    u_ahb.run();
    if (u_ahb.result_resp[0] != RESP_ERROR || u_ahb.result_resp[2] != RESP_ERROR ||
        u_ahb.result_resp[3] != RESP_ERROR)
      fail($sformatf("core-side accesses during core reset got %s, %s and %s",
                     resp_name(u_ahb.result_resp[0]), resp_name(u_ahb.result_resp[2]),
                     resp_name(u_ahb.result_resp[3])));
    if (u_ahb.result_resp[1] != RESP_OKAY || u_ahb.result_rdata[1] !== 32'd1)
      fail($sformatf("IRQ_ENABLE during core reset got %s %08h", resp_name(u_ahb.result_resp[1]),
                     u_ahb.result_rdata[1]));

    // Release 160 ns after the assertion, 3 ns after an hclk edge, so that
    // the first access is sampled at the first edge after the release.
    last_edge = assert_time - 3.0 + 160.0;
    if ($realtime > last_edge - 1.0)
      fail("accesses during the core reset ran past its end");
    else
      #(last_edge - 1.0 - $realtime);
    @(posedge hclk);
    fork
      begin
        #3.0;
        core_rst_n        = 1'b1;
        core_release_time = $realtime;
        u_fetch.clear_counts();
      end
    join_none

    // The core leaves reset at the second edge after the release and holds off
    // for 256 cycles, so a return registered at edge 259 is the first one that
    // is not dropped. With no beat outstanding it sets NONE_OUTSTANDING.
    u_fetch.send_stray_return_at(HOLDOFF_CYCLES + 3);
    bus_read(ADDR_STATUS, data, resp, 1'b1);
    if (core_release_time - assert_time < 160.0 - 0.001)
      fail($sformatf("core reset held %0.3f ns", core_release_time - assert_time));
    first_access_after_core_reset(resp);

    write_check(ADDR_CONTROL, 32'd1, RESP_ERROR);
    write_check(ADDR_FRAME_BANDS, 32'd2, RESP_ERROR);
    read_check(ADDR_FRAME_BANDS, 32'd64);
    read_check(ADDR_FRAME_COUNT, 32'd0);
    read_check(ADDR_IRQ_ENABLE, 32'd1);
    wait_holdoff_end();
    if (u_fetch.stale_returns == 0)
      fail("no return arrived after the core reset was released");
    $display("[%0.1f ns] %0d returns after the core reset release were dropped", $realtime,
             u_fetch.stale_returns);

    // The reset cleared LATE, and the return at edge 259 set NONE_OUTSTANDING.
    repeat (10) @(posedge core_clk);
    if (u_fetch.stray_edge != 0)
      fail("the return at edge 259 after the release was not sent");
    read_check(ADDR_ERRORS, 32'd4);
    write_check(ADDR_ERRORS, 32'd7);
    read_check(ADDR_ERRORS, 32'd0);

    u_fetch.configure(1'b1, 1'b1, 0, seed);
    prepare_frame("main", 0, 1'b0);
    complete_frame("main", 0);
  endtask

  task automatic test_fabric_reset();
    int          frames;
    int          cut;
    int          resp;
    int          first_resp;
    logic [31:0] data;
    logic [31:0] first_data;

    start_up();
    load_table("main", TABLE_USED_WORDS);
    read_meta("main", frames);
    if (frames != 1)
      fail($sformatf("case main has %0d frames, expected 1", frames));
    u_fetch.configure(1'b1, 1'b0, 100, seed);
    prepare_frame("main", 0, 1'b0);
    cut = draw_range(1500, 6000);
    wait_cells(cut);

    // hresetn two cycles into a core-side read, held 16 hclk cycles
    @(posedge hclk);
    fork
      begin
        repeat (2) @(posedge hclk);
        hresetn <= #(DRIVE_DELAY) 1'b0;
        $display("[%0.1f ns] hresetn asserted after %0d cells", $realtime, u_score.cell_count);
        repeat (16) @(posedge hclk);
        hresetn <= #(DRIVE_DELAY) 1'b1;
        bus_read(ADDR_STATUS, first_data, first_resp, 1'b1);
      end
      begin
        bus_read(ADDR_FRAME_COUNT, data, resp, 1'b1);
        if (resp != RESP_ABORTED)
          fail($sformatf("read cut by hresetn completed with %s", resp_name(resp)));
      end
    join
    if (first_resp != RESP_OKAY || first_data[2:0] != 3'(STATE_ACTIVE))
      fail($sformatf("first access after hresetn got %s %08h, expected OKAY with the active state",
                     resp_name(first_resp), first_data));

    read_check(ADDR_IRQ_ENABLE, 32'd0);
    read_check(ADDR_IRQ_STATUS, 32'd0);
    write_check(ADDR_IRQ_ENABLE, 32'd1);
    read_check(ADDR_IRQ_ENABLE, 32'd1);
    read_check(ADDR_FRAME_COUNT, 32'd0);
    complete_frame("main", 0);

    // hresetn while idle after an odd number of frames must not raise a
    // frame-done interrupt.
    @(posedge hclk);
    hresetn <= #(DRIVE_DELAY) 1'b0;
    repeat (16) @(posedge hclk);
    hresetn <= #(DRIVE_DELAY) 1'b1;
    bus_write(ADDR_IRQ_ENABLE, 32'd1, resp, 1'b1);
    if (resp != RESP_OKAY)
      fail($sformatf("IRQ_ENABLE write in the first cycle after hresetn got %s", resp_name(resp)));
    repeat (40) @(posedge hclk);
    read_check(ADDR_IRQ_STATUS, 32'd0);
    bus_read(ADDR_STATUS, data, resp);
    if (resp != RESP_OKAY || data[2:0] != 3'(STATE_IDLE))
      fail($sformatf("STATUS %08h (%s) after hresetn while idle", data, resp_name(resp)));
    if (irq !== 1'b0)
      fail("irq raised by hresetn while idle");
  endtask

  task automatic random_register_writes();
    int          count;
    logic [31:0] value;
    count = draw_range(10, 30);
    for (int i = 0; i < count; i++) begin
      value = draw();
      case (draw() % 9)
        0: write_check(ADDR_FRAME_BANDS, 32'(draw_range(1, 2)));
        1: write_check(ADDR_DECAY, value);
        2: write_check(ADDR_FILL, value);
        3: write_check(ADDR_ODO_SPEED, value);
        4: write_check(ADDR_ODO_YAW, value);
        5: write_check(ADDR_PRED_GAIN, value);
        6: write_check(ADDR_GAIN_CTRL, value);
        7: write_check(ADDR_GAIN_SEED + 16'(4 * (draw() % 12)), value);
        default: write_check(16'(8 * draw_range(TABLE_USED_WORDS, TABLE_WORDS - 1) + 4 * (draw() % 2)),
                             value);
      endcase
    end
    write_check(ADDR_FRAME_BANDS, 32'(draw_range(1, 2)));
    write_check(ADDR_IRQ_ENABLE, 32'(draw() % 2));
  endtask

  bit traffic_stop;
  bit traffic_done;

  // Register traffic during the frame. Responses are judged only until the
  // resets begin.
  task automatic random_traffic();
    int          resp;
    logic [15:0] address;
    bit          write;
    int          expected;

    traffic_done = 1'b0;
    while (!traffic_stop) begin
      write = 1'b0;
      case (draw() % 6)
        0: address = ADDR_STATUS;
        1: address = ADDR_FRAME_COUNT;
        2: address = ADDR_GAIN_CUR + 16'(4 * (draw() % 12));
        3: begin address = ADDR_DECAY; write = 1'b1; end
        4: address = 16'(8 * (draw() % TABLE_USED_WORDS));
        default: address = ADDR_ROLL;
      endcase
      expected = (write || address < 16'h3000) ? RESP_ERROR : RESP_OKAY;
      u_ahb.clear();
      u_ahb.add(write, address, draw(), 3'd2, TRANS_NONSEQ, 1'b0, 3'(draw() % 8), 4'(draw()));
      u_ahb.run();
      resp = u_ahb.result_resp[0];
      if (!traffic_stop && resp != expected)
        fail($sformatf("random %s 0x%04h during the frame got %s", write ? "write" : "read",
                       address, resp_name(resp)));
      if (!hresetn)
        break;
    end
    traffic_done = 1'b1;
  endtask

  task automatic test_both_resets();
    int          frames;
    int          cut;
    int          resp;
    logic [31:0] data;
    int          cells;
    logic [31:0] bands;

    start_up();
    load_table("main", TABLE_USED_WORDS);
    read_meta("main", frames);
    if (frames != 1)
      fail($sformatf("case main has %0d frames, expected 1", frames));

    // Random start state
    random_register_writes();
    read_value(ADDR_FRAME_BANDS, bands);
    if (bands < 1 || bands > 2)
      fail($sformatf("FRAME_BANDS reads %0d after random writes", bands));
    cells = int'(bands) * CELLS_PER_BAND;
    u_fetch.configure(1'b1, 1'b1, 0, seed);
    u_score.arm(cells, 1'b0, 1'b0);
    u_fetch.clear_counts();
    write_check(ADDR_CONTROL, 32'd1);
    traffic_stop = 1'b0;
    fork
      random_traffic();
    join_none
    cut = draw_range(200, cells - 2000);
    wait_cells(cut);

    // Both resets together for exactly 16 hclk cycles
    @(posedge hclk);
    traffic_stop = 1'b1;
    hresetn    <= #(DRIVE_DELAY) 1'b0;
    core_rst_n <= #(DRIVE_DELAY) 1'b0;
    #(DRIVE_DELAY);
    u_score.disarm();
    $display("[%0.1f ns] both resets after %0d cells, %0d returns in flight", $realtime, cut,
             u_fetch.pending_edge.size());
    repeat (16) @(posedge hclk);
    hresetn    <= #(DRIVE_DELAY) 1'b1;
    core_rst_n <= #(DRIVE_DELAY) 1'b1;
    core_release_time = $realtime + DRIVE_DELAY;

    // A return registered at edge 258 after the release falls in the last
    // cycle of the hold-off and must be dropped without an error, which
    // check_reset_values sees in ERRORS.
    u_fetch.send_stray_return_at(HOLDOFF_CYCLES + 2);
    if (!traffic_done)
      fail("register traffic did not stop at the resets");
    bus_read(ADDR_STATUS, data, resp, 1'b1);
    first_access_after_core_reset(resp);

    read_check(ADDR_IRQ_ENABLE, 32'd0);
    read_check(ADDR_IRQ_STATUS, 32'd0);
    wait_holdoff_end();
    if (u_fetch.stray_edge != 0)
      fail("the return at edge 258 after the release was not sent");
    check_reset_values();
    u_fetch.configure(1'b1, 1'b1, 0, seed + 7);
    prepare_frame("main", 0, 1'b0);
    complete_frame("main", 0);
  endtask

  // One register transfer between the clocks with a reset asserted in hclk
  // cycle k of it (cycle 0 holds the address phase).
  localparam int KIND_READ        = 0;
  localparam int KIND_WRITE       = 1;
  localparam int KIND_TABLE_WRITE = 2;

  localparam logic [15:0] SPARE_WORD = 16'(8 * 1400);

  task automatic transfer_with_reset(input int kind, input bit core_side, input int k);
    int          resp;
    logic [31:0] data;
    int          cut_resp;
    logic [31:0] cut_data;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [31:0] decay_start;
    longint      completed_before;
    bit          done_at_assert;
    bit          committed_at_assert;
    string       label;
    real         offset;

    decay_start = 32'h5A;
    write_check(ADDR_DECAY, decay_start);
    address = (kind == KIND_TABLE_WRITE) ? SPARE_WORD : ADDR_DECAY;
    wdata   = (kind == KIND_READ) ? 32'd0 : 32'(draw_range(1, 255));
    if (wdata == decay_start)
      wdata = 32'h33;
    label   = $sformatf("%s of 0x%04h with %s in cycle %0d", (kind == KIND_READ) ? "read" : "write",
                        address, core_side ? "core reset" : "hresetn", k);
    offset  = 1.0 + real'(draw() % 8000) / 1000.0;

    completed_before    = u_ahb.completed;
    done_at_assert      = 1'b0;
    committed_at_assert = 1'b0;
    @(posedge hclk);
    fork
      begin
        repeat (k) @(posedge hclk);
        if (core_side) begin
          #(offset);
          done_at_assert      = u_ahb.completed != completed_before;
          committed_at_assert = u_ahb.in_data_phase && hreadyout === 1'b1;
          core_rst_n          = 1'b0;
          #160.0;
          core_rst_n          = 1'b1;
          core_release_time   = $realtime;
        end else begin
          hresetn <= #(DRIVE_DELAY) 1'b0;
          repeat (16) @(posedge hclk);
          hresetn <= #(DRIVE_DELAY) 1'b1;
        end
      end
      begin
        if (kind == KIND_READ)
          bus_read(address, cut_data, cut_resp, 1'b1);
        else
          bus_write(address, wdata, cut_resp, 1'b1);
      end
    join

    // Outcome of the cut transfer
    if (core_side) begin
      if (done_at_assert || committed_at_assert) begin
        if (cut_resp == RESP_ABORTED || (done_at_assert && cut_resp != RESP_OKAY))
          fail($sformatf("%s: completed transfer got %s", label, resp_name(cut_resp)));
        else if (kind == KIND_READ && cut_resp == RESP_OKAY && cut_data !== decay_start)
          fail($sformatf("%s: read %08h, expected %08h", label, cut_data, decay_start));
      end else if (kind == KIND_TABLE_WRITE) begin
        if (cut_resp != RESP_OKAY && cut_resp != RESP_ERROR)
          fail($sformatf("%s: got %s", label, resp_name(cut_resp)));
      end else if (cut_resp != RESP_ERROR) begin
        fail($sformatf("%s: pending transfer got %s, expected ERROR", label,
                       resp_name(cut_resp)));
      end
      wait_holdoff_end();
      read_check(ADDR_DECAY, 32'hF0);
      if (kind == KIND_TABLE_WRITE) begin
        read_check(ADDR_ERRORS, 32'd0);
        write_check(SPARE_WORD, 32'hC0DE_0000 | 32'(k));
        write_check(SPARE_WORD + 16'd4, 32'h0000_BEEF);
        read_check(SPARE_WORD, 32'hC0DE_0000 | 32'(k));
        read_check(SPARE_WORD + 16'd4, 32'h0000_BEEF);
      end
    end else begin
      if (cut_resp == RESP_ERROR)
        fail($sformatf("%s: got ERROR", label));
      else if (kind == KIND_READ && cut_resp == RESP_OKAY && cut_data !== decay_start)
        fail($sformatf("%s: read %08h, expected %08h", label, cut_data, decay_start));
      bus_read(ADDR_DECAY, data, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("%s: next access got %s", label, resp_name(resp)));
      else if (kind == KIND_WRITE && data !== wdata &&
               !(data === decay_start && cut_resp == RESP_ABORTED))
        fail($sformatf("%s: DECAY reads %08h afterwards", label, data));
      else if (kind == KIND_READ && data !== decay_start)
        fail($sformatf("%s: DECAY reads %08h afterwards, expected %08h", label, data, decay_start));
    end

    // The next accesses work.
    wdata = 32'(draw_range(1, 255));
    write_check(ADDR_DECAY, wdata);
    read_check(ADDR_DECAY, wdata);
  endtask

  task automatic test_xfer_reset();
    int          resp;
    logic [31:0] data;
    int          cycles [3];
    int          iterations;

    start_up();
    write_check(ADDR_DECAY, 32'h5A);

    // Length of each kind of transfer without a reset
    bus_read(ADDR_DECAY, data, resp);
    cycles[KIND_READ] = u_ahb.result_waits[0] + 2;
    if (resp != RESP_OKAY || data !== 32'h5A)
      fail($sformatf("DECAY read got %s %08h", resp_name(resp), data));
    bus_write(ADDR_DECAY, 32'h5A, resp);
    cycles[KIND_WRITE] = u_ahb.result_waits[0] + 2;
    if (resp != RESP_OKAY)
      fail($sformatf("DECAY write got %s", resp_name(resp)));
    bus_write(SPARE_WORD, 32'h0, resp);
    cycles[KIND_TABLE_WRITE] = u_ahb.result_waits[0] + 2;
    if (resp != RESP_OKAY)
      fail($sformatf("table write got %s", resp_name(resp)));
    $display("transfer lengths in hclk cycles: read %0d, write %0d, table write %0d",
             cycles[KIND_READ], cycles[KIND_WRITE], cycles[KIND_TABLE_WRITE]);
    if (cycles[KIND_READ] < 3 || cycles[KIND_WRITE] < 3)
      fail("a core-side transfer took fewer than 3 hclk cycles, so it cannot cross the clocks");

    iterations = 0;
    for (int kind = KIND_READ; kind <= KIND_TABLE_WRITE; kind++)
      for (int k = 0; k <= cycles[kind]; k++) begin
        transfer_with_reset(kind, 1'b1, k);
        iterations++;
        if (kind != KIND_TABLE_WRITE) begin
          transfer_with_reset(kind, 1'b0, k);
          iterations++;
        end
      end
    $display("[%0.1f ns] %0d transfers cut by a reset", $realtime, iterations);
    if (iterations < 12)
      fail($sformatf("only %0d reset points tried", iterations));
  endtask

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  task automatic end_run();
    int total;
    if (run_ended)
      return;
    run_ended = 1'b1;
    total = errors + u_ahb.errors + u_fetch.errors + u_score.errors;
    if (!test_done || total != 0) begin
      if (!test_done)
        $display("BENCH FAIL: test %s did not complete (%0d check failures)", test_name, total);
      else
        $display("BENCH FAIL: test %s, %0d check failures", test_name, total);

      // Also raised as an error, so that a failing run exits with a non-zero status.
      $error("testbench checks failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    real limit_ns;

    #0.01;
    $display("test %s seed %0d period %0.3f ns hclk offset %0.3f ns", test_name, seed, period_ns,
             hclk_offset_ns);
    // About twice the longest passing run, so that a hang ends early.
    case (test_name)
      "gains", "evidence": limit_ns = 4.5e6;
      "tall":              limit_ns = 6.0e6;
      "frame":             limit_ns = 5.0e7;
      "xfer_reset":        limit_ns = 0.5e6;
      default:             limit_ns = 2.5e6;
    endcase
    limit_ns = limit_ns * period_ns / 7.84;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog at %0.0f ns", limit_ns));
        end_run();
      end
    join_none

    case (test_name)
      "workload": begin
        u_fetch.configure(1'b0, 1'b0, 24, seed);
        test_main_frame(1'b1, 1'b1);
      end
      "lat1": begin
        u_fetch.configure(1'b0, 1'b0, 1, seed);
        test_main_frame(1'b1, 1'b0);
      end
      "lat256": begin
        u_fetch.configure(1'b0, 1'b0, MAX_LATENCY, seed);
        test_main_frame(1'b1, 1'b0);
      end
      "random": begin
        u_fetch.configure(1'b1, 1'b1, 0, seed);
        test_main_frame(1'b0, 1'b0);
      end
      "gains": begin
        u_fetch.configure(1'b0, 1'b0, 64, seed);
        start_up();
        load_table("gains", TABLE_USED_WORDS);
        run_case("gains", 1'b0);
      end
      "evidence": begin
        u_fetch.configure(1'b1, 1'b0, 150, seed);
        start_up();
        load_table("evidence", TABLE_USED_WORDS);
        run_case("evidence", 1'b0);
      end
      "tall": begin
        test_tall();
      end
      "frame": begin
        test_full_frames();
      end
      "tblerr_ahb": begin
        u_fetch.configure(1'b0, 1'b0, 2, seed);
        test_tblerr_ahb();
      end
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_resets":  test_both_resets();
      "xfer_reset":   test_xfer_reset();
      default:        fail($sformatf("unknown test '%s'", test_name));
    endcase

    // Anything that leaves the block after the last check is unexpected.
    repeat (400) @(posedge core_clk);
    test_done = 1'b1;
    end_run();
  end

endmodule
