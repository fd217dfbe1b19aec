`timescale 1ns/1ps

module xcheck_tb;
  localparam real CORE_PERIOD = 8.333;
  localparam real FAB_PERIOD = 12.5;
  localparam real TCK_PERIOD = 50.0;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        jtag_trst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  logic        ahb_hready = 1'b1;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        sos_in = 1'b0;
  logic        index_in = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [55:0] scan_in = '0;

  wire         s_axis_tready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq;
  wire         jtag_tdo;
  wire         jtag_tdo_en;
  wire  [63:0] mod_out;
  wire  [55:0] scan_out;

  ledge_rip dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  always #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;

  // control outputs, sampled every nanosecond once the first resets have acted
  logic checking = 1'b0;
  int   unknown_samples = 0;
  int   samples = 0;
  int   ready_seen = 0;
  int   tdo_enable_seen = 0;
  int   transfers = 0;
  string phase = "power-up reset";

  task automatic sample(input string name, input logic [63:0] value, input int width);
    logic [63:0] mask;
    mask = width == 64 ? '1 : (64'd1 << width) - 1;
    if (^(value & mask) === 1'bx) begin
      if (unknown_samples < 20)
        $display("%0.1f ns, %s: %s is %0b", $realtime, phase, name, value & mask);
      unknown_samples++;
    end
  endtask

  always #1.0 if (checking) begin
    samples++;
    sample("s_axis_tready", s_axis_tready, 1);
    sample("ahb_hreadyout", ahb_hreadyout, 1);
    sample("ahb_hresp", ahb_hresp, 1);
    sample("irq", irq, 1);
    sample("jtag_tdo_en", jtag_tdo_en, 1);
    sample("mod_out", mod_out, 64);
    sample("scan_out[55:0]", 64'(scan_out), 56);
    if (s_axis_tready === 1'b1)
      ready_seen++;
    if (jtag_tdo_en === 1'b1)
      tdo_enable_seen++;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic tck_cycle(input logic tms);
    @(negedge jtag_tck);
    jtag_tms = tms;
    @(posedge jtag_tck);
  endtask

  // a single AHB transfer, held until the slave is ready
  task automatic ahb_read(input logic [15:0] address);
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    @(posedge clk_fab);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) @(posedge clk_fab) #1;
    transfers++;
  endtask

  task automatic exercise;
    fork
      begin
        ahb_read(16'h0000);
        ahb_read(16'h0014);
      end
      begin
        // through Shift-DR and back to Run-Test/Idle
        tck_cycle(1'b0);
        tck_cycle(1'b1);
        tck_cycle(1'b0);
        tck_cycle(1'b0);
        repeat (8) tck_cycle(1'b0);
        tck_cycle(1'b1);
        tck_cycle(1'b1);
        tck_cycle(1'b0);
      end
    join
  endtask

  initial begin
    // every reset asserted with the inputs defined
    core_cycles(4);
    checking = 1'b1;
    core_cycles(60);

    phase = "after power-up reset";
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
    jtag_trst_n = 1'b1;
    core_cycles(700);
    exercise();

    // each domain's reset alone, while the others run
    phase = "core reset alone";
    rst_core_n = 1'b0;
    core_cycles(20);
    rst_core_n = 1'b1;
    phase = "after core reset";
    core_cycles(700);
    exercise();

    phase = "fabric reset alone";
    rst_fab_n = 1'b0;
    core_cycles(30);
    rst_fab_n = 1'b1;
    phase = "after fabric reset";
    core_cycles(100);
    exercise();

    phase = "TAP reset alone";
    jtag_trst_n = 1'b0;
    core_cycles(30);
    jtag_trst_n = 1'b1;
    phase = "after TAP reset";
    core_cycles(100);
    exercise();

    checking = 1'b0;
    $display("samples %0d, s_axis_tready high in %0d, jtag_tdo_en high in %0d, AHB transfers %0d",
             samples, ready_seen, tdo_enable_seen, transfers);
    // a bench that did not reach the stream, TAP and AHB states proves nothing
    if (samples == 0 || ready_seen == 0 || tdo_enable_seen == 0 || transfers != 8)
      $display("XCHECK FAIL: the bench did not exercise the ports");
    else if (unknown_samples != 0)
      $display("XCHECK FAIL: %0d of %0d samples with an unknown control output", unknown_samples, samples);
    else
      $display("XCHECK PASS: %0d samples, every control output known", samples);
    $finish;
  end

  initial begin
    #200us;
    $display("XCHECK FAIL: time-out");
    $finish;
  end
endmodule
