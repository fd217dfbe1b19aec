module band_sweep (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        sweep_start,
    input  logic [11:0] step_in,
    output logic        position_load,
    output logic        position_advance,
    output logic [11:0] step,
    output logic        pixel_valid
);

    // step(k) reaches the beams in the cycle of pos(k), one cycle behind the input register
    always_ff @(posedge clk) begin
        step <= step_in;
    end

    // pixel counter, 4,096 pixels a sweep
    logic [11:0] pixel_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid <= 1'b0;
            pixel_count <= 12'd0;
        end else if (sweep_start) begin
            pixel_valid <= 1'b1;
            pixel_count <= 12'd0;
        end else if (pixel_valid) begin
            pixel_valid <= (pixel_count != 12'd4095);
            pixel_count <= pixel_count + 12'd1;
        end
    end

    assign position_load = sweep_start;
    assign position_advance = pixel_valid && (pixel_count != 12'd4095);

endmodule
