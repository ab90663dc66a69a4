// Warping lane from depth pixels to color rows, with its own register ring node.
module d2c_lane #(
    parameter int STRIP_ROWS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [2:0]  lane_id,

    input  logic [15:0] s_depth_tdata,
    input  logic        s_depth_tuser,
    input  logic        s_depth_tlast,
    input  logic        s_depth_tvalid,
    output logic        s_depth_tready,

    output logic [63:0] m_color_tdata,
    output logic        m_color_tuser,
    output logic        m_color_tlast,
    output logic        m_color_tvalid,
    input  logic        m_color_tready,

    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,

    input  logic        scan_en,
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]  scan_in,    // stitched on the placed database
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [8:0]  scan_out
);

    assign scan_out = 9'd0;

    // RESETS
    logic core_reset;
    logic ring_reset;

    d2c_reset_sync u_core_reset_sync (
        .clk       (clk),
        .reset_n   (rst_n),
        .test_mode (test_mode),
        .reset     (core_reset)
    );

    d2c_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .reset_n   (ring_rst_n),
        .test_mode (test_mode),
        .reset     (ring_reset)
    );

    // RING NODE
    logic        write_request;
    logic        write_acknowledge;
    logic        write_grid;
    logic [7:0]  write_address;
    logic [63:0] write_data;
    logic        status_request;
    logic        status_acknowledge;
    logic [31:0] status_data;

    d2c_ring_node u_ring (
        .ring_clk           (ring_clk),
        .ring_reset         (ring_reset),
        .scan_en            (scan_en),
        .node_id            (lane_id + 3'd1),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .core_reset         (core_reset),
        .write_request      (write_request),
        .write_acknowledge  (write_acknowledge),
        .write_grid         (write_grid),
        .write_address      (write_address),
        .write_data         (write_data),
        .status_request     (status_request),
        .status_acknowledge (status_acknowledge),
        .status_data        (status_data)
    );

    // REGISTERS
    logic        sof_accepted;
    logic        row_length_error;
    logic        sof_error;
    logic        in_frame;
    logic        retire_busy;
    logic        drop_footprint;
    logic        cfg_enable;
    logic [8:0]  cfg_frame_height;
    logic [3:0]  sh_retire_lag;
    logic [7:0]  sh_voff;
    logic [15:0] sh_fx;
    logic [15:0] sh_fy;
    logic [15:0] sh_cx;
    logic [15:0] sh_cy;
    logic [15:0] sh_k1;
    logic [15:0] sh_k2;
    logic [15:0] sh_p1;
    logic [15:0] sh_p2;
    logic [15:0] sh_tx;
    logic [15:0] sh_ty;
    logic [15:0] sh_tz;
    logic        grid_we;
    logic [7:0]  grid_addr;
    logic [62:0] grid_wdata;

    d2c_lane_regs u_regs (
        .clk                (clk),
        .core_reset         (core_reset),
        .scan_en            (scan_en),
        .write_request      (write_request),
        .write_grid         (write_grid),
        .write_address      (write_address),
        .write_data         (write_data),
        .write_acknowledge  (write_acknowledge),
        .status_request     (status_request),
        .status_acknowledge (status_acknowledge),
        .status_data        (status_data),
        .sof_accepted       (sof_accepted),
        .row_length_error   (row_length_error),
        .sof_error          (sof_error),
        .in_frame           (in_frame),
        .retire_busy        (retire_busy),
        .drop_footprint     (drop_footprint),
        .cfg_enable         (cfg_enable),
        .cfg_frame_height   (cfg_frame_height),
        .sh_retire_lag      (sh_retire_lag),
        .sh_voff            (sh_voff),
        .sh_fx              (sh_fx),
        .sh_fy              (sh_fy),
        .sh_cx              (sh_cx),
        .sh_cy              (sh_cy),
        .sh_k1              (sh_k1),
        .sh_k2              (sh_k2),
        .sh_p1              (sh_p1),
        .sh_p2              (sh_p2),
        .sh_tx              (sh_tx),
        .sh_ty              (sh_ty),
        .sh_tz              (sh_tz),
        .grid_we            (grid_we),
        .grid_addr          (grid_addr),
        .grid_wdata         (grid_wdata)
    );

    // INGRESS
    logic        credit_ok;
    logic        frame_open_ok;
    logic        ray_ready;
    logic        issue;
    logic        ingress_valid;
    logic        ingress_sof;
    logic        ingress_eol;
    logic        ingress_eof;
    logic [8:0]  ingress_row;
    logic [9:0]  ingress_col;
    logic [15:0] ingress_depth;
    logic        ingress_empty;
    logic [8:0]  frame_height;

    d2c_ingress u_ingress (
        .clk              (clk),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
        .s_depth_tdata    (s_depth_tdata),
        .s_depth_tuser    (s_depth_tuser),
        .s_depth_tlast    (s_depth_tlast),
        .s_depth_tvalid   (s_depth_tvalid),
        .s_depth_tready   (s_depth_tready),
        .cfg_enable       (cfg_enable),
        .cfg_frame_height (cfg_frame_height),
        .credit_ok        (credit_ok),
        .frame_open_ok    (frame_open_ok),
        .ray_ready        (ray_ready),
        .issue            (issue),
        .out_valid        (ingress_valid),
        .out_sof          (ingress_sof),
        .out_eol          (ingress_eol),
        .out_eof          (ingress_eof),
        .out_row          (ingress_row),
        .out_col          (ingress_col),
        .out_depth        (ingress_depth),
        .out_empty        (ingress_empty),
        .sof_accepted     (sof_accepted),
        .sof_error        (sof_error),
        .row_length_error (row_length_error),
        .in_frame         (in_frame),
        .frame_height     (frame_height)
    );

    // RAY
    logic               ray_valid;
    logic               ray_sof;
    logic               ray_eol;
    logic               ray_eof;
    logic [8:0]         ray_row;
    logic [15:0]        ray_depth;
    logic               ray_empty;
    logic signed [20:0] ray_x;
    logic signed [20:0] ray_y;
    logic signed [20:0] ray_z;

    d2c_ray u_ray (
        .clk        (clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .in_valid   (ingress_valid),
        .in_sof     (ingress_sof),
        .in_eol     (ingress_eol),
        .in_eof     (ingress_eof),
        .in_row     (ingress_row),
        .in_col     (ingress_col),
        .in_depth   (ingress_depth),
        .in_empty   (ingress_empty),
        .ready      (ray_ready),
        .grid_we    (grid_we),
        .grid_addr  (grid_addr),
        .grid_wdata (grid_wdata),
        .out_valid  (ray_valid),
        .out_sof    (ray_sof),
        .out_eol    (ray_eol),
        .out_eof    (ray_eof),
        .out_row    (ray_row),
        .out_depth  (ray_depth),
        .out_empty  (ray_empty),
        .ray_x      (ray_x),
        .ray_y      (ray_y),
        .ray_z      (ray_z)
    );

    // SCALE
    logic               scale_valid;
    logic               scale_sof;
    logic               scale_eol;
    logic               scale_eof;
    logic [8:0]         scale_row;
    logic               scale_empty;
    logic signed [23:0] point_x;
    logic signed [23:0] point_y;
    logic signed [23:0] point_z;

    d2c_scale u_scale (
        .clk        (clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .in_valid   (ray_valid),
        .in_sof     (ray_sof),
        .in_eol     (ray_eol),
        .in_eof     (ray_eof),
        .in_row     (ray_row),
        .in_depth   (ray_depth),
        .in_empty   (ray_empty),
        .ray_x      (ray_x),
        .ray_y      (ray_y),
        .ray_z      (ray_z),
        .sh_tx      (sh_tx),
        .sh_ty      (sh_ty),
        .sh_tz      (sh_tz),
        .out_valid  (scale_valid),
        .out_sof    (scale_sof),
        .out_eol    (scale_eol),
        .out_eof    (scale_eof),
        .out_row    (scale_row),
        .out_empty  (scale_empty),
        .point_x    (point_x),
        .point_y    (point_y),
        .point_z    (point_z)
    );

    // PROJECT
    logic        fp_valid;
    logic        fp_eol;
    logic        fp_eof;
    logic [8:0]  fp_row;
    logic        fp_empty;
    logic        fp_behind;
    logic [11:0] fp_cu;
    logic [11:0] fp_cv;
    logic [15:0] fp_zc;

    d2c_project u_project (
        .clk        (clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .in_valid   (scale_valid),
        .in_sof     (scale_sof),
        .in_eol     (scale_eol),
        .in_eof     (scale_eof),
        .in_row     (scale_row),
        .in_empty   (scale_empty),
        .point_x    (point_x),
        .point_y    (point_y),
        .point_z    (point_z),
        .sh_fx      (sh_fx),
        .sh_fy      (sh_fy),
        .sh_cx      (sh_cx),
        .sh_cy      (sh_cy),
        .sh_k1      (sh_k1),
        .sh_k2      (sh_k2),
        .sh_p1      (sh_p1),
        .sh_p2      (sh_p2),
        .sh_voff    (sh_voff),
        .fp_valid   (fp_valid),
        .fp_sof     (),
        .fp_eol     (fp_eol),
        .fp_eof     (fp_eof),
        .fp_row     (fp_row),
        .fp_empty   (fp_empty),
        .fp_behind  (fp_behind),
        .fp_cu      (fp_cu),
        .fp_cv      (fp_cv),
        .fp_zc      (fp_zc)
    );

    // SPLAT
    logic             retire_pending;
    logic             retire_room;
    logic             retire_spare;
    logic             retire_parity;
    logic [8:0]       retire_address;
    logic [3:0]       retired_count;
    logic             retire_grant;
    logic             row_tested;
    logic             frame_tested;
    logic [3:0]       bank_enable;
    logic [3:0]       bank_write;
    logic [3:0][8:0]  bank_address;
    logic [3:0][63:0] bank_write_data;
    logic [3:0][63:0] bank_read_data;
    logic [3:0]       word_valid;

    d2c_splat #(
        .STRIP_ROWS (STRIP_ROWS)
    ) u_splat (
        .clk             (clk),
        .core_reset      (core_reset),
        .scan_en         (scan_en),
        .issue           (issue),
        .credit_ok       (credit_ok),
        .frame_height    (frame_height),
        .sh_retire_lag   (sh_retire_lag),
        .fp_valid        (fp_valid),
        .fp_eol          (fp_eol),
        .fp_eof          (fp_eof),
        .fp_row          (fp_row),
        .fp_empty        (fp_empty),
        .fp_behind       (fp_behind),
        .fp_cu           (fp_cu),
        .fp_cv           (fp_cv),
        .fp_zc           (fp_zc),
        .drop_footprint  (drop_footprint),
        .retire_pending  (retire_pending),
        .retire_room     (retire_room),
        .retire_spare    (retire_spare),
        .retire_parity   (retire_parity),
        .retire_address  (retire_address),
        .retired_count   (retired_count),
        .retire_grant    (retire_grant),
        .row_tested      (row_tested),
        .frame_tested    (frame_tested),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_address    (bank_address),
        .bank_write_data (bank_write_data),
        .bank_read_data  (bank_read_data),
        .word_valid      (word_valid)
    );

    // STRIP MEMORY AND VALID BITS
    logic [STRIP_ROWS-1:0] clear_rows;

    d2c_strip #(
        .STRIP_ROWS (STRIP_ROWS)
    ) u_strip (
        .clk             (clk),
        .bank_enable     (bank_enable),
        .bank_write      (bank_write),
        .bank_address    (bank_address),
        .bank_write_data (bank_write_data),
        .bank_read_data  (bank_read_data)
    );

    d2c_valid_bitmap #(
        .STRIP_ROWS (STRIP_ROWS)
    ) u_valid (
        .clk          (clk),
        .core_reset   (core_reset),
        .scan_en      (scan_en),
        .bank_enable  (bank_enable),
        .bank_write   (bank_write),
        .bank_address (bank_address),
        .clear_rows   (clear_rows),
        .word_valid   (word_valid)
    );

    // RETIRE
    logic [65:0] color_data;
    logic        color_valid;
    logic        color_ready;

    d2c_retire #(
        .STRIP_ROWS (STRIP_ROWS)
    ) u_retire (
        .clk            (clk),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .frame_height   (frame_height),
        .sh_retire_lag  (sh_retire_lag),
        .sof_accepted   (sof_accepted),
        .frame_open_ok  (frame_open_ok),
        .retire_busy    (retire_busy),
        .row_tested     (row_tested),
        .frame_tested   (frame_tested),
        .retire_pending (retire_pending),
        .retire_room    (retire_room),
        .retire_spare   (retire_spare),
        .retire_parity  (retire_parity),
        .retire_address (retire_address),
        .retired_count  (retired_count),
        .retire_grant   (retire_grant),
        .bank_read_data (bank_read_data),
        .word_valid     (word_valid),
        .clear_rows     (clear_rows),
        .m_color_tdata  (color_data[63:0]),
        .m_color_tuser  (color_data[64]),
        .m_color_tlast  (color_data[65]),
        .m_color_tvalid (color_valid),
        .m_color_tready (color_ready)
    );

    // COLOR PORT
    // The skid puts a flop right behind m_color_tready, so the retire's buffer and reservation logic never see the
    // port's ready directly.
    d2c_skid #(
        .WIDTH       (66),
        .RESET_WIDTH (2)
    ) u_color_skid (
        .clk     (clk),
        .reset   (core_reset),
        .scan_en (scan_en),
        .s_valid (color_valid),
        .s_data  (color_data),
        .s_ready (color_ready),
        .m_valid (m_color_tvalid),
        .m_data  ({m_color_tlast, m_color_tuser, m_color_tdata}),
        .m_ready (m_color_tready)
    );

endmodule
