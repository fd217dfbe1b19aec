module sram_512x32 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic        read,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,
    input  logic [31:0] bit_mask,
    output logic [31:0] read_data,
    input  logic        bist_enable,
    input  logic        bist_memory_enable,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_address,
    input  logic [31:0] bist_write_data,
    input  logic [31:0] bist_bit_mask
);

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (enable),
        .A_WEN      (write),
        .A_REN      (read),
        .A_ADDR     (address),
        .A_DIN      (write_data),
        .A_DLY      (1'b1),
        .A_DOUT     (read_data),
        .A_BM       (bit_mask),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (bist_enable),
        .A_BIST_MEN (bist_memory_enable),
        .A_BIST_WEN (bist_write),
        .A_BIST_REN (bist_read),
        .A_BIST_ADDR(bist_address),
        .A_BIST_DIN (bist_write_data),
        .A_BIST_BM  (bist_bit_mask)
    );

    // no access from two cycles before to two cycles after a change of bist_enable
    logic access;

    assign access = enable | bist_memory_enable;

`ifndef SYNTHESIS
    // A simulation that starts from a random state has no history before its first four edges,
    // so the check begins at the fifth.
    int unsigned history = 0;

    always_ff @(posedge clk) begin
        if (history < 4) begin
            history <= history + 1;
        end else begin
            assert (($past(bist_enable, 2) == $past(bist_enable, 3))
                    || (!access && !$past(access, 1) && !$past(access, 2) && !$past(access, 3) && !$past(access, 4)));
        end
    end
`endif

endmodule
