module ledge_band #(
    parameter int RASTERIZERS = 1
) (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         prim_valid,
    input  logic [133:0] prim_data,
    output logic         prim_credit,
    input  logic [11:0]  step_pitch,
    input  logic         step_sweep,
    input  logic         step_swap,
    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [3:0]   cfg_addr,
    input  logic [23:0]  cfg_wdata,
    output logic [23:0]  cfg_rdata,
    output logic         tile_done,
    input  logic         bist_en,
    output logic         bist_done,
    output logic         bist_fail,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [11:0]  scan_in,
    output logic [11:0]  scan_out,
    output logic [15:0]  mod_out
);

    // reset register at the pin, held inactive in test mode
    logic rst_core_q;
    logic rst_n;

    always_ff @(posedge clk_core) begin
        rst_core_q <= rst_core_n;
    end

    assign rst_n = rst_core_q | test_mode;

    // input registers
    logic         prim_valid_q;
    logic [133:0] prim_data_q;
    logic [11:0]  step_pitch_q;
    logic         step_sweep_q;
    logic         step_swap_q;
    logic         cfg_valid_q;
    logic         cfg_write_q;
    logic [3:0]   cfg_addr_q;
    logic [23:0]  cfg_wdata_q;
    logic         bist_en_q;

    // Input registers carry no reset, so an access in the first cycle of rst_core_n high at the pin is taken.
    always_ff @(posedge clk_core) begin
        prim_valid_q <= prim_valid;
        prim_data_q <= prim_data;
        step_pitch_q <= step_pitch;
        step_sweep_q <= step_sweep;
        step_swap_q <= step_swap;
        cfg_valid_q <= cfg_valid;
        cfg_write_q <= cfg_write;
        cfg_addr_q <= cfg_addr;
        cfg_wdata_q <= cfg_wdata;
        bist_en_q <= bist_en;
    end

    // the prefetch follows the offset copy by one cycle
    logic prefetch;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            prefetch <= 1'b0;
        end else begin
            prefetch <= step_swap_q;
        end
    end

    // configuration
    logic [23:0]       cfg_read_data;
    logic [15:0][23:0] start_offset;

    band_cfg u_band_cfg (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .test_enable   (scan_en),
        .access_valid  (cfg_valid_q),
        .access_write  (cfg_write_q),
        .access_address(cfg_addr_q),
        .write_data    (cfg_wdata_q),
        .read_data     (cfg_read_data),
        .swap          (step_swap_q),
        .start_offset  (start_offset)
    );

    // piece fifo and dispatch
    logic                   dequeue;
    logic [RASTERIZERS-1:0] rasterizer_idle;
    logic [RASTERIZERS-1:0] rasterizer_busy;
    logic [RASTERIZERS-1:0] dispatch;
    logic [132:0]           head;
    logic                   clear_done;
    logic                   render_done;

    band_in #(
        .RASTERIZERS(RASTERIZERS)
    ) u_band_in (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .test_enable     (scan_en),
        .piece_valid     (prim_valid_q),
        .piece_data      (prim_data_q),
        .dequeue         (dequeue),
        .rasterizer_idle (rasterizer_idle),
        .rasterizers_busy(|rasterizer_busy),
        .dispatch        (dispatch),
        .head            (head),
        .clear_done      (clear_done),
        .swap            (step_swap_q),
        .tile_done       (render_done)
    );

    // rasterizers
    logic [RASTERIZERS-1:0]       write_even_valid;
    logic [RASTERIZERS-1:0][8:0]  write_even_address;
    logic [RASTERIZERS-1:0][63:0] write_even_mask;
    logic [RASTERIZERS-1:0]       write_even_grant;
    logic [RASTERIZERS-1:0]       write_odd_valid;
    logic [RASTERIZERS-1:0][8:0]  write_odd_address;
    logic [RASTERIZERS-1:0][63:0] write_odd_mask;
    logic [RASTERIZERS-1:0]       write_odd_grant;

    for (genvar index = 0; index < RASTERIZERS; index++) begin : g_rasterizer
        rasterizer u_rasterizer (
            .clk               (clk_core),
            .rst_n             (rst_n),
            .load              (dispatch[index]),
            .first_line        (head[132:129]),
            .line_count        (head[128:124]),
            .left_edge         (head[123:86]),
            .right_edge        (head[85:48]),
            .left_slope        (head[47:24]),
            .right_slope       (head[23:0]),
            .idle              (rasterizer_idle[index]),
            .busy              (rasterizer_busy[index]),
            .write_even_valid  (write_even_valid[index]),
            .write_even_address(write_even_address[index]),
            .write_even_mask   (write_even_mask[index]),
            .write_even_grant  (write_even_grant[index]),
            .write_odd_valid   (write_odd_valid[index]),
            .write_odd_address (write_odd_address[index]),
            .write_odd_mask    (write_odd_mask[index]),
            .write_odd_grant   (write_odd_grant[index])
        );
    end

    // memory bist
    logic        functional_stop;
    logic        bist_enable;
    logic        bist_memory_enable;
    logic        bist_write;
    logic        bist_read;
    logic [8:0]  bist_address;
    logic        bist_data;
    logic        bist_finished;
    logic        bist_mismatch;
    logic [63:0] capture_nw;
    logic [63:0] capture_ne;
    logic [63:0] capture_sw;
    logic [63:0] capture_se;

    band_mbist u_band_mbist (
        .clk            (clk_core),
        .rst_n          (rst_n),
        .bist_request   (bist_en_q),
        .functional_stop(functional_stop),
        .bist_enable    (bist_enable),
        .memory_enable  (bist_memory_enable),
        .write          (bist_write),
        .read           (bist_read),
        .address        (bist_address),
        .data           (bist_data),
        .capture_nw     (capture_nw),
        .capture_ne     (capture_ne),
        .capture_sw     (capture_sw),
        .capture_se     (capture_se),
        .done           (bist_finished),
        .fail           (bist_mismatch)
    );

    // bitmap
    logic       print_tile_b;
    logic       read_even_valid;
    logic [8:0] read_even_address;
    logic       read_odd_valid;
    logic [8:0] read_odd_address;

    bitmap #(
        .RASTERIZERS(RASTERIZERS)
    ) u_bitmap (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .swap              (step_swap_q),
        .functional_stop   (functional_stop),
        .print_tile_b      (print_tile_b),
        .clear_done        (clear_done),
        .write_even_valid  (write_even_valid),
        .write_even_address(write_even_address),
        .write_even_mask   (write_even_mask),
        .write_even_grant  (write_even_grant),
        .write_odd_valid   (write_odd_valid),
        .write_odd_address (write_odd_address),
        .write_odd_mask    (write_odd_mask),
        .write_odd_grant   (write_odd_grant),
        .read_even_valid   (read_even_valid),
        .read_even_address (read_even_address),
        .read_odd_valid    (read_odd_valid),
        .read_odd_address  (read_odd_address),
        .bist_enable       (bist_enable),
        .bist_memory_enable(bist_memory_enable),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_address      (bist_address),
        .bist_data         (bist_data),
        .capture_nw        (capture_nw),
        .capture_ne        (capture_ne),
        .capture_sw        (capture_sw),
        .capture_se        (capture_se)
    );

    // sweep timing
    logic        position_load;
    logic        position_advance;
    logic [11:0] step;
    logic        pixel_valid;

    band_sweep u_band_sweep (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .sweep_start     (step_sweep_q),
        .step_in         (step_pitch_q),
        .position_load   (position_load),
        .position_advance(position_advance),
        .step            (step),
        .pixel_valid     (pixel_valid)
    );

    // beams
    logic [15:0]       request_even;
    logic [15:0]       request_odd;
    logic [15:0][4:0]  address_even;
    logic [15:0][4:0]  address_odd;
    logic [15:0]       grant_even;
    logic [15:0]       grant_odd;
    logic [15:0][13:0] pixel;

    for (genvar index = 0; index < 16; index++) begin : g_beam
        beam u_beam (
            .clk             (clk_core),
            .rst_n           (rst_n),
            .start_offset    (start_offset[index]),
            .position_load   (position_load),
            .position_advance(position_advance),
            .step            (step),
            .prefetch        (prefetch),
            .grant_even      (grant_even[index]),
            .grant_odd       (grant_odd[index]),
            .pixel           (pixel[index]),
            .request_even    (request_even[index]),
            .request_odd     (request_odd[index]),
            .address_even    (address_even[index]),
            .address_odd     (address_odd[index])
        );
    end

    // gather
    logic [15:0] beam_bit;

    gather u_gather (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .test_enable      (scan_en),
        .request_even     (request_even),
        .request_odd      (request_odd),
        .address_even     (address_even),
        .address_odd      (address_odd),
        .grant_even       (grant_even),
        .grant_odd        (grant_odd),
        .pixel            (pixel),
        .pixel_valid      (pixel_valid),
        .beam_bit         (beam_bit),
        .print_tile_b     (print_tile_b),
        .read_even_valid  (read_even_valid),
        .read_even_address(read_even_address),
        .read_odd_valid   (read_odd_valid),
        .read_odd_address (read_odd_address),
        .capture_nw       (capture_nw),
        .capture_ne       (capture_ne),
        .capture_sw       (capture_sw),
        .capture_se       (capture_se)
    );

    // output registers
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            prim_credit <= 1'b0;
            cfg_rdata <= 24'd0;
            tile_done <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
            mod_out <= 16'd0;
        end else begin
            prim_credit <= dequeue;
            cfg_rdata <= cfg_read_data;
            tile_done <= render_done;
            bist_done <= bist_finished;
            bist_fail <= bist_mismatch;
            mod_out <= beam_bit;
        end
    end

    // scan chains are stitched after synthesis
    assign scan_out = 12'd0;

endmodule
