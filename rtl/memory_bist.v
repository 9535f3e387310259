module memory_bist (
    input             clk,
    input             rst,
    input             start_request,
    input             select_request,
    input             loader_idle,
    output            busy,
    output            active,
    output reg [1:0]  stale_set,
    output            ram_ce,
    output            ram_we,
    output reg        ram_sel,
    output     [7:0]  ram_addr,
    output     [31:0] ram_wdata,
    input      [31:0] ram0_rdata,
    input      [31:0] ram1_rdata,
    output reg [1:0]  done,
    output reg [1:0]  pass
);

    localparam [2:0] IDLE      = 3'd0;
    localparam [2:0] WAITING   = 3'd1;
    localparam [2:0] RUNNING   = 3'd2;
    localparam [2:0] DRAINING  = 3'd3;
    localparam [2:0] SETTLING  = 3'd4;
    localparam [2:0] REPORTING = 3'd5;

    reg  [2:0]  state;
    reg         start_previous;
    reg  [2:0]  element;
    reg  [7:0]  address;
    reg         write_half;
    reg         response_valid;
    reg         response_expected;
    reg         compare_valid;
    reg         compare_expected;
    reg  [31:0] read_data;
    reg         failed;
    reg  [1:0]  last_done;
    wire        start_synced;
    wire        accept;
    wire        descending;
    wire        turning;
    wire        reading;
    wire        paired;
    wire        address_last;
    wire        final_operation;
    wire        pattern;
    wire        pipeline_empty;
    wire        mismatch;

    // start request from the TAP
    sync_bit start_synchronizer (
        .clk(clk),
        .data_in(start_request),
        .data_out(start_synced)
    );

    // loaded in reset as well, so that a start held high across a core reset does not begin a run.
    always @(posedge clk) begin
        start_previous <= start_synced;
    end

    assign accept = start_synced & ~start_previous & (state == IDLE);

    // control
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (accept) begin
                        state <= WAITING;
                    end
                end
                WAITING: begin
                    if (loader_idle) begin
                        state <= RUNNING;
                    end
                end
                RUNNING: begin
                    if (final_operation) begin
                        state <= DRAINING;
                    end
                end
                DRAINING: begin
                    if (pipeline_empty) begin
                        state <= SETTLING;
                    end
                end
                SETTLING: begin
                    state <= REPORTING;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign busy = (state != IDLE);
    assign active = (state == RUNNING) | (state == DRAINING);

    always @(posedge clk) begin
        if (rst) begin
            ram_sel <= 1'b0;
        end else if (accept) begin
            ram_sel <= select_request;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            stale_set <= 2'b00;
        end else begin
            stale_set <= {accept & select_request, accept & ~select_request};
        end
    end

    // march C- sequence: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign turning = (element == 3'd2) | (element == 3'd4);
    assign reading = (element != 3'd0) & ~write_half;
    assign paired = (element != 3'd0) & (element != 3'd5);
    assign address_last = descending ? (address == 8'd0) : (address == 8'd255);
    assign final_operation = (element == 3'd5) & address_last;

    always @(posedge clk) begin
        if (state == WAITING) begin
            element <= 3'd0;
            address <= 8'd0;
            write_half <= 1'b0;
        end else if (state == RUNNING) begin
            if (reading & paired) begin
                write_half <= 1'b1;
            end else begin
                write_half <= 1'b0;
                if (address_last) begin
                    element <= element + 3'd1;
                end
                if (!(address_last & turning)) begin
                    address <= descending ? address - 8'd1 : address + 8'd1;
                end
            end
        end
    end

    // SRAM port, driven straight from the sequence registers
    assign ram_ce = (state == RUNNING);
    assign ram_we = ram_ce & ~reading;
    assign ram_addr = address;

    // pattern bit: the written value, or the expected value of a read
    assign pattern = element[0] ^ reading;
    assign ram_wdata = {32{pattern}};

    // read check: data returns one cycle after the read and is compared a cycle later
    always @(posedge clk) begin
        if (rst) begin
            response_valid <= 1'b0;
            compare_valid <= 1'b0;
        end else begin
            response_valid <= ram_ce & ~ram_we;
            compare_valid <= response_valid;
        end
    end

    always @(posedge clk) begin
        response_expected <= pattern;
        compare_expected <= response_expected;
        read_data <= ram_sel ? ram1_rdata : ram0_rdata;
    end

    assign mismatch = compare_expected ? ~&read_data : |read_data;
    assign pipeline_empty = ~response_valid & ~compare_valid;

    always @(posedge clk) begin
        if (accept) begin
            failed <= 1'b0;
        end else if (compare_valid & mismatch) begin
            failed <= 1'b1;
        end
    end

    // result
    // The TAP samples pass beside done through synchronizers of its own, so pass changes
    // only while done has been 0 for two cycles, and done rises two cycles after it. A
    // reset clears pass two cycles after done, and a start leaves it to the next result.
    always @(posedge clk) begin
        last_done <= done;
    end

    always @(posedge clk) begin
        if (rst) begin
            pass <= pass & (done | last_done);
        end else if (state == DRAINING && pipeline_empty) begin
            pass[ram_sel] <= ~failed;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            done <= 2'b00;
        end else if (accept) begin
            done[select_request] <= 1'b0;
        end else if (state == REPORTING) begin
            done[ram_sel] <= 1'b1;
        end
    end

endmodule
