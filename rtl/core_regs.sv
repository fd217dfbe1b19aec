module core_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        request,
    input  logic        fab_ready,
    input  logic [10:0] host_address,
    input  logic        host_write,
    input  logic [31:0] host_write_data,
    output logic        acknowledge,
    output logic        core_link,
    output logic        core_ready,
    output logic [31:0] host_read_data,
    output logic        print_enable,
    input  logic        facet_known,
    input  logic        unprinted,
    input  logic        sweep_active,
    input  logic        blank_pending,
    input  logic [3:0]  tile_done,
    input  logic [3:0]  facet,
    input  logic        bist_active,
    input  logic [15:0] render_cycles,
    input  logic        underrun,
    input  logic        nest_error,
    input  logic        sos_early,
    input  logic        index_error,
    output logic        irq_level,
    output logic        table_request,
    output logic        table_write,
    output logic [8:0]  table_address,
    output logic [31:0] table_write_data,
    input  logic        table_done,
    input  logic [31:0] table_read_data,
    output logic [3:0]  cfg_valid,
    output logic        cfg_write,
    output logic [3:0]  cfg_addr,
    output logic [23:0] cfg_wdata,
    input  logic [23:0] cfg_rdata [4]
);

    localparam logic [10:0] WORD_CTRL = 11'h004;
    localparam logic [10:0] WORD_STATUS = 11'h005;
    localparam logic [10:0] WORD_IRQ_STATUS = 11'h006;
    localparam logic [10:0] WORD_IRQ_ENABLE = 11'h007;
    localparam logic [10:0] WORD_RENDER_CYCLES = 11'h008;

    // crossing from the fabric end
    logic request_sync;
    logic fab_ready_sync;

    sync_2ff u_request_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (request),
        .q    (request_sync)
    );

    sync_2ff u_fab_ready_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (fab_ready),
        .q    (fab_ready_sync)
    );

    typedef enum logic [2:0] {
        ST_LINK_WAIT,
        ST_IDLE,
        ST_DECODE,
        ST_REGISTER,
        ST_TABLE,
        ST_OFFSET,
        ST_ACKNOWLEDGE
    } state_t;

    state_t      state;
    logic [10:0] address;
    logic        write;
    logic [31:0] write_data;
    logic        table_access;
    logic        offset_access;
    logic [1:0]  band;
    logic [2:0]  offset_wait;
    logic [31:0] register_read_data;
    logic [3:0]  irq_status;
    logic [3:0]  irq_enable;
    logic [3:0]  irq_events;
    logic [3:0]  irq_clear;
    logic        finish;

    assign table_access = address[10:9] == 2'b01;
    assign offset_access = address[10:6] == 5'b10000;
    assign band = address[5:4];
    assign finish = (state == ST_REGISTER) | ((state == ST_TABLE) & table_done) | ((state == ST_OFFSET) & (offset_wait == 3'd4));
    assign irq_events = {index_error, sos_early, nest_error, underrun};
    assign irq_clear = (state == ST_REGISTER && write && address == WORD_IRQ_STATUS) ? write_data[3:0] : 4'd0;

    always_comb begin
        case (address)
            WORD_CTRL: register_read_data = {31'd0, print_enable};
            WORD_STATUS: register_read_data = {19'd0, bist_active, facet, tile_done, blank_pending, sweep_active, unprinted, facet_known};
            WORD_IRQ_STATUS: register_read_data = {28'd0, irq_status};
            WORD_IRQ_ENABLE: register_read_data = {28'd0, irq_enable};
            WORD_RENDER_CYCLES: register_read_data = {16'd0, render_cycles};
            default: register_read_data = 32'd0;
        endcase
    end

    // handshake and register access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ready <= 1'b0;
            state <= ST_LINK_WAIT;
            acknowledge <= 1'b0;
            core_link <= 1'b0;
            table_request <= 1'b0;
            cfg_valid <= 4'd0;
            offset_wait <= 3'd0;
            print_enable <= 1'b0;
            irq_enable <= 4'd0;
        end else begin
            core_ready <= 1'b1;
            table_request <= 1'b0;
            cfg_valid <= 4'd0;

            case (state)
                ST_LINK_WAIT: begin
                    if (fab_ready_sync && !request_sync) begin
                        state <= ST_IDLE;
                        core_link <= 1'b1;
                    end
                end
                ST_IDLE: begin
                    if (!fab_ready_sync) begin
                        state <= ST_LINK_WAIT;
                        core_link <= 1'b0;
                    end else if (request_sync) begin
                        state <= ST_DECODE;
                    end
                end
                ST_DECODE: begin
                    if (table_access) begin
                        state <= ST_TABLE;
                        table_request <= 1'b1;
                    end else if (offset_access) begin
                        state <= ST_OFFSET;
                        cfg_valid[band] <= 1'b1;
                        offset_wait <= 3'd0;
                    end else begin
                        state <= ST_REGISTER;
                    end
                end
                ST_REGISTER: begin
                    if (write && address == WORD_CTRL) begin
                        print_enable <= write_data[0];
                    end
                    if (write && address == WORD_IRQ_ENABLE) begin
                        irq_enable <= write_data[3:0];
                    end
                end
                ST_OFFSET: begin
                    offset_wait <= offset_wait + 3'd1;
                end
                ST_ACKNOWLEDGE: begin
                    if (!fab_ready_sync) begin
                        state <= ST_LINK_WAIT;
                        core_link <= 1'b0;
                        acknowledge <= 1'b0;
                    end else if (!request_sync) begin
                        state <= ST_IDLE;
                        acknowledge <= 1'b0;
                    end
                end
                default: ;
            endcase

            // an access is finished even when the fabric end went into reset, but never acknowledged
            if (finish) begin
                if (fab_ready_sync) begin
                    state <= ST_ACKNOWLEDGE;
                    acknowledge <= 1'b1;
                end else begin
                    state <= ST_LINK_WAIT;
                    core_link <= 1'b0;
                end
            end
        end
    end

    // request words, taken once the synchronized request is seen
    always_ff @(posedge clk) begin
        if (state == ST_IDLE && request_sync) begin
            address <= host_address;
            write <= host_write;
            write_data <= host_write_data;
        end

        if (state == ST_REGISTER) begin
            host_read_data <= register_read_data;
        end
        if (state == ST_TABLE && table_done) begin
            host_read_data <= table_read_data;
        end
        if (state == ST_OFFSET && offset_wait == 3'd4) begin
            host_read_data <= {8'd0, cfg_rdata[band]};
        end

        if (state == ST_DECODE) begin
            table_write <= write;
            table_address <= address[8:0];
            table_write_data <= write_data;
            cfg_write <= write;
            cfg_addr <= address[3:0];
            cfg_wdata <= write_data[23:0];
        end
    end

    // interrupt flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 4'd0;
            irq_level <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            irq_level <= |(irq_status & irq_enable);
        end
    end

endmodule
