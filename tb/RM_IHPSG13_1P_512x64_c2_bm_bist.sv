module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] core_data;

  // the kit's behavioural core, connected as the kit's own model connects it
  SRAM_1P_behavioral_bm_bist #(
      .P_DATA_WIDTH(64),
      .P_ADDR_WIDTH(9)
  ) i_SRAM_1P_behavioral_bm_bist (
      .A_CLK      (A_CLK),
      .A_MEN      (A_MEN),
      .A_WEN      (A_WEN),
      .A_REN      (A_REN),
      .A_ADDR     (A_ADDR),
      .A_DLY      (A_DLY),
      .A_DIN      (A_DIN),
      .A_DOUT     (core_data),
      .A_BM       (A_BM),
      .A_BIST_CLK (A_BIST_CLK),
      .A_BIST_EN  (A_BIST_EN),
      .A_BIST_MEN (A_BIST_MEN),
      .A_BIST_WEN (A_BIST_WEN),
      .A_BIST_REN (A_BIST_REN),
      .A_BIST_ADDR(A_BIST_ADDR),
      .A_BIST_DIN (A_BIST_DIN),
      .A_BIST_BM  (A_BIST_BM)
  );

  memory_fault #(
      .WIDTH(64)
  ) u_fault (
      .clk      (A_BIST_EN ? A_BIST_CLK : A_CLK),
      .enable   (A_BIST_EN ? A_BIST_MEN : A_MEN),
      .read     (A_BIST_EN ? A_BIST_REN : A_REN),
      .address  (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
      .core_data(core_data),
      .data     (A_DOUT)
  );

  // functional accesses by band and word parity
  int band = -1;
  int parity = 0;

  initial begin
    band = ledge_tb_pkg::path_band($sformatf("%m"));
    parity = ledge_tb_pkg::path_parity($sformatf("%m"));
  end

  always @(posedge A_CLK) begin
    if (band >= 0 && !A_BIST_EN && A_MEN) begin
      ledge_tb_pkg::bitmap_accesses[band] += 1;
      if (!A_WEN && A_REN) begin
        ledge_tb_pkg::bitmap_reads[band][parity] += 1;
      end
    end
  end

  // march elements take the words in address order, up or down, so each access goes to the word
  // of the one before or to a neighbour, 511 and 0 meeting between elements
  bit march_seen = 1'b0;
  logic [8:0] march_address = 9'd0;

  always @(posedge A_BIST_CLK) begin
    if (!A_BIST_EN) begin
      march_seen = 1'b0;
    end else if (A_BIST_MEN && ledge_tb_pkg::judge_macros) begin
      if (march_seen && A_BIST_ADDR != march_address && A_BIST_ADDR != march_address + 9'd1
          && A_BIST_ADDR != march_address - 9'd1) begin
        ledge_tb_pkg::bench_fail($sformatf("BIST access to word %0d after word %0d in %m", A_BIST_ADDR, march_address));
      end
      march_seen = 1'b1;
      march_address = A_BIST_ADDR;
    end
  end

  // enables low at edges t-2 to t+2, where edge t is the first to sample the new A_BIST_EN
  // A netlist that starts from a random state moves A_BIST_EN before any reset has acted, so the
  // check is judged from the release of the power-on reset, on a history kept from the first edge.
  logic [2:0] bist_enable_history = 3'b000;
  logic [1:0] access_history = 2'b00;
  logic access;

  always @(posedge A_CLK) begin
    access = A_MEN | A_BIST_MEN;
    if (ledge_tb_pkg::power_on_released) begin
      if (A_BIST_EN != bist_enable_history[0] && (access || access_history != 2'b00)) begin
        ledge_tb_pkg::bench_fail($sformatf("access in the two cycles before or the cycle of a change of A_BIST_EN to %b in %m (A_MEN %b, A_BIST_MEN %b, access one and two cycles before %b and %b)",
                                           A_BIST_EN, A_MEN, A_BIST_MEN, access_history[0], access_history[1]));
      end
      if (bist_enable_history[0] != bist_enable_history[1] && access) begin
        ledge_tb_pkg::bench_fail($sformatf("access in the cycle after a change of A_BIST_EN to %b in %m (A_MEN %b, A_BIST_MEN %b)",
                                           bist_enable_history[0], A_MEN, A_BIST_MEN));
      end
      if (bist_enable_history[1] != bist_enable_history[2] && access) begin
        ledge_tb_pkg::bench_fail($sformatf("access in the second cycle after a change of A_BIST_EN to %b in %m (A_MEN %b, A_BIST_MEN %b)",
                                           bist_enable_history[1], A_MEN, A_BIST_MEN));
      end
    end
    bist_enable_history = {bist_enable_history[1:0], A_BIST_EN};
    access_history = {access_history[0], access};
  end

endmodule
