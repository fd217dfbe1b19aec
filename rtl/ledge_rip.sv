module ledge_rip (
    input  logic        clk_core,
    input  logic        clk_fab,
    input  logic        rst_core_n,
    input  logic        rst_fab_n,
    input  logic [63:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tlast,
    output logic        s_axis_tready,
    input  logic        ahb_hsel,
    input  logic        ahb_hwrite,
    input  logic        ahb_hready,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic [2:0]  ahb_hsize,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    input  logic [31:0] ahb_hwdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,
    output logic        irq,
    input  logic        jtag_tck,
    input  logic        jtag_tms,
    input  logic        jtag_tdi,
    input  logic        jtag_trst_n,
    output logic        jtag_tdo,
    output logic        jtag_tdo_en,
    input  logic        sos_in,
    input  logic        index_in,
    output logic [63:0] mod_out,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [55:0] scan_in,
    output logic [55:0] scan_out
);

    // resets
    logic core_rst_n;
    logic fab_rst_n;
    logic tck_rst_n;

    sync_reset u_core_reset (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .test_mode (test_mode),
        .rst_sync_n(core_rst_n)
    );

    sync_reset u_fab_reset (
        .clk       (clk_fab),
        .rst_n     (rst_fab_n),
        .test_mode (test_mode),
        .rst_sync_n(fab_rst_n)
    );

    sync_reset u_tck_reset (
        .clk       (jtag_tck),
        .rst_n     (jtag_trst_n),
        .test_mode (test_mode),
        .rst_sync_n(tck_rst_n)
    );

    // stream input
    logic        functional_stop;
    logic        beat_valid;
    logic [63:0] beat_data;
    logic        beat_last;
    logic        beat_ready;

    axis_in u_axis_in (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .stop         (functional_stop),
        .s_axis_tdata (s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tlast (s_axis_tlast),
        .s_axis_tready(s_axis_tready),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .beat_last    (beat_last),
        .beat_ready   (beat_ready)
    );

    // cell walk
    logic        trap_valid;
    logic        trap_ready;
    logic        trap_eot;
    logic [11:0] trap_height;
    logic [18:0] trap_y0;
    logic [37:0] trap_xl0;
    logic [37:0] trap_xr0;
    logic [23:0] trap_dxl;
    logic [23:0] trap_dxr;
    logic        nest_error;
    logic        bist_enable;
    logic        bist_memory_enable;
    logic        bist_write;
    logic        bist_read;
    logic [8:0]  bist_address;
    logic [19:0] bist_data;
    logic [63:0] cell_bist_data;
    logic [31:0] table_bist_data;
    logic [63:0] cell_capture_lo;
    logic [63:0] cell_capture_hi;

    // copies 0 to 15 serve four bits in each cell memory macro, copies 16 to 19 eight bits of the table
    for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_cell_bist_data
        assign cell_bist_data[bit_index] = bist_data[bit_index / 4];
    end

    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_table_bist_data
        assign table_bist_data[bit_index] = bist_data[16 + bit_index / 8];
    end

    expander u_expander (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .stop              (functional_stop),
        .beat_valid        (beat_valid),
        .beat_data         (beat_data),
        .beat_last         (beat_last),
        .beat_ready        (beat_ready),
        .out_valid         (trap_valid),
        .out_ready         (trap_ready),
        .out_eot           (trap_eot),
        .out_height        (trap_height),
        .out_y0            (trap_y0),
        .out_xl0           (trap_xl0),
        .out_xr0           (trap_xr0),
        .out_dxl           (trap_dxl),
        .out_dxr           (trap_dxr),
        .nest_error        (nest_error),
        .bist_enable       (bist_enable),
        .bist_memory_enable(bist_memory_enable),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_address      (bist_address),
        .bist_write_data   (cell_bist_data),
        .cell_capture_lo   (cell_capture_lo),
        .cell_capture_hi   (cell_capture_hi)
    );

    // clipping into band pieces
    logic [3:0]   piece_valid;
    logic [133:0] piece_data [4];
    logic [3:0]   credit_return;

    band_clip u_band_clip (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .in_valid     (trap_valid),
        .in_ready     (trap_ready),
        .in_eot       (trap_eot),
        .in_height    (trap_height),
        .in_y0        (trap_y0),
        .in_xl0       (trap_xl0),
        .in_xr0       (trap_xr0),
        .in_dxl       (trap_dxl),
        .in_dxr       (trap_dxr),
        .piece_valid  (piece_valid),
        .piece_data   (piece_data),
        .credit_return(credit_return)
    );

    // sweep control
    logic        print_enable;
    logic [3:0]  tile_done;
    logic [11:0] step_pitch;
    logic        step_sweep;
    logic        step_swap;
    logic        table_request;
    logic        table_write;
    logic [8:0]  table_address;
    logic [31:0] table_write_data;
    logic        table_done;
    logic [31:0] table_read_data;
    logic        facet_known;
    logic [3:0]  facet;
    logic        unprinted;
    logic        sweep_active;
    logic        blank_pending;
    logic [15:0] render_cycles;
    logic        underrun;
    logic        sos_early;
    logic        index_error;
    logic [31:0] ftheta_capture;

    sweep_ctrl u_sweep_ctrl (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .sos_in            (sos_in),
        .index_in          (index_in),
        .print_enable      (print_enable),
        .stop              (functional_stop),
        .tile_done         (tile_done),
        .step_pitch        (step_pitch),
        .step_sweep        (step_sweep),
        .step_swap         (step_swap),
        .table_request     (table_request),
        .table_write       (table_write),
        .table_address     (table_address),
        .table_write_data  (table_write_data),
        .table_done        (table_done),
        .table_read_data   (table_read_data),
        .facet_known       (facet_known),
        .facet             (facet),
        .unprinted         (unprinted),
        .sweep_active      (sweep_active),
        .blank_pending     (blank_pending),
        .render_cycles     (render_cycles),
        .underrun          (underrun),
        .sos_early         (sos_early),
        .index_error       (index_error),
        .bist_enable       (bist_enable),
        .bist_memory_enable(bist_memory_enable),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_address      (bist_address),
        .bist_write_data   (table_bist_data),
        .ftheta_capture    (ftheta_capture)
    );

    // host access, fabric end and core end
    logic        request;
    logic        fab_ready;
    logic [10:0] host_address;
    logic        host_write;
    logic [31:0] host_write_data;
    logic        acknowledge;
    logic        core_link;
    logic        core_ready;
    logic [31:0] host_read_data;
    logic        irq_level;
    logic        bist_active;
    logic [3:0]  cfg_valid;
    logic        cfg_write;
    logic [3:0]  cfg_addr;
    logic [23:0] cfg_wdata;
    logic [23:0] cfg_rdata [4];

    ahb_regs u_ahb_regs (
        .clk            (clk_fab),
        .rst_n          (fab_rst_n),
        .ahb_hsel       (ahb_hsel),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hready     (ahb_hready),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hrdata     (ahb_hrdata),
        .irq            (irq),
        .request        (request),
        .fab_ready      (fab_ready),
        .host_address   (host_address),
        .host_write     (host_write),
        .host_write_data(host_write_data),
        .acknowledge    (acknowledge),
        .core_link      (core_link),
        .core_ready     (core_ready),
        .host_read_data (host_read_data),
        .irq_level      (irq_level)
    );

    core_regs u_core_regs (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .request         (request),
        .fab_ready       (fab_ready),
        .host_address    (host_address),
        .host_write      (host_write),
        .host_write_data (host_write_data),
        .acknowledge     (acknowledge),
        .core_link       (core_link),
        .core_ready      (core_ready),
        .host_read_data  (host_read_data),
        .print_enable    (print_enable),
        .facet_known     (facet_known),
        .unprinted       (unprinted),
        .sweep_active    (sweep_active),
        .blank_pending   (blank_pending),
        .tile_done       (tile_done),
        .facet           (facet),
        .bist_active     (bist_active),
        .render_cycles   (render_cycles),
        .underrun        (underrun),
        .nest_error      (nest_error),
        .sos_early       (sos_early),
        .index_error     (index_error),
        .irq_level       (irq_level),
        .table_request   (table_request),
        .table_write     (table_write),
        .table_address   (table_address),
        .table_write_data(table_write_data),
        .table_done      (table_done),
        .table_read_data (table_read_data),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_rdata       (cfg_rdata)
    );

    // test access port and memory bist
    logic       mbist_start;
    logic [5:0] mbist_status;
    logic       band_bist_en;
    logic [3:0] bist_done;
    logic [3:0] bist_fail;

    jtag_tap u_jtag_tap (
        .tck         (jtag_tck),
        .rst_n       (tck_rst_n),
        .tms         (jtag_tms),
        .tdi         (jtag_tdi),
        .tdo         (jtag_tdo),
        .tdo_en      (jtag_tdo_en),
        .mbist_start (mbist_start),
        .mbist_status(mbist_status),
        .core_ready  (core_ready)
    );

    mbist_ctrl u_mbist_ctrl (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .start_level       (mbist_start),
        .band_done         (bist_done),
        .band_fail         (bist_fail),
        .cell_capture_lo   (cell_capture_lo),
        .cell_capture_hi   (cell_capture_hi),
        .ftheta_capture    (ftheta_capture),
        .stop              (functional_stop),
        .bist_active       (bist_active),
        .band_bist_en      (band_bist_en),
        .bist_enable       (bist_enable),
        .bist_memory_enable(bist_memory_enable),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_address      (bist_address),
        .bist_data         (bist_data),
        .status            (mbist_status)
    );

    // registers beside each band, on every band input and output
    logic [3:0]              band_rst_n;
    logic [3:0]              band_prim_valid;
    logic [3:0][133:0]       band_prim_data;
    logic [3:0][11:0]        band_step_pitch;
    logic [3:0]              band_step_sweep;
    logic [3:0]              band_step_swap;
    logic [3:0]              band_cfg_valid;
    logic [3:0]              band_cfg_write;
    logic [3:0][3:0]         band_cfg_addr;
    logic [3:0][23:0]        band_cfg_wdata;
    logic [3:0]              band_bist;
    logic [3:0]              band_credit;
    logic [3:0]              band_tile_done;
    logic [3:0][23:0]        band_cfg_rdata;
    logic [3:0]              band_bist_done;
    logic [3:0]              band_bist_fail;

    // keep stops synthesis from merging the four copies, which must sit beside their own bands
    for (genvar band = 0; band < 4; band++) begin : g_band_registers
        (* keep *)
        always_ff @(posedge clk_core or negedge core_rst_n) begin
            if (!core_rst_n) begin
                band_rst_n[band] <= 1'b0;
                band_prim_valid[band] <= 1'b0;
                band_step_sweep[band] <= 1'b0;
                band_step_swap[band] <= 1'b0;
                band_cfg_valid[band] <= 1'b0;
                band_bist[band] <= 1'b0;
                credit_return[band] <= 1'b0;
                tile_done[band] <= 1'b0;
                bist_done[band] <= 1'b0;
                bist_fail[band] <= 1'b0;
            end else begin
                band_rst_n[band] <= 1'b1;
                band_prim_valid[band] <= piece_valid[band];
                band_step_sweep[band] <= step_sweep;
                band_step_swap[band] <= step_swap;
                band_cfg_valid[band] <= cfg_valid[band];
                band_bist[band] <= band_bist_en;
                credit_return[band] <= band_credit[band];
                tile_done[band] <= band_tile_done[band];
                bist_done[band] <= band_bist_done[band];
                bist_fail[band] <= band_bist_fail[band];
            end
        end

        (* keep *)
        always_ff @(posedge clk_core) begin
            if (piece_valid[band]) begin
                band_prim_data[band] <= piece_data[band];
            end
            band_step_pitch[band] <= step_pitch;
            band_cfg_write[band] <= cfg_write;
            band_cfg_addr[band] <= cfg_addr;
            band_cfg_wdata[band] <= cfg_wdata;
            cfg_rdata[band] <= band_cfg_rdata[band];
        end
    end

    // partitions
    ledge_band u_band0 (
        .clk_core   (clk_core),
        .rst_core_n (band_rst_n[0]),
        .prim_valid (band_prim_valid[0]),
        .prim_data  (band_prim_data[0]),
        .prim_credit(band_credit[0]),
        .step_pitch (band_step_pitch[0]),
        .step_sweep (band_step_sweep[0]),
        .step_swap  (band_step_swap[0]),
        .cfg_valid  (band_cfg_valid[0]),
        .cfg_write  (band_cfg_write[0]),
        .cfg_addr   (band_cfg_addr[0]),
        .cfg_wdata  (band_cfg_wdata[0]),
        .cfg_rdata  (band_cfg_rdata[0]),
        .tile_done  (band_tile_done[0]),
        .bist_en    (band_bist[0]),
        .bist_done  (band_bist_done[0]),
        .bist_fail  (band_bist_fail[0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[11:0]),
        .scan_out   (scan_out[11:0]),
        .mod_out    (mod_out[15:0])
    );

    ledge_band u_band1 (
        .clk_core   (clk_core),
        .rst_core_n (band_rst_n[1]),
        .prim_valid (band_prim_valid[1]),
        .prim_data  (band_prim_data[1]),
        .prim_credit(band_credit[1]),
        .step_pitch (band_step_pitch[1]),
        .step_sweep (band_step_sweep[1]),
        .step_swap  (band_step_swap[1]),
        .cfg_valid  (band_cfg_valid[1]),
        .cfg_write  (band_cfg_write[1]),
        .cfg_addr   (band_cfg_addr[1]),
        .cfg_wdata  (band_cfg_wdata[1]),
        .cfg_rdata  (band_cfg_rdata[1]),
        .tile_done  (band_tile_done[1]),
        .bist_en    (band_bist[1]),
        .bist_done  (band_bist_done[1]),
        .bist_fail  (band_bist_fail[1]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[23:12]),
        .scan_out   (scan_out[23:12]),
        .mod_out    (mod_out[31:16])
    );

    ledge_band u_band2 (
        .clk_core   (clk_core),
        .rst_core_n (band_rst_n[2]),
        .prim_valid (band_prim_valid[2]),
        .prim_data  (band_prim_data[2]),
        .prim_credit(band_credit[2]),
        .step_pitch (band_step_pitch[2]),
        .step_sweep (band_step_sweep[2]),
        .step_swap  (band_step_swap[2]),
        .cfg_valid  (band_cfg_valid[2]),
        .cfg_write  (band_cfg_write[2]),
        .cfg_addr   (band_cfg_addr[2]),
        .cfg_wdata  (band_cfg_wdata[2]),
        .cfg_rdata  (band_cfg_rdata[2]),
        .tile_done  (band_tile_done[2]),
        .bist_en    (band_bist[2]),
        .bist_done  (band_bist_done[2]),
        .bist_fail  (band_bist_fail[2]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[35:24]),
        .scan_out   (scan_out[35:24]),
        .mod_out    (mod_out[47:32])
    );

    ledge_band u_band3 (
        .clk_core   (clk_core),
        .rst_core_n (band_rst_n[3]),
        .prim_valid (band_prim_valid[3]),
        .prim_data  (band_prim_data[3]),
        .prim_credit(band_credit[3]),
        .step_pitch (band_step_pitch[3]),
        .step_sweep (band_step_sweep[3]),
        .step_swap  (band_step_swap[3]),
        .cfg_valid  (band_cfg_valid[3]),
        .cfg_write  (band_cfg_write[3]),
        .cfg_addr   (band_cfg_addr[3]),
        .cfg_wdata  (band_cfg_wdata[3]),
        .cfg_rdata  (band_cfg_rdata[3]),
        .tile_done  (band_tile_done[3]),
        .bist_en    (band_bist[3]),
        .bist_done  (band_bist_done[3]),
        .bist_fail  (band_bist_fail[3]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[47:36]),
        .scan_out   (scan_out[47:36]),
        .mod_out    (mod_out[63:48])
    );

    // the top's own chains are stitched after synthesis
    assign scan_out[55:48] = 8'd0;

    logic unused_inputs;

    assign unused_inputs = ^{scan_in[55:48], ahb_hburst, ahb_hprot};

endmodule
