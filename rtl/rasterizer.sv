module rasterizer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        load,
    input  logic [3:0]  first_line,
    input  logic [4:0]  line_count,
    input  logic [37:0] left_edge,
    input  logic [37:0] right_edge,
    input  logic [23:0] left_slope,
    input  logic [23:0] right_slope,
    output logic        idle,
    output logic        busy,
    output logic        write_even_valid,
    output logic [8:0]  write_even_address,
    output logic [63:0] write_even_mask,
    input  logic        write_even_grant,
    output logic        write_odd_valid,
    output logic [8:0]  write_odd_address,
    output logic [63:0] write_odd_mask,
    input  logic        write_odd_grant
);

    logic walk_busy;
    logic clamp_valid;
    logic span_valid;
    logic rest_valid;
    logic emit_free;
    logic span_ready;
    logic clamp_ready;
    logic walk_advance;

    // line walk
    logic [37:0] walk_left;
    logic [37:0] walk_right;
    logic [23:0] walk_left_slope;
    logic [23:0] walk_right_slope;
    logic [4:0]  walk_line;
    logic [4:0]  walk_remaining;
    logic [37:0] left_next;
    logic [37:0] right_next;

    band_adder #(
        .WIDTH(38)
    ) u_left_adder (
        .a  (walk_left),
        .b  ({{14{walk_left_slope[23]}}, walk_left_slope}),
        .sum(left_next)
    );

    band_adder #(
        .WIDTH(38)
    ) u_right_adder (
        .a  (walk_right),
        .b  ({{14{walk_right_slope[23]}}, walk_right_slope}),
        .sum(right_next)
    );

    assign walk_advance = walk_busy && clamp_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_busy <= 1'b0;
        end else if (load) begin
            walk_busy <= (line_count != 5'd0);
        end else if (walk_advance) begin
            walk_busy <= (walk_remaining != 5'd1);
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            walk_left <= left_edge;
            walk_right <= right_edge;
            walk_left_slope <= left_slope;
            walk_right_slope <= right_slope;
            walk_line <= {1'b0, first_line};
            walk_remaining <= line_count;
        end else if (walk_advance) begin
            walk_left <= left_next;
            walk_right <= right_next;
            walk_line <= walk_line + 5'd1;
            walk_remaining <= walk_remaining - 5'd1;
        end
    end

    // floor and clamp to pixels 0 to 4,096
    function automatic logic [12:0] clamp_pixel(input logic [21:0] floor_value);
        logic [12:0] result;
        if (floor_value[21]) begin
            result = 13'd0;
        end else if (|floor_value[20:12]) begin
            result = 13'd4096;
        end else begin
            result = {1'b0, floor_value[11:0]};
        end
        return result;
    endfunction

    logic [12:0] clamp_start;
    logic [12:0] clamp_end;
    logic [3:0]  clamp_line;

    assign clamp_ready = !clamp_valid || span_ready;

    // a line past the band's last line is dropped
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clamp_valid <= 1'b0;
        end else if (clamp_ready) begin
            clamp_valid <= walk_busy && !walk_line[4];
        end
    end

    always_ff @(posedge clk) begin
        if (walk_advance) begin
            clamp_start <= clamp_pixel(walk_left[37:16]);
            clamp_end <= clamp_pixel(walk_right[37:16]);
            clamp_line <= walk_line[3:0];
        end
    end

    // first and last word of the span
    logic [11:0] clamp_last;
    logic [5:0]  span_first_word;
    logic [5:0]  span_difference;
    logic [5:0]  span_start_offset;
    logic [5:0]  span_end_offset;
    logic [3:0]  span_line;

    assign clamp_last = clamp_end[11:0] - 12'd1;
    assign span_ready = !span_valid || (emit_free && !rest_valid);

    // an empty span writes nothing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            span_valid <= 1'b0;
        end else if (span_ready) begin
            span_valid <= clamp_valid && (clamp_start < clamp_end);
        end
    end

    always_ff @(posedge clk) begin
        if (span_ready && clamp_valid) begin
            span_first_word <= clamp_start[11:6];
            span_difference <= clamp_last[11:6] - clamp_start[11:6];
            span_start_offset <= clamp_start[5:0];
            span_end_offset <= clamp_last[5:0];
            span_line <= clamp_line;
        end
    end

    // word pairs u and u + 1, one even and one odd
    logic [5:0] rest_word;
    logic [5:0] rest_difference;
    logic [5:0] rest_end_offset;
    logic [3:0] rest_line;

    logic       source_valid;
    logic [5:0] source_word;
    logic [5:0] source_difference;
    logic [5:0] source_start_offset;
    logic [5:0] source_end_offset;
    logic [3:0] source_line;

    assign emit_free = (!write_even_valid || write_even_grant) && (!write_odd_valid || write_odd_grant);
    assign source_valid = rest_valid || span_valid;
    assign source_word = rest_valid ? rest_word : span_first_word;
    assign source_difference = rest_valid ? rest_difference : span_difference;
    assign source_start_offset = rest_valid ? 6'd0 : span_start_offset;
    assign source_end_offset = rest_valid ? rest_end_offset : span_end_offset;
    assign source_line = rest_valid ? rest_line : span_line;

    logic [63:0] low_mask;
    logic [63:0] high_mask;
    logic [63:0] first_mask;
    logic [63:0] second_mask;
    logic        second_valid;
    logic [4:0]  next_pair;

    assign low_mask = {64{1'b1}} << source_start_offset;
    assign high_mask = {64{1'b1}} >> (6'd63 - source_end_offset);
    assign first_mask = low_mask & ((source_difference == 6'd0) ? high_mask : {64{1'b1}});
    assign second_mask = (source_difference == 6'd1) ? high_mask : {64{1'b1}};
    assign second_valid = (source_difference != 6'd0);
    assign next_pair = source_word[5:1] + 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_even_valid <= 1'b0;
            write_odd_valid <= 1'b0;
            rest_valid <= 1'b0;
        end else if (emit_free) begin
            write_even_valid <= source_valid && (!source_word[0] || second_valid);
            write_odd_valid <= source_valid && (source_word[0] || second_valid);
            rest_valid <= source_valid && (source_difference >= 6'd2);
        end else begin
            write_even_valid <= write_even_valid && !write_even_grant;
            write_odd_valid <= write_odd_valid && !write_odd_grant;
        end
    end

    always_ff @(posedge clk) begin
        if (emit_free && source_valid) begin
            write_even_address <= {source_line, source_word[0] ? next_pair : source_word[5:1]};
            write_even_mask <= source_word[0] ? second_mask : first_mask;
            write_odd_address <= {source_line, source_word[5:1]};
            write_odd_mask <= source_word[0] ? first_mask : second_mask;
            rest_word <= source_word + 6'd2;
            rest_difference <= source_difference - 6'd2;
            rest_end_offset <= source_end_offset;
            rest_line <= source_line;
        end
    end

    assign idle = !walk_busy;
    assign busy = walk_busy || clamp_valid || span_valid || rest_valid || write_even_valid || write_odd_valid;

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

    load_while_busy: assert property (@(posedge clk) disable iff (settled < 3) !(load && walk_busy));
`endif

endmodule
