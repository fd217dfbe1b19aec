module mbist_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start_level,
    input  logic [3:0]  band_done,
    input  logic [3:0]  band_fail,
    input  logic [63:0] cell_capture_lo,
    input  logic [63:0] cell_capture_hi,
    input  logic [31:0] ftheta_capture,
    output logic        stop,
    output logic        bist_active,
    output logic        band_bist_en,
    output logic        bist_enable,
    output logic        bist_memory_enable,
    output logic        bist_write,
    output logic        bist_read,
    output logic [8:0]  bist_address,
    output logic [19:0] bist_data,
    output logic [5:0]  status
);

    localparam logic [2:0] GUARD_CYCLES = 3'd4;

    // start level from the test access port
    logic       start_sync;
    logic [1:0] settle_count;
    logic       armed;

    sync_2ff u_start_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (start_level),
        .q    (start_sync)
    );

    typedef enum logic [2:0] {
        ST_IDLE,
        ST_QUIESCE,
        ST_ENTER,
        ST_RUN,
        ST_DRAIN,
        ST_HOLD,
        ST_LEAVE,
        ST_SETTLE
    } state_t;

    state_t     state;
    logic [2:0] guard_count;
    logic       guard_done;
    logic       start;
    logic       abort;
    logic       bist_enable_request;
    logic       stop_request;

    assign guard_done = guard_count == GUARD_CYCLES;
    assign start = (state == ST_IDLE) & armed & start_sync;
    assign abort = ~start_sync & (state != ST_IDLE) & (state != ST_LEAVE) & (state != ST_SETTLE);

    // march c- elements
    logic [2:0] element;
    logic       second_op;
    logic       element_reads;
    logic       element_writes;
    logic       read_value;
    logic       write_value;
    logic       descending;
    logic       op_is_read;
    logic       address_last;
    logic       address_done;
    logic [8:0] march_address;

    always_comb begin
        case (element)
            3'd0: {element_reads, read_value, element_writes, write_value, descending} = 5'b00100;
            3'd1: {element_reads, read_value, element_writes, write_value, descending} = 5'b10110;
            3'd2: {element_reads, read_value, element_writes, write_value, descending} = 5'b11100;
            3'd3: {element_reads, read_value, element_writes, write_value, descending} = 5'b10111;
            3'd4: {element_reads, read_value, element_writes, write_value, descending} = 5'b11101;
            default: {element_reads, read_value, element_writes, write_value, descending} = 5'b10000;
        endcase
    end

    assign op_is_read = element_reads & ~second_op;
    assign address_last = descending ? (march_address == 9'd0) : (march_address == 9'd511);
    assign address_done = ~(element_reads & element_writes) | second_op;

    // compare pipeline, aligned with the capture flops
    logic [2:0] read_pending;
    logic [2:0] expected;
    logic [2:0] mismatch;
    logic [2:0] compare_fail;
    logic       fail_top;
    logic       own_done;

    // One compare register for each memory, beside its capture flops; fail_top takes their OR a
    // cycle later. The single compare across the three memories, about 2,100 um of the north strip,
    // missed setup by 0.105 ns at slow in the flat timing run and the top's ECO.
    assign mismatch = {ftheta_capture != {32{expected[2]}},
                       cell_capture_hi != {64{expected[2]}},
                       cell_capture_lo != {64{expected[2]}}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= 2'd0;
            armed <= 1'b0;
            state <= ST_IDLE;
            guard_count <= 3'd0;
            stop_request <= 1'b0;
            bist_active <= 1'b0;
            band_bist_en <= 1'b0;
            bist_enable_request <= 1'b0;
            bist_memory_enable <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            element <= 3'd0;
            second_op <= 1'b0;
            march_address <= 9'd0;
            read_pending <= 3'd0;
            compare_fail <= 3'd0;
            fail_top <= 1'b0;
            own_done <= 1'b0;
            status <= 6'd0;
        end else begin
            // a level still high after reset counts only once it has been low
            if (settle_count != 2'd3) begin
                settle_count <= settle_count + 2'd1;
            end else if (!start_sync) begin
                armed <= 1'b1;
            end

            bist_memory_enable <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            read_pending <= {read_pending[1:0], 1'b0};
            guard_count <= guard_done ? guard_count : guard_count + 3'd1;

            compare_fail <= {3{read_pending[2]}} & mismatch;
            if (|compare_fail) begin
                fail_top <= 1'b1;
            end

            status <= {band_fail, fail_top, own_done & (&band_done)};

            if (abort) begin
                state <= ST_LEAVE;
                guard_count <= 3'd0;
                band_bist_en <= 1'b0;
            end else begin
                case (state)
                    ST_IDLE: begin
                        if (start) begin
                            armed <= 1'b0;
                            stop_request <= 1'b1;
                            bist_active <= 1'b1;
                            band_bist_en <= 1'b1;
                            fail_top <= 1'b0;
                            own_done <= 1'b0;
                            guard_count <= 3'd0;
                            state <= ST_QUIESCE;
                        end
                    end
                    ST_QUIESCE: begin
                        if (guard_done) begin
                            bist_enable_request <= 1'b1;
                            guard_count <= 3'd0;
                            state <= ST_ENTER;
                        end
                    end
                    ST_ENTER: begin
                        if (guard_done) begin
                            element <= 3'd0;
                            second_op <= 1'b0;
                            march_address <= 9'd0;
                            state <= ST_RUN;
                        end
                    end
                    ST_RUN: begin
                        bist_memory_enable <= 1'b1;
                        bist_read <= op_is_read;
                        bist_write <= ~op_is_read;
                        read_pending[0] <= op_is_read;
                        second_op <= ~address_done;
                        if (address_done) begin
                            if (address_last) begin
                                element <= element + 3'd1;
                                march_address <= ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
                                if (element == 3'd5) begin
                                    guard_count <= 3'd0;
                                    state <= ST_DRAIN;
                                end
                            end else if (descending) begin
                                march_address <= march_address - 9'd1;
                            end else begin
                                march_address <= march_address + 9'd1;
                            end
                        end
                    end
                    ST_DRAIN: begin
                        if (guard_done) begin
                            own_done <= 1'b1;
                            state <= ST_HOLD;
                        end
                    end
                    ST_LEAVE: begin
                        if (guard_done) begin
                            bist_enable_request <= 1'b0;
                            guard_count <= 3'd0;
                            state <= ST_SETTLE;
                        end
                    end
                    ST_SETTLE: begin
                        if (guard_done) begin
                            bist_active <= 1'b0;
                            fail_top <= 1'b0;
                            own_done <= 1'b0;
                            state <= ST_IDLE;
                        end
                    end
                    default: ;
                endcase
            end
        end
    end

    // A core reset clears the memory enables at once, so the macros' bist enable falls two
    // cycles after them. The hold registers carry no reset for that reason, and functional
    // access stays stopped until the fall is two cycles old, however short the reset.
    logic [3:0] bist_enable_hold;

    always_ff @(posedge clk) begin
        bist_enable_hold <= {bist_enable_hold[2:0], bist_enable_request};
    end

    assign bist_enable = bist_enable_request | bist_enable_hold[1];
    assign stop = stop_request | (|bist_enable_hold);

    always_ff @(posedge clk) begin
        expected <= {expected[1:0], read_value};
        bist_address <= march_address;
    end

    // One copy of the data bit for each eight BIST data pins of the top's macros. A single register
    // across the north strip missed setup at 120 MHz by 0.5 ns behind its fanout buffering, and keep
    // stops synthesis from merging the copies again.
    for (genvar copy = 0; copy < 20; copy++) begin : g_bist_data
        (* keep *)
        always_ff @(posedge clk) begin
            bist_data[copy] <= op_is_read ? read_value : write_value;
        end
    end

endmodule
