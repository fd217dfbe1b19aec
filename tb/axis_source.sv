module axis_source
  import ledge_tb_pkg::*;
(
  input  logic        clk,
  input  int          cycle,
  input  logic        tready,
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast
);

  localparam int BEATS = 16384;
  localparam real DRIVE_NS = 1.0;

  logic [67:0] beats [0:BEATS-1];
  int beat_count = 0;

  int job_first [$];
  int job_last [$];
  int job_gap [$];

  bit busy = 1'b0;
  bit abort_request = 1'b0;
  int accepted = 0;
  int stall_cycles = 0;
  int last_accept_cycle = -1;
  int job_start_cycle = -1;
  int job_stalls = 0;
  event job_event;
  logic ready_seen = 1'b0;

  initial begin
    tdata = 64'h0;
    tvalid = 1'b0;
    tlast = 1'b0;
  end

  always @(negedge clk) ready_seen <= tready;

  // one beat offered at a time and held until taken; the pins change 1 ns after the rising
  // edge, and tready is taken at the falling edge
  initial begin : source
    int position;
    int last;
    int gap;
    bit active;
    bit offered;
    position = 0;
    last = 0;
    gap = 0;
    active = 1'b0;
    offered = 1'b0;
    forever begin
      if (!active && !offered && job_first.size() == 0 && !abort_request) begin
        busy = 1'b0;
        @(job_event);
      end
      @(posedge clk);
      #(DRIVE_NS);
      if (offered && ready_seen) begin
        accepted = accepted + 1;
        last_accept_cycle = cycle - 1;
        offered = 1'b0;
        if (position == last) begin
          active = 1'b0;
        end else begin
          position = position + 1;
        end
      end else if (offered) begin
        stall_cycles = stall_cycles + 1;
        job_stalls = job_stalls + 1;
      end

      if (abort_request) begin
        job_first.delete();
        job_last.delete();
        job_gap.delete();
        active = 1'b0;
        offered = 1'b0;
        abort_request = 1'b0;
      end

      if (!active && job_first.size() != 0) begin
        position = job_first.pop_front();
        last = job_last.pop_front();
        gap = job_gap.pop_front();
        active = 1'b1;
        job_start_cycle = -1;
        job_stalls = 0;
      end

      if (active && !offered) begin
        if (gap == 0 || ($urandom % 100) >= gap) begin
          offered = 1'b1;
          tdata = beats[position][63:0];
          tlast = beats[position][64];
          if (job_start_cycle < 0) begin
            job_start_cycle = cycle;
          end
        end
      end
      tvalid = offered;
      busy = active || (job_first.size() != 0);
    end
  end

  task automatic load(input string path, input int count);
    if (count <= 0 || count > BEATS) begin
      bench_fail($sformatf("stream of %0d beats does not fit the source", count));
    end
    $readmemh(path, beats, 0, count - 1);
    beat_count = count;
  endtask

  task automatic send(input int first, input int last, input int gap_percent);
    if (first < 0 || last >= beat_count || last < first) begin
      bench_fail($sformatf("stream beats %0d to %0d are not in the case", first, last));
    end
    job_first.push_back(first);
    job_last.push_back(last);
    job_gap.push_back(gap_percent);
    busy = 1'b1;
    -> job_event;
  endtask

  task automatic wait_idle(input int limit_cycles);
    int start;
    start = cycle;
    while (busy) begin
      @(posedge clk);
      #0.1;
      if (cycle - start > limit_cycles) begin
        bench_fail($sformatf("stream not taken within %0d cycles (%0d beats accepted)", limit_cycles, accepted));
      end
    end
  endtask

  task automatic abort();
    abort_request = 1'b1;
    -> job_event;
    while (abort_request) begin
      @(posedge clk);
      #(DRIVE_NS + 0.1);
    end
  endtask

endmodule
