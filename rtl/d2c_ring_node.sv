// Register ring node with the ring side of the write and status handshakes.
module d2c_ring_node #(
    parameter logic [2:0] STATUS_NUMBER = 3'd7
) (
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic        scan_en,
    input  logic [2:0]  node_id,

    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,

    input  logic        core_reset,          // clk domain
    output logic        write_request,
    input  logic        write_acknowledge,   // clk domain
    output logic        write_grid,
    output logic [7:0]  write_address,
    output logic [63:0] write_data,
    output logic        status_request,
    input  logic        status_acknowledge,  // clk domain
    input  logic [31:0] status_data          // clk domain, held while acknowledged
);

    // CROSSINGS
    logic core_in_reset;
    logic write_acknowledge_synced;
    logic status_acknowledge_synced;

    // These synchronizers keep sampling through a ring reset, so the node sees the core as it is when the reset ends.
    d2c_sync u_core_reset_sync (
        .clk   (ring_clk),
        .reset (1'b0),
        .d     (core_reset),
        .q     (core_in_reset)
    );

    d2c_sync u_write_acknowledge_sync (
        .clk   (ring_clk),
        .reset (1'b0),
        .d     (write_acknowledge),
        .q     (write_acknowledge_synced)
    );

    d2c_sync u_status_acknowledge_sync (
        .clk   (ring_clk),
        .reset (1'b0),
        .d     (status_acknowledge),
        .q     (status_acknowledge_synced)
    );

    // NODE NUMBER
    logic [2:0] node_number;

    always_ff @(posedge ring_clk) begin
        node_number <= node_id;
    end

    // FRAME POSITION
    // previous_valid resets to 1, so a frame already running when the reset ends is never taken as one.
    logic       previous_valid;
    logic [2:0] position;   // words seen in the frame, 0 when idle or ignored, saturates at 5
    logic       header;
    logic       fifth_word;

    assign header = ring_in_valid & ~previous_valid;
    assign fifth_word = ring_in_valid & (position == 3'd4);

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            previous_valid <= 1'b1;
            position <= 3'd0;
        end else begin
            previous_valid <= ring_in_valid;
            if (!ring_in_valid)
                position <= 3'd0;
            else if (header)
                position <= 3'd1;
            else if (position != 3'd0 && position != 3'd5)
                position <= position + 3'd1;
        end
    end

    // HEADER DECODE
    logic busy;
    logic addressed;
    logic header_write;
    logic header_status;
    logic take_read;
    logic take_write;
    logic refuse_reset;
    logic refuse_overrun;

    assign busy = write_request | write_acknowledge_synced;
    assign addressed = header & (ring_in_data[15:13] == node_number);
    assign header_write = ring_in_data[12];
    assign header_status = ~ring_in_data[10] & (ring_in_data[2:0] == STATUS_NUMBER);
    assign take_read = addressed & ~header_write;
    assign take_write = addressed & header_write & ~busy & ~core_in_reset;
    assign refuse_reset = addressed & header_write & core_in_reset;
    assign refuse_overrun = addressed & header_write & busy & ~core_in_reset;

    // FRAME STATE
    logic frame_read;
    logic frame_write;
    logic frame_status;
    logic frame_refuse_reset;
    logic frame_refuse_overrun;

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            frame_read <= 1'b0;
            frame_write <= 1'b0;
            frame_status <= 1'b0;
            frame_refuse_reset <= 1'b0;
            frame_refuse_overrun <= 1'b0;
        end else if (header) begin
            frame_read <= take_read;
            frame_write <= take_write;
            frame_status <= header_status;
            frame_refuse_reset <= refuse_reset;
            frame_refuse_overrun <= refuse_overrun;
        end
    end

    // FRAME END
    // The core reset is checked again at the fifth word, since it may have started after the header was acked.
    logic commit_write;
    logic set_overrun;
    logic set_reset_drop;
    logic clear_flags;

    assign commit_write = fifth_word & frame_write & ~core_in_reset;
    assign set_overrun = fifth_word & frame_refuse_overrun;
    assign set_reset_drop = fifth_word & (frame_refuse_reset | (frame_write & core_in_reset));
    assign clear_flags = commit_write & frame_status;

    // RING SIDE FLAGS
    logic write_overrun;
    logic core_reset_drop;

    always_ff @(posedge ring_clk) begin
        if (ring_reset || clear_flags) begin
            write_overrun <= 1'b0;
            core_reset_drop <= 1'b0;
        end else begin
            if (set_overrun)
                write_overrun <= 1'b1;
            if (set_reset_drop)
                core_reset_drop <= 1'b1;
        end
    end

    // HOLDING REGISTER
    // The holding register has no reset, so a ring reset in the middle of a request never changes what the core
    // samples. It loads only while the handshake is idle.
    logic address_gated_clk;

    d2c_clock_gate u_address_gate (
        .clk         (ring_clk),
        .enable      (take_write),
        .test_enable (scan_en),
        .gated_clk   (address_gated_clk)
    );

    always_ff @(posedge address_gated_clk) begin
        write_grid <= ring_in_data[10];
        write_address <= ring_in_data[7:0];
    end

    for (genvar w = 0; w < 4; w++) begin : g_word
        logic        word_gated_clk;
        logic [15:0] word;

        d2c_clock_gate u_word_gate (
            .clk         (ring_clk),
            .enable      (frame_write & ring_in_valid & (position == 3'(w + 1))),
            .test_enable (scan_en),
            .gated_clk   (word_gated_clk)
        );

        always_ff @(posedge word_gated_clk) begin
            word <= ring_in_data;
        end

        assign write_data[16*w +: 16] = word;
    end

    // WRITE REQUEST
    // A request still open when the core enters reset is withdrawn, so it never lands after the reset.
    always_ff @(posedge ring_clk) begin
        if (ring_reset)
            write_request <= 1'b0;
        else if (commit_write)
            write_request <= 1'b1;
        else if (write_acknowledge_synced || core_in_reset)
            write_request <= 1'b0;
    end

    // STATUS COPY
    // The copy holds during a read frame to this node, so the four answer words come from one copy. While the node
    // sees the core in reset, the copy holds the core's reset values (all zero) and takes no word from the core, whose
    // half of the handshake is in reset too; the first copy after the reset comes from the core's next answer.
    logic        reading;
    logic        status_clear;
    logic        status_load;
    logic        status_gated_clk;
    logic [31:0] status_copy;

    assign reading = frame_read & (position != 3'd0) & (position != 3'd5);
    assign status_clear = core_in_reset & ~reading;
    assign status_load = status_request & status_acknowledge_synced & ~reading & ~core_in_reset;

    always_ff @(posedge ring_clk) begin
        if (ring_reset)
            status_request <= 1'b0;
        else if (status_load)
            status_request <= 1'b0;
        else if (!status_acknowledge_synced)
            status_request <= 1'b1;
    end

    d2c_clock_gate u_status_gate (
        .clk         (ring_clk),
        .enable      (status_load | status_clear | ring_reset),
        .test_enable (scan_en),
        .gated_clk   (status_gated_clk)
    );

    always_ff @(posedge status_gated_clk) begin
        if (ring_reset || status_clear)
            status_copy <= '0;
        else
            status_copy <= status_data;
    end

    // READ ANSWER
    logic [63:0] status_value;
    logic [15:0] answer_word;

    assign status_value = {30'd0, core_reset_drop, write_overrun, status_copy};

    always_comb begin
        answer_word = 16'd0;
        if (frame_status) begin
            case (position)
                3'd1: answer_word = status_value[15:0];
                3'd2: answer_word = status_value[31:16];
                3'd3: answer_word = status_value[47:32];
                3'd4: answer_word = status_value[63:48];
                default: answer_word = 16'd0;
            endcase
        end
    end

    // LINK REGISTER
    logic [15:0] link_data;

    always_comb begin
        link_data = ring_in_data;
        if (take_read || take_write)
            link_data[11] = 1'b1;
        if (reading && ring_in_valid)
            link_data = answer_word;
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 16'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            ring_out_data <= link_data;
        end
    end

endmodule
