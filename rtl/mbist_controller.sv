// March C- controller for the ten SRAM macros.
// When bist_en rises we hold the datapath off the macros, switch the BIST
// enables between idle cycles and march one port of five macros at a time:
// FIFOs 0 to 4 through port A, then port B, then FIFOs 5 to 7 and both output
// macros the same way. Each collar registers the broadcast access and
// compares its own reads. The exit mirrors the entry, also when bist_en falls
// early, and the status for BIST_STATUS holds until the next entry.
// The sequence, broadcast and result flops are clocked through one gate that
// opens on a BIST request or outside IDLE. The request, hold and status fail
// flops stay on the free clock, because they follow inputs at any time.
module mbist_controller #(
    parameter int MACRO_COUNT = 10
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   scan_en,

    input  logic                   bist_en,
    input  logic [MACRO_COUNT-1:0] fail_map,

    output logic                   bist_hold,

    output logic                   bist_mode,
    output logic                   bist_access,
    output logic                   bist_write,
    output logic                   bist_port,
    output logic                   bist_group,
    output logic [7:0]             bist_address,
    output logic                   bist_data,
    output logic                   bist_clear,

    output logic                   bist_done,
    output logic                   bist_fail,
    output logic                   sts_bist_done,
    output logic                   sts_bist_fail,
    output logic [MACRO_COUNT-1:0] sts_bist_fail_map
);

    typedef enum logic [2:0] {
        IDLE,
        ENTRY,
        MARCH,
        STOP,
        FINISH,
        DONE,
        DISABLE,
        SETTLE
    } state_type;

    state_type state;
    state_type state_next;

    logic bist_request;
    logic [2:0] element;
    logic operation;
    logic [2:0] drain_count;

    logic last_operation;
    logic descending;
    logic last_address;
    logic last_element;
    logic last_phase;
    logic last_access;

    logic [2:0] element_next;
    logic operation_next;
    logic [7:0] address_next;
    logic port_next;
    logic group_next;

    logic busy;
    logic sequence_clock;

    // March C- elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
    function automatic logic access_is_write(input logic [2:0] step_element, input logic step_operation);
        access_is_write = (step_element == 3'd0) | ((step_element != 3'd5) & step_operation);
    endfunction

    function automatic logic access_data(input logic [2:0] step_element, input logic step_operation);
        if (step_element == 3'd1 || step_element == 3'd3) begin
            access_data = step_operation;
        end else if (step_element == 3'd2 || step_element == 3'd4) begin
            access_data = !step_operation;
        end else begin
            access_data = 1'b0;
        end
    endfunction

    function automatic logic [7:0] element_start(input logic [2:0] step_element);
        element_start = (step_element == 3'd3 || step_element == 3'd4) ? 8'd255 : 8'd0;
    endfunction

    // Next access
    assign last_operation = (element == 3'd0 || element == 3'd5) ? 1'b1 : operation;
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign last_address = descending ? (bist_address == 8'd0) : (bist_address == 8'd255);
    assign last_element = element == 3'd5;
    assign last_phase = bist_group & bist_port;
    assign last_access = last_operation & last_address & last_element & last_phase;

    always_comb begin
        element_next = element;
        operation_next = 1'b0;
        address_next = bist_address;
        port_next = bist_port;
        group_next = bist_group;
        if (!last_operation) begin
            operation_next = 1'b1;
        end else if (!last_address) begin
            address_next = descending ? bist_address - 8'd1 : bist_address + 8'd1;
        end else begin
            element_next = last_element ? 3'd0 : element + 3'd1;
            address_next = element_start(element_next);
            if (last_element) begin
                port_next = !bist_port;
                group_next = bist_group ^ bist_port;
            end
        end
    end

    // Sequence
    always_comb begin
        state_next = state;
        case (state)
            IDLE: begin
                if (bist_request) begin
                    state_next = ENTRY;
                end
            end
            ENTRY: begin
                state_next = bist_request ? MARCH : DISABLE;
            end
            MARCH: begin
                if (!bist_request) begin
                    state_next = STOP;
                end else if (last_access) begin
                    state_next = FINISH;
                end
            end
            STOP: begin
                state_next = DISABLE;
            end
            FINISH: begin
                if (!bist_request) begin
                    state_next = DISABLE;
                end else if (drain_count == 3'd4) begin
                    state_next = DONE;
                end
            end
            DONE: begin
                if (!bist_request) begin
                    state_next = DISABLE;
                end
            end
            DISABLE: begin
                state_next = SETTLE;
            end
            default: begin
                state_next = IDLE;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_request <= 1'b0;
            bist_hold <= 1'b0;
        end else begin
            bist_request <= bist_en;
            bist_hold <= bist_en | (state_next != IDLE);
        end
    end

    // Sequence clock gate
    assign busy = bist_request | (state != IDLE);

    clock_gate u_sequence_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (sequence_clock)
    );

    always_ff @(posedge sequence_clock or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            bist_clear <= 1'b0;
        end else begin
            state <= state_next;
            bist_clear <= state_next == ENTRY;
        end
    end

    // Broadcast to the collars
    always_ff @(posedge sequence_clock or negedge rst_n) begin
        if (!rst_n) begin
            bist_mode <= 1'b0;
            bist_access <= 1'b0;
            bist_write <= 1'b0;
            bist_port <= 1'b0;
            bist_group <= 1'b0;
            bist_address <= 8'd0;
            bist_data <= 1'b0;
            element <= 3'd0;
            operation <= 1'b0;
        end else begin
            if (state_next == ENTRY) begin
                bist_mode <= 1'b1;
            end else if (state_next == DISABLE) begin
                bist_mode <= 1'b0;
            end

            if (state_next == MARCH) begin
                bist_access <= 1'b1;
            end else begin
                bist_access <= 1'b0;
            end

            if (state == ENTRY) begin
                element <= 3'd0;
                operation <= 1'b0;
                bist_address <= 8'd0;
                bist_port <= 1'b0;
                bist_group <= 1'b0;
                bist_write <= 1'b1;
                bist_data <= 1'b0;
            end else if (state == MARCH) begin
                element <= element_next;
                operation <= operation_next;
                bist_address <= address_next;
                bist_port <= port_next;
                bist_group <= group_next;
                bist_write <= access_is_write(element_next, operation_next);
                bist_data <= access_data(element_next, operation_next);
            end
        end
    end

    // Result. The collars' fail bits can still change after the sequence has
    // returned to IDLE, so sts_bist_fail follows them on the free clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_bist_fail <= 1'b0;
        end else begin
            sts_bist_fail <= |fail_map;
        end
    end

    always_ff @(posedge sequence_clock or negedge rst_n) begin
        if (!rst_n) begin
            drain_count <= 3'd0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
            sts_bist_done <= 1'b0;
        end else begin
            if (state_next == ENTRY) begin
                sts_bist_done <= 1'b0;
            end else if (state == FINISH && state_next == DONE) begin
                sts_bist_done <= 1'b1;
            end

            if (state == FINISH) begin
                drain_count <= drain_count + 3'd1;
            end else begin
                drain_count <= 3'd0;
            end

            if (state == FINISH && state_next == DONE) begin
                bist_done <= 1'b1;
                bist_fail <= |fail_map;
            end else if (state == SETTLE) begin
                bist_done <= 1'b0;
                bist_fail <= 1'b0;
            end
        end
    end

    assign sts_bist_fail_map = fail_map;

endmodule
