module band_cfg (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_enable,
    input  logic              access_valid,
    input  logic              access_write,
    input  logic [3:0]        access_address,
    input  logic [23:0]       write_data,
    output logic [23:0]       read_data,
    input  logic              swap,
    output logic [15:0][23:0] start_offset
);

    logic [15:0][23:0] shadow_offset;

    // The gates stay open during reset. The top drives rst_n from a register, and a simulation that starts
    // that register low sees no falling edge, so registers clocked only through these gates were never
    // cleared.
    logic resetting;

    assign resetting = !rst_n;

    // shadow offsets, one clock gate each
    for (genvar beam_index = 0; beam_index < 16; beam_index++) begin : g_shadow
        logic        shadow_load;
        logic        shadow_clock;
        logic [23:0] shadow_value;

        assign shadow_load = access_valid && access_write && (access_address == 4'(beam_index));

        clock_gate u_gate (
            .clk        (clk),
            .enable     (shadow_load || resetting),
            .test_enable(test_enable),
            .gated_clk  (shadow_clock)
        );

        always_ff @(posedge shadow_clock or negedge rst_n) begin
            if (!rst_n) begin
                shadow_value <= 24'd0;
            end else begin
                shadow_value <= write_data;
            end
        end

        assign shadow_offset[beam_index] = shadow_value;
    end

    // active offsets, copied at the swap
    logic swap_clock;

    clock_gate u_gate_active (
        .clk        (clk),
        .enable     (swap || resetting),
        .test_enable(test_enable),
        .gated_clk  (swap_clock)
    );

    always_ff @(posedge swap_clock or negedge rst_n) begin
        if (!rst_n) begin
            start_offset <= '0;
        end else begin
            start_offset <= shadow_offset;
        end
    end

    assign read_data = (access_valid && !access_write) ? shadow_offset[access_address] : 24'd0;

endmodule
