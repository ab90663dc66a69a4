// Lane registers, shadows and status behind the ring handshake.
module d2c_lane_regs (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        scan_en,

    input  logic        write_request,       // ring_clk domain
    input  logic        write_grid,          // ring_clk domain, held
    input  logic [7:0]  write_address,       // ring_clk domain, held
    input  logic [63:0] write_data,          // ring_clk domain, held
    output logic        write_acknowledge,
    input  logic        status_request,      // ring_clk domain
    output logic        status_acknowledge,
    output logic [31:0] status_data,

    input  logic        sof_accepted,
    input  logic        row_length_error,
    input  logic        sof_error,
    input  logic        in_frame,
    input  logic        retire_busy,
    input  logic        drop_footprint,

    output logic        cfg_enable,
    output logic [8:0]  cfg_frame_height,
    output logic [3:0]  sh_retire_lag,
    output logic [7:0]  sh_voff,
    output logic [15:0] sh_fx,
    output logic [15:0] sh_fy,
    output logic [15:0] sh_cx,
    output logic [15:0] sh_cy,
    output logic [15:0] sh_k1,
    output logic [15:0] sh_k2,
    output logic [15:0] sh_p1,
    output logic [15:0] sh_p2,
    output logic [15:0] sh_tx,
    output logic [15:0] sh_ty,
    output logic [15:0] sh_tz,

    output logic        grid_we,
    output logic [7:0]  grid_addr,
    output logic [62:0] grid_wdata
);

    localparam logic [2:0] CONTROL = 3'd0;
    localparam logic [2:0] FRAME_HEIGHT = 3'd1;
    localparam logic [2:0] WINDOW = 3'd2;
    localparam logic [2:0] COMMIT = 3'd3;
    localparam logic [2:0] INTRINSICS = 3'd4;
    localparam logic [2:0] DISTORTION = 3'd5;
    localparam logic [2:0] TRANSLATION = 3'd6;
    localparam logic [2:0] STATUS = 3'd7;

    // HANDSHAKE
    logic        write_take;
    logic [20:0] status_word;

    d2c_core_handshake #(
        .STATUS_BITS (21)
    ) u_handshake (
        .clk                (clk),
        .core_reset         (core_reset),
        .scan_en            (scan_en),
        .write_request      (write_request),
        .write_acknowledge  (write_acknowledge),
        .write_take         (write_take),
        .status_request     (status_request),
        .status_acknowledge (status_acknowledge),
        .status_word        (status_word),
        .status_data        (status_data)
    );

    // WRITE DECODE
    logic [7:0] register_write;
    logic       grid_write;
    logic       busy;
    logic       grid_accept;
    logic       grid_reject;

    always_comb begin
        register_write = 8'd0;
        register_write[write_address[2:0]] = write_take & ~write_grid;
    end

    assign grid_write = write_take & write_grid;
    assign busy = in_frame | retire_busy;
    assign grid_accept = grid_write & ~cfg_enable & ~busy;
    assign grid_reject = grid_write & (cfg_enable | busy);

    // CONTROL
    always_ff @(posedge clk) begin
        if (core_reset)
            cfg_enable <= 1'b0;
        else if (register_write[CONTROL])
            cfg_enable <= write_data[0];
    end

    // FRAME HEIGHT
    logic height_gated_clk;

    d2c_clock_gate u_height_gate (
        .clk         (clk),
        .enable      (register_write[FRAME_HEIGHT] | core_reset),
        .test_enable (scan_en),
        .gated_clk   (height_gated_clk)
    );

    always_ff @(posedge height_gated_clk) begin
        if (core_reset)
            cfg_frame_height <= 9'd480;
        else
            cfg_frame_height <= write_data[8:0];
    end

    // WINDOW
    logic       window_gated_clk;
    logic [3:0] retire_lag;
    logic [7:0] voff;

    d2c_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (register_write[WINDOW] | core_reset),
        .test_enable (scan_en),
        .gated_clk   (window_gated_clk)
    );

    always_ff @(posedge window_gated_clk) begin
        if (core_reset) begin
            retire_lag <= 4'd2;
            voff <= 8'd0;
        end else begin
            retire_lag <= write_data[3:0];
            voff <= write_data[15:8];
        end
    end

    // COEFFICIENTS
    logic        intrinsics_gated_clk;
    logic        distortion_gated_clk;
    logic        translation_gated_clk;
    logic [63:0] intrinsics;
    logic [63:0] distortion;
    logic [47:0] translation;

    d2c_clock_gate u_intrinsics_gate (
        .clk         (clk),
        .enable      (register_write[INTRINSICS] | core_reset),
        .test_enable (scan_en),
        .gated_clk   (intrinsics_gated_clk)
    );

    always_ff @(posedge intrinsics_gated_clk) begin
        if (core_reset)
            intrinsics <= '0;
        else
            intrinsics <= write_data;
    end

    d2c_clock_gate u_distortion_gate (
        .clk         (clk),
        .enable      (register_write[DISTORTION] | core_reset),
        .test_enable (scan_en),
        .gated_clk   (distortion_gated_clk)
    );

    always_ff @(posedge distortion_gated_clk) begin
        if (core_reset)
            distortion <= '0;
        else
            distortion <= write_data;
    end

    d2c_clock_gate u_translation_gate (
        .clk         (clk),
        .enable      (register_write[TRANSLATION] | core_reset),
        .test_enable (scan_en),
        .gated_clk   (translation_gated_clk)
    );

    always_ff @(posedge translation_gated_clk) begin
        if (core_reset)
            translation <= '0;
        else
            translation <= write_data[47:0];
    end

    // COMMIT AND SHADOWS
    // A COMMIT taken in the same cycle as the start of frame stays pending for the next frame. A write to a
    // shadowed register withdraws a pending commit, so a set that is being replaced is never loaded half-written:
    // the active set stays in use until the new set has been written and committed.
    logic commit_pending;
    logic commit_withdraw;
    logic shadow_load;
    logic shadow_gated_clk;

    assign shadow_load = sof_accepted & commit_pending;
    assign commit_withdraw = register_write[WINDOW] | register_write[INTRINSICS] | register_write[DISTORTION]
                           | register_write[TRANSLATION];

    always_ff @(posedge clk) begin
        if (core_reset)
            commit_pending <= 1'b0;
        else if (register_write[COMMIT])
            commit_pending <= 1'b1;
        else if (shadow_load | commit_withdraw)
            commit_pending <= 1'b0;
    end

    d2c_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (shadow_load | core_reset),
        .test_enable (scan_en),
        .gated_clk   (shadow_gated_clk)
    );

    always_ff @(posedge shadow_gated_clk) begin
        if (core_reset) begin
            sh_retire_lag <= 4'd2;
            sh_voff <= 8'd0;
            {sh_cy, sh_cx, sh_fy, sh_fx} <= '0;
            {sh_p2, sh_p1, sh_k2, sh_k1} <= '0;
            {sh_tz, sh_ty, sh_tx} <= '0;
        end else begin
            sh_retire_lag <= retire_lag;
            sh_voff <= voff;
            {sh_cy, sh_cx, sh_fy, sh_fx} <= intrinsics;
            {sh_p2, sh_p1, sh_k2, sh_k1} <= distortion;
            {sh_tz, sh_ty, sh_tx} <= translation;
        end
    end

    // GRID PORT
    // Address and data come straight from the ring holding register, which stays still for the whole handshake.
    always_ff @(posedge clk) begin
        if (core_reset)
            grid_we <= 1'b0;
        else
            grid_we <= grid_accept;
    end

    assign grid_addr = write_address;
    assign grid_wdata = write_data[62:0];

    // STATUS
    // Events in the cycle of a STATUS write are kept, so the clear never loses one.
    logic        status_clear;
    logic        dropped_gated_clk;
    logic [15:0] dropped_footprints;
    logic [15:0] dropped_base;
    logic        grid_rejected;
    logic        row_length_flag;
    logic        sof_flag;

    assign status_clear = register_write[STATUS];
    assign dropped_base = status_clear ? 16'd0 : dropped_footprints;

    d2c_clock_gate u_dropped_gate (
        .clk         (clk),
        .enable      (drop_footprint | status_clear | core_reset),
        .test_enable (scan_en),
        .gated_clk   (dropped_gated_clk)
    );

    always_ff @(posedge dropped_gated_clk) begin
        if (core_reset)
            dropped_footprints <= 16'd0;
        else if (drop_footprint && dropped_base != 16'hFFFF)
            dropped_footprints <= dropped_base + 16'd1;
        else
            dropped_footprints <= dropped_base;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            grid_rejected <= 1'b0;
            row_length_flag <= 1'b0;
            sof_flag <= 1'b0;
        end else begin
            grid_rejected <= grid_reject | (grid_rejected & ~status_clear);
            row_length_flag <= row_length_error | (row_length_flag & ~status_clear);
            sof_flag <= sof_error | (sof_flag & ~status_clear);
        end
    end

    assign status_word = {sof_flag, row_length_flag, busy, commit_pending, grid_rejected, dropped_footprints};

endmodule
