module bitmap #(
    parameter int RASTERIZERS = 2
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        swap,
    input  logic                        functional_stop,
    output logic                        print_tile_b,
    output logic                        clear_done,
    input  logic [RASTERIZERS-1:0]      write_even_valid,
    input  logic [RASTERIZERS-1:0][8:0] write_even_address,
    input  logic [RASTERIZERS-1:0][63:0] write_even_mask,
    output logic [RASTERIZERS-1:0]      write_even_grant,
    input  logic [RASTERIZERS-1:0]      write_odd_valid,
    input  logic [RASTERIZERS-1:0][8:0] write_odd_address,
    input  logic [RASTERIZERS-1:0][63:0] write_odd_mask,
    output logic [RASTERIZERS-1:0]      write_odd_grant,
    input  logic                        read_even_valid,
    input  logic [8:0]                  read_even_address,
    input  logic                        read_odd_valid,
    input  logic [8:0]                  read_odd_address,
    input  logic                        bist_enable,
    input  logic                        bist_memory_enable,
    input  logic                        bist_write,
    input  logic                        bist_read,
    input  logic [8:0]                  bist_address,
    input  logic                        bist_data,
    output logic [63:0]                 capture_nw,
    output logic [63:0]                 capture_ne,
    output logic [63:0]                 capture_sw,
    output logic [63:0]                 capture_se
);

    // tile roles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            print_tile_b <= 1'b1;
        end else if (swap) begin
            print_tile_b <= !print_tile_b;
        end
    end

    // Functional access also waits until a fall of bist_enable that a core reset caused is
    // two cycles old at the macros, however short the reset.
    logic [3:0] bist_enable_hold;
    logic       access_stop;

    always_ff @(posedge clk) begin
        bist_enable_hold <= {bist_enable_hold[2:0], bist_enable};
    end

    assign access_stop = functional_stop || (|bist_enable_hold);

    // render tile clear, after reset and after each swap
    logic       clearing;
    logic [8:0] clear_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            clear_address <= 9'd0;
        end else if (swap) begin
            clearing <= 1'b1;
            clear_address <= 9'd0;
        end else if (clearing && !access_stop) begin
            clearing <= (clear_address != 9'd511);
            clear_address <= clear_address + 9'd1;
        end
    end

    assign clear_done = !clearing;

    // write slots of the render pair, shared by the rasterizers
    logic write_open;

    assign write_open = !clearing && !access_stop;

    band_round_robin #(
        .WIDTH(RASTERIZERS)
    ) u_write_arbiter_even (
        .clk    (clk),
        .rst_n  (rst_n),
        .request(write_even_valid),
        .enable (write_open),
        .grant  (write_even_grant)
    );

    band_round_robin #(
        .WIDTH(RASTERIZERS)
    ) u_write_arbiter_odd (
        .clk    (clk),
        .rst_n  (rst_n),
        .request(write_odd_valid),
        .enable (write_open),
        .grant  (write_odd_grant)
    );

    logic [8:0]  granted_even_address;
    logic [63:0] granted_even_mask;
    logic [8:0]  granted_odd_address;
    logic [63:0] granted_odd_mask;

    always_comb begin
        granted_even_address = 9'd0;
        granted_even_mask = 64'd0;
        granted_odd_address = 9'd0;
        granted_odd_mask = 64'd0;
        for (int index = 0; index < RASTERIZERS; index++) begin
            granted_even_address = granted_even_address | (write_even_grant[index] ? write_even_address[index] : 9'd0);
            granted_even_mask = granted_even_mask | (write_even_grant[index] ? write_even_mask[index] : 64'd0);
            granted_odd_address = granted_odd_address | (write_odd_grant[index] ? write_odd_address[index] : 9'd0);
            granted_odd_mask = granted_odd_mask | (write_odd_grant[index] ? write_odd_mask[index] : 64'd0);
        end
    end

    // macro ports, nw and ne hold tile a, sw and se tile b
    logic [3:0]       macro_enable;
    logic [3:0]       macro_write;
    logic [3:0]       macro_read;
    logic [3:0][8:0]  macro_address;
    logic [3:0]       macro_data;
    logic [3:0][63:0] macro_mask;
    logic [3:0]       macro_bist_enable;
    logic [3:0]       macro_bist_memory_enable;
    logic [3:0]       macro_bist_write;
    logic [3:0]       macro_bist_read;
    logic [3:0][8:0]  macro_bist_address;
    logic [3:0]       macro_bist_data;
    logic [3:0][63:0] read_data;
    logic [3:0][63:0] capture;

    for (genvar macro_index = 0; macro_index < 4; macro_index++) begin : g_port
        localparam logic ODD = macro_index[0];
        localparam logic TILE_B = macro_index[1];

        logic        render;
        logic        write_request;
        logic [8:0]  write_address;
        logic [63:0] write_mask;
        logic        read_request;
        logic [8:0]  read_address;

        assign render = (TILE_B != print_tile_b);
        assign write_request = ODD ? (|write_odd_grant) : (|write_even_grant);
        assign write_address = ODD ? granted_odd_address : granted_even_address;
        assign write_mask = ODD ? granted_odd_mask : granted_even_mask;
        assign read_request = ODD ? read_odd_valid : read_even_valid;
        assign read_address = ODD ? read_odd_address : read_even_address;

        logic        port_enable;
        logic        port_write;
        logic        port_read;
        logic [8:0]  port_address;
        logic        port_data;
        logic [63:0] port_mask;
        logic        port_bist_enable;
        logic        port_bist_memory_enable;
        logic        port_bist_write;
        logic        port_bist_read;
        logic [8:0]  port_bist_address;
        logic        port_bist_data;

        // A core reset clears the memory enables at once, so the macro's bist enable falls two
        // cycles after them. The hold registers carry no reset for that reason.
        logic [1:0] port_bist_enable_hold;

        always_ff @(posedge clk) begin
            port_bist_enable_hold <= {port_bist_enable_hold[0], port_bist_enable};
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                port_enable <= 1'b0;
                port_write <= 1'b0;
                port_read <= 1'b0;
            end else if (access_stop) begin
                port_enable <= 1'b0;
                port_write <= 1'b0;
                port_read <= 1'b0;
            end else if (render) begin
                port_enable <= clearing || write_request;
                port_write <= 1'b1;
                port_read <= 1'b0;
            end else begin
                port_enable <= read_request;
                port_write <= 1'b0;
                port_read <= 1'b1;
            end
        end

        // address, data and mask move only with an access
        always_ff @(posedge clk) begin
            if (!access_stop && render && clearing) begin
                port_address <= clear_address;
                port_data <= 1'b0;
                port_mask <= {64{1'b1}};
            end else if (!access_stop && render && write_request) begin
                port_address <= write_address;
                port_data <= 1'b1;
                port_mask <= write_mask;
            end else if (!access_stop && !render && read_request) begin
                port_address <= read_address;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                port_bist_enable <= 1'b0;
                port_bist_memory_enable <= 1'b0;
                port_bist_write <= 1'b0;
                port_bist_read <= 1'b0;
            end else begin
                port_bist_enable <= bist_enable;
                port_bist_memory_enable <= bist_memory_enable;
                port_bist_write <= bist_write;
                port_bist_read <= bist_read;
            end
        end

        always_ff @(posedge clk) begin
            if (bist_memory_enable) begin
                port_bist_address <= bist_address;
                port_bist_data <= bist_data;
            end
        end

        assign macro_enable[macro_index] = port_enable;
        assign macro_write[macro_index] = port_write;
        assign macro_read[macro_index] = port_read;
        assign macro_address[macro_index] = port_address;
        assign macro_data[macro_index] = port_data;
        assign macro_mask[macro_index] = port_mask;
        assign macro_bist_enable[macro_index] = port_bist_enable | port_bist_enable_hold[1];
        assign macro_bist_memory_enable[macro_index] = port_bist_memory_enable;
        assign macro_bist_write[macro_index] = port_bist_write;
        assign macro_bist_read[macro_index] = port_bist_read;
        assign macro_bist_address[macro_index] = port_bist_address;
        assign macro_bist_data[macro_index] = port_bist_data;

    end

    sram_512x64 u_sram_nw (
        .clk               (clk),
        .enable            (macro_enable[0]),
        .write             (macro_write[0]),
        .read              (macro_read[0]),
        .address           (macro_address[0]),
        .write_data        ({64{macro_data[0]}}),
        .bit_mask          (macro_mask[0]),
        .read_data         (read_data[0]),
        .bist_enable       (macro_bist_enable[0]),
        .bist_memory_enable(macro_bist_memory_enable[0]),
        .bist_write        (macro_bist_write[0]),
        .bist_read         (macro_bist_read[0]),
        .bist_address      (macro_bist_address[0]),
        .bist_write_data   ({64{macro_bist_data[0]}}),
        .bist_bit_mask     ({64{1'b1}})
    );

    sram_512x64 u_sram_ne (
        .clk               (clk),
        .enable            (macro_enable[1]),
        .write             (macro_write[1]),
        .read              (macro_read[1]),
        .address           (macro_address[1]),
        .write_data        ({64{macro_data[1]}}),
        .bit_mask          (macro_mask[1]),
        .read_data         (read_data[1]),
        .bist_enable       (macro_bist_enable[1]),
        .bist_memory_enable(macro_bist_memory_enable[1]),
        .bist_write        (macro_bist_write[1]),
        .bist_read         (macro_bist_read[1]),
        .bist_address      (macro_bist_address[1]),
        .bist_write_data   ({64{macro_bist_data[1]}}),
        .bist_bit_mask     ({64{1'b1}})
    );

    sram_512x64 u_sram_sw (
        .clk               (clk),
        .enable            (macro_enable[2]),
        .write             (macro_write[2]),
        .read              (macro_read[2]),
        .address           (macro_address[2]),
        .write_data        ({64{macro_data[2]}}),
        .bit_mask          (macro_mask[2]),
        .read_data         (read_data[2]),
        .bist_enable       (macro_bist_enable[2]),
        .bist_memory_enable(macro_bist_memory_enable[2]),
        .bist_write        (macro_bist_write[2]),
        .bist_read         (macro_bist_read[2]),
        .bist_address      (macro_bist_address[2]),
        .bist_write_data   ({64{macro_bist_data[2]}}),
        .bist_bit_mask     ({64{1'b1}})
    );

    sram_512x64 u_sram_se (
        .clk               (clk),
        .enable            (macro_enable[3]),
        .write             (macro_write[3]),
        .read              (macro_read[3]),
        .address           (macro_address[3]),
        .write_data        ({64{macro_data[3]}}),
        .bit_mask          (macro_mask[3]),
        .read_data         (read_data[3]),
        .bist_enable       (macro_bist_enable[3]),
        .bist_memory_enable(macro_bist_memory_enable[3]),
        .bist_write        (macro_bist_write[3]),
        .bist_read         (macro_bist_read[3]),
        .bist_address      (macro_bist_address[3]),
        .bist_write_data   ({64{macro_bist_data[3]}}),
        .bist_bit_mask     ({64{1'b1}})
    );

    // capture flops at the macro outputs, with nothing in between
    always_ff @(posedge clk) begin
        capture <= read_data;
    end

    assign capture_nw = capture[0];
    assign capture_ne = capture[1];
    assign capture_sw = capture[2];
    assign capture_se = capture[3];

    // the clear owns the render pair, and no write comes in the swap cycle
`ifndef SYNTHESIS
    // A simulation that starts from a random state holds random values until reset has acted, which
    // inside the top can be a clock edge late, so the checks begin two edges after reset is seen.
    int unsigned settled = 0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settled <= 1;
        end else if (settled != 0 && settled < 3) begin
            settled <= settled + 1;
        end
    end

    write_while_clearing: assert property (@(posedge clk) disable iff (settled < 3)
        !(clearing && ((|write_even_valid) || (|write_odd_valid))));
    write_at_swap: assert property (@(posedge clk) disable iff (settled < 3)
        !(swap && ((|write_even_valid) || (|write_odd_valid))));
`endif

endmodule
