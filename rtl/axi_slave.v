module axi_slave (
    input             axi_clk,
    input             reset_n_sync,
    input             core_closed,
    input             s_axi_awvalid,
    output            s_axi_awready,
    input      [11:2] s_axi_awaddr,
    input             s_axi_wvalid,
    output            s_axi_wready,
    input      [31:0] s_axi_wdata,
    input      [3:0]  s_axi_wstrb,
    output            s_axi_bvalid,
    input             s_axi_bready,
    output     [1:0]  s_axi_bresp,
    input             s_axi_arvalid,
    output            s_axi_arready,
    input      [11:2] s_axi_araddr,
    output            s_axi_rvalid,
    input             s_axi_rready,
    output     [31:0] s_axi_rdata,
    output     [1:0]  s_axi_rresp,
    output            update_irq,
    output reg        axi_reset,
    output reg        request_valid,
    output reg        request_write,
    output     [11:2] request_address,
    output     [31:0] request_wdata,
    input             response_done,
    input             response_error,
    input      [31:0] response_rdata,
    input      [3:0]  done_request,
    output reg [3:0]  done_ack
);

    localparam [11:2] IRQ_STATUS = 10'h202;
    localparam [11:2] IRQ_ENABLE = 10'h203;

    reg        reset_hold;
    reg        awready;
    reg        wready;
    reg        arready;
    reg        aw_full;
    reg [11:2] aw_address;
    reg        w_full;
    reg [31:0] w_data;
    reg        w_whole;
    reg        write_failed;
    reg        bvalid;
    reg        bresp_error;
    reg        ar_full;
    reg [11:2] ar_address;
    reg        rvalid;
    reg        rresp_error;
    reg [31:0] rdata;
    reg        read_older;
    reg [3:0]  irq_status;
    reg [3:0]  irq_enable;

    // plain stages after the synchronizer
    always @(posedge axi_clk) begin
        reset_hold <= ~reset_n_sync;
        axi_reset <= reset_hold;
    end

    // A pulse that holds no AXI edge releases the synchronizer before these stages have
    // acted, so the AXI logic counts as in reset until both have fallen.
    wire resetting = reset_hold | axi_reset;
    wire closed = resetting | core_closed;

    // handshakes
    wire aw_handshake = s_axi_awvalid & awready;
    wire w_handshake = s_axi_wvalid & wready;
    wire ar_handshake = s_axi_arvalid & arready;
    wire b_handshake = bvalid & s_axi_bready;
    wire r_handshake = rvalid & s_axi_rready;

    // accepted and not yet answered
    wire write_open = aw_full & w_full & ~bvalid;
    wire read_open = ar_full & ~rvalid;
    wire write_arrive = (aw_handshake | w_handshake) & (aw_full | aw_handshake) & (w_full | w_handshake);

    // Requests go to the core one at a time in order of acceptance, and a
    // write goes first on a tie.
    wire issue_free = ~closed & ~request_valid & ~response_done;
    wire issue_write = issue_free & write_open & ~(read_open & read_older);
    wire issue_read = issue_free & read_open & ~issue_write;

    // local answers
    wire aw_irq_status = aw_address == IRQ_STATUS;
    wire aw_irq_enable = aw_address == IRQ_ENABLE;
    wire ar_irq_status = ar_address == IRQ_STATUS;
    wire ar_irq_enable = ar_address == IRQ_ENABLE;
    wire write_error = write_failed | ~w_whole;
    wire write_local = write_error | aw_irq_status | aw_irq_enable;
    wire read_local = ar_irq_status | ar_irq_enable;
    wire status_write = issue_write & ~write_error & aw_irq_status;
    wire enable_write = issue_write & ~write_error & aw_irq_enable;
    wire response_take = request_valid & response_done;

    // write address
    always @(posedge axi_clk) begin
        if (axi_reset | b_handshake)
            aw_full <= 1'b0;
        else if (aw_handshake)
            aw_full <= 1'b1;
    end

    always @(posedge axi_clk) begin
        if (aw_handshake)
            aw_address <= s_axi_awaddr;
    end

    always @(posedge axi_clk) begin
        if (closed)
            awready <= 1'b0;
        else
            awready <= ~(aw_full | aw_handshake) | b_handshake;
    end

    // write data
    always @(posedge axi_clk) begin
        if (axi_reset | b_handshake)
            w_full <= 1'b0;
        else if (w_handshake)
            w_full <= 1'b1;
    end

    always @(posedge axi_clk) begin
        if (w_handshake) begin
            w_data <= s_axi_wdata;
            w_whole <= &s_axi_wstrb;
        end
    end

    always @(posedge axi_clk) begin
        if (closed)
            wready <= 1'b0;
        else
            wready <= ~(w_full | w_handshake) | b_handshake;
    end

    // A write with either half accepted before a core reset is answered
    // SLVERR once it is complete.
    always @(posedge axi_clk) begin
        if (axi_reset | b_handshake)
            write_failed <= 1'b0;
        else if (core_closed & (aw_full | w_full))
            write_failed <= 1'b1;
    end

    // write response
    always @(posedge axi_clk) begin
        if (axi_reset) begin
            bvalid <= 1'b0;
            bresp_error <= 1'b0;
        end else if (b_handshake) begin
            bvalid <= 1'b0;
        end else if (core_closed) begin
            if (write_open) begin
                bvalid <= 1'b1;
                bresp_error <= 1'b1;
            end
        end else if (response_take & request_write) begin
            bvalid <= 1'b1;
            bresp_error <= response_error;
        end else if (issue_write & write_local) begin
            bvalid <= 1'b1;
            bresp_error <= write_error;
        end
    end

    // read address
    always @(posedge axi_clk) begin
        if (axi_reset | r_handshake)
            ar_full <= 1'b0;
        else if (ar_handshake)
            ar_full <= 1'b1;
    end

    always @(posedge axi_clk) begin
        if (ar_handshake)
            ar_address <= s_axi_araddr;
    end

    always @(posedge axi_clk) begin
        if (closed)
            arready <= 1'b0;
        else
            arready <= ~(ar_full | ar_handshake) | r_handshake;
    end

    // read response
    always @(posedge axi_clk) begin
        if (axi_reset) begin
            rvalid <= 1'b0;
            rresp_error <= 1'b0;
        end else if (r_handshake) begin
            rvalid <= 1'b0;
        end else if (core_closed) begin
            if (read_open) begin
                rvalid <= 1'b1;
                rresp_error <= 1'b1;
                rdata <= 32'd0;
            end
        end else if (response_take & ~request_write) begin
            rvalid <= 1'b1;
            rresp_error <= response_error;
            rdata <= response_rdata;
        end else if (issue_read & read_local) begin
            rvalid <= 1'b1;
            rresp_error <= 1'b0;
            rdata <= {28'd0, ar_irq_status ? irq_status : irq_enable};
        end
    end

    // read and write order
    always @(posedge axi_clk) begin
        if (axi_reset)
            read_older <= 1'b0;
        else if (ar_handshake)
            read_older <= ~write_open & ~write_arrive;
        else if (write_arrive)
            read_older <= read_open;
    end

    // request to the core
    always @(posedge axi_clk) begin
        if (closed | response_take)
            request_valid <= 1'b0;
        else if ((issue_write & ~write_local) | (issue_read & ~read_local))
            request_valid <= 1'b1;
    end

    always @(posedge axi_clk) begin
        if (issue_write | issue_read)
            request_write <= issue_write;
    end

    assign request_address = request_write ? aw_address : ar_address;
    assign request_wdata = w_data;

    // completions
    // done_ack follows done_request even in an AXI reset, so that a
    // completion during the reset is taken from the core and dropped.
    always @(posedge axi_clk)
        done_ack <= done_request;

    wire [3:0] irq_set = done_request & ~done_ack;

    always @(posedge axi_clk) begin
        if (axi_reset) begin
            irq_status <= 4'd0;
            irq_enable <= 4'd0;
        end else begin
            irq_status <= (irq_status & ~({4{status_write}} & w_data[3:0])) | irq_set;
            if (enable_write)
                irq_enable <= w_data[3:0];
        end
    end

    // ports
    // The synchronizer output lowers ready and valid at once when s_axi_aresetn falls,
    // and the plain stages keep them low until the registers behind them are cleared.
    // The synchronizer output feeds no flip-flop here.
    wire port_open = reset_n_sync & ~resetting;

    assign s_axi_awready = awready & port_open;
    assign s_axi_wready = wready & port_open;
    assign s_axi_arready = arready & port_open;
    assign s_axi_bvalid = bvalid & port_open;
    assign s_axi_bresp = {bresp_error, 1'b0};
    assign s_axi_rvalid = rvalid & port_open;
    assign s_axi_rdata = rdata;
    assign s_axi_rresp = {rresp_error, 1'b0};
    assign update_irq = |(irq_status & irq_enable);

endmodule
