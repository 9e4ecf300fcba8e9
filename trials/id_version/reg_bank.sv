// Control and status registers

module reg_bank #(
    parameter int N_BINS = 2
) (
    input  logic        clk,
    input  logic        reset,

    // AHB front end
    input  logic        request,
    input  logic [15:2] request_address,
    input  logic        request_write,
    input  logic [31:0] request_write_data,
    output logic        acknowledge,
    output logic [31:0] response_data,
    output logic        response_error,
    output logic        core_ready,
    output logic        irq,

    // Memory bridge
    output logic        memory_request,
    output logic [15:2] memory_address,
    output logic        memory_write,
    output logic [31:0] memory_write_data,
    input  logic        memory_done,
    input  logic [31:0] memory_read_data,
    input  logic        memory_error,

    // Controls
    output logic        mission,
    output logic [15:0] gain,
    output logic        start_command,
    output logic        stop_command,
    output logic        unmark_command,
    output logic        arm_capture_command,
    output logic        start_bank,
    output logic [1:0]  mark_write,

    // Status
    input  logic        running,
    input  logic        active_bank,
    input  logic [1:0]  marks,
    input  logic [2:0]  stop_cause,
    input  logic [4:0]  step_index,
    input  logic [9:0]  steps_written,
    input  logic [9:0]  result_base,
    input  logic        sweep_end,
    input  logic        capture_busy,
    input  logic        capture_done,
    input  logic        capture_end,
    input  logic [7:0]  start_count,
    input  logic [4:0]  start_level,
    input  logic        reading,
    input  logic        overflow,
    input  logic        underflow
);

    // Register offsets, as word indices
    localparam logic [3:0] ID = 4'd0;
    localparam logic [3:0] CTRL = 4'd1;
    localparam logic [3:0] CMD = 4'd2;
    localparam logic [3:0] STATUS = 4'd3;
    localparam logic [3:0] MARK = 4'd4;
    localparam logic [3:0] IRQ_STATUS = 4'd5;
    localparam logic [3:0] IRQ_ENABLE = 4'd6;
    localparam logic [3:0] STEPS_WRITTEN = 4'd7;
    localparam logic [3:0] FIFO_STATUS = 4'd8;
    localparam logic [3:0] GAIN = 4'd9;
    localparam logic [3:0] RESULT_BASE = 4'd10;

    // Metal-only ECO trial: the version field is 0x02 here, 0x01 in the released RTL; nothing else differs
    localparam logic [31:0] ID_VALUE = {16'h4D42, 8'h02, 8'(N_BINS)};

    // Request from the AHB clock
    logic request_seen;

    sync_2ff u_sync_request (
        .clk (clk),
        .d   (request),
        .q   (request_seen)
    );

    // Access state
    typedef enum logic [1:0] {
        IDLE,
        ACCESS,
        MEMORY,
        RESPOND
    } state_t;

    state_t      state;
    logic        dropped;
    logic [15:2] access_address;
    logic        access_write;
    logic [31:0] access_write_data;
    logic        register_access;
    logic        register_write;
    logic [31:0] register_value;
    logic        finished;
    logic [31:0] finished_data;
    logic        finished_error;
    logic [3:0]  register_index;

    assign register_index = access_address[5:2];
    assign memory_address = access_address;
    assign memory_write = access_write;
    assign memory_write_data = access_write_data;
    assign register_access = access_address[15:6] == '0;
    assign register_write = (state == ACCESS) & register_access & access_write;

    // Pick the finished access and its response
    always_comb begin
        finished = 1'b0;
        finished_data = register_value;
        finished_error = 1'b0;
        if ((state == ACCESS) & register_access) begin
            finished = 1'b1;
        end
        if ((state == MEMORY) & memory_done) begin
            finished = 1'b1;
            finished_data = memory_read_data;
            finished_error = memory_error;
        end
    end

    // Take the request when its synchronized level rises
    always_ff @(posedge clk) begin
        if ((state == IDLE) & request_seen) begin
            access_address <= request_address;
            access_write <= request_write;
            access_write_data <= request_write_data;
        end
    end

    // Hold the response for the AHB front end
    // The response has no reset, because an acknowledge given just before a core reset is still crossing to hclk
    // and the front end must read the data that went with it.
    always_ff @(posedge clk) begin
        if (!reset & ((state == ACCESS) | (state == MEMORY)) & finished & request_seen & !dropped) begin
            response_data <= finished_data;
            response_error <= finished_error;
        end
    end

    // Answer only a request that is still held, so that a request cut short by the AHB reset gets no acknowledge
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            dropped <= 1'b0;
            acknowledge <= 1'b0;
            memory_request <= 1'b0;
            core_ready <= 1'b0;
        end else begin
            core_ready <= 1'b1;
            memory_request <= (state == ACCESS) & !register_access;
            case (state)
                IDLE: begin
                    dropped <= 1'b0;
                    if (request_seen) begin
                        state <= ACCESS;
                    end
                end

                ACCESS, MEMORY: begin
                    dropped <= dropped | !request_seen;
                    if (finished & (dropped | !request_seen)) begin
                        state <= IDLE;
                    end else if (finished) begin
                        state <= RESPOND;
                        acknowledge <= 1'b1;
                    end else begin
                        state <= MEMORY;
                    end
                end

                default: begin
                    if (!request_seen) begin
                        state <= IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Read values
    logic [31:0] status_value;
    logic [31:0] fifo_status_value;
    logic [2:0]  irq_status;
    logic [2:0]  irq_enable;
    logic        overflow_seen;
    logic        underflow_seen;

    assign status_value = {11'd0, step_index, 6'd0, capture_done, capture_busy, 1'b0, stop_cause, marks, active_bank, running};
    assign fifo_status_value = {13'd0, reading, underflow_seen, overflow_seen, 3'd0, start_level, start_count};

    always_comb begin
        case (register_index)
            ID: register_value = ID_VALUE;
            CTRL: register_value = {31'd0, mission};
            STATUS: register_value = status_value;
            IRQ_STATUS: register_value = {29'd0, irq_status};
            IRQ_ENABLE: register_value = {29'd0, irq_enable};
            STEPS_WRITTEN: register_value = {22'd0, steps_written};
            FIFO_STATUS: register_value = fifo_status_value;
            GAIN: register_value = {16'd0, gain};
            RESULT_BASE: register_value = {22'd0, result_base};
            default: register_value = '0;
        endcase
    end

    // Register writes
    logic [2:0] irq_clear;
    logic       overflow_clear;
    logic       underflow_clear;

    assign irq_clear = (register_write & (register_index == IRQ_STATUS)) ? access_write_data[2:0] : 3'd0;
    assign overflow_clear = register_write & (register_index == FIFO_STATUS) & access_write_data[16];
    assign underflow_clear = register_write & (register_index == FIFO_STATUS) & access_write_data[17];

    always_ff @(posedge clk) begin
        if (reset) begin
            mission <= 1'b1;
            gain <= '0;
            irq_enable <= '0;
        end else if (register_write) begin
            case (register_index)
                CTRL: mission <= access_write_data[0];
                IRQ_ENABLE: irq_enable <= access_write_data[2:0];
                GAIN: gain <= access_write_data[15:0];
                default: ;
            endcase
        end
    end

    // Command and mark pulses
    always_ff @(posedge clk) begin
        if (reset) begin
            start_command <= 1'b0;
            stop_command <= 1'b0;
            unmark_command <= 1'b0;
            arm_capture_command <= 1'b0;
            start_bank <= 1'b0;
            mark_write <= '0;
        end else begin
            start_command <= register_write & (register_index == CMD) & access_write_data[0];
            stop_command <= register_write & (register_index == CMD) & access_write_data[1];
            arm_capture_command <= register_write & (register_index == CMD) & access_write_data[2];
            unmark_command <= register_write & (register_index == CMD) & access_write_data[3];
            mark_write <= (register_write & (register_index == MARK)) ? access_write_data[1:0] : 2'd0;
            if (register_write & (register_index == CMD)) begin
                start_bank <= access_write_data[8];
            end
        end
    end

    // Sticky events, where an event in the cycle of a clear wins
    always_ff @(posedge clk) begin
        if (reset) begin
            irq_status <= '0;
            overflow_seen <= 1'b0;
            underflow_seen <= 1'b0;
            irq <= 1'b0;
        end else begin
            irq_status[0] <= (irq_status[0] & !irq_clear[0]) | sweep_end;
            irq_status[1] <= (irq_status[1] & !irq_clear[1]) | capture_end;
            irq_status[2] <= (irq_status[2] & !irq_clear[2]) | overflow | underflow;
            overflow_seen <= (overflow_seen & !overflow_clear) | overflow;
            underflow_seen <= (underflow_seen & !underflow_clear) | underflow;
            irq <= |(irq_status & irq_enable);
        end
    end

endmodule
