package ledge_tb_pkg;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_FAB_STATUS = 16'h0004;
  localparam logic [15:0] REG_CTRL = 16'h0010;
  localparam logic [15:0] REG_STATUS = 16'h0014;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h0018;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h001C;
  localparam logic [15:0] REG_RENDER_CYCLES = 16'h0020;
  localparam logic [15:0] REG_FTHETA = 16'h0800;
  localparam logic [15:0] REG_OFFSET = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h1ED6_E001;

  // interrupt flags
  localparam logic [3:0] FLAG_UNDERRUN = 4'b0001;
  localparam logic [3:0] FLAG_NEST_ERROR = 4'b0010;
  localparam logic [3:0] FLAG_SOS_EARLY = 4'b0100;
  localparam logic [3:0] FLAG_INDEX_ERROR = 4'b1000;

  // STATUS fields
  localparam int STATUS_FACET_KNOWN = 0;
  localparam int STATUS_UNPRINTED = 1;
  localparam int STATUS_SWEEP_ACTIVE = 2;
  localparam int STATUS_BLANK_PENDING = 3;
  localparam int STATUS_BIST_ACTIVE = 12;

  // tap instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // sweep timing
  localparam int SWEEP_PIXELS = 4096;
  localparam int SWEEP_END = 4097;
  localparam int MIN_SOS_PERIOD = 4160;
  localparam int FIRST_PIXEL = 6;
  localparam int PREFETCH_CYCLES = 32;
  localparam int SOS_PERIOD = 4200;
  localparam int CAPTURE_CYCLES = SWEEP_PIXELS + 24;

  // what a sweep must show
  localparam int EXPECT_BLANK = 0;
  localparam int EXPECT_PRINT = 1;
  localparam int EXPECT_ANY = 2;

  // stuck bit that the macro models put on the reads of one word, in the macros whose instance
  // path holds fault_instance; a model takes up a change when fault_serial moves
  string fault_instance = "";
  int fault_address = 0;
  int fault_bit = 0;
  bit fault_value = 1'b0;
  int fault_serial = 0;

  // accesses that the macro models count, of which the bench judges only differences; the models'
  // own checks start once the resets have acted
  bit judge_macros = 1'b0;
  int bitmap_reads [0:3][0:1];
  int bitmap_accesses [0:3];
  int ftheta_reads = 0;

  // power-on core reset released, after many clk_core edges in reset
  bit power_on_released = 1'b0;

  function automatic int find_text(input string path, input string text);
    for (int start = 0; start + text.len() <= path.len(); start++) begin
      if (path.substr(start, start + text.len() - 1) == text) begin
        return start;
      end
    end
    return -1;
  endfunction

  // band of a bitmap macro from its instance path, -1 for the top's macros
  function automatic int path_band(input string path);
    int at;
    at = find_text(path, "u_band");
    if (at < 0 || at + 6 >= path.len() || path[at + 6] < "0" || path[at + 6] > "3") begin
      return -1;
    end
    if (find_text(path, "u_sram_") < 0) begin
      return -1;
    end
    return path[at + 6] - "0";
  endfunction

  // nw and sw hold even words, ne and se odd words
  function automatic int path_parity(input string path);
    return (find_text(path, "u_sram_ne") >= 0 || find_text(path, "u_sram_se") >= 0) ? 1 : 0;
  endfunction

  task automatic bench_fail(input string reason);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
    $error("%s", reason);
    $finish;
  endtask

endpackage
