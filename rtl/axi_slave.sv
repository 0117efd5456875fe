// AXI4-Lite slave in the register clock domain. It handles one transfer at a
// time: once it sees a write (AW and W together) or a read waiting, it raises
// the matching readies for one cycle and passes the request to the register
// file as a toggle with its address and data, then answers when the response
// toggle matches. From the edge at which it sees the core domain going down,
// every unanswered transfer is answered with SLVERR, and while its own domain
// goes down nothing is offered or answered.
module axi_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reg_going_down,
    input  logic        core_going_down,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    output logic        req_toggle,
    output logic        req_write,
    output logic [11:2] req_addr,
    output logic [31:0] req_wdata,
    output logic [3:0]  req_wstrb,
    input  logic        rsp_toggle,
    input  logic [31:0] rsp_rdata
);

    localparam logic [1:0] RESPONSE_OKAY = 2'b00;
    localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

    logic write_ready;
    logic read_ready;
    logic waiting;
    logic idle;
    logic open;
    logic write_waiting;
    logic write_accept;
    logic read_accept;
    logic response_arrived;
    logic abort;
    logic abort_write;
    logic abort_read;
    logic unused_address_bits;

    // Handshake decode
    assign idle = !write_ready && !read_ready && !waiting && !s_axi_bvalid && !s_axi_rvalid;
    assign open = !reg_going_down && !core_going_down;
    assign write_waiting = s_axi_awvalid && s_axi_wvalid;
    assign write_accept = write_ready && write_waiting;
    assign read_accept = read_ready && s_axi_arvalid;
    assign response_arrived = waiting && (rsp_toggle == req_toggle) && open;

    // SLVERR for every transfer not yet answered when the core goes down
    assign abort = core_going_down && !reg_going_down;
    assign abort_write = abort && ((waiting && req_write) || write_accept);
    assign abort_read = abort && ((waiting && !req_write) || read_accept);

    assign unused_address_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

    assign s_axi_awready = write_ready;
    assign s_axi_wready = write_ready;
    assign s_axi_arready = read_ready;

    // Readies, one cycle per offer
    // A VALID seen high stays high until its handshake, so every offer is
    // taken at the edge that ends it and the readies never need to wait.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ready <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            write_ready <= idle && open && write_waiting;
            read_ready <= idle && open && !write_waiting && s_axi_arvalid;
        end
    end

    // Request to the core domain
    // The core reset clears the response toggle, so the request toggle is
    // cleared from the first edge that sees the core going down. The core
    // takes no request while its flag is up, so the mismatch in between is
    // never performed.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_toggle <= 1'b0;
            req_write <= 1'b0;
            req_addr <= '0;
            req_wdata <= '0;
            req_wstrb <= '0;
        end else if (core_going_down) begin
            req_toggle <= 1'b0;
        end else if (write_accept && !reg_going_down) begin
            req_toggle <= !req_toggle;
            req_write <= 1'b1;
            req_addr <= s_axi_awaddr[11:2];
            req_wdata <= s_axi_wdata;
            req_wstrb <= s_axi_wstrb;
        end else if (read_accept && !reg_going_down) begin
            req_toggle <= !req_toggle;
            req_write <= 1'b0;
            req_addr <= s_axi_araddr[11:2];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
        end else if (!open) begin
            waiting <= 1'b0;
        end else if (write_accept || read_accept) begin
            waiting <= 1'b1;
        end else if (response_arrived) begin
            waiting <= 1'b0;
        end
    end

    // Write response
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= RESPONSE_OKAY;
        end else if (abort_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESPONSE_SLVERR;
        end else if (response_arrived && req_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= RESPONSE_OKAY;
        end else if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    // Read response
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= RESPONSE_OKAY;
            s_axi_rdata <= '0;
        end else if (abort_read) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= RESPONSE_SLVERR;
            s_axi_rdata <= '0;
        end else if (response_arrived && !req_write) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= RESPONSE_OKAY;
            s_axi_rdata <= rsp_rdata;
        end else if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
        end
    end

endmodule
