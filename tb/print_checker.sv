module print_checker
  import ledge_tb_pkg::*;
(
  input logic        clk,
  input int          cycle,
  input logic [63:0] mod_out
);

  localparam int QUEUE = 64;
  localparam int SWEEPS = 256;

  // case data and the table as written to the design
  string case_dir = "";
  logic [31:0] ftheta [0:511];
  logic [31:0] case_ftheta [0:511];
  logic [511:0] entry_written = 512'h0;
  int alt_entry = -1;
  logic [31:0] alt_entry_value = 32'h0;
  logic [23:0] base_offsets [0:63];
  logic [23:0] alt_offsets [0:63];
  bit has_alt = 1'b0;

  // start offsets as written, with a second value where either can be in the design
  logic [23:0] shadow_a [0:63];
  logic [23:0] shadow_b [0:63];

  // tiles swapped in, in print order, with the offsets latched at their swap
  int queue_tile [0:QUEUE-1];
  logic [23:0] queue_a [0:QUEUE-1][0:63];
  logic [23:0] queue_b [0:QUEUE-1][0:63];
  int queue_head = 0;
  int queue_tail = 0;

  bit judge = 1'b0;
  int quiet_until = 0;

  // the sweep being watched
  bit window_active = 1'b0;
  int window_s = 0;
  int window_eval = 0;
  int window_mode = EXPECT_BLANK;
  int window_facet = -1;
  int window_cut = SWEEP_PIXELS;
  bit window_underrun = 1'b0;
  bit window_measure = 1'b0;
  bit window_row_written = 1'b0;
  logic [63:0] history [0:CAPTURE_CYCLES-1];

  // results
  int sweeps = 0;
  int sweep_s [0:SWEEPS-1];
  int sweep_facet [0:SWEEPS-1];
  int sweep_tile [0:SWEEPS-1];
  real sweep_from_ns [0:SWEEPS-1];
  real sweep_to_ns [0:SWEEPS-1];
  int prints = 0;
  int blanks = 0;
  int file_checks = 0;
  int last_toggles = 0;
  int first_pixel_measured = -1;
  logic [3:0] flags_expected = 4'h0;

  real last_edge_ns = 0.0;
  real previous_edge_ns = 0.0;

  logic [63:0] tile_words [0:4095];
  logic [63:0] expect_a [0:SWEEP_PIXELS-1];
  logic [63:0] expect_b [0:SWEEP_PIXELS-1];
  logic [63:0] variant_a [0:SWEEP_PIXELS-1];
  logic [63:0] variant_b [0:SWEEP_PIXELS-1];
  logic [63:0] file_words [0:SWEEP_PIXELS-1];
  logic [63:0] file_alt_words [0:SWEEP_PIXELS-1];

  initial begin
    for (int e = 0; e < 512; e++) begin
      ftheta[e] = 32'h0;
      case_ftheta[e] = 32'h0;
    end
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      shadow_a[j] = 24'h0;
      shadow_b[j] = 24'h0;
      base_offsets[j] = 24'h0;
      alt_offsets[j] = 24'h0;
    end
  end

  always @(posedge clk) begin
    previous_edge_ns = last_edge_ns;
    last_edge_ns = $realtime;
  end

  // every cycle outside a printing sweep's pixels must be 0
  always @(negedge clk) begin
    if (window_active && cycle >= window_s && cycle < window_s + CAPTURE_CYCLES) begin
      history[cycle - window_s] = mod_out;
    end
    if (window_active && cycle == window_s + FIRST_PIXEL) begin
      sweep_from_ns[sweeps] = last_edge_ns;
    end
    if (window_active && cycle == window_s + FIRST_PIXEL + SWEEP_PIXELS - 1) begin
      sweep_to_ns[sweeps] = last_edge_ns + (last_edge_ns - previous_edge_ns);
    end
    if (judge && cycle >= quiet_until) begin
      if (!(window_active && cycle >= window_s + FIRST_PIXEL && cycle < window_s + FIRST_PIXEL + window_cut)) begin
        if (mod_out !== 64'h0) begin
          bench_fail($sformatf("mod_out is %016h in cycle %0d, outside the pixels of a printing sweep", mod_out, cycle));
        end
      end
    end
    if (window_active && cycle == window_eval) begin
      evaluate();
    end
  end

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic logic [11:0] step_of(input logic [31:0] entry);
    return (entry[11:0] > 12'd2048) ? 12'd2048 : entry[11:0];
  endfunction

  function automatic bit rows_equal(input int facet, input int other);
    /* verilator unroll_disable */
    for (int s = 0; s < 32; s++) begin
      if (step_of(case_ftheta[32 * facet + s]) != step_of(case_ftheta[32 * other + s])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // facet whose model print stands for this facet: its own, or one with the same table row
  function automatic int file_facet(input int tile, input int facet, input bit alt);
    string suffix;
    suffix = alt ? "_alt" : "";
    if (file_exists($sformatf("%s/print_%0d_f%0d%s.hex", case_dir, tile, facet, suffix))) begin
      return facet;
    end
    /* verilator unroll_disable */
    for (int other = 0; other < 16; other++) begin
      if (other != facet && rows_equal(facet, other)
          && file_exists($sformatf("%s/print_%0d_f%0d%s.hex", case_dir, tile, other, suffix))) begin
        return other;
      end
    end
    return -1;
  endfunction

  task automatic set_offset(input int beam, input logic [23:0] value);
    shadow_a[beam] = value;
    shadow_b[beam] = value;
  endtask

  task automatic set_offset_either(input int beam, input logic [23:0] first, input logic [23:0] second);
    shadow_a[beam] = first;
    shadow_b[beam] = second;
  endtask

  task automatic queue_tile_now(input int tile);
    if (queue_tail - queue_head >= QUEUE) begin
      bench_fail("print queue overflow in the bench");
    end
    queue_tile[queue_tail % QUEUE] = tile;
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      queue_a[queue_tail % QUEUE][j] = shadow_a[j];
      queue_b[queue_tail % QUEUE][j] = shadow_b[j];
    end
    queue_tail = queue_tail + 1;
  endtask

  task automatic clear_queue();
    queue_head = queue_tail;
  endtask

  function automatic int queued();
    return queue_tail - queue_head;
  endfunction

  task automatic expect_sweep(input int s, input int facet, input int mode, input bit underrun_if_blank, input bit measure);
    if (window_active) begin
      bench_fail($sformatf("sweep at %0d registered while the sweep at %0d is still watched", s, window_s));
    end
    window_active = 1'b1;
    window_s = s;
    window_eval = s + CAPTURE_CYCLES - 1;
    window_mode = mode;
    window_facet = facet;
    window_cut = SWEEP_PIXELS;
    window_underrun = underrun_if_blank;
    window_measure = measure;
    window_row_written = facet >= 0 && entry_written[32 * facet +: 32] == 32'hFFFF_FFFF;
    sweep_s[sweeps] = s;
    sweep_facet[sweeps] = facet;
    sweep_tile[sweeps] = -1;
    sweep_from_ns[sweeps] = 0.0;
    sweep_to_ns[sweeps] = 0.0;
    if (mode == EXPECT_BLANK && underrun_if_blank) begin
      flags_expected = flags_expected | FLAG_UNDERRUN;
    end
  endtask

  // function stops at cycle `at`: pixels before it are judged, then for `fuzzy` cycles a bit may
  // be the expected one or 0, and after that mod_out must be 0
  task automatic cut(input int at, input int fuzzy);
    int pixel;
    window_underrun = 1'b0;
    if (judge && at + fuzzy > quiet_until) begin
      quiet_until = at + fuzzy;
    end
    if (!window_active) begin
      return;
    end
    pixel = at - (window_s + FIRST_PIXEL);
    if (pixel < 0) begin
      pixel = 0;
    end
    if (pixel < window_cut) begin
      window_cut = pixel;
    end
    if (at + fuzzy < window_eval) begin
      window_eval = at + fuzzy;
    end
    if (window_eval <= cycle) begin
      window_eval = cycle + 1;
    end
  endtask

  task automatic beam_column(input int beam, input logic [23:0] offset, input int facet,
                             input bit use_alt_entry, input bit into_b);
    logic [23:0] position;
    int pixel;
    int entry_index;
    logic [31:0] entry;
    logic value;
    position = offset;
    for (int k = 0; k < SWEEP_PIXELS; k++) begin
      pixel = int'($signed(position[23:10]));
      if (pixel >= 0 && pixel < 4096) begin
        value = tile_words[beam * 64 + pixel / 64][pixel % 64];
      end else begin
        value = 1'b0;
      end
      if (into_b) begin
        expect_b[k][beam] = value;
      end else begin
        expect_a[k][beam] = value;
      end
      entry_index = 32 * facet + k / 128;
      entry = (use_alt_entry && entry_index == alt_entry) ? alt_entry_value : ftheta[entry_index];
      position = position + {12'h000, step_of(entry)};
    end
  endtask

  task automatic compute_expect(input int slot, input int facet, input bit use_alt_entry);
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      beam_column(j, queue_a[slot][j], facet, use_alt_entry, 1'b0);
    end
    for (int k = 0; k < SWEEP_PIXELS; k++) begin
      expect_b[k] = expect_a[k];
    end
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      if (queue_b[slot][j] != queue_a[slot][j]) begin
        beam_column(j, queue_b[slot][j], facet, use_alt_entry, 1'b1);
      end
    end
  endtask

  // beams whose every judged pixel misses both of their expected columns
  function automatic logic [63:0] missed_beams(input int strict, input int pixels);
    logic [63:0] miss_a;
    logic [63:0] miss_b;
    logic [63:0] seen;
    miss_a = 64'h0;
    miss_b = 64'h0;
    for (int k = 0; k < pixels; k++) begin
      seen = history[FIRST_PIXEL + k];
      if (k < strict) begin
        miss_a = miss_a | (seen ^ expect_a[k]);
        miss_b = miss_b | (seen ^ expect_b[k]);
      end else begin
        miss_a = miss_a | (seen & ~expect_a[k]);
        miss_b = miss_b | (seen & ~expect_b[k]);
      end
    end
    return miss_a & miss_b;
  endfunction

  // the model's print files against the bench's own computation of the same print
  task automatic check_model_files(input int tile, input int slot, input int facet);
    int facet_base;
    int facet_alt;
    logic [63:0] base_beams;
    logic [63:0] alt_beams;
    logic [63:0] differ;
    /* verilator unroll_disable */
    for (int s = 0; s < 32; s++) begin
      if (ftheta[32 * facet + s] != case_ftheta[32 * facet + s]) begin
        return;
      end
    end
    base_beams = 64'h0;
    alt_beams = 64'h0;
    /* verilator unroll_disable */
    for (int j = 0; j < 64; j++) begin
      if (queue_a[slot][j] == queue_b[slot][j]) begin
        if (queue_a[slot][j] == base_offsets[j]) begin
          base_beams[j] = 1'b1;
        end else if (has_alt && queue_a[slot][j] == alt_offsets[j]) begin
          alt_beams[j] = 1'b1;
        end
      end
    end
    facet_base = (base_beams != 0) ? file_facet(tile, facet, 1'b0) : -1;
    facet_alt = (alt_beams != 0) ? file_facet(tile, facet, 1'b1) : -1;
    differ = 64'h0;
    if (facet_base >= 0) begin
      $readmemh($sformatf("%s/print_%0d_f%0d.hex", case_dir, tile, facet_base), file_words);
      for (int k = 0; k < SWEEP_PIXELS; k++) begin
        differ = differ | ((file_words[k] ^ expect_a[k]) & base_beams);
      end
    end
    if (facet_alt >= 0) begin
      $readmemh($sformatf("%s/print_%0d_f%0d_alt.hex", case_dir, tile, facet_alt), file_alt_words);
      for (int k = 0; k < SWEEP_PIXELS; k++) begin
        differ = differ | ((file_alt_words[k] ^ expect_a[k]) & alt_beams);
      end
    end
    if (differ != 0) begin
      bench_fail($sformatf("model print of tile %0d facet %0d differs from the bench's own print on beams %016h",
                           tile, facet, differ));
    end
    if (facet_base >= 0 || facet_alt >= 0) begin
      file_checks = file_checks + 1;
    end
  endtask

  task automatic report_mismatch(input int tile, input logic [63:0] beams, input int strict, input int pixels);
    int beam;
    beam = 0;
    while (!beams[beam]) begin
      beam = beam + 1;
    end
    for (int k = 0; k < pixels; k++) begin
      if (history[FIRST_PIXEL + k][beam] != expect_a[k][beam]
          && (k < strict || history[FIRST_PIXEL + k][beam])) begin
        for (int shown = k; shown < k + 4 && shown < pixels; shown++) begin
          $display("  pixel %0d: mod_out %016h, expected %016h", shown, history[FIRST_PIXEL + shown], expect_a[shown]);
        end
        bench_fail($sformatf("sweep from cycle %0d (facet %0d), tile %0d: beam %0d pixel %0d in cycle %0d is %b, expected %b (%0d beams wrong: %016h)",
                             window_s, window_facet, tile, beam, k, window_s + FIRST_PIXEL + k,
                             history[FIRST_PIXEL + k][beam], expect_a[k][beam], $countones(beams), beams));
      end
    end
    bench_fail($sformatf("sweep from cycle %0d, tile %0d: beam %0d matches neither expected start offset", window_s, tile, beam));
  endtask

  task automatic measure_first_pixel(input int pixels);
    bit match;
    first_pixel_measured = -1;
    for (int delay = 0; delay + SWEEP_PIXELS <= CAPTURE_CYCLES; delay++) begin
      match = 1'b1;
      for (int k = 0; k < SWEEP_PIXELS; k++) begin
        if (history[delay + k] != expect_a[k]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        first_pixel_measured = delay;
        break;
      end
    end
  endtask

  task automatic evaluate();
    int pixels;
    int strict;
    int first_set;
    int slot;
    int tile;
    bit printing;
    logic [63:0] missed;
    window_active = 1'b0;
    pixels = window_eval - (window_s + FIRST_PIXEL) + 1;
    if (pixels > SWEEP_PIXELS) begin
      pixels = SWEEP_PIXELS;
    end
    if (pixels < 0) begin
      pixels = 0;
    end
    strict = (window_cut < pixels) ? window_cut : pixels;
    first_set = -1;
    for (int k = 0; k < pixels; k++) begin
      if (history[FIRST_PIXEL + k] != 64'h0) begin
        first_set = k;
        break;
      end
    end
    printing = (first_set >= 0) || (window_mode == EXPECT_PRINT && window_cut == SWEEP_PIXELS);
    if (window_mode == EXPECT_BLANK && first_set >= 0) begin
      bench_fail($sformatf("sweep from cycle %0d must be blank, but mod_out is %016h in cycle %0d",
                           window_s, history[FIRST_PIXEL + first_set], window_s + FIRST_PIXEL + first_set));
    end
    if (!printing) begin
      blanks = blanks + 1;
      if (window_mode == EXPECT_ANY && window_underrun) begin
        flags_expected = flags_expected | FLAG_UNDERRUN;
      end
      sweeps = sweeps + 1;
      return;
    end

    if (queued() == 0) begin
      bench_fail($sformatf("sweep from cycle %0d prints, but no tile was made ready for it", window_s));
    end
    if (window_facet < 0) begin
      bench_fail($sformatf("sweep from cycle %0d prints while the facet is unknown", window_s));
    end
    if (!window_row_written) begin
      bench_fail($sformatf("sweep from cycle %0d prints with facet %0d, whose table row the bench did not write", window_s, window_facet));
    end
    slot = queue_head % QUEUE;
    tile = queue_tile[slot];
    queue_head = queue_head + 1;
    $readmemh($sformatf("%s/tile_%0d.hex", case_dir, tile), tile_words);
    compute_expect(slot, window_facet, 1'b0);
    check_model_files(tile, slot, window_facet);
    if (window_measure) begin
      measure_first_pixel(pixels);
      if (first_pixel_measured >= 0) begin
        $display("FIGURE first_pixel_cycles %0d", first_pixel_measured);
      end
    end
    missed = missed_beams(strict, pixels);
    if (missed != 0 && alt_entry >= 0) begin
      for (int k = 0; k < SWEEP_PIXELS; k++) begin
        variant_a[k] = expect_a[k];
        variant_b[k] = expect_b[k];
      end
      compute_expect(slot, window_facet, 1'b1);
      if (missed_beams(strict, pixels) == 0) begin
        missed = 64'h0;
      end else begin
        for (int k = 0; k < SWEEP_PIXELS; k++) begin
          expect_a[k] = variant_a[k];
          expect_b[k] = variant_b[k];
        end
      end
    end
    if (missed != 0) begin
      report_mismatch(tile, missed, strict, pixels);
    end
    last_toggles = 0;
    for (int k = 1; k < pixels; k++) begin
      if (history[FIRST_PIXEL + k] == ~history[FIRST_PIXEL + k - 1]) begin
        last_toggles = last_toggles + 1;
      end
    end
    sweep_tile[sweeps] = tile;
    prints = prints + 1;
    sweeps = sweeps + 1;
  endtask

endmodule
