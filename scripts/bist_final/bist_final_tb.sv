module bist_final_tb;
  import ledge_tb_pkg::*;

  localparam real FAB_HALF_NS = 6.25;
  localparam real TCK_HALF_NS = 25.0;
  localparam int RUN_CYCLES = 60000;
  localparam int MACROS = 19;

  real core_period_ns = 8.333;

  // clocks, resets and the pins held for the whole run
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic jtag_trst_n = 1'b1;

  wire [55:0] scan_out;
  wire s_axis_tready;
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
    .s_axis_tdata(64'h0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .ahb_hsel(1'b0),
    .ahb_hwrite(1'b0),
    .ahb_hready(1'b1),
    .ahb_haddr(16'h0),
    .ahb_htrans(2'b00),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'h3),
    .ahb_hwdata(32'h0),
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
    .sos_in(1'b0),
    .index_in(1'b0),
    .mod_out(mod_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(56'h0),
    .scan_out(scan_out)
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

  // the macros, and the engine whose fail bit each one sets
  string macro_path [MACROS];
  int macro_width [MACROS];
  logic [4:0] macro_engine [MACROS];

  initial begin
    string corner [4] = '{"nw", "ne", "sw", "se"};
    macro_path[0] = "u_expander.u_cell_lo";
    macro_path[1] = "u_expander.u_cell_hi";
    macro_path[2] = "u_sweep_ctrl.u_ftheta";
    for (int m = 0; m < 3; m++) begin
      macro_width[m] = m == 2 ? 32 : 64;
      macro_engine[m] = 5'b00001;
    end
    for (int band = 0; band < 4; band++) begin
      for (int m = 0; m < 4; m++) begin
        macro_path[3 + 4 * band + m] = $sformatf("u_band%0d.u_bitmap.u_sram_%s", band, corner[m]);
        macro_width[3 + 4 * band + m] = 64;
        macro_engine[3 + 4 * band + m] = 5'b00010 << band;
      end
    end
  end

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

  task automatic plant_fault(input string path, input int address, input int bit_index, input bit value);
    fault_instance = path;
    fault_address = address;
    fault_bit = bit_index;
    fault_value = value;
    fault_serial = fault_serial + 1;
  endtask

  int runs = 0;
  int failures = 0;

  // one run from a rising start level to the status clear after the level falls
  task automatic bist_run(input logic [4:0] fail_expected, input string what);
    int started;
    logic [6:0] status;
    bit good;
    runs++;
    good = 1'b1;
    tap_bist_level(1'b1);
    started = u_jtag.update_dr_cycle;
    status = 7'h0;
    while (!status[0] && core_cycle < started + RUN_CYCLES) begin
      tap_read_status(status);
    end
    if (!status[0] || status[6] || status[5:1] != fail_expected) begin
      good = 1'b0;
    end
    $display("BIST %s: done %b after about %0d cycles, fail bits %05b, expected %05b",
             what, status[0], core_cycle - started, status[5:1], fail_expected);
    tap_read_status(status);
    if (status[5:0] != {fail_expected, 1'b1}) begin
      $display("BIST %s: status changed to %07b before the start level fell", what, status);
      good = 1'b0;
    end
    tap_bist_level(1'b0);
    /* verilator unroll_disable */
    for (int poll = 0; poll < 40; poll++) begin
      tap_read_status(status);
      if (status == 7'h0) begin
        break;
      end
    end
    if (status != 7'h0) begin
      $display("BIST %s: status %07b after the start level fell", what, status);
      good = 1'b0;
    end
    $display("BIST %s %s", what, good ? "PASS" : "FAIL");
    if (!good) begin
      failures++;
    end
  endtask

  // watchdog
  initial begin
    #(3.0e6);
    $display("BIST FINAL FAIL: watchdog after %0d runs", runs);
    $finish;
  end

  initial begin
    logic [6:0] status;
    int address;
    int bit_index;

    // resets released in the bench's order, then the tap from Test-Logic-Reset
    repeat (24) @(posedge clk_core);
    @(posedge clk_fab);
    #3.1;
    rst_fab_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #2.7;
    rst_core_n = 1'b1;
    @(posedge jtag_tck);
    #11.0;
    jtag_trst_n = 1'b1;
    u_jtag.judge = 1'b1;
    u_jtag.reset_logic();

    // the core's reset state reaches the tap through its synchronizer
    status = 7'h40;
    /* verilator unroll_disable */
    for (int poll = 0; poll < 20 && status[6]; poll++) begin
      tap_read_status(status);
    end
    if (status != 7'h0) begin
      $display("BIST FINAL FAIL: MBIST_STATUS %07b after the resets", status);
      $finish;
    end

    plant_fault("", 0, 0, 1'b0);
    bist_run(5'b00000, "no fault");

    // a stuck bit in each macro alone, at a word and bit of its own
    /* verilator unroll_disable */
    for (int m = 0; m < MACROS; m++) begin
      address = (149 * m + 37) % 512;
      bit_index = (23 * m + 5) % macro_width[m];
      plant_fault(macro_path[m], address, bit_index, m % 2);
      bist_run(macro_engine[m], $sformatf("%s bit %0d of word %0d stuck at %0d", macro_path[m], bit_index, address, m % 2));
    end

    plant_fault("", 0, 0, 1'b0);
    bist_run(5'b00000, "no fault after the stuck bits");

    if (failures == 0) begin
      $display("BIST FINAL PASS %0d runs", runs);
    end else begin
      $display("BIST FINAL FAIL %0d of %0d runs", failures, runs);
    end
    $finish;
  end

endmodule
