module gather (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic [15:0]      request_even,
    input  logic [15:0]      request_odd,
    input  logic [15:0][4:0] address_even,
    input  logic [15:0][4:0] address_odd,
    output logic [15:0]      grant_even,
    output logic [15:0]      grant_odd,
    input  logic [15:0][13:0] pixel,
    input  logic             pixel_valid,
    output logic [15:0]      beam_bit,
    input  logic             print_tile_b,
    output logic             read_even_valid,
    output logic [8:0]       read_even_address,
    output logic             read_odd_valid,
    output logic [8:0]       read_odd_address,
    input  logic [63:0]      capture_nw,
    input  logic [63:0]      capture_ne,
    input  logic [63:0]      capture_sw,
    input  logic [63:0]      capture_se
);

    // refill arbiters, one for each print macro
    band_round_robin #(
        .WIDTH(16)
    ) u_arbiter_even (
        .clk    (clk),
        .rst_n  (rst_n),
        .request(request_even),
        .enable (1'b1),
        .grant  (grant_even)
    );

    band_round_robin #(
        .WIDTH(16)
    ) u_arbiter_odd (
        .clk    (clk),
        .rst_n  (rst_n),
        .request(request_odd),
        .enable (1'b1),
        .grant  (grant_odd)
    );

    logic [3:0] granted_even;
    logic [3:0] granted_odd;
    logic [4:0] granted_address_even;
    logic [4:0] granted_address_odd;

    always_comb begin
        granted_even = 4'd0;
        granted_odd = 4'd0;
        granted_address_even = 5'd0;
        granted_address_odd = 5'd0;
        for (int beam_index = 0; beam_index < 16; beam_index++) begin
            granted_even = granted_even | (grant_even[beam_index] ? 4'(beam_index) : 4'd0);
            granted_odd = granted_odd | (grant_odd[beam_index] ? 4'(beam_index) : 4'd0);
            granted_address_even = granted_address_even | (grant_even[beam_index] ? address_even[beam_index] : 5'd0);
            granted_address_odd = granted_address_odd | (grant_odd[beam_index] ? address_odd[beam_index] : 5'd0);
        end
    end

    // read pipeline from grant to window load
    logic       fetch_even_valid;
    logic       fetch_odd_valid;
    logic [3:0] fetch_even_beam;
    logic [3:0] fetch_odd_beam;
    logic       port_even_valid;
    logic       port_odd_valid;
    logic [3:0] port_even_beam;
    logic [3:0] port_odd_beam;
    logic       port_tile_b;
    logic       macro_even_valid;
    logic       macro_odd_valid;
    logic [3:0] macro_even_beam;
    logic [3:0] macro_odd_beam;
    logic       macro_tile_b;
    logic [15:0] load_even;
    logic [15:0] load_odd;
    logic       capture_tile_b;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_even_valid <= 1'b0;
            fetch_odd_valid <= 1'b0;
            port_even_valid <= 1'b0;
            port_odd_valid <= 1'b0;
            macro_even_valid <= 1'b0;
            macro_odd_valid <= 1'b0;
            load_even <= 16'd0;
            load_odd <= 16'd0;
        end else begin
            fetch_even_valid <= |grant_even;
            fetch_odd_valid <= |grant_odd;
            port_even_valid <= fetch_even_valid;
            port_odd_valid <= fetch_odd_valid;
            macro_even_valid <= port_even_valid;
            macro_odd_valid <= port_odd_valid;
            load_even <= macro_even_valid ? (16'd1 << macro_even_beam) : 16'd0;
            load_odd <= macro_odd_valid ? (16'd1 << macro_odd_beam) : 16'd0;
        end
    end

    always_ff @(posedge clk) begin
        fetch_even_beam <= granted_even;
        fetch_odd_beam <= granted_odd;
        read_even_address <= {granted_even, granted_address_even};
        read_odd_address <= {granted_odd, granted_address_odd};
        port_even_beam <= fetch_even_beam;
        port_odd_beam <= fetch_odd_beam;
        port_tile_b <= print_tile_b;
        macro_even_beam <= port_even_beam;
        macro_odd_beam <= port_odd_beam;
        macro_tile_b <= port_tile_b;
        capture_tile_b <= macro_tile_b;
    end

    assign read_even_valid = fetch_even_valid;
    assign read_odd_valid = fetch_odd_valid;

    // tile mux behind the capture flops
    logic [63:0] fill_even;
    logic [63:0] fill_odd;

    assign fill_even = capture_tile_b ? capture_sw : capture_nw;
    assign fill_odd = capture_tile_b ? capture_se : capture_ne;

    // windows and bit select
    for (genvar beam_index = 0; beam_index < 16; beam_index++) begin : g_window
        logic        clock_even;
        logic        clock_odd;
        logic [63:0] window_even;
        logic [63:0] window_odd;
        logic [63:0] window_half;
        logic [7:0]  selected_byte;
        logic [2:0]  selected_index;
        logic        selected_valid;
        logic        bit_value;

        clock_gate u_gate_even (
            .clk        (clk),
            .enable     (load_even[beam_index]),
            .test_enable(test_enable),
            .gated_clk  (clock_even)
        );

        clock_gate u_gate_odd (
            .clk        (clk),
            .enable     (load_odd[beam_index]),
            .test_enable(test_enable),
            .gated_clk  (clock_odd)
        );

        always_ff @(posedge clock_even) begin
            window_even <= fill_even;
        end

        always_ff @(posedge clock_odd) begin
            window_odd <= fill_odd;
        end

        // select stage 1, word half and byte
        assign window_half = pixel[beam_index][6] ? window_odd : window_even;

        always_ff @(posedge clk) begin
            selected_byte <= window_half[{pixel[beam_index][5:3], 3'd0} +: 8];
            selected_index <= pixel[beam_index][2:0];
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                selected_valid <= 1'b0;
            end else begin
                selected_valid <= pixel_valid && (pixel[beam_index][13:12] == 2'b00);
            end
        end

        // select stage 2, bit
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bit_value <= 1'b0;
            end else begin
                bit_value <= selected_valid && selected_byte[selected_index];
            end
        end

        assign beam_bit[beam_index] = bit_value;
    end

endmodule
