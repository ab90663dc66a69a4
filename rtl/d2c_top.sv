// Top level with six lanes, input skids, the output merge and the top ring node.
module d2c_top (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [95:0]  s_depth_tdata,
    input  logic [5:0]   s_depth_tuser,
    input  logic [5:0]   s_depth_tlast,
    input  logic [5:0]   s_depth_tvalid,
    output logic [5:0]   s_depth_tready,

    output logic [127:0] m_color_tdata,
    output logic [2:0]   m_color_tid,
    output logic         m_color_tuser,
    output logic         m_color_tlast,
    output logic         m_color_tvalid,
    input  logic         m_color_tready,

    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [15:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [15:0]  ring_out_data,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out
);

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

    // RING NODE AND REGISTERS
    logic        ring_valid [7];
    logic [15:0] ring_data [7];
    logic        write_request;
    logic        write_acknowledge;
    logic        write_grid;
    logic        status_request;
    logic        status_acknowledge;
    logic [31:0] status_data;
    logic [5:0]  lane_mask;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]  write_address;   // only the register number is decoded
    logic [63:0] write_data;      // only MERGE_CONTROL carries data
    /* verilator lint_on UNUSEDSIGNAL */

    d2c_ring_node #(
        .STATUS_NUMBER (3'd1)
    ) u_ring (
        .ring_clk           (ring_clk),
        .ring_reset         (ring_reset),
        .scan_en            (scan_en),
        .node_id            (3'd0),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_out_valid     (ring_valid[0]),
        .ring_out_data      (ring_data[0]),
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

    d2c_top_regs u_regs (
        .clk                (clk),
        .core_reset         (core_reset),
        .scan_en            (scan_en),
        .write_request      (write_request),
        .write_grid         (write_grid),
        .write_number       (write_address[2:0]),
        .write_data         (write_data[5:0]),
        .write_acknowledge  (write_acknowledge),
        .status_request     (status_request),
        .status_acknowledge (status_acknowledge),
        .status_data        (status_data),
        .beat               (m_color_tvalid & m_color_tready),
        .lane_mask          (lane_mask)
    );

    assign ring_out_valid = ring_valid[6];
    assign ring_out_data = ring_data[6];

    // INPUT SKIDS
    logic [95:0]  lane_depth_tdata;
    logic [5:0]   lane_depth_tuser;
    logic [5:0]   lane_depth_tlast;
    logic [5:0]   lane_depth_tvalid;
    logic [5:0]   lane_depth_tready;

    for (genvar k = 0; k < 6; k++) begin : g_input
        d2c_skid #(
            .WIDTH (18)
        ) u_skid (
            .clk     (clk),
            .reset   (core_reset),
            .scan_en (scan_en),
            .s_valid (s_depth_tvalid[k]),
            .s_data  ({s_depth_tlast[k], s_depth_tuser[k], s_depth_tdata[16*k +: 16]}),
            .s_ready (s_depth_tready[k]),
            .m_valid (lane_depth_tvalid[k]),
            .m_data  ({lane_depth_tlast[k], lane_depth_tuser[k], lane_depth_tdata[16*k +: 16]}),
            .m_ready (lane_depth_tready[k])
        );
    end

    // LANES
    logic [383:0] lane_color_tdata;
    logic [5:0]   lane_color_tuser;
    logic [5:0]   lane_color_tlast;
    logic [5:0]   lane_color_tvalid;
    logic [5:0]   lane_color_tready;
    logic [8:0]   scan_chain [7];

    assign scan_chain[0] = scan_in;
    assign scan_out = scan_chain[6];

    d2c_lane u_lane0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .lane_id        (3'd0),
        .s_depth_tdata  (lane_depth_tdata[15:0]),
        .s_depth_tuser  (lane_depth_tuser[0]),
        .s_depth_tlast  (lane_depth_tlast[0]),
        .s_depth_tvalid (lane_depth_tvalid[0]),
        .s_depth_tready (lane_depth_tready[0]),
        .m_color_tdata  (lane_color_tdata[63:0]),
        .m_color_tuser  (lane_color_tuser[0]),
        .m_color_tlast  (lane_color_tlast[0]),
        .m_color_tvalid (lane_color_tvalid[0]),
        .m_color_tready (lane_color_tready[0]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_valid[0]),
        .ring_in_data   (ring_data[0]),
        .ring_out_valid (ring_valid[1]),
        .ring_out_data  (ring_data[1]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain[0]),
        .scan_out       (scan_chain[1])
    );

    d2c_lane u_lane1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .lane_id        (3'd1),
        .s_depth_tdata  (lane_depth_tdata[31:16]),
        .s_depth_tuser  (lane_depth_tuser[1]),
        .s_depth_tlast  (lane_depth_tlast[1]),
        .s_depth_tvalid (lane_depth_tvalid[1]),
        .s_depth_tready (lane_depth_tready[1]),
        .m_color_tdata  (lane_color_tdata[127:64]),
        .m_color_tuser  (lane_color_tuser[1]),
        .m_color_tlast  (lane_color_tlast[1]),
        .m_color_tvalid (lane_color_tvalid[1]),
        .m_color_tready (lane_color_tready[1]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_valid[1]),
        .ring_in_data   (ring_data[1]),
        .ring_out_valid (ring_valid[2]),
        .ring_out_data  (ring_data[2]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain[1]),
        .scan_out       (scan_chain[2])
    );

    d2c_lane u_lane2 (
        .clk            (clk),
        .rst_n          (rst_n),
        .lane_id        (3'd2),
        .s_depth_tdata  (lane_depth_tdata[47:32]),
        .s_depth_tuser  (lane_depth_tuser[2]),
        .s_depth_tlast  (lane_depth_tlast[2]),
        .s_depth_tvalid (lane_depth_tvalid[2]),
        .s_depth_tready (lane_depth_tready[2]),
        .m_color_tdata  (lane_color_tdata[191:128]),
        .m_color_tuser  (lane_color_tuser[2]),
        .m_color_tlast  (lane_color_tlast[2]),
        .m_color_tvalid (lane_color_tvalid[2]),
        .m_color_tready (lane_color_tready[2]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_valid[2]),
        .ring_in_data   (ring_data[2]),
        .ring_out_valid (ring_valid[3]),
        .ring_out_data  (ring_data[3]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain[2]),
        .scan_out       (scan_chain[3])
    );

    d2c_lane u_lane3 (
        .clk            (clk),
        .rst_n          (rst_n),
        .lane_id        (3'd3),
        .s_depth_tdata  (lane_depth_tdata[63:48]),
        .s_depth_tuser  (lane_depth_tuser[3]),
        .s_depth_tlast  (lane_depth_tlast[3]),
        .s_depth_tvalid (lane_depth_tvalid[3]),
        .s_depth_tready (lane_depth_tready[3]),
        .m_color_tdata  (lane_color_tdata[255:192]),
        .m_color_tuser  (lane_color_tuser[3]),
        .m_color_tlast  (lane_color_tlast[3]),
        .m_color_tvalid (lane_color_tvalid[3]),
        .m_color_tready (lane_color_tready[3]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_valid[3]),
        .ring_in_data   (ring_data[3]),
        .ring_out_valid (ring_valid[4]),
        .ring_out_data  (ring_data[4]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain[3]),
        .scan_out       (scan_chain[4])
    );

    d2c_lane u_lane4 (
        .clk            (clk),
        .rst_n          (rst_n),
        .lane_id        (3'd4),
        .s_depth_tdata  (lane_depth_tdata[79:64]),
        .s_depth_tuser  (lane_depth_tuser[4]),
        .s_depth_tlast  (lane_depth_tlast[4]),
        .s_depth_tvalid (lane_depth_tvalid[4]),
        .s_depth_tready (lane_depth_tready[4]),
        .m_color_tdata  (lane_color_tdata[319:256]),
        .m_color_tuser  (lane_color_tuser[4]),
        .m_color_tlast  (lane_color_tlast[4]),
        .m_color_tvalid (lane_color_tvalid[4]),
        .m_color_tready (lane_color_tready[4]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_valid[4]),
        .ring_in_data   (ring_data[4]),
        .ring_out_valid (ring_valid[5]),
        .ring_out_data  (ring_data[5]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain[4]),
        .scan_out       (scan_chain[5])
    );

    d2c_lane u_lane5 (
        .clk            (clk),
        .rst_n          (rst_n),
        .lane_id        (3'd5),
        .s_depth_tdata  (lane_depth_tdata[95:80]),
        .s_depth_tuser  (lane_depth_tuser[5]),
        .s_depth_tlast  (lane_depth_tlast[5]),
        .s_depth_tvalid (lane_depth_tvalid[5]),
        .s_depth_tready (lane_depth_tready[5]),
        .m_color_tdata  (lane_color_tdata[383:320]),
        .m_color_tuser  (lane_color_tuser[5]),
        .m_color_tlast  (lane_color_tlast[5]),
        .m_color_tvalid (lane_color_tvalid[5]),
        .m_color_tready (lane_color_tready[5]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_valid[5]),
        .ring_in_data   (ring_data[5]),
        .ring_out_valid (ring_valid[6]),
        .ring_out_data  (ring_data[6]),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_chain[5]),
        .scan_out       (scan_chain[6])
    );

    // PACKING
    logic [5:0]    fifo_valid;
    logic [5:0]    fifo_ready;
    logic [129:0]  fifo_data [6];

    for (genvar k = 0; k < 6; k++) begin : g_output
        logic         push;
        logic [129:0] push_data;
        logic [2:0]   fifo_count;

        d2c_pack u_pack (
            .clk         (clk),
            .reset       (core_reset),
            .scan_en     (scan_en),
            .lane_enable (lane_mask[k]),
            .s_tdata     (lane_color_tdata[64*k +: 64]),
            .s_tuser     (lane_color_tuser[k]),
            .s_tlast     (lane_color_tlast[k]),
            .s_tvalid    (lane_color_tvalid[k]),
            .s_tready    (lane_color_tready[k]),
            .fifo_count  (fifo_count),
            .push        (push),
            .push_data   (push_data)
        );

        d2c_fifo #(
            .WIDTH (130)
        ) u_fifo (
            .clk       (clk),
            .reset     (core_reset),
            .scan_en   (scan_en),
            .push      (push),
            .push_data (push_data),
            .count     (fifo_count),
            .m_valid   (fifo_valid[k]),
            .m_data    (fifo_data[k]),
            .m_ready   (fifo_ready[k])
        );
    end

    // MERGE
    // The lane number joins each beat here as a constant ahead of the first arbiter.
    logic [1:0]   group_valid;
    logic [1:0]   group_ready;
    logic [132:0] group_data [2];
    logic [132:0] out_data;

    d2c_merge #(
        .INPUTS (3),
        .WIDTH  (133)
    ) u_merge_low (
        .clk     (clk),
        .reset   (core_reset),
        .scan_en (scan_en),
        .s_valid (fifo_valid[2:0]),
        .s_data  ({3'd2, fifo_data[2], 3'd1, fifo_data[1], 3'd0, fifo_data[0]}),
        .s_ready (fifo_ready[2:0]),
        .m_valid (group_valid[0]),
        .m_data  (group_data[0]),
        .m_ready (group_ready[0])
    );

    d2c_merge #(
        .INPUTS (3),
        .WIDTH  (133)
    ) u_merge_high (
        .clk     (clk),
        .reset   (core_reset),
        .scan_en (scan_en),
        .s_valid (fifo_valid[5:3]),
        .s_data  ({3'd5, fifo_data[5], 3'd4, fifo_data[4], 3'd3, fifo_data[3]}),
        .s_ready (fifo_ready[5:3]),
        .m_valid (group_valid[1]),
        .m_data  (group_data[1]),
        .m_ready (group_ready[1])
    );

    d2c_merge #(
        .INPUTS      (2),
        .WIDTH       (133),
        .RESET_WIDTH (5)
    ) u_merge_out (
        .clk     (clk),
        .reset   (core_reset),
        .scan_en (scan_en),
        .s_valid (group_valid),
        .s_data  ({group_data[1], group_data[0]}),
        .s_ready (group_ready),
        .m_valid (m_color_tvalid),
        .m_data  (out_data),
        .m_ready (m_color_tready)
    );

    assign {m_color_tid, m_color_tlast, m_color_tuser, m_color_tdata} = out_data;

endmodule
