// Register file

module regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        por_n,

    // register port
    input  wire        reg_req,
    input  wire        reg_wr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    // control
    output wire        quiesce,
    output wire        mode_sel,
    output wire        switch_pending,

    // status from the other domains
    input  wire        mesh_idle,
    input  wire        io_idle,
    input  wire        mesh_on_b,
    input  wire        io_on_b,
    input  wire [15:0] lines_in_gray,
    input  wire [15:0] snoops_gray,
    input  wire [15:0] lines_out_gray,
    input  wire        bad_request_toggle,
    input  wire        switch_traffic_toggle,
    input  wire        mesh_in_reset,
    input  wire        io_in_reset,
    input  wire [6:0]  param_depth
);

    localparam [2:0] ADDR_CTRL      = 3'd0;
    localparam [2:0] ADDR_MODE      = 3'd1;
    localparam [2:0] ADDR_STATUS    = 3'd2;
    localparam [2:0] ADDR_ERROR     = 3'd3;
    localparam [2:0] ADDR_LINES_IN  = 3'd4;
    localparam [2:0] ADDR_LINES_OUT = 3'd5;
    localparam [2:0] ADDR_SNOOPS    = 3'd6;
    localparam [2:0] ADDR_PARAM     = 3'd7;

    genvar k;

    wire        power_on_n;
    wire        mesh_idle_sync;
    wire        io_idle_sync;
    wire        mesh_on_b_sync;
    wire        io_on_b_sync;
    wire        bad_request_sync;
    wire        switch_traffic_sync;
    wire        mesh_reset_sync;
    wire        io_reset_sync;
    wire [15:0] lines_in_sync;
    wire [15:0] snoops_sync;
    wire [15:0] lines_out_sync;
    wire        access;
    wire        mapped;
    wire [2:0]  index;
    wire        write_ctrl;
    wire        write_mode;
    wire        write_error;
    wire        mode_taken;
    wire        quiesced_now;
    wire [4:0]  error_set;
    wire [15:0] lines_in_step;
    wire [15:0] snoops_step;
    wire [15:0] lines_out_step;
    wire [15:0] lines_in_delta;
    wire [15:0] snoops_delta;
    wire [15:0] lines_out_delta;
    reg  [31:0] read_value;
    reg         ack;
    reg  [31:0] rdata;
    reg         quiesce_bit;
    reg  [1:0]  quiesce_age;
    reg         quiesced;
    reg         quiesced_late;
    reg         mode_bit;
    reg  [4:0]  error;
    reg         bad_request_seen;
    reg         switch_traffic_seen;
    reg         mesh_reset_seen;
    reg         io_reset_seen;
    reg  [15:0] lines_in_convert;
    reg  [15:0] snoops_convert;
    reg  [15:0] lines_out_convert;
    reg  [15:0] lines_in_now;
    reg  [15:0] snoops_now;
    reg  [15:0] lines_out_now;
    reg  [15:0] lines_in_last;
    reg  [15:0] snoops_last;
    reg  [15:0] lines_out_last;
    reg  [31:0] lines_in_count;
    reg  [31:0] snoops_count;
    reg  [31:0] lines_out_count;
    integer     i;

    // The mode select is reset at power-on only, so that no reset of a single
    // domain moves a clock switch.
    reset_sync u_por_sync (
        .clk       (clk),
        .rst_in_n  (por_n),
        .rst_out_n (power_on_n)
    );

    // synchronize the status levels
    sync_bit u_sync_mesh_idle (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (mesh_idle),
        .q     (mesh_idle_sync)
    );

    sync_bit u_sync_io_idle (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (io_idle),
        .q     (io_idle_sync)
    );

    sync_bit u_sync_mesh_on_b (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (mesh_on_b),
        .q     (mesh_on_b_sync)
    );

    sync_bit u_sync_io_on_b (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (io_on_b),
        .q     (io_on_b_sync)
    );

    sync_bit u_sync_bad_request (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (bad_request_toggle),
        .q     (bad_request_sync)
    );

    sync_bit u_sync_switch_traffic (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (switch_traffic_toggle),
        .q     (switch_traffic_sync)
    );

    sync_bit u_sync_mesh_reset (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (mesh_in_reset),
        .q     (mesh_reset_sync)
    );

    sync_bit u_sync_io_reset (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (io_in_reset),
        .q     (io_reset_sync)
    );

    // synchronize the Gray counters
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_count_sync
            sync_bit u_sync_lines_in (
                .clk   (clk),
                .rst_n (1'b1),
                .d     (lines_in_gray[k]),
                .q     (lines_in_sync[k])
            );

            sync_bit u_sync_snoops (
                .clk   (clk),
                .rst_n (1'b1),
                .d     (snoops_gray[k]),
                .q     (snoops_sync[k])
            );

            sync_bit u_sync_lines_out (
                .clk   (clk),
                .rst_n (1'b1),
                .d     (lines_out_gray[k]),
                .q     (lines_out_sync[k])
            );
        end
    endgenerate

    // decode the access
    assign access      = reg_req & ~ack;
    assign mapped      = (reg_addr[7:5] == 3'd0);
    assign index       = reg_addr[4:2];
    assign write_ctrl  = access & reg_wr & mapped & (index == ADDR_CTRL);
    assign write_mode  = access & reg_wr & mapped & (index == ADDR_MODE);
    assign write_error = access & reg_wr & mapped & (index == ADDR_ERROR);
    assign mode_taken  = write_mode & quiesced;

    // acknowledge each access in the cycle after it is seen
    always @(posedge clk) begin
        if (!rst_n) begin
            ack   <= 1'b0;
            rdata <= 32'd0;
        end else begin
            ack   <= access;
            rdata <= (access & ~reg_wr) ? read_value : 32'd0;
        end
    end

    assign reg_ack   = ack;
    assign reg_rdata = rdata;

    // control register
    always @(posedge clk) begin
        if (!rst_n) begin
            quiesce_bit <= 1'b0;
        end else if (write_ctrl) begin
            quiesce_bit <= reg_wdata[0];
        end
    end

    assign quiesce = quiesce_bit;

    // Hold QUIESCED off for three cycles after QUIESCE is set, so that idle
    // levels left over from an earlier quiesce have time to fall.
    assign quiesced_now = quiesce_bit & (quiesce_age == 2'd3) & mesh_idle_sync & io_idle_sync;

    always @(posedge clk) begin
        if (!rst_n) begin
            quiesce_age   <= 2'd0;
            quiesced      <= 1'b0;
            quiesced_late <= 1'b0;
        end else begin
            if (!quiesce_bit) begin
                quiesce_age <= 2'd0;
            end else if (quiesce_age != 2'd3) begin
                quiesce_age <= quiesce_age + 2'd1;
            end
            quiesced      <= quiesced_now;
            quiesced_late <= quiesced;
        end
    end

    wire mode_next;
    reg  switch_bit;

    // mode select, taken only while quiesced
    always @(posedge clk) begin
        if (!power_on_n) begin
            mode_bit <= 1'b0;
        end else if (mode_taken) begin
            mode_bit <= reg_wdata[0];
        end
    end

    assign mode_sel = mode_bit;

    // Register the switch window so that the level crossing to mesh cannot glitch.
    // It takes the mode being written, so it opens at the same edge as mode_bit.
    assign mode_next = mode_taken ? reg_wdata[0] : mode_bit;

    always @(posedge clk) begin
        if (!power_on_n) begin
            switch_bit <= 1'b0;
        end else begin
            switch_bit <= (mode_next != mesh_on_b_sync) | (mode_next != io_on_b_sync);
        end
    end

    assign switch_pending = switch_bit;

    // Track the toggles and reset levels. While the register file is in reset
    // the last seen values follow the inputs, so no event is taken at release.
    always @(posedge clk) begin
        bad_request_seen    <= bad_request_sync;
        switch_traffic_seen <= switch_traffic_sync;
        mesh_reset_seen     <= mesh_reset_sync;
        io_reset_seen       <= io_reset_sync;
    end

    // A domain reset can pull its idle level down before its reset level is
    // seen here, so the quiesced state is taken from two cycles earlier.
    assign error_set[0] = switch_traffic_sync ^ switch_traffic_seen;
    assign error_set[1] = write_mode & ~quiesced;
    assign error_set[2] = bad_request_sync ^ bad_request_seen;
    assign error_set[3] = mesh_reset_sync & ~mesh_reset_seen & ~quiesced_late;
    assign error_set[4] = io_reset_sync & ~io_reset_seen & ~quiesced_late;

    always @(posedge clk) begin
        if (!rst_n) begin
            error <= 5'd0;
        end else if (write_error) begin
            error <= (error & ~reg_wdata[4:0]) | error_set;
        end else begin
            error <= error | error_set;
        end
    end

    // convert the counters to binary
    always @(*) begin
        lines_in_convert[15]  = lines_in_sync[15];
        snoops_convert[15]    = snoops_sync[15];
        lines_out_convert[15] = lines_out_sync[15];
        for (i = 14; i >= 0; i = i - 1) begin
            lines_in_convert[i]  = lines_in_convert[i+1] ^ lines_in_sync[i];
            snoops_convert[i]    = snoops_convert[i+1] ^ snoops_sync[i];
            lines_out_convert[i] = lines_out_convert[i+1] ^ lines_out_sync[i];
        end
    end

    always @(posedge clk) begin
        lines_in_now  <= lines_in_convert;
        snoops_now    <= snoops_convert;
        lines_out_now <= lines_out_convert;
    end

    // Accumulate the change since the last cycle. No source counts 64 events
    // in one reg cycle, so a larger step is a source counter cleared by its
    // domain reset and is not counted.
    assign lines_in_step  = lines_in_now - lines_in_last;
    assign snoops_step    = snoops_now - snoops_last;
    assign lines_out_step = lines_out_now - lines_out_last;

    assign lines_in_delta  = (lines_in_step[15:6] == 10'd0) ? lines_in_step : 16'd0;
    assign snoops_delta    = (snoops_step[15:6] == 10'd0) ? snoops_step : 16'd0;
    assign lines_out_delta = (lines_out_step[15:6] == 10'd0) ? lines_out_step : 16'd0;

    always @(posedge clk) begin
        lines_in_last  <= lines_in_now;
        snoops_last    <= snoops_now;
        lines_out_last <= lines_out_now;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            lines_in_count  <= 32'd0;
            snoops_count    <= 32'd0;
            lines_out_count <= 32'd0;
        end else begin
            lines_in_count  <= lines_in_count + {16'd0, lines_in_delta};
            snoops_count    <= snoops_count + {16'd0, snoops_delta};
            lines_out_count <= lines_out_count + {16'd0, lines_out_delta};
        end
    end

    // read multiplexer
    always @(*) begin
        read_value = 32'd0;
        if (mapped) begin
            case (index)
                ADDR_CTRL:      read_value = {31'd0, quiesce_bit};
                ADDR_MODE:      read_value = {31'd0, mode_bit};
                ADDR_STATUS:    read_value = {29'd0, io_on_b_sync, mesh_on_b_sync, quiesced};
                ADDR_ERROR:     read_value = {27'd0, error};
                ADDR_LINES_IN:  read_value = lines_in_count;
                ADDR_LINES_OUT: read_value = lines_out_count;
                ADDR_SNOOPS:    read_value = snoops_count;
                ADDR_PARAM:     read_value = {25'd0, param_depth};
            endcase
        end
    end

endmodule
