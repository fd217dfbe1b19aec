`timescale 1ns/1ps

module render_load_tb #(
  parameter int RASTERIZERS = 1
);
  localparam real PERIOD = 8.333;
  localparam int TILES = 3;
  localparam int SPANS = 750 * RASTERIZERS;
  localparam longint SPAN_WIDTH = 128;
  localparam longint ONE = 64'd1 << 16;
  localparam int CREDITS = 8;
  localparam int WATCHDOG = 20000;
  localparam int SWEEP_DELAY = 40;

  if (RASTERIZERS < 1 || RASTERIZERS > 3) begin : g_range
    $fatal(1, "RASTERIZERS is %0d, the partition is built with 1 to 3", RASTERIZERS);
  end

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         prim_valid = 1'b0;
  logic [133:0] prim_data = '0;
  logic [11:0]  step_pitch = '0;
  logic         step_sweep = 1'b0;
  logic         step_swap = 1'b0;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [3:0]   cfg_addr = '0;
  logic [23:0]  cfg_wdata = '0;
  logic         bist_en = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [11:0]  scan_in = '0;

  wire          prim_credit;
  wire  [23:0]  cfg_rdata;
  wire          tile_done;
  wire          bist_done;
  wire          bist_fail;
  wire  [11:0]  scan_out;
  wire  [15:0]  mod_out;

  ledge_band #(
    .RASTERIZERS(RASTERIZERS)
  ) u_dut (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;

  task automatic fail(input string message);
    $display("RENDER LOAD FAIL: %s", message);
    $fatal(1, "render load stopped");
  endtask

  // seeded generator
  longint unsigned random_state;

  function automatic longint random_below(input longint range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return longint'(random_state % longint'(range));
  endfunction

  // expected tiles, painted from the piece fields
  logic [63:0] expected [TILES][16][64];
  int          words [TILES];

  task automatic paint(input int tile, input logic [133:0] piece);
    int     first_line;
    int     line_count;
    longint left;
    longint right;
    longint left_slope;
    longint right_slope;

    first_line = int'(piece[132:129]);
    line_count = int'(piece[128:124]);
    left = longint'($signed(piece[123:86]));
    right = longint'($signed(piece[85:48]));
    left_slope = longint'($signed(piece[47:24]));
    right_slope = longint'($signed(piece[23:0]));

    for (int line = 0; line < line_count && first_line + line < 16; line++) begin
      longint first;
      longint last;
      first = (left + line * left_slope) >>> 16;
      last = (right + line * right_slope) >>> 16;
      if (first < 0)
        first = 0;
      if (last > 4096)
        last = 4096;
      if (first < last) begin
        words[tile] += int'((last - 1) / 64 - first / 64 + 1);
        for (longint pixel = first; pixel < last; pixel++)
          expected[tile][first_line + line][pixel / 64][pixel % 64] = 1'b1;
      end
    end
  endtask

  // pieces of 16 lines, one 128-pixel span a line
  logic [133:0] pieces [$];
  int           eot_piece [TILES];

  task automatic make_load(input int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    for (int tile = 0; tile < TILES; tile++) begin
      int remaining;

      words[tile] = 0;
      for (int line = 0; line < 16; line++)
        for (int word = 0; word < 64; word++)
          expected[tile][line][word] = '0;

      // 750 spans a rasterizer is no multiple of 16, so the last piece of a tile is shorter
      remaining = SPANS;
      while (remaining > 0) begin
        int           lines;
        longint       slope;
        longint       reach;
        longint       lowest;
        longint       highest;
        longint       left;
        logic [133:0] piece;

        lines = remaining < 16 ? remaining : 16;
        slope = random_below(8 * ONE) - 4 * ONE;
        reach = slope * (lines - 1);
        lowest = reach < 0 ? -reach : 0;
        highest = (4096 - SPAN_WIDTH) * ONE - (reach > 0 ? reach : 0);
        left = lowest + random_below(highest - lowest);

        piece = {1'b0, 4'd0, 5'(lines), 38'(left), 38'(left + SPAN_WIDTH * ONE), 24'(slope), 24'(slope)};
        paint(tile, piece);
        pieces.push_back(piece);
        remaining -= lines;
      end

      eot_piece[tile] = pieces.size();
      pieces.push_back({1'b1, 133'd0});
    end
  endtask

  // render pair words through the macro models
  function automatic logic [63:0] stored_word(input bit tile_b, input int line, input int word);
    int address;
    address = 32 * line + word / 2;
    case ({tile_b, word[0]})
      2'b00: return u_dut.u_bitmap.u_sram_nw.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2'b01: return u_dut.u_bitmap.u_sram_ne.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2'b10: return u_dut.u_bitmap.u_sram_sw.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return u_dut.u_bitmap.u_sram_se.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  task automatic check_tile(input int tile);
    bit tile_b;
    int wrong;

    tile_b = !u_dut.u_bitmap.print_tile_b;
    wrong = 0;
    for (int line = 0; line < 16; line++) begin
      for (int word = 0; word < 64; word++) begin
        logic [63:0] stored;
        stored = stored_word(tile_b, line, word);
        if (stored !== expected[tile][line][word]) begin
          if (wrong < 4)
            $display("tile %0d line %0d word %0d: stored %016h, expected %016h", tile, line, word, stored,
                     expected[tile][line][word]);
          wrong++;
        end
      end
    end
    if (wrong != 0)
      fail($sformatf("tile %0d complete with %0d of 1024 words wrong", tile, wrong));
  endtask

  // stimulus and checks, one pass each cycle on the values of the cycle that ends
  bit running = 1'b0;
  int cycle = -1;
  int next_piece = 0;
  int credits = CREDITS;
  int taken = 0;
  int tile = 0;
  int watch_from = 0;
  int swap_cycle = -1;
  bit done_held = 1'b0;
  int writes = 0;
  int sweep_cycle = -1;
  int printed = 0;
  int print_wrong = 0;

  always @(posedge clk_core) begin
    if (running) begin
      cycle++;

      // credits
      if (prim_credit === 1'b1) begin
        taken++;
        credits++;
        if (credits > CREDITS)
          fail($sformatf("cycle %0d: credit returned with none outstanding", cycle));
      end else if (prim_credit !== 1'b0) begin
        fail($sformatf("cycle %0d: prim_credit is %b", cycle, prim_credit));
      end

      // pieces as fast as the credits allow
      prim_valid <= 1'b0;
      if (credits > 0 && next_piece < pieces.size()) begin
        prim_valid <= 1'b1;
        prim_data <= pieces[next_piece];
        next_piece++;
        credits--;
      end

      // render pair writes, clear included
      if (swap_cycle >= 0)
        writes += $countones(u_dut.u_bitmap.macro_enable & u_dut.u_bitmap.macro_write);

      // tile complete, then the swap at once
      step_swap <= 1'b0;
      if (tile_done !== 1'b0 && tile_done !== 1'b1)
        fail($sformatf("cycle %0d: tile_done is %b", cycle, tile_done));
      if (done_held && tile_done && cycle >= swap_cycle + 2)
        fail($sformatf("cycle %0d: tile_done still high %0d cycles after the swap", cycle, cycle - swap_cycle));
      if (!tile_done)
        done_held = 1'b0;

      if (tile < TILES && tile_done && !done_held) begin
        if (taken <= eot_piece[tile])
          fail($sformatf("cycle %0d: tile %0d complete after %0d pieces taken, its end-of-tile piece is number %0d",
                         cycle, tile, taken, eot_piece[tile] + 1));
        check_tile(tile);
        if (swap_cycle < 0)
          $display("render_load tile %0d after reset rasterizers %0d spans %0d words %0d cycles %0d", tile,
                   RASTERIZERS, SPANS, words[tile], cycle - watch_from);
        else
          $display("render_load tile %0d rasterizers %0d spans %0d words %0d writes %0d cycles %0d", tile,
                   RASTERIZERS, SPANS, words[tile], writes, cycle - swap_cycle);

        step_swap <= 1'b1;
        swap_cycle = cycle + 1;
        watch_from = swap_cycle;
        done_held = 1'b1;
        writes = 0;
        tile++;
        if (tile == TILES)
          sweep_cycle = swap_cycle + SWEEP_DELAY;
      end

      if (tile < TILES && cycle - watch_from > WATCHDOG)
        fail($sformatf("watchdog: tile %0d not complete %0d cycles after %0s", tile, WATCHDOG,
                       swap_cycle < 0 ? "reset" : "its swap"));

      // print of the last tile, offsets 0 from reset and a step of 1.0
      step_sweep <= 1'b0;
      if (sweep_cycle >= 0 && cycle == sweep_cycle - 1) begin
        step_sweep <= 1'b1;
        step_pitch <= 12'd1024;
      end
      if (sweep_cycle >= 0 && cycle == sweep_cycle + 4095)
        step_pitch <= 12'd0;

      // modulator bits, 0 outside the sweep
      begin
        int          pixel;
        logic [15:0] beams;

        pixel = sweep_cycle < 0 ? -1 : cycle - sweep_cycle - 5;
        beams = '0;
        if (pixel >= 0 && pixel < 4096) begin
          for (int beam = 0; beam < 16; beam++)
            beams[beam] = expected[TILES - 1][beam][pixel / 64][pixel % 64];
          printed++;
        end
        if (mod_out !== beams) begin
          if (print_wrong < 4)
            $display("cycle %0d pixel %0d: mod_out %04h, expected %04h", cycle, pixel, mod_out, beams);
          print_wrong++;
        end
      end

      // end of run
      if (sweep_cycle >= 0 && cycle == sweep_cycle + 4096 + 16) begin
        if (print_wrong != 0)
          fail($sformatf("print of tile %0d: %0d cycles of mod_out wrong", TILES - 1, print_wrong));
        if (next_piece != pieces.size() || taken != pieces.size() || credits != CREDITS)
          fail($sformatf("%0d of %0d pieces sent, %0d taken, %0d credits held", next_piece, pieces.size(), taken,
                         credits));
        $display("RENDER LOAD DONE tiles %0d pieces %0d printed %0d pixels", TILES, pieces.size(), printed);
        $finish;
      end
    end
  end

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    make_load(seed);
    $display("render_load seed %0d rasterizers %0d spans %0d pieces %0d a tile", seed, RASTERIZERS, SPANS,
             pieces.size() / TILES);

    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_core);
    running = 1'b1;
  end
endmodule
