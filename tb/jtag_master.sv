module jtag_master
  import ledge_tb_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  input  int   core_cycle,
  input  logic tdo,
  input  logic tdo_en,
  output logic tms,
  output logic tdi
);

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  localparam real DRIVE_NS = 2.0;

  tap_state_t state = TEST_LOGIC_RESET;
  bit judge = 1'b0;
  int update_dr_cycle = 0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  function automatic tap_state_t next_state(input tap_state_t current, input logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // tap state and the tdo enable, which is high exactly in the shift states
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      if (judge) begin
        if (tdo_en !== ((state == SHIFT_DR) || (state == SHIFT_IR))) begin
          bench_fail($sformatf("jtag_tdo_en is %b in TAP state %s", tdo_en, state.name()));
        end
      end
      if (next_state(state, tms) == UPDATE_DR) begin
        update_dr_cycle = core_cycle;
      end
      state <= next_state(state, tms);
    end
  end

  always @(tck) begin
    if (judge && !trst_n && tdo_en !== 1'b0) begin
      bench_fail("jtag_tdo_en high while jtag_trst_n is asserted");
    end
  end

  // tms and tdi change just after the falling edge, tdo is taken at the rising edge
  task automatic step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    #(DRIVE_NS);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic idle(input int count);
    logic out;
    repeat (count) begin
      step(1'b0, 1'b0, out);
    end
  endtask

  task automatic reset_logic();
    logic out;
    repeat (5) begin
      step(1'b1, 1'b0, out);
    end
    step(1'b0, 1'b0, out);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic ir_scan(input logic [3:0] code, output logic [3:0] captured);
    logic out;
    step(1'b1, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], out);
      captured[i] = out;
    end
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  task automatic dr_scan(input logic [63:0] data, input int bits, output logic [63:0] captured);
    logic out;
    captured = 64'h0;
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    for (int i = 0; i < bits; i++) begin
      step(i == bits - 1, data[i], out);
      captured[i] = out;
    end
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  // the same scans with a stop in the pause state after `first` bits
  task automatic ir_scan_paused(input logic [3:0] code, input int first, output logic [3:0] captured);
    logic out;
    step(1'b1, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      step(i == first - 1 || i == 3, code[i], out);
      captured[i] = out;
      if (i == first - 1) begin
        step(1'b0, 1'b0, out);
        step(1'b0, 1'b0, out);
        step(1'b1, 1'b0, out);
        step(1'b0, 1'b0, out);
      end
    end
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  task automatic dr_scan_paused(input logic [63:0] data, input int bits, input int first, output logic [63:0] captured);
    logic out;
    captured = 64'h0;
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    for (int i = 0; i < bits; i++) begin
      step(i == first - 1 || i == bits - 1, data[i], out);
      captured[i] = out;
      if (i == first - 1) begin
        step(1'b0, 1'b0, out);
        step(1'b0, 1'b0, out);
        step(1'b1, 1'b0, out);
        step(1'b0, 1'b0, out);
      end
    end
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  // Capture-DR straight to Exit1-DR and Update-DR, no bit shifted
  task automatic dr_capture_only();
    logic out;
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  // Capture-IR straight to Exit1-IR, then Pause-IR and Exit2-IR to Update-IR
  task automatic ir_capture_only();
    logic out;
    step(1'b1, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

endmodule
