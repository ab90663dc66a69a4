// Round-robin merge of beat streams into one skid register.
module d2c_merge #(
    parameter int INPUTS = 3,
    parameter int WIDTH = 133,
    parameter int RESET_WIDTH = 0  // upper bits of m_data cleared by reset
) (
    input  logic                    clk,
    input  logic                    reset,
    input  logic                    scan_en,

    input  logic [INPUTS-1:0]       s_valid,
    input  logic [INPUTS*WIDTH-1:0] s_data,
    output logic [INPUTS-1:0]       s_ready,

    output logic                    m_valid,
    output logic [WIDTH-1:0]        m_data,
    input  logic                    m_ready
);

    localparam int INDEX_BITS = $clog2(INPUTS);

    // ARBITER
    // The last grant resets to the final input, so the first input has priority after reset.
    logic [INDEX_BITS-1:0] last;
    logic [INDEX_BITS-1:0] grant;
    logic                  grant_valid;
    logic                  out_ready;
    logic                  transfer;

    always_comb begin
        grant = last;
        grant_valid = 1'b0;
        for (int step = INPUTS; step >= 1; step--) begin
            if (s_valid[(int'(last) + step) % INPUTS]) begin
                grant = INDEX_BITS'((int'(last) + step) % INPUTS);
                grant_valid = 1'b1;
            end
        end
    end

    assign transfer = grant_valid & out_ready;

    always_ff @(posedge clk) begin
        if (reset)
            last <= INDEX_BITS'(INPUTS - 1);
        else if (transfer)
            last <= grant;
    end

    always_comb begin
        s_ready = '0;
        s_ready[grant] = transfer;
    end

    // OUTPUT SKID
    d2c_skid #(
        .WIDTH       (WIDTH),
        .RESET_WIDTH (RESET_WIDTH)
    ) u_skid (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .s_valid (grant_valid),
        .s_data  (s_data[int'(grant)*WIDTH +: WIDTH]),
        .s_ready (out_ready),
        .m_valid (m_valid),
        .m_data  (m_data),
        .m_ready (m_ready)
    );

endmodule
