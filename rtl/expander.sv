module expander (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         stop,
    input  logic         beat_valid,
    input  logic [63:0]  beat_data,
    input  logic         beat_last,
    output logic         beat_ready,
    output logic         out_valid,
    input  logic         out_ready,
    output logic         out_eot,
    output logic [11:0]  out_height,
    output logic [18:0]  out_y0,
    output logic [37:0]  out_xl0,
    output logic [37:0]  out_xr0,
    output logic [23:0]  out_dxl,
    output logic [23:0]  out_dxr,
    output logic         nest_error,
    input  logic         bist_enable,
    input  logic         bist_memory_enable,
    input  logic         bist_write,
    input  logic         bist_read,
    input  logic [8:0]   bist_address,
    input  logic [63:0]  bist_write_data,
    output logic [63:0]  cell_capture_lo,
    output logic [63:0]  cell_capture_hi
);

    localparam logic [3:0] OP_TRAP = 4'd1;
    localparam logic [3:0] OP_REF = 4'd2;
    localparam logic [3:0] OP_END = 4'd3;
    localparam logic [3:0] OP_LOAD = 4'd4;

    typedef enum logic [2:0] {
        ST_STREAM,
        ST_LOAD,
        ST_READ,
        ST_WAIT,
        ST_DECODE
    } state_t;

    state_t state;

    // record assembly
    logic         have_first;
    logic [63:0]  first_word;
    logic         stream_state;
    logic         load_state;
    logic         decode_state;
    logic         out_free;
    logic         beat_take;
    logic         record_take;
    logic         eot_pending;
    logic         walk_last;

    assign stream_state = state == ST_STREAM;
    assign load_state = state == ST_LOAD;
    assign decode_state = state == ST_DECODE;
    assign out_free = ~out_valid | out_ready;
    assign beat_ready = ~stop & ~eot_pending & (load_state | (stream_state & (~have_first | out_free)));
    assign beat_take = beat_valid & beat_ready;
    assign record_take = beat_take & have_first;

    // cell memory ports
    logic         cell_enable;
    logic         cell_write;
    logic         cell_read;
    logic [8:0]   cell_address;
    logic [127:0] cell_write_data;
    logic [63:0]  read_data_lo;
    logic [63:0]  read_data_hi;

    sram_512x64 u_cell_lo (
        .clk               (clk),
        .enable            (cell_enable),
        .write             (cell_write),
        .read              (cell_read),
        .address           (cell_address),
        .write_data        (cell_write_data[63:0]),
        .bit_mask          ({64{1'b1}}),
        .read_data         (read_data_lo),
        .bist_enable       (bist_enable),
        .bist_memory_enable(bist_memory_enable),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_address      (bist_address),
        .bist_write_data   (bist_write_data),
        .bist_bit_mask     ({64{1'b1}})
    );

    sram_512x64 u_cell_hi (
        .clk               (clk),
        .enable            (cell_enable),
        .write             (cell_write),
        .read              (cell_read),
        .address           (cell_address),
        .write_data        (cell_write_data[127:64]),
        .bit_mask          ({64{1'b1}}),
        .read_data         (read_data_hi),
        .bist_enable       (bist_enable),
        .bist_memory_enable(bist_memory_enable),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_address      (bist_address),
        .bist_write_data   (bist_write_data),
        .bist_bit_mask     ({64{1'b1}})
    );

    // capture flops at the macro outputs
    always_ff @(posedge clk) begin
        cell_capture_lo <= read_data_lo;
        cell_capture_hi <= read_data_hi;
    end

    // record fields
    logic [127:0] record;
    logic         record_valid;
    logic [3:0]   opcode;
    logic [8:0]   record_address;
    logic [15:0]  record_dy;
    logic [15:0]  record_dx;
    logic [9:0]   record_count;

    assign record = decode_state ? {cell_capture_hi, cell_capture_lo} : {first_word, beat_data};
    assign record_valid = (stream_state & record_take) | (decode_state & out_free & ~stop);
    assign opcode = record[127:124];
    assign record_address = record[120:112];
    assign record_dy = record[111:96];
    assign record_dx = record[95:80];
    assign record_count = record[105:96];

    // walk stack, one entry per level
    logic [1:0]   level;
    logic [17:0]  offset_x [4];
    logic [17:0]  offset_y [4];
    logic [8:0]   return_address [4];
    logic [17:0]  level_x;
    logic [17:0]  level_y;
    logic [17:0]  nested_x;
    logic [17:0]  nested_y;
    logic [8:0]   next_address;

    assign level_x = stream_state ? 18'd0 : offset_x[level];
    assign level_y = stream_state ? 18'd0 : offset_y[level];
    assign nested_x = level_x + {{2{record_dx[15]}}, record_dx};
    assign nested_y = level_y + {{2{record_dy[15]}}, record_dy};
    assign next_address = cell_address + 9'd1;

    // trapezoid with the level offset
    logic [18:0]  trap_y0;
    logic [37:0]  trap_xl0;
    logic [37:0]  trap_xr0;

    assign trap_y0 = {{3{record[111]}}, record[111:96]} + {level_y[17], level_y};
    assign trap_xl0 = {{6{record[95]}}, record[95:72], 8'd0} + {{4{level_x[17]}}, level_x, 16'd0};
    assign trap_xr0 = {{6{record[71]}}, record[71:48], 8'd0} + {{4{level_x[17]}}, level_x, 16'd0};

    // load payload
    logic [8:0]   load_address;
    logic [9:0]   load_remaining;
    logic [9:0]   load_count;

    assign load_count = record_count > 10'd512 ? 10'd512 : record_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_STREAM;
            have_first <= 1'b0;
            eot_pending <= 1'b0;
            walk_last <= 1'b0;
            level <= 2'd0;
            load_remaining <= 10'd0;
            out_valid <= 1'b0;
            out_eot <= 1'b0;
            nest_error <= 1'b0;
            cell_enable <= 1'b0;
            cell_write <= 1'b0;
            cell_read <= 1'b0;
        end else begin
            nest_error <= 1'b0;
            cell_enable <= 1'b0;
            cell_write <= 1'b0;
            cell_read <= 1'b0;

            if (out_valid && out_ready) begin
                out_valid <= 1'b0;
            end

            if (beat_take) begin
                have_first <= ~have_first;
            end

            // end of tile after the record that carried tlast
            if (eot_pending && out_free) begin
                eot_pending <= 1'b0;
                out_valid <= 1'b1;
                out_eot <= 1'b1;
            end

            case (state)
                ST_LOAD: begin
                    if (record_take) begin
                        cell_enable <= 1'b1;
                        cell_write <= 1'b1;
                        load_remaining <= load_remaining - 10'd1;
                        if (load_remaining == 10'd1) begin
                            state <= ST_STREAM;
                        end
                    end
                end
                ST_READ: begin
                    state <= ST_WAIT;
                end
                ST_WAIT: begin
                    state <= ST_DECODE;
                end
                default: begin
                    if (record_valid) begin
                        case (opcode)
                            OP_TRAP: begin
                                out_valid <= 1'b1;
                                out_eot <= 1'b0;
                                if (stream_state) begin
                                    eot_pending <= beat_last;
                                end else begin
                                    cell_enable <= 1'b1;
                                    cell_read <= 1'b1;
                                    state <= ST_READ;
                                end
                            end
                            OP_REF: begin
                                cell_enable <= 1'b1;
                                cell_read <= 1'b1;
                                state <= ST_READ;
                                if (stream_state) begin
                                    level <= 2'd0;
                                    walk_last <= beat_last;
                                end else if (level != 2'd3) begin
                                    level <= level + 2'd1;
                                end else begin
                                    nest_error <= 1'b1;
                                end
                            end
                            OP_END: begin
                                if (stream_state) begin
                                    eot_pending <= beat_last;
                                end else if (level == 2'd0) begin
                                    state <= ST_STREAM;
                                    eot_pending <= walk_last;
                                end else begin
                                    level <= level - 2'd1;
                                    cell_enable <= 1'b1;
                                    cell_read <= 1'b1;
                                    state <= ST_READ;
                                end
                            end
                            OP_LOAD: begin
                                if (stream_state) begin
                                    eot_pending <= beat_last;
                                    load_remaining <= load_count;
                                    if (load_count != 10'd0) begin
                                        state <= ST_LOAD;
                                    end
                                end else begin
                                    cell_enable <= 1'b1;
                                    cell_read <= 1'b1;
                                    state <= ST_READ;
                                end
                            end
                            default: begin
                                if (stream_state) begin
                                    eot_pending <= beat_last;
                                end else begin
                                    cell_enable <= 1'b1;
                                    cell_read <= 1'b1;
                                    state <= ST_READ;
                                end
                            end
                        endcase
                    end
                end
            endcase
        end
    end

    // addresses, offsets and held data
    always_ff @(posedge clk) begin
        if (beat_take && !have_first) begin
            first_word <= beat_data;
        end

        if (load_state && record_take) begin
            cell_address <= load_address;
            cell_write_data <= record;
            load_address <= load_address + 9'd1;
        end

        if (stream_state && record_valid && opcode == OP_LOAD) begin
            load_address <= record_address;
        end

        if (record_valid && opcode == OP_TRAP) begin
            out_height <= record[123:112];
            out_y0 <= trap_y0;
            out_xl0 <= trap_xl0;
            out_xr0 <= trap_xr0;
            out_dxl <= record[47:24];
            out_dxr <= record[23:0];
        end else if (eot_pending && out_free) begin
            out_height <= 12'd0;
            out_y0 <= 19'd0;
            out_xl0 <= 38'd0;
            out_xr0 <= 38'd0;
            out_dxl <= 24'd0;
            out_dxr <= 24'd0;
        end

        if (decode_state && record_valid) begin
            cell_address <= next_address;
        end

        if (record_valid && opcode == OP_REF) begin
            if (stream_state) begin
                cell_address <= record_address;
                offset_x[0] <= nested_x;
                offset_y[0] <= nested_y;
            end else if (level != 2'd3) begin
                cell_address <= record_address;
                offset_x[level + 2'd1] <= nested_x;
                offset_y[level + 2'd1] <= nested_y;
                return_address[level + 2'd1] <= next_address;
            end
        end

        if (decode_state && record_valid && opcode == OP_END && level != 2'd0) begin
            cell_address <= return_address[level];
        end
    end

endmodule
