module beam (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [23:0] start_offset,
    input  logic        position_load,
    input  logic        position_advance,
    input  logic [11:0] step,
    input  logic        prefetch,
    input  logic        grant_even,
    input  logic        grant_odd,
    output logic [13:0] pixel,
    output logic        request_even,
    output logic        request_odd,
    output logic [4:0]  address_even,
    output logic [4:0]  address_odd
);

    logic [23:0] position;
    logic [23:0] position_sum;

    band_adder #(
        .WIDTH(24)
    ) u_adder (
        .a  (position),
        .b  ({12'd0, step}),
        .sum(position_sum)
    );

    always_ff @(posedge clk) begin
        if (position_load) begin
            position <= start_offset;
        end else if (position_advance) begin
            position <= position_sum;
        end
    end

    assign pixel = position[23:10];

    // word change
    // A step is below one word, so bit 16 toggles exactly when the beam enters the next word.
    // Leaving word w (0 to 61) frees the half of word w, which then takes word w + 2.
    logic       word_entered;
    logic       refill_in_range;
    logic       refill_odd;
    logic [4:0] refill_address;

    assign refill_in_range = (position[23:22] == 2'b00) && (position[21:16] <= 6'd61);
    assign word_entered = position_advance && (position_sum[16] != position[16]) && refill_in_range;
    assign refill_odd = position[16];
    assign refill_address = position[21:17] + 5'd1;

    // prefetch of words W0 and W0 + 1
    logic [5:0] first_word;
    logic [4:0] prefetch_even;
    logic [4:0] prefetch_odd;

    logic first_word_low;
    logic first_word_high;

    assign first_word_low = start_offset[23];
    assign first_word_high = start_offset[22] || (start_offset[21:16] == 6'd63);
    assign first_word = first_word_low ? 6'd0 : (first_word_high ? 6'd62 : start_offset[21:16]);

    assign prefetch_even = first_word[5:1] + {4'd0, first_word[0]};
    assign prefetch_odd = first_word[5:1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_even <= 1'b0;
            request_odd <= 1'b0;
        end else if (prefetch) begin
            request_even <= 1'b1;
            request_odd <= 1'b1;
        end else begin
            request_even <= (request_even && !grant_even) || (word_entered && !refill_odd);
            request_odd <= (request_odd && !grant_odd) || (word_entered && refill_odd);
        end
    end

    always_ff @(posedge clk) begin
        if (prefetch) begin
            address_even <= prefetch_even;
        end else if (word_entered && !refill_odd) begin
            address_even <= refill_address;
        end
    end

    always_ff @(posedge clk) begin
        if (prefetch) begin
            address_odd <= prefetch_odd;
        end else if (word_entered && refill_odd) begin
            address_odd <= refill_address;
        end
    end

    // a refill must be served before the beam asks again on the same half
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

    refill_overrun_even: assert property (@(posedge clk) disable iff (settled < 3)
        !(word_entered && !refill_odd && request_even && !grant_even));
    refill_overrun_odd: assert property (@(posedge clk) disable iff (settled < 3)
        !(word_entered && refill_odd && request_odd && !grant_odd));
`endif

endmodule
