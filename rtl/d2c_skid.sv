// Two-entry skid register with a registered ready.
module d2c_skid #(
    parameter int WIDTH = 18,
    parameter int RESET_WIDTH = 0  // upper bits of m_data cleared by reset
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,

    input  logic             s_valid,
    input  logic [WIDTH-1:0] s_data,
    output logic             s_ready,

    output logic             m_valid,
    output logic [WIDTH-1:0] m_data,
    input  logic             m_ready
);

    // CONTROL
    // s_ready is its own flop so that it stays low through reset.
    logic main_free;
    logic accept;
    logic spare_valid;
    logic spare_valid_next;

    assign main_free = m_ready | ~m_valid;
    assign accept = s_valid & s_ready;
    assign spare_valid_next = ~main_free & (spare_valid | accept);

    always_ff @(posedge clk) begin
        if (reset) begin
            m_valid <= 1'b0;
            spare_valid <= 1'b0;
            s_ready <= 1'b0;
        end else begin
            if (main_free)
                m_valid <= spare_valid | accept;
            spare_valid <= spare_valid_next;
            s_ready <= ~spare_valid_next;
        end
    end

    // DATA
    logic             main_gated_clk;
    logic             spare_gated_clk;
    logic [WIDTH-1:0] spare_data;

    d2c_clock_gate u_main_gate (
        .clk         (clk),
        .enable      ((main_free & (spare_valid | accept)) | reset),
        .test_enable (scan_en),
        .gated_clk   (main_gated_clk)
    );

    // Sideband bits at the top of the word leave reset at 0, so that a port's sideband is known before its first
    // beat. The payload below them keeps no reset.
    always_ff @(posedge main_gated_clk) begin
        m_data <= spare_valid ? spare_data : s_data;
        if (reset && RESET_WIDTH > 0)
            m_data[WIDTH-1 -: (RESET_WIDTH > 0 ? RESET_WIDTH : 1)] <= '0;
    end

    // The spare register loads on every accepted word, so that m_ready, which arrives late from the port, does
    // not reach this gate's enable. A word loaded while the main register is free is never read: spare_valid
    // stays low, and accept is low whenever spare_valid is high, so a held spare word is never overwritten.
    d2c_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (spare_gated_clk)
    );

    always_ff @(posedge spare_gated_clk) begin
        spare_data <= s_data;
    end

endmodule
