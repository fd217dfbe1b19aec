module ledge_rip_tb;
  import ledge_tb_pkg::*;

  localparam real FAB_HALF_NS = 6.25;
  localparam real TCK_HALF_NS = 25.0;
  localparam real DRIVE_NS = 1.0;

  real core_period_ns = 8.333;
  string test_name = "";

  // clocks, resets and the pins the bench drives directly
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic jtag_trst_n = 1'b1;
  logic sos_in = 1'b0;
  logic index_in = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [55:0] scan_in = 56'h0;

  wire [55:0] scan_out;
  wire [63:0] s_axis_tdata;
  wire s_axis_tvalid;
  wire s_axis_tlast;
  wire s_axis_tready;
  wire ahb_hsel;
  wire ahb_hwrite;
  wire ahb_hready;
  wire [15:0] ahb_haddr;
  wire [1:0] ahb_htrans;
  wire [2:0] ahb_hsize;
  wire [2:0] ahb_hburst;
  wire [3:0] ahb_hprot;
  wire [31:0] ahb_hwdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;
  wire jtag_tms;
  wire jtag_tdi;
  wire jtag_tdo;
  wire jtag_tdo_en;
  wire [63:0] mod_out;

  int core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // The resets fall before the first clock edge, so that a netlist that starts from a random
  // state sees the edge that its asynchronous resets act on.
  initial begin
    #0.5;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    jtag_trst_n = 1'b0;
  end

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
    end
    #2.0;
    forever begin
      clk_core = 1'b1;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    #5.3;
    forever begin
      clk_fab = 1'b1;
      #(FAB_HALF_NS);
      clk_fab = 1'b0;
      #(FAB_HALF_NS);
    end
  end

  initial begin
    #17.0;
    forever begin
      jtag_tck = 1'b1;
      #(TCK_HALF_NS);
      jtag_tck = 1'b0;
      #(TCK_HALF_NS);
    end
  end

  ledge_rip dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hready),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tdo(jtag_tdo),
    .jtag_tdo_en(jtag_tdo_en),
    .sos_in(sos_in),
    .index_in(index_in),
    .mod_out(mod_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  axis_source u_axis (
    .clk(clk_core),
    .cycle(core_cycle),
    .tready(s_axis_tready),
    .tdata(s_axis_tdata),
    .tvalid(s_axis_tvalid),
    .tlast(s_axis_tlast)
  );

  ahb_master u_ahb (
    .clk(clk_fab),
    .rst_n(rst_fab_n),
    .core_cycle(core_cycle),
    .hsel(ahb_hsel),
    .hwrite(ahb_hwrite),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  jtag_master u_jtag (
    .tck(jtag_tck),
    .trst_n(jtag_trst_n),
    .core_cycle(core_cycle),
    .tdo(jtag_tdo),
    .tdo_en(jtag_tdo_en),
    .tms(jtag_tms),
    .tdi(jtag_tdi)
  );

  print_checker u_print (
    .clk(clk_core),
    .cycle(core_cycle),
    .mod_out(mod_out)
  );

  // case data
  string case_dir = "";
  logic [31:0] meta [0:15];
  logic [31:0] case_ftheta [0:511];
  logic [23:0] case_offsets [0:63];
  logic [23:0] case_offsets_alt [0:63];
  int tiles = 0;
  int beat_count = 0;
  int tile_first [0:7];
  int tile_last [0:7];

  // what the bench knows of the sweep state
  int last_accepted_s = -1;
  bit facet_known = 1'b0;
  int facet = -1;
  bit index_pending = 1'b0;
  bit bist_since_reset = 1'b0;
  bit print_enable = 1'b0;
  bit measure_next = 1'b0;

  // port checks while a reset is asserted
  bit judge_ports = 1'b0;
  bit expect_tready_low = 1'b0;
  int core_reset_age = 0;

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_age <= core_reset_age + 1;
    end else begin
      core_reset_age <= 0;
    end
    if (judge_ports && !rst_core_n && !test_mode && core_reset_age >= 1 && s_axis_tready !== 1'b0) begin
      bench_fail("s_axis_tready is high while rst_core_n is asserted");
    end
    if (judge_ports && expect_tready_low && s_axis_tready !== 1'b0) begin
      bench_fail("s_axis_tready is high during memory BIST");
    end
  end

  always @(negedge clk_fab) begin
    if (judge_ports && !rst_fab_n && !test_mode) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0) begin
        bench_fail($sformatf("while rst_fab_n is asserted hreadyout is %b, hresp %b and irq %b",
                             ahb_hreadyout, ahb_hresp, irq));
      end
    end
  end

  // returns 1 ns after rising edge `target`, or at the next falling edge once it has passed; the
  // cycle count is read at a falling edge, since at a rising edge it may not have counted yet
  task automatic wait_cycle(input int target);
    @(negedge clk_core);
    if (core_cycle < target) begin
      repeat (target - core_cycle) @(posedge clk_core);
      #(DRIVE_NS);
    end
  endtask

  task automatic wait_cycles(input int count);
    wait_cycle(core_cycle + count);
  endtask

  function automatic int max_of(input int first, input int second);
    return (first > second) ? first : second;
  endfunction

  // the usual period, or later where bus accesses ran long (a core register access waits while
  // the core is busy with a swap)
  function automatic int next_sos(input int s);
    return max_of(s + SOS_PERIOD, core_cycle + 16);
  endfunction

  // case files
  // loops marked unroll_disable stay loops in Verilator, which otherwise copies every task called
  // in them once an iteration and makes the build slow
  task automatic load_case(input string name);
    case_dir = {"tests/cases/", name};
    $readmemh({case_dir, "/meta.hex"}, meta);
    beat_count = meta[0];
    tiles = meta[1];
    if (tiles < 1 || tiles > 6) begin
      bench_fail($sformatf("case %s names %0d tiles", name, tiles));
    end
    tile_first[0] = 0;
    for (int n = 1; n < tiles; n++) begin
      tile_first[n] = meta[2 + n];
      tile_last[n - 1] = tile_first[n] - 1;
    end
    tile_last[tiles - 1] = beat_count - 1;
    u_axis.load({case_dir, "/stream.hex"}, beat_count);
    $readmemh({case_dir, "/ftheta.hex"}, case_ftheta);
    $readmemh({case_dir, "/offsets.hex"}, case_offsets);
    u_print.case_dir = case_dir;
    u_print.has_alt = u_print.file_exists({case_dir, "/offsets_alt.hex"});
    if (u_print.has_alt) begin
      $readmemh({case_dir, "/offsets_alt.hex"}, case_offsets_alt);
    end
    for (int e = 0; e < 512; e++) begin
      u_print.case_ftheta[e] = case_ftheta[e];
    end
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      u_print.base_offsets[j] = case_offsets[j];
      u_print.alt_offsets[j] = u_print.has_alt ? case_offsets_alt[j] : case_offsets[j];
    end
    $display("case %s: %0d beats, %0d tiles", name, beat_count, tiles);
  endtask

  // the case's nested REF beyond level 4 sits in its tile 0
  task automatic stream_tile(input int tile, input int gap_percent);
    u_axis.send(tile_first[tile], tile_last[tile], gap_percent);
    if (tile == 0 && meta[2] != 0) begin
      u_print.flags_expected = u_print.flags_expected | FLAG_NEST_ERROR;
    end
  endtask

  // bus access
  task automatic note_write(input logic [15:0] address, input logic [31:0] data);
    if (address == REG_CTRL) begin
      print_enable = data[0];
    end
    if (address >= REG_OFFSET && address < REG_OFFSET + 16'h0100) begin
      u_print.set_offset((address - REG_OFFSET) / 4, data[23:0]);
    end
    if (address >= REG_FTHETA && address < REG_FTHETA + 16'h0800) begin
      u_print.ftheta[(address - REG_FTHETA) / 4] = data;
      u_print.entry_written[(address - REG_FTHETA) / 4] = 1'b1;
    end
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit dropped;
    u_ahb.transfer(1'b1, address, data, 3'd2, rdata, error, dropped);
    if (error || dropped) begin
      bench_fail($sformatf("write of %08h to 0x%04h ended with ERROR", data, address));
    end
    note_write(address, data);
  endtask

  task automatic ahb_write_raw(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit dropped;
    u_ahb.transfer(1'b1, address, data, 3'd2, rdata, error, dropped);
    if (error || dropped) begin
      bench_fail($sformatf("write of %08h to 0x%04h ended with ERROR", data, address));
    end
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit dropped;
    u_ahb.transfer(1'b0, address, 32'h0, 3'd2, data, error, dropped);
    if (error || dropped) begin
      bench_fail($sformatf("read of 0x%04h ended with ERROR", address));
    end
  endtask

  task automatic ahb_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      bench_fail($sformatf("%s: 0x%04h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
    end
  endtask

  task automatic ahb_expect_error(input bit write, input logic [15:0] address, input logic [2:0] size, input string what);
    logic [31:0] rdata;
    bit error;
    bit dropped;
    u_ahb.transfer(write, address, 32'hFFFF_FFFF, size, rdata, error, dropped);
    if (!error) begin
      bench_fail($sformatf("%s: %s of 0x%04h with size %0d answered OKAY, expected ERROR",
                           what, write ? "write" : "read", address, size));
    end
  endtask

  task automatic wait_core_reset_state(input bit level);
    logic [31:0] data;
    /* verilator unroll_disable */
    for (int poll = 0; poll < 64; poll++) begin
      ahb_read(REG_FAB_STATUS, data);
      if (data[0] == level) begin
        return;
      end
    end
    bench_fail($sformatf("FAB_STATUS.core_in_reset did not become %0d (reads %08h)", level, data));
  endtask

  // configuration
  // only the rows of the facets that a run prints, to keep runs short
  task automatic write_table(input int rows);
    for (int e = 0; e < 32 * rows; e++) begin
      ahb_write(REG_FTHETA + 16'(4 * e), case_ftheta[e]);
    end
  endtask

  task automatic write_offsets(input bit alt);
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      ahb_write(REG_OFFSET + 16'(4 * j), {8'h00, alt ? case_offsets_alt[j] : case_offsets[j]});
    end
  endtask

  task automatic configure(input int rows);
    write_table(rows);
    write_offsets(1'b0);
    ahb_write(REG_CTRL, 32'h1);
  endtask

  // resets
  task automatic power_on();
    wait_cycle(24);
    u_print.judge = 1'b1;
    u_jtag.judge = 1'b1;
    judge_ports = 1'b1;
    @(posedge clk_fab);
    #3.1;
    rst_fab_n = 1'b1;
    wait_cycles(3);
    #2.7;
    rst_core_n = 1'b1;
    power_on_released = 1'b1;
    @(posedge jtag_tck);
    #11.0;
    jtag_trst_n = 1'b1;
    wait_core_reset_state(1'b0);
    u_jtag.reset_logic();
    judge_macros = 1'b1;
  endtask

  task automatic forget_core_state();
    last_accepted_s = -1;
    facet_known = 1'b0;
    facet = -1;
    index_pending = 1'b0;
    bist_since_reset = 1'b0;
    print_enable = 1'b0;
    u_print.flags_expected = 4'h0;
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      u_print.set_offset(j, 24'h0);
    end
  endtask

  // the sweep under way is cut, and mod_out must be 0 a few cycles after the assertion
  task automatic core_reset_assert();
    @(posedge clk_core);
    #(core_period_ns * 0.45);
    rst_core_n = 1'b0;
    u_print.cut(core_cycle, 4);
    forget_core_state();
  endtask

  task automatic core_reset_release();
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b1;
    u_print.clear_queue();
  endtask

  // asserted and released between two rising edges, the shortest core reset
  task automatic core_reset_pulse();
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    rst_core_n = 1'b0;
    u_print.cut(core_cycle, 4);
    forget_core_state();
    #(core_period_ns * 0.4);
    rst_core_n = 1'b1;
    u_print.clear_queue();
  endtask

  // start-of-scan and index pulses, raised in order by one process: the first edge that samples
  // the pin high is the target - 2, and the pin stays high for four edges (sos_edges for a
  // start-of-scan)
  int sos_edges = 4;
  int pulse_target [0:7];
  bit pulse_index [0:7];
  int pulse_mode [0:7];
  int pulse_edges [0:7];
  int pulses_issued = 0;
  int pulses_raised = 0;
  event pulse_issued_event;
  event pulse_raised_event;

  task automatic request_pulse(input bit is_index, input int target, input int mode);
    int ticket;
    if (core_cycle >= target - 3) begin
      bench_fail($sformatf("%s for cycle %0d scheduled too late, in cycle %0d",
                           is_index ? "index pulse" : "start-of-scan", target, core_cycle));
    end
    ticket = pulses_issued;
    pulse_target[ticket % 8] = target;
    pulse_index[ticket % 8] = is_index;
    pulse_mode[ticket % 8] = mode;
    pulse_edges[ticket % 8] = is_index ? 4 : sos_edges;
    pulses_issued = pulses_issued + 1;
    -> pulse_issued_event;
    while (pulses_raised <= ticket) begin
      @(pulse_raised_event);
    end
  endtask

  task automatic sos_at(input int s, input int mode);
    request_pulse(1'b0, s, mode);
  endtask

  task automatic index_at(input int target);
    request_pulse(1'b1, target, EXPECT_BLANK);
  endtask

  initial begin : pulses
    int slot;
    int s;
    int mode;
    bit accepted;
    forever begin
      while (pulses_raised >= pulses_issued) begin
        @(pulse_issued_event);
      end
      slot = pulses_raised % 8;
      s = pulse_target[slot];
      mode = pulse_mode[slot];
      wait_cycle(s - 3);
      #(core_period_ns * 0.35);
      if (pulse_index[slot]) begin
        index_in = 1'b1;
        if (facet >= 0 && facet != 15) begin
          u_print.flags_expected = u_print.flags_expected | FLAG_INDEX_ERROR;
        end
        index_pending = 1'b1;
        facet_known = 1'b1;
      end else begin
        sos_in = 1'b1;
        accepted = !bist_since_reset && (last_accepted_s < 0 || s - last_accepted_s >= MIN_SOS_PERIOD);
        if (accepted) begin
          if (index_pending) begin
            facet = 0;
          end else if (facet >= 0) begin
            facet = (facet + 1) % 16;
          end
          index_pending = 1'b0;
          last_accepted_s = s;
          if (mode == EXPECT_PRINT && !facet_known) begin
            bench_fail("bench expects a print while the facet is unknown");
          end
          u_print.expect_sweep(s, facet_known ? facet : -1, mode, print_enable, measure_next);
          measure_next = 1'b0;
        end else begin
          if (!bist_since_reset) begin
            u_print.flags_expected = u_print.flags_expected | FLAG_SOS_EARLY;
          end
          if (mode != EXPECT_BLANK) begin
            bench_fail("bench expects a print from a start-of-scan that must be ignored");
          end
        end
      end
      pulses_raised = pulses_raised + 1;
      -> pulse_raised_event;
      wait_cycle(s - 3 + pulse_edges[slot]);
      #(core_period_ns * 0.35);
      index_in = 1'b0;
      sos_in = 1'b0;
    end
  end

  // a pin driven outside the pulse process, for pulses that the bench does not count; edge
  // `first_edge` is the first to sample the new level
  task automatic set_pin(input bit is_index, input int first_edge, input logic level);
    if (core_cycle >= first_edge - 1) begin
      bench_fail($sformatf("%s change for cycle %0d scheduled too late, in cycle %0d",
                           is_index ? "index_in" : "sos_in", first_edge, core_cycle));
    end
    wait_cycle(first_edge - 1);
    #(core_period_ns * 0.35);
    if (level && (is_index ? index_in : sos_in)) begin
      bench_fail($sformatf("%s still high from the pulse process in cycle %0d", is_index ? "index_in" : "sos_in", core_cycle));
    end
    if (is_index) begin
      index_in = level;
    end else begin
      sos_in = level;
    end
  endtask

  // flags against what the bench caused since the last check, then cleared
  task automatic check_flags(input string what);
    logic [31:0] data;
    ahb_read(REG_IRQ_STATUS, data);
    if (data[3:0] !== u_print.flags_expected) begin
      bench_fail($sformatf("%s: IRQ_STATUS is %04b, expected %04b", what, data[3:0], u_print.flags_expected));
    end
    ahb_write(REG_IRQ_STATUS, {28'h0, data[3:0]});
    ahb_expect(REG_IRQ_STATUS, 32'hF, 32'h0, {what, ", after the write-1-to-clear"});
    u_print.flags_expected = 4'h0;
  endtask

  task automatic check_irq(input logic level, input string what);
    repeat (12) @(posedge clk_fab);
    #(DRIVE_NS);
    if (irq !== level) begin
      bench_fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
    end
  endtask

  // STATUS polled for all four tile_done bits; lo is the start of the last read that saw the tile
  // incomplete, hi the end of the read that saw it complete
  task automatic poll_ready(input int from_cycle, input int until_cycle, output bit done, inout bit lo_valid,
                            inout int lo, output int hi);
    logic [31:0] status;
    int started;
    done = 1'b0;
    hi = 0;
    wait_cycle(from_cycle);
    do begin
      started = core_cycle;
      ahb_read(REG_STATUS, status);
      if (status[7:4] == 4'hF) begin
        done = 1'b1;
        hi = core_cycle;
        return;
      end
      lo_valid = 1'b1;
      lo = started;
    end while (started < until_cycle);
  endtask

  task automatic wait_ready(input int tile, input int limit, output int hi);
    bit done;
    bit lo_valid;
    int lo;
    lo_valid = 1'b0;
    lo = 0;
    poll_ready(core_cycle, core_cycle + limit, done, lo_valid, lo, hi);
    if (!done) begin
      bench_fail($sformatf("tile %0d not complete within %0d cycles", tile, limit));
    end
  endtask

  // RENDER_CYCLES against the bench's own bounds from the swap cycle and the STATUS polls
  localparam int RENDER_TOLERANCE = 8;

  task automatic check_render_cycles(input int tile, input int swap, input bit lo_valid, input int lo, input int hi,
                                     output int value);
    logic [31:0] data;
    int low;
    int high;
    ahb_read(REG_RENDER_CYCLES, data);
    value = data[15:0];
    low = (lo_valid ? lo : swap) - swap - RENDER_TOLERANCE;
    high = hi - swap + RENDER_TOLERANCE;
    if (value < low || value > high) begin
      bench_fail($sformatf("tile %0d: RENDER_CYCLES is %0d, but STATUS shows the tile complete between %0d and %0d cycles after the swap",
                           tile, value, low + RENDER_TOLERANCE, high - RENDER_TOLERANCE));
    end
  endtask

  // sweeps go on at the usual period until `tile`, whose render tile was freed at `render_from`,
  // has printed; each sweep's expectation follows from what STATUS showed before its decision.
  // render is RENDER_CYCLES where it could be read before the next swap, else -1, and measured
  // the bench's own upper bound from the STATUS polls
  task automatic print_next_tile(input int tile, input int render_from, input bit swap_known, inout int s,
                                 output int print_s, output int swap_at, output int blank_count,
                                 output int render, output int measured);
    bit done;
    bit lo_valid;
    int lo;
    int hi;
    int mode;
    bit queued;
    int candidate;
    int tentative;
    logic [31:0] data;
    done = 1'b0;
    lo_valid = 1'b0;
    lo = 0;
    hi = 0;
    queued = 1'b0;
    blank_count = 0;
    render = -1;
    measured = -1;
    forever begin
      candidate = s + SWEEP_END;
      if (!done) begin
        poll_ready(max_of(render_from + 20, core_cycle), candidate + 20, done, lo_valid, lo, hi);
        if (done) begin
          measured = hi - render_from;
          if (swap_known && core_cycle < candidate - 16) begin
            check_render_cycles(tile, render_from, lo_valid, lo, hi, render);
          end
        end
      end
      mode = EXPECT_ANY;
      if (lo_valid && lo >= candidate + 8) begin
        mode = EXPECT_BLANK;
      end else if (done && hi <= candidate - 8) begin
        mode = EXPECT_PRINT;
      end
      if (mode != EXPECT_BLANK && !queued) begin
        u_print.queue_tile_now(tile);
        queued = 1'b1;
      end
      s = next_sos(s);
      sos_at(s, mode);
      if (mode == EXPECT_PRINT) begin
        print_s = s;
        swap_at = candidate;
        return;
      end
      if (mode == EXPECT_BLANK) begin
        $display("sweep from cycle %0d: tile %0d not complete at the decision, blank", s, tile);
      end else begin
        $display("sweep from cycle %0d: tile %0d complete near the decision, blank or printing", s, tile);
      end
      if (mode == EXPECT_ANY) begin
        // the register holds this tile's count only if the swap did not come at `candidate`
        ahb_read(REG_RENDER_CYCLES, data);
        tentative = data[15:0];
        wait_cycle(s + CAPTURE_CYCLES + 2);
        if (u_print.sweep_tile[u_print.sweeps - 1] == tile) begin
          print_s = s;
          swap_at = candidate;
          return;
        end
        if (swap_known && render < 0 && done) begin
          render = tentative;
          if (render < (lo_valid ? lo : render_from) - render_from - RENDER_TOLERANCE
              || render > hi - render_from + RENDER_TOLERANCE) begin
            bench_fail($sformatf("tile %0d: RENDER_CYCLES is %0d, STATUS shows it complete between %0d and %0d cycles after the swap",
                                 tile, render, (lo_valid ? lo : render_from) - render_from, hi - render_from));
          end
        end
        done = 1'b1;
        lo_valid = 1'b0;
        hi = candidate;
      end
      blank_count = blank_count + 1;
      if (blank_count > 12) begin
        bench_fail($sformatf("tile %0d has not printed after %0d blank sweeps", tile, blank_count));
      end
    end
  endtask

  // index, a blank first sweep, then the tile streamed and swapped at that sweep's decision
  task automatic start_printing(input int tile, input int gap_percent, output int s, output int d);
    int print_s;
    int blank_count;
    int render;
    int measured;
    int first;
    s = core_cycle + 60;
    index_at(s - 40);
    sos_at(s, EXPECT_BLANK);
    stream_tile(tile, gap_percent);
    first = s;
    print_next_tile(tile, first, 1'b0, s, print_s, d, blank_count, render, measured);
  endtask

  // a tile already complete: the index makes the facet known, which swaps it at once, and a
  // start-of-scan within the prefetch time blanks one sweep before it prints
  task automatic print_ready_tile(input int tile, output int s, output int d);
    int index_cycle;
    index_cycle = core_cycle + 20;
    index_at(index_cycle);
    s = index_cycle + 10;
    sos_at(s, EXPECT_BLANK);
    u_print.queue_tile_now(tile);
    d = s + SWEEP_END;
    s = next_sos(s);
    sos_at(s, EXPECT_PRINT);
  endtask

  // the next tile streamed into the render tile freed at decision d
  task automatic print_tile(input int tile, input int gap_percent, input bit swap_known, inout int s, inout int d);
    int print_s;
    int swap_at;
    int blank_count;
    int render;
    int measured;
    stream_tile(tile, gap_percent);
    print_next_tile(tile, d, swap_known, s, print_s, swap_at, blank_count, render, measured);
    d = swap_at;
  endtask

  task automatic expect_printed(input int sweep_s, input int tile);
    wait_cycle(sweep_s + CAPTURE_CYCLES + 2);
    for (int n = u_print.sweeps - 1; n >= 0; n--) begin
      if (u_print.sweep_s[n] == sweep_s) begin
        if (u_print.sweep_tile[n] != tile) begin
          bench_fail($sformatf("sweep from cycle %0d printed tile %0d, expected tile %0d", sweep_s, u_print.sweep_tile[n], tile));
        end
        return;
      end
    end
    bench_fail($sformatf("no sweep from cycle %0d was watched", sweep_s));
  endtask

  // tap access
  task automatic tap_read_status(output logic [6:0] status);
    logic [3:0] captured;
    logic [63:0] out;
    u_jtag.ir_scan(IR_MBIST_STATUS, captured);
    u_jtag.dr_scan(64'h0, 7, out);
    status = out[6:0];
  endtask

  task automatic tap_bist_level(input logic level);
    logic [3:0] captured;
    logic [63:0] out;
    u_jtag.ir_scan(IR_MBIST_CTRL, captured);
    u_jtag.dr_scan({63'h0, level}, 1, out);
  endtask

  task automatic tap_expect_idcode(input string what);
    logic [63:0] out;
    u_jtag.dr_scan(64'h0, 32, out);
    if (out[31:0] !== ID_VALUE) begin
      bench_fail($sformatf("%s: IDCODE shifted out as %08h", what, out[31:0]));
    end
  endtask

  // workload: the checkerboard, its print while the inverse renders, then the rated tiles
  task automatic run_workload();
    int s;
    int d;
    int print_s;
    int swap_at;
    int blank_count;
    int render;
    int measured;
    int worst;
    int hi;
    int lo;
    bit lo_valid;
    bit done;
    int beats_before;
    int sweep_index;
    logic [31:0] status;
    load_case("workload");
    power_on();
    configure(16);
    u_axis.send(0, beat_count - 1, 5);

    // tile 0 renders while the facet is unknown, so every sweep is blank
    s = core_cycle + 40;
    done = 1'b0;
    while (!done) begin
      sos_at(s, EXPECT_BLANK);
      lo_valid = 1'b0;
      poll_ready(core_cycle, s + SOS_PERIOD - 150, done, lo_valid, lo, hi);
      if (!done) begin
        s = next_sos(s);
      end
      if (u_print.sweeps > 24) begin
        bench_fail("checkerboard tile not complete after 24 sweeps");
      end
    end
    $display("checkerboard complete by cycle %0d after %0d blank sweeps", hi, u_print.sweeps);

    // the index comes after this sweep's decision, so the first known facet is blank too
    index_at(max_of(core_cycle + 8, s + SWEEP_END + 10));
    s = next_sos(s);
    sos_at(s, EXPECT_BLANK);
    u_print.queue_tile_now(0);
    d = s + SWEEP_END;

    // R5 power window: tile 0 on all 64 beams while tile 1 renders and streams
    s = next_sos(s);
    measure_next = 1'b1;
    sos_at(s, EXPECT_PRINT);
    wait_cycle(s + FIRST_PIXEL);
    beats_before = u_axis.accepted;
    wait_cycle(s + FIRST_PIXEL + SWEEP_PIXELS);
    if (u_axis.accepted - beats_before < 64) begin
      bench_fail($sformatf("only %0d beats streamed during the power window", u_axis.accepted - beats_before));
    end
    ahb_read(REG_STATUS, status);
    if (status[7:4] == 4'hF) begin
      bench_fail("tile 1 complete within the power window");
    end
    expect_printed(s, 0);
    sweep_index = u_print.sweeps - 1;
    if (u_print.last_toggles != SWEEP_PIXELS - 1) begin
      bench_fail($sformatf("every beam toggles in only %0d of %0d cycles of the power window", u_print.last_toggles, SWEEP_PIXELS - 1));
    end
    if (u_print.first_pixel_measured != FIRST_PIXEL) begin
      bench_fail($sformatf("first pixel %0d cycles after the synchronized start-of-scan, the specification gives %0d",
                           u_print.first_pixel_measured, FIRST_PIXEL));
    end
    $display("power window: %0d beats streamed, every beam toggling in every cycle", u_axis.accepted - beats_before);
    $display("FIGURE power_from_ns %0.3f", u_print.sweep_from_ns[sweep_index]);
    $display("FIGURE power_to_ns %0.3f", u_print.sweep_to_ns[sweep_index]);

    // tile 1 takes several sweeps, which are blank
    print_next_tile(1, d, 1'b1, s, print_s, swap_at, blank_count, render, measured);
    $display("tile 1: RENDER_CYCLES %0d (bench bound %0d), %0d blank sweeps", render, measured, blank_count);
    d = swap_at;

    // R4 rated tiles
    worst = 0;
    /* verilator unroll_disable */
    for (int tile = 2; tile <= 5; tile++) begin
      print_next_tile(tile, d, 1'b1, s, print_s, swap_at, blank_count, render, measured);
      if (render < 0) begin
        bench_fail($sformatf("RENDER_CYCLES of tile %0d could not be read before its swap", tile));
      end
      $display("tile %0d: RENDER_CYCLES %0d (bench bound %0d), %0d blank sweeps", tile, render, measured, blank_count);
      worst = max_of(worst, render);
      d = swap_at;
    end
    $display("FIGURE render_cycles %0d", worst);
    expect_printed(print_s, 5);

    // R10 an index pulse after facet 15 sets no error
    while (facet != 15) begin
      s = next_sos(s);
      sos_at(s, EXPECT_BLANK);
    end
    index_at(s + SWEEP_END + 20);
    s = next_sos(s);
    sos_at(s, EXPECT_BLANK);
    wait_cycle(s + 100);
    ahb_expect(REG_STATUS, 32'hF01, 32'h001, "STATUS after the index that follows facet 15");
    check_flags("workload");
  endtask

  // reads of a printing sweep. After the prefetch a beam that enters word v (1 to 62) of its line
  // reads word v + 1, and nothing is read for a beam outside pixels 0 to 4,095 or after its last
  // pixel. The count runs from before the start-of-scan until the last refill is served, so no swap
  // may come at the end of the sweep.
  int refills_expected [0:3][0:1];
  int reads_before [0:3][0:1];
  int accesses_before [0:3];

  task automatic expect_refills(input int facet);
    logic [23:0] position;
    logic [23:0] next;
    int pixel;
    int word;
    int next_pixel;
    for (int b = 0; b < 4; b++) begin
      refills_expected[b][0] = 0;
      refills_expected[b][1] = 0;
    end
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      position = u_print.shadow_a[j];
      if (u_print.shadow_b[j] != position) begin
        bench_fail($sformatf("beam %0d has two possible offsets, so its refills are not known", j));
      end
      for (int k = 0; k < SWEEP_PIXELS - 1; k++) begin
        next = position + {12'h000, u_print.step_of(u_print.ftheta[32 * facet + k / 128])};
        pixel = int'($signed(position[23:10]));
        next_pixel = int'($signed(next[23:10]));
        if (pixel >= 0 && pixel < 4096 && next_pixel / 64 == pixel / 64 + 1 && next_pixel / 64 <= 62) begin
          word = next_pixel / 64 + 1;
          refills_expected[j / 16][word % 2] += 1;
        end
        position = next;
      end
    end
  endtask

  task automatic check_sweep_reads(input int s, input int facet);
    int table_from;
    int table_reads;
    string parity_name;
    if (core_cycle >= s) begin
      bench_fail($sformatf("read counts of the sweep from cycle %0d begin too late, in cycle %0d", s, core_cycle));
    end
    for (int b = 0; b < 4; b++) begin
      reads_before[b][0] = bitmap_reads[b][0];
      reads_before[b][1] = bitmap_reads[b][1];
    end
    expect_refills(facet);

    // segments 1 to 30 read entries 2 to 31, one each
    wait_cycle(s + 64);
    table_from = ftheta_reads;
    wait_cycle(s + 3900);
    table_reads = ftheta_reads - table_from;
    if (table_reads != 30) begin
      bench_fail($sformatf("the table is read %0d times in segments 1 to 30 of the sweep from cycle %0d, once a segment expected",
                           table_reads, s));
    end

    wait_cycle(s + SWEEP_END + 64);
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 2; p++) begin
        parity_name = (p == 0) ? "even" : "odd";
        if (bitmap_reads[b][p] - reads_before[b][p] != refills_expected[b][p]) begin
          bench_fail($sformatf("band %0d reads %0d %s words in the sweep from cycle %0d, its beams enter %0d that need a refill",
                               b, bitmap_reads[b][p] - reads_before[b][p], parity_name, s, refills_expected[b][p]));
        end
      end
      accesses_before[b] = bitmap_accesses[b];
    end
    $display("sweep from cycle %0d: bitmap reads of bands 0 to 3 (even/odd) %0d/%0d %0d/%0d %0d/%0d %0d/%0d, as the refills need",
             s, refills_expected[0][0], refills_expected[0][1], refills_expected[1][0], refills_expected[1][1],
             refills_expected[2][0], refills_expected[2][1], refills_expected[3][0], refills_expected[3][1]);

    // no sweep, swap, clear or piece, so every bitmap macro idles
    wait_cycles(256);
    for (int b = 0; b < 4; b++) begin
      if (bitmap_accesses[b] != accesses_before[b]) begin
        bench_fail($sformatf("band %0d accesses its bitmap %0d times with nothing to print or render",
                             b, bitmap_accesses[b] - accesses_before[b]));
      end
    end
  endtask

  // at 2.0 pixels a cycle, beams 0, 1, 4, 5 and so on of each band end their sweep one step short of
  // a word boundary, and the others leave the line on the right
  function automatic logic [23:0] refill_offset(input int j);
    int i;
    int b;
    int pixel;
    i = j % 16;
    b = j / 16;
    if (i % 4 < 2) begin
      pixel = 64 * (8 + 3 * i + 2 * b) + 62 - 2 * (SWEEP_PIXELS - 1);
    end else begin
      pixel = 64 * i + 16 * b + 8;
    end
    return 24'(pixel * 1024);
  endfunction

  // R9 offsets beyond the line at steps of 2.0 and above (facets 1 and 2); LOAD, REF, END, nesting
  task automatic run_basic();
    int s;
    int d;
    int hi;
    int counted_facet;
    int render;
    logic [31:0] first_read;
    logic [31:0] second_read;
    load_case("basic");
    power_on();
    configure(7);
    ahb_write(REG_IRQ_ENABLE, {28'h0, FLAG_NEST_ERROR});
    start_printing(0, 20, s, d);
    check_irq(1'b1, "nest_error enabled");
    check_flags("tile 0 of the basic case");
    check_irq(1'b0, "nest_error cleared");
    print_tile(1, 20, 1'b1, s, d);
    print_tile(0, 20, 1'b1, s, d);
    print_tile(1, 20, 1'b1, s, d);
    expect_printed(s, 1);
    check_flags("basic");

    // R9 reads counted in a print at 2.0 pixels a cycle; the print above left blank_pending, so the
    // next sweep is blank and its decision swaps tile 0
    counted_facet = (facet + 2) % 16;
    for (int e = 32 * counted_facet; e < 32 * counted_facet + 32; e++) begin
      ahb_write(REG_FTHETA + 16'(4 * e), 32'h0000_0800);
    end
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      ahb_write(REG_OFFSET + 16'(4 * j), {8'h00, refill_offset(j)});
    end
    stream_tile(0, 20);
    wait_ready(0, 6000, hi);
    check_render_cycles(0, d, 1'b0, 0, hi, render);
    s = next_sos(s);
    sos_at(s, EXPECT_BLANK);
    u_print.queue_tile_now(0);
    s = next_sos(s);
    sos_at(s, EXPECT_PRINT);
    if (facet != counted_facet) begin
      bench_fail($sformatf("counted print at facet %0d, not at %0d", facet, counted_facet));
    end
    check_sweep_reads(s, counted_facet);
    expect_printed(s, 0);
    check_flags("reads of a print");

    // RENDER_CYCLES kept with no tile rendering
    ahb_read(REG_RENDER_CYCLES, first_read);
    wait_cycles(2000);
    ahb_read(REG_RENDER_CYCLES, second_read);
    if (first_read[15:0] != 16'(render) || second_read[15:0] != 16'(render)) begin
      bench_fail($sformatf("RENDER_CYCLES reads %0d and then %0d with no tile rendering, the last completed tile took %0d",
                           first_read[15:0], second_read[15:0], render));
    end
  endtask

  // R3 a trapezoid placed above the tile by REF, a pad across x = 4,096
  task automatic run_clip();
    int s;
    int d;
    load_case("clip");
    power_on();
    configure(5);
    start_printing(0, 20, s, d);
    print_tile(0, 20, 1'b1, s, d);
    expect_printed(s, 0);
    check_flags("clip");
  endtask

  // R6 back-to-back pieces while long pieces hold every rasterizer
  task automatic run_credits();
    int s;
    int d;
    int stalls;
    int first;
    load_case("credits");
    power_on();
    configure(7);
    stalls = u_axis.stall_cycles;
    start_printing(0, 0, s, d);
    if (u_axis.stall_cycles == stalls) begin
      bench_fail("the stream never waited, so the bands never ran out of credits");
    end
    $display("stream held off for %0d cycles by credits", u_axis.stall_cycles - stalls);

    // at one pixel a cycle from offset 0 every pixel of every line is printed once; the rows of
    // the next three facets get that step, as the print may come after a blank sweep or two
    first = facet + 1;
    for (int entry = 32 * first; entry < 32 * (first + 3); entry++) begin
      ahb_write(REG_FTHETA + 16'(4 * entry), 32'h0000_0400);
    end
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      ahb_write(REG_OFFSET + 16'(4 * j), 32'h0);
    end
    stalls = u_axis.stall_cycles;
    print_tile(0, 0, 1'b1, s, d);
    if (u_axis.stall_cycles == stalls) begin
      bench_fail("the second stream never waited for credits");
    end
    if (facet < first || facet >= first + 3) begin
      bench_fail($sformatf("print at facet %0d, not at one of the rows of one pixel a cycle", facet));
    end
    expect_printed(s, 0);

    // beam i of every band one pixel behind beam i - 1, so that the beams of a band cross each word
    // boundary in consecutive cycles and every refill waits behind the one before; the case's table
    // varies the step around 1.0, so the crossings fall on even and odd cycles
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      ahb_write(REG_OFFSET + 16'(4 * j), {8'h00, 24'(-1024 * (j % 16))});
    end
    print_tile(0, 0, 1'b1, s, d);
    expect_printed(s, 0);
    check_flags("credits");
  endtask

  // R1 the band-ordered tile misses its sweep, the band-balanced one renders within the budget
  task automatic run_order();
    int s;
    int d;
    int hi;
    int print_s;
    int swap_at;
    int blank_count;
    int render;
    int measured;
    int first;
    load_case("order");
    power_on();
    configure(16);

    // tile 2 twice as a start, so that tile 0 renders from a swap at a known decision
    stream_tile(2, 10);
    wait_ready(2, 12000, hi);
    print_ready_tile(2, s, d);
    first = d;
    stream_tile(2, 10);
    stream_tile(0, 10);
    stream_tile(1, 10);
    stream_tile(2, 10);
    print_next_tile(2, first, 1'b0, s, print_s, d, blank_count, render, measured);
    check_flags("tile 2 as a start");

    print_next_tile(0, d, 1'b1, s, print_s, swap_at, blank_count, render, measured);
    $display("band-ordered tile 0: RENDER_CYCLES %0d (bench bound %0d), %0d blank sweeps", render, measured, blank_count);
    if (blank_count < 1 || (render >= 0 ? render : measured) <= SWEEP_PIXELS) begin
      bench_fail("band-ordered tile 0 did not miss its sweep");
    end
    check_flags("band-ordered tile");
    d = swap_at;

    print_next_tile(1, d, 1'b1, s, print_s, swap_at, blank_count, render, measured);
    // such a tile may miss its sweep; the sweeps around it follow the swap rule either way
    $display("unevenly x-ordered tile 1: RENDER_CYCLES %0d (bench bound %0d), %0d blank sweeps", render, measured, blank_count);
    check_flags("unevenly x-ordered tile");
    d = swap_at;

    print_next_tile(2, d, 1'b1, s, print_s, swap_at, blank_count, render, measured);
    $display("band-balanced tile 2: RENDER_CYCLES %0d (bench bound %0d), %0d blank sweeps", render, measured, blank_count);
    if (blank_count != 0 || render < 0 || render > SWEEP_PIXELS) begin
      bench_fail($sformatf("band-balanced tile 2 took %0d cycles and %0d blank sweeps, the budget is %0d cycles",
                           render, blank_count, SWEEP_PIXELS));
    end
    expect_printed(print_s, 2);
    check_flags("order");
  endtask

  // start offsets written around the decision that swaps `tile`: each write is followed by a
  // STATUS read, and a write that ended before a read saw unprinted still 0 is in the swap
  task automatic offsets_around_decision(input int tile, input int decision, output int first_after);
    logic [31:0] status;
    int count;
    count = 0;
    first_after = -1;
    wait_cycle(decision - 120);
    while (count < 64) begin
      ahb_write_raw(REG_OFFSET + 16'(4 * count), {8'h00, case_offsets_alt[count]});
      ahb_read(REG_STATUS, status);
      if (status[STATUS_UNPRINTED] && first_after < 0) begin
        first_after = count;
      end
      count = count + 1;
      if (first_after >= 0 && count > first_after + 4) begin
        break;
      end
    end
    if (first_after < 1) begin
      bench_fail($sformatf("no offset write ended before the swap at the decision in cycle %0d", decision));
    end
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      if (j < first_after) begin
        u_print.set_offset(j, case_offsets_alt[j]);
      end else if (j == first_after) begin
        u_print.set_offset_either(j, case_offsets[j], case_offsets_alt[j]);
      end else begin
        u_print.set_offset(j, case_offsets[j]);
      end
    end
    u_print.queue_tile_now(tile);
    for (int j = 0; j < count; j++) begin
      u_print.set_offset(j, case_offsets_alt[j]);
    end
    $display("offsets around the decision in cycle %0d: beams 0 to %0d written before the swap, beam %0d either side, beams %0d to %0d after",
             decision, first_after - 1, first_after, first_after + 1, count - 1);
  endtask

  // tile 0's last record offered so that the tile completes `margin` cycles before the decision
  // of sweep s (after it for a negative margin)
  task automatic last_record_at(input int s, input int margin, input int latency);
    int held;
    int offer;
    held = meta[8];
    u_axis.send(tile_first[0], held - 1, 20);
    offer = s + SWEEP_END - margin - latency;
    wait_cycle(offer - 1);
    u_axis.send(held, tile_last[0], 0);
    u_axis.wait_idle(400);
    if (u_axis.job_start_cycle != offer || u_axis.job_stalls != 0) begin
      bench_fail($sformatf("last record of tile 0 offered in cycle %0d with %0d stalls, planned for %0d without",
                           u_axis.job_start_cycle, u_axis.job_stalls, offer));
    end
  endtask

  // R2 swap rules and the timing of the decision, the offsets and the last span
  task automatic run_swap();
    int s;
    int d;
    int hi;
    int lo;
    bit lo_valid;
    bit done;
    int first_after;
    int held;
    int offer;
    int render;
    int latency;
    logic [31:0] status;
    load_case("swap");
    if (!u_print.has_alt) begin
      bench_fail("the swap case has no second set of start offsets");
    end
    held = meta[8];
    power_on();
    configure(10);

    // R2 an offset written just before the decision and just after it
    s = core_cycle + 60;
    index_at(s - 40);
    sos_at(s, EXPECT_BLANK);
    stream_tile(0, 20);
    wait_ready(0, SWEEP_END - 400, hi);
    d = s + SWEEP_END;
    ahb_read(REG_STATUS, status);
    if (status[STATUS_UNPRINTED] || !status[STATUS_SWEEP_ACTIVE] || status[7:4] != 4'hF) begin
      bench_fail($sformatf("before the first decision STATUS is %08h", status));
    end
    offsets_around_decision(0, d, first_after);

    // a second tile complete before the next start-of-scan must not replace the unprinted one;
    // that start-of-scan comes late enough for the new render tile's clear and tile 1
    stream_tile(1, 20);
    wait_cycle(d + 20);
    wait_ready(1, 3000, hi);
    ahb_read(REG_STATUS, status);
    if (!status[STATUS_UNPRINTED] || status[7:4] != 4'hF) begin
      bench_fail($sformatf("tile 1 complete before the start-of-scan: STATUS is %08h, tile 0 must stay unprinted", status));
    end
    s = max_of(s + SOS_PERIOD, core_cycle + 20);
    sos_at(s, EXPECT_PRINT);

    // every offset to the second set before tile 1's swap at this sweep's end
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      ahb_write(REG_OFFSET + 16'(4 * j), {8'h00, case_offsets_alt[j]});
    end
    u_print.queue_tile_now(1);
    d = s + SWEEP_END;
    s = next_sos(s);
    sos_at(s, EXPECT_PRINT);
    expect_printed(s - SOS_PERIOD, 0);

    // latency from tile 0's last record to the tile complete, from RENDER_CYCLES after the swap at d
    u_axis.send(tile_first[0], held - 1, 20);
    wait_cycle(d + 700 - 1);
    u_axis.send(held, tile_last[0], 0);
    u_axis.wait_idle(400);
    offer = u_axis.job_start_cycle;
    if (u_axis.job_stalls != 0) begin
      bench_fail("last record of tile 0 stalled, so its latency is not that of an idle pipeline");
    end
    lo_valid = 1'b0;
    poll_ready(core_cycle, core_cycle + 3000, done, lo_valid, lo, hi);
    if (!done) begin
      bench_fail("tile 0 not complete 3,000 cycles after its last record");
    end
    check_render_cycles(0, d, lo_valid, lo, hi, render);
    latency = d + render - offer;
    $display("tile 0 complete %0d cycles after its last record was offered", latency);
    if (latency < 4 || latency > 600) begin
      bench_fail($sformatf("implausible latency of %0d cycles from the last record to the tile complete", latency));
    end
    u_print.queue_tile_now(0);
    d = s + SWEEP_END;
    s = next_sos(s);
    sos_at(s, EXPECT_PRINT);

    // R2 the last span lands just after the decision: negative decision, one blank sweep
    last_record_at(s, -3, latency);
    wait_cycle(s + SWEEP_END + 20);
    ahb_read(REG_STATUS, status);
    if (status[STATUS_UNPRINTED] || !status[STATUS_BLANK_PENDING] || status[7:4] != 4'hF) begin
      bench_fail($sformatf("tile complete just after the decision: STATUS is %08h, expected blank_pending and no swap", status));
    end
    s = next_sos(s);
    sos_at(s, EXPECT_BLANK);
    u_print.queue_tile_now(0);
    d = s + SWEEP_END;
    s = next_sos(s);
    sos_at(s, EXPECT_PRINT);

    // R2 the last span lands just before the decision and prints whole in the next sweep
    last_record_at(s, 3, latency);
    u_print.queue_tile_now(0);
    d = s + SWEEP_END;
    s = next_sos(s);
    sos_at(s, EXPECT_PRINT);
    expect_printed(s, 0);
    check_flags("swap rules before the core reset");

    // a start-of-scan right after an idle swap blanks one sweep
    core_reset_assert();
    wait_cycles(40);
    core_reset_release();
    wait_core_reset_state(1'b0);
    configure(0);
    stream_tile(2, 20);
    wait_ready(2, 6000, hi);
    print_ready_tile(2, s, d);

    // a tile completed after a negative decision waits one sweep, and RENDER_CYCLES reads 0 until
    // it completes, as tile 2 was the first after the core reset
    u_axis.send(tile_first[3], tile_last[3] - 2, 20);
    wait_cycle(s + 2000);
    ahb_expect(REG_RENDER_CYCLES, 32'hFFFF, 32'h0, "RENDER_CYCLES while the first tile rendered from a swap since the core reset is incomplete");
    wait_cycle(s + SWEEP_END + 20);
    u_axis.send(tile_last[3] - 1, tile_last[3], 0);
    wait_ready(3, 2000, hi);
    ahb_read(REG_STATUS, status);
    if (status[STATUS_UNPRINTED] || !status[STATUS_BLANK_PENDING] || status[7:4] != 4'hF) begin
      bench_fail($sformatf("tile 3 complete after a negative decision: STATUS is %08h", status));
    end
    s = next_sos(s) + 200;
    sos_at(s, EXPECT_BLANK);
    u_print.queue_tile_now(3);
    s = next_sos(s);
    sos_at(s, EXPECT_PRINT);
    expect_printed(s, 3);
    check_flags("swap rules after the core reset");
  endtask

  // R10 start-of-scan and index rules, and the facet after a core reset
  task automatic run_sos();
    int s;
    int d;
    int hi;
    int before_reset;
    int origin;
    logic [31:0] status;
    load_case("basic");
    power_on();
    configure(7);
    start_printing(0, 20, s, d);

    // a glitch inside the minimum period is flagged and ignored, the print goes on
    stream_tile(1, 20);
    wait_ready(1, 3000, hi);
    u_print.queue_tile_now(1);
    sos_at(s + 2000, EXPECT_BLANK);
    wait_cycle(s + 2400);
    ahb_read(REG_STATUS, status);
    if (status[11:8] != 4'd1 || !status[STATUS_FACET_KNOWN] || !status[STATUS_SWEEP_ACTIVE] || !status[STATUS_UNPRINTED]) begin
      bench_fail($sformatf("STATUS is %08h during the sweep of facet 1", status));
    end

    // exactly the minimum period is accepted, one cycle less is not
    s = s + MIN_SOS_PERIOD;
    sos_at(s, EXPECT_PRINT);
    stream_tile(0, 20);
    wait_ready(0, 3000, hi);
    u_print.queue_tile_now(0);
    sos_at(s + MIN_SOS_PERIOD - 1, EXPECT_BLANK);
    s = s + MIN_SOS_PERIOD + 9;
    sos_at(s, EXPECT_PRINT);

    // a missed start-of-scan: the next one counts the next facet
    stream_tile(1, 20);
    wait_ready(1, 3000, hi);
    u_print.queue_tile_now(1);
    s = s + 2 * SOS_PERIOD;
    sos_at(s, EXPECT_PRINT);

    // an index pulse not after facet 15 sets index_error and the count restarts
    stream_tile(0, 20);
    wait_ready(0, 3000, hi);
    u_print.queue_tile_now(0);
    index_at(s + SWEEP_END + 20);
    s = next_sos(s);
    sos_at(s, EXPECT_PRINT);
    expect_printed(s - SOS_PERIOD, 1);
    check_flags("start-of-scan rules");

    // core reset in mid-revolution: nothing prints until an index
    before_reset = s;
    wait_cycle(s + 2000);
    core_reset_assert();
    wait_cycles(40);
    core_reset_release();
    wait_core_reset_state(1'b0);
    configure(0);
    stream_tile(1, 20);
    wait_ready(1, 6000, hi);
    s = core_cycle + 40;
    $display("first start-of-scan after the core reset %0d cycles after the last one before it", s - before_reset);
    sos_at(s, EXPECT_BLANK);
    wait_cycle(s + 200);
    // while the facet is unknown, STATUS.facet counts the accepted start-of-scans from 0 at the reset
    ahb_read(REG_STATUS, status);
    if (status[STATUS_FACET_KNOWN] || !status[STATUS_SWEEP_ACTIVE] || status[STATUS_UNPRINTED] || status[7:4] != 4'hF
        || status[11:8] != 4'd1) begin
      bench_fail($sformatf("STATUS is %08h in the first sweep with the facet unknown, expected facet 1", status));
    end
    s = next_sos(s);
    sos_at(s, EXPECT_BLANK);
    index_at(s + SWEEP_END + 20);
    // facet_known rises with the index; the facet stays that of the last start-of-scan until the next
    wait_cycle(s + SWEEP_END + 30);
    ahb_read(REG_STATUS, status);
    if (!status[STATUS_FACET_KNOWN] || status[STATUS_SWEEP_ACTIVE] || status[11:8] != 4'd2) begin
      bench_fail($sformatf("STATUS is %08h after the index, before the next start-of-scan, expected facet_known, facet 2",
                           status));
    end
    s = next_sos(s);
    sos_at(s, EXPECT_BLANK);
    u_print.queue_tile_now(1);
    s = next_sos(s);
    sos_at(s, EXPECT_PRINT);
    expect_printed(s, 1);
    check_flags("after the core reset");

    // An index pulse before a core reset counts for no start-of-scan after it: the first one after
    // the reset is facet 1 with the facet unknown, and the next index pulse sets no index_error.
    // The index after facet 1 sets index_error, which the reset clears.
    d = core_cycle + 20;
    index_at(d);
    wait_cycle(d + 20);
    core_reset_assert();
    wait_cycles(40);
    core_reset_release();
    wait_core_reset_state(1'b0);
    s = max_of(s + SOS_PERIOD, core_cycle + 40);
    sos_at(s, EXPECT_BLANK);
    wait_cycle(s + 200);
    ahb_read(REG_STATUS, status);
    if (status[STATUS_FACET_KNOWN] || !status[STATUS_SWEEP_ACTIVE] || status[STATUS_UNPRINTED] || status[11:8] != 4'd1) begin
      bench_fail($sformatf("STATUS is %08h in the first sweep after a core reset that followed an index pulse, expected facet 1 unknown",
                           status));
    end
    index_at(s + SWEEP_END + 20);
    wait_cycle(s + SWEEP_END + 30);
    check_flags("index pulses on each side of a core reset");

    // sos_in high at the end of a core reset, with pulses 150 cycles wide
    sos_edges = 150;
    s = next_sos(s);
    origin = s - 2;
    sos_at(s, EXPECT_BLANK);

    // one step per facet, kept over the reset
    /* verilator unroll_disable */
    for (int e = 0; e < 96; e++) begin
      ahb_write(REG_FTHETA + 16'(4 * e), 32'(1000 + 3 * (e / 32)));
    end

    // pulse 1 comes during the reset and outlasts it
    wait_cycle(origin + 3999);
    core_reset_assert();
    set_pin(1'b0, origin + 4200, 1'b1);
    wait_cycle(origin + 4299);
    core_reset_release();
    set_pin(1'b0, origin + 4350, 1'b0);
    wait_core_reset_state(1'b0);
    ahb_expect(REG_STATUS, 32'h1FFF, 32'h0, "STATUS after a core reset that ended with sos_in high");

    // facets 0 to 2 from the index on
    stream_tile(0, 20);
    configure(0);
    wait_ready(0, 2500, hi);
    index_at(origin + 8362);
    s = origin + 8402;
    sos_at(s, EXPECT_PRINT);
    u_print.queue_tile_now(0);
    d = s;
    wait_cycle(s + 100);
    ahb_expect(REG_STATUS, 32'hF07, 32'h007, "STATUS in the sweep of the first start-of-scan after the index");
    print_tile(1, 20, 1'b0, s, d);
    print_tile(0, 20, 1'b1, s, d);
    expect_printed(s, 0);
    sos_edges = 4;
    check_flags("start-of-scan high at the end of a core reset");
  endtask

  // R7 core reset alone in mid-traffic, the ports while it is held, a transfer on each port in
  // the first cycle after it, then a reload
  bit inflight_done = 1'b0;
  bit inflight_error = 1'b0;
  bit inflight_dropped = 1'b0;
  logic [31:0] inflight_data = 32'h0;

  task automatic start_inflight(input bit write, input logic [15:0] address, input logic [31:0] data);
    inflight_done = 1'b0;
    fork
      begin
        u_ahb.transfer(write, address, data, 3'd2, inflight_data, inflight_error, inflight_dropped);
        inflight_done = 1'b1;
      end
    join_none
    @(posedge clk_fab);
    @(posedge clk_fab);
  endtask

  task automatic wait_inflight();
    for (int wait_count = 0; wait_count < 1000 && !inflight_done; wait_count++) begin
      @(posedge clk_fab);
    end
    if (!inflight_done) begin
      bench_fail("transfer in flight never ended");
    end
  endtask

  // the first transfer right after rst_core_n rises: refused with ERROR while the core is still
  // seen in reset, or served; the stream beat waiting since the reset must be taken soon after
  task automatic first_after_core_reset(input bit write, output bit error, output logic [31:0] data);
    int released;
    int accepted_before;
    bit dropped;
    accepted_before = u_axis.accepted;
    core_reset_release();
    released = core_cycle;
    fork
      begin
        while (u_axis.accepted == accepted_before && core_cycle < released + 40) begin
          @(posedge clk_core);
          #(DRIVE_NS + 0.2);
        end
        if (u_axis.accepted == accepted_before) begin
          bench_fail($sformatf("stream beat offered since the core reset not taken within 40 cycles of its release in cycle %0d (tready %b)",
                               released, s_axis_tready));
        end
      end
    join_none
    u_ahb.transfer(write, write ? REG_CTRL : REG_IRQ_ENABLE, 32'h1, 3'd2, data, error, dropped);
    $display("%s in the first fabric cycle after the core reset: %s", write ? "write" : "read", error ? "ERROR" : "OKAY");
  endtask

  task automatic run_reset_core();
    int s;
    int d;
    int hi;
    int accepted_before;
    bit error;
    logic [31:0] data;
    logic [31:0] status;
    logic [6:0] tap_status;
    load_case("basic");
    power_on();
    configure(5);
    start_printing(0, 20, s, d);

    // beats flowing, the sweep printing and a core register write waiting for the core
    wait_cycle(s + 1000);
    stream_tile(0, 30);
    wait_cycle(s + 1600);
    if (!u_axis.busy) begin
      bench_fail("stream no longer flowing when the core reset comes");
    end
    start_inflight(1'b1, REG_CTRL, 32'h0);
    if (inflight_done) begin
      bench_fail("core register write ended before the core reset");
    end
    core_reset_assert();
    u_axis.abort();
    accepted_before = u_axis.accepted;
    stream_tile(0, 20);
    wait_inflight();
    if (!inflight_error) begin
      bench_fail("core register write waiting at the core reset ended OKAY, expected ERROR");
    end

    // ports while it is held
    wait_core_reset_state(1'b1);
    ahb_expect_error(1'b0, REG_CTRL, 3'd2, "core reset held");
    ahb_expect_error(1'b1, REG_CTRL, 3'd2, "core reset held");
    ahb_expect_error(1'b0, REG_STATUS, 3'd2, "core reset held");
    ahb_expect_error(1'b1, REG_OFFSET + 16'h4, 3'd2, "core reset held");
    ahb_expect_error(1'b0, REG_FTHETA + 16'h10, 3'd2, "core reset held");
    ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID during the core reset");
    tap_read_status(tap_status);
    if (!tap_status[6]) begin
      bench_fail("MBIST_STATUS.core_in_reset is 0 while rst_core_n is asserted");
    end
    if (u_axis.accepted != accepted_before) begin
      bench_fail("stream beat taken while rst_core_n is asserted");
    end

    // a write in the first cycle after the release
    first_after_core_reset(1'b1, error, data);
    wait_core_reset_state(1'b0);
    ahb_expect(REG_CTRL, 32'h1, error ? 32'h0 : 32'h1, "CTRL after a write in the first cycle after the core reset");

    // a second reset, idle, and a read in the first cycle after it
    wait_cycles(100);
    core_reset_assert();
    u_axis.abort();
    stream_tile(0, 20);
    wait_cycles(30);
    first_after_core_reset(1'b0, error, data);
    if (!error && data[3:0] != 4'h0) begin
      bench_fail($sformatf("IRQ_ENABLE read %08h in the first cycle after the core reset", data));
    end
    wait_core_reset_state(1'b0);

    // reload: the table survived, the cells come with tile 0
    configure(0);
    u_axis.wait_idle(20000);
    wait_ready(0, 6000, hi);
    print_ready_tile(0, s, d);
    print_tile(1, 20, 1'b0, s, d);
    expect_printed(s, 1);
    check_flags("after the core resets");

    // index_in high at the end of a core reset
    s = core_cycle + 320;
    wait_cycle(s - 301);
    core_reset_assert();
    set_pin(1'b1, s - 22, 1'b1);
    set_pin(1'b0, s - 2, 1'b1);
    set_pin(1'b0, s + 3, 1'b0);
    wait_cycle(s + 99);
    core_reset_release();
    set_pin(1'b1, s + 178, 1'b0);
    wait_core_reset_state(1'b0);
    ahb_expect(REG_STATUS, 32'h1FFF, 32'h0, "STATUS after a core reset that ended with index_in high");

    // a complete tile waits while the facet is unknown
    configure(0);
    stream_tile(1, 20);
    wait_ready(1, 3000, hi);
    s = next_sos(s);
    sos_at(s, EXPECT_BLANK);
    wait_cycle(s + 200);
    ahb_read(REG_STATUS, status);
    if (status[STATUS_FACET_KNOWN] || !status[STATUS_SWEEP_ACTIVE] || status[STATUS_UNPRINTED] || status[7:4] != 4'hF) begin
      bench_fail($sformatf("STATUS is %08h in the sweep after a core reset that ended with index_in high", status));
    end

    // The next index comes after facet 1 instead of a revolution later, to keep the run short. With
    // the facet unknown it sets no index_error.
    index_at(s + SWEEP_END + 20);
    s = next_sos(s);
    sos_at(s, EXPECT_BLANK);
    u_print.queue_tile_now(1);
    s = next_sos(s);
    sos_at(s, EXPECT_PRINT);
    expect_printed(s, 1);
    check_flags("index high at the end of a core reset");
  endtask

  // fabric reset alone: printing goes on, a start-offset write in flight leaves the old or the
  // new value, and the first transfer after each reset is served normally
  task automatic run_reset_fab();
    int s;
    int d;
    int hi;
    int beam;
    logic [23:0] old_value;
    logic [23:0] new_value;
    logic [31:0] data;
    logic [31:0] first_data;
    logic [3:0] captured;
    logic [63:0] shifted;
    bit error;
    bit dropped;
    load_case("basic");
    power_on();
    configure(5);
    ahb_write(REG_IRQ_ENABLE, {28'h0, FLAG_UNDERRUN});
    start_printing(0, 20, s, d);
    check_irq(1'b1, "underrun enabled");
    stream_tile(1, 20);
    wait_ready(1, 3000, hi);
    wait_cycle(s + 400);

    /* verilator unroll_disable */
    for (int trial = 0; trial < 5; trial++) begin
      beam = 5 + 11 * trial;
      old_value = case_offsets[beam];
      new_value = old_value ^ 24'h00_A5A5;
      if (trial == 4) begin
        start_inflight(1'b0, REG_CTRL, 32'h0);
      end else begin
        start_inflight(1'b1, REG_OFFSET + 16'(4 * beam), {8'h00, new_value});
      end
      repeat (trial % 4) @(posedge clk_fab);
      #(3.0 + trial);
      rst_fab_n = 1'b0;
      wait_inflight();
      repeat (6) @(posedge clk_fab);
      #4.1;
      rst_fab_n = 1'b1;

      // the slave leaves reset at the second clk_fab edge after the release, so the
      // first address phase is sampled at the third: the first cycle after the reset ends
      @(posedge clk_fab);
      case (trial)
        0: u_ahb.transfer(1'b0, REG_OFFSET + 16'(4 * beam), 32'h0, 3'd2, first_data, error, dropped);
        1: u_ahb.transfer(1'b0, REG_ID, 32'h0, 3'd2, first_data, error, dropped);
        2: u_ahb.transfer(1'b1, REG_CTRL, 32'h1, 3'd2, first_data, error, dropped);
        default: u_ahb.transfer(1'b0, REG_IRQ_ENABLE, 32'h0, 3'd2, first_data, error, dropped);
      endcase
      if (error || dropped) begin
        bench_fail($sformatf("first transfer after the fabric reset (trial %0d) ended with ERROR", trial));
      end
      if ((trial == 1 && first_data != ID_VALUE) || (trial == 3 && first_data[3:0] != FLAG_UNDERRUN)) begin
        bench_fail($sformatf("first read after the fabric reset (trial %0d) returned %08h", trial, first_data));
      end
      if (trial < 4) begin
        ahb_read(REG_OFFSET + 16'(4 * beam), data);
        if (data[23:0] != old_value && data[23:0] != new_value) begin
          bench_fail($sformatf("offset of beam %0d is %06h after a write of %06h over %06h cut by the fabric reset",
                               beam, data[23:0], new_value, old_value));
        end
        if (trial == 0 && first_data[23:0] != data[23:0]) begin
          bench_fail($sformatf("first read of beam %0d's offset after the fabric reset returned %08h, the next read %08h",
                               beam, first_data, data));
        end
        u_print.set_offset(beam, data[23:0]);
        $display("fabric reset %0d cycles into a write: beam %0d keeps the %s value", trial % 4, beam,
                 data[23:0] == new_value ? "new" : "old");
      end
      check_irq(1'b1, "irq after the fabric reset");
    end
    if (core_cycle > s + SWEEP_END - 200) begin
      bench_fail("fabric resets ran past the decision");
    end
    ahb_expect(REG_CTRL, 32'h1, 32'h1, "CTRL after the fabric resets");
    ahb_expect(REG_IRQ_ENABLE, 32'hF, {28'h0, FLAG_UNDERRUN}, "IRQ_ENABLE after the fabric resets");
    u_print.queue_tile_now(1);
    s = next_sos(s);
    sos_at(s, EXPECT_PRINT);
    expect_printed(s - SOS_PERIOD, 0);

    // every reset pulsed in test mode is held inactive: the print, irq, the fabric registers and the
    // tap instruction go on, also when test_mode falls within a cycle of the pulses' end
    u_jtag.ir_scan(IR_BYPASS, captured);
    wait_cycle(s + 600);
    test_mode = 1'b1;
    wait_cycles(4);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    jtag_trst_n = 1'b0;
    repeat (8) @(posedge clk_fab);
    #(2.0);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    jtag_trst_n = 1'b1;
    #(1.0);
    test_mode = 1'b0;
    repeat (24) begin
      @(negedge clk_fab);
      if (irq !== 1'b1) begin
        bench_fail("irq fell after resets pulsed in test mode");
      end
    end
    ahb_expect(REG_FAB_STATUS, 32'h1, 32'h0, "FAB_STATUS after resets pulsed in test mode");
    ahb_expect(REG_CTRL, 32'h1, 32'h1, "CTRL after resets pulsed in test mode");
    ahb_expect(REG_IRQ_ENABLE, 32'hF, {28'h0, FLAG_UNDERRUN}, "IRQ_ENABLE after resets pulsed in test mode");
    u_jtag.dr_scan(64'hB3, 8, shifted);
    if (shifted[7:0] != 8'h66) begin
      bench_fail($sformatf("BYPASS shifted %02h out for b3 in after jtag_trst_n pulsed in test mode", shifted[7:0]));
    end
    expect_printed(s, 1);
    check_flags("fabric resets");
  endtask

  // jtag_trst_n alone: during an IDCODE shift and during a BIST run
  task automatic run_reset_jtag();
    int s;
    int d;
    int hi;
    int started;
    int walk_from;
    logic out;
    logic [3:0] captured;
    logic [63:0] shifted;
    logic [6:0] tap_status;
    logic [31:0] ctrl;
    logic [31:0] status;
    load_case("clip");
    power_on();
    configure(4);
    start_printing(0, 20, s, d);
    tap_expect_idcode("IDCODE after the tap reset");

    // reset in the middle of an IDCODE shift
    u_jtag.step(1'b1, 1'b0, out);
    u_jtag.step(1'b0, 1'b0, out);
    u_jtag.step(1'b0, 1'b0, out);
    /* verilator unroll_disable */
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      u_jtag.step(1'b0, 1'b0, out);
    end
    @(negedge jtag_tck);
    #7.0;
    jtag_trst_n = 1'b0;
    repeat (3) @(posedge jtag_tck);
    @(negedge jtag_tck);
    #9.0;
    jtag_trst_n = 1'b1;

    // Run-Test/Idle from the first cycle on, whether or not the release is synchronized
    u_jtag.idle(3);
    tap_expect_idcode("first access after jtag_trst_n");
    u_jtag.ir_scan(IR_BYPASS, captured);
    u_jtag.dr_scan(64'hB3, 8, shifted);
    if (shifted[7:0] != 8'h66) begin
      bench_fail($sformatf("BYPASS shifted %02h out for b3 in", shifted[7:0]));
    end
    expect_printed(s, 0);

    // reset during a BIST run, started while the tile's closing walk of REFs and ENDs runs: its
    // last record is held back until the bands are idle
    u_axis.send(tile_first[0], tile_last[0] - 2, 20);
    u_axis.wait_idle(3000);
    wait_cycles(2000);
    u_axis.send(tile_last[0] - 1, tile_last[0], 0);
    u_axis.wait_idle(100);
    walk_from = u_axis.last_accept_cycle;
    tap_bist_level(1'b1);
    started = u_jtag.update_dr_cycle;
    if (started - walk_from > 400) begin
      bench_fail($sformatf("BIST started %0d cycles after the closing walk began, not inside it", started - walk_from));
    end
    bist_since_reset = 1'b1;
    u_print.entry_written = 512'h0;
    u_print.cut(started, 48);
    wait_cycle(started + 200);
    ahb_read(REG_STATUS, status);
    if (!status[STATUS_BIST_ACTIVE]) begin
      bench_fail("STATUS.bist_active is 0 during a BIST run");
    end

    // cell-memory reads stop with the run, so the walk neither ends the tile nor nests deeper
    if (status[7:4] != 4'h0) begin
      bench_fail($sformatf("STATUS is %08h during BIST, but the walk that ends the tile was stopped", status));
    end
    ahb_expect(REG_IRQ_STATUS, {28'h0, FLAG_NEST_ERROR}, 32'h0, "nest_error during BIST");
    tap_read_status(tap_status);
    if (tap_status[0]) begin
      bench_fail("BIST done within 200 cycles, too soon for a March C- run");
    end
    @(negedge jtag_tck);
    #7.0;
    jtag_trst_n = 1'b0;
    repeat (2) @(posedge jtag_tck);
    @(negedge jtag_tck);
    #13.0;
    jtag_trst_n = 1'b1;
    u_jtag.idle(3);
    tap_expect_idcode("IDCODE after jtag_trst_n during BIST");
    /* verilator unroll_disable */
    for (int poll = 0; poll < 40; poll++) begin
      ahb_read(REG_STATUS, status);
      if (!status[STATUS_BIST_ACTIVE]) begin
        break;
      end
    end
    if (status[STATUS_BIST_ACTIVE]) begin
      bench_fail("BIST still active after jtag_trst_n cleared its start level");
    end
    tap_read_status(tap_status);
    if (tap_status[0]) begin
      bench_fail("MBIST_STATUS.done set after a BIST run cut by jtag_trst_n");
    end
    ahb_expect(REG_CTRL, 32'h1, 32'h1, "CTRL after jtag_trst_n");

    // no start-of-scan is accepted after BIST until a core reset, then a reload prints again
    sos_at(core_cycle + 20, EXPECT_BLANK);
    wait_cycles(200);
    core_reset_assert();
    u_axis.abort();
    wait_cycles(40);
    core_reset_release();
    wait_core_reset_state(1'b0);

    // March C- begins with a write of 0 upward, so the cut run has overwritten entry 0
    if (case_ftheta[0] == 32'h0) begin
      bench_fail("the clip case's table entry 0 is 0, so the overwrite cannot be seen");
    end
    ahb_expect(REG_FTHETA, 32'hFFFF_FFFF, 32'h0, "FTHETA[0] after a BIST run cut by jtag_trst_n");
    configure(4);
    start_printing(0, 20, s, d);
    expect_printed(s, 0);
    check_flags("reset_jtag");
  endtask

  // stuck bit for the macro models
  task automatic plant_fault(input string macro_path, input int address, input int bit_index, input bit value);
    fault_instance = macro_path;
    fault_address = address;
    fault_bit = bit_index;
    fault_value = value;
    fault_serial = fault_serial + 1;
  endtask

  // a whole BIST run from a rising start level, its result, and its status after the level falls
  task automatic bist_run(input logic [4:0] fail_expected, input string what);
    int started;
    logic [6:0] tap_status;
    logic [31:0] status;
    tap_bist_level(1'b1);
    started = u_jtag.update_dr_cycle;
    tap_status = 7'h0;
    while (!tap_status[0] && core_cycle < started + 60000) begin
      tap_read_status(tap_status);
    end
    if (!tap_status[0]) begin
      bench_fail($sformatf("%s: MBIST_STATUS.done not set within 60,000 cycles", what));
    end
    $display("%s: BIST done after about %0d cycles, status %07b", what, core_cycle - started, tap_status);
    if (tap_status[5:1] != fail_expected || tap_status[6]) begin
      bench_fail($sformatf("%s: MBIST_STATUS is %07b, expected done with fail bits %05b", what, tap_status, fail_expected));
    end
    ahb_read(REG_STATUS, status);
    if (!status[STATUS_BIST_ACTIVE]) begin
      bench_fail($sformatf("%s: STATUS.bist_active is 0 while MBIST_STATUS.done is held", what));
    end
    tap_read_status(tap_status);
    if (tap_status[5:0] != {fail_expected, 1'b1}) begin
      bench_fail($sformatf("%s: MBIST_STATUS changed to %07b before the start level fell", what, tap_status));
    end
    tap_bist_level(1'b0);
    /* verilator unroll_disable */
    for (int poll = 0; poll < 40; poll++) begin
      ahb_read(REG_STATUS, status);
      if (!status[STATUS_BIST_ACTIVE]) begin
        break;
      end
    end
    if (status[STATUS_BIST_ACTIVE]) begin
      bench_fail($sformatf("%s: BIST still active after its start level fell", what));
    end
    tap_read_status(tap_status);
    if (tap_status != 7'h0) begin
      bench_fail($sformatf("%s: MBIST_STATUS is %07b after the start level fell", what, tap_status));
    end
  endtask

  // Wait from the last beat of tile 2 to the BIST start. With a wait of more than about 70 cycles
  // the end-of-tile piece is in every band before the stop, and with less than about 210 the
  // bands still have odd-word writes left, so 140 sits in the middle.
  localparam int BACKLOG_WAIT = 140;

  // Wait from the BIST start to a short core reset: the band March is then about 250 words into
  // its second element, and the low words of every tile hold 1s.
  localparam int SHORT_RESET_WAIT = 1000;

  // R8 memory BIST through the tap while printing, then a core reset and a reload
  task automatic run_mbist();
    int s;
    int d;
    int hi;
    int started;
    int accepted_before;
    int delay;
    logic [3:0] captured;
    logic [63:0] shifted;
    logic [6:0] tap_status;
    logic [31:0] status;
    load_case("basic");
    power_on();
    configure(5);
    start_printing(0, 20, s, d);
    stream_tile(1, 20);
    wait_ready(1, 1000, hi);

    // the run starts about 1,100 cycles before the sweep ends, so that the cut below falls in the
    // second March element (read 0, write 1 up), where a restart from any other element fails
    wait_cycle(s + 2900);
    tap_bist_level(1'b1);
    started = u_jtag.update_dr_cycle;
    if (started > s + SWEEP_END - 600) begin
      bench_fail($sformatf("BIST started in cycle %0d, too late for the sweep from cycle %0d", started, s));
    end
    bist_since_reset = 1'b1;
    u_print.entry_written = 512'h0;
    u_print.cut(started, 48);
    wait_cycle(started + 48);
    expect_tready_low = 1'b1;
    u_axis.abort();
    accepted_before = u_axis.accepted;
    stream_tile(0, 0);
    ahb_read(REG_STATUS, status);
    if (!status[STATUS_BIST_ACTIVE]) begin
      bench_fail("STATUS.bist_active is 0 during the BIST run");
    end

    // tile 1 was complete before the run, and no swap is made at the end of the sweep
    wait_cycle(s + SWEEP_END + 20);
    ahb_read(REG_STATUS, status);
    if (status[7:4] != 4'hF || !status[STATUS_BIST_ACTIVE]) begin
      bench_fail($sformatf("STATUS is %08h after the sweep end during BIST, expected every tile_done and no swap", status));
    end

    // the start level falls in mid-run, and a second run from the start of the march passes
    tap_bist_level(1'b0);
    if (u_jtag.update_dr_cycle - started < 600 || u_jtag.update_dr_cycle - started > 1500) begin
      bench_fail($sformatf("BIST cut %0d cycles after its start, outside the second March element",
                           u_jtag.update_dr_cycle - started));
    end
    /* verilator unroll_disable */
    for (int poll = 0; poll < 40; poll++) begin
      ahb_read(REG_STATUS, status);
      if (!status[STATUS_BIST_ACTIVE]) begin
        break;
      end
    end
    if (status[STATUS_BIST_ACTIVE]) begin
      bench_fail("BIST still active after its start level fell");
    end
    tap_read_status(tap_status);
    if (tap_status != 7'h0) begin
      bench_fail($sformatf("MBIST_STATUS is %07b after the start level fell in mid-run", tap_status));
    end
    $display("memory BIST cut after about %0d cycles", core_cycle - started);
    sos_at(core_cycle + 20, EXPECT_BLANK);
    tap_bist_level(1'b1);
    started = u_jtag.update_dr_cycle;

    // Test-Logic-Reset through TMS keeps the start level
    u_jtag.reset_logic();
    u_jtag.ir_scan(IR_MBIST_CTRL, captured);
    u_jtag.dr_scan(64'h1, 1, shifted);
    if (shifted[0] !== 1'b1) begin
      bench_fail("MBIST_CTRL start level lost by Test-Logic-Reset through TMS");
    end
    ahb_read(REG_STATUS, status);
    if (!status[STATUS_BIST_ACTIVE]) begin
      bench_fail("STATUS.bist_active is 0 during the second BIST run");
    end

    tap_status = 7'h0;
    while (!tap_status[0] && core_cycle < started + 60000) begin
      tap_read_status(tap_status);
    end
    if (!tap_status[0]) begin
      bench_fail("MBIST_STATUS.done not set within 60,000 cycles");
    end
    $display("memory BIST done after about %0d cycles, status %07b", core_cycle - started, tap_status);
    if (tap_status[5:1] != 5'h0 || tap_status[6]) begin
      bench_fail($sformatf("MBIST_STATUS is %07b, expected done with no fail", tap_status));
    end
    if (u_axis.accepted != accepted_before) begin
      bench_fail("stream beat taken during memory BIST");
    end

    // R7 the start level still 1 over a core reset must not start BIST again
    core_reset_assert();
    expect_tready_low = 1'b0;
    u_axis.abort();
    wait_cycles(40);
    core_reset_release();
    wait_core_reset_state(1'b0);
    wait_cycles(200);
    tap_read_status(tap_status);
    if (tap_status[0]) begin
      bench_fail("MBIST_STATUS.done set after the core reset, with the start level still 1");
    end
    ahb_read(REG_STATUS, status);
    if (status[STATUS_BIST_ACTIVE]) begin
      bench_fail("BIST started again after the core reset although the start level never fell");
    end
    configure(5);
    start_printing(0, 20, s, d);
    print_tile(1, 20, 1'b1, s, d);
    expect_printed(s, 1);
    tap_read_status(tap_status);
    if (tap_status[0]) begin
      bench_fail("MBIST_STATUS.done set while function ran");
    end
    tap_bist_level(1'b0);
    check_flags("mbist");

    // BIST starts while every band still has odd-word writes of tile 2 to make, with the end of the
    // tile already in the band: those writes wait, so no band reports the tile done during the run
    u_jtag.ir_scan(IR_MBIST_CTRL, captured);
    stream_tile(2, 0);
    u_axis.wait_idle(20000);
    wait_cycles(BACKLOG_WAIT);
    u_jtag.dr_scan(64'h1, 1, shifted);
    started = u_jtag.update_dr_cycle;
    bist_since_reset = 1'b1;
    u_print.entry_written = 512'h0;
    /* verilator unroll_disable */
    for (int poll = 0; poll < 6; poll++) begin
      wait_cycle(started + 100 + 400 * poll);
      ahb_read(REG_STATUS, status);
      if (!status[STATUS_BIST_ACTIVE] || status[7:4] != 4'h0) begin
        bench_fail($sformatf("STATUS is %08h %0d cycles into a BIST run that stopped unwritten spans of tile 2",
                             status, core_cycle - started));
      end
    end
    tap_status = 7'h0;
    while (!tap_status[0] && core_cycle < started + 60000) begin
      tap_read_status(tap_status);
    end
    if (tap_status != 7'h01) begin
      bench_fail($sformatf("MBIST_STATUS is %07b after the run that stopped tile 2, expected done with no fail", tap_status));
    end
    ahb_expect(REG_STATUS, 32'h10F0, 32'h1000, "STATUS at the end of the run that stopped tile 2");
    tap_bist_level(1'b0);

    // stuck bits in band macros and in the top's macros, each reported by the engine that reads them
    plant_fault("u_band0.u_bitmap.u_sram_nw", 300, 45, 1'b1);
    bist_run(5'b00010, "bit 45 of word 300 stuck at 1 in band 0's nw macro");
    plant_fault("u_bitmap.u_sram_ne", 17, 6, 1'b0);
    bist_run(5'b11110, "bit 6 of word 17 stuck at 0 in the ne macro of every band");
    plant_fault("u_expander.u_cell_hi", 511, 63, 1'b1);
    bist_run(5'b00001, "bit 63 of word 511 stuck at 1 in the cell memory");
    plant_fault("u_sweep_ctrl.u_ftheta", 0, 31, 1'b0);
    bist_run(5'b00001, "bit 31 of word 0 stuck at 0 in the f-theta table");
    plant_fault("", 0, 0, 1'b0);
    bist_run(5'b00000, "no fault");

    // core resets at random points of eight BIST runs, judged by the enable checks of the SRAM
    // wrapper and the macro models
    u_jtag.ir_scan(IR_MBIST_CTRL, captured);
    /* verilator unroll_disable */
    for (int trial = 0; trial < 8; trial++) begin
      delay = $urandom_range(4000, 1000);
      u_jtag.dr_scan(64'h1, 1, shifted);
      started = u_jtag.update_dr_cycle;
      bist_since_reset = 1'b1;
      u_print.entry_written = 512'h0;
      wait_cycle(started + delay);
      ahb_read(REG_STATUS, status);
      if (!status[STATUS_BIST_ACTIVE]) begin
        bench_fail($sformatf("BIST not running %0d cycles after its start, before core reset %0d", core_cycle - started, trial));
      end
      $display("core reset %0d in a BIST run, %0d cycles after its start", trial, core_cycle - started);
      core_reset_assert();
      wait_cycles(4);
      core_reset_release();
      wait_core_reset_state(1'b0);
      u_jtag.dr_scan(64'h0, 1, shifted);
    end

    // shortest core resets in a BIST run, over one edge and then between two edges; the print
    // below shows the tile clear reaching the words that the March left at 1
    /* verilator unroll_disable */
    for (int trial = 0; trial < 2; trial++) begin
      u_jtag.dr_scan(64'h1, 1, shifted);
      started = u_jtag.update_dr_cycle;
      bist_since_reset = 1'b1;
      u_print.entry_written = 512'h0;
      wait_cycle(started + SHORT_RESET_WAIT);
      ahb_read(REG_STATUS, status);
      if (!status[STATUS_BIST_ACTIVE]) begin
        bench_fail($sformatf("BIST not running %0d cycles after its start, before short core reset %0d", core_cycle - started, trial));
      end
      $display("short core reset %0d in a BIST run, %0d cycles after its start", trial, core_cycle - started);
      if (trial == 0) begin
        core_reset_assert();
        core_reset_release();
      end else begin
        core_reset_pulse();
      end
      wait_core_reset_state(1'b0);
      u_jtag.dr_scan(64'h0, 1, shifted);
    end
    tap_read_status(tap_status);
    if (tap_status != 7'h0) begin
      bench_fail($sformatf("MBIST_STATUS is %07b after the core resets in BIST runs", tap_status));
    end
    configure(4);
    start_printing(0, 20, s, d);
    expect_printed(s, 0);
    check_flags("core resets during BIST");
  endtask

  // registers, responses and the interrupt
  task automatic run_ahb();
    int s;
    int d;
    int hi;
    int entry;
    int entry_late;
    int entry_early;
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] new_value;
    logic [31:0] late_value;
    logic [31:0] early_value;
    logic [3:0] captured;
    logic [63:0] shifted;
    logic [6:0] tap_status;
    load_case("basic");
    power_on();

    // reset values
    ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    ahb_expect(REG_FAB_STATUS, 32'h1, 32'h0, "FAB_STATUS after reset");
    ahb_expect(REG_CTRL, 32'h1, 32'h0, "CTRL after reset");
    ahb_expect(REG_STATUS, 32'h1FFF, 32'h0, "STATUS after reset");
    ahb_expect(REG_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after reset");
    ahb_expect(REG_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE after reset");
    ahb_expect(REG_RENDER_CYCLES, 32'hFFFF, 32'h0, "RENDER_CYCLES after reset");
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      ahb_expect(REG_OFFSET + 16'(4 * j), 32'hFF_FFFF, 32'h0, "OFFSET after reset");
    end
    tap_read_status(tap_status);
    if (tap_status !== 7'h0) begin
      bench_fail($sformatf("MBIST_STATUS is %07b after reset, before any BIST run", tap_status));
    end
    u_jtag.reset_logic();

    // read and write
    ahb_write(REG_CTRL, 32'h1);
    ahb_expect(REG_CTRL, 32'h1, 32'h1, "CTRL");
    ahb_write(REG_CTRL, 32'h0);
    ahb_expect(REG_CTRL, 32'h1, 32'h0, "CTRL");
    ahb_write(REG_IRQ_ENABLE, 32'hA);
    ahb_expect(REG_IRQ_ENABLE, 32'hF, 32'hA, "IRQ_ENABLE");
    ahb_write(REG_IRQ_ENABLE, 32'h5);
    ahb_expect(REG_IRQ_ENABLE, 32'hF, 32'h5, "IRQ_ENABLE");
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      pattern = (32'h0005_A5A5 + 32'h0003_A5C7 * j) ^ {j[7:0], 24'h0};
      ahb_write(REG_OFFSET + 16'(4 * j), pattern);
    end
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      pattern = (32'h0005_A5A5 + 32'h0003_A5C7 * j) ^ {j[7:0], 24'h0};
      ahb_expect(REG_OFFSET + 16'(4 * j), 32'hFF_FFFF, pattern, "OFFSET");
    end
    ahb_write(REG_OFFSET + 16'h3C, 32'hFFFF_FFFF);
    ahb_expect(REG_OFFSET + 16'h3C, 32'hFF_FFFF, 32'hFF_FFFF, "OFFSET all ones");
    ahb_write(REG_FTHETA, 32'hFFFF_FFFF);
    ahb_write(REG_FTHETA + 16'h404, 32'hA5A5_5A5A);
    ahb_write(REG_FTHETA + 16'h7FC, 32'h5A5A_A5A5);
    ahb_expect(REG_FTHETA, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "FTHETA[0]");
    ahb_expect(REG_FTHETA + 16'h404, 32'hFFFF_FFFF, 32'hA5A5_5A5A, "FTHETA[257]");
    ahb_expect(REG_FTHETA + 16'h7FC, 32'hFFFF_FFFF, 32'h5A5A_A5A5, "FTHETA[511]");

    // IDLE and unselected transfers are not taken, a SEQ beat of a burst is
    u_ahb.trans_kind = 2'b00;
    ahb_write_raw(REG_CTRL, 32'h1);
    u_ahb.trans_kind = 2'b10;
    u_ahb.select = 1'b0;
    ahb_write_raw(REG_CTRL, 32'h1);
    u_ahb.select = 1'b1;
    ahb_expect(REG_CTRL, 32'h1, 32'h0, "CTRL after IDLE and unselected writes");
    u_ahb.trans_kind = 2'b11;
    u_ahb.burst = 3'd1;
    ahb_write(REG_IRQ_ENABLE, 32'h9);
    ahb_expect(REG_IRQ_ENABLE, 32'hF, 32'h9, "IRQ_ENABLE written and read in a burst");
    u_ahb.trans_kind = 2'b10;
    u_ahb.burst = 3'd0;
    ahb_write(REG_IRQ_ENABLE, 32'h0);

    // ERROR for a bad size, an unaligned and an unmapped address
    ahb_expect_error(1'b0, REG_ID, 3'd0, "byte size");
    ahb_expect_error(1'b0, REG_ID, 3'd1, "halfword size");
    ahb_expect_error(1'b0, REG_CTRL, 3'd3, "doubleword size");
    ahb_expect_error(1'b1, REG_CTRL, 3'd1, "halfword write");
    ahb_expect_error(1'b1, REG_CTRL, 3'd0, "byte write");
    ahb_expect(REG_CTRL, 32'h1, 32'h0, "CTRL after refused writes");
    ahb_expect_error(1'b0, 16'h0002, 3'd2, "unaligned");
    ahb_expect_error(1'b0, 16'h0011, 3'd2, "unaligned");
    ahb_expect_error(1'b1, REG_OFFSET + 16'h1, 3'd2, "unaligned write");
    ahb_expect(REG_OFFSET, 32'hFF_FFFF, 32'h0005_A5A5, "OFFSET[0] after an unaligned write");
    ahb_expect_error(1'b0, 16'h0008, 3'd2, "unmapped");
    ahb_expect_error(1'b0, 16'h000C, 3'd2, "unmapped");
    ahb_expect_error(1'b0, 16'h0024, 3'd2, "unmapped");
    ahb_expect_error(1'b0, 16'h0100, 3'd2, "unmapped");
    ahb_expect_error(1'b0, 16'h07FC, 3'd2, "unmapped");
    ahb_expect_error(1'b0, 16'h1100, 3'd2, "unmapped");
    ahb_expect_error(1'b0, 16'h2000, 3'd2, "unmapped");
    ahb_expect_error(1'b0, 16'hFFFC, 3'd2, "unmapped");
    ahb_expect_error(1'b1, 16'h0024, 3'd2, "unmapped write");
    ahb_expect_error(1'b1, 16'h1100, 3'd2, "unmapped write");

    // core registers while the core is in reset
    core_reset_assert();
    wait_core_reset_state(1'b1);
    ahb_expect_error(1'b0, REG_CTRL, 3'd2, "core in reset");
    ahb_expect_error(1'b1, REG_CTRL, 3'd2, "core in reset");
    ahb_expect_error(1'b0, REG_IRQ_STATUS, 3'd2, "core in reset");
    ahb_expect_error(1'b1, REG_OFFSET + 16'h4, 3'd2, "core in reset");
    ahb_expect_error(1'b0, REG_FTHETA + 16'h8, 3'd2, "core in reset");
    ahb_expect_error(1'b0, REG_RENDER_CYCLES, 3'd2, "core in reset");
    ahb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID while the core is in reset");
    ahb_expect(REG_FAB_STATUS, 32'h1, 32'h1, "FAB_STATUS while the core is in reset");
    wait_cycles(8);
    core_reset_release();
    wait_core_reset_state(1'b0);
    ahb_expect(REG_CTRL, 32'h1, 32'h0, "CTRL after a write refused during the core reset");
    ahb_expect(REG_OFFSET + 16'h4, 32'hFF_FFFF, 32'h0, "OFFSET[1] cleared by the core reset");
    ahb_expect(REG_FTHETA + 16'h404, 32'hFFFF_FFFF, 32'hA5A5_5A5A, "FTHETA[257] kept over the core reset");

    // flags: underrun, nest_error, sos_early and index_error
    configure(6);
    start_printing(0, 20, s, d);
    sos_at(s + 1500, EXPECT_BLANK);
    stream_tile(1, 20);
    wait_ready(1, 3000, hi);
    wait_cycle(s + 2000);
    ahb_read(REG_STATUS, data);
    if (data[12:0] != {1'b0, 4'd1, 4'h0, 4'b0111} && data[12:0] != {1'b0, 4'd1, 4'hF, 4'b0111}) begin
      bench_fail($sformatf("STATUS is %08h in the printing sweep of facet 1", data));
    end
    index_at(s + SWEEP_END + 10);

    // print_enable 0: the next sweep is blank without underrun, and the tile waits
    ahb_write(REG_CTRL, 32'h0);
    u_print.queue_tile_now(1);
    d = s + SWEEP_END;
    s = next_sos(s);
    sos_at(s, EXPECT_BLANK);
    wait_cycle(s + 200);
    ahb_expect(REG_STATUS, 32'h1FFF, {19'h0, 1'b0, 4'd0, 4'h0, 4'b0111}, "STATUS in a blank sweep with a tile kept");
    stream_tile(0, 20);
    wait_ready(0, 3000, hi);
    if (core_cycle > s + SWEEP_END - 40) begin
      bench_fail("tile 0 completed too late for the end of the blank sweep");
    end
    ahb_expect(REG_IRQ_STATUS, 32'hF, {28'h0, u_print.flags_expected}, "IRQ_STATUS with every flag");
    if (u_print.flags_expected != 4'hF) begin
      bench_fail($sformatf("bench raised flags %04b, all four expected", u_print.flags_expected));
    end
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    check_irq(1'b0, "no flag enabled");
    /* verilator unroll_disable */
    for (int flag = 0; flag < 4; flag++) begin
      ahb_write(REG_IRQ_ENABLE, 32'h1 << flag);
      check_irq(1'b1, $sformatf("flag %0d enabled", flag));
    end
    ahb_write(REG_IRQ_STATUS, 32'h0);
    ahb_expect(REG_IRQ_STATUS, 32'hF, 32'hF, "IRQ_STATUS after writing 0");
    ahb_write(REG_IRQ_STATUS, 32'h5);
    ahb_expect(REG_IRQ_STATUS, 32'hF, 32'hA, "IRQ_STATUS after clearing underrun and sos_early");
    ahb_write(REG_IRQ_ENABLE, 32'h5);
    check_irq(1'b0, "cleared flags enabled");
    ahb_write(REG_IRQ_ENABLE, 32'h2);
    check_irq(1'b1, "nest_error enabled");
    ahb_write(REG_IRQ_STATUS, 32'hA);
    ahb_expect(REG_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after clearing all");
    check_irq(1'b0, "all flags cleared");
    u_print.flags_expected = 4'h0;

    // the tile completed in the blank sweep does not replace the kept tile at its end
    wait_cycle(s + SWEEP_END + 20);
    ahb_read(REG_STATUS, data);
    if (!data[STATUS_UNPRINTED] || data[7:4] != 4'hF) begin
      bench_fail($sformatf("STATUS is %08h after a blank sweep that kept a tile, expected unprinted and every tile_done", data));
    end

    // the kept tile prints once print_enable is back, while table entries change under the sweep
    ahb_write(REG_CTRL, 32'h1);
    s = max_of(s + SOS_PERIOD, core_cycle + 20);
    sos_at(s, EXPECT_PRINT);
    entry = 32 * 1 + 11;
    entry_late = 32 * 1 + 13;
    entry_early = 32 * 1 + 10;
    new_value = 32'hC3A5_F400;
    late_value = 32'h1B2C_3600;
    early_value = 32'h9D8E_7300;
    wait_cycle(s + 1 + 128 * 10 + 50);
    ahb_write_raw(REG_FTHETA + 16'(4 * entry), new_value);
    u_print.alt_entry = entry;
    u_print.alt_entry_value = new_value;
    ahb_write_raw(REG_FTHETA + 16'(4 * entry_late), late_value);
    u_print.ftheta[entry_late] = late_value;
    ahb_write_raw(REG_FTHETA + 16'(4 * entry_early), early_value);
    if (core_cycle > s + 1 + 128 * 12 - 40) begin
      bench_fail("table writes during the sweep took too long for the test's timing");
    end
    expect_printed(s, 1);
    u_print.alt_entry = -1;
    u_print.ftheta[entry] = new_value;
    u_print.ftheta[entry_early] = early_value;
    ahb_expect(REG_FTHETA + 16'(4 * entry), 32'hFFFF_FFFF, new_value, "FTHETA entry written during the sweep");
    ahb_expect(REG_FTHETA + 16'(4 * entry_early), 32'hFFFF_FFFF, early_value, "FTHETA entry written during the sweep");
    ahb_write(REG_FTHETA + 16'(4 * entry), case_ftheta[entry]);
    ahb_write(REG_FTHETA + 16'(4 * entry_late), case_ftheta[entry_late]);
    ahb_write(REG_FTHETA + 16'(4 * entry_early), case_ftheta[entry_early]);

    // the waiting tile 0, then RENDER_CYCLES of a tile rendered after a known swap
    u_print.queue_tile_now(0);
    d = s + SWEEP_END;
    s = next_sos(s);
    sos_at(s, EXPECT_PRINT);
    print_tile(0, 20, 1'b1, s, d);

    // tile 1 complete and an empty tile (the NOP with tlast that ends tile 1) waiting behind it:
    // after the swap the empty tile is complete only once the new render tile is cleared
    stream_tile(1, 20);
    wait_ready(1, 3000, hi);
    u_axis.send(tile_last[1] - 1, tile_last[1], 0);
    if (core_cycle > s + SWEEP_END - 100) begin
      bench_fail("tile 1 and the empty tile streamed too late for the end of the sweep");
    end
    expect_printed(s, 0);
    wait_cycle(s + SWEEP_END + 600);
    ahb_read(REG_STATUS, data);
    ahb_read(REG_RENDER_CYCLES, pattern);
    if (!data[STATUS_UNPRINTED] || data[7:4] != 4'hF || pattern[15:0] < 16'd512) begin
      bench_fail($sformatf("empty tile after a swap: STATUS %08h, RENDER_CYCLES %0d, the clear alone takes 512 cycles",
                           data, pattern[15:0]));
    end

    // the tap
    tap_expect_idcode("IDCODE after the tap reset");
    u_jtag.ir_scan(IR_IDCODE, captured);
    tap_expect_idcode("IDCODE selected");
    u_jtag.ir_scan(IR_BYPASS, captured);
    u_jtag.dr_scan(64'h5C, 8, shifted);
    if (shifted[7:0] != 8'hB8) begin
      bench_fail($sformatf("BYPASS shifted %02h out for 5c in", shifted[7:0]));
    end
    u_jtag.ir_scan(4'b0110, captured);
    u_jtag.dr_scan(64'h01, 4, shifted);
    if (shifted[3:0] != 4'h2) begin
      bench_fail($sformatf("an unused instruction does not select BYPASS: %01h shifted out", shifted[3:0]));
    end

    // scans through the pause states, and captures with nothing shifted
    u_jtag.ir_scan_paused(IR_IDCODE, 2, captured);
    u_jtag.dr_capture_only();
    u_jtag.dr_scan_paused(64'h0, 32, 13, shifted);
    if (shifted[31:0] !== ID_VALUE) begin
      bench_fail($sformatf("IDCODE shifted out as %08h across Pause-DR", shifted[31:0]));
    end
    u_jtag.ir_capture_only();
    u_jtag.ir_scan(IR_IDCODE, captured);
    tap_expect_idcode("IDCODE after an IR capture with nothing shifted");

    // Test-Logic-Reset through TMS selects IDCODE
    u_jtag.ir_scan(IR_BYPASS, captured);
    u_jtag.reset_logic();
    tap_expect_idcode("IDCODE after Test-Logic-Reset through TMS");
    check_flags("ahb");
  endtask

  // watchdog
  initial begin
    int limit_us;
    limit_us = 3000;
    if ($value$plusargs("limit_us=%d", limit_us)) begin
    end
    #(limit_us * 1000.0);
    bench_fail($sformatf("watchdog: run %s did not finish in %0d us", test_name, limit_us));
  end

  task automatic finish_run();
    string printed;
    wait_cycles(8);
    printed = "";
    for (int n = 0; n < u_print.sweeps; n++) begin
      if (u_print.sweep_tile[n] >= 0) begin
        printed = {printed, $sformatf(" %0d/f%0d", u_print.sweep_tile[n], u_print.sweep_facet[n])};
      end
    end
    $display("tiles printed, with their facets:%s", printed);
    $display("run %s: %0d sweeps watched, %0d printed and checked, %0d against model files, %0d blank",
             test_name, u_print.sweeps, u_print.prints, u_print.file_checks, u_print.blanks);
    $display("bus: %0d transfers, %0d core cycles each on average", u_ahb.transfers,
             u_ahb.transfer_cycles / (u_ahb.transfers > 0 ? u_ahb.transfers : 1));
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      bench_fail("no run named with +test=");
    end
    case (test_name)
      "workload",
      "basic",
      "clip",
      "order",
      "swap",
      "credits",
      "sos",
      "reset_core",
      "reset_fab",
      "reset_jtag",
      "mbist",
      "ahb": begin
      end
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
  end

  // one process a run keeps each run's code apart
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "basic") begin
      run_basic();
      finish_run();
    end
  end

  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "clip") begin
      run_clip();
      finish_run();
    end
  end

  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "order") begin
      run_order();
      finish_run();
    end
  end

  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "swap") begin
      run_swap();
      finish_run();
    end
  end

  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "credits") begin
      run_credits();
      finish_run();
    end
  end

  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "sos") begin
      run_sos();
      finish_run();
    end
  end

  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "reset_core") begin
      run_reset_core();
      finish_run();
    end
  end

  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "reset_fab") begin
      run_reset_fab();
      finish_run();
    end
  end

  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "reset_jtag") begin
      run_reset_jtag();
      finish_run();
    end
  end

  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "mbist") begin
      run_mbist();
      finish_run();
    end
  end

  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "ahb") begin
      run_ahb();
      finish_run();
    end
  end

endmodule
