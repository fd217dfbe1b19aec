module ahb_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ahb_hsel,
    input  logic        ahb_hwrite,
    input  logic        ahb_hready,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,
    output logic        irq,
    output logic        request,
    output logic        fab_ready,
    output logic [10:0] host_address,
    output logic        host_write,
    output logic [31:0] host_write_data,
    input  logic        acknowledge,
    input  logic        core_link,
    input  logic        core_ready,
    input  logic [31:0] host_read_data,
    input  logic        irq_level
);

    localparam logic [31:0] ID_VALUE = 32'h1ED6_E001;

    // crossings from the core end
    logic acknowledge_sync;
    logic core_link_sync;
    logic core_ready_sync;
    logic irq_sync;

    sync_2ff u_acknowledge_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (acknowledge),
        .q    (acknowledge_sync)
    );

    sync_2ff u_core_link_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (core_link),
        .q    (core_link_sync)
    );

    sync_2ff u_core_ready_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (core_ready),
        .q    (core_ready_sync)
    );

    sync_2ff u_irq_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (irq_level),
        .q    (irq_sync)
    );

    // address phase decode
    logic accept;
    logic legal;
    logic id_address;
    logic status_address;
    logic core_address;
    logic fault;

    typedef enum logic [2:0] {
        ST_IDLE,
        ST_ERROR_FIRST,
        ST_ERROR_SECOND,
        ST_WAIT_LINK,
        ST_WAIT_ACKNOWLEDGE
    } state_t;

    state_t     state;
    logic [1:0] settle_count;
    logic       settled;

    assign settled = settle_count == 2'd3;

    logic unused_transfer_bit;

    assign unused_transfer_bit = ahb_htrans[0];
    assign accept = ahb_hsel & ahb_hready & ahb_htrans[1] & ((state == ST_IDLE) | (state == ST_ERROR_SECOND));
    assign legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
    assign id_address = ahb_haddr == 16'h0000;
    assign status_address = ahb_haddr == 16'h0004;
    assign core_address = ((ahb_haddr >= 16'h0010) & (ahb_haddr <= 16'h0020))
                        | (ahb_haddr[15:11] == 5'b00001)
                        | (ahb_haddr[15:8] == 8'h10);
    assign fault = ~legal | ~(id_address | status_address | core_address);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            request <= 1'b0;
            fab_ready <= 1'b0;
            settle_count <= 2'd0;
            irq <= 1'b0;
        end else begin
            irq <= irq_sync;

            // the core end must be seen without its link once before this end offers itself
            if (!settled) begin
                settle_count <= settle_count + 2'd1;
            end
            if (settled && !core_link_sync) begin
                fab_ready <= 1'b1;
            end

            case (state)
                ST_ERROR_FIRST: begin
                    state <= ST_ERROR_SECOND;
                    ahb_hreadyout <= 1'b1;
                end
                ST_WAIT_LINK: begin
                    // the core state is trusted only once the synchronizers have settled after a fabric reset
                    if (settled && !core_ready_sync) begin
                        state <= ST_ERROR_FIRST;
                        ahb_hresp <= 1'b1;
                    end else if (fab_ready && core_link_sync && !acknowledge_sync) begin
                        state <= ST_WAIT_ACKNOWLEDGE;
                        request <= 1'b1;
                    end
                end
                ST_WAIT_ACKNOWLEDGE: begin
                    if (!core_ready_sync || !core_link_sync) begin
                        state <= ST_ERROR_FIRST;
                        ahb_hresp <= 1'b1;
                        request <= 1'b0;
                    end else if (acknowledge_sync) begin
                        state <= ST_IDLE;
                        ahb_hreadyout <= 1'b1;
                        request <= 1'b0;
                    end
                end
                default: begin
                    state <= ST_IDLE;
                    ahb_hreadyout <= 1'b1;
                    ahb_hresp <= 1'b0;
                    if (accept) begin
                        if (fault) begin
                            state <= ST_ERROR_FIRST;
                            ahb_hreadyout <= 1'b0;
                            ahb_hresp <= 1'b1;
                        end else if (core_address) begin
                            state <= ST_WAIT_LINK;
                            ahb_hreadyout <= 1'b0;
                        end
                    end
                end
            endcase
        end
    end

    // read data and the held words of the crossing
    always_ff @(posedge clk) begin
        if (accept && id_address) begin
            ahb_hrdata <= ID_VALUE;
        end else if (accept && status_address) begin
            ahb_hrdata <= {31'd0, ~core_ready_sync};
        end else if (state == ST_WAIT_ACKNOWLEDGE && acknowledge_sync) begin
            ahb_hrdata <= host_read_data;
        end

        if (accept) begin
            host_address <= ahb_haddr[12:2];
            host_write <= ahb_hwrite;
        end
        if (state == ST_WAIT_LINK) begin
            host_write_data <= ahb_hwdata;
        end
    end

endmodule
