module jtag_tap (
    input  logic       tck,
    input  logic       rst_n,
    input  logic       tms,
    input  logic       tdi,
    output logic       tdo,
    output logic       tdo_en,
    output logic       mbist_start,
    input  logic [5:0] mbist_status,
    input  logic       core_ready
);

    localparam logic [3:0]  IR_IDCODE = 4'b0001;
    localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
    localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
    localparam logic [31:0] ID_VALUE = 32'h1ED6_E001;

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } tap_state_t;

    tap_state_t state;
    tap_state_t state_next;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tap_state_t'(tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE);
            RUN_TEST_IDLE: state_next = tap_state_t'(tms ? SELECT_DR : RUN_TEST_IDLE);
            SELECT_DR: state_next = tap_state_t'(tms ? SELECT_IR : CAPTURE_DR);
            CAPTURE_DR: state_next = tap_state_t'(tms ? EXIT1_DR : SHIFT_DR);
            SHIFT_DR: state_next = tap_state_t'(tms ? EXIT1_DR : SHIFT_DR);
            EXIT1_DR: state_next = tap_state_t'(tms ? UPDATE_DR : PAUSE_DR);
            PAUSE_DR: state_next = tap_state_t'(tms ? EXIT2_DR : PAUSE_DR);
            EXIT2_DR: state_next = tap_state_t'(tms ? UPDATE_DR : SHIFT_DR);
            UPDATE_DR: state_next = tap_state_t'(tms ? SELECT_DR : RUN_TEST_IDLE);
            SELECT_IR: state_next = tap_state_t'(tms ? TEST_LOGIC_RESET : CAPTURE_IR);
            CAPTURE_IR: state_next = tap_state_t'(tms ? EXIT1_IR : SHIFT_IR);
            SHIFT_IR: state_next = tap_state_t'(tms ? EXIT1_IR : SHIFT_IR);
            EXIT1_IR: state_next = tap_state_t'(tms ? UPDATE_IR : PAUSE_IR);
            PAUSE_IR: state_next = tap_state_t'(tms ? EXIT2_IR : PAUSE_IR);
            EXIT2_IR: state_next = tap_state_t'(tms ? UPDATE_IR : SHIFT_IR);
            default: state_next = tap_state_t'(tms ? SELECT_DR : RUN_TEST_IDLE);
        endcase
    end

    // status from the core domain
    logic [5:0] status_sync;
    logic       core_ready_sync;

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_status_sync
        sync_2ff u_sync (
            .clk  (tck),
            .rst_n(rst_n),
            .d    (mbist_status[bit_index]),
            .q    (status_sync[bit_index])
        );
    end

    sync_2ff u_core_ready_sync (
        .clk  (tck),
        .rst_n(rst_n),
        .d    (core_ready),
        .q    (core_ready_sync)
    );

    // instruction and data registers
    logic [3:0]  instruction;
    logic [3:0]  instruction_shift;
    logic [31:0] data_shift;

    always_ff @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            state <= TEST_LOGIC_RESET;
            instruction <= IR_IDCODE;
            instruction_shift <= 4'd0;
            data_shift <= 32'd0;
            mbist_start <= 1'b0;
        end else begin
            state <= state_next;

            case (state)
                TEST_LOGIC_RESET: begin
                    instruction <= IR_IDCODE;
                end
                CAPTURE_IR: begin
                    instruction_shift <= 4'b0001;
                end
                SHIFT_IR: begin
                    instruction_shift <= {tdi, instruction_shift[3:1]};
                end
                UPDATE_IR: begin
                    instruction <= instruction_shift;
                end
                CAPTURE_DR: begin
                    case (instruction)
                        IR_IDCODE: data_shift <= ID_VALUE;
                        IR_MBIST_CTRL: data_shift <= {31'd0, mbist_start};
                        IR_MBIST_STATUS: data_shift <= {25'd0, ~core_ready_sync, status_sync};
                        default: data_shift <= 32'd0;
                    endcase
                end
                SHIFT_DR: begin
                    case (instruction)
                        IR_IDCODE: data_shift <= {tdi, data_shift[31:1]};
                        IR_MBIST_STATUS: data_shift[6:0] <= {tdi, data_shift[6:1]};
                        default: data_shift[0] <= tdi;
                    endcase
                end
                UPDATE_DR: begin
                    if (instruction == IR_MBIST_CTRL) begin
                        mbist_start <= data_shift[0];
                    end
                end
                default: ;
            endcase
        end
    end

    // tdo changes on the falling edge
    always_ff @(negedge tck or negedge rst_n) begin
        if (!rst_n) begin
            tdo <= 1'b0;
            tdo_en <= 1'b0;
        end else begin
            tdo <= (state == SHIFT_IR) ? instruction_shift[0] : data_shift[0];
            tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
        end
    end

endmodule
