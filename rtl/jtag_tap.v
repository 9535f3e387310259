module jtag_tap (
    input        tck,
    input        trst_n,
    input        tms,
    input        tdi,
    output       tdo,
    output       bist_start,
    output       bist_select,
    input  [1:0] bist_done,
    input  [1:0] bist_pass
);

    localparam [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam [3:0] RUN_TEST_IDLE    = 4'd1;
    localparam [3:0] SELECT_DR_SCAN   = 4'd2;
    localparam [3:0] CAPTURE_DR       = 4'd3;
    localparam [3:0] SHIFT_DR         = 4'd4;
    localparam [3:0] EXIT1_DR         = 4'd5;
    localparam [3:0] PAUSE_DR         = 4'd6;
    localparam [3:0] EXIT2_DR         = 4'd7;
    localparam [3:0] UPDATE_DR        = 4'd8;
    localparam [3:0] SELECT_IR_SCAN   = 4'd9;
    localparam [3:0] CAPTURE_IR       = 4'd10;
    localparam [3:0] SHIFT_IR         = 4'd11;
    localparam [3:0] EXIT1_IR         = 4'd12;
    localparam [3:0] PAUSE_IR         = 4'd13;
    localparam [3:0] EXIT2_IR         = 4'd14;
    localparam [3:0] UPDATE_IR        = 4'd15;

    localparam [3:0] IDCODE       = 4'b0001;
    localparam [3:0] MBIST_CTRL   = 4'b1000;
    localparam [3:0] MBIST_STATUS = 4'b1001;

    localparam [31:0] IDCODE_VALUE = 32'h15A7_0001;

    reg  [3:0]  state;
    reg  [3:0]  next_state;
    reg  [3:0]  instruction;
    reg  [3:0]  instruction_shift;
    reg  [31:0] data_shift;
    reg         start;
    reg         select;
    reg         tdo_register;
    wire [1:0]  done_synced;
    wire [1:0]  pass_synced;
    wire [3:0]  status;

    // controller
    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // instruction register
    always @(posedge tck) begin
        if (state == CAPTURE_IR) begin
            instruction_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            instruction_shift <= {tdi, instruction_shift[3:1]};
        end
    end

    // update stages latch on the falling edge in their Update state
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            instruction <= IDCODE;
        end else if (state == UPDATE_IR) begin
            instruction <= instruction_shift;
        end
    end

    // done and pass cross from the core clock side by side. The core changes pass only
    // two cycles away from any change of done, so an edge that samples done at 1 samples
    // the run's pass, even after tck has been stopped.
    sync_bit done0_synchronizer (
        .clk(tck),
        .data_in(bist_done[0]),
        .data_out(done_synced[0])
    );

    sync_bit done1_synchronizer (
        .clk(tck),
        .data_in(bist_done[1]),
        .data_out(done_synced[1])
    );

    sync_bit pass0_synchronizer (
        .clk(tck),
        .data_in(bist_pass[0]),
        .data_out(pass_synced[0])
    );

    sync_bit pass1_synchronizer (
        .clk(tck),
        .data_in(bist_pass[1]),
        .data_out(pass_synced[1])
    );

    assign status = {pass_synced[1] & done_synced[1], done_synced[1], pass_synced[0] & done_synced[0], done_synced[0]};

    // data registers share one shift register, entered at the top bit of the selected length
    always @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:       data_shift <= IDCODE_VALUE;
                MBIST_CTRL:   data_shift[1:0] <= {select, start};
                MBIST_STATUS: data_shift[3:0] <= status;
                default:      data_shift[0] <= 1'b0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE:       data_shift <= {tdi, data_shift[31:1]};
                MBIST_CTRL:   data_shift[1:0] <= {tdi, data_shift[1]};
                MBIST_STATUS: data_shift[3:0] <= {tdi, data_shift[3:1]};
                default:      data_shift[0] <= tdi;
            endcase
        end
    end

    // memory BIST control
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            start <= 1'b0;
            select <= 1'b0;
        end else if (state == TEST_LOGIC_RESET) begin
            start <= 1'b0;
            select <= 1'b0;
        end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
            start <= data_shift[0];
            select <= data_shift[1];
        end
    end

    assign bist_start = start;
    assign bist_select = select;

    // test data out
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo_register <= 1'b0;
        end else if (state == SHIFT_DR) begin
            tdo_register <= data_shift[0];
        end else if (state == SHIFT_IR) begin
            tdo_register <= instruction_shift[0];
        end else begin
            tdo_register <= 1'b0;
        end
    end

    assign tdo = tdo_register;

endmodule
