module sweep_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sos_in,
    input  logic        index_in,
    input  logic        print_enable,
    input  logic        stop,
    input  logic [3:0]  tile_done,
    output logic [11:0] step_pitch,
    output logic        step_sweep,
    output logic        step_swap,
    input  logic        table_request,
    input  logic        table_write,
    input  logic [8:0]  table_address,
    input  logic [31:0] table_write_data,
    output logic        table_done,
    output logic [31:0] table_read_data,
    output logic        facet_known,
    output logic [3:0]  facet,
    output logic        unprinted,
    output logic        sweep_active,
    output logic        blank_pending,
    output logic [15:0] render_cycles,
    output logic        underrun,
    output logic        sos_early,
    output logic        index_error,
    input  logic        bist_enable,
    input  logic        bist_memory_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_address,
    input  logic [31:0] bist_write_data,
    output logic [31:0] ftheta_capture
);

    localparam logic [12:0] SWEEP_LAST = 13'd4096;
    localparam logic [12:0] MIN_PERIOD_AGE = 13'd4159;
    localparam logic [5:0]  PREFETCH_AGE = 6'd31;
    localparam logic [5:0]  DONE_SETTLE_AGE = 6'd8;

    // start-of-scan and index
    logic sos_level;
    logic sos_level_d;
    logic index_level;
    logic index_level_d;
    logic sos_rise;
    logic index_rise;

    sync_2ff u_sos_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (sos_in),
        .q    (sos_level)
    );

    sync_2ff u_index_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (index_in),
        .q    (index_level)
    );

    // A pin that is high when the reset ends gives no edge: each edge detect is armed once the
    // synchronizer, flushed of its reset value, shows the pin low.
    logic [1:0] sync_flushed;
    logic       sos_armed;
    logic       index_armed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_flushed <= 2'b00;
            sos_armed <= 1'b0;
            index_armed <= 1'b0;
            sos_level_d <= 1'b0;
            index_level_d <= 1'b0;
        end else begin
            sync_flushed <= {sync_flushed[0], 1'b1};
            if (sync_flushed[1] && !sos_level) begin
                sos_armed <= 1'b1;
            end
            if (sync_flushed[1] && !index_level) begin
                index_armed <= 1'b1;
            end
            sos_level_d <= sos_level;
            index_level_d <= index_level;
        end
    end

    assign sos_rise = sos_level & ~sos_level_d & sos_armed;
    assign index_rise = index_level & ~index_level_d & index_armed;

    // acceptance, decided in cycle S-1
    logic        any_accepted;
    logic [12:0] sos_age;
    logic        period_ok;
    logic        accept;
    logic        index_pending;
    logic        facet_counted;
    logic        facet_counted_next;
    logic [3:0]  facet_next;
    logic [5:0]  swap_age;
    logic        print_start;
    logic        sweep_printing;
    logic [12:0] sweep_count;
    logic        sweep_end;

    assign period_ok = ~any_accepted | (sos_age >= MIN_PERIOD_AGE);
    assign accept = sos_rise & ~stop & period_ok;
    // an index in the cycle of an accepted start-of-scan counts for the next one
    assign facet_next = accept ? (index_pending ? 4'd0 : facet + 4'd1) : facet;
    assign facet_counted_next = facet_counted | (accept & index_pending);
    assign print_start = accept & unprinted & (swap_age >= PREFETCH_AGE) & print_enable;
    assign sweep_end = sweep_active & (sweep_count == SWEEP_LAST);

    // swap rule
    logic all_done;
    logic swap_allowed;
    logic unprinted_left;
    logic end_swap;
    logic idle_swap;
    logic swap_now;

    assign all_done = (&tile_done) & (swap_age >= DONE_SETTLE_AGE);
    assign swap_allowed = all_done & facet_known & ~stop;
    assign unprinted_left = unprinted & ~sweep_printing;
    assign end_swap = sweep_end & swap_allowed & ~unprinted_left;
    assign idle_swap = ~sweep_active & ~blank_pending & swap_allowed & ~unprinted;
    assign swap_now = end_swap | idle_swap;

    // table port
    typedef enum logic [2:0] {
        TAG_NONE,
        TAG_SEGMENT,
        TAG_NEXT_FACET,
        TAG_FACET_ZERO,
        TAG_HOST
    } tag_t;

    logic        table_enable;
    logic        table_write_q;
    logic        table_read_q;
    logic [8:0]  table_address_q;
    logic [31:0] table_write_data_q;
    logic [31:0] read_data;
    tag_t        tag_issued;
    tag_t        tag_output;
    tag_t        tag_captured;
    logic        segment_wanted;
    logic        host_pending;
    logic        host_write;
    logic [8:0]  host_address;
    logic [31:0] host_write_data;
    logic        candidate_zero;
    logic [2:0]  refresh_count;
    logic        between_segments;
    logic [11:0] next_step;
    logic [11:0] next_facet_step;
    logic [11:0] facet_zero_step;
    logic [11:0] captured_step;
    logic [3:0]  facet_after;
    logic        render_running;

    assign between_segments = ~sweep_active | (sweep_count[11:7] == 5'd31) | sweep_count[12];
    assign facet_after = facet + 4'd1;
    assign captured_step = (ftheta_capture[11:0] > 12'd2048) ? 12'd2048 : ftheta_capture[11:0];

    sram_512x32 u_ftheta (
        .clk               (clk),
        .enable            (table_enable),
        .write             (table_write_q),
        .read              (table_read_q),
        .address           (table_address_q),
        .write_data        (table_write_data_q),
        .bit_mask          ({32{1'b1}}),
        .read_data         (read_data),
        .bist_enable       (bist_enable),
        .bist_memory_enable(bist_memory_enable),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_address      (bist_address),
        .bist_write_data   (bist_write_data),
        .bist_bit_mask     ({32{1'b1}})
    );

    // capture flops at the macro outputs
    always_ff @(posedge clk) begin
        ftheta_capture <= read_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_enable <= 1'b0;
            table_write_q <= 1'b0;
            table_read_q <= 1'b0;
            tag_issued <= TAG_NONE;
            tag_output <= TAG_NONE;
            tag_captured <= TAG_NONE;
            segment_wanted <= 1'b0;
            host_pending <= 1'b0;
            candidate_zero <= 1'b0;
            refresh_count <= 3'd0;
            table_done <= 1'b0;
        end else begin
            refresh_count <= refresh_count + 3'd1;
            table_enable <= 1'b0;
            table_write_q <= 1'b0;
            table_read_q <= 1'b0;
            tag_issued <= TAG_NONE;
            tag_output <= tag_issued;
            tag_captured <= tag_output;
            table_done <= 1'b0;

            if (table_request) begin
                host_pending <= 1'b1;
            end

            if (sweep_printing && sweep_count[6:0] == 7'd0 && sweep_count[11:7] != 5'd31 && !sweep_count[12]) begin
                segment_wanted <= 1'b1;
            end

            // one access a cycle: next segment, then the host, then the facet candidates every eighth cycle
            if (stop) begin
                segment_wanted <= 1'b0;
                if (host_pending) begin
                    host_pending <= 1'b0;
                    table_done <= 1'b1;
                end
            end else if (segment_wanted) begin
                segment_wanted <= 1'b0;
                table_enable <= 1'b1;
                table_read_q <= 1'b1;
                tag_issued <= TAG_SEGMENT;
            end else if (host_pending) begin
                host_pending <= 1'b0;
                table_enable <= 1'b1;
                table_write_q <= host_write;
                table_read_q <= ~host_write;
                tag_issued <= tag_t'(host_write ? TAG_NONE : TAG_HOST);
                table_done <= host_write;
            end else if (between_segments && refresh_count == 3'd0) begin
                candidate_zero <= ~candidate_zero;
                table_enable <= 1'b1;
                table_read_q <= 1'b1;
                tag_issued <= tag_t'(candidate_zero ? TAG_FACET_ZERO : TAG_NEXT_FACET);
            end

            if (tag_captured == TAG_HOST) begin
                table_done <= 1'b1;
            end
        end
    end

    // table addresses and results
    always_ff @(posedge clk) begin
        if (table_request) begin
            host_write <= table_write;
            host_address <= table_address;
            host_write_data <= table_write_data;
        end

        if (segment_wanted) begin
            table_address_q <= {facet, sweep_count[11:7] + 5'd1};
        end else if (host_pending) begin
            table_address_q <= host_address;
            table_write_data_q <= host_write_data;
        end else if (candidate_zero) begin
            table_address_q <= 9'd0;
        end else begin
            table_address_q <= {facet_after, 5'd0};
        end

        case (tag_captured)
            TAG_SEGMENT: next_step <= captured_step;
            TAG_NEXT_FACET: next_facet_step <= captured_step;
            TAG_FACET_ZERO: facet_zero_step <= captured_step;
            TAG_HOST: table_read_data <= ftheta_capture;
            default: ;
        endcase

        // the table is not read during memory bist
        if (stop && host_pending) begin
            table_read_data <= 32'd0;
        end
    end

    // sweep, facet and swap state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            any_accepted <= 1'b0;
            sos_age <= 13'd0;
            index_pending <= 1'b0;
            facet_known <= 1'b0;
            facet_counted <= 1'b0;
            facet <= 4'd0;
            sweep_active <= 1'b0;
            sweep_count <= 13'd0;
            sweep_printing <= 1'b0;
            unprinted <= 1'b0;
            blank_pending <= 1'b0;
            swap_age <= 6'd63;
            step_pitch <= 12'd0;
            step_sweep <= 1'b0;
            step_swap <= 1'b0;
            underrun <= 1'b0;
            sos_early <= 1'b0;
            index_error <= 1'b0;
        end else begin
            step_sweep <= print_start;
            step_swap <= swap_now;
            underrun <= accept & ~print_start & print_enable;
            sos_early <= sos_rise & ~stop & ~period_ok;
            index_error <= index_rise & facet_counted_next & (facet_next != 4'd15);

            if (accept) begin
                sos_age <= 13'd0;
            end else if (sos_age != 13'h1fff) begin
                sos_age <= sos_age + 13'd1;
            end

            if (accept) begin
                any_accepted <= 1'b1;
                index_pending <= index_rise;
            end else if (index_rise) begin
                index_pending <= 1'b1;
            end
            facet <= facet_next;
            facet_counted <= facet_counted_next;
            if (index_rise) begin
                facet_known <= 1'b1;
            end

            if (accept) begin
                sweep_active <= 1'b1;
                sweep_count <= 13'd0;
                sweep_printing <= print_start;
            end else if (sweep_end) begin
                sweep_active <= 1'b0;
                sweep_printing <= 1'b0;
                blank_pending <= ~end_swap & ~unprinted_left;
            end else if (sweep_active) begin
                sweep_count <= sweep_count + 13'd1;
            end

            if (swap_now) begin
                unprinted <= 1'b1;
            end else if (sweep_end && sweep_printing) begin
                unprinted <= 1'b0;
            end

            if (swap_now) begin
                swap_age <= 6'd0;
            end else if (swap_age != 6'd63) begin
                swap_age <= swap_age + 6'd1;
            end

            // step of each sweep cycle, 0 outside printing sweeps
            if (print_start) begin
                step_pitch <= index_pending ? facet_zero_step : next_facet_step;
            end else if (sweep_printing && sweep_count == 13'd4095) begin
                step_pitch <= 12'd0;
            end else if (sweep_printing && sweep_count[6:0] == 7'd127) begin
                step_pitch <= next_step;
            end

        end
    end

    // render time, copied to the register when the last band completes
    logic [15:0] render_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            render_running <= 1'b0;
            render_count <= 16'd0;
            render_cycles <= 16'd0;
        end else if (swap_now) begin
            render_running <= 1'b1;
            render_count <= 16'd0;
        end else if (render_running && all_done) begin
            render_running <= 1'b0;
            render_cycles <= render_count;
        end else if (render_running && render_count != 16'hffff) begin
            render_count <= render_count + 16'd1;
        end
    end

endmodule
